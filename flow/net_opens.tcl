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

# The groups of pins (inst/pin names) that the net's wire joins. An unrouted
# net with pins gives one group per pin.
proc net_pin_groups {net} {
    set objects {}
    set names {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set it [odb::dbWirePathItr]
        $it begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$it getNextPath $path]} {
            while {[$it getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lappend objects [net_opens_via_rects $shape]
                } else {
                    lappend objects [list [list [[$shape getTechLayer] getName] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
                lappend names ""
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
    }
    # union-find over objects; rectangles of one layer compared after a sort on x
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
    set groups [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set name [lindex $names $i]
        if {$name eq ""} continue
        set a $i; while {$parent($a) != $a} { set a $parent($a) }
        dict lappend groups $a $name
    }
    return [dict values $groups]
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
