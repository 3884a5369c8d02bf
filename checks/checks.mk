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

# CORE RESET AGAINST THE BRIDGE'S RESULT
# rst_n falls around the edge at which the bridge takes a result, while the
# three result registers are each cleared at once or held past the edge, as
# the reset tree's spread can leave them. The testbench forces registers by
# their RTL names, so it runs on the RTL only.
RESET_SKEW_DIR = $(CHECKS_DIR)/reset_skew
RESET_SKEW_LOG = $(RESET_SKEW_DIR)/reset_skew.log

.PHONY: reset_skew
reset_skew:
	mkdir -p $(RESET_SKEW_DIR)
	{ for macro in $(MACROS); do echo $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$$macro.v; done; \
	  echo tb/kit_cells.sv; \
	  for file in $(RTL_FILES); do echo $$file; done; \
	  echo tb/acu_reset_skew.sv; } > $(RESET_SKEW_DIR)/reset_skew.f
	timeout $(SIM_TIMEOUT) $(call sim_rtl,$(RESET_SKEW_DIR)/reset_skew.f,acu_reset_skew_tb) > $(RESET_SKEW_LOG) 2>&1 \
	    || { grep '^reset_skew:' $(RESET_SKEW_LOG); echo "reset_skew: FAIL, see $(RESET_SKEW_LOG)"; exit 1; }
	grep '^reset_skew:' $(RESET_SKEW_LOG)
	grep '^reset_skew:' $(RESET_SKEW_LOG) | tail -n 1 | grep -q -E '^reset_skew: PASS, [0-9]+ cases$$' \
	    && ! grep -q '^reset_skew: FAIL' $(RESET_SKEW_LOG) \
	    || { echo "reset_skew: FAIL, no PASS line in $(RESET_SKEW_LOG)"; exit 1; }

# BENCH ON A NETLIST
# The testbench's runs on a netlist, with the kit's cell models, in the
# team's simulator, beside sign-off's own gate-level runs.
BENCH_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/acu.v)
BENCH_TESTS   ?= bus
BENCH_DIR      = $(CHECKS_DIR)/bench_$(basename $(notdir $(BENCH_NETLIST)))
BENCH_FILES   ?= model/acu_model.sv tb/acu_tb_pins.sv tb/acu_bench.sv tb/acu_tb.sv
BENCH_INCLUDE ?= tb

.PHONY: bench_netlist
bench_netlist:
	mkdir -p $(BENCH_DIR)
	{ echo -I$(BENCH_INCLUDE); \
	  echo $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v; \
	  echo $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v; \
	  for macro in $(MACROS); do echo $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$$macro.v; done; \
	  echo $(BENCH_NETLIST); \
	  for file in $(BENCH_FILES); do echo $$file; done; } > $(BENCH_DIR)/bench.f
	for test in $(BENCH_TESTS); do \
	    timeout $(SIM_TIMEOUT) $(call sim_gate,$(BENCH_DIR)/bench.f,acu_tb,+test=$$test) > $(BENCH_DIR)/$$test.log 2>&1 \
	        || { echo "bench_netlist: FAIL in $$test, see $(BENCH_DIR)/$$test.log"; exit 1; }; \
	    grep -q '^BENCH PASS$$' $(BENCH_DIR)/$$test.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log \
	        || { echo "bench_netlist: FAIL in $$test, see $(BENCH_DIR)/$$test.log"; exit 1; }; \
	    echo "bench_netlist: $$test PASS"; \
	done

# BENCH AT OTHER SLOT COUNTS
# The testbench's runs from design.json, with the block built at each
# count of BENCH_SLOTS slots a group. The model and the bench take the slot
# count from CONFIG, and the sign-off bench keeps the default count.
BENCH_SLOTS         ?= 6 7 8
BENCH_SLOTS_DIR      = $(CHECKS_DIR)/bench_slots
BENCH_SLOTS_JOBS    ?= 4
# The stall run's counter sweep is the longest run at every size: at 48
# slots it took 567 s with two other runs beside it on an idle machine, and
# passed 600 s in a landing run. A run is stopped after 30 minutes.
BENCH_SLOTS_TIMEOUT ?= 1800

