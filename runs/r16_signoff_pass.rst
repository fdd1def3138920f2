===================================================
r16: HEAD routed with bounded passes, GDS, sign-off
===================================================

r16 is HEAD's RTL and flow at commit ``efdbc8a``: r15's database to hold repair
(the stages before global routing did not change, so ``make`` kept them), then
global routing with met1 and met2 adjusted by 0.45 and 0.35, and detailed
routing on 13 threads, started with::

    make gds ROUTE_THREADS=13 ROUTE_ITERATIONS=4

``-droute_end_iter 4`` runs the router's passes 0 to 4 and then writes its
database with the violations that are left. The bound was chosen so that the
routed database, GDS and a sign-off run fit the session; it is not HEAD's
default of 64 passes.

Global routing
==============

The global route repeats trial t4 of ``runs/r15_routed_pass.rst`` exactly (run
there on two threads, here on eight): no overflow, met1 demand 358,385 track
units (48.1%), met3 447,112 (46.7%), met4 116,452 (18.3%), 10.95 m of wire;
setup -0.316 ns (one endpoint, the sample port's ready) and hold +0.016 ns at
ss on global-route parasitics. The stage took 744 s.

Detailed routing
================

=========================  ========  ========  ========  ========  ========
pass                       0         1         2         3         4
=========================  ========  ========  ========  ========  ========
r15 (0.3 / 0.25)           183,796   123,391   116,882   40,725    stopped
r16 (0.45 / 0.35)          157,612   76,842    71,551    19,607    5,325
r16 met1 shorts            52,761    46,170    43,368    11,059    3,157
r16 met1 spacing           14,786    12,446    11,471    4,817     1,443
r16 minutes                23.4      23.8      26.1      23.0      9.0
=========================  ========  ========  ========  ========  ========

(Pass 0's table has a column for each cut layer as well; the met1 figures of
that pass are the router's met1 column.) The new adjustments halved the count
after passes 1 to 3 and pass 4 left 5,325, of which 3,157 are met1 shorts and
1,443 met1 spacing. Pass 4 took nine minutes, since the router then works only
where violations are left. The router held 2.92 m of its 8.68 m on met1
(r15: 3.27 m of 8.43 m), 2.29 m on met2, 2.79 m on met3 and 0.68 m on met4.
The stage took 6,838 s with pin access; finish took 40 s and the GDS 60 s.
After routing, ``check_antennas`` found 345 nets (424 pins) over the antenna
rule; the flow repairs antennas after routing only in ``make eco``, which was
not run.

.. figure:: r16_layout.png

   r16 after filler, written by ``flow/finish.tcl`` (fill, rails and taps
   hidden).

Sign-off
========

``signoff run signoff/joint_detector.toml -j 13 --record --out
build/signoff-full`` on r16's routed database and GDS ran from 10:37 to 12:33
(1 h 56 min, of which DRC took the last 28 minutes). The verdict is SIGNOFF
FAIL with 21 checks passed: drc and constrained failed; routing, antenna, lvs,
slack, clocks and electrical are open (each under its pending row, whose text
still gave r07's figures). ``--record`` wrote ``runs/signoff.csv``.

Passed: lock, design, size, structure, bench (15 runs), coverage, equiv,
crossings, placement, rtl, grid, parasitics, corners, mutants, macros,
exceptions, sdc, gatesim (24 runs), power (164.0 mW), ir and goals.

Timing on extracted parasitics, worst slack in ns (the grade derates at each
corner):

======  ===========  =======  ========  =============================================
mode    corner       setup    hold      where
======  ===========  =======  ========  =============================================
func    ss           -0.359   -0.031    setup: samp_valid to u_front_end/samp_ready
                                        (3 endpoints, -0.485 ns in all); hold:
                                        chest_data[0] to u_front_end/skid_data[0]
                                        (5 endpoints, -0.095 ns in all)
func    tt           +3.371   +0.022
func    ff           +4.253   +0.007
scan    ss           +6.019   -0.034    hold: the same input paths (5 endpoints)
scan    tt           +7.940   +0.022
scan    ff           +8.671   +0.007
======  ===========  =======  ========  =============================================

r07 had -3.330 ns setup (2,296 endpoints) and -1.002 ns hold at ss. Recovery,
removal, output setup and hold, pulse width and minimum period pass in every
mode and corner.

Other checks, as the tool reported them:

- clocks: 11 of 13 items pass. Port-register skew at ss 0.429 ns on core_clk
  (limit 0.5) and 0.384 ns on cfg_clk (limit 0.75), against 0.640 and 0.839 in
  r07. Clock-pin slew at tt fails on 613 of 16,045 pins, worst 184.7 ps
  (limit 150) at ``u_substitution/lc_bus1[19]`` (r07: 2,392 pins, 1,872 ps).
- electrical: slew over 0.75 ns on 2,829 pins at ss (worst 2.214 ns at a lane
  gate input with an antenna diode), 101 at tt and 7 at ff; capacitance over
  the limit on 11 pins at ss; and a new item, 91 ports that meet logic with no
  buffer between (``cfg_clk_out``, ``cfg_rst_n``, ``chest_data`` and others).
  No repair ran after routing.
- routing: the sign-off checker reads 2,916 met1 shorts, 1,400 met1 spacing,
  328 met2 shorts, 234 met2 spacing, 66 met3 spacing, 42 met3 shorts and 20
  other markers, and 1,089 shorted net pairs: the bounded router's 5,325
  violations.
- lvs: no open; 437 shorts, at the router's shorts.
- drc: 1,133 m1.2, 183 m2.2, 53 m3.2, 32 m1.7, 22 m1.1 and 20 other markers,
  all in routed metal; the SRAMs are black boxes.
- antenna: 345 nets over the ratio, worst ``builder_lc_bus0[15]`` on met3 at
  1,645 (limit 400).
- constrained: the scan data inputs that r07 left untimed are all timed now
  (the pending row for them must go).

The project's clock report (``scripts/clock_latency.tcl`` on the hand-off SPEF
of each corner) over all 16,054 sinks: at ss, insertion 2.985 to 4.064 ns, skew
1.079 ns (1% to 99%: 3.141 to 3.986 ns), earliest the clock pin of
``u_samp_bank1``, so it misses both the 4.0 ns and the 0.7 ns limits; at tt,
1.619 to 2.238 ns, skew 0.619 ns, which passes. The trunk report
(``scripts/clock_trunk.py``, committed as ``runs/r16_clock_trunk.rpt``) finds
104 trunk nets with 72.4 mm of wire, 7.6% of it on met1 and met2 (r07: 10.7%)
and 187 segments off met3 and met4 over the 5 um pin stub (r07: 224), so it
fails.

The hand-off views were written for ss, tt and ff, then ``make handoff``
stopped in its scan-mode SDC: ``flow/handoff.tcl`` read that SDC without
naming the corner that the grade SDC needs. That is fixed. The floorplan
check on the routed database stopped at its signal-layer item (a method that
the database has no longer); it now reads wires path by path, was seen to fail
with the top layer set to met2, and passes on r16 except ``scan/enable``: it
followed a flop's scan enable through at most 12 buffers, and repair after
stitching left 13 between ``scan_en`` and some flops. The bound is now 32.
The scan capture run stopped at its 900 s limit in both simulations while the
sign-off run held 13 of the 15 cores; it was not repeated on r16.

.. figure:: r16_clock_tree.png

   r16's clock nets and clock-tree cells with the macros, written by
   ``scripts/clock_picture.tcl`` from r16's final database (other cells,
   signal nets and supplies hidden).

Where the clock skew comes from
===============================

``scripts/clock_latency.tcl`` now writes every sink's arrival when
``CLOCK_SINKS`` names a file. On r16's final database with the hand-off SPEF at
ss (written with the platform's nominal extraction rules, before the hand-off
took the kit's maximum-RC rules), the 16,054 sinks arrive in two humps, around
3.5 ns and 3.8 ns:

==========  =====  ==========  =====
arrival ns  sinks  arrival ns  sinks
==========  =====  ==========  =====
3.0         27     3.6         2,542
3.1         148    3.7         2,212
3.2         224    3.8         3,420
3.3         478    3.9         2,192
3.4         1,322  4.0         296
3.5         3,181  4.1         12
==========  =====  ==========  =====

(each row counts the sinks within 0.05 ns of its value). By unit, the spread
inside a unit is about as wide as the whole: the lanes' registers run from
3.046 to 4.064 ns (7,792 sinks, median 3.760), the builder's from 3.151 to 4.021
(2,707) and the factorizer's from 3.059 to 4.030 (996). The nine SRAM clock
pins arrive from 2.985 to 3.530 ns, earliest ``u_samp_bank1`` and ``u_vec_bank``
(2.985 and 3.013). So the miss is not one late branch: the taps' local trees
are not built to one latency, and the SRAM clock pins hang on early points of
them. This is work for the tree stage, which reruns everything after it.
