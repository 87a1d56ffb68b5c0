.PHONY: fourstate

PDK_ROOT ?= /opt/pdk
FOURSTATE_BUILD ?= build/fourstate
FOURSTATE_RTL ?= rtl
FOURSTATE_THREADS ?= 2

FOURSTATE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FOURSTATE_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# KIT MODELS
# Read as libraries, so that only the cells and macros in the design are taken.
# The macros run their functional model.
FOURSTATE_LIBRARIES := \
    -v $(FOURSTATE_CELLS)/sg13g2_udp.v \
    -v $(FOURSTATE_CELLS)/sg13g2_stdcell.v \
    -v $(FOURSTATE_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    -v $(FOURSTATE_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    -v $(FOURSTATE_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    -v $(FOURSTATE_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v $(FOURSTATE_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# SIMULATOR
FOURSTATE_SIM := poppy sim --top fourstate_tb --timescale 1ns/1ps +define+FUNCTIONAL \
    --threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) \
    $(sort $(wildcard $(FOURSTATE_RTL)/*.sv)) tests/fourstate/fourstate_tb.sv $(FOURSTATE_LIBRARIES)

# All four resets released together, in each of the 24 orders, and div_rst_n
# pulsed alone in mid-run for several cycles and for one.
FOURSTATE_ORDERS := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23
FOURSTATE_CASES := together $(addprefix order,$(FOURSTATE_ORDERS)) div_pulse div_single

# RUN
# Poppy starts every register unknown, and each case is a run of its own from
# time zero. FOURSTATE_RTL points the run at another copy of the RTL.
# A case passes only when the simulator exits with 0 and the run's own last
# verdict is a pass, so a run that does not start or stops early fails.
fourstate:
	@mkdir -p $(FOURSTATE_BUILD)
	@failed=0; \
	for name in $(FOURSTATE_CASES); do \
	    case $$name in \
	        order*) words="+case=order +order=$${name#order}" ;; \
	        *) words="+case=$$name" ;; \
	    esac; \
	    log=$(FOURSTATE_BUILD)/$$name.log; \
	    $(FOURSTATE_SIM) $$words > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(PASS|FAIL) ' $$log | grep -v ' case '; \
	    if [ $$status -ne 0 ] || ! grep -qx 'FOURSTATE PASS' $$log; then \
	        failed=$$((failed + 1)); \
	        echo "$$name failed (exit $$status), see $$log"; \
	        grep -E '^ERROR' $$log | head -5; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FOURSTATE FAIL ($$failed cases)"; exit 1; fi; \
	echo "FOURSTATE PASS"
