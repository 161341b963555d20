release-1.1: the release runs
=============================

The release commit is f17514c. Its layout is power-02 (``make finish gds`` at
03c7565; no later commit changes an input of the flow), and every clean clone
built the same DEF (md5 6409f5d0). Three runs were made from fresh clones, each
with an empty build folder, at eight threads:

- signoff-06, ``make signoff SIGNOFF_FLAGS=--record`` at 405e5bd: GDS, the
  whole sign-off with the figures written to runs/signoff.csv, every own check,
  the final-netlist equivalence, the hand-off and the hand-off SDC check.
- signoff-07, ``make signoff`` at the release commit, with the record compared.
- release, ``make gds handoff-files`` and then
  ``signoff run signoff/dspc.toml --release`` at the release commit (six
  threads for the run, beside signoff-07).

signoff-06
----------

``make signoff`` took 62 minutes, its whole sign-off run 37::

    SIGNOFF PASS dspc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: 10 passed, 0 failed

The record check was not applicable, because the run wrote the figures. The
own checks::

    idle share, specification                     9.997 %  at most 15 %  met
    idle share, release target                    9.997 %  at most 12 %  met
    idle standard cells, release target           2.226 mW at most 3.15 mW  met
    sustained standard cells, release target     22.271 mW at most 25 mW  met
    check_power_ratio: PASS
    SCAN PASS
    RESET PASS
    Verdict: EQUIVALENT (exit 0) ...
    check_handoff_sdc: PASS

signoff-07
----------

``make signoff`` at the release commit ran from 04:35 to 05:45 (70 minutes,
beside the release run); its whole sign-off took 43 minutes::

    SIGNOFF PASS dspc: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 10 passed, 0 failed

The record check passed (22 of 22 figures within 2% of runs/signoff.csv), and
every figure of the report equals signoff-06's but the RTL simulation's run
time. The own checks gave signoff-06's figures: the release's power targets
met, all eight chains shifting with no wrong bit, no unknown control output
after reset, the final netlist EQUIVALENT to the RTL, and the hand-off SDC
within 0.823 ps of sign-off's port slack.

release
-------

``make gds handoff-files`` and the release run took 59 minutes, the run itself
47 at six threads::

    SIGNOFF PASS dspc: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands open: no pending row, and the record, goals and rebuilt checks
passed. The figures equal signoff-06's. The kit has no antenna rules, the
configuration freezes no earlier layout, the block has no hardened level, and
no project fault is listed, which leave the four checks not applicable.

Release 1.0 rebuilt
-------------------

signoff-08 is ``make signoff`` in a clean clone of release 1.0's commit 2204a19,
run after the release 1.1 runs with today's locked files. It took 74 minutes::

    SIGNOFF PASS dspc: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 10 passed, 0 failed

Its record check compared release 1.0's runs/signoff.csv and passed.

Figures against release 1.0
---------------------------

signoff-04 is release 1.0's recorded run; signoff-05 and release 1.0's release
run gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-04
     - signoff-06
   * - setup, func SS (``setup_slack_ns``)
     - +38.2 ps
     - +40.5 ps
   * - setup, func TT / FF
     - +232.9 / +316.4 ps
     - +192.7 / +263.2 ps
   * - setup, shift SS / TT / FF
     - +85.8 / +140.8 / +171.8 ps
     - +96.1 / +150.8 / +181.4 ps
   * - hold, FF (``hold_slack_ns``)
     - +18.6 ps
     - +19.0 ps
   * - hold, TT / SS
     - +29.6 / +47.7 ps
     - +30.2 / +46.8 ps
   * - clock insertion, ``core_clk`` SS / TT / FF
     - 299.1 / 208.9 / 158.8 ps
     - 315.2 / 221.2 / 168.2 ps
   * - clock insertion, ``noc_clk`` SS / TT / FF
     - 80.6 / 56.6 / 43.6 ps
     - 82.6 / 58.0 / 44.6 ps
   * - clock skew, port skew, worst clock slew
     - 61.5, 10.7, 30.1 ps
     - 49.3, 7.9, 32.7 ps
   * - power at TT, sustained window (``power_mw``)
     - 76.19 mW
     - 71.99 mW
   * - of it SRAMs, clock network
     - 49.94, 5.91 mW
     - 49.71, 4.44 mW
   * - standard cells, sustained / idle
     - 26.24 / 3.80 mW
     - 22.27 / 2.23 mW
   * - idle share of sustained
     - 14.5%
     - 10.0%
   * - workload energy
     - 940.8 nJ
     - 888.9 nJ
   * - static IR drop
     - 0.76% (5.32 mV)
     - 0.77% (5.41 mV)
   * - synthesized cells, registers
     - 56,291, 11,310
     - 55,270, 11,312
   * - routed cells, cell area
     - 68,673, 9,242.3 um2
     - 68,528, 9,215.8 um2
   * - die area, utilisation
     - 30,107.8 um2, 56.28%
     - 30,107.8 um2, 56.19%
   * - wire length, vias
     - 501,133 um, 669,356
     - 505,603 um, 660,669
   * - timed endpoints, excepted endpoints
     - 46,919, 2,134
     - 46,949, 1,888
   * - lines, branches covered
     - 99.49%, 98.21%
     - 99.49%, 98.16%
   * - mutants caught, all / control
     - 93.3% / 75%
     - 90.0% / 75%
   * - SLVT share (check-vt)
     - 5.0%
     - 6.0%
   * - scan chains (check-scan)
     - 1,409 to 1,410 flops
     - 1,410 flops each
   * - hand-off SDC against sign-off (check-handoff-sdc)
     - 0.395 ps
     - 0.823 ps
   * - bench: fft2048, period, fir32
     - 3,155, 4,553, 5.985
     - 3,155, 4,553, 5.985

DRC found no violation, routing and LVS were clean, and the die area goal
holds at the frozen outline. The hand-off SDC's largest difference from
sign-off's port slack grew to 0.823 ps (limit 1 ps), on ``core_clk`` setup in
func at SS and FF, because its budgets are counted from one register of each
clock.

Checks of the project seen to fail
----------------------------------

Each check added for this release was run once on a bad input, which was not
committed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make check-power-ratio``, release targets
     - release 1.0's power runs (signoff-04)
     - failed: 14.5% against 12%, 3.80 against 3.15 mW, 26.24 against 25.0 mW
   * - ``make power-breakdown``
     - power runs with one register's line cut, a netlist without it, a
       register clock rewired to a data net, an idle figure raised by
       0.02 mW, a line cut to three fields, missing files
     - failed, each with its message and no breakdown written
   * - power gate checker in ``make bench``
     - the control enable without ``fft_start``, the history enable put back
       to the engine's clock enable, and nine more faults in the gates'
       enables (plan, verification section)
     - failed in the runs that reach the fault; the bench without the checker
       passed each
   * - ``flow/picture.py``
     - a DEF without components; a DEF without nets
     - failed, no picture written
