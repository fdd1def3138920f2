# Hand-off views of the routed block for chip integration, one corner a session
# usage: HANDOFF_CORNER=ss_100C_1v60|tt_025C_1v80|ff_n40C_1v95 openroad -exit flow/handoff.tcl

source flow/settings.tcl
source flow/timing.tcl

set corner $::env(HANDOFF_CORNER)
set out build/handoff
file mkdir $out

read_db $result_dir/final.odb
set ::clock_tree_built 1
load_timing $corner func

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/joint_detector_$corner.spef
read_spef $out/joint_detector_$corner.spef

# The SDC's driving cell on core_clk would be counted into every arc of the
# Liberty view, so the clock port is driven ideally here and the top adds its own.
set_drive 0 [get_ports core_clk]
write_timing_model -library_name joint_detector_$corner $out/joint_detector_$corner.lib

if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef $out/joint_detector.lef
    write_sdc -no_timestamp $out/joint_detector.sdc
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} { lappend physical_only [$master getName] }
        }
    }
    write_verilog $out/joint_detector.v -remove_cells $physical_only
}
