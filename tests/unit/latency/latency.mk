.PHONY: loop-latency loop-latency-bad

PDK_ROOT ?= /opt/pdk
LATENCY_BUILD ?= build/latency
LATENCY_THREADS ?= 2
LATENCY_BENCH := tests/unit/latency/latency_tb.sv
LATENCY_PATCH := tests/cases/latency_extra_stage.patch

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

# CHECK ON A COPY WITH ONE EXTRA STAGE
# The copy registers the phase error between the vote sums and the phase
# register. The check must fail on it, on the phase update and nothing else.
loop-latency-bad:
	@rm -rf $(LATENCY_BUILD)/extra_stage
	@mkdir -p $(LATENCY_BUILD)/extra_stage
	cp -r rtl $(LATENCY_BUILD)/extra_stage/rtl
	patch --batch --forward -p1 -d $(LATENCY_BUILD)/extra_stage/rtl < $(LATENCY_PATCH)
	$(call latency_run,$(LATENCY_BUILD)/extra_stage/rtl,$(LATENCY_BUILD)/extra_stage/run)
	@log=$(LATENCY_BUILD)/extra_stage/run/run.log; \
	if grep -qx 'exit 1' $$log && grep -q '^LATENCY FAIL' $$log \
	    && grep -q '^FAIL votes to phase, early word' $$log && grep -q '^FAIL votes to phase, late word' $$log \
	    && ! grep -q '^FAIL pin to phase' $$log && ! grep -q -E '^FAIL (early|late) word:' $$log; \
	then echo "extra stage failed the check as it must"; else echo "extra stage was not caught"; exit 1; fi
