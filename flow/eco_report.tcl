# Timing and electrical checks at ss on the repaired database's own parasitics
# (ECO_OUT and ECO_TAG name the pass, as in flow/eco.tcl)

source flow/settings.tcl
source flow/timing.tcl

set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "8_2_eco"}]
set tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco"}]
read_db $result_dir/$eco_out.odb
set ::clock_tree_built 1
load_timing ss_100C_1v60 flow
read_spef $result_dir/$eco_out.spef
report_timing_summary "$tag after repair" $report_dir/${tag}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${tag}_electrical.rpt
