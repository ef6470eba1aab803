// Top-level access in the first cycle after a reset of one clock domain alone.
`timescale 1ns / 1ps

// DESIGN NAMES
// Every hierarchical name of converter_top that the testbench uses.
`define RX_CLK         dut.rx_sclk
`define CORE_CLK       dut.core_clk
`define LOOP_CLK       dut.loop_clk
`define TX_CLK         dut.tx_sclk
`define CTRL_CLK       dut.ctrl_clk
`define RX_RST         dut.rx_rst
`define CORE_RST       dut.core_rst
`define CORE_HOLD      dut.delineation_hold   // every hold leaf releases in the same cycle
`define LOOP_RST       dut.loop_rst
`define LOOP_UNIT_RST  dut.g_group[0].loop_rst   // leaf of loop_engine 0, released with LOOP_RST
`define TX_RST         dut.tx_rst
`define TX_UNIT_RST    dut.pins_tx_rst      // leaf of lvds_tx, released with TX_RST
`define CTRL_RST       dut.ctrl_rst
`define PLL_LOCKS      {dut.pll_b_lock, dut.pll_a_lock}
`define RX_LOCKED      dut.rx_locked
`define LANES_ALIGNED  dut.u_lvds_rx.u_align.lane_aligned
`define CT_VALID       dut.ct_valid
`define STORE_WRITE    dut.stw_en
`define EVENT_PUSH     {dut.g_group[3].ev_valid & dut.g_group[3].ev_ready, \
                        dut.g_group[2].ev_valid & dut.g_group[2].ev_ready, \
                        dut.g_group[1].ev_valid & dut.g_group[1].ev_ready, \
                        dut.g_group[0].ev_valid & dut.g_group[0].ev_ready}
