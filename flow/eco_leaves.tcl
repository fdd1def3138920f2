# Leaf clock nets that the routing made too slow, split in the ECO.
#
# In r23 and r24 the same 12 register clock pins missed the 150 ps clock-pin
# slew at tt (176.6 ps): the leaf of u_lanes/g_lane[1].u_file_gate/u_icg_clone5,
# 8 flops within 72 x 14 um, whose routed wire came to 48.7 fF (62 fF with the
# pins) against the 45 fF that the clock tree plans for a leaf. An sdlclkp_4
# gives about 0.164 ns of output transition at 52 fF at tt, whatever its input
# slew (the kit's tt table), so a stronger feeder does not help: the leaf's load
# has to fall. Each gate whose leaf is over the limit on the routed parasitics
# is cloned once more, and the clone takes the half of its registers beyond the
# widest gap along the group's longer side, as at the clock-tree stage
# (flow/clock_tree.tcl, clone_leaf_gates).
#
# The limit is judged at ss, the ECO's corner. On r24's ECO database, over the
# 3,771 gates' leaves, a leaf's worst clock-pin slew at ss is 1.59 to 1.65
# times that at tt (leaves over 0.1 ns at tt, maximum-RC extraction at both),
# so 0.22 ns at ss stands for about 137 ps at tt. Six leaves were over it
# there (0.309 and 0.308 ns for the two that missed at sign-off), and 19 over
# 0.20 ns.

source flow/clock_tree.tcl

# The timing pin of a database pin
proc leaf_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { fail "no timing pin $name" }
    return $pin
}

# Returns the gates and clones whose wires must be routed again.
proc split_slow_leaves {max_slew tag} {
    set block [ord::get_db_block]
    set strong [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    set changed {}
    foreach gate $gates {
        # the gate that forwards cfg_clk_out keeps its port (clone_leaf_gates)
        if {[string match *u_clock_reset*u_cfg_out_gate* [$gate getName]]} continue
        set out [[$gate findITerm GCLK] getNet]
        if {$out eq "NULL"} continue
        set sinks {}
        set drives_gate 0
        set worst 0.0
        foreach iterm [$out getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} { set drives_gate 1 }
            set slew [get_property [leaf_pin $iterm] slew_max]
            if {$slew > $worst} { set worst $slew }
            lappend sinks [sink_item $iterm]
        }
        if {$drives_gate || [llength $sinks] < 2 || $worst <= $max_slew} continue
        lassign [halve $sinks] kept moved
        set base [regsub {_clone\d+$} [$gate getName] ""]
        set index 1
        while {[$block findInst "${base}_clone$index"] ne "NULL"} { incr index }
        set name "${base}_clone$index"
        set clone [odb::dbInst_create $block $strong $name]
        foreach pin {CLK GATE SCE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} { [$clone findITerm $pin] connect $net }
        }
        set clone_net [odb::dbNet_create $block "${name}_gclk"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        move_sinks $moved $clone_net
        place_at $clone {*}[centroid $moved]
        # The gate moves to the registers that it keeps: left where it stood,
        # r25's split gate drove its 2 remaining flops, 58 um away, through
        # 68 fF of routed wire (216 ps at tt, worse than before the split).
        place_at $gate {*}[centroid $kept]
        puts [format "%s: %s split, %d registers, worst clock-pin slew %.3f ns at ss; %s takes %d" \
            $tag [$gate getName] [llength $sinks] $worst $name [llength $moved]]
        lappend changed $gate $clone
    }
    return $changed
}
