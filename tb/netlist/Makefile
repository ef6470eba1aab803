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

.PHONY: smoke build netlist clean

smoke: $(BUILD)/$(CASE).result
	@cat $<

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

clean:
	rm -rf $(BUILD)
