# dispatcher unit testbench: make -C tb/dispatch (see run.sh for the list of runs)
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/dispatch
STIMULUS := $(BUILD)/stimulus
MEASURE := $(BUILD)/measure
ORDER ?= $(ROOT)/rtl/dispatch/dispatch_order.v
RTL_DIR ?= $(ROOT)/rtl/dispatch
RTL := $(RTL_DIR)/dispatcher.v $(RTL_DIR)/dispatch_side.v $(RTL_DIR)/dispatch_buffer.v \
       $(RTL_DIR)/dispatch_reader.v $(ORDER) $(ROOT)/rtl/wrap/ram_true_dual_port.v \
       $(ROOT)/rtl/wrap/ram_simple_dual_port.v
LANE_RTL := $(wildcard $(ROOT)/rtl/lane/*.v)
SIM ?= $(BUILD)/sim
FLAGS := -O2 -DASSERTIONS -Wall -Wno-fatal --x-assign unique --x-initial unique

CASES := $(wildcard $(ROOT)/tests/cases/*.frame)

.PHONY: all lint stimulus sim test fill clean

all: test

lint:
	verilator --lint-only -Wall -DASSERTIONS lint.vlt $(RTL) --top-module dispatcher

$(STIMULUS)/stamp: gen_stimulus.py $(CASES) $(wildcard $(ROOT)/model/*.py)
	python3 gen_stimulus.py $(STIMULUS) $(CASES)
	touch $@

# a larger 25 % frame for the throughput runs, generated here and not kept
$(MEASURE)/quarter_8x4.mbs: gen_stimulus.py $(wildcard $(ROOT)/model/*.py)
	mkdir -p $(MEASURE)
	cd $(ROOT) && python3 -m model.stimulus --out $(MEASURE) --name quarter_8x4 --width 8 --height 4 \
	  --slices 0:26:0.25 > /dev/null
	python3 gen_stimulus.py $(MEASURE) $(MEASURE)/quarter_8x4.frame

stimulus: $(STIMULUS)/stamp $(MEASURE)/quarter_8x4.mbs

$(SIM)/unit/Vdispatcher: $(RTL) dispatch_tb.cpp lint.vlt
	mkdir -p $(SIM)/unit
	verilator --cc --exe --build -j 2 $(FLAGS) lint.vlt --top-module dispatcher \
	  -Mdir $(SIM)/unit -o Vdispatcher $(RTL) dispatch_tb.cpp

$(SIM)/lanes/Vdispatch_lanes: $(RTL) $(LANE_RTL) dispatch_lanes.v dispatch_tb.cpp lint.vlt
	mkdir -p $(SIM)/lanes
	verilator --cc --exe --build -j 2 $(FLAGS) -CFLAGS -DREAL_LANES lint.vlt \
	  --top-module dispatch_lanes -Mdir $(SIM)/lanes -o Vdispatch_lanes \
	  $(RTL) $(LANE_RTL) dispatch_lanes.v dispatch_tb.cpp

# four-state run of the reset values (Icarus)
$(SIM)/reset_check.vvp: $(RTL) reset_check.v
	mkdir -p $(SIM)
	iverilog -g2005 -o $@ -s reset_check reset_check.v $(RTL)

sim: $(SIM)/unit/Vdispatcher $(SIM)/lanes/Vdispatch_lanes $(SIM)/reset_check.vvp

test: sim stimulus
	SIM=$(SIM) STIMULUS=$(STIMULUS) MEASURE=$(MEASURE) ./run.sh

# LUT4 and flip-flops by part, with the hierarchy kept (runs/dispatch_fill.md)
fill:
	mkdir -p $(BUILD)/fill
	cd $(ROOT) && TMPDIR=/tmp yosys -q -l $(BUILD)/fill/yosys.log -p " \
	  read_verilog rtl/wrap/ecp5/ram_true_dual_port.v rtl/wrap/ecp5/ram_simple_dual_port.v; \
	  read_verilog rtl/wrap/ecp5/ecp5_ram_array.v rtl/wrap/ecp5/ecp5_block_ram.v; \
	  read_verilog $(RTL_DIR)/dispatcher.v $(RTL_DIR)/dispatch_side.v $(RTL_DIR)/dispatch_buffer.v; \
	  read_verilog $(RTL_DIR)/dispatch_reader.v $(ORDER); \
	  synth_ecp5 -nowidelut -top dispatcher -noflatten; \
	  tee -o $(BUILD)/fill/stat.txt stat; \
	  write_json $(BUILD)/fill/dispatcher.json"
	python3 fill.py $(BUILD)/fill/dispatcher.json

clean:
	rm -rf $(SIM) $(STIMULUS) $(MEASURE)
