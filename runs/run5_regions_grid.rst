Run 5: regions by content and Metal5 over the core
==================================================

Run 4's layout passed sign-off, but its placement regions followed the SRAM
columns rather than their content. Encoder 0's region also held the
distributor and decoder 2's the collector, which put them at 90.1% and
95.4% while the centre engines sat at 57 to 59%. Its Metal5 straps stopped
at the SRAM edges, and the channels beside the SRAM rows were kept free of
cells.

Run 5 places run 4's netlist (66,185 cells, the frozen base) in the new
floorplan, to global route. Run 5m is the same with every engine cell
widened by whole sites to 10% more area (``ENGINE_PADDING=0.10``), the
margin run asked for by DR-9. Both were made with the flow's stages by hand
into scratch folders, from ``flow/floorplan.tcl`` to
``flow/global_route.tcl``.

Changes
-------

* Every unit has a region, and the regions of a band are sized from their
  cell areas so that all are equally dense. The distributor sits at the
  west end of the encoder band and the collector at the east end of the
  decoder band. Each band also takes the channels between the SRAM columns
  on its side of the middle SRAM rows (222,810 um2 a band).
* Metal5 straps run east to west over the whole core, each over a rail of
  its own net, ten rows apart for each net (specification, Power grid).
* The first try kept the south strip at 70%. Global routing then came out
  369 tracks short on Metal3, all at the ends of the AHB-Lite and scan pin
  rows under the centre SRAM column. Taking the Metal5 straps out of the
  south strip only brought that to 263, so the strip was sized at 50%
  (52.92 um, three more rows) instead, which cleared it.

Results
-------

Region density after placement (floorplan check):

=============  =========  =========  =========
region         run 4      run 5      run 5m
=============  =========  =========  =========
distributor    in enc0    56.4%      56.4%
enc0           90.1%      56.5%      62.0%
enc1           59.4%      56.5%      62.2%
enc2           72.2%      56.5%      62.1%
dec0           69.5%      57.2%      62.5%
dec1           57.3%      56.9%      62.5%
dec2           95.4%      56.9%      62.4%
collector      in dec2    56.8%      56.9%
merge          70.8%      71.0%      70.9%
split          70.2%      70.3%      70.2%
south          61.6%      46.3%      46.1%
=============  =========  =========  =========

=====================  ==========  ==========  ==========
global route           run 4       run 5       run 5m
=====================  ==========  ==========  ==========
setup, slow            +0.385 ns   +0.476 ns   +0.586 ns
hold, slow             +0.214 ns   +0.220 ns   +0.151 ns
hold, fast             +0.100 ns   +0.100 ns   +0.100 ns
congestion (tracks)    25          43          3
=====================  ==========  ==========  ==========

Every region stays below the 75% limit of the floorplan check, with room
for the tree and repairs (9.4% more area in run 4) and for the final
revision's engines. Run 5m's tightest area is 87% of what detailed routing
can fill, against 93% in run 5. Placement with ideal clocks reads the SRAM
read paths of encoders 0 and 1 at -0.26 and -0.18 ns, since encoder 0's
region now starts east of the distributor. The SRAM clock lead of the tree
takes them to the figures above.

Neither run was routed in detail or signed off. The rebuilt base (run 6)
is.
