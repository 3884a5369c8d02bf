# LAYOUT STAGES
# Each stage reads the database of the one before and saves its own, with a
# DEF beside it for the open tools, so that make restarts from the stage
# whose script or input changed.

LAYOUT_DIR ?= build/layout
FINAL_STAGE ?= 11_eco
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/acu.v)
LAYOUT_SDC ?= $(or $(FUNC_SDC),constraints/acu_func.sdc)
LAYOUT_THREADS ?= $(THREADS)
ROUTE_THREADS ?= 8
SETUP_DIR ?= build/setup
SRAM_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
OPENROAD ?= openroad

PLACED_NETLIST := $(LAYOUT_DIR)/6_detail_place.v

# The constraints leave scan_en and test_mode free under ACU_TEST_PORTS_FREE,
# so that repair buffers scan_en and sees the shift paths. The stages also
# give the data inputs PORT_HOLD_MARGIN of extra hold, which the checks
# leave out.
PORT_HOLD_MARGIN ?= 0.06
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) SETUP_DIR=$(SETUP_DIR) \
	SRAM_LIB_DIR=$(LAYOUT_DIR)/lib LAYOUT_HOOKS=$(LAYOUT_HOOKS) ACU_TEST_PORTS_FREE=1 \
	PLACE_SEED=$(PLACE_SEED) OPENROAD=$(OPENROAD)

# PLACER SEED
# The placer draws its start from this seed. The stamp file holds the
# value and changes only with it, so that another seed places again and
# the same seed does not.
PLACE_SEED ?= 3
PLACE_SEED_STAMP := $(LAYOUT_DIR)/place_seed
$(PLACE_SEED_STAMP): FORCE
	@mkdir -p $(LAYOUT_DIR)
	@echo $(PLACE_SEED) | cmp -s - $@ || echo $(PLACE_SEED) > $@

.PHONY: FORCE
FORCE:
LAYOUT_COMMON = flow/open.tcl flow/cut_resistance.tcl $(LAYOUT_SDC) $(SETUP_DIR)/cells.tcl $(SRAM_LIB_COPIES)
LAYOUT_STAGE = flow/stage.tcl flow/hooks.tcl $(LAYOUT_HOOKS) $(LAYOUT_COMMON)

# Run-time copies of the SRAM Liberty views that state the library's default
# transition on each input that has no limit of its own, so that repair
# holds the data and select inputs to it.
SRAM_LIB_COPIES = $(foreach macro,$(MACROS),$(LAYOUT_DIR)/lib/$(macro)_TT_1p8V_25C.lib)
$(foreach macro,$(MACROS),$(LAYOUT_DIR)/lib/$(macro)_TT_1p8V_25C.lib) &: flow/sram_lib.tcl
	tclsh flow/sram_lib.tcl $(LAYOUT_DIR)/lib $(foreach macro,$(MACROS),$(SRAM_LIB_DIR)/$(macro)_TT_1p8V_25C.lib)

# The tool settings are named in the tool include, which is read after this
# file, so the rules that depend on them expand their inputs late.
.SECONDEXPANSION:

# Runs one stage script with its log, shows the end of the log if the
# stage fails, and counts the cells of its DEF against the approved list.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) ACU_PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) $(LAYOUT) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/$(2).log; exit 1; }
	$(call check_cells,$(LAYOUT_DIR)/$(2).def)
endef

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/pin_plan.tcl flow/acu.pins $(LAYOUT_COMMON) $(LAYOUT_NETLIST)
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,flow/pdn.tcl,2_pdn)

$(LAYOUT_DIR)/3_scan_swap.odb: flow/scan_swap.tcl flow/scan.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_pdn.odb
	$(call layout_stage,flow/scan_swap.tcl,3_scan_swap)

$(LAYOUT_DIR)/4_global_place.odb: flow/global_place.tcl flow/reset_net.tcl flow/hooks.tcl $$(LAYOUT_HOOKS) $(LAYOUT_COMMON) $(PLACE_SEED_STAMP) $(LAYOUT_DIR)/3_scan_swap.odb
	$(call layout_stage,flow/global_place.tcl,4_global_place)

$(LAYOUT_DIR)/5_scan_stitch.odb: flow/scan_stitch.tcl flow/scan.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/4_global_place.odb
	$(call layout_stage,flow/scan_stitch.tcl,5_scan_stitch)

