======================================================================
r25: both ECO passes with the trunk held, hold at ff, split leaves
======================================================================

Why
===

r24 (``runs/r24_trunk_held.rst``) held the clock trunk through detailed
routing and reached 0 open nets, but its ECO pass kept the trunk conflicts of
the bounded first route (LVS shorts, spacing markers), its second ECO pass
never completed, hold missed by 0.0195 ns at ff after the first antenna round,
and 12 clock pins stayed over the 150 ps clock-pin slew at tt. This pass runs
HEAD's flow from the same first route (r22's netlist, placement, tree, global
route and bounded first route; the stages up to ``route-extract`` kept by
their stamps) through both ECO passes, the antenna stage, finish and GDS.

What changed
============

- ``886ac26``, ``6632bb4``, ``b9edd42`` (r24's last commits, first used in a
  whole stage here): trunk nets in shorts or spacing conflicts with each other
  or with the supply are freed before each held run, after the ECO's global
  route and after the antenna repair.
- ``e3d0966``: ``flow/eco_hold.tcl`` (new) repairs hold at ff on the pass's
  input parasitics in a session of its own ahead of each ECO pass, since the
  grade settings derate one corner at a time, and the ECO session takes its
  cells as changed cells. r24's miss was a scan shift path with +0.047 ns at
  ss, where the ECO repairs with a 0.03 ns margin, and -0.0195 ns at ff: its
  launch and capture flops hang from different taps, and the library hold
  time falls from -0.27 ns at ss to -0.06 ns at ff.
- ``e3d0966``: ``flow/eco_leaves.tcl`` (new) clones once more each leaf gate
  whose worst register clock-pin slew at ss is over 0.22 ns on the routed
  parasitics, and the clone takes the registers beyond the widest gap along
  the group's longer side. The miss was the routed load of one ``sdlclkp_4``
  leaf (8 flops within 72 x 14 um, 48.7 fF of wire, 62 fF with the pins,
  against the 45 fF that the tree plans for a leaf); the kit's tt table gives
  an ``sdlclkp_4`` about 0.164 ns of output transition at 52 fF whatever its
  input slew, so a stronger feeder (first thought: ``clkfeed_4_36``) would
  not have helped. Over r24's 3,771 leaves the worst clock-pin slew at ss is
  1.59 to 1.65 times that at tt (maximum-RC extraction at both), so 0.22 ns
  at ss stands for about 137 ps at tt.

Both new steps were tried without routing before the run: the hold repair at
ff on r24's first-round antenna database found 30 endpoints under its
0.03 ns margin (worst -0.030 ns) and mended them with 30 cells; the split on
r24's ECO database took 5 leaves (0.309, 0.308, 0.226, 0.225 and 0.221 ns).

ECO pass 1
==========

``make eco`` at ``5071c69``'s flow, 8 threads, 5,149 s:

- repair as in r24: 24 ports buffered, 613 cells added or resized, wires of
  10,409 nets removed around 6,736 cells; setup +0.071 ns and hold
  +0.115 ns at ss before routing;
- 25 trunk nets in conflicts freed (every net of r24's LVS shorts among
  them), 98 held (9,590 shapes);
- detailed routing: 3 violations after 64 passes, met1 spacing markers
  between signal nets and the met1 stubs of three held trunk nets
  (``clktree_1_15_clk``, ``clktap_5_10_clk``, ``clktree_1_6_clk``);
  **0 open nets**;
- on its own extraction at ss: setup -0.215 ns (TNS -0.450 ns), hold
  +0.120 ns.

ECO pass 2
==========

``make eco2`` at ``e3d0966``'s flow, 14 threads, 1,677 s:

- hold at ff on pass 1's extraction: 30 endpoints, worst -0.028 ns, to
  +0.032 ns with 30 cells;
- 5 leaves split (worst clock-pin slew at ss 0.308, 0.306, 0.231, 0.225 and
  0.222 ns), among them the two leaves of r24's 12 slow clock pins;
- ``repair_design``: 145 slew violations, 111 cells resized, 7 buffers;
  setup +0.065 ns and hold +0.122 ns at ss before routing; 160 cells added
  or resized; wires of 3,374 nets removed around 2,024 cells;
- the three trunk nets of pass 1's violations freed, 0 trunk conflicts left,
  120 trunk nets held (12,060 shapes);
- detailed routing: **0 violations**, **0 open nets**;
- on its own extraction at ss: **setup +0.046 ns, hold +0.062 ns**; 278 pins
  over the 0.75 ns slew limit in the flow's own report (r24's ECO: 433).

Antenna stage
=============

``make eco-antenna`` at ``e3d0966``'s flow, 14 threads, three rounds, each a
process of its own, 3,333 s in all (finish and GDS 19 s each):

=======  ===========  ======  ===========  ===========  ==========  ===========
round    nets over    diodes  trunk nets   trunk nets   open nets   router
         the rule             freed        held         after       violations
