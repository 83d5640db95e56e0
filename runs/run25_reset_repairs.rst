Run 25: repairs in the shared RTL, every revision laid out again
================================================================

Three faults lay in RTL that all four revisions share (doc/design_review.rst,
RR-1 to RR-3). Write after read compared line numbers only, so an encoder
frame at a moved FM_BASE could overwrite words that the decoder frame in
progress had still to read. Each port reset cleared the other domain's end
of the crossings asynchronously, part-way through a cycle of a clock that
kept running: ``codec_rst_n`` alone could set IRQ_STATUS through the
snapshot compares, and ``hresetn`` alone could split the codec's decisions
taken from the configuration. The repairs change the RTL of every revision,
so base, final and grade144 were placed and routed again and final_eco1
was made again as a metal-only change of the new final layout.

RTL
---

The RTL went through three versions before layout closed.

* da5ae59: ``war_moved`` in fbc_ctrl, taken at each encoder frame start,
  holds the line limit at 0 until the decoder frame in progress has
  received every line when the two bases differ (grade144 forms the limit
  in its distributor). Each link reset synchronizer was cleared at once by
  its own domain's reset and sampled the other reset through both stages.
* 4bff358: with the two ends of a crossing now cleared at different times,
  the register bank's unit bench read IRQ_STATUS 7 after a codec reset
  alone. The codec's ``status_data`` had been cleared at once while the
  register bank, not yet in reset, took a snapshot of it, and the same
  could happen to ``config_data`` under ``hresetn``. Both data registers
  lost their reset and load only when their sender is out of reset.
* e53afd4: timed with the paths through clear pins switched on, the routed
  base missed by up to 0.377 ns from ``u_codec_link_reset_sync`` through
  ``cfg_line_count`` to ``u_ctrl.war_skip[11]``, because the clear pins'
  tree came on top of the paths from the configuration into the frame
  counts. A two-flop synchronizer of ``hresetn`` (``u_bus_reset_sync``) now
  clears the codec's end through its registers' inputs, which every timer
  sees as ordinary paths. The register bank's end keeps its clear-pin
  synchronizer, whose paths have over 2.5 ns to spare in every revision.

The crossing check, with the reset entries narrowed to what their reasons
cover, on the base netlist before the repairs (d7fd372) and after them::

    FAIL  crossings    5 of 8 items passed
            fail unlisted/func: 6 crossings with no [[crossing]] entry: codec_rst_n
            (asynchronous) to u_codec_link_reset_sync.second_stage (codec_clk),
            codec_rst_n (asynchronous) to u_host_link_reset_sync.second_stage (hclk),
            hresetn (asynchronous) to u_codec_link_reset_sync.second_stage (codec_clk)

    PASS  crossings    8 of 8 items passed
            pass reset/codec_rst_n: 2 crossings
            pass synchroniser/codec_rst_n: 1 crossings
            pass synchroniser/hresetn: 1 crossings

Flow
----

The placement moved with every RTL version, and three weaknesses of the
flow showed on the new layouts. Each fix is in the tree stage or the spare
set and holds for all revisions.

==========================================  =====================================  ==============================
seen                                        cause                                  fix
==========================================  =====================================  ==============================
base: seven clock nets over 0.19 ns after   one enable gated the split's request   buffers behind a gate grow like
routing, up to 0.258 ns                     stage and tag pointers, 1.2 mm apart;  other tree drivers, where the
                                            a dense strip pushed a drive's root    gate's output stays within the
                                            buffer 190 um from its gate; neither   aim (046677e)
                                            buffer could grow
final_eco1: setup -0.324 ns at the          the 16-bit compare takes 17 XNOR2,     eight XNOR2 in each bank
sign-off, 2.84 ns of slew at a NOR4         the two bank clusters beside it held   cluster (1fafa53)
                                            ten, and the mapping went 350 um
                                            north for the rest
base: the ``hclk`` port net at 0.245 ns     no root buffer: the port drove 1 mm    a buf_16 root at the ``hclk``
                                            of wire to two branches                pin (1fafa53)
==========================================  =====================================  ==============================

Layouts
-------

Each revision at 1fafa53, timed with ``signoff run ... --only
parasitics,slack,electrical`` (final_eco1 with ``frozen`` too), and our
own checks on the sign-off's slow parasitics. These are the layouts
before the scan chains' ends were moved (27eedc0), which the whole runs
below rebuilt:

==============================  ==========  ==========  ==========  ==========
figure                          base        final       final_eco1  grade144
==============================  ==========  ==========  ==========  ==========
setup slack, func, slow         +0.161      +0.478      +0.477      +0.045
hold slack                      +0.052      +0.040      +0.040      +0.074
clock slew, worst pin, slow     0.218       0.190       0.190       0.219
insertion delay, codec_clk      2.789       2.704       2.704       2.641
insertion delay, hclk           1.110       0.974       0.972       0.908
link reset clear paths, setup   +4.066      +3.824      +2.745      +2.516
==============================  ==========  ==========  ==========  ==========

