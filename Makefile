DESIGN := crystal_processor
THREADS ?= 8
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
SIGNOFF ?= signoff

DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
ABC_DELAY_PS ?= 5000

RTL_FILES := $(addprefix $(dir $(DESIGN_JSON)),$(shell $(PYTHON) -c \
  "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
SDC := constraints/crystal_processor.sdc
SETUP := flow/setup.tcl

export THREADS BUILD ABC_DELAY_PS

.PHONY: all synth floorplan global_place place cts groute route eco finish ci early check_floorplan clean FORCE
.DELETE_ON_ERROR:

all: place

# every stage reruns when the hash of its inputs changes, not on dates alone
# (and of the settings named in the call)
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "THREADS=$(THREADS) $(foreach name,$(1),$(name)=$($(name)))" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha: $(RTL_FILES) flow/synthesis.tcl scripts/canonical_names.py $(SETUP) FORCE
	$(call stamp,ABC_DELAY_PS)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	RTL_FILES="$(RTL_FILES)" STAGE_DIR=$(@D) REPORT_DIR=$(@D) \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synthesis.tcl
	$(PYTHON) scripts/canonical_names.py $(@D)/$(DESIGN)_yosys.v $@

# floorplan, scan flops and power grid
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl flow/scan.tcl doc/release_1.1_pins.txt \
    $(SETUP) $(SDC) FORCE
	$(stamp)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

# placement: global placement, chains, repair and detailed placement
global_place: $(BUILD)/place/global.odb
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/global.sha: $(BUILD)/floorplan/$(DESIGN).odb flow/placement.tcl flow/scan.tcl flow/ties.tcl $(SETUP) $(SDC) FORCE
	$(stamp)

$(BUILD)/place/global.odb: $(BUILD)/place/global.sha
	PLACE_STEP=global $(OPENROAD) -log $(@D)/global.log flow/placement.tcl

$(BUILD)/place/inputs.sha: $(BUILD)/place/global.odb flow/placement.tcl flow/scan.tcl flow/ties.tcl $(SETUP) $(SDC) FORCE
	$(stamp)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	PLACE_STEP=detail $(OPENROAD) -log $(@D)/place.log flow/placement.tcl

# clock tree
cts: $(BUILD)/cts/$(DESIGN).odb

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb flow/clock_tree.tcl $(SETUP) $(SDC) FORCE
	$(stamp)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(OPENROAD) -log $(@D)/cts.log flow/clock_tree.tcl

# routing: global routing with the overflow report, then fill and detailed routing
groute: $(BUILD)/route/global.odb
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/route/global.sha: $(BUILD)/cts/$(DESIGN).odb flow/routing.tcl $(SETUP) $(SDC) FORCE
	$(stamp)

$(BUILD)/route/global.odb: $(BUILD)/route/global.sha
	ROUTE_STEP=global $(OPENROAD) -log $(@D)/global.log flow/routing.tcl

$(BUILD)/route/inputs.sha: $(BUILD)/route/global.odb flow/routing.tcl $(SETUP) $(SDC) FORCE
	$(stamp)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	ROUTE_STEP=detail $(OPENROAD) -log $(@D)/route.log flow/routing.tcl

# repair on the routed database in rounds: extraction, then repair and routing of the
# changed nets
ECO_ROUNDS ?= 2
eco: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(DESIGN).odb flow/eco.tcl flow/eco_procs.tcl $(SETUP) $(SDC) FORCE
	$(call stamp,ECO_ROUNDS)

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	for round in $(shell seq $(ECO_ROUNDS)); do \
	  ECO_ROUND=$$round ECO_STEP=extract $(OPENROAD) -log $(@D)/extract_$$round.log flow/eco.tcl || exit 1; \
	  ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) ECO_STEP=repair $(OPENROAD) -log $(@D)/eco_$$round.log flow/eco.tcl || exit 1; \
	done

# fill, final database and GDS
finish: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/inputs.sha: $(BUILD)/eco/$(DESIGN).odb flow/finish.tcl $(SETUP) $(SDC) FORCE
	$(stamp)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.sha
	$(OPENROAD) -log $(@D)/finish.log flow/finish.tcl

# continuous integration: model, bench, coverage and mutants, the reset mutants and the flood
# window mutants, then the flow through global placement with the design checks
ci: model-test cases-check verify reset_mutants flood_mutants global_place check_floorplan early

check_floorplan: $(BUILD)/place/global.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/place/global.json

early: $(BUILD)/place/global.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/place/global.odb $(if $(EARLY_OUT),--out $(EARLY_OUT))

include mk/verify.mk mk/checks.mk mk/layout_checks.mk mk/views.mk mk/releases.mk

clean:
	rm -rf $(BUILD)

FORCE:
