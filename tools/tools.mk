THREADS ?= 8

# synthesis, layout, simulation and equivalence commands
SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -exit
SIM := poppy
EQUIV := eqcheck

SYNTH_SCRIPT := tools/synth.tcl

# synthesis run, priced for power by the port activity in a dump: $(call synthesize,OUT_DIR,SDC,SOURCES,ACTIVITY_VCD)
synthesize = ACTIVITY_VCD=$(4) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3)

# summary line of a synthesis log: cells, registers, area and the estimated clock margin
synthesis_summary = grep -h "FLOW-040" $(1)

# layout stage run: $(call layout,SCRIPT)
layout = $(PNR) $(1)

# messages that stop the CI flow: a constraint that matches nothing, an SDC line that failed,
# a timing check that is not clean, an illegal placement or an open supply
FAIL_MESSAGES := STA-0366|STA-0349|STA-0350|STA-0351|STA-0352|STA-0471|SDC-002|not found\.|does nothing|unconstrained endpoints|^\[ERROR|^Error

# gate-level simulation of a netlist with the kit's cell models: $(call gate_sim,TOP)
gate_sim = $(SIM) sim -nospecify --top $(1) --seed 1 --threads 4

# four-state simulation of the RTL with the kit's cell models for the cells it instantiates: $(call rtl_sim,TOP)
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
rtl_sim = $(SIM) sim --top $(1) --seed 1 $(addprefix -v ,$(KIT_MODELS))

# dump of a bench test for the activity of the ports: $(call dump_activity,TOP,VCD,TEST)
dump_activity = $(call rtl_sim,$(1)) --timescale 1ns/1ps -vcd $(2) +test=$(3) +period_ns=$(BENCH_PERIOD_NS)

# a bench test of the RTL with a macro defined: $(call bench_sim,TOP,TEST,DEFINE)
bench_sim = $(call rtl_sim,$(1)) --timescale 1ns/1ps -D$(3) +test=$(2) +period_ns=$(BENCH_PERIOD_NS)
