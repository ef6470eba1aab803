// Synchronous FIFO on distributed RAM with the head word readable before the pop.
module mapper_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  if (DEPTH_LOG2 == 1) begin : g_pair
    // TWO REGISTERS
    // The head is always the first register, so no read select follows it.
    // A distributed RAM of 16 words would hold the two entries at more cost.
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [1:0]       count;
    logic             take;
    logic             give;

    assign full  = count[1];
    assign empty = (count == 2'd0);
    assign head  = first;
    assign take  = push && !full;
    assign give  = pop && !empty;

    always_ff @(posedge clk) begin
      if (give) first <= count[1] ? second : push_data;
      else if (take && count == 2'd0) first <= push_data;
      if (take) second <= push_data;
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) count <= 2'd0;
      else     count <= count + {1'b0, take} - {1'b0, give};
    end
  end else begin : g_ram
    logic [WIDTH-1:0]    mem [2**DEPTH_LOG2];
    logic [DEPTH_LOG2:0] wr_ptr;
    logic [DEPTH_LOG2:0] rd_ptr;

    // Empty is a register, so a reader that decides on it starts from a
    // flop and not from the pointer compare. A push empties nothing, and a
    // lone pop empties the queue when the read pointer meets the write
    // pointer, which is compared from registers beside the pop.
    logic empty_q;

    assign full  = (wr_ptr[DEPTH_LOG2] != rd_ptr[DEPTH_LOG2]) &&
                   (wr_ptr[DEPTH_LOG2-1:0] == rd_ptr[DEPTH_LOG2-1:0]);
    assign empty = empty_q;
    assign head  = mem[rd_ptr[DEPTH_LOG2-1:0]];

    always_ff @(posedge clk) begin
      if (push && !full) mem[wr_ptr[DEPTH_LOG2-1:0]] <= push_data;
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        wr_ptr  <= '0;
        rd_ptr  <= '0;
        empty_q <= 1'b1;
      end else begin
        if (push && !full) wr_ptr <= wr_ptr + 1'b1;
        if (pop && !empty) rd_ptr <= rd_ptr + 1'b1;
        if (push && !full)       empty_q <= 1'b0;
        else if (pop && !empty)  empty_q <= (DEPTH_LOG2 + 1)'(rd_ptr + 1'b1) == wr_ptr;
      end
    end
  end

endmodule
