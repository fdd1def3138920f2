# Notches within a trunk net's own shapes, filled.
#
# The detailed router does not check a held net's own shapes, and its
# checker judges a trunk net by the trunk's double spacing, so a notch in one
# trunk net reaches sign-off unseen: in r28's final database the met3 patch
# (RECT -600 -150 0 150) at the met3-met4 via of clktap_4_23_clk at
# (2451.11, 1031.90) um ended 0.23 um below the same net's double-width run,
# under met3's 0.30 um spacing (sign-off's routing check and DRC, m3.2).
#
# For each net with a nondefault rule, on met1 to met4: two of its shapes
# (wires, patches and via enclosures) that do not touch, whose projections
# overlap and whose gap is under the layer's spacing, make a notch unless the
# net's other shapes cover the gap. Each notch is filled with a patch of the
# net's own metal over the gap, which lies between its two shapes. Two shapes
# that face each other only corner to corner are counted, not filled.
# NOTCH_IN names the input; writes 8_7_notch.odb and reports/notch.rpt, and
# fails if a notch is still found after the fill.

source flow/settings.tcl
source flow/trunk_hold.tcl

# A wire's patches (RECT in DEF): {layer x0 y0 x1 y1} each. The wire path
# iterator does not return them, and the decoder gives their point and layer
# but not their offsets, which the wire's own data holds after each RECT
# opcode (WOP_RECT, 14, then three operands).
proc notch_patches {wire} {
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == 12} break
        if {$op == 8} { lappend points [list [[$decoder getLayer] getName] {*}[$decoder getPoint]] }
    }
    set patches {}
    set k 0
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 15) != 14} continue
        if {$k >= [llength $points]} { error "notch_patches: more RECT opcodes than the decoder's patches" }
        lassign [lindex $points $k] layer x y
        set offsets [lmap j {0 1 2 3} {$wire getData [expr {$i + $j}]}]
        lassign $offsets dx0 dy0 dx1 dy1
        lappend patches [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        incr k
        incr i 3
    }
    if {$k != [llength $points]} { error "notch_patches: [llength $points] patches decoded, $k RECT opcodes" }
    return $patches
}

# a net's rectangles on one layer, via enclosures and patches included
proc notch_rects {net layer_name} {
    set rects {}
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    foreach patch [notch_patches [$net getWire]] {
        if {[lindex $patch 0] eq $layer_name} { lappend rects [lrange $patch 1 4] }
    }
    foreach shape [trunk_wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "rect"} {
            if {[lindex $shape 1] eq $layer_name} { lappend rects [lrange $shape 2 5] }
            continue
        }
        lassign $shape - kind via_name x y
        set via [expr {$kind eq "tech" ? [$tech findVia $via_name] : [$block findVia $via_name]}]
        if {$via eq "NULL"} { error "notch_rects: via $via_name of [$net getName] not found" }
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
            lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $rects
}

# whether the rectangles cover the box
proc notch_covered {box rects} {
    lassign $box bx0 by0 bx1 by1
    set xs [list $bx0 $bx1]
    set ys [list $by0 $by1]
    set near {}
    foreach r $rects {
        lassign $r x0 y0 x1 y1
        if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} continue
        lappend near $r
        foreach x [list $x0 $x1] { if {$x > $bx0 && $x < $bx1} { lappend xs $x } }
        foreach y [list $y0 $y1] { if {$y > $by0 && $y < $by1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
            set inside 0
            foreach r $near {
                lassign $r x0 y0 x1 y1
                if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} { set inside 1; break }
            }
            if {!$inside} { return 0 }
        }
    }
    return 1
}

# The notches of a net on a layer: {gap boxes} and the count of corner pairs
proc notch_find {rects spacing} {
    set gaps {}
    set corners 0
    set n [llength $rects]
    for {set i 0} {$i < $n} {incr i} {
        lassign [lindex $rects $i] ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
            lassign [lindex $rects $j] bx0 by0 bx1 by1
            if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} continue
            set ox [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set oy [expr {min($ay1, $by1) - max($ay0, $by0)}]
            if {$ox > 0} {
                set gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
                if {$gap >= $spacing} continue
                set box [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
            } elseif {$oy > 0} {
                set gap [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
                if {$gap >= $spacing} continue
                set box [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
            } else {
                set dx [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
                set dy [expr {max($ay0, $by0) - min($ay1, $by1)}]
                if {hypot($dx, $dy) < $spacing} { incr corners }
                continue
            }
            if {![notch_covered $box $rects]} { lappend gaps $box }
        }
    }
    return [list [lsort -unique $gaps] $corners]
}

# every trunk net's notches: {net layer box} each, and the corner count
proc notch_scan {} {
    set tech [ord::get_db_tech]
    set found {}
    set corners 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        foreach layer_name {met1 met2 met3 met4} {
            set spacing [[$tech findLayer $layer_name] getSpacing]
            lassign [notch_find [notch_rects $net $layer_name] $spacing] gaps count
            incr corners $count
            foreach box $gaps { lappend found [list $net $layer_name $box] }
        }
    }
    return [list $found $corners]
}

read_db $result_dir/$::env(NOTCH_IN).odb
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tech [ord::get_db_tech]
lassign [notch_scan] found corners
set report [open $report_dir/notch.rpt w]
puts $report "trunk nets' own notches in $::env(NOTCH_IN): [llength $found] filled; $corners corner pairs under spacing (not filled)"
foreach item $found {
    lassign $item net layer_name box
    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    $encoder addPoint $cx $cy
    $encoder addRect [expr {$x0 - $cx}] [expr {$y0 - $cy}] [expr {$x1 - $cx}] [expr {$y1 - $cy}]
    $encoder end
    puts $report [format "%s %s gap (%.3f, %.3f) to (%.3f, %.3f) um filled" [$net getName] $layer_name \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
lassign [notch_scan] left left_corners
puts $report "after the fill: [llength $left] notches"
close $report
puts "notch: [llength $found] notches in trunk nets' own shapes filled, [llength $left] left; $corners corner pairs under spacing"
if {[llength $left]} { fail "[llength $left] trunk notches left after the fill" }
write_db $result_dir/8_7_notch.odb
