// Core-domain back of the justification mapper: releases, positions, packing sweep and descriptors.
module mapper_back
  import fgotn_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        count_rst,      // the count intake is not held for the store clear
  input  logic        read_rst,       // the framer's reads, kept up to the end of the frame in flight

  input  logic        core_tick,
  input  logic [15:0] core_frame,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [8:0]  cmd_service,
  input  logic [31:0] cmd_fnom,
  input  logic [15:0] cmd_frame,
  input  logic [7:0]  setpoint,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,      // bit 0 of the clear register only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // counts from the loop-domain front
  input  logic        count_valid,
  input  logic [31:0] count_data,
  output logic        count_ready,
  input  logic        loop_down,

  input  logic [6:0]  rpos_addr,
  output logic [31:0] rpos_data,
  input  logic        rel_valid,
  input  logic [1:0]  rel_kind,
  input  logic [6:0]  rel_index,
  input  logic [31:0] rel_ts,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] rel_frame,      // a release is due within eight frames, so four bits suffice
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        stw_en,         // store write of this group's timestamper
  input  logic [6:0]  stw_index,
  input  logic [9:0]  stw_word,       // position bits 12 to 3

  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [1:0]  ev_kind,
  output logic [6:0]  ev_index,
  output logic [31:0] ev_error,
  output logic [15:0] ev_frame,

  output logic        str_req,
  output logic        str_more,
  input  logic        str_gnt,
  output logic [13:0] str_addr,
  input  logic        str_valid,
  input  logic [63:0] str_data,
  input  logic        str_bad,

  input  logic [7:0]  fr_addr,
  input  logic        fr_buf,
  output logic [63:0] fr_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  desc_index,     // always n & 127 in frame n
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] desc_data,
  output logic [6:0]  bsum,

  output logic        cnt_valid,
  output logic [8:0]  cnt_service,
  output logic [2:0]  cnt_id,
  output logic [7:0]  cnt_amount,

  output logic        trc_rep_valid,
  output logic [6:0]  trc_rep_index,
  output logic [31:0] trc_rep_pos,
  output logic [15:0] trc_rep_frame,
  output logic        trc_cnt_valid,
  output logic [6:0]  trc_cnt_index,
  output logic [1:0]  trc_cnt_code,
  output logic [4:0]  trc_cnt_count,
  output logic [15:0] trc_cnt_frame,
  output logic        trc_ovr_valid,
  output logic [15:0] trc_ovr_frame,
  output logic        trc_ovr_flag,
  output logic        trc_rel_valid,
  output logic [6:0]  trc_rel_index,
  output logic [1:0]  trc_rel_kind,
  output logic [31:0] trc_rel_ts,
  output logic [15:0] trc_rel_frame
);

  localparam logic [1:0] GROUP_ID = 2'(GROUP);
  localparam int N = GROUP_SERVICES;

  function automatic logic [4:0] base_of(input logic [31:0] fnom);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    rounded = {1'b0, fnom} + 33'h0_0800_0000;
    return rounded[32:28];
  endfunction

  logic clear_counters;

  // SETPOINT
  // Every mapper keeps its own copy. The four are equal, and synthesis
  // would otherwise merge them into one flop that drives all four groups.
  logic signed [9:0] center;      // 120 - S

  (* keep *)
  always_ff @(posedge clk) center <= 10'sd120 - $signed({2'b00, setpoint});

  // SHARE
  // Configuration, so it keeps its value through a core reset.
  /* verilator lint_off PROCASSINIT */
  logic [7:0]  share_cur = 8'd33;
  logic [7:0]  share_next = 8'd33;
  logic [15:0] share_frame = '0;
  logic        share_pend = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // SERVICE COMMANDS
  // The command table and the done bits are configuration and are not
  // cleared by a core reset. A command is pending while its sequence bit
  // differs from the done bit of its position word. The capture sets the
  // sequence bit to the inverse of the done bit, so a command sent again
  // after a core reset stays pending, as the first copy was. The done bits
  // are kept once more in rows of eight, written with the position word,
  // for the read at the captured service.
  logic [23:0] cmd_mem  [N];      // {sequence, op, B, n0}
  logic [7:0]  done_rows [16];
  logic [7:0]  done_row;
  logic [6:0]  cmd_q;             // {op, B} of the command
  logic        cmd_seq_q;

  logic        cmd_here;
  logic [6:0]  cmd_slot;
  assign cmd_here = cmd_valid && !rst && cmd_op != CMD_SHARE && cmd_service[8:7] == GROUP_ID;
  assign cmd_slot = cmd_service[6:0];

  // The capture has no reset, so a command taken just before a core reset
  // still reaches the table, as the acknowledge may already be on its way.
  logic        cmd_in;
  logic [6:0]  cmd_in_slot;
  logic [22:0] cmd_in_data;       // {op, B, n0}

  always_ff @(posedge clk) begin
    cmd_in      <= cmd_here;
    cmd_in_slot <= cmd_slot;
    cmd_in_data <= {cmd_op, base_of(cmd_fnom), cmd_frame};
  end

  initial begin
    for (int s = 0; s < N; s++) cmd_mem[s] = '0;
    for (int r = 0; r < 16; r++) done_rows[r] = '0;
    cmd_in = 1'b0;
  end

  assign done_row = done_rows[cmd_in_slot[6:3]];

  always_ff @(posedge clk) begin
    if (cmd_in) cmd_mem[cmd_in_slot] <= {!done_row[cmd_in_slot[2:0]], cmd_in_data};
  end

  // COUNT TABLE
  // One entry per frame parity and service: {generation, frame, code, count,
  // valid, overrun}. The generation moves on at every core reset and at every
  // loop reset, which retires all older entries at once. It is kept through
  // the reset on purpose.
  logic [27:0] count_mem [2*N];
  logic [27:0] count_q;
  /* verilator lint_off PROCASSINIT */
  logic [2:0]  count_gen = '0;
  logic        gen_moved = 1'b0;
  logic        loop_down_seen = 1'b1;
  /* verilator lint_on PROCASSINIT */

  // The counts of the frames sent after a core reset arrive while the rest
  // of the back is held for the store clear, so the intake runs on the core
  // reset alone.
  assign count_ready = !count_rst;

  always_ff @(posedge clk) begin
    if (count_valid && !count_rst) count_mem[{count_data[16], count_data[15:9]}] <= {count_gen, count_data[31:16], count_data[8:0]};
  end

  always_ff @(posedge clk) begin
    if (count_rst) begin
      if (!gen_moved) count_gen <= count_gen + 3'd1;
      gen_moved <= 1'b1;
    end else begin
      gen_moved      <= 1'b0;
      loop_down_seen <= loop_down;
      if (loop_down && !loop_down_seen) count_gen <= count_gen + 3'd1;
    end
  end

  // A frame's counts are used only when all 128 of them arrived, since a frame
  // whose counts came in part is sent as a frame without counts. A count the
  // front could not fix (code 0 without the valid flag) does not arrive. A
  // loop reset retires the frames still arriving and keeps a complete one,
  // which is frame nb-1 of the reset, with the generation of its entries.
  logic [15:0] arrived_frame [2];
  logic [7:0]  arrived_number [2];
  logic [2:0]  arrived_gen [2];
  logic [1:0]  arrived_ok;
  logic        count_arrived;
  assign count_arrived = count_data[1] || count_data[8:7] != 2'd0;

  // The intake registers each count and the loop-down level before it looks
  // at them, because the FIFO word comes late in the cycle. The count
  // generation only changes into a cycle in which the delayed level is high
  // or the intake is in reset, so the flags take the same values a cycle later.
  logic        cq_valid;
  logic        cq_down;
  logic [15:0] cq_frame;
  logic        cq_arrived;

  always_ff @(posedge clk or posedge count_rst) begin
    if (count_rst) begin
      cq_valid <= 1'b0;
      cq_down  <= 1'b1;
    end else begin
      cq_valid <= count_valid;
      cq_down  <= loop_down;
    end
  end

  always_ff @(posedge clk) begin
    cq_frame   <= count_data[31:16];
    cq_arrived <= count_arrived;
  end

  always_ff @(posedge clk or posedge count_rst) begin
    if (count_rst) begin
      arrived_ok        <= '0;
      arrived_frame[0]  <= '0;
      arrived_frame[1]  <= '0;
      arrived_number[0] <= '0;
      arrived_number[1] <= '0;
      arrived_gen[0]    <= '0;
      arrived_gen[1]    <= '0;
    end else if (cq_down) begin
      for (int p = 0; p < 2; p++)
        if (arrived_number[p] != 8'd128) arrived_ok[p] <= 1'b0;
    end else if (cq_valid) begin
      if (!arrived_ok[cq_frame[0]] || arrived_frame[cq_frame[0]] != cq_frame) begin
        arrived_ok[cq_frame[0]]     <= 1'b1;
        arrived_frame[cq_frame[0]]  <= cq_frame;
        arrived_gen[cq_frame[0]]    <= count_gen;
        arrived_number[cq_frame[0]] <= {7'd0, cq_arrived};
      end else begin
        arrived_number[cq_frame[0]] <= arrived_number[cq_frame[0]] + {7'd0, cq_arrived};
      end
    end
  end

  // PENDING RELEASES
  // Two slots per service. The post side owns the write count, the slot kinds
  // and the holdover request; the sweep owns the read count and the holdover
  // acknowledge. Each record counts as zero until its owner first writes it
  // after a reset. A slot kind is the rel_kind of its post.
  localparam logic [1:0] KIND_SAMPLE   = 2'd0;
  localparam logic [1:0] KIND_RECENTER = 2'd1;
  localparam logic [1:0] KIND_QUIET    = 2'd3;    // no sample, due at once

  // A post can write the slot that stage V0 reads in the same cycle only
  // while the sweep sees no release pending there, so the read data is never
  // used and the block RAM needs no collision bypass (checked below).
  (* no_rw_check *)
  logic [35:0] pend_mem [2*N];    // {TS, m_rel[3:0]}
  logic [35:0] pend_q;
  logic [6:0]  post_mem  [N];     // {holdover request, kind of slot 1, kind of slot 0, writes}
  logic [2:0]  sweep_mem [N];     // {holdover acknowledge, reads}
  logic [7:0]  post_rows [16];     // written flags in rows of eight, a valid bit per row
  logic [15:0] post_row_ok;
  logic [7:0]  post_row;
  logic [7:0]  fresh_count;       // services visited since the reset, in index order

  // A post is registered, its flags are looked up over two cycles, its
  // records are read with the second and written in the cycle after. The sweep
  // starts three cycles after the tick, so the visit of index i still sees
  // every post made up to cycle i.
  logic        pr_valid;
  logic [1:0]  pr_kind;
  logic [6:0]  pr_index;
  logic [31:0] pr_ts;
  logic [3:0]  pr_frame;
  logic        pa_valid;
  logic [1:0]  pa_kind;
  logic [6:0]  pa_index;
  logic [31:0] pa_ts;
  logic [3:0]  pa_frame;
  logic        pa_ok_flag;
  logic        pa_fresh;
  logic        pa_ok_set;          // the flag of pa_index was set while it was read
  logic        pq_valid;
  logic [1:0]  pq_kind;
  logic [6:0]  pq_index;
  logic [31:0] pq_ts;
  logic [3:0]  pq_frame;
  logic [6:0]  pq_rec;
  logic [2:0]  pq_sweep;
  logic [6:0]  post_rec;
  logic [2:0]  post_sweep;
  logic [1:0]  post_count;
  logic        post_release;
  logic        post_hold;
  logic        post_slot;
  logic [6:0]  post_new;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pr_valid <= 1'b0;
    else     pr_valid <= rel_valid;
  end

  always_ff @(posedge clk) begin
    pr_kind  <= rel_kind;
    pr_index <= rel_index;
    pr_ts    <= rel_ts;
    pr_frame <= rel_frame[3:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pa_valid <= 1'b0;
      pq_valid <= 1'b0;
    end else begin
      pa_valid <= pr_valid;
      pq_valid <= pa_valid;
    end
  end

  always_ff @(posedge clk) begin
    pa_kind   <= pr_kind;
    pa_index  <= pr_index;
    pa_ts     <= pr_ts;
    pa_frame  <= pr_frame;
    pa_ok_flag <= post_row_ok[pr_index[6:3]] && post_rows[pr_index[6:3]][pr_index[2:0]];
    pa_ok_set <= (post_release || post_hold) && pq_index == pr_index;
    pa_fresh  <= {1'b0, pr_index} >= fresh_count;
    pq_kind  <= pa_kind;
    pq_index <= pa_index;
    pq_ts    <= pa_ts;
    pq_frame <= pa_frame;
    // a post to the same service one cycle earlier is still being written
    pq_rec   <= (pq_valid && pq_index == pa_index) ? post_new
              : ((pa_ok_flag || pa_ok_set) ? post_mem[pa_index] : 7'd0);
    pq_sweep <= pa_fresh ? 3'd0 : sweep_mem[pa_index];
  end

  assign post_rec     = pq_rec;
  assign post_sweep   = pq_sweep;
  assign post_count   = post_rec[1:0] - post_sweep[1:0];
  assign post_release = pq_valid && pq_kind != 2'd2;
  assign post_hold    = pq_valid && pq_kind == 2'd2;
  assign post_slot    = (post_count >= 2'd2) ? post_rec[0] ^ 1'b1 : post_rec[0];

  // A third container while two are pending replaces the newer one, and keeps
  // its re-centering so that a re-center is never lost. A holdover turns the
  // pending samples into releases without a sample, due at once.
  logic [1:0] post_kind;
  assign post_kind = (post_count >= 2'd2 && (post_slot ? post_rec[5:4] : post_rec[3:2]) == KIND_RECENTER)
                     ? KIND_RECENTER : pq_kind;

  always_comb begin
    post_new = post_rec;
    if (post_release) begin
      if (post_slot) post_new[5:4] = post_kind;
      else           post_new[3:2] = post_kind;
      if (post_count < 2'd2) post_new[1:0] = post_rec[1:0] + 2'd1;
    end
    if (post_hold) begin
      if (post_rec[6] == post_sweep[2]) post_new[6] = !post_sweep[2];
      if (post_rec[3:2] == KIND_SAMPLE) post_new[3:2] = KIND_QUIET;
      if (post_rec[5:4] == KIND_SAMPLE) post_new[5:4] = KIND_QUIET;
    end
  end

  assign post_row = post_row_ok[pq_index[6:3]] ? post_rows[pq_index[6:3]] : 8'd0;

  always_ff @(posedge clk) begin
    if (post_release) pend_mem[{post_slot, pq_index}] <= {pq_ts, pq_frame};
    if (post_release || post_hold) begin
      post_mem[pq_index]       <= post_new;
      post_rows[pq_index[6:3]] <= post_row | (8'd1 << pq_index[2:0]);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                            post_row_ok <= '0;
    else if (post_release || post_hold) post_row_ok[pq_index[6:3]] <= 1'b1;
  end

  // POSITIONS
  // {generation, done, L, H, state, B, W - R, R}; a service reads as fresh (R = W = 0,
  // acquiring if configured) until its first visit after a reset. W - R lies
  // in 0 to 256 and is kept in 9 bits. The done bit is the sweep's copy of
  // the command sequence bit.
  //
  // [L, H) is the invalid range, as two distances below W saturated at 511.
  // A re-centering release sets the floor (L below every position, H at its
  // TS), a release after lost containers sets their gap, and both move with
  // W. Words of the range are never valid, and the words of a floor are not
  // read again. The generation moves on at every discard of the prefetched
  // words, so that a ring word read before the discard is never taken.
  localparam logic [8:0] FAR = 9'd511;

  // The commit writes five indices behind stage V0 and sweeps never overlap,
  // so no read meets a write to its own word (checked below).
  (* no_rw_check *)
  logic [70:0] pos_mem  [N];
  (* ram_style = "distributed" *)
  logic [31:0] rpos_mem [N];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [70:0] pos_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] rpos_q;
  logic        rpos_fresh;

  initial begin
    for (int s = 0; s < N; s++) pos_mem[s] = '0;
  end

  always_ff @(posedge clk) rpos_q <= rpos_mem[rpos_addr];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) rpos_fresh <= 1'b1;
    else     rpos_fresh <= {1'b0, rpos_addr} >= fresh_count;
  end

  assign rpos_data = rpos_fresh ? 32'd0 : rpos_q;

  // DESCRIPTORS
  // The framer sends the descriptor of service n & 127 in frame n, so the
  // sweep keeps only that one for each frame parity.
  logic [15:0] desc_kept [2];
  logic [15:0] desc_q;
  logic [1:0]  desc_ready;
  logic        desc_parity;

  always_ff @(posedge clk) desc_q <= desc_kept[core_frame[0]];

  always_ff @(posedge clk or posedge read_rst) begin
    if (read_rst) desc_parity <= 1'b0;
    else          desc_parity <= core_frame[0];
  end

  assign desc_data = desc_ready[desc_parity] ? desc_q : 16'd0;

  // SWEEP CONTROL
  logic        sweep_busy;
  logic [7:0]  sweep_next;
  logic [15:0] sweep_m;
  logic [15:0] sweep_n;
  logic        sweep_last;        // a sweep has ended since the reset
  logic        sweep_max;         // and since the last clear
  logic        sweep_finish;
  logic        share_due;

  assign share_due = share_pend && ($signed(core_frame + 16'd1 - share_frame) >= 0);

  logic        p0_valid;
  logic [6:0]  p0_index;
  logic        p0_last;

  logic sweep_go;                     // the sweep's first cycle is three after the tick
  logic sweep_wait;
  logic sweep_wait2;
  logic [6:0] look_index;             // index whose flags are looked up, two ahead of stage P0
  assign p0_valid = sweep_busy && sweep_go && !sweep_next[7];
  assign p0_index = sweep_next[6:0];
  assign p0_last  = p0_valid && (sweep_next[6:0] == 7'd127);

  logic        pack_start;
  logic        pack_buffer;
  logic [7:0]  pack_share;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweep_busy   <= 1'b0;
      sweep_wait   <= 1'b0;
      sweep_wait2  <= 1'b0;
      sweep_go     <= 1'b0;
      sweep_last   <= 1'b0;
      sweep_max    <= 1'b0;
      pack_start   <= 1'b0;
    end else begin
      pack_start <= 1'b0;
      if (clear_counters) sweep_max <= 1'b0;
      sweep_wait  <= sweep_busy;
      sweep_wait2 <= sweep_busy && sweep_wait;
      sweep_go    <= sweep_busy && sweep_wait2;
      if (core_tick && !sweep_busy) begin
        sweep_busy   <= 1'b1;
        sweep_wait   <= 1'b0;
        sweep_wait2  <= 1'b0;
        sweep_go     <= 1'b0;
        pack_start   <= 1'b1;
      end else if (sweep_busy) begin
        if (sweep_finish) begin
          sweep_busy <= 1'b0;
          sweep_last <= 1'b1;
          sweep_max  <= 1'b1;
        end
      end
    end
  end

  // sweep payload, loaded at the start of every sweep
  always_ff @(posedge clk) begin
    if (sweep_wait || sweep_wait2 || sweep_go) look_index <= look_index + 7'd1;
    if (core_tick && !sweep_busy) begin
      look_index   <= '0;
      sweep_next   <= '0;
      sweep_m      <= core_frame;
      sweep_n      <= core_frame + 16'd1;
      pack_buffer  <= ~core_frame[0];
      pack_share   <= share_due ? share_next : share_cur;
    end else if (sweep_busy) begin
      if (sweep_go && !sweep_next[7]) sweep_next <= sweep_next + 8'd1;
    end
  end

  // The sweep never stalls, so every sweep lasts SWEEP_CYCLES from the tick
  // that starts it to its finish, and the length register shows that figure.
  localparam logic [15:0] SWEEP_CYCLES = 16'd141;

`ifndef SYNTHESIS
  logic [15:0] sweep_cycles;

  always_ff @(posedge clk) begin
    if (core_tick && !sweep_busy) sweep_cycles <= 16'd1;
    else if (sweep_busy)          sweep_cycles <= sweep_cycles + 16'd1;
    if (!rst && sweep_busy && sweep_finish && sweep_cycles + 16'd1 != SWEEP_CYCLES)
      $error("mapper_back: sweep of %0d cycles", sweep_cycles + 16'd1);
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (cmd_valid && cmd_op == CMD_SHARE && cmd_service[1:0] == GROUP_ID) begin
        share_next  <= cmd_fnom[7:0];
        share_frame <= cmd_frame;
        share_pend  <= cmd_fnom[7:0] != share_cur;
      end else if (core_tick && !sweep_busy && share_due) begin
        share_cur  <= share_next;
        share_pend <= 1'b0;
      end
    end
  end

  // STAGE 0: table reads
  // STAGE P0: the service's records, read into registers
  // Stage V0 then reads the block memories with registered addresses.
  logic        v0_valid;
  logic        v0_last;
  logic [6:0]  v0_index;
  logic        v0_head;
  logic [6:0]  v0_post;
  logic [2:0]  v0_sweep;
  logic        v0_fresh;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      v0_valid <= 1'b0;
      v0_last  <= 1'b0;
    end else begin
      v0_valid <= p0_valid;
      v0_last  <= p0_last;
    end
  end

  // The three flags of an index are read in the first of the two cycles
  // before its stage P0 and registered in the second. A flag set meanwhile is
  // taken at once. fresh only changes at the visit, which is several stages
  // behind.
  // completeness of the packed frame's counts, taken when its first record is read
  logic       sweep_counts;
  logic       sweep_fallback;
  logic [2:0] sweep_gen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweep_counts   <= 1'b0;
      sweep_fallback <= 1'b0;
      sweep_gen      <= '0;
    end else begin
      sweep_fallback <= 1'b0;
      if (p0_valid && p0_index == 7'd0) begin
        sweep_gen      <= arrived_gen[sweep_n[0]];
        sweep_counts   <= arrived_ok[sweep_n[0]] && arrived_frame[sweep_n[0]] == sweep_n &&
                          arrived_number[sweep_n[0]] == 8'd128;
        sweep_fallback <= !(arrived_ok[sweep_n[0]] && arrived_frame[sweep_n[0]] == sweep_n &&
                            arrived_number[sweep_n[0]] == 8'd128);
      end
    end
  end

  logic [6:0] look_q;
  logic       look_fresh;
  logic       look_post_ok;
  logic       look_post_set;
  logic       pre_fresh;
  logic       pre_post_ok;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      look_q         <= '0;
      look_fresh     <= 1'b1;
      look_post_ok   <= '0;
      look_post_set  <= 1'b0;
      pre_fresh      <= 1'b1;
      pre_post_ok    <= 1'b0;
    end else begin
      look_q <= look_index;
      look_post_ok   <= post_row_ok[look_index[6:3]] && post_rows[look_index[6:3]][look_index[2:0]];
      look_fresh     <= {1'b0, look_index} >= fresh_count;
      look_post_set  <= (post_release || post_hold) && pq_index == look_index;
      pre_fresh    <= look_fresh;
      pre_post_ok  <= look_post_ok || look_post_set ||
                      ((post_release || post_hold) && pq_index == look_q);
    end
  end

  always_ff @(posedge clk) begin
    v0_index <= p0_index;
    v0_head  <= !pre_fresh && sweep_mem[p0_index][0];
    v0_post  <= pre_post_ok ? post_mem[p0_index] : 7'd0;
    v0_sweep <= pre_fresh ? 3'd0 : sweep_mem[p0_index];
    v0_fresh <= pre_fresh;
  end

  // Every table word is registered once more before any logic, because the
  // block RAM output is slow.
  logic [70:0] pos_bq;
  logic        cmd_before_q;      // n0 lies after the packed frame
  logic        cmd_near_q;        // 1 <= n0 - n <= 512
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] cmd_lead;          // n - n0, bits 15 and 9 up are tested
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] cmd_bq;
  logic [23:0] cmd_r;
  logic [27:0] count_bq;
  logic [35:0] pend_bq;

  // n0 - n - 1 is the complement of n - n0, so one difference gives both tests
  assign cmd_lead = sweep_n - cmd_r[15:0];

  always_ff @(posedge clk) begin
    cmd_bq   <= cmd_mem[p0_index];
    cmd_r    <= cmd_bq;
    pos_bq   <= pos_mem[v0_index];
    count_bq <= count_mem[{sweep_n[0], v0_index}];
    pend_bq  <= pend_mem[{v0_head, v0_index}];
    // the command is read a stage early, so its frame is compared from a register
    cmd_q        <= cmd_r[22:16];
    cmd_seq_q    <= cmd_r[23];
    cmd_before_q <= cmd_lead[15];
    cmd_near_q   <= &cmd_lead[15:9];
    count_q  <= count_bq;
    pend_q   <= pend_bq;
  end

  logic [287:0] ring_words;
  logic [15:0]  ring_gens;
  logic [15:0]  ring_gens_q;
  logic [3:0]   arr_gen;
  logic [3:0]   arr_d_gen;
  logic         arr_valid;
  logic [6:0]   arr_index;
  logic [1:0]   arr_slot;
  logic [71:0]  arr_word;

  logic        va_valid;
  logic        va_last;
  logic [6:0]  va_index;
  logic [6:0]  va_post;
  logic [2:0]  va_sweep;
  logic        va_fresh;

  // A fresh service starts from R = W = 0 with the floor below every position.
  always_ff @(posedge clk) begin
    pos_q <= pos_bq;
    if (va_fresh) begin
      pos_q[40:0]  <= '0;
      pos_q[56:48] <= '0;
      pos_q[65:57] <= FAR;
    end
  end

  logic        v1_valid;
  logic        v1_last;
  logic [6:0]  v1_index;
  logic [6:0]  v1_post;
  logic [2:0]  v1_sweep;
  logic        v1_fresh;
  logic [287:0] ring_q;

  logic [1:0]  arr_d_slot;
  logic [71:0] arr_d_word;
  logic        hit_d;             // the arrival of stage 1 was for the service now in stage 2
  logic        hit_dd;            // and now in stage 3
  logic [1:0]  arr_dd_slot;
  logic [63:0] arr_dd_word;       // its tags are checked a stage earlier
  logic        arr_dd_ok;
  logic        arr_dd_present;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      va_valid    <= 1'b0;
      va_last     <= 1'b0;
      v1_valid    <= 1'b0;
      v1_last     <= 1'b0;
      hit_d        <= 1'b0;
      hit_dd       <= 1'b0;
    end else begin
      va_valid    <= v0_valid;
      va_last     <= v0_last;
      v1_valid    <= va_valid;
      v1_last     <= va_last;
      hit_d        <= arr_valid && arr_index == v1_index;
      hit_dd       <= hit_d;
    end
  end

  always_ff @(posedge clk) begin
    va_index    <= v0_index;
    va_post     <= v0_post;
    va_sweep    <= v0_sweep;
    va_fresh    <= v0_fresh;
    v1_index    <= va_index;
    v1_post     <= va_post;
    v1_sweep    <= va_sweep;
    v1_fresh    <= va_fresh;
    ring_q        <= ring_words;
    arr_d_slot  <= arr_slot;
    arr_d_word  <= arr_word;
    arr_d_gen   <= arr_gen;
    ring_gens_q <= ring_gens;
    arr_dd_slot  <= arr_d_slot;
    arr_dd_word  <= arr_d_word[63:0];
  end

  // STAGE 1: command, release and count decisions
  logic [31:0] v1_r_stored;
  logic [4:0]  v1_b_stored;
  logic [1:0]  v1_st_stored;
  logic [1:0]  v1_st0;
  logic [1:0]  cmd_op_q;
  logic [4:0]  cmd_b_q;
  logic        v1_cmd_pend;
  logic        v1_cmd_due;
  logic        v1_add;
  logic        v1_delete;
  logic        v1_rerate;
  logic        v1_clear;
  logic [1:0]  v1_st;
  logic [4:0]  v1_b;
  logic [31:0] v1_r;
  logic [8:0]  v1_d;              // W - R
  logic [1:0]  v1_pending;
  logic [1:0]  v1_head_kind;
  logic        v1_live;
  logic        v1_due;
  logic        v1_hold_pend;
  logic        v1_hold;
  logic [1:0]  v1_reads_new;
  logic        v1_ack_new;
  logic        v1_pend_left;
  logic [31:0] v1_ts;
  logic        v1_entry_ok;
  logic [1:0]  v1_code;
  logic [4:0]  v1_count;
  logic        v1_announce;
  logic [4:0]  v1_b_next;
  logic        v1_late;

  logic        v1_done;
  logic [3:0]  v1_gen;
  logic [8:0]  v1_lo;
  logic [8:0]  v1_hi;

  assign v1_r_stored  = pos_q[31:0];
  assign v1_b_stored  = pos_q[45:41];
  assign v1_st_stored = pos_q[47:46];
  assign v1_hi        = pos_q[56:48];
  assign v1_lo        = pos_q[65:57];
  assign v1_done      = pos_q[66];
  assign v1_gen       = pos_q[70:67];
  assign v1_st0       = v1_fresh ? ((v1_st_stored == ST_IDLE) ? ST_IDLE : ST_ACQUIRING) : v1_st_stored;

  assign cmd_op_q    = cmd_q[6:5];
  assign cmd_b_q     = cmd_q[4:0];
  assign v1_cmd_pend = (cmd_seq_q != v1_done);
  logic        v1_before;
  assign v1_before   = cmd_before_q;
  assign v1_cmd_due  = v1_cmd_pend && !v1_before;
  assign v1_add      = v1_cmd_due && cmd_op_q == CMD_ADD;
  assign v1_delete   = v1_cmd_due && cmd_op_q == CMD_DELETE;
  assign v1_rerate   = v1_cmd_due && cmd_op_q == CMD_RERATE;
  assign v1_clear    = v1_add || v1_delete;
  assign v1_st       = v1_add ? ST_ACQUIRING : v1_delete ? ST_IDLE : v1_st0;
  assign v1_b        = (v1_add || v1_rerate) ? cmd_b_q : v1_delete ? 5'd0 : v1_b_stored;
  // An add clears the positions in stage V2. Its fill and move are not used,
  // because an added service has no release in that visit.
  assign v1_r        = v1_r_stored;
  assign v1_d        = pos_q[40:32];

  assign v1_pending   = v1_post[1:0] - v1_sweep[1:0];
  assign v1_head_kind = v1_sweep[0] ? v1_post[5:4] : v1_post[3:2];
  assign v1_late      = 1'(4'(sweep_m[3:0] - pend_q[3:0]) >> 3);
  // The release decisions are formed for a live service and chosen by
  // liveness, which waits for the comparison with the command's frame.
  logic v1_due_if;
  logic v1_event_if;
  logic v1_hold_if;
  assign v1_live      = v1_cmd_due ? (cmd_op_q == CMD_RERATE && v1_st0 != ST_IDLE) : (v1_st0 != ST_IDLE);
  assign v1_hold_pend = (v1_post[6] != v1_sweep[2]);
  assign v1_due_if    = (v1_pending != 2'd0) &&
                        ((v1_pending >= 2'd2) || (v1_head_kind == KIND_QUIET) || !v1_late);
  assign v1_event_if  = v1_due_if && (v1_head_kind != KIND_QUIET);
  assign v1_hold_if   = !v1_event_if && v1_hold_pend;
  assign v1_due       = v1_live && v1_due_if;
  assign v1_hold      = v1_live && v1_hold_if;
  assign v1_reads_new = v1_live ? v1_sweep[1:0] + {1'b0, v1_due_if} : v1_post[1:0];
  assign v1_ack_new   = (v1_live && v1_event_if) ? v1_sweep[2] : v1_post[6];
  assign v1_pend_left = v1_live && (v1_pending - {1'b0, v1_due_if} != 2'd0);
  assign v1_ts        = pend_q[35:4];

  assign v1_entry_ok = sweep_counts && (count_q[27:25] == sweep_gen) &&
                       (count_q[24:9] == sweep_n) && count_q[1];

  // the count with and without the command, chosen once the command's frame is compared
  function automatic logic [6:0] count_of(input logic [1:0] state, input logic [4:0] base,
                                          input logic have, input logic [6:0] entry);
    if (state == ST_IDLE) return {2'd1, 5'd0};
    if (have)             return entry;
    if (base != 5'd0)     return {2'd0, base - 5'd1};
    return {2'd1, 5'd0};
  endfunction

  logic [1:0] v1_st_cmd;
  logic [4:0] v1_b_cmd;
  logic [6:0] v1_count_cmd;
  logic [6:0] v1_count_keep;
  assign v1_st_cmd     = (cmd_op_q == CMD_ADD) ? ST_ACQUIRING : (cmd_op_q == CMD_DELETE) ? ST_IDLE : v1_st0;
  assign v1_b_cmd      = (cmd_op_q == CMD_ADD || cmd_op_q == CMD_RERATE) ? cmd_b_q
                         : (cmd_op_q == CMD_DELETE) ? 5'd0 : v1_b_stored;
  assign v1_count_cmd  = count_of(v1_st_cmd, v1_b_cmd, v1_entry_ok, count_q[8:2]);
  assign v1_count_keep = count_of(v1_st0, v1_b_stored, v1_entry_ok, count_q[8:2]);
  assign {v1_code, v1_count} = v1_cmd_due ? v1_count_cmd : v1_count_keep;

  // Announced while 1 <= n0 - n <= 512, and only when it changes B or the
  // state. A delete of an idle service is the cancel of an add, and a re-rate
  // to the B in force can be the cancel of a delete or a re-rate, which takes
  // that command's place, so neither is announced.
  logic v1_no_change;
  assign v1_no_change = (cmd_op_q == CMD_DELETE && v1_st_stored == ST_IDLE) ||
                        (cmd_op_q == CMD_RERATE && cmd_b_q == v1_b_stored);
  assign v1_announce  = v1_cmd_pend && cmd_near_q && !v1_no_change;
  assign v1_b_next   = v1_announce ? ((cmd_op_q == CMD_DELETE) ? 5'd0 : cmd_b_q) : v1_b;

  // A re-centering release still pending in either slot: the container may
  // overwrite words of the current window, so none of them is valid.
  logic v1_recenter_pend;
  assign v1_recenter_pend = v1_live &&
                            (((v1_pending != 2'd0) && (v1_head_kind == KIND_RECENTER)) ||
                             ((v1_pending == 2'd2) && ((v1_sweep[0] ? v1_post[3:2] : v1_post[5:4]) == KIND_RECENTER)));

  logic        v2_valid;
  logic        v2_last;
  logic [6:0]  v2_index;
  logic [1:0]  v2_st;
  logic [4:0]  v2_b;
  logic [4:0]  v2_b_next;
  logic        v2_announce;
  logic [31:0] v2_r;
  logic [8:0]  v2_d;
  logic        v2_due;
  logic        v2_recenter;
  logic        v2_sample;
  logic [1:0]  v2_kind;
  logic [31:0] v2_ts;
  logic        v2_hold;
  logic        v2_clear;
  logic        v2_fresh;
  logic [31:0] v2_ts_center;
  logic [31:0] v2_fill;         // TS + 120 - R
  logic [10:0] v2_move_low;     // TS + 120 - W, the move of W at a release, low bits
  logic        v2_w_zero;
  logic [1:0]  v2_code;
  logic [4:0]  v2_count;
  logic [1:0]  v2_reads_new;
  logic        v2_ack_new;
  logic        v2_pend_left;
  logic        v2_done;
  logic        v2_cmd_due;
  logic [1:0]  v2_turn;           // R/8 & 3 as stored, the slot of window word 0
  logic        v2_recenter_pend;
  logic [3:0]  v2_gen;
  logic [8:0]  v2_lo;
  logic [8:0]  v2_hi;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      v2_valid <= 1'b0;
      v2_last  <= 1'b0;
    end else begin
      v2_valid <= v1_valid;
      v2_last  <= v1_last;
    end
  end

  always_ff @(posedge clk) begin
    v2_index       <= v1_index;
    v2_st          <= v1_st;
    v2_b           <= v1_b;
    v2_b_next      <= v1_b_next;
    v2_announce    <= v1_announce;
    v2_r           <= v1_add ? 32'd0 : v1_r;
    v2_d           <= v1_add ? 9'd0 : v1_d;
    v2_due         <= v1_due;
    v2_recenter    <= v1_due && v1_head_kind == KIND_RECENTER;
    v2_sample      <= v1_due && v1_head_kind == KIND_SAMPLE;
    v2_kind        <= v1_head_kind;
    v2_ts          <= v1_ts;
    v2_hold        <= v1_hold;
    v2_clear       <= v1_clear;
    v2_fresh       <= v1_fresh;
    v2_ts_center   <= v1_ts + 32'($signed(center));
    v2_fill        <= v1_ts + 32'd120 - v1_r;
    v2_move_low    <= v1_ts[10:0] + 11'd120 - v1_r[10:0] - {2'd0, v1_d};
    v2_w_zero      <= v1_fresh || v1_add;
    v2_code        <= v1_code;
    v2_count       <= v1_count;
    v2_reads_new   <= v1_reads_new;
    v2_ack_new     <= v1_ack_new;
    v2_pend_left   <= v1_pend_left;
    v2_done        <= v1_done;
    v2_cmd_due     <= v1_cmd_due;
    v2_turn        <= v1_r_stored[4:3];
    v2_recenter_pend <= v1_recenter_pend;
    v2_gen           <= v1_gen;
    v2_lo          <= v1_add ? FAR : v1_lo;
    v2_hi          <= v1_add ? 9'd0 : v1_hi;
  end

  // distance below W after W moves up by `moved`, saturated at 511
  function automatic logic [8:0] floor_after(input logic [8:0] floor, input logic [31:0] moved);
    logic [9:0] sum;
    if (moved[31] || moved[30:9] != '0) return 9'd511;
    sum = {1'b0, floor} + {1'b0, moved[8:0]};
    return sum[9] ? 9'd511 : sum[8:0];
  endfunction

  // RELEASE TRACE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) trc_rel_valid <= 1'b0;
    else     trc_rel_valid <= v2_valid && v2_due;
  end

  always_ff @(posedge clk) begin
    trc_rel_index <= v2_index;
    trc_rel_kind  <= v2_kind;
    trc_rel_ts    <= v2_ts;
    trc_rel_frame <= sweep_m;
  end

  // STAGE 2: release positions and the check of a late ring word
  // TS lies above W, that is TS + 120 - W > 120, on a page that is not fresh
  logic v2_gap;
  // The move TS + 120 - W is the fill less W - R. A fill of 1024 or more
  // moves W by at least 768, so only the low bits of the move are formed.
  logic v2_fill_big;
  logic v2_move_neg;
  logic v2_move_far;            // 512 or more
  assign v2_fill_big = v2_fill[30:10] != '0;
  assign v2_move_neg = v2_fill[31] || (!v2_fill_big && v2_move_low[10]);
  assign v2_move_far = !v2_fill[31] && (v2_fill_big || v2_move_low[9]);
  assign v2_gap      = !v2_w_zero && !v2_move_neg && (v2_move_far || v2_move_low[8:0] > 9'd120);

  // distance below W after the release moves W, saturated at 511
  function automatic logic [8:0] move_after(input logic [8:0] distance);
    logic [9:0] sum;
    if (v2_move_neg || v2_move_far) return 9'd511;
    sum = {1'b0, distance} + {1'b0, v2_move_low[8:0]};
    return sum[9] ? 9'd511 : sum[8:0];
  endfunction

  logic [31:0] v2_rp;
  logic [1:0]  v2_st_new;
  logic        v2_discard;
  logic [9:0]  v2_base;
  logic [2:0]  v2_offset;

  assign v2_rp      = v2_recenter ? v2_ts_center : v2_r;

  // W - R after the release: S after a re-center, the fill after a release,
  // and the stored W - R otherwise
  logic       v2_room_neg;
  logic [9:0] v2_room;
  logic [9:0] v2_setpoint;
  assign v2_setpoint = 10'(10'sd120 - center);
  assign v2_room_neg = v2_due && !v2_recenter && v2_fill[31];
  always_comb begin
    if (v2_recenter)                   v2_room = v2_setpoint;
    else if (!v2_due)                  v2_room = {1'b0, v2_d};
    else if (v2_fill[31])              v2_room = 10'd0;
    else if (v2_fill_big)              v2_room = 10'd1023;
    else                               v2_room = v2_fill[9:0];
  end
  assign v2_st_new  = v2_recenter ? ST_ACTIVE : v2_hold ? ST_HOLDOVER : v2_st;

  // room below the count, compared for each source of the room before the select
  logic v2_short;
  always_comb begin
    if (v2_recenter)                   v2_short = v2_setpoint[4:0] < v2_count;
    else if (!v2_due)                  v2_short = v2_d[4:0] < v2_count;
    else if (v2_fill[31])              v2_short = v2_count != 5'd0;
    else if (v2_fill_big)              v2_short = 1'b0;
    else                               v2_short = v2_fill[4:0] < v2_count;
  end
  assign v2_discard = v2_clear || v2_recenter || v2_fresh;
  assign v2_base    = v2_r[12:3];
  assign v2_offset  = v2_r[2:0];

  // The ring is read in stage 1 and holds every word that arrived before.
  // The word that arrives in stage 1 itself is checked here against the word
  // number of its slot and replaces the ring word in stage 3. A word that
  // arrives in stage 2 is not seen, so the fetch deadline is the cycle before.
  // {present, good} of a ring word for its slot, from its tags {lap, word};
  // a read that was not good carries its lap inverted.
  function automatic logic [1:0] ring_check(input logic [7:0] tags, input logic [9:0] base,
                                            input logic [1:0] slot);
    logic [7:0] word;           // word number bits 9 to 2
    logic       tag_ok;
    word   = 8'((base + {8'd0, slot - base[1:0]}) >> 2);
    tag_ok = tags[2:0] == word[2:0];
    return {tag_ok && ((tags[7:3] == word[7:3]) || (tags[7:3] == ~word[7:3])),
            tag_ok && (tags[7:3] == word[7:3])};
  endfunction

  logic [1:0] v2_arrival_check;
  assign v2_arrival_check = ring_check(arr_d_word[71:64], v2_base, arr_d_slot) &
                            {2{arr_d_gen == v2_gen}};

  always_ff @(posedge clk) begin
    arr_dd_present <= v2_arrival_check[1];
    arr_dd_ok      <= v2_arrival_check[0];
  end

  logic        v3_valid;
  logic        v3_last;
  logic [6:0]  v3_index;
  logic [1:0]  v3_st;
  logic [4:0]  v3_b;
  logic [4:0]  v3_b_next;
  logic        v3_announce;
  logic [31:0] v3_rp;
  logic signed [32:0] v3_error_wide;   // fill - S, before the saturation
  logic        v3_room_neg;     // W - R at packing is negative
  logic [9:0]  v3_room_c;       // W - R at packing, clamped to 0..1023
  logic        v3_room_small;   // 0 <= W - R < 32
  logic        v3_short;        // (W - R) mod 32 is below the count
  logic [10:0] v3_room_off;     // W - (R & ~7), from the clamped W - R
  logic [31:0] v3_rn;
  logic        v3_recenter;
  logic        v3_sample;
  logic        v3_hold;
  logic        v3_discard;
  logic [9:0]  v3_base;
  logic [2:0]  v3_offset;
  logic [1:0]  v3_turn;
  logic        v3_recenter_pend;
  logic [3:0]  v3_gen;              // after this visit's discard
  logic [2:0]  v3_ring_offset;    // R & 7 as stored
  logic [1:0]  v3_code;
  logic [4:0]  v3_count;
  logic [1:0]  v3_reads_new;
  logic        v3_ack_new;
  logic        v3_pend_left;
  logic        v3_done;
  logic        v3_cmd_due;
  logic [8:0]  v3_lo;
  logic [8:0]  v3_hi;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      v3_valid <= 1'b0;
      v3_last  <= 1'b0;
    end else begin
      v3_valid <= v2_valid;
      v3_last  <= v2_last;
    end
  end

  always_ff @(posedge clk) begin
    v3_index     <= v2_index;
    v3_st        <= v2_st_new;
    v3_b         <= v2_b;
    v3_b_next    <= v2_b_next;
    v3_announce  <= v2_announce;
    v3_rp        <= v2_rp;
    v3_room_neg  <= v2_room_neg;
    v3_room_c    <= v2_room;
    v3_room_small <= !v2_room_neg && (v2_room[9:5] == '0);
    v3_short     <= v2_short;
    v3_room_off  <= {1'b0, v2_room} + {8'd0, v2_rp[2:0]};
    v3_rn        <= v2_rp + {27'd0, v2_count};
    // The subtraction is registered here, so stage 3 holds only the
    // saturation. S is the one that sets W - R after a re-center above.
    v3_error_wide <= $signed({v2_fill[31], v2_fill}) - $signed({23'd0, v2_setpoint});
    v3_recenter  <= v2_recenter;
    v3_sample    <= v2_sample;
    v3_hold      <= v2_hold;
    v3_discard   <= v2_discard;
    v3_base      <= v2_base;
    v3_offset    <= v2_rp[2:0];
    v3_turn        <= v2_turn;
    v3_recenter_pend <= v2_recenter_pend;
    v3_gen           <= v2_discard ? v2_gen + 4'd1 : v2_gen;
    v3_ring_offset <= v2_offset;
    v3_code      <= v2_code;
    v3_count     <= v2_count;
    v3_reads_new <= v2_reads_new;
    v3_ack_new   <= v2_ack_new;
    v3_pend_left <= v2_pend_left;
    v3_done      <= v2_done;
    v3_cmd_due   <= v2_cmd_due;
    // A release after lost containers (TS above W) starts their gap at the
    // former W; it never applies to a fresh page, whose W is 0.
    if (v2_recenter) begin
      v3_lo <= FAR;
      v3_hi <= 9'd120;
    end else if (v2_due && v2_gap) begin
      v3_lo <= move_after(9'd0);
      v3_hi <= 9'd120;
    end else if (v2_due) begin
      v3_lo <= move_after(v2_lo);
      v3_hi <= move_after(v2_hi);
    end else begin
      v3_lo <= v2_lo;
      v3_hi <= v2_hi;
    end
  end

  // STAGE 3: ring check, window, phase error and positions after the count
  // The slots are checked in ring order against the stored R. A re-centering
  // visit discards the ring, and its word boundaries are taken from the new R
  // below. The window is put in window order, word k holding slot
  // (R/8 + k) & 3, and the late word replaces its word.
  logic [3:0]   v3_slot_ok;
  logic [3:0]   v3_slot_present;
  logic [255:0] v3_ring_data;
  logic [255:0] v3_half;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] v3_turned;          // bytes 22 to 31 never reach the 15 bytes
  /* verilator lint_on UNUSEDSIGNAL */
  logic [175:0] v3_window;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] check;
      check = ring_check(ring_q[72*k + 64 +: 8], v3_base, 2'(k)) & {2{ring_gens_q[4*k +: 4] == v3_gen}};
      if (hit_dd && arr_dd_slot == 2'(k)) check = {arr_dd_present, arr_dd_ok};
      v3_slot_present[k] = !v3_discard && check[1];
      v3_slot_ok[k]      = !v3_discard && !v3_recenter_pend && check[0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) v3_ring_data[64*k +: 64] = ring_q[72*k +: 64];
  end

  assign v3_half   = v3_turn[1] ? {v3_ring_data[127:0], v3_ring_data[255:128]} : v3_ring_data;
  assign v3_turned = v3_turn[0] ? {v3_half[63:0], v3_half[255:64]} : v3_half;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [1:0] slot;
      slot = v3_turn + 2'(k);
      if (k < 2) v3_window[64*k +: 64] = (hit_dd && arr_dd_slot == slot) ? arr_dd_word : v3_turned[64*k +: 64];
      else       v3_window[128 +: 48]  = (hit_dd && arr_dd_slot == slot) ? arr_dd_word[47:0] : v3_turned[128 +: 48];
    end
  end

  // phase error and positions
  logic [15:0] v3_error;
  logic        v3_dry;
  logic [5:0]  v3_ahead;        // W - R after the count, clamped to 0..63
  logic [9:0]  v3_span;         // W - (R & ~7) after the visit, clamped to 0..1023
  logic [8:0]  v3_lo_new;
  logic [8:0]  v3_hi_new;

  // e = fill - S, saturated by looking at the bits above bit 15
  always_comb begin
    if (!v3_sample)                                               v3_error = 16'd0;
    else if (v3_error_wide[32:15] == '0 || v3_error_wide[32:15] == '1) v3_error = v3_error_wide[15:0];
    else if (v3_error_wide[32])                                   v3_error = 16'h8000;
    else                                                          v3_error = 16'h7FFF;
  end

  // W - R is never negative while the positions are consistent. The clamp to
  // 1023 only shortens distances that are far beyond the ring window.
  logic [4:0] v3_dry_move;
  logic [11:0] v3_after_c;
  logic [10:0] v3_left;

  assign v3_dry          = v3_room_neg || (v3_room_small && v3_short);
  assign v3_dry_move     = v3_room_neg ? v3_count : v3_count - v3_room_c[4:0];
  assign v3_after_c      = {2'd0, v3_room_c} - {7'd0, v3_count} + {9'd0, v3_rn[2:0]};
  assign v3_left         = {1'b0, v3_room_c} - {6'd0, v3_count};

  // distances from the window start R & ~7 up to H and up to L,
  // (W - R) + (R & 7) - H and the same with L
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] v3_above_hi;       // compared in whole words only
  logic [11:0] v3_above_lo;
  /* verilator lint_on UNUSEDSIGNAL */
  assign v3_above_hi = {1'b0, v3_room_off} - {3'd0, v3_hi};
  assign v3_above_lo = {1'b0, v3_room_off} - {3'd0, v3_lo};

  always_comb begin
    if (v3_dry)                                            v3_span = {7'd0, v3_rn[2:0]};
    else if (v3_after_c[11:10] != 2'd0)                    v3_span = 10'd1023;
    else                                                   v3_span = v3_after_c[9:0];
    if (v3_dry) begin
      v3_lo_new = floor_after(v3_lo, {27'd0, v3_dry_move});
      v3_hi_new = floor_after(v3_hi, {27'd0, v3_dry_move});
    end else begin
      v3_lo_new = v3_lo;
      v3_hi_new = v3_hi;
    end
    if (v3_dry || v3_left == 11'd0)                        v3_ahead = 6'd0;
    else if (v3_left[10:6] != '0)                          v3_ahead = 6'd63;
    else                                                   v3_ahead = v3_left[5:0];
  end

  // Byte and word masks for the commit. Small comparisons are written as
  // tables, so that they map to LUTs rather than to carry chains.
  function automatic logic [14:0] below_mask(input logic [4:0] value);
    logic [14:0] mask;
    mask = '0;
    for (int v = 1; v < 32; v++) if (value == 5'(v)) mask = 15'((32'd1 << ((v > 15) ? 15 : v)) - 32'd1);
    return mask;
  endfunction

  // bit j set when the value is at least 8j + 9
  function automatic logic [2:0] word_ends(input logic [5:0] value);
    logic [2:0] ends;
    ends = '0;
    for (int v = 0; v < 64; v++) if (value == 6'(v)) ends = {v >= 25, v >= 17, v >= 9};
    return ends;
  endfunction

  logic [14:0] v3_valid_mask;
  logic [14:0] v3_count_mask;
  logic [1:0]  v3_count_end;      // word 1 + j holds a byte of the count
  logic [2:0]  v3_room_end;       // word 1 + j starts below W
  logic [3:0]  v3_hi_words;       // word k lies wholly below H, before the sign
  logic [3:0]  v3_lo_words;       // word k lies wholly below L, before the sign

  // The valid bytes are the lesser of the count and W - R, so their mask is
  // the AND of both masks, which needs no compare.
  assign v3_count_mask = below_mask(v3_count);
  assign v3_valid_mask = v3_room_neg   ? 15'd0 :
                         v3_room_small ? v3_count_mask & below_mask(v3_room_c[4:0]) : v3_count_mask;
  assign v3_count_end  = 2'(word_ends({1'b0, v3_count} + {3'd0, v3_offset}));
  assign v3_room_end   = word_ends(v3_room_off[5:0]);     // used only while W - R < 32
  function automatic logic [3:0] whole_words(input logic [11:3] above);
    return {4{!above[11]}} & {above[10:5] != '0,
                              above[10:5] != '0 || above[4:3] == 2'd3,
                              above[10:4] != '0,
                              above[10:3] != '0};
  endfunction

  assign v3_hi_words = whole_words(v3_above_hi[11:3]);
  assign v3_lo_words = whole_words(v3_above_lo[11:3]);


  logic        v4_valid;
  logic        v4_last;
  logic [6:0]  v4_index;
  logic [1:0]  v4_st;
  logic [4:0]  v4_b;
  logic [4:0]  v4_b_next;
  logic        v4_announce;
  logic [31:0] v4_rp;
  logic [31:0] v4_rn;
  logic [8:0]  v4_dist;           // W - R after the visit
  logic        v4_event;
  logic [1:0]  v4_event_kind;
  logic [15:0] v4_error;
  logic        v4_discard;
  logic [3:0]  v4_gen;
  logic [1:0]  v4_base;           // first slot of the ring window
  logic [1:0]  v4_turn;
  logic [3:0]  v4_slot_ok;
  logic [3:0]  v4_slot_present;
  logic [175:0] v4_window;
  logic [2:0]  v4_ring_offset;
  logic [2:0]  v4_offset;
  logic [14:0] v4_valid_mask;
  logic [14:0] v4_count_mask;
  logic [1:0]  v4_code;
  logic [4:0]  v4_count;
  logic [5:0]  v4_ahead;
  logic [8:0]  v4_lo_new;
  logic [8:0]  v4_hi_new;
  logic [2:0]  v4_sent;           // word k has a byte in the count
  logic [2:0]  v4_sent_below;     // and that byte lies below W
  logic [3:0]  v4_below;          // word k lies in the invalid range
  logic [3:0]  v4_below_w;        // word k starts below W
  logic [2:0]  v4_shift;
  logic [9:0]  v4_span;           // W - (R & ~7) after the visit, clamped
  logic [1:0]  v4_reads_new;
  logic        v4_ack_new;
  logic        v4_pend_left;
  logic        v4_done;
  logic        v4_cmd_due;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      v4_valid <= 1'b0;
      v4_last  <= 1'b0;
    end else begin
      v4_valid <= v3_valid;
      v4_last  <= v3_last;
    end
  end

  always_ff @(posedge clk) begin
    v4_index       <= v3_index;
    v4_st          <= v3_st;
    v4_b           <= v3_b;
    v4_b_next      <= v3_b_next;
    v4_announce    <= v3_announce;
    v4_rp          <= v3_rp;
    v4_rn          <= v3_rn;
    v4_dist        <= v3_dry ? 9'd0 : v3_left[8:0];
    v4_event       <= v3_sample || v3_recenter || v3_hold;
    v4_event_kind  <= v3_recenter ? EV_RECENTER : v3_sample ? EV_SAMPLE : EV_HOLDOVER;
    v4_error       <= v3_error;
    v4_discard     <= v3_discard;
    v4_gen         <= v3_gen;
    v4_base        <= v3_base[1:0];
    v4_turn         <= v3_turn;
    v4_slot_ok      <= v3_slot_ok;
    v4_slot_present <= v3_slot_present;
    v4_window       <= v3_window;
    v4_ring_offset  <= v3_ring_offset;
    v4_offset       <= v3_offset;
    v4_valid_mask   <= v3_valid_mask;
    v4_count_mask   <= v3_count_mask;
    v4_code        <= v3_code;
    v4_count       <= v3_count;
    v4_ahead       <= v3_ahead;
    v4_sent        <= {v3_count_end[1:0], v3_count != 5'd0};
    v4_sent_below  <= {3{!v3_room_neg}} & (~{3{v3_room_small}} | {v3_room_end[1:0], v3_room_c[4:0] != 5'd0});
    v4_below       <= v3_hi_words & ~v3_lo_words;
    v4_below_w     <= {4{!v3_room_neg && (v3_room_c != 10'd0)}} & (~{4{v3_room_small}} | {v3_room_end, 1'b1});
    v4_shift       <= 3'(v3_rn[12:3] - v3_base);
    v4_lo_new      <= v3_lo_new;
    v4_hi_new      <= v3_hi_new;
    v4_span        <= v3_span;
    v4_reads_new   <= v3_reads_new;
    v4_ack_new     <= v3_ack_new;
    v4_pend_left   <= v3_pend_left;
    v4_done        <= v3_done;
    v4_cmd_due     <= v3_cmd_due;
  end

  // COMMAND TOUCH
  // A visit is touched by a capture of its service from the cycle of its
  // command read up to its commit, which writes the done bit. A touched visit
  // keeps the done bit, so the captured command stays pending for the next
  // visit even when this one applied the command it read. The capture of the
  // commit cycle is compared a cycle ahead, on the port.
  logic v0_touch, va_touch, v1_touch, v2_touch, v3_touch, v4_touch;

  always_ff @(posedge clk) begin
    v0_touch <= cmd_in && cmd_in_slot == p0_index;
    va_touch <= v0_touch || (cmd_in && cmd_in_slot == v0_index);
    v1_touch <= va_touch || (cmd_in && cmd_in_slot == va_index);
    v2_touch <= v1_touch || (cmd_in && cmd_in_slot == v1_index);
    v3_touch <= v2_touch || (cmd_in && cmd_in_slot == v2_index);
    v4_touch <= v3_touch || (cmd_in && cmd_in_slot == v3_index) || (cmd_here && cmd_slot == v3_index);
  end

  // STAGE 4: commit
  logic [119:0] v4_out;
  logic [2:0]   v4_traced;
  logic [2:0]   v4_missed;
  logic [2:0]   v4_offset_new;
  logic [2:0]   v4_limit;
  logic [2:0]   v4_urgent;
  logic [3:0]   v4_retry;
  logic [4:0]   v4_rate;
  logic [15:0]  v4_desc;

  logic [3:0]   v4_ok;            // window order
  logic [3:0]   v4_present;
  logic [143:0] v4_shift4;
  logic [127:0] v4_shift2;
  logic [119:0] v4_bytes;
  logic [14:0]  v4_replace;       // byte t is sent as the replacement byte
  logic [14:0]  v4_counted;       // and lies within the count

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      v4_ok[k]      = v4_slot_ok[2'(v4_turn + 2'(k))] && !v4_below[k];
      v4_present[k] = v4_slot_present[2'(v4_turn + 2'(k))];
    end
  end

  // byte select as a shifter by 4, 2 and 1 bytes
  assign v4_shift4 = v4_ring_offset[2] ? v4_window[32 +: 144] : v4_window[0 +: 144];
  assign v4_shift2 = v4_ring_offset[1] ? v4_shift4[16 +: 128] : v4_shift4[0 +: 128];
  assign v4_bytes  = v4_ring_offset[0] ? v4_shift2[8 +: 120] : v4_shift2[0 +: 120];

  always_comb begin
    for (int t = 0; t < 15; t++) begin
      logic ok;
      ok = v4_ok[0];
      for (int o = 0; o < 8; o++) if (v4_offset == 3'(o)) ok = v4_ok[(t + o) / 8];
      v4_replace[t] = !v4_valid_mask[t] || !ok;
      v4_out[8*t +: 8] = v4_replace[t] ? REPLACE_BYTE : v4_bytes[8*t +: 8];
    end
  end

  assign v4_counted = v4_replace & v4_count_mask;



  // A word is traced when it is sent, at least one of its sent bytes lies
  // below W, and it was not valid when packed.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      v4_traced[k] = v4_sent[k] && v4_sent_below[k] && !v4_ok[k];
      v4_missed[k] = v4_traced[k] && !v4_present[k] && !v4_discard && !v4_below[k];
    end
  end

  // words of the new window that lie below a floor are never read
  logic [2:0] v4_skip;
  always_comb begin
    logic [9:0] gap;
    gap = v4_span - {1'b0, v4_hi_new};
    if (v4_lo_new != FAR || v4_span < {1'b0, v4_hi_new} + 10'd8) v4_skip = 3'd0;
    else if (gap >= 10'd32)                     v4_skip = 3'd4;
    else                                        v4_skip = gap[5:3];
  end

  assign v4_offset_new = v4_rn[2:0];
  assign v4_rate       = (v4_b >= 5'd15) ? 5'd17 : v4_b + 5'd2;

  // words that hold a byte below W, and words the next visit may need
  logic [3:0] v4_span_limit;
  logic [3:0] v4_span_urgent;
  assign v4_span_limit  = 4'(({1'b0, v4_ahead} + {4'd0, v4_offset_new} + 7'd7) >> 3);
  assign v4_span_urgent = 4'(({2'd0, v4_rate} + {4'd0, v4_offset_new} + 7'd7) >> 3);

  always_comb begin
    if (v4_st == ST_IDLE)        v4_limit = 3'd0;
    else if (v4_pend_left)       v4_limit = 3'd4;
    else if (v4_ahead == 6'd0)   v4_limit = 3'd0;
    else if (v4_span_limit >= 4'd4) v4_limit = 3'd4;
    else                         v4_limit = v4_span_limit[2:0];
    if (v4_st == ST_IDLE)            v4_urgent = 3'd0;
    else if (v4_span_urgent >= 4'd4) v4_urgent = 3'd4;
    else                             v4_urgent = v4_span_urgent[2:0];
  end

  // Words of the new window that were read but are not valid are read again,
  // as long as a release may still make them valid before they are packed.
  always_comb begin
    v4_retry = 4'd0;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] slot;
      slot = v4_base[1:0] + 2'(k);
      if (!v4_discard && (3'(k) >= v4_shift) && v4_present[k] && !v4_ok[k] && !v4_below[k] &&
          (v4_pend_left || v4_below_w[k]))
        v4_retry[slot] = 1'b1;
    end
  end

  assign v4_desc = {3'd0, v4_announce, v4_st, v4_b_next, v4_b};

  logic v4_flip;                  // the command is done
  assign v4_flip = v4_cmd_due && !v4_touch;

  // The write is gated with the hold as well. Before the first edge of the
  // hold v4_valid has no defined value, and a commit taken at that edge
  // would leave a random state and B, which a fresh service keeps as its
  // configuration.
  always_ff @(posedge clk) begin
    if (v4_valid && !rst) begin
      pos_mem[v4_index]   <= {v4_gen, v4_done ^ v4_flip, v4_lo_new, v4_hi_new, v4_st, v4_b, v4_dist, v4_rn};
      rpos_mem[v4_index]  <= v4_rn;
      sweep_mem[v4_index] <= {v4_ack_new, v4_reads_new};
    end
  end

  always_ff @(posedge clk) begin
    if (v4_valid && !rst && v4_flip) done_rows[v4_index[6:3]] <= done_rows[v4_index[6:3]] ^ (8'd1 << v4_index[2:0]);
  end

  always_ff @(posedge clk) begin
    if (v4_valid && v4_index == sweep_n[6:0]) desc_kept[sweep_n[0]] <= v4_desc;
  end

  // The sweep's own records count as written once visited. The first sweep
  // after a reset visits the services in index order from 0, so a count
  // replaces a flag per service.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                 fresh_count <= '0;
    else if (v4_valid && !fresh_count[7]) fresh_count <= fresh_count + 8'd1;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && v4_valid && !fresh_count[7] && v4_index != fresh_count[6:0])
      $error("mapper_back: visit of service %0d after %0d visits since the reset", v4_index, fresh_count);
  end

  // read and write collisions of the tables without a bypass
  logic pend_met_a;
  logic pend_met_1;

  always_ff @(posedge clk) begin
    pend_met_a <= !rst && v0_valid && post_release && {post_slot, pq_index} == {v0_head, v0_index};
    pend_met_1 <= pend_met_a;
    if (!rst && v0_valid && v4_valid && v0_index == v4_index)
      $error("mapper_back: position table read and written at service %0d", v4_index);
    if (!rst && v1_valid && pend_met_1 && v1_pending != 2'd0)
      $error("mapper_back: pending release of service %0d read while it was written", v1_index);
  end
`endif

  // PREFETCH
  logic [3:0]  fetch_counted;
  logic [7:0]  fetch_backlog;

  mapper_fetch #(.GROUP(GROUP)) u_fetch (
    .clk(clk), .rst(rst),
    .ring_index(v1_index), .ring_words(ring_words), .ring_gens(ring_gens),
    .arr_valid(arr_valid), .arr_index(arr_index), .arr_slot(arr_slot),
    .arr_word(arr_word), .arr_gen(arr_gen),
    .cm_valid(v4_valid), .cm_index(v4_index), .cm_discard(v4_discard), .cm_gen(v4_gen),
    .cm_base(v4_rn[12:3]), .cm_shift(v4_shift), .cm_limit(v4_limit),
    .cm_urgent(v4_urgent), .cm_retry(v4_retry), .cm_skip(v4_skip),
    .wr_valid(stw_en && !rst), .wr_index(stw_index), .wr_word(stw_word),
    .post_valid(post_release), .post_index(pq_index),
    .tick(core_tick), .backlog(fetch_backlog),
    .str_req(str_req), .str_more(str_more), .str_gnt(str_gnt), .str_addr(str_addr),
    .str_valid(str_valid), .str_data(str_data), .str_bad(str_bad),
    .counted(fetch_counted)
  );

  // EVENTS
  // The error is saturated to 16 bits, so the queue holds it without the sign extension.
  logic        ev_full;
  logic        ev_empty;
  logic [40:0] ev_head;

  mapper_fifo #(.WIDTH(41), .DEPTH_LOG2(5)) u_events (
    .clk(clk), .rst(rst),
    .push(v4_valid && v4_event), .push_data({v4_event_kind, v4_index, v4_error, sweep_m}),
    .full(ev_full), .pop(ev_ready), .head(ev_head), .empty(ev_empty)
  );

  // The queue is empty throughout a reset, because its empty flag is reset
  // with it, so the valid needs no gate by the reset, whose route is long.
  assign ev_valid = !ev_empty;
  assign ev_kind  = ev_head[40:39];
  assign ev_index = ev_head[38:32];
  assign ev_error = {{16{ev_head[31]}}, ev_head[31:16]};
  assign ev_frame = ev_head[15:0];

  // REPLACEMENT TRACE
  // The trace serves the testbench only. The image leaves it out, so its
  // drop counter reads 0 there.
  logic        trace_full;

`ifndef SYNTHESIS
  logic        trace_empty;
  logic [57:0] trace_head;
  logic        trace_busy;
  logic [57:0] trace_cur;
  logic [1:0]  trace_word;
  logic        trace_pop;

  logic        trace_last;
  assign trace_last = trace_busy && ((trace_cur[2:0] & ~(3'b001 << trace_word)) == 3'd0);
  assign trace_pop  = !trace_empty && (!trace_busy || trace_last);

  mapper_fifo #(.WIDTH(58), .DEPTH_LOG2(5)) u_trace (
    .clk(clk), .rst(rst),
    .push(v4_valid && v4_traced != 3'd0), .push_data({v4_index, sweep_n, v4_rp, v4_traced}),
    .full(trace_full), .pop(trace_pop), .head(trace_head), .empty(trace_empty)
  );

  always_comb begin
    trace_word = 2'd2;
    if (trace_cur[1]) trace_word = 2'd1;
    if (trace_cur[0]) trace_word = 2'd0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      trace_busy    <= 1'b0;
      trace_cur     <= '0;
      trc_rep_valid <= 1'b0;
      trc_rep_index <= '0;
      trc_rep_pos   <= '0;
      trc_rep_frame <= '0;
    end else begin
      trc_rep_valid <= trace_busy;
      if (trace_busy) begin
        trc_rep_index <= trace_cur[57:51];
        trc_rep_frame <= trace_cur[50:35];
        trc_rep_pos   <= (trace_word == 2'd0) ? trace_cur[34:3]
                         : {trace_cur[34:6], 3'b000} + {27'd0, trace_word, 3'b000};
      end
      if (trace_pop) begin
        trace_busy <= 1'b1;
        trace_cur  <= trace_head;
      end else if (trace_last) begin
        trace_busy <= 1'b0;
      end else if (trace_busy) begin
        trace_cur[{4'd0, trace_word}] <= 1'b0;
      end
    end
  end

`else
  assign trace_full    = 1'b0;
  assign trc_rep_valid = 1'b0;
  assign trc_rep_index = '0;
  assign trc_rep_pos   = '0;
  assign trc_rep_frame = '0;
`endif

  // COUNTER EVENTS AND COUNT TRACE
  // The test for a replaced byte is made on the registered bytes of V5, so
  // it is not in series with the byte select of V4.
  logic        v5_cnt_valid;
  logic        v5_cnt_visit;
  logic [6:0]  v5_cnt_index;
  logic [14:0] v5_counted;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) v5_cnt_visit <= 1'b0;
    else     v5_cnt_visit <= v4_valid;
  end

  assign v5_cnt_valid = v5_cnt_visit && (v5_counted != '0);

  always_ff @(posedge clk) begin
    v5_cnt_index <= v4_index;
    v5_counted   <= v4_counted;
  end

  // replaced bytes, counted in nibbles and then summed
  logic [4:0] v5_replaced;
  always_comb begin
    logic [2:0] nibble [4];
    for (int q = 0; q < 3; q++)
      nibble[q] = 3'(v5_counted[4*q]) + 3'(v5_counted[4*q+1]) + 3'(v5_counted[4*q+2]) + 3'(v5_counted[4*q+3]);
    nibble[3] = 3'(v5_counted[12]) + 3'(v5_counted[13]) + 3'(v5_counted[14]);
    v5_replaced = (5'(nibble[0]) + 5'(nibble[1])) + (5'(nibble[2]) + 5'(nibble[3]));
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cnt_valid     <= 1'b0;
      trc_cnt_valid <= 1'b0;
    end else begin
      cnt_valid     <= v5_cnt_valid;
      trc_cnt_valid <= v4_valid;
    end
  end

  always_ff @(posedge clk) begin
    cnt_service   <= {GROUP_ID, v5_cnt_index};
    cnt_amount    <= {3'd0, v5_replaced};
    trc_cnt_index <= v4_index;
    trc_cnt_code  <= v4_code;
    trc_cnt_count <= v4_count;
    trc_cnt_frame <= sweep_n;
  end

  assign cnt_id = 3'd5;

  // PACKING
  logic        v5_push;
  logic        v5_last;
  logic [6:0]  v5_index;
  logic [1:0]  v5_code;
  logic [4:0]  v5_count;
  logic [119:0] v5_bytes;
  logic        pack_finish;
  logic        pack_overrun;
  logic [7:0]  pack_words;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      v5_push      <= 1'b0;
      v5_last      <= 1'b0;
      pack_finish  <= 1'b0;
      sweep_finish <= 1'b0;
    end else begin
      v5_push      <= v4_valid;
      v5_last      <= v4_valid && v4_last;
      pack_finish  <= v5_last;
      sweep_finish <= pack_finish;
    end
  end

  always_ff @(posedge clk) begin
    v5_index <= v4_index;
    v5_code  <= v4_code;
    v5_count <= v4_count;
    v5_bytes <= v4_valid ? v4_out : '0;
  end

  mapper_pack u_pack (
    .clk(clk), .rst(rst), .read_rst(read_rst),
    .start(pack_start), .start_buffer(pack_buffer), .start_share(pack_share),
    .push(v5_push), .push_index(v5_index), .push_code(v5_code), .push_count(v5_count),
    .push_bytes(v5_bytes), .finish(pack_finish),
    .overrun(pack_overrun), .packed_words(pack_words),
    .fr_addr(fr_addr), .fr_buf(fr_buf), .fr_data(fr_data)
  );

  // BASE CHECKSUM
  // Sum modulo 128 of B_cur of the group's services for each packed frame.
  logic [6:0] bsum_acc;
  logic [6:0] bsum_frame [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)              bsum_acc <= '0;
    else if (pack_start)  bsum_acc <= '0;
    else if (v4_valid)    bsum_acc <= bsum_acc + {2'd0, v4_b};
  end

  // The sums and flags of packed frames are read state, like the regions.
  always_ff @(posedge clk or posedge read_rst) begin
    if (read_rst) begin
      bsum_frame[0] <= '0;
      bsum_frame[1] <= '0;
      bsum          <= '0;
    end else begin
      if (sweep_finish) bsum_frame[sweep_n[0]] <= bsum_acc;
      bsum <= desc_ready[fr_buf] ? bsum_frame[fr_buf] : 7'd0;
    end
  end

  // A start into the buffer of the start before means that a tick started
  // no sweep, so the other buffer still holds the frame of two ticks before
  // and is cleared for the frame that the framer now reads from it.
  logic pack_buffer_last;

  always_ff @(posedge clk) begin
    if (pack_start) pack_buffer_last <= pack_buffer;
  end

  always_ff @(posedge clk or posedge read_rst) begin
    if (read_rst) begin
      desc_ready <= '0;
    end else begin
      if (pack_start) begin
        desc_ready[pack_buffer] <= 1'b0;
        if (pack_buffer == pack_buffer_last) desc_ready[!pack_buffer] <= 1'b0;
      end
      if (sweep_finish) desc_ready[sweep_n[0]] <= 1'b1;
    end
  end

  // The frame's overrun is flagged when the arbiter found one or when bytes
  // did not fit in the segment.
  logic arbiter_overrun;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      arbiter_overrun <= 1'b0;
      trc_ovr_valid   <= 1'b0;
    end else begin
      trc_ovr_valid <= sweep_finish;
      if (pack_start) begin
        arbiter_overrun <= 1'b0;
      end else if (v1_valid && v1_entry_ok && count_q[0]) begin
        arbiter_overrun <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_finish) begin
      trc_ovr_frame <= sweep_n;
      trc_ovr_flag  <= pack_overrun || arbiter_overrun;
    end
  end

  // COUNTERS
  // The trace drop counter stays apart, because it counts in simulation only.
  logic [31:0] trace_drop_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                               trace_drop_count <= '0;
    else if (clear_counters)                               trace_drop_count <= '0;
    else if (v4_valid && v4_traced != 3'd0 && trace_full) trace_drop_count <= trace_drop_count + 1'b1;
  end

  // The other counters share a distributed RAM and one adder. Each keeps a
  // pending count beside the RAM, and in every cycle one counter in turn adds
  // its pending count into its RAM word. A counter steps by at most 3 per
  // cycle and its turn comes every 10 cycles, so no pending count exceeds 30.
  // A counter reads as its RAM word plus its pending count, and as its
  // pending count alone after a clear.
  // The RAM word of a counter is bits 3 to 0 of its register address, which
  // differ for all ten, so a register read addresses the RAM with the
  // address register itself and decodes nothing in front of it.
  localparam int COUNTERS = 10;

  function automatic logic [3:0] counter_word_of(input logic [3:0] k);
    return (k < 4'd5) ? k + 4'd5 : (k < 4'd9) ? k + 4'd6 : 4'd0;
  endfunction

  function automatic logic [1:0] ones3(input logic [2:0] value);
    return 2'(value[0]) + 2'(value[1]) + 2'(value[2]);
  endfunction

  logic [1:0]          count_step [COUNTERS];
  logic [1:0]          window_step [2];

  // The steps of the two window counters come out of stage V4's widest
  // logic, so they take one register before the counters add them.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window_step[0] <= 2'd0;
      window_step[1] <= 2'd0;
    end else begin
      window_step[0] <= v4_valid ? ones3(v4_missed) : 2'd0;
      window_step[1] <= v4_valid ? ones3(v4_traced) : 2'd0;
    end
  end
  logic [31:0]         counter_mem [16];
  logic [4:0]          counter_pend [COUNTERS];
  logic [COUNTERS-1:0] counter_zero;       // the RAM word counts as 0
  logic [3:0]          counter_turn;
  logic [31:0]         counter_sum;

  assign count_step[0] = window_step[0];                                     // 0x005
  assign count_step[1] = window_step[1];                                     // 0x006
  assign count_step[2] = 2'(sweep_finish && pack_overrun);                   // 0x007
  assign count_step[3] = 2'(sweep_fallback);                                 // 0x008
  assign count_step[4] = 2'(v4_valid && v4_event && ev_full);                // 0x009
  assign count_step[5] = 2'(fetch_counted[0]);                               // 0x00B
  assign count_step[6] = 2'(fetch_counted[1]);                               // 0x00C
  assign count_step[7] = 2'(fetch_counted[2]);                               // 0x00D
  assign count_step[8] = 2'(fetch_counted[3]);                               // 0x00E
  assign count_step[9] = 2'(sweep_busy && core_tick);                        // 0x010

  // The word of the next turn is read a cycle early. It was last written ten
  // cycles before its turn, and a clear in between zeroes it through the flag.
  logic [3:0]  counter_next;
  logic [31:0] counter_word;
  logic        counter_word_zero;

  assign counter_next = (counter_turn == 4'(COUNTERS - 1)) ? 4'd0 : counter_turn + 4'd1;

  // The step of the dropped events comes late, from the event queue's full
  // flag, so its counter selects a sum formed ahead instead of adding the step.
  logic [4:0] drop_base;
  logic [4:0] drop_up;
  assign drop_base = (counter_turn == 4'd4) ? 5'd0 : counter_pend[4];
  assign drop_up   = drop_base + 5'd1;
  assign counter_sum  = (counter_word_zero ? 32'd0 : counter_word) + {27'd0, counter_pend[counter_turn]};

  always_ff @(posedge clk) begin
    counter_mem[counter_word_of(counter_turn)] <= counter_sum;
    counter_word                               <= counter_mem[counter_word_of(counter_next)];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) counter_word_zero <= 1'b1;
    else     counter_word_zero <= clear_counters || counter_zero[counter_next];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      counter_turn <= '0;
      counter_zero <= '1;
      for (int k = 0; k < COUNTERS; k++) counter_pend[k] <= '0;
    end else begin
      counter_turn <= counter_next;
      if (clear_counters) begin
        counter_zero <= '1;
        for (int k = 0; k < COUNTERS; k++) counter_pend[k] <= '0;
      end else begin
        counter_zero[counter_turn] <= 1'b0;
        for (int k = 0; k < COUNTERS; k++)
          if (k == 4) counter_pend[k] <= count_step[4][0] ? drop_up : drop_base;
          else        counter_pend[k] <= ((4'(k) == counter_turn) ? 5'd0 : counter_pend[k]) + {3'd0, count_step[k]};
      end
    end
  end

  logic [3:0]  counter_read;
  logic [31:0] counter_value;
  logic [4:0]  pend_of_word [16];
  logic        zero_of_word [16];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      pend_of_word[w] = 5'd0;
      zero_of_word[w] = 1'b1;
    end
    for (int k = 0; k < COUNTERS; k++) begin
      pend_of_word[counter_word_of(4'(k))] = counter_pend[k];
      zero_of_word[counter_word_of(4'(k))] = counter_zero[k];
    end
  end

  assign counter_read  = reg_addr[3:0];
  assign counter_value = (zero_of_word[counter_read] ? 32'd0 : counter_mem[counter_read]) +
                         {27'd0, pend_of_word[counter_read]};

  // The fetch backlog is a plain register beside the counter RAM, so its
  // read is selected after the RAM and adds no decode in front of it.
  logic [31:0] backlog_count;
  logic        backlog_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      backlog_count <= '0;
      backlog_seen  <= 1'b0;
    end else if (clear_counters) begin
      backlog_count <= '0;
      backlog_seen  <= 1'b0;
    end else if (fetch_backlog != 8'd0) begin
      backlog_count <= backlog_count + {24'd0, fetch_backlog};
      backlog_seen  <= 1'b1;
    end
  end

  // REGISTERS
  assign clear_counters = reg_req && reg_we && (reg_addr == 10'h00F) && reg_wdata[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) reg_ack <= 1'b0;
    else     reg_ack <= reg_req;
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      case (reg_addr)
        10'h000: reg_rdata <= {16'h4A4D, 14'd0, GROUP_ID};
        10'h001: reg_rdata <= {20'd0, pack_words, loop_down, desc_ready, sweep_busy};
        10'h002: reg_rdata <= {15'd0, share_pend, share_next, share_cur};
        10'h003: reg_rdata <= {16'd0, share_frame};
        10'h004: reg_rdata <= {sweep_max ? SWEEP_CYCLES : 16'd0, sweep_last ? SWEEP_CYCLES : 16'd0};
        10'h00A: reg_rdata <= trace_drop_count;
        10'h011: reg_rdata <= backlog_count;
        10'h012: reg_rdata <= {31'd0, backlog_seen};
        10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00B, 10'h00C, 10'h00D, 10'h00E, 10'h010:
                 reg_rdata <= counter_value;
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
