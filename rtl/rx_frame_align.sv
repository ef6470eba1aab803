// Ingress lane deskew, lane order, frame lock and delivery of frame words to the core domain.
module rx_frame_align #(
  parameter int SKEW_MAX = 24        // byte times between the earliest and latest lane
) (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [8:0]  lane_rst,      // leaf of rx_rst beside each pair
  input  logic        fifo_rst,      // leaf of rx_rst beside the core crossing's FIFO
  input  logic [35:0] rx_bits,       // gearbox word of pair p in bits 4p+3..4p, frame lane as pair 8

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        rxw_valid,
  output logic [63:0] rxw_data,
  output logic [7:0]  rxw_index,
  output logic        rx_locked,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  import fgotn_pkg::*;

  localparam int LANES = 9;          // eight data pairs and the frame lane
  localparam int FRAME = 8;
  localparam int RING_LOG2 = 5;
  localparam int GOOD_FRAMES = 3;
  localparam int SETTLE = 4;         // strobes with every lane aligned before the skew is read

  // WORD PHASE
  // Every lane delivers one byte per two gearbox words. The strobe samples
  // every lane's latest byte at once, which rounds each lane's arrival to
  // whole byte times.
  logic phase;
  logic strobe;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) phase <= 1'b0;
    else        phase <= ~phase;
  end

  assign strobe = phase;

  // LANE ALIGNERS
  logic             restart;
  logic [LANES-1:0] lane_aligned;
  logic [2:0]       lane_offset [LANES];
  logic [LANES-1:0] lane_inverted;
  logic [2:0]       lane_k [LANES];
  logic [LANES-1:0] lane_valid;
  logic [7:0]       lane_byte [LANES];
  logic [7:0]       lane_index [LANES];
  logic [LANES-1:0] lane_mark;

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    rx_lane_align #(.FRAME_LANE(p == FRAME)) u_align (
      .clk(rx_clk), .rst(lane_rst[p]),
      .bits(rx_bits[4*p +: 4]), .phase(phase), .restart(restart),
      .aligned(lane_aligned[p]), .offset(lane_offset[p]),
      .inverted(lane_inverted[p]), .lane(lane_k[p]),
      .byte_valid(lane_valid[p]), .byte_data(lane_byte[p]),
      .byte_index(lane_index[p]), .byte_marker(lane_mark[p])
    );
  end

  // A lane flag changes at most once per frame, so the AND of the flags is
  // taken a cycle late to keep it off the lock logic's paths.
  logic pairs_aligned;
  logic frame_lane_aligned;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      pairs_aligned      <= 1'b0;
      frame_lane_aligned <= 1'b0;
    end else begin
      pairs_aligned      <= &lane_aligned[FRAME-1:0];
      frame_lane_aligned <= lane_aligned[FRAME];
    end
  end

  // BYTE HOLD
  logic [7:0]       hold_byte [LANES];
  logic [7:0]       hold_index [LANES];
  logic [LANES-1:0] hold_marker;

  always_ff @(posedge rx_clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (lane_valid[p]) begin
        hold_byte[p]   <= lane_byte[p];
        hold_index[p]  <= lane_index[p];
        hold_marker[p] <= lane_mark[p];
      end
    end
  end

  // DESKEW RINGS
  logic [RING_LOG2-1:0] write_ptr;
  logic [4:0]           delay [LANES];
  logic [7:0]           ring_byte [LANES];
  logic [LANES-1:0]     ring_marker;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst)      write_ptr <= '0;
    else if (strobe) write_ptr <= write_ptr + 1'b1;
  end

  for (genvar p = 0; p < LANES; p++) begin : g_ring
    logic [8:0]           ring [1 << RING_LOG2];
    logic [RING_LOG2-1:0] read_ptr;

    always_ff @(posedge rx_clk) begin
      if (strobe) ring[write_ptr] <= {hold_marker[p], hold_byte[p]};
    end

    // write_ptr only moves at a strobe, so the read address for the next
    // strobe is ready in the cycle before it. The address is
    // write_ptr - 1 - delay, written as one addition of ~delay.
    always_ff @(posedge rx_clk) begin
      if (!strobe) read_ptr <= write_ptr + ~delay[p];
    end

    assign {ring_marker[p], ring_byte[p]} = ring[read_ptr];
  end

  // SKEW MEASUREMENT
  typedef enum logic [2:0] {
    ACQ_WAIT  = 3'd0,
    ACQ_CALC  = 3'd1,
    ACQ_APPLY = 3'd2,
    CHECK     = 3'd3,
    LOCKED    = 3'd4
  } lock_t;

  lock_t                 lock_state;
  logic [5:0]            calc_step;
  logic [LANES-1:0][7:0] snap_index;
  logic [LANES-1:0][4:0] new_delay;
  logic [7:0]            delay_bad;
  logic                  new_frame_window;
  logic [3:0]            min_lane;
  logic                  skew_done;
  logic [2:0]            new_pair [8];      // pair that carries logical lane k
  logic                  frame_in_window;
  logic [2:0]            logical_pair [8];
  logic [7:0]            lanes_seen;
  logic                  deskew_usable;     // skews in range and the lanes a permutation
  logic [7:0]            lane_hit [8];      // pair p carries logical lane k
  logic [2:0]            settle_count;
  logic [2:0]            frame_settle;      // strobes with the frame lane aligned, up to SETTLE
  logic                  frame_ready;       // frame lane aligned for SETTLE strobes
  logic                  snap_frame;        // frame lane ready at the snapshot
  logic                  frame_taken;       // frame lane delay and window from a snapshot with it ready
  logic                  frame_due;         // frame lane to be measured again at the next strobe
  logic                  frame_calc;        // calculation for the frame lane alone

  always_ff @(posedge rx_clk) begin
    if ((lock_state == ACQ_WAIT || (frame_due && !frame_calc)) && strobe) begin
      for (int p = 0; p < LANES; p++) snap_index[p] <= hold_index[p];
      snap_frame <= frame_ready;
    end
  end

  rx_skew_calc #(.SKEW_MAX(SKEW_MAX)) u_skew (
    .clk(rx_clk), .calc(lock_state == ACQ_CALC || frame_calc), .step(calc_step),
    .snap_index(snap_index), .frame_aligned(snap_frame),
    .delay(new_delay), .delay_bad(delay_bad), .frame_window(new_frame_window),
    .latest(min_lane), .done(skew_done)
  );

  // FRAME LANE SETTLE
  // The frame lane's byte index is held a few cycles after it aligns, so its
  // index counts only after SETTLE strobes, as the pairs' do.
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      frame_settle <= '0;
      frame_ready  <= 1'b0;
    end else begin
      if (!frame_lane_aligned)                      frame_settle <= '0;
      else if (strobe && frame_settle != 3'(SETTLE)) frame_settle <= frame_settle + 3'd1;
      frame_ready <= frame_lane_aligned && frame_settle == 3'(SETTLE);
    end
  end

  // LANE ORDER
  always_ff @(posedge rx_clk) begin
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 8; p++) lane_hit[k][p] <= (lane_k[p] == 3'(k));
    end
    deskew_usable <= !(|delay_bad) && (lanes_seen == 8'hFF) && pairs_aligned;

    for (int k = 0; k < 8; k++) begin
      lanes_seen[k] <= |lane_hit[k];
      for (int p = 0; p < 8; p++) begin
        if (lane_hit[k][p]) new_pair[k] <= 3'(p);
      end
    end
  end

  // LOCK STATE
  logic       deskew_ok;
  logic [1:0] good_count;
  logic [1:0] bad_count;
  logic [7:0] read_index;
  logic       row_valid;
  logic [7:0] row_index;
  logic [7:0] row_byte [LANES];
  logic [LANES-1:0] row_marker;
  logic       word_valid;
  logic       word_first;
  logic       word_last;
  logic [7:0] word_index;
  logic [63:0] word_data;
  logic       word_markers;
  logic       word_frame_ok;
  logic       frame_good;
  logic       delivering;
  logic       drop_frame;
  logic       fifo_ready;
  logic       fifo_write;
  logic       realign_request;
  logic       lock_lost;
  logic       deskew_fail;
  logic       frame_lane_bad;
  logic       frame_lane_error;
  logic       rx_lock_level;      // lock_state is LOCKED, as a flop of its own

  logic deskewed;                 // pairs' skews applied

  assign frame_good = word_markers && pairs_aligned && deskew_ok;
  assign deskewed   = lock_state == CHECK || lock_state == LOCKED;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      lock_state   <= ACQ_WAIT;
      rx_lock_level <= 1'b0;
      settle_count <= '0;
      calc_step    <= '0;
      deskew_ok    <= 1'b0;
      good_count   <= '0;
      bad_count    <= '0;
      restart      <= 1'b0;
      lock_lost    <= 1'b0;
      deskew_fail  <= 1'b0;
      for (int p = 0; p < LANES; p++) delay[p] <= '0;
      frame_in_window <= 1'b0;
      frame_taken  <= 1'b0;
      frame_due    <= 1'b0;
      frame_calc   <= 1'b0;
    end else begin
      restart     <= 1'b0;
      lock_lost   <= 1'b0;
      deskew_fail <= 1'b0;

      case (lock_state)
        ACQ_WAIT: begin
          deskew_ok <= 1'b0;
          if (!pairs_aligned) begin
            settle_count <= '0;
          end else if (strobe) begin
            if (settle_count == 3'(SETTLE)) begin
              lock_state <= ACQ_CALC;
              calc_step  <= '0;
            end else begin
              settle_count <= settle_count + 3'd1;
            end
          end
        end

        ACQ_CALC: begin
          calc_step <= calc_step + 6'd1;
          if (skew_done) lock_state <= ACQ_APPLY;
        end

        ACQ_APPLY: begin
          if (strobe) begin
            settle_count <= '0;
            if (!deskew_usable) begin
              lock_state  <= ACQ_WAIT;
              restart     <= 1'b1;
              deskew_fail <= 1'b1;
            end else begin
              for (int p = 0; p < LANES; p++) delay[p] <= new_delay[p];
              frame_in_window <= new_frame_window;
              frame_taken     <= snap_frame;
              deskew_ok  <= 1'b1;
              good_count <= '0;
              lock_state <= CHECK;
            end
          end
        end

        CHECK: begin
          if (word_first) begin
            if (frame_good) begin
              good_count <= good_count + 2'd1;
              if (good_count == 2'(GOOD_FRAMES - 1)) begin
                lock_state <= LOCKED;
                bad_count  <= '0;
                rx_lock_level <= 1'b1;
              end
            end else begin
              lock_state <= ACQ_WAIT;
              restart    <= 1'b1;
            end
          end
        end

        LOCKED: begin
          if (word_first) begin
            if (frame_good) begin
              bad_count <= '0;
            end else if (bad_count == 2'(GOOD_FRAMES - 1)) begin
              lock_state <= ACQ_WAIT;
              restart    <= 1'b1;
              lock_lost  <= 1'b1;
              rx_lock_level <= 1'b0;
            end else begin
              bad_count <= bad_count + 2'd1;
            end
          end
        end

        default: begin
          lock_state    <= ACQ_WAIT;
          rx_lock_level <= 1'b0;
        end
      endcase

      // FRAME LANE WINDOW
      // The frame lane can align after the pairs' skews are applied, when a
      // restart falls between its marker and theirs or it is lost and found
      // alone, so it is measured again from a snapshot of its own whenever it
      // is ready and its window was not taken with it ready. The pairs'
      // results of that run are not used.
      frame_due <= deskewed && frame_ready && !frame_taken && !frame_calc;
      if (!deskewed) begin
        frame_calc <= 1'b0;
      end else if (frame_due && strobe && !frame_calc) begin
        frame_calc <= 1'b1;
        calc_step  <= '0;
      end else if (frame_calc) begin
        calc_step <= calc_step + 6'd1;
        if (skew_done) begin
          frame_calc      <= 1'b0;
          delay[FRAME]    <= new_delay[FRAME];
          frame_in_window <= new_frame_window;
          frame_taken     <= snap_frame;
        end
      end
      if (!frame_lane_aligned) begin
        frame_in_window <= 1'b0;
        frame_taken     <= 1'b0;
      end

      if (realign_request) begin
        lock_state <= ACQ_WAIT;
        restart    <= 1'b1;
        deskew_ok  <= 1'b0;
        rx_lock_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (lock_state == ACQ_APPLY && strobe && deskew_usable) begin
      for (int k = 0; k < 8; k++) logical_pair[k] <= new_pair[k];
    end
  end

  // READ INDEX
  // The first row read with the new delays, at the next strobe, is the
  // reference lane's entry written at the applying strobe, whose index is
  // the one that lane holds now.
  always_ff @(posedge rx_clk) begin
    if (strobe) begin
      if (lock_state == ACQ_APPLY)                read_index <= hold_index[min_lane];
      else if (read_index == 8'(FRAME_WORDS - 1)) read_index <= 8'd0;
      else                                        read_index <= read_index + 8'd1;
    end
  end

  // DESKEWED ROW
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) row_valid <= 1'b0;
    else        row_valid <= strobe && deskew_ok;
  end

  always_ff @(posedge rx_clk) begin
    if (strobe) begin
      row_index  <= read_index;
      row_marker <= ring_marker;
      for (int p = 0; p < LANES; p++) row_byte[p] <= ring_byte[p];
    end
  end

  // LOGICAL ORDER
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last  <= 1'b0;
    end else begin
      word_valid <= row_valid;
      word_first <= row_valid && row_index == 8'd0;
      word_last  <= row_valid && row_index == 8'(FRAME_WORDS - 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (row_valid) begin
      word_index   <= row_index;
      word_markers <= &row_marker[FRAME-1:0];
      for (int k = 0; k < 8; k++) word_data[8*k +: 8] <= row_byte[4'(logical_pair[k])];
      word_frame_ok <= frame_in_window && (row_marker[FRAME] == (row_index == 8'd0)) &&
                       (row_byte[FRAME] == ((row_index == 8'd0) ? 8'hFF : 8'h00));
    end
  end

  // DELIVERY
  // Lock changes only at word 0, so whole frames are delivered. The write
  // is registered ahead of the FIFO. A frame that meets a full FIFO is
  // dropped to its end, so the core never sees the middle of a frame
  // without its start.
  logic        locked_next;
  logic        out_valid;
  logic        out_last;
  logic [71:0] out_data;
  logic        write_failed;
  logic        last_written;

  // The outcome of a write is registered before it is used, so the FIFO's
  // ready only drives two flip-flops outside the FIFO. Words are two cycles
  // apart, so a refused word still stops the next one.
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      write_failed <= 1'b0;
      last_written <= 1'b0;
    end else begin
      write_failed <= out_valid && !fifo_ready;
      last_written <= out_valid && out_last && fifo_ready;
    end
  end

  always_ff @(posedge rx_clk) begin
    out_last <= word_last;
    out_data <= {word_index, word_data};
  end

  assign locked_next = (lock_state == LOCKED && !(!frame_good && bad_count == 2'(GOOD_FRAMES - 1))) ||
                       (lock_state == CHECK && frame_good && good_count == 2'(GOOD_FRAMES - 1));
  assign fifo_write  = out_valid;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      delivering       <= 1'b0;
      drop_frame       <= 1'b0;
      out_valid        <= 1'b0;
      frame_lane_bad   <= 1'b0;
      frame_lane_error <= 1'b0;
    end else begin
      frame_lane_error <= 1'b0;
      out_valid <= 1'b0;
      if (realign_request) begin
        delivering <= 1'b0;
      end else if (word_first) begin
        delivering <= locked_next;
        drop_frame <= 1'b0;
        out_valid  <= locked_next;
        frame_lane_bad <= !word_frame_ok;
      end else if (word_valid) begin
        out_valid <= delivering && !drop_frame;
      end
      if (write_failed) drop_frame <= 1'b1;
      if (word_last && delivering) begin
        frame_lane_error <= frame_lane_bad || !word_frame_ok;
      end else if (word_valid && delivering && !word_frame_ok) begin
        frame_lane_bad <= 1'b1;
      end
    end
  end

  // CORE CROSSING
  logic        fifo_valid;
  logic [71:0] fifo_data;

  // The FIFO variant keeps the pushed pointer's next value in a register,
  // so the full flag does not wait for the pointer adder at 150 MHz.
  async_fifo_ahead #(.WIDTH(72), .DEPTH_LOG2(4)) u_fifo (
    .wr_clk(rx_clk), .wr_rst(fifo_rst),
    .wr_valid(fifo_write), .wr_ready(fifo_ready), .wr_data(out_data),
    .rd_clk(core_clk), .rd_rst(core_rst),
    .rd_valid(fifo_valid), .rd_ready(1'b1), .rd_data(fifo_data)
  );

  // The rx reset level is brought into core on its own, so the valid flag
  // and the lock flag drop as soon as rx_rst asserts, even when rx_sclk has
  // stopped, and are released on a core edge.
  logic rx_rst_core;
  logic flush_out;

  reset_sync u_rx_rst_core (.clk(core_clk), .rst_in(rx_rst), .rst_out(rx_rst_core));

  assign flush_out = core_rst | rx_rst_core;

  always_ff @(posedge core_clk or posedge flush_out) begin
    if (flush_out) rxw_valid <= 1'b0;
    else           rxw_valid <= fifo_valid;
  end

  always_ff @(posedge core_clk) begin
    rxw_data  <= fifo_data[63:0];
    rxw_index <= fifo_data[71:64];
  end

  // The lock level crosses from a flop of its own. A decode of lock_state
  // would depend on the state encoding, which synthesis recodes to one-hot.
`ifndef SYNTHESIS
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
    end else if (rx_lock_level != (lock_state == LOCKED)) begin
      $error("rx_frame_align: rx_lock_level differs from the LOCKED state");
    end
  end
`endif

  sync_bits #(.WIDTH(1)) u_lock_sync (
    .clk(core_clk), .rst(flush_out), .in(rx_lock_level), .out(rx_locked)
  );

  // COUNTERS
  logic        clear_counters;
  logic [31:0] frames_delivered;
  logic [31:0] frames_bad;
  logic [31:0] lock_losses;
  logic [31:0] frame_lane_errors;
  logic [31:0] frames_dropped;
  logic [31:0] deskew_failures;
  logic        frame_done;
  logic        frame_dropped;
  logic        frame_bad;

  // The counter enables are registered. The bad-frame test reads the marker
  // flags of every lane, and with 192 counter flops behind it the route from
  // the lanes set the rx_sclk limit on a full die.
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      frame_done    <= 1'b0;
      frame_dropped <= 1'b0;
      frame_bad     <= 1'b0;
    end else begin
      frame_done    <= last_written && !drop_frame;
      frame_dropped <= write_failed && !drop_frame;
      frame_bad     <= lock_state == LOCKED && word_first && !frame_good;
    end
  end

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      frames_delivered  <= '0;
      frames_bad        <= '0;
      lock_losses       <= '0;
      frame_lane_errors <= '0;
      frames_dropped    <= '0;
      deskew_failures   <= '0;
    end else if (clear_counters) begin
      frames_delivered  <= '0;
      frames_bad        <= '0;
      lock_losses       <= '0;
      frame_lane_errors <= '0;
      frames_dropped    <= '0;
      deskew_failures   <= '0;
    end else begin
      if (frame_done)       frames_delivered <= frames_delivered + 1'b1;
      if (frame_dropped)    frames_dropped <= frames_dropped + 1'b1;
      if (frame_bad)        frames_bad <= frames_bad + 1'b1;
      if (lock_lost)        lock_losses <= lock_losses + 1'b1;
      if (frame_lane_error) frame_lane_errors <= frame_lane_errors + 1'b1;
      if (deskew_fail)      deskew_failures <= deskew_failures + 1'b1;
    end
  end

  // REGISTERS
  localparam logic [9:0] REG_STATUS     = 10'h000;
  localparam logic [9:0] REG_LANE_MAP   = 10'h001;
  localparam logic [9:0] REG_OFFSET     = 10'h002;
  localparam logic [9:0] REG_FRAME_LANE = 10'h003;
  localparam logic [9:0] REG_SKEW_LOW   = 10'h004;
  localparam logic [9:0] REG_SKEW_HIGH  = 10'h005;
  localparam logic [9:0] REG_FRAMES     = 10'h008;
  localparam logic [9:0] REG_BAD        = 10'h009;
  localparam logic [9:0] REG_LOSSES     = 10'h00A;
  localparam logic [9:0] REG_FL_ERRORS  = 10'h00B;
  localparam logic [9:0] REG_DROPPED    = 10'h00C;
  localparam logic [9:0] REG_DESKEW     = 10'h00D;
  localparam logic [9:0] REG_CONTROL    = 10'h010;
  localparam logic [9:0] REG_SCRATCH    = 10'h011;

  logic [31:0] scratch;
  logic [9:0]  addr_q;
  logic [23:0] lane_map_value;
  logic [31:0] offset_value;
  logic [39:0] skew_value;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      lane_map_value[3*p +: 3] = lane_k[p];
      offset_value[4*p +: 4]   = {1'b0, lane_offset[p]};
      skew_value[5*p +: 5]     = delay[p];
    end
  end

  // READ PIPELINE
  // The lanes span the whole left edge, so the request and the address take
  // a register before they meet the lane logic, the address is decoded to a
  // one-hot select in the next cycle, and the lane state and the counters
  // are selected apart and ORed at the output. The bridge holds the
  // address, the write flag and the data until the acknowledge, which comes
  // four cycles after the request.
  localparam int LANE_WORDS  = 6;      // words 0x000 to 0x005
  localparam int COUNT_WORDS = 7;      // words 0x008 to 0x00D and the scratch

  logic                   req_q;
  logic                   req_qq;
  logic                   req_q3;
  logic [LANE_WORDS-1:0]  lane_select;
  logic [COUNT_WORDS-1:0] count_select;
  logic [31:0]            lane_word [LANE_WORDS];
  logic [31:0]            count_word [COUNT_WORDS];
  logic [31:0]            lane_pick;
  logic [31:0]            count_pick;
  logic [31:0]            lane_q;
  logic [31:0]            count_q;

  always_comb begin
    lane_word[0] = {8'b0, lane_inverted[7:0], lane_aligned[7:0], 3'b0, frame_in_window,
                    lane_inverted[FRAME], lane_aligned[FRAME], deskew_ok, rx_lock_level};
    lane_word[1] = {8'b0, lane_map_value};
    lane_word[2] = offset_value;
    lane_word[3] = {19'b0, delay[FRAME], 5'b0, lane_offset[FRAME]};
    lane_word[4] = {3'b0, skew_value[19:15], 3'b0, skew_value[14:10],
                    3'b0, skew_value[9:5], 3'b0, skew_value[4:0]};
    lane_word[5] = {3'b0, skew_value[39:35], 3'b0, skew_value[34:30],
                    3'b0, skew_value[29:25], 3'b0, skew_value[24:20]};
    count_word[0] = frames_delivered;
    count_word[1] = frames_bad;
    count_word[2] = lock_losses;
    count_word[3] = frame_lane_errors;
    count_word[4] = frames_dropped;
    count_word[5] = deskew_failures;
    count_word[6] = scratch;

    lane_pick  = '0;
    count_pick = '0;
    for (int w = 0; w < LANE_WORDS; w++)  lane_pick  |= lane_select[w] ? lane_word[w] : '0;
    for (int w = 0; w < COUNT_WORDS; w++) count_pick |= count_select[w] ? count_word[w] : '0;
  end

  always_ff @(posedge rx_clk) begin
    addr_q <= reg_addr;

    lane_select[0]  <= addr_q == REG_STATUS;
    lane_select[1]  <= addr_q == REG_LANE_MAP;
    lane_select[2]  <= addr_q == REG_OFFSET;
    lane_select[3]  <= addr_q == REG_FRAME_LANE;
    lane_select[4]  <= addr_q == REG_SKEW_LOW;
    lane_select[5]  <= addr_q == REG_SKEW_HIGH;
    count_select[0] <= addr_q == REG_FRAMES;
    count_select[1] <= addr_q == REG_BAD;
    count_select[2] <= addr_q == REG_LOSSES;
    count_select[3] <= addr_q == REG_FL_ERRORS;
    count_select[4] <= addr_q == REG_DROPPED;
    count_select[5] <= addr_q == REG_DESKEW;
    count_select[6] <= addr_q == REG_SCRATCH;

    lane_q  <= lane_pick;
    count_q <= count_pick;
  end

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      req_q           <= 1'b0;
      req_qq          <= 1'b0;
      req_q3          <= 1'b0;
      realign_request <= 1'b0;
      clear_counters  <= 1'b0;
    end else begin
      req_q           <= reg_req;
      req_qq          <= req_q;
      req_q3          <= req_qq;
      realign_request <= req_q && reg_we && (addr_q == REG_CONTROL) && reg_wdata[0];
      clear_counters  <= req_q && reg_we && (addr_q == REG_CONTROL) && reg_wdata[1];
    end
  end

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      reg_ack <= 1'b0;
      scratch <= '0;
    end else begin
      reg_ack <= req_q3;
      if (req_q3 && reg_we && addr_q == REG_SCRATCH) scratch <= reg_wdata;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (req_q3) reg_rdata <= reg_we ? 32'h0 : lane_q | count_q;
  end

endmodule
