# Scan stitching: eight balanced chains by placement, scan_in[i] to scan_out[i].
#
# Each scan flop's clock is traced back to core_clk or to the cfg_clk gate. The
# cfg_clk flops sit at the end of one chain, behind one negative-level lockup
# latch on the last core_clk flop's clock (design review R5). The core_clk flops
# are cut into eight strips by x, and each strip is walked in bands of y that
# alternate direction, so that each chain runs through its own part of the die.

source flow/settings.tcl

set chains 8
set band_height 20.0
set lockup_master_name sky130_fd_sc_hd__dlxtn_1

read_db $result_dir/5_1_global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDefUnits]

# The instance that a clock net comes from: a port name, or the clock gate
# under u_clock_reset that makes cfg_clk, through buffers, inverters and the
# register clock gates.
proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match *u_clock_reset*u_cfg_gate* $name]} { return cfg_clk }
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "$name"
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set core_flops {}
set cfg_flops {}
set unknown {}
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    if {[$scd getNet] ne "NULL"} { fail "[$inst getName]: SCD is connected already" }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    switch -- $source {
        core_clk { lappend core_flops $inst }
        cfg_clk { lappend cfg_flops $inst }
        default { lappend unknown "[$inst getName] ($source)" }
    }
}
if {[llength $unknown] > 0} {
    fail "scan flops with a clock from neither core_clk nor the cfg_clk gate: [lrange $unknown 0 9]"
}
if {[llength $cfg_flops] == 0} { fail "no cfg_clk scan flops found" }
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]

# Order a set of flops in bands of y, alternating in x
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend ordered [lindex $item 2] }
    return $ordered
}

# strips of core flops by x; the cfg chain's strip holds fewer core flops
set by_x {}
foreach inst $core_flops { lappend by_x [list [lindex [centre $inst] 0] $inst] }
set by_x [lmap item [lsort -real -index 0 $by_x] { lindex $item 1 }]
set cfg_x 0.0
foreach inst $cfg_flops { set cfg_x [expr {$cfg_x + [lindex [centre $inst] 0]}] }
set cfg_x [expr {$cfg_x / [llength $cfg_flops]}]
set cfg_rank 0
foreach inst $by_x { if {[lindex [centre $inst] 0] < $cfg_x} { incr cfg_rank } }
set cfg_chain [expr {min($chains - 1, int(double($cfg_rank) / [llength $by_x] * $chains))}]

set length [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set start 0
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {$length + ($chain < $extra ? 1 : 0)}]
    if {$chain == $cfg_chain} { set count [expr {$count - [llength $cfg_flops]}] }
    if {$chain == $chains - 1} { set count [expr {[llength $by_x] - $start}] }
    if {$count < 1} { fail "chain $chain would hold no core_clk flops" }
    lappend chain_flops [serpentine [lrange $by_x $start [expr {$start + $count - 1}]] $band_height]
    set start [expr {$start + $count}]
}

# the Q net of a flop, created where Q is unconnected
proc q_net {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL"} { fail "[$inst getName] has no Q pin" }
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc remove_constant_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        if {[llength $loads] > 0} return
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        odb::dbNet_destroy $net
        if {$driver eq ""} return
        set master [[$driver getMaster] getName]
        if {[regexp {__conb_} $master]} {
            set used 0
            foreach iterm [$driver getITerms] {
                if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $driver }
            return
        }
        if {![regexp {__(buf|clkbuf)_} $master]} { fail "scan_out was driven by [$driver getName] ($master)" }
        set net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "port $name not found" }
    return $bterm
}

set lockup_master [$db findMaster $lockup_master_name]
if {$lockup_master eq "NULL"} { fail "$lockup_master_name not found" }

