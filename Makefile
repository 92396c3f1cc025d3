include tools/flow.mk
include tools/analysis.mk
-include tools/sim.mk
-include tools/scan.mk
-include tools/cdc.mk
include tools/handoff.mk
include tools/metal_eco.mk
include tools/functional_eco.mk

.DEFAULT_GOAL := flow

# the block through placement, its loop timing and its floorplan targets
.PHONY: flow
flow: place floorplan-ir placed-timing check-floorplan

# continuous integration: the RTL, bench, coverage and mutant checks of
# sign-off, the model's self-test, the flow through placement with its
# floorplan check and that check's fault run, the placed netlist against the
# RTL, the early sign-off run on the placed design, the compact derivative's
# placement with its floorplan check and early sign-off run, the register
# crossing's stress test (also with the worst handshake) and the reset
# windows of both grades, the requantizer's unit test and the bench's bound
# checks, each with its fault run. the ECO level bromo_pec-eco1 adds its
# function checks, its early run on its synthesis, the signature test's fault
# runs and the locked bench on its RTL. every step runs, and the last line
# counts the steps that passed and failed.
SIGNOFF_CONFIG ?= signoff/bromo_pec$(if $(GRADE),-$(GRADE))$(if $(DERIVATIVE),-$(DERIVATIVE)).toml
CI_STEPS := ci-function ci-model ci-place ci-floorplan ci-floorplan-fault ci-equivalence ci-early \
            ci-compact-floorplan ci-compact-early \
            ci-cdc ci-cdc-worst ci-cdc-fault ci-cdc-hresetn-fault ci-cdc-wdata-fault ci-reset-window ci-reset-window-fault ci-requant ci-requant-fault ci-checks ci-checks-fault

