.PHONY: views-top synth-top floorplan-top pdn-top place-top cts-top grt-top route-top final-top gds-top \
    pictures-top signoff-top early-top check-floorplan-top check-floorplan-top-bad check-floorplan-top-bad-queue \
    check-spares-top check-spares-top-bad clean-top

TOP_BUILD ?= build/cdr_top
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_FLOW := flow/cdr_top
TOP_SDC := constraints/cdr_top_func.sdc constraints/cdr_top_shift.sdc constraints/cdr_top_capture.sdc
TOP_SETUP := $(TOP_FLOW)/config.tcl $(TOP_FLOW)/libraries.tcl flow/common/rc.tcl flow/common/modes.tcl $(TOP_FLOW)/straps.tcl \
    tools/tools.mk tools/pnr_hooks.tcl flow/scan/scan_enable_polarity.tcl
TOP_LAYOUT := $(TOP_FLOW)/cells.tcl $(TOP_FLOW)/clock_report.tcl $(TOP_FLOW)/balance.tcl
TOP_SCAN := flow/scan/scan_replace.tcl flow/scan/scan_stitch.tcl
export TOP_BUILD

# PARTITION VIEWS
# The top is built on views of the routed and stitched partition, one Liberty
# file per corner, and they are written again whenever its database changes.
# The partition's results enter only through content sums, never as
# prerequisites, so that no target of the top rebuilds the partition.
CHAN_VIEW_SOURCE ?= $(CHAN_BUILD)/route.odb
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/cdr_chan.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/cdr_chan_$(corner).lib)
export TOP_VIEWS

views-top: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/views.sums: FORCE
	$(call content_sums,$(CHAN_VIEW_SOURCE) $(CHAN_SDC) $(TOP_FLOW)/views.tcl flow/cdr_chan/abstract_antennas.tcl \
	    flow/common/trim_obstructions.py $(TOP_SETUP))

$(TOP_VIEWS)/cdr_chan_%.lib: $(TOP_VIEWS)/views.sums
	@mkdir -p $(TOP_BUILD)/logs
	VIEW_CORNER=$* CHAN_VIEW_SOURCE=$(CHAN_VIEW_SOURCE) $(PNR) $(TOP_FLOW)/views.tcl \
	    > $(TOP_BUILD)/logs/views_$*.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/views_$*.log; exit 1; }

$(TOP_VIEWS)/cdr_chan.lef: $(TOP_VIEWS)/cdr_chan_slow.lib

# SYNTHESIS
synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.sums: FORCE
	$(call content_sums,$(TOP_RTL) tools/top_synth.tcl $(TOP_SDC) $(TOP_VIEWS)/cdr_chan_slow.lib)

$(TOP_BUILD)/synth.sums: $(TOP_VIEWS)/cdr_chan_slow.lib

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sums
	@mkdir -p $(TOP_BUILD)/logs
	TOP_THREADS=$(FLOW_THREADS) $(SYNTH) tools/top_synth.tcl cdr_top $(TOP_BUILD) constraints/cdr_top_func.sdc $(TOP_RTL) \
	    > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/synth.log; exit 1; }

# LAYOUT
floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb
cts-top: $(TOP_BUILD)/cts.odb
grt-top: $(TOP_BUILD)/grt.odb
route-top: $(TOP_BUILD)/route.odb
final-top: $(TOP_BUILD)/final.def

$(TOP_BUILD)/floorplan.sums: FORCE
	$(call content_sums,$(TOP_BUILD)/synth.v $(TOP_VIEWS)/cdr_chan.lef $(TOP_SETUP) $(TOP_SDC) $(TOP_FLOW)/floorplan.tcl \
	    $(TOP_FLOW)/edge_pins.tcl flow/scan/scan_replace.tcl)

