# release 1.1: the flood window patch on a copy of the design, and the ECO of
# release 1.0's final database

FW_BUILD := build/flood_window
FW_SOURCE := $(FW_BUILD)/source
FW_PATCH := eco/flood_window.patch
FW_DESIGN_JSON := $(FW_SOURCE)/design.json
# the same design with paths from the project's root, for the sign-off
FW_SIGNOFF_JSON := $(FW_BUILD)/design.json
FW_CONFIG := signoff/$(DESIGN)_flood_window.toml
FW_COPIED := design.json $(wildcard rtl/* tb/* model/*.py constraints/*) $(shell find tests -type f | sort)

.PHONY: flood_window_source flood_window_synth flood_window_bench flood_window_verify

flood_window_source: $(FW_SOURCE)/inputs.sha

# the copy is made anew whenever the patch or a copied file changes; git apply
# refuses a patch that does not apply exactly, and the ceiling keeps it from
# taking the copy for a folder of this repository
$(FW_SOURCE)/inputs.sha: $(FW_PATCH) $(FW_COPIED) scripts/design_copy.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@ && [ -f $(FW_SIGNOFF_JSON) ]; then rm $@.new; else \
	  set -e; rm -rf $(FW_SOURCE).tmp; mkdir -p $(FW_SOURCE).tmp; \
	  cp --parents $(FW_COPIED) $(FW_SOURCE).tmp/; \
	  patch=$$(realpath $(FW_PATCH)); ceiling=$$(realpath $(FW_BUILD)); \
	  (cd $(FW_SOURCE).tmp && GIT_CEILING_DIRECTORIES=$$ceiling git apply --check $$patch && \
	   GIT_CEILING_DIRECTORIES=$$ceiling git apply --verbose $$patch); \
	  (cd $(FW_SOURCE).tmp && $(PYTHON) model/make_cases.py); \
	  mv $@.new $(FW_SOURCE).tmp/inputs.sha; rm -rf $(FW_SOURCE); mv $(FW_SOURCE).tmp $(FW_SOURCE); \
	  $(PYTHON) scripts/design_copy.py $(FW_DESIGN_JSON) $(FW_SIGNOFF_JSON); \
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

# the ECO on release 1.0's final database: the edit, then repair rounds and the
# finish as in release 1.0's flow, all in the flood window build
FW_ECO_ROUNDS ?= 2
FW_KIT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
FW_LIBERTY := $(FW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FW_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: flood_window_edit flood_window_eco flood_window_finish

flood_window_edit: $(FW_BUILD)/edit/$(DESIGN).odb
flood_window_eco: $(FW_BUILD)/eco/$(DESIGN).odb
flood_window_finish: $(FW_BUILD)/final/$(DESIGN).gds

$(FW_BUILD)/edit/inputs.sha: $(BUILD)/final/$(DESIGN).gds $(BUILD)/synth/$(DESIGN).v $(FW_BUILD)/synth/$(DESIGN).v \
    scripts/eco_cones.py flow/flood_window.tcl flow/eco_procs.tcl $(SETUP) $(SDC) FORCE
	$(stamp)

# the flops and nets whose function the patch changes, besides the new flops, and
# the core reset, where the cones end, so that the reset select is not copied
FW_CHANGED := --flop anger_unit.increment_valid_reg --net 'response_data[31]' --stop anger_unit.core_rst_n

$(FW_BUILD)/edit/$(DESIGN).odb: $(FW_BUILD)/edit/inputs.sha
	$(PYTHON) scripts/eco_cones.py --old $(BUILD)/synth/$(DESIGN).v --new $(FW_BUILD)/synth/$(DESIGN).v \
	  $(foreach lib,$(FW_LIBERTY),--liberty $(lib)) $(FW_CHANGED) \
	  --out $(@D)/cones.tcl --report $(@D)/cones.json
	BUILD=$(FW_BUILD) ECO_START=$(BUILD)/final/$(DESIGN).odb ECO_SPEF=$(BUILD)/eco/$(DESIGN)_%s.spef \
	  ECO_CONES=$(@D)/cones.tcl $(OPENROAD) -log $(@D)/edit.log flow/flood_window.tcl

$(FW_BUILD)/eco/inputs.sha: $(FW_BUILD)/edit/$(DESIGN).odb flow/eco.tcl flow/eco_procs.tcl $(SETUP) $(SDC) FORCE
	$(call stamp,FW_ECO_ROUNDS)

$(FW_BUILD)/eco/$(DESIGN).odb: $(FW_BUILD)/eco/inputs.sha
	for round in $(shell seq $(FW_ECO_ROUNDS)); do \
	  BUILD=$(FW_BUILD) ECO_FROM=edit ECO_ROUND=$$round ECO_STEP=extract \
	    $(OPENROAD) -log $(@D)/extract_$$round.log flow/eco.tcl || exit 1; \
	  BUILD=$(FW_BUILD) ECO_FROM=edit ECO_ROUND=$$round ECO_ROUNDS=$(FW_ECO_ROUNDS) ECO_STEP=repair \
	    $(OPENROAD) -log $(@D)/eco_$$round.log flow/eco.tcl || exit 1; \
	done

$(FW_BUILD)/final/inputs.sha: $(FW_BUILD)/eco/$(DESIGN).odb flow/finish.tcl $(SETUP) $(SDC) FORCE
	$(stamp)

$(FW_BUILD)/final/$(DESIGN).gds: $(FW_BUILD)/final/inputs.sha
	BUILD=$(FW_BUILD) $(OPENROAD) -log $(@D)/finish.log flow/finish.tcl

# the patched model's unit tests, and the new logic's mutants on the patched bench
.PHONY: flood_window_model_test flood_mutants

flood_window_model_test: $(FW_SOURCE)/inputs.sha
	cd $(FW_SOURCE) && $(PYTHON) -m pytest -q model/test_model.py

flood_mutants: $(FW_SOURCE)/inputs.sha
	$(PYTHON) scripts/flood_mutants.py --source $(FW_SOURCE) --work $(FW_BUILD)/mutants --threads $(THREADS)
