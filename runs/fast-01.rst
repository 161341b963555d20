fast-01: release 1.3 at 813.8 ps, read first
============================================

fast-01 is release 1.3's function on release 1.3's pins, put through the release flow with
``core_clk`` at 813.8 ps (1228.8 MHz) and nothing else changed: synthesis (still with its 100 ps
of extra setup uncertainty), placement, tree, repair and the ECO stage all aim at the new
period. Commits 184f282 to 51e1183; DEF sha256 6e5faf3f..., the same from three runs of the flow
at eight threads. The tables come from ``make timing-report`` on the finished database (flow
extraction) and from sign-off's timing checks (``--only slack,electrical,clocks,sdc,constrained,
exceptions``), which all passed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 at 904 ps (signoff-12)
     - fast-01 at 813.8 ps
   * - Setup at SS, func
     - +31.2 ps
     - +14.7 ps (1.8% of the period)
   * - Setup at SS, shift
     - +91.1 ps
     - +47.9 ps
   * - Hold at FF
     - +18.9 ps
     - +20.1 ps
   * - Clock latency at SS, skew
     - 313 ps, 65.8 ps
     - 277 ps, 61.3 ps
   * - Synthesized / routed cells
     - 55,318 / 71,580
     - 58,868 / 74,700
   * - SLVT share
     - 5.6%
     - 6.8%
   * - Floorplan utilization
     - 52.14%
     - 52.84%

The worst sign-off path is ``s_axis_tvalid`` into the enable of the input head's word gate
(``u_stream_in.u_head_gate.u_icg/ENA``). The gate sits at the sixth level of the tree, so its
clock arrives about 58 ps before the port registers' mean arrival that the 360 ps input budget
counts from, and a hold buffer (HB2xp67) on the port's trunk, placed for the port registers'
hold, sits on the path as well.

The project's own checks all passed on this layout: cells, threshold, spares, scan shift,
four-state reset, final-netlist equivalence and power (sustained 23.45 mW against 27.0, idle
2.23 mW and 9.5% against 3.15 mW and 12%).

Paths by class
--------------

Worst setup slack at SS from the flow's extraction, with the endpoints under +50 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst
     - Under +50 ps
   * - ports
     - +13.7 ps
     - 2
   * - operand to multiplier
     - +20.8 ps
     - 228
   * - other (FIR control to the network's preload)
     - +21.2 ps
     - 36
   * - multiplier internal
     - +26.9 ps
     - 32
   * - FIR control to accumulator
     - +30.8 ps
     - 11
   * - network internal
     - +33.0 ps
     - 43
   * - crossbar to network
     - +36.8 ps
     - 7
   * - clock-gate enable
     - +113.0 ps
     - 0
   * - SRAM inputs / SRAM read
     - +325.9 / +387.1 ps
     - 0

Synthesis builds each sum's carry network from the timing it is given, so at the new period
it builds the short-time adders wider; its estimate counts 58,868 cells where release 1.3 had
55,318. How the 40-bit accumulate is built now was not traced; its class passes at +30.8 ps.

Clock tree
----------

The tree has 6 to 9 levels, a late insertion delay of 285 to 349 ps (mean 302 ps) and a skew
of 63.8 ps. Every branch arrives within 15 ps of 295 ps, except the crossbar gate's, whose 1,512
registers (the SRAM wrappers, the AGU and the crossbar) arrive at 333 to 349 ps::

    u_cg_history.u_icg     2052 registers  mean 292.5 ps  gate at 114.6 ps
    u_cg_crossbar.u_icg    1512 registers  mean 340.5 ps  gate at 149.1 ps
    u_cg_lane0.u_icg        614 registers  mean 293.2 ps  gate at 153.4 ps

The cause is the SRAM clock buffers. The tree stage hangs each SRAM on its wrapper's branch
with a BUFx8 placed beside the macro, and all eight bank SRAMs hang on the crossbar gate's
output net, which then carries eight wires across the die. On the worst paths the launch
clock leads the capture clock by 10 to 15 ps (twiddle operands at 304 ps into the lanes at
292 ps), which is the spread of the balanced branches, not a gated branch out of step.

There are 8,129 hold buffers, 3,002 of them from the tree stage and the rest from the ECO
stage's hold repair with its 20 ps margin. Two sit on paths under +50 ps of setup: the one on
``s_axis_tvalid`` above, and one on a twiddle operand into lane 0.
