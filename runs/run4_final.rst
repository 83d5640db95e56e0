Run 4: the base layout in its fixed outline
===========================================

The RTL with the decoder FIFO's write pointer decoded per entry (66,185
cells, 16,722 registers) was built by ``make signoff`` in the project's own
build folder. No stage reran between the layout and the sign-off run.

=====================  ==============  ==============  ==============  =========
stage                  setup, slow     hold, slow      hold, fast      other
=====================  ==============  ==============  ==============  =========
clock tree (placed)    +0.504 ns       +0.153 ns       +0.100 ns       3,017 tree cells
global route           +0.385 ns       +0.214 ns       +0.100 ns       no overflow
detailed route         +0.617 ns       +0.151 ns       +0.072 ns       0 markers
ECO                    not needed      not needed      not needed
sign-off, func         +0.435 ns       +0.192 ns       +0.074 ns
sign-off, shift        +1.673 ns       +0.192 ns       +0.074 ns
=====================  ==============  ==============  ==============  =========

The flow's rows come from its own extraction, the sign-off rows from the
sign-off's maximum RC at the slow corner and minimum RC at the fast one.
Global routing left 57 tracks over the reduced capacity on 55 gcell edges,
all with free tracks. The cell area is 1,654,221 um2 without fill, 55.7% of
the core outside the SRAMs.

Clock tree
----------

The sign-off's latencies at the 16,524 codec_clk registers have a mean of
1.87 ns and a maximum of 2.12 ns. By the flow's estimate after the tree, the
SRAM clocks lead their engines by 0.44 to 0.54 ns. Our own check, on the
sign-off's slow parasitics:

.. code-block:: text

   insertion delay codec_clk 2.230 ns at u_ahb_regs.u_codec_link.status_data[2]$_DFFE_PN0P_/CLK
   insertion delay hclk      0.734 ns at u_ahb_regs.config_data[0]$_DFFE_PN0P_/CLK
   port registers codec_clk mean 1.961 ns, worst +0.254 ns at u_codec_link_reset_sync.second_stage$_DFF_PN0_/CLK
   utilization 50.95% by the netlist, 55.73% as placed without fill
   TopMetal2 (layer 134): 0 shapes, 0 wider than 5 um, 0 TM2.bR spacing markers

Sign-off
--------

The whole run passed every check that it reached, structure, gate
simulation, equivalence, the RTL comparison, power, clocks and LVS among
them, and failed IR drop:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 504 s
           error drop/VDD: power.sources: ['TopMetal1', 61.48, 1450.0] lies on no wire of VDD
           error drop/VSS: power.sources: ['TopMetal1', 2896.48, 100.0] lies on no wire of VSS

The sources had been written for the outline of run 0, which was 32 um
wider and 15 um taller. Written again for this outline, the same layout
passed with a separate run of the power and IR checks:

.. code-block:: text

   PASS  power        4 of 4 items passed, 184 s
   PASS  ir           2 of 2 items passed, 464 s
   figures: power_mw=111.28 (ir_drop_pct 0.154, ir_drop_mv 1.85)

Our whole run stopped after LVS, with no verdict, while the kit's DRC was
running: a second whole run on the same layout had been started on the
machine a minute before, with the sources written again and ``--record``.
That run gave the verdict and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 405 s
   PASS  ir           2 of 2 items passed, 730 s
   PASS  lvs          10 of 10 items passed, 819 s
   PASS  drc          3 of 3 items passed, 4146 s
   figures: ... setup_slack_ns=0.43513 hold_slack_ns=0.073747 ...
   SIGNOFF PASS luquillo_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its clock figures: mean latency 1.868 ns, port skew 0.255 ns, clock-pin slew
56 ps. Two whole runs must not share the machine: the later one ended the
earlier.
