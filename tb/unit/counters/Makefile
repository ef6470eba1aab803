ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit-counters
RTL_DIR ?= $(ROOT)/rtl
RTL     := $(ROOT)/rtl/fgotn_pkg.sv $(RTL_DIR)/service_counters.sv

# The read bound of the specification, set here only when it differs from
# the testbench default (make READ_BOUND=8)
READ_BOUND ?=

all:
	mkdir -p $(BUILD)
	iverilog -g2012 $(if $(READ_BOUND),-Ptb_counters.READ_BOUND=$(READ_BOUND)) -o $(BUILD)/tb_counters \
	  $(RTL) tb_counters.sv
	vvp -n $(BUILD)/tb_counters | tee $(BUILD)/run.log
	grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/run.log

# The bound from the select through an unbroken run, which the design does
# not hold (a listed miss, not part of all)
strict:
	mkdir -p $(BUILD)
	iverilog -g2012 $(if $(READ_BOUND),-Ptb_counters.READ_BOUND=$(READ_BOUND)) -o $(BUILD)/tb_counters_strict \
	  $(RTL) tb_counters.sv
	vvp -n $(BUILD)/tb_counters_strict +strict | tee $(BUILD)/strict.log
	grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/strict.log

.PHONY: all strict
