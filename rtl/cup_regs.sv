module cup_regs
  import cup_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        srst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  // address bits 1:0 and unused write bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_video,
  input  logic        rst_video_n,
  input  logic        srst_video_n,
  input  logic        scan_mode,
  output logic        config_valid,
  output logic        config_enable,
  output logic        config_format,
  output logic [9:0]  config_pairs,
  output logic [9:0]  config_lines,
  output logic [15:0] config_threshold,
  output logic [2:0]  config_blend_shift,
  output logic [7:0]  config_motion_weight,
  input  logic [4:0]  status_set,
  input  logic        flag_pulse,
  input  logic        field_pulse
);

  typedef struct packed {
    logic        enable;
    logic        format;
    logic [9:0]  pairs;
    logic [9:0]  lines;
    logic [15:0] threshold;
    logic [2:0]  blend_shift;
    logic [7:0]  motion_weight;
  } settings_t;

  typedef struct packed {
    logic [STATUS_BITS-1:0] sticky;
    logic [31:0]            flagged;
    logic [31:0]            fields;
  } status_t;

  localparam settings_t RESET_SETTINGS = {
    RESET_CONTROL[0],
    RESET_CONTROL[1],
    RESET_GEOMETRY[9:0],
    RESET_GEOMETRY[25:16],
    RESET_THRESHOLD[15:0],
    RESET_BLEND[2:0],
    RESET_BLEND[15:8]
  };

  // crossing toggles and flags

  logic config_answer;
  logic video_up;
  logic status_answer;

  // register file

  // Each reset has two forms: rst_*_n asserts at once and is released on a
  // clock edge, srst_*_n asserts and is released on clock edges. The state
  // that a crossing copies (the file, the configuration request, the status,
  // the status request and the up flag) takes only srst_*_n, so no reset
  // changes it between edges, where it could meet the edge that loads a
  // holding register.

  // The port samples a request on an edge where reg_req is high, reg_ack is
  // low and rst_reg_n is released. One flop, taken, holds that decision, so
  // a request that meets the assertion of rst_reg_n is taken whole or not at
  // all; the file and the clear bit follow it on the next edge, from copies
  // of the request made on the sampling edge.
  settings_t   file;
  logic        access;
  logic        taken;
  logic        taken_we;
  logic [7:2]  taken_addr;
  logic [25:0] taken_data;
  logic        write;
  logic        write_file;
  logic        write_clear;

  assign access = reg_req & ~reg_ack;

  always_ff @(posedge clk_reg) begin
    taken <= access & rst_reg_n;
  end

  always_ff @(posedge clk_reg) begin
    if (reg_req) begin
      taken_we <= reg_we;
      taken_addr <= reg_addr[7:2];
      taken_data <= reg_wdata[25:0];
    end
  end

  assign write = taken & taken_we;

  always_comb begin
    write_file = 1'b0;
    write_clear = 1'b0;
    if (write) begin
      case (taken_addr)
        ADDR_CONTROL[7:2]: begin
          write_file = 1'b1;
          write_clear = taken_data[8];
        end
        ADDR_GEOMETRY[7:2],
        ADDR_THRESHOLD[7:2],
        ADDR_BLEND[7:2]: write_file = 1'b1;
        default: write_file = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!srst_reg_n) begin
      file <= RESET_SETTINGS;
    end else if (write) begin
      case (taken_addr)
        ADDR_CONTROL[7:2]: begin
          file.enable <= taken_data[0];
          file.format <= taken_data[1];
        end
        ADDR_GEOMETRY[7:2]: begin
          file.pairs <= taken_data[9:0];
          file.lines <= taken_data[25:16];
        end
        ADDR_THRESHOLD[7:2]: begin
          file.threshold <= taken_data[15:0];
        end
        ADDR_BLEND[7:2]: begin
          file.blend_shift <= taken_data[2:0];
          file.motion_weight <= taken_data[15:8];
        end
        default: begin
        end
      endcase
    end
  end

  // read port

  status_t     status_copy;
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (reg_addr[7:2])
      ADDR_CONTROL[7:2]: begin
        read_data[0] = file.enable;
        read_data[1] = file.format;
      end
      ADDR_GEOMETRY[7:2]: begin
        read_data[9:0] = file.pairs;
        read_data[25:16] = file.lines;
      end
      ADDR_THRESHOLD[7:2]: begin
        read_data[15:0] = file.threshold;
      end
      ADDR_BLEND[7:2]: begin
        read_data[2:0] = file.blend_shift;
        read_data[15:8] = file.motion_weight;
      end
      ADDR_STATUS[7:2]: begin
        read_data[STATUS_BITS-1:0] = status_copy.sticky;
      end
      ADDR_FLAGGED[7:2]: begin
        read_data = status_copy.flagged;
      end
      ADDR_FIELDS[7:2]: begin
        read_data = status_copy.fields;
      end
      ADDR_IDENTITY[7:2]: begin
        read_data = IDENTITY;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= access;
      reg_rdata <= (access & ~reg_we) ? read_data : '0;
    end
  end

  // configuration request, register side

  logic      config_request;
  logic      config_answer_sync;
  logic      video_seen;
  logic      config_dirty;
  logic      clear_toggle;
  logic      config_send;
  logic      hold_clk;
  settings_t config_hold;
  logic      config_hold_clear;

  // Both synchronisers are without reset, so that config_send changes only on
  // clk_reg edges and the answer seen after a register reset is the true one.
  cup_sync sync_config_answer (
    .clk(clk_reg),
    .rst_n(1'b1),
    .d(config_answer),
    .q(config_answer_sync)
  );

  // the one synchroniser of the up flag; every use on this side reads it
  cup_sync sync_video_up (
    .clk(clk_reg),
    .rst_n(1'b1),
    .d(video_up),
    .q(video_seen)
  );

  assign config_send = srst_reg_n & config_dirty & video_seen & (config_answer_sync == config_request);

  // a video reset loses the pending settings, so the file counts as changed
  // until the video side is seen up again
  always_ff @(posedge clk_reg) begin
    if (!srst_reg_n) begin
      config_dirty <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_dirty <= write_file | ~video_seen | (config_dirty & ~config_send);
      // while the video side is down the request returns to the answer's reset
      // value, which withdraws a transfer in flight, so the first transfer taken
      // after a video reset is one copied after the video side came up
      if (!video_seen) begin
        config_request <= 1'b0;
      end else if (config_send) begin
        config_request <= ~config_request;
      end
    end
  end

  cup_clock_gate gate_config_hold (
    .clk(clk_reg),
    .enable(config_send),
    .test_enable(scan_mode),
    .gated_clk(hold_clk)
  );

  // the settings hold has no reset, so that rst_reg_n cannot change it under a
  // transfer that the video side is taking; the video side reads it only when
  // the request changes, and the request changes only with a copy or, on a
  // register reset, back to 0 with the hold still
  always_ff @(posedge hold_clk) begin
    config_hold <= file;
  end

  // A clear travels as a change of config_hold_clear, which the video side
  // compares with its own copy. Neither clear register has a register reset,
  // so an acknowledged clear survives rst_reg_n and a repeated take of the
  // holding register clears nothing. A taken clear write makes clear_toggle
  // differ from the value last sent, and the next copy carries it. Both
  // return to 0 while the video side is seen down, when its copy is 0 as
  // well.
  always_ff @(posedge clk_reg) begin
    if (!video_seen) begin
      clear_toggle <= 1'b0;
    end else if (write_clear) begin
      clear_toggle <= ~config_hold_clear;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!video_seen) begin
      config_hold_clear <= 1'b0;
    end else if (config_send) begin
      config_hold_clear <= clear_toggle;
    end
  end

  // configuration take, video side

  logic      config_request_sync;
  logic      config_take;
  logic      pending_clk;
  settings_t pending;

  cup_sync sync_config_request (
    .clk(clk_video),
    .rst_n(rst_video_n),
    .d(config_request),
    .q(config_request_sync)
  );

  assign config_take = config_request_sync ^ config_answer;

  always_ff @(posedge clk_video or negedge rst_video_n) begin
    if (!rst_video_n) begin
      config_answer <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      config_answer <= config_request_sync;
      config_valid <= config_valid | config_take;
    end
  end

  // the up flag rises on the edge after srst_video_n is released
  always_ff @(posedge clk_video) begin
    video_up <= srst_video_n;
  end

  logic      clear_seen;

  // the video side's copy of the clear bit, taken with each transfer
  always_ff @(posedge clk_video or negedge rst_video_n) begin
    if (!rst_video_n) begin
      clear_seen <= 1'b0;
    end else if (config_take) begin
      clear_seen <= config_hold_clear;
    end
  end

  cup_clock_gate gate_pending (
    .clk(clk_video),
    .enable(config_take),
    .test_enable(scan_mode),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_video_n) begin
    if (!rst_video_n) begin
      pending <= RESET_SETTINGS;
    end else begin
      pending <= config_hold;
    end
  end

  assign config_enable = pending.enable;
  assign config_format = pending.format;
  assign config_pairs = pending.pairs;
  assign config_lines = pending.lines;
  assign config_threshold = pending.threshold;
  assign config_blend_shift = pending.blend_shift;
  assign config_motion_weight = pending.motion_weight;

  // status and counters, video side

  // The events reach status through two flops without reset. A video reset
  // can disturb them only from the edge that its assertion meets, and
  // srst_video_n stops the copies into the status hold at most two edges
  // after that one, so no copy holds a disturbed event.
  typedef struct packed {
    logic                   clear;
    logic [STATUS_BITS-1:0] set;
    logic                   flag;
    logic                   field;
  } events_t;

  status_t status;
  events_t events_in;
  events_t events_delay;
  events_t events;

  assign events_in.clear = config_take & (config_hold_clear ^ clear_seen);
  assign events_in.set = status_set;
  assign events_in.flag = flag_pulse;
  assign events_in.field = field_pulse;

  always_ff @(posedge clk_video) begin
    events_delay <= events_in;
    events <= events_delay;
  end

  always_ff @(posedge clk_video) begin
    if (!srst_video_n) begin
      status <= '0;
    end else begin
      status.sticky <= (events.clear ? '0 : status.sticky) | events.set;
      status.flagged <= (events.clear ? '0 : status.flagged) + {31'd0, events.flag};
      status.fields <= (events.clear ? '0 : status.fields) + {31'd0, events.field};
    end
  end

  // status request, video side

  logic    status_request;
  logic    status_answer_sync;
  logic    status_send;
  logic    status_hold_clk;
  status_t status_hold;

  // without reset, so that the video side sees the true answer when a video
  // reset ends and sends no copy while the register side may be taking one
  cup_sync sync_status_answer (
    .clk(clk_video),
    .rst_n(1'b1),
    .d(status_answer),
    .q(status_answer_sync)
  );

  // srst_video_n and video_up keep the holding register and the request still
  // during a video reset and on the edge that ends it
  assign status_send = srst_video_n & video_up & (status_answer_sync == status_request);

  always_ff @(posedge clk_video) begin
    if (!srst_video_n) begin
      status_request <= 1'b0;
    end else if (status_send) begin
      status_request <= ~status_request;
    end
  end

  cup_clock_gate gate_status_hold (
    .clk(clk_video),
    .enable(status_send),
    .test_enable(scan_mode),
    .gated_clk(status_hold_clk)
  );

  // the status hold has no reset, so that a video reset never changes it under
  // a take; during the reset it keeps the last copy made before it
  always_ff @(posedge status_hold_clk) begin
    status_hold <= status;
  end

  // status take, register side

  logic status_request_sync;
  logic status_take;

  cup_sync sync_status_request (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(status_request),
    .q(status_request_sync)
  );

  assign status_take = status_request_sync ^ status_answer;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      status_answer <= 1'b0;
    end else begin
      status_answer <= status_request_sync;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      status_copy <= '0;
    end else if (status_take) begin
      status_copy <= status_hold;
    end
  end

endmodule
