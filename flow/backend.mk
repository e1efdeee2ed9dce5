BACKEND_INPUTS := $(LAYOUT_HOOKS) flow/setup.tcl flow/scenes.tcl flow/synchronizers.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
FINAL := $(LAYOUT_DIR)/final
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: spares cts route eco recover final gds

spares: $(FLOW)/spares.odb
cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb
recover: $(FLOW)/recover.odb
final: $(FINAL)/dslash_tile.def
gds: $(FINAL)/dslash_tile.gds

$(HASH)/spares.sha: $(FLOW)/place.odb FORCE
	@$(call update_hash,$< flow/setup.tcl flow/spares.tcl)

$(HASH)/cts.sha: $(FLOW)/spares.odb FORCE
	@$(call update_hash,$< flow/cts.tcl $(BACKEND_INPUTS))

$(HASH)/route.sha: $(FLOW)/cts.odb FORCE
	@$(call update_hash,$< flow/route.tcl $(BACKEND_INPUTS))

$(HASH)/eco.sha: $(FLOW)/route.odb FORCE
	@$(call update_hash,$< flow/eco.tcl $(BACKEND_INPUTS))

# power recovery on the routed database, after the last repair
$(HASH)/recover.sha: $(FLOW)/eco.odb FORCE
	@$(call update_hash,$< flow/recover.tcl $(BACKEND_INPUTS))

# final stage, from the power recovery stage
$(LAYOUT_HASH)/final.sha: $(LAYOUT_DIR)/recover.odb FORCE
	@$(call update_hash,$< flow/final.tcl $(BACKEND_INPUTS))

$(FINAL)/dslash_tile.def: $(LAYOUT_HASH)/final.sha
	@$(call run_stage,FLOW_RESULTS=$(LAYOUT_DIR) $(call layout,flow/final.tcl),final,$(LAYOUT_LOGS))

$(FINAL)/dslash_tile.gds: $(FINAL)/dslash_tile.def flow/gds.py
	@$(call run_stage,$(KLAYOUT_PYTHON) flow/gds.py $< $@,gds,$(LAYOUT_LOGS))