$(LAYOUT_DIR)/6_detail_place.odb: flow/detail_place.tcl flow/spares.tcl flow/reset_tree.tcl flow/reset_net.tcl flow/hooks.tcl $$(LAYOUT_HOOKS) $(LAYOUT_COMMON) $(LAYOUT_DIR)/5_scan_stitch.odb
	$(call layout_stage,flow/detail_place.tcl,6_detail_place)

$(PLACED_NETLIST): $(LAYOUT_DIR)/6_detail_place.odb

$(LAYOUT_DIR)/7_cts.odb: flow/cts.tcl $$(LAYOUT_STAGE) $(LAYOUT_DIR)/6_detail_place.odb
	$(call layout_stage,flow/cts.tcl,7_cts)

# Run-time copies of the SRAM LEFs with a gate area on every input, which
# antenna repair and sign-off read in place of the kit's.
SRAM_LEF_COPIES := $(foreach macro,$(MACROS),$(LAYOUT_DIR)/lef/$(macro).lef)
$(SRAM_LEF_COPIES) &: flow/sram_lef.tcl
	tclsh flow/sram_lef.tcl $(LAYOUT_DIR)/lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

$(LAYOUT_DIR)/8_global_route.odb: flow/global_route.tcl flow/route_layers.tcl $$(LAYOUT_STAGE) $(SRAM_LEF_COPIES) $(LAYOUT_DIR)/7_cts.odb
	$(call layout_stage,flow/global_route.tcl,8_global_route)

$(LAYOUT_DIR)/9_detail_route.odb: private LAYOUT_THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/9_detail_route.odb: flow/detail_route.tcl $$(LAYOUT_STAGE) $(LAYOUT_DIR)/8_global_route.odb
	$(call layout_stage,flow/detail_route.tcl,9_detail_route)

$(LAYOUT_DIR)/10_finish.odb: flow/finish.tcl $$(LAYOUT_STAGE) $(LAYOUT_DIR)/9_detail_route.odb
	$(call layout_stage,flow/finish.tcl,10_finish)

# The ECO stage repairs the finished layout in place of a new run, so it
# reads 10_finish.odb and can be run again on the same input.
$(LAYOUT_DIR)/11_eco.odb: private LAYOUT_THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/11_eco.odb: flow/eco.tcl $$(LAYOUT_STAGE) $(LAYOUT_DIR)/10_finish.odb
	$(call layout_stage,flow/eco.tcl,11_eco)

FINAL_NETLIST := $(LAYOUT_DIR)/$(FINAL_STAGE).v
$(FINAL_NETLIST): $(LAYOUT_DIR)/$(FINAL_STAGE).odb

# GDS
# KLayout streams the final DEF with the full LEF set and fills each cell
# from the kit's GDS.
GDS_FILE := $(LAYOUT_DIR)/acu.gds
$(GDS_FILE): flow/gds.py $(LAYOUT_DIR)/$(FINAL_STAGE).odb
	klayout -zz -r flow/gds.py -rd def_file=$(LAYOUT_DIR)/$(FINAL_STAGE).def -rd gds_file=$@ \
		-rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
		-rd lef_files="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
		-rd cell_gds_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)" \
		> $(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }
	tail -n 2 $(LAYOUT_DIR)/gds.log

.PHONY: floorplan pdn scan_swap global_place scan_stitch place cts global_route detail_route finish eco gds
.PHONY: floorplan_check layout_picture congestion_picture clock_report worst_paths route_overflow reset_cut
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
scan_swap: $(LAYOUT_DIR)/3_scan_swap.odb
global_place: $(LAYOUT_DIR)/4_global_place.odb
scan_stitch: $(LAYOUT_DIR)/5_scan_stitch.odb
place: $(LAYOUT_DIR)/6_detail_place.odb $(PLACED_NETLIST)
cts: $(LAYOUT_DIR)/7_cts.odb
global_route: $(LAYOUT_DIR)/8_global_route.odb
detail_route: $(LAYOUT_DIR)/9_detail_route.odb
finish: $(LAYOUT_DIR)/10_finish.odb
eco: $(LAYOUT_DIR)/11_eco.odb
gds: $(GDS_FILE)

# CHECK
# Holds the placed database, and the synthesized netlist that sized the
# core, to the floorplan and scan targets, and its pins to the pin plan
# (PIN_PLAN, the committed one unless another is named).
CHECK_DB ?= $(LAYOUT_DIR)/6_detail_place.odb
PIN_PLAN ?= flow/acu.pins
floorplan_check: $(CHECK_DB) $(PIN_PLAN) checks/floorplan_check.tcl flow/pin_plan.tcl
	$(LAYOUT_ENV) CHECK_DB=$(CHECK_DB) PIN_PLAN=$(PIN_PLAN) $(LAYOUT) checks/floorplan_check.tcl

