==========================================
r09: placement density and the lane inputs
==========================================

r08 placed the 126,667 cells at a target density of 0.30, which spreads the
logic over the whole band. Each lane then spans about 1.5 mm, the four lanes
lie up to 3 mm apart, and the worst placed paths (-3.19 ns at ss) were the lane
broadcast from ``u_substitution`` and ``u_builder`` through the lane array's
source multiplexer into each lane's 48-word read multiplexer and operand
register (``lc_neg`` and ``lc_addr0`` into ``mcand1``)::

   1.15    1.15 ^ u_substitution/lc_neg$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   0.80    4.58 ^ u_lanes/_47628_/X (sky130_fd_sc_hd__mux2_8)
   0.79    6.84 ^ u_lanes/g_lane[2].u_lane/_14683_/X (sky130_fd_sc_hd__clkbuf_1)
   0.96   10.70 v u_lanes/g_lane[2].u_lane/_16608_/Y (sky130_fd_sc_hd__nand3_1)
   0.33   14.96 ^ wire712/X (sky130_fd_sc_hd__buf_6)
          -3.19   slack (VIOLATED)

Two changes follow from this report, and both were judged at placement and
global route before any routing.

Target density
==============

The r08 netlist and floorplan were placed again with only the target density
changed, in scratch copies of ``flow/place.tcl`` and ``flow/place_repair.tcl``
on three threads (the scan chains were not stitched, so ``SCD`` pins are
untimed in these rows). Global routing used the flow's layer adjustments and
macro obstructions without the tree, so its figures are for the placed logic
alone.

=======  ==============  ===========  ========  ==========  ============  ============
density  setup WNS (ss)  setup TNS    hold      area, mm2   GRT overflow  GRT wire, m
=======  ==============  ===========  ========  ==========  ============  ============
0.30     -3.186 ns       -329.4 ns    +0.257    3.762       16            12.68
0.38     -2.206 ns       -195.9 ns    +0.430    3.686       -             -
0.45     -2.099 ns       -150.3 ns    +0.355    3.664       0             9.02
0.52     -2.149 ns       -141.6 ns    -         3.647       -             -
=======  ==============  ===========  ========  ==========  ============  ============

The 0.30 row is the flow's own r08 placement. The r04 record gave 43,665 edges of
overflow at 0.45, but that netlist had larger lane read multiplexers and no
padding while the placer spreads the cells. On this netlist a denser placement
is shorter in wire (29% less) and no harder to route before the tree. 0.45 and
0.52 differ little, and r09 took 0.45. The r10 trials below settle on 0.38.

On the full r08 database after the tree and hold repair, global routing with
the same plain settings gave 717 edges of overflow on 13.82 m of wire, against
395 with the flow's resistance-aware layer assignment. The tree, its clones and
the repair buffers add about 1.1 m of wire to the placed 12.7 m.

Lane input register
===================

Density alone leaves the lane broadcast at -2.1 ns, because the broadcast and
the 48:1 read multiplexer still share one cycle. Each lane now takes its
operation, its operand-file write and its local-register write through a
register of its own inside the lane array (commit ``11e8c16``), so the
broadcast has a cycle to itself. The lanes behave as before one cycle later.
The units that count on the lane latency move with it, every bench run stays
bit-exact, and the slot grows from 37,523 to 37,710 cycles (goal 40,000).
Synthesis grows from 126,667 to 128,036 cells.

The r09 pass
============

r09 runs both changes (commit ``83faa7f``) with the rest of the flow unchanged.
At ss on placement parasitics:

===================  ==============  ===========  ========
stage                setup WNS       setup TNS    hold
===================  ==============  ===========  ========
placed (r08)         -3.186 ns       -329.4 ns    +0.257
placed (r09)         -4.501 ns       -29.3 ns     +0.400
after hold (r08)     -2.212 ns       -963.6 ns    +0.137
after hold (r09)     -3.103 ns       -3.1 ns      +0.118
===================  ==============  ===========  ========

The lane paths are gone. What is left is nearly one endpoint: the factorizer's
``pivot_clamp`` flag, which starts at a lane capture register and crosses the
band twice, once from the lanes to the pivot compare and once from the compare
to the flop, which the placer draws towards the sequencer's status register on
the west side. Next are the sample bank's read registers (``u_samp_bank0``), up
to 22 buffers from the macro's ``dout0`` pins, with only the half cycle after the
falling edge.

