// Service command queue, admission against the ctrl shadow tables, and delivery to core and loop.
module command_processor
  import fgotn_pkg::*;
(
  input  logic         ctrl_clk,
  input  logic         ctrl_rst,

  // HOST
  input  logic         push,
  input  logic [1:0]   push_op,
  input  logic [8:0]   push_service,
  input  logic [2:0]   push_profile,
  input  logic [31:0]  push_fnom,
  output logic         push_ok,
  input  logic         commit,
  output logic         commit_ok,
  input  logic         clear,
  output logic         clear_ok,
  input  logic [5:0]   result_addr,
  output logic [31:0]  result_data,          // one cycle after result_addr
  output logic [9:0]   queued,
  output logic         busy,
  output logic         ready,
  output logic [39:0]  counts,               // reset, invalid, refused, admitted
  output logic [15:0]  batch_frame,
  output logic [15:0]  frame_now,
  output logic [31:0]  shares,               // in force, four groups, 8 bits each
  output logic [31:0]  shares_next,          // pending values
  output logic [3:0]   shares_pending,
  output logic [163:0] loads,                // four groups, 41 bits each
  output logic         batch_done,
  output logic         split,                // a command may be on one side only
  output logic         owed,                 // a cancel is still owed to core or loop
  output logic         cut,                  // the last batch was cut by a ctrl reset

  // EGRESS FRAME, CTRL COPY
  input  logic         frame_tick,
  input  logic [15:0]  frame_number,
  input  logic         core_up,
  input  logic         loop_up,

  // CORE MESSAGES
  input  logic         core_clk,
  input  logic         core_rst,
  output logic         cmd_c_valid,
  output logic [1:0]   cmd_c_op,
  output logic [8:0]   cmd_c_service,
  output logic [31:0]  cmd_c_fnom,
  output logic [2:0]   cmd_c_profile,
  output logic [15:0]  cmd_c_frame,

  // LOOP MESSAGES
  input  logic         loop_clk,
  input  logic         loop_rst,
  output logic         cmd_l_valid,
  output logic [1:0]   cmd_l_op,
  output logic [8:0]   cmd_l_service,
  output logic [31:0]  cmd_l_fnom,
  output logic [2:0]   cmd_l_profile,
  output logic [15:0]  cmd_l_frame
);

  localparam int          QUEUE          = 512;
  localparam logic [31:0] FNOM_MIN       = 32'h0400_0000;  // 0.25 byte per frame
  localparam logic [31:0] FNOM_MAX       = 32'hC800_0000;  // 12.5 bytes per frame
  localparam logic [7:0]  SHARE_DEFAULT  = 8'd33;
  localparam logic [8:0]  POSITION_FIRST = 9'd4;
  localparam logic [8:0]  POSITION_LAST  = 9'd400;
  localparam logic [8:0]  RETRY_LAST     = 9'd500;
  localparam logic [40:0] CARRY          = 41'(CARRY_MARGIN) << FRAC_BITS;

  localparam logic [3:0] RESULT_NONE    = 4'd0;
  localparam logic [3:0] RESULT_ADMIT   = 4'd1;
  localparam logic [3:0] RESULT_REFUSE  = 4'd2;
  localparam logic [3:0] RESULT_INVALID = 4'd3;
  localparam logic [3:0] RESULT_RESET   = 4'd4;

  typedef enum logic [3:0] {
    S_REBUILD, S_IDLE, S_WAIT_POS, S_DRAIN, S_FETCH, S_ENTRY, S_SHADOW, S_LOADS, S_SUM,
    S_DECIDE, S_PUSH, S_WAIT_ACK, S_RETRY, S_DONE
  } state_t;
  state_t state;

  // An idle service holds F_nom 0, so its load is 0 without a flag.
  function automatic logic [32:0] load_of(input logic [31:0] fnom);
    load_of = {1'b0, fnom} + {13'd0, fnom[31:12]};
  endfunction

  function automatic logic [32:0] larger(input logic [32:0] a, input logic [32:0] b);
    larger = (a > b) ? a : b;
  endfunction

  // FRAME POSITION
  logic       frame_seen;
  logic [6:0] first_multiframe;
  logic [6:0] multiframes_seen;
  logic [8:0] position;
  logic       position_ok;

  assign multiframes_seen = frame_number[15:9] - first_multiframe;
  assign position         = frame_now[8:0];
  assign position_ok      = frame_seen && position >= POSITION_FIRST && position <= POSITION_LAST;

  // A command for n0 stays pending until frame n0 + 4, by which every unit
  // has made its visit for n0. Marks are compared modulo 128 multiframes,
  // so the scrub below folds expired marks long before they could alias.
  function automatic logic still_pending(input logic [6:0] tag);
    logic [6:0] ahead;
    ahead = tag - frame_now[15:9];
    still_pending = ahead == 7'd1 || ahead == 7'd2 || (ahead == 7'd0 && frame_now[8:0] < POSITION_FIRST);
  endfunction

  // QUEUE
  // Entry: {op, service, profile, fnom}
  logic [45:0] queue_mem [QUEUE];
  logic [45:0] queue_q;
  logic [8:0]  index;

  always_ff @(posedge ctrl_clk) begin
    if (push_ok) queue_mem[queued[8:0]] <= {push_op, push_service, push_profile, push_fnom};
    queue_q <= queue_mem[index];
  end

  // SHADOW
  // Entry: {F_nom in force, F_nom pending, pending mark, multiframe of n0}.
  // F_nom is written as 0 for an idle service, so the in-use flags need no
  // bits and the entry fits two blocks of 512 x 36. Block RAM keeps it over
  // a ctrl reset, as the other domains keep their tables. The group sums
  // hold, for every service, the larger of the load in force and the
  // pending load.
  (* no_rw_check *) logic [71:0] shadow_mem [SERVICES];
  logic [71:0] shadow_q;
  logic [8:0]  shadow_raddr;
  logic        shadow_we;
  logic [8:0]  shadow_waddr;
  logic [71:0] shadow_wdata;
  logic [31:0] q_cur_fnom;
  logic [31:0] q_next_fnom;
  logic        q_marked;
  logic [6:0]  q_tag;

  initial begin
    for (int i = 0; i < SERVICES; i++) shadow_mem[i] = '0;
  end

  always_ff @(posedge ctrl_clk) begin
    if (shadow_we) shadow_mem[shadow_waddr] <= shadow_wdata;
    shadow_q <= shadow_mem[shadow_raddr];
  end

  assign {q_cur_fnom, q_next_fnom, q_marked, q_tag} = shadow_q;

  // SHARES
  // Kept over a ctrl reset like the shadow. The value at configuration is
  // the share that the other domains start with.
  logic [31:0] share_cur;
  logic [31:0] share_next;
  logic [3:0]  share_marked;
  logic [27:0] share_tag;
  logic        share_fold;
  logic        share_we;
  logic [1:0]  share_group;
  logic [7:0]  share_value;
  logic [6:0]  share_value_tag;

  initial begin
    share_cur    = {4{SHARE_DEFAULT}};
    share_next   = {4{SHARE_DEFAULT}};
    share_marked = '0;
    share_tag    = '0;
  end

  // Per group: mark not yet expired, and the larger and the smaller of the
  // share in force and the pending share
  logic [3:0]  share_busy;
  logic [31:0] share_high;
  logic [31:0] share_low;
  logic [7:0]  group_share;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      share_busy[g]        = share_marked[g] && still_pending(share_tag[7*g +: 7]);
      share_high[8*g +: 8] = share_cur[8*g +: 8];
      share_low[8*g +: 8]  = share_cur[8*g +: 8];
      if (share_marked[g]) begin
        if (share_cur[8*g +: 8] > share_next[8*g +: 8]) share_low[8*g +: 8]  = share_next[8*g +: 8];
        else                                            share_high[8*g +: 8] = share_next[8*g +: 8];
      end
    end
  end

  // A mark folds when it expires, or at a rebuild, when every command sent
  // before the reset will be in force by the time commands are taken again.
  always_ff @(posedge ctrl_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (share_marked[g] && (share_fold || !share_busy[g])) begin
        share_cur[8*g +: 8] <= share_next[8*g +: 8];
        share_marked[g]     <= 1'b0;
      end
    end
    if (share_we) begin
      share_next[8*share_group +: 8]  <= share_value;
      share_marked[share_group]       <= 1'b1;
      share_tag[7*share_group +: 7]   <= share_value_tag;
    end
  end

  assign shares         = share_cur;
  assign shares_next    = share_next;
  assign shares_pending = share_marked;

  // RESULTS
  // Eight 4-bit codes per host word, one small memory per code position.
  // A cut entry's reset status is written while the sequencer is in reset.
  logic       result_we;
  logic [8:0] result_windex;
  logic [3:0] result_wvalue;
  logic       result_wr;
  logic [8:0] result_wr_index;
  logic [3:0] result_wr_value;

  for (genvar j = 0; j < 8; j++) begin : g_result
    logic [3:0] mem [64];

    initial begin
      for (int i = 0; i < 64; i++) mem[i] = RESULT_NONE;
    end

    always_ff @(posedge ctrl_clk) begin
      if (result_wr && result_wr_index[2:0] == 3'(j)) mem[result_wr_index[8:3]] <= result_wr_value;
      result_data[4*j +: 4] <= mem[result_addr];
    end
  end

  // DELIVERY
  // One command is in flight at a time. Each domain acknowledges the cycle
  // in which it presents the command to its units. A reset of either side
  // clears the toggle of an acknowledge crossing, so acknowledges are
  // ignored from the assertion of that domain's reset until six ctrl cycles
  // after its release.
  logic        core_push;
  logic        loop_push;
  logic        core_fifo_ready;
  logic        loop_fifo_ready;
  logic [61:0] message;
  logic [61:0] core_message;
  logic [61:0] loop_message;
  logic        core_fifo_valid;
  logic [61:0] core_fifo_data;
  logic        loop_fifo_valid;
  logic [61:0] loop_fifo_data;
  logic        core_ack_pulse;
  logic        loop_ack_pulse;
  logic        core_ack_hold;
  logic        loop_ack_hold;
  logic        core_ack;
  logic        loop_ack;

  async_fifo #(.WIDTH(62), .DEPTH_LOG2(2)) u_core_fifo (
    .wr_clk(ctrl_clk), .wr_rst(ctrl_rst), .wr_valid(core_push), .wr_ready(core_fifo_ready),
    .wr_data(core_message),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(core_fifo_valid), .rd_ready(1'b1),
    .rd_data(core_fifo_data)
  );

  async_fifo #(.WIDTH(62), .DEPTH_LOG2(2)) u_loop_fifo (
    .wr_clk(ctrl_clk), .wr_rst(ctrl_rst), .wr_valid(loop_push), .wr_ready(loop_fifo_ready),
    .wr_data(loop_message),
    .rd_clk(loop_clk), .rd_rst(loop_rst), .rd_valid(loop_fifo_valid), .rd_ready(1'b1),
    .rd_data(loop_fifo_data)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      cmd_c_valid <= 1'b0;
      {cmd_c_op, cmd_c_service, cmd_c_fnom, cmd_c_profile, cmd_c_frame} <= '0;
    end else begin
      cmd_c_valid <= core_fifo_valid;
      {cmd_c_op, cmd_c_service, cmd_c_fnom, cmd_c_profile, cmd_c_frame} <= core_fifo_data;
    end
  end

  always_ff @(posedge loop_clk or posedge loop_rst) begin
    if (loop_rst) begin
      cmd_l_valid <= 1'b0;
      {cmd_l_op, cmd_l_service, cmd_l_fnom, cmd_l_profile, cmd_l_frame} <= '0;
    end else begin
      cmd_l_valid <= loop_fifo_valid;
      {cmd_l_op, cmd_l_service, cmd_l_fnom, cmd_l_profile, cmd_l_frame} <= loop_fifo_data;
    end
  end

  // The acknowledges carry no data.
  /* verilator lint_off UNUSEDSIGNAL */
  logic core_ack_data;
  logic loop_ack_data;
  /* verilator lint_on UNUSEDSIGNAL */

  pulse_sync #(.WIDTH(1)) u_core_ack (
    .src_clk(core_clk), .src_rst(core_rst), .src_pulse(core_fifo_valid), .src_data(1'b0),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_pulse(core_ack_pulse), .dst_data(core_ack_data)
  );
  pulse_sync #(.WIDTH(1)) u_loop_ack (
    .src_clk(loop_clk), .src_rst(loop_rst), .src_pulse(loop_fifo_valid), .src_data(1'b0),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_pulse(loop_ack_pulse), .dst_data(loop_ack_data)
  );

  reset_sync #(.STAGES(6)) u_core_ack_hold (.clk(ctrl_clk), .rst_in(core_rst), .rst_out(core_ack_hold));
  reset_sync #(.STAGES(6)) u_loop_ack_hold (.clk(ctrl_clk), .rst_in(loop_rst), .rst_out(loop_ack_hold));

  assign core_ack = core_ack_pulse & ~core_ack_hold;
  assign loop_ack = loop_ack_pulse & ~loop_ack_hold;

  // ENTRY UNDER TEST
  logic [1:0]  op;
  logic [8:0]  service;
  logic [2:0]  profile;
  logic [31:0] fnom;
  logic [1:0]  group;
  logic [32:0] new_load;
  logic        marked;
  logic [31:0] folded_fnom;
  logic        folded_use;
  logic [32:0] recorded;
  logic [32:0] contribution;
  logic        invalid;
  logic        pend_busy;
  logic [40:0] new_sum;
  logic [9:0]  share_total;
  logic [7:0]  share_limit;
  logic        admissible;
  logic [4*41-1:0] sums;
  logic [40:0] group_sum;
  logic [1:0]  need;                // acknowledges still awaited
  logic [1:0]  failed;              // sides that reset before acknowledging
  logic [7:0]  ack_timer;
  logic [2:0]  old_profile;         // in force before the command

  always_comb begin
    case (group)
      2'd0:    group_share = share_cur[7:0];
      2'd1:    group_share = share_cur[15:8];
      2'd2:    group_share = share_cur[23:16];
      default: group_share = share_cur[31:24];
    endcase
  end

  assign loads     = sums;
  assign message   = {op, service, fnom, profile, batch_frame};

  // PROFILES
  // The profile in force is needed only to cancel a delete or a re-rate.
  // Kept over a ctrl reset like the shadow.
  (* ram_style = "distributed" *) logic [2:0] profile_mem [SERVICES];
  logic [2:0] profile_q;
  logic       profile_we;

  initial begin
    for (int i = 0; i < SERVICES; i++) profile_mem[i] = '0;
  end

  always_ff @(posedge ctrl_clk) begin
    if (profile_we) profile_mem[service] <= profile;
    profile_q <= profile_mem[queue_q[43:35]];
  end

  // CANCEL
  // A command that one side may hold after the resend deadline is undone on
  // both sides by a command that restores what the shadow holds: a delete
  // for an add, a re-rate to the F_nom and profile in force for a delete or
  // a re-rate, and the share in force for a share. A side still in reset is
  // sent the cancel once it is up. No command is sent while a cancel is
  // owed, so no later command for the service can overtake it.
  //
  // The cancel, its n0 and the sides still owed it take no ctrl reset, like
  // the shadow, because a side may hold the command through that reset. The
  // cancel then goes out again once the frame copy is back, so that its n0 is
  // chosen against a current frame number.
  logic [45:0] cancel_entry;         // {op, service, fnom, profile}
  logic [45:0] repair_entry;
  logic [15:0] repair_frame;         // n0 of the cancelled command
  logic [15:0] repair_tag;
  logic [1:0]  repair_need;          // core, loop still owed the cancel
  logic [1:0]  repair_sent;          // acknowledge awaited
  logic [7:0]  repair_timer;
  logic [1:0]  repair_push;
  logic        repairing;
  logic        retry_late;           // resend deadline of the command passed

  initial begin
    repair_entry = '0;
    repair_frame = '0;
    repair_need  = '0;
  end

  // ENTRY IN FLIGHT
  // The entry from its push until its result, and with it its shadow write,
  // has been written. It takes no ctrl reset either. A reset from the pin or
  // from PLL A does not wait for the batch, so it can find an entry that a
  // side may hold and the shadow does not. That entry is then cancelled on
  // both sides like one past the resend deadline and reported as a reset.
  // The reset is sampled through two flops, because it is asserted
  // asynchronously and the reset_sync root holds it for at least three
  // edges.
  logic        entry_push;
  logic        flight;
  logic [45:0] flight_cancel;
  logic [15:0] flight_frame;
  logic [8:0]  flight_index;
  (* async_reg = "true" *) logic [1:0] rst_seen;
  logic        flight_lost;

  initial begin
    flight        = 1'b0;
    flight_cancel = '0;
    flight_frame  = '0;
    flight_index  = '0;
    rst_seen      = '0;
    cut           = 1'b0;
  end

  assign flight_lost     = rst_seen[1] && flight;
  assign result_wr       = result_we || flight_lost;
  assign result_wr_index = flight_lost ? flight_index : result_windex;
  assign result_wr_value = flight_lost ? RESULT_RESET : result_wvalue;

  always_ff @(posedge ctrl_clk) begin
    rst_seen <= {rst_seen[0], ctrl_rst};
    if (flight_lost) begin
      flight <= 1'b0;
      cut    <= 1'b1;
    end else begin
      if (entry_push) begin
        flight        <= 1'b1;
        flight_cancel <= cancel_entry;
        flight_frame  <= batch_frame;
        flight_index  <= index;
      end
      if (result_we) flight <= 1'b0;
      if (commit_ok) cut <= 1'b0;
    end
  end

  always_comb begin
    case (op)
      CMD_ADD:   cancel_entry = {CMD_DELETE, service, 3'd0, 32'd0};
      CMD_SHARE: cancel_entry = {CMD_SHARE, service, 3'd0, 24'd0, group_share};
      default:   cancel_entry = {CMD_RERATE, service, old_profile, folded_fnom};
    endcase
  end

  // A cancel sent after n0 has passed takes the start of the current
  // multiframe, so it is due at once and never wraps into the future.
  assign repair_tag  = still_pending(repair_frame[15:9]) ? repair_frame : {frame_now[15:9], 9'd0};
  assign repairing   = repair_need != 2'b00;
  assign owed        = repairing;
  assign repair_push = repair_need & ~repair_sent & {2{frame_seen}}
                     & {loop_up && loop_fifo_ready, core_up && core_fifo_ready};
  assign retry_late  = frame_now[15:9] != batch_frame[15:9] - 7'd2 || frame_now[8:0] > RETRY_LAST;

  always_ff @(posedge ctrl_clk) begin
    if (flight_lost) begin
      repair_entry <= flight_cancel;
      repair_frame <= flight_frame;
      repair_need  <= 2'b11;
    end else if (state == S_RETRY && retry_late) begin
      repair_entry <= cancel_entry;
      repair_frame <= batch_frame;
      repair_need  <= 2'b11;
    end else begin
      if (repair_sent[0] && core_ack) repair_need[0] <= 1'b0;
      if (repair_sent[1] && loop_ack) repair_need[1] <= 1'b0;
    end
  end

  // While a cancel is owed no other command is sent, so both FIFOs take the
  // cancel then and the message otherwise.
  assign core_message = repairing ? {repair_entry[45:35], repair_entry[31:0], repair_entry[34:32], repair_tag}
                                  : message;
  assign loop_message = core_message;

  // Every F_nom in use is at least FNOM_MIN, so bits 31 to 26 tell an idle
  // service.
  assign folded_use = folded_fnom[31:26] != '0;

  // FNOM_MIN has no bits set below 26 and FNOM_MAX none below 27
  logic fnom_outside;
  logic share_outside;

  assign fnom_outside  = fnom[31:26] < FNOM_MIN[31:26] || fnom[31:27] > FNOM_MAX[31:27]
                      || fnom[31:27] == FNOM_MAX[31:27] && fnom[26:0] != '0;
  assign share_outside = service[8:2] != '0 || fnom[31:8] != '0 || fnom[7:0] > 8'(PAYLOAD_WORDS);

  // The carry margin applies only to a group that keeps some load. CARRY
  // has no bits below 30 and the limit none below 31, so the test
  // new_sum + CARRY <= limit is made on bits 40 to 30 alone.
  logic [10:0] margin_high;
  logic        sum_low_zero;

  assign margin_high  = new_sum[40:30] + 11'(CARRY >> 30);
  assign sum_low_zero = new_sum[29:0] == '0;

  always_comb begin
    admissible = 1'b1;
    if (op != CMD_DELETE)
      admissible = (new_sum[40:30] == '0 && sum_low_zero
                    || margin_high < {2'b00, share_limit, 1'b0}
                    || margin_high == {2'b00, share_limit, 1'b0} && sum_low_zero)
                 && share_total <= 10'(PAYLOAD_WORDS);
  end

  // HOST HANDSHAKES
  // A push with commit is taken whole or refused whole, so a refused push
  // commits nothing and a refused commit queues nothing.
  logic push_room;
  logic commit_room;

  assign push_room   = push && state == S_IDLE && queued != 10'(QUEUE);
  assign commit_room = commit && state == S_IDLE && ready && (queued != '0 || push_room);
  assign push_ok     = push_room && (!commit || commit_room);
  assign commit_ok   = commit_room && (!push || push_room);
  assign clear_ok  = clear && (state == S_IDLE || state == S_WAIT_POS);
  assign busy      = state != S_IDLE && state != S_REBUILD;

  // SCRUB AND REBUILD
  // Both walk the shadow one entry per cycle: read, loads, write-back. The
  // rebuild sums every service and folds every mark. The scrub folds
  // expired marks and lowers the sums where the load in force dropped. It
  // runs only while no batch is processed, and a batch waits for its last
  // write-back.
  logic        walk_run;
  logic [9:0]  walk_index;
  logic        walk1_valid;
  logic [8:0]  walk1_index;
  logic        walk2_valid;
  logic [8:0]  walk2_index;
  logic [31:0] walk2_pending;        // pending F_nom
  logic [32:0] walk2_cur;
  logic [32:0] walk2_next;
  logic        walk2_fold;
  logic [33:0] walk2_drop;           // negative while the load in force is larger
  logic [40:0] walk2_delta;
  logic [1:0]  drain;

  assign walk_run = state == S_REBUILD ? !walk_index[9] : (state == S_IDLE || state == S_WAIT_POS);

  always_comb begin
    shadow_raddr = queue_q[43:35];
    if (state == S_REBUILD || state == S_IDLE || state == S_WAIT_POS) shadow_raddr = walk_index[8:0];
  end

  assign share_fold = state == S_REBUILD;

  // A rebuild adds the load of each service to its group. A scrub adds the
  // drop, which is negative, when a fold lowers the load, and 0 otherwise.
  assign walk2_drop = {1'b0, walk2_next} - {1'b0, walk2_cur};

  always_comb begin
    walk2_delta = '0;
    if (state == S_REBUILD)              walk2_delta = 41'(walk2_fold ? walk2_next : walk2_cur);
    else if (walk2_fold && walk2_drop[33]) walk2_delta = {{7{1'b1}}, walk2_drop};
  end

  // GROUP SUMS
  // One read and one write port serve the walk and the admitted commands.
  // The two never meet, because a batch starts only after the walk has
  // drained, and the walk never runs in S_WAIT_ACK. The shadow write is
  // shared the same way. sum_we repeats the admit condition of S_WAIT_ACK,
  // so the two must change together.
  logic        sum_we;
  logic [1:0]  sum_group;
  logic [40:0] sum_value;

  assign sum_group = walk2_valid ? walk2_index[8:7] : group;
  assign sum_we    = walk2_valid
                  || state == S_WAIT_ACK && need == 2'b00 && failed == 2'b00 && op != CMD_SHARE;
  assign sum_value = walk2_valid ? group_sum + walk2_delta : new_sum;

  always_comb begin
    case (sum_group)
      2'd0:    group_sum = sums[40:0];
      2'd1:    group_sum = sums[81:41];
      2'd2:    group_sum = sums[122:82];
      default: group_sum = sums[163:123];
    endcase
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_sum
    logic [40:0] sum;

    always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
      if (ctrl_rst)                          sum <= '0;
      else if (sum_we && sum_group == 2'(g)) sum <= sum_value;
    end

    assign sums[41*g +: 41] = sum;
  end

  // SEQUENCER
  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      state            <= S_REBUILD;
      index            <= '0;
      queued           <= '0;
      ready            <= 1'b0;
      frame_now        <= '0;
      frame_seen       <= 1'b0;
      first_multiframe <= '0;
      batch_frame      <= '0;
      batch_done       <= 1'b0;
      counts           <= '0;
      split            <= 1'b0;
      walk_index       <= '0;
      walk1_valid      <= 1'b0;
      walk1_index      <= '0;
      walk2_valid      <= 1'b0;
      walk2_index      <= '0;
      walk2_pending    <= '0;
      walk2_cur        <= '0;
      walk2_next       <= '0;
      walk2_fold       <= 1'b0;
      drain            <= '0;
      op               <= '0;
      service          <= '0;
      profile          <= '0;
      fnom             <= '0;
      group            <= '0;
      new_load         <= '0;
      marked           <= 1'b0;
      folded_fnom      <= '0;
      recorded         <= '0;
      contribution     <= '0;
      invalid          <= 1'b0;
      pend_busy        <= 1'b0;
      new_sum          <= '0;
      share_total      <= '0;
      share_limit      <= '0;
      need             <= '0;
      failed           <= '0;
      ack_timer        <= '0;
      old_profile      <= '0;
      profile_we       <= 1'b0;
      repair_sent      <= '0;
      repair_timer     <= '0;
      shadow_we        <= 1'b0;
      shadow_waddr     <= '0;
      shadow_wdata     <= '0;
      share_we         <= 1'b0;
      share_group      <= '0;
      share_value      <= '0;
      share_value_tag  <= '0;
      result_we        <= 1'b0;
      result_windex    <= '0;
      result_wvalue    <= '0;
    end else begin
      batch_done <= 1'b0;
      shadow_we  <= 1'b0;
      profile_we <= 1'b0;
      share_we   <= 1'b0;
      result_we  <= 1'b0;

      // Frame copy and readiness. Commands sent before a reset have all
      // taken effect two multiframes later.
      if (frame_tick) begin
        frame_now  <= frame_number;
        frame_seen <= 1'b1;
        if (!frame_seen) first_multiframe <= frame_number[15:9];
        else if (multiframes_seen >= 7'd2 && state != S_REBUILD) ready <= 1'b1;
      end

      // Walk: read, then loads, then write-back
      walk1_valid <= walk_run;
      walk1_index <= walk_index[8:0];
      if (walk_run) walk_index <= walk_index + 1'b1;
      walk2_valid <= walk1_valid;
      walk2_index <= walk1_index;
      walk2_pending <= q_next_fnom;
      walk2_cur   <= load_of(q_cur_fnom);
      walk2_next  <= load_of(q_next_fnom);
      walk2_fold  <= q_marked && (state == S_REBUILD || !still_pending(q_tag));
      if (walk2_valid && walk2_fold) shadow_we <= 1'b1;
      if (state == S_WAIT_ACK) begin
        shadow_waddr <= service;
        shadow_wdata <= {folded_fnom, (op == CMD_DELETE) ? 32'd0 : fnom, 1'b1, batch_frame[15:9]};
      end else begin
        shadow_waddr <= walk2_index;
        shadow_wdata <= {walk2_pending, walk2_pending, 8'd0};
      end

      // Queue loading
      if (push_ok) begin
        queued        <= queued + 1'b1;
        result_we     <= 1'b1;
        result_windex <= queued[8:0];
        result_wvalue <= RESULT_NONE;
      end
      if (clear_ok) begin
        queued <= '0;
        state  <= S_IDLE;
      end

      // Cancels owed. A side that resets, or does not acknowledge within 256
      // cycles, is sent the cancel again, which it takes like the first.
      repair_timer <= repair_timer + 1'b1;
      if (repair_push != 2'b00) repair_timer <= '0;
      for (int side = 0; side < 2; side++) begin
        if (repair_push[side]) repair_sent[side] <= 1'b1;
        if (repair_sent[side] && ((side == 0 ? core_ack : loop_ack) || !(side == 0 ? core_up : loop_up)
                                  || repair_timer == '1))
          repair_sent[side] <= 1'b0;
      end

      case (state)
        S_REBUILD: begin
          if (walk_index[9] && !walk1_valid && !walk2_valid) begin
            walk_index <= '0;
            state      <= S_IDLE;
          end
        end

        S_IDLE: begin
          if (commit_ok) state <= S_WAIT_POS;
        end

        // Every command of a batch gets the same n0. The batch starts only
        // early enough in a multiframe to finish well before its end.
        S_WAIT_POS: begin
          if (!clear_ok && position_ok) begin
            batch_frame <= {frame_now[15:9] + 7'd2, 9'd0};
            index       <= '0;
            counts      <= '0;
            drain       <= '0;
            state       <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          drain <= drain + 1'b1;
          if (drain == 2'd3) state <= S_FETCH;
        end

        S_FETCH: state <= S_ENTRY;

        S_ENTRY: begin
          {op, service, profile, fnom} <= queue_q;
          group    <= (queue_q[45:44] == CMD_SHARE) ? queue_q[36:35] : queue_q[43:42];
          new_load <= (queue_q[45:44] == CMD_DELETE) ? 33'd0 : load_of(queue_q[31:0]);
          state    <= S_SHADOW;
        end

        // The walk registers load the same entry in this cycle, so S_LOADS
        // takes both loads and the fold from walk2_cur, walk2_next and
        // walk2_fold.
        S_SHADOW: begin
          marked      <= q_marked;
          old_profile <= profile_q;
          folded_fnom <= (q_marked && !still_pending(q_tag)) ? q_next_fnom : q_cur_fnom;
          if (op == CMD_SHARE)
            pend_busy <= share_busy[group];
          else
            pend_busy <= q_marked && still_pending(q_tag);
          state <= S_LOADS;
        end

        // Loads and shares are taken as the larger load and the smaller
        // share of what is in force and what is pending.
        S_LOADS: begin
          recorded     <= (marked && !walk2_drop[33]) ? walk2_next : walk2_cur;
          contribution <= larger(walk2_fold ? walk2_next : walk2_cur, new_load);
          case (op)
            CMD_ADD:    invalid <= folded_use || fnom_outside;
            CMD_DELETE: invalid <= !folded_use;
            CMD_RERATE: invalid <= !folded_use || fnom_outside;
            default:    invalid <= share_outside;
          endcase
          if (op == CMD_SHARE) begin
            share_total <= share_others(group)
                         + 10'((group_share > fnom[7:0]) ? group_share : fnom[7:0]);
            share_limit <= (group_share > fnom[7:0]) ? fnom[7:0] : group_share;
          end else begin
            share_total <= '0;
            share_limit <= share_low[8*group +: 8];
          end
          state <= S_SUM;
        end

        S_SUM: begin
          new_sum <= (op == CMD_SHARE) ? group_sum : group_sum - 41'(recorded) + 41'(contribution);
          state   <= S_DECIDE;
        end

        S_DECIDE: begin
          if (invalid || pend_busy || !admissible) begin
            record_result((invalid || pend_busy) ? RESULT_INVALID : RESULT_REFUSE);
          end else begin
            state <= S_PUSH;
          end
        end

        // The command goes to both sides in one cycle, only while both are up
        // and no cancel is owed.
        S_PUSH: begin
          if (!core_up || !loop_up) begin
            record_result(RESULT_RESET);
          end else if (!repairing && core_fifo_ready && loop_fifo_ready) begin
            need      <= 2'b11;
            failed    <= 2'b00;
            ack_timer <= '0;
            state     <= S_WAIT_ACK;
          end
        end

        S_WAIT_ACK: begin
          ack_timer <= ack_timer + 1'b1;
          if (need[0] && (core_ack || !core_up || ack_timer == '1)) begin
            need[0]   <= 1'b0;
            failed[0] <= !core_ack;
          end
          if (need[1] && (loop_ack || !loop_up || ack_timer == '1)) begin
            need[1]   <= 1'b0;
            failed[1] <= !loop_ack;
          end
          if (need == 2'b00) begin
            if (failed == 2'b00) begin
              commit_entry();
              record_result(RESULT_ADMIT);
            end else begin
              state <= S_RETRY;
            end
          end
        end

        // A side reset before it acknowledged, so it may or may not hold the
        // command. The units keep their tables through a reset and take a
        // repeated command like the first, so the command is sent again to
        // that side once it is up. When that is no longer possible in the
        // multiframe that took it, the command is cancelled on both sides,
        // the entry is reported as a reset and the possible split is flagged.
        S_RETRY: begin
          if (retry_late) begin
            split       <= 1'b1;
            repair_sent <= 2'b00;
            record_result(RESULT_RESET);
          end else if ((!failed[0] || core_up && core_fifo_ready)
                       && (!failed[1] || loop_up && loop_fifo_ready)) begin
            need      <= failed;
            failed    <= 2'b00;
            ack_timer <= '0;
            state     <= S_WAIT_ACK;
          end
        end

        S_DONE: begin
          batch_done <= 1'b1;
          queued     <= '0;
          state      <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  assign entry_push = state == S_PUSH && !repairing && core_up && loop_up && core_fifo_ready && loop_fifo_ready;

  assign core_push = repair_push[0]
                   || entry_push
                   || (state == S_RETRY && failed[0] && core_up && core_fifo_ready
                       && (!failed[1] || loop_up && loop_fifo_ready) && !retry_late);
  assign loop_push = repair_push[1]
                   || entry_push
                   || (state == S_RETRY && failed[1] && loop_up && loop_fifo_ready
                       && (!failed[0] || core_up && core_fifo_ready) && !retry_late);

  // Sum over the other groups of the larger of the share in force and the
  // pending share, for the share-total rule of a share command.
  function automatic logic [9:0] share_others(input logic [1:0] skip);
    share_others = '0;
    for (int g = 0; g < GROUPS; g++)
      if (2'(g) != skip) share_others = share_others + 10'(share_high[8*g +: 8]);
  endfunction

  task automatic record_result(input logic [3:0] code);
    result_we     <= 1'b1;
    result_windex <= index;
    result_wvalue <= code;
    case (code)
      RESULT_ADMIT:  counts[9:0]   <= counts[9:0] + 1'b1;
      RESULT_REFUSE: counts[19:10] <= counts[19:10] + 1'b1;
      RESULT_RESET:  counts[39:30] <= counts[39:30] + 1'b1;
      default:       counts[29:20] <= counts[29:20] + 1'b1;
    endcase
    index <= index + 1'b1;
    if (10'(index) + 1'b1 == queued) state <= S_DONE;
    else                             state <= S_FETCH;
  endtask

  task automatic commit_entry();
    if (op == CMD_SHARE) begin
      share_we        <= 1'b1;
      share_group     <= group;
      share_value     <= fnom[7:0];
      share_value_tag <= batch_frame[15:9];
    end else begin
      shadow_we  <= 1'b1;
      profile_we <= op != CMD_DELETE;
    end
  endtask

endmodule
