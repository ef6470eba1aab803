`timescale 1ns / 1ps
module tb_lvds_rx;

  localparam logic [63:0] MARKERS = 64'hF7F6_F5F4_F3F2_F1F0;
  localparam logic [31:0] FRAME_TAG = 32'hF1D0_F1D0;
  localparam int HISTORY = 64;

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("pass: %s", what);
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // CONFIGURATION
  // Pair p carries logical lane perm[p]; pair 8 is the frame lane. Skews are
  // in bit times and deliberately not multiples of a byte. Variant 1 spans
  // 150 bits, close to the 24-byte limit once the slip test adds five.
  // Variants 2 and 3 take the board's order and swaps with a straight frame
  // lane. In variant 2 no lane is skewed. In variant 3 every pair is 20 bytes
  // behind the frame lane, so a restart between the two markers leaves the
  // frame lane one frame behind the pairs.
  int ppm;
  int variant;
  int perm [9];
  int inv [9];
  int skew [9];
  int seed;

  initial begin
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 150;
    if (!$value$plusargs("variant=%d", variant)) variant = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (variant == 0) begin
      perm = '{5, 2, 7, 0, 3, 6, 1, 4, 8};
      inv  = '{0, 1, 0, 0, 1, 1, 0, 1, 1};
      skew = '{3, 17, 29, 0, 41, 12, 22, 36, 19};
    end else if (variant == 1) begin
      perm = '{7, 6, 5, 4, 3, 2, 1, 0, 8};
      inv  = '{1, 0, 0, 1, 0, 0, 1, 0, 0};
      skew = '{150, 5, 0, 97, 13, 138, 69, 31, 84};
    end else begin
      for (int p = 0; p < 8; p++) begin
        perm[p] = int'(pin_map_pkg::RX_BOARD_LANE[3*p +: 3]);
        inv[p]  = int'(pin_map_pkg::RX_BOARD_INVERT[p]);
        skew[p] = (variant == 3) ? 160 : 0;
      end
      perm[8] = 8;
      inv[8]  = 0;
      skew[8] = 0;
    end
  end

  // REFERENCE AND CORE CLOCK
  logic ref_clk = 1'b0;
  logic core_clk;
  logic pll_lock;

  always #20 ref_clk = ~ref_clk;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(6), .CLKOP_CPHASE(5)
  ) u_pll (
    .CLKI(ref_clk), .CLKFB(core_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  // LINE FRAMER MODEL
  logic        line_clk = 1'b0;
  logic [7:0]  rx_data = 8'h00;
  logic        rx_frame = 1'b0;
  logic [63:0] history [HISTORY][150];
  logic [31:0] history_id [HISTORY];
  logic [63:0] frame_words [150];
  logic [255:0] lane_bits [9];
  int          frame_id = 0;
  int          word_pos = 0;
  int          bit_pos = 0;
  int          corrupt_frames = 0;
  int          frames_sent = 0;

  function automatic logic [7:0] crc8(input logic [55:0] bytes);
    logic [7:0] c;
    c = 8'h00;
    for (int k = 0; k < 7; k++) begin
      c = c ^ bytes[8*k +: 8];
      for (int b = 0; b < 8; b++) c = c[7] ? ({c[6:0], 1'b0} ^ 8'h07) : {c[6:0], 1'b0};
    end
    return c;
  endfunction

  function automatic logic [15:0] crc16(input logic [47:0] bytes);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int k = 0; k < 6; k++) begin
      c = c ^ {bytes[8*k +: 8], 8'h00};
      for (int b = 0; b < 8; b++) c = c[15] ? ({c[14:0], 1'b0} ^ 16'h1021) : {c[14:0], 1'b0};
    end
    return c;
  endfunction

  task automatic build_frame(input int id);
    logic [63:0] wait_word;
    int fake_word;
    int fake_lane;
    wait_word = '0;
    for (int j = 0; j < 9; j++) wait_word[6*j +: 6] = 6'($urandom % 64);
    wait_word[55:54] = 2'(id % 4);
    wait_word[63:56] = crc8(wait_word[55:0]);
    frame_words[1] = wait_word;
    for (int j = 0; j < 9; j++) begin
      logic [47:0] head;
      head = {32'($urandom) & 32'hFFFF_FFF8, 4'd1, 12'($urandom % 4096)};
      frame_words[2 + 16*j] = {crc16(head), head};
      for (int w = 1; w < 16; w++) frame_words[2 + 16*j + w] = {32'($urandom), 32'($urandom)};
    end
    frame_words[3] = {FRAME_TAG, 32'(id)};
    fake_lane = $urandom % 8;
    fake_word = 4 + ($urandom % 140);
    frame_words[fake_word][8*fake_lane +: 8] = 8'h00;
    frame_words[fake_word + 1][8*fake_lane +: 8] = 8'hF0 | 8'($urandom % 8);
    for (int w = 146; w < 150; w++) frame_words[w] = '0;
    if (corrupt_frames > 0) begin
      frame_words[0] = {32'($urandom), 32'($urandom)};
      corrupt_frames--;
    end else begin
      frame_words[0] = MARKERS;
    end
    for (int w = 0; w < 150; w++) history[id % HISTORY][w] = frame_words[w];
    history_id[id % HISTORY] = 32'(id);
  endtask

  // One bit per half period of the line clock, MSB first, and the forwarded
  // clock edge half a bit later. The line clock can be stopped, and it
  // restarts on a fresh time origin.
  real bit_time;
  real line_origin;
  bit  line_stopped = 1'b0;

  initial begin : line_model
    longint bit_count;
    real    next_edge;
    bit_time = 3.333333333 / 2.0 / (1.0 + ppm * 1.0e-6);
    line_origin = 200.0;
    bit_count = 0;
    forever begin
      if (line_stopped) begin
        wait (!line_stopped);
        line_origin = $realtime + bit_time - bit_count * bit_time;
      end
      next_edge = line_origin + bit_count * bit_time;
      #(next_edge - $realtime);
      if (bit_pos == 0 && word_pos == 0) begin
        build_frame(frame_id);
        frames_sent++;
      end
      for (int l = 0; l < 8; l++) lane_bits[l] = {lane_bits[l][254:0], frame_words[word_pos][8*l + 7 - bit_pos]};
      lane_bits[8] = {lane_bits[8][254:0], word_pos == 0};
      for (int p = 0; p < 8; p++) rx_data[p] = lane_bits[perm[p]][skew[p]] ^ 1'(inv[p]);
      rx_frame = lane_bits[8][skew[8]] ^ 1'(inv[8]);
      bit_pos++;
      if (bit_pos == 8) begin
        bit_pos = 0;
        word_pos++;
        if (word_pos == 150) begin
          word_pos = 0;
          frame_id++;
        end
      end
      next_edge = next_edge + bit_time / 2.0;
      #(next_edge - $realtime);
      line_clk = ~line_clk;
      bit_count++;
    end
  end

  // RX CLOCKS
  logic rx_eclk;
  logic rx_sclk;
  logic divider_rst = 1'b1;

  ECLKSYNCB u_eclk (.ECLKI(line_clk), .STOP(1'b0), .ECLKO(rx_eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(rx_eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  // DUT
  logic        rx_rst = 1'b1;
  logic        core_rst = 1'b1;
  logic        rxw_valid;
  logic [63:0] rxw_data;
  logic [7:0]  rxw_index;
  logic        rx_locked;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  lvds_rx u_dut (
    .rx_data(rx_data), .rx_frame(rx_frame), .rx_eclk(rx_eclk), .rx_sclk(rx_sclk), .rx_rst(rx_rst),
    .rx_rst_req(rx_rst), .rx_rst_root(rx_rst),
    .core_clk(core_clk), .core_rst(core_rst),
    .rxw_valid(rxw_valid), .rxw_data(rxw_data), .rxw_index(rxw_index), .rx_locked(rx_locked),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata)
  );

  // WORD CHECKER
  // Every delivered frame must match the frame the model sent, word by
  // word, and frames must follow each other without a gap unless a
  // disruption was injected since the last complete frame.
  bit          allow_gap = 1'b1;
  bit          disrupted = 1'b0;     // errors are expected until the next relock
  int          tolerated = 0;
  bit          in_frame = 1'b0;
  int          expect_index = 0;
  int          current_id = -1;
  int          last_id = -1;
  int          frame_errors = 0;
  int          word_errors = 0;
  int          frames_checked = 0;
  int          gap_errors = 0;
  int          cut_frames = 0;
  logic [63:0] early_words [3];

  always @(posedge core_clk) begin
    if (rxw_valid) begin
      int index;
      index = int'(rxw_index);
      if (index == 0) begin
        if (in_frame) begin
          if (allow_gap || disrupted) cut_frames++;
          else begin
            gap_errors++;
            $display("checker: frame %0d cut at word %0d", current_id, expect_index);
          end
        end
        in_frame = 1'b1;
        expect_index = 1;
        current_id = -1;
        early_words[0] = rxw_data;
      end else if (!in_frame) begin
        if (disrupted) tolerated++;
        else if (word_errors++ < 10) $display("checker: word %0d outside a frame", index);
      end else if (index != expect_index) begin
        if (disrupted) tolerated++;
        else if (word_errors++ < 10) $display("checker: word %0d where %0d was due", index, expect_index);
        in_frame = 1'b0;
      end else begin
        expect_index++;
        if (index < 3) early_words[index] = rxw_data;
        if (index == 3) begin
          current_id = int'(rxw_data[30:0]);
          if (rxw_data[63:32] != FRAME_TAG || history_id[current_id % HISTORY] != rxw_data[31:0]) begin
            if (disrupted) tolerated++;
            else if (word_errors++ < 10) $display("checker: word 3 %h names no frame sent", rxw_data);
            in_frame = 1'b0;
          end else begin
            for (int w = 0; w < 3; w++) begin
              if (early_words[w] != history[current_id % HISTORY][w]) begin
                if (disrupted) tolerated++;
                else if (word_errors++ < 10) $display("checker: frame %0d word %0d is %h, sent %h", current_id, w, early_words[w],
                         history[current_id % HISTORY][w]);
              end
            end
            if (last_id >= 0 && !allow_gap && !disrupted && current_id != last_id + 1) begin
              gap_errors++;
              $display("checker: frame %0d follows frame %0d", current_id, last_id);
            end
          end
        end
        if (in_frame && index >= 3 && rxw_data != history[current_id % HISTORY][index]) begin
          if (disrupted) tolerated++;
          else if (word_errors++ < 10)
            $display("checker: frame %0d word %0d is %h, sent %h", current_id, index, rxw_data,
                     history[current_id % HISTORY][index]);
        end
        if (in_frame && index == 149) begin
          frames_checked++;
          last_id = current_id;
          if (!disrupted) allow_gap = 1'b0;
          in_frame = 1'b0;
        end
      end
    end
  end

  // REGISTER ACCESS
  localparam logic [9:0] REG_STATUS     = 10'h000;
  localparam logic [9:0] REG_LANE_MAP   = 10'h001;
  localparam logic [9:0] REG_OFFSET     = 10'h002;
  localparam logic [9:0] REG_FRAME_LANE = 10'h003;
  localparam logic [9:0] REG_FRAMES     = 10'h008;
  localparam logic [9:0] REG_BAD        = 10'h009;
  localparam logic [9:0] REG_LOSSES     = 10'h00A;
  localparam logic [9:0] REG_FL_ERRORS  = 10'h00B;
  localparam logic [9:0] REG_DROPPED    = 10'h00C;
  localparam logic [9:0] REG_CONTROL    = 10'h010;
  localparam logic [9:0] REG_SCRATCH    = 10'h011;

  // Inputs change at the falling edge, so the next rising edge is the
  // first to see them. The acknowledge must come within four cycles.
  task automatic reg_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    @(negedge rx_sclk);
    reg_req = 1'b0;
    acked = 1'b0;
    rdata = '0;
    for (int c = 0; c < 4 && !acked; c++) begin
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end else begin
        @(negedge rx_sclk);
      end
    end
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] rdata);
    bit acked;
    @(negedge rx_sclk);
    reg_access(1'b0, addr, 32'h0, rdata, acked);
    if (!acked) begin
      failed++;
      $display("FAIL: no acknowledge for read of 0x%03h", addr);
    end
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] wdata);
    bit acked;
    logic [31:0] unused;
    @(negedge rx_sclk);
    reg_access(1'b1, addr, wdata, unused, acked);
    if (!acked) begin
      failed++;
      $display("FAIL: no acknowledge for write of 0x%03h", addr);
    end
  endtask

  // HELPERS
  task automatic wait_frames(input int count);
    int target;
    target = frames_sent + count;
    wait (frames_sent >= target);
  endtask

  task automatic wait_lock(input bit level, input int frames, output bit seen);
    int target;
    target = frames_sent + frames;
    seen = 1'b0;
    while (frames_sent < target && !seen) begin
      @(posedge core_clk);
      if (rx_locked == level) seen = 1'b1;
    end
  endtask

  // The frame lane must be found straight, in its window and on word 0, which
  // with pairs of one skew means the pairs' bit offset and a skew of the
  // pairs' lag behind it, and 0x0B must not move while frames are delivered.
  int frame_lane_delay;
  int frame_lane_checks = 0;

  task automatic frame_lane_check(input string event_name, input int frames);
    logic [31:0] status;
    logic [31:0] offsets;
    logic [31:0] frame_lane;
    logic [31:0] delivered_before;
    logic [31:0] delivered;
    logic [31:0] errors;
    bit          seen;
    int          mark;
    realtime     frame_lane_at;
    realtime     pairs_at;
    mark = frames_sent;
    fork
      begin
        wait (u_dut.u_align.lane_aligned[8] === 1'b1);
        frame_lane_at = $realtime;
      end
      begin
        wait (u_dut.u_align.lane_aligned[7:0] === 8'hFF);
        pairs_at = $realtime;
      end
    join
    // Without skew a frame lane that took a false match first aligns a frame
    // after the pairs.
    if (variant == 2)
      check(frame_lane_at <= pairs_at + 100.0,
            $sformatf("%s: frame lane aligned %0.0f ns after the last pair", event_name, frame_lane_at - pairs_at));
    wait_lock(1'b1, 40, seen);
    check(seen, $sformatf("%s: frame lock within 40 frames (took %0d)", event_name, frames_sent - mark));
    disrupted = 1'b0;
    wait_frames(2);
    reg_read(REG_FRAMES, delivered_before);
    wait_frames(frames);
    reg_read(REG_FRAMES, delivered);
    reg_read(REG_FL_ERRORS, errors);
    reg_read(REG_STATUS, status);
    reg_read(REG_OFFSET, offsets);
    reg_read(REG_FRAME_LANE, frame_lane);
    check(delivered - delivered_before >= 32'(frames - 1) && errors == 0,
          $sformatf("%s: frame lane errors %0d after %0d frames delivered, %0d of them in the last %0d frames",
                    event_name, errors, delivered, delivered - delivered_before, frames));
    check(status[0] && status[2] && !status[3] && status[4],
          $sformatf("%s: status 0x%08h shows lock and the frame lane found, straight and in window",
                    event_name, status));
    check(int'(frame_lane[12:8]) == frame_lane_delay && frame_lane[2:0] == offsets[2:0] &&
          offsets == {8{offsets[3:0]}},
          $sformatf("%s: frame lane skew %0d at offset %0d, pairs at offsets 0x%08h, skew %0d expected",
                    event_name, frame_lane[12:8], frame_lane[2:0], offsets, frame_lane_delay));
    frame_lane_checks++;
  endtask

  // Watches for any drop of rx_locked while armed.
  bit lock_watch = 1'b0;
  int lock_drops = 0;

  always @(posedge core_clk) begin
    if (lock_watch && !rx_locked) lock_drops++;
  end

  // Counts delivered words while rx is in reset.
  int words_in_reset = 0;
  int locked_in_reset = 0;

  always @(posedge core_clk) begin
    if (rx_rst && rxw_valid) words_in_reset++;
    if (rx_rst && rx_locked) locked_in_reset++;
  end

  // SEQUENCE
  int release_words [4] = '{70, 148, 10, 0};
  int realign_bits [9]  = '{0, 4, 8, 12, 16, 20, 24, 28, 80};

  initial begin : sequence_main
    logic [31:0] value;
    logic [31:0] expect_map;
    logic [7:0]  expect_inv;
    bit          seen;
    bit          acked;
    int          frame_mark;
    int          errors_before;
    int          checked_before;

    $display("tb_lvds_rx: variant %0d, line clock offset %0d ppm", variant, ppm);
    check(crc16(48'h363534333231) == 16'h2EF4 && crc8(56'h37363534333231) == 8'h78,
          "reference CRC-16 and CRC-8 of the testbench match known check values");

    wait (pll_lock);
    repeat (4) @(posedge rx_eclk);
    divider_rst = 1'b0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk) core_rst = 1'b0;
    repeat (8) @(posedge rx_sclk);

    // Reset release with a write in the first cycle after it.
    @(negedge rx_sclk);
    rx_rst = 1'b0;
    reg_access(1'b1, REG_SCRATCH, 32'hC0DE_0001, value, acked);
    check(acked, "rx register write in the first cycle after rx reset is acknowledged");
    reg_read(REG_SCRATCH, value);
    check(value == 32'hC0DE_0001, $sformatf("rx scratch reads back 0x%08h", value));

    if (variant >= 2) begin
      frame_lane_delay = (skew[0] - skew[8]) / 8;

      // Power-up
      disrupted = 1'b1;
      frame_lane_check("power-up", 40);

      // rx resets released in the payload, in the idle words, between the
      // frame lane's marker and the pairs' and inside word 0
      foreach (release_words[n]) begin
        allow_gap = 1'b1;
        disrupted = 1'b1;
        rx_rst = 1'b1;
        #300;
        wait (word_pos == release_words[n] && bit_pos == 3);
        @(negedge rx_sclk);
        rx_rst = 1'b0;
        frame_lane_check($sformatf("rx reset released in word %0d", release_words[n]), 16);
      end

      // Realigns from word 0 to word 3 in steps of four bits, and in the
      // pairs' lag behind the frame lane
      foreach (realign_bits[n]) begin
        wait (word_pos == realign_bits[n] / 8 && bit_pos == realign_bits[n] % 8);
        allow_gap = 1'b1;
        disrupted = 1'b1;
        reg_write(REG_CONTROL, 32'h1);
        wait_lock(1'b0, 2, seen);
        check(seen, $sformatf("realign at bit %0d drops frame lock", realign_bits[n]));
        frame_lane_check($sformatf("realign at bit %0d", realign_bits[n]), 12);
      end

      check(words_in_reset == 0 && locked_in_reset == 0 && word_errors == 0 && gap_errors == 0,
            $sformatf("checker totals: %0d frames, %0d word errors, %0d gaps, %0d words in reset, %0d frame lane checks",
                      frames_checked, word_errors, gap_errors, words_in_reset, frame_lane_checks));
      $display("tb_lvds_rx: %0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Acquisition
    frame_mark = frames_sent;
    wait_lock(1'b1, 40, seen);
    check(seen, $sformatf("frame lock within 40 frames (took %0d)", frames_sent - frame_mark));
    wait_frames(20);
    check(frames_checked >= 18 && word_errors == 0 && gap_errors == 0,
          $sformatf("20 frames after lock: %0d frames checked, %0d word errors, %0d gaps",
                    frames_checked, word_errors, gap_errors));

    // Learned lane order and polarity
    expect_map = '0;
    expect_inv = '0;
    for (int p = 0; p < 8; p++) begin
      expect_map[3*p +: 3] = 3'(perm[p]);
      expect_inv[p] = 1'(inv[p]);
    end
    reg_read(REG_STATUS, value);
    check(value[0] && value[1] && value[15:8] == 8'hFF,
          $sformatf("status shows lock, deskew and all pairs found (0x%08h)", value));
    check(value[23:16] == expect_inv, $sformatf("pair polarity 0x%02h, board 0x%02h", value[23:16], expect_inv));
    check(value[2] && value[4] && value[3] == 1'(inv[8]),
          $sformatf("frame lane found in the marker window with its polarity (0x%08h)", value));
    reg_read(REG_LANE_MAP, value);
    check(value[23:0] == expect_map[23:0], $sformatf("lane map 0x%06h, board 0x%06h", value[23:0], expect_map[23:0]));
    reg_read(REG_FL_ERRORS, value);
    check(value == 0, $sformatf("no frame lane errors while locked (%0d)", value));

    // Two bad marker words keep the lock.
    errors_before = word_errors + gap_errors;
    lock_watch = 1'b1;
    corrupt_frames = 2;
    wait_frames(8);
    lock_watch = 1'b0;
    check(lock_drops == 0, "two frames without markers keep frame lock");
    check(word_errors + gap_errors == errors_before, "frames without markers are still delivered in order");
    reg_read(REG_BAD, value);
    check(value == 2, $sformatf("bad frame counter counts the two frames (%0d)", value));

    // Four bad marker words lose the lock, and it comes back.
    allow_gap = 1'b1;
    disrupted = 1'b1;
    corrupt_frames = 4;
    wait_lock(1'b0, 8, seen);
    check(seen, "four frames without markers lose frame lock");
    wait_lock(1'b1, 40, seen);
    disrupted = 1'b0;
    check(seen, "frame lock returns after the markers return");
    checked_before = frames_checked;
    errors_before = word_errors + gap_errors;
    wait_frames(10);
    check(frames_checked >= checked_before + 9 && word_errors + gap_errors == errors_before,
          "frames after relock are delivered in order");
    reg_read(REG_LOSSES, value);
    check(value == 1, $sformatf("lock loss counter is 1 (%0d)", value));

    // A lane slips by five bits.
    allow_gap = 1'b1;
    disrupted = 1'b1;
    skew[2] = skew[2] + 5;
    wait_lock(1'b0, 8, seen);
    check(seen, "a five-bit slip on one pair loses frame lock");
    wait_lock(1'b1, 40, seen);
    disrupted = 1'b0;
    check(seen, "frame lock returns at the new skew");
    checked_before = frames_checked;
    errors_before = word_errors + gap_errors;
    wait_frames(10);
    check(frames_checked >= checked_before + 9 && word_errors + gap_errors == errors_before,
          "frames after the slip are delivered in order");

    // Reset of the rx domain in the middle of a frame.
    wait (word_pos == 70);
    allow_gap = 1'b1;
    disrupted = 1'b1;
    rx_rst = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    check(!rx_locked, "rx_locked is low one core cycle after rx reset asserts");
    #300;
    @(negedge rx_sclk);
    rx_rst = 1'b0;
    reg_access(1'b0, REG_STATUS, 32'h0, value, acked);
    check(acked && value[0] == 1'b0, "rx register read in the first cycle after a reset mid-frame");
    check(words_in_reset == 0 && locked_in_reset == 0,
          $sformatf("nothing delivered and no lock shown in reset (%0d words)", words_in_reset));
    reg_read(REG_FRAMES, value);
    check(value < 2, $sformatf("frame counter restarts with the reset (%0d)", value));
    wait_lock(1'b1, 40, seen);
    disrupted = 1'b0;
    check(seen, "frame lock returns after rx reset");
    checked_before = frames_checked;
    errors_before = word_errors + gap_errors;
    wait_frames(10);
    check(frames_checked >= checked_before + 9 && word_errors + gap_errors == errors_before,
          "frames after rx reset are delivered in order");

    // Ingress clock loss. With rx_sclk stopped the rx logic holds its lock
    // state, and the clock monitor's rx reset alone must clear rx_locked.
    wait (word_pos == 40);
    allow_gap = 1'b1;
    disrupted = 1'b1;
    line_stopped = 1'b1;
    #2000;
    check(rx_locked, "rx_locked stays up with the ingress clock stopped and no reset");
    rx_rst = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    check(!rx_locked && !rxw_valid, "rx_locked falls one core cycle after rx reset asserts with the ingress clock stopped");
    #2000;
    check(!rx_locked, "rx_locked stays low while rx is in reset without a clock");
    line_stopped = 1'b0;
    repeat (8) @(posedge rx_sclk);
    @(negedge rx_sclk);
    rx_rst = 1'b0;
    wait_lock(1'b1, 40, seen);
    disrupted = 1'b0;
    check(seen, "frame lock returns after the ingress clock comes back");
    checked_before = frames_checked;
    errors_before = word_errors + gap_errors;
    wait_frames(10);
    check(frames_checked >= checked_before + 9 && word_errors + gap_errors == errors_before,
          "frames after the clock loss are delivered in order");
    check(words_in_reset == 0 && locked_in_reset == 0,
          $sformatf("nothing delivered and no lock shown in either rx reset (%0d words, %0d cycles locked)",
                    words_in_reset, locked_in_reset));

    // Totals
    reg_read(REG_DROPPED, value);
    check(value == 0, $sformatf("no frame dropped at the core FIFO (%0d)", value));
    reg_read(REG_FRAMES, value);
    check(value >= 9, $sformatf("frame counter counts delivered frames (%0d)", value));
    check(word_errors == 0 && gap_errors == 0,
          $sformatf("checker totals: %0d frames, %0d word errors, %0d gaps, %0d frames cut and %0d words bad inside disruptions",
                    frames_checked, word_errors, gap_errors, cut_frames, tolerated));

    $display("tb_lvds_rx: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin : watchdog
    #2ms;
    $display("FAIL: tb_lvds_rx time-out");
    failed++;
    $display("tb_lvds_rx: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
