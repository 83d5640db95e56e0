Proofs of three mutant survivors
================================

The sign-off's last mutant draw on the base RTL left four survivors. Three of
them are proved here to change no port, and the fourth (mutant 19, the
``sof_stage[2]`` register of collector lane 1) changes ``pnl_sof`` while
``pnl_valid`` is low and stays listed. The draw for the speed grade grade144
left survivor 9 in the configuration handshake, which no proof covers. A
unit bench now catches the readings of it that we tried (Survivor 9 of
grade144, at the end).

Each proof holds a small invariant on one copy of the smallest module that
contains the mutated logic, with the mutation applied, rather than a miter of
two copies of a large module. A two-copy miter of the unpacker was still
undecided after 15 minutes of abc pdr, and one of the decoder had not
rejected its control in that time. The invariant is
written as immediate assertions in a checker that is bound into the RTL
module, and the last assertion of each checker states the link to the
module's outputs directly, so that the tool checks the step from the
invariant to the port as well.

``make mutant-proofs`` runs ``tests/proofs/run.sh``. The script copies the RTL
into ``build/proofs/src`` without its concurrent assertions, which the
SystemVerilog reader of Yosys does not take, and makes each mutant and
control from that copy by replacing one exact piece of text. An edit that
does not find its text exactly once stops the run. Each job must end in the
status of its row below, and the script exits with 1 on any other result,
including a time-out (600 s) or an error.

In every proof the reset is asserted in the first cycle and is free after
that, so a reset in mid-traffic is covered.

Results
-------

.. code-block:: text

   ok   read_buffer_credit   mutant      PASS         5 s
   ok   read_buffer_credit   control     FAIL         4 s u_credit_check.credit_as_written fails in step 11, trace build/proofs/run/read_buffer_credit_control/engine_0/trace.vcd
   ok   unpacker_busy        mutant      PASS         1 s
   ok   unpacker_busy        control     FAIL         2 s u_busy_check.closed_idle fails in step 6, trace build/proofs/run/unpacker_busy_control/engine_0/trace.vcd
   ok   unpacker_first_sol   rtl         PASS         1 s
   ok   unpacker_first_sol   control     FAIL         3 s u_first_sol_check.first_waits fails in step 8, trace build/proofs/run/unpacker_first_sol_control/engine_0/trace.vcd
   ok   decoder_last_sol     mutant      PASS         1 s
   ok   decoder_last_sol     reset_high  PASS         1 s
   ok   decoder_last_sol     control     FAIL        18 s u_last_sol_check.last_sol_kept fails in step 7, trace build/proofs/run/decoder_last_sol_control/engine_0/trace.vcd

.. list-table::
   :header-rows: 1

   * - survivor
     - module
     - engine
     - proof
     - control
   * - 17
     - ``fbc_fm_read_buffer``
     - smtbmc z3, k-induction, 20 half-cycle steps
     - PASS, 5 s
     - FAIL in step 11
   * - 93
     - ``fbc_unpacker``
     - smtbmc z3, k-induction, depth 3 (control 12)
     - PASS, 1 s
     - FAIL in step 6
   * - 2
     - ``fbc_unpacker``
     - smtbmc z3, k-induction, depth 3 (control 12)
     - PASS, 1 s (unchanged RTL)
     - FAIL in step 8
   * - 2
     - ``fbc_decoder``
     - abc pdr
     - PASS, 1 s
     - FAIL in step 7

The unpacker busy proof first ran at the default depth of 20, which took 4 min
34 s in the base case although induction closed at step 1. Depth 3 gives the
same result in a second. The controls need the deeper base case to reach
their counterexample.

Mutant 17, read-buffer credit
-----------------------------

The mutant forces bit 1 of ``reserved`` to 0 in ``reserved != 3'(SLOTS)``,
the compare that drives ``credit``, with ``SLOTS`` = 5. The forced value
equals 5 for ``reserved`` = 5 and 7 only, so the mutant's ``credit`` differs
from the RTL's only at 7.

