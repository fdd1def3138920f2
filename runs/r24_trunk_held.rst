======================================================================
r24: the clock trunk held through detailed routing
======================================================================

Why
===

r23 (``runs/r23_trunk_opens.rst``) found that the detailed router, in the
ECO stage and in the antenna round, reroutes the double-width trunk nets in its
own repair passes although their wires were kept, lays 21.6% of the trunk on
met1 and met2, writes some double-width runs back as empty paths (87 open
trunk nets) and, in the antenna round, stops in its connectivity check on
trunk nets that it broke itself (DRT-0206). No antenna round had finished on
HEAD's design. ``signoff help closing`` (ECOs) gives the way to hold wires
that a router must not touch: make each held net special, with its shapes as
special wires, and route the other nets.

This pass routes HEAD's design again from r22's first route (same netlist,
placement, tree, global route and bounded first route as r23; the stages up to
``route-extract`` kept by their stamps) with the trunk held.

What changed
============

- ``4c2be17``: ``flow/trunk_hold.tcl`` (new). Before each detailed routing
  run (``route_retry`` in ``flow/route_retry.tcl``) every routed trunk net
  becomes special, with a copy of its wire's shapes (rectangles, and vias at
  their origins) as special wires; its regular wire is detached from the net
  and its guides are set aside. After the run the copies go, the net is
  regular again and gets its own wire and guides back, and the run fails if a
  held net's wire differs from the one it had before. A first version left
  the regular wire on the special net: the router stopped in its first pass
  with DRT-0053 (``updateGCWorker cannot find frNet in DRWorker``), in the ECO
  and in an antenna trial alike.
- ``62a55bf``: ``scripts/trunk_hold_probe.tcl`` (new) holds and releases the
  trunk of a routed database without the router and checks six cases. On
  r23's ECO database: 123 nets held, each special with its wire detached;
  wires and guides after release the same as before; a wire written on a held
  net stops the release; removing a trunk wire changes the signature; r24's
  ECO report names 3 trunk nets; a report of signal nets names none. So each
  guard is seen to fail on a bad input.
- ``3664064``: a second routing run with the trunk held in the same session
  stopped at its first pass with DRT-0053 (see below), so each held run that
  follows another is a process of its own. The antenna stage runs each round
  as a process (``ANTENNA_ROUND`` 1 to 3 from ``flow/flow.mk``; a round with
  nothing left writes ``8_3_antenna.done``), and the run after a held run (the
  second ECO pass, each antenna round) first frees the trunk nets that the
  last run's violations name (``free_reported_trunk``), which are then routed
  like any changed net.

The ECO pass
============

``make eco`` at ``4c2be17``'s flow, 8 threads (build of the worktree with
r23's stages up to ``route-extract``):

- repair as in r23 (24 ports without a buffer before, 0 after; 613 cells added
  or resized; wires of 10,409 nets removed around 6,736 cells; 41 trunk pins
  kept their nets' wires): setup +0.071 ns and hold +0.115 ns at ss before
  routing;
- detailed routing with 123 trunk nets held (12,195 shapes): 121,814
  violations after the first pass, 3 after the 23rd and still 3 after the
  64th, 1 h 01 min on 8 threads (r23: 20 passes to 0, 1 h 28 min on 14);
- the 3 that stay are met1 spacing markers between a trunk net's met1 pin
  stub from the bounded first route and a signal net (``clktree_1_15_clk``,
  ``clktap_5_10_clk``, ``clktree_1_6_clk``), which the router cannot move;
- open check over every net: **0 open nets** (r23: 87, all trunk nets; no run
  had to be written again);
- whole stage 4,256 s.

Timing at ss on the kit's maximum-RC extraction (``eco_timing.rpt``):

=========================================  ==================  ==================
point                                      r23                 r24
=========================================  ==================  ==================
before repair                              -0.037 / +0.062     -0.037 / +0.062
after repair, before routing               +0.071 / +0.115     +0.071 / +0.115
after routing, own extraction              -0.328 / +0.102     -0.226 / +0.117
open trunk nets after routing              87                  0
pins over slew / capacitance at ss         472 / 12            433 / 12
=========================================  ==================  ==================

The same four endpoints miss setup as in r23 (``u_builder/state[2]``
-0.226 ns, ``state[0]``, ``group_i[9]``, ``u_lanes/a3[2][22]``; TNS
-0.467 ns). The worst path runs 22 stages from ``u_sequencer/phase_bank``
through the builder's control logic to an ``sdfrtp_1`` with 0.757 ns of setup
time at ss, and its capture clock arrives 0.38 ns before its launch clock.

The trunk on the ECO database (``scripts/clock_trunk.py``) is the first
route's, unchanged: 1.5% on met1 and 5.1% on met2 (229 segments off met3 and
met4 longer than a 5 um stub, most 5 to 16 um at the tap buffers' pins),
against r23's 12.8% and 8.8% (923 segments). The port net ``core_clk`` has
no trunk rule and an 11.4 um met4 run at single width from the port.

Second routing run in one session
=================================

``62a55bf`` freed the trunk nets named in a held run's violations and routed
again in the same session. Both runs that did so stopped at the second run's
first pass with DRT-0053: the antenna round on r24's ECO database (its first
run had reached 2 violations after 64 passes with 409 nets' diodes routed;
the stage kept the ECO database) and a second ECO pass started beside it
(118 cells changed, wires of 2,745 nets removed, 4 violations after its first
run). The first runs of both sessions had passed, so ``3664064`` gives each
held run its own process.

