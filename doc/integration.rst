Luquillo-FBC integration notes
==============================

Luquillo-FBC is delivered to the chip as one flat hard block in IHP SG13G2,
in two revisions. The base revision is signed off and delivered first. The
final revision adds a fourth prediction candidate and is built in the base
outline with every pin in the same place, so the chip floorplan does not
change between them. From release 1.2 both carry spare cells, and the
final revision has a first late change, final_eco1, made on its spares in
metal only (Late change final_eco1 below). Release 1.3 adds the speed grade
grade144 at 161.28 MHz in the same outline and pins (Speed grade grade144
below). These notes give what the chip needs to place, power,
clock, reset and test the block. What is seen at the pins is specified in
the Luquillo-FBC interface.

Outline and pins
----------------

The outline is a rectangle of about 2:1, with the long edges north and
south. Its size was set from the base netlist at 51% utilization at RTL
freeze, and both revisions keep it. The final revision's floorplan reads
the die, the core and every pin from the base's routed layout.

=====================  ===============================================
item                   both revisions
=====================  ===============================================
die                    2891.04 x 1459.08 um, origin at (0, 0)
core                   2870.88 x 1436.40 um, at (10.08, 11.34) um
standard-cell rows     CoreSite, 3.78 um, 380 rows
signal pins            532 (297 north, 109 south, 63 west, 63 east)
supply straps          38 VDD and 38 VSS on TopMetal1, full height
=====================  ===============================================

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
included: 2.2 um wide, one of each net every 75.6 um, VSS first, centred
on the core (the first at x = 28.02 um, the last at x = 2863.02 um). Inside,
Metal5 straps run east to west over the whole core, each over a Metal1 rail
of its own net, one of each net every 37.8 um, and Metal1 rails follow the
cell rows. The SRAM array supply is tied to VDD inside the block.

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
the whole height of the block (VDD at y = 50 + 100k um, VSS at
y = 100 + 100k um). The sign-off's sources are written from this grid, the
outline and our straps by signoff/power_sources.py. A coarser grid puts
the sources further apart and raises the block's drop, so the chip's pitch
must be 100 um or finer, or the block's analysis must be repeated with the
chip's pitch. On this grid the block's own drop in release 1.2 is
0.125% (1.50 mV) at 81.7 mW on the workload (base revision, run 17), and 0.150% (1.79 mV)
at 82.6 mW in the final revision and in final_eco1 (runs 18 and 19).

The engine clock gates open at each line start and close in blanking, so
the block's supply current steps at the 300 kHz line rate. From release 1.1
about 1,100 further clock gates follow the enables of the registers behind
them, so the current also varies from cycle to cycle with the data.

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
* There are no generated clocks. Every clock gate sits inside the block:
  the six engine gates, the 123 gates of the merge's storage and the
  split's slots, and from release 1.1 the 1,088 gates that synthesis infers
  from register enables. The port registers are not gated.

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
every cycle, a read latency of 16 cycles and frames of three or more lines
(interface, Renderer and panel). The block accepts stalls on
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
* Every clock gate passes the clock while ``scan_en`` is high, so every
  chain shifts on every edge. In capture each gate follows its enable, and
  a register behind a closed gate keeps its value; the test program must
  model the gates for capture.
* The SRAMs are not in the chains. The registers at their read data pins
  are.
* Every port has a budget of 10 ns in shift.
* Chains are stitched by location, and the delivered netlist gives their
  order and length.
* No chain ends on a register that drives an output port, so a scan output
  never loads a functional output.
* ``scan_en`` and ``test_mode`` are held by case analysis in both modes of
  the constraints, so their trees are timed by a check of their own, at the
  slow corner with the sign-off's parasitics, against the 40 ns shift cycle
  less the 10 ns port budget:

  ==========  ==============================  ==============================
  port        base, run 17                    final, run 18
  ==========  ==============================  ==============================
  scan_en     8.53 ns to 18,512 pins,         13.78 ns to 18,512 pins,
              slack +20.14 ns                 slack +15.07 ns
  test_mode   3.12 ns to 5,429 pins,          3.53 ns to 5,429 pins,
              slack +24.26 ns                 slack +23.86 ns
  ==========  ==============================  ==============================

  The scan_en pins are the scan enables of 17,244 flops and the test
  enables of 1,268 clock gates, the spare flops and gates included.

Hand-off set
------------

