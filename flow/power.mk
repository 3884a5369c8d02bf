# PEAK POWER ESTIMATE
# The final layout's power with the activity of the bench run that keeps
# the most microcode ports fetching, beside the workload run that
# sign-off's power check uses. It is information and judges nothing. The
# layout files are not prerequisites, because naming them would rebuild
# the layout, and a missing one fails the target.
POWER_DIR            ?= build/power
POWER_RUN            ?= stall
POWER_WINDOW         ?= 200000 253332   # ns, 4,000 cycles of the counter sweep
POWER_COMPARE_RUN    ?= workload
POWER_DB             ?= $(LAYOUT_DIR)/$(FINAL_STAGE).odb
POWER_SPEF           ?= $(LAYOUT_DIR)/$(FINAL_STAGE)_after/acu_slow.spef
POWER_NETLIST        ?= $(FINAL_NETLIST)
POWER_LIMITS         ?= signoff/acu.limits.toml
POWER_MIN_ANNOTATED_PCT ?= 95
POWER_TIMEOUT        ?= 1800

.PHONY: power_duty power_peak

# Every run of design.json on the RTL, with the window measured in the
# chosen run.
power_duty:
	rm -rf $(POWER_DIR)/duty
	tclsh flow/power_files.tcl design.json tb/kit_cells.sv $(POWER_NETLIST) $(POWER_DIR)/duty
	while read -r name plusargs; do \
	    window=""; \
	    if [ "$$name" = "$(POWER_RUN)" ]; then \
	        window="+window_from_ns=$(word 1,$(POWER_WINDOW)) +window_to_ns=$(word 2,$(POWER_WINDOW))"; \
	    fi; \
	    timeout $(POWER_TIMEOUT) $(call sim_rtl,$(POWER_DIR)/duty/rtl.f,power_duty,$$plusargs $$window \
	        +duty_file=$(POWER_DIR)/duty/duty_$$name.txt) > $(POWER_DIR)/duty/$$name.log 2>&1 \
	        || { tail -n 5 $(POWER_DIR)/duty/$$name.log; echo "power_duty: FAIL in $$name, see $(POWER_DIR)/duty/$$name.log"; exit 1; }; \
	done < $(POWER_DIR)/duty/runs.txt
	tclsh flow/power_duty_table.tcl $(POWER_DIR)/duty $(POWER_RUN)

# The chosen run stops as its window closes. The compared run is dumped
# whole, as sign-off counts it.
power_peak: power_duty
	rm -f $(POWER_DIR)/*.vcd $(POWER_DIR)/*.rpt $(POWER_DIR)/power_peak.txt
	for file in $(POWER_NETLIST) $(POWER_DB) $(POWER_SPEF) $(LAYOUT_SDC) $(POWER_LIMITS); do \
	    test -r $$file || { echo "power_peak: FAIL, no $$file"; exit 1; }; \
	done
	plusargs=$$(awk '$$1 == "$(POWER_RUN)" { $$1 = ""; print }' $(POWER_DIR)/duty/runs.txt); \
	timeout $(POWER_TIMEOUT) $(call sim_gate,$(POWER_DIR)/duty/netlist.f,power_dump,$$plusargs \
	    +vcd_file=$(POWER_DIR)/$(POWER_RUN).vcd \
	    +window_from_ns=$(word 1,$(POWER_WINDOW)) +window_to_ns=$(word 2,$(POWER_WINDOW))) \
	    > $(POWER_DIR)/$(POWER_RUN)_netlist.log 2>&1 \
	    || { tail -n 5 $(POWER_DIR)/$(POWER_RUN)_netlist.log; echo "power_peak: FAIL, netlist run of $(POWER_RUN)"; exit 1; }
	grep '^power_dump:' $(POWER_DIR)/$(POWER_RUN)_netlist.log
	grep -q '^power_dump: window closes' $(POWER_DIR)/$(POWER_RUN)_netlist.log \
	    || { echo "power_peak: FAIL, the $(POWER_RUN) run ended before its window closed"; exit 1; }
	! grep -m 3 -E '^ERROR|BENCH FAIL' $(POWER_DIR)/$(POWER_RUN)_netlist.log \
	    || { echo "power_peak: FAIL, the bench found errors in the $(POWER_RUN) run on the netlist"; exit 1; }
	plusargs=$$(awk '$$1 == "$(POWER_COMPARE_RUN)" { $$1 = ""; print }' $(POWER_DIR)/duty/runs.txt); \
	timeout $(POWER_TIMEOUT) $(call sim_gate,$(POWER_DIR)/duty/netlist.f,power_dump,$$plusargs \
	    +vcd_file=$(POWER_DIR)/$(POWER_COMPARE_RUN).vcd +window_from_ns=0) \
	    > $(POWER_DIR)/$(POWER_COMPARE_RUN)_netlist.log 2>&1 \
	    || { tail -n 5 $(POWER_DIR)/$(POWER_COMPARE_RUN)_netlist.log; echo "power_peak: FAIL, netlist run of $(POWER_COMPARE_RUN)"; exit 1; }
	grep '^power_dump:' $(POWER_DIR)/$(POWER_COMPARE_RUN)_netlist.log
	grep -q '^BENCH PASS$$' $(POWER_DIR)/$(POWER_COMPARE_RUN)_netlist.log \
	    || { echo "power_peak: FAIL, the $(POWER_COMPARE_RUN) run did not pass on the netlist"; exit 1; }
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(LAYOUT_SDC) POWER_LIMITS=$(POWER_LIMITS) \
	    POWER_DIR=$(POWER_DIR) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) \
	    POWER_SCOPE=$(call sim_vcd_scope,power_dump/bench/dut) SRAM_LIB_DIR=$(SRAM_LIB_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	    POWER_RUNS="$(POWER_COMPARE_RUN) $(POWER_DIR)/$(POWER_COMPARE_RUN).vcd $(POWER_RUN) $(POWER_DIR)/$(POWER_RUN).vcd" \
	    $(LAYOUT) flow/power_peak.tcl > $(POWER_DIR)/power_peak.log 2>&1 \
	    || { grep '^power_peak:' $(POWER_DIR)/power_peak.log || tail -n 20 $(POWER_DIR)/power_peak.log; exit 1; }
	test -s $(POWER_DIR)/power_peak.txt || { echo "power_peak: FAIL, no summary from flow/power_peak.tcl"; exit 1; }
	grep '^power_peak:' $(POWER_DIR)/power_peak.log
	cat $(POWER_DIR)/power_peak.txt
