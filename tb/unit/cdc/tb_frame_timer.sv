// Frame ticks and numbers of frame_timer across asynchronous tx resets.
`timescale 1ns/1ps
module tb_frame_timer;

  import fgotn_pkg::*;

  localparam realtime TX_HALF = 3.333;
  localparam realtime SETUP   = 0.5;      // ns before an edge in which the toggle's enable must hold

  logic tx_sclk = 0, core_clk = 0, loop_clk = 0;
  logic tx_rst = 1'b1, core_rst = 1'b1, loop_rst = 1'b1;

  always #(TX_HALF) tx_sclk  = ~tx_sclk;
  always #5.0       core_clk = ~core_clk;
  always #6.25      loop_clk = ~loop_clk;

  logic        tx_frame_start, core_tick, loop_tick;
  logic [15:0] tx_frame, core_frame, loop_frame;
  logic [1:0]  loop_tick_copy, core_tick_copy;
  logic [31:0] loop_frame_copy, core_frame_copy;

  frame_timer #(.COPIES(2)) u_dut (
    .tx_sclk(tx_sclk), .tx_rst(tx_rst), .core_clk(core_clk), .core_rst(core_rst),
    .loop_clk(loop_clk), .loop_rst(loop_rst),
    .tx_frame_start(tx_frame_start), .tx_frame(tx_frame),
    .core_tick(core_tick), .core_frame(core_frame),
    .loop_tick(loop_tick), .loop_frame(loop_frame),
    .loop_tick_copy(loop_tick_copy), .loop_frame_copy(loop_frame_copy),
    .core_tick_copy(core_tick_copy), .core_frame_copy(core_frame_copy)
  );

  int passed = 0, failed = 0;

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

  task automatic check(string name, bit ok);
    if (ok) passed++; else begin failed++; $display("FAIL %s", name); end
  endtask

  // SETUP WINDOW OF THE TOGGLE
  // The toggle has no reset, so its enable must not move just before a tx
  // edge, whatever a tx reset does to the cycle counter.
  realtime enable_moved = -1.0;
  int      setup_hits = 0;

  always @(u_dut.advance) enable_moved = $realtime;

  always @(posedge tx_sclk) begin
    if (enable_moved >= 0.0 && $realtime - enable_moved < SETUP && $realtime != enable_moved)
      setup_hits++;
  end

  // START SPACING AND NUMBERS
  // Starts are FRAME_TX tx cycles apart in a run and at least 16 apart across
  // a reset. Each start steps tx_frame by one, and each core or loop tick
  // takes the number that tx shows.
  int tx_cycles = 0;
  int last_start = -1000;
  int short_gaps = 0;
  int period_errors = 0;
  int number_errors = 0;
  int core_errors = 0;
  int loop_errors = 0;
  int starts = 0;
  int release_cycle = 0;
  int first_delay = -1;
  bit spacing_exact = 1'b0;
  logic [15:0] frame_before;

  always @(posedge tx_sclk) begin
    tx_cycles++;
    if (tx_rst) release_cycle = tx_cycles;
    if (tx_frame_start) begin
      starts++;
      if (tx_cycles - last_start < 16) short_gaps++;
      if (spacing_exact && tx_cycles - last_start != FRAME_TX) period_errors++;
      if (first_delay < 0 && !tx_rst) first_delay = tx_cycles - release_cycle;
      last_start = tx_cycles;
    end
  end

  always @(posedge tx_sclk) begin
    frame_before <= tx_frame;
    if (!tx_rst && tx_frame != frame_before && tx_frame != frame_before + 16'd1) number_errors++;
  end

  always @(posedge core_clk) if (core_tick && core_frame != tx_frame) core_errors++;
  always @(posedge loop_clk) if (loop_tick && loop_frame != tx_frame) loop_errors++;

  // Core tick spacing, one core cycle less than a frame for the crossing
  localparam int CORE_FRAME = 200;
  int core_cycles = 0;
  int last_core_tick = -1000;
  int core_short_gaps = 0;
  bit core_armed = 1'b0;

  always @(posedge core_clk) begin
    core_cycles++;
    if (core_tick) begin
      if (core_armed && core_cycles - last_core_tick < CORE_FRAME - 1) core_short_gaps++;
      last_core_tick = core_cycles;
    end
  end

  // A tx reset whose assertion lands offset ns before the tx edge that
  // follows cycle at_cycle.
  task automatic reset_at(input int at_cycle, input realtime offset, input int hold);
    do @(posedge tx_sclk); while (u_dut.cycle != 9'(at_cycle));
    #(2.0 * TX_HALF - offset);
    tx_rst = 1'b1;
    repeat (hold) @(posedge tx_sclk);
    #1.0 tx_rst = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge tx_sclk);
    core_rst = 1'b0;
    loop_rst = 1'b0;
    #1.0 tx_rst = 1'b0;

    // Steady frames
    repeat (3 * FRAME_TX) @(posedge tx_sclk);
    spacing_exact = 1'b1;
    repeat (6 * FRAME_TX) @(posedge tx_sclk);
    spacing_exact = 1'b0;
    check($sformatf("first start %0d tx cycles after the reset release", first_delay), first_delay == 18);
    check($sformatf("starts %0d tx cycles apart in a run (%0d errors)", FRAME_TX, period_errors),
          period_errors == 0);

    // Resets landing just before the edge that would end the frame, and at
    // steps across the rest of the frame.
    for (int k = 0; k < 8; k++) begin
      reset_at(FRAME_TX - 1, 0.1 + 0.05 * k, 3);
      repeat (2 * FRAME_TX) @(posedge tx_sclk);
    end
    for (int k = 0; k < 8; k++) begin
      reset_at(FRAME_TX - 2, 0.1 + 0.05 * k, 3);
      repeat (2 * FRAME_TX) @(posedge tx_sclk);
    end
    for (int k = 0; k < 20; k++) begin
      reset_at(k * 15, 0.2 + 0.3 * k, 2 + k % 5);
      repeat (FRAME_TX + 40) @(posedge tx_sclk);
    end

    // Resets asserted 16 and 100 cycles after a start and held for less
    // than a frame. An early release keeps the frame grid, a late one gives
    // the first start 16 cycles after it (18 in the count of first_delay).
    begin : short_resets
      int holds [8];
      int into, hold, release_at, start_before, gap, expected;
      int closer, off_grid, late_errors;

      holds = '{1, 40, 120, 150, 230, 290, 450, 900};
      closer = 0;
      off_grid = 0;
      late_errors = 0;
      core_armed = 1'b1;
      for (int k = 0; k < 16; k++) begin
        into = k < 8 ? 16 : 100;
        hold = holds[k % 8];
        start_before = last_start;
        wait (last_start != start_before);
        start_before = last_start;
        repeat (into) @(posedge tx_sclk);
        #0.7 tx_rst = 1'b1;
        repeat (hold) @(posedge tx_sclk);
        #1.0 tx_rst = 1'b0;
        release_at = release_cycle;
        wait (last_start != start_before);
        gap = last_start - start_before;
        expected = release_at + 18 - start_before > FRAME_TX ? release_at + 18 - start_before : FRAME_TX;
        if (gap < FRAME_TX) closer++;
        if (expected == FRAME_TX && gap != FRAME_TX) off_grid++;
        if (expected != FRAME_TX && gap != expected) late_errors++;
        $display("reset %0d cycles into a frame, held %0d cycles: next start %0d cycles after the last, %0d expected",
                 into, hold, gap, expected);
        repeat (FRAME_TX + 40) @(posedge tx_sclk);
      end
      core_armed = 1'b0;
      check($sformatf("starts at least %0d tx cycles apart across short resets (%0d closer)", FRAME_TX, closer),
            closer == 0);
      check($sformatf("a start after an early release keeps the frame grid (%0d off it)", off_grid), off_grid == 0);
      check($sformatf("a start after a late release comes 16 cycles after it (%0d not)", late_errors),
            late_errors == 0);
      check($sformatf("core ticks at least %0d core cycles apart across short resets (%0d closer)", CORE_FRAME - 1,
                      core_short_gaps), core_short_gaps == 0);
    end

    check($sformatf("toggle enable still %0.1f ns before a tx edge (%0d edges)", SETUP, setup_hits),
          setup_hits == 0);
    check($sformatf("starts at least 16 tx cycles apart (%0d closer)", short_gaps), short_gaps == 0);
    check($sformatf("tx_frame steps by one per start (%0d errors)", number_errors), number_errors == 0);
    check($sformatf("core ticks take the tx number (%0d errors)", core_errors), core_errors == 0);
    check($sformatf("loop ticks take the tx number (%0d errors)", loop_errors), loop_errors == 0);
    check($sformatf("frames counted (%0d starts)", starts), starts > 40);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
