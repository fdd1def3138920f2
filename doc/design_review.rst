=============
Design review
=============

The plan was checked before design work by working concrete cases through it. A
second set of cases was raised later from the plan and the requirements. Every case below was shown with a worked example;
the table keeps the failing case, its severity, what was changed, and the test or
run that covers it. Bench runs are named by their plusargs (``+test=NAME``).

First review
============

====  =========================================================  ========  ==================================================  ============================================
case  failing case                                               severity  fix                                                 covered by
====  =========================================================  ========  ==================================================  ============================================
R1    The configuration reset held the clock divider and was     high      Both resets are synchronized on ``core_clk``. The   ``+test=cfg_reset`` (AXI write in the
      released by a synchronizer on ``cfg_clk``, so no                     toggle that enables the ``cfg_clk`` gate is held    first ``cfg_clk`` cycle after the reset,
      ``cfg_clk`` edge came after reset and the first write                only while both resets are asserted, so it never    width of every ``cfg_clk_out`` pulse)
      never completed; with the raw pin on the divider, a                  stops or cuts a pulse in a configuration reset.
      ``cfg_clk_out`` pulse could be cut short.
R2    One shadow of the configuration served the slot being      high      One shadow per sample bank, captured at the slot's  ``+test=mixed`` (writes to K, W, passes and
      received and the slot being processed; changing K during             first accepted chip word and used through the       shifts in every phase of a slot)
      the next slot's input misaligned every later slot.                   slot's output.
R3    The previous slot's tail was cancelled before that tail    high      The tail is applied in the slot's own matched       ``+test=core_reset``, ``+test=dropped``
      was regenerated, and after reset the tail bank held                  filter, after the previous slot has finished; a     (first slot after each reset and after a
      random data.                                                         tail-valid flag, cleared by ``core_rst_n`` and by   dropped slot, against the model)
                                                                           a dropped slot, skips it.
R4    An asynchronously asserted reset of one domain changed     medium    Both reset pins pass through synchronizers on       ``+test=both_reset``, ``+test=core_reset``,
      flops between clock edges: a shadow capture could mix                ``core_clk``; assertion and release are timed and   ``+test=cfg_reset``
      old and default bits, and ``sym_valid`` could fall                   valid outputs drop on an edge.
      between edges.
R5    Scan chains crossed between the ``core_clk`` and           medium    ``cfg_clk`` is a gated copy at the same tree level  Scan-mode hold at both corners in sign-off;
      ``cfg_clk`` trees, whose arrivals differ; shift hold                 and opens in shift; a lockup latch stands where a   scan shift simulation (``make scan-check``)
      failed by about 0.4 ns at ss.                                        chain changes tree.
R6    Every ``cfg_clk`` sink came 1.2 to 1.7 ns after the core   medium    ``cfg_clk`` comes from a clock gate enabled by a    Skew and insertion report over every sink
      sinks, through the divider flop, breaking the 0.7 ns skew            toggle register, not from a divider flop.           at the first clock tree (run r04)
      limit and the 4.0 ns insertion limit.
R7    The Cholesky banks hold block rows 0 to 2 only, yet the    medium    Rows 0 to 2 are factored in place and row 2 is      Reference model: error of the row-2 reuse
      cycle table costed rows 0 to 4; substitution was costed              reused; the cycle table was recosted.               against an exact factor, and its cycle
      at 34,000 MACs where the band gives about 52,000.                                                                        schedule
R8    The fallback overlapped the next slot's builder with this  medium    The schedule is serial; the next slot's estimates   ``+test=schedule``, ``+test=workload``
      slot's substitution, but the code-channel and Cholesky               phase starts after this slot's last regeneration.   (``FIGURE slot_cycles``)
      banks still hold this slot's data.
R9    Symmetric factor products take both operands from one      high      Each lane holds its operand vector in its own       Reference model schedule; ``+test=workload``
      single-port bank; at one word a cycle the slot took                  operand file and the streamed word is broadcast;    (``FIGURE slot_cycles`` within 40,000)
      about 57,800 cycles.                                                 both fields share each factor word.
R10   Sign-off holds clock-pin slew to 150 ps at the typical     medium    Nets that drive clock pins are built to about       Sign-off clock check at the typical corner
      corner, which is about 0.23 ns at ss; a leaf built to the            0.23 ns at ss, with about 15 flops a leaf gate.     (run r04)
      0.40 ns limit gave 0.27 ns at typical.
====  =========================================================  ========  ==================================================  ============================================

Second review
=============

