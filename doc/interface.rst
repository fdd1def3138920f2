=======================================
Silvereye-JD joint detector: interface
=======================================

The joint detector has three streams on ``core_clk``, an AXI4-Lite slave on
``cfg_clk``, the forwarded clock for the AXI master, two resets and the scan
ports. This page gives what is seen at each of them. The algorithm and the slot
format are in *Silvereye-JD joint detector: specification*.

Ports
=====

=================  ===  =====  ==========  ====  ==============================================
port               dir  bits   clock       edge  meaning
=================  ===  =====  ==========  ====  ==============================================
core_clk           in   1      -           N     80 MHz main clock (middle of the north edge)
core_rst_n         in   1      async       W     datapath reset, active low
cfg_rst_n          in   1      async       W     configuration reset, active low
samp_valid         in   1      core_clk    N     chip word valid
samp_ready         out  1      core_clk    N     chip word accepted when both are high
samp_data          in   16     core_clk    N     I in 15:8, Q in 7:0, two's complement
chest_valid        in   1      core_clk    N     estimate word valid
chest_ready        out  1      core_clk    N     estimate word accepted when both are high
chest_data         in   24     core_clk    N     I in 23:12, Q in 11:0, four fractional bits
sym_valid          out  1      core_clk    S     soft symbol valid
sym_ready          in   1      core_clk    S     soft symbol taken when both are high
sym_data           out  16     core_clk    S     I in 15:8, Q in 7:0, three fractional bits
sym_code           out  4      core_clk    S     code index of the soft symbol
s_axil_*           -    -      cfg_clk     W     AXI4-Lite slave, 12-bit address, 32-bit data
cfg_clk_out        out  1      -           W     the clock of the AXI master
test_mode          in   1      static      W     test mode
scan_en            in   1      core_clk    W     scan shift enable
scan_in            in   8      core_clk    W     scan chain inputs
scan_out           out  8      core_clk    W     scan chain outputs
=================  ===  =====  ==========  ====  ==============================================

The AXI4-Lite ports are ``s_axil_awaddr[11:0]``, ``awvalid``, ``awready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``,
``bvalid``, ``bready``, ``araddr[11:0]``, ``arvalid``, ``arready``,
``rdata[31:0]``, ``rresp[1:0]``, ``rvalid`` and ``rready``. There are no
protection signals.

Streams
=======

A transfer happens on a rising edge of ``core_clk`` where valid and ready are both
high. A source must hold its data while valid is high and ready is low, and must
not drop valid before the transfer. The block may raise or drop ready in any
cycle, and never makes ready depend on valid combinationally.

Chip samples
------------

Each slot is 864 words, in slot-chip order. The block takes words at any rate up
to one a cycle. ``samp_ready`` is low while the next slot's sample bank still
holds a slot being processed, and while ``core_rst_n`` is in effect.

Channel estimates
-----------------

Each slot is K x W words, code 0 taps 0 to W - 1 first, with K and W from that
slot's configuration shadow. ``chest_ready`` is high only while the estimates
phase of the slot is running, and that phase starts once the slot's first chip
word has been accepted and the previous slot has finished. Estimates therefore
may be sent before, during or after the slot's chips, but always slot by slot.

Soft symbols
------------

Each slot gives 44 K words in the order of the specification (F1 block 0, F2
block 0, F1 block 1, F2 block 1; in each block rows 0 to 10 and in each row codes
0 to K - 1). The block can hold its output for any length of ``sym_ready`` low,
in which case the schedule stops until the queue drains. A dropped slot gives no
words.

Configuration interface
=======================

The AXI4-Lite slave runs on ``cfg_clk``, and the master runs on ``cfg_clk_out``.
It accepts one write and one read at a time.

* A write is accepted when ``awvalid`` and ``wvalid`` are both high; ``awready``
  and ``wready`` rise together for one cycle. The register changes at that
  ``cfg_clk`` edge, and ``bvalid`` rises in the next cycle and stays until
  ``bready``. A new write is not accepted while ``bvalid`` is high.
