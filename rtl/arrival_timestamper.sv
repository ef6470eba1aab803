// Acceptance, store writes, epochs, release scheduling and holdover for one engine group.
`ifndef SYNTHESIS
// Held and write-enable state of every group's store write port, for the
// simulation check of the shared port
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
package timestamper_check_pkg;
  bit [3:0] group_held;
  bit [3:0] group_writing;
endpackage
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
`endif

module arrival_timestamper
  import fgotn_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic        core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst,          // also gates the timeout writes, which keep their value
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_tick,
  input  logic [15:0] core_frame,
  input  logic        rx_locked,

  // CONTAINERS
  input  logic        ct_valid,
  input  logic        ct_first,
  input  logic [63:0] ct_data,
  input  logic [8:0]  ct_service,
  input  logic [31:0] ct_ts,
  input  logic [5:0]  ct_wait,
  input  logic        ct_wait_bad,

  // STORE WRITE
  output logic        stw_en,
  output logic [13:0] stw_addr,
  output logic [63:0] stw_data,
  output logic [4:0]  stw_lap,           // position bits 12 to 8 of the write, for the mapper

  // MAPPER
  output logic [6:0]  rpos_addr,
  input  logic [31:0] rpos_data,
  output logic        rel_valid,
  output logic [1:0]  rel_kind,
  output logic [6:0]  rel_index,
  output logic [31:0] rel_ts,
  output logic [15:0] rel_frame,
  output logic        epoch_we,
  output logic [6:0]  epoch_index,
  output logic [3:0]  epoch_value,

  // COMMANDS
  input  logic        cmd_c_valid,
  input  logic [1:0]  cmd_c_op,
  input  logic [8:0]  cmd_c_service,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cmd_c_fnom,        // the loop side uses F_nom
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  cmd_c_profile,
  input  logic [15:0] cmd_c_frame,

  // REGISTERS
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,         // bits 16 and up unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // COUNTER EVENTS
  output logic        cnt_valid,
  output logic [8:0]  cnt_service,
  output logic [2:0]  cnt_id,
  output logic [7:0]  cnt_amount,

  // TRACE
  output logic        trc_acc_valid,
  output logic [6:0]  trc_acc_index,
  output logic [31:0] trc_acc_ts,
  output logic [2:0]  trc_acc_action,
  output logic [31:0] trc_acc_fill,
  output logic [15:0] trc_rel_m
);

  localparam logic [1:0] GROUP_ID = 2'(GROUP);

  // ACTIONS
  localparam logic [2:0] ACT_ACCEPT   = 3'd0;
  localparam logic [2:0] ACT_RECENTER = 3'd1;
  localparam logic [2:0] ACT_IDLE     = 3'd2;
  localparam logic [2:0] ACT_STALE    = 3'd3;
  localparam logic [2:0] ACT_OVERFLOW = 3'd4;
  localparam logic [2:0] ACT_HOLD     = 3'd5;   // dropped while every service is held

  // RELEASE KINDS
  localparam logic [1:0] REL_NO_SAMPLE = 2'd3;

  // COUNTER IDS
  localparam logic [2:0] CNT_ACCEPTED = 3'd0;
  localparam logic [2:0] CNT_LOST     = 3'd1;
  localparam logic [2:0] CNT_STALE    = 3'd2;
  localparam logic [2:0] CNT_OVERFLOW = 3'd3;
  localparam logic [2:0] CNT_RECENTER = 3'd4;
  localparam logic [2:0] CNT_HOLDOVER = 3'd6;

  // SERVICE ENTRY FIELDS
  // Every TS and A_s is a multiple of 8, so the entry keeps bits 31 to 3 of
  // each. Bits below LOCAL_BITS are held in distributed RAM, which leaves
  // 108 bits for three block RAMs in 512 x 36 mode.
  localparam int F_EPOCH    = 0;     // 4
  localparam int F_RUN      = 4;     // 2, stale run length
  localparam int F_ORUN     = 6;     // 2, overflow run length
  localparam int F_STATE    = 8;     // 2
  localparam int F_PROFILE  = 10;    // 3
  localparam int F_LAST     = 13;    // 16, frame of the last acceptance
  localparam int F_END      = 29;    // 29, A_s
  localparam int F_STALE_TS = 58;    // 29, TS of the last stale container
  localparam int F_OVER_TS  = 87;    // 29, TS of the last overflow container
  localparam int ENTRY_BITS = 116;
  localparam int LOCAL_BITS = 8;
  localparam int BLOCK_BITS = ENTRY_BITS - LOCAL_BITS;
  localparam int LANES      = BLOCK_BITS / 9;

  // A gap of more than 64 containers re-centers (lap aliasing).
  localparam logic [31:0] GAP_MAX = 32'd7680;

  // The post reaches the mapper this many cycles after the decision stage
  // takes the frame and cycle.
  localparam int POST_DELAY = 3;

  // REGISTER MAP
  localparam logic [9:0] ADDR_TIMEOUT     = 10'h000;   // eight profiles
  localparam logic [9:0] ADDR_SNAP_INDEX  = 10'h010;
  localparam logic [9:0] ADDR_SNAP_STATUS = 10'h011;
  localparam logic [9:0] ADDR_SNAP_END    = 10'h012;
  localparam logic [9:0] ADDR_SNAP_STALE  = 10'h013;
  localparam logic [9:0] ADDR_SNAP_LAST   = 10'h014;
  localparam logic [9:0] ADDR_SNAP_OVER   = 10'h015;
  localparam logic [9:0] ADDR_IDLE_DROPS  = 10'h020;
  localparam logic [9:0] ADDR_HOLD_DROPS  = 10'h021;

  // DLY plus POST_DELAY as whole frames and the cycles left over
  function automatic logic [10:0] delay_entry(input int w);
    int cycles;
    cycles = (w >= WAIT_MAX) ? POST_DELAY : ((WAIT_MAX - w) * 128 + 3) / 6 + POST_DELAY;
    return {3'(cycles / FRAME_CORE), 8'(cycles % FRAME_CORE)};
  endfunction

  // x >= k for a constant k, built from gates. Synthesis would give each
  // compare a carry chain of its own.
  function automatic logic at_least(input logic [12:0] x, input logic [12:0] k);
    logic result;
    result = 1'b1;
    for (int b = 0; b < 13; b++) result = k[b] ? (x[b] && result) : (x[b] || result);
    return result;
  endfunction

  // FRAME CYCLE
  logic [7:0]  cycle_count;
  logic        locked_q;
  logic        lock_fall;
  logic        tick_lost;
  logic        tick_fall;

  // The cycle count has no reset, so that at the end of a core hold it still
  // gives the age of the last tick. Cleared by the hold, it would take the
  // end of the hold for a tick and accept containers while tx is in reset.
  initial cycle_count = 8'hFF;

  always_ff @(posedge core_clk) begin
    if (core_tick)                 cycle_count <= 8'd1;
    else if (cycle_count != 8'hFF) cycle_count <= cycle_count + 8'd1;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) locked_q <= 1'b0;
    else          locked_q <= rx_locked;
  end

  // The frame tick stops while tx is in reset, which shows as the cycle
  // count reaching 255 and puts every service in holdover like a lock loss.
  assign lock_fall   = locked_q && !rx_locked;
  assign tick_lost   = (cycle_count == 8'hFF);
  assign tick_fall   = (cycle_count == 8'hFE) && !core_tick;

  // SERVICE TABLE
  // The hold-offs of the walk and the snapshot keep every read off a write
  // of the same entry, so synthesis adds no collision logic.
  (* no_rw_check *) logic [BLOCK_BITS-1:0] table_ram [GROUP_SERVICES];
  (* ram_style = "distributed" *) logic [LOCAL_BITS-1:0] local_ram [GROUP_SERVICES];
  logic [6:0]            table_raddr;
  logic [ENTRY_BITS-1:0] table_rdata;
  logic                  table_we;
  logic [6:0]            table_waddr;
  logic [ENTRY_BITS-1:0] table_wdata;
  logic [BLOCK_BITS-1:0] block_wdata;
  logic [LANES-1:0]      lane_we;

  // Bits 28 to 2 of the stale TS, the overflow TS and A_s fill three
  // byte-enable lanes each of the block RAM word, and bits 15 to 7 of the
  // frame of the last acceptance one more, so that a write changes them only
  // when it updates the field or the entry is fresh. The other fields share
  // the last two lanes and are written every time.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [BLOCK_BITS-1:0] to_block(input logic [ENTRY_BITS-1:0] entry);
    return {entry[F_OVER_TS +: 2], entry[F_STALE_TS +: 2], entry[F_END +: 2], entry[F_LAST +: 7],
            entry[F_PROFILE +: 3], entry[F_STATE +: 2], entry[F_LAST + 7 +: 9],
            entry[F_END + 2 +: 27], entry[F_OVER_TS + 2 +: 27], entry[F_STALE_TS + 2 +: 27]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [ENTRY_BITS-1:0] from_block(input logic [BLOCK_BITS-1:0] word,
                                                       input logic [LOCAL_BITS-1:0] local_bits);
    logic [ENTRY_BITS-1:0] entry;
    entry = '0;
    entry[LOCAL_BITS-1:0]        = local_bits;
    entry[F_STALE_TS + 2 +: 27]  = word[26:0];
    entry[F_OVER_TS + 2 +: 27]   = word[53:27];
    entry[F_END + 2 +: 27]       = word[80:54];
    entry[F_LAST + 7 +: 9]       = word[89:81];
    entry[F_STATE +: 2]          = word[91:90];
    entry[F_PROFILE +: 3]        = word[94:92];
    entry[F_LAST +: 7]           = word[101:95];
    entry[F_END +: 2]            = word[103:102];
    entry[F_STALE_TS +: 2]       = word[105:104];
    entry[F_OVER_TS +: 2]        = word[107:106];
    return entry;
  endfunction

  // Block RAM holds zeros after configuration, which is every service idle.
  // The table is configuration and keeps its contents through a core reset.
  initial begin
    for (int i = 0; i < GROUP_SERVICES; i++) begin
      table_ram[i] = '0;
      local_ram[i] = '0;
    end
  end

  // The distributed RAM registers its read address instead of its data,
  // because the address multiplexer leaves too little of the cycle for the
  // read. No read meets a write of the same entry, so the two agree.
  logic [BLOCK_BITS-1:0] block_rdata;
  logic [6:0]            local_raddr;

  always_ff @(posedge core_clk) begin
    if (table_we) begin
      for (int l = 0; l < LANES; l++)
        if (lane_we[l]) table_ram[table_waddr][l*9 +: 9] <= block_wdata[l*9 +: 9];
      local_ram[table_waddr] <= table_wdata[LOCAL_BITS-1:0];
    end
    block_rdata <= table_ram[table_raddr];
    local_raddr <= table_raddr;
  end

  assign table_rdata = from_block(block_rdata, local_ram[local_raddr]);

  // WRITTEN FLAGS
  // An entry is fresh until its first write after a core reset. The flags
  // are kept in distributed RAM, eight services to a word, and the reset
  // clears only the word flags. The first write of a word after the reset
  // clears the word's other bits.
  // The write and the table read each have their own copy. The read looks
  // its flag up with the registered read address in the data cycle, which
  // keeps the lookup off the read-address multiplexer.
  localparam int FLAG_WORDS = GROUP_SERVICES / 8;

  (* ram_style = "distributed" *) logic [7:0] written_mem  [FLAG_WORDS];   // read by the write
  (* ram_style = "distributed" *) logic [7:0] written_read [FLAG_WORDS];
  logic [FLAG_WORDS-1:0] written_ok;
  logic [7:0]            written_at_write;
  logic [7:0]            written_word;

  initial begin
    for (int w = 0; w < FLAG_WORDS; w++) begin
      written_mem[w]  = '0;
      written_read[w] = '0;
    end
  end

  function automatic logic entry_fresh(input logic [7:0] word, input logic word_ok, input logic [2:0] bit_index);
    return !(word_ok && word[bit_index]);
  endfunction

  assign written_at_write = written_ok[table_waddr[6:3]] ? written_mem[table_waddr[6:3]] : 8'd0;

  assign written_word = written_at_write | (8'd1 << table_waddr[2:0]);

  always_ff @(posedge core_clk) begin
    if (table_we) begin
      written_mem[table_waddr[6:3]]  <= written_word;
      written_read[table_waddr[6:3]] <= written_word;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)      written_ok                     <= '0;
    else if (table_we) written_ok[table_waddr[6:3]] <= 1'b1;
  end

  // CONTAINER PIPELINE
  // A header reads R_s in stage 1 and its entry in stage 2, meets the RAM
  // data in stage 3 and writes the new entry from stage 6. The beats
  // follow seven stages behind so that the decision is known when the
  // header reaches the store write.
  logic        in_head;
  logic        head [7];               // own-group header in stage k
  logic [6:0]  head_index [7];
  logic        head_wait_bad [7];

  // A first beat comes only with its valid: both are set from the
  // delineator's emitting flag and reset together. The header is therefore
  // decided on ct_first, and the valid, which crosses the die to all four
  // groups, stays out of the walk's hold-off and the stage-0 loads. The
  // assertion below checks the implication in simulation.
  assign in_head = ct_first && (ct_service[8:7] == GROUP_ID);

`ifndef SYNTHESIS
  always_ff @(posedge core_clk) begin
    if (!core_rst && ct_first && !ct_valid)
      $error("arrival_timestamper: first beat without its valid");
  end
`endif

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int k = 0; k < 7; k++) head[k] <= 1'b0;
    end else begin
      head[0] <= in_head;
      for (int k = 1; k < 7; k++) head[k] <= head[k-1];
    end
  end

  always_ff @(posedge core_clk) begin
    head_index[0]    <= ct_service[6:0];
    head_wait_bad[0] <= ct_wait_bad;
    for (int k = 1; k < 7; k++) begin
      head_index[k]    <= head_index[k-1];
      head_wait_bad[k] <= head_wait_bad[k-1];
    end
  end

  // Stage 0: header fields
  // A re-center of a frame whose wait word was lost is delayed by
  // WAIT_DEFAULT. It sets R_s, and released at once it would set it up to
  // DLY[0] cycles early.
  // The fields load in every cycle and stage 1 takes them only under
  // head[0], which is in_head of the cycle that loaded them. An enable by
  // in_head would put the container bus's valid, which crosses the die from
  // the delineation, in front of the delay table.
  logic [31:0] s0_ts;
  logic [5:0]  s0_wait;

  always_ff @(posedge core_clk) begin
    s0_ts   <= ct_ts;
    s0_wait <= ct_wait_bad ? 6'(WAIT_DEFAULT) : ct_wait;
  end

  // Stage 1: release delay less the mapper's visit offset, R_s read
  logic [10:0]        delay;
  logic [31:0]        s1_ts;
  logic [2:0]         s1_frames;
  logic signed [8:0]  s1_rest;

  // Written as a table so that synthesis maps each bit as one function of
  // six inputs, not as a chain of compares.
  logic [10:0] delay_table [64];

  initial begin
    for (int w = 0; w < 64; w++) delay_table[w] = delay_entry(w);
  end

  assign delay = delay_table[s0_wait];

  always_ff @(posedge core_clk) begin
    if (head[0]) begin
      s1_ts     <= s0_ts;
      s1_frames <= delay[10:8];
      s1_rest   <= 9'(delay[7:0]) - 9'(head_index[0]);
    end
  end

  assign rpos_addr = head_index[1];

  // A core reset leaves the table RAM as it was. Entries not written since
  // then read as cleared, and every provisioned service as acquiring. The
  // synchronous reset of the flip-flops that take a read clears every field
  // but the state and the profile, which are kept apart for that.
  logic                  read_fresh;
  logic [1:0]            read_state;
  logic                  walk_we;
  logic [6:0]            walk_waddr;
  logic [ENTRY_BITS-1:0] walk_wdata;

  assign read_state = (read_fresh && table_rdata[F_STATE +: 2] != ST_IDLE) ? ST_ACQUIRING
                    : table_rdata[F_STATE +: 2];

  function automatic logic [ENTRY_BITS-1:0] with_kept(input logic [ENTRY_BITS-1:0] entry,
                                                      input logic [4:0] kept);
    logic [ENTRY_BITS-1:0] result;
    result = entry;
    {result[F_PROFILE +: 3], result[F_STATE +: 2]} = kept;
    return result;
  endfunction

  // Stage 2: table read, R_s registered, TS + 120 and TS - 120
  logic [31:0]           s2_ts;
  logic [2:0]            s2_frames;
  logic signed [8:0]     s2_rest;
  logic [31:0]           s3_read_pos;
  logic [31:0]           s3_ts;
  logic [31:0]           s3_end;
  logic [28:0]           s3_prev;        // bits 31 to 3 of TS - 120
  logic [2:0]            s3_frames;
  logic signed [8:0]     s3_rest;

  always_ff @(posedge core_clk) begin
    if (head[1]) begin
      s2_ts     <= s1_ts;
      s2_frames <= s1_frames;
      s2_rest   <= s1_rest;
    end
    if (head[2]) begin
      s3_read_pos <= rpos_data;
      s3_ts       <= s2_ts;
      s3_end      <= {s2_ts[31:3] + 29'(CONTAINER_BYTES / 8), s2_ts[2:0]};
      s3_prev     <= s2_ts[31:3] - 29'(CONTAINER_BYTES / 8);
      s3_frames   <= s2_frames;
      s3_rest     <= s2_rest;
    end
  end

  // Stage 3: entry registered, fill
  logic [ENTRY_BITS-1:0] s4_body;
  logic [4:0]            s4_kept;        // profile and state
  logic [ENTRY_BITS-1:0] s4_entry;
  logic                  s4_fresh;
  logic [31:0]           s4_ts;
  logic [28:0]           s4_end;
  logic [28:0]           s4_prev;
  logic [2:0]            s4_frames;
  logic signed [8:0]     s4_rest;
  logic [31:0]           s4_fill;        // f = TS + 120 - R_s

  always_ff @(posedge core_clk) begin
    if (head[3]) begin
      s4_kept       <= {table_rdata[F_PROFILE +: 3], read_state};
      s4_fresh      <= read_fresh;
      s4_ts         <= s3_ts;
      s4_end        <= s3_end[31:3];
      s4_prev       <= s3_prev;
      s4_frames     <= s3_frames;
      s4_rest       <= s3_rest;
      s4_fill       <= s3_end - s3_read_pos;
    end
  end

  // A reset condition of its own, so that synthesis does not share the
  // clearing logic of w2_body and can use the flip-flops' reset for both.
  always_ff @(posedge core_clk) begin
    if (head[3] && read_fresh) s4_body <= '0;
    else if (head[3])          s4_body <= table_rdata;
  end

  assign s4_entry = with_kept(s4_body, s4_kept);

  // Stage 4: differences with the entry, conditions of the acceptance table
  // and the release frame
  logic [31:0] s4_ahead;                 // d = TS - A_s
  logic        stale_next;               // TS is 120 on from the last stale TS
  logic        over_next;                // TS is 120 on from the last overflow TS

  assign s4_ahead   = {s4_ts[31:3] - s4_entry[F_END +: 29], s4_ts[2:0]};
  assign stale_next = (s4_prev == s4_entry[F_STALE_TS +: 29]);
  assign over_next  = (s4_prev == s4_entry[F_OVER_TS +: 29]);

  // The release falls at the mapper's first visit at or after the post plus
  // the delay. With x = c + DLY - i that is ceil(x / 200) frames on. The
  // whole frames of DLY + 3 are added as they are, and the rest, less i and
  // plus c, lies between -127 and 454.
  // Both counts are formed for the cycle count and for a tick in this
  // cycle, when c is 0, and the tick only selects between them. The tick
  // comes from a copy at the frame timer, so this keeps its route out of
  // the adders and compares.
  function automatic logic [2:0] late_count(input logic signed [9:0] offset);
    return 3'(!offset[9] && at_least(13'(offset[8:0]), 13'd1))
         + 3'(!offset[9] && at_least(13'(offset[8:0]), 13'd201))
         + 3'(!offset[9] && at_least(13'(offset[8:0]), 13'd401));
  endfunction

  function automatic logic [1:0] now_count(input logic signed [9:0] less);
    return 2'(!less[9] || at_least(13'(less[8:0]), 13'(9'(1 - POST_DELAY))))
         + 2'(!less[9] && at_least(13'(less[8:0]), 13'(9'(201 - POST_DELAY))));
  endfunction

  logic signed [9:0] until_visit;        // with c = cycle_count
  logic signed [9:0] until_visit_tick;   // with c = 0
  logic [2:0]        frames_late;

  assign until_visit      = {s4_rest[8], s4_rest} + {2'b00, cycle_count};
  assign until_visit_tick = {s4_rest[8], s4_rest};
  assign frames_late      = s4_frames + (core_tick ? late_count(until_visit_tick) : late_count(until_visit));

  // The same with DLY = 0, for a release without a sample. With
  // c - i = until_now - 3 the limits 1 and 201 become -2 and 198.
  logic signed [9:0] cycle_less_index;   // c - i with c = cycle_count
  logic signed [9:0] tick_less_index;    // c - i with c = 0
  logic [1:0]        frames_now;

  assign cycle_less_index = 10'(cycle_count) - 10'(head_index[4]);
  assign tick_less_index  = -10'(head_index[4]);
  assign frames_now       = core_tick ? now_count(tick_less_index) : now_count(cycle_less_index);

  // Each compare with a constant is a zero test of the bits above the
  // constant and a narrow compare below them, which takes fewer cells than a
  // 32-bit carry chain.
  logic fill_over;                       // f > 256
  logic fill_shallow;                    // f < 120
  logic ahead_far;                       // d > GAP_MAX

  assign fill_over    = s4_fill[31:9] != '0 || at_least(13'(s4_fill[8:0]), 13'd257);
  assign fill_shallow = s4_fill[31:7] == '0 && !at_least(13'(s4_fill[6:0]), 13'(CONTAINER_BYTES));
  // d is itself the output of a carry chain, and a plain zero test of its
  // upper bits came out as a row of LUTs that waited for each sum bit in
  // turn. The partial tests are kept as nets of their own, so the test is
  // a tree of three LUT levels. With GAP_MAX = 0x1E00, d > GAP_MAX when a
  // bit above 12 is set, or bits 12 to 9 are all set and a bit below 9 is.
  (* keep *) logic [4:0] far_high;
  (* keep *) logic [2:0] far_low;
  (* keep *) logic       far_top;

  if (GAP_MAX != 32'h1E00) begin : g_gap_check
    $error("arrival_timestamper tests d > GAP_MAX for GAP_MAX = 0x1E00 only");
  end

  assign far_high[0]  = |s4_ahead[16:13];
  assign far_high[1]  = |s4_ahead[20:17];
  assign far_high[2]  = |s4_ahead[24:21];
  assign far_high[3]  = |s4_ahead[28:25];
  assign far_high[4]  = |s4_ahead[31:29];
  assign far_low[0]   = |s4_ahead[3:0];
  assign far_low[1]   = |s4_ahead[7:4];
  assign far_low[2]   = s4_ahead[8];
  assign far_top      = &s4_ahead[12:9];
  assign ahead_far    = |far_high || (far_top && |far_low);

  logic [ENTRY_BITS-1:0] s5_entry;
  logic                  s5_fresh;
  logic [31:0]           s5_ts;
  logic [28:0]           s5_end;
  logic [15:0]           s5_frame;
  logic [2:0]            s5_late;
  logic [1:0]            s5_late_now;
  logic                  s5_hold;
  logic [31:0]           s5_fill;
  logic                  s5_stale;
  logic                  s5_duplicate;
  logic                  s5_overflow;
  logic                  s5_shallow;
  logic                  s5_far;
  logic                  s5_stale_continues;
  logic                  s5_over_continues;
  logic [9:0]            s5_ahead_words; // bits 12 to 3 of d

  always_ff @(posedge core_clk) begin
    if (head[4]) begin
      s5_entry           <= s4_entry;
      s5_fresh           <= s4_fresh;
      s5_ts              <= s4_ts;
      s5_end             <= s4_end;
      s5_frame           <= core_frame;
      s5_late            <= frames_late;
      s5_late_now        <= frames_now;
      s5_hold            <= !locked_q || tick_lost;
      s5_fill            <= s4_fill;
      s5_stale           <= s4_fill[31] || (s4_fill == 32'd0);
      s5_duplicate       <= s4_ahead[31];
      s5_overflow        <= fill_over;
      s5_shallow         <= fill_shallow;
      s5_far             <= ahead_far;
      s5_stale_continues <= (s4_entry[F_RUN +: 2] != 2'd0) && stale_next;
      s5_over_continues  <= (s4_entry[F_ORUN +: 2] != 2'd0) && over_next;
      s5_ahead_words     <= s4_ahead[12:3];
    end
  end

  // Stage 5: decision
  // floor(d / 120) is floor((d / 8) / 15). The count is used only for an
  // accepted container, whose d is 7680 or less, so ten bits of d / 8 are
  // enough. With x = 16a + b, floor(x / 15) = a + floor((a + b) / 15), and
  // the same step once more on a + b leaves a compare with 15. The last sum
  // is made in stage 6, and the count is not zero when x >= 15.
  logic [6:0] words_folded;              // a + b
  logic [4:0] folded_rest;               // a' + b'

  assign words_folded = 7'(s5_ahead_words[9:4]) + 7'(s5_ahead_words[3:0]);
  assign folded_rest  = 5'(words_folded[6:4]) + 5'(words_folded[3:0]);

  logic [1:0]            stale_run;
  logic [1:0]            over_run;
  logic [2:0]            action;
  logic [ENTRY_BITS-1:0] next_entry;

  assign stale_run = s5_entry[F_RUN +: 2];
  assign over_run  = s5_entry[F_ORUN +: 2];

  // While frame lock is lost or the frame tick has stopped every service is
  // held in holdover, so a container of any service that is not idle is
  // dropped rather than re-centering a page that would go back to holdover.
  always_comb begin
    case (s5_entry[F_STATE +: 2])
      ST_IDLE:                action = ACT_IDLE;
      ST_ACQUIRING,
      ST_HOLDOVER:            action = s5_hold ? ACT_HOLD : ACT_RECENTER;
      default: begin
        if (s5_hold)                                                     action = ACT_HOLD;
        else if (s5_stale && s5_stale_continues && stale_run == 2'd3)    action = ACT_RECENTER;
        else if (s5_stale || s5_duplicate)                               action = ACT_STALE;
        else if (s5_overflow && s5_over_continues && over_run == 2'd3)   action = ACT_RECENTER;
        else if (s5_overflow)                                            action = ACT_OVERFLOW;
        else if (s5_shallow || s5_far)                                   action = ACT_RECENTER;
        else                                                             action = ACT_ACCEPT;
      end
    endcase
  end

  // A stale container extends or starts the stale run, and a duplicate
  // clears it. An overflow extends or starts the overflow run. Each leaves
  // the other run as it is.
  always_comb begin
    next_entry = s5_entry;
    case (action)
      ACT_STALE: begin
        if (s5_stale) begin
          next_entry[F_RUN +: 2]       = !s5_stale_continues ? 2'd1
                                       : (stale_run == 2'd3) ? 2'd3 : stale_run + 2'd1;
          next_entry[F_STALE_TS +: 29] = s5_ts[31:3];
        end else begin
          next_entry[F_RUN +: 2]       = 2'd0;
        end
      end
      ACT_OVERFLOW: begin
        next_entry[F_ORUN +: 2]     = !s5_over_continues ? 2'd1
                                    : (over_run == 2'd3) ? 2'd3 : over_run + 2'd1;
        next_entry[F_OVER_TS +: 29] = s5_ts[31:3];
      end
      ACT_ACCEPT, ACT_RECENTER: begin
        next_entry[F_END +: 29]  = s5_end;
        next_entry[F_RUN +: 2]   = 2'd0;
        next_entry[F_ORUN +: 2]  = 2'd0;
        next_entry[F_LAST +: 16] = s5_frame;
        if (action == ACT_RECENTER) begin
          next_entry[F_STATE +: 2] = ST_ACTIVE;
          next_entry[F_EPOCH +: 4] = s5_entry[F_EPOCH +: 4] + 4'd1;
        end
      end
      default: ;
    endcase
  end

  // Stage 6: table write and outputs
  logic [6:0]            s6_index;
  logic [2:0]            s6_action;
  logic [31:0]           s6_ts;
  logic [31:0]           s6_fill;
  logic [15:0]           s6_release;
  logic [ENTRY_BITS-1:0] s6_entry;
  logic                  s6_fresh;
  logic                  s6_lost_due;
  logic [5:0]            s6_lost_words;  // a
  logic [2:0]            s6_lost_folded; // a'
  logic                  s6_lost_carry;  // a' + b' >= 15
  logic                  s6_no_sample;
  logic                  s6_write;
  logic                  no_sample;

  assign no_sample = (action == ACT_ACCEPT) && head_wait_bad[5];

  always_ff @(posedge core_clk) begin
    if (head[5]) begin
      s6_index       <= head_index[5];
      s6_action      <= action;
      s6_ts          <= s5_ts;
      s6_fill        <= s5_fill;
      s6_release     <= s5_frame + 16'(no_sample ? {1'b0, s5_late_now} : s5_late);
      s6_no_sample   <= no_sample;
      s6_entry       <= next_entry;
      s6_fresh       <= s5_fresh;
      s6_lost_due    <= (action == ACT_ACCEPT) && at_least(13'(s5_ahead_words), 13'd15);
      s6_lost_words  <= s5_ahead_words[9:4];
      s6_lost_folded <= words_folded[6:4];
      s6_lost_carry  <= at_least(13'(folded_rest), 13'd15);
    end
  end

  assign s6_write = head[6] && (s6_action == ACT_ACCEPT || s6_action == ACT_RECENTER);

  // Lane data of the header write. The registers hold zero in every other
  // cycle, which is also the data of a walk write to a fresh entry.
  logic        s6_sets_stale;
  logic        s6_sets_over;
  logic [26:0] s6_stale_lanes;
  logic [26:0] s6_over_lanes;
  logic [26:0] s6_end_lanes;
  logic [8:0]  s6_last_lane;

  always_ff @(posedge core_clk) begin
    s6_sets_stale <= action == ACT_STALE && s5_stale;
    s6_sets_over  <= action == ACT_OVERFLOW;
    if (head[5] && action == ACT_STALE && s5_stale) s6_stale_lanes <= s5_ts[31:5];
    else                                            s6_stale_lanes <= '0;
    if (head[5] && action == ACT_OVERFLOW)          s6_over_lanes <= s5_ts[31:5];
    else                                            s6_over_lanes <= '0;
    if (head[5] && (action == ACT_ACCEPT || action == ACT_RECENTER)) s6_end_lanes <= s5_end[28:2];
    else                                                             s6_end_lanes <= '0;
    if (head[5] && (action == ACT_ACCEPT || action == ACT_RECENTER)) s6_last_lane <= s5_frame[15:7];
    else                                                             s6_last_lane <= '0;
  end

  logic       s7_lost_valid;
  logic [6:0] s7_index;
  logic [7:0] s7_lost;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) s7_lost_valid <= 1'b0;
    else          s7_lost_valid <= head[6] && s6_lost_due;
  end

  always_ff @(posedge core_clk) begin
    s7_index <= s6_index;
    s7_lost  <= 8'(s6_lost_words) + 8'(s6_lost_folded) + 8'(s6_lost_carry);
  end

  // BEAT PIPELINE
  logic        beat_valid [7];
  logic        beat_first [7];
  logic [63:0] beat_data  [7];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int k = 0; k < 7; k++) begin
        beat_valid[k] <= 1'b0;
        beat_first[k] <= 1'b0;
      end
    end else begin
      beat_valid[0] <= ct_valid;
      beat_first[0] <= ct_valid && ct_first;
      for (int k = 1; k < 7; k++) begin
        beat_valid[k] <= beat_valid[k-1];
        beat_first[k] <= beat_first[k-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data[0] <= ct_data;
    for (int k = 1; k < 7; k++) beat_data[k] <= beat_data[k-1];
  end

  // STORE WRITE
  // The top ORs the write ports of the four groups, so address and data are
  // zero in every cycle without a write.
  logic        write_open;
  logic        write_beat;
  logic [6:0]  write_index;
  logic [9:0]  write_pos;                // position bits 12 to 3
  logic [3:0]  write_count;

  assign write_beat = beat_valid[6] && !beat_first[6] && write_open;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      write_open <= 1'b0;
      stw_en     <= 1'b0;
    end else begin
      stw_en <= write_beat;
      if (beat_valid[6] && beat_first[6]) write_open <= s6_write;
      else if (write_beat)                write_open <= (write_count != 4'd14);
    end
  end

  // Address and data are cleared by the synchronous reset of their flip-flops
  // rather than by core_rst. A core reset during a write leaves them set for
  // one cycle with stw_en low. No other group writes in that cycle, because
  // the same reset holds every group, and the next beat of the stream is
  // either the same container's or a header.
  always_ff @(posedge core_clk) begin
    if (write_beat) begin
      stw_addr <= {GROUP_ID, write_index, write_pos[4:0]};
      stw_data <= beat_data[6];
    end else begin
      stw_addr <= '0;
      stw_data <= '0;
    end
  end

`ifndef SYNTHESIS
  // The stale address and data after a reset reach the OR of the write
  // ports, so no group may enable a write while any group is held. Every
  // group posts its own state and checks all four at the edge, where the
  // store samples the port. The enable of a held group is left out, because
  // its reset clears it and it holds a random start value until the first
  // edge in reset.
  import timestamper_check_pkg::group_held;
  import timestamper_check_pkg::group_writing;

  always @* begin
    group_held[GROUP_ID]    = core_rst;
    group_writing[GROUP_ID] = stw_en;
  end

  always @(posedge core_clk) begin
    if (|group_held && |(group_writing & ~group_held))
      $error("arrival_timestamper %0d: store write of groups %b while groups %b are held", GROUP,
             group_writing, group_held);
  end
`endif

  always_ff @(posedge core_clk) begin
    stw_lap <= write_pos[9:5];
    if (beat_valid[6] && beat_first[6]) begin
      write_index <= s6_index;
      write_pos   <= s6_ts[12:3];
      write_count <= '0;
    end else if (beat_valid[6] && write_open) begin
      write_pos   <= write_pos + 10'd1;
      write_count <= write_count + 4'd1;
    end
  end

  // COMMAND TABLE
  (* no_rw_check *) logic [20:0] cmd_ram [GROUP_SERVICES];   // {op, profile, n0 - 1}
  logic [20:0]               cmd_rdata;
  logic                      cmd_in;
  logic [6:0]                cmd_in_index;
  logic [20:0]               cmd_in_data;
  logic                      cmd_set;
  logic [6:0]                cmd_set_index;

  // The capture has no reset, so a command taken in the two cycles before a
  // core reset still reaches its pending entry, which is configuration. No
  // command is taken while the reset is asserted.
  always_ff @(posedge core_clk) begin
    cmd_in        <= cmd_c_valid && !core_rst && (cmd_c_op != CMD_SHARE)
                  && (cmd_c_service[8:7] == GROUP_ID);
    cmd_in_index  <= cmd_c_service[6:0];
    cmd_in_data   <= {cmd_c_op, cmd_c_profile, cmd_c_frame};
    cmd_set       <= cmd_in;
    cmd_set_index <= cmd_in_index;
  end

  initial begin
    cmd_in  = 1'b0;
    cmd_set = 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (cmd_in) cmd_ram[cmd_in_index] <= {cmd_in_data[20:16], cmd_in_data[15:0] - 16'd1};
    cmd_rdata <= cmd_ram[table_raddr];
  end

  // WALK
  // One pass over the 128 services starts at every frame tick, at loss of
  // frame lock and when the tick stops. It applies commands and enters
  // holdover.
  // A step reads at cycle u and writes at u+3. It waits while a header of
  // this group is in stage 2 (read port), 3 (write port) or 4 (outputs), and
  // while a header of the same service is anywhere up to its write. A header
  // that arrives after the step reads the entry after the step writes it.
  logic        walk_busy;
  logic        walk_request;
  logic [6:0]  walk_index;
  logic        walk_issue;
  logic        walk_same;
  logic        walk_cmd;                // command pending for walk_index
  logic        snap_pending_cmd;
  logic        lock_lost;
  logic        lock_fell;               // rx_locked fell since the last pass start
  logic        pass_holdover;
  logic        pass_lock;               // pass started for a loss of frame lock
  logic [15:0] timeout [PROFILES];

  // Snapshot read of one entry for the register port
  logic                  snap_issue;
  logic                  snap_pending;
  logic                  snap_wait;
  logic                  snap_copy;     // the entry is in w2_entry
  logic                  snap_ready;
  logic [6:0]            snap_index_q;
  logic [ENTRY_BITS-1:0] snap_entry;
  logic                  snap_cmd;


  // Stages 2, 3 and 4 hold the walk off for every service, so they need no
  // compare of the index.
  always_comb begin
    walk_same = in_head && (ct_service[6:0] == walk_index);
    for (int k = 0; k < 7; k++)
      if (k != 2 && k != 3 && k != 4 && head[k] && head_index[k] == walk_index) walk_same = 1'b1;
  end

  assign walk_issue = walk_busy && !head[2] && !head[3] && !head[4] && !walk_same && !snap_issue;

  // A pass ends with the index back at 0, so a new pass needs no load.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      walk_busy     <= 1'b0;
      walk_request  <= 1'b0;
      walk_index    <= '0;
      lock_lost     <= 1'b0;
      lock_fell     <= 1'b0;
      pass_holdover <= 1'b0;
      pass_lock     <= 1'b0;
    end else begin
      if (core_tick || lock_fall || tick_fall) walk_request <= 1'b1;
      if (lock_fall || tick_fall)              lock_lost    <= 1'b1;
      if (lock_fall)                           lock_fell    <= 1'b1;
      if (!walk_busy && walk_request && !core_tick && !lock_fall && !tick_fall) begin
        walk_busy     <= 1'b1;
        walk_request  <= 1'b0;
        pass_holdover <= lock_lost;
        pass_lock     <= lock_fell;
        lock_lost     <= 1'b0;
        lock_fell     <= 1'b0;
      end else if (walk_issue) begin
        walk_index  <= walk_index + 7'd1;
        if (walk_index == 7'd127) walk_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    if (head[2])         table_raddr = head_index[2];
    else if (snap_issue) table_raddr = snap_index_q;
    else                 table_raddr = walk_index;
  end

  // The fresh flag is read one cycle after the table address. No write
  // lands on the entry in between, because every read that would meet a
  // write of its entry is held off, and the first write of a word leaves
  // the other flags of the word fresh.
  assign read_fresh = entry_fresh(written_read[local_raddr[6:3]], written_ok[local_raddr[6:3]], local_raddr[2:0]);

  // W1: RAM data registered
  logic                  w1_valid;
  logic [6:0]            w1_index;
  logic                  w1_cmd;
  logic                  w1_lock;
  logic                  w2_valid;
  logic                  w2_fresh;
  logic [6:0]            w2_index;
  logic                  w2_cmd;
  logic                  w2_lock;
  logic [ENTRY_BITS-1:0] w2_body;
  logic [4:0]            w2_kept;
  logic [ENTRY_BITS-1:0] w2_entry;
  logic [20:0]           w2_cmd_data;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w1_valid <= walk_issue;
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    w1_index    <= walk_index;
    w1_cmd      <= walk_cmd;
    w1_lock     <= pass_lock;
    w2_index    <= w1_index;
    w2_cmd      <= w1_cmd;
    w2_lock     <= w1_lock;
    if (read_fresh) w2_body <= '0;
    else            w2_body <= table_rdata;
    w2_kept     <= {table_rdata[F_PROFILE +: 3], read_state};
    w2_fresh    <= read_fresh;
    w2_cmd_data <= cmd_rdata;
  end

  assign w2_entry = with_kept(w2_body, w2_kept);

  // W2: conditions
  // The command is due when frame + 1 - n0 is not negative. The table keeps
  // n0 - 1, so the test is the sign of one subtraction.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] frames_to_due;            // frame + 1 - n0, only its sign is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic        cmd_due;

  assign frames_to_due = core_frame - w2_cmd_data[15:0];
  assign cmd_due       = !frames_to_due[15];

  logic                  w3_valid;
  logic                  w3_fresh;
  logic [6:0]            w3_index;
  logic [ENTRY_BITS-1:0] w3_entry;
  logic [1:0]            w3_cmd_op;
  logic [2:0]            w3_cmd_profile;
  logic                  w3_cmd_due;
  logic                  w3_timed_out;
  logic                  w3_hold_all;
  logic                  w3_active;
  logic                  w3_hold_acquiring;
  logic [15:0]           w3_frame;
  logic                  w3_sets_last;   // add or re-rate applied
  logic [8:0]            w3_last_lane;   // zero unless a valid step sets it

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) w3_valid <= 1'b0;
    else          w3_valid <= w2_valid;
  end

  always_ff @(posedge core_clk) begin
    w3_index       <= w2_index;
    w3_entry       <= w2_entry;
    w3_fresh       <= w2_fresh;
    w3_cmd_op      <= w2_cmd_data[20:19];
    w3_cmd_profile <= w2_cmd_data[18:16];
    w3_cmd_due     <= w2_cmd && cmd_due;
    w3_sets_last   <= w2_cmd && cmd_due && w2_cmd_data[20:19] != CMD_DELETE;
    if (w2_valid && w2_cmd && cmd_due && w2_cmd_data[20:19] != CMD_DELETE)
      w3_last_lane <= core_frame[15:7];
    else
      w3_last_lane <= '0;
    w3_timed_out   <= (timeout[w2_entry[F_PROFILE +: 3]] != 16'd0)
                   && (16'(core_frame - w2_entry[F_LAST +: 16]) >= timeout[w2_entry[F_PROFILE +: 3]]);
    w3_hold_all    <= pass_holdover || !locked_q || tick_lost;
    w3_active      <= w2_kept[1:0] == ST_ACTIVE;
    w3_hold_acquiring <= w2_lock && w2_kept[1:0] == ST_ACQUIRING;
    w3_frame       <= core_frame;
  end

  // W3: visit of one service, written back in the same cycle
  logic        w_clear_cmd;
  logic        w_clear_end;
  logic        w_epoch;
  logic        w_holdover;
  logic        w_restart;

  always_comb begin
    walk_wdata  = w3_entry;
    w_clear_cmd = 1'b0;
    w_clear_end = 1'b0;
    w_epoch     = 1'b0;
    w_holdover  = 1'b0;
    w_restart   = 1'b0;

    if (w3_cmd_due) begin
      w_clear_cmd = 1'b1;
      case (w3_cmd_op)
        CMD_ADD: begin
          walk_wdata[F_STATE +: 2]   = ST_ACQUIRING;
          walk_wdata[F_EPOCH +: 4]   = w3_entry[F_EPOCH +: 4] + 4'd1;
          walk_wdata[F_PROFILE +: 3] = w3_cmd_profile;
          walk_wdata[F_RUN +: 2]     = 2'd0;
          walk_wdata[F_ORUN +: 2]    = 2'd0;
          walk_wdata[F_LAST +: 16]   = w3_frame;
          walk_wdata[F_END +: 29]    = 29'd0;
          w_clear_end                = 1'b1;
          w_epoch                    = 1'b1;
        end
        CMD_DELETE: begin
          walk_wdata[F_STATE +: 2]   = ST_IDLE;
          walk_wdata[F_EPOCH +: 4]   = w3_entry[F_EPOCH +: 4] + 4'd1;
          walk_wdata[F_RUN +: 2]     = 2'd0;
          walk_wdata[F_ORUN +: 2]    = 2'd0;
          w_epoch                    = 1'b1;
        end
        default: begin
          walk_wdata[F_PROFILE +: 3] = w3_cmd_profile;
          walk_wdata[F_LAST +: 16]   = w3_frame;
          w_restart                  = 1'b1;
        end
      endcase
    end

    // A re-rate restarts the timeout in the step that applies it, so the
    // old profile's timeout no longer counts there. A slow service raised
    // to a short timeout would otherwise enter holdover at once.
    // An acquiring service enters holdover only in the pass that follows
    // the fall of rx_locked. A service added while the lock is lost stays
    // acquiring, and a stopped tick holds active services only.
    if (!w_epoch && (w3_hold_acquiring || (w3_active && (w3_hold_all || (w3_timed_out && !w_restart))))) begin
      walk_wdata[F_STATE +: 2] = ST_HOLDOVER;
      w_holdover               = 1'b1;
    end
  end

  assign walk_we    = w3_valid;
  assign walk_waddr = w3_index;

  // PENDING COMMANDS
  // A command is pending while its bit differs between two distributed RAMs
  // of eight services to a word, one written by the capture and one by the
  // walk, so each has a single write port. Pending commands are service
  // configuration and survive a core reset. A capture and a clear of the
  // same service in one cycle leave the command pending, so the clear is
  // dropped then.
  (* ram_style = "distributed" *) logic [7:0] cmd_set_mem  [FLAG_WORDS];
  (* ram_style = "distributed" *) logic [7:0] cmd_done_mem [FLAG_WORDS];
  logic [7:0] set_at_capture, done_at_capture, set_at_clear, done_at_clear;
  logic [7:0] capture_bit, clear_bit;
  logic       cmd_clear;

  initial begin
    for (int w = 0; w < FLAG_WORDS; w++) begin
      cmd_set_mem[w]  = '0;
      cmd_done_mem[w] = '0;
    end
  end

  assign set_at_capture  = cmd_set_mem[cmd_set_index[6:3]];
  assign done_at_capture = cmd_done_mem[cmd_set_index[6:3]];
  assign set_at_clear    = cmd_set_mem[w3_index[6:3]];
  assign done_at_clear   = cmd_done_mem[w3_index[6:3]];
  assign capture_bit     = 8'd1 << cmd_set_index[2:0];
  assign clear_bit       = 8'd1 << w3_index[2:0];
  assign cmd_clear       = w3_valid && w_clear_cmd && !(cmd_set && cmd_set_index == w3_index);

  always_ff @(posedge core_clk) begin
    if (cmd_set)   cmd_set_mem[cmd_set_index[6:3]] <= (set_at_capture & ~capture_bit) | (~done_at_capture & capture_bit);
    if (cmd_clear) cmd_done_mem[w3_index[6:3]]     <= (done_at_clear & ~clear_bit) | (set_at_clear & clear_bit);
  end

  assign walk_cmd = cmd_set_mem[walk_index[6:3]][walk_index[2:0]] != cmd_done_mem[walk_index[6:3]][walk_index[2:0]];
  assign snap_pending_cmd = cmd_set_mem[snap_index_q[6:3]][snap_index_q[2:0]]
                         != cmd_done_mem[snap_index_q[6:3]][snap_index_q[2:0]];

  // A snapshot read waits for a cycle without a write of its entry. Both
  // write hits are compared a cycle ahead, against the index that
  // snap_index_q takes at the same edge, which keeps the compares off the
  // path from the snapshot issue to the table read address.
  logic [6:0] snap_index_next;
  logic       snap_meets_walk;           // w3_valid && w3_index == snap_index_q
  logic       snap_meets_head;           // head[6] && s6_index == snap_index_q

  assign snap_index_next = (reg_req && reg_we && reg_addr == ADDR_SNAP_INDEX) ? reg_wdata[6:0] : snap_index_q;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      snap_meets_walk <= 1'b0;
      snap_meets_head <= 1'b0;
    end else begin
      snap_meets_walk <= w2_valid && w2_index == snap_index_next;
      snap_meets_head <= head[5] && head_index[5] == snap_index_next;
    end
  end

  assign snap_issue = snap_pending && !head[2] && !snap_meets_walk && !snap_meets_head;

  // TABLE WRITE
  // An entry that was fresh at its read is still fresh at its write, because
  // no other write of the entry comes between them.
  logic write_fresh;

  assign write_fresh = head[6] ? s6_fresh : w3_fresh;

  always_comb begin
    table_we    = head[6] || walk_we;
    table_waddr = head[6] ? s6_index : walk_waddr;
    table_wdata = head[6] ? s6_entry : walk_wdata;

    block_wdata          = to_block(table_wdata);
    block_wdata[26:0]    = s6_stale_lanes;
    block_wdata[53:27]   = s6_over_lanes;
    block_wdata[80:54]   = s6_end_lanes;
    block_wdata[89:81]   = s6_last_lane | w3_last_lane;

    lane_we              = '1;
    lane_we[2:0]         = {3{write_fresh || (head[6] && s6_sets_stale)}};
    lane_we[5:3]         = {3{write_fresh || (head[6] && s6_sets_over)}};
    lane_we[8:6]         = {3{write_fresh || (head[6] ? s6_write : w_clear_end)}};
    lane_we[9]           = write_fresh || (head[6] ? s6_write : w3_sets_last);
  end

  // MAPPER AND COUNTER OUTPUTS
  // Every accepted or re-centering container is posted at its decision with
  // its release frame, and the mapper holds it until then. The walk is held
  // off the two output cycles of a container, so the sources never meet.
  // The holdover of an acquiring service is posted but not counted, because
  // the holdover counter takes entries from the active state only.
  logic rel_sample, rel_holdover, epoch_recenter, epoch_walk, cnt_decision, cnt_holdover;

  assign rel_sample     = s6_write;
  assign rel_holdover   = !s6_write && w3_valid && w_holdover;
  assign epoch_recenter = head[6] && s6_action == ACT_RECENTER;
  assign epoch_walk     = !epoch_recenter && w3_valid && w_epoch;
  assign cnt_decision   = head[6] && s6_action != ACT_IDLE && s6_action != ACT_HOLD;
  assign cnt_holdover   = !cnt_decision && !s7_lost_valid && w3_valid && w_holdover && w3_active;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rel_valid <= 1'b0;
      epoch_we  <= 1'b0;
      cnt_valid <= 1'b0;
    end else begin
      rel_valid <= rel_sample || rel_holdover;
      epoch_we  <= epoch_recenter || epoch_walk;
      cnt_valid <= cnt_decision || s7_lost_valid || cnt_holdover;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rel_sample) begin
      rel_kind  <= (s6_action == ACT_RECENTER) ? EV_RECENTER
                 : s6_no_sample                  ? REL_NO_SAMPLE : EV_SAMPLE;
      rel_index <= s6_index;
      rel_ts    <= s6_ts;
      rel_frame <= s6_release;
    end else if (rel_holdover) begin
      rel_kind  <= EV_HOLDOVER;
      rel_index <= w3_index;
      rel_ts    <= '0;
      rel_frame <= w3_frame;
    end

    if (epoch_recenter) begin
      epoch_index <= s6_index;
      epoch_value <= s6_entry[F_EPOCH +: 4];
    end else if (epoch_walk) begin
      epoch_index <= w3_index;
      epoch_value <= walk_wdata[F_EPOCH +: 4];
    end

    cnt_amount <= 8'd1;
    if (cnt_decision) begin
      cnt_service <= {GROUP_ID, s6_index};
      case (s6_action)
        ACT_ACCEPT:   cnt_id <= CNT_ACCEPTED;
        ACT_RECENTER: cnt_id <= CNT_RECENTER;
        ACT_STALE:    cnt_id <= CNT_STALE;
        default:      cnt_id <= CNT_OVERFLOW;
      endcase
    end else if (s7_lost_valid) begin
      cnt_service <= {GROUP_ID, s7_index};
      cnt_id      <= CNT_LOST;
      cnt_amount  <= s7_lost;
    end else if (cnt_holdover) begin
      cnt_service <= {GROUP_ID, w3_index};
      cnt_id      <= CNT_HOLDOVER;
    end
  end

  // TRACE
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) trc_acc_valid <= 1'b0;
    else          trc_acc_valid <= head[6];
  end

  always_ff @(posedge core_clk) begin
    if (head[6]) begin
      trc_acc_index  <= s6_index;
      trc_acc_ts     <= s6_ts;
      trc_acc_action <= s6_action;
      trc_acc_fill   <= s6_fill;
      trc_rel_m      <= s6_release;
    end
  end

  // REGISTER PORT
  logic [31:0] idle_drops;
  logic [31:0] hold_drops;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      idle_drops <= '0;
      hold_drops <= '0;
    end else begin
      if (head[6] && s6_action == ACT_IDLE) idle_drops <= idle_drops + 32'd1;
      if (head[6] && s6_action == ACT_HOLD) hold_drops <= hold_drops + 32'd1;
    end
  end

  // Timeouts are configuration and keep their value through a core reset.
  always @(posedge core_clk) begin
    if (!core_rst && reg_req && reg_we && reg_addr[9:3] == ADDR_TIMEOUT[9:3])
      timeout[reg_addr[2:0]] <= reg_wdata[15:0];
  end

  initial begin
    for (int p = 0; p < PROFILES; p++) timeout[p] = 16'd0;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      snap_pending <= 1'b0;
      snap_wait    <= 1'b0;
      snap_copy    <= 1'b0;
      snap_ready   <= 1'b0;
      snap_index_q <= '0;
      snap_entry   <= '0;
      snap_cmd     <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      snap_wait <= snap_issue;
      snap_copy <= snap_wait && !(reg_req && reg_we && reg_addr == ADDR_SNAP_INDEX);
      if (snap_issue) begin
        snap_pending <= 1'b0;
        snap_cmd     <= snap_pending_cmd;
      end
      if (snap_copy) begin
        snap_entry <= w2_entry;
        snap_ready <= 1'b1;
      end

      reg_ack <= reg_req;
      if (reg_req && reg_we) begin
        if (reg_addr == ADDR_SNAP_INDEX) begin
          snap_index_q <= reg_wdata[6:0];
          snap_pending <= 1'b1;
          snap_ready   <= 1'b0;
        end
      end else if (reg_req) begin
        if (reg_addr[9:3] == ADDR_TIMEOUT[9:3]) begin
          reg_rdata <= {16'd0, timeout[reg_addr[2:0]]};
        end else begin
          case (reg_addr)
            ADDR_SNAP_INDEX:  reg_rdata <= {25'd0, snap_index_q};
            ADDR_SNAP_STATUS: reg_rdata <= {snap_ready, 13'd0, snap_cmd, 1'b0,
                                            1'b0, snap_entry[F_PROFILE +: 3],
                                            snap_entry[F_ORUN +: 2],
                                            snap_entry[F_RUN +: 2], snap_entry[F_EPOCH +: 4],
                                            2'd0, snap_entry[F_STATE +: 2]};
            ADDR_SNAP_END:    reg_rdata <= {snap_entry[F_END +: 29], 3'd0};
            ADDR_SNAP_STALE:  reg_rdata <= {snap_entry[F_STALE_TS +: 29], 3'd0};
            ADDR_SNAP_LAST:   reg_rdata <= {16'd0, snap_entry[F_LAST +: 16]};
            ADDR_SNAP_OVER:   reg_rdata <= {snap_entry[F_OVER_TS +: 29], 3'd0};
            ADDR_IDLE_DROPS:  reg_rdata <= idle_drops;
            ADDR_HOLD_DROPS:  reg_rdata <= hold_drops;
            default:          reg_rdata <= '0;
          endcase
        end
      end
    end
  end

endmodule
