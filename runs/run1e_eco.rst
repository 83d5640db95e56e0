Run 1e: the ECO script on run 1's routed database
=================================================

Run 1 was the one layout so far that reached the ECO stage with misses, so
we ran the corrected ECO script on its routed database again to see the
script work end to end. The flow's extraction showed before the ECO:

.. code-block:: text

   misses before the ECO: func slow max -0.454; func slow min -0.028; shift slow min -0.028

The script took 39 hold cells off the paths that missed setup, repaired
setup (246 buffers, 16 cells resized), then hold in both modes, and routed
the changed nets again (three jumpers for antennas, no router marker).

The first attempt repaired hold on the extracted wires with the 0.1 ns
margin of the earlier stages. The hold repair padded every end below that
margin and put in 1,792 hold buffers where 15 ends missed, and the script
then stopped on an instance that the repair had removed while it was locked.
The ECO now keeps 0.05 ns of hold in hand, since its wires are extracted,
and it releases the locked cells by name.

========================  ===========  ===========
figure (flow extraction)  before       after
========================  ===========  ===========
setup, slow               -0.454 ns    +0.339 ns
hold, worst corner        -0.028 ns    +0.096 ns
hold buffers added        1,792        253
router markers            0            0
========================  ===========  ===========

Sign-off was not rerun on this database, because run 1's netlist was
replaced by run 2's.
