--- a/design.json
+++ b/design.json
@@ -38,8 +38,8 @@
   "clocks": [
     {
       "port": "codec_clk",
-      "period_ns": 7.44,
-      "target_ns": 7.44
+      "period_ns": 6.2,
+      "target_ns": 6.2
     },
     {
       "port": "hclk",
@@ -101,7 +101,7 @@
   "flow": {
     "config": "Makefile",
     "sdc": [
-      "constraints/luquillo_fbc_func.sdc"
+      "constraints/luquillo_fbc_144_func.sdc"
     ]
   },
   "goal": {
--- a/rtl/fbc_ctrl.sv
+++ b/rtl/fbc_ctrl.sv
@@ -14,7 +14,9 @@
   input  logic               frame_request,
   output logic               frame_grant,
   output logic [11:0]        enc_frame_lines,
-  output logic [11:0]        enc_line_limit,
+  output logic [11:0]        war_lines,      // lines that the encoder frame may overwrite
+  output logic [11:0]        war_done,       // of those, lines that the decoder has read
+  output logic               war_moved,      // the encoder frame has another base
   input  logic               enc_frame_end,
   input  logic               beat_dropped,
   input  logic               sof_ignored,
@@ -53,8 +55,6 @@
   output logic [3:0]         sof_errors
 );
 
-  localparam logic [11:0] ALL_LINES = 12'hFFF;
-
   // LINE EVENTS
   // The line-done pulses come from the north strip and are registered here
   // before they reach the counts. A line then counts as written or returned a
@@ -253,9 +253,6 @@
   // addresses when both frames have the same base, so an encoder frame at
   // another base waits until that decoder frame has received every line.
   logic [11:0] war_skip;
-  logic [11:0] war_lines;
-  logic [11:0] war_done;
-  logic        war_moved;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -275,19 +272,6 @@
     end
   end
 
-  // The limit is registered because the distributor is across the die, so it
-  // lags the counts by a cycle. It only grows within an encoder frame, and the
-  // distributor waits out the lag at a frame start.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      enc_line_limit <= ALL_LINES;
-    end else if (war_done == war_lines) begin
-      enc_line_limit <= ALL_LINES;
-    end else begin
-      enc_line_limit <= war_moved ? 12'd0 : war_done;
-    end
-  end
-
   // READ WAITS
   // The split is held once every line it may read has come back. The wait is
   // counted a cycle later, from a register.
--- a/rtl/fbc_distributor.sv
+++ b/rtl/fbc_distributor.sv
@@ -27,7 +27,9 @@
   output logic                     frame_request,
   input  logic                     frame_grant,
   input  logic [11:0]              frame_lines,
-  input  logic [11:0]              line_limit,
+  input  logic [11:0]              war_lines,      // lines that the frame may overwrite
+  input  logic [11:0]              war_done,       // of those, lines already read
+  input  logic                     war_moved,      // the frame has another base than the decoder's
   output logic                     frame_end,
   output logic                     beat_dropped,
   output logic                     sof_ignored,
@@ -35,6 +37,7 @@
 );
 
   localparam int DEPTH = 2;
+  localparam logic [11:0] ALL_LINES = 12'hFFF;
   localparam logic [8:0] LAST_PIXEL = 9'(SEGMENT_PIXELS - 1);
 
   // PIN REGISTERS
@@ -136,6 +139,7 @@
   logic        frame_last;
   logic        line_open;
   logic        line_waits;
+  logic [11:0] line_limit;
   logic        limit_this_line;  // line < limit, a cycle old
   logic        limit_next_line;  // line + 1 < limit, a cycle old
   logic        line_stepped;
@@ -191,6 +195,20 @@
   end
 
   // LINE LIMIT
+  // The limit is registered here, beside its compares, and the counts that it
+  // is formed from cross the die in a cycle of their own. It lags the counts
+  // by a cycle, only grows within an encoder frame, and is waited out at a
+  // frame start.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_limit <= ALL_LINES;
+    end else if (war_done == war_lines) begin
+      line_limit <= ALL_LINES;
+    end else begin
+      line_limit <= war_moved ? 12'd0 : war_done;
+    end
+  end
+
   // The compare with the limit is registered, for this line and for the next
   // so that a line can follow the last without a gap. The limit reaches here
   // a cycle late and the compare adds one more, which is safe because the
--- a/rtl/luquillo_fbc.sv
+++ b/rtl/luquillo_fbc.sv
@@ -137,7 +137,9 @@
   logic                     frame_request;
   logic                     frame_grant;
   logic [11:0]              enc_frame_lines;
-  logic [11:0]              enc_line_limit;
+  logic [11:0]              war_lines;
+  logic [11:0]              war_done;
+  logic                     war_moved;
   logic                     enc_frame_end;
   logic                     beat_dropped;
   logic                     sof_ignored;
@@ -188,7 +190,9 @@
     .frame_request      (frame_request),
     .frame_grant        (frame_grant),
     .enc_frame_lines    (enc_frame_lines),
-    .enc_line_limit     (enc_line_limit),
+    .war_lines          (war_lines),
+    .war_done           (war_done),
+    .war_moved          (war_moved),
     .enc_frame_end      (enc_frame_end),
     .beat_dropped       (beat_dropped),
     .sof_ignored        (sof_ignored),
@@ -240,7 +244,9 @@
     .frame_request (frame_request),
     .frame_grant   (frame_grant),
     .frame_lines   (enc_frame_lines),
-    .line_limit    (enc_line_limit),
+    .war_lines     (war_lines),
+    .war_done      (war_done),
+    .war_moved     (war_moved),
     .frame_end     (enc_frame_end),
     .beat_dropped  (beat_dropped),
     .sof_ignored   (sof_ignored),
--- a/tests/unit/infra/fbc_sequencing_tb.sv
+++ b/tests/unit/infra/fbc_sequencing_tb.sv
@@ -29,7 +29,9 @@
   logic                     frame_request;
   logic                     frame_grant;
   logic [11:0]              enc_frame_lines;
-  logic [11:0]              enc_line_limit;
+  logic [11:0]              war_lines;
+  logic [11:0]              war_done;
+  logic                     war_moved;
   logic                     enc_frame_end;
   logic                     beat_dropped;
   logic                     sof_ignored;
@@ -65,7 +67,7 @@
     .pix_valid(pix_valid), .pix_data(pix_data), .pix_sol(pix_sol), .pix_sof(pix_sof),
     .lane_load(lane_load), .enc_room(enc_room),
     .input_open(1'b1), .frame_enable(cfg_enable), .frame_request(frame_request), .frame_grant(frame_grant),
-    .frame_lines(enc_frame_lines), .line_limit(enc_line_limit),
+    .frame_lines(enc_frame_lines), .war_lines(war_lines), .war_done(war_done), .war_moved(war_moved),
     .frame_end(enc_frame_end), .beat_dropped(beat_dropped), .sof_ignored(sof_ignored), .line_held(line_held)
   );
 
@@ -73,7 +75,7 @@
     .clk(clk), .rst_n(rst_n),
     .cfg_enable(cfg_enable), .cfg_line_count(cfg_line_count), .cfg_fm_base(cfg_fm_base),
     .frame_request(frame_request), .frame_grant(frame_grant),
-    .enc_frame_lines(enc_frame_lines), .enc_line_limit(enc_line_limit),
+    .enc_frame_lines(enc_frame_lines), .war_lines(war_lines), .war_done(war_done), .war_moved(war_moved),
     .enc_frame_end(enc_frame_end), .beat_dropped(beat_dropped), .sof_ignored(sof_ignored), .line_held(line_held),
     .enc_frame_base(enc_frame_base), .wr_line_done(wr_line_done), .wr_line_done_first(1'b0),
     .rd_frame_start(rd_frame_start), .rd_frame_base(rd_frame_base), .rd_frame_lines(rd_frame_lines),
