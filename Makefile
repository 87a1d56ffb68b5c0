include tools/tools.mk
include tools/fourstate.mk

# The layout stages run at FLOW_THREADS (tools/tools.mk), which stays pinned,
# since the placer and the router can give another layout at another count.
# Sign-off's own jobs are free.
SIGNOFF_JOBS ?= $(FLOW_THREADS)

.DELETE_ON_ERROR:
.PHONY: FORCE synth-chan floorplan-chan pdn-chan place-chan cts-chan grt-chan route-chan \
    final-chan gds-chan views-chan pictures-chan signoff-chan check-floorplan-chan \
    check-floorplan-chan-bad check-spares-chan check-spares-chan-bad early-chan ci-chan clean-chan \
    check-abstract-antennas-bad

# A stage runs again only when the content of its inputs changes. Each stage
# keeps a list of checksums of its inputs, which is rewritten (and so becomes
# newer than the stage's results) only when a sum differs.
define content_sums
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# A log that holds one of the listed messages fails its stage, and the stage's
# results are removed so that the next call runs it again.
define clean_log
	@if grep -E -n -A4 $(2) $(1); then rm -f $@ $(@:.odb=.def); echo "$(1): stopped on the lines above"; exit 1; fi
endef

# PARTITION cdr_chan
CHAN_BUILD ?= build/cdr_chan
CHAN_RTL ?= $(sort $(wildcard rtl/chan_*.sv)) rtl/cdr_chan.sv rtl/sram_2p_512x32.sv rtl/sram_1p_256x32.sv
CHAN_FLOW := flow/cdr_chan
CHAN_SDC := constraints/cdr_chan_func.sdc constraints/cdr_chan_shift.sdc constraints/cdr_chan_capture.sdc \
    constraints/cdr_chan_common.sdc
CHAN_SETUP := $(CHAN_FLOW)/config.tcl $(CHAN_FLOW)/libraries.tcl flow/common/rc.tcl flow/common/modes.tcl tools/tools.mk \
    tools/pnr_hooks.tcl flow/scan/scan_enable_polarity.tcl
CHAN_SCAN := flow/scan/scan_replace.tcl flow/scan/scan_stitch.tcl
CHAN_CORNERS := slow typ fast
export CHAN_BUILD

synth-chan: $(CHAN_BUILD)/synth.v $(CHAN_BUILD)/reports/synth_cells.txt
floorplan-chan: $(CHAN_BUILD)/floorplan.odb $(CHAN_BUILD)/reports/synth_cells.txt
pdn-chan: $(CHAN_BUILD)/pdn.odb
place-chan: $(CHAN_BUILD)/place.odb $(CHAN_BUILD)/reports/synth_cells.txt
cts-chan: $(CHAN_BUILD)/cts.odb
grt-chan: $(CHAN_BUILD)/grt.odb
route-chan: $(CHAN_BUILD)/route.odb
final-chan: $(CHAN_BUILD)/final.def
gds-chan: $(CHAN_BUILD)/final.gds
views-chan: $(CHAN_BUILD)/views/cdr_chan.lef $(foreach corner,$(CHAN_CORNERS),$(CHAN_BUILD)/views/cdr_chan_$(corner).lib)
pictures-chan: doc/figures/cdr_chan_placed.png doc/figures/cdr_chan_routed.png

$(CHAN_BUILD)/synth.sums: FORCE
	$(call content_sums,$(CHAN_RTL) $(SYNTH_SCRIPT) tools/tools.mk $(CHAN_SDC))

$(CHAN_BUILD)/synth.v: $(CHAN_BUILD)/synth.sums
	@mkdir -p $(CHAN_BUILD)/logs
	$(SYNTH) $(SYNTH_SCRIPT) cdr_chan $(CHAN_BUILD) constraints/cdr_chan_func.sdc $(CHAN_RTL) \
	    > $(CHAN_BUILD)/logs/synth.log 2>&1 || { tail -30 $(CHAN_BUILD)/logs/synth.log; exit 1; }
	$(call clean_log,$(CHAN_BUILD)/logs/synth.log,$(SYNTH_LOG_FAILURES))

$(CHAN_BUILD)/reports/synth_cells.txt: $(CHAN_BUILD)/synth.v scripts/cell_counts.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_counts.py $(CHAN_BUILD)/synth.v > $@
	@cat $@

$(CHAN_BUILD)/floorplan.sums: FORCE
	$(call content_sums,$(CHAN_BUILD)/synth.v $(CHAN_SETUP) $(CHAN_SDC) $(CHAN_FLOW)/floorplan.tcl \
	    $(CHAN_FLOW)/pins.tcl flow/scan/scan_replace.tcl)