`define HOST_REQ_VALID dut.u_host.req_valid
`define HOST_REQ_WRITE dut.u_host.req_write
`define HOST_REQ_ADDR  dut.u_host.req_addr
`define HOST_REQ_WDATA dut.u_host.req_wdata
// Register bus of domain D at the domain end of its bridge: rb_<D>_req and so on
`define BUS(D, FIELD)  dut.rb_``D``_``FIELD

module tb_first_cycle;

  import fgotn_pkg::*;

  localparam real REF_HALF  = 20.0;
  localparam real BIT_TIME  = 2000.0 / 1200.0;    // 600 Mb/s, 1200 bits per 2 us frame
  localparam real SCK_HALF  = 50.0;
  localparam real FRAME_NS  = 2000.0;
  localparam int  WATCH     = 16;                 // domain cycles watched for an acknowledge

  // HOST STATUS CODES
  localparam logic [3:0] STATUS_OK    = 4'h0;
  localparam logic [3:0] STATUS_RESET = 4'h2;

  // PINS
  logic       ref_clk = 1'b0;
  logic       rx_clk = 1'b0;
  logic       rx_frame = 1'b0;
  logic [7:0] rx_data = 8'h00;
  logic       qspi_sck = 1'b0;
  logic       qspi_cs_n = 1'b1;
  logic       host_reset_n = 1'b0;
  logic [3:0] host_io = 4'h0;
  logic       host_oe = 1'b0;
  wire  [3:0] qspi_io;
  wire        tx_clk, tx_frame, host_irq_n;
  wire  [7:0] tx_data;

  assign qspi_io = host_oe ? host_io : 4'bzzzz;

  always #(REF_HALF) ref_clk = ~ref_clk;

  converter_top dut (
    .ref_clk      (ref_clk),
    .rx_clk       (rx_clk),
    .rx_frame     (rx_frame),
    .rx_data      (rx_data),
    .tx_clk       (tx_clk),
    .tx_frame     (tx_frame),
    .tx_data      (tx_data),
    .qspi_sck     (qspi_sck),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .host_reset_n (host_reset_n),
    .host_irq_n   (host_irq_n)
  );

  // RESULTS
  int    failures = 0;
  int    checks = 0;
  string domain;
  bit    plant;

  task automatic check(input bit ok, input string what);
    checks++;
    if (ok) begin
      $display("PASS %s: %s", domain, what);
    end else begin
      failures++;
      $display("FAIL %s: %s", domain, what);
    end
  endtask

  // Checks of what became of the first-cycle transfer
  task automatic outcome(input bit ok, input string what);
    check(ok, {"outcome, ", what});
  endtask

  // LINE FRAMER
  // Every slot carries a data container with a good HEC for a CID that is
  // not in the table, so the delineation takes and counts each one.
  function automatic logic [7:0] crc8(input logic [55:0] bytes);
    logic [7:0] crc = 8'h00;
    for (int k = 0; k < 7; k++) begin
      crc ^= bytes[8*k +: 8];
      for (int b = 0; b < 8; b++) crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16(input logic [47:0] bytes);
    logic [15:0] crc = 16'hFFFF;
    for (int k = 0; k < 6; k++) begin
      crc ^= {bytes[8*k +: 8], 8'h00};
      for (int b = 0; b < 8; b++) crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [63:0] frame_word(input int frame, input int index);
    logic [63:0] word = '0;
    if (index == 0) begin
      for (int k = 0; k < 8; k++) word[8*k +: 8] = 8'hF0 | 8'(k);
    end else if (index == 1) begin
      for (int j = 0; j < 9; j++) word[6*j +: 6] = 6'd5;
      word[55:54] = 2'(frame);
      word[63:56] = crc8(word[55:0]);
    end else if (index < 146) begin
      int slot = (index - 2) / 16;
      int beat = (index - 2) % 16;
      if (beat == 0) begin
        word[11:0]  = 12'hF00 + 12'(slot);
        word[15:12] = 4'd1;
        word[47:16] = 32'(frame * 9 + slot) * 32'd120;
        word[63:48] = crc16(word[47:0]);
      end else begin
        for (int k = 0; k < 8; k++) word[8*k +: 8] = 8'(frame + slot * 16 + beat * 8 + k);
      end
    end
    return word;
  endfunction

  // The board carries logical lane RX_BOARD_LANE[3j+2:3j] on rx_data[j],
  // inverted where RX_BOARD_INVERT[j] is set.
  int          frame_number = 0;
  int          frame_bit = 0;
  logic [63:0] word_now;
  bit          restart_frame = 1'b0;

  initial begin
    int lane;
    word_now = frame_word(0, 0);
    forever begin
      #(BIT_TIME / 2);
      if (restart_frame) begin
        restart_frame = 1'b0;
        frame_number++;
        frame_bit = 0;
        word_now  = frame_word(frame_number, 0);
      end
      for (int j = 0; j < 8; j++) begin
        lane = int'(pin_map_pkg::RX_BOARD_LANE[3*j +: 3]);
        rx_data[j] = word_now[8*lane + 7 - frame_bit % 8] ^ pin_map_pkg::RX_BOARD_INVERT[j];
      end
      rx_frame = (frame_bit < 8);
      frame_bit++;
      if (frame_bit % 8 == 0) begin
        if (frame_bit == 8 * FRAME_WORDS) begin
          frame_bit = 0;
          frame_number++;
        end
        word_now = frame_word(frame_number, frame_bit / 8);
      end
      #(BIT_TIME / 2);
      rx_clk = ~rx_clk;
    end
  end

  // HOST
  // One QSPI transaction: write 0x02 or read 0x0B, address, data, status.
  task automatic qspi_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic [3:0] status);
    logic [55:0] request;
    int          nibbles;
    int          mark;
    bit          mark_seen;
    request = write ? {8'h02, address, wdata} : {8'h0B, address, 32'h0};
    nibbles = write ? 14 : 6;
    mark    = write ? 78 : 70;
    rdata   = '0;
    status  = 4'hF;
    mark_seen = 1'b0;
    qspi_cs_n = 1'b0;
    for (int rise = 0; rise < 80; rise++) begin
      if (rise < nibbles) begin
        host_oe = 1'b1;
        host_io = request[55 - 4*rise -: 4];
      end else begin
        host_oe = 1'b0;
      end
      #(SCK_HALF);
      if (rise == mark) mark_seen = (qspi_io === 4'hA);
      if (rise == mark + 1) status = mark_seen ? qspi_io : 4'hF;
      if (rise >= mark + 2) rdata = {rdata[27:0], qspi_io};
      qspi_sck = 1'b1;
      #(SCK_HALF);
      qspi_sck = 1'b0;
    end
    #(SCK_HALF);
    qspi_cs_n = 1'b1;
    #(4 * SCK_HALF);
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] wdata, output logic [3:0] status);
    logic [31:0] unused;
    qspi_access(1'b1, address, wdata, unused, status);
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] rdata, output logic [3:0] status);
    qspi_access(1'b0, address, 32'h0, rdata, status);
  endtask

  // A read that the bridge refuses while its domain comes up is repeated.
  task automatic host_read_up(input logic [15:0] address, output logic [31:0] rdata, output logic [3:0] status);
    for (int attempt = 0; attempt < 20; attempt++) begin
      host_read(address, rdata, status);
      if (status !== STATUS_RESET) break;
      #2000;
    end
  endtask

  // DOMAIN CYCLES
  // Cycles since the domain reset last fell, 1 in the first cycle after it.
  int rx_cycle = 0, core_cycle = 0, loop_cycle = 0, tx_cycle = 0, ctrl_cycle = 0;

  always @(posedge `RX_CLK)   rx_cycle   = `RX_RST    ? 0 : rx_cycle + 1;
  always @(posedge `CORE_CLK) core_cycle = `CORE_HOLD ? 0 : core_cycle + 1;
  always @(posedge `LOOP_CLK) loop_cycle = `LOOP_RST  ? 0 : loop_cycle + 1;
  always @(posedge `TX_CLK)   tx_cycle   = `TX_RST    ? 0 : tx_cycle + 1;
  always @(posedge `CTRL_CLK) ctrl_cycle = `CTRL_RST  ? 0 : ctrl_cycle + 1;

  function automatic logic [4:0] resets();
    return {`CTRL_RST, `TX_RST, `LOOP_RST, `CORE_RST, `RX_RST};
  endfunction

  // REGISTER BUS DRIVE
  // The bridge's own domain end leaves reset three cycles after its domain
  // and then waits to see the request low, so it can never present a
  // request in the domain's first cycle. The testbench drives the bus in
  // its place, with a one-cycle pulse as units.rst defines it, and holds
  // the other fields until the watch ends as the bridge would.
