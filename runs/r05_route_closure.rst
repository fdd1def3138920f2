===========================================
r05 to r07: routing, RTL proof and sign-off
===========================================

The first full pass (r04) ended with a dirty route, an unproved RTL and timing
far from closure. These runs take its findings in turn: global-route
congestion (r05), the register pairing of the RTL proof and the antenna repair
(r06), and a second full pass on the corrected RTL (r07). Slack is at ss with
the grade derates unless a corner is named.

The r04 verdict
===============

The full sign-off run of r04 reached its verdict after the pass was recorded:
SIGNOFF FAIL, with 15 checks passed. DRC found 10,884 markers over 18 rules,
most of them met1 spacing (m1.2: 7,405; m1.7: 1,300; m2.2: 1,188; m3.2: 570).
LVS found no open but 1,622 shorts and 28,825 further faults, all at the edges of
the 2 kB SRAMs. The macros' LEF obstructs met1 and met2 only from 0.62 um inside
their outline, while their layout has met1 out to the edge, so the router used
that ring and touched the macros' own wiring. The timing checks ended in a
time-out of the scan-mode STA and have no figures. Power was 183.03 mW and the
wire length 11.06 m.

r05: global-route congestion
============================

On r04's hold-repaired database the router's layer adjustments were the cause of
most of the overflow. With 0.45, 0.35, 0.1 and 0.1 on met1 to met4 it kept 18,354
edges; with 0.3, 0.25, 0 and 0 it left 151 in under six minutes, and the slack
on global-route parasitics rose from -4.849 to -1.804 ns. Of the r04 overflow,
5,741 edges lay over two SRAMs, where the router has no capacity below met4.

Timing repair at global routing was tried and dropped: ``repair_design`` with
its incremental route took 20 minutes, and ``repair_timing`` had not finished
its first pass ten minutes later. Repair moved to a stage after detailed
routing (``make eco``), on extracted parasitics.

The core reset's 938 loads had been chained through 30 buffers by
``repair_design`` (11.5 ns, the recovery miss of r04). The stitch stage now
gives the reset a two-level tree of its own: 37 leaf buffers in 250 um bins and
4 branch buffers in 1,200 um bins.

r06: RTL proof and antenna repair
=================================

The sign-off ``rtl`` check pairs registers by name and proves each one's next
state. Run on the synthesized netlist alone (203 s), it failed 7,286 of 15,533
registers. The roots were registers that synthesis had merged with an equal copy
under another name, register arrays that it packed into one wide word whose name
clashes with the RTL's, and the ``triangle()`` case table of the factorizer,
which became a ROM with its address register moved behind it. Every paired
register fed by an unpaired one failed in turn. The RTL now reads each copy from
one register, holds those arrays as vectors and computes ``a*(a+1)/2``. On the
new netlist the check proved all 15,611 registers, with no random runs; bench,
coverage and mutants pass as before (mutants 28 of 30 and 14 of 20). Yosys's
state-machine recoding is switched off on the five state registers
(``fsm_encoding = "none"``).

On the hold-repaired database of the old RTL, global routing with
``-resistance_aware -critical_nets_percentage 10`` left 36 edges of overflow
against 184 without, in the same 13 minutes. The antenna repair that followed
was the slow step: ``repair_antennas`` clears the router's allow-congestion flag
unless it is given, and its incremental routes then ran the main route's 40
congestion iterations. A first round of 5,343 nets had not ended after 25
minutes. The repair now runs with five iterations and the flag set.

r07: second full pass
=====================

The corrected RTL (commit ``63a06cd``) through every stage:
``make route ROUTE_THREADS=14 ROUTE_ITERATIONS=20``, then ``make gds`` with the
same settings and the sign-off command. The post-route ECO stage was written but
not run: the pass needed all the remaining time for routing and sign-off.

=========================  ==================  ==================
figure                     r04                 r07
=========================  ==================  ==================
cells after synthesis      127,895             127,735
logic cells                122,800             122,624
cell area, macros aside    842,345 um2         839,418 um2
placed WNS, ideal clocks   -0.761 ns           -0.772 ns
after tree and repair      -0.115 / +0.068 ns  +0.027 / +0.080 ns
hold at ff after repair    +0.050 ns           +0.050 ns
global-route overflow      18,354              25
global-route WNS / TNS     -4.849 / -14,497    -2.332 / -449.4 ns
global-route hold          -0.303 ns           -0.275 ns
router violations          17,577 (3 passes)   31 (20 passes)
antenna nets after route   2,286               12
=========================  ==================  ==================

