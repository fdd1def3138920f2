==============================================
r29: detours of the repair reroutes, mended
==============================================

Why
===

r28's recorded sign-off run failed on two items (run record *r28: tap
buffers spread along their rows*, *Sign-off*):

- slack: setup in func mode at ss, -0.635 ns, through the net of
  ``u_lanes/_35861_``, which the third ECO pass's reroute laid with 0.459 pF
  of wire against 0.156 pF before it;
- routing (and DRC, m3.2): one met3 notch within the trunk net
  ``clktap_4_23_clk``.

Causes
======

The detour is in the guides. The ECO passes route the nets that lost their
wires on guides from an incremental global route, which ends "with
congestion" (GRT-0115) in every pass. On the third pass's database the net of
``u_lanes/_35861_`` (13 loads, 12 of them within x = 2,818 to 3,013 um and
y = 1,360 to 1,414 um, one at x = 2,508 um) held 195 guides over 331 gcell
steps, down to y = 1,200 um and up to 1,511 um, against 72 guides over 94
steps on the second pass's database and a rectilinear minimum spanning tree
of its pins' gcells of 96 steps. The detailed router followed them. Rerouted
alone after the pass, and split by two buffers in r28's trial, the net and
its new nets detoured through the same region again. On the second pass's
guides the same net had routed clean, so the tracks were there.

The notch is a patch of the router's own. The final DEF holds
``NEW met3 TAPER ( 2451110 1031900 ) RECT ( -600 -150 0 150 )`` on
``clktap_4_23_clk``: a 0.60 x 0.30 um met3 patch at its met3-met4 via, whose
upper edge lies 0.23 um below the same net's double-width run
(y = 1,032.28 um). The router does not check a held net's shapes, its
checker judges a trunk net by the trunk's double spacing, and the wire path
iterator that the flow's trunk scripts use does not return patches, so no
stage saw it.

The mend
========

At the commit of this record:

- ``flow/guide_detours.tcl``: before every held routing run
  (``held_route_round``) and every routing run of ``route_retry``, a net to
  be routed whose guides run more than 1.5 times its pins' tree plus 4 gcell
  steps gets the tree's guides: each edge an L of gcells, on met1 to met4 in
  each gcell and li1 at its pins, across first and then up or down unless
  that L crosses a macro and the other does not. A net whose edge crosses a
  macro on both bends keeps its guides. This covers the ECO passes, the
  clearing and antenna stages, the last repair pass and the trunk rounds.
- ``make eco-detour`` (``flow/eco_detour.tcl``): on a database routed before
  that mend, the routed nets whose wire runs more than 1.5 times their pins'
  tree plus 40 um, less the detours of the first route (listed from
  ``8_route.odb``, which global routing of the whole design laid around the
  congestion of its placement), lose their wires and are routed on their
  trees' guides with the trunk held, in rounds; then a trunk round for the
  held trunk nets in the router's last violations.
- ``make eco-paths`` (``flow/eco_paths.tcl``): on the detour stage's
  database and extraction, a buffer on a path that misses setup at ss between
  two nets of no port with under 400 um of wire together is removed, and the
  nets of every path within ``PATHS_MARGIN`` (0.05 ns) of setup whose wire
  runs more than 1.2 times their tree plus 50 um are routed again on the
  tree in the same way; the held trunk nets of the detour stage's last held
  violations route freed in the same run.
- ``make eco-notch`` (``flow/trunk_notches.tcl``): every trunk net's own
  shapes on met1 to met4, patches read from the wire's data, are searched for
  two shapes whose projections overlap with a gap under the layer's spacing
  that the net's other shapes do not cover; each such gap is filled with a
  patch of the net's own metal. The stage fails if a notch is left.
- ``scripts/guide_detour_probe.tcl`` (by hand): on r28's third-pass database
  ``u_lanes/_03897_`` (the net of ``u_lanes/_35861_``) without its wire is
  mended (PROBE PASS with ``PROBE_EXPECT=1``); on the second pass's
  database it is left (PROBE PASS with ``PROBE_EXPECT=0``), and the same
  case with ``PROBE_EXPECT=1`` gives PROBE FAIL.
- The notch search, run on r28's trunk round database (bad input), finds
  exactly the sign-off marker's gap: ``clktap_4_23_clk`` met3 (2450.510,
  1032.050) to (2451.110, 1032.280) um.

The run
=======

r29 goes on from r28's databases through the trunk round (``8_5_trunk.odb``,
RTL of ``334af88``, flow of ``6becd22``), in the main checkout, with the
stages before kept by ``-o``, 12 routing threads and ``ECO_ITERATIONS=24``:
``make eco-detour``, then ``make eco-paths``, ``eco-notch``, ``finish``,
``gds`` and ``handoff``.

Detour stage
------------

