# Filler, supply connections and the final database, DEF and netlist

source flow/settings.tcl

read_db $result_dir/[expr {[info exists ::env(FINISH_IN)] ? $::env(FINISH_IN) : "8_3_antenna"}].odb
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
if {[catch { check_placement -verbose -report_file_name $report_dir/final_check.rpt } message]} {
    fail "check_placement after filler: $message"
}
global_connect
write_db $result_dir/final.odb
write_def $result_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|decap|tapvpwrvgnd|fakediode)_} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog $result_dir/final.v -remove_cells $physical_only

# layout picture without fill, rails and taps
if {![info exists ::env(DISPLAY)]} { set ::env(QT_QPA_PLATFORM) offscreen }
gui::show "
    gui::set_display_controls {Misc/*} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    save_image -resolution 6 $report_dir/final.png
" false
