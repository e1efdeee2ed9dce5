include tools/tools.mk
include tools/equiv.mk

FLOW := build/flow
LOGS := $(FLOW)/logs
HASH := $(FLOW)/hash

# layout that the final stage, the views and the final checks read: the all-layer layout of the current RTL
LAYOUT_DIR := $(FLOW)
LAYOUT_LOGS := $(LAYOUT_DIR)/logs
LAYOUT_HASH := $(LAYOUT_DIR)/hash
LAYOUT_CHAINS := $(LAYOUT_DIR)/scan_chains.tsv
TOP := $(shell python3 -c "import json; print(json.load(open('design.json'))['top'])")
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
NETLIST := $(FLOW)/synth/dslash_tile.v
PLACED_NETLIST := $(FLOW)/place.v
SCAN_SCRIPTS := $(wildcard flow/scan_replace.tcl flow/scan_stitch.tcl)

export FLOW_RESULTS := $(FLOW)
export NETLIST
export SCAN_CHAIN_FILE := $(FLOW)/scan_chains.tsv

.PHONY: synth floorplan place check-floorplan ci-flow clean-flow scan-sim reset-sim FORCE
.PHONY: mutant-probe equiv equiv-fault capture-equiv capture-fault check-scan early test-model test-power test-drc test-slack test-ports function ci signoff final-checks route-report drc-draws drc-table

synth: $(NETLIST)
floorplan: $(FLOW)/pdn.odb
place: $(FLOW)/place.odb

# a stage is redone when the hash of its inputs changes, not their dates
update_hash = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# port activity of the workload test, which synthesis prices power by
# the bench's clock period, the first clock's in design.json, as sign-off's bench runs add it
BENCH_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
ACTIVITY_VCD := $(FLOW)/activity/workload.vcd

$(HASH)/activity.sha: FORCE
	@$(call update_hash,$(RTL) $(BENCH_FILES) models/fakeram_256x128.v models/fakeram_256x64.v)

$(ACTIVITY_VCD): $(HASH)/activity.sha
	@mkdir -p $(@D)
	@$(call run_stage,$(call dump_activity,dslash_tile_tb,$@,workload) $(RTL) models/fakeram_256x128.v models/fakeram_256x64.v $(BENCH_FILES),activity)
	@grep -q "^BENCH PASS" $(LOGS)/activity.log || { echo "activity: the workload test did not pass"; exit 1; }

$(HASH)/synth.sha: $(ACTIVITY_VCD) FORCE
	@$(call update_hash,$(RTL) $(SYNTH_INPUTS) constraints/func.sdc $(ACTIVITY_VCD))

$(HASH)/floorplan.sha: $(NETLIST) FORCE
	@$(call update_hash,$(NETLIST) flow/setup.tcl flow/floorplan.tcl $(SCAN_SCRIPTS) constraints/func.sdc)

$(HASH)/macros.sha: $(FLOW)/floorplan.odb FORCE
	@$(call update_hash,$< flow/setup.tcl flow/macros.tcl)

$(HASH)/taps.sha: $(FLOW)/macros.odb FORCE
	@$(call update_hash,$< flow/setup.tcl flow/taps.tcl)

$(HASH)/pins.sha: $(FLOW)/taps.odb FORCE
	@$(call update_hash,$< flow/setup.tcl flow/pins.tcl)

$(HASH)/pdn.sha: $(FLOW)/pins.odb FORCE
	@$(call update_hash,$< flow/setup.tcl flow/pdn.tcl)

$(HASH)/place.sha: $(FLOW)/pdn.odb FORCE
	@$(call update_hash,$< flow/setup.tcl flow/place.tcl flow/synchronizers.tcl $(SCAN_SCRIPTS) constraints/func.sdc)

# stage runs, each with its log and run time: $(call run_stage,COMMAND,NAME[,LOG_DIR])
run_stage = mkdir -p $(or $(3),$(LOGS)) && start=$$(date +%s) && \
	{ $(1) > $(or $(3),$(LOGS))/$(2).log 2>&1 || { tail -20 $(or $(3),$(LOGS))/$(2).log; exit 1; }; } && \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(or $(3),$(LOGS))/$(2).time

