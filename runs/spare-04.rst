spare-04: the layout of release 1.2
===================================

spare-04 is spare-03 with the ECO stage's setup repair at a 20 ps margin. It is
``make finish gds`` at commit 50346a2, and every clean clone built the same DEF.

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - power-02 (1.1)
     - spare-03
     - spare-04
   * - Setup after the ECO stage, SS
     - +30.3 ps
     - +0.2 ps
     - +23.2 ps
   * - Hold, FF
     - +19.9 ps
     - +19.4 ps
     - +19.4 ps
   * - Cells (tap, fill and decap aside)
     - 68,528
     - 71,580
     - 71,580
   * - Spare cells
     - 0
     - 2,736
     - 2,736
   * - Hold buffers
     - 4,238
     - 4,457
     - 4,457
   * - ECO stage ``repair_design``
     - 2 slew, 1 capacitance
     - none
     - none

The setup repair resized three cells (two Vt swaps and one down-size) and inserted none;
the touched nets were routed again with the hold buffers.

What the ECO stage's ``repair_design`` still finds: nothing. With an enable flop beside
each root gate, the tree stage leaves no slew or capacitance miss on the routed layout.

Spares, by ``make check-spares``: 152 groups, all complete, 2,736 spare cells of 71,580
instances (3.82%), worst reach 14.58 um at (44.8, 32.8) um. Scan chains 1,410 and 1,411
flops (eight chains). The sign-off figures are in runs/release-1.2.rst.
