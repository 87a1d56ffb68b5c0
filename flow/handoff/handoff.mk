# HAND-OFF VIEWS
# The views are packed from the routed databases and from the parasitics of
# each level's own sign-off run, so make signoff must have run first. Those
# results enter only through content sums, never as prerequisites, so that no
# target here runs a layout stage or the sign-off command.
.PHONY: handoff handoff-chan handoff-top handoff-check handoff-check-bad

HANDOFF ?= build/handoff

TOP_HANDOFF_BUILD ?= $(TOP_BUILD)
HANDOFF_FLAT_BUILD ?= $(FLAT_BUILD)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
CHAN_HANDOFF := $(HANDOFF)/cdr_chan
TOP_HANDOFF := $(HANDOFF)/cdr_top
CHAN_HANDOFF_WORK := $(HANDOFF)/work/cdr_chan
TOP_HANDOFF_WORK := $(HANDOFF)/work/cdr_top

# Sign-off's extraction corners, by the Liberty corner that each belongs to
HANDOFF_SPEF_slow := slow_1p08V_125C
HANDOFF_SPEF_typ := typ_1p20V_25C
HANDOFF_SPEF_fast := fast_1p32V_m40C
CHAN_SIGNOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(CHAN_BUILD)/signoff_full/parasitics/$(HANDOFF_SPEF_$(corner)).spef)
TOP_SIGNOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF_BUILD)/signoff_full/parasitics/$(HANDOFF_SPEF_$(corner)).spef)

# The layout reads no capture constraints, so each mode's file is added here.
CHAN_HANDOFF_SDC := $(sort $(CHAN_SDC) $(HANDOFF_MODES:%=constraints/cdr_chan_%.sdc))
TOP_HANDOFF_SDC := $(sort $(TOP_SDC) $(HANDOFF_MODES:%=constraints/cdr_top_%.sdc))

# As content_sums, and a missing input stops with a plain message.
define handoff_sums
	@mkdir -p $(dir $@) $(HANDOFF)/logs $(CHAN_HANDOFF) $(TOP_HANDOFF)
	@for file in $(1); do test -e $$file \
	    || { echo "$$file is missing; the hand-off views are packed after make signoff"; exit 1; }; done
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff: handoff-chan handoff-top
handoff-chan: $(call handoff_files,cdr_chan)
handoff-top: $(call handoff_files,cdr_top)

# PARTITION
# The partition's timing and layout views are the ones the top was built and
# signed off on.
CHAN_HANDOFF_VIEWS ?= $(TOP_VIEWS)
CHAN_HANDOFF_VIEW_FILES := $(CHAN_HANDOFF_VIEWS)/cdr_chan.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(CHAN_HANDOFF_VIEWS)/cdr_chan_$(corner).lib)

$(CHAN_HANDOFF_WORK)/layout.sums: FORCE
	$(call handoff_sums,$(CHAN_BUILD)/final.gds $(CHAN_HANDOFF_VIEW_FILES) $(CHAN_SIGNOFF_SPEF))

$(CHAN_HANDOFF_WORK)/netlist.sums: FORCE
	$(call handoff_sums,$(CHAN_BUILD)/route.odb flow/handoff/netlist.tcl)

$(CHAN_HANDOFF_WORK)/constraints.sums: FORCE
	$(call handoff_sums,$(CHAN_BUILD)/route.odb $(CHAN_BUILD)/signoff_full/parasitics/$(HANDOFF_SPEF_slow).spef \
	    $(CHAN_HANDOFF_SDC) $(CHAN_SETUP) flow/handoff/constraints.tcl)

$(CHAN_HANDOFF)/cdr_chan.gds: $(CHAN_HANDOFF_WORK)/layout.sums
	cp $(CHAN_BUILD)/final.gds $@

$(CHAN_HANDOFF)/cdr_chan.lef: $(CHAN_HANDOFF_WORK)/layout.sums
	cp $(CHAN_HANDOFF_VIEWS)/cdr_chan.lef $@

$(foreach corner,$(HANDOFF_CORNERS),$(CHAN_HANDOFF)/cdr_chan_$(corner).lib): $(CHAN_HANDOFF)/cdr_chan_%.lib: $(CHAN_HANDOFF_WORK)/layout.sums
	cp $(CHAN_HANDOFF_VIEWS)/cdr_chan_$*.lib $@

