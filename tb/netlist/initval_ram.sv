// Block RAMs with a distinct initial word at every address, for the check of the DP16KD INITVAL layout.
module initval_ram (
  input  logic         clk,
  input  logic         we,
  input  logic [8:0]   waddr,
  input  logic [102:0] wdata,
  input  logic [8:0]   raddr,
  output logic [102:0] wide_q,
  output logic [35:0]  deep_q
);

  // The wide memory has the shape of the loop engine's state memory, the
  // deep one fills a whole 36-bit DP16KD.
  (* ram_style = "block" *) logic [102:0] wide_mem [128];
  (* ram_style = "block" *) logic [35:0]  deep_mem [512];

  initial begin
    for (int a = 0; a < 128; a++)
      wide_mem[a] = {7'(a), 32'(a * 32'h9E3779B1), 32'(~a * 32'h85EBCA6B), 32'(a ^ 32'h5A5A5A5A)};
    for (int a = 0; a < 512; a++)
      deep_mem[a] = {9'(a), 9'(~a), 18'(a * 18'h2D5C3)};
  end

  always_ff @(posedge clk) begin
    if (we) begin
      wide_mem[waddr[6:0]] <= wdata;
      deep_mem[waddr]      <= wdata[35:0];
    end
    wide_q <= wide_mem[raddr[6:0]];
    deep_q <= deep_mem[raddr];
  end

endmodule
