name,figure,value
txdfe,bench_dac_samples_per_cycle,1
txdfe,bench_power_from_ns,160942
txdfe,bench_power_to_ns,296266
txdfe,cell_area_um2,969174
txdfe,core_area_um2,2.35473e+06
txdfe,die_area_um2,2.42248e+06
txdfe,excepted_endpoints,332
txdfe,exceptions,9
txdfe,hold_slack_ns,0.139786
txdfe,max_delays_ns,7.5
txdfe,period_ns,7.518
txdfe,power_mw,34.1258
txdfe,setup_slack_ns,0.66272
txdfe,synth_cells,50937
txdfe,timed_endpoints,40605
txdfe,wire_length_um,2.72912e+06
