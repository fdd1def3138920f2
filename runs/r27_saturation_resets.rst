=======================================================================
r27: saturated code-channel responses and reset-value selects, laid out
=======================================================================

Why
===

Two faults in the RTL of ``06ce093`` needed an RTL change and so a new layout.

- The ring positions that sum a code-channel response b_k[n] held 16 bits and
  the word was written as it stood, so sixteen terms of +2048 (an estimate of
  -2048 on every tap, with code chips of -1 and j) wrapped to -32768 instead of
  saturating at +32767.
- A synchronized reset cleared the register file (``cfg_rst_n``) and STATUS and
  SLOTS (``core_rst_n``) through their clear pins, and the front end's shadows,
  the sequencer's pivot-clamp clear and the AXI read register, none of which is
  reset by the same reset, captured them on the next edge. Static timing checks
  the clear pins for recovery and removal only and does not follow the clear
  arc to Q, so those paths had no bound, and a slow one could leave a shadow
  with a mixture of the programmed and the default configuration.

The fixes (``334af88``)
=======================

- The ring positions and their adder are one bit wider (17 bits), and the word
  is saturated to 16 bits where the write request is formed. The other
  saturations of the arithmetic were checked against their registers' widths:
  each holds its worst case (for example the 40-bit lane accumulators take 47
  products of 2^31, and the midamble tail's 21-bit ring takes 16 x 31 x 2048).
- The register file drives its outputs to the core from selects on the
  synchronized ``cfg_rst_n``, which give the reset values while it is
  asserted, and STATUS and SLOTS read as zero while the synchronized
  ``core_rst_n`` is asserted. A capture in the cycle after an assertion then
  takes a timed path from the synchronizer flop, and the clear arc cannot
  reach it.

Checks of the fixes
===================

==========================================  ==============================  ==============================
check                                       RTL of ``c2ca2e7``              RTL of ``334af88``
==========================================  ==============================  ==============================
bench run ``saturation``                    BENCH FAIL, 24 of 748 soft      BENCH PASS, 748 of 748
                                            symbols wrong from F2 block 0
``crossing_reset``, capture edges 1 to 8    BENCH PASS (zero delay)         BENCH PASS
``make bench`` (20 runs)                    not run                         20 of 20 PASS
``make reset-capture`` (func, ss, on a      FAIL: one data endpoint from    PASS (below)
floorplan or global-route database)         each synchronizer, none in the
                                            capture registers
==========================================  ==============================  ==============================

The failing ``saturation`` run on ``c2ca2e7``'s RTL::

    ERROR cycle 2339: slot 0 symbol 11 (row 0 code 0 of block 1): got 0:0000, expected 0:fc0a
    saturation: 44158 cycles, 748 soft symbols checked against the model, 24 errors
    BENCH FAIL

In zero-delay simulation a clear acts on the synchronizer's edge, so the
shadow and the reads come out whole with or without the selects, and
``crossing_reset`` passes on the old RTL too. Its whole-shadow comparison was
seen to fail once on a forced mixture (``+inject=mixed_shadow``, W held at its
programmed 16 while K took the default)::

    ERROR cycle 119218: slot 52: shadow of bank 1 holds ...0403b5b210, expected ...0403b5b410

``make reset-capture`` on r27's global-route database (placement parasitics,
ss), before routing::

    PASS cfg_rst_n setup: 379 data endpoints (376 capture registers), worst slack 4.090 ns
    PASS cfg_rst_n hold: 379 data endpoints (376 capture registers), worst slack 1.590 ns
    PASS core_rst_n setup: 33 data endpoints (32 capture registers), worst slack 3.197 ns
    PASS core_rst_n hold: 33 data endpoints (32 capture registers), worst slack 2.939 ns
    (scan) PASS cfg_rst_n setup +3.155 ns, core_rst_n setup +2.344 ns

Mutants
=======

