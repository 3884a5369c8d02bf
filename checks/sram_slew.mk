# SRAM PIN SLEW
# The slew at every SRAM input but the clocks, at both corners in both
# modes, on the final database by default. The address and mask pins are
# held to the specification's limit and the other inputs to the limit of their
# macro view. The database is not a prerequisite, so that a missing one
# fails the check rather than rebuilding the layout.
SRAM_SLEW_DB ?= $(LAYOUT_DIR)/$(FINAL_STAGE).odb
SRAM_PIN_MAX_SLEW ?= 0.055

.PHONY: sram_pin_slew
sram_pin_slew: checks/sram_pin_slew.tcl
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SRAM_SLEW_DB=$(SRAM_SLEW_DB) SRAM_VIEW_DIR=$(SRAM_LIB_DIR) \
		SRAM_PIN_MAX_SLEW=$(SRAM_PIN_MAX_SLEW) $(LAYOUT) checks/sram_pin_slew.tcl \
		> $(LAYOUT_DIR)/sram_pin_slew.log 2>&1 \
		|| { if grep -q '^macro ' $(LAYOUT_DIR)/sram_pin_slew.log; then sed -n '/^macro /,$$p' $(LAYOUT_DIR)/sram_pin_slew.log; \
		     else tail -n 30 $(LAYOUT_DIR)/sram_pin_slew.log; fi; exit 1; }
	sed -n '/^macro /,$$p' $(LAYOUT_DIR)/sram_pin_slew.log
	grep -q '^sram_pin_slew: PASS' $(LAYOUT_DIR)/sram_pin_slew.log
