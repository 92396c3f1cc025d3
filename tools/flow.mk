SHELL := /bin/bash
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
RTL_FILES ?= rtl/files.f
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
FUNC_SDC := constraints/bromo_pec_func.sdc
comma := ,

RTL_LISTED = $(shell sed -e 's@//.*@@' -e 's@#.*@@' -e '/^ *+/d' $(RTL_FILES) 2>/dev/null)
RTL_SOURCES = $(foreach file,$(RTL_LISTED),$(if $(wildcard $(file)),$(file),$(dir $(RTL_FILES))$(file)))
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/lefs.tcl tools/layout_hooks.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr --no-guess
LAYOUT_ENV = FLOW_BUILD=$(abspath $(FLOW_DIR)) FLOW_HOOKS=$(abspath tools/layout_hooks.tcl) \
             SDC=$(abspath $(FUNC_SDC)) THREADS=$(THREADS)

# a stage runs again when the content of its inputs or the tool's version
# changes, whatever the files' dates say. its stamp file holds their sha256
# sums and is rewritten only when they differ, and a stage's output depends
# on its stamp alone.
define content_stamp
	@mkdir -p $(dir $@)
	@{ $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_logged
	@mkdir -p $(dir $(2))
	@echo "$(1) > $(2)"
	@start=$$(date +%s); $(1) > $(2) 2>&1; status=$$?; \
	echo "elapsed $$(( $$(date +%s) - start )) s, exit $$status" >> $(2); \
	if [ $$status -ne 0 ]; then tail -25 $(2); exit $$status; fi; tail -1 $(2)
endef

.PHONY: FORCE
FORCE:

# a stage that fails leaves no output behind for the next run to trust
.DELETE_ON_ERROR:

# synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(RTL_SOURCES) tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl,$(SYNTH_TOOL) --version)

$(SYNTH_DIR)/bromo_pec.v: $(SYNTH_DIR)/inputs.sha256
	@test -f $(RTL_FILES) || { echo "no $(RTL_FILES)" >&2; exit 1; }
	$(call run_logged,env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL_FILES=$(RTL_FILES) SDC=$(FUNC_SDC) $(SYNTH_TOOL) tools/synth.tcl,$(SYNTH_DIR)/synth.log)

# floorplan, power grid, pins and scan swap
$(FLOW_DIR)/1_floorplan.sha256: FORCE $(SYNTH_DIR)/bromo_pec.v
	$(call content_stamp,$(SYNTH_DIR)/bromo_pec.v $(FLOW_COMMON) flow/floorplan.tcl flow/power_grid.tcl flow/pins.tcl flow/scan_swap.tcl,laypnr --version)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sha256
	$(call run_logged,env $(LAYOUT_ENV) NETLIST=$(abspath $(SYNTH_DIR)/bromo_pec.v) $(LAYOUT_TOOL) -exit flow/floorplan.tcl,$(FLOW_DIR)/logs/1_floorplan.log)

# static drop at the floorplan, at the typical corner
$(FLOW_DIR)/reports/floorplan_ir.sha256: FORCE $(FLOW_DIR)/1_floorplan.odb
	$(call content_stamp,$(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/floorplan_ir.tcl flow/bump_sources.tcl,laypnr --version)

$(FLOW_DIR)/reports/floorplan_ir.rpt: $(FLOW_DIR)/reports/floorplan_ir.sha256
	$(call run_logged,env $(LAYOUT_ENV) CORNER=TT REPORT=$(abspath $@).new $(LAYOUT_TOOL) -exit flow/floorplan_ir.tcl,$(FLOW_DIR)/logs/1_floorplan_ir.log)
	@mv $@.new $@

# global placement and scan stitching
$(FLOW_DIR)/3_scan_stitch.sha256: FORCE $(FLOW_DIR)/1_floorplan.odb
	$(call content_stamp,$(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl,laypnr --version)

$(FLOW_DIR)/3_scan_stitch.odb: $(FLOW_DIR)/3_scan_stitch.sha256
	$(call run_logged,env $(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/global_place.tcl,$(FLOW_DIR)/logs/2_global_place.log)

# detailed placement
$(FLOW_DIR)/4_detail_place.sha256: FORCE $(FLOW_DIR)/3_scan_stitch.odb
	$(call content_stamp,$(FLOW_DIR)/3_scan_stitch.odb $(FLOW_COMMON) flow/detail_place.tcl,laypnr --version)

$(FLOW_DIR)/4_detail_place.odb: $(FLOW_DIR)/4_detail_place.sha256
	$(call run_logged,env $(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/detail_place.tcl,$(FLOW_DIR)/logs/4_detail_place.log)

# placed timing and the loop slack of every lane
$(FLOW_DIR)/reports/placed_timing.sha256: FORCE $(FLOW_DIR)/4_detail_place.odb
	$(call content_stamp,$(FLOW_DIR)/4_detail_place.odb $(FLOW_COMMON) scripts/loop_slack.tcl,laypnr --version)

$(FLOW_DIR)/reports/placed_timing.rpt: $(FLOW_DIR)/reports/placed_timing.sha256
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/4_detail_place.odb) REPORT=$(abspath $@).new laypnr -exit scripts/loop_slack.tcl,$(FLOW_DIR)/logs/placed_timing.log)
	@mv $@.new $@

# floorplan and scan targets on the placed design
$(FLOW_DIR)/reports/floorplan_check.sha256: FORCE $(FLOW_DIR)/4_detail_place.odb
	$(call content_stamp,$(FLOW_DIR)/4_detail_place.odb $(FLOW_COMMON) scripts/check_floorplan.tcl,laypnr --version)

$(FLOW_DIR)/reports/floorplan_check.rpt: $(FLOW_DIR)/reports/floorplan_check.sha256
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/4_detail_place.odb) REPORT=$(abspath $@).new laypnr -exit scripts/check_floorplan.tcl,$(FLOW_DIR)/logs/floorplan_check.log)
	@mv $@.new $@

# the same check on a placed design spoiled on purpose must fail, and name
# every fault that was planted
$(FLOW_DIR)/reports/floorplan_fault.rpt: $(FLOW_DIR)/4_detail_place.odb scripts/check_floorplan.tcl tests/cases/floorplan_faults.tcl flow/lefs.tcl
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	env $(LAYOUT_ENV) DB=$(abspath $<) FAULTY_DB=$(abspath $(FLOW_DIR)/fault/4_detail_place.odb) \
	    laypnr -exit tests/cases/floorplan_faults.tcl > $(FLOW_DIR)/logs/floorplan_fault_make.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/floorplan_fault_make.log; exit 1; }
	@if env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/fault/4_detail_place.odb) REPORT=$(abspath $@).new \
	    laypnr -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/floorplan_fault.log 2>&1; then \
	    echo "the floorplan check passed a spoiled design" >&2; exit 1; fi
	@for fault in $$(sed -n 's/^# expect: //p' tests/cases/floorplan_faults.tcl); do \
	    grep -q -- "FAIL $$fault" $@.new || { echo "the floorplan check missed: $$fault" >&2; exit 1; }; done
	@mv $@.new $@
	@echo "floorplan check failed on the spoiled design, as it must"

