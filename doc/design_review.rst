Luquillo-FBC design review
==========================

Before design work the plan was checked by working concrete cases through
it, and every fault that could be shown is listed here with its fix and the
test or run that covers it (R2-1 to R2-3 come from a second reading of the
plan, R3-1 to R3-8 from a reading of the signed-off base revision, and FR-1
to FR-4 from the review of the final revision's specification). CG-1 to
CG-4 come from a reading of the clock-gating plan of release 1.1, and CR-1
and CR-2 from the review of that plan. EC-1 to EC-5 come from a reading of
the release 1.2 job (spare cells in both revisions, the metal-only change
final_eco1 and the two clock margins), and SR-1 to SR-7 from the review of
its plan. Run 12 is the layout work of release 1.2, the change's mapping
step on the final's layout among it. Runs 13 to 15 were the first whole
sign-off runs, run 16 the clock tree power and spare tie work that
followed, and runs 17 to 19 the whole sign-off of the base, the final
revision and final_eco1 from clean clones. SG-1 to SG-5 come from a reading
of the speed grade job (grade144 at 161.28 MHz), and SV-1 to SV-5 from the
review of its plan. Runs 20 to 22 size and close the grade's layout, and
runs 23 and 24 are its whole sign-off. RR-1 to RR-3 come from a reading of
the RTL that every revision shares, after release 1.3. Run 25 lays out all
four revisions with their repairs, runs 28 to 31 are their whole sign-off
(runs 26 and 27 built the base and final layouts first), and 28r to 31r
their release runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Sixty flat groups and then thirty noisy ones, 28 of them at k = 0,
       need 25 bits a cycle for 112 cycles, which four words of buffer at 32
       cycles of read latency cannot feed (about 14.6 bits a cycle), so the
       line takes about 528 cycles.
     - high
     - The read latency is bounded at 16 cycles. A slot then takes 20
       cycles from release to reload, so four slots still supply only about
       23 bits a cycle and each decoder stalled 8 to 11 cycles in the burst.
       Each decoder now has five slots (26.9 bits a cycle), and the split
       holds its grants while twelve reads are outstanding.
     - tests/unit/fm burst runs (two seeds with all three decoders, one at
       exactly 16 cycles, two with one decoder), none stalling;
       ``+test=burst`` (line_cycles 360); fbc_fm_split at 6,250 cells
       synthesized alone
   * - DR-2
     - On a full-noise segment the step of group g+1 was chosen without
       group g-1 in the total, so the record reached 3,632 bits, and a
       four-cycle decision delivered the step two cycles late.
     - high
     - The total covers groups up to g-2, groups g-1 and g count at their
       worst case, and the decision stays outside the loop over several
       cycles.
     - ``+test=noise`` (record length and step timing assertions) and model/test_model.py
   * - DR-3
     - x = 1023 after p = 0 at k = 1 gives r + h = 1024, which 11 bits hold
       as -1024, and encoder and decoder both reconstruct 0.
     - high
     - 12-bit two's complement from the subtract through the clamp.
     - tests/unit/encoder (every x, p and k against the model) and
       ``+test=steps``
   * - DR-4
     - The R/B left neighbour of pixel 1 lies outside the segment, so the
       loop register kept the engine's own history. Frame A scanned out
       twice after frame Z differed on the second scan.
     - high
     - Every position outside the segment reads as 512, and the left
       registers are loaded with it at every line start.
     - ``+test=frames``
   * - DR-5
     - A renderer frame started at decoder line 100 at full rate overtook
       the decoder near line 574, which then predicted lines of the new
       frame from the old one.
     - medium
     - The frame sequencing rules (see R2-1), with waits counted in
       WAIT_COUNT and read after write required of the frame-memory
       controller.
     - ``+test=overtake``
   * - DR-6
     - After three frames a codec reset alone returned the frame-done toggle
       to 0 while the ``hclk`` side held 1, and a false event raised
       ``irq``. The configuration handshake failed the same way.
     - high
     - Either reset clears both ends of every crossing, and the register
       bank sends its configuration again once both domains are out of
       reset.
     - ``+test=resets``
   * - DR-7
     - A write in the first ``hclk`` cycle after ``hresetn`` rose met a
       register bank still held by a two-flop release, and was lost.
     - high
     - The register bank is released directly by ``hresetn``, which the
       system releases synchronously, with recovery and removal timed.
     - ``+test=ahb``
   * - DR-8
     - With twelve reads outstanding, a ten-cycle codec reset cleared the
       split's tags and credits while the controller went on returning
       words, which were taken as new data.
     - high
     - Words returned during a codec reset and for 18 cycles after it are
       dropped, and no read is requested in that time.
     - ``+test=reads_in_flight``
   * - DR-9
     - Four SRAM rows take 548 um of the planned core height of about
       1,140 um. With the strips at 51% the engine bands reach 61% at base,
       70 to 73% after the tree and 77 to 80% at the final revision.
     - high
     - Every unit has a region sized from its cell area, the engine regions
       take the channels beside the SRAM rows, the strips are packed to
       about 70% (the south strip to 50%), and the floorplan check reports
       density per region and fails above 75% (specification, Floorplan).
     - Run 5m, the base netlist with every engine cell 10% wider: regions
       at most 70.9%, engines 62.5%, 3 tracks of global-route congestion.
       Run 6 (rebuilt base) and run 7 (final revision): density per region
       in runs/run6_rebuild.rst.
   * - DR-10
     - Each macro has 254 tied inputs, which per-pin tie cells would turn
       into about 3,000 cells beside the pin edges. The SRAM input hold of
       0.85 to 1.09 ns is at the slow corner, not the fast one, and would
       take about 1,200 delay cells.
     - medium
     - Shared tie cells of at most eight loads, SRAM clocks about 0.5 ns
       ahead of the engine registers, hold repair at both corners, and
       these cells budgeted in the engine areas.
     - Run 0 and run 4: the floorplan replaces synthesis's tie trees with
       tie cells of at most eight loads (1,806 in all, the SRAM ones fixed
       beside the pin edges). The SRAM clocks lead their engines by 0.44 to
       0.54 ns, and sign-off hold slack is +0.192 ns at the slow corner and
       +0.074 ns at the fast one over every endpoint, SRAM inputs included.
       The floorplan check counts tie cells per region (run 6: 1,087 fixed
       at the SRAM pin edges, 43 to 279 in each region).
   * - R2-1
     - With an encoder frame allowed to start only when a decoder frame
       starts, every frame start waits for most of a line, so 2,500 lines
       at 120 Hz (exactly 1,120,000 cycles, with no spare line) are missed.
     - high
     - An encoder frame may start during the current decoder frame under
       the write-after-read rule, and the next decoder frame follows it
       under the read-after-write rule (specification, Frame sequencing).
     - ``+test=workload`` (three frames back to back at one line per 448
       cycles, ``line_cycles`` at most 448 across frame boundaries) and
       ``+test=long_frame`` (2,500 lines)
   * - R2-2
     - Memory that holds no valid record (after power-up or a codec reset)
       hangs the decoder. All-ones headers claim 132-bit groups, and the
       last group waits for bits that are never requested.
     - high
     - After a codec reset the first decoder frame starts only with an
       encoder frame. The unpacker never reads past bit 3,600, decodes the
       rest of the segment with zero residuals and consumes the record
       whole.
     - ``+test=recovery`` (all-ones memory) and tests/unit/decoder (all-ones
       record)
   * - R2-3
     - After a codec reset in mid-frame the renderer's remaining beats had
       no defined outcome and could block the port.
     - medium
     - Outside an encoder frame, beats without sof are accepted and
       discarded (DROP_COUNT), and only a sof starts a frame.
     - ``+test=recovery`` with the renderer running through the codec reset

   * - R3-1
     - DR-1 was left open: at 16 cycles of read latency each decoder still
       stalled 8 to 11 cycles in the burst, and the split's unit bench
       failed its no-stall check.
     - high
     - Five read slots per decoder (see DR-1).
     - As DR-1
   * - R3-2
     - The placement regions followed the SRAM columns, not their content.
       Encoder 0's region also held the distributor and decoder 2's the
       collector, placed at 90% and 95% while the centre engines sat at
       57%, with no room for the final revision or for repair buffers.
     - high
     - Regions sized by content, the distributor and collector in their
       own regions at the ends of their bands (see DR-9). Cells that
       repairs add join the region where they were placed, because the
       few free rows left the reset tree zigzagging through 50 buffers.
     - Floorplan check per-region table (runs 5, 5m and 6)
   * - R3-3
     - The grid had no Metal5 over the standard cells, with the stock
       TopMetal1 width, pitch and offset and no derivation, and the
       integration notes described Metal5 straps that were not drawn.
     - medium
     - Metal5 straps over the whole core, each over a rail of its own net
       at a pitch of ten rows, rails tapped at every TopMetal1 strap, and
       TopMetal1 centred on the core. Sizes derived from the current and
       the kit's limits (specification, Power grid).
     - grid, ir (0.139%, run 6) and drc of the sign-off; the outline
       check's Metal5 table
   * - R3-4
     - The IR sources were several hundred typed coordinates with no
       generator, and the grid change moved the straps under them.
     - medium
     - signoff/power_sources.py writes them from the outline, the
       TopMetal1 settings and the chip grid of the integration notes
       (``make power-sources``).
     - ir of the sign-off with the regenerated sources
   * - R3-5
     - The project's own checks had been seen to fail only by hand, on
       copies outside the repository, and ``faults`` was not applicable.
     - medium
     - A fault entry for each own check of the final layout and netlist,
       each planting one bad input and naming the message that must fail.
     - faults of the sign-off
   * - R3-6
     - Mutant survivors rested on proofs kept outside the repository.
     - medium
     - Proofs of the survivors that cannot change a port, committed with
       a control mutant that the same setup rejects, and the one survivor
       that changes a port listed with its reason.
     - ``make mutant-proofs`` (runs/mutant_proofs.rst)
   * - R3-7
     - scan_en and test_mode were held by case analysis in both modes, so
       their trees were timed nowhere.
     - medium
     - The layout checks lift the case analysis in shift mode and bound
       each port by the 40 ns cycle with its 10 ns budget.
     - check_test_trees in ``make check-layout`` (run 4: scan_en 8.0 ns,
       slack +20.8 ns; test_mode 4.7 ns, slack +22.9 ns)
   * - R3-8
     - The integration notes gave no outline figures, described Metal5
       straps that were not drawn and referred to a Liberty model that was
       not built.
     - low
     - Integration notes brought up to the rebuilt layout and the hand-off
       set.
     - ``make handoff`` and ``make check-handoff``
   * - FR-1
     - Final revision: UL = UR = 1023 and ULL = URR = 0 give a quotient of
       1151, which the clamp cuts to 1023, but D is not chosen there, and
       the specification itself proves that a chosen D lies between UL and
       UR. The clamp was dead logic that no test can reach.
     - medium
     - D is the quotient itself, used only when chosen, with no clamp. An
       assertion checks that a chosen D lies between UL and UR.
     - model/test_model.py and the predictor assertion in every final
       bench run
   * - FR-2
     - Final revision: at x = 359 with the line above flat at 1000, UR and
       URR are substitutes (512), so D = 756 is chosen against UL = 1000 of
       the base, and group 89 grows from 12 to 84 bits at k = 0.
     - low
     - D is chosen only where UR lies in the segment (x up to 358).
       x = 359 chooses as in the base.
     - model/test_model.py and the level case (G 1000, R/B 200) of both
       revisions
   * - FR-3
     - Final revision: the select compared ``|bend| < gc`` with no negate
       in the plan, so bend = -5 read as 4091 and D was skipped where it
       was due.
     - low
     - The select tests ``bend < gc`` and ``-bend < gc`` side by side, from
       the differences already formed for gl and gr.
     - model/test_model.py; the final bench runs against the model
   * - FR-4
     - Final revision: both revisions read the same ID, while their coded
       data differ, so software cannot tell them apart.
     - low
     - No change. The revisions must differ in nothing that the chip sees
       but the coded data, the encoders and decoders of one block are
       always of one revision, and the delivered views name the revision.
     - None (by design)
   * - CG-1
     - Gates in series: 6,100 candidates of the decoders and encoders sit
       behind an engine gate. As plain loads of the engine's branch, their
       registers would lag the engine's own by the inner gate's delay (0.26
       to 0.44 ns slow, about 0.12 ns fast), so an ungated-to-gated path
       without its hold multiplexer misses hold at the fast corner, and
       gated-to-ungated paths lose that lead from setup.
     - high
     - Below each engine gate the engine's registers and its inner gates
       take a tap each, and both are padded to the common target. The tree
       stage reports every branch and every gate's lead, and the enables'
       slack before routing.
     - Tree stage branch table (24 branches within 2.40 to 2.53 ns in the
       base of run 10, 2.46 to 2.57 ns in the final of run 11); sign-off
       slack at every corner in both modes (runs 10 and 11)
   * - CG-2
     - The frame-memory write stage's 147 held port registers along about
       1,435 um of the north edge share one enable. One gate for them needs
       two buffer levels and about 700 um of wire below it, 0.3 to 0.6 ns,
       against the 0.3 ns port-register bound.
     - high
     - Port registers are not gated. Synthesis finds them from the
       budgeted ports, as the layout's clock check does, and leaves them on
       the register taps.
     - ``make check-layout`` (port registers within 0.3 ns of the mean) and
       the sign-off's port skew, runs 10 and 11
   * - CG-3
     - The four-state reset check ran on the RTL, where an inferred gate
       does not exist, watched only the ports, carried no traffic and
       applied both resets together, so an unknown gate enable after reset
       went unseen.
     - medium
     - The check also runs on the routed netlist with the kit's cell
       models: each reset alone and both together, a two-line frame pushed
       through after each, and every gate's enable and gated clock must be
       known from the release on. A fault takes the reset off one enable's
       source register.
     - ``tests/xcheck/run_netlist.sh`` in ``make signoff`` and CI; fault
       ``gate_enable_unreset``
   * - CG-4
     - The revision clock match named the wrong mean: 2.214 and 2.046 ns
       are the means over all codec_clk registers, the reference of the
       port budgets, and the two revisions differed by 0.17 ns there.
     - medium
     - Both revisions pad every branch to one set arrival. An own check
       holds the final's mean within 50 ps of the base's at the slow corner
       across the two hand-off sets, with each revision's port registers
       within 0.3 ns of its own mean, and reports the other corners.
     - ``make check-handoff-clock`` (in ``make signoff`` of the final);
       fault ``handoff_clock_late``
   * - CR-1
     - An engine gate drives four buffer inputs (two taps and two SRAM
       buffers). From the slow Liberty the gate reaches 150 ps of slew at
       about 21 fF, and four buf_8 inputs alone are 32 fF, so a clock slew
       limit at the slow corner would fail there.
     - medium
     - No change. The engine gates' outputs reach 154 to 227 ps at the slow
       corner in the base of run 9h (flow extraction), within the library's
       limit of 595 ps. The 150 ps limit of the sign-off applies at the
       register clock pins at the typical corner, and the constraints set
       no slew limit on clock paths. A buffer beside each engine gate would
       sharpen these edges at the cost of another tree level, and is left
       open.
     - The sign-off's clock slew check at the register pins and its
       electrical check at every corner (runs 10 and 11)
   * - CR-2
     - The plan did not show that 85 mW closes: its own items leave about
       93.5 mW unless the leaf tree saves about 8.5 mW more, which it did
       not estimate.
     - medium
     - The run records give the measured total by class after every step,
       and a fallback (masking the split's return word) was taken when the
       gated registers alone left 90.4 mW.
     - Sign-off power on the workload, runs 9 to 11
   * - EC-1
     - The register bank is about 1,100 of the 57,000 cells. Spares at 1 to
       2% of the area, shared in proportion to logic, give it only 6 to 14
       ``hclk`` flops and 3 to 7 XOR gates. Written like bits 0 to 2,
       DROP_EVENT needs 18 flops and a 16-bit compare, and even compared at
       the snapshot load it needs 16 XNOR gates, their tree, the set, clear,
       read and ``irq`` terms and the decode of the new ID.
     - high
     - The change is written for the least logic (one flop compares at the
       snapshot load, 48 cells and 3 flops in all). The register bank gets
       four clusters of its own on ``hclk``, each within about 100 um of
       its registers, with 24 flops, 16 XOR2, 20 XNOR2 and wide NAND and
       NOR gates (specification, Spare cells and late changes).
     - Run 12, mapping step on the final's 1.2 layout: all 48 cells on
       spares of their kind and the 3 registers on bank flops on ``hclk``,
       no diode, counts by kind in runs/run12_spares.rst
   * - EC-2
     - A codec spare flop joined to ``hclk`` puts an ``hclk`` register in a
       codec chain. The shift constraints cut hold between the clocks, the
       sign-off does not judge scan paths and the shift bench drives both
       clocks from one zero-delay process, so nothing fails, while on a
       tester that register is clocked about 1.5 ns ahead of its neighbours
       and the chain loses a bit. A spare flop with a tied clock would also
       stop the stitch.
     - high
     - Every spare flop's clock is fixed in the layout (bank spares on the
       ``hclk`` tree and in chain 7, codec spares behind a spare gate on
       ``codec_clk``, out of the chains after SR-1). The change's stage
       takes a spare flop only where its traced clock is that of the
       register it stands for.
     - ``make scan-shift``: the trace of every chain to one clock and the
       shift with ``hclk`` 10 ns after and 10 ns before ``codec_clk``, in
       ``make signoff`` of every revision (runs 17 to 19), and the
       fault ``scan_clock_mixed``. On release 1.1's final netlist with one
       flop moved to ``hclk`` both fail, while the zero-offset shift
       passes.
   * - EC-3
     - A scan flop on the running ``codec_clk`` draws about 4.5 uW with its
       share of the leaf buffer. With half of 1 to 2% of the area in flops,
       123 to 245 spare flops would take 0.55 to 1.1 mW, against the
       0.985 mW that the final revision had under 85 mW.
     - medium
     - Codec spare flops stand behind a spare clock gate whose GATE is tied
       low and whose test enable is ``scan_en``, so they shift in test and
       are not clocked in function. The bank spares stay on the ``hclk``
       tree. The plan estimates all spares at 0.27 to 0.48 mW.
     - Sign-off power: the ``spare_`` instances take 0.146 mW of
       84.55 mW in the base of run 13 and of 82.59 mW in the final
       revision of run 18. The final revision drew 86.33 mW in run 14, not
       from the spares but from the clock tree under the new slew limit;
       with the tree builder's oversized drivers taken one size smaller
       (run 16) it draws 82.59 mW and final_eco1 82.61 mW (runs 18 and 19,
       runs/run17_signoff.rst)
   * - EC-4
     - Our equivalence run refuses registers that nothing reads. A spare
       flop with its data tied and its output open fails it on the placed
       netlist in CI on the first landing with spares, although the
       sign-off's equivalence needs no entry for it.
     - medium
     - The netlist copy that our run reads leaves out the ``spare_``
       instances by name, as it leaves out the scan outputs. Since the
       checker does not refuse an unread register (see the next column),
       an own register check now covers it: the revision's RTL is
       elaborated apart from synthesis (Yosys with read_slang), and every
       flop of the routed netlist must stand for one register bit of it,
       by the name that synthesis gives, or be a spare flop of the layout
       (``spare_*_flop_N``).
     - The premise did not hold when tried. The placed base netlist with
       spares is proved equivalent with the spares kept as well as left
       out (27 s), and a register planted with nothing reading it
       (tests/faults/unread_register.py) is not refused either: the
       checker takes registers that no output shows as spares. The copy
       still leaves the spares out as planned, with the scan inputs that
       the bank spares fed tied low. ``make check-registers`` (in ``make
       signoff`` of every revision) passed on the routed netlists of
       release 1.2 for the base, the final revision and final_eco1, each
       with 17,244 flops (17,118 RTL bits and 126 spares, in 9 to 10 s),
       and failed on copies with a planted unread flop, with one flop
       renamed, and with a second flop on one RTL bit. Fault
       ``unread_register`` in both sign-off configurations, caught through
       the sign-off's faults check for those three revisions (not yet run
       for grade144). The check trusts the spare names and the names of the
       144 RTL bits that synthesis removes.
   * - EC-5
     - The faults of the floorplan and region checks read the placed
       database, and the scan shift check reads the stitch log for the
       chain lengths. A build of the change alone makes neither, and a
       check that cannot run fails. Sharing the final's build folder
       instead lets the change overwrite the routed DEF that starts the
       frozen check, so the change is compared with itself.
     - medium
     - final_eco1 builds in a folder of its own, into which make first
       copies the final's placed database, stitch log and routed DEF, the
       last as the frozen check's start.
     - A cell of the register bank moved by 0.96 um in a copy of
       final_eco1's DEF, which the frozen check fails on base_layers
       (run 12). ``make signoff REVISION=final_eco1`` from a fresh clone
       (run 19): every check but faults passed, frozen with no cell added
       or moved; two faults of the floorplan check could not run on
       final_eco1 until commit 5d90133. The release run 19r, a whole
       ``make signoff REVISION=final_eco1`` with ``--release`` from a fresh
       clone after the fix, passed every check, 17 of 17 faults among them
   * - SR-1
     - In function mode a codec spare flop has no clock, because its gate's
       GATE is tied low and ``scan_en`` is held at 0. Its output still feeds
       the scan input of the next flop in its chain, and that pin becomes an
       endpoint that nothing clocked launches. On the base's routed layout
       with spares, check_setup in function mode lists 102 unconstrained
       endpoints, the SCD pin behind each codec spare flop (30 of them
       through a hold buffer), and the
       sign-off's constrained check requires check_setup to be clean in
       both revisions.
     - high
     - Codec spare flops stay out of the chains, with SCD tied low like
       their other inputs, and the plan states the flops that scan then
       leaves out. A change that takes one joins it to a chain of its own
       clock in metal, which the trace of EC-2 covers. Bank spares stay in
       chain 7, since ``hclk`` clocks them in both modes.
     - The sign-off's constrained check of the base in run 12 after the
       fix (it listed 51 unconstrained scan inputs in each mode before),
       and of every revision in runs 17 to 19
   * - SR-2
     - A new register's reset is joined to a net of its model's reset tree
       with fewer than eight loads. The reset of
       ``u_ahb_regs.irq_status[0]`` runs through four buffers from the
       ``hresetn`` port in the base's routed netlist, and the stage's search
       climbs to the port net itself. That net has one load (the port buffer) and no driving cell,
       so the stage counts it as room and puts it at distance zero. The
       RESET_B pins of the new IRQ_STATUS and IRQ_ENABLE bits would then
       hang on the ``hresetn`` port unbuffered, which the sign-off's
       electrical check fails (a buffer at each switching port).
     - high
     - The search stops at the port buffer's output and chooses only among
       nets driven by a cell of the tree. The change's report names the
       driver of each new register's reset.
     - The sign-off's electrical check of final_eco1 (run 12 partial, run
       19)
   * - SR-3
     - The antenna report names the input pin where the charge collects,
       but the stage joins the spare diode nearest the net's driver. There
       it adds to the driver's own diffusion and not to the metal under the
       failing pin, so a long change net into a bank spare keeps its
       violation. After three rounds the stage writes the database without
       an error, and the failure shows only in the sign-off.
     - medium
     - The diode is taken nearest the pin that the report names, and the
       stage fails if any antenna violation remains after its last round.
     - The change's stage needed no diode in run 12; the sign-off's
       antenna check of final_eco1 (run 12 partial, run 19)
   * - SR-4
     - A codec spare flop clocks only once its gate's GATE leaves the tie.
       The change's stage takes codec spare flops for codec registers but
       never moves that pin, so such a register would not be clocked in
       function. With GATE joined, the flop lags the registers around it by
       the gate and its leaf buffer (0.30 to 0.45 ns at the slow corner,
       about 0.12 ns at the fast one), which is the hold hazard of CG-1, and
       no spare is a delay cell.
     - medium
     - The stage joins GATE to the cluster's tie-high net when it takes a
       codec spare flop, reports setup and hold at the change's endpoints
       in both modes at both corners and fails where either is below zero. final_eco1 takes bank
       flops only, which sit on the ``hclk`` tree at the level of the
       bank's registers.
     - ``make trial-codec-spare``, which ``make signoff`` of the final
       revision and of grade144 runs and fails on: a one-gate trial change
       whose new register stands beside a codec register of the control
       unit. The stage and tests/eco/check_codec_spare.py find the spare
       flop, its gate and its tie-high by query, so the trial holds for
       either layout's clusters. On the final's routed layout of release
       1.2 (DEF 8c651b1b, runs 16d and 18) it took
       ``spare_south_3_flop_1``, opened ``spare_south_3_gate`` to the
       tie-high and met hold by +0.303 ns at the fast corner, as in run
       16e. The check failed on a copy with the gate's enable back on its
       tie-low. Not yet run within a whole ``make signoff``, nor on
       grade144, whose layout is not built yet.
   * - SR-5
     - A net at eight loads to which a change adds two keeps nine, since
       the spare buffer takes only the change's two loads and becomes the
       net's ninth load itself. A net of the change with nine loads, all on
       spares, hands all nine to the buffer, which then drives nine. The
       inputs of final_eco1 carry three to six loads in the base's routed
       netlist, so this change does not meet the case.
     - low
     - The buffer takes as many loads as leave the net at eight at most,
       old loads included, and the stage checks every touched net against
       eight after the buffers.
     - final_eco1's mapping took one fanout buffer, on
       ``phase_address[0]``, on the layout of step 12j and none on that of
       12k (run 12) or of run 19, and the sign-off's electrical check of
       final_eco1 (run 19)
   * - SR-6
     - The plan's figures differ from the flow's settings. At 30,000 um2 a
       cluster the south region's 60,263 um2, counted twice, give 4
       clusters (as the plan's own section on the change says) and the
       split's 166,722 um2 give 6, not 6 and 7, so there are 55 clusters
       rather than 58. A bank cluster holds five XNOR2 in
       the settings and in the change's table (20 in the bank group) but
       four in the spare set table. The clock tree section still pads to
       2.45 ns, while the settings now take 2.37 ns (base) and 2.405 ns
       (final).
     - low
     - The spare set table, the power table and the branch target are
       taken again from the settings.
     - The spare report by region and kind (runs/run12_spares.rst),
       against the spare set table
   * - SR-7
     - The limit of 0.22 ns assumes that slew at the slow corner is 1.53
       to 1.55 times the typical one, which holds where the cell drives.
       Where the wire dominates the ratio is lower. A spare gate about
       1,290 um from its tap read 0.309 ns at the slow corner and 0.237 ns
       at the typical one (1.30). A register clock pin at 0.21 ns at the
       slow corner then passes our limit and reads about 0.16 ns at the
       typical corner, over the sign-off's 150 ps.
     - low
     - The plan names the sign-off's 150 ps at the typical corner as the
       bound that binds at the register clock pins, and keeps 0.22 ns at
       the slow corner for every pin of the tree. Register pins sit on
       short leaf nets, where the cell drives.
     - The sign-off's clock check at the typical corner and our clock slew
       check at every corner, on both layouts of release 1.2
   * - SG-1
     - The equivalence checker pairs registers, so a whole-design proof of
       the grade's RTL against final_eco1's fails on every landing after
       the first added register, CI grows by the 5.4 minutes that
       final_eco1's checks take, and a grade constraint that matches
       nothing or leaves an endpoint unconstrained shows only in ``make
       signoff``.
     - high
     - Each unit whose registers are unchanged is proved equal to
       final_eco1's, RTL against RTL. fbc_ctrl, fbc_distributor and the
       top, whose line-limit register moved, are covered by the benches,
       and the grade's synthesized netlist is also proved equal to
       final_eco1's RTL with registers left free to move. CI runs the
       grade as it runs the final revision, beside the other revisions.
     - The unit proofs and their planted difference (``make
       equivalence-units REVISION=grade144``), with the check that each
       proved unit gets its declared parameter values and its planted
       miss, the free-register proof of
       run 22 (15 s) and its planted swaps, the benches on the grade, and
       ``.ci/run`` from a clean clone of 09aecab (20.6 minutes on 15
       cores, every step passing, with a sign-off run beside it) and of
       82d7787 (16.8 minutes on an otherwise idle machine, every step
       passing)
   * - SG-2
     - Only the final revision is checked for an exact rebuild. The final
       takes only the outline and pins from the base's layout, so a base
       change that keeps its pins leaves the final's checksum alone, no
       checksum of the base is recorded, and the flow's settings hold
       values that the grade tunes (the SRAM clock lead is one value).
     - medium
     - The base's routed DEF was rebuilt from a clean clone of 818df89
       before any flow change (dc9dc746). Every setting that the grade
       may tune (SDC, utilization bound, clock branch target, SRAM clock
       lead) is looked up by revision, with the released values
       unchanged.
     - A clean clone of the release commit rebuilds the base, the final
       and final_eco1 to dc9dc746, 8c651b1b and 4c9dcbec, repeated after
       each landing that touches flow/, tools/ or constraints/
   * - SG-3
     - Run 18's power classes scaled to 161.28 MHz give 99.1 mW against
       102 mW, and a revision copy that carried the 7.44 ns design
       description would run the workload at 134.4 MHz and fail the power
       check's period item.
     - medium
     - The grade's design description carries 6.20 ns. The one RTL change
       adds no register (under 0.01 mW), and the sign-off's power table
       is read by class at each deciding run.
     - Runs 21 and 22 (98.61 and 98.52 mW, registers 55.6, clock tree
       19.7, clock gates 5.3, SRAMs 6.2, other logic 11.6 mW) and the
       whole run 23 on run 22's layout (98.52 mW)
   * - SG-4
     - A release run before the record fails the record check, since
       runs/signoff.csv has no row for the grade.
     - low
     - The whole run with ``--record`` comes first and its row is
       committed, then ``--release`` runs at that commit.
     - Run 23 wrote the grade's row, committed in 3d233af, and the
       release run 23r at that commit passed its record check (16 of 16);
       it failed on the open hand-off item alone. Run 24 wrote the same
       figures, and the release run 24r at 2c7d421 passed
       (runs/run20_speed_grade.rst)
   * - SG-5
     - tb/ is locked, so an assertion for a multicycle path cannot be added
       to the testbench.
     - low
     - The grade adds no multicycle path or other exception. Its
       constraints hold the released ones at the grade's period (20
       exceptions in the sign-off's count, as for final_eco1), so no
       assertion or proof is needed.
     - The sign-off's exceptions check in runs 22 and 23
   * - SV-1
     - The moved limit register still takes the counts through its
       next-state compare in the crossing's cycle, so the path stays near
       its -0.15 ns of run 21.
     - high
     - None. The case did not hold when laid out: the counts reach the
       limit register with 1.365 ns to spare and the compares after it
       with 1.909 ns (run 22), because the 2 mm of wire now has a cycle
       with one 12-bit compare and a multiplexer in it.
     - Run 22 at the sign-off's slow parasitics
   * - SV-2
     - Every bench frame is 16 lines, so the upper bits of the counts and
       the limit never set, and a swap of two upper count bits at the
       distributor's ports passes every named bench.
     - medium
     - The grade's synthesized netlist is proved equal to final_eco1's RTL
       with free registers, which takes the moved register into account
       and needs no bench.
     - ``make equivalence-units REVISION=grade144``: equivalent in 15 s.
       With the registers behind ``pnl_data[0]`` and ``pnl_data[1]``
       swapped it is NOT-EQUIVALENT (74 s); with the Q outputs of
       ``u_ctrl.war_done[9]`` and ``u_ctrl.war_lines[9]`` swapped no
       relation was found (no answer after 814 s, which fails the target
       but gives no counterexample)
   * - SV-3
     - The plan's utilization figure for the grade (50%) disagrees with the
       areas in the plan's own sections, which give about 53.8% with the
       spares.
     - low
     - The plan quotes the floorplan check's figures of the grade's
       netlist, and the grade's bound is the final revision's 53%.
     - The floorplan check of the grade in CI and in run 23
   * - SV-4
     - The power margin rests on run 18 scaled, and the resynthesis at
       6.20 ns, which closed most of the gap, has no estimate.
     - low
     - The grade's own layouts were measured by class before the whole
       run.
     - Runs 21 and 22 (98.61 and 98.52 mW)
   * - SV-5
     - The frame-memory read latency bound of 16 cycles is assumed to hold
       in cycles at 161.28 MHz. If the controller's latency is a fixed
       time, it is 20 cycles at 6.20 ns and the decoders stall in the
       burst case.
     - low
     - The integration notes state that the grade needs the controller to
       return reads within 16 codec cycles at 161.28 MHz (99.2 ns), as for
       the released revisions in cycles.
     - The burst runs of the frame-memory unit bench at 16 cycles, which
       count cycles and hold for the grade
   * - RR-1
     - LINE_COUNT 4, frame A written at FM_BASE B1 and shown, ENABLE 0,
       FM_BASE moved to B1 + 92, ENABLE 1, and frame B sent as a decoder
       frame of A starts. Write after read compared line numbers only, so
       B's line 0 went to A's line 1 and 2 before the decoder frame had
       read them, and the panel got pixels of both records. Moves of
       87k + j words while frames ran also gave a read and a write of one
       word in one cycle.
     - high
     - An encoder frame whose FM_BASE differs from that of the decoder
       frame in progress writes nothing until that frame has received every
       line (``war_moved`` in fbc_ctrl).
     - ``+test=moved_base`` (both cases, failing on the RTL before the
       change); run 25
   * - RR-2
     - ``codec_rst_n`` alone, in the ``hclk`` cycle after a snapshot load,
       cleared the snapshot registers part-way through an ``hclk`` cycle.
       The frame-count compares pulsed, and IRQ_STATUS, which only
       ``hresetn`` resets, could take the pulse or go metastable.
     - medium
     - The register bank's end of the crossings is cleared just after an
       ``hclk`` edge, by a synchronizer that samples ``codec_rst_n``. The
       handshake data registers have no reset, so a word in flight stays
       whole until the receiving end is cleared (a first version without
       this set IRQ_STATUS to 7 in the register bank's unit bench).
     - The crossing check with the reset entries narrowed, which lists
       ``codec_rst_n`` to ``u_host_link_reset_sync`` as unlisted on the
       netlist before the change; the register bank's unit bench; the
       own check of the clear paths in ``make check-layout``; run 25
   * - RR-3
     - ``hresetn`` alone cleared the codec's configuration at any point of
       a codec cycle. A sof could be granted and discarded at once, the
       interlock counts could take a mix of two next values, and
       ``rnd_ready`` could go metastable at the pin.
     - high
     - A two-flop synchronizer of ``hresetn`` clears the codec's end of the
       crossings through its registers' inputs, at the third ``codec_clk``
       edge. Through the clear pins instead, the paths from the
       configuration into the frame counts missed by 0.377 ns on the routed
       base.
     - The crossing check, which lists ``hresetn`` to
       ``u_codec_link_reset_sync`` as unlisted before the change;
       ``+test=bus_reset_timing`` and ``+test=config_in_flight`` (a
       configuration write still in flight as ``hresetn`` falls), both
       failing on the RTL before the change; run 25

The tests named are runs of the top-level testbench (``+test=NAME``, with
``+test=long_frame`` outside the sign-off bench) and of the unit benches.
