# CROSS-TRIGGER PULSE HOLD
# Release 1.2 is the final database of release 1.1 with each cross-trigger
# pulse held for four cycles, changed in the metal layers with the spare
# cells that 1.1 placed. The RTL, model and testbench change is one patch,
# applied to a copy under build/, so that release 1.1 still builds from its
# own files.
XTRIG_PATCH     := eco/xtrig.patch
XTRIG_DIR       := build/xtrig
XTRIG_SRC       := $(XTRIG_DIR)/src
XTRIG_BASE      ?= build/layout
XTRIG_LAYOUT    := $(XTRIG_DIR)/layout
XTRIG_STAGE     := 12_xtrig
XTRIG_DB        := $(XTRIG_LAYOUT)/$(XTRIG_STAGE).odb
XTRIG_NETLIST   := $(XTRIG_LAYOUT)/$(XTRIG_STAGE).v
XTRIG_SYNTH_DIR := $(XTRIG_DIR)/synth
XTRIG_SYNTH_NETLIST := $(XTRIG_SYNTH_DIR)/acu.v
XTRIG_CONFIG    := signoff/acu_xtrig.toml

# The new unit, whose registers and gates the ECO builds from spares, is
# synthesized alone in the cells of one spare set (flow/spares.tcl) at
# their smallest drive.
XTRIG_CONE_TOP  := acu_xtrig_hold
XTRIG_CONE      := $(XTRIG_DIR)/cone/$(XTRIG_CONE_TOP).v
SPARE_CELLS     := nand2_1 nor2_1 nand3_1 nor3_1 a21oi_1 o21ai_1 a22oi_1 xor2_1 mux2_1 inv_1 buf_2 dfxtp_1 dfrtp_1

# The files that the patch names, and the patched RTL in the release's order
XTRIG_FILES := $(shell sed -n 's|^+++ [^/]*/\([^[:space:]]*\).*|\1|p' $(XTRIG_PATCH))
XTRIG_RTL   := $(addprefix $(XTRIG_SRC)/,$(filter %_pkg.sv,$(sort $(RTL_FILES) $(filter rtl/%,$(XTRIG_FILES)))) \
               $(filter-out %_pkg.sv,$(sort $(RTL_FILES) $(filter rtl/%,$(XTRIG_FILES)))))
XTRIG_BENCH_FILES := $(addprefix $(XTRIG_SRC)/,$(BENCH_FILES))

.PHONY: xtrig_src xtrig_synth xtrig_cone xtrig xtrig_gds xtrig_views xtrig_checks

# PATCHED SOURCES
$(XTRIG_SRC)/patched: $(XTRIG_PATCH) $(RTL_FILES) model/acu_model.sv $(wildcard tb/*)
	rm -rf $(XTRIG_SRC)
	mkdir -p $(XTRIG_SRC)
	cp -r rtl model tb $(XTRIG_SRC)/
	patch -d $(XTRIG_SRC) -p1 -s --no-backup-if-mismatch < $(XTRIG_PATCH)
	touch $@

$(XTRIG_RTL) $(XTRIG_BENCH_FILES): $(XTRIG_SRC)/patched

xtrig_src: $(XTRIG_SRC)/patched
xtrig_synth: $(XTRIG_SYNTH_NETLIST)
xtrig_cone: $(XTRIG_CONE)

# ECO
# Reads release 1.1's final database and writes the changed one beside
# its own copies of the SRAM views and the scan chain list, which the
# change leaves as they are. The stage names its base files outright, so
# that a make call on the ECO's folder never rebuilds release 1.1.
XTRIG_BASE_FILES := $(XTRIG_BASE)/11_eco.odb $(XTRIG_BASE)/scan_chains.txt \
	$(foreach macro,$(MACROS),$(XTRIG_BASE)/lib/$(macro)_TT_1p8V_25C.lib $(XTRIG_BASE)/lef/$(macro).lef)

$(XTRIG_DB): private LAYOUT_THREADS = $(ROUTE_THREADS)
$(XTRIG_DB): flow/eco_xtrig.tcl flow/stage.tcl flow/hooks.tcl flow/open.tcl flow/cut_resistance.tcl $$(LAYOUT_HOOKS) \
		$(FUNC_SDC) $(SETUP_DIR)/cells.tcl $(XTRIG_CONE) $(XTRIG_BASE_FILES)
	rm -rf $(XTRIG_LAYOUT)
	mkdir -p $(XTRIG_LAYOUT)
	cp -r $(XTRIG_BASE)/lib $(XTRIG_BASE)/lef $(XTRIG_BASE)/scan_chains.txt $(XTRIG_LAYOUT)/
	$(LAYOUT_ENV) LAYOUT_DIR=$(XTRIG_LAYOUT) SRAM_LIB_DIR=$(XTRIG_LAYOUT)/lib SDC=$(FUNC_SDC) \
		ECO_START_DB=$(XTRIG_BASE)/11_eco.odb ECO_CONE=$(XTRIG_CONE) \
		$(LAYOUT) flow/eco_xtrig.tcl > $(XTRIG_LAYOUT)/$(XTRIG_STAGE).log 2>&1 \
		|| { tail -n 30 $(XTRIG_LAYOUT)/$(XTRIG_STAGE).log; exit 1; }
	grep -E '^(eco_xtrig|global_route):' $(XTRIG_LAYOUT)/$(XTRIG_STAGE).log | grep -v ' free spares '
	$(call check_cells,$(XTRIG_LAYOUT)/$(XTRIG_STAGE).def)

$(XTRIG_LAYOUT)/$(XTRIG_STAGE).def $(XTRIG_NETLIST): $(XTRIG_DB)

xtrig: $(XTRIG_DB)

# VIEWS AND CHECKS
# The generic targets run on the ECO's folder and final stage. The
# hand-off views of release 1.2 come from the ECO database.
XTRIG_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(XTRIG_LAYOUT) FINAL_STAGE=$(XTRIG_STAGE) \
	XTRIG_BASE=$(XTRIG_BASE) VIEWS_DIR=build/views VIEWS_SIGNOFF_DIR=build/signoff/acu_xtrig

xtrig_gds: $(XTRIG_DB)
	$(XTRIG_MAKE) gds

xtrig_views: xtrig_gds
	$(XTRIG_MAKE) views

# The project's own checks on the ECO layout, with the patched RTL,
# model and testbench where a check simulates. The bench's cross-trigger
# run joins its bus and latency runs on the routed netlist.
XTRIG_CHECK_VARS = SCAN_NETLIST=$(XTRIG_NETLIST) XPROP_NETLIST=$(XTRIG_NETLIST) \
	XPROP_RTL="$(XTRIG_RTL)" XPROP_RTL_DIR=$(CHECKS_DIR)/xprop_rtl_xtrig \
	BENCH_NETLIST=$(XTRIG_NETLIST) BENCH_FILES="$(XTRIG_BENCH_FILES)" BENCH_INCLUDE=$(XTRIG_SRC)/tb \
	BENCH_TESTS="bus latency xtrig" CHECK_DB=$(XTRIG_DB) ROUTE_LOG=$(XTRIG_LAYOUT)/$(XTRIG_STAGE).log \
	EXCEPTIONS_DIR=$(CHECKS_DIR)/exceptions_xtrig

xtrig_checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(XTRIG_MAKE) $$check $(XTRIG_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed on the ECO layout:$$failed"; exit 1; fi; \
	echo "own checks passed on the ECO layout: $(OWN_CHECKS)"
