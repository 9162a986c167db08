# DIE-COST DERIVATIVE
# The level zrop_compact is the block at 1.0 GHz with the function of ECO 3 on a smaller outline, at
# 60% starting utilization. It runs the block's own rules on the patched copy that ECO 3 makes, with
# the block's constraints, its own flow overlay and build folder: make zrop_compact-TARGET makes the
# block's TARGET for it (flow-ci, layout, views, own-checks and so on). Its netlist is that of
# zrop_eco2, from the same RTL and constraints.
ZROP_COMPACT_DIR := build/zrop_compact
ZROP_COMPACT_CONFIG := signoff/zrop_compact.toml
ZROP_COMPACT_OVERLAY := flow/zrop_compact/settings.tcl
ZROP_COMPACT_OVERLAY_FILES := $(filter-out $(ZROP_COMPACT_OVERLAY),$(sort $(wildcard flow/zrop_compact/*.tcl)))

zrop_compact_vars = FLOW_DIR=$(ZROP_COMPACT_DIR)/flow FLOW_NETLIST=$(ZROP_ECO2_DIR)/synth/zrop.v \
  FLOW_RTL=$(ECO3_DIR)/rtl FLOW_OVERLAY=$(ZROP_COMPACT_OVERLAY) FLOW_OVERLAY_FILES="$(ZROP_COMPACT_OVERLAY_FILES)" \
  SYNTH_DIR=$(ZROP_ECO2_DIR)/synth RTL_FILES="$(ECO3_RTL_FILES)" EQ_DIR=$(ZROP_COMPACT_DIR)/eq \
  SCAN_CHAINS=$(ZROP_COMPACT_DIR)/flow/scan_chains.json CHECKS_DIR=$(ZROP_COMPACT_DIR)/checks \
  SIGNOFF_CONFIG=$(ZROP_COMPACT_CONFIG) SIGNOFF_PREFIX=zrop_compact_ DOC_PICTURE=doc/layout_compact.png \
  RECOVERY_LEVEL=zrop_compact

# DESIGN
# The patched design of ECO 3, whose bench runs at the block's period.
$(ZROP_COMPACT_DIR)/design.json: $(ECO3_DIR)/design.json
	@mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["flow"] = {"config": "$(ZROP_COMPACT_OVERLAY)", "sdc": ["$(FLOW_SDC)"]}; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

zrop_compact-%: $(ZROP_COMPACT_DIR)/design.json FORCE
	$(MAKE) --no-print-directory $(zrop_compact_vars) $*

# OWN CHECKS
# Those of the recovery's levels, on the final layout, with the stage margins also judged on the routed
# database before the recovery.
.PHONY: zrop_compact-checks
zrop_compact-checks: $(ZROP_COMPACT_DIR)/design.json
	failed=0; \
	  $(MAKE) --no-print-directory $(zrop_compact_vars) $(ZROP_COMPACT_DIR)/flow/reports/stage_margins.txt || failed=1; \
	  cat $(ZROP_COMPACT_DIR)/flow/reports/stage_margins.txt; \
	  $(MAKE) --no-print-directory $(zrop_compact_vars) eco2-own-checks || failed=1; \
	  exit $$failed

# CI
# The flow through global placement and scan stitching, its equivalence with the patched RTL, the
# early sign-off of the placed DEF and the floorplan check at 60%. The bench is that of zrop_eco2.
.PHONY: zrop_compact-ci
zrop_compact-ci: zrop_compact-flow-ci zrop_compact-equivalence-ci zrop_compact-early
