Run 1: sign-off timing on the pipelined RTL
===========================================

The RTL with the two control paths pipelined (66,162 cells) went through
the flow to GDS in two and a half minutes. The flow's own extraction showed
setup 0.075 ns short after the ECO. We then ran the sign-off command's
slack, electrical and clocks checks, which failed:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clock_spine_west/X 88 (at most 8),
        clock_spine_east/X 33 (at most 8)
   fail port_buffers: 124 ports meet logic with no buffer or pad between: fm_rd_addr[0], ...
   fail setup/func/slow_1p08V_125C: -0.31203 ns (at least 0), fm_wr_ready to
        u_fm_merge.u_stage.out_data[91]$_DFFE_PN0P_/D; 53 of 34145 endpoints miss
   fail port_skew/func/slow_1p08V_125C/codec_clk: 0.5833 ns (at most 0.5),
        u_ahb_regs.u_codec_link.u_status_ack_sync.first_stage$_DFF_PN0_/CLK at 2.017, mean 1.434

Diagnosis
---------

* The new RTL gates each entry of the merge's write queues. The trunk script
  only knew the engine gates and the split's slot gates, so the 108 new gates
  hung on the spines directly (88 loads on the west spine). Their 3,483
  registers arrived at 0.97 ns against 1.3 to 2.0 ns for the rest, which
  pulled the mean down and put the south strip's port registers 0.58 ns late.
* The trunk's nets had the names of their buffers. Parasitic files write a
  node of net ``clock_root`` as ``clock_root:12``, which the reader took for a
  pin of instance ``clock_root`` and dropped (STA-1652). The trunk's wires
  were therefore missing from the timing, and the balance measured in the
  flow did not hold at sign-off.
* No stage put buffers on the ports, and only those that repairs had
  buffered by chance passed.
* The setup miss is a 0.57 ns delay cell that hold repair after the tree
  put on ``out_data[91]/D``. Setup repair since rebuilt the logic, and the
  path now meets hold by 0.40 ns without it. The flow's extraction also read
  this path 0.24 ns better than sign-off's maximum RC.

Fix
---

* Every clock gate other than an engine gate goes to a gate tap of its
  side and level, and is balanced as a branch of its own. The script stops
  if a spine drives more than eight loads.
* Trunk nets are named ``<buffer>_out``.
* The clock tree stage gives every switching port without one a
  ``sg13g2_buf_4`` (the specification's driver), kept by later repairs.
* Repairs keep 0.3 ns of setup in hand for the difference in extraction.
* The ECO takes hold cells off paths that miss setup before it repairs,
  and repairs hold after setup.

=========================  ===========  ===========
figure (sign-off)          run 1        run 2
=========================  ===========  ===========
setup, slow                -0.312 ns    +0.516 ns
hold, fast                 +0.045 ns    +0.039 ns
port skew                  0.583 ns     0.254 ns
clock latency (mean)       1.43 ns      1.89 ns
largest clock fanout       88           8
ports without a buffer     124          0
=========================  ===========  ===========
