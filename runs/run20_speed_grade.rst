Runs 20 to 24: sizing, closing and signing off the speed grade
==============================================================

The grade ``grade144`` runs the codec clock at 161.28 MHz (6.20 ns) with
final_eco1's function in the released outline and pins. Run 20 sizes the
gap on the final revision's released layout, run 21 lays out the grade with
no RTL change, run 22 with the one RTL change that run 21 called for, and
run 23 is the whole sign-off of that layout from a clean clone. Run 24
repeats it once the hand-off model and its check read gates as the
sign-off's timer does.
Timing, power and IR drop are the sign-off's (``signoff run
signoff/luquillo_fbc_144.toml --only parasitics,timing,power,ir``), the
clock figures our own checks on the sign-off's slow parasitics. Before any
flow change the base was rebuilt from a clean clone of the release 1.2
commit 818df89: its routed DEF has the checksum dc9dc746 (first eight
digits of its SHA-256), which the release check of the base now uses.

Run 20: the final revision at the grade's clock
-----------------------------------------------

The final revision's routed layout of release 1.2 (DEF 8c651b1b), timed at
the slow corner with the sign-off's parasitics under
constraints/luquillo_fbc_144_func.sdc, static timing only
(flow/report_timing_classes.tcl):

=================================  ==========  ========  ========
class                              endpoints   WNS ns    TNS ns
=================================  ==========  ========  ========
G loop, predictor stage            68          -0.655    -33.6
R/B loop, predictor stage          69          -0.707    -30.7
SRAM read                          20          -0.289    -2.0
clock gate enables                 1           -0.257    -0.3
control across the die             3           -0.313    -0.9
frame-memory merge                 177         -0.811    -45.1
frame-memory port out              1           -0.153    -0.2
other                              2           -0.283    -0.4
total                              341         -0.811    -113.2
=================================  ==========  ========  ========

No endpoint of the frame-memory port input, the ready fan-back, the
renderer or panel ports, rate control, the unpackers or the crossings
fails, and none inside the one-cycle G loop or the two-cycle R/B loop. The
worst path of each failing class, stage by stage (cell and delay in ns at
the slow corner):

* G loop, predictor stage: ``g_engine[0].u_encoder.u_window_g.nearby[2][2]``
  to ``g_engine[0].u_encoder.g_diagonal[4]``, -0.655 ns. After the
  register's 0.50 ns, 31 cells take 5.62 ns: the step subtraction (a chain
  of a21o and a21oi), the bend and mean sum (a21o, a22oi, xnor2 and
  o21ai), and the choice and candidate multiplexer (nand3, and3_2, nor2b,
  a22oi, o21ai), each cell 0.07 to 0.30 ns.
* R/B loop, predictor stage: ``g_engine[0].u_decoder.u_window_rb.nearby[2][0]``
  to ``g_engine[0].u_decoder.u_loop_rb.pre_diagonal[1]``, -0.707 ns, 31
  cells and 5.62 ns after the register's 0.49 ns, the same three parts.
* SRAM read: ``g_engine[2].u_decoder.u_ram_rb.u_macro`` to its
  ``rd_data[22]``, the macro's clock-to-output and one wire, -0.289 ns.
* Clock gate enables: ``g_engine[0].u_decoder.credits[1]`` to the engine
  gate's GATE, -0.257 ns: sdfrbpq_1 0.46, nor4 1.12, nand4 0.41, buf_1
  0.28, nor4 0.38, nand3 0.20, or4_2 0.58, or3_2 0.59, against a gate
  clock about 1.6 ns ahead of the registers'.
* Frame-memory merge: ``u_fm_merge.g_queue[0].u_queue.complete[0]`` to
  ``u_fm_merge.u_stage.out_data[122]``, -0.811 ns, 26 cells and 5.93 ns
  after the register's 0.50 ns: the queue's selection, then inverters and
  buffers that fan out to the head register's 146 multiplexers.
* Control across the die: ``u_ctrl.rd_frame_start`` to
  ``u_fm_split.address[35]``, -0.313 ns, 26 cells and 5.14 ns after the
  register's 0.59 ns; ``u_ctrl.enc_line_limit`` to
  ``u_distributor.limit_next_line`` is at -0.312 ns.
* Frame-memory port out: ``u_fm_merge.u_stage.out_valid`` to
  ``fm_wr_valid``, -0.153 ns: sdfrbpq_2 0.61 and five buffers and
  inverters (1.23 ns) to the pin.