$(NETLIST): $(HASH)/synth.sha
	@$(call run_stage,$(call synthesize,$(FLOW)/synth,constraints/func.sdc,$(RTL),$(ACTIVITY_VCD)),synth)
	@$(call synthesis_summary,$(LOGS)/synth.log)

$(FLOW)/%.odb: $(HASH)/%.sha
	@$(call run_stage,$(call layout,flow/$*.tcl),$*)

check-floorplan: $(FLOW)/place.odb
	python3 scripts/check_floorplan.py --def $(FLOW)/place.def --flow flow

ci-flow: check-floorplan
	@! grep -E "$(FAIL_MESSAGES)" $(LOGS)/synth.log $(LOGS)/floorplan.log $(LOGS)/macros.log \
		$(LOGS)/taps.log $(LOGS)/pins.log $(LOGS)/pdn.log $(LOGS)/place.log || \
		{ echo "ci-flow: the logs above hold messages that fail the flow"; exit 1; }
	@echo "ci-flow: synthesis through global placement is clean"

# layout from the clock tree to GDS
include flow/backend.mk
include flow/views.mk
include flow/release.mk

.PHONY: pin-order picture ir-maps list-spares power-report slack-report port-compare macro-power second-power repair-stages \
	recover-plants

# documents drawn from the layout and sign-off results at hand, which these targets never rebuild
# RUN names the run that made those results, and the pictures carry it
SUPPLY_SS := 0.63
need_run = $(if $(RUN),,$(error name the run that made the results, as in make $@ RUN=G))

pin-order: $(VIEW_PINS)
	cp $(VIEW_PINS) doc/pin_order.txt

picture:
	$(need_run)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(FINAL)/dslash_tile.def doc/images/layout.png --run $(RUN)

ir-maps:
	$(need_run)
	$(KLAYOUT_PYTHON) scripts/ir_map.py build/signoff/dslash_tile/ir doc/images/ir_func.png \
		--supply $(SUPPLY_SS) --mode func --run $(RUN) --def $(FINAL)/dslash_tile.def --bumps signoff/bumps.toml
	$(KLAYOUT_PYTHON) scripts/ir_map.py build/signoff/dslash_tile-shift/ir doc/images/ir_shift.png \
		--supply $(SUPPLY_SS) --mode shift --run $(RUN) --def $(FINAL)/dslash_tile.def --bumps signoff/bumps.toml

FINAL_NETLIST := $(FINAL)/dslash_tile.v
# the scan check holds each netlist to the synchronizers of the synthesized one
SCAN_CHECK_OPTIONS := --synthesized $(NETLIST) --crossings signoff/implementation.toml
SIGNOFF_RUNS := dslash_tile dslash_tile-shift

# sign-off: the earlier releases rebuilt from their own commits (1.1 and its metal-only change 1.2, 1.3, then 1.4,
# whose final DEF the frozen check compares the hand-off interface with), the layout of the current files and its GDS,
# then the views first, because the rebuilt check holds the committed ones to them, then each configuration whole, one
# at a time, and the project's own checks
signoff: $(RELEASE_1_2_STAMP) $(RELEASE_1_3_STAMP) $(RELEASE_1_4_STAMP) $(FINAL)/dslash_tile.gds $(NETLIST)
	@status=0; \
	$(MAKE) views || status=1; \
	for name in $(SIGNOFF_RUNS); do \
		signoff run signoff/$$name.toml -j $(THREADS) --out build/signoff/$$name > build/signoff_$$name.log 2>&1; \
		tail -1 build/signoff_$$name.log; \
		tail -1 build/signoff_$$name.log | grep -q "^SIGNOFF \(PASS\|OPEN\)" || status=1; \
	done; \
	$(MAKE) final-checks || status=1; \
	exit $$status

# drc draws for the release
# a drc run checks a fifth of the die's windows, so the release takes several seeds side by side, THREADS cores each, and counts
# the windows they cover together, with the draw of the last sign-off run as seed 0, and the share of the final
# DEF's wiring and cells inside them
SEEDS ?= 1 2 3 4 5
DRC_DRAWS := build/signoff/drc_draws
DRC_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x128.lef fakeram_256x64.lef)

