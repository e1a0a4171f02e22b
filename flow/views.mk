.PHONY: views views-eco views-check views-check-selftest

# hand-off views of one routed database
VIEWS_SOURCE ?= $(FLOW_DIR)
VIEWS_NAME ?= frozen
VIEWS_DIR = build/views/$(VIEWS_NAME)
VIEWS_RC_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_THREADS ?= 4
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_SDF_CORNERS = ss ff
VIEWS_BASE = $(VIEWS_DIR)/grosseto_tlb
VIEWS_FILES = $(VIEWS_BASE).gds $(VIEWS_BASE).v $(VIEWS_BASE).lef $(VIEWS_BASE).spef \
  $(VIEWS_CORNERS:%=$(VIEWS_BASE)_%.lib) $(VIEWS_MODES:%=$(VIEWS_BASE)_%.sdc) $(VIEWS_SDF_CORNERS:%=$(VIEWS_BASE)_%.sdf)
VIEWS_ENV = VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

# $(call views_session,script,log name,settings)
define views_session
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) $(3) $(PNR) $(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
endef

views: $(VIEWS_FILES)
	@$(MAKE) --no-print-directory views-check

# ECO database as it stands, extracted at the raised capacitance of the kit update
ECO_DIR ?= build/eco
ECO_RC_RULES ?= $(KIT_DIR)/rcx_patterns.rules
views-eco:
	@test -s $(ECO_RC_RULES) || { echo "views-eco: no extraction rules $(ECO_RC_RULES), see make kit-update"; exit 1; }
	@test -s $(ECO_DIR)/final.odb || { echo "views-eco: no ECO database $(ECO_DIR)/final.odb"; exit 1; }
	@$(MAKE) --no-print-directory -o $(ECO_DIR)/final.odb views VIEWS_SOURCE=$(ECO_DIR) VIEWS_NAME=eco VIEWS_RC_RULES=$(ECO_RC_RULES)

# layout, netlist and parasitics. Each also depends on the database's own files, which no rule makes,
# because a caller that passes -o with final.odb (so that an inner make does not build the database
# again) would otherwise leave every view as it was after the database changed.
$(VIEWS_BASE).gds: $(VIEWS_SOURCE)/final.odb $(VIEWS_SOURCE)/final.gds
	@mkdir -p $(@D)
	cp $(VIEWS_SOURCE)/final.gds $@

$(VIEWS_BASE).v: $(VIEWS_SOURCE)/final.odb $(VIEWS_SOURCE)/final.v
	@mkdir -p $(@D)
	cp $(VIEWS_SOURCE)/final.v $@

$(VIEWS_BASE).lef $(VIEWS_BASE).spef &: $(VIEWS_SOURCE)/final.odb $(VIEWS_SOURCE)/final.def $(VIEWS_RC_RULES) flow/views_layout.tcl
	$(call views_session,flow/views_layout.tcl,layout,VIEWS_RC_RULES=$(VIEWS_RC_RULES))

# Timing models are written from the functional constraints without input drivers,
# because a model counts the clock port's driver into every arc.
$(VIEWS_DIR)/work/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@

$(VIEWS_BASE)_%.lib: $(VIEWS_BASE).spef $(VIEWS_DIR)/work/model.sdc flow/views_timing.tcl
	$(call views_session,flow/views_timing.tcl,model_$*,VIEWS_CORNERS=$* VIEWS_SDC=$(VIEWS_DIR)/work/model.sdc VIEWS_MODEL=$@)

# Delays for timing simulation, one corner a session, from the functional constraints as they stand,
# with the mean clock arrival at the registers of each clock beside them.
$(VIEWS_BASE)_%.sdf $(VIEWS_DIR)/work/latency_%.txt &: $(VIEWS_BASE).spef $(FUNC_SDC) flow/views_timing.tcl
	$(call views_session,flow/views_timing.tcl,sdf_$*,VIEWS_CORNERS=$* VIEWS_SDC=$(FUNC_SDC) VIEWS_SDF=$(VIEWS_BASE)_$*.sdf VIEWS_SDF_LATENCY=$(VIEWS_DIR)/work/latency_$*.txt)

# Each mode's constraints are read on the routed database and written back resolved, so that
# nothing is sourced. Both sign-off corners are loaded, as in the layout flow, because the port
# budgets take as reference the register nearest the mean clock arrival at every loaded corner.
# The functional view comes from the configuration's own functional SDC.
$(VIEWS_BASE)_func.sdc: $(FUNC_SDC) $(VIEWS_BASE).spef flow/views_timing.tcl
	$(call views_session,flow/views_timing.tcl,sdc_func,VIEWS_CORNERS="ss ff" VIEWS_SDC=$< VIEWS_WRITE_SDC=$@)

$(VIEWS_BASE)_shift.sdc: constraints/shift.sdc $(VIEWS_BASE).spef flow/views_timing.tcl
	$(call views_session,flow/views_timing.tcl,sdc_shift,VIEWS_CORNERS="ss ff" VIEWS_SDC=$< VIEWS_WRITE_SDC=$@)

# read the views back against the netlist's ports
VIEWS_CHECK = tclsh scripts/check_views.tcl --netlist $(VIEWS_BASE).v

views-check:
	@$(VIEWS_CHECK) --lef $(VIEWS_BASE).lef $(VIEWS_CORNERS:%=--liberty $(VIEWS_BASE)_%.lib) \
	  $(VIEWS_MODES:%=--sdc $(VIEWS_BASE)_%.sdc) > $(VIEWS_DIR)/check.rpt 2>&1; \
	  status=$$?; cat $(VIEWS_DIR)/check.rpt; exit $$status

# Each case replaces one view by a broken copy, and the check must fail on it for the stated reason.
VIEWS_BAD = $(VIEWS_DIR)/selftest
VIEWS_GOOD_LEF = --lef $(VIEWS_BASE).lef
VIEWS_GOOD_LIB = --liberty $(VIEWS_BASE)_ss.lib
VIEWS_GOOD_SDC = --sdc $(VIEWS_BASE)_func.sdc

# $(call views_must_fail,case,arguments,expected message)
define views_must_fail
	@$(VIEWS_CHECK) $(2) > $(VIEWS_BAD)/$(1).out 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '$(3)' $(VIEWS_BAD)/$(1).out; then \
	    echo "views self-test: $(1) was not caught (exit $$status)"; cat $(VIEWS_BAD)/$(1).out; exit 1; fi; \
	  echo "views self-test, $(1): $$(grep -m1 '$(3)' $(VIEWS_BAD)/$(1).out)"
endef

views-check-selftest: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_BAD)
	sed -e 's/^  PIN rsp0_valid$$/  PIN rsp0_valud/' -e 's/^  END rsp0_valid$$/  END rsp0_valud/' \
	  $(VIEWS_BASE).lef > $(VIEWS_BAD)/renamed_pin.lef
	sed -e '/^  PIN rsp0_valid$$/,/DIRECTION/ s/DIRECTION OUTPUT/DIRECTION INPUT/' \
	  $(VIEWS_BASE).lef > $(VIEWS_BAD)/wrong_direction.lef
	awk '/^    pin\("rsp0_valid"\)/ { skip = 1 } !skip { print } skip && /^    }$$/ { skip = 0 }' \
	  $(VIEWS_BASE)_ss.lib > $(VIEWS_BAD)/missing_pin.lib
	sed -e '/^  type ("axi_araddr")/,/^  }/ { s/bit_width : 40;/bit_width : 39;/; s/bit_from : 39;/bit_from : 38;/ }' \
	  $(VIEWS_BASE)_ss.lib > $(VIEWS_BAD)/narrow_bus.lib
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS_BASE)_func.sdc; } > $(VIEWS_BAD)/sourced.sdc
	$(call views_must_fail,renamed_pin,--lef $(VIEWS_BAD)/renamed_pin.lef $(VIEWS_GOOD_LIB) $(VIEWS_GOOD_SDC),missing pins: rsp0_valid)
	$(call views_must_fail,wrong_direction,--lef $(VIEWS_BAD)/wrong_direction.lef $(VIEWS_GOOD_LIB) $(VIEWS_GOOD_SDC),wrong directions: rsp0_valid input)
	$(call views_must_fail,supply_blockage,--lef $(VIEWS_DIR)/work/grosseto_tlb.full.lef $(VIEWS_GOOD_LIB) $(VIEWS_GOOD_SDC),blockage on M9)
	$(call views_must_fail,missing_pin,$(VIEWS_GOOD_LEF) --liberty $(VIEWS_BAD)/missing_pin.lib $(VIEWS_GOOD_SDC),missing pins: rsp0_valid)
	$(call views_must_fail,narrow_bus,$(VIEWS_GOOD_LEF) --liberty $(VIEWS_BAD)/narrow_bus.lib $(VIEWS_GOOD_SDC),bus axi_araddr is)
	$(call views_must_fail,same_corner,$(VIEWS_GOOD_LEF) $(VIEWS_GOOD_LIB) $(VIEWS_GOOD_LIB) $(VIEWS_GOOD_SDC),corners are not apart)
	$(call views_must_fail,missing_liberty,$(VIEWS_GOOD_LEF) --liberty $(VIEWS_BAD)/none.lib $(VIEWS_GOOD_SDC),missing or empty file)
	$(call views_must_fail,sourced_sdc,$(VIEWS_GOOD_LEF) $(VIEWS_GOOD_LIB) --sdc $(VIEWS_BAD)/sourced.sdc,names a path)
	$(call views_must_fail,source_constraints,$(VIEWS_GOOD_LEF) $(VIEWS_GOOD_LIB) --sdc $(FUNC_SDC),is no SDC command)
	@echo "views self-test: every broken view was caught"
