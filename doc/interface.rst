Luquillo-FBC interface
======================

The codec has four streams on ``codec_clk`` and a register port on
``hclk``. The renderer stream brings pixels in, the panel stream takes the
decoded pixels out, and the frame memory is reached through a write channel
and a read channel. The streams share one valid/ready protocol. Read data
comes back from the frame memory without backpressure. The AHB-Lite
register port configures the codec and reports its status, and ``hclk`` is
asynchronous to ``codec_clk``. The value of every panel pixel and of every
frame-memory word follows from the coding rules of the Luquillo-FBC
specification and equals the reference model's bit for bit.

Ports
-----

A budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. The minimum external delay is 0 ns on
every port. Each input is driven by an sg13g2_buf_4 and each output drives
10 fF. In shift mode every port has a budget of 10 ns (25% of the 40 ns
shift period).

=====================  =====  =========  ====  =========================
interface              edge   clock      pins  budget, in and out (func)
=====================  =====  =========  ====  =========================
frame memory, write    north  codec_clk  148   4.84 ns
frame memory, read     north  codec_clk  149   4.84 ns
renderer               west   codec_clk  63    3.0 ns
panel                  east   codec_clk  63    3.35 ns
AHB-Lite               south  hclk       87    9.0 ns
clocks, resets, test   south  see below  22    see below
=====================  =====  =========  ====  =========================

Every port of the four streams is registered at its pin. An output comes
from a flop placed beside the pin and an input goes directly into one, so no
combinational path runs between two ports.

Frame memory, write channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ====  ====  ====================================
port             dir   bits  function
===============  ====  ====  ====================================
fm_wr_valid      out   1     a write request is offered
fm_wr_ready      in    1     the controller can take a write
fm_wr_addr       out   18    word address
fm_wr_data       out   128   word to be written
===============  ====  ====  ====================================

Frame memory, read channel
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ====  ====  ====================================
port              dir   bits  function
================  ====  ====  ====================================
fm_rd_valid       out   1     a read request is offered
fm_rd_ready       in    1     the controller can take a read
fm_rd_addr        out   18    word address
fm_rd_data        in    128   returned word
fm_rd_data_valid  in    1     ``fm_rd_data`` holds a returned word
================  ====  ====  ====================================

Renderer
~~~~~~~~

=========  ====  ====  ====================================
port       dir   bits  function
=========  ====  ====  ====================================
rnd_valid  in    1     a beat is offered
rnd_ready  out   1     the codec can take a beat
rnd_data   in    60    three pixels (beat format below)
rnd_sof    in    1     first beat of a frame
=========  ====  ====  ====================================

Panel
~~~~~

=========  ====  ====  ====================================
port       dir   bits  function
=========  ====  ====  ====================================
pnl_valid  out   1     a beat is offered
pnl_ready  in    1     the panel can take a beat
pnl_data   out   60    three pixels (beat format below)
pnl_sof    out   1     first beat of a frame
=========  ====  ====  ====================================

AHB-Lite
~~~~~~~~

=========  ====  ====  ====================================
port       dir   bits  function
=========  ====  ====  ====================================
hsel       in    1     slave select
haddr      in    12    byte address
htrans     in    2     transfer type
hwrite     in    1     write when high
hsize      in    3     transfer size
hwdata     in    32    write data
hready     in    1     previous transfer on the bus done
hreadyout  out   1     transfer done
hresp      out   1     response
hrdata     out   32    read data
irq        out   1     interrupt, active high
=========  ====  ====  ====================================

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===========  ====  ====  ===========================  ===========  =============================
port         dir   bits  clock                        budget       function
===========  ====  ====  ===========================  ===========  =============================
codec_clk    in    1                                                codec clock, 134.4 MHz
codec_rst_n  in    1     codec_clk (release)          3.72 ns      codec reset, active low
hclk         in    1                                                fabric clock, 50 MHz
hresetn      in    1     hclk                         9.0 ns       register bank reset, active
                                                                    low
scan_en      in    1     codec_clk                    3.72 ns      scan shift enable
test_mode    in    1     codec_clk                    3.72 ns      test mode
scan_in      in    8     [6:0] codec_clk, [7] hclk    3.72, 10 ns  chain inputs
scan_out     out   8     [6:0] codec_clk, [7] hclk    3.72, 10 ns  chain outputs
===========  ====  ====  ===========================  ===========  =============================

