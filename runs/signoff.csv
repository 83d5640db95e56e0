name,figure,value
luquillo_fbc-base,bench_line_cycles,363
luquillo_fbc-base,cell_area_um2,1.67546e+06
luquillo_fbc-base,core_area_um2,4.12373e+06
luquillo_fbc-base,die_area_um2,4.21826e+06
luquillo_fbc-base,excepted_endpoints,11764
luquillo_fbc-base,exceptions,20
luquillo_fbc-base,hold_slack_ns,0.062227
luquillo_fbc-base,max_delays_ns,53.88
luquillo_fbc-base,period_ns,7.44
luquillo_fbc-base,power_mw,81.6527
luquillo_fbc-base,setup_slack_ns,0.521297
luquillo_fbc-base,synth_cells,54308
luquillo_fbc-base,timed_endpoints,83619
luquillo_fbc-base,wire_length_um,4.85079e+06
luquillo_fbc-final,bench_line_cycles,365
luquillo_fbc-final,cell_area_um2,1.70391e+06
luquillo_fbc-final,core_area_um2,4.12373e+06
luquillo_fbc-final,die_area_um2,4.21826e+06
luquillo_fbc-final,excepted_endpoints,11764
luquillo_fbc-final,exceptions,20
luquillo_fbc-final,hold_slack_ns,0.060322
luquillo_fbc-final,max_delays_ns,53.88
luquillo_fbc-final,period_ns,7.44
luquillo_fbc-final,power_mw,82.594
luquillo_fbc-final,setup_slack_ns,0.429354
luquillo_fbc-final,synth_cells,57052
luquillo_fbc-final,timed_endpoints,83619
luquillo_fbc-final,wire_length_um,4.79897e+06
luquillo_fbc-final_eco1,bench_line_cycles,365
luquillo_fbc-final_eco1,cell_area_um2,1.70391e+06
luquillo_fbc-final_eco1,core_area_um2,4.12373e+06
luquillo_fbc-final_eco1,die_area_um2,4.21826e+06
luquillo_fbc-final_eco1,excepted_endpoints,11770
luquillo_fbc-final_eco1,exceptions,20
luquillo_fbc-final_eco1,hold_slack_ns,0.060322
luquillo_fbc-final_eco1,max_delays_ns,53.88
luquillo_fbc-final_eco1,period_ns,7.44
luquillo_fbc-final_eco1,power_mw,82.6055
luquillo_fbc-final_eco1,setup_slack_ns,0.429353
luquillo_fbc-final_eco1,synth_cells,56841
luquillo_fbc-final_eco1,timed_endpoints,83631
luquillo_fbc-final_eco1,wire_length_um,4.81212e+06
luquillo_fbc-grade144,bench_line_cycles,372
luquillo_fbc-grade144,cell_area_um2,1.69626e+06
luquillo_fbc-grade144,core_area_um2,4.12373e+06
luquillo_fbc-grade144,die_area_um2,4.21826e+06
luquillo_fbc-grade144,excepted_endpoints,11770
luquillo_fbc-grade144,exceptions,20
luquillo_fbc-grade144,hold_slack_ns,0.051171
luquillo_fbc-grade144,max_delays_ns,51.4
luquillo_fbc-grade144,period_ns,6.2
luquillo_fbc-grade144,power_mw,98.5246
luquillo_fbc-grade144,setup_slack_ns,0.07393
luquillo_fbc-grade144,synth_cells,57278
luquillo_fbc-grade144,timed_endpoints,83641
luquillo_fbc-grade144,wire_length_um,4.82932e+06
