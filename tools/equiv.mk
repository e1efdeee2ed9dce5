EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT,$(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*))) \
	$(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram_256x64.lib

# the RTL ties the scan outputs low, and the layout drives them from the chains through test_mode, so they leave
# every step, the capture steps included; the scan simulation checks what they carry
EQUIV_REMOVED_PORTS := scan_out

# reference of the RTL in the working folder: $(call equivalence_reference,WORK)
equivalence_reference = $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	--findings $(1)/inputs/reference.findings -o $(1)/inputs/reference.v $(RTL)

# equivalence of the placed netlist with the RTL: $(call prove_equivalence,SYNTH_DIR,PLACED_NETLIST,WORK_DIR)
# the checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder of WORK_DIR with its inputs one folder below
prove_equivalence = ( \
	work=$$(realpath -m $(3)) && rm -rf $$work && mkdir -p $$work/inputs && \
	$(call equivalence_reference,$$work) && \
	python3 tools/equiv_job.py --job synthesis --job function --job placed \
		--synthesis $(1)/$(TOP).v --stages $(1)/stages --placed $(2) \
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

# the capture cycle, test_mode high and scan_en low: the RTL against synthesis, and synthesis against the capture view
# of the placed netlist, in which each group clock multiplexer passes its root clock: $(call prove_capture,SYNTH_DIR,PLACED_NETLIST,WORK_DIR)
prove_capture = ( \
	work=$$(realpath -m $(3)) && rm -rf $$work && mkdir -p $$work/inputs && \
	$(call equivalence_reference,$$work) && \
	python3 tools/equiv_job.py --job capture_synthesis --job capture \
		--synthesis $(1)/$(TOP).v --stages $(1)/stages --placed $(2) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(THREADS) $$work $(EQUIV_LIBS) && \
	cd $$work && \
	$(EQUIV) --config capture_synthesis.yaml && \
	$(EQUIV) --config capture.yaml )

# the second capture step alone, on a placed netlist with a planted fault: $(call refute_capture_step,SYNTH_DIR,PLACED_NETLIST,WORK_DIR,REGISTER_FILE)
# it passes only on the checker's own non-equivalence, with the registers that differ exactly those of REGISTER_FILE
refute_capture_step = ( \
	registers=$$(realpath $(4)) && work=$$(realpath -m $(3)) && rm -rf $$work && mkdir -p $$work/inputs && \
	python3 tools/equiv_job.py --job capture --synthesis $(1)/$(TOP).v --placed $(2) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(THREADS) $$work $(EQUIV_LIBS) || exit 1; \
	status=0; ( cd $$work && $(EQUIV) --config capture.yaml ) || status=$$?; \
	test $$status -eq 1 && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $$work/capture.log && \
		python3 tools/equiv_differences.py $$work/capture.json $$registers || \
		{ echo "refute_capture_step: the checker ended with exit $$status, not with a difference at exactly the registers of $(4)"; exit 1; } )

# differences that a log of refute_capture_step lists
capture_differences = grep -h "^equiv_differences:" $(1)