`define BUS_TASKS(D, CLK) \
  task automatic D``_drive(input bit we, input logic [5:0] unit, input logic [9:0] address, \
                           input logic [31:0] wdata); \
    force `BUS(D, we) = we; \
    force `BUS(D, unit) = unit; \
    force `BUS(D, addr) = address; \
    force `BUS(D, wdata) = wdata; \
    force `BUS(D, req) = 1'b1; \
    @(posedge CLK); \
    #0.05; \
    force `BUS(D, req) = 1'b0; \
  endtask \
  task automatic D``_release(); \
    release `BUS(D, req); \
    release `BUS(D, we); \
    release `BUS(D, unit); \
    release `BUS(D, addr); \
    release `BUS(D, wdata); \
  endtask \
  task automatic D``_watch(output int acks, output int latency, output logic [31:0] rdata); \
    acks = 0; \
    latency = 0; \
    rdata = 'x; \
    for (int k = 1; k <= WATCH; k++) begin \
      if (`BUS(D, ack) === 1'b1) begin \
        acks++; \
        if (latency == 0) begin \
          latency = k; \
          rdata = `BUS(D, rdata); \
        end \
      end \
      if (k < WATCH) begin \
        @(posedge CLK); \
        #0.05; \
      end \
    end \
  endtask

  `BUS_TASKS(rx, `RX_CLK)
  `BUS_TASKS(core, `CORE_CLK)
  `BUS_TASKS(loop, `LOOP_CLK)
  `BUS_TASKS(tx, `TX_CLK)

  // One access on domain D's bus, driven just after the release edge so that
  // the next edge samples it. The arrival cycle is the domain's cycle count
  // at that edge.
