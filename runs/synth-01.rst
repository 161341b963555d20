synth-01: first synthesis and the lane count
============================================

The first synthesis of the whole RTL (commit 0e9bcda, SS libraries, approved
list, registers kept by name) gave 56,362 cells, 10,918 of them registers, and
7,312 um2 of standard cells beside 7,022 um2 of SRAM. Buffers and ties were 42
cells, so the count is nearly all logic.

The lane count was set from this run and from a synthesis of the engine alone
with its hierarchy kept, which gave the per-unit counts:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at four lanes
     - Scales with lanes
   * - lane
     - 5,235 each
     - yes
   * - network (tree, FIR shift chain, holding registers, post-adders)
     - 13,900
     - yes
   * - crossbar and address generators
     - 9,000
     - yes
   * - the rest (interfaces, FIFO, wrappers, twiddle path), by difference
     - about 12,500
     - no

About 11,000 cells come with each lane (5,235 in the lane, 3,475 of network
and 2,250 of crossbar), so two lanes would give about 34,500 cells and six
about 78,300. Four lanes (56,362) is nearest the estimate of 50,000, and it is
the count at which the throughput goals hold, so LANES stays 4.

The worst path of the estimate was the lane's first multiplier stage
(twiddle operand to a nine-bit slice product), 64 ps short of 904 ps; see
place-01.rst.
