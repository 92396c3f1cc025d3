HANDOFF_DIR ?= build/handoff/$(GRADE_NAME)
MODES := func shift

# the constraints of each mode, written for the routed block in a session of
# its own. both corners are loaded, so that the register named for each port
# delay lies near the mean arrival at either.
$(VIEW_DIR)/bromo_pec_%.sdc: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(sort $(CONSTRAINTS)_%.sdc constraints/bromo_pec_%.sdc) flow/mode_constraints.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEW_DIR)
	$(call run_logged,env $(LAYOUT_ENV) CORNERS='SS FF' MODE_SDC=$(abspath $(CONSTRAINTS)_$*.sdc) OUT=$(abspath $@) \
	    laypnr -exit flow/mode_constraints.tcl,$(FLOW_DIR)/logs/view_sdc_$*.log)

MODE_SDCS = $(foreach mode,$(MODES),$(VIEW_DIR)/bromo_pec_$(mode).sdc)

# the chain order is written when the chains are ordered on the clock tree
$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/5_cts.odb ;

# the spare cells, for metal-only changes by the chip team
$(VIEW_DIR)/bromo_pec_spares.csv: $(FLOW_DIR)/final.odb scripts/spare_inventory.tcl scripts/spare_procs.tcl flow/scan_procs.tcl flow/settings.tcl
	@mkdir -p $(VIEW_DIR)
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/final.odb) INVENTORY=$(abspath $@).new \
	    laypnr -exit scripts/spare_inventory.tcl,$(FLOW_DIR)/logs/spare_inventory.log)
	@mv $@.new $@

# the hand-off folder and its manifest, rewritten on every call so that the
# manifest names the commit of the checkout that collected it
HANDOFF_SOURCES = $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(VIEWS) $(MODE_SDCS) $(FLOW_DIR)/scan_chains.txt \
                  $(VIEW_DIR)/bromo_pec_spares.csv

# make handoff collects the views of every grade and derivative, each in a
# folder of its own
.PHONY: handoff handoff-grade
handoff:
	$(MAKE) --no-print-directory GRADE= DERIVATIVE= handoff-grade
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory GRADE=$(grade) DERIVATIVE= handoff-grade &&) true
	$(foreach derivative,$(DERIVATIVES),$(MAKE) --no-print-directory GRADE= DERIVATIVE=$(derivative) handoff-grade &&) true
	$(MAKE) --no-print-directory GRADE= DERIVATIVE= FLOW_DIR=build/eco1/flow HANDOFF_DIR=build/handoff/eco1 \
	    GRADE_LABEL='bromo_pec-eco1, 1.0 GHz, clk 1000 ps' HANDOFF_START=build/flow/final.odb \
	    $(foreach file,final.odb final.def final.v scan_chains.txt 5_cts.odb,-o build/eco1/flow/$(file)) handoff-grade