All in ns. The electrical checks and, for final_eco1, the frozen check
(no cell added, moved or resized) passed. The change took 48 logic spares,
two spare buffers for nets at the fanout limit and three spare flops, and
routed 161 nets again; its endpoints have +1.122 ns of setup at the slow
corner in the change's stage.

Tests
-----

Three bench runs were added from the specification: ``moved_base`` (the
procedure of RR-1, and eight moves of 87k + j words while frames of three
to six lines run), ``bus_reset_timing`` (``hresetn`` falling so that a sof
comes at each codec edge from -1 to 4 of the reset, at two phases) and
``config_in_flight`` (``hresetn`` falling while a write of CTRL is on its
way to the codec, from 2 ns to past the 8 ``hclk`` cycles of the
interface's bound). The scoreboard applies the configuration's reset at
the third codec edge. All three fail on the RTL before the repairs
(d7fd372), and each takes under 4 s::

    ERROR fm: read and write of 0a0a6 accepted in the same cycle
    ERROR fm: decoder frame showing frame 0 (frame_a, 4 lines, base 40960) read line 1 from frame 1
    ERROR renderer: hresetn falling 0.3 cycles after a codec edge, sof at edge -1: rnd_ready 0 at edge 4 of the reset, 1 without it
    ERROR renderer: 1 CTRL writes, hresetn at trial cycle 0.3, sof at edge 2: sof taken at edge 23 of the reset

With ``config_data`` cleared by the register bank's reset again, as in
da5ae59, ``bus_reset_timing`` passes and ``config_in_flight`` fails (a
frame not shown that the rule starts). All 15 runs pass in the base, the
final_eco1 and the grade144 copies.

Two more faults of the new layouts showed in CI at e5b78a5 and 93dcfe2 and
were mended before or beside the whole runs:

* The sign-off's design check allows at most 12 bench runs, and the three
  new tests made 15. They now run after ``overtake``, ``resets`` and
  ``ahb`` in the same process (fab49e6).
* The handshake data registers, which have no reset, ended three codec
  scan chains, and the four-state check of the placed netlist found
  ``scan_out[4]`` to ``[6]`` unknown after each reset. A chain now ends on
  a register with a reset (27eedc0). The same check then found
  ``scan_out[7]`` unknown in its codec scenario until the second ``hclk``
  edge after ``codec_rst_n`` fell, because that scenario has never reset
  the codec domain before and the register bank's end of the crossings is
  now cleared at that edge. The check now starts there for the codec
  reset (b14a7ab), and passes on the placed and routed netlists of the
  whole runs.

Whole sign-off
--------------

``make signoff REVISION=... SIGNOFF_ARGS="--record -j 8"`` from clean
clones, all four side by side: the base (run 26) and the final revision
(run 27) at 27eedc0, final_eco1 (run 28) and grade144 (run 29) at 93dcfe2,
which differs from 27eedc0 only in final_eco1's patch. Routed DEF
checksums: base f4804e62, final 91844015, final_eco1 239c5422, grade144
0d2ea560.

The verdicts::

    SIGNOFF FAIL luquillo_fbc-base (not signed off): 28 passed; failed: drc, faults
    SIGNOFF FAIL luquillo_fbc-final (not signed off): 29 passed; failed: drc, faults
    SIGNOFF FAIL luquillo_fbc-final_eco1 (not signed off): 30 passed; failed: faults
    SIGNOFF FAIL luquillo_fbc-grade144 (not signed off): 30 passed; failed: faults

    ERROR drc          2 of 3 items passed, 12104 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
    ERROR faults       17 of 18 items passed, 595 s
            error gate_enable_unreset: the command fails without the fault: 4 passed, 1 failed

* DRC: runs 28 and 29 passed with the kit's extra rules. In runs 26 and 27
  the GDS matched the database, the main rules and five of the six extra
  rule files gave 0 markers, and extra0.drc was stopped by the sign-off's
  time-out. With four whole runs and a CI run on 15 cores it had taken
  about 2 h of CPU in 3 h; alone, the whole DRC of a revision took 1 h 59
  min in run 24. The two items stand in signoff/pending.
* Faults: ``gate_enable_unreset``'s clean run is the four-state check of
  the routed netlist at the run's commit, which failed in its codec
  scenario on ``scan_out[7]`` (see above, fixed in b14a7ab). Run 27 also
  lost ``scan_inputs_swapped`` and ``scan_clock_mixed``, whose copies ran
  out of disk space. ``signoff run ... --only faults`` at b14a7ab on the
  same builds: base 18 of 18, final 19 of 19 (a second run; the first lost
  ``handoff_clock_late``'s build with no output), final_eco1 19 of 19,
  grade144 19 of 19.
* Our own checks passed on every layout but the four-state check of the
  routed netlist of those commits; the check of b14a7ab passes on all four
  routed netlists. The hand-off checks passed at every corner (model arcs
  0 misses), the clock match against the base at the slow corner is
  -0.036 ns for the final revision, -0.035 ns for final_eco1 and
  -0.018 ns for grade144, the register check found 0 missing, every scan
  chain shifted, and the trial change on a codec spare met setup and hold
  (hold +0.185 ns in the final revision and +0.226 ns in grade144 at the
  fast corner).

==============================  ==========  ==========  ==========  ==========
figure                          base 26     final 27    eco1 28     grade 29
==============================  ==========  ==========  ==========  ==========
power on the workload, mW       79.74       80.25       80.26       96.02
setup slack, func, slow, ns     +0.393      +0.211      +0.211      +0.042
hold slack, fast, ns            +0.059      +0.062      +0.062      +0.088
static IR drop, % of VDD        0.126       0.113       0.113       0.134
cells at synthesis              53,837      56,389      56,367      56,950
==============================  ==========  ==========  ==========  ==========

Runs 30 and 31: the base and the final revision again
------------------------------------------------------

With the two DRC items removed from signoff/pending (5b55b1c), ``make
signoff REVISION=... SIGNOFF_ARGS="--record -j 8"`` ran from clean clones
of 5b55b1c for the base (run 30) and the final revision (run 31), two side
by side; the release runs 28r and 29r ran beside them for their first
110 minutes, and the release runs 30r and 31r for their last 40. Both rebuilt the routed layouts of runs 26 and 27 (DEF
f4804e62 and 91844015), and the record check found the figures of
runs/signoff.csv unchanged. The verdicts::

    PASS  drc          3 of 3 items passed, 9031 s
    PASS  faults       18 of 18 items passed, 848 s
    SIGNOFF PASS luquillo_fbc-base: 30 passed; not applicable: frozen, rebuilt, levels, record

    PASS  drc          3 of 3 items passed, 9538 s
    PASS  faults       19 of 19 items passed, 663 s
    SIGNOFF PASS luquillo_fbc-final: 31 passed; not applicable: rebuilt, levels, record

* DRC with the kit's extra rules passed, with 0 markers in every deck.
  extra0.drc runs on one core and took most of the DRC check: 150 and 159
  of the 180 minutes that the sign-off then allowed. The sign-off's
  configurations now set ``patience = 2`` (99435a7), which doubles every
  tool's time-out.
* Our own checks passed in both: the layout and clock slew checks (worst
  0.208 and 0.197 ns at the slow corner), eight scan chains, the register
  check (0 missing), the hand-off checks at every corner (1,985 model arcs,
  0 misses), the clock match of the final revision (-0.036 ns against the
  base's 2.433 ns at the slow corner), both four-state reset checks (3 and
  5 passed), and the final revision's trial change on
  ``spare_south_0_flop_0`` (hold +0.185 ns at the fast corner).
* The figures equal those of runs 26 and 27 (table above).

Release runs
------------

``make signoff REVISION=... SIGNOFF_ARGS="--release -j 6"``, which runs
the sign-off's release run and then our own checks, on the routed layouts
of runs 28 and 29 at 5b55b1c (28r for final_eco1, 29r for grade144), and
on the layouts rebuilt from clean clones of 99435a7 for the base (30r) and
the final revision (31r), with the DEF checksums of runs 30 and 31.
99435a7 differs from 5b55b1c only in the sign-off's time-out. Release runs
leave out the kit's extra DRC rules, which runs 28 to 31 ran clean on the
same GDS files::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS luquillo_fbc-final_eco1: 32 passed; not applicable: rebuilt, levels
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS luquillo_fbc-grade144: 32 passed; not applicable: rebuilt, levels
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS luquillo_fbc-base: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS luquillo_fbc-final: 32 passed; not applicable: rebuilt, levels

The faults check caught 19 of 19 in 28r, 29r and 31r, and 18 of 18 in
30r. Our own checks passed after each: the clock match -0.036 ns (final),
-0.035 ns (final_eco1) and -0.018 ns (grade144), the trial change with
hold +0.185 ns (final, ``spare_south_0_flop_0``) and +0.226 ns (grade144,
``spare_south_0_flop_1``) at the fast corner, 0 registers missing, both
four-state reset checks, and every hand-off arc within its flat figure
with 0 misses.