$(CHAN_BUILD)/pdn.sums: FORCE
	$(call content_sums,$(CHAN_BUILD)/floorplan.def $(CHAN_SETUP) $(CHAN_FLOW)/pdn.tcl)

$(CHAN_BUILD)/place.sums: FORCE
	$(call content_sums,$(CHAN_BUILD)/pdn.def $(CHAN_SETUP) $(CHAN_SDC) $(CHAN_FLOW)/place.tcl \
	    flow/scan/scan_stitch.tcl flow/common/spares.tcl)

$(CHAN_BUILD)/cts.sums: FORCE
	$(call content_sums,$(CHAN_BUILD)/place.def $(CHAN_SETUP) $(CHAN_SDC) $(CHAN_FLOW)/cts.tcl \
	    $(CHAN_FLOW)/clock_arrivals.tcl)

$(CHAN_BUILD)/grt.sums: FORCE
	$(call content_sums,$(CHAN_BUILD)/cts.def $(CHAN_SETUP) $(CHAN_SDC) $(CHAN_FLOW)/grt.tcl \
	    $(CHAN_FLOW)/clock_arrivals.tcl)

$(CHAN_BUILD)/route.sums: FORCE
	$(call content_sums,$(CHAN_BUILD)/grt.def $(CHAN_SETUP) $(CHAN_SDC) $(CHAN_FLOW)/route.tcl \
	    $(CHAN_FLOW)/clock_arrivals.tcl)

$(CHAN_BUILD)/floorplan.sums: $(CHAN_BUILD)/synth.v
$(CHAN_BUILD)/pdn.sums: $(CHAN_BUILD)/floorplan.odb
$(CHAN_BUILD)/place.sums: $(CHAN_BUILD)/pdn.odb
$(CHAN_BUILD)/cts.sums: $(CHAN_BUILD)/place.odb
$(CHAN_BUILD)/grt.sums: $(CHAN_BUILD)/cts.odb
$(CHAN_BUILD)/route.sums: $(CHAN_BUILD)/grt.odb

# Each layout stage writes a database and a DEF of the same name.
$(CHAN_BUILD)/%.odb: $(CHAN_BUILD)/%.sums
	@mkdir -p $(CHAN_BUILD)/logs
	$(PNR) $(CHAN_FLOW)/$*.tcl > $(CHAN_BUILD)/logs/$*.log 2>&1 \
	    || { tail -30 $(CHAN_BUILD)/logs/$*.log; exit 1; }
	$(call clean_log,$(CHAN_BUILD)/logs/$*.log,$(PNR_LOG_FAILURES))

# FINAL LAYOUT
# Sign-off and the GDS read a DEF written from the saved routed database.
$(CHAN_BUILD)/final.sums: FORCE
	$(call content_sums,$(CHAN_BUILD)/route.def $(CHAN_FLOW)/libraries.tcl $(CHAN_FLOW)/final.tcl)

$(CHAN_BUILD)/gds.sums: FORCE
	$(call content_sums,$(CHAN_BUILD)/final.def $(CHAN_FLOW)/stream_gds.py)

$(CHAN_BUILD)/views/views.sums: FORCE
	$(call content_sums,$(CHAN_BUILD)/route.def $(CHAN_SETUP) $(CHAN_SDC) $(CHAN_FLOW)/views.tcl \
	    $(CHAN_FLOW)/abstract_antennas.tcl flow/common/trim_obstructions.py)

$(CHAN_BUILD)/final.sums: $(CHAN_BUILD)/route.odb
$(CHAN_BUILD)/gds.sums: $(CHAN_BUILD)/final.def
$(CHAN_BUILD)/views/views.sums: $(CHAN_BUILD)/route.odb

$(CHAN_BUILD)/final.def: $(CHAN_BUILD)/final.sums
	$(PNR) $(CHAN_FLOW)/final.tcl > $(CHAN_BUILD)/logs/final.log 2>&1 \
	    || { tail -30 $(CHAN_BUILD)/logs/final.log; exit 1; }

$(CHAN_BUILD)/final.gds: $(CHAN_BUILD)/gds.sums
	$(LAYOUT_PYTHON) $(CHAN_FLOW)/stream_gds.py --def $(CHAN_BUILD)/final.def --out $@ \
	    > $(CHAN_BUILD)/logs/gds.log 2>&1 || { tail -30 $(CHAN_BUILD)/logs/gds.log; exit 1; }

# VIEWS FOR THE TOP
# Each corner's Liberty view is written in a session of its own, with that
# corner alone loaded. The LEF comes with the slow corner's session.
$(CHAN_BUILD)/views/cdr_chan_%.lib: $(CHAN_BUILD)/views/views.sums
	VIEW_CORNER=$* $(PNR) $(CHAN_FLOW)/views.tcl > $(CHAN_BUILD)/logs/views_$*.log 2>&1 \
	    || { tail -30 $(CHAN_BUILD)/logs/views_$*.log; exit 1; }

