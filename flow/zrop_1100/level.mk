# SPEED GRADE AT 1.1 GHZ
# The level zrop_1100 is the block at a 0.908 ns clock with the function of ECO 1. It runs the block's
# own rules on the patched copy that ECO 1 makes, with its own constraints, flow overlay and build
# folder: make zrop_1100-TARGET makes the block's TARGET for it (synth, flow-ci, layout, views,
# views-check, own-checks and so on).
ZROP_1100_DIR := build/zrop_1100
ZROP_1100_CONFIG := signoff/zrop_1100.toml
ZROP_1100_PERIOD_NS := 0.908
ZROP_1100_SDC := constraints/zrop_1100/zrop_func.sdc
ZROP_1100_CONSTRAINTS := $(sort $(wildcard constraints/zrop_1100/*.sdc)) constraints/zrop_shared.sdc constraints/zrop_shift.sdc \
  /opt/signoff/sdc.tcl
ZROP_1100_OVERLAY := flow/zrop_1100/settings.tcl
ZROP_1100_OVERLAY_FILES := $(filter-out $(ZROP_1100_OVERLAY),$(sort $(wildcard flow/zrop_1100/*.tcl)))
ZROP_1100_LAYER_RC := $(wildcard flow/zrop_1100/layer_rc.tcl)

zrop_1100_vars = FLOW_DIR=$(ZROP_1100_DIR)/flow FLOW_NETLIST=$(ZROP_1100_DIR)/synth/zrop.v FLOW_SDC=$(ZROP_1100_SDC) \
  FLOW_CONSTRAINTS="$(ZROP_1100_CONSTRAINTS)" FLOW_RTL=$(ECO1_DIR)/rtl FLOW_OVERLAY=$(ZROP_1100_OVERLAY) \
  FLOW_OVERLAY_FILES="$(ZROP_1100_OVERLAY_FILES)" SYNTH_DIR=$(ZROP_1100_DIR)/synth SYNTH_SDC=$(ZROP_1100_SDC) \
  SYNTH_LAYER_RC=$(or $(ZROP_1100_LAYER_RC),flow/layer_rc.tcl) RTL_FILES="$(ECO1_RTL_FILES)" EQ_DIR=$(ZROP_1100_DIR)/eq \
  SCAN_CHAINS=$(ZROP_1100_DIR)/flow/scan_chains.json CHECKS_DIR=$(ZROP_1100_DIR)/checks \
  SIGNOFF_CONFIG=$(ZROP_1100_CONFIG) SIGNOFF_PREFIX=zrop_1100_ DOC_PICTURE=doc/layout_1100.png

# DESIGN
# The patched design of ECO 1 with the grade's clock period, which the bench runs at.
$(ZROP_1100_DIR)/design.json: $(ECO1_DIR)/design.json
	@mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); period = float(sys.argv[3]); \
	  d["clocks"] = [dict(c, period_ns=period, target_ns=period) if c["port"] == "clk" else c for c in d["clocks"]]; \
	  d["flow"] = {"config": "$(ZROP_1100_OVERLAY)", "sdc": ["$(ZROP_1100_SDC)"]}; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@ $(ZROP_1100_PERIOD_NS)

zrop_1100-%: $(ZROP_1100_DIR)/design.json FORCE
	$(MAKE) --no-print-directory $(zrop_1100_vars) $*

# CI
# The locked bench at the grade's period, the flow through global placement and scan stitching, its
# equivalence with the patched RTL and the early sign-off of the placed DEF.
.PHONY: zrop_1100-ci
zrop_1100-ci: zrop_1100-bench zrop_1100-flow-ci zrop_1100-equivalence-ci zrop_1100-early

# MACRO INPUTS OF RELEASE 1.1
# Macro inputs of the ECO 1 layout whose setup slack at 1.0 GHz, on its OpenRCX view, is less than
# the 92 ps that the period loses, each with its path through the hold delay on the pin's net.
ZROP_1100_MACRO_DIR := $(ZROP_1100_DIR)/macro_inputs

.PHONY: zrop_1100-macro-inputs
zrop_1100-macro-inputs: eco1
	$(MAKE) --no-print-directory $(ECO1_VIEWS_BUILD)/views/rc/$(FLOW_DESIGN).spef
	@mkdir -p $(ZROP_1100_MACRO_DIR)
	FLOW_TECH=$(FLOW_TECH) FLOW_SDC=$(FLOW_SDC) MACRO_DB=$(ECO1_LAYOUT_DIR)/$(FLOW_DESIGN).odb \
	  MACRO_SPEF=$(ECO1_VIEWS_BUILD)/views/rc/$(FLOW_DESIGN).spef MACRO_THRESHOLD=92 MACRO_OUT=$(ZROP_1100_MACRO_DIR) \
	  $(PNR) scripts/macro_inputs.tcl > $(ZROP_1100_MACRO_DIR)/macro_inputs.log 2>&1 \
	  || { tail -20 $(ZROP_1100_MACRO_DIR)/macro_inputs.log; exit 1; }
	$(PYTHON) scripts/macro_inputs.py --records $(ZROP_1100_MACRO_DIR)/records.tsv --paths $(ZROP_1100_MACRO_DIR)/paths.rpt \
	  --table $(ZROP_1100_MACRO_DIR)/macro_inputs.tsv --report $(ZROP_1100_MACRO_DIR)/macro_inputs.txt --hold-margin 12
	head -8 $(ZROP_1100_MACRO_DIR)/macro_inputs.txt
