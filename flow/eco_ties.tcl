# SRAM pins tied far from their tie cell get a tie cell of their own, in the ECO.
#
# Each SRAM wrapper ties its macro's unused pins (csb1, the write mask, the
# second port's address) from one tie cell. On r25's final database the tie
# net u_chol_bank0/_07_ runs from its tie cell beside csb1 to the write-mask
# pins about 990 um away, and sign-off's antenna check finds csb1's met3 at a
# ratio of 15,907 against at most 8,338 with the tie's diffusion: the only net
# that three and four antenna rounds of diodes did not mend. Here every macro
# pin more than far_um from its net's tie cell moves to a new tie cell of the
# same kind, one for each macro and each group of such pins within group_um
# (width plus height), placed at the group's centre 3 um out from the macro's
# edge and legalised by the ECO's detailed placement, so that no tie wire runs far. The logic is unchanged:
# the new cell drives the same constant.

source flow/clock_tree.tcl

# A pin's point 3 um out from its macro's nearest edge, in um, or {} when that
# point lies outside the core or on another macro: pins that face the die's
# edge (the corner macros' east and north pins) have no row near them, and a
# tie cell placed for them did not legalise (DPL-0036 in a trial on r25).
proc tie_point {iterm} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {double([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {double([$pin yMin] + [$pin yMax]) / 2}]
    set out [expr {3.0 * $dbu}]
    set edges [list \
        [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $out}] $y] \
        [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $out}] $y] \
        [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $out}]] \
        [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $out}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] -> px py
    set core [$block getCoreArea]
    if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} { return {} }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} { return {} }
    }
    list $iterm [expr {$px / $dbu}] [expr {$py / $dbu}]
}

# Returns the tie cells whose nets must be routed again: the old ones, whose
# nets lost pins, and the new ones.
proc split_macro_ties {far_um group_um tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set changed {}
    set nets {}
    foreach net [$block getNets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {__conb_} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [list $net $iterm]
                break
            }
        }
    }
    foreach item $nets {
        lassign $item net driver
        set tie [$driver getInst]
        set box [$tie getBBox]
        set tie_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set tie_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        # far macro pins, by macro
        set far [dict create]
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} continue
            set sink [tie_point $iterm]
            if {$sink eq {}} continue
            if {abs([lindex $sink 1] - $tie_x) + abs([lindex $sink 2] - $tie_y) > $far_um} {
                dict lappend far [[$iterm getInst] getName] $sink
            }
        }
        if {[dict size $far] == 0} continue
        set output [[$driver getMTerm] getName]
        set index 0
        dict for {macro sinks} $far {
            foreach group [cluster_split $sinks 1000 $group_um] {
                while {[$block findInst "[$tie getName]_pin$index"] ne "NULL"} { incr index }
                set name "[$tie getName]_pin$index"
                set new_tie [odb::dbInst_create $block [$tie getMaster] $name]
                set new_net [odb::dbNet_create $block "${name}_net"]
                [$new_tie findITerm $output] connect $new_net
                move_sinks $group $new_net
                place_at $new_tie {*}[centroid $group]
                puts [format "%s: %d pins of %s on %s moved to %s (%s)" $tag [llength $group] $macro [$net getName] $name $output]
                lappend changed $new_tie
            }
        }
        lappend changed $tie
    }
    return $changed
}
