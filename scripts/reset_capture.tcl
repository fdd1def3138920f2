# Paths from each reset synchronizer into the registers of the other domain
# usage: RESET_ODB=db RESET_CORNER=ss_100C_1v60 RESET_MODE=func|scan RESET_OUT=file
#        [RESET_SPEF=spef] openroad -exit scripts/reset_capture.tcl
#
# The register file's outputs and the STATUS and SLOTS reads select their
# reset values from the synchronized reset, so the shadows, the sequencer and
# the AXI read register capture a timed path from the synchronizer flop, and
# never the clear arc of a register (which static timing does not follow). In
# scan mode test_mode bypasses the synchronizers and the paths start at the
# reset pins. The check fails on a negative slack, and when no data path is
# found from a start point, since the selects would then be missing.

source flow/settings.tcl
source flow/timing.tcl

set corner $::env(RESET_CORNER)
set mode $::env(RESET_MODE)
set out $::env(RESET_OUT)
read_db $::env(RESET_ODB)
set ::clock_tree_built 1
read_corner $corner
set ::grade_corner $corner
read_sdc_strict constraints/$mode.sdc
load_wire_rc
if {[info exists ::env(RESET_SPEF)]} {
    read_spef $::env(RESET_SPEF)
} else {
    estimate_parasitics -placement
}

# start points and the endpoints that must be reached
if {$mode eq "func"} {
    set starts [dict create \
        cfg_rst_n [get_cells -hierarchical *u_cfg_rst_sync*synchronized*] \
        core_rst_n [get_cells -hierarchical *u_core_rst_sync*synchronized*]]
} else {
    set starts [dict create cfg_rst_n [get_ports cfg_rst_n] core_rst_n [get_ports core_rst_n]]
}
set targets [dict create \
    cfg_rst_n {u_front_end.*shadow[01]|u_sequencer} \
    core_rst_n {s_axil_rdata}]

set report [open $out w]
puts $report "reset capture paths, mode $mode, corner $corner"
set failed 0
dict for {reset start} $starts {
    if {[llength $start] != 1} {
        puts $report "FAIL $reset: [llength $start] start points found, expected one"
        set failed 1
        continue
    }
    foreach delay {max min} {
        if {$mode eq "scan" && $delay eq "min"} {
            puts $report "N/A $reset hold: the reset pins have no hold check in any mode (constraints/resets.sdc)"
            continue
        }
        set paths [find_timing_paths -from $start -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set data 0
        set reached 0
        set worst ""
        set worst_end ""
        foreach path $paths {
            set pin [get_full_name [get_property $path endpoint]]
            if {[regexp {/RESET_B$|/SET_B$} $pin]} continue
            incr data
            if {[regexp [dict get $targets $reset] $pin]} { incr reached }
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_end $pin
            }
        }
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        if {$data == 0 || $reached == 0} {
            puts $report "FAIL $reset $kind: $data data endpoints, $reached of them in the other domain's capture registers"
            set failed 1
            continue
        }
        set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
        if {$worst < 0} { set failed 1 }
        puts $report [format "%s %s %s: %d data endpoints (%d capture registers), worst slack %.3f ns at %s" \
            $verdict $reset $kind $data $reached $worst $worst_end]
    }
}
close $report
set text [exec cat $out]
puts $text
if {$failed} { fail "reset capture paths: see $out" }
