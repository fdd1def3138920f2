# Opens in a routed net, found from the database's geometry: wire segments,
# the layers of each via, and the pins' shapes are joined where they overlap on
# one layer, and a net whose pins fall into more than one group is open.
#
# The detailed router's own connectivity check passed in r21's and r22's ECO
# stages, yet the databases that they wrote held 76 and 65 trunk nets in
# pieces (a double-width met3 or met4 run between two vias missing, with a
# zero-length stub left at one end); the router found them only when it read
# the database again in the antenna round (DRT-0206), and sign-off's LVS and
# parasitics checks found the same nets. r22's bounded first route (8_route.odb)
# had none. This check reads the database that the stage writes.

# Rectangles on routing layers: {layer x0 y0 x1 y1}
proc net_opens_via_rects {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    set bbox [$via getBBox]
    set dx [expr {[$shape xMin] - [$bbox xMin]}]
    set dy [expr {[$shape yMin] - [$bbox yMin]}]
    set rects {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend rects [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    return $rects
}

# The net's objects for the check: each a list of rectangles {layer x0 y0 x1
# y1}, with the pin's name for a pin ("" for wire and via shapes) and the via's
# centre for a via. Also the start of every path that holds no shape: a
# zero-length path on met3 or met4 is what the lost trunk runs left behind.
proc net_objects {net} {
    set objects {}
    set names {}
    set centres {}
    set empty_paths {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set it [odb::dbWirePathItr]
        $it begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$it getNextPath $path]} {
            set count 0
            while {[$it getNextShape $path_shape]} {
                incr count
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lappend objects [net_opens_via_rects $shape]
                    set point [$path_shape cget -point]
                    lappend centres [list [$point x] [$point y]]
                } else {
                    lappend objects [list [list [[$shape getTechLayer] getName] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                    lappend centres {}
                }
                lappend names ""
            }
            if {$count == 0} {
                set point [$path cget -point]
                lappend empty_paths [list [[$path cget -layer] getName] [$point x] [$point y]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set rects {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] ne "ROUTING"} continue
            lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        if {![llength $rects]} { error "net_opens: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
        lappend objects $rects
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend centres {}
    }
    foreach bterm [$net getBTerms] {
        set rects {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend objects $rects
        lappend names "port [$bterm getName]"
        lappend centres {}
    }
    return [list $objects $names $centres $empty_paths]
}

# The root of each object's piece: objects are joined where rectangles of one
# layer overlap (union-find, rectangles compared after a sort on x).
proc net_object_roots {objects} {
    set count [llength $objects]
    for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
    set by_layer [dict create]
    for {set i 0} {$i < $count} {incr i} {
        foreach rect [lindex $objects $i] {
            dict lappend by_layer [lindex $rect 0] [list {*}[lrange $rect 1 end] $i]
        }
    }
    dict for {layer rects} $by_layer {
        set active {}
        foreach rect [lsort -integer -index 0 $rects] {
            lassign $rect x0 y0 x1 y1 i
            set still {}
            foreach other $active {
                lassign $other ox0 oy0 ox1 oy1 j
                if {$ox1 < $x0} continue
                lappend still $other
                if {$oy0 <= $y1 && $y0 <= $oy1} {
                    set a $i; while {$parent($a) != $a} { set a $parent($a) }
                    set b $j; while {$parent($b) != $b} { set b $parent($b) }
                    if {$a != $b} { set parent($a) $b }
                }
            }
            lappend still $rect
            set active $still
        }
    }
    set roots {}
    for {set i 0} {$i < $count} {incr i} {
        set a $i; while {$parent($a) != $a} { set a $parent($a) }
        lappend roots $a
    }
    return $roots
}

# The groups of pins (inst/pin names) that the net's wire joins. An unrouted
# net with pins gives one group per pin.
proc net_pin_groups {net} {
    lassign [net_objects $net] objects names
    set roots [net_object_roots $objects]
    set groups [dict create]
    foreach name $names root $roots {
        if {$name eq ""} continue
        dict lappend groups $root $name
    }
    return [dict values $groups]
}

# Shapes of all nets on the given layers, by 20 um bin: {x0 y0 x1 y1 net_name}
proc net_opens_shape_bins {layer_names} {
    set bins [dict create]
    set bin 20000
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [$net getName]
        set it [odb::dbWirePathItr]
        $it begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$it getNextPath $path]} {
            while {[$it getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set rects [net_opens_via_rects $shape]
                } else {
                    set rects [list [list [[$shape getTechLayer] getName] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
                foreach rect $rects {
                    lassign $rect layer x0 y0 x1 y1
                    if {$layer ni $layer_names} continue
                    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                            dict lappend bins "$layer,$bx,$by" [list $x0 $y0 $x1 $y1 $name]
                        }
                    }
                }
            }
        }
    }
    return $bins
}

# Whether a rectangle on the layer comes within the spacing of another net's shape
proc net_opens_conflicts {bins layer x0 y0 x1 y1 net_name spacing} {
    set bin 20000
    for {set bx [expr {($x0 - $spacing) / $bin}]} {$bx <= ($x1 + $spacing) / $bin} {incr bx} {
        for {set by [expr {($y0 - $spacing) / $bin}]} {$by <= ($y1 + $spacing) / $bin} {incr by} {
            if {![dict exists $bins "$layer,$bx,$by"]} continue
            foreach other [dict get $bins "$layer,$bx,$by"] {
                lassign $other ox0 oy0 ox1 oy1 name
                if {$name eq $net_name} continue
                if {$ox0 < $x1 + $spacing && $x0 - $spacing < $ox1 && $oy0 < $y1 + $spacing && $y0 - $spacing < $oy1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Trunk runs that the detailed router wrote as zero-length paths are written
# again. The ECO databases of r22 and r23 held every open trunk net so: a
# double-width met3 or met4 run that starts at a via was left as an empty path
# at that via, and the piece beyond it begins on the same track (r23's first
# pass: 87 open nets, the root's among them, each with such paths). The
# router's own count of violations had reached 0 before it wrote them, and its
# check of the written database (drt::check_drc_cmd) finds minimum-area and cut
# spacing markers at those stubs; the rewritten runs clear them.
# From each empty path the run goes along the layer's direction to the nearest
# via of another piece of the net whose centre lies on that track, or else to
# the nearest shape of another piece that the track meets; a run that would
# come within the layer's minimum spacing of another net is not written. The
# runs take the net's rule. Returns the number of runs written; the caller
# checks the nets again, and sign-off's DRC and LVS judge the result.
proc rejoin_trunk_runs {nets tag} {
    set tech [ord::get_db_tech]
    set candidates {}
    foreach net $nets {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
        lappend candidates $net
    }
    if {![llength $candidates]} { return 0 }
    set bins [net_opens_shape_bins {met3 met4}]
    set written 0
    foreach net $candidates {
        set rule [$net getNonDefaultRule]
        lassign [net_objects $net] objects names centres empty_paths
        if {![llength $empty_paths]} continue
        set roots [net_object_roots $objects]
        set pin_roots {}
        foreach name $names root $roots {
            if {$name ne "" && $root ni $pin_roots} { lappend pin_roots $root }
        }
        if {[llength $pin_roots] < 2} continue
        # pieces that a written run has joined count as one (alias of a root)
        set alias [dict create]
        set runs {}
        foreach empty $empty_paths {
            lassign $empty layer_name x y
            set layer [$tech findLayer $layer_name]
            set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
            set half [expr {[[$rule getLayerRule $layer] getWidth] / 2}]
            set spacing [$layer getSpacing]
            set own ""
            foreach rects $objects root $roots {
                foreach rect $rects {
                    lassign $rect l x0 y0 x1 y1
                    if {$l eq $layer_name && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} { set own $root }
                }
            }
            if {$own eq ""} continue
            while {[dict exists $alias $own]} { set own [dict get $alias $own] }
            # {rank distance end_x end_y root}: a via centre on the track ranks first
            set options {}
            foreach rects $objects root $roots centre $centres {
                while {[dict exists $alias $root]} { set root [dict get $alias $root] }
                if {$root == $own} continue
                foreach rect $rects {
                    lassign $rect l x0 y0 x1 y1
                    if {$l ne $layer_name} continue
                    if {$horizontal} {
                        if {$y < $y0 || $y > $y1} continue
                        if {$x0 > $x} { set end [list $x0 $y] } elseif {$x1 < $x} { set end [list $x1 $y] } else continue
                        set rank 1
                        if {[llength $centre] && [lindex $centre 1] == $y} { set end $centre; set rank 0 }
                    } else {
                        if {$x < $x0 || $x > $x1} continue
                        if {$y0 > $y} { set end [list $x $y0] } elseif {$y1 < $y} { set end [list $x $y1] } else continue
                        set rank 1
                        if {[llength $centre] && [lindex $centre 0] == $x} { set end $centre; set rank 0 }
                    }
                    set distance [expr {abs([lindex $end 0] - $x) + abs([lindex $end 1] - $y)}]
                    lappend options [list $rank $distance {*}$end $root]
                }
            }
            foreach option [lsort -integer -index 1 [lsort -integer -index 0 $options]] {
                lassign $option rank distance end_x end_y root
                set rx0 [expr {min($x, $end_x) - $half}]
                set ry0 [expr {min($y, $end_y) - $half}]
                set rx1 [expr {max($x, $end_x) + $half}]
                set ry1 [expr {max($y, $end_y) + $half}]
                if {[net_opens_conflicts $bins $layer_name $rx0 $ry0 $rx1 $ry1 [$net getName] $spacing]} continue
                lappend runs [list $layer_name $x $y $end_x $end_y]
                dict set alias $root $own
                break
            }
        }
        if {![llength $runs]} continue
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        foreach run $runs {
            lassign $run layer_name x y end_x end_y
            set layer [$tech findLayer $layer_name]
            $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
            $encoder addPoint $x $y
            $encoder addPoint $end_x $end_y
            puts "$tag: trunk run rewritten: [$net getName] $layer_name ($x, $y) to ($end_x, $end_y)"
            incr written
        }
        $encoder end
    }
    return $written
}

# Nets of the list that are in pieces, each as {net_name groups}
proc open_nets {nets} {
    set found {}
    foreach net $nets {
        set groups [net_pin_groups $net]
        if {[llength $groups] > 1} { lappend found [list [$net getName] $groups] }
    }
    return $found
}
