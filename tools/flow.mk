SHELL := /bin/bash
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
RTL_FILES ?= rtl/files.f

# a speed grade (GRADE=1100) builds into its own folder from its own
# constraints, and its settings file overrides the shared one's figures
GRADE ?=
GRADES := 1100
GRADE_LABEL_1100 := 1.1 GHz, clk 909 ps

# a derivative (DERIVATIVE=compact) is the 1.0 GHz block's netlist and
# constraints in a layout of its own, with its own build folder, settings
# file and pin file
DERIVATIVE ?=
DERIVATIVES := compact
DERIVATIVE_LABEL_compact := 1.0 GHz, compact derivative
PIN_FILE := flow/bromo_pec$(if $(DERIVATIVE),-$(DERIVATIVE)).pins
ifneq ($(DERIVATIVE),)
GRADE_NAME := $(DERIVATIVE)
GRADE_LABEL := $(DERIVATIVE_LABEL_$(DERIVATIVE))
CLOCK_TABLE := Clock, $(DERIVATIVE) derivative
FLOW_DIR ?= build/$(DERIVATIVE)/flow
CONSTRAINTS := constraints/bromo_pec
GRADE_SETTINGS := flow/$(DERIVATIVE).tcl
else ifneq ($(GRADE),)
GRADE_NAME := $(GRADE)
GRADE_LABEL := $(GRADE_LABEL_$(GRADE))
CLOCK_TABLE := Clock, $(GRADE_LABEL_$(GRADE))
SYNTH_DIR ?= build/$(GRADE)/synth
FLOW_DIR ?= build/$(GRADE)/flow
CONSTRAINTS := constraints/bromo_pec_$(GRADE)
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
else
GRADE_NAME := 1000
GRADE_LABEL := 1.0 GHz, clk 1000 ps
CLOCK_TABLE := Clock
CONSTRAINTS := constraints/bromo_pec
GRADE_SETTINGS :=
endif
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
FUNC_SDC := $(CONSTRAINTS)_func.sdc
SDC_BODY := constraints/bromo_pec_func.sdc
SYNTH_EFFORT ?= $(if $(GRADE),high,medium)
comma := ,

RTL_LISTED = $(shell sed -e 's@//.*@@' -e 's@#.*@@' -e '/^ *+/d' $(RTL_FILES) 2>/dev/null)
RTL_SOURCES = $(foreach file,$(RTL_LISTED),$(if $(wildcard $(file)),$(file),$(dir $(RTL_FILES))$(file)))
FLOW_COMMON := flow/settings.tcl $(GRADE_SETTINGS) flow/setup.tcl flow/lefs.tcl tools/layout_hooks.tcl $(sort $(FUNC_SDC) $(SDC_BODY)) /opt/signoff/sdc.tcl
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr --no-guess
LAYOUT_ENV = FLOW_BUILD=$(abspath $(FLOW_DIR)) FLOW_HOOKS=$(abspath tools/layout_hooks.tcl) \
             SDC=$(abspath $(FUNC_SDC)) THREADS=$(THREADS) GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE)

# a stage runs again when the content of its inputs or the tool's version
# changes, whatever the files' dates say. its stamp file holds their sha256
# sums and is rewritten only when they differ, and a stage's output depends
# on its stamp alone. the sums go to a file of this shell's own, so that two
# builds that read the same stamp at once do not remove each other's.
define content_stamp
	@mkdir -p $(dir $@)
	@sums=$@.new.$$$$; { $(2); sha256sum $(1); } > $$sums; \
	if cmp -s $$sums $@; then rm $$sums; else mv $$sums $@; fi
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
	$(call content_stamp,$(RTL_FILES) $(RTL_SOURCES) tools/synth.tcl $(sort $(FUNC_SDC) $(SDC_BODY)) /opt/signoff/sdc.tcl,$(SYNTH_TOOL) --version; echo effort $(SYNTH_EFFORT))