In functional mode ``scan_en`` and ``test_mode`` are held low. In shift mode
both are high and both clocks run at 25 MHz.

Streams
-------

The renderer and panel streams and the two frame-memory request channels
follow these rules:

* A transfer takes place at a rising edge of ``codec_clk`` at which valid
  and ready are both high.
* The source raises valid as soon as it has a transfer to make. It never
  waits for ready.
* While valid is high and no transfer has taken place, the source holds
  valid and every signal that goes with it (data, sof, address) unchanged.
  A codec reset is the only exception (see Resets).
* The sink may raise and lower ready in any cycle, and may wait for valid.
* The signals that go with valid carry no meaning while valid is low.

Renderer and panel
------------------

A beat carries pixel ``x`` of each of the three segments of a line. Pixel
``x`` of segment ``s`` is pixel ``360s + x`` of the line.

=========  ==================================
bits       content
=========  ==================================
[9:0]      G of pixel ``x``, segment 0
[19:10]    R/B of pixel ``x``, segment 0
[29:20]    G of pixel ``x``, segment 1
[39:30]    R/B of pixel ``x``, segment 1
[49:40]    G of pixel ``x``, segment 2
[59:50]    R/B of pixel ``x``, segment 2
=========  ==================================

A line is 360 beats, pixel 0 first. There is no line marker, because the
codec counts beats. A renderer frame is ``LINE_COUNT`` lines, and
``rnd_sof`` is high on its first beat and low on every other. Renderer beats
pass through a two-beat input buffer, where a beat waits after its transfer
while beats ahead of it are held. An encoder frame starts when a beat with
``rnd_sof`` reaches the head of that buffer while no encoder frame is in
progress and ``ENABLE`` is 1. It ends with its ``LINE_COUNT`` x 360th beat.

The panel stream has the same beat format. A decoder frame has the line
count of the encoder frame that wrote the region it shows, and ``pnl_sof``
is high on its first beat only. Decoder frames run back to back while
``ENABLE`` is 1 and the region holds a frame, so the panel sets the frame
rate with ``pnl_ready``. A decoder frame shows the newest encoder frame that
started before it or in the same cycle. A new frame therefore reaches the
panel in the decoder frame that follows its encoder frame, unless a later
encoder frame has started by then, and the last frame is shown again for as
long as no new one arrives.

Both directions keep up with a line of 448 cycles. With ``rnd_valid``,
``pnl_ready``, ``fm_wr_ready`` and ``fm_rd_ready`` high in every cycle, a
read latency of 16 cycles and ``LINE_COUNT`` 3 or more, every line takes at
most 448 ``codec_clk`` cycles in steady state in each direction, frame
boundaries included. Frames of one or two lines wait at every frame start
for the decoder frame in progress, and a line then takes up to two periods
(896 cycles).

Frame memory
------------

Each encoder frame writes 87 words a line, and each word of the frame once.
Each decoder frame reads the same words. Word ``n`` (0 to 28) of the record
of segment ``s`` of line ``y`` holds record bits ``128n`` to ``128n + 127``
and is at word address

    ``(FM_BASE + 87y + 29s + n) mod 2^18``

where ``FM_BASE`` is the value that the encoder frame took at its start. The
record format is given in the specification (Record). A 2,500-line frame
takes 217,500 words, so a base above 44,644 wraps around the top of the
address space.

The words of one segment are requested in address order on each channel.
The write and read channels are independent and can both transfer in the
same cycle.

The frame-memory controller must keep this contract:

* It takes requests under the stream rules above. A write has no response.
* It returns the word of every read request that it has taken, one word at
  each rising edge at which ``fm_rd_data_valid`` is high, in request order.
  The word of a request comes at the 1st to 16th rising edge after the edge
  of the request's transfer.
* The block cannot refuse a returned word. There is no backpressure on read
  data.
* ``fm_rd_data_valid`` is high only for the words of requests that were
  taken.
* A read taken after a write of the same word returns the written data.
* It holds every word that the region can reach, which is ``FM_BASE`` to
  ``FM_BASE + 87 LINE_COUNT - 1`` modulo ``2^18``.

The block never has more than twelve reads outstanding.

AHB-Lite port
-------------

