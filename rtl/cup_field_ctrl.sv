module cup_field_ctrl
  import cup_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic adv,
  input  logic scan_mode,

  input  logic config_valid,
  input  logic config_enable,
  input  logic config_format,
  input  logic [9:0] config_pairs,
  input  logic [9:0] config_lines,
  input  logic [15:0] config_threshold,
  input  logic [2:0] config_blend_shift,
  input  logic [7:0] config_motion_weight,

  input  logic cur_valid,
  input  logic [3:0] cur_user,
  input  logic cur_last,
  input  logic prv_valid,
  input  logic [3:0] prv_user,
  input  logic prv_last,
  input  logic vec_valid,
  input  logic [2:0] vec_user,
  input  logic vec_last,
  output logic cur_pop,
  output logic prv_pop,
  output logic vec_pop,
  output logic stream_allow,
  output logic closing,
  output logic [1:0] cur_left,
  output logic [1:0] prv_left,
  output logic [1:0] vec_left,

  input  logic pair_done,

  output logic take,
  output logic take_row,
  output logic take_vector,
  output logic take_prv,
  output logic [9:0] pair,
  output logic line_end,
  output logic chroma_write,
  output logic row_missing,
  output logic row_first,
  output logic row_final,
  output logic [2:0] row_phase,
  output logic [5:0] row_offset,
  output logic [LUMA_STORES-1:0] luma_mask,
  output logic comp_enabled,

  output logic [9:0] last_pair,
  output logic format,
  output logic [15:0] threshold,
  output logic [2:0] blend_shift,
  output logic [7:0] motion_weight,

  output logic field_start,
  output logic [STATUS_BITS-1:0] status_set
);

  logic field_active;
  logic fill;
  logic [1:0] fill_line;
  logic [10:0] row;
  logic parity;
  logic [1:0] field_number;
  logic since_reset;
  logic prv_drop;
  logic prev_format;
  logic prv_started;
  logic [5:0] in_flight;
  logic [10:0] last_row;

  // head fields
  logic cur_first;
  logic cur_bottom;
  logic [1:0] cur_field;
  logic prv_first;
  logic prv_bottom;
  logic [1:0] prv_field;
  logic vec_first;
  logic [1:0] vec_field;

  assign cur_first = cur_user[0];
  assign cur_bottom = cur_user[1];
  assign cur_field = cur_user[3:2];
  assign prv_first = prv_user[0];
  assign prv_bottom = prv_user[1];
  assign prv_field = prv_user[3:2];
  assign vec_first = vec_user[0];
  assign vec_field = vec_user[2:1];

  // row classes
  logic own_row;
  logic shift_row;
  logic needs_prv;
  logic needs_vector;
  logic [1:0] quarter;

  assign own_row = row[0] == parity;
  assign row_missing = !own_row;
  assign row_first = row == 11'd0;
  assign row_final = row == last_row;
  assign line_end = pair == last_pair;

  always_comb begin
    if (fill) begin
      needs_prv = comp_enabled && (fill_line != 2'd0 || parity);
    end else if (!format) begin
      needs_prv = comp_enabled && own_row;
    end else begin
      needs_prv = comp_enabled && own_row && row[1] == parity;
    end
  end

  assign needs_vector = !fill && pair[2:0] == 3'd0;

  always_comb begin
    if (!format) begin
      shift_row = !own_row && !row_final;
    end else begin
      shift_row = row[1:0] == {parity, 1'b0} && !row_final;
    end
  end

  assign chroma_write = fill || shift_row;

  // interpolation phase, and the row's distance below the newest previous-field line in sixteenths
  assign quarter = row[1:0] - {parity, 1'b1};

  always_comb begin
    if (!format) begin
      row_phase = own_row ? 3'd0 : 3'd3;
      row_offset = own_row ? 6'd8 : 6'd16;
    end else begin
      case (quarter)
        2'd0: row_phase = 3'd1;
        2'd1: row_phase = 3'd2;
        2'd2: row_phase = 3'd4;
        default: row_phase = 3'd5;
      endcase
      case ({parity, row[1:0]})
        3'b000: row_offset = 6'd10;
        3'b001: row_offset = 6'd22;
        3'b010: row_offset = 6'd18;
        3'b011: row_offset = 6'd14;
        3'b100: row_offset = 6'd18;
        3'b101: row_offset = 6'd14;
        3'b110: row_offset = 6'd10;
        default: row_offset = 6'd6;
      endcase
    end
  end

  // rows above row 0 are masked in the guide window
  always_comb begin
    for (int d = 0; d < LUMA_STORES; d++) begin
      luma_mask[d] = row > 11'(d);
    end
  end

  // take a beat into the pipeline
  assign take = adv && field_active && cur_valid && (!needs_vector || vec_valid) && (!needs_prv || prv_valid);
  assign take_row = take && !fill;
  assign take_vector = take && needs_vector;
  assign take_prv = take && needs_prv;

  // alignment between fields
  logic go;
  logic need_prv;
  logic cur_head_first;
  logic vec_head_first;
  logic prv_head_first;
  logic [1:0] vec_ahead;
  logic [1:0] prv_ahead;
  logic cur_behind;
  logic vec_behind;
  logic prv_behind;
  logic cur_discard;
  logic vec_discard;
  logic prv_discard;
  logic prv_skip;
  logic start;
  logic parity_clash;

  // a field starts only after the last one has left the pipeline, so the active settings
  // and the detector flags change with no pair in flight
  assign go = adv && !field_active && in_flight == 6'd0 && config_valid && config_enable;
  assign need_prv = !since_reset && config_format == prev_format;
  assign cur_head_first = cur_valid && cur_first;
  assign vec_head_first = vec_valid && vec_first;
  assign prv_head_first = prv_valid && prv_first && !prv_drop;
  assign vec_ahead = vec_field - cur_field;
  assign prv_ahead = prv_field - cur_field;

  always_comb begin
    cur_behind = 1'b0;
    vec_behind = 1'b0;
    prv_behind = 1'b0;
    if (cur_head_first && vec_head_first) begin
      cur_behind = vec_ahead == 2'd1;
      vec_behind = vec_ahead[1];
    end
    if (need_prv && cur_head_first && prv_head_first) begin
      if (prv_ahead == 2'd1) begin
        cur_behind = 1'b1;
      end
      prv_behind = prv_ahead[1];
    end
  end

  assign start = go && cur_head_first && vec_head_first && vec_ahead == 2'd0
               && (!need_prv || (prv_head_first && prv_ahead == 2'd0));
  assign parity_clash = need_prv && prv_bottom == cur_bottom;

  assign cur_discard = go && cur_valid && (!cur_first || cur_behind);
  assign vec_discard = go && vec_valid && (!vec_first || vec_behind);
  assign prv_discard = go && need_prv && prv_valid && !prv_drop && (!prv_first || prv_behind);

  // a disabled field drops its previous field up to the first beat of another field
  assign prv_skip = adv && prv_drop && (field_active || go) && prv_valid
                  && (!prv_first || prv_field == field_number);

  assign cur_pop = take || cur_discard;
  assign vec_pop = take_vector || vec_discard;
  assign prv_pop = take_prv || prv_discard || prv_skip;
  assign stream_allow = adv && config_valid && (field_active || config_enable);

  // beats that the running field still takes, counted up to three, so that with
  // enable low each input closes once its own part of the field is past the port
  logic [10:0] pairs_left;
  logic [10:0] rows_after;
  logic [10:0] prv_last_row;
  logic [10:0] row_vectors;
  logic [1:0] later_rows;
  logic [1:0] row_blocks;
  logic [3:0] later_vectors;

  function automatic logic [1:0] up_to_three(input logic [10:0] count);
    return count > 11'd3 ? 2'd3 : count[1:0];
  endfunction

  assign closing = field_active && !config_enable;
  assign pairs_left = {1'b0, last_pair} - {1'b0, pair} + 11'd1;
  assign rows_after = last_row - row;
  assign cur_left = fill || !row_final ? 2'd3 : up_to_three(pairs_left);

  // the last row that takes a prv line
  assign prv_last_row = parity ? last_row : last_row - (format ? 11'd3 : 11'd1);

  always_comb begin
    if (!comp_enabled) begin
      prv_left = prv_drop ? 2'd3 : 2'd0;
    end else if (fill || row < prv_last_row) begin
      prv_left = 2'd3;
    end else if (row == prv_last_row) begin
      prv_left = up_to_three(pairs_left);
    end else begin
      prv_left = 2'd0;
    end
  end

  // narrow rows hold fewer than three vectors, so the rows below count too
  assign row_vectors = {4'd0, last_pair[9:3]} - {4'd0, pair[9:3]} + {10'd0, pair[2:0] == 3'd0};
  assign later_rows = up_to_three(rows_after);
  assign row_blocks = up_to_three({4'd0, last_pair[9:3]} + 11'd1);
  assign later_vectors = {2'd0, later_rows} * {2'd0, row_blocks};
  assign vec_left = fill ? 2'd3 : up_to_three(row_vectors + {7'd0, later_vectors});

  // framing by count
  logic cur_error;
  logic prv_error;
  logic vec_error;
  logic vector_row_end;

  assign vector_row_end = (pair | 10'd7) == last_pair;
  assign cur_error = take && ((cur_first != (fill && fill_line == 2'd0 && pair == 10'd0)) || cur_last != line_end);
  assign prv_error = take_prv && ((prv_first == prv_started) || prv_last != line_end);
  assign vec_error = take_vector && ((vec_first != (row_first && pair == 10'd0)) || vec_last != vector_row_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_set <= '0;
      field_start <= 1'b0;
    end else begin
      status_set[STATUS_PARITY] <= start && parity_clash;
      status_set[STATUS_CUR_FRAMING] <= cur_error;
      status_set[STATUS_PRV_FRAMING] <= prv_error;
      status_set[STATUS_VEC_FRAMING] <= vec_error;
      status_set[STATUS_FIELD_SYNC] <= !since_reset && (cur_discard || vec_discard || prv_discard);
      field_start <= start;
    end
  end

  // field state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_active <= 1'b0;
      fill <= 1'b0;
      fill_line <= '0;
      row <= '0;
      pair <= '0;
      parity <= 1'b0;
      field_number <= '0;
      since_reset <= 1'b1;
      prv_drop <= 1'b0;
      comp_enabled <= 1'b0;
      prev_format <= 1'b0;
      prv_started <= 1'b0;
    end else begin
      if (start) begin
        field_active <= 1'b1;
        fill <= 1'b1;
        fill_line <= '0;
        row <= '0;
        pair <= '0;
        parity <= cur_bottom;
        field_number <= cur_field;
        since_reset <= 1'b0;
        prv_drop <= !need_prv || parity_clash;
        comp_enabled <= need_prv && !parity_clash;
        prev_format <= config_format;
        prv_started <= 1'b0;
      end else begin
        if (prv_drop && prv_valid && prv_first && prv_field != field_number && (field_active || go)) begin
          prv_drop <= 1'b0;
        end
        if (take_prv) begin
          prv_started <= 1'b1;
        end
        if (take) begin
          pair <= line_end ? 10'd0 : pair + 10'd1;
        end
        if (take && line_end) begin
          if (fill) begin
            fill_line <= fill_line + 2'd1;
            if (fill_line == 2'd2) begin
              fill <= 1'b0;
            end
          end else if (row_final) begin
            field_active <= 1'b0;
          end else begin
            row <= row + 11'd1;
          end
        end
      end
    end
  end

  // pairs taken and not yet in the output buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (take_row != pair_done) begin
      in_flight <= take_row ? in_flight + 6'd1 : in_flight - 6'd1;
    end
  end

  // active settings, copied from the pending ones while no field is in progress
  logic settings_clk;
  logic settings_load;

  assign settings_load = !field_active && in_flight == 6'd0;

  cup_clock_gate settings_gate (
    .clk(clk),
    .enable(settings_load),
    .test_enable(scan_mode),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pair <= '0;
      last_row <= '0;
      format <= 1'b0;
      threshold <= '0;
      blend_shift <= '0;
      motion_weight <= '0;
    end else begin
      last_pair <= config_pairs - 10'd1;
      last_row <= {config_lines, 1'b0} - 11'd1;
      format <= config_format;
      threshold <= config_threshold;
      blend_shift <= config_blend_shift;
      motion_weight <= config_motion_weight;
    end
  end

endmodule
