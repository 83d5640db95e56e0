Layout checks seen to fail
==========================

Each check of the final layout that the sign-off command does not make was
run once on a layout spoiled on purpose, and failed there. The spoiled
copies were made outside the repository from the DEF of run 0. These
checks, with the scan shift, the four-state reset check and the floorplan
check, are now each held to a fault of their own by ``[[fault]]`` entries of
the sign-off configuration, which the sign-off's faults check plants in a
copy of the project and its build.

Clock tree (``signoff/check_clock_tree.tcl``)
---------------------------------------------

The west spine's ``sg13g2_buf_16`` and the east north tap's ``sg13g2_buf_8``
were swapped for ``sg13g2_buf_1`` in a copy of the DEF, with the parasitics
of the good layout:

.. code-block:: text

   insertion delay codec_clk 3.995 ns at g_engine[1].u_decoder.u_unpacker.buffer_tail[21]$_DFFE_PN0P_/CLK
   port registers codec_clk mean 3.005 ns, worst -1.208 ns at u_collector.skid_data[44]$_DFFE_PN0P_/CLK
   688 port registers, 16501 clock pins, 9731 misses

The good layout gave 1.977 ns and +0.200 ns with no miss.

Outline and pins (``signoff/check_outline.tcl``)
------------------------------------------------

The ``rnd_valid`` pin was moved from the west edge to the east edge in a
copy of the DEF:

.. code-block:: text

   MISS port rnd_valid is on the east side, not west
   signal pins by side: south 109 north 297 east 64 west 62

TopMetal2 (``signoff/check_topmetal2.py``)
------------------------------------------

A GDS with two TopMetal2 lines 6 um wide and 100 um long, 3 um apart:

.. code-block:: text

   TopMetal2 (layer 134): 2 shapes, 2 wider than 5 um, 1 TM2.bR spacing markers
   MISS TopMetal2 shape at (0,0;100,6)
   MISS TM2.bR: (100,9;0,9) and (0,6;100,6)

Lines 6 um apart, and lines 2 um apart that run beside each other for only
40 um, gave no TM2.bR marker, as the rule allows.

Clock slew
----------

The constraints set no slew limit on clock paths, so no check of our own
measures it. The sign-off's clocks check holds clock-pin slew at the typical
corner to 150 ps (53 ps in run 3).
