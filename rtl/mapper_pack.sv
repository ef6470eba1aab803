// Segment packer of the justification mapper with the double-buffered region read by the framer.
module mapper_pack
  import fgotn_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         read_rst,         // region flags and reads, kept to the end of the frame in flight

  // packing of one frame
  input  logic         start,
  input  logic         start_buffer,
  input  logic [7:0]   start_share,
  input  logic         push,
  input  logic [6:0]   push_index,
  input  logic [1:0]   push_code,
  input  logic [4:0]   push_count,       // at most 15
  input  logic [119:0] push_bytes,       // byte t in bits 8t+7 to 8t, zero with finish
  input  logic         finish,
  output logic         overrun,
  output logic [7:0]   packed_words,

  // framer
  input  logic [7:0]   fr_addr,
  input  logic         fr_buf,
  output logic [63:0]  fr_data
);

  // PACKING STATE
  logic        buffer;
  logic [7:0]  share;
  logic [8:0]  words;         // complete words so far
  logic [8:0]  left;          // share - words, signed
  logic [2:0]  fill;          // bytes waiting in the open word
  logic [63:0] open_word;
  logic        frame_overrun;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] jc_acc;                // the oldest code leaves at bit 0
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  ready;
  logic [1:0]  drained;       // every region word of the frame is in the bank
  logic [7:0]  region_words [2];
  logic        bank_we;
  logic [8:0]  bank_addr;
  logic [63:0] bank_data;

  // MERGE
  // Fill and count together stay below 23 bytes, so a push completes at most
  // two words and the third word of the merge is the new open word.
  logic [191:0] shifted;
  logic [191:0] merged;
  logic [4:0]   total;
  logic [1:0]   complete;
  logic         room;
  logic         room_two;
  logic         past_end;

  assign total    = {2'b00, fill} + push_count;
  assign complete = total[4:3];
  assign shifted  = {72'd0, push_bytes} << {fill, 3'b000};

  // The segment tests use the words left instead of comparing against the
  // share. A push ends past the segment when total > 8 * left, which for
  // total below 32 only a left of 3 or less can allow.
  assign room     = !left[8] && left[7:0] != 8'd0;
  assign room_two = !left[8] && left[7:1] != 7'd0;
  assign past_end = left[8] ||
                    (left[7:2] == 6'd0 && (total[4:3] > left[1:0] ||
                                           (total[4:3] == left[1:0] && total[2:0] != 3'd0)));

  // Words of the region at the finish, the open word included
  logic [7:0] region_end;

  assign region_end = room ? words[7:0] + {7'd0, fill != 3'd0} : share;

  // The zero test of the finish is formed beside the adder rather than after
  // it. While there is room the words lie below the share, so the sum never wraps.
  logic region_empty;
  assign region_empty = room ? (words[7:0] == 8'd0 && fill == 3'd0) : share == 8'd0;

  always_comb begin
    merged = shifted;
    for (int b = 0; b < 8; b++) begin
      if (3'(b) < fill) merged[8*b +: 8] = open_word[8*b +: 8];
    end
  end

  // QUEUE WRITES
  // A push completes up to two words, which enter the write queue in the
  // next cycle. The last word of the frame is the open word merged with
  // zero bytes, which are idle bytes. The count takes the queue's reset, so
  // that a hold right after the finish still queues the last words. Pushes
  // stop with the hold anyway, because their valid bits take it.
  /* verilator lint_off SYNCASYNCNET */
  logic        queue_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic [1:0]  queue_count;
  logic [63:0] queue_data [2];

  assign queue_rst = rst && read_rst;

  always_ff @(posedge clk or posedge queue_rst) begin
    if (queue_rst) begin
      queue_count <= '0;
    end else begin
      logic first;
      logic second;
      first  = (push && complete != 2'd0 && room) || (finish && fill != 3'd0 && room);
      second = push && complete == 2'd2 && room_two;
      queue_count <= {1'b0, first} + {1'b0, second};
    end
  end

  always_ff @(posedge clk) begin
    queue_data[0] <= merged[63:0];
    queue_data[1] <= merged[127:64];
  end

  // Every frame's packing starts with `start`, so only the results read by
  // the back take a reset.
  always_ff @(posedge clk) begin
    if (start) begin
      buffer        <= start_buffer;
      share         <= start_share;
      words         <= '0;
      left          <= {1'b0, start_share};
      fill          <= '0;
      frame_overrun <= 1'b0;
    end else if (push) begin
      words      <= words + {7'd0, complete};
      left       <= left - {7'd0, complete};
      fill       <= total[2:0];
      open_word  <= (complete == 2'd0) ? merged[63:0] : (complete == 2'd1) ? merged[127:64] : merged[191:128];
      jc_acc     <= {push_code, jc_acc[63:2]};
      if (past_end) frame_overrun <= 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      overrun      <= 1'b0;
      packed_words <= '0;
    end else if (finish && !start && !push) begin
      packed_words <= region_end;
      overrun      <= frame_overrun;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && push && push_count > 5'd15) $error("mapper_pack: push of %0d bytes", push_count);
    if (!rst && finish && push_bytes != '0) $error("mapper_pack: bytes with the finish");
  end
`endif

  // WRITE QUEUE
  // The bank takes one word per cycle. The queue keeps the words in order in
  // two halves of even and odd places, so that both words of a push are
  // written at once, and the drain writes the oldest word into the bank at
  // the next word number of its buffer. After a start the drain keeps the
  // buffer of the frame before until that frame's last word has left.
  // The queue is reset only when the hold and the read reset are both
  // asserted. A core reset thus lets the drain finish the last frame packed
  // before it, which the framer still reads, and a read reset alone does
  // not drop the words of the frame being packed.
  logic [6:0]  write_place;
  logic [6:0]  read_place;
  logic        drain_go;
  logic [8:0]  drain_addr;           // {buffer, word} of the oldest word
  logic        switch_pend;
  logic        switch_buffer;
  logic [6:0]  switch_place;         // place after the last word of the frame before
  logic        switch_now;
  logic [8:0]  take_addr;
  logic [63:0] queue_head;
  logic [7:0]  read_segment;

  assign read_segment = fr_addr - 8'd4;
  assign drain_go     = write_place != read_place;
  assign switch_now   = switch_pend && read_place == switch_place;
  assign take_addr    = switch_now ? {switch_buffer, 8'd0} : drain_addr;

  for (genvar h = 0; h < 2; h++) begin : g_half
    (* ram_style = "distributed" *)
    logic [63:0] queue_mem [32];
    logic        which;

    assign which = 1'(h) ^ write_place[0];

    always_ff @(posedge clk) begin
      if ({1'b0, which} < queue_count)
        queue_mem[write_place[5:1] + {4'd0, write_place[0] && h == 0}] <= queue_data[which];
    end
  end

  assign queue_head = read_place[0] ? g_half[1].queue_mem[read_place[5:1]]
                                    : g_half[0].queue_mem[read_place[5:1]];

  always_ff @(posedge clk or posedge queue_rst) begin
    if (queue_rst) begin
      write_place <= '0;
      read_place  <= '0;
      switch_pend <= 1'b0;
      drain_addr  <= '0;
      bank_we     <= 1'b0;
    end else begin
      write_place <= write_place + {5'd0, queue_count};
      bank_we     <= drain_go;
      if (drain_go) read_place <= read_place + 7'd1;
      if (start && drain_go) begin
        switch_pend <= 1'b1;
        drain_addr  <= {drain_addr[8], drain_addr[7:0] + 8'd1};
      end else if (start) begin
        drain_addr  <= {start_buffer, 8'd0};
      end else if (switch_now) begin
        switch_pend <= 1'b0;
        drain_addr  <= {switch_buffer, 7'd0, drain_go};
      end else if (drain_go) begin
        drain_addr  <= {drain_addr[8], drain_addr[7:0] + 8'd1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      switch_buffer <= start_buffer;
      switch_place  <= write_place;
    end
    bank_addr <= take_addr;
    bank_data <= queue_head;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!queue_rst && 7'(write_place - read_place) + {5'd0, queue_count} > 7'd64)
      $error("mapper_pack: write queue overrun");
    if (!queue_rst && start && queue_count != 2'd0)
      $error("mapper_pack: start with words entering the queue");
  end
`endif

`ifdef PACK_QUEUE_TRACE
  // Every start prints the queue's largest backlog of the frame before, the
  // cycle of that frame's finish and the words still queued.
  int unsigned since_start;
  int unsigned finish_cycle;
  int unsigned queue_peak;
  int unsigned queue_now;

  assign queue_now = 32'(7'(write_place - read_place));

  always_ff @(posedge clk) begin
    since_start <= start ? 0 : since_start + 1;
    if (finish && !push) finish_cycle <= since_start + 1;
    if (start) queue_peak <= queue_now;
    else if (queue_now > queue_peak) queue_peak <= queue_now;
    if (start && !queue_rst)
      $display("mapper_pack: %m start at %0t: %0d words queued, finish %0d cycles after the start before, largest backlog %0d words",
               $time, queue_now, finish_cycle, queue_peak);
  end
`endif

  // REGION FLAGS
  // The packer only writes the flags of the buffer it packs, which the
  // framer does not read in that frame unless a tx reset moved the tick.
  // A start into the buffer of the start before means that a tick started
  // no sweep, so the other buffer still holds the frame of two ticks before
  // and is cleared for the frame that the framer now reads from it.
  // The JC words and the count are ready at the finish, but the region's
  // words are taken only once the drain has written the last of them,
  // because after an early tick the framer can reach words still queued.
  logic       drain_wait;
  logic       drain_buffer;
  logic [7:0] drain_last;     // word number of the frame's last queued word
  logic       queue_idle;
  logic       last_written;

  // The last word can leave before the finish when the last pushes complete
  // no word, so an idle queue also ends the wait.
  assign queue_idle   = !drain_go && !bank_we && queue_count == 2'd0;
  assign last_written = drain_wait && (queue_idle || (bank_we && bank_addr == {drain_buffer, drain_last}));

  always_ff @(posedge clk or posedge read_rst) begin
    if (read_rst) begin
      ready           <= '0;
      drained         <= '0;
      drain_wait      <= 1'b0;
      region_words[0] <= '0;
      region_words[1] <= '0;
    end else begin
      if (last_written) begin
        drained[drain_buffer] <= 1'b1;
        drain_wait            <= 1'b0;
      end

      if (start) begin
        ready[start_buffer]   <= 1'b0;
        drained[start_buffer] <= 1'b0;
        if (start_buffer == buffer) ready[!start_buffer] <= 1'b0;
        if (drain_buffer == start_buffer) drain_wait <= 1'b0;
      end else if (finish && !push) begin
        ready[buffer]        <= 1'b1;
        drained[buffer]      <= region_empty;
        drain_wait           <= !region_empty;
        region_words[buffer] <= region_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish && !push && !start) begin
      drain_buffer <= buffer;
      drain_last   <= region_end - 8'd1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!read_rst && finish && !push && drain_wait)
      $error("mapper_pack: finish before the frame before has drained");
  end
`endif

  // REGION MEMORIES
  logic [63:0] bank_mem [512];
  logic [63:0] bank_read;
  logic [63:0] jc_mem   [8];

  always_ff @(posedge clk) begin
    if (bank_we) bank_mem[bank_addr] <= bank_data;
    bank_read <= bank_mem[{fr_buf, read_segment}];
  end

  always_ff @(posedge clk) begin
    if (push && push_index[4:0] == 5'd31) jc_mem[{buffer, push_index[6:5]}] <= {push_code, jc_acc[63:2]};
  end

  // READ
  // The controls are registered in the first cycle, and fr_data is a
  // register loaded in the second. A word that is not taken comes from the
  // flip-flops' synchronous clear, the odd bits of a JC word that is not
  // ready as well, and its even bits (the idle code 01) from the LUT.
  // fr_data takes no read reset, because a flip-flop cannot have both
  // resets. It clears at the first edge of a read reset instead of at
  // once, while the framer's own read side is held by the same reset.
  logic        rd_jc;
  logic        rd_buf;
  logic [7:0]  rd_segment;
  logic [1:0]  rd_word;
  logic        rd_drained;
  logic        rd_ready;
  logic        rd_data;
  logic [63:0] rd_jc_word;
  logic        clear_even;
  logic        clear_odd;

  always_ff @(posedge clk or posedge read_rst) begin
    if (read_rst) begin
      rd_jc      <= 1'b0;
      rd_buf     <= 1'b0;
      rd_segment <= '0;
      rd_word    <= '0;
      rd_drained <= 1'b0;
    end else begin
      rd_jc      <= (fr_addr < 8'd4);
      rd_buf     <= fr_buf;
      rd_segment <= read_segment;
      rd_word    <= fr_addr[1:0];
      rd_drained <= drained[fr_buf];
    end
  end

  assign rd_jc_word = jc_mem[{rd_buf, rd_word}];
  assign rd_ready   = ready[rd_buf];
  assign rd_data    = rd_ready && rd_drained && rd_segment < region_words[rd_buf];
  assign clear_even = !rd_jc && !rd_data;
  assign clear_odd  = rd_jc ? !rd_ready : !rd_data;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 64; b += 2) begin
      if (clear_even) fr_data[b]   <= 1'b0;
      else            fr_data[b]   <= rd_jc ? rd_jc_word[b] || !rd_ready : bank_read[b];
      if (clear_odd)  fr_data[b+1] <= 1'b0;
      else            fr_data[b+1] <= rd_jc ? rd_jc_word[b+1] : bank_read[b+1];
    end
  end

`ifndef SYNTHESIS
  // The check follows the read to fr_data, so it sees what the framer takes
  // and not the flags that decide it.
  logic       unwritten;
  logic       rd_unwritten;
  logic       sel_unwritten;
  logic [7:0] sel_segment;

  assign unwritten = (bank_we && bank_addr == {fr_buf, read_segment}) ||
                     ((drain_go || queue_count != 2'd0) && take_addr[8] == fr_buf &&
                      read_segment >= take_addr[7:0]);

  logic       sel_taken;

  always_ff @(posedge clk) begin
    rd_unwritten  <= fr_addr >= 8'd4 && unwritten;
    sel_unwritten <= rd_unwritten;
    sel_segment   <= rd_segment;
    sel_taken     <= !read_rst && !rd_jc && rd_data;
    if (!read_rst && sel_taken && sel_unwritten)
      $error("mapper_pack: framer took region word %0d before its write", sel_segment);
  end
`endif

endmodule
