// Dual-clock FIFO like async_fifo, with the next Gray pointer kept beside the current one on both sides.
module async_fifo_ahead #(
  parameter int WIDTH = 64,
  parameter int DEPTH_LOG2 = 4,
  parameter bit READ_REGISTER = 1'b0   // rd_data from a flop instead of the memory read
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
  localparam int PTR = DEPTH_LOG2 + 1;

  function automatic logic [PTR-1:0] gray(input logic [PTR-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // FLUSH
  logic wr_flush;
  logic rd_flush;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_rd_rst_at_wr (
    .clk(wr_clk), .rst(wr_rst | rd_rst), .in(1'b0), .out(wr_flush)
  );
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_wr_rst_at_rd (
    .clk(rd_clk), .rst(rd_rst | wr_rst), .in(1'b0), .out(rd_flush)
  );

  // STORAGE
  logic [WIDTH-1:0] mem [DEPTH];

  // POINTERS
  logic [DEPTH_LOG2-1:0] wr_addr;
  logic [PTR-1:0]        wr_gray;
  logic [DEPTH_LOG2-1:0] rd_addr;
  logic [PTR-1:0]        rd_gray;

  // WRITE SIDE
  // Both outcomes of the full compare are formed from registers, and the
  // push only picks one, so the pointer adder stays out of the flag loop.
  logic [PTR-1:0] rd_gray_at_wr;
  logic [PTR-1:0] full_gray;
  logic [PTR-1:0] wr_bin_ahead;
  logic [PTR-1:0] wr_gray_ahead;
  logic           wr_full;
  logic           wr_push;

  assign full_gray = {~rd_gray_at_wr[PTR-1:PTR-2], rd_gray_at_wr[PTR-3:0]};
  assign wr_ready  = ~wr_full & ~wr_flush;
  assign wr_push   = wr_valid & wr_ready;

  always_ff @(posedge wr_clk) begin
    if (wr_push) mem[wr_addr] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_addr       <= '0;
      wr_gray       <= '0;
      wr_bin_ahead  <= PTR'(1);
      wr_gray_ahead <= gray(PTR'(1));
      wr_full       <= 1'b0;
    end else if (wr_flush) begin
      wr_addr       <= '0;
      wr_gray       <= '0;
      wr_bin_ahead  <= PTR'(1);
      wr_gray_ahead <= gray(PTR'(1));
      wr_full       <= 1'b0;
    end else if (wr_push) begin
      wr_addr       <= wr_bin_ahead[DEPTH_LOG2-1:0];
      wr_gray       <= wr_gray_ahead;
      wr_bin_ahead  <= wr_bin_ahead + PTR'(1);
      wr_gray_ahead <= gray(wr_bin_ahead + PTR'(1));
      wr_full       <= (wr_gray_ahead == full_gray);
    end else begin
      wr_full       <= (wr_gray == full_gray);
    end
  end

  sync_bits #(.WIDTH(PTR)) u_rd_gray_at_wr (
    .clk(wr_clk), .rst(wr_rst), .in(rd_gray), .out(rd_gray_at_wr)
  );

  // READ SIDE
  logic [PTR-1:0] wr_gray_at_rd;
  logic [PTR-1:0] rd_bin_ahead;
  logic [PTR-1:0] rd_gray_ahead;
  logic           rd_empty;
  logic           rd_pop;

  assign rd_valid = ~rd_empty & ~rd_flush;
  assign rd_pop   = rd_valid & rd_ready;

  // REGISTERED READ
  // The output flop loads the word at the address that rd_addr takes at the
  // same edge, so it holds mem[rd_addr] whenever rd_valid is high. The
  // address leaves out the flush, which keeps it to one LUT from flops. A
  // reset or flush can therefore leave another word in the flop, but
  // rd_empty is set then and the next edge reloads it. A word is written at
  // least two read cycles before rd_valid can show it, so the flop never
  // samples a word that is being written.
  if (READ_REGISTER) begin : g_read_register
    logic [DEPTH_LOG2-1:0] rd_addr_next;
    logic [WIDTH-1:0]      rd_word;

    assign rd_addr_next = (!rd_empty && rd_ready) ? rd_bin_ahead[DEPTH_LOG2-1:0] : rd_addr;

    always_ff @(posedge rd_clk) rd_word <= mem[rd_addr_next];

    assign rd_data = rd_word;
  end else begin : g_read_direct
    assign rd_data = mem[rd_addr];
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_addr       <= '0;
      rd_gray       <= '0;
      rd_bin_ahead  <= PTR'(1);
      rd_gray_ahead <= gray(PTR'(1));
      rd_empty      <= 1'b1;
    end else if (rd_flush) begin
      rd_addr       <= '0;
      rd_gray       <= '0;
      rd_bin_ahead  <= PTR'(1);
      rd_gray_ahead <= gray(PTR'(1));
      rd_empty      <= 1'b1;
    end else if (rd_pop) begin
      rd_addr       <= rd_bin_ahead[DEPTH_LOG2-1:0];
      rd_gray       <= rd_gray_ahead;
      rd_bin_ahead  <= rd_bin_ahead + PTR'(1);
      rd_gray_ahead <= gray(rd_bin_ahead + PTR'(1));
      rd_empty      <= (rd_gray_ahead == wr_gray_at_rd);
    end else begin
      rd_empty      <= (rd_gray == wr_gray_at_rd);
    end
  end

  sync_bits #(.WIDTH(PTR)) u_wr_gray_at_rd (
    .clk(rd_clk), .rst(rd_rst), .in(wr_gray), .out(wr_gray_at_rd)
  );

endmodule
