Runs 17 to 19: whole sign-off of release 1.2
=============================================

Each revision was built from a clean clone with ``make signoff
SIGNOFF_ARGS="--record -j N"``: the final revision (run 18) and final_eco1
(run 19) from commit 0db6bcf with ``-j 6``, side by side, and the base (run
17) from commit b099d61, which differs from 0db6bcf in the change stage's
report, a trial target and records, none of which the base's layout reads.
The layouts are those of run 16d: the routed DEF of each clean build has
the checksum of the trial build (final 8c651b1b, final_eco1 4c9dcbec).
A first start of the base beside the two was stopped for memory and started
again once they were near their end.

Timing, power and IR drop are the sign-off's; insertion delay, clock slew,
port registers and the clock match are our own checks of ``make signoff``
on the sign-off's parasitics (insertion delay at the typical and fast
corners read with the same timer on those corners' parasitics).

Final revision, run 18
----------------------

SIGNOFF PASS, 31 checks (139 minutes), DRC with the kit's extra rules, LVS
and all 17 faults included, and every own check of ``make signoff``: clock
tree and slew at every corner and mode, outline, scan enable and test mode
trees, TopMetal2, scan shift and trace, hand-off checks with the clock
match, and the four-state reset checks of the RTL and the routed netlist.

final_eco1, run 19
------------------

30 checks passed, DRC with the kit's extra rules, LVS, frozen (cells_added
0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 162),
equiv and rtl against the change's RTL among them, and every own check of
``make signoff``. The faults check failed: two faults of the floorplan check
could not run, because that check failed on the clean copy. It looked up
the utilization setting by the revision's name, which has no entry for
final_eco1; it now takes the layout's revision (commit 5d90133) and passes
on final_eco1 with no miss. The release run of final_eco1 (19r) is a whole
``make signoff REVISION=final_eco1 SIGNOFF_ARGS="--release -j 5"`` from a
fresh clone of the fixed commit.

Figures
-------

==================================  ==================  ==================  ==================
figure                              base, run 17        final, run 18       final_eco1, run 19
==================================  ==================  ==================  ==================
power on the workload               81.65 mW            82.59 mW            82.61 mW
setup, func, slow / typical /       +0.521 / +1.210 /   +0.429 / +1.215 /   +0.429 / +1.215 /
fast                                +1.611 ns           +1.631 ns           +1.631 ns
setup, shift, slow / typical /      +4.798 / +6.864 /   +4.935 / +6.893 /   +3.702 / +6.432 /
fast                                +8.028 ns           +8.003 ns           +7.925 ns
hold, slow / typical / fast         +0.259 / +0.157 /   +0.215 / +0.141 /   +0.216 / +0.142 /
(both modes)                        +0.062 ns           +0.060 ns           +0.060 ns
insertion delay codec_clk,          2.721 / 1.720 /     2.767 / 1.746 /     2.769 / 1.747 /
slow / typical / fast               1.156 ns            1.166 ns            1.167 ns
insertion delay hclk, slow          0.913 ns            0.904 ns            0.905 ns
clock pins, worst of the tree,      0.179 / 0.127 /     0.192 / 0.130 /     0.192 / 0.130 /
codec_clk, slow / typ / fast        0.109 ns            0.092 ns            0.092 ns
clock pins, worst of the tree,      0.176 / 0.114 /     0.176 / 0.112 /     0.175 / 0.112 /
hclk, slow / typ / fast             0.078 ns            0.076 ns            0.076 ns
mean codec_clk arrival (hand-off    2.430 / 1.576 /     2.426 / 1.576 /     2.427 / 1.577 /
set), slow / typical / fast         1.088 ns            1.089 ns            1.089 ns
port registers from their mean      +0.192 / +0.104 /   +0.103 / +0.063 /   +0.102 / +0.063 /
(hand-off set), slow / typ / fast   +0.065 ns           +0.044 ns           +0.044 ns
IR drop                             0.125% (1.50 mV)    0.150% (1.79 mV)    0.150% (1.79 mV)
cell area (sign-off)                1,675,461 um2       1,703,910 um2       1,703,910 um2
spare cells, share of cell area     2,576, 1.75%        2,576, 1.72%        2,576, 51 taken
==================================  ==================  ==================  ==================

Every pin of both trees is within the 0.22 ns limit at every corner in both
modes. The clock match against the base's hand-off set is -0.005 ns for the
final revision and -0.003 ns for final_eco1 at the slow corner (at most
50 ps), and +0.000 / +0.001 ns at the typical and fast corners.

The change's endpoints in final_eco1 (flow extraction, per corner; run 19
printed the worst of both corners on each line, see run 16): setup +1.706
(slow) and +5.179 ns (fast), hold +0.509 (slow) and +0.184 ns (fast) in
function mode.

Power
-----

==============  =================  =================  =================
class           base, run 17       final, run 18      final, run 14
==============  =================  =================  =================
registers       46.47 mW           46.56 mW           46.70 mW
clock tree      16.42 mW           16.86 mW           20.46 mW
clock gates     4.48 mW            4.46 mW            4.50 mW
SRAMs           5.21 mW            5.21 mW            5.21 mW
other logic     9.07 mW            9.51 mW            9.47 mW
total           81.65 mW           82.59 mW           86.33 mW
==============  =================  =================  =================

The spare cells take 0.146 mW in either revision. final_eco1 draws
0.012 mW more than the final revision.

Release runs
------------

Each release run applies the release bars, compares the record and runs
the faults, and leaves out the kit's extra DRC rules, which runs 17 to 19
ran clean on the same GDS files.

* Final revision, run 18r: ``signoff run --release`` on run 18's layout in
  its clone at commit d8998f8, which records runs 18 and 19. SIGNOFF PASS,
  32 checks, record 16 of 16, faults 17 of 17 (48 minutes).
* final_eco1, run 19r: ``make signoff REVISION=final_eco1
  SIGNOFF_ARGS="--release -j 5"`` from a fresh clone of commit d8998f8,
  which holds the floorplan check's fix, so the layout was built again
  from scratch (the same DEF checksum as run 19). SIGNOFF PASS, 32 checks,
  frozen and faults (17 of 17) among them, and every own check of ``make
  signoff`` passed (71 minutes).
* Base, run 17r: ``signoff run --release`` on run 17's layout in its clone
  at commit 818df89, which records run 17. SIGNOFF PASS, 31 checks, record
  16 of 16, faults 16 of 16 (31 minutes).

Release 1.2 is commit 818df89: the base's release ran there, and the other
two at d8998f8, which differs from it only in the base's record and layout
picture.
