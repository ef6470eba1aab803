// Loop-domain front of the justification mapper: first-order modulator and capacity arbiter.
module mapper_front
  import fgotn_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        vis_valid,
  input  logic [6:0]  vis_index,
  input  logic [15:0] vis_frame,
  input  logic [31:0] vis_freq,
  input  logic [4:0]  vis_base,
  input  logic        vis_active,
  input  logic        vis_add,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  // only share commands of this group are taken here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  cmd_service,
  input  logic [31:0] cmd_fnom,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] cmd_frame,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,      // bit 0 of the clear register only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // {frame, index, code, count, valid, overrun}
  output logic        count_valid,
  output logic [31:0] count_data,
  input  logic        count_ready
);

  localparam logic [1:0] GROUP_ID = 2'(GROUP);

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int k = 0; k < 7; k++) bitrev7[k] = value[6-k];
  endfunction

  // SHARE
  // The share is configuration, so it keeps its value through a loop reset.
  /* verilator lint_off PROCASSINIT */
  logic [7:0]  share_cur = 8'd33;
  logic [7:0]  share_next = 8'd33;
  logic [15:0] share_frame = '0;
  logic        share_pend = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // PENDING SUM TABLE
  // {active, code offset c - B + 1, P}
  logic [35:0] psum_mem [GROUP_SERVICES];
  logic [35:0] psum_q;

  logic        e_valid;
  logic [6:0]  e_index;
  logic [35:0] e_entry;

  always_ff @(posedge clk) begin
    if (e_valid) psum_mem[e_index] <= e_entry;
    psum_q <= psum_mem[vis_index];
  end

  // ENTRY FLAGS
  // An entry is known once written after the loop reset. The flags are held
  // in distributed RAM, eight entries to a word, and a reset clears only
  // the word flags. The first write of a word after it drops the stale bits.
  localparam int WORDS = GROUP_SERVICES / 8;

  (* ram_style = "distributed" *) logic [7:0] known_mem [WORDS];
  logic [WORDS-1:0] known_word_ok;
  logic [7:0]       known_at_write, known_word;

  initial begin
    for (int w = 0; w < WORDS; w++) known_mem[w] = '0;
  end

  assign known_at_write = known_mem[e_index[6:3]];

  assign known_word = (known_word_ok[e_index[6:3]] ? known_at_write : 8'd0) | (8'd1 << e_index[2:0]);

  always_ff @(posedge clk) begin
    if (e_valid) known_mem[e_index[6:3]] <= known_word;
  end

  // STAGE A: visit registered, table read in flight
  logic        a_valid;
  logic [6:0]  a_index;
  logic [15:0] a_frame;
  logic [31:0] a_freq;
  logic [4:0]  a_base;
  logic        a_active;
  logic        a_add;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= vis_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_index  <= vis_index;
    a_frame  <= vis_frame;
    a_freq   <= vis_freq;
    a_base   <= vis_base;
    a_active <= vis_active;
    a_add    <= vis_add;
  end

  // STAGE B: table word registered
  logic        b_valid;
  logic [6:0]  b_index;
  logic [15:0] b_frame;
  logic [31:0] b_freq;
  logic [4:0]  b_base;
  logic        b_active;
  logic        b_add;
  logic [35:28] b_entry;             // {active, code, count}, the fraction goes to b_acc
  logic        b_known;
  logic [28:0] b_acc;
  logic [7:0]  known_at_read;
  logic        a_known, a_spread;

  // an add, and the first visit after a loop reset, start from the spread value
  assign known_at_read = known_mem[a_index[6:3]];
  assign a_known       = known_word_ok[a_index[6:3]] && known_at_read[a_index[2:0]];
  assign a_spread      = a_add || !(a_known && psum_q[35]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) b_valid <= 1'b0;
    else     b_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    b_index  <= a_index;
    b_frame  <= a_frame;
    b_freq   <= a_freq;
    b_base   <= a_base;
    b_active <= a_active;
    b_add    <= a_add;
    b_entry  <= psum_q[35:28];
    b_known  <= a_known;
    b_acc    <= a_spread ? {1'b0, bitrev7(a_index), 21'd0} : {1'b0, psum_q[27:0]};
  end

  // STAGE C: new sum without the deferral, old count, shares of the two frames
  logic        b_old_valid;
  logic [6:0]  b_scan;
  logic [6:0]  b_scan_next;
  logic [15:0] b_target;
  logic [15:0] b_share_lag;
  logic        b_share_due;
  logic        b_share_due_next;
  logic        b_last_ok;
  logic [15:0] b_last_frame;

  assign b_old_valid      = b_known && b_entry[35];
  assign b_target         = b_frame + 16'd2;
  assign b_scan           = b_target[6:0];
  assign b_scan_next      = b_frame[6:0] + 7'd3;
  // The lag of the next frame is this lag plus one, whose sign flips only
  // when bits 14 to 0 are all ones.
  assign b_share_lag      = b_target - share_frame;
  assign b_share_due      = share_pend && !b_share_lag[15];
  assign b_share_due_next = share_pend && (b_share_lag[15] == &b_share_lag[14:0]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      b_last_ok    <= 1'b0;
      b_last_frame <= '0;
    end else if (b_valid) begin
      b_last_ok    <= 1'b1;
      b_last_frame <= b_frame;
    end
  end

  logic        c_valid;
  logic [6:0]  c_index;
  logic [15:0] c_frame;
  logic [15:0] c_prev;
  logic [15:0] c_target;
  logic [4:0]  c_base;
  logic        c_active;
  logic        c_add;
  logic        c_old_valid;
  logic        c_missing;          // an active service whose count was not fixed
  logic [4:0]  c_old_count;
  logic [1:0]  c_old_code;
  logic        c_old_defer;
  logic        c_upper;
  logic        c_below_next;
  logic        c_new_frame;
  logic        c_share_due;
  logic [10:0] c_share_bytes_next;     // 8 G of the frame whose sums are filled
  logic [32:0] c_sum;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) c_valid <= 1'b0;
    else     c_valid <= b_valid;
  end

  always_ff @(posedge clk) begin
    c_index            <= b_index;
    c_frame            <= b_frame;
    c_prev             <= b_frame - 16'd1;
    c_target           <= b_target;
    c_base             <= b_base;
    c_active           <= b_active;
    c_add              <= b_add;
    c_old_valid        <= b_old_valid;
    c_missing          <= !b_known && b_active;
    c_old_count        <= b_entry[32:28];
    c_old_code         <= b_entry[34:33];
    c_old_defer        <= b_old_valid && (b_entry[34:33] != 2'd0) && (b_entry[32:28] != 5'd0);
    c_upper            <= (b_index >= b_scan);
    c_below_next       <= (b_index < b_scan_next);
    c_new_frame        <= !b_last_ok || (b_frame != b_last_frame);
    c_share_due        <= b_share_due;
    c_share_bytes_next <= {b_share_due_next ? share_next : share_cur, 3'b000};
    c_sum              <= {4'd0, b_acc} + {1'b0, b_freq};
  end

  // FRAME SUMS
  // Two banks of sums, one per frame parity. Visits of loop frame L fill bank
  // L & 1 while the decisions of frame L read bank (L - 1) & 1, so the last visit
  // of a frame and the first visit of the next never meet on one bank. Each bank
  // keeps the two deferral limits and the overrun margin of its decisions:
  //   upper = T - 8G + D_below, lower = upper - D_all, over = T - 8G - D_all.
  logic [11:0] bank_total [2];
  logic [7:0]  bank_all   [2];
  logic signed [13:0] bank_upper [2];
  logic signed [13:0] bank_lower [2];
  logic signed [13:0] bank_over  [2];
  logic [15:0] bank_frame [2];
  logic [1:0]  bank_ok;

  // STAGE P: both outcomes of the deferral prepared
  // Index 0 holds the values without a deferral, index 1 with one. A
  // deferrable service has a count of at least 1, so p_less (the count less
  // the deferrable flag) never goes below zero. The bank limits add the count
  // or p_less, and p_low as the adder's carry in.
  logic        p_valid;
  logic [6:0]  p_index;
  logic [15:0] p_frame;
  logic [15:0] p_target;
  logic        p_add;
  logic        p_old_valid;
  logic        p_missing;
  logic [4:0]  p_old_count;
  logic [1:0]  p_old_code;
  logic        p_old_defer;
  logic        p_upper;
  logic        p_new_frame;
  logic        p_share_due;
  logic [10:0] p_share_bytes_next;
  logic        p_known;
  logic [32:0] p_sum;
  logic [1:0]  p_active;
  logic [1:0]  p_deferrable;
  logic [1:0]  p_code [2];
  logic [5:0]  p_total [2];
  logic [5:0]  p_less  [2];
  logic [1:0]  p_low;
  logic [1:0]  p_range_error;

  // first the counts and codes, then the increments
  logic        q_valid;
  logic [6:0]  q_index;
  logic [15:0] q_frame;
  logic [15:0] q_prev;
  logic [15:0] q_target;
  logic        q_add;
  logic        q_old_valid;
  logic        q_missing;
  logic [4:0]  q_old_count;
  logic [1:0]  q_old_code;
  logic        q_old_defer;
  logic        q_upper;
  logic        q_new_frame;
  logic        q_share_due;
  logic [10:0] q_share_bytes_next;
  logic [32:0] q_sum;
  logic        q_below_next;
  logic [1:0]  q_active;
  logic [1:0]  q_deferrable;
  logic [1:0]  q_range_error;
  logic [4:0]  q_count [2];
  logic [1:0]  q_code [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      q_valid <= 1'b0;
      p_valid <= 1'b0;
    end else begin
      q_valid <= c_valid;
      p_valid <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    q_index            <= c_index;
    q_frame            <= c_frame;
    q_prev             <= c_prev;
    q_target           <= c_target;
    q_add              <= c_add;
    q_old_valid        <= c_old_valid;
    q_missing          <= c_missing;
    q_old_count        <= c_old_count;
    q_old_code         <= c_old_code;
    q_old_defer        <= c_old_defer;
    q_upper            <= c_upper;
    q_new_frame        <= c_new_frame;
    q_share_due        <= c_share_due;
    q_share_bytes_next <= c_share_bytes_next;
    q_sum              <= c_sum;
    q_below_next       <= c_below_next;
    for (int d = 0; d < 2; d++) begin
      logic [4:0] count;
      logic [5:0] code;
      count = c_sum[32:28] + ((d == 1 && !c_add) ? 5'd1 : 5'd0);
      code  = {1'b0, count} - {1'b0, c_base} + 6'd1;
      q_count[d]       <= count;
      q_code[d]        <= code[1:0];
      q_range_error[d] <= c_active && (code > 6'd3);
      q_active[d]      <= c_active && (code <= 6'd3);
      q_deferrable[d]  <= c_active && (code <= 6'd3) && (code != 6'd0) && (count != 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    p_index            <= q_index;
    p_frame            <= q_frame;
    p_target           <= q_target;
    p_add              <= q_add;
    p_old_valid        <= q_old_valid;
    p_missing          <= q_missing;
    p_old_count        <= q_old_count;
    p_old_code         <= q_old_code;
    p_old_defer        <= q_old_defer;
    p_upper            <= q_upper;
    p_new_frame        <= q_new_frame;
    p_share_due        <= q_share_due;
    p_share_bytes_next <= q_share_bytes_next;
    // The decision bank was last written at the first visit of the previous
    // frame, which is always at least one visit earlier.
    p_known            <= bank_ok[q_prev[0]] && (bank_frame[q_prev[0]] == q_prev);
    p_sum              <= q_sum;
    p_range_error      <= q_range_error;
    p_active           <= q_active;
    p_deferrable       <= q_deferrable;
    for (int d = 0; d < 2; d++) begin
      logic [5:0] cn;
      logic       low;
      cn  = q_active[d] ? {1'b0, q_count[d]} : 6'd0;
      low = q_deferrable[d] && q_below_next;
      p_code[d]      <= q_code[d];
      p_total[d] <= cn;
      p_less[d]  <= cn - {5'd0, q_deferrable[d]};
      p_low[d]   <= low;
    end
  end

  // STAGE D: arbiter decision and frame sums

  logic [7:0]  defer_seen;

  logic        d_bank;
  logic        fill_bank;
  logic        d_known;
  logic [7:0]  d_seen;
  logic signed [13:0] d_limit;
  logic        d_defer;
  logic        d_overrun;
  logic [4:0]  d_count;
  logic [1:0]  d_code;
  logic        d_pick;
  logic        d_active_new;
  logic        d_range_error;
  logic        d_fresh_bank;

  assign d_bank        = !p_frame[0];
  assign fill_bank     = p_frame[0];
  assign d_known       = p_known;
  assign d_seen        = p_new_frame ? 8'd0 : defer_seen;
  assign d_limit       = p_upper ? bank_upper[d_bank] : bank_lower[d_bank];
  assign d_defer       = d_known && p_old_defer && ($signed({6'd0, d_seen}) < d_limit);
  assign d_overrun     = d_known && (bank_over[d_bank] > 14'sd0);
  assign d_count       = p_old_count - {4'd0, d_defer};
  assign d_code        = p_old_code - {1'b0, d_defer};
  assign d_pick        = d_defer && !p_add;
  assign d_active_new  = p_active[d_pick];
  assign d_range_error = p_range_error[d_pick];
  // A frame's first visit starts its bank afresh, since the bank last held
  // the frame before the previous one.
  assign d_fresh_bank  = p_new_frame;

  // Both outcomes of the sums are formed while the decision settles, so the
  // decision only picks one.
  logic [11:0]        next_total [2];
  logic [7:0]         next_all   [2];
  logic signed [13:0] next_upper [2];
  logic signed [13:0] next_lower [2];
  logic signed [13:0] next_over  [2];

  always_comb begin
    logic [11:0]        base_total;
    logic [7:0]         base_all;
    logic signed [13:0] base_upper;
    logic signed [13:0] base_lower;
    logic signed [13:0] base_over;
    if (d_fresh_bank) begin
      base_total = '0;
      base_all   = '0;
      base_upper = -$signed({3'd0, p_share_bytes_next});
      base_lower = -$signed({3'd0, p_share_bytes_next});
      base_over  = -$signed({3'd0, p_share_bytes_next});
    end else begin
      base_total = bank_total[fill_bank];
      base_all   = bank_all[fill_bank];
      base_upper = bank_upper[fill_bank];
      base_lower = bank_lower[fill_bank];
      base_over  = bank_over[fill_bank];
    end
    for (int d = 0; d < 2; d++) begin
      next_total[d] = base_total + {6'd0, p_total[d]};
      next_all[d]   = base_all + {7'd0, p_deferrable[d]};
      next_upper[d] = base_upper + $signed({8'd0, p_total[d]}) + $signed({13'd0, p_low[d]});
      next_lower[d] = base_lower + $signed({8'd0, p_less[d]}) + $signed({13'd0, p_low[d]});
      next_over[d]  = base_over + $signed({8'd0, p_less[d]});
    end
  end

  // the overrun of a frame is counted once, one cycle after its decision
  logic        e_overrun;
  logic [15:0] e_target;
  logic        overrun_new;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) e_overrun <= 1'b0;
    else     e_overrun <= p_valid && d_overrun;
  end

  always_ff @(posedge clk) e_target <= p_target;

  logic [31:0] overrun_count;
  logic [31:0] defer_count;
  logic [31:0] drop_count;
  logic [31:0] range_count;
  logic [15:0] overrun_frame;
  logic        overrun_frame_ok;
  logic        clear_counters;

  assign overrun_new = e_overrun && (!overrun_frame_ok || overrun_frame != e_target);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bank_ok          <= '0;
      defer_seen       <= '0;
      overrun_frame    <= '0;
      overrun_frame_ok <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        bank_total[b] <= '0;
        bank_all[b]   <= '0;
        bank_upper[b] <= '0;
        bank_lower[b] <= '0;
        bank_over[b]  <= '0;
        bank_frame[b] <= '0;
      end
    end else begin
      if (p_valid) begin
        defer_seen <= d_seen + {7'd0, p_old_defer};

        bank_ok[fill_bank]    <= 1'b1;
        bank_frame[fill_bank] <= p_frame;
        bank_total[fill_bank] <= next_total[d_pick];
        bank_all[fill_bank]   <= next_all[d_pick];
        bank_upper[fill_bank] <= next_upper[d_pick];
        bank_lower[fill_bank] <= next_lower[d_pick];
        bank_over[fill_bank]  <= next_over[d_pick];
      end
      if (overrun_new) begin
        overrun_frame    <= e_target;
        overrun_frame_ok <= 1'b1;
      end
    end
  end

  // share commands, applied from the frame they name
  // A share command for the share in force, such as the cancel of a share,
  // leaves no change pending.
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (cmd_valid && cmd_op == CMD_SHARE && cmd_service[1:0] == GROUP_ID) begin
        share_next  <= cmd_fnom[7:0];
        share_frame <= cmd_frame;
        share_pend  <= cmd_fnom[7:0] != share_cur;
      end else if (p_valid && p_share_due) begin
        share_cur  <= share_next;
        share_pend <= 1'b0;
      end
    end
  end

  // STAGE E: table write and count out
  logic [31:0] e_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      e_valid       <= 1'b0;
      known_word_ok <= '0;
    end else begin
      e_valid <= p_valid;
      if (e_valid) known_word_ok[e_index[6:3]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    e_index <= p_index;
    e_entry <= {d_active_new, p_code[d_pick], p_sum[32:28] + {4'd0, d_pick}, p_sum[27:0]};
    // a missing count is sent as code 0 without the valid flag, an idle one as code 1
    if (p_old_valid)
      e_count <= {p_target, p_index, d_code, d_count, 1'b1, d_overrun};
    else
      e_count <= {p_target, p_index, p_missing ? 2'd0 : 2'd1, 5'd0, 1'b0, d_overrun};
  end

  assign count_valid = e_valid;
  assign count_data  = e_count;

  // COUNTERS
  // The counters take a synchronous clear only, which saves a gate on every
  // bit. A reset sets counts_zero at once, the counters clear at the next
  // edge, and until then the register port reads them as zero.
  logic counts_zero;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) counts_zero <= 1'b1;
    else     counts_zero <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (counts_zero || clear_counters) begin
      overrun_count <= '0;
      defer_count   <= '0;
      drop_count    <= '0;
      range_count   <= '0;
    end else begin
      if (overrun_new)              overrun_count <= overrun_count + 1'b1;
      if (p_valid && d_defer)       defer_count   <= defer_count + 1'b1;
      if (e_valid && !count_ready)  drop_count    <= drop_count + 1'b1;
      if (p_valid && d_range_error) range_count   <= range_count + 1'b1;
    end
  end

  // REGISTERS
  logic [11:0] sums_total;
  logic [7:0]  sums_all;

  assign sums_total = bank_total[p_frame[0]];
  assign sums_all   = bank_all[p_frame[0]];
  assign clear_counters = reg_req && reg_we && (reg_addr == 10'h00F) && reg_wdata[0];

  // One-hot selects, so the read is an AND-OR. The counters read as zero
  // until their clear after a reset.
  logic [7:0]  reg_pick;
  logic        counts_valid;
  logic [31:0] reg_value;

  assign counts_valid = !counts_zero;
  assign reg_pick     = reg_addr[9:3] == '0 ? 8'd1 << reg_addr[2:0] : 8'd0;

  assign reg_value = (reg_pick[0] ? {16'h4A4D, 14'd0, GROUP_ID} : 32'd0) |
                     (reg_pick[1] ? {15'd0, share_pend, share_next, share_cur} : 32'd0) |
                     (reg_pick[2] ? {16'd0, share_frame} : 32'd0) |
                     (reg_pick[3] && counts_valid ? overrun_count : 32'd0) |
                     (reg_pick[4] && counts_valid ? defer_count : 32'd0) |
                     (reg_pick[5] && counts_valid ? drop_count : 32'd0) |
                     (reg_pick[6] && counts_valid ? range_count : 32'd0) |
                     (reg_pick[7] ? {4'd0, sums_total, 8'd0, sums_all} : 32'd0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) reg_rdata <= reg_value;
    end
  end

endmodule