The register bank takes an access at a rising edge of ``hclk`` at which
``hsel``, ``hready`` and ``htrans[1]`` are high, which is a NONSEQ or SEQ
transfer. IDLE and BUSY transfers and cycles with ``hsel`` low do nothing.
A write takes ``hwdata`` in the data phase that follows, and a read drives
``hrdata`` in its data phase. A read whose address phase is the data phase
of a write to the same register returns the register's value after the
write. The block has no ``hburst``, ``hprot`` or ``hmastlock`` port, and
serves a burst beat by beat.

Registers
---------

The register bank is an AHB-Lite slave on ``hclk``. Registers are 32 bits
wide at word addresses (``haddr[11:2]``). Every access completes with no
wait state and an OKAY response. Accesses of any ``hsize`` act as word
accesses. Unmapped addresses read as 0 and ignore writes. Bits not listed
read as 0 and ignore writes.

=======  ============  ======  ==========  ==============================================
offset   name          access  reset       fields
=======  ============  ======  ==========  ==============================================
0x000    CTRL          RW      0x0         [0] ENABLE: frames may start
0x004    LINE_COUNT    RW      0x9C4       [11:0] lines a frame, 1 to 2500. A write whose
                                           bits [11:0] hold another value leaves the
                                           register unchanged
0x008    FM_BASE       RW      0x0         [17:0] frame-memory word address of line 0
0x00C    IRQ_STATUS    RW1C    0x0         [0] ENC_FRAME_DONE, [1] DEC_FRAME_DONE,
                                           [2] SOF_ERROR; a 1 written clears the bit
0x010    IRQ_ENABLE    RW      0x0         [2:0] enables of the IRQ_STATUS bits
0x014    STATUS        RO      0x8         [0] ENC_ACTIVE, [1] DEC_ACTIVE,
                                           [2] REGION_VALID, [3] CONFIG_PENDING
0x018    ENC_FRAMES    RO      0x0         [15:0] encoder frames ended, wraps
0x01C    DEC_FRAMES    RO      0x0         [15:0] decoder frames ended, wraps
0x020    WAIT_COUNT    RO      0x0         [15:0] lines held by the frame interlock,
                                           saturates. A line counts once if its first
                                           renderer beat waits for write after read,
                                           and once if the decoder frame has received
                                           every line that it may read and waits for
                                           it under read after write
0x024    DROP_COUNT    RO      0x0         [15:0] renderer beats discarded outside a
                                           frame, saturates
0x028    ID            RO      0x46424331  [31:0] block identifier
=======  ============  ======  ==========  ==============================================

* ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.
* CTRL, LINE_COUNT and FM_BASE reach the codec domain through the
  configuration handshake. CONFIG_PENDING is high from the data phase of
  any write to one of them, even one that changes no value, so a STATUS
  read whose address phase is that data phase reads it as 1. The codec holds the written values, and
  CONFIG_PENDING falls, at most 8 ``hclk`` cycles after the end of the
  write's data phase, unless further writes to these registers follow. At
  each encoder frame start the codec takes the LINE_COUNT and FM_BASE it
  received last, and at each frame start in either direction it takes
  ENABLE.
* ENC_ACTIVE is high from the start of an encoder frame to its last beat.
  DEC_ACTIVE is high while a decoder frame is in progress. A decoder frame
  ends, for DEC_ACTIVE, DEC_FRAMES and the start of the next one, when it
  issues its last read request inside the block. Up to two of its requests
  can then still wait for their transfer on the read channel, and its last
  panel beats are still to come. REGION_VALID is set when the first encoder
  frame after a codec reset starts.
* STATUS and the counters are a snapshot from the codec domain, renewed
  continuously and at most 8 ``hclk`` cycles old at the end of a read's
  data phase. They are cleared by a codec reset.
  ENC_FRAME_DONE and DEC_FRAME_DONE are set when a new snapshot's
  ENC_FRAMES or DEC_FRAMES differs from the previous one. SOF_ERROR is set
  when the snapshot's count of ignored sof beats (four bits, wrapping)
  changes.
* A renderer beat is counted in DROP_COUNT, or in the count of ignored sof
  beats, when the codec takes it from its input buffer, not at its
  transfer.
* In a cycle in which a write to IRQ_STATUS clears a bit and an event sets
  it, the bit stays set.

Revision final_eco1
~~~~~~~~~~~~~~~~~~~

The first late change of the final revision is made in metal only and is
released as revision final_eco1. The base and the final revision keep the
map above. In final_eco1 two registers differ:

=======  ============  ======  ==========  ==============================================
offset   name          access  reset       fields
=======  ============  ======  ==========  ==============================================
0x00C    IRQ_STATUS    RW1C    0x0         [0] ENC_FRAME_DONE, [1] DEC_FRAME_DONE,
                                           [2] SOF_ERROR, [3] DROP_EVENT; a 1 written
                                           clears the bit
0x010    IRQ_ENABLE    RW      0x0         [3:0] enables of the IRQ_STATUS bits
0x028    ID            RO      0x46424332  [31:0] block identifier
=======  ============  ======  ==========  ==============================================

* DROP_EVENT is set when a new snapshot's DROP_COUNT differs from the
  previous one. It follows the rules of bits 0 to 2: the first snapshot
  after a reset only sets the reference, and a clear and a set in one cycle
  leave the bit set.
* ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, now
  over four bits.
* Software tells the revisions apart by ID. 0x46424331 is the base or the
  final revision, 0x46424332 is final_eco1.

Concurrent requests
-------------------

Where two requests can meet on one address or resource, the outcome is as
follows. The frame sequencing rules named here (write after read, read
after write) are those of the specification (Frame sequencing).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Three encoders on the write channel
     - The merge serves them in turn. The order between segments is free,
       and the words of one segment are written in address order, line by
       line.
   * - Three decoders on the read channel
     - The order between segments is free, and the reads of one segment are
       requested in address order. Returned words are matched to decoders
       by request order.
   * - A read and a write of one frame-memory word
     - They are never requested in the same cycle, and the frame sequencing
       rules decide which comes first. Under write after read the read's
       word has come back before the write is requested. Under read after
       write the read is requested after the write's transfer, and the
       controller returns the written data.
   * - An encoder frame starts while a decoder frame is in progress
     - The encoder frame overwrites the region under write after read. Of a
       line that the decoder frame has not yet received in full, at most two
       beats are taken, and ``rnd_ready`` is then held low until the decoder
       frame has received it. The next decoder frame follows the newest
       encoder frame under read after write.
   * - A decoder frame starts while an encoder frame is in progress
     - The decoder frame follows the encoder frame under read after write.
       No read of a line is requested before all 87 words of that line have
       been accepted on the write channel, so the panel gets lines no faster
       than the renderer delivers them.
   * - An encoder frame and a decoder frame start in the same cycle
     - The decoder frame follows the encoder frame under read after write,
       as after a codec reset.
   * - ``rnd_sof`` on a beat inside an encoder frame
     - The sof is ignored and the beat is taken as the next beat of the
       frame. SOF_ERROR is set. A renderer that restarts its frame therefore
       fills the codec's frame to its end, the rest of its own frame is then
       discarded as beats outside a frame, and its next sof starts a frame.
   * - A beat without ``rnd_sof`` outside an encoder frame
     - The beat is accepted, discarded and counted in DROP_COUNT.
   * - A beat with ``rnd_sof`` while ENABLE is 0
     - The beat is accepted, discarded and counted in DROP_COUNT, like any
       beat outside a frame.
   * - ENABLE is cleared while frames are in progress
     - The frames run to their end. No frame starts in either direction
       until ENABLE is 1 again.
   * - A write to CTRL, LINE_COUNT or FM_BASE during a frame
     - The register holds the new value at once, and CONFIG_PENDING is high
       until the codec domain has received it. Frames in progress keep the
       values they took at their start. A frame that starts while
       CONFIG_PENDING is high uses either the old or the new values (order
       free). Every handshake carries all three registers, so a frame always
       uses values that the registers held together at one ``hclk`` edge.
       Writes made while a handshake is under way are sent with the next
       one.
   * - LINE_COUNT or FM_BASE differs between two encoder frames
     - A decoder frame uses the line count and base of the encoder frame
       that wrote its region, and every decoder frame shows one encoder
       frame whole after FM_BASE changes. An encoder frame whose FM_BASE
       differs from that of the decoder frame in progress writes no word
       until that decoder frame has received every line. The renderer
       stream takes at most two beats of its line 0 and is then held until
       the decoder frame in progress has received its last line, which is
       at most that frame's line count times 448 ``codec_clk`` cycles with
       ``pnl_ready`` and ``fm_rd_ready`` high.
   * - A write to IRQ_STATUS in the ``hclk`` cycle in which an event sets
       the same bit
     - The bit stays set (Registers).
   * - An AHB read in the data phase of a write to the same register
     - The read returns the register's value after the write (AHB-Lite
       port).