We prove on the mutant:

* ``reserved <= SLOTS``
* ``credit == (reserved != SLOTS)``, the RTL's own expression
* ``filled <= reserved`` and ``read_lane != 0`` only while ``filled != 0``,
  which make the first two inductive

The checker takes ``SLOTS`` from the module. The assumptions on the inputs
are:

.. list-table::
   :header-rows: 1

   * - assumption
     - where it comes from
   * - ``reserve`` only while ``credit``
     - ``fbc_fm_split``: ``reserve`` is the decoder's grant, the round-robin
       arbiter grants only requesters, and a decoder requests only while its
       ``credit`` is high (``eligible``).
   * - ``load`` only while ``reserved > filled``
     - Luquillo-FBC interface, Frame memory: the controller returns one word
       for each read that it has taken, in request order, and nothing else.
       The split pops one tag for each returned word and loads the decoder
       named in the tag, which was pushed with that decoder's grant. Words
       of reads made before a reset are dropped for 18 cycles after it
       (Luquillo-FBC interface, Resets), and they arrive within 16.

Because ``credit`` equals the RTL's expression in every reachable state, the
mutated buffer has the same outputs as the RTL's in every cycle for the same
inputs, so the split and the ports see no difference. The proof covers the
module, so it holds for every instance and not only for the buffer of
decoder 2 that the draw mutated.

The slot registers are clocked through the kit's clock-gating cell, so the
proof runs with ``multiclock on`` and a latch model of ``sg13g2_slgcp_1``.
A step is then half a clock cycle.

The control forces bit 2 of ``reserved`` to 0 in the same compare, so that
``credit`` never falls. It fails ``credit_as_written`` in step 11, at the
sixth rising edge, where five grants in a row have brought ``reserved`` to 5
and ``credit`` is still high. A sixth grant would then overwrite a slot that
holds an undelivered word.

Not covered: the load assumption rests on the frame-memory contract and on
the split's tag queue, which are not proved here.

Mutant 93, unpacker busy
------------------------

The mutant forces the term ``group_count != 7'd0`` of ``busy`` to 0. The
other terms of ``busy`` include ``record_open``, so the two expressions agree
wherever ``group_count != 0`` implies ``record_open``.

We prove on the mutant:

* ``groups_open``: ``group_count != 0`` only while ``record_open``
* ``closed_idle``: while no record is open, the state is ``READ_HEADER``,
  ``level`` is 0 and ``room`` is the full 900 nibbles, which makes
  ``groups_open`` inductive
* ``groups_busy``: ``group_count != 0`` only while the mutant's ``busy`` is
  high, which is the statement that the dropped term never decides ``busy``

No assumption is placed on the inputs. The words, their ``sol`` and ``sof``
flags, and ``residual_take`` are free, so the proof holds whatever the read
buffer and the decoder do. With ``busy`` equal to the RTL's in every cycle,
the decoder's ``busy`` and everything after it are unchanged.

The control, made from the mutant, never sets ``record_open``. It fails
``closed_idle`` in step 6, when the first word of a record has been taken
and ``level`` is 8 with the record closed. This control changes the ports,
because the unpacker then takes only words marked ``sol``, and a record
stalls at its second word.

Removing the ``record_open`` term as well was not used as the control.
``busy`` would still hold ``scanner_busy``, which stays high from the first
word of a record to its 116th, so a difference at the port would need a
whole record or more, and it may not exist at all.

Mutant 2, last_sol without reset
--------------------------------

``last_sol`` is read in one place, as ``pixel_sol || last_sol`` at
``in_left_outside`` of the R/B reconstruction loop. After a reset the
mutant's ``last_sol`` holds whatever it held before. The first valid pixel
after a reset must therefore carry ``sol``, which masks the stale value and
then loads ``last_sol``. Two proofs show this.

The first, on the unchanged unpacker, shows that the first residual that the
decoder takes after a reset carries ``sol``. A flag set by the reset and
cleared by the first take is held in the checker, and while it is set:

* ``first_sol``: a valid residual has ``sol``
* the group counter is at most 2, with the slicer holding group 0 and the
  group register at most group 1, and the ``group_sol`` of group 0 already
  set while its R/B field is read

The one assumption is that ``residual_take`` is high only with
``residual_valid``, because the decoder's ``start`` is
``residual_valid && credits != 0``.

The second, on the mutated decoder, cuts the unpacker and the line-buffer
RAMs out, so that their outputs are free, and assumes the first proof's
property for the unpacker's residuals. The checker holds a copy of
``last_sol`` as the RTL writes it (reset to 0, loaded with ``pixel_sol`` on
a valid pixel) and a flag that is set by the reset and cleared by the first
valid pixel. We prove:

* ``first_pixel_sol``: while the flag is set, a valid pixel has ``sol``
* ``left_outside_kept``: on every valid pixel, ``pixel_sol || last_sol``
  equals the same expression with the copy
* ``last_sol_kept``: once the flag is clear, ``last_sol`` equals the copy

In ``fbc_decoder_loop``, ``in_left_outside`` is sampled into
``pre_select_left`` and ``pre_substitute`` in every cycle, but those reach a
register that an output reads (``left_even``, ``left_odd``) only through
``mid_prediction`` in the cycles that follow a valid input. With
``left_outside_kept``, the loop therefore stores the same samples as in the
RTL, and the output FIFO and ``pix_data`` are unchanged.

A reset value of 1 for ``last_sol`` passes the same proof (task
``reset_high``), so it cannot serve as a control. The control loads 0 into
``last_sol`` in place of ``pixel_sol``. It fails ``last_sol_kept`` in step 7,
the cycle after the first pixel, which carried ``sol``. The next R/B pixel
(x = 1) then takes a left sample from the line before wherever the
predictor chooses the left neighbour, which changes ``pix_data``.

Not covered:

* The step through ``fbc_decoder_loop`` above is argued from the RTL and not
  proved.
* The decoder proof assumes the unpacker's property rather than reading the
  unpacker, so it holds for any unpacker with that property. The property
  itself is proved only on the unpacker's own RTL.
* The unpacker's first proof checks its invariant only up to the first take
  after each reset, which is all that the argument uses.

Mutant 19
---------

The panel beat's sof is the OR of the three lanes' sof at the head of their
buffers (``beat_sof``), and the output register loads it in every cycle,
also while no beat is ready. On a valid beat all three lanes carry the same
sof, so lane 1's adds nothing there. While ``pnl_valid`` is low, the heads
can hold stale entries, and six beats into a frame lane 1's stale entry is
the earlier sof pixel while lanes 0 and 2 do not show it. The mutant then
drives ``pnl_sof`` low where the design drives it high, in runs ``lines1``
(at 15,315,000 ps) and ``resets`` (at 150,649,000 ps), both with
``pnl_valid`` low. The interface leaves ``pnl_sof`` undefined while
``pnl_valid`` is low (interface, Panel output), so no test may require either
value, and the survivor stays. It is not a miss of a target: the draw's
bars of 85% and 70% are met (27 of 30 and 19 of 20 caught in run 6).

Survivor 9 of grade144
----------------------

The register bank of grade144 is final_eco1's. The sign-off's draw for the
grade reports:

.. code-block:: text

   survivor 9 (all): rtl/fbc_ahb_regs.sv:132: u_ahb_regs.config_request inverted in 'if (config_send) begin', in the logic of u_ahb_regs.config_request

The sign-off does not print the exact mutation, only its class (one bit of
an operator, condition, constant or register, inverted or stuck, or a lost
reset, in the RTL as Yosys reads it). We tried two readings on a copy of
grade144's RTL:

* (C) the condition inverted in the logic of ``config_request`` alone,
  ``config_request <= config_send ? config_request : !config_request``.
  The request toggles in every ``hclk`` cycle in which no send is due and
  holds on a send, while ``config_data`` still loads on the send.
