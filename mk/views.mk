# hand-off views for the chip, from the final database, and their checks

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SOURCE := $(BUILD)/final/$(DESIGN)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(VIEWS)/$(DESIGN)_$(mode)_$(corner)_late.lib $(VIEWS)/$(DESIGN)_$(mode)_$(corner)_early.lib))
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _pg.v $(VIEW_CORNERS:%=_%.spef) \
  $(VIEW_MODES:%=_%.sdc)) $(VIEW_LIBS)

.PHONY: views view_checks pin_check

views: view_checks

# the views take the final files as they are and never rerun the flow, whose
# stamps would restart it for a different THREADS. The final GDS has a rule of its
# own, so its view follows the database, which finish writes just before it
$(VIEWS)/$(DESIGN).gds: $(VIEW_SOURCE).odb flow/views.tcl $(SETUP)
	@mkdir -p $(@D)/log
	VIEW=gds $(OPENROAD) -log $(@D)/log/gds.log flow/views.tcl

$(VIEWS)/$(DESIGN).lef: $(VIEW_SOURCE).odb flow/views.tcl $(SETUP)
	@mkdir -p $(@D)/log
	VIEW=lef $(OPENROAD) -log $(@D)/log/lef.log flow/views.tcl

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: $(VIEW_SOURCE).odb flow/views.tcl $(SETUP)
	@mkdir -p $(@D)/log
	VIEW=netlist $(OPENROAD) -log $(@D)/log/netlist.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.spef: $(VIEW_SOURCE).odb flow/views.tcl $(SETUP)
	@mkdir -p $(@D)/log
	VIEW=spef CORNER=$* $(OPENROAD) -log $(@D)/log/spef_$*.log flow/views.tcl

# a late and an early model for each mode and corner, written together
define liberty_rule
$(VIEWS)/$(DESIGN)_$(1)_$(2)_late.lib $(VIEWS)/$(DESIGN)_$(1)_$(2)_early.lib &: $(VIEWS)/$(DESIGN).v \
    $(VIEWS)/$(DESIGN)_$(2).spef flow/views.tcl $(SETUP) $(SDC)
	@mkdir -p $$(@D)/log
	VIEW=liberty MODE=$(1) CORNER=$(2) $(OPENROAD) -log $$(@D)/log/liberty_$(1)_$(2).log flow/views.tcl
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_rule,$(mode),$(corner)))))

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_SOURCE).odb $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) flow/views.tcl $(SETUP) $(SDC)
	@mkdir -p $(@D)/log
	VIEW=sdc MODE=$* $(OPENROAD) -log $(@D)/log/sdc_$*.log flow/views.tcl

# the LEF against release 1.1's outline, pins, pin shapes and pin order. Like the other
# checks it builds nothing, so a missing LEF fails
RELEASE_PINS := doc/release_1.1_pins.txt
PIN_CHECK_LEF ?= $(VIEWS)/$(DESIGN).lef
PIN_CHECK = $(PYTHON) scripts/lef_pins.py check --table $(RELEASE_PINS) --lef

pin_check:
	$(PIN_CHECK) $(PIN_CHECK_LEF)

# every check runs, and the target fails if any of them failed
CHECK_VIEWS = $(OPENROAD) -log $(VIEWS)/log/check_$(1).log scripts/check_views.tcl || failed="$$failed $(1)";

view_checks: $(VIEW_FILES)
	@mkdir -p $(VIEWS)/log $(VIEWS)/check
	@failed=""; \
	CHECK=lef $(call CHECK_VIEWS,lef) \
	CHECK=netlist NETLIST=logic $(call CHECK_VIEWS,netlist) \
	CHECK=netlist NETLIST=power $(call CHECK_VIEWS,netlist_pg) \
	CHECK=spef $(call CHECK_VIEWS,spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  CHECK=block_timing MODE=$(mode) CORNER=$(corner) $(call CHECK_VIEWS,block_timing_$(mode)_$(corner)) \
	  CHECK=model_timing MODE=$(mode) CORNER=$(corner) $(call CHECK_VIEWS,liberty_$(mode)_$(corner)))) \
	$(foreach mode,$(VIEW_MODES),CHECK=sdc_block MODE=$(mode) $(call CHECK_VIEWS,sdc_block_$(mode)) \
	  CHECK=sdc MODE=$(mode) $(call CHECK_VIEWS,sdc_$(mode))) \
	$(PYTHON_EXE) scripts/check_gds.py --gds $(VIEWS)/$(DESIGN).gds --def $(VIEW_SOURCE).def \
	  > $(VIEWS)/log/check_gds.log 2>&1 || failed="$$failed gds"; cat $(VIEWS)/log/check_gds.log; \
	$(PIN_CHECK) $(VIEWS)/$(DESIGN).lef > $(VIEWS)/log/check_pins.log 2>&1 || failed="$$failed pins"; \
	cat $(VIEWS)/log/check_pins.log; \
	if [ -n "$$failed" ]; then echo "FAIL views:$$failed"; exit 1; fi; \
	echo "PASS views: every check"
