// Testbench of loop_filter alone against the 64-bit arithmetic of the loop filter.
`timescale 1ns/1ps
module tb_loop_filter;
  import fgotn_pkg::*;

  localparam int STAGES = 9;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DUT
  logic        in_valid = 1'b0;
  logic [7:0]  in_side = '0;
  logic [6:0]  in_key = '0;
  logic        in_mark = 1'b0;
  logic [31:0] in_kp = '0, in_ki = '0, in_integral = '0, in_fnom = '0;
  logic [15:0] in_error = '0;
  logic [1:0]  in_edge = '0;
  logic        hit_valid = 1'b0;
  logic [6:0]  hit_key = '0;
  logic        out_valid, out_mark;
  logic [7:0]  out_side;
  logic [6:0]  out_key;
  logic [31:0] out_freq, out_integral, out_fnom;
  logic [1:0]  out_edge;

  loop_filter #(.SIDE(8), .KEY(7)) dut (
    .clk, .rst, .in_valid, .in_side, .in_key, .in_mark, .in_kp, .in_ki, .in_error, .in_integral,
    .in_fnom, .in_edge, .hit_valid, .hit_key, .out_valid, .out_side, .out_key, .out_mark, .out_freq,
    .out_integral, .out_fnom, .out_edge
  );

  // RANDOM VALUES
  int unsigned rnd_state = 32'h2545_F491;

  function automatic int unsigned rnd();
    rnd_state ^= rnd_state << 13;
    rnd_state ^= rnd_state >> 17;
    rnd_state ^= rnd_state << 5;
    return rnd_state;
  endfunction

  // Three gains in eight put the high partial product Kh * e within a few
  // units of +-2^18, where the filter stops forming the product in full.
  function automatic logic [31:0] random_gain(input logic [15:0] e);
    int unsigned choice = rnd() % 8;
    longint      target, high;
    if (choice < 3 && e != '0) begin
      target = ((longint'(1) << 18) + longint'(int'(rnd() % 9)) - 4) * (rnd() % 2 == 0 ? 1 : -1);
      high   = target / longint'($signed(e)) + longint'(int'(rnd() % 3)) - 1;
      return {high[15:0], 16'(rnd())};
    end
    case (choice)
      3:       return rnd();
      4:       return 32'(int'(rnd()) >>> (rnd() % 24));
      5:       return rnd() % 2 == 0 ? 32'h7FFF_FFFF : 32'h8000_0000;
      6:       return {rnd() % 2 == 0 ? 16'hFFFF : 16'h0000, 16'(rnd())};
      default: return 32'(int'(rnd() % 4) - 2);
    endcase
  endfunction

  // REFERENCE
  typedef struct {
    logic [7:0]  side;
    logic [6:0]  key;
    logic        mark;
    logic [31:0] freq, integral, fnom;
    logic [1:0]  edges;
  } result_t;

  result_t expected [$];
  longint  checks = 0, errors = 0, held = 0, saturated = 0, clamped = 0, at_bound = 0;

  function automatic result_t reference(input logic [31:0] kp, input logic [31:0] ki, input logic [15:0] e,
                                        input logic [31:0] integral, input logic [31:0] fnom,
                                        input logic [1:0] edges);
    result_t r;
    longint  pk    = longint'($signed(kp)) * longint'($signed(e));
    longint  ik    = longint'($signed(ki)) * longint'($signed(e));
    longint  bound = longint'(fnom >> CLAMP_SHIFT);
    longint  sum, step, freq;
    if ((ik > 0 && edges[1]) || (ik < 0 && edges[0])) begin
      sum = longint'($signed(integral));
      held++;
    end else begin
      sum = longint'($signed(integral)) + ik;
    end
    if (sum > 64'sh7FFF_FFFF || sum < -64'sh8000_0000) saturated++;
    if (sum > 64'sh7FFF_FFFF) sum = 64'sh7FFF_FFFF;
    if (sum < -64'sh8000_0000) sum = -64'sh8000_0000;
    step = (sum + pk) >>> GAIN_SHIFT;
    if (step > bound || step < -bound) clamped++;
    if (step == bound || step == -bound) at_bound++;
    if (step > bound) step = bound;
    if (step < -bound) step = -bound;
    freq = longint'(fnom) + step;
    r.integral = 32'(sum);
    r.freq     = freq > 64'sh0_FFFF_FFFF ? 32'hFFFF_FFFF : 32'(freq);
    r.fnom     = fnom;
    r.edges    = {step == bound && freq <= 64'sh0_FFFF_FFFF, step == -bound};
    return r;
  endfunction

  // A hit marks every entry with its key that is in the pipeline at that
  // edge, including the one taken at it.
  always @(posedge clk) begin
    result_t r;
    if (!rst && in_valid) begin
      r = reference(in_kp, in_ki, in_error, in_integral, in_fnom, in_edge);
      r.side = in_side;
      r.key  = in_key;
      r.mark = in_mark;
      expected.push_back(r);
    end
    if (!rst && hit_valid)
      foreach (expected[k]) if (expected[k].key == hit_key) expected[k].mark = 1'b1;
  end

  always @(negedge clk) begin
    result_t r;
    if (!rst && out_valid) begin
      checks++;
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR %0t: output without an input", $time);
      end else begin
        r = expected.pop_front();
        if ({out_side, out_key, out_mark, out_freq, out_integral, out_fnom, out_edge} !==
            {r.side, r.key, r.mark, r.freq, r.integral, r.fnom, r.edges}) begin
          errors++;
          if (errors <= 10)
            $display("ERROR %0t: F %08h I %08h F_nom %08h edges %b key %0d mark %b, expected %08h %08h %08h %b %0d %b",
                     $time, out_freq, out_integral, out_fnom, out_edge, out_key, out_mark,
                     r.freq, r.integral, r.fnom, r.edges, r.key, r.mark);
        end
      end
    end
  end

  // STIMULUS
  initial begin
    longint count = 5_000_000;
    longint target;
    void'($value$plusargs("count=%d", count));
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (longint n = 0; n < count; n++) begin
      @(negedge clk);
      in_valid = rnd() % 8 != 0;
      case (rnd() % 6)
        0:       in_error = 16'h7FFF;
        1:       in_error = 16'h8000;
        2:       in_error = 16'(int'(rnd() % 401) - 200);
        3:       in_error = '0;
        default: in_error = 16'(rnd());
      endcase
      in_kp = random_gain(in_error);
      in_ki = random_gain(in_error);
      case (rnd() % 5)
        0:       in_integral = 32'h7FFF_FFFF - rnd() % 4096;
        1:       in_integral = 32'h8000_0000 + rnd() % 4096;
        default: in_integral = rnd();
      endcase
      case (rnd() % 5)
        0:       in_fnom = rnd() % 4096;
        1:       in_fnom = 32'hFFFF_FFFF - rnd() % 32'h0100_0000;
        default: in_fnom = rnd();
      endcase
      // Without a product the step is I >>> 8, here put at or next to a
      // bound.
      if (rnd() % 4 == 0) begin
        target      = longint'(in_fnom >> CLAMP_SHIFT) * (rnd() % 2 == 0 ? 1 : -1) + longint'(int'(rnd() % 3)) - 1;
        in_error    = '0;
        in_integral = 32'(target * 256 + longint'(rnd() % 256));
      end
      in_edge   = 2'(rnd());
      in_side   = 8'(rnd());
      in_key    = 7'(rnd());
      in_mark   = rnd() % 4 == 0;
      hit_valid = rnd() % 4 == 0;
      hit_key   = 7'(rnd());
    end
    @(negedge clk);
    in_valid  = 1'b0;
    hit_valid = 1'b0;
    repeat (STAGES + 2) @(negedge clk);
    $display("I held %0d, I saturated %0d, step clamped %0d, step at a bound %0d", held, saturated, clamped, at_bound);
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR %0d inputs never came out", expected.size());
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "loop_filter testbench failed");
    $finish;
  end

endmodule
