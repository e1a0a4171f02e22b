TB_DIR ?= build/tb
TB_TOP = grosseto_tlb_tb
TB_RTL_LIST ?= rtl/files.f
TB_RTL = $(shell grep -v '^\s*\#' $(TB_RTL_LIST) 2>/dev/null)
# a configuration with a patched bench gives the folder of its copy
TB_SRC ?= tb
TB_CELLS = $(TB_SRC)/cells/ICGx2_ASAP7_75t_L.v
TB_FILES = $(TB_SRC)/tlb_ref_model.sv $(TB_SRC)/tlb_tb_pkg.sv $(TB_SRC)/tlb_req_driver.sv $(TB_SRC)/tlb_rsp_checker.sv \
  $(TB_SRC)/tlb_axi_hub.sv $(TB_SRC)/tlb_cmd_driver.sv $(TB_SRC)/tlb_ring_driver.sv $(TB_SRC)/grosseto_tlb_tb.sv
TB_INCLUDES = $(TB_SRC)/tlb_tests.svh $(TB_SRC)/tlb_tests_added.svh
TB_PERIOD ?= +period_ns=0.869
TB_SEED ?= 1

# one line per run, as design.json lists them
TB_RUNS = \
  "+test=hit_stream" \
  "+test=miss_stream" \
  "+test=workload +seed=11" \
  "+test=idle" \
  "+test=merge_storm +seed=5" \
  "+test=commands +seed=7" \
  "+test=faults +seed=3" \
  "+test=backpressure +seed=9" \
  "+test=resets_core +seed=13 +ring_ns=7.3" \
  "+test=resets_ring +seed=17 +ring_ns=13.7" \
  "+test=ring +seed=19" \
  "+test=wake +seed=23"

TB_SIM = poppy sim -I $(TB_SRC) --timescale 1ns/1ps --cache $(TB_DIR)/poppy/cache --top $(TB_TOP) --seed $(TB_SEED) --threads 4

.PHONY: bench bench-four-state bench-reset-x