# A run that fails on the released RTL stands in signoff/pending as
# bench_slots:RUN (RUN as the sign-off command names it). Such a run still
# runs and prints its failure, and the check is then open, not passed. A
# row whose run passes at every size fails the check.
BENCH_SLOTS_PENDING ?= signoff/pending
BENCH_SLOTS_KEYS     = $(BENCH_SLOTS_DIR)/pending_keys.txt

.PHONY: bench_slots
bench_slots:
	rm -rf $(BENCH_SLOTS_DIR)
	tclsh checks/bench_slots.tcl design.json tb/kit_cells.sv $(BENCH_SLOTS_DIR) $(BENCH_SLOTS)
	{ grep -o -E '^bench_slots:[^[:space:]]+' $(BENCH_SLOTS_PENDING) || true; } > $(BENCH_SLOTS_KEYS)
	builds=""; \
	for slots in $(BENCH_SLOTS); do \
	    folder=$(BENCH_SLOTS_DIR)/slots_$$slots; \
	    timeout $(SIM_TIMEOUT) $(call sim_compile,$$folder/bench.f,acu_tb,$$folder/obj,2) > $$folder/build.log 2>&1 & \
	    builds="$$builds $$!"; \
	done; \
	status=0; \
	for build in $$builds; do wait $$build || status=1; done; \
	for slots in $(BENCH_SLOTS); do \
	    test -x $(BENCH_SLOTS_DIR)/slots_$$slots/obj/bench \
	        || echo "bench_slots: FAIL, no build at $$slots slots, see $(BENCH_SLOTS_DIR)/slots_$$slots/build.log"; \
	done; \
	exit $$status
	xargs -P $(BENCH_SLOTS_JOBS) -L 1 sh -c 'folder=$(BENCH_SLOTS_DIR)/slots_$$0; \
	    timeout $(BENCH_SLOTS_TIMEOUT) $$folder/obj/bench $$(cat $$folder/run_$$1.args) > $$folder/run_$$1.log 2>&1; \
	    echo $$? > $$folder/run_$$1.status' < $(BENCH_SLOTS_DIR)/runs.txt
	failed=0; open=0; listed_failing=""; \
	while read -r slots index; do \
	    folder=$(BENCH_SLOTS_DIR)/slots_$$slots; \
	    log=$$folder/run_$$index.log; \
	    name=$$(cat $$folder/run_$$index.name); \
	    run="$$slots slots, $$(cat $$folder/run_$$index.args)"; \
	    last=$$(grep -v -E '$(SIM_REPORT_LINES)' $$log | grep . | tail -n 1); \
	    if [ "$$(cat $$folder/run_$$index.status)" = 0 ] && [ "$$last" = "BENCH PASS" ] \
	        && ! grep -q -E 'BENCH FAIL|$(SIM_ERROR_LINES)' $$log; then \
	        echo "bench_slots: $$run: PASS"; \
	    elif grep -q -x -F "bench_slots:$$name" $(BENCH_SLOTS_KEYS); then \
	        echo "bench_slots: $$run: FAIL, listed in $(BENCH_SLOTS_PENDING), see $$log"; \
	        grep -m 3 -E 'ERROR|BENCH FAIL|$(SIM_ERROR_LINES)' $$log; \
	        open=$$((open + 1)); listed_failing="$$listed_failing $$name"; \
	    else \
	        echo "bench_slots: $$run: FAIL, exit $$(cat $$folder/run_$$index.status), see $$log"; \
	        grep -m 3 -E 'ERROR|BENCH FAIL|$(SIM_ERROR_LINES)' $$log; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(BENCH_SLOTS_DIR)/runs.txt; \
	for key in $$(cat $(BENCH_SLOTS_KEYS)); do \
	    case " $$listed_failing " in \
	        *" $${key#bench_slots:} "*) ;; \
	        *) echo "bench_slots: FAIL, $$key stands in $(BENCH_SLOTS_PENDING) but that run passes at every size"; \
	           failed=$$((failed + 1)) ;; \
	    esac; \
	done; \
	if [ $$failed -gt 0 ]; then echo "bench_slots: FAIL, $$failed runs failed"; exit 1; fi; \
	if [ $$open -gt 0 ]; then echo "bench_slots: OPEN, $$open runs fail as $(BENCH_SLOTS_PENDING) lists"; exit 0; fi; \
	echo "bench_slots: PASS, $$(wc -l < $(BENCH_SLOTS_DIR)/runs.txt) runs at $(BENCH_SLOTS) slots a group"