- 710 routed detours in r28's final database, 643 of them in the first
  route's list; the other 94 were rerouted on their trees, none kept for a
  macro. Among them: ``u_lanes/_03897_`` from 2,418.7 um of wire to
  727.2 um (tree 669.3 um), ``u_lanes/g_lane[2].u_lane/_12193_`` from
  2,809.5 to 394.1 um, ``u_lanes/g_lane[2].u_lane/_13094_`` from 2,019.4 to
  525.1 um. The longest of the 94 is now 727.2 um
  (``build/flow/reports/detour_nets.rpt``).
- Router passes (bound 24): 3,046, 1,473, 1,297, 757, 513, 462, 434, 299,
  231, 195, 131, 19, 19, then 3 (once 5) to the bound; the 3 lie against the held trunk
  nets ``clktap_2_16_clk`` and ``clktree_1_9_clk``, as in every held run of
  r28. The trunk round freed those two: 46, 2, 0, **0 violations**, 0 open
  nets.
- On its own extraction at ss: setup **-0.058 ns**, one endpoint, hold
  +0.122 ns. The lane-2 path of r28's miss is met. The one miss is the path
  from the port ``chest_valid`` into ``u_front_end/chest_ready``, which r28's
  trunk round database already had at -0.109 ns behind the lane miss (and
  r28's last repair pass at -0.158 ns before its reroute, which its sizing
  could not mend). That path crosses the core twice: its net
  ``u_front_end/net6649`` (``wire6650`` to ``rebuffer12624``) ran 1,561 um
  over a tree of 1,069 um, and ``u_front_end/net6650`` 996 um over 752 um.