The selects moved the sign-off draw. ``signoff run --only mutants`` on
``9200efe`` (``334af88``'s RTL) caught 28 of 30 in the draw over all modules
and 13 of 20 in control logic, against at least 14 (``06ce093``'s RTL: 15 of
20). The new survivors of the control draw (100, 105, 109) and of the other
(28) change no port in any cycle of any of the 17 own runs, by a monitor that
hashed every output port on every cycle of the sign-off's own mutated
netlist; a caught mutant (90) changed the hash in 15 of the 17. The reasons
are in ``signoff/pending``. The tool's equivalence proofs on them did not
decide within their time.

The run
=======

``make gds ROUTE_THREADS=13 ROUTE_ITERATIONS=1`` at ``bf8a457`` from an empty
build (HEAD's flow and ``334af88``'s RTL):

===================  ==========
stage                seconds
===================  ==========
synth                94
floorplan to pdn     26
place                71
stitch               8
place_repair         154
cts                  253
hold                 74
grt                  608
route (13 threads)   1,888
route_extract        64
===================  ==========

=====================================================  ==========================  ======================
figure                                                 r27                         r26 (RTL of 06ce093)
=====================================================  ==========================  ======================
cells (logic, flops, clock gates)                      128,346 (123,206, 16,076,   128,051 (122,960,
                                                       311)                        16,044, 311)
clock arrivals at the tree stage, ss (placement RC)    3.219 to 3.874 ns, skew     3.298 to 3.780 ns,
                                                       0.655 ns                    skew 0.482 ns (r20)
setup / hold after hold repair, ss                     +0.054 / +0.064 ns          +0.059 / +0.056 ns
global route: overflow, setup / hold at ss             0, +0.142 / +0.061 ns       0, +0.055 / +0.127 ns
first route: violations after its two passes           81,135                      78,193
=====================================================  ==========================  ======================

The wider ring positions (32 flops) and the selects add 295 cells. The
setup and hold figures are estimates at ss, since some of
their paths end at an SRAM (typical view, scaled).

ECO pass 1 (13 threads, up to 64 router passes) repaired hold at ff (28
cells), split three slow leaves, gave the SRAM pin groups their tie cells,
sized up or buffered what the repair left over the slew limit (269 pins, then
97, then 54 with 29 strongest drivers buffered) and left setup +0.113 ns and
hold +0.099 ns at ss before rerouting. It rerouted 11,884 nets and freed 27
trunk nets (11 named alone in a first-route violation, 16 in conflicts), with
100 held. The router's violations after each pass:

  131,610, 81,601, 78,449, 20,166, 6,847, 3,894, 2,837, 2,381, 2,035, 1,491,
  634, 445, 331, 303, 280, 279, 263, 454, 176, 130, 125, 115, 115

From pass 13 on each pass took 4 to 10 minutes on one or two cores, and the
count settled near 115. At that rate the remaining 41 passes would have taken
the rest of the session, so the run was stopped at pass 23 (the router writes
nothing before it returns). In r26 the same stage ended with 3 violations.

A second copy of the run, from the same first route in its own build folder,
bounded the pass to 17 router passes (``ECO_ITERATIONS=16``, 12 threads, with
``ECO_PASSES=2`` so that the second pass frees the trunk nets that the first
names). Its counts were the same as the first copy's, pass for pass, and it
returned after pass 16 with 263 violations (``eco_drc.rpt``)::

    154 Short met1, 62 Metal Spacing met1, 27 Short met2, 19 Metal Spacing met2, 1 met3
    250 of 263 in x 1,500 to 2,500 um, y 750 to 1,000 um (lanes 2 and 3)
    54 touch a trunk net (10 trunk nets named, freed by the next pass), 5 the supply

So the pass does not stall on the held trunk but on met1 and met2 among the
nets of lanes 2 and 3 at the middle of the band, west of the column that
``make grt-headroom`` found congested in r22. That is a placement matter for
the next run, to be judged at global routing with headroom on met1 and met2
there before routing again.

That copy's pass then wrote its database (stage time 9,269 s, sharing the
machine with the first copy and with sign-off runs) with 0 open nets, and on
its own extraction (maximum RC) at ss:

=========================================  ===================
figure                                     r27, ECO pass 1
=========================================  ===================
router violations, open nets               263, 0
setup / hold at ss (ns)                    +0.004 / +0.073
pins over slew or capacitance at ss        203
nets over the antenna rule                 373
=========================================  ===================

ECO passes 2 and 3
==================

