Run 7: the final revision in the base outline
=============================================

The final revision's RTL is the base's with eco/final_revision.patch
applied (``make REVISION=final``): the fourth prediction candidate in every
predictor, with its select term and the x <= 358 rule. Synthesis gives
69,652 cells and 2,475,315 um2 against the base's 67,149 and 2,448,181, with
the same 17,118 registers; the engines grow by 4.8 to 7.5%. The floorplan
takes the die, the core and all 532 pins from run 6's routed DEF, and plans
the bands and regions again from the final netlist by the same rules, with
the same SRAM arrangement, grid and clock structure. Utilization is 52.86%
by the netlist.

Flow
----

=====================  ==============  ==============  ==============  ===========
stage                  setup, slow     hold, slow      hold, fast      other
=====================  ==============  ==============  ==============  ===========
clock tree (placed)    +0.499 ns       +0.140 ns       +0.100 ns       3,176 tree cells
global route           +0.466 ns       +0.199 ns       +0.100 ns       no overflow
detailed route, func   +0.361 ns       +0.081 ns       +0.050 ns       0 markers
detailed route, shift  +4.384 ns       +0.081 ns       +0.050 ns
ECO                    +0.361 ns       +0.081 ns       at least 0.05   hold below margin
=====================  ==============  ==============  ==============  ===========

Before the whole run, the sign-off's frozen, slack and placement checks
passed on the routed layout (pins, pin order and outline equal to run 6's;
setup +0.275 ns and hold +0.095 ns worst over both modes and corners).

Placed density by region (floorplan check):

=============  ==========  ==========  =======
region         cells um2   boxes um2   density
=============  ==========  ==========  =======
distributor        30,810      50,535    61.0%
enc0              126,188     208,447    60.5%
enc1              126,083     208,132    60.6%
enc2              125,538     208,001    60.4%
dec0              175,736     283,469    62.0%
dec1              175,687     284,641    61.7%
dec2              175,255     284,501    61.6%
collector          65,124     104,655    62.2%
merge             329,421     464,814    70.9%
split             199,608     283,969    70.3%
south              62,457     130,223    48.0%
=============  ==========  ==========  =======

Sign-off
--------

Run 7a is ``make signoff REVISION=final SIGNOFF_ARGS=--record`` in the
clean clone of commit d90d3fd, beside run 6. It passed every check but one
of the faults:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 438 s
   PASS  drc          3 of 3 items passed, 4628 s
   FAIL  faults       12 of 13 items passed, 1425 s
           fail scan_enable_tree_slow: the command exited with 0 and did not print 'MISS scan_en tree misses the shift cycle'
   SIGNOFF FAIL luquillo_fbc-final (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record

The planted fault scaled the resistance of the first net behind the
``scan_en`` port buffer. In the base that net has six resistors and the tree
grew past the cycle; in the final revision the buffer sits beside the pin
with one short resistor, and the tree reached only 10.5 ns. The fault now
gives ``scan_en`` a 35 ns input delay in the shift constraints, which the
check catches in both revisions (-3.4 and -4.9 ns), commit 011b269. The
design and the check are unchanged.

=====================  ==============  ==============  ==============
run 7a sign-off        slow            typical         fast
=====================  ==============  ==============  ==============
setup, func            +0.275 ns       +1.161 ns       +1.596 ns
hold, func             +0.240 ns       +0.171 ns       +0.095 ns
setup, shift           +4.198 ns       +6.402 ns       +7.598 ns
hold, shift            +0.240 ns       +0.171 ns       +0.095 ns
=====================  ==============  ==============  ==============

* frozen: pins, pin order and outline equal to run 6's routed DEF.
* IR drop 0.139% (1.67 mV) at 114.9 mW; DRC with the extra rules and LVS
  clean; coverage 99.1% of lines and 98.5% of branches; mutants 90% and
  95%; line_cycles 365.
* Own checks on the sign-off's parasitics: insertion delay 2.269 ns on
  codec_clk and 0.676 ns on hclk, port registers within 0.221 ns of their
  mean, utilization 52.86% by the netlist, scan_en tree 9.35 ns (slack
  +19.58 ns), test_mode tree 5.62 ns (+23.66 ns), no TopMetal2, the
  hand-off set equal to the base's in outline and pins, every model arc
  within 2.4 ps of flat timing.

Run 7b is ``make signoff REVISION=final SIGNOFF_ARGS=--release`` on the
same layout at commit 011b269, with the stronger fault (runs/run8_release.rst):
SIGNOFF PASS with 32 checks passed, the faults and the record among them.
The figures equal run 7a's.
