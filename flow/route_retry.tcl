# Detailed routing that gets past DRT-1231. The router stops at a pin that it
# finds no access point for, also on nets that a repair did not touch. That
# pin's net loses its wire too, and the router runs again, at most three times.
# Returns an empty string when the router finished, else the router's message.
# The routed trunk is held through each run (flow/trunk_hold.tcl), and its
# wires must come out of the router as they went in. The router cannot move a
# held shape, so a violation between a held trunk wire and another net can
# stay; the held trunk nets that the router's last violations name are listed,
# and the next routing run frees them (free_reported_trunk). It is not done
# here: a second held run in the same session stopped at its first pass with
# DRT-0053 in r24's antenna round and second ECO pass, so each held run that
# must follow another is a process of its own. A run that must follow in the
# same session (past DRT-1231, or for nets left open) holds nothing, and the
# router may then reroute trunk nets as before r24 (first_held 0 from
# route_open_nets).
source flow/trunk_hold.tcl
source flow/guide_detours.tcl

# the report of a routing run's global-route detours (flow/guide_detours.tcl),
# beside its router report
proc detour_report {drc_report} {
    return [regsub {(_drc)?\.rpt$} $drc_report {_detours.rpt}]
}

proc route_retry {drc_report iterations tag {first_held 1}} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set hold [expr {$attempt == 1 && $first_held}]
        mend_guide_detours $tag [detour_report $drc_report]
        set held {}
        if {$hold} {
            set held [trunk_to_hold]
            set trunk_before [trunk_signature $held]
            hold_trunk $tag
        } else {
            puts "$tag: routing again in this session, with the trunk not held"
        }
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc $drc_report \
                -droute_end_iter $iterations \
                -verbose 1
        } message]
        set output [utl::teeStringEnd]
        if {$hold} { release_trunk $tag }
        if {$hold && [trunk_signature $held] ne $trunk_before} {
            return "the router changed a held trunk net's wire"
        }
        if {!$failed} {
            set blocked [trunk_nets_in_report $drc_report $held]
            if {[llength $blocked]} {
                puts "$tag: held trunk nets in the router's last violations, freed at the next routing run: $blocked"
            }
            return ""
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {$attempt == 3 || ![llength $pins]} { return $message }
        foreach {line pin_name} $pins {
            # the router prints the name with its brackets escaped; the
            # database may hold it either way
            set split [string last / $pin_name]
            set inst_name [string range $pin_name 0 [expr {$split - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
            if {$inst eq "NULL"} { return "$pin_name not found" }
            set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
            if {$net eq "NULL"} { return "$pin_name has no net" }
            if {[$net getNonDefaultRule] ne "NULL"} { return "$pin_name of held trunk net [$net getName] has no access point" }
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            puts "$tag: wire of [$net getName] removed for $pin_name"
        }
    }
}

# Nets that the routed database holds in pieces (flow/net_opens.tcl): trunk
# runs that the router wrote as zero-length paths are written again first; a
# net still open then loses its wire and is routed again, at most twice.
# Returns an empty string when no net is open, else a message that names them.
source flow/net_opens.tcl
proc route_open_nets {drc_report iterations tag} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set nets {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} { lappend nets $net }
        }
        set open [open_nets $nets]
        puts "$tag: [llength $open] nets open after routing (check $attempt)"
        if {![llength $open]} { return "" }
        set open_objects [lmap item $open {$block findNet [lindex $item 0]}]
        set written [rejoin_trunk_runs $open_objects $tag]
        set open [open_nets $open_objects]
        puts "$tag: $written trunk runs written again, [llength $open] nets still open"
        if {![llength $open]} { return "" }
        foreach item [lrange $open 0 9] {
            lassign $item name groups
            puts "$tag: open: $name in [llength $groups] pieces: [join [lmap group $groups {join $group ,}] { | }]"
        }
        if {$attempt == 3} {
            return "[llength $open] nets still open after two reroutes: [lmap item [lrange $open 0 9] {lindex $item 0}]"
        }
        foreach item $open {
            set net [$block findNet [lindex $item 0]]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        set message [route_retry $drc_report $iterations $tag 0]
        if {$message ne ""} { return "detailed_route after removing open nets' wires: $message" }
    }
}

