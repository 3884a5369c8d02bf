# OWN SIGN-OFF SIMULATIONS
# The simulator command lines come from tools/sim.mk.
include tools/sim.mk

CHECKS_DIR  ?= build/checks
SIM_TIMEOUT ?= 900

.PHONY: scan_shift xprop xprop_rtl xprop_netlist

# SCAN SHIFT
# SCAN_NETLIST may be any netlist with stitched chains. The chain list that
# the stitch step writes beside it gives the expected lengths. With
# SCAN_CHAINS set empty, the lengths are traced in the netlist instead.
# The netlists are not prerequisites, because naming them would rebuild the
# layout. A missing netlist fails the check. The kit's SRAM models print
# every access, and shift must make none.
SCAN_NETLIST ?= $(or $(PLACED_NETLIST),build/layout/6_detail_place.v)
SCAN_CHAINS  ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_DIR      = $(CHECKS_DIR)/scan_shift_$(basename $(notdir $(SCAN_NETLIST)))

scan_shift:
	tclsh checks/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_DIR) $(SCAN_CHAINS)
	timeout $(SIM_TIMEOUT) $(call sim_gate,$(SCAN_DIR)/scan_shift.f,scan_shift_tb,$$(cat $(SCAN_DIR)/scan_shift.args)) \
	    > $(SCAN_DIR)/scan_shift.log 2>&1 \
	    || { grep '^scan_shift:' $(SCAN_DIR)/scan_shift.log; echo "scan_shift: FAIL, see $(SCAN_DIR)/scan_shift.log"; exit 1; }
	grep '^scan_shift:' $(SCAN_DIR)/scan_shift.log
	grep -q '^scan_shift: PASS, 8 chains$$' $(SCAN_DIR)/scan_shift.log
	if grep -m 3 -E ' (Reading|Writing) ' $(SCAN_DIR)/scan_shift.log; then \
	    echo "scan_shift: FAIL, an SRAM was accessed in shift"; exit 1; fi

# FOUR-STATE RESET
# The same testbench runs on the RTL and on a netlist. XPROP_RTL may name
# a modified copy of the RTL.
XPROP_RTL     ?= $(RTL_FILES)
XPROP_NETLIST ?= $(or $(PLACED_NETLIST),build/layout/6_detail_place.v)
XPROP_RTL_DIR     = $(CHECKS_DIR)/xprop_rtl
XPROP_NETLIST_DIR = $(CHECKS_DIR)/xprop_$(basename $(notdir $(XPROP_NETLIST)))

# Runs the testbench on the file list in folder $(1) with simulator call $(2).
define xprop_run
	timeout $(SIM_TIMEOUT) $(call $(2),$(1)/xprop.f,xprop_tb) > $(1)/xprop.log 2>&1 \
	    || { grep '^xprop:' $(1)/xprop.log; echo "xprop: FAIL, see $(1)/xprop.log"; exit 1; }
	grep '^xprop:' $(1)/xprop.log
	grep -q '^xprop: PASS$$' $(1)/xprop.log
endef

xprop: xprop_rtl xprop_netlist

xprop_rtl: $(XPROP_RTL)
	tclsh checks/xprop.tcl $(XPROP_RTL_DIR) $(XPROP_RTL)
	$(call xprop_run,$(XPROP_RTL_DIR),sim_rtl)

xprop_netlist:
	tclsh checks/xprop.tcl $(XPROP_NETLIST_DIR) $(XPROP_NETLIST)
	$(call xprop_run,$(XPROP_NETLIST_DIR),sim_gate)
