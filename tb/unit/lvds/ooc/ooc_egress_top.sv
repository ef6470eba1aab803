// Egress fabric for out-of-context timing: frame timer, framer and the tx lane serializer without the ODDRX2F gearboxes.
module ooc_egress_top (
  input  logic         tx_sclk,
  input  logic         tx_rst_req,
  input  logic         tx_rst_root,
  input  logic         core_clk,
  input  logic         core_rst_req,
  input  logic         core_rst_root,
  input  logic         loop_clk,
  input  logic         loop_rst_req,
  input  logic         loop_rst_root,
  output logic         loop_tick,
  output logic [15:0]  loop_frame,

  output logic [31:0]  fr_addr,
  output logic [3:0]   fr_buf,
  input  logic [255:0] fr_data,
  output logic [27:0]  desc_index,
  input  logic [63:0]  desc_data,
  input  logic [27:0]  bsum,
  input  logic         store_ready,

  input  logic         cmd_c_valid,
  input  logic [1:0]   cmd_c_op,
  input  logic [8:0]   cmd_c_service,
  input  logic [31:0]  cmd_c_fnom,
  input  logic [2:0]   cmd_c_profile,
  input  logic [15:0]  cmd_c_frame,

  input  logic         core_reg_req,
  input  logic         core_reg_we,
  input  logic [9:0]   core_reg_addr,
  input  logic [31:0]  core_reg_wdata,
  output logic         core_reg_ack,
  output logic [31:0]  core_reg_rdata,

  input  logic         tx_reg_req,
  input  logic         tx_reg_we,
  input  logic [9:0]   tx_reg_addr,
  input  logic [31:0]  tx_reg_wdata,
  output logic         tx_reg_ack,
  output logic [31:0]  tx_reg_rdata,

  input  logic         soft_rst_tx,
  output logic         tx_soft_rst,
  output logic [35:0]  gear_bits
);

  // Leaves as in converter_top, so the paths from each leaf to its loads are
  // timed with the unit.
  logic tx_rst, framer_tx_rst, core_rst, framer_core_rst, loop_rst;

  reset_leaf u_tx_rst          (.clk(tx_sclk),  .rst_in(tx_rst_req),   .root(tx_rst_root),   .rst_out(tx_rst));
  reset_leaf u_framer_tx_rst   (.clk(tx_sclk),  .rst_in(tx_rst_req),   .root(tx_rst_root),   .rst_out(framer_tx_rst));
  reset_leaf u_core_rst        (.clk(core_clk), .rst_in(core_rst_req), .root(core_rst_root), .rst_out(core_rst));
  reset_leaf u_framer_core_rst (.clk(core_clk), .rst_in(core_rst_req), .root(core_rst_root), .rst_out(framer_core_rst));
  reset_leaf u_loop_rst        (.clk(loop_clk), .rst_in(loop_rst_req), .root(loop_rst_root), .rst_out(loop_rst));

  logic        tx_frame_start;
  logic [15:0] tx_frame;
  logic        core_tick;
  logic [15:0] core_frame;
  logic        txw_start;
  logic [63:0] txw_data;

  frame_timer u_timer (
    .tx_sclk(tx_sclk), .tx_rst(tx_rst), .core_clk(core_clk), .core_rst(core_rst),
    .loop_clk(loop_clk), .loop_rst(loop_rst),
    .tx_frame_start(tx_frame_start), .tx_frame(tx_frame),
    .core_tick(core_tick), .core_frame(core_frame), .loop_tick(loop_tick), .loop_frame(loop_frame)
  );

  egress_framer u_framer (
    .core_clk(core_clk), .core_rst(framer_core_rst), .core_tick(core_tick), .core_frame(core_frame),
    .fr_addr(fr_addr), .fr_buf(fr_buf), .fr_data(fr_data),
    .desc_index(desc_index), .desc_data(desc_data), .bsum(bsum), .store_ready(store_ready),
    .cmd_c_valid(cmd_c_valid), .cmd_c_op(cmd_c_op), .cmd_c_service(cmd_c_service),
    .cmd_c_fnom(cmd_c_fnom), .cmd_c_profile(cmd_c_profile), .cmd_c_frame(cmd_c_frame),
    .reg_req(core_reg_req), .reg_we(core_reg_we), .reg_addr(core_reg_addr), .reg_wdata(core_reg_wdata),
    .reg_ack(core_reg_ack), .reg_rdata(core_reg_rdata),
    .tx_clk(tx_sclk), .tx_rst(framer_tx_rst), .tx_frame_start(tx_frame_start), .tx_frame(tx_frame),
    .txw_data(txw_data), .txw_start(txw_start)
  );

  tx_lane_serializer u_serializer (
    .tx_sclk(tx_sclk), .tx_rst(tx_rst), .tx_frame_start(tx_frame_start),
    .txw_data(txw_data), .txw_start(txw_start),
    .soft_rst_tx(soft_rst_tx), .tx_soft_rst(tx_soft_rst),
    .gear_bits(gear_bits),
    .reg_req(tx_reg_req), .reg_we(tx_reg_we), .reg_addr(tx_reg_addr), .reg_wdata(tx_reg_wdata),
    .reg_ack(tx_reg_ack), .reg_rdata(tx_reg_rdata)
  );

endmodule
