==========================================================
r17: repair and routing on the routed database (ECO stage)
==========================================================

r16 left a routed database with 5,325 router violations and, on sign-off's
extraction, one setup miss on the sample port's ready (-0.359 ns), five hold
misses on channel-estimate inputs (-0.031 ns), 2,829 pins over the slew limit
at ss, 91 ports without a buffer and 345 antenna nets
(``runs/r16_signoff_pass.rst``). Every one of these is a repair on the routed
database, which the flow had as ``make eco`` but had never run, because a second
detailed route was taken to cost as much as the first.

Does a second detailed route start again?
=========================================

Trial on r16's routed database (not a flow stage): the wires of 25 nets removed
(every 5,000th net), then ``detailed_route`` with the default 64 passes on four
threads. Pin access and track assignment ran as in a full route (22 minutes on
four threads), but the router kept the routed nets' wires: pass 0 ended with
7,156 violations in 7 minutes, against 157,612 in 23 minutes on 13 threads from
global routing.

=====  ==========  =======
pass   violations  minutes
=====  ==========  =======
0      7,156       7.0
1      7,117       6.8
2      7,117       3.8
3      3,078       11.4
4      2,116       6.6
5      1,374       6.7
6      858         5.1
7      699         5.3
=====  ==========  =======

The trial was stopped after pass 7 to free its cores. So the ECO stage's
routing costs pin access and the passes that the violations need, not a new
route, and it can also go on from a route that was bounded to save time. The
stage is now in the chain to GDS (``finish`` reads ``8_2_eco.odb``), and its
routing has its own bound, ``ECO_ITERATIONS`` (default 64).

What the ECO stage does
=======================

``make gds ROUTE_THREADS=13 ROUTE_ITERATIONS=4`` at commit ``ff8ab0b`` kept
r16's route (its stamp) and ran the new stages on 11 cores:

- ``route-extract``: the routed database extracted with the kit's maximum-RC
  rules (``rules.openrcx.sky130A.max.calibre``), which sign-off reads at ss. On
  it the ECO read setup -0.417 ns (TNS -0.697 ns) and hold -0.013 ns at ss,
  against sign-off's -0.359 and -0.031 ns on r16.
- A buffer at every port: ``buffer_ports`` inserted 75 input and 71 output
  buffers (buf_4); it leaves inputs under case analysis alone, so ``test_mode``
  got its buffer by ``insert_buffer``. 92 ports met logic directly before and
  none after. ``insert_buffer`` crashes without ``-buffer_name`` and
  ``-net_name`` (the first attempt stopped there).
- ``repair_design`` with 5% slew and capacitance margins: 1,106 slew and one
  capacitance violation found, 1,047 cells resized and 75 buffers inserted on
  693 nets.
- ``repair_timing -setup`` (margin 0.05 ns): 32 endpoints, left at -0.057 ns;
  the rebuffering of the sample port's ready path failed
  (``makeBufferedNet failed for driver u_front_end/wire3272/X``).
  ``repair_timing -hold`` (margin 0.03 ns): one endpoint, one buffer.
- After repair, before routing: setup -0.057 ns (TNS -0.057 ns) and hold
  +0.041 ns at ss on the extraction, with estimates for the changed nets.
- Legalisation with every unchanged cell locked: 1,271 cells added or resized.
  The wires of 19,891 nets around 13,898 cells were removed (the changed cells
  and their neighbours within 3 um, whose pin access the router would
  otherwise reject). Finding the neighbours by comparing each cell near a
  change with every changed cell had not ended after 15 minutes; binning the
  changed cells made it a matter of seconds, and the run was restarted with
  that.

The ECO's detailed routing
==========================

The router rerouted the 19,891 nets without wires and repaired around them,
keeping every other wire, on 13 threads (11 cores, all 15 from pass 2 on).
With pin access it took 2 h 37 min:

=====  ==========  =======  =====  ==========  =======
pass   violations  minutes  pass   violations  minutes
=====  ==========  =======  =====  ==========  =======
0      97,962      26.5     8      683         7.6
1      29,250      14.9     9      533         8.1
2      24,477      12.7     10     314         11.5
3      8,332       14.3     11     140         20.4
4      3,868       7.3      12     83          9.1
5      2,195       5.5      13-16  49 to 46    under 1 each
6      1,317       3.9      17     46          3.9
7      914         3.5      18-23  6 to 0      under 3 each
=====  ==========  =======  =====  ==========  =======

