PYTHON ?= python3
BUILD ?= build
export TMPDIR ?= /tmp

# synthesis and the top-level cases are the longest checks, so they start first
CI_CHECKS = synth test-top lint test-model test-lane test-host test-commit test-tx test-trace test-rx test-dispatch check-constraints test-flow mutants

.PHONY: ci test-flow test-model test-lane test-host test-commit test-tx test-trace test-rx test-dispatch test-top check-pins check-constraints synth full release mutants model cases

ci:
	$(PYTHON) scripts/run_checks.py --jobs 8 --urgent synth,test-top --logs $(BUILD)/ci $(CI_CHECKS)

test-model:
	$(PYTHON) -m pytest -q tests/model

test-commit:
	$(MAKE) -C tb/commit test assertions

test-trace:
	BUILD=$(abspath $(BUILD))/trace tb/trace/run.sh

test-dispatch:
	$(MAKE) -C tb/dispatch

test-rx:
	$(MAKE) -C tb/rx

test-tx:
	BUILD=$(abspath $(BUILD))/tx tb/tx/run.sh

# top-level testbench, ci set, six cases at a time beside synthesis
test-top:
	$(MAKE) -C tb/top BUILD=$(abspath $(BUILD))/toptb JOBS=6 ci

# whole-design lint as synthesis and as the testbenches read it, every waiver in tb/lint/waivers.vlt
LINT = verilator --lint-only -Wall tb/lint/waivers.vlt rtl/galliard_top.v \
  $(foreach unit,wrap rx dispatch lane commit tx trace host core,-y rtl/$(unit)) +libext+.v \
  --top-module galliard_top

.PHONY: lint
lint:
	$(LINT)
	$(LINT) -DASSERTIONS

test-host:
	$(MAKE) -C tb/host

test-lane:
	$(MAKE) -C tb/lane all

check-constraints: check-pins
	$(PYTHON) scripts/check_timing.py
	$(PYTHON) scripts/check_flow.py
	$(PYTHON) scripts/check_synchronizer_inputs.py --build $(BUILD)/synchronizer_inputs

# flow checks: timing check inputs, synchronizer inputs, hold and placement regions on small designs
test-flow:
	$(PYTHON) -m pytest -q tests/flow
	tests/flow/hold.sh $(BUILD)/flow
	tests/flow/region.sh $(BUILD)/flow

check-pins:
	$(PYTHON) scripts/check_pins.py --doc doc/pins.rst

# whole design: synthesis, pin check and packing into the device in ci
synth:
	mkdir -p $(BUILD)/top
	BUILD_DIR=$(BUILD)/top yosys -q -l $(BUILD)/top/yosys.log -c scripts/synth_top.tcl
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --pack-only --lpf constraints/galliard.lpf \
	  --json $(BUILD)/top/galliard_top.json --log $(BUILD)/top/pack.log

# full-size place and route on four seeds, timing and bitstream, outside ci
full: synth
	BUILD_DIR=$(BUILD)/top scripts/full_pnr.sh

# release sign-off outside ci: full, the full-length runs and the checks, one line per bar
release:
	BUILD=$(BUILD) scripts/release.sh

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

# no result record of a dropped serial starts after the restart pulse, for each clock of the pulse
# around the start and each place of the slot in the drop order, outside ci
DROPPED_RESULT_RTL = rtl/tx/result_packer.v rtl/tx/link_crc.v rtl/core/trace_merge.v \
  rtl/wrap/ram_simple_dual_port.v rtl/wrap/synchronizer.v

.PHONY: dropped-result
dropped-result:
	mkdir -p $(BUILD)/tx
	iverilog -g2012 -o $(BUILD)/tx/dropped_result.vvp -s dropped_result_tb tb/tx/dropped_result_tb.v \
	  $(DROPPED_RESULT_RTL)
	for rank in 0 1 2 3; do for offset in -9 -8 -7 -6 -5 -4 -3 -2 -1 0 1 2; do \
	  vvp -n $(BUILD)/tx/dropped_result.vvp +offset=$$offset +rank=$$rank | grep -v 'finish called'; \
	done; done > $(BUILD)/tx/dropped_result.log
	grep '^dropped_result' $(BUILD)/tx/dropped_result.log
	test $$(grep -c '^dropped_result: offset' $(BUILD)/tx/dropped_result.log) -eq 48
	! grep -q 'OPEN\|WRONG' $(BUILD)/tx/dropped_result.log

# the smoke cases of both formats on the synthesized netlist, outside ci
.PHONY: netlist-smoke
netlist-smoke:
	$(MAKE) -C tb/netlist BUILD=$(abspath $(BUILD))/netlist ram smoke smoke_422
