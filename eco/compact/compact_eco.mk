# Functional ECO on the compact derivative: walk responses of a held response port hold back no
# other port. The derivative's RTL and bench stay as released; the change is a patch that make
# applies to a copy, and the ECO a script on the derivative's final database.
CE_DIR ?= build/compact_eco
CE_SRC = $(CE_DIR)/src
CE_CONFIG = signoff/grosseto_tlb_compact_eco.toml
CE_PATCHES = eco/compact/rtl.patch eco/compact/tb.patch
# the modules that the patch changes, whose registers the patch generator may find changed
CE_MODULES = u_walk.u_walk_rsp u_walk.u_prt
CE_RTL_LIST = $(CE_SRC)/files.f
# the released runs, three of them with the ECO's checks and the held port's run
CE_RUNS = $(subst "+test=commands +seed=7","+test=commands +seed=7 +held_port_rules",$(subst "+test=faults +seed=3","+test=faults +seed=3 +held_port_rules",$(subst "+test=backpressure +seed=9","+test=backpressure +seed=9 +held_port_rules",$(TB_RUNS))))
CE_ENV = FROZEN_DIR=$(CP_DIR) ECO_DIR=$(CE_DIR) KIT_DIR=$(KIT_DIR) FLOW_DIR=$(CE_DIR) FLOW_SDC=$(FUNC_SDC) \
  FLOW_HOOKS=$(ECO_HOOKS) FLOW_SETTINGS=flow/settings_compact.tcl FLOW_RC_DIR=$(KIT_DIR) \
  FLOW_DONT_USE=$(KIT_DIR)/banned_cells.txt
