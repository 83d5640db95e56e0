Luquillo-FBC design review
==========================

Before design work the plan was checked by working concrete cases through
it, and every fault that could be shown is listed here with its fix and the
test or run that covers it (R2-1 to R2-3 come from a second reading of the
plan).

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
     - The read latency is bounded at 16 cycles, so a buffer slot refills in
       about 22 cycles and the four-word buffer covers most of the burst. The
       split's unit bench shows each decoder still stalls 8 to 11 cycles in
       the burst, while the first reads wait out the latency. The line then
       takes 364 cycles, well inside 448, so no fifth slot is added and the
       unit bench's no-stall check stays as a listed miss.
     - ``+test=burst`` (line_cycles 364), tests/unit/fm burst runs, and
       fbc_fm_split at 5,424 cells in the first synthesis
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
     - Band heights are set from the final engine area at about 65%
       locally, engine regions extend over the channels and margins, the
       strips are packed to about 70%, and density is reported per region.
       The SRAM arrangement is settled again if 65% cannot be reached.
     - Run 4 (runs/run4_final.rst): the bands hold 64.7% with the base
       netlist. Placed density per region runs from 57% (the centre
       engines) to 90% and 95% in the regions that also hold the
       distributor and collector. Global routing left no overflow on a
       used track, and detailed routing ended with no marker. The padded
       run of the finding (engine cells 10% larger) was not made, and the
       final revision's bands are estimated at about 70% (specification,
       Floorplan), so the arrangement stays open for that revision.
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
       A count of tie cells per region was not reported.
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

The tests named are runs of the top-level testbench (``+test=NAME``, with
``+test=long_frame`` outside the sign-off bench) and of the unit benches.
