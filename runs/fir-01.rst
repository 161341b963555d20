fir-01: the derivative's 32-tap filter figure
=============================================

The derivative's sign-off figure for the 32-tap filter is 11.992 cycles an
output against a goal of 12.0 (signoff-20). The plan gave the rate of ``3T/8``
but not the 0.008 below it. We ran the testbench's filter tests on the RTL at
62fd9a1 to find where the 0.008 comes from and what delay would use it up. The
derivation is in the plan, section "Filter at two lanes".

What was run
------------

- ``make LEVEL=lanes2 BUILD=build THREADS=4 bench``, the whole bench of the
  derivative at the bench's period of 904 ps. All 12 runs passed.
- ``dspc_tb +test=fir32`` on its own at 813.8 ps (the period that sign-off
  gives) and at 814.0 ps, at both levels. The four-lane bench was built with
  ``make LEVEL=fast``.
- The same test and ``+test=fir_sizes`` with a probe bound into the
  testbench. The probe logs every block start, result-buffer write, output
  FIFO write and port beat. A second build of the probe holds back one block
  start, every block start or ``m_axis_tready``, with the simulator's
  ``force``. The probe is a scratch file outside the repository and is not
  committed. The locked bench files were not changed.

Printed figures
---------------

.. list-table::
   :header-rows: 1

   * - Core period
     - ``dspc_lanes2``
     - ``dspc_fast``
   * - 904 ps (``make bench``)
     - 11.989
     - 5.985
   * - 813.8 ps
     - 11.992
     - 5.986
   * - 814.0 ps
     - 11.989
     - 5.984

The 813.8 ps figures equal sign-off's (11.992 in signoff-20, 5.986 in
signoff-19). The simulator's step is 1 ps, so the 813.8 ps clock runs at
814.0 ps. The probe shows block starts 39.072 ns apart, which is 48 cycles of
814.0 ps. The testbench divides by 813.8 ps, so the figure comes out 0.025%
high::

    PROBE start 0 t=42.735 cyc=53 staged=2 claimed=0
    PROBE start 1 t=81.807 cyc=101 staged=2 claimed=2
    PROBE port 8 t=253.442
    PROBE start 511 t=20008.527 cyc=24581 staged=2 claimed=2
    PROBE port 1023 t=20064.692
    FIGURE fir32_cycles_per_output 11.992

Schedule against the formula
----------------------------

The plan predicts the span of the result-buffer writes in the window as
``S = (L/2 - 5) x 3T/2 + 1`` cycles for a packet of ``L`` words, with ``L``
even, and ``((L - 1)/2 - 4) x 3T/2`` for ``L`` odd. ``q`` is the span at the
port less ``S``, in cycles of 814.0 ps. ``test=fir_sizes`` prints no figure,
so its figures are the testbench's fir32 rule applied to the probe's port
times.

.. list-table::
   :header-rows: 1

   * - Case, taps, words
     - Block gaps
     - ``S`` predicted
     - ``S`` measured
     - ``q``
     - Figure, 813.8 ps
   * - fir32, 32, 1,024 (two lanes)
     - 511 x 48
     - 24,337
     - 24,337
     - +1.14
     - 11.992
   * - fir32, 32, 1,024 (four lanes)
     - 255 x 48
     - 12,147
     - 12,147
     - +1.34
     - 5.986
   * - fir_sizes, 4, 64 (two packets)
     - 6
     - 163
     - 163, 163
     - -0.22, +1.31
     - 1.480, 1.494
   * - fir_sizes, 6, 64
     - 9
     - 244
     - 244
     - +0.16
     - 2.220
   * - fir_sizes, 10, 64
     - 15
     - 406
     - 406
     - -0.59
     - 3.686
   * - fir_sizes, 64, 64 (two packets)
     - 96
     - 2,593
     - 2,593, 2,593
     - +0.67, -0.86
     - 23.585, 23.571
   * - fir_sizes, 4, 6, 10, 64, 13 words
     - as above
     - 12, 18, 30, 192
     - 12, 18, 30, 192
     - -1.11 to +0.71
     - 1.536 to 24.000

Every block gap within a packet is ``3T/2``. The other gaps in fir_sizes
(38 to 158 cycles) fall between packets. Every ``q`` of an even packet lies
within the plan's bound of about -1.0 to +2.1 cycles. A packet of 13 words
ends on the first word of a block, so its ``q`` lacks the port's spacing of
a pair (+0.54 cycles) and lies within about -1.5 to +1.5 cycles. At 32 taps the formula gives
``12 - (23 - 1.14) / 2030 = 11.9892`` at the true period and 11.9922 after the
clock step, which matches the printed 11.992.

Delays
------

Each delay was applied once to the two-lane fir32 run at 813.8 ps. Every run
still ended with ``BENCH PASS``, since the testbench checks the data and not
the figure.

.. list-table::
   :header-rows: 1

   * - Delay
     - Block gaps
     - Figure
   * - none
     - 511 x 48
     - 11.992
   * - block 200 held 1 cycle
     - one of 49
     - 11.993
   * - block 200 held 10 cycles
     - one of 58
     - 11.997
   * - block 200 held 14 cycles
     - one of 62
     - 11.999
   * - block 200 held 15 cycles
     - one of 63
     - 12.000
   * - block 200 held 16 cycles
     - one of 64
     - 12.000
   * - block 200 held 17 cycles
     - one of 65
     - 12.001
   * - block 200 held 18 cycles
     - one of 66
     - 12.001
   * - block 200 held 20 cycles
     - one of 68
     - 12.002
   * - block 511 held 16 cycles
     - one of 64
     - 12.000
   * - block 2 held 40 cycles
     - one of 88
     - 11.992
   * - every block held 1 cycle
     - 511 x 49
     - 12.242
   * - ``m_axis_tready`` low 100, 400, 550 or 600 ns from 10 us
     - 511 x 48
     - 11.992
   * - ``m_axis_tready`` low 650 ns
     - one of 81
     - 12.008
   * - ``m_axis_tready`` low 700 ns
     - one of 142
     - 12.038
   * - ``m_axis_tready`` low 800 ns
     - one of 265
     - 12.099

With ``m_axis_tready`` high, at most four result words were claimed at a
time. A 600 ns hold took the claim to 16 words without stopping a block.

Not checked
-----------

- A history read meeting a history write was not injected. The figure of
  about 12.74 in the plan is computed from three lost cycles a block.
- Delays on the input side (``s_axis_tvalid`` gaps) were not injected, and
  neither was the four-lane build.
- The figure was not measured on a gate-level netlist. Sign-off's own bench
  run was not repeated, and its 11.992 is only matched by the single run at
  813.8 ps.
- The fir32 case holds one packet of 1,024 words, and no other 32-tap packet
  length was run. The formula was checked at 13 and 64 words only through
  fir_sizes.
