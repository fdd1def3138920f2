include = "signoff/joint_detector.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# The SRAM Liberty limits address and mask transitions to 0.04 ns, which no
# kit cell can drive. These pins are held to the SDC's 0.75 ns instead.
[[timing.macro_pin]]
name = ["*/u_macro/addr0", "*/u_macro/wmask0", "*/u_macro/addr1"]
reason = "the SRAM view's 0.04 ns input transition limit is below any kit driver; the SDC's 0.75 ns applies"

# Scan flops replace the flops after the floorplan, with SCE on scan_en; the
# chains from scan_in to scan_out are stitched after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching happen in layout; functional mode holds scan_en low"

# The chain that passes from the core_clk flops to the cfg_clk flops holds a
# negative-level lockup latch on the last core_clk flop's clock (review R5).
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "scan lockup latch between the core_clk and cfg_clk parts of chain 0"

# Bit 0 of both AXI response codes is 0 for OKAY and SLVERR, the only codes used.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only"

# Registers are 32-bit words; the byte offset of an address is not decoded.
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "word-aligned register map; the byte offset bits are ignored"

# Each reset pin is sampled by a two-flop synchronizer on core_clk, which both
# its assertion and its release pass (specification, Clocks, resets and test).
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_rst_sync.sample"]
modes = ["func"]
reason = "core reset, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clock_reset.u_cfg_rst_sync.sample"]
modes = ["func"]
reason = "configuration reset, asserted and released through its two-flop synchronizer on core_clk"

# design.json holds the twelve runs that a bench may have; further runs of the
# same bench go here. They count for coverage and mutants, not at a release.
# The random_start runs are not here: they need Verilator's --x-initial-edge,
# so that a reset synchronizer that starts low still clears the registers behind
# a closed clock gate as the level-sensitive clear does in silicon, and the
# bench build of sign-off has no such option. make bench runs them in CI.
[[extra_bench]]
top = "jd_tb"
files = ["tb/jd_tb.sv"]
plusargs = [
    "+test=latency",
    "+test=crossing_reset",
    "+test=port_reset",
    "+test=pair_stall",
    "+test=saturation",
]
