// Ingress lane skews from one snapshot of the byte indices, one lane at a time.
module rx_skew_calc #(
  parameter int SKEW_MAX = 24
) (
  input  logic            clk,
  input  logic            calc,                 // sequencer in its calculation state
  input  logic [5:0]      step,                 // cycles since calc rose
  input  logic [8:0][7:0] snap_index,           // byte index of each pair, frame lane as pair 8
  input  logic            frame_aligned,        // frame lane aligned when the snapshot was taken
  output logic [8:0][4:0] delay,
  output logic [7:0]      delay_bad,
  output logic            frame_window,
  output logic [3:0]      latest,               // data pair with the smallest distance
  output logic            done                  // every output valid from the next cycle
);

  localparam int LANES = 9;
  localparam int FRAME = 8;
  localparam int DIST_STEPS = 2 * LANES;        // one lane every second step
  localparam int LAG_START  = DIST_STEPS + 4;   // after the last minimum update
  localparam int STEPS      = LAG_START + LANES + 6;
  localparam logic signed [8:0] SKEW_LIMIT = 9'(SKEW_MAX);

  // Each lane's distance ahead of pair 0 in byte times, folded into -75..74
  // for an index that wrapped at the frame end. The latest data pair gets
  // delay 0 and every other lane is read that many strobes further back.
  // The first pass takes the distances and their minimum over the data
  // pairs, the second the delays and range checks once the minimum is final.
  // The first pass takes a lane every second step, so that the compare with
  // the minimum is registered before the update and the next lane's compare
  // sees that update. Nothing here is reset, because the sequencer waits for
  // done and every valid bit clears while calc is low.
  logic              dist_go;
  logic [3:0]        dist_pick;
  logic              lag_go;
  logic [3:0]        lag_pick;
  logic              pick_valid;
  logic [3:0]        pick_lane;
  logic [7:0]        pick_index;
  logic              raw_valid;
  logic [3:0]        raw_lane;
  logic signed [8:0] raw_ahead;
  logic              wrap_valid;
  logic [3:0]        wrap_lane;
  logic signed [8:0] wrap_ahead;
  logic              wrap_up;
  logic              wrap_down;
  logic              fold_valid;
  logic [3:0]        fold_lane;
  logic signed [8:0] fold_ahead;
  logic              less_valid;
  logic [3:0]        less_lane;
  logic signed [8:0] less_ahead;
  logic              less;
  logic signed [8:0] ahead [LANES];
  logic signed [8:0] min_ahead;
  logic              min_found;
  logic              take_valid;
  logic [3:0]        take_lane;
  logic signed [8:0] take_ahead;
  logic              lag_valid;
  logic [3:0]        lag_lane;
  logic signed [8:0] lane_lag;
  logic              check_valid;
  logic [3:0]        check_lane;
  logic [4:0]        check_delay;
  logic              check_high;
  logic              check_window;

  assign done = calc && step == 6'(STEPS - 1);

  // LANE SELECTS
  // Registered, so that the step count's compares stay off the paths through
  // the 9:1 selects and the subtractors.
  always_ff @(posedge clk) begin
    dist_go   <= calc && step < 6'(DIST_STEPS) && !step[0];
    dist_pick <= (step < 6'(DIST_STEPS)) ? step[4:1] : 4'd0;
    lag_go    <= calc && step >= 6'(LAG_START) && step < 6'(LAG_START + LANES);
    lag_pick  <= (step >= 6'(LAG_START) && step < 6'(LAG_START + LANES)) ? 4'(step - 6'(LAG_START)) : 4'd0;
  end

  always_ff @(posedge clk) begin
    // DISTANCES
    pick_valid <= calc && dist_go;
    pick_lane  <= dist_pick;
    pick_index <= snap_index[dist_pick];

    raw_valid <= calc && pick_valid;
    raw_lane  <= pick_lane;
    raw_ahead <= $signed({1'b0, pick_index}) - $signed({1'b0, snap_index[0]});

    wrap_valid <= calc && raw_valid;
    wrap_lane  <= raw_lane;
    wrap_ahead <= raw_ahead;
    wrap_up    <= raw_ahead < -9'sd75;
    wrap_down  <= raw_ahead >= 9'sd75;

    fold_valid <= calc && wrap_valid;
    fold_lane  <= wrap_lane;
    if (wrap_up)        fold_ahead <= wrap_ahead + 9'sd150;
    else if (wrap_down) fold_ahead <= wrap_ahead - 9'sd150;
    else                fold_ahead <= wrap_ahead;

    if (fold_valid) ahead[fold_lane] <= fold_ahead;

    // MINIMUM
    // The first of equal distances wins, as lanes come in pair order
    less_valid <= calc && fold_valid && fold_lane < 4'(FRAME);
    less_lane  <= fold_lane;
    less_ahead <= fold_ahead;
    less       <= !min_found || fold_ahead < min_ahead;

    if (!calc) begin
      min_found <= 1'b0;
    end else if (less_valid && less) begin
      min_ahead <= less_ahead;
      latest    <= less_lane;
      min_found <= 1'b1;
    end

    // DELAYS
    take_valid <= calc && lag_go;
    take_lane  <= lag_pick;
    take_ahead <= ahead[lag_pick];

    lag_valid <= calc && take_valid;
    lag_lane  <= take_lane;
    lane_lag  <= take_ahead - min_ahead;

    check_valid  <= calc && lag_valid;
    check_lane   <= lag_lane;
    check_delay  <= lane_lag[4:0];
    check_high   <= lane_lag > SKEW_LIMIT;
    check_window <= lane_lag >= 9'sd0 && lane_lag <= SKEW_LIMIT;

    if (check_valid) begin
      delay[check_lane] <= check_delay;
      if (check_lane < 4'(FRAME)) delay_bad[check_lane[2:0]] <= check_high;
      else                        frame_window <= check_window && frame_aligned;
    end
  end

endmodule
