Run 9: clock gating of the held registers
=========================================

Release 1.0 drew 114.4 mW on the workload. Its registers took 69.6 mW and
the clock tree 27.1 mW, because 8,399 registers held their value through a
multiplexer and their clock pins switched every cycle. Run 9 is the series
of layouts that brought the base to 83.1 mW. Each step was laid out from
synthesis to the routed layout and judged with the sign-off's power, slack
and clock checks (``signoff run --only power,slack,clocks``, with electrical
from 9g on). The final revision followed the flow of 9h.

Steps
-----

* 9a. Synthesis turns register enables into gates of sg13g2_slgcp_1, four
  to eight registers a gate, except at the port registers: 1,092 gates over
  7,431 registers, and the netlist falls from 67,234 to 54,135 cells. It
  first gated 40 bits only, all in the register bank, because every codec
  register's clear lies behind the codec reset input, whose delay limit is
  an exception. Synthesis now reads a view of the constraints that times
  that input as a codec_clk input. The scan swap ties each gate's test
  enable to ``scan_en``, and below each engine gate the engine's registers
  and its inner gates take a tap each. The tree builder put a buf_8 behind
  every gate.
* 9b. The gates drove their registers without a buffer. The gates' own
  power rose by the load they took over, and the clock slew at the
  registers reached 277 ps at the typical corner against 150 ps.
* 9c. A buf_4 behind each gate, buf_4 leaves and no buf_16 in the tree.
* 9d. The split's return word was held on ``fm_rd_data_valid``. The
  instance table had shown its fifteen read slots drawing 5.26 mW with
  their gates closed 99.5% of the time, from the returned word toggling
  their data inputs every cycle. The next layout, with every branch padded
  to 2.45 ns, put a hold delay cell at the return register's data input,
  behind that input's select, and setup fell to -0.15 ns at the ECO.
* 9e. The return word is loaded as before and masked with ``return_valid``
  on its way to the slots, and synthesis now makes 1,088 gates over 7,399
  registers. Recovery then failed at the distributor
  (-0.078 ns): the codec reset reached it through 60 repair buffers in a
  row, where the flow's extraction read +0.19 ns.
* 9f. The merge's storage gates and the split's slot gates left the taps of
  the inferred gates, on which an inferred gate's registers had come out
  0.4 ns ahead of the tap's mean (a skid register 1.94 ns against its port
  register's 2.37 ns).
* 9g. The codec reset tree is built at scan stitching, four levels of
  buffers over groups of eight clear pins, and kept out of later repairs.
  Leaves and the gates' buffers are buf_2, or buf_4 behind a gate whose
  registers span over 100 um, and tree nets left over the fanout limit get
  one more level.
* 9h. The storage gates' trees are built with buf_4 leaves, since with
  buf_2 their last registers reached 3.016 ns against the 3.0 ns limit.

===========  ========  ==========  ==========  =====  ==============  =============================
step         power mW  registers   clock tree  gates  setup / hold    note
                                                      ns
===========  ========  ==========  ==========  =====  ==============  =============================
1.0, run 6   114.4     69.6        27.1        0.3    +0.478/+0.067
9a           94.1      51.0        23.4        4.8    +0.265/+0.069
9b           94.7      50.7        22.6        6.3    -0.011/+0.077   slew 277 ps, typical corner
9c           90.4      50.8        20.0        4.5    not judged
9d           83.6      45.8        19.1        4.5    +0.048/+0.092
9e           84.7      --          --          --     -0.078/+0.082   recovery at the distributor
9f           84.5      46.6        19.2        4.5    +0.421/+0.088
9g           82.9      --          --          --     +0.415/+0.053
9h           83.1      46.4        18.1        4.4    +0.190/+0.066
===========  ========  ==========  ==========  =====  ==============  =============================

Classes follow signoff/power_classes.py: the clock tree is the buffers
named clkbuf*, clkload* or clock_*, and the gates include their own
switching but not their buffers. A dash is a figure that was not kept.

Base 9h by class and unit
-------------------------

==============  =========  =====  ======
class           instances     mW   share
==============  =========  =====  ======
registers          17,118  46.39   55.8%
clock tree          4,035  18.05   21.7%
clock gates         1,217   4.43    5.3%
SRAMs                  12   5.21    6.3%
other logic        47,707   9.06   10.9%
total              70,089  83.14  100.0%
==============  =========  =====  ======

=====================  =========  =========  ===========  ======  =====
unit                   registers  gates      mW, 1.0      mW, 9h
=====================  =========  =========  ===========  ======  =====
u_distributor          352        28         2.31         1.93
g_engine[0].u_encoder  1,249      103        7.15         6.37
g_engine[1].u_encoder  1,249      103        6.86         6.00
g_engine[2].u_encoder  1,249      103        7.03         6.22
u_fm_merge             4,154      151        5.50         4.30
u_fm_split             2,482      67         9.10         3.52
g_engine[0].u_decoder  1,669      192        12.12        9.18
g_engine[1].u_decoder  1,669      192        11.80        8.68
g_engine[2].u_decoder  1,669      192        11.95        9.07
u_collector            730        84         4.42         3.27
u_ctrl                 335        2          1.90         1.79
u_ahb_regs             305        0          1.05         1.04
clock tree             --         --         27.14        18.05
=====================  =========  =========  ===========  ======  =====

The gates count the engine's own gate with its unit (1.0: one for each
engine, 108 in the merge and 15 in the split).

What limits it
--------------

* The engine gates are open in 99.7% (decoders) and 69% (encoders) of the
  workload's cycles, so the 2,248 engine registers that have no enable are
  clocked nearly always and draw 13.4 mW.
* A flop's data input costs about 40 fJ a toggle against about 17 fJ a
  clock edge, so gated registers whose data moves still draw power: the
  decoders' unpacker window (312 bits, 2.1 mW) and the collector's lane
  entries (360 bits, 0.8 mW) are the largest.
* The inferred gates are open in 31% of the cycles on average, and 45 of
  the decoders' gates in over 90%.
* The port registers, about 3 mW, are not gated.

Not checked in run 9
--------------------

The runs judged power, slack, clocks and electrical only. DRC, LVS, IR,
the rest of the sign-off and the project's own checks ran in runs 10 and
11 on the layouts of the final flow.
