// Reads every word of initval_ram after configuration from the RTL and from its netlist and compares them.
`timescale 1ns / 1ps
module tb_initval;

  logic         clk = 1'b0;
  logic         we = 1'b0;
  logic [8:0]   waddr = '0;
  logic [102:0] wdata = '0;
  logic [8:0]   raddr = '0;
  logic [102:0] rtl_wide, net_wide;
  logic [35:0]  rtl_deep, net_deep;

  always #5 clk = ~clk;

  initval_ram u_rtl (.clk, .we, .waddr, .wdata, .raddr, .wide_q(rtl_wide), .deep_q(rtl_deep));
  initval_net u_net (.clk, .we, .waddr, .wdata, .raddr, .wide_q(net_wide), .deep_q(net_deep));

  int wide_equal = 0;
  int deep_equal = 0;
  int nonzero = 0;
  int written_equal = 0;
  int shown = 0;

  // READ BACK
  // The word of address a leaves the output registers at the edge that
  // samples a.
  task automatic read_all(input bit after_write);
    for (int word = 0; word < 512; word++) begin
      raddr <= 9'(word);
      @(posedge clk);
      #1;
      if (after_write) begin
        if (rtl_deep === net_deep && (word >= 128 || rtl_wide === net_wide)) written_equal++;
        continue;
      end
      if (word < 128) begin
        if (rtl_wide === net_wide) wide_equal++;
        else if (shown++ < 6) $display("FAIL wide word %0d: RTL %h, netlist %h", word, rtl_wide, net_wide);
        if (rtl_wide != '0) nonzero++;
      end
      if (rtl_deep === net_deep) deep_equal++;
      else if (shown++ < 6) $display("FAIL deep word %0d: RTL %h, netlist %h", word, rtl_deep, net_deep);
      if (rtl_deep != '0) nonzero++;
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    read_all(1'b0);

    // A few writes over the initial content, then everything read again
    for (int a = 0; a < 512; a += 37) begin
      we    <= 1'b1;
      waddr <= 9'(a);
      wdata <= {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk);
    end
    we <= 1'b0;
    @(posedge clk);
    read_all(1'b1);

    $display("wide memory: %0d of 128 initial words equal", wide_equal);
    $display("deep memory: %0d of 512 initial words equal", deep_equal);
    $display("%0d of 640 initial words non-zero in the RTL", nonzero);
    $display("after the writes: %0d of 512 addresses equal", written_equal);
    if (wide_equal == 128 && deep_equal == 512 && nonzero >= 630 && written_equal == 512)
      $display("initval: passed");
    else
      $display("initval: FAILED");
    $finish;
  end

endmodule
