# Clearing of the router's last violations by placement, on the last ECO pass's
# routed database (ECO_LAST) and its violation report (ECO_DRC).
#
# In r27 every ECO pass's router ended with its last violations in two spots
# of a few microns, beside the columns of clkbuf_16 tap buffers of the two
# central taps (26 and 27 buffers each): lane cells that legalisation had put
# between those buffers had pins that the router could reach only across each
# other's wires, and three passes of 17 router passes each left 263, 70 and
# then again some tens of violations there (runs/r27_saturation_resets.rst).
# Rerouting does not clear such a spot; moving the cells does.
#
# Each violation marker, grown by CLEAR_REACH um (default 3), is a keep-out
# box, and overlapping boxes merge. Every cell that overlaps a box moves out
# of it by legalisation, with every other cell locked, except the clock
# trunk's buffers (a cell on a trunk net), fixed
# cells and macros. The nets of the moved cells, of the cells within 3 um of
# their old or new places, and the nets that the markers name lose their
# wires (a clock net below the trunk only when one of its pins moved); the trunk nets that the markers name are freed as in the ECO passes
# (flow/trunk_hold.tcl). The global router routes the freed nets
# incrementally and the detailed router routes them with the rest of the
# trunk held (flow/route_retry.tcl). With no marker, the database is written
# unchanged.

source flow/settings.tcl
source flow/route_retry.tcl

set input $::env(ECO_LAST)
set drc_in $report_dir/$::env(ECO_DRC)
set tag clear
set reach_um [expr {[info exists ::env(CLEAR_REACH)] ? $::env(CLEAR_REACH) : 3.0}]
set round [expr {[info exists ::env(CLEAR_ROUND)] ? $::env(CLEAR_ROUND) : 1}]
set prepared $result_dir/8_2_clear_prepared.odb
set pins_file $result_dir/8_2_clear_pins.txt
if {$round == 1} {
    file delete -force $prepared $pins_file
    read_db $result_dir/$input.odb
} else {
    read_db $prepared
}
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set iterations [expr {[info exists ::env(ECO_ITERATIONS)] ? $::env(ECO_ITERATIONS) : 64}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Held detailed routing, without the unheld retry of flow/route_retry.tcl.
# Returns {ok ""}, {pins PINS} for pins without an access point (DRT-1231), or
# {error MESSAGE}.
proc held_route {drc_report iterations tag} {
    set held [trunk_to_hold]
    set before [trunk_signature $held]
    hold_trunk $tag
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
    } message]
    set output [utl::teeStringEnd]
    release_trunk $tag
    if {[trunk_signature $held] ne $before} { return [list error "the router changed a held trunk net's wire"] }
    if {!$failed} {
        set blocked [trunk_nets_in_report $drc_report $held]
        if {[llength $blocked]} {
            puts "$tag: held trunk nets in the router's last violations, freed at the next routing run: $blocked"
        }
        return [list ok ""]
    }
    set pins {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
        lappend pins $pin
    }
    if {[llength $pins]} { return [list pins $pins] }
    return [list error $message]
}

if {$round == 1} {
# markers of the report: {x0 y0 x1 y1} in database units, and the nets named
if {![file exists $drc_in]} { fail "$drc_in is missing" }
set channel [open $drc_in]
set text [read $channel]
close $channel
# A marker that names a trunk net is left to that net's freeing: the antenna
# stage frees every trunk net that this stage's report names before it
# routes, and the router can then move the trunk wire itself. Only markers
# between other nets get a keep-out box, since each box's reroute can detour
# nets (r27: setup -6.874 ns at ss after 75 cells moved for 32 markers, 10 of
# which named a trunk net).
set trunk_names [trunk_to_hold]
set markers {}
set named {}
set trunk_markers 0
foreach chunk [lrange [split [string map [list "violation type:" "\x01"] $text] "\x01"] 1 end] {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $chunk -> x0 y0 x1 y1]} {
        fail "a marker of $drc_in has no bounding box: [string range $chunk 0 200]"
    }
    set nets {}
    foreach {match net} [regexp -all -inline {net:(\S+)} $chunk] {
        lappend nets [string map {\\ ""} $net]
    }
    set on_trunk 0
    foreach net $nets {
        if {$net in $trunk_names} { set on_trunk 1 }
    }
    if {$on_trunk} {
        incr trunk_markers
        continue
    }
    lappend markers [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    foreach net $nets {
        if {$net ni $named} { lappend named $net }
    }
}
puts "$tag: [llength $markers] markers in $drc_in without a trunk net, [llength $named] nets named; $trunk_markers markers with a trunk net left to its freeing"
if {![llength $markers]} {
    write_db $result_dir/8_2_clear.odb
    file copy -force $drc_in $report_dir/${tag}_drc.rpt
    puts "$tag: nothing to clear, $input written as 8_2_clear"
    exit 0
}

