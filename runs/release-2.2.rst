Release 2.2
===========

Release 2.2 lays out all three levels again after four faults: a FIR coefficient load
between continued packets gave a wrong first output (every level), six lanes filtered 4 to 8
taps slower than their block period, the hand-off views carried the reset synchronizers'
test-mode arcs, and the clock-tree stage left root gates where the tree builder put them.
Pins, outlines and the other functions are those of release 2.1 and the six-lane freeze.

FIR carry after a table load
----------------------------

Lane 0's even output adds ``Y1(k0-1)``, which the post-adders keep in ``carry`` from the
previous block. That sum holds the taps of the block that formed it, and only a new history
cleared it, so after a coefficient load (or a twiddle load and a coefficient load) between
continued packets the first output used the old ``H1``. A table load now marks the next block,
which runs a fourth accumulation between ``Y0`` and ``Y1`` with the chain one word back and
takes lane 0's sum as the carry (b07bc1f). It costs ``T/2`` cycles once; a block that starts a
new history skips it.

The new ``fir_sizes`` sequences (62a9692) failed before the mend at every level, four errors
each, only on the first sample after a load::

    ERROR result beat 551 (packet 37 beat 0): got tlast=0 tuser=01 tdata=0b3bfbdae9780fa4, expected tlast=0 tuser=01 tdata=0b3bfbdaf3a41043
    ERROR result beat 558 (packet 39 beat 0): got tlast=0 tuser=01 tdata=225817500c4df3d2, expected tlast=0 tuser=01 tdata=225817500dee14e5
    ERROR result beat 593 (packet 41 beat 0): got tlast=0 tuser=01 tdata=0184f0a2fdc9e76c, expected tlast=0 tuser=01 tdata=0184f0a2fb75f2e5
    ERROR result beat 601 (packet 43 beat 0): got tlast=0 tuser=01 tdata=d960ba07fe482dd3, expected tlast=0 tuser=01 tdata=d960ba07324b51cb
    BENCH FAIL: 4 errors, 0 header errors, 0 failed assertions, 0 result beats missing, 0 input beats not accepted

Six-lane filter rate
--------------------

A block starts only while the words claimed and staged fit the result buffer, and a block's
words stay claimed for about ``3T/2 + 15`` cycles. With 16 words six lanes held two blocks, so
a pair of blocks took ``max(3T, 3T/2 + 15)`` cycles. The buffer has 32 words at six lanes
(b07bc1f). The fir_rate check of the ``fir32`` run, at 813.8 ps (814.0 ps in the simulator):

.. list-table::
   :header-rows: 1

   * - Taps
     - Bound (block, port)
     - Before, 16 words
     - After, 32 words
   * - 4
     - 0.768 (0.667, 0.768)
     - 0.875
     - 0.768
   * - 6
     - 0.768 (0.750, 0.768)
     - 1.000
     - 0.768
   * - 8
     - 1.000 (1.000, 0.768)
     - 1.125
     - 1.000

At four lanes the check reads 0.768, 1.125 and 1.500, and at two 1.500, 2.250 and 3.000, each on
its bound. Sign-off's gate-level bench builds with the level's lane count (its log prints
``fir rate, 2 lanes``). The project's power gate checker now reads all 32 result word gates at
six lanes; with 16, the new fault ``result_gate_open`` was missed at six lanes, and
``make gate-check-faults`` catches all 18 expectations.

Hand-off views
--------------

The view writer sourced the session file, which left the test pins free, so the functional SDC
set no case analysis. The views' check (3bdc4fa) on release 2.1's committed views found 24
items a view at both levels, among them::

    views/dspc_slow.lib:2233: setup_rising check on core_rst_n against core_clk
    views/dspc_slow.lib:2465: combinational arc from noc_rst_n to output m_axis_tvalid
    views/dspc_slow.lib:2864: combinational arc from core_rst_n to output s_axis_tready
    views/dspc_slow.lib:3252: hold_rising check on test_mode against core_clk

