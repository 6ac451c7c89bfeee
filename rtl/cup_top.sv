module cup_top
  import cup_pkg::*;
(
  input  logic clk_video,
  input  logic clk_fab,
  input  logic clk_reg,
  input  logic rst_video_n,
  input  logic rst_fab_n,
  input  logic rst_reg_n,

  input  logic [47:0] cur_tdata,
  input  logic [3:0] cur_tuser,
  input  logic cur_tvalid,
  input  logic cur_tlast,
  output logic cur_tready,

  input  logic [19:0] prv_tdata,
  input  logic [3:0] prv_tuser,
  input  logic prv_tvalid,
  input  logic prv_tlast,
  output logic prv_tready,

  input  logic [15:0] vec_tdata,
  input  logic [2:0] vec_tuser,
  input  logic vec_tvalid,
  input  logic vec_tlast,
  output logic vec_tready,

  output logic [23:0] out_tdata,
  output logic out_tuser,
  output logic out_tvalid,
  output logic out_tlast,
  input  logic out_tready,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic [255:0] fsw_in,
  output logic [255:0] fsw_out,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [8:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0] scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic rst_n;
  logic rst_fab_sync_n;
  logic rst_reg_sync_n;
  logic srst_n;
  logic srst_reg_n;

  cup_reset_sync video_reset (
    .clk(clk_video),
    .rst_in_n(rst_video_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n),
    .srst_out_n(srst_n)
  );

  cup_reset_sync fab_reset (
    .clk(clk_fab),
    .rst_in_n(rst_fab_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_fab_sync_n),
    .srst_out_n()
  );

  cup_reset_sync reg_reset (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_reg_sync_n),
    .srst_out_n(srst_reg_n)
  );

  // frame-store bus
  cup_fabric_pipe fabric_pipe (
    .clk_fab(clk_fab),
    .rst_n(rst_fab_sync_n),
    .fsw_in(fsw_in),
    .fsw_out(fsw_out)
  );

  // register port
  logic config_valid;
  logic config_enable;
  logic config_format;
  logic [9:0] config_pairs;
  logic [9:0] config_lines;
  logic [15:0] config_threshold;
  logic [2:0] config_blend_shift;
  logic [7:0] config_motion_weight;
  logic [STATUS_BITS-1:0] status_set;
  logic flag_pulse;
  logic field_pulse;

  cup_regs regs (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_sync_n),
    .srst_reg_n(srst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_video(clk_video),
    .rst_video_n(rst_n),
    .srst_video_n(srst_n),
    .scan_mode(scan_mode),
    .config_valid(config_valid),
    .config_enable(config_enable),
    .config_format(config_format),
    .config_pairs(config_pairs),
    .config_lines(config_lines),
    .config_threshold(config_threshold),
    .config_blend_shift(config_blend_shift),
    .config_motion_weight(config_motion_weight),
    .status_set(status_set),
    .flag_pulse(flag_pulse),
    .field_pulse(field_pulse)
  );

  // input streams
  logic adv;
  logic stream_allow;
  logic closing;
  logic [1:0] cur_left;
  logic [1:0] prv_left;
  logic [1:0] vec_left;
  logic cur_valid;
  logic [CUR_WIDTH+4:0] cur_head;
  logic cur_pop;
  logic prv_valid;
  logic [PRV_WIDTH+4:0] prv_head;
  logic prv_pop;
  logic vec_valid;
  logic [VEC_WIDTH+3:0] vec_head;
  logic vec_pop;

  cup_stream_in #(.WIDTH(CUR_WIDTH + 5)) cur_in (
    .clk(clk_video),
    .rst_n(rst_n),
    .allow(stream_allow),
    .closing(closing),
    .beats_left(cur_left),
    .in_valid(cur_tvalid),
    .in_data({cur_tlast, cur_tuser, cur_tdata}),
    .in_ready(cur_tready),
    .head_valid(cur_valid),
    .head_data(cur_head),
    .pop(cur_pop)
  );

  cup_stream_in #(.WIDTH(PRV_WIDTH + 5)) prv_in (
    .clk(clk_video),
    .rst_n(rst_n),
    .allow(stream_allow),
    .closing(closing),
    .beats_left(prv_left),
    .in_valid(prv_tvalid),
    .in_data({prv_tlast, prv_tuser, prv_tdata}),
    .in_ready(prv_tready),
    .head_valid(prv_valid),
    .head_data(prv_head),
    .pop(prv_pop)
  );

  cup_stream_in #(.WIDTH(VEC_WIDTH + 4)) vec_in (
    .clk(clk_video),
    .rst_n(rst_n),
    .allow(stream_allow),
    .closing(closing),
    .beats_left(vec_left),
    .in_valid(vec_tvalid),
    .in_data({vec_tlast, vec_tuser, vec_tdata}),
    .in_ready(vec_tready),
    .head_valid(vec_valid),
    .head_data(vec_head),
    .pop(vec_pop)
  );

  // field and row control
  logic take;
  logic take_row;
  logic take_vector;
  logic take_prv;
  logic [9:0] pair;
  logic line_end;
  logic chroma_write;
  logic row_missing;
  logic row_first;
  logic row_final;
  logic [2:0] row_phase;
  logic [5:0] row_offset;
  logic [LUMA_STORES-1:0] luma_mask;
  logic comp_enabled;
  logic [9:0] last_pair;
  logic format;
  logic [15:0] threshold;
  logic [2:0] blend_shift;
  logic [7:0] motion_weight;
  logic field_start;
  logic pair_done;

  cup_field_ctrl field_ctrl (
    .clk(clk_video),
    .rst_n(rst_n),
    .adv(adv),
    .scan_mode(scan_mode),
    .config_valid(config_valid),
    .config_enable(config_enable),
    .config_format(config_format),
    .config_pairs(config_pairs),
    .config_lines(config_lines),
    .config_threshold(config_threshold),
    .config_blend_shift(config_blend_shift),
    .config_motion_weight(config_motion_weight),
    .cur_valid(cur_valid),
    .cur_user(cur_head[CUR_WIDTH +: 4]),
    .cur_last(cur_head[CUR_WIDTH+4]),
    .prv_valid(prv_valid),
    .prv_user(prv_head[PRV_WIDTH +: 4]),
    .prv_last(prv_head[PRV_WIDTH+4]),
    .vec_valid(vec_valid),
    .vec_user(vec_head[VEC_WIDTH +: 3]),
    .vec_last(vec_head[VEC_WIDTH+3]),
    .cur_pop(cur_pop),
    .prv_pop(prv_pop),
    .vec_pop(vec_pop),
    .stream_allow(stream_allow),
    .closing(closing),
    .cur_left(cur_left),
    .prv_left(prv_left),
    .vec_left(vec_left),
    .pair_done(pair_done),
    .take(take),
    .take_row(take_row),
    .take_vector(take_vector),
    .take_prv(take_prv),
    .pair(pair),
    .line_end(line_end),
    .chroma_write(chroma_write),
    .row_missing(row_missing),
    .row_first(row_first),
    .row_final(row_final),
    .row_phase(row_phase),
    .row_offset(row_offset),
    .luma_mask(luma_mask),
    .comp_enabled(comp_enabled),
    .last_pair(last_pair),
    .format(format),
    .threshold(threshold),
    .blend_shift(blend_shift),
    .motion_weight(motion_weight),
    .field_start(field_start),
    .status_set(status_set)
  );

  // block vector, taken with the block's first pair
  logic [15:0] block_vector;
  logic [15:0] vector;

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      block_vector <= '0;
    end else if (take_vector) begin
      block_vector <= vec_head[VEC_WIDTH-1:0];
    end
  end

  // select on the pair count alone to keep the stream valids off the address path
  assign vector = pair[2:0] == 3'd0 ? vec_head[VEC_WIDTH-1:0] : block_vector;

  // compensated fetch
  logic prv_read;
  logic [9:0] prv_addr0;
  logic [9:0] prv_addr1;
  logic [1:0] prv_slot0;
  logic [1:0] prv_slot1;
  logic [19:0] prv_line0_addr0;
  logic [19:0] prv_line0_addr1;
  logic [19:0] prv_line1_addr0;
  logic [19:0] prv_line1_addr1;
  logic comp_valid;
  logic [23:0] comp;

  cup_mcfetch mcfetch (
    .clk(clk_video),
    .rst_n(rst_n),
    .adv(adv),
    .take(take_row),
    .enabled(comp_enabled),
    .format(format),
    .pair(pair),
    .last_pair(last_pair),
    .vector(vector),
    .row_offset(row_offset),
    .read(prv_read),
    .addr0(prv_addr0),
    .addr1(prv_addr1),
    .slot0(prv_slot0),
    .slot1(prv_slot1),
    .line0_addr0(prv_line0_addr0),
    .line0_addr1(prv_line0_addr1),
    .line1_addr0(prv_line1_addr0),
    .line1_addr1(prv_line1_addr1),
    .comp_valid(comp_valid),
    .comp(comp)
  );

  // front pipeline stages, in clocks after the take
  localparam int READ_STAGE = 3;
  localparam int COLUMN_STAGE = READ_STAGE + COLUMN_LATENCY;
  localparam int FIT_STAGE = READ_STAGE + VINTERP_LATENCY;
  localparam int RELEASE_STAGE = FIT_STAGE + FIT_LATENCY;

  typedef struct packed {
    logic valid;
    logic [9:0] pair;
    logic missing;
    logic [2:0] phase;
    logic block_last;
    logic row_last;
    logic field_first;
    logic field_last;
    logic [LUMA_STORES-1:0] luma_mask;
    logic [19:0] chroma;
    logic [19:0] luma;
    logic [7:0] motion;
  } stage_t;

  stage_t taken;
  stage_t stage [1:RELEASE_STAGE];

  assign taken.valid = take_row;
  assign taken.pair = pair;
  assign taken.missing = row_missing;
  assign taken.phase = row_phase;
  assign taken.block_last = pair[2:0] == 3'd7 || line_end;
  assign taken.row_last = line_end;
  assign taken.field_first = row_first && pair == 10'd0;
  assign taken.field_last = row_final && line_end;
  assign taken.luma_mask = luma_mask;
  assign taken.chroma = cur_head[39:20];
  assign taken.luma = cur_head[19:0];
  assign taken.motion = cur_head[47:40];

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= RELEASE_STAGE; s++) begin
        stage[s] <= '0;
      end
    end else if (adv) begin
      stage[1] <= taken;
      for (int s = 2; s <= RELEASE_STAGE; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  // line stores
  logic [19:0] tap0;
  logic [19:0] tap1;
  logic [19:0] tap2;
  logic [LUMA_STORES*20-1:0] luma_rows;

  cup_linestore linestore (
    .clk(clk_video),
    .rst_n(rst_n),
    .adv(adv),
    .scan_mode(scan_mode),
    .take_row(take_row),
    .take_chroma(take && chroma_write),
    .take_prv(take_prv),
    .line_end(line_end),
    .pair(pair),
    .prv_data(prv_head[PRV_WIDTH-1:0]),
    .prv_read(prv_read),
    .prv_addr0(prv_addr0),
    .prv_addr1(prv_addr1),
    .prv_slot0(prv_slot0),
    .prv_slot1(prv_slot1),
    .chroma_behind(stage[READ_STAGE-1].chroma),
    .luma_behind(stage[READ_STAGE-1].luma),
    .tap0(tap0),
    .tap1(tap1),
    .tap2(tap2),
    .luma_rows(luma_rows),
    .prv_line0_addr0(prv_line0_addr0),
    .prv_line0_addr1(prv_line0_addr1),
    .prv_line1_addr0(prv_line1_addr0),
    .prv_line1_addr1(prv_line1_addr1)
  );

  // guide column, with the row's own luma above row 0
  logic [GUIDE_ROWS*20-1:0] column_luma;

  always_comb begin
    column_luma[19:0] = stage[READ_STAGE].luma;
    for (int d = 1; d < GUIDE_ROWS; d++) begin
      column_luma[20*d +: 20] = stage[READ_STAGE].luma_mask[d-1] ? luma_rows[20*(d-1) +: 20] : stage[READ_STAGE].luma;
    end
  end

  // vertical interpolator
  logic intra_valid;
  logic [23:0] intra;
  logic [23:0] guide;
  logic [19:0] near_tap1;
  logic [19:0] near_tap2;

  cup_vinterp vinterp (
    .clk(clk_video),
    .rst_n(rst_n),
    .adv(adv),
    .in_valid(stage[READ_STAGE].valid),
    .in_phase(stage[READ_STAGE].phase),
    .in_tap0(tap0),
    .in_tap1(tap1),
    .in_tap2(tap2),
    .in_tap3(stage[READ_STAGE].chroma),
    .out_valid(intra_valid),
    .out_intra(intra),
    .out_guide(guide),
    .out_tap1(near_tap1),
    .out_tap2(near_tap2)
  );

  // detector
  /* verilator lint_off UNUSEDSIGNAL */
  logic block_valid;
  logic block_done;
  logic column_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] read_block;
  logic read_flag;

  cup_detect detect (
    .clk(clk_video),
    .rst_n(rst_n),
    .adv(adv),
    .field_start(field_start),
    .in_valid(intra_valid),
    .in_missing(stage[FIT_STAGE].missing),
    .in_block(stage[FIT_STAGE].pair[9:3]),
    .in_block_last(stage[FIT_STAGE].block_last),
    .in_comp_valid(comp_valid),
    .in_comp(comp),
    .in_tap1(near_tap1),
    .in_tap2(near_tap2),
    .threshold(threshold),
    .out_valid(block_valid),
    .out_block_done(block_done),
    .out_flag_pulse(flag_pulse),
    .read_block(read_block),
    .read_flag(read_flag)
  );

  // blend: column statistics and fit in the front, mix in the back
  logic [9:0] column_max;
  logic [9:0] column_min;
  logic [9:0] column_max_stage [COLUMN_STAGE+1:RELEASE_STAGE];
  logic [9:0] column_min_stage [COLUMN_STAGE+1:RELEASE_STAGE];
  logic fit_valid;
  logic [12:0] intra_residual;
  logic [12:0] comp_residual;
  logic [7:0] motion_target;
  logic [23:0] intra_held;
  logic [23:0] comp_held;
  logic comp_valid_held;

  logic mix_valid;
  logic mix_row_start;
  logic mix_comp_valid;
  logic [23:0] mix_intra;
  logic [23:0] mix_comp;
  logic [12:0] mix_intra_residual;
  logic [12:0] mix_comp_residual;
  logic [7:0] mix_motion_target;
  logic [9:0] mix_max_this;
  logic [9:0] mix_min_this;
  logic [9:0] mix_max_next;
  logic [9:0] mix_min_next;
  logic mix_row_last;
  logic mix_field_first;
  logic mix_field_last;
  logic mix_out_valid;
  logic [23:0] mix_pair;

  cup_blend blend (
    .clk(clk_video),
    .rst_n(rst_n),
    .adv(adv),
    .column_valid(stage[READ_STAGE].valid),
    .column_luma(column_luma),
    .column_out_valid(column_valid),
    .column_max(column_max),
    .column_min(column_min),
    .fit_valid(intra_valid),
    .fit_intra(intra),
    .fit_comp(comp),
    .fit_guide(guide),
    .fit_motion(stage[FIT_STAGE].motion),
    .motion_weight(motion_weight),
    .fit_out_valid(fit_valid),
    .fit_intra_residual(intra_residual),
    .fit_comp_residual(comp_residual),
    .fit_motion_target(motion_target),
    .mix_valid(mix_valid),
    .mix_row_start(mix_row_start),
    .mix_comp_valid(mix_comp_valid),
    .mix_flag(read_flag),
    .mix_intra(mix_intra),
    .mix_comp(mix_comp),
    .mix_intra_residual(mix_intra_residual),
    .mix_comp_residual(mix_comp_residual),
    .mix_motion_target(mix_motion_target),
    .mix_max_this(mix_max_this),
    .mix_min_this(mix_min_this),
    .mix_max_next(mix_max_next),
    .mix_min_next(mix_min_next),
    .blend_shift(blend_shift),
    .mix_out_valid(mix_out_valid),
    .mix_pair(mix_pair)
  );

  // align candidates and column statistics with the fit results
  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = COLUMN_STAGE + 1; s <= RELEASE_STAGE; s++) begin
        column_max_stage[s] <= '0;
        column_min_stage[s] <= '0;
      end
      intra_held <= '0;
      comp_held <= '0;
      comp_valid_held <= 1'b0;
    end else if (adv) begin
      column_max_stage[COLUMN_STAGE+1] <= column_max;
      column_min_stage[COLUMN_STAGE+1] <= column_min;
      for (int s = COLUMN_STAGE + 2; s <= RELEASE_STAGE; s++) begin
        column_max_stage[s] <= column_max_stage[s-1];
        column_min_stage[s] <= column_min_stage[s-1];
      end
      intra_held <= intra;
      comp_held <= comp;
      comp_valid_held <= comp_valid;
    end
  end

  // release buffer
  cup_release release_buffer (
    .clk(clk_video),
    .rst_n(rst_n),
    .adv(adv),
    .in_valid(fit_valid),
    .in_pair(stage[RELEASE_STAGE].pair[2:0]),
    .in_row_last(stage[RELEASE_STAGE].row_last),
    .in_field_first(stage[RELEASE_STAGE].field_first),
    .in_field_last(stage[RELEASE_STAGE].field_last),
    .in_comp_valid(comp_valid_held),
    .in_intra(intra_held),
    .in_comp(comp_held),
    .in_intra_residual(intra_residual),
    .in_comp_residual(comp_residual),
    .in_motion_target(motion_target),
    .in_max(column_max_stage[RELEASE_STAGE]),
    .in_min(column_min_stage[RELEASE_STAGE]),
    .mix_valid(mix_valid),
    .mix_row_start(mix_row_start),
    .mix_comp_valid(mix_comp_valid),
    .mix_intra(mix_intra),
    .mix_comp(mix_comp),
    .mix_intra_residual(mix_intra_residual),
    .mix_comp_residual(mix_comp_residual),
    .mix_motion_target(mix_motion_target),
    .mix_max_this(mix_max_this),
    .mix_min_this(mix_min_this),
    .mix_max_next(mix_max_next),
    .mix_min_next(mix_min_next),
    .read_block(read_block),
    .mix_row_last(mix_row_last),
    .mix_field_first(mix_field_first),
    .mix_field_last(mix_field_last)
  );

  // row and field marks through the mix stages
  logic [2:0] mark_stage [MIX_LATENCY];

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < MIX_LATENCY; s++) begin
        mark_stage[s] <= '0;
      end
    end else if (adv) begin
      mark_stage[0] <= {mix_field_last, mix_field_first, mix_row_last};
      for (int s = 1; s < MIX_LATENCY; s++) begin
        mark_stage[s] <= mark_stage[s-1];
      end
    end
  end

  // the output buffer's registered ready is the pipeline advance
  logic [OUT_WIDTH+1:0] out_word;

  assign pair_done = mix_out_valid && adv;

  cup_skid #(.WIDTH(OUT_WIDTH + 2)) out_skid (
    .clk(clk_video),
    .rst_n(rst_n),
    .in_valid(mix_out_valid),
    .in_data({mark_stage[MIX_LATENCY-1][1:0], mix_pair}),
    .in_mark(mark_stage[MIX_LATENCY-1][2]),
    .in_ready(adv),
    .out_valid(out_tvalid),
    .out_data(out_word),
    .out_ready(out_tready),
    .mark_taken(field_pulse)
  );

  assign out_tdata = out_word[OUT_WIDTH-1:0];
  assign out_tlast = out_word[OUT_WIDTH];
  assign out_tuser = out_word[OUT_WIDTH+1];

endmodule
