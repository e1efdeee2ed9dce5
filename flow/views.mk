VIEWS := $(LAYOUT_DIR)/views
VIEWS_FLAT := $(LAYOUT_DIR)/views_flat
VIEW_MODES := func shift capture
VIEW_CORNERS := SS TT FF
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS)/dslash_tile_$(mode).sdc)
VIEW_LIBERTY := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dslash_tile_$(mode)_$(corner).lib))
VIEW_COPIES := $(addprefix $(VIEWS)/dslash_tile,.gds .v .spef _scan_chains.tsv)
VIEW_PINS := $(VIEWS)/pin_order.txt
VIEW_FILES := $(VIEW_COPIES) $(VIEWS)/dslash_tile.lef $(VIEW_SDC) $(VIEW_LIBERTY) $(VIEW_PINS)
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc)

check_views = mkdir -p $(LAYOUT_LOGS) && \
	{ python3 scripts/check_views.py $(VIEWS) $(VIEWS_FLAT) --def $(FINAL)/dslash_tile.def > $(LAYOUT_LOGS)/check_views.log 2>&1; \
	status=$$?; cat $(LAYOUT_LOGS)/check_views.log; exit $$status; }

.PHONY: views check-views update-views

# every view, then the check that holds them to one another and to the flat block
views: $(VIEW_FILES)
	@$(check_views)

check-views:
	@$(check_views)

# committed views
# the abstract, the timing models, the SDC and the pin list are committed, and sign-off holds each to the one just built, so they are refreshed here after every layout change
COMMITTED_VIEWS := $(VIEWS)/dslash_tile.lef $(VIEW_SDC) $(VIEW_LIBERTY)

update-views: views
	@mkdir -p views && rm -f views/dslash_tile*
	@cp $(COMMITTED_VIEWS) views/
	@cp $(VIEW_PINS) doc/pin_order.txt
	@echo "update-views: $(words $(COMMITTED_VIEWS)) views in views/ and the pin list in doc/pin_order.txt, from $(FINAL)"

$(LAYOUT_HASH)/views_lef.sha: $(FINAL)/dslash_tile.def FORCE
	@$(call update_hash,$(FINAL)/dslash_tile.odb flow/views/lef.tcl)

$(LAYOUT_HASH)/views_sdc.sha: $(FINAL)/dslash_tile.def FORCE
	@$(call update_hash,$(FINAL)/dslash_tile.odb $(FINAL)/dslash_tile.spef flow/views/sdc.tcl $(VIEW_CONSTRAINTS))

$(LAYOUT_HASH)/views_timing.sha: $(FINAL)/dslash_tile.def FORCE
	@$(call update_hash,$(FINAL)/dslash_tile.odb $(FINAL)/dslash_tile.spef flow/views/timing.tcl $(VIEW_CONSTRAINTS))

# copies of the final stage's files
$(VIEWS)/dslash_tile.gds: $(FINAL)/dslash_tile.gds
	@mkdir -p $(VIEWS) && cp $< $@

$(VIEWS)/dslash_tile.v $(VIEWS)/dslash_tile.spef: $(VIEWS)/%: $(FINAL)/dslash_tile.def
	@mkdir -p $(VIEWS) && cp $(FINAL)/$* $@

$(VIEWS)/dslash_tile_scan_chains.tsv: $(FINAL)/dslash_tile.def
	@mkdir -p $(VIEWS) && cp $(LAYOUT_CHAINS) $@

$(VIEW_PINS): $(FINAL)/dslash_tile.def scripts/pin_order.py
	@mkdir -p $(VIEWS) && python3 scripts/pin_order.py --def $(FINAL)/dslash_tile.def --out $@

$(VIEWS)/dslash_tile.lef: $(LAYOUT_HASH)/views_lef.sha
	@$(call run_stage,FLOW_RESULTS=$(LAYOUT_DIR) $(call layout,flow/views/lef.tcl),views_lef,$(LAYOUT_LOGS))

# the three modes come from one session, so that each port budget counts from its reference register at every corner
$(VIEW_SDC) &: $(LAYOUT_HASH)/views_sdc.sha
	@$(call run_stage,FLOW_RESULTS=$(LAYOUT_DIR) $(call layout,flow/views/sdc.tcl),views_sdc,$(LAYOUT_LOGS))

# one session for each mode and corner
$(VIEWS)/dslash_tile_%.lib: $(LAYOUT_HASH)/views_timing.sha
	@$(call run_stage,FLOW_RESULTS=$(LAYOUT_DIR) VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
		$(call layout,flow/views/timing.tcl),views_$*,$(LAYOUT_LOGS))