# the placed netlist against the RTL
# eqcheck refuses inputs behind a symbolic link or in its working folder, so
# it runs in the real build folder with its inputs one folder below
EQ_DIR = $(shell realpath -m $(FLOW_DIR))/eq
SLOW_LIBS = $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
              SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)) \
            $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(FLOW_DIR)/eq.sha256: FORCE $(FLOW_DIR)/4_detail_place.odb
	$(call content_stamp,$(FLOW_DIR)/4_detail_place.odb $(SYNTH_DIR)/inputs.sha256 tools/eq_netlist.tcl tools/eqcheck.yaml,eqcheck --version)

$(FLOW_DIR)/reports/eqcheck.rpt: $(FLOW_DIR)/eq.sha256
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in $(FLOW_DIR)/reports
	$(call run_logged,$(SYNTH_TOOL) ref --top bromo_pec $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_SOURCES),$(FLOW_DIR)/logs/eq_reference.log)
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/4_detail_place.odb) NETLIST=$(EQ_DIR)/in/placed.v \
	    laypnr -exit tools/eq_netlist.tcl,$(FLOW_DIR)/logs/eq_netlist.log)
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings && echo dont_care || echo free); \
	sed -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(SLOW_LIBS))|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	$(call run_logged,bash -c 'cd $(EQ_DIR) && eqcheck --config job.yaml',$(FLOW_DIR)/logs/eqcheck.log)
	@grep -h 'Verdict' $(EQ_DIR)/eqcheck.log > $@

.PHONY: synth floorplan floorplan-ir place placed-timing check-floorplan check-floorplan-fault eqcheck flow-clean
synth: $(SYNTH_DIR)/bromo_pec.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
floorplan-ir: $(FLOW_DIR)/reports/floorplan_ir.rpt
place: $(FLOW_DIR)/4_detail_place.odb
placed-timing: $(FLOW_DIR)/reports/placed_timing.rpt
check-floorplan: $(FLOW_DIR)/reports/floorplan_check.rpt
check-floorplan-fault: $(FLOW_DIR)/reports/floorplan_fault.rpt
eqcheck: $(FLOW_DIR)/reports/eqcheck.rpt
flow-clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
