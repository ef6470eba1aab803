// Justification mapper of one engine group, with a loop-domain front and a core-domain back.
module justification_mapper
  import fgotn_pkg::*;
#(
  parameter int GROUP = 0
) (
  // Each reset also gates its domain's inputs, so that no transfer is taken
  // while the logic behind it is in reset.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_clk,
  input  logic        core_rst,       // also the reset of the framer's region reads
  input  logic        core_hold,      // asserted with core_rst and through the store clear after it
  input  logic        loop_clk,
  input  logic        loop_rst,
  /* verilator lint_on SYNCASYNCNET */

  // LOOP DOMAIN
  // The visits carry their own frame number, so the loop frame counter is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        loop_tick,
  input  logic [15:0] loop_frame,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        vis_valid,
  input  logic [6:0]  vis_index,
  input  logic [15:0] vis_frame,
  input  logic [31:0] vis_freq,
  input  logic [4:0]  vis_base,
  input  logic        vis_active,
  input  logic        vis_add,

  input  logic        cmd_l_valid,
  input  logic [1:0]  cmd_l_op,
  input  logic [8:0]  cmd_l_service,
  input  logic [31:0] cmd_l_fnom,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  cmd_l_profile,        // profiles belong to the loop engine
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] cmd_l_frame,

  input  logic        reg_l_req,
  input  logic        reg_l_we,
  input  logic [9:0]  reg_l_addr,
  input  logic [31:0] reg_l_wdata,
  output logic        reg_l_ack,
  output logic [31:0] reg_l_rdata,

  // CORE DOMAIN
  input  logic        core_tick,
  input  logic [15:0] core_frame,

  input  logic        cmd_c_valid,
  input  logic [1:0]  cmd_c_op,
  input  logic [8:0]  cmd_c_service,
  input  logic [31:0] cmd_c_fnom,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  cmd_c_profile,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] cmd_c_frame,
  input  logic [7:0]  setpoint,

  input  logic        reg_c_req,
  input  logic        reg_c_we,
  input  logic [9:0]  reg_c_addr,
  input  logic [31:0] reg_c_wdata,
  output logic        reg_c_ack,
  output logic [31:0] reg_c_rdata,

  // timestamper
  input  logic [6:0]  rpos_addr,
  output logic [31:0] rpos_data,
  input  logic        rel_valid,
  input  logic [1:0]  rel_kind,
  input  logic [6:0]  rel_index,
  input  logic [31:0] rel_ts,
  input  logic [15:0] rel_frame,
  input  logic        stw_en,         // store write of the group's timestamper
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] stw_addr,       // {group, index, position bits 7 to 3}
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]  stw_lap,        // position bits 12 to 8

  // loop engine events
  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [1:0]  ev_kind,
  output logic [6:0]  ev_index,
  output logic [31:0] ev_error,
  output logic [15:0] ev_frame,

  // store read port
  output logic        str_req,
  output logic        str_more,
  input  logic        str_gnt,
  output logic [13:0] str_addr,
  input  logic        str_valid,
  input  logic [63:0] str_data,
  input  logic        str_bad,

  // framer
  input  logic [7:0]  fr_addr,
  input  logic        fr_buf,
  output logic [63:0] fr_data,
  input  logic [6:0]  desc_index,
  output logic [15:0] desc_data,
  output logic [6:0]  bsum,

  // service counters
  output logic        cnt_valid,
  output logic [8:0]  cnt_service,
  output logic [2:0]  cnt_id,
  output logic [7:0]  cnt_amount,

  // observation
  output logic        trc_rep_valid,
  output logic [6:0]  trc_rep_index,
  output logic [31:0] trc_rep_pos,
  output logic [15:0] trc_rep_frame,
  output logic        trc_cnt_valid,
  output logic [6:0]  trc_cnt_index,
  output logic [1:0]  trc_cnt_code,
  output logic [4:0]  trc_cnt_count,
  output logic [15:0] trc_cnt_frame,
  output logic        trc_ovr_valid,
  output logic [15:0] trc_ovr_frame,
  output logic        trc_ovr_flag,
  output logic        trc_rel_valid,
  output logic [6:0]  trc_rel_index,
  output logic [1:0]  trc_rel_kind,
  output logic [31:0] trc_rel_ts,
  output logic [15:0] trc_rel_frame
);

  // FRONT
  logic        front_valid;
  logic [31:0] front_data;
  logic        front_ready;

  mapper_front #(.GROUP(GROUP)) u_front (
    .clk(loop_clk), .rst(loop_rst),
    .vis_valid(vis_valid), .vis_index(vis_index), .vis_frame(vis_frame),
    .vis_freq(vis_freq), .vis_base(vis_base), .vis_active(vis_active), .vis_add(vis_add),
    .cmd_valid(cmd_l_valid), .cmd_op(cmd_l_op), .cmd_service(cmd_l_service),
    .cmd_fnom(cmd_l_fnom), .cmd_frame(cmd_l_frame),
    .reg_req(reg_l_req), .reg_we(reg_l_we), .reg_addr(reg_l_addr), .reg_wdata(reg_l_wdata),
    .reg_ack(reg_l_ack), .reg_rdata(reg_l_rdata),
    .count_valid(front_valid), .count_data(front_data), .count_ready(front_ready)
  );

  // COUNT CROSSING
  logic        count_valid;
  logic [31:0] count_data;
  logic        count_ready;
  logic        loop_down;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) u_counts (
    .wr_clk(loop_clk), .wr_rst(loop_rst),
    .wr_valid(front_valid), .wr_ready(front_ready), .wr_data(front_data),
    .rd_clk(core_clk), .rd_rst(core_rst),
    .rd_valid(count_valid), .rd_ready(count_ready), .rd_data(count_data)
  );

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_loop_down (
    .clk(core_clk), .rst(core_rst), .in(loop_rst), .out(loop_down)
  );

  // BACK
  // The back's reset also gates its inputs, like the ports' resets. The hold
  // already contains the core reset, and a gate here would take the back off
  // the global reset line.
  /* verilator lint_off SYNCASYNCNET */
  logic back_rst;
  /* verilator lint_on SYNCASYNCNET */
  assign back_rst = core_hold;

  mapper_back #(.GROUP(GROUP)) u_back (
    .clk(core_clk), .rst(back_rst), .count_rst(core_rst), .read_rst(core_rst),
    .core_tick(core_tick), .core_frame(core_frame),
    .cmd_valid(cmd_c_valid), .cmd_op(cmd_c_op), .cmd_service(cmd_c_service),
    .cmd_fnom(cmd_c_fnom), .cmd_frame(cmd_c_frame), .setpoint(setpoint),
    .reg_req(reg_c_req), .reg_we(reg_c_we), .reg_addr(reg_c_addr), .reg_wdata(reg_c_wdata),
    .reg_ack(reg_c_ack), .reg_rdata(reg_c_rdata),
    .count_valid(count_valid), .count_data(count_data), .count_ready(count_ready),
    .loop_down(loop_down),
    .rpos_addr(rpos_addr), .rpos_data(rpos_data),
    .rel_valid(rel_valid), .rel_kind(rel_kind), .rel_index(rel_index),
    .rel_ts(rel_ts), .rel_frame(rel_frame),
    .stw_en(stw_en), .stw_index(stw_addr[11:5]), .stw_word({stw_lap, stw_addr[4:0]}),
    .ev_valid(ev_valid), .ev_ready(ev_ready), .ev_kind(ev_kind), .ev_index(ev_index),
    .ev_error(ev_error), .ev_frame(ev_frame),
    .str_req(str_req), .str_more(str_more), .str_gnt(str_gnt), .str_addr(str_addr),
    .str_valid(str_valid), .str_data(str_data), .str_bad(str_bad),
    .fr_addr(fr_addr), .fr_buf(fr_buf), .fr_data(fr_data),
    .desc_index(desc_index), .desc_data(desc_data), .bsum(bsum),
    .cnt_valid(cnt_valid), .cnt_service(cnt_service), .cnt_id(cnt_id), .cnt_amount(cnt_amount),
    .trc_rep_valid(trc_rep_valid), .trc_rep_index(trc_rep_index),
    .trc_rep_pos(trc_rep_pos), .trc_rep_frame(trc_rep_frame),
    .trc_cnt_valid(trc_cnt_valid), .trc_cnt_index(trc_cnt_index), .trc_cnt_code(trc_cnt_code),
    .trc_cnt_count(trc_cnt_count), .trc_cnt_frame(trc_cnt_frame),
    .trc_ovr_valid(trc_ovr_valid), .trc_ovr_frame(trc_ovr_frame), .trc_ovr_flag(trc_ovr_flag),
    .trc_rel_valid(trc_rel_valid), .trc_rel_index(trc_rel_index), .trc_rel_kind(trc_rel_kind),
    .trc_rel_ts(trc_rel_ts), .trc_rel_frame(trc_rel_frame)
  );

endmodule
