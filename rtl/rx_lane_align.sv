// Bit, byte and polarity alignment of one ingress lane on its frame marker.
module rx_lane_align #(
  parameter bit FRAME_LANE = 1'b0    // match 0x00 0xFF instead of 0x00 MK(k)
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] bits,           // one gearbox word, bit 3 earliest
  input  logic       phase,          // word phase shared by every lane
  input  logic       restart,

  output logic       aligned,
  output logic [2:0] offset,         // {phase, bit} of the byte boundary
  output logic       inverted,
  output logic [2:0] lane,           // k of the marker
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic [7:0] byte_index,     // word number in the frame
  output logic       byte_marker     // marker seen in place in this byte
);

  import fgotn_pkg::*;

  localparam int HITS = 3;

  typedef enum logic [1:0] {
    SEARCH  = 2'd0,
    CONFIRM = 2'd1,
    LOCKED  = 2'd2
  } state_t;

  // BIT WINDOWS
  // The window ending at bit j of the current word is stream[j+15:j], so
  // j = 0 ends on the newest bit. Matches are registered together with the
  // stream, and everything after works on that registered copy.
  logic [14:0] history;
  logic [14:0] history_ones;         // reset bits read as ones
  logic        gear_cleared;         // gearbox word is still its reset value
  logic [18:0] stream;
  logic [18:0] stream_ones;
  logic [18:0] stream_held;

  assign stream      = {history, bits};
  assign stream_ones = {history_ones, bits};

  // The idle byte ahead of the first marker after a reset was sent while
  // the lane was in reset, so the history stands in for it. Zeros serve a
  // straight pair and ones an inverted pair, so the inverted match reads a
  // copy that resets to ones. The copy skips the first word after the
  // reset, which is the zero word of the gearbox's output register, because
  // those zeros and the first one of a marker match inverted on a straight
  // pair.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      history      <= '0;
      history_ones <= '1;
      gear_cleared <= 1'b1;
    end else begin
      history      <= stream[14:0];
      gear_cleared <= 1'b0;
      if (!gear_cleared) history_ones <= stream_ones[14:0];
    end
  end

  // MARKER MATCH
  logic [3:0] hit_normal;            // marker in window j
  logic [3:0] hit_invert;
  logic [3:0] match_normal;          // hit that the search may take
  logic [3:0] match_invert;
  logic [2:0] match_lane [4];

  for (genvar j = 0; j < 4; j++) begin : g_window
    logic [15:0] window;
    logic [15:0] window_ones;
    logic        normal;
    logic        invert;
    logic [2:0]  k;

    assign window      = stream[j +: 16];
    assign window_ones = stream_ones[j +: 16];

    if (FRAME_LANE) begin : g_frame
      assign normal = (window == 16'h00FF);
      assign invert = (window_ones == 16'hFF00);
      assign k      = 3'd0;
    end else begin : g_data
      assign normal = (window[15:8] == 8'h00) && (window[7:3] == 5'b11110);
      assign invert = (window_ones[15:8] == 8'hFF) && (window_ones[7:3] == 5'b00001);
      assign k      = invert ? ~window_ones[2:0] : window[2:0];
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        hit_normal[j] <= 1'b0;
        hit_invert[j] <= 1'b0;
      end else begin
        hit_normal[j] <= normal;
        hit_invert[j] <= invert;
      end
    end

    always_ff @(posedge clk) match_lane[j] <= k;
  end

  // TRAILING BYTES
  // A frame lane byte at either level looks like a marker of the other
  // polarity when it follows a byte of reset history or the byte of word 0,
  // so the frame lane's search takes a hit only when the two bytes after it
  // are at the level of the rest of the frame. Those bytes fill the window
  // four gearbox words later, so the hit is delayed by four words and the
  // search starts its word count four further on.
  localparam int SEARCH_LAG = FRAME_LANE ? 4 : 0;

  if (FRAME_LANE) begin : g_trail
    logic [3:0] normal_delayed [SEARCH_LAG];
    logic [3:0] invert_delayed [SEARCH_LAG];
    logic [3:0] trail_low;
    logic [3:0] trail_high;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        for (int d = 0; d < SEARCH_LAG; d++) begin
          normal_delayed[d] <= '0;
          invert_delayed[d] <= '0;
        end
      end else begin
        normal_delayed[0] <= hit_normal;
        invert_delayed[0] <= hit_invert;
        for (int d = 1; d < SEARCH_LAG; d++) begin
          normal_delayed[d] <= normal_delayed[d-1];
          invert_delayed[d] <= invert_delayed[d-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < 4; j++) begin
        trail_low[j]  <= stream[j +: 16] == 16'h0000;
        trail_high[j] <= stream[j +: 16] == 16'hFFFF;
      end
    end

    assign match_normal = normal_delayed[SEARCH_LAG-1] & trail_low;
    assign match_invert = invert_delayed[SEARCH_LAG-1] & trail_high;
  end else begin : g_no_trail
    assign match_normal = hit_normal;
    assign match_invert = hit_invert;
  end

  always_ff @(posedge clk) stream_held <= stream;

  // FIRST MATCH IN THE WORD
  // The search result is registered, so a marker found here was in the
  // window one cycle earlier.
  logic       found;
  logic [1:0] found_pos;
  logic       found_invert;
  logic [2:0] found_lane;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) found <= 1'b0;
    else     found <= |(match_normal | match_invert);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (match_normal[j] || match_invert[j]) begin
        found_pos    <= 2'(j);
        found_invert <= match_invert[j];
        found_lane   <= match_lane[j];
      end
    end
  end

  // TRACKING
  state_t     state;
  logic [1:0] pos;
  logic [8:0] count;                 // gearbox words since the marker
  logic       at_marker;             // count is zero
  logic [1:0] hits;
  logic [1:0] misses;
  logic       marker_here;

  // The marker test at the tracked position takes one more register stage,
  // so the tracking below acts one cycle after the window it tests.
  logic pos_match;
  logic marker_due;

  always_ff @(posedge clk) begin
    pos_match <= (inverted ? hit_invert[pos] : hit_normal[pos]) && (match_lane[pos] == lane);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) marker_due <= 1'b0;
    else     marker_due <= at_marker && !restart;
  end

  // The word count and the marker position are rewritten in SEARCH, which
  // is where a reset leaves the lane, so they take no reset.
  always_ff @(posedge clk) begin
    if (restart)              count <= 9'd0;
    else if (state == SEARCH) count <= 9'(2 + SEARCH_LAG);
    else                      count <= (count == 9'(FRAME_TX - 1)) ? 9'd0 : count + 9'd1;
    if (!restart && state == SEARCH && found) pos <= found_pos;
  end

  assign marker_here = marker_due && (state != SEARCH) && pos_match;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state     <= SEARCH;
      at_marker <= 1'b0;
      hits      <= 2'd0;
      misses    <= 2'd0;
      inverted  <= 1'b0;
      lane      <= 3'd0;
      offset    <= 3'd0;
    end else if (restart) begin
      state     <= SEARCH;
      at_marker <= 1'b0;
      hits      <= 2'd0;
      misses    <= 2'd0;
    end else begin
      at_marker <= (count == 9'(FRAME_TX - 1));

      case (state)
        SEARCH: begin
          at_marker <= 1'b0;
          if (found) begin
            state    <= CONFIRM;
            inverted <= found_invert;
            lane     <= found_lane;
            offset   <= {~phase, 2'd3 - found_pos};
            hits     <= 2'd1;
          end
        end

        CONFIRM: begin
          if (marker_due) begin
            if (marker_here) begin
              hits <= hits + 2'd1;
              if (hits == 2'(HITS - 1)) begin
                state  <= LOCKED;
                misses <= 2'd0;
              end
            end else begin
              state <= SEARCH;
            end
          end
        end

        LOCKED: begin
          if (marker_due) begin
            if (marker_here) begin
              misses <= 2'd0;
            end else if (misses == 2'(HITS - 1)) begin
              state <= SEARCH;
            end else begin
              misses <= misses + 2'd1;
            end
          end
        end

        default: state <= SEARCH;
      endcase
    end
  end

  assign aligned = (state == LOCKED);

  // BYTE OUTPUT
  // A byte ends at the marker position on every second gearbox word. The
  // byte is staged once more so that it leaves with its marker flag.
  logic       byte_due;
  logic [7:0] byte_next;
  logic [7:0] index_next;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      byte_due   <= 1'b0;
      byte_valid <= 1'b0;
    end else begin
      byte_due   <= (state == LOCKED) && !count[0] && !restart;
      byte_valid <= byte_due && (state == LOCKED) && !restart;
    end
  end

  always_ff @(posedge clk) begin
    byte_next   <= stream_held[5'(pos) +: 8] ^ {8{inverted}};
    index_next  <= count[8:1];
    byte_data   <= byte_next;
    byte_index  <= index_next;
    byte_marker <= marker_here;
  end

endmodule