The next session went on from that copy's database, which had survived in
its build folder. Both passes ran with ``ECO_ITERATIONS=16`` on 8 threads
(``make eco2``, then ``make eco3``, in the worktree of ``bf8a457``, whose
flow is HEAD's at the time), beside the trial of ``runs/r28_tap_spread.rst``.

========================================  =======================  =======================
                                          pass 2                   pass 3
========================================  =======================  =======================
hold repair at ff (cells)                 18                       14
leaves split                              3                        0
cells added or resized                    141                      55
nets rerouted                             3,271                    1,266
trunk nets freed, held                    16, 111                  9, 118
setup / hold at ss before rerouting (ns)  +0.128 / +0.122          +0.058 / +0.118
router violations, open nets              70, 0                    32, 0
setup / hold at ss, own extraction (ns)   -0.325 / +0.118          -0.068 / +0.116
pins over slew or capacitance at ss       161                      84
nets over the antenna rule                386                      386
stage seconds                             4,449                    3,207
========================================  =======================  =======================

The router's violations after each of its 17 passes:

- pass 2: 25,502, 5,991, 4,978, 2,089, 1,193, 770, 718, 663, 619, 559, 413,
  283, 139, 138, 116, 86, 70
- pass 3: 11,541, 3,300, 2,514, 1,186, 793, 655, 510, 437, 378, 295, 157,
  129, 53, 44, 44, 36, 32

Where the last violations lay:

- pass 2: 62 of the 70 within 60 x 40 um of the columns of ``clkbuf_16`` tap
  buffers of taps 3 (x 2,034 to 2,062 um, y 824 to 873 um) and 4 (x 2,614 to
  2,642 um, y 726 to 775 um). There 26 and 27 tap buffers stand stacked, and
  lane cells sit between them.
- pass 3: 30 of the 32 within 80 um of the same two columns.

Pass 3's setup miss is one path, from the input ``chest_valid`` to
``u_front_end/chest_ready`` (-0.068 ns), whose nets the reroute lengthened.
Pass 3's repair had left it at +0.058 ns before rerouting.

Clearing stage
==============

Rerouting does not clear those spots, so the flow now moves the cells at each
of the last markers (``make eco-clear``, ``flow/eco_clear.tcl``, ``a7cd14b``).
On pass 3's database:

- 32 markers gave nine keep-out boxes.
- 75 cells moved out of them, at most 22 um.
- 11 tap buffers in the boxes stayed.
- Wires of 563 nets were removed around 400 cells.
- The 5 trunk nets that the markers name were freed, and the rest of the
  trunk was held.

The first two trials of the stage stopped at one pin:

- ``u_lanes/g_lane[2].u_lane/g_word[26].u_word_gate/u_icg_clone9/CLK``, a
  leaf gate about 550 um from every box, had no access point (DRT-1231)
  while the trunk was held.
- ``flow/route_retry.tcl`` then routed on in the same session with the
  trunk not held. Its counts fell only slowly (10,308 after the first pass,
  2,208 after the tenth), so both trials were stopped.
- The router found access to that pin once the trunk was not held, so held
  trunk wires near it block it.
- The stage now runs in rounds, each a process of its own. A held run that
  stops at such a pin ends its round. The next round frees the trunk nets
  with a wire within 20 um of the pin's cell (here ``clktap_3_1_clk``,
  ``clktap_3_2_clk`` and ``clktap_3_4_clk``) and routes again with the rest
  held.

In round 2 the held route ended after its 24 passes (``ECO_ITERATIONS=24``,
12 threads; stage 2,935 s over both rounds), with 0 open nets:

  8,943, 2,770, 2,334, 1,472, 939, 645, 494, 367, 209, 180, 84, 27, 19, 19,
  7, 7, 7, 7, 7, 6, 6, 6, 6, 6

The 6 violations left are met1 spacing between lane 3's nets and one held
trunk net, ``clktree_1_9_clk``, at tap 3. The router cannot move a held
shape. The antenna stage frees that net in its first round.

Commands, from ``/work/main`` at ``a7cd14b`` with the build folder of the
copy::

    make gds ROUTE_THREADS=12 ROUTE_ITERATIONS=1 ECO_ITERATIONS=24 ECO_PASSES=3 \
        -o grade -o synth -o floorplan -o scan -o pdn -o place -o stitch \
        -o place-repair -o cts -o hold -o grt -o route -o route-extract \
        -o eco -o eco2 -o eco3

A side sign-off run on the clearing stage's database (``--only
parasitics,slack,electrical,clocks,routing``, a copy of the configuration
with ``files.odb`` pointed at ``8_2_clear.odb``, not recorded) found that
reroute detoured nets in lane 3:

- setup -6.874 ns at ss (func), from ``u_lanes/g_lane[3].u_lane/mplier1[3]``
  to ``sum_q2[5]``; 134 of 36,292 endpoints miss, by 387.9 ns in all. The
  other 44 slack items pass.
- 474 pins over the slew limit at ss (worst 10.4 ns at
  ``u_lanes/g_lane[3].u_lane/wire1885/A``) and 18 over capacitance (worst
  887 fF on ``_18963_/X``, against 140.1 fF). ``_18589_`` (805 fF) is one of
  the 75 moved cells.

So after its last violations were cleared, r27's layout missed setup by far
more than pass 3 did. Another ECO pass on it would reroute the same lane 3
nets beside the same tap column. The antenna stage had started its first
round (386 nets over the rule, ``clktree_1_9_clk`` freed) and was stopped.
r27's layout is left there, without GDS and without a sign-off run, for r28's
placement (``runs/r28_tap_spread.rst``), whose first ECO pass did not stall.

From ``60f98d2`` the clearing stage boxes only the markers that name no trunk
net, and leaves the others to the antenna stage, which frees the trunk nets
that the report names. On pass 3's report that boxes 22 of the 32 markers and
moves 40 cells, at most 14 um (dry run with ``CLEAR_DRY=1``, no routing).

Sign-off checks on this RTL
===========================

Not recorded, each with ``--only`` and its own ``--out``:

- On ``bf8a457`` (``334af88``'s RTL): lock, design, bench (15 runs and the
  extra runs, ``saturation`` among them) and coverage (99.2% lines, 98.2%
  branches) PASS; mutants open (28 of 30, 13 of 20 in control logic).
- On r27's first-route database (``8_route.odb``): structure, crossings,
  equiv, rtl, gatesim (24 runs), size, placement, macros, corners, sdc,
  constrained and exceptions PASS; power 169.3 mW (workload, tt). grid and ir
  fail there only because the supply pins of cells added after placement are
  joined by the finish stage, and goals because that run had no bench.
