# Hold repair at ff on the routed database, ahead of an ECO pass (flow/eco.tcl).
# The ECO repairs at ss only, since the grade settings derate one corner at a
# time (flow/hold.tcl). Its 0.03 ns hold margin at ss did not cover ff: in r24,
# after the first antenna round, the scan shift path u_chol_bank2/wdata_q[13]
# to wdata_q[12] (SCD) had +0.047 ns at ss and -0.0195 ns at ff, as its launch
# and capture flops hang from different taps (0.94 ns of local skew at ss,
# 0.28 ns at ff), and the library hold time falls from -0.27 ns at ss to
# -0.06 ns at ff. This session repairs hold at ff on the pass's input
# parasitics and writes its database and the names of the cells that it added
# or resized; the ECO session reads both, legalises those cells and routes
# their nets with its own changes.
# ECO_IN, ECO_OUT and ECO_TAG name the pass, as in flow/eco.tcl.

source flow/settings.tcl
source flow/timing.tcl

set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "8_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "8_2_eco"}]
set tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco"}]
read_db $result_dir/$eco_in.odb
set ::clock_tree_built 1
load_timing ff_n40C_1v95 flow
# The input's extraction is at maximum RC (flow/extract.tcl); at ff it
# overstates the wire delays on both the launch and the capture side.
read_spef $result_dir/$eco_in.spef
report_timing_summary "$tag at ff before hold repair" $report_dir/${tag}_timing.rpt

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}
# At most 1% more cells: r24's misses at ff were single endpoints.
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1
report_timing_summary "$tag at ff after hold repair" $report_dir/${tag}_timing.rpt

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
        lappend changed $name
    }
}
write_db $result_dir/${eco_out}_hold_ff.odb
set list [open $result_dir/${eco_out}_hold_ff.txt w]
foreach name $changed { puts $list $name }
close $list
puts "$tag: [llength $changed] cells added or resized for hold at ff"
