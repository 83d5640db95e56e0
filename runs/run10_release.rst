Runs 10 and 11: release 1.1 of both revisions
==============================================

Each revision was built from a fresh clone of commit c858af6 with
``make signoff SIGNOFF_ARGS=--record``: the base in one clone (run 10) and
the final revision in another with ``make signoff REVISION=final`` alone
(run 11), which built the base's routed layout and hand-off set first. The
two ran side by side on 15 cores, about 2.5 hours each, most of it in DRC
with the kit's extra rules (70 minutes, one core each) and in the faults
(77 minutes), whose scan shift builds a netlist simulation of 35 minutes
for the clean copy and again for the spoiled one. The layouts equal those
of runs 9h and 11 in the working tree.

Sign-off
--------

.. code-block:: text

   base (run 10)
   PASS  drc          3 of 3 items passed, 4212 s
   PASS  lvs          10 of 10 items passed, 870 s
   PASS  power        4 of 4 items passed, 478 s
   ERROR faults       12 of 14 items passed, 4589 s
           error sram_turned: the command fails without the fault: ... check-floorplan] Error 1
           error region_overfull: the command fails without the fault: ... check-floorplan] Error 1
   figures: ... power_mw=83.137 period_ns=7.44 setup_slack_ns=0.19031 hold_slack_ns=0.066477 ...
   SIGNOFF FAIL luquillo_fbc-base (not signed off): 29 passed; failed: faults

   final (run 11)
   ERROR faults       13 of 15 items passed, 4688 s
   figures: ... power_mw=84.015 period_ns=7.44 setup_slack_ns=0.4087 hold_slack_ns=0.062797 ...
   SIGNOFF FAIL luquillo_fbc-final (not signed off): 30 passed; failed: faults

Every check passed but the faults. The floorplan check, which two faults
plant into, failed on the clean copy: it held utilization within one point
of 51%, and the gated netlists fill 49.05% and 50.04% of the outline fixed
at RTL freeze. The outline check had been changed for this in commit
db7a5c6, the floorplan check was not; CI found it and it was fixed in
commit 8d3d3d8. Both runs recorded their figures in runs/signoff.csv.

Release runs 10r and 11r then judged the same layouts with the release
bars, ``signoff run --release`` in each clone at commit 336157d, which
differs from c858af6 only in checks, records and documents.

.. code-block:: text

   base (run 10r)
   FAIL  faults       13 of 14 items passed, 5162 s
           fail region_overfull: the command exited with 0 and did not print 'MISS region enc1 density'
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL luquillo_fbc-base (not signed off): 30 passed; failed: faults

.. code-block:: text

   final (run 11r)
   FAIL  faults       14 of 15 items passed, 5086 s
           fail region_overfull: the command exited with 0 and did not print 'MISS region enc1 density'
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL luquillo_fbc-final (not signed off): 31 passed; failed: faults

Every check passed under the release bars, with nothing open and every
figure within 2% of the record, but the faults: the planted fault of the
region check kept half of encoder 1's rectangles, which left the region at
69.3% with the gated netlist, under the 75% bound. The fault was made
stronger (commit c3f7b4a: a fifth of the rectangles, 93.2% in the base and
97.1% in the final revision, both caught by the floorplan check when
planted by hand).

Release runs 10r2 and 11r2
--------------------------

The same clones, updated to commit aaba021, which differs from 336157d only
in the region fault, records and documents, ran ``signoff run --release``
again on the same layouts, side by side with eight threads each:

.. code-block:: text

   base (run 10r2)
   PASS  faults       14 of 14 items passed, 2455 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=83.137 period_ns=7.44 setup_slack_ns=0.19031 hold_slack_ns=0.066477 ...
   SIGNOFF PASS luquillo_fbc-base: 31 passed; not applicable: frozen, rebuilt, levels

