Luquillo-FBC specification
==========================

Luquillo-FBC is the frame-buffer codec of an AMOLED display driver. It
compresses each line of a subpixel-rendered RGBG frame 2:1 into the chip's
frame memory and expands it again at scan-out, staying on the RGBG lattice.
It is one flat block in IHP SG13G2 on a 134.4 MHz codec clock, with about
31,000 standard cells and twelve two-port 256x32 SRAMs.

Three encoders and three decoders each code one 360-pixel segment of the
1080-pixel line. The renderer feeds the encoders through the distributor,
the encoders write fixed-size records through the frame-memory merge, the
split reads them back for the decoders, and the collector forms the panel
beats. An AHB-Lite register bank on the 50 MHz fabric clock configures the
codec and reports its status.

Line format
-----------

* A line has 1080 pixels in three segments of 360 (segment ``s`` holds
  pixels ``360s`` to ``360s+359``). A pixel carries a 10-bit G and a 10-bit
  R or B sample.
* R and B alternate along a row and the pattern moves by one pixel on every
  other row. The same-colour neighbours of an R/B sample are therefore at
  ``x-2`` on its own row and at ``x-1`` and ``x+1`` on the row above. G is
  present at every pixel. Its left neighbour is ``x-1`` and its diagonals
  are ``x-1`` and ``x+1`` on the row above.
* The coder never needs to know whether an R/B sample is R or B. Each
  segment is coded as two planes, the G plane and the R/B plane, each a
  sequence of 360 samples a line.
* A renderer or panel beat carries pixel ``x`` of all three segments:
  bits [19:0] segment 0, [39:20] segment 1, [59:40] segment 2. Within a
  pixel, [9:0] is G and [19:10] is R/B. A line is 360 beats, pixel 0 first.
* A frame has ``LINE_COUNT`` lines (1 to 2,500). The first beat of a frame
  carries sof.

Prediction
----------

In this section ``x`` is the position in the segment (0 to 359), ``L`` is
the left candidate on the current line and ``U(i)`` is sample ``i`` of the
same plane on the line above, as reconstructed. The plane spacing ``d`` is
1 for G and 2 for R/B.

=========  ===================  ===================
name       G plane              R/B plane
=========  ===================  ===================
L          recon(x-1), this     recon(x-2), this
           line                 line
ULL        U(x-2)               U(x-3)
UL         U(x-1)               U(x-1)
UR         U(x+1)               U(x+1)
URR        U(x+2)               U(x+3)
=========  ===================  ===================

The gradients along the line above are

* ``gl = |UL - ULL|`` (left of the sample),
* ``gc = |UR - UL|`` (across the sample),
* ``gr = |URR - UR|`` (right of the sample),

and the prediction ``p`` is chosen in this order:

1. ``L`` if ``gc <= gl`` and ``gc <= gr`` (the line above is smooth across
   the sample),
2. else ``UL`` if ``gl <= gr``,
3. else ``UR``.

The choice and the diagonal candidate use only the line above, so they are
computed a cycle ahead. Inside the loop only a 2:1 multiplexer remains,
between the reconstruction just made (``L``) and the precomputed diagonal.
The final revision adds a fourth candidate to this choice (Final revision).

Substitutes
~~~~~~~~~~~

Every position outside the segment reads as the fixed value 512. This
covers:

* ``L`` of G pixel 0, and ``L`` of R/B pixels 0 and 1,
* ``U(i)`` for ``i`` below 0 (G: ``-2`` and ``-1``; R/B: ``-3`` to ``-1``),
* ``U(i)`` for ``i`` above 359 (G: 360 and 361; R/B: 360 to 362),
* every ``U(i)`` on line 0 of a frame.

Segments never read each other's samples. The left registers are loaded
with 512 at the start of every line in both directions, so that nothing is
carried over from an earlier line or frame.

Final revision
--------------

The final revision adds a fourth candidate ``D``, the gradient-adjusted
mean of ``UL`` and ``UR``, to the prediction of both planes in every
encoder and decoder. Everything else in this specification holds for both
revisions, and the base revision is built and shipped as it stands.
Records of one revision do not decode correctly in the other, but the
encoders and decoders of one block are always of the same revision.

Candidate
~~~~~~~~~

``D`` is a four-tap interpolation of the line above at the sample's
position, formed from the same four samples as the gradients:

    ``D = (9 (UL + UR) - (ULL + URR) + 8) >>> 4``

This is the mean of ``UL`` and ``UR`` corrected by one sixteenth of the
difference of the outer gradients. Where the line above is straight over
the four samples the correction is zero and ``D`` is the plain mean. Where
it bends, ``D`` follows the bend. For R/B, whose four samples are evenly
spaced, it is the cubic through them, and G uses the same taps. The ``+ 8``
and the arithmetic shift round halves upward.

The predictor builds ``D`` from the two outer differences that it already
forms for ``gl`` and ``gr``. Every intermediate is exact at these widths:

==========  ============================  ===============  ===========================
term        value                         range            width
==========  ============================  ===============  ===========================
inner       ``UL + UR``                   0 to 2046        11 bits unsigned
sl          ``UL - ULL``                  -1023 to 1023    11 bits two's complement
sr          ``URR - UR``                  -1023 to 1023    11 bits two's complement
bend        ``sl - sr``                   -2046 to 2046    12 bits two's complement
quotient    ``(inner + (bend >>> 3)       -128 to 1151     12 bits two's complement
            + 1) >>> 1``
==========  ============================  ===============  ===========================

The quotient equals the formula above for every input, with a 13-bit adder
and the ``+ 1`` as its carry in. ``D`` is the quotient itself and is used
only where it is chosen. There it lies between ``UL`` and ``UR`` (below), so
the predictor takes its low 10 bits and has no clamp.

Choice
~~~~~~

The new selector term is the bend, the change of slope across the sample
on the line above. The prediction ``p`` is chosen in this order:

1. ``D`` if ``x <= 358`` and ``-gc < bend < gc`` (the line above changes
   across the sample by more than its slope changes there),
2. ``L`` if ``gc <= gl`` and ``gc <= gr``,
3. ``UL`` if ``gl <= gr``,
4. ``UR``.

Steps 2 to 4 are the base revision's order. A bend of exactly ``gc`` or
``-gc`` does not choose ``D``, and because step 1 needs ``gc >= 1``, a line
above that is flat across the sample still leaves the choice to ``L``.

The predictor tests the bend with two compares in parallel, ``bend < gc``
and ``sr - sl < gc``. The second difference is formed beside the first from
the same two terms, so neither compare waits for a negation.

Whenever ``D`` is chosen it lies between ``UL`` and ``UR``, both included.
The quotient is ``sum >>> 4`` with ``sum = 8 inner + bend + 8``. With
``lo`` and ``hi`` the smaller and larger of the two, ``sum`` can be written
as ``16 lo + 8 gc + bend + 8`` or as ``16 hi - 8 gc + bend + 8``. Because
``|bend| <= gc - 1`` and ``gc >= 1``, the first is above ``16 lo`` and the
second at most ``16 hi``. The reference model stops with an error if a
chosen ``D`` ever falls outside, and an assertion in the predictor checks
the same in simulation.

Edges and the first line
~~~~~~~~~~~~~~~~~~~~~~~~

``D`` reads the same four samples as the gradients, so the substitutes
rule (Substitutes) covers it. At ``x = 359`` both right-hand samples are
substitutes, and ``D`` would be pulled towards 512 even where the line
above is smooth (1000 across the line above gives 756 instead of ``UL =
1000``). Step 1 therefore needs ``UR`` inside the segment, which is
``x <= 358`` in both planes because ``UR`` is ``U(x+1)`` in both.

==============  ============================  ================================
position        reads as 512                  prediction
==============  ============================  ================================
line 0          every ``U(i)``                ``L`` at every x, as in the base
                                              revision (``gc = 0``)
