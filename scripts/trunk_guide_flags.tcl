# Gives the trunk nets' guides back their jumper and connected-to-pin flags.
#
# Until the fix in flow/trunk_hold.tcl, releasing the held trunk gave each
# trunk net its guides back without these two flags: r24's ECO database has
# none of the 659 connected-to-pin flags that the first route's trunk guides
# carry, and the antenna round's router then left the three trunk nets that it
# was to route again open at every pin. The ECO keeps the trunk's wires and
# guides, so the first route's guides are the ECO's, flags included.
#
# dump:  TRUNK_GUIDES=FILE TRUNK_GUIDES_DB=8_route.odb openroad -no_init -exit scripts/trunk_guide_flags.tcl
# apply: TRUNK_GUIDES=FILE TRUNK_GUIDES_DB=8_2_eco.odb TRUNK_GUIDES_OUT=OUT.odb openroad -no_init -exit scripts/trunk_guide_flags.tcl
# apply fails unless every trunk guide of the database is found in FILE.

read_db $::env(TRUNK_GUIDES_DB)
proc guide_key {net guide} {
    set box [$guide getBox]
    return [list [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![info exists ::env(TRUNK_GUIDES_OUT)]} {
    set out [open $::env(TRUNK_GUIDES) w]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        foreach guide [$net getGuides] {
            puts $out [list [guide_key $net $guide] [$guide isJumper] [$guide isConnectedToTerm]]
            incr count
        }
    }
    close $out
    puts "trunk_guide_flags: $count trunk guides written to $::env(TRUNK_GUIDES)"
    exit 0
}
set in [open $::env(TRUNK_GUIDES)]
while {[gets $in line] >= 0} {
    lassign $line key jumper to_term
    set flags($key) [list $jumper $to_term]
}
close $in
set matched 0
set missing 0
set to_term_count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    foreach guide [$net getGuides] {
        set key [guide_key $net $guide]
        if {![info exists flags($key)]} { incr missing; continue }
        lassign $flags($key) jumper to_term
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
        incr to_term_count $to_term
        incr matched
    }
}
puts "trunk_guide_flags: $matched trunk guides matched ($to_term_count connected to a pin), $missing not found"
if {$missing} {
    puts stderr "trunk_guide_flags: $missing trunk guides are not in $::env(TRUNK_GUIDES)"
    exit 1
}
write_db $::env(TRUNK_GUIDES_OUT)
