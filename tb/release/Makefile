# full-length runs: make -C tb/release compare | trace_same | rate_25_720p | dense_720p | coverage
# | captured_second | captured_second_422, and the 4:2:2 twins (rate_25_720p_422, trace_same_422
# and so on)
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/release
TOP := $(ROOT)/tb/top
PYTHON ?= python3
TIMEOUT ?= 14400
MACROBLOCKS ?= 8192
# the sdram model's table of written words, 2^17 by default, overflows with the trace of one
# 720p frame (572,400 words); a captured second (11.4 million words, 12.6 million in 4:2:2)
# needs 2^24
SDRAM_TABLE_WIDTH ?= 24
JOBS ?= 6
export TMPDIR ?= /tmp

UNIT_DIRS := wrap rx dispatch lane commit tx trace host core
LIBRARY_DIRS := $(foreach dir,$(UNIT_DIRS),$(wildcard $(ROOT)/rtl/$(dir)))
RTL_FILES := $(foreach dir,$(LIBRARY_DIRS),$(wildcard $(dir)/*.v))
RTL_TOP := $(ROOT)/rtl/galliard_top.v

# multithreaded models ran slower than one thread, so the builds use one
VERILATOR_COMMON := --binary --timing -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -DASSERTIONS \
  --top-module release_tb -DTOPTB_SDRAM_TABLE_WIDTH=$(SDRAM_TABLE_WIDTH) \
  -DWORD_SOURCE=release_tb.bench.partner_model
VERILATOR_FLAGS := $(VERILATOR_COMMON) -DTOPTB_MACROBLOCKS=$(MACROBLOCKS)
LIBRARY := $(addprefix -y ,$(LIBRARY_DIRS)) +libext+.v

TOP_TB ?= $(TOP)/top_tb.v
PARTNER ?= $(TOP)/partner.v
BENCH := release_tb.v $(TOP_TB) $(PARTNER) $(TOP)/return_deserializer.v $(TOP)/usb_host.v \
  $(ROOT)/tb/trace/sdram_model.v $(TOP)/lane_checks.v

# the word-level build replaces the forward sender, the gearboxes and the dividers
WORD_MODELS := word_serializer.v gearbox_word_model.v divider_bypass.v
WORD_SIM := $(BUILD)/words/Vrelease_tb
PIN_SIM := $(BUILD)/pins/Vrelease_tb

CASES := $(BUILD)/cases
LOGS := $(BUILD)/logs
RUN := $(PYTHON) $(TOP)/run_cases.py --cases $(CASES) --timeout $(TIMEOUT)
RUN_RELEASE := TOP_BENCH=$(TOP) $(PYTHON) run_release.py --cases $(CASES) --timeout $(TIMEOUT)
COMPARE_CASES := smoke short_errors frame_6x3 rate_25
FULL_CASES_420 := rate_25_720p rate_25_720p_unpaced dense_720p errors_reload_720p
FULL_CASES := $(FULL_CASES_420) $(FULL_CASES_420:%=%_422)

# ROWS keeps that many macroblock rows of each full-length frame, for a quick run of the plumbing.
# The cases folder does not record it, so such runs need CASES= and LOGS= of their own.
ROWS ?=

# line coverage of the full set at the word level
COVERAGE_SIM := $(BUILD)/coverage/Vrelease_tb
FULL_SET = $(shell $(PYTHON) -c 'import sys; sys.path.insert(0, "$(TOP)"); import cases; \
  print(" ".join(cases.names("full")))')
COVERAGE_DATA = $(foreach name,$(FULL_SET),$(LOGS)/coverage/$(name).dat)

SECOND_CASES := captured_second captured_second_422 captured_second_short \
  captured_second_short_422

.PHONY: all words pins second second_422 compare trace_same trace_same_422 coverage $(FULL_CASES) \
  $(SECOND_CASES) clean

all: compare

$(WORD_SIM): $(BENCH) $(WORD_MODELS) $(RTL_TOP) $(RTL_FILES)
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -Mdir $(dir $@) $(BENCH) $(WORD_MODELS) $(RTL_TOP) $(LIBRARY)

$(PIN_SIM): $(BENCH) $(TOP)/forward_serializer.v $(RTL_TOP) $(RTL_FILES)
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -Mdir $(dir $@) $(BENCH) $(TOP)/forward_serializer.v $(RTL_TOP) \
	  $(LIBRARY)

words: $(WORD_SIM)
pins: $(PIN_SIM)

$(CASES)/.top: $(TOP)/prepare.py $(TOP)/cases.py $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) $(TOP)/prepare.py --out $(CASES) $(COMPARE_CASES)
	touch $@

$(CASES)/.%: prepare_release.py $(TOP)/prepare.py $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) prepare_release.py --out $(CASES) $(if $(ROWS),--rows $(ROWS)) $*
	touch $@

# the same cases at the pins and at the word level, each checked against the model
compare: $(PIN_SIM) $(WORD_SIM) $(CASES)/.top
	mkdir -p $(LOGS)/pins $(LOGS)/words
	for name in $(COMPARE_CASES); do \
	  $(RUN) --simulator $(PIN_SIM) --logs $(LOGS)/pins \
	    --plusarg +timing_log=$(LOGS)/pins/$$name.timing $$name; \
	  $(RUN) --simulator $(WORD_SIM) --logs $(LOGS)/words \
	    --plusarg +timing_log=$(LOGS)/words/$$name.timing $$name; \
	done; \
	$(PYTHON) timing_summary.py --compare $(LOGS)/pins $(LOGS)/words $(COMPARE_CASES)

# trace capture must not move a result by a single clock
TRACE_CASE ?= rate_25
trace_same_422: TRACE_CASE := rate_25_422

trace_same: $(CASES)/.top
trace_same_422: $(CASES)/.rate_25_422

# both runs and the comparison give their verdicts before the target fails
trace_same trace_same_422: $(WORD_SIM)
	mkdir -p $(LOGS)/trace_on $(LOGS)/trace_off
	on=0; off=0; \
	$(RUN_RELEASE) --simulator $(WORD_SIM) --logs $(LOGS)/trace_on \
	  --plusarg +timing_log=$(LOGS)/trace_on/$(TRACE_CASE).timing $(TRACE_CASE) || on=$$?; \
	$(RUN_RELEASE) --simulator $(WORD_SIM) --logs $(LOGS)/trace_off --plusarg +trace_enable=0 \
	  --plusarg +timing_log=$(LOGS)/trace_off/$(TRACE_CASE).timing $(TRACE_CASE) || off=$$?; \
	$(PYTHON) timing_summary.py --trace-twins $(LOGS)/trace_on/$(TRACE_CASE).timing \
	  $(LOGS)/trace_off/$(TRACE_CASE).timing && test $$on -eq 0 -a $$off -eq 0

# Only the paced 25 % frames read their trace back, the others run with capture off. An unpaced
# frame must not need more core clocks per macroblock than 72,000 macroblocks/s leave at 50 MHz.
TRACED := rate_25_720p rate_25_720p_422
UNPACED := rate_25_720p_unpaced rate_25_720p_unpaced_422
MACROBLOCK_CLOCKS := 694.4

$(FULL_CASES): %: $(WORD_SIM) $(CASES)/.%
	mkdir -p $(LOGS)/words
	$(RUN_RELEASE) --simulator $(WORD_SIM) --logs $(LOGS)/words \
	  $(if $(filter $(TRACED),$@),,--plusarg +trace_enable=0) \
	  --plusarg +timing_log=$(LOGS)/words/$@.timing $@
	$(PYTHON) timing_summary.py $(if $(filter $(TRACED),$@),--expect-no-stop) \
	  $(if $(filter $(UNPACED),$@),--max-clocks $(MACROBLOCK_CLOCKS)) $(LOGS)/words/$@.timing

# Captured second: the partner streams twenty distinct frames from the prepared file and holds
# SECOND_SLOTS macroblocks at a time, and the host reads the trace while the capture runs. Each
# format has its own model, so that both seconds can be run side by side.
SECOND_MACROBLOCKS ?= 72000
SECOND_SLOTS ?= 256
SECOND_JOBS ?= 4
SECOND_TIMEOUT ?= 43200
SECOND_SIM := $(BUILD)/second/Vrelease_tb
SECOND_SIM_422 := $(BUILD)/second_422/Vrelease_tb
SECOND_LOGS := $(LOGS)/second

# The model is compiled with -O2 instead of Verilator's default -Os, which ran the short second
# 1.5 times faster with the same timing log and read-back.
SECOND_CXX_FLAGS := OPT_FAST=-O2 OPT_GLOBAL=-O2

$(SECOND_SIM) $(SECOND_SIM_422): $(BENCH) $(WORD_MODELS) $(RTL_TOP) $(RTL_FILES)
	mkdir -p $(dir $@)
	verilator $(VERILATOR_COMMON) -DTOPTB_MACROBLOCKS=$(SECOND_MACROBLOCKS) \
	  -DTOPTB_STORED_MACROBLOCKS=$(SECOND_SLOTS) -MAKEFLAGS "$(SECOND_CXX_FLAGS)" -Mdir $(dir $@) \
	  $(BENCH) $(WORD_MODELS) $(RTL_TOP) $(LIBRARY)

second: $(SECOND_SIM)
second_422: $(SECOND_SIM_422)

$(SECOND_CASES:%=$(CASES)/.%): $(CASES)/.%: prepare_second.py prepare_release.py $(TOP)/prepare.py \
    $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) prepare_second.py --jobs $(SECOND_JOBS) --out $(CASES) $*
	touch $@

captured_second captured_second_short: $(SECOND_SIM)
captured_second_422 captured_second_short_422: $(SECOND_SIM_422)

# Every step runs, so that the run, the model run over the whole second, the trace comparison
# and the stop count each give their verdict. The model run goes beside the simulation. The
# comparison must also fail, with status 1, on a copy with one byte inverted.
$(SECOND_CASES): %: $(CASES)/.%
	mkdir -p $(SECOND_LOGS)
	run=0; model=0; trace=0; planted=0; timing=0; \
	$(PYTHON) prepare_second.py --check --out $(CASES) $@ > $(SECOND_LOGS)/$@.model 2>&1 & \
	model_job=$$!; \
	TOP_BENCH=$(TOP) $(PYTHON) run_release.py --cases $(CASES) --timeout $(SECOND_TIMEOUT) \
	  --simulator $(if $(filter %_422,$@),$(SECOND_SIM_422),$(SECOND_SIM)) --logs $(SECOND_LOGS) \
	  --plusarg +timing_log=$(SECOND_LOGS)/$@.timing \
	  --plusarg +trace_stream=$(SECOND_LOGS)/$@.readback $@ || run=$$?; \
	wait $$model_job || model=$$?; \
	cat $(SECOND_LOGS)/$@.model; \
	$(PYTHON) check_trace_stream.py --case $(CASES)/$@ --readback $(SECOND_LOGS)/$@.readback \
	  || trace=$$?; \
	$(PYTHON) check_trace_stream.py --case $(CASES)/$@ --readback $(SECOND_LOGS)/$@.readback \
	  --plant > $(SECOND_LOGS)/$@.planted \
	  || planted=$$?; \
	cat $(SECOND_LOGS)/$@.planted; \
	if [ $$planted -ne 1 ]; then echo "the planted byte was not caught (status $$planted)"; fi; \
	$(PYTHON) timing_summary.py --expect-no-stop $(SECOND_LOGS)/$@.timing || timing=$$?; \
	test $$run -eq 0 -a $$model -eq 0 -a $$trace -eq 0 -a $$planted -eq 1 -a $$timing -eq 0

$(COVERAGE_SIM): $(BENCH) $(WORD_MODELS) $(RTL_TOP) $(RTL_FILES)
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --coverage-line -Mdir $(dir $@) $(BENCH) $(WORD_MODELS) \
	  $(RTL_TOP) $(LIBRARY)

$(CASES)/.full: $(TOP)/prepare.py $(TOP)/cases.py $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) $(TOP)/prepare.py --out $(CASES) full
	touch $@

# a failing case still counts its lines, and its verdict stays in the log
$(LOGS)/coverage/%.dat: $(COVERAGE_SIM) $(CASES)/.full
	mkdir -p $(dir $@)
	-$(RUN) --simulator $(COVERAGE_SIM) --logs $(LOGS)/coverage \
	  --plusarg +verilator+coverage+file+$@ $*
	test -s $@

coverage: $(COVERAGE_DATA)
	verilator_coverage --write-info $(LOGS)/coverage/merged.info $(COVERAGE_DATA)
	grep -h "toptb: case" $(LOGS)/coverage/*.log /dev/null || true
	$(PYTHON) coverage_summary.py --root $(ROOT) --groups $(LOGS)/coverage/merged.info

clean:
	rm -rf $(BUILD)