So the ECO's routing cost about as much as a bounded first route: the repair
touched 1,271 cells spread over the band, and with their neighbours a seventh
of the nets lost their wires. Passes 10 and 11 spent most of their time in a
few regions on one or two threads each. The router ended clean (0 violations).

``check_antennas`` then found 374 nets (459 pins) over the rule, and
``repair_antennas -ratio_margin 10`` inserted 915 diodes, followed by a further
incremental route.

The antenna round stopped the stage
===================================

The round's detailed routing stopped at once after its pin access:
``[ERROR DRT-0352] Input route guides are congested``. The diodes' global
routes had dropped the clock trunk's double-width rule on four trunk nets to
relieve congestion (``GRT-0273`` on ``clktree_0_0_clk``, ``clktap_4_16_clk``,
``clktap_3_19_clk`` and ``clktap_4_15_clk``), which is the behaviour that made
the global-route stage route the trunk at single width (``flow/grt.tcl``). The
script wrote its database only at the end, so the clean route of the first
part was lost with the error, after 3 h 35 min of the stage. r17 has no GDS
and no sign-off run.

Two changes follow, not yet run: the ECO stage writes ``8_2_eco.odb`` (and
``eco_antenna_before.rpt``) as soon as its routing is clean, and the antenna
round takes the trunk's rule off for its global routes, gives it back for
detailed routing, and runs in a ``catch``: if it fails, the stage keeps the
database routed before it and prints ``ANTENNA ROUND FAILED``, and the 374
antenna nets stay for sign-off to report.

What r17 shows for the next pass
================================

- Repair on the routed database works as intended up to routing: the
  maximum-RC extraction read the same worst paths as sign-off within 0.06 ns,
  and the repair brought setup from -0.417 ns to -0.057 ns and hold from
  -0.013 ns to +0.041 ns at ss, cleared the 1,106 slew violations that it saw
  and buffered every port.
- Its cost is the reroute: 1,271 changed cells took the wires of 19,891 nets
  with them, and routing them again took 2 h 37 min, longer than r16's bounded
  route. Repair that can be done before detailed routing should be done there,
  so that the router runs once; the trial below judges that at global routing.

Trial t5: the repair at global routing
======================================

On r16's hold-repaired database (``6_2_hold.odb``), eight threads, a copy of
``flow/grt.tcl`` with the repair added after the main global route and before
the antenna repair: ``estimate_parasitics -global_routing``, ``repair_design``
(10% margins), legalisation, an incremental global route, then
``repair_timing`` for setup (margin 0.1 ns) and hold (0.05 ns), legalisation
and an incremental route. The trial is not a flow stage.

- ``buffer_ports`` stopped the first attempt at this point with a crash in the
  legaliser (``dpl::Opendp::pointOffMacro``, signal 8), so t5 ran without the
  port buffers. Legalisation with the default bounds then failed on one of
  the new buffers (``wire11762``, DPL-0036); with ``-max_displacement {2000 400}``
  it passed.
- ``repair_design``: 1,289 slew and 3 capacitance violations, 1,257 cells
  resized and 99 buffers inserted, 276 s. ``repair_timing``: one setup
  endpoint (the sample port's ready) not repaired, 10 hold endpoints mended
  with 11 buffers, 27 s.
- The global route stayed free of overflow. The antenna repair that follows
  inserted 30 diodes and left one net.
- ``flow/grt_report.tcl`` on the result: setup -0.372 ns (the same port path)
  and hold +0.066 ns at ss, against r16's -0.316 and +0.016 ns; 323 lines over
  the limits in the electrical report against r16's 1,550. The worst slews left
  (1.61 ns) are lane nets that carry antenna diodes, which the antenna repair
  added after ``repair_design``: the repair belongs after the antenna repair.

So the repair runs in minutes at global routing and keeps it free of overflow;
moved there, after the antenna repair, it spares the ECO stage most of its
reroute. The sample port's ready needs its own fix (the RTL, or a port budget
with a reason).