# Each database carries the partition's abstract as the floorplan read it,
# and a DEF does not show its obstructions, so every later stage also sums the
# abstract itself. A DEF does not show what a stage holds against later repair
# either (dont_touch), so every stage also sums the scripts of the stages
# before it.
TOP_ABSTRACT := $(TOP_VIEWS)/cdr_chan.lef
TOP_BEFORE_PDN := $(TOP_FLOW)/floorplan.tcl
TOP_BEFORE_PLACE := $(TOP_BEFORE_PDN) $(TOP_FLOW)/pdn.tcl
TOP_BEFORE_CTS := $(TOP_BEFORE_PLACE) $(TOP_FLOW)/place.tcl flow/common/spares.tcl
TOP_BEFORE_GRT := $(TOP_BEFORE_CTS) $(TOP_FLOW)/cts.tcl
TOP_BEFORE_ROUTE := $(TOP_BEFORE_GRT) $(TOP_FLOW)/grt.tcl
TOP_BEFORE_ECO := $(TOP_BEFORE_ROUTE) $(TOP_FLOW)/route.tcl

$(TOP_BUILD)/pdn.sums: FORCE
	$(call content_sums,$(TOP_BUILD)/floorplan.def $(TOP_ABSTRACT) $(TOP_BEFORE_PDN) $(TOP_SETUP) $(TOP_FLOW)/pdn.tcl)

$(TOP_BUILD)/place.sums: FORCE
	$(call content_sums,$(TOP_BUILD)/pdn.def $(TOP_ABSTRACT) $(TOP_BEFORE_PLACE) $(TOP_SETUP) $(TOP_SDC) $(TOP_FLOW)/place.tcl \
	    flow/scan/scan_stitch.tcl flow/common/spares.tcl $(TOP_LAYOUT))

$(TOP_BUILD)/cts.sums: FORCE
	$(call content_sums,$(TOP_BUILD)/place.def $(TOP_ABSTRACT) $(TOP_BEFORE_CTS) $(TOP_SETUP) $(TOP_SDC) $(TOP_FLOW)/cts.tcl $(TOP_LAYOUT))

$(TOP_BUILD)/grt.sums: FORCE
	$(call content_sums,$(TOP_BUILD)/cts.def $(TOP_ABSTRACT) $(TOP_BEFORE_GRT) $(TOP_SETUP) $(TOP_SDC) $(TOP_FLOW)/grt.tcl $(TOP_LAYOUT))

$(TOP_BUILD)/route.sums: FORCE
	$(call content_sums,$(TOP_BUILD)/grt.def $(TOP_ABSTRACT) $(TOP_BEFORE_ROUTE) $(TOP_SETUP) $(TOP_SDC) $(TOP_FLOW)/route.tcl $(TOP_LAYOUT))

$(TOP_BUILD)/floorplan.sums: $(TOP_BUILD)/synth.v $(TOP_VIEW_FILES)
$(TOP_BUILD)/pdn.sums: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/place.sums: $(TOP_BUILD)/pdn.odb
$(TOP_BUILD)/cts.sums: $(TOP_BUILD)/place.odb
$(TOP_BUILD)/grt.sums: $(TOP_BUILD)/cts.odb
$(TOP_BUILD)/route.sums: $(TOP_BUILD)/grt.odb

# The antenna repair on the routed wires is a stage of its own after routing.
$(TOP_BUILD)/eco.sums: FORCE
	$(call content_sums,$(TOP_BUILD)/route.def $(TOP_ABSTRACT) $(TOP_BEFORE_ECO) $(TOP_SETUP) $(TOP_SDC) $(TOP_FLOW)/eco.tcl $(TOP_LAYOUT))

$(TOP_BUILD)/eco.sums: $(TOP_BUILD)/route.odb

# Each layout stage writes a database and a DEF of the same name.
$(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.sums
	@mkdir -p $(TOP_BUILD)/logs
	$(PNR) $(TOP_FLOW)/$*.tcl > $(TOP_BUILD)/logs/$*.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/$*.log; exit 1; }
	$(call clean_log,$(TOP_BUILD)/logs/$*.log,$(PNR_LOG_FAILURES))

