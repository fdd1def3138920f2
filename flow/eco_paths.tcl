# Setup at ss on the detour stage's database and its own extraction, mended
# by wire, not by sizing, in rounds (PATHS_ROUND, as in the ECO passes), with
# the trunk held:
# - a buffer on a path that misses setup between two short nets is removed
#   (below), and the driver's net is routed on its pins' tree;
# - a net of a path within PATHS_MARGIN (ns) of setup whose wire runs more
#   than 1.2 times its pins' tree plus 50 um is routed on the tree
#   (flow/guide_detours.tcl), unless the tree crosses a macro on both bends
#   of an edge.
#
# The detour stage's rule (1.5 times the tree plus 40 um) leaves long nets
# whose detour is a smaller share of their length: in r29 the path from the
# port chest_valid into u_front_end/chest_ready missed by 0.058 ns after the
# detour stage, and two of its nets ran 996 and 1,561 um over trees of 752
# and 1,069 um. The repair passes could not mend that path by sizing (r28's
# last repair pass left it at -0.158 ns before its reroute).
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

    # A buffer on a path that misses setup, between two nets of no port whose
    # wires come to less than 400 um together, the first with this buffer as
    # its only load, is removed, and the driver's net, which then reaches the
    # buffer's loads, is routed on its tree. A buffer next to one removed
    # stays, so a chain loses every other buffer at most. (r29: three buf_6
    # in series, wire553 to wire551, took 0.957 ns over 610 um of wire to
    # u_front_end/chest_ready.)
    set touched {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {![$pin is_driver]} continue
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL" || ![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} continue
            set in_net [[$inst findITerm A] getNet]
            set out_net [[$inst findITerm X] getNet]
            if {$in_net eq "NULL" || $out_net eq "NULL"} continue
            if {[lsearch -exact $touched [$in_net getName]] >= 0 || [lsearch -exact $touched [$out_net getName]] >= 0} continue
            if {[llength [$in_net getBTerms]] || [llength [$out_net getBTerms]] || [llength [$in_net getITerms]] != 2} continue
            if {[$in_net getNonDefaultRule] ne "NULL" || [$out_net getNonDefaultRule] ne "NULL"} continue
            if {[$in_net getWire] eq "NULL" || [$out_net getWire] eq "NULL"} continue
            set wire [expr {[detour_wire_um [$in_net getWire]] + [detour_wire_um [$out_net getWire]]}]
            if {$wire >= 400} continue
            set loads {}
            foreach iterm [$out_net getITerms] { lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
            set name [$inst getName]
            set in_name [$in_net getName]
            set out_name [$out_net getName]
            remove_buffers [get_cells $name]
            if {[$block findInst $name] ne "NULL"} { fail "buffer $name was not removed" }
            lassign [lindex $loads 0] load_inst load_pin
            set merged [[[$block findInst $load_inst] findITerm $load_pin] getNet]
            if {[$merged getWire] ne "NULL"} { odb::dbWire_destroy [$merged getWire] }
            set pins [detour_pin_cells $merged]
            lassign [detour_tree $pins] tree edges
            set cells [detour_pattern $pins $edges]
            if {$cells eq ""} { fail "the net of $name's loads would cross a macro on both bends" }
            detour_write_guides $merged $cells $pins
            lappend touched $in_name $out_name [$merged getName]
            lappend rerouted [$merged getName]
            lappend lines [format "removed %s between %s and %s (%.1f um of wire); %s routed on its tree of %.1f um" \
                $name $in_name $out_name $wire [$merged getName] [expr {$tree * $step}]]
        }
    }

    foreach name $path_nets {
        if {[lsearch -exact $touched $name] >= 0} continue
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
    puts "paths: $endpoints endpoints within $margin ns at ss, [llength $path_nets] nets on their paths, [llength $rerouted] rerouted on their trees ([llength [lsearch -all $lines removed*]] buffers removed)"
    if {![llength $rerouted]} {
        write_db $result_dir/$eco_out.odb
        file copy -force $result_dir/$::env(PATHS_IN).spef $result_dir/$eco_out.spef
        puts "paths: no net to reroute, $::env(PATHS_IN) written as $eco_out"
        exit 0
    }
    set channel [open $result_dir/${eco_out}_nets.txt w]
    puts $channel [join $rerouted "\n"]
    close $channel
    # The held trunk nets that the last held run before this stage left in
    # violation (PATHS_FREE_DRC) route freed in this run, as the ECO passes
    # do; in r28 and r29 the same two came back against signal nets after
    # every held run that did not free them.
    if {[info exists ::env(PATHS_FREE_DRC)]} {
        free_reported_trunk $report_dir/$::env(PATHS_FREE_DRC) $tag
    }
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
