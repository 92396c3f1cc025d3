SCAN_DIR ?= build/$(if $(GRADE)$(DERIVATIVE),$(GRADE)$(DERIVATIVE)/)scan
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_THREADS ?= 4
SCAN_CELL_SOURCES := $(PLATFORM_DIR)/verilog/stdcell
SCAN_MACROS := $(wildcard tb/macros/*.sv)
SCAN_SIM := poppy sim --threads $(SCAN_THREADS) --seed 1 --top scan_shift_tb --timescale 1ns/1ps
SCAN_FAULT_CASE := tests/cases/scan_si_swap.tcl

# netlist without physical cells, and the kit's cell models for it
$(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v &: $(SCAN_NETLIST) tests/scan/cell_models.tcl
	@mkdir -p $(SCAN_DIR)
	tclsh tests/scan/cell_models.tcl $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v $(SCAN_CELL_SOURCES)

# chain lengths as plusargs, once every register is found in exactly one chain
$(SCAN_DIR)/chains.args: $(SCAN_CHAINS) $(SCAN_DIR)/netlist.v tests/scan/chain_lengths.tcl
	tclsh tests/scan/chain_lengths.tcl $(SCAN_CHAINS) $(SCAN_DIR)/netlist.v $@

$(SCAN_DIR)/fault/netlist.v: $(SCAN_DIR)/netlist.v $(SCAN_CHAINS) $(SCAN_FAULT_CASE)
	@mkdir -p $(dir $@)
	tclsh $(SCAN_FAULT_CASE) $(SCAN_DIR)/netlist.v $(SCAN_CHAINS) $@

# one shift run of netlist $(1) into log $(2), leaving the exit code in status
scan_shift_run = start=$$(date +%s); \
	$(SCAN_SIM) tests/scan/scan_shift_tb.sv $(SCAN_DIR)/cells.v $(1) $(SCAN_MACROS) -f $(SCAN_DIR)/chains.args > $(2) 2>&1; \
	status=$$?; \
	echo "elapsed $$(( $$(date +%s) - start )) s, exit $$status" >> $(2); \
	grep -E '^chain|FAIL|^SCAN SHIFT' $(2); \
	tail -1 $(2)

.PHONY: scan-shift scan-shift-fault

scan-shift: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v $(SCAN_DIR)/chains.args tests/scan/scan_shift_tb.sv
	@$(call scan_shift_run,$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/scan_shift.log); \
	test $$status -eq 0 && grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log

# the same run on a netlist with one chain broken must fail on that chain
# alone, with the lines that the case expects
scan-shift-fault: $(SCAN_DIR)/fault/netlist.v $(SCAN_DIR)/cells.v $(SCAN_DIR)/chains.args tests/scan/scan_shift_tb.sv
	@$(call scan_shift_run,$(SCAN_DIR)/fault/netlist.v,$(SCAN_DIR)/fault/scan_shift.log); \
	if [ $$status -eq 0 ]; then echo "scan shift passed a netlist with a broken chain" >&2; exit 1; fi
	@grep -q 'SCAN SHIFT FAIL: 1 of' $(SCAN_DIR)/fault/scan_shift.log || \
	    { echo "scan shift: the broken netlist did not fail on exactly one chain" >&2; exit 1; }
	@sed -n 's/^# expect: //p' $(SCAN_FAULT_CASE) | while read -r expected; do \
	    grep -qF -- "$$expected" $(SCAN_DIR)/fault/scan_shift.log || \
	        { echo "scan shift: the fault run has no line '$$expected'" >&2; exit 1; }; done
	@echo "scan shift failed on the broken chain, as it must"