x = 0           ``ULL``, ``UL``, ``L``        ``D`` if ``gr < gc``, else 512
x = 1           ``ULL``, and ``L`` for R/B    the rule above
x = 2           ``ULL`` for R/B               the rule above
x = 357         ``URR`` for R/B               the rule above
x = 358         ``URR``                       the rule above
x = 359         ``UR``, ``URR``               as in the base revision: ``L``
                                              if ``UL = 512``, else ``UL`` if
                                              ``UL = ULL``, else 512
==============  ============================  ================================

At ``x = 0`` the substitutes make ``gl = 0`` and ``|bend| = gr``. Line 0 of
every frame is coded exactly as in the base revision, so its records are
the same in both.

Loop and budget
~~~~~~~~~~~~~~~

``D`` and the choice use only the line above, like the base revision's
diagonal, and are computed in the predictor's own stage a cycle before the
sample enters the loop. The predictor still delivers one registered
candidate (``UL``, ``UR`` or ``D``) and the select bit for ``L``, so the
loop keeps its 2:1 multiplexer, the G loop stays at one cycle and the R/B
loop at two. The line-buffer window, which already tracks the sample's
position for the substitutes, tells the predictor whether ``UR`` lies
inside the segment. The predictor stage grows by the bend and its
negation, the two compares beside the 13-bit adder, and a third input on
the candidate multiplexer.

``W(k)`` follows from ``r`` in -1023 to 1023, which holds for every
prediction in 0 to 1023, and a chosen ``D`` always lies in that range. The
group worst case, the rate control, the 3,600-bit record and the 12-bit
reconstruction are therefore unchanged, and so is the decoding of records
the encoder did not write.

Size and ports
~~~~~~~~~~~~~~

Each engine has two predictors, one for each plane, so the six engines
have twelve. We estimate the new terms at about 300 cells a predictor:

* the inner sum (11 bits),
* the bend and its negation from the outer differences (two of 12 bits),
* the two compares with ``gc`` (12 bits each),
* the quotient adder (13 bits, of which the low 11 are used),
* the third candidate input (10 bits) and the position compare.

That is about 3,600 cells and 70,000 um2 in all, about 8% of the engines'
logic. Synthesis of the final RTL (``make synth`` settings, slow corner)
gives 69,652 cells and 2,475,315 um2 against the base revision's 67,149
cells and 2,448,181 um2. The twelve predictors thus add about 2,500 cells
(about 210 each) and 27,100 um2 and no register. The core outside the
SRAMs then goes from 50.9% to about 52% used, inside the 55% expected for
the final revision, and the bands stay below about 70% (Floorplan).

Nothing at the block's boundary changes. The final revision has the same
ports, pins, outline, SRAMs, clocks, resets, scan ports and register map.
The ID register reads 0x46424331 in both revisions, so software cannot
tell them apart. The final revision's late change, final_eco1, reads
0x46424332 and adds the DROP_EVENT interrupt (interface, Registers).

The reference model takes the revision as an argument (``base`` or
``final``), and model/make_cases.py writes the final revision's cases to
tests/cases/final/ under the base cases' names.

Quantization and reconstruction
-------------------------------

A group is four consecutive pixels (``4g`` to ``4g+3``), so a segment line
has 90 groups. Each group has one step ``2^k``, ``k`` from 0 to 9, shared
by its G and R/B samples. For a sample value ``v`` and prediction ``p``:

* residual ``r = v - p`` (-1023 to 1023),
* rounding offset ``h = 2^(k-1)`` for ``k > 0``, 0 for ``k = 0``,
* coded value ``q = (r + h) >>> k`` (arithmetic shift, rounds toward minus
  infinity),
* reconstruction ``recon = clamp(p + q * 2^k, 0, 1023)``.

The encoder forms ``p + ((r + h) & ~(2^k - 1))``, which is the same value
without a shifter in the loop. ``r + h`` spans -1023 to 1279 and the sum
before the clamp spans -511 to 1279, so the subtract, the mask, the add and
the clamp use 12-bit two's complement in both directions. The decoder forms
``p + (q << k)`` and clamps. Encoder and decoder share the reconstruction
module, so both produce the same reconstruction bit for bit.

Group code
----------

A group is coded as a 12-bit header followed by eight residuals:

==========  =====  ====================================================
field       bits   meaning
==========  =====  ====================================================
k           4      quantizer step exponent, 0 to 9
wg          4      width of each G residual, 0 to 11
wr          4      width of each R/B residual, 0 to 11
qg[0..3]    4 wg   G residuals of pixels 4g to 4g+3, two's complement
qr[0..3]    4 wr   R/B residuals of the same pixels, two's complement
==========  =====  ====================================================

A width is the smallest ``w`` for which every residual of that plane in the
group lies in ``-2^(w-1)`` to ``2^(w-1)-1``. A width of 0 means that all
four residuals are zero and no bits follow for that plane.

Fields are written least significant bit first into a bit stream, in the
order of the table. The group size is ``12 + 4 wg + 4 wr`` bits. Its worst
case for a step, ``W(k)``, follows from ``r`` in -1023 to 1023:

====  ===============  =========  ========
k     q range          width      W(k)
====  ===============  =========  ========
0     -1023 .. 1023    11         100
1     -511 .. 512      11         100
2     -256 .. 256      10         92
3     -128 .. 128      9          84
4     -64 .. 64        8          76
5     -32 .. 32        7          68
6     -16 .. 16        6          60
7     -8 .. 8          5          52
8     -4 .. 4          4          44
9     -2 .. 2          3          36
====  ===============  =========  ========

Record
------

A segment line is coded into a record of at most 3,600 bits (10 bits a
pixel). Groups follow each other in the stream with no gaps, group 0
first. The stream is padded with zeros to 3,712 bits, which is 116 words of
32 bits and 29 words of 128 bits. Stream bit ``i`` is bit ``i mod 32`` of
32-bit word ``i / 32`` and bit ``i mod 128`` of 128-bit word ``i / 128``,
so 128-bit word ``n`` is ``{w[4n+3], w[4n+2], w[4n+1], w[4n]}`` of the
32-bit words.

Rate control
------------

Group ``g+1``'s step is chosen while group ``g`` is coded. At that time the
used total ``T`` covers the actual sizes of groups 0 to ``g-2``, and groups
``g-1`` and ``g`` are counted at ``W`` of their chosen steps. The step of
group ``j = g+1`` is the smallest ``k`` for which

    ``T + W(k[j-2]) + W(k[j-1]) + W(k) + 36 (89 - j) <= 3600``

with terms for groups below 0 left out. ``k = 9`` always fits, by induction
on the same inequality, so every record ends within 3,600 bits. Groups 0
and 1 take ``k = 0``. Because ``W(1) = W(0)``, the rate control never
chooses ``k = 1``. The decoder still decodes it. The decoder reads ``k``
from each header and has no copy of the rate control.

Group ``g-2``'s size is known by the cycle in which group ``g``'s first
pixel enters the loop, and group ``g+1``'s step must be registered before
its first pixel enters the loop, four cycles later at full rate. The
decision therefore has several cycles and stays outside the loop.

Decoding a record the encoder did not write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After power-up or a codec reset the frame memory may hold anything. The
decoder never reads beyond bit 3,600 of a record. Once a group's header or
residuals would extend beyond that bit, that group and every later group of
the segment line are decoded with all residuals 0 (the reconstruction is
the prediction). A ``k`` field above 9 is used as 9 and a width field above
11 consumes its bits but the residual is taken from its low 11 bits. Every
record is consumed whole (116 words), so the next line starts aligned. The
pixel values are then not specified, but the decoder never stalls.

Frame memory
------------

* Word address of 128-bit word ``n`` (0 to 28) of segment ``s`` of line
  ``y`` is ``(FM_BASE + 87y + 29s + n) mod 2^18``. A line is 87 words and a
  2,500-line frame 217,500 words. A base above 44,644 wraps around the top
  of the address space, which the frame memory must then hold.
