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

Its second pass had started when the session ended and is lost with it, so
r27 ends without a routed database free of violations, without an antenna
round and without a sign-off run on its layout.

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