The chip takes the views below for each revision. ``make handoff`` writes
them from the revision's routed layout into ``handoff/`` of its build folder
(``BUILD=build/luquillo_fbc`` for the base, another folder for the final
revision), and ``make check-handoff`` checks them. Every file name starts
with ``luquillo_fbc``, and CORNER stands for ``slow_1p08V_125C``,
``typ_1p20V_25C`` or ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - file
     - content
     - made by
   * - ``.gds``
     - layout merged with the standard-cell and SRAM layouts
     - copy of the routed GDS
   * - ``.lef``
     - outline, pins, obstructions on Metal1 to Metal5 and TopMetal1,
       supply straps on TopMetal1, nothing on TopMetal2
     - the layout tool's abstract, with its obstructions redrawn around
       every pin at the layer's wide-metal spacing
   * - ``_pins.csv``
     - every pin shape: port, edge, layer, centre and size in um
     - read from the routed database
   * - ``.v``
     - routed netlist with the scan chains stitched
     - copy of the routed netlist
   * - ``_CORNER.spef``
     - parasitics of the routed layout
     - extracted by the layout tool with the kit's RC rules
   * - ``_func_CORNER.sdc``, ``_shift_CORNER.sdc``
     - constraints of each mode, with every port delay as a number
     - the project's constraints at that corner, with each budget moved
       from the reference register to the mean clock arrival
   * - ``_CORNER.lib``
     - timing model of the functional mode
     - written from the routed netlist, that corner's SPEF and its
       functional constraints without the driving cells, one corner a
       session

The kit's RC rules hold a single model, so the three SPEF files carry the
same wires under the corner's name. The SRAM's fast timing view is
characterized at -55 C, and the block's fast model is built with it.

The two revisions differ in nothing that the chip places or connects:
the outline, every pin shape, the supply straps, the ports and the
constraints' budgets are the same, which ``make check-handoff`` checks on
the final revision's set against the base's. They differ in the coded data
and, inside the block, in the clock tree and the paths behind the ports,
so the chip takes each revision's own timing model. Both revisions pad
their clock branches to one set arrival, so that the frame-memory
controller's clock match holds for either.

Late change final_eco1
~~~~~~~~~~~~~~~~~~~~~~

final_eco1 is the final revision's routed layout of release 1.2 with the
DROP_EVENT interrupt and ID 0x46424332 (interface, Registers) wired on its
spare cells in metal only. Every cell, its place and orientation, the fill
and every pin are those of the final revision of release 1.2, which the
sign-off's frozen check holds, so a chip that has taped out the final's
base layers takes final_eco1 as a new set of metal and via masks.

=============================  =============================================
view                           final_eco1 against the final revision
=============================  =============================================
``.gds``                       the same cells and fill, metal and vias
                               differ on the nets that the change touched
``.lef``, ``_pins.csv``        equal (``make check-handoff`` checks them
                               against the final's set)
``.v``                         48 spare cells and 3 spare flops joined to
                               the register bank, the rest equal
``_CORNER.spef``               re-extracted; wires differ on the touched
                               nets and their neighbours
``_CORNER.lib``, ``_*.sdc``    rewritten; ``hrdata[0]``, ``hrdata[1]``,
                               ``hrdata[3]`` and ``irq`` take the change's
                               last gate in front of their port buffers
=============================  =============================================

The chip takes final_eco1's own timing model and SPEF, as for any revision.
The clock tree is the final's, so the frame-memory controller's clock
match does not change (Clock arrival). Software reads ID to tell the
revisions apart.

Speed grade grade144
~~~~~~~~~~~~~~~~~~~~

grade144 serves panels of 2,500 lines at 144 Hz. It is final_eco1's
function with ``codec_clk`` at 161.28 MHz (6.20 ns) and the same 448-cycle
line, placed and routed again in the released outline with every pin in
place. Its LEF and pin table equal the final revision's (``make
check-handoff`` checks them against the final's set), so the chip
floorplan is the same for every revision and grade. The base layers
differ from the final's, so the grade is a full mask set, not a metal
change.

=============================  ============================================
item                           grade144 against the released revisions
=============================  ============================================
``codec_clk``                  6.20 ns in function, 40 ns in shift
``hclk``, scan shift           as released (20 ns, 25 MHz)
``fm_*`` budgets               4.04 ns each way (65% of the period)
``rnd_*`` budgets              2.50 ns each way
``pnl_*`` budgets              2.80 ns each way
AHB-Lite                       9.0 ns each way, as released
crossing and reset bounds      one codec cycle, 6.20 ns; ``hresetn`` to the
                               codec side 15.20 ns
power on the workload          98.52 mW at 161.28 MHz (run 23)
ID                             0x46424332, as final_eco1
=============================  ============================================

The frame-memory controller must run on the grade's ``codec_clk`` with its
insertion delay matched to the block's, as for the released revisions, and
return reads within 16 codec cycles (99.2 ns at 161.28 MHz). The line time
of 448 cycles rests on that latency in cycles, and a controller whose
latency is a fixed time of about 119 ns would take 20 cycles and lengthen
lines in bursts of noisy groups. The mean ``codec_clk`` arrival is matched
to the base's within 50 ps at the slow corner (Clock arrival; 2.415 ns,
-0.018 ns, in run 29), so the controller's clock match is the released
one. Software cannot tell the
grade from final_eco1 by ID, since their function is the same; the chip
knows which grade it carries.

