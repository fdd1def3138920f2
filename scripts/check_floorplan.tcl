# Holds a placed database and the flow settings to the floorplan and scan plan.
# openroad -no_init -exit scripts/check_floorplan.tcl   (CHECK_ODB, CHECK_SYNTH_ODB to override)

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/results/5_1_global.odb"}]
set synth_file [expr {[info exists ::env(CHECK_SYNTH_ODB)] ? $::env(CHECK_SYNTH_ODB) : "build/flow/results/1_synth.odb"}]

# plan
set plan_utilization 0.46
set plan_halo 10.0
set plan_gap 60.0
set plan_centre_gap 1200.0
set plan_clock_offset 5.0
set plan_top_layer met4
set plan_power_layers {met4 met5}
set plan_sram_grid 6.9
set plan_sram_offset 0.8
set plan_sram_tolerance 0.3
set plan_north {u_samp_bank0 u_ccr_bank0 u_tail_bank u_ccr_bank1 u_samp_bank1}
set plan_south {u_chol_bank0 u_chol_bank1 u_chol_bank2 u_vec_bank}
set plan_centre_after {north u_tail_bank south u_chol_bank1}
set plan_masters {
    u_samp_bank0 sky130_sram_2kbyte_1rw1r_32x512_8 u_samp_bank1 sky130_sram_2kbyte_1rw1r_32x512_8
    u_ccr_bank0 sky130_sram_2kbyte_1rw1r_32x512_8 u_ccr_bank1 sky130_sram_2kbyte_1rw1r_32x512_8
    u_chol_bank0 sky130_sram_2kbyte_1rw1r_32x512_8 u_chol_bank1 sky130_sram_2kbyte_1rw1r_32x512_8
    u_chol_bank2 sky130_sram_2kbyte_1rw1r_32x512_8 u_vec_bank sky130_sram_2kbyte_1rw1r_32x512_8
    u_tail_bank sky130_sram_1kbyte_1rw1r_32x256_8
}
set plan_pins {
    north {samp_* chest_* core_clk}
    south {sym_*}
    west {s_axil_* cfg_clk_out core_rst_n cfg_rst_n test_mode scan_*}
}
set plan_scan_ports {scan_en 1 test_mode 1 scan_in* 8 scan_out* 8}
set reset_ports {core_rst_n cfg_rst_n}

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

foreach file [list $odb_file $synth_file flow/config.mk flow/settings.tcl] {
    if {![file exists $file]} {
        verdict inputs 0 "$file is missing"
        finish
    }
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { global dbu; expr {double($value) / $dbu} }

# flow settings
set config [read [open flow/config.mk]]
set settings [read [open flow/settings.tcl]]
verdict settings/max_routing_layer [regexp "\nexport MAX_ROUTING_LAYER = $plan_top_layer\n" $config] "flow/config.mk sets MAX_ROUTING_LAYER = $plan_top_layer"
verdict settings/min_routing_layer [regexp "\nexport MIN_ROUTING_LAYER = met1\n" $config] "flow/config.mk sets MIN_ROUTING_LAYER = met1"
verdict settings/signal_layers [regexp "\nset signal_layers met1-$plan_top_layer\n" $settings] "stages route signals on met1-$plan_top_layer"
verdict settings/utilization [regexp "\nset start_utilization $plan_utilization\n" $settings] "floorplan sized at $plan_utilization"
verdict settings/halo [regexp {\nset macro_halo ([\d.]+)\n} $settings -> halo_setting] "macro halo setting [expr {[info exists halo_setting] ? $halo_setting : {missing}}]"
if {[info exists halo_setting] && $halo_setting < $plan_halo} { verdict settings/halo 0 "halo $halo_setting is below $plan_halo um" }

# macros
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set parts [split [$inst getName] /]
    dict set macros [lindex $parts end-1] $inst
}
set missing {}
foreach {wrapper master} $plan_masters {
    if {![dict exists $macros $wrapper] || [[[dict get $macros $wrapper] getMaster] getName] ne $master} { lappend missing $wrapper }
}
verdict macros/present [expr {![llength $missing] && [dict size $macros] == 9}] "[dict size $macros] macros, missing or wrong master: [expr {[llength $missing] ? $missing : {none}}]"
if {[llength $missing]} { finish }

