power-04: power breakdown of the derivative's first layout
==========================================================

``make LEVEL=lanes2 power-breakdown`` on the power runs of signoff-18's
derivative (acf785f, the floorplan of lanes2-05) and of signoff-19's (064e056), at TT with
``test=workload``: 18,997.5 ns of sustained transforms and the 2,500.6 ns idle
window. The SRAMs' figures rest on their typical view and the 2 mW a macro of
the limits, and are estimates. Release 2.0's figures are power-03's, on the
four-lane layout at head.

By unit (internal, switching and leakage)::

    unit                             cells   sust. mW    idle mW idle %
    input interface                   1501      0.230      0.108   47.0
    sequencer                          288      0.128      0.130  101.4
    AGU, crossbar                     4175      1.464      0.003    0.2
    network                           8772      1.525      0.006    0.4
    lane 0                            5344      2.184      0.006    0.3
    lane 1                            5445      2.286      0.007    0.3
    twiddle, FFT control              2133      1.433      0.001    0.1
    FIR control                       1940      0.270      0.270  100.0
    output path, FIFO                 4764      0.594      0.405   68.2
    SRAM wrappers                     5644      3.614      0.001    0.0
    clock gates, reset sync             49      0.095      0.027   28.7
    added by the flow                10925      5.876      1.385   23.6
    standard cells                  129131     19.698      2.351   11.9

By class::

    class                            cells   sust. mW    idle mW idle %
    clock buffers                      831      4.581      1.374   30.0
    clock gates                         49      0.110      0.033   30.5
    registers, gated                  8288      8.080      0.000    0.0
    registers, free-running            487      0.740      0.733   99.1
    registers, noc                     175      0.181      0.170   94.0
    combinational logic              31036      4.355      0.000    0.0
    repair buffers, timing            2615      1.069      0.000    0.0
    hold buffers                      4302      0.215      0.000    0.0

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 2.0 (power-03)
     - Derivative, signoff-18
     - Derivative, signoff-19
   * - Sustained standard cells
     - 23.548
     - 19.698
     - 18.824
   * - Idle standard cells
     - 2.240
     - 2.351
     - 1.983
   * - Idle share
     - 9.5%
     - 11.9%
     - 10.5%
   * - Clock buffers, sustained and idle
     - 4.466, 1.218 (697 buffers)
     - 4.581, 1.374 (831 buffers)
     - 3.712, 1.005 (494 buffers)
   * - Gated registers, sustained
     - 9.847
     - 8.080
     - 8.059
   * - Free-running registers, idle
     - 0.737
     - 0.733
     - 0.732

signoff-19 is the same breakdown on the derivative's layout at 064e056, after
the spare lattice went to 11.5 um (runs/signoff-18.rst); the tables above are of
signoff-18's layout.

Each lane draws more over the sustained window (2.2 mW against 1.6 to 1.9 at
four lanes), because the transforms keep the lanes busy for a larger share of
the time (6,228 of every 7,781 cycles against 3,156 of 4,709). The SRAM
wrappers draw about the same, since the banks are read at the same rate: each
pair's words are read twice, in twice the time. The sustained total falls by 16%, not
by half, because the wrappers, the clock tree and the free-running control do
not shrink with the lanes.

On signoff-18's layout the idle power rose by 0.11 mW against release 2.0,
all of it in the clock buffers: that tree had 831 buffers against release
2.0's 697, though it clocks fewer registers. On signoff-19's layout the tree
has 494 buffers and the idle power falls to 1.98 mW, 10.5% of the sustained.
The tree went from 831 to 494 buffers between two placements whose netlists
differ only in their spare groups, and the idle power with it by 0.37 mW; why
was not looked into, and it is the first place to win idle power back. The free-running registers of the
FIR control, the output path, the sequencer and the input interface draw the
same at both levels.
