====================================
Slot done after the last soft symbol
====================================

A bench sweep of when the slot sequencer counts a slot as done, against the
edge that takes the slot's last soft symbol. It gives the figure of the
specification's *Slot schedule*, step 6. RTL of ``334af88``; bench and cases of
``7d6bc3d`` with ``runs/slot_done_sweep.patch`` applied (not part of the bench
or of CI).

How it was run
==============

The patch adds eight cases to ``model/gen_cases.py`` (``sweep1`` to
``sweep15``: K = a and a + 1, each with W = 1 to 32, one pass, 64 slots a
case), widens the bench's case memories to hold them, and adds a probe that
counts ``core_clk`` edges. It prints, for each slot counted in SLOTS, the
edges from the one that took the slot's last soft symbol (``sym_valid`` and
``sym_ready`` high) to the one that counted it, and for each dropped slot the
edges from its last chip and from its last estimate::

    git apply runs/slot_done_sweep.patch
    python3 model/gen_cases.py sweep1 sweep3 sweep5 sweep7 sweep9 sweep11 sweep13 sweep15
    BENCH_OUT=build/b4 scripts/run_bench.sh small
    BENCH_OUT=build/b5 BENCH_VFLAGS=-DBENCH_LANES=5 scripts/run_bench.sh small
    build/b4/obj/jd_tb +test=two_pass +case=sweep1 +period_ns=12.5 +max_cycles=100000000

``two_pass`` sends the slots pipelined with ``sym_ready`` high; ``small`` with
``+case=`` sends them with random stalls on chips, estimates and ``sym_ready``.
Every run ended with BENCH PASS (the soft symbols matched the reference model).

Results
=======

Edges from the last soft symbol taken to the slot counted, with ``sym_ready``
high, lowest and highest over W = 1 to 32 (a negative figure: the slot was
counted before its last symbol was taken). W changes none of them by more
than two edges; the first slot of a run takes one edge more.

==  ==========  ==========
K   4 lanes     5 lanes
==  ==========  ==========
1   39 to 40    55 to 56
2   28          43 to 45
3   16          33
4   5           20 to 21
5   25 to 26    10
6   14          47
7   1           34
8   -1          22
9   11 to 12    11 to 13
10  1           1
11  -1 to 0     38 to 39
12  0           24 to 27
13  -1 to 0     16
14  0           4
15  -1          -1
16  -1          28 to 29
==  ==========  ==========

The largest is 40 edges with 4 lanes and 56 with 5, both at K = 1. With random
stalls (``small``, cases ``sweep1`` and ``sweep5``) the largest was 39 and 54.

Dropped slots: in ``dropped`` and ``mixed`` (chips last) a dropped slot was
counted on the second edge after its last chip; in ``small`` with
``+case=mixed`` (estimate last) on the fourth edge after its last estimate.

Two passes were run only in a first version of the sweep (the same probe, one
case of 32 slots: K = 1, 2, 3, 4 and 6 at a few W, each with one and with two
passes), where two passes gave the figure of one pass to within one edge.
Nothing bounds the figure formally: it is the largest that the sweep reached.