handoff-grade: $(HANDOFF_SOURCES)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@cp $(FLOW_DIR)/final.odb $(HANDOFF_DIR)/bromo_pec.odb
	@cp $(FLOW_DIR)/final.def $(HANDOFF_DIR)/bromo_pec.def
	@cp $(VIEW_DIR)/bromo_pec.gds $(VIEW_DIR)/bromo_pec.lef $(VIEW_DIR)/bromo_pec_SS.lib $(VIEW_DIR)/bromo_pec_FF.lib \
	    $(VIEW_DIR)/bromo_pec.v $(VIEW_DIR)/bromo_pec.spef $(MODE_SDCS) $(VIEW_DIR)/bromo_pec_spares.csv $(HANDOFF_DIR)/
	@cp $(FLOW_DIR)/scan_chains.txt $(HANDOFF_DIR)/bromo_pec_scan_chains.txt
	@commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit="$$commit (working tree differs from it)"; fi; \
	entry() { printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$$1" "$(GRADE_LABEL)" "$$2" "$$3" "$$commit" "$$(sha256sum $(HANDOFF_DIR)/$$1 | cut -d' ' -f1)"; }; \
	{ printf 'file\tgrade\tcontent\tcorner\tcommit\tsha256\n'; \
	  entry bromo_pec.odb "routed database after fill, in laypnr's format" all; \
	  entry bromo_pec.def "routed design after fill, DEF" all; \
	  entry bromo_pec.gds "layout merged with the kit's cells, fakeram cells empty" all; \
	  entry bromo_pec.lef "abstract, every layer to M7 blocked but the reserved M7 tracks" all; \
	  entry bromo_pec_SS.lib "timing model of the routed block, func mode" "SS, 0.63 V, 100 C"; \
	  entry bromo_pec_FF.lib "timing model of the routed block, func mode" "FF, 0.77 V, 0 C"; \
	  entry bromo_pec.v "routed netlist without tap and fill cells" all; \
	  entry bromo_pec.spef "extracted parasitics" "one RC set for every corner"; \
	  entry bromo_pec_func.sdc "func mode constraints written for the routed block" all; \
	  entry bromo_pec_shift.sdc "shift mode constraints written for the routed block" all; \
	  entry bromo_pec_scan_chains.txt "scan chain order: chain, clock, flip-flop from input to output" all; \
	  entry bromo_pec_spares.csv "spare cells: name, cell, function, centre in um, region, clock of a flip-flop" all; \
	  if [ -n "$(HANDOFF_START)" ]; then printf '%s\t%s\t%s\t%s\t%s\t%s\n' start.odb "$(GRADE_LABEL)" \
	      "the routed database that the functional change starts from ($(HANDOFF_START)), not copied" all "$$commit" \
	      "$$(sha256sum $(HANDOFF_START) | cut -d' ' -f1)"; fi; \
	} > $(HANDOFF_DIR)/manifest.tsv
	@column -t -s '	' $(HANDOFF_DIR)/manifest.tsv | cut -c1-160

# port slack of the routed block with its parasitics, each corner and mode
# in a session of its own
VIEW_CORNERS := SS FF
VIEW_CHECK_DIR = $(FLOW_DIR)/reports/view
BLOCK_SLACKS = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(MODES),$(VIEW_CHECK_DIR)/block_$(corner)_$(mode).tsv))

$(VIEW_CHECK_DIR)/block_%.tsv: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef scripts/port_slack.tcl scripts/port_groups.tcl \
                               $(sort $(foreach mode,$(MODES),$(CONSTRAINTS)_$(mode).sdc constraints/bromo_pec_$(mode).sdc)) $(FLOW_COMMON)
	@mkdir -p $(VIEW_CHECK_DIR)
	$(call run_logged,env $(LAYOUT_ENV) CORNER=$(word 1,$(subst _, ,$*)) DB=$(abspath $(FLOW_DIR)/final.odb) \
	    SPEF=$(abspath $(FLOW_DIR)/final.spef) MODE_SDC=$(abspath $(CONSTRAINTS)_$(word 2,$(subst _, ,$*)).sdc) \
	    OUT=$(abspath $@) laypnr -exit scripts/port_slack.tcl,$(FLOW_DIR)/logs/block_slack_$*.log)

# the Liberty views against the block, at each corner and in each mode
LIBERTY_CHECK = scripts/check_liberty.tcl scripts/port_groups.tcl scripts/doc_tables.tcl doc/integration.rst flow/settings.tcl
liberty_env = CLOCK_TABLE='$(CLOCK_TABLE)' CORNER=$(1) MODE_SDC=$(abspath $(CONSTRAINTS)_$(2).sdc) LEF=$(abspath $(VIEW_DIR)/bromo_pec.lef) \
              BLOCK_SLACK=$(abspath $(VIEW_CHECK_DIR)/block_$(1)_$(2).tsv) INTEGRATION=$(abspath doc/integration.rst)

