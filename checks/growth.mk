# CELL GROWTH
# The count and area of each kind of cell at every layout stage of
# LAYOUT_DIR, with the utilization, and the final cells by the stage that
# added them. The databases are not prerequisites, so that the target
# reads another build's folder without rebuilding it. A missing database
# fails the target.
GROWTH_DIR    ?= build/growth
GROWTH_STAGES ?= 1_floorplan 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place \
	7_cts 8_global_route 9_detail_route 10_finish 11_eco

.PHONY: cell_growth
cell_growth: checks/cell_growth.tcl
	mkdir -p $(GROWTH_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) GROWTH_STAGES="$(GROWTH_STAGES)" $(LAYOUT) checks/cell_growth.tcl \
		> $(GROWTH_DIR)/cell_growth.log 2>&1 || { tail -n 20 $(GROWTH_DIR)/cell_growth.log; exit 1; }
	sed -n '/^cells per kind/,$$p' $(GROWTH_DIR)/cell_growth.log | tee $(GROWTH_DIR)/cell_growth.txt
