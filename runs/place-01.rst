place-01 to place-05: placed timing
===================================

The goal before RTL freeze is placed setup slack at SS, with scan flops, clock
gates, 5% derates and the uncertainties, no worse than -45 ps.

place-01 (commit 0e9bcda) missed by 76.5 ps. The failing endpoints were the
lanes' first multiplier stage::

    -76.53 u_engine.u_network.operand[19] -> gen_lane[0].u_lane.im_im_low[26]
    -68.31 u_engine.u_network.operand[72] -> gen_lane[2].u_lane.re_im_high[25]
    -63.70 u_engine.u_twiddle.operand[56] -> gen_lane[1].u_lane.im_im_low[21]

Each stage-1 product was 18 by 9 bits, and synthesis had built it as a
ripple of full adders after about 150 ps of operand fan-out. place-02 split
the products into six-bit slices and still missed by 97.9 ps, now on two
groups::

    20 endpoints  -97.85  gen_lane.u_lane.im_re_low
    54 endpoints  -91.35  u_network.output_word
    18 endpoints  -91.18  gen_lane.u_lane.re_re_low

The second group was the FIR output shift of 0 to 31 bits and the saturation
of a 42-bit sum in one cycle. It now takes two cycles; the result buffer write
follows one cycle later and the filter rate is unchanged (5.985 cycles an
output).

The multiplier paths showed that synthesis underrated wires and fan-out by
about 100 ps. Synthesis therefore reads the functional constraints with more
setup uncertainty, and placement ends with setup repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - place-02
     - six-bit slices
     - -97.9
     - -7,730
     - 56,800
   * - place-03
     - synthesis margin 60 ps
     - -101.2
     - -5,400
     - 58,180
   * - place-04
     - synthesis margin 100 ps
     - -62.1
     - -2,951
     - 60,884
   * - place-05
     - margin 100 ps, two-stage FIR output, setup repair at placement
     - +39.5
     - 0
     - 58,828

Setup repair resized about 21,000 cells, mostly between thresholds, and the
SLVT share stayed at 4.2% of instances. The same settings in the committed
flow (flow-01) gave +30.5 ps at placement.