* Both request channels are valid/ready. Reads return in request order, one
  word in each cycle in which ``fm_rd_data_valid`` is high, 1 to 16 cycles
  after the request's transfer, with no backpressure. A read accepted after
  a write of the same word returns the written data.
* The split requests a word for a decoder only while that decoder has a
  free slot for it (five 128-bit slots per decoder), and never has more than
  twelve reads outstanding.

The slot count follows from the densest read burst, in which a decoder takes
25 bits a cycle for about 112 cycles. A slot is reloaded about 20 cycles
after it is released (the credit update, the request stage, 16 cycles of
latency, the return register and the load), and it holds its word for a few
cycles more while the four 32-bit parts are delivered. Four slots therefore
fed about 23 bits a cycle and let a decoder stall 8 to 11 cycles in the
burst. Five slots feed about 27 bits a cycle with all three decoders reading at
once (split unit testbench, rate run), and no decoder stalls in the burst.

Fifteen slots can hold more reads than the twelve that the interface
allows, so the split also holds requests back while its queue of twelve
return tags is full. A tag lives from the request to the cycle after the
return, 18 cycles at the 16-cycle latency, so twelve tags carry 0.67 reads a
cycle against the 0.59 of three decoders at 25 bits a cycle.

Frame sequencing
----------------

There is one frame region. Decoder frames run back to back, each showing
what the region holds. An encoder frame overwrites the region line by line
while the current decoder frame still reads it, and the next decoder frame
shows the newest frame. Two rules keep every decoder frame to one encoder
frame:

* **Write after read.** An encoder frame that starts while decoder frame
  ``D`` is in progress codes the renderer beats of line ``y`` only after
  ``D`` has received all 87 words of its line ``y`` (or ``D`` has ended).
  Line numbers stand for the same words only when both frames have the
  same FM_BASE, so an encoder frame with another base codes nothing until
  ``D`` has received every line.
* **Read after write.** The decoder frame that follows an encoder frame
  requests line ``y`` only after all 87 words of line ``y`` of that encoder
  frame have been accepted on the write channel (or the encoder frame has
  ended).

The rules give the following sequence:

* After a codec reset the region holds no frame and no decoder frame runs.
  The first encoder frame starts a decoder frame in the same cycle, which
  follows it by the read-after-write rule.
* An encoder frame starts when a beat with ``rnd_sof`` reaches the head of
  the distributor's input buffer while no encoder frame is in progress and
  ``ENABLE`` is 1. It ends when its ``LINE_COUNT`` x 360th beat is sent to
  the encoders.
* Once the region holds a frame, a decoder frame starts when the previous
  one has issued its last read request to the split's request stage and
  ``ENABLE`` is 1. It uses the line count of the encoder frame that wrote
  the region.
* Outside an encoder frame, beats without ``rnd_sof`` are accepted and
  discarded (counted in ``DROP_COUNT``), so a renderer that was cut off by
  a codec reset recovers at its next sof. Inside a frame, ``rnd_sof`` on any
  beat but the first is ignored and sets ``SOF_ERROR``.
* The waits of both rules are counted in ``WAIT_COUNT`` (interface,
  Registers).

With the renderer and the panel at the same line rate and frames of three
or more lines, the encoder trails the decoder within a frame and leads it
in the next, so neither side loses a line at the frame boundary. Frames of
one or two lines wait at every frame start for the other direction
(interface, Renderer and panel).

Line buffers
------------

Each engine has two fbc_linebuf_ram instances, one for the G plane and one
for the R/B plane, holding the previous line's reconstruction. A 32-bit
word holds three samples, sample ``3m + j`` in bits ``[10j+9:10j]`` of word
``m`` (bits [31:30] are 0). A line takes 120 words. Even lines use words 0
to 119 and odd lines words 128 to 247, so the read of the previous line
never meets the write of the current one. Port A writes and port B reads.
Read data is registered at the macro pins and used from that register only.

Units
-----

==================  ======  ======================================================
unit                copies  function
==================  ======  ======================================================
fbc_distributor     1       renderer input stage, frame and line tracking, three
                            20-bit lanes pipelined along the encoder band
fbc_encoder         3       line-buffer window, predictor, G loop (one cycle),
                            R/B loop (two cycles), group builder, rate control,
                            packer to 32-bit words
fbc_fm_merge        1       128-bit assembly per encoder, write addresses, round
                            robin, registered write channel
fbc_fm_split        1       read requests on credits, return order tags, five
                            128-bit words of buffer per decoder loaded through
                            clock gates, 32-bit delivery, frame interlock, drop
                            window after reset
fbc_decoder         3       record scanner, unpacker, header parse, predictor,
                            reconstruction loops, output FIFO
fbc_collector       1       three decoder lanes into panel beats, pipelined along
                            the decoder band
fbc_ctrl            1       frame sequencing, interlock, engine clock-gate
                            enables, configuration shadow, status counters
fbc_ahb_regs        1       AHB-Lite slave, registers, interrupt, crossings
==================  ======  ======================================================

The record scanner walks the group lengths of a record as its words arrive
and drops the padding words behind the last group at once. Without it the
padding of a short record drains only after the line's last pixel, and a
flat line takes about 467 cycles instead of about 380.

