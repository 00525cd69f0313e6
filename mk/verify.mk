# verification and landing checks, included by the Makefile

SIGNOFF_OUT ?= build/signoff
CONFIG := signoff/$(DESIGN).toml

.PHONY: cases model-test cases-check bench verify picture signoff reset_mutants

cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# the generated cases must equal the committed ones
cases-check: cases
	git diff --exit-code -- tests/cases

bench:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

verify:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/verify

# layout picture of a stage's database, for runs/
PICTURE_STAGE ?= place
PICTURE_OUT ?= runs/layout.png
picture:
	ODB=$(BUILD)/$(PICTURE_STAGE)/$(DESIGN).odb OUT=$(BUILD)/$(PICTURE_STAGE)/boxes.txt \
	  $(OPENROAD) scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$(PICTURE_STAGE)/boxes.txt $(PICTURE_OUT)

# full sign-off from a clean build: the layout to GDS, the command on it, and the
# project's own checks of what the command does not measure
# every part runs, and the target fails if any part failed; SIGNOFF_ARGS=--record
# renews runs/signoff.csv, which is then committed
SIGNOFF_ARGS ?=
signoff: finish
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) timing_table TABLE_SIGNOFF=$(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) reset_mutants || status=1; \
	$(MAKE) flood_mutants || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) gating GATING_NETLIST=$(BUILD)/final/$(DESIGN).v || status=1; \
	$(MAKE) power POWER_NETLIST=$(BUILD)/final/$(DESIGN).v POWER_SPEF=$(BUILD)/eco/$(DESIGN).spef || status=1; \
	$(MAKE) scan_shift SCAN_NETLIST=$(BUILD)/final/$(DESIGN).v || status=1; \
	$(MAKE) clock_check || status=1; \
	$(MAKE) layout_check || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) cell_growth || status=1; \
	exit $$status

# the input stage's control-gate enable without its reset terms, built with
# Verilator and run on the reset runs; the port and both mutants must fail a
# run, and the core mutant must be proved equivalent by Yosys
RESET_MUTANT_RUNS ?= ready_reset reset
reset_mutants:
	$(PYTHON) scripts/reset_mutants.py --design $(DESIGN_JSON) --work build/reset_mutants --threads $(THREADS) \
	  --runs $(RESET_MUTANT_RUNS)

# named mutants of the flood energy gate, each of which a bench run must kill
.PHONY: flood_mutants
flood_mutants:
	$(PYTHON) scripts/flood_mutants.py --source . --work build/flood_mutants --threads $(THREADS)
