Integration notes
=================

These notes are for placing the ``dspc`` block in the baseband chip. The port
behaviour is in the interface document and the derivations in the plan.

Hand-off
--------

``make handoff`` writes the views under ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``dspc.gds`` (standard cells merged; the SRAMs are the kit's
       ``fakeram_256x64`` abstracts)
   * - abstract
     - ``dspc.lef``, pins on M4 (west and east edges) and M3 (south edge),
       supply pins on the M9 straps
   * - netlist
     - ``dspc.v``, the routed netlist with scan
   * - parasitics
     - ``dspc.spef``
   * - timing views
     - ``dspc_slow.lib`` and ``dspc_fast.lib``, each written in a session with
       that corner alone
   * - constraints
     - ``func.sdc``, ``shift.sdc`` and ``ports.sdc``
   * - cell list
     - ``build/cells/approved.txt``, generated from the installed kit

The timing views are estimates where a path touches an SRAM, because the
macro has a typical view only; sign-off derates those instances by 10%.

Pins and floorplan
------------------

The outline is a rectangle of 1.4 : 1 at 53% utilization. The west edge carries
the input stream, the east edge the output stream with ``noc_clk`` and
``noc_rst_n``, and the south edge ``core_clk``, ``core_rst_n``, the test pins
and the scan ports. The SRAM rows lie along the north and south edges, so the
chip's routing should avoid those edges' M1 to M4 tracks over the macros.
Signals use M1 to M7; M8 and M9 carry power only.

Clocks and resets
-----------------

- ``core_clk`` 904 ps and ``noc_clk`` 1250 ps, asynchronous to each other.
  In scan shift both run at 10 ns from the tester in one phase.
- Port budgets count from the mean clock arrival at the port registers: input
  stream 360 ps, ``s_axis_tready`` 360 ps, output stream and
  ``m_axis_tready`` 625 ps, all with a minimum of 0.
- Each reset is asynchronous at the pin and must last at least four cycles of
  its own clock. Either may be applied alone; the interface document says what
  each does to traffic in flight.
- ``test_mode`` must be 0 in operation. It bypasses the reset synchronizers
  and opens the clock gates.

Power
-----

The block's supply pins are the M9 straps. The static drop limit of 3% per rail
counts each SRAM at 2 mW. The chip's own grid adds its drop to the block's, so
the budget between the two levels has to be split at the top.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with
``scan_en`` = 1 and ``test_mode`` = 1. The scan flops (``SDFH``) have only an
inverted output, so each stage inverts. The reset synchronizers are off the
chains. The chain that holds the network-clock flops passes a lockup latch at
each change of clock.
