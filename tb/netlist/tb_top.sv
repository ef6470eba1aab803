// Testbench wrapper of the synthesized converter_top netlist with the ports of tb/top/tb_top.sv.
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
  input  logic [7:0] monitor_mode,   // not used, the smoke case forces no monitor count
  input  logic       loop_request,   // not used, the smoke case resets no domain
  output logic       host_irq_n,
  output logic       target_io_oe,
  output logic [4:0] domain_rst,     // {ctrl, tx, loop, core, rx}
  output logic       rx_locked,
  output logic [1:0] pll_lock,
  output logic [3:0] domain_req,     // not in the netlist, held at zero
  output logic [3:0] bridge_start,   // not in the netlist, held at zero
  output logic [3:0] bridge_done,    // not in the netlist, held at zero
  output logic [3:0] soft_rst        // not in the netlist, held at zero
);

  import "DPI-C" function void tb_pins(input int tx_map, input int tx_invert,
                                       input int rx_map, input int rx_invert);
  import "DPI-C" function void tb_egress(input int data, input int frame);
  import "DPI-C" function void tb_core_cycle(input int frame, input int tick, input int locked);
  import "DPI-C" function void tb_loop_cycle(input int frame, input int tick);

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

  // STATUS
  // Flattened names of the nets that keep their names in the netlist. The
  // register bus requests and the bridge strobes do not survive synthesis.
  assign target_io_oe = dut.\u_host.io_oe ;
  assign domain_rst   = {dut.ctrl_rst, dut.tx_rst, dut.loop_rst, dut.core_rst, dut.rx_rst};
  assign rx_locked    = dut.rx_locked;
  assign pll_lock     = {dut.pll_b_lock, dut.pll_a_lock};
  assign domain_req   = 4'd0;
  assign bridge_start = 4'd0;
  assign bridge_done  = 4'd0;
  assign soft_rst     = 4'd0;

  initial tb_pins(int'(pin_map_pkg::LANE_MAP), int'(pin_map_pkg::LANE_INVERT),
                  int'(pin_map_pkg::RX_BOARD_LANE), int'(pin_map_pkg::RX_BOARD_INVERT));

  // EGRESS PINS
  always @(posedge tx_clk or negedge tx_clk) tb_egress(int'(tx_data), int'(tx_frame));

  // FRAME COUNTERS
  // loop_tick and loop_frame have no load in the netlist and were removed.
  // Group 0's copy of the frame number changes in the same cycle as
  // loop_frame, and loop_tick is high in the first cycle that shows a new
  // number, so both are rebuilt from that copy.
  logic [15:0] loop_frame;
  logic [15:0] loop_frame_last = 16'd0;

  assign loop_frame = dut.loop_frame_copy[15:0];

  always @(posedge dut.core_clk) tb_core_cycle(int'(dut.core_frame), int'(dut.core_tick), int'(dut.rx_locked));

  always @(posedge dut.loop_clk) begin
    tb_loop_cycle(int'(loop_frame), int'(loop_frame != loop_frame_last && !dut.loop_rst));
    loop_frame_last <= loop_frame;
  end

endmodule