set unplaced [lmap inst [dict values $macros] { if {[$inst getPlacementStatus] in {FIRM LOCKED COVER PLACED}} continue; $inst getName }]
verdict macros/placed [expr {![llength $unplaced]}] "unplaced: [expr {[llength $unplaced] ? $unplaced : {none}}]"

set problems {}
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend problems "$wrapper outside core" }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend problems "$wrapper off the 5 nm grid" }
    dict for {other second_inst} $macros {
        if {$other <= $wrapper} continue
        set second [$second_inst getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} { lappend problems "$wrapper overlaps $other" }
    }
}
verdict macros/legal [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {; }] : "inside the core, on grid, no overlap"}]

# Port-0 pins lie on the LEF bottom edge: after placement they must face the band.
proc port0_side {inst} {
    set box [$inst getBBox]
    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![regexp {^(din0|dout0|wmask0)} [[$iterm getMTerm] getName]]} continue
        foreach shape [$iterm getGeometries] {
            set shape [lindex $shape end]
            set total [expr {$total + ([$shape yMin] + [$shape yMax]) / 2.0}]
            incr count
        }
    }
    if {!$count} { return none }
    set centre [expr {$total / $count}]
    expr {$centre - [$box yMin] < [$box yMax] - $centre ? "bottom" : "top"}
}
foreach {row orient flush face} [list north R0 top bottom south MX bottom top] {
    set wrappers [set plan_$row]
    set wrong {}
    foreach wrapper $wrappers {
        set inst [dict get $macros $wrapper]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} { lappend wrong "$wrapper is [$inst getOrient]" }
        if {[port0_side $inst] ne $face} { lappend wrong "$wrapper port 0 faces [port0_side $inst]" }
        set edge [expr {$flush eq "top" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        if {$edge != 0} { lappend wrong "$wrapper [um $edge] um off the $flush edge" }
    }
    verdict macros/$row/orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {; }] : "$orient, flush $flush, port 0 on the $face edge toward the band"}]

    set ordered [lsort -command [list apply {{a b} {
        upvar macros macros
        expr {[[[dict get $macros $a] getBBox] xMin] - [[[dict get $macros $b] getBBox] xMin]}
    }}] $wrappers]
    verdict macros/$row/order [expr {$ordered eq $wrappers}] "west to east: $ordered"

    set gaps {}
    set narrow {}
    foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
        set gap [um [expr {[[[dict get $macros $right] getBBox] xMin] - [[[dict get $macros $left] getBBox] xMax]}]]
        lappend gaps [format %.1f $gap]
        set least [expr {$left eq [dict get $plan_centre_after $row] ? $plan_centre_gap : $plan_gap}]
        if {$gap < $least - 0.5} { lappend narrow "$left-$right [format %.1f $gap] um" }
        if {$left eq [dict get $plan_centre_after $row]} {
            set middle [expr {([$core xMin] + [$core xMax]) / 2}]
            if {[[[dict get $macros $left] getBBox] xMax] > $middle || [[[dict get $macros $right] getBBox] xMin] < $middle} { lappend narrow "centre gap misses the core middle" }
        }
    }
    verdict macros/$row/gaps [expr {![llength $narrow]}] "gaps $gaps um[expr {[llength $narrow] ? {; too narrow: } : {}}][join $narrow {, }]"

    set west_end [um [expr {[[[dict get $macros [lindex $ordered 0]] getBBox] xMin] - [$core xMin]}]]
    set east_end [um [expr {[$core xMax] - [[[dict get $macros [lindex $ordered end]] getBBox] xMax]}]]
    verdict macros/$row/ends [expr {$west_end < 0.5 && $east_end < 0.5}] [format "%.2f um from the west core edge, %.2f um from the east" $west_end $east_end]

    set off {}
    foreach wrapper $wrappers {
        set top [um [[[dict get $macros $wrapper] getBBox] yMax]]
        set residue [expr {fmod($top - $plan_sram_offset, $plan_sram_grid)}]
        if {min($residue, $plan_sram_grid - $residue) > $plan_sram_tolerance} { lappend off "$wrapper top [format %.2f $top]" }
    }
    verdict macros/$row/top_edge [expr {![llength $off]}] [expr {[llength $off] ? [join $off {; }] : "top edges $plan_sram_offset um above a multiple of $plan_sram_grid um"}]
}