The predictor stages and the merge's queue read are logic that synthesis
had mapped for 7.44 ns, so the first step was to synthesize again at the
grade's period before any RTL change.

Run 21: the grade with no RTL change
------------------------------------

Synthesis at 6.20 ns gave 57,101 cells (17,121 registers) against the
final's 57,064, at 0.05% less area, and estimated the period met with
0.04 ns to spare. The flow (commit c87bc1b) reached a routed layout with
no router marker and an overflow of 2 tracks at global route; its own
extraction read setup +0.194 ns at global route and +0.140 ns routed,
hold +0.072 ns at the fast corner.

The sign-off failed setup at one endpoint of 36,076::

    fail setup/func/slow_1p08V_125C: -0.14694 ns (at least 0),
    u_ctrl.enc_line_limit[5]$_DFF_PN1_/Q to u_distributor.limit_next_line$_DFF_PN0_/D;
    1 of 36076 endpoints miss, by 0.1469 ns in all

The register sits in the south strip on the south-east tap and drives the
distributor on the west encoder tap. The path is sdfrbpq_1 0.65, five
repair inverters of 0.42 to 0.58 ns each on 35 to 185 fF of wire (2.58 ns
over about 2 mm), and the 13-bit compare (2.17 ns). The next endpoints were
the ready fan-back from ``fm_wr_ready`` to the merge's head register
(+0.115 ns, 130 endpoints), a decoder engine gate's enable (+0.139 ns) and
the merge's skid register (+0.208 ns). Hold was +0.053 ns at the fast
corner. Power on the workload at 161.28 MHz was 98.61 mW:

==============  =========  =====
class           instances     mW
==============  =========  =====
registers          17,247  55.64
clock tree          4,073  19.74
clock gates         1,270   5.34
SRAMs                  12   6.23
other logic        53,134  11.66
total                      98.61
==============  =========  =====

Run 22: the line limit registered in the distributor
----------------------------------------------------

The limit register moved into fbc_distributor with the same reset value and
next state (eco/grade144.patch, commit e8b43af), so the two 12-bit counts
cross the die into it and the compares read it from beside them. Synthesis
gave 57,290 cells and 17,121 registers, and the synthesized netlist was
proved equal to final_eco1's RTL by the equivalence checker with registers
free (mode settled, 15 s); a copy with the Q outputs of
``u_ctrl.war_done[9]`` and ``u_ctrl.war_lines[9]`` swapped did not pass
(no relation found in the time allowed, 814 s). The flow read setup
+0.207 ns at global route and +0.195 ns routed.

Sign-off, slow corner setup and fast corner hold:

==========  ===========  ===========  ===========  ===========
mode        setup slow   setup typ    setup fast   hold fast
==========  ===========  ===========  ===========  ===========
func        +0.074       +0.820       +1.190       +0.051
shift       +8.338       +8.975       +9.342       +0.051
==========  ===========  ===========  ===========  ===========

* func setup at slow: ``u_ctrl.raw_skip[1]`` to ``u_ctrl.read_wait``, 13
  stages inside fbc_ctrl (sdfrbpq_1 0.44, or4 0.39, nor3 0.30, nand2 0.26,
  nor3 0.31, nor2b_2 0.56, nand2 0.65, nor3 0.28, buf_1 0.33, nand3 0.82,
  nor2 0.29, buf_2 0.49).
* shift setup at slow: ``u_ahb_regs.u_codec_link.status_data[60]`` to
  ``u_ahb_regs.drop_event``.
* Hold at fast, both modes: ``g_engine[1].u_encoder.u_window_rb.store_lane[0][4]``
  to the SRAM's ``A_DIN[4]`` through one dlygate4sd2_1 (0.15 ns).
* The moved crossing has +1.365 ns (``u_ctrl.war_done[2]`` to
  ``u_distributor.line_limit[10]``) and the compares +1.909 ns.
* The ready fan-back rose to +0.183 ns (43 endpoints under 0.25 ns).

Power 98.52 mW on the workload (registers 55.70, clock tree 19.66, clock
gates 5.34, SRAMs 6.23, other logic 11.60). IR drop 0.114% on VDD (1.36 mV)
and 0.106% on VSS. Our checks on the sign-off's slow parasitics:
insertion delay 2.688 ns (``codec_clk``) and 0.917 ns (``hclk``); clock
slew at most 0.190 ns (``codec_clk``) and 0.180 ns (``hclk``) at the slow
corner, 0.118 and 0.120 ns at the typical one; port registers within
+0.150 ns of their mean (2.480 ns). Every figure met its target, so the
layout went to the whole sign-off (run 23) unchanged.

