FLOW_DIR ?= build/flow
RTL_LIST ?= rtl/files.f
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS ?= 8
FUNC_SDC = constraints/func.sdc
SIGNOFF_CONFIG ?= signoff/grosseto_tlb.toml
NETLIST = $(FLOW_DIR)/synth/grosseto_tlb.v
RTL_FILES = $(shell grep -v '^\s*\#' $(RTL_LIST) 2>/dev/null)

export PLATFORM_DIR THREADS FLOW_DIR

.PHONY: all synth floorplan pdn scan global_place stitch place early check-floorplan picture picture-final picture-units clean-flow FORCE

all: place

include tools/flow.mk
include tools/sim.mk
include flow/backend.mk
include flow/views.mk
include tools/eq.mk

# a stage reruns when the hash of its inputs changes, not their dates
define input_hash
	@mkdir -p $(@D)
	@{ cat $(1); echo "$(TOOL_VERSIONS) $(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

FLOW_RC_FILES = $(if $(FLOW_RC_DIR),$(FLOW_RC_DIR)/setRC.tcl $(FLOW_RC_DIR)/rcx_patterns.rules)
FLOW_COMMON = flow/load.tcl flow/settings.tcl $(FUNC_SDC) $(HOOK_FILES) $(FLOW_RC_FILES) $(FLOW_DONT_USE) $(FLOW_SETTINGS)
# a configuration may give its own wire RC folder and do-not-use list (see flow/settings.tcl)
FLOW_RC_DIR ?=
FLOW_DONT_USE ?=
FLOW_SETTINGS ?=
STAGE_ENV = NETLIST=$(NETLIST) PLACE_INPUT=$(PLACE_INPUT) FLOW_SDC=$(FUNC_SDC) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_RC_DIR=$(FLOW_RC_DIR) FLOW_DONT_USE=$(FLOW_DONT_USE) FLOW_SETTINGS=$(FLOW_SETTINGS)

# run one layout stage: $(call stage,script,checkpoint)
define stage
	@mkdir -p $(FLOW_DIR)/logs
	$(STAGE_ENV) $(PNR) $(1) > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; }
endef

# synthesis
$(FLOW_DIR)/synth.hash: $(RTL_LIST) $(RTL_FILES) FORCE
	$(call input_hash,$(RTL_LIST) $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC),$(SYNTH_SETTINGS))

synth: $(NETLIST)

# floorplan, power grid, scan flops (a configuration with another outline has its own floorplan)
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
$(FLOW_DIR)/floorplan.hash: $(NETLIST) FORCE
	$(call input_hash,$(NETLIST) $(FLOW_COMMON) $(FLOORPLAN_SCRIPT))
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.hash
	$(call stage,$(FLOORPLAN_SCRIPT),2_floorplan)

$(FLOW_DIR)/pdn.hash: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call input_hash,$(FLOW_DIR)/2_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl)
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.hash
	$(call stage,flow/pdn.tcl,3_pdn)

$(FLOW_DIR)/scan.hash: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call input_hash,$(FLOW_DIR)/3_pdn.odb $(FLOW_COMMON) flow/scan_swap.tcl)
$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/scan.hash
	$(call stage,flow/scan_swap.tcl,4_scan)

floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan.odb

# placement, scan stitching, repair and legal placement
$(FLOW_DIR)/global_place.hash: $(FLOW_DIR)/4_scan.odb FORCE
	$(call input_hash,$(FLOW_DIR)/4_scan.odb $(FLOW_COMMON) flow/global_place.tcl)
$(FLOW_DIR)/5_global.odb: $(FLOW_DIR)/global_place.hash
	$(call stage,flow/global_place.tcl,5_global)

$(FLOW_DIR)/stitch.hash: $(FLOW_DIR)/5_global.odb FORCE
	$(call input_hash,$(FLOW_DIR)/5_global.odb $(FLOW_COMMON) flow/scan_stitch.tcl)