=======  ===========  ======  ===========  ===========  ==========  ===========
1        403          864     0            104          0           1
2        17           113     1            121          0           3
3        3            32      3            120          0           2
after    4
=======  ===========  ======  ===========  ===========  ==========  ===========

The router broke no trunk net in any round, and the conflict check found no
trunk net in a conflict before any round. Each round's last violations are
met1 spacing markers between a signal net that the round rerouted and the met1
stub of a held trunk net at a tap buffer's pin; the next round frees that
trunk net and routes it without a marker, and another stub is then met.
``clktree_1_15_clk`` came back: freed and routed clean in ECO pass 2 and in
round 2, it met ``u_factorizer/u_rsqrt/_02623_`` at the same place
(x 3,202.7 um, y 781.6 um, met1) in pass 1 and rounds 1 and 3. The stage
ends with 2 such markers (``clktree_1_15_clk`` and ``clktap_5_7_clk``, both
in ``u_factorizer/u_rsqrt``) and 4 nets over the antenna rule by the flow's
own check.

A fourth antenna round (by hand)
================================

``ANTENNA_ROUND=4`` with the stage's script of ``e3d0966`` on the stage's
database, 6 threads, outside the stage's stamp, in a second worktree: 4 nets
over the rule, 37 diodes, the two trunk nets of round 3's violations freed,
121 trunk nets held; 99 violations after the first pass and **0** after the
sixth; **0 open nets**; **1 net over the rule** (``u_chol_bank0/_07_``).
``10993f3`` lets the stage run up to five rounds.

Side sign-off run after the fourth round
========================================

``signoff run signoff/joint_detector.toml -j 6 --only
antenna,lvs,routing,drc,parasitics,slack,electrical,clocks`` (signoff 1.6d)
on the fourth round's database (finish and GDS from it), not recorded:

- PASS parasitics.
- LVS and slack pass every item and fail only on their pending rows, which
  no longer name a fault: **LVS clean**, and **setup and hold met in both
  modes at ss, tt and ff** (least setup slack +0.014 ns, least hold slack
  +0.035 ns).
- OPEN antenna: 1 net, ``u_chol_bank0/_07_`` on met3 at the SRAM pin
  ``csb1`` (ratio 16,390, at most 10,251). It is the wrapper's tie net,
  which runs from its tie cell beside ``csb1`` to the write-mask pins about
  990 um away, so diodes cannot mend it. ``10993f3`` gives such pins a tie
  cell of their own in the ECO (``flow/eco_ties.tcl``; a dry run with
  detailed placement on this database moves the pins of 25 groups to new tie
  cells, which legalise).
- OPEN routing: 5 markers, met3 spacing on ``clktap_3_4_clk`` (three) and
  met2 spacing on ``clktree_1_9_clk`` and ``clktree_1_13_clk``, each within
  the net's own wire (``clktap_3_4_clk`` has two of its met3 shapes 0.08 um
  apart). The first route's report names exactly these three nets alone in
  a violation, and the router does not look at a held net's own shapes, so
  they stood through every held run. ``7469cde`` frees such trunk nets at the
  first ECO pass.
- OPEN drc: 2 m2.2 and 3 m3.2 markers at the same places (density not
  checked).
- OPEN clocks: 3 clock pins over 150 ps at tt, up to 216.2 ps
  (``u_lanes/g_lane[1].file_data[15]``). The split left the gate where it
  stood with the 2 flops that it kept, 58 um away, and their routed leaf came
  to 68 fF at tt (the clone drives its 6 flops through 11.4 fF).
  ``47a0a2d`` moves the gate to the centre of the registers that it keeps.
- OPEN electrical: 277 pins over the 0.75 ns slew limit at ss, 36 at tt,
  worst 1.65 ns at ``u_lanes/_33628_/A2`` (r24: 436 at ss, worst 3.45 ns);
  1 pin over capacitance at ss (``u_lanes/_33598_/Y``, 154.4 fF against
  137.3 fF). The worst nets are short in placement and long in routing
  (``u_lanes/g_lane[1].u_lane/_08909_``: one load 85 um from its driver,
  0.243 pF on the second pass's extraction), detours in the congested top of
  the centre column that the repair on the first pass's extraction meets
  again after its own reroute.
- Verdict (partial run): SIGNOFF FAIL; failed lvs and slack (stale pending
  rows only); open routing, antenna, drc, clocks, electrical; parasitics
  passed.

What was not kept
=================

A full side sign-off run on the stage's own database (round 3, ``-j 15``)
had passed design, size, bench, structure, coverage, equiv, rtl, placement,
mutants, grid, macros, gatesim and crossings, and found 4 antenna nets, when
the machine was replaced. Its remaining checks did not finish, and r25's
databases, its layout picture and the report files went with the machine.
The figures above are from the logs and reports as they were read during the
run. The next pass runs HEAD's flow from the start, and its first route is the
same as r22's only if the stages before it repeat exactly, which the pinned
thread counts are meant to give.
