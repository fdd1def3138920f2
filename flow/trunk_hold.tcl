# The clock trunk held through detailed routing.
#
# The detailed router reroutes trunk nets (the nets with the double-width
# rule) in its repair passes although their wires were kept, lays them on met1
# and met2, and writes some double-width runs back as empty paths: r23's ECO
# left 87 trunk nets open and 12.8% of the trunk on met1, against 1.5% after
# the first route, and every antenna round stopped on trunk nets that the
# router had broken in its own passes (DRT-0206; runs/r23_trunk_opens.rst).
#
# hold_trunk makes each routed trunk net special, with a copy of its wire's
# shapes as special wires, which the router reads as fixed shapes of that net:
# it routes other nets around them and neither reroutes nor writes the trunk.
# The regular wire is detached from its net meanwhile and the net's guides are
# set aside: with the wire left on a special net, the router took it for
# routing of a net that it does not route and stopped (DRT-0053, r24's first
# try). release_trunk takes the copies away, makes the nets regular again and
# gives each its own wire and guides back. Other nets keep the layers' own
# spacing to the held trunk, not the rule's wider spacing.

# The trunk nets that hold_trunk made special, by name, with their detached
# wires and their guides {layer via_layer x0 y0 x1 y1 congested jumper
# connected-to-pin}. The last two flags must come back too: r24's ECO gave the
# guides back without them, and the antenna round's router then routed none
# of the three trunk nets that it was to route again (each open at every pin).
set ::held_trunk {}
array set ::held_wire {}
array set ::held_guides {}

# A wire's shapes as {layer x0 y0 x1 y1} rectangles and {via name x y} vias,
# the via at its origin.
proc trunk_wire_shapes {wire} {
    set shapes {}
    set it [odb::dbWirePathItr]
    $it begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$it getNextPath $path]} {
        while {[$it getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set kind tech
                if {$via eq "NULL"} { set via [$shape getVia]; set kind block }
                set point [$path_shape cget -point]
                lappend shapes [list via $kind [$via getName] [$point x] [$point y]]
            } else {
                lappend shapes [list rect [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# The routed trunk nets that hold_trunk holds, by name
proc trunk_to_hold {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || ![llength [trunk_wire_shapes $wire]]} continue
        lappend names [$net getName]
    }
    return $names
}

proc hold_trunk {tag} {
    set block [ord::get_db_block]
    set tech [[$block getDataBase] getTech]
    if {[llength $::held_trunk]} { error "hold_trunk: the trunk is held already" }
    set count 0
    set shapes_total 0
    foreach name [trunk_to_hold] {
        set net [$block findNet $name]
        set wire [$net getWire]
        set shapes [trunk_wire_shapes $wire]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "rect"} {
                lassign $shape - layer x0 y0 x1 y1
                odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
            } else {
                lassign $shape - kind via_name x y
                if {$kind eq "tech"} {
                    set via [$tech findVia $via_name]
                } else {
                    set via [$block findVia $via_name]
                }
                if {$via eq "NULL"} { error "hold_trunk: via $via_name of $name not found" }
                odb::dbSBox_create $swire $via $x $y NONE
            }
            incr shapes_total
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via_layer [$guide getViaLayer]
            lappend guides [list [[$guide getLayer] getName] \
                [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
                [$guide isJumper] [$guide isConnectedToTerm]]
        }
        set ::held_guides([$net getName]) $guides
        $net clearGuides
        $wire detach
        set ::held_wire([$net getName]) $wire
        $net setSpecial
        lappend ::held_trunk [$net getName]
        incr count
    }
    puts "$tag: trunk held: $count nets, $shapes_total shapes as special wires"
    return $count
}

proc release_trunk {tag} {
    set block [ord::get_db_block]
    set count 0
    foreach name $::held_trunk {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "release_trunk: net $name is gone" }
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} { error "release_trunk: the router wrote a wire on held net $name" }
        $::held_wire($name) attach $net
        set tech [[$block getDataBase] getTech]
        foreach guide $::held_guides($name) {
            lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
            set restored [odb::dbGuide_create $net [$tech findLayer $layer] \
                [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}] \
                [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $restored setIsJumper $jumper
            $restored setIsConnectedToTerm $to_term
        }
        incr count
    }
    set ::held_trunk {}
    array unset ::held_wire
    array unset ::held_guides
    puts "$tag: trunk released: $count nets"
    return $count
}

# A signature of the trunk nets' wires (of the named nets, else of every
# routed trunk net), to show that the router kept them
proc trunk_signature {{names {}}} {
    set block [ord::get_db_block]
    set signature {}
    if {[llength $names]} {
        set nets [lmap name $names {$block findNet $name}]
    } else {
        set nets [$block getNets]
    }
    foreach net $nets {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        lappend signature [$net getName] [trunk_wire_shapes [$net getWire]]
    }
    return $signature
}

# Held trunk nets that a router's violation report names: the router cannot
# move a held shape, so a violation between a held trunk wire and another
# net's pin or wire stays (r24's ECO: 3 met1 spacing markers between trunk
# stubs of the bounded first route and signal nets).
proc trunk_nets_in_report {drc_report names} {
    if {![file exists $drc_report]} { error "trunk_nets_in_report: $drc_report is missing" }
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    set found {}
    foreach {match net} [regexp -all -inline {net:(\S+)} $text] {
        set net [string map {\\ ""} $net]
        if {$net in $names && $net ni $found} { lappend found $net }
    }
    return $found
}

# The trunk nets that the last held run's report names lose their wires, so
# that the next run routes them like any changed net (they keep their guides).
# Call it after repair_antennas: the antenna repair wrote wires from the global
# route onto trunk nets that had lost theirs, which the hold then kept as they
# were (r24's antenna round 2 held 118 of 123 trunk nets after freeing 14).
proc free_reported_trunk {drc_report tag} {
    set block [ord::get_db_block]
    set found [trunk_nets_in_report $drc_report [trunk_to_hold]]
    foreach name $found {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    puts "$tag: [llength $found] trunk nets named in $drc_report freed for routing: $found"
    return [llength $found]
}

# Trunk nets that a routing report names alone in a violation, a spacing or
# notch fault within the net's own wire. The router does not look at a held
# net's own shapes, so such a fault from the bounded first route stood through
# every held run: r25's sign-off found 5 routing markers, all on the three
# trunk nets that the first route's report names so (clktap_3_4_clk,
# clktree_1_9_clk and clktree_1_13_clk; a fourth, clktap_1_6_clk, had been
# freed for a conflict).
proc trunk_nets_alone_in_report {drc_report names} {
    if {![file exists $drc_report]} { error "trunk_nets_alone_in_report: $drc_report is missing" }
    set channel [open $drc_report]
    set found {}
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*srcs:\s+net:(\S+)\s*$} $line -> net]} continue
        set net [string map {\\ ""} $net]
        if {$net in $names && $net ni $found} { lappend found $net }
    }
    close $channel
    return $found
}

