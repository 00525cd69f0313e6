# verification and landing checks, included by the Makefile

SIGNOFF_OUT ?= build/signoff
CONFIG := signoff/$(DESIGN).toml

.PHONY: cases model-test cases-check bench verify

cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# the generated cases must equal the committed ones
cases-check: cases
	git diff --exit-code -- tests/cases

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

verify:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/verify
