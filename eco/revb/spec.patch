--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -314,6 +314,42 @@
 reach and for every pair of a field whose compensated candidate is disabled
 (interface document, Field start and stream alignment).
 
+Detection mode
+~~~~~~~~~~~~~~
+
+Revision B adds one CONTROL field and a new IDENTITY value, and changes
+nothing else.
+
+.. list-table:: Register changes of revision B
+   :header-rows: 1
+   :widths: 16 22 20 42
+
+   * - register
+     - field
+     - revision A
+     - revision B
+   * - CONTROL (0x00)
+     - [3:2] DETECT_MODE, RW, reset 0
+     - not stored, reads 0
+     - 0 automatic (the detector's flag, as in revision A), 1 no block is
+       treated as flagged, 2 every block is treated as flagged, 3 as 0
+   * - IDENTITY (0x1C)
+     - [31:0]
+     - 0x4355_5001
+     - 0x4355_5002
+
+DETECT_MODE replaces ``flag`` only in the target rule above, which then
+reads::
+
+    flag_b = (DETECT_MODE == 2) || (DETECT_MODE != 1 && flag)
+    t      = 0                  if not valid or flag_b
+
+The detector, its kept flags and FLAGGED are unchanged, so FLAGGED counts the
+detector's own decisions in every mode and the converter's software still
+sees the source while the mode overrides it. Every other rule of the blend
+holds. DETECT_MODE is a field setting like the others, so it takes effect at
+the next field start and never inside a field.
+
 Line stores
 -----------
 
@@ -439,6 +475,41 @@
 pins run on a clock gated by the pipeline advance, because a macro's read
 data can hold through a stall only if the macro is not clocked.
 
+DETECT_MODE reaches clk_video through four registers of two flops each, in
+parallel with the settings banks. Revision B takes them onto spare cells, so
+each is a plain register with an enable on an ungated clock, which a spare
+flop and a spare mux2 can build.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 18 24 22 36
+
+   * - stage
+     - register
+     - clock and reset
+     - loads
+   * - register file
+     - regs.file_mode
+     - clk_reg, rst_reg_n
+     - reg_wdata[3:2] on a write to CONTROL
+   * - holding register
+     - regs.hold_mode
+     - clk_reg, none
+     - file_mode when config_send is high
+   * - pending copy
+     - regs.pending_mode
+     - clk_video, rst_video_n
+     - hold_mode when config_take is high
+   * - active copy
+     - field_ctrl.detect_mode
+     - clk_video, rst_video_n
+     - config_detect_mode when settings_load is high, while no field is in
+       progress
+
+Like config_hold, hold_mode has no reset, so a register reset cannot change it
+under a transfer that the video side is taking. It crosses to clk_video under
+the same scheme, qualified by the synchronised configuration request.
+
 Cell budget
 -----------
 
@@ -601,6 +672,11 @@
 then shows scan_in at scan_out ``L`` cycles later, since a lockup latch adds
 no cycle.
 
+Revision B's own flops sit on spare cells outside the scan chains, and the
+chains stay as revision A stitched them. Scan therefore does not cover the
+eight DETECT_MODE flops or their next-state logic, a loss of test coverage
+against revision A.
+
 Closure margins
 ---------------
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -255,9 +255,9 @@
      - CONTROL
      - RW
      - 0x0000_0001
-     - [0] enable, [1] format (0 4:2:2, 1 4:2:0), [8] clear (write 1 to clear
-       STATUS, FLAGGED and FIELDS; reads 0; a write also writes enable and
-       format)
+     - [0] enable, [1] format (0 4:2:2, 1 4:2:0), [3:2] DETECT_MODE, [8] clear
+       (write 1 to clear STATUS, FLAGGED and FIELDS; reads 0; a write also
+       writes enable, format and DETECT_MODE)
    * - 0x04
      - GEOMETRY
      - RW
@@ -293,7 +293,7 @@
    * - 0x1C
      - IDENTITY
      - RO
-     - 0x4355_5001
+     - 0x4355_5002
      - [31:0] block identity and version
 
 Bits that the map does not list are not stored and read as zero. Writes to
@@ -303,6 +303,11 @@
 stored as written and give undefined pictures, though the block still keeps
 its framing by count.
 
+DETECT_MODE replaces the detector's flag where the blend reads it. Mode 1
+treats no block as flagged, mode 2 treats every block as flagged, and modes 0
+and 3 use the detector's flag. Like the other settings, it takes effect at the
+next field start. FLAGGED counts the detector's own decisions in every mode.
+
 While CONTROL.enable is low each input closes as soon as its own part of the
 running field has passed the port, so no beat of a later field is taken. The
 running field completes. The one exception is prv in a field whose
