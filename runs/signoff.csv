name,figure,value
damietta_eq,bench_slot_cycles,32124
damietta_eq,bench_step_cycles,64
damietta_eq,cell_area_um2,930090
damietta_eq,core_area_um2,2.37363e+06
damietta_eq,die_area_um2,2.44498e+06
damietta_eq,excepted_endpoints,790
damietta_eq,exceptions,10
damietta_eq,hold_slack_ns,0.095393
damietta_eq,max_delays_ns,65.53
damietta_eq,period_ns,8.51
damietta_eq,power_mw,41.7599
damietta_eq,setup_slack_ns,0.71898
damietta_eq,synth_cells,46106
damietta_eq,timed_endpoints,33582
damietta_eq,wire_length_um,4.04774e+06
damietta_eq-eco1,bench_slot_cycles,32124
damietta_eq-eco1,bench_step_cycles,64
damietta_eq-eco1,cell_area_um2,932369
damietta_eq-eco1,core_area_um2,2.37363e+06
damietta_eq-eco1,die_area_um2,2.44498e+06
damietta_eq-eco1,excepted_endpoints,822
damietta_eq-eco1,exceptions,10
damietta_eq-eco1,hold_slack_ns,0.096414
damietta_eq-eco1,max_delays_ns,65.53
damietta_eq-eco1,period_ns,8.51
damietta_eq-eco1,power_mw,41.8138
damietta_eq-eco1,setup_slack_ns,0.719059
damietta_eq-eco1,synth_cells,46088
damietta_eq-eco1,timed_endpoints,33670
damietta_eq-eco1,wire_length_um,4.0622e+06
damietta_eq-rev2,bench_slot_cycles,32124
damietta_eq-rev2,bench_step_cycles,64
damietta_eq-rev2,cell_area_um2,898736
damietta_eq-rev2,core_area_um2,2.37363e+06
damietta_eq-rev2,die_area_um2,2.44498e+06
damietta_eq-rev2,excepted_endpoints,822
damietta_eq-rev2,exceptions,10
damietta_eq-rev2,hold_slack_ns,0.08929
damietta_eq-rev2,max_delays_ns,65.53
damietta_eq-rev2,period_ns,8.51
damietta_eq-rev2,power_mw,32.7589
damietta_eq-rev2,setup_slack_ns,0.317367
damietta_eq-rev2,synth_cells,42798
damietta_eq-rev2,timed_endpoints,33738
damietta_eq-rev2,wire_length_um,3.89012e+06
