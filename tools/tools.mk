# tool commands; every other make file and script reaches them only through these variables

THREADS ?= 4

SYNTH_TCL   = gatesyn
PNR         = laypnr -no_splash -threads $(THREADS) -exit
PNR_LOG     = -log
SIM         = poppy sim
SIM_VERILATE = poppy verilate
EQUIV       = eqcheck --config
