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
# A set of views is written from one routed layout and named by its make target. For a set NAME,
# view_dir.NAME is its folder, view_db.NAME, view_def.NAME and view_gds.NAME are the layout's
# database, DEF and GDS, and view_layout.NAME lists the files or stamps whose content the views rest
# on. The parasitics are extracted from the DEF by OpenRCX, and every other view comes from the
# database in the router. Timing models are written one corner a session, from constraints without
# set_driving_cell. The kit has one set of extraction rules, so the parasitics of every corner are
# copies of one extraction.
FLOW_SDC_DIR = $(dir $(FLOW_SDC))
# The copies without set_driving_cell keep their places under constraints/, since a level's SDC sources
# the block's from the folder above its own.
VIEW_SDC_COPIES = $(patsubst constraints/%,%,$(filter constraints/%.sdc,$(FLOW_CONSTRAINTS)))

view_files = $(addprefix $(view_dir.$(1))/$(FLOW_DESIGN),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))

# One session of the view script on a set: $(1) the set, $(2) the view's settings and tool, $(3) the log.
view_session = VIEW_DIR=$(view_dir.$(1)) VIEW_DB=$(view_db.$(1)) VIEW_DEF=$(view_def.$(1)) $(FLOW_ENV) \
  $(2) flow/16_views.tcl > $(view_dir.$(1))/logs/$(3).log 2>&1 || { tail -20 $(view_dir.$(1))/logs/$(3).log; exit 1; }

define view_rules
$(view_dir.$(1))/inputs.sha256: $(view_layout.$(1)) $(FLOW_TECH) FORCE
	$$(call content_stamp,flow/16_views.tcl $(FLOW_COMMON) $(BACKEND_COMMON) $(view_layout.$(1)),$$(PNR) $$(OPENROAD))
	@mkdir -p $(view_dir.$(1))/logs

$(view_dir.$(1))/sdc/%.sdc: $(view_dir.$(1))/inputs.sha256 | constraints/%.sdc
	@mkdir -p $$(dir $$@)
	sed '/set_driving_cell/d' constraints/$$*.sdc > $$@

$(view_dir.$(1))/$(FLOW_DESIGN).lef $(view_dir.$(1))/$(FLOW_DESIGN).v &: $(view_dir.$(1))/inputs.sha256 | $(view_db.$(1))
	$$(call view_session,$(1),VIEW=abstract $$(PNR),abstract)

$(view_dir.$(1))/rc/$(FLOW_DESIGN).spef: $(view_dir.$(1))/inputs.sha256 | $(view_def.$(1))
	@mkdir -p $$(dir $$@)
	$$(call view_session,$(1),VIEW=parasitics VIEW_SPEF=$$@ $$(OPENROAD) -no_init -no_splash -exit,parasitics)

$(view_dir.$(1))/$(FLOW_DESIGN)_%.spef: $(view_dir.$(1))/rc/$(FLOW_DESIGN).spef
	cp $$< $$@

$(view_dir.$(1))/$(FLOW_DESIGN)_%.lib: $(view_dir.$(1))/inputs.sha256 $(view_dir.$(1))/$(FLOW_DESIGN)_%.spef \
  $(addprefix $(view_dir.$(1))/sdc/,$(VIEW_SDC_COPIES)) | $(view_db.$(1))
	$$(call view_session,$(1),VIEW=liberty VIEW_CORNER=$$* VIEW_SDC=$(view_dir.$(1))/sdc/$(patsubst constraints/%,%,$(FLOW_SDC)) $$(PNR),$$*)

$(view_dir.$(1))/$(FLOW_DESIGN)_%.sdc: $(view_dir.$(1))/inputs.sha256 $(VIEW_CORNERS:%=$(view_dir.$(1))/$(FLOW_DESIGN)_%.spef) \
  | $(view_db.$(1))
	$$(call view_session,$(1),VIEW=sdc VIEW_MODE=$$* VIEW_SDC=$(FLOW_SDC_DIR)$(FLOW_DESIGN)_$$*.sdc VIEW_CORNERS="$(VIEW_CORNERS)" $$(PNR),$$*)

$(view_dir.$(1))/$(FLOW_DESIGN).gds: $(view_gds.$(1))
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# Each view is loaded once by the open timer, OpenROAD or KLayout, as chip integration reads it, and
# any warning or error fails the check. The port budgets compare the timing models with the constraints.
$(view_dir.$(1))/check.txt: scripts/check_views.py scripts/check_views.tcl $(call view_files,$(1))
	$(PYTHON) scripts/check_views.py --views $(view_dir.$(1)) --design $(FLOW_DESIGN) --tech $(FLOW_TECH) \
	  --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --work $(view_dir.$(1))/check --report $$@.part
	mv $$@.part $$@

