package cup_pkg;

  // guide window height in rows; sets the number of luma stores
  localparam int GUIDE_ROWS = 3;
  localparam int LUMA_STORES = GUIDE_ROWS - 1;

  // raster limits
  localparam int MAX_PAIRS = 960;
  localparam int MAX_LINES = 540;
  localparam int BLOCK_PAIRS = 8;
  localparam int MAX_BLOCKS = MAX_PAIRS / BLOCK_PAIRS;

  // fixed pipeline latency from cur beat to output, no gaps, no hold
  localparam int LATENCY = 19;

  // unit latencies in clocks of advance
  localparam int VINTERP_LATENCY = 2;
  localparam int DETECT_LATENCY = 2;
  localparam int FIT_LATENCY = 1;
  localparam int COLUMN_LATENCY = 1;
  localparam int MIX_LATENCY = 3;

  // pairs held between front and back; a pair waits for at most eight finished pairs
  localparam int RELEASE_DEPTH = 8;

  // stream widths
  localparam int CUR_WIDTH = 48;
  localparam int PRV_WIDTH = 20;
  localparam int VEC_WIDTH = 16;
  localparam int OUT_WIDTH = 24;

  // register map (byte addresses)
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_BLEND = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_FLAGGED = 8'h14;
  localparam logic [7:0] ADDR_FIELDS = 8'h18;
  localparam logic [7:0] ADDR_IDENTITY = 8'h1C;

  localparam logic [31:0] RESET_CONTROL = 32'h0000_0001;
  localparam logic [31:0] RESET_GEOMETRY = 32'h021C_03C0;
  localparam logic [31:0] RESET_THRESHOLD = 32'h0000_0100;
  localparam logic [31:0] RESET_BLEND = 32'h0000_4003;
  localparam logic [31:0] IDENTITY = 32'h4355_5001;

  // sticky status bits
  localparam int STATUS_PARITY = 0;
  localparam int STATUS_CUR_FRAMING = 1;
  localparam int STATUS_PRV_FRAMING = 2;
  localparam int STATUS_VEC_FRAMING = 3;
  localparam int STATUS_FIELD_SYNC = 4;
  localparam int STATUS_BITS = 5;

endpackage
