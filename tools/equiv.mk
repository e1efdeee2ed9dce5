EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT,$(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*))) \
	$(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram_256x64.lib

# the RTL ties the scan outputs low, and the layout drives them from the chains
EQUIV_REMOVED_PORTS := scan_out

# equivalence of the placed netlist with the RTL: $(call prove_equivalence,SYNTH_DIR,PLACED_NETLIST,WORK_DIR)
# the checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder of WORK_DIR with its inputs one folder below
prove_equivalence = ( \
	work=$$(realpath -m $(3)) && rm -rf $$work && mkdir -p $$work/inputs && \
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		--findings $$work/inputs/reference.findings -o $$work/inputs/reference.v $(RTL) && \
	python3 tools/equiv_job.py --synthesis $(1)/$(TOP).v --stages $(1)/stages --placed $(2) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(THREADS) $$work $(EQUIV_LIBS) && \
	cd $$work && \
	$(EQUIV) --config synthesis.yaml && \
	$(EQUIV) --config function.yaml && \
	$(EQUIV) --config placed.yaml )

# verdict lines of a log of prove_equivalence
equivalence_verdicts = grep -h "Verdict" $(1)

# the second step alone, on a placed netlist with a planted fault: $(call refute_function_step,SYNTH_DIR,PLACED_NETLIST,WORK_DIR,REGISTER_FILE)
# it passes only on the checker's own non-equivalence (exit 1 and its verdict line) with every difference at the
# register named in REGISTER_FILE, so that a pass, no answer within the budget, a refused input or a crash fails
refute_function_step = ( \
	register=$$(cat $(4)) && work=$$(realpath -m $(3)) && rm -rf $$work && mkdir -p $$work/inputs && \
	python3 tools/equiv_job.py --job function --synthesis $(1)/$(TOP).v --placed $(2) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(THREADS) $$work $(EQUIV_LIBS) && \
	cd $$work || exit 1; \
	status=0; $(EQUIV) --config function.yaml || status=$$?; \
	grep -h "Found difference for PO" function.log > differences.txt; \
	test $$status -eq 1 && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" function.log && \
		test -s differences.txt && ! grep -v -F "PO: $$register:" differences.txt || \
		{ echo "refute_function_step: the checker ended with exit $$status, not with a difference at $$register alone"; exit 1; } )
