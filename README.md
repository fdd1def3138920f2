# Silvereye-JD joint detector

Silvereye-JD is the TD-SCDMA multi-user joint detector of our vehicle telematics
modem: an MMSE block linear equalizer for up to 16 codes with channels of up to
32 chips, with regeneration of the spill between detection blocks and between
slots. It is one flat block on sky130hd with nine SRAM macros, closed at 80 MHz
at ss, 1.60 V, 100 C with an aging derate. The design, its arithmetic and its
floorplan are in `doc/specification.rst`; ports and registers are in
`doc/interface.rst`.

![Layout of the second full pass, r07](runs/second_full_pass.png)

## Status

The design is **not signed off**. The last pass signed off in full is r07
(SIGNOFF FAIL, 21 checks passed), and every routed figure below is r07's. The
third pass, r08, with the scripted clock tree and wire RC fitted on r07's
extraction, reached global routing in two sessions, and its detailed routing
ended in neither (`runs/r08_closure_pass.rst`). Its setup miss at ss (-2.2 to
-2.5 ns) came from the lane broadcast, which the placer spread over the whole
band.

The r09 and r10 trials, judged at placement, the tree and global routing,
brought four changes that HEAD now holds (`runs/r09_placement_density.rst`):
a register on every lane input, so that the lanes run one cycle later and the
slot takes 37,710 cycles; the pivot clamp flag registered twice; the SRAM read
registers placed beside the macros' `dout0` pins; and a target density of 0.38.
After the tree and hold repair the r10 trial met setup (+0.057 ns) and hold
(+0.098 ns) at ss on placement parasitics, against -2.212 ns and TNS -964 ns
for r08, but its global routing overflowed by 1,684 edges, much of it over the
two macros east of the centre gaps. HEAD's flow (the r11 trial) also keeps
routing channels free along the macro edges beside the centre gaps, which
brings the overflow to 1,102 edges, with one setup miss of -0.653 ns on the
sample port's ready after hold repair. HEAD has not been routed. The open items are in `signoff/pending`. `LANES` is 4.

**RTL freeze** is declared at commit `9e5a552` ("Reset the AXI response codes").
After it, an RTL change needs a reason from a report, a review or a failing test,
given in its commit message. Three such changes followed: `4d8a758` keeps the
state registers' encodings and `63a06cd` removes duplicate registers and packed
register arrays (both for the sign-off `rtl` check), and `905fe9b` removes the
third local register of each lane, which no unit used and whose tied clock gate
left 97 scan data inputs untimed. Two more come from the r08 and r09 placed
timing reports: `11e8c16` registers every lane input inside the lane array
(the lane broadcast missed by 3.19 ns at placement), and `4ce0171` registers the
pivot clamp flag twice (it crossed the band twice and missed by 3.10 ns after
the tree). The outline is fixed at its freeze value:

| | width x height | area |
|---|---|---|
| core | 4,646.00 x 1,534.08 um | 7.127 mm2 (46.4% starting utilization at freeze) |
| die | 4,666.24 x 1,564.00 um | 7.298 mm2 |

