// Dual-clock FIFO with Gray-coded pointers, flushed on both sides when either side resets.
module async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // FLUSH
  // Each side stays flushed while either reset is asserted, so neither side
  // can accept or deliver a word that the other side has already discarded.
  logic wr_flush;
  logic rd_flush;
  logic rd_rst_at_wr;
  logic wr_rst_at_rd;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_rd_rst_at_wr (
    .clk(wr_clk), .rst(wr_rst | rd_rst), .in(1'b0), .out(rd_rst_at_wr)
  );
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_wr_rst_at_rd (
    .clk(rd_clk), .rst(rd_rst | wr_rst), .in(1'b0), .out(wr_rst_at_rd)
  );

  assign wr_flush = rd_rst_at_wr;
  assign rd_flush = wr_rst_at_rd;

  // STORAGE
  logic [WIDTH-1:0] mem [DEPTH];

  // POINTERS
  logic [DEPTH_LOG2:0] wr_bin;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] rd_bin;
  logic [DEPTH_LOG2:0] rd_gray;

  // WRITE SIDE
  // Full is registered from the next pointer so that the Gray compare does
  // not sit in front of the pointer enable. The pointer after a push and
  // both values of full are formed from registers, and the push only
  // selects among them, so a late wr_valid meets one multiplexer and no
  // adder or compare.
  logic [DEPTH_LOG2:0] rd_gray_at_wr;
  logic [DEPTH_LOG2:0] wr_bin_inc;
  logic [DEPTH_LOG2:0] wr_gray_inc;
  logic [DEPTH_LOG2:0] wr_bin_next;
  logic [DEPTH_LOG2:0] wr_gray_next;
  logic [DEPTH_LOG2:0] wr_full_at;
  logic                wr_full_stay;
  logic                wr_full_inc;
  logic                wr_full;
  logic                wr_push;

  assign wr_ready     = ~wr_full & ~wr_flush;
  assign wr_push      = wr_valid & wr_ready;
  assign wr_bin_inc   = wr_bin + 1'b1;
  assign wr_gray_inc  = wr_bin_inc ^ (wr_bin_inc >> 1);
  assign wr_bin_next  = wr_push ? wr_bin_inc : wr_bin;
  assign wr_gray_next = wr_push ? wr_gray_inc : wr_gray;
  assign wr_full_at   = {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]};
  assign wr_full_stay = (wr_gray == wr_full_at);
  assign wr_full_inc  = (wr_gray_inc == wr_full_at);

  always_ff @(posedge wr_clk) begin
    if (wr_push) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else if (wr_flush) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= wr_push ? wr_full_inc : wr_full_stay;
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_gray_at_wr (
    .clk(wr_clk), .rst(wr_rst), .in(rd_gray), .out(rd_gray_at_wr)
  );

  // READ SIDE
  // Empty is formed in the same way as full, for either value of the pop.
  logic [DEPTH_LOG2:0] wr_gray_at_rd;
  logic [DEPTH_LOG2:0] rd_bin_inc;
  logic [DEPTH_LOG2:0] rd_gray_inc;
  logic [DEPTH_LOG2:0] rd_bin_next;
  logic [DEPTH_LOG2:0] rd_gray_next;
  logic                rd_empty_stay;
  logic                rd_empty_inc;
  logic                rd_empty;
  logic                rd_pop;

  assign rd_valid      = ~rd_empty & ~rd_flush;
  assign rd_pop        = rd_valid & rd_ready;
  assign rd_bin_inc    = rd_bin + 1'b1;
  assign rd_gray_inc   = rd_bin_inc ^ (rd_bin_inc >> 1);
  assign rd_bin_next   = rd_pop ? rd_bin_inc : rd_bin;
  assign rd_gray_next  = rd_pop ? rd_gray_inc : rd_gray;
  assign rd_empty_stay = (rd_gray == wr_gray_at_rd);
  assign rd_empty_inc  = (rd_gray_inc == wr_gray_at_rd);
  assign rd_data      = mem[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_empty <= 1'b1;
    end else if (rd_flush) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_bin   <= rd_bin_next;
      rd_gray  <= rd_gray_next;
      rd_empty <= rd_pop ? rd_empty_inc : rd_empty_stay;
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_gray_at_rd (
    .clk(rd_clk), .rst(rd_rst), .in(wr_gray), .out(wr_gray_at_rd)
  );

endmodule