`define FIRST_ACCESS(D, CYCLE, WE, UNIT, ADDR, DATA, ACKS, LATENCY, RDATA, ARRIVAL) \
  begin \
    D``_drive(WE, UNIT, ADDR, DATA); \
    ARRIVAL = CYCLE; \
    D``_watch(ACKS, LATENCY, RDATA); \
    D``_release(); \
  end

  // A request during the reset must not be acknowledged.
`define RESET_ACCESS(D, CLK, WE, UNIT, ADDR, DATA, ACKS) \
  begin \
    int          latency_unused; \
    logic [31:0] rdata_unused; \
    @(posedge CLK); \
    #0.05; \
    D``_drive(WE, UNIT, ADDR, DATA); \
    D``_watch(ACKS, latency_unused, rdata_unused); \
    D``_release(); \
  end

  // LATE RELEASE
  // Under +plant the reset is held longer than its synchronizer holds it, so
  // the access arrives while the logic is still in reset. The force ends
  // just after a domain clock edge, which is a legal synchronous release.
`define HOLD_RESET(RST, CLK, CYCLES) \
  if (plant) begin \
    force RST = 1'b1; \
    fork \
      begin \
        repeat (CYCLES) @(posedge CLK); \
        #0.02; \
        release RST; \
      end \
    join_none \
  end

  // POWER-UP
  task automatic power_up();
    host_reset_n = 1'b0;
    #1000;
    host_reset_n = 1'b1;
    fork
      wait (`PLL_LOCKS === 2'b11 && resets() === 5'b0 && `CORE_HOLD === 1'b0);
      #400000;
    join_any
    disable fork;
    if (resets() !== 5'b0 || `CORE_HOLD !== 1'b0) begin
      $display("FAIL power-up: resets %b, core hold %b at %0t ps", resets(), `CORE_HOLD, $time);
      $display("first_cycle: failed");
      $finish;
    end
    $display("power-up: every domain out of reset and the store clear done at %0.3f us", $realtime / 1000.0);
    // Traffic and the first lock before any reset
    #(12 * FRAME_NS);
  endtask

  // SOFT RESET OF ONE DOMAIN
  task automatic soft_reset(input int bit_number, input bit hold);
    logic [3:0] status;
    host_write(16'h0005, hold ? (32'd1 << bit_number) : 32'd0, status);
    check(status === STATUS_OK, $sformatf("SOFT_RESET write of 0x%02h ends with status %0d", hold ? (1 << bit_number) : 0, status));
  endtask

  task automatic alone(input logic [4:0] expected);
    check(resets() === expected, $sformatf("reset vector {ctrl, tx, loop, core, rx} is %b, %b expected", resets(), expected));
  endtask

  // Common verdict of a first-cycle register access
  task automatic judge_access(input string port, input int arrival, input int acks, input int latency);
    check(arrival == 1, $sformatf("%s: request sampled in domain cycle %0d after the release, 1 expected", port, arrival));
    outcome(acks == 1 && latency >= 1 && latency <= 4,
            $sformatf("%s: %0d acknowledge(s) in %0d cycles, first after %0d cycle(s); exactly one after 1 to 4 expected",
                      port, acks, WATCH, latency));
  endtask

  // RX
  // The line framer starts a frame at the release, so that the first four
  // bits of word 0 reach the gearboxes in the first rx cycle. A lane needs
  // its marker in three frames in a row, so it is aligned at the marker of
  // the third frame only if the first one was taken.
  bit         lane_watch = 1'b0;
  realtime    lane_origin;
  real        lane_frame [9];
  logic [8:0] lane_seen;
  real        locked_frame;

  always @(posedge `RX_CLK)
    if (lane_watch)
      for (int p = 0; p < 9; p++)
        if (!lane_seen[p] && `LANES_ALIGNED[p] === 1'b1) begin
          lane_seen[p]  = 1'b1;
          lane_frame[p] = ($realtime - lane_origin) / FRAME_NS;
        end

  always @(posedge `CORE_CLK)
    if (lane_watch && locked_frame < 0.0 && `RX_LOCKED === 1'b1) locked_frame = ($realtime - lane_origin) / FRAME_NS;

  task automatic test_rx();
    logic [3:0]  status;
    logic [31:0] rdata;
    int          acks, latency, arrival;
    realtime     release_time;
    logic [8:0]  late;
    logic [31:0] pattern = 32'h5A17_00C3;

    foreach (lane_frame[p]) lane_frame[p] = -1.0;

    soft_reset(0, 1'b1);
    wait (`RX_RST === 1'b1);
    #100;
    alone(5'b00001);
    host_read(16'h1011, rdata, status);
    check(status === STATUS_RESET, $sformatf("host read of rx during its reset ends with status %0d, reset (2) expected", status));
    `RESET_ACCESS(rx, `RX_CLK, 1'b1, 6'h04, 10'h011, 32'hDEAD_0001, acks)
    check(acks == 0, $sformatf("register request during the rx reset: %0d acknowledge(s), none expected", acks));

    fork
      soft_reset(0, 1'b0);
      begin
        @(negedge `RX_RST);
        release_time = $realtime;
        restart_frame = 1'b1;
        `HOLD_RESET(`RX_RST, `RX_CLK, 1)
        lane_origin = release_time;
        lane_seen   = '0;
        locked_frame = -1.0;
        lane_watch  = 1'b1;
        `FIRST_ACCESS(rx, rx_cycle, 1'b1, 6'h04, 10'h011, pattern, acks, latency, rdata, arrival)
      end
    join
    $display("note: rx reset released at %0.3f us, frame %0d starts in the first rx cycle", release_time / 1000.0, frame_number);
    judge_access("rx register bus (lvds_rx SCRATCH write)", arrival, acks, latency);

    wait ($realtime > release_time + 8 * FRAME_NS);
    late = '0;
    for (int p = 0; p < 9; p++) begin
      late[p] = !(lane_frame[p] >= 2.0 && lane_frame[p] < 2.05);
      $display("note: pair %0d aligned in frame %0.3f after the release", p, lane_frame[p]);
    end
    outcome(late == '0, $sformatf("lanes: every pair aligned at the marker of the third frame (pairs late %b)", late));

    wait ($realtime > release_time + 12 * FRAME_NS);
    lane_watch = 1'b0;
    check(locked_frame > 0.0, $sformatf("rx_locked rises in core in frame %0.3f after the release", locked_frame));

    #(4 * FRAME_NS);
    host_read_up(16'h1011, rdata, status);
    outcome(status === STATUS_OK && rdata === pattern,
          $sformatf("lvds_rx SCRATCH reads 0x%08h status %0d, 0x%08h written in the first cycle", rdata, status, pattern));
    host_read_up(16'h1008, rdata, status);
    check(status === STATUS_OK && rdata != 0, $sformatf("lvds_rx has delivered %0d frames since the reset", rdata));
  endtask

  // CORE
  // The first cycle of the core ports is the first one after the store
  // clear, when the core hold is released.
  task automatic test_core();
    logic [3:0]  status;
    logic [31:0] rdata;
    int          acks, latency, arrival;
    int          clear_acks = 0;
    int          clear_pushes = 0;
    realtime     release_time;
    logic [11:0] pattern = 12'h5C3;
    logic [5:0]  units [12] = '{6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F,
                                6'h10, 6'h11, 6'h12, 6'h13};

    soft_reset(1, 1'b1);
    wait (`CORE_RST === 1'b1);
    #100;
    alone(5'b00010);
    host_read(16'h2000, rdata, status);
    check(status === STATUS_RESET, $sformatf("host read of core during its reset ends with status %0d, reset (2) expected", status));
    soft_reset(1, 1'b0);
    wait (`CORE_RST === 1'b0);
    check(`CORE_HOLD === 1'b1, "core hold still asserted when the core reset ends");
    $display("note: core reset released at %0.3f us, store clear running", $realtime / 1000.0);

    // During the clear: one request to every core unit, and no transfer on
    // the container, store write or event ports.
    fork
      begin
        foreach (units[u]) begin
          int unit_acks;
          `RESET_ACCESS(core, `CORE_CLK, 1'b0, units[u], 10'h000, 32'h0, unit_acks)
          if (unit_acks != 0) $display("note: unit select 0x%02h acknowledged during the store clear", units[u]);
          clear_acks += unit_acks;
        end
        `RESET_ACCESS(core, `CORE_CLK, 1'b1, 6'h08, 10'h000, 32'h0000_0ABC, acks)
        clear_acks += acks;
      end
      begin
        while (`CORE_HOLD === 1'b1) begin
          @(posedge `CORE_CLK);
          if (`CORE_HOLD === 1'b1 && (`CT_VALID === 1'b1 || `STORE_WRITE === 1'b1 || `EVENT_PUSH !== 4'b0))
            clear_pushes++;
        end
      end
    join_any

    check(clear_acks == 0, $sformatf("core register bus during the store clear: %0d acknowledge(s) from 13 requests, none expected",
                                     clear_acks));

    @(negedge `CORE_HOLD);
    release_time = $realtime;
    `HOLD_RESET(`CORE_HOLD, `CORE_CLK, 1)
    `FIRST_ACCESS(core, core_cycle, 1'b1, 6'h08, 10'h000, {20'h0, pattern}, acks, latency, rdata, arrival)
    wait fork;
    $display("note: store clear ended, core hold released at %0.3f us", release_time / 1000.0);
    check(clear_pushes == 0, $sformatf("%0d container, store write or event transfers during the store clear, none expected",
                                       clear_pushes));
    judge_access("core register bus (CID table address write)", arrival, acks, latency);

    #(4 * FRAME_NS);
    host_read_up(16'h2000, rdata, status);
    outcome(status === STATUS_OK && rdata === {20'h0, pattern},
          $sformatf("CID table address reads 0x%08h status %0d, 0x%03h written in the first cycle", rdata, status, pattern));
  endtask

  // LOOP
  task automatic test_loop();
    logic [3:0]  status;
    logic [31:0] rdata;
    int          acks, latency, arrival;
    realtime     release_time;
    logic [31:0] pattern = 32'h0003_A5F1;

    soft_reset(2, 1'b1);
    wait (`LOOP_RST === 1'b1);
    #100;
    alone(5'b00100);
    host_read(16'h500E, rdata, status);
    check(status === STATUS_RESET, $sformatf("host read of loop during its reset ends with status %0d, reset (2) expected", status));
    `RESET_ACCESS(loop, `LOOP_CLK, 1'b1, 6'h14, 10'h00E, 32'hDEAD_0003, acks)
    check(acks == 0, $sformatf("register request during the loop reset: %0d acknowledge(s), none expected", acks));

    fork
      soft_reset(2, 1'b0);
      begin
        @(negedge `LOOP_RST);
        release_time = $realtime;
        `HOLD_RESET(`LOOP_UNIT_RST, `LOOP_CLK, 1)
        `FIRST_ACCESS(loop, loop_cycle, 1'b1, 6'h14, 10'h00E, pattern, acks, latency, rdata, arrival)
      end
    join
    $display("note: loop reset released at %0.3f us", release_time / 1000.0);
    judge_access("loop register bus (loop_engine 0 Kp of profile 7 write)", arrival, acks, latency);

    #(4 * FRAME_NS);
    host_read_up(16'h500E, rdata, status);
    outcome(status === STATUS_OK && rdata === pattern,
          $sformatf("loop_engine 0 Kp of profile 7 reads 0x%08h status %0d, 0x%08h written in the first cycle",
                    rdata, status, pattern));
  endtask

  // TX
  task automatic test_tx();
    logic [3:0]  status;
    logic [31:0] rdata;
    int          acks, latency, arrival;
    realtime     release_time;
    logic [31:0] pattern = 32'hC0DE_7A11;

    soft_reset(3, 1'b1);
    wait (`TX_RST === 1'b1);
    #100;
    alone(5'b01000);
    host_read(16'h7011, rdata, status);
    check(status === STATUS_RESET, $sformatf("host read of tx during its reset ends with status %0d, reset (2) expected", status));
    `RESET_ACCESS(tx, `TX_CLK, 1'b1, 6'h1C, 10'h011, 32'hDEAD_0004, acks)
    check(acks == 0, $sformatf("register request during the tx reset: %0d acknowledge(s), none expected", acks));

    fork
      soft_reset(3, 1'b0);
      begin
        @(negedge `TX_RST);
        release_time = $realtime;
        `HOLD_RESET(`TX_UNIT_RST, `TX_CLK, 1)
        `FIRST_ACCESS(tx, tx_cycle, 1'b1, 6'h1C, 10'h011, pattern, acks, latency, rdata, arrival)
      end
    join
    $display("note: tx reset released at %0.3f us", release_time / 1000.0);
    judge_access("tx register bus (lvds_tx SCRATCH write)", arrival, acks, latency);

    #(4 * FRAME_NS);
    host_read_up(16'h7011, rdata, status);
    outcome(status === STATUS_OK && rdata === pattern,
          $sformatf("lvds_tx SCRATCH reads 0x%08h status %0d, 0x%08h written in the first cycle", rdata, status, pattern));
  endtask

  // CTRL
  // SOFT_RESET bit 4 resets ctrl alone, after CS_N rises. The next
  // transaction pulls CS_N low just after the release edge, so the pin
  // synchronizer samples it in the first ctrl cycle, and its first SCK rise
  // follows half an SCK period later.
  int          host_requests = 0;
  logic [15:0] host_address;
  logic [31:0] host_wdata;
  bit          host_was_write;

  always @(posedge `CTRL_CLK)
    if (`CTRL_RST === 1'b0 && `HOST_REQ_VALID === 1'b1) begin
      host_requests++;
      host_address   = `HOST_REQ_ADDR;
      host_wdata     = `HOST_REQ_WDATA;
      host_was_write = `HOST_REQ_WRITE;
    end

  task automatic test_ctrl();
    logic [3:0]  status;
    logic [31:0] rdata;
    realtime     release_time;
    int          arrival;
    int          requests;
    logic [31:0] pattern = 32'h600D_C7A1;
    logic [3:0]  write_status;

    host_write(16'h0007, 32'h0BAD_0005, status);
    check(status === STATUS_OK, $sformatf("SCRATCH write before the reset ends with status %0d", status));
    host_write(16'h0005, 32'h10, status);
    check(status === STATUS_OK, $sformatf("SOFT_RESET write of 0x10 ends with status %0d", status));
    wait (`CTRL_RST === 1'b1);
    #100;
    alone(5'b10000);

    @(negedge `CTRL_RST);
    release_time = $realtime;
    `HOLD_RESET(`CTRL_RST, `CTRL_CLK, 6)
    #0.05;
    requests = host_requests;
    fork
      host_write(16'h0007, pattern, write_status);
      begin
        @(posedge `CTRL_CLK);
        #0.05;
        arrival = qspi_cs_n === 1'b0 ? ctrl_cycle : -1;
      end
    join
    $display("note: ctrl reset released at %0.3f us, CS_N low 50 ps after it", release_time / 1000.0);
    check(arrival == 1, $sformatf("QSPI: CS_N low at the pin synchronizer in ctrl cycle %0d after the release, 1 expected",
                                  arrival));
    outcome(write_status === STATUS_OK, $sformatf("QSPI: SCRATCH write from the first cycle ends with status %0d", write_status));
    outcome(host_requests - requests == 1 && host_was_write && host_address === 16'h0007 && host_wdata === pattern,
          $sformatf("QSPI: %0d access(es) issued, last %s of 0x%04h data 0x%08h; one write of 0x%08h to 0x0007 expected",
                    host_requests - requests, host_was_write ? "write" : "read", host_address, host_wdata, pattern));
    host_read(16'h0007, rdata, status);
    outcome(status === STATUS_OK && rdata === pattern,
          $sformatf("SCRATCH reads 0x%08h status %0d, 0x%08h written from the first cycle", rdata, status, pattern));
    host_read(16'h0005, rdata, status);
    check(status === STATUS_OK && rdata === 32'h0, $sformatf("SOFT_RESET reads 0x%02h after the ctrl reset", rdata));
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("domain=%s", domain)) domain = "";
    plant = $test$plusargs("plant");
    if (!(domain inside {"rx", "core", "loop", "tx", "ctrl"})) begin
      $display("first_cycle: no domain given, +domain=rx|core|loop|tx|ctrl expected");
      $display("first_cycle: failed");
      $finish;
    end
    if (plant) $display("note: planted late release, the %s reset is held past the access", domain);

    power_up();
    case (domain)
      "rx":   test_rx();
      "core": test_core();
      "loop": test_loop();
      "tx":   test_tx();
      "ctrl": test_ctrl();
      default: ;
    endcase

    $display("first_cycle %s: %0d checks, %0d failed", domain, checks, failures);
    if (failures == 0 && checks > 0) $display("first_cycle: passed");
    else $display("first_cycle: failed");
    $finish;
  end

  // TIME LIMIT
  initial begin
    #2000000;
    $display("FAIL %s: time limit of 2 ms simulated reached", domain);
    $display("first_cycle: failed");
    $finish;
  end

endmodule
