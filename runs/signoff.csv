name,figure,value
luquillo_fbc-base,bench_line_cycles,363
luquillo_fbc-base,cell_area_um2,1.6695e+06
luquillo_fbc-base,core_area_um2,4.12373e+06
luquillo_fbc-base,die_area_um2,4.21826e+06
luquillo_fbc-base,excepted_endpoints,11112
luquillo_fbc-base,exceptions,20
luquillo_fbc-base,hold_slack_ns,0.058912
luquillo_fbc-base,max_delays_ns,53.88
luquillo_fbc-base,period_ns,7.44
luquillo_fbc-base,power_mw,79.741
luquillo_fbc-base,setup_slack_ns,0.39303
luquillo_fbc-base,synth_cells,53837
luquillo_fbc-base,timed_endpoints,83518
luquillo_fbc-base,wire_length_um,4.78567e+06
luquillo_fbc-final,bench_line_cycles,365
luquillo_fbc-final,cell_area_um2,1.6939e+06
luquillo_fbc-final,core_area_um2,4.12373e+06
luquillo_fbc-final,die_area_um2,4.21826e+06
luquillo_fbc-final,excepted_endpoints,11112
luquillo_fbc-final,exceptions,20
luquillo_fbc-final,hold_slack_ns,0.061627
luquillo_fbc-final,max_delays_ns,53.88
luquillo_fbc-final,period_ns,7.44
luquillo_fbc-final,power_mw,80.2467
luquillo_fbc-final,setup_slack_ns,0.210826
luquillo_fbc-final,synth_cells,56389
luquillo_fbc-final,timed_endpoints,83518
luquillo_fbc-final,wire_length_um,4.87885e+06
luquillo_fbc-final_eco1,bench_line_cycles,365
luquillo_fbc-final_eco1,cell_area_um2,1.6939e+06
luquillo_fbc-final_eco1,core_area_um2,4.12373e+06
luquillo_fbc-final_eco1,die_area_um2,4.21826e+06
luquillo_fbc-final_eco1,excepted_endpoints,11118
luquillo_fbc-final_eco1,exceptions,20
luquillo_fbc-final_eco1,hold_slack_ns,0.061627
luquillo_fbc-final_eco1,max_delays_ns,53.88
luquillo_fbc-final_eco1,period_ns,7.44
luquillo_fbc-final_eco1,power_mw,80.2577
luquillo_fbc-final_eco1,setup_slack_ns,0.210827
luquillo_fbc-final_eco1,synth_cells,56367
luquillo_fbc-final_eco1,timed_endpoints,83530
luquillo_fbc-final_eco1,wire_length_um,4.89397e+06
luquillo_fbc-grade144,bench_line_cycles,372
luquillo_fbc-grade144,cell_area_um2,1.70716e+06
luquillo_fbc-grade144,core_area_um2,4.12373e+06
luquillo_fbc-grade144,die_area_um2,4.21826e+06
luquillo_fbc-grade144,excepted_endpoints,11118
luquillo_fbc-grade144,exceptions,20
luquillo_fbc-grade144,hold_slack_ns,0.08835
luquillo_fbc-grade144,max_delays_ns,51.4
luquillo_fbc-grade144,period_ns,6.2
luquillo_fbc-grade144,power_mw,96.0164
luquillo_fbc-grade144,setup_slack_ns,0.042155
luquillo_fbc-grade144,synth_cells,56950
luquillo_fbc-grade144,timed_endpoints,83540
luquillo_fbc-grade144,wire_length_um,4.90021e+06
