.PHONY: counter-saturation counter-saturation-bad

COUNTERS_BUILD ?= build/counters
COUNTERS_SCRIPT := tests/unit/counters/saturate.py
COUNTERS_BAD_PATCH := tests/cases/saturation_bit10.patch

# BUILD AND RUN
# $(1) is the RTL folder and $(2) the build folder. The log ends in the exit
# status, and a harness that does not build or run prints no verdict line.
define counters_run
	python3 $(COUNTERS_SCRIPT) --rtl $(1) --build-dir $(2)/obj > $(2)/run.log 2>&1; \
	    echo "exit $$?" >> $(2)/run.log
	@grep -E '^(COUNTERS|FAIL|[0-9]+ half-words)' $(2)/run.log || { tail -20 $(2)/run.log; exit 1; }
endef

# CHECK ON THE RTL
counter-saturation:
	@rm -rf $(COUNTERS_BUILD)/rtl
	@mkdir -p $(COUNTERS_BUILD)/rtl
	$(call counters_run,rtl,$(COUNTERS_BUILD)/rtl)
	@log=$(COUNTERS_BUILD)/rtl/run.log; \
	if grep -qx 'exit 0' $$log && grep -qx 'COUNTERS PASS' $$log && ! grep -q '^FAIL' $$log; \
	then echo "counters saturate as specified"; else echo "counter saturation check failed, see $$log"; exit 1; fi

# BAD COPY
# The copy inverts bit 10 of the saturated COMPARED_BITS. The check must fail
# on COMPARED_BITS at the saturation, with FAIL_BITS, FAIL_CYCLES and
# LOST_RECORDS right.
counter-saturation-bad:
	@rm -rf $(COUNTERS_BUILD)/bit10
	@mkdir -p $(COUNTERS_BUILD)/bit10
	cp -r rtl $(COUNTERS_BUILD)/bit10/rtl
	patch --batch --forward -p1 -d $(COUNTERS_BUILD)/bit10/rtl < $(COUNTERS_BAD_PATCH)
	$(call counters_run,$(COUNTERS_BUILD)/bit10/rtl,$(COUNTERS_BUILD)/bit10)
	@log=$(COUNTERS_BUILD)/bit10/run.log; \
	if grep -qx 'exit 1' $$log && grep -q '^COUNTERS FAIL' $$log \
	    && grep -m1 '^FAIL' $$log | grep -q '^FAIL after 268435456 half-words: COMPARED_BITS 0xfffffbff, FAIL_BITS 0xffffffff' \
	    && ! grep -q '^FAIL after [0-9]* half-words: FAIL_CYCLES' $$log; \
	then echo "inverted saturation bit failed the check as it must"; else echo "inverted saturation bit was not caught"; exit 1; fi
