# Global routing on met1 to met4 (clock nets on met3 and met4), antenna repair,
# and the timing at ss on global-route parasitics.

source flow/settings.tcl
source flow/timing.tcl

read_db $result_dir/6_2_hold.odb
set ::clock_tree_built 1
load_timing ss_100C_1v60 flow

# The antenna repair's diodes and the repair's buffers keep a site clear beside
# every tie cell, as legalisation did before (the kit's npc.2 rule). Without
# it, diodes stood beside three SRAM tie cells in r16.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Horizontal tracks through the centre of the band are the scarce resource: the
# lane buses run along it. With 0.45 and 0.1 on met1 and met3 the router kept
# 18,354 edges of overflow (r04); 0.3 and 0.25 on met1 and met2 left 25 (r07),
# but the detailed router's first pass then had 216,686 violations. 0.4 and 0.3
# left 14,129 edges on the r08 database, whose met1 demand had grown by the tree
# and the repair buffers, so the r07 values stood until r15.
# With the macro rows at the core ends (r14) the band has room: with 0.3 and 0.25
# the r15 guides put 430,748 track units on met1 and 374,321 on met3, and met1
# shorts were two thirds of the detailed router's violations in every pass
# (40,725 after the fourth). 0.45 and 0.35 move the demand to 358,385 on met1,
# 447,112 on met3 and 116,452 on met4 with no overflow (10.95 m of wire against
# 10.54 m); the kit notes' 0.6, 0.45, 0.2 and 0.15 still overflowed after 27
# congestion iterations (runs/r15_routed_pass.rst).
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_routing_layers -signal met1-met4 -clock met3-met4

# The SRAMs' LEF obstructs met1 and met2 only from 0.62 um inside their edge,
# while their layout has met1 out to the edge: in r04 the router ran wires in
# that ring, which gave 1,622 shorts and 28,825 faults in LVS at the 2 kB
# macros. Obstruct met1 and met2 over each macro and 0.3 um beyond (met1
# spacing is 0.14 um); every SRAM pin is on met3 or met4.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set macro_margin [expr {int(0.3 * [$block getDbUnitsPerMicron])}]
set macro_obstructions 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    foreach layer_name {met1 met2} {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
            [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]
        incr macro_obstructions
    }
}
if {$macro_obstructions != 18} {
    fail "expected met1 and met2 obstructions over nine macros, made $macro_obstructions"
}
puts "grt: $macro_obstructions met1/met2 obstructions over the macros"

# The global router drops a net's non-default rule to relieve congestion and then
# starts its extra iterations again, one net at a time, which did not end in an
# hour. The trunk is therefore routed globally at single width, and gets its rule
# back for detailed routing, where the router keeps it.
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets $net
        $net setNonDefaultRule NULL
    }
}
# Resistance-aware layer assignment with the worst 10% of nets first: on the same
# database the overflow fell from 184 edges to 36.
global_route -resistance_aware -critical_nets_percentage 10 -congestion_iterations 40 -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose

# Timing is repaired below, after the antenna repair, and again on the routed
# database (flow/eco.tcl). In r05, before the floorplan of r14, repair_design
# with its incremental route took 20 minutes here.

# antennas, with diodes, while the trunk is still at single width
# The repair's incremental routes took the 40 congestion iterations and, without
# -allow_congestion, kept working at the last overflow: one round of 5,343 nets
# ran for over 25 minutes. Five iterations serve the reroutes.
grt::set_congestion_iterations 5
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
if {[catch { check_placement -verbose -report_file_name $report_dir/grt_check.rpt } message]} {
    fail "check_placement: $message"
}
check_antennas -report_file $report_dir/grt_antenna_before_repair.rpt

# Repair on global-route parasitics, after the antenna diodes, which load the
# nets that they sit on: in trial t5 the repair ran before them and the worst
# slews left (1.61 ns) were on lane nets with diodes. The repair took about 5
# minutes there and kept the route free of overflow; on the routed database
# its changes cost a reroute of 19,891 nets (r17, runs/r17_eco_pass.rst).
# Legalisation with the default displacement failed on one new buffer
# (DPL-0036) in t5, so it may move cells further.
estimate_parasitics -global_routing
report_timing_summary "global route before repair" $report_dir/grt_repair.rpt
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_timing_summary "global route after repair" $report_dir/grt_repair.rpt
# the repair's reroutes can break the antenna rule again
repair_antennas -iterations 2 -ratio_margin 30 -allow_congestion
if {[catch { check_placement -verbose -report_file_name $report_dir/grt_check.rpt } message]} {
    fail "check_placement after repair: $message"
}
check_antennas -report_file $report_dir/grt_antenna.rpt

# The congestion iterations detour the trunk, which competes at single width
# with the lane buses east of the centre: in r11 the first level's east arm ran
# 4,361 um of guides, down to the south edge, for 1,024 um of distance, and the
# east half of the tree arrived 1.2 ns late (hold -1.024 ns at ss). Each trunk
# net is therefore routed again alone, on its shortest path, and the detailed
# router fits it with its rule among the signal wires. The signal nets keep
# their guides, but the router no longer holds their routes in memory, so the
# timing on global-route parasitics is read from the saved database
# (flow/grt_report.tcl).
set_nets_to_route [lmap net $trunk_nets {$net getName}]
# without a file name of its own, this call wrote its congestion report under
# an unprintable name in the project root
global_route -allow_congestion -congestion_report_file $report_dir/congestion_trunk.rpt
foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
puts "grt: [llength $trunk_nets] trunk nets routed alone, clock_trunk rule back on"
check_macros
write_db $result_dir/7_grt.odb
