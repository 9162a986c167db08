# TIMER CORRELATION
# Each level's routed layout timed by the flow's timer on sign-off's own extraction and on the flow's,
# and by the open timer with the flow's set-up on sign-off's, against sign-off's slack of the same
# layout (make timer-correlation-LEVEL, or timer-correlation for every level). The largest differences
# on sign-off's extraction are then reported by both timers, both edges, and taken apart. Sign-off's
# folders come from its own runs and are only read.
TIMER_CORRELATION_DIR ?= build/timer_correlation
TIMER_CORRELATION_SIGNOFF ?= build/signoff
TIMER_CORRELATION_COUNT ?= 200
TIMER_CORRELATION_LEVELS := zrop zrop_eco2 zrop_1100_eco2 zrop_compact

# Database, DEF and extraction of each level's final layout, with its constraints and overlay.
correlation_layout.zrop := build/flow/15_final.odb build/flow/final/zrop.def build/flow/final/zrop.spef
correlation_layout.zrop_compact := build/zrop_compact/layout/zrop.odb build/zrop_compact/layout/zrop.def \
  build/zrop_compact/layout/zrop.spef
correlation_layout.zrop_eco2 := build/zrop_eco2/layout/zrop.odb build/zrop_eco2/layout/zrop.def build/zrop_eco2/layout/zrop.spef
correlation_layout.zrop_1100_eco2 := build/zrop_1100_eco2/layout/zrop.odb build/zrop_1100_eco2/layout/zrop.def \
  build/zrop_1100_eco2/layout/zrop.spef
correlation_constraints = $(if $(findstring 1100,$(1)),constraints/zrop_1100/zrop_func.sdc flow/zrop_1100/settings.tcl,constraints/zrop_func.sdc)

# One session: $(1) level, $(2) timer, $(3) layout, $(4) extraction, $(5) folder, $(6) path list.
correlation_session = FLOW_BUILD=$(5) FLOW_TECH=$(TECH_DIR)/tech.tcl FLOW_SDC=$(word 1,$(call correlation_constraints,$(1))) \
  FLOW_OVERLAY=$(word 2,$(call correlation_constraints,$(1))) CORRELATION_THREADS=$(THREADS) CORRELATION_LAYOUT=$(3) \
  CORRELATION_SPEF=$(4) CORRELATION_OUT=$(5) CORRELATION_PATHS=$(6) $(2) scripts/timer_correlation.tcl > $(5).log 2>&1 \
  || { tail -20 $(5).log; exit 1; }

CORRELATION_OPEN_TIMER = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

define timer_correlation_rules
.PHONY: timer-correlation-$(1)
timer-correlation-$(1):
	@for file in $(correlation_layout.$(1)) $(TIMER_CORRELATION_SIGNOFF)/$(1)/parasitics/SS.spef \
	    $(TIMER_CORRELATION_SIGNOFF)/$(1)/timing/func/SS/sta.tsv $(TIMER_CORRELATION_SIGNOFF)/$(1)/timing/func/FF/sta.tsv; do \
	  [ -f $$$$file ] || { echo "missing $$$$file"; exit 1; }; \
	done
	rm -rf $(TIMER_CORRELATION_DIR)/$(1)
	@mkdir -p $(TIMER_CORRELATION_DIR)/$(1)
	$$(call correlation_session,$(1),$$(PNR),$(word 1,$(correlation_layout.$(1))),$(TIMER_CORRELATION_SIGNOFF)/$(1)/parasitics/SS.spef,$(TIMER_CORRELATION_DIR)/$(1)/flow_signoff_rc,)
	$$(call correlation_session,$(1),$$(PNR),$(word 1,$(correlation_layout.$(1))),$(word 3,$(correlation_layout.$(1))),$(TIMER_CORRELATION_DIR)/$(1)/flow_own_rc,)
	$$(call correlation_session,$(1),$$(CORRELATION_OPEN_TIMER),$(word 2,$(correlation_layout.$(1))),$(TIMER_CORRELATION_SIGNOFF)/$(1)/parasitics/SS.spef,$(TIMER_CORRELATION_DIR)/$(1)/open_signoff_rc,)
	$(PYTHON) scripts/timer_correlation.py compare --level $(1) --signoff $(TIMER_CORRELATION_SIGNOFF)/$(1) \
	  --timed flow_signoff_rc=$(TIMER_CORRELATION_DIR)/$(1)/flow_signoff_rc flow_own_rc=$(TIMER_CORRELATION_DIR)/$(1)/flow_own_rc \
	  open_signoff_rc=$(TIMER_CORRELATION_DIR)/$(1)/open_signoff_rc --count $(TIMER_CORRELATION_COUNT) \
	  --dissect flow_signoff_rc --worst $(TIMER_CORRELATION_DIR)/$(1)/worst.tsv --report $(TIMER_CORRELATION_DIR)/$(1)/report.txt

	$$(call correlation_session,$(1),$$(PNR),$(word 1,$(correlation_layout.$(1))),$(TIMER_CORRELATION_SIGNOFF)/$(1)/parasitics/SS.spef,$(TIMER_CORRELATION_DIR)/$(1)/flow_paths,$(TIMER_CORRELATION_DIR)/$(1)/worst.tsv)
	$$(call correlation_session,$(1),$$(CORRELATION_OPEN_TIMER),$(word 2,$(correlation_layout.$(1))),$(TIMER_CORRELATION_SIGNOFF)/$(1)/parasitics/SS.spef,$(TIMER_CORRELATION_DIR)/$(1)/open_paths,$(TIMER_CORRELATION_DIR)/$(1)/worst.tsv)
	$(PYTHON) scripts/timer_correlation.py dissect --level $(1) --first $(TIMER_CORRELATION_DIR)/$(1)/flow_paths/paths.rpt \
	  --second $(TIMER_CORRELATION_DIR)/$(1)/open_paths/paths.rpt --report $(TIMER_CORRELATION_DIR)/$(1)/paths.txt
endef
$(foreach level,$(TIMER_CORRELATION_LEVELS),$(eval $(call timer_correlation_rules,$(level))))

.PHONY: timer-correlation
timer-correlation: $(TIMER_CORRELATION_LEVELS:%=timer-correlation-%)
