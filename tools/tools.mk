# tool commands; every other make file and script reaches them only through these variables

THREADS ?= 4

SYNTH_TCL   = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTHESIZE  = $(SYNTH_TCL) $(SYNTH_SCRIPT)
PNR         = laypnr -no_splash -threads $(THREADS) -exit
PNR_LOG     = -log
SIM         = poppy sim
SIM_VERILATE = poppy verilate
EQUIV       = eqcheck --config
EQUIVALENCE = tools/equiv.sh

# simulator options that the project's check scripts take from the environment
SIM_TOP     = --top
SIM_NETLIST = -nospecify
export FLOW_HOOKS = tools/hooks
FLOW_HOOK_FILES = $(wildcard $(FLOW_HOOKS)/*.tcl)
BENCH_SIM   = poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4
# the bench on netlists: unknown start values drawn at run time, the options of a random start, which
# take the seed last, and those of a start from all ones
BENCH_NETLIST = --x-initial unique --x-assign unique
BENCH_START = +verilator+rand+reset+2 +verilator+seed+
BENCH_ONES  = +verilator+rand+reset+1
