CDC_DIR ?= build/cdc
CDC_THREADS ?= 8
CDC_SEEDS ?= 1 2 3 4 5 6 7 8
CDC_EPISODES ?= 1000

CDC_RTL_LISTED = $(shell sed -e 's@//.*@@' -e 's@#.*@@' -e '/^ *+/d' rtl/files.f)
CDC_RTL = $(filter-out rtl/sync_2ff.sv,$(CDC_RTL_LISTED))
CDC_CELLS := $(CDC_DIR)/cells/ICGx2_ASAP7_75t_L.v
CDC_SOURCES = tests/cdc/sync_2ff_jitter.sv tests/cdc/cdc_stress_tb.sv $(wildcard tb/macros/*.sv) $(CDC_CELLS)
CDC_VERILATOR_FLAGS := --binary --timing -Wno-fatal --build-jobs $(CDC_THREADS)

# the whole RTL from before the reset handshake was reworked, since the units' ports have
# moved since then
CDC_FAULT_REV ?= 5163020
CDC_FAULT_FILES ?= $(CDC_RTL)
CDC_FAULT_COPIES = $(addprefix $(CDC_DIR)/fault/,$(notdir $(CDC_FAULT_FILES)))
CDC_FAULT_RTL = $(foreach file,$(CDC_RTL),$(if $(filter $(file),$(CDC_FAULT_FILES)),$(CDC_DIR)/fault/$(notdir $(file)),$(file)))

.PHONY: cdc-stress cdc-stress-fault cdc-fault-sources

# the clock gate model comes from the simulator include's own rule, built in this folder
$(CDC_CELLS): tools/sim.mk
	$(MAKE) --no-print-directory -f tools/sim.mk SIM_DIR=$(CDC_DIR) FLOW_HOME=$(FLOW_HOME) $@

# $(1) is the build folder, $(2) the RTL files
define cdc_build
	@mkdir -p $(1)
	verilator $(CDC_VERILATOR_FLAGS) --top-module cdc_stress_tb -Mdir $(1) -o cdc_stress_tb \
	  $(CDC_SOURCES) $(2) > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

$(CDC_DIR)/work/cdc_stress_tb: $(CDC_SOURCES) $(CDC_RTL) rtl/files.f tools/cdc.mk
	$(call cdc_build,$(CDC_DIR)/work,$(CDC_RTL))

# a copy changes only when the revision's file differs from it, so that the build is not redone every time
cdc-fault-sources:
	@mkdir -p $(CDC_DIR)/fault
	@for file in $(CDC_FAULT_FILES); do \
	  copy=$(CDC_DIR)/fault/$$(basename $$file); \
	  git show $(CDC_FAULT_REV):$$file > $$copy.new || exit 1; \
	  cmp -s $$copy.new $$copy || cp $$copy.new $$copy; \
	  rm -f $$copy.new; \
	done

$(CDC_FAULT_COPIES): cdc-fault-sources

$(CDC_DIR)/fault/cdc_stress_tb: $(CDC_SOURCES) $(CDC_FAULT_COPIES) $(CDC_RTL) rtl/files.f tools/cdc.mk
	$(call cdc_build,$(CDC_DIR)/fault,$(CDC_FAULT_RTL))

# every seed runs on its own, CDC_THREADS at a time; a seed passes when its last line is CDC PASS,
# and lines starting "- " are the simulator's
define cdc_run
	rm -f $(1)/runs/*.result; mkdir -p $(1)/runs; \
	printf '%s\n' $(CDC_SEEDS) | xargs -P $(CDC_THREADS) -I @ sh -c '\
	  log=$(1)/runs/seed_@.log; start=$$(date +%s%N); \
	  $(1)/cdc_stress_tb +seed=@ +episodes=$(CDC_EPISODES) > $$log 2>&1; status=$$?; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  counts=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	  last=$$(grep -v "^- " $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "CDC PASS" ]; then result=PASS; else result=FAIL; fi; \
	  echo "seed @: $$result in $$elapsed ms, properties $$counts" > $(1)/runs/seed_@.result'; \
	passed=0; failed=0; \
	for seed in $(CDC_SEEDS); do \
	  cat $(1)/runs/seed_$$seed.result 2>/dev/null || echo "seed $$seed: FAIL, no result"; \
	  if grep -q ': PASS' $(1)/runs/seed_$$seed.result 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); grep -E '^FAIL' $(1)/runs/seed_$$seed.log | head -3 | sed 's/^/  /'; fi; \
	done; \
	echo "cdc: $$passed passed, $$failed failed"
endef

cdc-stress: $(CDC_DIR)/work/cdc_stress_tb
	@$(call cdc_run,$(CDC_DIR)/work) | tee $(CDC_DIR)/work/summary.txt
	@grep -q 'cdc: [0-9]* passed, 0 failed' $(CDC_DIR)/work/summary.txt

# the register block of CDC_FAULT_REV repeats and loses accesses across a one-sided reset,
# so the stress test must fail on it
cdc-stress-fault: $(CDC_DIR)/fault/cdc_stress_tb
	@$(call cdc_run,$(CDC_DIR)/fault) > $(CDC_DIR)/fault/summary.txt
	@cat $(CDC_DIR)/fault/summary.txt
	@if grep -q 'cdc: [0-9]* passed, 0 failed' $(CDC_DIR)/fault/summary.txt; then \
	  echo "cdc stress test passed the register block of $(CDC_FAULT_REV), which it must fail" >&2; exit 1; \
	else echo "cdc stress test failed on the register block of $(CDC_FAULT_REV), as it must"; fi
