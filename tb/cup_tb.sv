module cup_tb;

  import cup_pkg::*;
  import cup_model_pkg::*;

  localparam real VIDEO_START = 1.37;
  localparam real FAB_START = 2.911;
  localparam real REG_START = 5.173;
  localparam real SETTLE_NS = 400.0;
  localparam int LATENCY_LIMIT = 20;
  localparam int STATUS_INDEX = 4;
  localparam int FLAGGED_INDEX = 5;
  localparam int FIELDS_INDEX = 6;

  typedef struct {
    logic [47:0] data;
    logic [3:0] user;
    logic last;
    int field;
    int beat;
    int pause;
    bit gated;
    int serial;
  } item_t;

  typedef struct {
    out_beat_t beat;
    int field;
    int row;
    int x;
  } expect_t;

  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
  } request_t;

  class field_track;
    cup_field field;
    bit gate;
    bit started;
    bit skipped;
    bit cut;
    bit done;
    bit late_write;
    bit crossing;
    real accept_time;
    int cur_time[];
    int prv_time[];
    int vec_time[];
    int prv_row_line[];
    int row_first[];
    int row_last[];
    int cur_accepted;
    int prv_accepted;
    int vec_accepted;

    function new(cup_field field);
      int line;
      this.field = field;
      cur_time = new[field.cur.size()];
      prv_time = new[field.prv.size()];
      vec_time = new[field.vec.size()];
      foreach (cur_time[i]) cur_time[i] = -1;
      foreach (prv_time[i]) prv_time[i] = -1;
      foreach (vec_time[i]) vec_time[i] = -1;
      prv_row_line = new[2 * field.lines];
      row_first = new[2 * field.lines];
      row_last = new[2 * field.lines];
      line = 2 + field.parity;
      for (int row = 0; row < 2 * field.lines; row++) begin
        row_first[row] = -1;
        row_last[row] = -1;
        prv_row_line[row] = -1;
        if (takes_prv_line(field.settings.format, field.parity, row)) begin
          prv_row_line[row] = line;
          line++;
        end
      end
      gate = 0;
      started = 0;
      skipped = 0;
      cut = 0;
      done = 0;
      late_write = 0;
      crossing = 0;
      accept_time = -1.0;
      cur_accepted = 0;
      prv_accepted = 0;
      vec_accepted = 0;
    endfunction

    function bit inputs_done();
      return cur_accepted == field.cur.size() && vec_accepted == field.vec.size() &&
             prv_accepted == field.prv.size();
    endfunction

    function bit finished();
      return done || cut || skipped;
    endfunction
  endclass

  // clocks, resets and ports

  `include "cup_top_dut.svh"

  real video_period;

  // bench state

  string test_name;
  int unsigned seed;
  cup_random rng;
  cup_random rng_fab;
  cup_random rng_reg;
  cup_random rng_gap;

  int errors;
  int report_limit;
  int checked_outputs;
  int checked_accesses;
  int checked_bus;
  bit finishing;

  field_track tracks[$];
  item_t cur_source[$];
  item_t prv_source[$];
  item_t vec_source[$];
  expect_t expected_queue[$];
  int next_number;
  int next_serial;
  int previous_planned_format;
  int parity_next;
  bit coefficient_seen [2][8][4];

  int vcycle;
  int last_activity;
  bit video_checks;
  bit reg_checks;
  bit fab_checks;

  // stream pacing
  int gap_percent [3];
  int gap_longest [3];
  int wait_left [3];
  bit wait_set [3];
  int stall_percent;
  int stall_longest;
  int stall_left;
  int shown_serial [3];

  // output checks
  bit expect_gapless;
  bit exact_latency;
  bit check_latency;
  int out_low_run;
  int last_stall_cycle;
  int latency_figure;
  int latency_release_worst;
  int previous_out_cycle;
  bit previous_out_held;
  logic [25:0] previous_out_beat;

  // video-side expectations
  bit after_video_reset;
  int previous_format;
  bit pending_alignment;
  int status_expected;
  int flagged_expected;
  int fields_expected;
  int release_phase;
  real video_reset_time;
  int release_count;
  bit enable_watch;
  bit enable_watch_ended;
  field_track enable_track;

  // register side
  logic [31:0] reg_file [4];
  request_t reg_requests[$];
  logic [31:0] reg_results[$];
  int reg_posted;
  int reg_done;
  bit reg_busy;
  bit reg_seen_ack;
  bit ack_expected;
  bit reg_sync1;
  bit reg_sync2;
  bit sampled_read;
  bit read_known;
  logic [31:0] read_expected;
  real last_write_time;
  int status_mask;
  logic [7:0] sampled_address;
  bit port_driven;
  bit reg_clock_stopped;

  // Metastable outcomes at the crossings. The bench only asks for them; a top
  // that reaches into dut acts on them and clears the request.
  bit delay_up_rise;
  real up_delayed_edge;
  bit reg_reset_on_load;
  bit video_reset_on_load;

  // bus model
  logic [255:0] bus_stage1;
  logic [255:0] bus_stage2;
  bit bus_sync1;
  bit bus_sync2;

  function automatic void fail(string text);
    errors++;
    if (errors <= report_limit) $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // time since the last rising edge of a clock, measured, since the half
  // periods are rounded to the time precision
  real last_rise [3];
  real rise_period [3];

  function automatic real phase_of(int clock, real at);
    real period;
    real offset;
    period = rise_period[clock];
    offset = at - last_rise[clock];
    return offset - period * $floor(offset / period);
  endfunction

  // lengthen a reset where its release would fall on a clock edge
  function automatic real safe_length(real length, int clock);
    real phase;
    phase = phase_of(clock, $realtime + length);
    if (phase < 0.6 || phase > rise_period[clock] - 0.6) return length + 1.3;
    return length;
  endfunction

  // clocks

  initial begin
    clk_video = 0;
    #(VIDEO_START);
    forever begin
      if ($realtime > 5.0) rise_period[0] = $realtime - last_rise[0];
      last_rise[0] = $realtime;
      clk_video = 1;
      #(video_period / 2.0);
      clk_video = 0;
      #(video_period / 2.0);
    end
  end

  initial begin
    clk_fab = 0;
    #(FAB_START);
    forever begin
      if ($realtime > 5.0) rise_period[2] = $realtime - last_rise[2];
      last_rise[2] = $realtime;
      clk_fab = 1;
      #(FAB_PERIOD / 2.0);
      clk_fab = 0;
      #(FAB_PERIOD / 2.0);
    end
  end

  initial begin
    bit resumed;
    clk_reg = 0;
    resumed = 0;
    #(REG_START);
    forever begin
      if ($realtime > 8.0 && !resumed) rise_period[1] = $realtime - last_rise[1];
      last_rise[1] = $realtime;
      resumed = 0;
      clk_reg = 1;
      #(REG_PERIOD / 2.0);
      clk_reg = 0;
      #(REG_PERIOD / 2.0);

      // a stopped clock stays low and keeps its measured period
      if (reg_clock_stopped) begin
        wait (!reg_clock_stopped);
        resumed = 1;
      end
    end
  end

  // settings

  function automatic settings_t register_settings();
    return decode_settings(reg_file[0], reg_file[1], reg_file[2], reg_file[3]);
  endfunction

  function automatic settings_t make_settings(int format, int width, int lines, int threshold,
                                              int shift, int motion_weight);
    settings_t s;
    s.enable = 1;
    s.format = format;
    s.width = width;
    s.lines = lines;
    s.threshold = threshold;
    s.shift = shift;
    s.motion_weight = motion_weight;
    return s;
  endfunction

  function automatic bit same_settings(settings_t a, settings_t b);
    return a.enable == b.enable && a.format == b.format && a.width == b.width &&
           a.lines == b.lines && a.threshold == b.threshold && a.shift == b.shift &&
           a.motion_weight == b.motion_weight;
  endfunction

  function automatic string settings_text(settings_t s);
    return $sformatf("enable %0d format %0d W %0d N %0d threshold %0d shift %0d weight %0d", s.enable,
                     s.format, s.width, s.lines, s.threshold, s.shift, s.motion_weight);
  endfunction

  // fields and sources

  function automatic field_track make_field(int parity, settings_t s, int reach_percent);
    cup_field f;
    field_track t;
    f = new(tracks.size(), next_number, parity, s);
    next_number = (next_number + 1) & 3;
    if (previous_planned_format >= 0 && previous_planned_format != s.format)
      f.set_prv_format(previous_planned_format);
    previous_planned_format = s.format;
    f.fill_random(rng, reach_percent);
    f.build_streams();
    t = new(f);
    tracks.push_back(t);
    return t;
  endfunction

  function automatic item_t make_item(logic [47:0] data, logic [3:0] user, logic last, int field,
                                      int beat);
    item_t item;
    item.data = data;
    item.user = user;
    item.last = last;
    item.field = field;
    item.beat = beat;
    item.pause = 0;
    item.gated = (beat == 0) && (field >= 0);
    item.serial = next_serial;
    next_serial++;
    return item;
  endfunction

  function automatic void queue_field(field_track t, bit open);
    cup_field f;
    f = t.field;
    t.gate = open;
    foreach (f.cur[i]) cur_source.push_back(make_item(f.cur[i].data, f.cur[i].user, f.cur[i].last, f.id, i));
    foreach (f.prv[i])
      prv_source.push_back(make_item({28'd0, f.prv[i].data}, f.prv[i].user, f.prv[i].last, f.id, i));
    foreach (f.vec[i])
      vec_source.push_back(make_item({32'd0, f.vec[i].data}, {1'b0, f.vec[i].user}, f.vec[i].last, f.id, i));
    if (pending_alignment) try_alignment();
  endfunction

  function automatic int source_find(int stream, int field, int beat);
    if (stream == 0) begin
      foreach (cur_source[i]) if (cur_source[i].field == field && cur_source[i].beat == beat) return i;
    end else if (stream == 1) begin
      foreach (prv_source[i]) if (prv_source[i].field == field && prv_source[i].beat == beat) return i;
    end else begin
      foreach (vec_source[i]) if (vec_source[i].field == field && vec_source[i].beat == beat) return i;
    end
    return -1;
  endfunction

  // malformed beats: the data stay, only first and tlast change
  function automatic void edit_beat(int stream, field_track t, int beat, int first, int last);
    int index;
    index = source_find(stream, t.field.id, beat);
    if (index < 0) begin
      fail($sformatf("scenario: beat %0d of field %0d is not queued", beat, t.field.id));
      return;
    end
    if (stream == 0) begin
      if (first >= 0) cur_source[index].user[0] = first[0];
      if (last >= 0) cur_source[index].last = last[0];
    end else if (stream == 1) begin
      if (first >= 0) prv_source[index].user[0] = first[0];
      if (last >= 0) prv_source[index].last = last[0];
    end else begin
      if (first >= 0) vec_source[index].user[0] = first[0];
      if (last >= 0) vec_source[index].last = last[0];
    end
  endfunction

  function automatic void set_pause(field_track t, int beat, int clocks);
    int index;
    index = source_find(0, t.field.id, beat);
    if (index < 0) fail("scenario: paused beat is not queued");
    else cur_source[index].pause = clocks;
  endfunction

  // beats that belong to no field the block will run
  function automatic void queue_stray(int stream, int number, bit first, int count, int parity);
    for (int i = 0; i < count; i++) begin
      item_t item;
      logic [47:0] data;
      data = {rng.next(), rng.next()};
      if (stream == 0) begin
        item = make_item(data, {number[1:0], parity[0], first && i == 0}, 0, -1, i);
        cur_source.push_back(item);
      end else if (stream == 1) begin
        item = make_item({28'd0, data[19:0]}, {number[1:0], parity[0], first && i == 0}, 0, -1, i);
        prv_source.push_back(item);
      end else begin
        item = make_item({32'd0, data[15:0]}, {1'b0, number[1:0], first && i == 0}, 0, -1, i);
        vec_source.push_back(item);
      end
    end
  endfunction

  function automatic int item_number(int stream, item_t item);
    if (stream == 2) return int'(item.user[2:1]);
    return int'(item.user[3:2]);
  endfunction

  function automatic int next_first(int stream, int from);
    int size;
    size = (stream == 0) ? cur_source.size() : (stream == 1) ? prv_source.size() : vec_source.size();
    for (int i = from; i < size; i++) begin
      item_t item;
      item = (stream == 0) ? cur_source[i] : (stream == 1) ? prv_source[i] : vec_source[i];
      if (item.user[0]) return i;
    end
    return -1;
  endfunction

  function automatic item_t source_item(int stream, int index);
    if (stream == 0) return cur_source[index];
    if (stream == 1) return prv_source[index];
    return vec_source[index];
  endfunction

  // after a video reset: which queued field the three heads agree on
  function automatic int predict_next_field();
    int position [3];
    int number [3];
    for (int s = 0; s < 3; s++) begin
      position[s] = next_first(s, 0);
      if (position[s] < 0) return -1;
    end
    for (int round = 0; round < 64; round++) begin
      int d_prv;
      int d_vec;
      for (int s = 0; s < 3; s++) number[s] = item_number(s, source_item(s, position[s]));
      if (number[0] == number[1] && number[0] == number[2]) begin
        item_t head;
        head = source_item(0, position[0]);
        if (head.field < 0 || source_item(1, position[1]).field != head.field ||
            source_item(2, position[2]).field != head.field)
          fail("scenario: the heads agree on a field number of no queued field");
        return head.field;
      end
      d_prv = (number[1] - number[0]) & 3;
      d_vec = (number[2] - number[0]) & 3;
      if (d_prv == 1 || d_vec == 1) begin
        position[0] = next_first(0, position[0] + 1);
        if (position[0] < 0) return -1;
      end else begin
        if (d_prv != 0) begin
          position[1] = next_first(1, position[1] + 1);
          if (position[1] < 0) return -1;
        end
        if (d_vec != 0) begin
          position[2] = next_first(2, position[2] + 1);
          if (position[2] < 0) return -1;
        end
      end
    end
    return -1;
  endfunction

  function automatic void try_alignment();
    int next;
    next = predict_next_field();
    if (next < 0) return;
    pending_alignment = 0;
    foreach (tracks[i]) begin
      if (i < next && !tracks[i].started) tracks[i].skipped = 1;
    end
  endfunction

  // field start, as the bench sees it: the field's first cur beat is taken

  function automatic void field_start(field_track t);
    cup_field f;
    settings_t now;
    bit enabled;
    f = t.field;
    now = register_settings();
    if (pending_alignment) fail($sformatf("scenario: field %0d starts before the bench knew which", f.id));
    // enable is left out: a beat can wait in an input buffer until the block starts the field
    now.enable = f.settings.enable;
    t.accept_time = $realtime;
    if (!t.crossing && !same_settings(now, f.settings))
      fail($sformatf("scenario: field %0d planned with %s, registers hold %s", f.id,
                     settings_text(f.settings), settings_text(now)));
    if (!t.late_write && $realtime - last_write_time < SETTLE_NS)
      fail($sformatf("scenario: field %0d starts %0.1f ns after a write", f.id, $realtime - last_write_time));
    enabled = !after_video_reset && previous_format == f.settings.format && f.prv_parity != f.parity;
    if (f.prv_parity == f.parity) status_expected |= (1 << STATUS_PARITY);
    after_video_reset = 0;
    previous_format = f.settings.format;
    f.predict(enabled);
    if (f.fault != "") fail({"model: ", f.fault});
    flagged_expected += f.flagged;
    t.started = 1;
    for (int row = 0; row < 2 * f.lines; row++) begin
      for (int x = 0; x < f.width; x++) begin
        expect_t e;
        e.beat = f.expected[row * f.width + x];
        e.field = f.id;
        e.row = row;
        e.x = x;
        expected_queue.push_back(e);
      end
    end
  endfunction

  // video domain: handshakes and checks on the rising edge

  function automatic void accept(int stream);
    item_t item;
    field_track t;
    if (stream == 0) item = cur_source.pop_front();
    else if (stream == 1) item = prv_source.pop_front();
    else item = vec_source.pop_front();
    wait_set[stream] = 0;
    last_activity = vcycle;
    if (enable_watch && enable_watch_ended)
      fail($sformatf("stream %0d took a beat while CONTROL.enable is low and no field runs", stream));
    if (item.field < 0) return;
    t = tracks[item.field];
    if (stream == 0) begin
      t.cur_time[item.beat] = vcycle;
      t.cur_accepted++;
      if (item.beat == 0 && !t.skipped) field_start(t);
    end else if (stream == 1) begin
      t.prv_time[item.beat] = vcycle;
      t.prv_accepted++;
    end else begin
      t.vec_time[item.beat] = vcycle;
      t.vec_accepted++;
    end
  endfunction

  function automatic int latest(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic void take_output();
    expect_t e;
    field_track t;
    cup_field f;
    int base;
    int block;
    int release_pair;
    int site_input;
    int release_input;
    int line;
    last_activity = vcycle;
    if (expected_queue.size() == 0) begin
      fail($sformatf("output %h (tuser %b tlast %b) with nothing expected", out_tdata, out_tuser, out_tlast));
      return;
    end
    e = expected_queue.pop_front();
    checked_outputs++;
    t = tracks[e.field];
    f = t.field;
    if (out_tdata !== e.beat.data || out_tuser !== e.beat.user || out_tlast !== e.beat.last)
      fail($sformatf("field %0d row %0d pair %0d: got %h/%b/%b, expected %h/%b/%b", e.field, e.row, e.x,
                     out_tdata, out_tuser, out_tlast, e.beat.data, e.beat.user, e.beat.last));

    // last inputs of the site
    base = (3 + e.row) * f.width;
    block = e.x / BLOCK_PAIRS;
    site_input = latest(t.cur_time[base + e.x], t.cur_time[base + ((e.x + 1 < f.width) ? e.x + 1 : e.x)]);
    site_input = latest(site_input, t.vec_time[e.row * f.blocks + block]);
    if (!is_own_row(f.parity, e.row))
      site_input = latest(site_input, t.cur_time[base + block * BLOCK_PAIRS + BLOCK_PAIRS - 1]);
    release_pair = latest(e.x + 1, block * BLOCK_PAIRS + BLOCK_PAIRS - 1);
    if (release_pair > f.width - 1) release_pair = f.width - 1;
    release_input = latest(t.cur_time[base + release_pair], t.vec_time[e.row * f.blocks + release_pair / BLOCK_PAIRS]);
    line = t.prv_row_line[e.row];
    if (f.comp_enabled && line >= 0) release_input = latest(release_input, t.prv_time[line * f.width + release_pair]);

    if (vcycle - site_input > latency_figure) latency_figure = vcycle - site_input;
    if (exact_latency && vcycle - t.cur_time[base + e.x] != LATENCY)
      fail($sformatf("field %0d row %0d pair %0d left %0d clocks after its cur beat, not %0d", e.field, e.row,
                     e.x, vcycle - t.cur_time[base + e.x], LATENCY));
    if (check_latency && last_stall_cycle < release_input - 3) begin
      if (vcycle - release_input > latency_release_worst) latency_release_worst = vcycle - release_input;
      if (vcycle - release_input > LATENCY_LIMIT)
        fail($sformatf("field %0d row %0d pair %0d left %0d clocks after its last input", e.field, e.row, e.x,
                       vcycle - release_input));
    end

    // row timing
    if (e.x == 0) t.row_first[e.row] = vcycle;
    else if (expect_gapless && vcycle != previous_out_cycle + 1)
      fail($sformatf("field %0d row %0d has a gap before pair %0d", e.field, e.row, e.x));
    if (e.x == f.width - 1) t.row_last[e.row] = vcycle;
    previous_out_cycle = vcycle;

    if (e.row == 2 * f.lines - 1 && e.x == f.width - 1) begin
      t.done = 1;
      fields_expected++;
    end
  endfunction

  function automatic bit known_video_outputs();
    return !$isunknown({cur_tready, prv_tready, vec_tready, out_tvalid});
  endfunction

  always @(posedge clk_video) begin
    vcycle++;

    if (video_checks) begin
      if (!known_video_outputs()) fail("a ready or out_tvalid is unknown");
      if (!rst_video_n && $realtime > video_reset_time + 0.01) begin
        if (cur_tready || prv_tready || vec_tready || out_tvalid)
          fail($sformatf("ready cur %b prv %b vec %b or out_tvalid %b is high while rst_video_n is asserted",
                         cur_tready, prv_tready, vec_tready, out_tvalid));
      end else if (release_phase != 0) begin
        if (cur_tready || prv_tready || vec_tready)
          fail($sformatf("ready cur %b prv %b vec %b rose before the settings could have come back (step %0d.%0d)",
                         cur_tready, prv_tready, vec_tready, release_phase, release_count));
      end
      if (out_low_run >= 3 && (cur_tready || prv_tready || vec_tready))
        fail($sformatf("ready cur %b prv %b vec %b is high although out_tready has been low for three clocks",
                       cur_tready, prv_tready, vec_tready));
      if (previous_out_held && rst_video_n) begin
        if (out_tvalid !== 1'b1 || {out_tdata, out_tuser, out_tlast} !== previous_out_beat)
          fail("out_tvalid fell or the output beat changed while out_tready was low");
      end
    end

    if (cur_tvalid && cur_tready === 1'b1) accept(0);
    if (prv_tvalid && prv_tready === 1'b1) accept(1);
    if (vec_tvalid && vec_tready === 1'b1) accept(2);
    if (out_tvalid === 1'b1 && out_tready) take_output();

    if (enable_watch && !enable_watch_ended && enable_track.inputs_done()) enable_watch_ended = 1;

    previous_out_held = (out_tvalid === 1'b1) && !out_tready && rst_video_n;
    previous_out_beat = {out_tdata, out_tuser, out_tlast};
    if (!out_tready) begin
      out_low_run++;
      last_stall_cycle = vcycle;
    end else begin
      out_low_run = 0;
    end

    if (release_phase == 1 || release_phase == 3) begin
      release_count++;
      if (release_count >= 2) begin
        release_phase = (release_phase == 1) ? 2 : 0;
        release_count = 0;
      end
    end

    if (!finishing && vcycle - last_activity > 60000) begin
      fail("no handshake, output or register access for 60000 clocks");
      finish_run();
    end
  end

  always @(negedge rst_video_n) begin
    video_reset_time = $realtime;
    expected_queue.delete();
    foreach (tracks[i]) begin
      if (tracks[i].started && !tracks[i].done) tracks[i].cut = 1;
    end
    after_video_reset = 1;
    status_expected = 0;
    flagged_expected = 0;
    fields_expected = 0;
    release_phase = 0;
    previous_out_held = 0;
    pending_alignment = 1;
    try_alignment();
    #0.05;
    if (video_checks && (cur_tready !== 1'b0 || prv_tready !== 1'b0 || vec_tready !== 1'b0 || out_tvalid !== 1'b0))
      fail("a ready or out_tvalid did not fall at once with rst_video_n");
  end

  always @(posedge rst_video_n) begin
    release_phase = 1;
    release_count = 0;
  end

  // video domain: drive on the falling edge

  function automatic int next_gap(int stream);
    if (gap_percent[stream] > 0 && rng_gap.chance(gap_percent[stream])) return rng_gap.range(1, gap_longest[stream]);
    return 0;
  endfunction

  function automatic bit head_open(int stream);
    item_t item;
    int size;
    size = (stream == 0) ? cur_source.size() : (stream == 1) ? prv_source.size() : vec_source.size();
    if (size == 0) return 0;
    item = source_item(stream, 0);
    if (item.gated && !tracks[item.field].gate) return 0;
    if (!wait_set[stream]) begin
      wait_left[stream] = item.pause + next_gap(stream);
      wait_set[stream] = 1;
    end
    if (wait_left[stream] > 0) begin
      wait_left[stream]--;
      return 0;
    end
    return 1;
  endfunction

  always @(negedge clk_video) begin
    item_t item;
    if (!(cur_tvalid && cur_source.size() > 0 && cur_source[0].serial == shown_serial[0])) begin
      if (head_open(0)) begin
        item = cur_source[0];
        cur_tdata <= item.data;
        cur_tuser <= item.user;
        cur_tlast <= item.last;
        cur_tvalid <= 1;
        shown_serial[0] = item.serial;
      end else begin
        cur_tvalid <= 0;
        shown_serial[0] = -1;
      end
    end
    if (!(prv_tvalid && prv_source.size() > 0 && prv_source[0].serial == shown_serial[1])) begin
      if (head_open(1)) begin
        item = prv_source[0];
        prv_tdata <= item.data[19:0];
        prv_tuser <= item.user;
        prv_tlast <= item.last;
        prv_tvalid <= 1;
        shown_serial[1] = item.serial;
      end else begin
        prv_tvalid <= 0;
        shown_serial[1] = -1;
      end
    end
    if (!(vec_tvalid && vec_source.size() > 0 && vec_source[0].serial == shown_serial[2])) begin
      if (head_open(2)) begin
        item = vec_source[0];
        vec_tdata <= item.data[15:0];
        vec_tuser <= item.user[2:0];
        vec_tlast <= item.last;
        vec_tvalid <= 1;
        shown_serial[2] = item.serial;
      end else begin
        vec_tvalid <= 0;
        shown_serial[2] = -1;
      end
    end

    if (stall_left > 0) begin
      stall_left--;
      out_tready <= 0;
    end else if (stall_percent > 0 && rng_gap.chance(stall_percent)) begin
      stall_left = rng_gap.range(1, stall_longest) - 1;
      out_tready <= 0;
    end else begin
      out_tready <= 1;
    end
  end

  // register domain

  function automatic logic [31:0] read_value(int index, output bit known);
    known = 1;
    case (index)
      0: return reg_file[0];
      1: return reg_file[1];
      2: return reg_file[2];
      3: return reg_file[3];
      STATUS_INDEX: begin
        known = status_mask[0];
        return status_expected;
      end
      FLAGGED_INDEX: begin
        known = status_mask[1];
        return flagged_expected;
      end
      FIELDS_INDEX: begin
        known = status_mask[2];
        return fields_expected;
      end
      7: return IDENTITY;
      default: return 32'd0;
    endcase
  endfunction

  function automatic void reset_register_file();
    reg_file[0] = RESET_CONTROL;
    reg_file[1] = RESET_GEOMETRY;
    reg_file[2] = RESET_THRESHOLD;
    reg_file[3] = RESET_BLEND;
  endfunction

  function automatic void sample_request();
    int index;
    index = int'(reg_addr[7:2]);
    sampled_read = !reg_we;
    read_known = 0;
    if (reg_we) begin
      case (index)
        0: begin
          reg_file[0] = reg_wdata & 32'h0000_0003;
          if (reg_wdata[8]) begin
            status_expected = 0;
            flagged_expected = 0;
            fields_expected = 0;
          end
          last_write_time = $realtime;
        end
        1: begin
          reg_file[1] = reg_wdata & 32'h03FF_03FF;
          last_write_time = $realtime;
        end
        2: begin
          reg_file[2] = reg_wdata & 32'h0000_FFFF;
          last_write_time = $realtime;
        end
        3: begin
          reg_file[3] = reg_wdata & 32'h0000_FF07;
          last_write_time = $realtime;
        end
        default: ;
      endcase
    end else begin
      read_expected = read_value(index, read_known);
    end
  endfunction

  always @(posedge clk_reg) begin
    if (reg_checks) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (reg_ack !== ack_expected)
        fail($sformatf("reg_ack is %b, expected %b", reg_ack, ack_expected));
      if (reg_ack === 1'b0 && reg_rdata !== 32'd0) fail($sformatf("reg_rdata is %h without reg_ack", reg_rdata));
      if (reg_ack === 1'b1 && ack_expected && sampled_read && read_known) begin
        if (reg_rdata !== read_expected)
          fail($sformatf("read of %h gave %h, expected %h", sampled_address, reg_rdata, read_expected));
      end
    end
    if (reg_busy && reg_ack === 1'b1 && !reg_seen_ack) begin
      reg_seen_ack = 1;
      reg_results.push_back(reg_rdata);
      reg_done++;
      checked_accesses++;
      last_activity = vcycle;
    end

    if (!rst_reg_n) begin
      reg_sync1 = 0;
      reg_sync2 = 0;
      ack_expected = 0;
    end else begin
      bit up;
      up = reg_sync2;
      reg_sync2 = reg_sync1;
      reg_sync1 = 1;
      if (up && reg_req === 1'b1 && !ack_expected) begin
        ack_expected = 1;
        sampled_address = reg_addr;
        sample_request();
      end else begin
        ack_expected = 0;
      end
    end

    if (release_phase == 2) begin
      release_count++;
      if (release_count >= 2) begin
        release_phase = 3;
        release_count = 0;
      end
    end
  end

  always @(negedge rst_reg_n) begin
    reg_sync1 = 0;
    reg_sync2 = 0;
    ack_expected = 0;
    reset_register_file();
    last_write_time = $realtime;
    #0.05;
    if (reg_checks && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
      fail("reg_ack or reg_rdata did not fall at once with rst_reg_n");
  end

  always @(negedge clk_reg) begin
    if (reg_busy && reg_seen_ack) begin
      reg_busy = 0;
      reg_seen_ack = 0;
    end
    if (!reg_busy && !port_driven && reg_requests.size() > 0) begin
      request_t r;
      r = reg_requests.pop_front();
      reg_req <= 1;
      reg_we <= r.write;
      reg_addr <= r.address;
      reg_wdata <= r.data;
      reg_busy = 1;
    end else if (!reg_busy && !port_driven) begin
      reg_req <= 0;
      reg_we <= rng_reg.next() & 1;
      reg_addr <= rng_reg.next();
      reg_wdata <= rng_reg.next();
    end
  end

  function automatic int post_request(bit write, logic [7:0] address, logic [31:0] data);
    request_t r;
    r.write = write;
    r.address = address;
    r.data = data;
    reg_requests.push_back(r);
    reg_posted++;
    return reg_posted - 1;
  endfunction

  task automatic wait_request(int ticket);
    while (reg_done <= ticket) @(posedge clk_reg);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    wait_request(post_request(1, address, data));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    int ticket;
    ticket = post_request(0, address, 0);
    wait_request(ticket);
    data = reg_results[ticket];
  endtask

  task automatic apply_settings(settings_t s);
    logic [31:0] value;
    value = encode_control(s);
    if (reg_file[0] !== value) reg_write(ADDR_CONTROL, value);
    value = encode_geometry(s);
    if (reg_file[1] !== value) reg_write(ADDR_GEOMETRY, value);
    value = encode_threshold(s);
    if (reg_file[2] !== value) reg_write(ADDR_THRESHOLD, value);
    value = encode_blend(s);
    if (reg_file[3] !== value) reg_write(ADDR_BLEND, value);
  endtask

  // frame-store bus

  always @(negedge clk_fab) begin
    fsw_in <= {rng_fab.next(), rng_fab.next(), rng_fab.next(), rng_fab.next(), rng_fab.next(), rng_fab.next(),
               rng_fab.next(), rng_fab.next()};
  end

  always @(posedge clk_fab) begin
    if (fab_checks) begin
      if (fsw_out !== bus_stage2) fail($sformatf("fsw_out is %h, expected %h", fsw_out, bus_stage2));
      checked_bus++;
    end
    if (!rst_fab_n) begin
      bus_sync1 = 0;
      bus_sync2 = 0;
      bus_stage1 = '0;
      bus_stage2 = '0;
    end else begin
      if (bus_sync2) begin
        bus_stage2 = bus_stage1;
        bus_stage1 = fsw_in;
      end
      bus_sync2 = bus_sync1;
      bus_sync1 = 1;
    end
  end

  always @(negedge rst_fab_n) begin
    bus_sync1 = 0;
    bus_sync2 = 0;
    bus_stage1 = '0;
    bus_stage2 = '0;
    #0.05;
    if (fab_checks && fsw_out !== '0) fail("fsw_out did not clear at once with rst_fab_n");
  end

  // resets

  // keep a reset edge off every clock edge, so that no domain sees both at once
  function automatic bit near_edge();
    for (int clock = 0; clock < 3; clock++) begin
      if (phase_of(clock, $realtime) < 0.3 || phase_of(clock, $realtime) > rise_period[clock] - 0.3) return 1;
    end
    return 0;
  endfunction

  task automatic off_edge();
    while (near_edge()) #0.2;
  endtask

  task automatic video_reset(real length);
    off_edge();
    rst_video_n = 0;
    #(safe_length(length, 0));
    rst_video_n = 1;
  endtask

  task automatic register_reset(real length);
    off_edge();
    rst_reg_n = 0;
    #(safe_length(length, 1));
    rst_reg_n = 1;
  endtask

  task automatic bus_reset(real length);
    off_edge();
    rst_fab_n = 0;
    #(safe_length(length, 2));
    rst_fab_n = 1;
  endtask

  // scenario steps

  task automatic clocks(int count);
    repeat (count) @(posedge clk_video);
  endtask

  task automatic wait_started(field_track t);
    while (!t.started && !t.skipped) @(posedge clk_video);
  endtask

  task automatic wait_done(field_track t);
    while (!t.finished()) @(posedge clk_video);
  endtask

  // The block may hold a field start until the previous field has drained, so
  // only the first pair out proves that the field runs on its settings.
  task automatic wait_committed(field_track t);
    while (t.row_first[0] < 0 && !t.finished()) @(posedge clk_video);
  endtask

  task automatic wait_cur_beat(field_track t, int beat);
    while (t.cur_accepted <= beat && !t.finished()) @(posedge clk_video);
  endtask

  task automatic settle();
    #(SETTLE_NS);
  endtask

  task automatic open_gate(field_track t);
    @(negedge clk_video);
    t.gate = 1;
  endtask

  task automatic wait_idle();
    while (expected_queue.size() != 0) @(posedge clk_video);
    foreach (tracks[i]) wait_done(tracks[i]);
  endtask

  // status read back once both sides are quiet
  task automatic check_status(string where);
    logic [31:0] value;
    wait_idle();
    repeat (40) @(posedge clk_reg);
    status_mask = 3'b111;
    reg_read(ADDR_STATUS, value);
    reg_read(ADDR_FLAGGED, value);
    reg_read(ADDR_FIELDS, value);
    status_mask = 0;
    $display("status at %s: STATUS %0h FLAGGED %0d FIELDS %0d", where, status_expected, flagged_expected,
             fields_expected);
  endtask

  task automatic set_gaps(int percent, int longest);
    for (int s = 0; s < 3; s++) begin
      gap_percent[s] = percent;
      gap_longest[s] = longest;
    end
  endtask

  task automatic set_stalls(int percent, int longest);
    stall_percent = percent;
    stall_longest = longest;
  endtask

  function automatic void limit_vectors(field_track t, int span);
    foreach (t.field.mv_x[i]) t.field.mv_x[i] = rng.range(-span, span);
    t.field.build_streams();
  endfunction

  task automatic start_up();
    rst_video_n = 1;
    rst_reg_n = 1;
    rst_fab_n = 1;
    #0.5;
    rst_video_n = 0;
    rst_reg_n = 0;
    rst_fab_n = 0;
    #30;
    video_checks = 1;
    reg_checks = 1;
    fab_checks = 1;
    #30.3;
    rst_fab_n = 1;
    #154.2;
    rst_reg_n = 1;
    #9.3;
    rst_video_n = 1;
    repeat (4) @(posedge clk_reg);
  endtask

  // runs

  task automatic run_workload();
    settings_t s;
    field_track top;
    field_track bottom;
    int pairs;
    int row_clocks;
    int starts;
    int start_span;
    s = make_settings(FORMAT_422, 960, 8, 256, 3, 64);
    apply_settings(s);
    settle();
    expect_gapless = 1;
    exact_latency = 1;
    check_latency = 1;
    top = make_field(0, s, 90);
    bottom = make_field(1, s, 90);
    limit_vectors(top, 96);
    limit_vectors(bottom, 96);
    queue_field(top, 1);
    queue_field(bottom, 1);
    wait_done(bottom);
    check_status("workload");

    pairs = 0;
    row_clocks = 0;
    starts = 0;
    start_span = 0;
    foreach (tracks[i]) begin
      field_track t;
      t = tracks[i];
      for (int row = 0; row < 2 * t.field.lines; row++) begin
        pairs += t.field.width;
        row_clocks += t.row_last[row] - t.row_first[row] + 1;
        if (row > 0) begin
          starts++;
          start_span += t.row_first[row] - t.row_first[row - 1];
        end
      end
    end
    $display("FIGURE pairs_per_kclk %0.1f", 1000.0 * pairs / row_clocks);
    $display("FIGURE line_clocks %0.1f", real'(start_span) / starts);
    $display("FIGURE latency_clocks %0d", latency_figure);
  endtask

  // vertical impulse: with zero weight each output shows 4 * coefficient
  function automatic void check_coefficients(field_track t);
    cup_field f;
    int impulse_line;
    f = t.field;
    impulse_line = 3;
    for (int row = 0; row < 2 * f.lines; row++) begin
      int base;
      int phase;
      int hits;
      int hit_tap;
      base = tap_base(f.settings.format, f.parity, row);
      phase = row_phase(f.settings.format, f.parity, row);
      hits = 0;
      hit_tap = 0;
      for (int tap = 0; tap < 4; tap++) begin
        if (clamp(base - 1 + tap, 0, f.chroma_count - 1) == impulse_line) begin
          hits++;
          hit_tap = tap;
        end
      end
      for (int x = 0; x < f.width; x++) begin
        int cb;
        int cr;
        int want_cb;
        int want_cr;
        cb = int'(f.expected[row * f.width + x].data[11:0]);
        cr = int'(f.expected[row * f.width + x].data[23:12]);
        want_cb = 4 * 256 + ((hits == 1) ? 4 * coefficient(phase, hit_tap) : 0);
        want_cr = 4 * 512 - ((hits == 1) ? 4 * coefficient(phase, hit_tap) : 0);
        if (hits <= 1 && (cb != want_cb || cr != want_cr))
          fail($sformatf("impulse row %0d phase %0d/8 tap %0d gives %0d/%0d, expected %0d/%0d", row, phase,
                         hit_tap, cb, cr, want_cb, want_cr));
      end
      if (hits == 1) coefficient_seen[f.parity][phase][hit_tap] = 1;
    end
  endfunction

  function automatic void impulse_content(field_track t);
    cup_field f;
    f = t.field;
    for (int line = 0; line < f.chroma_count; line++) begin
      for (int x = 0; x < f.width; x++) begin
        f.cur_cb[line * f.width + x] = (line == 3) ? 256 + 64 : 256;
        f.cur_cr[line * f.width + x] = (line == 3) ? 512 - 64 : 512;
      end
    end
    foreach (f.mv_y[i]) f.mv_y[i] = (i % 2 == 0) ? 9 : -9;
    f.build_streams();
  endfunction

  task automatic run_format420();
    settings_t s;
    field_track fields [6];
    s = make_settings(FORMAT_420, 32, 16, 300, 2, 90);
    apply_settings(s);
    settle();
    expect_gapless = 1;
    exact_latency = 1;
    check_latency = 1;
    for (int p = 0; p < 2; p++)
      for (int q = 0; q < 8; q++)
        for (int tap = 0; tap < 4; tap++) coefficient_seen[p][q][tap] = 0;
    for (int i = 0; i < 6; i++) begin
      fields[i] = make_field(i % 2, s, 85);
      if (i < 2) impulse_content(fields[i]);
      queue_field(fields[i], 1);
    end
    for (int i = 0; i < 2; i++) begin
      wait_started(fields[i]);
      check_coefficients(fields[i]);
    end
    for (int p = 0; p < 2; p++)
      for (int q = 1; q < 8; q += 2)
        for (int tap = 0; tap < 4; tap++)
          if (!coefficient_seen[p][q][tap]) fail($sformatf("parity %0d phase %0d/8 tap %0d was never shown", p, q, tap));
    wait_done(fields[5]);
    check_status("format420");
  endtask

  // colour edge moving six pairs a field, combed by an upstream progressive upsampler
  function automatic void edge_content(field_track t, int time_index);
    cup_field f;
    f = t.field;
    for (int line = 0; line < f.chroma_count; line++) begin
      int boundary;
      boundary = 12 + 6 * time_index + ((line % 2 == 1) ? 5 : 0);
      for (int x = 0; x < f.width; x++) begin
        f.cur_cb[line * f.width + x] = (x < boundary) ? 220 + rng.range(0, 6) : 760 + rng.range(0, 6);
        f.cur_cr[line * f.width + x] = (x < boundary) ? 800 + rng.range(0, 6) : 300 + rng.range(0, 6);
      end
    end
    for (int line = 0; line < f.prv_count; line++) begin
      int boundary;
      boundary = 12 + 6 * (time_index - 1) + ((line % 2 == 1) ? 5 : 0);
      for (int x = 0; x < f.width; x++) begin
        f.prv_cb[line * f.width + x] = (x < boundary) ? 220 + rng.range(0, 6) : 760 + rng.range(0, 6);
        f.prv_cr[line * f.width + x] = (x < boundary) ? 800 + rng.range(0, 6) : 300 + rng.range(0, 6);
      end
    end
    foreach (f.mv_x[i]) f.mv_x[i] = rng.chance(70) ? -48 : rng.range(-80, 16);
    foreach (f.mv_y[i]) f.mv_y[i] = rng.chance(80) ? 0 : rng.range(-4, 4);
    foreach (f.motion[i]) f.motion[i] = rng.range(0, 80);
    f.build_streams();
  endfunction

  task automatic run_combed();
    settings_t s;
    field_track fields [5];
    int flagged;
    int valid;
    s = make_settings(FORMAT_422, 64, 12, 120, 2, 40);
    apply_settings(s);
    settle();
    expect_gapless = 1;
    exact_latency = 1;
    check_latency = 1;
    for (int i = 0; i < 5; i++) begin
      fields[i] = make_field(i % 2, s, 100);
      edge_content(fields[i], i);
      queue_field(fields[i], 1);
    end
    wait_done(fields[4]);
    flagged = 0;
    valid = 0;
    foreach (fields[i]) begin
      flagged += fields[i].field.flagged;
      valid += fields[i].field.valid_blocks;
    end
    $display("combed: %0d of %0d blocks flagged", flagged, valid);
    if (flagged == 0 || flagged == valid) fail("scenario: the edge flags no block or every block");
    check_status("combed");
  endtask

  task automatic run_stalls();
    settings_t s;
    field_track t;
    int row;
    check_latency = 1;
    for (int i = 0; i < 6; i++) begin
      s = make_settings((i < 3) ? FORMAT_422 : FORMAT_420, 48, 8, 200, 3, 50);
      if (i == 3) begin
        wait_idle();
        apply_settings(s);
        settle();
      end else if (i == 0) begin
        apply_settings(s);
        settle();
      end
      t = make_field(i % 2, s, 80);
      // cur pauses for 20 clocks inside a detector block of a missing row
      row = 2 + (1 - t.field.parity);
      queue_field(t, 0);
      set_pause(t, (3 + row) * 48 + 8 + 4, 20);
      set_pause(t, (3 + row + 2) * 48 + 40 + 6, 20);
      case (i % 3)
        0: begin
          set_gaps(20, 3);
          set_stalls(0, 1);
        end
        1: begin
          set_gaps(0, 1);
          set_stalls(15, 1);
        end
        default: begin
          set_gaps(10, 4);
          set_stalls(3, 30);
        end
      endcase
      open_gate(t);
      // the last rows run with out_tready high, so the tail must leave on its own
      wait_cur_beat(t, (3 + 2 * t.field.lines - 2) * 48);
      set_stalls(0, 1);
      wait_done(t);
    end
    set_gaps(0, 1);
    check_status("stalls");
  endtask

  task automatic run_reach();
    settings_t s;
    field_track fields [6];
    int pattern_y [8] = '{0, 5, 2, -5, 31, -32, -4, 4};
    int pattern_x [8] = '{-512, 511, 3, -9, 0, 100, -100, 511};
    expect_gapless = 1;
    exact_latency = 1;
    check_latency = 1;
    for (int i = 0; i < 6; i++) begin
      s = make_settings((i < 4) ? FORMAT_422 : FORMAT_420, 64, 8, 400, 1, 16);
      if (i == 0) begin
        apply_settings(s);
        settle();
      end
      if (i == 4) begin
        wait_idle();
        apply_settings(s);
        settle();
      end
      fields[i] = make_field(i % 2, s, 100);
      foreach (fields[i].field.mv_y[k]) begin
        int row;
        int block;
        row = k / fields[i].field.blocks;
        block = k % fields[i].field.blocks;
        fields[i].field.mv_y[k] = pattern_y[(block + row) % 8];
        fields[i].field.mv_x[k] = pattern_x[(block + 3 * row) % 8];
      end
      foreach (fields[i].field.motion[k]) fields[i].field.motion[k] = rng.range(0, 20);
      fields[i].field.build_streams();
      queue_field(fields[i], 1);
    end
    wait_done(fields[5]);
    check_status("reach");
  endtask

  task automatic run_format_switch();
    settings_t s;
    field_track t;
    int formats [7] = '{FORMAT_422, FORMAT_422, FORMAT_420, FORMAT_420, FORMAT_422, FORMAT_422, FORMAT_420};
    expect_gapless = 1;
    exact_latency = 1;
    check_latency = 1;
    s = make_settings(FORMAT_422, 40, 8, 150, 2, 70);
    apply_settings(s);
    settle();
    t = make_field(0, s, 85);
    queue_field(t, 1);
    for (int i = 1; i < 7; i++) begin
      field_track next;
      s.format = formats[i];
      next = make_field(i % 2, s, 85);
      queue_field(next, 0);
      wait_committed(t);
      apply_settings(s);
      settle();
      open_gate(next);
      if (next.field.prv_format != s.format)
        $display("field %0d: 4:2:%0d after 4:2:%0d, prv carries %0d lines", i, s.format ? 0 : 2,
                 next.field.prv_format ? 0 : 2, next.field.prv.size() / s.width);
      t = next;
    end
    wait_done(t);
    foreach (tracks[i]) begin
      if (tracks[i].field.comp_enabled == (i == 0 || formats[i] != formats[i - 1]))
        fail($sformatf("scenario: field %0d has the compensated candidate %s", i,
                       tracks[i].field.comp_enabled ? "on" : "off"));
    end
    check_status("format_switch");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    settings_t s;
    settings_t next;
    field_track f0;
    field_track f1;
    field_track f2;
    field_track f3;
    field_track f4;
    int tickets [$];

    // reset values, identity, unmapped and aliased addresses
    status_mask = 3'b111;
    for (int index = 0; index < 8; index++) reg_read(8'(index * 4), value);
    reg_read(8'h20, value);
    reg_read(8'h44, value);
    reg_read(8'hFC, value);
    reg_read(8'h07, value);
    reg_read(8'h1F, value);

    // every bit of every register, then RO and unmapped writes
    reg_write(ADDR_GEOMETRY, 32'hFFFF_FFFF);
    reg_read(ADDR_GEOMETRY, value);
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    reg_read(ADDR_THRESHOLD, value);
    reg_write(ADDR_BLEND, 32'hFFFF_FFFF);
    reg_read(ADDR_BLEND, value);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_read(ADDR_CONTROL, value);
    reg_write(ADDR_CONTROL, 32'h0000_0000);
    reg_read(ADDR_CONTROL, value);
    reg_write(ADDR_GEOMETRY, 32'h0000_0000);
    reg_read(ADDR_GEOMETRY, value);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_FLAGGED, 32'hFFFF_FFFF);
    reg_write(ADDR_FIELDS, 32'hFFFF_FFFF);
    reg_write(ADDR_IDENTITY, 32'h0000_0000);
    reg_write(8'h20, 32'hFFFF_FFFF);
    reg_write(8'hFC, 32'hFFFF_FFFF);
    reg_write(8'h0E, 32'h0000_1234);
    for (int index = 0; index < 9; index++) reg_read(8'(index * 4), value);

    // back to back
    s = make_settings(FORMAT_422, 32, 4, 300, 2, 100);
    tickets.push_back(post_request(1, ADDR_CONTROL, encode_control(s)));
    tickets.push_back(post_request(0, ADDR_CONTROL, 0));
    tickets.push_back(post_request(1, ADDR_GEOMETRY, encode_geometry(s)));
    tickets.push_back(post_request(1, ADDR_THRESHOLD, encode_threshold(s)));
    tickets.push_back(post_request(0, ADDR_GEOMETRY, 0));
    tickets.push_back(post_request(1, ADDR_BLEND, encode_blend(s)));
    tickets.push_back(post_request(0, ADDR_IDENTITY, 0));
    tickets.push_back(post_request(0, ADDR_BLEND, 0));
    tickets.push_back(post_request(0, ADDR_THRESHOLD, 0));
    wait_request(tickets[tickets.size() - 1]);
    status_mask = 0;
    settle();

    // settings of a running field stay until the next field start
    f0 = make_field(0, s, 90);
    f1 = make_field(1, s, 90);
    queue_field(f0, 1);
    queue_field(f1, 1);
    next = make_settings(FORMAT_422, 40, 6, 40, 0, 200);
    f2 = make_field(0, next, 90);
    queue_field(f2, 0);
    wait_cur_beat(f1, 5 * 32);
    apply_settings(next);
    if (!f1.inputs_done() && f1.cur_accepted < 9 * 32) $display("settings written inside field 1");
    else fail("scenario: the write did not land inside field 1");
    settle();
    open_gate(f2);

    // a write while the field's tail is still in the pipeline
    s = make_settings(FORMAT_422, 40, 6, 900, 5, 20);
    f3 = make_field(1, s, 90);
    queue_field(f3, 0);
    wait_cur_beat(f2, f2.field.cur.size() - 1);
    tickets.delete();
    tickets.push_back(post_request(1, ADDR_THRESHOLD, encode_threshold(s)));
    tickets.push_back(post_request(1, ADDR_BLEND, encode_blend(s)));
    wait_request(tickets[0]);
    if (f2.done) fail("scenario: field 2 had left before the write");
    wait_request(tickets[1]);
    settle();
    open_gate(f3);

    // enable low: no beat is taken once the field has ended, and nothing leaves
    f4 = make_field(0, s, 90);
    queue_field(f4, 1);
    f4.late_write = 1;
    wait_cur_beat(f3, 4 * 40);
    s.enable = 0;
    apply_settings(s);
    settle();
    enable_track = f3;
    enable_watch_ended = 0;
    enable_watch = 1;
    wait_done(f3);
    clocks(300);
    if (f4.started) fail("field 4 started while CONTROL.enable is low");
    enable_watch = 0;
    s.enable = 1;
    apply_settings(s);
    wait_done(f4);
    check_status("registers after five fields");

    // writes and reads while rst_video_n is held, with status from the last copy
    off_edge();
    rst_video_n = 0;
    #0.1;
    status_mask = 3'b111;
    status_expected = 0;
    fields_expected = 5;
    flagged_expected = f1.field.flagged + f2.field.flagged + f3.field.flagged + f4.field.flagged;
    repeat (3) @(posedge clk_reg);
    reg_read(ADDR_FIELDS, value);
    reg_read(ADDR_FLAGGED, value);
    s = make_settings(FORMAT_420, 24, 8, 60, 4, 150);
    reg_write(ADDR_GEOMETRY, encode_geometry(s));
    reg_write(ADDR_BLEND, encode_blend(s));
    reg_write(ADDR_CONTROL, encode_control(s));
    reg_read(ADDR_STATUS, value);
    reg_write(ADDR_THRESHOLD, encode_threshold(s));
    status_mask = 0;
    status_expected = 0;
    fields_expected = 0;
    flagged_expected = 0;
    #(safe_length(40.0, 0));
    rst_video_n = 1;
    settle();
    f0 = make_field(1, s, 90);
    f1 = make_field(0, s, 90);
    queue_field(f0, 1);
    queue_field(f1, 1);
    wait_done(f1);
    check_status("registers after the video reset");

    // clear
    reg_write(ADDR_CONTROL, encode_control(s) | 32'h100);
    reg_read(ADDR_CONTROL, value);
    check_status("registers after clear");

    run_crossing();
  endtask

  // one field planned from the crossing rule, started on accept_edge
  function automatic field_track crossing_field(settings_t old_settings, settings_t new_settings, real write_edge,
                                                real accept_edge);
    field_track t;
    bit takes;
    takes = field_takes_write(write_edge, rise_period[1], accept_edge, rise_period[0]);
    t = make_field(next_parity(), takes ? new_settings : old_settings, 90);
    t.late_write = 1;
    t.crossing = 1;
    return t;
  endfunction

  task automatic start_on(field_track t, real accept_edge);
    while ($realtime < accept_edge - rise_period[0] - 0.5) @(posedge clk_video);
    t.gate = 1;
  endtask

  // CONTROL writes whose transfer lands on each clock around a field start
  task automatic run_crossing();
    settings_t s;
    settings_t next;
    settings_t reset_values;
    field_track t;
    real write_edge;
    real pending_edge;
    real accept_edge;
    real release_time;
    int ticket;
    int taken;
    s = make_settings(FORMAT_422, 16, 4, 200, 2, 120);
    apply_settings(s);
    settle();
    t = make_field(next_parity(), s, 90);
    queue_field(t, 1);
    wait_done(t);

    // The write is posted just after a clk_reg edge, so that it is sampled on
    // the next one, and the field's first beats are released on the clock that
    // puts the pending change offset clocks before the field start.
    taken = 0;
    for (int offset = -3; offset < 5; offset++) begin
      next = s;
      next.format = 1 - s.format;
      @(posedge clk_reg);
      write_edge = $realtime + rise_period[1];
      pending_edge = pending_change(write_edge, rise_period[1], last_rise[0], rise_period[0]);
      accept_edge = pending_edge + (offset - START_EDGES) * rise_period[0];
      t = crossing_field(s, next, write_edge, accept_edge);
      queue_field(t, 0);
      ticket = post_request(1, ADDR_CONTROL, encode_control(next));
      start_on(t, accept_edge);
      wait_request(ticket);
      wait_done(t);
      if (last_write_time < write_edge - 0.01 || last_write_time > write_edge + 0.01)
        fail($sformatf("scenario: the CONTROL write was sampled at %0.3f ns, not %0.3f ns", last_write_time,
                       write_edge));
      if (t.accept_time < accept_edge - 0.01 || t.accept_time > accept_edge + 0.01)
        fail($sformatf("scenario: field %0d was accepted at %0.3f ns, not %0.3f ns", t.field.id, t.accept_time,
                       accept_edge));
      if (same_settings(t.field.settings, next)) taken++;
      $display("crossing: pending change %0d clocks before the start of field %0d, which runs on format %0d",
               offset, t.field.id, t.field.settings.format);

      // the next field starts after the transfer has settled
      t = make_field(next_parity(), next, 90);
      queue_field(t, 1);
      wait_done(t);
      s = next;
    end
    if (taken != 4) fail($sformatf("scenario: %0d of 8 swept fields ran on the new CONTROL, not 4", taken));

    // A field that starts inside a register reset runs on the settings sent
    // before it, and the one after on the reset values with the GEOMETRY
    // written after the reset. The second round comes three transfers after
    // the first round's reset, so the configuration request is high when its
    // reset pulls it low, and the video side takes the holding register again.
    for (int round = 0; round < 2; round++) begin
      reg_write(ADDR_CONTROL, encode_control(s));
      settle();
      t = make_field(next_parity(), s, 90);
      t.late_write = 1;
      t.crossing = 1;
      queue_field(t, 0);
      @(posedge clk_reg);
      #7.0;
      fork
        register_reset(300.0);
      join_none
      #150.0;
      release_time = $realtime + 150.0;
      t.gate = 1;
      wait_done(t);
      if (t.accept_time < 0.0 || t.accept_time > release_time - 100.0)
        fail($sformatf("scenario: field %0d did not start inside the register reset", t.field.id));
      reset_values = decode_settings(RESET_CONTROL, RESET_GEOMETRY, RESET_THRESHOLD, RESET_BLEND);
      reset_values.width = s.width;
      reset_values.lines = s.lines;
      reg_write(ADDR_GEOMETRY, encode_geometry(reset_values));
      settle();
      t = make_field(next_parity(), reset_values, 90);
      queue_field(t, 1);
      wait_done(t);
      s = reset_values;
    end

    // a lone video reset: the first fields after it run on the register file
    video_reset(100.0);
    settle();
    for (int i = 0; i < 2; i++) begin
      t = make_field(next_parity(), s, 90);
      queue_field(t, 1);
    end
    wait_done(t);
    check_status("after the crossing sweep");
  endtask

  task automatic mid_field_video_reset(field_track t, int beat, real length);
    wait_cur_beat(t, beat);
    #(video_period * 0.37);
    video_reset(length);
  endtask

  task automatic run_reset_video();
    settings_t s;
    field_track t [$];
    logic [31:0] value;
    int ticket;
    s = make_settings(FORMAT_422, 40, 6, 250, 2, 80);
    apply_settings(s);
    settle();
    for (int i = 0; i < 5; i++) begin
      t.push_back(make_field(i % 2, s, 85));
      queue_field(t[i], 1);
    end

    // mid-field of a top field, with a read of FIELDS while in reset
    wait_cur_beat(t[2], 7 * 40 + 13);
    #(video_period * 0.41);
    fork
      video_reset(180.0);
    join_none
    repeat (2) @(posedge clk_reg);
    status_mask = 3'b100;
    fields_expected = 2;
    reg_read(ADDR_FIELDS, value);
    status_mask = 0;
    fields_expected = 0;
    @(posedge rst_video_n);
    ticket = post_request(0, ADDR_CONTROL, 0);
    wait_done(t[4]);
    check_status("after a reset in a top field");

    // mid-field of a bottom field
    for (int i = 5; i < 8; i++) begin
      t.push_back(make_field(i % 2, s, 85));
      queue_field(t[i], 1);
    end
    mid_field_video_reset(t[5], 9 * 40 + 2, 120.0);
    wait_done(t[7]);

    // lead-in of a top field, with vec already at the field start
    for (int i = 8; i < 11; i++) begin
      t.push_back(make_field(i % 2, s, 85));
      queue_field(t[i], 1);
    end
    wait_cur_beat(t[8], 40 + 7);
    if (t[8].vec_accepted == 0) $display("vec had not reached field 8");
    video_reset(100.0);
    wait_done(t[10]);

    // lead-in of a bottom field
    for (int i = 11; i < 14; i++) begin
      t.push_back(make_field(i % 2, s, 85));
      queue_field(t[i], 1);
    end
    wait_cur_beat(t[11], 2 * 40 + 30);
    video_reset(100.0);
    wait_done(t[13]);
    check_status("after lead-in resets");

    // two writes, then a lone video reset: the values come back
    s = make_settings(FORMAT_422, 48, 8, 250, 1, 200);
    ticket = post_request(1, ADDR_GEOMETRY, encode_geometry(s));
    ticket = post_request(1, ADDR_BLEND, encode_blend(s));
    wait_request(ticket);
    video_reset(100.0);
    settle();
    for (int i = 14; i < 16; i++) begin
      t.push_back(make_field(i % 2, s, 85));
      queue_field(t[i], 1);
    end
    wait_done(t[15]);
    check_status("after writes and a reset");

    // a reset that ends as the field start is offered
    s = make_settings(FORMAT_422, 56, 4, 500, 3, 10);
    apply_settings(s);
    t.push_back(make_field(0, s, 85));
    t.push_back(make_field(1, s, 85));
    queue_field(t[16], 0);
    queue_field(t[17], 1);
    t[16].late_write = 1;
    off_edge();
    rst_video_n = 0;
    #(safe_length(100.0, 0));
    rst_video_n = 1;
    t[16].gate = 1;
    ticket = post_request(0, ADDR_THRESHOLD, 0);
    wait_done(t[17]);
    check_status("after a reset at a field start");
  endtask

  task automatic run_reset_other();
    settings_t s;
    settings_t reset_values;
    field_track t [$];
    logic [31:0] value;
    int ticket;
    int outputs_before;
    s = make_settings(FORMAT_422, 48, 6, 500, 2, 100);
    apply_settings(s);
    settle();
    check_latency = 1;
    for (int i = 0; i < 2; i++) begin
      t.push_back(make_field(i % 2, s, 85));
      queue_field(t[i], 1);
    end

    // register reset in mid-traffic: video runs on, and takes the reset values between fields
    reset_values = decode_settings(RESET_CONTROL, RESET_GEOMETRY, RESET_THRESHOLD, RESET_BLEND);
    reset_values.width = 48;
    reset_values.lines = 6;
    t.push_back(make_field(0, reset_values, 85));
    t.push_back(make_field(1, reset_values, 85));
    queue_field(t[2], 0);
    queue_field(t[3], 0);
    wait_cur_beat(t[1], 5 * 48 + 20);
    @(posedge clk_reg);
    #7.0;
    fork
      register_reset(100.0);
    join_none
    #60.0;
    ticket = post_request(0, ADDR_CONTROL, 0);
    @(posedge rst_reg_n);
    wait_request(ticket);
    reg_read(ADDR_THRESHOLD, value);
    reg_write(ADDR_GEOMETRY, encode_geometry(reset_values));
    settle();
    t[2].gate = 1;
    t[3].gate = 1;

    // bus reset in mid-traffic, then one at its minimum length
    wait_cur_beat(t[2], 6 * 48);
    outputs_before = checked_outputs;
    bus_reset(45.0);
    repeat (20) @(posedge clk_fab);
    @(posedge clk_fab);
    #1.3;
    bus_reset(30.0);
    wait_done(t[3]);
    if (checked_outputs == outputs_before) fail("scenario: no video traffic around the bus resets");
    check_status("after the register and bus resets");

    // access in the first cycle after a register reset, with no video running
    @(posedge clk_reg);
    #3.0;
    fork
      register_reset(100.0);
    join_none
    #20.0;
    ticket = post_request(1, ADDR_GEOMETRY, encode_geometry(reset_values));
    wait_request(ticket);
    repeat (40) @(posedge clk_reg);
    status_mask = 3'b111;
    for (int index = 0; index < 8; index++) reg_read(8'(index * 4), value);
    status_mask = 0;

    run_clear_reset();
    run_held_request();
  endtask

  // An acknowledged clear acts once, whatever register reset follows it. Each
  // step counts one field, writes CONTROL with clear, and starts a register
  // reset at an offset from the edge that gives reg_ack: from that edge to past
  // the video side's take of the transfer (about 20 to 50 ns). In the last
  // step the clear waits behind an earlier transfer still in flight. STATUS,
  // FLAGGED and FIELDS must then read the cleared values.
  task automatic run_clear_reset();
    settings_t s;
    field_track t;
    int ticket;
    real offsets [8] = '{0.0, 3.0, 8.0, 14.0, 22.0, 31.0, 43.0, 60.0};
    string where;
    s = make_settings(FORMAT_422, 16, 4, 300, 2, 100);
    apply_settings(s);
    settle();
    for (int step = 0; step < 9; step++) begin
      t = make_field(next_parity(), s, 85);
      queue_field(t, 1);
      wait_done(t);
      repeat (10) @(posedge clk_reg);
      if (fields_expected == 0) fail("scenario: no field counted before the clear");
      if (step == 8) void'(post_request(1, ADDR_THRESHOLD, encode_threshold(s) ^ 32'h1));
      ticket = post_request(1, ADDR_CONTROL, encode_control(s) | 32'h100);
      wait_request(ticket);
      if (fields_expected != 0) fail("scenario: the clear write was not sampled");
      #(offsets[step % 8]);
      register_reset(100.0);
      apply_settings(s);
      settle();
      where = $sformatf("clear, then a register reset %0.1f ns after reg_ack", offsets[step % 8]);
      if (step == 8) where = {where, ", behind a transfer"};
      check_status(where);
    end
  endtask

  // A request that meets the assertion of rst_reg_n is never sampled. Each
  // step presents a CONTROL write with clear just after a clk_reg edge,
  // asserts rst_reg_n half a period later and drops the request, still
  // unacknowledged, after one to four edges of the reset. The write reaches
  // neither the file nor the video side, so STATUS, FLAGGED and FIELDS keep
  // their values.
  // three fields counted on settings s, then the status read back
  task automatic count_fields(settings_t s, string where);
    field_track t;
    apply_settings(s);
    settle();
    for (int i = 0; i < 3; i++) begin
      t = make_field(next_parity(), s, 85);
      queue_field(t, 1);
    end
    check_status(where);
  endtask

  task automatic run_held_request();
    settings_t s;
    int fields_before;
    s = make_settings(FORMAT_422, 16, 4, 300, 2, 100);
    count_fields(s, "before the requests held into a register reset");
    fields_before = fields_expected;
    if (fields_before == 0) fail("scenario: no field counted before the held requests");

    for (int edges = 1; edges <= 4; edges++) begin
      for (int length = 100; length <= 120; length += 10) begin
        @(posedge clk_reg);
        #1.0;
        port_driven = 1;
        reg_req = 1;
        reg_we = 1;
        reg_addr = ADDR_CONTROL;
        reg_wdata = encode_control(s) | 32'h100;
        #(REG_PERIOD / 2.0 - 1.0);
        fork
          register_reset(real'(length));
        join_none
        repeat (edges) @(posedge clk_reg);
        #1.0;
        if (rst_reg_n) fail("scenario: the held request outlived the register reset");
        reg_req = 0;
        port_driven = 0;
        @(posedge rst_reg_n);
        if (fields_expected != fields_before) fail("scenario: the bench sampled a request inside a register reset");
        apply_settings(s);
        settle();
        check_status($sformatf("a clear held %0d edges into a %0d ns register reset", edges, length));
      end
    end
  endtask

  // one configuration transfer, hit by a reset at each offset
  task automatic run_reset_min();
    settings_t s;
    settings_t reset_values;
    field_track a;
    field_track b;
    real offset;
    int ticket;
    int widths [4] = '{16, 24, 8, 32};
    s = make_settings(FORMAT_422, 24, 4, 200, 2, 60);
    apply_settings(s);
    settle();
    reset_values = decode_settings(RESET_CONTROL, RESET_GEOMETRY, RESET_THRESHOLD, RESET_BLEND);

    // from a random point of traffic: each reset alone, then all together
    for (int which = 0; which < 4; which++) begin
      int stop;
      a = make_field(next_parity(), s, 85);
      queue_field(a, 1);
      stop = rng.range(0, a.field.cur.size() - 1);
      wait_cur_beat(a, stop);
      #(rng.range(0, 9000) / 1000.0);
      case (which)
        0: video_reset(100.0);
        1: register_reset(100.0);
        2: bus_reset(30.0);
        default: begin
          fork
            video_reset(100.0);
            register_reset(100.0);
            bus_reset(30.0);
          join
        end
      endcase
      if (which == 1 || which == 3) apply_settings(s);
      settle();
      b = make_field(next_parity(), s, 85);
      queue_field(b, 1);
      wait_done(b);
    end
    check_status("after the resets from traffic");

    // video reset swept across a transfer, the field after it on the value just written
    offset = 0.0;
    for (int step = 0; step < 18; step++) begin
      s.width = widths[step % 4];
      s.format = step % 2;
      s.lines = 4;
      a = make_field(next_parity(), s, 85);
      queue_field(a, 0);
      ticket = post_request(1, ADDR_GEOMETRY, encode_geometry(s));
      void'(post_request(1, ADDR_CONTROL, encode_control(s)));
      wait_request(ticket);
      #(offset);
      video_reset(100.0);
      a.late_write = 1;
      a.gate = 1;
      wait_done(a);
      offset += 7.3;
    end

    // register reset swept across a transfer, then a write after it
    offset = 0.0;
    for (int step = 0; step < 18; step++) begin
      settings_t after;
      s.width = widths[step % 4];
      ticket = post_request(1, ADDR_GEOMETRY, encode_geometry(s));
      wait_request(ticket);
      #(offset);
      register_reset(100.0);
      after = reset_values;
      after.width = widths[(step + 1) % 4];
      after.lines = 4;
      reg_write(ADDR_GEOMETRY, encode_geometry(after));
      settle();
      a = make_field(next_parity(), after, 85);
      queue_field(a, 1);
      wait_done(a);
      offset += 7.3;
    end

    // video reset that ends while a transfer is in flight
    offset = 0.0;
    for (int step = 0; step < 10; step++) begin
      s = make_settings(step % 2, widths[step % 4], 4, 100 + step, step % 8, 30 + step);
      off_edge();
      rst_video_n = 0;
      #(100.0 - offset);
      ticket = post_request(1, ADDR_GEOMETRY, encode_geometry(s));
      void'(post_request(1, ADDR_CONTROL, encode_control(s)));
      void'(post_request(1, ADDR_THRESHOLD, encode_threshold(s)));
      ticket = post_request(1, ADDR_BLEND, encode_blend(s));
      #(offset + 0.7);
      rst_video_n = 1;
      wait_request(ticket);
      settle();
      a = make_field(next_parity(), s, 85);
      b = make_field(next_parity(), s, 85);
      queue_field(a, 1);
      queue_field(b, 1);
      wait_done(b);
      offset += 9.7;
    end
    check_status("after the sweeps");
    run_reset_overlap();
  endtask

  // A register reset asserted just before the register side sees the video
  // domain up again after a video reset. The register side sees it up on the
  // first clk_reg edge after the assertion and copies the file on the second,
  // before the clocked reset returns the file to its reset values on the
  // third, so a transfer of the written values leaves inside the register
  // reset. The video side must take it whole: the readies rise while
  // rst_reg_n is still asserted, and the field offered then starts and runs
  // on the written settings. The reset values follow once the reset ends; the next
  // field runs on them, with the geometry written after the reset.
  task automatic run_reset_overlap();
    settings_t s;
    settings_t reset_values;
    field_track a;
    field_track b;
    field_track c;
    bit rose_inside;
    real asserted;
    real rose;
    s = make_settings(FORMAT_420, 16, 4, 700, 5, 40);
    apply_settings(s);
    settle();
    reset_values = decode_settings(RESET_CONTROL, RESET_GEOMETRY, RESET_THRESHOLD, RESET_BLEND);
    reset_values.width = 16;
    reset_values.lines = 4;

    for (int step = 0; step < 2; step++) begin
      a = make_field(next_parity(), s, 85);
      queue_field(a, 1);
      // step 0 cuts a field whose last beats are in, step 1 comes between
      // fields, so that the next field's first beats wait at the inputs
      if (step == 0) while (!a.inputs_done() && !a.finished()) @(posedge clk_video);
      else wait_done(a);
      video_reset(100.0);
      b = make_field(next_parity(), s, 85);
      b.crossing = 1;
      b.late_write = 1;
      queue_field(b, 1);

      // The up flag rises on the third clk_video edge after the release, and
      // the register side's synchroniser takes it on the next two clk_reg
      // edges. rst_reg_n is asserted half a clk_reg period after the first.
      repeat (3) @(posedge clk_video);
      @(posedge clk_reg);
      #(REG_PERIOD / 2.0);
      asserted = $realtime;
      rst_reg_n = 0;
      rose_inside = 0;
      while ($realtime < asserted + 100.0) begin
        @(posedge clk_video);
        if (!rose_inside && cur_tready === 1'b1 && prv_tready === 1'b1 && vec_tready === 1'b1) begin
          rose_inside = 1;
          rose = $realtime;
        end
      end
      off_edge();
      rst_reg_n = 1;
      if (!rose_inside) fail("scenario: the readies did not rise inside the register reset");
      if (!b.started || b.accept_time > asserted + 100.0)
        fail("scenario: the field offered in the register reset did not start inside it");

      c = make_field(next_parity(), reset_values, 85);
      queue_field(c, 0);
      $display("reset overlap %0d: fields %0d %0d %0d; rst_reg_n asserted at %0.3f ns, readies up %0.1f ns and field %0d taken %0.1f ns after it",
               step, a.field.id, b.field.id, c.field.id, asserted, rose - asserted, b.field.id, b.accept_time - asserted);
      reg_write(ADDR_GEOMETRY, encode_geometry(reset_values));
      settle();
      c.gate = 1;
      wait_done(b);
      wait_done(c);
      if (b.cut || b.skipped) fail("scenario: the field offered in the register reset did not run");
      apply_settings(s);
      settle();
    end
    check_status("after register resets that meet the first transfer after a video reset");
  endtask

  // The up flag's synchroniser resolves one clk_reg edge late after a video
  // reset, and a CONTROL write with clear is sampled on that edge, where the
  // first transfer after the reset leaves. With clk_reg stopped three fields
  // run on that transfer, and the clear acts on the take of the next one.
  task automatic run_late_up();
    settings_t s;
    field_track t;
    int ticket;
    real limit;
    s = make_settings(FORMAT_422, 16, 4, 300, 2, 100);
    apply_settings(s);
    settle();

    delay_up_rise = 1;
    up_delayed_edge = -1.0;
    video_reset(100.0);
    limit = $realtime + 40 * REG_PERIOD;
    while (up_delayed_edge < 0.0 && $realtime < limit) #1.0;
    if (up_delayed_edge < 0.0) begin
      fail("scenario: the up flag was not held low for one more clk_reg edge");
      delay_up_rise = 0;
      return;
    end
    ticket = post_request(1, ADDR_CONTROL, encode_control(s) | 32'h100);
    wait_request(ticket);
    if (last_write_time < up_delayed_edge - 0.01 || last_write_time > up_delayed_edge + 0.01)
      fail($sformatf("scenario: the clear was sampled at %0.3f ns, not on the late edge at %0.3f ns", last_write_time,
                     up_delayed_edge));

    // clk_reg stops between accesses
    reg_clock_stopped = 1;
    for (int i = 0; i < 3; i++) begin
      t = make_field(next_parity(), s, 85);
      t.late_write = 1;
      queue_field(t, 1);
    end
    wait_done(t);
    if (fields_expected != 3) fail("scenario: the three fields were not counted");
    reg_clock_stopped = 0;
    settle();

    // The bench clears its counts when it samples a clear, but this clear
    // travels with the second transfer, so the fields counted since are
    // cleared here.
    status_expected = 0;
    flagged_expected = 0;
    fields_expected = 0;
    check_status("a clear on the edge where the up flag resolves late");
  endtask

  // A register reset meets the edge where the holding register loads the
  // settings, with the request high so that the reset makes the video side
  // take the hold. A field that starts inside the reset runs on written
  // settings. The loads repeat the values in the file, so the settings before
  // and after them are the same and the field's settings do not depend on
  // which one the video side takes.
  task automatic run_hold_settings();
    settings_t next;
    field_track t;
    int ticket;
    real limit;
    real release_time;
    next = make_settings(FORMAT_422, 24, 4, 700, 5, 33);
    apply_settings(next);
    settle();
    t = make_field(next_parity(), next, 90);
    queue_field(t, 1);
    wait_done(t);

    // each rewrite of CONTROL sends one transfer, and the request is high
    // before one of two
    t = make_field(next_parity(), next, 90);
    t.late_write = 1;
    t.crossing = 1;
    queue_field(t, 0);
    reg_reset_on_load = 1;
    for (int attempt = 0; attempt < 2 && rst_reg_n; attempt++) begin
      ticket = post_request(1, ADDR_CONTROL, encode_control(next));
      limit = $realtime + SETTLE_NS;
      while (rst_reg_n && $realtime < limit) #1.0;
    end
    if (rst_reg_n) begin
      fail("scenario: no register reset met a settings load");
      reg_reset_on_load = 0;
      t.gate = 1;
      return;
    end
    release_time = $realtime + safe_length(300.0, 1);
    fork
      begin
        #(release_time - $realtime);
        rst_reg_n = 1;
      end
    join_none
    #150.0;
    t.gate = 1;
    limit = $realtime + 20.0 * t.field.cur.size() * video_period;
    while (!t.finished() && $realtime < limit) @(posedge clk_video);
    if (!t.finished()) begin
      fail($sformatf("field %0d, started inside the register reset, did not finish", t.field.id));
      finish_run();
    end
    if (t.accept_time < 0.0 || t.accept_time > release_time)
      fail($sformatf("scenario: field %0d did not start inside the register reset", t.field.id));
    wait_request(ticket);

    // after the reset, on the reset values with the written GEOMETRY
    next = decode_settings(RESET_CONTROL, RESET_GEOMETRY, RESET_THRESHOLD, RESET_BLEND);
    next.width = 24;
    next.lines = 4;
    apply_settings(next);
    settle();
    t = make_field(next_parity(), next, 90);
    queue_field(t, 1);
    wait_done(t);
    check_status("after a register reset on a settings load");
  endtask

  // A video reset meets the edge where the status hold loads, with the
  // request high so that the reset makes the register side take the hold.
  // STATUS, FLAGGED and FIELDS read inside the reset give the last copy made
  // before it.
  task automatic run_hold_status();
    settings_t s;
    field_track t;
    logic [31:0] value;
    int status_before;
    int flagged_before;
    int fields_before;
    real limit;
    s = make_settings(FORMAT_422, 16, 4, 60, 2, 100);
    count_fields(s, "before a video reset on a status load");
    status_before = status_expected;
    flagged_before = flagged_expected;
    fields_before = fields_expected;

    video_reset_on_load = 1;
    limit = $realtime + 40 * REG_PERIOD;
    while (rst_video_n && $realtime < limit) #1.0;
    if (rst_video_n) begin
      fail("scenario: no video reset met a status load");
      video_reset_on_load = 0;
      return;
    end
    #0.1;
    status_mask = 3'b111;
    status_expected = status_before;
    flagged_expected = flagged_before;
    fields_expected = fields_before;
    repeat (3) @(posedge clk_reg);
    reg_read(ADDR_FIELDS, value);
    reg_read(ADDR_FLAGGED, value);
    reg_read(ADDR_STATUS, value);
    status_mask = 0;
    status_expected = 0;
    flagged_expected = 0;
    fields_expected = 0;
    #(safe_length(40.0, 0));
    rst_video_n = 1;

    settle();
    t = make_field(next_parity(), s, 85);
    queue_field(t, 1);
    check_status("after a video reset on a status load");
  endtask

  function automatic int next_parity();
    parity_next = 1 - parity_next;
    return 1 - parity_next;
  endfunction

  task automatic run_malformed();
    settings_t s;
    field_track t [$];
    s = make_settings(FORMAT_422, 32, 4, 180, 2, 60);
    apply_settings(s);
    settle();
    for (int i = 0; i < 2; i++) begin
      t.push_back(make_field(i % 2, s, 85));
      queue_field(t[i], 1);
    end
    check_status("before the faults");

    // prv parity equal to the current parity
    t.push_back(make_field(0, s, 85));
    t[2].field.prv_parity = 0;
    t[2].field.build_streams();
    queue_field(t[2], 1);
    check_status("after the parity fault");

    // tlast early and missing, first inside a field
    t.push_back(make_field(1, s, 85));
    queue_field(t[3], 1);
    edit_beat(0, t[3], 5 * 32 + 29, -1, 1);
    edit_beat(1, t[3], 2 * 32 + 31, -1, 0);
    edit_beat(2, t[3], 7, 1, -1);
    status_expected |= (1 << STATUS_CUR_FRAMING) | (1 << STATUS_PRV_FRAMING) | (1 << STATUS_VEC_FRAMING);
    t.push_back(make_field(0, s, 85));
    queue_field(t[4], 1);
    edit_beat(2, t[4], 11, -1, 0);
    edit_beat(0, t[4], 100, 1, -1);
    edit_beat(1, t[4], 3 * 32 + 4, -1, 1);
    check_status("after the framing faults");

    // cur behind (d = 1), vec behind (d = 3), prv behind (d = 2), and beats with no first
    t.push_back(make_field(1, s, 85));
    queue_stray(0, t[5].field.number - 1, 1, 40, 1);
    queue_field(t[5], 1);
    t.push_back(make_field(0, s, 85));
    queue_stray(2, t[6].field.number - 1, 1, 3, 0);
    queue_field(t[6], 1);
    t.push_back(make_field(1, s, 85));
    queue_stray(1, t[7].field.number + 2, 1, 32, 0);
    queue_field(t[7], 1);
    t.push_back(make_field(0, s, 85));
    queue_stray(0, t[8].field.number, 0, 5, 0);
    queue_stray(1, t[8].field.number, 0, 3, 1);
    queue_stray(2, t[8].field.number, 0, 2, 0);
    queue_field(t[8], 1);
    t.push_back(make_field(1, s, 85));
    queue_field(t[9], 1);

    // cur behind as seen from vec alone, then from prv alone
    t.push_back(make_field(0, s, 85));
    queue_stray(0, t[10].field.number - 1, 1, 32, 0);
    queue_stray(1, t[10].field.number - 1, 1, 32, 1);
    queue_field(t[10], 1);
    t.push_back(make_field(1, s, 85));
    queue_stray(0, t[11].field.number - 1, 1, 32, 1);
    queue_stray(2, t[11].field.number - 1, 1, 4, 0);
    queue_field(t[11], 1);
    wait_started(t[5]);
    status_expected |= (1 << STATUS_FIELD_SYNC);
    check_status("after the stray fields");
  endtask

  task automatic run_seeded();
    settings_t s;
    field_track t;
    field_track next;
    int parity;
    check_latency = 1;
    s = make_settings(rng.range(0, 1), 8 * rng.range(1, 20), 2 * rng.range(2, 6), rng.range(0, 3000),
                      rng.range(0, 7), rng.range(0, 255));
    apply_settings(s);
    settle();
    parity = rng.range(0, 1);
    t = make_field(parity, s, 75);
    $display("seeded field 0: parity %0d, %s", parity, settings_text(s));
    queue_field(t, 1);
    for (int i = 1; i < 12; i++) begin
      if (rng.chance(30)) s.format = 1 - s.format;
      s.width = rng.chance(10) ? 8 : 8 * rng.range(1, 20);
      s.lines = 2 * rng.range(2, 6);
      s.threshold = rng.range(0, 3000);
      s.shift = rng.range(0, 7);
      s.motion_weight = rng.range(0, 255);
      parity = rng.chance(90) ? 1 - parity : parity;
      next = make_field(parity, s, 75);
      if (rng.chance(10)) begin
        next.field.prv_parity = parity;
        next.field.build_streams();
      end
      queue_field(next, 0);
      $display("seeded field %0d: parity %0d prv parity %0d, %s", i, parity, next.field.prv_parity,
               settings_text(s));
      set_gaps(rng.range(0, 25), rng.range(1, 6));
      set_stalls(rng.range(0, 20), rng.range(1, 12));
      wait_committed(t);
      apply_settings(s);
      settle();
      open_gate(next);
      t = next;
    end
    set_stalls(0, 1);
    wait_done(t);
    set_gaps(0, 1);
    check_status("seeded");
  endtask

  // end of run

  task automatic finish_run();
    finishing = 1;
    $display("checked %0d output pairs, %0d register accesses, %0d bus cycles; worst latency %0d clocks",
             checked_outputs, checked_accesses, checked_bus, latency_release_worst);
    if (expected_queue.size() != 0) fail($sformatf("%0d expected pairs never left", expected_queue.size()));
    if (errors == 0 && checked_outputs + checked_accesses > 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    real limit;
    errors = 0;
    checked_outputs = 0;
    checked_accesses = 0;
    checked_bus = 0;
    finishing = 0;
    next_number = 1;
    next_serial = 0;
    vcycle = 0;
    last_activity = 0;
    video_checks = 0;
    reg_checks = 0;
    fab_checks = 0;
    for (int s = 0; s < 3; s++) begin
      gap_percent[s] = 0;
      gap_longest[s] = 1;
      wait_left[s] = 0;
      wait_set[s] = 0;
      shown_serial[s] = -1;
    end
    stall_percent = 0;
    stall_longest = 1;
    stall_left = 0;
    expect_gapless = 0;
    exact_latency = 0;
    check_latency = 0;
    out_low_run = 0;
    last_stall_cycle = -100;
    latency_figure = 0;
    latency_release_worst = 0;
    previous_out_cycle = 0;
    previous_out_held = 0;
    previous_out_beat = '0;
    after_video_reset = 1;
    previous_format = -1;
    previous_planned_format = -1;
    pending_alignment = 0;
    status_expected = 0;
    flagged_expected = 0;
    fields_expected = 0;
    release_phase = 0;
    release_count = 0;
    video_reset_time = 0.0;
    enable_watch = 0;
    enable_watch_ended = 0;
    enable_track = null;
    reg_posted = 0;
    reg_done = 0;
    reg_busy = 0;
    reg_seen_ack = 0;
    ack_expected = 0;
    reg_sync1 = 0;
    reg_sync2 = 0;
    sampled_read = 0;
    read_known = 0;
    read_expected = 0;
    sampled_address = 0;
    last_write_time = -1.0e6;
    status_mask = 0;
    port_driven = 0;
    reg_clock_stopped = 0;
    delay_up_rise = 0;
    up_delayed_edge = -1.0;
    reg_reset_on_load = 0;
    video_reset_on_load = 0;
    parity_next = 0;
    bus_stage1 = '0;
    bus_stage2 = '0;
    bus_sync1 = 0;
    bus_sync2 = 0;
    reset_register_file();

    cur_tdata = '0;
    cur_tuser = '0;
    cur_tvalid = 0;
    cur_tlast = 0;
    prv_tdata = '0;
    prv_tuser = '0;
    prv_tvalid = 0;
    prv_tlast = 0;
    vec_tdata = '0;
    vec_tuser = '0;
    vec_tvalid = 0;
    vec_tlast = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reports=%d", report_limit)) report_limit = 40;
    if (!$value$plusargs("period_ns=%f", video_period)) video_period = VIDEO_PERIOD;
    last_rise[0] = VIDEO_START;
    last_rise[1] = REG_START;
    last_rise[2] = FAB_START;
    rise_period[0] = video_period;
    rise_period[1] = REG_PERIOD;
    rise_period[2] = FAB_PERIOD;
    rng = new(seed);
    rng_fab = new(seed + 101);
    rng_reg = new(seed + 202);
    rng_gap = new(seed + 303);
    limit = (test_name == "workload") ? 1.5e6 : 3.0e6;
    fork
      begin
        #(limit);
        fail("watchdog: the run took too long");
        finish_run();
      end
    join_none

    start_up();
    case (test_name)
      "workload": run_workload();
      "format420": run_format420();
      "combed": run_combed();
      "stalls": run_stalls();
      "reach": run_reach();
      "format_switch": run_format_switch();
      "registers": run_registers();
      "reset_video": run_reset_video();
      "reset_other": run_reset_other();
      "reset_min": run_reset_min();
      "malformed": run_malformed();
      "seeded": run_seeded();
      "late_up": run_late_up();
      "hold_settings": run_hold_settings();
      "hold_status": run_hold_status();
      default: fail({"unknown test ", test_name});
    endcase
    wait_idle();
    clocks(50);
    finish_run();
  end

endmodule