set report [open $report_dir/scan_chains.rpt w]
set order [open $report_dir/scan_chains.txt w]
puts $report "scan chains stitched by placement: $total scan flops, [llength $core_flops] on core_clk, [llength $cfg_flops] on cfg_clk"
puts $report [format "%-6s %8s %8s %8s %14s" chain flops core cfg lockup_latches]
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $chain_flops $chain]
    set lockups 0

    # scan_in[chain] feeds the first flop
    set in_port [port_net "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$chain"]
        $in_port connect $in_net
    }
    set previous $in_net
    set last ""
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        puts $order "$chain [$inst getName]"
        set previous [q_net $inst]
        set last $inst
    }
    set cfg_count 0
    if {$chain == $cfg_chain} {
        # lockup latch: transparent while the last core_clk flop's clock is low
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
        lassign [centre $last] x y
        $latch setLocation [expr {int($x)}] [expr {int($y)}]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        set latch_q [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $latch_q
        puts $order "$chain [$latch getName]"
        set previous $latch_q
        incr lockups
        foreach inst [serpentine $cfg_flops $band_height] {
            [$inst findITerm SCD] connect $previous
            puts $order "$chain [$inst getName]"
            set previous [q_net $inst]
            incr cfg_count
        }
    }

    # the last Q drives scan_out[chain] in place of its tie
    set out_port [port_net "scan_out\[$chain\]"]
    # The port leaves its constant net, and the buffers and tie cell that drove
    # only that net go with it, or the net would keep the port's name and a
    # second driver in the written netlist.
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        remove_constant_driver $old_net
    }
    $out_port connect $previous
    puts $report [format "%-6d %8d %8d %8d %14d" $chain [expr {[llength $flops] + $cfg_count}] [llength $flops] $cfg_count $lockups]
}
close $report
close $order

# scan_en reaches every scan flop and clock gate. The tree builder of repair_design
# stalled for over an hour on its 15,900 loads, so it gets a two-level buffer
# tree here by location: a buf_4 for each 120 um square of loads, a buf_16 for
# each 800 um square of those, both at the centre of what they drive.
proc buffer_level {net master_name bin prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { fail "$master_name not found" }
    set micron [$block getDefUnits]
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set key "[expr {int($x / ($bin * $micron))}]_[expr {int($y / ($bin * $micron))}]"
        dict lappend groups $key [list $iterm $x $y]
    }
    set count 0
    dict for {key members} $groups {
        set sx 0
        set sy 0
        foreach member $members { set sx [expr {$sx + [lindex $member 1]}]; set sy [expr {$sy + [lindex $member 2]}] }
        set n [llength $members]
        set buffer [odb::dbInst_create $block $master "${prefix}_$key"]
        $buffer setLocation [expr {int($sx / $n)}] [expr {int($sy / $n)}]
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block "${prefix}_${key}_net"]
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        incr count
    }
    return $count
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
set loads [llength [$scan_enable_net getITerms]]
set leaf_buffers [buffer_level $scan_enable_net sky130_fd_sc_hd__buf_4 120.0 scan_en_leaf]
set branch_buffers [buffer_level $scan_enable_net sky130_fd_sc_hd__buf_16 800.0 scan_en_branch]
set report [open $report_dir/scan_chains.rpt a]
puts $report "scan_en tree: $loads loads, $leaf_buffers leaf buffers (buf_4, 120 um bins), $branch_buffers branch buffers (buf_16, 800 um bins)"
close $report

# The synchronized core reset reaches about 940 flops along the whole band.
# repair_design strung them on one chain of 30 buffers, 11.5 ns long at ss, which
# missed recovery in sign-off (r04), so the reset gets a tree in the same way.
set reset_net [$block findNet rst_n]
if {$reset_net eq "NULL"} { fail "core reset net rst_n not found" }
set reset_loads [llength [$reset_net getITerms]]
set reset_leaf [buffer_level $reset_net sky130_fd_sc_hd__buf_4 250.0 core_reset_leaf]
set reset_branch [buffer_level $reset_net sky130_fd_sc_hd__buf_16 1200.0 core_reset_branch]
set report [open $report_dir/scan_chains.rpt a]
puts $report "core reset tree: $reset_loads loads, $reset_leaf leaf buffers (buf_4, 250 um bins), $reset_branch branch buffers (buf_16, 1200 um bins)"
close $report

# the latch and the buffers need legal sites
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
global_connect
puts "scan_stitch: $total flops in $chains chains, cfg_clk flops on chain $cfg_chain"
write_db $result_dir/5_2_stitch.odb
