Run 16: clock tree power and the spare tie nets
===============================================

Run 14 left the final revision at 86.33 mW and 85.92 mW after the tree
fix of commit f8f1fec, against the 85 mW goal, and the sign-off's
parasitics check failed on one spare tie net. Run 16 is the layout work
that followed, in four steps on both revisions, judged by partial sign-off
runs (``--only`` power, slack, clocks, electrical and parasitics) and by
our own clock checks on the sign-off's parasitics. Its flow is that of
commit 0db6bcf.

Where the power went
--------------------

The sign-off's instance power table of the final revision after f8f1fec,
against release 1.1's (clock tree class, by cell):

===============================  ==================  ==================
clock buffers                    release 1.1         after f8f1fec
===============================  ==================  ==================
tree builder, leaf buf_8         184, 3.29 mW        246, 4.16 mW
tree builder, inner buf_8        172, 2.75 mW        232, 3.43 mW
tree builder, buf_4              48, 0.44 mW         107, 0.81 mW
fanout split, buf_8              34, 0.82 mW         382, 0.77 mW
buf_2 leaves (builder and own)   1,661, 6.92 mW      1,688, 6.84 mW
class total                      18.06 mW            20.09 mW
===============================  ==================  ==================

With the sign-off's slow parasitics, the builder's leaf buf_8 left a median
of 0.053 ns of slew at their pins (0.142 ns at most) and its inner buf_8
0.050 ns (0.114 ns at most), against the 0.22 ns limit. Only 7 drivers
were grown by the upsizing step, so the builder chose the buf_8 itself.

Steps
-----

16a. The tree stage takes each driver that the tree builder or the fanout
     split placed one size smaller (buf_8 to buf_4, buf_4 to buf_2) where
     every pin of its net stays within 0.15 ns (``hclk`` 0.12 ns) at the
     slow corner on the placement estimate, in up to three rounds, the
     storage trees excepted. In the final revision it took 496 buf_8 and
     428 buf_4 one size smaller. Partial sign-off of the final revision:
     82.16 mW, clock tree 16.41 mW; setup +0.303 ns and hold +0.059 ns;
     our clock slew check at most 0.200 ns at the slow corner; insertion
     delay 2.804 ns (own check). The parasitics check failed on
     ``spare_enc2_3_tielo3_net`` again, whose route the step did not
     change.

     The failure is in the extraction: a DEF that holds only this net
     and its six cells, read and extracted with OpenROAD's
     ``extract_parasitics`` as the sign-off does, leaves the tie cell's
     pin on a node of its own. The net's route crosses itself on Metal2 at
     a via (a vertical run from the tie cell, through a point where
     horizontal Metal2 leaves to both sides and a Via1 drops to a pin).
     The same DEF with only two of the net's route statements swapped, or
     with the two collinear Metal2 segments written as one, extracts
     whole. The routing check and LVS find the net connected.

16b. Spare ties shared by at most four pins: the base failed on
     ``spare_merge_8_tielo5_net``, whose route crossed itself on Metal2 at a
     via in the same way, and the final revision's run was stopped before
     its parasitics check ended. The tie limit alone does not remove the
     pattern.

