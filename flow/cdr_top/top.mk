.PHONY: views-top synth-top floorplan-top pdn-top place-top early-top clean-top

TOP_BUILD ?= build/cdr_top
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_FLOW := flow/cdr_top
TOP_SDC := constraints/cdr_top_func.sdc constraints/cdr_top_shift.sdc
TOP_SETUP := $(TOP_FLOW)/config.tcl $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/straps.tcl tools/tools.mk
export TOP_BUILD

# PARTITION VIEWS
# The top is built on views of the placed partition, one Liberty file per corner.
CHAN_VIEW_SOURCE ?= $(CHAN_BUILD)/place.odb
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/cdr_chan.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/cdr_chan_$(corner).lib)
export TOP_VIEWS

views-top: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/views.sums: FORCE
	$(call content_sums,$(CHAN_VIEW_SOURCE) $(CHAN_SDC) $(TOP_FLOW)/views.tcl $(TOP_SETUP))

$(TOP_VIEWS)/views.sums: $(CHAN_VIEW_SOURCE)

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

$(TOP_BUILD)/floorplan.sums: FORCE
	$(call content_sums,$(TOP_BUILD)/synth.v $(TOP_VIEWS)/cdr_chan.lef $(TOP_SETUP) $(TOP_SDC) $(TOP_FLOW)/floorplan.tcl)

$(TOP_BUILD)/pdn.sums: FORCE
	$(call content_sums,$(TOP_BUILD)/floorplan.def $(TOP_SETUP) $(TOP_FLOW)/pdn.tcl)

$(TOP_BUILD)/place.sums: FORCE
	$(call content_sums,$(TOP_BUILD)/pdn.def $(TOP_SETUP) $(TOP_SDC) $(TOP_FLOW)/place.tcl)

$(TOP_BUILD)/floorplan.sums: $(TOP_BUILD)/synth.v $(TOP_VIEW_FILES)
$(TOP_BUILD)/pdn.sums: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/place.sums: $(TOP_BUILD)/pdn.odb

# Each layout stage writes a database and a DEF of the same name.
$(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.sums
	@mkdir -p $(TOP_BUILD)/logs
	$(PNR) $(TOP_FLOW)/$*.tcl > $(TOP_BUILD)/logs/$*.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/$*.log; exit 1; }

# EARLY SIGN-OFF
early-top: $(TOP_BUILD)/place.odb
	$(SIGNOFF) run signoff/cdr_top.toml --early $(TOP_BUILD)/place.def --out $(TOP_BUILD)/signoff_early

clean-top:
	rm -rf $(TOP_BUILD)
