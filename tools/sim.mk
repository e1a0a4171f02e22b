TB_DIR ?= build/tb
TB_TOP = grosseto_tlb_tb
TB_RTL_LIST ?= rtl/files.f
TB_RTL = $(shell grep -v '^\s*\#' $(TB_RTL_LIST) 2>/dev/null)
TB_CELLS = tb/cells/ICGx2_ASAP7_75t_L.v
TB_FILES = tb/tlb_ref_model.sv tb/tlb_tb_pkg.sv tb/tlb_req_driver.sv tb/tlb_rsp_checker.sv \
  tb/tlb_axi_hub.sv tb/tlb_cmd_driver.sv tb/tlb_ring_driver.sv tb/grosseto_tlb_tb.sv
TB_INCLUDES = tb/tlb_tests.svh
TB_PERIOD = +period_ns=0.869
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
  "+test=ring +seed=19"

TB_VERILATOR = verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -Itb --top-module $(TB_TOP)
TB_BIN = $(TB_DIR)/verilator/$(TB_TOP)

.PHONY: bench bench-build bench-poppy bench-reset-x

$(TB_BIN): $(TB_RTL) $(TB_CELLS) $(TB_FILES) $(TB_INCLUDES)
	@mkdir -p $(TB_DIR)
	$(TB_VERILATOR) -Mdir $(TB_DIR)/verilator -o $(TB_TOP) $(TB_RTL) $(TB_CELLS) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(TB_DIR)/build.log; exit 1; }

bench-build: $(TB_BIN)

# every run from a random start state; a run fails unless its last line before the simulator's own report is BENCH PASS
bench: $(TB_BIN)
	@mkdir -p $(TB_DIR)/logs
	@status=0; for run in $(TB_RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(TB_BIN) $$run +verilator+rand+reset+2 +verilator+seed+$(TB_SEED) $(TB_PERIOD) > $(TB_DIR)/logs/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(sed '/^- .*Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $(TB_DIR)/logs/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_DIR)/logs/$$name.log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-45s %s %6.2f s\n' "$$name" $$verdict $$(echo "$$end - $$start" | bc); \
	  grep '^FIGURE' $(TB_DIR)/logs/$$name.log | sed 's/^/    /'; \
	done; exit $$status

# the same runs in four states
bench-poppy:
	@mkdir -p $(TB_DIR)/poppy
	@status=0; for run in $(TB_RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  poppy sim -I tb --timescale 1ns/1ps --cache $(TB_DIR)/poppy/cache --top $(TB_TOP) --seed $(TB_SEED) \
	    $(TB_RTL) $(TB_CELLS) $(TB_FILES) $$run $(TB_PERIOD) > $(TB_DIR)/poppy/$$name.log 2>&1; \
	  rc=$$?; last=$$(grep -v '^poppy: ' $(TB_DIR)/poppy/$$name.log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-45s %s\n' "$$name" $$verdict; \
	done; exit $$status

# four-state reset check: no control output is unknown once reset has reached the core
bench-reset-x:
	@mkdir -p $(TB_DIR)/poppy
	poppy sim -I tb --timescale 1ns/1ps --cache $(TB_DIR)/poppy/cache --top $(TB_TOP) --seed $(TB_SEED) \
	  $(TB_RTL) $(TB_CELLS) $(TB_FILES) +test=idle +reset_only $(TB_PERIOD) > $(TB_DIR)/poppy/reset_x.log 2>&1 \
	  || { tail -20 $(TB_DIR)/poppy/reset_x.log; exit 1; }
	@grep -v '^poppy: ' $(TB_DIR)/poppy/reset_x.log | tail -n 1 | grep -qx 'BENCH PASS' || { tail -20 $(TB_DIR)/poppy/reset_x.log; exit 1; }
	@echo "reset check passed"
