# top-level smoke cases on the synthesized netlist: make -C tb/netlist ram | smoke | smoke_422
# | fault | fault_422
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/netlist
PYTHON ?= python3
TIMEOUT ?= 7200
JOBS ?= 4
export TMPDIR ?= /tmp

# Yosys has no behaviour for the PLL, clock, delay and DDR primitives, and Verilator does not take
# its I/O cell model (T is compared with z), so these wrappers stay black boxes in synthesis and
# the simulation links their behavioural versions from rtl/wrap/.
BEHAVIOURAL := clock_pll clock_divider clock_gate edge_clock_sync lvds_receive_gearbox ddr_output \
  forwarded_clock_output bidirectional_buffer

# synthesis
UNIT_DIRS := rx dispatch lane commit tx trace host core
SYNTH_SOURCES := $(ROOT)/rtl/galliard_top.v $(wildcard $(ROOT)/rtl/wrap/ecp5/*.v) \
  $(ROOT)/rtl/wrap/async_fifo.v $(ROOT)/rtl/wrap/synchronizer.v \
  $(foreach dir,$(UNIT_DIRS),$(wildcard $(ROOT)/rtl/$(dir)/*.v)) synth_netlist.tcl
NETLIST := $(BUILD)/synth/galliard_top_netlist.v

$(NETLIST): $(SYNTH_SOURCES)
	mkdir -p $(dir $@)
	cd $(ROOT) && BUILD_DIR=$(BUILD)/synth BEHAVIOURAL="$(BEHAVIOURAL)" \
	  yosys -q -l $(BUILD)/synth/yosys.log -c tb/netlist/synth_netlist.tcl

# simulation
# Yosys's cell models are read where they lie. Its DP16KD is an empty black box, so the block RAM
# model of this folder takes its place and common_sim.vh with ccu2c_sim.vh give the rest.
CELLS := $(shell yosys-config --datdir)/lattice
MODELS := $(CELLS)/common_sim.vh $(CELLS)/ccu2c_sim.vh dp16kd.v
TB_DIR := $(ROOT)/tb/top
TB := $(addprefix $(TB_DIR)/,top_tb.v partner.v forward_serializer.v return_deserializer.v usb_host.v) \
  $(ROOT)/tb/trace/sdram_model.v
WRAPPERS := $(foreach module,$(BEHAVIOURAL),$(ROOT)/rtl/wrap/$(module).v)

# The C++ is compiled without optimization. At -Os one of its files was still compiling after
# 40 minutes, at -O0 all of it compiles in under 4 minutes and the smoke case runs in about 15.
VERILATOR_FLAGS := --binary --timing -O2 -j $(JOBS) --build-jobs $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -DASSERTIONS --top-module top_tb -I$(CELLS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

SIM := $(BUILD)/verilator/Vtop_tb

$(SIM): $(NETLIST) $(TB) $(WRAPPERS) $(MODELS)
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -Mdir $(dir $@) $(TB) $(NETLIST) $(WRAPPERS) $(MODELS)

# smoke cases, 4:2:0 and 4:2:2
CASES := $(BUILD)/toptb/cases
RUN := $(PYTHON) $(TB_DIR)/run_cases.py --cases $(CASES) --timeout $(TIMEOUT)

.PHONY: ram inputs simulators smoke smoke_422 fault fault_422

# the block RAM model under the ECP5 memory wrappers, against a reference memory
RAM_SIM := $(BUILD)/ram/ram_tb.vvp

$(RAM_SIM): ram_tb.v dp16kd.v $(wildcard $(ROOT)/rtl/wrap/ecp5/*.v)
	mkdir -p $(dir $@)
	iverilog -g2012 -s ram_tb -o $@ ram_tb.v dp16kd.v $(wildcard $(ROOT)/rtl/wrap/ecp5/ram_*.v) \
	  $(ROOT)/rtl/wrap/ecp5/ecp5_ram_array.v $(ROOT)/rtl/wrap/ecp5/ecp5_block_ram.v

ram: $(RAM_SIM)
	vvp -n $(RAM_SIM) > $(BUILD)/ram/ram.log
	grep "^ramtb: PASS" $(BUILD)/ram/ram.log || (tail -20 $(BUILD)/ram/ram.log; false)

# tb/top decides when the inputs are written again
inputs:
	$(MAKE) -C $(TB_DIR) BUILD=$(BUILD)/toptb $(CASES)/.smoke $(CASES)/.smoke_422

smoke smoke_422: $(SIM) inputs
	$(RUN) --simulator $(SIM) --logs $(BUILD)/logs/$@ $@

# The same case on a copy of the netlist with one planted fault must fail. The LUT chosen drives
# the saturation set (LSR) of lane 0's cost register, so its complement sets nearly every cost to
# ffff. It is found by the net it drives, because Yosys's names for it change from one netlist to
# the next. plant_fault.py fails unless the register has one LSR net driven by exactly one LUT.
FAULT_FLOPS := ^\\core\.lanes\[0\]\.unit\.cost_value \[
FAULT_NETLIST := $(BUILD)/fault/galliard_top_netlist.v
FAULT_SIM := $(BUILD)/fault/verilator/Vtop_tb

$(FAULT_NETLIST): $(NETLIST) plant_fault.py
	mkdir -p $(dir $@)
	$(PYTHON) plant_fault.py --lsr-of '$(FAULT_FLOPS)' $(NETLIST) $@

$(FAULT_SIM): $(FAULT_NETLIST) $(TB) $(WRAPPERS) $(MODELS)
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -Mdir $(dir $@) $(TB) $(FAULT_NETLIST) $(WRAPPERS) $(MODELS)

fault fault_422: $(FAULT_SIM) inputs
	$(RUN) --simulator $(FAULT_SIM) --logs $(BUILD)/logs/$@ --expect-fail $(subst fault,smoke,$@)

simulators: $(SIM) $(FAULT_SIM)
