// Wait-word decoding, two slot delineators and their merge into one container stream.
module ingress_delineation
  import fgotn_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,

  // RX WORDS
  input  logic        rxw_valid,
  input  logic [63:0] rxw_data,
  input  logic [7:0]  rxw_index,
  input  logic        rx_locked,

  // CONTAINERS
  output logic        ct_valid,
  output logic        ct_first,
  output logic [63:0] ct_data,
  output logic [8:0]  ct_service,
  output logic [31:0] ct_ts,
  output logic [5:0]  ct_wait,
  output logic        ct_wait_bad,

  // REGISTERS
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,         // bits 12 and up unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  localparam logic [9:0] ADDR_CID_ADDR   = 10'h000;
  localparam logic [9:0] ADDR_CID_DATA   = 10'h001;
  localparam logic [9:0] ADDR_ERRORS_0   = 10'h010;   // HEC, type, alignment, CID of port 0
  localparam logic [9:0] ADDR_ERRORS_1   = 10'h018;   // the same for port 1
  localparam logic [9:0] ADDR_WAIT_CRC   = 10'h020;

  function automatic logic [7:0] serial_wait_crc(input logic [55:0] bytes);
    logic [7:0] crc;
    crc = 8'h00;
    for (int b = 0; b < 7; b++)
      for (int i = 7; i >= 0; i--)
        crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bytes[8*b + i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  // The CRC starts at zero, so it is linear in the data, and each output bit
  // is the XOR of the data under a constant mask. Written this way the XOR
  // trees come out balanced instead of as the serial chain of the bitwise
  // definition, which took 15 LUTs in a row.
  function automatic logic [447:0] wait_crc_masks();
    logic [447:0] masks;
    logic [7:0]   column;
    masks = '0;
    for (int i = 0; i < 56; i++) begin
      column = serial_wait_crc(56'(1) << i);
      for (int j = 0; j < 8; j++) masks[56*j + i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [447:0] WAIT_CRC_MASKS = wait_crc_masks();

  function automatic logic [7:0] wait_crc(input logic [55:0] bytes);
    logic [7:0] crc;
    for (int j = 0; j < 8; j++) crc[j] = ^(bytes & WAIT_CRC_MASKS[56*j +: 56]);
    return crc;
  endfunction

  // INPUT REGISTER
  logic        word_valid;
  logic [63:0] word_data;
  logic [7:0]  word_index;
  logic        word_abort;
  logic        word_in_slots;
  logic [3:0]  word_slot;
  logic [3:0]  word_pos;
  logic [7:0]  rx_offset;

  assign rx_offset = rxw_index - 8'(FIRST_SLOT);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      word_valid <= 1'b0;
      word_abort <= 1'b1;
    end else begin
      word_valid <= rxw_valid && rx_locked;
      word_abort <= !rx_locked;
    end
  end

  always_ff @(posedge core_clk) begin
    word_data     <= rxw_data;
    word_index    <= rxw_index;
    word_in_slots <= (rxw_index >= 8'(FIRST_SLOT)) && (rx_offset < 8'(SLOTS * SLOT_WORDS));
    word_slot     <= rx_offset[7:4];
    word_pos      <= rx_offset[3:0];
  end

  // WAIT WORD
  // The CRC is computed in the cycle after the wait word and compared in the
  // next one. Slots of a frame whose wait word failed its CRC, or was not
  // received after lock was regained mid-frame, are flagged bad and take
  // WAIT_DEFAULT. Only a CRC failure is counted.
  logic        wait_seen;
  logic [7:0]  wait_crc_calc;
  logic [7:0]  wait_crc_sent;
  logic [53:0] wait_word;
  logic [53:0] wait_field;
  logic        wait_good;
  logic [53:0] frame_wait;
  logic        frame_wait_bad;
  logic        wait_error;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      wait_seen  <= 1'b0;
      wait_good  <= 1'b0;
      wait_error <= 1'b0;
    end else begin
      wait_seen  <= word_valid && !word_abort && (word_index == 8'd1);
      wait_error <= 1'b0;
      if (word_abort || (word_valid && word_index == 8'd0)) begin
        wait_good <= 1'b0;
      end else if (wait_seen) begin
        wait_good  <= (wait_crc_calc == wait_crc_sent);
        wait_error <= (wait_crc_calc != wait_crc_sent);
      end
    end
  end

  // The wait word and its check are read only behind wait_seen and
  // wait_good.
  always_ff @(posedge core_clk) begin
    if (word_valid && word_index == 8'd1) begin
      wait_crc_calc <= wait_crc(word_data[55:0]);
      wait_crc_sent <= word_data[63:56];
      wait_word     <= word_data[53:0];
    end
    if (!(word_abort || (word_valid && word_index == 8'd0)) && wait_seen) wait_field <= wait_word;
  end

  assign frame_wait = wait_good ? wait_field : {SLOTS{6'(WAIT_DEFAULT)}};
  assign frame_wait_bad = !wait_good;

  // CID TABLE
  // Port A takes the host write and the CID_DATA read, both at cid_addr.
  // Port B takes the header lookup of either delineator, which is safe because
  // headers of the two parities never share a cycle. A write meeting a read of
  // the same entry is forwarded, because the DP16KD leaves that read undefined.
  logic [11:0] cid_addr;
  logic        cid_we;
  logic [9:0]  cid_wdata;
  logic        cid_read;
  (* no_rw_check *) logic [9:0] cid_table [4096];
  logic [9:0]  host_ram;
  logic [9:0]  head_ram;
  logic        host_bypass;
  logic        head_bypass;
  logic [9:0]  bypass_data;
  logic [9:0]  cid_rdata;
  logic [9:0]  cid_entry;

  always_ff @(posedge core_clk) begin
    if (cid_we) cid_table[cid_addr] <= cid_wdata;
    host_ram <= cid_table[cid_addr];
    head_ram <= cid_table[word_data[11:0]];
  end

  always_ff @(posedge core_clk) begin
    host_bypass <= cid_we;
    head_bypass <= cid_we && (cid_addr == word_data[11:0]);
    bypass_data <= cid_wdata;
  end

  assign cid_rdata = host_bypass ? bypass_data : host_ram;
  assign cid_entry = head_bypass ? bypass_data : head_ram;

  // CID_DATA READ
  // A read still waits one cycle behind an even-slot header although port A
  // is free then. The delay is kept so that CID_DATA is acknowledged three or
  // four cycles after the request, as with a table per delineator.
  logic        even_head;
  logic        read_pending;
  logic        read_issue;
  logic        cid_rvalid;

  assign even_head  = word_valid && word_in_slots && !word_slot[0] && (word_pos == 4'd0);
  assign read_issue = (read_pending || cid_read) && !even_head;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      read_pending <= 1'b0;
      cid_rvalid   <= 1'b0;
    end else begin
      read_pending <= (read_pending || cid_read) && !read_issue;
      cid_rvalid   <= read_issue;
    end
  end

  // DELINEATORS
  // Nets rather than variables, because each is driven by two instances.
  wire [1:0]   d_valid;
  wire [1:0]   d_first;
  wire [127:0] d_data;
  wire [17:0]  d_service;
  wire [63:0]  d_ts;
  wire [11:0]  d_wait;
  wire [1:0]   d_wait_bad;
  wire [1:0]   d_err_hec;
  wire [1:0]   d_err_type;
  wire [1:0]   d_err_align;
  wire [1:0]   d_err_cid;

  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam int P = port;             // Icarus needs a constant for the output selects

    container_delineator #(.PARITY(1'(P))) u_delineator (
      .clk         (core_clk),
      .rst         (core_rst),
      .word_valid  (word_valid),
      .word_data   (word_data),
      .word_in_slots (word_in_slots),
      .word_slot   (word_slot),
      .word_pos    (word_pos),
      .word_abort  (word_abort),
      .frame_wait  (frame_wait),
      .frame_wait_bad (frame_wait_bad),
      .cid_entry   (cid_entry),
      .out_valid   (d_valid[P]),
      .out_first   (d_first[P]),
      .out_data    (d_data[64*P +: 64]),
      .out_service (d_service[9*P +: 9]),
      .out_ts      (d_ts[32*P +: 32]),
      .out_wait    (d_wait[6*P +: 6]),
      .out_wait_bad (d_wait_bad[P]),
      .err_hec     (d_err_hec[P]),
      .err_type    (d_err_type[P]),
      .err_align   (d_err_align[P]),
      .err_cid     (d_err_cid[P])
    );
  end

  // MERGE
  // Slots complete at least 16 words apart and both delineators emit with the
  // same latency, so the two outputs never overlap and slot order is kept.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      ct_valid <= 1'b0;
      ct_first <= 1'b0;
    end else begin
      ct_valid <= |d_valid;
      ct_first <= |d_first;
    end
  end

  always_ff @(posedge core_clk) begin
    ct_data     <= d_data[63:0]    | d_data[127:64];
    ct_service  <= d_service[8:0]  | d_service[17:9];
    ct_ts       <= d_ts[31:0]      | d_ts[63:32];
    ct_wait     <= d_wait[5:0]     | d_wait[11:6];
    ct_wait_bad <= |d_wait_bad;
  end

  // ERROR COUNTERS
  logic [31:0] count_hec   [2];
  logic [31:0] count_type  [2];
  logic [31:0] count_align [2];
  logic [31:0] count_cid   [2];
  logic [31:0] count_wait;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int p = 0; p < 2; p++) begin
        count_hec[p]   <= '0;
        count_type[p]  <= '0;
        count_align[p] <= '0;
        count_cid[p]   <= '0;
      end
      count_wait <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (d_err_hec[p])   count_hec[p]   <= count_hec[p] + 32'd1;
        if (d_err_type[p])  count_type[p]  <= count_type[p] + 32'd1;
        if (d_err_align[p]) count_align[p] <= count_align[p] + 32'd1;
        if (d_err_cid[p])   count_cid[p]   <= count_cid[p] + 32'd1;
      end
      if (wait_error) count_wait <= count_wait + 32'd1;
    end
  end

  // REGISTER PORT
  // A CID_DATA read is acknowledged three or four cycles after the request.
  // Every other access is acknowledged in the cycle after it. The write data
  // and the read value are read only with cid_we and reg_ack.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      cid_addr <= '0;
      cid_we   <= 1'b0;
      cid_read <= 1'b0;
      reg_ack  <= 1'b0;
    end else begin
      cid_we   <= 1'b0;
      cid_read <= 1'b0;
      reg_ack  <= 1'b0;
      if (cid_we) cid_addr <= cid_addr + 12'd1;

      if (reg_req && reg_we) begin
        reg_ack <= 1'b1;
        if (reg_addr == ADDR_CID_ADDR) cid_addr <= reg_wdata[11:0];
        if (reg_addr == ADDR_CID_DATA) cid_we <= 1'b1;
      end else if (reg_req) begin
        if (reg_addr == ADDR_CID_DATA) cid_read <= 1'b1;
        else                           reg_ack  <= 1'b1;
      end

      if (cid_rvalid) reg_ack <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_req && reg_we && reg_addr == ADDR_CID_DATA) cid_wdata <= reg_wdata[9:0];

    if (reg_req && !reg_we && reg_addr != ADDR_CID_DATA) begin
      case (reg_addr)
        ADDR_CID_ADDR:     reg_rdata <= {20'd0, cid_addr};
        ADDR_ERRORS_0:     reg_rdata <= count_hec[0];
        ADDR_ERRORS_0 + 1: reg_rdata <= count_type[0];
        ADDR_ERRORS_0 + 2: reg_rdata <= count_align[0];
        ADDR_ERRORS_0 + 3: reg_rdata <= count_cid[0];
        ADDR_ERRORS_1:     reg_rdata <= count_hec[1];
        ADDR_ERRORS_1 + 1: reg_rdata <= count_type[1];
        ADDR_ERRORS_1 + 2: reg_rdata <= count_align[1];
        ADDR_ERRORS_1 + 3: reg_rdata <= count_cid[1];
        ADDR_WAIT_CRC:     reg_rdata <= count_wait;
        default:           reg_rdata <= '0;
      endcase
    end
    if (cid_rvalid) reg_rdata <= {22'd0, cid_rdata};
  end

endmodule
