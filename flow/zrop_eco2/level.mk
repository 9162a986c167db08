# 1.0 GHZ GRADE
# The level zrop_eco2 is the block at 1.0 GHz with the function of ECO 3, laid out on the block's
# floorplan with its own overlay and build folder, and the leakage recovery as its last stage:
# make zrop_eco2-TARGET makes the block's TARGET for it (synth, flow-ci, layout, views, eco2 and so on).
ZROP_ECO2_DIR := build/zrop_eco2
ZROP_ECO2_CONFIG := signoff/zrop_eco2.toml
ZROP_ECO2_OVERLAY := flow/zrop_eco2/settings.tcl

zrop_eco2_vars = FLOW_DIR=$(ZROP_ECO2_DIR)/flow FLOW_NETLIST=$(ZROP_ECO2_DIR)/synth/zrop.v \
  FLOW_RTL=$(ECO3_DIR)/rtl FLOW_OVERLAY=$(ZROP_ECO2_OVERLAY) SYNTH_DIR=$(ZROP_ECO2_DIR)/synth \
  RTL_FILES="$(ECO3_RTL_FILES)" EQ_DIR=$(ZROP_ECO2_DIR)/eq SCAN_CHAINS=$(ZROP_ECO2_DIR)/flow/scan_chains.json \
  CHECKS_DIR=$(ZROP_ECO2_DIR)/checks SIGNOFF_CONFIG=$(ZROP_ECO2_CONFIG) SIGNOFF_PREFIX=zrop_eco2_ \
  DOC_PICTURE=doc/layout.png RECOVERY_LEVEL=zrop_eco2

# DESIGN
# The patched design of ECO 3 with the overlay as its flow settings.
$(ZROP_ECO2_DIR)/design.json: $(ECO3_DIR)/design.json
	@mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["flow"] = {"config": "$(ZROP_ECO2_OVERLAY)", "sdc": ["$(FLOW_SDC)"]}; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

zrop_eco2-%: $(ZROP_ECO2_DIR)/design.json FORCE
	$(MAKE) --no-print-directory $(zrop_eco2_vars) $*

# OWN CHECKS
# Those of the recovery, on the final layout, with the stage margins also judged on the routed
# database before the recovery.
.PHONY: zrop_eco2-checks
zrop_eco2-checks: $(ZROP_ECO2_DIR)/design.json
	failed=0; \
	  $(MAKE) --no-print-directory $(zrop_eco2_vars) $(ZROP_ECO2_DIR)/flow/reports/stage_margins.txt || failed=1; \
	  cat $(ZROP_ECO2_DIR)/flow/reports/stage_margins.txt; \
	  $(MAKE) --no-print-directory $(zrop_eco2_vars) eco2-own-checks || failed=1; \
	  exit $$failed

# CI
# The flow through global placement and scan stitching, its equivalence with the patched RTL, the
# early sign-off of the placed DEF and the floorplan check.
.PHONY: zrop_eco2-ci
zrop_eco2-ci: zrop_eco2-flow-ci zrop_eco2-equivalence-ci zrop_eco2-early
