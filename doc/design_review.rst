Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row is a failing case they worked through, its
severity, what the plan does about it and the test or run that covers it. Bench
runs are named by their plusargs (``test=NAME``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - FIR pre-sum ``X0+X1`` and ``H0+H1`` are 17 bits. With
       ``x(2k) = x(2k+1) = 30000`` the pre-sum is 60000, which a 16-bit
       multiplier wraps, so every odd output is wrong.
     - serious
     - Lane multiplier takes 18-bit signed operands. ``H2`` is stored as
       17-bit values, one per T1 word. The 40-bit accumulator bound for
       17-bit operands and 64 taps is derived in the plan.
     - ``test=fullscale`` (fir_fullscale case), model's subfilter check
   * - R2
     - Pass 0 had no read shift. DC input of 16384 gives ``X[0]`` = 65536 in
       pass 0, which saturates.
     - serious
     - The input interface measures the largest input magnitude while
       loading; it sets pass 0's read shift, counted in the exponent.
     - ``test=fullscale`` (fft_fullscale case)
   * - R3
     - FIR lanes refilled one sample a cycle at each accumulation: 7.125
       cycles an output at 32 taps instead of 6.
     - serious
     - All lane sample registers load in parallel from the block register at
       the first cycle of each accumulation; no bubble between accumulations.
     - ``test=fir32`` prints ``fir32_cycles_per_output`` (goal at most 6.0)
   * - R4
     - A configuration packet accepted during an unload lets FIR history or a
       new size overwrite a result that is still leaving.
     - serious
     - A configuration header waits until the last result has been sent into
       the FIFO and the engine is idle; the output path keeps its own size and
       mode.
     - ``test=switch``
   * - R5
     - A reset of one domain alone races the FIFO pointers, and a pointer
       jump changes several Gray bits at once.
     - serious
     - Both resets are synchronized into both domains; the FIFO reset
       handshake clears a pointer only while the peer has stopped; each side
       stays idle until both pointers read zero.
     - ``test=reset_core``, ``test=reset_noc``
   * - R6
     - The synchronous reset never reaches flops behind root clock gates,
       because reset turns the gates off.
     - serious
     - The synchronized reset forces every root gate open; a reset lasts at
       least four cycles of its clock.
     - four-state reset simulation; ``test=reset_core``
   * - R7
     - Delaying the SRAM clock behind the wrapper registers makes the 50 ps
       input hold worse (about 3,700 hold buffers).
     - serious
     - SRAM clock pins hang on the register tree about two buffer stages
       ahead of their wrapper registers.
     - clock tree run: hold at FF on SRAM pins and hold buffer count, in
       runs/
   * - R8
     - Back-to-back 2048-point transforms come one every about 4,580 cycles,
       not 3,100, because a transform holds both buffers.
     - serious
     - Not changed. In-place computation in one buffer needs more bank
       accesses than four banks give. The 3,100 cycles is the transform time;
       the interface and plan state both figures.
     - ``test=workload`` prints ``fft2048_cycles`` (goal at most 3,200) and
       ``fft2048_period_cycles``
   * - R9
     - Only the Gray pointers had a crossing bound; FIFO data words and reset
       notices would be timed as synchronous paths.
     - moderate
     - ``set_max_delay -ignore_clock_latency`` of 904 ps and a hold false path
       on every crossing; no clock groups.
     - sign-off checks crossings and constrained
   * - R10
     - After a core reset in the middle of a configuration packet, the next
       beat is decoded as a header and can reconfigure the block.
     - moderate
     - The header carries a fixed check field; a packet start without it is
       dropped up to ``tlast`` and flagged.
     - ``test=reset_core``, ``test=malformed``
   * - R11
     - The plan said a butterfly's words always lie in four banks; in the last
       pass of a ``4^k`` size and in the radix-2 pass they are two words.
     - moderate
     - Plan corrected.
     - model's bank check over every pass, size and legal LANES

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - FIR lanes round and saturate the subfilter sums before the
       post-adders. With ``h = {0x7FFF, 0, 0, 0}`` and a constant input of
       30000, ``Y2`` saturates and odd outputs read 2768 instead of 29999.
     - serious
     - Lanes pass unrounded 40-bit sums; the 42-bit post-adders form ``y``,
       and shift, rounding and saturation are applied once. The model checks
       the subfilter form against the direct convolution.
     - ``test=fullscale`` (fir_fullscale case)
   * - S2
     - Synchronizing only the release of a reset lets its assertion reach
       running logic inside a setup window, so one-hot state can lose its bit.
     - serious
     - Both edges of each reset are synchronized into each domain before
       logic, port gating or the peer use it.
     - sign-off crossings (reset scheme); ``test=reset_core``,
       ``test=reset_noc``
   * - S3
     - A core reset withdraws a beat already offered on ``m_axis`` while
       ``m_axis_tready`` is low, which AXI4-Stream forbids.
     - serious
     - The east output register keeps an offered beat until it is accepted;
       only the FIFO words behind it are flushed.
     - ``test=reset_core`` with ``m_axis_tready`` low and a port assertion
   * - S4
     - FIR packets had no defined length and history between packets was
       undefined, so two antenna streams could mix.
     - moderate
     - ``tlast`` ends a FIR packet of any length; the result has the same
       length; history starts at zero unless ``continue`` is set.
     - ``test=fir_sizes``
   * - S5
     - After a core reset, the rest of a cut input packet is taken as a new
       packet in an undefined mode.
     - serious
     - After a core reset, sample beats are discarded until a valid mode
       packet and its table load have completed.
     - ``test=reset_core``

Layout review
-------------

These findings came from reading the signed-off flow-03 layout and its flow.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Finding
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - The route stage accepted any global-route overflow and went on to
       detailed routing, so a crowded layout would be judged only at the end.
     - moderate
     - The stage sums the tracks over the margins from the congestion report
       and stops before detailed routing on any. Routability-driven placement
       and graded margins took the frozen netlist from 267 tracks to none.
     - route stage of flow-04; a copy of the settings with 0.85 margins
       stopped it (runs/flow-04.rst)
   * - L2
     - Synthesis kept constant and equal registers after the freeze, which
       cost cells, chain length and idle clock power.
     - minor
     - The register-keep policy is off: 101 register bits fewer. Sign-off's
       RTL check pairs the rest with no ``[[retimed]]`` entry.
     - signoff-04 (rtl, equiv, size)
   * - L3
     - Eight mutants survived every draw, two groups of them reachable.
     - moderate
     - The bench kills the flush survivor with a network reset during a
       waiting unload. Clock-gate assertions in the project's bench build
       catch the look-ahead and ``read_pending`` mutants. The others are
       listed in the plan's verification section.
     - ``test=reset_noc``, ``make bench``, signoff-04 (mutants)
   * - L4
     - The lane multipliers rested on random cycles at sign-off, and the
       netlist after the ECO stage was never proved equal to the RTL.
     - moderate
     - ``make signoff`` proves the final netlist equal to the RTL with scan
       held off.
     - ``make equiv-final`` in signoff-04
   * - L5
     - The layout picture did not show where the units sit.
     - minor
     - runs/placement.png colours each cell by unit; the plan's floorplan
       section reads it.
     - ``make placement-picture``

Power review
------------

These findings came from tracing the release 1.1 clock-gating change (the plan's
clock gating section) cycle by cycle against the specification, with a bench
copy that ran free-running copies of the FFT control and the address generator
beside the gated ones.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Finding
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The control gate lost the edge after every transform start. In the
       ``fft_start`` cycle neither the look-ahead nor ``running`` was set, so
       the FFT control and the address generator froze for one cycle and each
       transform ran a cycle late (fft2048 3,156 cycles, period 4,555). Results
       stayed exact.
     - serious
     - ``fft_start`` joins the control gate's enable. Figures are back to 3,155
       and 4,553, and the gated units match their free-running copies on every
       cycle of all twelve runs.
     - power gate checker (control gate open on every edge that the units
       need, and the free-running copies), ``make bench``
   * - P2
     - Nothing checked the new gates: the control gate, the FIR-only history
       gate shut during transforms, the lane sum and input word gates. Power
       faults such as the history enable put back to the old term would pass
       the bench.
     - moderate
     - A second checker, bound only in the project's bench build beside the
       locked one, asserts each new gate shut through the idle window and
       open on every load. Each assertion was seen to fail on a faulty copy of
       the RTL.
     - ``make bench``
   * - P3
     - The lane and the input interface had no test enable for their word
       gates, so shift mode would stop at a shut gate.
     - serious
     - Both take ``test_mode | scan_en`` like the other gates.
     - ``make check-scan``
   * - P4
     - The post-adder paths from the lane sums to the even and odd outputs
       had 41.7 and 44.2 ps of slack in release 1.0. They now launch behind
       two gates in series and capture on the history branch.
     - moderate
     - None needed: sign-off's setup check holds them, with no path under
       +40.5 ps in func at SS.
     - signoff-06 (slack)
   * - P5
     - The head, table and FIR sample word gates take enables through the
       input interface's ``take`` and the FIR control's input ready, which now
       end at a clock-gate enable rather than a register's data pin.
     - moderate
     - None needed: sign-off's setup check holds them, with no path under
       +40.5 ps in func at SS.
     - signoff-06 (slack)
   * - P6
     - The plan stated that the start edge always found the gate open, gave
       the idle cap without the share that binds at 25.0 mW, overstated the
       share of holding registers in both windows and left the output path's
       control out of the idle list.
     - minor
     - Plan corrected.
     - plan, clock gating and power sections
   * - P7
     - History gate opened for FIR blocks alone: a block start, the last
       output word, FFT-to-FIR and FIR-to-FFT changes, ``continue`` and a
       configuration word. No fault: ``plan_valid`` covers the first block
       load, ``draining`` the last output word, a mode change always clears the
       carry through ``fir_clear``, and the shift and rounding copies reload
       long before their first use.
     - none
     - none
     - ``test=switch``, ``test=fir_sizes``, power gate checker
   * - P8
     - Lane sum gates. No fault: the enable is the sum's only load condition
       and comes from a register that resets low.
     - none
     - none
     - power gate checker
   * - P9
     - Control gate after done, at mode changes and at reset. No fault:
       ``done`` clears on an edge that ``running`` still opens, the requests
       and read tracking are empty by then, and the reset holds the gate open.
       The FIR block start term is needed: without it eight FIR runs fail.
     - none
     - none
     - power gate checker, ``make bench``
   * - P10
     - Input words holding their value where they used to load. No fault: the
       head and skid words are read only while valid, and the other three
       words load on the same conditions as before.
     - none
     - none
     - ``test=malformed``, ``test=backpressure``, ``test=reset_core``
   * - P11
     - Four-state reset with the new gates. No fault: no unknown value after
       600 core and 450 network cycles.
     - none
     - none
     - ``make check-reset``
   * - P12
     - Look-ahead enable timing from the leaf flops to the gate. The new terms
       are flops, apart from ``start_now`` (about three levels) and the FIR
       control's ``start`` (about seven, with 239 ps to spare at
       ``plan_valid`` in release 1.0).
     - minor
     - None needed: sign-off's setup check holds them, with no path under
       +40.5 ps in func at SS.
     - signoff-06 (slack)
   * - P13
     - Scan shift and capture with the new gates. No fault: the test enable
       opens every gate in both, and the enable flops are on the chains.
       The new enables cannot be observed in test mode, which costs fault
       coverage only.
     - none
     - none
     - ``make check-scan``

