SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := smoke

ROOT  := $(abspath ../..)
HERE  := $(ROOT)/tb/netlist
BUILD := $(ROOT)/build/netlist
CASE  ?= smoke

# Egress samples of the first frames are not compared. The RTL starts with
# random values in its registers and memories, the netlist with the reset
# values of the flip-flops and zeroed block RAM, and the two agree once the
# configuration has been written and the first services run.
SETTLE_FRAMES ?= 100

# Classes of tb/top that rest on pins and register reads only. The arrival
# events and the command traces are not in the netlist, so the model
# comparison and the classes built on it fail there by construction.
NETLIST_CLASSES ?= resets registers admission receiver lanes header host time

RTL_LIST   := $(ROOT)/syn/rtl_files.f
RTL        := $(addprefix $(ROOT)/,$(shell sed -e 's/\#.*//' $(RTL_LIST)))
PRIMITIVES := $(wildcard $(ROOT)/sim/ecp5/*.v)
DATDIR     := $(shell yosys-config --datdir 2>/dev/null)
CELLS      := $(DATDIR)/ecp5/cells_sim.v
SYNTH_JSON := $(ROOT)/build/flow/synth/converter_top.json
SYNTH_STAMP := $(ROOT)/build/flow/stamps/synth.sha
NETLIST    := $(BUILD)/converter_top.v

CELL_MODELS := $(HERE)/DP16KD.v $(HERE)/MULT18X18D.v

HARNESS := $(addprefix $(ROOT)/tb/top/,main.cpp bench.cpp tracker.cpp framer.cpp receiver.cpp host.cpp checks.cpp selftest.cpp)
MODEL   := $(wildcard $(ROOT)/model/src/*.cpp)
CXX_FLAGS := -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/tb/top

# The flags of tb/top, and the pin dump bound into tb_top in both builds
VERILATOR_FLAGS := --cc --exe --timing -O2 --x-assign unique --x-initial unique --top-module tb_top \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --no-sched-zero-delay -j 1 -o tb_top \
  --output-groups 64

RTL_SIM := $(BUILD)/rtl/obj/tb_top
NET_SIM := $(BUILD)/net/obj/tb_top
RUN_OPTIONS := +verilator+rand+reset+2 --case $(CASE)

.PHONY: smoke build netlist initval initval-fault clean

smoke: initval $(BUILD)/$(CASE).result
	@cat $(BUILD)/$(CASE).result

build: $(RTL_SIM) $(NET_SIM)

# NETLIST
# Reads the netlist of make synth and never starts a synthesis of its own.
# Every other name is hidden before the netlist is written, because the
# flattened hierarchical names tripled the size of the C++ model and its
# compile time. The nets that tb_top.sv reads keep their names.
KEEP_NETS := u_host.io_oe ctrl_rst tx_rst loop_rst core_rst rx_rst rx_locked pll_a_lock pll_b_lock \
  core_clk loop_clk core_frame core_tick loop_frame_copy

# A netlist whose stamp does not match the RTL in the tree is refused.
netlist: $(NETLIST)

$(NETLIST): $(SYNTH_JSON) FORCE
	@for file in $(SYNTH_JSON) $(SYNTH_STAMP) $(CELLS); do \
	  [ -f "$$file" ] || { echo "missing input: $$file (run make synth first)" >&2; exit 1; }; done
	@cd $(ROOT) && tail -n +2 $(SYNTH_STAMP) | sha256sum --check --quiet > /dev/null 2>&1 \
	  || { echo "$(SYNTH_JSON) was synthesized from other RTL than the tree holds, run make synth" >&2; exit 1; }
	mkdir -p $(BUILD)
	if [ ! -f $@ ] || [ $(SYNTH_JSON) -nt $@ ] || [ "$$(cat $(BUILD)/kept_nets.txt 2>/dev/null)" != "$(KEEP_NETS)" ]; then \
	  yosys -q -l $(BUILD)/write_verilog.log -p "read_json $(SYNTH_JSON); \
	    $(foreach net,$(KEEP_NETS),select -assert-any w:$(net);) \
	    select -set kept $(addprefix w:,$(KEEP_NETS)) x:*; rename -hide w:* @kept %d; rename -hide c:*; opt_clean; \
	    write_verilog -noattr $@.new" && mv $@.new $@ && echo "$(KEEP_NETS)" > $(BUILD)/kept_nets.txt; fi

$(SYNTH_JSON):
	@echo "missing input: $@ (run make synth first)" >&2; exit 1

FORCE:

# BUILDS
# cells_sim.v has no behaviour for DP16KD and MULT18X18D, so the two models
# of this folder stand in for them, and the Yosys files are read as
# libraries that supply only the cells defined nowhere else. The netlist
# leaves the tristate buffers of qspi_io and host_irq_n as generic Yosys
# cells, whose model is in simcells.v.
# The C++ of the netlist is compiled at -O1 to keep the build short.
# Without --output-groups, Verilator at -j 1 puts the whole model into one
# file, which a single compiler process takes far too long on.
$(NET_SIM): $(NETLIST) $(HERE)/tb_top.sv $(HERE)/pin_dump.sv $(CELL_MODELS) $(PRIMITIVES) $(HARNESS) $(MODEL)
	rm -rf $(BUILD)/net/obj
	mkdir -p $(BUILD)/net
	verilator $(VERILATOR_FLAGS) -I$(DATDIR)/ecp5 -Mdir $(BUILD)/net/obj -CFLAGS "-O1 $(CXX_FLAGS)" \
	  -v $(CELLS) -v $(DATDIR)/simcells.v $(CELL_MODELS) $(PRIMITIVES) $(ROOT)/rtl/pin_map_pkg.sv \
	  $(NETLIST) $(HERE)/tb_top.sv $(HERE)/pin_dump.sv $(HARNESS) $(MODEL) \
	  > $(BUILD)/net/verilator.log 2>&1 || { tail -n 40 $(BUILD)/net/verilator.log >&2; exit 1; }
	$(MAKE) -s -C $(BUILD)/net/obj -f Vtb_top.mk >> $(BUILD)/net/verilator.log 2>&1 \
	  || { tail -n 40 $(BUILD)/net/verilator.log >&2; exit 1; }

$(RTL_SIM): $(RTL_LIST) $(RTL) $(ROOT)/tb/top/tb_top.sv $(HERE)/pin_dump.sv $(PRIMITIVES) $(HARNESS) $(MODEL)
	rm -rf $(BUILD)/rtl/obj
	mkdir -p $(BUILD)/rtl
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/rtl/obj -CFLAGS "-O2 $(CXX_FLAGS)" \
	  $(ROOT)/syn/lint.vlt $(PRIMITIVES) $(RTL) $(ROOT)/tb/top/tb_top.sv $(HERE)/pin_dump.sv $(HARNESS) $(MODEL) \
	  > $(BUILD)/rtl/verilator.log 2>&1 || { tail -n 40 $(BUILD)/rtl/verilator.log >&2; exit 1; }
	$(MAKE) -s -C $(BUILD)/rtl/obj -f Vtb_top.mk >> $(BUILD)/rtl/verilator.log 2>&1 \
	  || { tail -n 40 $(BUILD)/rtl/verilator.log >&2; exit 1; }

# RUNS
# Each run keeps its exit status, so the result lists both before failing.
$(BUILD)/$(CASE).rtl.status: $(RTL_SIM) $(ROOT)/tests/cases/top_$(CASE).txt
	cd $(ROOT) && status=0; $(RTL_SIM) $(RUN_OPTIONS) +pin_dump=$(BUILD)/$(CASE).rtl.pins \
	  > $(BUILD)/$(CASE).rtl.log 2>&1 || status=$$?; echo $$status > $@

$(BUILD)/$(CASE).net.status: $(NET_SIM) $(ROOT)/tests/cases/top_$(CASE).txt
	cd $(ROOT) && status=0; $(NET_SIM) $(RUN_OPTIONS) +pin_dump=$(BUILD)/$(CASE).net.pins \
	  > $(BUILD)/$(CASE).net.log 2>&1 || status=$$?; echo $$status > $@

$(BUILD)/$(CASE).result: $(BUILD)/$(CASE).rtl.status $(BUILD)/$(CASE).net.status $(HERE)/compare_pins.py
	status=0; { \
	  echo "RTL run of $(CASE): exit status $$(cat $(BUILD)/$(CASE).rtl.status)"; \
	  grep -E "^(PASS|FAIL) |^[0-9]+ passed" $(BUILD)/$(CASE).rtl.log || echo "no result in $(BUILD)/$(CASE).rtl.log"; \
	  echo "netlist run of $(CASE): exit status $$(cat $(BUILD)/$(CASE).net.status), classes taken: $(NETLIST_CLASSES)"; \
	  grep -E "^(PASS|FAIL) " $(BUILD)/$(CASE).net.log || echo "no result in $(BUILD)/$(CASE).net.log"; \
	} > $@.new; \
	[ "$$(cat $(BUILD)/$(CASE).rtl.status)" = 0 ] || { echo "FAIL the RTL run of $(CASE) fails" >> $@.new; status=1; }; \
	for class in $(NETLIST_CLASSES); do \
	  grep -q "^PASS $(CASE)\.$$class: [1-9]" $(BUILD)/$(CASE).net.log \
	    || { echo "FAIL netlist class $$class did not pass with at least one check" >> $@.new; status=1; }; \
	done; \
	python3 $(HERE)/compare_pins.py --settle-frames $(SETTLE_FRAMES) \
	  $(BUILD)/$(CASE).rtl.pins $(BUILD)/$(CASE).net.pins >> $@.new 2>&1 || status=1; \
	[ $$status = 0 ] && echo "netlist smoke $(CASE): passed" >> $@.new || echo "netlist smoke $(CASE): FAILED" >> $@.new; \
	mv $@.new $@; [ $$status = 0 ] || { cat $@; rm -f $@; exit 1; }

# INITVAL LAYOUT
# A small design with a distinct initial word at every address is
# synthesized with the options of make synth, and its netlist runs beside the
# RTL on the DP16KD model. Its two memories map to 36-bit pseudo dual ports,
# the only mode whose INITVAL the model loads, and every initial word must
# read back equal. DP16KD_MODEL and INITVAL_SIM let the fault target run a
# changed copy of the model.
INITVAL       := $(BUILD)/initval
INITVAL_NET   := $(INITVAL)/initval_net.v
INITVAL_SIM   ?= $(INITVAL)/sim
DP16KD_MODEL  ?= $(HERE)/DP16KD.v
SYNTH_OPTIONS := $(shell sed -n 's/^SYNTH_OPTIONS *:= *//p' $(ROOT)/Makefile)

$(INITVAL_NET): $(HERE)/initval_ram.sv $(ROOT)/Makefile
	@[ -n "$(SYNTH_OPTIONS)" ] || { echo "no SYNTH_OPTIONS line in $(ROOT)/Makefile" >&2; exit 1; }
	@[ -f "$(CELLS)" ] || { echo "missing input: $(CELLS)" >&2; exit 1; }
	mkdir -p $(INITVAL)
	yosys -q -l $(INITVAL)/yosys.log -p "read_slang $(HERE)/initval_ram.sv --top initval_ram; \
	  synth_ecp5 $(SYNTH_OPTIONS) -top initval_ram; \
	  select -assert-count 4 t:DP16KD; select -assert-count 4 t:DP16KD r:DATA_WIDTH_A=36 %i r:DATA_WIDTH_B=36 %i; \
	  rename initval_ram initval_net; write_verilog -noattr $@.new" && mv $@.new $@

initval: $(INITVAL_NET)
	rm -rf $(INITVAL_SIM)
	mkdir -p $(INITVAL_SIM)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_initval -I$(DATDIR)/ecp5 \
	  -Mdir $(INITVAL_SIM)/obj -o tb_initval -v $(CELLS) $(DP16KD_MODEL) $(HERE)/initval_ram.sv $(INITVAL_NET) \
	  $(HERE)/tb_initval.sv > $(INITVAL_SIM)/verilator.log 2>&1 || { tail -n 40 $(INITVAL_SIM)/verilator.log >&2; exit 1; }
	$(INITVAL_SIM)/obj/tb_initval > $(INITVAL_SIM)/run.log 2>&1 || true
	grep -E "^FAIL|equal|non-zero|^initval" $(INITVAL_SIM)/run.log
	grep -q "^initval: passed$$" $(INITVAL_SIM)/run.log

# Planted layouts, one run each: the two 18-bit words of a 36-bit word
# swapped, and the words packed in 18-bit slots instead of 20-bit ones. The
# target passes only when the check fails on both.
INITVAL_FAULTS := $(INITVAL)/fault

initval-fault: $(INITVAL_NET)
	rm -rf $(INITVAL_FAULTS)
	for n in 1 2; do mkdir -p $(INITVAL_FAULTS)/$$n; cp $(HERE)/DP16KD.v $(INITVAL_FAULTS)/$$n/; done
	sed -i 's/{init_word(2 \* k + 1), init_word(2 \* k)}/{init_word(2 * k), init_word(2 * k + 1)}/' \
	  $(INITVAL_FAULTS)/1/DP16KD.v
	sed -i 's/bits\[20 \* (word % 16) +: 18\]/bits[18 * (word % 16) +: 18]/' $(INITVAL_FAULTS)/2/DP16KD.v
	for n in 1 2; do \
	  ! diff -q $(HERE)/DP16KD.v $(INITVAL_FAULTS)/$$n/DP16KD.v > /dev/null || { echo "fault $$n not planted"; exit 1; }; \
	done
	status=0; for n in 1 2; do \
	  $(MAKE) -s initval DP16KD_MODEL=$(INITVAL_FAULTS)/$$n/DP16KD.v INITVAL_SIM=$(INITVAL_FAULTS)/$$n/sim \
	    > $(INITVAL_FAULTS)/$$n/make.log 2>&1 && { echo "fault $$n not detected"; status=1; continue; }; \
	  grep -q "^initval: FAILED$$" $(INITVAL_FAULTS)/$$n/sim/run.log || { echo "fault $$n: no result"; status=1; continue; }; \
	  echo "fault $$n detected:"; grep -E "^FAIL" $(INITVAL_FAULTS)/$$n/sim/run.log | head -2; \
	  grep -E "initial words equal" $(INITVAL_FAULTS)/$$n/sim/run.log; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
