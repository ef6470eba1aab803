// Self-checking testbench of service_counters under full load and under an unbroken run on one input.
`timescale 1ns / 1ps
module tb_counters #(
  // Cycles from the COUNTER_SELECT request to a COUNTER_STATUS request that
  // must read 0
  parameter int READ_BOUND = 6
);
  import fgotn_pkg::*;

  localparam logic [9:0] A_SELECT = 10'h000;
  localparam logic [9:0] A_DATA   = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;

  always #5 core_clk = ~core_clk;

  // DUT
  logic [7:0]  cnt_valid = '0;
  logic [71:0] cnt_service = '0;
  logic [23:0] cnt_id = '0;
  logic [63:0] cnt_amount = '0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  service_counters dut (
    .core_clk, .core_rst, .cnt_valid, .cnt_service, .cnt_id, .cnt_amount,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

  // EVENT SOURCE
  // Inputs 0 to 3 carry the timestamper ids, 4 to 7 replaced bytes.
  logic [31:0] expected [SERVICES*8];
  bit          events_on = 1'b0;
  int          events_sent = 0;

  // One input alone, every event on one counter
  localparam int RUN_INPUT = 0;
  bit          run_on = 1'b0;
  logic [8:0]  run_service = '0;
  logic [2:0]  run_id = '0;
  int          run_sent = 0;

  // Count of the run's counter after each edge, and the edges at which the
  // DUT took the last select and status requests
  localparam int HISTORY = 1 << 16;
  logic [31:0] run_history [HISTORY];
  int          edge_number = 0;
  int          select_edge = 0;
  int          status_edge = 0;
  int          idle_edge = 0;                 // first edge of the run's input without an event

  initial for (int i = 0; i < SERVICES*8; i++) expected[i] = '0;

  // The reference counts an event at the edge where the DUT samples it.
  logic [7:0]  last_valid = '0;
  logic [71:0] last_service;
  logic [23:0] last_id;
  logic [63:0] last_amount;
  bit          last_run = 1'b0;

  always @(posedge core_clk) begin
    logic [8:0] service;
    logic [2:0] id;
    logic [7:0] amount;
    for (int k = 0; k < 8; k++) begin
      if (last_valid[k]) begin
        expected[{last_service[9*k +: 9], last_id[3*k +: 3]}] += 32'(last_amount[8*k +: 8]);
        events_sent++;
        if (k == RUN_INPUT && last_run) run_sent++;
      end
    end
    edge_number++;
    run_history[edge_number % HISTORY] = expected[{run_service, run_id}];
    if (reg_req && reg_we && reg_addr == A_SELECT) select_edge = edge_number;
    if (reg_req && !reg_we && reg_addr == A_STATUS) status_edge = edge_number;
    if (run_on) idle_edge = 0;
    else if (idle_edge == 0 && !cnt_valid[RUN_INPUT]) idle_edge = edge_number;

    for (int k = 0; k < 8; k++) begin
      service = {2'(k % 4), 7'($urandom_range(0, 127))};
      id      = (k >= 4) ? 3'd5 : 3'($urandom_range(0, 5));
      if (k < 4 && id == 3'd5) id = 3'd6;
      amount  = 8'($urandom_range(0, 255));
      if (run_on && k == RUN_INPUT) begin
        service = run_service;
        id      = run_id;
        amount  = 8'($urandom_range(1, 255));
      end
      last_valid[k]          = events_on || (run_on && k == RUN_INPUT);
      if (k == RUN_INPUT) last_run = run_on;
      last_service[9*k +: 9] = service;
      last_id[3*k +: 3]      = id;
      last_amount[8*k +: 8]  = amount;
    end
    cnt_valid   <= last_valid;
    cnt_service <= last_service;
    cnt_id      <= last_id;
    cnt_amount  <= last_amount;
  end

  // PORT
  task automatic access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    @(posedge core_clk);
    reg_req <= 1'b0;
    @(posedge core_clk);
    if (!reg_ack) check(1'b0, "acknowledge one cycle after the request");
    rdata = reg_rdata;
  endtask

  // A read with the status request placed READ_BOUND cycles after the
  // select request. The value must lie between the counts at the two.
  task automatic bounded_read(input logic [8:0] service, input logic [2:0] id, output bit in_time,
                              output bit in_range);
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    low = expected[{service, id}];
    access(1'b1, A_SELECT, {13'd0, id, 7'd0, service}, data);
    repeat (READ_BOUND - 2) @(posedge core_clk);
    access(1'b0, A_STATUS, 32'd0, data);
    in_time = data[0] == 1'b0;
    for (int poll = 0; poll < 2000 && data[0]; poll++) access(1'b0, A_STATUS, 32'd0, data);
    if (data[0]) begin
      in_range = 1'b0;
      return;
    end
    high = expected[{service, id}];
    access(1'b0, A_DATA, 32'd0, data);
    in_range = data - low <= high - low;
  endtask

  // Every counter read once with the events stopped
  task automatic check_every_counter(input string after);
    int          errors;
    logic [31:0] value;
    errors = 0;
    for (int s = 0; s < SERVICES; s++)
      for (int id = 0; id < 7; id++) begin
        access(1'b1, A_SELECT, {13'd0, 3'(id), 7'd0, 9'(s)}, value);
        do access(1'b0, A_STATUS, 32'd0, value); while (value[0]);
        access(1'b0, A_DATA, 32'd0, value);
        if (value != expected[{9'(s), 3'(id)}]) begin
          errors++;
          if (errors < 5) $display("counter %0d/%0d = %0d, want %0d", s, id, value, expected[{9'(s), 3'(id)}]);
        end
      end
    check(errors == 0, $sformatf("every counter exact after %0s, %0d events in all: %0d wrong",
                                 after, events_sent, errors));
  endtask

  // UNBROKEN RUN
  // Input 0 takes an event in every cycle while the reads of one of its
  // counters follow each other without a gap. Each read displaces one event
  // into the input's queue, and the queue cannot drain before the run ends,
  // so the run outlasts the queue. A read that is still running after
  // STALL_CYCLES ends the run, because nothing else lets it finish.
  localparam int RUN_READS    = 48;
  localparam int STALL_CYCLES = 2000;

  // The specification's bound: 6 cycles from the select while the input's
  // queue has room, and from the input's first cycle without an event once
  // 31 earlier reads of one run have filled it. A read goes ahead of the
  // events waiting in the queue, one for each earlier read of the run.
  // +strict applies the bound from the select and at most one queued event,
  // which the design does not hold (a listed miss).
  localparam int QUEUE_READS = 31;
  localparam int MAX_AMOUNT  = 255;

  task automatic unbroken_run();
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] slack;
    int          start;
    int          late;
    int          late_idle;
    int          stalled;
    int          wrong;
    int          done;
    int          latency;
    int          worst;
    int          first_late;
    int          run_value;
    int          run_expected;
    bit          strict;

    strict      = $test$plusargs("strict");
    run_service = 9'd37;
    run_id      = 3'd0;
    run_on      = 1'b1;
    repeat (20) @(posedge core_clk);

    late       = 0;
    late_idle  = 0;
    stalled    = 0;
    wrong      = 0;
    done       = 0;
    worst      = 0;
    first_late = 0;
    for (int r = 1; r <= RUN_READS && run_on; r++) begin
      access(1'b1, A_SELECT, {13'd0, run_id, 7'd0, run_service}, data);
      start = select_edge;
      repeat (READ_BOUND - 2) @(posedge core_clk);
      access(1'b0, A_STATUS, 32'd0, data);
      if (data[0] && (strict || r <= QUEUE_READS)) begin
        late++;
        if (first_late == 0) first_late = r;
      end
      while (data[0] && status_edge - start < STALL_CYCLES) access(1'b0, A_STATUS, 32'd0, data);
      if (data[0]) begin
        // End the run; the read must then finish within the bound of the
        // first cycle without an event
        stalled = r;
        run_on = 1'b0;
        for (int poll = 0; poll < 1000 && data[0]; poll++) access(1'b0, A_STATUS, 32'd0, data);
        if (data[0]) begin
          check(1'b0, $sformatf("read %0d of the run never completes", r));
          break;
        end
        $display("read %0d done by status edge %0d, %0d edges after the input's first idle edge", r,
                 status_edge, status_edge - idle_edge);
        if (status_edge - idle_edge > READ_BOUND) late_idle++;
      end
      latency = status_edge - start;
      if (latency > worst) worst = latency;

      // The value holds every event sampled before the select edge except
      // those still waiting in the queue, and none after the status edge.
      low   = run_history[(start - 1) % HISTORY];
      high  = run_history[status_edge % HISTORY];
      slack = strict ? 32'(MAX_AMOUNT) : 32'((r - 1) * MAX_AMOUNT);
      access(1'b0, A_DATA, 32'd0, data);
      if (data > high || data + slack < low) begin
        wrong++;
        if (wrong < 4)
          $display("read %0d of the run = %0d, want %0d to %0d (short by %0d)", r, data, low, high,
                   int'(low - data));
      end
      done = r;
    end
    run_on = 1'b0;
    repeat (100) @(posedge core_clk);

    $display("unbroken run: %0d events on input %0d, %0d reads, first late read %0d, worst status edge %0d cycles after the select%s",
             run_sent, RUN_INPUT, done, first_late, worst, strict ? ", strict" : "");
    check(late == 0, $sformatf("%0d of %0d reads through an unbroken run not done %0d cycles after the select%s",
                               late, done, READ_BOUND, strict ? "" : " with room in the queue"));
    check(late_idle == 0, $sformatf("read %0d not done %0d cycles after the first cycle without an event",
                                    stalled, READ_BOUND));
    if (strict)
      check(stalled == 0, $sformatf("read %0d held until the run ended, more than %0d cycles", stalled, STALL_CYCLES));
    else
      check(stalled == 0 || stalled > QUEUE_READS,
            $sformatf("read %0d waited for the end of the run with room in the queue", stalled));
    check(wrong == 0, $sformatf("%0d of %0d reads through an unbroken run ahead of more queued events than allowed",
                                wrong, done));

    access(1'b1, A_SELECT, {13'd0, run_id, 7'd0, run_service}, data);
    do access(1'b0, A_STATUS, 32'd0, data); while (data[0]);
    access(1'b0, A_DATA, 32'd0, data);
    run_value    = int'(data);
    run_expected = int'(expected[{run_service, run_id}]);
    check(run_value == run_expected, $sformatf("run counter %0d after %0d events, want %0d",
                                               run_value, run_sent, run_expected));
  endtask

  int late;
  int wrong;
  bit in_time;
  bit in_range;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    repeat (4) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (4) @(posedge core_clk);

    // Every input busy in every cycle, reads back to back
    events_on = 1'b1;
    repeat (200) @(posedge core_clk);
    late = 0;
    wrong = 0;
    for (int r = 0; r < 24; r++) begin
      logic [8:0] service;
      logic [2:0] id;
      service = 9'($urandom_range(0, 511));
      id      = 3'($urandom_range(0, 6));
      bounded_read(service, id, in_time, in_range);
      if (!in_time) late++;
      if (!in_range) wrong++;
    end
    check(late == 0, $sformatf("%0d of 24 reads under full load not done %0d cycles after the select",
                               late, READ_BOUND));
    check(wrong == 0, $sformatf("%0d of 24 reads under full load outside the counts at select and done", wrong));

    // Reads spaced as the host port spaces them, through a longer busy run
    late = 0;
    for (int r = 0; r < 30; r++) begin
      repeat (1600) @(posedge core_clk);
      bounded_read(9'($urandom_range(0, 511)), 3'($urandom_range(0, 6)), in_time, in_range);
      if (!in_time) late++;
    end
    check(late == 0, $sformatf("%0d of 30 spaced reads under full load late", late));

    // No event lost
    events_on = 1'b0;
    repeat (200) @(posedge core_clk);
    check_every_counter("full load");

    // Unbroken run on one input, reads back to back
    unbroken_run();
    check_every_counter("the unbroken run");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL: time-out of the testbench");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