# Held routing in rounds, one process a round. A held run that stops at pins
# without an access point (DRT-1231) does not go on with the trunk not held in
# the same session: in r27's clearing stage and r28's second ECO pass that run
# fell only to 2,208 violations in ten passes and to 4,922 in twelve. Instead
# the round writes its database before routing (prepared) and the pins
# (pins_file) and ends the process with status 3; the next round
# (flow/route_resume.tcl) frees the trunk nets with a wire within 20 um of
# each such pin's cell, and the pin's own net, and routes again held. In
# r27's clearing stage (three trunk nets freed) and r28's second ECO pass
# (none within 20 um, only the pin's net's wire removed) the second round got
# past its pin. Returns an empty string when the router finished, else its
# message.
proc held_route_round {drc_report iterations tag prepared pins_file} {
    mend_guide_detours $tag [detour_report $drc_report]
    write_db $prepared
    set held [trunk_to_hold]
    set before [trunk_signature $held]
    hold_trunk $tag
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
    } message]
    set output [utl::teeStringEnd]
    release_trunk $tag
    if {[trunk_signature $held] ne $before} { return "the router changed a held trunk net's wire" }
    if {!$failed} {
        set blocked [trunk_nets_in_report $drc_report $held]
        if {[llength $blocked]} {
            puts "$tag: held trunk nets in the router's last violations, freed at the next routing run: $blocked"
        }
        file delete -force $prepared $pins_file
        return ""
    }
    set pins {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
        lappend pins $pin
    }
    if {![llength $pins]} { return $message }
    set channel [open $pins_file w]
    puts $channel [join $pins "\n"]
    close $channel
    puts "$tag: routing round stopped at pins without an access point: $pins"
    exit 3
}

# The trunk nets with a wire within margin_um of the cell of each pin in
# pins_file lose their wires, and so does each pin's own net (not a trunk
# net's). Returns the names of the trunk nets freed.
proc free_trunk_near_pins {pins_file margin_um tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {![file exists $pins_file]} { error "free_trunk_near_pins: $pins_file is missing" }
    set channel [open $pins_file]
    set pins [split [string trim [read $channel]] "\n"]
    close $channel
    set margin [expr {round($margin_um * $dbu)}]
    set freed {}
    foreach pin $pins {
        # the router prints the name with its brackets escaped; the database
        # may hold it either way
        set split [string last / $pin]
        set inst_name [string range $pin 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
        if {$inst eq "NULL"} { error "free_trunk_near_pins: cell of $pin not found" }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm eq "NULL"} { error "free_trunk_near_pins: $pin not found" }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set b [$inst getBBox]
        set x0 [expr {[$b xMin] - $margin}]; set y0 [expr {[$b yMin] - $margin}]
        set x1 [expr {[$b xMax] + $margin}]; set y1 [expr {[$b yMax] + $margin}]
        foreach trunk [trunk_to_hold] {
            set wire [[$block findNet $trunk] getWire]
            if {$wire eq "NULL"} continue
            foreach shape [trunk_wire_shapes $wire] {
                if {[lindex $shape 0] eq "rect"} {
                    lassign [lrange $shape 2 5] sx0 sy0 sx1 sy1
                } else {
                    lassign [lrange $shape 3 4] sx0 sy0
                    set sx1 $sx0; set sy1 $sy0
                }
                if {$sx0 <= $x1 && $x0 <= $sx1 && $sy0 <= $y1 && $y0 <= $sy1} {
                    odb::dbWire_destroy $wire
                    lappend freed $trunk
                    break
                }
            }
        }
    }
    puts "$tag: [llength $pins] pins without an access point: $pins; trunk nets within $margin_um um freed: $freed"
    return $freed
}
