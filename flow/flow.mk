# LAYOUT FLOW
# Each stage reads the database of the one before and writes its own. A stage runs again when the
# content of its inputs changes: its stamp holds their hash, chained through the stamps of the
# stages before it.
FLOW_DIR := build/flow
FLOW_DESIGN := zrop
FLOW_NETLIST ?= $(SYNTH_DIR)/zrop.v
FLOW_SDC ?= constraints/zrop_func.sdc
FLOW_TECH ?= $(TECH_DIR)/tech.tcl
FLOW_RTL ?= rtl
OPENROAD ?= openroad
# A derived level's overlay of the flow settings, and the files that the overlay sources; none for
# the block itself.
FLOW_OVERLAY ?=
FLOW_OVERLAY_FILES ?=

FLOW_STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_pdn 6_scan_swap 7_global_place 8_scan_stitch 9_repair 10_detail_place
FLOW_TECH_DIR = $(patsubst %/,%,$(dir $(FLOW_TECH)))
FLOW_COMMON = flow/load.tcl flow/settings.tcl flow/overlay.tcl $(FLOW_OVERLAY) $(FLOW_OVERLAY_FILES) flow/checks.tcl flow/layer_rc.tcl $(FLOW_TECH) $(FLOW_TECH_DIR)/tracks.tcl $(FLOW_TECH_DIR)/layers.tcl
FLOW_CONSTRAINTS = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc)) /opt/signoff/sdc.tcl
FLOW_ENV := FLOW_BUILD=$(FLOW_DIR) FLOW_TECH=$(FLOW_TECH) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_RTL=$(FLOW_RTL) \
  FLOW_OVERLAY=$(FLOW_OVERLAY)

flow_inputs.1_floorplan := $(FLOW_NETLIST)
flow_inputs.3_pins := flow/pins.py
flow_inputs.7_global_place := $(FLOW_CONSTRAINTS) flow/rtl_instances.py $(RTL_FILES)
flow_inputs.8_scan_stitch := $(FLOW_CONSTRAINTS) flow/rtl_instances.py $(RTL_FILES)
flow_inputs.9_repair := $(FLOW_CONSTRAINTS)
flow_inputs.10_detail_place := $(FLOW_CONSTRAINTS)

define flow_stage
$(FLOW_DIR)/stamps/$(1): $(if $(2),$(FLOW_DIR)/stamps/$(2)) $(FLOW_TECH) $(flow_inputs.$(1)) FORCE
	$$(call content_stamp,flow/$(1).tcl $(FLOW_COMMON) $(flow_inputs.$(1)) $(if $(2),$(FLOW_DIR)/stamps/$(2)),$$(PNR))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1) | $(if $(2),$(FLOW_DIR)/$(2).odb)
	@mkdir -p $(FLOW_DIR)/logs
	rm -f $$@
	$(FLOW_ENV) $$(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call flow_stage,1_floorplan,))
$(eval $(call flow_stage,2_macros,1_floorplan))
$(eval $(call flow_stage,3_pins,2_macros))
$(eval $(call flow_stage,4_taps,3_pins))
$(eval $(call flow_stage,5_pdn,4_taps))
$(eval $(call flow_stage,6_scan_swap,5_pdn))
$(eval $(call flow_stage,7_global_place,6_scan_swap))
$(eval $(call flow_stage,8_scan_stitch,7_global_place))
$(eval $(call flow_stage,9_repair,8_scan_stitch))
$(eval $(call flow_stage,10_detail_place,9_repair))

# OUTPUTS
# Scan stitching writes the chain file and the netlist that equivalence proves, the last stage the
# placed DEF and netlist; the picture comes from that DEF.
$(FLOW_DIR)/scan_chains.json $(FLOW_DIR)/8_scan_stitch.v: $(FLOW_DIR)/8_scan_stitch.odb
$(FLOW_DIR)/$(FLOW_DESIGN).def $(FLOW_DIR)/$(FLOW_DESIGN).v: $(FLOW_DIR)/10_detail_place.odb

$(FLOW_DIR)/stamps/picture: $(FLOW_DIR)/stamps/10_detail_place FORCE
	$(call content_stamp,flow/picture.tcl $(FLOW_DIR)/stamps/10_detail_place,$(OPENROAD))

$(FLOW_DIR)/$(FLOW_DESIGN).png: $(FLOW_DIR)/stamps/picture | $(FLOW_DIR)/10_detail_place.odb
	QT_QPA_PLATFORM=offscreen FLOW_TECH=$(FLOW_TECH) PICTURE_DEF=$(FLOW_DIR)/$(FLOW_DESIGN).def PICTURE_PNG=$@ \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }

# CHECKS
# The floorplan and scan check holds a placed DEF of the run to the targets and the flow's settings.
flow_check = $(PYTHON) scripts/check_floorplan.py $(2) --def $(1) --start-def $(FLOW_DIR)/6_scan_swap.def \
  --chains $(FLOW_DIR)/scan_chains.json --settings flow/settings.tcl $(FLOW_OVERLAY) --tech $(FLOW_TECH) \
  --layers $(FLOW_TECH_DIR)/layers.tcl --rtl $(FLOW_RTL)

.PHONY: flow flow-ci flow-check flow-picture flow-estimates flow-utilization $(addprefix flow-,$(FLOW_STAGES))
$(foreach stage,$(FLOW_STAGES),$(eval flow-$(stage): $(FLOW_DIR)/$(stage).odb))

# Through detailed placement, with the picture and the check on the placed DEF.
flow: $(FLOW_DIR)/$(FLOW_DESIGN).png
	$(call flow_check,$(FLOW_DIR)/$(FLOW_DESIGN).def,--legal)
	cat $(FLOW_DIR)/reports/placement.txt

# CI: through global placement and scan stitching, then the check on that DEF.
flow-ci: $(FLOW_DIR)/8_scan_stitch.odb
	$(call flow_check,$(FLOW_DIR)/8_scan_stitch.def)

flow-check:
	$(call flow_check,$(FLOW_DIR)/$(FLOW_DESIGN).def,--legal)

flow-picture: $(FLOW_DIR)/$(FLOW_DESIGN).png

flow-utilization: $(FLOW_DIR)/6_scan_swap.odb
	$(PYTHON) scripts/utilization.py --def $(FLOW_DIR)/6_scan_swap.def --tech $(FLOW_TECH) \
	  --core-margin $$(sed -n 's/^set core_margin \([0-9.]*\).*/\1/p' flow/settings.tcl)

# Global routing and static IR drop of the placed design, as estimates; outside the flow's stages.
flow-estimates: $(FLOW_DIR)/10_detail_place.odb
	$(FLOW_ENV) $(PNR) flow/estimates.tcl > $(FLOW_DIR)/logs/estimates.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/estimates.log; exit 1; }
	tail -40 $(FLOW_DIR)/logs/estimates.log

# Cell area of each unit in each region of the floorplan, on the routed layout.
.PHONY: floorplan-regions
floorplan-regions: $(FLOW_DIR)/15_final.odb
	$(PYTHON) scripts/floorplan_regions.py --def $(FLOW_DIR)/final/$(FLOW_DESIGN).def --tech $(FLOW_TECH) \
	  --core-margin $$(sed -n 's/^set core_margin \([0-9.]*\).*/\1/p' flow/settings.tcl) \
	  --halo $$(sed -n 's/^set macro_halo \([0-9.]*\).*/\1/p' flow/settings.tcl) --report $(FLOW_DIR)/reports/floorplan_regions.txt