$(foreach corner,$(HANDOFF_CORNERS),$(CHAN_HANDOFF)/cdr_chan_$(corner).spef): $(CHAN_HANDOFF)/cdr_chan_%.spef: $(CHAN_HANDOFF_WORK)/layout.sums
	cp $(CHAN_BUILD)/signoff_full/parasitics/$(HANDOFF_SPEF_$*).spef $@

$(CHAN_HANDOFF)/cdr_chan.v: $(CHAN_HANDOFF_WORK)/netlist.sums
	HANDOFF_LEVEL=cdr_chan HANDOFF_DATABASE=$(CHAN_BUILD)/route.odb HANDOFF_OUT=$(CHAN_HANDOFF) \
	    $(PNR) flow/handoff/netlist.tcl > $(HANDOFF)/logs/cdr_chan_netlist.log 2>&1 \
	    || { tail -30 $(HANDOFF)/logs/cdr_chan_netlist.log; exit 1; }

$(CHAN_HANDOFF)/cdr_chan.pg.v: $(CHAN_HANDOFF)/cdr_chan.v

$(foreach mode,$(HANDOFF_MODES),$(CHAN_HANDOFF)/cdr_chan_$(mode).sdc): $(CHAN_HANDOFF)/cdr_chan_%.sdc: $(CHAN_HANDOFF_WORK)/constraints.sums
	HANDOFF_LEVEL=cdr_chan HANDOFF_MODE=$* HANDOFF_DATABASE=$(CHAN_BUILD)/route.odb HANDOFF_OUT=$(CHAN_HANDOFF) \
	    HANDOFF_SPEF=$(CHAN_BUILD)/signoff_full/parasitics/$(HANDOFF_SPEF_slow).spef \
	    $(PNR) flow/handoff/constraints.tcl > $(HANDOFF)/logs/cdr_chan_sdc_$*.log 2>&1 \
	    || { tail -30 $(HANDOFF)/logs/cdr_chan_sdc_$*.log; exit 1; }
	$(call clean_log,$(HANDOFF)/logs/cdr_chan_sdc_$*.log,$(PNR_LOG_FAILURES))

# TOP
# The top's GDS already holds the partitions' own layout. Its timing views are
# written here, one session a corner, on the partitions' views of the same
# corner.
$(TOP_HANDOFF_WORK)/layout.sums: FORCE
	$(call handoff_sums,$(TOP_HANDOFF_BUILD)/final.gds $(TOP_SIGNOFF_SPEF))

$(TOP_HANDOFF_WORK)/views.sums: FORCE
	$(call handoff_sums,$(TOP_HANDOFF_BUILD)/eco.odb $(TOP_VIEW_FILES) $(TOP_SIGNOFF_SPEF) $(TOP_SDC) $(TOP_SETUP) \
	    flow/handoff/top_views.tcl flow/handoff/merge_output_arcs.py flow/cdr_chan/abstract_antennas.tcl \
	    flow/common/trim_obstructions.py)

$(TOP_HANDOFF_WORK)/netlist.sums: FORCE
	$(call handoff_sums,$(TOP_HANDOFF_BUILD)/eco.odb flow/handoff/netlist.tcl)

$(TOP_HANDOFF_WORK)/constraints.sums: FORCE
	$(call handoff_sums,$(TOP_HANDOFF_BUILD)/eco.odb $(TOP_HANDOFF_BUILD)/signoff_full/parasitics/$(HANDOFF_SPEF_slow).spef \
	    $(TOP_VIEW_FILES) $(TOP_HANDOFF_SDC) $(TOP_SETUP) flow/handoff/constraints.tcl)

$(TOP_HANDOFF)/cdr_top.gds: $(TOP_HANDOFF_WORK)/layout.sums
	cp $(TOP_HANDOFF_BUILD)/final.gds $@

$(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/cdr_top_$(corner).spef): $(TOP_HANDOFF)/cdr_top_%.spef: $(TOP_HANDOFF_WORK)/layout.sums
	cp $(TOP_HANDOFF_BUILD)/signoff_full/parasitics/$(HANDOFF_SPEF_$*).spef $@

