# A routing run that frees the held trunk nets that the last run's violations
# name (TRUNK_IN, its report TRUNK_DRC): they lose their wires and are routed
# again with the rest of the trunk held, as every stage's next routing run does
# (free_reported_trunk, flow/trunk_hold.tcl). With none named, the database is
# written unchanged. The routing is held in rounds as in the ECO passes
# (TRUNK_ROUND, flow/route_retry.tcl): a round that stops at pins without an
# access point ends with status 3, and the next frees the trunk nets within
# 20 um of those pins' cells. In r28 the repair pass after the antenna stage
# left 2 violations between signal nets and the held trunk nets
# clktap_2_16_clk and clktree_1_9_clk, the same two that the antenna stage's
# last round had freed and routed clean.

source flow/settings.tcl
source flow/route_retry.tcl

# TRUNK_OUT and TRUNK_TAG name the output and the reports (8_5_trunk and
# trunk in the stage after the last repair pass; the detour stage runs one
# too).
set eco_out [expr {[info exists ::env(TRUNK_OUT)] ? $::env(TRUNK_OUT) : "8_5_trunk"}]
set tag [expr {[info exists ::env(TRUNK_TAG)] ? $::env(TRUNK_TAG) : "trunk"}]
set round [expr {[info exists ::env(TRUNK_ROUND)] ? $::env(TRUNK_ROUND) : 1}]
set prepared $result_dir/${eco_out}_prepared.odb
set pins_file $result_dir/${eco_out}_pins.txt
if {$round == 1} {
    file delete -force $prepared $pins_file
    read_db $result_dir/$::env(TRUNK_IN).odb
} else {
    if {![file exists $prepared]} { fail "round $round: $prepared is missing" }
    read_db $prepared
}
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set iterations [expr {[info exists ::env(ECO_ITERATIONS)] ? $::env(ECO_ITERATIONS) : 64}]

if {$round == 1} {
    set drc_in $report_dir/$::env(TRUNK_DRC)
    if {[free_reported_trunk $drc_in $tag] == 0} {
        write_db $result_dir/$eco_out.odb
        file copy -force $drc_in $report_dir/${tag}_drc.rpt
        puts "$tag: no trunk net named, $::env(TRUNK_IN) written as $eco_out"
        exit 0
    }
} else {
    puts "$tag: routing round $round"
    free_trunk_near_pins $pins_file 20 $tag
}
set message [held_route_round $report_dir/${tag}_drc.rpt $iterations $tag $prepared $pins_file]
if {$message ne ""} { fail "detailed_route: $message" }
source flow/eco_tail.tcl
