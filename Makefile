SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4

# SOURCES
RTL_FILES := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
             $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC  := constraints/acu_func.sdc
SHIFT_SDC := constraints/acu_shift.sdc
MACROS    := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# BUILD FOLDERS
SETUP_DIR      := build/setup
SYNTH_DIR      := build/synth
APPROVED_CELLS := $(SETUP_DIR)/approved_cells.txt
BANNED_CELLS   := $(SETUP_DIR)/banned_cells.txt
CELL_LISTS     := $(SETUP_DIR)/cells.tcl
SYNTH_NETLIST  := $(SYNTH_DIR)/acu.v

# Counts the instances of a netlist or DEF outside the approved list.
check_cells = tclsh checks/approved_cells.tcl $(APPROVED_CELLS) $(1) $(MACROS)

.PHONY: all setup synth equiv check-cells-synth

all: synth

# LAYOUT
# The floorplan, placement and later stages come from flow/flow.mk, which
# sets PLACED_NETLIST to the last netlist that the layout writes. It is
# read ahead of the tool rules, which name that netlist.
include flow/flow.mk
include checks/checks.mk
include checks/sram_slew.mk
include checks/growth.mk
include flow/power.mk

include tools/tools.mk

# SETUP
setup: $(APPROVED_CELLS)

$(APPROVED_CELLS) $(BANNED_CELLS) $(CELL_LISTS) &: flow/setup.tcl
	tclsh flow/setup.tcl $(SETUP_DIR)

# SYNTHESIS
synth: $(SYNTH_NETLIST) check-cells-synth

check-cells-synth: $(SYNTH_NETLIST) $(APPROVED_CELLS)
	$(call check_cells,$(SYNTH_NETLIST))

# EQUIVALENCE
equiv: equiv-synth $(if $(PLACED_NETLIST),equiv-placed)

# LANDING CHECKS
# The function checks, the core reset against the bridge's result
# registers, the bench at 36, 42 and 48 slots in the compiled mode with its
# 36-slot runs held to the sign-off bench's, the reset-domain crossings
# into the bus bridge on the synthesized netlist, then the flow through
# detailed placement with its equivalence proof, the early constraint run
# on the placed DEF and the floorplan check.
SIGNOFF_CONFIG := signoff/acu.toml

.PHONY: ci ci-function ci-layout early

ci: ci-function reset_skew bench_slots bench_compare reset_crossing ci-layout
ci: BENCH_COMPARE_LOGS = build/signoff/function/bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

ci-layout: place equiv floorplan_check early

early: $(LAYOUT_DIR)/6_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/6_detail_place.def -j $(THREADS) --out build/signoff/early

# SIGN-OFF
# Rebuilds the layout to GDS with its hand-off views, runs the sign-off
# command, then the project's own checks on the final layout: the scan
# shift through every chain, the four-state reset run, the core reset
# against the bridge's result registers on the RTL, the testbench's bus,
# latency and cross-trigger runs on the routed netlist, every testbench run
# with six, seven and eight slots a group in the compiled mode and the
# six-slot runs against the sign-off bench's, clock skew,
# insertion delay and clock-pin slew, global-route overflow, the floorplan
# and scan targets, the slew at the SRAM inputs, the timing exceptions'
# counts, the reset-domain crossings into the bus bridge, and the views
# against sign-off. Every run and check goes ahead, and the target fails if
# any failed.
OWN_CHECKS := scan_shift xprop reset_skew bench_netlist bench_slots bench_compare clock_report sram_pin_slew route_overflow floorplan_check exceptions reset_crossing views_check

# The layout repeats exactly only at a fixed thread count, so the sign-off
# command's own jobs are set apart from THREADS.
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: signoff own_checks

own_checks:
	mkdir -p $(CHECKS_DIR)
	failed=""; open=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FINAL_NETLIST) XPROP_NETLIST=$(FINAL_NETLIST) \
	        BENCH_NETLIST=$(FINAL_NETLIST) RESET_CROSSING_NETLIST=$(FINAL_NETLIST) \
	        BENCH_TESTS="bus latency xtrig" > $(CHECKS_DIR)/$$check.out 2>&1 \
	        || failed="$$failed $$check"; \
	    cat $(CHECKS_DIR)/$$check.out; \
	    grep -q -E "^$$check: OPEN" $(CHECKS_DIR)/$$check.out && open="$$open $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "own checks open:$$open (signoff/pending); the others passed"; exit 0; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# An open item (SIGNOFF OPEN, or an own check that prints OPEN) exits 0 as
# the sign-off command does, and the last line says that it is open.
signoff: views synth
	mkdir -p $(CHECKS_DIR)
	failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) | tee $(CHECKS_DIR)/signoff.out; \
	[ $${PIPESTATUS[0]} = 0 ] || failed="$$failed acu"; \
	$(MAKE) --no-print-directory own_checks | tee $(CHECKS_DIR)/own_checks.out; \
	[ $${PIPESTATUS[0]} = 0 ] || failed="$$failed own_checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	if ! tail -n 1 $(CHECKS_DIR)/signoff.out | grep -q '^SIGNOFF PASS' \
	    || grep -q '^own checks open' $(CHECKS_DIR)/own_checks.out; then \
	    echo "signoff: open items remain (signoff/pending): $$(tail -n 1 $(CHECKS_DIR)/signoff.out); $$(tail -n 1 $(CHECKS_DIR)/own_checks.out)"; \
	    exit 0; \
	fi; \
	echo "signoff: the sign-off command and every own check passed"
