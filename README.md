# Silvereye-JD joint detector

Silvereye-JD is the TD-SCDMA multi-user joint detector of our vehicle telematics
modem: an MMSE block linear equalizer for up to 16 codes with channels of up to
32 chips, with regeneration of the spill between detection blocks and between
slots. It is one flat block on sky130hd with nine SRAM macros, closed at 80 MHz
at ss, 1.60 V, 100 C with an aging derate. The design, its arithmetic and its
floorplan are in `doc/specification.rst`; ports and registers are in
`doc/interface.rst`.

![Layout of r28 (RTL of `334af88`, flow of `6becd22`), the database of the recorded sign-off run (picture from flow/finish.tcl)](runs/r28_layout.png)

## Status

The design is **not signed off**. HEAD's RTL is commit `334af88`, which
saturates the code-channel responses b_k on a 17-bit sum and holds the register
file's outputs at their reset values, and STATUS and SLOTS at zero, while a
synchronized reset is asserted. Its layout, **r28** (run record *r28: tap
buffers spread along their rows*), reached GDS and the hand-off views with the
flow of `6becd22`, and the recorded sign-off run on it (`signoff run
signoff/joint_detector.toml -j 14 --record`, signoff 1.6d) ends **SIGNOFF
FAIL**:

- **slack fails** on one item: setup in func mode at ss, -0.635 ns, 9 of
  36,339 endpoints (2.079 ns in all), from `u_lanes/m_two2[1]` to
  `u_lanes/b3[2][24]`. The other 44 items pass: hold at every corner in both
  modes, setup in scan mode, and setup at tt and ff. The path runs through one long net of lane 2's
  broadcast that the third ECO pass's reroute laid in a detour (0.459 pF of
  wire against 0.156 pF before it); neither the last repair pass nor a
  reroute of that net alone shortened it, and a split by two buffers among
  its loads, tried on a copy, gave -1.667 ns, since the new nets detour in the
  same spot. It is listed in `signoff/pending`
  (the row was added after the run).
- **routing fails** on one marker, a met3 spacing between two shapes of the
  trunk net `clktap_4_23_clk` (the taper at one of its vias and its own
  double-width run); DRC (open) has the same spot as one m3.2 marker. The
  router does not check a held net's own shapes, so no stage freed the net.
  It is listed in `signoff/pending` (the row was added after the run).
- **open** (listed): mutants (13 of 20 in control logic), electrical (41
  pins over the 0.75 ns slew limit at ss, 25 at tt, 7 at ff, on the same
  detoured nets of lane 2; no capacitance miss), antenna (2 nets), drc.
- **pass**: lock, design, size, bench, structure, coverage, equivalence,
  crossings, placement, RTL against the netlist, gate-level simulation (24
  runs), LVS, parasitics, corners, grid, macros, power, exceptions,
  constrained, clocks, sdc, IR drop and goals.
- The project's own checks on the same database: clock insertion 3.198 to
  3.833 ns and skew 0.634 ns over 16,086 sinks at ss (0.391 ns at tt), PASS;
  reset capture paths PASS in both modes at ss and ff (least setup slack
  +2.351 ns, hold +0.666 ns); floorplan and scan check, scan shift, scan
  capture (and its mutant failing) and the four-state reset check PASS. The
  trunk check fails: 7.7% of the trunk's 106.8 mm is on met1 and met2
  (`runs/r28_clock_trunk.rpt`).

r28's route: the tap buffers spread along their rows (`91aa6df`), ECO passes
routed held in rounds (`861c5bd`), three ECO passes, the antenna stage in five
rounds (383 nets to 1), a last repair pass in which a neighbour's long net
keeps its wire (`make eco-final`, `4d2fbcd`) and a trunk round that frees the
trunk nets of the last violations (`make eco-trunk`, `6becd22`): 0 router
violations and 0 open nets. r27 (`runs/r27_saturation_resets.rst`), the first
layout of this RTL, was left after its clearing stage detoured lane 3.

Mutants catch 13 of 20 in control logic, against at least 14, and every
survivor changes no output. The recorded run before this one is r16's, on the
RTL of `efdbc8a` (`runs/r16_signoff_pass.rst`). The runs between them (records
in `runs/`, one row each in `runs/runs.rst`) had side sign-off runs only, not
recorded. The open items are in `signoff/pending`. `LANES` is 4.

