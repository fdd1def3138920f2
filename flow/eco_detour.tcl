# Routed nets that a repair pass's reroute laid in a detour, routed again on
# their pins' trees (flow/guide_detours.tcl).
#
# DETOUR_STEP=reference reads the first routed database (8_route) and lists
# its routed detours in reports/detour_reference.txt. Those come from global
# routing of the whole design around the congestion of its own placement
# (r28: 643 nets, most of them SRAM data nets across the core's centre), and
# they stay.
#
# Otherwise, in rounds (DETOUR_ROUND, as in the ECO passes): round 1 reads
# DETOUR_IN, finds the routed detours that are not in that list and whose tree
# crosses no macro on both bends of an edge, removes their wires, gives them
# their trees' guides and routes with the trunk held; a round that stops at
# pins without an access point ends with status 3, and the next frees the
# trunk nets within 20 um of those pins' cells. In r28's final database 94
# detours were not in the first route's list, among them the net of
# u_lanes/_35861_ (2,419 um of wire over a tree of 669 um) on the setup miss
# at ss, and the lane-2 nets of the pins over the slew limit.
# Writes 8_6_detour_routed.odb and reports/detour_nets.rpt (each net's wire
# before and after).

source flow/settings.tcl
source flow/route_retry.tcl

set block_reference $report_dir/detour_reference.txt
if {[info exists ::env(DETOUR_STEP)] && $::env(DETOUR_STEP) eq "reference"} {
    read_db $result_dir/8_route.odb
    set names [lmap found [routed_detours] {[lindex $found 0] getName}]
    set channel [open $block_reference w]
    puts $channel [join $names "\n"]
    close $channel
    puts "detour: [llength $names] routed detours in 8_route listed in $block_reference"
    exit 0
}

set eco_out 8_6_detour_routed
set tag detour
set round [expr {[info exists ::env(DETOUR_ROUND)] ? $::env(DETOUR_ROUND) : 1}]
set prepared $result_dir/${eco_out}_prepared.odb
set pins_file $result_dir/${eco_out}_pins.txt
set nets_report $report_dir/detour_nets.rpt
if {$round == 1} {
    file delete -force $prepared $pins_file $report_dir/detour_detours.rpt
    read_db $result_dir/$::env(DETOUR_IN).odb
} else {
    if {![file exists $prepared]} { fail "round $round: $prepared is missing" }
    read_db $prepared
}
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set iterations [expr {[info exists ::env(ECO_ITERATIONS)] ? $::env(ECO_ITERATIONS) : 64}]
set block [ord::get_db_block]

if {$round == 1} {
    if {![file exists $block_reference]} { fail "$block_reference is missing" }
    set channel [open $block_reference]
    foreach name [split [string trim [read $channel]] "\n"] { set in_reference($name) 1 }
    close $channel
    set found [routed_detours]
    set lines {}
    set rerouted {}
    set kept 0
    foreach item $found {
        lassign $item net wire tree cells pins
        set name [$net getName]
        if {[info exists in_reference($name)]} continue
        if {$cells eq ""} {
            incr kept
            lappend lines [format "kept %s wire %.1f um tree %.1f um (a macro on both bends)" $name $wire $tree]
            continue
        }
        odb::dbWire_destroy [$net getWire]
        detour_write_guides $net $cells $pins
        lappend rerouted $name
        lappend lines [format "rerouted %s wire %.1f um tree %.1f um" $name $wire $tree]
    }
    set channel [open $nets_report w]
    puts $channel [join $lines "\n"]
    close $channel
    puts "detour: [llength $found] routed detours, [array size in_reference] in the first route's list; [llength $rerouted] rerouted on their trees, $kept kept (a macro on both bends)"
    if {![llength $rerouted]} {
        write_db $result_dir/$eco_out.odb
        file delete -force $report_dir/${tag}_drc.rpt
        close [open $report_dir/${tag}_drc.rpt w]
        puts "detour: no net to reroute, $::env(DETOUR_IN) written as $eco_out"
        exit 0
    }
    set channel [open $result_dir/${eco_out}_nets.txt w]
    puts $channel [join $rerouted "\n"]
    close $channel
} else {
    puts "$tag: routing round $round"
    free_trunk_near_pins $pins_file 20 $tag
}
set message [held_route_round $report_dir/${tag}_drc.rpt $iterations $tag $prepared $pins_file]
if {$message ne ""} { fail "detailed_route: $message" }
source flow/eco_tail.tcl

# each rerouted net's wire after routing
set channel [open $result_dir/${eco_out}_nets.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
set report [open $nets_report a]
set longest 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { fail "rerouted net $name has no wire" }
    set wire [detour_wire_um [$net getWire]]
    set longest [expr {max($longest, $wire)}]
    puts $report [format "after %s wire %.1f um" $name $wire]
}
close $report
puts [format "detour: %d nets rerouted, longest wire now %.1f um ($nets_report)" [llength $names] $longest]
