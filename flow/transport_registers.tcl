# Registers that carry a flag across the core, placed along their route.
#
# The factorizer registers its pivot clamp flag twice (RTL commit 4ce0171),
# since the compare sits by the lanes and the sequencer's status register on
# the west side, too far apart for one cycle. The global placer sees no timing
# and put both registers beside the sequencer (x = 80 um in run r22), so the
# first one's input ran 2.4 mm through nine wire buffers and missed setup by
# 0.612 ns at global routing. Each chain here is {first second}: first goes
# beside the cell that drives its D input, second halfway between first and
# the loads of its Q output. Legalisation follows.

proc transport_chain_point {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [llength $iterms]
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

proc place_transport_registers {chains} {
    set block [ord::get_db_block]
    set moved 0
    foreach chain $chains {
        lassign $chain first_name second_name
        set first [$block findInst $first_name]
        set second [$block findInst $second_name]
        if {$first eq "NULL" || $second eq "NULL"} { fail "transport register $first_name or $second_name not found" }
        set data [[$first findITerm D] getNet]
        set link [[$first findITerm Q] getNet]
        if {[[$second findITerm D] getNet] ne $link} { fail "$second_name does not take $first_name's output" }
        set drivers {}
        foreach iterm [$data getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        set loads {}
        foreach iterm [[[$second findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $drivers] != 1 || ![llength $loads]} { fail "transport chain $first_name: [llength $drivers] drivers, [llength $loads] loads" }
        lassign [transport_chain_point $drivers] source_x source_y
        lassign [transport_chain_point $loads] sink_x sink_y
        $first setLocation $source_x $source_y
        $second setLocation [expr {($source_x + $sink_x) / 2}] [expr {($source_y + $sink_y) / 2}]
        set dbu [expr {double([$block getDbUnitsPerMicron])}]
        puts [format "place: %s at (%.0f, %.0f) um, %s at (%.0f, %.0f) um, its loads at (%.0f, %.0f) um" \
            $first_name [expr {$source_x / $dbu}] [expr {$source_y / $dbu}] \
            $second_name [expr {($source_x + $sink_x) / 2 / $dbu}] [expr {($source_y + $sink_y) / 2 / $dbu}] \
            [expr {$sink_x / $dbu}] [expr {$sink_y / $dbu}]]
        incr moved 2
    }
    return $moved
}
