# Silvereye-JD joint detector

Silvereye-JD is the TD-SCDMA multi-user joint detector of our vehicle telematics
modem: an MMSE block linear equalizer for up to 16 codes with channels of up to
32 chips, with regeneration of the spill between detection blocks and between
slots. It is one flat block on sky130hd with nine SRAM macros, closed at 80 MHz
at ss, 1.60 V, 100 C with an aging derate. The design, its arithmetic and its
floorplan are in `doc/specification.rst`; ports and registers are in
`doc/interface.rst`.

![Layout of the first full pass](runs/first_full_pass.png)

## Status

The design is **not signed off**. The first full pass (run r04) took the whole
design from RTL through scan stitching, the clock tree, hold repair and global
routing to a detailed route and GDS. The route is not clean: the centre of the
band, where the four lanes' operand files and read multiplexers sit, needs more
routing than met1 to met4 give at this size. Its results and what is still open
are below and in `signoff/pending`. `LANES` is 4: at 3 lanes the reference model's schedule takes
56,123 cycles, over the 54,000 of a slot.

**RTL freeze** is declared at commit `9e5a552` ("Reset the AXI response codes").
After it, an RTL change needs a reason from a report, a review or a failing test,
given in its commit message. The outline fixed at freeze, from the synthesized
cell area of 842,345 um2 and the macros' 2,467,020 um2 at 46% starting
utilization and about 3:1, is:

| | width x height | area |
|---|---|---|
| core | 4,646.00 x 1,534.08 um | 7.127 mm2 (46.4% starting utilization) |
| die | 4,666.24 x 1,564.00 um | 7.298 mm2 |

| target | limit | measured | run |
|---|---|---|---|
| slot cycles, 16 codes, W = 32, one pass, 4 lanes | 40,000 | 37,523 | bench `+test=workload` (r04) |
| bench, design, lock, mutants (sign-off) | pass | PASS: 12 runs; mutants 28 of 30, 14 of 20 in control logic | CI, r04 |
| line and branch coverage | 90% | 99.25% lines, 98.43% branches | sign-off coverage (r04) |
| soft-symbol error against exact MMSE | -20 dB | -26.3 dB (workload), -9.6 dB (strong late echo, open) | `model/accuracy.py` |
| cells | about 37,000; sign-off ceiling 111,000 | 127,895 (122,800 logic), open | synthesis (r04) |
| placed worst setup slack at ss, ideal clocks | -0.63 ns or better | +0.051 ns at density 0.60 (r03); -0.761 ns at the routable density 0.30 before timing repair (r04) | r03, r04 |
| setup / hold after the tree, placement parasitics | 0 | ss: -0.115 ns (TNS -0.67 ns) / +0.068 ns; ff hold +0.050 ns | r04 |
| clock skew, insertion over every sink | 0.7 ns, 4.0 ns | skew 2.06 ns at ss (1.21 at tt), insertion 5.37 ns at ss (3.11 at tt), open | r04, placement parasitics |
| global route overflow | 0 | 18,354 edges, open | r04 |
| detailed route on met1 to met4 | clean | 17,577 router violations (10,000 shorts, 7,498 spacing) after 3 passes, open | r04 |
| antennas | clean | 2,286 nets, 2,885 pins in violation (repair not run yet), open | r04 |
| clock trunk on met3 and met4 at double width | all of it | 140 nets, 58 mm: 93.8% on met3 and met4 at 0.6 um, 6.2% on met1 and met2 pin stubs (155 over 5 um), open | `runs/r04_clock_trunk.rpt` |
| scan shift through all 8 chains, routed netlist | pass | SCAN PASS | `make scan-check` (r04) |
| scan chains | 8, balanced to one flop, lockup latch at the tree change | 8 chains of 1,956 or 1,957 flops, 1 lockup latch | floorplan and scan check (r04) |
| four-state reset check | no unknown control output | PASS | `make reset-xcheck` (r04) |
| gate-level simulation, equivalence (sign-off) | pass | PASS (24 runs), PASS | r04 |
| RTL against final netlist (sign-off `rtl`) | pass | FAIL: 7,577 registers differ in the proof, cause not diagnosed | r04 |
| setup / hold on extracted parasitics, func | 0 | ss -8.867 / -0.466 ns, tt +5.541 / -0.320 ns, ff +7.759 / -0.268 ns | sign-off (r04) |
| setup / hold on extracted parasitics, scan | 0 | ss -1.374 (recovery) / -0.466 ns, tt +3.927 / -0.320 ns, ff +5.952 / -0.268 ns | sign-off (r04) |
| slew and capacitance | 0.75 ns, Liberty | 13,041 pins over the slew limit at ss, 78 over capacitance; no repair after routing | sign-off (r04) |
| clock-pin slew at tt | 150 ps | up to 780 ps on 2,072 of 15,527 pins, open | sign-off (r04) |
| IR drop, macros, sdc, exceptions, corners, parasitics, crossings, structure | pass | PASS | sign-off (r04) |
| constrained endpoints | none free | 99 scan data inputs timed in no mode, open | sign-off (r04) |
| full sign-off verdict, DRC, LVS, power | SIGNOFF PASS | started on the routed database; no verdict when r04 was recorded, so DRC, LVS and power are not known | r04 |

The cell count is more than three times the plan's estimate: the four lanes alone
take about 64,000 cells, most of it their 48-word operand files, multipliers and
read multiplexers (`runs/r01_trial_synthesis.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the four-state reset bench |
| `model/` | the bit-exact reference model, cycle schedule, accuracy study and vector generator |
| `tests/cases/` | test vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by mode (`func`, `scan`) and by clock and interface |
| `flow/` | ORFS synthesis settings and the own stages from floorplan to GDS and hand-off |
| `scripts/` | grade settings from the installed kit, floorplan and scan check, clock reports, scan shift and reset checks, bench runner |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the runs |

## Tools

The project needs the installed `signoff` command (sign-off checks), Verilator,
Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
KLayout, Python 3 with NumPy, and the sky130A kit with `sky130_fd_sc_hd` and
`sky130_sram_macros` in `$PDK_ROOT`. Only a `signoff` verdict of SIGNOFF PASS
counts as signed off.

## Test command

    make ci

This runs the model's self-checks, `signoff run signoff/joint_detector.toml --only
lock,design,bench,mutants`, the flow through global placement (which fails on an
unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the
floorplan and scan check on the stitched database. `.ci/run` calls it on a clean
clone.

## Other targets

| target | what it does |
|---|---|
| `make signoff` | the level from a clean checkout to GDS and the hand-off views, then `signoff run` into `build/signoff-full` and the project's own checks (clock reports, floorplan and scan check, scan shift, four-state reset check); each runs even when one before it fails |
| `make flow` | synthesis to GDS: `synth floorplan scan pdn place stitch place-repair cts hold grt route finish gds` |
| `make eco` | timing and electrical repair on the routed database with incremental routing; not yet in the chain to GDS |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at ss, tt and ff (one session a corner), netlist and SDC in `build/handoff` |
| `make clock-report` | insertion delay and skew over every sink at ss and tt, and the trunk's wiring by layer and width |
| `make scan-check` | scan shift simulation of the gate netlist through all eight chains |
| `make reset-xcheck` | four-state Icarus simulation: no control output unknown after each reset |
| `make bench`, `make cases` | own quick bench runner; vectors from the model |

Each flow stage reruns when the content of its inputs changes. Detailed routing
takes `ROUTE_THREADS` and `ROUTE_ITERATIONS` (r04 used 14 and 3).
