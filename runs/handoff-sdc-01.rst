handoff-sdc-01: the hand-off SDC's port slack on signoff-19's layout
=====================================================================

We timed release 2.0's four-lane layout at head with sign-off's slack check
(``signoff run signoff/dspc_fast.toml -j 4 --only slack``, 9.0 min) and then ran
``make THREADS=4 handoff-files check-handoff-sdc`` on the same layout, first at
62fd9a1 and then with the fix at d1ac4c1. The layout's DEF has sha256
5245e21f.... Its setup slack at SS (+33.8 ps) and hold slack at FF (+10.6 ps)
are signoff-19's, and the largest port-slack difference before the fix
(0.904 ps) is the one that signoff-19 recorded. No record holds the DEF's
checksum for signoff-19's release layout, so the two DEFs were not compared
byte for byte.

Cause
-----

Sign-off counts each port budget from the register whose midpoint of early and
late clock arrival lies nearest the clock's mean, at each corner on its own. On
this layout the two corners pick registers on different kinds of branch:

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference register of ``core_clk``
     - Branch
     - Early, late arrival (ps)
     - Window (ps)
   * - SS
     - ``u_engine.u_fir_control.gen_result[9].data[20]``
     - gated (``clknet_leaf_1__011984_``)
     - 268.538, 318.361
     - 49.82
   * - FF
     - ``u_stream_in.table_count[4]``
     - ungated (``clknet_leaf_37_core_clk``)
     - 145.802, 168.432
     - 22.63

The 10,652 gated registers have a median window of 49.36 ps at SS and 24.95 ps
at FF, and the 489 ungated ones 44.01 and 22.23 ps. The FF reference's late
arrival therefore sits about 1.1 ps earlier, and its early arrival 1.1 ps later,
than those of a gated register with the same midpoint.

The hand-off SDC can name one reference pin for each port and clock, because
OpenSTA replaces the pin of the earlier delay when a port gets a second one
(seen on a three-register netlist). ``handoff_sdc.py`` therefore picks one
register for both corners and corrects each side by a fixed time. It also held
that time near zero on both sides, for paths under ``set_max_delay
-ignore_clock_latency``. Such a path drops the reference's arrival only when it
ends at an output (``scan_out[7]`` in ``func``, ``s_axis_tready`` from
``core_rst_n`` in ``shift``), and the exceptions bound setup alone. The hold
side has no such path, since ``set_false_path -hold`` covers every crossing and
reset. With zero on the hold side as well, the register had to match both
references' early arrivals and offsets at once. The best one,
``u_fifo.gen_entry[9].word[37]``, is offset -0.049 / +1.756 ps (late, SS / FF)
and -1.248 / -1.248 ps (early), which leaves 0.903 ps on setup.

The other causes that we considered were ruled out by direct comparison:

- The hand-off SPEF is byte-identical to sign-off's
  ``parasitics/SS.spef`` apart from its date line (both from OpenROAD's
  extraction, 73,369 nets). It is not the router's own extraction.
- The hand-off sessions pick the same reference registers as sign-off in both
  modes and at both corners. Their clock arrivals at the 11,141 ``core_clk`` and
  175 ``noc_clk`` registers common to both tables agree within 0.0005 ps (six
  digits in ns). The four lane gates' enable flops and the 140 spare flops are
  sinks in both means alike.
- The budgets are written to 1e-6 ps, and the slack differences are constant
  offsets by class (for example +0.902 / +0.903 ps on all 148 input setup ends
  of ``core_clk`` in ``func`` at SS), which rounding or parasitics would not give.

Fix
---

``handoff_sdc.py`` reads the mode's path-delay exceptions from the SS session's
SDC and holds the correction near zero only on the sides that a
``-ignore_clock_latency`` exception bounds (setup for both modes here). The
register is then free to fit the two references on the hold side.

.. list-table::
   :header-rows: 1

   * - Clock
     - Register, before
     - Register, after
     - Setup, hold correction after (ps)
     - Left, before and after (ps)
   * - ``core_clk``
     - ``u_fifo.gen_entry[9].word[37]``
     - ``u_engine.u_fir_control.gen_staging[0].data[46]``
     - +0.203, -3.400
     - 0.903, 0.265
   * - ``noc_clk``
     - ``u_fifo.out_data[55]``
     - ``u_fifo.out_data[55]``
     - +0.004, +0.019
     - 0.015, 0.015

The two ends that ignore the reference (``scan_out[7]`` in ``func``,
``s_axis_tready`` in ``shift``) now differ from sign-off by the setup correction
alone (-0.203 ps at both corners).

Results
-------

Largest difference at any end of a class, before and after the fix (limit 1 ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup from inputs
     - Setup to outputs
     - Hold from inputs
     - Hold to outputs
   * - ``func`` SS
     - 0.903, 0.261
     - 0.903, 0.261
     - 0.624, 0.266
     - 0.624, 0.266
   * - ``func`` FF
     - 0.903, 0.261
     - 0.903, 0.260
     - 0.625, 0.266
     - 0.625, 0.266
   * - ``shift`` SS
     - 0.904, 0.261
     - 0.904, 0.261
     - 0.624, 0.266
     - 0.624, 0.266
   * - ``shift`` FF
     - 0.904, 0.261
     - 0.903, 0.261
     - 0.625, 0.266
     - 0.625, 0.266

From the check after the fix::

    func   SS     setup from inputs      103.504     103.765   +0.261      0.261   229  pass
    func   FF     hold  from inputs       10.636      10.371   -0.265      0.266   142  pass
    shift  FF     setup from inputs      104.483     104.479   -0.004      0.261   761  pass
    check_handoff_sdc: PASS

The 0.265 ps that remains is the best fit of one register to the two
references. It can only go with a reference pin per corner, which one SDC for
both corners does not carry.

The check was run once on a copy of the SDCs with the ``-max`` input delay of
``s_axis_tdata[0]`` in ``func`` moved from 359.797249 to 361.797249 ps
(``CHECK_HANDOFF_SDC_DIR``). It failed as it should::

    func   SS     setup from inputs      103.504     103.765   +0.261      1.740   229  FAIL
    func   FF     setup from inputs      257.322     257.062   -0.260      2.260   229  FAIL
    check_handoff_sdc: FAIL

Not checked
-----------

- The derivative (signoff-19: 0.577 ps) was not run with the fix.
- Release 2.0's layout at 97bd830 (0.158 ps) was not rebuilt, so we did not
  confirm that both of its references were gated registers.
- The netlist check reports 2,450 drivers without parasitics, as before the fix.
  No port path passes through them, because the slack differences are the
  constant offsets above. Which cells they are was not looked into.
- The build's hand-off files were older than its finish DEF at the start and
  were made again by ``make``. Sign-off's lock check did not run under
  ``--only slack``.
