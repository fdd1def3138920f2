========================================
r28: tap buffers spread along their rows
========================================

Why
===

In r27 the router of each ECO pass ended with its last violations beside the
columns of tap buffers of the two central taps (``runs/r27_saturation_resets.rst``):

- In CTS, ``spread_runs`` leaves every tap buffer of a tap at the tap's x, so
  legalisation stacks them. Taps 3 and 4 had 26 and 27 ``clkbuf_16`` within
  about 20 x 50 um. Their double-width outputs left that column side by side.
- Lane cells stood between those buffers.
- 250 of the 263 violations of the first ECO pass lay within about 150 um of
  those two columns, and 62 of the 70 of the second within 20 um of them.
- The cell area there was 0.40 to 0.51 of the sites, against a median of
  0.37 over the core (50 um bins, r27's global-route database), so the
  region is not unusually full. It is the column that crowds it.

The change
==========

It was tried at ``3836b96`` and committed to the flow at ``91aa6df``.

- ``flow/cts.tcl``, ``flow/clock_tree.tcl``: ``spread_taps``. The tap buffers
  of each tap that share a row move apart, 12 um from each other and centred
  on the tap. They are ordered by the mean x of their loads.
- ``flow/place.tcl``: partial blockages at 50% density, 120 x 300 um, at each
  of the eight tap points on the trunk line. They take effect during global
  placement only.

The run
=======

``make eco ROUTE_THREADS=8 ROUTE_ITERATIONS=1 ECO_ITERATIONS=24`` in a
worktree at ``3836b96`` with the change applied (the diff of ``91aa6df``'s
flow files), from r27's synthesis, floorplan,
scan and power-grid databases (same RTL, ``334af88``). It ran beside r27's
second and third ECO passes, which shared the machine.

=====================================================  ==========================  ==========================
figure                                                 r28                         r27
=====================================================  ==========================  ==========================
placement repair, ss (placement RC, ideal clocks)      -0.697 ns                   -0.465 ns
tap buffers (taps 0 to 7)                              8, 8, 17, 28, 28, 11, 4, 3  6, 7, 17, 26, 27, 11, 4, 3
clock arrivals at the tree stage, every sink, ss       3.397 to 3.864 ns, skew     3.219 to 3.874 ns, skew
                                                       0.467 ns                    0.655 ns
setup / hold after hold repair, ss                     +0.053 / +0.054 ns          +0.054 / +0.064 ns
global route: overflow, setup / hold at ss             0, +0.140 / +0.039 ns       0, +0.142 / +0.061 ns
first route (passes 0 and 1): violations, seconds      78,163, 2,779 (8 threads)   81,135, 1,888 (13 threads)
ECO pass 1: router passes, violations when it ended    25 (bound 24), 6            17 (bound 16), 263
ECO pass 1: stage seconds                              4,150 (8 threads)           9,269 (12 threads)
=====================================================  ==========================  ==========================

The router's violations after each pass of r28's first ECO pass:

  120,771, 78,392, 75,438, 18,811, 4,353, 1,764, 954, 430, 201, 99, 23, 21,
  19, 19, 6, 6, 6, 14, 8, 8, 8, 6, 6, 6, 6

After 17 passes r28 had 6 and r27's copy 263. All six that r28 left touch a
trunk net (three on ``clkroot_clk``), and the next ECO pass frees those nets.

The pass's reroute cost setup time:

- Before rerouting: +0.246 ns on its own repair.
- After: -1.113 ns at ss on its own extraction, and 26 pins left over the
  slew or capacitance limit.
- The second and third ECO passes repair on that extraction, as they did in
  r27 (-0.325 ns to +0.058 ns before routing). They were not run here.

Conclusion
==========

The change removes the stall that held r27's router near its tap columns. From
``91aa6df`` it is part of the flow, and r28's databases go on as the next
layout: the worktree was moved to that commit, whose flow files are those of
the trial, and its second ECO pass was started from the first pass's
database.

Second ECO pass
===============

The first attempt (8 threads, ``ECO_ITERATIONS=24``):

- Its repair gave +0.083 ns / +0.035 ns at ss before rerouting (5 cells for
  hold at ff, 118 added or resized). It removed the wires of 2,657 nets and
  freed 4 trunk nets (``clkroot_clk`` among them).
- Its held routing stopped at once at a pin without an access point
  (``u_sequencer/state[3]/RESET_B``, DRT-1231).
- ``flow/route_retry.tcl`` then routed on in the same session with the trunk
  not held: 24,412 violations after the first pass, then 9,370, 8,399, 6,167,
  5,429, 5,071, 4,976, 4,960, 4,950, 4,950, 4,922 and 4,922.
- It was stopped there, and its database was not written.

From ``861c5bd`` the ECO passes route held in rounds, one process a round
(``held_route_round`` in ``flow/route_retry.tcl``, ``flow/route_resume.tcl``).
A round that stops at such a pin ends with status 3. The next round frees the
trunk nets within 20 um of that pin's cell and routes again held.

The pass was started again with that flow, on 12 threads (``make eco2
ROUTE_THREADS=12 ROUTE_ITERATIONS=1 ECO_ITERATIONS=24``, the earlier stages
kept with ``-o``):

- Its repair was the same as the first attempt's.
- Round 1 stopped at the same pin and ended with status 3.
- Round 2 found no trunk net within 20 um of that cell. It removed the wire
  of the pin's own net (``core_reset_leaf_2_3_net``), got past pin access
  and routed with the whole trunk held: 19,597 violations after its first
  pass.
- After 13 router passes it ended with **0 violations** and 0 open nets:
  19,597, 4,226, 3,483, 952, 324, 231, 144, 76, 56, 56, 29, 29, 0.
- Stage time: 2,533 s over both rounds.
- On its own extraction at ss: setup -0.766 ns (TNS -3.598 ns), hold
  +0.056 ns. Its repair had left +0.083 ns before rerouting.
- 132 pins over the slew or capacitance limit, and 384 nets over the
  antenna rule (the flow's own check).
- Whether the held trunk or the kept wire of the pin's net stopped round 1
  is not known. In r27's clearing stage round 2 did both (three trunk nets
  freed) and also got past its pin.

Third ECO pass
==============

At ``7d6bc3d`` (flow files as at ``861c5bd``), 12 threads (``make eco3
ROUTE_THREADS=12 ECO_ITERATIONS=24``, the earlier stages kept with ``-o``),
on the second pass's database and extraction:

- Hold at ff: 3 cells. One leaf gate split
  (``u_lanes/g_lane[3].u_lane/g_word[15].u_word_gate/u_icg_clone5``, 0.260 ns
  of clock-pin slew at ss).
- Upsizing took 43 pins over the slew or capacitance limit to 38 (2 drivers);
  6 drivers at their strongest size were buffered, leaving 2.
- 46 cells added or resized; the wires of 1,092 nets around 662 cells
  removed; the trunk held (133 nets). No round stopped at a pin.
- Before rerouting: setup **+0.062 ns**, hold +0.056 ns at ss.
- Router passes: 9,485, 1,882, 1,553, 603, 274, 143, 60, 27, 27, 3, 2, 2, 2,
  2, 2, 4, 2, 2, 2, 2, 2, 2 (bound 24). The last 2 lie against the held
  trunk nets ``clktap_2_16_clk`` and ``clktree_1_9_clk``, which the antenna
  stage frees. 0 open nets. Stage time 1,480 s.
- On its own extraction at ss: setup **-0.627 ns** (TNS -2.024 ns), hold
  +0.119 ns; 77 pins over the slew or capacitance limit (pass 2: 132).

The reroute again cost the repair's margin. The worst path (``u_lanes/m_two2[1]``
to ``u_lanes/b3[2][24]``) runs through ``u_lanes/_35861_``, a ``buf_6`` with 13
loads spread over 507 x 54 um. Its net lost its wire because one of its loads
stood within 3 um of a changed cell, and came back with 0.459 pF of wire, against
0.156 pF on the second pass's extraction: 1.56 ns of slew and 1.15 ns of delay
on that stage alone. The pins over the slew limit are mostly on that net and
on lane 2's nets beside it. The pass removes the wires of every net of a cell
within 3 um of a change, since a neighbour's old pin access is otherwise
rejected (DRT-1231); on long nets with many loads that rule costs more than it
saves. It is not changed in this layout.

