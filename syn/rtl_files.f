# SHARED
rtl/fgotn_pkg.sv
rtl/pin_map_pkg.sv
rtl/sync_bits.sv
rtl/reset_sync.sv
rtl/pulse_sync.sv
rtl/async_fifo.sv

# UNITS
rtl/reset_leaf.sv
rtl/async_fifo_ahead.sv
rtl/secded.sv
rtl/clock_reset.sv
rtl/clock_monitor.sv
rtl/frame_timer.sv
rtl/qspi_target.sv
rtl/reg_bridge.sv
rtl/command_processor.sv
rtl/host_interface.sv
rtl/rx_lane_align.sv
rtl/rx_skew_calc.sv
rtl/rx_frame_align.sv
rtl/lvds_rx.sv
rtl/container_delineator.sv
rtl/ingress_delineation.sv
rtl/store_pool.sv
rtl/arrival_timestamper.sv
rtl/loop_filter.sv
rtl/loop_engine.sv
rtl/mapper_fifo.sv
rtl/mapper_fetch.sv
rtl/mapper_pack.sv
rtl/mapper_front.sv
rtl/mapper_back.sv
rtl/justification_mapper.sv
rtl/service_counters.sv
rtl/tx_header_crc.sv
rtl/tx_frame_pacer.sv
rtl/egress_framer.sv
rtl/tx_lane_serializer.sv
rtl/lvds_tx.sv

# TOP
rtl/converter_top.sv