====  =========================================================  ========  ===================================================  ==========================================
case  failing case                                               severity  fix                                                  covered by
====  =========================================================  ========  ===================================================  ==========================================
S1    Two interleaved fields of 22 block rows need 704 words     high      Each field is split into two detection blocks of     Reference model and every bench run
      in the 512-word vector bank, and the detection block                 11 rows with a 31-chip overlap; windows, passes and  (``+test=two_pass`` for the pass-2 heads)
      length was not defined.                                              the cycle table follow from that length.
S2    A 10% margin on the typical-only SRAM view does not cover  high      At the slow corner the SRAM delays and checks are    Grade-settings script and placed timing
      the slow corner: a read at 4.0 ns typical needs about                scaled by the kit's measured slow-to-typical ratio,  of the half-cycle read path
      6.7 ns at ss with derates, which the half-cycle read path            then by OCV and aging.
      would not meet although every report was clean.
S3    ``cfg_clk_out`` stopped during the whole configuration     medium    The toggle is held only while both resets are        ``+test=cfg_reset``, ``+test=both_reset``
      reset, so a master with a synchronous reset started in a             asserted; a configuration reset alone keeps the      (pulses counted in reset)
      random state.                                                        clock running, and at power-up ``core_rst_n`` is
                                                                           released at least 16 cycles first.
S4    With the clock gates' test enable on ``test_mode``, the    medium    The gates' test enable is ``scan_en``, so they       Scan capture simulation (not built yet)
      gates stay open in capture, so a stuck functional enable             follow their functional enables in capture;
      cannot be detected.                                                  ``test_mode`` keeps the reset bypass.
S5    After ``core_rst_n`` alone, an unframed stream that        medium    The streams restart at a slot boundary after         ``+test=core_reset``; a source that
      resumes mid-slot stays misaligned for good.                          ``core_rst_n``, which the integration notes          resumes mid-slot is outside the rule and
                                                                           require of the source, the estimator and the         cannot be detected (open)
                                                                           decoder.
S6    Reusing block row 2 as the steady state is poor for a      medium    No fix in the design yet. The model reports the      Reference model accuracy report (open)
      strong late echo (two equal taps 16 chips apart): the                soft-symbol error against an exact factor for every
      solution decays along the block.                                     test channel, including this one.
====  =========================================================  ========  ===================================================  ==========================================

Changes since the review
========================

Two changes to the plan came from the cases above and from the reference model's
schedule, and are reviewed in the third review below: the detection blocks of 11
rows (case S1), and lane operand files of 48 words instead of 16, which hold a
whole 47-word response or factor row so that the matched filter, the band
correlation and the Cholesky reuse each streamed word in every lane. The second
change more than tripled the cell count (run r01).

Third review
============

The third review took the 11-row detection blocks, the 48-word operand files and
the clock structure of *Clocks, resets and test* and *Clock tree*. Clock figures
come from the kit's Liberty tables (ss at 1.60 V and 100 C with the 1.05 x 1.06
late derate, tt for clock-pin slew), the kit's SRAM abstract and the platform's
met3 and met4 RC at double width. Accuracy figures are the bit-exact model's
soft-symbol error against the transmitted symbols.

====  =========================================================  ========  ==================================================  ==========================================
case  failing case                                               severity  fix                                                 covered by
====  =========================================================  ========  ==================================================  ==========================================
T1    Insertion at ss along the planned tree: root clkbuf_16 on  high      The specification should carry the stage budget of  ``make clock-report`` and the sign-off clock checks at ss
      the 780 um met4 drop 0.42 ns, centre clkbuf_16 on a                  the tree (eight cell levels, about 3.85 ns at ss)   (insertion and slew over every sink); open until a routed
      1,160 um met3 arm 0.64 ns, quarter 0.59, eighth 0.43,                and hold each long arm under 0.40 ns without an     tree reports it
      region tap 0.42, two local levels 0.42 and 0.40, and                 added level, for example by driving each 1,160 um
      sdlclkp_4 into 45 fF 0.54 ns give 3.85 ns. The centre arm            arm from two clkbuf_16 in parallel. Every further
      slews 0.41 ns, over the 0.40 ns limit, and a repeater in             level costs about 0.4 ns.
      it brings the total to 4.19 ns, over the 4.0 ns limit
      before any spread between sinks.
T2    The leaf gate is sdlclkp_2 in the unit table, cloned at    medium    Leaf gates are sdlclkp_4, and a gate is cloned by   Sign-off clock-pin slew at the typical corner (the R10
      16 registers or 120 um. Sixteen flops (29 fF at tt) and              load: at most 45 fF including the wire (about 15    check)
      150 um of met3 (32 fF) make 61 fF, which sdlclkp_2 drives            flops). At 45 fF sdlclkp_4 gives 0.145 ns at tt
      at 0.32 ns and sdlclkp_4 at 0.19 ns at tt, both over the             and 0.24 ns at ss.
      150 ps clock-pin limit.
