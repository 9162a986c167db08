# FUNCTIONAL ECO 1
# The frozen RTL and bench stay as they are. Their patched copies are made under build/eco1, synthesized
# for the equivalence reference, and the netlist change is applied to the routed database of release 1.0.
ECO1_DIR := build/eco1
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_CONFIG := signoff/zrop_eco1.toml

# PATCHED COPY
$(ECO1_DIR)/stamps/copy: $(ECO1_PATCHES) design.json FORCE
	$(call content_stamp,$(ECO1_PATCHES) design.json $(RTL_FILES) $(shell find tb -type f | sort),copy)

$(ECO1_DIR)/design.json: $(ECO1_DIR)/stamps/copy
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb $(ECO1_DIR)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_DIR) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  move = lambda p: "$(ECO1_DIR)/" + p if p.startswith(("rtl/", "tb/")) else p; \
	  d["files"] = [move(p) for p in d["files"]]; d["bench"]["files"] = [move(p) for p in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

ECO1_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_DIR)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco1-copy
eco1-copy: $(ECO1_DIR)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the frozen design's synthesis. Its netlist is the reference of the
# equivalence checks of the ECO and the source of the cells that the change adds.
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth

.PHONY: eco1-synth
eco1-synth: $(ECO1_DIR)/design.json
	$(MAKE) --no-print-directory $(ECO1_SYNTH_DIR)/zrop.v SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)"

# NETLIST CHANGE
# The patched synthesis is flattened with the routed netlist's names, and the change is computed
# between the two.
ECO1_PATCH_DIR := $(ECO1_DIR)/patch
ECO1_LAYOUT_DIR := $(ECO1_DIR)/layout
ECO1_START := $(FLOW_DIR)/15_final.odb
ECO1_ENV = FLOW_TECH=$(FLOW_TECH) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_RTL=$(ECO1_DIR)/rtl

$(ECO1_DIR)/stamps/patch: eco1-synth $(FLOW_DIR)/stamps/15_final FORCE
	$(call content_stamp,$(ECO1_SYNTH_DIR)/zrop.v $(FINAL_DIR)/$(FLOW_DESIGN).v eco/eco1/flatten.tcl scripts/netlist_patch.py $(FLOW_TECH),$(PNR))

$(ECO1_PATCH_DIR)/change.tcl: $(ECO1_DIR)/stamps/patch | $(FINAL_DIR)/$(FLOW_DESIGN).v
	@mkdir -p $(ECO1_PATCH_DIR)
	FLOW_BUILD=$(ECO1_PATCH_DIR) $(ECO1_ENV) ECO_NETLIST=$(ECO1_SYNTH_DIR)/zrop.v ECO_FLAT=$(ECO1_PATCH_DIR)/synth_flat.v \
	  $(PNR) eco/eco1/flatten.tcl > $(ECO1_PATCH_DIR)/flatten.log 2>&1 || { tail -20 $(ECO1_PATCH_DIR)/flatten.log; exit 1; }
	$(PYTHON) scripts/netlist_patch.py --old $(FINAL_DIR)/$(FLOW_DESIGN).v --new $(ECO1_PATCH_DIR)/synth_flat.v \
	  --liberty $(TECH_LIBS_SS) --tcl $@.part --json $(ECO1_PATCH_DIR)/change.json | tee $(ECO1_PATCH_DIR)/patch.log
	mv $@.part $@

# LAYOUT
# The change on the routed database of release 1.0, then fill, checks and extraction.
$(ECO1_DIR)/stamps/layout: $(ECO1_PATCH_DIR)/change.tcl $(FLOW_DIR)/stamps/15_final FORCE
	$(call content_stamp,eco/eco1/eco.tcl $(ECO1_PATCH_DIR)/change.tcl $(FLOW_COMMON) $(BACKEND_COMMON) $(FLOW_DIR)/stamps/15_final,$(PNR))

$(ECO1_LAYOUT_DIR)/$(FLOW_DESIGN).odb: $(ECO1_DIR)/stamps/layout | $(ECO1_START)
	@mkdir -p $(ECO1_LAYOUT_DIR)
	rm -f $@
	FLOW_BUILD=$(ECO1_LAYOUT_DIR) $(ECO1_ENV) ECO_START=$(ECO1_START) ECO_CHANGE=$(ECO1_PATCH_DIR)/change.tcl \
	  $(PNR) eco/eco1/eco.tcl > $(ECO1_LAYOUT_DIR)/eco.log 2>&1 || { tail -20 $(ECO1_LAYOUT_DIR)/eco.log; rm -f $@; exit 1; }

$(ECO1_LAYOUT_DIR)/$(FLOW_DESIGN).def $(ECO1_LAYOUT_DIR)/$(FLOW_DESIGN).v $(ECO1_LAYOUT_DIR)/$(FLOW_DESIGN).spef: \
  $(ECO1_LAYOUT_DIR)/$(FLOW_DESIGN).odb

