# A further round of an ECO pass's held detailed routing (flow/eco.tcl), in a
# process of its own, after a round that stopped at pins without an access
# point (DRT-1231): it reads the database that the round before wrote before
# routing, frees the trunk nets within 20 um of those pins' cells
# (free_trunk_near_pins, flow/route_retry.tcl), routes again held and ends as
# the pass does (flow/eco_tail.tcl). ROUTE_ROUND numbers the round.

source flow/settings.tcl
source flow/route_retry.tcl

set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "8_2_eco"}]
set tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco"}]
set round $::env(ROUTE_ROUND)
set prepared $result_dir/${eco_out}_prepared.odb
set pins_file $result_dir/${eco_out}_pins.txt
if {![file exists $prepared]} { fail "round $round: $prepared is missing" }
read_db $prepared
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set iterations [expr {[info exists ::env(ECO_ITERATIONS)] ? $::env(ECO_ITERATIONS) : 64}]
puts "$tag: routing round $round"
free_trunk_near_pins $pins_file 20 $tag
set message [held_route_round $report_dir/${tag}_drc.rpt $iterations $tag $prepared $pins_file]
if {$message ne ""} { fail "detailed_route: $message" }
source flow/eco_tail.tcl
