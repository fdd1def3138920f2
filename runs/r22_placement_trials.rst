=====================================================================
r22: second-level clock runs spread, and two placements of the hub
=====================================================================

Why
===

r21 routed to 0 router violations, but the detailed router detoured lane nets
by up to 5 mm in the top of the centre column, where met3 was full, and setup
on the routed database's own extraction fell to -3.580 ns at ss
(``runs/r21_routed_pass.rst``). A global route of r21's database after hold
repair with met3 and met4 held to 0.15 and 0.10 of headroom (``make
grt-headroom``) left 854 edges of overflow, most of them in that column. r21's
21 second-level clock runs also lay side by side on the trunk line, and 29.5%
of the trunk ended on met1 and met2 (``runs/r21_clock_trunk.rpt``).

The machine had been replaced, so this pass started from a clean build of
commit ``c5e12dd`` (synthesis to the power grid on 8 threads).

What changed
============

- ``c5e12dd`` (all trials): the clock tree moves each second-level buffer of a
  side, in the order of its tap, to a row of its own, 14 um apart and centred on
  the trunk line, with the tap buffers that it drives, so that every run is
  straight and has a row to itself (``spread_runs`` in ``flow/clock_tree.tcl``).
  The tree step reports ``cts: 23 second-level runs on rows of their own``
  (trial rd) and 20 (trial blk). The trunk's layers on a routed database are
  not measured yet.
- Trial rd (branch ``place-rd``, not kept): routability-driven global
  placement (``global_placement -routability_driven``, the placer's own wire
  density estimate), with met1 to met4 adjusted by 0.45, 0.35, 0.15 and 0.10.
