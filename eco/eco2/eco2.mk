# LEAKAGE RECOVERY, ECO 2
# Data-path cells of a routed layout take slower flavours of the same footprint, as a script on that
# database. Each delivered level runs it as its own last stage, names itself in RECOVERY_LEVEL, and
# keeps its recovered layout in its own folder.
# A level whose routed database keeps misses sets RECOVERY_BASE=eco, and the recovery then starts from
# the layout of the flow's ECO round.
ifneq ($(RECOVERY_LEVEL),)
ECO2_LEVEL := $(RECOVERY_LEVEL)
ifeq ($(RECOVERY_BASE),eco)
ECO2_BASE_DB := $(ECO_DIR)/$(FLOW_DESIGN).odb
ECO2_BASE_DEF := $(ECO_DIR)/$(FLOW_DESIGN).def
ECO2_BASE_SPEF := $(ECO_DIR)/$(FLOW_DESIGN).spef
ECO2_BASE_STAMP := $(FLOW_DIR)/stamps/eco
ECO2_BASE_SIGNOFF_SPEF := $(ECO_DIR)/views/rc/$(FLOW_DESIGN).spef
else
ECO2_BASE_DB := $(FLOW_DIR)/15_final.odb
ECO2_BASE_DEF := $(FINAL_DIR)/$(FLOW_DESIGN).def
ECO2_BASE_SPEF := $(FINAL_DIR)/$(FLOW_DESIGN).spef
ECO2_BASE_STAMP := $(FLOW_DIR)/stamps/15_final
ECO2_BASE_SIGNOFF_SPEF := $(VIEWS_DIR)/rc/$(FLOW_DESIGN).spef
endif
ECO2_RTL := $(FLOW_RTL)
ECO2_RTL_FILES = $(RTL_FILES)
ECO2_DIR := build/$(ECO2_LEVEL)
ECO2_LAYOUT_DIR := $(ECO2_DIR)/layout
ECO2_REPORTS := $(ECO2_DIR)/reports
ECO2_FINAL := $(ECO2_LAYOUT_DIR)/$(FLOW_DESIGN)
ECO2_SETTINGS := eco/eco2/settings.tcl
ECO2_ENV = $(FLOW_ENV) FLOW_BUILD=$(ECO2_LAYOUT_DIR) FLOW_RTL=$(ECO2_RTL) ECO_TIMER_SETTINGS=$(TIMER_SETTINGS)
setting = $(shell sed -n 's/^set $(1) \([0-9.]*\).*/\1/p' $(ECO2_SETTINGS))

# LIBRARY FIGURES
$(ECO2_DIR)/flavours.tsv: eco/eco2/flavour_table.py $(FLOW_TECH)
	@mkdir -p $(dir $@)
	$(PYTHON) eco/eco2/flavour_table.py --liberty $(TECH_LIBS_SS) --out $@

# GUARD
# The base layout timed on sign-off's extraction (the OpenRCX view) with slow wires and coupling,
# endpoint by endpoint.
$(ECO2_DIR)/stamps/guard: $(ECO2_BASE_STAMP) $(ECO2_BASE_SIGNOFF_SPEF) FORCE | $(ECO2_BASE_DB)
	$(call content_stamp,eco/eco2/guard.tcl eco/eco2/endpoints.tcl eco/eco2/scale_spef.py $(ECO2_SETTINGS) \
	  $(TIMER_SETTINGS) $(FLOW_COMMON) $(BACKEND_COMMON) $(ECO2_BASE_STAMP) $(ECO2_BASE_SIGNOFF_SPEF),$(PNR))

$(ECO2_DIR)/guard/guard.tsv: $(ECO2_DIR)/stamps/guard
	@mkdir -p $(dir $@)
	$(PYTHON) eco/eco2/scale_spef.py --spef $(ECO2_BASE_SIGNOFF_SPEF) --resistance $(call setting,guard_wire_factor) \
	  --capacitance $(call setting,guard_wire_factor) --out $(ECO2_DIR)/guard/slow.spef
	$(FLOW_ENV) ECO_TIMER_SETTINGS=$(TIMER_SETTINGS) GUARD_DB=$(ECO2_BASE_DB) GUARD_SPEF=$(ECO2_BASE_SIGNOFF_SPEF) \
	  GUARD_SCALED_SPEF=$(ECO2_DIR)/guard/slow.spef GUARD_TABLE=$@.part $(PNR) eco/eco2/guard.tcl > $(ECO2_DIR)/guard/guard.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/guard/guard.log; exit 1; }
	rm -f $(ECO2_DIR)/guard/slow.spef
	mv $@.part $@
	grep "largest loss" $(ECO2_DIR)/guard/guard.log | tee $(ECO2_DIR)/guard/guard.txt

