.PHONY: cts route eco finish skew vt-share banned-cells spare-cells spare-list spare-cells-selftest idle-power

# clock tree, routing and the final views
$(FLOW_DIR)/cts.hash: $(FLOW_DIR)/7_placed.odb FORCE
	$(call input_hash,$(FLOW_DIR)/7_placed.odb $(FLOW_COMMON) flow/cts.tcl)
$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/cts.hash
	$(call stage,flow/cts.tcl,8_cts)
	@cat $(FLOW_DIR)/reports/cts_wns.rpt $(FLOW_DIR)/reports/cts_hold.rpt

$(FLOW_DIR)/route.hash: $(FLOW_DIR)/8_cts.odb FORCE
	$(call input_hash,$(FLOW_DIR)/8_cts.odb $(FLOW_COMMON) flow/route.tcl)
$(FLOW_DIR)/10_routed.odb: $(FLOW_DIR)/route.hash
	$(call stage,flow/route.tcl,10_routed)
	@grep -h "^route:\|Violations left" $(FLOW_DIR)/logs/10_routed.log

$(FLOW_DIR)/eco.hash: $(FLOW_DIR)/10_routed.odb FORCE
	$(call input_hash,$(FLOW_DIR)/10_routed.odb $(FLOW_COMMON) flow/eco.tcl flow/clock_balance.tcl)
$(FLOW_DIR)/11_eco.odb: $(FLOW_DIR)/eco.hash
	$(call stage,flow/eco.tcl,11_eco)
	@grep -h "^eco:" $(FLOW_DIR)/logs/11_eco.log
	@cat $(FLOW_DIR)/reports/eco_wns.rpt $(FLOW_DIR)/reports/eco_hold.rpt

$(FLOW_DIR)/finish.hash: $(FLOW_DIR)/11_eco.odb FORCE
	$(call input_hash,$(FLOW_DIR)/11_eco.odb $(FLOW_COMMON) flow/finish.tcl flow/gds_merge.py)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.hash
	$(call stage,flow/finish.tcl,final)
	@cat $(FLOW_DIR)/reports/final_wns.rpt $(FLOW_DIR)/reports/final_tns.rpt $(FLOW_DIR)/reports/final_hold.rpt

cts: $(FLOW_DIR)/8_cts.odb
route: $(FLOW_DIR)/10_routed.odb
eco: $(FLOW_DIR)/11_eco.odb
finish: $(FLOW_DIR)/final.odb

# own measurements on the final layout, each failing when its figure misses
MEASURE = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FLOW_DIR)/final.def openroad -exit -no_init -threads $(THREADS)

skew: $(FLOW_DIR)/final.odb
	@for corner in ss ff; do \
	  CORNER=$$corner LAYOUT_SPEF=$(FLOW_DIR)/final.spef $(MEASURE) scripts/clock_skew.tcl > $(FLOW_DIR)/reports/skew_$$corner.rpt 2>&1; \
	  status=$$?; grep -A4 '^clock skew' $(FLOW_DIR)/reports/skew_$$corner.rpt; grep '^FAIL' $(FLOW_DIR)/reports/skew_$$corner.rpt; \
	  [ $$status -eq 0 ] || exit 1; \
	done

vt-share: $(FLOW_DIR)/final.odb
	$(MEASURE) scripts/vt_share.tcl

# BAN_LIST names the library cells that must not be used, one a line
banned-cells: $(FLOW_DIR)/final.odb
	BAN_LIST=$(BAN_LIST) $(MEASURE) scripts/banned_cells.tcl

# spare cells: their count and mix, every input held by a tie cell and every output open
spare-cells: $(FLOW_DIR)/final.odb
	$(MEASURE) scripts/check_spare_cells.tcl

# the spare cells of the final database, listed for the integration notes (make cp-spare-list)
SPARE_LIST ?= doc/compact_spare_cells.txt
spare-list: $(FLOW_DIR)/final.odb
	@SPARE_LIST=$(SPARE_LIST) $(MEASURE) scripts/check_spare_cells.tcl > $(FLOW_DIR)/reports/spare_list.log 2>&1; \
	  status=$$?; grep -E '^(spare|pass|FAIL)' $(FLOW_DIR)/reports/spare_list.log; exit $$status

# the check fails on a spare input taken off its tie and on a spare output that drives a net
SPARE_SELFTEST = $(FLOW_DIR)/spare_selftest
spare-cells-selftest: $(FLOW_DIR)/final.odb
	@mkdir -p $(SPARE_SELFTEST); status=0; \
	for how in float use; do \
	  python3 scripts/spare_cells_break.py $$how $(FLOW_DIR)/final.def $(SPARE_SELFTEST)/$$how.def || exit 1; \
	  if PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(SPARE_SELFTEST)/$$how.def openroad -exit -no_init scripts/check_spare_cells.tcl \
	    > $(SPARE_SELFTEST)/$$how.log 2>&1; then echo "FAIL  $$how: the spare check passed"; status=1; \
	  else echo "pass  $$how: $$(grep '^FAIL' $(SPARE_SELFTEST)/$$how.log | head -n 1)"; fi; \
	done; exit $$status

# idle against workload power, from the simulator's activity of both runs on the final netlist;
# the prerequisites are the final views themselves, so the target never starts the layout flow
POWER_DIR ?= build/power
IDLE_ACTIVITY ?= $(POWER_DIR)/idle.saif
WORKLOAD_ACTIVITY ?= $(POWER_DIR)/workload.saif
ACTIVITY_SCOPE ?= $(POWER_TOP)/bench/dut

idle-power: $(IDLE_ACTIVITY) $(WORKLOAD_ACTIVITY) $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef
	@mkdir -p $(POWER_DIR)
	@IDLE_ACTIVITY=$(IDLE_ACTIVITY) WORKLOAD_ACTIVITY=$(WORKLOAD_ACTIVITY) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
	  LAYOUT_SPEF=$(FLOW_DIR)/final.spef $(MEASURE) scripts/idle_power.tcl > $(POWER_DIR)/idle_power.rpt 2>&1; \
	  status=$$?; grep -E '^(idle:|workload:|pass |FAIL )' $(POWER_DIR)/idle_power.rpt; \
	  [ $$status -eq 0 ] || { grep -q '^FAIL ' $(POWER_DIR)/idle_power.rpt || tail -n 3 $(POWER_DIR)/idle_power.rpt; exit 1; }
