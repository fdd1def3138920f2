# Global route with headroom on met3 and met4, to judge a placement before
# detailed routing. r21's flow global route used met3 and met4 to their full
# capacity and had no overflow, yet the detailed router detoured lane nets by up
# to 5 mm in the top of the centre column, where met3 was full. The same
# database routed with met3 and met4 adjusted by 0.15 and 0.10 left 854 edges
# of overflow, most of them in that column (runs/r21_routed_pass.rst). The
# check fails on any overflow.
# usage: HEADROOM_ODB=db [HEADROOM_REPORT=file] [HEADROOM_THREADS=n] openroad -exit scripts/grt_headroom.tcl
# (make grt-headroom: the database after hold repair)

source flow/settings.tcl
if {[info exists ::env(HEADROOM_THREADS)]} { set_thread_count $::env(HEADROOM_THREADS) }
read_db $::env(HEADROOM_ODB)
set report [expr {[info exists ::env(HEADROOM_REPORT)] ? $::env(HEADROOM_REPORT) : "$report_dir/grt_headroom.rpt"}]

# as in flow/grt.tcl: met1 and met2 obstructed over the macros, the trunk at
# single width for the global router
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set margin [expr {int(0.3 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer {met1 met2} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $signal_layers -clock $clock_layers
utl::teeStringBegin
global_route -resistance_aware -critical_nets_percentage 10 -congestion_iterations 40 \
    -allow_congestion -congestion_report_file $report -verbose
set output [utl::teeStringEnd]

# total overflow from the router's last usage table; no table is a failure
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $output]
if {![llength $totals]} { fail "grt_headroom: no usage table in the router's output" }
set overflow [lindex $totals end]
puts "grt_headroom: $overflow edges of overflow with met3 and met4 adjusted by 0.15 and 0.10"
if {$overflow > 0} { fail "grt_headroom: $overflow edges of overflow" }
puts "grt_headroom: PASS"
