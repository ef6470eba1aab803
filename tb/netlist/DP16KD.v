// Behavioural model of the ECP5 DP16KD block RAM in the modes that synthesis uses, for netlist simulation only.
`timescale 1ns / 1ps
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
         DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
         DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
         DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
         DOB4, DOB3, DOB2, DOB1, DOB0
);

  // MODES
  // A 36-bit pair is the pseudo dual port of the synthesis mapping: port A
  // writes {DIB, DIA} with byte enables on ADA[3:0] and port B reads {DOB,
  // DOA}. Any other pair is a true dual port of one width on both sides,
  // with the two byte enables of the 18-bit width on ADA[1:0]. A mode
  // outside these stops the run rather than simulating the wrong memory.
  localparam bit PDP   = DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36;
  localparam int WIDTH = PDP ? 36 : DATA_WIDTH_A;
  localparam int LOW   = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : 0;
  localparam int DEPTH = 1 << (14 - LOW);

  initial begin
    if (!(PDP || (DATA_WIDTH_A == DATA_WIDTH_B && (WIDTH == 18 || WIDTH == 9 || WIDTH == 4))))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: only NOREG without chip-select decode is modelled");
    if (!PDP && (WRITEMODE_A != "READBEFOREWRITE" || WRITEMODE_B != "READBEFOREWRITE"))
      $fatal(1, "DP16KD %m: only READBEFOREWRITE is modelled for a true dual port");
    if (!PDP && |{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06,
             INITVAL_07, INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D,
             INITVAL_0E, INITVAL_0F, INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14,
             INITVAL_15, INITVAL_16, INITVAL_17, INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B,
             INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F, INITVAL_20, INITVAL_21, INITVAL_22,
             INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27, INITVAL_28, INITVAL_29,
             INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F, INITVAL_30,
             INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
             INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E,
             INITVAL_3F})
      $fatal(1, "DP16KD %m: a non-zero INITVAL is modelled only for the 36-bit pseudo dual port");
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7,
                     DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7,
                     DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
                     ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
                     ADB1, ADB0};
  wire        clka = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire        clkb = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;

  // INITIAL CONTENT
  // Each INITVAL row holds sixteen 18-bit words in 20-bit slots, and word w
  // of the 1024 x 18 array lies in row w / 16, slot w % 16. A 36-bit word k
  // of the pseudo dual port is {word 2k + 1, word 2k}.
  function automatic [319:0] init_row(input integer row);
    case (row)
      0: init_row = INITVAL_00;
      1: init_row = INITVAL_01;
      2: init_row = INITVAL_02;
      3: init_row = INITVAL_03;
      4: init_row = INITVAL_04;
      5: init_row = INITVAL_05;
      6: init_row = INITVAL_06;
      7: init_row = INITVAL_07;
      8: init_row = INITVAL_08;
      9: init_row = INITVAL_09;
      10: init_row = INITVAL_0A;
      11: init_row = INITVAL_0B;
      12: init_row = INITVAL_0C;
      13: init_row = INITVAL_0D;
      14: init_row = INITVAL_0E;
      15: init_row = INITVAL_0F;
      16: init_row = INITVAL_10;
      17: init_row = INITVAL_11;
      18: init_row = INITVAL_12;
      19: init_row = INITVAL_13;
      20: init_row = INITVAL_14;
      21: init_row = INITVAL_15;
      22: init_row = INITVAL_16;
      23: init_row = INITVAL_17;
      24: init_row = INITVAL_18;
      25: init_row = INITVAL_19;
      26: init_row = INITVAL_1A;
      27: init_row = INITVAL_1B;
      28: init_row = INITVAL_1C;
      29: init_row = INITVAL_1D;
      30: init_row = INITVAL_1E;
      31: init_row = INITVAL_1F;
      32: init_row = INITVAL_20;
      33: init_row = INITVAL_21;
      34: init_row = INITVAL_22;
      35: init_row = INITVAL_23;
      36: init_row = INITVAL_24;
      37: init_row = INITVAL_25;
      38: init_row = INITVAL_26;
      39: init_row = INITVAL_27;
      40: init_row = INITVAL_28;
      41: init_row = INITVAL_29;
      42: init_row = INITVAL_2A;
      43: init_row = INITVAL_2B;
      44: init_row = INITVAL_2C;
      45: init_row = INITVAL_2D;
      46: init_row = INITVAL_2E;
      47: init_row = INITVAL_2F;
      48: init_row = INITVAL_30;
      49: init_row = INITVAL_31;
      50: init_row = INITVAL_32;
      51: init_row = INITVAL_33;
      52: init_row = INITVAL_34;
      53: init_row = INITVAL_35;
      54: init_row = INITVAL_36;
      55: init_row = INITVAL_37;
      56: init_row = INITVAL_38;
      57: init_row = INITVAL_39;
      58: init_row = INITVAL_3A;
      59: init_row = INITVAL_3B;
      60: init_row = INITVAL_3C;
      61: init_row = INITVAL_3D;
      62: init_row = INITVAL_3E;
      63: init_row = INITVAL_3F;
      default: init_row = 320'h0;
    endcase
  endfunction

  function automatic [17:0] init_word(input integer word);
    reg [319:0] bits;
    bits = init_row(word / 16);
    init_word = bits[20 * (word % 16) +: 18];
  endfunction

  reg  [35:0] mem [DEPTH];
  reg  [35:0] out_a;
  reg  [35:0] out_b;

  initial begin
    for (int k = 0; k < DEPTH; k++) mem[k] = PDP ? {init_word(2 * k + 1), init_word(2 * k)} : '0;
    out_a = '0;
    out_b = '0;
  end

  // WRITE DATA AND BYTE ENABLES
  wire [35:0] data_a = PDP ? {dib, dia} : {18'd0, dia};
  wire [3:0]  bytes_a = PDP ? ada[3:0] : WIDTH == 18 ? {2'b00, ada[1:0]} : 4'b0001;
  wire [35:0] mask_a = {{9{bytes_a[3]}}, {9{bytes_a[2]}}, {9{bytes_a[1]}}, {9{bytes_a[0]}}};
  wire [35:0] field  = WIDTH == 36 ? {36{1'b1}} : {18'd0, {18{1'b1}}} >> (18 - WIDTH);
  wire [13-LOW:0] word_a = ada[13:LOW];
  wire [13-LOW:0] word_b = adb[13:LOW];

  // PORTS
  // The output register takes the old word on a write, as READBEFOREWRITE
  // gives. A reset clears the output only. Synthesis ties WEB low in every
  // instance, so port B only reads, and a write there stops the run.
  generate
    if (RESETMODE == "ASYNC") begin : g_async
      always @(posedge clka or posedge RSTA)
        if (RSTA) out_a <= '0;
        else if (CEA && select_a) begin
          if (!PDP) out_a <= mem[word_a] & field;
          if (WEA) mem[word_a] <= (mem[word_a] & ~(mask_a & field)) | (data_a & mask_a & field);
        end
      always @(posedge clkb or posedge RSTB)
        if (RSTB) out_b <= '0;
        else if (CEB && select_b) begin
          out_b <= mem[word_b] & (PDP ? {36{1'b1}} : field);
        end
    end else begin : g_sync
      always @(posedge clka)
        if (RSTA) out_a <= '0;
        else if (CEA && select_a) begin
          if (!PDP) out_a <= mem[word_a] & field;
          if (WEA) mem[word_a] <= (mem[word_a] & ~(mask_a & field)) | (data_a & mask_a & field);
        end
      always @(posedge clkb)
        if (RSTB) out_b <= '0;
        else if (CEB && select_b) begin
          out_b <= mem[word_b] & (PDP ? {36{1'b1}} : field);
        end
    end
  endgenerate

  always @(posedge clkb)
    if (CEB && WEB) $fatal(1, "DP16KD %m: writes through port B are not modelled");

  // OUTPUTS
  // In the pseudo dual port both output buses carry the read port's word.
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0} = PDP ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0} = PDP ? out_b[35:18] : out_b[17:0];

endmodule
