# late kit update: banned cells and raised capacitance, derived from the installed kit
KIT_DIR ?= build/kit_update
KIT_CAP_SCALE ?= 1.12
KIT_TOP_METAL ?= 7
KIT_FILES = $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/cells.tsv $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
KIT_CHECK = KIT_INSTALLED=$(PLATFORM_DIR) KIT_CAP_SCALE=$(KIT_CAP_SCALE) KIT_TOP_METAL=$(KIT_TOP_METAL) \
  sta -no_init -exit scripts/kit_update_check.tcl

.PHONY: kit-update kit-update-check kit-update-selftest eco-swap eco-repair eco-route eco-finish eco-all \
  eco-banned eco-banned-selftest eco-changes eco-router-check eco-router-check-selftest eco-equivalence \
  eco-skew eco-vt-share eco-idle-power eco-scan-shift eco-checks

# every step reruns when the hash of its inputs changes, as the layout stages do
$(KIT_DIR)/kit.hash: FORCE
	$(call input_hash,scripts/kit_update.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(PLATFORM_DIR) $(KIT_CAP_SCALE) $(KIT_TOP_METAL))
$(KIT_FILES) &: $(KIT_DIR)/kit.hash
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
	@echo "$(ECO_ENV) $(PNR) $(1) > $(ECO_DIR)/logs/$(2).log"
	@start=$$(date +%s); \
	  $(ECO_ENV) $(PNR) $(1) > $(ECO_DIR)/logs/$(2).log 2>&1 || { tail -20 $(ECO_DIR)/logs/$(2).log; exit 1; }; \
	  echo "eco: $(2) wall $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/logs/$(2).log
	@grep -h "^eco:" $(ECO_DIR)/logs/$(2).log
endef

$(ECO_DIR)/replacements.hash: $(KIT_FILES) FORCE
	$(call input_hash,eco/replacements.tcl $(KIT_FILES))
$(ECO_DIR)/replacements.txt: $(ECO_DIR)/replacements.hash
	tclsh eco/replacements.tcl $(KIT_DIR) $@

$(ECO_DIR)/swap.hash: $(FROZEN_DIR)/final.odb $(ECO_DIR)/replacements.txt $(KIT_FILES) FORCE
	$(call input_hash,$(FROZEN_DIR)/final.odb $(ECO_DIR)/replacements.txt eco/swap.tcl $(ECO_COMMON))
$(ECO_DIR)/1_swapped.odb: $(ECO_DIR)/swap.hash
	$(call eco_step,eco/swap.tcl,1_swapped)

$(ECO_DIR)/repair.hash: $(ECO_DIR)/1_swapped.odb $(KIT_FILES) FORCE
	$(call input_hash,$(ECO_DIR)/1_swapped.odb eco/repair.tcl $(ECO_COMMON))
$(ECO_DIR)/2_repaired.odb: $(ECO_DIR)/repair.hash
	$(call eco_step,eco/repair.tcl,2_repaired)

$(ECO_DIR)/route.hash: $(ECO_DIR)/2_repaired.odb $(KIT_FILES) FORCE
	$(call input_hash,$(ECO_DIR)/2_repaired.odb eco/route.tcl $(ECO_COMMON))
$(ECO_DIR)/3_routed.odb: $(ECO_DIR)/route.hash
	$(call eco_step,eco/route.tcl,3_routed)

$(ECO_DIR)/finish.hash: $(ECO_DIR)/3_routed.odb $(KIT_FILES) FORCE
	$(call input_hash,$(ECO_DIR)/3_routed.odb eco/finish.tcl flow/gds_merge.py $(ECO_COMMON))
$(ECO_DIR)/final.odb: $(ECO_DIR)/finish.hash
	$(call eco_step,eco/finish.tcl,final)

eco-swap: $(ECO_DIR)/1_swapped.odb
eco-repair: $(ECO_DIR)/2_repaired.odb
eco-route: $(ECO_DIR)/3_routed.odb
eco-finish: $(ECO_DIR)/final.odb
eco-all: eco-finish eco-router-check eco-banned eco-changes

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

# the router's own check on the final database, and on a copy with one flop shifted, where it must fail
ROUTER_CHECK = $(ECO_ENV) ROUTER_CHECK_DB=$(ECO_DIR)/final.odb $(PNR) eco/router_check.tcl
eco-router-check: $(ECO_DIR)/final.odb
	@$(ROUTER_CHECK) > $(ECO_DIR)/logs/router_check.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL) ' $(ECO_DIR)/logs/router_check.log || tail -5 $(ECO_DIR)/logs/router_check.log; exit $$status

eco-router-check-selftest: $(ECO_DIR)/final.odb
	@ROUTER_CHECK_SHIFT=1 $(ROUTER_CHECK) > $(ECO_DIR)/logs/router_check_shifted.log 2>&1; code=$$?; \
	  grep -E '^(router check:|pass|FAIL) ' $(ECO_DIR)/logs/router_check_shifted.log; \
	  if [ $$code -ne 0 ] && grep -q '^FAIL  router check: [0-9]* markers' $(ECO_DIR)/logs/router_check_shifted.log; then \
	    echo "pass  the check fails on the shifted flop"; else echo "FAIL  the check did not fail on the shifted flop"; exit 1; fi

# The measurements of the frozen flow run on the ECO views. Each names its final database as made,
# so that the layout flow's own rules never start on the ECO folder.
ECO_MEASURE = $(MAKE) --no-print-directory -o $(ECO_DIR)/final.odb FLOW_DIR=$(ECO_DIR)
FROZEN_NETLIST = $(FROZEN_DIR)/synth/grosseto_tlb.v

# the ECO netlist against the RTL, with the frozen synthesis's hints
eco-equivalence: $(ECO_DIR)/final.odb
	@test -s $(FROZEN_NETLIST) || { echo "eco-equivalence: no frozen netlist $(FROZEN_NETLIST)"; exit 1; }
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -o $(FROZEN_NETLIST) equivalence NETLIST=$(FROZEN_NETLIST) \
	    EQ_NETLIST=$(ECO_DIR)/final.v EQ_DIR=build/eq_eco; status=$$?; \
	  echo "eco-equivalence: $$(( $$(date +%s) - start )) s in all"; exit $$status

eco-skew: $(ECO_DIR)/final.odb
	@$(ECO_MEASURE) skew

eco-vt-share: $(ECO_DIR)/final.odb
	@$(ECO_MEASURE) vt-share

eco-idle-power: $(ECO_DIR)/final.odb
	@$(ECO_MEASURE) idle-power POWER_DIR=build/power_eco

# the ECO swaps and repairs logic cells only, so the frozen chains stand
eco-scan-shift: $(ECO_DIR)/final.odb
	@$(ECO_MEASURE) scan-shift SCAN_CHAINS=$(FROZEN_DIR)/reports/scan_chains.txt SCAN_DIR=build/scan_eco

# every own check on the ECO database; each runs even when one before it fails
ECO_CHECKS = eco-router-check eco-banned eco-equivalence eco-skew eco-vt-share eco-idle-power eco-scan-shift eco-changes
eco-checks: $(ECO_DIR)/final.odb
	@failed=""; \
	for step in $(ECO_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then verdict=pass; else verdict=FAIL; failed="$$failed $$step"; fi; \
	  echo "eco check $$step: $$verdict, $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO checks failed:$$failed"; exit 1; fi; \
	echo "ECO checks passed: $(ECO_CHECKS)"
