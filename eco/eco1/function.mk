# ECO 1, the output signature. the released RTL and bench are copied into
# build/eco1/src and patched there, and the released files never change
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_RTL_PATCH := eco/eco1/rtl.patch
ECO1_BENCH_PATCH := eco/eco1/bench.patch
ECO1_RTL_LIST := $(ECO1_SRC)/rtl/files.f
ECO1_BENCH := $(ECO1_SRC)/model/bromo_pec_model_pkg.sv $(ECO1_SRC)/tb/bromo_pec_tb_pkg.sv $(ECO1_SRC)/tb/bromo_pec_tb.sv
ECO1_CONFIG := signoff/bromo_pec-eco1.toml
ECO1_CORES ?= 4
ECO1_FAULTS := dropped_tap ignored_clear

.PHONY: eco1-src eco1-bench eco1-signature eco1-bench-fault eco1-locked-bench eco1-synth eco1-function eco1-early

# the copies are written only where their content changes, so that the
# builds after them do not run again for nothing. each call patches in a
# folder of its own, because CI's background steps may call it at once
eco1-src:
	@patched=$(ECO1_DIR)/patched.$$$$; \
	rm -rf $$patched && mkdir -p $$patched/model $$patched/tb $(ECO1_SRC) && \
	cp -r rtl $$patched/rtl && \
	cp model/bromo_pec_model_pkg.sv $$patched/model/ && \
	cp tb/bromo_pec_tb_pkg.sv tb/bromo_pec_tb.sv $$patched/tb/ && \
	patch -s -d $$patched -p1 < $(ECO1_RTL_PATCH) && \
	patch -s -d $$patched -p1 < $(ECO1_BENCH_PATCH) && \
	sed -i 's@^rtl/@@' $$patched/rtl/files.f && \
	rsync -rc --delete $$patched/ $(ECO1_SRC)/; \
	status=$$?; rm -rf $$patched; \
	test $$status -eq 0 || { echo "eco1-src: the patches do not apply to this commit's sources" >&2; exit 1; }

# the twelve runs of the patched bench on the patched RTL
eco1-bench: eco1-src
	$(MAKE) --no-print-directory sim SIM_DIR=$(ECO1_DIR)/sim SIM_RTL_LIST=$(ECO1_RTL_LIST) SIM_BENCH="$(ECO1_BENCH)" \
	    SIM_RUNS="$(SIM_RUNS) signature" SIM_THREADS=$(ECO1_CORES)

eco1-signature: eco1-src
	$(MAKE) --no-print-directory sim-one RUN=signature SIM_DIR=$(ECO1_DIR)/sim SIM_RTL_LIST=$(ECO1_RTL_LIST) \
	    SIM_BENCH="$(ECO1_BENCH)" SIM_THREADS=$(ECO1_CORES)

# the signature run must fail on each spoiled copy of the patched RTL, with
# the message that the patch's expect line gives
eco1-bench-fault: eco1-src
	@for fault in $(ECO1_FAULTS); do \
	  dir=$(ECO1_DIR)/fault/$$fault; \
	  rm -rf $$dir/patched && mkdir -p $$dir/patched; \
	  cp -r $(ECO1_SRC)/rtl $$dir/patched/rtl; \
	  patch -s -d $$dir/patched -p1 < eco/eco1/$$fault.patch || exit 1; \
	  rsync -rc --delete $$dir/patched/rtl/ $$dir/rtl/; \
	  rm -rf $$dir/patched; \
	  expect=$$(sed -n 's/^expect: //p' eco/eco1/$$fault.patch); \
	  test -n "$$expect" || { echo "eco1-bench-fault: no expect line in eco/eco1/$$fault.patch" >&2; exit 1; }; \
	  if $(MAKE) --no-print-directory sim-one RUN=signature SIM_DIR=$$dir/sim SIM_RTL_LIST=$$dir/rtl/files.f \
	      SIM_BENCH="$(ECO1_BENCH)" SIM_THREADS=$(ECO1_CORES) > $$dir/sim.log 2>&1; then \
	    echo "eco1-bench-fault: the signature run passed the RTL with the $$fault bug" >&2; exit 1; fi; \
	  grep -q '^BENCH FAIL' $$dir/sim/runs/signature.log || \
	    { tail -20 $$dir/sim.log; echo "eco1-bench-fault: $$fault ended without BENCH FAIL" >&2; exit 1; }; \
	  grep -q -- "$$expect" $$dir/sim/runs/signature.log || \
	    { echo "eco1-bench-fault: $$fault failed without '$$expect'" >&2; exit 1; }; \
	  echo "$$fault: $$(grep -m1 -- "$$expect" $$dir/sim/runs/signature.log)"; \
	  echo "$$fault: $$(grep -E '^[0-9]+ passed, [0-9]+ failed' $$dir/sim/runs/signature.log), as it must"; \
	done

