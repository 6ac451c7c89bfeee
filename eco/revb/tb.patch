--- a/tb/cup_model_pkg.sv
+++ b/tb/cup_model_pkg.sv
@@ -37,6 +37,7 @@
     int threshold;
     int shift;
     int motion_weight;
+    int detect_mode;
   } settings_t;
 
   // register file view
@@ -45,6 +46,7 @@
     settings_t s;
     s.enable = int'(control[0]);
     s.format = int'(control[1]);
+    s.detect_mode = int'(control[3:2]);
     s.width = int'(geometry[9:0]);
     s.lines = int'(geometry[25:16]);
     s.threshold = int'(threshold[15:0]);
@@ -54,7 +56,7 @@
   endfunction
 
   function automatic logic [31:0] encode_control(settings_t s);
-    return {30'd0, s.format[0], s.enable[0]};
+    return {28'd0, s.detect_mode[1:0], s.format[0], s.enable[0]};
   endfunction
 
   function automatic logic [31:0] encode_geometry(settings_t s);
@@ -69,6 +71,13 @@
     return {16'd0, s.motion_weight[7:0], 5'd0, s.shift[2:0]};
   endfunction
 
+  // the blend's flag under DETECT_MODE
+  function automatic bit blend_flag(int mode, bit detected);
+    if (mode == 1) return 0;
+    if (mode == 2) return 1;
+    return detected;
+  endfunction
+
   function automatic int clamp(int value, int low, int high);
     if (value < low) return low;
     if (value > high) return high;
@@ -626,6 +635,7 @@
             bit flag;
             out_beat_t beat;
             flag = own ? kept_flag[x / BLOCK_PAIRS] : block_flag[x / BLOCK_PAIRS];
+            flag = blend_flag(settings.detect_mode, flag);
             if (phase <= 4) begin
               guide_cb = 4 * store_cb[width + x];
               guide_cr = 4 * store_cr[width + x];
--- a/tb/cup_tb.sv
+++ b/tb/cup_tb.sv
@@ -11,6 +11,7 @@
   localparam int STATUS_INDEX = 4;
   localparam int FLAGGED_INDEX = 5;
   localparam int FIELDS_INDEX = 6;
+  localparam logic [31:0] IDENTITY_VALUE = 32'h4355_5002;
 
   typedef struct {
     logic [47:0] data;
@@ -301,18 +302,20 @@
     s.threshold = threshold;
     s.shift = shift;
     s.motion_weight = motion_weight;
+    s.detect_mode = 0;
     return s;
   endfunction
 
   function automatic bit same_settings(settings_t a, settings_t b);
     return a.enable == b.enable && a.format == b.format && a.width == b.width &&
            a.lines == b.lines && a.threshold == b.threshold && a.shift == b.shift &&
-           a.motion_weight == b.motion_weight;
+           a.motion_weight == b.motion_weight && a.detect_mode == b.detect_mode;
   endfunction
 
   function automatic string settings_text(settings_t s);
-    return $sformatf("enable %0d format %0d W %0d N %0d threshold %0d shift %0d weight %0d", s.enable,
-                     s.format, s.width, s.lines, s.threshold, s.shift, s.motion_weight);
+    return $sformatf("enable %0d format %0d W %0d N %0d threshold %0d shift %0d weight %0d mode %0d",
+                     s.enable, s.format, s.width, s.lines, s.threshold, s.shift, s.motion_weight,
+                     s.detect_mode);
   endfunction
 
   // fields and sources
@@ -795,7 +798,7 @@
         known = status_mask[2];
         return fields_expected;
       end
-      7: return IDENTITY;
+      7: return IDENTITY_VALUE;
       default: return 32'd0;
     endcase
   endfunction
@@ -815,7 +818,7 @@
     if (reg_we) begin
       case (index)
         0: begin
-          reg_file[0] = reg_wdata & 32'h0000_0003;
+          reg_file[0] = reg_wdata & 32'h0000_000F;
           if (reg_wdata[8]) begin
             status_expected = 0;
             flagged_expected = 0;
@@ -1068,8 +1071,12 @@
 
   // status read back once both sides are quiet
   task automatic check_status(string where);
-    logic [31:0] value;
     wait_idle();
+    read_status(where);
+  endtask
+
+  task automatic read_status(string where);
+    logic [31:0] value;
     repeat (40) @(posedge clk_reg);
     status_mask = 3'b111;
     reg_read(ADDR_STATUS, value);
@@ -1270,9 +1277,29 @@
     f.build_streams();
   endfunction
 
+  // pairs of a field, from a row on, that another DETECT_MODE would change
+  function automatic int mode_changes(cup_field f, int mode, int from_row);
+    out_beat_t kept[$];
+    int own_mode;
+    int count;
+    kept = f.expected;
+    own_mode = f.settings.detect_mode;
+    f.settings.detect_mode = mode;
+    f.predict(f.comp_enabled);
+    count = 0;
+    for (int i = from_row * f.width; i < kept.size(); i++) begin
+      if (f.expected[i] != kept[i]) count++;
+    end
+    f.settings.detect_mode = own_mode;
+    f.predict(f.comp_enabled);
+    return count;
+  endfunction
+
   task automatic run_combed();
     settings_t s;
-    field_track fields [5];
+    field_track fields [6];
+    int modes [6] = '{0, 0, 2, 3, 1, 0};
+    int write_row;
     int flagged;
     int valid;
     s = make_settings(FORMAT_422, 64, 12, 120, 2, 40);
@@ -1281,17 +1308,51 @@
     expect_gapless = 1;
     exact_latency = 1;
     check_latency = 1;
-    for (int i = 0; i < 5; i++) begin
+    for (int i = 0; i < 6; i++) begin
+      s.detect_mode = modes[i];
       fields[i] = make_field(i % 2, s, 100);
       edge_content(fields[i], i);
-      queue_field(fields[i], 1);
     end
-    wait_done(fields[4]);
+
+    // DETECT_MODE is written at row 8 of the field before the one that runs on
+    // it, from field 1 on, because field 0 has no compensated candidate
+    write_row = 8;
+    queue_field(fields[0], 1);
+    queue_field(fields[1], 1);
+    for (int i = 2; i < 6; i++) begin
+      queue_field(fields[i], 0);
+      wait_cur_beat(fields[i - 1], (3 + write_row) * 64);
+      apply_settings(fields[i].field.settings);
+      if (fields[i - 1].finished() || fields[i - 1].cur_accepted > (3 + write_row + 1) * 64)
+        fail($sformatf("scenario: DETECT_MODE %0d was not written inside field %0d", modes[i], i - 1));
+      settle();
+      wait_done(fields[i - 1]);
+      read_status($sformatf("combed field %0d in DETECT_MODE %0d", i - 1, modes[i - 1]));
+      open_gate(fields[i]);
+    end
+    wait_done(fields[5]);
+
     flagged = 0;
     valid = 0;
     foreach (fields[i]) begin
-      flagged += fields[i].field.flagged;
-      valid += fields[i].field.valid_blocks;
+      cup_field f;
+      f = fields[i].field;
+      flagged += f.flagged;
+      valid += f.valid_blocks;
+      if (modes[i] == 1 || modes[i] == 2) begin
+        if (f.flagged == 0 || f.flagged == f.valid_blocks)
+          fail($sformatf("scenario: field %0d in DETECT_MODE %0d has %0d of %0d blocks flagged", i, modes[i],
+                         f.flagged, f.valid_blocks));
+      end
+      if (i > 1) begin
+        int next_changes;
+        int running_changes;
+        next_changes = mode_changes(f, modes[i - 1], 0);
+        running_changes = mode_changes(fields[i - 1].field, modes[i], write_row + 1);
+        $display("combed: DETECT_MODE %0d to %0d changes %0d pairs of field %0d and would change %0d of field %0d",
+                 modes[i - 1], modes[i], next_changes, i, running_changes, i - 1);
+        if (next_changes == 0 || running_changes == 0) fail("scenario: a DETECT_MODE write changes no pair");
+      end
     end
     $display("combed: %0d of %0d blocks flagged", flagged, valid);
     if (flagged == 0 || flagged == valid) fail("scenario: the edge flags no block or every block");
@@ -1445,6 +1506,10 @@
     reg_read(ADDR_CONTROL, value);
     reg_write(ADDR_CONTROL, 32'h0000_0000);
     reg_read(ADDR_CONTROL, value);
+    reg_write(ADDR_CONTROL, 32'h0000_0004);
+    reg_read(ADDR_CONTROL, value);
+    reg_write(ADDR_CONTROL, 32'h0000_0008);
+    reg_read(ADDR_CONTROL, value);
     reg_write(ADDR_GEOMETRY, 32'h0000_0000);
     reg_read(ADDR_GEOMETRY, value);
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
@@ -1588,6 +1653,7 @@
     real release_time;
     int ticket;
     int taken;
+    int modes [8] = '{2, 0, 2, 1, 2, 3, 2, 0};
     s = make_settings(FORMAT_422, 16, 4, 200, 2, 120);
     apply_settings(s);
     settle();
@@ -1602,6 +1668,7 @@
     for (int offset = -3; offset < 5; offset++) begin
       next = s;
       next.format = 1 - s.format;
+      next.detect_mode = modes[offset + 3];
       @(posedge clk_reg);
       write_edge = $realtime + rise_period[1];
       pending_edge = pending_change(write_edge, rise_period[1], last_rise[0], rise_period[0]);
@@ -1619,8 +1686,10 @@
         fail($sformatf("scenario: field %0d was accepted at %0.3f ns, not %0.3f ns", t.field.id, t.accept_time,
                        accept_edge));
       if (same_settings(t.field.settings, next)) taken++;
-      $display("crossing: pending change %0d clocks before the start of field %0d, which runs on format %0d",
-               offset, t.field.id, t.field.settings.format);
+      else if (mode_changes(t.field, next.detect_mode, 0) == 0)
+        fail($sformatf("scenario: DETECT_MODE %0d changes no pair of field %0d", next.detect_mode, t.field.id));
+      $display("crossing: pending change %0d clocks before the start of field %0d, which runs on format %0d mode %0d",
+               offset, t.field.id, t.field.settings.format, t.field.settings.detect_mode);
 
       // the next field starts after the transfer has settled
       t = make_field(next_parity(), next, 90);
@@ -1636,6 +1705,7 @@
     // the first round's reset, so the configuration request is high when its
     // reset pulls it low, and the video side takes the holding register again.
     for (int round = 0; round < 2; round++) begin
+      s.detect_mode = 2;
       reg_write(ADDR_CONTROL, encode_control(s));
       settle();
       t = make_field(next_parity(), s, 90);
@@ -1653,6 +1723,7 @@
       wait_done(t);
       if (t.accept_time < 0.0 || t.accept_time > release_time - 100.0)
         fail($sformatf("scenario: field %0d did not start inside the register reset", t.field.id));
+      if (mode_changes(t.field, 0, 0) == 0) fail("scenario: DETECT_MODE 0 changes no pair inside the register reset");
       reset_values = decode_settings(RESET_CONTROL, RESET_GEOMETRY, RESET_THRESHOLD, RESET_BLEND);
       reset_values.width = s.width;
       reset_values.lines = s.lines;
@@ -1661,6 +1732,7 @@
       t = make_field(next_parity(), reset_values, 90);
       queue_field(t, 1);
       wait_done(t);
+      if (mode_changes(t.field, 2, 0) == 0) fail("scenario: DETECT_MODE 2 changes no pair after the register reset");
       s = reset_values;
     end
 
@@ -1739,10 +1811,12 @@
     wait_done(t[13]);
     check_status("after lead-in resets");
 
-    // two writes, then a lone video reset: the values come back
+    // three writes, then a lone video reset: the values come back
     s = make_settings(FORMAT_422, 48, 8, 250, 1, 200);
+    s.detect_mode = 2;
     ticket = post_request(1, ADDR_GEOMETRY, encode_geometry(s));
     ticket = post_request(1, ADDR_BLEND, encode_blend(s));
+    ticket = post_request(1, ADDR_CONTROL, encode_control(s));
     wait_request(ticket);
     video_reset(100.0);
     settle();
@@ -1751,6 +1825,7 @@
       queue_field(t[i], 1);
     end
     wait_done(t[15]);
+    if (mode_changes(t[15].field, 0, 0) == 0) fail("scenario: DETECT_MODE 2 changes no pair after the video reset");
     check_status("after writes and a reset");
 
     // a reset that ends as the field start is offered
@@ -1779,6 +1854,7 @@
     int ticket;
     int outputs_before;
     s = make_settings(FORMAT_422, 48, 6, 500, 2, 100);
+    s.detect_mode = 2;
     apply_settings(s);
     settle();
     check_latency = 1;
@@ -1810,6 +1886,7 @@
     settle();
     t[2].gate = 1;
     t[3].gate = 1;
+    if (mode_changes(t[1].field, 0, 4) == 0) fail("scenario: DETECT_MODE 2 changes no pair after the register reset");
 
     // bus reset in mid-traffic, then one at its minimum length
     wait_cur_beat(t[2], 6 * 48);
@@ -2093,6 +2170,7 @@
     real limit;
     real release_time;
     next = make_settings(FORMAT_422, 24, 4, 700, 5, 33);
+    next.detect_mode = 1;
     apply_settings(next);
     settle();
     t = make_field(next_parity(), next, 90);
