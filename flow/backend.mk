# LAYOUT FLOW FROM THE CLOCK TREE ON
# The stages go on from the placed database in the same stamped chain, so a stage runs again only
# when the content of its inputs or of an earlier stage changes.
FINAL_DIR := $(FLOW_DIR)/final
VIEWS_DIR := $(FLOW_DIR)/views
ECO_DIR := $(FLOW_DIR)/eco
BACKEND_STAGES := 11_cts 12_global_route 13_detail_route 14_fill 15_final
BACKEND_COMMON := flow/backend.tcl $(FLOW_CONSTRAINTS)
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_PYTHON ?= $(PYTHON_EXE)
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

flow_inputs.11_cts := $(BACKEND_COMMON)
flow_inputs.12_global_route := $(BACKEND_COMMON)
flow_inputs.13_detail_route := $(BACKEND_COMMON)
flow_inputs.14_fill := $(BACKEND_COMMON)
flow_inputs.15_final := $(BACKEND_COMMON)

$(eval $(call flow_stage,11_cts,10_detail_place))
$(eval $(call flow_stage,12_global_route,11_cts))
$(eval $(call flow_stage,13_detail_route,12_global_route))
$(eval $(call flow_stage,14_fill,13_detail_route))
$(eval $(call flow_stage,15_final,14_fill))

# FINAL LAYOUT
$(FINAL_DIR)/$(FLOW_DESIGN).def $(FINAL_DIR)/$(FLOW_DESIGN).v $(FINAL_DIR)/$(FLOW_DESIGN).spef: $(FLOW_DIR)/15_final.odb

$(FLOW_DIR)/stamps/gds: $(FLOW_DIR)/stamps/15_final FORCE
	$(call content_stamp,flow/merge_gds.py $(KLAYOUT_TECH) $(FLOW_DIR)/stamps/15_final,$(TECH_GDS))

# The cells' GDS keeps its own layers; the DEF's wires and pins take the technology file's map.
$(FINAL_DIR)/$(FLOW_DESIGN).gds: $(FLOW_DIR)/stamps/gds | $(FINAL_DIR)/$(FLOW_DESIGN).def
	$(GDS_PYTHON) flow/merge_gds.py --def $(FINAL_DIR)/$(FLOW_DESIGN).def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) --cells $(TECH_GDS) --macros $(TECH_MACROS) \
	  --top $(FLOW_DESIGN) --out $@ > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }

$(FLOW_DIR)/stamps/final_picture: $(FLOW_DIR)/stamps/15_final FORCE
	$(call content_stamp,flow/final_picture.tcl $(FLOW_DIR)/stamps/15_final,$(OPENROAD))

$(FINAL_DIR)/$(FLOW_DESIGN).png: $(FLOW_DIR)/stamps/final_picture | $(FINAL_DIR)/$(FLOW_DESIGN).def
	QT_QPA_PLATFORM=offscreen FLOW_TECH=$(FLOW_TECH) PICTURE_DEF=$(FINAL_DIR)/$(FLOW_DESIGN).def PICTURE_PNG=$@ \
	  $(OPENROAD) -exit -no_splash flow/final_picture.tcl > $(FLOW_DIR)/logs/final_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/final_picture.log; exit 1; }

# HAND-OFF VIEWS
# Timing models are written one corner a session, from constraints without set_driving_cell. The
# kit has one set of extraction rules, so the parasitics of every corner are copies of one extraction.
$(FLOW_DIR)/stamps/views: $(FLOW_DIR)/stamps/15_final FORCE
	$(call content_stamp,flow/16_views.tcl $(FLOW_COMMON) $(BACKEND_COMMON) $(FLOW_DIR)/stamps/15_final,$(PNR))

FLOW_SDC_DIR = $(dir $(FLOW_SDC))

$(VIEWS_DIR)/sdc/%.sdc: $(FLOW_SDC_DIR)%.sdc $(FLOW_DIR)/stamps/views
	@mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