Shared modules: fbc_predictor (gradients, choice and diagonal candidate of
one sample) and fbc_reconstruct (``clamp(p + delta, 0, 1023)`` on 12-bit
two's complement) are instantiated in both the encoder and the decoder.
Wrappers: fbc_linebuf_ram (RM_IHPSG13_2P_256x32_c2_bm_bist), fbc_clock_gate
(sg13g2_slgcp_1), fbc_sync (two-flop synchronizer) and fbc_reset_sync
(asynchronous assertion, synchronous release).

Size
~~~~

The plan started from about 31,000 cells. The first synthesis of the whole
RTL (``make synth``, slow corner, every register kept for the equivalence
checks) gives 66,501 cells, 16,722 of them registers, and 1.27 mm2 of
standard cells beside 1.155 mm2 of SRAMs:

===================  ======  ==========  ===============
unit                 copies  cells each  plan estimate
===================  ======  ==========  ===============
fbc_encoder          3       5,860       4,000
fbc_decoder          3       9,010       4,200
fbc_fm_merge         1       9,648       2,000
fbc_fm_split         1       6,250       2,600
fbc_collector        1       2,799       400
fbc_distributor      1       1,264       400
fbc_ctrl             1       1,566       500
fbc_ahb_regs         1       1,119       1,500
===================  ======  ==========  ===============

The estimates left out three things. The kit has no flop with an enable, so
every held register costs a multiplexer. The merge must hold an encoder's
drain (24 words after its last pixel) for each of the three encoders while
the write channel is stalled, which is 27 entries of 128 bits. The decoder
needs its record scanner, a 104-bit window and a 10-pixel output FIFO to keep
a line within the period. ENGINES stays at 3, because a 60-bit beat feeds
exactly three segments. The planned size is therefore about 66,000 cells;
the limits' planned size of 62,000 stands and the size check allows 1.5
times that.

The split's figure is from a synthesis of the split alone after its fifth
read slot per decoder was added (Frame memory). Alone it grew from 5,407 to
6,250 cells (5,424 in the first synthesis of the whole RTL), so the block
is about 840 cells larger than the total above. With every flop at the size
of its scan twin, the split's area grows by about 29,000 um2, which the
floorplan's figures below do not yet include.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All of these run on ``codec_clk`` or an engine's gated copy of it.

**Distributor to encoder** (one lane per encoder, delayed by one stage per
engine along the band): ``pix_valid``, ``pix_data[19:0]``, ``pix_sol``
(first pixel of a line), ``pix_sof`` (first pixel of a frame, with
``pix_sol``). An encoder accepts a pixel in every cycle in which
``pix_valid`` is high and cannot be stalled. The distributor sends a pixel
only when the merge reports room for the encoder's worst case in flight
(``ENC_DRAIN_WORDS`` 32-bit words after the last pixel sent).

**Encoder to merge:** ``word_valid``, ``word_data[31:0]``, ``word_last``
(the last word of the record, zero above the record's last bit). The
encoder emits at most one word a cycle and at most 113 words a record. The
merge pads each record to 29 128-bit words.

**Split to decoder:** ``word_valid``, ``word_data[31:0]``, ``word_sol``
(first word of a record), ``word_sof`` (first word of a frame), and
``word_ready`` from the decoder. Exactly 116 words a record are delivered
and consumed.

**Decoder to collector:** ``pix_valid``, ``pix_data[19:0]``, ``pix_sof``
(first pixel of a frame) and ``pix_ready`` from the collector. The collector
sends a panel beat when all three lanes are valid.

**Engine status to control:** each engine has ``busy`` (a line is in its
pipeline), which control uses with the line starts to open and close the
engine's clock gate. The gate opens at least one cycle before an engine's
first pixel or word of a line and stays open while ``busy`` is high.

Clocks, resets and modes
------------------------

=========  ==========  =======  =======  =============================
clock      port        func     shift    domain
=========  ==========  =======  =======  =============================
codec_clk  codec_clk   7.44 ns  40 ns    everything but the register
                                         bank (6.20 ns in the speed
                                         grade)
hclk       hclk        20 ns    40 ns    fbc_ahb_regs
=========  ==========  =======  =======  =============================

* The clocks are asynchronous. Every crossing is in fbc_ahb_regs.
  Configuration goes to the codec domain by a toggle handshake with held
  data, and a status snapshot comes back the same way. Interrupt events are
  found in the hclk domain by comparing a snapshot's frame counters with
  the previous snapshot's.
* ``codec_rst_n`` asserts asynchronously in the codec domain and releases
  through fbc_reset_sync on ``codec_clk``. ``hresetn`` is released synchronously to
  ``hclk`` by the system, as AMBA requires, so the register bank takes it
  directly, with recovery and removal timed. ``test_mode`` bypasses the
  synchronizers.
* ``codec_rst_n`` alone clears the codec domain: frames, counters, FIFOs,
  the region-valid flag and the outstanding reads. Register values survive
  it. ``hresetn`` alone clears the register bank. Either reset also clears
  both ends of every crossing, because a toggle handshake reset on one
  side only gets out of step. Each reset clears its own domain's end at
  once and reaches the other end only through a two-flop synchronizer, so
  that end is cleared at a clock edge and never part-way through a cycle
  of a clock that keeps running. ``codec_rst_n`` reaches the register
  bank's end through the clear pins of its registers, from a reset
  synchronizer that samples it. ``hresetn`` clears the codec's end
  through its registers' inputs, because the codec's paths from the
  configuration into the frame counts leave no room for a clear pin's
  tree. The handshakes' data registers have no reset and load only out
  of reset, so a word in flight stays whole until the receiving end has
  been cleared.
  Once both domains are out of reset the register bank sends its whole
  configuration again.
* Minimum reset length is 60 ns (three ``hclk`` cycles) for each reset,
  which covers the two-stage release in each domain.
* ``rnd_ready`` is low from either reset until the codec domain holds the
  register bank's configuration again, so that a sof is never dropped for
  want of ``ENABLE`` in the few cycles of the resend. The cycles after
  ``hresetn`` falls are given in the interface (Resets).
* No port accepts a transfer while the logic behind it is in reset:
  ``rnd_ready``, ``fm_wr_valid``, ``fm_rd_valid`` and ``pnl_valid`` are low
  during a codec reset. The AHB-Lite port answers an access in the first
  ``hclk`` cycle after ``hresetn`` rises.
* ``fm_rd_data`` cannot be refused, so words returned during a codec reset
  and for 18 cycles after it are dropped, and no read is requested in those
  18 cycles.
* Modes are func and shift. In shift, ``scan_en`` and ``test_mode`` are 1
  and both clocks run at 25 MHz.
* Each engine has one fbc_clock_gate opened by fbc_ctrl and closed during
  blanking. Its test enable is ``scan_en``. The engine's SRAMs are clocked
  from the same gate.
* From release 1.1 synthesis also gates the registers that hold their value
  through a multiplexer (see Power). Every clock gate, instantiated or
  inferred, is the kit's latch-based gate with a test enable, and every test
  enable is ``scan_en``. In shift all gates are open, so every chain shifts
  on every edge. In capture (``scan_en`` low) each gate follows its enable as
  in function, so a register behind a closed gate keeps its value, and the
  test program computes the capture with the gates as they are.
* The gates' latches are transparent while the clock is low, so an enable
  needs no reset of its own. Every enable is computed from registers that a
  reset clears or from ports, so it is known from the first edge after
  either reset. The four-state reset check of the routed netlist requires
  this of every gate.

Floorplan
---------

The outline was set at RTL freeze from the synthesized base netlist, with
every flop counted at the size of its scan twin (1,512,322 um2 of standard
cells, of which the encoders take 362,064, the decoders 511,269, the merge
318,208 and the split 165,129). At 51% of the core outside the SRAMs and
with the twelve SRAMs (96,267 um2 each) the core is 4.12 mm2, and at 2:1
that gives the outline below. It is held since, and both revisions use it.
The split's fifth read slots later brought the base netlist to 1,541,941
um2 (51.9%), and the band and strip heights below are those of run 6, which
the floorplan plans again from each netlist.

=====================================  =====================  ==============
item                                   size                   from
=====================================  =====================  ==============
die                                    2891.04 x 1459.08 um   core + margins
core                                   2870.88 x 1436.40 um   51%, 2:1
core outside the SRAMs                 2,968,533 um2          51.9% used
SRAM row with its pin-side keep-out    147.42 um              136.97 + 7.56
SRAM row with its far-side keep-out    143.64 um              136.97 + 3.78
north strip (merge, split)             294.84 um              70% local
encoder band                           185.22 um              by area
decoder band                           306.18 um              by area
south strip (control, register bank)   52.92 um               50% local
=====================================  =====================  ==============

Three SRAM columns of 702.83 um stand at the west and east core edges and at
the centre, which leaves two channels of 380.64 um (373.08 um inside the
SRAM keep-outs). The channels beside the SRAM rows are split at the middle
of the two SRAM rows between the bands, so each band gets 298.62 um of
channel height on both channels, 222,810 um2 in all. The bands are then
sized so that a band with its channels has the same density in both
directions.

Regions
~~~~~~~

Every unit has a region of its own, sized from its cell area so that the
regions of a band are equally dense. From the west, the encoder band holds
the distributor and encoders 0 to 2, and the decoder band decoders 0 to 2
and the collector. A region spans its stretch of the band and the channel
parts over that stretch. The distributor sits at the west end next to the
renderer pins and the collector at the east end next to the panel pins. The
merge and the split share the north strip by area, and the control and
register bank take the south strip. One row in eight stays outside every
region, for the clock tree and the buffers of later repairs, so a region
holds 7/8 of its rows.

We size the regions for the area they must hold after the tree and repair.
These added 9.4% to the cell area in run 4, and about 8% more comes with
the final revision's engines. The floorplan check fails any region placed
above 75%, which leaves room for both.

=============  =========  ==========  ===========  ==============
region         cells      placed      padded 10%   run 4 (old)
=============  =========  ==========  ===========  ==============
distributor    29,981     56.4%       56.4%        in enc0
enc0 to enc2   119,161    56.5%       62.0-62.2%   90.1 / 59.4 / 72.2%
dec0 to dec2   169,285    56.9-57.2%  62.4-62.5%   69.5 / 57.3 / 95.4%
collector      63,763     56.8%       56.9%        in dec2
merge          324,429    71.0%       70.9%        70.8%
split          166,722    70.3%       70.2%        70.2%
south          60,263     46.3%       46.1%        61.6%
=============  =========  ==========  ===========  ==============

Cells are in um2 after placement (one engine each for the engine rows). The
placed column is run 5 (the frozen base netlist in this floorplan) and the
padded column is run 5m, the same netlist with every engine cell widened by
whole sites to 10% more area (runs/run5_regions_grid.rst). The south strip
is sized at 50% rather than 70% to leave horizontal tracks for the fan-out
to the south pins.

Clock tree
----------

Each clock enters at the south edge. A root buffer at the pin drives one
spine up each of the two channels, and each spine drives the engine clock
gates beside it directly, plus three taps at each level: one for the
registers, one for the merge's storage gates and the split's slot gates,
and one for the gates that synthesis infers outside the engines. A storage
gate drives a tree of its own and an inferred gate drives one buffer, so on
a shared tap the inferred gates' registers came out 0.4 ns ahead of the
tap's mean. The codec reset synchronizer hangs on the root net itself: its
release reaches about 5,000 clear pins through a deep buffer tree, and
clocking it ahead of the padded branches gives that tree's recovery paths
about 2 ns more. Below each
engine gate the engine's own registers and the gates that synthesis put
inside the engine get a tap each, so that they are two branches. The tree
builder works only below these nets, with at most eight loads a driver, as
the library's fanout limit requires. It uses buffers up to buf_8 and buf_4
at the leaves. An inferred gate drives one buf_4 beside it, which drives its
four to eight registers, because the gate's own output would leave them
about 280 ps of slew at the typical corner against the 150 ps limit.

Every branch is padded to a set mean arrival at the slow corner, as the
tree stage estimates it: 2.37 ns in the base and 2.35 ns in the final
revision, whose routed tree comes out later from the same target. In
release 1.1 the target was 2.45 ns, and the sign-off's parasitics put the
latest register of the base 0.545 ns after it, at 2.995 ns, against the
3.0 ns limit. The flow's extraction read 2.80 ns, because the platform's
RC settings give each via 2 ohm where the kit and the sign-off take 20 ohm
(about 0.10 ns), and because the sign-off's maximum RC adds 12% to every
capacitance at the slow corner (about 0.12 ns). The flow now takes the
kit's via resistance, and the target is set from the sign-off's figure so
that the latest register stays about 0.1 ns under 3.0 ns (run 12). The set
value, rather than the latest branch,
is the target because the chip's frame-memory controller matches the
block's clock, and both revisions must give it the same mean (within 50 ps
at the slow corner, checked across the two hand-off sets). A branch that is
later by itself is named by the tree stage and raises the target. The SRAM
clock pins are taken off the tree before it is built, and each gets its own
buffer beside its engine's gate, so that the SRAMs are clocked about 0.5 ns
ahead of the engine's registers.

The registers behind an inner gate of an engine would otherwise lag the
engine's own registers by the gate and its buffer (0.30 to 0.45 ns at the
slow corner, about 0.12 ns at the fast corner). A path from an ungated
register into a gated one that has lost its hold multiplexer would then
miss hold at the fast corner, and gated-to-ungated paths would lose that
lag from setup. With a tap for each kind the two branches are padded to the
same mean, and the tree stage reports both per engine.

