name,figure,value
gokyo_clic,bench_cleaned_msps,983.04
gokyo_clic,bench_cycles,24412
gokyo_clic,bench_workload_end_ns,24856
gokyo_clic,bench_workload_start_ns,444
gokyo_clic,cell_area_um2,18440.1
gokyo_clic,core_area_um2,45786.3
gokyo_clic,die_area_um2,48316
gokyo_clic,die_aspect,5.0022
gokyo_clic,excepted_endpoints,642
gokyo_clic,exceptions,14
gokyo_clic,hold_slack_ns,0.008147
gokyo_clic,max_delays_ns,1
gokyo_clic,period_ns,1
gokyo_clic,power_mw,96.2069
gokyo_clic,setup_slack_ns,0.045655
gokyo_clic,synth_cells,128694
gokyo_clic,timed_endpoints,79265
gokyo_clic,wire_length_um,610567
