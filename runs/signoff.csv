name,figure,value
txdfe,bench_dac_samples_per_cycle,1
txdfe,bench_power_from_ns,160942
txdfe,bench_power_to_ns,296266
txdfe,cell_area_um2,986995
txdfe,core_area_um2,2.33521e+06
txdfe,die_area_um2,2.40265e+06
txdfe,excepted_endpoints,332
txdfe,exceptions,9
txdfe,hold_slack_ns,0.065249
txdfe,max_delays_ns,7.5
txdfe,period_ns,7.518
txdfe,power_mw,34.9988
txdfe,setup_slack_ns,0.756931
txdfe,synth_cells,50937
txdfe,timed_endpoints,41109
txdfe,wire_length_um,3.04233e+06