Every pin of both trees is held to 0.22 ns of slew in both modes
(``set_max_transition 0.22 -clock_path`` on both clocks). The sign-off
bounds the register clock pins at 150 ps at the typical corner. In the
slow Liberty every clock buffer and the clock gate give 1.53 to 1.55 times
their typical output slew at the same load, and a buffer's output slew
hardly depends on its input slew (a buf_2 leaf gives 130 to 133 ps for
inputs of 50 to 231 ps). So 150 ps at the typical corner is about 230 ps at
the slow one, and we take 0.22 ns for every pin, gates, taps and trunk
wires included. Where a long wire rather than the cell sets the slew, the
ratio is nearer 1.3, so the sign-off's 150 ps at the typical corner stays
the bound that binds at the register clock pins, which sit on short leaf
nets. A limit in the constraints holds at every corner, so it
binds at the slow corner, and the tree is built to meet it there with the
sign-off's parasitics.

=============================  ===========  ==================  ========
driver                         load         slow                typical
=============================  ===========  ==================  ========
buf_2, eight registers         36.5 fF      130 / 131 / 133 ps  89 ps
buf_4, eight registers         36.5 fF      83 / 86 / 89 ps     59 ps
buf_8, eight registers         36.5 fF      50 / 54 / 58 ps     38 ps
sg13g2_slgcp_1                 10 fF        84 ps               55 ps
sg13g2_slgcp_1                 21 fF        149 ps              96 ps
sg13g2_slgcp_1                 32 fF        216 ps              140 ps
=============================  ===========  ==================  ========

The buffer loads are eight sdfrbpq_1 clock pins and 100 um of clock wire
(36.5 fF at the slow corner). The buffers' slow slews are read at 50, 150
and 231 ps in, the typical slews at 150 ps in and the gate's at 100 ps in.

The clock gate is the weak driver of the tree. An engine gate drove two
taps and two SRAM buffers, over 32 fF of buf_8 inputs, and its output
reached 154 to 227 ps at the slow corner in release 1.1. Each engine gate
now drives one buf_8 beside it, which drives the taps and the SRAM
buffers. Release 1.1 also had up to 370 ps at the far end of each spine,
about 1,150 um of Metal4 and Metal5 from one buf_16 to the engine gates and
the north taps, so each spine is now a chain of three buf_16, one at the
foot of each level, each driving its level and the next. ``make signoff``
reads the slew at every pin of both trees at each corner and mode with the
sign-off's parasitics and fails where one is over the limit.

Two cases came up once the placement moved with the reset repairs (run
25). One enable can gate registers of two units 1.2 mm apart, and a dense
strip can push a drive's root buffer 190 um from its gate, so a buffer
behind a gate now grows like any other tree driver, where the gate's own
output stays within the aim with the larger input. And ``hclk`` gets a
buf_16 root at its pin, as ``codec_clk`` does: left to the tree builder,
the port drove 1 mm of wire to two branches and reached 0.245 ns.

Once the tree builder has built the trees below the taps, the tree stage
takes each driver that the builder or the fanout split placed one size
smaller (buf_8 to buf_4, buf_4 to buf_2) wherever every pin of its net
stays within 0.15 ns at the slow corner on the placement estimate (0.12 ns
on ``hclk``), leaves first, in up to three rounds. The builder picks a
buf_8 for many nets that a smaller buffer drives within the limit: in the
final revision's first layout with spares, 246 leaf and 219 inner buf_8
left a median of 0.05 ns of slew at their pins with the sign-off's
parasitics and drew 7.6 mW. A buffer's internal power and input load
follow its size, while its net's own switching power does not, so the
smaller buffer saves most of its own power. The storage trees, open in
under 1% of the cycles, keep their sizes, so that their deep branches do
not lose time. The padding that follows evens the branches out again, and
the upsizing step after it still takes any net over the tree's aim back up.
In run 16 the step took 924 drivers of the final revision one size smaller
(496 buf_8, 428 buf_4), and the tree's share of the workload's power fell
from 20.09 to 16.41 mW. Every clock pin stayed within 0.200 ns at the slow
corner with the sign-off's parasitics.

Power
-----

The workload (``+test=workload``) is the reference. Release 1.0 drew
114.4 mW on it, of which registers took 69.6 mW and the clock tree most of
34.0 mW. 8,399 registers held their value through a multiplexer that feeds
Q back, because the kit has no flop with an enable, and their clock pins and
the leaf tree above them switched every cycle. Release 1.1 must draw at most
85 mW in each revision with every other target of release 1.0 kept.

Registers
~~~~~~~~~

Synthesis turns the enable of each held register into a clock gate of the
kit (sg13g2_slgcp_1, the cell behind fbc_clock_gate), with these rules:

* Registers that share an enable share a gate, four to eight to a gate.
  Eight is the fanout limit, so one buffer behind the gate drives them all.
* The port registers are not gated. They are held within 0.3 ns of the mean
  arrival, and the frame-memory write stage alone is 147 registers along
  about 1,435 um of the north edge with one enable. One gate for them needs
  two buffer levels and about 700 um of wire below it, 0.3 to 0.6 ns, which
  breaks that bound. Synthesis finds them as the layout's clock check does,
  from the budgeted ports, and leaves them about 3 mW of the saving.