drc-draws: $(FINAL)/dslash_tile.gds $(FINAL)/dslash_tile.def
	@mkdir -p build/signoff; \
	for seed in $(SEEDS); do \
		signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(THREADS) --out build/signoff/drc_seed_$$seed \
			> build/signoff/drc_seed_$$seed.log 2>&1 & \
	done; \
	wait; \
	for seed in $(SEEDS); do \
		echo "seed $$seed: $$(tail -1 build/signoff/drc_seed_$$seed.log)"; \
	done
	@$(MAKE) --no-print-directory drc-table SEEDS="$(SEEDS)"

# the table alone, from draws already run (for seeds run one by one at other times)
drc-table: $(FINAL)/dslash_tile.gds $(FINAL)/dslash_tile.def
	$(KLAYOUT_PYTHON) scripts/drc_draws.py --gds $(FINAL)/dslash_tile.gds --def $(FINAL)/dslash_tile.def \
		--lef $(DRC_LEFS) --out $(DRC_DRAWS).txt --rst $(DRC_DRAWS).rst \
		$(if $(wildcard build/signoff/dslash_tile/report.json),0=build/signoff/dslash_tile) \
		$(foreach seed,$(SEEDS),$(seed)=build/signoff/drc_seed_$(seed))

final-checks: $(FINAL)/dslash_tile.gds $(NETLIST)
	@status=0; \
	python3 scripts/check_floorplan.py --def $(FINAL)/dslash_tile.def --flow flow || status=1; \
	python3 scripts/check_scan.py $(LAYOUT_CHAINS) $(FINAL_NETLIST) $(SCAN_CHECK_OPTIONS) || status=1; \
	python3 tests/scan/run_scan.py --netlist $(FINAL_NETLIST) --chains $(LAYOUT_CHAINS) \
		--build $(LAYOUT_DIR)/scan_sim_final --simulator "$(call gate_sim,scan_tb)" || status=1; \
	$(MAKE) reset-sim || status=1; \
	python3 scripts/check_targets.py --log $(LAYOUT_LOGS)/final.log --def $(FINAL)/dslash_tile.def || status=1; \
	$(MAKE) route-report || status=1; \
	python3 scripts/spares.py $(FINAL)/dslash_tile.def > $(FINAL)/spares.txt || status=1; \
	tail -2 $(FINAL)/spares.txt; \
	python3 scripts/bump_sources.py $(FINAL)/dslash_tile.def $(LAYOUT_DIR)/bumps.toml && \
		cmp -s $(LAYOUT_DIR)/bumps.toml signoff/bumps.toml || { echo "final-checks: signoff/bumps.toml differs from the final grid"; status=1; }; \
	exit $$status

# the recovery stage's hold and electrical checks, each run on a copy of the routed database with a planted limit
# (RECOVER_CHECK_PLANT), must stop the stage
RECOVER_PLANTS := hold slew

recover-plants: $(FLOW)/eco.odb
	@status=0; \
	for plant in $(RECOVER_PLANTS); do \
		dir=$(FLOW)/recover_plant_$$plant; \
		rm -rf $$dir && mkdir -p $$dir && cp $(FLOW)/eco.odb $$dir/ || exit 1; \
		if FLOW_RESULTS=$$dir RECOVER_CHECK_PLANT=$$plant $(call layout,flow/recover.tcl) > $$dir/recover.log 2>&1; then \
			echo "recover-plants: $$plant: the stage passed"; status=1; \
		elif grep -q "^recover: RECOVER_CHECK_PLANT=$$plant is set" $$dir/recover.log && \
			grep -q "recover: the swaps left" $$dir/recover.log; then \
			echo "recover-plants: $$plant: stage failed as it should, $$(grep -h '^recover: [0-9]* hold ends miss' $$dir/recover.log)"; \
		else \
			echo "recover-plants: $$plant: the stage failed before its checks"; tail -5 $$dir/recover.log; status=1; \
		fi; \
	done; \
	exit $$status

# the router's own reports by class: detailed route, ECO and the check after fill
ROUTE_REPORTS := $(FLOW)/route_drc.rpt $(FLOW)/eco_drc.rpt $(FINAL)/route_drc.rpt

