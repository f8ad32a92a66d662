PYTHON ?= python3
BUILD ?= build
export TMPDIR ?= /tmp

CI_CHECKS = test-model test-lane

.PHONY: ci test-model test-lane model cases

ci:
	$(PYTHON) scripts/run_checks.py --logs $(BUILD)/ci $(CI_CHECKS)

test-model:
	$(PYTHON) -m pytest -q tests/model

test-lane:
	$(MAKE) -C tb/lane all

# generated inputs
cases:
	$(PYTHON) -m model.tablegen tests/cases/tables.hex
	$(PYTHON) -m model.stimulus --out tests/cases

# model checking, outside ci
model:
	$(MAKE) -C formal model