* Registers whose enable depends on an excepted input keep their
  multiplexer. The synthesis view of the constraints times the codec reset
  input as an input of codec_clk for that reason (sign-off keeps the
  functional bound), since otherwise no register of the codec domain could
  be gated.
* The engine gates and the merge's and split's gates stay as written. Gates
  that synthesis infers inside an engine hang below the engine's gate.

The least number of registers to a gate follows from the gate's cost
against what it saves. From the instance power table of the first gated
layout (run 9), a register clocked every cycle draws about 4.5 to 5 uW, one
behind a closed gate about 0.4 uW, and a gate with its buffer about 5 uW.
The inferred gates are open about 31% of the cycles on the workload, so a
register saves about 2.9 uW, and two registers pay for a gate. A gate and
its buffer (30.8 + 14.5 um2) take the area of about 2.5 multiplexers
(18.1 um2), so three registers pay for it in area. We take four, which also
keeps the count of gates, with their shortened enable paths and their own
tree sinks, to about one for every seven gated registers. Sets of two or
three registers (275 bits) stay on multiplexers, about 1 mW.

A register that is gated can still draw power from its data input, which
costs about 40 fJ a toggle in this library against about 17 fJ for a clock
edge. The split's fifteen 128-bit read slots saw the returned word on
their data inputs every cycle, valid or not, and drew 5.3 mW while their
gates were closed 99.5% of the time. The word is now masked with its valid
flag before it reaches the slots, the only RTL change of release 1.1.

Enable timing
~~~~~~~~~~~~~

A gate's clock arrives ahead of its registers' clock by the gate and its
buffer, the lead L, and its latch must hold the enable before the clock
rises. An enable therefore has

    7.44 - 0.22 - L - t_gate = 7.22 - L - t_gate

against 7.22 - t_setup for a register's data. At the slow corner L is 0.30
to 0.45 ns for the inferred gates (median 0.348 ns, tree stage of run 10),
t_gate 0.1 to 0.2 ns at small slews and t_setup about 0.34 ns, so an
enable has about 0.1 to 0.3 ns less than data. For an engine gate L is about 2 ns, because its
registers sit behind two taps and the tree, but its enable comes from one
register of fbc_ctrl. The tree stage reports the lead of every gate and the
latest enables before routing: in run 10 the worst enable has 0.71 ns of
slack (0.93 ns in the final revision, run 11) and none has less than
0.5 ns. After routing, with the sign-off's parasitics, the worst enable
setup is +0.959 ns and the worst enable hold +0.191 ns (``make
report-gates``).

Power grid
----------

The grid has three layers. Metal1 follow-pin rails feed the cells, Metal5
straps run east to west over the whole core, and TopMetal1 straps run north
to south and are the block's supply pins. Nothing is drawn on TopMetal2,
which belongs to the chip. VDDARRAY! of the SRAMs is on VDD.

* VSS rails lie on even row boundaries and VDD rails on odd ones. Each
  Metal5 strap lies over a rail of its own net. With a pitch of ten rows
  (37.80 um for each net) and the VDD straps five rows above the VSS
  straps, both nets fall on their own rails, so no via stack of the other
  net passes through a strap.
* Every rail is joined by a stack to each TopMetal1 strap of its net. A rail
  under a Metal5 strap gets the same stacks, which also join the strap.
* Each Metal5 strap joins every TopMetal1 strap of its net, and over the
  SRAMs it crosses their Metal4 VDD!, VDDARRAY! and VSS! pins, which it joins
  by via arrays. The VDD! pins are 47 um tall, so at least one VDD strap
  crosses each of them.
* The TopMetal1 straps are 2.2 um wide at a pitch of 75.6 um for each net,
  VSS first, and centred on the core (17.94 um from each edge).

Sizes follow from the current, the drop budget and the kit's current-density
limits (technology LEF: Metal1 1 mA/um, Metal5 2 mA/um, TopMetal1 15 mA/um,
0.4 mA a cut on Via1 to Via4 and 1.4 mA on TopVia1).

* The workload takes 111.3 mW (run 4), 93 mA a net at 1.2 V, or about
  22.5 mA/mm2 over the core. We allow for twice that.
* A rail segment between two TopMetal1 straps of its net (75.6 um) feeds
  about 290 um2 of row, 13 uA at twice the current. Its drop is
  r i L / 8 = 0.307 ohm/um x 13 uA x 75.6 um / 8, about 0.04 mV, so the
  rail width of the cell rows (0.44 um) stands.
* A stack carries the same 13 uA through five cuts a level against 2 mA
  allowed. At 20 ohm a cut its drop is about 0.2 mV, which is most of the
  block's own drop.
* A TopMetal1 strap carries a 75.6 um column of the core, about 5 mA at
  twice the current, fed from the chip every 100 um. The drop along it is
  below 0.1 mV, and the current is a sixth of what 2.2 um may carry
  (33 mA). The width is kept for two TopVia1 cuts at every crossing.
* A Metal5 strap carries a few tenths of a milliampere between TopMetal1
  straps. Its width of 1.6 um is the smallest that takes two cuts a
  crossing, and the straps take about 11% of the Metal5 tracks.

The whole budget of 2% a rail (24 mV) is shared with the chip's grid. The
sign-off's IR check gives the block's own drop as 0.139% (1.66 mV) on this
grid (run 6), against 0.154% in run 4 with Metal5 only over the SRAMs.

Scan
----

Full scan with muxed-D flops in eight chains: ``scan_in[7:0]`` to
``scan_out[7:0]``, chains 0 to 6 on ``codec_clk`` and chain 7 on ``hclk``,
so no chain mixes clocks. Flops are swapped after the floorplan and
stitched by location after the first global placement. The scan ports stand
in the RTL with the outputs tied low. The SRAMs are not in the chains.

The scan shift check traces each chain of the routed netlist from
``scan_in`` to ``scan_out`` and each of its flops' clock pins back through
buffers and gates to a clock port, and fails where a chain holds flops of
two clocks. It then shifts a random stream through every chain in
simulation twice, with ``hclk`` 10 ns (a quarter of the shift period) after
``codec_clk`` and then 10 ns before it, because the cell models have no
delay and a chain that crosses between the clocks shifts correctly while
their edges coincide.

Spare cells and late changes
----------------------------

From release 1.2 both revisions carry spare cells, so that a late change of
the final revision can be made in metal alone. The first such change is
final_eco1 (interface, Registers). Spares are kit cells in small clusters
over every region, with their inputs tied, their outputs open and their
places fixed.

Spare set
~~~~~~~~~

Every region gets standard clusters on ``codec_clk``. The register bank,
where a late change is most likely, gets four clusters of its own on
``hclk`` with more flops, XOR and wide gates. Spares are named
``spare_<region>_<n>_<kind>_<k>`` (``spare_south_3_xor2_0``,
``spare_bank_1_flop_4``), with the floorplan's region names and ``bank``.

=====================================  ========  ========  =====  ======
cells (sg13g2\_)                       standard  bank      total  um2
=====================================  ========  ========  =====  ======
sdfrbpq_1                              2         6         126    8,002
slgcp_1                                1                   51     1,573
xor2_1, xnor2_1                        1 each    4, 8      150    2,177
nand4_1, nor4_1                        1 each    2 each    118    1,285
nand3_1, nor3_1                        1 each    2 each    118    1,071
nand2_1, nor2_1                        2 each    3 each    228    1,655
inv_1                                  3         4         169    920
a21oi_1, o21ai_1, a22oi_1, mux2_1      1 each    1 each    220    2,596
and2_1, or2_1                                    1 each    8      73
buf_2, antennanp                       1, 1      1, 2      114    820
tielo, tiehi                           21 + 1    43 + 1    1,298  9,421
a cluster, and all clusters            44 cells  89 cells  2,600  29,589
=====================================  ========  ========  =====  ======