$(SYNTH_DIR)/bromo_pec.v: $(SYNTH_DIR)/inputs.sha256
	@test -f $(RTL_FILES) || { echo "no $(RTL_FILES)" >&2; exit 1; }
	$(call run_logged,env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL_FILES=$(RTL_FILES) SDC=$(FUNC_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_TOOL) tools/synth.tcl,$(SYNTH_DIR)/synth.log)

# floorplan, power grid, pins and scan swap
$(FLOW_DIR)/1_floorplan.sha256: FORCE $(SYNTH_DIR)/bromo_pec.v
	$(call content_stamp,$(SYNTH_DIR)/bromo_pec.v $(FLOW_COMMON) flow/floorplan.tcl flow/power_grid.tcl flow/pins.tcl $(PIN_FILE) flow/scan_swap.tcl,laypnr --version)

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
	$(call content_stamp,$(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/global_place.tcl flow/spares.tcl flow/spare_channels.tcl flow/scan_stitch.tcl flow/scan_procs.tcl,laypnr --version)

$(FLOW_DIR)/3_scan_stitch.odb: $(FLOW_DIR)/3_scan_stitch.sha256
	$(call run_logged,env $(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/global_place.tcl,$(FLOW_DIR)/logs/2_global_place.log)

# detailed placement
$(FLOW_DIR)/4_detail_place.sha256: FORCE $(FLOW_DIR)/3_scan_stitch.odb
	$(call content_stamp,$(FLOW_DIR)/3_scan_stitch.odb $(FLOW_COMMON) flow/detail_place.tcl,laypnr --version)

$(FLOW_DIR)/4_detail_place.odb: $(FLOW_DIR)/4_detail_place.sha256
	$(call run_logged,env $(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/detail_place.tcl,$(FLOW_DIR)/logs/4_detail_place.log)

# clock tree, timing repair at both corners and detailed placement
REPAIR_CORNERS := SS FF

$(FLOW_DIR)/5_cts.sha256: FORCE $(FLOW_DIR)/4_detail_place.odb
	$(call content_stamp,$(FLOW_DIR)/4_detail_place.odb $(FLOW_COMMON) flow/cts.tcl flow/scan_order.tcl flow/scan_procs.tcl,laypnr --version)

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.sha256
	$(call run_logged,env $(LAYOUT_ENV) CORNERS='$(REPAIR_CORNERS)' $(LAYOUT_TOOL) -exit flow/cts.tcl,$(FLOW_DIR)/logs/5_cts.log)

# global route, with repair on its estimates
$(FLOW_DIR)/6_global_route.sha256: FORCE $(FLOW_DIR)/5_cts.odb
	$(call content_stamp,$(FLOW_DIR)/5_cts.odb $(FLOW_COMMON) flow/global_route.tcl,laypnr --version)

$(FLOW_DIR)/6_global_route.odb: $(FLOW_DIR)/6_global_route.sha256
	$(call run_logged,env $(LAYOUT_ENV) CORNERS='$(REPAIR_CORNERS)' $(LAYOUT_TOOL) -exit flow/global_route.tcl,$(FLOW_DIR)/logs/6_global_route.log)

# detailed route
$(FLOW_DIR)/7_detail_route.sha256: FORCE $(FLOW_DIR)/6_global_route.odb
	$(call content_stamp,$(FLOW_DIR)/6_global_route.odb $(FLOW_COMMON) flow/detail_route.tcl,laypnr --version)

$(FLOW_DIR)/7_detail_route.odb: $(FLOW_DIR)/7_detail_route.sha256
	$(call run_logged,env $(LAYOUT_ENV) CORNERS='$(REPAIR_CORNERS)' $(LAYOUT_TOOL) -exit flow/detail_route.tcl,$(FLOW_DIR)/logs/7_detail_route.log)

# repair on extracted parasitics and incremental routing of what it changed
$(FLOW_DIR)/7_eco.sha256: FORCE $(FLOW_DIR)/7_detail_route.odb
	$(call content_stamp,$(FLOW_DIR)/7_detail_route.odb $(FLOW_COMMON) flow/eco.tcl $(PLATFORM_DIR)/rcx_patterns.rules,laypnr --version)

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_eco.sha256
	$(call run_logged,env $(LAYOUT_ENV) CORNERS='$(REPAIR_CORNERS)' $(LAYOUT_TOOL) -exit flow/eco.tcl,$(FLOW_DIR)/logs/7_eco.log)

# fillers and the final database, DEF and netlist
$(FLOW_DIR)/8_fill.sha256: FORCE $(FLOW_DIR)/7_eco.odb
	$(call content_stamp,$(FLOW_DIR)/7_eco.odb $(FLOW_COMMON) flow/fill.tcl,laypnr --version)

$(FLOW_DIR)/8_fill.odb $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/8_fill.sha256
	$(call run_logged,env $(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/fill.tcl,$(FLOW_DIR)/logs/8_fill.log)

# extraction, routed timing at both corners and the written constraints
$(FLOW_DIR)/final.sha256: FORCE $(FLOW_DIR)/final.odb
	$(call content_stamp,$(FLOW_DIR)/final.odb $(FLOW_COMMON) flow/extract.tcl $(PLATFORM_DIR)/rcx_patterns.rules,laypnr --version)

$(FLOW_DIR)/final.spef $(FLOW_DIR)/final.sdc $(FLOW_DIR)/reports/final_timing.rpt &: $(FLOW_DIR)/final.sha256
	$(call run_logged,env $(LAYOUT_ENV) CORNERS='$(REPAIR_CORNERS)' $(LAYOUT_TOOL) -exit flow/extract.tcl,$(FLOW_DIR)/logs/9_extract.log)

# GDS, the kit's cells merged into the routed DEF by KLayout
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
              $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_CELLS = $(foreach flavor,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
SRAM_MASTERS := fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x32

$(FLOW_DIR)/final_gds.sha256: FORCE $(FLOW_DIR)/final.def
	$(call content_stamp,$(FLOW_DIR)/final.def flow/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(STREAM_LEFS) $(STREAM_CELLS),klayout -v)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final_gds.sha256
	$(call run_logged,klayout -zz -r flow/stream_gds.py -rd def=$(FLOW_DIR)/final.def -rd out=$@ -rd top_name=bromo_pec \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lefs=$(STREAM_LEFS)" -rd "cells=$(STREAM_CELLS)" \
	    -rd "blocks=$(SRAM_MASTERS)",$(FLOW_DIR)/logs/10_gds.log)

# hand-off views
VIEW_DIR = $(FLOW_DIR)/views

$(VIEW_DIR)/bromo_pec.lef: $(FLOW_DIR)/final.odb flow/abstract.tcl flow/settings.tcl flow/lefs.tcl
	@mkdir -p $(VIEW_DIR)
	$(call run_logged,env $(LAYOUT_ENV) LEF=$(abspath $@) laypnr -exit flow/abstract.tcl,$(FLOW_DIR)/logs/view_lef.log)

# each corner's timing view is written in a session of its own
$(VIEW_DIR)/bromo_pec_%.lib: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/timing_model.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEW_DIR)
	$(call run_logged,env $(LAYOUT_ENV) CORNER=$* LIB=$(abspath $@) laypnr -exit flow/timing_model.tcl,$(FLOW_DIR)/logs/view_lib_$*.log)

$(VIEW_DIR)/bromo_pec.v: $(FLOW_DIR)/final.v
	@mkdir -p $(VIEW_DIR) && cp $< $@
$(VIEW_DIR)/bromo_pec.spef: $(FLOW_DIR)/final.spef
	@mkdir -p $(VIEW_DIR) && cp $< $@
$(VIEW_DIR)/bromo_pec.sdc: $(FLOW_DIR)/final.sdc
	@mkdir -p $(VIEW_DIR) && cp $< $@
$(VIEW_DIR)/bromo_pec.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEW_DIR) && cp $< $@

VIEWS = $(addprefix $(VIEW_DIR)/bromo_pec,.gds .lef _SS.lib _FF.lib .v .spef .sdc)

# clock trees at each corner in a session of its own, after the tree on
# estimates and on the routed block with its parasitics. $(1) is the
# database and $(2) the variables that the script takes besides.
define clock_report
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@rm -f $@.new
	@for corner in SS TT FF; do \
	    env $(LAYOUT_ENV) DB=$(abspath $(1)) $(2) CORNER=$$corner REPORT=$(abspath $@).$$corner \
	        laypnr -exit scripts/clock_report.tcl > $(FLOW_DIR)/logs/$(notdir $(basename $@))_$$corner.log 2>&1; status=$$?; \
	    cat $@.$$corner >> $@.new; rm -f $@.$$corner; \
	    if [ $$status -ne 0 ]; then tail -15 $(FLOW_DIR)/logs/$(notdir $(basename $@))_$$corner.log; exit $$status; fi; done
	@mv $@.new $@
	@grep -E '^(pass|FAIL)' $@
endef

$(FLOW_DIR)/reports/clock_report.rpt: $(FLOW_DIR)/5_cts.odb scripts/clock_report.tcl $(FLOW_COMMON)
	$(call clock_report,$(FLOW_DIR)/5_cts.odb)

$(FLOW_DIR)/reports/routed_clock_report.rpt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef scripts/clock_report.tcl $(FLOW_COMMON)
	$(call clock_report,$(FLOW_DIR)/final.odb,SPEF=$(abspath $(FLOW_DIR)/final.spef))

# the routed design's own checks
$(FLOW_DIR)/reports/routed_timing.rpt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef scripts/loop_slack.tcl $(FLOW_COMMON)
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/final.odb) SPEF=$(abspath $(FLOW_DIR)/final.spef) REPORT=$(abspath $@).new \
	    laypnr -exit scripts/loop_slack.tcl,$(FLOW_DIR)/logs/routed_timing.log)
	@mv $@.new $@

# setup by class of path, and each lane's loop path with the fastest clock
# at which every loop keeps its margin; LOOP_SPEF may name sign-off's
# extraction in place of the flow's
LOOP_SPEF ?= $(FLOW_DIR)/final.spef
$(FLOW_DIR)/reports/timing_classes.rpt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef scripts/timing_classes.tcl $(FLOW_COMMON)
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/final.odb) SPEF=$(abspath $(FLOW_DIR)/final.spef) REPORT=$(abspath $@).new \
	    laypnr -exit scripts/timing_classes.tcl,$(FLOW_DIR)/logs/timing_classes.log)
	@mv $@.new $@
	@cat $@

