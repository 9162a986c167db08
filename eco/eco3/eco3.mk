# ECO 3
# Four defects of ECO 1's patched RTL against the ZROP interface, mended by a patch on a copy, with the
# bench's tests as a patch of their own. The delivered levels are laid out again from this copy, and
# each level's own rules synthesize it.
ECO3_DIR := build/eco3
ECO3_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco3/rtl.patch eco/eco3/credit_count.patch eco/eco3/tb.patch

# PATCHED COPY
$(ECO3_DIR)/stamps/copy: $(ECO3_PATCHES) design.json FORCE
	$(call content_stamp,$(ECO3_PATCHES) design.json $(RTL_FILES) $(shell find tb -type f | sort),copy)

$(ECO3_DIR)/design.json: $(ECO3_DIR)/stamps/copy
	rm -rf $(ECO3_DIR)/rtl $(ECO3_DIR)/tb
	mkdir -p $(ECO3_DIR)
	cp -r rtl tb $(ECO3_DIR)/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_DIR) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  move = lambda p: "$(ECO3_DIR)/" + p if p.startswith(("rtl/", "tb/")) else p; \
	  d["files"] = [move(p) for p in d["files"]]; d["bench"]["files"] = [move(p) for p in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

ECO3_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO3_DIR)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco3-copy
eco3-copy: $(ECO3_DIR)/design.json

# FUNCTION OF THE PATCHED RTL
# The patched bench on the patched RTL, with coverage and mutants, as sign-off judges them on the
# design of zrop_eco2.
.PHONY: eco3-bench eco3-mutants
eco3-bench: build/zrop_eco2/design.json
	$(SIGNOFF) run signoff/zrop_eco2.toml --only lock,design,bench --out build/signoff/eco3_bench

eco3-mutants: build/zrop_eco2/design.json
	$(SIGNOFF) run signoff/zrop_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco3_mutants
