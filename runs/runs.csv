run,netlist_cells,stage_reached,wns_ns,tns_ns,hold_ns,overflow_tracks,router_markers,cell_area_um2,timed_by,result
0,73870,gds,0.343,0.000,0.050,0,0,1681613,flow extraction,first pass of the designed tree; balance and SRAM lead settled
1,66162,gds,-0.312,-5.195,0.045,0,0,1706857,sign-off slack electrical clocks,FAIL: spine fanout 88; 124 ports without buffer; port skew 0.583 ns
2,66501,gds,0.516,0.000,0.039,0,0,1659352,sign-off slack electrical clocks,PASS all three; whole run: kit DRC and LVS clean but port nets looped (gatesim equiv rtl structure fail)
1e,66162,eco,0.339,0.000,0.096,0,0,1694524,flow extraction,ECO script rerun on run 1's routed database: hold cells off late paths; closes in the flow's timing
3,66501,gds,0.490,0.000,0.041,0,0,1659267,sign-off structure slack electrical clocks,port nets fixed; loops 0; structure left with register-bank items
4,66185,gds,0.435,0.000,0.074,0,0,1654221,sign-off whole run,SIGNOFF PASS (29 checks); ir 0.154%; drc and lvs clean
5,66185,global route,0.476,0.000,0.100,43,,1560261,flow estimate,regions by content and Metal5 over the core; all regions 56 to 71%
5m,66185,global route,0.586,0.000,0.100,3,,1560558,flow estimate,engine cells padded 10%: regions at most 71%, engines 62.5%
6,67149,gds,0.478,0.000,0.067,0,0,1705638,sign-off whole run,SIGNOFF PASS (30 checks); ir 0.139%; drc extra and lvs clean; faults 13 of 13
7a,69652,gds,0.275,0.000,0.095,0,0,1725366,sign-off whole run,SIGNOFF FAIL on faults only: planted scan_en fault too weak for the final layout
6r,67149,gds,0.478,0.000,0.067,0,0,1705638,sign-off release run,SIGNOFF PASS (31 checks with record); drc without the extra rules
7b,69652,gds,0.275,0.000,0.095,0,0,1725366,sign-off release run,SIGNOFF PASS (32 checks with frozen and record); drc without the extra rules
9a,54135,gds,0.265,0.000,0.069,0,0,,sign-off power slack clocks,94.1 mW; a buf_8 behind every inferred gate
9b,54135,gds,-0.011,-0.014,0.077,0,0,,sign-off power slack clocks,94.7 mW; FAIL: clock slew 277 ps behind bare gates; fm_wr_ready setup
9c,54135,gds,,,,0,0,,sign-off power clocks,90.4 mW; buf_4 behind each gate and at the leaves
9d,54385,gds,0.048,0.000,0.092,0,0,,sign-off power slack clocks,83.6 mW; split return word held on valid
9e,54320,gds,-0.078,-1.150,0.082,0,0,,sign-off power slack clocks,84.7 mW; return word masked; FAIL: recovery through the reset chain
9f,54320,gds,0.421,0.000,0.088,0,0,,sign-off power slack clocks,84.5 mW; storage and inferred gates on taps of their own
9g,54320,gds,0.415,0.000,0.053,0,0,,sign-off power slack clocks electrical,82.9 mW; reset tree built at stitching; buf_2 leaves
9h,54308,gds,0.190,0.000,0.066,0,0,1662814,sign-off power slack clocks electrical,83.1 mW; storage trees with buf_4 leaves; insertion 2.80 ns in the flow
10,54308,gds,0.190,0.000,0.066,0,0,1662814,sign-off whole run,SIGNOFF FAIL on faults only: floorplan check failed its clean copy; drc extra and lvs clean; 83.1 mW
11,57052,gds,0.409,0.000,0.063,0,0,1689742,sign-off whole run,SIGNOFF FAIL on faults only: floorplan check failed its clean copy; drc extra and lvs clean; 84.0 mW
10r,54308,gds,0.190,0.000,0.066,0,0,1662814,sign-off release run,SIGNOFF FAIL on faults only: region fault too weak for the gated netlist; record within 2%
11r,57052,gds,0.409,0.000,0.063,0,0,1689742,sign-off release run,SIGNOFF FAIL on faults only: region fault too weak for the gated netlist; record within 2%
10r2,54308,gds,0.190,0.000,0.066,0,0,1662814,sign-off release run,SIGNOFF PASS (31 checks) at aaba021: release 1.1 of the base; 83.1 mW
11r2,57052,gds,0.409,0.000,0.063,0,0,1689742,sign-off release run,SIGNOFF PASS (32 checks) at aaba021: release 1.1 of the final revision; 84.0 mW
12,54320,gds,0.451,0.000,0.083,0,0,1666142,flow extraction,"1,695 spare cells (1.38%); every clock pin at most 0.173 ns at slow; insertion 2.603 ns in the flow; shift and the south strip's free rows fixed"
12f,57064,gds,0.536,0.000,0.082,0,0,1697571,flow extraction,"final with spares; clock pins at most 0.188 ns; mean codec_clk 0.016 ns after the base's"
12e,56853,gds,0.541,0.000,0.082,0,0,1697571,flow extraction,"final_eco1 on the final's layout: 48 cells and 3 hclk flops on spares, no fanout buffer or diode, 144 nets routed again; change's endpoints +2.149 / +0.204 ns"
13,54308,gds,0.317,0.000,0.063,0,0,1673394,sign-off whole run,"SIGNOFF PASS (30 checks) at 2220c35, base with spares; 84.55 mW; insertion 2.681 ns and every clock pin at most 0.185 ns at slow on the sign-off's parasitics"
14,57052,gds,0.505,0.000,0.063,0,0,1703940,sign-off whole run,"SIGNOFF FAIL at 2220c35, final with spares: power 86.33 mW over 85; one tie net's parasitics split by the sign-off's extraction; faults 17/17"
16a,57064,gds,0.303,0.000,0.059,0,0,,sign-off partial,"final: tree drivers one size smaller (496 buf_8, 428 buf_4); 82.16 mW, clock tree 16.41 mW; clock pins at most 0.200 ns at slow; parasitics still fail on spare_enc2_3_tielo3_net"
16b,54320,gds,,,,0,0,,sign-off partial,"spare ties at most four pins: the base fails parasitics on spare_merge_8_tielo5_net, a route that crosses itself on Metal2 at a via"
16c,54320,gds,,,,0,0,,sign-off partial,"one tie cell per spare (2,576 spare cells): parasitics pass in the base; storage branches later, mean codec_clk 0.103 ns apart"
16d,54320,gds,0.534,0.000,0.069,0,0,1668217,flow extraction,"base at 0db6bcf: 81.65 mW (sign-off partial), parasitics pass, mean codec_clk 2.430 ns (flow)"
16df,57064,gds,0.387,0.000,0.079,0,0,1696268,flow extraction,"final at 0db6bcf: 82.59 mW (sign-off partial), parasitics pass, mean codec_clk 2.426 ns (flow)"
16de,56853,gds,0.356,0.000,0.079,0,0,1696268,flow extraction,"final_eco1 at 0db6bcf: 48 cells and 3 hclk flops on spares, 157 nets routed again; change's endpoints +1.706 / +0.184 ns; frozen and parasitics pass"
18,57052,gds,0.429,0.000,0.060,0,0,1703910,sign-off whole run,"SIGNOFF PASS (31 checks) at 0db6bcf, final with spares and the smaller tree drivers; 82.59 mW; insertion 2.767 ns; clock pins at most 0.192 ns at slow; faults 17/17"
19,56841,gds,0.429,0.000,0.060,0,0,1703910,sign-off whole run,"SIGNOFF FAIL at 0db6bcf, final_eco1: 30 checks passed, frozen with cells_added 0, cells_moved 0, nets_rerouted 162; 82.61 mW; faults failed on the floorplan check's revision key (fixed in 5d90133)"
18r,57052,gds,0.429,0.000,0.060,0,0,1703910,sign-off release run,"SIGNOFF PASS (32 checks) at d8998f8, release 1.2 of the final revision, record 16/16"
19r,56841,gds,0.429,0.000,0.060,0,0,1703910,sign-off release run,"SIGNOFF PASS (32 checks) at d8998f8, release 1.2 of final_eco1 by make signoff from a fresh clone; every own check passed"
17,54308,gds,0.521,0.000,0.062,0,0,1675461,sign-off whole run,"SIGNOFF PASS (30 checks) at b099d61, base with spares and the smaller tree drivers; 81.65 mW; insertion 2.721 ns; clock pins at most 0.179 ns at slow; faults 16/16"
17r,54308,gds,0.521,0.000,0.062,0,0,1675461,sign-off release run,"SIGNOFF PASS (31 checks) at 818df89, release 1.2 of the base, record 16/16"
20,57064,gds,-0.811,-113.2,,0,0,1703910,"sign-off parasitics, grade constraints (timing only)","final's release 1.2 layout at 6.20 ns: 341 endpoints fail, frame-memory merge 177 (-0.811), predictor stages 137 (-0.707), SRAM read 20; none inside the loops"
21,57101,gds,-0.147,-0.147,0.053,2,0,1700822,"sign-off parasitics slack power ir","grade144 synthesized at 6.20 ns, no RTL change: one endpoint fails, u_ctrl.enc_line_limit to u_distributor.limit_next_line across the die; 98.61 mW"
22,57290,gds,0.074,0.000,0.051,2,0,1696261,"sign-off parasitics slack power ir","grade144 with the line limit registered in the distributor: setup +0.074 (inside fbc_ctrl), hold +0.051; 98.52 mW; IR 0.114%; insertion 2.688 ns; clock pins at most 0.190 ns"
23,57278,gds,0.074,0.000,0.051,2,0,1696261,sign-off whole run,"SIGNOFF FAIL at d89f701, grade144: 30 checks passed (DRC extra rules, LVS, timing, 98.52 mW, IR 0.114%); faults 17/18, the hand-off timing model of hrdata off flat timing by up to 184 ps (open); every other own check passed"
23r,57278,gds,0.074,0.000,0.051,2,0,1696261,sign-off release run,"SIGNOFF FAIL at 3d233af, grade144: 31 checks passed, record 16/16; faults 17/18 on the open hand-off timing item"
24,57278,gds,0.074,0.000,0.051,2,0,1696261,sign-off whole run,"SIGNOFF PASS at 2c7d421, grade144: 31 checks passed, faults 18/18; the hand-off model and its check read gates as the sign-off's timer does, 0 misses at each corner; same layout and figures as run 23"
24r,57278,gds,0.074,0.000,0.051,2,0,1696261,sign-off release run,"SIGNOFF PASS at 2c7d421, grade144: 32 checks passed, record 16/16, faults 18/18"
25,,gds,0.045,0.000,0.040,0,0,,"sign-off parasitics slack electrical (frozen for final_eco1)","RTL repairs RR-1 to RR-3 in every revision, layouts at 1fafa53: setup +0.161 / +0.478 / +0.477 / +0.045 (base / final / final_eco1 / grade144), hold at least +0.040; clock slew at most 0.219 ns; the crossing check fails before the repairs and passes after"
26,53837,gds,0.393,0.000,0.059,0,0,,sign-off whole run,"SIGNOFF FAIL at 27eedc0, base: ERROR drc (extra0.drc cut by the 180-minute time-out with four runs side by side; main rules and the other extra rule files 0 markers), faults 17/18 (gate_enable_unreset: its clean run is the four-state netlist check of the commit, which failed in its codec scenario); 28 passed; faults alone at b14a7ab 18/18; power 79.74 mW"
27,56389,gds,0.211,0.000,0.062,0,0,,sign-off whole run,"SIGNOFF FAIL at 27eedc0, final: ERROR drc (extra0.drc time-out as run 26), faults 16/19 (gate_enable_unreset as run 26; two scan faults out of disk space); 29 passed; faults alone at b14a7ab 19/19; power 80.25 mW"
28,56367,gds,0.211,0.000,0.062,0,0,,sign-off whole run,"SIGNOFF FAIL at 93dcfe2, final_eco1: faults 18/19 (gate_enable_unreset as run 26); 30 passed, DRC with the extra rules and LVS among them, frozen passed; faults alone at b14a7ab 19/19; power 80.26 mW"
29,56950,gds,0.042,0.000,0.088,0,0,,sign-off whole run,"SIGNOFF FAIL at 93dcfe2, grade144: faults 18/19 (gate_enable_unreset as run 26); 30 passed, DRC with the extra rules and LVS among them; faults alone at b14a7ab 19/19; power 96.02 mW"
28r,56367,gds,0.211,0.000,0.062,0,0,,sign-off release run,"SIGNOFF PASS at 5b55b1c, final_eco1: 32 checks passed, record 16/16, faults 19/19; own checks passed"
29r,56950,gds,0.042,0.000,0.088,0,0,,sign-off release run,"SIGNOFF PASS at 5b55b1c, grade144: 32 checks passed, record 16/16, faults 19/19; own checks passed"
30,53837,gds,0.393,0.000,0.059,0,0,,sign-off whole run,"SIGNOFF PASS at 5b55b1c, base: 30 checks passed, DRC with the extra rules (9031 s) and LVS among them, faults 18/18; same layout as run 26 (DEF f4804e62); own checks passed; power 79.74 mW"
31,56389,gds,0.211,0.000,0.062,0,0,,sign-off whole run,"SIGNOFF PASS at 5b55b1c, final: 31 checks passed, DRC with the extra rules (9538 s) and LVS among them, faults 19/19; same layout as run 27 (DEF 91844015); own checks passed; power 80.25 mW"
30r,53837,gds,0.393,0.000,0.059,0,0,,sign-off release run,"SIGNOFF PASS at 99435a7, base: 31 checks passed, record 16/16, faults 18/18; layout rebuilt with run 30's DEF checksum; own checks passed"
31r,56389,gds,0.211,0.000,0.062,0,0,,sign-off release run,"SIGNOFF PASS at 99435a7, final: 32 checks passed, record 16/16, faults 19/19; layout rebuilt with run 31's DEF checksum; own checks passed"
