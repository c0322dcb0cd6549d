name,figure,value
txdfe,bench_dac_samples_per_cycle,1
txdfe,bench_power_from_ns,160942
txdfe,bench_power_to_ns,296266
txdfe,cell_area_um2,1.03262e+06
txdfe,core_area_um2,2.62455e+06
txdfe,die_area_um2,2.69604e+06
txdfe,excepted_endpoints,332
txdfe,exceptions,9
txdfe,hold_slack_ns,0.138048
txdfe,max_delays_ns,7.5
txdfe,period_ns,7.518
txdfe,power_mw,36.2325
txdfe,setup_slack_ns,0.807683
txdfe,synth_cells,50937
txdfe,timed_endpoints,40605
txdfe,wire_length_um,2.61376e+06