Resets
------

``codec_rst_n`` clears the codec domain and ``hresetn`` clears the register
bank. Either one also clears both ends of every crossing between the two
clocks: its own domain's end as it falls, and the other domain's end at a
clock edge of that domain, after a two-flop synchronizer (below). Register
values survive a codec reset. The minimum length of each
reset is 60 ns, and the two can be asserted alone or together, in any order
and at any time. No port accepts a transfer while the logic behind it is in
reset. A codec reset withdraws any valid that the block has raised, which is
the one case in which a valid falls without a transfer.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - port
     - ``codec_rst_n`` low
     - after ``codec_rst_n`` rises
     - ``hresetn`` alone
   * - renderer
     - ``rnd_ready`` is low.
     - ``rnd_ready`` rises once the resent configuration has arrived
       (below). Beats are then handled as outside a frame until a beat with
       ``rnd_sof`` starts one.
     - ``rnd_ready`` falls at the fourth ``codec_clk`` edge after the fall
       (below). The encoder frame in progress waits for the resent
       configuration and then runs to its end. No frame starts until ENABLE
       is written 1 again, and beats are discarded meanwhile.
   * - panel
     - ``pnl_valid`` is low, and the decoder frame in progress is abandoned.
     - ``pnl_valid`` stays low until the first encoder frame starts. The
       first decoder frame starts with it, follows it under read after write
       and begins with ``pnl_sof``.
     - The decoder frame in progress runs to its end, and no frame starts
       until ENABLE is written 1 again.
   * - frame memory, write
     - ``fm_wr_valid`` is low. The frame being written is abandoned.
     - Writes resume with the next encoder frame.
     - As for the renderer.
   * - frame memory, read
     - ``fm_rd_valid`` is low. Returned words are dropped.
     - Words returned in the 18 ``codec_clk`` cycles after ``codec_rst_n``
       rises are dropped, and ``fm_rd_valid`` stays low at least that long.
       Reads resume with the next decoder frame.
     - As for the panel.
   * - AHB-Lite
     - Accesses are served. From just after the second rising edge of
       ``hclk`` that follows the fall (the third where the synchronizer's
       first stage resolves late), STATUS flags 0 to 2 and the counters
       read 0 and CONFIG_PENDING reads 1.
     - STATUS flags 0 to 2 and the counters read 0 until the first snapshot
       after the reset arrives.
     - While ``hresetn`` is low, ``hreadyout`` is high, ``hresp`` is OKAY,
       ``irq`` is low and no access is taken. An access whose address phase
       ends at the first rising edge of ``hclk`` after ``hresetn`` rises is
       served. Registers hold their reset values, and STATUS flags 0 to 2
       and the counters read 0 until the first snapshot arrives. The codec's
       counters are not cleared.

Once both domains are out of reset the register bank sends its whole
configuration again. CONFIG_PENDING is high from the reset until the codec
domain has received it. The codec uses the reset values meanwhile, and
``rnd_ready`` stays low until the configuration has arrived, so no beat is
taken in that window. No IRQ_STATUS bit is set by a reset or by the first
snapshot after one.

An ``hresetn`` alone reaches the codec at a ``codec_clk`` edge. Counting
the first rising edge of ``codec_clk`` after ``hresetn`` falls as edge 1,
the codec takes the reset configuration at edge 3:

* A sof beat that is at the head of the input buffer in the cycle that
  ends at edge 3 or earlier (with an empty buffer, a sof transferred at
  edge 2 or earlier) starts its frame with the configuration that the
  codec held. A sof that reaches the head later is discarded and counted
  in DROP_COUNT.
* ``rnd_ready`` is low from edge 4 until the resent configuration has
  arrived, so beats are still taken at edges 1 to 4.
* Frames in progress run to their end with the values they took at their
  start, and no new frame starts until ENABLE is written 1 again.

Each of these moves one edge later where the synchronizer's first stage
resolves late.

A peer that is reset on its own is seen by the block only through valid and
ready. A renderer that starts again in mid-frame is handled as a sof inside
a frame (Concurrent requests), and a panel that starts again waits for the
next ``pnl_sof``. The frame-memory controller must return every read that
it has taken, so it is reset only while ``codec_rst_n`` is low.
