# The detailed router's own design-rule check of a written database, over the
# whole die (analysis; not a sign-off check). r23 used it to compare the ECO's
# database as the router wrote it with the database after the trunk runs were
# written again (runs/r23_trunk_opens.rst).
# usage: ROUTER_DRC_DB=DB ROUTER_DRC_OUT=REPORT openroad -no_init -exit scripts/router_drc.tcl
foreach name {ROUTER_DRC_DB ROUTER_DRC_OUT} {
    if {![info exists ::env($name)]} { puts stderr "router_drc: $name is not set"; exit 1 }
}
read_db $::env(ROUTER_DRC_DB)
set_thread_count [expr {[info exists ::env(ROUTER_DRC_THREADS)] ? $::env(ROUTER_DRC_THREADS) : 8}]
set die [[ord::get_db_block] getDieArea]
drt::check_drc_cmd $::env(ROUTER_DRC_OUT) [$die xMin] [$die yMin] [$die xMax] [$die yMax] ""
if {![file exists $::env(ROUTER_DRC_OUT)]} { puts stderr "router_drc: no report written"; exit 1 }
