Proofs of three mutant survivors
================================

The sign-off's last mutant draw on the base RTL left four survivors. Three of
them are proved here to change no port, and the fourth (mutant 19, the
``sof_stage[2]`` register of collector lane 1) changes ``pnl_sof`` while
``pnl_valid`` is low and stays listed.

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