# the released bench, its eleven runs unchanged, on the patched RTL
eco1-locked-bench: eco1-src
	$(MAKE) --no-print-directory sim SIM_DIR=$(ECO1_DIR)/locked SIM_RTL_LIST=$(ECO1_RTL_LIST) SIM_THREADS=$(ECO1_CORES)

eco1-synth: eco1-src
	$(MAKE) --no-print-directory RTL_FILES=$(ECO1_RTL_LIST) SYNTH_DIR=$(ECO1_DIR)/synth THREADS=$(ECO1_CORES) synth

# the sign-off command's function checks of the level, and its early run
# on the synthesized netlist
eco1-function: eco1-src
	signoff run $(ECO1_CONFIG) -j $(ECO1_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-eco1-function

eco1-early: eco1-synth
	signoff run $(ECO1_CONFIG) -j $(ECO1_CORES) --early $(ECO1_DIR)/synth/bromo_pec.v --out build/signoff/ci-eco1-early

# the layout of the ECO

# the checks of the routed layout, on the change's own folder, each run
# afresh. the checks that read the placed and the tree database take the
# change's final one, copied under their names, since the change has no
# stage of its own there
ECO1_LAYOUT := $(ECO1_DIR)/flow
ECO1_ROUTED_CHECKS := check-floorplan check-m7 check-vt check-boundary scan-shift check-lef check-liberty cell-count \
                      check-chains check-spares clock-report routed-clock-report routed-timing
ECO1_ROUTED_FAULTS := check-floorplan-fault check-m7-fault check-vt-fault check-boundary-fault scan-shift-fault check-lef-fault \
                      check-liberty-fault check-chains-fault check-spares-fault clock-report-fault loop-slack-fault
ECO1_LAYOUT_ARGS = FLOW_DIR=$(ECO1_LAYOUT) SCAN_DIR=$(ECO1_DIR)/scan GRADE_FLOW_DIR=$(ECO1_LAYOUT) BASE_LEF=build/flow/views/bromo_pec.lef \
                   CLOCK_TABLE='Clock, ECO 1' \
                   $(foreach file,final.odb final.def final.v scan_chains.txt 4_detail_place.odb 5_cts.odb,-o $(ECO1_LAYOUT)/$(file))
ECO1_COMPARE = $(PYTHON_EXE) scripts/compare_layouts.py --start build/flow/final.def --changed $(ECO1_LAYOUT)/functional_eco_nets.txt \
               --frozen-layers "$(call settings_value,flow/settings.tcl,eco_frozen_layers)" \
               --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --cells $(ECO1_LAYOUT)/functional_eco_cells.txt \
               --fill 'FILLER*' 'DECAP*'

.PHONY: signoff-eco1 eco1-routed-checks eco1-layout-compare eco1-layout-compare-fault check-eco1-frozen check-eco1-frozen-fault

eco1-routed-checks:
	@find $(ECO1_LAYOUT)/reports -maxdepth 1 -type f ! -name 'functional_eco*' -delete
	@rm -rf $(ECO1_DIR)/scan
	@cp $(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/4_detail_place.odb
	@cp $(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/5_cts.odb
	$(MAKE) --no-print-directory -k $(ECO1_LAYOUT_ARGS) $(ECO1_ROUTED_CHECKS) check-grade-lef $(ECO1_ROUTED_FAULTS) check-grade-lef-fault

# every cell and net that differs from the start is one that the stage
# lists, and no shape differs on the frozen layers
$(ECO1_LAYOUT)/functional_eco_cells.txt: $(ECO1_LAYOUT)/final.def
	@cat $(ECO1_LAYOUT)/functional_eco_removed.txt $(ECO1_LAYOUT)/functional_eco_added.txt > $@

eco1-layout-compare: $(ECO1_LAYOUT)/functional_eco_cells.txt
	$(ECO1_COMPARE) --final $(ECO1_LAYOUT)/final.def --report $(ECO1_LAYOUT)/reports/functional_eco_layout.rpt > /dev/null || \
	    { grep FAIL $(ECO1_LAYOUT)/reports/functional_eco_layout.rpt | head -20; exit 1; }
	@tail -1 $(ECO1_LAYOUT)/reports/functional_eco_layout.rpt

eco1-layout-compare-fault: $(ECO1_LAYOUT)/functional_eco_cells.txt
	@mkdir -p $(ECO1_LAYOUT)/fault
	$(PYTHON_EXE) tests/cases/layout_compare_faults.py --def $(ECO1_LAYOUT)/final.def --changed $(ECO1_LAYOUT)/functional_eco_nets.txt \
	    --faulty-def $(ECO1_LAYOUT)/fault/final.def
	@if $(ECO1_COMPARE) --final $(ECO1_LAYOUT)/fault/final.def --report $(ECO1_LAYOUT)/reports/functional_eco_layout_fault.rpt > /dev/null; then \
	    echo "eco1-layout-compare-fault: the comparison passed a spoiled layout" >&2; exit 1; fi
	@for fault in $$(sed -n 's/^# expect: //p' tests/cases/layout_compare_faults.py); do \
	    grep -q -- "FAIL $$fault" $(ECO1_LAYOUT)/reports/functional_eco_layout_fault.rpt || \
	    { echo "eco1-layout-compare-fault: the comparison missed $$fault" >&2; exit 1; }; done
	@echo "layout_compare_faults: the comparison failed on the spoiled layout of the ECO, as it must"

# the frozen section's except list names exactly the cells that the stage
# removed; the check must fail on a list with one more
check-eco1-frozen:
	$(PYTHON_EXE) scripts/check_frozen_except.py $(ECO1_CONFIG) $(ECO1_LAYOUT)/functional_eco_removed.txt \
	    --report $(ECO1_LAYOUT)/reports/frozen_except.rpt | tail -1

check-eco1-frozen-fault:
	@mkdir -p $(ECO1_LAYOUT)/fault
	@{ cat $(ECO1_LAYOUT)/functional_eco_removed.txt; echo "_000000_ INVx1_ASAP7_75t_L"; } > $(ECO1_LAYOUT)/fault/functional_eco_removed.txt
	@if $(PYTHON_EXE) scripts/check_frozen_except.py $(ECO1_CONFIG) $(ECO1_LAYOUT)/fault/functional_eco_removed.txt \
	    --report $(ECO1_LAYOUT)/reports/frozen_except_fault.rpt > /dev/null; then \
	    echo "check-eco1-frozen-fault: the check passed a removed cell that is not excepted" >&2; exit 1; fi
	@grep -q 'FAIL removed and not excepted: _000000_' $(ECO1_LAYOUT)/reports/frozen_except_fault.rpt
	@echo "frozen_except: the check failed on a removed cell left out of the list, as it must"

# the ECO level's sign-off with the project's checks of its layout, each
# also on its spoiled input, and of its RTL
signoff-eco1:
	$(MAKE) --no-print-directory eco1
	@mkdir -p build/signoff
	@status=0; \
	signoff run $(ECO1_CONFIG) > build/signoff/bromo_pec-eco1_run.log 2>&1 || status=1; \
	tail -3 build/signoff/bromo_pec-eco1_run.log; \
	$(MAKE) --no-print-directory -k eco1-differing eco1-differing-fault eco1-routed-checks eco1-layout-compare eco1-layout-compare-fault check-eco1-frozen \
	    check-eco1-frozen-fault eco1-equivalence eco1-equivalence-fault eco1-bench-fault eco1-locked-bench || status=1; \
	exit $$status
