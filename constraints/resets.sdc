# Asynchronous reset pins, in every mode

# core_rst_n and cfg_rst_n are asynchronous pins, each sampled only by the
# first stage of its two-flop synchronizer on core_clk. The wire to that stage
# is bounded to less than one period, so a pin edge is sampled by the first or
# second core_clk edge after it, and the hold check is dropped because the
# arrival has no clock.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
