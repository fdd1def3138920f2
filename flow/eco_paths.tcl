# The nets of the paths that miss setup at ss, or come within PATHS_MARGIN
# (ns) of it, on the detour stage's database and its own extraction, routed
# again on their pins' trees where their wire runs more than 1.2 times the
# tree plus 50 um (flow/guide_detours.tcl), with the trunk held, in rounds
# (PATHS_ROUND, as in the ECO passes).
#
# The detour stage's rule (1.5 times the tree plus 40 um) leaves long nets
# whose detour is a smaller share of their length: in r29 the path from the
# port chest_valid into u_front_end/chest_ready missed by 0.058 ns after the
# detour stage, and two of its nets ran 996 and 1,561 um over trees of 755
# and 1,069 um. Their excess wire, not their ratio, costs the path its time.
# The repair passes could not mend that path by sizing (r28's last repair
# pass left it at -0.158 ns before its reroute). Nets that a first route's
# global routing laid around a macro (a macro on both bends of an edge) keep
# their wires.
# Writes 8_6_paths.odb (the input unchanged when no net qualifies) and
# reports/paths_nets.rpt.

source flow/settings.tcl
source flow/route_retry.tcl

set eco_out 8_6_paths
set tag paths
set round [expr {[info exists ::env(PATHS_ROUND)] ? $::env(PATHS_ROUND) : 1}]
set prepared $result_dir/${eco_out}_prepared.odb
set pins_file $result_dir/${eco_out}_pins.txt
set nets_report $report_dir/paths_nets.rpt
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set iterations [expr {[info exists ::env(ECO_ITERATIONS)] ? $::env(ECO_ITERATIONS) : 64}]

if {$round == 1} {
    file delete -force $prepared $pins_file $report_dir/paths_detours.rpt $report_dir/paths_drc.rpt $result_dir/${eco_out}_nets.txt
    source flow/timing.tcl
    read_db $result_dir/$::env(PATHS_IN).odb
    set ::clock_tree_built 1
    load_timing ss_100C_1v60 flow
    read_spef $result_dir/$::env(PATHS_IN).spef
    set_thread_count $threads
    set block [ord::get_db_block]
    set margin $::env(PATHS_MARGIN)
    set path_nets {}
    set endpoints 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        incr endpoints
        foreach pin [[$path_end path] pins] {
            # a port's own pin has no net in the netlist; the net is found
            # from the cell pin on the same path
            set net [$pin net]
            if {$net ne "NULL" && $net ne ""} { lappend path_nets [get_full_name $net] }
        }
    }
    set path_nets [lsort -unique $path_nets]
    detour_grid
    set step [expr {double([lindex $::detour_gx 1] - [lindex $::detour_gx 0]) / [$block getDbUnitsPerMicron]}]
    set lines {}
    set rerouted {}
    foreach name $path_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { fail "path net $name not found in the database" }
        if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
        set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pin_count < 2 || $pin_count > 400} continue
        set pins [detour_pin_cells $net]
        lassign [detour_tree $pins] tree edges
        set tree_um [expr {$tree * $step}]
        set wire [detour_wire_um [$net getWire]]
        if {$wire <= 1.2 * $tree_um + 50} continue
        set cells [detour_pattern $pins $edges]
        if {$cells eq ""} {
            lappend lines [format "kept %s wire %.1f um tree %.1f um (a macro on both bends)" $name $wire $tree_um]
            continue
        }
        odb::dbWire_destroy [$net getWire]
        detour_write_guides $net $cells $pins
        lappend rerouted $name
        lappend lines [format "rerouted %s wire %.1f um tree %.1f um" $name $wire $tree_um]
    }
    set channel [open $nets_report w]
    puts $channel "paths within $margin ns of setup at ss: $endpoints endpoints, [llength $path_nets] nets"
    puts $channel [join $lines "\n"]
    close $channel
    puts "paths: $endpoints endpoints within $margin ns at ss, [llength $path_nets] nets on their paths, [llength $rerouted] rerouted on their trees"
    if {![llength $rerouted]} {
        write_db $result_dir/$eco_out.odb
        file copy -force $result_dir/$::env(PATHS_IN).spef $result_dir/$eco_out.spef
        puts "paths: no net to reroute, $::env(PATHS_IN) written as $eco_out"
        exit 0
    }
    set channel [open $result_dir/${eco_out}_nets.txt w]
    puts $channel [join $rerouted "\n"]
    close $channel
} else {
    read_db $prepared
    set_thread_count $threads
    set block [ord::get_db_block]
    puts "$tag: routing round $round"
    free_trunk_near_pins $pins_file 20 $tag
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set message [held_route_round $report_dir/${tag}_drc.rpt $iterations $tag $prepared $pins_file]
if {$message ne ""} { fail "detailed_route: $message" }
source flow/eco_tail.tcl

set channel [open $result_dir/${eco_out}_nets.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
set report [open $nets_report a]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { fail "rerouted net $name has no wire" }
    puts $report [format "after %s wire %.1f um" $name [detour_wire_um [$net getWire]]]
}
close $report
