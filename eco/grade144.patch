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
