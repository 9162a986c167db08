# SPEED GRADE AT 1.1 GHZ
# The block at a 0.908 ns clock with the function of ECO 3, with its own constraints, flow overlay and
# build folder. The flow's ECO round mends the slew misses that its routed database keeps, and the
# leakage recovery on that round's layout makes the level zrop_1100_eco2: make zrop_1100-TARGET makes
# the block's TARGET for it (synth, flow-ci, layout, eco, views, eco2 and so on).
ZROP_1100_DIR := build/zrop_1100
ZROP_1100_CONFIG := signoff/zrop_1100_eco2.toml
ZROP_1100_PERIOD_NS := 0.908
ZROP_1100_SDC := constraints/zrop_1100/zrop_func.sdc
ZROP_1100_CONSTRAINTS := $(sort $(wildcard constraints/zrop_1100/*.sdc)) constraints/zrop_shared.sdc constraints/zrop_shift.sdc \
  /opt/signoff/sdc.tcl
ZROP_1100_OVERLAY := flow/zrop_1100/settings.tcl
ZROP_1100_OVERLAY_FILES := $(filter-out $(ZROP_1100_OVERLAY),$(sort $(wildcard flow/zrop_1100/*.tcl)))
ZROP_1100_LAYER_RC := $(wildcard flow/zrop_1100/layer_rc.tcl)

zrop_1100_vars = FLOW_DIR=$(ZROP_1100_DIR)/flow FLOW_NETLIST=$(ZROP_1100_DIR)/synth/zrop.v FLOW_SDC=$(ZROP_1100_SDC) \
  FLOW_CONSTRAINTS="$(ZROP_1100_CONSTRAINTS)" FLOW_RTL=$(ECO3_DIR)/rtl FLOW_OVERLAY=$(ZROP_1100_OVERLAY) \
  FLOW_OVERLAY_FILES="$(ZROP_1100_OVERLAY_FILES)" SYNTH_DIR=$(ZROP_1100_DIR)/synth SYNTH_SDC=$(ZROP_1100_SDC) \
  SYNTH_LAYER_RC=$(or $(ZROP_1100_LAYER_RC),flow/layer_rc.tcl) RTL_FILES="$(ECO3_RTL_FILES)" EQ_DIR=$(ZROP_1100_DIR)/eq \
  SCAN_CHAINS=$(ZROP_1100_DIR)/flow/scan_chains.json CHECKS_DIR=$(ZROP_1100_DIR)/checks \
  SIGNOFF_CONFIG=$(ZROP_1100_CONFIG) SIGNOFF_PREFIX=zrop_1100_ DOC_PICTURE=doc/layout_1100.png \
  RECOVERY_LEVEL=zrop_1100_eco2 RECOVERY_BASE=eco

# DESIGN
# The patched design of ECO 3 with the grade's clock period, which the bench runs at.
$(ZROP_1100_DIR)/design.json: $(ECO3_DIR)/design.json
	@mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); period = float(sys.argv[3]); \
	  d["clocks"] = [dict(c, period_ns=period, target_ns=period) if c["port"] == "clk" else c for c in d["clocks"]]; \
	  d["flow"] = {"config": "$(ZROP_1100_OVERLAY)", "sdc": ["$(ZROP_1100_SDC)"]}; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@ $(ZROP_1100_PERIOD_NS)

zrop_1100-%: $(ZROP_1100_DIR)/design.json FORCE
	$(MAKE) --no-print-directory $(zrop_1100_vars) $*

# OWN CHECKS
# Those of the recovery, on the final layout, with the stage margins also judged on the ECO round's
# layout before the recovery.
.PHONY: zrop_1100_eco2-checks
zrop_1100_eco2-checks: $(ZROP_1100_DIR)/design.json
	failed=0; \
	  $(MAKE) --no-print-directory $(zrop_1100_vars) $(ZROP_1100_DIR)/flow/reports/eco_stage_margins.txt || failed=1; \
	  cat $(ZROP_1100_DIR)/flow/reports/eco_stage_margins.txt; \
	  $(MAKE) --no-print-directory $(zrop_1100_vars) eco2-own-checks || failed=1; \
	  exit $$failed

# CI
# The patched bench at the grade's period, the flow through global placement and scan stitching, its
# equivalence with the patched RTL and the early sign-off of the placed DEF.
.PHONY: zrop_1100-ci
zrop_1100-ci: zrop_1100-bench zrop_1100-flow-ci zrop_1100-equivalence-ci zrop_1100-early