The clearing stage found no marker without a trunk net and wrote the third
pass's database unchanged.

Antenna stage
=============

At ``bc3991c``, whose antenna rounds route held and are resumed at a pin
without an access point (no round needed that), 12 threads, on the third
pass's database (the clearing stage's copy):

=====  =====================  ===========================================  ==============
round  nets over the rule     trunk nets freed before routing              router left
=====  =====================  ===========================================  ==============
1      383, then 16           ``clktap_2_16_clk``, ``clktree_1_9_clk``     1
2      16, then 5             ``clktap_4_17_clk``, ``clktap_4_18_clk``     3
3      5, then 2              ``clktap_2_16_clk``, ``clktree_1_9_clk``,    0
                                                ``clktap_4_10_clk``
4      2, then 1              none                                         2
5      1, then 1              ``clktree_1_9_clk``, ``clktap_2_16_clk``     0
=====  =====================  ===========================================  ==============

0 open nets after every round; stage time 4,325 s. The two violations that
come back lie on met1 between a signal net and the held trunk nets
``clktree_1_9_clk`` (at 2029.7, 828.2 um) and ``clktap_2_16_clk`` (at
1697.6, 997.2 um); freed, those nets route clean. On the antenna database's
own extraction at ss: setup -0.623 ns (TNS -2.101 ns); at ff, hold
-0.041 ns.

