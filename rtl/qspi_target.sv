// QSPI target oversampled in the ctrl domain, one register access per transaction.
module qspi_target #(
  parameter int TURNAROUND = 64            // SCK cycles between address or data and status
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  // PINS
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic        io_oe,
  output logic        idle,                  // CS_N seen high

  // ACCESS
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [1:0]  resp_status,
  input  logic [31:0] resp_rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;
  localparam logic [3:0] STATUS_MARK    = 4'hA;

  // Edge numbers within a transaction, counted from 0 at the first SCK rise
  localparam int READ_TA     = 6;
  localparam int WRITE_TA    = 14;
  localparam int READ_STAT   = READ_TA + TURNAROUND;
  localparam int WRITE_STAT  = WRITE_TA + TURNAROUND;
  localparam int LAST_EDGE   = READ_STAT + 9;

  // SYNCHRONIZERS
  // SCK, CS_N and the data pass the same two flops, so the nibble taken at a
  // detected rise is the one that was on the pins when the rise was seen.
  logic [5:0] pins;
  logic       sck_seen;
  logic       cs_seen_n;
  logic [3:0] io_seen;
  logic       sck_last;
  logic       rise;

  sync_bits #(.WIDTH(6), .RESET_VALUE(6'b10_0000)) u_pin_sync (
    .clk(ctrl_clk), .rst(ctrl_rst), .in({qspi_cs_n, qspi_sck, io_in}), .out(pins)
  );

  assign cs_seen_n = pins[5];
  assign sck_seen  = pins[4];
  assign io_seen   = pins[3:0];
  assign rise      = sck_seen & ~sck_last & ~cs_seen_n;

  // TRANSACTION
  logic [7:0]  edge_count;
  logic [7:0]  next_edge;
  logic [7:0]  command;
  logic [15:0] address;
  logic [27:0] data;                    // first seven write nibbles
  logic        is_write;
  logic        known;
  logic [7:0]  access_edge;             // rise that carries the last request nibble
  logic [7:0]  status_edge;             // rise at which the host takes the status mark
  logic        pending;                 // access issued, no response yet
  logic        stale;                   // the pending response belongs to no transaction
  logic        have_resp;
  logic [1:0]  held_status;
  logic [31:0] held_rdata;              // shown only with status OK
  logic        oe_level;
  logic [3:0]  nibble;

  assign is_write    = (command == CMD_WRITE);
  assign known       = (command == CMD_WRITE) || (command == CMD_READ);
  assign access_edge = is_write ? 8'(WRITE_TA - 1) : 8'(READ_TA - 1);
  assign status_edge = is_write ? 8'(WRITE_STAT) : 8'(READ_STAT);
  assign next_edge   = edge_count + 1'b1;

  // OUTPUT NIBBLE
  // Chosen at a rise for the host to take at the next rise. Data nibbles
  // exist only for a read, where offset runs from 2 to 9, so its low three
  // bits select the nibble.
  logic [7:0]  offset;
  logic [2:0]  position;
  logic [31:0] word;

  always_comb begin
    offset   = next_edge - status_edge;
    position = offset[2:0] - 3'd2;
    word     = (have_resp && held_status == 2'd0) ? held_rdata : 32'd0;
    nibble   = 4'h0;
    if (next_edge >= status_edge && next_edge <= 8'(LAST_EDGE)) begin
      if (offset == 8'd0)      nibble = STATUS_MARK;
      else if (offset == 8'd1) nibble = {2'b00, have_resp ? held_status : STATUS_TIMEOUT};
      else if (!is_write)      nibble = word[4*(7 - position) +: 4];
    end
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      sck_last    <= 1'b0;
      edge_count  <= '0;
      command     <= '0;
      address     <= '0;
      data        <= '0;
      pending     <= 1'b0;
      stale       <= 1'b0;
      have_resp   <= 1'b0;
      held_status <= '0;
      held_rdata  <= '0;
      oe_level    <= 1'b0;
      io_out      <= '0;
      req_valid   <= 1'b0;
      req_write   <= 1'b0;
      req_addr    <= '0;
      req_wdata   <= '0;
    end else begin
      sck_last  <= sck_seen;
      req_valid <= 1'b0;

      if (resp_valid) begin
        pending <= 1'b0;
        stale   <= 1'b0;
        if (pending && !stale) begin
          have_resp   <= 1'b1;
          held_status <= resp_status;
          held_rdata  <= resp_rdata;
        end
      end

      if (cs_seen_n) begin
        edge_count <= '0;
        command    <= '0;
        oe_level   <= 1'b0;
        io_out     <= '0;
        have_resp  <= 1'b0;
        if (pending && !resp_valid) stale <= 1'b1;
      end else if (rise) begin
        if (edge_count != 8'hFF) edge_count <= next_edge;

        // Header and write data
        if (edge_count < 8'd2) command <= {command[3:0], io_seen};
        else if (edge_count < 8'd6) address <= {address[11:0], io_seen};
        else if (is_write && edge_count < 8'(WRITE_TA)) data <= {data[23:0], io_seen};

        // Access start, or a refusal for an unknown command or a busy port
        if (edge_count == access_edge) begin
          if (known && !pending) begin
            req_valid <= 1'b1;
            req_write <= is_write;
            req_addr  <= is_write ? address : {address[11:0], io_seen};
            req_wdata <= {data, io_seen};
            pending   <= 1'b1;
          end else begin
            have_resp   <= 1'b1;
            held_status <= STATUS_REFUSED;
          end
        end

        // The status is frozen when its code nibble goes out.
        if (next_edge == status_edge + 8'd1 && !have_resp) begin
          have_resp   <= 1'b1;
          held_status <= STATUS_TIMEOUT;
          if (pending && !resp_valid) stale <= 1'b1;
        end

        if (edge_count == access_edge + 8'd1) oe_level <= 1'b1;
        io_out <= nibble;
      end
    end
  end

  // The raw CS_N releases the pins at once, ahead of the synchronizer.
  assign io_oe = oe_level & ~qspi_cs_n;
  assign idle  = cs_seen_n;

endmodule
