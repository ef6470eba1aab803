// Egress LVDS transmitter: ODDRX2F gearing of the eight data pairs, the frame lane and the forwarded clock.
module lvds_tx #(
  parameter logic [23:0] LANE_MAP = pin_map_pkg::LANE_MAP,       // port p carries logical lane LANE_MAP[3p+2:3p]
  parameter logic [7:0]  LANE_INVERT = pin_map_pkg::LANE_INVERT, // pair p is swapped on the board
  parameter int          TX_LAG = 32                             // tx_sclk cycles from tx_frame_start to word 0
) (
  input  logic        tx_eclk,
  input  logic        tx_eclk90,     // tx_eclk delayed by a quarter period
  input  logic        tx_sclk,
  input  logic        tx_rst,
  input  logic        tx_rst_req,    // asynchronous request and synchronized root of tx_rst,
  input  logic        tx_rst_root,   // for the reset leaves of the pins
  input  logic        tx_frame_start,
  input  logic [63:0] txw_data,
  input  logic        txw_start,
  input  logic        soft_rst_tx,   // SOFT_RESET bit 3, a ctrl level
  output logic        tx_soft_rst,   // to the tx reset request, only between frames

  output logic [7:0]  tx_data,       // physical pair order
  output logic        tx_frame,
  output logic        tx_clk_out,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // FABRIC
  logic [35:0] gear_bits;

  tx_lane_serializer #(
    .LANE_MAP(LANE_MAP), .LANE_INVERT(LANE_INVERT), .TX_LAG(TX_LAG)
  ) u_serializer (
    .tx_sclk(tx_sclk), .tx_rst(tx_rst), .tx_frame_start(tx_frame_start),
    .txw_data(txw_data), .txw_start(txw_start),
    .soft_rst_tx(soft_rst_tx), .tx_soft_rst(tx_soft_rst),
    .gear_bits(gear_bits),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata)
  );

  // PIN RESETS
  // The output registers sit along the edge of the die, too far apart for
  // one leaf to reach them all within a tx_sclk cycle. Each pin takes a leaf
  // of its own, released in the same cycle as tx_rst.
  logic [8:0] pin_rst;

  for (genvar p = 0; p < 9; p++) begin : g_pin_rst
    reset_leaf u_leaf (.clk(tx_sclk), .rst_in(tx_rst_req), .root(tx_rst_root), .rst_out(pin_rst[p]));
  end

  // DATA AND FRAME GEARBOXES
  logic [8:0] pins;

  for (genvar p = 0; p < 9; p++) begin : g_gear
    ODDRX2F u_oddr (
      .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(pin_rst[p]),
      .D0(gear_bits[4*p + 3]), .D1(gear_bits[4*p + 2]),
      .D2(gear_bits[4*p + 1]), .D3(gear_bits[4*p]),
      .Q(pins[p])
    );
  end

  assign tx_data  = pins[7:0];
  assign tx_frame = pins[8];

  // FORWARDED CLOCK
  // The clock gearbox runs on the quarter-period copy of the edge clock, so
  // its edges sit in the middle of each bit. Its pattern is constant, so it
  // needs no word alignment and is kept out of reset to let the far end
  // keep its clock through a tx reset.
  ODDRX2F u_clock (
    .SCLK(tx_sclk), .ECLK(tx_eclk90), .RST(1'b0),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(tx_clk_out)
  );

endmodule