* (D) a reset value of 1 for ``config_request``. After every reset the
  request differs from the codec side's acknowledge before anything is
  sent, so the codec side takes the reset word of ``config_data`` (ENABLE 0,
  2500 lines, base 0) and then the registers' values in a second transfer.

The plain reading, ``config_request`` held on a send, stops every transfer,
and the top-level testbench fails it in all 12 runs. Which of (C), (D) or
another mutation the draw made is not known.

Why the top-level testbench misses it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench sees the handshake only through CONFIG_PENDING and through
the frames. It polls STATUS until CONFIG_PENDING reads 0, but never checks
that the bit then stays low, and it does not count transfers.

* Under (C) the codec side takes the held word again at every toggle, which
  leaves its configuration as it was, and the new word arrives with the
  next send. CONFIG_PENDING is high in about half of the ``hclk`` cycles
  (424 of 800 in the new bench), written to or not, and the poll simply
  goes on until a read sees it low.
* Under (D) the extra transfer after an ``hresetn`` carries the values that
  the bank holds anyway. After a codec reset alone it raises ``cfg_valid``,
  which opens the renderer port, with ENABLE 0 for about ten codec cycles
  before the registers' values arrive. The specification (Clocks, resets
  and modes) keeps ``rnd_ready`` low until the codec holds the bank's
  configuration so that no sof is dropped in that window. The testbench
  offers a sof only after CONFIG_PENDING has fallen, and the beats that it
  offers through a codec reset carry none.

The older unit bench of the register bank (``fbc_ahb_regs_tb``) fails (C),
because it reads STATUS as 0x5 where (C) gives 0xD, and passes (D).

Unit bench of the handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fbc_config_handshake_tb`` in tests/unit/infra runs in ``make test`` of
every revision. It drives the register bank through both link reset
synchronizers, as the top level connects them, and watches the codec side's
outputs and three handshake wires by hierarchical reference
(``config_request``, ``config_data``, ``config_ack``). A copy of CTRL,
LINE_COUNT and FM_BASE in the bench follows the bus. A transfer is a toggle
of the request, and the codec side takes it when it toggles its
acknowledge. The bench checks:

* A transfer starts only for a configuration write or a reset not yet sent.
  It carries the registers' values at its start, and it starts only once
  the acknowledge of the transfer before has been seen at an ``hclk`` edge.
* The held word changes only as a transfer starts.
* The codec side takes each transfer once and nothing that was not sent,
  and its configuration changes only when it takes one.
* A write to CTRL, LINE_COUNT or FM_BASE causes exactly one transfer, also
  when it writes the value already held. A reset causes exactly one.
  Writes to the other registers cause none. Two or three writes close
  together cause one or two, because writes made while a transfer is under
  way are sent with exactly one more.
* CONFIG_PENDING reads low only while the codec side holds the registers'
  values, and stays low over 16 further reads with nothing written.
* After a codec reset alone, an ``hresetn`` alone and both together, each
  in one of the eight ``hclk`` cycles after a write, the configuration that
  raises ``cfg_valid`` is the registers' own. This check reads ports only.

The specification gives no bound on the time of a transfer, so the bench
requires only that CONFIG_PENDING falls within 50 reads (100 ``hclk``
cycles). The bench checks 135 transfers. It builds in about 8 s and
simulates in 0.02 s.

Mutations tried
~~~~~~~~~~~~~~~

Each mutation was applied to a copy of grade144's source
(``eco/make_source.sh`` with the three patches) by replacing one exact piece
of text, and the copy's ``tests/unit/infra/run.sh`` and ``tb/run.sh`` were
run. The new bench prints its first failure:

.. code-block:: text

   (C)  FAIL fbc_config_handshake_tb  BENCH FAIL 2229 errors, first: a transfer started with no write or reset to send
   (D)  FAIL fbc_config_handshake_tb  BENCH FAIL 33 errors, first: the codec side took 27100000, which was not sent

