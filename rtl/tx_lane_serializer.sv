// Egress lane mapping, polarity and 8:4 serialization ahead of the ODDRX2F gearboxes, with the tx register port and soft reset request.
module tx_lane_serializer #(
  parameter logic [23:0] LANE_MAP = pin_map_pkg::LANE_MAP,       // port p carries logical lane LANE_MAP[3p+2:3p]
  parameter logic [7:0]  LANE_INVERT = pin_map_pkg::LANE_INVERT, // pair p is swapped on the board
  parameter int          TX_LAG = 32                             // tx_sclk cycles from tx_frame_start to word 0
) (
  input  logic        tx_sclk,
  input  logic        tx_rst,
  input  logic        tx_frame_start,
  input  logic [63:0] txw_data,
  input  logic        txw_start,
  input  logic        soft_rst_tx,   // SOFT_RESET bit 3, a ctrl level
  output logic        tx_soft_rst,   // the same request, held off to a frame boundary

  output logic [35:0] gear_bits,     // pair p in bits 4p+3..4p (D0..D3), frame lane as pair 8

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  localparam logic [71:0] IDLE_LEVEL = {8'h00,
    {8{LANE_INVERT[7]}}, {8{LANE_INVERT[6]}}, {8{LANE_INVERT[5]}}, {8{LANE_INVERT[4]}},
    {8{LANE_INVERT[3]}}, {8{LANE_INVERT[2]}}, {8{LANE_INVERT[1]}}, {8{LANE_INVERT[0]}}};

  // WORD CADENCE
  // A word arrives every second cycle from the first txw_start on, and
  // every later txw_start falls on that cadence.
  logic running;
  logic second_half;
  logic take;

  assign take = txw_start || (running && second_half);

  always_ff @(posedge tx_sclk or posedge tx_rst) begin
    if (tx_rst) begin
      running     <= 1'b0;
      second_half <= 1'b0;
    end else begin
      if (txw_start) running <= 1'b1;
      second_half <= !take;
    end
  end

  // SOFTWARE RESET AT A FRAME BOUNDARY
  // SOFT_RESET bit 3 is kept in stop_held until a txw_start takes it, so a
  // level shorter than a frame still resets tx. The frame that starts then
  // is replaced by the idle level, and the request goes on to the tx reset
  // 16 cycles later. The last word of the frame before has left the
  // gearboxes after 4 of them, and the rest is margin for the request's
  // routes to the pin leaves. A frame is therefore sent whole or not at all.
  // Once a frame has been blanked the reset follows even if the bit has been
  // cleared, so no frame is lost without a reset. The request flops and the
  // synchronizer take no tx reset, because they hold that reset.
  logic       stop_seen;
  logic       stop_held;
  logic       stop_request;
  logic       quiet;
  logic       quiet_start;
  logic [4:0] quiet_count;
  logic       soft_due;

  sync_bits #(.WIDTH(1)) u_soft_sync (.clk(tx_sclk), .rst(1'b0), .in(soft_rst_tx), .out(stop_seen));

  initial stop_held = 1'b0;

  // Written as a set and a clear, so an unknown synchronizer output at power
  // up leaves the flop at its initial value in a four-state simulation.
  always_ff @(posedge tx_sclk) begin
    if (stop_seen)                    stop_held <= 1'b1;
    else if (quiet_start || soft_due) stop_held <= 1'b0;
  end

  assign stop_request = stop_seen || stop_held;
  assign quiet_start  = txw_start && stop_request;

  always_ff @(posedge tx_sclk or posedge tx_rst) begin
    if (tx_rst) begin
      quiet       <= 1'b0;
      quiet_count <= '0;
    end else begin
      if (quiet_start) quiet <= 1'b1;
      if (quiet && !quiet_count[4]) quiet_count <= quiet_count + 5'd1;
    end
  end

  // Before the first frame after a reset nothing is on the lanes, so the
  // request passes at once.
  initial soft_due = 1'b0;

  always_ff @(posedge tx_sclk) soft_due <= quiet_count[4] || (stop_request && (soft_due || !running));

  assign tx_soft_rst = soft_due;

  // LANE MAPPING
  logic [71:0] mapped;
  logic [71:0] pair_bytes;
  logic        high_half;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      mapped[8*p +: 8] = txw_data[8*LANE_MAP[3*p +: 3] +: 8] ^ {8{LANE_INVERT[p]}};
    end
    mapped[71:64] = {8{txw_start}};
  end

  // SERIALIZER
  // Bytes leave MSB first, so bit 7 goes to D0 of the first gearbox word.
  always_ff @(posedge tx_sclk or posedge tx_rst) begin
    if (tx_rst) begin
      pair_bytes <= IDLE_LEVEL;
      high_half  <= 1'b0;
      gear_bits  <= '0;
    end else begin
      if (take) pair_bytes <= (quiet || quiet_start) ? IDLE_LEVEL : mapped;
      high_half <= take;
      for (int p = 0; p < 9; p++) begin
        gear_bits[4*p +: 4] <= high_half ? pair_bytes[8*p + 4 +: 4] : pair_bytes[8*p +: 4];
      end
    end
  end

  // START CHECK
  // txw_start must follow tx_frame_start by exactly TX_LAG + 1 cycles.
  localparam int START_OFFSET = TX_LAG + 1;

  logic [8:0] since_start;
  logic       start_armed;
  logic       start_slip;

  always_ff @(posedge tx_sclk or posedge tx_rst) begin
    if (tx_rst) begin
      since_start <= '0;
      start_armed <= 1'b0;
      start_slip  <= 1'b0;
    end else begin
      start_slip <= 1'b0;
      if (tx_frame_start) begin
        since_start <= 9'd1;
        start_armed <= 1'b1;
      end else if (since_start != 9'h1FF) begin
        since_start <= since_start + 9'd1;
      end
      if (txw_start) begin
        start_slip  <= since_start != 9'(START_OFFSET) || !start_armed;
        start_armed <= tx_frame_start;
      end else if (start_armed && since_start == 9'(START_OFFSET) && !tx_frame_start) begin
        start_slip  <= 1'b1;
        start_armed <= 1'b0;
      end
    end
  end

  // COUNTERS
  // The frame count takes txw_start one cycle late. The register port pulls
  // the counters towards the host, and the flop in between splits the route
  // from the framer.
  logic        clear_counters;
  logic        frame_sent;
  logic [31:0] frames_sent;
  logic [31:0] start_slips;

  always_ff @(posedge tx_sclk or posedge tx_rst) begin
    if (tx_rst) begin
      frame_sent  <= 1'b0;
      frames_sent <= '0;
      start_slips <= '0;
    end else begin
      frame_sent <= txw_start && !quiet_start;
      if (clear_counters) begin
        frames_sent <= '0;
        start_slips <= '0;
      end else begin
        if (frame_sent) frames_sent <= frames_sent + 1'b1;
        if (start_slip) start_slips <= start_slips + 1'b1;
      end
    end
  end

  // REGISTERS
  localparam logic [9:0] REG_FRAMES    = 10'h000;
  localparam logic [9:0] REG_SLIPS     = 10'h001;
  localparam logic [9:0] REG_LANE_MAP  = 10'h004;
  localparam logic [9:0] REG_INVERT    = 10'h005;
  localparam logic [9:0] REG_CONTROL   = 10'h010;
  localparam logic [9:0] REG_SCRATCH   = 10'h011;

  logic [31:0] scratch;
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      REG_FRAMES:    read_value = frames_sent;
      REG_SLIPS:     read_value = start_slips;
      REG_LANE_MAP:  read_value = {8'b0, LANE_MAP};
      REG_INVERT:    read_value = {24'b0, LANE_INVERT};
      REG_SCRATCH:   read_value = scratch;
      default:       read_value = 32'h0;
    endcase
  end

  assign clear_counters = reg_req && reg_we && (reg_addr == REG_CONTROL) && reg_wdata[1];

  always_ff @(posedge tx_sclk or posedge tx_rst) begin
    if (tx_rst) begin
      reg_ack <= 1'b0;
      scratch <= '0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req && reg_we && reg_addr == REG_SCRATCH) scratch <= reg_wdata;
    end
  end

  always_ff @(posedge tx_sclk) begin
    if (reg_req) reg_rdata <= reg_we ? 32'h0 : read_value;
  end

endmodule
