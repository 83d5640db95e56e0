Run 12: spare cells, the clock slew limit and the late change's mapping
=======================================================================

Release 1.2 puts spare cells into both revisions, so that the final
revision can take a late change in metal only, and takes back two clock
margins of release 1.1: the base's latest register at 2.995 ns against
3.0 ns, and clock gate outputs over 150 ps at the slow corner. Run 12 is
the series of layouts that got there, each laid out from synthesis to the
routed layout and judged with the flow's extraction and the project's own
clock checks, and at three points with a partial sign-off (``signoff run
--only``). It ends with the change's mapping step on the final's layout.
The whole sign-off of the three revisions is runs 13 to 15.

Insertion delay: the flow against the sign-off
----------------------------------------------

The same routed base of release 1.1 was timed at the slow corner with the
flow's SPEF and with the sign-off's. The own clock check gave 2.802 and
2.995 ns for the latest register, 2.463 and 2.607 ns for the mean.

=======================================  ================  ================
codec_clk, slow, 5% derate               base, mean / max  final, mean / max
=======================================  ================  ================
tree stage target                        2.450             2.485
routed, flow's SPEF                      2.463 / 2.802     2.443 / 2.758
flow's extraction with the kit's vias    2.554 / 2.900     2.515 / 2.857
sign-off's SPEF at nominal capacitance   2.527 / 2.876     2.495 / 2.842
sign-off's slow SPEF                     2.607 / 2.995     2.569 / 2.939
=======================================  ================  ================

* The platform's RC settings give Via1 to Via4 2 ohm a cut, which the flow
  stored in its database and extracted with. The kit's technology LEF and
  the sign-off's extraction take 20 ohm. This is +0.10 ns on the latest
  register, almost all on the trunk (root net 62 to 99 ps, the west spine
  114 to 162 ps).
* The sign-off's slow SPEF carries every capacitance 12% higher than its
  typical one (maximum RC), +0.12 ns (base) and +0.10 ns (final).
* At equal via resistance the sign-off's extractor reads 15 to 24 ps less
  than the flow's. The derates are in both figures alike.

Every stage now puts the kit's via resistance back after the platform's RC
settings, and the padding target is set from the sign-off's figure: the
latest register came 0.545 ns after the tree stage's mean target in the
base, so 2.37 ns leaves about 0.1 ns under 3.0 ns. The final revision's
target went from 2.405 to 2.35 ns in step 12j.

Steps
-----

* 12a. Spare clusters after the first global placement, a spine buffer
  behind each engine gate and the clock transition limit in the
  constraints. The west spine took a ninth load, a tap for the spare gates
  of the decoder band: spare gates in an engine now hang below the engine's
  gate. The tree stage's branch means read minus infinity, because a flop
  behind a closed spare gate has no clock; they, and the own clock checks,
  leave such flops out.
* 12b. Shift mode missed the hresetn bound by 0.75 ns. Spare clusters at
  the foot of the south strip had pushed the hresetn port buffer 200 um
  north into the decoder band's free rows, and its reset ran through 60
  buffers zigzagging between the two. The south strip's clusters now start
  from its upper rows.
* 12c. The flow's extraction read 739 clock pins over 0.22 ns at slow, up
  to 0.40 ns at the leaves behind the new buf_4 at each storage gate. That
  buffer is a buf_8, and the tree builder aims at 0.18 ns.
* 12d. A partial sign-off of the base (power, slack, electrical, clocks,
  constrained): 84.1 mW, and constrained failed on 51 scan inputs in each
  mode, each behind a codec spare flop in a chain. The aim of 0.18 ns on
  every tree had taken 100 more buf_8 (+1.6 mW). Codec spare flops now stay
  out of the chains with their scan inputs tied, and only the storage
  trees, which are open under 1% of the cycles, keep the aim.
* 12e. Shift mode missed the codec_rst_n bound by 3.3 ns, again through
  port buffers pushed north of the south strip. Its region now leaves one
  row in four free (one in eight elsewhere), which took its density to
  about 60%.
* 12f. The remaining misses were on the long root net (0.25 ns at the
  south taps): the root now drives a trunk buffer for each half of the
  die, which drives that half's spine and a buffer for its half of the
  south strip.
* 12g. A second partial sign-off of the base: every check passed (power
  83.65 mW, setup +0.442, hold +0.072 ns), but the own slew check on the
  sign-off's parasitics found 11 pins at 0.221 to 0.235 ns, the leaves of
  the north taps and of two engine gate taps.
* 12h. The ECO stage upsizes clock drivers whose extracted slew passes
  0.19 ns. Upsizing the buffer behind a storage gate slowed the gate's own
  edge to 0.56 ns, so a buffer behind a gate keeps its size, and each such
  gate now drives a buf_4 and a buf_16.
* 12i. The ECO's hold repair then padded every narrow endpoint with
  nothing missing, 958 buffers in the base and 1,530 in the final, and
  took the final's setup from +0.61 to +0.24 ns. Timing is repaired in
  that stage only where it misses after the upsizing. A tap whose registers
  span over 1,400 um is a buf_16 from the start, and the hclk tree takes
  the storage trees' aim.
* 12j. The final revision's mean codec_clk arrival came 0.067 ns after the
  base's from a target 0.035 ns higher. Its target is now 2.35 ns.