# FINAL LAYOUT
# Sign-off and the GDS read a DEF written from the saved routed database.
$(TOP_BUILD)/final.def: $(TOP_BUILD)/eco.odb $(TOP_FLOW)/final.tcl
	$(PNR) $(TOP_FLOW)/final.tcl > $(TOP_BUILD)/logs/final.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/final.log; exit 1; }

# The partition's own GDS goes into the top's in place of its abstract.
gds-top: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/gds.sums: FORCE
	$(call content_sums,$(TOP_BUILD)/final.def $(TOP_FLOW)/stream_gds.py $(TOP_VIEWS)/cdr_chan.lef $(CHAN_BUILD)/final.gds)

$(TOP_BUILD)/gds.sums: $(TOP_BUILD)/final.def

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.sums
	$(LAYOUT_PYTHON) $(TOP_FLOW)/stream_gds.py --def $(TOP_BUILD)/final.def --lef $(TOP_VIEWS)/cdr_chan.lef \
	    --block-gds $(CHAN_BUILD)/final.gds --out $@ \
	    > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/gds.log; exit 1; }

# PICTURES
pictures-top: doc/figures/cdr_top_placed.png doc/figures/cdr_top_routed.png doc/figures/cdr_top_strip_placed.png \
    doc/figures/cdr_top_strip_routed.png

# The whole placed top at 2.4 um a pixel, in the colours of the strip pictures
# below, with each spare group under a light magenta patch.
doc/figures/cdr_top_placed.png: $(TOP_BUILD)/place.def scripts/strip_picture.py
	@mkdir -p doc/figures
	python3 scripts/strip_picture.py --whole --scale 2.4 --def $(TOP_BUILD)/place.def \
	    $(addprefix --lef ,$(STRIP_LEFS)) --mark-pattern 'spare_*' --out $@

doc/figures/cdr_top_routed.png: $(TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	@mkdir -p doc/figures
	PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER) $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture_routed.log 2>&1

# The north strip alone, from 20 um below the partitions' north edge to the die
# edge at 0.5 um a pixel, cut at the channel nearest the middle into a west and
# an east slice stacked one above the other. The record queues' cells are
# orange, green, purple and blue (u_queue0 to u_queue3), other cells that a
# fence holds are brown and the remaining cells grey. Each fence is outlined
# over a light tint, in a dark shade of its queue's colour or else in dark blue.
# Rows are beige and areas without rows white. The fail log macros are slate
# with their signal pins in yellow, and the partitions light grey under a black
# north edge, with their fail record pins in their queue's colour. Ports are
# black marks on the die edge. The routed picture lays the signal wires over the
# cells in translucent dark blue, darker where layers cross, and the clock nets
# in red. Supply nets and fill cells are left out. The placed picture shows the
# spare cells in magenta, each with a magenta ring.
STRIP_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(TOP_VIEWS)/cdr_chan.lef

doc/figures/cdr_top_strip_placed.png: $(TOP_BUILD)/place.def scripts/strip_picture.py
	@mkdir -p doc/figures
	python3 scripts/strip_picture.py --def $(TOP_BUILD)/place.def $(addprefix --lef ,$(STRIP_LEFS)) \
	    --mark-pattern 'spare_*' --out $@

doc/figures/cdr_top_strip_routed.png: $(TOP_BUILD)/final.def scripts/strip_picture.py
	@mkdir -p doc/figures
	python3 scripts/strip_picture.py --def $(TOP_BUILD)/final.def $(addprefix --lef ,$(STRIP_LEFS)) --out $@

# SIGN-OFF
signoff-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds
	$(SIGNOFF) run signoff/cdr_top.toml --out $(TOP_BUILD)/signoff_full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