$(view_dir.$(1))/port_budgets.txt: scripts/port_budgets.py scripts/port_budgets.tcl $(call view_files,$(1))
	$(PYTHON) scripts/port_budgets.py --views $(view_dir.$(1)) --design $(FLOW_DESIGN) --tech $(FLOW_TECH) \
	  --corners $(VIEW_CORNERS) --work $(view_dir.$(1))/budgets --report $$@.part
	mv $$@.part $$@

.PHONY: $(1) $(1)-check $(1)-budgets
$(1): $(call view_files,$(1))

$(1)-check: $(view_dir.$(1))/check.txt
	cat $$<

$(1)-budgets: $(view_dir.$(1))/port_budgets.txt
	cat $$<
endef

# VIEWS OF THE FINAL LAYOUT
view_dir.views := $(VIEWS_DIR)
view_db.views := $(FLOW_DIR)/15_final.odb
view_def.views := $(FINAL_DIR)/$(FLOW_DESIGN).def
view_gds.views := $(FINAL_DIR)/$(FLOW_DESIGN).gds
view_layout.views := $(FLOW_DIR)/stamps/15_final
$(eval $(call view_rules,views))

# OWN CHECKS OF THE LAYOUT
# Each exits non-zero when its target is missed; sign-off measures the rest.
LAYOUT_CHECKS := $(FLOW_DIR)/reports/clock_figures.txt $(FLOW_DIR)/reports/slvt_share.txt \
  $(FLOW_DIR)/reports/rc_correlation.txt $(FLOW_DIR)/reports/stage_margins.txt

$(FLOW_DIR)/reports/clock_figures.txt: scripts/clock_figures.tcl $(FLOW_DIR)/stamps/15_final | $(FINAL_DIR)/$(FLOW_DESIGN).spef
	CLOCK_DB=$(FLOW_DIR)/15_final.odb CLOCK_SPEF=$(FINAL_DIR)/$(FLOW_DESIGN).spef CLOCK_REPORT=$@.part \
	  FLOW_TECH=$(FLOW_TECH) FLOW_SDC=$(FLOW_SDC) FLOW_OVERLAY=$(FLOW_OVERLAY) $(PNR) scripts/clock_figures.tcl > $(FLOW_DIR)/logs/clock_figures.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/clock_figures.log; exit 1; }
	mv $@.part $@

$(FLOW_DIR)/reports/slvt_share.txt: scripts/slvt_share.py $(FLOW_DIR)/stamps/15_final | $(FINAL_DIR)/$(FLOW_DESIGN).def
	$(PYTHON) scripts/slvt_share.py --def $(FINAL_DIR)/$(FLOW_DESIGN).def --tech $(FLOW_TECH) --report $@.part
	mv $@.part $@

$(FLOW_DIR)/reports/rc_correlation.txt: scripts/rc_correlation.py scripts/rc_correlation.tcl $(FLOW_DIR)/stamps/15_final \
  flow/settings.tcl flow/backend.tcl flow/layer_rc.tcl $(FLOW_OVERLAY) $(FLOW_OVERLAY_FILES) | $(FINAL_DIR)/$(FLOW_DESIGN).def
	$(PYTHON) scripts/rc_correlation.py --def $(FINAL_DIR)/$(FLOW_DESIGN).def --tech $(FLOW_TECH) --sdc $(FLOW_SDC) \
	  --settings flow/settings.tcl $(if $(FLOW_OVERLAY),--overlay $(FLOW_OVERLAY)) \
	  --openroad "$(OPENROAD) -exit -no_splash" --pnr "$(PNR)" --work $(FLOW_DIR)/rc_correlation --report $@.part
	mv $@.part $@

$(FLOW_DIR)/reports/stage_margins.txt: scripts/stage_margins.py flow/settings.tcl flow/backend.tcl $(FLOW_OVERLAY) \
  $(FLOW_DIR)/stamps/15_final
	$(PYTHON) scripts/stage_margins.py --reports $(FLOW_DIR)/reports --settings flow/settings.tcl flow/backend.tcl $(FLOW_OVERLAY) \
	  --report $@.part
	mv $@.part $@

# The comparison alone, on the extraction that the check keeps in its work folder, with the estimate
# made again from the present layer values; the extraction too where the folder has none. RC_JUDGE
# may name the half or the layers that decide.
RC_KEPT = $(if $(wildcard $(FLOW_DIR)/rc_correlation/extracted_paths.tsv),--skip extract extracted)

