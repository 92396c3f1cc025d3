# a metal-only change of a routed layout: the stage starts from the final
# database of ECO_START, applies ECO_CHANGES and writes its own flow folder,
# on which the flow's extraction, GDS and view rules then run
ECO_START ?= $(FLOW_DIR)
ECO_DIR ?= build/metal_eco
ECO_LOG_DIR = $(ECO_DIR)/logs
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_FROZEN_LAYERS = $(shell sed -n 's/^set eco_frozen_layers {\(.*\)}/\1/p' flow/settings.tcl)
ECO_ENV = FLOW_BUILD=$(abspath $(ECO_DIR)) FLOW_HOOKS=$(abspath tools/layout_hooks.tcl) SDC=$(abspath $(FUNC_SDC)) \
          THREADS=$(THREADS) CORNERS='$(REPAIR_CORNERS)' ECO_START=$(abspath $(ECO_START)) ECO_CHANGES=$(abspath $(ECO_CHANGES))

ifneq ($(ECO_CHANGES),)
$(ECO_DIR)/metal_eco.sha256: FORCE
	@test -f $(ECO_CHANGES) || { echo "no change file $(ECO_CHANGES)" >&2; exit 1; }
	$(call content_stamp,$(ECO_START)/final.odb $(ECO_START)/final.spef $(ECO_CHANGES) $(FLOW_COMMON) \
	    flow/metal_eco.tcl flow/metal_eco_procs.tcl $(PLATFORM_DIR)/rcx_patterns.rules,laypnr --version)

# the views are written again from every new database, since the flow's view
# rules are run on it as files that are not remade. a metal-only change
# keeps the scan chains, so their order is the start's.
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(ECO_DIR)/metal_eco.sha256
	@rm -rf $(ECO_DIR)/views $(ECO_DIR)/scan $(ECO_DIR)/reports/metal_eco_*.rpt
	@cp $(ECO_START)/scan_chains.txt $(ECO_DIR)/scan_chains.txt
	$(call run_logged,env $(ECO_ENV) $(LAYOUT_TOOL) -exit flow/metal_eco.tcl,$(ECO_LOG_DIR)/metal_eco.log)

# wiring of every net and layer, and the cells, against the start
$(ECO_DIR)/reports/metal_eco_layout.rpt: $(ECO_DIR)/final.def $(ECO_START)/final.def scripts/compare_layouts.py flow/settings.tcl
	$(call run_logged,$(PYTHON_EXE) scripts/compare_layouts.py --start $(ECO_START)/final.def --final $(ECO_DIR)/final.def \
	    --changed $(ECO_DIR)/metal_eco_nets.txt --frozen-layers "$(ECO_FROZEN_LAYERS)" --tech-lef $(TECH_LEF) \
	    --report $@.new,$(ECO_LOG_DIR)/metal_eco_layout.log)
	@mv $@.new $@

# the same comparison on a copy of the result spoiled on purpose must fail,
# and name every fault that was planted
$(ECO_DIR)/reports/metal_eco_layout_fault.rpt: $(ECO_DIR)/final.def $(ECO_START)/final.def scripts/compare_layouts.py \
                                               tests/cases/layout_compare_faults.py flow/settings.tcl
	@mkdir -p $(ECO_DIR)/fault
	$(PYTHON_EXE) tests/cases/layout_compare_faults.py --def $(ECO_DIR)/final.def --changed $(ECO_DIR)/metal_eco_nets.txt \
	    --faulty-def $(ECO_DIR)/fault/final.def
	@if $(PYTHON_EXE) scripts/compare_layouts.py --start $(ECO_START)/final.def --final $(ECO_DIR)/fault/final.def \
	    --changed $(ECO_DIR)/metal_eco_nets.txt --frozen-layers "$(ECO_FROZEN_LAYERS)" --tech-lef $(TECH_LEF) \
	    --report $@.new > $(ECO_LOG_DIR)/metal_eco_layout_fault.log 2>&1; then \
	    echo "$(notdir $@): the comparison passed a spoiled layout" >&2; exit 1; fi
	@for fault in $$(sed -n 's/^# expect: //p' tests/cases/layout_compare_faults.py); do \
	    grep -q -- "FAIL $$fault" $@.new || { echo "$(notdir $@): the comparison missed $$fault" >&2; exit 1; }; done
	@mv $@.new $@
	@echo "layout_compare_faults: the comparison failed on the spoiled layout, as it must"

# the changed ends in each mode on the flow's extraction of the result
$(ECO_DIR)/reports/metal_eco_timing_%.rpt: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(sort $(CONSTRAINTS)_%.sdc constraints/bromo_pec_%.sdc) \
                                           scripts/changed_ends_timing.tcl $(FLOW_COMMON)
	$(call run_logged,env $(ECO_ENV) DB=$(abspath $(ECO_DIR)/final.odb) SPEF=$(abspath $(ECO_DIR)/final.spef) \
	    MODE_SDC=$(abspath $(CONSTRAINTS)_$*.sdc) NETS=$(abspath $(ECO_DIR)/metal_eco_nets.txt) \
	    ENDS=$(abspath $(ECO_DIR)/metal_eco_ends.txt) REPORT=$(abspath $@).new \
	    laypnr -exit scripts/changed_ends_timing.tcl,$(ECO_LOG_DIR)/metal_eco_timing_$*.log)
	@mv $@.new $@

# extraction, GDS and views by the flow's own rules, with the stage's outputs
# taken as they are
$(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) ECO_CHANGES= $(ECO_KEPT) extract

# the flow's own checks on the result, those that read the final database,
# netlist and parasitics, e.g. ECO_TARGETS='check-m7 scan-shift'
ECO_TARGETS ?= check-m7 check-chains cell-count routed-timing scan-shift
ECO_KEPT = $(foreach file,final.odb final.def final.v scan_chains.txt,-o $(ECO_DIR)/$(file))
.PHONY: metal-eco-checks
metal-eco-checks: $(ECO_DIR)/final.spef
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) SCAN_DIR=$(ECO_DIR)/scan ECO_CHANGES= $(ECO_KEPT) $(ECO_TARGETS)

.PHONY: metal-eco metal-eco-layout-fault
metal-eco:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(ECO_DIR)/final.odb $(ECO_DIR)/reports/metal_eco_layout.rpt $(ECO_DIR)/final.spef && \
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) ECO_CHANGES= $(ECO_KEPT) gds views && \
	$(MAKE) --no-print-directory $(ECO_DIR)/reports/metal_eco_timing_func.rpt $(ECO_DIR)/reports/metal_eco_timing_shift.rpt && \
	echo "metal-eco: $$(( $$(date +%s) - start )) s from the start database to the written outputs" | tee $(ECO_DIR)/reports/metal_eco_time.rpt
metal-eco-layout-fault: $(ECO_DIR)/reports/metal_eco_layout_fault.rpt
else
.PHONY: metal-eco metal-eco-layout-fault metal-eco-checks
metal-eco metal-eco-layout-fault metal-eco-checks:
	@echo "$@: give the change file as ECO_CHANGES=flow/changes/NAME.tcl, the start as ECO_START and the output as ECO_DIR" >&2
	@exit 1
endif
