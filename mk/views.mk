# hand-off views for the chip, from the final database

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
STA ?= sta -no_init -no_splash -exit
VIEW_SOURCE := $(BUILD)/final/$(DESIGN)

.PHONY: views

views: $(addprefix $(VIEWS)/$(DESIGN),.gds .v .lef .spef $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))

# the views take the final files as they are and never rerun the flow, whose
# stamps would restart it for a different THREADS. The final GDS has a rule of its
# own, so its copy follows the database, which finish writes just before it
$(VIEWS)/$(DESIGN).gds: $(VIEW_SOURCE).odb
	@mkdir -p $(@D)
	test $(VIEW_SOURCE).gds -nt $(VIEW_SOURCE).odb
	cp $(VIEW_SOURCE).gds $@

$(VIEWS)/$(DESIGN).v: $(VIEW_SOURCE).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef: $(VIEW_SOURCE).odb flow/views.tcl $(SETUP)
	@mkdir -p $(@D)/log
	VIEW=lef $(OPENROAD) -log $(@D)/log/lef.log flow/views.tcl

$(VIEWS)/$(DESIGN).spef: $(VIEW_SOURCE).odb flow/views.tcl $(SETUP)
	@mkdir -p $(@D)/log
	VIEW=spef $(OPENROAD) -log $(@D)/log/spef.log flow/views.tcl

# each model is checked in OpenSTA before it stands
$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_SOURCE).v $(VIEWS)/$(DESIGN).spef flow/views.tcl $(SETUP) $(SDC)
	@mkdir -p $(@D)/log
	VIEW=liberty CORNER=$* $(OPENROAD) -log $(@D)/log/liberty_$*.log flow/views.tcl
	VIEW=liberty_check CORNER=$* $(STA) flow/views.tcl > $(@D)/log/liberty_check_$*.log 2>&1; \
	  status=$$?; cat $(@D)/log/liberty_check_$*.log; exit $$status

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_SOURCE).odb $(VIEW_SOURCE).v $(VIEWS)/$(DESIGN).spef flow/views.tcl $(SETUP) $(SDC)
	@mkdir -p $(@D)/log
	VIEW=sdc MODE=$* $(OPENROAD) -log $(@D)/log/sdc_$*.log flow/views.tcl
	VIEW=sdc_check MODE=$* $(STA) flow/views.tcl > $(@D)/log/sdc_check_$*.log 2>&1; \
	  status=$$?; cat $(@D)/log/sdc_check_$*.log; exit $$status
