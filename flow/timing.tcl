# Timing setup shared by the stages after placement

# Libraries of one corner, the constraints and the wire parasitics.
# sdc_mode "flow" is the functional SDC with scan_en left free, so that the
# shift paths through SCD are timed and get hold repair; "func" keeps it held.
proc load_timing {corner sdc_mode} {
    global platform_dir
    read_corner $corner
    set ::grade_corner $corner
    load_sdc $sdc_mode
    load_wire_rc
    set_routing_layers -signal met1-met4 -clock met3-met4
}

proc load_sdc {sdc_mode} {
    read_sdc_strict constraints/func.sdc
    if {$sdc_mode eq "flow"} {
        unset_case_analysis [get_ports scan_en]
        # scan_en itself is held constant in both sign-off modes (0 in func, 1 in
        # scan), so only the paths that it opens are repaired here, not its own
        # arrival at the clock gates and flops.
        set_false_path -from [get_ports scan_en]
    }
}

# Worst slacks and the ten worst setup and hold paths, appended to a report
proc report_timing_summary {label file} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    set line [format "%s: corner %s, WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, hold TNS %.3f ns" \
        $label $::grade_corner $worst $total $hold $hold_total]
    puts $line
    set report [open $file a]
    puts $report $line
    close $report
    sta::redirect_file_append_begin $file
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay max -fields {fanout cap slew} -digits 3
    report_checks -path_delay min -digits 3
    sta::redirect_file_end
}

proc is_clock_cell {master_name} {
    return [regexp {__(clkbuf|clkinv|clkdlybuf|buf|inv)_} $master_name]
}

# The trunk of the tree: the clock port's net and the nets of the root, the two
# levels and the tap buffers, which end at the inputs of the gate-feeding
# buffers. The trunk was once every clock net that drives only buffers, which
# also took in the stand-ins' feeders and lost a tap net whenever balancing gave
# it a delay cell (clkdlybuf4s*), so it is found by the builder's names.
proc clock_trunk_nets {} {
    set trunk {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
        }
        if {[regexp {^(clkroot|clktree_\d+_\d+|clktap_\d+_\d+)$} $driver]
            || ($driver eq "" && [$net getName] eq "core_clk")} {
            lappend trunk $net
        }
    }
    return $trunk
}
