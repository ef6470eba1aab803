ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit-cdc

all: fifo sync ahead bridge frame sources

fifo:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_async_fifo $(ROOT)/rtl/sync_bits.sv $(ROOT)/rtl/async_fifo.sv tb_async_fifo.sv
	vvp -n $(BUILD)/tb_async_fifo | tee $(BUILD)/fifo.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/fifo.log

sync:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_sync $(ROOT)/rtl/sync_bits.sv $(ROOT)/rtl/pulse_sync.sv tb_sync.sv
	vvp -n $(BUILD)/tb_sync | tee $(BUILD)/sync.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/sync.log

ahead:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_fifo_ahead $(ROOT)/rtl/sync_bits.sv $(ROOT)/rtl/async_fifo.sv \
	  $(ROOT)/rtl/async_fifo_ahead.sv tb_fifo_ahead.sv
	vvp -n $(BUILD)/tb_fifo_ahead | tee $(BUILD)/ahead.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/ahead.log

bridge:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_bridge_pause $(ROOT)/rtl/fgotn_pkg.sv $(ROOT)/rtl/sync_bits.sv \
	  $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/pulse_sync.sv $(ROOT)/rtl/clock_monitor.sv \
	  $(ROOT)/rtl/reg_bridge.sv tb_bridge_pause.sv
	vvp -n $(BUILD)/tb_bridge_pause | tee $(BUILD)/bridge.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/bridge.log

frame:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_frame_timer $(ROOT)/rtl/fgotn_pkg.sv $(ROOT)/rtl/sync_bits.sv \
	  $(ROOT)/rtl/frame_timer.sv tb_frame_timer.sv
	vvp -n $(BUILD)/tb_frame_timer | tee $(BUILD)/frame.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/frame.log

# SYNCHRONIZER SOURCES
# Each unit is synthesized as in the flow, and again with FSM extraction
# off, so that a level is a flop whatever state encoding synthesis keeps.
SOURCE_RTL := $(addprefix $(ROOT)/rtl/,fgotn_pkg.sv pin_map_pkg.sv sync_bits.sv reset_sync.sv \
  pulse_sync.sv async_fifo.sv async_fifo_ahead.sv rx_lane_align.sv rx_skew_calc.sv \
  rx_frame_align.sv frame_timer.sv clock_monitor.sv)
SOURCE_UNITS := rx_frame_align:u_lock_sync frame_timer:u_core_toggle clock_monitor:u_beat_sync

sources:
	mkdir -p $(BUILD)/sources
	set -e; for entry in $(SOURCE_UNITS); do \
	  top=$${entry%%:*}; expect=$${entry#*:}; \
	  for mode in flow nofsm; do \
	    if [ $$mode = nofsm ]; then keep='setattr -set fsm_encoding "none" w:*;'; else keep=''; fi; \
	    yosys -q -l $(BUILD)/sources/$$top.$$mode.log -p "read_slang $(SOURCE_RTL) --top $$top; \
	      hierarchy -top $$top; proc; $$keep synth_ecp5 -top $$top -json $(BUILD)/sources/$$top.$$mode.json"; \
	    echo "$$top, $$mode"; \
	    python3 sync_sources.py $(BUILD)/sources/$$top.$$mode.json --top $$top --expect $$expect; \
	  done; \
	done

.PHONY: all fifo sync ahead bridge frame sources
