Final revision of Luquillo-FBC: the mean candidate D in every predictor.

The predictor forms D from the line above, chooses it ahead of the base
order where -gc < bend < gc and x <= 358, and hands it to the loop as its
diagonal, so both loops keep their depth. The line-buffer window gives
the predictor the x <= 358 flag. The top-level testbench and the encoder
and decoder unit benches read the final revision's cases in
tests/cases/final/.

Apply with patch -p1 from the repository root.

diff --git a/rtl/fbc_decoder.sv b/rtl/fbc_decoder.sv
index f44f5b7..92f6ee9 100644
--- a/rtl/fbc_decoder.sv
+++ b/rtl/fbc_decoder.sv
@@ -148,2 +148,3 @@ module fbc_decoder (
   logic [9:0] g_up_right_right;
+  logic       g_up_right_inside;
   logic [9:0] rb_up_left_left;
@@ -152,2 +153,3 @@ module fbc_decoder (
   logic [9:0] rb_up_right_right;
+  logic       rb_up_right_inside;
   logic       g_out_valid;
@@ -174,2 +176,3 @@ module fbc_decoder (
     .up_right_right    (g_up_right_right),
+    .up_right_inside   (g_up_right_inside),
     .store_valid       (g_out_valid),
@@ -198,2 +201,3 @@ module fbc_decoder (
     .up_right_right    (rb_up_right_right),
+    .up_right_inside   (rb_up_right_inside),
     .store_valid       (rb_out_valid),
@@ -260,8 +264,9 @@ module fbc_decoder (
   fbc_predictor u_predictor_g (
-    .up_left_left   (g_up_left_left),
-    .up_left        (g_up_left),
-    .up_right       (g_up_right),
-    .up_right_right (g_up_right_right),
-    .use_left       (use_left_g),
-    .diagonal       (diagonal_g)
+    .up_left_left    (g_up_left_left),
+    .up_left         (g_up_left),
+    .up_right        (g_up_right),
+    .up_right_right  (g_up_right_right),
+    .up_right_inside (g_up_right_inside),
+    .use_left        (use_left_g),
+    .diagonal        (diagonal_g)
   );
@@ -269,8 +274,9 @@ module fbc_decoder (
   fbc_predictor u_predictor_rb (
-    .up_left_left   (rb_up_left_left),
-    .up_left        (rb_up_left),
-    .up_right       (rb_up_right),
-    .up_right_right (rb_up_right_right),
-    .use_left       (use_left_rb),
-    .diagonal       (diagonal_rb)
+    .up_left_left    (rb_up_left_left),
+    .up_left         (rb_up_left),
+    .up_right        (rb_up_right),
+    .up_right_right  (rb_up_right_right),
+    .up_right_inside (rb_up_right_inside),
+    .use_left        (use_left_rb),
+    .diagonal        (diagonal_rb)
   );
diff --git a/rtl/fbc_encoder.sv b/rtl/fbc_encoder.sv
index 03a8da0..f4db9f1 100644
--- a/rtl/fbc_encoder.sv
+++ b/rtl/fbc_encoder.sv
@@ -63,2 +63,3 @@ module fbc_encoder (
   logic [9:0] g_up_right_right;
+  logic       g_up_right_inside;
   logic       g_window_busy;
@@ -69,2 +70,3 @@ module fbc_encoder (
   logic [9:0] rb_up_right_right;
+  logic       rb_up_right_inside;
   logic       rb_window_busy;
@@ -91,2 +93,3 @@ module fbc_encoder (
     .up_right_right    (g_up_right_right),
+    .up_right_inside   (g_up_right_inside),
     .store_valid       (g_out_valid),
@@ -115,2 +118,3 @@ module fbc_encoder (
     .up_right_right    (rb_up_right_right),
+    .up_right_inside   (rb_up_right_inside),
     .store_valid       (rb_out_valid),
@@ -210,8 +214,9 @@ module fbc_encoder (
   fbc_predictor u_predictor_g (
-    .up_left_left   (g_up_left_left),
-    .up_left        (g_up_left),
-    .up_right       (g_up_right),
-    .up_right_right (g_up_right_right),
-    .use_left       (g_choice_left),
-    .diagonal       (g_choice_diagonal)
+    .up_left_left    (g_up_left_left),
+    .up_left         (g_up_left),
+    .up_right        (g_up_right),
+    .up_right_right  (g_up_right_right),
+    .up_right_inside (g_up_right_inside),
+    .use_left        (g_choice_left),
+    .diagonal        (g_choice_diagonal)
   );
@@ -219,8 +224,9 @@ module fbc_encoder (
   fbc_predictor u_predictor_rb (
-    .up_left_left   (rb_up_left_left),
-    .up_left        (rb_up_left),
-    .up_right       (rb_up_right),
-    .up_right_right (rb_up_right_right),
-    .use_left       (rb_choice_left),
-    .diagonal       (rb_choice_diagonal)
+    .up_left_left    (rb_up_left_left),
+    .up_left         (rb_up_left),
+    .up_right        (rb_up_right),
+    .up_right_right  (rb_up_right_right),
+    .up_right_inside (rb_up_right_inside),
+    .use_left        (rb_choice_left),
+    .diagonal        (rb_choice_diagonal)
   );
diff --git a/rtl/fbc_linebuf_window.sv b/rtl/fbc_linebuf_window.sv
index 639b6e1..433ff16 100644
--- a/rtl/fbc_linebuf_window.sv
+++ b/rtl/fbc_linebuf_window.sv
@@ -15,2 +15,3 @@ module fbc_linebuf_window #(
   output logic [9:0]  up_right_right,
+  output logic        up_right_inside,  // sample x+1 lies in the segment, so x <= 358
 
@@ -237,2 +238,3 @@ module fbc_linebuf_window #(
   assign up_right_right = nearby[4 + SPACING];
+  assign up_right_inside = !(entry_word == 7'(LAST_WORD) && entry_phase == 2'd2);
 
diff --git a/rtl/fbc_predictor.sv b/rtl/fbc_predictor.sv
index 21a5079..ba4b749 100644
--- a/rtl/fbc_predictor.sv
+++ b/rtl/fbc_predictor.sv
@@ -6,2 +6,3 @@ module fbc_predictor (
   input  logic [9:0] up_right_right,
+  input  logic       up_right_inside,   // sample x+1 of the line above lies in the segment
   output logic       use_left,
@@ -10,8 +11,4 @@ module fbc_predictor (
 
-  // Both differences are formed side by side, so no negation follows the subtraction.
-  function automatic logic [9:0] distance(input logic [9:0] a, input logic [9:0] b);
-    logic [10:0] forward;
-    logic [9:0]  backward;
-    forward = {1'b0, a} - {1'b0, b};
-    backward = b - a;
+  // Each difference is also formed backwards beside the step, so no negation follows the subtraction.
+  function automatic logic [9:0] distance(input logic [10:0] forward, input logic [9:0] backward);
     distance = forward[10] ? backward : forward[9:0];
@@ -19,2 +16,11 @@ module fbc_predictor (
 
+  // STEPS ALONG THE LINE ABOVE
+  logic signed [10:0] step_left;        // UL - ULL
+  logic signed [10:0] step_centre;      // UR - UL
+  logic signed [10:0] step_right;       // URR - UR
+
+  assign step_left = {1'b0, up_left} - {1'b0, up_left_left};
+  assign step_centre = {1'b0, up_right} - {1'b0, up_left};
+  assign step_right = {1'b0, up_right_right} - {1'b0, up_right};
+
   // GRADIENTS
@@ -24,14 +30,46 @@ module fbc_predictor (
 
-  assign gradient_left = distance(up_left, up_left_left);
-  assign gradient_centre = distance(up_right, up_left);
-  assign gradient_right = distance(up_right_right, up_right);
+  assign gradient_left = distance(step_left, up_left_left - up_left);
+  assign gradient_centre = distance(step_centre, up_left - up_right);
+  assign gradient_right = distance(step_right, up_right - up_right_right);
+
+  // MEAN CANDIDATE
+  logic signed [11:0] bend;
+  logic signed [11:0] bend_reversed;
+  logic        [10:0] inner;
+  logic signed [12:0] mean_sum;         // inner + (bend >>> 3) + 1, twice the quotient
+
+  assign bend = step_left - step_right;
+  assign bend_reversed = step_right - step_left;
+  assign inner = {1'b0, up_left} + {1'b0, up_right};
+  assign mean_sum = $signed({2'b00, inner}) + (bend >>> 3) + 13'sd1;
 
   // CHOICE
-  logic take_up_left;
+  // The bend is compared in both directions at once to test -gc < bend < gc.
+  logic signed [11:0] centre_limit;
+  logic               take_mean;
+  logic               take_up_left;
 
-  assign use_left = (gradient_centre <= gradient_left) && (gradient_centre <= gradient_right);
+  assign centre_limit = {2'b00, gradient_centre};
+  assign take_mean = up_right_inside && bend < centre_limit && bend_reversed < centre_limit;
+  assign use_left = !take_mean && (gradient_centre <= gradient_left) && (gradient_centre <= gradient_right);
   assign take_up_left = gradient_left <= gradient_right;
 
-  // DIAGONAL CANDIDATE
-  assign diagonal = take_up_left ? up_left : up_right;
+  // CANDIDATE
+  // A chosen mean lies between UL and UR, so its low bits are the prediction and no clamp is needed.
+  assign diagonal = take_mean ? mean_sum[10:1] : take_up_left ? up_left : up_right;
+
+  // ASSERTIONS
+  logic signed [11:0] quotient;
+  logic signed [11:0] lower;
+  logic signed [11:0] upper;
+
+  assign quotient = mean_sum[12:1];
+  assign lower = {2'b00, step_centre[10] ? up_right : up_left};
+  assign upper = {2'b00, step_centre[10] ? up_left : up_right};
+
+  always_comb begin
+    if (take_mean) begin
+      mean_within_diagonals: assert final (quotient >= lower && quotient <= upper);
+    end
+  end
 
diff --git a/tb/fbc_tb_pkg.sv b/tb/fbc_tb_pkg.sv
index b7db3ac..804c146 100644
--- a/tb/fbc_tb_pkg.sv
+++ b/tb/fbc_tb_pkg.sv
@@ -45,3 +45,3 @@ package fbc_tb_pkg;
 
-  localparam string CASE_DIR = "tests/cases/";
+  localparam string CASE_DIR = "tests/cases/final/";
 
diff --git a/tests/unit/decoder/make_streams.py b/tests/unit/decoder/make_streams.py
index 8b5051b..42f7118 100644
--- a/tests/unit/decoder/make_streams.py
+++ b/tests/unit/decoder/make_streams.py
@@ -10,3 +10,4 @@ import fbc_model as model  # noqa: E402
 
-CASE_DIR = os.path.join(ROOT, "tests", "cases")
+CASE_DIR = os.path.join(ROOT, "tests", "cases", "final")
+REVISION = "final"
 LINES = 16
@@ -55,3 +56,3 @@ def model_pixels(records):
             above = None
-        result = model.decode_segment(words, 0, above)
+        result = model.decode_segment(words, 0, above, REVISION)
         above = result["recon"]
diff --git a/tests/unit/encoder/encoder_tb.sv b/tests/unit/encoder/encoder_tb.sv
index 17759d8..147f618 100644
--- a/tests/unit/encoder/encoder_tb.sv
+++ b/tests/unit/encoder/encoder_tb.sv
@@ -187,5 +187,5 @@ module encoder_tb;
     string path;
-    path = {"tests/cases/", name, ".pix.hex"};
+    path = {"tests/cases/final/", name, ".pix.hex"};
     $readmemh(path, beat);
-    path = {"tests/cases/", name, ".rec.hex"};
+    path = {"tests/cases/final/", name, ".rec.hex"};
     $readmemh(path, expected);
