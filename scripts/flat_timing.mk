# FLAT TIMING
# Both levels' netlists and parasitics timed as one design in OpenSTA, one
# corner a session. {corner} in a SPEF path stands for the corner's name.
FLAT_BUILD ?= build/flat_timing
FLAT_CORNERS ?= slow typ fast
FLAT_THREADS ?= 2
# The netlists and parasitics are those that each level's sign-off run wrote
# from its final layout, so the flat timing sees what sign-off timed.
FLAT_CHAN_NETLIST ?= $(CHAN_BUILD)/signoff_full/layout/final.v
FLAT_CHAN_SPEF ?= $(CHAN_BUILD)/signoff_full/parasitics/{library}.spef
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/signoff_full/layout/final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/signoff_full/parasitics/{library}.spef
FLAT_SDC ?= constraints/cdr_top_func.sdc

.PHONY: flat-timing flat-timing-planted

# The corners run side by side, each in a session of its own, and the target
# fails if any of them failed.
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@for corner in $(FLAT_CORNERS); do \
	    rm -f $(FLAT_BUILD)/flat_timing_$$corner.status; \
	    ( FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_BUILD) FLAT_SDC=$(FLAT_SDC) FLAT_PLANT= \
	    FLAT_CHAN_NETLIST=$(FLAT_CHAN_NETLIST) FLAT_CHAN_SPEF='$(FLAT_CHAN_SPEF)' \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	        > $(FLAT_BUILD)/flat_timing_$$corner.log 2>&1; \
	    echo $$? > $(FLAT_BUILD)/flat_timing_$$corner.status ) & \
	done; \
	wait; \
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	    grep -E '^(PASS|FAIL|NOT JUDGED) |^FLAT TIMING' $(FLAT_BUILD)/flat_timing_$$corner.log \
	        || tail -5 $(FLAT_BUILD)/flat_timing_$$corner.log; \
	    test "$$(cat $(FLAT_BUILD)/flat_timing_$$corner.status 2>/dev/null)" = 0 || status=1; \
	done; \
	exit $$status

# A known delay on one leaf's lclk gate output must move the crossing skew
# by exactly that delay and, at its largest, fail the limit. The target
# passes only if the run says so.
FLAT_PLANT_CORNER ?= slow
FLAT_PLANT ?= u_chan2 0.2 1.0
flat-timing-planted:
	@test -n "$(FLAT_PLANT)" || { echo "FAIL planted delay: FLAT_PLANT names no partition and delay"; exit 1; }
	@mkdir -p $(FLAT_BUILD)/planted
	@FLAT_CORNER=$(FLAT_PLANT_CORNER) FLAT_OUT=$(FLAT_BUILD)/planted FLAT_SDC=$(FLAT_SDC) FLAT_PLANT='$(FLAT_PLANT)' \
	    FLAT_CHAN_NETLIST=$(FLAT_CHAN_NETLIST) FLAT_CHAN_SPEF='$(FLAT_CHAN_SPEF)' \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_BUILD)/planted/flat_timing_$(FLAT_PLANT_CORNER).log 2>&1; \
	grep -E '^(PASS|FAIL) +planted|^PLANTED DELAY' $(FLAT_BUILD)/planted/flat_timing_$(FLAT_PLANT_CORNER).log \
	    || tail -5 $(FLAT_BUILD)/planted/flat_timing_$(FLAT_PLANT_CORNER).log; \
	grep -q '^PLANTED DELAY PASS' $(FLAT_BUILD)/planted/flat_timing_$(FLAT_PLANT_CORNER).log
