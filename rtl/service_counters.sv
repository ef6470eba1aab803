// Per-service event counters, one read-modify-write pipeline per event input.
module service_counters
  import fgotn_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,

  // EVENTS, inputs 0 to 3 from the timestampers, 4 to 7 from the mappers
  input  logic [7:0]  cnt_valid,
  // The group bits of a service are implied by the input.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0] cnt_service,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0] cnt_id,
  input  logic [63:0] cnt_amount,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,             // only the select fields are written
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  localparam int INPUTS    = 8;
  localparam int FIFO_LOG2 = 5;

  localparam logic [9:0] A_SELECT  = 10'h000;
  localparam logic [9:0] A_DATA    = 10'h001;
  localparam logic [9:0] A_STATUS  = 10'h002;
  localparam logic [9:0] A_IGNORED = 10'h003;

  // Each timestamper input owns the partial counts of its group's 128
  // services at {id, index}. A mapper input only counts replaced bytes, so it
  // owns one counter per service and takes any other id as ignored. A count
  // is the sum of the timestamper's and the mapper's partials, modulo 2^32.
  localparam logic [2:0] ID_REPLACED = 3'd5;

  // HOST READ REQUEST
  logic [8:0]        read_service;
  logic [2:0]        read_id;
  logic [INPUTS-1:0] read_wanted;           // partial still to be issued
  logic [INPUTS-1:0] read_left;             // partial not yet landed
  logic [INPUTS-1:0] read_issue;
  logic [INPUTS-1:0] read_done;
  logic [32*INPUTS-1:0] read_value;
  logic [31:0]       partial_ts;
  logic [31:0]       partial_map;
  logic [31:0]       count_value;
  logic              read_busy;
  logic [31:0]       ignored;
  logic [INPUTS-1:0] ignore_event;

  for (genvar k = 0; k < INPUTS; k++) begin : g_input
    localparam bit MAPPER = (k >= 4);

    // FIFO
    logic [17:0]        fifo_mem [1 << FIFO_LOG2];
    logic [FIFO_LOG2:0] wr_ptr;
    logic [FIFO_LOG2:0] rd_ptr;
    logic [FIFO_LOG2:0] fifo_count;
    localparam logic [FIFO_LOG2:0] FIFO_FULL = 1 << FIFO_LOG2;
    logic               fifo_empty;
    logic               fifo_full;
    logic               fifo_pop;
    logic [17:0]        fifo_head;
    logic               event_in;

    logic id_taken;
    assign id_taken   = MAPPER ? cnt_id[3*k +: 3] == ID_REPLACED : cnt_id[3*k +: 3] != 3'd7;
    assign event_in   = cnt_valid[k] && id_taken;
    assign fifo_count = wr_ptr - rd_ptr;
    assign fifo_head  = fifo_mem[rd_ptr[FIFO_LOG2-1:0]];
    assign ignore_event[k] = cnt_valid[k] && !id_taken;

    always_ff @(posedge core_clk) begin
      if (event_in)
        fifo_mem[wr_ptr[FIFO_LOG2-1:0]] <= {cnt_id[3*k +: 3], cnt_service[9*k +: 7], cnt_amount[8*k +: 8]};
    end

    // SLOT
    // The pipeline retires one entry per cycle. A host read takes the next
    // slot ahead of the queued events, and the event it displaces waits in
    // the FIFO until the input's next idle cycle. Only a full FIFO holds the
    // read back, after 31 reads that use this input without an idle cycle
    // between. Both RAM ports carry an event in every busy cycle, so only a
    // second copy of the counters could take the read out of the event slots.
    assign read_issue[k] = read_wanted[k] && !fifo_full;
    assign fifo_pop      = !fifo_empty && !read_issue[k];

    // The full and empty flags are registers, because the read issue drives
    // the counter RAM's address across the die.
    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        wr_ptr     <= '0;
        rd_ptr     <= '0;
        fifo_empty <= 1'b1;
        fifo_full  <= 1'b0;
      end else begin
        if (event_in) wr_ptr <= wr_ptr + 1'b1;
        if (fifo_pop) rd_ptr <= rd_ptr + 1'b1;
        if (event_in && !fifo_pop) begin
          fifo_empty <= 1'b0;
          fifo_full  <= fifo_count == FIFO_FULL - 1'b1;
        end else if (fifo_pop && !event_in) begin
          fifo_full  <= 1'b0;
          fifo_empty <= fifo_count == (FIFO_LOG2 + 1)'(1);
        end
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge core_clk) begin
      if (!core_rst && (fifo_empty != (fifo_count == '0) || fifo_full != (fifo_count == FIFO_FULL)))
        $error("service_counters input %0d: queue flags disagree with the pointers", k);
    end
`endif

    // READ-MODIFY-WRITE
    // Read at stage 1, register at stage 2, add and write at the end of
    // stage 2. The two updates still in flight are forwarded, newest first.
    // That also covers a read that meets a write of the same entry, so
    // synthesis is told to add no collision logic.
    localparam int DEPTH = MAPPER ? 128 : 1024;

    (* no_rw_check *) logic [31:0] counter_mem [DEPTH];
    logic [31:0] ram_q;
    logic [31:0] ram_q2;
    logic [9:0]  issue_addr;
    logic        s1_valid, s2_valid;         // entry in the stage
    logic        s1_read,  s2_read;          // host read, no write
    logic [9:0]  s1_addr,  s2_addr;
    logic [7:0]  s1_amount, s2_amount;
    logic        s2_near,  s2_far;           // forward from w1 or w2
    logic        w1_valid;
    logic [9:0]  w1_addr;
    logic [31:0] w1_value, w2_value;
    logic [31:0] base;
    logic [31:0] sum;

    initial begin
      for (int i = 0; i < DEPTH; i++) counter_mem[i] = '0;
    end

    assign issue_addr = read_issue[k] ? (MAPPER ? {3'd0, read_service[6:0]} : {read_id, read_service[6:0]})
                                      : (MAPPER ? {3'd0, fifo_head[14:8]} : fifo_head[17:8]);
    assign base = s2_near ? w1_value : s2_far ? w2_value : ram_q2;
    assign sum  = base + 32'(s2_amount);

    always_ff @(posedge core_clk) begin
      ram_q  <= counter_mem[issue_addr[$clog2(DEPTH)-1:0]];
      ram_q2 <= ram_q;
      if (s2_valid && !s2_read) counter_mem[s2_addr[$clog2(DEPTH)-1:0]] <= sum;
    end

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        s1_valid     <= 1'b0;
        s1_read      <= 1'b0;
        s2_valid     <= 1'b0;
        s2_read      <= 1'b0;
        w1_valid     <= 1'b0;
        read_done[k] <= 1'b0;
      end else begin
        s1_valid     <= fifo_pop || read_issue[k];
        s1_read      <= read_issue[k];
        s2_valid     <= s1_valid;
        s2_read      <= s1_read;
        w1_valid     <= s2_valid && !s2_read;
        read_done[k] <= s2_valid && s2_read;
      end
    end

    always_ff @(posedge core_clk) begin
      s1_addr   <= issue_addr;
      s1_amount <= read_issue[k] ? 8'd0 : fifo_head[7:0];

      s2_addr   <= s1_addr;
      s2_amount <= s1_amount;
      s2_near   <= s2_valid && !s2_read && s2_addr == s1_addr;
      s2_far    <= w1_valid && w1_addr == s1_addr;

      w1_addr  <= s2_addr;
      w1_value <= sum;
      w2_value <= w1_value;
    end

    // Every partial is cleared when a read starts, and only the inputs that
    // the read uses load theirs, so the result is an OR of the partials.
    always_ff @(posedge core_clk) begin
      if (reg_req && reg_we && reg_addr == A_SELECT && !read_busy) read_value[32*k +: 32] <= '0;
      else if (s2_valid && s2_read)                             read_value[32*k +: 32] <= base;
    end
  end

  // READ RESULT
  assign read_busy   = |read_left;

  // A mapper input holds only replaced bytes, so a read of any other id
  // leaves its slots to the mapper's events. The mask is formed in the
  // clocked block, because a continuous assignment of it from reg_wdata read
  // stale under Verilator in the host unit bench.
  function automatic logic [INPUTS-1:0] inputs_used(input logic [2:0] id, input logic [1:0] group);
    return {3'd0, id == ID_REPLACED, 3'd0, 1'b1} << group;
  endfunction

  always_comb begin
    partial_ts  = '0;
    partial_map = '0;
    for (int g = 0; g < GROUPS; g++) begin
      partial_ts  |= read_value[32*g +: 32];
      partial_map |= read_value[32*(GROUPS + g) +: 32];
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      read_service <= '0;
      read_id      <= '0;
      read_wanted  <= '0;
      read_left    <= '0;
      count_value  <= '0;
      ignored      <= '0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      read_wanted <= read_wanted & ~read_issue;
      ignored <= ignored + 32'($countones(ignore_event));

      read_left <= read_left & ~read_done;
      if (read_busy && (read_left & ~read_done) == '0) count_value <= partial_ts + partial_map;

      reg_ack <= reg_req;
      if (reg_req) begin
        reg_rdata <= '0;
        if (reg_we && reg_addr == A_SELECT && !read_busy) begin
          read_service <= reg_wdata[8:0];
          read_id      <= reg_wdata[18:16];
          read_wanted  <= inputs_used(reg_wdata[18:16], reg_wdata[8:7]);
          read_left    <= inputs_used(reg_wdata[18:16], reg_wdata[8:7]);
        end
        case (reg_addr)
          A_SELECT:  reg_rdata <= {13'd0, read_id, 7'd0, read_service};
          A_DATA:    reg_rdata <= count_value;
          A_STATUS:  reg_rdata <= {31'd0, read_busy};
          A_IGNORED: reg_rdata <= ignored;
          default:   reg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