Guides given back without their flags
=====================================

The antenna stage of ``3664064``, on r24's ECO database, freed the three
trunk nets of the ECO's last violations, put diodes on 409 nets and routed
(2 violations left after 64 passes), but the router had routed none of the
three freed nets: each was open at every pin. The release had given the trunk
its guides back without their jumper and connected-to-pin flags: the first
route's trunk guides carry 659 connected-to-pin flags, r24's ECO database
none. The stage's fallback reroute of the open nets, a second held run in the
session, then stopped with DRT-0053 and the stage kept the ECO database.

``f0e4a4d`` gives the flags back with the guides (the probe's guide signature
now holds them; with ``3664064``'s ``flow/trunk_hold.tcl`` the probe reports
"wires and guides after release: changed" on the first route's database and
exits 1), and a run that must follow a held run in the same session (past
DRT-1231, or for nets left open) holds nothing. ``scripts/trunk_guide_flags.tcl``
copied the first route's flags onto r24's ECO database (3,624 trunk guides
matched, 659 connected to a pin, none missing; with a file that lacks 2,624
of them it exits 1 and writes nothing), since the ECO kept the trunk's wires
and guides; the antenna stage ran on that database.

Side sign-off run on the ECO database
=====================================

``signoff run signoff/joint_detector.toml -j 6`` (signoff 1.6d) on r24's
final database from the ECO stage (finish and GDS from the ECO database, no
antenna round), from the worktree at ``c936833`` with ``4c2be17``'s and
``62a55bf``'s flow files; no lock was compared, and the run is not recorded.

- PASS (21): design, size, structure, bench, equiv, coverage, rtl,
  crossings, power, placement, parasitics, corners, gatesim, mutants,
  exceptions, constrained, sdc, grid, ir, macros, goals.
- OPEN slack: setup -0.231 ns at ss in func on 4 endpoints (TNS -0.476 ns,
  the four of the ECO's report); hold passes in both modes at ss, tt and ff
  (r23: -0.0003 ns at ff).
- OPEN electrical: 434 pins over the slew limit at ss (worst 3.428 ns), 73 at
  tt, 15 at ff; 12 over capacitance at ss, 5 at tt.
- OPEN clocks: clock-pin slew at tt up to 177.5 ps on the same 12 pins as
  r23. They are the 8 flops of ``u_lanes/g_lane[1].u_file_gate/u_icg_clone5``
  and their neighbours: the gate's output follows its input, which sees
  0.217 ns at tt from ``clkfeed_4_36``, a ``clkbuf_8`` that drives 18
  ``sdlclkp_4`` gates (0.12 pF).
- OPEN antenna: 409 nets (no antenna round in this database).
- FAIL lvs: 8 shorts, every one between two trunk nets (``clktap_2_0_clk``
  with ``clktap_2_2_clk``, ``clktree_1_7_clk`` with ``clktap_3_20_clk``,
  ``clktap_3_1_clk`` with ``clktap_3_3_clk`` and 5 more).
- FAIL routing: 16 met2 spacing markers between trunk stubs and VGND, 7 met3
  and 1 met4 spacing markers and 6 shorts between trunk nets.
- FAIL drc: 16 m2.2, 7 m3.2 and 1 m4.2 markers, at the same places.
- FAIL record: figures differ from r16's recorded run, as a side run's do.
- Verdict: SIGNOFF FAIL, 21 passed; failed routing, drc, lvs, record; open
  antenna, slack, clocks, electrical.

So the hold keeps what the bounded first route (one pass, 78,193 violations
when it stopped) left wrong on the trunk wherever the other party is held too:
the router reports nothing between two held nets or between a held net and
the supply, both of which it reads as fixed. r23's reroute of the whole trunk
had cleared them, with the losses that r23 describes.

Trunk conflicts freed before a held run
=======================================

``6632bb4`` and ``b9edd42`` add ``trunk_conflicts`` to
``flow/trunk_hold.tcl``: the held trunk's wire and via shapes, against each
other (different nets) and against the supply's special wires, closer than the
layer's minimum spacing or overlapping. Each held run (ECO passes, antenna
rounds) first frees the trunk nets found, which are then routed like changed
nets. On r24's ECO database it finds 25 trunk nets, among them every net that
sign-off's LVS and routing checks name; on r23's database, which passed LVS,
routing and DRC, it finds none, so it is seen to fail on a bad input and pass
on a good one. It takes 7 s.

