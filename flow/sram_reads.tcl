# read registers beside their macro's dout0 pins
proc place_sram_read_registers {} {
    set block [ord::get_db_block]
    set halo [expr {int(12.0 * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![string match "dout0*" [[$iterm getMTerm] getName]]} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL"} { continue }
            set sinks {}
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [$other isInputSignal]} { lappend sinks $other }
            }
            if {[llength $sinks] != 1} { continue }
            set flop [[lindex $sinks 0] getInst]
            if {![string match "*df*" [[$flop getMaster] getName]]} { continue }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            # step out of the macro through its nearest edge
            set below [expr {$y - [$box yMin]}]
            set above [expr {[$box yMax] - $y}]
            if {$below < $above} {
                set y [expr {[$box yMin] - $halo - [[$flop getMaster] getHeight]}]
            } else {
                set y [expr {[$box yMax] + $halo}]
            }
            $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
            incr moved
        }
    }
    return $moved
}