route-report: $(FINAL)/dslash_tile.def
	@status=0; \
	for report in $(ROUTE_REPORTS); do \
		python3 scripts/route_report.py $$report --def $(FINAL)/dslash_tile.def || status=1; \
	done; \
	exit $$status

# spare groups of the final layout, and the free spares nearest a point: make list-spares NEAR="X Y" KIND=nand
list-spares: $(FINAL)/dslash_tile.def
	python3 scripts/spares.py $< $(if $(NEAR),--near $(NEAR)) $(if $(KIND),--kind $(KIND))

# power of a sign-off run by class, unit and register group, from its instance table and the netlist it judged
RUN_DIR ?= build/signoff/dslash_tile
POWER_NETLIST ?= $(FINAL)/dslash_tile.v
POWER_REPORT = build/power/$(notdir $(patsubst %/,%,$(RUN_DIR)))

power-report:
	python3 scripts/power_report.py $(RUN_DIR) $(POWER_NETLIST) \
		--sdc constraints/func.sdc constraints/shift.sdc constraints/capture.sdc \
		--out $(POWER_REPORT)/report.txt --rst $(POWER_REPORT)/report.rst

# cells of a layout by the stage that added them or changed them last, with their power in a sign-off run and their
# setup slack at SS from flow/cell_slack.tcl; COMPARE adds other layouts as LABEL=FLOW,RUN,SLACK
CELL_SLACK := $(FINAL)/cell_slack.tsv
COMPARE ?=

$(CELL_SLACK): $(FINAL)/dslash_tile.def flow/cell_slack.tcl
	@$(call run_stage,CELL_SLACK_DB=$(FINAL)/dslash_tile.odb CELL_SLACK_SPEF=$(FINAL)/dslash_tile.spef CELL_SLACK_OUT=$@ \
		$(call layout,flow/cell_slack.tcl),cell_slack,$(LAYOUT_LOGS))

repair-stages: $(CELL_SLACK)
	$(need_run)
	python3 scripts/repair_stages.py $(COMPARE) $(RUN)=$(FLOW),$(RUN_DIR),$(CELL_SLACK) \
		--sdc constraints/func.sdc constraints/shift.sdc constraints/capture.sdc --lef $(DRC_LEFS) \
		--out build/power/stages_$(RUN).txt --rst build/power/stages_$(RUN).rst

# sign-off's power check on the second netlist's layout (make second-layout), through copies of the configuration
# whose files are that layout's
SECOND_SIGNOFF := $(SECOND)/signoff

second-power:
	@mkdir -p $(SECOND_SIGNOFF)
	@sed 's|build/flow/|$(SECOND)/|g' signoff/implementation.toml > $(SECOND_SIGNOFF)/implementation.toml
	@sed 's|"signoff/implementation.toml"|"$(SECOND_SIGNOFF)/implementation.toml"|' $(SIGNOFF_CONFIG) > $(SECOND_SIGNOFF)/dslash_tile.toml
	@grep -q '"$(SECOND_SIGNOFF)/implementation.toml"' $(SECOND_SIGNOFF)/dslash_tile.toml || \
		{ echo "second-power: the configuration copy does not name the second layout's files"; exit 1; }
	@signoff run $(SECOND_SIGNOFF)/dslash_tile.toml --only power -j $(THREADS) --out build/signoff/second > build/signoff/second.log 2>&1; \
	tail -1 build/signoff/second.log; tail -1 build/signoff/second.log | grep -q "^SIGNOFF PARTIAL" || exit 1
	python3 scripts/power_report.py build/signoff/second $(SECOND)/final/dslash_tile.v \
		--sdc constraints/func.sdc constraints/shift.sdc constraints/capture.sdc \
		--out build/power/second/report.txt --rst build/power/second/report.rst

# macro access rates in the power windows of the workload and shift runs, and the macro power that the
# sign-off configurations add for them
MACRO_POWER := build/power/macro
macro-power: $(ACTIVITY_VCD)
	@mkdir -p $(MACRO_POWER)
	@$(call dump_activity,dslash_tile_tb,$(MACRO_POWER)/shift.vcd,shift) $(RTL) $(SRAM_MODELS) $(BENCH_FILES) \
		> $(MACRO_POWER)/shift.log 2>&1 || { tail -5 $(MACRO_POWER)/shift.log; exit 1; }
	@echo "workload:"; python3 scripts/macro_access.py $(ACTIVITY_VCD) --log $(LOGS)/activity.log
	@echo "shift:"; python3 scripts/macro_access.py $(MACRO_POWER)/shift.vcd --log $(MACRO_POWER)/shift.log

