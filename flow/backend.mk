.PHONY: cts route finish skew vt-share banned-cells idle-power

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

$(FLOW_DIR)/finish.hash: $(FLOW_DIR)/10_routed.odb FORCE
	$(call input_hash,$(FLOW_DIR)/10_routed.odb $(FLOW_COMMON) flow/finish.tcl flow/gds_merge.py)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.hash
	$(call stage,flow/finish.tcl,final)
	@cat $(FLOW_DIR)/reports/final_wns.rpt $(FLOW_DIR)/reports/final_tns.rpt $(FLOW_DIR)/reports/final_hold.rpt

cts: $(FLOW_DIR)/8_cts.odb
route: $(FLOW_DIR)/10_routed.odb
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

# IDLE_ACTIVITY and WORKLOAD_ACTIVITY are the testbench's dumps of the final netlist,
# ACTIVITY_SCOPE the instance of the block in them
idle-power: $(FLOW_DIR)/final.odb
	IDLE_ACTIVITY=$(IDLE_ACTIVITY) WORKLOAD_ACTIVITY=$(WORKLOAD_ACTIVITY) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
	  LAYOUT_SPEF=$(FLOW_DIR)/final.spef $(MEASURE) scripts/idle_power.tcl
