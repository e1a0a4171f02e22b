# synthesis and place-and-route tools, and how the flow calls them

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION)

# synthesis thresholds, with SLVT left to repair
SYNTH_VT ?= LVT RVT
SYNTH_DONT_USE ?=
# synthesis effort, the tool's default unless a configuration names one
SYNTH_EFFORT ?=
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_SETTINGS = $(SYNTH_VT) $(SYNTH_DONT_USE) $(SYNTH_EFFORT)

PNR = laypnr -exit
FLOW_HOOKS = tools/hooks
HOOK_FILES = $(wildcard $(FLOW_HOOKS)/*.tcl)

$(NETLIST): $(FLOW_DIR)/synth.hash
	@mkdir -p $(FLOW_DIR)/synth
	SYNTH_DIR=$(FLOW_DIR)/synth SYNTH_VT="$(SYNTH_VT)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT="$(SYNTH_EFFORT)" RTL_LIST=$(RTL_LIST) SYNTH_SDC=$(FUNC_SDC) \
	  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  gatesyn $(SYNTH_SCRIPT) > $(FLOW_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(FLOW_DIR)/synth/synth.log
