# Silvereye-JD joint detector

Silvereye-JD is the TD-SCDMA multi-user joint detector of our vehicle telematics
modem: an MMSE block linear equalizer for up to 16 codes with channels of up to
32 chips, with regeneration of the spill between detection blocks and between
slots. It is one flat block on sky130hd with nine SRAM macros, closed at 80 MHz
at ss, 1.60 V, 100 C with an aging derate. The design, its arithmetic and its
floorplan are in `doc/specification.rst`; ports and registers are in
`doc/interface.rst`.

![Layout of r26 (HEAD's design) after a third ECO pass and one antenna round, routed with the clock trunk held (picture from flow/finish.tcl)](runs/r26_layout.png)

## Status

The design is **not signed off**. The latest sign-off run is r16's (commit
`efdbc8a`, `runs/r16_signoff_pass.rst`): SIGNOFF FAIL with 21 checks passed.
r16 is HEAD's RTL with the macro rows at the core ends, no global-route
overflow, and a detailed route bounded to five passes to leave time for
sign-off, which left 5,325 router violations. On extracted parasitics it misses
setup by 0.359 ns at ss on one port path (the sample port's ready, three
endpoints) and hold by 0.031 ns at ss on five channel-estimate inputs; tt and ff
pass in both modes. r07, the pass before, missed setup by 3.330 ns and hold by
1.002 ns. Its open items are the bounded route's shorts (routing, DRC and LVS),
345 antenna nets, 2,829 pins over the slew limit at ss and 91 ports without a
buffer (no repair ran after routing), clock-pin slew at tt on 613 pins, and a
clock skew of 1.079 ns at ss over every sink (limit 0.7 ns).

r17 and r18 ran the repair after routing (`make eco`) on r16's routed
database and reached 0 router violations, but lost the route before it was
written (`runs/r17_eco_pass.rst`, `runs/r18_eco_check.rst`).

HEAD's RTL and flow since r16 (the sample port's ready from registered state,
the repair at global routing after the antenna repair, and the clock tree
rebuilt with six stages to every sink) were carried to global routing by r20
and r21 with no overflow and with setup and hold met at ss for the first time
(+0.078 ns and +0.084 ns in r21; `runs/r19_grt_repair.rst`,
`runs/r20_clock_tree.rst`). r21 then went through the ECO stage to 0 router
violations after 33 passes, to finish and to GDS, the first routed database of
this block without violations (`runs/r21_routed_pass.rst`). It is not signed
off and has no sign-off run of its own: on its own extraction setup misses by
3.580 ns and hold by 0.393 ns at ss, because lane nets in the top of the centre
column, where met3 is full, detour by up to 5 mm; 29.5% of the clock trunk ran
on met1 and met2 beside them; and its antenna round stopped (445 nets). A
global route with some room left on met3 and met4 shows the same region
congested, so the placement change for the next pass is judged there. The
antenna repair after routing is now a stage of its own, with the flag whose
absence stopped r17's and r21's rounds.

r22 (`runs/r22_placement_trials.rst`) judged two placements of the lane
array's hub by that route (`make grt-headroom`): a half-density placement
blockage over the top of the centre column cut its overflow from 854 edges to
280 and removed it from that region, and is kept; routability-driven placement
moved it to the west end of the band (1,157 edges) and is not kept. The
second-level clock runs now each have a row of their own, and the pivot clamp
flag's two registers are placed along their route, which took the one setup
miss of the blockage trial (-0.612 ns at global routing) to +0.055 ns. HEAD
reaches global routing with no overflow at +0.055 ns setup and +0.127 ns hold
at ss, and routed to 0 router violations in 20 ECO passes (83 min on 14
threads, against r21's 33 passes and 4 h): on its own extraction setup misses
by 0.042 ns on one endpoint and hold by 0.238 ns on scan shift paths in lane 0,
against r21's -3.580 and -0.393 ns, with 460 pins over slew or capacitance and
no repair after the reroute. 22.1% of the clock trunk is still on met1 and met2
(r21: 29.5%). The headroom check still fails (216 edges), so the congestion work
is not finished. r22 has no recorded sign-off run: a side run on its final
database had, by the session's end, passed design, size, bench, structure,
equiv, coverage, rtl, mutants, placement, gatesim, crossings, power and
corners, and found 418 antenna nets and, in LVS, no short but 65 opens, all on
double-width clock trunk nets (r21: 76), which the parasitics check finds open
in the routed database too; their cause is not traced, and the antenna round
stopped on the same nets. Its slack check misses setup by 0.046 ns on one
endpoint at ss (tt and ff pass) and hold by 0.238 ns at ss on scan shift paths
in lane 0, with 482 pins over the slew limit at ss.

r23 (`runs/r23_trunk_opens.rst`) traced those opens. The detailed router, in
the ECO stage's passes, writes double-width trunk runs on met3 and met4 as
empty paths: its first route had no open net, and r23's ECO database had 87
open trunk nets, the root net among them, each with such paths, although the
router's own count had reached 0. The ECO stage now checks every net for opens
from the database's geometry (`flow/net_opens.tcl`), writes the lost runs
again (159 runs, each from the empty path along its track to the next piece
of the net, none within spacing of another net) and fails if a net stays
open. With the tree whole, a side sign-off run on r23's final database (not
recorded) passes routing, LVS (no short, no open) and parasitics for the
first time since r07, and DRC too, and hold at ss and tt; setup misses by 0.333 ns at ss on
four endpoints and hold by 0.0003 ns at ff on one, with 485 pins over the slew
limit at ss, since no repair ran after the ECO's reroute (the second ECO pass,
`make eco2`, is new and not yet run). The antenna round still stops: the
router breaks trunk nets in its own passes and then stops in its connectivity
check, with the trunk rule and without it, so 410 antenna nets stand.