With the pins held, each raw reset still kept a setup check at its first synchronizer stage
(8 items on a two-lane layout), so the writer also cuts the resets. The new views of every
level pass (four lanes)::

    check_views: 0 arcs and checks at resets and held test pins
    check_views: 83 clock-to-output arcs, fast at most 0.555 of slow (limit 0.8)

Root clock gates
----------------

The stage matched ``u_cg_*``, which the lane gates no longer did. With that match the new count
check stops the stage::

    Error: cts.tcl, 24 cts: 6 root clock gates on core_clk, where 4 lanes need 10

The query (140e9b3) finds 10, 8 and 12 gates. Read after the tree, the gates were still not in
the middle: the tree builder had resized every root gate from ICGx2 (to ICGx4 up to ICGx8DC) and
moved it toward its sinks, lane 1's four-lane gate to (23.7, 71.6) um and the control
gate to (162.2, 44.3) um, with their enable registers left at (91.4, 74.0) and (100.8, 74.3).
The unit gates had moved as well, so the plan's placement held for no root gate of these
layouts. The gates are now locked before the tree (9e51ac7), and the stage fails when an enable
register ends more than 3 um from its gate; without the lock it fails on all ten four-lane
gates. Four-lane report::

    root gate gen_cg_lane\[1\].u_cg.u_icg at 91.206 73.440 um, enable register 0.70 um away
    root gate u_cg_control.u_icg at 101.196 73.440 um, enable register 1.40 um away

Runs
----

- signoff-23: ``make signoff SIGNOFF_FLAGS=--record`` at 82ac164 on the layouts before the lock.
  SIGNOFF PASS at both released levels (30 passed); 12 of 12 own checks at four lanes and 11 of
  12 at two (check-handoff-sdc 1.092 ps). Not kept: the root gates had moved, and the six-lane
  run was stopped after its crossings check (the reset crossing OPEN, 406 endpoints).
