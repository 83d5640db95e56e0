Run 2: port buffers and the netlist's port nets
===============================================

With the fixes of run 1 the layout passed sign-off's slack, electrical and
clocks checks (setup +0.516 ns, hold +0.039 ns, port skew 0.254 ns). The
first whole sign-off run on it then failed the netlist checks:

.. code-block:: text

   fail loop: 250 combinational loops not listed under [[allow]] what = "loop":
        (hold16501, port_fm_wr_addr_4), (hold16959, port_fm_wr_data_68), ...
   fail drivers: 250 nets with drivers that can fight not listed under [[allow]]
        what = "drivers": fm_rd_addr[0], fm_rd_addr[10], ...
   fail outputs: 252 of 264 outputs differ from the synthesised netlist

Diagnosis
---------

The clock tree stage buffered each output port by moving the port onto a
new net behind the buffer. The old net, which still held the flop and its
other loads, kept the port's name, and the Verilog netlist joins a net of
a port's name to the port. The buffer's input and output were therefore the
same wire, and every buffered output formed a loop. The layout itself was
connected as meant.

Fix
---

The port stays on the net of its own name, and the cells inside move to a
new net (``port_<name>_core``) on the far side of the buffer, for inputs and
outputs alike. Run 3 repeated the checks:

===========================  ===========  ===========
figure (sign-off)            run 2        run 3
===========================  ===========  ===========
combinational loops          250          0
nets with fighting drivers   250          0
setup, slow                  +0.516 ns    +0.490 ns
hold, fast                   +0.039 ns    +0.041 ns
===========================  ===========  ===========

The structure check still lists 12 constant outputs (``hrdata`` bits of
narrow registers) and 20 unread inputs (``haddr[1:0]``, ``hsize`` and
others). These come from the register bank's RTL, need an entry with a
reason under ``[[allow]]``, and were left to its owner.

Whole sign-off run on run 2
---------------------------

The same layout went through one whole sign-off run (80 minutes, 4,766 s
of it in the kit's DRC with the extra rules). The layout checks passed:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL,
                      after: 152.520 ns ERROR ports: scan_out not low
   SIGNOFF FAIL luquillo_fbc (not signed off): 23 passed; failed: gatesim, equiv, rtl,
                structure, power, ir, record

Gate simulation, equivalence and the RTL comparison failed on the port
loops above. Power and IR drop did not run, because the bench judged
``scan_out`` low in functional runs, which holds for the RTL and not once the
chains are stitched; the bench has since stopped judging it. The record
check had no ``runs/signoff.csv`` yet.