$(FLOW_DIR)/6_stitch.odb: $(FLOW_DIR)/stitch.hash
	$(call stage,flow/scan_stitch.tcl,6_stitch)

# spare cells, where the configuration's settings ask for them, go in ahead of legal placement
SPARE_CELLS ?= 0
PLACE_INPUT = $(if $(filter 1,$(SPARE_CELLS)),6_spare,6_stitch)
$(FLOW_DIR)/spare.hash: $(FLOW_DIR)/6_stitch.odb FORCE
	$(call input_hash,$(FLOW_DIR)/6_stitch.odb $(FLOW_COMMON) flow/spare_cells.tcl)
$(FLOW_DIR)/6_spare.odb: $(FLOW_DIR)/spare.hash
	$(call stage,flow/spare_cells.tcl,6_spare)

$(FLOW_DIR)/place.hash: $(FLOW_DIR)/$(PLACE_INPUT).odb FORCE
	$(call input_hash,$(FLOW_DIR)/$(PLACE_INPUT).odb $(FLOW_COMMON) flow/place.tcl)
$(FLOW_DIR)/7_placed.odb: $(FLOW_DIR)/place.hash
	$(call stage,flow/place.tcl,7_placed)
	@cat $(FLOW_DIR)/reports/placed_wns.rpt $(FLOW_DIR)/reports/placed_tns.rpt

global_place: $(FLOW_DIR)/5_global.odb
stitch: $(FLOW_DIR)/6_stitch.odb
place: $(FLOW_DIR)/7_placed.odb

# checks on the placed design
early: $(FLOW_DIR)/7_placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/7_placed.def --out $(FLOW_DIR)/early

check-floorplan: $(FLOW_DIR)/7_placed.odb
	LAYOUT_DEF=$(FLOW_DIR)/7_placed.def openroad -exit -no_init scripts/check_floorplan.tcl

# layout pictures, placed and final (each configuration names its own files)
PICTURE_PLACED ?= runs/placed.png
PICTURE_FINAL ?= runs/final.png
PICTURE_UNITS ?= runs/units.png
picture: $(FLOW_DIR)/7_placed.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/7_placed.def LAYOUT_IMAGE=$(PICTURE_PLACED) IMAGE_WIDTH=480 \
	  openroad -exit -no_init scripts/layout_image.tcl

picture-final: $(FLOW_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/final.def LAYOUT_IMAGE=$(PICTURE_FINAL) IMAGE_WIDTH=960 \
	  openroad -exit -no_init scripts/layout_image.tcl

# the README's picture: the routed cells before fill, coloured by unit, with the SRAMs and the pins
PYTHON_EXE ?= python3
picture-units: $(FLOW_DIR)/11_eco.odb
	$(PYTHON_EXE) scripts/unit_picture.py --platform $(PLATFORM_DIR) --width 960 $(FLOW_DIR)/11_eco.def $(PICTURE_UNITS)

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.hash $(FLOW_DIR)/synth $(FLOW_DIR)/logs $(FLOW_DIR)/reports

# continuous integration
CI_DIR ?= build/ci
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
# The early step has already held the same constraints to the placed netlist (constrained, exceptions, sdc).
# On the routed design those three took 19 minutes, so CI leaves them to make signoff.
CI_LAYOUT_CHECKS ?= macros,placement,grid,routing,parasitics,slack,electrical
# the compact derivative's ECO has its sign-off groups on the patched sources early in this lane; its
# layout runs in make signoff, as the kit update's does
CI_STEPS = ci-function ce-ci-function place early check-floorplan finish ci-layout equivalence scan-shift bench-reset-x skew vt-share
# the speed grade and the compact derivative beside them, one after the other: each one's sign-off
# groups on the sources, its flow to GDS, its early checks and its proof. The speed grade's routed layout
# checks (15 minutes) are left to make signoff, whose whole run holds them, so that CI stays near 30 minutes.
CI_SG_STEPS = sg-ci-function sg-finish sg-early sg-equivalence
CI_CP_STEPS = cp-ci-function cp-finish cp-early cp-check-floorplan cp-equivalence cp-spare-cells

.PHONY: ci ci-function ci-layout ci-steps signoff signoff-scripts release

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/function

# the routed layout: macros, supplies, opens, router markers, slack and electrical limits
ci-layout: $(FLOW_DIR)/final.odb
	signoff run $(SIGNOFF_CONFIG) --only $(CI_LAYOUT_CHECKS) --out $(CI_DIR)/layout

# each step runs even when one before it fails, so that one run shows every failure
ci-steps:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); verdict=pass; \
	  else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  echo "ci step $$step: $$verdict, $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the released block's steps and the other two chains run side by side, each at half the threads