16c. Each spare's low inputs get a tie cell of their own, so that a tie
     net joins the pins of one cell (2,576 spare cells, 29,328 um2). The
     base extracted whole (the final revision's run was stopped for step
     16d), and no net of either DEF crosses itself on one layer at a via
     any more (a scan of every route's segments, not committed). The storage branches
     now arrived later, though: the step had also taken the buffers above
     the storage gates one size smaller, the base's storage branch reached
     2.488 ns before padding, over its 2.37 ns target, and the mean
     ``codec_clk`` arrival with the flow's extraction was 2.563 ns in the
     base and 2.460 ns in the final revision, 0.103 ns apart against the
     50 ps bound.

16d. The storage branches keep their sizes from their taps down. Both
     revisions pad to their set targets again (2.37 and 2.35 ns, no branch
     over them), and the mean ``codec_clk`` arrival with the flow's
     extraction is 2.430 ns in the base and 2.426 ns in the final
     revision (all 16,920 codec registers, slow corner).

Spare cells of step 16d
-----------------------

Read from the final revision's routed DEF; the base holds the same set.

By region: distributor 44, enc0 to enc2 176 each, dec0 to dec2 220 each,
collector 88, merge 484, split 264, south 176, register bank 332; 2,576 in
all, 29,328 um2.

By kind: sdfrbpq_1 126 (24 on ``hclk``, 102 behind 51 closed spare gates),
slgcp_1 51, xor2 67, xnor2 71, nand4, nor4, nand3 and nor3 59 each, nand2
and nor2 114 each, inv 169, a21oi, o21ai, a22oi and mux2 55 each, and2 and
or2 4 each, buf_2 55, antennanp 59, tielo 1,231, tiehi 55.

Results of step 16d
-------------------

Partial sign-off runs (power, clocks, parasitics) and our own checks:

==========================================  ================  ================
figure                                      base              final
==========================================  ================  ================
power on the workload                       81.65 mW          82.59 mW
clock tree class                            16.42 mW          16.86 mW
spare cells                                 0.146 mW          0.146 mW
register clock pins, typical (sign-off)     101.3 ps          109.5 ps
port skew, codec_clk, slow (sign-off)       0.177 ns          0.117 ns
parasitics                                  pass              pass
==========================================  ================  ================

final_eco1 on the final's layout of step 16d: the change took 48 cells and
3 ``hclk`` flops of the spares (as in run 12) with no fanout buffer and no
diode, and 157 nets were routed again, the whole tie nets of the taken
spares among them, with no router marker or antenna violation. The
sign-off's frozen and parasitics checks pass on it. The change's endpoints,
with the flow's extraction:

=====  ======  ===============  ===============
mode   corner  setup            hold
=====  ======  ===============  ===============
func   slow    +1.706 ns        +0.509 ns
func   fast    +5.179 ns        +0.184 ns
shift  slow    +4.266 ns        +0.509 ns
shift  fast    +7.739 ns        +0.184 ns
=====  ======  ===============  ===============

Until commit 0db6bcf the change stage printed, on each corner's line, the
worst slack of the endpoints over both corners, because a pin's slack
property is the worst of all corners; run 12's +2.149 / +0.204 ns are such
figures. It now finds the paths per corner. The layout it writes is the
same (final_eco1's DEF has the same checksum before and after).

Trial change on a codec spare (16e)
-----------------------------------

final_eco1 takes bank spares alone, so the change stage's path for a codec
spare flop, which must open the flop's spare clock gate, was untried.
``make trial-codec-spare REVISION=final`` synthesizes a one-gate change
(tests/eco/codec_spare_delta.sv: a new ``codec_clk`` register holding the
XOR of two registers of the control unit, bound beside
``u_ctrl.war_skip[4]``) and runs the change stage on the final's routed
layout in a folder of its own. On the layout of step 16d it took
``spare_south_3_flop_1`` on ``codec_clk``, joined the enable of
``spare_south_3_gate`` to the cluster's tie-high and the flop's reset to
the codec reset tree:

=====  ======  ===============  ===============
mode   corner  setup            hold
=====  ======  ===============  ===============
func   slow    +5.894 ns        +0.812 ns
func   fast    +6.684 ns        +0.303 ns
shift  slow    +38.454 ns       +0.812 ns
shift  fast    +39.244 ns       +0.303 ns
=====  ======  ===============  ===============

tests/eco/check_codec_spare.py reads the stage's report and netlist. It
failed, as it should, on a copy of the trial's netlist with the gate's
enable put back on its tie-low net. The trial is not part of ``make
signoff`` and was run on the layout of step 16d only.

The whole sign-off of each revision from clean clones of commit 0db6bcf
follows in runs/run17_signoff.rst.