# the ECO level's steps run beside these in two background lines of four
# cores each, the function checks in one and the rest in the other, and are
# counted at the end. their output goes to build/ci
CI_ECO1_FUNCTION := ci-eco1-function
CI_ECO1_OTHERS := ci-eco1-early ci-eco1-bench-fault ci-eco1-locked-bench
CI_ECO1_STEPS := $(CI_ECO1_FUNCTION) $(CI_ECO1_OTHERS)
CI_LOG_DIR := build/ci
.PHONY: ci $(CI_STEPS) $(CI_ECO1_STEPS)
ci:
	@mkdir -p $(CI_LOG_DIR) && rm -f $(CI_LOG_DIR)/*.status $(CI_LOG_DIR)/*.log
	@$(MAKE) --no-print-directory eco1-src || echo "ci: the ECO level's sources could not be written"
	@for line in "$(CI_ECO1_FUNCTION)" "$(CI_ECO1_OTHERS)"; do \
	  ( for step in $$line; do \
	      start=$$(date +%s); \
	      $(MAKE) --no-print-directory $$step > $(CI_LOG_DIR)/$$step.log 2>&1; status=$$?; \
	      echo "elapsed $$(( $$(date +%s) - start )) s, exit $$status" >> $(CI_LOG_DIR)/$$step.log; \
	      echo $$status > $(CI_LOG_DIR)/$$step.status; \
	    done ) & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	wait; \
	for step in $(CI_ECO1_STEPS); do \
	  echo "ci: $$step, the end of $(CI_LOG_DIR)/$$step.log:"; \
	  if [ "$$(cat $(CI_LOG_DIR)/$$step.status 2>/dev/null)" = 0 ]; then \
	    tail -4 $(CI_LOG_DIR)/$$step.log; passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else tail -25 $(CI_LOG_DIR)/$$step.log; failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
ci-model: model-test
ci-place: place
ci-floorplan: check-floorplan
ci-floorplan-fault: check-floorplan-fault
ci-equivalence: equivalence
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_detail_place.def --out build/signoff/ci-early
ci-compact-floorplan:
	$(MAKE) --no-print-directory DERIVATIVE=compact check-floorplan
ci-compact-early:
	$(MAKE) --no-print-directory DERIVATIVE=compact place
	signoff run signoff/bromo_pec-compact.toml --early build/compact/flow/4_detail_place.def --out build/signoff/ci-compact-early
ci-cdc: cdc-stress
ci-cdc-worst: cdc-stress-worst
ci-cdc-fault: cdc-stress-fault
ci-cdc-hresetn-fault: cdc-hresetn-fault
ci-cdc-wdata-fault: cdc-wdata-fault
ci-reset-window: reset-window
ci-reset-window-fault: reset-window-fault
ci-requant: requant-test
ci-requant-fault: requant-test-fault
ci-checks: bench-checks
ci-eco1-function: eco1-function
ci-eco1-early: eco1-early
ci-eco1-bench-fault: eco1-bench-fault
ci-eco1-locked-bench: eco1-locked-bench

# the bound checks' fault run builds the bench once for each check, five at
# a time on three threads each
ci-checks-fault:
	$(MAKE) --no-print-directory -j5 SIM_THREADS=3 bench-checks-fault

# the routed block with its hand-off views, and the project's own checks of
# it. each check is also run once on an input spoiled on purpose, where it
# must fail.
.PHONY: layout routed-checks fault-checks signoff
layout: gds views
routed-checks: check-grade-design check-floorplan clock-report routed-clock-report routed-timing check-m7 check-vt check-boundary scan-shift \
               check-lef check-liberty cell-count check-chains check-spares $(if $(GRADE),check-grade-lef)
# the fault runs of the RTL's own tests are the same for every grade and
# run with the 1.0 GHz block's
fault-checks: check-grade-design-fault check-floorplan-fault clock-report-fault loop-slack-fault check-m7-fault check-vt-fault check-boundary-fault \
              scan-shift-fault check-lef-fault check-liberty-fault check-chains-fault check-spares-fault pin-file-fault \
              $(if $(GRADE),check-grade-lef-fault) \
              $(if $(GRADE)$(DERIVATIVE),,cdc-stress-fault cdc-hresetn-fault cdc-wdata-fault requant-test-fault bench-fault bench-checks-fault)

# the GDS and the abstract end exactly at the die, since the chip abuts the
# block on every side
PYTHON_EXE ?= python3
BOUNDARY_INPUTS = $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(VIEW_DIR)/bromo_pec.lef scripts/check_boundary.py

$(FLOW_DIR)/reports/boundary.rpt: $(BOUNDARY_INPUTS)
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/check_boundary.py --def $(FLOW_DIR)/final.def --gds $(FLOW_DIR)/final.gds \
	    --lef $(VIEW_DIR)/bromo_pec.lef --report $@.new
	@mv $@.new $@

$(FLOW_DIR)/reports/boundary_fault.rpt: $(BOUNDARY_INPUTS) tests/cases/boundary_faults.py
	@mkdir -p $(dir $@) $(FLOW_DIR)/fault $(FLOW_DIR)/logs
	$(PYTHON_EXE) tests/cases/boundary_faults.py --gds $(FLOW_DIR)/final.gds --lef $(VIEW_DIR)/bromo_pec.lef \
	    --faulty-gds $(FLOW_DIR)/fault/boundary.gds --faulty-lef $(FLOW_DIR)/fault/boundary.lef
	@if $(PYTHON_EXE) scripts/check_boundary.py --def $(FLOW_DIR)/final.def --gds $(FLOW_DIR)/fault/boundary.gds \
	    --lef $(FLOW_DIR)/fault/boundary.lef --report $@.new > $(FLOW_DIR)/logs/boundary_fault.log 2>&1; then \
	    echo "$(notdir $@): the check passed a spoiled input" >&2; exit 1; fi
	@for fault in $$(sed -n 's/^# expect: //p' tests/cases/boundary_faults.py); do \
	    grep -q -- "FAIL $$fault" $@.new || { echo "$(notdir $@): the check missed $$fault" >&2; exit 1; }; done
	@mv $@.new $@
	@echo "boundary_faults: the check failed on the spoiled input, as it must"

.PHONY: check-boundary check-boundary-fault
check-boundary: $(FLOW_DIR)/reports/boundary.rpt
check-boundary-fault: $(FLOW_DIR)/reports/boundary_fault.rpt

# the whole flow to GDS, every check of the sign-off command, then the
# project's own checks, which run whatever the command found
# a speed grade (make signoff GRADE=1100, or make signoff-1100) and a
# derivative (make signoff DERIVATIVE=compact, or make signoff-compact) are
# compared with the 1.0 GHz block's layout, which is built first; the
# simulation checks of the RTL are the same for every build and run with the
# 1.0 GHz block's
SIGNOFF_LOG := build/signoff/bromo_pec$(if $(GRADE),-$(GRADE))$(if $(DERIVATIVE),-$(DERIVATIVE))_run.log
POWER_SOURCES := signoff/bromo_pec$(if $(DERIVATIVE),-$(DERIVATIVE))_power.toml
RTL_CHECKS := $(if $(GRADE)$(DERIVATIVE),,sim-4state cdc-stress requant-test bench-checks reset-window reset-window-fault)
signoff:
	$(if $(GRADE)$(DERIVATIVE),$(MAKE) --no-print-directory GRADE= DERIVATIVE= flow layout)
	$(MAKE) --no-print-directory flow layout
	@cmp -s $(FLOW_DIR)/power_sources.toml $(POWER_SOURCES) || \
	    { echo "$(POWER_SOURCES) differs from the bump sources of this floorplan in $(FLOW_DIR)/power_sources.toml" >&2; exit 1; }
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) > $(SIGNOFF_LOG) 2>&1 || status=1; \
	tail -3 $(SIGNOFF_LOG); \
	$(MAKE) --no-print-directory -k routed-checks fault-checks $(RTL_CHECKS) || status=1; \
	exit $$status

# the 1.1 GHz grade: its build, and its sign-off with the project's checks
.PHONY: grade signoff-1100
grade:
	$(MAKE) --no-print-directory GRADE=1100 flow layout
signoff-1100:
	$(MAKE) --no-print-directory GRADE=1100 signoff

# the compact derivative: its build, and its sign-off with the project's
# checks
.PHONY: compact signoff-compact derivative-pins
compact:
	$(MAKE) --no-print-directory DERIVATIVE=compact flow layout
signoff-compact:
	$(MAKE) --no-print-directory DERIVATIVE=compact signoff

# a derivative's pin file is generated once from the 1.0 GHz block's and
# committed, and its floorplan reads it from then on
settings_value = $(shell sed -n 's/^set $(2) {*\([^}]*\)}*$$/\1/p' $(1))
derivative-pins:
	@test -n "$(DERIVATIVE)" || { echo "derivative-pins: name the derivative with DERIVATIVE=" >&2; exit 1; }
	$(PYTHON_EXE) scripts/derivative_pins.py flow/bromo_pec.pins flow/bromo_pec-$(DERIVATIVE).pins \
	    --base-die $(call settings_value,flow/settings.tcl,frozen_outline) \
	    --die $(call settings_value,flow/$(DERIVATIVE).tcl,frozen_outline) \
	    --m5-strap $(subst width,,$(subst pitch,,$(subst offset,,$(call settings_value,flow/settings.tcl,m5_strap)))) \
	    --slot 0.096 --strap-clearance 0.072 --base-sha256 $$(sha256sum flow/bromo_pec.pins | cut -d' ' -f1)

# the grade's design file is generated from the 1.0 GHz block's and
# committed; the check writes it again and compares, and must fail on one
# written for another period
GRADE_DESIGN_ARGS := --period-ns 0.909 --sdc constraints/bromo_pec_1100_func.sdc
.PHONY: check-grade-design check-grade-design-fault
check-grade-design:
	@mkdir -p build/1100
	$(PYTHON_EXE) scripts/grade_design.py design.json build/1100/design.json $(GRADE_DESIGN_ARGS)
	@cmp design-1100.json build/1100/design.json && echo "design-1100.json is the one its generator writes"
check-grade-design-fault:
	@mkdir -p build/1100/fault
	$(PYTHON_EXE) scripts/grade_design.py design.json build/1100/fault/design.json $(subst 0.909,1.0,$(GRADE_DESIGN_ARGS))
	@if cmp -s design-1100.json build/1100/fault/design.json; then \
	    echo "check-grade-design: a design file for 1.0 ns compared equal" >&2; exit 1; fi
	@echo "check-grade-design failed on a design file for another period, as it must"

# simulation rules come from tools/sim.mk
ifeq ($(wildcard tools/sim.mk),)
.PHONY: sim bench sim-4state requant-test requant-test-fault bench-fault bench-checks bench-checks-fault
sim bench sim-4state requant-test requant-test-fault bench-fault bench-checks bench-checks-fault:
	@echo "$@: tools/sim.mk is missing, so nothing can be simulated" >&2
	@exit 1
endif

# the register crossing's stress test comes from tools/cdc.mk
ifeq ($(wildcard tools/cdc.mk),)
.PHONY: cdc-stress cdc-stress-fault cdc-hresetn-fault cdc-wdata-fault reset-window reset-window-fault
cdc-stress cdc-stress-fault cdc-hresetn-fault cdc-wdata-fault reset-window reset-window-fault:
	@echo "$@: tools/cdc.mk is missing, so the crossing cannot be stressed" >&2
	@exit 1
endif

# the scan shift test comes from tools/scan.mk
ifeq ($(wildcard tools/scan.mk),)
.PHONY: scan-shift scan-shift-fault
scan-shift scan-shift-fault:
	@echo "$@: tools/scan.mk is missing, so the chains cannot be shifted" >&2
	@exit 1
endif

# a picture of the placed block, and the routed one for the README
$(FLOW_DIR)/reports/layout.png: $(FLOW_DIR)/4_detail_place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(FLOW_DIR)) DEF=$(FLOW_DIR)/4_detail_place.def PICTURE=$@ \
	    WIDTH=1200 HIDE_WIRING=1 openroad -exit scripts/layout_picture.tcl > $(FLOW_DIR)/logs/layout_picture.log 2>&1

# the README's picture is drawn by KLayout from the routed DEF, with each
# cell shaded by its unit
PYTHON_EXE ?= python3
PICTURE_LEFS = $(foreach flavor,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
               $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

doc/images/layout.png: $(FLOW_DIR)/final.def scripts/readme_picture.py flow/settings.tcl
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/readme_picture.py $(FLOW_DIR)/final.def $@ \
	    $$(sed -n 's/^set reserved_track_step //p' flow/settings.tcl) $(PICTURE_LEFS)

# the 1.1 GHz grade's layout and the compact derivative's, drawn the same way
doc/images/layout_%.png: build/%/flow/final.def scripts/readme_picture.py flow/settings.tcl
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/readme_picture.py build/$*/flow/final.def $@ \
	    $$(sed -n 's/^set reserved_track_step //p' flow/settings.tcl) $(PICTURE_LEFS)

