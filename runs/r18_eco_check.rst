=================================================
r18: the ECO stage again, lost to a padding check
=================================================

r18 repeated r17's ECO stage on r16's routed database with the antenna round
fixed (commit ``c7bf617``, ``make gds ROUTE_THREADS=13 ROUTE_ITERATIONS=4``,
cores 0 to 11 from the start of routing). The repair and the routing repeated
r17 exactly, as the router is deterministic:

- on the maximum-RC extraction at ss: setup -0.417 ns and hold -0.013 ns before
  repair, -0.057 ns and +0.041 ns after it;
- 92 ports without a buffer before, none after; 1,271 cells added or resized,
  and the wires of 19,891 nets removed around 13,898 cells;
- 24 router passes to 0 violations (97,962, 29,250, 24,477, 8,332, 3,868,
  2,195, 1,317, 914, 683, 533, 314, 140, 83, 49, 47, 46, 46, 46, 6, 6, 6, 2, 2,
  0), 2 h 42 min of routing.

The stage then stopped at its first check after routing, before it wrote the
database::

    [WARNING DPL-0011] Padding check failed (3).
     u_ccr_bank1/_17_
     u_samp_bank1/_16_
     u_vec_bank/_16_
    [ERROR DPL-0033] detailed placement checks failed.
    FLOW ERROR: check_placement: DPL-0033

The three cells are the SRAM wrappers' tie cells (``conb_1``). The ECO sets the
kit's tie-cell padding (one site each side) before it legalises, and
check_placement then tests that padding too. Global routing's antenna repair,
which runs without the padding, had put diodes beside these cells, and r16's
checks, run without padding, had passed them. The check was new in commit
``d96f751``, which also moved the database write after it, so neither had run
before r18. The clean route was lost after 2 h 59 min of the stage, and r18 has
no GDS and no sign-off run.

Fix
===

``flow/eco.tcl`` now writes ``8_2_eco.odb`` as soon as the router returns, and
again after each antenna round before that round's checks. The padding is set
only around legalisation and the antenna repair, and set back to zero for
check_placement. Whether a diode beside a tie cell breaks the kit's npc.2 rule
is left to sign-off's DRC, which found no npc.2 marker in r16's layout with the
same placement. Global routing sets the padding too on branch ``samp-ready-fix``
(r19, r20), but only ahead of its repair, after the first antenna repair.

Trial t6 ran the fixed stage on r16's routed database with a bound on the
router (``ECO_ITERATIONS=2``), to take every step after routing once before the
next full run depends on them. It repeated r18 up to routing (97,962 and 29,250
violations after passes 0 and 1), but it gave its cores to r21's routing after
that and was still in its last router pass when the session ended, so the steps
after routing are still untried.