# keep-out boxes: the markers grown by the reach, overlapping ones merged
set reach [expr {round($reach_um * $dbu)}]
set boxes {}
foreach marker $markers {
    lassign $marker x0 y0 x1 y1
    set box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    set merged 1
    while {$merged} {
        set merged 0
        set rest {}
        foreach other $boxes {
            lassign $box a0 b0 a1 b1
            lassign $other c0 d0 c1 d1
            if {$a0 <= $c1 && $c0 <= $a1 && $b0 <= $d1 && $d0 <= $b1} {
                set box [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
                set merged 1
            } else {
                lappend rest $other
            }
        }
        set boxes $rest
    }
    lappend boxes $box
}
foreach box $boxes {
    puts [format "$tag: keep-out box (%.2f, %.2f) - (%.2f, %.2f) um" {*}[lmap v $box {expr {double($v) / $dbu}}]]
}

proc overlaps {inst box} {
    set b [$inst getBBox]
    lassign $box x0 y0 x1 y1
    expr {[$b xMin] < $x1 && $x0 < [$b xMax] && [$b yMin] < $y1 && $y0 < [$b yMax]}
}
# a buffer of the clock trunk: a pin on a trunk net (double-width rule), whose
# wires the routing runs hold. Leaf gates, feeders and registers may move.
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getNonDefaultRule] ne "NULL"} { return 1 }
    }
    return 0
}

# cells to move
set movers {}
set old_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} continue
    foreach box $boxes {
        if {[overlaps $inst $box]} {
            if {[clock_cell $inst]} {
                puts "$tag: [$inst getName] ([[$inst getMaster] getName]) is a trunk buffer in a keep-out box and stays"
            } else {
                lappend movers $inst
                set b [$inst getBBox]
                lappend old_boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
            }
            break
        }
    }
}
puts "$tag: [llength $movers] cells in the keep-out boxes move: [lmap inst $movers {$inst getName}]"

grt::set_congestion_iterations 5
grt::set_allow_congestion 1
global_route -start_incremental

