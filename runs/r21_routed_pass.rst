=========================================================
r21: routed to 0 violations, and what the routing shows
=========================================================

r21 is commit ``3895ad8`` (HEAD's flow with the trunk found by name; record of
its run to global routing in *r20: the rebuilt clock tree*, section r21). Its
detailed routing was bounded to passes 0 and 1 (81,408 violations), and this
session ran ``make gds ROUTE_THREADS=13 ROUTE_ITERATIONS=1`` on it in the
checkout that holds its build, pinned to cores 0 to 12: the route's extraction,
the ECO stage, finish and GDS.

ECO stage
=========

On the kit's maximum-RC extraction of the bounded route, at ss:

=========================================  =========  =========  ==========
step                                       setup ns   TNS ns     hold ns
=========================================  =========  =========  ==========
before repair (bounded route's wires)      -0.920     -2.2       +0.056
after repair, before rerouting             -0.197     -0.2       +0.090
after rerouting, own extraction            -3.580     -100.3     -0.393
=========================================  =========  =========  ==========

- 64 inputs and 71 outputs got a buffer, and ``test_mode`` one by
  insert_buffer; no port meets logic directly afterwards.
- repair_design: 541 slew violations, 486 cells resized and 31 buffers. The
  setup repair left one endpoint, ``u_front_end/chest_ready`` at -0.197 ns,
  from the bounded route's detours.
- 660 cells added or resized; the wires of 11,260 nets were removed around
  7,365 cells.
- The router needed 33 passes and 3 h 21 min to reach 0 violations:
  131,089, 84,373, 80,608, 21,093, 6,024, 3,240, 2,147, 1,268, 933, 823, 411,
  248, 115, 89, 85, 82, 62, 62, 44, 36, 35, 35, 7, 7, 7, 7, 6, 6, 2, 1, 1, 1, 0.
  The ECO stage took 14,309 s in all. It is the first database of this block
  routed with no violation that was written.
- 445 nets broke an antenna rule after routing. The antenna round put in 926
  diodes and then stopped in the detailed router::

      [ERROR DRT-0352] Input route guides are congested.
      eco: ANTENNA ROUND FAILED in round 1, the database routed before it stands: DRT-0352

  The stage went on with the database written before the round, so finish and
  GDS ran on a clean route with 445 antenna nets.

After rerouting, on the database's own extraction, the electrical report has
728 pins over the slew limit, 17 over capacitance and one over fanout, and the
worst slew is 5.15 ns.

Cause of the antenna round's stop
---------------------------------

``repair_antennas`` sets the global router's allow-congestion switch from its
own ``-allow_congestion`` flag. The ECO stage set the switch once at its start
and called ``repair_antennas`` without the flag, so the repair's incremental
routes were saved as congested guides, which the detailed router refuses.
Global routing's own antenna repair has always passed the flag. r17's round
stopped with the same message. The repair after routing is now a stage of its
own (``make eco-antenna``, ``flow/eco_antenna.tcl``, writing
``8_3_antenna.odb``), so that a change to it keeps the ECO's routing, and it
passes the flag. Run by hand on r21's ECO database with the stage's own
command (``flow/run_stage.sh eco_antenna ...``, 13 threads), its detailed router
went past the point where both earlier rounds stopped and ran half of its first
pass, then stopped at a pin beside a new diode::

    [ERROR DRT-1231] Pin u_builder/position\[6\]$_DFFE_PN0P_/RESET_B does not have access point
    eco_antenna: ROUND FAILED in round 1, the database of the round before stands: DRT-1231

The ECO's routing gets past such pins by removing the pin's net's wire and
routing again; that retry is now shared (``flow/route_retry.tcl``) and serves
the antenna stage too. Its second run on r21 stopped at the same pin, now
with ``u_builder/position[6]$_DFFE_PN0P_/RESET_B not found``: the retry looked
the cell up with the brackets' escapes removed, while the database holds the
name with them (the ECO's own retry had the same fault and was never reached).
The lookup now tries the name as the router prints it first; on r21's ECO database that name finds the cell and the unescaped one does not. No third run fitted
in the session, so r21 has no GDS with the antenna nets repaired.

Why setup fell by 3.4 ns in the reroute
=======================================

The worst path, ``u_lanes/m_two2[2]`` to ``u_lanes/a3[1][18]``, has two nets of
0.40 and 0.50 pF with 4 and 8 loads, with slews of 3.2 and 3.6 ns. Net
``u_lanes/net12117`` (a slew buffer's output, seven loads within 250 by 65 um)
carries 0.87 pF of wire. Routed length against the pins' half-perimeter, over
every signal net:

=====================================  =============  ================  ===========
database                               wire, m        half-perimeter, m  nets 1 mm over
=====================================  =============  ================  ===========
route stage, passes 0 and 1            8.905          7.515             15
ECO stage, 0 violations                8.998          7.517             39
=====================================  =============  ================  ===========

The longest detours are all lane nets whose pins lie at x = 2,380 to 2,700 um and
y = 1,310 to 1,460 um, the top of the centre column: 5.5 mm of wire for 410 um of
half-perimeter on ``u_lanes/_03481_``, 5.4 mm for 366 um on ``u_lanes/net5413``.
The layer pictures of that region show met3, the upper horizontal layer, filled
over its whole area, and met4 filled with long vertical runs. The placed cells
there take 0.3 to 0.6 of the area in 50 um bins, up to 0.84 at x = 2,650 um,
with 500 to 630 signal pins a bin against about 420 in the band's other dense
bins.

By unit, the cells in the column x = 2,450 to 2,800 um are mostly the lane
array's own logic (77,608 um2 of its 196,465 um2, centred at x = 2,585 um:
the lanes' input registers and operand selection), and lanes 0 to 2 (130,183 um2;
the lanes' centres lie at x = 2,000, 2,483, 2,858 and 3,194 um for lanes 3, 2, 0
and 1). The array's logic is the hub between the four lanes and the phase units,
and the placer packs it and its nets into one column.

Global routing did not show it. r21's global route has no overflow with met3
and met4 left at their full capacity (adjustment 0). A dev trial on r21's
database after hold repair, with met3 and met4 adjusted by 0.15 and 0.10 (met1
and met2 unchanged at 0.45 and 0.35, the same resistance-aware call), left 854
edges of overflow after 40 iterations and 12.72 m of wire against 11.17 m.
Its congestion markers lie almost all at x = 2,500 to 2,750 um, over the whole
height, with the most (184 of 801) at y = 1,250 to 1,500 um, where the detailed
router made its detours. A global route with some room left on met3 and met4
thus points at the region that the detailed router cannot fit, and it is the
measure by which a placement change for the next pass is judged, well before
detailed routing. The committed check (``make grt-headroom``, ``scripts/grt_headroom.tcl``)
repeated it on r21's database after hold repair (2 threads): ``grt_headroom: 854
edges of overflow``, exit status 1. The router's last passes were slow: passes 0 to 9 took
1 h 41 min, and passes 10 to 32 another 1 h 40 min for the last 823 violations.

Clock trunk on met1 and met2
============================

The trunk report (``scripts/clock_trunk.py``, ``runs/r21_clock_trunk.rpt``) on the final database, which is the ECO database with fill:

::

    clock trunk: 127 nets, 93004 um of wire
    layer     length_um   share  widths_um
    met1          16067   17.3%  0.14
    met2          11372   12.2%  0.14
    met3          35500   38.2%  0.3 0.6
    met4          30064   32.3%  0.3 0.6
    nets without the clock_trunk rule: 1
    unrouted trunk nets: 0
    met3/met4 segments narrower than 0.6 um, longer than a 5.0 um pin stub: 1
    segments off met3/met4 longer than a 5.0 um pin stub: 1124
    clock trunk: FAIL (1126 problems)

By class of net (second-level runs ``clktree_1_*``, first level ``clktree_0_*``,
tap nets ``clktap_*``):

==================  ======  ======  ======  ======  ===========
net class           met1    met2    met3    met4    guides met1
==================  ======  ======  ======  ======  ===========
clktree (26 nets)   9,234   1,453   15,333  9       931
clktap (99 nets)    6,827   9,901   19,950  29,288  3,712
==================  ======  ======  ======  ======  ===========

(lengths in um). The global router gave the first and second levels met3 for
their horizontal runs and met1 only at the pins (931 um of guides), but the
detailed router laid 9.2 mm of them on met1, the other horizontal layer, up to
774 um on one net (``clktree_1_19_clk``). The bounded route had already put
5.2 mm there after two passes, so the cause is the routing itself, not the ECO.
The rebuilt tree runs 21 second-level nets side by side along the trunk line at
mid-height of the band, one run of 755 to 987 um to each tap, at double width
and spacing on met3, through the centre where met3 is full (above). The router
does not hold clock nets to met3 and met4 (the layer range of
``set_routing_layers -clock`` binds the global router only), and it takes met1
where the guides' met3 has no room. The fix is to give the runs room on met3:
spread them over the band's height instead of one line, and relieve met3 in the
centre by the placement change above.

The report's count of narrow met3 and met4 segments counted distinct widths,
not segments; it now lists each segment narrower than the rule beyond a pin
stub. On this database it finds one, on the ``core_clk`` port net (met4 at
0.3 um for 11.4 um, the net that is not given the rule).

Side sign-off
=============

``signoff run`` (1.6d, ``-j 8``) ran on a copy of the checkout holding r21's
final database before the antenna round; it is not a recorded run, and the
session ended before its timing, clock, electrical, routing and DRC checks
finished. Finished: design, size, structure, bench, equiv, coverage, rtl,
crossings and grid PASS; antenna OPEN with 445 nets (worst ``net11978`` on met3
at ratio 977, limit 400); lvs OPEN with no short but 76 opens, every one on a
trunk net (``clktap_0_0_clk`` in 2 pieces, ``clktap_0_1_clk`` in 3, and
``clktree_1_3_clk`` among them). r16 had 437 shorts and no open. The opens on
the double-width trunk nets are not yet traced.

Pictures: ``runs/r21_layout.png`` (routed, without fill), and
``runs/r21_clock_tree.png`` (clock nets and clock cells).