T3    The macro ``clk0`` pin is on the macro's west side         medium    Each macro clock pin gets its own ungated leaf at   open: sign-off clock-pin slew at tt on the nine macro
      (x = 0, 41.5 um in from the band edge), away from the                the gate level, placed at the macro's west side     ``clk0`` nets, and their arrival against the request
      port-0 pins (addr0[0] at 80 um, dout0 from 141 to                    and built with the tree, so that it is balanced     registers
      530 um). Hung after the tree on a 45 fF request leaf, it             rather than hung afterwards.
      adds 6.9 fF of pin and at least 120 um of route (about
      25 fF): 77 fF gives 0.23 ns at tt and 0.37 ns at ss, and
      the macro clocks after every flop of that leaf.
T4    ``cfg_clk`` is said to be high for one ``core_clk`` cycle  low       The specification should state a 25% duty cycle,    ``+test=cfg_reset`` (width of every ``cfg_clk_out`` pulse,
      in two, but an AND-type gate passes only the high phase:             define ``cfg_clk`` and ``cfg_clk_out`` in the SDC   which must be 6.25 ns); open: a check of the generated-clock
      with the enable latched at 0 ns, ``cfg_clk`` rises at 0,             with edges 1, 2 and 5 of ``core_clk``, and give     waveforms in the SDC
      falls at 6.25 ns and stays low through the edge at                   the AXI master that waveform in the integration
      12.5 ns. A generated clock divided by 2 puts the falling             notes. Rising-edge paths are unchanged.
      edge 6.25 ns late for pulse-width and falling-edge
      checks.
T5    Field 1, block 1 reads zero past field chip 351, but the   medium    The builder also forms the midamble's own signal    The per-row report of ``python3 model/accuracy.py --rows``
      last two rows spill into the midamble. Workload case (4              in field-1 chips 352 to 350 + W (W - 1 words, the   puts row 10 of this block in the workload case at -6.8 dB with
      slots, K = 16, W = 32): row 10 of this block is at                   same adder work as H2) into a free tail-bank        one or two passes, and rows 0 to 9 at -11.1 to -13.5 dB with
      -6.8 dB against -11.4 to -13.5 dB for rows 0 to 9, with              region, and the window keeps those chips with it    one pass and -11.4 to -13.5 dB with two. Against the exact
      one or two passes. Keeping those chips with the midamble             removed. The accuracy check compares with the       solution of the same window row 10 is at -28.1 dB. The
      removed gives -13.7 dB in floating point. The accuracy               exact solution of the same windows, so it cannot    two_pass and mixed cases put it at -3.7 and -3.9 dB.
      check cannot see it.                                                 see window faults and needs a per-row figure.       ``model/test_review.py`` holds the workload figures to 0.2 dB.
T6    With one pass the end overlap of each block 0 keeps the    low       Known limitations should give the one-pass figure.  The same report puts row 10 of F1 and F2 block 0 in the
      head of block 1. Workload case: row 10 of F1 and F2 block            Where it matters, block 0 can be solved over 13     workload case at -7.5 and -4.7 dB with one pass and at -12.2
      0 are at -7.5 and -4.7 dB against about -12 dB for the               rows in one-pass mode and rows 11 and 12            and -9.5 dB with two, while rows 0 to 9 stay between -11.2 and
      other rows, and two passes bring them to -12.2 and                   discarded. That takes 2 x 13 x 16 = 416 vector      -13.3 dB. The two_pass case gives -6.2 and -3.7 dB with one
      -9.5 dB. The one-pass budget case carries this error, and            words, and the model's schedule goes from 35,994    pass and -9.4 and -6.2 dB with two. ``model/test_review.py``
      nothing states it.                                                   to about 38,060 cycles at 4 lanes.                  holds the workload figures to 0.2 dB.
T7    The vector bank holds exactly one pair (words 0 to 351),   medium    The next pair's matched filter, and the next        ``+test=pair_stall``: ``sym_ready`` low for 2,000
      and the pair's symbols are sent during its regeneration.             slot's, must wait until the symbol output has read  cycles at pair 0 of slot 0, pair 1 of slot 1 and
      With ``sym_ready`` low for 1,000 cycles from the first               every d word of the pair. The slot schedule should  pair 0 of pass 2 of a two-pass slot. It passes, and
      symbol of pair 0, the 982-cycle regeneration ends and                say so.                                             fails (as does ``backpressure``) when the
      nothing in the schedule stops pair 1's matched filter                                                                    sequencer's wait for the symbol output is removed.
      from writing y over d words not yet sent.                                                                                The slot schedule now states the wait.
