# Timing and electrical checks at ss on the repaired database's own parasitics

source flow/settings.tcl
source flow/timing.tcl

read_db $result_dir/8_2_eco.odb
set ::clock_tree_built 1
load_timing ss_100C_1v60 flow
read_spef $result_dir/8_2_eco.spef
report_timing_summary "eco after repair" $report_dir/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