- Trial blk (branch ``place-blk``, commit ``f554a9f``): plain global placement
  with a placement blockage of maximum density 50% over x = 2,300 to 2,900 um,
  y = 1,200 um to the core's top edge, removed again before legalisation. The
  global placer fills half of the sites under such a blockage with dummy cells
  (``PlacerBase::initInstsForUnusableSites`` in OpenROAD's gpl), so the hub is
  held to half density there. The first run of this trial kept the blockage
  through legalisation, which took it as a full blockage and failed on 206
  lane-array cells (``DPL-0036``); the blockage is now removed after global
  placement.

Both trials ran through hold repair on 8 threads, side by side (trial rd on
cores 0 to 7, trial blk on cores 8 to 14).

Figures
=======

Each figure is from the named trial's logs and reports. Headroom is ``make
grt-headroom``'s check (``scripts/grt_headroom.tcl``) on the database after
hold repair; its summary by tile is ``scripts/congestion_summary.py`` on the
check's congestion report.

================================  ===========  ============  ==========
figure                            r21          trial rd      trial blk
================================  ===========  ============  ==========
global placement                  -            150 s         77 s
clock tree, setup after repair    -            -0.016 ns     -1.276 ns
hold stage at ss, setup / hold    -            -0.016/+0.050 -1.087/+0.069
sinks' insertion at the tree step -            3.337-3.869   3.296-3.873
headroom route, overflow (edges)  854          1,157         280
headroom route, wire              12.72 m      13.09 m       13.41 m
headroom route, run time          about 60 min 11 min 44 s   23 min 57 s
flow global route, overflow       0            0             0
flow global route, wire           11.17 m      11.95 m       11.34 m
flow global route, setup / hold   +0.078/+0.084 -0.167/+0.040 -0.612/+0.097
================================  ===========  ============  ==========

r21's headroom route ran on 2 threads, the trials' on 8 and 7.

Where the overflow lies (``scripts/congestion_summary.py``; overflow by
500 x 250 um tile, x from the west edge):

- r21: x = 2,500 to 2,750 um over the whole height, the most (184 of 801
  markers) at y = 1,250 to 1,500 um, the top of the centre column.
- Trial rd: 1,020 of 1,125 at x = 1,000 to 1,500 um over the whole height, and
  607 of them on edges without capacity, over the east ends of the SRAMs
  ``u_ccr_bank0`` and ``u_chol_bank1`` (x = 753 to 1,437 um): the band is only
  700 um tall west of x = 1,437 um, the builder, the regenerator and lane 3
  meet there, and the router sent nets over the macros' ends when the band's
  rows were full. None is left in the top of the centre column.
- Trial blk: 253 edges, spread over x = 1,400 to 2,800 um; the most (105) in
  one column at x = 2,600 to 2,700 um over the whole height, where the hub
  (centred at x = 2,517 um) meets lanes 0 and 1 (x = 2,720 and 3,010 um).

The placer's routability mode did not reach its target: its estimate
stayed at 1.46 (target 1.01) after three rounds, and it went back to the
second round's inflation (8.7%). Its own report counts 40% of the tiles as
over capacity with these adjustments.

Trial blk's setup miss is one endpoint, ``u_factorizer/pivot_low_seen``, from
the hub's stage-4 lane register ``u_lanes/lane4[1]``: its path carries two
chains of eight and nine wire buffers (about 4.4 ns), so the register and its
logic stand about 2 mm apart. The factorizer serves SRAMs at both ends of the
core (``u_chol_bank0`` and ``u_chol_bank1`` west, ``u_chol_bank2`` east) and
is spread over 930 um (area-weighted standard deviation of its cells' x). Every other
endpoint had +0.10 ns or more at the flow's global route. Trial rd's worst
endpoints at its global route were the read registers of ``u_chol_bank1``
(-0.68 ns before the trunk reroute), at the congested west end of the band.

Decision
========

Trial blk is kept (merged into main): it has the least overflow with headroom
(280 edges against 854), no overflow in the top of the centre column, and its
one setup miss is a single path for the ECO's repair. Trial rd is not kept.
Both checks still fail: the headroom route is not free of overflow, and
``make grt-headroom`` exits 1 on trial blk.

Trial blk's routing was started from its global route on 14 threads
(``make gds ROUTE_THREADS=14 ROUTE_ITERATIONS=1``, as r21). Its two bounded
passes left 150,625 and 79,185 violations (r21: 81,408 after the same two
passes) in 31 min 24 s with pin access; it was stopped at the start of its
ECO stage for the pivot run below.

The pivot clamp flag's registers (HEAD, ``cd866b5``)
=====================================================

Trial blk's one setup miss came from both of the flag's registers standing
beside the sequencer (x = 80 um), so the first one's input ran 2.4 mm through
nine wire buffers. ``flow/transport_registers.tcl`` now puts the first register
beside the cell that drives it and the second halfway to its loads, after
global placement::

    place: u_factorizer/pivot_low_seen$_DFF_PN0_ at (1668, 1020) um,
    u_factorizer/pivot_clamp$_DFF_PN0_ at (882, 992) um, its loads at (97, 965) um

The rest of the placement is trial blk's. From the same build:

================================  ============  ============
figure                            trial blk     HEAD (pivot)
================================  ============  ============
placed, after repair, setup ss    -1.476 ns     -0.736 ns
hold stage at ss, setup / hold    -1.087/+0.069 +0.059/+0.056
flow global route, overflow       0             0
flow global route, setup / hold   -0.612/+0.097 +0.055/+0.127
headroom route, overflow (edges)  280           216
headroom route, wire              13.41 m       13.29 m
================================  ============  ============

HEAD's headroom route (7 threads, 26 min 08 s) leaves 216 edges of overflow,
most of it again in the column x = 2,500 to 3,000 um (112 of 173 by tile), so
``make grt-headroom`` still fails.

HEAD routed (build of ``cd866b5``)
==================================

From HEAD's global route, in the same build: ``make route ROUTE_THREADS=8
ROUTE_ITERATIONS=1`` (two bounded passes, while CI ran on the other cores),
then the ECO stage and on with ``ROUTE_THREADS=14``.

- Route stage, 3,223 s on 8 threads: 148,523 violations after pass 0 and
  78,185 after pass 1 (r21: 81,408).
- ECO stage, 4,970 s on 14 threads (r21: 14,309 s on 13): 24 ports got a
  buffer (``test_mode`` by hand), 38 buffers in 229 nets from the slew repair,
  613 cells added or resized, the wires of 10,436 nets around 6,736 cells
  removed. The router then took 20 passes (0 to 19) to 0 violations: 124,677,
  80,829, 77,774, 20,749, 5,432, 2,517, 1,414, 972, 687, 604, 274, ..., 70, 14,
  12, 12, 4, 1, 0 (r21: 33 passes).

Timing at ss on the kit's maximum-RC extraction (``flow/eco_report.tcl``,
``eco_timing.rpt``):

=========================================  ==============  ==============
point                                      r21             r22 (HEAD)
=========================================  ==============  ==============
before repair (bounded route's wires)      -0.920 / +0.056 -0.037 / +0.062
after repair, before routing               -0.197 / +0.090 +0.071 / +0.115
after the ECO's reroute, own extraction    -3.580 / -0.393 -0.042 / -0.238
TNS after the reroute                      -100.3          -0.042
pins over slew or capacitance              745             460
=========================================  ==============  ==============

Setup and hold in ns. After the reroute, one endpoint misses setup,
``u_builder/state[2]`` (-0.042 ns); the hold misses (TNS -7.418 ns) are scan
data inputs of lane 0's operand-file registers, worst
``u_lanes/g_lane[0].u_lane/g_word[36].value[17]/SCD`` at -0.238 ns, a shift
path between neighbouring registers whose clocks moved apart with the
reroute. The worst slew is 3.47 ns (``u_lanes/g_lane[1].u_lane/_17474_/Y``),
against 5.15 ns in r21. No repair ran after the reroute.

Clock trunk (``runs/r22_clock_trunk.rpt``, ``scripts/clock_trunk.py`` on the
ECO database): 124 nets, 92.9 mm; 12.8% on met1 and 9.4% on met2, 22.1% in
all against r21's 29.5%, with 845 segments longer than a 5 um pin stub (r21:
1,124). By net class (the same walk over the wires, summed by name): the
second-level and first-level nets (``clktree_*``) have 5.66 mm on met1 and
0.79 mm on met2 (r21: 9.2 mm on met1), the tap nets 6.20 mm on met1 and
7.90 mm on met2 (r21: 6.8 and 9.9 mm). Rows of their own reduced the
second-level runs' met1 by about 40%, but the detailed router still leaves
the guides of clock nets for met1 and met2, so the trunk check still fails.

The antenna stage (``make eco-antenna``, 635 s) ran next. Round 1 found 418
nets over the rule, added diodes and rerouted; the router went from 11,692 to
408 violations in three passes and then stopped in its connectivity check::

    Error: clktap_0_6_clk 3 pin not visited #guides = 78
    Error: clktree_1_4_clk 1 pin not visited #guides = 163
    ...
    [ERROR DRT-0206] checkConnectivity error.
    eco_antenna: ROUND FAILED in round 1, the database of the round before stands: DRT-0206

All 41 unvisited-pin errors are on double-width trunk nets (``clktap_*``,
``clktree_*``), one of which (``clktree_0_1_clk``) had a new diode. The round
takes the trunk's rule off while the repair routes globally and puts it back
for the detailed router, as the flow's global routing does; here, in an
incremental route on a routed database, the router left pins of those nets
unreached. r21's LVS opens were also all on trunk nets. The stage kept the ECO
database, so the final database has the 418 antenna nets, and finish and GDS
ran on it (21 s and 22 s).

Pictures: ``runs/r22_layout.png`` (``flow/finish.tcl``'s picture of the final
database) and ``runs/r22_clock_tree.png`` (``scripts/clock_picture.tcl``).

Antenna round: three tries by hand (not kept)
=============================================

Each try ran ``flow/eco_antenna.tcl`` in a copy of the build on the ECO
database, changed as follows, on 8 threads:

1. The trunk keeps its rule through the round: the global router dropped it on
   several trunk nets (``GRT-0273 Disabled NDR (to reduce congestion)``) and the
   router stopped as before, with 42 unreached pins on trunk nets (DRT-0206).
2. The nets of every cell that the repair moved lose their wires (as in the
   ECO stage): the repair had moved none (``890 cells new or moved, wires of 0
   nets removed``, the 890 being its new diodes), so this could not be the
   cause; the try was stopped.
3. The trunk nets marked do-not-touch during the repair, so that it leaves
   them alone: ``repair_antennas`` stops instead (``ODB-0373 Attempt to
   connect iterm to dont_touch net clktap_2_4_clk``).

18 of the 418 nets over the rule are trunk nets (``clktap_*``). The side
sign-off run below finds 65 opens on trunk nets in the final database, which
has no diode from this stage, so the round's router may have found opens that
it had not made.

Side sign-off on the final database (not a release or recorded run)
===================================================================

``signoff run signoff/joint_detector.toml -j 14 --out build/signoff-r22`` in
the run's build (signoff 1.6d, the run's own ``signoff/pending``), started on
the final database (the ECO database with fill, no diodes from the antenna
stage). At the end of the session these checks had finished:

- PASS: design, size, bench, structure, equiv, coverage, rtl, mutants,
  placement (2,054 s).
- OPEN: antenna, 418 nets (for example ``cr_data[3]`` on met3 at a scan data
  input in the lane array, ratio 641 against 400); most of the nets named end
  at scan data inputs (``SCD``) far from their driver.
- OPEN: lvs, 10 of 11 items: no short, and 65 opens, all on double-width trunk
  nets, for example ``clktap_0_1_clk is in 3 pieces, the smallest with
  clkfeed_0_5/A (454.48, 455.60), ANTENNA_7381/DIODE``; r21 had 76 such opens.
  The parasitics check (below) finds the same 65 nets with no or partial
  parasitics on the database's own extraction, so the opens are in the routed
  database, not only in the GDS. The detailed router's connectivity check
  raised nothing at the end of the ECO stage and failed on trunk nets in the
  antenna round. Their cause is not traced.
- PASS: gatesim (24 runs), crossings, power, corners.
- FAIL: parasitics, ``65 of 145427 loaded nets have no or partial parasitics
  (unrouted or open?): clktap_0_0_clk, clktap_0_1_clk, ...`` at each corner.
- OPEN: slack, 38 of 45 items. Setup misses only at ss in func, by 0.046 ns on
  one endpoint (``u_sequencer/phase_bank`` to ``u_builder/state[2]``); tt and
  ff pass. Hold misses in both modes at every corner on scan shift paths in
  lane 0, worst ``g_word[44].value[5]/Q`` to ``g_word[36].value[17]/SCD``:
  -0.238 ns at ss (84 endpoints), -0.119 ns at tt (80), -0.107 ns at ff (122).
  These figures rest on clock nets with 65 open trunk nets, whose sinks'
  arrivals are not those of a whole tree.
- OPEN: electrical, 9 of 19 items: 482 pins over the slew limit at ss (worst
  3.472 ns), 73 at tt, 15 at ff; 12 pins over capacitance at ss, 4 at tt.

The clocks, routing and drc checks had not finished when the session ended,
and the run does not count.