# the clock tables of the integration notes, written by scripts/clock_table.py
# from each level's Liberty check, which must have run (make check-liberty on
# each build, or make eco1-routed-checks)
.PHONY: clock-tables
clock-tables:
	$(PYTHON_EXE) scripts/clock_table.py doc/integration.rst 'Clock' build/flow/reports/view/liberty_SS_func.rpt build/flow/reports/view/liberty_FF_func.rpt
	$(PYTHON_EXE) scripts/clock_table.py doc/integration.rst 'Clock, 1.1 GHz, clk 909 ps' build/1100/flow/reports/view/liberty_SS_func.rpt build/1100/flow/reports/view/liberty_FF_func.rpt
	$(PYTHON_EXE) scripts/clock_table.py doc/integration.rst 'Clock, compact derivative' build/compact/flow/reports/view/liberty_SS_func.rpt build/compact/flow/reports/view/liberty_FF_func.rpt
	$(PYTHON_EXE) scripts/clock_table.py doc/integration.rst 'Clock, ECO 1' build/eco1/flow/reports/view/liberty_SS_func.rpt build/eco1/flow/reports/view/liberty_FF_func.rpt

.PHONY: picture readme-picture
picture: $(FLOW_DIR)/reports/layout.png
readme-picture: doc/images/layout.png doc/images/layout_1100.png doc/images/layout_compact.png doc/images/layout_eco1.png

