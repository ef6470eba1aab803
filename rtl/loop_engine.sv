// Loop engine of one service group, visiting one service per loop cycle.
module loop_engine
  import fgotn_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        loop_clk,
  input  logic        loop_rst,

  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [1:0]  ev_kind,
  input  logic [6:0]  ev_index,
  input  logic [31:0] ev_error,
  input  logic [15:0] ev_frame,

  input  logic        loop_tick,
  input  logic [15:0] loop_frame,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [8:0]  cmd_service,
  input  logic [31:0] cmd_fnom,
  input  logic [2:0]  cmd_profile,
  input  logic [15:0] cmd_frame,

  output logic        vis_valid,
  output logic [6:0]  vis_index,
  output logic [15:0] vis_frame,
  output logic [31:0] vis_freq,
  output logic [4:0]  vis_base,
  output logic        vis_active,
  output logic        vis_add,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        trc_valid,
  output logic [1:0]  trc_kind,
  output logic [6:0]  trc_index,
  output logic [31:0] trc_error,
  output logic [15:0] trc_rel_frame,
  output logic [15:0] trc_loop_frame
);

  localparam int N = GROUP_SERVICES;

  localparam logic [9:0] REG_OVERRUN  = 10'h010;
  localparam logic [9:0] REG_AGED     = 10'h011;
  localparam logic [9:0] REG_SELECT   = 10'h020;
  localparam logic [9:0] REG_FREQ     = 10'h021;
  localparam logic [9:0] REG_INTEGRAL = 10'h022;
  localparam logic [9:0] REG_FNOM     = 10'h023;
  localparam logic [9:0] REG_STATE    = 10'h024;

  // EVENT FIFO
  // e is saturated to 16 bits on entry, the width the filter uses and the
  // mapper sends, so the trace gives e saturated as well.
  localparam int EVENT_BITS = 2 + 7 + 16 + 16;

  logic                  fifo_valid;
  logic                  fifo_pop;
  logic [EVENT_BITS-1:0] fifo_data;
  logic [15:0]           ev_error_sat;

  assign ev_error_sat = ev_error[31:15] == '0 || ev_error[31:15] == '1 ? ev_error[15:0]
                                                                       : {ev_error[31], {15{!ev_error[31]}}};

  async_fifo #(.WIDTH(EVENT_BITS), .DEPTH_LOG2(4)) u_event_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(ev_valid), .wr_ready(ev_ready),
    .wr_data({ev_kind, ev_index, ev_error_sat, ev_frame}),
    .rd_clk(loop_clk), .rd_rst(loop_rst), .rd_valid(fifo_valid), .rd_ready(fifo_pop),
    .rd_data(fifo_data)
  );

  // SCAN
  logic        scan_run;
  logic        scan_active;             // a service is read in this cycle
  logic [6:0]  scan_index;
  logic        scan_parity;
  logic [15:0] frame_even, frame_odd;   // L of the scans in flight, by parity
  logic [15:0] frame_scan;              // L of the latest scan
  logic        tick_held;
  logic [15:0] tick_held_frame;
  logic        scan_start;
  logic [15:0] start_frame;
  logic        snap_addressed;
  logic        scan_known;              // a scan has started since the loop reset
  logic        scan_first;              // the running scan is the first since the loop reset

  // A snapshot read takes the read port of the state memory for one cycle,
  // and the scan waits for it.
  assign scan_active = scan_run && !snap_addressed;
  assign scan_start  = (loop_tick || tick_held) && (!scan_run || (scan_active && scan_index == 7'(N - 1)));
  assign start_frame = loop_tick ? loop_frame : tick_held_frame;

  // A tick that comes before the previous scan has ended waits for it, so
  // two visits of one service are always at least N cycles apart.
  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst) begin
      scan_run    <= 1'b0;
      scan_index  <= '0;
      scan_parity <= 1'b0;
      scan_known  <= 1'b0;
      scan_first  <= 1'b0;
      tick_held   <= 1'b0;
    end else begin
      if (scan_active) begin
        scan_index <= scan_index + 7'd1;
        if (scan_index == 7'(N - 1)) scan_run <= 1'b0;
      end
      if (scan_start) begin
        scan_run    <= 1'b1;
        scan_index  <= '0;
        scan_parity <= ~scan_parity;
        scan_known  <= 1'b1;
        scan_first  <= !scan_known;
        tick_held   <= 1'b0;
      end else if (loop_tick) begin
        tick_held <= 1'b1;
      end
    end
  end

  // The frames are read only behind a scan that set them.
  always_ff @(posedge loop_clk) begin
    if (scan_start) begin
      if (scan_parity) frame_even <= start_frame;
      else             frame_odd  <= start_frame;
      frame_scan <= start_frame;
    end
    if (!scan_start && loop_tick) tick_held_frame <= loop_frame;
  end

  // STATE MEMORIES
  // Each write port has its own block RAM memory, filled to whole 36-bit
  // words. Op and the multiframe of n0 would add a block RAM, so they are
  // kept in distributed RAM. The release frame of the event fits beside the
  // saturated e.
  // A read that meets a write of the same entry is never used: the scan is
  // far from its own write-back, the event drain and the command check keep
  // clear of the read, and the snapshot takes the write-back registers.
  // Synthesis is therefore told to add no collision logic.
  (* no_rw_check *) logic [102:0] state_mem [N];   // {edge, F_nom, profile, state, F, I}
  (* no_rw_check *) logic [34:0]  next_mem  [N];   // {F_nom, profile} of the command
  (* no_rw_check *) logic [33:0]  ev_mem    [N];   // {m, kind, e}
  (* ram_style = "distributed" *) logic [9:0] due_mem [N];    // {set bit, op, n0[15:9]} of the command

  initial begin
    for (int s = 0; s < N; s++) begin
      state_mem[s] = {2'b11, 101'd0};
      next_mem[s]  = '0;
      due_mem[s]   = '0;
      ev_mem[s]    = '0;
    end
  end

  logic [7:0]   written;                // write-backs since the loop reset, up to N

  // PENDING FLAGS
  // The flags are held in distributed RAM, eight services to a word, and a
  // word is always rewritten whole. Each flag is the difference of two bits
  // with one writer each, so every memory has a single write port.
  localparam int WORDS = N / 8;

  (* ram_style = "distributed" *) logic [7:0] ev_set_mem   [WORDS];   // written by the drain
  (* ram_style = "distributed" *) logic [7:0] ev_clear_mem [WORDS];   // written by the scan
  (* ram_style = "distributed" *) logic [7:0] done_mem     [WORDS];   // written by the write-back

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      ev_set_mem[w]   = '0;
      ev_clear_mem[w] = '0;
      done_mem[w]     = '0;
    end
  end

  // EVENT DRAIN
  // An event is written one cycle after it leaves the holding register. It
  // stays there while its service is the one read in that cycle, so it is
  // either read by this visit or left pending for the next one.
  logic        held_valid;
  logic [1:0]  held_kind;
  logic [6:0]  held_index;
  logic [15:0] held_error;
  logic [15:0] held_frame;
  logic [6:0]  fifo_index;
  logic [6:0]  held_before;   // held_index - 1
  logic        held_zero;
  logic        ev_move;
  logic        ev_wr;
  logic [6:0]  ev_wr_index;
  logic [33:0] ev_wr_data;
  logic        overrun_hit;
  logic [31:0] overrun_count;
  logic        drain_old;
  logic        ev_keep;
  logic        aged_at_drain, aged_at_visit;
  logic [31:0] aged_count;

  assign fifo_index = fifo_data[32 +: 7];

  // The test for the next read is kept short by comparing with index - 1,
  // and it holds an event for service 0 at any tick, scan or not. In the
  // cycle of a snapshot read the paused scan reads scan_index next, so no
  // event moves then.
  assign ev_move  = held_valid && !snap_addressed && !(scan_active && held_before == scan_index) &&
                    !(held_zero && (loop_tick || tick_held));
  assign fifo_pop = fifo_valid && (!held_valid || ev_move);

  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst) begin
      held_valid <= 1'b0;
      ev_wr      <= 1'b0;
    end else begin
      if (fifo_pop)     held_valid <= 1'b1;
      else if (ev_move) held_valid <= 1'b0;
      ev_wr <= ev_move;
    end
  end

  always_ff @(posedge loop_clk) begin
    if (fifo_pop) begin
      {held_kind, held_index, held_error, held_frame} <= fifo_data;
      held_before <= fifo_index - 7'd1;
      held_zero   <= fifo_index == 7'd0;
    end
    ev_wr_index <= held_index;
    ev_wr_data  <= {held_frame, held_kind, held_error};
  end

  // EVENT AGE AT THE DRAIN
  // The drain knows the loop frame of the visit that will read the event,
  // the running scan's if it has not passed the service and else the next
  // one, which always follows it by one. An event that this visit would
  // drop for its age is dropped at once, so it never replaces a pending
  // event that the visit can use. Both ages are taken a cycle early from
  // the holding register, and the write only picks one. Before the first
  // scan after a loop reset nothing is pending and the frames are unknown,
  // so every event is written and judged at its visit.
  logic [15:0] held_lag;                // against the frame of the scan in force next cycle
  logic        old_this, old_next;
  logic        visit_this_scan;

  assign held_lag = (scan_start ? start_frame : frame_scan) - held_frame;

  always_ff @(posedge loop_clk) begin
    old_this <= !(held_lag[15:2] == '0 && held_lag[1:0] != 2'd3);
    old_next <= !(held_lag == '1 || held_lag[15:1] == '0);
  end

  assign visit_this_scan = scan_run && scan_index <= ev_wr_index;
  assign drain_old       = scan_known && (visit_this_scan ? old_this : old_next);
  assign ev_keep         = ev_wr && !drain_old;

  always_ff @(posedge loop_clk) begin
    if (ev_keep) begin
      ev_mem[ev_wr_index] <= ev_wr_data;
    end
  end

  // EVENT FLAGS
  // A loop reset clears only the word flags. The first event of a word after
  // it copies the clear word into the set word, so the stale bits of the
  // word's other services cancel.
  logic [WORDS-1:0] ev_word_ok;
  logic [7:0]       set_at_scan, clear_at_scan, set_at_drain, clear_at_drain;
  logic [7:0]       set_word, clear_word;
  logic [7:0]       drain_bit, scan_bit;
  logic             scan_word_ok, drain_word_ok;
  logic             ev_at_scan, ev_at_drain;

  assign set_at_scan    = ev_set_mem[scan_index[6:3]];
  assign clear_at_scan  = ev_clear_mem[scan_index[6:3]];
  assign set_at_drain   = ev_set_mem[ev_wr_index[6:3]];
  assign clear_at_drain = ev_clear_mem[ev_wr_index[6:3]];
  assign scan_word_ok   = ev_word_ok[scan_index[6:3]];
  assign drain_word_ok  = ev_word_ok[ev_wr_index[6:3]];
  assign ev_at_scan     = scan_word_ok && set_at_scan[scan_index[2:0]] != clear_at_scan[scan_index[2:0]];
  assign ev_at_drain    = drain_word_ok && set_at_drain[ev_wr_index[2:0]] != clear_at_drain[ev_wr_index[2:0]];

  assign drain_bit  = 8'd1 << ev_wr_index[2:0];
  assign scan_bit   = 8'd1 << scan_index[2:0];
  assign set_word   = ((drain_word_ok ? set_at_drain : clear_at_drain) & ~drain_bit) | (~clear_at_drain & drain_bit);
  assign clear_word = (clear_at_scan & ~scan_bit) | (set_at_scan & scan_bit);

  // The drain never writes the service that the scan clears in the same
  // cycle, so the two words can be rewritten independently. The scan leaves
  // a word alone until it is valid, because the drain may be copying it.
  always_ff @(posedge loop_clk) begin
    if (ev_keep) ev_set_mem[ev_wr_index[6:3]] <= set_word;
    if (scan_active && scan_word_ok) ev_clear_mem[scan_index[6:3]] <= clear_word;
  end

  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst) begin
      ev_word_ok    <= '0;
      overrun_hit   <= 1'b0;
      overrun_count <= '0;
      aged_at_drain <= 1'b0;
      aged_count    <= '0;
    end else begin
      if (ev_keep) ev_word_ok[ev_wr_index[6:3]] <= 1'b1;
      overrun_hit   <= ev_keep && ev_at_drain;
      aged_at_drain <= ev_wr && drain_old;
      if (overrun_hit) overrun_count <= overrun_count + 32'd1;
      aged_count <= aged_count + 32'({aged_at_drain && aged_at_visit, aged_at_drain != aged_at_visit});
    end
  end

  // COMMAND INTAKE
  logic        cmd_take;
  logic        cmd_wr;
  logic [6:0]  cmd_wr_index;
  logic [34:0] cmd_wr_next;
  logic [8:0]  cmd_wr_due;
  logic [6:0]  cmd_multiframe;
  logic [7:0]  done_at_cmd;

  assign done_at_cmd = done_mem[cmd_wr_index[6:3]];

  assign cmd_take = cmd_valid && cmd_service[8:7] == 2'(GROUP) && cmd_op != CMD_SHARE;

  // n0 is always the first frame of a multiframe, so only its multiframe is
  // kept. An n0 inside a multiframe is moved to the next boundary, so the
  // command never takes effect before it.
  assign cmd_multiframe = cmd_frame[15:9] + 7'(cmd_frame[8:0] != '0);

  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst) cmd_wr <= 1'b0;
    else          cmd_wr <= cmd_take;
  end

  always_ff @(posedge loop_clk) begin
    if (cmd_take) begin
      cmd_wr_index <= cmd_service[6:0];
      cmd_wr_next  <= {cmd_fnom, cmd_profile};
      cmd_wr_due   <= {cmd_op, cmd_multiframe};
    end
  end

  always_ff @(posedge loop_clk) begin
    if (cmd_wr) begin
      next_mem[cmd_wr_index] <= cmd_wr_next;
      due_mem[cmd_wr_index]  <= {~done_at_cmd[cmd_wr_index[2:0]], cmd_wr_due};
    end
  end

  // READ
  logic [6:0]   select;
  logic [6:0]   read_index;
  logic         q1_valid;
  logic [6:0]   q1_index;
  logic         q1_parity, q1_ev, q1_done, q1_fresh;
  logic [15:0]  q1_frame;
  logic         q1_cmd;
  logic         q1_touch;
  logic         cmd_at_read;
  logic [102:0] state_rd;
  logic [34:0]  next_rd;
  logic [9:0]   due_rd;
  logic [7:0]   done_at_scan;
  logic [33:0]  ev_rd;

  assign read_index  = snap_addressed ? select : scan_index;
  assign cmd_at_read  = cmd_wr && cmd_wr_index == scan_index;
  assign done_at_scan = done_mem[scan_index[6:3]];

  always_ff @(posedge loop_clk) begin
    state_rd <= state_mem[read_index];
    next_rd  <= next_mem[scan_index];
    due_rd   <= due_mem[scan_index];
    ev_rd    <= ev_mem[scan_index];
  end

  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst) q1_valid <= 1'b0;
    else          q1_valid <= scan_active;
  end

  // A command written in the cycle of the read is not seen by this visit.
  // A visit is touched by every command for its service from the cycle of
  // its read on, and a touched visit leaves the command pending. Each visit
  // of the first scan after a loop reset comes before its service's first
  // write-back, so it is fresh.
  always_ff @(posedge loop_clk) begin
    q1_index  <= scan_index;
    q1_parity <= scan_parity;
    q1_frame  <= frame_scan;
    q1_ev     <= ev_at_scan;
    q1_done   <= done_at_scan[scan_index[2:0]];
    q1_touch  <= cmd_at_read;
    q1_fresh  <= scan_first;
  end

  // COMMAND AGE
  // The block RAM outputs go straight to the q2 registers.
  logic [15:0] c_lag;
  logic        c_late;

  // A command is due from loop frame n0-3 on, so one whose visit was lost to
  // a loop reset is still applied at the next visit. The test is L - n0 + 3
  // >= 0 in 16 bits, taken on L - n0 so that it needs a single carry chain,
  // and the low 9 bits of n0 are zero.
  assign c_lag  = {q1_frame[15:9] - due_rd[6:0], q1_frame[8:0]};
  assign c_late = c_lag[14:2] == '1 && c_lag[1:0] != 2'd0;
  assign q1_cmd = due_rd[9] != q1_done && !q1_touch;

  logic         q2_valid;
  logic [6:0]   q2_index;
  logic         q2_parity, q2_pending, q2_due, q2_fresh, q2_touch;
  logic [15:0]  q2_frame;
  logic [102:0] q2_state;
  logic [34:0]  q2_next;
  logic [1:0]   q2_op;
  logic [33:0]  q2_evw;   // {m, kind, e}

  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst) q2_valid <= 1'b0;
    else          q2_valid <= q1_valid;
  end

  always_ff @(posedge loop_clk) begin
    q2_index   <= q1_index;
    q2_parity  <= q1_parity;
    q2_frame   <= q1_frame;
    q2_pending <= q1_ev;
    q2_due     <= q1_cmd && c_lag[15] == c_late;
    q2_fresh   <= q1_fresh;
    q2_touch   <= q1_touch || (cmd_wr && cmd_wr_index == q1_index);
    q2_state   <= state_rd;
    q2_next    <= next_rd;
    q2_op      <= due_rd[8:7];
    q2_evw     <= ev_rd;
  end

  // EVENT AGE
  // An event of release frame m is used up to loop frame m+2. An older one,
  // such as one held in the mapper through a loop reset, is dropped. m comes
  // from the block RAM, whose output is late, so the test is made from the
  // q2 registers. The aged count still takes it at the edge it would have
  // taken a registered test.
  logic [15:0] e_lag;
  logic        q2_ev;

  assign e_lag         = q2_frame - q2_evw[33:18];
  assign q2_ev         = q2_pending && e_lag[15:2] == '0 && e_lag[1:0] != 2'd3;
  assign aged_at_visit = q2_valid && q2_pending && !(e_lag[15:2] == '0 && e_lag[1:0] != 2'd3);

  logic [31:0] c_fnom;
  logic [2:0]  c_profile;
  logic [1:0]  stored_edge;
  logic [36:0] stored_cfg;
  logic [31:0] stored_freq, stored_integral;

  assign {c_fnom, c_profile} = q2_next;
  assign {stored_edge, stored_cfg, stored_freq, stored_integral} = q2_state;

  logic [31:0] post_fnom;
  logic [2:0]  post_profile;
  logic [1:0]  post_state, post_edge;
  logic        post_reset, post_add;

  always_comb begin
    {post_fnom, post_profile, post_state} = stored_cfg;
    post_reset = q2_fresh;
    post_add   = 1'b0;
    if (q2_due) begin
      case (q2_op)
        CMD_ADD: begin
          post_state   = ST_ACQUIRING;
          post_fnom    = c_fnom;
          post_profile = c_profile;
          post_reset   = 1'b1;
          post_add     = 1'b1;
        end
        CMD_DELETE: post_state = ST_IDLE;
        CMD_RERATE: begin
          post_fnom    = c_fnom;
          post_profile = c_profile;
          post_reset   = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // F = F_nom sits at both clamp edges only while F_nom >> CLAMP_SHIFT is 0
  assign post_edge = post_reset ? {2{post_fnom[31:CLAMP_SHIFT] == '0}} : stored_edge;

  logic        q3_valid;
  logic [6:0]  q3_index;
  logic        q3_parity, q3_ev, q3_add, q3_cmd_done, q3_touch, q3_reset;
  logic [31:0] q3_fnom, q3_freq, q3_integral;
  logic [2:0]  q3_profile;
  logic [1:0]  q3_state, q3_edge;
  logic [15:0] q3_frame;
  logic [33:0] q3_evw;

  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst) q3_valid <= 1'b0;
    else          q3_valid <= q2_valid;
  end

  always_ff @(posedge loop_clk) begin
    q3_index    <= q2_index;
    q3_parity   <= q2_parity;
    q3_frame    <= q2_frame;
    q3_ev       <= q2_ev;
    q3_evw      <= q2_evw;
    q3_fnom     <= post_fnom;
    q3_profile  <= post_profile;
    q3_state    <= post_state;
    q3_freq     <= stored_freq;
    q3_reset    <= post_reset;
    q3_edge     <= post_edge;
    q3_integral <= post_reset ? 32'd0 : stored_integral;
    q3_add      <= post_add;
    q3_cmd_done <= q2_due;
    q3_touch    <= q2_touch || (cmd_wr && cmd_wr_index == q2_index);
  end

  // EVENT
  logic [1:0]  e_kind;
  logic [15:0] e_error;
  logic [15:0] e_tag;
  logic        e_run;
  logic [1:0]  e_state;

  assign {e_tag, e_kind, e_error} = q3_evw;

  // A sample runs the filter in every state but idle and leaves the state
  // as it is. Idle services drop every event.
  always_comb begin
    e_run   = q3_ev && q3_state != ST_IDLE && e_kind != 2'd3;
    e_state = q3_state;
    if (e_run && e_kind == EV_RECENTER) e_state = ST_ACTIVE;
    if (e_run && e_kind == EV_HOLDOVER) e_state = ST_HOLDOVER;
  end

  // PROFILE TABLE
  // The register port reads its own copy of the gains, addressed as the
  // registers are, so no copy is read at two addresses.
  logic [31:0] kp_table  [PROFILES];
  logic [31:0] ki_table  [PROFILES];
  logic [31:0] gain_copy [2 * PROFILES];   // Kp at even and Ki at odd addresses

  initial begin
    for (int p = 0; p < PROFILES; p++) begin
      kp_table[p] = '0;
      ki_table[p] = '0;
    end
    for (int p = 0; p < 2 * PROFILES; p++) gain_copy[p] = '0;
  end

  // Without a run e is zero, so the filter hands the integral through
  // unchanged and the write-back can always write the whole state word.
  // After a reset I is zero as well, and the filter's F is then F_nom.
  logic        q4_valid;
  logic [6:0]  q4_index;
  logic        q4_touch;
  logic [31:0] q4_kp, q4_ki, q4_integral, q4_fnom;
  logic [15:0] q4_error;
  logic [1:0]  q4_edge;
  logic [47:0] q4_side;

  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst) q4_valid <= 1'b0;
    else          q4_valid <= q3_valid;
  end

  always_ff @(posedge loop_clk) begin
    q4_kp       <= kp_table[q3_profile];
    q4_ki       <= ki_table[q3_profile];
    q4_error    <= e_run && e_kind == EV_SAMPLE ? e_error : 16'd0;
    q4_integral <= q3_integral;
    q4_fnom     <= q3_fnom;
    q4_edge     <= q3_edge;
    q4_index    <= q3_index;
    q4_touch    <= q3_touch || (cmd_wr && cmd_wr_index == q3_index);
    q4_side     <= {q3_parity, e_run || q3_reset, q3_add, q3_cmd_done, e_state, q3_profile,
                    5'((6'(q3_fnom[31:27]) + 6'd1) >> 1), q3_edge, q3_freq};
  end

  // TRACE
  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst) trc_valid <= 1'b0;
    else          trc_valid <= q3_valid && q3_ev;
  end

  always_ff @(posedge loop_clk) begin
    trc_kind       <= e_kind;
    trc_index      <= q3_index;
    trc_error      <= 32'($signed(e_error));
    trc_rel_frame  <= e_tag;
    trc_loop_frame <= q3_frame;
  end

  // FILTER
  logic        f_valid;
  logic [47:0] f_side;
  logic [6:0]  f_index;
  logic        f_touch;
  logic [31:0] f_freq, f_integral, f_fnom;
  logic [1:0]  f_edge;

  loop_filter #(.SIDE(48), .KEY(7)) u_filter (
    .clk(loop_clk), .rst(loop_rst),
    .in_valid(q4_valid), .in_side(q4_side), .in_key(q4_index), .in_mark(q4_touch),
    .in_kp(q4_kp), .in_ki(q4_ki), .in_error(q4_error),
    .in_integral(q4_integral), .in_fnom(q4_fnom), .in_edge(q4_edge),
    .hit_valid(cmd_wr), .hit_key(cmd_wr_index),
    .out_valid(f_valid), .out_side(f_side), .out_key(f_index), .out_mark(f_touch),
    .out_freq(f_freq), .out_integral(f_integral), .out_fnom(f_fnom), .out_edge(f_edge)
  );

  logic        f_parity, f_new, f_add, f_cmd_done;   // new: F and edges from the filter
  logic [1:0]  f_state, f_edge_kept;
  logic [2:0]  f_profile;
  logic [4:0]  f_base;
  logic [31:0] f_freq_kept;

  assign {f_parity, f_new, f_add, f_cmd_done, f_state, f_profile,
          f_base, f_edge_kept, f_freq_kept} = f_side;

  // WRITE-BACK AND VISIT
  // The state memory is written one cycle after the visit is presented,
  // from the same registers, so a visit cut by a loop reset leaves no trace
  // in either.
  logic         wb_valid;
  logic         wb_parity, wb_cmd_clear;
  logic [31:0]  wb_integral, wb_fnom;
  logic [2:0]   wb_profile;
  logic [1:0]   wb_state, wb_edge;
  logic [102:0] wb_word;

  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst) wb_valid <= 1'b0;
    else          wb_valid <= f_valid;
  end

  always_ff @(posedge loop_clk) begin
    vis_index   <= f_index;
    wb_parity   <= f_parity;
    vis_freq    <= f_new ? f_freq : f_freq_kept;
    wb_edge     <= f_new ? f_edge : f_edge_kept;
    wb_integral <= f_integral;
    wb_fnom     <= f_fnom;
    wb_profile  <= f_profile;
    wb_state    <= f_state;
    vis_base    <= f_state != ST_IDLE ? f_base : 5'd0;
    vis_active  <= f_state != ST_IDLE;
    vis_add     <= f_add;
    wb_cmd_clear <= f_cmd_done && !f_touch && !(cmd_wr && cmd_wr_index == f_index);
  end

  assign vis_valid = wb_valid;
  assign vis_frame = wb_parity ? frame_odd : frame_even;
  assign wb_word   = {wb_edge, wb_fnom, wb_profile, wb_state, vis_freq, wb_integral};

  always_ff @(posedge loop_clk) begin
    if (wb_valid) state_mem[vis_index] <= wb_word;
  end

  // A loop reset clears the filter state of every service. The first scan
  // after it writes the services back in index order from 0, so a service
  // is fresh while its index is at or above this count.
  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst)                     written <= '0;
    else if (wb_valid && !written[7]) written <= written + 8'd1;
  end

  // COMMAND FLAGS
  // A command stays pending when it is written after the read of its
  // service, even when the visit applied the previous one. The command
  // write in the write-back cycle is the last such case. Flags are kept
  // through a loop reset.
  logic [7:0] done_word;

  assign done_word = done_mem[vis_index[6:3]] ^ (8'd1 << vis_index[2:0]);

  always_ff @(posedge loop_clk) begin
    if (wb_valid && wb_cmd_clear && !(cmd_wr && cmd_wr_index == vis_index))
      done_mem[vis_index[6:3]] <= done_word;
  end

  // REGISTER PORT
  logic         req_q, we_q;
  logic [9:0]   addr_q;
  logic [31:0]  wdata_q;
  logic         select_write;
  logic         snap_read, snap_hit, snap_fresh;
  logic [100:0] snap_state;
  logic [36:0]  snap_cfg;
  logic [31:0]  snap_freq, snap_integral;
  logic [31:0]  read_data;
  logic         read_gain, read_overrun, read_aged, read_select, read_freq, read_integral, read_fnom, read_state;

  assign select_write = req_q && we_q && addr_q == REG_SELECT;

  // The snapshot is complete two cycles after the SELECT write is
  // acknowledged, before the next request can reach the read multiplexer.
  // A write-back to the selected service in the cycle of the snapshot read
  // is taken from the write-back registers in that cycle, and the memory
  // output of the next cycle is then ignored.
  always_ff @(posedge loop_clk) begin
    if (snap_addressed) begin
      snap_hit   <= wb_valid && vis_index == select;
      snap_fresh <= {1'b0, select} >= written && !(wb_valid && vis_index == select);
    end
    if (snap_addressed ? wb_valid && vis_index == select : snap_read && !snap_hit)
      snap_state <= snap_addressed ? wb_word[100:0] : state_rd[100:0];
  end

  assign {snap_cfg, snap_freq, snap_integral} = snap_state;

  always_ff @(posedge loop_clk) begin
    if (req_q && we_q && addr_q[9:4] == '0) begin
      if (addr_q[0]) ki_table[addr_q[3:1]] <= wdata_q;
      else           kp_table[addr_q[3:1]] <= wdata_q;
      gain_copy[addr_q[3:0]] <= wdata_q;
    end
  end

  // The register is decoded with the request, so the read is an AND-OR of
  // one-hot selects. A fresh service reads F_nom as F and zero as I.
  assign read_data = (read_gain ? gain_copy[addr_q[3:0]] : 32'd0) |
                     (read_overrun ? overrun_count : 32'd0) |
                     (read_aged ? aged_count : 32'd0) |
                     (read_select ? 32'(select) : 32'd0) |
                     (read_freq && !snap_fresh ? snap_freq : 32'd0) |
                     (read_integral && !snap_fresh ? snap_integral : 32'd0) |
                     (read_fnom || (read_freq && snap_fresh) ? snap_cfg[36:5] : 32'd0) |
                     (read_state ? {25'd0, snap_cfg[4:2], 2'd0, snap_cfg[1:0]} : 32'd0);

  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst) begin
      req_q          <= 1'b0;
      select         <= '0;
      snap_addressed <= 1'b0;
      snap_read      <= 1'b0;
      reg_ack        <= 1'b0;
    end else begin
      req_q          <= reg_req;
      snap_addressed <= select_write;
      snap_read      <= snap_addressed;
      reg_ack        <= req_q;
      if (select_write) select <= wdata_q[6:0];
    end
  end

  // Request payload, used only behind req_q
  always_ff @(posedge loop_clk) begin
    if (reg_req) begin
      we_q          <= reg_we;
      addr_q        <= reg_addr;
      wdata_q       <= reg_wdata;
      read_gain     <= !reg_we && reg_addr[9:4] == '0;
      read_overrun  <= !reg_we && reg_addr == REG_OVERRUN;
      read_aged     <= !reg_we && reg_addr == REG_AGED;
      read_select   <= !reg_we && reg_addr == REG_SELECT;
      read_freq     <= !reg_we && reg_addr == REG_FREQ;
      read_integral <= !reg_we && reg_addr == REG_INTEGRAL;
      read_fnom     <= !reg_we && reg_addr == REG_FNOM;
      read_state    <= !reg_we && reg_addr == REG_STATE;
    end
    if (req_q) reg_rdata <= read_data;
  end

endmodule
