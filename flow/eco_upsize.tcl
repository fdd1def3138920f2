# Drivers that repair_design leaves over the slew or capacitance limit, sized up
# in the ECO.
#
# On r26's first ECO pass, repair_design on the routed parasitics left the
# clkbuf_1 fan-out tree of a decode in the builder (u_builder/_11817_
# and the ten clkbuf_1 that it drives, 10 loads and 60 to 80 fF each) at up to
# 1.49 ns of slew at ss, and a dry run of the same repair on the pass's own
# extraction resized 122 other cells and none of these. Each driver of a pin
# that is still over a limit therefore takes the next stronger cell of its own
# kind, for a few rounds, since a stronger driver loads its own input net more.
# On that extraction (no routing) 499 pins over a limit fell to 44 in three
# rounds with 82 cells, the rest driven by cells at their strongest size.

# Pins over the slew or capacitance limit at the loaded corner
proc electrical_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# The next stronger cell of the same kind (nand2_1 to nand2_2), or ""
proc stronger_master {master_name skipped} {
    global dont_use_cells
    if {![regexp {^(.+)_(\d+)$} $master_name -> base drive]} { return "" }
    set best ""
    foreach master [[ord::get_db] getLibs] {
        foreach cell [$master getMasters] {
            set name [$cell getName]
            if {![regexp {^(.+)_(\d+)$} $name -> other size] || $other ne $base || $size <= $drive} continue
            set excluded 0
            foreach pattern $dont_use_cells { if {[string match $pattern $name]} { set excluded 1 } }
            if {$excluded || $name in $skipped || [sta::find_liberty_cell $name] eq ""} continue
            if {$best eq "" || $size < $best_size} {
                set best $name
                set best_size $size
            }
        }
    }
    return $best
}

# Sizes up, for at most the given number of rounds, the driver of every pin
# over a limit, to the next cell of its kind that is not among the skipped
# ones, and returns the instances that changed master.
proc upsize_electrical_drivers {rounds skipped tag} {
    set changed {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set drivers [dict create]
        set pins [electrical_violations]
        foreach name $pins {
            set pin [sta::find_pin $name]
            if {$pin eq "" || $pin eq "NULL"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_property $other direction] ne "output"} continue
                set iterm [sta::sta_to_db_pin $other]
                if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                dict set drivers [$inst getName] $inst
            }
        }
        set count 0
        dict for {name inst} $drivers {
            set stronger [stronger_master [[$inst getMaster] getName] $skipped]
            if {$stronger eq ""} continue
            replace_cell [sta::find_instance [string map {\\ ""} $name]] $stronger
            lappend changed $inst
            incr count
        }
        puts "$tag: upsizing round $round, [llength $pins] pins over the slew or capacitance limit, $count drivers sized up"
        if {$count == 0} break
    }
    puts "$tag: [llength [electrical_violations]] pins over the slew or capacitance limit after upsizing"
    return [lsort -unique $changed]
}

# A driver at its strongest size gets a buffer beside it that takes all of its
# loads. In r26's third ECO pass the 48 pins left over a limit were on such
# nets, which the reroute had laid over hundreds of microns (an o21ai_4 at
# 1.61 ns), and repair_design, which splits wires by their placement, where
# these nets are short, added nothing. Returns the new buffers.
proc buffer_strong_drivers {skipped tag} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set drivers [dict create]
    foreach name [electrical_violations] {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] ne "output"} continue
            set iterm [sta::sta_to_db_pin $other]
            if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[stronger_master [[$inst getMaster] getName] $skipped] ne ""} continue
            dict set drivers [$inst getName] $iterm
        }
    }
    foreach inst [$block getInsts] { set before([$inst getName]) 1 }
    dict for {name iterm} $drivers {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { set box [[$iterm getInst] getBBox]; set x [$box xMin]; set y [$box yMin] }
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [[$iterm getNet] getName] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name eco_slew -net_name eco_slew_net
    }
    # insert_buffer adds the driver's hierarchy and a number to the names
    set added {}
    foreach inst [$block getInsts] {
        if {![info exists before([$inst getName])]} { lappend added $inst }
    }
    puts "$tag: [llength $added] drivers at their strongest size buffered, [llength [electrical_violations]] pins over the slew or capacitance limit left"
    return $added
}