# the drill: a copy of the RTL with a seeded bug is built through the same
# flow, the sign-off bench is seen to fail on it, and the routed block is
# fixed in metal and signed off as the variant bromo_pec-drill. it is not
# part of signoff or ci.
DRILL_DIR := build/drill
DRILL_PATCH := tests/cases/drill_bug.patch
DRILL_CHANGES := flow/changes/drill.tcl
DRILL_CONFIG := signoff/bromo_pec-drill.toml
DRILL_CORES ?= 4
DRILL_SIGNOFF_ARGS ?=
DRILL_BUGGY := RTL_FILES=$(DRILL_DIR)/buggy/rtl/files.f SYNTH_DIR=$(DRILL_DIR)/buggy/synth FLOW_DIR=$(DRILL_DIR)/buggy/flow

# what each failing run must print
DRILL_BENCH_SAYS := after rst_n rises answered OKAY
DRILL_GATESIM_FAILS := synth/test=resets final/test=resets

.PHONY: drill drill-rtl drill-bench drill-buggy drill-released drill-gatesim drill-eco drill-checks drill-signoff

drill:
	@mkdir -p $(DRILL_DIR)/reports
	$(MAKE) --no-print-directory drill-rtl drill-bench drill-buggy drill-released drill-gatesim
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory drill-eco || exit 1; \
	eco_end=$$(date +%s); \
	$(MAKE) --no-print-directory drill-checks || exit 1; \
	$(MAKE) --no-print-directory drill-signoff || exit 1; \
	end=$$(date +%s); \
	{ echo "metal-only change: $$(( eco_end - start )) s"; echo "sign-off of the fix: $$(( end - eco_end )) s"; \
	  echo "from the buggy block's routed database to a signed-off fix: $$(( end - start )) s"; } \
	    | tee $(DRILL_DIR)/reports/turnaround.rpt

