// Self-checking testbench of the host port, the bridges, the commands, the clocks and the counters.
`timescale 1ns / 1ps
module tb_host;
  import fgotn_pkg::*;

  localparam real SCK_HALF  = 50.0;      // 10 MHz, the SCK limit
  localparam int  TA        = 64;
  localparam real RX_HALF   = 1.6666;    // 300 MHz forwarded clock, free against ref

  localparam logic [7:0] ST_OK      = 8'hA0;
  localparam logic [7:0] ST_TIMEOUT = 8'hA1;
  localparam logic [7:0] ST_RESET   = 8'hA2;
  localparam logic [7:0] ST_REFUSED = 8'hA3;

  // Host register addresses
  localparam logic [15:0] R_ID          = 16'h0000;
  localparam logic [15:0] R_VERSION     = 16'h0001;
  localparam logic [15:0] R_STATUS      = 16'h0002;
  localparam logic [15:0] R_IRQ_STATUS  = 16'h0003;
  localparam logic [15:0] R_IRQ_ENABLE  = 16'h0004;
  localparam logic [15:0] R_SOFT_RESET  = 16'h0005;
  localparam logic [15:0] R_SETPOINT    = 16'h0006;
  localparam logic [15:0] R_SCRATCH     = 16'h0007;
  localparam logic [15:0] R_CLOCK_RX    = 16'h0008;
  localparam logic [15:0] R_CMD_FNOM    = 16'h0010;
  localparam logic [15:0] R_CMD_PUSH    = 16'h0011;
  localparam logic [15:0] R_CMD_CONTROL = 16'h0012;
  localparam logic [15:0] R_CMD_STATUS  = 16'h0013;
  localparam logic [15:0] R_CMD_COUNT   = 16'h0014;
  localparam logic [15:0] R_CMD_FRAME   = 16'h0015;
  localparam logic [15:0] R_SHARE       = 16'h0020;
  localparam logic [15:0] R_RESULT      = 16'h0100;

  // Unit bases
  localparam logic [15:0] U_RX       = 16'h1000;
  localparam logic [15:0] U_DELIN    = 16'h2000;
  localparam logic [15:0] U_COUNTERS = 16'h2800;
  localparam logic [15:0] U_TS0      = 16'h3000;
  localparam logic [15:0] U_LOOP0    = 16'h5000;
  localparam logic [15:0] U_MAPL3    = 16'h6C00;   // muted in this bench
  localparam logic [15:0] U_TX       = 16'h7000;

  // RESULT CODES
  localparam logic [3:0] RES_NONE    = 4'd0;
  localparam logic [3:0] RES_ADMIT   = 4'd1;
  localparam logic [3:0] RES_REFUSE  = 4'd2;
  localparam logic [3:0] RES_INVALID = 4'd3;
  localparam logic [3:0] RES_RESET   = 4'd4;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // CLOCKS AND RESETS
  logic ref_clk = 1'b0;
  logic rx_pad  = 1'b0;
  logic rx_run  = 1'b1;
  logic reset_n = 1'b0;

  always #20 ref_clk = ~ref_clk;

  initial forever begin
    #(RX_HALF);
    rx_pad = rx_run ? ~rx_pad : 1'b0;
  end

  logic rx_eclk, rx_sclk, tx_eclk, tx_eclk90, tx_sclk, core_clk, loop_clk, ctrl_clk;
  logic rx_rst, core_rst, loop_rst, tx_rst, ctrl_rst;
  logic pll_a_lock, pll_b_lock;
  logic soft_rst_rx, soft_rst_core, soft_rst_loop, soft_rst_tx, soft_rst_ctrl;
  logic force_rx = 1'b0, force_core = 1'b0, force_loop = 1'b0, force_tx = 1'b0, force_ctrl = 1'b0;
  logic rx_clock_present;

  clock_reset u_clock_reset (
    .ref_clk          (ref_clk),
    .rx_clk_pad       (rx_pad),
    .reset_n          (reset_n),
    .soft_rst_rx      (soft_rst_rx | force_rx),
    .soft_rst_core    (soft_rst_core | force_core),
    .soft_rst_loop    (soft_rst_loop | force_loop),
    .soft_rst_tx      (soft_rst_tx | force_tx),
    .soft_rst_ctrl    (soft_rst_ctrl | force_ctrl),
    .rx_clock_present (rx_clock_present),
    .rx_eclk          (rx_eclk),
    .rx_sclk          (rx_sclk),
    .tx_eclk          (tx_eclk),
    .tx_eclk90        (tx_eclk90),
    .tx_sclk          (tx_sclk),
    .core_clk         (core_clk),
    .loop_clk         (loop_clk),
    .ctrl_clk         (ctrl_clk),
    .rx_rst           (rx_rst),
    .core_rst         (core_rst),
    .loop_rst         (loop_rst),
    .tx_rst           (tx_rst),
    .ctrl_rst         (ctrl_rst),
    .pll_a_lock       (pll_a_lock),
    .pll_b_lock       (pll_b_lock)
  );

  // TX CLOCK SUBSTITUTE
  // Replaces tx_sclk at the DUT and the tx units, at a period set by a test.
  logic tx_fake = 1'b0;
  bit   tx_fake_on = 1'b0;
  real  tx_fake_half = 3.3;
  wire  tx_sclk_dut = tx_fake_on ? tx_fake : tx_sclk;

  initial forever begin
    #(tx_fake_half);
    tx_fake = ~tx_fake;
  end

  // QSPI BUS
  logic       sck = 1'b0;
  logic       cs_n = 1'b1;
  logic       host_oe = 1'b0;
  logic [3:0] host_io = 4'h0;
  wire  [3:0] qspi_io;
  wire        irq_n;

  assign qspi_io = host_oe ? host_io : 4'bzzzz;
  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);
  pullup (irq_n);

  // FRAME NUMBER, CORE DOMAIN
  int          frame_period = 200;
  int          frame_cycle = 0;
  logic [15:0] core_frame = 16'd0;
  logic        jump_req = 1'b0;
  logic [15:0] jump_value = 16'd0;

  always @(posedge core_clk) begin
    if (jump_req) begin
      core_frame  <= jump_value;
      frame_cycle <= 0;
      jump_req    <= 1'b0;
    end else if (frame_cycle >= frame_period - 1) begin
      frame_cycle <= 0;
      core_frame  <= core_frame + 16'd1;
    end else begin
      frame_cycle <= frame_cycle + 1;
    end
  end

  // DUT
  logic        rx_req, rx_we, rx_ack, core_req, core_we, core_ack;
  logic        loop_req, loop_we, loop_ack, tx_req, tx_we, tx_ack;
  logic [5:0]  rx_unit, core_unit, loop_unit, tx_unit;
  logic [9:0]  rx_addr, core_addr, loop_addr, tx_addr;
  logic [31:0] rx_wdata, core_wdata, loop_wdata, tx_wdata;
  logic [31:0] rx_rdata, core_rdata, loop_rdata, tx_rdata;
  logic        cmd_c_valid, cmd_l_valid;
  logic [1:0]  cmd_c_op, cmd_l_op;
  logic [8:0]  cmd_c_service, cmd_l_service;
  logic [31:0] cmd_c_fnom, cmd_l_fnom;
  logic [2:0]  cmd_c_profile, cmd_l_profile;
  logic [15:0] cmd_c_frame, cmd_l_frame;
  logic [7:0]  setpoint;

  host_interface u_dut (
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .ref_clk(ref_clk),
    .qspi_sck(sck), .qspi_cs_n(cs_n), .qspi_io(qspi_io), .irq_n(irq_n),
    .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
    .rx_sclk(rx_sclk), .rx_rst(rx_rst), .core_clk(core_clk), .core_rst(core_rst),
    .loop_clk(loop_clk), .loop_rst(loop_rst), .tx_sclk(tx_sclk_dut), .tx_rst(tx_rst),
    .soft_rst_rx(soft_rst_rx), .soft_rst_core(soft_rst_core), .soft_rst_loop(soft_rst_loop),
    .soft_rst_tx(soft_rst_tx), .soft_rst_ctrl(soft_rst_ctrl),
    .rx_clock_present(rx_clock_present), .core_frame(core_frame),
    .rx_req(rx_req), .rx_we(rx_we), .rx_unit(rx_unit), .rx_addr(rx_addr), .rx_wdata(rx_wdata),
    .rx_ack(rx_ack), .rx_rdata(rx_rdata),
    .core_req(core_req), .core_we(core_we), .core_unit(core_unit), .core_addr(core_addr),
    .core_wdata(core_wdata), .core_ack(core_ack), .core_rdata(core_rdata),
    .loop_req(loop_req), .loop_we(loop_we), .loop_unit(loop_unit), .loop_addr(loop_addr),
    .loop_wdata(loop_wdata), .loop_ack(loop_ack), .loop_rdata(loop_rdata),
    .tx_req(tx_req), .tx_we(tx_we), .tx_unit(tx_unit), .tx_addr(tx_addr), .tx_wdata(tx_wdata),
    .tx_ack(tx_ack), .tx_rdata(tx_rdata),
    .cmd_c_valid(cmd_c_valid), .cmd_c_op(cmd_c_op), .cmd_c_service(cmd_c_service),
    .cmd_c_fnom(cmd_c_fnom), .cmd_c_profile(cmd_c_profile), .cmd_c_frame(cmd_c_frame),
    .cmd_l_valid(cmd_l_valid), .cmd_l_op(cmd_l_op), .cmd_l_service(cmd_l_service),
    .cmd_l_fnom(cmd_l_fnom), .cmd_l_profile(cmd_l_profile), .cmd_l_frame(cmd_l_frame),
    .setpoint(setpoint)
  );

  // DOMAIN UNITS
  int rx_requests, rx_requests_in_reset, core_requests, core_requests_in_reset;
  int loop_requests, loop_requests_in_reset, tx_requests, tx_requests_in_reset;
  logic        model_core_ack, counters_ack;
  logic [31:0] model_core_rdata, counters_rdata;

  tb_reg_responder #(.FIRST(6'd4), .LAST(6'd4)) u_rx_units (
    .clk(rx_sclk), .rst(rx_rst), .req(rx_req), .we(rx_we), .unit(rx_unit), .addr(rx_addr),
    .wdata(rx_wdata), .ack(rx_ack), .rdata(rx_rdata),
    .requests(rx_requests), .requests_in_reset(rx_requests_in_reset)
  );
  tb_reg_responder #(.FIRST(6'd8), .LAST(6'd19), .SKIP(6'd10)) u_core_units (
    .clk(core_clk), .rst(core_rst), .req(core_req), .we(core_we), .unit(core_unit),
    .addr(core_addr), .wdata(core_wdata), .ack(model_core_ack), .rdata(model_core_rdata),
    .requests(core_requests), .requests_in_reset(core_requests_in_reset)
  );
  tb_reg_responder #(.FIRST(6'd20), .LAST(6'd27), .MUTE(6'd27)) u_loop_units (
    .clk(loop_clk), .rst(loop_rst), .req(loop_req), .we(loop_we), .unit(loop_unit),
    .addr(loop_addr), .wdata(loop_wdata), .ack(loop_ack), .rdata(loop_rdata),
    .requests(loop_requests), .requests_in_reset(loop_requests_in_reset)
  );
  tb_reg_responder #(.FIRST(6'd28), .LAST(6'd28)) u_tx_units (
    .clk(tx_sclk_dut), .rst(tx_rst), .req(tx_req), .we(tx_we), .unit(tx_unit), .addr(tx_addr),
    .wdata(tx_wdata), .ack(tx_ack), .rdata(tx_rdata),
    .requests(tx_requests), .requests_in_reset(tx_requests_in_reset)
  );

  // COUNTERS
  logic [7:0]  cnt_valid = '0;
  logic [71:0] cnt_service = '0;
  logic [23:0] cnt_id = '0;
  logic [63:0] cnt_amount = '0;

  service_counters u_counters (
    .core_clk(core_clk), .core_rst(core_rst),
    .cnt_valid(cnt_valid), .cnt_service(cnt_service), .cnt_id(cnt_id), .cnt_amount(cnt_amount),
    .reg_req(core_req && core_unit == 6'd10), .reg_we(core_we), .reg_addr(core_addr),
    .reg_wdata(core_wdata), .reg_ack(counters_ack), .reg_rdata(counters_rdata)
  );

  assign core_ack   = model_core_ack | counters_ack;
  assign core_rdata = (model_core_ack ? model_core_rdata : '0) | (counters_ack ? counters_rdata : '0);

  // Second instance on the same events, read straight through its port
  logic        direct_req = 1'b0;
  logic        direct_we = 1'b0;
  logic [9:0]  direct_addr = '0;
  logic [31:0] direct_wdata = '0;
  logic        direct_ack;
  logic [31:0] direct_rdata;

  service_counters u_counters_direct (
    .core_clk(core_clk), .core_rst(core_rst),
    .cnt_valid(cnt_valid), .cnt_service(cnt_service), .cnt_id(cnt_id), .cnt_amount(cnt_amount),
    .reg_req(direct_req), .reg_we(direct_we), .reg_addr(direct_addr),
    .reg_wdata(direct_wdata), .reg_ack(direct_ack), .reg_rdata(direct_rdata)
  );

  // Event source and reference counts
  logic [31:0] expected [SERVICES*8];
  logic        events_on = 1'b0;
  int          events_sent = 0;
  int          service_span = 128;     // indices used per group
  bit          allow_ignored = 1'b1;   // some events carry id 7

  initial for (int i = 0; i < SERVICES*8; i++) expected[i] = '0;

  always @(posedge core_clk) begin
    logic [8:0] service;
    logic [2:0] id;
    logic [7:0] amount;
    for (int k = 0; k < 8; k++) begin
      service = {2'(k % 4), 7'($urandom_range(0, service_span - 1))};
      // the timestampers count every id but 5, the mappers only id 5
      id      = (allow_ignored && $urandom_range(0, 15) == 0) ? 3'd7 :
                (k >= 4) ? 3'd5 : 3'($urandom_range(0, 5));
      if (k < 4 && id == 3'd5) id = 3'd6;
      amount  = 8'($urandom_range(0, 255));
      cnt_valid[k]          <= events_on;
      cnt_service[9*k +: 9] <= service;
      cnt_id[3*k +: 3]      <= id;
      cnt_amount[8*k +: 8]  <= amount;
      if (events_on && id != 3'd7) begin
        expected[{service, id}] = expected[{service, id}] + 32'(amount);
        events_sent = events_sent + 1;
      end
    end
  end

  // COMMAND MONITORS
  logic [61:0] core_msgs [1024];
  logic [61:0] loop_msgs [1024];
  int          core_msg_count = 0;
  int          loop_msg_count = 0;
  int          msg_in_reset = 0;

  // Configuration of each side as its units hold it, and the host's as the
  // fold of the admitted commands: {in use, profile, F_nom}. A message
  // replaces the side's pending entry {valid, op, profile, F_nom, n0}, which
  // takes effect at n0 (the loop's visit for n0 comes three frames early).
  logic [35:0] core_cfg [SERVICES];
  logic [35:0] loop_cfg [SERVICES];
  logic [53:0] core_pend [SERVICES];
  logic [53:0] loop_pend [SERVICES];
  logic [35:0] host_cfg [SERVICES];
  logic [7:0]  core_share [4];
  logic [7:0]  loop_share [4];
  logic [7:0]  host_share [4];

  initial begin
    for (int i = 0; i < SERVICES; i++) begin
      core_cfg[i]  = '0;
      loop_cfg[i]  = '0;
      host_cfg[i]  = '0;
      core_pend[i] = '0;
      loop_pend[i] = '0;
    end
    for (int g = 0; g < 4; g++) begin
      core_share[g] = 8'd33;
      loop_share[g] = 8'd33;
      host_share[g] = 8'd33;
    end
  end

  function automatic logic [35:0] fold_cfg(input logic [35:0] cfg, input logic [1:0] op,
                                           input logic [2:0] profile, input logic [31:0] fnom);
    case (op)
      CMD_ADD:    return {1'b1, profile, fnom};
      CMD_DELETE: return '0;
      CMD_RERATE: return {cfg[35], profile, fnom};
      default:    return cfg;
    endcase
  endfunction

  function automatic bit pend_due(input logic [53:0] pend, input int early);
    return pend[53] && $signed(core_frame + 16'(early) - pend[15:0]) >= 0;
  endfunction

  task automatic settle_tables(input logic [8:0] service);
    if (pend_due(core_pend[service], 0)) begin
      core_cfg[service]     = fold_cfg(core_cfg[service], core_pend[service][52:51], core_pend[service][50:48],
                                       core_pend[service][47:16]);
      core_pend[service][53] = 1'b0;
    end
    if (pend_due(loop_pend[service], 3)) begin
      loop_cfg[service]     = fold_cfg(loop_cfg[service], loop_pend[service][52:51], loop_pend[service][50:48],
                                       loop_pend[service][47:16]);
      loop_pend[service][53] = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    if (cmd_c_valid && !core_rst) begin
      settle_tables(cmd_c_service);
      if (cmd_c_op == CMD_SHARE) core_share[cmd_c_service[1:0]] = cmd_c_fnom[7:0];
      else core_pend[cmd_c_service] = {1'b1, cmd_c_op, cmd_c_profile, cmd_c_fnom, cmd_c_frame};
    end
  end

  always @(posedge loop_clk) begin
    if (cmd_l_valid && !loop_rst) begin
      settle_tables(cmd_l_service);
      if (cmd_l_op == CMD_SHARE) loop_share[cmd_l_service[1:0]] = cmd_l_fnom[7:0];
      else loop_pend[cmd_l_service] = {1'b1, cmd_l_op, cmd_l_profile, cmd_l_fnom, cmd_l_frame};
    end
  end

  always @(posedge core_clk) begin
    if (cmd_c_valid) begin
      core_msgs[core_msg_count % 1024] = {cmd_c_op, cmd_c_service, cmd_c_fnom, cmd_c_profile, cmd_c_frame};
      core_msg_count = core_msg_count + 1;
      if (core_rst) msg_in_reset = msg_in_reset + 1;
    end
  end

  always @(posedge loop_clk) begin
    if (cmd_l_valid) begin
      loop_msgs[loop_msg_count % 1024] = {cmd_l_op, cmd_l_service, cmd_l_fnom, cmd_l_profile, cmd_l_frame};
      loop_msg_count = loop_msg_count + 1;
      if (loop_rst) msg_in_reset = msg_in_reset + 1;
    end
  end

  always @(posedge u_dut.u_commands.ready)
    $display("command processor ready at %0t, frame 0x%04h", $realtime, u_dut.u_commands.frame_now);

  realtime batch_start;
  always @(posedge u_dut.u_commands.busy) batch_start = $realtime;
  always @(negedge u_dut.u_commands.busy)
    if (u_dut.u_commands.counts[9:0] > 10'd100)
      $display("batch of %0d admitted took %0.0f ns", u_dut.u_commands.counts[9:0], $realtime - batch_start);

  // Watch rx for resets caused by other domains
  int rx_resets = 0;
  always @(posedge rx_rst) rx_resets = rx_resets + 1;

  // QSPI HOST
  task automatic sck_cycle(input bit drive, input logic [3:0] nibble, output logic [3:0] sampled);
    host_oe = drive;
    host_io = nibble;
    #(SCK_HALF);
    sampled = qspi_io;
    sck = 1'b1;
    #(SCK_HALF);
    sck = 1'b0;
  endtask

  int turnaround_checked = 0;
  int turnaround_errors = 0;
  bit turnaround_bad;

  task automatic qspi_transfer(input logic [7:0] command, input logic [15:0] addr,
                               input logic [31:0] wdata, output logic [7:0] status,
                               output logic [31:0] rdata);
    logic [3:0] nibble;
    logic [3:0] unused;
    bit         write;
    write = (command == 8'h02);
    cs_n = 1'b0;
    #50;
    sck_cycle(1'b1, command[7:4], unused);
    sck_cycle(1'b1, command[3:0], unused);
    for (int i = 3; i >= 0; i--) sck_cycle(1'b1, addr[4*i +: 4], unused);
    if (write) for (int i = 7; i >= 0; i--) sck_cycle(1'b1, wdata[4*i +: 4], unused);
    turnaround_bad = 1'b0;
    for (int i = 0; i < TA; i++) begin
      sck_cycle(1'b0, 4'h0, unused);
      if (i >= 2 && unused !== 4'h0) turnaround_bad = 1'b1;
    end
    sck_cycle(1'b0, 4'h0, nibble);
    status[7:4] = nibble;
    // The target drives 0 from the second turnaround edge on. Only a
    // transaction that it answered with the status mark is judged.
    if (nibble == 4'hA) begin
      turnaround_checked++;
      if (turnaround_bad) turnaround_errors++;
    end
    sck_cycle(1'b0, 4'h0, nibble);
    status[3:0] = nibble;
    rdata = '0;
    if (!write) for (int i = 7; i >= 0; i--) begin
      sck_cycle(1'b0, 4'h0, nibble);
      rdata[4*i +: 4] = nibble;
    end
    #50;
    cs_n = 1'b1;
    #100;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, output logic [7:0] status);
    logic [31:0] unused;
    qspi_transfer(8'h02, addr, data, status, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, output logic [7:0] status);
    qspi_transfer(8'h0B, addr, 32'd0, status, data);
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data,
                              input logic [7:0] want, input string what);
    logic [7:0] status;
    reg_write(addr, data, status);
    check(status == want, $sformatf("%s: write 0x%04h status 0x%02h, want 0x%02h", what, addr, status, want));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] want_data,
                             input logic [7:0] want, input string what);
    logic [7:0]  status;
    logic [31:0] data;
    reg_read(addr, data, status);
    check(status == want && (want != ST_OK || data == want_data),
          $sformatf("%s: read 0x%04h status 0x%02h data 0x%08h, want 0x%02h 0x%08h",
                    what, addr, status, data, want, want_data));
  endtask

  function automatic logic [31:0] model_value(input logic [15:0] addr);
    return {8'(addr[15:10]), 8'(addr[3:0]), 16'hC0DE};
  endfunction

  // COMMAND HELPERS
  task automatic push(input logic [1:0] op, input logic [8:0] service, input logic [2:0] profile,
                      input logic [31:0] fnom, input bit commit, output logic [7:0] status);
    logic [7:0] first;
    reg_write(R_CMD_FNOM, fnom, first);
    reg_write(R_CMD_PUSH, {commit, 13'd0, op, 1'b0, profile, 3'd0, service}, status);
    if (first != ST_OK) status = first;
  endtask

  task automatic wait_batch();
    logic [31:0] data;
    logic [7:0]  status;
    do begin
      #2000;
      reg_read(R_CMD_STATUS, data, status);
    end while (status != ST_OK || data[16]);
  endtask

  task automatic result_of(input int index, output logic [3:0] code);
    logic [31:0] data;
    logic [7:0]  status;
    reg_read(R_RESULT + 16'(index / 8), data, status);
    code = data[4*(index % 8) +: 4];
  endtask

  task automatic run_one(input logic [1:0] op, input logic [8:0] service, input logic [2:0] profile,
                         input logic [31:0] fnom, input logic [3:0] want, input string what);
    logic [7:0] status;
    logic [3:0] code;
    push(op, service, profile, fnom, 1'b1, status);
    check(status == ST_OK, $sformatf("%s: push status 0x%02h", what, status));
    wait_batch();
    result_of(0, code);
    check(code == want, $sformatf("%s: result %0d, want %0d", what, code, want));
  endtask

  task automatic jump_frame(input logic [15:0] value);
    @(posedge core_clk);
    jump_value <= value;
    jump_req   <= 1'b1;
    @(posedge core_clk);
    #200;
  endtask

  // Moves to position 8 of the multiframe after next and waits for the copy
  task automatic next_multiframes(input int count);
    logic [15:0] base;
    for (int i = 0; i < count; i++) begin
      base = {core_frame[15:9] + 7'd1, 9'd0};
      jump_frame(base);
      jump_frame(base + 16'd8);
    end
  endtask

  // COUNTER HELPERS
  task automatic direct_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata);
    @(posedge core_clk);
    direct_req   <= 1'b1;
    direct_we    <= we;
    direct_addr  <= addr;
    direct_wdata <= wdata;
    @(posedge core_clk);
    direct_req <= 1'b0;
    while (!direct_ack) @(posedge core_clk);
    rdata = direct_rdata;
  endtask

  task automatic direct_count(input logic [8:0] service, input logic [2:0] id, output logic [31:0] value,
                              output int wait_cycles);
    logic [31:0] data;
    direct_access(1'b1, 10'h000, {13'd0, id, 7'd0, service}, data);
    wait_cycles = 0;
    do begin
      direct_access(1'b0, 10'h002, 32'd0, data);
      wait_cycles++;
    end while (data[0] && wait_cycles < 100000);
    direct_access(1'b0, 10'h001, 32'd0, value);
  endtask

  // TIMEOUT BOUND
  // Cycles from a bridge start to its done, measured in ctrl cycles
  int   bridge_cycles = 0;
  logic bridge_running = 1'b0;

  always @(posedge ctrl_clk) begin
    if (|u_dut.bridge_start) begin
      bridge_running <= 1'b1;
      bridge_cycles  <= 0;
    end else if (bridge_running) begin
      bridge_cycles <= bridge_cycles + 1;
      if (|u_dut.bridge_done) bridge_running <= 1'b0;
    end
  end

  // TESTS
  logic [31:0] data;
  logic [7:0]  status;
  logic [3:0]  code;
  int          ok_count;
  int          reset_count;

  task automatic test_power_up();
    expect_read(R_ID, 32'h6667_4F54, ST_OK, "ID");
    expect_read(R_VERSION, 32'h0001_0000, ST_OK, "VERSION");
    expect_read(R_SETPOINT, 32'(SETPOINT_DEFAULT), ST_OK, "SETPOINT default");
    check(setpoint == 8'(SETPOINT_DEFAULT), "setpoint level in core is the default after reset");
    expect_write(R_SCRATCH, 32'h1234_5678, ST_OK, "SCRATCH write");
    expect_read(R_SCRATCH, 32'h1234_5678, ST_OK, "SCRATCH read back");
    expect_write(R_SETPOINT, 32'd180, ST_OK, "SETPOINT write");
    #500;
    check(setpoint == 8'd180, "setpoint level in core follows the register");
    expect_read(16'h0300, 32'd0, ST_REFUSED, "unmapped ctrl register");
    expect_read(16'h0C00, 32'd0, ST_REFUSED, "unmapped unit select");
    qspi_transfer(8'h5A, R_ID, 32'd0, status, data);
    check(status == ST_REFUSED, $sformatf("unknown command status 0x%02h", status));
  endtask

  task automatic test_clocks();
    reg_read(R_STATUS, data, status);
    check(status == ST_OK && data[7:4] == 4'hF && data[2] && data[1:0] == 2'b11,
          $sformatf("STATUS clocks ok and locked: 0x%08h", data));
    check(data[11:8] == 4'hF, $sformatf("STATUS every domain up: 0x%08h", data));
    for (int k = 0; k < 4; k++) begin
      reg_read(R_CLOCK_RX + 16'(k), data, status);
      case (k)
        0, 3: check(data[31] && data[15:0] >= 16'd6136 && data[15:0] <= 16'd6152,
                    $sformatf("clock count %0d = %0d", k, data[15:0]));
        1:    check(data[31] && data[15:0] >= 16'd4095 && data[15:0] <= 16'd4097,
                    $sformatf("clock count core = %0d", data[15:0]));
        2:    check(data[31] && data[15:0] >= 16'd3276 && data[15:0] <= 16'd3278,
                    $sformatf("clock count loop = %0d", data[15:0]));
      endcase
    end
  endtask

  // tx_sclk at 6206 and at 6205 counts per window, one above and at the
  // upper limit of +1%. The read of the count shows the check of its window.
  task automatic clock_limit_case(input real half, input int want_count, input bit want_ok);
    int seen;
    int wrong;
    tx_fake_half = half;
    tx_fake_on   = 1'b1;
    #150000;
    seen  = 0;
    wrong = 0;
    for (int r = 0; r < 8; r++) begin
      reg_read(R_CLOCK_RX + 16'd3, data, status);
      if (status == ST_OK && data[15:0] == 16'(want_count)) begin
        seen++;
        if (data[31] != want_ok) wrong++;
      end
      #20000;
    end
    check(seen > 0, $sformatf("tx count %0d seen in %0d of 8 reads", want_count, seen));
    check(wrong == 0, $sformatf("tx count %0d judged %s in %0d of %0d reads", want_count,
                                want_ok ? "lost" : "good", wrong, seen));
  endtask

  task automatic test_clock_limit();
    clock_limit_case(3.3, 6206, 1'b0);
    clock_limit_case(3.3005, 6205, 1'b1);
    tx_fake_on = 1'b0;
    #150000;
    reg_read(R_STATUS, data, status);
    check(data[7] && data[11], $sformatf("tx clock good and tx up again: 0x%08h", data));
    expect_write(R_IRQ_STATUS, 32'hFF, ST_OK, "IRQ clear after the clock limits");
    expect_read(U_TX + 16'd1, model_value(U_TX + 16'd1), ST_OK, "tx read after the clock limits");
  endtask

  task automatic test_remote();
    expect_read(U_RX + 16'd3, model_value(U_RX + 16'd3), ST_OK, "rx read");
    expect_write(U_RX + 16'd3, 32'hAAAA_0001, ST_OK, "rx write");
    expect_read(U_RX + 16'd3, 32'hAAAA_0001, ST_OK, "rx read back");
    expect_read(U_DELIN + 16'd5, model_value(U_DELIN + 16'd5), ST_OK, "core delineation read");
    expect_write(U_TS0 + 16'h0402, 32'hBBBB_0002, ST_OK, "core timestamper 1 write");
    expect_read(U_TS0 + 16'h0402, 32'hBBBB_0002, ST_OK, "core timestamper 1 read back");
    expect_read(U_LOOP0 + 16'h0807, model_value(U_LOOP0 + 16'h0807), ST_OK, "loop engine 2 read");
    expect_write(U_LOOP0 + 16'h0807, 32'hCCCC_0003, ST_OK, "loop write");
    expect_read(U_LOOP0 + 16'h0807, 32'hCCCC_0003, ST_OK, "loop read back");
    expect_read(U_TX + 16'd1, model_value(U_TX + 16'd1), ST_OK, "tx read");
    expect_write(U_TX + 16'd1, 32'hDDDD_0004, ST_OK, "tx write");
    expect_read(U_TX + 16'd1, 32'hDDDD_0004, ST_OK, "tx read back");
    expect_read(U_MAPL3, 32'd0, ST_TIMEOUT, "unit that never acknowledges");
    expect_read(U_TX + 16'd2, model_value(U_TX + 16'd2), ST_OK, "access after an unacknowledged one");
  endtask

  task automatic test_commands_basic();
    // Before two multiframes have passed a commit is refused
    push(CMD_ADD, 9'd130, 3'd1, 32'h1000_0000, 1'b1, status);
    check(status == ST_REFUSED, $sformatf("commit before ready is refused: 0x%02h", status));
    expect_read(R_CMD_STATUS, 32'h0000_0000, ST_OK, "a refused push with commit queues nothing");
    expect_write(R_CMD_CONTROL, 32'd2, ST_OK, "clear queue");
    next_multiframes(2);
    reg_read(R_CMD_STATUS, data, status);
    check(data[17], $sformatf("processor ready after two multiframes: 0x%08h", data));

    core_msg_count = 0;
    loop_msg_count = 0;
    run_one(CMD_ADD, 9'd130, 3'd5, 32'h1200_0000, RES_ADMIT, "add admitted");
    reg_read(R_CMD_FRAME, data, status);
    check(data[15:0] == {core_frame[15:9] + 7'd2, 9'd0},
          $sformatf("n0 is the first frame of the multiframe after next: 0x%04h", data[15:0]));
    #2000;
    check(core_msg_count == 1 && loop_msg_count == 1, "add sent once to core and loop");
    check(core_msgs[0] == {CMD_ADD, 9'd130, 32'h1200_0000, 3'd5, data[15:0]}, "core add message fields");
    check(loop_msgs[0] == core_msgs[0], "loop add message equals core");

    run_one(CMD_RERATE, 9'd130, 3'd2, 32'h1300_0000, RES_INVALID, "re-rate while the add is pending");
    run_one(CMD_ADD, 9'd131, 3'd0, 32'h03FF_FFFF, RES_INVALID, "add below the F_nom range");
    run_one(CMD_ADD, 9'd131, 3'd0, 32'hC800_0001, RES_INVALID, "add above the F_nom range");
    run_one(CMD_DELETE, 9'd132, 3'd0, 32'h0, RES_INVALID, "delete of an idle service");
    run_one(CMD_RERATE, 9'd133, 3'd0, 32'h1000_0000, RES_INVALID, "re-rate of an idle service");
    run_one(CMD_SHARE, 9'd1, 3'd0, 32'd133, RES_INVALID, "share above 132 words");
    run_one(CMD_SHARE, 9'd5, 3'd0, 32'd20, RES_INVALID, "share with a bad group field");
    run_one(CMD_SHARE, 9'd2, 3'd0, 32'd34, RES_REFUSE, "share sum above 132 words");
    run_one(CMD_SHARE, 9'd1, 3'd0, 32'd0, RES_REFUSE, "share below the group load");
    run_one(CMD_SHARE, 9'd2, 3'd0, 32'd0, RES_ADMIT, "share 0 for an empty group");
    run_one(CMD_SHARE, 9'd2, 3'd0, 32'd31, RES_INVALID, "second share change for one n0");

    next_multiframes(2);
    run_one(CMD_ADD, 9'd130, 3'd5, 32'h1200_0000, RES_INVALID, "add of an active service");
    run_one(CMD_RERATE, 9'd130, 3'd2, 32'h1300_0000, RES_ADMIT, "re-rate admitted");
    run_one(CMD_SHARE, 9'd3, 3'd0, 32'd66, RES_ADMIT, "share increase into the freed words");
    reg_read(R_SHARE + 16'd3, data, status);
    check(data[16] && data[15:8] == 8'd66 && data[7:0] == 8'd33,
          $sformatf("share 3 pending 66 over 33: 0x%08h", data));
    #2000;
    check(core_msgs[(core_msg_count - 2) % 1024] == {CMD_RERATE, 9'd130, 32'h1300_0000, 3'd2,
                                                    core_msgs[(core_msg_count - 1) % 1024][15:0]},
          "re-rate message fields");
    check(core_msgs[(core_msg_count - 1) % 1024][61:16] == {CMD_SHARE, 9'd3, 32'd66, 3'd0},
          "share message fields");

    next_multiframes(2);
    run_one(CMD_DELETE, 9'd130, 3'd0, 32'h0, RES_ADMIT, "delete admitted");
    run_one(CMD_SHARE, 9'd3, 3'd0, 32'd33, RES_ADMIT, "share 3 back to 33");
    run_one(CMD_SHARE, 9'd2, 3'd0, 32'd33, RES_REFUSE, "share 2 refused while share 3 still counts 66");
    #2000;
    check(core_msgs[(core_msg_count - 2) % 1024][61:60] == CMD_DELETE, "delete message sent");
    next_multiframes(2);
    run_one(CMD_SHARE, 9'd2, 3'd0, 32'd33, RES_ADMIT, "share 2 back to 33");
    #2000;
    check(core_msg_count == loop_msg_count, "core and loop got the same number of messages");
    check(core_msg_count == 7, $sformatf("seven admitted commands sent: %0d", core_msg_count));

    // Boundary of the load sum with one service in a one-word share
    next_multiframes(2);
    run_one(CMD_SHARE, 9'd2, 3'd0, 32'd1, RES_ADMIT, "share 2 down to one word");
    next_multiframes(2);
    run_one(CMD_ADD, 9'd260, 3'd0, 32'h3FFC_0041, RES_REFUSE, "add one above the load boundary");
    run_one(CMD_ADD, 9'd260, 3'd0, 32'h3FFC_0040, RES_ADMIT, "add at the load boundary");
    next_multiframes(2);
    run_one(CMD_RERATE, 9'd260, 3'd0, 32'h3FFC_0041, RES_REFUSE, "re-rate one above the load boundary");

    // Pending commands count with the larger load and the smaller share
    run_one(CMD_RERATE, 9'd260, 3'd0, 32'h1000_0000, RES_ADMIT, "re-rate down to 1 byte");
    run_one(CMD_ADD, 9'd261, 3'd0, 32'h2800_0000, RES_REFUSE, "add while the re-rate down is pending");
    next_multiframes(2);
    run_one(CMD_ADD, 9'd261, 3'd0, 32'h2800_0000, RES_ADMIT, "add once the re-rate is in force");
    run_one(CMD_SHARE, 9'd2, 3'd0, 32'd2, RES_ADMIT, "share 2 up to two words");
    run_one(CMD_ADD, 9'd262, 3'd0, 32'h4000_0000, RES_REFUSE, "add while the share increase is pending");
    reg_read(R_SHARE + 16'd2, data, status);
    check(data == {15'd0, 1'b1, 8'd2, 8'd1}, $sformatf("share 2 register while pending: 0x%08h", data));
    next_multiframes(2);
    run_one(CMD_ADD, 9'd262, 3'd0, 32'h4000_0000, RES_ADMIT, "add once the share increase is in force");
    reg_read(R_SHARE + 16'd2, data, status);
    check(data[7:0] == 8'd2 && !data[16], $sformatf("share 2 register in force: 0x%08h", data));
    next_multiframes(2);
    for (int s = 260; s <= 262; s++) push(CMD_DELETE, 9'(s), 3'd0, 32'd0, 1'b0, status);
    expect_write(R_CMD_CONTROL, 32'd1, ST_OK, "commit three deletes");
    wait_batch();
    reg_read(R_CMD_COUNT, data, status);
    check(data[9:0] == 10'd3, $sformatf("three deletes admitted: 0x%08h", data));
    next_multiframes(2);
    run_one(CMD_SHARE, 9'd2, 3'd0, 32'd33, RES_ADMIT, "share 2 back to 33 words");
  endtask

  task automatic test_admission_limit();
    int admitted;
    int refused;
    next_multiframes(1);
    for (int i = 0; i < 128; i++) begin
      push(CMD_ADD, 9'(i), 3'd0, 32'h2100_0000, 1'b0, status);
      if (status != ST_OK) check(1'b0, $sformatf("push %0d status 0x%02h", i, status));
    end
    expect_write(R_CMD_CONTROL, 32'd1, ST_OK, "commit 128 adds");
    wait_batch();
    reg_read(R_CMD_COUNT, data, status);
    admitted = data[9:0];
    refused  = data[19:10];
    check(admitted == 126 && refused == 2 && data[29:20] == 0,
          $sformatf("128 at 2.0625 bytes in 33 words: %0d admitted, %0d refused", admitted, refused));
    result_of(125, code);
    check(code == RES_ADMIT, "entry 125 admitted");
    result_of(126, code);
    check(code == RES_REFUSE, "entry 126 refused by admission");
    result_of(127, code);
    check(code == RES_REFUSE, "entry 127 refused by admission");

    // Clean up with one batch of deletes
    next_multiframes(2);
    for (int i = 0; i < 126; i++) push(CMD_DELETE, 9'(i), 3'd0, 32'd0, 1'b0, status);
    expect_write(R_CMD_CONTROL, 32'd1, ST_OK, "commit 126 deletes");
    wait_batch();
    reg_read(R_CMD_COUNT, data, status);
    check(data[9:0] == 126, $sformatf("126 deletes admitted: 0x%08h", data));
  endtask

  // A domain reset while a command is delivered. When the reset lands in
  // the cycle of the push, the FIFO is already flushed and the command is
  // refused with reset. A reset one cycle later loses the command on that
  // side, so the processor sends it again once the side is up.
  int core_pushes = 0;
  always @(posedge u_dut.u_commands.core_push) core_pushes = core_pushes + 1;

  task automatic delivery_case(input logic [8:0] service, input bit late, input bit both,
                               input logic [3:0] want, input int want_messages, input string what);
    int c0;
    int l0;
    int p0;
    p0 = core_pushes;
    c0 = core_msg_count;
    l0 = loop_msg_count;
    fork
      push(CMD_ADD, service, 3'd1, 32'h1000_0000, 1'b1, status);
      begin
        fork
          @(posedge u_dut.u_commands.core_push);
          #20000;
        join_any
        disable fork;
        if (late) begin
          @(posedge ctrl_clk);
          #1;
        end
        force_core = 1'b1;
        force_loop = both;
        #300;
        force_core = 1'b0;
        force_loop = 1'b0;
      end
    join
    wait_batch();
    result_of(0, code);
    check(code == want, $sformatf("%s: result %0d, want %0d", what, code, want));
    #2000;
    check(core_msg_count == c0 + want_messages && loop_msg_count == l0 + want_messages,
          $sformatf("%s: messages core %0d loop %0d, want %0d", what, core_msg_count - c0,
                    loop_msg_count - l0, want_messages));
    if (want_messages > 0) check(core_msgs[c0 % 1024] == loop_msgs[l0 % 1024], {what, ": same command"});
    if (late) check(core_pushes - p0 == 2, $sformatf("%s: sent to core %0d times", what, core_pushes - p0));
  endtask

  task automatic test_delivery_reset();
    next_multiframes(1);
    delivery_case(9'd504, 1'b0, 1'b0, RES_RESET, 0, "core reset at the push");
    delivery_case(9'd505, 1'b1, 1'b0, RES_ADMIT, 1, "core reset after the push");
    delivery_case(9'd506, 1'b1, 1'b1, RES_ADMIT, 1, "core and loop reset after the push");
    reg_read(R_STATUS, data, status);
    check(!data[14], "no split reported");
  endtask

  // The loop reset lands one ctrl cycle after the push of the armed command.
  bit split_armed = 1'b0;

  always @(posedge u_dut.u_commands.core_push) begin
    if (split_armed) begin
      split_armed = 1'b0;
      @(posedge ctrl_clk);
      #1;
      force_loop = 1'b1;
    end
  end

  // A command that reached core while loop stays in reset past the resend
  // deadline and past n0. Afterwards both sides must hold what the host
  // holds, so the command must be undone on core.
  task automatic split_case(input logic [1:0] op, input logic [8:0] service, input logic [2:0] profile,
                            input logic [31:0] fnom, input string what);
    int          c0;
    logic [15:0] n0;
    c0 = core_msg_count;
    split_armed = 1'b1;
    push(op, service, profile, fnom, 1'b1, status);
    for (int t = 0; t < 2000 && core_msg_count == c0; t++) #100;
    if (core_msg_count == c0 || !loop_rst) begin
      check(1'b0, $sformatf("%s: push status 0x%02h, core took no command with loop in reset", what, status));
      split_armed = 1'b0;
      force_loop  = 1'b0;
      wait_batch();
      return;
    end
    n0 = core_msgs[c0 % 1024][15:0];
    jump_frame(n0 - 16'd1024 + 16'd502);
    wait_batch();
    result_of(0, code);
    check(code == RES_RESET, $sformatf("%s: result %0d, want reset", what, code));
    jump_frame(n0 + 16'd8);
    #20000;
    force_loop = 1'b0;
    #40000;
    settle_tables(service);
    if (op != CMD_SHARE) check(core_cfg[service] == host_cfg[service] && loop_cfg[service] == host_cfg[service],
          $sformatf("%s: core %09h loop %09h host %09h", what, core_cfg[service], loop_cfg[service],
                    host_cfg[service]));
  endtask

  task automatic test_split_cancel();
    next_multiframes(1);
    split_case(CMD_ADD, 9'd376, 3'd2, 32'h1800_0000, "add with loop in reset past the deadline");
    next_multiframes(2);
    run_one(CMD_ADD, 9'd377, 3'd3, 32'h1400_0000, RES_ADMIT, "add 377");
    host_cfg[377] = {1'b1, 3'd3, 32'h1400_0000};
    run_one(CMD_ADD, 9'd378, 3'd4, 32'h1500_0000, RES_ADMIT, "add 378");
    host_cfg[378] = {1'b1, 3'd4, 32'h1500_0000};
    next_multiframes(2);
    split_case(CMD_DELETE, 9'd377, 3'd0, 32'd0, "delete with loop in reset past the deadline");
    next_multiframes(2);
    split_case(CMD_RERATE, 9'd378, 3'd6, 32'h1A00_0000, "re-rate with loop in reset past the deadline");
    next_multiframes(2);
    split_case(CMD_SHARE, 9'd3, 3'd0, 32'd30, "share with loop in reset past the deadline");
    check(core_share[3] == host_share[3] && loop_share[3] == host_share[3],
          $sformatf("share 3: core %0d loop %0d host %0d", core_share[3], loop_share[3], host_share[3]));
    next_multiframes(2);
    run_one(CMD_RERATE, 9'd378, 3'd1, 32'h1600_0000, RES_ADMIT, "re-rate after the cancel");
    host_cfg[378] = {1'b1, 3'd1, 32'h1600_0000};
    next_multiframes(2);
    settle_tables(9'd378);
    check(core_cfg[378] == host_cfg[378] && loop_cfg[378] == host_cfg[378],
          $sformatf("re-rate after the cancel: core %09h loop %09h", core_cfg[378], loop_cfg[378]));
  endtask

  // The loop is put into reset 20 ns after the cycle in which it took the
  // add, once the loop engine has written the add into its table and before
  // the acknowledge reaches ctrl. The loop stays in reset past the resend
  // deadline, core takes its cancel at once, and ctrl is reset before the
  // loop is up. The loop must still receive its cancel.
  bit owed_armed = 1'b0;

  always @(posedge loop_clk) begin
    if (owed_armed && cmd_l_valid && !loop_rst) begin
      owed_armed = 1'b0;
      #20;
      force_loop = 1'b1;
    end
  end

  task automatic owed_case(input logic [8:0] service, input string what);
    int          l0;
    int          c1;
    int          l1;
    logic [15:0] n0;
    l0 = loop_msg_count;
    owed_armed = 1'b1;
    push(CMD_ADD, service, 3'd2, 32'h1800_0000, 1'b1, status);
    for (int t = 0; t < 2000 && !loop_rst; t++) #100;
    if (loop_msg_count == l0 || !loop_rst) begin
      check(1'b0, $sformatf("%s: push status 0x%02h, loop took no command before its reset", what, status));
      owed_armed = 1'b0;
      force_loop = 1'b0;
      wait_batch();
      return;
    end
    n0 = loop_msgs[l0 % 1024][15:0];
    jump_frame(n0 - 16'd1024 + 16'd502);
    wait_batch();
    result_of(0, code);
    check(code == RES_RESET, $sformatf("%s: result %0d, want reset", what, code));
    reg_read(R_STATUS, data, status);
    check(data[14], $sformatf("%s: split reported before the ctrl reset, STATUS 0x%08h", what, data));

    // The ctrl reset releases the loop, as it clears SOFT_RESET
    c1 = core_msg_count;
    l1 = loop_msg_count;
    force_ctrl = 1'b1;
    wait (ctrl_rst);
    force_loop = 1'b0;
    force_ctrl = 1'b0;
    @(negedge ctrl_rst);
    result_of(0, code);
    check(code == RES_RESET, $sformatf("%s: result %0d after the ctrl reset, want reset", what, code));
    #40000;
    check(core_msg_count == c1 && loop_msg_count == l1 + 1
          && loop_msgs[l1 % 1024] == {CMD_DELETE, service, 32'd0, 3'd0, n0},
          $sformatf("%s: %0d messages to core and %0d to loop after the ctrl reset, one delete for frame 0x%04h to loop",
                    what, core_msg_count - c1, loop_msg_count - l1, n0));
    jump_frame(n0 + 16'd8);
    #20000;
    settle_tables(service);
    check(core_cfg[service] == host_cfg[service] && loop_cfg[service] == host_cfg[service],
          $sformatf("%s: core %09h loop %09h host %09h", what, core_cfg[service], loop_cfg[service],
                    host_cfg[service]));
    next_multiframes(2);
  endtask

  // A ctrl reset that does not wait for the batch, as one from the pin or
  // from PLL A, lands while the second entry of a batch of three adds is in
  // flight: a number of ctrl cycles after its push, or with -1 in the cycle
  // after its shadow write was registered, before the write lands. The frame
  // tick is held off over the reset, so that STATUS shows the owed cancel
  // before the frame copy lets it go out.
  bit cut_armed = 1'b0;
  int cut_delay = 0;
  int cut_pushes = 0;
  bit cut_done = 1'b0;

  always @(posedge u_dut.u_commands.core_push) begin
    if (cut_armed) begin
      cut_pushes = cut_pushes + 1;
      if (cut_pushes == 2) begin
        cut_armed = 1'b0;
        if (cut_delay < 0) @(posedge u_dut.u_commands.shadow_we);
        else repeat (cut_delay) @(posedge ctrl_clk);
        #1;
        frame_period = 1000000;
        force ctrl_rst = 1'b1;
        repeat (4) @(posedge ctrl_clk);
        #1;
        release ctrl_rst;
        cut_done = 1'b1;
      end
    end
  end

  task automatic cut_case(input int delay, input logic [8:0] first, input string what);
    int          c0;
    int          l0;
    logic [15:0] n0;
    logic [3:0]  codes [3];
    c0 = core_msg_count;
    l0 = loop_msg_count;
    cut_delay  = delay;
    cut_pushes = 0;
    cut_done   = 1'b0;
    cut_armed  = 1'b1;
    push(CMD_ADD, first, 3'd1, 32'h1000_0000, 1'b0, status);
    push(CMD_ADD, first + 9'd1, 3'd2, 32'h1100_0000, 1'b0, status);
    push(CMD_ADD, first + 9'd2, 3'd3, 32'h1200_0000, 1'b1, status);
    for (int t = 0; t < 2000 && !cut_done; t++) #100;
    if (!cut_done) begin
      check(1'b0, $sformatf("%s: no ctrl reset during the batch", what));
      cut_armed = 1'b0;
      wait_batch();
      return;
    end
    n0 = {core_frame[15:9] + 7'd2, 9'd0};
    #2000;

    // Results and STATUS with the cancel still owed
    for (int k = 0; k < 3; k++) result_of(k, codes[k]);
    check(codes[0] == RES_ADMIT && codes[1] == RES_RESET && codes[2] == RES_NONE,
          $sformatf("%s: results %0d %0d %0d, want 1 4 0", what, codes[0], codes[1], codes[2]));
    reg_read(R_STATUS, data, status);
    check(status == ST_OK && data[16] && data[15],
          $sformatf("%s: STATUS 0x%08h after the reset, bits 16 and 15 wanted", what, data));
    host_cfg[first] = {1'b1, 3'd1, 32'h1000_0000};

    // The frame copy lets the cancel go to both sides
    c0 = core_msg_count;
    l0 = loop_msg_count;
    frame_period = 200;
    #40000;
    check(core_msg_count == c0 + 1 && loop_msg_count == l0 + 1
          && core_msgs[c0 % 1024] == {CMD_DELETE, first + 9'd1, 32'd0, 3'd0, n0}
          && loop_msgs[l0 % 1024] == core_msgs[c0 % 1024],
          $sformatf("%s: %0d messages to core and %0d to loop after the reset, one delete for frame 0x%04h to each",
                    what, core_msg_count - c0, loop_msg_count - l0, n0));
    reg_read(R_STATUS, data, status);
    check(status == ST_OK && data[16] && !data[15],
          $sformatf("%s: STATUS 0x%08h after the cancel, bit 16 alone wanted", what, data));
    jump_frame(n0 + 16'd8);
    #20000;
    for (int k = 0; k < 3; k++) begin
      settle_tables(first + 9'(k));
      check(core_cfg[first + k] == host_cfg[first + k] && loop_cfg[first + k] == host_cfg[first + k],
            $sformatf("%s: service %0d core %09h loop %09h host %09h", what, first + k, core_cfg[first + k],
                      loop_cfg[first + k], host_cfg[first + k]));
    end

    // The shadow never held the cut entry, and the next commit clears bit 16
    next_multiframes(2);
    run_one(CMD_ADD, first + 9'd1, 3'd2, 32'h1100_0000, RES_ADMIT, {what, ": cut entry added again"});
    host_cfg[first + 1] = {1'b1, 3'd2, 32'h1100_0000};
    reg_read(R_STATUS, data, status);
    check(!data[16] && !data[15], $sformatf("%s: STATUS 0x%08h after the next commit", what, data));
    next_multiframes(2);
  endtask

  task automatic test_480_adds();
    int first_core;
    int first_loop;
    bit same;
    logic [15:0] n0;
    next_multiframes(2);
    first_core = core_msg_count;
    first_loop = loop_msg_count;
    for (int i = 0; i < 480; i++)
      push(CMD_ADD, {2'(i / 120), 7'(i % 120)}, 3'(i % 8), 32'h1000_0000 + 32'(i), 1'b0, status);
    reg_read(R_CMD_STATUS, data, status);
    check(data[9:0] == 480, $sformatf("480 entries queued: %0d", data[9:0]));
    expect_write(R_CMD_CONTROL, 32'd1, ST_OK, "commit 480 adds");
    wait_batch();
    reg_read(R_CMD_COUNT, data, status);
    check(data[9:0] == 480, $sformatf("480 adds admitted: 0x%08h", data));
    reg_read(R_CMD_FRAME, data, status);
    n0 = data[15:0];
    #5000;
    check(core_msg_count - first_core == 480 && loop_msg_count - first_loop == 480,
          $sformatf("480 messages each side: %0d %0d", core_msg_count - first_core,
                    loop_msg_count - first_loop));
    same = 1'b1;
    for (int i = 0; i < 480; i++) begin
      if (core_msgs[(first_core + i) % 1024] != {CMD_ADD, 2'(i / 120), 7'(i % 120),
                                                  32'h1000_0000 + 32'(i), 3'(i % 8), n0})
        same = 1'b0;
      if (loop_msgs[(first_loop + i) % 1024] != core_msgs[(first_core + i) % 1024]) same = 1'b0;
    end
    check(same, "480 messages in order with one n0 on both sides");
    check(n0[8:0] == 9'd0, "n0 is a multiframe start");
  endtask

  // A push with commit onto a full queue is refused whole, and the queue
  // waits for a commit. SOFT_RESET bit 4 written while that batch runs
  // waits for its end, and the ctrl reset then lasts its 16 ref cycles.
  realtime batch_end_at = 0;
  realtime ctrl_rise_at = 0;
  realtime ctrl_fall_at = 0;

  always @(posedge u_dut.u_commands.batch_done) batch_end_at = $realtime;
  always @(posedge ctrl_rst) ctrl_rise_at = $realtime;
  always @(negedge ctrl_rst) ctrl_fall_at = $realtime;

  task automatic test_queue_full();
    int c0;
    int bad;
    realtime written_at;
    next_multiframes(2);
    c0 = core_msg_count;
    expect_write(R_CMD_FNOM, 32'd0, ST_OK, "F_nom 0 for 512 invalid adds");
    bad = 0;
    for (int i = 0; i < 512; i++) begin
      reg_write(R_CMD_PUSH, {14'd0, CMD_ADD, 7'd0, 9'(i)}, status);
      if (status != ST_OK) bad++;
    end
    check(bad == 0, $sformatf("512 pushes: %0d refused", bad));
    expect_write(R_CMD_PUSH, {1'b1, 13'd0, CMD_ADD, 7'd0, 9'd100}, ST_REFUSED, "513th push with commit");
    expect_read(R_CMD_STATUS, 32'h0002_0200, ST_OK, "full queue after the refused push with commit");
    #20000;
    expect_read(R_CMD_STATUS, 32'h0002_0200, ST_OK, "full queue still waits for a commit");

    batch_end_at = 0;
    ctrl_rise_at = 0;
    ctrl_fall_at = 0;
    expect_write(R_CMD_CONTROL, 32'd1, ST_OK, "commit of the full queue");
    expect_write(R_SOFT_RESET, 32'h10, ST_OK, "ctrl reset written while the batch runs");
    written_at = $realtime;
    for (int t = 0; t < 2000 && ctrl_fall_at == 0; t++) #100;
    check(batch_end_at > written_at && ctrl_rise_at > batch_end_at,
          $sformatf("ctrl reset at %0.0f ns after the batch end at %0.0f ns, written at %0.0f ns",
                    ctrl_rise_at, batch_end_at, written_at));
    check(ctrl_fall_at - ctrl_rise_at >= 640.0 && ctrl_fall_at - ctrl_rise_at <= 1000.0,
          $sformatf("ctrl reset lasts %0.0f ns", ctrl_fall_at - ctrl_rise_at));
    #2000;
    bad = 0;
    for (int k = 0; k < 64; k++) begin
      reg_read(R_RESULT + 16'(k), data, status);
      if (status != ST_OK || data != 32'h3333_3333) bad++;
    end
    check(bad == 0, $sformatf("every entry of the full queue invalid after the ctrl reset: %0d words wrong", bad));
    check(core_msg_count == c0, "no message from the full queue");
    reg_read(R_CMD_STATUS, data, status);
    check(status == ST_OK && data[16:0] == '0, $sformatf("CMD_STATUS 0x%08h after the ctrl reset, queue empty", data));
    next_multiframes(2);
  endtask

  task automatic test_stopped_clock();
    int     elapsed;
    int     requests_before;
    realtime stopped_at;
    // Stop the clock just after a monitor check, so that the reads below
    // meet the stopped clock before the monitor flags it.
    wait (u_dut.u_monitor.check_timer == 6'd1);
    @(posedge ctrl_clk);
    requests_before = rx_requests;
    rx_run = 1'b0;
    stopped_at = $realtime;
    fork
      begin
        @(posedge rx_rst);
        check($realtime - stopped_at <= 42000.0,
              $sformatf("rx reset %0.0f ns after its clock stopped", $realtime - stopped_at));
      end
    join_none
    #200;
    reg_read(U_RX + 16'd4, data, status);
    elapsed = bridge_cycles;
    check(status == ST_RESET, $sformatf("read of stopped rx: status 0x%02h", status));
    check(elapsed <= REG_TIMEOUT + 2, $sformatf("timeout after %0d ctrl cycles", elapsed));
    expect_read(U_TX + 16'd2, model_value(U_TX + 16'd2), ST_OK, "tx access after the rx timeout");
    expect_read(U_RX + 16'd4, 32'd0, ST_RESET, "second read of stopped rx");
    expect_read(U_DELIN + 16'd1, model_value(U_DELIN + 16'd1), ST_OK, "core access after the second timeout");

    // The monitor finds the loss and rx goes into reset
    expect_write(R_IRQ_ENABLE, 32'hFF, ST_OK, "IRQ enable");
    #90000;
    check(rx_rst, "rx held in reset while its clock is stopped");
    reg_read(R_STATUS, data, status);
    check(!data[2] && !data[4] && !data[8], $sformatf("STATUS shows rx clock lost and rx down: 0x%08h", data));
    reg_read(R_IRQ_STATUS, data, status);
    check(data[0] && data[6], $sformatf("IRQ status rx lost and access error: 0x%08h", data));
    check(irq_n === 1'b0, "IRQ_N asserted");
    expect_read(U_RX + 16'd4, 32'd0, ST_RESET, "read of rx in reset");
    expect_write(R_IRQ_STATUS, 32'hFF, ST_OK, "IRQ clear");

    // The clock returns and rx leaves reset by itself
    rx_run = 1'b1;
    #260000;
    check(!rx_rst, "rx released after its clock returns");
    check(rx_requests == requests_before, $sformatf("no request caught by the stop was carried out: %0d",
                                                    rx_requests - requests_before));
    expect_read(U_RX + 16'd4, model_value(U_RX + 16'd4), ST_OK, "rx read after the clock returns");
    expect_write(R_IRQ_STATUS, 32'hFF, ST_OK, "IRQ clear");
    #100;
    check(irq_n === 1'b1, "IRQ_N released");
    expect_write(R_IRQ_ENABLE, 32'h0, ST_OK, "IRQ disable");
  endtask

  // Reset of one domain while an access to it is in the domain
  task automatic test_reset_mid_access(input int domain);
    logic [15:0] addr;
    string       name;
    case (domain)
      0: begin addr = U_RX + 16'd6;    name = "rx";   end
      1: begin addr = U_DELIN + 16'd6; name = "core"; end
      2: begin addr = U_LOOP0 + 16'd6; name = "loop"; end
      default: begin addr = U_TX + 16'd6; name = "tx"; end
    endcase
    fork
      reg_read(addr, data, status);
      begin
        case (domain)
          0: @(posedge rx_req);
          1: @(posedge core_req);
          2: @(posedge loop_req);
          default: @(posedge tx_req);
        endcase
        case (domain)
          0: force_rx = 1'b1;
          1: force_core = 1'b1;
          2: force_loop = 1'b1;
          default: force_tx = 1'b1;
        endcase
        #15;
        {force_rx, force_core, force_loop, force_tx} = '0;
      end
    join
    check(status == ST_RESET, $sformatf("%s reset in mid-access: status 0x%02h", name, status));
    expect_read(addr, model_value(addr), ST_OK, {name, " access after the reset"});
  endtask

  // An access that starts within a few cycles of the end of a reset
  task automatic test_reset_release_sweep(input int domain);
    logic [15:0] addr;
    string       name;
    int          oks;
    int          resets;
    case (domain)
      0: begin addr = U_RX + 16'd7;     name = "rx";   end
      1: begin addr = U_TS0 + 16'd7;    name = "core"; end
      2: begin addr = U_LOOP0 + 16'd7;  name = "loop"; end
      default: begin addr = U_TX + 16'd7; name = "tx"; end
    endcase
    oks = 0;
    resets = 0;
    for (int offset = 0; offset <= 400; offset += 20) begin
      case (domain)
        0: force_rx = 1'b1;
        1: force_core = 1'b1;
        2: force_loop = 1'b1;
        default: force_tx = 1'b1;
      endcase
      #300;
      fork
        reg_read(addr, data, status);
        begin
          // The sixth rise carries the last address nibble
          repeat (3) @(posedge sck);
          #(offset);
          {force_rx, force_core, force_loop, force_tx} = '0;
        end
      join
      if (status == ST_OK && data == model_value(addr)) oks++;
      else if (status == ST_RESET) resets++;
      else check(1'b0, $sformatf("%s release sweep offset %0d: status 0x%02h data 0x%08h",
                                 name, offset, status, data));
      expect_read(addr, model_value(addr), ST_OK, $sformatf("%s access after release offset %0d", name, offset));
    end
    check(oks > 0 && resets > 0, $sformatf("%s release sweep covers both sides: %0d ok, %0d reset",
                                          name, oks, resets));
  endtask

  // Each software reset alone, with accesses to the other domains
  function automatic logic [15:0] domain_addr(input int domain);
    case (domain)
      0: return U_RX + 16'd8;
      1: return U_DELIN + 16'd8;
      2: return U_LOOP0 + 16'd8;
      default: return U_TX + 16'd8;
    endcase
  endfunction

  task automatic test_soft_reset(input int domain);
    int rx_before;
    rx_before = rx_resets;
    expect_write(R_SOFT_RESET, 32'(1 << domain), ST_OK, $sformatf("soft reset %0d set", domain));
    #1000;
    for (int d = 0; d < 4; d++)
      expect_read(domain_addr(d), model_value(domain_addr(d)), d == domain ? ST_RESET : ST_OK,
                  $sformatf("soft reset %0d, access to domain %0d", domain, d));
    reg_read(R_STATUS, data, status);
    check(data[11:8] == (4'hF & ~(4'(1) << domain)), $sformatf("STATUS domains up 0x%01h", data[11:8]));
    if (domain == 1 || domain == 2) begin
      push(CMD_ADD, 9'd380, 3'd0, 32'h1000_0000, 1'b1, status);
      wait_batch();
      result_of(0, code);
      check(code == RES_RESET, $sformatf("command refused with reset while domain %0d is in reset", domain));
    end
    expect_write(R_SOFT_RESET, 32'd0, ST_OK, "soft reset clear");
    #1000;
    for (int d = 0; d < 4; d++)
      expect_read(domain_addr(d), model_value(domain_addr(d)), ST_OK, $sformatf("after soft reset %0d, domain %0d", domain, d));
    if (domain != 0) check(rx_resets == rx_before, $sformatf("rx untouched by reset of domain %0d", domain));
  endtask

  int setpoint_moves = 0;
  bit setpoint_watch = 1'b0;

  always @(setpoint) if (setpoint_watch) setpoint_moves++;

  task automatic test_ctrl_reset();
    int rx_before;
    int core_before;
    rx_before = rx_resets;
    expect_write(R_SCRATCH, 32'h5555_AAAA, ST_OK, "scratch before ctrl reset");
    expect_write(R_SETPOINT, 32'd150, ST_OK, "setpoint before ctrl reset");
    #500;
    setpoint_moves = 0;
    setpoint_watch = 1'b1;
    expect_write(R_SOFT_RESET, 32'h10, ST_OK, "ctrl soft reset returns its status");
    #3000;
    expect_read(R_SCRATCH, 32'd0, ST_OK, "scratch back to default after ctrl reset");
    expect_read(R_SETPOINT, 32'd150, ST_OK, "setpoint kept over ctrl reset");
    expect_read(R_SOFT_RESET, 32'd0, ST_OK, "soft reset register clear after ctrl reset");
    expect_read(U_TX + 16'd9, model_value(U_TX + 16'd9), ST_OK, "tx access after ctrl reset");
    #10000;
    check(rx_resets == rx_before, "ctrl reset leaves rx running");
    check(!core_rst && !loop_rst && !tx_rst, "ctrl reset leaves core, loop and tx running");
    setpoint_watch = 1'b0;
    check(setpoint == 8'd150 && setpoint_moves == 0,
          $sformatf("setpoint level in core %0d, %0d changes over the ctrl reset", setpoint, setpoint_moves));

    // The shadow survives: service 250 was added before the reset
    reg_read(R_CMD_STATUS, data, status);
    check(!data[17], "processor waits after ctrl reset");
    next_multiframes(2);
    core_before = core_msg_count;
    run_one(CMD_ADD, 9'd250, 3'd0, 32'h1000_0000, RES_INVALID, "shadow kept over ctrl reset");
    run_one(CMD_ADD, 9'd510, 3'd0, 32'h1000_0000, RES_ADMIT, "add after ctrl reset");
    #2000;
    check(core_msg_count == core_before + 1, "one message after ctrl reset");
  endtask

  // First transaction right after the ctrl reset ends
  task automatic test_ctrl_release(input int offset);
    force_ctrl = 1'b1;
    #200;
    force_ctrl = 1'b0;
    @(negedge ctrl_rst);
    #(offset);
    reg_read(R_ID, data, status);
    check(status == ST_OK && data == 32'h6667_4F54,
          $sformatf("ID read %0d ns after ctrl reset: 0x%02h 0x%08h", offset, status, data));
  endtask

  task automatic test_counters();
    logic [31:0] value;
    logic [31:0] low;
    int          waited;
    int          errors;
    int          checked;
    logic [7:0]  qs;

    // Full rate on all eight inputs, one read taken during the burst
    events_on = 1'b1;
    repeat (500) @(posedge core_clk);
    low = expected[{9'd5, 3'd2}];
    direct_count(9'd5, 3'd2, value, waited);
    check(value >= low && value <= expected[{9'd5, 3'd2}],
          $sformatf("read under full load within bounds: %0d in [%0d, %0d]", value, low,
                    expected[{9'd5, 3'd2}]));
    repeat (3000) @(posedge core_clk);

    // A second read under sustained load is done within the bound
    allow_ignored = 1'b0;
    repeat (20) @(posedge core_clk);
    direct_count(9'd140, 3'd1, value, waited);
    fork
      direct_count(9'd141, 3'd0, value, waited);
      begin
        repeat (400) @(posedge core_clk);
        events_on = 1'b0;
      end
    join
    check(waited <= 3, $sformatf("second read under full load waited %0d polls", waited));
    allow_ignored = 1'b1;
    repeat (20) @(posedge core_clk);

    errors = 0;
    checked = 0;
    for (int s = 0; s < SERVICES; s++)
      for (int id = 0; id < 8; id++) begin
        direct_count(9'(s), 3'(id), value, waited);
        checked++;
        if (value != expected[{9'(s), 3'(id)}]) begin
          errors++;
          if (errors < 5) $display("counter %0d/%0d = %0d, want %0d", s, id, value, expected[{9'(s), 3'(id)}]);
        end
      end
    check(errors == 0, $sformatf("all %0d counters exact after %0d events: %0d wrong", checked,
                                 events_sent, errors));
    direct_access(1'b0, 10'h003, 32'd0, value);
    check(value > 0, "events with id 7 are counted as ignored");

    // A few through the host port
    for (int i = 0; i < 6; i++) begin
      int s;
      int id;
      s  = $urandom_range(0, 511);
      id = $urandom_range(0, 6);
      reg_write(U_COUNTERS, {13'd0, 3'(id), 7'd0, 9'(s)}, qs);
      reg_read(U_COUNTERS + 16'd1, value, status);
      check(qs == ST_OK && status == ST_OK && value == expected[{9'(s), 3'(id)}],
            $sformatf("host read of counter %0d/%0d = %0d, want %0d", s, id, value,
                      expected[{9'(s), 3'(id)}]));
    end
  endtask

  // No transfer while the logic behind the port is in reset
  always @(posedge core_clk) if (core_rst && (cmd_c_valid || core_req)) check(1'b0, "core transfer in reset");
  always @(posedge loop_clk) if (loop_rst && (cmd_l_valid || loop_req)) check(1'b0, "loop transfer in reset");

  // +split_only runs the power-up and the cancel cases alone
  bit split_only = 1'b0;

  // SEQUENCE
  // Each part of the sequence is a process of its own, started by the one
  // before it through an event, so that Verilator compiles the tasks that a
  // part calls into a function of that part rather than into one function
  // for the whole bench, which took most of the build time. Every part waits
  // on its event from time 0, long before the event is triggered.
  event part_1, part_2, part_3, part_4, part_5, part_6, part_7, part_end;

  initial begin
    split_only = $test$plusargs("split_only");
    $timeformat(-9, 0, " ns", 0);
    #1000;
    reset_n = 1'b1;
    wait (!ctrl_rst && !core_rst && !loop_rst && !tx_rst);
    $display("domains out of reset at %0t", $realtime);
    test_power_up();
    if (split_only) -> part_4; else -> part_1;
    @(part_end);
    check(turnaround_checked > 100 && turnaround_errors == 0,
          $sformatf("%0d of %0d read and write turnarounds not all 0", turnaround_errors, turnaround_checked));
    check(msg_in_reset == 0, "no command message in reset");
    check(rx_requests_in_reset + core_requests_in_reset + loop_requests_in_reset
          + tx_requests_in_reset == 0, "no register request in reset");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    @(part_1);
    wait (!rx_rst);
    $display("rx out of reset at %0t", $realtime);
    #90000;
    $display("%0t: test_clocks", $realtime);
    test_clocks();
    $display("%0t: test_clock_limit", $realtime);
    test_clock_limit();
    $display("%0t: test_remote", $realtime);
    test_remote();
    $display("%0t: test_counters", $realtime);
    test_counters();
    -> part_2;
  end

  initial begin
    @(part_2);
    $display("%0t: test_commands_basic", $realtime);
    test_commands_basic();
    $display("%0t: test_admission_limit", $realtime);
    test_admission_limit();
    $display("%0t: test_480_adds", $realtime);
    test_480_adds();
    -> part_3;
  end

  initial begin
    @(part_3);
    $display("%0t: test_queue_full", $realtime);
    test_queue_full();
    $display("%0t: test_delivery_reset", $realtime);
    test_delivery_reset();
    -> part_5;
  end

  // split_only starts here, after two multiframes
  initial begin
    @(part_4);
    next_multiframes(2);
    -> part_5;
  end

  initial begin
    @(part_5);
    $display("%0t: test_split_cancel", $realtime);
    test_split_cancel();
    $display("%0t: owed cancel over a ctrl reset", $realtime);
    next_multiframes(2);
    owed_case(9'd379, "add owed its cancel over a ctrl reset");
    $display("%0t: batch cut by a ctrl reset", $realtime);
    cut_case(1, 9'd121, "ctrl reset one cycle after the push");
    cut_case(-1, 9'd507, "ctrl reset before the shadow write lands");
    if (split_only) -> part_end; else -> part_6;
  end

  initial begin
    @(part_6);
    next_multiframes(1);
    run_one(CMD_ADD, 9'd250, 3'd0, 32'h1000_0000, RES_ADMIT, "add 250 before ctrl reset");
    for (int d = 0; d < 4; d++) begin
      $display("%0t: test_reset_mid_access %0d", $realtime, d);
      test_reset_mid_access(d);
    end
    for (int d = 0; d < 4; d++) begin
      $display("%0t: test_reset_release_sweep %0d", $realtime, d);
      test_reset_release_sweep(d);
    end
    next_multiframes(1);
    for (int d = 0; d < 4; d++) begin
      $display("%0t: test_soft_reset %0d", $realtime, d);
      test_soft_reset(d);
    end
    -> part_7;
  end

  initial begin
    @(part_7);
    $display("%0t: test_stopped_clock", $realtime);
    test_stopped_clock();
    $display("%0t: test_ctrl_reset", $realtime);
    test_ctrl_reset();
    for (int offset = 0; offset <= 100; offset += 20) begin
      $display("%0t: test_ctrl_release %0d", $realtime, offset);
      test_ctrl_release(offset);
    end
    -> part_end;
  end

  initial begin
    #60000000;
    $display("FAIL: time-out of the testbench");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
