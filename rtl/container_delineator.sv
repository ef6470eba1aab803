// Header check and store-and-forward of the even or odd container slots.
module container_delineator
  import fgotn_pkg::*;
#(
  parameter logic PARITY = 1'b0          // 0 even slots, 1 odd slots
) (
  input  logic        clk,
  input  logic        rst,

  // FRAME WORDS
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_in_slots,     // word of a container slot
  input  logic [3:0]  word_slot,
  input  logic [3:0]  word_pos,          // word inside the slot
  input  logic        word_abort,        // frame lock lost
  input  logic [53:0] frame_wait,        // wait[j] in bits 6j+5..6j
  input  logic        frame_wait_bad,

  // CID LOOKUP
  input  logic [9:0]  cid_entry,         // {valid, service}, cycle after the header

  // CONTAINERS
  output logic        out_valid,
  output logic        out_first,
  output logic [63:0] out_data,
  output logic [8:0]  out_service,
  output logic [31:0] out_ts,
  output logic [5:0]  out_wait,
  output logic        out_wait_bad,

  // HEADER ERRORS
  output logic        err_hec,
  output logic        err_type,
  output logic        err_align,
  output logic        err_cid
);

  // The CRC is affine in the data, so it is computed as two linear halves
  // in the header cycle and completed with the CRC of zero data one cycle
  // later. A single 48-bit tree does not fit one cycle.
  function automatic logic [15:0] hec(input logic [47:0] bytes, input logic [15:0] start);
    logic [15:0] crc;
    crc = start;
    for (int b = 0; b < 6; b++)
      for (int i = 7; i >= 0; i--)
        crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bytes[8*b + i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  // Each half is linear in the data, so every bit is the XOR of the data
  // under a constant mask, which gives balanced XOR trees.
  function automatic logic [767:0] hec_masks();
    logic [767:0] masks;
    logic [15:0]  column;
    masks = '0;
    for (int i = 0; i < 48; i++) begin
      column = hec(48'(1) << i, 16'h0000);
      for (int j = 0; j < 16; j++) masks[48*j + i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [767:0] HEC_MASKS = hec_masks();

  function automatic logic [15:0] hec_linear(input logic [47:0] bytes);
    logic [15:0] crc;
    for (int j = 0; j < 16; j++) crc[j] = ^(bytes & HEC_MASKS[48*j +: 48]);
    return crc;
  endfunction

  // SLOT POSITION
  logic [3:0] slot;
  logic [3:0] word;
  logic       mine;

  assign slot = word_slot;
  assign word = word_pos;
  assign mine = word_valid && word_in_slots && (slot[0] == PARITY);

  // COLLECTION
  logic [63:0] buffer [16];
  logic        collecting;
  logic [3:0]  collect_slot;
  logic [3:0]  next_word;
  logic        complete;

  always_ff @(posedge clk) begin
    if (mine) buffer[word] <= word_data;
  end

  assign complete = collecting && mine && (slot == collect_slot) && (word == next_word)
                    && (word == 4'd15);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      collecting <= 1'b0;
    end else if (word_abort) begin
      collecting <= 1'b0;
    end else if (word_valid) begin
      if (mine && word == 4'd0)
        collecting <= 1'b1;
      else if (collecting && mine && slot == collect_slot && word == next_word)
        collecting <= (word != 4'd15);
      else
        collecting <= 1'b0;
    end
  end

  // The slot and word being collected are read only while collecting.
  always_ff @(posedge clk) begin
    if (!word_abort && word_valid) begin
      if (mine && word == 4'd0) begin
        collect_slot <= slot;
        next_word    <= 4'd1;
      end else if (collecting && mine && slot == collect_slot && word == next_word) begin
        next_word <= next_word + 4'd1;
      end
    end
  end

  // HEADER CHECK
  // The HEC is compared in the cycle after the header, which also takes the
  // slot's wait.
  logic        head_seen;
  logic [63:0] head_word;
  logic [3:0]  head_slot;
  logic [15:0] head_crc_low;
  logic [15:0] head_crc_high;
  localparam logic [15:0] HEC_OF_ZERO = hec(48'd0, 16'hFFFF);
  logic [5:0]  head_wait;
  logic        head_wait_bad;
  logic        head_good;
  logic [8:0]  head_service;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) head_seen <= 1'b0;
    else     head_seen <= mine && (word == 4'd0) && !word_abort;
  end

  always_ff @(posedge clk) begin
    if (mine && word == 4'd0) begin
      head_word <= word_data;
      head_slot <= slot;
      head_crc_low  <= hec_linear({24'd0, word_data[23:0]});
      head_crc_high <= hec_linear({word_data[47:24], 24'd0});
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_good     <= 1'b0;
      err_hec       <= 1'b0;
      err_type      <= 1'b0;
      err_align     <= 1'b0;
      err_cid       <= 1'b0;
    end else begin
      err_hec   <= 1'b0;
      err_type  <= 1'b0;
      err_align <= 1'b0;
      err_cid   <= 1'b0;
      if (head_seen) begin
        head_good     <= 1'b0;
        if ((head_crc_low ^ head_crc_high ^ HEC_OF_ZERO) != head_word[63:48]) err_hec <= 1'b1;
        else if (head_word[15:12] == TYPE_IDLE)    ;
        else if (head_word[15:12] != TYPE_DATA)    err_type  <= 1'b1;
        else if (head_word[18:16] != 3'd0)         err_align <= 1'b1;
        else if (!cid_entry[9])                       err_cid   <= 1'b1;
        else                                       head_good <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_seen) begin
      head_service  <= cid_entry[8:0];
      head_wait     <= frame_wait[6*head_slot +: 6];
      head_wait_bad <= frame_wait_bad;
    end
  end

  // EMISSION
  // A finished slot goes out as 16 back-to-back beats. The next slot of this
  // parity writes word k no earlier than the cycle that reads word k, and the
  // RAM write lands at the end of that cycle, so one buffer is enough.
  logic        emitting;
  logic [3:0]  emit_count;
  logic [63:0] emit_header;
  logic [8:0]  emit_service;
  logic [5:0]  emit_wait;
  logic        emit_wait_bad;

  logic start_emit;

  assign start_emit = complete && head_good && !word_abort;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      emitting <= 1'b0;
    end else if (start_emit) begin
      emitting <= 1'b1;
    end else if (emitting) begin
      emitting   <= (emit_count != 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (start_emit) begin
      emit_count    <= '0;
      emit_header   <= head_word;
      emit_service  <= head_service;
      emit_wait     <= head_wait;
      emit_wait_bad <= head_wait_bad;
    end else if (emitting) begin
      emit_count <= emit_count + 4'd1;
    end
  end

  // The payload outputs are rewritten every cycle and are zero while no
  // container is emitted, so they settle to zero within the reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= emitting;
      out_first <= emitting && (emit_count == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    out_data     <= !emitting ? 64'd0 : (emit_count == 4'd0) ? emit_header : buffer[emit_count];
    out_service  <= emitting ? emit_service : 9'd0;
    out_ts       <= emitting ? emit_header[47:16] : 32'd0;
    out_wait     <= emitting ? emit_wait : 6'd0;
    out_wait_bad <= emitting && emit_wait_bad;
  end

endmodule
