// Egress frame tick in the tx domain and its copies in the core and loop domains.
module frame_timer #(
  parameter int COPIES = 4                 // copies of the loop tick and frame, one per engine group
) (
  input  logic        tx_sclk,
  input  logic        tx_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        loop_clk,
  input  logic        loop_rst,

  output logic        tx_frame_start,
  output logic [15:0] tx_frame,
  output logic        core_tick,
  output logic [15:0] core_frame,
  output logic        loop_tick,
  output logic [15:0] loop_frame,
  output logic [COPIES-1:0]    loop_tick_copy,
  output logic [16*COPIES-1:0] loop_frame_copy,
  output logic [COPIES-1:0]    core_tick_copy,
  output logic [16*COPIES-1:0] core_frame_copy
);

  import fgotn_pkg::*;

  localparam int START_DELAY = 16;       // tx_sclk cycles from a tx reset release to the first start, at the earliest

  // TX FRAME CYCLE
  // After a tx reset the counter waits at FRAME_TX - START_DELAY until a
  // frame has passed since the last advance, so ticks are never closer than
  // a frame. A reset released soon after a tick would otherwise start the
  // next frame while the loop engines still scan for the last one. The
  // count since the advance has no reset, so it runs on through the reset.
  logic [8:0] cycle;
  logic [8:0] since_advance;
  logic       advance;
  logic       too_soon;

  initial since_advance = '1;

  always_ff @(posedge tx_sclk) begin
    if (advance)                   since_advance <= 9'd0;
    else if (since_advance != '1)  since_advance <= since_advance + 9'd1;
  end

  assign too_soon = (cycle == 9'(FRAME_TX - START_DELAY)) && (since_advance < 9'(FRAME_TX - START_DELAY));

  always_ff @(posedge tx_sclk or posedge tx_rst) begin
    if (tx_rst)                           cycle <= 9'(FRAME_TX - START_DELAY);
    else if (too_soon)                    cycle <= cycle;
    else if (cycle == 9'(FRAME_TX - 1))   cycle <= 9'd0;
    else                                  cycle <= cycle + 9'd1;
  end

  // The counter is cleared asynchronously by tx_rst, so its decode is taken
  // into a flop without reset one cycle early. That flop is the only one
  // that can catch the reset in its setup window, and the toggle behind it
  // then sees a settled level, so its three loads agree.
  initial advance = 1'b0;

  always_ff @(posedge tx_sclk) advance <= (cycle == 9'(FRAME_TX - 2));

  // FRAME TOGGLE AND NUMBER
  // The toggle, the frame number and both far-side copies have no reset, so
  // a reset of any one domain stops nothing but its own tick and never shows
  // up as a toggle edge. The number follows the toggle a cycle later, so a
  // reset caught at the advance edge moves both or neither.
  logic toggle;
  logic toggle_seen;
  logic number_step;

  initial begin
    toggle      = 1'b0;
    toggle_seen = 1'b0;
    tx_frame    = 16'hFFFF;
  end

  assign number_step = toggle ^ toggle_seen;

  always_ff @(posedge tx_sclk) begin
    if (advance) toggle <= ~toggle;
    toggle_seen <= toggle;
    if (number_step) tx_frame <= tx_frame + 16'd1;
  end

  always_ff @(posedge tx_sclk or posedge tx_rst) begin
    if (tx_rst) tx_frame_start <= 1'b0;
    else        tx_frame_start <= number_step;
  end

  // CORE COPY
  // The number is sampled a cycle after the toggle is seen, by which time it
  // has been stable for at least one core cycle. Starts are at least
  // FRAME_TX tx cycles apart, even across a tx reset.
  logic core_toggle;
  logic core_seen;
  logic core_step;

  initial begin
    core_seen  = 1'b0;
    core_frame = '0;
  end

  sync_bits #(.WIDTH(1)) u_core_toggle (
    .clk(core_clk), .rst(1'b0), .in(toggle), .out(core_toggle)
  );

  assign core_step = core_toggle ^ core_seen;

  always_ff @(posedge core_clk) begin
    core_seen <= core_toggle;
    if (core_step) core_frame <= tx_frame;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) core_tick <= 1'b0;
    else          core_tick <= core_step;
  end

  // Each group takes its own copy of the core tick and frame, as for the
  // loop domain below, because a group's timestamper compares the frame
  // with its command frames in the cycle that it reads it.
  initial core_frame_copy = '0;

  for (genvar c = 0; c < COPIES; c++) begin : g_core_copy
    (* keep *)
    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) core_tick_copy[c] <= 1'b0;
      else          core_tick_copy[c] <= core_step;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (core_step) core_frame_copy[16*c +: 16] <= tx_frame;
    end
  end

  // LOOP COPY
  logic loop_toggle;
  logic loop_seen;
  logic loop_step;

  initial begin
    loop_seen       = 1'b0;
    loop_frame      = '0;
    loop_frame_copy = '0;
  end

  sync_bits #(.WIDTH(1)) u_loop_toggle (
    .clk(loop_clk), .rst(1'b0), .in(toggle), .out(loop_toggle)
  );

  assign loop_step = loop_toggle ^ loop_seen;

  always_ff @(posedge loop_clk) begin
    loop_seen <= loop_toggle;
    if (loop_step) loop_frame <= tx_frame;
  end

  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst) loop_tick <= 1'b0;
    else          loop_tick <= loop_step;
  end

  // GROUP COPIES
  // Each engine group takes its own copy of the tick and the frame, which
  // the placer puts beside the group, so the long route ends at a flop
  // instead of in the loop engine's logic. The copies change in the same
  // cycle as loop_tick. Synthesis merges identical flops, so the processes
  // carry keep, which read_slang puts on the flops.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge loop_clk or posedge loop_rst) begin
      if (loop_rst) loop_tick_copy[c] <= 1'b0;
      else          loop_tick_copy[c] <= loop_step;
    end

    (* keep *)
    always_ff @(posedge loop_clk) begin
      if (loop_step) loop_frame_copy[16*c +: 16] <= tx_frame;
    end
  end

endmodule
