power-03: power by unit and class on the 1228.8 MHz layout
==========================================================

The power breakdown by unit and cell class was last made for release 1.1 (power-01, power-02).
power-03 makes it again for the 1228.8 MHz grade at commit 5970a56, the head of main when the
run began. The layout is ``make gds THREADS=4`` with a build folder of its own. The two power
runs of ``make check-power-ratio`` (sign-off's ``--only power`` over the sustained and idle
windows, side by side at two threads each) ran in a clean clone of the same commit whose
build/ is that folder, because sign-off's configuration reads the layout from build/.

Layout
------

The DEF is not release 2.0's. Its sha256 is 8a130a7b4543c5b7..., where release 2.0 records
cca6aa5ba226adfd... The only change to the sources between the release commit 97bd830 and
5970a56 that reaches the layout is the lane root gates' new names: the four gates moved into a
generate loop, so ``u_cg_lane0`` is now ``gen_cg_lane[0].u_cg``. The synthesized netlist is
release 2.0's byte for byte once those names are put back (58,868 instances of the same 201
masters, SRAMs included). The placement departs from there: the flow's setup after global
placement reads +25.3 ps against +28.9 ps, and the routed layout ends with 261 more cells.

Sign-off's slack check passed on this DEF (36 of 36 items). Its worst setup path at SS runs,
as in fast-02, from a twiddle operand register into lane 0's multiplier::

    setup/func/SS  0.032386 ns (at least 0), u_engine.u_twiddle.operand[25]$_DFF_P_/QN to u_engine.gen_lane[0].u_lane.im_im_middle[22]$_DFF_P_/D
    hold/func/FF   0.012127 ns (at least 0), u_engine.u_network.operand[56]$_DFFE_PP_/QN to u_engine.u_network.difference13_re[9]$_DFFE_PP_/SI

The release commit 97bd830 was built again at four threads in a clone of its own, as a
control. It gave the recorded DEF, cca6aa5b..., so the thread count is not the cause. The
placement depends on the instance names, and a rename with no change of function gives a
different layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (97bd830, four threads)
     - power-03 (5970a56)
   * - Routed cells, SLVT
     - 71,708, 7.6%
     - 71,969, 7.3%
   * - Clock buffers, hold buffers
     - 679, 5,150
     - 697, 5,334
   * - Setup at SS, func (flow)
     - +30.1 ps
     - +20.5 ps
   * - Hold at FF (flow)
     - +12.2 ps
     - +12.3 ps
   * - Setup at SS, func (sign-off)
     - +34.6 ps (signoff-14)
     - +32.4 ps
   * - Hold at FF (sign-off)
     - +12.0 ps (signoff-14)
     - +12.1 ps
   * - Global route overflow, route DRC
     - 0, 0
     - 0, 0
   * - Floorplan utilization
     - 52.84%
     - 52.84%

The breakdown
-------------

``make power-breakdown`` failed on this layout::

    power_breakdown: the clock of spare_x001_y026_flop_0/CLK cannot be traced: net spare_x001_y026_tie_0_net is driven by spare_x001_y026_tie_0, a TIELOx1_ASAP7_75t_R; no breakdown written

The spare flops of release 1.2 have their clock pins tied low, and the script stops on every
register whose clock it cannot follow to a clock port. It fails the same way on release 2.0's
layout, so the breakdown could not have been made for releases 1.2 to 2.0 either. The script
was not changed here. The figures below come from a copy of it outside the repository with
one change: cells named as spare cells (``spare_x*_y*_*``) go to a class row of their own,
their flops are not traced and are left out of the register table. Every other step, and the
check that the cells add up to ``power_mw - macro_power_mw`` of each report.json, is the
script's. Both totals agree to the microwatt.

The unit map of 5970a56 does not know the lane gates' new names, which commit 3074743 adds.
The unit lines below use 3074743's map. With the map of 5970a56, eleven cells (the four lane
gates, their enable flops and three cells of logic) fall under "added by the flow" with
0.058 mW sustained, and every total is the same.

The project's power check on these runs::

    window            ns  total mW  macro mW  cells mW
    sustained    11496.2    76.448    52.900    23.548
    idle          2500.2    23.529    21.289     2.240
    idle share, specification                     9.511 %  at most 15 %  met
    check_power_ratio: PASS

By unit::

    unit                             cells   sust. mW    idle mW idle %
    input interface                   1506      0.328      0.108   33.0
    sequencer                          272      0.128      0.130  101.6
    AGU, crossbar                     4458      1.681      0.002    0.1
    network                          14089      1.535      0.015    1.0
    lane 0                            5512      1.621      0.007    0.4
    lane 1                            5458      1.865      0.008    0.4
    lane 2                            5465      1.721      0.008    0.5
    lane 3                            5539      1.891      0.009    0.5
    twiddle, FFT control              2319      1.297      0.001    0.1
    FIR control                       2049      0.273      0.273  100.0
    output path, FIFO                 4815      0.711      0.404   56.9
    SRAM wrappers                     6517      3.627      0.001    0.0
    clock gates, reset sync             50      0.163      0.034   20.9
    added by the flow                13920      6.708      1.238   18.5
    standard cells                  171447     23.548      2.240    9.5

