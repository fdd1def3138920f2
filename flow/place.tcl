# Global placement and legalisation, with the constraint and supply checks that CI relies on

source flow/settings.tcl

set corner ss_100C_1v60
read_db $result_dir/4_pdn.odb
read_corner $corner
set grade_corner $corner
read_sdc_strict constraints/func.sdc

# clock trunk rule, for the tree
source build/grade/ndr.tcl

set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met4
set ::env(MIN_CLK_ROUTING_LAYER) met3
load_wire_rc

check_macros

# Unconstrained endpoints. Scan inputs that nothing drives wait for the chains,
# a forwarded clock's port is a clock source, not an endpoint, and a reset
# synchronizer's input has only its set_max_delay.
set unconstrained {}
set unstitched 0
foreach name [lrange [lindex [sta::check_timing_cmd 0 0 0 0 1 0 0] 0] 1 end] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [regexp {/(SCD|SCE)$} $name] && [$pin net] eq "NULL"} {
        incr unstitched
        continue
    }
    if {$pin ne "NULL" && [sta::is_clock_src $pin]} continue
    # bounded by a set_max_delay only
    if {$pin ne "NULL" && [llength [find_timing_paths -to $pin]]} continue
    lappend unconstrained $name
}
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}
puts "place: $unstitched scan inputs wait for stitching"

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Plain global placement: the timing-driven one did not finish in an hour at
# 120,000 cells, so timing is repaired in the next stage instead. The cells take
# under a fifth of the free core. At 0.30 they spread over the whole band and
# the lane buses crossed it. With a site of padding on each side of every cell
# while the placer spreads them, 0.38 gave the best placed slack of 0.30, 0.38
# and 0.45 and the least global-route overflow after the tree
# (runs/r09_placement_density.rst).
# Routing channels along the macro edges beside the centre gaps. The front end,
# the symbol output and the lanes meet there, and with the strip full of cells the
# router crossed the macros instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_depth [expr {int(40.0 * $dbu)}]
set channel_reach [expr {int(600.0 * $dbu)}]
set channels 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin], $centre_x - $channel_reach)}]
    set x2 [expr {min([$box xMax], $centre_x + $channel_reach)}]
    if {$x1 >= $x2} { continue }
    if {[$box yMin] > [$core yMin] + $dbu} {
        set y1 [expr {[$box yMin] - $channel_depth}]
        set y2 [$box yMin]
    } else {
        set y1 [$box yMax]
        set y2 [expr {[$box yMax] + $channel_depth}]
    }
    [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
    incr channels
}
puts "place: $channels routing channels beside the centre gaps"

# A partial blockage at half density over the top of the centre column. At
# plain placement the lane array's hub filled it (x 2,450 to 2,800 um), met3
# filled, and the detailed router detoured lane nets by up to 5 mm there; the
# global route with met3 and met4 adjusted by 0.15 and 0.10 overflowed there by
# 854 edges (runs/r21_routed_pass.rst). The global placer fills half the sites
# under a blockage of maximum density 50% with dummy cells.
set hot [odb::dbBlockage_create $block [expr {int(2300 * $dbu)}] [expr {int(1200 * $dbu)}] \
             [expr {int(2900 * $dbu)}] [$core yMax]]
$hot setMaxDensity 50.0
puts "place: partial blockage at [$hot getMaxDensity]% over the top of the centre column"
# Partial blockages at half density where the clock tree's tap buffers will
# stand (flow/cts.tcl: eight taps, each at the middle of one eighth of the core
# width, on the trunk line halfway between the macro rows, with the tap buffers
# on the second-level runs' rows within 150 um of it). In r27 the lane nets
# around the two central taps' buffers were where the first ECO pass's router
# stalled (runs/r27_saturation_resets.rst).
set band_low [expr {double([$core yMin]) / $dbu}]
set band_high [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_low [expr {max($band_low, double([$box yMax]) / $dbu)}]
    } else {
        set band_high [expr {min($band_high, double([$box yMin]) / $dbu)}]
    }
}
set trunk_y [expr {($band_low + $band_high) / 2}]
set tap_blocks {}
for {set tap 0} {$tap < 8} {incr tap} {
    set tap_x [expr {double([$core xMin]) / $dbu + double([$core dx]) / $dbu / 8.0 * ($tap + 0.5)}]
    set tap_block [odb::dbBlockage_create $block [expr {int(($tap_x - 60) * $dbu)}] [expr {int(($trunk_y - 150) * $dbu)}] \
                       [expr {int(($tap_x + 60) * $dbu)}] [expr {int(($trunk_y + 150) * $dbu)}]]
    $tap_block setMaxDensity 50.0
    lappend tap_blocks $tap_block
}
puts [format "place: partial blockages at 50%% around %d tap points on the trunk line at y %.1f um" [llength $tap_blocks] $trunk_y]
set_placement_padding -global -left 1 -right 1
global_placement -density 0.38
set_placement_padding -global -left 0 -right 0
# The detailed placer takes the blockage as a full one, so it guides the global
# placer only.
odb::dbBlockage_destroy $hot
foreach tap_block $tap_blocks { odb::dbBlockage_destroy $tap_block }

# The macros launch dout0 on the falling edge, so their read registers have half
# a cycle and go beside the pins. The placer would draw them to their loads.
source flow/sram_reads.tcl
puts "place: [place_sram_read_registers] SRAM read registers beside their pins"
source flow/transport_registers.tcl
puts "place: [place_transport_registers {{{u_factorizer/pivot_low_seen$_DFF_PN0_} {u_factorizer/pivot_clamp$_DFF_PN0_}}}] transport registers along their route"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_macros
if {[catch { check_placement -verbose -report_file_name $report_dir/global_check.rpt } message]} {
    fail "check_placement: $message"
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
write_db $result_dir/5_1_global.odb
