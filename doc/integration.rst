=================
Integration notes
=================

The joint detector is one flat sky130hd block that sits between the channel
estimator to the north and the symbol decoder to the south. The die is
4,666.24 x 1,564.00 um with the core at (10.12, 19.04) um, and the outline has
been fixed since RTL freeze. The nine SRAM macros stand in two rows flush with the
north and south core edges, each half row starting at the west or east end, and
the logic fills the band between the rows and the middle of the core between the
half rows. Signals cannot cross a macro on met1 to met4, so the streams enter and
leave through the centre gaps of the two rows (1,253 um in the north row and
1,793 um in the south row), and everything else is on the west edge. The
east edge carries only the supply.

Pins
====

The floorplan fixes the region of each pin group, and the pin placer chooses the
positions inside it, which can change from run to run. The north and south pins
are not in bit order, so the position of each bit must be taken from the abstract
view of the run that is integrated. Positions are x from the west and y from the
south die edge.

=====  ===============================  =====  ========================  ========================
edge   pins                             layer  region, um                placed in r15, um
=====  ===============================  =====  ========================  ========================
north  ``core_clk``                     met4   x = 2,333.12 (centre)     x = 2,333.58
north  ``samp_*``, ``chest_*`` (44)     met2   x = 2,203.12 to 2,463.12  x = 2,283.67 to 2,382.57
south  ``sym_*`` (22)                   met2   x = 2,203.12 to 2,463.12  x = 2,308.97 to 2,357.27
west   ``s_axil_*``, ``cfg_clk_out``    met3   y = 435.58 to 1,136.58    y = 918.34 to 1,134.58
       (107)
west   ``core_rst_n``, ``cfg_rst_n``,   met3   y = 19.04 to 1,553.12     y = 771.46 to 793.90
       ``test_mode``, ``scan_en``,
       ``scan_out[7:0]`` (12)
west   ``scan_in[7:0]``                 met3   y = 19.04 to 1,553.12     y = 1,528.30 to 1,542.58
=====  ===============================  =====  ========================  ========================

The last column is the range of pin centres that ``scripts/pin_positions.tcl``
reports on r15's database. The north and south regions are the middle 300 um of the edge less 20 um at
each side, inside the centre gaps. The AXI
region is the height of the middle band, and its pins are kept together in name
order, from ``s_axil_araddr[0]`` at the south end to ``s_axil_wvalid`` at the north
end, with ``cfg_clk_out`` in the middle of the group (y = 1,026.46 um in r15). The
north and south pins are 0.14 um wide at a 2.30 um pitch, and the west pins are
0.30 um wide at a 2.04 um pitch.

Supply
======

VPWR and VGND enter on met5 straps, 8.0 um wide at a 40.0 um pitch for each net,
which run east to west over the whole core with the two nets alternating every
20 um. Their ends at the west and east die edges are the supply pins, 10.12 um
long. In r15 each net has 38 straps and 76 pin shapes, centred from y = 39.04 to
1,519.04 um (VGND) and from y = 59.04 to 1,539.04 um (VPWR). Below them are met4
straps (1.6 um at a 27.14 um pitch) over the standard cells, met1 rails and the
macros' met4 rings. The chip grid must join the strap ends on both edges.

The IR analysis is fed at these strap ends only. Its static drop limit is 3% on
each rail, and the drop of the chip grid up to the block edge adds to it, so the
block's share of the chip's static IR-drop budget is this 3%. The latest recorded
sign-off run, r16, measured 0.27% on each rail. Each active SRAM macro
draws 8 mW.

Clocks
======

Only ``core_clk`` enters the block, at 80 MHz (12.5 ns). The block returns
``cfg_clk_out`` for the AXI master, a gated copy of ``core_clk`` that is
synchronous to it, with a 25 ns period (40 MHz) and a 25% duty cycle. It rises
with a rising edge of ``core_clk``, falls 6.25 ns later with the next falling
edge, and stays low through the following rising edge. The constraints define it
on edges 1, 2 and 5 of ``core_clk``. The master must run on the rising edge of
``cfg_clk_out``, because the AXI port is timed against that pin and the falling
edge is not used by the interface.

In functional mode the ports have the budgets below, as delays outside the
block. Every minimum delay is 0 ns, so the outside must hold its outputs until the
reference edge, and the block's outputs do not change before it.

=========================  ===============================  ==========
ports                      reference edge                   budget, ns
=========================  ===============================  ==========
``samp_*``, ``chest_*``    ``core_clk`` at the registers    5.0
``sym_*``                  ``core_clk`` at the registers    6.25
``s_axil_*``               ``cfg_clk_out`` at its pin       12.5
``test_mode``, ``scan_*``  ``core_clk`` at the registers    5.0
=========================  ===============================  ==========

The ``core_clk`` budgets are referred to the mean clock arrival of the block's
registers, not to the pin, so the chip's tree must deliver ``core_clk`` to the
estimator's and the decoder's registers at the same time as to the block's own.
In r15 the block's clock sinks were clocked 3.33 to 4.20 ns after the pin at ss
(median 3.83 ns, global-route parasitics; ``runs/r15_routed_pass.rst``). The AXI budgets are referred to the
rising edge at the ``cfg_clk_out`` pin. A master's outputs therefore have 12.5 ns
from that edge, less the delay of its own clock network after the pin, and the
same delay adds to its hold requirement on the block's outputs.

Resets
======