$(FLOW_DIR)/reports/loop_paths.rpt: $(FLOW_DIR)/final.odb $(LOOP_SPEF) scripts/loop_paths.tcl $(FLOW_COMMON)
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/final.odb) SPEF=$(abspath $(LOOP_SPEF)) REPORT=$(abspath $@).new \
	    laypnr -exit scripts/loop_paths.tcl,$(FLOW_DIR)/logs/loop_paths.log)
	@mv $@.new $@
	@cat $@

$(FLOW_DIR)/reports/m7_reservation.rpt: $(FLOW_DIR)/final.odb $(VIEW_DIR)/bromo_pec.lef scripts/check_m7_reservation.tcl flow/settings.tcl
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/final.odb) LEF=$(abspath $(VIEW_DIR)/bromo_pec.lef) REPORT=$(abspath $@).new \
	    laypnr -exit scripts/check_m7_reservation.tcl,$(FLOW_DIR)/logs/m7_reservation.log)
	@mv $@.new $@

$(FLOW_DIR)/reports/cell_count.rpt: $(FLOW_DIR)/final.odb scripts/cell_count.tcl
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/final.odb) REPORT=$(abspath $@).new \
	    laypnr -exit scripts/cell_count.tcl,$(FLOW_DIR)/logs/cell_count.log)
	@mv $@.new $@
	@cat $@