* 12k. A first whole sign-off of the final revision from a clean clone
  failed parasitics on one net, a tie net of a spare cluster in encoder 2
  that the ECO stage's incremental route had left partly routed, with no
  router marker, after it upsized three clock taps elsewhere. The floorplan
  check had meanwhile failed CI on the 102 codec spare flops outside the
  chains, and the final's sign-off was stopped for lack of memory with
  three run side by side. The tree stage now sizes the clock drivers on
  the placement estimate (0.17 ns at slow, 0.14 ns for hclk), the ECO stage
  only reports clock nets over 0.19 ns, and the floorplan check counts
  spare flops with a tied scan input apart.

===========  ==============  =====================  ==========  ====================================
step         setup / hold    clock pins over        insertion   note
             ns, flow        0.22 ns, slow (flow)   ns, flow
===========  ==============  =====================  ==========  ====================================
1.1, run 10  +0.190/+0.066   276 (sign-off SPEF)    2.995       sign-off's figures
12c          +0.468/+0.170   739                    2.674       buf_4 behind the storage gates
12f          +0.465/+0.186   0                      2.589       trunks, south halves
12h          +0.465/+0.186   5 at 0.42 to 0.57 ns   2.967       storage drive buffers upsized
12j, base    +0.468/+0.080   0 (worst 0.181 ns)     2.579       1 driver upsized after routing
12j, final   +0.520/+0.082   0 (worst 0.187 ns)     2.631       3 drivers upsized after routing
12k, base    +0.451/+0.083   0 (worst 0.173 ns)     2.603       6 drivers sized at the tree stage
12k, final   +0.536/+0.082   0 (worst 0.188 ns)     2.637       7 drivers sized at the tree stage
===========  ==============  =====================  ==========  ====================================

Spare cells
-----------

Both revisions hold 55 clusters: 51 standard and 4 of the register bank,
1,695 cells and 22,934 um2, 1.38% of the base's standard-cell area and
1.35% of the final's. The bank clusters stand at x = 321, 725, 1,126 and
1,451 um (base), each at the centre of a quarter of the bank's cells.

=============  =====  ========  =============  =====
region         cells  clusters  region         cells
=============  =====  ========  =============  =====
distributor    29     1         collector      58
enc0 to enc2   116    4 each    merge          319
dec0 to dec2   145    5 each    split          174
south          116    4         bank           216
=============  =====  ========  =============  =====

By kind, in both revisions: sdfrbpq_1 126 (24 on hclk), slgcp_1 51,
xor2_1 67, xnor2_1 71, nand4_1 59, nor4_1 59, nand3_1 59, nor3_1 59,
nand2_1 114, nor2_1 114, inv_1 169, a21oi_1 55, o21ai_1 55, a22oi_1 55,
mux2_1 55, and2_1 4, or2_1 4, buf_2 55, antennanp 59, tielo 350,
tiehi 55.

The mapping step of final_eco1
------------------------------

The change's stage ran on the final's routed layout of step 12k, before
the whole sign-off, in 17 s. The delta synthesized to 48 cells, and every
one went on a spare of its kind, the three registers on bank flops on
``hclk``. Each cell took the nearest free spare to the cells that drive
it: 29 came from the bank clusters, 13 from two south clusters and 6 from
four decoder clusters at the foot of the decoder band, next to the status
handshake registers.

===========  ====  ==============================================
kind         used  notes
===========  ====  ==============================================
xnor2_1      17    the drop compare and the load
inv_1        6
nand2_1      6
nand4_1      4
nor4_1       3
nor3_1       3
a21oi_1      3
nand3_1      2
and2_1       2
nor2_1       1
mux2_1       1
sdfrbpq_1    3     spare_bank_2_flop_4 (IRQ_STATUS bit 3),
                   spare_bank_2_flop_0 (IRQ_ENABLE bit 3),
                   spare_bank_1_flop_3 (the drop compare)
===========  ====  ==============================================

No antenna rule failed and no net passed eight loads, so no spare diode or
buffer was taken; on the layout of step 12j ``phase_address[0]`` would
have reached nine loads, and a spare buf_2 of a south cluster took the
change's three. 144 nets were routed again with no router marker. On the
change's endpoints (the three new registers and the four ports) the worst
setup is +2.149 ns at slow and the worst hold +0.204 ns, in both modes. A
partial sign-off of final_eco1 on the layout of step 12c passed frozen
(base layers, pins, pin order and outline against the copied start),
equiv against the resynthesized RTL, rtl, crossings (the drop compare
taken as qualified by the load), structure, electrical, slack and antenna.

Two probes:

* A cell of the register bank moved by 0.96 um in a copy of final_eco1's
  DEF fails the frozen check: ``fail base_layers: 2 changes:
  u_ahb_regs._0787_ (sg13g2_nor2_2 gone from 1229.28 18.9 R0),
  u_ahb_regs._0787_ (sg13g2_nor2_2 new at 1230.24 18.9 R0)``.
* The project's equivalence run proves the placed base EQUIVALENT in 27 s
  with the spares left out. It does so with the spares kept as well, and
  with a register planted that nothing reads, so the copy's leaving them
  out is not what lets it pass; the run does not catch an unread register.

Not run here: the whole sign-off (runs 13 to 15), a change that takes a
codec spare flop, and a change that needs a spare diode.
