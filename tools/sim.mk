# SIMULATION
# Four-state runs that start from X, on one seed. The kit's cell models are
# read in their functional form, and netlists run with their timing paths
# and checks left out.
SIM_THREADS ?= 2
SIM_OPTIONS  = --seed 1 --threads $(SIM_THREADS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=

# $(call sim_rtl,FILE_LIST,TOP,PLUSARGS) and the same for netlists
sim_rtl  = $(SIM) sim -f $(1) --top $(2) $(SIM_OPTIONS) $(3)
sim_gate = $(SIM) sim -f $(1) --top $(2) $(SIM_OPTIONS) -nospecify $(3)

# COMPILED BENCH
# The compiled mode takes the sign-off bench's build options, so a run
# starts from the same register values as there.
SIM_COMPILE_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique

# $(call sim_compile,FILE_LIST,TOP,BUILD_DIR,JOBS) builds BUILD_DIR/bench
sim_compile = $(SIM) verilate $(SIM_COMPILE_OPTIONS) -f $(1) --top-module $(2) --Mdir $(3) -o bench -j $(4)

# A compiled run ends with the simulator's report lines, which start with
# a dash, and reports $error, $fatal and failed assertions as below.
SIM_REPORT_LINES = ^-[[:space:]]
SIM_ERROR_LINES  = %Error|%Fatal|Assertion failed

# DUMPS
# The simulator names the top module as the first scope of a dump, so
# $(call sim_vcd_scope,TOP/INSTANCE) is the path of INSTANCE there.
sim_vcd_scope = $(1)
