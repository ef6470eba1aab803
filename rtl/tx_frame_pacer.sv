// Egress word pacing in the tx domain, with idle frames when the core side has no frame ready.
module tx_frame_pacer #(
  parameter int TX_LAG = 32          // tx_sclk cycles from tx_frame_start to word 0
) (
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        tx_frame_start,
  input  logic [15:0] tx_frame,      // number of the frame that starts, valid with tx_frame_start
  input  logic        core_running,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [66:0] fifo_data,     // {start, frame tag, word}

  output logic        txw_start,
  output logic [63:0] txw_data,
  output logic        idle_frame,    // pulse, a frame starts as an idle frame
  output logic        underrun       // pulse, a frame could not be sent as built
);

  import fgotn_pkg::*;

  localparam logic [63:0] MARKERS = 64'hF7F6_F5F4_F3F2_F1F0;
  localparam logic [63:0] IDLE_JC = 64'h5555_5555_5555_5555;

  typedef enum logic [1:0] {
    SEND = 2'd0,
    IDLE = 2'd1,
    DRY  = 2'd2
  } mode_t;

  typedef enum logic [1:0] {
    W_MARKER = 2'd0,
    W_HEADER = 2'd1,
    W_JC     = 2'd2,
    W_ZERO   = 2'd3
  } word_t;

  // FRAME START DELAY
  logic [5:0]  lag_count;
  logic        lag_run;
  logic [15:0] next_frame;
  logic        word_start;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      lag_run    <= 1'b0;
      word_start <= 1'b0;
    end else begin
      word_start <= lag_run && (lag_count == 6'd0);
      if (tx_frame_start)                  lag_run <= 1'b1;
      else if (lag_run && lag_count == 6'd0) lag_run <= 1'b0;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_frame_start) begin
      lag_count  <= 6'(TX_LAG - 3);
      next_frame <= tx_frame;
    end else if (lag_run) begin
      lag_count <= lag_count - 6'd1;
    end
  end

  // WORD SLOTS
  // Each word has two cycles and leaves on the first. The position of the
  // next cycle is decoded a cycle ahead, so the current cycle only chooses
  // between that decode and the frame start. Word 0 is always sent on the
  // word_start cycle itself.
  // Before the first frame after a reset no slot frame is known, so the
  // start that may wait at the head is taken from the first tx_frame_start.
  // Without it the first frame after a tx reset would be dropped as stale.
  logic        running;
  logic [8:0]  position;
  logic        pos_first;
  word_t       pos_kind;
  logic [15:0] slot_frame;
  logic [1:0]  slot_tag_next;
  logic        slot_first;
  word_t       slot_kind;
  logic [15:0] cur_frame;

  assign slot_first = word_start || (running && pos_first);
  assign cur_frame  = word_start ? next_frame : slot_frame;

  always_comb begin
    if (word_start) slot_kind = W_MARKER;
    else            slot_kind = pos_kind;
  end

  // The slot position and its decode are read only while running, and the
  // first word_start rewrites them.
  //
  // pos_kind is the kind of the slot at position, decoded from three flags
  // that describe position and are formed with it, so the flop of pos_kind
  // has one LUT in front of it wherever the placer puts it. Each flag
  // compares the position before the step: the next position is 0 only
  // after 511, at most 2 after 511, 0 and 1, and below ZERO_FROM after 511
  // and below ZERO_FROM - 1. word_start sets the next position to 1.
  localparam logic [8:0] ZERO_FROM = 9'(2 * PAYLOAD_FIRST_WORD - 1);

  logic pos_zero;     // position == 0
  logic pos_low;      // position <= 2
  logic pos_jc;       // position < ZERO_FROM

  always_ff @(posedge tx_clk) begin
    position  <= word_start ? 9'd1 : position + 9'd1;
    pos_first <= word_start ? 1'b0 : position[0];
    pos_zero  <= !word_start && position == 9'd511;
    pos_low   <= word_start || position == 9'd511 || position <= 9'd1;
    pos_jc    <= word_start || position == 9'd511 || position < ZERO_FROM - 9'd1;
    if (word_start || pos_zero) pos_kind <= W_MARKER;
    else if (pos_low)           pos_kind <= W_HEADER;
    else if (pos_jc)            pos_kind <= W_JC;
    else                        pos_kind <= W_ZERO;
  end

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      running       <= 1'b0;
      slot_frame    <= 16'hFFFF;
      slot_tag_next <= 2'd0;
    end else begin
      running       <= word_start || (running && position != 9'(FRAME_TX - 1));
      slot_frame    <= cur_frame;
      if (tx_frame_start && !running)  slot_tag_next <= tx_frame[1:0];
      else if (running || word_start)  slot_tag_next <= cur_frame[1:0] + 2'd1;
    end
  end

  // IDLE FRAME
  // An idle frame has a good header with the frame-not-valid flag, a zero
  // share channel, code 1 for every service and an idle payload.
  localparam logic [15:0] NOT_VALID = 16'h8000;

  logic [15:0] idle_crc;
  logic [15:0] idle_crc_next;
  logic [63:0] idle_word;

  tx_header_crc u_idle_crc (.header({16'h0, NOT_VALID, slot_frame}), .crc(idle_crc_next));

  always_ff @(posedge tx_clk) idle_crc <= idle_crc_next;

  always_comb begin
    case (slot_kind)
      W_MARKER: idle_word = MARKERS;
      W_HEADER: idle_word = {idle_crc, 16'h0, NOT_VALID, slot_frame};
      W_JC:     idle_word = IDLE_JC;
      default:  idle_word = 64'h0;
    endcase
  end

  mode_t mode;

  // HEAD AND SPARE REGISTERS
  // The FIFO head is held in a register, so every choice below starts from
  // registers. A sent word is replaced in the next cycle, which keeps up
  // with one word per two cycles. Outside a sent frame the head is dropped
  // and replaced in the same cycle unless it is the start of the next
  // frame, so a late or cut frame is cleared at full rate and never shifts
  // the next one.
  //
  // A spare register behind the head takes the word that arrives while the
  // head is held, so the FIFO's ready is the spare's empty flag alone. The
  // FIFO derives its registered empty flag from ready through the pointer
  // adder and the Gray compare, which leaves no time for the head logic in
  // front of it. The FIFO's read data comes from a flop as well.
  logic        head_valid;
  logic        head_start;
  logic [1:0]  head_tag;
  logic [63:0] head_word;
  logic        spare_valid;
  logic [66:0] spare;
  logic [66:0] refill;
  logic        take;
  logic        head_ready;
  logic        send;
  logic        drop_armed;

  assign head_ready = !head_valid ||
                      (drop_armed && !(head_start && head_tag == slot_tag_next));
  assign fifo_ready = !spare_valid;
  assign take       = fifo_valid && !spare_valid;
  assign refill     = spare_valid ? spare : fifo_data;

  always_ff @(posedge tx_clk) begin
    if (take) spare <= fifo_data;
  end

  // FRAME TAG FLAGS
  // head_for_next is head_tag == next_frame[1:0], and spare_for_next the
  // same for the spare. Both compare with next_frame as it was in the cycle
  // before, so after a tx_frame_start the head's flag can be out of date for
  // one cycle, or two when it comes from the spare. This keeps the
  // frame timer out of the flag's cone. head_now reads the flag only on
  // word_start, TX_LAG - 1 cycles after tx_frame_start, and the assertion
  // below checks it there.
  logic head_for_next;
  logic spare_for_next;
  logic fifo_for_next;

  assign fifo_for_next = fifo_data[65:64] == next_frame[1:0];

  always_ff @(posedge tx_clk) begin
    spare_for_next <= take ? fifo_for_next : (spare[65:64] == next_frame[1:0]);
    head_for_next  <= head_ready ? (spare_valid ? spare_for_next : fifo_for_next) :
                                   (head_tag == next_frame[1:0]);
  end

`ifndef SYNTHESIS
  // The flops start from random values in simulation, and the first edge
  // may come before the reset has acted on them, so the check waits for it.
  logic check_armed;

  initial check_armed = 1'b0;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) check_armed <= 1'b0;
    else        check_armed <= 1'b1;
  end

  always_ff @(posedge tx_clk) begin
    if (check_armed && word_start && head_valid && head_for_next != (head_tag == next_frame[1:0]))
      $error("tx_frame_pacer: frame tag flag of the head out of date on word_start");
  end

  // The position flags equal the compares they stand for once a word_start
  // has set the position after the reset.
  logic pos_known;

  initial pos_known = 1'b0;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst)          pos_known <= 1'b0;
    else if (word_start) pos_known <= 1'b1;
  end

  always_ff @(posedge tx_clk) begin
    if (check_armed && pos_known &&
        (pos_zero != (position == 9'd0) || pos_low != (position <= 9'd2) || pos_jc != (position < ZERO_FROM)))
      $error("tx_frame_pacer: position flags differ from the position");
  end
`endif

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_ready)  head_valid <= spare_valid || fifo_valid;
      else if (send)   head_valid <= 1'b0;
      spare_valid <= spare_valid ? !head_ready : (take && !head_ready);
    end
  end

  always_ff @(posedge tx_clk) begin
    if (head_ready) begin
      head_start <= refill[66];
      head_tag   <= refill[65:64];
      head_word  <= refill[63:0];
    end
  end

  // WORD CHOICE
  mode_t       mode_now;
  logic        missing;
  logic [63:0] word_out;
  logic        head_now;
  logic        core_was_running;
  logic        count_underrun;

  // A missing frame is an underrun only when the core side was already out
  // of reset at the previous frame start, so frames lost to a core reset
  // are not counted.
  assign count_underrun = core_running && core_was_running;
  assign head_now  = head_valid && head_start && head_for_next;

  always_comb begin
    mode_now = mode;
    send     = 1'b0;
    missing  = 1'b0;
    word_out = 64'h0;
    if (slot_first) begin
      if (word_start) begin
        if (head_now) begin
          mode_now = SEND;
          send     = 1'b1;
        end else begin
          mode_now = IDLE;
          missing  = count_underrun;
          word_out = idle_word;
        end
      end else begin
        case (mode)
          SEND: begin
            if (head_valid && !head_start) begin
              send = 1'b1;
            end else begin
              mode_now = DRY;
              missing  = count_underrun;
            end
          end
          IDLE:    word_out = idle_word;
          default: word_out = 64'h0;
        endcase
      end
    end
  end

  // drop_armed is (mode != SEND) && !word_start, formed a cycle ahead so
  // that the head's ready flag starts from one flop.
  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      mode             <= IDLE;
      drop_armed       <= 1'b1;
      core_was_running <= 1'b0;
      idle_frame       <= 1'b0;
      underrun         <= 1'b0;
    end else begin
      mode       <= mode_now;
      drop_armed <= (mode_now != SEND) && !(lag_run && lag_count == 6'd0);
      if (word_start) core_was_running <= core_running;
      idle_frame <= word_start && (mode_now != SEND);
      underrun   <= missing;
    end
  end

  // OUTPUT STAGE
  // The choice and both candidate words are registered before the output
  // mux, so its 64-bit select comes from a flip-flop. The frame start delay
  // is a cycle shorter to make up for it. The word is held between slots.
  logic        out_slot;
  logic        out_send;
  logic        out_start;
  logic [63:0] out_head;
  logic [63:0] out_other;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      out_slot  <= 1'b0;
      out_send  <= 1'b0;
      out_start <= 1'b0;
      txw_start <= 1'b0;
      txw_data  <= '0;
    end else begin
      out_slot  <= slot_first;
      out_send  <= send;
      out_start <= word_start;
      txw_start <= out_start;
      if (out_slot) txw_data <= out_send ? out_head : out_other;
    end
  end

  always_ff @(posedge tx_clk) begin
    out_head  <= head_word;
    out_other <= word_out;
  end

endmodule
