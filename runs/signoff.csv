name,figure,value
joint_detector,bench_slot_cycles,37523
joint_detector,cell_area_um2,1.30627e+06
joint_detector,core_area_um2,7.12381e+06
joint_detector,die_area_um2,7.2944e+06
joint_detector,excepted_endpoints,2264
joint_detector,exceptions,4
joint_detector,hold_slack_ns,-1.00226
joint_detector,max_delays_ns,10
joint_detector,period_ns,12.5
joint_detector,power_mw,183.415
joint_detector,setup_slack_ns,-3.33032
joint_detector,synth_cells,127735
joint_detector,timed_endpoints,72721
joint_detector,wire_length_um,1.06907e+07
