# release 1.1: the flood window patch on a copy of the design, and the ECO of
# release 1.0's final database

FW_BUILD := build/flood_window
FW_SOURCE := $(FW_BUILD)/source
FW_PATCH := eco/flood_window.patch
FW_DESIGN_JSON := $(FW_SOURCE)/design.json
FW_CONFIG := signoff/$(DESIGN)_flood_window.toml
FW_COPIED := design.json $(wildcard rtl/* tb/* model/*.py constraints/*) $(shell find tests -type f | sort)

.PHONY: flood_window_source flood_window_synth flood_window_bench flood_window_verify

flood_window_source: $(FW_SOURCE)/inputs.sha

# the copy is made anew whenever the patch or a copied file changes; git apply
# refuses a patch that does not apply exactly, and the ceiling keeps it from
# taking the copy for a folder of this repository
$(FW_SOURCE)/inputs.sha: $(FW_PATCH) $(FW_COPIED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@ && [ -f $(FW_SOURCE)/design.json ]; then rm $@.new; else \
	  set -e; rm -rf $(FW_SOURCE).tmp; mkdir -p $(FW_SOURCE).tmp; \
	  cp --parents $(FW_COPIED) $(FW_SOURCE).tmp/; \
	  patch=$$(realpath $(FW_PATCH)); ceiling=$$(realpath $(FW_BUILD)); \
	  (cd $(FW_SOURCE).tmp && GIT_CEILING_DIRECTORIES=$$ceiling git apply --check $$patch && \
	   GIT_CEILING_DIRECTORIES=$$ceiling git apply --verbose $$patch); \
	  (cd $(FW_SOURCE).tmp && $(PYTHON) model/make_cases.py); \
	  mv $@.new $(FW_SOURCE).tmp/inputs.sha; rm -rf $(FW_SOURCE); mv $(FW_SOURCE).tmp $(FW_SOURCE); \
	  echo "Patched copy in $(FW_SOURCE)"; fi

# a full synthesis of the patched RTL, the reference of the ECO's equivalence
FW_RTL_FILES = $(addprefix $(FW_SOURCE)/,$(shell $(PYTHON) -c \
  "import json; print(' '.join(json.load(open('$(FW_DESIGN_JSON)'))['files']))" 2>/dev/null))

flood_window_synth: $(FW_BUILD)/synth/$(DESIGN).v

$(FW_BUILD)/synth/inputs.sha: $(FW_SOURCE)/inputs.sha flow/synthesis.tcl scripts/canonical_names.py $(SETUP) FORCE
	$(call stamp,ABC_DELAY_PS)

$(FW_BUILD)/synth/$(DESIGN).v: $(FW_BUILD)/synth/inputs.sha
	RTL_FILES="$(FW_RTL_FILES)" STAGE_DIR=$(@D) REPORT_DIR=$(@D) \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synthesis.tcl
	$(PYTHON) scripts/canonical_names.py $(@D)/$(DESIGN)_yosys.v $@

# bench, coverage and mutants of the patched copy
flood_window_bench: $(FW_SOURCE)/inputs.sha
	$(SIGNOFF) run $(FW_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/flood_window_bench

flood_window_verify: $(FW_SOURCE)/inputs.sha
	$(SIGNOFF) run $(FW_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/flood_window_verify
