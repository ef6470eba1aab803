// OSU-to-fgOTN converter, top level on the board's pins.
module converter_top
  import fgotn_pkg::*;
(
  input  logic       ref_clk,       // 25 MHz board reference

  input  logic       rx_clk,        // forwarded ingress clock, LVDS25
  input  logic       rx_frame,
  input  logic [7:0] rx_data,

  output logic       tx_clk,        // forwarded egress clock, LVDS25
  output logic       tx_frame,
  output logic [7:0] tx_data,

  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  input  logic       host_reset_n,
  output logic       host_irq_n
);

  // CLOCKS AND RESETS
  logic rx_eclk, rx_sclk, tx_eclk, tx_eclk90, tx_sclk, core_clk, loop_clk, ctrl_clk;
  logic rx_rst_req, core_rst_req, loop_rst_req, tx_rst_req;
  logic rx_rst_root, core_rst_root, loop_rst_root, tx_rst_root;
  logic ctrl_rst;
  logic pll_a_lock, pll_b_lock;
  logic soft_rst_rx, soft_rst_core, soft_rst_loop, soft_rst_tx, soft_rst_ctrl;
  logic tx_soft_rst;               // SOFT_RESET bit 3 from lvds_tx, at a frame boundary
  logic rx_clock_present;

  clock_reset u_clock_reset (
    .ref_clk          (ref_clk),
    .rx_clk_pad       (rx_clk),
    .reset_n          (host_reset_n),
    .soft_rst_rx      (soft_rst_rx),
    .soft_rst_core    (soft_rst_core),
    .soft_rst_loop    (soft_rst_loop),
    .soft_rst_tx      (tx_soft_rst),
    .soft_rst_ctrl    (soft_rst_ctrl),
    .rx_clock_present (rx_clock_present),
    .rx_eclk          (rx_eclk),
    .rx_sclk          (rx_sclk),
    .tx_eclk          (tx_eclk),
    .tx_eclk90        (tx_eclk90),
    .tx_sclk          (tx_sclk),
    .core_clk         (core_clk),
    .loop_clk         (loop_clk),
    .ctrl_clk         (ctrl_clk),
    .rx_rst           (rx_rst_root),
    .core_rst         (core_rst_root),
    .loop_rst         (loop_rst_root),
    .tx_rst           (tx_rst_root),
    .rx_rst_req       (rx_rst_req),
    .core_rst_req     (core_rst_req),
    .loop_rst_req     (loop_rst_req),
    .tx_rst_req       (tx_rst_req),
    .ctrl_rst         (ctrl_rst),
    .pll_a_lock       (pll_a_lock),
    .pll_b_lock       (pll_b_lock)
  );

  // RESET LEAVES
  // Every domain reset leaves its root through a leaf beside each group of
  // loads, so no reset needs a global line or crosses the die. All leaves of
  // a root have the same depth and release in the same cycle. The leaves
  // named like the domain resets (rx_rst, core_rst, loop_rst, tx_rst) are
  // the ones that the testbench watches.
  logic rx_rst, rx_core_rst, host_rx_rst;
  logic core_rst, framer_core_rst;
  logic loop_rst, host_loop_rst;
  logic tx_rst, framer_tx_rst, host_tx_rst, pins_tx_rst;

  reset_leaf u_rx_rst      (.clk(rx_sclk),  .rst_in(rx_rst_req),   .root(rx_rst_root),   .rst_out(rx_rst));
  reset_leaf u_host_rx_rst (.clk(rx_sclk),  .rst_in(rx_rst_req),   .root(rx_rst_root),   .rst_out(host_rx_rst));

  reset_leaf u_core_rst        (.clk(core_clk), .rst_in(core_rst_req), .root(core_rst_root), .rst_out(core_rst));
  reset_leaf u_rx_core_rst     (.clk(core_clk), .rst_in(core_rst_req), .root(core_rst_root), .rst_out(rx_core_rst));
  reset_leaf u_framer_core_rst (.clk(core_clk), .rst_in(core_rst_req), .root(core_rst_root), .rst_out(framer_core_rst));

  reset_leaf u_loop_rst      (.clk(loop_clk), .rst_in(loop_rst_req), .root(loop_rst_root), .rst_out(loop_rst));
  reset_leaf u_host_loop_rst (.clk(loop_clk), .rst_in(loop_rst_req), .root(loop_rst_root), .rst_out(host_loop_rst));

  reset_leaf u_tx_rst        (.clk(tx_sclk), .rst_in(tx_rst_req), .root(tx_rst_root), .rst_out(tx_rst));
  reset_leaf u_framer_tx_rst (.clk(tx_sclk), .rst_in(tx_rst_req), .root(tx_rst_root), .rst_out(framer_tx_rst));
  reset_leaf u_host_tx_rst   (.clk(tx_sclk), .rst_in(tx_rst_req), .root(tx_rst_root), .rst_out(host_tx_rst));
  reset_leaf u_pins_tx_rst   (.clk(tx_sclk), .rst_in(tx_rst_req), .root(tx_rst_root), .rst_out(pins_tx_rst));

  // CORE HOLD
  // The store clears itself after a core reset. Until it is done the core
  // units that move traffic stay in reset, so no word written before the
  // reset can be read back as valid. The hold leaves are set by the core
  // request and walk the release in from their request, which is synchronous
  // to core, so they need no root synchronizer of their own and release
  // three cycles after it.
  //
  // The clear starts at the release, which can fall anywhere in a frame, and
  // its 16384 cycles end 81.92 frames later. The traffic units and the
  // framer therefore also wait for the 82nd tick since the release, so they
  // resume in the same core frame wherever the release fell. The host and
  // the counters need only the clear.
  logic       store_ready;
  logic [6:0] clear_ticks;
  logic       traffic_ready;
  logic       hold_request;
  logic       traffic_request;
  logic       delineation_hold, counters_hold, host_hold;

  assign traffic_ready   = store_ready && clear_ticks == 7'd82;
  assign hold_request    = core_rst | ~store_ready;
  assign traffic_request = core_rst | ~traffic_ready;

  reset_leaf #(.STAGES(3)) u_delineation_hold (
    .clk(core_clk), .rst_in(core_rst_req), .root(traffic_request), .rst_out(delineation_hold)
  );
  reset_leaf #(.STAGES(3)) u_counters_hold (
    .clk(core_clk), .rst_in(core_rst_req), .root(hold_request), .rst_out(counters_hold)
  );
  reset_leaf #(.STAGES(3)) u_host_hold (
    .clk(core_clk), .rst_in(core_rst_req), .root(hold_request), .rst_out(host_hold)
  );

  // FRAME TICKS
  logic        tx_frame_start;
  logic [15:0] tx_frame_number;
  logic        core_tick;
  logic [15:0] core_frame;
  logic [GROUPS-1:0]    loop_tick_copy;
  logic [GROUPS*16-1:0] loop_frame_copy;
  logic [GROUPS-1:0]    core_tick_copy;
  logic [GROUPS*16-1:0] core_frame_copy;

  // The units take the group copies. loop_tick and loop_frame change in the
  // same cycle and are kept for the testbench, which watches them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        loop_tick;
  logic [15:0] loop_frame;
  /* verilator lint_on UNUSEDSIGNAL */

  frame_timer u_frame_timer (
    .tx_sclk        (tx_sclk),
    .tx_rst         (tx_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .loop_clk       (loop_clk),
    .loop_rst       (loop_rst),
    .tx_frame_start (tx_frame_start),
    .tx_frame       (tx_frame_number),
    .core_tick      (core_tick),
    .core_frame     (core_frame),
    .loop_tick      (loop_tick),
    .loop_frame     (loop_frame),
    .loop_tick_copy (loop_tick_copy),
    .loop_frame_copy(loop_frame_copy),
    .core_tick_copy (core_tick_copy),
    .core_frame_copy(core_frame_copy)
  );

  // ticks since the core reset, for the hold
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)                               clear_ticks <= '0;
    else if (core_tick && clear_ticks != 7'd82) clear_ticks <= clear_ticks + 7'd1;
  end

  // REGISTER BUSES
  // One bus per domain. The unit select comes from host address bits 15..10.
  logic        rb_rx_req,   rb_core_req,   rb_loop_req,   rb_tx_req;
  logic        rb_rx_we,    rb_core_we,    rb_loop_we,    rb_tx_we;
  logic [5:0]  rb_rx_unit,  rb_core_unit,  rb_loop_unit,  rb_tx_unit;
  logic [9:0]  rb_rx_addr,  rb_core_addr,  rb_loop_addr,  rb_tx_addr;
  logic [31:0] rb_rx_wdata, rb_core_wdata, rb_loop_wdata, rb_tx_wdata;
  logic        rb_rx_ack,   rb_core_ack,   rb_loop_ack,   rb_tx_ack;
  logic [31:0] rb_rx_rdata, rb_core_rdata, rb_loop_rdata, rb_tx_rdata;

  // SERVICE COMMANDS
  logic        cmd_c_valid, cmd_l_valid;
  logic [1:0]  cmd_c_op, cmd_l_op;
  logic [8:0]  cmd_c_service, cmd_l_service;
  logic [31:0] cmd_c_fnom, cmd_l_fnom;
  logic [2:0]  cmd_c_profile, cmd_l_profile;
  logic [15:0] cmd_c_frame, cmd_l_frame;
  logic [7:0]  setpoint;

  // COUNTER EVENTS
  logic [7:0]    cnt_valid;
  logic [8*9-1:0] cnt_service;
  logic [8*3-1:0] cnt_id;
  logic [8*8-1:0] cnt_amount;

  host_interface u_host (
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst        (ctrl_rst),
    .ref_clk         (ref_clk),
    .qspi_sck        (qspi_sck),
    .qspi_cs_n       (qspi_cs_n),
    .qspi_io         (qspi_io),
    .irq_n           (host_irq_n),
    .pll_a_lock      (pll_a_lock),
    .pll_b_lock      (pll_b_lock),
    .rx_sclk         (rx_sclk),
    .rx_rst          (host_rx_rst),
    .core_clk        (core_clk),
    .core_rst        (host_hold),
    .loop_clk        (loop_clk),
    .loop_rst        (host_loop_rst),
    .tx_sclk         (tx_sclk),
    .tx_rst          (host_tx_rst),
    .soft_rst_rx     (soft_rst_rx),
    .soft_rst_core   (soft_rst_core),
    .soft_rst_loop   (soft_rst_loop),
    .soft_rst_tx     (soft_rst_tx),
    .soft_rst_ctrl   (soft_rst_ctrl),
    .rx_clock_present(rx_clock_present),
    .core_frame      (core_frame),
    .rx_req (rb_rx_req),   .rx_we (rb_rx_we),   .rx_unit (rb_rx_unit),   .rx_addr (rb_rx_addr),
    .rx_wdata (rb_rx_wdata),   .rx_ack (rb_rx_ack),   .rx_rdata (rb_rx_rdata),
    .core_req (rb_core_req), .core_we (rb_core_we), .core_unit (rb_core_unit), .core_addr (rb_core_addr),
    .core_wdata (rb_core_wdata), .core_ack (rb_core_ack), .core_rdata (rb_core_rdata),
    .loop_req (rb_loop_req), .loop_we (rb_loop_we), .loop_unit (rb_loop_unit), .loop_addr (rb_loop_addr),
    .loop_wdata (rb_loop_wdata), .loop_ack (rb_loop_ack), .loop_rdata (rb_loop_rdata),
    .tx_req (rb_tx_req),   .tx_we (rb_tx_we),   .tx_unit (rb_tx_unit),   .tx_addr (rb_tx_addr),
    .tx_wdata (rb_tx_wdata),   .tx_ack (rb_tx_ack),   .tx_rdata (rb_tx_rdata),
    .cmd_c_valid (cmd_c_valid), .cmd_c_op (cmd_c_op), .cmd_c_service (cmd_c_service),
    .cmd_c_fnom (cmd_c_fnom), .cmd_c_profile (cmd_c_profile), .cmd_c_frame (cmd_c_frame),
    .cmd_l_valid (cmd_l_valid), .cmd_l_op (cmd_l_op), .cmd_l_service (cmd_l_service),
    .cmd_l_fnom (cmd_l_fnom), .cmd_l_profile (cmd_l_profile), .cmd_l_frame (cmd_l_frame),
    .setpoint (setpoint)
  );

  // Unit selects inside each domain, from the address map
  localparam logic [5:0] SEL_RX        = 6'h04;   // 0x1000
  localparam logic [5:0] SEL_DELINEATE = 6'h08;   // 0x2000
  localparam logic [5:0] SEL_STORE     = 6'h09;   // 0x2400
  localparam logic [5:0] SEL_COUNTERS  = 6'h0A;   // 0x2800
  localparam logic [5:0] SEL_FRAMER    = 6'h0B;   // 0x2C00
  localparam logic [5:0] SEL_TS        = 6'h0C;   // 0x3000 + 0x400 g
  localparam logic [5:0] SEL_MAP_CORE  = 6'h10;   // 0x4000 + 0x400 g
  localparam logic [5:0] SEL_LOOP      = 6'h14;   // 0x5000 + 0x400 g
  localparam logic [5:0] SEL_MAP_LOOP  = 6'h18;   // 0x6000 + 0x400 g
  localparam logic [5:0] SEL_TX        = 6'h1C;   // 0x7000

  // INGRESS
  logic        rxw_valid;
  logic [63:0] rxw_data;
  logic [7:0]  rxw_index;
  logic        rx_locked;
  logic        rx_reg_ack;
  logic [31:0] rx_reg_rdata;

  lvds_rx u_lvds_rx (
    .rx_data   (rx_data),
    .rx_frame  (rx_frame),
    .rx_eclk   (rx_eclk),
    .rx_sclk   (rx_sclk),
    .rx_rst      (rx_rst),
    .rx_rst_req  (rx_rst_req),
    .rx_rst_root (rx_rst_root),
    .core_clk    (core_clk),
    .core_rst  (rx_core_rst),
    .rxw_valid (rxw_valid),
    .rxw_data  (rxw_data),
    .rxw_index (rxw_index),
    .rx_locked (rx_locked),
    .reg_req   (rb_rx_req && rb_rx_unit == SEL_RX),
    .reg_we    (rb_rx_we),
    .reg_addr  (rb_rx_addr),
    .reg_wdata (rb_rx_wdata),
    .reg_ack   (rx_reg_ack),
    .reg_rdata (rx_reg_rdata)
  );

  assign rb_rx_ack   = rx_reg_ack;
  assign rb_rx_rdata = rx_reg_rdata;

  logic        ct_valid, ct_first;
  logic [63:0] ct_data;
  logic [8:0]  ct_service;
  logic [31:0] ct_ts;
  logic [5:0]  ct_wait;
  logic        ct_wait_bad;
  logic        delin_ack;
  logic [31:0] delin_rdata;

  ingress_delineation u_delineation (
    .core_clk   (core_clk),
    .core_rst   (delineation_hold),
    .rxw_valid  (rxw_valid),
    .rxw_data   (rxw_data),
    .rxw_index  (rxw_index),
    .rx_locked  (rx_locked),
    .ct_valid   (ct_valid),
    .ct_first   (ct_first),
    .ct_data    (ct_data),
    .ct_service (ct_service),
    .ct_ts      (ct_ts),
    .ct_wait    (ct_wait),
    .ct_wait_bad(ct_wait_bad),
    .reg_req    (rb_core_req && rb_core_unit == SEL_DELINEATE),
    .reg_we     (rb_core_we),
    .reg_addr   (rb_core_addr),
    .reg_wdata  (rb_core_wdata),
    .reg_ack    (delin_ack),
    .reg_rdata  (delin_rdata)
  );

  // STORE
  logic [GROUPS-1:0]    ts_stw_en;
  logic [GROUPS*14-1:0] ts_stw_addr;
  logic [GROUPS*64-1:0] ts_stw_data;
  logic                 stw_en;
  logic [13:0]          stw_addr;
  logic [63:0]          stw_data;
  logic [3:0]           str_req, str_more, str_gnt;
  logic [4*14-1:0]      str_addr;
  logic                 str_valid, str_bad;
  logic [63:0]          str_data;
  logic                 store_ack;
  logic [31:0]          store_rdata;

  // The container stream is sequential, so at most one group writes in a cycle.
  always_comb begin
    stw_en   = |ts_stw_en;
    stw_addr = '0;
    stw_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      stw_addr |= ts_stw_addr[g*14 +: 14];
      stw_data |= ts_stw_data[g*64 +: 64];
    end
  end

  store_pool u_store (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .stw_en    (stw_en),
    .stw_addr  (stw_addr),
    .stw_data  (stw_data),
    .str_req   (str_req),
    .str_more  (str_more),
    .str_gnt   (str_gnt),
    .str_addr  (str_addr),
    .str_valid (str_valid),
    .str_data  (str_data),
    .str_bad   (str_bad),
    .store_ready (store_ready),
    .reg_req   (rb_core_req && rb_core_unit == SEL_STORE && !host_hold),
    .reg_we    (rb_core_we),
    .reg_addr  (rb_core_addr),
    .reg_wdata (rb_core_wdata),
    .reg_ack   (store_ack),
    .reg_rdata (store_rdata)
  );

  // ENGINE GROUPS
  // The mappers take the framer's read reset as their core reset, so their
  // region reads and count intake follow a core reset only once the frame
  // in flight has left. Their backs are held from the core reset on.
  logic                 read_rst;
  logic [GROUPS*8-1:0]  fr_addr;
  logic [GROUPS-1:0]    fr_buf;
  logic [GROUPS*64-1:0] fr_data;
  logic [GROUPS*7-1:0]  desc_index;
  logic [GROUPS*16-1:0] desc_data;
  logic [GROUPS*7-1:0]  bsum;
  logic [GROUPS-1:0]    ts_ack, map_c_ack, loop_ack, map_l_ack;
  logic [GROUPS*32-1:0] ts_rdata, map_c_rdata, loop_rdata, map_l_rdata;
  logic [GROUPS-1:0]    group_ack;
  logic [GROUPS*32-1:0] group_rdata;
  logic                 read_rst_req;
  logic                 read_rst_root;

  assign read_rst_root = read_rst;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    // GROUP RESETS, TICKS AND FRAMES
    // These local copies hide the top-level nets of the same names on
    // purpose, so the connections of the units below stay as they are.
    logic        core_hold;
    /* verilator lint_off VARHIDDEN */
    logic        read_rst;
    logic        loop_rst;
    logic        loop_tick;
    logic [15:0] loop_frame;
    logic        core_tick;
    logic [15:0] core_frame;
    /* verilator lint_on VARHIDDEN */

    reset_leaf #(.STAGES(3)) u_core_hold (
      .clk(core_clk), .rst_in(core_rst_req), .root(traffic_request), .rst_out(core_hold)
    );
    reset_leaf u_read_rst (
      .clk(core_clk), .rst_in(read_rst_req), .root(read_rst_root), .rst_out(read_rst)
    );
    reset_leaf u_loop_rst (
      .clk(loop_clk), .rst_in(loop_rst_req), .root(loop_rst_root), .rst_out(loop_rst)
    );
    assign loop_tick  = loop_tick_copy[g];
    assign loop_frame = loop_frame_copy[16*g +: 16];
    assign core_tick  = core_tick_copy[g];
    assign core_frame = core_frame_copy[16*g +: 16];

    // GROUP REGISTER REQUEST
    // Each group takes its own registered copy of the core register request,
    // one cycle behind the bridge. Synthesis would otherwise merge the
    // address decodes of the four groups into one and route it across the
    // die. The bridge holds we, address and data for the whole access and
    // its request is a single-cycle pulse, so the copy changes nothing but
    // the cycle of the request.
    logic        group_ts_req;
    logic        group_map_req;
    logic        group_we;
    logic [9:0]  group_addr;
    logic [31:0] group_wdata;

    (* keep *)
    always_ff @(posedge core_clk or posedge core_hold) begin
      if (core_hold) begin
        group_ts_req  <= 1'b0;
        group_map_req <= 1'b0;
      end else begin
        group_ts_req  <= rb_core_req && rb_core_unit == SEL_TS + 6'(g);
        group_map_req <= rb_core_req && rb_core_unit == SEL_MAP_CORE + 6'(g);
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      group_we    <= rb_core_we;
      group_addr  <= rb_core_addr;
      group_wdata <= rb_core_wdata;
    end

    // GROUP READ RETURN
    logic        return_ack;
    logic [31:0] return_data;

    always_ff @(posedge core_clk or posedge core_hold) begin
      if (core_hold) return_ack <= 1'b0;
      else           return_ack <= ts_ack[g] | map_c_ack[g];
    end

    always_ff @(posedge core_clk) begin
      return_data <= (ts_ack[g] ? ts_rdata[g*32 +: 32] : '0) | (map_c_ack[g] ? map_c_rdata[g*32 +: 32] : '0);
    end

    assign group_ack[g]             = return_ack;
    assign group_rdata[g*32 +: 32] = return_data;

    logic [6:0]  rpos_addr;
    logic [31:0] rpos_data;
    logic        rel_valid;
    logic [1:0]  rel_kind;
    logic [6:0]  rel_index;
    logic [31:0] rel_ts;
    logic [15:0] rel_frame;
    logic [4:0]  stw_lap;
    // The timestamper's epochs serve its snapshot register only.
    /* verilator lint_off UNUSEDSIGNAL */
    logic        epoch_we;
    logic [6:0]  epoch_index;
    logic [3:0]  epoch_value;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        ev_valid, ev_ready;
    logic [1:0]  ev_kind;
    logic [6:0]  ev_index;
    logic [31:0] ev_error;
    logic [15:0] ev_frame;
    logic        vis_valid, vis_active, vis_add;
    logic [6:0]  vis_index;
    logic [15:0] vis_frame;
    logic [31:0] vis_freq;
    logic [4:0]  vis_base;

    arrival_timestamper #(.GROUP(g)) u_ts (
      .core_clk      (core_clk),
      .core_rst      (core_hold),
      .core_tick     (core_tick),
      .core_frame    (core_frame),
      .rx_locked     (rx_locked),
      .ct_valid      (ct_valid),
      .ct_first      (ct_first),
      .ct_data       (ct_data),
      .ct_service    (ct_service),
      .ct_ts         (ct_ts),
      .ct_wait       (ct_wait),
      .ct_wait_bad   (ct_wait_bad),
      .stw_en        (ts_stw_en[g]),
      .stw_addr      (ts_stw_addr[g*14 +: 14]),
      .stw_data      (ts_stw_data[g*64 +: 64]),
      .stw_lap       (stw_lap),
      .rpos_addr     (rpos_addr),
      .rpos_data     (rpos_data),
      .rel_valid     (rel_valid),
      .rel_kind      (rel_kind),
      .rel_index     (rel_index),
      .rel_ts        (rel_ts),
      .rel_frame     (rel_frame),
      .epoch_we      (epoch_we),
      .epoch_index   (epoch_index),
      .epoch_value   (epoch_value),
      .cmd_c_valid   (cmd_c_valid),
      .cmd_c_op      (cmd_c_op),
      .cmd_c_service (cmd_c_service),
      .cmd_c_fnom    (cmd_c_fnom),
      .cmd_c_profile (cmd_c_profile),
      .cmd_c_frame   (cmd_c_frame),
      .reg_req       (group_ts_req),
      .reg_we        (group_we),
      .reg_addr      (group_addr),
      .reg_wdata     (group_wdata),
      .reg_ack       (ts_ack[g]),
      .reg_rdata     (ts_rdata[g*32 +: 32]),
      .cnt_valid     (cnt_valid[g]),
      .cnt_service   (cnt_service[g*9 +: 9]),
      .cnt_id        (cnt_id[g*3 +: 3]),
      .cnt_amount    (cnt_amount[g*8 +: 8]),
      .trc_acc_valid (),
      .trc_acc_index (),
      .trc_acc_ts    (),
      .trc_acc_action(),
      .trc_acc_fill  (),
      .trc_rel_m     ()
    );

    loop_engine #(.GROUP(g)) u_loop (
      .core_clk       (core_clk),
      .core_rst       (core_hold),
      .loop_clk       (loop_clk),
      .loop_rst       (loop_rst),
      .ev_valid       (ev_valid),
      .ev_ready       (ev_ready),
      .ev_kind        (ev_kind),
      .ev_index       (ev_index),
      .ev_error       (ev_error),
      .ev_frame       (ev_frame),
      .loop_tick      (loop_tick),
      .loop_frame     (loop_frame),
      .cmd_valid      (cmd_l_valid),
      .cmd_op         (cmd_l_op),
      .cmd_service    (cmd_l_service),
      .cmd_fnom       (cmd_l_fnom),
      .cmd_profile    (cmd_l_profile),
      .cmd_frame      (cmd_l_frame),
      .vis_valid      (vis_valid),
      .vis_index      (vis_index),
      .vis_frame      (vis_frame),
      .vis_freq       (vis_freq),
      .vis_base       (vis_base),
      .vis_active     (vis_active),
      .vis_add        (vis_add),
      .reg_req        (rb_loop_req && rb_loop_unit == SEL_LOOP + 6'(g)),
      .reg_we         (rb_loop_we),
      .reg_addr       (rb_loop_addr),
      .reg_wdata      (rb_loop_wdata),
      .reg_ack        (loop_ack[g]),
      .reg_rdata      (loop_rdata[g*32 +: 32]),
      .trc_valid      (),
      .trc_kind       (),
      .trc_index      (),
      .trc_error      (),
      .trc_rel_frame  (),
      .trc_loop_frame ()
    );

    justification_mapper #(.GROUP(g)) u_map (
      .core_clk      (core_clk),
      .core_rst      (read_rst),
      .core_hold     (core_hold),
      .loop_clk      (loop_clk),
      .loop_rst      (loop_rst),
      .loop_tick     (loop_tick),
      .loop_frame    (loop_frame),
      .vis_valid     (vis_valid),
      .vis_index     (vis_index),
      .vis_frame     (vis_frame),
      .vis_freq      (vis_freq),
      .vis_base      (vis_base),
      .vis_active    (vis_active),
      .vis_add       (vis_add),
      .cmd_l_valid   (cmd_l_valid),
      .cmd_l_op      (cmd_l_op),
      .cmd_l_service (cmd_l_service),
      .cmd_l_fnom    (cmd_l_fnom),
      .cmd_l_profile (cmd_l_profile),
      .cmd_l_frame   (cmd_l_frame),
      .reg_l_req     (rb_loop_req && rb_loop_unit == SEL_MAP_LOOP + 6'(g)),
      .reg_l_we      (rb_loop_we),
      .reg_l_addr    (rb_loop_addr),
      .reg_l_wdata   (rb_loop_wdata),
      .reg_l_ack     (map_l_ack[g]),
      .reg_l_rdata   (map_l_rdata[g*32 +: 32]),
      .core_tick     (core_tick),
      .core_frame    (core_frame),
      .cmd_c_valid   (cmd_c_valid),
      .cmd_c_op      (cmd_c_op),
      .cmd_c_service (cmd_c_service),
      .cmd_c_fnom    (cmd_c_fnom),
      .cmd_c_profile (cmd_c_profile),
      .cmd_c_frame   (cmd_c_frame),
      .setpoint      (setpoint),
      .reg_c_req     (group_map_req),
      .reg_c_we      (group_we),
      .reg_c_addr    (group_addr),
      .reg_c_wdata   (group_wdata),
      .reg_c_ack     (map_c_ack[g]),
      .reg_c_rdata   (map_c_rdata[g*32 +: 32]),
      .rpos_addr     (rpos_addr),
      .rpos_data     (rpos_data),
      .rel_valid     (rel_valid),
      .rel_kind      (rel_kind),
      .rel_index     (rel_index),
      .rel_ts        (rel_ts),
      .rel_frame     (rel_frame),
      .stw_en        (ts_stw_en[g]),
      .stw_addr      (ts_stw_addr[g*14 +: 14]),
      .stw_lap       (stw_lap),
      .ev_valid      (ev_valid),
      .ev_ready      (ev_ready),
      .ev_kind       (ev_kind),
      .ev_index      (ev_index),
      .ev_error      (ev_error),
      .ev_frame      (ev_frame),
      .str_req       (str_req[g]),
      .str_more      (str_more[g]),
      .str_gnt       (str_gnt[g]),
      .str_addr      (str_addr[g*14 +: 14]),
      .str_valid     (str_valid),
      .str_data      (str_data),
      .str_bad       (str_bad),
      .fr_addr       (fr_addr[g*8 +: 8]),
      .fr_buf        (fr_buf[g]),
      .fr_data       (fr_data[g*64 +: 64]),
      .desc_index    (desc_index[g*7 +: 7]),
      .desc_data     (desc_data[g*16 +: 16]),
      .cnt_valid     (cnt_valid[4+g]),
      .cnt_service   (cnt_service[(4+g)*9 +: 9]),
      .cnt_id        (cnt_id[(4+g)*3 +: 3]),
      .cnt_amount    (cnt_amount[(4+g)*8 +: 8]),
      .trc_rep_valid (),
      .trc_rep_index (),
      .trc_rep_pos   (),
      .trc_rep_frame (),
      .trc_cnt_valid (),
      .trc_cnt_index (),
      .trc_cnt_code  (),
      .trc_cnt_count (),
      .trc_cnt_frame (),
      .trc_ovr_valid (),
      .trc_ovr_frame (),
      .trc_ovr_flag  (),
      .trc_rel_valid (),
      .trc_rel_index (),
      .trc_rel_kind  (),
      .trc_rel_ts    (),
      .trc_rel_frame (),
      .bsum          (bsum[g*7 +: 7])
    );
  end

  // COUNTERS
  logic        counters_ack;
  logic [31:0] counters_rdata;

  service_counters u_counters (
    .core_clk    (core_clk),
    .core_rst    (counters_hold),
    .cnt_valid   (cnt_valid),
    .cnt_service (cnt_service),
    .cnt_id      (cnt_id),
    .cnt_amount  (cnt_amount),
    .reg_req     (rb_core_req && rb_core_unit == SEL_COUNTERS),
    .reg_we      (rb_core_we),
    .reg_addr    (rb_core_addr),
    .reg_wdata   (rb_core_wdata),
    .reg_ack     (counters_ack),
    .reg_rdata   (counters_rdata)
  );

  // EGRESS
  logic        framer_ack;
  logic [31:0] framer_rdata;
  logic [63:0] txw_data;
  logic        txw_start;

  egress_framer u_framer (
    .core_clk      (core_clk),
    .core_rst      (framer_core_rst),
    .read_rst_root (read_rst),
    .read_rst_req  (read_rst_req),
    .core_tick     (core_tick),
    .core_frame    (core_frame),
    .fr_addr       (fr_addr),
    .fr_buf        (fr_buf),
    .fr_data       (fr_data),
    .desc_index    (desc_index),
    .desc_data     (desc_data),
    .bsum          (bsum),
    .store_ready   (traffic_ready),
    .tx_frame      (tx_frame_number),
    .cmd_c_valid   (cmd_c_valid),
    .cmd_c_op      (cmd_c_op),
    .cmd_c_service (cmd_c_service),
    .cmd_c_fnom    (cmd_c_fnom),
    .cmd_c_profile (cmd_c_profile),
    .cmd_c_frame   (cmd_c_frame),
    .reg_req       (rb_core_req && rb_core_unit == SEL_FRAMER && !host_hold),
    .reg_we        (rb_core_we),
    .reg_addr      (rb_core_addr),
    .reg_wdata     (rb_core_wdata),
    .reg_ack       (framer_ack),
    .reg_rdata     (framer_rdata),
    .tx_clk        (tx_sclk),
    .tx_rst        (framer_tx_rst),
    .tx_frame_start(tx_frame_start),
    .txw_data      (txw_data),
    .txw_start     (txw_start)
  );

  logic        lvds_tx_ack;
  logic [31:0] lvds_tx_rdata;

  // TX REGISTER REQUEST
  // The tx bridge sits with the host interface and the serializer at the
  // pins. The request is registered beside the serializer, so the address
  // decode in front of its read data starts from a local flop. The bridge
  // waits for the acknowledge, which comes one tx_sclk cycle later.
  logic        tx_reg_req;
  logic        tx_reg_we;
  logic [9:0]  tx_reg_addr;
  logic [31:0] tx_reg_wdata;

  always_ff @(posedge tx_sclk or posedge pins_tx_rst) begin
    if (pins_tx_rst) tx_reg_req <= 1'b0;
    else             tx_reg_req <= rb_tx_req && rb_tx_unit == SEL_TX;
  end

  always_ff @(posedge tx_sclk) begin
    tx_reg_we    <= rb_tx_we;
    tx_reg_addr  <= rb_tx_addr;
    tx_reg_wdata <= rb_tx_wdata;
  end

  lvds_tx u_lvds_tx (
    .tx_eclk        (tx_eclk),
    .tx_eclk90      (tx_eclk90),
    .tx_sclk        (tx_sclk),
    .tx_rst         (pins_tx_rst),
    .tx_rst_req     (tx_rst_req),
    .tx_rst_root    (tx_rst_root),
    .txw_data       (txw_data),
    .txw_start      (txw_start),
    .soft_rst_tx    (soft_rst_tx),
    .tx_soft_rst    (tx_soft_rst),
    .tx_frame_start (tx_frame_start),
    .tx_data        (tx_data),
    .tx_frame       (tx_frame),
    .tx_clk_out     (tx_clk),
    .reg_req        (tx_reg_req),
    .reg_we         (tx_reg_we),
    .reg_addr       (tx_reg_addr),
    .reg_wdata      (tx_reg_wdata),
    .reg_ack        (lvds_tx_ack),
    .reg_rdata      (lvds_tx_rdata)
  );

  assign rb_tx_ack   = lvds_tx_ack;
  assign rb_tx_rdata = lvds_tx_rdata;

  // READ DATA RETURN
  // Only the selected unit acknowledges, so the returns are ORed. The core
  // returns take a register per group and one more beside the bridge, so
  // the bridge sees a unit's acknowledge one or two cycles late.
  logic [31:0] core_return;

  always_comb begin
    core_return = (delin_ack ? delin_rdata : '0) | (store_ack ? store_rdata : '0)
                | (counters_ack ? counters_rdata : '0) | (framer_ack ? framer_rdata : '0);
    rb_loop_ack   = (|loop_ack) | (|map_l_ack);
    rb_loop_rdata = '0;
    for (int g = 0; g < GROUPS; g++) begin
      core_return   |= group_ack[g] ? group_rdata[g*32 +: 32] : '0;
      rb_loop_rdata |= (loop_ack[g] ? loop_rdata[g*32 +: 32] : '0)
                     | (map_l_ack[g] ? map_l_rdata[g*32 +: 32] : '0);
    end
  end

  always_ff @(posedge core_clk or posedge host_hold) begin
    if (host_hold) rb_core_ack <= 1'b0;
    else           rb_core_ack <= delin_ack | store_ack | counters_ack | framer_ack | (|group_ack);
  end

  always_ff @(posedge core_clk) rb_core_rdata <= core_return;

endmodule