Global routing took 14 minutes with the antenna repair. The overflow that is
left lies on met3 (12 edges) and met1 (7). The worst path on global-route
parasitics is ``u_builder/write_target`` into the tail bank's write data, where
one ``nor2_4`` drives 0.71 pF at a 6.7 ns slew. That is an electrical miss
which ``repair_design`` on the routed database would remove, and the lanes'
multiplicand registers follow at -1.95 ns.

Detailed routing took 87 minutes on 14 threads and ended with 5 violations. The
router's first pass left 216,686, mostly met1 shorts (99,908). The 0.3
adjustment on met1 lets the global router plan more met1 than the pins and rails
leave to the detailed router, so the count fell slowly for four passes and then
fast. Two rounds of antenna repair followed, each a full router run over the
changed nets (642 nets, then 92), and left 12 nets with an antenna violation and
31 router violations (27 met1 shorts). The route stage took 2 hours 53 minutes
in all. A trial with 0.5 on met1 and 0.35 on met2 was stopped during its global
route to leave the cores to this pass, so its effect on the detailed router is
not known.

Sign-off of r07
===============

``signoff run signoff/joint_detector.toml -j 13 --record --out
build/signoff-r07`` on the routed database and GDS took 50 minutes. The verdict
is SIGNOFF FAIL with 21 checks passed: lvs failed, and size, routing, antenna,
slack, clocks, electrical and constrained are open. DRC passes: the kit's
rules find no violation in the GDS, against 10,884 markers in r04. LVS finds no
open and 2 shorts, against 1,622 shorts and 28,825 faults at the SRAM edges in
r04, so the macro obstructions removed the edge faults. The sign-off routing
check finds 3 met1 shorts in the lanes (5 rule markers), two of them to VGND,
and the two LVS shorts lie at these. The figures of the run are recorded in
``runs/signoff.csv``, which the sign-off command writes with ``--record``. The ``rtl`` proof, equivalence, gate-level
simulation (24 runs), crossings, structure, placement, grid, macros, IR drop,
power, sdc, exceptions, corners and parasitics pass.

Timing on extracted parasitics, worst slack in ns:

======  ===========  =======  ======  ======================================
mode    corner       setup    hold    failing endpoints
======  ===========  =======  ======  ======================================
func    ss_100C      -3.330   -1.002  2,296 setup (TNS -1,467 ns), 146 hold
func    tt_025C      +2.091   -0.583  117 hold
func    ff_n40C      +2.891   -0.349  134 hold
scan    ss_100C      +4.815   -1.002  145 hold
scan    tt_025C      +7.240   -0.583  117 hold
scan    ff_n40C      +8.187   -0.349  134 hold
======  ===========  =======  ======  ======================================

The worst setup path runs from ``u_substitution/lc_neg`` into lane 3's
multiplicand register. The hold misses end at the tail bank's address register
and the SRAM write data, which the latest clock arrival of the tree reaches
(the tail-bank registers are clocked 3.2 ns after the earliest sink at ss).
Recovery in scan, -1.374 ns in r04, now has 4.8 ns to spare behind the reset
tree. No timing or electrical repair ran after routing, and the electrical
check finds 14,843 pins over the 0.75 ns slew limit at ss, the worst on the
Cholesky SRAMs' write data (11.6 ns), and 106 over their capacitance limit.
The clock check finds clock-pin slew at tt up to 1,872 ps on 2,392 of 15,510
pins and port-register skew over its limit on both clocks. The constraint
check finds 97 scan data inputs of the wide write-bus registers timed in no
mode, which is not diagnosed yet.

The project's clock report on the same extracted parasitics gives::

    ss_100C_1v60 core_clk min 3.285 max 6.490 skew 3.205
    ss_100C_1v60 cfg_clk  min 3.524 max 5.462 skew 1.938
    tt_025C_1v80 core_clk min 1.893 max 3.893 skew 2.000
    tt_025C_1v80 cfg_clk  min 2.010 max 2.944 skew 0.934

The trunk report (``runs/r07_clock_trunk.rpt``, written by ``make clock-report``) has 135 nets and 44.5 mm of
wire, 89.3% on met3 and met4 at 0.6 um, and 224 segments on met1 and met2 longer
than a 5 um pin stub. The scan shift through all eight chains, the four-state
reset check and the floorplan and scan check (36 of 36) pass on this database.

What is left
============

The route is close to clean, and the block's timing is now the work. The next
pass should run the post-route repair (``make eco``), which has not yet run to
its end on a routed database, and rebuild the clock tree's upper levels so that
the tail bank and the early leaves meet; the hold misses follow the skew. The
met1 adjustment of 0.3 cost the detailed router most of its time and should be
raised before the next full pass.
