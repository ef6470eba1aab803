// Clock and reset block with the host port and its reset leaves, wired as in converter_top.
module host_resets (
  input  logic        ref_clk,
  input  logic        rx_clk,
  input  logic        host_reset_n,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output wire         host_irq_n,
  input  logic        store_ready,
  input  logic [15:0] core_frame,

  // DOMAIN CLOCKS AND RESETS
  output logic        rx_eclk,
  output logic        tx_eclk,
  output logic        tx_eclk90,
  output logic        rx_sclk,
  output logic        tx_sclk,
  output logic        core_clk,
  output logic        loop_clk,
  output logic        rx_rst,
  output logic        core_rst,
  output logic        loop_rst,
  output logic        tx_rst,
  output logic        host_hold,

  // REGISTER BUSES
  output logic [3:0]  reg_req,
  output logic [3:0]  reg_we,
  output logic [23:0] reg_unit,
  output logic [39:0] reg_addr,
  output logic [127:0] reg_wdata,
  input  logic [3:0]  reg_ack,
  input  logic [127:0] reg_rdata,

  // SERVICE COMMANDS AND SETPOINT
  output logic [61:0] cmd_core,
  output logic        cmd_core_valid,
  output logic [61:0] cmd_loop,
  output logic        cmd_loop_valid,
  output logic [7:0]  setpoint
);

  // CLOCKS AND RESETS
  logic ctrl_clk, ctrl_rst;
  logic rx_rst_req, core_rst_req, loop_rst_req, tx_rst_req;
  logic rx_rst_root, core_rst_root, loop_rst_root, tx_rst_root;
  logic pll_a_lock, pll_b_lock;
  logic soft_rst_rx, soft_rst_core, soft_rst_loop, soft_rst_tx, soft_rst_ctrl;
  logic rx_clock_present;

  clock_reset u_clock_reset (
    .ref_clk(ref_clk), .rx_clk_pad(rx_clk), .reset_n(host_reset_n),
    .soft_rst_rx(soft_rst_rx), .soft_rst_core(soft_rst_core), .soft_rst_loop(soft_rst_loop),
    .soft_rst_tx(soft_rst_tx), .soft_rst_ctrl(soft_rst_ctrl), .rx_clock_present(rx_clock_present),
    .rx_eclk(rx_eclk), .rx_sclk(rx_sclk), .tx_eclk(tx_eclk), .tx_eclk90(tx_eclk90), .tx_sclk(tx_sclk),
    .core_clk(core_clk), .loop_clk(loop_clk), .ctrl_clk(ctrl_clk),
    .rx_rst(rx_rst_root), .core_rst(core_rst_root), .loop_rst(loop_rst_root), .tx_rst(tx_rst_root),
    .rx_rst_req(rx_rst_req), .core_rst_req(core_rst_req), .loop_rst_req(loop_rst_req),
    .tx_rst_req(tx_rst_req), .ctrl_rst(ctrl_rst), .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock)
  );

  // RESET LEAVES OF THE HOST
  logic host_rx_rst, host_loop_rst, host_tx_rst;
  logic hold_request;

  reset_leaf u_rx_rst        (.clk(rx_sclk),  .rst_in(rx_rst_req),   .root(rx_rst_root),   .rst_out(rx_rst));
  reset_leaf u_host_rx_rst   (.clk(rx_sclk),  .rst_in(rx_rst_req),   .root(rx_rst_root),   .rst_out(host_rx_rst));
  reset_leaf u_core_rst      (.clk(core_clk), .rst_in(core_rst_req), .root(core_rst_root), .rst_out(core_rst));
  reset_leaf u_loop_rst      (.clk(loop_clk), .rst_in(loop_rst_req), .root(loop_rst_root), .rst_out(loop_rst));
  reset_leaf u_host_loop_rst (.clk(loop_clk), .rst_in(loop_rst_req), .root(loop_rst_root), .rst_out(host_loop_rst));
  reset_leaf u_tx_rst        (.clk(tx_sclk),  .rst_in(tx_rst_req),   .root(tx_rst_root),   .rst_out(tx_rst));
  reset_leaf u_host_tx_rst   (.clk(tx_sclk),  .rst_in(tx_rst_req),   .root(tx_rst_root),   .rst_out(host_tx_rst));

  assign hold_request = core_rst | ~store_ready;

  reset_leaf #(.STAGES(3)) u_host_hold (
    .clk(core_clk), .rst_in(core_rst_req), .root(hold_request), .rst_out(host_hold)
  );

  // HOST PORT
  host_interface u_host (
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .ref_clk(ref_clk),
    .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io), .irq_n(host_irq_n),
    .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
    .rx_sclk(rx_sclk), .rx_rst(host_rx_rst), .core_clk(core_clk), .core_rst(host_hold),
    .loop_clk(loop_clk), .loop_rst(host_loop_rst), .tx_sclk(tx_sclk), .tx_rst(host_tx_rst),
    .soft_rst_rx(soft_rst_rx), .soft_rst_core(soft_rst_core), .soft_rst_loop(soft_rst_loop),
    .soft_rst_tx(soft_rst_tx), .soft_rst_ctrl(soft_rst_ctrl), .rx_clock_present(rx_clock_present),
    .core_frame(core_frame),
    .rx_req(reg_req[0]), .rx_we(reg_we[0]), .rx_unit(reg_unit[5:0]), .rx_addr(reg_addr[9:0]),
    .rx_wdata(reg_wdata[31:0]), .rx_ack(reg_ack[0]), .rx_rdata(reg_rdata[31:0]),
    .core_req(reg_req[1]), .core_we(reg_we[1]), .core_unit(reg_unit[11:6]), .core_addr(reg_addr[19:10]),
    .core_wdata(reg_wdata[63:32]), .core_ack(reg_ack[1]), .core_rdata(reg_rdata[63:32]),
    .loop_req(reg_req[2]), .loop_we(reg_we[2]), .loop_unit(reg_unit[17:12]), .loop_addr(reg_addr[29:20]),
    .loop_wdata(reg_wdata[95:64]), .loop_ack(reg_ack[2]), .loop_rdata(reg_rdata[95:64]),
    .tx_req(reg_req[3]), .tx_we(reg_we[3]), .tx_unit(reg_unit[23:18]), .tx_addr(reg_addr[39:30]),
    .tx_wdata(reg_wdata[127:96]), .tx_ack(reg_ack[3]), .tx_rdata(reg_rdata[127:96]),
    .cmd_c_valid(cmd_core_valid), .cmd_c_op(cmd_core[61:60]), .cmd_c_service(cmd_core[59:51]),
    .cmd_c_fnom(cmd_core[50:19]), .cmd_c_profile(cmd_core[18:16]), .cmd_c_frame(cmd_core[15:0]),
    .cmd_l_valid(cmd_loop_valid), .cmd_l_op(cmd_loop[61:60]), .cmd_l_service(cmd_loop[59:51]),
    .cmd_l_fnom(cmd_loop[50:19]), .cmd_l_profile(cmd_loop[18:16]), .cmd_l_frame(cmd_loop[15:0]),
    .setpoint(setpoint)
  );

endmodule
