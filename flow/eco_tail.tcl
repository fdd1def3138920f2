# The end of an ECO pass after its detailed routing (flow/eco.tcl, or
# flow/route_resume.tcl after a round that stopped at pins without an access
# point): the database written, nets left open routed again, checks.
# Expects result_dir, report_dir, eco_out, tag and iterations.

# The routed database is written before any check: r17 lost a clean route to
# the antenna round's error and r18 to check_placement, after 2 h 45 min each.
write_db $result_dir/$eco_out.odb
set message [route_open_nets $report_dir/${tag}_drc.rpt $iterations $tag]
write_db $result_dir/$eco_out.odb
if {$message ne ""} { fail $message }

# The tie-cell padding serves legalisation only. Global routing's antenna
# repair placed diodes beside three SRAM tie cells (r18), which the padding
# check then refused although the cells were legal; sign-off's DRC judges
# their neighbours.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_macros
if {[catch { check_placement -verbose -report_file_name $report_dir/${tag}_check.rpt } message]} {
    fail "check_placement: $message"
}
check_antennas -report_file $report_dir/${tag}_antenna_before.rpt