# LAYOUT
# The swaps on the routed base, fill placed again, then extraction and the endpoint table.
$(ECO2_DIR)/stamps/layout: $(ECO2_DIR)/stamps/guard $(ECO2_DIR)/flavours.tsv FORCE
	$(call content_stamp,eco/eco2/eco2.tcl eco/eco2/endpoints.tcl scripts/cell_classes.tcl $(ECO2_SETTINGS) $(TIMER_SETTINGS) $(FLOW_COMMON) $(BACKEND_COMMON) \
	  flow/rtl_instances.py $(ECO2_DIR)/stamps/guard $(ECO2_DIR)/flavours.tsv,$(PNR))

$(ECO2_FINAL).odb: $(ECO2_DIR)/stamps/layout | $(ECO2_DIR)/guard/guard.tsv
	@mkdir -p $(ECO2_LAYOUT_DIR)
	rm -f $@
	$(ECO2_ENV) ECO_START=$(ECO2_BASE_DB) ECO_SPEF=$(ECO2_BASE_SPEF) ECO_SIGNOFF_SPEF=$(ECO2_BASE_SIGNOFF_SPEF) \
	  ECO_FLAVOURS=$(ECO2_DIR)/flavours.tsv \
	  ECO_GUARD=$(ECO2_DIR)/guard/guard.tsv ECO_STAGES=$(FLOW_DIR)/reports \
	  $(PNR) eco/eco2/eco2.tcl > $(ECO2_LAYOUT_DIR)/eco2.log 2>&1 || { tail -20 $(ECO2_LAYOUT_DIR)/eco2.log; rm -f $@; exit 1; }

$(ECO2_FINAL).def $(ECO2_FINAL).v $(ECO2_FINAL).spef: $(ECO2_FINAL).odb

$(ECO2_FINAL).gds: $(ECO2_FINAL).odb flow/merge_gds.py
	$(GDS_PYTHON) flow/merge_gds.py --def $(ECO2_FINAL).def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) --cells $(TECH_GDS) --macros $(TECH_MACROS) \
	  --top $(FLOW_DESIGN) --out $@ > $(ECO2_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(ECO2_LAYOUT_DIR)/gds.log; exit 1; }

.PHONY: eco2 eco2-guard
eco2-guard: $(ECO2_DIR)/guard/guard.tsv
	cat $(ECO2_DIR)/guard/guard.txt

eco2: $(ECO2_FINAL).gds
	cat $(ECO2_LAYOUT_DIR)/reports/eco2.txt

# VIEWS
view_dir.eco2-views := $(ECO2_DIR)/views
view_db.eco2-views := $(ECO2_FINAL).odb
view_def.eco2-views := $(ECO2_FINAL).def
view_gds.eco2-views := $(ECO2_FINAL).gds
view_layout.eco2-views := $(view_db.eco2-views) $(view_def.eco2-views)

ifneq ($(wildcard $(view_db.eco2-views)),)
$(eval $(call view_rules,eco2-views))
else
.PHONY: eco2-views eco2-views-check eco2-views-budgets
eco2-views eco2-views-check eco2-views-budgets:
	@echo "$(ECO2_LAYOUT_DIR) holds no $(FLOW_DESIGN).odb, so the views of $(ECO2_LEVEL) can't be written"; exit 1
endif

# OWN CHECKS
# Those of the base level, on the recovered layout and netlist, with the swap list and fill checked
# against the base layout. Stage margins hold the recovered endpoint table to the stages of the base
# flow's run.
.PHONY: eco2-own-checks eco2-swap-check
eco2-swap-check:
	@mkdir -p $(ECO2_REPORTS)
	$(PYTHON) scripts/check_swaps.py --swaps $(ECO2_LAYOUT_DIR)/reports/swaps.tsv --start-def $(ECO2_BASE_DEF) \
	  --def $(ECO2_FINAL).def --rtl $(ECO2_RTL) --settings flow/settings.tcl --report $(ECO2_REPORTS)/swap_check.txt

