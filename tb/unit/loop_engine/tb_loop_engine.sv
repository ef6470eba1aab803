// Self-checking unit testbench of loop_engine against a reference of the loop arithmetic.
`timescale 1ps/1ps
module tb_loop_engine;
  import fgotn_pkg::*;

  localparam int     GROUP       = 2;
  localparam int     N           = GROUP_SERVICES;
  localparam longint LOOP_PERIOD = 12500;
  localparam longint CORE_PERIOD = 10000;

  // An event handshaked this long before the read of its service must be
  // used by that visit. It covers the FIFO crossing and a full FIFO ahead.
  localparam longint SETTLE = 48 * LOOP_PERIOD;

  // Longest wait of an event at the port, from ev_valid to the handshake,
  // for which the release frame chosen by the sender still holds.
  localparam longint PORT_WAIT = 24 * LOOP_PERIOD;

  // CLOCKS
  logic core_clk = 1'b0;
  logic loop_clk = 1'b0;
  logic core_rst = 1'b1;
  logic loop_rst = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3100;
    forever #(LOOP_PERIOD / 2) loop_clk = ~loop_clk;
  end

  // DUT
  logic        ev_valid = 1'b0;
  logic        ev_ready;
  logic [1:0]  ev_kind = '0;
  logic [6:0]  ev_index = '0;
  logic [31:0] ev_error = '0;
  logic [15:0] ev_frame = '0;
  logic        loop_tick = 1'b0;
  logic [15:0] loop_frame = '0;
  logic        cmd_valid = 1'b0;
  logic [1:0]  cmd_op = '0;
  logic [8:0]  cmd_service = '0;
  logic [31:0] cmd_fnom = '0;
  logic [2:0]  cmd_profile = '0;
  logic [15:0] cmd_frame = '0;
  logic        vis_valid;
  logic [6:0]  vis_index;
  logic [15:0] vis_frame;
  logic [31:0] vis_freq;
  logic [4:0]  vis_base;
  logic        vis_active;
  logic        vis_add;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        trc_valid;
  logic [1:0]  trc_kind;
  logic [6:0]  trc_index;
  logic [31:0] trc_error;
  logic [15:0] trc_rel_frame;
  logic [15:0] trc_loop_frame;

  loop_engine #(.GROUP(GROUP)) dut (
    .core_clk, .core_rst, .loop_clk, .loop_rst,
    .ev_valid, .ev_ready, .ev_kind, .ev_index, .ev_error, .ev_frame,
    .loop_tick, .loop_frame,
    .cmd_valid, .cmd_op, .cmd_service, .cmd_fnom, .cmd_profile, .cmd_frame,
    .vis_valid, .vis_index, .vis_frame, .vis_freq, .vis_base, .vis_active, .vis_add,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .trc_valid, .trc_kind, .trc_index, .trc_error, .trc_rel_frame, .trc_loop_frame
  );

  localparam logic [9:0] REG_OVERRUN  = 10'h010;
  localparam logic [9:0] REG_AGED     = 10'h011;
  localparam logic [9:0] REG_SELECT   = 10'h020;
  localparam logic [9:0] REG_FREQ     = 10'h021;
  localparam logic [9:0] REG_INTEGRAL = 10'h022;
  localparam logic [9:0] REG_FNOM     = 10'h023;
  localparam logic [9:0] REG_STATE    = 10'h024;

  // CHECKS
  int errors = 0;
  int error_print_limit = 40;   // +errors=N
  int checks = 0;
  int phases_passed = 0;
  int phases_failed = 0;
  int phase_errors_at_start;
  int phase_checks_at_start;
  string phase_name = "reset";

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= error_print_limit) $display("ERROR %0t ps [%s] %s", $time, phase_name, what);
    end
  endfunction

  task automatic phase_begin(input string name);
    phase_name = name;
    phase_errors_at_start = errors;
    phase_checks_at_start = checks;
  endtask

  task automatic phase_end();
    int bad = errors - phase_errors_at_start;
    if (bad == 0) begin
      phases_passed++;
      $display("PASS %-28s %0d checks", phase_name, checks - phase_checks_at_start);
    end else begin
      phases_failed++;
      $display("FAIL %-28s %0d of %0d checks failed", phase_name, bad, checks - phase_checks_at_start);
    end
  endtask

  // RANDOM NUMBERS
  int unsigned rnd_state = 32'h1234_5678;

  function automatic int unsigned rnd();
    rnd_state ^= rnd_state << 13;
    rnd_state ^= rnd_state >> 17;
    rnd_state ^= rnd_state << 5;
    return rnd_state;
  endfunction

  function automatic int unsigned rnd_below(input int unsigned limit);
    return rnd() % limit;
  endfunction

  // REFERENCE ARITHMETIC
  int cover_sat_high = 0, cover_sat_low = 0, cover_clamp_high = 0, cover_clamp_low = 0;
  int cover_freq_sat = 0, cover_runs = 0, cover_ignored = 0;
  int cover_hold_high = 0, cover_hold_low = 0;

  function automatic int unsigned clamp_freq(input longint u, input int unsigned fnom);
    longint low  = longint'(fnom) - longint'(fnom >> CLAMP_SHIFT);
    longint high = longint'(fnom) + longint'(fnom >> CLAMP_SHIFT);
    if (u < low) begin
      u = low;
      cover_clamp_low++;
    end else if (u > high) begin
      u = high;
      cover_clamp_high++;
    end
    if (u > longint'(32'hFFFF_FFFF)) begin
      cover_freq_sat++;
      return 32'hFFFF_FFFF;
    end
    return int'(u);
  endfunction

  // freq is the F in force on entry and the new F on return
  task automatic reference_filter(input int unsigned fnom, input int kp, input int ki, input int e,
                                  inout int integral, inout int unsigned freq);
    longint es = e > 32767 ? 32767 : e < -32768 ? -32768 : e;
    longint pk = longint'(kp) * es;
    longint ik = longint'(ki) * es;
    longint sum = longint'(integral) + ik;
    longint u;
    if (ik > 0 && longint'(freq) >= longint'(fnom) + longint'(fnom >> CLAMP_SHIFT)) begin
      sum = longint'(integral);
      cover_hold_high++;
    end else if (ik < 0 && longint'(freq) <= longint'(fnom) - longint'(fnom >> CLAMP_SHIFT)) begin
      sum = longint'(integral);
      cover_hold_low++;
    end
    if (sum > longint'(32'sh7FFF_FFFF)) begin
      sum = longint'(32'sh7FFF_FFFF);
      cover_sat_high++;
    end else if (sum < -longint'(64'sh8000_0000)) begin
      sum = -longint'(64'sh8000_0000);
      cover_sat_low++;
    end
    integral = int'(sum);
    u = longint'(fnom) + ((sum + pk) >>> GAIN_SHIFT);
    freq = clamp_freq(u, fnom);
  endtask

  function automatic logic [4:0] base_of(input int unsigned fnom);
    return 5'((longint'(fnom) + 64'd134217728) >> 28);
  endfunction

  // REFERENCE STATE
  int unsigned ref_fnom [N];
  int unsigned ref_freq [N];
  int          ref_integral [N];
  logic [1:0]  ref_state [N];
  logic [2:0]  ref_profile [N];
  int unsigned old_fnom [N];
  int unsigned old_freq [N];
  int          old_integral [N];
  logic [1:0]  old_state [N];
  logic [2:0]  old_profile [N];
  longint      ref_changed [N];
  int          ref_kp [PROFILES];   // e is saturated to 16 bits before the products, as in the model
  int          ref_ki [PROFILES];

  typedef struct packed {
    logic        valid;
    logic [1:0]  op;
    logic [31:0] fnom;
    logic [2:0]  profile;
    logic [15:0] frame;
  } command_t;

  command_t cmd_entry [N];     // pending entry of each service
  command_t cmd_seen [N];      // the entry as read by the visit in flight
  bit       cmd_written [N];   // entry written since that read
  command_t cmd_port;          // sampled at the port, written at the next edge
  logic [6:0] cmd_port_index;
  bit       cmd_port_take = 1'b0;
  int       cover_adds = 0, cover_deletes = 0, cover_rerates = 0, cover_cmd_ignored = 0;
  int       cover_cmd_late = 0, cover_cmd_inside = 0;

  // The engine keeps only the multiframe of n0. An n0 inside a multiframe
  // takes effect at the next boundary.
  function automatic logic [15:0] boundary_at_or_after(input logic [15:0] frame);
    return frame[8:0] == '0 ? frame : {frame[15:9] + 7'd1, 9'd0};
  endfunction

  typedef struct {
    logic [15:0] frame;         // release frame m
    logic [1:0]  kind;
    logic [31:0] error;
    longint      sent;
    bit          may_lose;
    bit          in_pipeline;   // handshaked while its service's visit was in flight
    bit          stale;         // sent older than two loop frames at every visit that can take it
    bit          unsure;        // may have been taken by an earlier visit without a trace
    bit          drain_known;   // handshaked after the first read since the loop reset
  } event_t;

  event_t inflight [N][$];
  int     expected_overrun = 0;
  int     ambiguous_overrun = 0;
  int     expected_aged = 0;
  int     ambiguous_aged = 0;
  int     stale_at_drain = 0;
  int     events_sent = 0, events_used = 0, events_dropped = 0, events_lost = 0;
  int     cover_in_pipeline = 0, cover_in_pipeline_next = 0, cover_late = 0;
  int     cover_close_same = 0, cover_close_next = 0;
  int     cover_snap_in_scan = 0, cover_snap_at_write = 0;
  int     events_stale = 0, stale_used = 0, ambiguous_visits = 0;
  int     cover_age [3] = '{0, 0, 0};   // used events by L - m
  longint snap_time = 0;            // edge of the last snapshot read

  longint s0_time [N];
  bit     outstanding [N];
  bit     trace_pending [N];
  logic [1:0]  trace_kind [N];
  logic [31:0] trace_error [N];
  logic [15:0] trace_release [N];
  logic [15:0] trace_frame [N];

  // VISIT SEQUENCE
  bit          seq_valid = 1'b0;
  int          seq_index;
  logic [15:0] seq_frame;
  logic [15:0] last_tick_frame;
  logic [15:0] scan_tick_frame = '0;
  longint      scan_start_time = 0;
  int          visits = 0;
  longint      last_tick_time = 0;
  longint      most_read_to_write = 0;   // loop cycles
  longint      latest_write = 0;         // loop cycles after the tick
  int          frames_done = 0;
  event        frame_done;

  // REFERENCE VISIT
  function automatic logic [15:0] age(input logic [15:0] frame, input logic [15:0] tag_frame);
    return frame - tag_frame;
  endfunction

  function automatic bit settled(input int i, input int k);
    return inflight[i][k].sent <= s0_time[i] - SETTLE;
  endfunction

  // Once a scan has run since the loop reset, a stale event is older than
  // two frames at the drain already, so it never becomes pending and is
  // counted as aged.
  bit scan_seen = 1'b0;

  function automatic bit drain_drops(input event_t ev);
    return ev.stale && ev.drain_known;
  endfunction

  task automatic drop_settled_stale(input int i);
    for (int k = inflight[i].size() - 1; k >= 0; k--) begin
      if (drain_drops(inflight[i][k]) && settled(i, k)) begin
        expected_aged++;
        stale_at_drain++;
        inflight[i].delete(k);
      end
    end
  endtask

  // The engine keeps e saturated to 16 bits, as the mapper sends it, so the
  // trace gives the sent e saturated.
  function automatic logic [31:0] traced_error(input logic [31:0] e);
    if ($signed(e) > 32767) return 32'sd32767;
    if ($signed(e) < -32768) return -32'sd32768;
    return e;
  endfunction

  // The trace names no single event, so it is matched by kind, e and m. Of
  // several equal events that reached the read, the oldest one at or after
  // the newest settled event is taken, and the others may be gone.
  task automatic consume_event(input int i, input logic [15:0] frame, input logic [1:0] kind,
                               input logic [31:0] error, input logic [15:0] tag_frame,
                               output event_t used, output bit found);
    int pos = -1;
    int last_match = -1;
    int newest_settled = -1;
    found = 1'b0;
    drop_settled_stale(i);
    for (int k = 0; k < inflight[i].size(); k++) begin
      if (settled(i, k) && !inflight[i][k].unsure) newest_settled = k;
    end
    for (int k = 0; k < inflight[i].size(); k++) begin
      if (inflight[i][k].kind == kind && traced_error(inflight[i][k].error) == error &&
          inflight[i][k].frame == tag_frame && inflight[i][k].sent < s0_time[i]) begin
        if (pos < 0 && k >= newest_settled) pos = k;
        last_match = k;
      end
    end
    if (pos < 0) pos = last_match;
    if (pos < 0) begin
      for (int k = 0; k < inflight[i].size(); k++) begin
        if (inflight[i][k].kind == kind && traced_error(inflight[i][k].error) == error &&
            inflight[i][k].frame == tag_frame)
          pos = k;
      end
      check(1'b0, pos >= 0 ? $sformatf("service %0d used an event sent after its read", i) :
                  $sformatf("service %0d used a kind %0d event (e %0d) of frame %0d that was never sent",
                            i, kind, int'(error), tag_frame));
      return;
    end
    checks++;
    found = 1'b1;
    used = inflight[i][pos];
    if (age(frame, tag_frame) <= 2) begin
      checks++;
      cover_age[age(frame, tag_frame)]++;
    end else begin
      stale_used++;
      check(1'b0, $sformatf("service %0d visit in loop frame %0d used a kind %0d event of frame %0d",
                            i, frame, kind, tag_frame));
    end
    check(!used.stale || age(frame, tag_frame) > 2,
          $sformatf("service %0d: event of frame %0d sent as stale was taken in loop frame %0d", i, tag_frame, frame));
    for (int k = 0; k < pos; k++) begin
      if (drain_drops(inflight[i][k])) begin
        expected_aged++;
        stale_at_drain++;
      end else if (inflight[i][k].may_lose || inflight[i][k].unsure) begin
        ambiguous_overrun++;
        if (inflight[i][k].stale) ambiguous_aged++;
      end else begin
        expected_overrun++;
        events_dropped++;
      end
    end
    for (int k = pos + 1; k < inflight[i].size(); k++) begin
      if (!settled(i, k) || inflight[i][k].unsure || drain_drops(inflight[i][k])) checks++;
      else check(1'b0, $sformatf("service %0d used an event of frame %0d while a newer settled one (frame %0d) was pending",
                                 i, tag_frame, inflight[i][k].frame));
      if (k <= last_match) inflight[i][k].unsure = 1'b1;
    end
    if (s0_time[i] - used.sent > longint'(FRAME_LOOP + 2) * LOOP_PERIOD) cover_late++;
    if (used.in_pipeline) cover_in_pipeline_next++;
    if (s0_time[i] - used.sent < 10 * LOOP_PERIOD) cover_close_same++;
    for (int k = 0; k <= pos; k++) void'(inflight[i].pop_front());
  endtask

  // Without a trace, the newest settled event must be older than two loop
  // frames, unless a stale event that reached the read after it may have
  // replaced it. A stale event that reached the read unsettled may be gone.
  task automatic no_event(input int i, input logic [15:0] frame);
    int  newest = -1;
    bit  replaced = 1'b0;
    drop_settled_stale(i);
    for (int k = 0; k < inflight[i].size(); k++) begin
      if (settled(i, k)) newest = k;
      else if (inflight[i][k].sent < s0_time[i] && age(frame, inflight[i][k].frame) > 2 &&
               !drain_drops(inflight[i][k])) replaced = 1'b1;
    end
    for (int k = 0; k < newest; k++) begin
      if (inflight[i][k].may_lose || inflight[i][k].unsure) begin
        ambiguous_overrun++;
        if (inflight[i][k].stale) ambiguous_aged++;
      end else begin
        expected_overrun++;
        events_dropped++;
      end
    end
    if (newest >= 0) begin
      event_t last = inflight[i][newest];
      if (last.may_lose) events_lost++;
      else if (last.unsure || replaced) begin
        ambiguous_visits++;
        ambiguous_overrun++;
        ambiguous_aged++;
      end else if (age(frame, last.frame) > 2) begin
        events_stale++;
        expected_aged++;
        check(last.stale, $sformatf("service %0d: event of frame %0d reached its visit in loop frame %0d",
                                    i, last.frame, frame));
      end else begin
        check(1'b0, $sformatf("service %0d: settled event of frame %0d not used by its visit in loop frame %0d",
                              i, last.frame, frame));
      end
    end
    for (int k = 0; k <= newest; k++) void'(inflight[i].pop_front());
    for (int k = 0; k < inflight[i].size(); k++) begin
      if (s0_time[i] - inflight[i][k].sent < 10 * LOOP_PERIOD && inflight[i][k].sent < s0_time[i])
        cover_close_next++;
      if (inflight[i][k].sent < s0_time[i] && age(frame, inflight[i][k].frame) > 2) inflight[i][k].unsure = 1'b1;
    end
  endtask

  task automatic reference_visit(input int i, input logic [15:0] frame);
    command_t    cmd = cmd_seen[i];
    bit          add = 1'b0;
    bit          reset_filter = 1'b0;
    logic [15:0] lag;
    event_t      used;
    bit          found;
    logic [4:0]  base;
    bit          active;

    old_fnom[i]     = ref_fnom[i];
    old_freq[i]     = ref_freq[i];
    old_integral[i] = ref_integral[i];
    old_state[i]    = ref_state[i];
    old_profile[i]  = ref_profile[i];
    ref_changed[i]  = $time;

    // command
    lag = frame - cmd.frame + 16'd3;
    if (cmd.valid && !lag[15]) begin
      if (lag != 0) cover_cmd_late++;
      case (cmd.op)
        CMD_ADD: begin
          ref_state[i]   = ST_ACQUIRING;
          ref_fnom[i]    = cmd.fnom;
          ref_profile[i] = cmd.profile;
          reset_filter   = 1'b1;
          add            = 1'b1;
          cover_adds++;
        end
        CMD_DELETE: begin
          ref_state[i] = ST_IDLE;
          cover_deletes++;
        end
        CMD_RERATE: begin
          ref_fnom[i]    = cmd.fnom;
          ref_profile[i] = cmd.profile;
          reset_filter   = 1'b1;
          cover_rerates++;
        end
        default: check(1'b0, "share command stored");
      endcase
      if (!cmd_written[i]) cmd_entry[i].valid = 1'b0;
    end
    if (reset_filter) begin
      ref_freq[i]     = ref_fnom[i];
      ref_integral[i] = 0;
    end

    // event
    if (trace_pending[i]) begin
      trace_pending[i] = 1'b0;
      if (trace_frame[i] == frame) checks++;
      else check(1'b0, $sformatf("service %0d trace loop frame %0d, visit frame %0d", i, trace_frame[i], frame));
      consume_event(i, frame, trace_kind[i], trace_error[i], trace_release[i], used, found);
      if (found && age(frame, trace_release[i]) <= 2) begin
        events_used++;
        if (trace_kind[i] == used.kind && trace_error[i] == traced_error(used.error)) checks++;
        else check(1'b0, $sformatf("service %0d trace kind/error %0d/%0d, sent %0d/%0d",
                                   i, trace_kind[i], trace_error[i], used.kind, used.error));
        if (ref_state[i] != ST_IDLE && used.kind != 2'd3) begin
          int unsigned freq = ref_freq[i];
          int          integral = ref_integral[i];
          reference_filter(ref_fnom[i], ref_kp[ref_profile[i]], ref_ki[ref_profile[i]],
                           used.kind == EV_SAMPLE ? int'(used.error) : 0, integral, freq);
          ref_integral[i] = integral;
          ref_freq[i]     = freq;
          if (used.kind == EV_RECENTER) ref_state[i] = ST_ACTIVE;
          if (used.kind == EV_HOLDOVER) ref_state[i] = ST_HOLDOVER;
          cover_runs++;
        end else begin
          cover_ignored++;
        end
      end
    end else begin
      no_event(i, frame);
    end

    // outputs
    active = ref_state[i] != ST_IDLE;
    base   = active ? base_of(ref_fnom[i]) : 5'd0;
    if (vis_freq == ref_freq[i] && vis_base == base && vis_active == active && vis_add == add) checks++;
    else check(1'b0, $sformatf("service %0d frame %0d: F %08h B %0d active %0d add %0d, expected %08h %0d %0d %0d",
                               i, frame, vis_freq, vis_base, vis_active, vis_add, ref_freq[i], base, active, add));
  endtask

  // LOOP-DOMAIN MONITOR
  bit reg_outstanding = 1'b0;
  int reg_wait = 0;

  always @(posedge loop_clk) begin : loop_monitor
    int i;
    if (loop_rst) begin
      check(!vis_valid && !trc_valid && !reg_ack, "output active in loop reset");
    end else begin
      // The block RAM returns undefined data when one address is written and
      // read in the same cycle, which the simulation model does not show.
      if (dut.ev_wr && dut.scan_active && dut.ev_wr_index == dut.scan_index)
        check(1'b0, $sformatf("event memory written and read at service %0d in one cycle", dut.scan_index));

      // read of a service
      if (dut.scan_active) begin
        scan_seen = 1'b1;
        i = int'(dut.scan_index);
        check(!outstanding[i], $sformatf("service %0d read again before its write-back", i));
        outstanding[i] = 1'b1;
        s0_time[i] = $time;
        cmd_seen[i] = cmd_entry[i];
        if (cmd_port_take && cmd_port_index == 7'(i)) cmd_seen[i].valid = 1'b0;
        cmd_written[i] = 1'b0;
        if (i == 0) begin
          scan_tick_frame = last_tick_frame;
          scan_start_time = $time;
        end
      end

      if (trc_valid) begin
        i = int'(trc_index);
        check(!trace_pending[i], $sformatf("service %0d traced twice in one visit", i));
        trace_pending[i] = 1'b1;
        trace_kind[i]    = trc_kind;
        trace_error[i]   = trc_error;
        trace_release[i] = trc_rel_frame;
        trace_frame[i]   = trc_loop_frame;
      end

      // visit and write-back
      if (vis_valid) begin
        i = int'(vis_index);
        if (seq_valid) begin
          check(i == (seq_index + 1) % N, $sformatf("visit %0d after %0d", i, seq_index));
          if (i != 0) check(vis_frame == seq_frame, "frame changed inside a scan");
        end else begin
          check(i == 0, $sformatf("first visit after reset is service %0d", i));
        end
        if (i == 0) check(vis_frame == scan_tick_frame,
                          $sformatf("scan frame %0d, tick frame %0d", vis_frame, scan_tick_frame));
        seq_valid = 1'b1;
        seq_index = i;
        seq_frame = vis_frame;
        check(outstanding[i], $sformatf("service %0d written back without a read", i));
        outstanding[i] = 1'b0;
        if (($time - s0_time[i]) / LOOP_PERIOD > most_read_to_write)
          most_read_to_write = ($time - s0_time[i]) / LOOP_PERIOD;
        if (($time - last_tick_time) / LOOP_PERIOD > latest_write)
          latest_write = ($time - last_tick_time) / LOOP_PERIOD;
        reference_visit(i, vis_frame);
        visits++;
        if (i == N - 1) begin
          frames_done++;
          ->frame_done;
        end
      end

      // command write
      if (cmd_port_take) begin
        cmd_entry[cmd_port_index]   = cmd_port;
        cmd_written[cmd_port_index] = 1'b1;
      end
      cmd_port_take  = cmd_valid && cmd_service[8:7] == 2'(GROUP) && cmd_op != CMD_SHARE;
      cmd_port_index = cmd_service[6:0];
      cmd_port       = {1'b1, cmd_op, cmd_fnom, cmd_profile, boundary_at_or_after(cmd_frame)};
      if (cmd_valid && !cmd_port_take) cover_cmd_ignored++;
      if (cmd_port_take && cmd_frame[8:0] != '0) cover_cmd_inside++;

      if (loop_tick) begin
        last_tick_frame = loop_frame;
        last_tick_time  = $time;
      end

      if (reg_ack) check(reg_outstanding, "reg_ack without a request");

      // snapshot reads that pause a scan or meet a write-back
      if (dut.snap_addressed) begin
        snap_time = $time;
        if (dut.scan_run) cover_snap_in_scan++;
        if (dut.wb_valid && dut.vis_index == dut.select) cover_snap_at_write++;
      end
    end
  end

  // CORE-DOMAIN MONITOR
  bit     ev_taken = 1'b0;
  bit     ev_stale = 1'b0;   // set by the sender with ev_frame
  bit     ev_given = 1'b0;
  longint ev_shown = 0;

  always @(posedge core_clk) begin : core_monitor
    event_t ev;
    int     i;
    if (core_rst || loop_rst) check(!ev_ready, "ev_ready high in reset");
    ev_taken = 1'b0;
    if (ev_valid && ev_ready) begin
      i = int'(ev_index);
      ev.frame       = ev_frame;
      ev.kind        = ev_kind;
      ev.error       = ev_error;
      ev.sent        = $time;
      ev.may_lose    = 1'b0;
      ev.stale       = ev_stale;
      ev.unsure      = 1'b0;
      ev.drain_known = scan_seen;
      if (!ev_given)
        check($time - ev_shown <= PORT_WAIT, $sformatf("event waited %0d loop cycles at the port",
                                                       ($time - ev_shown) / LOOP_PERIOD));
      ev.in_pipeline = outstanding[i] && s0_time[i] < $time;
      if (ev.in_pipeline) cover_in_pipeline++;
      inflight[i].push_back(ev);
      events_sent++;
      ev_taken = 1'b1;
    end
  end

  // EVENT SENDER
  // The release frame m is the loop frame of the scan in progress or one or
  // two frames before it, as the mapper sends it. It is chosen from the
  // visits that can take the event (the first read of its service that the
  // event may miss up to the first it surely reaches) so that m is at most
  // two frames older than each of them. An edge event is exactly two frames
  // older than the last of them. A stale event is sent only when it settles
  // before the next read of its service, so that a visit without a trace
  // is never ambiguous, and it is older than two frames at that visit.
  localparam int TAG_FRESH = 0;
  localparam int TAG_EDGE  = 1;
  localparam int TAG_STALE = 2;
  localparam int TAG_GIVEN = 3;

  typedef struct {
    logic [1:0]  kind;
    logic [6:0]  index;
    logic [31:0] error;
    int          tag_class;
    logic [15:0] frame;   // m of a given tag
    bit          stale;   // a given tag is stale
  } send_t;

  send_t       send_queue [$];
  int          send_gap = 0;      // idle core cycles between events

  task automatic release_frame(input int i, input int tag_class, output logic [15:0] frame, output bit stale);
    longint limit = $time + PORT_WAIT + SETTLE;
    int     first = s0_time[i] >= scan_start_time ? 1 : 0;
    int     last  = first;
    int     low;
    while (scan_start_time + (longint'(last) * (FRAME_LOOP - 1) + i) * LOOP_PERIOD < limit) last++;
    low   = last - 2 > -2 ? last - 2 : -2;
    stale = 1'b0;
    if (tag_class == TAG_STALE && last == first) begin
      frame = scan_tick_frame + 16'(first - 3) - (rnd_below(2) == 0 ? 16'(rnd_below(4)) : 16'(rnd_below(65532)));
      stale = 1'b1;
    end else if (tag_class == TAG_EDGE && last <= 2) begin
      frame = scan_tick_frame + 16'(last - 2);
    end else if (low <= 0) begin
      frame = scan_tick_frame + 16'(low + int'(rnd_below(1 - low)));
    end else begin
      frame = scan_tick_frame;   // no scan for two frames, checked at the visit
    end
  endtask

  initial begin : sender
    send_t s;
    logic [15:0] frame;
    bit stale;
    forever begin
      @(negedge core_clk);
      if (ev_valid && ev_taken) ev_valid = 1'b0;
      if (!ev_valid && send_queue.size() > 0 && (send_gap == 0 || rnd_below(send_gap + 1) == 0)) begin
        s = send_queue.pop_front();
        if (s.tag_class == TAG_GIVEN) begin
          frame = s.frame;
          stale = s.stale;
        end else begin
          release_frame(int'(s.index), s.tag_class, frame, stale);
        end
        ev_valid = 1'b1;
        ev_kind  = s.kind;
        ev_index = s.index;
        ev_error = s.error;
        ev_frame = frame;
        ev_stale = stale;
        ev_given = s.tag_class == TAG_GIVEN;
        ev_shown = $time;
      end
    end
  end

  task automatic push_event(input logic [1:0] kind, input int index, input logic [31:0] error,
                            input int tag_class = TAG_FRESH, input logic [15:0] frame = '0,
                            input bit stale = 1'b0);
    send_t s;
    s.kind      = kind;
    s.index     = 7'(index);
    s.error     = error;
    s.tag_class = tag_class;
    s.frame     = frame;
    s.stale     = stale;
    send_queue.push_back(s);
  endtask

  // TICKS
  bit          ticks_on = 1'b0;
  bit          tick_jitter = 1'b1;
  logic [15:0] frame_counter = 16'hFFE0;
  int          tick_wait = 0;

  initial begin
    forever begin
      @(negedge loop_clk);
      loop_tick = 1'b0;
      if (ticks_on) begin
        if (tick_wait == 0) begin
          loop_tick     = 1'b1;
          loop_frame    = frame_counter;
          frame_counter = frame_counter + 16'd1;
          tick_wait     = FRAME_LOOP - 1 + (tick_jitter ? int'(rnd_below(3)) - 1 : 0);
        end else begin
          tick_wait--;
        end
      end
    end
  end

  function automatic logic [15:0] current_frame();
    return frame_counter - 16'd1;
  endfunction

  // Waits for the tick of the frame that lies lead frames before a
  // multiframe boundary and gives that boundary as n0.
  task automatic wait_multiframe(input int lead, output logic [15:0] n0);
    do @(posedge loop_clk); while (!(loop_tick && 9'(loop_frame + 16'(lead)) == '0));
    n0 = loop_frame + 16'(lead);
  endtask

  // The next boundary at least lead frames ahead
  function automatic logic [15:0] next_multiframe(input int lead);
    logic [15:0] ahead = current_frame() + 16'(lead);
    return boundary_at_or_after(ahead);
  endfunction

  // STIMULUS TASKS
  task automatic send_command(input logic [1:0] op, input int service, input logic [31:0] fnom,
                              input logic [2:0] profile, input logic [15:0] frame);
    @(negedge loop_clk);
    cmd_valid   = 1'b1;
    cmd_op      = op;
    cmd_service = 9'(service);
    cmd_fnom    = fnom;
    cmd_profile = profile;
    cmd_frame   = frame;
    @(negedge loop_clk);
    cmd_valid = 1'b0;
  endtask

  // With at_once set, the request follows the previous access's acknowledge
  // cycle directly, which is the earliest the port allows.
  task automatic reg_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit at_once = 1'b0);
    int cycles = 1;   // cycles from the one with reg_req to the one with reg_ack
    if (!at_once) @(negedge loop_clk);
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_outstanding = 1'b1;
    @(negedge loop_clk);
    reg_req = 1'b0;
    while (!reg_ack && cycles < 6) begin
      @(negedge loop_clk);
      cycles++;
    end
    check(reg_ack && cycles <= 4,
          $sformatf("reg_ack %0d cycles after reg_req (addr %03h)", cycles, addr));
    rdata = reg_rdata;
    @(negedge loop_clk);
    check(!reg_ack, "reg_ack longer than one cycle");
    reg_outstanding = 1'b0;
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic wait_frames(input int count);
    repeat (count) @(frame_done);
  endtask

  task automatic wait_read(input int service);
    do @(posedge loop_clk); while (!(dut.scan_active && int'(dut.scan_index) == service));
  endtask

  // Profile writes are made between the last visit of a frame and the next
  // tick, so every visit sees a whole table.
  task automatic set_profile(input int p, input int kp, input int ki);
    @(frame_done);
    reg_write(10'(2 * p), kp);
    reg_write(10'(2 * p + 1), ki);
    ref_kp[p] = kp;
    ref_ki[p] = ki;
  endtask

  task automatic check_snapshot(input int i);
    logic [31:0] freq, integral, fnom, state;
    bit now_ok, before_ok;
    reg_write(REG_SELECT, 32'(i));
    reg_access(1'b0, REG_FREQ, 32'd0, freq, 1'b1);
    reg_read(REG_INTEGRAL, integral);
    reg_read(REG_FNOM, fnom);
    reg_read(REG_STATE, state);
    now_ok = freq == ref_freq[i] && int'(integral) == ref_integral[i] && fnom == ref_fnom[i] &&
             state == {25'd0, ref_profile[i], 2'd0, ref_state[i]};
    before_ok = freq == old_freq[i] && int'(integral) == old_integral[i] && fnom == old_fnom[i] &&
                state == {25'd0, old_profile[i], 2'd0, old_state[i]};
    // The state before the last visit is right only when that visit was
    // written back after the snapshot read. A snapshot read in the cycle of
    // the write-back returns the new state, because the memory output is
    // undefined in that cycle.
    check(now_ok || (before_ok && ref_changed[i] > snap_time),
          $sformatf("snapshot of %0d: F %08h I %08h F_nom %08h state %08h, expected %08h %08h %08h %0d/%0d",
                    i, freq, integral, fnom, state, ref_freq[i], ref_integral[i], ref_fnom[i],
                    ref_profile[i], ref_state[i]));
  endtask

  task automatic check_overrun();
    logic [31:0] count;
    reg_read(REG_OVERRUN, count);
    check(int'(count) >= expected_overrun && int'(count) <= expected_overrun + ambiguous_overrun,
          $sformatf("overrun counter %0d, expected %0d (+%0d ambiguous)", count, expected_overrun,
                    ambiguous_overrun));
    reg_read(REG_AGED, count);
    check(int'(count) >= expected_aged && int'(count) <= expected_aged + ambiguous_aged,
          $sformatf("aged counter %0d, expected %0d (+%0d ambiguous)", count, expected_aged, ambiguous_aged));
  endtask

  task automatic quiet_check();
    while (send_queue.size() != 0 || ev_valid) @(posedge core_clk);
    wait_frames(3);
    for (int i = 0; i < N; i++) begin
      check(inflight[i].size() == 0,
            $sformatf("service %0d has %0d events never used", i, inflight[i].size()));
      inflight[i].delete();
    end
    check_overrun();
  endtask

  // RESET HANDLING
  task automatic clear_reference_on_loop_reset();
    for (int i = 0; i < N; i++) begin
      ref_freq[i]      = ref_fnom[i];
      ref_integral[i]  = 0;
      old_freq[i]      = ref_freq[i];
      old_integral[i]  = 0;
      old_fnom[i]      = ref_fnom[i];
      old_state[i]     = ref_state[i];
      old_profile[i]   = ref_profile[i];
      outstanding[i]   = 1'b0;
      trace_pending[i] = 1'b0;
      events_lost += inflight[i].size();
      inflight[i].delete();
    end
    cmd_port_take     = 1'b0;
    seq_valid         = 1'b0;
    scan_seen         = 1'b0;
    expected_overrun  = 0;
    ambiguous_overrun = 0;
    expected_aged     = 0;
    ambiguous_aged    = 0;
  endtask

  // RANDOM VALUES
  function automatic int unsigned random_fnom();
    case (rnd_below(10))
      0:       return 32'hFFFF_FFFF;
      1:       return 32'hFF80_0000 + rnd_below(32'h0080_0000);
      2:       return rnd_below(32'h0000_1000);
      default: return 32'h1000_0000 + rnd_below(32'hE000_0000);
    endcase
  endfunction

  function automatic int random_gain();
    case (rnd_below(8))
      0:       return 32'sh7FFF_FFFF;
      1:       return 32'sh8000_0000;
      2:       return int'(rnd());
      3:       return int'(rnd()) >>> 8;
      4:       return 0;
      default: return int'(rnd()) >>> 14;
    endcase
  endfunction

  function automatic logic [31:0] random_error();
    case (rnd_below(16))
      0:       return 32'sd32767;
      1:       return -32'sd32768;
      2:       return 32'h7FFF_FFFF;
      3:       return 32'h8000_0000;
      4:       return rnd();
      5:       return 32'(int'(rnd_below(65536)) - 32768);
      6:       return 0;
      default: return 32'(int'(rnd_below(401)) - 200);
    endcase
  endfunction

  function automatic logic [1:0] random_kind();
    case (rnd_below(48))
      0, 1, 2, 3: return EV_RECENTER;
      4:          return EV_HOLDOVER;
      default:    return EV_SAMPLE;
    endcase
  endfunction

  // PHASES
  logic [31:0] data;

  task automatic phase_registers();
    int kp [PROFILES];
    int ki [PROFILES];
    phase_begin("registers");
    for (int p = 0; p < PROFILES; p++) begin
      kp[p] = random_gain();
      ki[p] = random_gain();
      reg_write(10'(2 * p), kp[p]);
      reg_write(10'(2 * p + 1), ki[p]);
      ref_kp[p] = kp[p];
      ref_ki[p] = ki[p];
    end
    for (int p = 0; p < PROFILES; p++) begin
      reg_read(10'(2 * p), data);
      check(int'(data) == kp[p], $sformatf("Kp[%0d] read %08h, wrote %08h", p, data, kp[p]));
      reg_read(10'(2 * p + 1), data);
      check(int'(data) == ki[p], $sformatf("Ki[%0d] read %08h, wrote %08h", p, data, ki[p]));
    end
    reg_read(REG_OVERRUN, data);
    check(data == 0, "overrun counter not zero after reset");
    reg_write(REG_OVERRUN, 32'h1234_5678);
    reg_read(REG_OVERRUN, data);
    check(data == 0, "overrun counter is writable");
    reg_read(REG_AGED, data);
    check(data == 0, "aged counter not zero after reset");
    reg_read(10'h3FF, data);
    check(data == 0, "unmapped address reads non-zero");
    reg_write(REG_SELECT, 32'd77);
    reg_read(REG_SELECT, data);
    check(data == 77, "select does not read back");
    for (int i = 0; i < N; i += 37) check_snapshot(i);
    phase_end();
  endtask

  task automatic phase_commands();
    logic [15:0] n0;
    phase_begin("commands at their frames");
    ticks_on = 1'b1;
    wait_frames(2);

    // Add every service. Three quarters name a frame just before the
    // boundary, which the engine moves to the boundary.
    wait_multiframe(9, n0);
    for (int i = 0; i < N; i++)
      send_command(CMD_ADD, GROUP * N + i, random_fnom(), 3'(rnd_below(PROFILES)), n0 - 16'(i % 4));

    // foreign groups and share commands must leave the group alone
    for (int k = 0; k < 40; k++) begin
      int other = (GROUP + 1 + int'(rnd_below(3))) % GROUPS;
      send_command(2'(rnd_below(3)), other * N + int'(rnd_below(N)), random_fnom(), 3'd0, n0);
      send_command(CMD_SHARE, int'(rnd_below(GROUPS)), 32'd33, 3'd0, n0);
    end
    wait_frames(10);

    // re-rate, delete and re-add
    wait_multiframe(5, n0);
    for (int i = 0; i < N; i += 3) send_command(CMD_RERATE, GROUP * N + i, random_fnom(), 3'(rnd_below(8)), n0);
    for (int i = 1; i < N; i += 9) send_command(CMD_DELETE, GROUP * N + i, 32'd0, 3'd0, n0);
    wait_frames(8);
    wait_multiframe(4, n0);
    for (int i = 1; i < N; i += 9) send_command(CMD_ADD, GROUP * N + i, random_fnom(), 3'(rnd_below(8)), n0);
    wait_frames(6);
    for (int i = 0; i < N; i += 11) check_snapshot(i);
    check(cover_cmd_inside >= 3 * N / 4, $sformatf("%0d commands named a frame inside a multiframe", cover_cmd_inside));
    phase_end();
  endtask

  task automatic phase_recenter_all();
    phase_begin("re-center to active");
    for (int i = 0; i < N; i++) push_event(EV_RECENTER, i, 32'd0);
    wait_frames(3);
    for (int i = 0; i < N; i++) check(ref_state[i] == ST_ACTIVE, $sformatf("service %0d not active", i));
    for (int i = 5; i < N; i += 13) check_snapshot(i);
    quiet_check();
    phase_end();
  endtask

  task automatic phase_corners();
    int sat_high = cover_sat_high, sat_low = cover_sat_low;
    int clamp_high = cover_clamp_high, clamp_low = cover_clamp_low, freq_sat = cover_freq_sat;
    int hold_high = cover_hold_high, hold_low = cover_hold_low;
    phase_begin("arithmetic corners");
    set_profile(0, 32'sh7FFF_FFFF, 32'sh7FFF_FFFF);
    set_profile(1, 32'sh8000_0000, 32'sh8000_0000);
    set_profile(2, 32'sh7FFF_FFFF, 32'sh8000_0000);
    set_profile(3, 32'sh0001_0000, 32'sh0000_4000);
    set_profile(4, 0, 32'sh7FFF_FFFF);
    set_profile(5, -32'sh0000_0100, 32'sh0000_0010);
    set_profile(6, 32'sh0123_4567, -32'sh0765_4321);
    set_profile(7, 1, -1);
    for (int round = 0; round < 40; round++) begin
      for (int i = 0; i < N; i++) begin
        logic [31:0] e;
        case (round % 8)
          0: e = 32'sd32767;
          1: e = -32'sd32768;
          2: e = 32'h7FFF_FFFF;
          3: e = 32'h8000_0000;
          4: e = 32'sd1;
          5: e = -32'sd1;
          default: e = random_error();
        endcase
        push_event(EV_SAMPLE, i, e);
      end
      wait_frames(1);
    end
    quiet_check();
    for (int i = 0; i < N; i += 7) check_snapshot(i);
    check(cover_sat_high > sat_high && cover_sat_low > sat_low, "I saturation not reached both ways");
    check(cover_clamp_high > clamp_high && cover_clamp_low > clamp_low, "clamp not reached both ways");
    check(cover_freq_sat > freq_sat, "F word saturation not reached");
    check(cover_hold_high > hold_high && cover_hold_low > hold_low, "I not held at the clamp both ways");
    phase_end();
  endtask

  task automatic phase_holdover();
    int runs;
    phase_begin("holdover and re-center");
    set_profile(3, 32'sh0004_0000, 32'sh0000_8000);
    for (int i = 0; i < N; i++) push_event(EV_SAMPLE, i, 32'(int'(rnd_below(401)) - 200));
    wait_frames(2);
    for (int i = 0; i < N; i += 2) push_event(EV_HOLDOVER, i, 32'd0);
    wait_frames(2);
    for (int i = 0; i < N; i += 2) check(ref_state[i] == ST_HOLDOVER, $sformatf("service %0d not in holdover", i));
    runs = cover_runs;
    for (int i = 0; i < N; i += 2) push_event(EV_SAMPLE, i, 32'sd5000);
    wait_frames(2);
    check(cover_runs == runs + N / 2, "a sample in holdover did not run the filter");
    for (int i = 0; i < N; i += 2) check(ref_state[i] == ST_HOLDOVER, $sformatf("service %0d left holdover on a sample", i));
    for (int i = 0; i < N; i += 8) check_snapshot(i);
    for (int i = 0; i < N; i += 2) push_event(EV_RECENTER, i, 32'd0);
    wait_frames(2);
    for (int i = 0; i < N; i += 2) check(ref_state[i] == ST_ACTIVE, $sformatf("service %0d not active", i));
    quiet_check();
    phase_end();
  endtask

  task automatic phase_back_to_back();
    int dropped = events_dropped;
    phase_begin("back-to-back events");
    for (int round = 0; round < 6; round++) begin
      @(frame_done);
      for (int i = 0; i < N; i += 1 + round) begin
        int count = 2 + int'(rnd_below(3));
        for (int k = 0; k < count; k++) push_event(k == count - 1 ? random_kind() : EV_SAMPLE, i, random_error());
      end
      wait_frames(1);
    end
    quiet_check();
    check(events_dropped - dropped > 300, "too few overruns");
    phase_end();
  endtask

  task automatic phase_own_visit();
    int pipeline = cover_in_pipeline, next = cover_in_pipeline_next;
    phase_begin("events during own visit");
    send_gap = 0;
    for (int round = 0; round < 120; round++) begin
      int i = int'(rnd_below(N));
      int offset = int'(rnd_below(30));
      wait_read((i + N - 12) % N);
      repeat (offset) @(posedge loop_clk);
      push_event(EV_SAMPLE, i, random_error());
      if (rnd_below(3) == 0) push_event(EV_SAMPLE, i, random_error());
    end
    quiet_check();
    check(cover_in_pipeline - pipeline > 20, "too few events met their own visit in flight");
    check(cover_in_pipeline_next - next > 10, "too few events used at the visit after the one in flight");
    phase_end();
  endtask

  // Four services a multiframe get a command due at n0-3 and a second one
  // for the same n0 around that visit, which is then due at once. Written
  // after the read, it must stay pending for the next visit.
  task automatic phase_command_in_flight();
    phase_begin("command during its visit");
    for (int round = 0; round < 10; round++) begin
      int          service [4];
      logic [15:0] n0, due;
      wait_multiframe(5, n0);
      @(frame_done);
      due = n0 - 16'd3;
      for (int j = 0; j < 4; j++) begin
        service[j] = 2 + 32 * j + int'(rnd_below(6));
        send_command(CMD_RERATE, GROUP * N + service[j], random_fnom(), 3'(rnd_below(8)), n0);
      end
      while (current_frame() != due) @(posedge loop_clk);
      for (int j = 0; j < 4; j++) begin
        wait_read(service[j] - 2);
        repeat ((4 * round + j) % 20) @(negedge loop_clk);
        send_command(CMD_RERATE, GROUP * N + service[j], random_fnom(), 3'(rnd_below(8)), n0);
      end
    end
    wait_frames(3);
    for (int i = 0; i < N; i++) check(!cmd_entry[i].valid, $sformatf("service %0d command still pending", i));
    phase_end();
  endtask

  // The SELECT write is swept across the write-back of the selected service,
  // so some snapshot reads fall into the cycle of that write.
  task automatic phase_snapshot_at_write();
    int hits = cover_snap_at_write;
    phase_begin("snapshot at the write-back");
    for (int round = 0; round < 240; round++) begin
      int i = 2 + int'(rnd_below(N - 4));
      push_event(EV_SAMPLE, i, random_error());
      wait_read((i + N - 1) % N);
      repeat (int'(most_read_to_write) - 6 + round % 8) @(negedge loop_clk);
      check_snapshot(i);
    end
    quiet_check();
    check(cover_snap_at_write - hits > 20, $sformatf("%0d snapshot reads met the write-back",
                                                     cover_snap_at_write - hits));
    phase_end();
  endtask

  task automatic phase_random(input int frames);
    phase_begin("random traffic");
    send_gap = 3;
    for (int f = 0; f < frames; f++) begin
      int count = int'(rnd_below(160));
      for (int k = 0; k < count; k++) push_event(random_kind(), int'(rnd_below(N)), random_error());
      if (rnd_below(4) == 0) begin
        int i = int'(rnd_below(N));
        if (!cmd_entry[i].valid) begin
          logic [1:0] op = ref_state[i] == ST_IDLE ? CMD_ADD : 2'(rnd_below(3));
          logic [15:0] n0, now = current_frame();
          // mostly the next boundary, sometimes the start of the running
          // multiframe, as a late cancel carries, or a frame inside one
          case (rnd_below(8))
            0:       n0 = {now[15:9], 9'd0};
            1:       n0 = current_frame() + 16'd4 + 16'(rnd_below(6));
            default: n0 = next_multiframe(4);
          endcase
          send_command(op, GROUP * N + i, random_fnom(), 3'(rnd_below(8)), n0);
        end
      end
      if (rnd_below(8) == 0) check_snapshot(int'(rnd_below(N)));
      if (rnd_below(50) == 0) set_profile(int'(rnd_below(8)), random_gain(), random_gain());
      else wait_frames(1);
    end
    quiet_check();
    phase_end();
  endtask

  task automatic phase_loop_reset();
    int victim;
    logic [15:0] due;
    phase_begin("loop reset in mid-frame");
    send_gap = 0;
    for (int round = 0; round < 6; round++) begin
      logic [15:0] n0;
      // a command due in the frame of the reset, for a service not yet read
      victim = 90 + round;
      wait_multiframe(5, n0);
      @(frame_done);
      due = n0 - 16'd3;
      send_command(CMD_RERATE, GROUP * N + victim, random_fnom(), 3'(rnd_below(8)), n0);
      for (int i = 0; i < N; i++) push_event(random_kind(), i, random_error());
      while (current_frame() != due) @(posedge loop_clk);
      wait_read(40 + 8 * round);
      // Events waiting at the port through the reset are taken in the first
      // cycle that the FIFO accepts again.
      @(negedge loop_clk);
      loop_rst = 1'b1;
      clear_reference_on_loop_reset();
      send_queue.delete();
      push_event(EV_SAMPLE, round, 32'sd1000);
      push_event(EV_SAMPLE, 7 + round, 32'sd300);
      repeat (3 + round) @(negedge loop_clk);
      loop_rst = 1'b0;
      for (int i = 0; i < N; i += 23) check_snapshot(i);
      wait_frames(2);
      check(!cmd_entry[victim].valid, "command lost across the loop reset");
    end
    quiet_check();
    phase_end();
  endtask

  task automatic phase_core_reset();
    phase_begin("core reset flush");
    send_gap = 0;
    for (int round = 0; round < 4; round++) begin
      wait_frames(1);
      for (int i = 0; i < 24; i++) push_event(EV_SAMPLE, (round * 24 + i) % N, random_error());
      wait (send_queue.size() < 4);
      @(negedge core_clk);
      core_rst = 1'b1;
      for (int i = 0; i < N; i++)
        for (int k = 0; k < inflight[i].size(); k++) inflight[i][k].may_lose = 1'b1;
      send_queue.delete();
      repeat (4) @(negedge core_clk);
      core_rst = 1'b0;
      push_event(EV_SAMPLE, 100 + round, 32'sd77);
      wait_frames(3);
    end
    quiet_check();
    phase_end();
  endtask

  // Events older than two loop frames, first in normal traffic and then as
  // the mapper sends them after a loop reset, released during the reset and
  // held at the port until it ends.
  task automatic phase_stale_events();
    int stale = events_stale, edge_used = cover_age[2], ambiguous = ambiguous_visits;
    int held = 0;
    logic [15:0] reset_frame;
    phase_begin("events older than two frames");
    stale = events_stale + stale_at_drain;
    send_gap = 2;
    for (int f = 0; f < 60; f++) begin
      int count = 40 + int'(rnd_below(120));
      for (int k = 0; k < count; k++)
        push_event(random_kind(), int'(rnd_below(N)), random_error(), int'(rnd_below(3)));
      if (rnd_below(6) == 0) check_snapshot(int'(rnd_below(N)));
      wait_frames(1);
    end
    quiet_check();
    check(events_stale + stale_at_drain - stale > 500, $sformatf("%0d stale events dropped in traffic",
                                                                 events_stale + stale_at_drain - stale));
    check(cover_age[2] - edge_used > 500, $sformatf("%0d events used two frames late", cover_age[2] - edge_used));

    send_gap = 0;
    for (int round = 0; round < 4; round++) begin
      int first = 16 * round;
      stale = events_stale;
      edge_used = cover_age[2];
      for (int i = 0; i < N; i++) push_event(EV_SAMPLE, i, 32'(int'(rnd_below(401)) - 200));
      wait_frames(2);
      quiet_check();
      wait_read(20 + 20 * round);
      @(negedge loop_clk);
      loop_rst = 1'b1;
      clear_reference_on_loop_reset();
      reset_frame = current_frame();

      // Frames R and R+1 of the reset give stale events, R+2 the oldest that
      // is still stale at the first scan (R+5), and R+3 events that are
      // exactly two frames old there.
      for (int i = first; i < first + 24; i++) begin
        push_event(i % 3 == 0 ? EV_HOLDOVER : i % 3 == 1 ? EV_RECENTER : EV_SAMPLE, i,
                   i % 2 == 0 ? 32'sd30000 : -32'sd30000, TAG_GIVEN, reset_frame, 1'b1);
        held++;
      end
      while (current_frame() != reset_frame + 16'd1) @(negedge loop_clk);
      for (int i = first + 24; i < first + 40; i++) begin
        push_event(EV_SAMPLE, i, 32'sd20000, TAG_GIVEN, reset_frame + 16'd1, 1'b1);
        held++;
      end
      while (current_frame() != reset_frame + 16'd2) @(negedge loop_clk);
      for (int i = first + 40; i < first + 52; i++) begin
        push_event(EV_HOLDOVER, i, 32'sd0, TAG_GIVEN, reset_frame + 16'd2, 1'b1);
        held++;
      end
      while (current_frame() != reset_frame + 16'd3) @(negedge loop_clk);
      for (int i = first + 52; i < first + 60; i++)
        push_event(EV_SAMPLE, i, 32'sd7, TAG_GIVEN, reset_frame + 16'd3, 1'b0);
      push_event(EV_SAMPLE, first + 1, -32'sd9, TAG_GIVEN, reset_frame + 16'd3, 1'b0);
      while (current_frame() != reset_frame + 16'd4) @(negedge loop_clk);
      repeat (2) @(negedge loop_clk);
      check(ev_valid && !ev_ready, "held events not waiting at the port");
      loop_rst = 1'b0;

      wait_frames(2);
      check(scan_tick_frame == reset_frame + 16'd6, $sformatf("first scans after the reset in frame %0d, expected %0d",
                                                              scan_tick_frame - 16'd1, reset_frame + 16'd5));
      for (int i = first; i < first + 60; i += 3) check_snapshot(i);
      quiet_check();
      check(events_stale - stale == 51, $sformatf("%0d held stale events dropped, 51 expected", events_stale - stale));
      check(cover_age[2] - edge_used == 9, $sformatf("%0d held events two frames old used, 9 expected",
                                                     cover_age[2] - edge_used));
    end
    check(stale_used == 0, $sformatf("%0d stale events used", stale_used));
    check(ambiguous_visits - ambiguous < 50, $sformatf("%0d visits without a trace were ambiguous",
                                                       ambiguous_visits - ambiguous));
    phase_end();
  endtask

  // A fresh event followed by a stale one for the same service. The stale
  // event must not take the place of the fresh one, which its visit uses.
  task automatic phase_old_after_new();
    int used = events_used, aged = stale_at_drain;
    phase_begin("old event after a newer one");
    send_gap = 0;
    for (int round = 0; round < 8; round++) begin
      @(frame_done);
      for (int i = 0; i < N; i += 3) begin
        push_event(EV_SAMPLE, i, random_error(), TAG_GIVEN, scan_tick_frame);
        push_event(random_kind(), i, random_error(), TAG_GIVEN, scan_tick_frame - 16'(3 + rnd_below(40)), 1'b1);
      end
      wait_frames(1);
    end
    quiet_check();
    check(events_used - used > 8 * N / 3 - 40, $sformatf("%0d fresh events used", events_used - used));
    check(stale_at_drain - aged > 8 * N / 3 - 40, $sformatf("%0d stale events dropped at the drain",
                                                            stale_at_drain - aged));
    phase_end();
  endtask

  // MAIN
  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) rnd_state = seed == 0 ? 32'h1234_5678 : seed;
    void'($value$plusargs("errors=%d", error_print_limit));
    $display("seed %0d", rnd_state);
    for (int i = 0; i < N; i++) begin
      ref_fnom[i] = 0; ref_freq[i] = 0; ref_integral[i] = 0;
      ref_state[i] = ST_IDLE; ref_profile[i] = 0;
      old_fnom[i] = 0; old_freq[i] = 0; old_integral[i] = 0;
      old_state[i] = ST_IDLE; old_profile[i] = 0; ref_changed[i] = 0;
      cmd_entry[i] = '0; cmd_seen[i] = '0; cmd_written[i] = 1'b0;
      outstanding[i] = 1'b0; trace_pending[i] = 1'b0; s0_time[i] = 0;
    end
    for (int p = 0; p < PROFILES; p++) begin
      ref_kp[p] = 0;
      ref_ki[p] = 0;
    end

    repeat (5) @(negedge core_clk);
    core_rst = 1'b0;
    repeat (3) @(negedge loop_clk);
    loop_rst = 1'b0;
    repeat (4) @(negedge loop_clk);

    phase_registers();
    phase_commands();
    phase_recenter_all();
    phase_corners();
    phase_holdover();
    phase_back_to_back();
    phase_own_visit();
    phase_command_in_flight();
    phase_snapshot_at_write();
    phase_random(1500);
    phase_loop_reset();
    phase_core_reset();
    phase_stale_events();
    phase_old_after_new();
    phase_random(300);

    $display("visits %0d, events sent %0d, used %0d, overrun %0d, lost in resets %0d",
             visits, events_sent, events_used, events_dropped, events_lost);
    $display("filter runs %0d, events ignored %0d, I saturated high %0d low %0d, clamp high %0d low %0d, F saturated %0d",
             cover_runs, cover_ignored, cover_sat_high, cover_sat_low, cover_clamp_high, cover_clamp_low,
             cover_freq_sat);
    $display("I held at the clamp high %0d low %0d", cover_hold_high, cover_hold_low);
    $display("events handshaked while own visit in flight %0d (used at the next visit %0d), used one read late %0d",
             cover_in_pipeline, cover_in_pipeline_next, cover_late);
    $display("events handshaked within 10 cycles before the read: used there %0d, left for the next visit %0d",
             cover_close_same, cover_close_next);
    $display("commands: add %0d, delete %0d, re-rate %0d, ignored %0d, applied after n0-3 %0d, n0 inside a multiframe %0d",
             cover_adds, cover_deletes, cover_rerates, cover_cmd_ignored, cover_cmd_late, cover_cmd_inside);
    $display("read to write-back %0d cycles at most, last write-back %0d cycles after its tick",
             most_read_to_write, latest_write);
    $display("snapshot reads during a scan %0d, at a write-back of the selected service %0d",
             cover_snap_in_scan, cover_snap_at_write);
    $display("events used at L - m of 0, 1, 2: %0d, %0d, %0d, stale events dropped %0d, ambiguous visits %0d",
             cover_age[0], cover_age[1], cover_age[2], events_stale, ambiguous_visits);
    $display("stale events dropped at the drain %0d", stale_at_drain);
    $display("%0d passed, %0d failed", phases_passed, phases_failed);
    if (phases_failed != 0) $fatal(1, "loop_engine testbench failed");
    $finish;
  end

  initial begin
    #(64'd100_000_000_000);
    $display("ERROR testbench time-out");
    $display("%0d passed, %0d failed", phases_passed, phases_failed + 1);
    $fatal(1, "time-out");
  end

endmodule
