# TOOLS
SYNTH  := gatesyn
LAYOUT := laypnr -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_HOOKS := tools/layout_hooks.tcl
SIM    := poppy
EQUIV  := eqcheck

KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIBS := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
             $(KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
             $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# SYNTHESIS
# The run starts from an empty folder, so that no stage of an older run
# can guide the equivalence check. The second reference lacks the scan
# outputs, for netlists that carry the chains.
$(SYNTH_NETLIST): tools/synth.tcl $(CELL_LISTS) $(FUNC_SDC) $(RTL_FILES)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(CELL_LISTS) $(FUNC_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH) ref --top acu $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    -o $(SYNTH_DIR)/reference/reference_noscan.v $(RTL_FILES) \
	    >> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/acu_cells.txt

# EQUIVALENCE
equiv-synth: $(SYNTH_NETLIST)
	tclsh tools/equiv.tcl synth $(SYNTH_DIR) $(SYNTH_NETLIST)

equiv-placed: $(SYNTH_NETLIST) $(PLACED_NETLIST)
	tclsh tools/equiv.tcl placed $(SYNTH_DIR) $(PLACED_NETLIST)

.PHONY: equiv-synth equiv-placed

# CELLS PER UNIT
# Each unit is synthesized alone as its own top, for its clock, with the
# approved list and the slow corner. Paths through a unit's ports have no
# delay there and are built for area, so the units do not add up to the
# flat netlist. UNIT_RTL_DIR points at another release's RTL for a
# comparison.
UNIT_RTL_DIR ?= rtl
UNIT_DIR     ?= $(SYNTH_DIR)/units
UNITS        := acu_probe acu_predicates acu_spawn acu_alloc acu_group acu_report acu_regs acu_ahb

.PHONY: unit_cells
unit_cells: $(BANNED_CELLS)
	rm -rf $(UNIT_DIR)
	mkdir -p $(UNIT_DIR)
	printf 'create_clock -name clk -period 13.333 [get_ports -quiet clk]\ncreate_clock -name hclk -period 20 [get_ports -quiet hclk]\n' \
	    > $(UNIT_DIR)/unit.sdc
	for unit in $(UNITS); do \
	    $(SYNTH) --top $$unit --sdc $(UNIT_DIR)/unit.sdc $(addprefix --lib ,$(SLOW_LIBS)) \
	        --lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	        $$(cut -f1 $(BANNED_CELLS) | sed 's/^/--dont-use /') --same-polarity --threads $(THREADS) \
	        -o $(UNIT_DIR)/$$unit.v $(sort $(wildcard $(UNIT_RTL_DIR)/*.sv)) > $(UNIT_DIR)/$$unit.log 2>&1 \
	        || { tail -n 20 $(UNIT_DIR)/$$unit.log; exit 1; }; \
	done
	tclsh checks/unit_cells.tcl $(UNIT_DIR) $(UNITS)
