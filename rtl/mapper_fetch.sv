// Store prefetch of the justification mapper: refill and re-read queues, store reads and the word ring.
module mapper_fetch
  import fgotn_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic         clk,
  input  logic         rst,

  // ring read by the sweep, words one cycle later
  input  logic [6:0]   ring_index,
  output logic [287:0] ring_words,     // slot k: {lap tag, word tag, data}
  output logic [15:0]  ring_gens,      // slot k: generation of the read

  // ring write of this cycle, for the sweep's bypass
  output logic         arr_valid,
  output logic [6:0]   arr_index,
  output logic [1:0]   arr_slot,
  output logic [71:0]  arr_word,
  output logic [3:0]   arr_gen,

  // visit commit
  input  logic         cm_valid,
  input  logic [6:0]   cm_index,
  input  logic         cm_discard,
  input  logic [3:0]   cm_gen,         // generation after the visit
  input  logic [9:0]   cm_base,
  input  logic [2:0]   cm_shift,
  input  logic [2:0]   cm_limit,
  input  logic [2:0]   cm_urgent,
  input  logic [3:0]   cm_retry,
  input  logic [2:0]   cm_skip,

  // store writes of the group's timestamper, for the written end
  input  logic         wr_valid,
  input  logic [6:0]   wr_index,
  input  logic [9:0]   wr_word,        // position bits 12 to 3

  // release posted
  input  logic         post_valid,
  input  logic [6:0]   post_index,

  input  logic         tick,           // core frame tick
  output logic [7:0]   backlog,        // entries queued for more than a frame, two cycles after the tick

  // store read port
  output logic         str_req,
  output logic         str_more,       // a second request waits behind the head
  input  logic         str_gnt,        // registered, pops the head
  output logic [13:0]  str_addr,
  input  logic         str_valid,
  input  logic [63:0]  str_data,
  input  logic         str_bad,

  output logic [3:0]   counted          // {store error, queue drop, re-read, read}, a cycle late
);

  localparam logic [1:0] GROUP_ID = 2'(GROUP);

  // RING POSITION PER SERVICE
  // Words issued and words consumed are counted modulo 8 by their own writers.
  // Their difference is the number of words held or in flight from the base.
  logic [2:0] issued_mem   [GROUP_SERVICES];
  logic [2:0] consumed_mem [GROUP_SERVICES];
  (* ram_style = "distributed" *)
  logic [13:0] base_mem    [GROUP_SERVICES];     // {generation, base word}

  // WRITTEN END
  // The newest store word written for each service, as position bits 12 to
  // 3, so the end is the word after it. The timestamper writes the words of
  // a container in position order, so the newest write gives the end.
  (* ram_style = "distributed" *)
  logic [9:0] written_mem [GROUP_SERVICES];

  always_ff @(posedge clk) begin
    if (wr_valid) written_mem[wr_index] <= wr_word;
  end

  // VISIT COMMIT
  // Taken one cycle after the sweep's commit. A word issued meanwhile for the
  // same service counts as held, which is correct for any shift of the window.
  logic       cmr_valid;
  logic [6:0] cmr_index;
  logic       cmr_discard;
  logic [3:0] cmr_gen;
  logic [9:0] cmr_base;
  logic [2:0] cmr_shift;
  logic [2:0] cmr_limit;
  logic [2:0] cmr_urgent;
  logic [3:0] cmr_retry;
  logic [2:0] cmr_skip;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) cmr_valid <= 1'b0;
    else     cmr_valid <= cm_valid;
  end

  always_ff @(posedge clk) begin
    cmr_index   <= cm_index;
    cmr_discard <= cm_discard;
    cmr_gen     <= cm_gen;
    cmr_base    <= cm_base;
    cmr_shift   <= cm_shift;
    cmr_limit   <= cm_limit;
    cmr_urgent  <= cm_urgent;
    cmr_retry   <= cm_retry;
    cmr_skip    <= cm_skip;
  end

  // The ring counts are read in the first cycle and written in the second. No
  // word is issued for the service in either cycle, so the read stays current.
  logic       cmy_valid;
  logic [6:0] cmy_index;
  logic       cmy_discard;
  logic [3:0] cmy_gen;
  logic [9:0] cmy_base;
  logic [2:0] cmy_shift;
  logic [2:0] cmy_limit;
  logic [2:0] cmy_urgent_limit;
  logic [3:0] cmy_retry;
  logic [2:0] cmy_skip;
  logic [2:0] cmy_issued;
  logic [2:0] cmy_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) cmy_valid <= 1'b0;
    else     cmy_valid <= cmr_valid;
  end

  always_ff @(posedge clk) begin
    cmy_index        <= cmr_index;
    cmy_discard      <= cmr_discard;
    cmy_gen          <= cmr_gen;
    cmy_base         <= cmr_base;
    cmy_shift        <= cmr_shift;
    cmy_limit        <= cmr_limit;
    cmy_urgent_limit <= (cmr_urgent < cmr_limit) ? cmr_urgent : cmr_limit;
    cmy_retry        <= cmr_retry;
    cmy_skip         <= cmr_skip;
    cmy_issued       <= issued_mem[cmr_index];
    cmy_held         <= issued_mem[cmr_index] - consumed_mem[cmr_index];
  end

  logic [2:0] cm_held;
  logic [2:0] cm_consumed;
  logic [2:0] cm_held_new;
  logic       cm_push_urgent;
  logic       cm_push_normal;
  logic       cm_push_retry;

  // held words after the window moves by the shift, and the consumed count that gives them
  assign cm_held         = cmy_held;
  assign cm_held_new     = (cmy_discard || cmy_shift >= cm_held) ? 3'd0 : cm_held - cmy_shift;
  assign cm_consumed     = cmy_issued - cm_held_new;
  assign cm_push_urgent  = cmy_valid && (cm_held_new < cmy_urgent_limit);
  assign cm_push_normal  = cmy_valid && (cm_held_new < cmy_limit);
  assign cm_push_retry   = cmy_valid && (cmy_retry != 4'd0);

  always_ff @(posedge clk) begin
    if (cmy_valid) begin
      consumed_mem[cmy_index] <= cm_consumed;
      base_mem[cmy_index]     <= {cmy_gen, cmy_base};
    end
  end

  // QUEUES
  // {retry, index, words to skip, limit or slot mask}
  logic        post_empty;
  logic [6:0]  post_head;
  logic        post_full;
  logic        post_pop;

  mapper_fifo #(.WIDTH(7), .DEPTH_LOG2(3)) u_posts (
    .clk(clk), .rst(rst),
    .push(post_valid), .push_data(post_index), .full(post_full),
    .pop(post_pop), .head(post_head), .empty(post_empty)
  );

  // posts wait while the sweep commits
  assign post_pop = !post_empty && !cmy_valid;

  // The queues hold the words to skip and the limit, both 0 to 4, in five
  // bits, and the retry queue leaves out its constant fields. This keeps each
  // queue word within three distributed RAM cells.
  function automatic logic [4:0] pair_code(input logic [2:0] skip, input logic [2:0] limit);
    if (skip[2] && limit[2]) return 5'b11000;
    if (skip[2])             return {3'b100, limit[1:0]};
    if (limit[2])            return {3'b101, skip[1:0]};
    return {1'b0, skip[1:0], limit[1:0]};
  endfunction

  // {words to skip, limit} of a pair code
  function automatic logic [6:0] pair_fields(input logic [4:0] code);
    if (!code[4])      return {1'b0, code[3:2], 2'b00, code[1:0]};
    else if (code[3])  return {3'd4, 4'd4};
    else if (!code[2]) return {3'd4, 2'b00, code[1:0]};
    else               return {1'b0, code[1:0], 4'd4};
  endfunction

  logic        urgent_full, normal_full, retry_full;
  logic        urgent_empty, normal_empty, retry_empty;
  logic [11:0] urgent_word, normal_word;
  logic [10:0] retry_word;
  logic        urgent_pop, normal_pop, retry_pop;
  logic        normal_push, retry_push;
  logic [11:0] normal_data;
  logic [10:0] retry_data;

  assign normal_push = cm_push_normal || post_pop;
  assign normal_data = cmy_valid ? {cmy_index, pair_code(cmy_skip, cmy_limit)} : {post_head, pair_code(3'd0, 3'd4)};
  assign retry_push  = cm_push_retry || post_pop;
  assign retry_data  = cmy_valid ? {cmy_index, cmy_retry} : {post_head, 4'hF};

  mapper_fifo #(.WIDTH(12), .DEPTH_LOG2(6)) u_urgent (
    .clk(clk), .rst(rst),
    .push(cm_push_urgent), .push_data({cmy_index, pair_code(cmy_skip, cmy_urgent_limit)}), .full(urgent_full),
    .pop(urgent_pop), .head(urgent_word), .empty(urgent_empty)
  );

  mapper_fifo #(.WIDTH(12), .DEPTH_LOG2(7)) u_normal (
    .clk(clk), .rst(rst),
    .push(normal_push), .push_data(normal_data), .full(normal_full),
    .pop(normal_pop), .head(normal_word), .empty(normal_empty)
  );

  mapper_fifo #(.WIDTH(11), .DEPTH_LOG2(5)) u_retry (
    .clk(clk), .rst(rst),
    .push(retry_push), .push_data(retry_data), .full(retry_full),
    .pop(retry_pop), .head(retry_word), .empty(retry_empty)
  );

  // QUEUE AGES
  // The queues pop in order, so the entries queued before an event are the
  // oldest ones. Each queue counts how many of them are left since the last
  // two sweep turns (the commit of index 0) and the last two frame ticks.
  // The sweep counts tell stage one whether an entry's service was committed
  // after its queuing, and the tick counts give the backlog.
  logic       sweep_turn;
  logic [7:0] commit_upto;        // services committed in the current sweep, as of the next cycle
  logic [2:0] queue_push;         // {re-read, normal, urgent}
  logic [2:0] queue_pop;
  logic [1:0] queue_turned;       // {normal, urgent}: the head was queued before the last sweep turn
  logic [1:0] queue_turned_twice; // and before the turn before it
  logic [7:0] queue_backlog [3];

  assign sweep_turn = cmy_valid && cmy_index == 7'd0;
  assign queue_push = {retry_push && !retry_full, normal_push && !normal_full, cm_push_urgent && !urgent_full};
  assign queue_pop  = {retry_pop, normal_pop, urgent_pop};

  // Counted from cmr, a cycle ahead of the commit in cmy, so that the retire
  // of a popped entry is compared in the cycle of its pop.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)            commit_upto <= 8'd0;
    else if (cmr_valid) commit_upto <= {1'b0, cmr_index} + 8'd1;
  end

  // A count is loaded from the count ahead of it at its event and then
  // loses the popped entry while it is not 0, so each takes one subtractor.
  for (genvar q = 0; q < 3; q++) begin : g_age
    localparam int BITS = (q == 0) ? 7 : (q == 1) ? 8 : 6;

    logic [BITS-1:0] level;
    logic [BITS-1:0] ticked;
    logic [BITS-1:0] ticked_twice;
    logic [BITS-1:0] ticked_from;
    logic [BITS-1:0] ticked_twice_from;

    assign ticked_from       = tick ? level  : ticked;
    assign ticked_twice_from = tick ? ticked : ticked_twice;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        level        <= '0;
        ticked       <= '0;
        ticked_twice <= '0;
        queue_backlog[q] <= '0;
      end else begin
        level        <= level + BITS'(queue_push[q]) - BITS'(queue_pop[q]);
        ticked       <= ticked_from - BITS'(queue_pop[q] && ticked_from != '0);
        ticked_twice <= ticked_twice_from - BITS'(queue_pop[q] && ticked_twice_from != '0);

        // entries queued between the last two ticks and still waiting
        queue_backlog[q] <= tick ? 8'(ticked - ticked_twice) : 8'd0;
      end
    end

    // re-read entries skip nothing, so their queue needs no sweep counts
    if (q < 2) begin : g_turn
      logic [BITS-1:0] turned;
      logic [BITS-1:0] turned_twice;
      logic [BITS-1:0] turned_from;
      logic [BITS-1:0] turned_twice_from;

      assign turned_from       = sweep_turn ? level  : turned;
      assign turned_twice_from = sweep_turn ? turned : turned_twice;

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          turned       <= '0;
          turned_twice <= '0;
        end else begin
          turned       <= turned_from - BITS'(queue_pop[q] && turned_from != '0);
          turned_twice <= turned_twice_from - BITS'(queue_pop[q] && turned_twice_from != '0);
        end
      end

      assign queue_turned[q]       = turned != '0;
      assign queue_turned_twice[q] = turned_twice != '0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) backlog <= 8'd0;
    else     backlog <= queue_backlog[0] + queue_backlog[1] + queue_backlog[2];
  end

  // ENGINE
  // Stage one holds the next queue entry. Stage two reads the service's ring
  // position when it takes the entry and issues one word per cycle. An entry
  // whose service is committed meanwhile is dropped, because the commit queues
  // fresh entries for it. An entry with words to skip that waited in a queue
  // through such a commit is retired in its first cycle in stage one.
  logic [2:0]  one_valid;
  logic [12:0] one_entry [3];      // {retry, index, pair code or slot mask}
  logic        two_valid;
  logic        two_retry;
  logic [6:0]  two_index;
  logic [3:0]  two_field;
  logic [2:0]  two_skip;
  logic [9:0]  two_base;
  logic [3:0]  two_gen;
  logic [2:0]  two_issued;
  logic [2:0]  two_consumed;
  logic [2:0]  two_held;

  logic        req_full;           // stage two's own copy, see READ REQUESTS
  logic        req_empty;
  logic [21:0] req_head;           // {good, generation, index, word}
  logic        req_push;
  logic [21:0] req_data;

  logic        two_hit;            // two_index meets the commit in cmr or cmy
  logic [2:0]  one_hit;            // the same for each place, except an entry popped in the last cycle
  logic [1:0]  two_slot;
  logic [1:0]  two_offset;
  logic        two_jumping;        // flags of the state in stage two
  logic        two_ready;
  logic        two_end_full;
  logic        two_end_room;
  logic [3:0]  two_flags_own;      // after an issue, a jump or a passed slot
  logic [3:0]  two_flags_took;     // of the entry taken in the last cycle
  logic [3:0]  two_flags_took_bypass;
  logic        two_took;
  logic        two_took_bypass;
  logic        two_jump;
  logic        two_issue;
  logic        two_done;
  logic [3:0]  two_field_next;

  // STAGE TWO FLAGS
  // The issue and the end of an entry are decided from registered flags, so
  // that the take depends on a few register bits and the request queue's
  // full flag only. In order: jump to the words to skip, a word can be
  // issued, the entry ends if the request queue is full, and it ends if the
  // queue has room. The flags of a taken entry are formed from stage one's
  // registers in every cycle and registered beside stage two's own, for both
  // counts of the take, and registered selects pick the set that holds the
  // state. Neither the take nor the bypass of the count then lies in front
  // of a flag register.
  function automatic logic [3:0] two_flags(input logic retry, input logic [3:0] field,
                                           input logic [2:0] skip, input logic [1:0] base,
                                           input logic [2:0] held);
    logic [1:0] slot;
    logic [1:0] offset;
    logic       jump;
    logic       can;
    logic       last;
    logic       skipped;
    slot = 2'd0;
    for (int k = 3; k >= 0; k--) if (field[k]) slot = 2'(k);
    offset  = slot - base;
    jump    = !retry && (held < skip);
    can     = retry ? (field != 4'd0) && ({1'b0, offset} < held) : (held < field[2:0]);
    last    = 3'(held + 3'd1) >= field[2:0];
    skipped = skip >= field[2:0];
    return {jump, can && !jump,
            retry ? (field == 4'd0)                    : jump ? skipped : !can,
            retry ? ((field & (field - 4'd1)) == 4'd0) : jump ? skipped : (!can || last)};
  endfunction

  always_comb begin
    two_slot = 2'd0;
    for (int k = 3; k >= 0; k--) if (two_field[k]) two_slot = 2'(k);
  end

  assign {two_jumping, two_ready, two_end_full, two_end_room} =
    !two_took ? two_flags_own : two_took_bypass ? two_flags_took_bypass : two_flags_took;

  assign two_offset = two_slot - two_base[1:0];

  // Words below the re-center floor are counted as held without a read; their
  // stale ring contents then fail the check at packing, as they must.
  assign two_jump  = two_valid && !two_hit && two_jumping;
  assign two_issue = two_valid && !two_hit && !req_full && two_ready;
  assign two_done  = !two_valid || two_hit || (req_full ? two_end_full : two_end_room);

  always_comb begin
    two_field_next = two_field;
    if (two_retry && !req_full) two_field_next[two_slot] = 1'b0;
  end

  logic [9:0] two_word;
  logic       two_good;
  logic [3:0] two_good_at;        // word base + k lies below the written end

  assign two_word = two_base + (two_retry ? {8'd0, two_offset} : {7'd0, two_held});
  assign two_good = two_good_at[two_retry ? two_offset : two_held[1:0]];

  assign req_push = two_issue;
  assign req_data = {two_good, two_gen, two_index, two_word};

  logic [2:0] two_issued_next;
  logic [2:0] two_held_next;
  logic       two_writes;
  assign two_issued_next = two_jumping ? two_consumed + two_skip : two_issued + 3'd1;
  assign two_held_next   = two_jumping ? two_skip : two_held + 3'd1;
  assign two_writes      = two_jump || (two_issue && !two_retry);

  always_ff @(posedge clk) begin
    if (two_writes) issued_mem[two_index] <= two_issued_next;
  end

  // Stage one holds up to three entries. It is refilled from its occupancy at
  // the start of the cycle, so the queue pops never wait for stage two. The
  // ring counts, base and written end of an entry are registered before it
  // can be taken, so that the take loads stage two from registers. They are
  // read when the entry is new in place 0, and while place 0 holds its own,
  // the read serves place 1 instead, so an entry that moves up is ready at
  // once and an entry can be taken in every cycle. With one take in two
  // cycles the engine fell behind a group at its largest share of 50 Mb/s
  // services.
  logic [2:0]  one_drop;
  logic        head_ready;
  logic [9:0]  head_base;
  logic [3:0]  head_gen;
  logic [9:0]  head_end;
  logic [2:0]  head_issued;
  logic [2:0]  head_consumed;
  logic        head_fresh;         // the counts come from the read, not held
  logic [9:0]  fresh_base;
  logic [3:0]  fresh_gen;
  logic [9:0]  fresh_end;
  logic [2:0]  fresh_issued;
  logic        fresh_bypass;       // stage two wrote the count in the read cycle
  logic [2:0]  fresh_written;
  logic [2:0]  fresh_written_held;
  logic [2:0]  fresh_count;
  logic [2:0]  fresh_consumed;
  logic [9:0]  held_base;
  logic [3:0]  held_gen;
  logic [9:0]  held_end;
  logic [2:0]  held_issued;
  logic [2:0]  held_held;
  logic [2:0]  held_consumed;
  logic [6:0]  read_index;
  logic        read_next;          // the read serves place 1
  logic [2:0]  one_issued;
  logic        one_bypass;         // stage two writes the count of place 0
  logic        one_same;           // two_index equals the index in place 0
  logic [2:0]  take_held;
  logic [2:0]  take_held_bypass;
  logic [2:0]  held_next;
  logic        one_take;
  logic [2:0]  one_keep;
  logic        one_refill;
  logic        one_pop;
  logic [12:0] one_pick;

  // Only an entry popped in the last cycle is compared live, from its own
  // copy of the index. Every other entry was in stage one a cycle earlier and
  // carries the hit registered then, so the keeps and the moves of the
  // places wait for one compare and not for one per place.
  logic [6:0]  pop_index;          // index of the entry in the place of pop_place
  logic        pop_live;
  logic        pop_drop;

  assign pop_live = (cmr_valid && (cmr_index == pop_index)) ||
                    (cmy_valid && (cmy_index == pop_index));

  // RETIRE
  // The skip of a queued entry counts from the window of its own commit. If
  // its service was committed again before the pop, the window has moved and
  // the newer commit has queued its own entries, so the entry is retired in
  // its first cycle in stage one. That commit lies in the sweep after the
  // entry's one, or was made in the cycle of the pop and is counted in
  // commit_upto by then. Entries without words to skip take their position
  // from the counts read at the take and are kept.
  logic [2:0] pop_place;          // the place loaded with the popped entry
  logic       pop_turned;         // popped entry queued before the sweep turn
  logic       pop_turned_twice;   // before the turn before it
  logic       pop_skips;          // popped entry has words to skip
  logic       pop_below;          // its service is committed in the current sweep
  logic       pop_retire;

  function automatic logic skips(input logic retry, input logic [4:0] code);
    return !retry && (code[4] ? (code[3] || !code[2] || code[1:0] != 2'd0) : code[3:2] != 2'd0);
  endfunction

  // The skip and the sweep position are compared in the cycle of the pop,
  // so that no carry chain lies in front of the keeps. Each queue head is
  // compared before the pick, which keeps the pick out of the compare.
  // Re-read entries skip nothing.
  always_ff @(posedge clk) begin
    pop_index        <= one_pick[11:5];
    pop_skips        <= urgent_pop ? skips(1'b0, urgent_word[4:0]) : normal_pop && skips(1'b0, normal_word[4:0]);
    pop_below        <= urgent_pop ? {1'b0, urgent_word[11:5]} < commit_upto : {1'b0, normal_word[11:5]} < commit_upto;
    pop_turned       <= sweep_turn || (urgent_pop ? queue_turned[0] : normal_pop && queue_turned[1]);
    pop_turned_twice <= urgent_pop ? queue_turned_twice[0] || (sweep_turn && queue_turned[0]) :
                        normal_pop && (queue_turned_twice[1] || (sweep_turn && queue_turned[1]));
  end

  assign pop_retire = pop_skips && (pop_turned_twice || (pop_turned && pop_below));
  assign pop_drop   = pop_live || pop_retire;

  // pop_place is set only with one_valid, and never with head_ready
  for (genvar k = 0; k < 3; k++) begin : g_drop
    assign one_drop[k] = one_valid[k] && (pop_place[k] ? pop_drop : one_hit[k]);
  end

  assign one_take   = one_valid[0] && !one_hit[0] && two_done && head_ready;
  assign one_keep   = {one_valid[2] && !one_drop[2], one_valid[1] && !one_drop[1],
                       one_valid[0] && !one_drop[0] && !one_take};
  assign one_refill = !(&one_valid);

  assign urgent_pop = one_refill && !urgent_empty;
  assign normal_pop = one_refill && urgent_empty && !normal_empty;
  assign retry_pop  = one_refill && urgent_empty && normal_empty && !retry_empty;
  assign one_pop    = urgent_pop || normal_pop || retry_pop;
  assign one_pick   = urgent_pop ? {1'b0, urgent_word} :
                      normal_pop ? {1'b0, normal_word} : {1'b1, retry_word[10:4], 1'b0, retry_word[3:0]};

  // A commit of the entry's service drops the entry, so only the issue count
  // written by stage two needs a bypass. A written end held in place 0 can
  // only be older than the store, which makes a read look early.
  assign read_next  = head_ready;
  assign read_index = read_next ? one_entry[1][11:5] : one_entry[0][11:5];

  // The held copy is loaded in every cycle rather than enabled by the take,
  // which would put the take in front of every count register.
  // The issue count written in the read cycle is registered beside the read
  // and selected after it. With the select in front of the register, Yosys
  // makes the read transparent by registering the address instead, and the
  // distributed RAM and its output mux then lie in front of the take.
  always_ff @(posedge clk) begin
    {fresh_gen, fresh_base} <= base_mem[read_index];
    fresh_end      <= written_mem[read_index];
    fresh_consumed <= consumed_mem[read_index];
    fresh_issued   <= issued_mem[read_index];
    fresh_bypass   <= two_writes && two_index == read_index;
    fresh_written  <= two_issued_next;
    fresh_written_held <= two_held_next;
    held_base      <= head_base;
    held_gen       <= head_gen;
    held_end       <= head_end;
    held_consumed  <= head_consumed;
    held_issued    <= one_issued;
    held_held      <= held_next;
  end

  assign fresh_count   = fresh_bypass ? fresh_written : fresh_issued;
  assign head_base     = head_fresh ? fresh_base     : held_base;
  assign head_gen      = head_fresh ? fresh_gen      : held_gen;
  assign head_end      = head_fresh ? fresh_end      : held_end;
  assign head_issued   = head_fresh ? fresh_count    : held_issued;
  assign head_consumed = head_fresh ? fresh_consumed : held_consumed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_ready <= 1'b0;
      head_fresh <= 1'b1;
    end else begin
      head_ready <= one_keep[0] || (read_next && one_keep[1]);
      head_fresh <= !read_next || !one_keep[0];
    end
  end

  // A read is good when its word lies 1 to 32 words below the written end,
  // so that the store applies the word's write before the grant. The end is
  // taken with the entry, and a write after that only makes a read look
  // early, which is read again. Word base + k is good when the newest
  // written word lies k to k + 31 words above the base. The compares are
  // spelled out in bits to keep them off carry chains.
  logic [3:0] one_good_at;
  logic [9:0] one_ahead;
  logic       one_near;
  logic       one_low;

  assign one_ahead = head_end - head_base;
  assign one_near  = one_ahead[9:6] == 4'd0;
  assign one_low   = one_ahead[4:2] == 3'd0;
  assign one_good_at[0] = one_near && !one_ahead[5];

  for (genvar k = 1; k < 4; k++) begin : g_good
    assign one_good_at[k] = one_near && (one_ahead[5:2] != 4'd0 || one_ahead[1:0] >= 2'(k)) &&
                            (!one_ahead[5] || (one_low && one_ahead[1:0] < 2'(k)));
  end

  // ENTRY AT THE TAKE
  // The held count and the flags are formed for both values of the issue
  // count bypass and selected last, so the compares do not wait for the issue
  // of this cycle. A count written by stage two is of the same service, and
  // its consumed count is the same in both places, because a commit drops
  // the entries of its service in stage one and in stage two. The held count
  // after the write is then stage two's own, with no subtract. The same holds
  // for a write in the cycle of the count read.
  logic       take_retry;
  logic [3:0] take_field;
  logic [2:0] take_skip;
  logic [3:0] take_flags;
  logic [3:0] take_flags_bypass;
  logic [3:0] take_flags_jump;    // bypass after a jump of stage two
  logic [3:0] take_flags_step;    // and after an issue
  logic [3:0] jump_flags;
  logic [3:0] step_flags;
  logic [3:0] clear_flags;

  assign one_bypass = two_writes && one_same;
  assign one_issued = one_bypass ? two_issued_next : head_issued;

  // An entry is taken only after a cycle in place 0 or in place 1, so its
  // fields are decoded a cycle ahead from both places.
  function automatic logic [7:0] entry_fields(input logic retry, input logic [4:0] code);
    return retry ? {1'b1, 3'd0, code[3:0]} : {1'b0, pair_fields(code)};
  endfunction

  logic [7:0] stay_fields;        // {retry, words to skip, limit or slot mask}
  logic [7:0] up_fields;
  logic       one_moved;          // place 0 holds the entry of place 1

  always_ff @(posedge clk) begin
    stay_fields <= entry_fields(one_entry[0][12], one_entry[0][4:0]);
    up_fields   <= entry_fields(one_entry[1][12], one_entry[1][4:0]);
    one_moved   <= !one_keep[0];
  end

  assign {take_retry, take_skip, take_field} = one_moved ? up_fields : stay_fields;
  assign take_held         = !head_fresh  ? held_held :
                             fresh_bypass ? fresh_written_held : fresh_issued - fresh_consumed;
  assign take_held_bypass  = two_held_next;
  assign held_next         = one_bypass ? take_held_bypass : take_held;
  assign take_flags        = two_flags(take_retry, take_field, take_skip, head_base[1:0], take_held);
  assign take_flags_bypass = two_jumping ? take_flags_jump : take_flags_step;
  assign take_flags_jump   = two_flags(take_retry, take_field, take_skip, head_base[1:0], two_skip);
  assign take_flags_step   = two_flags(take_retry, take_field, take_skip, head_base[1:0], two_held + 3'd1);

  // flags after a jump, an issue, or a re-read slot passed
  assign jump_flags  = two_flags(1'b0, two_field, two_skip, two_base[1:0], two_skip);
  assign step_flags  = two_flags(1'b0, two_field, two_skip, two_base[1:0], two_held + 3'd1);
  assign clear_flags = two_flags(1'b1, two_field & (two_field - 4'd1), two_skip, two_base[1:0], two_held);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      one_valid <= '0;
      two_valid <= 1'b0;
      pop_place <= '0;
    end else begin
      // compact the kept entries to the front, then append the popped one
      case (one_keep)
        3'b000: begin
          one_valid <= {2'b00, one_pop};
          pop_place <= {2'b00, one_pop};
        end
        3'b001, 3'b010, 3'b100: begin
          one_valid <= {1'b0, one_pop, 1'b1};
          pop_place <= {1'b0, one_pop, 1'b0};
        end
        3'b011, 3'b101, 3'b110: begin
          one_valid <= {one_pop, 2'b11};
          pop_place <= {one_pop, 2'b00};
        end
        default: begin
          one_valid <= 3'b111;
          pop_place <= 3'b000;
        end
      endcase
      if (one_take)      two_valid <= 1'b1;
      else if (two_done) two_valid <= 1'b0;
    end
  end

  // Each place holds while it and every place in front of it keep their
  // entries, and otherwise loads the next kept entry behind it or the popped
  // one. Written per place, the take, which ends the cone of stage two's
  // flags, meets only the hold of place 0 and the selects of places 1 and
  // 2, and not a decode of all three keeps. A place left past the last
  // valid entry loads the popped entry and is not valid.
  always_ff @(posedge clk) begin
    if (!one_keep[0])
      one_entry[0] <= one_keep[1] ? one_entry[1] : one_keep[2] ? one_entry[2] : one_pick;
    if (!(one_keep[0] && one_keep[1]))
      one_entry[1] <= ((one_keep[0] || one_keep[1]) && one_keep[2]) ? one_entry[2] : one_pick;
    if (!(&one_keep))
      one_entry[2] <= one_pick;
    if (one_take) begin
      two_retry    <= take_retry;
      two_index    <= one_entry[0][11:5];
      two_skip     <= take_skip;
      two_field    <= take_field;
      two_base     <= head_base;
      two_gen      <= head_gen;
      two_good_at  <= one_good_at;
      two_issued   <= one_issued;
      two_consumed <= head_consumed;
      two_held     <= held_next;
    end else begin
      if (two_writes) begin
        two_issued <= two_issued_next;
        two_held   <= two_held_next;
      end
      two_field <= two_field_next;
    end
  end

  // The own flags follow a jump, an issue or a passed re-read slot. They are
  // read only while stage two holds a live entry and after no take, so the
  // valid, hit and take terms of those events are left out of the selects.
  always_ff @(posedge clk) begin
    two_flags_took        <= take_flags;
    two_flags_took_bypass <= take_flags_bypass;
    two_took_bypass       <= one_bypass;
    if (two_jumping || (!req_full && two_ready && !two_retry))
      two_flags_own <= two_jumping ? jump_flags : step_flags;
    else if (!req_full && two_retry)
      two_flags_own <= clear_flags;
    else
      two_flags_own <= {two_jumping, two_ready, two_end_full, two_end_room};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) two_took <= 1'b0;
    else     two_took <= one_take;
  end

  // COMMIT HITS
  // A commit in cm or cmr now is in cmr or cmy next cycle, so the compares
  // for the entries of stage one and for stage two are made a cycle early
  // and follow the entries as they move. This keeps them out of the keeps
  // and the take, which load both stages.
  function automatic logic commit_hit(input logic [6:0] index);
    return (cm_valid && cm_index == index) || (cmr_valid && cmr_index == index);
  endfunction

  logic hit_first;
  assign hit_first = commit_hit(one_entry[0][11:5]);

  // No flag needs a reset. one_hit of a place is read only while the place
  // holds an entry that was in stage one a cycle earlier, and two_hit is
  // loaded by the take that sets two_valid.
  always_ff @(posedge clk) begin
    one_hit[0] <= one_keep[0] ? hit_first :
                  one_keep[1] ? commit_hit(one_entry[1][11:5]) : commit_hit(one_entry[2][11:5]);
    one_hit[1] <= (one_keep[0] && one_keep[1]) ? commit_hit(one_entry[1][11:5]) : commit_hit(one_entry[2][11:5]);
    one_hit[2] <= commit_hit(one_entry[2][11:5]);
    two_hit    <= one_take ? hit_first : commit_hit(two_index);
  end

  // The bypass of the issue count matters only for an entry under
  // head_ready, which stayed in place 0 or moved up from place 1. The index
  // compare for it is made a cycle early for both cases.
  always_ff @(posedge clk) begin
    one_same <= one_keep[0] ? two_index == one_entry[0][11:5] :
                one_take    ? one_entry[0][11:5] == one_entry[1][11:5] : two_index == one_entry[1][11:5];
  end

  // READ REQUESTS
  // The store registers its grant, so the head is popped one cycle after the
  // arbitration, and str_more lets the arbiter grant this group again in
  // the next cycle. The push depends on the count alone, which keeps the
  // grant out of stage two. The third place keeps one read per cycle with
  // the grant a cycle behind the request, because the granted head still
  // occupies a place in the cycle of its pop.
  logic [1:0]  req_count;
  logic [21:0] req_entry [3];
  logic        req_pop;
  logic        req_take;

  assign req_empty = (req_count == 2'd0);
  assign req_head  = req_entry[0];
  assign req_pop   = str_gnt && !req_empty;
  assign req_take  = req_push && !req_full;

  // The count selects what each place loads and the grant only enables the
  // load. A place loaded beyond the new count holds nothing and is not read.
  always_ff @(posedge clk) begin
    if (req_pop || req_empty)         req_entry[0] <= req_count[1] ? req_entry[1] : req_data;
    if (req_pop || !req_count[1])     req_entry[1] <= req_full ? req_entry[2] : req_data;
    if (req_pop || req_count == 2'd2) req_entry[2] <= req_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) req_count <= 2'd0;
    else     req_count <= req_count + 2'(req_take) - 2'(req_pop);
  end

  // Stage two reads a full flag of its own, never the count. The count also
  // drives str_req and str_more, and synthesis took it as one flop for both,
  // which the placer put beside the store's arbiter, 2.2 ns from the take
  // of group 2. keep holds this copy apart.
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) req_full <= 1'b0;
    else     req_full <= !req_pop && (req_full || (req_count == 2'd2 && req_push));
  end

  // The count takes rst, so the queue is empty in reset, and the request
  // needs no term of the hold, which would be a path from the hold leaf
  // through the store's arbiter into every group's queue.
  assign str_req  = !req_empty;
  assign str_more = req_count[1];
  assign str_addr = {GROUP_ID, req_head[16:10], req_head[4:0]};

  // RETURNING WORDS
  // The read port answers every mapper on one bus, so only the grants taken
  // here are followed.
  localparam int LATENCY = STORE_READ_LATENCY;

  logic [LATENCY-1:0] fly_valid;
  logic [21:0] fly_word [LATENCY];
  logic        got_valid;
  logic [21:0] got_word;
  logic [63:0] got_data;
  logic        got_bad;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fly_valid <= '0;
      got_valid <= 1'b0;
    end else begin
      fly_valid <= {fly_valid[LATENCY-2:0], req_pop};
      got_valid <= fly_valid[LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    fly_word[0] <= req_head;
    for (int k = 1; k < LATENCY; k++) fly_word[k] <= fly_word[k-1];
    got_word    <= fly_word[LATENCY-1];
    got_data    <= str_data;
    got_bad     <= str_bad || !str_valid;
  end

  // A read that was not good, or that could not be corrected, is stored
  // with the inverted lap so that it never counts as valid.
  logic [4:0] got_lap;
  assign got_lap = (got_word[21] && !got_bad) ? got_word[9:5] : ~got_word[9:5];

  assign arr_valid = got_valid;
  assign arr_index = got_word[16:10];
  assign arr_slot  = got_word[1:0];
  assign arr_word  = {got_lap, got_word[4:2], got_data};
  assign arr_gen   = got_word[20:17];

  // RING
  // One memory per slot, so that the sweep reads the four words of a service
  // at once. Each slot also keeps the generation of the service at the issue
  // of its read, and the sweep counts a word as present only in the
  // generation it was read for, because a discard leaves the words in place.
  // Yosys keeps the old word of a read that meets a write of the same slot
  // with a delayed write and a 288-bit select. The back takes that slot from
  // arr_word, but with no_rw_check the block RAM outputs drive its ring_q
  // directly and core_clk lost about 5 MHz out of context, so the select stays.
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic [71:0] ring_mem [GROUP_SERVICES];

    (* ram_style = "distributed" *)
    logic [3:0]  gen_mem  [GROUP_SERVICES];

    always_ff @(posedge clk) begin
      if (arr_valid && arr_slot == 2'(k)) begin
        ring_mem[arr_index] <= arr_word;
        gen_mem[arr_index]  <= arr_gen;
      end
      ring_words[72*k +: 72] <= ring_mem[ring_index];
      ring_gens[4*k +: 4]    <= gen_mem[ring_index];
    end
  end

  // COUNTED EVENTS
  // The events are registered before they reach the counters.
  logic counted_read;
  logic counted_reread;
  logic counted_drop;
  logic counted_error;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      counted_read   <= 1'b0;
      counted_reread <= 1'b0;
      counted_drop   <= 1'b0;
      counted_error  <= 1'b0;
    end else begin
      counted_read   <= two_issue && !two_retry;
      counted_reread <= two_issue && two_retry;
      counted_drop   <= (cm_push_urgent && urgent_full) || (normal_push && normal_full) ||
                        (retry_push && retry_full) || (post_valid && post_full);
      counted_error  <= fly_valid[LATENCY-1] && str_bad;
    end
  end

  assign counted = {counted_error, counted_drop, counted_reread, counted_read};

endmodule
