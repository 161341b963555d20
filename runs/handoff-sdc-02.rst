handoff-sdc-02: a hand-off SDC for each corner
==============================================

Release 2.2's hand-off SDC counted each clock's port budgets from one register for SS and FF
and moved the port delays by a fixed time (handoff-sdc-01). On release 2.2's two-lane layout
sign-off's reference registers of ``core_clk`` sit on differently gated branches of the tree,
behind a FIR result word gate at SS and behind the twiddle gate at FF, and no register fitted
both corners within 1 ps. signoff-24 read::

    check_handoff_sdc: func FF hold from inputs: +1.340 ps at the worst end, 1.340 ps at most at any end

At 068c58c ``scripts/handoff_sdc.py`` writes each mode's SDC once for each corner,
``dspc_func_slow.sdc`` and ``dspc_func_fast.sdc``, ``dspc_shift_slow.sdc`` and
``dspc_shift_fast.sdc``. Each holds the constraints that its corner's session wrote, with the
reference register that sign-off takes at that corner and no correction, and names the register
and its arrival in its head. The two files of a mode differ only in the reference pins (318
lines of ``func`` at two lanes); the script fails when the sessions differ in anything else.
``make check-handoff-sdc`` times each corner with its own file, and fails on a file whose first
line names another corner.

Runs
----

``make LEVEL=... THREADS=4 handoff-files``, then ``make LEVEL=... check-handoff-sdc`` on the
routed layouts of signoff-24 (four and two lanes) and lanes6-10 (six lanes), with sign-off's
timing tables of those runs. The layouts were not changed; the DEFs are the ones that
runs/release-2.2.rst lists. ``make LEVEL=... handoff`` then wrote the hand-off's reports and
``NOTES.txt`` of both released levels again from signoff-24's runs: 35 files a level, where
release 2.2's hand-off had 33. Against release 2.2's ``NOTES.txt`` every file kept its SHA-256
but the two SPEF files, which were extracted again from the same DEF, and the SDCs. A further
extraction of the two-lane DEF differs from the hand-off's SPEF in its ``*DATE`` line alone.

.. list-table:: Largest difference from sign-off's port slack, ps (bar 1 ps)
   :header-rows: 1

   * - Level
     - One SDC a mode (signoff-24, lanes6-10)
     - One SDC a mode and corner (068c58c)
   * - dspc_fast
     - 0.590
     - 0.000
   * - dspc_lanes2
     - 1.340 (FAIL)
     - 0.001
   * - dspc_lanes6
     - 0.237
     - 0.001

The figure is the larger of the worst-slack difference and the difference at any single
endpoint, over setup and hold, paths from inputs and to outputs, both modes and both corners.

.. list-table:: Reference registers of ``core_clk`` in ``func``
   :header-rows: 1

   * - Level
     - SS
     - FF
   * - dspc_fast
     - ``u_engine.u_fir_control.gen_staging[3].data[59]``, 274.318 / 325.440 ps
     - ``u_engine.u_twiddle.operand[19]``, 145.279 / 170.913 ps
   * - dspc_lanes2
     - ``u_engine.u_fir_control.gen_result[0].last``, 269.274 / 316.452 ps
     - ``u_engine.u_twiddle.operand[22]``, 141.398 / 165.350 ps
   * - dspc_lanes6
     - ``u_engine.gen_lane[4].u_lane.im_im_high[3]``, 314.788 / 371.527 ps
     - ``u_engine.u_network.bypass[56]``, 169.106 / 196.996 ps

Arrivals are early / late, as the heads of the files give them.

Two-lane output::

    func   FF     hold  from inputs       13.589      13.589   +0.000      0.000   138  pass
    func   FF     hold  to outputs        63.470      63.470   -0.000      0.000    82  pass
    check_handoff_sdc: PASS

Bad inputs
----------

At two lanes, with ``CHECK_HANDOFF_SDC_DIR`` pointing at scratch copies:

- Release 2.2's joined SDC of each mode given as both corners' files (its first line made to
  name the corner): FAIL, 1.340 ps, as in signoff-24.
- The SS and FF files swapped: FAIL, ``dspc_func_slow.sdc is not an SDC of corner SS``, at every
  session. With the first lines edited to match, FAIL on every row, up to 4.443 ps at single
  endpoints (hold at SS) and 3.367 ps on the worst slack (setup at FF).
- ``handoff_sdc.py`` given the ``func`` session at SS and the ``shift`` session at FF: exit 1,
  ``the SS and FF sessions wrote other constraints besides the reference pins``.

signoff-25
----------

The two released levels' part of ``make signoff`` (``make LEVEL=fast THREADS=8 signoff-level``
and ``make LEVEL=lanes2 THREADS=6 signoff-level`` side by side, without ``--record``) at
1d04bf3, the commit that removes the pending row, on the same routed DEFs (sha256 3a6782d5...
and fea9066f...)::

    fast: SIGNOFF PASS dspc_fast: 31 passed; not applicable: antenna, levels, faults
    fast: 12 passed, 0 failed, 0 listed misses
    lanes2: SIGNOFF PASS dspc_lanes2: 31 passed; not applicable: antenna, levels, faults
    lanes2: 12 passed, 0 failed, 0 listed misses
    fast: 50.7 min, peak 22.0 GB, exit 0
    lanes2: 45.7 min, peak 12.2 GB, exit 0

The record check compared the figures with signoff-24's record (22 of 22 items at each level),
and the worst setup and hold slacks are signoff-24's (+25.3 / +13.7 ps at four lanes, +25.2 /
+13.0 ps at two). Its hand-off SDC check read at most 0.000 ps at four lanes and 0.001 ps at two.
The hand-off of both levels, reports and ``NOTES.txt`` included, is this run's; its timing views
equal the committed views byte for byte. The six-lane level was not run again.
