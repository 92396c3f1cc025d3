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
