include tools/flow.mk
-include tools/sim.mk

.DEFAULT_GOAL := flow

# the block through placement, its loop timing and its floorplan targets
.PHONY: flow
flow: place floorplan-ir placed-timing check-floorplan

# continuous integration: the RTL and bench checks of sign-off, the flow
# through placement with its floorplan check, the placed netlist against the
# RTL, and the early sign-off run on the placed design
SIGNOFF_CONFIG ?= signoff/bromo_pec.toml
.PHONY: ci
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) --no-print-directory place check-floorplan check-floorplan-fault eqcheck
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_detail_place.def

# simulation rules come from tools/sim.mk
ifeq ($(wildcard tools/sim.mk),)
.PHONY: sim bench
sim bench:
	@echo "$@: tools/sim.mk is missing, so nothing can be simulated" >&2
	@exit 1
endif

# a picture of the placed block for the documents
$(FLOW_DIR)/reports/layout.png: $(FLOW_DIR)/4_detail_place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(FLOW_DIR)) DEF=$(FLOW_DIR)/4_detail_place.def PICTURE=$@ \
	    openroad -exit scripts/layout_picture.tcl > $(FLOW_DIR)/logs/layout_picture.log 2>&1

.PHONY: picture
picture: $(FLOW_DIR)/reports/layout.png
