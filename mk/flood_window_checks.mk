# the project's own checks of the flood window layout, on what the ECO leaves
# under build/flood_window, with the patched copy's design, bench and cases

# BUILD is handed down as an absolute path. Spelled as FW_BUILD, the flow's rules
# for BUILD would name the same files as the flood window's synthesis rules and
# override their recipes
FW_CHECK_BUILD := $(abspath $(FW_BUILD))
FW_FINAL := $(FW_CHECK_BUILD)/final/$(DESIGN)

.PHONY: flood_window_checks

# every part runs, and the target fails if any of them failed. The synthesis and
# the layout are read as the ECO left them, because the synthesis stamp holds
# THREADS and another count would rerun it after the ECO was made from it
flood_window_checks: $(FW_SOURCE)/inputs.sha
	@failed=""; \
	$(MAKE) xcheck BUILD=$(FW_CHECK_BUILD) DESIGN_JSON=$(FW_DESIGN_JSON) BENCH_SOURCE=$(FW_SOURCE) \
	  || failed="$$failed xcheck"; \
	$(MAKE) gating BUILD=$(FW_CHECK_BUILD) GATING_NETLIST=$(FW_FINAL).v || failed="$$failed gating"; \
	$(MAKE) power BUILD=$(FW_CHECK_BUILD) POWER_NETLIST=$(FW_FINAL).v \
	  POWER_SPEF=$(FW_CHECK_BUILD)/eco/$(DESIGN).spef BENCH_SOURCE=$(FW_SOURCE) || failed="$$failed power"; \
	$(MAKE) scan_shift BUILD=$(FW_CHECK_BUILD) SCAN_NETLIST=$(FW_FINAL).v \
	  SCAN_CHAINS=$(FW_CHECK_BUILD)/edit/edit.json BENCH_SOURCE=$(FW_SOURCE) || failed="$$failed scan_shift"; \
	$(MAKE) clock_check BUILD=$(FW_CHECK_BUILD) || failed="$$failed clock_check"; \
	$(MAKE) layout_check BUILD=$(FW_CHECK_BUILD) || failed="$$failed layout_check"; \
	$(MAKE) cell_growth BUILD=$(FW_CHECK_BUILD) || failed="$$failed cell_growth"; \
	$(MAKE) views BUILD=$(FW_CHECK_BUILD) || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "FAIL flood window checks:$$failed"; exit 1; fi; \
	echo "PASS flood window checks: every part"
