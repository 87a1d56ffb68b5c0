# RELEASE 1.6 METAL-ONLY ECO ON THE ROUTED TOP
# rtl/ and tb/ stay release 1.5's, so the top's database above is still
# release 1.5's. The change stands as patches in eco/, applied to copies of
# rtl/ and tb/ in the ECO's build folder, and the ECO stage rewires release
# 1.5's routed top on its spare cells.
.PHONY: eco-sources synth-eco eco-plan eco-top final-eco gds-eco signoff-eco scan-eco scan-eco-bad \
    flat-timing-eco fourstate-eco check-spares-eco check-spares-eco-bad check-eco-def check-eco-def-bad \
    picture-eco handoff-eco eco-paths clean-eco

ECO_BUILD ?= build/cdr_top_eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_FLOW := flow/cdr_top_eco
export ECO_BUILD

# PATCHED SOURCES
# A patch that does not apply exactly, with no offset or fuzz, stops the build.
eco-sources: $(ECO_BUILD)/sources.done

$(ECO_BUILD)/sources.sums: FORCE
	$(call content_sums,$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*.sv tb/*.svh tb/cells/*.v)) $(ECO_PATCHES))

$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.sums
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r rtl tb $(ECO_BUILD)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD) < $$patch \
	        > $(ECO_BUILD)/$$(basename $$patch).log 2>&1 \
	        || { cat $(ECO_BUILD)/$$(basename $$patch).log; echo "$$patch does not apply"; exit 1; }; \
	    if grep -q 'offset\|fuzz' $(ECO_BUILD)/$$(basename $$patch).log; then \
	        cat $(ECO_BUILD)/$$(basename $$patch).log; echo "$$patch applies only with an offset"; exit 1; fi; \
	done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The reference netlist of the ECO, on the same partition views as the base top.
synth-eco: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.sums: FORCE
	$(call content_sums,$(ECO_BUILD)/sources.done tools/top_synth.tcl $(TOP_SDC) $(TOP_VIEWS)/cdr_chan_slow.lib)

$(ECO_BUILD)/synth.sums: $(ECO_BUILD)/sources.done $(TOP_VIEWS)/cdr_chan_slow.lib

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sums
	@mkdir -p $(ECO_BUILD)/logs
	TOP_THREADS=$(FLOW_THREADS) $(SYNTH) tools/top_synth.tcl cdr_top $(ECO_BUILD) constraints/cdr_top_func.sdc \
	    $(sort $(wildcard $(ECO_BUILD)/rtl/*.sv)) > $(ECO_BUILD)/logs/synth.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/synth.log; exit 1; }

# PLAN
# The netlist change on release 1.5's routed database, timed on placement
# estimates before and after, with the spares' distances.
eco-plan: $(ECO_BUILD)/reports/plan.txt

$(ECO_BUILD)/reports/plan.txt: $(TOP_BUILD)/eco.odb $(ECO_FLOW)/plan.tcl $(ECO_FLOW)/rewire.tcl
	@mkdir -p $(ECO_BUILD)/logs
	$(PNR) $(ECO_FLOW)/plan.tcl > $(ECO_BUILD)/logs/plan.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/plan.log; exit 1; }
	@cat $@

# ECO STAGE
# Rewires release 1.5's routed top on its spares, routes the changed nets in
# a scratch copy with every other wire held, splices the new wires in and
# checks the whole top with the router.
ECO_SCRIPTS := $(ECO_FLOW)/rewire.tcl $(ECO_FLOW)/eco.tcl $(ECO_FLOW)/route.tcl $(ECO_FLOW)/splice.py \
    $(ECO_FLOW)/assemble.tcl tools/eco_route.sh
eco-top: $(ECO_BUILD)/eco.odb

$(ECO_BUILD)/eco.sums: FORCE
	$(call content_sums,$(TOP_BUILD)/eco.def $(TOP_BUILD)/scan_chains.tsv $(TOP_ABSTRACT) $(TOP_BEFORE_ECO) \
	    $(TOP_FLOW)/eco.tcl $(TOP_SETUP) $(ECO_SCRIPTS))

$(ECO_BUILD)/eco.sums: $(TOP_BUILD)/eco.odb

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.sums
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(PNR) $(ECO_FLOW)/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/eco.log; exit 1; }
	$(call clean_log,$(ECO_BUILD)/logs/eco.log,$(PNR_LOG_FAILURES))
	bash tools/eco_route.sh "$(PNR)" $(ECO_BUILD) || { rm -f $@; exit 1; }
	cp $(TOP_BUILD)/scan_chains.tsv $(ECO_BUILD)/scan_chains.tsv

# FINAL LAYOUT AND GDS
final-eco: $(ECO_BUILD)/final.def
gds-eco: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco.odb $(TOP_FLOW)/final.tcl
	TOP_BUILD=$(ECO_BUILD) $(PNR) $(TOP_FLOW)/final.tcl > $(ECO_BUILD)/logs/final.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/final.log; exit 1; }

$(ECO_BUILD)/gds.sums: FORCE
	$(call content_sums,$(ECO_BUILD)/final.def $(TOP_FLOW)/stream_gds.py $(TOP_VIEWS)/cdr_chan.lef $(CHAN_BUILD)/final.gds)

$(ECO_BUILD)/gds.sums: $(ECO_BUILD)/final.def

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.sums
	$(LAYOUT_PYTHON) $(TOP_FLOW)/stream_gds.py --def $(ECO_BUILD)/final.def --lef $(TOP_VIEWS)/cdr_chan.lef \
	    --block-gds $(CHAN_BUILD)/final.gds --out $@ \
	    > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/gds.log; exit 1; }

# CHANGE AGAINST RELEASE 1.5
# Every net outside the change keeps its wires on every layer, and each data
# net keeps its old wires under its branch. The bad copy moves one wire of a
# net outside the change, which must fail.
check-eco-def: $(ECO_BUILD)/final.def
	python3 scripts/check_eco_def.py --before $(TOP_BUILD)/final.def --after $(ECO_BUILD)/final.def \
	    --nets $(ECO_BUILD)/eco_nets.tsv

check-eco-def-bad: $(ECO_BUILD)/final.def
	@if python3 scripts/check_eco_def.py --before $(TOP_BUILD)/final.def --after $(ECO_BUILD)/final.def \
	    --nets $(ECO_BUILD)/eco_nets.tsv --spoil $(ECO_BUILD)/final_spoiled.def; \
	then echo "moved wire was not caught"; exit 1; else echo "moved wire failed the check as it must"; fi

# SIGN-OFF
signoff-eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v
	$(SIGNOFF) run signoff/cdr_top_eco.toml --out $(ECO_BUILD)/signoff_full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# SPARES
# The used spares count as used. The bad run leaves them out of the used list,
# which must fail on their ties and outputs.
check-spares-eco: $(ECO_BUILD)/final.def
	python3 scripts/check_spares.py --level top --def $(ECO_BUILD)/final.def --lef $(TOP_VIEWS)/cdr_chan.lef \
	    --config $(TOP_FLOW)/config.tcl --used $(ECO_BUILD)/eco_spares.txt

check-spares-eco-bad: $(ECO_BUILD)/final.def
	@python3 scripts/check_spares.py --level top --def $(ECO_BUILD)/final.def --lef $(TOP_VIEWS)/cdr_chan.lef \
	    --config $(TOP_FLOW)/config.tcl > $(ECO_BUILD)/reports/check_spares_unlisted.txt; \
	    status=$$?; grep -v '^PASS' $(ECO_BUILD)/reports/check_spares_unlisted.txt; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL  tie inputs' $(ECO_BUILD)/reports/check_spares_unlisted.txt \
	        && grep -q '^FAIL  open outputs' $(ECO_BUILD)/reports/check_spares_unlisted.txt; \
	    then echo "unlisted used spares failed as they must"; else echo "unlisted used spares were not caught"; exit 1; fi

# SCAN SHIFT SIMULATION
# Through all 20 chains of the ECO'd top, which are release 1.5's, and on the
# copy with two partition scan inputs swapped.
ECO_SCAN := python3 tests/scan/scan_sim.py --top cdr_top --netlist $(ECO_BUILD)/final.v \
    --chains $(ECO_BUILD)/scan_chains.tsv --reference $(ECO_BUILD)/synth.v \
    --partition cdr_chan --partition-netlist $(CHAN_BUILD)/final.v \
    --partition-chains $(CHAN_BUILD)/scan_chains.tsv --partition-reference $(CHAN_BUILD)/synth.v \
    --partition-instances u_chan0,u_chan1,u_chan2,u_chan3 --threads $(FLOW_THREADS)

scan-eco: $(ECO_BUILD)/final.def $(CHAN_BUILD)/final.def $(ECO_BUILD)/synth.v
	$(ECO_SCAN) --build $(ECO_BUILD)/scan_sim

scan-eco-bad: $(ECO_BUILD)/final.def $(CHAN_BUILD)/final.def $(ECO_BUILD)/synth.v
	$(ECO_SCAN) --build $(ECO_BUILD)/scan_sim_spoiled --spoil --spoil-instance u_chan2

# FLAT TIMING AND RESET SIMULATION
ECO_FLAT_BUILD := build/flat_timing_eco

flat-timing-eco:
	$(MAKE) flat-timing FLAT_BUILD=$(ECO_FLAT_BUILD) \
	    FLAT_TOP_NETLIST=$(ECO_BUILD)/signoff_full/layout/final.v \
	    FLAT_TOP_SPEF='$(ECO_BUILD)/signoff_full/parasitics/{library}.spef'

fourstate-eco: $(ECO_BUILD)/sources.done
	$(MAKE) fourstate FOURSTATE_RTL=$(ECO_BUILD)/rtl FOURSTATE_BUILD=build/fourstate_eco

# HAND-OFF
# The views of the top come from the ECO'd top and its sign-off run.
handoff-eco:
	$(MAKE) handoff handoff-check handoff-check-bad handoff-reports handoff-reports-bad \
	    compare-abstracts compare-abstracts-bad TOP_HANDOFF_BUILD=$(ECO_BUILD) HANDOFF_FLAT_BUILD=$(ECO_FLAT_BUILD)

# PICTURE
# The part of the top round the AHB fence's spare group ahb0 and the select
# registers' gates, at 0.1 um a pixel, with the used spares and every new wire
# in magenta. The wires are read from the scratch routing, which holds the
# new wires alone.
picture-eco: doc/figures/cdr_top_eco_region.png

doc/figures/cdr_top_eco_region.png: $(ECO_BUILD)/final.def scripts/strip_picture.py
	@mkdir -p doc/figures
	python3 scripts/strip_picture.py --def $(ECO_BUILD)/final.def $(addprefix --lef ,$(STRIP_LEFS)) \
	    --window 4030 1515 4230 1600 --scale 0.1 --mark-cells $(ECO_BUILD)/eco_spares.txt \
	    --mark-wires $(ECO_BUILD)/routed_scratch.def --out $@

clean-eco:
	rm -rf $(ECO_BUILD)

# CHANGED PATHS
# Slack at the select registers and the other registers of a LOG_CTRL write,
# on release 1.5's top and on the ECO'd top, from each one's sign-off
# netlist and parasitics, for the run record.
eco-paths: $(ECO_BUILD)/reports/eco_paths.txt

$(ECO_BUILD)/reports/eco_paths.txt: $(ECO_BUILD)/signoff_full/report.json $(TOP_BUILD)/signoff_full/report.json \
    scripts/eco_paths.tcl
	@mkdir -p $(ECO_BUILD)/reports
	@rm -f $@.new
	@for build in $(TOP_BUILD) $(ECO_BUILD); do for corner in slow fast; do \
	    ECO_PATHS_CORNER=$$corner ECO_PATHS_NETLIST=$$build/signoff_full/layout/final.v ECO_PATHS_VIEWS=$(TOP_VIEWS) \
	    ECO_PATHS_SPEF="$$build/signoff_full/parasitics/{library}.spef" ECO_PATHS_OUT=$(ECO_BUILD)/reports/paths.txt \
	    ECO_PATHS_THROUGH="$$(test $$build = $(ECO_BUILD) && sed 's|$$|/*|' $(ECO_BUILD)/eco_spares.txt)" \
	    sta -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/eco_paths.tcl \
	        > $(ECO_BUILD)/logs/eco_paths.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/eco_paths.log; exit 1; }; \
	    sed "s|^|$$(basename $$build) |" $(ECO_BUILD)/reports/paths.txt >> $@.new; \
	done; done
	mv $@.new $@
	@cat $@
