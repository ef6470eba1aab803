// Frequency and pause check of rx_sclk, core, loop and tx_sclk against the reference clock.
module clock_monitor (
  input  logic        ref_clk,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        rx_sclk,
  input  logic        core_clk,
  input  logic        loop_clk,
  input  logic        tx_sclk,

  output logic [63:0] counts,                  // {tx, loop, core, rx}, 16 bits each
  output logic [3:0]  clock_ok,                // {tx, loop, core, rx}, measured in range
  output logic [3:0]  clock_lost,              // {tx, loop, core, rx}, measured out of range
  output logic [3:0]  window_bad,              // pulse per clock and failed window
  output logic        rx_clock_present
);

  // Bounds are the nominal count +-1%, rounded inwards:
  // 150 MHz 6144, 100 MHz 4096, 80 MHz 3276.8.
  localparam int WINDOW = 1024;
  localparam logic [63:0] LOW  = {16'd6083, 16'd3245, 16'd4056, 16'd6083};
  localparam logic [63:0] HIGH = {16'd6205, 16'd3309, 16'd4136, 16'd6205};

  // WINDOW
  // The window toggles every WINDOW reference cycles. Each measured domain
  // counts its own cycles between toggles and hands the count over with a
  // pulse_sync, so a stopped clock delivers nothing and is caught by the
  // ctrl side as a missing result.
  logic                      ref_rst;
  logic [$clog2(WINDOW)-1:0] ref_count;
  logic                      window_toggle;

  reset_sync u_ref_rst (.clk(ref_clk), .rst_in(ctrl_rst), .rst_out(ref_rst));

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      ref_count     <= '0;
      window_toggle <= 1'b0;
    end else begin
      ref_count <= ref_count + 1'b1;
      if (ref_count == '1) window_toggle <= ~window_toggle;
    end
  end

  // MEASURED DOMAINS
  // Each domain gets a local reset from ctrl_rst. Its own domain reset is
  // not used because rx is held in reset while its clock is absent.
  logic [3:0]  clocks;
  logic [3:0]  result_pulse;
  logic [63:0] result_count;
  logic [3:0]  beat_seen;

  assign clocks = {tx_sclk, loop_clk, core_clk, rx_sclk};

  for (genvar k = 0; k < 4; k++) begin : g_domain
    logic        local_rst;
    logic        toggle_seen;
    logic        toggle_last;
    logic        window_end;
    logic [15:0] cycles;
    logic [4:0]  beat_count;

    reset_sync u_rst (.clk(clocks[k]), .rst_in(ctrl_rst), .rst_out(local_rst));

    sync_bits #(.WIDTH(1)) u_toggle (
      .clk(clocks[k]), .rst(local_rst), .in(window_toggle), .out(toggle_seen)
    );

    assign window_end = toggle_seen ^ toggle_last;

    always_ff @(posedge clocks[k] or posedge local_rst) begin
      if (local_rst) begin
        toggle_last <= 1'b0;
        cycles      <= '0;
      end else begin
        toggle_last <= toggle_seen;
        if (window_end)          cycles <= 16'd1;
        else if (cycles != '1)   cycles <= cycles + 1'b1;
      end
    end

    pulse_sync #(.WIDTH(16)) u_result (
      .src_clk(clocks[k]), .src_rst(local_rst), .src_pulse(window_end), .src_data(cycles),
      .dst_clk(ctrl_clk), .dst_rst(ctrl_rst),
      .dst_pulse(result_pulse[k]), .dst_data(result_count[16*k +: 16])
    );

    // Heartbeat for the pause check, one level change every 16 cycles
    always_ff @(posedge clocks[k] or posedge local_rst) begin
      if (local_rst) beat_count <= '0;
      else           beat_count <= beat_count + 1'b1;
    end

    sync_bits #(.WIDTH(1)) u_beat_sync (
      .clk(ctrl_clk), .rst(ctrl_rst), .in(beat_count[4]), .out(beat_seen[k])
    );
  end

  // PAUSE CHECK
  // A bridge access times out after REG_TIMEOUT ctrl cycles, long before a
  // window flags a stopped clock. A heartbeat that has not changed for
  // PAUSE_LIMIT ctrl cycles therefore raises clock_lost at once, so the
  // domain end of the bridge is held in reset while its clock is paused and
  // cannot act on a request that ctrl has already given up. The slowest
  // heartbeat (loop, 80 MHz) changes every 10 ctrl cycles.
  localparam int PAUSE_LIMIT = 32;

  logic [3:0]      beat_last;
  logic [3:0]      paused;
  logic [3:0][5:0] quiet;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      beat_last <= '0;
      paused    <= '0;
      quiet     <= '0;
    end else begin
      beat_last <= beat_seen;
      for (int k = 0; k < 4; k++) begin
        if (beat_seen[k] != beat_last[k]) begin
          quiet[k]  <= '0;
          paused[k] <= 1'b0;
        end else if (quiet[k] != 6'(PAUSE_LIMIT)) begin
          quiet[k] <= quiet[k] + 1'b1;
        end else begin
          paused[k] <= 1'b1;
        end
      end
    end
  end

  // CTRL SIDE
  // The first result after a reset covers a partial window and is dropped.
  // A result reaches ctrl within a few cycles of the window end, so a domain
  // that has sent none 32 cycles after the end counts as zero, also a clock
  // that has not run since the reset. A stopped clock is therefore flagged
  // within one window.
  logic       ctrl_toggle;
  logic       ctrl_toggle_last;
  logic       ctrl_window_end;
  logic [5:0] check_timer;
  logic [3:0] arrived;
  logic [3:0] first_seen;

  logic [3:0] window_lost;
  logic [3:0] taken;                    // a result of a whole window
  logic [3:0] missing;                  // no result by the check
  logic [3:0] good;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      taken[k]   = result_pulse[k] && first_seen[k];
      missing[k] = check_timer == 6'd1 && !arrived[k] && !result_pulse[k];
      good[k]    = taken[k] && in_range(k, result_count[16*k +: 16]);
    end
  end

  sync_bits #(.WIDTH(1)) u_ctrl_toggle (
    .clk(ctrl_clk), .rst(ctrl_rst), .in(window_toggle), .out(ctrl_toggle)
  );

  assign ctrl_window_end = ctrl_toggle ^ ctrl_toggle_last;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      ctrl_toggle_last <= 1'b0;
      check_timer      <= '0;
      arrived          <= '0;
      first_seen       <= '0;
      counts           <= '0;
      clock_ok         <= '0;
      window_lost      <= '0;
      window_bad       <= '0;
    end else begin
      ctrl_toggle_last <= ctrl_toggle;
      window_bad       <= '0;
      if (ctrl_window_end)        check_timer <= 6'd32;
      else if (check_timer != '0) check_timer <= check_timer - 1'b1;

      // A result that races ahead of the window end still counts, because
      // the arrival flags are cleared by the check, not by the window end.
      for (int k = 0; k < 4; k++) begin
        if (result_pulse[k]) begin
          arrived[k]    <= 1'b1;
          first_seen[k] <= 1'b1;
        end
        if (check_timer == 6'd1) arrived[k] <= 1'b0;
        if (taken[k] || missing[k]) begin
          counts[16*k +: 16] <= taken[k] ? result_count[16*k +: 16] : 16'd0;
          clock_ok[k]        <= good[k];
          window_lost[k]     <= !good[k];
          window_bad[k]      <= !good[k];
        end
      end
    end
  end

  // One subtraction per check. A count below LOW wraps far above the span,
  // and every span is below 128.
  function automatic logic in_range(input int k, input logic [15:0] count);
    logic [15:0] above;
    above    = count - LOW[16*k +: 16];
    in_range = above[15:7] == '0 && above[6:0] <= 7'(HIGH[16*k +: 16] - LOW[16*k +: 16]);
  endfunction

  // Both terms are flops, as the bridge reset synchronizers need.
  assign clock_lost = window_lost | paused;

  assign rx_clock_present = clock_ok[0];

endmodule
