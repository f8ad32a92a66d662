# top-level testbench: make -C tb/top smoke | short | ci | glue | full | fourstate | selftest
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/toptb
CASES := $(BUILD)/cases
PYTHON ?= python3
TIMEOUT ?= 3600
JOBS ?= 6
export TMPDIR ?= /tmp

TB := top_tb.v partner.v forward_serializer.v return_deserializer.v usb_host.v \
  $(ROOT)/tb/trace/sdram_model.v
RTL_TOP := $(ROOT)/rtl/galliard_top.v

# unit folders join the library as they appear; a module is found by its file name
UNIT_DIRS := wrap rx dispatch lane commit tx trace host core
LIBRARY_DIRS := $(foreach dir,$(UNIT_DIRS),$(wildcard $(ROOT)/rtl/$(dir)))
RTL_FILES := $(foreach dir,$(LIBRARY_DIRS),$(wildcard $(dir)/*.v))

VERILATOR_FLAGS := --binary --timing -O2 -j 8 -Wno-fatal -Wno-lint -Wno-style -DASSERTIONS \
  --top-module top_tb
VERILATOR_SIM := $(BUILD)/verilator/Vtop_tb
MOCK_SIM := $(BUILD)/mock/Vtop_tb
ICARUS_SIM := $(BUILD)/icarus/top_tb.vvp
ICARUS_MOCK := $(BUILD)/icarus_mock/top_tb.vvp

RUN := $(PYTHON) run_cases.py --cases $(CASES) --timeout $(TIMEOUT) --jobs $(JOBS)

.PHONY: all inputs smoke short ci glue full fourstate selftest restart_window clean

all: short

MODEL_INPUTS := prepare.py cases.py $(wildcard $(ROOT)/model/*.py) $(wildcard $(ROOT)/tests/cases/*)

inputs: $(CASES)/.full $(CASES)/.chroma422

$(CASES)/.%: $(MODEL_INPUTS)
	$(PYTHON) prepare.py --out $(CASES) $*
	touch $@

$(VERILATOR_SIM): $(TB) $(RTL_TOP) $(RTL_FILES) lane_checks.v restart_checks.v receiver_start_checks.v
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/verilator $(TB) lane_checks.v restart_checks.v \
	  receiver_start_checks.v $(RTL_TOP) \
	  $(addprefix -y ,$(LIBRARY_DIRS)) +libext+.v

$(MOCK_SIM): $(TB) mock_estimator.v
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -DMOCK_ESTIMATOR -Mdir $(BUILD)/mock $(TB) mock_estimator.v

$(ICARUS_SIM): $(TB) $(RTL_TOP) $(RTL_FILES)
	mkdir -p $(dir $@)
	iverilog -g2012 -DASSERTIONS -s top_tb -o $@ $(TB) $(RTL_TOP) \
	  $(addprefix -y ,$(LIBRARY_DIRS)) -Y .v

$(ICARUS_MOCK): $(TB) mock_estimator.v
	mkdir -p $(dir $@)
	iverilog -g2012 -DMOCK_ESTIMATOR -s top_tb -o $@ $(TB) mock_estimator.v

smoke short ci glue full: %: $(VERILATOR_SIM) $(CASES)/.%
	$(RUN) --simulator $(VERILATOR_SIM) --logs $(BUILD)/logs/$@ $@

# four-state run of the smoke case: every control output is checked for X from 5 us after reset
# skew and the uncertainty window are off here, which cuts the event count of the slower simulator
FOURSTATE_ARGUMENTS := --plusarg +window_ps=0 --plusarg +phase_steps=1

fourstate: $(ICARUS_SIM) $(CASES)/.smoke
	$(RUN) --simulator "vvp -n $(ICARUS_SIM)" --logs $(BUILD)/logs/fourstate \
	  $(FOURSTATE_ARGUMENTS) smoke

# restart window: the anchor of the next epoch, a generation broadcast that streams on and the first
# result word of a dropped serial, each counted from the restart pulse; not part of ci
WINDOW_SIM := $(BUILD)/window/Vtop_tb
WINDOW_JOBS ?= 2
WINDOW_CASES ?= link_restart partner_restart serial_break marker_after_restart reload \
  reload_in_commit reload_in_commit_older reset_tx reset_rx_left format_mismatch format_mismatch_420

$(WINDOW_SIM): $(TB) $(RTL_TOP) $(RTL_FILES) lane_checks.v restart_checks.v restart_window_probes.v
	mkdir -p $(dir $@)
	verilator $(subst -j 8,-j $(WINDOW_JOBS),$(VERILATOR_FLAGS)) -Mdir $(BUILD)/window $(TB) \
	  lane_checks.v restart_checks.v restart_window_probes.v $(RTL_TOP) \
	  $(addprefix -y ,$(LIBRARY_DIRS)) +libext+.v

$(CASES)/.window: $(MODEL_INPUTS)
	$(PYTHON) prepare.py --out $(CASES) $(WINDOW_CASES)
	touch $@

restart_window: $(WINDOW_SIM) $(CASES)/.window
	$(RUN) --jobs $(WINDOW_JOBS) --simulator $(WINDOW_SIM) --logs $(BUILD)/logs/window $(WINDOW_CASES)
	$(PYTHON) restart_window.py $(addprefix $(BUILD)/logs/window/,$(addsuffix .log,$(WINDOW_CASES)))

# the testbench against the behavioral stand-in, then each planted fault must fail a case
selftest: $(MOCK_SIM) $(ICARUS_MOCK) $(CASES)/.full
	$(RUN) --simulator $(MOCK_SIM) --logs $(BUILD)/logs/selftest smoke link_up short_errors \
	  crc_errors replay_named_candidate replay_slice_start lost_nak lost_ack return_errors \
	  stop_pause stall_right ignore_stop skew_drift registers link_restart partner_restart reload \
	  reload_mid_frame marker_after_restart reset_usb frame_6x3 rate_25 chroma422 chroma422_errors \
	  format_refused format_held format_alternate format_mismatch format_mismatch_420
	$(RUN) --simulator $(MOCK_SIM) --logs $(BUILD)/logs/fault1 --expect-fail \
	  --plusarg +mock_fault=1 short_errors
	$(RUN) --simulator $(MOCK_SIM) --logs $(BUILD)/logs/fault2 --expect-fail \
	  --plusarg +mock_fault=2 short_errors
	$(RUN) --simulator $(MOCK_SIM) --logs $(BUILD)/logs/fault3 --expect-fail \
	  --plusarg +mock_fault=3 short_errors
	$(RUN) --simulator $(MOCK_SIM) --logs $(BUILD)/logs/fault5 --expect-fail \
	  --plusarg +mock_fault=5 smoke
	$(RUN) --simulator $(MOCK_SIM) --logs $(BUILD)/logs/fault6 --expect-fail \
	  --plusarg +mock_fault=6 smoke
	$(RUN) --simulator $(MOCK_SIM) --logs $(BUILD)/logs/fault7 --expect-fail \
	  --plusarg +mock_fault=7 registers
	$(RUN) --simulator $(MOCK_SIM) --logs $(BUILD)/logs/fault8 --expect-fail \
	  --plusarg +mock_fault=8 short_errors chroma422_errors
	$(RUN) --simulator $(MOCK_SIM) --logs $(BUILD)/logs/fault9 --expect-fail \
	  --plusarg +mock_fault=9 format_refused
	$(RUN) --simulator $(MOCK_SIM) --logs $(BUILD)/logs/fault10 --expect-fail \
	  --plusarg +mock_fault=10 format_held
	$(RUN) --simulator $(MOCK_SIM) --logs $(BUILD)/logs/fault11 --expect-fail \
	  --plusarg +mock_fault=11 format_mismatch
	$(RUN) --simulator "vvp -n $(ICARUS_MOCK)" --logs $(BUILD)/logs/fault4 --expect-fail \
	  $(FOURSTATE_ARGUMENTS) --plusarg +mock_fault=4 smoke

clean:
	rm -rf $(BUILD)