$(FLOW_DIR)/reports/liberty_check.rpt: $(BLOCK_SLACKS) $(VIEW_DIR)/bromo_pec_SS.lib $(VIEW_DIR)/bromo_pec_FF.lib \
                                       $(VIEW_DIR)/bromo_pec.lef $(LIBERTY_CHECK)
	@rm -f $@.new
	@status=0; for corner in $(VIEW_CORNERS); do for mode in $(MODES); do \
	    env $(LAYOUT_ENV) $(call liberty_env,$${corner},$${mode}) LIB=$(abspath $(VIEW_DIR))/bromo_pec_$$corner.lib \
	        REPORT=$(abspath $(VIEW_CHECK_DIR))/liberty_$${corner}_$$mode.rpt \
	        laypnr -exit scripts/check_liberty.tcl > $(FLOW_DIR)/logs/liberty_check_$${corner}_$$mode.log 2>&1 || status=1; \
	    sed "s/^/$$mode /" $(VIEW_CHECK_DIR)/liberty_$${corner}_$$mode.rpt >> $@.new || status=1; \
	done; done; \
	grep -E '^\S+ FAIL' $@.new; mv $@.new $@; \
	echo "Liberty views: $$(grep -c ' pass ' $@) pass, $$(grep -c ' FAIL ' $@) FAIL"; exit $$status

$(FLOW_DIR)/reports/liberty_fault.rpt: $(BLOCK_SLACKS) $(VIEW_DIR)/bromo_pec_SS.lib $(VIEW_DIR)/bromo_pec.lef $(LIBERTY_CHECK) \
                                       tests/cases/liberty_faults.tcl
	$(call spoiled_check,tests/cases/liberty_faults.tcl,\
	    LIB=$(abspath $(VIEW_DIR)/bromo_pec_SS.lib) FAULTY_LIB=$(abspath $(FLOW_DIR)/fault/bromo_pec_SS.lib),\
	    scripts/check_liberty.tcl,$(call liberty_env,SS,func) LIB=$(abspath $(FLOW_DIR)/fault/bromo_pec_SS.lib),$@)

# the LEF abstract against the layout, the integration notes and the pin file
LEF_CHECK = scripts/check_lef.tcl scripts/doc_tables.tcl doc/integration.rst flow/settings.tcl $(PIN_FILE)

$(FLOW_DIR)/reports/lef_check.rpt: $(FLOW_DIR)/final.odb $(VIEW_DIR)/bromo_pec.lef $(LEF_CHECK)
	$(call run_logged,env $(LAYOUT_ENV) DB=$(abspath $(FLOW_DIR)/final.odb) LEF=$(abspath $(VIEW_DIR)/bromo_pec.lef) \
	    INTEGRATION=$(abspath doc/integration.rst) PIN_FILE=$(abspath $(PIN_FILE)) REPORT=$(abspath $@).new \
	    laypnr -exit scripts/check_lef.tcl,$(FLOW_DIR)/logs/lef_check.log)
	@mv $@.new $@

$(FLOW_DIR)/reports/lef_fault.rpt: $(FLOW_DIR)/final.odb $(VIEW_DIR)/bromo_pec.lef $(LEF_CHECK) tests/cases/lef_faults.tcl
	$(call spoiled_check,tests/cases/lef_faults.tcl,\
	    LEF=$(abspath $(VIEW_DIR)/bromo_pec.lef) FAULTY_LEF=$(abspath $(FLOW_DIR)/fault/bromo_pec.lef),\
	    scripts/check_lef.tcl,DB=$(abspath $(FLOW_DIR)/final.odb) LEF=$(abspath $(FLOW_DIR)/fault/bromo_pec.lef) \
	    INTEGRATION=$(abspath doc/integration.rst) PIN_FILE=$(abspath $(PIN_FILE)),$@)

# the floorplan must stop on a pin file that lacks a port of the netlist or
# has a pin that the netlist lacks, and name both
PIN_FAULT_CASE := tests/cases/pin_file_faults.tcl
PIN_FAULT_DIR = $(FLOW_DIR)/fault/pin_file