# setup margin of a sign-off run's func mode, from its own endpoint tables (setup at SS, hold at FF) and setup path report
SLACK_REPORT = build/slack/$(notdir $(patsubst %/,%,$(RUN_DIR)))

slack-report:
	python3 scripts/slack_report.py $(RUN_DIR) --out $(SLACK_REPORT)/report.txt --rst $(SLACK_REPORT)/report.rst

# the transfers at the ports of the current RTL against release 1.4's in every bench test
# release 1.4's RTL, SRAM models and testbench are taken from its commit, so that each RTL runs with the bench whose
# ID check holds its version; the test cases are this tree's
# both read ID version 0x05, so no difference is accepted (PORT_VERSION names a version field that may differ, as
# RELEASE CURRENT), and every transfer must come in the same cycle as release 1.4's
# PORT_PLANT names a patch that make applies to a copy of the current RTL, to see the comparison fail on a planted change
PORT_COMPARE ?= build/port_compare
PORT_RELEASE := $(PORT_COMPARE)/release_1_4
PORT_TESTS := $(shell git show $(RELEASE_1_4_COMMIT):design.json 2>/dev/null | \
	python3 -c "import json, sys; print(' '.join(arg.removeprefix('+test=') for arg in json.load(sys.stdin)['bench']['plusargs']))")
SRAM_MODELS := models/fakeram_256x128.v models/fakeram_256x64.v
PORT_JOBS ?= 4
PORT_VERSION ?=
PORT_MAX_SHIFT ?= 0
PORT_PLANT ?=
PORT_CURRENT_DUMPS := $(PORT_TESTS:%=$(PORT_COMPARE)/current/%.vcd)
PORT_RELEASE_DUMPS := $(PORT_TESTS:%=$(PORT_RELEASE)/%.vcd)

