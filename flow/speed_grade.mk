# the 1.25 GHz speed grade, in a folder of its own, on the kit update from synthesis on
# (make sg-place, sg-finish, sg-skew, sg-early and any other target)
SG_DIR ?= build/flow_1250
SG_SDC = constraints/func_1250.sdc
SG_CONFIG = signoff/grosseto_tlb_1250.toml
# synthesis takes SLVT and the higher effort from the start: with the release's LVT and RVT and the
# default effort, placement missed by 88 ps (r26)
SG_SYNTH_VT = LVT RVT SLVT
SG_SYNTH_EFFORT = high
SG_VARS = FLOW_DIR=$(SG_DIR) FUNC_SDC=$(SG_SDC) SIGNOFF_CONFIG=$(SG_CONFIG) \
  SYNTH_VT="$(SG_SYNTH_VT)" SYNTH_EFFORT=$(SG_SYNTH_EFFORT) FLOW_SETTINGS=flow/settings_1250.tcl \
  FLOW_RC_DIR=$(KIT_DIR) FLOW_DONT_USE=$(KIT_DIR)/banned_cells.txt BAN_LIST=$(KIT_DIR)/banned_cells.txt \
  EQ_DIR=build/eq_1250 SCAN_DIR=build/scan_1250 POWER_DIR=build/power_1250 \
  CI_DIR=build/ci_1250 CI_SIGNOFF_CHECKS=lock,design,bench TB_PERIOD=+period_ns=0.800 \
  VIEWS_NAME=speed_grade VIEWS_RC_RULES=$(KIT_DIR)/rcx_patterns.rules \
  PICTURE_PLACED=runs/placed_1250.png PICTURE_FINAL=runs/final_1250.png PICTURE_UNITS=runs/units_1250.png
SG_MAKE = $(MAKE) --no-print-directory $(SG_VARS)

sg-%: $(KIT_FILES) FORCE
	@$(SG_MAKE) SYNTH_DONT_USE="$$(tr '\n' ' ' < $(KIT_DIR)/banned_cells.txt)" $*

# the own checks of the speed grade: the release's, and no instance of a banned cell
SG_SIGNOFF_SCRIPTS = check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power banned-cells
.PHONY: sg-checks
sg-checks:
	@$(MAKE) --no-print-directory sg-signoff-scripts SIGNOFF_SCRIPTS="$(SG_SIGNOFF_SCRIPTS)" > $(SG_DIR)/checks.log 2>&1; \
	  status=$$?; tail -n 1 $(SG_DIR)/checks.log | sed 's/^own checks/speed grade checks/'; exit $$status