Antenna round 1
===============

The antenna stage of ``f0e4a4d`` on r24's ECO database with the trunk guides'
flags given back (8 threads): 409 nets over the rule; the three trunk nets of
the ECO's last violations freed; 898 diodes; detailed routing with 101 trunk
nets held, 9,996 violations after the first pass, 5 after the 13th and 3
after the 64th; **0 open nets**; **19 nets over the rule** after the round
(409 before; one of them a trunk net, ``clktap_1_4_clk``). The router broke
no trunk net. The 3 router violations are met1 spacing markers at
``clktree_1_6_clk``, one of the freed nets: ``repair_antennas`` had written
wires from the global route onto the freed nets, so the hold kept those
instead of letting the router route them (``886ac26`` frees trunk nets after
the antenna repair and after the ECO's global route; the next round held 108
of 123 trunk nets after freeing 14, where it had held 118 before the change).

The stage itself then failed on its last line: its script had been edited
(``6632bb4``, one line longer) while the round's process was running, and the
interpreter read the rest of the file at the old offset. The round's database
had been written before; it is kept and judged below. Round 2 was then run by
hand on it, with the stage's script of ``886ac26``, outside the stage's stamp.

Side sign-off run after antenna round 1
=======================================

``signoff run signoff/joint_detector.toml -j 7 --only
antenna,lvs,routing,drc,parasitics,slack,electrical,clocks`` (signoff 1.6d)
on round 1's database (finish and GDS from it), not recorded:

- OPEN antenna: **19 nets** (409 on the ECO database), worst
  ``u_chol_bank0/_07_`` on met3 at the SRAM pin ``csb1`` (ratio 15,919,
  limit 4,513).
- PASS parasitics.
- OPEN slack: setup -0.248 ns at ss in func on 3 endpoints (TNS -0.477 ns);
  hold -0.0195 ns at ff and -0.0003 ns at tt on one scan shift input
  (``u_chol_bank2/wdata_q[13]`` to ``wdata_q[12]`` SCD), in both modes; on
  the ECO database hold had passed everywhere.
- OPEN electrical: 436 pins over the slew limit at ss (worst 3.449 ns), 66 at
  tt; 10 over capacitance at ss, 4 at tt.
- OPEN clocks: 176.6 ps at tt on the same 12 clock pins.
- FAIL lvs: 4 shorts (r24's ECO database: 8): the trunk shorts that round 1
  did not free, and VGND with ``clktap_1_5_clk`` and ``clktree_1_6_clk``,
  whose wires from the global route the hold had kept.
- FAIL routing: spacing markers on met1 to met4 and shorts, on the same trunk
  nets, and off-grid and minimum-area markers on ``clktree_1_6_clk``.
- FAIL drc (3,353 s): 13 m2.2, 5 m3.2, 5 m4.2, 2 m1.2 and 1 m3.6 markers,
  and 82 off-grid markers on mcon, met1, met2 and via, the off-grid ones on
  ``clktree_1_6_clk``'s wires from the global route.
- Verdict (partial run): SIGNOFF FAIL; failed routing, drc, lvs; open
  antenna, slack, clocks, electrical; parasitics passed.

Antenna round 2 (by hand, not judged by sign-off)
=================================================

``ANTENNA_ROUND=2`` with the stage's script of ``886ac26`` on round 1's
database, 8 threads, outside the stage's stamp: 19 nets over the rule; the
trunk net of round 1's last violations (``clktree_1_6_clk``) and 13 trunk
nets in conflicts freed after the antenna repair; 108 trunk nets held;
1,733 violations after the first pass, 4 after the 9th and after the 64th;
**0 open nets**; **4 nets over the rule** after the round. The trunk conflict
check finds **0** trunk nets on the round's database (25 on the ECO database,
13 before this round). The 4 router violations are met1 spacing markers
between stubs of two held trunk nets (``clktree_1_15_clk``,
``clktap_4_24_clk``) and signal nets, which a third round would free. The
database has no finish, GDS or sign-off run; the session ended first.
