# receiver unit testbench: make -C tb/rx
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/rx
RTL_DIR ?= $(ROOT)/rtl/rx
INPUTS := $(BUILD)/vectors
SIM := $(BUILD)/receiver_tb.vvp
SEED ?= 1

WRAPPERS := $(ROOT)/rtl/wrap/ram_dual_clock.v $(ROOT)/rtl/wrap/reset_synchronizer.v
FRONT_END := $(ROOT)/rtl/wrap/lvds_receive_gearbox.v $(ROOT)/rtl/wrap/edge_clock_sync.v \
             $(ROOT)/rtl/wrap/clock_divider.v
RTL := $(wildcard $(RTL_DIR)/*.v)

.PHONY: all lint test ooc clean

all: lint test

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) $(WRAPPERS) --top-module link_receiver

$(INPUTS)/count.vh: vectors.py $(ROOT)/model/records.py
	python3 vectors.py $(INPUTS)

$(SIM): $(RTL) $(WRAPPERS) $(FRONT_END) receiver_tb.v $(INPUTS)/count.vh
	iverilog -g2005 -Wall -Wno-timescale -Wno-implicit-dimensions -I $(INPUTS) \
	  -DINPUTS='"$(INPUTS)"' -s receiver_tb -o $@ \
	  receiver_tb.v $(RTL) $(WRAPPERS) $(FRONT_END)

test: $(SIM)
	vvp -n $(SIM) +seed=$(SEED) | tee $(BUILD)/receiver_tb.log
	tail -n 1 $(BUILD)/receiver_tb.log | grep -q "^[0-9]* passed, 0 failed$$"

ooc:
	./ooc.sh

clean:
	rm -rf $(INPUTS) $(SIM)