proc free_trunk_alone_in_report {drc_report tag} {
    set block [ord::get_db_block]
    set found [trunk_nets_alone_in_report $drc_report [trunk_to_hold]]
    foreach name $found {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    puts "$tag: [llength $found] trunk nets alone in a violation of $drc_report freed for routing: $found"
    return [llength $found]
}

# Trunk nets whose wires short or come closer than the layer's minimum spacing
# to another trunk net's wires or to the supply's special wires. The router
# reports no violation between two held nets, or between a held net and the
# supply, and cannot move either: r24's ECO database kept 8 shorts between
# trunk nets from the bounded first route, which sign-off's LVS found. Returns
# the names of the trunk nets involved.
proc trunk_conflicts {} {
    set block [ord::get_db_block]
    set tech [[$block getDataBase] getTech]
    set bin 20000
    set bins [dict create]
    foreach name [trunk_to_hold] {
        foreach shape [trunk_wire_shapes [[$block findNet $name] getWire]] {
            if {[lindex $shape 0] eq "rect"} {
                set rects [list [lrange $shape 1 end]]
            } else {
                lassign $shape - kind via_name x y
                set via [expr {$kind eq "tech" ? [$tech findVia $via_name] : [$block findVia $via_name]}]
                set rects {}
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    lappend rects [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            }
            foreach rect $rects {
                lassign $rect layer x0 y0 x1 y1
                for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                        dict lappend bins "$layer,$bx,$by" [list $x0 $y0 $x1 $y1 $name]
                    }
                }
            }
        }
    }
    set found {}
    # against the supply's special wires (rails, straps and their vias): the
    # router reads both as fixed, so it reports nothing between them either
    # (r24: 16 met2 spacing markers between trunk stubs and VGND, found by
    # sign-off's routing and DRC checks)
    foreach net [$block getNets] {
        if {![$net isSpecial] || $net in $::held_trunk} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set rects {}
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    lassign [$sbox getViaXY] x y
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                        lappend rects [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                    }
                } else {
                    lappend rects [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
                foreach rect $rects {
                    lassign $rect layer x0 y0 x1 y1
                    set spacing [[$tech findLayer $layer] getSpacing]
                    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                            if {![dict exists $bins "$layer,$bx,$by"]} continue
                            foreach item [dict get $bins "$layer,$bx,$by"] {
                                lassign $item ax0 ay0 ax1 ay1 aname
                                set dx [expr {max($x0 - $ax1, $ax0 - $x1, 0)}]
                                set dy [expr {max($y0 - $ay1, $ay0 - $y1, 0)}]
                                if {$dx * $dx + $dy * $dy < $spacing * $spacing && $aname ni $found} {
                                    lappend found $aname
                                }
                            }
                        }
                    }
                }
            }
        }
    }
    dict for {key items} $bins {
        set layer [lindex [split $key ,] 0]
        set spacing [[$tech findLayer $layer] getSpacing]
        set count [llength $items]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $items $i] ax0 ay0 ax1 ay1 aname
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $items $j] bx0 by0 bx1 by1 bname
                if {$aname eq $bname} continue
                # closer than the spacing in both directions (a corner counts
                # by its distance)
                set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
                set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
                if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
                    if {$aname ni $found} { lappend found $aname }
                    if {$bname ni $found} { lappend found $bname }
                }
            }
        }
    }
    return $found
}

# The trunk nets in conflict with each other lose their wires, so that the
# next run routes them like any changed net.
proc free_trunk_conflicts {tag} {
    set block [ord::get_db_block]
    set found [trunk_conflicts]
    foreach name $found {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    puts "$tag: [llength $found] trunk nets in shorts or spacing conflicts with each other freed for routing: $found"
    return [llength $found]
}
