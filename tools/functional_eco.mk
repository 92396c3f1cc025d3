# functional ECO 1: the change is derived from the ECO's synthesis of the
# patched RTL against the released synthesis and made on the 1.0 GHz
# block's routed database, into a flow folder of its own on which the
# flow's extraction, GDS and view rules then run
ECO1_DIR ?= build/eco1
ECO1_START := build/flow
ECO1_RELEASED_SYNTH := build/synth/bromo_pec.v
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_CHANGE := $(ECO1_DIR)/change
ECO1_SETTINGS := flow/eco1.tcl
ECO1_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram*.lef
eco1_setting = $(shell sed -n 's/^set $(1) {*\([^}]*\)}*$$/\1/p' $(2))
ECO1_ENV = FLOW_BUILD=$(abspath $(ECO1_FLOW)) FLOW_HOOKS=$(abspath tools/functional_eco_hooks.tcl) SDC=$(abspath constraints/bromo_pec_func.sdc) \
           THREADS=$(THREADS) CORNERS='$(REPAIR_CORNERS)' GRADE= DERIVATIVE= ECO_START=$(abspath $(ECO1_START)) \
           ECO_NETLIST=$(abspath $(ECO1_CHANGE)/changed.v) ECO_KEPT=$(abspath $(ECO1_CHANGE)/kept.txt) \
           ECO_SETTINGS=$(abspath $(ECO1_SETTINGS))

# the released block's netlist
$(ECO1_CHANGE)/start.sha256: FORCE
	$(call content_stamp,$(ECO1_START)/final.odb flow/eco_start_netlist.tcl flow/metal_eco_procs.tcl flow/settings.tcl,laypnr --version)

$(ECO1_CHANGE)/start.v $(ECO1_CHANGE)/frozen_nets.txt &: $(ECO1_CHANGE)/start.sha256
	$(call run_logged,env FLOW_BUILD=$(abspath $(ECO1_START)) DB=$(abspath $(ECO1_START)/final.odb) NETLIST=$(abspath $(ECO1_CHANGE)/start.v) \
	    FROZEN_NETS=$(abspath $(ECO1_CHANGE)/frozen_nets.txt) $(LAYOUT_TOOL) -exit flow/eco_start_netlist.tcl,$(ECO1_CHANGE)/logs/start_netlist.log)

# registers whose next state differs, by the equivalence checker's
# comparison of the two syntheses register by register. it ends with exit
# 2, since the new registers have no partner, and its report must then
# name the differing points and leave none undecided (scripts/eco_differing.py).
$(ECO1_CHANGE)/compare.sha256: FORCE
	$(call content_stamp,$(ECO1_DIR)/synth/bromo_pec.v $(ECO1_RELEASED_SYNTH),eqcheck --version)

$(ECO1_CHANGE)/compare.json: $(ECO1_CHANGE)/compare.sha256
	@rm -rf $(ECO1_CHANGE)/compare && mkdir -p $(ECO1_CHANGE)/compare/in $(ECO1_CHANGE)/logs
	@cp $(ECO1_DIR)/synth/bromo_pec.v $(ECO1_CHANGE)/compare/in/golden.v
	@cp $(ECO1_RELEASED_SYNTH) $(ECO1_CHANGE)/compare/in/released.v
	@cd $(ECO1_CHANGE)/compare && status=0; \
	eqcheck in/golden.v in/released.v --top bromo_pec --paired $(addprefix --lib ,$(SLOW_LIBS)) --clock clk --clock hclk \
	    --const scan_en=0 --report report.json --log eqcheck.log --threads $(THREADS) --wall 900 > run.log 2>&1 || status=$$?; \
	tail -12 run.log; \
	if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "the comparison of the syntheses ended with exit $$status" >&2; exit 1; fi
	@cp $(ECO1_CHANGE)/compare/report.json $@

# the differing registers are committed in eco/eco1/differing.txt, since
# the comparison can leave points undecided on a loaded machine, and the
# layout must rebuild the same. make eco1-differing writes the list from a
# new comparison and fails if it differs from the committed one.
ECO1_DIFFERING := eco/eco1/differing.txt

.PHONY: eco1-differing eco1-differing-fault eco1-differing-write
eco1-differing: $(ECO1_CHANGE)/compare.json
	$(PYTHON_EXE) scripts/eco_differing.py $(ECO1_CHANGE)/compare.json --out $(ECO1_CHANGE)/differing.txt
	@cmp $(ECO1_CHANGE)/differing.txt $(ECO1_DIFFERING) && echo "$(ECO1_DIFFERING) is the list that the comparison gives"