port-compare:
	@git cat-file -e $(RELEASE_1_4_COMMIT)^{commit} 2>/dev/null || \
		{ echo "port-compare: commit $(RELEASE_1_4_COMMIT) is not in this clone, which needs the history of release 1.4"; exit 1; }
	@rm -rf $(PORT_COMPARE) && mkdir -p $(PORT_COMPARE)/current/source $(PORT_RELEASE)/source
	@git archive $(RELEASE_1_4_COMMIT) design.json rtl models tb | tar -x -C $(PORT_RELEASE)/source
	@cp -r rtl $(PORT_COMPARE)/current/source/
	@$(if $(PORT_PLANT),patch -s -d $(PORT_COMPARE)/current/source -p1 < $(PORT_PLANT) && \
		echo "port-compare: current RTL with the planted change $(PORT_PLANT)")
	@release_files=; \
	for name in $$(python3 -c "import json; d = json.load(open('$(PORT_RELEASE)/source/design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
		$(SRAM_MODELS); do \
		release_files="$$release_files $(PORT_RELEASE)/source/$$name"; \
	done; \
	current_files="$(RTL:%=$(PORT_COMPARE)/current/source/%) $(SRAM_MODELS) $(BENCH_FILES)"; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(PORT_JOBS) port-dumps PORT_RELEASE_FILES="$$release_files" \
		PORT_CURRENT_FILES="$$current_files" || exit 1; \
	echo "port-compare: $(words $(PORT_TESTS)) tests on both RTLs in $$(( $$(date +%s) - start )) s, $(PORT_JOBS) at a time"
	@python3 scripts/port_trace.py --module $(TOP) --scope dslash_tile_tb.dut \
		--header rtl/$(TOP).sv --header $(PORT_RELEASE)/source/rtl/$(TOP).sv \
		--current $(PORT_COMPARE)/current --release $(PORT_RELEASE) --summary $(PORT_COMPARE)/summary.txt \
		$(if $(PORT_VERSION),--version $(PORT_VERSION)) --max-shift $(PORT_MAX_SHIFT) --jobs $(PORT_JOBS) $(PORT_TESTS)

# a simulation that fails still leaves its log, whose missing BENCH PASS the comparison reports
.PHONY: port-dumps
port-dumps: $(PORT_CURRENT_DUMPS) $(PORT_RELEASE_DUMPS)

$(PORT_COMPARE)/current/%.vcd:
	@$(if $(PORT_CURRENT_FILES),,$(error port-dumps runs inside make port-compare, which sets PORT_CURRENT_FILES))
	@-$(call dump_activity,dslash_tile_tb,$@,$*) $(PORT_CURRENT_FILES) > $(@:.vcd=.log) 2>&1

$(PORT_RELEASE)/%.vcd:
	@$(if $(PORT_RELEASE_FILES),,$(error port-dumps runs inside make port-compare, which sets PORT_RELEASE_FILES))
	@-$(call dump_activity,dslash_tile_tb,$@,$*) $(PORT_RELEASE_FILES) > $(@:.vcd=.log) 2>&1

clean-flow:
	rm -rf $(FLOW)

# placed netlist
$(PLACED_NETLIST): $(FLOW)/place.odb flow/netlist.tcl
	@$(call run_stage,$(call layout,flow/netlist.tcl),netlist)

equiv: $(PLACED_NETLIST)
	@$(call run_stage,$(call prove_equivalence,$(FLOW)/synth,$(PLACED_NETLIST),$(FLOW)/equiv),equiv)
	@$(call equivalence_verdicts,$(LOGS)/equiv.log)

# the second equivalence step must refuse a placed netlist in which one register of the output stage has moved to a clock gate
# with another enable, because it alone compares the layout's function with synthesis
EQUIV_FAULT := $(FLOW)/equiv_fault
EQUIV_FAULT_SCOPE := u_output

equiv-fault: $(PLACED_NETLIST)
	@mkdir -p $(EQUIV_FAULT)
	@python3 tests/faults/move_gated_register.py --scope $(EQUIV_FAULT_SCOPE) --moved $(EQUIV_FAULT)/register.txt \
		$(PLACED_NETLIST) $(EQUIV_FAULT)/place.v
	@$(call run_stage,$(call refute_function_step,$(FLOW)/synth,$(EQUIV_FAULT)/place.v,$(EQUIV_FAULT)/work,$(EQUIV_FAULT)/register.txt),equiv-fault)
	@$(call equivalence_verdicts,$(LOGS)/equiv-fault.log)

# the capture cycle: with test_mode high and scan_en low, each register of the placed netlist must take on its group's
# scan clock the next state that the RTL gives it in test mode
CAPTURE_EQUIV := $(FLOW)/capture_equiv

capture-equiv: $(PLACED_NETLIST)
	@$(call run_stage,$(call prove_capture,$(FLOW)/synth,$(PLACED_NETLIST),$(CAPTURE_EQUIV)),capture-equiv)
	@$(call equivalence_verdicts,$(LOGS)/capture-equiv.log)

# the capture check must refuse a placed netlist in which one clock gate of the output stage takes its test enable
# from test_mode, which opens the gate in capture alone, and must name that gate's registers and no others
CAPTURE_FAULT := $(FLOW)/capture_fault

capture-fault: $(PLACED_NETLIST)
	@mkdir -p $(CAPTURE_FAULT)
	@python3 tests/faults/gate_enable_on_test_mode.py --scope $(EQUIV_FAULT_SCOPE) --registers $(CAPTURE_FAULT)/registers.txt \
		$(PLACED_NETLIST) $(CAPTURE_FAULT)/place.v
	@$(call run_stage,$(call refute_capture_step,$(FLOW)/synth,$(CAPTURE_FAULT)/place.v,$(CAPTURE_FAULT)/work,$(CAPTURE_FAULT)/registers.txt),capture-fault)
	@$(call equivalence_verdicts,$(LOGS)/capture-fault.log)
	@$(call capture_differences,$(LOGS)/capture-fault.log)

check-scan: $(PLACED_NETLIST)
	python3 scripts/check_scan.py $(SCAN_CHAIN_FILE) $(PLACED_NETLIST) $(SCAN_CHECK_OPTIONS)

scan-sim: $(PLACED_NETLIST)
	python3 tests/scan/run_scan.py --netlist $(PLACED_NETLIST) --chains $(SCAN_CHAIN_FILE) \
		--build $(FLOW)/scan_sim --simulator "$(call gate_sim,scan_tb)"

# no control output may be unknown after both resets at their minimum lengths
reset-sim:
	@mkdir -p $(FLOW)/reset_sim
	@$(call rtl_sim,reset_tb) $(RTL) models/fakeram_256x128.v models/fakeram_256x64.v tests/reset/reset_tb.sv \
		> $(FLOW)/reset_sim/reset_sim.log 2>&1 || { tail -20 $(FLOW)/reset_sim/reset_sim.log; exit 1; }
	@grep -h "reset_tb:\|reset simulation" $(FLOW)/reset_sim/reset_sim.log | tail -5
	@grep -q "^reset simulation PASS" $(FLOW)/reset_sim/reset_sim.log

# mutant 109 of the draws of releases 1.3 and 1.4 (request_first without its row term) survived, because its extra vector and
# reference loads at rows 1 and 2 of column 0 repeat values that still hold; the probe asserts that hold in every
# lane over the two cycles after each load, in every bench test
BENCH_TESTS := $(shell python3 -c "import json; print(' '.join(arg.split('=')[1] for arg in json.load(open('design.json'))['bench']['plusargs']))")
MUTANT_PROBE := build/mutant_probe

mutant-probe:
	@mkdir -p $(MUTANT_PROBE); status=0; \
	for test in $(BENCH_TESTS); do \
		$(call bench_sim,dslash_tile_tb,$$test,LANE_PROBE_WINDOW=2) $(RTL) models/fakeram_256x128.v models/fakeram_256x64.v \
			$(BENCH_FILES) tests/mutants/lane_probe.sv > $(MUTANT_PROBE)/$$test.log 2>&1 || status=1; \
		checked=$$(grep -h "^lane_probe: .* cycles checked" $(MUTANT_PROBE)/$$test.log | wc -l); \
		moved=$$(grep -c "lane_probe: .* moved" $(MUTANT_PROBE)/$$test.log); \
		grep -q "^BENCH PASS" $(MUTANT_PROBE)/$$test.log && test $$checked -eq 4 && test $$moved -eq 0 || status=1; \
		echo "mutant-probe: $$test, $$checked lanes checked, $$moved moves, $$(tail -1 $(MUTANT_PROBE)/$$test.log)"; \
	done; \
	test $$status -eq 0 && echo "mutant-probe: pass" || { echo "mutant-probe: fail"; exit 1; }

test-model:
	python3 -m pytest -q tests/test_model.py

test-power:
	python3 -m pytest -q tests/power

test-drc:
	python3 -m pytest -q tests/drc

test-slack:
	python3 -m pytest -q tests/slack

test-ports:
	python3 -m pytest -q tests/ports

# sign-off runs: $(call signoff_run,NAME,OPTIONS,VERDICTS)
# the verdict line is read as well as the exit code, because a partial or open run also exits 0
SIGNOFF_CONFIG := signoff/dslash_tile.toml
signoff_run = mkdir -p build/signoff && \
	{ signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(2) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; status=$$?; } ; \
	cat build/signoff/$(1).log && test $$status -eq 0 && tail -n 1 build/signoff/$(1).log | grep -Eq '^SIGNOFF ($(3))( |$$)' || \
	{ echo "$(1): the verdict is not SIGNOFF $(3)"; exit 1; }

early: $(FLOW)/place.odb
	@$(call signoff_run,early,--early $(FLOW)/place.def,PARTIAL)

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function:
	@$(call signoff_run,function,--only $(FUNCTION_CHECKS),PARTIAL|OPEN)

# quickest first, with the mutants last because they take minutes
ci:
	$(MAKE) test-model
	$(MAKE) test-power
	$(MAKE) test-drc
	$(MAKE) mutant-probe
	$(MAKE) test-slack
	$(MAKE) test-ports
	$(MAKE) ci-flow
	$(MAKE) check-scan
	$(MAKE) scan-sim
	$(MAKE) reset-sim
	$(MAKE) equiv
	$(MAKE) equiv-fault
	$(MAKE) capture-equiv
	$(MAKE) capture-fault
	$(MAKE) early
	$(MAKE) function
