# HAND-OFF VIEWS
# GDS, abstract LEF, the routed netlist, its parasitics at both extraction
# corners, and for each corner a Liberty timing model and a standalone SDC.
# The SDC is generated from the functional constraints as they stand, with
# scan held off as the top level sees it, and with the clock arrivals that
# the sign-off command's at_mean_arrival measures written in as numbers.
VIEWS_DIR ?= build/views
VIEW_ENV = LAYOUT_DIR=$(LAYOUT_DIR) FINAL_STAGE=$(FINAL_STAGE) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC=$(LAYOUT_SDC) \
	SRAM_LIB_DIR=$(SRAM_LIB_DIR) VIEWS_DIR=$(VIEWS_DIR)
VIEW_SCRIPTS := flow/views.tcl flow/views_parasitics.tcl flow/cut_resistance.tcl flow/standalone_sdc.tcl
VIEW_CORNERS := slow fast
STA ?= sta

.PHONY: views views_check views_model pin_table

views: $(LAYOUT_DIR)/$(FINAL_STAGE).odb $(GDS_FILE) $(LAYOUT_SDC) $(VIEW_SCRIPTS)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) flow/views_parasitics.tcl \
	    > $(VIEWS_DIR)/views_parasitics.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/views_parasitics.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	    $(VIEW_ENV) VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
	        || { tail -n 20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	    test -s $(VIEWS_DIR)/acu_$$corner.lib -a -s $(VIEWS_DIR)/acu_$$corner.sdc \
	        || { echo "views: no model or SDC for $$corner"; exit 1; }; \
	done
	test -s $(VIEWS_DIR)/acu.lef || { echo "views: no LEF"; exit 1; }
	cp $(GDS_FILE) $(VIEWS_DIR)/acu.gds
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/acu.v
	grep -h '^views:' $(VIEWS_DIR)/views_*.log
	ls $(VIEWS_DIR)

# CHECKS
# The standalone SDC read back per corner with the netlist and parasitics
# (no unmatched name, no unconstrained endpoint, port-path slack within
# READBACK_TOLERANCE_PS of the sign-off run in VIEWS_SIGNOFF_DIR), the pins
# of every view against the netlist, and the LEF against the layout and
# the planned die. Every check runs, and the target fails if any failed.
# The router's timer measures the arrivals that the SDC carries, and the
# tolerance leaves room for its few picoseconds against OpenSTA's.
VIEWS_SIGNOFF_DIR ?= build/signoff/acu
READBACK_TOLERANCE_PS ?= 5
VIEWS_DIE ?= 4716.38 1199.52 # the frozen outline, in um

views_check:
	failed=""; \
	for corner in $(VIEW_CORNERS); do \
	    log=$(VIEWS_DIR)/readback_$$corner.log; \
	    VIEW_CORNER=$$corner READBACK_SDC=$(VIEWS_DIR)/acu_$$corner.sdc READBACK_NETLIST=$(VIEWS_DIR)/acu.v \
	        READBACK_SPEF=$(VIEWS_DIR)/acu_$$corner.spef READBACK_SIGNOFF=$(VIEWS_SIGNOFF_DIR) \
	        READBACK_SOURCES=$(LAYOUT_DIR)/$(FINAL_STAGE).def READBACK_TOLERANCE_PS=$(READBACK_TOLERANCE_PS) \
	        SRAM_LIB_DIR=$(SRAM_LIB_DIR) \
	        $(STA) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit checks/views_readback.tcl > $$log 2>&1; \
	    grep '^readback:' $$log || tail -n 5 $$log; \
	    grep -q '^readback: PASS' $$log || failed="$$failed readback_$$corner"; \
	done; \
	tclsh checks/views_pins.tcl -lef $(VIEWS_DIR)/acu.lef -netlist $(VIEWS_DIR)/acu.v \
	    $(foreach corner,$(VIEW_CORNERS),-liberty $(VIEWS_DIR)/acu_$(corner).lib -sdc $(VIEWS_DIR)/acu_$(corner).sdc) \
	    > $(VIEWS_DIR)/pins.log 2>&1; \
	cat $(VIEWS_DIR)/pins.log; \
	grep -q '^pins: PASS' $(VIEWS_DIR)/pins.log || failed="$$failed pins"; \
	tclsh checks/views_lef.tcl $(VIEWS_DIR)/acu.lef $(LAYOUT_DIR)/$(FINAL_STAGE).def $(VIEWS_DIE) > $(VIEWS_DIR)/lef.log 2>&1; \
	cat $(VIEWS_DIR)/lef.log; \
	grep -q '^lef: PASS$$' $(VIEWS_DIR)/lef.log || failed="$$failed lef"; \
	if [ -n "$$failed" ]; then echo "views_check: FAIL:$$failed"; exit 1; fi; \
	echo "views_check: PASS"

# TIMING MODEL AGAINST THE NETLIST
# Port slack of the routed netlist and of the timing model in a wrapper,
# under the same standalone SDC, at each corner. It prints the differences
# for the run record and judges nothing.
MODEL_DIR ?= $(VIEWS_DIR)/model

views_model:
	mkdir -p $(MODEL_DIR)
	for corner in $(VIEW_CORNERS); do \
	    for side in netlist model; do \
	        VIEW_CORNER=$$corner MODEL_SIDE=$$side VIEWS_DIR=$(VIEWS_DIR) MODEL_DIR=$(MODEL_DIR) SRAM_LIB_DIR=$(SRAM_LIB_DIR) \
	            $(STA) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit checks/views_model.tcl \
	            > $(MODEL_DIR)/$${side}_$$corner.log 2>&1; \
	        grep -q '^model: .* port slacks' $(MODEL_DIR)/$${side}_$$corner.log \
	            || { tail -n 10 $(MODEL_DIR)/$${side}_$$corner.log; exit 1; }; \
	    done; \
	    cat $(MODEL_DIR)/compare_$$corner.txt; \
	done

# PIN TABLE
# The pin table of the integration notes, from the LEF of the views.
pin_table:
	tclsh flow/pin_table.tcl $(VIEWS_DIR)/acu.lef
