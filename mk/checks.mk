# design checks that the sign-off does not cover
# any netlist can be given, e.g. make power POWER_NETLIST=final.v POWER_SPEF=final.spef
POWER_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
POWER_SPEF ?=
GATING_NETLIST ?= $(BUILD)/synth/$(DESIGN).v

# a copy of the sources whose bench and cases replace the repository's, and a
# chain report for the scan shift in place of the placement's
BENCH_SOURCE ?=
SCAN_CHAINS ?=
SOURCE_OPTION = $(if $(BENCH_SOURCE), --source $(BENCH_SOURCE))
CHAINS_OPTION = $(if $(SCAN_CHAINS), --chains-report $(SCAN_CHAINS))

.PHONY: power gating xcheck scan_shift cell_growth timing_table

power: $(POWER_NETLIST)
	$(PYTHON) scripts/power_ratio.py $(POWER_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --work $(BUILD)/power_ratio --threads $(THREADS)$(SOURCE_OPTION)

gating: $(GATING_NETLIST)
	$(PYTHON) scripts/gating_share.py $(GATING_NETLIST)

xcheck:
	$(PYTHON) scripts/reset_xcheck.py --design $(DESIGN_JSON) --work $(BUILD)/reset_xcheck$(SOURCE_OPTION)

SCAN_NETLIST ?= $(BUILD)/place/$(DESIGN).odb

scan_shift: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --work $(BUILD)/scan_shift --threads $(THREADS)$(CHAINS_OPTION)$(SOURCE_OPTION)

# cells and area added from synthesis to the final layout, by class
cell_growth:
	$(PYTHON) scripts/cell_growth.py --synth $(BUILD)/synth/$(DESIGN).v --odb $(BUILD)/final/$(DESIGN).odb \
	  --work $(BUILD)/cell_growth

# setup and hold by mode and corner of a routed database, from its SPEFs, in one session
# a mode and corner as the sign-off times them; TABLE_SIGNOFF names a sign-off output
# folder of the same database, whose figures then stand beside the flow's
TABLE_ODB ?= $(BUILD)/final/$(DESIGN).odb
TABLE_SPEF ?= $(BUILD)/eco/$(DESIGN)_{corner}.spef
TABLE_OUT ?= $(BUILD)/timing_table.txt
TABLE_SIGNOFF ?=

timing_table:
	mkdir -p $(dir $(TABLE_OUT))
	rm -f $(TABLE_OUT) $(TABLE_OUT).*.log
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    TABLE_MODE=$$mode TABLE_CORNER=$$corner TABLE_ODB=$(TABLE_ODB) TABLE_SPEF='$(TABLE_SPEF)' TABLE_OUT=$(TABLE_OUT) \
	      $(OPENROAD) scripts/timing_table.tcl > $(TABLE_OUT).$$mode.$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	TABLE_ODB=$(TABLE_ODB) TABLE_OUT=$(TABLE_OUT) TABLE_SIGNOFF=$(TABLE_SIGNOFF) $(OPENROAD) scripts/timing_table.tcl
