Release 1.3
===========

Release 1.3 is the change request on FIR saturation, made as a metal-only ECO on release 1.2's
layout: FIR results saturate to -32767 .. +32767, and a result that rounds to -32768 or below
leaves as -32767 (16'h8001). Release 1.2's RTL, model, cases, flow and signoff/dspc.toml are
unchanged; the change is eco/fir_symmetric.patch on a copy, and the ECO's scripts and its
sign-off configuration signoff/dspc_eco.toml (runs/eco-01.rst).

Runs
----

- signoff-11: ``make eco-signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit 7471369.
  It rebuilt release 1.2's layout with the DEF checksum of its record, made the ECO (the DEF
  of the working build, sha256 1689fb19...), and its sign-off run wrote the record of
  ``dspc_eco`` and ended ``SIGNOFF PASS dspc_eco: 30 passed; not applicable: antenna, levels,
  faults, record``, with ``frozen`` passing (13 of 13 items). The ECO's own checks
  that followed in the same make all passed (``eco-signoff: 12 passed, 0 failed``, 99 minutes):
  cells, threshold, spares (report), masks, power (22.12 mW sustained, 1.82 mW idle, 8.2%),
  scan, reset, flat timing, equivalence of the copy's synthesis with the changed RTL
  (EQUIVALENT), the hand-off and its SDC (within 0.880 ps of sign-off's port slack).
- signoff-12: ``make signoff`` in a clean clone of the release commit 421395b, beside the
  release run and release 1.1's rebuild. Release 1.2's part ended ``SIGNOFF PASS dspc: 30
  passed``, with the record of 22 figures, and each of its own checks passed (11 counted).
  The ECO's sign-off run, which ran beside it, was killed by the kernel for memory when four
  sign-off runs ran at once (``make signoff`` then counted 11 passed, 1 failed, in 89
  minutes). ``make eco-signoff`` then ran again in the same clone, 71 minutes:
  ``SIGNOFF PASS dspc_eco: 31 passed`` with the record of 22 figures and ``frozen``, and
  ``eco-signoff: 12 passed, 0 failed``.
- release: ``make eco-function eco-handoff-files`` and ``signoff run signoff/dspc_eco.toml
  --release`` in another clean clone of 421395b. The first sign-off run was killed by the
  kernel for memory at the same moment; the second, on the same build,
  ended ``SIGNOFF PASS dspc_eco: 31 passed``, nothing open, in 60 minutes at -j 4.
- signoff-13: ``make signoff`` in a clean clone of release 1.1's commit f17514c after release
  1.3's commits, 88 minutes: ``SIGNOFF PASS dspc: 30 passed``, with its own record, and its own
  checks 10 of 10.
- Release 1.2's commit 27b283e passed ``make signoff`` in a clean clone (signoff-10) while
  release 1.3 was being made, before its release commit. It was not run again after release
  1.3's runs, for lack of time.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-09)
     - Release 1.3 (signoff-11)
   * - Setup at SS, func / shift
     - +31.2 / +91.1 ps
     - +31.2 / +91.1 ps
   * - Hold at FF
     - +18.9 ps
     - +18.9 ps
   * - Patched paths (bit 0 of each part), setup SS / hold FF
     - 
     - +61.3 ps / +54.3 ps at worst (eco-01)
   * - Sustained standard-cell power
     - 22.12 mW
     - 22.12 mW
   * - Idle standard-cell power, share
     - 1.82 mW, 8.2%
     - 1.82 mW, 8.2%
   * - Whole power in the workload window
     - 71.72 mW
     - 71.72 mW
   * - Static IR drop
     - 0.80%
     - 0.80%
   * - Cells synthesized (the reference of equiv)
     - 55,318
     - 55,080 (the patched copy)
   * - Routed cells
     - 71,580
     - 71,580
   * - Cells added, removed, resized, moved (frozen)
     - 
     - 0, 0, 0, 0
   * - Nets rerouted (frozen)
     - 
     - 120
   * - Masks changed
     - all (new base)
     - 9: M1 to M5, V1 to V4
   * - Spare cells used, groups complete
     - 0, 152 of 152
     - 48, 148 of 152
   * - Reach to a complete spare group
     - 14.58 um
     - 25.66 um (bar holds on the base)
   * - Wire length
     - 495,433 um
     - 495,999 um
   * - Coverage, lines / branches
     - 99.49% / 98.16%
     - 99.49% / 98.16%
   * - Mutants caught, all / control
     - 90.0% / 75%
     - 90.0% / 75%
   * - 2048-point FFT, period, 32-tap FIR
     - 3,155 / 4,553 cycles / 5.985
     - 3,155 / 4,553 cycles / 5.985
   * - Clock insertion (SS), skew
     - 313.3 ps, 65.8 ps
     - 313.3 ps, 65.8 ps
   * - Hand-off SDC against sign-off's port slack
     - 0.390 ps
     - 0.880 ps (limit 1 ps)
   * - Die area
     - 30,107.8 um2
     - 30,107.8 um2

The ECO's mask count is nine: M1 to M5 and V1 to V4. The new wires use M2 and M3 only; the old
wires of the rerouted nets left M4, M5, V3 and V4 too (runs/eco-01.rst). Sign-off's ``frozen``
check held base layers, pins, pin order, outline, ports and M6 to M9 and V5 to V8, with 0
cells added, removed, resized or moved and 120 nets rerouted.

Equivalence of 1.3 is a chain: ``make eco-equiv`` proved the copy's synthesis equal to the
changed RTL in the equivalence checker, with the synthesis stages as hints, and sign-off's
``equiv`` proved the ECO's routed netlist equal to that synthesis, in functional mode with scan
held off. Sign-off's ``rtl`` check compared the routed netlist with the changed RTL.
