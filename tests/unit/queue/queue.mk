.PHONY: record-queue record-queue-bad

QUEUE_BUILD ?= build/queue
QUEUE_SCRIPT := tests/unit/queue/records.py
QUEUE_BAD_PATCH := tests/cases/queue_gate_clock.patch

# BUILD AND RUN
# $(1) is the RTL folder, $(2) the build folder and $(3) the harness's macros.
# The log ends in the exit status, and a harness that does not build or run
# prints no verdict line.
define queue_run
	python3 $(QUEUE_SCRIPT) --rtl $(1) --build-dir $(2)/obj $(addprefix --define ,$(3)) > $(2)/run.log 2>&1; \
	    echo "exit $$?" >> $(2)/run.log
	@grep -E '^(QUEUE|FAIL|[0-9]+ cycles)' $(2)/run.log || { tail -20 $(2)/run.log; exit 1; }
endef

# CHECK ON THE RTL
record-queue:
	@rm -rf $(QUEUE_BUILD)/rtl
	@mkdir -p $(QUEUE_BUILD)/rtl
	$(call queue_run,rtl,$(QUEUE_BUILD)/rtl)
	@log=$(QUEUE_BUILD)/rtl/run.log; \
	if grep -qx 'exit 0' $$log && grep -qx 'QUEUE PASS' $$log && ! grep -q '^FAIL' $$log; \
	then echo "record queue keeps its records as specified"; else echo "record queue check failed, see $$log"; exit 1; fi

# BAD COPY
# The copy inverts the clock at every entry gate, so an entry is written at the
# falling edge with the record that the rising edge before it took. The check
# must fail on the records, with the valid and the throttle right.
record-queue-bad:
	@rm -rf $(QUEUE_BUILD)/gate_clock
	@mkdir -p $(QUEUE_BUILD)/gate_clock
	cp -r rtl $(QUEUE_BUILD)/gate_clock/rtl
	patch --batch --forward -p1 -d $(QUEUE_BUILD)/gate_clock/rtl < $(QUEUE_BAD_PATCH)
	$(call queue_run,$(QUEUE_BUILD)/gate_clock/rtl,$(QUEUE_BUILD)/gate_clock)
	@log=$(QUEUE_BUILD)/gate_clock/run.log; \
	if grep -qx 'exit 1' $$log && grep -q '^QUEUE FAIL' $$log \
	    && grep -q '^FAIL cycle [0-9]*: record stamp' $$log \
	    && ! grep -q '^FAIL cycle [0-9]*: record_valid' $$log; \
	then echo "inverted entry gate clock failed the check as it must"; else echo "inverted entry gate clock was not caught"; exit 1; fi
