# lane unit testbench: make -C tb/lane test
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/lane
VECTORS := $(BUILD)/vectors
SIM ?= $(BUILD)/sim
SEED ?= 1
RTL_DIR ?= $(ROOT)/rtl/lane

RTL := $(wildcard $(RTL_DIR)/*.v) $(ROOT)/rtl/wrap/ram_simple_dual_port.v $(ROOT)/rtl/wrap/ram_true_dual_port.v

.PHONY: all lint vectors test throughput interlock coverage clean

all: test throughput interlock

lint:
	verilator --lint-only -Wall -DASSERTIONS lint.vlt $(RTL) --top-module lane

$(VECTORS)/functional.txt: gen_vectors.py $(wildcard $(ROOT)/model/*.py)
	python3 gen_vectors.py $(VECTORS)

vectors: $(VECTORS)/functional.txt

$(SIM)/Vlane: $(RTL) lane_tb.cpp lint.vlt
	mkdir -p $(SIM)
	verilator --cc --exe --build -j 4 -O2 -DASSERTIONS -Wall lint.vlt \
	  --top-module lane -Mdir $(SIM) -o Vlane $(RTL) lane_tb.cpp

test: $(SIM)/Vlane vectors
	$(SIM)/Vlane $(VECTORS)/tables.txt $(VECTORS)/functional.txt --seed $(SEED)
	$(SIM)/Vlane $(VECTORS)/tables_heavy.txt $(VECTORS)/saturation.txt --seed $(SEED)
	$(SIM)/Vlane $(VECTORS)/tables.txt $(VECTORS)/functional.txt --seed $(SEED) --reset-every 97003

throughput: $(SIM)/Vlane vectors
	$(SIM)/Vlane $(VECTORS)/tables.txt $(VECTORS)/throughput.txt --no-stall --min-throughput 0.9
	$(SIM)/Vlane $(VECTORS)/tables.txt $(VECTORS)/dense.txt --no-stall

# broadcasts that ignore generation_busy must stop the simulation
interlock: $(SIM)/Vlane vectors
	$(SIM)/Vlane $(VECTORS)/tables.txt $(VECTORS)/functional.txt --ignore-interlock \
	  > $(BUILD)/interlock.log 2>&1; test $$? -ne 0
	grep "overwrites generation" $(BUILD)/interlock.log

COVERAGE := $(BUILD)/coverage

$(COVERAGE)/Vlane: $(RTL) lane_tb.cpp lint.vlt
	mkdir -p $(COVERAGE)
	verilator --cc --exe --build -j 4 -O2 -DASSERTIONS -Wall --coverage lint.vlt \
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
	rm -rf $(SIM) $(VECTORS) $(COVERAGE)
