# SLOW WIRES
# A routed layout timed on its own extraction and again under the recovery's slow-wire assumption,
# by the recovery's own guard script and settings: every resistance and capacitance raised by the
# wire factor and coupling counted at the Miller factor. A level passes its layout, extraction and
# output folder, and its constraints and overlay come with the level's own variables:
#   make slow-wires SLOW_WIRES_DB=X.odb SLOW_WIRES_SPEF=X.spef SLOW_WIRES_OUT=DIR
#   make zrop_1100-slow-wires SLOW_WIRES_DB=... SLOW_WIRES_SPEF=... SLOW_WIRES_OUT=...
SLOW_WIRES_SETTINGS := eco/eco2/settings.tcl
slow_wires_setting = $(shell sed -n 's/^set $(1) \([0-9.]*\).*/\1/p' $(SLOW_WIRES_SETTINGS))
SLOW_WIRES_SDC ?= $(FLOW_SDC)
SLOW_WIRES_OVERLAY ?= $(FLOW_OVERLAY)

.PHONY: slow-wires
slow-wires:
	@test -n "$(SLOW_WIRES_DB)" -a -n "$(SLOW_WIRES_SPEF)" -a -n "$(SLOW_WIRES_OUT)" \
	  || { echo "slow-wires needs SLOW_WIRES_DB, SLOW_WIRES_SPEF and SLOW_WIRES_OUT"; exit 1; }
	@for file in $(SLOW_WIRES_DB) $(SLOW_WIRES_SPEF); do [ -f $$file ] || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(SLOW_WIRES_OUT)
	$(PYTHON) eco/eco2/scale_spef.py --spef $(SLOW_WIRES_SPEF) --resistance $(call slow_wires_setting,guard_wire_factor) \
	  --capacitance $(call slow_wires_setting,guard_wire_factor) --out $(SLOW_WIRES_OUT)/slow.spef
	FLOW_BUILD=$(SLOW_WIRES_OUT) FLOW_TECH=$(FLOW_TECH) FLOW_SDC=$(SLOW_WIRES_SDC) FLOW_OVERLAY=$(SLOW_WIRES_OVERLAY) \
	  GUARD_DB=$(SLOW_WIRES_DB) GUARD_SPEF=$(SLOW_WIRES_SPEF) GUARD_SCALED_SPEF=$(SLOW_WIRES_OUT)/slow.spef \
	  GUARD_TABLE=$(SLOW_WIRES_OUT)/endpoints.tsv $(PNR) eco/eco2/guard.tcl > $(SLOW_WIRES_OUT)/slow_wires.log 2>&1 \
	  || { tail -20 $(SLOW_WIRES_OUT)/slow_wires.log; exit 1; }
	rm -f $(SLOW_WIRES_OUT)/slow.spef
	$(PYTHON) scripts/slow_wires.py --table $(SLOW_WIRES_OUT)/endpoints.tsv --settings $(SLOW_WIRES_SETTINGS) \
	  --layout $(SLOW_WIRES_DB) --report $(SLOW_WIRES_OUT)/slow_wires.txt
