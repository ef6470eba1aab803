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
  // A high partial product outside 19 bits puts K * e beyond
  // 2^34 - 2^31, so I + K * e is outside 32 bits with the sign of that
  // product, and the product is only flagged as large. Any other K * e fits
  // 36 bits, and the sums that follow fit 37.
  logic signed [35:0] pk_c, ik_c;
  logic               pk_large_c, ik_large_c, pk_neg_c, ik_neg_c;
  logic signed [31:0] integral_c;
  logic        [31:0] fnom_c;

  always_ff @(posedge clk) begin
    pk_c       <= {p_hi[19:0], 16'd0} + 36'($signed(p_lo[33:0]));
    ik_c       <= hold_b ? '0 : {i_hi[19:0], 16'd0} + 36'($signed(i_lo[33:0]));
    pk_large_c <= !(p_hi[31:18] == '0 || p_hi[31:18] == '1);
    ik_large_c <= !hold_b && !(i_hi[31:18] == '0 || i_hi[31:18] == '1);
    pk_neg_c   <= p_hi[31];
    ik_neg_c   <= i_hi[31];
    integral_c <= integral_b;
    fnom_c     <= fnom_b;
  end

  // INTEGRATOR
  logic signed [36:0] sum_d;
  logic signed [35:0] pk_d;
  logic               pk_large_d, ik_large_d, pk_neg_d, ik_neg_d;
  logic        [31:0] fnom_d;

  always_ff @(posedge clk) begin
    sum_d      <= 37'(integral_c) + 37'(ik_c);
    pk_d       <= pk_c;
    pk_large_d <= pk_large_c;
    ik_large_d <= ik_large_c;
    pk_neg_d   <= pk_neg_c;
    ik_neg_d   <= ik_neg_c;
    fnom_d     <= fnom_c;
  end

  logic signed [31:0] integral_e;
  logic signed [35:0] pk_e;
  logic               pk_large_e, pk_neg_e;
  logic        [31:0] fnom_e;
  logic               sum_fits, sum_neg;

  assign sum_fits = !ik_large_d && (sum_d[36:31] == '0 || sum_d[36:31] == '1);
  assign sum_neg  = ik_large_d ? ik_neg_d : sum_d[36];

  always_ff @(posedge clk) begin
    if (sum_fits)     integral_e <= sum_d[31:0];
    else if (sum_neg) integral_e <= 32'sh8000_0000;
    else              integral_e <= 32'sh7FFF_FFFF;
    pk_e       <= pk_d;
    pk_large_e <= pk_large_d;
    pk_neg_e   <= pk_neg_d;
    fnom_e     <= fnom_d;
  end

  // CONTROL WORD
  // The clamp is applied to the step d = v >>> GAIN_SHIFT, so F = F_nom + d
  // is formed once, after the step is limited to +-m with m = F_nom >>
  // CLAMP_SHIFT.
  logic signed [36:0] v_f;
  logic               v_large_f, v_neg_large_f;
  logic signed [31:0] integral_f;
  logic        [31:0] fnom_f;
  logic               flat_f;       // m = 0

  always_ff @(posedge clk) begin
    v_f           <= 37'(integral_e) + 37'(pk_e);
    v_large_f     <= pk_large_e;
    v_neg_large_f <= pk_neg_e;
    integral_f    <= integral_e;
    fnom_f        <= fnom_e;
    flat_f        <= fnom_e[31:CLAMP_SHIFT] == '0;
  end

  // CLAMP
  // A step outside 24 bits is beyond the bound whatever F_nom is, and its
  // sign alone decides the side. Inside, a positive step is compared with m
  // on its low 23 bits, and a negative one is at or below -m when d + m is
  // not positive, so -m is never formed. A step equal to a bound takes the
  // clamp branch as well, which gives the same step and marks the edge.
  logic signed [36:0] step_g;
  logic               step_small, step_neg;
  logic        [23:0] step_up_g;   // d + m, without overflow for a small negative d

  assign step_g     = (v_f >>> GAIN_SHIFT);
  assign step_small = !v_large_f && (step_g[36:23] == '0 || step_g[36:23] == '1);
  assign step_neg   = v_large_f ? v_neg_large_f : step_g[36];
  assign step_up_g  = step_g[23:0] + {1'b0, fnom_f[31:CLAMP_SHIFT]};

  logic               below_g, above_g, flat_g;
  logic signed [23:0] step_low_g;
  logic signed [31:0] integral_g;
  logic        [31:0] fnom_g;

  always_ff @(posedge clk) begin
    below_g     <= step_neg && (!step_small || step_up_g[23] || step_up_g == '0);
    above_g     <= !step_neg && (!step_small || step_g[22:0] >= fnom_f[31:CLAMP_SHIFT]);
    step_low_g  <= step_g[23:0];
    flat_g      <= flat_f;
    integral_g  <= integral_f;
    fnom_g      <= fnom_f;
  end

  logic signed [23:0] step_h;
  logic               below_h, above_h, flat_h;
  logic signed [31:0] integral_h;
  logic        [31:0] fnom_h;

  always_ff @(posedge clk) begin
    if (below_g)      step_h <= ~$signed({1'b0, 23'(fnom_g >> CLAMP_SHIFT)});
    else if (above_g) step_h <= $signed({1'b0, 23'(fnom_g >> CLAMP_SHIFT)});
    else              step_h <= step_low_g;
    below_h    <= below_g;
    above_h    <= above_g;
    flat_h     <= flat_g;
    integral_h <= integral_g;
    fnom_h     <= fnom_g;
  end

  // F_hi passes 2^32 - 1 only for F_nom above 0xFF80_0000; the word then
  // saturates instead of wrapping. At the low clamp the step is ~m, and the
  // carry in makes it -m.
  logic [32:0] freq_wide;

  assign freq_wide = {1'b0, fnom_h} + {{9{step_h[23]}}, step_h} + 33'(below_h);

  // F sits at F_hi only at a step of m that does not carry out, and at F_lo
  // only at a step of -m. With m = 0 both hold.
  always_ff @(posedge clk) begin
    out_freq     <= freq_wide[32] ? 32'hFFFF_FFFF : freq_wide[31:0];
    out_integral <= integral_h;
    out_fnom     <= fnom_h;
    out_edge     <= {(above_h || flat_h) && !freq_wide[32], below_h || flat_h};
  end

endmodule