**RTL freeze** is declared at commit `9e5a552` ("Reset the AXI response codes").
After it, an RTL change needs a reason from a report, a review or a failing test,
given in its commit message. These changes followed:

| commit | change | reason |
|---|---|---|
| `4d8a758` | state registers keep their encodings | sign-off `rtl` check |
| `63a06cd` | duplicate registers and packed register arrays removed | sign-off `rtl` check |
| `905fe9b` | third local register of each lane removed | no unit used it, and its tied clock gate left 97 scan data inputs untimed |
| `11e8c16` | every lane input registered inside the lane array | r08 placement: the lane broadcast missed by 3.19 ns |
| `4ce0171` | pivot clamp flag registered twice | r09: it crossed the band twice and missed by 3.10 ns after the tree |
| `06ce093` | sample port's ready worked out from registered state | r16 sign-off: -0.359 ns at ss from `samp_valid` through the chip count |
| `334af88` | b_k held in 17 bits and saturated where it is written; reset values at the register file's outputs and zero STATUS and SLOTS reads while a synchronized reset is asserted | bench run `saturation` (an estimate of -2048 on every tap wrapped b_k to -32768); paths through the clear arcs into the shadows, the sequencer and the AXI read register, which no timing run bounds |

The outline is fixed at its freeze value:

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

Figures at ss that involve an SRAM path, and the power and IR figures, are
estimates: they rest on the kit's typical SRAM view, scaled as the integration
notes (*Typical-only SRAM view*) describe.

