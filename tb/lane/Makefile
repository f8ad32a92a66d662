# lane unit testbench: make -C tb/lane test
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/lane
VECTORS := $(BUILD)/vectors
SIM ?= $(BUILD)/sim
SEED ?= 1
JOBS ?= 4
RTL_DIR ?= $(ROOT)/rtl/lane

RTL := $(wildcard $(RTL_DIR)/*.v) $(ROOT)/rtl/wrap/ram_simple_dual_port.v $(ROOT)/rtl/wrap/ram_true_dual_port.v

.PHONY: all lint vectors test throughput interlock assertions icarus unknown outputs coverage clean

all: test throughput interlock assertions icarus unknown outputs

lint:
	verilator --lint-only -Wall -DASSERTIONS lint.vlt $(RTL) --top-module lane

$(VECTORS)/functional.txt: gen_vectors.py $(wildcard $(ROOT)/model/*.py)
	python3 gen_vectors.py $(VECTORS)

vectors: $(VECTORS)/functional.txt

$(SIM)/Vlane: $(RTL) lane_tb.cpp lint.vlt
	mkdir -p $(SIM)
	verilator --cc --exe --build -j $(JOBS) -O2 -DASSERTIONS -Wall lint.vlt \
	  --top-module lane -Mdir $(SIM) -o Vlane $(RTL) lane_tb.cpp

test: $(SIM)/Vlane vectors
	$(SIM)/Vlane $(VECTORS)/tables.txt $(VECTORS)/functional.txt --seed $(SEED)
	$(SIM)/Vlane $(VECTORS)/tables.txt $(VECTORS)/switch.txt --seed $(SEED)
	$(SIM)/Vlane $(VECTORS)/tables_heavy.txt $(VECTORS)/saturation.txt --seed $(SEED)
	$(SIM)/Vlane $(VECTORS)/tables.txt $(VECTORS)/functional.txt --seed $(SEED) --reset-every 97003

throughput: $(SIM)/Vlane vectors
	$(SIM)/Vlane $(VECTORS)/tables.txt $(VECTORS)/throughput.txt --no-stall --min-throughput 0.9
	$(SIM)/Vlane $(VECTORS)/tables.txt $(VECTORS)/throughput_422.txt --no-stall --min-throughput 0.9
	$(SIM)/Vlane $(VECTORS)/tables.txt $(VECTORS)/dense.txt --no-stall

# broadcasts that ignore generation_busy must stop the simulation
interlock: $(SIM)/Vlane vectors
	$(SIM)/Vlane $(VECTORS)/tables.txt $(VECTORS)/functional.txt --ignore-interlock \
	  > $(BUILD)/interlock.log 2>&1; test $$? -ne 0
	grep "overwrites generation" $(BUILD)/interlock.log

# each assertion on the take path must stop a copy of the lane that breaks its rule: a scan that
# steps the level pointer by two overfills the level buffer, a level engine that releases one entry
# more per block than it read fetches the entry being written, and the registered block end and
# map stop flags are set a position early
PLANT = mkdir -p $(BUILD)/$(1)/rtl && cp $(RTL_DIR)/*.v $(BUILD)/$(1)/rtl/ && \
	sed -i "$(3)" $(BUILD)/$(1)/rtl/$(2) && ! cmp -s $(RTL_DIR)/$(2) $(BUILD)/$(1)/rtl/$(2) && \
	$(MAKE) --no-print-directory BUILD=$(BUILD) RTL_DIR=$(BUILD)/$(1)/rtl SIM=$(BUILD)/$(1)/sim \
	  $(BUILD)/$(1)/sim/Vlane && \
	! $(BUILD)/$(1)/sim/Vlane $(VECTORS)/tables.txt $(VECTORS)/functional.txt --seed $(SEED) \
	  > $(BUILD)/$(1)/run.log 2>&1 && \
	grep -m 1 "$(4)" $(BUILD)/$(1)/run.log

COMMA := ,

assertions: vectors
	$(call PLANT,overflow,lane_scan.v,s/write_pointer <= write_pointer + 10'd1;/write_pointer <= write_pointer + 10'd2;/,level buffer overfilled)
	$(call PLANT,early_release,lane_level.v,s/block_start + {3'd0$(COMMA) block_count};/block_start + {3'd0$(COMMA) block_count} + 10'd1;/,read in the clock it is written)
	$(call PLANT,block_end,lane_scan.v,s/position} == size - 7'd2;/position} == size - 7'd3;/,registered block end differs)
	$(call PLANT,map_stop,lane_significance.v,s/at_stop <= position + 6'd1 == map_stop;/at_stop <= position + 6'd2 == map_stop;/,block end terms differ)

# four-state run: no unknown control output after a reset at power-up or in mid-traffic, and the
# short run through both chroma formats
ICARUS_RUN = rm -f $(2)/icarus.log; iverilog -g2005 -DASSERTIONS -o $(2)/icarus.vvp -s lane_icarus_tb lane_icarus_tb.v $(1) && \
	vvp -n $(2)/icarus.vvp +tables=$(VECTORS)/tables.txt +vectors=$(VECTORS)/$(or $(3),functional.txt) \
	  +candidates=$(CANDIDATES) +seed=$(SEED) 2>&1 | grep -v "finish called" > $(2)/icarus.log
CANDIDATES ?= 120

icarus: vectors
	mkdir -p $(BUILD)/switch
	$(call ICARUS_RUN,$(RTL),$(BUILD))
	tail -n 2 $(BUILD)/icarus.log
	tail -n 1 $(BUILD)/icarus.log | grep -q '^[0-9]* passed, 0 failed$$'
	$(call ICARUS_RUN,$(RTL),$(BUILD)/switch,switch.txt)
	tail -n 2 $(BUILD)/switch/icarus.log
	tail -n 1 $(BUILD)/switch/icarus.log | grep -q '^[0-9]* passed, 0 failed$$'

# a copy whose result_valid keeps its value through reset must show an unknown cost_valid
UNKNOWN := $(BUILD)/unknown

unknown: vectors
	mkdir -p $(UNKNOWN)
	cp $(RTL_DIR)/*.v $(UNKNOWN)/
	sed -i "0,/      result_valid <= 1'b0;/s//      result_valid <= result_valid;/" $(UNKNOWN)/lane.v
	! cmp -s $(RTL_DIR)/lane.v $(UNKNOWN)/lane.v
	$(call ICARUS_RUN,$(UNKNOWN)/*.v $(filter $(ROOT)/rtl/wrap/%,$(RTL)),$(UNKNOWN))
	grep -m 1 "unknown control output" $(UNKNOWN)/icarus.log
	! tail -n 1 $(UNKNOWN)/icarus.log | grep -q ' 0 failed$$'

# every output from a flip-flop, or one LUT after flip-flops and the reset branch
OUTPUTS := $(BUILD)/outputs
ECP5_RTL := $(wildcard $(RTL_DIR)/*.v) $(addprefix $(ROOT)/rtl/wrap/ecp5/,ram_simple_dual_port.v \
              ram_true_dual_port.v ecp5_ram_array.v ecp5_block_ram.v)

$(OUTPUTS)/lane.json: $(ECP5_RTL)
	mkdir -p $(OUTPUTS)
	TMPDIR=/tmp yosys -q -l $(OUTPUTS)/yosys.log -p "read_verilog $(ECP5_RTL); \
	  synth_ecp5 -nowidelut -top lane -json $(OUTPUTS)/lane.json"

outputs: $(OUTPUTS)/lane.json
	python3 output_depth.py $(OUTPUTS)/lane.json --top lane --register-input reset_n

COVERAGE := $(BUILD)/coverage

$(COVERAGE)/Vlane: $(RTL) lane_tb.cpp lint.vlt
	mkdir -p $(COVERAGE)
	verilator --cc --exe --build -j $(JOBS) -O2 -DASSERTIONS -Wall --coverage lint.vlt \
	  --top-module lane -Mdir $(COVERAGE) -o Vlane $(RTL) lane_tb.cpp

coverage: $(COVERAGE)/Vlane vectors
	$(COVERAGE)/Vlane $(VECTORS)/tables.txt $(VECTORS)/functional.txt --coverage $(COVERAGE)/functional.dat
	$(COVERAGE)/Vlane $(VECTORS)/tables_heavy.txt $(VECTORS)/saturation.txt --coverage $(COVERAGE)/saturation.dat
	$(COVERAGE)/Vlane $(VECTORS)/tables.txt $(VECTORS)/throughput.txt --no-stall \
	  --coverage $(COVERAGE)/throughput.dat
	verilator_coverage --write $(COVERAGE)/merged.dat $(COVERAGE)/functional.dat \
	  $(COVERAGE)/saturation.dat $(COVERAGE)/throughput.dat
	verilator_coverage --annotate $(COVERAGE)/annotated $(COVERAGE)/merged.dat

clean:
	rm -rf $(SIM) $(VECTORS) $(COVERAGE) $(UNKNOWN) $(addprefix $(BUILD)/,overflow early_release block_end map_stop switch) $(OUTPUTS) $(BUILD)/icarus.vvp $(BUILD)/icarus.log