$(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/cdr_top_$(corner).lib): $(TOP_HANDOFF)/cdr_top_%.lib: $(TOP_HANDOFF_WORK)/views.sums
	VIEW_CORNER=$* HANDOFF_DATABASE=$(TOP_HANDOFF_BUILD)/eco.odb HANDOFF_OUT=$(TOP_HANDOFF) HANDOFF_WORK=$(TOP_HANDOFF_WORK) \
	    HANDOFF_SPEF=$(TOP_HANDOFF_BUILD)/signoff_full/parasitics/$(HANDOFF_SPEF_$*).spef \
	    $(PNR) flow/handoff/top_views.tcl > $(HANDOFF)/logs/cdr_top_views_$*.log 2>&1 \
	    || { tail -30 $(HANDOFF)/logs/cdr_top_views_$*.log; exit 1; }
	$(call clean_log,$(HANDOFF)/logs/cdr_top_views_$*.log,$(PNR_LOG_FAILURES))
	$(LAYOUT_PYTHON) flow/handoff/merge_output_arcs.py --model $(TOP_HANDOFF_WORK)/cdr_top_$*_all.lib \
	    --extra $(TOP_HANDOFF_WORK)/cdr_top_$*_divided.lib --out $@ >> $(HANDOFF)/logs/cdr_top_views_$*.log

$(TOP_HANDOFF)/cdr_top.lef: $(TOP_HANDOFF)/cdr_top_slow.lib

$(TOP_HANDOFF)/cdr_top.v: $(TOP_HANDOFF_WORK)/netlist.sums
	HANDOFF_LEVEL=cdr_top HANDOFF_DATABASE=$(TOP_HANDOFF_BUILD)/eco.odb HANDOFF_OUT=$(TOP_HANDOFF) \
	    $(PNR) flow/handoff/netlist.tcl > $(HANDOFF)/logs/cdr_top_netlist.log 2>&1 \
	    || { tail -30 $(HANDOFF)/logs/cdr_top_netlist.log; exit 1; }

$(TOP_HANDOFF)/cdr_top.pg.v: $(TOP_HANDOFF)/cdr_top.v

$(foreach mode,$(HANDOFF_MODES),$(TOP_HANDOFF)/cdr_top_$(mode).sdc): $(TOP_HANDOFF)/cdr_top_%.sdc: $(TOP_HANDOFF_WORK)/constraints.sums
	HANDOFF_LEVEL=cdr_top HANDOFF_MODE=$* HANDOFF_DATABASE=$(TOP_HANDOFF_BUILD)/eco.odb HANDOFF_OUT=$(TOP_HANDOFF) \
	    HANDOFF_SPEF=$(TOP_HANDOFF_BUILD)/signoff_full/parasitics/$(HANDOFF_SPEF_slow).spef \
	    $(PNR) flow/handoff/constraints.tcl > $(HANDOFF)/logs/cdr_top_sdc_$*.log 2>&1 \
	    || { tail -30 $(HANDOFF)/logs/cdr_top_sdc_$*.log; exit 1; }
	$(call clean_log,$(HANDOFF)/logs/cdr_top_sdc_$*.log,$(PNR_LOG_FAILURES))

# READ-BACK CHECKS
# Every view is read back by the tools that integration uses: OpenSTA for the
# Liberty, netlist, SPEF and SDC, OpenROAD for the LEF and the netlist with
# supply pins, KLayout for the GDS. The top's Liberty is also held to the
# routed top's own timing at its ports. Both levels are checked even when the
# first fails.
HANDOFF_CHECK_JOBS ?= 4
HANDOFF_CHECK := $(LAYOUT_PYTHON) scripts/check_handoff.py --jobs $(HANDOFF_CHECK_JOBS) \
    --sta 'sta -no_init -no_splash -threads 1 -exit' --openroad 'openroad -no_init -no_splash -threads 1 -exit'

handoff-check: handoff
	@status=0; \
	$(HANDOFF_CHECK) --level cdr_chan --views $(CHAN_HANDOFF) --out $(HANDOFF)/check/cdr_chan || status=1; \
	$(HANDOFF_CHECK) --level cdr_top --views $(TOP_HANDOFF) --partition-views $(CHAN_HANDOFF) \
	    --out $(HANDOFF)/check/cdr_top || status=1; \
	exit $$status

