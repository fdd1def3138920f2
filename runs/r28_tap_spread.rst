=====================================================================
r28: tap buffers spread along their rows (trial for the next layout)
=====================================================================

Why
===

In r27 the router of each ECO pass ended with its last violations beside the
columns of tap buffers of the two central taps (``runs/r27_saturation_resets.rst``):

- In CTS, ``spread_runs`` leaves every tap buffer of a tap at the tap's x, so
  legalisation stacks them. Taps 3 and 4 had 26 and 27 ``clkbuf_16`` within
  about 20 x 50 um. Their double-width outputs left that column side by side.
- Lane cells stood between those buffers.
- 250 of the 263 violations of the first ECO pass lay within about 150 um of
  those two columns, and 62 of the 70 of the second within 20 um of them.
- The cell area there was 0.40 to 0.51 of the sites, against a median of
  0.37 over the core (50 um bins, r27's global-route database), so the
  region is not unusually full. It is the column that crowds it.

The change
==========

It was tried at ``3836b96`` and committed to the flow at ``91aa6df``.

- ``flow/cts.tcl``, ``flow/clock_tree.tcl``: ``spread_taps``. The tap buffers
  of each tap that share a row move apart, 12 um from each other and centred
  on the tap. They are ordered by the mean x of their loads.
- ``flow/place.tcl``: partial blockages at 50% density, 120 x 300 um, at each
  of the eight tap points on the trunk line. They take effect during global
  placement only.

The run
=======

``make eco ROUTE_THREADS=8 ROUTE_ITERATIONS=1 ECO_ITERATIONS=24`` in a
worktree at ``3836b96`` with the change applied (the diff of ``91aa6df``'s
flow files), from r27's synthesis, floorplan,
scan and power-grid databases (same RTL, ``334af88``). It ran beside r27's
second and third ECO passes, which shared the machine.

=====================================================  ==========================  ==========================
figure                                                 r28                         r27
=====================================================  ==========================  ==========================
placement repair, ss (placement RC, ideal clocks)      -0.697 ns                   -0.465 ns
tap buffers (taps 0 to 7)                              8, 8, 17, 28, 28, 11, 4, 3  6, 7, 17, 26, 27, 11, 4, 3
clock arrivals at the tree stage, every sink, ss       3.397 to 3.864 ns, skew     3.219 to 3.874 ns, skew
                                                       0.467 ns                    0.655 ns
setup / hold after hold repair, ss                     +0.053 / +0.054 ns          +0.054 / +0.064 ns
global route: overflow, setup / hold at ss             0, +0.140 / +0.039 ns       0, +0.142 / +0.061 ns
first route (passes 0 and 1): violations, seconds      78,163, 2,779 (8 threads)   81,135, 1,888 (13 threads)
ECO pass 1: router passes, violations when it ended    25 (bound 24), 6            17 (bound 16), 263
ECO pass 1: stage seconds                              4,150 (8 threads)           9,269 (12 threads)
=====================================================  ==========================  ==========================

The router's violations after each pass of r28's first ECO pass:

  120,771, 78,392, 75,438, 18,811, 4,353, 1,764, 954, 430, 201, 99, 23, 21,
  19, 19, 6, 6, 6, 14, 8, 8, 8, 6, 6, 6, 6

After 17 passes r28 had 6 and r27's copy 263. All six that r28 left touch a
trunk net (three on ``clkroot_clk``), and the next ECO pass frees those nets.

The pass's reroute cost setup time:

- Before rerouting: +0.246 ns on its own repair.
- After: -1.113 ns at ss on its own extraction, and 26 pins left over the
  slew or capacitance limit.
- The second and third ECO passes repair on that extraction, as they did in
  r27 (-0.325 ns to +0.058 ns before routing). They were not run here.

Conclusion
==========

The change removes the stall that held r27's router near its tap columns. From
``91aa6df`` it is part of the flow, and r28's databases go on as the next
layout: the worktree was moved to that commit, whose flow files are those of
the trial, and its second ECO pass was started from the first pass's
database.

Second ECO pass
===============

The first attempt (8 threads, ``ECO_ITERATIONS=24``):

- Its repair gave +0.083 ns / +0.035 ns at ss before rerouting (5 cells for
  hold at ff, 118 added or resized). It removed the wires of 2,657 nets and
  freed 4 trunk nets (``clkroot_clk`` among them).
- Its held routing stopped at once at a pin without an access point
  (``u_sequencer/state[3]/RESET_B``, DRT-1231).
- ``flow/route_retry.tcl`` then routed on in the same session with the trunk
  not held: 24,412 violations after the first pass, then 9,370, 8,399, 6,167,
  5,429, 5,071, 4,976, 4,960, 4,950, 4,950, 4,922 and 4,922.
- It was stopped there, and its database was not written.

From ``861c5bd`` the ECO passes route held in rounds, one process a round
(``held_route_round`` in ``flow/route_retry.tcl``, ``flow/route_resume.tcl``).
A round that stops at such a pin ends with status 3. The next round frees the
trunk nets within 20 um of that pin's cell and routes again held.

The pass was started again with that flow, on 12 threads (``make eco2
ROUTE_THREADS=12 ROUTE_ITERATIONS=1 ECO_ITERATIONS=24``, the earlier stages
kept with ``-o``):

- Its repair was the same as the first attempt's.
- Round 1 stopped at the same pin and ended with status 3.
- Round 2 found no trunk net within 20 um of that cell. It removed the wire
  of the pin's own net (``core_reset_leaf_2_3_net``), got past pin access
  and routed with the whole trunk held: 19,597 violations after its first
  pass.
- After 13 router passes it ended with **0 violations** and 0 open nets:
  19,597, 4,226, 3,483, 952, 324, 231, 144, 76, 56, 56, 29, 29, 0.
- Stage time: 2,533 s over both rounds.
- On its own extraction at ss: setup -0.766 ns (TNS -3.598 ns), hold
  +0.056 ns. Its repair had left +0.083 ns before rerouting.
- 132 pins over the slew or capacitance limit, and 384 nets over the
  antenna rule (the flow's own check).
- Whether the held trunk or the kept wire of the pin's net stopped round 1
  is not known. In r27's clearing stage round 2 did both (three trunk nets
  freed) and also got past its pin.

Third ECO pass
==============

At ``7d6bc3d`` (flow files as at ``861c5bd``), 12 threads (``make eco3
ROUTE_THREADS=12 ECO_ITERATIONS=24``, the earlier stages kept with ``-o``),
on the second pass's database and extraction:

- Hold at ff: 3 cells. One leaf gate split
  (``u_lanes/g_lane[3].u_lane/g_word[15].u_word_gate/u_icg_clone5``, 0.260 ns
  of clock-pin slew at ss).
- Upsizing took 43 pins over the slew or capacitance limit to 38 (2 drivers);
  6 drivers at their strongest size were buffered, leaving 2.
- 46 cells added or resized; the wires of 1,092 nets around 662 cells
  removed; the trunk held (133 nets). No round stopped at a pin.
- Before rerouting: setup **+0.062 ns**, hold +0.056 ns at ss.
- Router passes: 9,485, 1,882, 1,553, 603, 274, 143, 60, 27, 27, 3, 2, 2, 2,
  2, 2, 4, 2, 2, 2, 2, 2, 2 (bound 24). The last 2 lie against the held
  trunk nets ``clktap_2_16_clk`` and ``clktree_1_9_clk``, which the antenna
  stage frees. 0 open nets. Stage time 1,480 s.
- On its own extraction at ss: setup **-0.627 ns** (TNS -2.024 ns), hold
  +0.119 ns; 77 pins over the slew or capacitance limit (pass 2: 132).

The reroute again cost the repair's margin. The worst path (``u_lanes/m_two2[1]``
to ``u_lanes/b3[2][24]``) runs through ``u_lanes/_35861_``, a ``buf_6`` with 13
loads spread over 507 x 54 um. Its net lost its wire because one of its loads
stood within 3 um of a changed cell, and came back with 0.459 pF of wire, against
0.156 pF on the second pass's extraction: 1.56 ns of slew and 1.15 ns of delay
on that stage alone. The pins over the slew limit are mostly on that net and
on lane 2's nets beside it. The pass removes the wires of every net of a cell
within 3 um of a change, since a neighbour's old pin access is otherwise
rejected (DRT-1231); on long nets with many loads that rule costs more than it
saves. It is not changed in this layout.

The clearing stage found no marker without a trunk net and wrote the third
pass's database unchanged.