- One pin over a fanout limit (``u_chol_bank0/u_macro/dout0[28]``, 6 against
  4); no slew or capacitance miss in the flow's own check at ss (r28's trunk
  round database: 42 pins). 5 nets over the antenna rule in the flow's own
  check (r28's: 2). Stage time 2,418 s.

Paths stage
-----------

A first version of the stage (at ``f7312e8``) rerouted only the path's long
net ``u_front_end/net6649`` (1,561.2 um of wire, tree 1,069.5 um, now
1,186.7 um) and kept ``u_front_end/net6650`` (995.9 um over 752.1 um), whose
tree crosses the SRAM macro ``u_tail_bank`` on both bends: setup -0.029 ns at
ss after a trunk round. The path still carried three ``buf_6`` in series
(``wire553``, ``wire552``, ``wire551``), 0.957 ns over 610 um of wire, each
driving 0.031 to 0.065 pF.

The stage as committed (``1411040``) also removes a buffer on a path that
misses setup when the nets on either side have no port, the first has the
buffer as its only load and their wires come to less than 400 um together
(a buffer next to one removed stays), and it frees the held trunk nets that
the detour stage's last held run left in violation. On the detour stage's
database and extraction:

- 1 endpoint within 0.05 ns of setup at ss, 17 nets on its path.
- ``wire552`` removed (``net553`` and ``net552``, 319.1 um of wire);
  ``net553`` routed on its tree (262.2 um; 281.7 um of wire after routing).
  ``wire553`` stayed: its input net also feeds a diode.
- ``u_front_end/net6649`` rerouted (1,191.1 um after routing);
  ``u_front_end/net6650`` kept.
- ``clktap_2_16_clk`` and ``clktree_1_9_clk`` freed. Router passes: 137, 70,
  42, 19, 19, **0 violations**; 0 open nets, so no trunk round ran. Stage
  time 664 s.
- On its own extraction at ss: setup **+0.181 ns**, hold +0.122 ns; no slew
  or capacitance miss; 5 nets over the antenna rule (the flow's own check:
  ``net11540``, ``u_factorizer/u_rsqrt/e1[4]``, ``u_lanes/_01565_``,
  ``u_lanes/g_lane[2].u_lane/net3890``, ``u_lanes/g_lane[2].u_lane/net6329``).

Notch stage, finish and GDS
---------------------------

``make eco-notch``: 1 notch filled, the one of r28's sign-off marker
(``clktap_4_23_clk``, met3, (2450.510, 1032.050) to (2451.110, 1032.280) um),
0 left; 3 pairs of a trunk net's shapes face each other corner to corner
under the spacing, which the stage counts and does not fill. Finish (20 s)
and GDS (21 s) on its database.

Sign-off
========

A first run (``signoff run signoff/joint_detector.toml -j 14 --record``, not
kept as the record) at ``1411040`` found nothing failing under the pending
rows for setup at ss in func mode, electrical, DRC and routing, and failed on
those four rows alone, since a row under which nothing fails must go. The
rows were removed at ``11b4138``, and the run was made again on the same
database.

``signoff run signoff/joint_detector.toml -j 11 --record --out
build/signoff-full`` (signoff 1.6d) at ``11b4138``, on the notch stage's
database after finish and GDS (RTL of ``334af88``), about 3,230 s:
**SIGNOFF OPEN**, 27 checks passed, mutants and antenna open. Its figures
are those of the first run.

- **slack** PASS, 45 items: setup in func mode at ss +0.246 ns
  (``u_lanes/m_one2[2]`` to ``u_lanes/b3[2][24]``, the lane-2 path of r28's
  miss), at tt +3.727 ns, at ff +4.388 ns; in scan mode at ss +2.350 ns;
  hold +0.062 ns at ss and +0.047 ns at ff (both modes), +0.120 ns at tt.
- **routing** PASS: 0 violations, 0 of 146,505 signal nets open, 0 shorts;
  9,182,488 um of wire.
- **drc** PASS: 0 markers of 236 KLayout rules; the SRAM macros are black
  boxes, and density was not checked.
- **electrical** PASS: 0 pins over the slew, capacitance or fanout limits at
  any corner; worst slew 0.608 ns at ss (``u_ccr_bank1/u_macro/addr0[4]``).
- **antenna** open: 5 nets, ``u_factorizer/u_rsqrt/e1[4]`` on met1 (ratio
  678, at most 400) and on met3 ``u_lanes/g_lane[2].u_lane/net3890`` (666),
  ``u_lanes/_01565_`` (480), ``net11540`` (461),
  ``u_lanes/g_lane[2].u_lane/net6329`` (446).
- **mutants** open: 28 of 30, 13 of 20 in control logic.
- Passed besides: lock, design, size, bench (15 runs and the extras),
  structure, coverage (99.36% lines, 98.58% branches), equivalence, RTL
  against the netlist, grid, placement, gate-level simulation (24 of 24),
  macros, crossings, LVS, parasitics, corners, exceptions, clocks (clock-pin
  slew 138.7 ps at tt), constrained, sdc, power (170.3 mW, workload at tt), IR
  (0.27% on VPWR, 0.28% on VGND) and goals.

The project's own checks on the same database (``make clock-report
reset-capture check-floorplan scan-check scan-capture reset-xcheck`` with the
flow's stages kept by ``-o``):

- Clock insertion 3.194 to 3.831 ns and skew 0.636 ns over 16,086 sinks at ss
  (1% to 99%: 3.312 to 3.736 ns), 1.642 to 2.033 ns and 0.391 ns at tt: PASS.
- Trunk: 106.8 mm of wire, 92.3% on met3 and met4, 7.7% on met1 and met2
  with 418 segments over a 5 um pin stub: FAIL, as in r28
  (``runs/r29_clock_trunk.rpt``).
- Reset capture paths on the hand-off SPEF: PASS in func and scan at ss and
  ff; least setup slack +2.351 ns (``core_rst_n``, scan, ss), least hold
  slack +0.658 ns (``cfg_rst_n``, func, ff).
- Floorplan and scan check, scan shift through all eight chains, scan
  capture (0 mismatches, 3,067 flops changed by the capture; the netlist
  with one gate enable tied low fails) and the four-state reset check: PASS.

What is open
============

- Antenna: 5 nets over the ratio, against r28's 2. The detour and paths
  stages reroute nets after the antenna stage and add no diode.
- Mutants: 13 of 20 in control logic (unchanged RTL).
- The trunk check (7.7% of the trunk on met1 and met2), as in r28.
- r29's ECO passes ran before the guide mend; a rebuild from HEAD routes
  them with it. Only the third pass was tried that way (below); a whole
  rebuild was not run.

Trial: the third ECO pass with the guide mend
=============================================

After the sign-off run, ``make eco3 ROUTE_THREADS=4 ECO_ITERATIONS=24`` in a
second worktree at ``1411040`` with a build of its own holding r28's second
pass database and extraction (the stages before kept by ``-o``), to see the
guide mend act inside a repair pass. Nothing of it is part of r29's layout.

- Its repair was r28's third pass's: 46 cells added or resized, the wires of
  1,092 nets removed, setup +0.062 ns and hold +0.056 ns at ss before
  rerouting.
- The mend checked the 1,025 nets to route and gave 66 of them their trees'
  guides, none kept for a macro; among them ``u_lanes/_03897_`` (331 guide
  steps over a tree of 96), ``u_lanes/g_lane[2].u_lane/_12193_`` (425 over
  50) and ``u_lanes/g_lane[2].u_lane/_13094_`` (329 over 70)
  (``eco3_detours.rpt``).
- Router passes: 10,159, 3,499, 2,904, 1,941, 1,383, 668, 525, 399, 350,
  200, 159, 46, 33, 33, 5, 5, 3, 3, 3, then 2 to the bound; the 2 lie against
  ``clktap_2_16_clk`` and ``clktree_1_9_clk``, as in r28's pass. 0 open
  nets. Stage time 2,666 s on 4 threads (r28's: 1,480 s on 12).
- On its own extraction at ss: setup **-0.014 ns**, one endpoint
  (``u_front_end/chest_ready``, the path that the paths stage mends), hold
  +0.120 ns; no pin over the slew or capacitance limit. r28's third pass on
  the same repair: -0.627 ns and 77 pins over a limit.
