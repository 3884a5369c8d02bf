# SIMULATION
# Four-state runs that start from X, on one seed. The kit's cell models are
# read in their functional form, and netlists run with their timing paths
# and checks left out.
SIM_THREADS ?= 2
SIM_OPTIONS  = --seed 1 --threads $(SIM_THREADS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=

# $(call sim_rtl,FILE_LIST,TOP,PLUSARGS) and the same for netlists
sim_rtl  = $(SIM) sim -f $(1) --top $(2) $(SIM_OPTIONS) $(3)
sim_gate = $(SIM) sim -f $(1) --top $(2) $(SIM_OPTIONS) -nospecify $(3)