# The same checks on spoiled copies, one kind of view at a time, each beside
# good copies of the others: a pin renamed in the slow Liberty, an instance
# dropped from the netlist, a loaded net dropped from the slow SPEF, a port
# misnamed in the functional SDC, scan_en held high in the capture SDC, a
# TopMetal2 obstruction in the LEF, an obstruction over a pin in another copy
# of the LEF, an SRAM cell deleted from the GDS and, at the top, one setup
# table of the slow Liberty raised by 100 ps. The script exits 0 only if every
# spoiled view failed its own check (1 if one passed, 2 if it could not run).
handoff-check-bad: handoff
	@status=0; \
	$(HANDOFF_CHECK) --level cdr_chan --views $(CHAN_HANDOFF) --out $(HANDOFF)/check_spoiled/cdr_chan --spoil \
	    || status=1; \
	$(HANDOFF_CHECK) --level cdr_top --views $(TOP_HANDOFF) --partition-views $(CHAN_HANDOFF) \
	    --out $(HANDOFF)/check_spoiled/cdr_top --spoil || status=1; \
	exit $$status

# ABSTRACTS AGAINST RELEASE 1.4
# The outline and pins of both abstracts must stay those of release 1.4, whose
# outline and pin shapes stand in tests/cases. A copy with one pin moved by a
# track must fail.
.PHONY: compare-abstracts compare-abstracts-bad
compare-abstracts: handoff
	@status=0; \
	for level in cdr_chan cdr_top; do \
	    echo "$$level against release 1.4"; \
	    python3 scripts/compare_abstracts.py --before tests/cases/$${level}_pins_1p4.lef \
	        --after $(HANDOFF)/$$level/$$level.lef || status=1; \
	done; \
	exit $$status

compare-abstracts-bad: handoff
	@if python3 scripts/compare_abstracts.py --before tests/cases/cdr_chan_pins_1p4.lef \
	    --after $(CHAN_HANDOFF)/cdr_chan.lef --spoil; \
	then echo "moved pin was not caught"; exit 1; else echo "moved pin failed the comparison as it must"; fi

# REPORTS
# Delivered with the views: the inter-clock skew at the crossing endpoints and
# the clock insertion delay at both corners, as the flat timing wrote them, and
# the static IR drop of each level and in all. The bad target gives the IR
# report a copy of the top's sign-off report without its VSS item, which must
# stop it.
HANDOFF_REPORTS := $(HANDOFF)/reports
.PHONY: handoff-reports handoff-reports-bad

handoff-reports:
	@mkdir -p $(HANDOFF_REPORTS)
	@for corner in $(FLAT_CORNERS); do \
	    for report in skew_report clock_report; do \
	        test -s $(HANDOFF_FLAT_BUILD)/$${report}_$$corner.rst \
	            || { echo "$(HANDOFF_FLAT_BUILD)/$${report}_$$corner.rst is missing; run make flat-timing first"; exit 1; }; \
	        cp $(HANDOFF_FLAT_BUILD)/$${report}_$$corner.rst $(HANDOFF_REPORTS)/; \
	    done; \
	done
	python3 scripts/ir_report.py --report cdr_chan=$(CHAN_BUILD)/signoff_full/report.json \
	    --report cdr_top=$(TOP_HANDOFF_BUILD)/signoff_full/report.json --out $(HANDOFF_REPORTS)/ir_report.rst

handoff-reports-bad:
	@mkdir -p $(HANDOFF)/work
	python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); \
	    data["checks"]["ir"]["items"] = [item for item in data["checks"]["ir"]["items"] if item["name"] != "drop/VSS"]; \
	    json.dump(data, open(sys.argv[2], "w"))' $(TOP_HANDOFF_BUILD)/signoff_full/report.json $(HANDOFF)/work/report_spoiled.json
	@if python3 scripts/ir_report.py --report cdr_chan=$(CHAN_BUILD)/signoff_full/report.json \
	    --report cdr_top=$(HANDOFF)/work/report_spoiled.json --out $(HANDOFF)/work/ir_report_spoiled.rst; \
	then echo "spoiled sign-off report was not caught"; exit 1; else echo "spoiled sign-off report failed as it must"; fi
