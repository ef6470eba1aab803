ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/loop_engine
RTL   := $(ROOT)/rtl/fgotn_pkg.sv $(ROOT)/rtl/sync_bits.sv $(ROOT)/rtl/async_fifo.sv \
         $(ROOT)/rtl/loop_filter.sv $(ROOT)/rtl/loop_engine.sv
SEED  ?= 1
SEEDS ?= 1 2 3 4 5 6 7 8
JOBS  ?= 4

.PHONY: all lint sim filter fault_filter seeds fault fault_age fault_windup fault_trace fault_n0 synth ooc clean

OOC       := $(BUILD)/ooc
PNR_SEEDS ?= 1 2 3
CLOCKS    ?= ooc_clocks.py

all: lint sim filter

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module loop_engine
	iverilog -g2012 -o $(BUILD)/lint.vvp $(RTL)

$(BUILD)/sim/Vtb_loop_engine: $(RTL) tb_loop_engine.sv
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j $(JOBS) \
	  --Mdir $(BUILD)/sim --top-module tb_loop_engine $(RTL) tb_loop_engine.sv

# The simulator's own closing lines are left out of the listing, so the
# testbench's summary is the last line; the exit status is the simulator's.
SIM_NOISE := '^- \|Verilog \$$stop\|^Aborting\|%Fatal'

sim: $(BUILD)/sim/Vtb_loop_engine
	$(BUILD)/sim/Vtb_loop_engine +seed=$(SEED) +verilator+quiet > $(BUILD)/sim/seed$(SEED).log 2>&1; \
	  status=$$?; grep -v $(SIM_NOISE) $(BUILD)/sim/seed$(SEED).log; exit $$status

# The filter alone against its 64-bit arithmetic, with gains chosen near the
# point where it stops forming K * e in full.
$(BUILD)/filter/Vtb_loop_filter: $(ROOT)/rtl/fgotn_pkg.sv $(ROOT)/rtl/loop_filter.sv tb_loop_filter.sv
	mkdir -p $(BUILD)/filter
	verilator --binary -Wno-fatal -Wno-lint -Wno-style -O2 -j $(JOBS) --Mdir $(BUILD)/filter \
	  --top-module tb_loop_filter $^

filter: $(BUILD)/filter/Vtb_loop_filter
	$< +verilator+quiet > $(BUILD)/filter/sim.log 2>&1; \
	  status=$$?; grep -v $(SIM_NOISE) $(BUILD)/filter/sim.log; exit $$status

seeds: $(BUILD)/sim/Vtb_loop_engine
	for s in $(SEEDS); do $(BUILD)/sim/Vtb_loop_engine +seed=$$s +verilator+quiet > $(BUILD)/sim/seed$$s.log 2>&1 \
	  || { tail -3 $(BUILD)/sim/seed$$s.log; exit 1; }; echo "seed $$s: $$(grep 'passed,' $(BUILD)/sim/seed$$s.log)"; done

# PLANTED FAULTS
# Each target plants one fault in a copy of the RTL and passes only when the
# testbench fails on that copy.
define plant_fault
mkdir -p $(BUILD)/$(1)/rtl
cp $(RTL) $(BUILD)/$(1)/rtl/
sed -i $(3) $(BUILD)/$(1)/rtl/$(2)
! diff -q $(ROOT)/rtl/$(2) $(BUILD)/$(1)/rtl/$(2) > /dev/null || { echo "fault not planted"; exit 1; }
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j $(JOBS) \
  --Mdir $(BUILD)/$(1)/sim --top-module tb_loop_engine \
  $(addprefix $(BUILD)/$(1)/rtl/,$(notdir $(RTL))) tb_loop_engine.sv
if $(BUILD)/$(1)/sim/Vtb_loop_engine +seed=$(SEED) +verilator+quiet > $(BUILD)/$(1)/sim.log 2>&1; then \
  echo "planted fault not detected"; exit 1; fi
grep -m 5 ERROR $(BUILD)/$(1)/sim.log; grep "passed," $(BUILD)/$(1)/sim.log
endef