CI_THREADS ?= 7
ci:
	@mkdir -p $(CI_DIR)
	@status=0; \
	$(MAKE) --no-print-directory ci-steps STEPS="$(CI_SG_STEPS) $(CI_CP_STEPS)" THREADS=$(CI_THREADS) > $(CI_DIR)/derived.log 2>&1 & derived=$$!; \
	$(MAKE) --no-print-directory ci-steps STEPS="$(CI_STEPS)" THREADS=$(CI_THREADS) || status=1; \
	wait $$derived || status=1; \
	echo "speed grade and compact derivative:"; cat $(CI_DIR)/derived.log; \
	grep -h '^ci step\|passed, ' $(CI_DIR)/derived.log; \
	exit $$status

# sign-off from a clean checkout: the level to GDS, the whole command, then the own measurements
SIGNOFF_SCRIPTS = check-floorplan equivalence scan-shift bench-reset-x skew vt-share idle-power

signoff-scripts:
	@failed=""; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(SIGNOFF_SCRIPTS)"

# every configuration that make signoff builds and signs off: its label, its sign-off name
# (signoff/NAME.toml, reported in build/signoff/NAME), and the targets that build its database, run
# its own checks, write its views and run its timing simulation.
SIGNOFF_CONFIGS ?= \
  frozen:grosseto_tlb:finish:signoff-scripts:views:gls \
  eco:grosseto_tlb_eco:eco-finish:eco-checks:views-eco:gls-eco \
  speed_grade:grosseto_tlb_1250:sg-finish:sg-checks:sg-views:sg-gls \
  compact:grosseto_tlb_compact:cp-finish:cp-checks:cp-views:cp-gls \
  compact_eco:grosseto_tlb_compact_eco:ce-finish:ce-checks:ce-views:ce-gls
SIGNOFF_LABELS = $(foreach entry,$(SIGNOFF_CONFIGS),$(firstword $(subst :, ,$(entry))))
signoff_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(SIGNOFF_CONFIGS))))

SIGNOFF_FLAGS ?= --record
SIGNOFF_LOGS = build/signoff_logs
SIGNOFF_RUN ?= signoff run
SIGNOFF_PEAK = python3 scripts/peak_memory.py
# each whole run's longest checks and tool sessions, and the longest session against its time-out
SIGNOFF_TIMES = python3 scripts/signoff_times.py

.PHONY: signoff-times-selftest
# the times check fails on a missing report, on a check without seconds and on a session past half its time-out
SIGNOFF_TIMES_SELFTEST = build/signoff_times_selftest
signoff-times-selftest:
	@rm -rf $(SIGNOFF_TIMES_SELFTEST); mkdir -p $(SIGNOFF_TIMES_SELFTEST)/empty $(SIGNOFF_TIMES_SELFTEST)/noseconds/t $(SIGNOFF_TIMES_SELFTEST)/long/t
	@echo '{"name": "x", "checks": {"sdc": {"status": "pass"}}}' > $(SIGNOFF_TIMES_SELFTEST)/noseconds/report.json
	@touch $(SIGNOFF_TIMES_SELFTEST)/noseconds/t/a.log.cmd $(SIGNOFF_TIMES_SELFTEST)/noseconds/t/a.log
	@echo '{"name": "x", "checks": {"sdc": {"status": "pass", "seconds": 2000}}}' > $(SIGNOFF_TIMES_SELFTEST)/long/report.json
	@touch -d '2026-01-01 00:00:00' $(SIGNOFF_TIMES_SELFTEST)/long/t/audit.log.cmd
	@touch -d '2026-01-01 00:31:00' $(SIGNOFF_TIMES_SELFTEST)/long/t/audit.log
	@status=0; for case in empty noseconds long; do \
	  if $(SIGNOFF_TIMES) $(SIGNOFF_TIMES_SELFTEST)/$$case signoff/grosseto_tlb.limits.toml > $(SIGNOFF_TIMES_SELFTEST)/$$case.log 2>&1; \
	  then echo "FAIL  $$case: the times check passed"; status=1; \
	  else echo "pass  $$case: $$(tail -n 1 $(SIGNOFF_TIMES_SELFTEST)/$$case.log)"; fi; \
	done; exit $$status

