=========================
r08: third full pass
=========================

The third full pass takes the RTL without the lanes' third local register, the
outline frozen at RTL freeze, the clock tree built by script, and wire RC fitted
on r07's extraction. It ran from commit ``fc080f6`` with ``make gds ROUTE_THREADS=14
ROUTE_ITERATIONS=20`` and reached detailed routing, which did not end within the
session.

Clock tree
==========

r07's tree was the stock builder with a buffer every 1.2 mm, gate clones added
after placement, delay buffers added after the tree, and the SRAM clock pins hung
on a leaf afterwards. Its skew on extracted parasitics was 3.205 ns at ss, with
the tail-bank address registers latest (6.490 ns), behind a leaf that also
carried the macro's clock pin.

The r08 tree (``flow/cts.tcl``, ``flow/clock_tree.tcl``) follows the
specification's *Clock tree* section: root under the pin, a 770 um drop, a
three-level H-tree to eight taps along the middle of the band, tap buffers and
gate-feeding buffers grouped to equal loads, sdlclkp_4 leaf gates cloned by
placed cluster, and a stand-in buffer for every group of ungated registers and
for every SRAM clock pin. Three trials on the same placement decided the
grouping:

=========================================  ========  =======  ==============  ===============
trial at the tree stage (ss, placement)    tap bufs  feeders  worst tree net  registers, 1-99%
=========================================  ========  =======  ==============  ===============
tap buffers halfway to their feeders       116       474      0.61 pF         not measured
tap buffers at the tap, equal loads        95        327      0.25 pF         3.51 to 4.23 ns
the same, balanced by size (r08)           93        316      0.25 pF         3.21 to 4.00 ns
=========================================  ========  =======  ==============  ===============

Register figures are late arrivals of the rising ``core_clk`` edge over every
register clock pin. The first two trials ran on an earlier placement of the same
floorplan. In r08 every register lies between 3.02 and 4.21 ns at this stage.

With the tap buffers spread halfway to their feeders, the third-level nets
carried up to 0.61 pF and slewed 0.92 ns. At the tap, with groups cut at the
widest gap under a load estimate, every clock net but one stays under 0.25 pF.
The early tail comes from lightly loaded feeders and stand-ins. Balancing by
size (a weaker cell where a subtree's registers are early on average) swapped 13
tap buffers, 22 feeders and 164 stand-ins in r08. It was not measured alone on
one placement, so its share of the spread is not known. Stand-ins that drive only an SRAM clock pin are
clkbuf_1. The third row is the r08 tree. Its stage budget is in the
specification.

Timing repair at the tree
=========================

With the fitted RC, the placed design read -3.19 ns at ss (ideal clocks), where
r07 had read -0.77 ns on the platform's values. After the tree, ``repair_timing``
with every violating endpoint in reach (2,645 of them, worst at a leaf gate's
enable) had not finished its first pass after 20 minutes, and was stopped. Bounded
to the worst half of the endpoints, 2,000 iterations and no gate cloning, it
ended at -2.469 ns (TNS -2,163 ns), and after hold repair at -2.212 ns. The worst
paths run from ``u_substitution/lc_neg`` into the lanes' multiplicand registers
through chains of long-wire buffers, because the placer spreads the lanes over
the whole band.

A placement region for ``u_lanes`` and ``u_substitution`` (92,389 cells) over
the middle 1,800 um of the band was tried on the same netlist, judged after
global placement and ``repair_design`` with ideal clocks. The lane paths left
the worst list, and the Cholesky write data and the factorizer's pivot clamp
took their place::

    u_factorizer/pivot_clamp$_DFF_PN0_/D       11.74   15.92   -4.19 (VIOLATED)
    u_factorizer/chol0_wdata[10]$_SDFF_PN0_/D  11.79   14.13   -2.35 (VIOLATED)
    u_builder/est_ready$_DFF_PN0_/D            11.34   12.76   -1.42 (VIOLATED)

TNS was -101.5 ns, and the whole trial, placement and ``repair_design``, took
about an hour on three threads. The same script without the region, started at
the same time, had not ended ``repair_design`` two hours later and was stopped,
so the two are not compared at the same step. The detailed placer
crashed with the region (signal 11 in ``dpl::Opendp::prePlace``), so the trial
was not legalized and did not go into the flow. The next pass needs a region for
the factorizer beside the Cholesky banks as well, and a way round the crash.

Global routing
==============

GRT adjustments of 0.4 on met1 and 0.3 on met2, meant to cut the detailed
router's first-pass violations, left 14,129 edges of overflow on this database
(6,078 on met1, 3,792 on met2, 3,779 on met3)::

    met1            836237        523881           62.65%             4 /  1 / 6078
    met2            844595        452016           53.52%             1 /  3 / 3792
    met3            958050        500362           52.23%             4 /  1 / 3779
    Total          3275597       1626053           49.64%            10 /  7 / 14129

The r07 values (0.3 and 0.25) were put back before detailed routing. They left
395 edges (91 on met1, 47 on met2, 246 on met3, 11 on met4), against 25 in r07,
after 40 congestion iterations. On global-route parasitics setup was -2.502 ns
(TNS -2,588 ns) and hold -0.893 ns at ss (TNS -170 ns). The worst hold path is a
shift path between neighbouring registers of ``u_factorizer/u_rsqrt``, whose
capture clock arrives at 5.74 ns against 3.67 ns at launch: on global routes some
leaf nets, held to met3 and met4, come out much slower than the placement
estimate. The pass went on to detailed routing with this overflow because the
session had no room for another global route.

Detailed routing and after
==========================

The router started at 17:28 on 14 threads. Its violation count after each pass
was 231,427, 152,109, 142,226, 52,561, and then 9,093 after the eighth and
5,906 after the ninth, at about ten minutes a pass. r07's first routing, from 25
edges of overflow, took 87 minutes for all 20 passes. With ten passes left the
run would have ended after the session, and a sign-off run takes another 50
minutes, so r08 has no routed database, GDS or sign-off figures, and every
routed figure in the README is still r07's.

The next session rebuilt r08 from commit ``d80d52c`` on a new machine, with the
same results through global routing (placed -3.186 ns, tree -2.469 ns, hold
-2.212 ns, global route -2.502 ns and 395 edges), and started the router on 12
threads with 16 passes. The passes gave the same counts (231,427, 152,109,
142,226, 52,561) but took 16 to 19 minutes each beside the placement trials of
``runs/r09_placement_density.rst``. Sixteen passes would have ended after about
01:00, too late for sign-off, so the run was stopped in its fifth pass and the
machine given to the r09 trial, whose placement has no overflow before the
tree.

Not run
=======

The post-route ECO stage (``make eco``) and the antenna rounds after detailed
routing did not fit the session: detailed routing alone takes about 90 minutes,
and each antenna round or ECO reroute is a further full pass. ``make flow`` ends
with finish and GDS on the router's own database, as in r07.
No clock-tree picture was made: on an unrouted database the clock nets have no
wires to draw. ``scripts/clock_picture.tcl`` draws them once a routed database
exists.
