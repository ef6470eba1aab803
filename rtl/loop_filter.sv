// Pipelined PI update of the loop engine, one service per cycle.
module loop_filter
  import fgotn_pkg::*;
#(
  parameter int SIDE = 1,
  parameter int KEY  = 1
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            in_valid,
  input  logic [SIDE-1:0] in_side,
  input  logic [KEY-1:0]  in_key,
  input  logic            in_mark,
  input  logic [31:0]     in_kp,
  input  logic [31:0]     in_ki,
  input  logic [15:0]     in_error,     // e, saturated
  input  logic [31:0]     in_integral,
  input  logic [31:0]     in_fnom,
  input  logic [1:0]      in_edge,      // {F >= F_hi, F <= F_lo} of the F in force

  input  logic            hit_valid,
  input  logic [KEY-1:0]  hit_key,

  output logic            out_valid,
  output logic [SIDE-1:0] out_side,
  output logic [KEY-1:0]  out_key,
  output logic            out_mark,
  output logic [31:0]     out_freq,
  output logic [31:0]     out_integral,
  output logic [31:0]     out_fnom,
  output logic [1:0]      out_edge
);

  localparam int STAGES = 9;

  // VALID AND SIDEBAND
  logic [STAGES-1:0] valid_line;
  logic [SIDE-1:0]   side_line [STAGES];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid_line <= '0;
    else     valid_line <= {valid_line[STAGES-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    side_line[0] <= in_side;
    for (int s = 1; s < STAGES; s++) side_line[s] <= side_line[s-1];
  end

  assign out_valid = valid_line[STAGES-1];
  assign out_side  = side_line[STAGES-1];

  // KEY AND MARK
  // An entry is marked when a hit names its key in any cycle it spends in
  // the pipeline.
  logic [KEY-1:0]    key_line [STAGES];
  logic [STAGES-1:0] mark_line;

  always_ff @(posedge clk) begin
    key_line[0]  <= in_key;
    mark_line[0] <= in_mark || (hit_valid && hit_key == in_key);
    for (int s = 1; s < STAGES; s++) begin
      key_line[s]  <= key_line[s-1];
      mark_line[s] <= mark_line[s-1] || (hit_valid && hit_key == key_line[s-1]);
    end
  end

  assign out_key  = key_line[STAGES-1];
  assign out_mark = mark_line[STAGES-1];

  // MULTIPLIER INPUTS
  // With e saturated to 16 bits, each gain splits into an unsigned low half
  // and a signed high half, so each product takes two 18x18 multipliers.
  logic signed [17:0] kp_lo, kp_hi, ki_lo, ki_hi, e_a;
  logic signed [31:0] integral_a;
  logic        [31:0] fnom_a;

  always_ff @(posedge clk) begin
    kp_lo <= $signed({2'b00, in_kp[15:0]});
    kp_hi <= $signed({{2{in_kp[31]}}, in_kp[31:16]});
    ki_lo <= $signed({2'b00, in_ki[15:0]});
    ki_hi <= $signed({{2{in_ki[31]}}, in_ki[31:16]});
    e_a        <= 18'($signed(in_error));
    integral_a <= $signed(in_integral);
    fnom_a     <= in_fnom;
  end

  // CLAMP OF THE F IN FORCE
  // The integral is held when F already sits at a clamp edge and Ki * e
  // points further out. The edge flags come with the state word, and the
  // sign of Ki * e is taken from the operands, so the hold is known one
  // stage before the product. The saturated e is zero and negative exactly
  // when e is.
  logic [1:0] edge_a;
  logic       push_b, push_up_b, hold_b;

  always_ff @(posedge clk) edge_a <= in_edge;

  assign push_b    = (ki_lo != '0 || ki_hi != '0) && e_a != '0;
  assign push_up_b = ki_hi[17] == e_a[17];

  always_ff @(posedge clk) begin
    hold_b <= push_b && ((push_up_b && edge_a[1]) || (!push_up_b && edge_a[0]));
  end

  // PARTIAL PRODUCTS
  // The top bits of each product are copies of its sign.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] p_lo, p_hi, i_lo, i_hi;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [31:0] integral_b;
  logic        [31:0] fnom_b;

  always_ff @(posedge clk) begin
    p_lo       <= kp_lo * e_a;
    p_hi       <= kp_hi * e_a;
    i_lo       <= ki_lo * e_a;
    i_hi       <= ki_hi * e_a;
    integral_b <= integral_a;
    fnom_b     <= fnom_a;
  end

  // PRODUCTS
  // |K * e| stays below 2^46, so 48 bits hold every sum that follows.
  logic signed [47:0] pk_c, ik_c;
  logic signed [31:0] integral_c;
  logic        [31:0] fnom_c;

  always_ff @(posedge clk) begin
    pk_c       <= {p_hi[31:0], 16'd0} + 48'($signed(p_lo[33:0]));
    ik_c       <= hold_b ? '0 : {i_hi[31:0], 16'd0} + 48'($signed(i_lo[33:0]));
    integral_c <= integral_b;
    fnom_c     <= fnom_b;
  end

  // INTEGRATOR
  logic signed [47:0] sum_d, pk_d;
  logic        [31:0] fnom_d;

  always_ff @(posedge clk) begin
    sum_d  <= 48'(integral_c) + ik_c;
    pk_d   <= pk_c;
    fnom_d <= fnom_c;
  end

  logic signed [31:0] integral_e;
  logic signed [47:0] pk_e;
  logic        [31:0] fnom_e;
  logic               sum_fits;

  assign sum_fits = (sum_d[47:31] == '0) || (sum_d[47:31] == '1);

  always_ff @(posedge clk) begin
    if (sum_fits)       integral_e <= sum_d[31:0];
    else if (sum_d[47]) integral_e <= 32'sh8000_0000;
    else                integral_e <= 32'sh7FFF_FFFF;
    pk_e   <= pk_d;
    fnom_e <= fnom_d;
  end

  // CONTROL WORD
  // The clamp is applied to the step d = v >>> GAIN_SHIFT, so F = F_nom + d
  // is formed once, after the step is limited to +-m with m = F_nom >>
  // CLAMP_SHIFT.
  logic signed [47:0] v_f;
  logic signed [31:0] integral_f;
  logic        [31:0] fnom_f;
  logic signed [23:0] neg_bound_f;
  logic               flat_f;       // m = 0

  always_ff @(posedge clk) begin
    v_f         <= 48'(integral_e) + pk_e;
    integral_f  <= integral_e;
    fnom_f      <= fnom_e;
    neg_bound_f <= -$signed({1'b0, 23'(fnom_e >> CLAMP_SHIFT)});
    flat_f      <= fnom_e[31:CLAMP_SHIFT] == '0;
  end

  // CLAMP
  // A step outside 24 bits is beyond the bound whatever F_nom is, and its
  // sign alone decides the side. Inside, the step and the bound on its side
  // share the sign bit, so the low 23 bits are compared unsigned. A step
  // equal to a bound takes the clamp branch as well, which gives the same
  // step and marks the edge.
  logic signed [47:0] step_g;
  logic               step_small;

  assign step_g     = (v_f >>> GAIN_SHIFT);
  assign step_small = step_g[47:23] == '0 || step_g[47:23] == '1;

  logic               below_g, above_g, flat_g;
  logic signed [23:0] step_low_g, neg_bound_g;
  logic signed [31:0] integral_g;
  logic        [31:0] fnom_g;

  always_ff @(posedge clk) begin
    below_g     <= step_g[47] && (!step_small || flat_f || step_g[22:0] <= neg_bound_f[22:0]);
    above_g     <= !step_g[47] && (!step_small || step_g[22:0] >= fnom_f[31:CLAMP_SHIFT]);
    step_low_g  <= step_g[23:0];
    neg_bound_g <= neg_bound_f;
    flat_g      <= flat_f;
    integral_g  <= integral_f;
    fnom_g      <= fnom_f;
  end

  logic signed [23:0] step_h;
  logic               below_h, above_h, flat_h;
  logic signed [31:0] integral_h;
  logic        [31:0] fnom_h;

  always_ff @(posedge clk) begin
    if (below_g)      step_h <= neg_bound_g;
    else if (above_g) step_h <= $signed({1'b0, 23'(fnom_g >> CLAMP_SHIFT)});
    else              step_h <= step_low_g;
    below_h    <= below_g;
    above_h    <= above_g;
    flat_h     <= flat_g;
    integral_h <= integral_g;
    fnom_h     <= fnom_g;
  end

  // F_hi passes 2^32 - 1 only for F_nom above 0xFF80_0000; the word then
  // saturates instead of wrapping.
  logic [32:0] freq_wide;

  assign freq_wide = {1'b0, fnom_h} + {{9{step_h[23]}}, step_h};

  // F sits at F_hi only at a step of m that does not carry out, and at F_lo
  // only at a step of -m. With m = 0 both hold.
  always_ff @(posedge clk) begin
    out_freq     <= freq_wide[32] ? 32'hFFFF_FFFF : freq_wide[31:0];
    out_integral <= integral_h;
    out_fnom     <= fnom_h;
    out_edge     <= {(above_h || flat_h) && !freq_wide[32], below_h || flat_h};
  end

endmodule
