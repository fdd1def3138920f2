# Clocks in functional mode

create_clock -name core_clk -period 12.5 [get_ports core_clk]

# clock gates of the configuration clocks
# The layout clones u_cfg_gate into one gate for each placed cluster of at most
# 15 nearby registers (flow/clock_tree.tcl), so cfg_clk is defined on the
# outputs of all of them.
set cfg_gate_out {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
    switch -glob -- [get_full_name $gate] {
        *u_clock_reset*u_cfg_gate* { lappend cfg_gate_out [get_pins -of_objects $gate -filter "direction == output"] }
        *u_clock_reset*u_cfg_out_gate* { set cfg_out_gate_out [get_pins -of_objects $gate -filter "direction == output"] }
    }
}
if {[llength $cfg_gate_out] == 0 || ![info exists cfg_out_gate_out]} {
    error "clocks.sdc: clock gates u_cfg_gate and u_cfg_out_gate not found under u_clock_reset"
}

# cfg_clk is core_clk gated by a toggle register, so it is high for the first
# half of every second core_clk period: edges 1, 2 and 5 of core_clk.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} $cfg_gate_out

# cfg_clk_out is the forwarded copy from the second gate on the same enable. The
# AXI master runs on it, so the AXI port delays are written against this port.
create_generated_clock -name cfg_clk_out -source [get_ports core_clk] -edges {1 2 5} [get_ports cfg_clk_out]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