# PIN PLAN
# The floorplan places every signal pin from the committed plan in
# flow/acu.pins. This target writes the plan again from a released
# layout's DEF (PIN_PLAN_DEF), and the plan's first lines name that
# release (PIN_PLAN_RELEASE). It is not part of the build.
.PHONY: pin_plan
pin_plan:
	@test -n "$(PIN_PLAN_DEF)" -a -n "$(PIN_PLAN_RELEASE)" \
		|| { echo "pin_plan: set PIN_PLAN_DEF to a released layout's DEF and PIN_PLAN_RELEASE to its release"; exit 1; }
	tclsh flow/pin_plan_generate.tcl $(PIN_PLAN_DEF) $(PIN_PLAN_RELEASE) flow/acu.pins

# CLOCKS
# Skew, insertion delay and the slew at every pin of each clock's tree at
# both corners, on the final database by default, with the latest clk
# branch listed stage by stage. The skew limit is the planned tree's aim
# and the insertion-delay budgets are the specification's (Budgets, clock
# insertion delay). The slew limit is half of the 1.5 ns that the cell
# library allows. Each SRAM clock pin must lie within 0.25 ns of the
# register mean, since a late macro clock takes from the half-cycle paths
# behind its read data.
CLOCK_DB ?= $(LAYOUT_DIR)/$(FINAL_STAGE).odb
CLOCK_MAX_SKEW ?= 0.5
CLOCK_MAX_SLEW ?= 0.75
CLOCK_MAX_MACRO_OFFSET ?= 0.25
CLOCK_MAX_LATENCY_SLOW ?= 6.3
CLOCK_MAX_LATENCY_FAST ?= 2.6
clock_report: $(CLOCK_DB) checks/clock_report.tcl
	$(LAYOUT_ENV) CLOCK_DB=$(CLOCK_DB) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_MAX_SLEW=$(CLOCK_MAX_SLEW) \
		CLOCK_MAX_MACRO_OFFSET=$(CLOCK_MAX_MACRO_OFFSET) \
		CLOCK_MAX_LATENCY_SLOW=$(CLOCK_MAX_LATENCY_SLOW) CLOCK_MAX_LATENCY_FAST=$(CLOCK_MAX_LATENCY_FAST) \
		$(LAYOUT) checks/clock_report.tcl > $(LAYOUT_DIR)/clock_report.log 2>&1 \
		|| { tail -n 40 $(LAYOUT_DIR)/clock_report.log; exit 1; }
	sed -n '/^clock /,$$p' $(LAYOUT_DIR)/clock_report.log

# OVERFLOW
# Global routing must end with no overflow, both in the routes that the
# global route stage hands on, counted from the router's congestion
# markers, and in a fresh global route of the final placement. A missing
# log or count fails the check.
ROUTE_LOG ?= $(LAYOUT_DIR)/8_global_route.log
FRESH_ROUTE_DB ?= $(LAYOUT_DIR)/$(FINAL_STAGE).odb
route_overflow: $(FRESH_ROUTE_DB) flow/fresh_route.tcl flow/route_layers.tcl
	@$(LAYOUT_ENV) FRESH_ROUTE_DB=$(FRESH_ROUTE_DB) $(LAYOUT) flow/fresh_route.tcl > $(LAYOUT_DIR)/fresh_route.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/fresh_route.log; exit 1; }
	@fresh=$$(grep -E '^fresh_route: overflow [0-9]+ tracks' $(LAYOUT_DIR)/fresh_route.log) \
		|| { echo "route_overflow: no fresh route count in $(LAYOUT_DIR)/fresh_route.log"; exit 1; }; \
	echo "$$fresh"; \
	line=$$(grep -E '^global_route: overflow [0-9]+ tracks' $(ROUTE_LOG)) \
		|| { echo "route_overflow: no overflow count in $(ROUTE_LOG)"; exit 1; }; \
	echo "$$line"; \
	tracks=$$(echo "$$line" | sed -E 's/^global_route: overflow ([0-9]+) tracks.*/\1/'); \
	fresh_tracks=$$(echo "$$fresh" | sed -E 's/^fresh_route: overflow ([0-9]+) tracks.*/\1/'); \
	if [ "$$tracks" -ne 0 ] || [ "$$fresh_tracks" -ne 0 ]; then \
	    echo "route_overflow: FAIL, $$tracks tracks handed on, $$fresh_tracks on a fresh route"; exit 1; fi; \
	echo "route_overflow: PASS"