| target | limit | measured | run |
|---|---|---|---|
| slot cycles, 16 codes, W = 32, one pass, 4 lanes | 40,000 | 37,709 (workload), 37,710 (latency) | bench `+test=workload`, `+test=latency`, RTL of `334af88` |
| slot cycles, two passes, W = 32 | one slot (54,000) where stated | 63,662 at K = 16 and 4 lanes; keeps the slot rate up to K = 13 at 4 lanes and K = 14 at 5 lanes | bench `+test=two_pass_rate`, RTL of `334af88` (commit `c018dc7`) |
| bench, design, lock (sign-off) | pass | PASS: 15 runs, and the extra runs `latency`, `crossing_reset`, `port_reset`, `pair_stall` and `saturation` | r28 sign-off (`--record`, flow of `6becd22`, RTL of `334af88`) |
| own bench, with the random-start runs (`--x-initial-edge`) | pass | 20 of 20 PASS | `make bench`, RTL of `334af88`; random start with seeds 1 to 40 for each reset passed on the RTL of `06ce093` |
| mutants (sign-off) | 26 of 30; 14 of 20 in control logic | 28 of 30; 13 of 20 in control logic (65%), open: every survivor changes no output (*Verification notes*) | r28 sign-off (`--record`, flow of `6becd22`, RTL of `334af88`) |
| line and branch coverage | 90% | 99.2% lines, 98.2% branches | r28 sign-off (`--record`, flow of `6becd22`, RTL of `334af88`) |
| soft-symbol error against exact MMSE | -20 dB | -26.3 dB (workload); -9.3 dB (echo), -9.6 dB (strong late echo), -14.7 dB (16 codes on separate channels), open | `model/accuracy.py`; remedies in `runs/r08_steady_state.rst` |
| cells | ceiling 250,000 | 128,346 (123,206 logic, 16,076 flops, 311 clock gates) | synthesis in r27, which r28 took over |
| outline | frozen at RTL freeze | die 4,666.24 x 1,564.00 um, core 4,646.00 x 1,534.08 um | floorplan and scan check (r28) |
| clock arrivals at the clock-tree stage, ss, late arrival over every sink | 0.7 ns skew, 4.0 ns insertion | r28: 3.397 to 3.864 ns over 16,086 sinks, skew 0.467 ns, worst clock-pin slew 0.235 ns; r27: 3.219 to 3.874 ns, skew 0.655 ns (estimates, placement parasitics) | r28, r27 |
| setup / hold after the tree and hold repair, placement parasitics, ss | 0 | r28: +0.053 ns / +0.054 ns; r27: +0.054 ns / +0.064 ns | r28, r27 |
| global route overflow | 0 | 0 edges | r28, r27 |
| global route with met3 and met4 held to 0.15 and 0.10 (`make grt-headroom`) | 0 | 280 edges, open | r22 (hub blockage trial), not run since |
| setup / hold on global-route parasitics, ss | 0 | r28: +0.140 ns / +0.039 ns; r27: +0.142 ns / +0.061 ns | r28, r27 |
| reset synchronizer to the other domain's capture registers (`make reset-capture`) | 0 | r28, hand-off SPEF: func at ss setup +2.866 ns (`cfg_rst_n`, 379 endpoints) and +3.542 ns (`core_rst_n`, 33), hold at ff +0.666 and +0.965 ns; scan at ss setup +2.594 and +2.351 ns | `scripts/reset_capture.tcl` on r28's final database |
| detailed route on met1 to met4 | clean | r28: 0 violations and 0 open nets after the trunk round (the third ECO pass left 2, the antenna stage 0, the last repair pass 2, all against two held trunk nets) | r28 stage reports (run record *r28: tap buffers spread along their rows*) |
| setup / hold after the ECO's reroute, own extraction (maximum RC), ss | 0 | r28: pass 2 -0.766 / +0.056 ns (132 pins over slew or capacitance), pass 3 -0.627 / +0.119 ns (77), last repair pass -0.657 / +0.122 ns (42), open | r28 ECO stage reports |
| antennas | clean | r28: 2 nets (u_factorizer/u_rsqrt/e1[4] at ratio 678 on met1, net12920 at 3,463 against 3,410 on met3), open | r28 sign-off |
| clock trunk on met3 and met4 at double width | all of it | r28: 92.3% on met3 and met4, 7.7% on met1 and met2 (418 segments over 5 um), open | `make clock-report` on r28 (`runs/r28_clock_trunk.rpt`) |
| clock skew, insertion over every sink, extracted | 0.7 ns, 4.0 ns | r28: ss skew 0.634 ns, insertion 3.198 to 3.833 ns; tt skew 0.391 ns, insertion 1.644 to 2.035 ns; PASS | `make clock-report` on r28's hand-off SPEF |
| setup / hold on extracted parasitics, func (estimates at ss) | 0 | r28: setup at ss -0.635 ns (9 endpoints, -2.079 ns in all), open; every other item of the slack check passes | r28 sign-off (`--record`, flow of `6becd22`) |
| setup / hold on extracted parasitics, scan (estimates at ss) | 0 | r28: PASS at ss, tt and ff | r28 sign-off (`--record`, flow of `6becd22`) |
| slew and capacitance, port buffers | 0.75 ns, Liberty; a buffer at each port | r28: 41 pins over the slew limit at ss (worst 2.107 ns), 25 at tt, 7 at ff, open; capacitance and port buffers PASS | r28 sign-off (`--record`, flow of `6becd22`) |
| clock-pin slew at tt, port-register skew | 150 ps; 0.5 ns core, 0.75 ns cfg | r28: PASS, every item of the clocks check | r28 sign-off (`--record`, flow of `6becd22`) |
| scan chains | 8, balanced to one flop, lockup latch at the tree change | 8 chains of 2,009 flops (16,072), 1 lockup latch | floorplan and scan check (r28) |
| scan shift through all 8 chains, routed netlist | pass | SCAN PASS on r28's netlist | `make scan-check` (r28) |
| scan capture, routed netlist, and a netlist with one gate enable tied low | pass, and fail | r28 netlist: CAPTURE PASS (0 mismatches, 3,067 flops changed by the capture), mutant CAPTURE FAIL | `make scan-capture` (r28) |
| four-state reset check | no unknown control output | PASS | `make reset-xcheck`, RTL of `334af88` |
| macros, sdc, exceptions, corners, parasitics, crossings, structure, placement, grid, gate-level simulation, equivalence, RTL against the final netlist | pass | PASS, gate-level simulation 24 of 24 runs | r28 sign-off (`--record`, flow of `6becd22`) |
| DRC, LVS | clean | LVS PASS; DRC 1 m3.2 marker inside the trunk net `clktap_4_23_clk` (the routing check's one marker too), open; density not checked | r28 sign-off (`--record`, flow of `6becd22`, RTL of `334af88`) |
| power, IR drop (estimates) | 8 mW a macro; 3% | 170.4 mW (workload, tt); IR drop 0.27% on VPWR, 0.28% on VGND | r28 sign-off (`--record`, flow of `6becd22`, RTL of `334af88`) |
| full sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 23 checks passed; failed routing (1 marker) and slack (setup at ss in func, -0.635 ns), both listed in `signoff/pending` after the run; open mutants, antenna, drc, electrical | r28 sign-off (`--record`, flow of `6becd22`, RTL of `334af88`) |

The `workload` and `schedule` runs hold every throughput slot to the 37,710
cycles recorded for this RTL, so a slower schedule fails in runs that count at a
release. The `latency` run holds the same bound with two slots alone. It is an
extra bench in the sign-off configuration, since the bench already has the
twelve runs that `design.json` may list, so it counts for coverage and mutants
but not at a release.

## Verification notes

- In zero-delay simulation a register's clear acts on the synchronizer's edge,
  so the bench cannot tell the register file's reset-value selects from their
  absence: `crossing_reset` passes on the RTL before `334af88` too. The bench
  holds the outcome (a shadow captured on each edge 1 to 8 after the
  `cfg_rst_n` pin falls is whole, and a STATUS or SLOTS read is the old value
  or zero), and `make reset-capture` holds the timing of the paths that make it
  so.
- The whole-shadow comparison looks inside the design, so only the own runner
  (`make bench`, built with `DUT_PROBES`) has it. The sign-off bench sees the
  soft symbols alone, and the slots captured on edges 3 to 8 carry zero
  estimates, so there only a mixture in K or W would show.
- Every survivor of the sign-off's mutant draws changes no output in any cycle
  (`signoff/pending` gives the reason for each), so the control draw stays at
  13 of 20 and no bench test can raise it. The draw is not changed.
- The two-pass throughput runs (`two_pass_rate`, `two_pass_early`, cases
  `two_pass_k12` to `two_pass_k16`) are not in `make bench` or CI.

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

This runs the model's self-checks, the own bench runner (`make bench`, all 20 runs,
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
| `make signoff` | the level from a clean checkout to GDS and the hand-off views, then `signoff run` into `build/signoff-full` and the project's own checks (clock reports, reset capture paths, floorplan and scan check, scan shift, scan capture, four-state reset check); each runs even when one before it fails |
| `make flow` | synthesis to GDS: `synth floorplan scan pdn place stitch place-repair cts hold grt route route-extract eco eco2 eco3 eco-clear eco-antenna eco-final eco-trunk finish gds`; `ECO_PASSES=1` or `2` leaves out the later ECO passes |
| `make eco` | on the routed database and its maximum-RC extraction: a buffer at every port, slew, capacitance, setup and hold repair, incremental detailed routing of what changed and of what is left in violation, the routed database written as soon as the router returns; then every net checked for opens from the database's geometry (`flow/net_opens.tcl`): trunk runs that the router wrote as zero-length paths are written again, a net still open is routed again, and the stage fails if one stays open; then extraction and its report. The repair leaves the weakest buffers out and sizes up, for up to four rounds, the driver of every pin that it leaves over the slew or capacitance limit (`flow/eco_upsize.tcl`). Every detailed routing run holds the routed clock trunk (`flow/trunk_hold.tcl`), after freeing trunk nets that short or crowd each other or the supply. The routing runs in rounds, one process a round: a round that stops at a pin without an access point ends, and the next (`flow/route_resume.tcl`) frees the trunk nets within 20 um of that pin's cell and routes again held, up to four rounds |
| `make eco2` | the same repair again on the first pass's own extraction (`8_2_eco2.odb`), after freeing the trunk nets that the first pass's last router violations name |
| `make eco3` | the same repair a third time, on the second pass's own extraction (`8_2_eco3.odb`); its repair and reroute are small, so few nets come out of it detoured |
| `make eco-clear` | on the last ECO pass's routed database (`ECO_PASSES`, three by default): every marker of its router's violation report that names no trunk net, grown by 3 um, becomes a keep-out box (a marker with a trunk net is left to the antenna stage, which frees that net); the cells in the boxes, except the clock tree's buffers and gates, are legalised out of them with every other cell locked; their nets, their neighbours' nets and the nets that the markers name are routed again with the rest of the trunk held (`flow/eco_clear.tcl`). A held run that stops at a pin without an access point ends its round; the next round frees the trunk nets within 20 um of that pin's cell and routes again held (up to four rounds). With no marker the database goes on unchanged. In r27 it left 6 violations but detoured lane 3's nets (setup -6.874 ns at ss); the repair pass `make eco-final` follows the antenna stage |
| `make eco-antenna` | antenna repair on the clearing stage's routed database: up to five rounds of diodes and incremental detailed routing with the trunk held, each round a process of its own that first frees the trunk nets of the last run's violations and of trunk conflicts, the database written after each (`8_3_antenna.odb`). A round that stops at a pin without an access point is started again from its database before routing, with the trunk nets within 20 um of that pin's cell freed, up to three times |
| `make eco-final` | a last repair pass as `make eco` does it, on the antenna stage's database and its own extraction (`8_4_final.odb`), where a neighbour's net whose pins span more than 50 um keeps its wire (`ECO_NEIGHBOUR_SPAN`), so that the pass reroutes few long nets; `ECO_FINAL=0` leaves it out, and finish then reads the antenna stage's database and `make eco-trunk` is left out too |
| `make eco-trunk` | the held trunk nets that the repair pass's last router violations name lose their wires and are routed again with the rest of the trunk held, in rounds as in the ECO passes (`flow/trunk_round.tcl`, `8_5_trunk.odb`); with none named the database goes on unchanged; finish reads its database |
| `make handoff` | GDS, abstract LEF with met1 to met4 blocked, Liberty (derated) and SPEF at ss, tt and ff (one session a corner), netlists with and without supply pins, and the SDC of each mode in `build/handoff` |
| `make clock-report` | insertion delay and skew over every sink at ss and tt, and the trunk's wiring by layer and width |
| `make reset-capture` | slack of every path from the two reset synchronizers (the reset pins in scan mode) into the other domain's capture registers, func and scan at ss and ff on the hand-off SPEF; fails on a negative slack or when no path reaches the shadows, the sequencer or the AXI read register |
| `make scan-check` | scan shift simulation of the gate netlist through all eight chains |
| `make scan-capture` | scan capture simulation of the routed netlist against the synthesized one, and of a copy with one gate enable tied low, which must fail |
| `make reset-xcheck` | four-state Icarus simulation: no control output unknown after each reset |
| `make grt-headroom` | global route of the database after hold repair with met3 and met4 adjusted by 0.15 and 0.10; fails on overflow. It judges a placement before detailed routing, since a global route at full capacity can be clean where the detailed route detours |
| `scripts/trunk_hold_probe.tcl` | holds and releases the trunk of a routed database without the router and checks that wires and guides come back unchanged, that each guard fails on a bad input, and that the report readers find trunk nets named in violations and named alone in them (`TRUNK_PROBE_DB`, `TRUNK_PROBE_DRC`) |
| `scripts/trunk_guide_flags.tcl` | copies the first route's trunk guide flags onto a database whose trunk guides lost them; outside the flow, for r24's ECO database at commit `f0e4a4d` |
| `scripts/congestion_summary.py REPORT` | where a global route's overflow lies: by 500 x 250 um tile, on edges without capacity (over macros), and by unit of the nets on congested edges; for the congestion reports of `make grt-headroom` and `make grt` |
| `make bench`, `make cases` | own quick bench runner; vectors from the model |

Each flow stage reruns when the content of its inputs or its command changes.
Detailed routing takes `ROUTE_THREADS` and `ROUTE_ITERATIONS` (default 8 and
64); the ECO stage routes with `ROUTE_THREADS` and `ECO_ITERATIONS` (default
64), so a bounded first route goes on there. Since the thread count is part of
the route stage's command, later targets need the same settings to keep its
result. r27's first route used `ROUTE_THREADS=13 ROUTE_ITERATIONS=1`, and its
later passes the settings in its record; r28 used `ROUTE_THREADS=8
ROUTE_ITERATIONS=1 ECO_ITERATIONS=24` up to its first ECO pass and
`ROUTE_THREADS=12 ECO_ITERATIONS=24` from its second, each stage after the
first kept with `-o` for the stages before it, at the commits that its record
names. A rebuild from HEAD reruns those stages, since their inputs have changed
since (`flow/eco.tcl` gained the span setting, which is unset in the ECO passes,
and `flow/finish.tcl` its input setting).
