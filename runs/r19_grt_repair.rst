==========================================================
r19: the sample port's ready, and repair at global routing
==========================================================

r16's one setup miss at sign-off was the sample port's ready: from
``samp_valid`` (5.0 ns input budget) through the chip count's increment and
compare to ``u_front_end/samp_ready``, 17 cells and -0.359 ns at ss. Repair
after routing (r17) could not rebuffer it (``makeBufferedNet failed``), and
trial t5 left it at -0.372 ns at global routing. So the RTL changes: the front
end works out the next ready for both outcomes of this cycle's transfer from
registered state, and ``samp_valid`` only selects between the two. The new
logic was proved equal to the old with Yosys (``equiv_make``, ``equiv_simple``
and ``equiv_induct`` over the front end, clock gates modelled as AND gates,
1,051 equivalence points proven); a copy with one term of the idle case dropped
was refused (one point unproven). ``make bench`` passed 19 of 19 runs.

The same pass moves the repair that r17 ran after routing to global routing,
after the antenna repair. t5 had shown that the repair takes minutes there, and
that diodes added after it leave the worst slews.

Both changes are on branch ``samp-ready-fix`` (commit ``06ce093``), run in a
build of their own from synthesis to global routing on three cores while r18
routed. This run is not routed.

Results
=======

At ss on the flow's estimates. The r16 column is HEAD before the change.

=====================================  ==========  ==========
stage                                  r16         r19
=====================================  ==========  ==========
placement, WNS                         -1.437 ns   -0.752 ns
placement, worst path                  samp_valid  lane tag to pivot flag
hold repaired, WNS                     -0.453 ns   -0.217 ns
global route before repair, WNS        -0.316 ns   -0.206 ns
global route after repair, WNS         -           +0.122 ns
global route after repair, hold        -           +0.064 ns
saved database (trunk rerouted), WNS   -0.316 ns   -0.056 ns
saved database, hold                   +0.016 ns   -0.041 ns
electrical report, violating pins      1,550       341
antenna nets after repair              -           1
global-route overflow                  0           0 (main route)
=====================================  ==========  ==========

The repair at global routing:

- ``repair_design`` (10% margins): 1,252 slew, 5 capacitance and 1 fanout
  violations, 1,198 cells resized and 148 buffers inserted. Legalisation moved
  one cell 511 um (``-max_displacement {2000 400}``).
- ``repair_timing``: 12 setup endpoints from -0.505 ns to +0.118 ns with 10 cells
  resized and one buffer; no hold violation.
- The antenna repair before it inserted 1,924 diodes in four rounds (2,837
  violations found first, 5 left); the one after it, 374 more (1 net left).

The incremental routes of the repair ended with ``GRT-0115`` (congestion), and
the trunk's own reroute wrote one edge of overflow in lane 3 (capacity 13,
usage 14) to a congestion report with an unprintable file name, which we
deleted. The main route had none.

The trunk is rerouted alone after the repair, which moves the clock arrivals,
so the saved database reads hold -0.041 ns where the repair left +0.064 ns.
The ECO stage repairs hold on the routed extraction. The slews left (worst
1.92 ns on ``u_builder/_13222_/Y``) were not traced; the antenna round after the
repair adds diodes again, as in t5.

The clock tree at this stage is no better than r16's: core_clk insertion 3.017
to 4.575 ns, skew 1.558 ns on estimates (r16: 1.395 ns).