# keep-outs: no row and no cell inside a macro's halo
set halo [expr {round($plan_halo * $dbu)}]
set intruders {}
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} { lappend intruders "row [$row getName] in $wrapper halo" }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict for {wrapper macro} $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] && [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
            lappend intruders "[$inst getName] in $wrapper halo"
        }
    }
    if {[llength $intruders] > 20} break
}
verdict keepout/halo [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders]+ intrusions, first [lrange $intruders 0 2]" : "no row or cell within $plan_halo um of a macro"}]

set channels 0
set open_channels {}
foreach row {north south} {
    set wrappers [set plan_$row]
    foreach left [lrange $wrappers 0 end-1] right [lrange $wrappers 1 end] {
        if {$left eq [dict get $plan_centre_after $row]} continue
        set first [[dict get $macros $left] getBBox]
        set second [[dict get $macros $right] getBBox]
        set covered 0
        foreach blockage [$block getBlockages] {
            set bbox [$blockage getBBox]
            if {[$bbox xMin] <= [$first xMax] && [$bbox xMax] >= [$second xMin] && [$blockage isSoft]} { set covered 1 }
        }
        incr channels
        if {!$covered} { lappend open_channels "$left-$right" }
    }
}
verdict keepout/channels [expr {![llength $open_channels]}] "$channels channels, without a soft blockage: [expr {[llength $open_channels] ? $open_channels : {none}}]"

# utilization
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set measured [expr {($cell_area + $macro_area) / $core_area}]

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
}
set start [expr {($synth_area + $macro_area) / $core_area}]
set widest 0.0
foreach {row centre_after} $plan_centre_after {
    set wrappers [set plan_$row]
    set index [lsearch $wrappers $centre_after]
    foreach side [list [lrange $wrappers 0 $index] [lrange $wrappers [expr {$index + 1}] end]] {
        set run [expr {$plan_centre_gap / 2}]
        foreach wrapper $side { set run [expr {$run + [um [[[dict get $macros $wrapper] getMaster] getWidth]] + $plan_gap}] }
        set widest [expr {max($widest, 2 * $run)}]
    }
}
set held_by_macros [expr {[um [$core dx]] <= $widest * 1.01}]
set start_ok [expr {$start <= $plan_utilization + 0.01 && ($start >= $plan_utilization - 0.01 || $held_by_macros)}]
verdict utilization/start $start_ok [format "%.1f%% of the core from synthesis and macros (plan %.0f%%%s)" [expr {100 * $start}] [expr {100 * $plan_utilization}] [expr {$held_by_macros ? ", width set by the macro rows" : ""}]]
verdict utilization/measured 1 [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2)" [expr {100 * $measured}] $cell_area $macro_area $core_area]

