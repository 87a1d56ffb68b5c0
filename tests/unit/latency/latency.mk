.PHONY: loop-latency loop-latency-bad loop-latency-bad-update loop-latency-bad-pin

PDK_ROOT ?= /opt/pdk
LATENCY_BUILD ?= build/latency
LATENCY_THREADS ?= 2
LATENCY_BENCH := tests/unit/latency/latency_tb.sv
LATENCY_UPDATE_PATCH := tests/cases/latency_extra_stage.patch
LATENCY_PIN_PATCH := tests/cases/latency_vote_pipeline.patch

LATENCY_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LATENCY_MACROS := \
    $(LATENCY_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $(LATENCY_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(LATENCY_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(LATENCY_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# BUILD AND RUN
# $(1) is the RTL folder and $(2) the build folder. The run's log must end in
# a verdict line, and a bench that does not build or run gives none.
define latency_run
	@rm -rf $(2)
	@mkdir -p $(2)
	verilator --binary --timing -j $(LATENCY_THREADS) --top-module latency_tb \
	    -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps +define+FUNCTIONAL --x-assign unique --x-initial unique \
	    --Mdir $(2)/obj -o latency_tb \
	    $(1)/chan_*.sv $(1)/cdr_chan.sv $(1)/sram_2p_512x32.sv $(1)/sram_1p_256x32.sv \
	    $(LATENCY_MACROS) $(LATENCY_BENCH) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	$(2)/obj/latency_tb +verilator+rand+reset+2 +verilator+seed+1 > $(2)/run.log 2>&1; \
	    echo "exit $$?" >> $(2)/run.log
	@grep -E '^(PASS|FAIL|LATENCY|early word|late word)' $(2)/run.log || { tail -20 $(2)/run.log; exit 1; }
endef

# CHECK ON THE RTL
loop-latency:
	$(call latency_run,rtl,$(LATENCY_BUILD)/rtl)
	@log=$(LATENCY_BUILD)/rtl/run.log; \
	if grep -qx 'exit 0' $$log && grep -qx 'LATENCY PASS' $$log && ! grep -q -E '^(FAIL|LATENCY FAIL)' $$log; \
	then echo "loop latency within limits"; else echo "loop latency check failed, see $$log"; exit 1; fi

# BAD COPIES
# Each copy breaks one limit and keeps the other, so each limit is seen to
# fail alone. $(1) is the patch and $(2) the copy's build folder.
define latency_copy
	@rm -rf $(2)
	@mkdir -p $(2)
	cp -r rtl $(2)/rtl
	patch --batch --forward -p1 -d $(2)/rtl < $(1)
	$(call latency_run,$(2)/rtl,$(2)/run)
endef

loop-latency-bad: loop-latency-bad-update loop-latency-bad-pin

# The copy registers the phase error between the vote sums and the phase
# register. The check must fail on the phase update and nothing else.
loop-latency-bad-update:
	$(call latency_copy,$(LATENCY_UPDATE_PATCH),$(LATENCY_BUILD)/extra_stage)
	@log=$(LATENCY_BUILD)/extra_stage/run/run.log; \
	if grep -qx 'exit 1' $$log && grep -q '^LATENCY FAIL' $$log \
	    && grep -q '^FAIL votes to phase, early word' $$log && grep -q '^FAIL votes to phase, late word' $$log \
	    && ! grep -q '^FAIL pin to phase' $$log && ! grep -q -E '^FAIL (early|late) word:' $$log; \
	then echo "extra stage failed the check as it must"; else echo "extra stage was not caught"; exit 1; fi

# The copy delays the class sums by five lclk registers in front of the vote
# pair sum. The phase update keeps its one cycle, so the check must fail on
# the pin-to-phase limit and nothing else.
loop-latency-bad-pin:
	$(call latency_copy,$(LATENCY_PIN_PATCH),$(LATENCY_BUILD)/vote_pipeline)
	@log=$(LATENCY_BUILD)/vote_pipeline/run/run.log; \
	if grep -qx 'exit 1' $$log && grep -q '^LATENCY FAIL' $$log \
	    && grep -q '^FAIL pin to phase, early word' $$log && grep -q '^FAIL pin to phase, late word' $$log \
	    && ! grep -q '^FAIL votes to phase' $$log && ! grep -q -E '^FAIL (early|late) word:' $$log; \
	then echo "vote pipeline failed the check as it must"; else echo "vote pipeline was not caught"; exit 1; fi
