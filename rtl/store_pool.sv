// Elastic store of 512 pages with SECDED, one write port and a four-way read port.
module store_pool
  import fgotn_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst,

  // WRITE PORT
  input  logic          stw_en,
  input  logic [13:0]   stw_addr,
  input  logic [63:0]   stw_data,

  // READ PORT
  input  logic [3:0]    str_req,
  input  logic [3:0]    str_more,        // a second request waits behind the head
  output logic [3:0]    str_gnt,         // registered, the cycle after the request
  input  logic [4*14-1:0] str_addr,      // taken in the cycle of the grant
  output logic          str_valid,
  output logic [63:0]   str_data,
  output logic          str_bad,
  output logic          store_ready,     // clear after reset done

  // REGISTERS
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [9:0]    reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   reg_wdata,       // bits 15 and 31 to 18 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          reg_ack,
  output logic [31:0]   reg_rdata
);

  localparam logic [9:0] ADDR_CORRECTED     = 10'h000;
  localparam logic [9:0] ADDR_UNCORRECTABLE = 10'h001;
  localparam logic [9:0] ADDR_INJECT        = 10'h002;
  localparam logic [9:0] ADDR_LAST_ERROR    = 10'h003;

  // ERROR INJECTION
  logic       inject_first;
  logic       inject_second;
  logic [6:0] inject_bit_first;
  logic [6:0] inject_bit_second;
  logic [71:0] inject_mask;

  always_comb begin
    inject_mask = '0;
    for (int i = 0; i < STORE_WIDTH; i++)
      inject_mask[i] = (inject_first && inject_bit_first == 7'(i))
                     ^ (inject_second && inject_bit_second == 7'(i));
  end

  // CLEAR AFTER RESET
  // After a core reset every word is written with data bits 0 and 1 of the
  // zero codeword flipped, which decodes as uncorrectable, so no word written
  // before the reset can pass the validity test. No port accepts a transfer
  // until the 16384 writes are done.
  localparam logic [71:0] CLEAR_WORD = 72'b11;

  logic        clearing;
  logic [13:0] clear_addr;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      store_ready <= 1'b0;
      clear_addr  <= '0;
    end else if (!store_ready) begin
      clear_addr <= clear_addr + 14'd1;
      if (clear_addr == 14'(STORE_WORDS - 1)) store_ready <= 1'b1;
    end
  end

  assign clearing = !store_ready;

  // WRITE SIDE
  logic        w1_en;
  logic [13:0] w1_addr;
  logic [63:0] w1_data;
  logic        w2_en;
  logic [13:0] w2_addr;
  logic [71:0] w2_word;
  logic [7:0]  w2_bank_we;      // one per bank of 2048 words
  logic [13:0] w1_target;
  logic        inject_apply;

  assign inject_apply = w1_en && (inject_first || inject_second);
  assign w1_target    = clearing ? clear_addr : w1_addr;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      w1_en      <= 1'b0;
      w2_en      <= 1'b0;
      w2_bank_we <= '0;
    end else begin
      w1_en      <= stw_en && !clearing;
      w2_en      <= w1_en || clearing;
      w2_bank_we <= (w1_en || clearing) ? 8'd1 << w1_target[13:11] : 8'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    w1_addr <= stw_addr;
    w1_data <= stw_data;
    w2_addr <= w1_target;
    w2_word <= clearing ? CLEAR_WORD
                        : secded::encode(w1_data) ^ (inject_apply ? inject_mask : 72'd0);
  end

  // READ ARBITER
  // The grant is registered, so a mapper pops its head one cycle after the
  // arbitration. A mapper granted in the cycle before is taken as requesting
  // only when a second request waits, because its head leaves in this cycle.
  // The address is taken from the granted mapper in the cycle of the grant,
  // when its head is the granted request. No path then runs from one mapper
  // through the arbiter into another.
  logic [3:0]  eligible;
  logic [1:0]  last_grant;
  logic        pick_any;
  logic [1:0]  pick;
  logic        r0_valid;
  logic [13:0] r0_addr;

  assign eligible = (str_gnt & str_more) | (~str_gnt & str_req);

  always_comb begin
    pick_any = 1'b0;
    pick     = last_grant;
    for (int k = 4; k >= 1; k--) begin
      if (eligible[2'(last_grant + 2'(k))]) begin
        pick_any = 1'b1;
        pick     = 2'(last_grant + 2'(k));
      end
    end
  end

  // last_grant names the granted mapper whenever str_gnt is not zero
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      last_grant <= 2'd3;
      str_gnt    <= '0;
      r0_valid   <= 1'b0;
      r0_addr    <= '0;
    end else begin
      str_gnt  <= (pick_any && !clearing) ? (4'd1 << pick) : 4'd0;
      if (pick_any && !clearing) last_grant <= pick;
      r0_valid <= str_gnt != 4'd0;
      r0_addr  <= str_addr[14*last_grant +: 14];
    end
  end

  // RAM
  // Eight banks of 2048 words, each of eight DP16KD in 2048 x 9 mode, all read
  // at r0_addr in every cycle. The seven banks that do not hold the word
  // clear their read data through the synchronous output reset of the RAM,
  // so the word is the OR of the eight outputs. The bypass below resolves a
  // read meeting a write of the same word, so synthesis is told not to add
  // its own collision logic.
  logic [7:0][71:0] bank_q;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
      (* no_rw_check *) logic [8:0] store_ram [2048];

      always_ff @(posedge core_clk) begin
        if (w2_bank_we[bank]) store_ram[w2_addr[10:0]] <= w2_word[9*slice +: 9];
        if (r0_addr[13:11] != 3'(bank)) bank_q[bank][9*slice +: 9] <= '0;
        else                            bank_q[bank][9*slice +: 9] <= store_ram[r0_addr[10:0]];
      end
    end
  end

  // READ PIPELINE
  if (STORE_READ_LATENCY != 5) begin : g_latency_check
    $error("store_pool implements a read latency of five cycles");
  end

  // Grant on str_gnt in cycle g, RAM read at the end of g+1, each half of
  // the banks ORed into a register at the end of g+2, the halves ORed into
  // r2_word at the end of g+3 and decoded into the output registers at the
  // end of g+4.
  // The bank select then follows the RAM's slow clock to output by one LUT
  // only. A read and a write of one word in the same cycle return the new
  // word, because the block RAM does not define the result of that
  // collision.
  logic        r1_valid;
  logic [13:0] r1_addr;
  logic        r1_bypass;
  logic [71:0] r1_bypass_word;
  logic        r2_valid;
  logic [13:0] r2_addr;
  logic        r2_bypass;
  logic [65:0] r2_bypass_decoded;
  logic        r3_valid;
  logic [13:0] r3_addr;
  logic        r3_bypass;
  logic [65:0] r3_bypass_decoded;
  logic [71:0] r2_low;
  logic [71:0] r2_high;
  logic [71:0] r3_word;
  logic [65:0] r3_decoded;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      r1_valid  <= 1'b0;
      r1_bypass <= 1'b0;
      r2_valid  <= 1'b0;
      r2_bypass <= 1'b0;
      r3_valid  <= 1'b0;
      r3_bypass <= 1'b0;
    end else begin
      r1_valid  <= r0_valid;
      r1_bypass <= w2_en && (w2_addr == r0_addr);
      r2_valid  <= r1_valid;
      r2_bypass <= r1_bypass;
      r3_valid  <= r2_valid;
      r3_bypass <= r2_bypass;
    end
  end

  // The forwarded word is decoded early, so the select between it and the
  // RAM word sits after the decode and folds into its last LUT.
  always_ff @(posedge core_clk) begin
    r1_addr           <= r0_addr;
    r2_addr           <= r1_addr;
    r3_addr           <= r2_addr;
    r1_bypass_word    <= w2_word;
    r2_bypass_decoded <= secded::decode(r1_bypass_word);
    r3_bypass_decoded <= r2_bypass_decoded;
    r2_low            <= bank_q[0] | bank_q[1] | bank_q[2] | bank_q[3];
    r2_high           <= bank_q[4] | bank_q[5] | bank_q[6] | bank_q[7];
    r3_word           <= r2_low | r2_high;
  end

  assign r3_decoded = r3_bypass ? r3_bypass_decoded : secded::decode(r3_word);

  // OUTPUT REGISTERS
  logic        r4_corrected;
  logic [13:0] r4_addr;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      str_valid    <= 1'b0;
      str_bad      <= 1'b0;
      r4_corrected <= 1'b0;
    end else begin
      str_valid    <= r3_valid;
      str_bad      <= r3_valid && r3_decoded[65];
      r4_corrected <= r3_valid && r3_decoded[64];
    end
  end

  always_ff @(posedge core_clk) begin
    str_data <= r3_decoded[63:0];
    r4_addr  <= r3_addr;
  end

  // COUNTERS AND REGISTERS
  logic [31:0] count_corrected;
  logic [31:0] count_bad;
  logic        last_seen;
  logic        last_bad;
  logic [13:0] last_addr;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      count_corrected   <= '0;
      count_bad         <= '0;
      last_seen         <= 1'b0;
      last_bad          <= 1'b0;
      last_addr         <= '0;
      inject_first      <= 1'b0;
      inject_second     <= 1'b0;
      inject_bit_first  <= '0;
      inject_bit_second <= '0;
      reg_ack           <= 1'b0;
      reg_rdata         <= '0;
    end else begin
      if (r4_corrected) count_corrected <= count_corrected + 32'd1;
      if (str_bad)      count_bad       <= count_bad + 32'd1;
      if (r4_corrected || str_bad) begin
        last_seen <= 1'b1;
        last_bad  <= str_bad;
        last_addr <= r4_addr;
      end

      if (inject_apply) begin
        inject_first  <= 1'b0;
        inject_second <= 1'b0;
      end

      reg_ack <= reg_req && !clearing;
      if (reg_req && reg_we && !clearing) begin
        if (reg_addr == ADDR_INJECT) begin
          inject_bit_first  <= reg_wdata[6:0];
          inject_bit_second <= reg_wdata[14:8];
          inject_first      <= reg_wdata[16];
          inject_second     <= reg_wdata[17];
        end
      end else if (reg_req && !clearing) begin
        case (reg_addr)
          ADDR_CORRECTED:     reg_rdata <= count_corrected;
          ADDR_UNCORRECTABLE: reg_rdata <= count_bad;
          ADDR_INJECT:        reg_rdata <= {14'd0, inject_second, inject_first, 1'b0,
                                            inject_bit_second, 1'b0, inject_bit_first};
          ADDR_LAST_ERROR:    reg_rdata <= {last_seen, 14'd0, last_bad, 2'd0, last_addr};
          default:            reg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
