// PLLs, edge clocks, dividers and the per-domain resets.
module clock_reset (
  input  logic ref_clk,              // 25 MHz board reference
  input  logic rx_clk_pad,           // forwarded ingress clock after its input buffer
  input  logic reset_n,              // board reset

  // SOFTWARE RESETS, CTRL DOMAIN LEVELS
  input  logic soft_rst_rx,
  input  logic soft_rst_core,
  input  logic soft_rst_loop,
  input  logic soft_rst_tx,          // a tx_sclk flop of lvds_tx, set only between frames
  input  logic soft_rst_ctrl,
  input  logic rx_clock_present,

  // CLOCKS
  output logic rx_eclk,
  output logic rx_sclk,
  output logic tx_eclk,
  output logic tx_eclk90,
  output logic tx_sclk,
  output logic core_clk,
  output logic loop_clk,
  output logic ctrl_clk,

  // RESETS
  // Each data domain gives its root synchronizer and the asynchronous
  // request behind it, from which the top level builds the leaves.
  output logic rx_rst,
  output logic core_rst,
  output logic loop_rst,
  output logic tx_rst,
  output logic rx_rst_req,
  output logic core_rst_req,
  output logic loop_rst_req,
  output logic tx_rst_req,
  output logic ctrl_rst,
  output logic pll_a_lock,
  output logic pll_b_lock
);

  // BOARD RESET
  logic ref_rst;

  reset_sync u_ref_rst (.clk(ref_clk), .rst_in(~reset_n), .rst_out(ref_rst));

  // PLL A
  // VCO 600 MHz: CLKOP 300 MHz (feedback), CLKOS 300 MHz at 90 degrees
  // (half a VCO period, FPHASE 4), CLKOS2 100 MHz, CLKOS3 50 MHz.
  logic pll_a_op;
  logic pll_a_os;
  logic pll_a_lock_raw;

  // Unused PLL outputs stay unconnected.
  /* verilator lint_off PINMISSING */
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "300", FREQUENCY_PIN_CLKOS = "300",
     FREQUENCY_PIN_CLKOS2 = "100", FREQUENCY_PIN_CLKOS3 = "50",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (12),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (2),
    .CLKOS_CPHASE    (1),
    .CLKOS_FPHASE    (4),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (6),
    .CLKOS2_CPHASE   (1),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOS3_DIV      (12),
    .CLKOS3_CPHASE   (1),
    .CLKOS3_FPHASE   (0)
  ) u_pll_a (
    .CLKI        (ref_clk),
    .CLKFB       (pll_a_op),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b1),
    .PHASESTEP   (1'b1),
    .PHASELOADREG(1'b1),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (ref_rst),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (pll_a_op),
    .CLKOS       (pll_a_os),
    .CLKOS2      (core_clk),
    .CLKOS3      (ctrl_clk),
    .LOCK        (pll_a_lock_raw)
  );

  // PLL B
  // VCO 560 MHz: CLKOP 80 MHz (feedback).
  logic pll_b_lock_raw;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "80",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (5),
    .CLKFB_DIV       (16),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (7),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0)
  ) u_pll_b (
    .CLKI        (ref_clk),
    .CLKFB       (loop_clk),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b1),
    .PHASESTEP   (1'b1),
    .PHASELOADREG(1'b1),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (ref_rst),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (loop_clk),
    .LOCK        (pll_b_lock_raw)
  );
  /* verilator lint_on PINMISSING */

  // LOCK QUALIFICATION
  // LOCK must stay high for 256 reference cycles before a domain leaves
  // reset, and its loss is taken at once.
  logic [1:0] lock_seen;
  logic [8:0] lock_a_count;
  logic [8:0] lock_b_count;

  sync_bits #(.WIDTH(2)) u_lock_sync (
    .clk(ref_clk), .rst(ref_rst), .in({pll_b_lock_raw, pll_a_lock_raw}), .out(lock_seen)
  );

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      lock_a_count <= '0;
      lock_b_count <= '0;
    end else begin
      if (!lock_seen[0])           lock_a_count <= '0;
      else if (!lock_a_count[8])   lock_a_count <= lock_a_count + 1'b1;
      if (!lock_seen[1])           lock_b_count <= '0;
      else if (!lock_b_count[8])   lock_b_count <= lock_b_count + 1'b1;
    end
  end

  assign pll_a_lock = lock_a_count[8];
  assign pll_b_lock = lock_b_count[8];

  // EDGE CLOCKS
  // Each divider is reset while its edge clock is stopped, so the
  // gearboxes see a fixed ECLK to SCLK phase.
  logic tx_stop;
  logic tx_div_rst;
  logic rx_stop;
  logic rx_div_rst;

  ECLKSYNCB u_tx_eclksync   (.ECLKI(pll_a_op),   .STOP(tx_stop), .ECLKO(tx_eclk));
  ECLKSYNCB u_tx_eclksync90 (.ECLKI(pll_a_os),   .STOP(tx_stop), .ECLKO(tx_eclk90));
  ECLKSYNCB u_rx_eclksync   (.ECLKI(rx_clk_pad), .STOP(rx_stop), .ECLKO(rx_eclk));

  CLKDIVF #(.GSR("DISABLED"), .DIV("2.0")) u_tx_div (
    .CLKI(tx_eclk), .RST(tx_div_rst), .ALIGNWD(1'b0), .CDIVX(tx_sclk)
  );
  CLKDIVF #(.GSR("DISABLED"), .DIV("2.0")) u_rx_div (
    .CLKI(rx_eclk), .RST(rx_div_rst), .ALIGNWD(1'b0), .CDIVX(rx_sclk)
  );

  // TX EDGE CLOCK START
  // Divider held in reset until lock, then stop, release, restart.
  logic [3:0] tx_step;
  logic       tx_ready;

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      tx_step    <= '0;
      tx_stop    <= 1'b0;
      tx_div_rst <= 1'b1;
      tx_ready   <= 1'b0;
    end else if (!pll_a_lock) begin
      tx_step    <= '0;
      tx_stop    <= 1'b0;
      tx_div_rst <= 1'b1;
      tx_ready   <= 1'b0;
    end else if (!tx_ready) begin
      tx_step <= tx_step + 1'b1;
      case (tx_step)
        4'd2:  tx_stop    <= 1'b1;
        4'd6:  tx_div_rst <= 1'b0;
        4'd10: tx_stop    <= 1'b0;
        4'd15: tx_ready   <= 1'b1;
        default: ;
      endcase
    end
  end

  // RX CLOCK PRESENCE
  // The monitor's verdict is frozen while ctrl is in reset and for 4096
  // reference cycles after, so a reset of ctrl alone leaves rx running.
  logic        rx_present_seen;
  logic        ctrl_rst_seen;
  logic [11:0] freeze;
  logic        rx_present;

  sync_bits #(.WIDTH(1)) u_present_sync (
    .clk(ref_clk), .rst(ref_rst), .in(rx_clock_present), .out(rx_present_seen)
  );
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ctrl_rst_sync (
    .clk(ref_clk), .rst(ref_rst), .in(ctrl_rst), .out(ctrl_rst_seen)
  );

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      freeze     <= '1;
      rx_present <= 1'b0;
    end else if (ctrl_rst_seen) begin
      freeze <= '1;
    end else if (freeze != '0) begin
      freeze <= freeze - 1'b1;
    end else begin
      rx_present <= rx_present_seen;
    end
  end

  // RX EDGE CLOCK START
  // The divider is never held in reset here, because the monitor counts
  // rx_sclk to find the clock. The stop lasts three reference cycles, well
  // inside the 1% window of the monitor.
  logic [2:0] rx_step;
  logic       rx_ready;

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      rx_step    <= '0;
      rx_stop    <= 1'b0;
      rx_div_rst <= 1'b0;
      rx_ready   <= 1'b0;
    end else if (!rx_present) begin
      rx_step    <= '0;
      rx_stop    <= 1'b0;
      rx_div_rst <= 1'b0;
      rx_ready   <= 1'b0;
    end else if (!rx_ready) begin
      rx_step <= rx_step + 1'b1;
      case (rx_step)
        3'd0: rx_stop    <= 1'b1;
        3'd1: rx_div_rst <= 1'b1;
        3'd2: rx_div_rst <= 1'b0;
        3'd3: rx_stop    <= 1'b0;
        3'd5: rx_ready   <= 1'b1;
        default: ;
      endcase
    end
  end

  // CTRL SOFTWARE RESET
  // The request is cleared by the reset it causes, so it is stretched here
  // to 16 reference cycles.
  logic       soft_ctrl_seen;
  logic       soft_ctrl_last;
  logic [4:0] ctrl_pulse;
  logic       ctrl_hold;

  sync_bits #(.WIDTH(1)) u_soft_ctrl_sync (
    .clk(ref_clk), .rst(ref_rst), .in(soft_rst_ctrl), .out(soft_ctrl_seen)
  );

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      soft_ctrl_last <= 1'b0;
      ctrl_pulse     <= '0;
      ctrl_hold      <= 1'b0;
    end else begin
      soft_ctrl_last <= soft_ctrl_seen;
      ctrl_hold      <= ctrl_pulse != '0;
      if (soft_ctrl_seen && !soft_ctrl_last) ctrl_pulse <= 5'd16;
      else if (ctrl_pulse != '0)             ctrl_pulse <= ctrl_pulse - 1'b1;
    end
  end

  // DOMAIN RESETS
  // Software requests are ctrl-domain flops and enter the synchronizers as
  // asynchronous assertions, except the tx request, which lvds_tx holds off
  // to a frame boundary and gives as a tx_sclk flop. The requests leave here as single nets, so
  // every leaf of a domain is set by the same edge. A root has two stages
  // and each leaf one more, which keeps the three cycles from a request's
  // release to the release at the loads.
  assign rx_rst_req   = ref_rst | ~rx_ready | soft_rst_rx;
  assign core_rst_req = ref_rst | ~pll_a_lock | soft_rst_core;
  assign loop_rst_req = ref_rst | ~pll_b_lock | soft_rst_loop;
  assign tx_rst_req   = ref_rst | ~tx_ready | soft_rst_tx;

  reset_sync u_ctrl_rst (
    .clk(ctrl_clk), .rst_in(ref_rst | ~pll_a_lock | ctrl_hold), .rst_out(ctrl_rst)
  );
  reset_sync #(.STAGES(2)) u_core_rst (.clk(core_clk), .rst_in(core_rst_req), .rst_out(core_rst));
  reset_sync #(.STAGES(2)) u_loop_rst (.clk(loop_clk), .rst_in(loop_rst_req), .rst_out(loop_rst));
  reset_sync #(.STAGES(2)) u_tx_rst   (.clk(tx_sclk),  .rst_in(tx_rst_req),   .rst_out(tx_rst));
  reset_sync #(.STAGES(2)) u_rx_rst   (.clk(rx_sclk),  .rst_in(rx_rst_req),   .rst_out(rx_rst));

endmodule