$(ECO1_LAYOUT_DIR)/$(FLOW_DESIGN).gds: $(ECO1_LAYOUT_DIR)/$(FLOW_DESIGN).odb flow/merge_gds.py
	$(GDS_PYTHON) flow/merge_gds.py --def $(ECO1_LAYOUT_DIR)/$(FLOW_DESIGN).def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) --cells $(TECH_GDS) --macros $(TECH_MACROS) \
	  --top $(FLOW_DESIGN) --out $@ > $(ECO1_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(ECO1_LAYOUT_DIR)/gds.log; exit 1; }

.PHONY: eco1 eco1-patch
eco1-patch: $(ECO1_PATCH_DIR)/change.tcl

eco1: $(ECO1_LAYOUT_DIR)/$(FLOW_DESIGN).gds
	cat $(ECO1_LAYOUT_DIR)/reports/eco1.txt

# OWN CHECKS OF THE ECO LAYOUT
# The project's layout checks on the ECO's layout and netlist, against the patched RTL. The scan
# chains are those of release 1.0, which the change leaves as they are. Stage margins are judged on
# the full run of the frozen design alone.
ECO1_REPORTS := $(ECO1_DIR)/reports
ECO1_FINAL = $(ECO1_LAYOUT_DIR)/$(FLOW_DESIGN)

.PHONY: eco1-own-checks
eco1-own-checks: $(ECO1_LAYOUT_DIR)/$(FLOW_DESIGN).gds
	@mkdir -p $(ECO1_REPORTS)
	failed=0; \
	  $(PYTHON) scripts/check_floorplan.py --legal --def $(ECO1_FINAL).def --start-def $(FLOW_DIR)/6_scan_swap.def \
	    --chains $(FLOW_DIR)/scan_chains.json --settings flow/settings.tcl --tech $(FLOW_TECH) \
	    --layers $(FLOW_TECH_DIR)/layers.tcl --rtl $(ECO1_DIR)/rtl || failed=1; \
	  $(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SHIFT_SIM)" --netlist $(ECO1_FINAL).v \
	    --chains $(FLOW_DIR)/scan_chains.json --work $(ECO1_DIR)/checks/scan_shift || failed=1; \
	  $(PYTHON) scripts/reset_xcheck.py --simulator "$(RESET_XCHECK_SIM)" --rtl $(ECO1_RTL_FILES) \
	    --work $(ECO1_DIR)/checks/reset_xcheck || failed=1; \
	  $(PYTHON) scripts/reset_xcheck.py --simulator "$(RESET_XCHECK_NETLIST_SIM)" --netlist $(ECO1_FINAL).v \
	    --work $(ECO1_DIR)/checks/reset_xcheck_netlist || failed=1; \
	  CLOCK_DB=$(ECO1_FINAL).odb CLOCK_SPEF=$(ECO1_FINAL).spef CLOCK_REPORT=$(ECO1_REPORTS)/clock_figures.txt \
	    FLOW_TECH=$(FLOW_TECH) FLOW_SDC=$(FLOW_SDC) $(PNR) scripts/clock_figures.tcl \
	    > $(ECO1_REPORTS)/clock_figures.log 2>&1 || { tail -20 $(ECO1_REPORTS)/clock_figures.log; failed=1; }; \
	  cat $(ECO1_REPORTS)/clock_figures.txt; \
	  $(PYTHON) scripts/slvt_share.py --def $(ECO1_FINAL).def --tech $(FLOW_TECH) \
	    --report $(ECO1_REPORTS)/slvt_share.txt || failed=1; \
	  cat $(ECO1_REPORTS)/slvt_share.txt; \
	  $(PYTHON) scripts/rc_correlation.py --def $(ECO1_FINAL).def --tech $(FLOW_TECH) --sdc $(FLOW_SDC) \
	    --settings flow/settings.tcl --openroad "$(OPENROAD) -exit -no_splash" --pnr "$(PNR)" \
	    --work $(ECO1_DIR)/rc_correlation --report $(ECO1_REPORTS)/rc_correlation.txt || failed=1; \
	  exit $$failed

# The layer RC diagnosis on the ECO's layout, whose database keeps the global routes that the ECO's router
# followed.
.PHONY: eco1-rc-diagnosis
eco1-rc-diagnosis:
	$(PYTHON) scripts/rc_diagnosis.py --def $(ECO1_FINAL).def --work $(ECO1_DIR)/rc_correlation \
	  --settings flow/settings.tcl --tech $(FLOW_TECH) --sdc $(FLOW_SDC) --global-db $(ECO1_FINAL).odb --pnr "$(PNR)" \
	  --report $(ECO1_REPORTS)/rc_diagnosis.txt

# FUNCTION OF THE PATCHED RTL
# The patched bench on the patched RTL, with coverage and mutants, as sign-off judges them.
.PHONY: eco1-mutants
eco1-mutants: $(ECO1_DIR)/design.json
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_mutants
