`timescale 1ns / 1ps
module tb_skew_calc;

  localparam int SKEW_MAX = 24;
  localparam int VECTORS  = 4000;

  int passed = 0;
  int failed = 0;
  int shown  = 0;

  logic            clk = 1'b0;
  logic            calc = 1'b0;
  logic [5:0]      step = '0;
  logic [8:0][7:0] snap_index;
  logic            frame_aligned;
  logic [8:0][4:0] delay;
  logic [7:0]      delay_bad;
  logic            frame_window;
  logic [3:0]      latest;
  logic            done;

  always #5 clk = ~clk;

  rx_skew_calc #(.SKEW_MAX(SKEW_MAX)) dut (.*);

  // REFERENCE
  int ref_delay [9];
  bit ref_bad [8];
  bit ref_window;
  int ref_latest;

  function automatic void reference();
    int ahead [9];
    int least;
    for (int p = 0; p < 9; p++) begin
      ahead[p] = int'(snap_index[p]) - int'(snap_index[0]);
      if (ahead[p] < -75)       ahead[p] += 150;
      else if (ahead[p] >= 75)  ahead[p] -= 150;
    end
    ref_latest = 0;
    least = ahead[0];
    for (int p = 1; p < 8; p++) begin
      if (ahead[p] < least) begin
        least = ahead[p];
        ref_latest = p;
      end
    end
    for (int p = 0; p < 9; p++) ref_delay[p] = (ahead[p] - least) & 31;
    for (int p = 0; p < 8; p++) ref_bad[p] = (ahead[p] - least) > SKEW_MAX;
    ref_window = (ahead[8] - least) >= 0 && (ahead[8] - least) <= SKEW_MAX && frame_aligned;
  endfunction

  // STIMULUS
  // A base index anywhere in the frame, so that the lanes straddle the frame
  // end, and offsets that give ties, a latest pair at either end, skews past
  // the limit and a frame lane outside its window.
  task automatic load(input int kind);
    int base;
    int offset [9];
    base = $urandom_range(149);
    for (int p = 0; p < 9; p++) begin
      case (kind)
        0: offset[p] = $urandom_range(SKEW_MAX);
        1: offset[p] = $urandom_range(SKEW_MAX + 8);
        2: offset[p] = $urandom_range(3);
        default: offset[p] = $urandom_range(60);
      endcase
    end
    if (kind == 0 && $urandom_range(1)) offset[7] = 0;
    if (kind == 1 && $urandom_range(1)) offset[$urandom_range(7)] = 0;
    for (int p = 0; p < 9; p++) snap_index[p] = 8'((base + 150 - offset[p]) % 150);
    frame_aligned = 1'($urandom_range(1));
  endtask

  task automatic run_one(input int number);
    bit ok;
    string indices;
    @(negedge clk);
    calc = 1'b1;
    step = '0;
    while (!done) begin
      @(negedge clk);
      step = step + 6'd1;
    end
    @(negedge clk);
    calc = 1'b0;
    step = '0;
    reference();
    ok = latest == 4'(ref_latest) && frame_window == ref_window;
    for (int p = 0; p < 9; p++) ok &= delay[p] == 5'(ref_delay[p]);
    for (int p = 0; p < 8; p++) ok &= delay_bad[p] == ref_bad[p];
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (shown < 10) begin
        shown++;
        indices = "";
        for (int p = 0; p < 9; p++) indices = {indices, $sformatf(" %0d", snap_index[p])};
        $display("FAIL: vector %0d, indices%s, latest %0d against %0d, window %0b against %0b",
                 number, indices, latest, ref_latest, frame_window, ref_window);
      end
    end
  endtask

  initial begin
    void'($urandom(7));
    for (int n = 0; n < VECTORS; n++) begin
      load(n % 4);
      run_one(n);
    end
    $display("tb_skew_calc: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