.PHONY: rc-correlation-again
rc-correlation-again:
	$(PYTHON) scripts/rc_correlation.py --def $(FINAL_DIR)/$(FLOW_DESIGN).def --tech $(FLOW_TECH) --sdc $(FLOW_SDC) \
	  --settings flow/settings.tcl $(if $(FLOW_OVERLAY),--overlay $(FLOW_OVERLAY)) --openroad "$(OPENROAD) -exit -no_splash" \
	  --pnr "$(PNR)" --work $(FLOW_DIR)/rc_correlation --report $(FLOW_DIR)/reports/rc_correlation_again.txt \
	  $(RC_KEPT) $(RC_JUDGE)

# Where the misses come from, on the check's kept work folder: each failing path's error split into wire
# length, layer and capacitance per um, and each layer's routed wire split by the global route that the
# router followed.
RC_GLOBAL_DB ?= $(FLOW_DIR)/12_global_route.odb

.PHONY: rc-diagnosis
rc-diagnosis:
	$(PYTHON) scripts/rc_diagnosis.py --def $(FINAL_DIR)/$(FLOW_DESIGN).def --work $(FLOW_DIR)/rc_correlation \
	  --settings flow/settings.tcl $(if $(FLOW_OVERLAY),--overlay $(FLOW_OVERLAY)) --tech $(FLOW_TECH) --sdc $(FLOW_SDC) \
	  --global-db $(RC_GLOBAL_DB) \
	  --pnr "$(PNR)" --report $(FLOW_DIR)/reports/rc_diagnosis.txt

# ECO
# A round of repair on the final routed database for the misses that remain; it writes a layout of
# its own beside the final one. A level whose recovery starts from it takes its OpenRCX view too, and
# its stage margins are judged on it.
$(FLOW_DIR)/stamps/eco: $(FLOW_DIR)/stamps/15_final FORCE
	$(call content_stamp,flow/eco/eco.tcl $(FLOW_COMMON) $(BACKEND_COMMON) $(FLOW_DIR)/stamps/15_final,$(PNR))

$(ECO_DIR)/$(FLOW_DESIGN).def: $(FLOW_DIR)/stamps/eco | $(FINAL_DIR)/$(FLOW_DESIGN).spef
	@mkdir -p $(ECO_DIR)
	rm -f $@
	$(FLOW_ENV) $(PNR) flow/eco/eco.tcl > $(FLOW_DIR)/logs/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/eco.log; exit 1; }

$(ECO_DIR)/$(FLOW_DESIGN).odb $(ECO_DIR)/$(FLOW_DESIGN).v $(ECO_DIR)/$(FLOW_DESIGN).spef: $(ECO_DIR)/$(FLOW_DESIGN).def

view_dir.eco-views := $(ECO_DIR)/views
view_db.eco-views := $(ECO_DIR)/$(FLOW_DESIGN).odb
view_def.eco-views := $(ECO_DIR)/$(FLOW_DESIGN).def
view_gds.eco-views := $(ECO_DIR)/$(FLOW_DESIGN).gds
view_layout.eco-views := $(FLOW_DIR)/stamps/eco
$(eval $(call view_rules,eco-views))

$(FLOW_DIR)/reports/eco_stage_margins.txt: scripts/stage_margins.py flow/settings.tcl flow/backend.tcl $(FLOW_OVERLAY) \
  $(ECO_DIR)/$(FLOW_DESIGN).def
	$(PYTHON) scripts/stage_margins.py --reports $(FLOW_DIR)/reports --final $(FLOW_DIR)/reports/eco_endpoints.tsv \
	  --settings flow/settings.tcl flow/backend.tcl $(FLOW_OVERLAY) --report $@.part
	mv $@.part $@

$(ECO_DIR)/$(FLOW_DESIGN).gds: $(ECO_DIR)/$(FLOW_DESIGN).def flow/merge_gds.py
	$(GDS_PYTHON) flow/merge_gds.py --def $< --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) --cells $(TECH_GDS) --macros $(TECH_MACROS) \
	  --top $(FLOW_DESIGN) --out $@ > $(FLOW_DIR)/logs/eco_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/eco_gds.log; exit 1; }

.PHONY: layout layout-checks eco $(addprefix flow-,$(BACKEND_STAGES))
$(foreach stage,$(BACKEND_STAGES),$(eval flow-$(stage): $(FLOW_DIR)/$(stage).odb))

layout: $(FINAL_DIR)/$(FLOW_DESIGN).gds $(FINAL_DIR)/$(FLOW_DESIGN).png
	cat $(FLOW_DIR)/reports/15_final.txt

layout-checks:
	@failed=0; for check in $(LAYOUT_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; exit $$failed

eco: $(ECO_DIR)/$(FLOW_DESIGN).gds