# outline frozen at RTL freeze
set frozen {die {0 0 4666.24 1564.00} core {10.12 19.04 4656.12 1553.12}}
foreach {name box} [list die $die core $core] {
    set have [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set off 0.0
    foreach a $have b [dict get $frozen $name] { set off [expr {max($off, abs($a - $b))}] }
    verdict outline/$name [expr {$off < 0.005}] [format "%s %.2f x %.2f um at (%.2f, %.2f), frozen %s" $name \
        [expr {[lindex $have 2] - [lindex $have 0]}] [expr {[lindex $have 3] - [lindex $have 1]}] [lindex $have 0] [lindex $have 1] [dict get $frozen $name]]
}

set top_level [[[ord::get_db_tech] findLayer $plan_top_layer] getRoutingLevel]

# pins
proc edge_of {bterm} {
    global die
    set pins [$bterm getBPins]
    if {![llength $pins]} { return none }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
proc pin_box {bterm} { lindex [[lindex [$bterm getBPins] 0] getBoxes] 0 }

set misplaced {}
set bad_layers {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr counted
    set side ""
    foreach {edge patterns} $plan_pins {
        foreach pattern $patterns { if {$side eq "" && [string match $pattern $name]} { set side $edge } }
    }
    if {$side eq ""} { lappend misplaced "$name has no side in the plan"; continue }
    if {[edge_of $bterm] ne $side} { lappend misplaced "$name on [edge_of $bterm], plan $side" }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend bad_layers "$name on [[$box getTechLayer] getName]" }
        }
    }
}
verdict pins/sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] wrong: [lrange $misplaced 0 4]" : "$counted signal pins on their planned edges"}]
verdict pins/layers [expr {![llength $bad_layers]}] [expr {[llength $bad_layers] ? [lrange $bad_layers 0 4] : "signal pins on met1 to $plan_top_layer"}]

set clock_pin [$block findBTerm core_clk]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set clock_x [expr {$clock_pin eq "NULL" ? 0 : ([[pin_box $clock_pin] xMin] + [[pin_box $clock_pin] xMax]) / 2.0}]
verdict pins/core_clk [expr {abs($clock_x - $middle) <= $plan_clock_offset * $dbu}] [format "core_clk %.1f um from the middle of the north edge" [um [expr {abs($clock_x - $middle)}]]]

foreach {row pattern} {north {samp_* chest_*} south {sym_*}} {
    set left [[[dict get $macros [dict get $plan_centre_after $row]] getBBox] xMax]
    set index [expr {[lsearch [set plan_$row] [dict get $plan_centre_after $row]] + 1}]
    set right [[[dict get $macros [lindex [set plan_$row] $index]] getBBox] xMin]
    set outside {}
    foreach bterm [$block getBTerms] {
        set match 0
        foreach one $pattern { if {[string match $one [$bterm getName]]} { set match 1 } }
        if {!$match || ![llength [$bterm getBPins]]} continue
        set box [pin_box $bterm]
        if {[$box xMin] < $left || [$box xMax] > $right} { lappend outside [$bterm getName] }
    }
    verdict pins/$row/centre_gap [expr {![llength $outside]}] [expr {[llength $outside] ? "outside the centre gap: [lrange $outside 0 4]" : "$pattern inside the $row centre gap"}]
}

set axi_low ""
set axi_high ""
foreach bterm [$block getBTerms] {
    if {![string match s_axil_* [$bterm getName]] || ![llength [$bterm getBPins]]} continue
    set y [[pin_box $bterm] yMin]
    if {$axi_low eq "" || $y < $axi_low} { set axi_low $y }
    if {$axi_high eq "" || $y > $axi_high} { set axi_high $y }
}
set forwarded [$block findBTerm cfg_clk_out]
set forwarded_y [expr {$forwarded eq "NULL" || ![llength [$forwarded getBPins]] ? -1 : [[pin_box $forwarded] yMin]}]
verdict pins/cfg_clk_out [expr {$axi_low ne "" && $forwarded_y > $axi_low && $forwarded_y < $axi_high}] "cfg_clk_out among the AXI pins"

# routing layers
set high_signal {}
# a wire is read path by path, each shape with the layer that it ends on
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    set high 0
    while {!$high && [$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set layer [$piece cget -layer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { set high 1; break }
        }
    }
    if {$high} { lappend high_signal [$net getName] }
}
verdict layers/signal [expr {![llength $high_signal]}] [expr {[llength $high_signal] ? "above $plan_top_layer: [lrange $high_signal 0 4]" : "no signal wire above $plan_top_layer"}]

foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                # via landing patches are part of the via stacks
                if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
                dict set layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    set straps [lsort [dict keys $layers]]
    set above [lmap layer $straps { if {$layer in {met1 met4 met5}} continue; set layer }]
    set ok [expr {![llength $above] && [dict exists $layers met4] && [dict exists $layers met5]}]
    verdict layers/$net_name $ok "shapes on [expr {[llength $straps] ? $straps : {nothing}}], plan rails met1 and straps $plan_power_layers"
    set pin_layers {}
    if {$net ne "NULL" && [$block findBTerm $net_name] ne "NULL"} {
        foreach pin [[$block findBTerm $net_name] getBPins] { foreach box [$pin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 } }
    }
    verdict layers/$net_name/pins [expr {[dict keys $pin_layers] eq "met5"}] "supply pins on [expr {[dict size $pin_layers] ? [dict keys $pin_layers] : {nothing}}]"
}

# scan
proc source_of {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {__(buf|inv|clkbuf|clkinv)_} [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set first_stages {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} continue
    foreach pin {D RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set source [source_of [$iterm getNet]]
        if {[string match *dbBTerm* $source] && [$source getName] in $reset_ports} { dict set first_stages $inst 1 }
    }
}
proc synchronizer_stage {inst} {
    global first_stages
    if {[dict exists $first_stages $inst]} { return 1 }
    set iterm [$inst findITerm D]
    expr {$iterm ne "NULL" && [dict exists $first_stages [source_of [$iterm getNet]]]}
}
# Repair after stitching adds buffers to the enable tree: on the routed r16
# database a flop's SCE is 13 buffers from scan_en (6 wire and 3 slew buffers).
proc from_port {net port} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set scan_flops 0
set plain_synchronizers 0
set plain {}
set loose_enable {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s(e?df\w+)$} $master]} {
        incr scan_flops
        if {![from_port [[$inst findITerm SCE] getNet] scan_en]} { lappend loose_enable [$inst getName] }
    } elseif {[regexp {^sky130_fd_sc_hd__e?df\w+$} $master]} {
        if {[synchronizer_stage $inst]} { incr plain_synchronizers } else { lappend plain [$inst getName] }
    }
}
verdict scan/flops [expr {$scan_flops > 0 && ![llength $plain] && $plain_synchronizers <= 4}] "$scan_flops scan flops, $plain_synchronizers reset-synchronizer flops kept plain, [llength $plain] other plain flops[expr {[llength $plain] ? {: } : {}}][lrange $plain 0 4]"
verdict scan/enable [expr {![llength $loose_enable]}] [expr {[llength $loose_enable] ? "[llength $loose_enable] scan flops with SCE not on scan_en: [lrange $loose_enable 0 2]" : "every SCE on scan_en"}]
set absent {}
foreach {pattern count} $plan_scan_ports {
    set found 0
    foreach bterm [$block getBTerms] { if {[string match $pattern [$bterm getName]]} { incr found } }
    if {$found != $count} { lappend absent "$pattern ($found of $count)" }
}
verdict scan/ports [expr {![llength $absent]}] [expr {[llength $absent] ? "missing: $absent" : "scan_en, test_mode, scan_in\[7:0\], scan_out\[7:0\]"}]

# chains, traced back from each scan_out to its scan_in
set lengths {}
set broken {}
set lockups 0
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set reached 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        if {"scan_in\[$chain\]" in [lmap b [$net getBTerms] { $b getName }]} { set reached 1; break }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[$driver findITerm SCD] ne "NULL"} {
            incr length
            set net [[$driver findITerm SCD] getNet]
        } elseif {[regexp {__dlxtn_} $master]} {
            incr lockups
            set net [[$driver findITerm D] getNet]
        } elseif {[regexp {__(buf|dlygate|clkbuf)\w*_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    if {!$reached} { lappend broken $chain }
    lappend lengths $length
    incr chained $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan/chains [expr {![llength $broken] && $chained == $scan_flops && $spread <= 1}] \
    "lengths $lengths, [expr {$spread}] apart, $chained of $scan_flops scan flops chained[expr {[llength $broken] ? ", chains not reaching their scan_in: $broken" : ""}]"
verdict scan/lockup [expr {$lockups == 1}] "$lockups lockup latches (one where chain 0 passes from core_clk to cfg_clk)"

finish
