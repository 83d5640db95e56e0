Luquillo-FBC integration notes
==============================

Luquillo-FBC is delivered to the chip as one flat hard block in IHP SG13G2,
in two revisions. The base revision is signed off and delivered first. The
final revision adds a fourth prediction candidate and is built in the base
outline with every pin in the same place, so the chip floorplan does not
change between them. These notes give what the chip needs to place, power,
clock, reset and test the block. What is seen at the pins is specified in
the Luquillo-FBC interface.

Outline and pins
----------------

The outline is a rectangle of about 2:1, with the long edges north and
south. Its size follows from the base netlist at 51% utilization and is
fixed at RTL freeze. The figures are set then, and both revisions keep them.

The pins are grouped by edge after the data flow, and the frame-memory port
takes the long north edge with 297 of the 532 pins.

======  ==========================================================  ====
edge    interface                                                   pins
======  ==========================================================  ====
north   frame memory, write channel in the west half and read       297
        channel in the east half
west    renderer                                                    63
east    panel                                                       63
south   AHB-Lite, clocks, resets and scan                           109
======  ==========================================================  ====

Pins are on Metal2 on the north and south edges and on Metal3 on the west
and east edges. The LEF and the pin placement file give every position. The
final revision must match the base's outline, pin positions and pin order
exactly, and its sign-off checks this.

Power
-----

The supply pins are VDD and VSS. They are the block's TopMetal1 straps,
which run north to south over the whole height of the block, the SRAMs
included. Inside, Metal5 straps run east to west and Metal1 rails follow
the cell rows. The SRAM array supply is tied to VDD inside the block.

The block draws nothing on TopMetal2. The chip's TopMetal2 grid runs east to
west over the block, and the chip places TopVia2 at every crossing of its
TopMetal2 straps with our TopMetal1 straps of the same net.

The static IR drop limit is shared between the levels, since their drops
add. The block's own static drop is at most 2% per rail, with the sources
at the crossings of the chip's TopMetal2 grid with our TopMetal1 straps. The
chip's drop from its pads to those crossings comes on top and must fit in
the chip's share.

For the block's IR analysis we assume that the chip's TopMetal2 straps
carry VDD and VSS alternately with one strap of each net every 100 um over
the whole height of the block. A coarser grid puts the sources further
apart and raises the block's drop, so the chip's pitch must be 100 um or
finer, or the block's analysis must be repeated with the chip's pitch.

The engine clock gates open at each line start and close in blanking, so
the block's supply current steps at the 300 kHz line rate.

Clocks
------

=========  ==========  ================  ==========  ======================
clock      port        functional        shift       domain
=========  ==========  ================  ==========  ======================
codec_clk  codec_clk   134.4 MHz         25 MHz      everything but the
                       (7.44 ns)                     register bank
hclk       hclk        50 MHz (20 ns)    25 MHz      register bank
=========  ==========  ================  ==========  ======================

* The two clocks are asynchronous. Every crossing between them lies inside
  the register bank and is synchronized there, so the chip needs no phase
  relation between them.
* The insertion delay from each clock pin to every register and SRAM clock
  pin is at most 3.0 ns at the slow corner. The Liberty model of each
  corner gives the block's own figure.
* Every port budget counts from the mean clock arrival at our registers.
  A peer is therefore clocked to arrive at the same time as our registers
  are clocked, and any difference comes out of the peer's part of the
  budget. The frame-memory controller matches our insertion delay for this
  reason.
* The block is timed with a setup uncertainty of 0.22 ns on ``codec_clk``
  and 0.6 ns on ``hclk``, and a hold uncertainty of 0.05 ns on both.
* There are no generated clocks. The engine clock gates sit inside the
  block.

Resets
------

===========  ==============  ============  ==========================  =======
reset        clears          assertion     release                     minimum
===========  ==============  ============  ==========================  =======
codec_rst_n  codec domain    asynchronous  at any time, synchronized   60 ns
                                           inside the block
hresetn      register bank   asynchronous  synchronous to ``hclk``,    60 ns
                                           within the AHB-Lite budget
                                           of 9.0 ns
===========  ==============  ============  ==========================  =======

* Either reset can be asserted alone or together with the other, in any
  order. Register values survive a codec reset.
* The minimum lengths assume that both clocks run. Logic on a stopped clock
  leaves reset once its clock runs again.
* The register bank takes ``hresetn`` directly, and its recovery and
  removal are timed against ``hclk``. The system must release ``hresetn``
  synchronously to ``hclk``, as AMBA requires.
* In test mode the reset synchronizers are bypassed.

Frame-memory controller
-----------------------

The controller is the block's one peer with obligations beyond the stream
protocol. It must:

* be clocked from ``codec_clk`` with its insertion delay matched to the
  block's, so that the 4.84 ns budget holds on each side,
* keep the frame-memory contract of the Luquillo-FBC interface (read
  latency, return order, read after write, no backpressure on read data),
* hold every word that the block's region can reach, which is the whole
  address space when FM_BASE wraps,
* accept that ``fm_wr_valid`` and ``fm_rd_valid`` fall without a transfer
  when ``codec_rst_n`` is asserted, and still return the words of reads
  already taken,
* be reset only while ``codec_rst_n`` is low, because a read that is never
  returned stops the decoders.

The line time of 448 cycles is met with both request channels ready in
every cycle and a read latency of 16 cycles. The block accepts stalls on
either channel at any time without loss, but they lengthen the line.

Scan
----

The block has full scan with muxed-D flops in eight chains. No chain mixes
clocks, so there are no lockup latches.

=======  =========  ============  =============
chain    clock      input         output
=======  =========  ============  =============
0 to 6   codec_clk  scan_in[6:0]  scan_out[6:0]
7        hclk       scan_in[7]    scan_out[7]
=======  =========  ============  =============

* Shift runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode``
  high. Capture runs with ``scan_en`` low and ``test_mode`` high.
* Both resets are held high while shifting, since ``test_mode`` takes them
  past the synchronizers.
* The engine clock gates pass the clock while ``scan_en`` is high.
* The SRAMs are not in the chains. The registers at their read data pins
  are.
* Every port has a budget of 10 ns in shift.
* Chains are stitched by location, and the delivered netlist gives their
  order and length.

Hand-off views
--------------

The views below are those the chip takes for each revision. The make
target that writes them (``make handoff REVISION=base`` or ``final``, into
``build/handoff/``) is not written yet. Until then the routed layout's GDS,
DEF, netlist and SPEF stand in build/luquillo_fbc/ after ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - view
     - file
     - content
   * - layout
     - luquillo_fbc.gds
     - merged with the standard-cell and SRAM layouts
   * - abstract
     - luquillo_fbc.lef
     - outline, pins, obstructions on Metal1 to Metal5, supply straps on
       TopMetal1
   * - timing model
     - luquillo_fbc_slow_1p08V_125C.lib, luquillo_fbc_typ_1p20V_25C.lib,
       luquillo_fbc_fast_1p32V_m40C.lib
     - one per corner, functional mode, with the insertion delay
   * - netlist
     - luquillo_fbc.v
     - routed netlist with the scan chains stitched
   * - parasitics
     - luquillo_fbc.spef
     - extracted from the routed layout
   * - constraints
     - luquillo_fbc_func.sdc, luquillo_fbc_shift.sdc
     - one per mode
   * - pin placement
     - luquillo_fbc_pins.def
     - outline and every pin with its layer and position

The SRAM's fast timing view is characterized at -55 C, and the block's fast
model is built with it.
