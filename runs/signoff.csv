name,figure,value
txdfe,bench_dac_samples_per_cycle,1
txdfe,bench_power_from_ns,160942
txdfe,bench_power_to_ns,296266
txdfe,cell_area_um2,982565
txdfe,core_area_um2,2.33521e+06
txdfe,die_area_um2,2.40265e+06
txdfe,excepted_endpoints,332
txdfe,exceptions,9
txdfe,hold_slack_ns,0.053524
txdfe,max_delays_ns,7.5
txdfe,period_ns,7.518
txdfe,power_mw,34.5168
txdfe,setup_slack_ns,0.668818
txdfe,synth_cells,50454
txdfe,timed_endpoints,40804
txdfe,wire_length_um,3.10109e+06
txdfe_eco1,bench_dac_samples_per_cycle,1
txdfe_eco1,bench_power_from_ns,160942
txdfe_eco1,bench_power_to_ns,296266
txdfe_eco1,cell_area_um2,986995
txdfe_eco1,core_area_um2,2.33521e+06
txdfe_eco1,die_area_um2,2.40265e+06
txdfe_eco1,excepted_endpoints,332
txdfe_eco1,exceptions,9
txdfe_eco1,hold_slack_ns,0.065258
txdfe_eco1,max_delays_ns,7.5
txdfe_eco1,period_ns,7.518
txdfe_eco1,power_mw,34.9992
txdfe_eco1,setup_slack_ns,0.756931
txdfe_eco1,synth_cells,51111
txdfe_eco1,timed_endpoints,41109
txdfe_eco1,wire_length_um,3.04575e+06
