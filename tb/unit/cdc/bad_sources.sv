// Two synchronizers fed from logic, which the source check must reject.
module bad_sources (
  input  logic       src_clk,
  input  logic       dst_clk,
  input  logic [2:0] state_in,
  output logic       level_out,
  output logic       reset_out
);

  logic [2:0] state;
  logic       request_a;
  logic       request_b;

  always_ff @(posedge src_clk) begin
    state     <= state_in;
    request_a <= state_in[0];
    request_b <= state_in[1];
  end

  // A decode of a state into a level, and an AND of two flops into a reset
  sync_bits u_decode_sync (.clk(dst_clk), .rst(1'b0), .in(state == 3'd5), .out(level_out));
  reset_sync u_and_rst (.clk(dst_clk), .rst_in(request_a & request_b), .rst_out(reset_out));

endmodule
