name,figure,value
luquillo_fbc,bench_line_cycles,363
luquillo_fbc,cell_area_um2,1.65421e+06
luquillo_fbc,core_area_um2,4.12373e+06
luquillo_fbc,die_area_um2,4.21826e+06
luquillo_fbc,excepted_endpoints,11752
luquillo_fbc,exceptions,20
luquillo_fbc,hold_slack_ns,0.073747
luquillo_fbc,max_delays_ns,53.88
luquillo_fbc,period_ns,7.44
luquillo_fbc,power_mw,111.284
luquillo_fbc,setup_slack_ns,0.435132
luquillo_fbc,synth_cells,66173
luquillo_fbc,timed_endpoints,79805
luquillo_fbc,wire_length_um,4.56527e+06
