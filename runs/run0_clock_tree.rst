Run 0: first pass of the designed clock tree
============================================

The first pass took the placed netlist of 73,870 cells through the new
stages to GDS: clock tree, global route, detailed route, ECO check and
merge. It settled how the tree is balanced and where the SRAM clocks join.

Balance
-------

Below the trunk, the tree builder balanced each tap and each gate on its
own, and the branches then differed by 0.8 ns:

.. code-block:: text

   south                    428 registers, mean 0.926 ns
   west_north              3069 registers, mean 1.724 ns
   engine[0]_encoder_gate  1249 registers, mean 1.689 ns

We padded early branches with buffers until each lay within 40 ps of the
latest. One buffer adds about 0.1 ns, more than the tolerance, so a branch
just outside it overshot, became the latest, and the target climbed by
0.1 ns a round (1.72 ns to 2.02 ns in six rounds). The padding now adds as
many buffers as the gap holds, rounded, and leaves the target where it is.
The branches then spread over 0.1 ns, at 1.67 to 1.77 ns.

SRAM lead
---------

With a buffer beside each SRAM's clock pins, fed from the gate output, the
SRAMs led their engines by 0.33 to 0.47 ns, short of the 0.5 ns planned,
because the weak gate drove the long wire to the buffer. A larger buffer
beside the gate drives that wire instead, and the lead came to 0.46 to
0.55 ns with no padding. The SRAM buffers now join before the branches are
balanced, since they load the gates (about 60 ps).

Result
------

========================  ============  ===========
figure                    before        after
========================  ============  ===========
branch spread             0.80 ns       0.10 ns
SRAM lead                 0.33-0.47 ns  0.47-0.54 ns
setup, slow, extracted    not routed    +0.343 ns
hold, fast, extracted     not routed    +0.050 ns
router markers            not routed    0
========================  ============  ===========

Global routing left 71 tracks over the reduced capacity on 30 gcell edges,
all with free tracks, so no real overflow. The figures come from the flow's
own extraction. Sign-off was not run on this netlist.