# $(call bench_runs,simulator options,log folder): every run of TB_RUNS; a run fails unless the simulator
# exits 0 and the bench's last line is BENCH PASS
define bench_runs
	@mkdir -p $(2)
	@status=0; for run in $(TB_RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(TB_SIM) $(1) $(TB_RTL) $(TB_CELLS) $(TB_FILES) $$run $(TB_PERIOD) > $(2)/$$name.log 2>&1; \
	  rc=$$?; end=$$(date +%s.%N); \
	  last=$$(grep -v '^poppy: ' $(2)/$$name.log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-45s %s %6.2f s\n' "$$name" $$verdict $$(echo "$$end - $$start" | bc); \
	  grep '^FIGURE' $(2)/$$name.log | sed 's/^/    /'; \
	done; exit $$status
endef

# every run with the block's registers and memories drawn at random at the start, then in four states
bench:
	$(call bench_runs,--two-state=random:$(TB_SEED) --two-state-module grosseto_tlb,$(TB_DIR)/logs)

bench-four-state:
	$(call bench_runs,,$(TB_DIR)/poppy)

# four-state reset check: no control output is unknown once reset has reached the core
bench-reset-x:
	@mkdir -p $(TB_DIR)/poppy
	poppy sim -I $(TB_SRC) --timescale 1ns/1ps --cache $(TB_DIR)/poppy/cache --top $(TB_TOP) --seed $(TB_SEED) \
	  $(TB_RTL) $(TB_CELLS) $(TB_FILES) +test=idle +reset_only $(TB_PERIOD) > $(TB_DIR)/poppy/reset_x.log 2>&1 \
	  || { tail -20 $(TB_DIR)/poppy/reset_x.log; exit 1; }
	@grep -v '^poppy: ' $(TB_DIR)/poppy/reset_x.log | tail -n 1 | grep -qx 'BENCH PASS' || { tail -20 $(TB_DIR)/poppy/reset_x.log; exit 1; }
	@echo "reset check passed"

SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt
SCAN_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_MACROS = $(wildcard rtl/macros/*.v)
SCAN_SIM = poppy sim --top scan_shift_tb -nospecify --threads 4 --build-threads 4
SCAN_BREAK = --chain 5 --position 300

.PHONY: scan-shift scan-shift-selftest

# $(call scan_shift_run,netlist,chain list,folder): bench and simulation into folder/sim.log, which ends with the exit code
define scan_shift_run
	@rm -rf $(3) && mkdir -p $(3)
	@{ test -n "$(SCAN_CELLS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; echo "SCAN SHIFT FAIL"; false; }; } > $(3)/sim.log 2>&1 \
	  && python3 scripts/scan_shift.py --netlist $(1) --chains $(2) --cells $(SCAN_CELLS) --out $(3) >> $(3)/sim.log 2>&1 \
	  && timeout 600 $(SCAN_SIM) $(SCAN_CELLS) $(3)/scan_shift_cells.v $(SCAN_MACROS) $(1) $(3)/scan_shift_tb.sv >> $(3)/sim.log 2>&1; \
	  echo "exit $$?" >> $(3)/sim.log
endef

# last line of the bench, without the simulator's own lines and the exit code
scan_shift_verdict = grep -v '^poppy: ' $(1)/sim.log | sed '$$d' | tail -n 1
scan_shift_exit = tail -n 1 $(1)/sim.log

# passes only when the simulator exits 0 and the bench ends with the pass line
scan-shift:
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR)/run)
	@grep -v '^poppy: ' $(SCAN_DIR)/run/sim.log | sed '$$d' | tail -n 40
	@test "$$($(call scan_shift_exit,$(SCAN_DIR)/run))" = "exit 0" \
	  && test "$$($(call scan_shift_verdict,$(SCAN_DIR)/run))" = "SCAN SHIFT PASS" \
	  || { echo "scan shift check failed, see $(SCAN_DIR)/run/sim.log"; exit 1; }

# each broken input must end in the fail line with a non-zero exit, and only the broken chain may fail
scan-shift-selftest:
	@mkdir -p $(SCAN_DIR)/broken
	python3 scripts/scan_shift_break.py rewire $(SCAN_BREAK) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/broken/rewired.v
	python3 scripts/scan_shift_break.py swap $(SCAN_BREAK) --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/broken/swapped.txt
	python3 scripts/scan_shift_break.py drop $(SCAN_BREAK) --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/broken/dropped.txt
	$(call scan_shift_run,$(SCAN_DIR)/broken/rewired.v,$(SCAN_CHAINS),$(SCAN_DIR)/rewired)
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_DIR)/broken/swapped.txt,$(SCAN_DIR)/swapped)
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_DIR)/broken/dropped.txt,$(SCAN_DIR)/dropped)
	@status=0; chain=$$(echo '$(SCAN_BREAK)' | awk '{print $$2}'); \
	for case in rewired swapped; do \
	  failing=$$(grep -E '^ +[0-9]+ +[0-9]+ +FAIL' $(SCAN_DIR)/$$case/sim.log | awk '{print $$1}' | tr '\n' ' '); \
	  grep -E '^ +[0-9]+ +[0-9]+ +FAIL' $(SCAN_DIR)/$$case/sim.log | sed "s/^/$$case: /"; \
	  if [ "$$($(call scan_shift_exit,$(SCAN_DIR)/$$case))" != "exit 0" ] \
	    && [ "$$($(call scan_shift_verdict,$(SCAN_DIR)/$$case))" = "SCAN SHIFT FAIL" ] && [ "$$failing" = "$$chain " ]; \
	  then echo "$$case: caught"; else echo "$$case: NOT CAUGHT"; status=1; fi; \
	done; \
	grep 'chain list' $(SCAN_DIR)/dropped/sim.log | sed 's/^/dropped: /'; \
	if [ "$$($(call scan_shift_exit,$(SCAN_DIR)/dropped))" != "exit 0" ] \
	  && [ "$$($(call scan_shift_verdict,$(SCAN_DIR)/dropped))" = "SCAN SHIFT FAIL" ] \
	  && grep -q 'chain list does not match' $(SCAN_DIR)/dropped/sim.log; \
	then echo "dropped: caught"; else echo "dropped: NOT CAUGHT"; status=1; fi; \
	exit $$status

# gate-level activity of the idle and workload runs on the final netlist, each over the window that its figures mark
POWER_DIR ?= build/power
POWER_NETLIST ?= $(FLOW_DIR)/final.v
POWER_TOP = grosseto_tlb_power_tb
POWER_BENCH = $(TB_SRC)/power/grosseto_tlb_power_tb.sv
POWER_RUN_idle = +test=idle
POWER_RUN_workload = +test=workload +seed=11
POWER_KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
POWER_CELLS = $(POWER_DIR)/cells/asap7_R.v $(POWER_DIR)/cells/asap7_L.v $(POWER_DIR)/cells/asap7_SL.v
POWER_SIM = poppy sim -I $(TB_SRC) --timescale 1ns/1ps --cache $(POWER_DIR)/cache --seed $(TB_SEED) --threads 4

.PHONY: power-activity

# Poppy writes activity only inside modules without a specify block, so the kit's models are copied without theirs,
# each delayed input tied to its pin. The LVT and SLVT copies are renamed from RVT, less the cells that tb/cells models.
$(POWER_DIR)/cells/asap7_R.v: $(POWER_KIT_MODELS)
	@test -n "$^" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	cat $^ | awk '/^[ \t]*`(end)?celldefine/ {next} \
	  /^[ \t]*specify/ {inside = 1} !inside {print} /^[ \t]*endspecify/ {inside = 0} \
	  /^[ \t]*wire[ \t]+delayed_/ {rest = $$0; \
	    while (match(rest, /delayed_[A-Za-z0-9_]+/)) { \
	      name = substr(rest, RSTART, RLENGTH); rest = substr(rest, RSTART + RLENGTH); \
	      if (name !~ /__/) printf "\tassign %s = %s;\n", name, substr(name, 9) } }' > $@

$(POWER_DIR)/cells/asap7_L.v $(POWER_DIR)/cells/asap7_SL.v: $(POWER_DIR)/cells/asap7_%.v: $(POWER_DIR)/cells/asap7_R.v $(TB_CELLS)
	awk '/^primitive/ {inside = 1} !inside {print} /^endprimitive/ {inside = 0}' $< | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  | awk -v own="$(notdir $(basename $(TB_CELLS)))" 'BEGIN {split(own, names, " "); for (i in names) skip[names[i]] = 1} \
	    /^module / {name = $$2; sub(/[ (].*/, "", name); dropped = (name in skip)} !dropped {print} /^endmodule/ {dropped = 0}' > $@

# The RTL run gives the window, and the netlist run must print the same figures with no bench error up to its end.
# The activity reader takes escapes in net names only, so they are dropped from instance names, which need none.
$(POWER_DIR)/%.saif: $(POWER_NETLIST) $(POWER_CELLS) $(TB_RTL) $(TB_CELLS) $(TB_FILES) $(TB_INCLUDES) $(POWER_BENCH)
	@test -n "$(POWER_RUN_$*)" || { echo "no activity run named $*"; exit 1; }
	@mkdir -p $(POWER_DIR)
	$(POWER_SIM) --top $(TB_TOP) $(TB_RTL) $(TB_CELLS) $(TB_FILES) $(POWER_RUN_$*) $(TB_PERIOD) > $(POWER_DIR)/$*_rtl.log 2>&1 \
	  && grep -v '^poppy: ' $(POWER_DIR)/$*_rtl.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { echo "the RTL run $* failed, see $(POWER_DIR)/$*_rtl.log"; exit 1; }
	@from=$$(sed -n 's/^FIGURE $*_from_ns //p' $(POWER_DIR)/$*_rtl.log); to=$$(sed -n 's/^FIGURE $*_to_ns //p' $(POWER_DIR)/$*_rtl.log); \
	test -n "$$from" && test -n "$$to" || { echo "the RTL run $* prints no $*_from_ns and $*_to_ns"; exit 1; }; \
	echo "$*: activity of $(POWER_NETLIST) from $$from to $$to ns"; \
	$(POWER_SIM) -nospecify -initreg random:$(TB_SEED) --top $(POWER_TOP) \
	  $(POWER_NETLIST) $(POWER_CELLS) $(TB_CELLS) $(filter %_pkg.sv rtl/macros/%,$(TB_RTL)) $(TB_FILES) $(POWER_BENCH) \
	  --activity $@.raw --activity-scope $(POWER_TOP).bench.dut --activity-from $$(awk -v t=$$from 'BEGIN {printf "%d", t * 1000 + 0.5}') \
	  $(POWER_RUN_$*) $(TB_PERIOD) +window_to_ns=$$to > $(POWER_DIR)/$*_gates.log 2>&1 \
	  || { echo "the netlist run $* failed, see $(POWER_DIR)/$*_gates.log"; exit 1; }; \
	grep -qx "FIGURE $*_from_ns $$from" $(POWER_DIR)/$*_gates.log && grep -qx "FIGURE $*_to_ns $$to" $(POWER_DIR)/$*_gates.log \
	  && grep -q '^WINDOW END .*, 0 bench errors$$' $(POWER_DIR)/$*_gates.log && ! grep -q '^ERROR' $(POWER_DIR)/$*_gates.log \
	  || { echo "the netlist run $* left the RTL run's window or failed a check, see $(POWER_DIR)/$*_gates.log"; exit 1; }
	sed '/^(INSTANCE / s/\\//g' $@.raw > $@ && rm $@.raw

power-activity: $(POWER_DIR)/idle.saif $(POWER_DIR)/workload.saif

# Timing simulation of a database's routed netlist with its delays (SDF) from the views: every bench run at
# SS with the maximum delays and at FF with the minimum ones. The kit's cell models keep their specify
# blocks; the LVT and SLVT copies are renamed from RVT. scripts/gls_wrapper.py puts the netlist under the
# bench with each clock pin one insertion delay ahead of the bench's clock, and scripts/gls_check.py
# judges each run. The shared models are built once; each run has its own folder and cache.
GLS_DIR ?= build/gls/$(VIEWS_NAME)
GLS_CELL_DIR = build/gls/cells
GLS_KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
GLS_CELLS = $(GLS_CELL_DIR)/asap7_R.v $(GLS_CELL_DIR)/asap7_L.v $(GLS_CELL_DIR)/asap7_SL.v
GLS_MACRO_FILES = $(filter rtl/macros/%,$(TB_RTL))
gls_empty =
gls_comma = ,
GLS_MACROS = $(subst $(gls_empty) $(gls_empty),$(gls_comma),$(strip $(notdir $(basename $(GLS_MACRO_FILES)))))
GLS_DELAYS_ss = max
GLS_DELAYS_ff = min
GLS_JOBS ?= 6
GLS_SIM = poppy sim -I $(TB_SRC) --timescale-override 1ns/1ps --seed $(TB_SEED) --threads 2 --top $(TB_TOP) -initreg random:$(TB_SEED) \
  -sdf_macro $(GLS_MACROS) +no_notifier

.PHONY: gls gls-one gls-eco gls-selftest

$(GLS_CELL_DIR)/asap7_R.v: $(GLS_KIT_MODELS)
	@test -n "$^" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	cat $^ > $@

$(GLS_CELL_DIR)/asap7_L.v $(GLS_CELL_DIR)/asap7_SL.v: $(GLS_CELL_DIR)/asap7_%.v: $(GLS_CELL_DIR)/asap7_R.v
	awk '/^primitive/ {inside = 1} !inside {print} /^endprimitive/ {inside = 0}' $< | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# $(call gls_run,corner,folder,run name,bench arguments): one simulation into folder/name.log, ending with its exit code
define gls_run
latency=$(VIEWS_DIR)/work/latency_$(1).txt; \
clk_latency=$$(awk '$$1 == "clk" {print $$2}' $$latency); ring_latency=$$(awk '$$1 == "ring_clk" {print $$2}' $$latency); \
{ timeout 1800 $(GLS_SIM) --cache $(2)/$(3).cache -sdf $(GLS_DELAYS_$(1)):$(TB_TOP).dut.routed=$(VIEWS_BASE)_$(1).sdf \
    -tchk_report $(2)/$(3).tchk $(GLS_CELLS) $(filter %_pkg.sv,$(TB_RTL)) $(GLS_MACRO_FILES) $(2)/netlist.v $(2)/wrapper.v \
    $(TB_FILES) $(4) $(TB_PERIOD) +clk_latency_ns=$$clk_latency +ring_latency_ns=$$ring_latency > $(2)/$(3).log 2>&1; \
  echo "exit $$?" >> $(2)/$(3).log; rm -rf $(2)/$(3).cache; }
endef

# $(call gls_shift_run,corner,folder): the scan shift bench on the netlist with its delays, all chains shifting at 100 MHz
define gls_shift_run
{ rm -rf $(2)/shift_tb; python3 scripts/scan_shift.py --netlist $(VIEWS_BASE).v --chains $(SCAN_CHAINS) --cells $(SCAN_CELLS) \
    --out $(2)/shift_tb > $(2)/shift.log 2>&1 \
  && timeout 1800 poppy sim --top scan_shift_tb --timescale-override 1ns/1ps --seed $(TB_SEED) --threads 2 -initreg random:$(TB_SEED) \
    -sdf_macro $(GLS_MACROS) +no_notifier --cache $(2)/shift.cache -sdf $(GLS_DELAYS_$(1)):scan_shift_tb.dut=$(VIEWS_BASE)_$(1).sdf \
    -tchk_report $(2)/shift.tchk $(GLS_CELLS) $(GLS_MACRO_FILES) $(VIEWS_BASE).v $(2)/shift_tb/scan_shift_tb.sv >> $(2)/shift.log 2>&1; \
  echo "exit $$?" >> $(2)/shift.log; rm -rf $(2)/shift.cache; }
endef

# every bench run and the scan shift at both corners, GLS_JOBS at a time; each verdict line goes to the summary
gls: $(GLS_CELLS)
	@$(MAKE) --no-print-directory $(VIEWS_BASE).v $(VIEWS_SDF_CORNERS:%=$(VIEWS_BASE)_%.sdf)
	@status=0; for corner in $(VIEWS_SDF_CORNERS); do \
	  dir=$(GLS_DIR)/$$corner; rm -rf $$dir; mkdir -p $$dir; \
	  python3 scripts/gls_wrapper.py --netlist $(VIEWS_BASE).v --out $$dir || exit 1; \
	done; \
	for corner in $(VIEWS_SDF_CORNERS); do \
	  n=0; for run in $(TB_RUNS); do n=$$((n + 1)); echo "$$corner run$$n $$run"; done; echo "$$corner shift"; \
	done | xargs -P $(GLS_JOBS) -L 1 sh -c 'corner=$$0; name=$$1; shift 1; \
	  $(MAKE) --no-print-directory gls-one GLS_CORNER=$$corner GLS_NAME=$$name GLS_ARGS="$$*"'; \
	for corner in $(VIEWS_SDF_CORNERS); do \
	  n=0; for run in $(TB_RUNS); do n=$$((n + 1)); \
	    python3 scripts/gls_check.py --log $(GLS_DIR)/$$corner/run$$n.log --tchk $(GLS_DIR)/$$corner/run$$n.tchk \
	      --name "$(VIEWS_NAME) $$corner $$run" || status=1; \
	  done; \
	  python3 scripts/gls_check.py --log $(GLS_DIR)/$$corner/shift.log --tchk $(GLS_DIR)/$$corner/shift.tchk --no-wrapper \
	    --verdicts "SCAN SHIFT PASS,SCAN SHIFT FAIL" --from-ps 5000 --name "$(VIEWS_NAME) $$corner scan shift" || status=1; \
	done > $(GLS_DIR)/summary.txt; \
	cat $(GLS_DIR)/summary.txt; \
	echo "gls $(VIEWS_NAME): $$(grep -c '^pass' $(GLS_DIR)/summary.txt) of $$(grep -c -E '^(pass|FAIL)' $(GLS_DIR)/summary.txt) runs pass"; \
	exit $$status

GLS_RUN_DIR ?= $(GLS_DIR)/$(GLS_CORNER)
gls-one:
	@$(if $(filter shift,$(GLS_NAME)),$(call gls_shift_run,$(GLS_CORNER),$(GLS_RUN_DIR)),$(call gls_run,$(GLS_CORNER),$(GLS_RUN_DIR),$(GLS_NAME),$(GLS_ARGS)))

gls-eco:
	@test -s $(ECO_RC_RULES) || { echo "gls-eco: no extraction rules $(ECO_RC_RULES), see make kit-update"; exit 1; }
	@test -s $(ECO_DIR)/final.odb || { echo "gls-eco: no ECO database $(ECO_DIR)/final.odb"; exit 1; }
	@$(MAKE) --no-print-directory -o $(ECO_DIR)/final.odb gls VIEWS_SOURCE=$(ECO_DIR) VIEWS_NAME=eco VIEWS_RC_RULES=$(ECO_RC_RULES)

# The check must fail on a run at SS with the clock at 700 ps, where the slow paths miss setup, and on a
# run whose timing-check report is missing.
gls-selftest: $(GLS_CELLS)
	@$(MAKE) --no-print-directory $(VIEWS_BASE).v $(VIEWS_BASE)_ss.sdf
	@dir=$(GLS_DIR)/selftest; rm -rf $$dir; mkdir -p $$dir; \
	python3 scripts/gls_wrapper.py --netlist $(VIEWS_BASE).v --out $$dir || exit 1; \
	$(MAKE) --no-print-directory gls-one GLS_CORNER=ss GLS_NAME=fast_clock GLS_RUN_DIR=$$dir \
	  GLS_ARGS="+test=hit_stream" TB_PERIOD=+period_ns=0.700; \
	status=0; \
	if python3 scripts/gls_check.py --log $$dir/fast_clock.log --tchk $$dir/fast_clock.tchk --name "fast clock" > $$dir/fast_clock.verdict; \
	then echo "gls self-test: a 700 ps clock at SS was NOT caught"; status=1; \
	else echo "gls self-test, fast clock: $$(head -n 1 $$dir/fast_clock.verdict | cut -c 1-200)"; fi; \
	if python3 scripts/gls_check.py --log $$dir/fast_clock.log --tchk $$dir/none.tchk --name "missing report" > $$dir/missing.verdict; \
	then echo "gls self-test: a missing timing-check report was NOT caught"; status=1; \
	else echo "gls self-test, missing report: $$(head -n 1 $$dir/missing.verdict | cut -c 1-200)"; fi; \
	exit $$status