# the control word shift made logical
fault:
	$(call plant_fault,fault,loop_filter.sv,'s/(v_f >>> GAIN_SHIFT)/(v_f >> GAIN_SHIFT)/')

# the integral advanced while F is at its clamp
fault_windup:
	$(call plant_fault,fault_windup,loop_filter.sv,"s/hold_b ? '0 : //")

# the trace's e extended with zeros instead of its sign
fault_trace:
	$(call plant_fault,fault_trace,loop_engine.sv,"s/trc_error      <= 32'(\$$signed(e_error));/trc_error      <= 32'(e_error);/")

# an n0 inside a multiframe cut to the boundary before it
fault_n0:
	$(call plant_fault,fault_n0,loop_engine.sv,"s/cmd_frame\[15:9\] + 7'(cmd_frame\[8:0\] != '0);/cmd_frame[15:9];/")

# the product of a high partial product in 20 bits flagged as large only
# above 21 bits, so K * e wraps in 36 bits
fault_filter:
	mkdir -p $(BUILD)/fault_filter
	sed "s/p_hi\[31:18\] == '0 || p_hi\[31:18\] == '1/p_hi[31:20] == '0 || p_hi[31:20] == '1/" \
	  $(ROOT)/rtl/loop_filter.sv > $(BUILD)/fault_filter/loop_filter.sv
	! diff -q $(ROOT)/rtl/loop_filter.sv $(BUILD)/fault_filter/loop_filter.sv > /dev/null || { echo "fault not planted"; exit 1; }
	verilator --binary -Wno-fatal -Wno-lint -Wno-style -O2 -j $(JOBS) --Mdir $(BUILD)/fault_filter/sim \
	  --top-module tb_loop_filter $(ROOT)/rtl/fgotn_pkg.sv $(BUILD)/fault_filter/loop_filter.sv tb_loop_filter.sv
	if $(BUILD)/fault_filter/sim/Vtb_loop_filter +count=500000 +verilator+quiet > $(BUILD)/fault_filter/sim.log 2>&1; then \
	  echo "planted fault not detected"; exit 1; fi
	grep -m 3 ERROR $(BUILD)/fault_filter/sim.log; grep "errors" $(BUILD)/fault_filter/sim.log

# the age test of the event removed, so an event older than two loop frames is used
fault_age:
	$(call plant_fault,fault_age,loop_engine.sv,"s/q2_pending \&\& e_lag\[15:2\] == '0 \&\& e_lag\[1:0\] != 2'd3;/q2_pending;/")

synth: $(OOC)/loop_engine.json

$(OOC)/loop_engine.json: $(RTL)
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/yosys.log -p "read_slang $(RTL) --top loop_engine; \
	  synth_ecp5 -top loop_engine -json $@; tee -o $(OOC)/stat.txt stat"

# One place-and-route per seed, side by side. Every run must end without
# error and its final report must give both clocks at or above the
# constraint, or the target fails.
ooc: $(OOC)/loop_engine.json
	for s in $(PNR_SEEDS); do \
	  { nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --timing-allow-fail \
	      --json $< --pre-pack $(CLOCKS) --seed $$s --log $(OOC)/pnr_seed$$s.log --quiet; \
	    echo $$? > $(OOC)/pnr_seed$$s.rc; } & \
	done; wait
	for s in $(PNR_SEEDS); do \
	  test "$$(cat $(OOC)/pnr_seed$$s.rc)" = 0 || { echo "seed $$s: nextpnr failed"; exit 1; }; \
	  grep "Max frequency for clock" $(OOC)/pnr_seed$$s.log | tail -2 | sed "s/^/seed $$s /"; \
	  test $$(grep "Max frequency for clock" $(OOC)/pnr_seed$$s.log | tail -2 | grep -c PASS) -eq 2 || exit 1; \
	done

clean:
	rm -rf $(BUILD)/sim $(BUILD)/fault $(BUILD)/fault_age $(BUILD)/fault_windup $(BUILD)/fault_trace $(BUILD)/fault_n0 $(BUILD)/fault_filter $(BUILD)/filter $(OOC)
