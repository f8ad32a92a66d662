PYTHON ?= python3
BUILD ?= build
export TMPDIR ?= /tmp

CI_CHECKS = test-model test-lane test-host test-commit test-tx test-trace test-rx test-dispatch check-pins synth mutants

.PHONY: ci test-model test-lane test-host test-commit test-tx test-trace test-rx test-dispatch test-top check-pins check-constraints synth mutants model cases

ci:
	$(PYTHON) scripts/run_checks.py --jobs 8 --logs $(BUILD)/ci $(CI_CHECKS)

test-model:
	$(PYTHON) -m pytest -q tests/model

test-commit:
	$(MAKE) -C tb/commit test assertions

test-trace:
	tb/trace/run.sh

test-dispatch:
	$(MAKE) -C tb/dispatch

test-rx:
	$(MAKE) -C tb/rx

test-tx:
	tb/tx/run.sh

# top-level testbench, not in ci until the core units are connected
test-top:
	$(MAKE) -C tb/top short

test-host:
	$(MAKE) -C tb/host

test-lane:
	$(MAKE) -C tb/lane all

check-constraints: check-pins
	$(PYTHON) scripts/check_timing.py

check-pins:
	$(PYTHON) scripts/check_pins.py --doc doc/pins.rst

# synthesis, place and route and packing of the whole design
TIMED_CLOCKS = core_clock,sdram_clock,tx_clock,tx_90_clock,rx_left_clock,rx_right_clock

synth:
	BUILD_DIR=$(BUILD)/top yosys -q -c scripts/synth_top.tcl
	$(PYTHON) scripts/check_timing.py --report $(BUILD)/top/nextpnr_report.json --require $(TIMED_CLOCKS)

# planted faults must each be caught
mutants:
	$(PYTHON) scripts/mutants.py run --logs $(BUILD)/mutants

# generated inputs
cases:
	$(PYTHON) -m model.tablegen tests/cases/tables.hex
	$(PYTHON) -m model.stimulus --out tests/cases

# model checking, outside ci
model:
	$(MAKE) -C formal model
