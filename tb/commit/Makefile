# commit unit testbench: make -C tb/commit test
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/commit
VECTORS := $(BUILD)/vectors
SEED ?= 1
RTL_DIR ?= $(ROOT)/rtl/commit
SHELL := /bin/bash
$(shell mkdir -p $(BUILD))

LANE := $(addprefix $(ROOT)/rtl/lane/,lane_scan.v lane_significance.v lane_level.v lane_flags.v \
          lane_layout.v lane_fifo.v)
RTL := $(wildcard $(RTL_DIR)/*.v) $(LANE) $(ROOT)/rtl/wrap/ram_simple_dual_port.v \
       $(ROOT)/rtl/wrap/ram_true_dual_port.v
JOBS ?= 4
VERILATOR := verilator --binary --timing -j $(JOBS) -O2 -DASSERTIONS -Wall -Wno-fatal lint.vlt \
             --top-module commit_tb

# each run prints "N passed, M failed" last and fails unless M is 0
CHECK = 2>&1 | grep -v '^- ' | tee $(BUILD)/$(1).log; tail -n 1 $(BUILD)/$(1).log | grep -q ' 0 failed$$'

.PHONY: all lint vectors test stress planted assertions icarus broadcast_window ooc fill clean

all: lint test stress planted assertions

lint:
	verilator --lint-only -Wall -DASSERTIONS lint.vlt $(RTL) --top-module commit_unit

$(VECTORS)/wide/expected.txt: gen_vectors.py $(wildcard $(ROOT)/model/*.py) $(wildcard $(ROOT)/tests/cases/*.frame)
	python3 gen_vectors.py $(VECTORS)

vectors: $(VECTORS)/wide/expected.txt

$(BUILD)/sim%/Vcommit_tb: $(RTL) commit_tb.v lint.vlt
	$(VERILATOR) -GWIDTH_MBS=$* -Mdir $(BUILD)/sim$* -o Vcommit_tb commit_tb.v $(RTL) > $(BUILD)/build$*.log 2>&1 \
	  || (tail -n 30 $(BUILD)/build$*.log; false)

# dispatcher rotation for the reads, lanes that free generations within 1,023 clocks
test: $(BUILD)/sim6/Vcommit_tb $(BUILD)/sim3/Vcommit_tb $(BUILD)/sim80/Vcommit_tb vectors
	set -o pipefail; $(BUILD)/sim6/Vcommit_tb +vectors=$(VECTORS)/small +tables=$(VECTORS) +seed=$(SEED) +verilator+quiet $(call CHECK,small)
	set -o pipefail; $(BUILD)/sim3/Vcommit_tb +vectors=$(VECTORS)/sparse +tables=$(VECTORS) +seed=$(SEED) +verilator+quiet $(call CHECK,sparse)
	set -o pipefail; $(BUILD)/sim80/Vcommit_tb +vectors=$(VECTORS)/wide +tables=$(VECTORS) +seed=$(SEED) +verilator+quiet $(call CHECK,wide)
	set -o pipefail; $(BUILD)/sim3/Vcommit_tb +vectors=$(VECTORS)/chroma422 +tables=$(VECTORS) +seed=$(SEED) +verilator+quiet $(call CHECK,chroma422)
	set -o pipefail; $(BUILD)/sim80/Vcommit_tb +vectors=$(VECTORS)/wide422 +tables=$(VECTORS) +seed=$(SEED) +verilator+quiet $(call CHECK,wide422)
	set -o pipefail; $(BUILD)/sim80/Vcommit_tb +vectors=$(VECTORS)/abandon +tables=$(VECTORS) +seed=$(SEED) +verilator+quiet $(call CHECK,abandon)
	set -o pipefail; $(BUILD)/sim80/Vcommit_tb +vectors=$(VECTORS)/abandon422 +tables=$(VECTORS) +seed=$(SEED) +verilator+quiet $(call CHECK,abandon422)
	set -o pipefail; $(BUILD)/sim80/Vcommit_tb +vectors=$(VECTORS)/resync +tables=$(VECTORS) +seed=$(SEED) +verilator+quiet $(call CHECK,resync)

# random read grants, and one generation in four held for up to 4,094 clocks
stress: $(BUILD)/sim6/Vcommit_tb $(BUILD)/sim80/Vcommit_tb vectors
	set -o pipefail; for seed in 2 3 4; do \
	  $(BUILD)/sim6/Vcommit_tb +vectors=$(VECTORS)/small +tables=$(VECTORS) +seed=$$seed +verilator+quiet \
	    +random_reads +slow_lanes $(call CHECK,stress_small) || exit 1; \
	  $(BUILD)/sim80/Vcommit_tb +vectors=$(VECTORS)/wide +tables=$(VECTORS) +seed=$$seed +verilator+quiet \
	    +random_reads +slow_lanes $(call CHECK,stress_wide) || exit 1; \
	done

# a copy of the unit that codes the chroma pattern bins of Intra 16x16 macroblocks must fail
planted: vectors
	mkdir -p $(BUILD)/planted
	cp $(RTL_DIR)/*.v $(BUILD)/planted/
	sed -i "s/      .start_pattern(value_zero\[1:0\] != 2'd2),/      .start_pattern(1'b1),/" \
	  $(BUILD)/planted/commit_unit.v
	! cmp -s $(RTL_DIR)/commit_unit.v $(BUILD)/planted/commit_unit.v
	$(MAKE) --no-print-directory RTL_DIR=$(BUILD)/planted BUILD=$(BUILD)/planted $(BUILD)/planted/sim6/Vcommit_tb
	set -o pipefail; ! ($(BUILD)/planted/sim6/Vcommit_tb +vectors=$(VECTORS)/small +tables=$(VECTORS) \
	  +seed=$(SEED) +verilator+quiet 2>&1 | grep -v '^- ' | tee $(BUILD)/planted.log | tail -n 1 | grep -q ' 0 failed$$')
	tail -n 1 $(BUILD)/planted.log

# each assertion must stop a copy of the unit that breaks its rule: a broadcast that ignores
# generation_free, and a slice start that skips its initialization
assertions: vectors
	$(call ASSERT,interlock,commit_broadcast.v,s/ \&\& !copy_busy\[head_serial\[0\]\];/;/,overwrites serial)
	$(call ASSERT,start_state,commit_unit.v,s/              state <= INIT;/              state <= TERMS; init_reading <= 1'b0;/,without its start state)

ASSERT = mkdir -p $(BUILD)/$(1) && cp $(RTL_DIR)/*.v $(BUILD)/$(1)/ && \
	sed -i "$(3)" $(BUILD)/$(1)/$(2) && ! cmp -s $(RTL_DIR)/$(2) $(BUILD)/$(1)/$(2) && \
	$(MAKE) --no-print-directory RTL_DIR=$(BUILD)/$(1) BUILD=$(BUILD)/$(1) $(BUILD)/$(1)/sim6/Vcommit_tb && \
	! $(BUILD)/$(1)/sim6/Vcommit_tb +vectors=$(VECTORS)/small +tables=$(VECTORS) +seed=$(SEED) \
	  +verilator+quiet > $(BUILD)/$(1).log 2>&1 && \
	grep "$(4)" $(BUILD)/$(1).log

# four-state run: no unknown control output after reset
icarus: vectors
	iverilog -g2005 -DASSERTIONS -P commit_tb.WIDTH_MBS=3 -o $(BUILD)/icarus3.vvp -s commit_tb commit_tb.v $(RTL)
	set -o pipefail; vvp -n $(BUILD)/icarus3.vvp +vectors=$(VECTORS)/sparse +tables=$(VECTORS) +seed=$(SEED) \
	  2>&1 | grep -v 'finish called' | tee $(BUILD)/icarus.log; tail -n 1 $(BUILD)/icarus.log | grep -q ' 0 failed$$'

# a broadcast that starts in the clock of a restart, its last beat and announcement after the
# pulse, outside test
broadcast_window:
	iverilog -g2005 -DASSERTIONS -o $(BUILD)/broadcast_window.vvp -s broadcast_window_tb \
	  broadcast_window_tb.v $(RTL_DIR)/commit_broadcast.v $(RTL_DIR)/commit_copy.v
	set -o pipefail; vvp -n $(BUILD)/broadcast_window.vvp 2>&1 | grep -v 'finish called' | \
	  tee $(BUILD)/broadcast_window.log; tail -n 1 $(BUILD)/broadcast_window.log | grep -q ' 0 failed$$'

ooc:
	OUT=$(BUILD)/ooc ./ooc.sh

# LUTs and flip-flops of every part, from a synthesis that keeps the hierarchy
FILL_RTL := $(addprefix $(ROOT)/rtl/wrap/ecp5/,ram_simple_dual_port.v ram_true_dual_port.v \
              ecp5_ram_array.v ecp5_block_ram.v) $(LANE) $(wildcard $(RTL_DIR)/*.v)

fill:
	mkdir -p $(BUILD)/fill
	TMPDIR=/tmp yosys -q -l $(BUILD)/fill/yosys.log -p "read_verilog $(FILL_RTL); \
	  synth_ecp5 -nowidelut -noflatten -top commit_unit -json $(BUILD)/fill/commit_unit.json"
	set -o pipefail; python3 fill.py $(BUILD)/fill/commit_unit.json | tee $(BUILD)/fill/fill.txt

clean:
	rm -rf $(BUILD)/sim* $(BUILD)/planted $(BUILD)/interlock $(BUILD)/start_state $(BUILD)/fill $(VECTORS)