early-top: $(TOP_BUILD)/place.odb
	$(SIGNOFF) run signoff/cdr_top.toml --early $(TOP_BUILD)/place.def --out $(TOP_BUILD)/signoff_early \
	    -j $(SIGNOFF_JOBS)

# FLOORPLAN CHECK
check-floorplan-top: $(TOP_BUILD)/floorplan.odb
	@mkdir -p $(TOP_BUILD)/reports
	python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/floorplan.def --lef $(TOP_VIEWS)/cdr_chan.lef \
	    --config $(TOP_FLOW)/config.tcl

# The same check on a copy of the floorplan DEF with the low fail log macro moved
# 400 um east, over its own partition's north pins, which must fail (exit status
# 1; a crash gives 2).
check-floorplan-top-bad: $(TOP_BUILD)/floorplan.odb
	@mkdir -p $(TOP_BUILD)/reports
	python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/floorplan.def --lef $(TOP_VIEWS)/cdr_chan.lef \
	    --config $(TOP_FLOW)/config.tcl --spoil $(TOP_BUILD)/floorplan_spoiled.def \
	    > $(TOP_BUILD)/reports/check_floorplan_spoiled.txt; \
	    status=$$?; cat $(TOP_BUILD)/reports/check_floorplan_spoiled.txt; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL  macro halos clear of partition pins' \
	        $(TOP_BUILD)/reports/check_floorplan_spoiled.txt; \
	    then echo "spoiled floorplan failed as it must"; else echo "spoiled floorplan was not caught"; exit 1; fi

# The same check on a copy with the record queue of u_chan1 fenced over u_chan2,
# which must fail on that item alone.
check-floorplan-top-bad-queue: $(TOP_BUILD)/floorplan.odb
	@mkdir -p $(TOP_BUILD)/reports
	python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/floorplan.def --lef $(TOP_VIEWS)/cdr_chan.lef \
	    --config $(TOP_FLOW)/config.tcl --spoil-queue $(TOP_BUILD)/floorplan_spoiled_queue.def \
	    > $(TOP_BUILD)/reports/check_floorplan_spoiled_queue.txt; \
	    status=$$?; cat $(TOP_BUILD)/reports/check_floorplan_spoiled_queue.txt; \
	    if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $(TOP_BUILD)/reports/check_floorplan_spoiled_queue.txt) -eq 1 ] \
	        && grep -q '^FAIL  record queues over their partitions' $(TOP_BUILD)/reports/check_floorplan_spoiled_queue.txt; \
	    then echo "spoiled queue fence failed as it must"; else echo "spoiled queue fence was not caught"; exit 1; fi

# SPARE CELLS CHECK
check-spares-top: $(TOP_BUILD)/place.odb
	python3 scripts/check_spares.py --level top --def $(TOP_BUILD)/place.def --lef $(TOP_VIEWS)/cdr_chan.lef \
	    --config $(TOP_FLOW)/config.tcl

# The same check on a copy of the placed DEF without the spare group of the
# feed1 fence, which must fail on that group's count (exit status 1; a crash
# gives 2).
check-spares-top-bad: $(TOP_BUILD)/place.odb
	@mkdir -p $(TOP_BUILD)/reports
	python3 scripts/check_spares.py --level top --def $(TOP_BUILD)/place.def --lef $(TOP_VIEWS)/cdr_chan.lef \
	    --config $(TOP_FLOW)/config.tcl --spoil $(TOP_BUILD)/place_spares_spoiled.def \
	    > $(TOP_BUILD)/reports/check_spares_spoiled.txt; \
	    status=$$?; cat $(TOP_BUILD)/reports/check_spares_spoiled.txt; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL  composition feed1 .*feed1 missing' $(TOP_BUILD)/reports/check_spares_spoiled.txt; \
	    then echo "spoiled spares failed as they must"; else echo "spoiled spares were not caught"; exit 1; fi

clean-top:
	rm -rf $(TOP_BUILD)