$(FLOW_DIR)/reports/vt_share.rpt: $(FLOW_DIR)/final.odb scripts/vt_share.tcl flow/settings.tcl
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/final.odb) REPORT=$(abspath $@).new \
	    laypnr -exit scripts/vt_share.tcl,$(FLOW_DIR)/logs/vt_share.log)
	@mv $@.new $@

# each check on an input spoiled on purpose must fail, and name every fault
# that was planted on a failing line of its report. the arguments are the
# case, the variables of the case, the check, the variables of the check and
# the report.
define spoiled_check
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/fault $(FLOW_DIR)/reports
	env $(LAYOUT_ENV) $(2) laypnr -exit $(1) > $(FLOW_DIR)/logs/$(notdir $(basename $(1))).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/$(notdir $(basename $(1))).log; exit 1; }
	@if env $(LAYOUT_ENV) $(4) REPORT=$(abspath $(5)).new laypnr -exit $(3) > $(FLOW_DIR)/logs/$(notdir $(basename $(5))).log 2>&1; then \
	    echo "$(notdir $(5)): the check passed a spoiled input" >&2; exit 1; fi
	@for fault in $$(sed -n 's/^# expect: //p' $(1)); do \
	    grep -- "$$fault" $(5).new | grep -qE 'FAIL|negative' || { echo "$(notdir $(5)): the check missed $$fault" >&2; exit 1; }; done
	@mv $(5).new $(5)
	@echo "$(notdir $(basename $(1))): the check failed on the spoiled input, as it must"
