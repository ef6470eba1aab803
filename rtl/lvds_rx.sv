// Ingress LVDS receiver: IDDRX2F gearing of the eight data pairs and the frame lane.
module lvds_rx (
  input  logic [7:0]  rx_data,        // physical pair order
  input  logic        rx_frame,
  input  logic        rx_eclk,
  input  logic        rx_sclk,
  input  logic        rx_rst,
  input  logic        rx_rst_req,     // asynchronous request and synchronized root of rx_rst,
  input  logic        rx_rst_root,    // for the reset leaves of the lanes

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        rxw_valid,
  output logic [63:0] rxw_data,
  output logic [7:0]  rxw_index,
  output logic        rx_locked,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // GEARBOXES
  logic [8:0]  pins;
  logic [35:0] gear_bits;

  assign pins = {rx_frame, rx_data};

  // LANE RESETS
  // The pairs span the left edge, so each pair's gearbox and aligner take a
  // leaf of their own beside them, released in the same cycle as rx_rst.
  logic [8:0] lane_rst;

  for (genvar p = 0; p < 9; p++) begin : g_lane_rst
    reset_leaf u_leaf (.clk(rx_sclk), .rst_in(rx_rst_req), .root(rx_rst_root), .rst_out(lane_rst[p]));
  end

  for (genvar p = 0; p < 9; p++) begin : g_gear
    IDDRX2F u_iddr (
      .D(pins[p]), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(lane_rst[p]), .ALIGNWD(1'b0),
      .Q0(gear_bits[4*p + 3]), .Q1(gear_bits[4*p + 2]),
      .Q2(gear_bits[4*p + 1]), .Q3(gear_bits[4*p])
    );
  end

  // The core crossing's FIFO takes a leaf of its own, so its write side's
  // reset pins do not wait for the route of rx_rst across the aligner.
  logic fifo_rst;

  reset_leaf u_fifo_rst (.clk(rx_sclk), .rst_in(rx_rst_req), .root(rx_rst_root), .rst_out(fifo_rst));

  // ALIGNMENT AND DELIVERY
  rx_frame_align u_align (
    .rx_clk(rx_sclk), .rx_rst(rx_rst), .lane_rst(lane_rst), .fifo_rst(fifo_rst), .rx_bits(gear_bits),
    .core_clk(core_clk), .core_rst(core_rst),
    .rxw_valid(rxw_valid), .rxw_data(rxw_data), .rxw_index(rxw_index), .rx_locked(rx_locked),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata)
  );

endmodule