CE_COMMON = eco/common.tcl flow/load.tcl flow/settings.tcl flow/settings_compact.tcl $(FUNC_SDC) \
  $(wildcard $(ECO_HOOKS)/*.tcl) $(KIT_FILES)
# the measurements of the layout flow on the ECO's views, with the patched RTL and bench
CE_MEASURE = $(MAKE) --no-print-directory -o $(CE_DIR)/final.odb FLOW_DIR=$(CE_DIR) RTL_LIST=$(CE_RTL_LIST) \
  FLOW_SETTINGS=flow/settings_compact.tcl \
  TB_RTL_LIST=$(CE_RTL_LIST) TB_SRC=$(CE_SRC)/tb TB_RUNS='$(CE_RUNS)' BAN_LIST=$(KIT_DIR)/banned_cells.txt

.PHONY: ce-views ce-gls ce-ci-function ce-spare-estimate ce-src ce-synth ce-patch ce-route ce-finish ce-bench ce-bench-four-state ce-equivalence ce-equivalence-selftest ce-skew-placed \
  ce-skew ce-vt-share ce-idle-power ce-banned-cells ce-spare-cells ce-scan-shift ce-reset-x ce-changes \
  ce-spare-estimate ce-checks

# patched copy: the three changed RTL files and the whole bench, the other sources from rtl/
CE_BASE_RTL = $(shell grep -v '^\s*\#' rtl/files.f)
$(CE_DIR)/src.hash: $(CE_BASE_RTL) $(CE_PATCHES) FORCE
	$(call input_hash,rtl/files.f $(CE_BASE_RTL) $(wildcard tb/*.sv tb/*.svh tb/*/*.sv tb/*/*.v) $(CE_PATCHES))
$(CE_RTL_LIST): $(CE_DIR)/src.hash
	rm -rf $(CE_SRC) && mkdir -p $(CE_SRC)
	cp -r rtl tb $(CE_SRC)/
	patch -s -p1 -d $(CE_SRC) < eco/compact/rtl.patch
	patch -s -p1 -d $(CE_SRC) < eco/compact/tb.patch
	@changed="$$(sed -n 's|^+++ b/||p' eco/compact/rtl.patch | tr '\n' ' ')"; \
	for file in $(CE_BASE_RTL); do \
	  case " $$changed " in *" $$file "*) echo $(CE_SRC)/$$file;; *) echo $$file;; esac; \
	done > $@

ce-src: $(CE_RTL_LIST)

# synthesis of the patched RTL, as the derivative's: it gives the patch its logic and the
# equivalence check its reference
# (the inner make builds it with the layout flow's own rule, which this one must not shadow)
ifneq ($(FLOW_DIR),$(CE_DIR))
$(CE_DIR)/synth/grosseto_tlb.v: $(CE_RTL_LIST) $(KIT_FILES) FORCE
	@$(MAKE) --no-print-directory FLOW_DIR=$(CE_DIR) RTL_LIST=$(CE_RTL_LIST) \
	  SYNTH_DONT_USE="$$(tr '\n' ' ' < $(KIT_DIR)/banned_cells.txt)" $(CE_DIR)/synth/grosseto_tlb.v
endif
ce-synth: $(CE_DIR)/synth/grosseto_tlb.v

# the patch: registers whose logic changed, and the cones to copy into the routed database
$(CE_DIR)/cones.hash: $(CE_DIR)/synth/grosseto_tlb.v $(CP_DIR)/final.odb FORCE
	$(call input_hash,$(CE_DIR)/synth/grosseto_tlb.v $(CP_DIR)/final.v scripts/eco_cones.py,$(CE_MODULES))
$(CE_DIR)/eco_patch.tcl: $(CE_DIR)/cones.hash
	python3 scripts/eco_cones.py $(PLATFORM_DIR)/lib/NLDM $(CE_DIR)/synth/grosseto_tlb.v $(CP_DIR)/final.v $(CE_DIR) $(CE_MODULES)

# the ECO stages; an inner make on the ECO folder measures the views and must not see these rules
ifneq ($(FLOW_DIR),$(CE_DIR))
# $(call ce_step,script,checkpoint)
define ce_step
	@mkdir -p $(CE_DIR)/logs
	@echo "$(CE_ENV) $(PNR) $(1) > $(CE_DIR)/logs/$(2).log"
	@start=$$(date +%s); \
	  $(CE_ENV) $(PNR) $(1) > $(CE_DIR)/logs/$(2).log 2>&1 || { tail -20 $(CE_DIR)/logs/$(2).log; exit 1; }; \
	  echo "eco: $(2) wall $$(( $$(date +%s) - start )) s" >> $(CE_DIR)/logs/$(2).log
	@grep -h "^eco:" $(CE_DIR)/logs/$(2).log
endef

$(CE_DIR)/patch.hash: $(CE_DIR)/eco_patch.tcl $(CP_DIR)/final.odb FORCE
	$(call input_hash,$(CE_DIR)/eco_patch.tcl $(CP_DIR)/final.odb eco/compact/patch.tcl $(CE_COMMON))
$(CE_DIR)/1_patched.odb: $(CE_DIR)/patch.hash
	$(call ce_step,eco/compact/patch.tcl,1_patched)

$(CE_DIR)/route.hash: $(CE_DIR)/1_patched.odb FORCE
	$(call input_hash,$(CE_DIR)/1_patched.odb eco/compact/route.tcl $(CE_COMMON))
$(CE_DIR)/2_routed.odb: $(CE_DIR)/route.hash
	$(call ce_step,eco/compact/route.tcl,2_routed)

$(CE_DIR)/finish.hash: $(CE_DIR)/2_routed.odb FORCE
	$(call input_hash,$(CE_DIR)/2_routed.odb eco/compact/finish.tcl flow/gds_merge.py $(CE_COMMON))
$(CE_DIR)/final.odb: $(CE_DIR)/finish.hash
	$(call ce_step,eco/compact/finish.tcl,final)

endif

ce-patch: $(CE_DIR)/1_patched.odb
ce-route: $(CE_DIR)/2_routed.odb
ce-finish: $(CE_DIR)/final.odb

# the skew of the placed patch, before routing, on placement estimates; the derivative's own layout
# reads 63.7 ps the same way (57.2 ps extracted), so the check compares the two
ce-skew-placed: $(CE_DIR)/1_patched.odb
	@for layout in $(CP_DIR)/final $(CE_DIR)/1_patched; do \
	  CORNER=ss PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$$layout.def openroad -exit -no_init -threads $(THREADS) \
	    scripts/clock_skew.tcl > $(CE_DIR)/reports/skew_estimate_$$(basename $$layout).rpt 2>&1; \
	  echo "$$layout: $$(grep '^clock skew' $(CE_DIR)/reports/skew_estimate_$$(basename $$layout).rpt)"; \
	done

# bench, coverage and mutants of the patched RTL run in the sign-off command; these are the simulator's
ce-bench: $(CE_RTL_LIST)
	@$(MAKE) --no-print-directory bench TB_RTL_LIST=$(CE_RTL_LIST) TB_SRC=$(CE_SRC)/tb TB_RUNS='$(CE_RUNS)' TB_DIR=$(CE_DIR)/tb

ce-bench-four-state: $(CE_RTL_LIST)
	@$(MAKE) --no-print-directory bench-four-state TB_RTL_LIST=$(CE_RTL_LIST) TB_SRC=$(CE_SRC)/tb TB_RUNS='$(CE_RUNS)' TB_DIR=$(CE_DIR)/tb

ce-reset-x: $(CE_RTL_LIST)
	@$(MAKE) --no-print-directory bench-reset-x TB_RTL_LIST=$(CE_RTL_LIST) TB_SRC=$(CE_SRC)/tb TB_DIR=$(CE_DIR)/tb

# the ECO netlist against the patched RTL in two proofs: the patched synthesis against the RTL, with
# its hints, and the ECO netlist against that synthesis (the proof in one step, with the hints of a
# synthesis whose registers the routed base does not follow, ended without an answer)
ce-equivalence: $(CE_DIR)/final.odb $(CE_DIR)/synth/grosseto_tlb.v
	@$(MAKE) --no-print-directory -o $(CE_DIR)/synth/grosseto_tlb.v equivalence-by-synthesis FLOW_DIR=$(CE_DIR) \
	  RTL_LIST=$(CE_RTL_LIST) EQ_NETLIST=$(CE_DIR)/final.v EQ_DIR=build/eq_compact_eco

# the second proof fails on a copy of the ECO netlist with one gate changed
ce-equivalence-selftest: $(CE_DIR)/final.odb $(CE_DIR)/synth/grosseto_tlb.v
	@$(MAKE) --no-print-directory -o $(CE_DIR)/synth/grosseto_tlb.v equivalence-by-synthesis-selftest FLOW_DIR=$(CE_DIR) \
	  RTL_LIST=$(CE_RTL_LIST) EQ_NETLIST=$(CE_DIR)/final.v EQ_DIR=build/eq_compact_eco

ce-skew: $(CE_DIR)/final.odb
	@$(CE_MEASURE) skew

ce-vt-share: $(CE_DIR)/final.odb
	@$(CE_MEASURE) vt-share

ce-idle-power: $(CE_DIR)/final.odb
	@$(CE_MEASURE) idle-power POWER_DIR=build/power_compact_eco

ce-banned-cells: $(CE_DIR)/final.odb
	@$(CE_MEASURE) banned-cells

ce-spare-cells: $(CE_DIR)/final.odb
	@$(CE_MEASURE) spare-cells

# the chains as the ECO database has them, new registers included
ce-scan-shift: $(CE_DIR)/final.odb
	@$(CE_MEASURE) scan-shift SCAN_CHAINS=$(CE_DIR)/reports/scan_chains.txt SCAN_DIR=build/scan_compact_eco

# hand-off views and the timing simulation, as for the derivative; the scan shift takes the ECO's
# chains, new registers included
ce-views: $(CE_DIR)/final.odb
	@$(MAKE) --no-print-directory -o $(CE_DIR)/final.odb views VIEWS_SOURCE=$(CE_DIR) VIEWS_NAME=compact_eco \
	  VIEWS_RC_RULES=$(KIT_DIR)/rcx_patterns.rules

ce-gls: $(CE_DIR)/final.odb $(CE_RTL_LIST)
	@$(MAKE) --no-print-directory -o $(CE_DIR)/final.odb gls VIEWS_SOURCE=$(CE_DIR) VIEWS_NAME=compact_eco \
	  VIEWS_RC_RULES=$(KIT_DIR)/rcx_patterns.rules TB_RTL_LIST=$(CE_RTL_LIST) TB_SRC=$(CE_SRC)/tb TB_RUNS='$(CE_RUNS)' \
	  SCAN_CHAINS=$(CE_DIR)/reports/scan_chains.txt

# the sign-off command's groups on the patched sources, early in CI
ce-ci-function: $(CE_RTL_LIST) $(KIT_FILES)
	signoff run $(CE_CONFIG) --only lock,design,bench --out $(CI_DIR)/compact_eco

# whether the patch fits the spare cells within 30 um of the registers that it changes
ce-spare-estimate: $(CE_DIR)/eco_patch.tcl
	@python3 scripts/eco_spare_estimate.py $(CE_DIR)/eco_patch.tcl $(CP_DIR)/final.def 30 > $(CE_DIR)/reports/spare_estimate.rpt; \
	  status=$$?; cat $(CE_DIR)/reports/spare_estimate.rpt; [ $$status -le 1 ]

# instances added, removed and resized against the derivative's final database
ce-changes: $(CE_DIR)/final.odb scripts/eco_changes.tcl
	tclsh scripts/eco_changes.tcl $(CP_DIR)/final.def $(CE_DIR)/final.def $(CE_DIR)/reports/eco_changes.rpt
	@cat $(CE_DIR)/reports/eco_changes.rpt

# every own check; each runs even when one before it fails
CE_CHECKS = ce-equivalence ce-scan-shift ce-reset-x ce-skew ce-vt-share ce-idle-power ce-banned-cells ce-spare-cells ce-changes
ce-checks: $(CE_DIR)/final.odb
	@failed=""; \
	for step in $(CE_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then verdict=pass; else verdict=FAIL; failed="$$failed $$step"; fi; \
	  echo "compact ECO check $$step: $$verdict, $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "compact ECO checks failed:$$failed"; exit 1; fi; \
	echo "compact ECO checks passed: $(CE_CHECKS)"
