# the hold-buffered ends of a routed layout, with the parts of each end's hold
# requirement as the flow's timing reads them at the clock tree and global
# route stages (laypnr, both repair corners) and as sign-off reads the routed
# block (openroad, one corner a session, sign-off's parasitics). every input
# may be pointed at a copy of a released layout.
HOLD_TABLE_DIR ?= $(FLOW_DIR)/hold_table
HOLD_TREE_DB ?= $(FLOW_DIR)/5_cts.odb
HOLD_ROUTE_DB ?= $(FLOW_DIR)/6_global_route.odb
HOLD_DEF ?= $(FLOW_DIR)/final.def
HOLD_SDC ?= $(FUNC_SDC)
SIGNOFF_PARASITICS ?= build/signoff/bromo_pec/parasitics
HOLD_LAYOUT ?= The routed layout in $(FLOW_DIR)
PYTHON_EXE ?= python3
HOLD_TREE_STAGE = $(basename $(notdir $(HOLD_TREE_DB)))
HOLD_ROUTE_STAGE = $(basename $(notdir $(HOLD_ROUTE_DB)))
HOLD_TABLE_SCRIPTS := scripts/hold_table.tcl flow/settings.tcl flow/setup.tcl flow/lefs.tcl

# sign-off's view, one corner a session. the slow corner's session also
# keeps the worst setup path, the hold buffers and the scan hops.
$(foreach corner,$(REPAIR_CORNERS),$(HOLD_TABLE_DIR)/signoff_$(corner).tsv): $(HOLD_TABLE_DIR)/signoff_%.tsv: \
    $(HOLD_DEF) $(SIGNOFF_PARASITICS)/%.spef $(HOLD_SDC) $(HOLD_TABLE_SCRIPTS)
	@mkdir -p $(HOLD_TABLE_DIR)/logs
	$(call run_logged,env FLOW_BUILD=$(abspath $(HOLD_TABLE_DIR)) THREADS=$(THREADS) VIEW=signoff CORNER=$* \
	    DEF=$(abspath $(HOLD_DEF)) SPEF=$(abspath $(SIGNOFF_PARASITICS)/$*.spef) SDC=$(abspath $(HOLD_SDC)) \
	    TABLE=$(abspath $@).new $(if $(filter SS,$*),SETUP_PATH=$(abspath $(HOLD_TABLE_DIR))/setup_path.tsv \
	    BUFFERS=$(abspath $(HOLD_TABLE_DIR))/buffers_final.tsv HOPS=$(abspath $(HOLD_TABLE_DIR))/hops_final.tsv) \
	    openroad -exit scripts/hold_table.tcl,$(HOLD_TABLE_DIR)/logs/signoff_$*.log)
	@mv $@.new $@

# the flow's view of the same ends at a stage, on the estimates that the
# stage repairs on. the stage's database is linked into a folder of the
# table's own, where the flow's setup may write. $(1) is the database and
# $(2) the estimate.
define hold_flow_view
	@mkdir -p $(HOLD_TABLE_DIR)/flow $(HOLD_TABLE_DIR)/logs
	@ln -sf $(abspath $(1)) $(HOLD_TABLE_DIR)/flow/$(notdir $(1))
	$(call run_logged,env FLOW_BUILD=$(abspath $(HOLD_TABLE_DIR)/flow) THREADS=$(THREADS) VIEW=flow \
	    STAGE=$(basename $(notdir $(1))) ESTIMATE=$(2) CORNERS='$(REPAIR_CORNERS)' SDC=$(abspath $(HOLD_SDC)) \
	    ENDS=$(abspath $(HOLD_TABLE_DIR)/signoff_SS.tsv) BUFFERS=$(abspath $(HOLD_TABLE_DIR))/buffers_$(basename $(notdir $(1))).tsv \
	    HOPS=$(abspath $(HOLD_TABLE_DIR))/hops_$(basename $(notdir $(1))).tsv TABLE=$(abspath $@).new \
	    laypnr -exit scripts/hold_table.tcl,$(HOLD_TABLE_DIR)/logs/flow_$(basename $(notdir $(1))).log)
	@mv $@.new $@
endef

$(HOLD_TABLE_DIR)/flow_$(HOLD_TREE_STAGE).tsv: $(HOLD_TREE_DB) $(HOLD_TABLE_DIR)/signoff_SS.tsv $(HOLD_SDC) $(HOLD_TABLE_SCRIPTS)
	$(call hold_flow_view,$(HOLD_TREE_DB),placement)

$(HOLD_TABLE_DIR)/flow_$(HOLD_ROUTE_STAGE).tsv: $(HOLD_ROUTE_DB) $(HOLD_TABLE_DIR)/signoff_SS.tsv $(HOLD_SDC) $(HOLD_TABLE_SCRIPTS)
	$(call hold_flow_view,$(HOLD_ROUTE_DB),global_routing)

HOLD_STAGES = $(HOLD_TREE_STAGE) $(HOLD_ROUTE_STAGE)
HOLD_TABLES = $(foreach stage,$(HOLD_STAGES),$(HOLD_TABLE_DIR)/flow_$(stage).tsv) \
              $(foreach corner,$(REPAIR_CORNERS),$(HOLD_TABLE_DIR)/signoff_$(corner).tsv)

$(HOLD_TABLE_DIR)/hold_table.rst: $(HOLD_TABLES) scripts/hold_table_summary.py
	$(PYTHON_EXE) scripts/hold_table_summary.py --flow $(foreach stage,$(HOLD_STAGES),$(HOLD_TABLE_DIR)/flow_$(stage).tsv) \
	    --signoff $(foreach corner,$(REPAIR_CORNERS),$(HOLD_TABLE_DIR)/signoff_$(corner).tsv) \
	    --stage-buffers $(foreach stage,$(HOLD_STAGES) final,$(HOLD_TABLE_DIR)/buffers_$(stage).tsv) \
	    --hops $(HOLD_TABLE_DIR)/hops_$(HOLD_TREE_STAGE).tsv $(HOLD_TABLE_DIR)/hops_final.tsv \
	    --setup-path $(HOLD_TABLE_DIR)/setup_path.tsv --layout '$(HOLD_LAYOUT)' \
	    --rst $@.new --summary $(HOLD_TABLE_DIR)/hold_summary.txt
	@mv $@.new $@

.PHONY: hold-table
hold-table: $(HOLD_TABLE_DIR)/hold_table.rst
	@cat $(HOLD_TABLE_DIR)/hold_summary.txt
