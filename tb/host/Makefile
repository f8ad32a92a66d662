# host unit testbench: make -C tb/host
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/host
RTL_DIR ?= $(ROOT)/rtl/host
DOC ?= $(ROOT)/doc/interface.rst
INPUTS := $(BUILD)/inputs
SIM := $(BUILD)/host_tb.vvp

WRAPPERS := $(ROOT)/rtl/wrap/ram_dual_clock.v $(ROOT)/rtl/wrap/ram_simple_dual_port.v \
            $(ROOT)/rtl/wrap/bidirectional_buffer.v $(ROOT)/rtl/wrap/reset_synchronizer.v \
            $(ROOT)/rtl/wrap/synchronizer.v $(ROOT)/rtl/wrap/async_fifo.v
RTL := $(wildcard $(RTL_DIR)/*.v)
BENCH := host_tb.v host_unit.v readback_model.v

.PHONY: all test lint ooc clean

all: lint test

lint:
	for top in host_bridge register_block table_loader; do \
	  verilator --lint-only -Wall lint.vlt $(RTL) $(WRAPPERS) --top-module $$top || exit 1; \
	done

$(INPUTS)/registers.vh: prepare.py $(DOC) $(ROOT)/tests/cases/tables.hex
	python3 prepare.py --doc $(DOC) --tables $(ROOT)/tests/cases/tables.hex --out $(INPUTS)

$(SIM): $(RTL) $(WRAPPERS) $(BENCH) $(INPUTS)/registers.vh
	iverilog -g2005 -Wall -Wno-timescale -I $(INPUTS) -DINPUTS='"$(INPUTS)"' -s host_tb -o $@ \
	  $(BENCH) $(RTL) $(WRAPPERS)

test: $(SIM)
	vvp -n $(SIM) | tee $(BUILD)/host_tb.log
	tail -n 1 $(BUILD)/host_tb.log | grep -Eq "^[0-9]+ passed, 0 failed$$"

ooc:
	./ooc.sh

clean:
	rm -rf $(BUILD)/inputs $(SIM)
