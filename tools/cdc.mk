CDC_DIR ?= build/cdc
CDC_THREADS ?= 8
CDC_SEEDS ?= 1 2 3 4 5 6 7 8
CDC_EPISODES ?= 1000

CDC_RTL_LISTED = $(shell sed -e 's@//.*@@' -e 's@#.*@@' -e '/^ *+/d' rtl/files.f)
CDC_RTL = $(filter-out rtl/sync_2ff.sv,$(CDC_RTL_LISTED))
CDC_CELLS := $(CDC_DIR)/cells/ICGx2_ASAP7_75t_L.v
CDC_SOURCES = tests/cdc/sync_2ff_jitter.sv tests/cdc/cdc_stress_tb.sv $(wildcard tb/macros/*.sv) $(CDC_CELLS)
CDC_VERILATOR_FLAGS := --binary --timing -Wno-fatal --build-jobs $(CDC_THREADS)
CDC_PYTHON ?= python3

# the stress test's register block is a copy in which each group of fabric registers reads hresetn
# through its own delay, written by tests/cdc/split_hresetn.py
CDC_SPLIT := tests/cdc/split_hresetn.py
CDC_STRESS_RTL = $(patsubst rtl/regs.sv,$(CDC_DIR)/work/regs.sv,$(CDC_RTL))

$(CDC_DIR)/work/regs.sv: rtl/regs.sv $(CDC_SPLIT)
	@mkdir -p $(dir $@)
	@test -n "$(filter rtl/regs.sv,$(CDC_RTL))" || { echo "rtl/files.f does not list rtl/regs.sv" >&2; exit 1; }
	$(CDC_PYTHON) $(CDC_SPLIT) rtl/regs.sv $@

# the whole RTL from before the reset handshake was reworked, since the units' ports have
# moved since then
CDC_FAULT_REV ?= 5163020
CDC_FAULT_FILES ?= $(CDC_RTL)
CDC_FAULT_COPIES = $(addprefix $(CDC_DIR)/fault/,$(notdir $(CDC_FAULT_FILES)))
CDC_FAULT_RTL = $(foreach file,$(CDC_RTL),$(if $(filter $(file),$(CDC_FAULT_FILES)),$(CDC_DIR)/fault/$(notdir $(file)),$(file)))
CDC_FAULT_STRESS_RTL = $(patsubst $(CDC_DIR)/fault/regs.sv,$(CDC_DIR)/fault/split/regs.sv,$(patsubst rtl/regs.sv,$(CDC_DIR)/fault/split/regs.sv,$(CDC_FAULT_RTL)))
# the register block of 5163020 performs the access from the registers of the address phase
CDC_FAULT_DEFINES ?= +define+PERFORMED_ADDRESS=address_q +define+PERFORMED_WRITE=write_q +define+PERFORMED_WDATA=wdata_q

# the register block from before hresetn's fall was synchronized, with the rest of the current RTL
CDC_HRESETN_FAULT_REV ?= edd7e8b
CDC_HRESETN_DIR := $(CDC_DIR)/hresetn_fault
CDC_HRESETN_RTL = $(patsubst rtl/regs.sv,$(CDC_HRESETN_DIR)/split/regs.sv,$(CDC_RTL))

# the register block from before the request waited an edge for the pin, with the rest of the current RTL
CDC_WDATA_FAULT_REV ?= 565757c
CDC_WDATA_DIR := $(CDC_DIR)/wdata_fault
CDC_WDATA_RTL = $(patsubst rtl/regs.sv,$(CDC_WDATA_DIR)/split/regs.sv,$(CDC_RTL))

.PHONY: cdc-stress cdc-stress-fault cdc-fault-sources cdc-hresetn-fault cdc-hresetn-fault-source \
  cdc-wdata-fault cdc-wdata-fault-source

# the clock gate model comes from the simulator include's own rule, built in this folder
$(CDC_CELLS): tools/sim.mk
	$(MAKE) --no-print-directory -f tools/sim.mk SIM_DIR=$(CDC_DIR) FLOW_HOME=$(FLOW_HOME) $@

# $(1) is the build folder, $(2) the RTL files, $(3) the defines
define cdc_build
	@mkdir -p $(1)
	verilator $(CDC_VERILATOR_FLAGS) $(3) --top-module cdc_stress_tb -Mdir $(1) -o cdc_stress_tb \
	  $(CDC_SOURCES) $(2) > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

$(CDC_DIR)/work/cdc_stress_tb: $(CDC_SOURCES) $(CDC_STRESS_RTL) rtl/files.f tools/cdc.mk
	$(call cdc_build,$(CDC_DIR)/work,$(CDC_STRESS_RTL))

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

$(CDC_DIR)/fault/split/regs.sv: $(CDC_FAULT_COPIES) rtl/regs.sv $(CDC_SPLIT)
	@mkdir -p $(dir $@)
	$(CDC_PYTHON) $(CDC_SPLIT) $(if $(filter rtl/regs.sv,$(CDC_FAULT_FILES)),$(CDC_DIR)/fault/regs.sv,rtl/regs.sv) $@ \
	  --name "rtl/regs.sv$(if $(filter rtl/regs.sv,$(CDC_FAULT_FILES)), of $(CDC_FAULT_REV))"

$(CDC_DIR)/fault/cdc_stress_tb: $(CDC_SOURCES) $(CDC_FAULT_STRESS_RTL) $(CDC_RTL) rtl/files.f tools/cdc.mk
	$(call cdc_build,$(CDC_DIR)/fault,$(CDC_FAULT_STRESS_RTL),$(CDC_FAULT_DEFINES))

cdc-hresetn-fault-source:
	@mkdir -p $(CDC_HRESETN_DIR)
	@git show $(CDC_HRESETN_FAULT_REV):rtl/regs.sv > $(CDC_HRESETN_DIR)/regs.sv.new || exit 1; \
	cmp -s $(CDC_HRESETN_DIR)/regs.sv.new $(CDC_HRESETN_DIR)/regs.sv || cp $(CDC_HRESETN_DIR)/regs.sv.new $(CDC_HRESETN_DIR)/regs.sv; \
	rm -f $(CDC_HRESETN_DIR)/regs.sv.new

$(CDC_HRESETN_DIR)/regs.sv: cdc-hresetn-fault-source

$(CDC_HRESETN_DIR)/split/regs.sv: $(CDC_HRESETN_DIR)/regs.sv $(CDC_SPLIT)
	@mkdir -p $(dir $@)
	$(CDC_PYTHON) $(CDC_SPLIT) $< $@ --name "rtl/regs.sv of $(CDC_HRESETN_FAULT_REV)"

$(CDC_HRESETN_DIR)/cdc_stress_tb: $(CDC_SOURCES) $(CDC_HRESETN_RTL) rtl/files.f tools/cdc.mk
	$(call cdc_build,$(CDC_HRESETN_DIR),$(CDC_HRESETN_RTL))

cdc-wdata-fault-source:
	@mkdir -p $(CDC_WDATA_DIR)
	@git show $(CDC_WDATA_FAULT_REV):rtl/regs.sv > $(CDC_WDATA_DIR)/regs.sv.new || exit 1; \
	cmp -s $(CDC_WDATA_DIR)/regs.sv.new $(CDC_WDATA_DIR)/regs.sv || cp $(CDC_WDATA_DIR)/regs.sv.new $(CDC_WDATA_DIR)/regs.sv; \
	rm -f $(CDC_WDATA_DIR)/regs.sv.new

$(CDC_WDATA_DIR)/regs.sv: cdc-wdata-fault-source

$(CDC_WDATA_DIR)/split/regs.sv: $(CDC_WDATA_DIR)/regs.sv $(CDC_SPLIT)
	@mkdir -p $(dir $@)
	$(CDC_PYTHON) $(CDC_SPLIT) $< $@ --name "rtl/regs.sv of $(CDC_WDATA_FAULT_REV)"

$(CDC_WDATA_DIR)/cdc_stress_tb: $(CDC_SOURCES) $(CDC_WDATA_RTL) rtl/files.f tools/cdc.mk
	$(call cdc_build,$(CDC_WDATA_DIR),$(CDC_WDATA_RTL))

# every seed runs on its own, CDC_THREADS at a time; a seed passes when its last line is CDC PASS,
# and lines starting "- " are the simulator's. $(1) is the build folder, $(2) extra arguments and
# $(3) a suffix of the runs folder
define cdc_run
	rm -f $(1)/runs$(3)/*.result; mkdir -p $(1)/runs$(3); \
	set -- $$($(call reset_window_row,1000)); \
	if [ $$# -ne 3 ]; then echo "the interface document has no window row for the $(RESET_WINDOW_TITLE_1000)" >&2; exit 1; fi; \
	window="+refused_under_ns=$$2 +performed_from_ns=$$3"; \
	printf '%s\n' $(CDC_SEEDS) | xargs -P $(CDC_THREADS) -I @ sh -c '\
	  log=$(1)/runs$(3)/seed_@.log; start=$$(date +%s%N); \
	  $(1)/cdc_stress_tb +seed=@ +episodes=$(CDC_EPISODES) $(2) '"$$window"' > $$log 2>&1; status=$$?; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  counts=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	  last=$$(grep -v "^- " $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "CDC PASS" ]; then result=PASS; else result=FAIL; fi; \
	  echo "seed @: $$result in $$elapsed ms, properties $$counts" > $(1)/runs$(3)/seed_@.result'; \
	passed=0; failed=0; \
	for seed in $(CDC_SEEDS); do \
	  cat $(1)/runs$(3)/seed_$$seed.result 2>/dev/null || echo "seed $$seed: FAIL, no result"; \
	  if grep -q ': PASS' $(1)/runs$(3)/seed_$$seed.result 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); grep -E '^FAIL' $(1)/runs$(3)/seed_$$seed.log | head -3 | sed 's/^/  /'; fi; \
	done; \
	cat $(1)/runs$(3)/seed_*.log | awk '/^hresetn between edges:/ { episodes += $$4; split_views += $$6; split_used += $$11 } \
	  /^write data changed at the fall:/ { line = $$0; sub(/^[^:]*:[^:]*:/, "", line); sub(/;.*/, "", line); \
	    cycles = split(line, count, " "); for (i = 1; i <= cycles; i++) in_cycle[i - 1] += count[i] } \
	  END { printf "hresetn falls between edges: %d episodes, %d with the groups split at an edge, %d of them among the groups that read the pin\n", \
	        episodes, split_views, split_used; \
	        if (cycles > 0) { printf "falls with the write data changed, by cycle of a compute write'"'"'s data phase:"; \
	          for (i = 0; i < cycles; i++) printf " %d", in_cycle[i]; printf "\n" } }'; \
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

# the register block of CDC_HRESETN_FAULT_REV takes hresetn's fall unsynchronized, so a fall close
# before an edge makes the compute side perform a mix of two accesses. the run must fail, and on the
# check of performed accesses, not only on another one
cdc-hresetn-fault: $(CDC_HRESETN_DIR)/cdc_stress_tb
	@$(call cdc_run,$(CDC_HRESETN_DIR)) > $(CDC_HRESETN_DIR)/summary.txt
	@cat $(CDC_HRESETN_DIR)/summary.txt
	@seeds=$$(grep -l '^property performed_as_issued: FAIL' $(CDC_HRESETN_DIR)/runs/seed_*.log 2>/dev/null | wc -l); \
	if grep -q 'cdc: [0-9]* passed, 0 failed' $(CDC_HRESETN_DIR)/summary.txt; then \
	  echo "cdc stress test passed the register block of $(CDC_HRESETN_FAULT_REV), which it must fail" >&2; exit 1; \
	elif [ $$seeds -eq 0 ]; then \
	  echo "cdc stress test failed on the register block of $(CDC_HRESETN_FAULT_REV), but no seed failed performed_as_issued" >&2; exit 1; \
	else \
	  grep -h '^FAIL performed_as_issued' $(CDC_HRESETN_DIR)/runs/seed_*.log | head -2; \
	  echo "cdc stress test failed on the register block of $(CDC_HRESETN_FAULT_REV), performed_as_issued in $$seeds of $(words $(CDC_SEEDS)) seeds, as it must"; \
	fi

# the register block of CDC_WDATA_FAULT_REV raises a request on an edge at which the pin may already
# be low, with the write data then on the bus, so a fall in a compute-side write's data phase with
# the write data changed at the fall makes it perform a write that no access issued. the run must
# fail on the check of performed accesses, and the line of that failure must name a fall placed in a
# write's data phase
cdc-wdata-fault: $(CDC_WDATA_DIR)/cdc_stress_tb
	@$(call cdc_run,$(CDC_WDATA_DIR)) > $(CDC_WDATA_DIR)/summary.txt
	@cat $(CDC_WDATA_DIR)/summary.txt
	@seeds=0; for log in $(CDC_WDATA_DIR)/runs/seed_*.log; do \
	  awk '/^FAIL performed_as_issued/ { failed = 1; next } failed && /^  scenario: .*of the data phase of #/ { found = 1 } { failed = 0 } \
	       END { exit !found }' $$log 2>/dev/null && seeds=$$((seeds + 1)); \
	done; \
	if grep -q 'cdc: [0-9]* passed, 0 failed' $(CDC_WDATA_DIR)/summary.txt; then \
	  echo "cdc stress test passed the register block of $(CDC_WDATA_FAULT_REV), which it must fail" >&2; exit 1; \
	elif [ $$seeds -eq 0 ]; then \
	  echo "cdc stress test failed on the register block of $(CDC_WDATA_FAULT_REV), but no seed failed performed_as_issued on a fall in a write's data phase" >&2; exit 1; \
	else \
	  grep -h -A1 '^FAIL performed_as_issued' $(CDC_WDATA_DIR)/runs/seed_*.log | grep -B1 'of the data phase of #' | head -2 | cut -c1-400; \
	  echo "cdc stress test failed on the register block of $(CDC_WDATA_FAULT_REV), performed_as_issued on a fall in a write's data phase in $$seeds of $(words $(CDC_SEEDS)) seeds, as it must"; \
	fi

# the same test with the write data also changed at falls that make pulses below the minimum, where the
# interface's rule on performed data does not hold; it fails (a listed weakness) and is not part of
# signoff or ci
.PHONY: cdc-stress-short-data
cdc-stress-short-data: $(CDC_DIR)/work/cdc_stress_tb
	@$(call cdc_run,$(CDC_DIR)/work,+short_data,_short_data) | tee $(CDC_DIR)/work/summary_short_data.txt
	@grep -q 'cdc: [0-9]* passed, 0 failed' $(CDC_DIR)/work/summary_short_data.txt

# the same test with a master that keeps its transfer on the bus for 10 to 300 ps after hresetn
# falls. the block may then perform a write whose data phase the master never drove, so this run
# fails; it is a listed miss and is not part of signoff or ci
.PHONY: cdc-stress-lagging-master
cdc-stress-lagging-master: $(CDC_DIR)/work/cdc_stress_tb
	@$(call cdc_run,$(CDC_DIR)/work,+master_lag,_lagging) | tee $(CDC_DIR)/work/summary_lagging.txt
	@grep -q 'cdc: [0-9]* passed, 0 failed' $(CDC_DIR)/work/summary_lagging.txt

# reset windows of both grades. each grade's clk period and its bounds R and P are read from its row of
# the window table in the interface document, so that the statement and the test cannot drift apart
RESET_WINDOW_DIR := $(CDC_DIR)/reset_window
RESET_WINDOW_BIN := $(RESET_WINDOW_DIR)/work/reset_window_tb
RESET_WINDOW_SOURCES = tests/cdc/sync_2ff_jitter.sv tests/cdc/reset_window_tb.sv $(wildcard tb/macros/*.sv) $(CDC_CELLS)
RESET_WINDOW_GRADES := 1000 1100
RESET_WINDOW_TITLE_1000 := 1.0 GHz block
RESET_WINDOW_TITLE_1100 := 1.1 GHz grade
RESET_WINDOW_SHARDS := 8
RESET_WINDOW_RANDOM ?= 2000

.PHONY: reset-window reset-window-fault

$(RESET_WINDOW_BIN): $(RESET_WINDOW_SOURCES) $(CDC_RTL) rtl/files.f tools/cdc.mk
	@mkdir -p $(dir $@)
	verilator $(CDC_VERILATOR_FLAGS) --top-module reset_window_tb -Mdir $(dir $@) -o $(notdir $@) \
	  $(RESET_WINDOW_SOURCES) $(CDC_RTL) > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

# $(1) is the grade; prints its clk period, R and P in ns
reset_window_row = awk -v grade='$(RESET_WINDOW_TITLE_$(1))' \
  '$$0 == "   * - " grade { row = 1; next } \
   row && sub(/^     - /, "") { sub(/ ns$$/, ""); printf "%s ", $$0; if (++count == 3) exit; next } \
   row { exit }' doc/interface.rst

# $(1) is the folder, $(2) the grade, $(3) the bench's extra arguments; one line a shard
define reset_window_jobs
	set -- $$($(call reset_window_row,$(2))); \
	if [ $$# -ne 3 ]; then echo "the interface document has no window row for the $(RESET_WINDOW_TITLE_$(2))" >&2; exit 1; fi; \
	for shard in $$(seq 0 $$(($(RESET_WINDOW_SHARDS) - 1))); do \
	  echo "$(2) $$shard $(3) +period_ns=$$1 +refused_under_ns=$$2 +performed_from_ns=$$3 +shards=$(RESET_WINDOW_SHARDS) +shard=$$shard +random=$(RESET_WINDOW_RANDOM)"; \
	done;
endef

# every shard of both grades runs on its own, CDC_THREADS at a time
define reset_window_run
	rm -rf $(1); mkdir -p $(1); \
	{ $(foreach grade,$(RESET_WINDOW_GRADES),$(call reset_window_jobs,$(1),$(grade),$(2))) } > $(1)/jobs.txt || exit 1; \
	xargs -P $(CDC_THREADS) -L 1 sh -c 'grade=$$0; shard=$$1; shift; \
	  timeout 300 $(RESET_WINDOW_BIN) "$$@" +starts=$(1)/$${grade}_$${shard}.starts > $(1)/$${grade}_$${shard}.log 2>&1; \
	  true' < $(1)/jobs.txt
endef

# $(1) is the folder, $(2) the grade; one line, ending in PASS only when every shard passed. the largest
# gap between the starts of all shards, from the rise to 2 ns past P, shows the sweep's resolution
define reset_window_summary
	sort -un $(1)/$(2)_*.starts > $(1)/$(2).starts; \
	awk -v title='$(RESET_WINDOW_TITLE_$(2))' -v shards=$(RESET_WINDOW_SHARDS) -v starts=$(1)/$(2).starts ' \
	  FILENAME == starts { if ($$1 >= 0 && $$1 <= performed + 2 && previous != "" && $$1 - previous > gap) gap = $$1 - previous; \
	                       previous = $$1; next } \
	  /^clk .* episodes,/ { period = $$2; for (i = 1; i < NF; i++) if ($$(i + 1) == "episodes,") episodes += $$i } \
	  /^last ERROR start/ { if (last == "" || $$4 + 0 > last + 0) last = $$4; if (first == "" || $$9 + 0 < first + 0) first = $$9 } \
	  /^refused under/ { refused = $$3; refused_misses += $$5 } \
	  /^performed from/ { performed = $$3; performed_misses += $$5 } \
	  /^refused while rst_n is low/ { low_misses += $$6 } \
	  /^RESET WINDOW PASS$$/ { passed++ } \
	  END { printf "%s, clk %s ns, %d episodes, starts at most %.3f ns apart: last ERROR start %s ns, first OKAY start %s ns; refused under %s ns: %d misses; performed from %s ns: %d misses; refused while rst_n is low: %d misses; %s\n", \
	        title, period, episodes, gap, last, first, refused, refused_misses, performed, performed_misses, low_misses, \
	        passed == shards ? "PASS" : "FAIL" }' $(1)/$(2)_*.log $(1)/$(2).starts || echo "$(RESET_WINDOW_TITLE_$(2)): no results; FAIL";
endef

reset-window: $(RESET_WINDOW_BIN)
	@start=$$(date +%s); \
	$(call reset_window_run,$(RESET_WINDOW_DIR)/window,); \
	{ $(foreach grade,$(RESET_WINDOW_GRADES),$(call reset_window_summary,$(RESET_WINDOW_DIR)/window,$(grade))) } \
	  > $(RESET_WINDOW_DIR)/window/summary.txt; \
	cat $(RESET_WINDOW_DIR)/window/summary.txt; \
	echo "reset windows: $$(( $$(date +%s) - start )) s"; \
	test $$(grep -c '; PASS$$' $(RESET_WINDOW_DIR)/window/summary.txt) -eq $(words $(RESET_WINDOW_GRADES))

# $(1) is the folder, $(2) the bench's argument that moves a bound, $(3) the start of the moved bound's
# line, $(4) the move in words. every grade must fail, and on a start of that bound's kind
define reset_window_fault_run
	$(call reset_window_run,$(1),$(2)); \
	{ $(foreach grade,$(RESET_WINDOW_GRADES),$(call reset_window_summary,$(1),$(grade))) } > $(1)/summary.txt; \
	cat $(1)/summary.txt; \
	$(foreach grade,$(RESET_WINDOW_GRADES),\
	  if grep '^$(RESET_WINDOW_TITLE_$(grade)),' $(1)/summary.txt | grep '; FAIL$$' | grep -q '$(3) [0-9.]* ns: [1-9][0-9]* misses'; then \
	    echo "$(RESET_WINDOW_TITLE_$(grade)) with $(4): failed, as it must"; \
	  else echo "$(RESET_WINDOW_TITLE_$(grade)) with $(4): did not fail on it" >&2; status=1; fi;)
endef

reset-window-fault: $(RESET_WINDOW_BIN)
	@start=$$(date +%s); status=0; \
	$(call reset_window_fault_run,$(RESET_WINDOW_DIR)/fault_refused,+move_refused_cycles=1,refused under,R one clk cycle later) \
	$(call reset_window_fault_run,$(RESET_WINDOW_DIR)/fault_performed,+move_performed_cycles=-1,performed from,P one clk cycle earlier) \
	echo "reset window fault runs: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# the stress test with the handshake's synchronizers at their worst (the crossing bound's delay and a
# late first stage), where register accesses take the interface's largest wait states
.PHONY: cdc-stress-worst
cdc-stress-worst: $(CDC_DIR)/work/cdc_stress_tb
	@$(call cdc_run,$(CDC_DIR)/work,+worst_handshake,_worst) | tee $(CDC_DIR)/work/summary_worst.txt
	@grep -h 'wait states, against' $(CDC_DIR)/work/runs_worst/seed_*.log | sort | uniq -c
	@grep -q 'cdc: [0-9]* passed, 0 failed' $(CDC_DIR)/work/summary_worst.txt

# two mutants of the register block that sign-off's mutant run leaves alive (drawn as 99 and 109 on
# 7345df8): the take of an access after an answered one reads answered_q inverted, and answered_q takes
# the inverse of its next value in the wait. both slow a register access that follows another past the
# interface's wait states, so the stress test with the worst handshake must fail each on access_timing
CDC_WAIT_DIR := $(CDC_DIR)/wait_fault
CDC_WAIT_MUTANTS := answered_inverted answered_next_inverted
CDC_WAIT_EDIT_answered_inverted := s/\(~ack_h \| answered_q\)/(~ack_h | ~answered_q)/
CDC_WAIT_EDIT_answered_next_inverted := s/if \(ack_h & request_h_q\) begin\n\s*answered_q <= 1.b1;\n\s*end/answered_q <= ~((ack_h \& request_h_q) | answered_q);/

$(CDC_WAIT_DIR)/%/mutant.sv: rtl/regs.sv tools/cdc.mk
	@mkdir -p $(dir $@)
	perl -0pe '$(CDC_WAIT_EDIT_$*)' rtl/regs.sv > $@.new
	@if cmp -s rtl/regs.sv $@.new; then echo "the mutant $* does not apply to rtl/regs.sv" >&2; rm -f $@.new; exit 1; fi
	@mv $@.new $@

$(CDC_WAIT_DIR)/%/split/regs.sv: $(CDC_WAIT_DIR)/%/mutant.sv $(CDC_SPLIT)
	@mkdir -p $(dir $@)
	$(CDC_PYTHON) $(CDC_SPLIT) $< $@ --name "rtl/regs.sv with the mutant $*"

$(CDC_WAIT_DIR)/%/cdc_stress_tb: $(CDC_SOURCES) $(CDC_WAIT_DIR)/%/split/regs.sv $(CDC_RTL) rtl/files.f tools/cdc.mk
	$(call cdc_build,$(CDC_WAIT_DIR)/$*,$(patsubst rtl/regs.sv,$(CDC_WAIT_DIR)/$*/split/regs.sv,$(CDC_RTL)))

.PRECIOUS: $(CDC_WAIT_DIR)/%/mutant.sv $(CDC_WAIT_DIR)/%/split/regs.sv
.PHONY: cdc-wait-fault
cdc-wait-fault: $(foreach mutant,$(CDC_WAIT_MUTANTS),$(CDC_WAIT_DIR)/$(mutant)/cdc_stress_tb)
	@status=0; for mutant in $(CDC_WAIT_MUTANTS); do \
	  export dir=$(CDC_WAIT_DIR)/$$mutant; \
	  ( $(call cdc_run,$$dir,+worst_handshake) ) > $$dir/summary.txt; \
	  seeds=$$(grep -l '^FAIL access_timing: .* wait states, more than' $$dir/runs/seed_*.log 2>/dev/null | wc -l); \
	  if grep -q 'cdc: [0-9]* passed, 0 failed' $$dir/summary.txt || [ $$seeds -eq 0 ]; then \
	    echo "cdc stress test did not fail the mutant $$mutant on access_timing" >&2; status=1; \
	  else \
	    grep -h '^FAIL access_timing: .* wait states, more than' $$dir/runs/seed_*.log | head -1 | cut -c1-300; \
	    echo "cdc stress test failed the mutant $$mutant on the wait states in $$seeds of $(words $(CDC_SEEDS)) seeds, as it must"; \
	  fi; \
	done; exit $$status