* A read is accepted when ``arvalid`` is high; ``rvalid`` rises in the next cycle
  with the data and stays until ``rready``. A new read is not accepted while
  ``rvalid`` is high.
* A write and a read accepted on the same edge proceed together. If they name the
  same register the read returns the value from before the write.
* ``wstrb`` selects the bytes written. Fields in unselected bytes keep their
  values.
* A write to an address that is not in the map, or to a read-only register,
  changes nothing and gets SLVERR (``2'b10``). A write that would put an illegal
  value into a field leaves that field unchanged, writes the other selected
  fields, and gets SLVERR. A read of an address that is not in the map returns
  zero with SLVERR. Everything else gets OKAY.
* While ``cfg_rst_n`` is in effect ``awready``, ``wready`` and ``arready`` are
  low, and ``bvalid`` and ``rvalid`` are low.

Registers
=========

Addresses are byte addresses; bits 1:0 of an address are ignored.

=======  ==========  ====  ====================================================
address  name        type  fields (reset value)
=======  ==========  ====  ====================================================
0x000    ID          RO    31:0 0x4A440100
0x004    CTRL        RW    0 ENABLE (1), 1 TWO_PASS (0)
0x008    SIZE        RW    4:0 K (16), legal 1 to 16; 13:8 W (32), legal 1 to 32
0x00C    SHIFT       RW    4:0 SR (13); 12:8 SY (13); 20:16 RG (7)
0x010    NOISE       RW    15:0 NOISE (64)
0x014    SCRAMBLE    RW    15:0 SCRAMBLE (0)
0x018    MIDAMBLE0   RW    31:0 midamble bits 31:0 (0)
0x01C    MIDAMBLE1   RW    31:0 midamble bits 63:32 (0)
0x020    MIDAMBLE2   RW    31:0 midamble bits 95:64 (0)
0x024    MIDAMBLE3   RW    31:0 midamble bits 127:96 (0)
0x028    STATUS      W1C   0 BUSY (RO); 1 TAIL_VALID (RO); 2 PIVOT_CLAMP, sticky,
                           cleared by writing 1
0x02C    SLOTS       RO    15:0 slots completed; 31:16 slots dropped (both wrap)
=======  ==========  ====  ====================================================

Unused bits read as zero. BUSY is 1 from the start of a slot's estimates
phase until the slot is done. A write to STATUS is OKAY and changes only
PIVOT_CLAMP. If PIVOT_CLAMP is cleared and set on the same edge, it stays set.
The counters in SLOTS and the bits of STATUS are cleared by ``core_rst_n``, not by
``cfg_rst_n``.

Requests that meet
==================

Edges are counted on ``core_clk`` from the reset pin's change, since both reset
pins pass a two-flop synchronizer.

================================================  ================================================
case                                              outcome
================================================  ================================================
write and read of one register on one edge        the read returns the old value
write of a register on a shadow's capture edge    the slot takes the old value
``cfg_rst_n`` while a slot is in progress         the slot finishes on its shadow
``cfg_rst_n`` and the capture of a slot's shadow  a slot whose first chip word is accepted up to
                                                  the second edge after the pin falls takes the
                                                  registers from before the reset, a later one
                                                  the defaults, never a mixture
PIVOT_CLAMP set and cleared on one edge           it stays set
``core_rst_n`` during a transfer on a stream      transfers on the first two edges after the pin
                                                  falls still happen, ready and valid are low
                                                  from the second edge, and ready rises on the
                                                  third edge after the pin rises
``core_rst_n`` and a read of STATUS or SLOTS      the read returns the value from before the
                                                  reset if its data is taken up to the second
                                                  edge after the pin falls, and zero after that,
                                                  never a mixture
================================================  ================================================