Both resets are asynchronous and active low, and each is sampled by a two-flop
synchronizer on ``core_clk``. ``core_clk`` must therefore run for a reset to take
effect, and the chip needs no timing relation between a reset pin and either
clock.

* Hold each reset pin low for at least 4 ``core_clk`` cycles (50 ns).
* A reset pin may be released for any number of cycles between two assertions.
* At power-up both resets are asserted and ``cfg_clk_out`` is stopped. Release
  ``core_rst_n`` at least 18 ``core_clk`` cycles before ``cfg_rst_n``. The first
  ``cfg_clk_out`` pulse comes on the fourth ``core_clk`` edge after ``core_rst_n``
  rises, so a master with a synchronous reset that is held with ``cfg_rst_n`` sees
  eight clock pulses in reset.
* Either reset alone leaves ``cfg_clk_out`` running, and only both stop it.
* No ready and no valid output is high while the logic behind it is in reset.
* ``core_rst_n`` resets the streams without a slot marker. The sample source, the
  channel estimator and the symbol decoder must be reset with it, so that after
  release the first sample word is chip 0 of a slot, the first estimate word is
  tap 0 of code 0 of that slot, and the decoder expects the first soft symbol of
  a slot. A source that resumes in the middle of a slot leaves every later slot
  misaligned, and the block cannot detect it. A slot cut by ``core_rst_n`` is
  lost.
* ``cfg_rst_n`` alone returns the registers to their defaults and leaves a slot in
  progress to finish on its shadow.

Streams
=======

Chips may come at any rate up to one word a cycle. At the real chip rate one word
arrives about every 62.5 cycles. The estimates of a slot may come before, during
or after its chips. ``chest_ready`` stays low until the previous slot has finished,
so the estimator must be able to hold its words for up to one slot time. This
holds for one pass, and for two passes at W = 32 up to K = 13 with 4 lanes and
K = 14 with 5 lanes. Two passes at a larger K fall behind the slot rate, so
``samp_ready`` holds the chip source and the next slot's estimates wait longer
than one slot.
``sym_ready`` may stay low for any time, and the schedule stops until the output
drains.

Configuration
=============

A slot runs on the configuration that the registers held when its first chip word
was accepted. To change the configuration for a slot, finish the writes before
its first chip. The shift fields set the fixed-point scaling. RG should be
7 + SR - SY, and SR and SY are chosen for the channel power so that the
correlation and the matched filter use the 16-bit range without saturating.

Test
====

In functional operation ``test_mode`` and ``scan_en`` must be held low.

=================  ===  =====  ===============================================
port               dir  bits   use
=================  ===  =====  ===============================================
``test_mode``      in   1      high for the whole test, bypasses the reset
                               synchronizers
``scan_en``        in   1      high during shift, opens every clock gate and
                               deselects every SRAM
``scan_in``        in   8      chain inputs, ``scan_in[i]`` feeds chain i
``scan_out``       out  8      chain outputs, chain i ends at ``scan_out[i]``
=================  ===  =====  ===============================================

The eight muxed-D chains are balanced to within one flop. One chain passes from
the ``core_clk`` flops to the ``cfg_clk`` flops through a negative-level lockup
latch (``scan_lockup_0``). The four reset-synchronizer flops are on no chain.
Chains are stitched by placement, so their lengths and order change with every
run, and the tester must use those of the run that is taped out. In r15 they are
(``build/flow/reports/scan_chains.rpt`` of the stitch stage):

=========  ===========  ======================  =============  =============
chain      flops        ``core_clk`` flops      ``cfg_clk``    lockup latch
=========  ===========  ======================  =============  =============
0          2,005        1,778                   227            1
1 to 7     2,005 each   2,005 each              0              0
total      16,040       15,813                  227            1
=========  ===========  ======================  =============  =============

In shift ``core_clk`` has a 40 ns period, every clock gate is open, and
``cfg_clk_out`` is a copy of ``core_clk``. Every port then has a 10 ns budget, the
AXI ports against ``cfg_clk_out`` and the rest against ``core_clk``. Because
``test_mode`` bypasses the synchronizers, the reset pins act directly on the
clears in test and must stay high while the chains shift.

Typical-only SRAM view
======================

The kit's SRAM macros have a typical Liberty view only. The constraints scale
their delays and checks at every corner by the factors below, which include the
derates of the standard cells.

======  =========================================  =====================
corner  late delays and checks                     early delays
======  =========================================  =====================
ss      2.326 (1.900 x 1.113 x 1.10)               0.855 (0.95 x 0.90)
tt      1.155 (1.05 x 1.10)                        0.855
ff      1.155                                      0.556 (0.651 x 0.855)
======  =========================================  =====================

Here 1.900 and 0.651 are the largest slow-to-typical and the smallest
fast-to-typical delay ratio of four kit cells at the middle of their tables,
1.113 is the OCV and aging derate (1.05 x 1.06), and 1.10 and 0.90 are the margin
for a typical-only view. Every setup and hold figure of a path that starts or ends
at a macro pin rests on this scaling. So does the block's closure at 80 MHz at ss,
because the read data has only the half cycle (6.25 ns less 0.4 ns of
uncertainty) from the macro to its read register. The view also limits the
macros' address and mask transitions to 0.04 ns, which no kit cell can drive, and
those pins are held to the 0.75 ns data-net limit instead. The stream and AXI
budgets do not depend on the view, because those ports start or end at
registers.