# WORST PATHS
# The few worst setup paths of each group at the slow corner and hold paths
# at the fast one, with their depth in cells, for the run records.
PATHS_DB ?= $(LAYOUT_DIR)/$(FINAL_STAGE).odb
PATHS_COUNT ?= 5
worst_paths: $(PATHS_DB) checks/worst_paths.tcl
	$(LAYOUT_ENV) PATHS_DB=$(PATHS_DB) PATHS_COUNT=$(PATHS_COUNT) \
		PATHS_TREE_BUILT=$(if $(filter %6_detail_place.odb,$(PATHS_DB)),0,1) \
		$(LAYOUT) checks/worst_paths.tcl > $(LAYOUT_DIR)/worst_paths.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/worst_paths.log; exit 1; }
	sed -n '/^group /,$$p' $(LAYOUT_DIR)/worst_paths.log

# RESET CUT
# How far ahead of a clk edge rst_n must fall at ss for the microcode
# write at that edge to be cut: the path through core_running to each
# microcode macro's port 0 select and its port clock gate's enable.
CUT_DB ?= $(LAYOUT_DIR)/$(FINAL_STAGE).odb
CUT_SPEF ?= $(LAYOUT_DIR)/$(FINAL_STAGE)_after/acu_slow.spef
reset_cut: $(CUT_DB) checks/reset_cut.tcl
	$(LAYOUT_ENV) CUT_DB=$(CUT_DB) CUT_SPEF=$(CUT_SPEF) \
		$(LAYOUT) checks/reset_cut.tcl > $(LAYOUT_DIR)/reset_cut.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/reset_cut.log; exit 1; }
	sed -n '/^pin /,$$p' $(LAYOUT_DIR)/reset_cut.log

# PICTURES
# The router's database is not readable by OpenROAD, so the picture is drawn
# from the DEF of a stage.
PICTURE_DEF ?= $(LAYOUT_DIR)/6_detail_place.def
PICTURE_PNG ?= $(LAYOUT_DIR)/acu.png
PICTURE_WIDTH ?= 3000
layout_picture: $(PICTURE_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=$(PICTURE_WIDTH) \
		$(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/picture.log; exit 1; }

# The overflowing gcell edges of the last global route, drawn as markers
# over its cells.
CONGESTION_DEF ?= $(LAYOUT_DIR)/8_global_route.def
CONGESTION_PNG ?= $(LAYOUT_DIR)/congestion.png
congestion_picture: $(CONGESTION_DEF) $(LAYOUT_DIR)/congestion.rpt flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CONGESTION_DEF) PICTURE_PNG=$(CONGESTION_PNG) PICTURE_WIDTH=3000 \
		CONGESTION_REPORT=$(LAYOUT_DIR)/congestion.rpt \
		$(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) flow/congestion_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/picture.log; exit 1; }

# The clk tree from the hub, walked on CLOCK_DB, with each edge coloured by
# its level below the tree's root. The walk's text and log are kept beside
# the picture. The database is no prerequisite, so that a picture of another
# build's layout never reruns a stage there, and the walk fails on a missing
# one.
CLOCK_PICTURE ?= $(LAYOUT_DIR)/clock_tree.png
CLOCK_PICTURE_WIDTH ?= 2400
PYTHON_EXE ?= python3
.PHONY: clock_picture
clock_picture: flow/clock_tree_dump.tcl flow/clock_picture.py
	@mkdir -p $(dir $(CLOCK_PICTURE))
	$(LAYOUT_ENV) CLOCK_DB=$(CLOCK_DB) CLOCK_TREE_DUMP=$(basename $(CLOCK_PICTURE)).txt \
		$(LAYOUT) flow/clock_tree_dump.tcl > $(basename $(CLOCK_PICTURE)).log 2>&1 \
		|| { tail -n 20 $(basename $(CLOCK_PICTURE)).log; exit 1; }
	$(PYTHON_EXE) flow/clock_picture.py $(basename $(CLOCK_PICTURE)).txt $(CLOCK_PICTURE) $(CLOCK_PICTURE_WIDTH)
	@grep '^clock_tree: ' $(basename $(CLOCK_PICTURE)).log

include flow/views.mk