# legalisation with the boxes blocked and every other cell locked
set blockages [lmap box $boxes {odb::dbBlockage_create $block {*}$box}]
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $movers} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# the legaliser moves a cell only from an illegal place: each mover starts
# just outside its box, on the side nearest to it, and is legalised from there
foreach inst $movers {
    set b [$inst getBBox]
    foreach box $boxes {
        if {![overlaps $inst $box]} continue
        lassign $box x0 y0 x1 y1
        set width [expr {[$b xMax] - [$b xMin]}]
        set centre [expr {([$b xMin] + [$b xMax]) / 2}]
        if {$centre - $x0 < $x1 - $centre} {
            set x [expr {$x0 - $width}]
        } else {
            set x $x1
        }
        $inst setLocation $x [$b yMin]
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set still 0
foreach inst $movers {
    foreach box $boxes {
        if {[overlaps $inst $box]} {
            puts "$tag: [$inst getName] still overlaps a keep-out box"
            incr still
        }
    }
}
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
if {$still} { fail "$still moved cells still overlap a keep-out box" }
set moved 0.0
foreach inst $movers old $old_boxes {
    set b [$inst getBBox]
    set moved [expr {max($moved, abs([$b xMin] - [lindex $old 0]) + abs([$b yMin] - [lindex $old 1]))}]
}
puts [format "$tag: %d cells moved, at most %.2f um" [llength $movers] [expr {$moved / $dbu}]]
# CLEAR_DRY=1 stops here, for a look at the moves without routing
if {[info exists ::env(CLEAR_DRY)]} { exit 0 }

# wires removed: nets of the moved cells and of their neighbours (old and new
# places), and the nets named in the markers; trunk nets only when named
set near [expr {3 * $dbu}]
set areas $old_boxes
foreach inst $movers {
    set b [$inst getBBox]
    lappend areas [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}
set touched $movers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || $inst in $movers} continue
    set b [$inst getBBox]
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$b xMin] <= $x1 + $near && $x0 - $near <= [$b xMax] && [$b yMin] <= $y1 + $near && $y0 - $near <= [$b yMax]} {
            lappend touched $inst
            break
        }
    }
}
# A clock net below the trunk (a feeder's or a leaf gate's) loses its wire only
# when one of its pins moved, so that the fewest clock pins need new access.
# (In the trials on r27's third pass a leaf gate's clock pin about 550 um from
# every box had no access point (DRT-1231) with this rule and without it; the
# rounds below get past such a pin.)
foreach inst $movers { set is_mover([$inst getName]) 1 }
proc removable {net moved} {
    if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} { return 0 }
    if {[$net getSigType] eq "CLOCK" && !$moved} { return 0 }
    return 1
}
set nets {}
foreach inst $touched {
    set moved [info exists is_mover([$inst getName])]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[removable $net $moved]} { lappend nets $net }
    }
}
foreach name $named {
    set net [$block findNet $name]
    if {[removable $net 0]} { lappend nets $net }
}
set rerouted 0
foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "$tag: wires of $rerouted nets removed around [llength $touched] cells"
global_route -end_incremental -allow_congestion
free_reported_trunk $drc_in $tag
free_trunk_conflicts $tag
write_db $prepared
} else {
    # A held run of the round before found pins without an access point
    # (DRT-1231). The router found access to them with the trunk not held, so
    # held trunk wires near them block it: the trunk nets with a wire within
    # 20 um of such a pin's cell are freed, as is the pin's own net, and the
    # routing runs again held, in a process of its own (a second held run in
    # one session stops with DRT-0053, flow/route_retry.tcl).
    if {![file exists $pins_file]} { fail "round $round without $pins_file" }
    set pins [split [string trim [read [set channel [open $pins_file]]]] "\n"]
    close $channel
    set margin [expr {20 * $dbu}]
    set freed {}
    foreach pin $pins {
        set split [string last / $pin]
        # the router prints the name with its brackets escaped; the database
        # may hold it either way
        set inst_name [string range $pin 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
        if {$inst eq "NULL"} { fail "cell of $pin not found" }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} { odb::dbWire_destroy [$net getWire] }
        set b [$inst getBBox]
        set x0 [expr {[$b xMin] - $margin}]; set y0 [expr {[$b yMin] - $margin}]
        set x1 [expr {[$b xMax] + $margin}]; set y1 [expr {[$b yMax] + $margin}]
        foreach trunk [trunk_to_hold] {
            set tnet [$block findNet $trunk]
            set wire [$tnet getWire]
            if {$wire eq "NULL"} continue
            set near 0
            foreach shape [trunk_wire_shapes $wire] {
                if {[lindex $shape 0] eq "rect"} {
                    lassign [lrange $shape 2 5] sx0 sy0 sx1 sy1
                } else {
                    lassign [lrange $shape 3 4] sx0 sy0
                    set sx1 $sx0; set sy1 $sy0
                }
                if {$sx0 <= $x1 && $x0 <= $sx1 && $sy0 <= $y1 && $y0 <= $sy1} { set near 1; break }
            }
            if {$near} {
                odb::dbWire_destroy $wire
                lappend freed $trunk
            }
        }
    }
    puts "$tag: round $round: [llength $pins] pins without an access point: $pins; trunk nets freed: $freed"
    write_db $prepared
}

lassign [held_route $report_dir/${tag}_drc.rpt $iterations $tag] outcome detail
if {$outcome eq "pins"} {
    set channel [open $pins_file w]
    puts $channel [join $detail "\n"]
    close $channel
    puts "$tag: round $round stopped at pins without an access point: $detail"
    exit 3
}
if {$outcome ne "ok"} { fail "detailed_route: $detail" }
file delete -force $prepared $pins_file
write_db $result_dir/8_2_clear.odb
set message [route_open_nets $report_dir/${tag}_drc.rpt $iterations $tag]
write_db $result_dir/8_2_clear.odb
if {$message ne ""} { fail $message }
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_macros
if {[catch { check_placement -verbose -report_file_name $report_dir/${tag}_check.rpt } message]} {
    fail "check_placement: $message"
}