Each spare's low inputs get a tie-low cell of their own, so that a tie net
joins the pins of one cell, and a change that takes the spare frees that
whole net and touches no other spare's tie. A cluster's RESET_B pins share
one tie-high. A standard cluster thus ties 48 pins low through 21 tie
cells and 2 high, its flops' scan inputs among them, and a bank cluster 92
low through 43 tie cells and 6 high. Release 1.2 first shared a tie-low
among up to eight pins of several cells. Such a route crossed itself on
Metal2 at a via, and the sign-off's extraction dropped one segment of a tie
net there and left the tie cell apart from its loads, once in the final
revision and once in a trial of the base. The same route with two of its
DEF statements in the other order extracted whole, and the routing check
and LVS found the net connected (run 16). The tree adds one leaf buf_2
behind each spare gate, as for any small gate.

A region gets one standard cluster for every 30,000 um2 of its placed cell
area, rounded, and at least one, and the south region, which holds the
control, twice as many. A standard cluster is thus about 1.1% of the area
that it serves. With the placed cell areas of release 1.2 the distributor
gets 1, each encoder 4, each decoder 5, the collector 2, the merge 11, the
split 6 and the south region 4, in both revisions. With the four bank
clusters that is 55 clusters, 2,600 cells and 29,589 um2, about 1.7% of
either revision's standard-cell area (run 25). A bank cluster holds eight
XNOR2, so that the two clusters beside a 16-bit compare of bank registers
hold its XNOR2 (run 25). Every region
stays under the floorplan check's 75%.

Placement, connection, flops and antennas
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Spares are created after the first global placement and before scan
  stitching, at cluster centres spread evenly over each region, in the
  region's group. They are legalized with everything else and then made
  FIRM, so that the tree, repair and later legalization leave them. The
  register bank spreads along the south strip (x from about 260 to
  1,600 um), so it is cut into four strips of equal cell count and each
  bank cluster stands at the centre of one, within about 100 um of its
  registers. In the south strip the spares start from its upper rows,
  because its lower rows hold the port buffers and the fan-out to the
  south pins: with the spares there, the hresetn port buffer was pushed
  200 um north and shift mode missed its reset bound by 0.75 ns.
* Every spare input is tied low, the spare gate's GATE included, and every
  RESET_B is tied high. Tie cells are shared only within a cluster, and
  outputs are left open. SCE of spare flops and gates is on ``scan_en``.
* In a standard cluster two sdfrbpq_1 sit behind a spare slgcp_1 whose CLK
  is on the ``codec_clk`` tree and whose GATE is tied low, so they are not
  clocked in function. In a bank cluster six sdfrbpq_1 hang on the
  ``hclk`` tree directly.
* A change connects a spare flop's reset to that of its own domain in
  metal. The bank spares are stitched into chain 7, so a bank spare that
  a change takes stays tested. The codec spares stay out of the chains
  with SCD tied low: the timer finds no clock at them in either mode, and
  in a chain each left the scan input of the flop after it unconstrained
  (51 endpoints in the first layout with spares). Scan therefore leaves
  out 102 spare flops and 51 spare gates, 0.6% of the flops, whose faults
  matter only once a change takes them. Such a change joins the flop to a
  chain of its own clock in metal, between two neighbours of that chain.
* Clock pins are on the tree of their own clock, built with it. A change
  takes a spare flop only where its traced clock is that of the register
  it stands for, and joins the GATE of a codec spare's gate to the
  cluster's tie-high net or to an enable.
* A metal-only change cannot add a diode, so each standard cluster holds
  one unconnected antennanp and each bank cluster two. A net of a change
  that fails the antenna check gets the nearest one joined in metal.

We estimate the spares' power from the kit's Liberty data at the typical
corner, where the sign-off judges power.

==========================================  =====  ==========
item                                        count  uW
==========================================  =====  ==========
leakage of every spare cell                 2,576  0.3
``hclk`` spare flops, 1.26 uW each          24     30
their share of the ``hclk`` leaf buffers    4      14
closed spare gates' CLK pins, 3.5 uW each   51     179
leaf buffers above those gates              51     30 to 228
total                                              253 to 451
==========================================  =====  ==========

A bank spare flop with D constant takes 21.0 fJ a cycle and its 2.94 fF
pin at 50 MHz. A closed gate takes 14.7 fJ a cycle at CLK and its 4.98 fF
pin with about 20 um of wire at 134.4 MHz. A gate's leaf buffer is counted
as an eighth of a buf_2, or a whole one. Clocked directly, the 102 codec
spare flops would take about 4.5 uW each with their leaf share, 0.46 mW in
all. In the sign-off's power of the base with spares (run 12) the
``spare_`` instances take 0.146 mW, the leaf buffers being counted with
the tree, and 0.146 mW again in the final revision of release 1.2 with a
tie cell for each spare, whose leakage is 0.29 uW in all (run 18).

Checks
~~~~~~

* The sign-off's equivalence needs no entry, since no output depends on a
  spare. Our own equivalence run reads a netlist copy without ``spare_``
  instances, as it leaves out the scan outputs, so any other unread
  register still fails it.
* LVS sees spares as ordinary cells. The floorplan and region checks count
  them in their region's density.
* The scan shift simulation shifts through the bank spares, and each chain
  must trace to one clock. In the four-state reset check a spare gate's
  enable is a tie, so it is known, and spare flop outputs reach nothing.

The late change
~~~~~~~~~~~~~~~

final_eco1 adds DROP_EVENT (IRQ_STATUS bit 3) with its enable and reads ID
0x46424332. We write it for the least logic. At the snapshot load the
arriving DROP_COUNT field (``status_data[66:51]``) is compared with the
held one (``snapshot[66:51]``), and the difference, qualified with the load
and ``snapshot_valid``, is registered in one flop. That flop sets the bit
in the cycle in which bits 0 to 2 are set, so their rules hold for it too.
Bits 0 to 2 compare with a kept copy of the previous count, which here
would take 16 more flops.

The change's logic is written once more as a delta on the final netlist
(eco/final_eco1_delta.sv): its inputs are existing registers by name, the
``hwdata[3]`` port and the old drivers of ``hrdata[0]``, ``hrdata[1]``,
``hrdata[3]`` and ``irq``, and its outputs drive those ports and the three
new registers. Synthesized in the kinds that the bank clusters hold it is
48 cells. The load and the 16-bit compare take 17 XNOR2 with four NAND4 and
the tree behind them, the three word addresses (0x003, 0x004 and 0x00A)
from ``phase_address[9:0]`` share one NOR4 and NOR3 of the upper bits, and
the set, clear, hold, read and ``irq`` terms take the rest.

=================================  ========  ==========  ========
kind                               change    bank group  left
=================================  ========  ==========  ========
sdfrbpq_1                          3         24          21
xor2_1, xnor2_1                    0, 17     16, 32      16, 15
nand4_1, nor4_1                    4, 3      8, 8        4, 5
nand3_1, nor3_1                    2, 3      8, 8        6, 5
nand2_1, nor2_1                    6, 1      12, 12      6, 11
inv_1                              6         16          10
a21oi_1, a22oi_1, mux2_1           3, 0, 1   4, 4, 4     1, 4, 3
and2_1, or2_1                      2, 0      4, 4        2, 4
buf_2 (fanout)                     2         4           2
all logic                          50        148         98
=================================  ========  ==========  ========

The change takes about a third of the bank group's logic and an eighth of
its flops. Logic spares carry no clock, so the four standard clusters of the
south region are a further reserve.

The change's stage runs on the final's routed database of release 1.2 in
its own build folder (build/luquillo_fbc_final_eco1), into which make
first copies the final's placed database, stitch log and routed DEF (the
frozen check's start). It works as follows:

* The delta is synthesized, and its inputs are bound to existing
  registers by name, ports (after their port buffers) and the old drivers
  of the changed output ports (eco/final_eco1.tcl).
