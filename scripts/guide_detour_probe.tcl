# Probe of the guide-detour mend (flow/guide_detours.tcl), by hand on a
# routed build: openroad -no_init -exit scripts/guide_detour_probe.tcl
#
# PROBE_DB names a routed database and PROBE_NET a net of it. The net loses
# its wire, as a repair pass's reroute does, and mend_guide_detours runs on
# the guides that the database holds for it. PROBE_EXPECT is 1 when those
# guides detour (the net must be mended) and 0 when they do not (it must be
# left). Prints PROBE PASS or PROBE FAIL and exits 1 on a fail.
# r28 cases: u_lanes/_03897_ in 8_2_eco3.odb (the third pass's detoured
# guides, expect 1) and in 8_2_eco2.odb (the second pass's, expect 0).

source flow/settings.tcl
source flow/guide_detours.tcl

foreach name {PROBE_DB PROBE_NET PROBE_EXPECT} {
    if {![info exists ::env($name)]} { puts "PROBE FAIL: $name is not set"; exit 1 }
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set net [$block findNet $::env(PROBE_NET)]
if {$net eq "NULL"} { puts "PROBE FAIL: no net $::env(PROBE_NET)"; exit 1 }
if {[$net getWire] eq "NULL"} { puts "PROBE FAIL: $::env(PROBE_NET) has no wire"; exit 1 }
detour_grid
set guides_before [detour_guide_steps $net]
odb::dbWire_destroy [$net getWire]
# only the probe's net is without a wire, so it is the only one checked
set report [file join [pwd] build/flow/reports/guide_detour_probe.rpt]
file delete -force $report
set mended [mend_guide_detours probe $report]
lassign [detour_tree [detour_pin_cells $net]] tree edges
puts "probe: $::env(PROBE_NET) in $::env(PROBE_DB): tree $tree gcell steps, guides $guides_before; mended $mended"
if {$mended == $::env(PROBE_EXPECT)} {
    puts "PROBE PASS"
} else {
    puts "PROBE FAIL: $mended mended, $::env(PROBE_EXPECT) expected"
    exit 1
}
