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
proc route_retry {drc_report iterations tag {first_held 1}} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set hold [expr {$attempt == 1 && $first_held}]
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