Symmetric FIR saturation review
-------------------------------

These findings came from the change that clamps FIR results at -32767 (the
interface document, Result packets), applied to a copy of the release by
``make eco-source``. We ran the copy's bench (``make eco-bench``), the release
RTL on the copy's cases (``make eco-bench-base-fails``) and two checks that are
not kept in the project. The first drove the post-adders of the patched
network with boundary values at every ``out_shift`` and compared the results
with the copy's model. The second was a functional simulation of the release
1.1 final netlist, once as built and once with the planned metal change
modelled at the ``output_word`` D pins.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Exact results at the limits with ``out_shift`` 0. Four taps of 1 and
       an input repeating every four samples give ``y`` = 32767, 32768,
       -32767, -32768 and -32769 in the real and imaginary parts of both
       samples of a beat. No fault: they leave as ``16'h7FFF``,
       ``16'h7FFF``, ``16'h8001``, ``16'h8001`` and ``16'h8001``. The
       release RTL gives ``16'h8000`` for the last two (result packet 13
       beat 1 of ``test=fullscale``: ``80007fffa0006000`` where
       ``80017fffa0006000`` is expected).
     - none
     - None needed. The clamp gives ``16'h8000`` below -32768, and bit 0 is
       then set for that and for an exact -32768 alike.
     - ``make eco-bench`` ``test=fullscale`` (fir_fullscale case),
       ``make eco-bench-base-fails``
   * - E2
     - Results that round onto the limits, and the 42-bit width. At
       ``out_shift`` 1, ``y`` = -65537 (-32768.5) rounds half up to -32768,
       -65535 (-32767.5) to -32767, -65538 to -32769 and 65535 (32767.5) to
       32768. No fault: the rounding constant is added in the post-adders
       before the shift, so a carry into bit 15 reaches the clamp, and all
       four leave as ``16'h8001`` or ``16'h7FFF``. The constant is at most
       2^30 and the post-adder values stay below 2^40 even with lane sums
       at their 40-bit limit, so no carry leaves the 42 bits. Over
       ``out_shift`` 0 to 31 the network drive gave the model's result for
       all 5,888 values (the first and last value rounding onto each limit,
       their neighbours, values up to 2^39 - 1 in magnitude and random
       ones). The release RTL differed in 1,441 of them, each at -32768 or
       below.
     - none
     - None needed. From ``out_shift`` 23 on no filter reaches either limit,
       because ``|y|`` stays below 2^37.
     - ``make eco-bench`` ``test=fullscale`` (the ``out_shift`` 2 packets
       take -131074, -131071, -131070, -131075 and 131070); other shifts
       only by the network drive
   * - E3
     - FFT results, the B0 bypass and the block exponent. No fault:
       ``output_word`` feeds only the FIR result buffer, while the bypass
       and the lanes keep their own saturation to -32768 to 32767, and the
       exponent comes from the sequencer. The copy's FFT cases are the
       release's, byte for byte, and pass. Note that no transform result
       goes beyond 32764 in magnitude (the plan, FFT arithmetic), so no
       case has an FFT result of -32768 and the unchanged path rests on
       reading the RTL.
     - none
     - None needed in the RTL. The interface sentence "FFT results keep the
       full 16-bit range" now reads "FFT results are not changed".
     - ``make eco-bench`` ``test=fft2048``, ``test=fft_sizes``,
       ``test=fullscale`` (fft_fullscale case), ``test=workload``,
       ``test=switch``
   * - E4
     - Timing of the metal change. In sign-off's SS setup timing of the
       power-02 layout the ``output_word`` D pins have at least 313.2 ps of
       slack. Per part, bits 1 to 15 have 313.2, 316.3, 317.1 and 363.6 ps
       and bit 0 has 332.2, 320.5, 330.6 and 367.4 ps. The new bit 0 adds
       four levels and up to 15 um of wire after the latest of bits 1 to 15,
       which each take one more load. Hold only gains (worst 28.7 ps at FF on
       these pins), and the scan path of the SDFH flops is untouched. No
       concrete problem was found. Every ``output_word`` D pin carries its
       RTL bit, not its complement (the netlist simulation matched the
       RTL's ``output_word`` at all 160 changes of ``test=fullscale``), so
       the old bits can be taken there as planned. With the change modelled
       in the netlist, all twelve bench runs passed on the copy's cases and
       ``test=fir_sizes`` failed on the release cases at result beat 332.
     - minor
     - None in the RTL. On the layout, eco-01 gave the bit-0 paths +61.3 to
       +159.7 ps of setup at SS and the 64 result bits at least +40.6 ps of
       hold at FF; sign-off's slack, equiv and rtl checks passed on it.
     - eco-01 (runs/eco-01.rst), release 1.3's sign-off runs
   * - E5
     - The change also rewrites the fir_sizes result file. Result packet 19
       beat 52 (10 taps, ``out_shift`` 17) holds a random odd real part of
       exactly -32768, which now leaves as ``16'h8001``. The release RTL
       fails ``test=fir_sizes`` on the copy's cases there
       (``e9b68000f1beb36f`` where ``e9b68001f1beb36f`` is expected). The
       patch's notes and ``make eco-bench-base-fails`` name only the
       fullscale case.
     - minor
     - The three case files are the copy's: ``make eco-source`` writes them
       from the patched generator, and the release's own cases stay as they
       are. The copy's bench runs every case, fir_sizes included.
     - ``make eco-cases-check`` (0 files differ), ``make eco-bench``
       ``test=fir_sizes``
   * - E6
     - The interface document's change history listed a release 1.2 that
       clamps at -32768 before that release was recorded.
     - minor
     - Release 1.2 is recorded (runs/release-1.2.rst) and clamps at -32768;
       the history stands.
     - review of the interface document, Change history
   * - E7
     - The interface document's FIR result paragraph gave the symmetric
       range while the repository's RTL, model and cases, which ``make
       bench`` builds, still give -32768.
     - minor
     - The interface document describes the block as shipped, release 1.3,
       and its change history names the releases that clamp at -32768.
       Release 1.2's RTL, model and cases stay as they are, so that make
       rebuilds its layout, and the change lives in eco/; ``make eco-bench``
       runs the bench on the patched copy.
     - review of the interface document, Result packets and Change history

From release 2.0 the change is in the sources themselves (RTL, model and case generator), and
eco/ and its make targets are gone, so the commands named in this section run only at release
1.3's commit. In release 2.0, E7 no longer applies: ``make bench`` builds the clamping RTL and
its cases. The 1228.8 MHz grade changed no RTL, so it had no review of its own; the plan's
timing section gives the reason.

Two-lane derivative review
--------------------------

The plan's two-lane section was reviewed before the two-lane RTL by a reviewer
who had the requirements, the interface document, the plan and the model, and
not the RTL. The reviewer worked the transform schedule, the ``W^3m`` timing,
the filter's shift chain, carry and history, the resets, the mode switch and
back-pressure cycle by cycle, and ran the model's schedule check with changed
waits and a lane-level sketch of the filter. No serious fault was found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - The plan gave the wait between passes only as "at least nine". In the
       model's convention a fixed wait of nine or ten idle cycles puts a read
       and a write on banks B1 and B3 in one cycle (64 points, pass 0 to 1).
     - minor
     - The plan states the RTL's wait: the next pass issues 11 cycles after
       the last issue of a shared pass and 12 after the others, so its first
       read request follows the last write request, at both lane counts. The
       model counts shared writes one cycle later than the RTL, which is why
       ten idle cycles fail there.
     - ``test=fft_sizes`` at both lane counts (every size), ``make
       model-check``
   * - L2
     - The plan said shared words are written 11 cycles after their read; the
       model has 12.
     - minor
     - The RTL requests the write 11 cycles after the read, from the first
       butterfly of the pair, with its results waiting a cycle in the hold
       words. The plan says so and names the model's one-cycle margin.
     - ``test=fft2048``, ``test=fft_sizes`` at both lane counts
   * - L3
     - "Half 0 writes word 2c" in the L = 4 case sends butterfly 1 of a
       64-point pass 2 to words 4 and 5 instead of 2 and 3.
     - minor
     - The plan names butterfly ``g``, issued in pass cycles ``2g`` and
       ``2g+1``, and its words ``2g`` and ``2g+1``.
     - ``test=fft_sizes`` at two lanes
   * - L4
     - "Flags from the two lane results at each write" read as write cycles
       only misses the even butterfly (64 points, four samples of 5000: shift
       0 instead of 2); read as lane 0 in every cycle it flags the cube,
       32766 at ``m`` = 0 (shift 3).
     - minor
     - The RTL flags every result as it leaves rounding, in each issue
       cycle's write stage, with the bypass in place of lane 0 in half 0, so
       the cube never reaches the flags. The plan says so.
     - ``test=fullscale`` (fft_fullscale case) and ``test=fft_sizes`` at two
       lanes, which compare every exponent with the model
   * - L5
     - The interface document gave no cycle counts for either level, and the
       plan's unload figure (1,416 cycles) was that of the 904 ps clock.
     - minor
     - The interface document gives the cycle figures of both levels at
       1228.8 MHz, from the bench.
     - interface document, Cycle figures by level
   * - L6
     - In back-to-back traffic a transform waits about 540 cycles for the
       previous unload, so its latency is about 6,770 cycles at two lanes.
     - minor
     - The goals are for a transform whose start does not wait for an unload,
       which is what the bench's ``fft2048_cycles`` figure measures. The
       interface document gives the back-to-back period as well.
     - ``test=workload`` (FIGURE lines), interface document
   * - L7
     - The plan's size estimate did not follow from its own figures
       (58,858 - 2 x 11,000 = 36,858, not 34,500).
     - minor
     - The plan names the difference; the outline is sized from the
       derivative's own synthesis (40,258 cells).
     - plan, Size and outline
   * - L8
     - Release 2.0 places every pin from its pins file and freezes the
       outline; on the derivative's smaller die the east pins would lie
       outside it.
     - minor
     - The derivative has its own pins file, written by a generator from
       release 2.0's with the same sides and order, and its own sign-off
       configuration without a frozen outline until its release.
     - ``make check-floorplan`` on the derivative
   * - L9
     - The clock-gate checker names four lane gates; two do not exist at two
       lanes.
     - minor
     - Both clock-gate checkers take ``LANES`` from the package and find the
       lane gates in generate loops (``gen_cg_lane``).
     - ``make bench`` at both lane counts, the checkers' fault runs
   * - L10
     - The 12-cycle read-to-write window was stated in the filter subsection,
       though the filter never writes the other buffer.
     - minor
     - Moved to the transform subsection.
     - plan
   * - L11
     - A ``DSPC_LANES`` value other than 2 or 4 is accepted without a word,
       though only those two are built and benched.
     - minor
     - The top stops elaboration with a message naming the built values.
       Three, five and six lanes stay within the requirements' range but are
       not built or benched (six is modelled); open.
     - ``lanes-01``: refused at 3 and 6 by synthesis, both simulators and
       the RTL reader; netlists at 2 and 4 unchanged

Six-lane derivative review
--------------------------

The plan's six-lane section was reviewed before the six-lane RTL by a reviewer who had the
requirements, the interface document, the plan and the release 2.1 RTL. The reviewer worked
the job schedule of every pass of 64 to 2048 points with a script of the planned entries,
ran release 2.1's filter control and network at six lanes in the simulator, and worked the
rest by hand. Four serious faults were found, one in the throughput estimate and three in
filter widths that the plan did not list.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The expected 2,126 cycles added the bench's 18 cycles to the model, but the model
       spaces four-lane passes one cycle wider than the RTL. Counted from the RTL the overhead
       is 20 cycles at two and four lanes, and the six-lane order's last write request comes
       2,111 cycles after the first issue, so the bench would read about 2,131, with two
       cycles of margin instead of seven.
     - serious
     - The plan gives the figure counted from the RTL. Every added pipeline stage costs six
       cycles, so none was added beyond the planned entries. The bench reads 2,130 (three
       cycles of margin). Handing the result buffer to the unload three cycles before the
       last write, which the owner select does not allow today, is noted as the next saving.
     - ``test=workload`` at 813.8 ps and 904 ps at six lanes (2,130), ``make model-check``
   * - S2
     - The staging gate compared two bits of the word count, so at six lanes words 4 and 5
       took the gates of words 0 and 1 (words 100 to 105 staged as 104, 105, 102, 103, 104,
       105).
     - serious
     - The compare takes a package width of three bits at six lanes and two elsewhere.
     - ``test=fir32`` and ``test=fir_sizes`` at six lanes
   * - S3
     - The drain stopped at ``output_lane`` = 1 and the output select folded lanes 4 and 5
       onto 0 and 1, so a six-word block gave four result words and no ``tlast``, and the
       filter hung after three blocks.
     - serious
     - Counter, stop value and select follow the same three-bit package width.
     - ``test=fir32`` and ``test=fir_sizes`` at six lanes
   * - S4
     - The carried ``Y1`` took ``second_sum`` at ``LANE_BITS`` = 2, so a six-word block
       carried lane 1's sum and every following block's first even output was wrong.
     - serious
     - The carry select takes a three-bit package width at six lanes.
     - ``test=fir_sizes`` at six lanes (partial blocks of four and five words, continued
       packets)
   * - S5
     - The model's six-lane order was an abstract one, not the planned entries, so the
       planned turnaround, window and cube slot were checked by nothing.
     - minor
     - The model checks the planned order, the twiddle tables and the lane slots at six
       lanes, and was seen failing on a ten-cycle turnaround and on a cube load one cycle
       late.
     - ``make model-check``
   * - S6
     - The 32-tap window at six lanes spans 169 block periods plus one cycle for 2,030
       outputs, 8,113 of the 8,120 cycles that 4.0 allows, so the margin is seven cycles less
       the crossing to ``noc_clk``.
     - minor
     - The plan states the margin. No one-off stall may fall in the window.
     - ``test=fir32`` at six lanes (3.998 at 813.8 ps, all 170 block gaps 48 cycles)
   * - S7
     - At 4 taps the six-lane block period is 8 cycles, not ``3T/2`` = 6, because the staging
       refills one word a cycle.
     - minor
     - No figure changes, since the port is slower still (0.768 cycles an output). The
       32-word result buffer at six lanes keeps enough blocks in flight for the port's rate to
       bind at 4 and 6 taps and the block period at 8. The interface document gives both.
     - ``test=fir32`` (its filter-rate check at 4, 6 and 8 taps), interface document
   * - S8
     - The power clock-gate checker compared a fixed list of registers, so new six-lane
       control registers would go unchecked.
     - minor
     - The checker has a six-lane branch with the job count, the second tree's selects, the
       table parity and the cube load; seen failing on a cube register clocked outside the
       gate's reach. The fault runs of both checkers cover six lanes too.
     - ``make bench`` and ``make gate-check-faults`` at six lanes (all five expectations
       caught)

No fault was found in the pass turnaround, the twiddle and cube timing, the cube hold, the
radix-2 and span-2 passes at three words a cycle, the parity layout at every size (a table
load cannot meet a running transform), the block exponent, the history writes in two
cycles, the resets, the mode switch, the malformed packet or the FIFO under back-pressure.
