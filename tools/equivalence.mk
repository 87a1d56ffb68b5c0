.PHONY: equiv-chan

# The partition's RTL list comes from the Makefile, so this file is included
# after the partition's section.
ifndef CHAN_RTL
$(error tools/equivalence.mk needs CHAN_RTL; include it after the partition's variables)
endif

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
CHAN_BUILD ?= build/cdr_chan
CHAN_EQUIV ?= $(CHAN_BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 240

EQUIV_NETLIST_WRITER := laypnr -threads $(EQUIV_THREADS) -exit tools/eqcheck_netlist.tcl
EQUIV_REFERENCE := gatesyn ref --threads $(EQUIV_THREADS)
EQUIV_CHECK := eqcheck

# LIBRARIES
# The SRAMs are boxes, compared at their pins.
EQUIV_SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHAN_EQUIV_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(EQUIV_SRAM_LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(EQUIV_SRAM_LIB_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# PLACED NETLIST
# compared.v is the placed netlist, or a copy without the scan outputs once
# scan flops are in; removed_ports.txt names the ports that it left out.
$(CHAN_EQUIV)/in/compared.v: $(CHAN_BUILD)/place.odb tools/eqcheck_netlist.tcl
	@mkdir -p $(dir $@)
	EQUIV_LAYOUT=$(CHAN_BUILD)/place.odb EQUIV_INPUTS=$(CHAN_EQUIV)/in $(EQUIV_NETLIST_WRITER) \
	    > $(CHAN_EQUIV)/netlist.log 2>&1 || { tail -20 $(CHAN_EQUIV)/netlist.log; exit 1; }
	@grep '^equivalence netlist' $(CHAN_EQUIV)/netlist.log

# REFERENCE
$(CHAN_EQUIV)/in/ref.v: $(CHAN_RTL) $(CHAN_EQUIV)/in/compared.v tools/equivalence.mk
	$(EQUIV_REFERENCE) --top cdr_chan $(addprefix --lib ,$(CHAN_EQUIV_LIBS)) \
	    $$(sed 's/^/--remove-port /' $(CHAN_EQUIV)/in/removed_ports.txt) \
	    --findings $(CHAN_EQUIV)/ref_findings.txt -o $@ $(CHAN_RTL) \
	    > $(CHAN_EQUIV)/ref.log 2>&1 || { tail -20 $(CHAN_EQUIV)/ref.log; exit 1; }

# CHECK
# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real path of CHAN_EQUIV with its inputs
# in in/. scan_en is held low only when scan outputs were left out. The
# synthesis stages guide the search where the synthesis run wrote them.
# Only exit 0 passes. The time-out stops a checker that outlives its own
# budget, and fails the step too.
equiv-chan: $(CHAN_EQUIV)/in/ref.v $(CHAN_EQUIV)/in/compared.v tools/eqcheck_chan.yaml
	@work=$$(realpath $(CHAN_EQUIV)); \
	libraries=$$(printf "'%s', " $(CHAN_EQUIV_LIBS)); \
	constants=; \
	if [ -s $$work/in/removed_ports.txt ]; then constants='constants: {scan_en: 0}'; fi; \
	hints=; \
	if [ -f $(CHAN_BUILD)/stages/ladder.txt ]; then hints="hints: ['$$(realpath $(CHAN_BUILD)/stages)']"; fi; \
	sed -e "s#@LIBERTY@#$${libraries%, }#" -e "s#@CONSTANTS@#$$constants#" -e "s#@HINTS@#$$hints#" \
	    -e "s#@THREADS@#$(EQUIV_THREADS)#" -e "s#@BUDGET@#$(EQUIV_BUDGET_S)#" \
	    tools/eqcheck_chan.yaml | cat -s > $$work/job.yaml; \
	cd $$work || exit 1; \
	rm -f report.json eqcheck.log; \
	start=$$(date +%s); \
	timeout -k 10 $$(($(EQUIV_BUDGET_S) + 30)) $(EQUIV_CHECK) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h 'Verdict:' run.log || tail -20 run.log; \
	echo "equivalence check of cdr_chan: exit $$status after $$(($$(date +%s) - start)) s, $$work/run.log"; \
	test $$status -eq 0
