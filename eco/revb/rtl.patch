--- a/rtl/cup_pkg.sv
+++ b/rtl/cup_pkg.sv
@@ -43,7 +43,7 @@
   localparam logic [31:0] RESET_GEOMETRY = 32'h021C_03C0;
   localparam logic [31:0] RESET_THRESHOLD = 32'h0000_0100;
   localparam logic [31:0] RESET_BLEND = 32'h0000_4003;
-  localparam logic [31:0] IDENTITY = 32'h4355_5001;
+  localparam logic [31:0] IDENTITY = 32'h4355_5002;
 
   // sticky status bits
   localparam int STATUS_PARITY = 0;
--- a/rtl/cup_regs.sv
+++ b/rtl/cup_regs.sv
@@ -25,6 +25,7 @@
   output logic [15:0] config_threshold,
   output logic [2:0]  config_blend_shift,
   output logic [7:0]  config_motion_weight,
+  output logic [1:0]  config_detect_mode,
   input  logic [4:0]  status_set,
   input  logic        flag_pulse,
   input  logic        field_pulse
@@ -145,6 +146,21 @@
     end
   end
 
+  // detection mode, register file
+
+  logic [1:0] file_mode;
+  logic       write_control;
+
+  assign write_control = write & (taken_addr == ADDR_CONTROL[7:2]);
+
+  always_ff @(posedge clk_reg) begin
+    if (!srst_reg_n) begin
+      file_mode <= RESET_CONTROL[3:2];
+    end else if (write_control) begin
+      file_mode <= taken_data[3:2];
+    end
+  end
+
   // read port
 
   status_t     status_copy;
@@ -156,6 +172,7 @@
       ADDR_CONTROL[7:2]: begin
         read_data[0] = file.enable;
         read_data[1] = file.format;
+        read_data[3:2] = file_mode;
       end
       ADDR_GEOMETRY[7:2]: begin
         read_data[9:0] = file.pairs;
@@ -283,6 +300,16 @@
     end
   end
 
+  // hold_mode has no reset, for the same reason as config_hold. It takes an
+  // enable rather than a clock gate, so that spare cells can build it.
+  logic [1:0] hold_mode;
+
+  always_ff @(posedge clk_reg) begin
+    if (config_send) begin
+      hold_mode <= file_mode;
+    end
+  end
+
   // configuration take, video side
 
   logic      config_request_sync;
@@ -348,6 +375,19 @@
   assign config_blend_shift = pending.blend_shift;
   assign config_motion_weight = pending.motion_weight;
 
+  // detection mode, pending copy
+  logic [1:0] pending_mode;
+
+  always_ff @(posedge clk_video or negedge rst_video_n) begin
+    if (!rst_video_n) begin
+      pending_mode <= RESET_CONTROL[3:2];
+    end else if (config_take) begin
+      pending_mode <= hold_mode;
+    end
+  end
+
+  assign config_detect_mode = pending_mode;
+
   // status and counters, video side
 
   // The events reach status through two flops without reset. A video reset
--- a/rtl/cup_field_ctrl.sv
+++ b/rtl/cup_field_ctrl.sv
@@ -14,6 +14,7 @@
   input  logic [15:0] config_threshold,
   input  logic [2:0] config_blend_shift,
   input  logic [7:0] config_motion_weight,
+  input  logic [1:0] config_detect_mode,
 
   input  logic cur_valid,
   input  logic [3:0] cur_user,
@@ -55,6 +56,7 @@
   output logic [15:0] threshold,
   output logic [2:0] blend_shift,
   output logic [7:0] motion_weight,
+  output logic [1:0] detect_mode,
 
   output logic field_start,
   output logic [STATUS_BITS-1:0] status_set
@@ -389,4 +391,13 @@
     end
   end
 
+  // detection mode, active copy, on the same enable as the gated settings
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      detect_mode <= 2'd0;
+    end else if (settings_load) begin
+      detect_mode <= config_detect_mode;
+    end
+  end
+
 endmodule
--- a/rtl/cup_top.sv
+++ b/rtl/cup_top.sv
@@ -101,6 +101,7 @@
   logic [15:0] config_threshold;
   logic [2:0] config_blend_shift;
   logic [7:0] config_motion_weight;
+  logic [1:0] config_detect_mode;
   logic [STATUS_BITS-1:0] status_set;
   logic flag_pulse;
   logic field_pulse;
@@ -127,6 +128,7 @@
     .config_threshold(config_threshold),
     .config_blend_shift(config_blend_shift),
     .config_motion_weight(config_motion_weight),
+    .config_detect_mode(config_detect_mode),
     .status_set(status_set),
     .flag_pulse(flag_pulse),
     .field_pulse(field_pulse)
@@ -211,6 +213,7 @@
   logic [15:0] threshold;
   logic [2:0] blend_shift;
   logic [7:0] motion_weight;
+  logic [1:0] detect_mode;
   logic field_start;
   logic pair_done;
 
@@ -227,6 +230,7 @@
     .config_threshold(config_threshold),
     .config_blend_shift(config_blend_shift),
     .config_motion_weight(config_motion_weight),
+    .config_detect_mode(config_detect_mode),
     .cur_valid(cur_valid),
     .cur_user(cur_head[CUR_WIDTH +: 4]),
     .cur_last(cur_head[CUR_WIDTH+4]),
@@ -264,6 +268,7 @@
     .threshold(threshold),
     .blend_shift(blend_shift),
     .motion_weight(motion_weight),
+    .detect_mode(detect_mode),
     .field_start(field_start),
     .status_set(status_set)
   );
@@ -468,6 +473,11 @@
     .read_flag(read_flag)
   );
 
+  // detection mode at the blend only, so that flag_pulse keeps the detector's own decisions
+  logic mix_flag;
+
+  assign mix_flag = (detect_mode == 2'd2) | ((detect_mode != 2'd1) & read_flag);
+
   // blend: column statistics and fit in the front, mix in the back
   logic [9:0] column_max;
   logic [9:0] column_min;
@@ -521,7 +531,7 @@
     .mix_valid(mix_valid),
     .mix_row_start(mix_row_start),
     .mix_comp_valid(mix_comp_valid),
-    .mix_flag(read_flag),
+    .mix_flag(mix_flag),
     .mix_intra(mix_intra),
     .mix_comp(mix_comp),
     .mix_intra_residual(mix_intra_residual),
