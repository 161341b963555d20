power-01: registers that hold still taken off the clock
========================================================

power-01 is ``make finish gds`` at commit 60aa82d (the RTL of c19938e and
placement at 88% of routing capacity), with sign-off's power runs of both
windows, its slack, clocks and electrical checks, and its function checks on the
RTL. Its layout misses one electrical item, which power-02 mends. The breakdown
is ``make power-breakdown`` on each layout's power runs (TT, ``test=workload``).
Sign-off's power runs read the routed layout only, so each layout was judged on
timing and overflow at the tree stage and global route, and on the breakdown
once routed; the whole flow takes under four minutes.

Cause
-----

Release 1.0 (signoff-04's power runs) by class, in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Sustained
     - Idle
   * - clock buffers
     - 927
     - 5.831
     - 1.668
   * - clock gates
     - 45
     - 0.082
     - 0.029
   * - registers, gated
     - 9,747
     - 10.446
     - 0.000
   * - registers, free-running
     - 1,388
     - 2.071
     - 1.876
   * - registers, noc
     - 175
     - 0.192
     - 0.171
   * - combinational logic
     - 44,614
     - 5.168
     - 0.000
   * - repair buffers, timing and design
     - 4,797
     - 2.090
     - 0.000
   * - hold buffers
     - 6,978
     - 0.317
     - 0.000
   * - leakage
     -
     - 0.042
     - 0.054
   * - standard cells
     -
     - 26.241
     - 3.799

Idle power was the free-running registers and the clock buffers that reach
them. Of the 1,388 free-running registers, the input interface held 473
(0.636 mW), the FFT control 300 (0.407 mW), the address generator 201
(0.270 mW) and the FIR control 169 (0.231 mW). In the input interface, six
64-bit data words that load only with a beat or a write made most of it. The
FFT control and the address generator hold still whenever no transform runs and
no FIR block is planned.

In the sustained window the gated registers took 10.4 mW. About 2,000 of them
were FIR-only registers of the network on the network and history branches
(first and second sums, carry, even and odd outputs, shifted and output words,
block and preload words), clocked by every transform while they held their
value, and each lane's 80-bit FIR sum was clocked on every lane edge.

Fix
---

The RTL change follows the plan's clock gating section and the power review
(doc/design_review.rst, P1 to P13):

- the history gate opens for FIR blocks alone and takes the network's FIR
  capture and output registers;
- each lane's FIR sum loads behind a word gate on ``accumulate``;
- a new root gate ``u_cg_control`` takes the FFT control and the address
  generator, opened by the transform's start look-ahead and start register, a
  running transform, a FIR block start or a FIR block in flight;
- the input interface's head, skid, data, table and FIR sample words load
  behind word gates.

With placement at 90% of routing capacity, as in flow-04, global routing
stopped with one track over the margins in one gcell at the west edge of A1,
where the input interface's head words, now in the A0 channel, reach their
readers east of A1. At 88% it routed with no overflow.

Result
------

.. list-table::
   :header-rows: 1

   * - Class, mW
     - Sustained, 1.0
     - Sustained, power-01
     - Idle, 1.0
     - Idle, power-01
   * - clock buffers
     - 5.831
     - 4.263
     - 1.668
     - 1.303
   * - clock gates
     - 0.082
     - 0.180
     - 0.029
     - 0.034
   * - registers, gated
     - 10.446
     - 9.026
     - 0.000
     - 0.000
   * - registers, free-running
     - 2.071
     - 0.669
     - 1.876
     - 0.656
   * - registers, noc
     - 0.192
     - 0.191
     - 0.171
     - 0.169
   * - combinational logic
     - 5.168
     - 5.254
     - 0.000
     - 0.000
   * - repair buffers, timing and design
     - 2.090
     - 2.256
     - 0.000
     - 0.000
   * - hold buffers
     - 0.317
     - 0.381
     - 0.000
     - 0.000
   * - leakage
     - 0.042
     - 0.048
     - 0.054
     - 0.062
   * - standard cells
     - 26.241
     - 22.271
     - 3.799
     - 2.226

By unit, the network fell from 3.398 to 1.377 mW sustained, the input interface
from 0.637 to 0.097 mW idle, and the FFT control with the address generator
from 0.681 to 0.003 mW idle. The free-running registers left are the FIR
control's 169, the output path's 151, the sequencer's 86, the input
interface's 69 and ten enable and synchronizer flops (485 in all).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-04)
     - power-01
   * - sustained standard cells
     - 26.24 mW
     - 22.27 mW
   * - idle standard cells
     - 3.80 mW
     - 2.23 mW
   * - idle share of sustained
     - 14.5%
     - 10.0%
   * - setup, func SS / shift SS
     - +38.2 / +85.8 ps
     - +40.5 / +96.1 ps
   * - hold, FF
     - +18.6 ps
     - +19.0 ps
   * - clock insertion at SS, skew
     - 299.1 ps, 61.5 ps
     - 315.2 ps, 49.3 ps
   * - clock buffers
     - 927
     - 733
   * - synthesized cells, macros apart
     - 56,291
     - 55,270
   * - cell area at the floorplan, utilization
     - 8,267.2 um2, 52.40%
     - 8,189.1 um2, 52.13%
   * - routed cells, hold buffers
     - 68,673, 6,978
     - 68,528, 7,956
   * - bench: fft2048, period, fir32
     - 3,155, 4,553, 5.985
     - 3,155, 4,553, 5.985

No setup margin was spent. Sign-off's function checks on the new RTL passed:
coverage 99.49% of lines and 98.16% of branches, mutants 90.0% (bar 85%) and
75% in control (bar 70%). The new survivor, mutant 14, holds the control gate
open and is caught by the power gate checker in ``make bench``. The scan shift
check passed on all eight chains of 1,410 flops, and the four-state reset check
passed.

Open
----

Sign-off's electrical check failed on slew at the lane and network gates'
enable pins: 0.5075 ns at SS against 0.32 ns. The tree builder moves each root
gate towards its registers, and the enable flop that synthesis shares between
the four lane gates and the network gate drove all five from the middle of
the core through an ``INVxp67``. power-02 mends it.