r09's global routing (ss, after the tree) overflowed by 6,056 edges (3,033 on
met1), with setup at -5.611 ns on the router's parasitics. Of the overflow,
4,190 edges lie over the two macros east of the centre gap (``u_ccr_bank1`` and
``u_chol_bank2``), on edges of no capacity, mostly on the nets of repair
buffers. r08 had 76 edges there. Why the router crosses those two macros, and
not the others, is not found yet.

The r10 trials
==============

Two more changes follow from r09's report. ``pivot_clamp`` is registered twice
in the factorizer (commit ``4ce0171``), so that the compare by the lanes and the
status register on the west side each get a cycle, and the place stage puts
each macro's 32 read registers beside its ``dout0`` pins before legalisation
(``flow/sram_reads.tcl``), which the specification already asks for. Both ran
at three densities, each to global routing (the 0.38 and 0.30 trials on five
threads, the 0.45 trial on eight). Setup and hold are at ss on placement
parasitics with the fitted RC, and the overflow is after the tree.

=======  =================  ==================  ==================  =========
density  placed WNS (TNS)   after the tree      after hold repair   overflow
=======  =================  ==================  ==================  =========
0.30     -2.786 (-13.3) ns  -2.068 ns           -0.913 / +0.052 ns  3,448
0.38     -1.334 (-1.7) ns   -0.331 ns           +0.057 / +0.098 ns  1,684
0.45     -1.568 (-8.0) ns   -1.086 ns           -0.781 / +0.108 ns  14,631
=======  =================  ==================  ==================  =========

At 0.38 setup and hold are met after hold repair. On the global router's
parasitics the 0.38 trial reads -0.678 ns (TNS -4.4 ns) and hold -0.790 ns
(TNS -126 ns), against -2.502 ns and -0.893 ns for r08. The setup misses are
lane registers (``u_lanes/a3``, ``b3``) and the vector bank's address, and the
hold misses are scan-shift and local-register paths in the lanes whose capture
clocks arrive late on the router's parasitics (required 4.7 ns), as in r08. At 0.30 the lane capture
register into the pivot compare still misses, and at 0.45 the sample-port ready
(``samp_valid`` into ``u_front_end/samp_ready``) misses. The flow now uses 0.38.
Its overflow, 674 edges over the macros and 1,009 elsewhere, is four times
r08's. The nets that cross ``u_ccr_bank1`` on edges of no capacity join the
north centre gap (the front end, and the clock feeders ``clkfeed_4_35`` to
``clkfeed_4_38`` at y = 1,124 to 1,352 um) to the band just south of the macro
(y = 1,029 to 1,116 um, the macro's edge being at 1,136.58 um), for example
``net10568`` from (2,383, 1,091) to (2,774, 1,084). Their straight path runs
along the macro's edge, and the router leaves that strip, which is full, for
the macro above it. So the strips along the macros beside the centre gaps,
where the front end, the symbol output and the lanes meet, are the first thing
for the next pass to relieve.

The r11 trial
=============

r11 keeps those strips free: before global placement, a soft blockage 40 um
deep runs along the band-side edge of each macro, within 600 um of the core's
centre line (four strips, ``flow/place.tcl``). It ran on six threads from the
r10 setup at 0.38.

=================================  ====================  ====================
figure                             r10 at 0.38           r11
=================================  ====================  ====================
placed setup (TNS)                 -1.334 ns (-1.7 ns)   -0.868 ns (-3.0 ns)
after hold repair, setup / hold    +0.057 / +0.098 ns    -0.653 / +0.131 ns
tree spread at ss                  2.91 to 4.17 ns       2.98 to 4.16 ns
global-route overflow              1,684                 1,102
of it over macros                  674                   341
global route, setup / hold         -0.678 / -0.790 ns    -1.358 / -1.024 ns
global route, setup / hold TNS     -4.4 / -126 ns        -19.2 / -206 ns
=================================  ====================  ====================

The strips take a third off the overflow and half off the part over the
macros, so the flow keeps them, but timing on the router's parasitics is worse
than r10's, which the next pass must weigh against the shorter routing. r11's one setup miss after hold repair is the
sample port's ready (``samp_valid`` into ``u_front_end/samp_ready``, -0.653 ns),
which also missed at 0.45. What overflow is left lies in the band east of the
centre (x = 2,400 to 3,000 um), where the lanes are densest. The tree's spread is 2.91 to 4.17 ns at 0.38 (skew 1.26 ns),
not yet inside the 0.7 ns limit.

.. figure:: r10_placement.png

   The r10 trial at density 0.38 after placement repair (macros outlined,
   clock and stream pins in green), written by ``flow/place_repair.tcl``.
