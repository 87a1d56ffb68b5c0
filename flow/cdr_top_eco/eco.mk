# RELEASE 1.4 ECO ON THE ROUTED TOP
# Release 1.3's RTL, testbench and scripts stay as they are, so the top's
# database above is still release 1.3's. The change stands as patches in eco/,
# applied to copies of rtl/ and tb/ in the ECO's build folder, and the ECO
# stage edits the routed top of release 1.3 into release 1.4's.
.PHONY: eco-sources synth-eco eco-top final-eco gds-eco signoff-eco scan-eco scan-eco-bad \
    flat-timing-eco fourstate-eco picture-eco clean-eco

ECO_BUILD ?= build/cdr_top_eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_FLOW := flow/cdr_top_eco
ECO_FLAT_BUILD := build/flat_timing_eco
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

# ECO STAGE
# Starts from release 1.3's routed and antenna-repaired database.
eco-top: $(ECO_BUILD)/eco.odb

$(ECO_BUILD)/eco.sums: FORCE
	$(call content_sums,$(TOP_BUILD)/eco.def $(TOP_BUILD)/scan_chains.tsv $(ECO_BUILD)/synth.v $(TOP_ABSTRACT) \
	    $(TOP_BEFORE_ECO) $(TOP_FLOW)/eco.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_LAYOUT) $(ECO_FLOW)/select.tcl)

$(ECO_BUILD)/eco.sums: $(TOP_BUILD)/eco.odb $(ECO_BUILD)/synth.v

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.sums
	@mkdir -p $(ECO_BUILD)/logs
	ln -sfn $(abspath $(TOP_VIEWS)) $(ECO_BUILD)/views
	$(PNR) $(ECO_FLOW)/select.tcl > $(ECO_BUILD)/logs/select.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/select.log; exit 1; }
	$(call clean_log,$(ECO_BUILD)/logs/select.log,$(PNR_LOG_FAILURES))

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

# SIGN-OFF
signoff-eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
	$(SIGNOFF) run signoff/cdr_top_eco.toml --out $(ECO_BUILD)/signoff_full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# SCAN SHIFT SIMULATION
# Through all 20 chains of the ECO'd top, chain 19 with the four select
# registers, and on the copy with two partition scan inputs swapped.
ECO_SCAN := python3 tests/scan/scan_sim.py --top cdr_top --netlist $(ECO_BUILD)/final.v \
    --chains $(ECO_BUILD)/scan_chains.tsv --reference $(ECO_BUILD)/synth.v \
    --partition cdr_chan --partition-netlist $(CHAN_BUILD)/final.v \
    --partition-chains $(CHAN_BUILD)/scan_chains.tsv --partition-reference $(CHAN_BUILD)/synth.v \
    --partition-instances u_chan0,u_chan1,u_chan2,u_chan3 --threads $(FLOW_THREADS)

scan-eco: $(ECO_BUILD)/final.def $(CHAN_BUILD)/final.def
	$(ECO_SCAN) --build $(ECO_BUILD)/scan_sim

scan-eco-bad: $(ECO_BUILD)/final.def $(CHAN_BUILD)/final.def
	$(ECO_SCAN) --build $(ECO_BUILD)/scan_sim_spoiled --spoil --spoil-instance u_chan2

# FLAT TIMING AND RESET SIMULATION
flat-timing-eco:
	$(MAKE) flat-timing FLAT_BUILD=$(ECO_FLAT_BUILD) \
	    FLAT_TOP_NETLIST=$(ECO_BUILD)/signoff_full/layout/final.v \
	    FLAT_TOP_SPEF='$(ECO_BUILD)/signoff_full/parasitics/{library}.spef'

fourstate-eco: $(ECO_BUILD)/sources.done
	$(MAKE) fourstate FOURSTATE_RTL=$(ECO_BUILD)/rtl FOURSTATE_BUILD=build/fourstate_eco

clean-eco:
	rm -rf $(ECO_BUILD)

# PICTURE
# The strip of the ECO'd top with the cells that the ECO added and the wires of
# its new nets in magenta.
picture-eco: doc/figures/cdr_top_eco_strip.png

doc/figures/cdr_top_eco_strip.png: $(ECO_BUILD)/final.def scripts/strip_picture.py
	@mkdir -p doc/figures
	python3 scripts/strip_picture.py --def $(ECO_BUILD)/final.def $(addprefix --lef ,$(STRIP_LEFS)) --out $@ \
	    --mark-cells $(ECO_BUILD)/reports/eco_cells.txt --mark-nets '^(eco_select_|u_ahb\.log_select)'
