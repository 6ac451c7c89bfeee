  // clocks and resets
  localparam real VIDEO_PERIOD = 9.8765;
  localparam real FAB_PERIOD = 7.5187;
  localparam real REG_PERIOD = 20.0;

  logic clk_video = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_video_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // streams
  logic [47:0] cur_tdata;
  logic [3:0] cur_tuser;
  logic cur_tvalid;
  logic cur_tlast;
  wire cur_tready;

  logic [19:0] prv_tdata;
  logic [3:0] prv_tuser;
  logic prv_tvalid;
  logic prv_tlast;
  wire prv_tready;

  logic [15:0] vec_tdata;
  logic [2:0] vec_tuser;
  logic vec_tvalid;
  logic vec_tlast;
  wire vec_tready;

  wire [23:0] out_tdata;
  wire out_tuser;
  wire out_tvalid;
  wire out_tlast;
  logic out_tready = 1'b1;

  // register port, bus and scan
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic [255:0] fsw_in = '0;
  wire [255:0] fsw_out;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  cup_top dut (
    .clk_video(clk_video),
    .clk_fab(clk_fab),
    .clk_reg(clk_reg),
    .rst_video_n(rst_video_n),
    .rst_fab_n(rst_fab_n),
    .rst_reg_n(rst_reg_n),
    .cur_tdata(cur_tdata),
    .cur_tuser(cur_tuser),
    .cur_tvalid(cur_tvalid),
    .cur_tlast(cur_tlast),
    .cur_tready(cur_tready),
    .prv_tdata(prv_tdata),
    .prv_tuser(prv_tuser),
    .prv_tvalid(prv_tvalid),
    .prv_tlast(prv_tlast),
    .prv_tready(prv_tready),
    .vec_tdata(vec_tdata),
    .vec_tuser(vec_tuser),
    .vec_tvalid(vec_tvalid),
    .vec_tlast(vec_tlast),
    .vec_tready(vec_tready),
    .out_tdata(out_tdata),
    .out_tuser(out_tuser),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tready(out_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .fsw_in(fsw_in),
    .fsw_out(fsw_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
