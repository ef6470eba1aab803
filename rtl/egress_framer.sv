// Egress frame assembly from the four mapper regions, and the core-to-tx word FIFO.
module egress_framer #(
  parameter int TX_LAG = 32,             // tx_sclk cycles from tx_frame_start to word 0
  parameter int FIFO_DEPTH_LOG2 = 5
) (
  input  logic         core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst,         // also clears the counters synchronously
  /* verilator lint_on SYNCASYNCNET */
  output logic         read_rst_root,    // core_rst, held off until the frame in flight has left
  output logic         read_rst_req,     // its asynchronous request, for the leaves in the mappers' groups
  input  logic         core_tick,
  input  logic [15:0]  core_frame,

  output logic [31:0]  fr_addr,          // mapper g in bits 8g+7..8g
  output logic [3:0]   fr_buf,
  input  logic [255:0] fr_data,
  output logic [27:0]  desc_index,
  input  logic [63:0]  desc_data,
  input  logic [27:0]  bsum,             // mapper g in bits 7g+6..7g
  input  logic         store_ready,

  input  logic         cmd_c_valid,
  input  logic [1:0]   cmd_c_op,
  // verilator lint_off UNUSEDSIGNAL
  // Only share commands reach the framer, and they use the group and the word count.
  input  logic [8:0]   cmd_c_service,
  input  logic [31:0]  cmd_c_fnom,
  input  logic [2:0]   cmd_c_profile,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]  cmd_c_frame,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         tx_frame_start,
  input  logic [15:0]  tx_frame,
  output logic [63:0]  txw_data,
  output logic         txw_start
);

  import fgotn_pkg::*;

  localparam logic [63:0] MARKERS = 64'hF7F6_F5F4_F3F2_F1F0;
  localparam logic [63:0] IDLE_JC = 64'h5555_5555_5555_5555;   // code 1 for every service
  localparam int QUEUE_LOG2 = 3;
  localparam int QUEUE_DEPTH = 1 << QUEUE_LOG2;
  localparam logic [7:0] SHARE_DEFAULT = 8'(PAYLOAD_WORDS / GROUPS);
  localparam int JC_FIRST_WORD = 2;
  localparam int TAIL_CYCLES = 64;       // core cycles for tx to empty the FIFO after its last write

  typedef enum logic [2:0] {
    K_MARKER  = 3'd0,
    K_HEADER  = 3'd1,
    K_JC      = 3'd2,
    K_PAYLOAD = 3'd3,
    K_IDLE    = 3'd4
  } kind_t;

  // FRAME CONTROL
  logic [15:0] frame;
  logic        building;
  logic [7:0]  issue_word;
  logic        abort;
  logic        tx_down;
  logic        read_rst;

  assign abort = core_tick && building;

  // A tx reset flushes the FIFO on both sides, so the rest of the frame
  // that it kept off the lanes and every word still queued here are dropped
  // as well. Otherwise they would reach tx after the reset and push the first
  // frame behind its start.
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_tx_down (
    .clk(core_clk), .rst(tx_rst | read_rst), .in(1'b0), .out(tx_down)
  );

  // FRAME VALIDITY
  // Frame n is packed during core frame n-1, so it carries mapper data only
  // when the store has been ready since the tick that started core frame
  // n-1.
  logic ready_since_tick;
  logic frame_valid;

  always_ff @(posedge core_clk or posedge read_rst) begin
    if (read_rst) begin
      ready_since_tick <= 1'b0;
      frame_valid      <= 1'b0;
    end else begin
      if (core_tick) begin
        ready_since_tick <= store_ready;
        frame_valid      <= ready_since_tick && store_ready;
      end else if (!store_ready) begin
        ready_since_tick <= 1'b0;
      end
    end
  end

  // SHARES
  // The share table is service configuration, so it has a power-up value
  // and no reset, and a core reset leaves shares and pending changes alone.
  // Commands are refused upstream while the core is in reset, and the
  // command port is closed then as well.
  logic [7:0]  share [GROUPS];
  logic [3:0]  pending;
  logic [7:0]  pending_share [GROUPS];
  logic [15:0] pending_frame [GROUPS];
  logic        share_command;
  logic        late_command;

  initial begin
    pending = '0;
    for (int g = 0; g < GROUPS; g++) begin
      share[g]         = SHARE_DEFAULT;
      pending_share[g] = '0;
      pending_frame[g] = '0;
    end
  end

  assign share_command = cmd_c_valid && (cmd_c_op == CMD_SHARE) && !core_rst;
  assign late_command  = share_command && ($signed(cmd_c_frame - core_frame) <= 16'sd0);

  // A share command for the share in force changes nothing, which is what
  // the cancel of a share is, so it leaves no change pending.
  logic [GROUPS-1:0] share_apply;
  logic [7:0]        share_after [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      share_apply[g] = core_tick && pending[g] && ($signed(core_frame - pending_frame[g]) >= 16'sd0);
      share_after[g] = share_apply[g] ? pending_share[g] : share[g];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (share_apply[g]) begin
        share[g]   <= pending_share[g];
        pending[g] <= 1'b0;
      end
      if (share_command && cmd_c_service[1:0] == 2'(g)) begin
        pending[g]       <= cmd_c_fnom[7:0] != share_after[g];
        pending_share[g] <= cmd_c_fnom[7:0];
        pending_frame[g] <= cmd_c_frame;
      end
    end
  end

  // SEGMENT BOUNDS
  // Bounds are kept in frame word numbers, so the issue logic compares and
  // subtracts the word counter directly. Segment g covers the words below
  // segment_last[g] that no earlier segment covers, and its region word is
  // the frame word minus segment_base[g]. The running sum takes one
  // register per group, so new shares settle four cycles after the tick,
  // long before the first payload word.
  logic [9:0] segment_last [GROUPS];
  logic [9:0] segment_base [GROUPS];

  always_ff @(posedge core_clk) begin
    segment_last[0] <= 10'(PAYLOAD_FIRST_WORD) + {2'b0, share[0]};
    segment_base[0] <= 10'(PAYLOAD_FIRST_WORD) - 10'd4;
    for (int g = 1; g < GROUPS; g++) begin
      segment_last[g] <= segment_last[g-1] + {2'b0, share[g]};
      segment_base[g] <= segment_last[g-1] - 10'd4;
    end
  end

  // WORD SOURCE
  kind_t      issue_kind;
  logic [1:0] issue_group;
  logic [7:0] issue_addr;
  logic [3:0] in_segment;
  logic [7:0] region_word [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      in_segment[g]  = {2'b0, issue_word} < segment_last[g];
      region_word[g] = 8'({2'b0, issue_word} - segment_base[g]);
    end
  end

  always_comb begin
    logic [3:0] jc;
    jc          = 4'(issue_word - 8'(JC_FIRST_WORD));
    issue_kind  = K_IDLE;
    issue_group = 2'd0;
    issue_addr  = 8'd0;
    if (issue_word == 8'd0) begin
      issue_kind = K_MARKER;
    end else if (issue_word == 8'd1) begin
      issue_kind = K_HEADER;
    end else if (issue_word < 8'(PAYLOAD_FIRST_WORD)) begin
      issue_kind  = K_JC;
      issue_group = jc[3:2];
      issue_addr  = {6'd0, jc[1:0]};
    end else begin
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (in_segment[g]) begin
          issue_kind  = K_PAYLOAD;
          issue_group = 2'(g);
          issue_addr  = region_word[g];
        end
      end
    end
  end

  // ISSUE
  // Words are issued only while the queue behind the pipeline has room for
  // every word in flight, because mapper reads cannot be stalled.
  logic [2:0]  stage_valid;
  kind_t       stage_kind [3];
  logic [1:0]  stage_group [3];
  logic [3:0]  queue_count;
  logic [1:0]  in_flight;
  logic        issue;
  logic [31:0] frames_built;
  logic [31:0] frames_aborted;
  logic [31:0] late_commands;
  logic [31:0] idle_frames;
  logic [31:0] underruns;
  logic        idle_frame_core;
  logic        underrun_core;
  logic        clear_counters;

  assign in_flight = 2'(stage_valid[0]) + 2'(stage_valid[1]) + 2'(stage_valid[2]);
  assign issue = building && !core_tick &&
                 ({2'b0, queue_count} + {4'b0, in_flight} < 6'(QUEUE_DEPTH));

  always_ff @(posedge core_clk or posedge read_rst) begin
    if (read_rst) begin
      frame       <= '0;
      building    <= 1'b0;
      stage_valid <= '0;
    end else begin
      if (tx_down) begin
        building <= 1'b0;
      end else if (core_tick) begin
        frame    <= core_frame;
        building <= 1'b1;
      end else if (issue) begin
        if (issue_word == 8'(FRAME_WORDS - 1)) building <= 1'b0;
      end

      stage_valid <= {stage_valid[1:0], issue} & {3{!abort && !tx_down}};
    end
  end

  // The word counter, the read address and the stage contents are read
  // only while building or behind stage_valid.
  always_ff @(posedge core_clk) begin
    if (!tx_down && core_tick) issue_word <= '0;
    else if (!tx_down && issue) issue_word <= issue_word + 8'd1;

    stage_kind[0]  <= issue_kind;
    stage_group[0] <= issue_group;
    for (int s = 1; s < 3; s++) begin
      stage_kind[s]  <= stage_kind[s-1];
      stage_group[s] <= stage_group[s-1];
    end
    if (issue) fr_addr <= {4{issue_addr}};
  end

  // READ RESET
  // The frame in flight when a core reset comes was packed before it, so it
  // is sent whole. The read side (issue, header, queue, the core side of the
  // FIFO and the mappers' region reads) takes read_rst, which waits until
  // the last word has been written to the FIFO and tx has had the time to
  // take it out. This is safe because nothing writes the region being read
  // meanwhile (the mapper backs are held, and they pack the other buffer)
  // and no frame starts (the tick is held with the core reset). A tx reset,
  // which also comes with any loss of PLL A, asserts it at once, and a core
  // reset that ends within the drain still leaves a read reset behind it.
  // The drain flags are cleared synchronously through read_seen, so no
  // reset feeds back into its own request.
  logic       read_pending;
  logic       read_seen;
  logic       read_busy;
  logic [6:0] tail_count;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)       read_pending <= 1'b1;
    else if (read_seen) read_pending <= 1'b0;
  end

  always_ff @(posedge core_clk or posedge read_rst) begin
    if (read_rst) read_seen <= 1'b1;
    else          read_seen <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (read_seen) begin
      tail_count <= '0;
      read_busy  <= 1'b0;
    end else begin
      if (building || stage_valid != '0 || queue_count != '0) tail_count <= 7'(TAIL_CYCLES);
      else if (tail_count != '0)                              tail_count <= tail_count - 7'd1;
      read_busy <= building || stage_valid != '0 || queue_count != '0 || tail_count != '0;
    end
  end

  // The framer's own read side takes a leaf of the same depth as the
  // leaves of the four groups, so all of them release in the same cycle.
  assign read_rst_req = read_pending & (~read_busy | tx_rst);

  reset_sync #(.STAGES(2)) u_read_rst (.clk(core_clk), .rst_in(read_rst_req), .rst_out(read_rst_root));
  reset_leaf u_read_leaf (.clk(core_clk), .rst_in(read_rst_req), .root(read_rst_root), .rst_out(read_rst));

  // COUNTERS
  // The core reset clears the counters synchronously, together with the
  // register clear, so both take the flip-flops' reset input and not a LUT
  // behind each adder. core_clk runs while core_rst is asserted.
  always_ff @(posedge core_clk) begin
    if (core_rst || clear_counters) begin
      frames_built   <= '0;
      frames_aborted <= '0;
      late_commands  <= '0;
      idle_frames    <= '0;
      underruns      <= '0;
    end else begin
      if (issue && issue_word == 8'(FRAME_WORDS - 1)) frames_built <= frames_built + 1'b1;
      if (abort)           frames_aborted <= frames_aborted + 1'b1;
      if (late_command)    late_commands <= late_commands + 1'b1;
      if (idle_frame_core && !tx_down) idle_frames <= idle_frames + 1'b1;
      if (underrun_core && !tx_down)   underruns <= underruns + 1'b1;
    end
  end

  assign fr_buf     = {4{frame[0]}};
  assign desc_index = {4{frame[6:0]}};

  // HEADER
  // The header fields are registered every cycle and the CRC is taken over
  // the registered fields. The tick moves fr_buf and desc_index a cycle
  // later, and bsum may follow fr_buf two cycles late, like fr_data. The
  // share channel then settles four cycles after the tick and the CRC five,
  // which is the earliest cycle in which word 1 leaves the last stage.
  localparam logic [15:0] NOT_VALID = 16'h8000;

  logic [1:0]  header_group;
  logic [15:0] announce_distance [4];    // n0 - frame - 1
  logic        announce;
  logic [15:0] share_channel;
  logic [15:0] descriptor;
  logic [15:0] header_crc;
  logic [15:0] header_crc_next;
  logic [15:0] channel_sent;
  logic [15:0] descriptor_sent;
  logic [6:0]  group_bsum;

  // A change is announced while 1 <= n0 - frame <= MULTIFRAME, which is
  // (n0 + ~frame) below MULTIFRAME. Each group's test is formed before the
  // select, so the path from the frame holds one adder and a zero test.
  logic [3:0] group_announce;

  if (MULTIFRAME != 512) begin : g_multiframe_check
    $error("egress_framer tests the announce window on bits 15 to 9");
  end

  for (genvar g = 0; g < 4; g++) begin : g_announce
    assign announce_distance[g] = pending_frame[g] + ~frame;
    assign group_announce[g]    = pending[g] && announce_distance[g][15:9] == '0;
  end

  assign header_group = frame[1:0];
  assign announce     = group_announce[header_group];
  assign group_bsum   = bsum[7*header_group +: 7];

  always_ff @(posedge core_clk) begin
    if (!frame_valid)  share_channel <= 16'h0000;
    else if (announce) share_channel <= {1'b1, group_bsum, pending_share[header_group]};
    else               share_channel <= {1'b0, group_bsum, share[header_group]};
    descriptor      <= frame_valid ? desc_data[16*frame[8:7] +: 16] : NOT_VALID;
    header_crc      <= header_crc_next;
    channel_sent    <= share_channel;
    descriptor_sent <= descriptor;
  end

  tx_header_crc u_crc (.header({share_channel, descriptor, frame}), .crc(header_crc_next));

  // ASSEMBLY AND QUEUE
  logic [66:0] queue [QUEUE_DEPTH];
  logic [QUEUE_LOG2-1:0] queue_write;
  logic [QUEUE_LOG2-1:0] queue_read;
  logic [63:0] stage_word;
  logic        fifo_ready;
  logic        queue_pop;

  always_comb begin
    case (stage_kind[2])
      K_MARKER:  stage_word = MARKERS;
      K_HEADER:  stage_word = {header_crc, channel_sent, descriptor_sent, frame};
      K_JC:      stage_word = frame_valid ? fr_data[64*stage_group[2] +: 64] : IDLE_JC;
      K_PAYLOAD: stage_word = frame_valid ? fr_data[64*stage_group[2] +: 64] : 64'h0;
      default:   stage_word = 64'h0;
    endcase
  end

  assign queue_pop = (queue_count != 4'd0) && fifo_ready;

  always_ff @(posedge core_clk) begin
    if (stage_valid[2]) queue[queue_write] <= {stage_kind[2] == K_MARKER, frame[1:0], stage_word};
  end

  always_ff @(posedge core_clk or posedge read_rst) begin
    if (read_rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else if (tx_down) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (stage_valid[2]) queue_write <= queue_write + 1'b1;
      if (queue_pop)      queue_read  <= queue_read + 1'b1;
      queue_count <= queue_count + 4'(stage_valid[2]) - 4'(queue_pop);
    end
  end

  // TX CROSSING
  logic        tx_valid;
  logic        tx_ready;
  logic [66:0] tx_data;
  logic        core_running;

  // The variant with the next pointers registered keeps the pointer adder
  // out of the empty flag's loop, which limited tx_sclk. Its read data comes
  // from a flop, so the memory read and its bank select stay out of the
  // pacer's head logic.
  async_fifo_ahead #(.WIDTH(67), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .READ_REGISTER(1'b1)) u_fifo (
    .wr_clk(core_clk), .wr_rst(read_rst),
    .wr_valid(queue_count != 4'd0), .wr_ready(fifo_ready), .wr_data(queue[queue_read]),
    .rd_clk(tx_clk), .rd_rst(tx_rst),
    .rd_valid(tx_valid), .rd_ready(tx_ready), .rd_data(tx_data)
  );

  sync_bits #(.WIDTH(1)) u_core_running (
    .clk(tx_clk), .rst(tx_rst | read_rst), .in(1'b1), .out(core_running)
  );

  logic idle_frame_tx;
  logic underrun_tx;
  // verilator lint_off UNUSEDSIGNAL
  // The event crossings carry no data.
  logic idle_frame_data;
  logic underrun_data;
  // verilator lint_on UNUSEDSIGNAL

  tx_frame_pacer #(.TX_LAG(TX_LAG)) u_pacer (
    .tx_clk(tx_clk), .tx_rst(tx_rst),
    .tx_frame_start(tx_frame_start), .tx_frame(tx_frame), .core_running(core_running),
    .fifo_valid(tx_valid), .fifo_ready(tx_ready), .fifo_data(tx_data),
    .txw_start(txw_start), .txw_data(txw_data),
    .idle_frame(idle_frame_tx), .underrun(underrun_tx)
  );

  // Both events come at most once per frame, so they cross as pulses and
  // are counted here. A tx reset clears the source toggles, which the core
  // side would take as one more event, so nothing is counted while tx_down
  // is high.
  pulse_sync #(.WIDTH(1)) u_idle_sync (
    .src_clk(tx_clk), .src_rst(tx_rst), .src_pulse(idle_frame_tx), .src_data(1'b0),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(idle_frame_core), .dst_data(idle_frame_data)
  );

  pulse_sync #(.WIDTH(1)) u_underrun_sync (
    .src_clk(tx_clk), .src_rst(tx_rst), .src_pulse(underrun_tx), .src_data(1'b0),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(underrun_core), .dst_data(underrun_data)
  );

  // REGISTERS
  localparam logic [9:0] REG_FRAME   = 10'h000;
  localparam logic [9:0] REG_SHARES  = 10'h001;
  localparam logic [9:0] REG_PENDING = 10'h002;
  localparam logic [9:0] REG_NEXT0   = 10'h004;
  localparam logic [9:0] REG_BUILT   = 10'h008;
  localparam logic [9:0] REG_ABORTED = 10'h009;
  localparam logic [9:0] REG_LATE    = 10'h00A;
  localparam logic [9:0] REG_IDLE    = 10'h00B;
  localparam logic [9:0] REG_UNDER   = 10'h00C;
  localparam logic [9:0] REG_CONTROL = 10'h010;
  localparam logic [9:0] REG_SCRATCH = 10'h011;

  logic [31:0] scratch;
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0;
    case (reg_addr)
      REG_FRAME:   read_value = {14'b0, frame_valid, building, frame};
      REG_SHARES:  read_value = {share[3], share[2], share[1], share[0]};
      REG_PENDING: read_value = {28'b0, pending};
      REG_BUILT:   read_value = frames_built;
      REG_ABORTED: read_value = frames_aborted;
      REG_LATE:    read_value = late_commands;
      REG_IDLE:    read_value = idle_frames;
      REG_UNDER:   read_value = underruns;
      REG_SCRATCH: read_value = scratch;
      default: begin
        if (reg_addr[9:2] == REG_NEXT0[9:2])
          read_value = {pending_frame[reg_addr[1:0]], 8'b0, pending_share[reg_addr[1:0]]};
      end
    endcase
  end

  assign clear_counters = reg_req && reg_we && (reg_addr == REG_CONTROL) && reg_wdata[1];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      reg_ack <= 1'b0;
      scratch <= '0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req && reg_we && reg_addr == REG_SCRATCH) scratch <= reg_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_req) reg_rdata <= reg_we ? 32'h0 : read_value;
  end

endmodule
