// Host port: QSPI target, ctrl registers, service commands, clock monitors and the domain bridges.
module host_interface
  import fgotn_pkg::*;
(
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        ref_clk,

  // HOST PINS
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output wire         irq_n,               // open drain, low when asserted

  // CLOCKS AND RESETS
  input  logic        pll_a_lock,
  input  logic        pll_b_lock,
  input  logic        rx_sclk,
  input  logic        rx_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        loop_clk,
  input  logic        loop_rst,
  input  logic        tx_sclk,
  input  logic        tx_rst,
  output logic        soft_rst_rx,
  output logic        soft_rst_core,
  output logic        soft_rst_loop,
  output logic        soft_rst_tx,
  output logic        soft_rst_ctrl,
  output logic        rx_clock_present,

  // EGRESS FRAME NUMBER, CORE DOMAIN
  input  logic [15:0] core_frame,

  // REGISTER BUSES
  output logic        rx_req,
  output logic        rx_we,
  output logic [5:0]  rx_unit,
  output logic [9:0]  rx_addr,
  output logic [31:0] rx_wdata,
  input  logic        rx_ack,
  input  logic [31:0] rx_rdata,
  output logic        core_req,
  output logic        core_we,
  output logic [5:0]  core_unit,
  output logic [9:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  output logic        loop_req,
  output logic        loop_we,
  output logic [5:0]  loop_unit,
  output logic [9:0]  loop_addr,
  output logic [31:0] loop_wdata,
  input  logic        loop_ack,
  input  logic [31:0] loop_rdata,
  output logic        tx_req,
  output logic        tx_we,
  output logic [5:0]  tx_unit,
  output logic [9:0]  tx_addr,
  output logic [31:0] tx_wdata,
  input  logic        tx_ack,
  input  logic [31:0] tx_rdata,

  // SERVICE COMMANDS
  output logic        cmd_c_valid,
  output logic [1:0]  cmd_c_op,
  output logic [8:0]  cmd_c_service,
  output logic [31:0] cmd_c_fnom,
  output logic [2:0]  cmd_c_profile,
  output logic [15:0] cmd_c_frame,
  output logic        cmd_l_valid,
  output logic [1:0]  cmd_l_op,
  output logic [8:0]  cmd_l_service,
  output logic [31:0] cmd_l_fnom,
  output logic [2:0]  cmd_l_profile,
  output logic [15:0] cmd_l_frame,

  // SETPOINT, CORE DOMAIN
  output logic [7:0]  setpoint
);

  localparam logic [31:0] ID_VALUE      = 32'h6667_4F54;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // REGISTER ADDRESSES
  localparam logic [9:0] A_ID          = 10'h000;
  localparam logic [9:0] A_VERSION     = 10'h001;
  localparam logic [9:0] A_STATUS      = 10'h002;
  localparam logic [9:0] A_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] A_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] A_SOFT_RESET  = 10'h005;
  localparam logic [9:0] A_SETPOINT    = 10'h006;
  localparam logic [9:0] A_SCRATCH     = 10'h007;
  localparam logic [9:0] A_CLOCK_RX    = 10'h008;
  localparam logic [9:0] A_CLOCK_CORE  = 10'h009;
  localparam logic [9:0] A_CLOCK_LOOP  = 10'h00A;
  localparam logic [9:0] A_CLOCK_TX    = 10'h00B;
  localparam logic [9:0] A_CMD_FNOM    = 10'h010;
  localparam logic [9:0] A_CMD_PUSH    = 10'h011;
  localparam logic [9:0] A_CMD_CONTROL = 10'h012;
  localparam logic [9:0] A_CMD_STATUS  = 10'h013;
  localparam logic [9:0] A_CMD_COUNT   = 10'h014;
  localparam logic [9:0] A_CMD_FRAME   = 10'h015;
  localparam logic [9:0] A_CMD_RESETS  = 10'h016;
  localparam logic [9:0] A_SHARE       = 10'h020;   // 0x020 to 0x023
  localparam logic [9:0] A_LOAD        = 10'h024;   // 0x024 to 0x027
  localparam logic [9:0] A_RESULT      = 10'h100;   // 0x100 to 0x13F

  // QSPI
  logic [3:0]  io_out;
  logic        io_oe;
  logic        qspi_idle;
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [1:0]  resp_status;
  logic [31:0] resp_rdata;

  qspi_target u_qspi (
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst   (ctrl_rst),
    .qspi_sck   (qspi_sck),
    .qspi_cs_n  (qspi_cs_n),
    .io_in      (qspi_io),
    .io_out     (io_out),
    .io_oe      (io_oe),
    .idle       (qspi_idle),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .resp_valid (resp_valid),
    .resp_status(resp_status),
    .resp_rdata (resp_rdata)
  );

  assign qspi_io = io_oe ? io_out : 4'bzzzz;

  // CLOCK MONITOR
  logic [63:0] clock_counts;
  logic [3:0]  clock_ok;
  logic [3:0]  clock_lost;
  logic [3:0]  window_bad;

  clock_monitor u_monitor (
    .ref_clk         (ref_clk),
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst        (ctrl_rst),
    .rx_sclk         (rx_sclk),
    .core_clk        (core_clk),
    .loop_clk        (loop_clk),
    .tx_sclk         (tx_sclk),
    .counts          (clock_counts),
    .clock_ok        (clock_ok),
    .clock_lost      (clock_lost),
    .window_bad      (window_bad),
    .rx_clock_present(rx_clock_present)
  );

  logic [1:0] lock_seen;
  logic       lock_b_last;

  sync_bits #(.WIDTH(2)) u_lock_sync (
    .clk(ctrl_clk), .rst(ctrl_rst), .in({pll_b_lock, pll_a_lock}), .out(lock_seen)
  );

  // FRAME NUMBER
  // A change of core_frame is sent across with its value, once per frame.
  // A core reset clears the source toggle, which the ctrl side would take
  // as a tick with frame 0, so ticks are dropped from the assertion of the
  // core reset until six ctrl cycles after its release.
  logic [15:0] frame_last;
  logic        frame_change;
  logic        frame_pulse;
  logic        frame_tick;
  logic [15:0] frame_number;
  logic        core_hold;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) frame_last <= '0;
    else          frame_last <= core_frame;
  end

  assign frame_change = core_frame != frame_last;

  pulse_sync #(.WIDTH(16)) u_frame_sync (
    .src_clk(core_clk), .src_rst(core_rst), .src_pulse(frame_change), .src_data(core_frame),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_pulse(frame_pulse), .dst_data(frame_number)
  );

  reset_sync #(.STAGES(6)) u_core_hold (.clk(ctrl_clk), .rst_in(core_rst), .rst_out(core_hold));

  assign frame_tick = frame_pulse & ~core_hold;

  // BRIDGES
  // Index 0 rx, 1 core, 2 loop, 3 tx. The domain end of a bridge is also
  // held in reset while its clock is flagged lost, so a request caught by a
  // stopping clock is dropped rather than carried out when it returns.
  logic [3:0]   bridge_rst;
  logic [3:0]   bridge_start;
  logic [3:0]   bridge_done;
  logic [7:0]   bridge_status;
  logic [127:0] bridge_rdata;
  logic [3:0]   domain_up;

  reset_sync u_rx_bridge_rst (.clk(rx_sclk), .rst_in(rx_rst | clock_lost[0]), .rst_out(bridge_rst[0]));
  reset_sync u_core_bridge_rst (.clk(core_clk), .rst_in(core_rst | clock_lost[1]), .rst_out(bridge_rst[1]));
  reset_sync u_loop_bridge_rst (.clk(loop_clk), .rst_in(loop_rst | clock_lost[2]), .rst_out(bridge_rst[2]));
  reset_sync u_tx_bridge_rst (.clk(tx_sclk), .rst_in(tx_rst | clock_lost[3]), .rst_out(bridge_rst[3]));

  reg_bridge u_rx_bridge (
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .start(bridge_start[0]), .write(req_write),
    .addr(req_addr), .wdata(req_wdata), .done(bridge_done[0]), .status(bridge_status[1:0]),
    .rdata(bridge_rdata[31:0]), .domain_up(domain_up[0]),
    .dom_clk(rx_sclk), .dom_rst(bridge_rst[0]), .reg_req(rx_req), .reg_we(rx_we), .reg_unit(rx_unit),
    .reg_addr(rx_addr), .reg_wdata(rx_wdata), .reg_ack(rx_ack), .reg_rdata(rx_rdata)
  );

  reg_bridge u_core_bridge (
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .start(bridge_start[1]), .write(req_write),
    .addr(req_addr), .wdata(req_wdata), .done(bridge_done[1]), .status(bridge_status[3:2]),
    .rdata(bridge_rdata[63:32]), .domain_up(domain_up[1]),
    .dom_clk(core_clk), .dom_rst(bridge_rst[1]), .reg_req(core_req), .reg_we(core_we),
    .reg_unit(core_unit), .reg_addr(core_addr), .reg_wdata(core_wdata), .reg_ack(core_ack),
    .reg_rdata(core_rdata)
  );

  reg_bridge u_loop_bridge (
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .start(bridge_start[2]), .write(req_write),
    .addr(req_addr), .wdata(req_wdata), .done(bridge_done[2]), .status(bridge_status[5:4]),
    .rdata(bridge_rdata[95:64]), .domain_up(domain_up[2]),
    .dom_clk(loop_clk), .dom_rst(bridge_rst[2]), .reg_req(loop_req), .reg_we(loop_we),
    .reg_unit(loop_unit), .reg_addr(loop_addr), .reg_wdata(loop_wdata), .reg_ack(loop_ack),
    .reg_rdata(loop_rdata)
  );

  reg_bridge u_tx_bridge (
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .start(bridge_start[3]), .write(req_write),
    .addr(req_addr), .wdata(req_wdata), .done(bridge_done[3]), .status(bridge_status[7:6]),
    .rdata(bridge_rdata[127:96]), .domain_up(domain_up[3]),
    .dom_clk(tx_sclk), .dom_rst(bridge_rst[3]), .reg_req(tx_req), .reg_we(tx_we), .reg_unit(tx_unit),
    .reg_addr(tx_addr), .reg_wdata(tx_wdata), .reg_ack(tx_ack), .reg_rdata(tx_rdata)
  );

  // COMMANDS
  logic         cmd_push;
  logic         cmd_push_ok;
  logic         cmd_commit;
  logic         cmd_commit_ok;
  logic         cmd_clear;
  logic         cmd_clear_ok;
  logic [31:0]  cmd_result;
  logic [9:0]   cmd_queued;
  logic         cmd_busy;
  logic         cmd_ready;
  logic [39:0]  counts;
  logic [15:0]  batch_frame;
  logic [15:0]  frame_now;
  logic [31:0]  shares;
  logic [31:0]  shares_next;
  logic [3:0]   shares_pending;
  // LOAD g shows bits 40 to 12 of each sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic [163:0] loads;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         batch_done;
  logic         split;
  logic         cmd_owed;
  logic         cmd_cut;
  logic [31:0]  cmd_fnom;

  command_processor u_commands (
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst      (ctrl_rst),
    .push          (cmd_push),
    .push_op       (req_wdata[17:16]),
    .push_service  (req_wdata[8:0]),
    .push_profile  (req_wdata[14:12]),
    .push_fnom     (cmd_fnom),
    .push_ok       (cmd_push_ok),
    .commit        (cmd_commit),
    .commit_ok     (cmd_commit_ok),
    .clear         (cmd_clear),
    .clear_ok      (cmd_clear_ok),
    .result_addr   (req_addr[5:0]),
    .result_data   (cmd_result),
    .queued        (cmd_queued),
    .busy          (cmd_busy),
    .ready         (cmd_ready),
    .counts        (counts),
    .batch_frame   (batch_frame),
    .frame_now     (frame_now),
    .shares        (shares),
    .shares_next   (shares_next),
    .shares_pending(shares_pending),
    .loads         (loads),
    .batch_done    (batch_done),
    .split         (split),
    .owed          (cmd_owed),
    .cut           (cmd_cut),
    .frame_tick    (frame_tick),
    .frame_number  (frame_number),
    .core_up       (domain_up[1]),
    .loop_up       (domain_up[2]),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .cmd_c_valid   (cmd_c_valid),
    .cmd_c_op      (cmd_c_op),
    .cmd_c_service (cmd_c_service),
    .cmd_c_fnom    (cmd_c_fnom),
    .cmd_c_profile (cmd_c_profile),
    .cmd_c_frame   (cmd_c_frame),
    .loop_clk      (loop_clk),
    .loop_rst      (loop_rst),
    .cmd_l_valid   (cmd_l_valid),
    .cmd_l_op      (cmd_l_op),
    .cmd_l_service (cmd_l_service),
    .cmd_l_fnom    (cmd_l_fnom),
    .cmd_l_profile (cmd_l_profile),
    .cmd_l_frame   (cmd_l_frame)
  );

  // ACCESS DECODE
  // Unit selects from host address bits 15..10: 0 ctrl, 4 rx, 8 to 19 core,
  // 20 to 27 loop, 28 tx. Any other select is refused.
  logic [5:0] select;
  logic       to_local;
  logic [3:0] to_bridge;

  assign select    = req_addr[15:10];
  assign to_local  = select == 6'd0;
  assign to_bridge = {select == 6'd28, select >= 6'd20 && select <= 6'd27,
                      select >= 6'd8 && select <= 6'd19, select == 6'd4};

  // LOCAL WRITES
  logic       local_write;
  logic [9:0] local_addr;
  logic       local_known;
  logic       local_refuse;

  assign local_write = req_valid && to_local && req_write;
  assign local_addr  = req_addr[9:0];
  assign cmd_push    = local_write && local_addr == A_CMD_PUSH;
  assign cmd_clear   = local_write && local_addr == A_CMD_CONTROL && req_wdata[1];
  assign cmd_commit  = (local_write && local_addr == A_CMD_CONTROL && req_wdata[0] && !req_wdata[1])
                     || (cmd_push && req_wdata[31]);

  always_comb begin
    local_known = 1'b1;
    case (local_addr)
      A_ID, A_VERSION, A_STATUS, A_IRQ_STATUS, A_IRQ_ENABLE, A_SOFT_RESET, A_SETPOINT,
      A_SCRATCH, A_CLOCK_RX, A_CLOCK_CORE, A_CLOCK_LOOP, A_CLOCK_TX, A_CMD_FNOM, A_CMD_PUSH,
      A_CMD_CONTROL, A_CMD_STATUS, A_CMD_COUNT, A_CMD_FRAME, A_CMD_RESETS: local_known = 1'b1;
      default: local_known = local_addr[9:3] == A_SHARE[9:3] || local_addr[9:6] == A_RESULT[9:6];
    endcase
  end

  // A push or a commit that the processor cannot take is refused. A push
  // with commit is refused whole when either part cannot be taken.
  always_comb begin
    local_refuse = !local_known;
    if (cmd_push && !cmd_push_ok) local_refuse = 1'b1;
    if (cmd_push && req_wdata[31] && !cmd_commit_ok) local_refuse = 1'b1;
    if (local_write && local_addr == A_CMD_CONTROL) begin
      if (req_wdata[1] && !cmd_clear_ok) local_refuse = 1'b1;
      if (req_wdata[0] && !req_wdata[1] && !cmd_commit_ok) local_refuse = 1'b1;
    end
  end

  // REGISTERS
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic [4:0]  soft_reset;
  logic [7:0]  setpoint_reg;
  logic [31:0] scratch;
  logic        access_error;

  logic [7:0]  irq_events;
  logic [7:0]  irq_clear;
  logic        split_last;

  assign access_error = |(bridge_done & {|bridge_status[7:6], |bridge_status[5:4],
                                         |bridge_status[3:2], |bridge_status[1:0]});
  assign irq_events   = {split & ~split_last, access_error, batch_done, lock_b_last & ~lock_seen[1],
                          window_bad};
  assign irq_clear    = (local_write && local_addr == A_IRQ_STATUS) ? req_wdata[7:0] : 8'd0;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      irq_status   <= '0;
      irq_enable   <= '0;
      soft_reset   <= '0;
      scratch      <= '0;
      cmd_fnom     <= '0;
      lock_b_last  <= 1'b0;
      split_last   <= 1'b0;
    end else begin
      lock_b_last <= lock_seen[1];
      split_last  <= split;

      irq_status  <= (irq_status & ~irq_clear) | irq_events;

      if (local_write) begin
        case (local_addr)
          A_IRQ_ENABLE: irq_enable   <= req_wdata[7:0];
          A_SOFT_RESET: soft_reset   <= req_wdata[4:0];
          A_SCRATCH:    scratch      <= req_wdata;
          A_CMD_FNOM:   cmd_fnom     <= req_wdata;
          default: ;
        endcase
      end
    end
  end

  // SETPOINT
  // Kept over a ctrl reset like the shares, because the core takes it as the
  // live setpoint of every loop. The value at configuration is the default.
  initial setpoint_reg = 8'(SETPOINT_DEFAULT);

  always_ff @(posedge ctrl_clk) begin
    if (local_write && local_addr == A_SETPOINT) setpoint_reg <= req_wdata[7:0];
  end

  // RESET REQUESTS
  // The ctrl reset waits for the end of the transaction that requested it,
  // so its status still reaches the host, and for the command processor to
  // finish its batch, because an entry taken by core or loop but not yet
  // recorded in the shadow would be lost.
  //
  // busy decodes the processor's state and can pass through idle for the
  // skew of its bits while a batch runs, so the request is registered before
  // it goes to the ref synchronizer. The reset it starts clears this flop,
  // and clock_reset holds the reset for 16 ref cycles from the rising edge.
  assign {soft_rst_tx, soft_rst_loop, soft_rst_core, soft_rst_rx} = soft_reset[3:0];

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) soft_rst_ctrl <= 1'b0;
    else          soft_rst_ctrl <= soft_reset[4] & qspi_idle & ~cmd_busy;
  end

  assign irq_n = |(irq_status & irq_enable) ? 1'b0 : 1'bz;

  // LOCAL READS
  logic [31:0] status_word;
  logic [31:0] local_rdata;
  logic [16:0] share_word;
  logic [28:0] load_word;

  assign status_word = {15'd0, cmd_cut, cmd_owed, split, cmd_busy, cmd_ready, domain_up, clock_ok, 1'b0,
                        rx_clock_present, lock_seen};

  always_comb begin
    case (local_addr[1:0])
      2'd0:    share_word = {shares_pending[0], shares_next[7:0], shares[7:0]};
      2'd1:    share_word = {shares_pending[1], shares_next[15:8], shares[15:8]};
      2'd2:    share_word = {shares_pending[2], shares_next[23:16], shares[23:16]};
      default: share_word = {shares_pending[3], shares_next[31:24], shares[31:24]};
    endcase
    case (local_addr[1:0])
      2'd0:    load_word = loads[40:12];
      2'd1:    load_word = loads[81:53];
      2'd2:    load_word = loads[122:94];
      default: load_word = loads[163:135];
    endcase
  end

  always_comb begin
    local_rdata = '0;
    case (local_addr)
      A_ID:          local_rdata = ID_VALUE;
      A_VERSION:     local_rdata = VERSION_VALUE;
      A_STATUS:      local_rdata = status_word;
      A_IRQ_STATUS:  local_rdata = {24'd0, irq_status};
      A_IRQ_ENABLE:  local_rdata = {24'd0, irq_enable};
      A_SOFT_RESET:  local_rdata = {27'd0, soft_reset};
      A_SETPOINT:    local_rdata = {24'd0, setpoint_reg};
      A_SCRATCH:     local_rdata = scratch;
      A_CLOCK_RX:    local_rdata = {clock_ok[0], 15'd0, clock_counts[15:0]};
      A_CLOCK_CORE:  local_rdata = {clock_ok[1], 15'd0, clock_counts[31:16]};
      A_CLOCK_LOOP:  local_rdata = {clock_ok[2], 15'd0, clock_counts[47:32]};
      A_CLOCK_TX:    local_rdata = {clock_ok[3], 15'd0, clock_counts[63:48]};
      A_CMD_FNOM:    local_rdata = cmd_fnom;
      A_CMD_STATUS:  local_rdata = {14'd0, cmd_ready, cmd_busy, 6'd0, cmd_queued};
      A_CMD_COUNT:   local_rdata = {2'd0, counts[29:0]};
      A_CMD_FRAME:   local_rdata = {frame_now, batch_frame};
      A_CMD_RESETS:  local_rdata = {22'd0, counts[39:30]};
      default: begin
        if (local_addr[9:2] == A_SHARE[9:2])     local_rdata = {15'd0, share_word};
        else if (local_addr[9:2] == A_LOAD[9:2]) local_rdata = {3'd0, load_word};
      end
    endcase
  end

  // ACCESS ENGINE
  // One access at a time. A local access answers one cycle after the
  // request, when the result memory read is also ready. Read data is passed
  // on whatever the status and the direction, because qspi_target shows it
  // only for a read with status OK.
  logic       local_pending;
  logic       local_is_result;
  logic [1:0] local_status;
  logic [31:0] local_held;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      bridge_start    <= '0;
      local_pending   <= 1'b0;
      local_is_result <= 1'b0;
      local_status    <= STATUS_OK;
      local_held      <= '0;
      resp_valid      <= 1'b0;
      resp_status     <= STATUS_OK;
      resp_rdata      <= '0;
    end else begin
      bridge_start  <= '0;
      resp_valid    <= 1'b0;
      local_pending <= 1'b0;

      if (req_valid) begin
        if (to_local) begin
          local_pending   <= 1'b1;
          local_is_result <= local_addr[9:6] == A_RESULT[9:6];
          local_status    <= local_refuse ? STATUS_REFUSED : STATUS_OK;
          local_held      <= local_rdata;
        end else if (|to_bridge) begin
          bridge_start <= to_bridge;
        end else begin
          resp_valid  <= 1'b1;
          resp_status <= STATUS_REFUSED;
          resp_rdata  <= '0;
        end
      end

      if (local_pending) begin
        resp_valid  <= 1'b1;
        resp_status <= local_status;
        resp_rdata  <= local_is_result ? cmd_result : local_held;
      end

      if (|bridge_done) begin
        resp_valid  <= 1'b1;
        resp_status <= 2'd0;
        resp_rdata  <= '0;
        for (int k = 0; k < 4; k++) begin
          if (bridge_done[k]) begin
            resp_status <= bridge_status[2*k +: 2];
            resp_rdata  <= bridge_rdata[32*k +: 32];
          end
        end
      end
    end
  end

  // SETPOINT TO CORE
  // The level crosses as a quasi-static bus. A value is taken only when two
  // successive samples agree, so a sample caught during a change is skipped.
  logic [7:0] setpoint_seen;
  logic [7:0] setpoint_last;

  sync_bits #(.WIDTH(8), .RESET_VALUE(8'(SETPOINT_DEFAULT))) u_setpoint_sync (
    .clk(core_clk), .rst(core_rst), .in(setpoint_reg), .out(setpoint_seen)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      setpoint_last <= 8'(SETPOINT_DEFAULT);
      setpoint      <= 8'(SETPOINT_DEFAULT);
    end else begin
      setpoint_last <= setpoint_seen;
      if (setpoint_seen == setpoint_last) setpoint <= setpoint_seen;
    end
  end

endmodule
