# Hand-off views of the routed block, one corner or mode a session
# usage: HANDOFF_CORNER=ss_100C_1v60|tt_025C_1v80|ff_n40C_1v95 [HANDOFF_MODE=func|scan] openroad -exit flow/handoff.tcl

source flow/settings.tcl
source flow/timing.tcl

set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set out build/handoff
file mkdir $out

read_db $result_dir/final.odb
set ::clock_tree_built 1

# scan mode: its SDC only
if {$mode eq "scan"} {
    read_corner $corner
    set ::grade_corner $corner
    read_sdc_strict constraints/scan.sdc
    write_sdc -no_timestamp $out/joint_detector_scan.sdc
    exit
}

load_timing $corner func

# the kit's extraction rules of the corner: maximum RC at ss, nominal at tt and
# minimum at ff, as sign-off reads them
set rc_rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
write_spef $out/joint_detector_$corner.spef
read_spef $out/joint_detector_$corner.spef

# The SDC's driving cell on the clock port would be counted into every arc of the
# Liberty view, so core_clk is driven ideally here and the top adds its own.
# The grade derates of the SDC (OCV and aging) stay in, so the view is derated.
set_drive 0 [get_ports core_clk]
write_timing_model -library_name joint_detector_$corner $out/joint_detector_$corner.lib

if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $out/joint_detector.lef
    write_sdc -no_timestamp $out/joint_detector_func.sdc

    # netlists with and without supply pins
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {__(fill|decap|tapvpwrvgnd|fakediode)_} [$master getName]]} { lappend physical_only [$master getName] }
        }
    }
    write_verilog $out/joint_detector.v -remove_cells $physical_only
    write_verilog -include_pwr_gnd $out/joint_detector_pg.v -remove_cells $physical_only
}
