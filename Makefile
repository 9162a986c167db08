SHELL := /bin/bash
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/zrop.toml
# A derived level's sign-off folders carry its name in front.
SIGNOFF_PREFIX ?=

include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk
-include model/model.mk
-include eco/eco3/eco3.mk
-include flow/zrop_eco2/level.mk
-include flow/zrop_1100/level.mk
-include flow/zrop_compact/level.mk
-include eco/eco2/eco2.mk
-include scripts/timer_correlation.mk
-include scripts/slow_wires.mk

# FUNCTION
# The bench and its mutants run as the sign-off command judges them.
.PHONY: bench mutants
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/$(SIGNOFF_PREFIX)bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(SIGNOFF_PREFIX)mutants

# REFERENCE MODEL
.PHONY: model-test
model-test:
	$(PYTHON) -m pytest -q model

# CONTINUOUS INTEGRATION
# Function first, the patched RTL of ECO 3 with its own bench too, then the frozen block's flow through
# global placement, its equivalence with the RTL, the early sign-off of the placed DEF and the
# floorplan and scan rules. Each delivered level then takes the same flow steps on the netlist of
# ECO 3, and the 1.1 GHz grade also runs its bench at its own period.
.PHONY: ci early equivalence-ci
ci: model-test mutants eco3-mutants flow-ci equivalence-ci early zrop_eco2-ci zrop_1100-ci zrop_compact-ci

# The stitched netlist of the flow's last CI stage is proved equal to the RTL.
equivalence-ci: $(FLOW_DIR)/8_scan_stitch.odb
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_DIR)/8_scan_stitch.v

early: $(FLOW_DIR)/8_scan_stitch.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/8_scan_stitch.def --out build/signoff/$(SIGNOFF_PREFIX)early

# SIGN-OFF
# Every stage from the RTL to GDS and the hand-off views of the frozen block and the three delivered
# levels, then for each level the whole sign-off with the project's own checks and the view checks on
# the same build. Runs outside CI. The levels' sign-offs are independent, so they run in SIGNOFF_LANES
# lanes of SIGNOFF_THREADS each.
FINAL_NETLIST := $(FLOW_DIR)/final/zrop.v
SIGNOFF_LEVELS := zrop zrop_eco2 zrop_1100_eco2 zrop_compact
SIGNOFF_LANES ?= 2
SIGNOFF_THREADS ?= 6

# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv, --release applies the release bars.
# A record run takes SIGNOFF_LANES=1, so that no two runs write the file at once. Each level's
# target exits non-zero on any miss, and make -k goes on with the others.
.PHONY: signoff own-checks $(SIGNOFF_LEVELS:%=signoff-%)
signoff: layout views zrop_eco2-eco2 zrop_1100-eco2 zrop_compact-eco2
	$(MAKE) --no-print-directory -k -O -j $(SIGNOFF_LANES) $(SIGNOFF_LEVELS:%=signoff-%)

signoff_run = $(SIGNOFF) run $(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(2)

signoff-zrop:
	status=0; \
	  $(call signoff_run,$(SIGNOFF_CONFIG),zrop) || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory views-check views-budgets || status=1; \
	  exit $$status

# A delivered level's final layout is its recovered one. Its stage margins are also reported on the
# routed database before the recovery, where they judge the estimates.
signoff-zrop_eco2:
	status=0; \
	  $(call signoff_run,$(ZROP_ECO2_CONFIG),zrop_eco2) || status=1; \
	  $(MAKE) --no-print-directory zrop_eco2-checks || status=1; \
	  $(MAKE) --no-print-directory zrop_eco2-eco2-views zrop_eco2-eco2-views-check zrop_eco2-eco2-views-budgets || status=1; \
	  exit $$status

# The own checks of zrop_1100_eco2 run ahead of its sign-off, whose fault of the layer RC check reads the
# extraction that they keep.
signoff-zrop_1100_eco2:
	status=0; \
	  $(MAKE) --no-print-directory zrop_1100_eco2-checks || status=1; \
	  $(call signoff_run,$(ZROP_1100_CONFIG),zrop_1100_eco2) || status=1; \
	  $(MAKE) --no-print-directory zrop_1100-eco2-views zrop_1100-eco2-views-check zrop_1100-eco2-views-budgets || status=1; \
	  exit $$status

signoff-zrop_compact:
	status=0; \
	  $(call signoff_run,$(ZROP_COMPACT_CONFIG),zrop_compact) || status=1; \
	  $(MAKE) --no-print-directory zrop_compact-checks || status=1; \
	  $(MAKE) --no-print-directory zrop_compact-eco2-views zrop_compact-eco2-views-check zrop_compact-eco2-views-budgets || status=1; \
	  exit $$status

own-checks: layout
	failed=0; \
	  $(MAKE) --no-print-directory layout-checks || failed=1; \
	  $(MAKE) --no-print-directory flow-check || failed=1; \
	  $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || failed=1; \
	  $(MAKE) --no-print-directory reset-xcheck XCHECK_NETLIST=$(FINAL_NETLIST) || failed=1; \
	  exit $$failed

# README PICTURE
# The floorplan of the final layout (macros, cells by unit, clock root and pin sides) without its
# routing, committed with this rule as its generator. A level names its own picture.
DOC_PICTURE ?= doc/layout_zrop.png

.PHONY: doc-picture
doc-picture: $(FINAL_DIR)/$(FLOW_DESIGN).def flow/floorplan_picture.py
	$(GDS_PYTHON) flow/floorplan_picture.py --def $(FINAL_DIR)/$(FLOW_DESIGN).def --tech $(FLOW_TECH) \
	  --out $(DOC_PICTURE) > $(FLOW_DIR)/logs/doc_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/doc_picture.log; exit 1; }
