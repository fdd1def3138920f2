name,figure,value
joint_detector,bench_slot_cycles,37709
joint_detector,cell_area_um2,1.33348e+06
joint_detector,core_area_um2,7.12734e+06
joint_detector,die_area_um2,7.298e+06
joint_detector,excepted_endpoints,3132
joint_detector,exceptions,4
joint_detector,hold_slack_ns,0.047266
joint_detector,max_delays_ns,10
joint_detector,period_ns,12.5
joint_detector,power_mw,170.342
joint_detector,setup_slack_ns,0.246024
joint_detector,synth_cells,128346
joint_detector,timed_endpoints,75092
joint_detector,wire_length_um,9.18249e+06