$(CHAN_BUILD)/views/cdr_chan.lef: $(CHAN_BUILD)/views/cdr_chan_slow.lib

# The antenna figures of the abstract are checked against the database when
# the view is written. A copy with one gate area doubled must stop that check.
check-abstract-antennas-bad: $(CHAN_BUILD)/views/cdr_chan.lef
	$(PNR) $(CHAN_FLOW)/abstract_antennas_spoiled.tcl > $(CHAN_BUILD)/logs/abstract_antennas_spoiled.log 2>&1 \
	    || { tail -20 $(CHAN_BUILD)/logs/abstract_antennas_spoiled.log; exit 1; }
	grep 'stopped the check as it must' $(CHAN_BUILD)/logs/abstract_antennas_spoiled.log

# PICTURES
# The placed partition at 1.26 um a pixel, so that every row is three pixels
# tall. Rows are beige, cells grey, the SRAMs slate with their signal pins in
# yellow and the ports black marks on the die edge. The spare cells are
# magenta, and each group lies in a pink patch with a magenta ring.
CHAN_PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

doc/figures/cdr_chan_placed.png: $(CHAN_BUILD)/place.def scripts/strip_picture.py
	@mkdir -p doc/figures
	python3 scripts/strip_picture.py --whole --scale 1.26 --def $(CHAN_BUILD)/place.def \
	    $(addprefix --lef ,$(CHAN_PICTURE_LEFS)) --mark-pattern 'spare_*' --out $@

doc/figures/cdr_chan_routed.png: $(CHAN_BUILD)/final.def $(CHAN_FLOW)/picture.tcl
	@mkdir -p doc/figures
	PICTURE_DEF=$(CHAN_BUILD)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER) $(CHAN_FLOW)/picture.tcl > $(CHAN_BUILD)/logs/picture_routed.log 2>&1

# SIGN-OFF
# SIGNOFF_FLAGS takes --release for a release run, which holds the same
# checks to the release bars.
SIGNOFF_FLAGS ?=
signoff-chan: $(CHAN_BUILD)/final.def $(CHAN_BUILD)/final.gds
	$(SIGNOFF) run signoff/cdr_chan.toml --out $(CHAN_BUILD)/signoff_full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# CHECKS
