# Probe of the trunk hold (flow/trunk_hold.tcl) on a routed database, without
# the router: holding and releasing must give every trunk net its wire and
# guides back unchanged, and both checks that guard a routing run must fail on
# a bad input (a wire written on a held net; a trunk wire that changed).
# The router's violation report is read for held trunk nets: a report that
# names some (TRUNK_PROBE_DRC, such as r24's ECO report) must give them, and a
# report of signal nets only must give none. A trunk net named alone in a
# violation (a fault within its own wire) must be found, and one named with
# another net must not.
# Run with: TRUNK_PROBE_DB=DB TRUNK_PROBE_DRC=REPORT openroad -no_init -exit scripts/trunk_hold_probe.tcl
# Exits 1 if any case gives the wrong answer.

source flow/trunk_hold.tcl
read_db $::env(TRUNK_PROBE_DB)
set block [ord::get_db_block]

proc guide_signature {} {
    set signature {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via_layer [$guide getViaLayer]
            lappend signature [list [$net getName] [[$guide getLayer] getName] \
                [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
                [$guide isJumper] [$guide isConnectedToTerm]]
        }
    }
    return [lsort $signature]
}

set wrong 0
proc verdict {case expected got} {
    if {$expected eq $got} {
        puts "trunk_hold_probe: $case: $got, as expected"
    } else {
        puts "trunk_hold_probe: $case: $got, expected $expected (WRONG)"
        incr ::wrong
    }
}

set names [trunk_to_hold]

# 1. hold and release give wires and guides back
set wires [trunk_signature]
set guides [guide_signature]
set held [hold_trunk probe]
set special 0
foreach name $::held_trunk {
    set net [$block findNet $name]
    if {[$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getSWires]]} { incr special }
}
verdict "held nets special, wire detached, special wires present" $held $special
release_trunk probe
verdict "wires and guides after release" same \
    [expr {$wires eq [trunk_signature] && $guides eq [guide_signature] ? "same" : "changed"}]

# 2. a wire written on a held net must stop the release
hold_trunk probe
set name [lindex $::held_trunk 0]
set net [$block findNet $name]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[$block getDataBase] getTech] findLayer met3] ROUTED
$encoder addPoint 0 0
$encoder addPoint 1000 0
$encoder end
verdict "release with a wire written on held net $name" failed \
    [expr {[catch {release_trunk probe}] ? "failed" : "passed"}]

# 3. a changed trunk wire must show in the signature
set net [$block findNet [lindex [trunk_signature] 0]]
set before [trunk_signature]
odb::dbWire_destroy [$net getWire]
verdict "signature after removing [$net getName]'s wire" changed \
    [expr {$before eq [trunk_signature] ? "same" : "changed"}]

# 4. and 5. the router's report, read for trunk nets
set found [trunk_nets_in_report $::env(TRUNK_PROBE_DRC) $names]
puts "trunk_hold_probe: trunk nets in $::env(TRUNK_PROBE_DRC): $found"
verdict "trunk nets named in the router's report" some [expr {[llength $found] ? "some" : "none"}]
set signal_only [file tempfile signal_report]
puts $signal_only "violation type: Metal Spacing\n\tsrcs: net:u_builder/net9664 net:net1190\n\tbbox = (1.0 2.0) - (1.1 2.1) on Layer met1"
close $signal_only
verdict "trunk nets named in a report of signal nets" none \
    [expr {[llength [trunk_nets_in_report $signal_report $names]] ? "some" : "none"}]
file delete $signal_report

# 6. and 7. trunk nets alone in a violation (own-wire faults)
lassign $names alone paired
set mixed [file tempfile mixed_report]
puts $mixed "violation type: Metal Spacing\n\tsrcs: net:$alone\n\tbbox = (1.0 2.0) - (1.1 2.1) on Layer met3"
puts $mixed "violation type: Metal Spacing\n\tsrcs: net:$paired net:net1190\n\tbbox = (1.0 2.0) - (1.1 2.1) on Layer met1"
close $mixed
verdict "trunk nets alone in a violation, one alone and one paired" $alone \
    [trunk_nets_alone_in_report $mixed_report $names]
set paired_only [file tempfile paired_report]
puts $paired_only "violation type: Metal Spacing\n\tsrcs: net:$paired net:net1190\n\tbbox = (1.0 2.0) - (1.1 2.1) on Layer met1"
close $paired_only
verdict "trunk nets alone in a report of paired violations" {} \
    [trunk_nets_alone_in_report $paired_report $names]
file delete $mixed_report $paired_report

exit [expr {$wrong ? 1 : 0}]