eco2-own-checks: $(ECO2_FINAL).gds
	@mkdir -p $(ECO2_REPORTS)
	failed=0; \
	  $(MAKE) --no-print-directory eco2-swap-check || failed=1; \
	  $(PYTHON) scripts/check_floorplan.py --legal --def $(ECO2_FINAL).def --start-def $(FLOW_DIR)/6_scan_swap.def \
	    --chains $(FLOW_DIR)/scan_chains.json --settings flow/settings.tcl $(FLOW_OVERLAY) --tech $(FLOW_TECH) \
	    --layers $(FLOW_TECH_DIR)/layers.tcl --rtl $(ECO2_RTL) || failed=1; \
	  $(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SHIFT_SIM)" --netlist $(ECO2_FINAL).v \
	    --chains $(FLOW_DIR)/scan_chains.json --work $(ECO2_DIR)/checks/scan_shift || failed=1; \
	  $(PYTHON) scripts/reset_xcheck.py --simulator "$(RESET_XCHECK_SIM)" --rtl $(ECO2_RTL_FILES) \
	    --work $(ECO2_DIR)/checks/reset_xcheck || failed=1; \
	  $(PYTHON) scripts/reset_xcheck.py --simulator "$(RESET_XCHECK_NETLIST_SIM)" --netlist $(ECO2_FINAL).v \
	    --work $(ECO2_DIR)/checks/reset_xcheck_netlist || failed=1; \
	  CLOCK_DB=$(ECO2_FINAL).odb CLOCK_SPEF=$(ECO2_FINAL).spef CLOCK_REPORT=$(ECO2_REPORTS)/clock_figures.txt \
	    FLOW_TECH=$(FLOW_TECH) FLOW_SDC=$(FLOW_SDC) FLOW_OVERLAY=$(FLOW_OVERLAY) $(PNR) scripts/clock_figures.tcl \
	    > $(ECO2_REPORTS)/clock_figures.log 2>&1 || { tail -20 $(ECO2_REPORTS)/clock_figures.log; failed=1; }; \
	  cat $(ECO2_REPORTS)/clock_figures.txt; \
	  $(PYTHON) scripts/slvt_share.py --def $(ECO2_FINAL).def --tech $(FLOW_TECH) \
	    --report $(ECO2_REPORTS)/slvt_share.txt || failed=1; \
	  cat $(ECO2_REPORTS)/slvt_share.txt; \
	  $(PYTHON) scripts/stage_margins.py --reports $(FLOW_DIR)/reports --final $(ECO2_LAYOUT_DIR)/reports/eco2_endpoints.tsv \
	    --settings flow/settings.tcl flow/backend.tcl $(FLOW_OVERLAY) \
	    --report $(ECO2_REPORTS)/stage_margins.txt || failed=1; \
	  $(PYTHON) scripts/rc_correlation.py --def $(ECO2_FINAL).def --tech $(FLOW_TECH) --sdc $(FLOW_SDC) \
	    --settings flow/settings.tcl $(if $(FLOW_OVERLAY),--overlay $(FLOW_OVERLAY)) --openroad "$(OPENROAD) -exit -no_splash" \
	    --pnr "$(PNR)" --work $(ECO2_DIR)/rc_correlation --report $(ECO2_REPORTS)/rc_correlation.txt || failed=1; \
	  exit $$failed

# The layer RC comparison alone, on the extraction that the check keeps in its work folder, as the
# flow's rc-correlation-again makes it.
.PHONY: eco2-rc-correlation-again
eco2-rc-correlation-again:
	@mkdir -p $(ECO2_REPORTS)
	$(PYTHON) scripts/rc_correlation.py --def $(ECO2_FINAL).def --tech $(FLOW_TECH) --sdc $(FLOW_SDC) \
	  --settings flow/settings.tcl $(if $(FLOW_OVERLAY),--overlay $(FLOW_OVERLAY)) --openroad "$(OPENROAD) -exit -no_splash" \
	  --pnr "$(PNR)" --work $(ECO2_DIR)/rc_correlation --report $(ECO2_REPORTS)/rc_correlation_again.txt \
	  $(if $(wildcard $(ECO2_DIR)/rc_correlation/extracted_paths.tsv),--skip extract extracted) $(RC_JUDGE)

# LEAKAGE
# Standard-cell leakage from the power tool at SS and at TT, on the base layout and on the recovered
# one, one corner a session. The bound counts each cell alone against the register guard.
leakage_session = FLOW_TECH=$(FLOW_TECH) LEAK_DB=$(1) LEAK_SPEF=$(2) LEAK_SDC=$(FLOW_SDC) LEAK_RTL=$(ECO2_RTL) \
  LEAK_CORNER=$(3) LEAK_OUT=$(4) $(PNR) scripts/leakage.tcl > $(4)/$(3).log 2>&1 || { tail -20 $(4)/$(3).log; exit 1; }

define leakage_rules
$(ECO2_DIR)/leakage/$(1)/report.txt: scripts/leakage.tcl scripts/leakage.py scripts/cell_classes.tcl $(ECO2_DIR)/guard/guard.tsv $(3)
	@mkdir -p $$(dir $$@)
	$$(call leakage_session,$(2),$(3),ss,$(ECO2_DIR)/leakage/$(1))
	$$(call leakage_session,$(2),$(3),tt,$(ECO2_DIR)/leakage/$(1))
	$(PYTHON) scripts/leakage.py --ss $(ECO2_DIR)/leakage/$(1)/leakage_ss.tsv --tt $(ECO2_DIR)/leakage/$(1)/leakage_tt.tsv \
	  --guard $$$$(awk '/^register/ {print $$$$NF == "ps" ? $$$$(NF-1) : $$$$NF}' $(ECO2_DIR)/guard/guard.txt) --report $$@
endef
$(eval $(call leakage_rules,base,$(ECO2_BASE_DB),$(ECO2_BASE_SPEF)))
$(eval $(call leakage_rules,final,$(ECO2_FINAL).odb,$(ECO2_FINAL).spef))

.PHONY: eco2-leakage
eco2-leakage: $(ECO2_DIR)/leakage/base/report.txt $(ECO2_DIR)/leakage/final/report.txt
	head -20 $(ECO2_DIR)/leakage/base/report.txt
	head -20 $(ECO2_DIR)/leakage/final/report.txt
endif