endef

$(FLOW_DIR)/reports/m7_fault.rpt: $(FLOW_DIR)/final.odb $(VIEW_DIR)/bromo_pec.lef scripts/check_m7_reservation.tcl tests/cases/m7_faults.tcl
	$(call spoiled_check,tests/cases/m7_faults.tcl,\
	    DB=$(abspath $(FLOW_DIR)/final.odb) LEF=$(abspath $(VIEW_DIR)/bromo_pec.lef) \
	    FAULTY_DB=$(abspath $(FLOW_DIR)/fault/m7.odb) FAULTY_LEF=$(abspath $(FLOW_DIR)/fault/m7.lef),\
	    scripts/check_m7_reservation.tcl,DB=$(abspath $(FLOW_DIR)/fault/m7.odb) LEF=$(abspath $(FLOW_DIR)/fault/m7.lef),$@)

$(FLOW_DIR)/reports/vt_fault.rpt: $(FLOW_DIR)/final.odb scripts/vt_share.tcl tests/cases/slvt_faults.tcl
	$(call spoiled_check,tests/cases/slvt_faults.tcl,\
	    DB=$(abspath $(FLOW_DIR)/final.odb) FAULTY_DB=$(abspath $(FLOW_DIR)/fault/slvt.odb),\
	    scripts/vt_share.tcl,DB=$(abspath $(FLOW_DIR)/fault/slvt.odb),$@)

$(FLOW_DIR)/reports/loop_fault.rpt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef scripts/loop_slack.tcl tests/cases/loop_faults.tcl
	$(call spoiled_check,tests/cases/loop_faults.tcl,\
	    DB=$(abspath $(FLOW_DIR)/final.odb) FAULTY_DB=$(abspath $(FLOW_DIR)/fault/loop.odb),\
	    scripts/loop_slack.tcl,DB=$(abspath $(FLOW_DIR)/fault/loop.odb) SPEF=$(abspath $(FLOW_DIR)/final.spef),$@)

$(FLOW_DIR)/reports/clock_fault.rpt: $(FLOW_DIR)/5_cts.odb scripts/clock_report.tcl tests/cases/clock_faults.tcl
	$(call spoiled_check,tests/cases/clock_faults.tcl,\
	    DB=$(abspath $(FLOW_DIR)/5_cts.odb) FAULTY_DB=$(abspath $(FLOW_DIR)/fault/clock.odb),\
	    scripts/clock_report.tcl,DB=$(abspath $(FLOW_DIR)/fault/clock.odb) CORNER=SS,$@)

# placed timing and the loop slack of every lane
$(FLOW_DIR)/reports/placed_timing.sha256: FORCE $(FLOW_DIR)/4_detail_place.odb
	$(call content_stamp,$(FLOW_DIR)/4_detail_place.odb $(FLOW_COMMON) scripts/loop_slack.tcl,laypnr --version)