By cell class::

    class                            cells   sust. mW    idle mW idle %   above 0.2 uW: sust. idle
    clock buffers                      697      4.466      1.218   27.3                  538   146
    clock gates                         55      0.181      0.038   21.1                   55    51
    registers, gated                 10652      9.847      0.000    0.0                 5777     0
    registers, free-running            489      0.751      0.737   98.2                  489   489
    registers, noc                     175      0.195      0.170   87.3                  175   175
    combinational logic              47126      5.576      0.000    0.0                 8793     0
    repair buffers, timing            3549      1.645      0.000    0.0                 1491     0
    repair buffers, design             850      0.527      0.000    0.0                  444     0
    hold buffers                      5334      0.300      0.000    0.0                  519     0
    spare cells                       3040      0.000      0.000      -                    0     0
    leakage                         171447      0.058      0.074  127.3
    standard cells                  171447     23.548      2.240    9.5

Registers in the idle window, the units with free-running registers::

    unit                                    gated mW  count   free-running mW  count            noc mW  count
    input interface                            0.000    404             0.103     69             0.000      0
    sequencer                                  0.000      0             0.130     86             0.000      0
    FIR control                                0.000   1296             0.257    169             0.000      0
    output path, FIFO                          0.000   1241             0.224    151             0.167    171
    clock gates, reset sync                    0.000      0             0.022     14             0.004      4
    registers                                  0.000  10652             0.737    489             0.170    175

Against release 1.1
-------------------

Release 1.1's figures are power-01's, which power-02 repeats line for line; it ran at
1105.92 MHz. Release 2.0's are from the same copy of the script on signoff-15's power runs
(release commit 97bd830, DEF cca6aa5b...).

.. list-table::
   :header-rows: 1

   * - Class, mW
     - Sustained, 1.1
     - Sustained, 2.0
     - Sustained, power-03
     - Idle, 1.1
     - Idle, 2.0
     - Idle, power-03
   * - clock buffers
     - 4.263
     - 4.353
     - 4.466
     - 1.303
     - 1.210
     - 1.218
   * - clock gates
     - 0.180
     - 0.188
     - 0.181
     - 0.034
     - 0.039
     - 0.038
   * - registers, gated
     - 9.026
     - 9.878
     - 9.847
     - 0.000
     - 0.000
     - 0.000
   * - registers, free-running
     - 0.669
     - 0.749
     - 0.751
     - 0.656
     - 0.737
     - 0.737
   * - registers, noc
     - 0.191
     - 0.196
     - 0.195
     - 0.169
     - 0.171
     - 0.170
   * - combinational logic
     - 5.254
     - 5.549
     - 5.576
     - 0.000
     - 0.000
     - 0.000
   * - repair buffers, timing and design
     - 2.256
     - 2.235
     - 2.172
     - 0.000
     - 0.000
     - 0.000
   * - hold buffers
     - 0.381
     - 0.320
     - 0.300
     - 0.000
     - 0.000
     - 0.000
   * - leakage
     - 0.048
     - 0.062
     - 0.058
     - 0.062
     - 0.078
     - 0.074
   * - standard cells
     - 22.271
     - 23.531
     - 23.548
     - 2.226
     - 2.237
     - 2.240

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (power-02)
     - power-03
   * - Sustained standard cells, a core cycle
     - 20.1 pJ
     - 19.2 pJ
   * - Idle share of sustained
     - 10.0%
     - 9.5%
   * - Clock buffers, hold buffers
     - 733, 7,956
     - 697, 5,334
   * - Free-running registers
     - 485
     - 489
   * - Network, sustained
     - 1.377 mW
     - 1.535 mW
   * - Input interface, idle
     - 0.097 mW
     - 0.108 mW

The core clock is 11.1% faster than release 1.1's, and sustained power rose 5.7%, so the
energy of a core cycle fell. The rise of 1.28 mW is the gated registers (+0.82 mW), the
combinational logic (+0.32 mW) and the clock buffers (+0.20 mW), and each of them draws less
a cycle than in release 1.1: the gated registers 8.0 against 8.2 pJ, the logic 4.5 against
4.8 pJ and the clock buffers 3.6 against 3.9 pJ, with 36 fewer buffers in the tree. Repair
and hold buffers draw 0.17 mW less, with 2,622 fewer hold buffers since the ECO stage repairs
hold to 12 ps.

Idle power is 2.24 mW against release 1.1's 2.23 mW. The free-running registers are
release 1.1's with four more enable flops at the root gates (485 to 489), and they draw 12%
more, in step with the clock. The clock buffers draw 7% less. Of the 2.24 mW, the clock
buffers take 1.22 mW and the free-running registers 0.74 mW, of which the FIR control, the
output path and the sequencer take 0.61 mW. The ``noc_clk`` registers, at an unchanged
800 MHz, draw what they did. Release 1.2's drop to 1.82 mW on the 1105.92 MHz layout cannot
be placed in this table, since no breakdown of release 1.2 exists.

power-03 and release 2.0 differ by 0.017 mW sustained and 0.003 mW idle. The head's layout
has 18 more clock buffers, which draw 0.113 mW more, and fewer repair buffers.

Not run
-------

- The committed ``make power-breakdown`` failed, as above. The copy that made the figures is
  not in the repository.
- Sign-off ran only its power and slack checks on this DEF. Electrical, clocks, IR,
  DRC, LVS, equivalence and the function checks were not run, nor the project's other checks.
- The commits after 5970a56, among them the two-lane RTL (7bd4011, 6f55606), were not built.
- Sign-off leaves glitch power out, since its activity comes from a run without cell delays,
  and the SRAM power is an estimate (Liberty power plus 2 mW a macro).
- Memory was not sampled. The layout took under six minutes at four threads, the two power
  runs 558 s side by side and the slack check 670 s.
