======================================================================
r26: HEAD's flow from an empty build, and the slew that the ECO leaves
======================================================================

Why
===

The machine was replaced after r25, and r25's databases went with it. r26
builds HEAD's design from an empty ``build/`` with the committed flow, to
GDS, so that the fixes that r25 left untried (SRAM pins tied far from their
tie cell, trunk nets that the first route names alone in a violation, the
split leaf gate placed among the registers that it keeps) meet a whole run and
a sign-off run.

The run
=======

``make route ROUTE_THREADS=8 ROUTE_ITERATIONS=1`` (the bounded first route of
r22 to r25), then ``make gds ROUTE_THREADS=14`` with the stages up to the
route kept, at commit ``7469cde``'s flow. The stages up to global routing give
r22's figures again (hold stage: setup +0.059 ns, hold +0.056 ns at ss; global
route: +0.055 ns and +0.127 ns, no overflow). The first route is close to
r22's but not the same (78,193 violations after its second pass, r22:
78,185).

=================  ==========
stage              seconds
=================  ==========
synth              155
floorplan to pdn   43
place              109
stitch             12
place_repair       235
cts                387
hold               124
grt                1,009
route (8 threads)  3,528
route_extract      84
eco (14 threads)   5,276
eco2 (14 threads)  1,837
=================  ==========

ECO passes
==========

========================================  ================  ================
                                          pass 1            pass 2
========================================  ================  ================
hold repair at ff (cells)                 34                0
leaves split                              4                 1
SRAM pin groups given a tie cell          25                0
cells added or resized                    696               131
nets rerouted                             11,016            3,134
trunk nets freed, held                    28, 95            3, 120
router violations, open nets              3, 0              0, 0
setup / hold at ss before rerouting (ns)  +0.071 / +0.129   +0.056 / +0.052
setup / hold at ss, own extraction (ns)   -0.239 / +0.052   -0.461 / +0.061
pins over slew or capacitance at ss       508               291
========================================  ================  ================

Pass 1 freed the four trunk nets that the first route's report names alone in
a violation (``clktap_1_6_clk``, ``clktap_3_4_clk``, ``clktree_1_9_clk``,
``clktree_1_13_clk``) and 24 trunk nets in conflicts with each other. Its 3
violations are met1 spacing markers at the stubs of held trunk nets, as in
r25, and pass 2 freed those nets and ended clean.

Pass 2 misses setup by 0.461 ns on its own extraction (r25: +0.046 ns), on
one path into lane 1's multiplicand register:

::

     1    0.184    5.196    4.272   10.582 ^ u_lanes/g_lane[1].u_lane/_17473_/Y (sky130_fd_sc_hd__nor2_1)
     ...
                                    -0.461   slack (VIOLATED)

The net of that ``nor2_1`` ran 17 um after pass 1. Pass 2 removed its wire
because a neighbouring cell changed, and the router then laid it over 855 um
for a distance of 33 um.

Slew and capacitance after the ECO's reroute
============================================

The pins over a limit after each pass were sorted by their net, and each net's
routed length compared with its length before the pass and with its
half-perimeter:

===========================================  ========  ========
nets over a limit                            pass 1    pass 2
===========================================  ========  ========
rerouted in the pass, over 3 times the HPWL  25        6
rerouted in the pass, otherwise              63        9
not rerouted, over 3 times the HPWL          1         6
not rerouted, otherwise                      5         22
all (pins)                                   94 (508)  43 (291)
===========================================  ========  ========

Three causes stand out:

- Buffers that ``repair_design`` adds are sized for no wire, because the
  routed extraction has no parasitics for the new nets: pass 1 added
  ``clkbuf_1`` and ``clkbuf_2`` cells whose routed nets ran 250 to 930 um, at
  up to 3.3 ns of slew (12 of pass 1's 94 nets).
- ``repair_design`` leaves some drivers alone. The clkbuf_1 fan-out tree of
  a decode in the builder (``u_builder/_11817_`` and the ten ``clkbuf_1``
  that it drives) stood at 1.49 ns from global routing to the end, and a dry
  run of the repair on pass 1's extraction resized 122 other cells and none of
  these.
- The reroute lays some short nets in the congested lanes over hundreds of
  microns (the setup path above; ``u_lanes/g_lane[1].u_lane/_09973_`` went
  from 9 to 289 um in pass 1).

The ECO now leaves ``buf_1``, ``buf_2``, ``clkbuf_1`` and ``clkbuf_2`` out of
its repair, and sizes up the driver of every pin still over a limit to the
next cell of its kind, for up to four rounds (``flow/eco_upsize.tcl``). On
pass 1's extraction, without routing, that took 499 pins over a limit to 44
with 82 cells; the rest are driven by cells at their strongest size (for
example ``sdfxtp_4``), on nets that detour. The third cause is not addressed.

Third ECO pass (trial)
======================

The ECO with these two changes ran as a third pass on pass 2's database and
its extraction, in a second worktree (8 threads, 1,269 s), with the trunk
nets of pass 2's report freed and the rest held:

- ``repair_design``: 48 slew and 3 capacitance violations, 14 cells resized,
  no buffer added; the upsizing then took 233 pins over a limit to 43 with
  22 cells in one round, and found nothing more to size up in the second;
- one leaf split (``u_regs/g_midamble[2].u_gate/u_icg``, 0.220 ns at ss);
- 38 cells added or resized, wires of 733 nets removed, 123 trunk nets held;
- detailed routing: **0 violations**, **0 open nets**;
- on its own extraction at ss: **setup +0.212 ns, hold +0.061 ns** (before
  rerouting +0.112 ns and +0.061 ns); **48 pins** over the slew or
  capacitance limit (pass 2: 291).

The 48 are on nets that detour and whose drivers are at their strongest size
(``u_lanes/_33598_``, an ``o21ai_4``, 1.61 ns; ``u_lanes/_31271_``, a
``nand4_4``; the ``sdfxtp_4`` of ``u_lanes/g_lane[1].u_lane/g_word[46].value[8]``),
and on the diodes of such nets. ``repair_design`` adds no buffer on them,
since it splits wires by their placement, where these nets are short. The flow
now runs three passes (``make eco3``, ``ECO_PASSES`` 3 by default). In the
committed flow every pass sizes up, so the passes before the third are not
those of this trial; no run has gone through the three passes as committed.

A driver at its strongest size now gets a ``buf_8`` beside it that takes
all of its loads (``buffer_strong_drivers`` in ``flow/eco_upsize.tcl``). On
the third pass's database and extraction, without routing, this buffers 12
drivers after the upsizing. The extraction cannot show its effect before the
nets are routed again, and no routed run has had it yet.


Antenna rounds on the third pass (trial)
========================================

``flow/eco_antenna.tcl`` on the trial's third-pass database, 14 threads:

- round 1 (about 30 minutes): 397 nets over the rule before it, 796 diodes,
  103 trunk nets held, router **0 violations**, **0 open nets**, **19 nets**
  over the rule after it. None of the 19 is an SRAM tie net: the 25 tie cells
  that pass 1 added removed r25's last antenna net (``u_chol_bank0/_07_``).
- round 2: 19 nets before it, 123 trunk nets held; it was stopped at its 40th
  router pass (3 violations) so that a sign-off run could finish within the
  session, and its database was not written.

Finish and GDS ran on round 1's database.

Side sign-off run on the trial database
=======================================

``signoff run signoff/joint_detector.toml -j 15 --only antenna, lvs, routing,
drc, parasitics, slack, electrical, clocks`` (signoff 1.6d) on round 1's
database after finish and GDS, in the trial worktree, not recorded:

- **PASS slack** (45 of 45): setup and hold met in both modes at every corner;
  least setup slack +0.165 ns (func, ss), least hold slack +0.040 ns (ff).
- **PASS lvs** (11 of 11), **PASS parasitics**.
- routing and clocks passed every item and failed only on their pending rows
  (``nothing fails under the pending row``), which are now removed: no
  router marker, and the clock-pin slew at tt and the port-register skew
  within their limits. The three trunk nets whose own wires broke the spacing
  rule in r25 were freed in pass 1 and routed clean.
- OPEN antenna: 19 nets after one round.
- OPEN electrical: 70 pins over the slew limit at ss and 11 at tt, 2 over
  capacitance at ss; worst ``u_lanes/_33628_/A2`` at 1.62 ns, driven by the
  ``o21ai_4`` ``u_lanes/_33598_``. The flow's own report had 48 on the third
  pass's database; the diodes of the antenna round load the same nets.
- drc: the KLayout deck had not finished when the session had to end, so DRC
  is not judged.

===============================  =============  ============
sign-off item                    r25 (round 4)  r26 trial
===============================  =============  ============
setup at ss (func)               +0.014 ns      +0.165 ns
least hold                       +0.035 ns      +0.040 ns
LVS                              clean          clean
routing markers                  5              0
antenna nets                     1              19
pins over slew at ss             277            70
clock pins over 150 ps at tt     3              0
===============================  =============  ============