$(FLOW_DIR)/reports/placed_timing.rpt: $(FLOW_DIR)/reports/placed_timing.sha256
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/4_detail_place.odb) REPORT=$(abspath $@).new laypnr -exit scripts/loop_slack.tcl,$(FLOW_DIR)/logs/placed_timing.log)
	@mv $@.new $@

# floorplan and scan targets on the placed design
$(FLOW_DIR)/reports/floorplan_check.sha256: FORCE $(FLOW_DIR)/4_detail_place.odb
	$(call content_stamp,$(FLOW_DIR)/4_detail_place.odb $(FLOW_COMMON) scripts/check_floorplan.tcl scripts/scan_checks.tcl,laypnr --version)

$(FLOW_DIR)/reports/floorplan_check.rpt: $(FLOW_DIR)/reports/floorplan_check.sha256
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/4_detail_place.odb) REPORT=$(abspath $@).new laypnr -exit scripts/check_floorplan.tcl,$(FLOW_DIR)/logs/floorplan_check.log)
	@mv $@.new $@

# the same check on a placed design spoiled on purpose must fail, and name
# every fault that was planted
$(FLOW_DIR)/reports/floorplan_fault.rpt: $(FLOW_DIR)/4_detail_place.odb scripts/check_floorplan.tcl scripts/scan_checks.tcl tests/cases/floorplan_faults.tcl flow/lefs.tcl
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

# the chains again on the final database, since they are ordered anew on the
# clock tree, and once on a copy with a chain cut
CHAIN_CHECK_INPUTS = $(FLOW_DIR)/final.odb scripts/check_chains.tcl scripts/scan_checks.tcl flow/settings.tcl flow/lefs.tcl

$(FLOW_DIR)/reports/chains.rpt: $(CHAIN_CHECK_INPUTS)
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/final.odb) REPORT=$(abspath $@).new laypnr -exit scripts/check_chains.tcl,$(FLOW_DIR)/logs/chain_check.log)
	@mv $@.new $@

$(FLOW_DIR)/reports/chains_fault.rpt: $(CHAIN_CHECK_INPUTS) tests/cases/chain_faults.tcl
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/final.odb) FAULTY_DB=$(abspath $(FLOW_DIR)/fault/chains.odb) \
	    laypnr -exit tests/cases/chain_faults.tcl > $(FLOW_DIR)/logs/chain_fault_make.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/chain_fault_make.log; exit 1; }
	@if env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/fault/chains.odb) REPORT=$(abspath $@).new \
	    laypnr -exit scripts/check_chains.tcl > $(FLOW_DIR)/logs/chain_fault.log 2>&1; then \
	    echo "the chain check passed a spoiled design" >&2; exit 1; fi
	@for fault in $$(sed -n 's/^# expect: //p' tests/cases/chain_faults.tcl); do \
	    grep -q -- "FAIL $$fault" $@.new || { echo "the chain check missed: $$fault" >&2; exit 1; }; done
	@mv $@.new $@
	@echo "chain check failed on the spoiled design, as it must"

# the reach of the spare cells on the routed block, and on two copies
# spoiled on purpose, one without the spare gates of a region and one without
# the spare flip-flops of another, on each of which the check must fail
SPARE_CHECK_INPUTS = $(FLOW_DIR)/final.odb scripts/check_spares.tcl scripts/spare_procs.tcl flow/settings.tcl flow/lefs.tcl
SPARE_FAULT_CASE := tests/cases/spare_faults.tcl

$(FLOW_DIR)/reports/spares.rpt: $(SPARE_CHECK_INPUTS)
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/final.odb) REPORT=$(abspath $@).new laypnr -exit scripts/check_spares.tcl,$(FLOW_DIR)/logs/spare_check.log)
	@mv $@.new $@

