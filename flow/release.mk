# release 1.2 is a metal-only change of release 1.1
# base: the release 1.1 layout, rebuilt to GDS from the release 1.1 commit's own RTL, constraints and flow,
# so that later flow changes cannot move it, and held to the final DEF of its release run
BASE_COMMIT := 7109eaa8a30672f4db79a8d8e5ad4dffb723a797
BASE_DEF_SHA256 := fed5b6c25ff5c0e0e936903a8f28f9c3ee23514d072645b929d0ebd30f68db8d
BASE_THREADS := 8
BASE := build/base
BASE_FLOW := $(BASE)/build/flow
BASE_FINAL := $(BASE_FLOW)/final

BASE_STAMP := $(BASE)/base_$(BASE_COMMIT).ok

.PHONY: base metal-eco eco-rtl

base: $(BASE_STAMP)

# the commit's files are taken from git, so a clone without history stops here
$(BASE_STAMP):
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || \
		{ echo "base: commit $(BASE_COMMIT) is not in this clone, which needs the history of release 1.1"; exit 1; }
	@rm -rf $(BASE) && mkdir -p $(BASE)
	@git archive $(BASE_COMMIT) | tar -x -C $(BASE)
	@echo "base: release 1.1 ($(BASE_COMMIT)) to GDS at $(BASE_THREADS) threads in $(BASE)"
	@start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(BASE) gds THREADS=$(BASE_THREADS) > $(BASE)/base.log 2>&1 || \
		{ tail -20 $(BASE)/base.log; exit 1; }; \
	echo "base: $$(( $$(date +%s) - start )) s"
	@echo "$(BASE_DEF_SHA256)  $(BASE_FINAL)/dslash_tile.def" | sha256sum --quiet -c || \
		{ echo "base: the final DEF differs from release 1.1's"; exit 1; }
	@echo "base: final DEF equal to release 1.1's (sha256 $(BASE_DEF_SHA256))"
	@touch $@

# metal-only change
# the stage rewires spare cells and tie cells of the base database and routes the changed nets alone; its
# database is the ECO stage of the metal layout, which the final stage, the GDS and the views then take
METAL := build/metal
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

metal-eco: $(METAL)/eco.odb

$(METAL)/hash/eco.sha: $(BASE_STAMP) FORCE
	@$(call update_hash,$(BASE_FINAL)/dslash_tile.odb $(BASE_FINAL)/dslash_tile.def flow/metal_eco.tcl scripts/spares.py scripts/wiring_diff.py rtl/apb_regs.sv $(BACKEND_INPUTS))

$(METAL)/eco.odb: $(METAL)/hash/eco.sha
	@$(call run_stage,ECO_BASE=$(BASE_FINAL) FLOW_RESULTS=$(METAL) $(call layout,flow/metal_eco.tcl),metal_eco,$(METAL)/logs)
	@grep "^metal eco:" $(METAL)/logs/metal_eco.log
	@cp $(BASE_FLOW)/scan_chains.tsv $(METAL)/scan_chains.tsv
	@python3 scripts/wiring_diff.py $(BASE_FINAL)/dslash_tile.def $(METAL)/eco.def --lef $(TECH_LEF) \
		--out $(METAL)/wiring_diff.txt --boxes $(METAL)/changed_wiring.txt | grep -v "^  "

# the release 1.2 RTL is release 1.1's with the patch in eco/, so the patch applied to a copy of the base's RTL
# must give rtl/ as it stands
ECO_RTL_PATCH ?= eco/apb_byte_offset.patch

eco-rtl: $(BASE_STAMP)
	@rm -rf $(METAL)/eco_rtl && mkdir -p $(METAL)/eco_rtl && cp -r $(BASE)/rtl $(METAL)/eco_rtl/rtl
	@patch -s -d $(METAL)/eco_rtl -p1 < $(ECO_RTL_PATCH) || { echo "eco-rtl: $(ECO_RTL_PATCH) does not apply to release 1.1's RTL"; exit 1; }
	@diff -r $(METAL)/eco_rtl/rtl rtl || { echo "eco-rtl: rtl/ is not release 1.1's RTL with $(ECO_RTL_PATCH)"; exit 1; }
	@echo "eco-rtl: rtl/ is release 1.1's RTL with $(ECO_RTL_PATCH)"