eco1-differing-fault: $(ECO1_CHANGE)/compare.json
	@mkdir -p $(ECO1_CHANGE)/fault
	@grep -v 'hresp_q' $(ECO1_DIFFERING) > $(ECO1_CHANGE)/fault/differing.txt
	$(PYTHON_EXE) scripts/eco_differing.py $(ECO1_CHANGE)/compare.json --out $(ECO1_CHANGE)/differing.txt
	@if cmp -s $(ECO1_CHANGE)/differing.txt $(ECO1_CHANGE)/fault/differing.txt; then \
	    echo "eco1-differing-fault: a list without u_regs.hresp_q compared equal" >&2; exit 1; fi
	@echo "eco1-differing-fault: a list without u_regs.hresp_q differs from the comparison, as it must"

eco1-differing-write: $(ECO1_CHANGE)/compare.json
	$(PYTHON_EXE) scripts/eco_differing.py $(ECO1_CHANGE)/compare.json --out $(ECO1_DIFFERING)

# the change, as the released netlist with the new cones in place
$(ECO1_CHANGE)/changed.v $(ECO1_CHANGE)/scan_chains.txt $(ECO1_CHANGE)/kept.txt $(ECO1_CHANGE)/change.rpt &: \
        $(ECO1_CHANGE)/start.v $(ECO1_CHANGE)/frozen_nets.txt $(ECO1_DIFFERING) \
        $(ECO1_DIR)/synth/bromo_pec.v $(ECO1_START)/scan_chains.txt scripts/eco_change.py flow/settings.tcl $(ECO1_SETTINGS)
	$(call run_logged,$(PYTHON_EXE) scripts/eco_change.py --layout $(ECO1_CHANGE)/start.v --golden $(ECO1_DIR)/synth/bromo_pec.v \
	    --differing $(ECO1_DIFFERING) --keep-nets $(ECO1_CHANGE)/frozen_nets.txt --kept $(ECO1_CHANGE)/kept.txt --chains $(ECO1_START)/scan_chains.txt --lef $(ECO1_LEFS) \
	    --scan-twin "$(call eco1_setting,scan_twin,flow/settings.tcl)" \
	    --clock-beside $(call eco1_setting,eco_anchor,$(ECO1_SETTINGS)) \
	    --stitch-beside $(call eco1_setting,eco_stitch_beside,$(ECO1_SETTINGS)) \
	    --prefix $(call eco1_setting,eco_prefix,$(ECO1_SETTINGS)) --out $(ECO1_CHANGE)/changed.v \
	    --out-chains $(ECO1_CHANGE)/scan_chains.txt --summary $(ECO1_CHANGE)/change.rpt,$(ECO1_CHANGE)/logs/change.log)

# the stage
$(ECO1_FLOW)/functional_eco.sha256: FORCE
	$(call content_stamp,$(ECO1_START)/final.odb $(ECO1_START)/final.spef $(ECO1_CHANGE)/changed.v $(ECO1_CHANGE)/kept.txt $(FLOW_COMMON) \
	    flow/functional_eco.tcl flow/metal_eco_procs.tcl tools/functional_eco_hooks.tcl $(ECO1_SETTINGS) $(PLATFORM_DIR)/rcx_patterns.rules,laypnr --version)

$(ECO1_FLOW)/final.odb $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.v &: $(ECO1_FLOW)/functional_eco.sha256
	@rm -rf $(ECO1_FLOW)/views $(ECO1_FLOW)/scan $(ECO1_FLOW)/reports/functional_eco*.rpt
	@mkdir -p $(ECO1_FLOW)/reports $(ECO1_FLOW)/logs
	@cp $(ECO1_CHANGE)/scan_chains.txt $(ECO1_FLOW)/scan_chains.txt
	$(call run_logged,env $(ECO1_ENV) $(LAYOUT_TOOL) -exit flow/functional_eco.tcl,$(ECO1_FLOW)/logs/functional_eco.log)

ECO1_KEPT = $(foreach file,final.odb final.def final.v scan_chains.txt,-o $(ECO1_FLOW)/$(file))