The requirements' 37,000 cells was an estimate made before the lanes were
sized. The design takes about 125,000 cells at four lanes: the cycle budget needs
a 48-word operand file in every lane, and the four lanes' operand files and
multipliers alone take about 64,000 cells. Three lanes miss the slot (56,213
cycles in the reference model's schedule, over the 54,000 of a slot). The
sign-off ceiling is 250,000 cells.

| target | limit | measured | run |
|---|---|---|---|
| slot cycles, 16 codes, W = 32, one pass, 4 lanes | 40,000 | 37,709 (workload), 37,710 (latency) | bench `+test=workload`, `+test=latency` |
| bench, design, lock (sign-off) | pass | PASS: 15 runs, and the extra runs `latency`, `crossing_reset`, `port_reset` and `pair_stall` | sign-off bench group, RTL of HEAD |
| own bench, with the random-start runs (`--x-initial-edge`) | pass | 19 of 19 PASS; random start with seeds 1 to 40 for each reset PASS | `make bench`, RTL of HEAD |
| mutants (sign-off) | 70% of control | 28 of 30, 14 of 20 in control logic (14 of 20, 70%, by the design's own bench alone, which is what counts at a release); the six control survivors change no output in any cycle of any run | sign-off mutants, RTL of HEAD |
| line and branch coverage | 90% | 99.25% lines, 98.54% branches | sign-off coverage, RTL of HEAD |
| soft-symbol error against exact MMSE | -20 dB | -26.3 dB (workload); -9.3 dB (echo), -9.6 dB (strong late echo), -14.7 dB (16 codes on separate channels), open | `model/accuracy.py`; remedies in `runs/r08_steady_state.rst` |
| cells | ceiling 250,000 | 128,037 (122,971 logic, 16,044 flops, 311 clock gates) | synthesis of HEAD's RTL (r10) |
| outline | frozen at RTL freeze | die 4,666.24 x 1,564.00 um, core 4,646.00 x 1,534.08 um | floorplan and scan check, 38 of 38 (r08) |
| clock arrival spread at the tree stage, placement parasitics, ss | 0.7 ns skew, 4.0 ns insertion | registers 3.02 to 4.21 ns (98% within 3.21 to 4.00 ns), open | `flow/cts.tcl` (r08) |
| setup / hold after the tree and hold repair, placement parasitics | 0 | ss -0.653 ns (one endpoint) / +0.131 ns; r10: +0.057 / +0.098 ns; r08: -2.212 ns (TNS -964 ns) / +0.137 ns | r11 trial of HEAD |
| global route overflow | 0 | 1,102 edges, open (r10: 1,684, r08: 395, r07: 25) | r11 trial of HEAD |
| setup / hold on global-route parasitics, ss | 0 | -1.358 ns (TNS -19.2 ns) / -1.024 ns, open (r10: -0.678 / -0.790 ns; r08: -2.502 / -0.893 ns) | r11 trial of HEAD |
| clock skew, insertion over every sink, extracted | 0.7 ns, 4.0 ns | skew 3.205 ns at ss (2.000 at tt), insertion 6.490 ns at ss (3.893 at tt), open | `make clock-report` (r07) |
| detailed route on met1 to met4 | clean | r08 not finished in the session (5,906 violations after 9 passes); r07: 3 met1 shorts in sign-off, open | r08, r07 |
| antennas | clean | 12 nets, open | sign-off (r07) |
| clock trunk on met3 and met4 at double width | all of it | 135 nets, 44.5 mm: 89.3% on met3 and met4 at 0.6 um, 10.7% on met1 and met2 (224 segments over 5 um), open | `runs/r07_clock_trunk.rpt` |
| scan shift through all 8 chains, routed netlist | pass | SCAN PASS | `make scan-check` (r07) |
| scan capture, routed netlist, and a netlist with one gate enable tied low | pass, and fail | CAPTURE PASS (15,633 flops, 0 mismatches); mutant CAPTURE FAIL (13) | `make scan-capture` (r07 netlist) |
| scan chains | 8, balanced to one flop, lockup latch at the tree change | 8 chains of 1,938 or 1,939 flops, 1 lockup latch | floorplan and scan check (r08) |
| four-state reset check | no unknown control output | PASS | `make reset-xcheck` (r07) |
| gate-level simulation, equivalence (sign-off) | pass | PASS (24 runs), PASS | r07 |
| RTL against final netlist (sign-off `rtl`) | pass | PASS, every register proved | r07 |
| setup / hold on extracted parasitics, func | 0 | ss -3.330 / -1.002 ns, tt +2.091 / -0.583 ns, ff +2.891 / -0.349 ns, open | sign-off (r07) |
| setup / hold on extracted parasitics, scan | 0 | ss +4.815 / -1.002 ns, tt +7.240 / -0.583 ns, ff +8.187 / -0.349 ns, open | sign-off (r07) |
| slew and capacitance | 0.75 ns, Liberty | 14,843 pins over the slew limit at ss, 106 over capacitance; no repair after routing, open | sign-off (r07) |
| clock-pin slew at tt, port-register skew | 150 ps; 0.5 ns core, 0.75 ns cfg | up to 1,872 ps on 2,392 of 15,510 pins; skew 0.640 ns core, 0.839 ns cfg, open | sign-off (r07) |
| IR drop, macros, sdc, exceptions, corners, parasitics, crossings, structure, placement, grid | pass | PASS | sign-off (r07) |
| constrained endpoints | none free | 97 scan data inputs timed in no mode in r07; their cause is removed from the RTL of r08, not yet judged by sign-off | sign-off (r07), `runs/r08_scan_data_inputs.rst` |
| DRC, LVS | clean | DRC PASS; LVS 2 shorts, no open, open | sign-off (r07) |
| full sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 21 passed, lvs failed, 7 open | `signoff run` with `--record` (r07) |
| power, IR drop | 8 mW a macro; 3% | 183.4 mW (91.5 mW macros); 0.36% | sign-off (r07) |

The `workload` and `schedule` runs hold every throughput slot to the 37,710
cycles recorded for this RTL, so a slower schedule fails in runs that count at a
release. The `latency` run holds the same bound with two slots alone. It is an
extra bench in the sign-off configuration, since the bench already has the
twelve runs that `design.json` may list, so it counts for coverage and mutants
but not at a release.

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
counts as signed off. The sign-off bench build takes no Verilator options, and
the random-start runs need `--x-initial-edge`, so they run in `make bench`
instead, which CI calls; `signoff/pending` lists this as a tool item.

## Test command

    make ci

This runs the model's self-checks, the own bench runner (`make bench`, all 19 runs,
with the random-start runs that the sign-off bench build cannot simulate
faithfully, since they need Verilator's `--x-initial-edge`), `signoff run signoff/joint_detector.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement (which fails on an
unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the
floorplan and scan check on the stitched database. `.ci/run` calls it on a clean
clone.

## Other targets

| target | what it does |
|---|---|
| `make signoff` | the level from a clean checkout to GDS and the hand-off views, then `signoff run` into `build/signoff-full` and the project's own checks (clock reports, floorplan and scan check, scan shift, scan capture, four-state reset check); each runs even when one before it fails |
| `make flow` | synthesis to GDS: `synth floorplan scan pdn place stitch place-repair cts hold grt route eco finish gds` |
| `make eco` | on the routed database and its maximum-RC extraction: a buffer at every port, slew, capacitance, setup and hold repair, incremental detailed routing of what changed and of what is left in violation, and an antenna round; then extraction and its report. In the chain to GDS since r17 |
| `make handoff` | GDS, abstract LEF with met1 to met4 blocked, Liberty (derated) and SPEF at ss, tt and ff (one session a corner), netlists with and without supply pins, and the SDC of each mode in `build/handoff`; not yet run on a routed database of HEAD |
| `make clock-report` | insertion delay and skew over every sink at ss and tt, and the trunk's wiring by layer and width |
| `make scan-check` | scan shift simulation of the gate netlist through all eight chains |
| `make scan-capture` | scan capture simulation of the routed netlist against the synthesized one, and of a copy with one gate enable tied low, which must fail |
| `make reset-xcheck` | four-state Icarus simulation: no control output unknown after each reset |
| `make bench`, `make cases` | own quick bench runner; vectors from the model |

Each flow stage reruns when the content of its inputs or its command changes.
Detailed routing takes `ROUTE_THREADS` and `ROUTE_ITERATIONS` (default 8 and
64); the ECO stage routes with `ROUTE_THREADS` and `ECO_ITERATIONS` (default
64), so a bounded first route goes on there. r16 and r17 used
`ROUTE_THREADS=13 ROUTE_ITERATIONS=4`; since the thread count is part of the
route stage's command, later targets need the same settings to keep its result.