* Each cell is mapped on the nearest free spare of its kind to the cells
  that drive it. Each new register takes the nearest spare flop whose
  clock traces to the port of its model register's clock, and a leaf of
  that register's reset tree with room under the fanout limit. A codec
  spare flop also gets its gate's enable moved to the cluster's tie-high
  net.
* Spare pins move from the tie nets to the delta's nets. A net that the
  change would take past eight loads hands loads to a spare buffer until
  it is back at eight.
* The touched nets lose their wires and are routed again, the others keep
  theirs. A net that then fails the antenna check takes the spare diode
  nearest the pin that the check names and is routed again, in up to
  three rounds.
* The stage fails if an antenna violation remains, or if setup or hold at
  the change's endpoints is negative in either mode at either corner.

No cell is added, moved or resized, which the sign-off's frozen check
holds against the copied start (base layers, pins, pin order and outline).
The change's RTL is a patch on a copy of the final source
(eco/final_eco1.patch), and final_eco1 has its own sign-off configuration
with the same limits.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - hazard
     - covered by
   * - Spares shared by area give the register bank (about 1,100 of 57,000
       cells) too few flops and XOR gates for a change of this size.
     - The change mapped on the final's layout before release, every cell
       on a spare of its kind and clock, counts in the run record.
   * - A codec spare joined to ``hclk`` puts an ``hclk`` register in a codec
       chain, which the shift timing and a zero-delay bench miss.
     - Shift simulation with ``hclk`` a quarter period off ``codec_clk``,
       and a trace of every chain of final_eco1 to one clock.
   * - Codec spare flops on the running clock take half the power margin.
     - Sign-off power of both revisions, the spares' share listed.
   * - Our equivalence run refuses unread registers, spare flops included.
     - CI on the first landing with spares, and a planted unread register
       that still fails.
   * - A change-only build lacks the files that our checks' faults read,
       and a shared folder lets the change overwrite its frozen start.
     - ``make signoff REVISION=final_eco1`` from a fresh clone, and a
       planted cell move that the frozen check fails.

Speed grade for 144 Hz panels
-----------------------------

A panel of 2,500 lines at 144 Hz has a line rate of 360 kHz. With the same
448-cycle line the codec clock is 448 x 360 kHz = 161.28 MHz (6.20 ns). The
grade ``grade144`` has final_eco1's function (ID 0x46424332 and
DROP_EVENT) in the released outline and pins, and its hand-off set has the
final revision's LEF and pin table. The released revisions keep their RTL,
patches, benches, constraints and layouts. The grade's source is
final_eco1's with eco/grade144.patch on top, and its design description
carries the 6.20 ns period, so the workload and the power figure are at
161.28 MHz.

Budgets
~~~~~~~

Every codec budget keeps its released share of the period, rounded up to
10 ps. The AHB-Lite side and the scan shift are as released.

=================================  ==========  ==========  =======================
quantity                           7.44 ns     6.20 ns     rule
=================================  ==========  ==========  =======================
``fm_*`` in and out                4.84 ns     4.04 ns     65% of the period
``rnd_*`` in and out               3.0 ns      2.50 ns     40.3%
``pnl_*`` in and out               3.35 ns     2.80 ns     45%
scan and test inputs (func)        3.72 ns     3.10 ns     50%
``codec_rst_n`` assertion          7.44 ns     6.20 ns     one codec cycle
crossings, either way              7.44 ns     6.20 ns     one codec cycle
``hresetn`` to the codec side      16.44 ns    15.20 ns    9 ns plus one cycle
power on the workload              85 mW       102 mW      same energy per line
=================================  ==========  ==========  =======================

The crossing bound keeps the skew between the bits of a held word under
one codec cycle, which the toggle handshake needs because the word is held
for at least two cycles of the receiving clock. Clock gate enables have no
figure of their own in the constraints: the timer checks them against the
gate's clock edge at the grade's period, and the engine gates keep the
lead of about 2 ns described under Enable timing. Uncertainty, the clock
tree's limits (insertion at most 3.0 ns, slew at most 0.22 ns), the port
register spread of 0.3 ns and the match of the mean ``codec_clk`` arrival
to the base's within 50 ps are as released. The chip's frame-memory
controller is the same, so the mean arrival is held to the base's.

The period is 83% of the released one. Scaling run 18's power classes by
161.28/134.4 gives registers 55.9, clock tree 20.2, clock gates 5.4, SRAMs
6.3 and other logic 11.4 mW, 99.1 mW against 102 mW. About 500 ungated
registers, or a quarter more logic from upsizing, would take that margin,
so each change below carries its own power estimate and the sign-off's
power table is read by class at every run that decides something.

Gap at 6.20 ns
~~~~~~~~~~~~~~

The final revision's routed layout of release 1.2, timed with the
sign-off's slow-corner parasitics under the grade's constraints (run 20),
fails setup at 341 endpoints:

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
=================================  ==========  ========  ========

No path inside the one-cycle G loop or the two-cycle R/B loop fails. The
predictor stages (from the line window's neighbours to the candidate
registers ahead of each loop) and the merge's queue read are logic that
synthesis mapped for 7.44 ns. Synthesized again at 6.20 ns with the same
RTL, both met the period by the synthesis estimate, at 0.1% less area, and
the layout of that netlist (run 21) failed setup at the sign-off at one
endpoint only: the encoder line limit in fbc_ctrl, whose register drives the
distributor's compares across the die (-0.147 ns, a chain of five
inverters over about 2 mm).

RTL change
~~~~~~~~~~

The line limit is registered in fbc_distributor instead of fbc_ctrl, with
the same reset value (all ones) and the same next state, formed from the
write-after-read counts ``war_done`` and ``war_lines``, which fbc_ctrl now
exports. The limit and both compares keep their cycles, so the
distributor sends every beat in the same cycle as before, and the counts
cross the die in a cycle of their own. No register is added or removed,
and the crossing carries 24 bits that change at most once a line instead
of 12, so the power estimate is below 0.01 mW. The line still codes in 360
cycles plus fill and the workload's ``line_cycles`` is unchanged.

Units whose registers are unchanged (every unit but fbc_ctrl,
fbc_distributor and the top) are proved equal to final_eco1's by the
equivalence checker, RTL against RTL. The two changed units and the top
are covered by the top-level testbench, the unit bench of the frame
sequencing and the model, which pass unchanged on the grade, and the
grade's synthesized netlist is proved equal to final_eco1's RTL with its
registers free to move, which matches the moved register by function. The
grade adds no multicycle path or other timing exception.

Layout
~~~~~~

The grade is laid out as the final revision is: the floorplan reads the
die, the core and every pin from the base's routed layout, the regions,
spare clusters and clock structure are those of release 1.2, and the flow's
settings that a grade may tune (utilization bound, clock branch target,
SRAM clock lead) are looked up by revision, with the released revisions'
values unchanged. By the floorplan check the grade's netlist fills 50.06%
of the core outside the SRAMs, with each flop at the size of its scan twin
(53.63% as placed, with spares, ties and buffers, run 22), under the final
revision's bound of 53%. The merge region is the densest at 71.8%, against
the bound of 75%.

Reference model
---------------

The bit-exact model is model/fbc_model.py (Python 3, standard library only)
and ``python3 model/test_model.py`` checks it. model/make_cases.py writes
the testbench cases to tests/cases/ from fixed seeds. A case is a 16-line
frame as renderer beats (.pix.hex), panel beats (.out.hex), frame-memory
words from FM_BASE (.rec.hex) and record sizes in bits (.bits.hex).

* workload, frame_a, frame_z: natural pictures, the last two for frame changes
* noise: full-range noise in every pixel, rate control at its limit
* burst: 62 flat then 28 noise groups a segment line, the densest read burst
* steps: full-scale steps in both planes at every step the encoder chooses
* flat: constant 512, the smallest records
* level: constant 1000 in G and 200 in R/B, for the segment edges against
  the substitutes
* ones: unwritten frame memory (.rec.hex only), for decoder recovery
