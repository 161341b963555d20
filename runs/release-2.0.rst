Release 2.0
===========

Release 2.0 is the 1228.8 MHz speed grade of the block: release 1.3's function, outline and
pins with ``core_clk`` at 813.8 ps, signed off with signoff/dspc_fast.toml. The layout is
fast-02 (runs/fast-02.rst), whose tree taps each SRAM clock at its gate and whose ECO stage
repairs hold to 12 ps. No RTL changed for the grade. The release commit is 97bd830; every
clean clone of it at eight threads builds the same DEF:

    DEF sha256 cca6aa5ba226adfdff128c360453f6ddd4b0a3c3842bcc0f79d14de8ad44409a

Runs
----

Memory is the summed resident memory of the run's processes, sampled every 10 s; times are
wall-clock at eight threads unless the line says otherwise.

- signoff-14: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit f7a1d2a.
  Sign-off wrote the record of runs/signoff.csv (20 figures) and ended ``SIGNOFF PASS
  dspc_fast: 30 passed; not applicable: antenna, levels, faults, record``; ``make signoff``
  counted 11 passed and 0 failed. 60 minutes; peak 16.7 GB over the last 40 minutes, which
  were sampled (from the hand-off files on); a CI dry run ran beside it for ten minutes before
  that.
- signoff-15: ``make signoff`` in a clean clone of the release commit 97bd830: ``SIGNOFF PASS
  dspc_fast: 31 passed; not applicable: antenna, levels, faults``, with the record of 22
  figures passing; ``make signoff`` counted 11 passed and 0 failed. 70 minutes, with the
  release run and release 1.2's rebuild beside it; peak 18.7 GB.
- release: ``make gds handoff-files`` and ``signoff run signoff/dspc_fast.toml --release -j 4``
  in another clean clone of 97bd830: ``SIGNOFF PASS dspc_fast: 31 passed``, nothing open. 71
  minutes; peak 12.3 GB.
- The three clones built the DEF above.

``make signoff`` runs one sign-off at a time, but for the project's power check, which runs the
sustained and idle windows side by side on half the threads each; the peak above includes
them, and leaves more than half of the machine's 47 GB free. Three runs side by side, as here,
reached 45.4 GB of the machine's memory, so a memory guard (a shell loop outside the project
that stops a run's processes while more than 43 GB is in use and resumes them below 32 GB)
stopped the last one started, release 1.2's rebuild, for 21 minutes until the others had
passed their peak.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-12)
     - Release 2.0 (signoff-14)
   * - Core clock
     - 904 ps (1105.92 MHz)
     - 813.8 ps (1228.8 MHz)
   * - Setup at SS, func
     - +31.2 ps (3.5% of the period)
     - +34.6 ps (4.3% of the period)
   * - Setup at SS, shift
     - +91.1 ps
     - +44.4 ps
   * - Hold at FF
     - +18.9 ps
     - +12.0 ps
   * - Clock insertion delay at SS, skew
     - 313.3 ps, 65.8 ps
     - 274.3 ps, 35.8 ps
   * - Sustained standard-cell power
     - 22.12 mW (20.0 pJ a cycle)
     - 23.53 mW (19.2 pJ a cycle)
   * - Idle standard-cell power, share
     - 1.82 mW, 8.2%
     - 2.24 mW, 9.5%
   * - Whole power in the workload window (SRAMs included)
     - 71.72 mW
     - 76.42 mW
   * - Static IR drop
     - 0.80%
     - 0.79%
   * - Synthesized / routed cells
     - 55,318 / 71,580
     - 58,858 / 71,708
   * - Cell area
     - 9,614.8 um2
     - 9,587.7 um2
   * - SLVT
     - 5.6%
     - 7.6%
   * - Floorplan utilization
     - 52.14%
     - 52.84%
   * - Hold buffers
     - not counted
     - 5,150
   * - Spare cells, reach
     - 2,736 (3.82%), 14.58 um
     - 2,736 (3.82%), 14.53 um
   * - Pins, pin order, outline, ports
     - release 1.2's
     - 0 changes against release 1.3 (frozen)
   * - Bench: 2048-point transform, period, 32-tap filter
     - 3,155 / 4,553 cycles, 5.985
     - 3,156 / 4,709 cycles, 5.986
   * - Coverage, mutants
     - 99.49 / 98.16%, 90.0 / 75%
     - 99.49 / 98.16%, 90.0 / 75%
   * - Hand-off SDC against sign-off's port slack
     - 0.880 ps
     - 0.158 ps

Release 1.3's figures are those of its ECO layout, which are release 1.2's (signoff-09,
signoff-12). Its power a cycle is 22.12 mW over 1105.92 MHz; release 2.0's target is 27.0 mW,
22.0 pJ a cycle. The bench figures count core cycles; the period rose because the results leave
at the unchanged 800 MHz network clock, which takes 157 more core cycles for a transform's
1,024 result beats.

Older releases
--------------

After the release commit, releases 1.3 and 1.2 were rebuilt with ``make signoff`` at eight
threads, each in a fresh clone in a scratch folder of its own outside the working copies
(``/var/cache/dspc/scratch/dspc-1.3`` and ``dspc-1.2``). Sign-off finds no locked
copy to compare the project with in such a folder, so its lock check counted as not
applicable.

- signoff-16, release 1.2 at 27b283e: ``SIGNOFF PASS dspc: 29 passed; not applicable: lock,
  frozen, antenna, levels, faults``, its record of 22 figures passing; ``make signoff`` counted
  11 passed and 0 failed. The DEF has the recorded checksum 54599d08... 97 minutes, 21 of them
  stopped by the memory guard, beside signoff-15, the release run and, from its 50th minute,
  release 1.3's rebuild; peak 22.3 GB.
- signoff-17, release 1.3 at 421395b, which signs off release 1.2's layout and the ECO on it:
  ``SIGNOFF PASS dspc: 29 passed; not applicable: lock, frozen, antenna, levels, faults`` for
  the base and ``SIGNOFF PASS dspc_eco: 30 passed; not applicable: lock, antenna, levels,
  faults`` for the ECO, with ``frozen`` and both records (22 figures each) passing. ``make
  signoff`` counted 12 passed and 0 failed, the ECO's own checks 12 of 12 among them. The base
  DEF has the checksum 54599d08... and the ECO's 1689fb19..., as recorded. 88 minutes, with
  release 1.2's rebuild beside it for its first 48 minutes; peak 28.1 GB, with the ECO's
  sign-off beside the base's, and never stopped by the guard.
