flow-01 and flow-02: first routed layouts
=========================================

flow-01 (commit 71b6f94) was the first run of the whole flow, from synthesis to
GDS in about three minutes at eight threads. The layout tool's own extraction
gave SS setup +20.5 ps and FF hold +2.3 ps; the router reported no violation
and global routing no overflow.

Its whole sign-off (signoff-01) failed three checks:

- slack: hold at the scan inputs, for example
  ``-0.015629 ns, scan_in[7] to u_engine.u_fft_control.entry_cycle[78]/SI``,
  6 of 23,477 endpoints at FF. The tree stage repairs hold on estimated wires;
  the extracted layout put these port paths 15 ps lower.
- crossings: ``scan_lockup_7.out (noc_clk) to scan_out[7] (core_clk)``, the
  lockup latch that ends the last chain, was not listed.
- record: no row in runs/signoff.csv yet.

Everything else passed, mutants included (90% of all, 70% of control, after
the clock-ratio run and two directed cases were added).

The idle window of the same workload (a power-only run over ``idle_start_ns``
to ``idle_end_ns``) drew 8.06 mW of standard-cell power against 30.55 mW over
the sustained transforms, 26.4% against the limit of 15%:

.. list-table::
   :header-rows: 1

   * - Idle power by group
     - mW
   * - clock tree buffers
     - 2.65
   * - FIR control flops (1,464, of which 1,024 the result buffer)
     - 1.96
   * - FIFO flops (1,372, of which 1,168 the entries)
     - 1.77
   * - input interface, FFT control, address generators, output path,
       sequencer flops
     - 1.58
   * - leakage (in the groups above)
     - 1.34

flow-02 adds an ECO stage on the routed database (hold repair on extracted
wires with 20 ps of margin, incremental routing), word clock gates on the
FIFO, the FIR result buffer and the staging words, and chain ends on
free-running core flops. A first flow-02 run broke chain 7 (its head was a
noc flop, because all core flops of that strip sat behind gates), which the
floorplan and scan check caught; the stitcher now takes core flops alone.

.. list-table::
   :header-rows: 1

   * - Figure (layout tool)
     - flow-01
     - flow-02
   * - placed setup WNS
     - +30.5 ps
     - +25.0 ps
   * - SS setup after routing
     - +20.5 ps
     - +17.7 ps
   * - FF hold after routing
     - +2.3 ps
     - +19.9 ps
   * - cells
     - 65,880
     - 69,392
   * - SLVT share
     - 5.2%
     - 5.1%
