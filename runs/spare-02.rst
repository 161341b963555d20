spare-02: 18-cell groups, reach missed
=======================================

spare-02 differs from spare-01 in the mix alone: 128 groups of 18 cells (two NAND3 and
two NOR3), lattice pitch 12.5 um.

``make check-spares`` on the routed DEF::

    spare cells 2304 of 71458 instances without tap, fill and decap: 3.22% (bar 1.0%)
    reach from the cell area to a complete group: at most 15.37 um at (51.8, 103.0) um, over 20116 points (bar 15.0 um)
    FAULT a point of the cell area lies 15.37 um from the nearest complete group

The point lies in the row under SRAM A0. Legalisation spreads a group's cells up to 2.6 um
from the group's mean, and moves the group as a whole, so the 2.5 um that the lattice left
inside the 15 um bar were not enough. The pitch went to 12 um (spare-03).
