signoff-02: whole sign-off of flow-02
=====================================

``make finish gds`` at commit 0df3e2b (flow-02, with the ECO stage, word clock gates
and core-only chain ends), then ``signoff run signoff/dspc.toml -j 8 --record``,
32.6 minutes. The verdict line::

    SIGNOFF PASS dspc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths from the report::

    setup func SS  +0.0264 ns  u_engine.u_network.operand[72] -> gen_lane[2].u_lane.re_im_low[17]
    setup shift SS +0.0707 ns
    hold  func FF  +0.0192 ns  u_engine.gen_lane[3].u_lane.im_im[9] -> im_im[11] (scan path)

Other figures: 69,392 placed cells on 9,407 um2 (56.8% of the core with taps
and macros), SLVT 5.1%, clock skew 62 ps, port skew 12 ps, clock slew 27 ps at
TT, IR drop 0.79% (5.5 mV) fed over the ten M9 supply pins, DRC and router
violations 0, 99.5% of lines and 98.2% of branches covered, 90% of all
mutants and 75% of control mutants caught.

Power at TT over the sustained window (4,264.7 to 16,613.4 ns of the workload)
was 76.91 mW, 49.81 mW of it the SRAMs (with the specified 2 mW each), so
27.11 mW of standard cells. The same layout over the idle window (18,392.2 to
20,892.3 ns, a power-only run with that window) drew 25.26 mW, 3.97 mW of
standard cells: 14.7% of sustained, against the limit of 15% (26.4% before the
word clock gates).

What sign-off noted and did not judge: the SRAM has a typical view only, so
paths through it and its power are estimates; the FIFO's Gray coding and
reconvergence are left to the bench; 1,081 of 35,009 compare points of the RTL
check rest on 20,000 random cycles (the lane multipliers); the DRC deck ran on
63 of 315 windows.
