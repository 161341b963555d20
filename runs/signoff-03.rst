signoff-03: sign-off of the handed-off layout
=============================================

After signoff-02 the four-state reset check failed on the RTL::

    m_axis_tlast  unknown in 450 of 450 noc cycles
    m_axis_tuser  unknown in 450 of 450 noc cycles
    RESET FAIL

The FIFO's output register followed the unwritten entries while idle, and its
tlast and tuser had no reset. Commit 1576522 gives them a reset and loads the
register only with a beat it offers; the check then passes (0 of 450 cycles
unknown on every control output) and every bench run still passes.

flow-03 is ``make finish gds`` at commit 5f7f4a9. The whole sign-off took 35.4
minutes at eight threads::

    SIGNOFF PASS dspc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02
     - signoff-03
   * - setup, func, SS
     - +26.4 ps
     - +27.1 ps
   * - setup, shift, SS
     - +70.7 ps
     - +90.9 ps
   * - hold, FF
     - +19.2 ps
     - +19.5 ps
   * - placed cells
     - 69,392
     - 69,203
   * - standard-cell area
     - 9,407 um2
     - 9,357 um2
   * - clock skew, port skew
     - 62 ps, 12 ps
     - 53 ps, 11 ps
   * - IR drop
     - 0.79%
     - 0.79%
   * - power, sustained window (SRAMs 49.6 mW of it)
     - 76.91 mW
     - 75.77 mW
   * - lines, branches covered
     - 99.5%, 98.2%
     - 99.5%, 98.2%
   * - mutants caught, all and control
     - 90%, 75%
     - 90%, 75%

The project's own checks on the same layout: no instance outside the approved
list and every clock cell on the clock list (check-cells), SLVT 5.2%
(check-vt), all eight chains shift a pattern end to end (check-scan), no
control output unknown after reset (check-reset), and flat timing from the
sign-off netlist and its SPEF, func and shift at SS, TT and FF (check-timing).

check-power-ratio ran sign-off's power check twice on this layout, over the
sustained window and over the idle window of the workload::

    window            ns  total mW  macro mW  cells mW
    sustained    12348.7    75.771    49.644    26.128
    idle          2500.1    24.957    21.289     3.668
    idle standard-cell power 14.0% of sustained (limit 15%)
    check_power_ratio: PASS

The margin to the limit is one point; the idle power is mostly the
free-running clock tree (1.9 mW) and leakage (1.3 mW).