# BENCH IN BOTH SIMULATORS
# The sign-off bench's runs against the compiled mode's runs at the same
# 36 slots from make bench_slots, bench line by bench line: trace words,
# cross-trigger changes, FIGURE lines, errors and the last line. It fails
# on the first difference in a run, on a missing run and on a run without
# its last BENCH line. make ci points BENCH_COMPARE_LOGS at its own run.
BENCH_COMPARE_LOGS  ?= build/signoff/acu/bench
BENCH_COMPARE_SLOTS ?= 6
BENCH_COMPARE_SKIP   = $(SIM_REPORT_LINES)|^SIGNOFF |^%

.PHONY: bench_compare
bench_compare:
	tclsh checks/bench_compare.tcl design.json $(BENCH_COMPARE_LOGS) \
	    $(BENCH_SLOTS_DIR)/slots_$(BENCH_COMPARE_SLOTS) '$(BENCH_COMPARE_SKIP)'

# EXCEPTIONS
# Counts the endpoints that each exception and case analysis covers in the
# two sign-off modes, on the final database unless EXCEPTIONS_DB names
# another. It fails on a name that matches nothing, a bound that reaches a
# path inside one clock or a pin of no register, a check_setup warning that
# no bound explains, and a register path that case analysis removes in one
# mode while the other leaves it untimed. The shift run compares with the
# func run, so the two run in that order.
EXCEPTIONS_DB  ?= $(LAYOUT_DIR)/$(FINAL_STAGE).odb
EXCEPTIONS_DIR ?= $(CHECKS_DIR)/exceptions
EXCEPTIONS_ENV  = LAYOUT_THREADS=$(LAYOUT_THREADS) SRAM_LIB_DIR=$(SRAM_LIB_DIR) SETUP_DIR=$(SETUP_DIR) \
	EXCEPTIONS_DB=$(EXCEPTIONS_DB) EXCEPTIONS_DIR=$(EXCEPTIONS_DIR)