check-floorplan-chan: $(CHAN_BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(CHAN_BUILD)/place.def --start-def $(CHAN_BUILD)/pdn.def \
	    --config $(CHAN_FLOW)/config.tcl --pending signoff/pending

# The same check on a copy of the placed DEF with the care buffer turned and a
# pin moved to the west edge, and on a copy of the start DEF with the first
# layout's outline, which must fail on all three (exit status 1; a crash
# gives 2).
check-floorplan-chan-bad: $(CHAN_BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(CHAN_BUILD)/place.def --start-def $(CHAN_BUILD)/pdn.def \
	    --config $(CHAN_FLOW)/config.tcl \
	    --spoil $(CHAN_BUILD)/place_spoiled.def > $(CHAN_BUILD)/reports/check_floorplan_spoiled.txt; \
	    status=$$?; cat $(CHAN_BUILD)/reports/check_floorplan_spoiled.txt; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL  macro care' $(CHAN_BUILD)/reports/check_floorplan_spoiled.txt \
	        && grep -q '^FAIL  west and east edges' $(CHAN_BUILD)/reports/check_floorplan_spoiled.txt \
	        && grep -q '^FAIL  start utilization' $(CHAN_BUILD)/reports/check_floorplan_spoiled.txt; \
	    then echo "spoiled floorplan failed as it must"; else echo "spoiled floorplan was not caught"; exit 1; fi

check-spares-chan: $(CHAN_BUILD)/place.odb
	python3 scripts/check_spares.py --level chan --def $(CHAN_BUILD)/place.def --config $(CHAN_FLOW)/config.tcl

# The same check on a copy of the placed DEF without the spare group nearest
# the core's centre, which must fail on the group count and on the reach,
# since the next groups stand a row or a column away (exit status 1; a crash
# gives 2).
check-spares-chan-bad: $(CHAN_BUILD)/place.odb
	@mkdir -p $(CHAN_BUILD)/reports
	python3 scripts/check_spares.py --level chan --def $(CHAN_BUILD)/place.def --config $(CHAN_FLOW)/config.tcl \
	    --spoil $(CHAN_BUILD)/place_spares_spoiled.def > $(CHAN_BUILD)/reports/check_spares_spoiled.txt; \
	    status=$$?; cat $(CHAN_BUILD)/reports/check_spares_spoiled.txt; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL  composition core .*missing' $(CHAN_BUILD)/reports/check_spares_spoiled.txt \
	        && grep -q '^FAIL  reach flop' $(CHAN_BUILD)/reports/check_spares_spoiled.txt; \
	    then echo "spoiled spares failed as they must"; else echo "spoiled spares were not caught"; exit 1; fi

early-chan: $(CHAN_BUILD)/place.odb
	$(SIGNOFF) run signoff/cdr_chan.toml --early $(CHAN_BUILD)/place.def --out $(CHAN_BUILD)/signoff_early \
	    -j $(SIGNOFF_JOBS)

ci-chan: check-floorplan-chan check-floorplan-chan-bad early-chan

clean-chan:
	rm -rf $(CHAN_BUILD)

# EQUIVALENCE
include tools/equivalence.mk

# TOP cdr_top
# The top's targets live in flow/cdr_top/top.mk.
-include flow/cdr_top/top.mk

# FLAT TIMING ACROSS THE HIERARCHY
include scripts/flat_timing.mk
include tests/unit/latency/latency.mk
include tests/unit/counters/counters.mk
include tests/unit/queue/queue.mk
include tests/unit/select/select.mk
include flow/handoff/handoff.mk

# CONTINUOUS INTEGRATION
# The top's constraints are held to its limits on the synthesized netlist, so
# that CI need not place the top.
.PHONY: early-top-synth ci
early-top-synth: $(TOP_BUILD)/synth.v $(TOP_VIEW_FILES)
	$(SIGNOFF) run signoff/cdr_top.toml --early $(TOP_BUILD)/synth.v --out $(TOP_BUILD)/signoff_early_synth \
	    -j $(SIGNOFF_JOBS)

ci:
	bash scripts/ci.sh

# SIGN-OFF OF BOTH LEVELS
# Rebuilds both levels to GDS and runs the sign-off command on each, the flat
# timing across the hierarchy, the floorplan checks, the scan shift simulation
# and the four-state reset simulation.
.PHONY: signoff scan-chan scan-chan-bad
signoff:
	bash scripts/signoff_all.sh

# SCAN SHIFT SIMULATION
# Through every chain of the routed partition, and on a copy with two scan
# inputs swapped, which must fail.
scan-chan: $(CHAN_BUILD)/final.def
	python3 tests/scan/scan_sim.py --top cdr_chan --netlist $(CHAN_BUILD)/final.v \
	    --chains $(CHAN_BUILD)/scan_chains.tsv --reference $(CHAN_BUILD)/synth.v \
	    --build $(CHAN_BUILD)/scan_sim --threads $(FLOW_THREADS)

scan-chan-bad: $(CHAN_BUILD)/final.def
	python3 tests/scan/scan_sim.py --top cdr_chan --netlist $(CHAN_BUILD)/final.v \
	    --chains $(CHAN_BUILD)/scan_chains.tsv --reference $(CHAN_BUILD)/synth.v \
	    --build $(CHAN_BUILD)/scan_sim_spoiled --spoil --threads $(FLOW_THREADS)

# Through all 20 chains of the routed top, with the routed partition's netlist
# in each of u_chan0 to u_chan3 and the SRAMs held quiet. Chain 4n+k passes
# chain k of u_chan n. The bad run puts a copy of the partition with two scan
# inputs swapped in u_chan2, which must fail on chain 8.
.PHONY: scan-top scan-top-bad
scan-top: $(TOP_BUILD)/final.def $(CHAN_BUILD)/final.def
	python3 tests/scan/scan_sim.py --top cdr_top --netlist $(TOP_BUILD)/final.v \
	    --chains $(TOP_BUILD)/scan_chains.tsv --reference $(TOP_BUILD)/synth.v \
	    --partition cdr_chan --partition-netlist $(CHAN_BUILD)/final.v \
	    --partition-chains $(CHAN_BUILD)/scan_chains.tsv --partition-reference $(CHAN_BUILD)/synth.v \
	    --partition-instances u_chan0,u_chan1,u_chan2,u_chan3 \
	    --build $(TOP_BUILD)/scan_sim --threads $(FLOW_THREADS)

scan-top-bad: $(TOP_BUILD)/final.def $(CHAN_BUILD)/final.def
	python3 tests/scan/scan_sim.py --top cdr_top --netlist $(TOP_BUILD)/final.v \
	    --chains $(TOP_BUILD)/scan_chains.tsv --reference $(TOP_BUILD)/synth.v \
	    --partition cdr_chan --partition-netlist $(CHAN_BUILD)/final.v \
	    --partition-chains $(CHAN_BUILD)/scan_chains.tsv --partition-reference $(CHAN_BUILD)/synth.v \
	    --partition-instances u_chan0,u_chan1,u_chan2,u_chan3 \
	    --build $(TOP_BUILD)/scan_sim_spoiled --spoil --spoil-instance u_chan2 --threads $(FLOW_THREADS)
