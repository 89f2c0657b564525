# Simulator used by the netlist checks

SIM_THREADS ?= 4
export SIM_THREADS
export SIM_RUN := $(CURDIR)/tools/sim_run.sh
