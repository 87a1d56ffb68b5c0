.PHONY: unit-select unit-select-bad

SELECT_BUILD ?= build/unit_select
SELECT_THREADS ?= 2
SELECT_BUDGET_S ?= 180
SELECT_CHECK := tests/unit/select/select_check.sv
SELECT_JOB := tests/unit/select/select.sby
SELECT_TRACE := tests/unit/select/counterexample.py
SELECT_FORMAL := sby

# COPY
# $(1) is the copy's folder.
define select_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r rtl $(1)/rtl
endef

# PROOF AND COVER
# $(1) is the RTL folder, $(2) the run folder and $(3) the tasks. The proof
# has the slave's bus, register bus and fail log inputs free, and the cover
# task must reach every cover statement. The log ends in the exit status, and
# a run that does not start, errs or runs out of time prints no PASS line.
# The model checker's engine can hang with TERM unset and a long TMPDIR, so
# TMPDIR is /tmp.
define select_run
	@mkdir -p $(2)
	sed -e "s#@RTL@#$$(realpath $(1))#" -e "s#@CHECK@#$$(realpath $(SELECT_CHECK))#" \
	    -e "s#@BUDGET@#$(SELECT_BUDGET_S)#" $(SELECT_JOB) > $(2)/select.sby
	cd $(2) && TMPDIR=/tmp timeout -k 10 $$(($(SELECT_BUDGET_S) + 60)) $(SELECT_FORMAL) -f -j $(SELECT_THREADS) select.sby $(3) \
	    > run.log 2>&1; echo "exit $$?" >> run.log
	@if ! grep -q ' DONE ' $(2)/run.log; then tail -20 $(2)/run.log; exit 1; fi
	@grep -E '( DONE |failed assertion|unreached cover|summary:   select_check\.)' $(2)/run.log | sed 's/^SBY [0-9:]* //'
	@step=$$(grep -o 'failed assertion .* step [0-9]*$$' $(2)/run.log | head -1 | sed 's/.* //'); \
	if [ -n "$$step" ] && [ -f $(2)/select_prove/engine_0/trace.vcd ]; then \
	    python3 $(SELECT_TRACE) $(2)/select_prove/engine_0/trace.vcd --step $$step > $(2)/counterexample.txt; \
	    cat $(2)/counterexample.txt; fi
endef

# CHECK ON THE RTL
unit-select:
	$(call select_copy,$(SELECT_BUILD)/rtl)
	$(call select_run,$(SELECT_BUILD)/rtl/rtl,$(SELECT_BUILD)/rtl/run,prove cover)
	@log=$(SELECT_BUILD)/rtl/run/run.log; \
	if grep -qx 'exit 0' $$log && grep -q '\[select_prove\] DONE (PASS, rc=0)' $$log \
	    && grep -q '\[select_cover\] DONE (PASS, rc=0)' $$log && ! grep -q 'failed assertion' $$log; \
	then echo "channel select loads as specified"; else echo "channel select check failed, see $$log"; exit 1; fi

# BAD COPY
# The copy leaves bit 4 out of the zero test of both write paths, so a write
# with only bit 4 of the select set keeps the old select. The proof must fail
# on the select port alone, at such a write, with bits 0 and 1 right.
unit-select-bad:
	$(call select_copy,$(SELECT_BUILD)/bit4)
	@file=$(SELECT_BUILD)/bit4/rtl/top_ahb.sv; \
	test $$(grep -c '|hwdata\[7:4\]' $$file) -eq 2 || { echo "zero test not found twice in $$file"; exit 1; }; \
	sed -i 's/|hwdata\[7:4\]/|hwdata[7:5]/' $$file; \
	test $$(grep -c '|hwdata\[7:5\]' $$file) -eq 2 || { echo "edit of $$file failed"; exit 1; }
	$(call select_run,$(SELECT_BUILD)/bit4/rtl,$(SELECT_BUILD)/bit4/run,prove)
	@log=$(SELECT_BUILD)/bit4/run/run.log; \
	if grep -qx 'exit 2' $$log && grep -q '\[select_prove\] DONE (FAIL, rc=2)' $$log \
	    && grep -q 'failed assertion select_check.select_port ' $$log \
	    && ! grep 'failed assertion' $$log | grep -qv 'select_check.select_port ' \
	    && grep -q '^counterexample: LOG_CTRL write 0x[0-9a-f]* (bits 7:4 0x1)' $(SELECT_BUILD)/bit4/run/counterexample.txt; \
	then echo "zero test without bit 4 failed the check as it must"; else echo "zero test without bit 4 was not caught"; exit 1; fi