VIEW_SDC_COPIES = $(patsubst $(FLOW_SDC_DIR)%,$(VIEWS_DIR)/sdc/%,$(wildcard $(FLOW_SDC_DIR)*.sdc))
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(FLOW_DESIGN)_%.spef)

$(VIEWS_DIR)/$(FLOW_DESIGN).lef $(VIEWS_DIR)/$(FLOW_DESIGN).v &: $(FLOW_DIR)/stamps/views | $(FLOW_DIR)/15_final.odb
	VIEW=abstract $(FLOW_ENV) $(PNR) flow/16_views.tcl > $(FLOW_DIR)/logs/views_abstract.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/views_abstract.log; exit 1; }

$(VIEWS_DIR)/rc/$(FLOW_DESIGN).spef: $(FLOW_DIR)/stamps/views | $(FLOW_DIR)/15_final.odb
	@mkdir -p $(dir $@)
	VIEW=parasitics VIEW_SPEF=$@ $(FLOW_ENV) $(PNR) flow/16_views.tcl > $(FLOW_DIR)/logs/views_parasitics.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/views_parasitics.log; exit 1; }

$(VIEWS_DIR)/$(FLOW_DESIGN)_%.spef: $(VIEWS_DIR)/rc/$(FLOW_DESIGN).spef
	cp $< $@

$(VIEWS_DIR)/$(FLOW_DESIGN)_%.lib: $(FLOW_DIR)/stamps/views $(VIEW_SDC_COPIES) $(VIEWS_DIR)/$(FLOW_DESIGN)_%.spef
	VIEW=liberty VIEW_CORNER=$* VIEW_SDC=$(VIEWS_DIR)/sdc/$(notdir $(FLOW_SDC)) $(FLOW_ENV) $(PNR) flow/16_views.tcl \
	  > $(FLOW_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/views_$*.log; exit 1; }

$(VIEWS_DIR)/$(FLOW_DESIGN)_%.sdc: $(FLOW_DIR)/stamps/views $(VIEW_SPEFS)
	VIEW=sdc VIEW_MODE=$* VIEW_SDC=$(FLOW_SDC_DIR)$(FLOW_DESIGN)_$*.sdc VIEW_CORNERS="$(VIEW_CORNERS)" $(FLOW_ENV) \
	  $(PNR) flow/16_views.tcl > $(FLOW_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/views_$*.log; exit 1; }

$(VIEWS_DIR)/$(FLOW_DESIGN).gds: $(FINAL_DIR)/$(FLOW_DESIGN).gds
	@mkdir -p $(dir $@)
	cp $< $@

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(FLOW_DESIGN),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))

# VIEW CHECKS
# Each view is loaded once by the open timer, OpenROAD or KLayout, as chip integration reads it, and
# any warning or error fails the check. The port budgets compare the timing models with the constraints.
$(VIEWS_DIR)/check.txt: scripts/check_views.py scripts/check_views.tcl $(VIEW_FILES)
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --design $(FLOW_DESIGN) --tech $(FLOW_TECH) \
	  --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --work $(VIEWS_DIR)/check --report $@.part
	mv $@.part $@

$(VIEWS_DIR)/port_budgets.txt: scripts/port_budgets.py scripts/port_budgets.tcl $(VIEW_FILES)
	$(PYTHON) scripts/port_budgets.py --views $(VIEWS_DIR) --design $(FLOW_DESIGN) --tech $(FLOW_TECH) \
	  --corners $(VIEW_CORNERS) --work $(VIEWS_DIR)/budgets --report $@.part
	mv $@.part $@

# OWN CHECKS OF THE LAYOUT
# Each exits non-zero when its target is missed; sign-off measures the rest.
LAYOUT_CHECKS := $(FLOW_DIR)/reports/clock_figures.txt $(FLOW_DIR)/reports/slvt_share.txt \
  $(FLOW_DIR)/reports/rc_correlation.txt $(FLOW_DIR)/reports/stage_margins.txt