# one whole run at a time, each after the one before it, because a run took up to 31.7 GiB (r52) on a
# machine of 47 GB. A run also waits for its own database.
signoff-run-eco: signoff-run-frozen
signoff-run-speed_grade: signoff-run-eco
signoff-run-compact: signoff-run-speed_grade
signoff-run-compact_eco: signoff-run-compact

# the work beside the runs goes one step at a time, databases first. Every step's make recomputes the
# input hashes of the flows and of the kit update that it reads, and two steps at once could race on them.
SIGNOFF_WORK = $(SIGNOFF_LABELS:%=signoff-database-%) $(SIGNOFF_LABELS:%=signoff-checks-%) \
  $(foreach label,$(SIGNOFF_LABELS),signoff-views-$(label) signoff-gls-$(label))
signoff_pairs = $(filter-out :%,$(join $(wordlist 2,$(words $(1)),$(1)),$(addprefix :,$(1))))
$(foreach pair,$(call signoff_pairs,$(SIGNOFF_WORK)),$(eval $(subst :,: | ,$(pair))))

# $(call signoff_work,kind,field): one work step of configuration $* into its own log and status.
# The step always succeeds for make, so that the rest of the schedule goes on, and make signoff reads
# the statuses. The inner make runs serially, as each step did on its own.
define signoff_work
@log=$(SIGNOFF_LOGS)/$*_$(1); \
if [ $(1) != database ] && [ "$$(cat $(SIGNOFF_LOGS)/$*_database.status 2>/dev/null)" != 0 ]; then \
  echo "not run: the database of $* failed" > $$log.log; echo 1 > $$log.status; \
  echo "$(1) $*: not run $$(date -u +%H:%M:%S)" >> $(SIGNOFF_LOGS)/schedule.log; \
else \
  echo "$(1) $*: started $$(date -u +%H:%M:%S)" >> $(SIGNOFF_LOGS)/schedule.log; \
  $(SIGNOFF_PEAK) $$log.workpeak -- $(MAKE) --no-print-directory -j1 $(call signoff_field,$*,$(2)) > $$log.log 2>&1; echo $$? > $$log.status; \
  echo "$(1) $*: exit $$(cat $$log.status) $$(date -u +%H:%M:%S)" >> $(SIGNOFF_LOGS)/schedule.log; \
fi
endef

.PHONY: signoff-all $(SIGNOFF_WORK) $(SIGNOFF_LABELS:%=signoff-run-%)

$(SIGNOFF_LABELS:%=signoff-database-%): signoff-database-%:
	$(call signoff_work,database,3)

$(SIGNOFF_LABELS:%=signoff-checks-%): signoff-checks-%: signoff-database-%
	$(call signoff_work,checks,4)

$(SIGNOFF_LABELS:%=signoff-views-%): signoff-views-%: signoff-database-%
	$(call signoff_work,views,5)

$(SIGNOFF_LABELS:%=signoff-gls-%): signoff-gls-%: signoff-database-%
	$(call signoff_work,gls,6)