Not run here: DRC, LVS, the benches on the netlist, the hand-off checks and
faults, which the whole run covers.

Run 23: whole sign-off
----------------------

``make signoff REVISION=grade144 SIGNOFF_ARGS="--record -j 8"`` from a
clean clone of d89f701 (2 h 30 min, 1 h 56 min of it in DRC with the kit's
extra rules). A first start at adb6cd2 stopped after 14 minutes because the
grade had no rule to build the final revision's layout for its hand-off
match (fixed in d89f701). The routed DEF is that of run 22 (5e7e03ad), and
the base and the final revision built on the way have their released
checksums (dc9dc746, 8c651b1b).

The sign-off passed 30 checks, DRC with the extra rules, LVS, timing,
power, IR drop, mutants (86.7% of all, 95% of control) and coverage among
them, and wrote its figures to runs/signoff.csv::

    ERROR faults       17 of 18 items passed, 653 s
            error handoff_model_wrong_corner: the command fails without the fault:
            make[1]: *** [Makefile:407: check-handoff-timing] Error 1
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL luquillo_fbc-grade144 (not signed off): 30 passed; failed: faults

Our own checks passed but one: insertion delay, port registers, outline,
pin sides, test trees, TopMetal2, clock slew at every corner and mode, the
scan trace and shift of all eight chains, the register check (17,247 flops,
126 spares, 0 missing), both four-state reset checks, the hand-off
abstract, the pin match against the final's set (534 pins, 0 misses), the
clock match against the base (-0.005 ns at slow), and the trial change on a
codec spare (``spare_south_0_flop_0``, hold +0.392 ns at fast). The
hand-off timing check failed at every corner on the ``hclk`` arcs to
``hrdata``::

    MISS slow_1p08V_125C hrdata[2] output_min rise to hclk: model 1.5573 ns, flat 1.7417 ns
    slow_1p08V_125C output_max largest difference +49.7 ps at hrdata[3] fall
    slow_1p08V_125C: 1982 model arcs, 1982 flat figures, 10 misses
    typ_1p20V_25C: 1982 model arcs, 1982 flat figures, 7 misses
    fast_1p32V_m40C: 1982 model arcs, 1982 flat figures, 6 misses

Two of the ten misses at the slow corner are hold arcs of ``hwdata[3]``,
where the model asks 5.6 and 5.9 ps more hold than flat timing (bound 5 ps), and
the rest are ``hrdata`` arcs. The same failure stops the fault
``handoff_model_wrong_corner``, whose
clean run is that check at the typical corner. The model is pessimistic
on both sides (its minimum arcs early, its maximum arcs late), so a chip
that times the grade's ``hrdata`` with it sees less margin than there is,
but it is not the model of the layout that the check requires. In the
timer's own session the earliest of 137 paths to ``hrdata[2]`` at the
typical corner arrives at 1.105 ns (``u_ahb_regs.irq_enable[2]``), and the
``hclk`` clock pins span only 0.394 to 0.430 ns, so the model's 0.988 ns
comes from the model writer, not from a path of the netlist. Four changes
of the model step were tried at the typical corner, each on the run's
layout:

* the released 7.44 ns constraints in place of the grade's: the same 7
  misses, so the grade's budgets are not the cause,
* the open tool's model writer from the routed DEF: 1,462 misses (arcs
  left out and setup and hold off by up to 120 ps), so it cannot stand in,
* the model's side-input transition at 0.05 ns in place of 0.3 ns: the
  same 7 misses, and with no transition limit 21 misses,
* the model written from the routed netlist linked from Liberty alone, as
  the check reads it, in place of the database: the same 7 misses.

The released layouts' models agree with flat timing within 1% at every
corner, so the difference follows this layout's ``hrdata`` logic. Both
items stand in signoff/pending.

