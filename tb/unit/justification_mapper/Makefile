ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/justification_mapper/unit
JOBS  ?= 3
RTL   := $(ROOT)/rtl
SRCS  := $(RTL)/fgotn_pkg.sv $(RTL)/sync_bits.sv $(RTL)/async_fifo.sv $(RTL)/mapper_fifo.sv \
         $(RTL)/mapper_front.sv $(RTL)/mapper_fetch.sv $(RTL)/mapper_pack.sv $(RTL)/mapper_back.sv \
         $(RTL)/justification_mapper.sv

.PHONY: all run lint clean

all: run

$(BUILD)/Vjustification_mapper: $(SRCS) tb_justification_mapper.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -O2 -j $(JOBS) --Mdir $(BUILD) --top-module justification_mapper \
	  -Wno-fatal -CFLAGS "-O2 -std=c++17" lint.vlt $(SRCS) tb_justification_mapper.cpp \
	  -o Vjustification_mapper

run: $(BUILD)/Vjustification_mapper
	$(BUILD)/Vjustification_mapper

lint:
	verilator --lint-only -Wall lint.vlt $(SRCS) --top-module justification_mapper
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/iverilog.out -s justification_mapper $(SRCS)
	yosys -q -p "read_slang $(SRCS) --top justification_mapper"

clean:
	rm -rf $(BUILD)
