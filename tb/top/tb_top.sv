// Testbench wrapper of converter_top with the host pins resolved and the unit traces sent to the harness.
`timescale 1ns / 1ps
module tb_top (
  input  logic       ref_clk,
  input  logic       rx_clk,
  input  logic       rx_frame,
  input  logic [7:0] rx_data,
  output logic       tx_clk,
  output logic       tx_frame,
  output logic [7:0] tx_data,
  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  input  logic [3:0] host_io_out,
  input  logic       host_io_oe,
  output logic [3:0] host_io_in,
  input  logic       host_reset_n,
  input  logic [7:0] monitor_mode,   // per clock {tx, loop, core, rx}: 0 as is, 1 no count, 2 count high, 3 low
  input  logic       loop_request,   // sets the loop soft reset net, as a write of SOFT_RESET bit 2 would
  output logic       host_irq_n,
  output logic       target_io_oe,
  output logic [4:0] domain_rst,     // {ctrl, tx, loop, core, rx}
  output logic [3:0] soft_rst,       // SOFT_RESET bits {tx, loop, core, rx} as the host holds them
  output logic       rx_locked,
  output logic [1:0] pll_lock,
  output logic [3:0] domain_req,     // {tx, loop, core, rx} register bus requests
  output logic [3:0] bridge_start,   // ctrl side of the bridges, same order
  output logic [3:0] bridge_done
);

  import "DPI-C" function void tb_pins(input int tx_map, input int tx_invert,
                                       input int rx_map, input int rx_invert);
  import "DPI-C" function void tb_egress(input int data, input int frame);
  import "DPI-C" function void tb_core_cycle(input int frame, input int tick, input int locked);
  import "DPI-C" function void tb_loop_cycle(input int frame, input int tick);
  import "DPI-C" function void tb_acc(input int group, input int index, input int ts,
                                      input int action, input int fill, input int rel_m,
                                      input int wait_bad, input int at);
  import "DPI-C" function void tb_post(input int group, input int kind, input int index,
                                       input int ts, input int frame, input int at);
  import "DPI-C" function void tb_release(input int group, input int kind, input int index,
                                          input int error, input int frame, input int at);
  import "DPI-C" function void tb_visit(input int group, input int kind, input int index,
                                        input int error, input int rel_frame, input int loop_frame);
  import "DPI-C" function void tb_replace(input int group, input int index, input int pos,
                                          input int frame, input int at);
  import "DPI-C" function void tb_store(input int write, input int write_addr, input int clear,
                                        input int injected, input int read, input int read_addr);
  import "DPI-C" function void tb_command(input int side, input int op, input int service,
                                          input int fnom, input int profile, input int frame);
  import "DPI-C" function void tb_record();

  // HOST PINS
  wire [3:0] qspi_io;
  wire       irq_n;

  assign qspi_io    = host_io_oe ? host_io_out : 4'bzzzz;
  assign host_io_in = qspi_io;
  pullup (irq_n);
  assign host_irq_n = irq_n;

  converter_top dut (
    .ref_clk      (ref_clk),
    .rx_clk       (rx_clk),
    .rx_frame     (rx_frame),
    .rx_data      (rx_data),
    .tx_clk       (tx_clk),
    .tx_frame     (tx_frame),
    .tx_data      (tx_data),
    .qspi_sck     (qspi_sck),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .host_reset_n (host_reset_n),
    .host_irq_n   (irq_n)
  );

  // CLOCK MONITOR VIEW
  // To the clock monitor a stopped clock is a domain that delivers no count,
  // and a clock off frequency one that delivers a wrong count. Both are forced
  // into the monitor's domain side, because Verilator does not clock logic
  // from a forced net.
`define TB_MONITOR(K, FAST, SLOW) \
  always @(monitor_mode) \
    case (monitor_mode[2*K +: 2]) \
      2'd1: begin \
        force dut.u_host.u_monitor.g_domain[K].window_end = 1'b0; \
        release dut.u_host.u_monitor.g_domain[K].cycles; \
      end \
      2'd2: begin \
        release dut.u_host.u_monitor.g_domain[K].window_end; \
        force dut.u_host.u_monitor.g_domain[K].cycles = 16'd FAST; \
      end \
      2'd3: begin \
        release dut.u_host.u_monitor.g_domain[K].window_end; \
        force dut.u_host.u_monitor.g_domain[K].cycles = 16'd SLOW; \
      end \
      default: begin \
        release dut.u_host.u_monitor.g_domain[K].window_end; \
        release dut.u_host.u_monitor.g_domain[K].cycles; \
      end \
    endcase

  // Counts 2% off the nominal 6144, 4096, 3276.8 and 6144
  `TB_MONITOR(0, 6267, 6021)
  `TB_MONITOR(1, 4178, 4014)
  `TB_MONITOR(2, 3342, 3211)
  `TB_MONITOR(3, 6267, 6021)

  // LOOP RESET AT A CHOSEN INSTANT
  // A QSPI write cannot be placed within the few ctrl cycles between the loop
  // taking a command and its acknowledge reaching ctrl, so the harness sets
  // the request net itself and the host's write of SOFT_RESET then holds it.
  always @(loop_request)
    if (loop_request) force dut.soft_rst_loop = 1'b1;
    else              release dut.soft_rst_loop;

  // STATUS
  assign target_io_oe = dut.u_host.io_oe;
  assign domain_rst   = {dut.ctrl_rst, dut.tx_rst, dut.loop_rst, dut.core_rst, dut.rx_rst};
  assign soft_rst     = {dut.soft_rst_tx, dut.soft_rst_loop, dut.soft_rst_core, dut.soft_rst_rx};
  assign rx_locked    = dut.rx_locked;
  assign pll_lock     = {dut.pll_b_lock, dut.pll_a_lock};
  assign domain_req   = {dut.rb_tx_req, dut.rb_loop_req, dut.rb_core_req, dut.rb_rx_req};
  assign bridge_start = dut.u_host.bridge_start;
  assign bridge_done  = dut.u_host.bridge_done;

  initial tb_pins(int'(pin_map_pkg::LANE_MAP), int'(pin_map_pkg::LANE_INVERT),
                  int'(pin_map_pkg::RX_BOARD_LANE), int'(pin_map_pkg::RX_BOARD_INVERT));

  // EGRESS PINS
  // The forwarded clock sits in the middle of the data eye, so both of its
  // edges sample the lanes.
  always @(posedge tx_clk or negedge tx_clk) tb_egress(int'(tx_data), int'(tx_frame));

  // FRAME COUNTERS
  // The cycle of the core frame counts from 0 in the cycle of the tick and
  // stops at 255, as the timestamper's count does while the tick is stopped.
  // Every core-domain trace carries {frame, cycle} of the cycle that it saw.
  logic [7:0]  core_count = 8'hFF;
  logic [31:0] core_at;

  always @(posedge dut.core_clk)
    if (dut.core_tick)            core_count <= 8'd1;
    else if (core_count != 8'hFF) core_count <= core_count + 8'd1;

  assign core_at = {dut.core_frame, 8'd0, dut.core_tick ? 8'd0 : core_count};

  always @(posedge dut.core_clk) tb_core_cycle(int'(dut.core_frame), int'(dut.core_tick), int'(dut.rx_locked));
  always @(posedge dut.loop_clk) tb_loop_cycle(int'(dut.loop_frame), int'(dut.loop_tick));

  // COMMANDS
  always @(posedge dut.core_clk)
    if (dut.cmd_c_valid)
      tb_command(0, int'(dut.cmd_c_op), int'(dut.cmd_c_service), int'(dut.cmd_c_fnom),
                 int'(dut.cmd_c_profile), int'(dut.cmd_c_frame));
  always @(posedge dut.loop_clk)
    if (dut.cmd_l_valid)
      tb_command(1, int'(dut.cmd_l_op), int'(dut.cmd_l_service), int'(dut.cmd_l_fnom),
                 int'(dut.cmd_l_profile), int'(dut.cmd_l_frame));

  // Every result the command processor writes, seen one ctrl cycle late
  always @(posedge dut.ctrl_clk)
    if (dut.u_host.u_commands.result_we) tb_record();

  // STORE
  // The RAM write of the w2 stage and the RAM read of r0, with whether the
  // written word is the clear pattern or took the error injection.
  logic store_clear_d  = 1'b0;
  logic store_inject_d = 1'b0;

  always @(posedge dut.core_clk) begin
    if (dut.u_store.w2_en || dut.u_store.r0_valid)
      tb_store(int'(dut.u_store.w2_en), int'(dut.u_store.w2_addr), int'(store_clear_d), int'(store_inject_d),
               int'(dut.u_store.r0_valid), int'(dut.u_store.r0_addr));
    store_clear_d  <= dut.u_store.clearing;
    store_inject_d <= dut.u_store.inject_apply;
  end

  // UNIT TRACES
  // Each block samples its signals at the clock edge, before the edge
  // updates them, so every cycle is seen once. The wait flag of a header has
  // left the timestamper's last stage when its trace is out, so it is kept
  // here for one cycle.
`define TB_GROUP_TRACE(G) \
  logic wait_bad_``G = 1'b0; \
  always @(posedge dut.core_clk) begin \
    wait_bad_``G <= dut.g_group[G].u_ts.head_wait_bad[6]; \
    if (dut.g_group[G].u_ts.trc_acc_valid) \
      tb_acc(G, int'(dut.g_group[G].u_ts.trc_acc_index), int'(dut.g_group[G].u_ts.trc_acc_ts), \
             int'(dut.g_group[G].u_ts.trc_acc_action), int'(dut.g_group[G].u_ts.trc_acc_fill), \
             int'(dut.g_group[G].u_ts.trc_rel_m), int'(wait_bad_``G), int'(core_at)); \
    if (dut.g_group[G].rel_valid) \
      tb_post(G, int'(dut.g_group[G].rel_kind), int'(dut.g_group[G].rel_index), \
              int'(dut.g_group[G].rel_ts), int'(dut.g_group[G].rel_frame), int'(core_at)); \
    if (dut.g_group[G].ev_valid && dut.g_group[G].ev_ready) \
      tb_release(G, int'(dut.g_group[G].ev_kind), int'(dut.g_group[G].ev_index), \
                 int'(dut.g_group[G].ev_error), int'(dut.g_group[G].ev_frame), int'(core_at)); \
    if (dut.g_group[G].u_map.trc_rep_valid) \
      tb_replace(G, int'(dut.g_group[G].u_map.trc_rep_index), int'(dut.g_group[G].u_map.trc_rep_pos), \
                 int'(dut.g_group[G].u_map.trc_rep_frame), int'(core_at)); \
  end \
  always @(posedge dut.loop_clk) \
    if (dut.g_group[G].u_loop.trc_valid) \
      tb_visit(G, int'(dut.g_group[G].u_loop.trc_kind), int'(dut.g_group[G].u_loop.trc_index), \
               int'(dut.g_group[G].u_loop.trc_error), int'(dut.g_group[G].u_loop.trc_rel_frame), \
               int'(dut.g_group[G].u_loop.trc_loop_frame));

  `TB_GROUP_TRACE(0)
  `TB_GROUP_TRACE(1)
  `TB_GROUP_TRACE(2)
  `TB_GROUP_TRACE(3)

endmodule
