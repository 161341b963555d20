Six-lane derivative: sign-off of all three levels and the reset crossing (lanes6-07 to -09)
==========================================================================================

lanes6-07: make signoff from a fresh clone
------------------------------------------

``make signoff`` ran in a fresh clone of a8bb4f1 with an empty build folder,
on an otherwise idle machine (the four-lane and two-lane levels side by side at
their record thread counts of 8 and 6, then the six-lane level at 8). It
exited 0 after 160 min:

.. code-block:: text

    fast: SIGNOFF PASS dspc_fast: 31 passed; not applicable: antenna, levels, faults
    fast: 12 passed, 0 failed, 0 listed misses
    lanes2: SIGNOFF PASS dspc_lanes2: 31 passed; not applicable: antenna, levels, faults
    lanes2: 12 passed, 0 failed, 0 listed misses
    lanes6: SIGNOFF OPEN dspc_lanes6 (not signed off): 28 passed; open: crossings, record; not applicable: antenna, rebuilt, levels, faults
    lanes6: 9 passed, 0 failed, 2 listed misses
    fast: 66.3 min, peak 19.5 GB, exit 0
    lanes2: 56.5 min, peak 12.7 GB, exit 0
    lanes6: 93.1 min, peak 23.3 GB, exit 0
    signoff: 3 of 3 levels passed

Both release 2.1 levels compared their records (record 22 of 22 items at four
lanes) and their routed DEFs equal release 2.1's (sha256 65642cb0... and
207a22fa..., runs/release-2.1.rst). The six-lane level's open items are the
reset crossing and its record, each on its row of signoff/pending; frozen now
passes within the whole run. Its own checks' two listed misses are the routed
netlist's equivalence proof (undecided, as in lanes6-06) and the hand-off,
whose reports need a PASS run. Its routed DEF is lanes6-06's (sha256
1e7b73a3...), and every sign-off figure equals lanes6-06's: setup +35.1 ps at
SS, hold +11.1 ps at FF, 2,130 cycles for the 2048-point FFT (3,683 back to
back), 3.998 cycles an output for the 32-tap FIR, 75,792 synthesized cells,
83.0 mW.

CI at a8bb4f1 ran ``make ci`` with the three levels side by side at five
threads each and passed in 1,709 s (28.5 min, against the aim of 20 min). Its
six-lane placed-netlist proof is the listed miss lanes6-equiv-place.

The six-lane proof was also tried on the synthesized netlist with the resets
named (both held low for four cycles) and, in a second run, with registers
that no reset sets chosen after the reset: each was undecided after its
budget (1,388 s and 1,246 s on three threads), with 289 registers of the
reference without a partner (136 not found, 112 merged, 8 constant and
others). Neither setting was kept.

Reset crossing traced
---------------------

The six-lane netlist that synthesis writes from the frozen RTL (75,792 cells,
the same netlist as lanes6-06's) was read from ``core_rst_n`` forward, and the
routed netlist of lanes6-07 was read again at the same gate. The raw
reset enters four cells: the first stage of each of its two synchronizers, a
NAND2 with ``test_mode`` (the bypass of ``u_rsync_core_noc``, which case
analysis cuts), and an inverter. That inverter feeds, on two pins, the OA222
that drives the core reset's fan-out (an INVx6 and a BUFx24, and through them
the registers of the FFT and FIR control, the address generator and the output
path):

- first term: inverted ``test_mode`` or inverted ``core_rst_n``;
- second term: ``test_mode`` or the synchronized reset (``u_rsync_core.stable_n``);
- third term: inverted ``core_rst_n`` or the synchronized reset.

The first two terms are ``u_rsync_core``'s test-mode bypass multiplexer; the
third is their consensus, which adds nothing to the function. With
``test_mode`` held at 0 the output is the synchronized reset alone, but the
third term keeps an arc from ``core_rst_n`` that case analysis does not cut,
and sign-off's crossing search follows it to 400 endpoints (registers and
clock-gate enables). In the routed netlist the gate is the same OA222x2
(``_087905_``), behind the input buffer of ``core_rst_n`` and its inverter. At four and two
lanes the same multiplexer is built from a NAND2 with ``test_mode``, which case
analysis cuts. The gate also serves the path from the synchronized reset to
``s_axis_tready``, whose output budget is 360 ps; synthesis names that path as
its latest.

Two trial syntheses of the frozen RTL at six lanes, with settings that were
not kept, did not remove the term:

- lanes6-08: the four synchronizer instances held whole in synthesis (a
  don't-touch on each). Each bypass multiplexer was then built on its own, but
  beside it a gate among its readers was built again from ``core_rst_n``,
  ``test_mode`` and the synchronizer's second stage, as an OA222 with the same
  consensus term, and the netlist grew by about 5,200 cells.
- lanes6-09: the synchronizer module kept as its own module, built in place.
  Synthesis's estimate then missed the core clock by 177 ps, on the path from
  ``u_rsync_core``'s second stage through the module's border to
  ``s_axis_tready``, and the flow's count of cells by unit does not read a
  netlist with hierarchy, so that netlist was not examined further.

The fix belongs to the derivative's closure, after this freeze: either a
bypass multiplexer that synthesis may not restructure, or more room on the
path to ``s_axis_tready``, both confined to logic that only six lanes
elaborates, or a new release of the other levels. The row in signoff/pending
stays until sign-off's crossing search passes.
