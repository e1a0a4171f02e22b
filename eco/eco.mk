# late kit update: banned cells and raised capacitance, derived from the installed kit
KIT_DIR ?= build/kit_update
KIT_CAP_SCALE ?= 1.12
KIT_TOP_METAL ?= 7
KIT_FILES = $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
KIT_CHECK = KIT_INSTALLED=$(PLATFORM_DIR) KIT_CAP_SCALE=$(KIT_CAP_SCALE) KIT_TOP_METAL=$(KIT_TOP_METAL) \
  sta -no_init -exit scripts/kit_update_check.tcl

.PHONY: kit-update kit-update-check kit-update-selftest eco-swap eco-repair eco-route eco-finish eco-all \
  eco-banned eco-banned-selftest eco-changes

$(KIT_FILES) &: scripts/kit_update.tcl
	tclsh scripts/kit_update.tcl $(PLATFORM_DIR) $(KIT_DIR) $(KIT_CAP_SCALE) $(KIT_TOP_METAL)

kit-update: $(KIT_FILES)
	@cat $(KIT_DIR)/banned_summary.txt

kit-update-check: $(KIT_FILES) scripts/kit_update_check.tcl
	@KIT_DIR=$(KIT_DIR) $(KIT_CHECK) > $(KIT_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL) ' $(KIT_DIR)/check.log; [ $$status -eq 0 ] || { tail -3 $(KIT_DIR)/check.log; exit 1; }

# each wrong kit must fail the check: scaled up to M8, scaled by 1.11, one banned cell left out
KIT_SELFTEST_DIR = build/kit_update_selftest
kit-update-selftest: $(KIT_FILES) scripts/kit_update_check.tcl
	@rm -rf $(KIT_SELFTEST_DIR); mkdir -p $(KIT_SELFTEST_DIR)
	@tclsh scripts/kit_update.tcl $(PLATFORM_DIR) $(KIT_SELFTEST_DIR)/to_m8 $(KIT_CAP_SCALE) 8 > /dev/null
	@tclsh scripts/kit_update.tcl $(PLATFORM_DIR) $(KIT_SELFTEST_DIR)/by_1.11 1.11 $(KIT_TOP_METAL) > /dev/null
	@cp -r $(KIT_DIR) $(KIT_SELFTEST_DIR)/short_list
	@sed -i '$$d' $(KIT_SELFTEST_DIR)/short_list/banned_cells.txt
	@status=0; \
	for case in to_m8:rcx_patterns.rules by_1.11:setRC.tcl short_list:banned_cells.txt; do \
	  dir=$${case%%:*}; file=$${case#*:}; \
	  KIT_DIR=$(KIT_SELFTEST_DIR)/$$dir $(KIT_CHECK) > $(KIT_SELFTEST_DIR)/$$dir.log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "^FAIL  $$file" $(KIT_SELFTEST_DIR)/$$dir.log; then \
	    echo "pass  $$dir: the check fails on $$file"; \
	  else echo "FAIL  $$dir: the check did not fail on $$file (exit $$code)"; status=1; fi; \
	done; exit $$status

# ECO on the frozen routed database
FROZEN_DIR ?= build/flow
ECO_DIR ?= build/eco
ECO_HOOKS = tools/eco_hooks
ECO_ENV = FROZEN_DIR=$(FROZEN_DIR) ECO_DIR=$(ECO_DIR) KIT_DIR=$(KIT_DIR) FLOW_DIR=$(ECO_DIR) \
  FLOW_SDC=$(FUNC_SDC) FLOW_HOOKS=$(ECO_HOOKS)
ECO_COMMON = eco/common.tcl flow/load.tcl flow/settings.tcl $(FUNC_SDC) $(wildcard $(ECO_HOOKS)/*.tcl) $(KIT_FILES)

# run one ECO step: $(call eco_step,script,checkpoint)
define eco_step
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_ENV) /usr/bin/time -f "eco: $(2) wall %e s, peak %M kB" $(PNR) $(1) > $(ECO_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/$(2).log; exit 1; }
	@grep -h "^eco:" $(ECO_DIR)/logs/$(2).log
endef

$(ECO_DIR)/replacements.txt: eco/replacements.tcl $(KIT_FILES)
	@mkdir -p $(ECO_DIR)
	tclsh eco/replacements.tcl $(KIT_DIR) $@

$(ECO_DIR)/1_swapped.odb: $(FROZEN_DIR)/final.odb $(ECO_DIR)/replacements.txt eco/swap.tcl $(ECO_COMMON)
	$(call eco_step,eco/swap.tcl,1_swapped)

$(ECO_DIR)/2_repaired.odb: $(ECO_DIR)/1_swapped.odb eco/repair.tcl $(ECO_COMMON)
	$(call eco_step,eco/repair.tcl,2_repaired)

$(ECO_DIR)/3_routed.odb: $(ECO_DIR)/2_repaired.odb eco/route.tcl $(ECO_COMMON)
	$(call eco_step,eco/route.tcl,3_routed)

$(ECO_DIR)/final.odb: $(ECO_DIR)/3_routed.odb eco/finish.tcl flow/gds_merge.py $(ECO_COMMON)
	$(call eco_step,eco/finish.tcl,final)

eco-swap: $(ECO_DIR)/1_swapped.odb
eco-repair: $(ECO_DIR)/2_repaired.odb
eco-route: $(ECO_DIR)/3_routed.odb
eco-finish: $(ECO_DIR)/final.odb
eco-all: eco-finish eco-banned eco-changes

# no banned instance in the ECO layout; the frozen layout holds them, so its target must fail
ECO_BANNED = BAN_LIST=$(KIT_DIR)/banned_cells.txt PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -threads $(THREADS) scripts/banned_cells.tcl
eco-banned: $(ECO_DIR)/final.odb
	LAYOUT_DEF=$(ECO_DIR)/final.def $(ECO_BANNED)

eco-banned-selftest: $(KIT_FILES)
	@mkdir -p $(ECO_DIR)/reports
	@LAYOUT_DEF=$(FROZEN_DIR)/final.def $(ECO_BANNED) > $(ECO_DIR)/reports/banned_frozen.rpt 2>&1; code=$$?; \
	  grep -E '^(banned|FAIL|pass) ' $(ECO_DIR)/reports/banned_frozen.rpt; \
	  if [ $$code -ne 0 ] && grep -q '^FAIL  [0-9]* instances of banned cells' $(ECO_DIR)/reports/banned_frozen.rpt; then \
	    echo "pass  the count fails on the frozen layout"; else echo "FAIL  the count did not fail on the frozen layout"; exit 1; fi

eco-changes: $(ECO_DIR)/final.odb scripts/eco_changes.tcl
	tclsh scripts/eco_changes.tcl $(FROZEN_DIR)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/reports/eco_changes.rpt
	@cat $(ECO_DIR)/reports/eco_changes.rpt