# a whole sign-off run with the peak memory of its process tree; a configuration without a database gets no run
$(SIGNOFF_LABELS:%=signoff-run-%): signoff-run-%: signoff-database-%
	@log=$(SIGNOFF_LOGS)/$*; \
	if [ "$$(cat $(SIGNOFF_LOGS)/$*_database.status 2>/dev/null)" = 0 ]; then \
	  echo "run $*: started $$(date -u +%H:%M:%S)" >> $(SIGNOFF_LOGS)/schedule.log; \
	  $(SIGNOFF_PEAK) $$log.peak -- $(SIGNOFF_RUN) signoff/$(call signoff_field,$*,2).toml $(SIGNOFF_FLAGS) > $$log.log 2>&1; \
	  echo $$? > $$log.status; \
	  echo "run $*: exit $$(cat $$log.status) $$(date -u +%H:%M:%S)" >> $(SIGNOFF_LOGS)/schedule.log; \
	else \
	  echo "no run: the database of $* failed" > $$log.log; echo 1 > $$log.status; \
	  echo "run $*: not run $$(date -u +%H:%M:%S)" >> $(SIGNOFF_LOGS)/schedule.log; \
	fi

signoff-all: $(SIGNOFF_LABELS:%=signoff-run-%) $(SIGNOFF_WORK)

# two jobs: the chain of whole runs, and the work beside it. Each run's and each work step's process
# tree has its peak memory measured, and so has the whole schedule, runs and work together.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.status $(SIGNOFF_LOGS)/*.peak $(SIGNOFF_LOGS)/*.workpeak $(SIGNOFF_LOGS)/*.log
	@start=$$(date +%s); status=0; \
	$(SIGNOFF_PEAK) $(SIGNOFF_LOGS)/schedule.total -- $(MAKE) --no-print-directory -j2 signoff-all || status=1; \
	cat $(SIGNOFF_LOGS)/schedule.log; \
	grep -h -i -E '^[a-z ]*checks (passed|failed)' $(SIGNOFF_LABELS:%=$(SIGNOFF_LOGS)/%_checks.log); \
	for entry in $(SIGNOFF_CONFIGS); do \
	  label=$${entry%%:*}; rest=$${entry#*:}; name=$${rest%%:*}; \
	  echo "$$label: $$(tail -n 1 $(SIGNOFF_LOGS)/$$label.log)"; \
	  cat $(SIGNOFF_LOGS)/$$label.peak || status=1; \
	  $(SIGNOFF_TIMES) build/signoff/$$name signoff/$$name.toml > $(SIGNOFF_LOGS)/$${label}_times.log 2>&1 || status=1; \
	  tail -n 1 $(SIGNOFF_LOGS)/$${label}_times.log; \
	done; \
	grep -h '^views check' $(SIGNOFF_LABELS:%=$(SIGNOFF_LOGS)/%_views.log); \
	grep -h '^gls ' $(SIGNOFF_LABELS:%=$(SIGNOFF_LOGS)/%_gls.log); \
	for step in $(SIGNOFF_LABELS) $(foreach kind,database checks views gls,$(SIGNOFF_LABELS:%=%_$(kind))); do \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null)" = 0 ] || { echo "failed: $$step"; status=1; }; \
	done; \
	test -s $(SIGNOFF_LOGS)/schedule.total || { echo "failed: no peak memory of the schedule"; status=1; }; \
	echo "largest work step beside the runs: $$(sort -k3 -n -r $(SIGNOFF_LOGS)/*.workpeak | head -n 1)"; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) min, $$(sort -k3 -n -r $(SIGNOFF_LOGS)/*.peak | head -n 1 | cut -d, -f1) in the largest sign-off run, $$(cut -d, -f1 $(SIGNOFF_LOGS)/schedule.total) for runs and work together"; \
	exit $$status

# make signoff with the release bars in place of recording: the databases rebuilt from a clean
# checkout, and each sign-off run compared with the committed record (nothing may be open)
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# protocol models, outside CI
.PHONY: model
model:
	model/run.sh build/model
include eco/eco.mk
include flow/speed_grade.mk
include flow/compact.mk
include eco/compact/compact_eco.mk