# the patched copy is written only where its content changes, so that the
# stages after it do not run again for nothing
drill-rtl:
	@rm -rf $(DRILL_DIR)/patched && mkdir -p $(DRILL_DIR)/patched $(DRILL_DIR)/buggy/rtl
	@cp -r rtl $(DRILL_DIR)/patched/rtl
	patch -s -d $(DRILL_DIR)/patched -p1 < $(DRILL_PATCH)
	@sed 's@^rtl/@@' rtl/files.f > $(DRILL_DIR)/patched/rtl/files.f
	@rsync -rc --delete $(DRILL_DIR)/patched/rtl/ $(DRILL_DIR)/buggy/rtl/
	@rm -rf $(DRILL_DIR)/patched

# the bench's resets run on the buggy RTL must fail, and say why
drill-bench: drill-rtl
	@mkdir -p $(DRILL_DIR)/logs
	@if $(MAKE) --no-print-directory sim-one RUN=resets SIM_RTL_LIST=$(DRILL_DIR)/buggy/rtl/files.f \
	    SIM_DIR=$(DRILL_DIR)/buggy/sim SIM_THREADS=$(DRILL_CORES) > $(DRILL_DIR)/logs/bench.log 2>&1; then \
	    echo "drill-bench: the resets run passed the RTL with the seeded bug" >&2; exit 1; fi
	@grep -q '^BENCH FAIL' $(DRILL_DIR)/buggy/sim/runs/resets.log || \
	    { tail -20 $(DRILL_DIR)/logs/bench.log; echo "drill-bench: the resets run did not end with BENCH FAIL" >&2; exit 1; }
	@grep -q -- '$(DRILL_BENCH_SAYS)' $(DRILL_DIR)/buggy/sim/runs/resets.log || \
	    { echo "drill-bench: the resets run failed without '$(DRILL_BENCH_SAYS)'" >&2; exit 1; }
	@echo "drill-bench: $$(grep -m1 -- '$(DRILL_BENCH_SAYS)' $(DRILL_DIR)/buggy/sim/runs/resets.log), as it must"