T8    Word 47 of the operand file is said to be normally zero,   low       Either every load of a response writes word 47 to   ``+test=workload``: every regeneration load writes
      but at K = 16 Cholesky row 47 and the three z rows of                zero, or no phase reads past the words it loaded;   word 47 from the zero word, and a load that skips it
      substitution (3 x 16) fill all 48 words. After pair 0,               the specification should state which.               fails at the first symbol of pair 1; ``two_pass``
      lanes 0 and 2 hold a d word of F1 block 0 in word 47, and                                                                and ``mixed`` fail too. ``model/test_review.py``
      the regeneration load writes only words 0 to 46.
====  =========================================================  ========  ==================================================  ==========================================

The clock tree built in run r08 takes up T1 to T3. It has seven cell levels
(root, three H-tree levels, tap buffers, gate-feeding buffers and the gate), the
first level's buffers stand an eighth of their arm out from the centre to keep
both the drop and the 1,161 um arms under 0.40 ns, the leaf gates are sdlclkp_4
cloned by placed cluster, and every SRAM clock pin has its own stand-in at the
gate level. The specification now states the 25% duty cycle of T4, which the SDC
already had. T7 and T8 hold in the RTL: the sequencer waits for the symbol
output before the next pair, and every response load writes word 47, so the
specification now states both and the runs in the table check them. T5 and T6
are faults of the window arithmetic, measured row by row and held by
``model/test_review.py``. Their fixes are not made, and both stay open.

The r08 tree no longer stands. From run r20 on, the tree has six cell levels to
every sink (root, two H-tree levels, tap buffers, gate-feeding buffers and the
gate or stand-in), and the stage budget in the specification's
*Clock tree* section is taken from that run. The SRAM stand-ins of T3 stand
just outside the macro edge that faces the band. Whether T1 to T3 hold on
extracted parasitics is judged by the sign-off clock checks of a routed run;
until one has run, the clock rows of the pending list stay open.

These cases were worked and showed no fault:

* The vector bank holds a pair of 11-row blocks in 352 words, F1 at 16 r + a and
  F2 at 176 + 16 r + a, with no overlap at K = 16.
* Row 10 of a window reads chips 160 to 206, the last of the 207 chips at W = 32.
* The tail of block 0 (rows 9 and 10 at offsets t + 32 and t + 16) and the head of
  block 1 (rows 0 and 1) cover the whole W - 1 chip overlap, and no other row
  reaches it.
* The spill of F2 block 1 past the guard is at most 15 chips (W = 32), which fits
  the 16-word region T, and T0, T1, H2, M1 and M2 fit 128 tail-bank words apart.
* The Cholesky banks hold 408, 512 and 256 words for the 1,176 entries of the
  48-row band.
* The operand file needs 47 words for a response, 3K words for a Cholesky row or
  three substitution rows, so 48 words hold every phase for K from 1 to 16 and
  W from 1 to 32 (``model/test_review.py``).
* The pair-0 regeneration and the matched filter MAC counts (1,472 and 16,544)
  match the 11-row definitions.
* A stand-in clkbuf_4 into 45 fF is 0.47 ns at ss against 0.54 ns for
  sdlclkp_4, well inside the skew limit.
* Paths from ``cfg_clk`` to ``core_clk`` get one ``core_clk`` cycle, because the
  rising edges coincide and both clocks end at the same gate level. The toggle
  enable reaches the clones at the gate level, about 0.5 ns before the flops.
* In scan shift every gate is open, so ``cfg_clk`` is a full copy of
  ``core_clk``, and a hop between the two trees sees the same leaf skew as a hop
  between two ``core_clk`` leaves. Scan-mode hold in sign-off covers both
  directions.
* The SRAM half-cycle read path has 6.25 - 0.4 - 0.7 = 5.15 ns with full leaf
  skew, against about 1 ns for the kit's 0.38 to 0.53 ns typical read once
  scaled and derated.
* ``cfg_clk_out`` leaves its gate about 0.1 ns before the internal ``cfg_clk``
  sinks, which the 12.5 ns AXI budgets absorb.
* ``sym_*`` outputs have 6.25 - 4.0 - 0.4 = 1.85 ns at ss after insertion, against
  about 0.82 ns of clock-to-output and 0.47 ns for one buffer through the south
  gap.
