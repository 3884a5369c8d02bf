# FLOORPLAN TO DETAILED PLACEMENT
# Each stage reads the database of the one before and saves its own, with a
# DEF beside it for the open tools, so that make restarts from the stage
# whose script or input changed.

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/acu.v)
LAYOUT_SDC ?= $(or $(FUNC_SDC),constraints/acu_func.sdc)
LAYOUT_THREADS ?= $(THREADS)
SETUP_DIR ?= build/setup
SRAM_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
OPENROAD ?= openroad

PLACED_NETLIST := $(LAYOUT_DIR)/6_detail_place.v

# The constraints leave scan_en and test_mode free under ACU_TEST_PORTS_FREE,
# so that repair buffers scan_en and sees the shift paths.
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) SETUP_DIR=$(SETUP_DIR) \
	SRAM_LIB_DIR=$(SRAM_LIB_DIR) ACU_TEST_PORTS_FREE=1
LAYOUT_COMMON = flow/open.tcl $(LAYOUT_SDC) $(SETUP_DIR)/cells.tcl

# Runs one stage script with its log, and shows the end of the log if the
# stage fails.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(LAYOUT) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/$(2).log; exit 1; }
endef

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST)
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,flow/pdn.tcl,2_pdn)

$(LAYOUT_DIR)/3_scan_swap.odb: flow/scan_swap.tcl flow/scan.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_pdn.odb
	$(call layout_stage,flow/scan_swap.tcl,3_scan_swap)

$(LAYOUT_DIR)/4_global_place.odb: flow/global_place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_scan_swap.odb
	$(call layout_stage,flow/global_place.tcl,4_global_place)

$(LAYOUT_DIR)/5_scan_stitch.odb: flow/scan_stitch.tcl flow/scan.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/4_global_place.odb
	$(call layout_stage,flow/scan_stitch.tcl,5_scan_stitch)

$(LAYOUT_DIR)/6_detail_place.odb: flow/detail_place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/5_scan_stitch.odb
	$(call layout_stage,flow/detail_place.tcl,6_detail_place)

$(PLACED_NETLIST): $(LAYOUT_DIR)/6_detail_place.odb

.PHONY: floorplan pdn scan_swap global_place scan_stitch place floorplan_check layout_picture
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
scan_swap: $(LAYOUT_DIR)/3_scan_swap.odb
global_place: $(LAYOUT_DIR)/4_global_place.odb
scan_stitch: $(LAYOUT_DIR)/5_scan_stitch.odb
place: $(LAYOUT_DIR)/6_detail_place.odb $(PLACED_NETLIST)

# CHECK
# Holds the placed database, and the synthesized netlist that sized the
# core, to the floorplan and scan targets.
CHECK_DB ?= $(LAYOUT_DIR)/6_detail_place.odb
floorplan_check: $(CHECK_DB) checks/floorplan_check.tcl
	$(LAYOUT_ENV) CHECK_DB=$(CHECK_DB) $(LAYOUT) checks/floorplan_check.tcl

# PICTURE
# The router's database is not readable by OpenROAD, so the picture is drawn
# from the DEF of a stage.
PICTURE_DEF ?= $(LAYOUT_DIR)/6_detail_place.def
PICTURE_PNG ?= $(LAYOUT_DIR)/acu.png
layout_picture: $(PICTURE_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=3000 \
		$(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/picture.log; exit 1; }
