power-02: enable slew repaired on the routed layout
===================================================

power-02 is ``make finish gds`` at commit 03c7565, which differs from power-01
only in the ECO stage. It is the layout of release 1.1.

Cause
-----

power-01 failed sign-off's electrical check on four items, slew in each mode
at SS and TT::

    fail slew/func/SS: 6 pins over; worst u_cg_lane3.u_icg/ENA 0.5075 ns (at most 0.32), u_cg_lane2.u_icg/ENA 0.5073 ns (at most 0.32)

The tree stage puts the root gates and their enable flops in the middle of the
core, and the tree builder then moves each gate towards its registers. The
lane and network gates share one enable (synthesis merges their equal enable
flops), so an ``INVxp67`` at (110, 74) um drove gates at (97, 49), (67, 71),
(60, 61), (52, 44) and (54, 83) um. No repair ran on that net after the tree.

Fix
---

Tried first, and dropped: ``repair_design`` in the tree stage, before timing
repair. It found 38 slew and one capacitance violations, inserted 42 buffers
and resized 44 cells, which took setup after the tree from +27.9 to +15.7 ps
and left one track of global-route overflow at the A1 pin edge again. At 86%
placement fill it routed, but the flow's setup after the ECO stage read
+23.0 ps against +30.3 ps for power-01.

Kept: ``repair_design`` in the ECO stage on the routed database, inside the
incremental routing session and ahead of the hold repair. It found two slew
and one capacitance violations and resized two cells, and the touched nets were
routed again with the hold buffers.

Result
------

.. list-table::
   :header-rows: 1

   * - Check or figure
     - power-01
     - power-02
   * - electrical, sign-off
     - 9 of 13 items
     - 13 of 13 items
   * - slack and clocks, sign-off
     - pass
     - pass
   * - setup, func SS / shift SS
     - +40.5 / +96.1 ps
     - +40.5 / +96.1 ps
   * - hold, FF
     - +19.0 ps
     - +19.0 ps
   * - clock insertion at SS, skew, slew
     - 315.2 ps, 49.3 ps, 32.7 ps
     - 315.2 ps, 49.3 ps, 32.7 ps
   * - sustained / idle standard cells
     - 22.271 / 2.226 mW
     - 22.271 / 2.226 mW
   * - routed cells
     - 68,528
     - 68,528

The power breakdown of power-02 equals power-01's line for line. The whole
sign-off of this layout is signoff-06.