Last repair pass and trunk round
================================

The third pass's worst path kept its detour through the antenna stage, and
hold at ff had slipped, so a last repair pass was added to the flow
(``make eco-final``, ``4d2fbcd``): the ECO pass on the antenna database's own
extraction, where a neighbour's net whose pins span more than 50 um keeps its
wire. Run at 12 threads, ``ECO_ITERATIONS=24``:

- Hold at ff: 57 cells, -0.041 to +0.028 ns.
- Upsizing left 25 pins over a limit; 4 drivers at their strongest size
  buffered, 0 left before routing. 80 cells added or resized.
- Before rerouting: setup **-0.158 ns** at ss, on the path from the port
  ``chest_valid`` into ``u_front_end/chest_ready`` (the pass's own report),
  which its sizing could not mend. On the lane path ``u_lanes/_35861_`` was
  sized up to ``clkbuf_16``, and the ``buf_8`` placed beside it to take its
  13 loads drives the same detoured wire (0.534 pF, 1.28 ns of slew).
- Wires of 628 nets removed around 887 cells; 1,143 neighbour pins on nets
  over the span kept their wires (the third pass removed 1,092 nets).
- Router passes: 1,681, 335, 199, 54, 33, 31, 31, 2, 2, 2, 2, 2, 2, 2, 6, 3,
  3, 3, 2, 2, 2, 2; the 2 left are the same two spots against
  ``clktap_2_16_clk`` and ``clktree_1_9_clk``. 0 open nets. Stage time
  1,554 s.
- On its own extraction at ss: setup **-0.657 ns** (TNS -2.270 ns), hold
  +0.122 ns; 42 pins over the slew or capacitance limit (third pass: 77);
  2 nets over the antenna rule (the flow's own check).

The span rule took the pass's reroute from 1,092 nets to 628 and the pins
over a limit from 77 to 42, but not the worst path: that needs the long net
split by buffers among its loads, which ``repair_design`` does not do on a
net that is short in placement (run record *r26: HEAD's flow from an empty
build, and the slew that the ECO leaves*).

A trunk round (``make eco-trunk``, ``6becd22``, ``flow/trunk_round.tcl``)
freed the two trunk nets and routed with the rest of the trunk held:
46, 2, 0 violations, **0 violations** and 0 open nets, 555 s. Finish (22 s)
and GDS (24 s) ran on its database.

Sign-off
========

``signoff run signoff/joint_detector.toml -j 14 --record --out
build/signoff-full`` (signoff 1.6d) on the trunk round's database after
finish and GDS, at ``6becd22`` (RTL of ``334af88``), 4,352 s:
**SIGNOFF FAIL**, 23 checks passed.

- Failed: **slack**, 44 of 45 items. Setup in func mode at ss: -0.635 ns, 9
  of 36,339 endpoints, 2.079 ns in all, from ``u_lanes/m_two2[1]`` to
  ``u_lanes/b3[2][24]`` through the detoured net above. Hold passes at every
  corner (least +0.047 ns), and setup in scan mode and at tt and ff.
- Failed: **routing**, 5 of 6 items. One met3 spacing marker at (2450.96,
  1032.17) on the trunk net ``clktap_4_23_clk`` alone: the single-width taper
  at its met3-met4 via ends 0.23 um below the same net's double-width run.
  The router does not check a held net's own shapes, so no stage's report
  named it. **DRC** (open) has the same spot as one m3.2 marker; density was
  not checked.
- Open: **electrical**, 41 pins over the 0.75 ns slew limit at ss in both
  modes (worst 2.107 ns at ``u_lanes/g_lane[2].u_lane/_23867_/B2``), 25 at
  tt, 7 at ff; no capacitance miss. **Antenna**: 2 nets
  (``u_factorizer/u_rsqrt/e1[4]`` on met1 at ratio 678, ``net12920`` on met3
  at 3,463 against 3,410). **Mutants**: 13 of 20 in control logic.
- Passed: lock, design, size, bench (15 runs and the extras), structure,
  coverage (99.2% lines, 98.2% branches), equivalence, crossings, placement,
  RTL against the netlist, gate-level simulation (24 of 24), LVS,
  parasitics, corners, grid, macros, power (170.4 mW, workload at tt), IR
  (0.27% on VPWR, 0.28% on VGND), exceptions, constrained, clocks, sdc and
  goals.

The slack and routing items had no pending row when the run started; rows
with these figures were added after it.

The project's own checks on the same database (``make clock-report
reset-capture check-floorplan scan-check scan-capture reset-xcheck`` with the
flow's stages kept by ``-o``):

- Clock insertion 3.198 to 3.833 ns and skew 0.634 ns over 16,086 sinks at ss
  (1% to 99%: 3.315 to 3.739 ns), 1.644 to 2.035 ns and 0.391 ns at tt: PASS.
- Trunk: 106.8 mm of wire, 92.3% on met3 and met4, 7.7% on met1 and met2 with
  418 segments over a 5 um pin stub: FAIL (``runs/r28_clock_trunk.rpt``).
- Reset capture paths on the hand-off SPEF: PASS in func and scan at ss and
  ff; least setup slack +2.351 ns (``core_rst_n``, scan, ss), least hold slack
  +0.666 ns (``cfg_rst_n``, func, ff).
- Floorplan and scan check 40 of 40, scan shift through all eight chains,
  scan capture (0 mismatches; the netlist with one gate enable tied low
  fails) and the four-state reset check: PASS.

Where the misses come from, and what is next:

- The setup miss and most slew misses are the one net of lane 2's broadcast
  that the third pass laid in a detour. A trial after the sign-off run, by a
  script outside the flow (``runs/r28_split_trial.tcl``) and on a copy of the trunk round's database (12
  threads), split it: a ``buf_8`` at the two loads at x = 2507 um and one at
  the centroid of the other eleven (2916, 1389 um), new nets routed with the
  trunk held (3 router violations left against held trunk nets). On its own
  extraction at ss it made setup worse, -1.667 ns (TNS -12.906 ns) against
  -0.657 ns: the eleven loads within 196 x 54 um came back with 0.299 pF of
  wire and the driver's net with 0.276 pF. Both new nets detour in the same
  spot (x = 2,500 to 3,015 um, y = 1,360 to 1,415 um, near the core's upper
  edge), so the cause looks like the routing space there rather than the
  net's buffering; it was not looked into further.
- The trunk's own notch needs the net freed and routed again. The router's
  checker (``drt::check_drc``), run by hand on the whole database (65 s),
  does not report that spot; it reports 85 met3 and met4 markers, each on
  one trunk net alone, judged by the trunk's double spacing rule. A stage
  that finds and frees such notches is not written yet.

r29 (run record *r29: detours of the repair reroutes, mended*) goes on from
r28's trunk round database and mends both misses.
