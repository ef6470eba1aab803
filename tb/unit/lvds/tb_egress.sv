`timescale 1ns / 1ps
module tb_egress;

  localparam logic [23:0] BOARD_MAP = pin_map_pkg::LANE_MAP;
  localparam logic [7:0]  BOARD_INVERT = pin_map_pkg::LANE_INVERT;
  localparam bit          BOARD_FRAME_INVERT = 1'b0;
  localparam logic [63:0] MARKERS = 64'hF7F6_F5F4_F3F2_F1F0;
  localparam logic [63:0] IDLE_JC = 64'h5555_5555_5555_5555;
  localparam int          SHARE_DEFAULT = 33;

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

  // CLOCKS
  // PLL A gives the 300 MHz edge clock, its quarter-period copy and the
  // core clock; PLL B gives the loop clock. Both run from the reference.
  logic ref_clk = 1'b0;
  logic eclk_pll;
  logic eclk90_pll;
  logic core_pll;
  logic loop_clk;
  logic lock_a;
  logic lock_b;

  always #20 ref_clk = ~ref_clk;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOP_CPHASE(1),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(1), .CLKOS_FPHASE(4),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(1)
  ) u_pll_a (
    .CLKI(ref_clk), .CLKFB(eclk_pll), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
    .CLKOP(eclk_pll), .CLKOS(eclk90_pll), .CLKOS2(core_pll), .CLKOS3(), .LOCK(lock_a),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(16), .CLKOP_DIV(8), .CLKOP_CPHASE(7)
  ) u_pll_b (
    .CLKI(ref_clk), .CLKFB(loop_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(loop_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_b),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  logic tx_eclk;
  logic tx_eclk90;
  logic tx_sclk;
  logic divider_rst = 1'b1;

  ECLKSYNCB u_eclk (.ECLKI(eclk_pll), .STOP(1'b0), .ECLKO(tx_eclk));
  ECLKSYNCB u_eclk90 (.ECLKI(eclk90_pll), .STOP(1'b0), .ECLKO(tx_eclk90));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(tx_eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

  // The core clock can be stopped to starve the tx FIFO.
  logic core_gate = 1'b1;
  logic core_gate_now = 1'b1;
  logic core_clk;

  always @(negedge core_pll) core_gate_now <= core_gate;
  assign core_clk = core_pll & core_gate_now;

  // DUT
  // The resets rise at 1 ps, so that every flop with an asynchronous reset
  // sees the edge and none keeps its random start value until a clock.
  // tx_hard stands for the board reset and a loss of PLL A lock, which act
  // at once. SOFT_RESET bit 3 goes through lvds_tx, and the tx request, root
  // and leaf are built as in clock_reset and converter_top.
  logic         tx_hard = 1'b0;
  logic         soft_rst_tx = 1'b0;
  logic         tx_soft_rst;
  logic         tx_rst_req;
  logic         tx_rst_root;
  logic         tx_rst;
  logic         core_rst = 1'b0;
  logic         loop_rst = 1'b0;

  initial begin
    #1ps;
    tx_hard  = 1'b1;
    core_rst = 1'b1;
    loop_rst = 1'b1;
  end

  assign tx_rst_req = tx_hard | tx_soft_rst;

  reset_sync #(.STAGES(2)) u_tx_root (.clk(tx_sclk), .rst_in(tx_rst_req), .rst_out(tx_rst_root));
  reset_leaf u_tx_leaf (.clk(tx_sclk), .rst_in(tx_rst_req), .root(tx_rst_root), .rst_out(tx_rst));
  logic         tx_frame_start;
  logic [15:0]  tx_frame;
  logic         core_tick;
  logic [15:0]  core_frame;
  logic         loop_tick;
  logic [15:0]  loop_frame;
  logic [31:0]  fr_addr;
  logic [3:0]   fr_buf;
  logic [255:0] fr_data;
  logic [27:0]  desc_index;
  logic [63:0]  desc_data;
  logic [27:0]  bsum;
  logic         store_ready = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_op = '0;
  logic [8:0]   cmd_service = '0;
  logic [31:0]  cmd_fnom = '0;
  logic [2:0]   cmd_profile = '0;
  logic [15:0]  cmd_frame = '0;
  logic         creg_req = 1'b0;
  logic         creg_we = 1'b0;
  logic [9:0]   creg_addr = '0;
  logic [31:0]  creg_wdata = '0;
  logic         creg_ack;
  logic [31:0]  creg_rdata;
  logic         treg_req = 1'b0;
  logic         treg_we = 1'b0;
  logic [9:0]   treg_addr = '0;
  logic [31:0]  treg_wdata = '0;
  logic         treg_ack;
  logic [31:0]  treg_rdata;
  logic         txw_start;
  logic [63:0]  txw_data;
  logic [7:0]   tx_data;
  logic         tx_frame_pin;
  logic         tx_clk_out;

  frame_timer u_timer (
    .tx_sclk(tx_sclk), .tx_rst(tx_rst), .core_clk(core_clk), .core_rst(core_rst),
    .loop_clk(loop_clk), .loop_rst(loop_rst),
    .tx_frame_start(tx_frame_start), .tx_frame(tx_frame),
    .core_tick(core_tick), .core_frame(core_frame), .loop_tick(loop_tick), .loop_frame(loop_frame)
  );

  egress_framer u_framer (
    .core_clk(core_clk), .core_rst(core_rst), .core_tick(core_tick), .core_frame(core_frame),
    .fr_addr(fr_addr), .fr_buf(fr_buf), .fr_data(fr_data),
    .desc_index(desc_index), .desc_data(desc_data), .bsum(bsum), .store_ready(store_ready),
    .cmd_c_valid(cmd_valid), .cmd_c_op(cmd_op), .cmd_c_service(cmd_service),
    .cmd_c_fnom(cmd_fnom), .cmd_c_profile(cmd_profile), .cmd_c_frame(cmd_frame),
    .reg_req(creg_req), .reg_we(creg_we), .reg_addr(creg_addr), .reg_wdata(creg_wdata),
    .reg_ack(creg_ack), .reg_rdata(creg_rdata),
    .tx_clk(tx_sclk), .tx_rst(tx_rst), .tx_frame_start(tx_frame_start), .tx_frame(tx_frame),
    .txw_data(txw_data), .txw_start(txw_start)
  );

  // The board mapping comes from the defaults, as in the top level.
  lvds_tx u_tx (
    .tx_eclk(tx_eclk), .tx_eclk90(tx_eclk90), .tx_sclk(tx_sclk), .tx_rst(tx_rst), .tx_rst_req(tx_rst_req),
    .tx_rst_root(tx_rst_root), .tx_frame_start(tx_frame_start),
    .txw_data(txw_data), .txw_start(txw_start), .soft_rst_tx(soft_rst_tx), .tx_soft_rst(tx_soft_rst),
    .tx_data(tx_data), .tx_frame(tx_frame_pin), .tx_clk_out(tx_clk_out),
    .reg_req(treg_req), .reg_we(treg_we), .reg_addr(treg_addr), .reg_wdata(treg_wdata),
    .reg_ack(treg_ack), .reg_rdata(treg_rdata)
  );

  // STUB MAPPERS
  // Region word a of group g for frame n has a known value. A read of the
  // buffer that the mapper would be packing returns a poison word, so a
  // framer that reads late shows up as a payload mismatch. The group
  // checksum follows fr_buf two cycles late, the most the framer allows,
  // and shows the other frame's sum before that.
  function automatic logic [63:0] region_word(input int g, input logic [15:0] n, input logic [7:0] a);
    logic [31:0] h;
    h = 32'(n) * 32'h9E37_79B1 + 32'(a) * 32'h0001_9E3B + 32'(g) * 32'h0000_03D1 + 32'h1234_5677;
    return {n, 6'd0, 2'(g), a, h};
  endfunction

  function automatic logic [6:0] group_sum(input int g, input logic [15:0] n);
    logic [31:0] h;
    h = (32'(n) + 32'(g) * 32'd977) * 32'h2545_F491;
    return h[31:25];
  endfunction

  function automatic logic [15:0] desc_word(input int g, input logic [6:0] i);
    logic [15:0] h;
    h = 16'((g * 128 + int'(i)) * 7919 + 13);
    return {3'b000, h[12:0]};
  endfunction

  for (genvar g = 0; g < 4; g++) begin : g_mapper
    logic [7:0]  addr_seen;
    logic        buf_seen;
    logic [15:0] frame_seen;

    always @(posedge core_clk) begin
      addr_seen  <= fr_addr[8*g +: 8];
      buf_seen   <= fr_buf[g];
      frame_seen <= core_frame;
      fr_data[64*g +: 64] <= (buf_seen == frame_seen[0]) ? region_word(g, frame_seen, addr_seen)
                                                        : 64'hBAD0_BAD0_BAD0_BAD0;
      desc_data[16*g +: 16] <= desc_word(g, desc_index[7*g +: 7]);
      bsum[7*g +: 7] <= group_sum(g, (buf_seen == frame_seen[0]) ? frame_seen : frame_seen + 16'd1);
    end
  end

  // FRAME TIMING MONITORS
  int  tx_gap_errors = 0;
  int  core_gap_errors = 0;
  int  loop_gap_errors = 0;
  int  tx_starts = 0;
  int  core_ticks = 0;
  int  loop_ticks = 0;
  bit  timing_armed = 1'b0;
  int  tx_since = -1;
  int  core_since = -1;
  int  loop_since = -1;
  logic [15:0] last_tx_frame;
  logic [15:0] last_core_frame;
  logic [15:0] last_loop_frame;

  always @(posedge tx_sclk) begin
    if (tx_since >= 0) tx_since++;
    if (tx_frame_start) begin
      tx_starts++;
      if (timing_armed && tx_since >= 0 && (tx_since != 300 || tx_frame != last_tx_frame + 16'd1)) begin
        tx_gap_errors++;
        $display("monitor: tx frame %0d after %0d cycles", tx_frame, tx_since);
      end
      last_tx_frame = tx_frame;
      tx_since = 0;
    end
  end

  always @(posedge core_clk) begin
    if (core_since >= 0) core_since++;
    if (core_tick) begin
      core_ticks++;
      if (timing_armed && core_since >= 0 && (core_since != 200 || core_frame != last_core_frame + 16'd1)) begin
        core_gap_errors++;
        $display("monitor: core frame %0d after %0d cycles", core_frame, core_since);
      end
      last_core_frame = core_frame;
      core_since = 0;
    end
  end

  always @(posedge loop_clk) begin
    if (loop_since >= 0) loop_since++;
    if (loop_tick) begin
      loop_ticks++;
      if (timing_armed && loop_since >= 0 && (loop_since != 160 || loop_frame != last_loop_frame + 16'd1)) begin
        loop_gap_errors++;
        $display("monitor: loop frame %0d after %0d cycles", loop_frame, loop_since);
      end
      last_loop_frame = loop_frame;
      loop_since = 0;
    end
  end

  // FRAME NUMBER MONITORS
  // The tx frame number and every tick must step by one. Only a core reset
  // or a stopped core clock may skip core ticks. The tx number is watched
  // rather than the start pulse, which a tx reset can cut.
  int          tx_jumps = 0;
  int          core_jumps = 0;
  int          loop_jumps = 0;
  bit          tx_numbered = 1'b0;
  bit          core_numbered = 1'b0;
  bit          loop_numbered = 1'b0;
  bit          core_reset_gap = 1'b0;
  logic [15:0] tx_number;
  logic [15:0] core_number;
  logic [15:0] loop_number;

  always @(tx_frame) begin
    if (tx_numbered && tx_frame != tx_number + 16'd1) begin
      tx_jumps++;
      $display("monitor: tx frame %0d follows %0d", tx_frame, tx_number);
    end
    tx_numbered = 1'b1;
    tx_number = tx_frame;
  end

  always @(posedge core_pll) begin
    if (core_rst || !core_gate_now) core_reset_gap = 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_tick) begin
      if (core_numbered && !core_reset_gap && core_frame != core_number + 16'd1) begin
        core_jumps++;
        $display("monitor: core frame %0d follows %0d", core_frame, core_number);
      end
      core_numbered = 1'b1;
      core_number = core_frame;
      core_reset_gap = 1'b0;
    end
  end

  bit loop_reset_gap = 1'b0;
  int loop_ticks_in_loop_reset = 0;

  always @(posedge loop_clk) begin
    if (loop_rst) loop_reset_gap = 1'b1;
    if (loop_rst && loop_tick) loop_ticks_in_loop_reset++;
    if (loop_tick) begin
      if (loop_numbered && !loop_reset_gap && loop_frame != loop_number + 16'd1) begin
        loop_jumps++;
        $display("monitor: loop frame %0d follows %0d", loop_frame, loop_number);
      end
      loop_numbered = 1'b1;
      loop_number = loop_frame;
      loop_reset_gap = 1'b0;
    end
  end

  // SHARE MODEL
  // A command posted during core frame m is seen by the framer from frame
  // m+1 on. Shares and pending changes are kept through a core reset.
  int          model_share [4];
  bit          model_pending [4];
  int          model_next [4];
  logic [15:0] model_n0 [4];
  int          cmd_group [$];
  int          cmd_words [$];
  logic [15:0] cmd_n0 [$];
  logic [15:0] cmd_from [$];

  initial begin
    for (int g = 0; g < 4; g++) begin
      model_share[g] = SHARE_DEFAULT;
      model_pending[g] = 1'b0;
      model_next[g] = 0;
      model_n0[g] = '0;
    end
  end

  task automatic model_step(input logic [15:0] n);
    while (cmd_group.size() > 0 && $signed(n - cmd_from[0]) >= 0) begin
      model_pending[cmd_group[0]] = 1'b1;
      model_next[cmd_group[0]] = cmd_words[0];
      model_n0[cmd_group[0]] = cmd_n0[0];
      void'(cmd_group.pop_front());
      void'(cmd_words.pop_front());
      void'(cmd_n0.pop_front());
      void'(cmd_from.pop_front());
    end
    for (int g = 0; g < 4; g++) begin
      if (model_pending[g] && $signed(n - model_n0[g]) >= 0) begin
        model_share[g] = model_next[g];
        model_pending[g] = 1'b0;
      end
    end
  endtask

  function automatic logic [15:0] model_channel(input logic [15:0] n);
    int g;
    logic [15:0] distance;
    g = int'(n[1:0]);
    distance = model_n0[g] - n;
    if (model_pending[g] && distance != 0 && distance <= 16'd512)
      return {1'b1, group_sum(g, n), 8'(model_next[g])};
    return {1'b0, group_sum(g, n), 8'(model_share[g])};
  endfunction

  // RECEIVER MODEL
  // Samples every pair on both edges of the forwarded clock, finds word 0
  // where the frame lane rises and every pair shows a marker, learns the
  // lane order and polarity from the markers, and parses each frame.
  function automatic logic [15:0] crc16(input logic [47:0] bytes);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int k = 0; k < 6; k++) begin
      c = c ^ {bytes[8*k +: 8], 8'h00};
      for (int b = 0; b < 8; b++) c = c[15] ? ({c[14:0], 1'b0} ^ 16'h1021) : {c[14:0], 1'b0};
    end
    return c;
  endfunction

  logic [15:0] pin_bits [9];
  logic [63:0] words [150];
  logic [2:0]  learned_lane [8];
  logic [7:0]  learned_invert;
  bit          learned_frame_invert;
  bit          collecting = 1'b0;
  int          word_count = 0;
  int          bit_count = 0;
  bit          tolerate = 1'b1;        // bad or cut frames are expected
  bit          renumber = 1'b1;        // the next frame number may jump
  bit          have_last = 1'b0;
  logic [15:0] last_number;
  int          frames_built = 0;
  int          frames_idle = 0;        // frame-not-valid frames, well formed
  int          flag_errors = 0;        // frame-not-valid frames with anything but idle content
  int          cut_errors = 0;         // unfinished frames that are not zero after the cut
  bit          check_cuts = 1'b1;      // off while a tx reset sends raw zeros
  int          frame_kind [int];       // by frame number: 1 not valid, 2 built, 3 bad
  int          frames_bad = 0;
  int          frames_tolerated = 0;
  int          frames_cut = 0;
  int          map_errors = 0;
  int          frame_lane_errors = 0;
  int          number_errors = 0;
  int          announce_seen [4];
  int          frames_total = 0;
  logic [15:0] last_built_number;
  bit          first_armed = 1'b0;     // the next frame parsed is the first after a tx reset
  logic [15:0] first_after;

  initial for (int g = 0; g < 4; g++) announce_seen[g] = 0;

  task automatic parse_frame();
    logic [15:0] n;
    bit          crc_ok;
    bit          idle_like;
    bit          built_ok;
    int          position;
    logic [63:0] expect_word;
    string       first_error;

    n = words[1][15:0];
    crc_ok = (words[1][63:48] == crc16(words[1][47:0]));
    frames_total++;
    if (crc_ok) begin
      if (have_last && !renumber && n != last_number + 16'd1) begin
        number_errors++;
        $display("receiver: frame %0d follows %0d", n, last_number);
      end
      have_last = 1'b1;
      last_number = n;
      if (first_armed) begin
        first_after = n;
        first_armed = 1'b0;
      end
      if (!tolerate) renumber = 1'b0;
      model_step(n);
    end

    // A frame-not-valid frame must be idle apart from its markers, number
    // and CRC, whether the tx side or the framer made it.
    idle_like = crc_ok && words[1][31];
    if (idle_like) begin
      bit clean;
      clean = (words[1][47:16] == 32'h0000_8000);
      for (int w = 2; w < 150; w++) begin
        if (words[w] != ((w < 18) ? IDLE_JC : 64'h0)) clean = 1'b0;
      end
      if (!clean) begin
        flag_errors++;
        if (flag_errors < 6) $display("receiver: frame %0d has the not-valid flag and content (header %h)", n, words[1]);
      end
    end

    built_ok = crc_ok;
    first_error = "";
    if (crc_ok && !idle_like) begin
      if (words[1][31:16] != desc_word(int'(n[8:7]), n[6:0])) begin
        built_ok = 1'b0;
        first_error = $sformatf("descriptor %h", words[1][31:16]);
      end
      if (words[1][47:32] != model_channel(n)) begin
        built_ok = 1'b0;
        first_error = $sformatf("share channel %h, model %h", words[1][47:32], model_channel(n));
      end
      if (words[1][47]) announce_seen[n[1:0]]++;
      for (int g = 0; g < 4; g++) begin
        for (int a = 0; a < 4; a++) begin
          if (words[2 + 4*g + a] != region_word(g, n, 8'(a))) begin
            built_ok = 1'b0;
            first_error = $sformatf("JC word %0d", 2 + 4*g + a);
          end
        end
      end
      position = 18;
      for (int g = 0; g < 4; g++) begin
        for (int w = 0; w < model_share[g]; w++) begin
          if (position < 150) begin
            expect_word = region_word(g, n, 8'(4 + w));
            if (words[position] != expect_word) begin
              built_ok = 1'b0;
              if (first_error == "") first_error = $sformatf("word %0d is %h, segment %0d word %0d", position, words[position], g, w);
            end
            position++;
          end
        end
      end
      for (int w = position; w < 150; w++) begin
        if (words[w] != 64'h0) begin
          built_ok = 1'b0;
          if (first_error == "") first_error = $sformatf("idle word %0d is %h", w, words[w]);
        end
      end
    end

    // A frame that the core side could not finish must be the built frame
    // up to some word and zero from there on.
    if (crc_ok && !idle_like && !built_ok && check_cuts) begin
      logic [63:0] expected [150];
      int          cut;
      expected[0] = MARKERS;
      expected[1] = {crc16({model_channel(n), desc_word(int'(n[8:7]), n[6:0]), n}),
                     model_channel(n), desc_word(int'(n[8:7]), n[6:0]), n};
      for (int w = 2; w < 150; w++) expected[w] = 64'h0;
      for (int g = 0; g < 4; g++) begin
        for (int a = 0; a < 4; a++) expected[2 + 4*g + a] = region_word(g, n, 8'(a));
      end
      position = 18;
      for (int g = 0; g < 4; g++) begin
        for (int w = 0; w < model_share[g] && position < 150; w++) begin
          expected[position] = region_word(g, n, 8'(4 + w));
          position++;
        end
      end
      cut = 150;
      for (int w = 149; w >= 0; w--) if (words[w] != expected[w]) cut = w;
      for (int w = cut; w < 150; w++) begin
        if (words[w] != 64'h0 || cut < 2) begin
          cut_errors++;
          $display("receiver: frame %0d differs from word %0d on and is not zero after it (word %0d is %h)",
                   n, cut, w, words[w]);
          break;
        end
      end
    end

    if (idle_like) begin
      frames_idle++;
      frame_kind[int'(n)] = 1;
    end else if (built_ok) begin
      frames_built++;
      last_built_number = n;
      frame_kind[int'(n)] = 2;
    end else if (tolerate) begin
      frames_tolerated++;
      if (crc_ok) frame_kind[int'(n)] = 3;
    end else begin
      frames_bad++;
      if (crc_ok) frame_kind[int'(n)] = 3;
      if (frames_bad < 6) $display("receiver: frame %0d bad, crc %0d, %s", n, crc_ok, first_error);
    end
  endtask

  always @(posedge tx_clk_out or negedge tx_clk_out) begin
    bit start;
    logic [7:0] seen;
    logic [2:0] k;
    for (int p = 0; p < 8; p++) pin_bits[p] = {pin_bits[p][14:0], tx_data[p]};
    pin_bits[8] = {pin_bits[8][14:0], tx_frame_pin};

    start = (pin_bits[8] == 16'h00FF) || (pin_bits[8] == 16'hFF00);
    seen = '0;
    if (start) begin
      for (int p = 0; p < 8; p++) begin
        if (pin_bits[p][7:3] == 5'b11110)      k = pin_bits[p][2:0];
        else if (pin_bits[p][7:3] == 5'b00001) k = ~pin_bits[p][2:0];
        else begin
          start = 1'b0;
          k = 3'd0;
        end
        seen[k] = 1'b1;
      end
      if (seen != 8'hFF) start = 1'b0;
    end

    if (start) begin
      if (collecting) begin
        if (tolerate) frames_cut++;
        else begin
          frames_bad++;
          $display("receiver: frame cut after %0d words", word_count);
        end
      end
      learned_frame_invert = (pin_bits[8] == 16'hFF00);
      for (int p = 0; p < 8; p++) begin
        learned_invert[p] = (pin_bits[p][7:3] == 5'b00001);
        learned_lane[p] = learned_invert[p] ? ~pin_bits[p][2:0] : pin_bits[p][2:0];
        if (learned_lane[p] != BOARD_MAP[3*p +: 3] || learned_invert[p] != BOARD_INVERT[p]) map_errors++;
      end
      if (learned_frame_invert != BOARD_FRAME_INVERT) map_errors++;
      words[0] = '0;
      for (int p = 0; p < 8; p++) words[0][8*learned_lane[p] +: 8] = pin_bits[p][7:0] ^ {8{learned_invert[p]}};
      if (words[0] != MARKERS) map_errors++;
      collecting = 1'b1;
      word_count = 1;
      bit_count = 0;
    end else if (collecting) begin
      bit_count++;
      if (bit_count == 8) begin
        bit_count = 0;
        for (int p = 0; p < 8; p++) words[word_count][8*learned_lane[p] +: 8] = pin_bits[p][7:0] ^ {8{learned_invert[p]}};
        if ((pin_bits[8][7:0] ^ {8{learned_frame_invert}}) != 8'h00 && !tolerate) frame_lane_errors++;
        word_count++;
        if (word_count == 150) begin
          collecting = 1'b0;
          parse_frame();
        end
      end
    end
  end

  // REGISTER PORTS
  // Inputs change at the falling edge; the acknowledge must come within
  // four cycles of the request.
  task automatic core_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit acked);
    creg_req = 1'b1;
    creg_we = we;
    creg_addr = addr;
    creg_wdata = wdata;
    @(negedge core_clk);
    creg_req = 1'b0;
    acked = 1'b0;
    rdata = '0;
    for (int c = 0; c < 4 && !acked; c++) begin
      if (creg_ack) begin
        acked = 1'b1;
        rdata = creg_rdata;
      end else begin
        @(negedge core_clk);
      end
    end
  endtask

  task automatic tx_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit acked);
    treg_req = 1'b1;
    treg_we = we;
    treg_addr = addr;
    treg_wdata = wdata;
    @(negedge tx_sclk);
    treg_req = 1'b0;
    acked = 1'b0;
    rdata = '0;
    for (int c = 0; c < 4 && !acked; c++) begin
      if (treg_ack) begin
        acked = 1'b1;
        rdata = treg_rdata;
      end else begin
        @(negedge tx_sclk);
      end
    end
  endtask

  task automatic core_read(input logic [9:0] addr, output logic [31:0] rdata);
    bit acked;
    @(negedge core_clk);
    core_access(1'b0, addr, 32'h0, rdata, acked);
    if (!acked) begin
      failed++;
      $display("FAIL: no acknowledge from the framer port for 0x%03h", addr);
    end
  endtask

  task automatic tx_read(input logic [9:0] addr, output logic [31:0] rdata);
    bit acked;
    @(negedge tx_sclk);
    tx_access(1'b0, addr, 32'h0, rdata, acked);
    if (!acked) begin
      failed++;
      $display("FAIL: no acknowledge from the tx port for 0x%03h", addr);
    end
  endtask

  localparam logic [9:0] FR_FRAME   = 10'h000;
  localparam logic [9:0] FR_SHARES  = 10'h001;
  localparam logic [9:0] FR_PENDING = 10'h002;
  localparam logic [9:0] FR_NEXT3   = 10'h007;
  localparam logic [9:0] FR_BUILT   = 10'h008;
  localparam logic [9:0] FR_ABORTED = 10'h009;
  localparam logic [9:0] FR_IDLE    = 10'h00B;
  localparam logic [9:0] FR_UNDER   = 10'h00C;
  localparam logic [9:0] FR_SCRATCH = 10'h011;
  localparam logic [9:0] TX_FRAMES  = 10'h000;
  localparam logic [9:0] TX_SLIPS   = 10'h001;
  localparam logic [9:0] TX_MAP     = 10'h004;
  localparam logic [9:0] TX_SCRATCH = 10'h011;

  // HELPERS
  // Ends tx_hard and returns at the falling edge before the first tx cycle
  // out of reset.
  task automatic release_tx();
    @(negedge tx_sclk);
    tx_hard = 1'b0;
    wait (!tx_rst);
    @(negedge tx_sclk);
  endtask

  // Waits at most 3 us for the tx reset after a write of SOFT_RESET bit 3,
  // and gives the last frame parsed before it and the frame counter in it.
  task automatic await_tx_reset(input realtime written, output bit asserted,
                                output logic [15:0] last_before, output logic [15:0] held);
    fork
      wait (tx_rst);
      #3000;
    join_any
    disable fork;
    asserted = tx_rst;
    last_before = last_number;
    held = tx_frame;
    renumber = 1'b1;
    first_armed = 1'b1;
    $display("info: tx reset %0.1f ns after the write, frame counter %0d, last frame on the lanes %0d",
             $realtime - written, held, last_before);
  endtask

  // From the release of a soft tx reset: every frame on the lanes whole,
  // the frames after last_before up to held not sent, and held + 1 the first
  // tick and the first frame.
  task automatic after_tx_reset(input string what, input logic [15:0] last_before, input logic [15:0] held,
                                input int unsent, input int bad_before, input int lane_before);
    logic [15:0] resumed;
    wait (!tx_rst);
    @(posedge core_tick);
    @(negedge core_clk);
    resumed = core_frame;
    wait_frames(4);
    check(frames_bad == bad_before && frame_lane_errors == lane_before,
          $sformatf("%s: every frame on the lanes is whole (%0d bad, %0d frame lane errors)", what,
                    frames_bad - bad_before, frame_lane_errors - lane_before));
    check(held == last_before + 16'(unsent) && frame_kind.exists(int'(last_before)) && frame_kind[int'(last_before)] == 2,
          $sformatf("%s: frames up to %0d sent whole, %0d frame(s) up to %0d not sent (last frame %0d)", what,
                    held - 16'(unsent), unsent, held, last_before));
    check(!first_armed && first_after == held + 16'd1 && resumed == held + 16'd1,
          $sformatf("%s: frame %0d is the first tick and the first frame after the release (tick %0d, frame %0d)",
                    what, held + 16'd1, resumed, first_armed ? -1 : int'(first_after)));
  endtask

  task automatic wait_core_frame(input int target);
    wait (core_frame == 16'(target));
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = tx_starts + count;
    wait (tx_starts >= target);
  endtask

  // A command in the middle of a core frame, with the model told from which
  // frame on the framer sees it.
  task automatic post_command(input logic [1:0] op, input int group, input int words_now, input int n0);
    @(posedge core_tick);
    repeat (100) @(negedge core_clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_service = 9'(group);
    cmd_fnom = 32'(words_now);
    cmd_profile = 3'd2;
    cmd_frame = 16'(n0);
    if (op == 2'd3) begin
      cmd_group.push_back(group);
      cmd_words.push_back(words_now);
      cmd_n0.push_back(16'(n0));
      cmd_from.push_back(core_frame + 16'd1);
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
  endtask

  // Raises store_ready in the middle of a core frame, as the store clear
  // ends, and returns that frame.
  task automatic end_store_clear(output logic [15:0] ready_frame);
    @(posedge core_tick);
    repeat (90) @(negedge core_clk);
    store_ready = 1'b1;
    ready_frame = core_frame;
  endtask

  // Frames first+1 to last must have come out as well-formed frame-not-valid
  // frames, and last+1 as a built frame. Returns the number of misses.
  function automatic int clear_misses(input logic [15:0] first, input logic [15:0] last);
    int misses;
    misses = 0;
    for (logic [15:0] n = first + 16'd1; n != last + 16'd1; n++) begin
      if (!frame_kind.exists(int'(n)) || frame_kind[int'(n)] != 1) begin
        misses++;
        $display("receiver: frame %0d is kind %0d, not a frame-not-valid frame", n,
                 frame_kind.exists(int'(n)) ? frame_kind[int'(n)] : 0);
      end
    end
    if (!frame_kind.exists(int'(last + 16'd1)) || frame_kind[int'(last + 16'd1)] != 2) begin
      misses++;
      $display("receiver: frame %0d after the store clear is not a built frame", last + 16'd1);
    end
    return misses;
  endfunction

  // Watches the tx pins and the frame numbers of the other domains during a tx reset.
  int          pins_high_in_reset = 0;
  int          clock_edges_in_reset = 0;
  int          ticks_in_reset = 0;

  always @(posedge tx_eclk) begin
    if (tx_rst && (tx_data != 8'h00 || tx_frame_pin)) pins_high_in_reset++;
  end

  always @(posedge tx_clk_out) if (tx_rst) clock_edges_in_reset++;

  always @(posedge core_clk) if (tx_rst && core_tick) ticks_in_reset++;

  always @(posedge loop_clk) if (tx_rst && loop_tick) ticks_in_reset++;

  // MARGINS
  // Time from a frame start to the write of its word 0 into the tx FIFO,
  // and core cycles from the framer's last mapper read of a frame to the
  // next tick. Measured only in steady state.
  bit   measure = 1'b0;
  real  start_time;
  real  worst_start_write = 0.0;
  int   core_cycle = 0;
  int   last_read_cycle = -1;
  int   least_read_slack = 1000;

  always @(posedge tx_sclk) if (tx_frame_start) start_time = $realtime;

  always @(posedge core_clk) begin
    core_cycle++;
    if (u_framer.issue && u_framer.issue_word == 8'd149) last_read_cycle = core_cycle;
    if (measure && core_tick && last_read_cycle > 0 && core_cycle - last_read_cycle < least_read_slack)
      least_read_slack = core_cycle - last_read_cycle;
    if (measure && u_framer.u_fifo.wr_valid && u_framer.u_fifo.wr_ready && u_framer.u_fifo.wr_data[66] &&
        $realtime - start_time > worst_start_write)
      worst_start_write = $realtime - start_time;
  end

  // SEQUENCE
  initial begin : sequence_main
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] shares_before;
    bit          acked;
    int          mark_bad;
    int          mark_built;
    int          mark_idle;
    int          mark_flags;
    logic [15:0] ready_frame;
    logic [15:0] reset_frame;
    logic [15:0] held_tx;
    logic [15:0] held_core;
    logic [15:0] held_loop;

    check(crc16(48'h363534333231) == 16'h2EF4, "reference CRC-16 of the testbench matches the check value");

    wait (lock_a && lock_b);
    repeat (4) @(posedge tx_eclk);
    divider_rst = 1'b0;
    repeat (4) @(posedge tx_sclk);
    @(negedge loop_clk) loop_rst = 1'b0;

    // Core and tx reset releases, each with an access in the first cycle.
    @(negedge core_clk);
    core_rst = 1'b0;
    core_access(1'b1, FR_SCRATCH, 32'h5EED_0001, value, acked);
    check(acked, "framer register write in the first cycle after core reset is acknowledged");
    core_read(FR_SCRATCH, value);
    check(value == 32'h5EED_0001, $sformatf("framer scratch reads back 0x%08h", value));

    release_tx();
    tx_access(1'b1, TX_SCRATCH, 32'h5EED_0002, value, acked);
    check(acked, "tx register write in the first cycle after tx reset is acknowledged");
    tx_read(TX_SCRATCH, value);
    check(value == 32'h5EED_0002, $sformatf("tx scratch reads back 0x%08h", value));
    tx_read(TX_MAP, value);
    check(value[23:0] == BOARD_MAP, $sformatf("tx reports its lane map 0x%06h", value[23:0]));

    // Store clear after power-up.
    wait_frames(3);
    end_store_clear(ready_frame);
    wait_frames(4);
    check(clear_misses(ready_frame - 16'd2, ready_frame + 16'd1) == 0,
          $sformatf("frames up to %0d carry the not-valid flag, the next is built (store ready in frame %0d)",
                    ready_frame + 16'd1, ready_frame));

    // Steady state with the default shares.
    timing_armed = 1'b1;
    measure = 1'b1;
    tolerate = 1'b0;
    mark_built = frames_built;
    mark_idle = frames_idle;
    wait_frames(30);
    check(frames_built >= mark_built + 29 && frames_bad == 0 && frames_idle == mark_idle,
          $sformatf("30 frames built and parsed: %0d built, %0d not valid, %0d bad",
                    frames_built - mark_built, frames_idle - mark_idle, frames_bad));
    check(map_errors == 0 && frame_lane_errors == 0,
          $sformatf("receiver learns the board lane order and polarity (%0d map, %0d frame lane errors)",
                    map_errors, frame_lane_errors));
    check(number_errors == 0, "frame numbers follow each other");
    check(tx_gap_errors == 0 && core_gap_errors == 0 && loop_gap_errors == 0,
          $sformatf("frame ticks every 300 tx, 200 core and 160 loop cycles (%0d, %0d, %0d errors)",
                    tx_gap_errors, core_gap_errors, loop_gap_errors));
    check(core_frame == tx_frame || core_frame + 16'd1 == tx_frame,
          $sformatf("core frame %0d follows tx frame %0d", core_frame, tx_frame));

    // Share changes. Group 1 drops to 20 words from frame 100. Group 3 goes
    // to 30 words from frame 700, so it is not announced before frame 188
    // and is still pending across the core reset below.
    wait_core_frame(40);
    post_command(2'd3, 1, 20, 100);
    post_command(2'd0, 2, 7, 100);
    wait_core_frame(50);
    post_command(2'd3, 3, 30, 700);
    wait_core_frame(60);
    check(announce_seen[1] > 0 && announce_seen[3] == 0,
          $sformatf("group 1 change announced, group 3 change not yet (%0d, %0d)", announce_seen[1], announce_seen[3]));
    wait_core_frame(105);
    core_read(FR_SHARES, value);
    check(value == {8'd33, 8'd33, 8'd20, 8'd33}, $sformatf("shares in force from frame 100: 0x%08h", value));
    wait_core_frame(195);
    check(announce_seen[3] > 0, $sformatf("group 3 change announced from frame 188 (%0d frames)", announce_seen[3]));
    check(frames_bad == 0 && number_errors == 0,
          $sformatf("frames across the share change, with their group checksums, parse against the model (%0d bad)",
                    frames_bad));
    core_read(FR_UNDER, value);
    check(value == 0, $sformatf("no underrun in normal operation (%0d)", value));
    tx_read(TX_SLIPS, value);
    check(value == 0, $sformatf("txw_start always in step with tx_frame_start (%0d slips)", value));

    measure = 1'b0;
    $display("info: word 0 written to the tx FIFO at most %0.1f ns after tx_frame_start", worst_start_write);
    $display("info: last mapper read of a frame at least %0d core cycles before the next tick", least_read_slack);
    check(worst_start_write < 32 * 6.667 - 6 * 6.667,
          $sformatf("word 0 reaches the FIFO %0.1f ns after the frame start, inside the %0.1f ns lag less crossing and prefetch",
                    worst_start_write, 32 * 6.667));
    check(least_read_slack >= 10,
          $sformatf("mapper regions are read out %0d core cycles before the next tick", least_read_slack));

    // Starve the FIFO by stopping the core clock for 4 us.
    core_read(FR_UNDER, count_before);
    tolerate = 1'b1;
    timing_armed = 1'b0;
    mark_idle = frames_idle;
    mark_flags = flag_errors;
    @(posedge core_tick);
    repeat (60) @(negedge core_pll);
    core_gate = 1'b0;
    #4000;
    core_gate = 1'b1;
    wait_frames(3);
    tolerate = 1'b0;
    core_read(FR_UNDER, value);
    check(value > count_before, $sformatf("a starved FIFO counts underruns (%0d)", value - count_before));
    check(frames_idle > mark_idle && flag_errors == mark_flags,
          $sformatf("idle frames sent on underrun carry the not-valid flag and idle content (%0d frames)",
                    frames_idle - mark_idle));
    mark_built = frames_built;
    mark_bad = frames_bad;
    wait_frames(10);
    check(frames_built >= mark_built + 9 && frames_bad == mark_bad,
          $sformatf("built frames resume after the core clock returns (%0d built, %0d bad)",
                    frames_built - mark_built, frames_bad - mark_bad));
    check(number_errors == 0, "frame numbers continue through the underrun");
    core_read(FR_ABORTED, value);
    $display("info: %0d frames aborted by the framer", value);

    // Core reset in the middle of a frame, with group 3's change pending.
    // Shares and the pending change must survive it, and the frames sent
    // during the reset and the store clear after it must be flagged.
    core_read(FR_SHARES, shares_before);
    core_read(FR_PENDING, value);
    check(shares_before == {8'd33, 8'd33, 8'd20, 8'd33} && value == 32'h8,
          $sformatf("before the core reset: shares 0x%08h, pending 0x%01h", shares_before, value));
    @(posedge core_tick);
    repeat (70) @(negedge core_clk);
    tolerate = 1'b1;
    mark_idle = frames_idle;
    mark_flags = flag_errors;
    reset_frame = core_frame;
    core_rst = 1'b1;
    store_ready = 1'b0;
    #6000;
    @(negedge core_clk);
    core_rst = 1'b0;
    core_access(1'b0, FR_SHARES, 32'h0, value, acked);
    check(acked && value == shares_before,
          $sformatf("framer read in the first cycle after a reset mid-frame shows the shares kept (0x%08h)", value));
    core_read(FR_PENDING, value);
    check(value == 32'h8, $sformatf("group 3 change still pending after the core reset (0x%01h)", value));
    core_read(FR_NEXT3, value);
    check(value == {16'd700, 8'd0, 8'd30}, $sformatf("pending change of group 3 kept: 0x%08h", value));
    wait_frames(3);
    end_store_clear(ready_frame);
    wait_frames(4);
    tolerate = 1'b0;
    check(clear_misses(reset_frame, ready_frame + 16'd1) == 0 && flag_errors == mark_flags,
          $sformatf("frames %0d to %0d, in the core reset and the store clear, carry the not-valid flag and idle content",
                    reset_frame + 16'd1, ready_frame + 16'd1));
    mark_built = frames_built;
    mark_bad = frames_bad;
    wait_frames(10);
    check(frames_built >= mark_built + 9 && frames_bad == mark_bad,
          $sformatf("built frames resume after core reset (%0d built, %0d bad)", frames_built - mark_built,
                    frames_bad - mark_bad));
    core_read(FR_UNDER, value);
    // The framer's counters restart at a core reset, so none of the frames
    // lost to it may show as an underrun.
    check(value == 32'd0, $sformatf("frames lost to a core reset are not counted as underruns (%0d)", value));
    check(number_errors == 0, "frame numbers continue through a core reset");

    // Loop reset asserted just after a loop tick. The tick must clear at
    // once, and the loop frame number keeps following the tx side.
    @(posedge loop_tick);
    #1;
    held_loop = loop_frame;
    loop_rst = 1'b1;
    #5000;
    check(loop_ticks_in_loop_reset == 0, $sformatf("no loop tick while loop is in reset (%0d)", loop_ticks_in_loop_reset));
    check(loop_frame != held_loop && (loop_frame == core_frame || loop_frame + 16'd1 == core_frame),
          $sformatf("loop frame follows the tx side through a loop reset (%0d from %0d, core %0d)",
                    loop_frame, held_loop, core_frame));
    @(negedge loop_clk);
    loop_rst = 1'b0;
    @(posedge loop_tick);
    @(negedge loop_clk);
    check(loop_frame == core_frame, $sformatf("first loop tick after the loop reset carries frame %0d (core %0d)",
                                              loop_frame, core_frame));

    // The kept change takes effect at frame 700.
    wait_core_frame(705);
    core_read(FR_SHARES, value);
    check(value == {8'd30, 8'd33, 8'd20, 8'd33}, $sformatf("change kept through the core reset in force from frame 700: 0x%08h", value));
    check(frames_bad == 0 && number_errors == 0,
          $sformatf("frames up to 705 parse against the share model (%0d bad)", frames_bad));

    // Immediate tx reset in the middle of a frame, as from the board reset
    // or a loss of PLL A lock. It cuts the frame on the wire. The frame
    // counter stops at that frame and the next frame after the release
    // follows it.
    @(posedge tx_frame_start);
    repeat (137) @(negedge tx_sclk);
    tolerate = 1'b1;
    check_cuts = 1'b0;
    held_tx = tx_frame;
    held_core = core_frame;
    held_loop = loop_frame;
    tx_hard = 1'b1;
    #3000;
    check(core_frame == held_core && loop_frame == held_loop && ticks_in_reset == 0,
          $sformatf("core and loop hold frame %0d and %0d while tx is in reset", core_frame, loop_frame));
    check(tx_frame == held_tx, $sformatf("tx frame counter stops at %0d in reset", tx_frame));
    check(pins_high_in_reset == 0, $sformatf("data and frame pins are low in tx reset (%0d samples high)",
                                             pins_high_in_reset));
    check(clock_edges_in_reset > 100, $sformatf("forwarded clock runs through tx reset (%0d edges)",
                                                clock_edges_in_reset));
    release_tx();
    tx_access(1'b0, TX_FRAMES, 32'h0, value, acked);
    check(acked && value == 0, $sformatf("tx read in the first cycle after a reset mid-frame (%0d frames)", value));
    fork
      begin
        @(posedge core_tick);
        @(negedge core_clk);
        check(core_frame == held_tx + 16'd1, $sformatf("core frame resumes at %0d after frame %0d", core_frame, held_tx));
      end
      begin
        @(posedge loop_tick);
        @(negedge loop_clk);
        check(loop_frame == held_tx + 16'd1, $sformatf("loop frame resumes at %0d after frame %0d", loop_frame, held_tx));
      end
    join
    wait_frames(3);
    tolerate = 1'b0;
    check_cuts = 1'b1;
    mark_built = frames_built;
    mark_bad = frames_bad;
    wait_frames(10);
    check(frames_built >= mark_built + 9 && frames_bad == mark_bad && number_errors == 0,
          $sformatf("built frames resume after tx reset with the next frame number (%0d built, %0d bad)",
                    frames_built - mark_built, frames_bad - mark_bad));
    tx_read(TX_FRAMES, value);
    check(value >= 13 && value <= 15, $sformatf("tx frame counter counts the frames since the reset (%0d)", value));
    tx_read(TX_SLIPS, value);
    check(value == 0, $sformatf("no start slips after tx reset (%0d)", value));

    // Immediate tx reset right after a frame start, before the core and loop
    // have seen its tick. They must still take that tick, so their numbers
    // carry on without a jump. The frame never reaches the wire.
    @(posedge tx_frame_start);
    #1;
    tolerate = 1'b1;
    check_cuts = 1'b0;
    renumber = 1'b1;
    held_tx = tx_frame;
    tx_hard = 1'b1;
    #3000;
    check(core_frame == held_tx && loop_frame == held_tx,
          $sformatf("core and loop take frame %0d, started just before the tx reset (%0d, %0d)",
                    held_tx, core_frame, loop_frame));
    release_tx();
    @(posedge core_tick);
    @(negedge core_clk);
    check(core_frame == held_tx + 16'd1, $sformatf("core frame resumes at %0d after frame %0d", core_frame, held_tx));
    wait_frames(3);
    tolerate = 1'b0;
    check_cuts = 1'b1;
    mark_built = frames_built;
    wait_frames(5);
    check(frames_built >= mark_built + 4 && frames_bad == mark_bad && number_errors == 0,
          $sformatf("built frames resume after a tx reset at the frame start (%0d built)", frames_built - mark_built));

    // SOFT_RESET bit 3 written at points across a frame, from 30 ns to
    // 1990 ns after its core tick, on both sides of the start of the frame's
    // word 0 (about 200 ns after the tick). Every frame on the lanes must be
    // whole. The frame whose tick came last before the reset is the only one
    // not sent, so the frame in flight at the write is sent whole or not at
    // all, and the first frame after the release is the next tick's.
    begin : soft_resets
      real         offsets [10] = '{30.0, 150.0, 180.0, 195.0, 205.0, 215.0, 250.0, 430.0, 1000.0, 1990.0};
      logic [15:0] in_flight;
      logic [15:0] last_before;
      logic [15:0] held;
      logic [15:0] last_second;
      logic [15:0] held_second;
      realtime     written;
      bit          asserted;
      int          bad_before;
      int          lane_before;
      int          sent_whole;
      int          not_sent;

      sent_whole = 0;
      not_sent = 0;
      for (int k = 0; k < 10; k++) begin
        @(posedge core_tick);
        #(offsets[k]);
        in_flight = core_frame;
        bad_before = frames_bad;
        lane_before = frame_lane_errors;
        soft_rst_tx = 1'b1;
        written = $realtime;
        await_tx_reset(written, asserted, last_before, held);
        check(asserted, $sformatf("SOFT_RESET bit 3 written %0.0f ns after the tick of frame %0d resets tx within 3 us",
                                  offsets[k], in_flight));
        #(1000.0 + 500.0 * k);
        soft_rst_tx = 1'b0;
        after_tx_reset($sformatf("soft reset %0.0f ns after the tick of frame %0d", offsets[k], in_flight),
                       last_before, held, 1, bad_before, lane_before);
        if (last_before == in_flight) sent_whole++;
        if (last_before + 16'd1 == in_flight) not_sent++;
        check(last_before == in_flight || last_before + 16'd1 == in_flight,
              $sformatf("frame %0d, in flight at the write, is sent whole or not at all (last frame sent %0d)",
                        in_flight, last_before));
      end
      check(sent_whole > 0 && not_sent > 0,
            $sformatf("the writes fall on both sides of the frame start: in flight frame sent whole %0d times, not sent %0d times",
                      sent_whole, not_sent));

      // A pulse of 35 ns across a frame start. The serializer takes it and
      // blanks that frame, so the reset must follow although the bit is
      // already clear.
      @(posedge txw_start);
      #(2000.0 - 30.0);
      bad_before = frames_bad;
      lane_before = frame_lane_errors;
      soft_rst_tx = 1'b1;
      written = $realtime;
      #35;
      soft_rst_tx = 1'b0;
      await_tx_reset(written, asserted, last_before, held);
      check(asserted, "a 35 ns pulse of SOFT_RESET bit 3 across a frame start resets tx");
      after_tx_reset("pulse across a frame start", last_before, held, 1, bad_before, lane_before);

      // A second write 50 ns and 150 ns after a release, before the first
      // frame has reached the lanes. It passes at once. The first reset is
      // held for over a frame, so the first tick comes 16 cycles after the
      // release. At 150 ns that frame has had its tick, so it is the second
      // frame not sent.
      for (int k = 0; k < 2; k++) begin
        @(posedge core_tick);
        #600;
        bad_before = frames_bad;
        lane_before = frame_lane_errors;
        soft_rst_tx = 1'b1;
        written = $realtime;
        await_tx_reset(written, asserted, last_before, held);
        #2200;
        soft_rst_tx = 1'b0;
        wait (!tx_rst);
        #(k == 0 ? 50.0 : 150.0);
        soft_rst_tx = 1'b1;
        written = $realtime;
        await_tx_reset(written, asserted, last_second, held_second);
        check(asserted && last_second == last_before && $realtime - written < 40.0,
              $sformatf("a write %0d ns after a release resets tx within 40 ns with no frame sent in between (%0d, %0d)",
                        k == 0 ? 50 : 150, last_before, last_second));
        #1000;
        soft_rst_tx = 1'b0;
        after_tx_reset($sformatf("second soft reset %0d ns after a release", k == 0 ? 50 : 150),
                       last_before, held_second, k + 1, bad_before, lane_before);
      end
    end

    check(tx_jumps == 0 && core_jumps == 0 && loop_jumps == 0,
          $sformatf("tx, core and loop frame numbers never jump (%0d, %0d, %0d)", tx_jumps, core_jumps, loop_jumps));
    check(cut_errors == 0, $sformatf("frames cut by an underrun or a core reset are zero after the cut (%0d not)", cut_errors));
    check(frames_bad == 0 && flag_errors == 0 && map_errors == 0 && frame_lane_errors == 0,
          $sformatf("receiver totals: %0d frames, %0d built, %0d not valid, %0d tolerated, %0d cut, %0d bad, %0d flagged with content, %0d map and %0d frame lane errors",
                    frames_total, frames_built, frames_idle, frames_tolerated, frames_cut, frames_bad,
                    flag_errors, map_errors, frame_lane_errors));

    $display("tb_egress: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin : watchdog
    #4ms;
    $display("FAIL: tb_egress time-out");
    failed++;
    $display("tb_egress: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
