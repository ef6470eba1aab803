ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit-cdc

all: fifo sync ahead bridge frame sources sources-fault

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
# host_resets joins clock_reset to the host port as the top level does, so
# the requests into clock_reset are followed back to the flops of the host.
SOURCE_RTL := $(addprefix $(ROOT)/rtl/,fgotn_pkg.sv pin_map_pkg.sv sync_bits.sv reset_sync.sv \
  pulse_sync.sv async_fifo.sv async_fifo_ahead.sv reset_leaf.sv rx_lane_align.sv rx_skew_calc.sv \
  rx_frame_align.sv frame_timer.sv clock_monitor.sv clock_reset.sv qspi_target.sv reg_bridge.sv \
  command_processor.sv host_interface.sv) host_resets.sv
CELLS_BB := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
SOURCE_UNITS := rx_frame_align:u_lock_sync frame_timer:u_core_toggle clock_monitor:u_beat_sync \
  host_resets:u_soft_ctrl_sync,u_ctrl_rst_sync,u_present_sync,u_lock_sync,u_ref_rst,u_ctrl_rst,u_core_rst,u_loop_rst,u_tx_rst,u_rx_rst,u_host_hold,u_core_hold,u_rx_bridge_rst,u_setpoint_sync,u_core_ack_hold

sources:
	mkdir -p $(BUILD)/sources
	test -f $(CELLS_BB) || { echo "missing $(CELLS_BB)"; exit 1; }
	set -e; failed=""; for entry in $(SOURCE_UNITS); do \
	  top=$${entry%%:*}; expect=$${entry#*:}; \
	  for mode in flow nofsm; do \
	    if [ $$mode = nofsm ]; then keep='setattr -set fsm_encoding "none" w:*;'; else keep=''; fi; \
	    yosys -q -l $(BUILD)/sources/$$top.$$mode.log -p "read_slang -v $(CELLS_BB) $(SOURCE_RTL) --top $$top; \
	      hierarchy -top $$top; proc; $$keep synth_ecp5 -top $$top -json $(BUILD)/sources/$$top.$$mode.json"; \
	    echo "$$top, $$mode"; \
	    python3 sync_sources.py $(BUILD)/sources/$$top.$$mode.json --top $$top --expect $$expect \
	      || failed="$$failed $$top.$$mode"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "synchronizer sources failed:$$failed"; exit 1; fi

# The check must reject a decoded level and an AND into a reset, by name.
sources-fault:
	mkdir -p $(BUILD)/sources
	yosys -q -l $(BUILD)/sources/bad_sources.log -p "read_slang $(ROOT)/rtl/sync_bits.sv \
	  $(ROOT)/rtl/reset_sync.sv bad_sources.sv --top bad_sources; hierarchy -top bad_sources; proc; \
	  synth_ecp5 -top bad_sources -json $(BUILD)/sources/bad_sources.json"
	! python3 sync_sources.py $(BUILD)/sources/bad_sources.json --top bad_sources \
	  --expect u_decode_sync,u_and_rst > $(BUILD)/sources/bad_sources.txt
	sed -e 's/^/expected: /' $(BUILD)/sources/bad_sources.txt
	grep -q "^FAIL u_decode_sync.meta\[0\] samples the output of LUT4" $(BUILD)/sources/bad_sources.txt
	grep -q "^FAIL u_and_rst.chain\[0\]: reset input is LUT4 .*, not an OR" $(BUILD)/sources/bad_sources.txt

.PHONY: all fifo sync ahead bridge frame sources sources-fault
