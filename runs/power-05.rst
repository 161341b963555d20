power-05: power and clock trees of both levels at release 2.1
=============================================================

``make power-breakdown`` and ``make LEVEL=lanes2 power-breakdown`` on the power
runs of signoff-21 (``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at
3868095), at TT with ``test=workload``: the sustained transforms (11,496.2 ns at
four lanes, 18,997.5 ns at two) and the idle window (2,500 ns). The SRAMs'
figures rest on their typical view and the 2 mW a macro of the limits, and are
estimates. The trees are ``scripts/clock_tree_report.py`` on the routed DEFs;
insertion and skew are sign-off's, from the hand-off's clock report.

By unit (internal, switching and leakage, mW)::

    unit                       dspc_fast sust.  idle    dspc_lanes2 sust.  idle
    input interface                  0.329     0.109              0.232     0.110
    sequencer                        0.128     0.130              0.128     0.130
    AGU, crossbar                    1.690     0.003              1.460     0.003
    network                          1.586     0.015              1.546     0.008
    lanes (4 or 2)                   7.079     0.031              4.484     0.012
    twiddle, FFT control             1.310     0.001              1.426     0.001
    FIR control                      0.277     0.273              0.275     0.275
    output path, FIFO                0.713     0.406              0.593     0.407
    SRAM wrappers                    3.635     0.001              3.584     0.001
    clock gates, reset sync          0.154     0.033              0.138     0.027
    added by the flow                6.667     1.230              5.195     1.092
    standard cells                  23.569     2.233             19.062     2.067

By class (internal and switching, mW)::

    class                      dspc_fast sust.  idle    dspc_lanes2 sust.  idle
    clock buffers (660 / 505)        4.463     1.211              3.879     1.078
    clock gates (55 / 49)            0.174     0.038              0.159     0.038
    registers, gated                 9.917     0.000              8.088     0.000
    registers, free-running          0.753     0.739              0.742     0.735
    registers, noc                   0.195     0.170              0.181     0.170
    combinational logic              5.568     0.000              4.338     0.000
    repair buffers, timing           1.615     0.000              1.040     0.000
    hold buffers                     0.311     0.000              0.262     0.000

Idle share: 2.233 of 23.569 mW (9.5%) at four lanes, 2.067 of 19.062 mW
(10.8%) at two, against the release bar of 12% and the specification's 15%.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - dspc_fast
     - dspc_lanes2
   * - core_clk tree buffers by level 1 to 8
     - 1, 3, 14, 37, 217, 174, 200, 1 (647)
     - 1, 4, 16, 65, 232, 150, 22, - (490)
   * - core_clk leaf nets, sinks a leaf net (most)
     - 523, 21.3 (40)
     - 377, 23.3 (40)
   * - noc_clk tree buffers by level 1 to 3
     - 1, 2, 10 (13)
     - 1, 2, 12 (15)
   * - core_clk insertion at SS and FF, ps: mean (least to most)
     - 296.5 (284.8-312.6), 156.8 (148.1-167.3)
     - 269.1 (255.9-287.4), 142.6 (133.9-151.8)
   * - core_clk skew at SS, FF
     - 27.8, 19.1 ps
     - 31.5, 17.9 ps
   * - noc_clk insertion at SS, FF; skew at SS
     - 103.2, 55.4 ps; 3.8 ps
     - 101.0, 54.6 ps; 3.6 ps
   * - Clock buffer power, sustained and idle
     - 4.463, 1.211 mW
     - 3.879, 1.078 mW

Against power-04, the derivative's tree holds 505 clock cells against 831
(signoff-18) and 494 (signoff-19), and its clock buffers draw 1.078 mW idle
against 1.374 and 1.005 mW; the four-lane tree holds 660 against release
2.0's 679 and power-03's 697. The derivative's idle power rose by 0.08 mW from signoff-19, all of
it in the clock buffers (1.005 to 1.078 mW); its sustained power rose by
0.24 mW, also mostly there (3.712 to 3.879 mW).
