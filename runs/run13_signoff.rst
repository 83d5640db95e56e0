Runs 13 to 15: whole sign-off of release 1.2
=============================================

Each revision was built from a clean clone of commit 2220c35 with ``make
signoff SIGNOFF_ARGS="--record -j 6"`` (the final revision with
``REVISION=final``), the base and the final side by side. The base passed;
the final revision failed two checks; final_eco1's run did not finish.

Base, run 13
------------

SIGNOFF PASS, 30 checks (113 minutes), DRC with the kit's extra rules, LVS
and all 16 faults included, and every own check of ``make signoff``.

==========================================  =========================
figure                                      base, run 13
==========================================  =========================
power on the workload                       84.55 mW (spares 0.146)
setup, func, slow / typical / fast          +0.317 / +1.167 / +1.587 ns
setup, shift, slow                          +4.926 ns
hold, slow / typical / fast (both modes)    +0.206 / +0.164 / +0.063 ns
insertion delay, codec_clk (own check)      2.681 ns (hclk 0.787 ns)
port registers against their mean           +0.092 ns (codec_clk)
clock pins, slow (own check, every pin)     at most 0.185 ns, limit 0.22
clock slew at register pins, typical        99.7 ps
IR drop                                     0.121% (1.45 mV)
cell area, placed                           1,673,394 um2
==========================================  =========================

The insertion delay and the clock slew come from the own checks on the
sign-off's slow parasitics: release 1.1's 2.995 ns is now 2.681 ns, and
every pin of both trees is within 0.22 ns at every corner in both modes.
Scan shift passed through all eight chains with the trace to one clock and
both hclk offsets, and the four-state reset check of the routed netlist
passed for each reset alone and both. runs/signoff.csv holds the base's
figures of this run.

Power is 84.55 mW against 83.14 mW in release 1.1. The spare cells take
0.146 mW and the clock tree 19.34 mW against 18.05 mW. The partial
sign-off of step 12g read 83.65 mW; between the two the leaves of the
engines' trees went from buf_2 to buf_4 (281 buf_2 and 425 buf_4 against
720 and 70). The cause was found after the run: since step 12h the tree
stage found the storage trees by following each gate's first load twice,
and from an engine gate that walk reached the engine's own taps, so the
engines' trees were built as storage trees, with buf_4 leaves and the
0.18 ns aim. With that fixed (commit f8f1fec) the base's tree stage builds
700 buf_2 and 37 buf_4 leaves again.

Final revision, run 14
----------------------

SIGNOFF FAIL: 29 checks passed, with DRC, LVS and all 17 faults, and two
failed:

* goals: power 86.33 mW against 85 mW. The engines take 1.2 mW more than
  in the base, as in release 1.1 (0.87 mW), and the tree carries the same
  buf_4 leaves as the base, the fault fixed after the run.
* parasitics: ``1 of 73671 loaded nets have no or partial parasitics
  (unrouted or open?): spare_enc2_3_tielo3_net``, a tie net of a spare
  cluster in encoder 2. The sign-off's routing check and LVS find the net
  connected. The layout tool, reading the same DEF, extracts it as one
  network; OpenROAD's extraction of the sign-off's database, with the
  sign-off's rules, splits off the tie cell's pin and its via at
  (2718.72, 917.70) from the rest. A reroute of the net alone gives the
  same route. Not yet fixed.

Setup is +0.505 ns and hold +0.063 ns; the own checks, scan shift and the
hand-off checks passed. The first attempt of this run, at commit 84c81c3,
was stopped by the kernel for lack of memory with three whole runs side by
side; that layout failed parasitics on the same net.

final_eco1, run 15
------------------

Not finished. Two attempts from a clean clone were stopped for lack of
memory beside runs 13 and 14. On the layouts of run 12 (main checkout) its
own checks pass: scan shift through all eight chains with the trace to one
clock, the four-state reset check of its netlist (each reset alone and
both), the hand-off checks with its abstract and pins equal to the final's,
and its mean codec_clk arrival 0.019 ns after the base's at the slow
corner. The partial sign-off of run 12 passed frozen, equiv, rtl,
crossings, structure, electrical, slack and antenna.

After the tree-stage fix a partial sign-off of the final revision (power,
slack, electrical, parasitics, clocks) read 85.92 mW, still 0.92 mW over
the goal, with setup +0.512 ns and hold +0.066 ns, and the same tie net
split in parasitics. Against release 1.1's final (84.01 mW) the clock tree
takes 2.03 mW more: the tree builder sizes the trees below the taps with
more buf_8 under the new 0.22 ns limit (478 against 353 in the base of
1.1), which a looser aim for the builder (0.3 ns) hardly changes. The
spares take 0.147 mW.

Not run: the release runs (``--release``) of the three revisions.