.. code-block:: text

   final (run 11r2)
   PASS  faults       15 of 15 items passed, 5622 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=84.015 period_ns=7.44 setup_slack_ns=0.4087 hold_slack_ns=0.062797 ...
   SIGNOFF PASS luquillo_fbc-final: 32 passed; not applicable: rebuilt, levels

Both revisions passed every check under the release bars, the faults
included, and are signed off as release 1.1 at commit aaba021. The base
took 62 minutes and the final revision 116, most of it in the faults,
whose scan shift builds its netlist simulation for the clean copy and
again for the spoiled one. The release runs, like every run of this size,
left out the kit's extra DRC rules, which runs 10 and 11 ran clean on the
same GDS files.

Own checks
----------

After the sign-off, ``make signoff`` ran the project's own checks on each
layout, the clock check with the sign-off's slow-corner parasitics.

=====================================  ============================  ============================
check                                  base, run 10                  final, run 11
=====================================  ============================  ============================
insertion delay, codec_clk / hclk      2.995 / 0.827 ns              2.939 / 0.982 ns
port registers, worst off the mean     +0.206 ns                     +0.226 ns
mean codec_clk arrival, slow           2.608 ns                      2.570 ns
outline, utilization by the netlist    49.05%, 0 misses              50.04%, 0 misses
scan_en tree, slack in shift           18,335 pins, +16.72 ns        18,335 pins, +19.80 ns
test_mode tree, slack in shift         5,430 pins, +23.44 ns         5,429 pins, +23.84 ns
gate enables, setup / hold, worst      +0.959 / +0.191 ns            +0.920 / +0.192 ns
=====================================  ============================  ============================

The scan shift passed through all eight chains of each gated netlist (0 of
200 bits wrong in each), the four-state reset checks passed (RTL: 3 of 3;
routed netlist: each reset alone and both, every gate's enable and gated
clock known, 1,212 to 1,214 of 1,217 gates opened in the base and 1,215 to
1,217 in the final revision, and both controls caught), and the hand-off
checks passed at every corner: the abstract against the DEF, the final's
outline, pins and pin table against the base's, every model arc against
flat timing (largest difference 5.4 ps, on an hrdata output, within its
1%), and the final's clock arrival against the base's. The ``make signoff``
calls exited with 2 for the sign-off's verdict alone.

Clock match
-----------

The hand-off clock check, each set and corner in a session of its own,
with the flow's extraction of the hand-off sets:

.. code-block:: text

   codec_clk mean  slow_1p08V_125C  base 2.464 ns  final 2.444 ns  difference -0.020 ns
   port registers  slow_1p08V_125C  base worst +0.284 ns  final worst +0.253 ns
   codec_clk mean  typ_1p20V_25C    base 1.612 ns  final 1.585 ns  difference -0.027 ns  reported, not bounded
   codec_clk mean  fast_1p32V_m40C  base 1.122 ns  final 1.091 ns  difference -0.031 ns  reported, not bounded
   clock match of the final against the base: 0 misses

Power by class
--------------

=============  ==========  ==========  ==========  ==========
class          base, 1.0   base, 1.1   final, 1.0  final, 1.1
=============  ==========  ==========  ==========  ==========
registers      69.56       46.39       69.83       46.61
clock tree     27.14       18.05       26.62       18.06
clock gates    0.31        4.43        0.31        4.41
SRAMs          5.21        5.21        5.21        5.21
other logic    12.21       9.06        12.91       9.73
total          114.43      83.14       114.87      84.01
=============  ==========  ==========  ==========  ==========

Figures in mW from the instance power tables of runs 6, 7, 10 and 11
(signoff/power_classes.py). The final revision has 1,217 clock gates, as
the base, over the same 7,399 gated registers, and 57,052 cells at
synthesis against the base's 54,308. Cell area as placed is 1,662,814 um2
in the base and 1,689,742 um2 in the final revision, against 1,705,638 and
1,725,366 um2 in release 1.0.
