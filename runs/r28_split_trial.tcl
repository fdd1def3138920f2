# r28 trial, outside the flow and CI: splits the detoured net of u_lanes/eco_slew13054 by buf_8 cells
# among its loads on a copy of the trunk round's database (run from a checkout of 6becd22 whose build
# holds r28, after 'EXTRACT_STAGE=8_5_trunk openroad -exit flow/extract.tcl'); writes x_split.odb.
# Result in the run record *r28: tap buffers spread along their rows*, Sign-off.
source flow/settings.tcl
source flow/timing.tcl
source flow/route_retry.tcl
read_db $result_dir/8_5_trunk.odb
set ::clock_tree_built 1
load_timing ss_100C_1v60 flow
read_spef $result_dir/8_5_trunk.spef
set_thread_count 12
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "split: before, WNS [sta::time_sta_ui [sta::worst_slack_cmd max]]"
set drv [$block findInst u_lanes/eco_slew13054]
foreach it [$drv getITerms] { if {[$it isOutputSignal]} { set net [$it getNet] } }
set loads {}
foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    set loc [$inst getLocation]
    lappend loads [list [lindex $loc 0] [lindex $loc 1] "[$inst getName]/[[$it getMTerm] getName]"]
}
set loads [lsort -integer -index 0 $loads]
puts "split: net [$net getName], [llength $loads] loads: $loads"
# groups: split where consecutive loads are more than 100 um apart in x
set groups {}
set cur {}
set lastx ""
foreach l $loads {
    if {$lastx ne "" && [lindex $l 0] - $lastx > 100 * $dbu} { lappend groups $cur; set cur {} }
    lappend cur $l
    set lastx [lindex $l 0]
}
lappend groups $cur
set dloc [$drv getLocation]
grt::set_congestion_iterations 5
grt::set_allow_congestion 1
global_route -start_incremental
set before_insts [dict create]
foreach inst [$block getInsts] { dict set before_insts [$inst getName] 1 }
set new {}
set n 0
foreach g $groups {
    set sx 0; set sy 0
    foreach l $g { incr sx [lindex $l 0]; incr sy [lindex $l 1] }
    set cx [expr {$sx / [llength $g]}]; set cy [expr {$sy / [llength $g]}]
    if {abs($cx - [lindex $dloc 0]) < 100 * $dbu} { puts "split: group at [expr {$cx/$dbu}] um stays on the driver"; continue }
    set pins [lmap l $g {get_pins [lindex $l 2]}]
    incr n
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins -location [list [expr {double($cx)/$dbu}] [expr {double($cy)/$dbu}]] -buffer_name split_buf_$n -net_name split_net_$n
    puts "split: buffer split_buf_$n at [expr {$cx/$dbu}] [expr {$cy/$dbu}] um for [llength $g] loads"
}
foreach inst [$block getInsts] {
    if {![dict exists $before_insts [$inst getName]]} { lappend new $inst; puts "split: new cell [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus]" }
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $new {
    foreach it [$inst getITerms] {
        set nn [$it getNet]
        if {$nn eq "NULL" || [$nn isSpecial]} continue
        if {[$nn getWire] ne "NULL"} { odb::dbWire_destroy [$nn getWire] }
    }
}
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "split: after insertion, global-route estimate for new nets, WNS [sta::time_sta_ui [sta::worst_slack_cmd max]]"
set message [held_route_round $report_dir/x_split_drc.rpt 24 split $result_dir/x_split_prepared.odb $result_dir/x_split_pins.txt]
puts "split: route message '$message'"
write_db $result_dir/x_split.odb