.PHONY: exceptions
exceptions:
	mkdir -p $(EXCEPTIONS_DIR)
	rm -f $(EXCEPTIONS_DIR)/*.timed $(EXCEPTIONS_DIR)/*.removed
	status=0; other=""; \
	for run in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do \
	    mode=$${run%%:*}; \
	    $(EXCEPTIONS_ENV) EXCEPTIONS_MODE=$$mode EXCEPTIONS_OTHER=$$other SDC=$${run#*:} \
	        $(LAYOUT) checks/exceptions.tcl > $(EXCEPTIONS_DIR)/$$mode.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|timed|covered|check_setup|EXCEPTIONS)' $(EXCEPTIONS_DIR)/$$mode.log; \
	    grep -q '^EXCEPTIONS PASS' $(EXCEPTIONS_DIR)/$$mode.log || status=1; \
	    other=$$mode; \
	done; \
	exit $$status

# RESET CROSSINGS INTO THE BRIDGE
# Every register of the bridge and bus halves, and the enable of any clock
# gate that clocks one, is traced back through logic to the registers and
# ports that start its paths. A start that the core reset clears fails the
# check, except into the result registers and the first flop of the
# bridge's copy of the core reset, which sample the core by design. The
# functional case analysis removes the scan paths and the reset bypass.
# RESET_CROSSING_NETLIST names another netlist than the synthesized one,
# which is then no prerequisite. A missing netlist fails the check.
RESET_CROSSING_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/acu.v)
RESET_CROSSING_DIR      = $(CHECKS_DIR)/reset_crossing_$(basename $(notdir $(RESET_CROSSING_NETLIST)))
RESET_CROSSING_LOG      = $(RESET_CROSSING_DIR)/reset_crossing.log
RESET_CROSSING_ENV      = RESET_CROSSING_NETLIST=$(RESET_CROSSING_NETLIST) RESET_CROSSING_SDC=$(FUNC_SDC) \
	RESET_CROSSING_PATHS=$(RESET_CROSSING_DIR)/paths.txt SRAM_LIB_DIR=$(SRAM_LIB_DIR)

.PHONY: reset_crossing
reset_crossing: checks/reset_crossing.tcl $(FUNC_SDC) $(filter $(SYNTH_NETLIST),$(RESET_CROSSING_NETLIST))
	mkdir -p $(RESET_CROSSING_DIR)
	$(RESET_CROSSING_ENV) $(STA) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit checks/reset_crossing.tcl \
	    > $(RESET_CROSSING_LOG) 2>&1 \
	    || { cat $(RESET_CROSSING_LOG); tail -n 1 $(RESET_CROSSING_LOG) | grep -q '^reset_crossing: FAIL' \
	         || echo "reset_crossing: FAIL, see $(RESET_CROSSING_LOG)"; exit 1; }
	cat $(RESET_CROSSING_LOG)
	tail -n 1 $(RESET_CROSSING_LOG) | grep -q '^reset_crossing: PASS, ' \
	    || { echo "reset_crossing: FAIL, no PASS line in $(RESET_CROSSING_LOG)"; exit 1; }

# HOLD BUFFERS
# Counts the buffers of hold repair on the final database, or on HOLD_DB,
# by what they pad: probe_data inputs, other inputs, or paths between
# registers. The database is not a prerequisite, so that the target reads
# another build's folder without rebuilding it. A missing database fails
# the target.
HOLD_DB  ?= $(LAYOUT_DIR)/$(FINAL_STAGE).odb
HOLD_LOG  = $(CHECKS_DIR)/hold_buffers_$(basename $(notdir $(HOLD_DB))).log

.PHONY: hold_buffers
hold_buffers: checks/hold_buffers.tcl
	mkdir -p $(CHECKS_DIR)
	HOLD_DB=$(HOLD_DB) $(LAYOUT) checks/hold_buffers.tcl > $(HOLD_LOG) 2>&1 \
	    || { tail -n 5 $(HOLD_LOG); exit 1; }
	grep '^hold_buffers:' $(HOLD_LOG)

# SPAWN UNIT AGAINST AN EARLIER RELEASE
# Proves that the S(N) registers of the spawn unit follow those of release
# 1.3 in every cycle. The clock gate cell is taken as an AND of clock and
# enables on both sides, which is enough, since both use it alike.
SPAWN_BASE ?= 640f8e7

.PHONY: spawn_equiv
spawn_equiv: checks/spawn_equiv.ys rtl/acu_spawn.sv
	rm -rf build/spawn_equiv
	mkdir -p build/spawn_equiv
	git show $(SPAWN_BASE):rtl/acu_spawn.sv | sed 's/^module acu_spawn /module acu_spawn_base /' \
	    > build/spawn_equiv/acu_spawn_base.sv
	grep -q '^module acu_spawn_base ' build/spawn_equiv/acu_spawn_base.sv
	printf 'module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);\n  assign GCLK = CLK & (GATE | SCE);\nendmodule\n' \
	    > build/spawn_equiv/clock_gate_cell.sv
	yosys -q -l build/spawn_equiv/equiv.log -s checks/spawn_equiv.ys
	grep -E 'are proven and 0 are unproven' build/spawn_equiv/equiv.log