- signoff-24 and lanes6-10: ``make signoff SIGNOFF_FLAGS=--record`` at 64adb55 with the locked
  gates, the three levels at 8, 6 and 8 threads::

      fast: SIGNOFF PASS dspc_fast: 30 passed; not applicable: antenna, levels, faults, record
      fast: 12 passed, 0 failed, 0 listed misses
      lanes2: SIGNOFF PASS dspc_lanes2: 30 passed; not applicable: antenna, levels, faults, record
      lanes2: 11 passed, 0 failed, 1 listed misses
      fast: 47.5 min, peak 18.7 GB, exit 0
      lanes2: 44.1 min, peak 15.4 GB, exit 0
      lanes6: SIGNOFF FAIL dspc_lanes6 (not signed off): 28 passed; failed: record; open: crossings; not applicable: antenna, rebuilt, levels, faults

  The six-lane record check failed only because its record was written (``note: 20 figures were
  written to runs/signoff.csv``) under the pending row ``dspc_lanes6:record``: ``fail pending/*:
  nothing fails under the pending row dspc_lanes6:record: remove the row``. The row is removed.
  The reset crossing stays open at 406 endpoints. Six-lane figures: setup +24.0 ps in func and
  +41.7 ps in shift at SS, hold +11.3 ps at FF, 77,771 synthesized cells, 2,130 cycles for the
  2048-point FFT (3,683 back to back), 3.998 cycles an output at 32 taps, IR 0.84 / 0.74%,
  90% of all and 85% of control mutants caught. The gate-level bench prints ``fir rate, 6 lanes,
  4 taps: 0.768 core cycles an output, bound 0.768``.
  The two-lane listed miss is the hand-off SDC (``check_handoff_sdc: shift FF hold from inputs:
  +1.340 ps at the worst end``, bar 1 ps); at four lanes the largest difference is 0.590 ps.
  The bench and gate-level runs print the new filter-rate lines, for example at two lanes
  ``fir rate, 2 lanes, 4 taps: 1.500 core cycles an output, bound 1.500``. The routed DEFs::

      dspc_fast    DEF sha256 3a6782d50e0a32f210c11bce3ae9175b62f0b4ddbf6d78d5e4cf0f55c28b7cbf
      dspc_lanes2  DEF sha256 fea9066fdc4c4788e49b5274c546f10cc0df15f9a4433aae908edf8fc0a884ab
      dspc_lanes6  DEF sha256 d0168ceabe79bc36d34453ea1bbfe3493080353cba91e51f1408f5623d21f200

  The testbench's latency lines (3e583f9) came after the four-lane and two-lane runs and
  before the six-lane one; they print and check nothing that sign-off reads.

.. list-table:: Release 2.1 (signoff-21) against release 2.2 (signoff-24)
   :header-rows: 1

   * - Figure
     - dspc_fast 2.1
     - dspc_fast 2.2
     - dspc_lanes2 2.1
     - dspc_lanes2 2.2
   * - Setup at SS, func / shift (ps)
     - +36.2 / +46.2
     - +25.3 / +42.9
     - +27.4 / +36.4
     - +25.2 / +26.8
   * - Hold at FF (ps)
     - +11.9
     - +13.7
     - +13.1
     - +13.0
   * - Idle share
     - 9.5%
     - 8.8%
     - 10.8%
     - 10.2%
   * - SLVT share
     - 7.2%
     - 7.6%
     - 5.6%
     - 4.4%
   * - Spare cells, reach
     - 3.41%, 14.34 um
     - 3.47%, 14.30 um
     - 4.22%, 14.54 um
     - 4.17%, 13.81 um
   * - Hand-off SDC against sign-off (bar 1 ps)
     - 0.297 ps (signoff-22)
     - 0.590 ps
     - 0.772 ps (signoff-22)
     - 1.340 ps, listed miss
   * - Synthesized cells
     - 58,858
     - 57,030
     - 40,258
     - 40,249

Hand-off SDC for each corner
----------------------------

At the release commit the two-lane hand-off SDC missed its 1 ps bar (above): one register could
not stand for both corners' references on this layout. From 068c58c the hand-off has an SDC for
each mode and corner, each with its corner's reference register. ``make check-handoff-sdc``
passes at every level, at most 0.001 ps from sign-off's, and the pending row
``lanes2-check-handoff-sdc`` is removed. signoff-25, the two released levels of ``make signoff``
at 1d04bf3 on signoff-24's layouts, wrote the hand-off of both levels again (run record
handoff-sdc-02).

Open
----

- The crossbar gate's 1,512 registers see their edge about 77 ps after the other registers at SS
  (78 ps at two lanes), so the tree's skew is 86.4 ps; sign-off passes, and another size of the
  locked gate was not tried.
- The six-lane derivative is not signed off (signoff/pending).
- fft-latency-01: the bench's ``fft_sizes`` run at 813.8 ps with the latency lines of the
  testbench, at all three levels (``+test=fft_sizes +period_ns=0.8138``). The first five
  transforms (64 to 1024 points) lie within 1.5 cycles of ``P (I + 10) + 23``; the six
  64-point transforms that follow one another read up to 9.2 cycles more at every level,
  as starts that wait.

.. list-table:: Last input beat to first result beat (fft-latency-01), core cycles
   :header-rows: 1

   * - Points
     - dspc_lanes2
     - dspc_fast
     - dspc_lanes6
   * - 64
     - 148.9
     - 101.3
     - 84.4
   * - 128
     - 319.7
     - 191.1
     - 148.2
   * - 256
     - 575.1
     - 319.0
     - 233.1
   * - 512
     - 1,353.9
     - 713.3
     - 499.9
   * - 1024
     - 2,634.5
     - 1,354.1
     - 925.2
