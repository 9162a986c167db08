# TOOL COMMANDS
tools_default_goal := $(.DEFAULT_GOAL)
THREADS := 4
PYTHON ?= python3

SYNTH := gatesyn
SYNTH_REF := gatesyn ref --threads $(THREADS)
# The layout flow pins its thread count in its settings, and the router's command line takes the same.
FLOW_THREADS := $(shell sed -n 's/^set threads \([0-9][0-9]*\).*/\1/p' flow/settings.tcl)
ifeq ($(FLOW_THREADS),)
$(error flow/settings.tcl sets no thread count)
endif
PNR := laypnr -no_init -no_splash -exit -threads $(FLOW_THREADS)
# The router's own timer settings, for the scripts that source them.
TIMER_SETTINGS := tools/timer.tcl
SIM := poppy sim --threads $(THREADS) --build-threads $(THREADS)
EQCHECK := eqcheck

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

# CONTENT STAMPS
# A stamp holds the hash of its inputs and is rewritten only when that hash changes, so that a
# target is rebuilt when the content of its inputs changes, not when their dates do.
.PHONY: FORCE
FORCE:

define content_stamp
	@mkdir -p $(dir $@)
	@hash=$$( { sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum | cut -c1-64 ); \
	  [ "$$(cat $@ 2>/dev/null)" = "$$hash" ] || echo "$$hash" > $@
endef

# TECHNOLOGY SET-UP
TECH_DIR := build/tech
TECH_KIT_FILES := $(FLOW_HOME)/platforms/asap7/config.mk $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl \
  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(TECH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,tech/setup.py tech/cells.tsv $(TECH_KIT_FILES),$(shell cat $(FLOW_HOME)/platforms/asap7/lib/NLDM/* 2>/dev/null | md5sum))

$(TECH_DIR)/tech.tcl $(TECH_DIR)/tech.mk &: $(TECH_DIR)/inputs.sha256
	$(PYTHON) tech/setup.py --out $(TECH_DIR)
	touch $(TECH_DIR)/tech.tcl $(TECH_DIR)/tech.mk

# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_SDC ?= constraints/zrop_func.sdc
SYNTH_LAYER_RC ?= flow/layer_rc.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

$(SYNTH_DIR)/inputs.sha256: $(TECH_DIR)/tech.tcl FORCE
	$(call content_stamp,$(RTL_FILES) $(sort $(wildcard constraints/*.sdc) $(SYNTH_SDC)) tools/synth.tcl $(SYNTH_LAYER_RC) $(TECH_DIR)/tech.tcl,$(SYNTH_VERSION) $(RTL_FILES))

$(SYNTH_DIR)/zrop.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(TECH_DIR)/tech.tcl $(SYNTH_SDC) $(SYNTH_LAYER_RC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	$(PYTHON) tools/synth_summary.py $(SYNTH_DIR) | tee $(SYNTH_DIR)/summary.txt

# EQUIVALENCE
# The candidate is the synthesized netlist until the layout flow hands over its own.
EQ_DIR := build/eq
EQ_NETLIST ?= $(SYNTH_DIR)/zrop.v
EQ_REMOVED_PORTS := scan_out
EQ_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

$(EQ_DIR)/inputs.sha256: $(SYNTH_DIR)/zrop.v $(EQ_NETLIST) FORCE
	$(call content_stamp,$(EQ_NETLIST) $(RTL_FILES) $(TECH_DIR)/tech.tcl tools/eqcheck.yaml tools/strip_ports.py,$(EQ_VERSION) $(SYNTH_VERSION) $(EQ_NETLIST))

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	rm -rf $@ $(EQ_DIR)/in $(EQ_DIR)/report.json
	mkdir -p $(EQ_DIR)/in
	$(SYNTH_REF) --top zrop $(foreach lib,$(TECH_LIBS_SS) $(TECH_MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) --findings $(EQ_DIR)/in/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/strip_ports.py --top zrop $(foreach port,$(EQ_REMOVED_PORTS),--port $(port)) $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	golden_x=free; \
	  if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then \
	    golden_x=dont_care; echo "the RTL leaves values open, so an x of the reference may take any value"; \
	  fi; \
	  sed -e "s|@LIBERTY@|$(foreach lib,$(TECH_LIBS_SS) $(TECH_MACRO_LIBS),'$(lib)',)|; s|,]|]|" \
	    -e "s|@THREADS@|$(THREADS)|; s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -20 eqcheck.out; exit 1; }
	tail -1 $(EQ_DIR)/eqcheck.out
	touch $@

-include $(TECH_DIR)/tech.mk

.PHONY: tech synth eqcheck equivalence tools-check
tech: $(TECH_DIR)/tech.tcl
synth: $(SYNTH_DIR)/zrop.v
eqcheck: $(EQ_DIR)/passed
equivalence: $(EQ_DIR)/passed

# Every tool that the build calls must be on the path.
tools-check:
	@for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(EQCHECK) openroad verilator signoff; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# PROJECT CHECKS IN SIMULATION
# The check scripts add -f with their file list, and the scan shift its plusargs.
CHECK_SIM := poppy sim --threads 2 --build-threads 2
RESET_XCHECK_SIM := $(CHECK_SIM) --top reset_xcheck_tb
RESET_XCHECK_NETLIST_SIM := $(RESET_XCHECK_SIM) -nospecify
SCAN_SHIFT_SIM := $(CHECK_SIM) --top scan_shift_tb -nospecify

XCHECK_NETLIST ?=
SCAN_NETLIST ?= build/flow/zrop.v
SCAN_CHAINS ?= build/flow/scan_chains.json
CHECKS_DIR ?= build/checks

.PHONY: reset-xcheck scan-shift
reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --simulator "$(RESET_XCHECK_SIM)" --rtl $(RTL_FILES) --work $(CHECKS_DIR)/reset_xcheck
ifneq ($(XCHECK_NETLIST),)
	$(PYTHON) scripts/reset_xcheck.py --simulator "$(RESET_XCHECK_NETLIST_SIM)" --netlist $(XCHECK_NETLIST) \
	  --work $(CHECKS_DIR)/reset_xcheck_netlist
endif

scan-shift:
	$(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SHIFT_SIM)" --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(CHECKS_DIR)/scan_shift

# The top Makefile keeps its own default target, wherever it includes this file.
.DEFAULT_GOAL := $(tools_default_goal)
