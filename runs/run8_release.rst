Run 8: release runs of both revisions
=====================================

Each revision's routed layout, as built by runs 6 and 7 in the clean clone,
was judged again with the release bars: ``signoff run --release``, with
nothing open and every figure within 2% of runs/signoff.csv. The base ran
the sign-off command alone (``--out`` of its own, beside the final
revision's run, 49 minutes); the final revision ran as
``make signoff REVISION=final SIGNOFF_ARGS=--release`` at commit 011b269,
with the project's own checks after it. A release of over 10,000 cells
leaves out the kit's extra DRC rules; runs 6 and 7a ran them on the same
GDS files and found nothing.

Base
----

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1127 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       13 of 13 items passed, 1615 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS luquillo_fbc-base: 31 passed; not applicable: frozen, rebuilt, levels

Final revision
--------------

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 448 s
   PASS  drc          3 of 3 items passed, 1198 s
   PASS  faults       13 of 13 items passed, 1621 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS luquillo_fbc-final: 32 passed; not applicable: rebuilt, levels

The figures equal run 7a's (setup +0.275 ns, hold +0.095 ns, IR drop
0.139%, line_cycles 365). The fault that run 7a missed
(``scan_enable_tree_slow``) is caught in both revisions' runs.

The project's own checks after the final revision's release run passed but
one: the scan shift failed chains 0 and 3, with the data one or two cycles
off. The chains traced in the netlist had the stitched lengths (2,417 and
2,420 flops). The cause was the check itself: it rebuilt its simulation
model only when the netlist was newer than the model, in one folder for
both revisions, so the final revision's netlist (built at 01:02) ran on the
base's model (built at 03:05), whose chains 0 and 3 are one flop longer and
one flop shorter. The model now lives beside its netlist and is rebuilt on a
change of content (commit b1e3c88). Rerun on the final revision's netlist:

.. code-block:: text

   chain 0 codec_clk length 2417: pass, 0 of 200 bits wrong
   chain 3 codec_clk length 2420: pass, 0 of 200 bits wrong
   chain 7      hclk length 198: pass, 0 of 200 bits wrong
   SCAN PASS

(all eight chains pass, 0 of 200 bits wrong each; 12.6 minutes, most of it
the model's build).

The other own checks of the final revision passed in the same make call:
insertion delay 2.269 ns (codec_clk) and 0.676 ns (hclk), port registers
within 0.221 ns of their mean, outline, pins and Metal5 straps, the scan
enable tree at 9.35 ns (slack +19.58 ns) and the test mode tree at 5.62 ns
(+23.66 ns), no TopMetal2, the four-state reset check (3 passed), and the
hand-off checks (abstract equal to the DEF, outline and pins equal to the
base's, 1,982 model arcs within 2.4 ps of flat timing at each corner).
