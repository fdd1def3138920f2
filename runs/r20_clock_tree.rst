==============================================
r20: the clock tree rebuilt, to global routing
==============================================

r16 missed the clock targets after routing: skew 1.079 ns and insertion up to
4.064 ns at ss over every sink, and 613 clock pins over 150 ps at tt. The
clock-tree stage had shown it already (late arrivals 3.526 to 4.442 ns on the
same netlist). Three causes were found in the tree that ``flow/cts.tcl`` built:

- The third H-tree level was overloaded at the middle taps: ``clktree_2_3`` and
  ``clktree_2_4`` drove 30 loads and 0.32 pF each and arrived about 0.3 ns late.
- Loads at the local levels ranged from one pin to the full bound, and the
  stand-ins and SRAM clock pins came out early.
- The balancing step read arrivals right after swapping cells, without
  estimating the parasitics again, so it steered on figures up to 0.4 ns early
  (it printed 3.034 to 4.256 ns where the tree stood at 3.526 to 4.442 ns).

The stage report's skew also mixed the early-derated minimum with the late
maximum: r16's 1.395 ns there was 0.916 ns of late-arrival spread.

The new tree (branch ``cts-balance``, merged into ``samp-ready-fix`` at
``0781f62``) gives every sink six stages: the root, a first level of five
buffers, a second level with one run of 755 to 987 um to each tap, tap buffers,
gate-feeding buffers, and the leaf gate (sdlclkp_4) or a stand-in. It is built
from the leaves up with equal loads at each level, every net under 0.245 pF.
Stand-ins get feeders of their own, SRAM stand-ins sit outside the macro edge,
and leaf clusters are bound to 40 fF estimated. Balancing tries each cell size
on a whole level with fresh parasitics and gives every buffer the size that
brings its registers closest to one target, the 85th percentile of the
arrivals. The stage report's first line is now the late arrival over every
sink, as the specification defines skew.

r20 is r19 (the new sample-port ready and the repair at global routing) with
the new tree, run from the clock-tree stage to global routing on three cores.
It is not routed.

Clock tree at ss on placement parasitics
========================================

====================================  ==================  ==================
figure                                r19 (old tree)      r20
====================================  ==================  ==================
insertion, every sink                 3.017 to 4.575 ns   3.298 to 3.780 ns
skew, every sink                      1.558 ns *          0.482 ns
1% to 99%                             -                   3.419 to 3.745 ns
worst clock-pin slew                  -                   0.235 ns
clock nets over 0.25 pF               2                   0
buffers (levels 1, 2, taps, feeders)  -                   5, 21, 101, 415
gate clones, stand-ins                -                   3,422, 398
====================================  ==================  ==================

\* r19's figure is the stage report's old one (early minimum to late maximum).

On r16's netlist the new tree put 0 clock pins over 150 ps at tt (worst
148.2 ps), with skew 0.280 ns at tt. The routed figures are not measured: in
r16 the routed arrivals came out 0.4 to 0.5 ns below the stage's estimates, and
the SRAM pins relatively earlier. Their median is 3.495 ns in r20 against 3.620
ns for the registers.

Timing at ss
============

======================================  ===============  ===============
stage                                   r19              r20
======================================  ===============  ===============
after the tree and setup repair, WNS    -0.510 ns        -0.510 ns
hold repaired, WNS / hold               -0.217 / +0.127  -0.105 / +0.056
global route before repair, WNS / hold  -0.206 / +0.064  -0.244 / -0.032
global route after repair, WNS / hold   +0.122 / +0.064  +0.079 / +0.051
saved database, WNS / hold              -0.056 / -0.041  +0.082 / +0.090
electrical report, violating pins       341              262
antenna nets left                       1                5
global-route overflow (main route)      0                0
======================================  ===============  ===============

The repair at global routing found 1,256 slew and 3 capacitance violations and
resized 1,194 cells and inserted 143 buffers. With the balanced tree the trunk's
own reroute no longer costs hold: the saved database reads +0.090 ns where r19
read -0.041 ns. r20 is the first database of this block with setup and hold both
met at ss before detailed routing.

Left open
=========

- The worst slews (2.10 ns on lane nets) were not traced. They come after the
  repair, as in r19.
- The trunk rule went to every clock net that drives only buffers. That missed
  tap nets whose feeders balancing had made delay cells (``clkdlybuf4s*``) and
  took in the stand-ins' feeder nets, 125 nets in all. The original gates'
  leaf nets stayed signal nets, while their clones' are clock nets. Both are
  changed for r21 (commit ``a15d350``).

r21
===

r21 is HEAD (commit ``a15d350`` for the flow, then ``3895ad8``) from the
clock-tree stage: the trunk rule by name went to 126 nets (the root, 5
first-level, 21 second-level and 99 tap nets) and the 311 original gates' leaf
nets became clock nets. The tree's figures are r20's to the picosecond (3.298
to 3.780 ns, skew 0.482 ns), and so are those of the hold stage. At global
routing the saved database reads +0.078 ns setup and +0.084 ns hold at ss, with
no overflow, 262 pins in the electrical report and 5 antenna nets. Its detailed
routing ran at the end of the session, bounded to passes 0 and 1
(``make route ROUTE_THREADS=13 ROUTE_ITERATIONS=1``, 69 minutes on 12 cores), so
that the ECO stage can go on from it: 166,809 violations after pass 0 and 81,408
after pass 1 (r16: 157,612 and 76,842).

