package cup_model_pkg;

  import cup_pkg::*;

  localparam int FORMAT_422 = 0;
  localparam int FORMAT_420 = 1;

  typedef struct packed {
    logic [47:0] data;
    logic [3:0] user;
    logic last;
  } cur_beat_t;

  typedef struct packed {
    logic [19:0] data;
    logic [3:0] user;
    logic last;
  } prv_beat_t;

  typedef struct packed {
    logic [15:0] data;
    logic [2:0] user;
    logic last;
  } vec_beat_t;

  typedef struct packed {
    logic [23:0] data;
    logic user;
    logic last;
  } out_beat_t;

  typedef struct {
    int enable;
    int format;
    int width;
    int lines;
    int threshold;
    int shift;
    int motion_weight;
  } settings_t;

  // register file view
  function automatic settings_t decode_settings(logic [31:0] control, logic [31:0] geometry,
                                                logic [31:0] threshold, logic [31:0] blend);
    settings_t s;
    s.enable = int'(control[0]);
    s.format = int'(control[1]);
    s.width = int'(geometry[9:0]);
    s.lines = int'(geometry[25:16]);
    s.threshold = int'(threshold[15:0]);
    s.shift = int'(blend[2:0]);
    s.motion_weight = int'(blend[15:8]);
    return s;
  endfunction

  function automatic logic [31:0] encode_control(settings_t s);
    return {30'd0, s.format[0], s.enable[0]};
  endfunction

  function automatic logic [31:0] encode_geometry(settings_t s);
    return {6'd0, s.lines[9:0], 6'd0, s.width[9:0]};
  endfunction

  function automatic logic [31:0] encode_threshold(settings_t s);
    return {16'd0, s.threshold[15:0]};
  endfunction

  function automatic logic [31:0] encode_blend(settings_t s);
    return {16'd0, s.motion_weight[7:0], 5'd0, s.shift[2:0]};
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sign_extend(int value, int bits);
    int top;
    top = 1 << (bits - 1);
    value = value & ((1 << bits) - 1);
    return (value >= top) ? value - (1 << bits) : value;
  endfunction

  // configuration crossing, in edges of each clock
  localparam int COPY_EDGES = 2;
  localparam int PENDING_EDGES = 3;
  localparam int START_EDGES = 2;

  // clk_video edge on which the pending settings change, for a write sampled
  // on write_edge while no transfer is in flight
  function automatic real pending_change(real write_edge, real reg_period, real video_edge,
                                         real video_period);
    real toggle;
    real first;
    toggle = write_edge + COPY_EDGES * reg_period;
    first = video_edge + ($floor((toggle - video_edge) / video_period) + 1.0) * video_period;
    return first + (PENDING_EDGES - 1) * video_period;
  endfunction

  // whether a field whose three first beats were accepted on accept_edge,
  // with the block idle, runs on that write. Such a field starts on the next
  // clk_video edge, or one edge later when it waits for prv after a disabled
  // field. The crossing test's fields for k of -3 to 1 each follow a field
  // disabled by a format change, so they start START_EDGES edges after
  // accept_edge; those for k of 2 to 4 start one edge earlier and take the
  // write either way.
  function automatic bit field_takes_write(real write_edge, real reg_period, real accept_edge,
                                           real video_period);
    real start;
    start = accept_edge + START_EDGES * video_period;
    return pending_change(write_edge, reg_period, accept_edge, video_period) < start - video_period / 2.0;
  endfunction

  // xorshift, so that runs repeat whatever the simulator seeds
  class cup_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h2545_F491;
      if (state == 0) state = 32'h1234_5678;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = int'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // row geometry of the intra-field window

  function automatic int chroma_lines(int format, int lines);
    return (format == FORMAT_420) ? lines / 2 : lines;
  endfunction

  function automatic int tap_base(int format, int parity, int row);
    if (format == FORMAT_420) return (2 * row - 1 - 4 * parity) >>> 3;
    return (row - parity) >>> 1;
  endfunction

  // phase in eighths
  function automatic int row_phase(int format, int parity, int row);
    if (format == FORMAT_420) return 2 * ((row - 1 - 2 * parity) & 3) + 1;
    return (((row - parity) & 1) != 0) ? 4 : 0;
  endfunction

  function automatic int coefficient(int phase, int tap);
    int table_0 [4] = '{0, 64, 0, 0};
    int table_1 [4] = '{-3, 62, 6, -1};
    int table_3 [4] = '{-5, 47, 25, -3};
    int table_4 [4] = '{-4, 36, 36, -4};
    int table_5 [4] = '{-3, 25, 47, -5};
    int table_7 [4] = '{-1, 6, 62, -3};
    case (phase)
      0: return table_0[tap];
      1: return table_1[tap];
      3: return table_3[tap];
      4: return table_4[tap];
      5: return table_5[tap];
      7: return table_7[tap];
      default: return 0;
    endcase
  endfunction

  function automatic int intra(int phase, int tap0, int tap1, int tap2, int tap3);
    int sum;
    sum = coefficient(phase, 0) * tap0 + coefficient(phase, 1) * tap1 +
          coefficient(phase, 2) * tap2 + coefficient(phase, 3) * tap3 + 8;
    return clamp(sum >>> 4, 0, 4095);
  endfunction

  function automatic bit is_own_row(int parity, int row);
    return (row & 1) == parity;
  endfunction

  function automatic bit takes_prv_line(int format, int parity, int row);
    if (!is_own_row(parity, row)) return 0;
    if (format == FORMAT_420) return ((row >> 1) & 1) == parity;
    return 1;
  endfunction

  // window shift after this row
  function automatic bit shifts_after(int format, int parity, int row);
    if (format == FORMAT_420) return ((row + 1) & 3) == 1 + 2 * parity;
    return ((row + 1) & 1) == parity;
  endfunction

  // compensated position in sixteenths of a previous-field line
  function automatic int vertical_position(int format, int parity, int row, int mv_y);
    int previous_parity;
    previous_parity = 1 - parity;
    if (format == FORMAT_420) return 4 * row + mv_y - 2 - 8 * previous_parity;
    return 8 * row + 2 * mv_y - 8 * previous_parity;
  endfunction

  function automatic bit in_reach(int mv_y);
    return (mv_y >= -4) && (mv_y <= 4);
  endfunction

  function automatic int bilinear(int fx, int fy, int line0_a0, int line0_a1, int line1_a0,
                                  int line1_a1);
    int h0;
    int h1;
    h0 = (8 - fx) * line0_a0 + fx * line0_a1;
    h1 = (8 - fx) * line1_a0 + fx * line1_a1;
    return ((16 - fy) * h0 + fy * h1 + 16) >> 5;
  endfunction

  // one field: its content, the streams that carry it, and the rows it gives
  class cup_field;
    int id;
    int number;
    int parity;
    int prv_parity;
    int prv_format;
    settings_t settings;
    int guide_rows;

    int width;
    int lines;
    int blocks;
    int chroma_count;
    int prv_count;

    int cur_cb[];
    int cur_cr[];
    int prv_cb[];
    int prv_cr[];
    int lead_luma[];
    int lead_motion[];
    int y0[];
    int y1[];
    int motion[];
    int mv_x[];
    int mv_y[];

    cur_beat_t cur[$];
    prv_beat_t prv[$];
    vec_beat_t vec[$];

    out_beat_t expected[$];
    int flagged;
    int valid_blocks;
    bit comp_enabled;
    string fault;

    function new(int id, int number, int parity, settings_t settings);
      this.id = id;
      this.number = number & 3;
      this.parity = parity;
      this.prv_parity = 1 - parity;
      this.settings = settings;
      this.prv_format = settings.format;
      this.guide_rows = GUIDE_ROWS;
      width = settings.width;
      lines = settings.lines;
      blocks = width / BLOCK_PAIRS;
      chroma_count = chroma_lines(settings.format, lines);
      prv_count = chroma_lines(prv_format, lines);
      cur_cb = new[chroma_count * width];
      cur_cr = new[chroma_count * width];
      prv_cb = new[prv_count * width];
      prv_cr = new[prv_count * width];
      lead_luma = new[3 * width];
      lead_motion = new[3 * width];
      y0 = new[2 * lines * width];
      y1 = new[2 * lines * width];
      motion = new[2 * lines * width];
      mv_x = new[2 * lines * blocks];
      mv_y = new[2 * lines * blocks];
      fault = "";
    endfunction

    // the previous field came in another format
    function void set_prv_format(int format);
      prv_format = format;
      prv_count = chroma_lines(format, lines);
      prv_cb = new[prv_count * width];
      prv_cr = new[prv_count * width];
    endfunction

    function void fill_random(cup_random rng, int reach_percent);
      foreach (cur_cb[i]) begin
        cur_cb[i] = rng.range(0, 1023);
        cur_cr[i] = rng.range(0, 1023);
      end
      foreach (prv_cb[i]) begin
        prv_cb[i] = rng.range(0, 1023);
        prv_cr[i] = rng.range(0, 1023);
      end
      foreach (lead_luma[i]) begin
        lead_luma[i] = rng.range(0, 1048575);
        lead_motion[i] = rng.range(0, 255);
      end
      foreach (y0[i]) begin
        y0[i] = rng.range(0, 1023);
        y1[i] = rng.range(0, 1023);
        motion[i] = rng.range(0, 255);
      end
      foreach (mv_x[i]) begin
        mv_x[i] = rng.range(-512, 511);
        if (rng.chance(reach_percent)) mv_y[i] = rng.range(-4, 4);
        else if (rng.chance(50)) mv_y[i] = rng.range(5, 31);
        else mv_y[i] = rng.range(-32, -5);
      end
    endfunction

    function int cur_line_of_row(int row);
      return clamp(tap_base(settings.format, parity, row) + 2, 0, chroma_count - 1);
    endfunction

    function int cur_lead_line(int index);
      if (settings.format == FORMAT_422 && parity == 0 && index == 2) return clamp(1, 0, chroma_count - 1);
      return 0;
    endfunction

    function void build_streams();
      int rows;
      int line;
      int prv_line;
      rows = 2 * lines;
      cur.delete();
      prv.delete();
      vec.delete();

      // cur lead-in lines, then one line per row
      for (int lead = 0; lead < 3; lead++) begin
        line = cur_lead_line(lead);
        for (int x = 0; x < width; x++) begin
          cur_beat_t beat;
          beat.data = {lead_motion[lead * width + x][7:0], cur_cr[line * width + x][9:0],
                       cur_cb[line * width + x][9:0], lead_luma[lead * width + x][19:0]};
          beat.user = {number[1:0], parity[0], (lead == 0 && x == 0) ? 1'b1 : 1'b0};
          beat.last = (x == width - 1);
          cur.push_back(beat);
        end
      end
      for (int row = 0; row < rows; row++) begin
        line = cur_line_of_row(row);
        for (int x = 0; x < width; x++) begin
          cur_beat_t beat;
          int site;
          site = row * width + x;
          beat.data = {motion[site][7:0], cur_cr[line * width + x][9:0], cur_cb[line * width + x][9:0],
                       y1[site][9:0], y0[site][9:0]};
          beat.user = {number[1:0], parity[0], 1'b0};
          beat.last = (x == width - 1);
          cur.push_back(beat);
        end
      end

      // prv lead-in lines -1, 0 (and 1 for a bottom field), then line J + 1 on rows that take one
      for (int lead = 0; lead < 2 + parity; lead++) begin
        prv_line = clamp(lead - 1, 0, prv_count - 1);
        push_prv_line(prv_line, prv.size() == 0);
      end
      prv_line = parity;
      for (int row = 0; row < rows; row++) begin
        if (takes_prv_line(prv_format, parity, row)) begin
          prv_line++;
          push_prv_line(clamp(prv_line, 0, prv_count - 1), 0);
        end
      end

      // one vector per block of every row
      for (int row = 0; row < rows; row++) begin
        for (int block = 0; block < blocks; block++) begin
          vec_beat_t beat;
          int index;
          index = row * blocks + block;
          beat.data = {mv_y[index][5:0], mv_x[index][9:0]};
          beat.user = {number[1:0], (row == 0 && block == 0) ? 1'b1 : 1'b0};
          beat.last = (block == blocks - 1);
          vec.push_back(beat);
        end
      end
    endfunction

    function void push_prv_line(int line, bit first);
      for (int x = 0; x < width; x++) begin
        prv_beat_t beat;
        beat.data = {prv_cr[line * width + x][9:0], prv_cb[line * width + x][9:0]};
        beat.user = {number[1:0], prv_parity[0], (first && x == 0) ? 1'b1 : 1'b0};
        beat.last = (x == width - 1);
        prv.push_back(beat);
      end
    endfunction

    function void model_fault(string text);
      if (fault == "") fault = text;
    endfunction

    // Rows are computed only from the beats, as the block does. The limited
    // line indices travel beside the data, so that the stream path can be
    // held against the formulas on the source lines.
    int store_cb[];
    int store_cr[];
    int store_line [3];
    int prev_cb[];
    int prev_cr[];
    int prev_line [3];
    int in_cb[];
    int in_cr[];
    int new_cb[];
    int new_cr[];
    int row_y0[];
    int row_y1[];

    function void shift_current(int line);
      for (int x = 0; x < width; x++) begin
        store_cb[x] = store_cb[width + x];
        store_cr[x] = store_cr[width + x];
        store_cb[width + x] = store_cb[2 * width + x];
        store_cr[width + x] = store_cr[2 * width + x];
        store_cb[2 * width + x] = in_cb[x];
        store_cr[2 * width + x] = in_cr[x];
      end
      store_line[0] = store_line[1];
      store_line[1] = store_line[2];
      store_line[2] = line;
    endfunction

    function void shift_previous(int line);
      for (int x = 0; x < width; x++) begin
        prev_cb[x] = prev_cb[width + x];
        prev_cr[x] = prev_cr[width + x];
        prev_cb[width + x] = prev_cb[2 * width + x];
        prev_cr[width + x] = prev_cr[2 * width + x];
        prev_cb[2 * width + x] = new_cb[x];
        prev_cr[2 * width + x] = new_cr[x];
      end
      prev_line[0] = prev_line[1];
      prev_line[1] = prev_line[2];
      prev_line[2] = line;
    endfunction

    function void predict(bit enabled);
      int rows;
      int format;
      int newest;
      int intra_cb[];
      int intra_cr[];
      int comp_cb[];
      int comp_cr[];
      bit pair_valid[];
      bit block_flag[];
      bit kept_flag[];
      int cur_index;
      int prv_index;
      int vec_index;
      int in_line;

      comp_enabled = enabled;
      format = settings.format;
      rows = 2 * lines;
      expected.delete();
      flagged = 0;
      valid_blocks = 0;
      store_cb = new[3 * width];
      store_cr = new[3 * width];
      prev_cb = new[3 * width];
      prev_cr = new[3 * width];
      foreach (store_cb[i]) begin
        store_cb[i] = 0;
        store_cr[i] = 0;
        prev_cb[i] = 0;
        prev_cr[i] = 0;
      end
      for (int s = 0; s < 3; s++) begin
        store_line[s] = -100;
        prev_line[s] = -100;
      end
      in_cb = new[width];
      in_cr = new[width];
      new_cb = new[width];
      new_cr = new[width];
      row_y0 = new[rows * width];
      row_y1 = new[rows * width];
      intra_cb = new[width];
      intra_cr = new[width];
      comp_cb = new[width];
      comp_cr = new[width];
      pair_valid = new[width];
      block_flag = new[blocks];
      kept_flag = new[blocks];
      foreach (kept_flag[k]) begin
        kept_flag[k] = 0;
        block_flag[k] = 0;
      end
      cur_index = 0;
      prv_index = 0;
      vec_index = 0;

      // lead-in lines fill the current chroma stores
      for (int lead = 0; lead < 3; lead++) begin
        for (int x = 0; x < width; x++) begin
          in_cb[x] = int'(cur[cur_index].data[29:20]);
          in_cr[x] = int'(cur[cur_index].data[39:30]);
          cur_index++;
        end
        shift_current(cur_lead_line(lead));
      end

      // prv lead-in lines -1, 0 (, 1)
      newest = parity;
      if (enabled) begin
        for (int lead = 0; lead < 2 + parity; lead++) begin
          for (int x = 0; x < width; x++) begin
            new_cb[x] = int'(prv[prv_index].data[9:0]);
            new_cr[x] = int'(prv[prv_index].data[19:10]);
            prv_index++;
          end
          shift_previous(lead - 1);
        end
      end

      for (int row = 0; row < rows; row++) begin
        int phase;
        int base;
        bit own;
        bit take;
        own = is_own_row(parity, row);
        take = enabled && takes_prv_line(format, parity, row);
        phase = row_phase(format, parity, row);
        base = tap_base(format, parity, row);
        in_line = cur_line_of_row(row);

        for (int x = 0; x < width; x++) begin
          in_cb[x] = int'(cur[cur_index].data[29:20]);
          in_cr[x] = int'(cur[cur_index].data[39:30]);
          row_y0[row * width + x] = int'(cur[cur_index].data[9:0]);
          row_y1[row * width + x] = int'(cur[cur_index].data[19:10]);
          cur_index++;
        end
        if (take) begin
          for (int x = 0; x < width; x++) begin
            new_cb[x] = int'(prv[prv_index].data[9:0]);
            new_cr[x] = int'(prv[prv_index].data[19:10]);
            prv_index++;
          end
        end

        // window against the limited taps
        for (int tap = 0; tap < 3; tap++) begin
          if (store_line[tap] != clamp(base - 1 + tap, 0, chroma_count - 1))
            model_fault($sformatf("row %0d tap %0d holds line %0d, not line %0d", row, tap,
                                  store_line[tap], clamp(base - 1 + tap, 0, chroma_count - 1)));
        end
        if (in_line != clamp(base + 2, 0, chroma_count - 1))
          model_fault($sformatf("row %0d bottom tap is line %0d", row, in_line));

        // candidates
        for (int block = 0; block < blocks; block++) begin
          int vx;
          int vy;
          bit valid;
          vx = sign_extend(int'(vec[vec_index].data[9:0]), 10);
          vy = sign_extend(int'(vec[vec_index].data[15:10]), 6);
          vec_index++;
          valid = enabled && in_reach(vy);
          for (int x = block * BLOCK_PAIRS; x < (block + 1) * BLOCK_PAIRS; x++) begin
            int c_cb;
            int c_cr;
            pair_valid[x] = valid;
            intra_cb[x] = intra(phase, store_cb[x], store_cb[width + x], store_cb[2 * width + x], in_cb[x]);
            intra_cr[x] = intra(phase, store_cr[x], store_cr[width + x], store_cr[2 * width + x], in_cr[x]);
            c_cb = 0;
            c_cr = 0;
            if (valid) compensate(row, x, vx, vy, newest, c_cb, c_cr);
            comp_cb[x] = c_cb;
            comp_cr[x] = c_cr;
            check_formulas(row, x, phase, base, valid, vx, vy, intra_cb[x], intra_cr[x], c_cb, c_cr);
          end
        end

        // detector on missing rows
        if (!own) begin
          for (int block = 0; block < blocks; block++) begin
            int frame_residual;
            int field_residual;
            frame_residual = 0;
            field_residual = 0;
            for (int x = block * BLOCK_PAIRS; x < (block + 1) * BLOCK_PAIRS; x++) begin
              frame_residual += absolute(comp_cb[x] - 2 * (store_cb[width + x] + store_cb[2 * width + x]));
              frame_residual += absolute(comp_cr[x] - 2 * (store_cr[width + x] + store_cr[2 * width + x]));
              field_residual += 2 * absolute(store_cb[width + x] - store_cb[2 * width + x]);
              field_residual += 2 * absolute(store_cr[width + x] - store_cr[2 * width + x]);
            end
            block_flag[block] = pair_valid[block * BLOCK_PAIRS] &&
                                (frame_residual > field_residual + settings.threshold);
            if (pair_valid[block * BLOCK_PAIRS]) valid_blocks++;
            if (block_flag[block]) flagged++;
          end
        end

        // blend along the row
        begin
          int weight;
          weight = 0;
          for (int x = 0; x < width; x++) begin
            int guide_cb;
            int guide_cr;
            int fit_intra;
            int fit_comp;
            int spread;
            int target;
            int motion_term;
            int out_cb;
            int out_cr;
            bit flag;
            out_beat_t beat;
            flag = own ? kept_flag[x / BLOCK_PAIRS] : block_flag[x / BLOCK_PAIRS];
            if (phase <= 4) begin
              guide_cb = 4 * store_cb[width + x];
              guide_cr = 4 * store_cr[width + x];
            end else begin
              guide_cb = 4 * store_cb[2 * width + x];
              guide_cr = 4 * store_cr[2 * width + x];
            end
            fit_intra = absolute(intra_cb[x] - guide_cb) + absolute(intra_cr[x] - guide_cr);
            fit_comp = absolute(comp_cb[x] - guide_cb) + absolute(comp_cr[x] - guide_cr);
            spread = guide_spread(row, x);
            motion_term = (int'(cur[cur_index - width + x].data[47:40]) * settings.motion_weight) >> 6;
            motion_term = 128 - ((motion_term < 128) ? motion_term : 128);
            if (!pair_valid[x] || flag) target = 0;
            else if (fit_comp > fit_intra + 4 * spread) target = motion_term >> 1;
            else target = motion_term;
            if (pair_valid[x]) weight = clamp(weight + ((target - weight) >>> settings.shift), 0, 128);
            else weight = 0;
            out_cb = (intra_cb[x] * (128 - weight) + comp_cb[x] * weight + 64) >> 7;
            out_cr = (intra_cr[x] * (128 - weight) + comp_cr[x] * weight + 64) >> 7;
            beat.data = {out_cr[11:0], out_cb[11:0]};
            beat.user = (row == 0 && x == 0);
            beat.last = (x == width - 1);
            expected.push_back(beat);
          end
        end

        if (!own) kept_flag = block_flag;

        // stores after the row
        if (shifts_after(format, parity, row) && row != rows - 1) shift_current(in_line);
        if (take) begin
          newest++;
          shift_previous(newest);
        end
      end

      if (cur_index != cur.size()) model_fault("cur beats left over");
      if (vec_index != vec.size()) model_fault("vec beats left over");
      if (enabled && prv_index != prv.size()) model_fault("prv beats left over");
    endfunction

    // line j comes from Q2, Q1 or Q0 for J - j = 0, 1 or 2
    function void compensate(int row, int x, int vx, int vy, int newest, output int comp_cb,
                             output int comp_cr);
      int position;
      int line0;
      int line1;
      int fy;
      int fx;
      int a0;
      int a1;
      int slot0;
      int slot1;
      position = vertical_position(settings.format, parity, row, vy);
      line0 = position >>> 4;
      fy = position & 15;
      line1 = (fy == 0) ? line0 : line0 + 1;
      fx = vx & 7;
      a0 = clamp(x + (vx >>> 3), 0, width - 1);
      a1 = clamp(x + (vx >>> 3) + 1, 0, width - 1);
      slot0 = 2 - (newest - line0);
      slot1 = 2 - (newest - line1);
      comp_cb = 0;
      comp_cr = 0;
      if (slot0 < 0 || slot0 > 2 || slot1 < 0 || slot1 > 2) begin
        model_fault($sformatf("row %0d pair %0d needs lines %0d, %0d with J = %0d", row, x, line0,
                              line1, newest));
        return;
      end
      if (prev_line[slot0] != line0 || prev_line[slot1] != line1) begin
        model_fault($sformatf("row %0d pair %0d reads a store not yet written", row, x));
        return;
      end
      comp_cb = bilinear(fx, fy, prev_cb[slot0 * width + a0], prev_cb[slot0 * width + a1],
                         prev_cb[slot1 * width + a0], prev_cb[slot1 * width + a1]);
      comp_cr = bilinear(fx, fy, prev_cr[slot0 * width + a0], prev_cr[slot0 * width + a1],
                         prev_cr[slot1 * width + a0], prev_cr[slot1 * width + a1]);
    endfunction

    function int guide_spread(int row, int x);
      int high;
      int low;
      high = 0;
      low = 1023;
      for (int r = row - guide_rows + 1; r <= row; r++) begin
        if (r < 0) continue;
        for (int a = x - 2; a <= x + 1; a++) begin
          int site;
          site = r * width + clamp(a, 0, width - 1);
          if (row_y0[site] > high) high = row_y0[site];
          if (row_y0[site] < low) low = row_y0[site];
          if (row_y1[site] > high) high = row_y1[site];
          if (row_y1[site] < low) low = row_y1[site];
        end
      end
      return high - low;
    endfunction

    // the same candidates straight from the source lines
    function void check_formulas(int row, int x, int phase, int base, bit valid, int vx, int vy,
                                 int intra_cb, int intra_cr, int comp_cb, int comp_cr);
      int taps_cb [4];
      int taps_cr [4];
      int expect_cb;
      int expect_cr;
      for (int tap = 0; tap < 4; tap++) begin
        int line;
        line = clamp(base - 1 + tap, 0, chroma_count - 1);
        taps_cb[tap] = cur_cb[line * width + x];
        taps_cr[tap] = cur_cr[line * width + x];
      end
      expect_cb = intra(phase, taps_cb[0], taps_cb[1], taps_cb[2], taps_cb[3]);
      expect_cr = intra(phase, taps_cr[0], taps_cr[1], taps_cr[2], taps_cr[3]);
      if (expect_cb != intra_cb || expect_cr != intra_cr)
        model_fault($sformatf("row %0d pair %0d intra differs from the limited taps", row, x));
      if (valid) begin
        int position;
        int line0;
        int line1;
        int fy;
        int fx;
        int a0;
        int a1;
        position = vertical_position(settings.format, parity, row, vy);
        line0 = clamp(position >>> 4, 0, prv_count - 1);
        fy = position & 15;
        line1 = clamp((fy == 0) ? (position >>> 4) : (position >>> 4) + 1, 0, prv_count - 1);
        fx = vx & 7;
        a0 = clamp(x + (vx >>> 3), 0, width - 1);
        a1 = clamp(x + (vx >>> 3) + 1, 0, width - 1);
        expect_cb = bilinear(fx, fy, prv_cb[line0 * width + a0], prv_cb[line0 * width + a1],
                             prv_cb[line1 * width + a0], prv_cb[line1 * width + a1]);
        expect_cr = bilinear(fx, fy, prv_cr[line0 * width + a0], prv_cr[line0 * width + a1],
                             prv_cr[line1 * width + a0], prv_cr[line1 * width + a1]);
        if (expect_cb != comp_cb || expect_cr != comp_cr)
          model_fault($sformatf("row %0d pair %0d compensated differs from the limited lines", row, x));
      end
    endfunction
  endclass

endpackage