The timing models of grade144's release 1.3 layout agreed with flat timing
of its routed netlist at every corner within 6.5 ps (run 24;
runs/run20_speed_grade.rst).

Clock arrival
~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at our registers, and
the frame-memory controller must match the ``codec_clk`` figure. The
release 1.4 hand-off sets give these means at the register clock pins (the
SRAM clock pins and the spare flops behind closed gates left out), from the
hand-off checks of the final revision (run 27) and of final_eco1 (run 28)
(``make check-handoff-clock``), one set and corner a session. Each
revision's mean is held within 50 ps of the base's at the slow corner; the
other corners are reported.

=================  =========  =====================  =====================
corner             base       final                  final_eco1
=================  =========  =====================  =====================
slow_1p08V_125C    2.433 ns   2.397 ns (-0.036 ns)   2.398 ns (-0.035 ns)
typ_1p20V_25C      1.579 ns   1.558 ns (-0.021 ns)   1.558 ns (-0.021 ns)
fast_1p32V_m40C    1.092 ns   1.077 ns (-0.015 ns)   1.077 ns (-0.015 ns)
=================  =========  =====================  =====================

The hand-off SDC states in its head the mean that its port
delays were moved to, with the driving cell of the constraints at the
clock pin (base 2.316, 1.504 and 1.040 ns; final 2.283, 1.483 and
1.025 ns at the slow, typical and fast corners). It writes each budget as
the budget plus that mean (inputs) or less it (outputs), for example
4.84 + 2.316 = 7.156 ns on ``fm_rd_data`` at the slow corner of the base
revision. The release 1.2 and 1.3 sets gave 2.430 ns for the base and
2.426 ns for the final revision at the slow corner, so a chip that matched
its frame-memory controller to those releases must match it again.

Using the timing model
~~~~~~~~~~~~~~~~~~~~~~

* Setup and hold include the block's 5% OCV derates. Clock-to-output and
  the clock-tree arcs carry none, so the chip's own derates apply to them
  as to any cell.
* An output pin's capacitance is the block's wire behind it and counts in
  the load of the arc.
* Every pin has a max_transition of 0.3 ns, twice the slowest transition
  that an sg13g2_buf_4 gives at one of our pins (0.15 ns at ``hclk``, slow
  corner). Setup at an input is written with every other input at 0.3 ns,
  which puts at most 2 ps on it against sharper edges.
* Where two inputs of one gate carry the same signal, each is timed on
  its own, as the sign-off's timer times them; a timer that takes them as
  switching together asks more hold at some inputs. For grade144 that is
  up to 33 ps at ``hready``, ``hsel`` and ``htrans[1]`` at the slow corner
  (run 24). The release 1.1 and 1.2 models were written the other way, so
  they ask up to 39 ps more hold there than the sign-off's reading of the
  final revision (runs/run20_speed_grade.rst, Run 24).
* The model cannot carry exceptions with ``-to``. The chip must keep the
  bounds between ``codec_clk`` and ``hclk`` (7.44 ns, ignoring latency),
  the bound of 16.44 ns from ``hresetn`` to ``codec_clk`` and the hold false
  paths between the clocks in its own constraints.

Checks of the set
~~~~~~~~~~~~~~~~~

``make check-handoff`` runs these checks, each of which prints a MISS line
for every difference and fails on any:

* The abstract's size, origin and every pin shape (port, layer, rectangle)
  equal the routed DEF's, signals lie on Metal1 to Metal5, the supplies on
  TopMetal1, and nothing lies on TopMetal2.
* The abstract's outline and pins and the pin table equal the base
  revision's exactly (``HANDOFF_BASE``, by default the base build's).
  The final revision is done only when this passes.
* At each corner the model's setup, hold and clock-to-output at every port
  lie within 1% or 5 ps of flat timing of the routed netlist with that
  corner's SPEF and functional constraints, without the driving cells and
  the exceptions that the model cannot carry. The model is read at a slew
  of 0 and at the constraints' load of 10 fF.

A fourth check, for the final revision only, compares the two revisions'
mean ``codec_clk`` arrival at each corner (table above) and fails where
they differ by over 50 ps at the slow corner or a port register of either
lies over 0.3 ns off its own revision's mean.

In runs 26 to 28 every check of the set passes at every corner for the
base, the final revision and final_eco1 (in runs 17 to 19 for their
release 1.2 layouts, and in run 24 for grade144's release 1.3 layout). The outline, pins and pin
table of the final revision equal the base's, and those of final_eco1 and
grade144 the final's.