$(FLOW_DIR)/reports/pin_file_fault.rpt: $(SYNTH_DIR)/bromo_pec.v $(PIN_FILE) $(PIN_FAULT_CASE) flow/pins.tcl flow/floorplan.tcl \
                                        flow/power_grid.tcl $(FLOW_COMMON)
	@mkdir -p $(PIN_FAULT_DIR) $(FLOW_DIR)/logs $(dir $@)
	tclsh $(PIN_FAULT_CASE) $(PIN_FILE) $(PIN_FAULT_DIR)/bromo_pec.pins
	@if env $(LAYOUT_ENV) FLOW_BUILD=$(abspath $(PIN_FAULT_DIR)) PIN_FILE=$(abspath $(PIN_FAULT_DIR)/bromo_pec.pins) \
	    NETLIST=$(abspath $(SYNTH_DIR)/bromo_pec.v) $(LAYOUT_TOOL) -exit flow/floorplan.tcl > $(FLOW_DIR)/logs/pin_file_fault.log 2>&1; then \
	    echo "$(notdir $@): the floorplan took a pin file that does not match the netlist" >&2; exit 1; fi
	@grep -m1 'disagree' $(FLOW_DIR)/logs/pin_file_fault.log > $@.new || \
	    { tail -20 $(FLOW_DIR)/logs/pin_file_fault.log; echo "$(notdir $@): the floorplan stopped for another reason" >&2; exit 1; }
	@for name in $$(sed -n 's/^# expect: //p' $(PIN_FAULT_CASE)); do \
	    grep -qF -- "$$name" $@.new || { echo "$(notdir $@): the floorplan did not name $$name" >&2; exit 1; }; done
	@mv $@.new $@
	@cat $@
	@echo "pin_file_faults: the floorplan refused the spoiled pin file, as it must"

# the speed grade's abstract against the 1.0 GHz block's, so that either
# grade drops into the same chip floorplan. with GRADE set, VIEW_DIR is the
# grade's own folder, so the base then comes from the 1.0 GHz block's
GRADE_FLOW_DIR ?= build/1100/flow
GRADE_LEF ?= $(GRADE_FLOW_DIR)/views/bromo_pec.lef
BASE_LEF ?= $(if $(GRADE),build/flow/views,$(VIEW_DIR))/bromo_pec.lef
GRADE_LEF_CASE := tests/cases/grade_lef_faults.tcl

$(GRADE_FLOW_DIR)/reports/grade_lef.rpt: $(GRADE_LEF) $(BASE_LEF) scripts/check_grade_lef.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/check_grade_lef.tcl $(BASE_LEF) $(GRADE_LEF) $@.new > /dev/null || { grep FAIL $@.new; exit 1; }
	@mv $@.new $@
	@echo "grade abstract: $$(grep -c '^pass' $@) pass, equal to $(BASE_LEF)"

$(GRADE_FLOW_DIR)/reports/grade_lef_fault.rpt: $(GRADE_LEF) $(BASE_LEF) scripts/check_grade_lef.tcl $(GRADE_LEF_CASE)
	@mkdir -p $(dir $@) $(GRADE_FLOW_DIR)/fault $(GRADE_FLOW_DIR)/logs
	tclsh $(GRADE_LEF_CASE) $(GRADE_LEF) $(GRADE_FLOW_DIR)/fault/bromo_pec.lef
	@if tclsh scripts/check_grade_lef.tcl $(BASE_LEF) $(GRADE_FLOW_DIR)/fault/bromo_pec.lef $@.new \
	    > $(GRADE_FLOW_DIR)/logs/grade_lef_fault.log 2>&1; then \
	    echo "$(notdir $@): the check passed a spoiled input" >&2; exit 1; fi
	@for fault in $$(sed -n 's/^# expect: //p' $(GRADE_LEF_CASE)); do \
	    grep -q -- "^FAIL $$fault " $@.new || { echo "$(notdir $@): the check missed $$fault" >&2; exit 1; }; done
	@mv $@.new $@
	@grep FAIL $@
	@echo "grade_lef_faults: the check failed on the spoiled input, as it must"

.PHONY: check-liberty check-liberty-fault check-lef check-lef-fault check-grade-lef check-grade-lef-fault pin-file-fault
check-liberty: $(FLOW_DIR)/reports/liberty_check.rpt
check-liberty-fault: $(FLOW_DIR)/reports/liberty_fault.rpt
check-lef: $(FLOW_DIR)/reports/lef_check.rpt
check-lef-fault: $(FLOW_DIR)/reports/lef_fault.rpt
check-grade-lef: $(GRADE_FLOW_DIR)/reports/grade_lef.rpt
check-grade-lef-fault: $(GRADE_FLOW_DIR)/reports/grade_lef_fault.rpt
pin-file-fault: $(FLOW_DIR)/reports/pin_file_fault.rpt