.PHONY: eco1 eco1-change eco1-layout
eco1-change:
	$(MAKE) --no-print-directory GRADE= DERIVATIVE= eco1-synth
	$(MAKE) --no-print-directory GRADE= DERIVATIVE= $(ECO1_CHANGE)/changed.v

eco1-layout: eco1-change
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory GRADE= DERIVATIVE= $(ECO1_FLOW)/final.odb && \
	$(MAKE) --no-print-directory GRADE= DERIVATIVE= FLOW_DIR=$(ECO1_FLOW) $(ECO1_KEPT) extract gds views && \
	echo "functional ECO: $$(( $$(date +%s) - start )) s from the start database to the written outputs" \
	    | tee $(ECO1_FLOW)/reports/functional_eco_time.rpt

# the 1.0 GHz block is built first, as the start of the change
eco1:
	$(MAKE) --no-print-directory GRADE= DERIVATIVE= flow layout
	$(MAKE) --no-print-directory eco1-layout

# the change's routed netlist against the patched RTL, with the released
# and the ECO's synthesis stages as hints, in the settings of the flow's
# own equivalence check. it stands in where the sign-off command's
# equivalence run leaves points undecided, and must not pass against the
# patched RTL with one polynomial tap dropped (it ends without a relation
# between the registers there, in about 11 minutes).
ECO1_EQ_DIR = $(shell realpath -m $(ECO1_DIR))/equivalence
define eco1_equivalence
	@rm -rf $(ECO1_EQ_DIR)/$(1) && mkdir -p $(ECO1_EQ_DIR)/$(1)/in/stages
	$(call run_logged,$(SYNTH_TOOL) ref --top bromo_pec $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    -o $(ECO1_EQ_DIR)/$(1)/in/ref.v --findings $(ECO1_EQ_DIR)/$(1)/in/ref.findings \
	    $$(sed 's@^@$(2)/@' $(2)/files.f),$(ECO1_EQ_DIR)/$(1)/reference.log)
	$(call run_logged,env $(LAYOUT_ENV) FLOW_BUILD=$(abspath $(ECO1_FLOW)) DB=$(abspath $(ECO1_FLOW)/final.odb) \
	    NETLIST=$(ECO1_EQ_DIR)/$(1)/in/placed.v laypnr -exit tools/eq_netlist.tcl,$(ECO1_EQ_DIR)/$(1)/netlist.log)
	@cp -r build/synth/stages $(ECO1_EQ_DIR)/$(1)/in/stages/released
	@cp -r $(ECO1_DIR)/synth/stages $(ECO1_EQ_DIR)/$(1)/in/stages/eco
	@golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(ECO1_EQ_DIR)/$(1)/in/ref.findings && echo dont_care || echo free); \
	sed -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(SLOW_LIBS) $(subst _LVT_,_SLVT_,$(filter %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz %_LVT_SS_nldm_220123.lib,$(SLOW_LIBS))))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(THREADS)|" -e "s|hints: \[in/stages\]|hints: [in/stages/released, in/stages/eco]|" \
	    tools/eqcheck.yaml > $(ECO1_EQ_DIR)/$(1)/job.yaml
endef

.PHONY: eco1-equivalence eco1-equivalence-fault
eco1-equivalence:
	$(call eco1_equivalence,proof,$(ECO1_DIR)/src/rtl)
	@cd $(ECO1_EQ_DIR)/proof && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' eqcheck.log; \
	test $$status -eq 0 || { echo "eco1-equivalence: the change's netlist is not proved equal to the patched RTL (exit $$status)" >&2; exit 1; }

eco1-equivalence-fault:
	@rm -rf $(ECO1_EQ_DIR)/spoiled_rtl && mkdir -p $(ECO1_EQ_DIR)/spoiled_rtl
	@cp -r $(ECO1_DIR)/src/rtl $(ECO1_EQ_DIR)/spoiled_rtl/rtl
	@patch -s -d $(ECO1_EQ_DIR)/spoiled_rtl -p1 < eco/eco1/dropped_tap.patch
	$(call eco1_equivalence,fault,$(ECO1_EQ_DIR)/spoiled_rtl/rtl)
	@cd $(ECO1_EQ_DIR)/fault && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' eqcheck.log; \
	test $$status -ne 0 || { echo "eco1-equivalence-fault: the netlist was proved equal to the RTL with a dropped tap" >&2; exit 1; }
	@echo "eco1-equivalence-fault: no proof against the RTL with a dropped tap, as it must"