$(FLOW_DIR)/reports/spares_fault.rpt: $(SPARE_CHECK_INPUTS) $(SPARE_FAULT_CASE)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/fault
	@rm -f $@.new
	@for fault in gates flops; do \
	    env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/final.odb) FAULT=$$fault FAULTY_DB=$(abspath $(FLOW_DIR))/fault/spares_$$fault.odb \
	        laypnr -exit $(SPARE_FAULT_CASE) > $(FLOW_DIR)/logs/spare_fault_$${fault}_make.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/logs/spare_fault_$${fault}_make.log; exit 1; }; \
	    if env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR))/fault/spares_$$fault.odb REPORT=$(abspath $@).$$fault \
	        laypnr -exit scripts/check_spares.tcl > $(FLOW_DIR)/logs/spare_fault_$$fault.log 2>&1; then \
	        echo "the spare check passed a copy without the spare $$fault of one region" >&2; exit 1; fi; \
	    expected=$$(sed -n "s/^# expect $$fault: //p" $(SPARE_FAULT_CASE)); \
	    test -n "$$expected" || { echo "$(SPARE_FAULT_CASE) expects nothing of the copy without $$fault" >&2; exit 1; }; \
	    for item in $$expected; do \
	        grep -q -- "^FAIL $$item " $@.$$fault || { echo "the spare check missed $$item without the spare $$fault" >&2; exit 1; }; done; \
	    sed "s/^/$$fault: /" $@.$$fault >> $@.new; rm $@.$$fault; \
	done
	@mv $@.new $@
	@grep FAIL $@
	@echo "spare check failed on both spoiled copies, as it must"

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

.PHONY: synth floorplan floorplan-ir place placed-timing check-floorplan check-floorplan-fault equivalence flow-clean
.PHONY: cts global-route detail-route eco fill extract gds views clock-report routed-clock-report routed-timing check-m7 check-vt cell-count
.PHONY: check-m7-fault check-vt-fault loop-slack-fault clock-report-fault check-chains check-chains-fault
.PHONY: check-spares check-spares-fault timing-classes loop-paths
synth: $(SYNTH_DIR)/bromo_pec.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
floorplan-ir: $(FLOW_DIR)/reports/floorplan_ir.rpt
place: $(FLOW_DIR)/4_detail_place.odb
placed-timing: $(FLOW_DIR)/reports/placed_timing.rpt
check-floorplan: $(FLOW_DIR)/reports/floorplan_check.rpt
check-floorplan-fault: $(FLOW_DIR)/reports/floorplan_fault.rpt
equivalence: $(FLOW_DIR)/reports/eqcheck.rpt
cts: $(FLOW_DIR)/5_cts.odb
global-route: $(FLOW_DIR)/6_global_route.odb
detail-route: $(FLOW_DIR)/7_detail_route.odb
eco: $(FLOW_DIR)/7_eco.odb
fill: $(FLOW_DIR)/final.odb
extract: $(FLOW_DIR)/final.spef
gds: $(FLOW_DIR)/final.gds
views: $(VIEWS)
clock-report: $(FLOW_DIR)/reports/clock_report.rpt
routed-clock-report: $(FLOW_DIR)/reports/routed_clock_report.rpt
routed-timing: $(FLOW_DIR)/reports/routed_timing.rpt
check-m7: $(FLOW_DIR)/reports/m7_reservation.rpt
check-vt: $(FLOW_DIR)/reports/vt_share.rpt
cell-count: $(FLOW_DIR)/reports/cell_count.rpt
check-chains: $(FLOW_DIR)/reports/chains.rpt
check-chains-fault: $(FLOW_DIR)/reports/chains_fault.rpt
check-spares: $(FLOW_DIR)/reports/spares.rpt
check-spares-fault: $(FLOW_DIR)/reports/spares_fault.rpt
check-m7-fault: $(FLOW_DIR)/reports/m7_fault.rpt
check-vt-fault: $(FLOW_DIR)/reports/vt_fault.rpt
loop-slack-fault: $(FLOW_DIR)/reports/loop_fault.rpt
clock-report-fault: $(FLOW_DIR)/reports/clock_fault.rpt
timing-classes: $(FLOW_DIR)/reports/timing_classes.rpt
loop-paths: $(FLOW_DIR)/reports/loop_paths.rpt
flow-clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
