// Register bridge to rx with the clock monitor, across pauses of rx_sclk.
`timescale 1ns/1ps
module tb_bridge_pause;

  import fgotn_pkg::*;

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd1;
  localparam logic [1:0] STATUS_RESET   = 2'd2;

  // CLOCKS
  // rx_sclk is gated only while its source is low, so a pause never cuts a
  // high phase short.
  logic ref_clk = 0, ctrl_clk = 0, core_clk = 0, loop_clk = 0, tx_sclk = 0;
  logic rx_source = 0, rx_run = 1;
  logic rx_sclk;

  always #20.0   ref_clk   = ~ref_clk;
  always #10.0   ctrl_clk  = ~ctrl_clk;
  always #5.0    core_clk  = ~core_clk;
  always #6.25   loop_clk  = ~loop_clk;
  always #3.333  tx_sclk   = ~tx_sclk;
  always #3.333  rx_source = ~rx_source;

  assign rx_sclk = rx_source & rx_run;

  task automatic pause_rx(input realtime length);
    @(negedge rx_source) rx_run = 1'b0;
    #(length);
    @(negedge rx_source) rx_run = 1'b1;
  endtask

  // RESETS
  logic ctrl_rst = 1'b1;
  logic rx_rst   = 1'b1;

  // DUT, wired as in host_interface
  logic [63:0] counts;
  logic [3:0]  clock_ok, clock_lost, window_bad;
  logic        rx_clock_present;

  clock_monitor u_monitor (
    .ref_clk(ref_clk), .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst),
    .rx_sclk(rx_sclk), .core_clk(core_clk), .loop_clk(loop_clk), .tx_sclk(tx_sclk),
    .counts(counts), .clock_ok(clock_ok), .clock_lost(clock_lost), .window_bad(window_bad),
    .rx_clock_present(rx_clock_present)
  );

  logic bridge_rst;

  reset_sync u_rx_bridge_rst (.clk(rx_sclk), .rst_in(rx_rst | clock_lost[0]), .rst_out(bridge_rst));

  logic        start = 1'b0;
  logic        write = 1'b0;
  logic [15:0] addr  = '0;
  logic [31:0] wdata = '0;
  logic        done;
  logic [1:0]  status;
  logic [31:0] rdata;
  logic        domain_up;

  logic        reg_req, reg_we, reg_ack;
  logic [5:0]  reg_unit;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  reg_bridge u_bridge (
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .start(start), .write(write), .addr(addr),
    .wdata(wdata), .done(done), .status(status), .rdata(rdata), .domain_up(domain_up),
    .dom_clk(rx_sclk), .dom_rst(bridge_rst), .reg_req(reg_req), .reg_we(reg_we),
    .reg_unit(reg_unit), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // RESPONDER
  // A scratch register that acknowledges one cycle after the request and
  // counts every write it carries out by its data word.
  logic [31:0] scratch = '0;
  logic [31:0] written [1024];
  int          writes = 0;

  always @(posedge rx_sclk) begin
    reg_ack <= 1'b0;
    if (reg_req) begin
      reg_ack   <= 1'b1;
      reg_rdata <= scratch;
      if (reg_we) begin
        scratch         <= reg_wdata;
        written[writes] = reg_wdata;
        writes++;
      end
    end
  end

  function automatic int times(input logic [31:0] value);
    int count = 0;
    for (int k = 0; k < writes; k++) if (written[k] == value) count++;
    return count;
  endfunction

  // CHECKS
  int passed = 0, failed = 0;

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

  task automatic check(string name, bit ok);
    if (ok) passed++; else begin failed++; $display("FAIL %s", name); end
  endtask

  // A running clock never raises clock_lost once its first window is in.
  bit watch_lost = 1'b0;
  int lost_running = 0;

  always @(posedge ctrl_clk) if (watch_lost && clock_lost != 4'b0000) lost_running++;

  // HOST ACCESS
  task automatic access(input logic [31:0] value, output logic [1:0] result);
    @(posedge ctrl_clk);
    start <= 1'b1;
    write <= 1'b1;
    addr  <= 16'h0400;
    wdata <= value;
    @(posedge ctrl_clk);
    start <= 1'b0;
    while (!done) @(posedge ctrl_clk);
    result = status;
  endtask

  task automatic wait_up(input int limit_us, output bit up);
    up = 1'b0;
    for (int k = 0; k < limit_us * 50 && !up; k++) begin
      @(posedge ctrl_clk);
      up = domain_up;
    end
  endtask

  // Starts an access, stops rx_sclk while the request sits between the two
  // flops of the domain's synchronizer, and brings it back after length.
  task automatic caught_access(input logic [31:0] value, input realtime length,
                               output logic [1:0] result);
    fork
      access(value, result);
      begin
        @(posedge u_bridge.u_req_sync.meta);
        pause_rx(length);
      end
    join
  endtask

  logic [1:0]  result;
  logic [1:0]  next_result;
  bit          up;
  int          next_ok = 0;

  initial begin
    repeat (4) @(posedge ctrl_clk);
    ctrl_rst = 1'b0;
    repeat (8) @(posedge rx_source);
    rx_rst = 1'b0;

    // Two windows with every clock running
    #90us;
    check("every clock in range after two windows", clock_ok == 4'b1111);
    watch_lost = 1'b1;
    #90us;
    watch_lost = 1'b0;
    check($sformatf("no clock_lost while every clock runs (%0d ctrl cycles)", lost_running),
          lost_running == 0);

    wait_up(10, up);
    check("rx end of the bridge up", up);
    access(32'h0000_0101, result);
    check($sformatf("plain write ends OK (status %0d)", result), result == STATUS_OK);
    check("plain write carried out once", times(32'h0000_0101) == 1);

    // A pause of 8 us: longer than the 256-cycle timeout, shorter than a
    // window. The access must end with reset and have no effect, before
    // and after the clock returns.
    caught_access(32'h0000_0202, 8us, result);
    check($sformatf("access caught by an 8 us pause ends with reset (status %0d)", result),
          result == STATUS_RESET);
    #4us;
    check($sformatf("access caught by the pause not carried out (%0d times)", times(32'h0000_0202)),
          times(32'h0000_0202) == 0);

    // Accesses started at steps around the return of the clock: each one
    // with status OK is carried out once, any other not at all.
    for (int trial = 0; trial < 12; trial++) begin
      logic [31:0] value;
      logic [31:0] next_value;
      realtime     offset;

      wait_up(200, up);
      check($sformatf("trial %0d: rx end up before the pause", trial), up);
      value      = 32'h0001_0000 + trial;
      next_value = 32'h0002_0000 + trial;
      offset     = 500ns + trial * 170ns;
      fork
        caught_access(value, 6us, result);
        begin
          #(6us + offset);
          access(next_value, next_result);
        end
      join
      #6us;
      check($sformatf("trial %0d: caught access ends with reset (status %0d)", trial, result),
            result == STATUS_RESET);
      check($sformatf("trial %0d: caught access carried out %0d times", trial, times(value)),
            times(value) == 0);
      if (next_result == STATUS_OK) next_ok++;
      check($sformatf("trial %0d: next access status %0d carried out %0d times", trial, next_result,
                      times(next_value)),
            (next_result == STATUS_OK) ? times(next_value) == 1 : times(next_value) == 0);
    end

    check($sformatf("next access ends OK in some trials (%0d of 12)", next_ok), next_ok > 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
