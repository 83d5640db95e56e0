Run 6: the base rebuilt with its open items fixed
=================================================

The base revision was rebuilt from a clean checkout with ``make signoff``
after the closure changes: five read slots per decoder (DR-1, 67,149 cells
and 17,118 registers at synthesis against 66,185 and 16,722), regions sized
by content (run 5), Metal5 straps over the whole core, IR sources from
their generator, fault entries for the own checks, and the hand-off set.
The layout flow took about two minutes on eight threads; the same commit
gave the same routed DEF in the working tree and in the clean clone.

Three problems were found and fixed on the way, each at placement or after
routing, before the whole run.

* Shift mode missed its 10 ns reset bound by 0.42 ns. The codec reset
  zigzagged through 50 buffers between the south strip's free row at
  y = 37.8 um and the decoder band's at y = 238.1 um, because the buffers
  that repairs add belonged to no region and could only be legalized into
  the few free rows. Each added cell now joins the region in which the
  repair put it. Shift setup at the slow corner went from -0.424 to
  +3.039 ns.
* The sign-off read hold at the fast corner as -0.007 ns at
  ``fm_rd_data[10]`` into the split's return register, where the flow read
  +0.032 ns. The ECO now repairs hold below its 0.05 ns margin, and the
  sign-off's slack check then read +0.093 ns.
* Scan chain 6 ended on the panel output register of ``pnl_data[2]``, so
  ``scan_out[6]`` loaded that port, and the timing model's clock-to-output
  at both ports was 0.55 to 0.77 ns above flat timing. No chain ends on a
  port register now.

Flow
----

=====================  ==============  ==============  ==============  ===========
stage                  setup, slow     hold, slow      hold, fast      other
=====================  ==============  ==============  ==============  ===========
clock tree (placed)    +0.341 ns       +0.199 ns       +0.100 ns       3,242 tree cells
global route           +0.618 ns       +0.195 ns       +0.100 ns       no overflow
detailed route, func   +0.558 ns       +0.158 ns       +0.075 ns       0 markers
detailed route, shift  +2.204 ns       +0.158 ns       +0.075 ns
ECO                    not needed      not needed      not needed
=====================  ==============  ==============  ==============  ===========

The flow's figures come from its own extraction. The cell area after the
tree is 1,693,499 um2.

Placed density by region (floorplan check):

=============  ==========  ==========  =======
region         cells um2   boxes um2   density
=============  ==========  ==========  =======
distributor    30,917      51,181      60.4%
enc0           120,962     204,709     59.1%
enc1           121,362     204,248     59.4%
enc2           121,006     204,125     59.3%
dec0           171,227     285,806     59.9%
dec1           171,552     286,303     59.9%
dec2           171,695     287,282     59.8%
collector      65,730      108,726     60.5%
merge          329,925     464,744     71.0%
split          200,602     284,039     70.6%
south          62,466      130,223     48.0%
=============  ==========  ==========  =======

The figures include the buffers of placement that joined each region. The
split's region grew with its fifth slots, and the north strip with it
(294.84 um, against 275.94 um in run 4).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit d90d3fd
(the sign-off command 1.6d, the whole configuration, 94 minutes with the
final revision's run beside it):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5233 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       13 of 13 items passed, 1374 s
   SIGNOFF PASS luquillo_fbc-base: 30 passed; not applicable: frozen, rebuilt, levels, record

=====================  ==============  ==============  ==============
sign-off               slow            typical         fast
=====================  ==============  ==============  ==============
setup, func            +0.478 ns       +1.227 ns       +1.640 ns
hold, func             +0.193 ns       +0.166 ns       +0.067 ns
setup, shift           +2.012 ns       +5.163 ns       +6.914 ns
hold, shift            +0.193 ns       +0.166 ns       +0.067 ns
=====================  ==============  ==============  ==============

* IR drop 0.139% (1.66 mV) at 114.4 mW on the workload, with the
  regenerated sources. Run 4 gave 0.154% with Metal5 only over the SRAMs.
* DRC with the extra rules and LVS clean, 0 router violations.
* Coverage 99.1% of lines and 98.4% of branches; mutants 90% of the draw
  and 95% of the control draw (survivors in runs/mutant_proofs.rst).
* line_cycles 363 on the workload (360 to 363 over the runs).
* Faults: all 13 entries turned their check from pass to fail.

The project's own checks, on the sign-off's slow-corner parasitics:

.. code-block:: text

   insertion delay codec_clk 2.431 ns at u_fm_merge.g_queue[0].u_queue.g_entry[6].g_lane[0].word[8]$_DFF_P_/CLK
   insertion delay hclk      0.687 ns at u_ahb_regs.line_count[7]$_DFFE_PN1P_/CLK
   port registers codec_clk mean 2.214 ns, worst +0.103 ns at u_fm_merge.u_stage.out_data[56]$_DFFE_PN0P_/CLK
   utilization 51.94% by the netlist, 57.46% as placed without fill
   scan_en     17247 endpoints, tree delay 7.966 ns ..., slack +21.126 ns against the shift cycle
   test_mode    5429 endpoints, tree delay 6.316 ns ..., slack +22.916 ns against the shift cycle
   TopMetal2 (layer 134): 0 shapes, 0 wider than 5 um, 0 TM2.bR spacing markers

The scan shift passed all eight chains (2,416 to 2,419 flops in the codec
chains, 198 in the hclk chain, 0 of 200 bits wrong each), the four-state
reset check passed its three runs, and the hand-off checks passed: the
abstract equals the routed DEF (534 pins, 608 shapes), and at every corner
the 1,982 model arcs lie within 2.4 ps of flat timing.

==================  ===========  ===========
figure              run 4        run 6
==================  ===========  ===========
synthesis cells     66,185       67,149
setup, func, slow   +0.435 ns    +0.478 ns
hold, fast          +0.074 ns    +0.067 ns
insertion delay     2.23 ns      2.43 ns
port-register skew  0.254 ns     0.103 ns
IR drop             0.154%       0.139%
worst region        95.4%        71.0% (merge); engines 59 to 61%
==================  ===========  ===========

The insertion delay grew by 0.2 ns with the split's fifth slots and the
merge's longer trunk to the north strip, still 0.57 ns inside the limit.
