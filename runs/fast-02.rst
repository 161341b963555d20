fast-02: SRAM clock taps and a 12 ps hold margin
=================================================

fast-01 met 813.8 ps at +14.7 ps. Its tree had one branch out of step: the crossbar gate's
1,512 registers (the SRAM wrappers, the AGU and the crossbar) arrived 45 ps after the rest,
because the tree stage hung all eight bank SRAM clock buffers on that gate's output net, each
placed beside its macro, so the net carried eight wires across the die. Its hold repair in the
ECO stage aimed at 20 ps, where the flow's FF hold read within 1 ps of sign-off's, and it left
8,129 hold buffers, two thirds of them on scan inputs.

Fixes, judged after the tree stage and then on the routed layout (commit f7a1d2a):

- Each SRAM clock leaves its branch through a BUFx12f tap placed by the branch's driver, which
  drives the wire across the die to the SRAM's own BUFx8 beside the macro. The branch now
  carries one input pin for each SRAM.
- The ECO stage repairs hold to a 12 ps margin.

Other placements were tried on the way and dropped, all at the ECO stage's old 20 ps margin:

.. list-table::
   :header-rows: 1

   * - SRAM clock buffer
     - Judged at
     - Skew
     - SRAM clock pins
     - Hold buffers
   * - BUFx8 beside the macro (fast-01)
     - tree stage
     - 79.5 ps
     - 324 to 423 ps
     - 3,002
   * - one BUFx8 by the branch's driver
     - tree stage
     - 24.1 ps
     - 336 to 450 ps
     - 3,498
   * - one BUFx8 halfway
     - tree stage
     - 40.0 ps
     - 335 to 395 ps
     - 3,079
   * - BUFx4 tap and BUFx8
     - routed
     - 26.5 ps
     - 327 to 379 ps
     - 8,538
   * - BUFx12f tap and BUFx8
     - routed
     - 40.8 ps
     - 302 to 350 ps
     - 8,308

Asking the tree builder to balance levels across the gates was tried first: the layout tool
reported that the option changes nothing, since it always balances gated branches against the
rest, and the tree came out identical to fast-01's.

A late SRAM clock costs hold buffers at the SRAM inputs, which need 50 ps of hold, so the
BUFx12f tap was kept; its routed setup was +30.2 ps by the flow against +13.7 for fast-01.
The skews in this table are the flow's over all registers, without CRPR.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - fast-01
     - fast-02
   * - Setup at SS, func (sign-off)
     - +14.7 ps
     - +34.6 ps (4.3% of the period)
   * - Setup at SS, shift (sign-off)
     - +47.9 ps
     - +44.4 ps
   * - Hold at FF (sign-off)
     - +20.1 ps
     - +12.0 ps
   * - Clock latency at SS, skew (sign-off)
     - 277 ps, 61.3 ps
     - 274 ps, 35.8 ps
   * - Crossbar gate's registers, mean late arrival
     - 340.5 ps
     - 320.3 ps
   * - SRAM clock pins, late arrival
     - 282 to 346 ps
     - 302 to 350 ps
   * - Hold buffers
     - 8,129
     - 5,150
   * - Routed cells, SLVT
     - 74,700, 6.8%
     - 71,708, 7.6%
   * - Floorplan utilization
     - 52.84%
     - 52.84%
   * - Sustained / idle standard-cell power
     - 23.45 / 2.23 mW (9.5%)
     - 23.53 / 2.24 mW (9.5%)

Worst setup slack by class from the flow's extraction (fast-01 in brackets): operand to
multiplier +30.1 ps (+20.8), other +33.1 (+21.2), crossbar to network +35.8 (+36.8),
multiplier internal +35.9 (+26.9), network internal +37.5 (+33.0), FIR control to
accumulator +50.9 (+30.8), ports +79.8 (+13.7). The worst path is now a twiddle operand into
lane 0's first multiplier stage. No hold buffer sits on a path under +50 ps of setup; the one
on ``s_axis_tvalid``, which held fast-01's worst path, is gone.

The sign-off figures come from ``--only slack,electrical,clocks`` on this layout, all passed;
the whole sign-off, signoff-14, gave the same figures, and the power is from its two power
runs (fast-01's from the project's power check on the working build).