The release run 23r at the record's commit 3d233af, on the same layout
(``signoff run signoff/luquillo_fbc_144.toml ... --release -j 8``, 45
minutes), passed 31 checks, the record among them (16 of 16 figures within
the release bars of run 23's), and failed on the open fault::

    ERROR faults       17 of 18 items passed, 623 s
            error handoff_model_wrong_corner: the command fails without the fault: ...
            [open: the hand-off timing check fails on the grade's clean layout ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL luquillo_fbc-grade144 (not signed off): 31 passed; failed: faults

Run 24: the hand-off model read as the sign-off reads it
---------------------------------------------------------

Run 23's difference came from how the layout tool's timer reads a gate
whose inputs carry one signal. By default it times them as switching
together; the sign-off's timer, OpenSTA, times each input arc on its own.
On run 23's layout (all at the slow corner):

* The model writer, with the default, flagged ``hrdata[0]`` to
  ``hrdata[17]`` as lying behind such inputs, and gave ``hrdata[2]`` a
  minimum rise of 1.5573 ns. The layout tool's own flat timing, and
  OpenSTA's report_checks on the same netlist, SPEF and constraints, give
  1.7417 ns (``u_ahb_regs.irq_enable[2]`` through an a22oi and a nand4),
  with either reading. A top level that instantiates the model reads
  1.5573 ns, so the model, not the check's reading of it, holds the
  difference.
* The default also moved flat timing away from the sign-off's: hold at
  ``hready`` (fall) had 0.7660 ns of slack in the layout tool's flat
  timing and 0.7994 ns in OpenSTA's.
* With each input timed on its own, the layout tool gives 0.7993 ns there
  (0.9210 against OpenSTA's 0.9209 ns at the rising edge), and the model
  agrees with flat timing at every corner: the largest difference is
  +6.5 ps on an ``hrdata`` maximum arc at slow, 0 misses in 1,982 arcs at
  each corner.

The hand-off model step and the check's flat timing now source the build's
timing hook (tools/README.rst, Hand-off timing), which sets that reading,
and the model step reruns when the hook changes (c2c35c5). The release 1.2
model of the final revision, written with the default, was held to the new
flat timing of its layout (8c651b1b): it fails with 18, 6 and 6 misses at
slow, typical and fast, every one a hold arc that asks more than the
sign-off's reading, up to 38.6, 24.4 and 16.1 ps at ``hready``, ``hsel``
and ``htrans[1]`` and 5 to 7 ps at some ``haddr`` and ``hwdata`` bits at
slow; its setup and output arcs agree within 3 ps. Rebuilt now, that model
follows the new reading and passes with 0 misses at each corner. The grade's run 23 models ask up to 33.4,
20.5 and 14.3 ps more hold at ``hready`` and ``hsel`` than the new flat
timing of the same layout.

``make signoff REVISION=grade144 SIGNOFF_ARGS="--record -j 8"`` from a
clean clone of 2c7d421 (2 h 33 min, 1 h 59 min of it in DRC with the kit's
extra rules) rebuilt the same layout (DEF 5e7e03ad), the base and the final
revision on the way with their released checksums, and signed it off::

    PASS  drc          3 of 3 items passed, 7130 s
    PASS  faults       18 of 18 items passed, 626 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS luquillo_fbc-grade144: 31 passed; not applicable: rebuilt, levels, record

The 14 figures equal run 23's, so runs/signoff.csv did not change. Every
own check passed, the hand-off timing check among them::

    slow_1p08V_125C: 1982 model arcs, 1982 flat figures, 0 misses
    typ_1p20V_25C: 1982 model arcs, 1982 flat figures, 0 misses
    fast_1p32V_m40C: 1982 model arcs, 1982 flat figures, 0 misses
    clock match of the grade144 against the base: 0 misses

with the largest differences +6.5 ps (slow), +3.7 ps (typical) and
+2.4 ps (fast), all on ``hrdata`` maximum arcs. The other own checks gave
run 23's figures: the trial change on ``spare_south_0_flop_0`` (hold
+0.392 ns at fast), the register check, eight scan chains of 225 to 2,419
flops, both four-state reset checks (3 and 5 passed), the clock match
(-0.005 ns at slow). Timing, power, IR drop and the clock figures are those
of the README's release 1.3 table, from the same layout.

The release run 24r at the same commit on the same layout (``signoff run
signoff/luquillo_fbc_144.toml ... --release -j 8``, 35 minutes) passed
every check::

    PASS  faults       18 of 18 items passed, 616 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS luquillo_fbc-grade144: 32 passed; not applicable: rebuilt, levels

A clean clone of 2c7d421 rebuilt the released layouts with their checksums
(``make check-released``: dc9dc746, 8c651b1b, 4c9dcbec), and the hand-off
timing check of the base, the final revision and final_eco1, with their
models rebuilt in that clone, passed at every corner with 0 misses.