Under (C) the port-side checks fail too (``power-up: CONFIG_PENDING high
with nothing written``). Under (D) the port-only check fails in each codec
reset scene, for example ``CODEC_ALONE reset 0 cycles after a write: the
first configuration after the reset is 27100000, expected 62915b43``.

The other single-bit changes of ``config_request`` and ``config_send``
that we tried, and two of the codec side's end of the handshake, gave:

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 12 36

   * - mutant
     - change
     - top-level runs passed
     - fbc_ahb_regs_tb
     - fbc_config_handshake_tb, first failure
   * - C
     - condition inverted for ``config_request``
     - 12 of 12
     - FAIL
     - a transfer started with no write or reset to send
   * - D
     - ``config_request`` reset to 1
     - 12 of 12
     - pass
     - the codec side took 27100000, which was not sent
   * - E
     - ``config_request`` held on a send
     - 0 of 12
     - FAIL
     - power-up: cfg_valid never rose
   * - F
     - ``config_request`` without reset
     - 12 of 12
     - pass
     - first configuration after a codec reset is 27100000
   * - G
     - ``config_send`` with ``config_busy`` inverted
     - 0 of 12
     - FAIL
     - power-up: cfg_valid never rose
   * - H
     - ``config_send`` with ``config_due`` inverted
     - 0 of 12
     - FAIL
     - power-up: cfg_valid never rose
   * - I
     - ``config_send`` stuck at 1
     - 12 of 12
     - FAIL
     - a transfer started with no write or reset to send
   * - J
     - ``config_send`` stuck at 0
     - 0 of 12
     - FAIL
     - power-up: cfg_valid never rose
   * - K
     - ``config_send`` without the ``config_busy`` term
     - 12 of 12
     - pass
     - a transfer started before the acknowledge of the one before could
       cross
   * - L
     - ``config_send`` without the ``config_due`` term
     - 0 of 12
     - FAIL
     - a transfer started with no write or reset to send
   * - M
     - ``config_busy`` inverted
     - 0 of 12
     - FAIL
     - power-up: cfg_valid never rose
   * - N
     - ``config_due`` reset to 0
     - 8 of 12
     - FAIL
     - power-up: cfg_valid never rose
   * - O
     - ``config_due`` kept after a send
     - 0 of 12
     - FAIL
     - a transfer started with no write or reset to send
   * - P
     - ``config_data`` loaded when no send is made
     - 0 of 12
     - FAIL
     - a transfer carries 27100000 while the registers hold 67100000
   * - Q
     - ``config_data`` reset with ENABLE 1
     - 12 of 12
     - pass
     - pass
   * - R
     - ``config_ack`` of fbc_codec_link reset to 1
     - 12 of 12
     - pass
     - the codec side took 27100000, which was not sent
   * - S
     - ``config_take`` of fbc_codec_link inverted
     - 0 of 12
     - FAIL
     - the codec configuration changed to 27100000 with no transfer taken

Besides (C) and (D), the top-level testbench passes F, I, K and R in all
12 runs, and the older unit bench passes F, K and R, so a later draw that
picks one of them will report another survivor. The new bench fails each
of them. Q cannot be seen at all, because ``config_data`` is loaded on
the send before the request first toggles, so its reset value is never
taken. R and S change ``fbc_codec_link``, outside the line of the draw, but
act on the same handshake.

On the unchanged RTL, ``tests/unit/infra/run.sh`` passes with the new bench
for base, final, final_eco1 and grade144 (``PASS fbc_config_handshake_tb``,
``FIGURE config_transfers_checked 135`` in each), and the three patches
still apply for final, final_eco1 and grade144.

Survivor 9 stays a survivor of the sign-off's draw, because the sign-off
counts only the top-level testbench against its mutants. The top-level
testbench is locked at a release and was not changed. Not covered: the
bench catches the two readings tried, and we do not know that the draw's
mutation is one of them.
