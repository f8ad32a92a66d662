# receiver unit testbench: make -C tb/rx
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/rx
RTL_DIR ?= $(ROOT)/rtl/rx
INPUTS := $(BUILD)/vectors
SIM := $(BUILD)/receiver_tb.vvp
RESET_SIM := $(BUILD)/reset_tb.vvp
FRAMER_SIM := $(BUILD)/framer_tb.vvp
SEED ?= 1

WRAPPERS := $(ROOT)/rtl/wrap/ram_dual_clock.v $(ROOT)/rtl/wrap/reset_synchronizer.v \
            $(ROOT)/rtl/wrap/synchronizer.v
FRONT_END := $(ROOT)/rtl/wrap/lvds_receive_gearbox.v $(ROOT)/rtl/wrap/edge_clock_sync.v \
             $(ROOT)/rtl/wrap/clock_divider.v
RTL := $(wildcard $(RTL_DIR)/*.v)

.PHONY: all lint test reset framer ooc clean

all: lint test reset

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

# every control output known in each clock after each reset
$(RESET_SIM): $(RTL) $(WRAPPERS) reset_tb.v
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -Wno-implicit-dimensions -s reset_tb -o $@ \
	  reset_tb.v $(RTL) $(WRAPPERS)

reset: $(RESET_SIM)
	vvp -n $(RESET_SIM) | tee $(BUILD)/reset_tb.log
	tail -n 1 $(BUILD)/reset_tb.log | grep -q "^[0-9]* passed, 0 failed$$"

# framer alone, with link restarts and framing errors placed by clock, outside ci: a link restart in
# the clock of a retrain and a header error in the clock of an acceptance that ends a pending nak
# (design review, rows 30 and 31) fail all three cases on the current framer
FRAMER_RTL := $(RTL_DIR)/receiver_framer.v $(RTL_DIR)/receiver_crc.v $(RTL_DIR)/receiver_copy.v

$(FRAMER_SIM): $(FRAMER_RTL) framer_tb.v
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -Wno-implicit-dimensions -s framer_tb -o $@ \
	  framer_tb.v $(FRAMER_RTL)

framer: $(FRAMER_SIM)
	vvp -n $(FRAMER_SIM) | tee $(BUILD)/framer_tb.log
	tail -n 1 $(BUILD)/framer_tb.log | grep -q "^[0-9]* passed, 0 failed$$"

ooc:
	./ooc.sh

clean:
	rm -rf $(INPUTS) $(SIM) $(RESET_SIM) $(FRAMER_SIM)