drill-buggy: drill-rtl
	$(MAKE) --no-print-directory $(DRILL_BUGGY) layout

# the released RTL of this commit, which the fix is compared with
drill-released:
	$(MAKE) --no-print-directory SYNTH_DIR=$(DRILL_DIR)/released/synth synth

# sign-off's gate-level runs on the buggy synthesis and layout must fail,
# in the resets run of each
drill-gatesim: drill-buggy
	@mkdir -p $(DRILL_DIR)/logs
	@if signoff run $(DRILL_CONFIG) --only gatesim -j $(DRILL_CORES) -D variant=drill_bug \
	    -D synth=$(DRILL_DIR)/buggy/synth/bromo_pec.v -D layout=$(DRILL_DIR)/buggy/flow \
	    --out $(DRILL_DIR)/signoff/bug > $(DRILL_DIR)/logs/gatesim_bug.log 2>&1; then \
	    echo "drill-gatesim: sign-off's gate-level runs passed the netlists with the seeded bug" >&2; exit 1; fi
	@grep -q '^FAIL  gatesim' $(DRILL_DIR)/logs/gatesim_bug.log || \
	    { tail -20 $(DRILL_DIR)/logs/gatesim_bug.log; echo "drill-gatesim: the gatesim check did not fail" >&2; exit 1; }
	@for run in $(DRILL_GATESIM_FAILS); do \
	    grep -q -- "fail $$run:" $(DRILL_DIR)/logs/gatesim_bug.log || \
	    { echo "drill-gatesim: gatesim did not fail in $$run" >&2; exit 1; }; done
	@grep -E '^ +fail ' $(DRILL_DIR)/logs/gatesim_bug.log | cut -c1-160
	@echo "drill-gatesim: the buggy netlists fail the bench, as they must"

# the fix, from the buggy block's routed database
drill-eco: drill-buggy
	$(MAKE) --no-print-directory metal-eco ECO_START=$(DRILL_DIR)/buggy/flow ECO_CHANGES=$(DRILL_CHANGES) \
	    ECO_DIR=$(DRILL_DIR)/fixed

# the flow's own checks on the fixed block, and the layout comparison once
# on a spoiled copy of it
drill-checks:
	$(MAKE) --no-print-directory metal-eco-checks metal-eco-layout-fault ECO_START=$(DRILL_DIR)/buggy/flow \
	    ECO_CHANGES=$(DRILL_CHANGES) ECO_DIR=$(DRILL_DIR)/fixed

# the fix's sign-off must pass. DRILL_SIGNOFF_ARGS=--record renews its row
# in runs/signoff.csv
drill-signoff: drill-released
	@mkdir -p $(DRILL_DIR)/logs
	@status=0; \
	signoff run $(DRILL_CONFIG) $(DRILL_SIGNOFF_ARGS) --out $(DRILL_DIR)/signoff/fixed > $(DRILL_DIR)/logs/signoff_fixed.log 2>&1 || status=1; \
	tail -3 $(DRILL_DIR)/logs/signoff_fixed.log; \
	test $$status -eq 0 && tail -1 $(DRILL_DIR)/logs/signoff_fixed.log | grep -q '^SIGNOFF PASS'

# ECO 1, the output signature: its patched sources, benches and synthesis
include eco/eco1/function.mk