$(FLOW_DIR)/reports/clock_figures.txt: scripts/clock_figures.tcl $(FLOW_DIR)/stamps/15_final | $(FINAL_DIR)/$(FLOW_DESIGN).spef
	CLOCK_DB=$(FLOW_DIR)/15_final.odb CLOCK_SPEF=$(FINAL_DIR)/$(FLOW_DESIGN).spef CLOCK_REPORT=$@.part \
	  FLOW_TECH=$(FLOW_TECH) FLOW_SDC=$(FLOW_SDC) $(PNR) scripts/clock_figures.tcl > $(FLOW_DIR)/logs/clock_figures.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/clock_figures.log; exit 1; }
	mv $@.part $@

$(FLOW_DIR)/reports/slvt_share.txt: scripts/slvt_share.py $(FLOW_DIR)/stamps/15_final | $(FINAL_DIR)/$(FLOW_DESIGN).def
	$(PYTHON) scripts/slvt_share.py --def $(FINAL_DIR)/$(FLOW_DESIGN).def --tech $(FLOW_TECH) --report $@.part
	mv $@.part $@

$(FLOW_DIR)/reports/rc_correlation.txt: scripts/rc_correlation.py scripts/rc_correlation.tcl $(FLOW_DIR)/stamps/15_final \
  flow/settings.tcl flow/backend.tcl flow/layer_rc.tcl | $(FINAL_DIR)/$(FLOW_DESIGN).def
	$(PYTHON) scripts/rc_correlation.py --def $(FINAL_DIR)/$(FLOW_DESIGN).def --tech $(FLOW_TECH) --sdc $(FLOW_SDC) \
	  --settings flow/settings.tcl --openroad "$(OPENROAD) -exit -no_splash" --pnr "$(PNR)" \
	  --work $(FLOW_DIR)/rc_correlation --report $@.part
	mv $@.part $@

$(FLOW_DIR)/reports/stage_margins.txt: scripts/stage_margins.py flow/settings.tcl flow/backend.tcl $(FLOW_DIR)/stamps/15_final
	$(PYTHON) scripts/stage_margins.py --reports $(FLOW_DIR)/reports --settings flow/settings.tcl flow/backend.tcl --report $@.part
	mv $@.part $@

# ECO
# A round of repair on the final routed database for the misses that remain; it writes a layout of
# its own beside the final one.
$(FLOW_DIR)/stamps/eco: $(FLOW_DIR)/stamps/15_final FORCE
	$(call content_stamp,flow/eco/eco.tcl $(FLOW_COMMON) $(BACKEND_COMMON) $(FLOW_DIR)/stamps/15_final,$(PNR))

$(ECO_DIR)/$(FLOW_DESIGN).def: $(FLOW_DIR)/stamps/eco | $(FINAL_DIR)/$(FLOW_DESIGN).spef
	@mkdir -p $(ECO_DIR)
	$(FLOW_ENV) $(PNR) flow/eco/eco.tcl > $(FLOW_DIR)/logs/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/eco.log; exit 1; }

$(ECO_DIR)/$(FLOW_DESIGN).gds: $(ECO_DIR)/$(FLOW_DESIGN).def flow/merge_gds.py
	$(GDS_PYTHON) flow/merge_gds.py --def $< --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) --cells $(TECH_GDS) --macros $(TECH_MACROS) \
	  --top $(FLOW_DESIGN) --out $@ > $(FLOW_DIR)/logs/eco_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/eco_gds.log; exit 1; }

.PHONY: layout views views-check views-budgets layout-checks eco $(addprefix flow-,$(BACKEND_STAGES))
$(foreach stage,$(BACKEND_STAGES),$(eval flow-$(stage): $(FLOW_DIR)/$(stage).odb))

layout: $(FINAL_DIR)/$(FLOW_DESIGN).gds $(FINAL_DIR)/$(FLOW_DESIGN).png
	cat $(FLOW_DIR)/reports/15_final.txt

views: $(VIEW_FILES)

views-check: $(VIEWS_DIR)/check.txt
	cat $<

views-budgets: $(VIEWS_DIR)/port_budgets.txt
	cat $<

layout-checks:
	@failed=0; for check in $(LAYOUT_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; exit $$failed

eco: $(ECO_DIR)/$(FLOW_DESIGN).gds