r24 (`runs/r24_trunk_held.rst`) holds the routed clock trunk through every
detailed routing run (`flow/trunk_hold.tcl`): the trunk nets become special
nets with their wires' shapes as special wires, which the router routes
around and does not touch, and get their own wires and guides back after the
run. The ECO pass from the same first route then ended with 0 open nets (r23:
87) and 3 router violations, the trunk as the first route left it (6.6% on
met1 and met2, against r23's 21.6%), and setup -0.226 ns at ss on its own
extraction (r23: -0.328 ns). A side sign-off run on that database (not
recorded) passes hold at every corner and mode for the first time, but fails
LVS (8 shorts), routing and DRC (24 spacing markers): all lie on trunk wires
of the bounded first route that the hold kept, against another held trunk net
or the supply, between which the router reports nothing. The flow now frees
such trunk nets before each held run (`trunk_conflicts`, 25 nets on r24's
database, none on r23's), which no run has yet taken through sign-off. Two
faults found on the way are fixed: a second held run in one session stops the
router (DRT-0053), so each held run is a process of its own, and the guides
came back without their connected-to-pin flags, which left re-routed trunk nets
unrouted. With the trunk held, the first antenna round on r24's ECO database
finished for the first time on HEAD's design: 409 antenna nets went to 19
(sign-off's antenna check, side run), with no open net and no trunk net
broken; hold then misses by 0.020 ns at ff on one scan shift input. The
antenna repair had written wires from the global route onto a freed trunk
net, which the hold kept (LVS: 4 shorts), so trunk nets are now freed after
the repair. A second round with that, run by hand, left 4 antenna nets, no
open net and no trunk conflict by the flow's own checks, with 4 met1 spacing
markers at two held trunk stubs; it has no sign-off run.

r25 (`runs/r25_eco_passes.rst`) ran both ECO passes, the antenna stage and a
fourth antenna round by hand from the same first route, with trunk conflicts
freed, hold repaired at ff ahead of each pass and the slowest clock leaves
split. The second ECO pass was the first to complete: 0 router violations, 0
open nets, setup +0.046 ns and hold +0.062 ns at ss on its own extraction. A
side sign-off run after the fourth round (not recorded; `--only` antenna, lvs,
routing, drc, parasitics, slack, electrical, clocks) found **LVS clean** and
**setup and hold met in both modes at ss, tt and ff** (+0.014 ns and
+0.035 ns), with 1 antenna net (an SRAM tie net that runs 990 um), 5 routing
and DRC spacing markers, each inside one trunk net's own wire, 3 clock pins at
up to 216.2 ps at tt, and 277 pins over the slew limit at ss. The flow now gives
far SRAM pins their own tie cell, frees trunk nets that the first route names
alone in a violation, and places a split leaf gate among the registers that it
keeps; no run has taken these through yet. r25's databases were lost when the
machine was replaced.

r26 (`runs/r26_clean_build.rst`) rebuilt HEAD's design from an empty build on
the new machine and gave r22's figures again up to global routing. Its first
two ECO passes ended with 0 router violations and 0 open nets, but the second
missed setup by 0.461 ns at ss on its own extraction (a 17 um net that its
reroute laid over 855 um) with 291 pins over the slew limit. The causes were
buffers that the repair sized for no wire, drivers that `repair_design` left
alone, and such detours. The ECO now leaves the weakest buffers out, sizes up
what the repair leaves over a limit, and runs a third, smaller pass. That pass,
tried on the second pass's database, ended with 0 router violations, setup
+0.212 ns and hold +0.061 ns at ss, and 48 pins over the limit.
A side sign-off run on that database after one antenna round (not recorded; antenna, LVS, routing, DRC, parasitics, slack, electrical and clocks) passed slack at every corner and mode (+0.165 ns setup at ss, +0.040 ns hold at ff), LVS, routing, parasitics and clocks, and left 19 antenna nets and 70 pins over the slew limit at ss; its DRC did not finish in the session. The open items are in `signoff/pending`. `LANES` is 4.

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
| bench, design, lock (sign-off) | pass | PASS: 15 runs, and the extra runs `latency`, `crossing_reset`, `port_reset` and `pair_stall` | sign-off (r16, RTL of HEAD) |
| own bench, with the random-start runs (`--x-initial-edge`) | pass | 19 of 19 PASS; random start with seeds 1 to 40 for each reset PASS | `make bench`, RTL of HEAD |
| mutants (sign-off) | 70% of control | 28 of 30, 15 of 20 in control logic (75%, by the design's own bench alone, which is what counts at a release). The seven survivors (9, 29, 92, 99, 106, 107, 108) change no output in any cycle of any run, and no functional-mode input can make them do so. Each moves SRAM pins or read registers in cycles where no unit samples them, makes a lane write its last file word again, which every phase reloads before reading, or drops the clear of the symbol-output row count, which is already zero whenever a pair starts | sign-off `--only mutants` (RTL of HEAD) |
| line and branch coverage | 90% | 99.25% lines, 98.54% branches | sign-off (r16, RTL of HEAD) |
| soft-symbol error against exact MMSE | -20 dB | -26.3 dB (workload); -9.3 dB (echo), -9.6 dB (strong late echo), -14.7 dB (16 codes on separate channels), open | `model/accuracy.py`; remedies in `runs/r08_steady_state.rst` |
| cells | ceiling 250,000 | 128,051 (122,960 logic, 16,044 flops, 311 clock gates) | synthesis of HEAD's RTL (r19) |
| outline | frozen at RTL freeze | die 4,666.24 x 1,564.00 um, core 4,646.00 x 1,534.08 um | floorplan and scan check on the stitched database (r16) |
| clock arrivals at the clock-tree stage, ss, late arrival over every sink | 0.7 ns skew, 4.0 ns insertion | 3.298 to 3.780 ns over 16,054 sinks, skew 0.482 ns, worst clock-pin slew 0.235 ns (estimates) | r20 (HEAD's tree) |
| setup / hold after the tree and hold repair, placement parasitics | 0 | ss -0.105 ns / +0.056 ns (r16: -0.453 ns on the sample port's ready) | r20 |
| global route overflow | 0 | 0 edges (r11: 1,102; r07: 25) | r15, r16, r19, r20 |
| global route with met3 and met4 held to 0.15 and 0.10 (`make grt-headroom`) | 0 | 280 edges with the hub blockage, open (r21: 854; routability-driven placement: 1,157) | r22 trial blk |
| setup / hold on global-route parasitics, ss | 0 | +0.055 ns / +0.127 ns after the repair at global routing and the trunk's reroute (r20: +0.082 / +0.090 ns; r16: -0.316 / +0.016 ns) | r22, HEAD's flow |
| clock skew, insertion over every sink, extracted | 0.7 ns, 4.0 ns | ss: skew 1.079 ns, insertion 2.985 to 4.064 ns, open; tt: skew 0.619 ns, insertion 1.619 to 2.238 ns | `scripts/clock_latency.tcl` on the hand-off SPEF (r16) |
| detailed route on met1 to met4 | clean | r26 trial (third ECO pass, one antenna round): 0 router violations, 0 open nets, sign-off routing check clean; the committed chain has not run through (r25: 5 markers inside trunk wires; r16: 5,325 violations) | side sign-off run on r26's trial database (not recorded) |
| setup / hold after the ECO's reroute, own extraction (maximum RC), ss | 0 | r26 trial third pass (upsizing, on the second pass's database): +0.212 / +0.061 ns, 48 pins over slew or capacitance; r26 second pass without it: -0.461 / +0.061 ns, 291 pins (r25 second pass: +0.046 / +0.062 ns, 278 pins) | r26 ECO stage reports |
| antennas | clean | r26 trial: 19 nets after one antenna round (397 before it; 0 open nets; the second round stopped for time), no SRAM tie net among them; r25: 1 net after four rounds, the SRAM tie net that the ECO's tie cells now remove, open | side sign-off run on r26's trial database (not recorded) |
| clock trunk on met3 and met4 at double width | all of it | r26 trial after one antenna round: 124 nets, 101.2 mm, 89.6% on met3 and met4, 3.2% on met1 and 7.2% on met2 (506 segments over 5 um), 7.2% and 294 segments before the round, since trunk nets that get diodes are rerouted without the hold; core_clk without the rule, open (r25: 11.3%; r24: 6.6%) | `runs/r26_clock_trunk.rpt` |
| scan shift through all 8 chains, routed netlist | pass | SCAN PASS | `make scan-check` (r16) |
| scan capture, routed netlist, and a netlist with one gate enable tied low | pass, and fail | r16 netlist: CAPTURE PASS (0 mismatches, 128 masked, 3,257 flops changed by the capture) in 476 s, mutant CAPTURE FAIL (11 mismatches) in 506 s, with the logic held at X during shift; before that both stopped at the 900 s limit | `make scan-capture` at commit `13931b0` (r16) |
| scan chains | 8, balanced to one flop, lockup latch at the tree change | 8 chains of 2,005 flops (16,040), 1 lockup latch | stitch stage and floorplan and scan check (r16) |
| four-state reset check | no unknown control output | PASS | `make reset-xcheck` (r16) |
| setup / hold on extracted parasitics, func | 0 | r26 trial: ss +0.165 / +0.121 ns, tt +3.786 / +0.097 ns, ff +4.614 / +0.040 ns, PASS (r16: ss -0.359 / -0.031 ns) | side sign-off run on r26's trial database (not recorded) |
| setup / hold on extracted parasitics, scan | 0 | r26 trial: ss +4.909 / +0.121 ns, tt +7.331 / +0.097 ns, ff +8.253 / +0.040 ns, PASS (r16: ss hold -0.034 ns) | side sign-off run on r26's trial database (not recorded) |
| slew and capacitance, port buffers | 0.75 ns, Liberty; a buffer at each port | r26 trial: 70 pins over the slew limit at ss (worst 1.62 ns, `u_lanes/_33628_/A2`), 11 at tt, 2 over capacitance at ss (151.5 fF against 137.3 fF); ports buffered; detoured nets whose drivers are at their strongest size, and their diodes, open (r25: 277 at ss; r16: 2,829) | side sign-off run on r26's trial database (not recorded) |
| clock-pin slew at tt, port-register skew | 150 ps; 0.5 ns core, 0.75 ns cfg | r26 trial: PASS, every item of the clocks check (r25: 216.2 ps on 3 pins; r16: 184.7 ps on 613) | side sign-off run on r26's trial database (not recorded) |
| macros, sdc, exceptions, corners, parasitics, crossings, structure, placement, grid, gate-level simulation (24 runs), equivalence, RTL against the final netlist | pass | PASS | sign-off (r16) |
| constrained endpoints | none free | PASS: the 97 scan data inputs of r07 are timed | sign-off (r16) |
| DRC, LVS | clean | r26 trial: LVS clean; DRC not finished in the session, not judged; r25: LVS clean, DRC 5 markers inside trunk wires | side sign-off run on r26's trial database (not recorded) |
| full sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 21 passed; drc and constrained (a stale pending row) failed; routing, antenna, lvs, slack, clocks and electrical open | `signoff run` with `--record` (r16) |
| sign-off verdict, side run on r23's final database (not recorded) | SIGNOFF PASS | SIGNOFF FAIL: 21 passed; routing, drc and lvs fail only on their pending rows, which are now removed; record differs from r16's recorded figures (cell area, wire length, power, excepted endpoints); antenna (410 nets), slack, clocks and electrical open | `signoff run -j 10` on r23 (signoff 1.6d) |
| side run on r26's trial database after one antenna round (not recorded; `--only` antenna, lvs, routing, drc, parasitics, slack, electrical, clocks) | PASS | slack, lvs and parasitics PASS; routing and clocks pass every item (failed only on their pending rows, now removed); antenna 19 nets; electrical 70 pins at ss; drc not finished | `signoff run -j 15 --only ...` on r26 (signoff 1.6d) |
| sign-off verdict, side run on r24's ECO database (not recorded) | SIGNOFF PASS | SIGNOFF FAIL: 21 passed; routing, drc and lvs fail on held trunk wires; record differs from r16's recorded figures; antenna (409 nets), slack (setup -0.231 ns at ss, hold passes everywhere), clocks (177.5 ps on 12 pins at tt) and electrical (434 pins at ss) open | `signoff run -j 6` on r24 (signoff 1.6d) |
| power, IR drop | 8 mW a macro; 3% | 164.0 mW (workload, tt); 0.27% on VPWR and VGND | sign-off (r16) |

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
| `make flow` | synthesis to GDS: `synth floorplan scan pdn place stitch place-repair cts hold grt route route-extract eco eco2 eco3 eco-antenna finish gds`; `ECO_PASSES=1` or `2` leaves out the later ECO passes |
| `make eco` | on the routed database and its maximum-RC extraction: a buffer at every port, slew, capacitance, setup and hold repair, incremental detailed routing of what changed and of what is left in violation, the routed database written as soon as the router returns; then every net checked for opens from the database's geometry (`flow/net_opens.tcl`): trunk runs that the router wrote as zero-length paths are written again, a net still open is routed again, and the stage fails if one stays open (since r23); then extraction and its report. The repair leaves the weakest buffers out and sizes up, for up to four rounds, the driver of every pin that it leaves over the slew or capacitance limit (`flow/eco_upsize.tcl`, since r26). Every detailed routing run holds the routed clock trunk (`flow/trunk_hold.tcl`, since r24), after freeing trunk nets that short or crowd each other or the supply. In the chain to GDS since r17 |
| `make eco2` | the same repair again on the first pass's own extraction (`8_2_eco2.odb`), after freeing the trunk nets that the first pass's last router violations name; added in r23, first completed in r25 |
| `make eco3` | the same repair a third time, on the second pass's own extraction (`8_2_eco3.odb`); its repair and reroute are small, so few nets come out of it detoured (in r26's trial on the second pass's database, 291 pins over slew or capacitance fell to 48 and setup went from -0.461 to +0.212 ns at ss); in the chain since r26 |
| `make eco-antenna` | antenna repair on the last ECO pass's routed database (`ECO_PASSES`, three by default): up to five rounds of diodes and incremental detailed routing (three until r25), each round a process of its own that first frees the trunk nets of the last run's violations and of trunk conflicts, the database written after each (`8_3_antenna.odb`); a stage of its own since r21 |
| `make handoff` | GDS, abstract LEF with met1 to met4 blocked, Liberty (derated) and SPEF at ss, tt and ff (one session a corner), netlists with and without supply pins, and the SDC of each mode in `build/handoff`; not yet run on a routed database of HEAD |
| `make clock-report` | insertion delay and skew over every sink at ss and tt, and the trunk's wiring by layer and width |
| `make scan-check` | scan shift simulation of the gate netlist through all eight chains |
| `make scan-capture` | scan capture simulation of the routed netlist against the synthesized one, and of a copy with one gate enable tied low, which must fail |
| `make reset-xcheck` | four-state Icarus simulation: no control output unknown after each reset |
| `make grt-headroom` | global route of the database after hold repair with met3 and met4 adjusted by 0.15 and 0.10; fails on overflow. It judges a placement before detailed routing: r21 routed clean globally at full capacity, and its detailed route detoured in the region that this route shows congested |
| `scripts/trunk_hold_probe.tcl` | holds and releases the trunk of a routed database without the router and checks that wires and guides come back unchanged, that each guard fails on a bad input, and that the report readers find trunk nets named in violations and named alone in them (`TRUNK_PROBE_DB`, `TRUNK_PROBE_DRC`) |
| `scripts/trunk_guide_flags.tcl` | copies the first route's trunk guide flags onto a database whose trunk guides lost them (r24's ECO database, made before the fix) |
| `scripts/congestion_summary.py REPORT` | where a global route's overflow lies: by 500 x 250 um tile, on edges without capacity (over macros), and by unit of the nets on congested edges; for the congestion reports of `make grt-headroom` and `make grt` |
| `make bench`, `make cases` | own quick bench runner; vectors from the model |

Each flow stage reruns when the content of its inputs or its command changes.
Detailed routing takes `ROUTE_THREADS` and `ROUTE_ITERATIONS` (default 8 and
64); the ECO stage routes with `ROUTE_THREADS` and `ECO_ITERATIONS` (default
64), so a bounded first route goes on there. r16 and r17 used
`ROUTE_THREADS=13 ROUTE_ITERATIONS=4`; since the thread count is part of the
route stage's command, later targets need the same settings to keep its result.
