# the compact derivative: the release's RTL and clock in the GPU floorplan's smaller outline, on the
# kit update from synthesis on, with spare cells (make cp-place, cp-finish, cp-checks and any other target)
CP_DIR ?= build/flow_compact
CP_CONFIG = signoff/grosseto_tlb_compact.toml
CP_VARS = FLOW_DIR=$(CP_DIR) SIGNOFF_CONFIG=$(CP_CONFIG) FLOW_SETTINGS=flow/settings_compact.tcl \
  FLOORPLAN_SCRIPT=flow/floorplan_compact.tcl SPARE_CELLS=1 \
  FLOW_RC_DIR=$(KIT_DIR) FLOW_DONT_USE=$(KIT_DIR)/banned_cells.txt BAN_LIST=$(KIT_DIR)/banned_cells.txt \
  EQ_DIR=build/eq_compact SCAN_DIR=build/scan_compact POWER_DIR=build/power_compact \
  CI_DIR=build/ci_compact CI_SIGNOFF_CHECKS=lock,design,bench \
  VIEWS_NAME=compact VIEWS_RC_RULES=$(KIT_DIR)/rcx_patterns.rules \
  PICTURE_PLACED=runs/placed_compact.png PICTURE_FINAL=runs/final_compact.png PICTURE_UNITS=runs/units_compact.png
CP_MAKE = $(MAKE) --no-print-directory $(CP_VARS)

cp-%: $(KIT_FILES) FORCE
	@$(CP_MAKE) SYNTH_DONT_USE="$$(tr '\n' ' ' < $(KIT_DIR)/banned_cells.txt)" $*

# the own checks of the derivative: the speed grade's, and its spare cells
CP_SIGNOFF_SCRIPTS = check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power banned-cells spare-cells
.PHONY: cp-checks
cp-checks:
	@$(MAKE) --no-print-directory cp-signoff-scripts SIGNOFF_SCRIPTS="$(CP_SIGNOFF_SCRIPTS)" > $(CP_DIR)/checks.log 2>&1; \
	  status=$$?; tail -n 1 $(CP_DIR)/checks.log | sed 's/^own checks/compact checks/'; exit $$status

