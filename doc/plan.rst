Bareilly-DSPC plan
==================

The ``dspc`` block is a complex-arithmetic SIMD cluster: four complex
multiply-accumulate lanes, an inter-lane network that forms them into a
radix-4 butterfly or a 2-parallel fast FIR, a bank crossbar with conflict-free
address generators and ten 256x64 SRAMs. It is closed flat on ASAP7 with the
approved cell list at 1228.8 MHz (813.8 ps), ten times the 122.88 MHz sample
rate, at the SS corner (0.63 V, 100 C). Releases 1.0 to 1.3 ran at 1105.92 MHz
(904 ps, nine times the sample rate); release 2.0 is the 1228.8 MHz grade on
release 1.3's function, outline and pins. What is seen at the ports is in the
interface document.

The mapping follows the pipelined radix-4 FFT with memory used as the delay
commutator and the 2-by-2 fast FIR of three subfilters (Adaptation of The ePUMA
DSP Platform for Coarse Grain Configurability, sections 4.3, 5.1.2, 6.1 and
7.1).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - input interface
     - ``dspc_stream_in``
     - AXI4-Stream slave with a skid buffer, packet decoder, FFT load into the
       data banks, largest input magnitude, FIR sample words to the engine
   * - sequencer
     - ``dspc_sequencer``
     - configuration state, buffer ownership, transform and result handover,
       unit clock-gate enables, result flags
   * - engine
     - ``dspc_engine``
     - passes and filter blocks: address generators, crossbar, network, lanes,
       twiddle path
   * - address generators
     - ``dspc_agu``
     - bank and word addresses for every pass and every filter block
   * - bank crossbar
     - ``dspc_crossbar``
     - eight data banks into the lanes, lane results into eight banks
   * - inter-lane network
     - ``dspc_network``
     - radix-4 add/subtract tree and radix-2 pairs; FIR pre-adder, sample
       shift chain and post-adders
   * - lane (x4)
     - ``dspc_lane``
     - complex multiplier with 18-bit signed operands, two 40-bit
       accumulators, rounding and saturation
   * - twiddle path
     - ``dspc_twiddle``
     - twiddle and coefficient reads from T0 and T1, ``W^3m`` request to lane 0
   * - output path
     - ``dspc_stream_out``
     - natural-order unload, FIR result words, flags, FIFO write side
   * - asynchronous FIFO
     - ``dspc_async_fifo``
     - 16 entries of 73 bits, Gray pointers, core to noc, reset flush
       handshake, east skid buffer
   * - wrappers
     - ``dspc_sram``, ``dspc_clock_gate``, ``dspc_sync``, ``dspc_reset_sync``
     - the only modules that instantiate kit cells or macros

LANES is the sizing parameter of the requirements (planned 4, accepted 2 to
6, with throughput in proportion). The RTL builds four lanes (release 2.0),
two and six (the derivatives below). A radix-4 butterfly then takes one issue
cycle at four lanes and two at two lanes, and at six lanes two butterflies
issue together, three such jobs in four cycles. The top refuses any other value
of ``DSPC_LANES`` when the RTL is elaborated, naming 2, 4 and 6 as the built
values, so that three or five lanes never reach synthesis or the bench
unnoticed. Three and five lanes lie within the accepted range but are not built
or benched. Each would need an issue order, trees and FIR blocks of its own,
with the design and verification that they cost, so this narrowing of the
accepted range stays open. The model's schedule check covers the issue orders
and the FIR history writes of all three built lane counts.

Memories
--------

Ten ``fakeram_256x64`` macros (single port, 256 words of 64 bits, typical
timing view only) sit behind ``dspc_sram``:

.. list-table::
   :header-rows: 1

   * - Index
     - Instance
     - Holds
   * - 0 to 3
     - ``u_sram_a0`` to ``u_sram_a3``
     - data buffer A banks 0 to 3; FIR history in FIR mode
   * - 4 to 7
     - ``u_sram_b0`` to ``u_sram_b3``
     - data buffer B banks 0 to 3
   * - 8
     - ``u_sram_t0``
     - twiddles ``m`` < 256; FIR ``H0`` and ``H1``
   * - 9
     - ``u_sram_t1``
     - twiddles 256 <= ``m`` < 512; FIR ``H0+H1``

The wrapper registers the request (chip enable, write enable, address, write
data), so the macro sees it in the next cycle, and registers the read data in
the cycle after that. A request presented in cycle ``c`` is written at the end
of cycle ``c+1``, and its read data is valid in the wrapper's output register
during cycle ``c+3``. The output register loads only after an enabled read,
because the macro's output is undefined after a cycle without chip enable. The
macro's write is a plain write (the kit's behavioural model ORs the old word
in; the testbench uses a model of its own).

Data word ``w`` of a buffer holds samples ``2w`` (bits 31:0) and ``2w+1``
(bits 63:32). Write ``w`` in radix-4 digits ``w = d0 + 4 d1 + 16 d2 + 64 d3 +
256 d4``. Then

- bank(``w``) = (``d0 + d1 + d2 + d3 + d4``) mod 4
- address(``w``) = ``w >> 2``

The words that one cycle of a pass, of the load or of the unload touches then
lie in different banks, for every size from 64 to 2048. The reference model
checks this for every pass of every size.

T0 word ``m`` holds ``{W^2m, W^m}`` for ``m`` < 256 and T1 word ``m-256`` the
same for 256 <= ``m`` < 512, as the load twiddles packet gives them. In FIR
mode T0 word ``i`` holds ``{h[2i+1], h[2i]}`` = ``{H1[i], H0[i]}`` as loaded,
and T1 word ``i`` holds ``H2[i] = H0[i] + H1[i]`` as 17-bit values, real part
in bits 16:0 and imaginary part in bits 48:32, sign-extended to 32 bits per
half. The input interface forms ``H2`` while the coefficients are loaded.
At six lanes the twiddles are laid out by the parity of ``m`` instead, so that
a job reads both tables in one cycle (see the six-lane derivative).

FFT arithmetic
--------------

For ``N = 2^n`` points (``n`` = 6 to 11) the transform makes ``floor(n/2)``
radix-4 passes of decimation in frequency and, for odd ``n``, a radix-2 pass
last. Each pass reads one buffer and writes the other, at the same sample
positions. Every pass takes ``N/4`` cycles, one radix-4 butterfly or two
radix-2 butterflies a cycle.

Read shift
   Every sample that a pass reads is first shifted right by the pass's read
   shift ``s`` (0 to 3) with rounding: ``v' = (v + 2^(s-1)) >>> s`` for ``s``
   > 0. Let ``M`` be the largest ``|v|`` over every real and imaginary part
   written by the previous pass, or loaded from the sample packet for pass 0
   (``|-32768|`` = 32768; for pass 0 over the ``N`` samples loaded, so the
   dropped beats of a long packet do not count). Then ``s`` = 0 if ``M`` <
   5793, 1 if ``M`` < 11584, 2 if ``M`` < 23167, else 3, so a shifted part is
   at most 5792 and no rotation of ``B_q`` (at most ``4 sqrt(2) 5792`` =
   32764 in magnitude) reaches 32768. The block exponent ``e`` is the sum of
   the shifts of all passes.

Radix-4 pass ``p``
   ``L = N / 4^p``. For each group ``g`` (0 to ``N/L-1``) and ``j`` (0 to
   ``L/4-1``) the butterfly reads ``a_q = x[gL + j + q L/4]``, ``q`` = 0 to 3,
   shifted, and forms (``-j (x + iy) = y - ix``)

   - ``B0 = a0 + a1 + a2 + a3``
   - ``B1 = a0 - j a1 - a2 + j a3``
   - ``B2 = a0 - a1 + a2 - a3``
   - ``B3 = a0 + j a1 - a2 - j a3``

   as 18-bit values. With ``m = j * 2048 / L`` (always below 512) it writes
   ``y0 = sat(B0)`` and, for ``q`` = 1 to 3, ``y_q = cmul(B_q, W^(qm))`` when
   ``m`` > 0 and ``y_q = sat(B_q)`` when ``m`` = 0, back to positions
   ``gL + j + q L/4``. ``W^3m = cmul(W^m, W^2m)``, formed in lane 0, whose own
   output takes no multiply.

Radix-2 pass
   For each pair ``(2i, 2i+1)`` it writes ``sat(a0 + a1)`` and
   ``sat(a0 - a1)`` to the same positions, with no twiddle.

Complex multiply
   ``cmul(a, w)``: ``re = a.re w.re - a.im w.im`` and ``im = a.re w.im +
   a.im w.re`` exactly, then each part is rounded, ``(v + 2^14) >>> 15``, and
   saturated. ``sat`` clips to -32768 to 32767. With the read shift above no
   value reaches the clip; it only guards.

Output order
   After the passes, ``X[k]`` lies at position ``pos(k)``, the digit reversal
   of ``k`` over the pass radices: with ``k = k0 + 4 k1 + 16 k2 + ...`` (the
   last digit of radix 2 for odd ``n``), ``pos(k) = k0 N/4 + k1 N/16 + ...``.
   The output path reads ``X[2t]`` and ``X[2t+1]`` for beat ``t``; they lie in
   two different banks.

Butterfly order
   Pass cycle ``c`` (0 to ``N/4-1``) handles butterfly ``g = c / (L/4)``,
   ``j = c mod (L/4)``. Where ``L/4`` >= 2, butterflies ``j`` and ``j+1``
   share their four words, which are read in the even cycle and written
   together once both are done, so the read buffer is read in all four banks
   every second cycle and the write buffer written the same way. Where ``L``
   = 4 a butterfly reads and writes two words, and the radix-2 pass cycle
   ``c`` reads and writes words ``2c`` and ``2c+1``.

Error bound
   For full-scale random input at every size, the result scaled by ``2^e``
   has a root-mean-square error against the double-precision transform of at
   most 1e-3 of the root-mean-square of that transform. The model measures it
   for every generated case.

FFT schedule
------------

Pipeline from bank read to bank write, in cycles from the request:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - request register, macro read, output register in the wrapper
     - 3
   * - crossbar to lane input register, read shift
     - 1
   * - add/subtract tree
     - 2
   * - complex multiply
     - 3
   * - rounding, saturation, magnitude detect
     - 1
   * - crossbar to the wrapper's write register
     - 1
   * - total, request to write request
     - 11

A shared word's write request follows its read request by 11 cycles: the even
butterfly's results wait one cycle in the crossbar's hold register, and the
word is written in the cycle the odd butterfly's results are rounded. The read
shift is split across two stages: the crossbar stage shifts each part right by
``s`` and keeps the last bit shifted out, and the first tree stage adds that
bit, which gives ``(v + 2^(s-1)) >>> s``.

Pass ``p+1`` starts only after the last write of pass ``p``, because its reads
depend on those writes and its read shift on their magnitude. A 2048-point
transform takes ``6 x 512`` butterfly cycles plus six drains of 11 to 14
cycles, 3,140 to 3,160 cycles (the model's schedule gives 3,138). This is the transform time that the requirement's
3,100 cycles refers to (goal: at most 3,200 cycles from the last input beat to
the first output beat).

Every pass writes the other buffer, so a transform holds both buffers while it
computes. Load and unload overlap each other but not the computation: while
transform ``n`` is unloaded from one buffer, transform ``n+1`` is loaded into
the other, and pass 0 of ``n+1`` waits until the unload has read the buffer it
writes. The unload runs at the network clock's rate of one beat per 1.25 ns
(1,416 core cycles for 2048 points), so back-to-back 2048-point transforms come
one every 3,160 + 1,416, about 4,580 core cycles. The testbench prints both
figures.

FIR arithmetic and schedule
---------------------------

For ``T`` taps (even, 4 to 64) let ``K = T/2``. Input word ``k`` holds
``X0(k) = x(2k)`` and ``X1(k) = x(2k+1)``; ``X2(k) = X0(k) + X1(k)`` is formed
on entry as a 17-bit value. The three subfilters are

- ``Y0(k) = sum H0[i] X0(k-i)``
- ``Y1(k) = sum H1[i] X1(k-i)``
- ``Y2(k) = sum H2[i] X2(k-i)``

over ``i`` = 0 to ``K-1``, each product exact and accumulated in 40 bits. The
outputs are ``y(2k) = Y0(k) + Y1(k-1)`` and ``y(2k+1) = Y2(k) - Y0(k) -
Y1(k)``, formed by the post-adders in 42 bits from the unrounded lane sums.
Shift, rounding and saturation are applied once, to ``y``. The result equals
the direct convolution exactly. With operands of at most 17 bits, each product
part is at most ``2^33`` in magnitude and 32 accumulations at most ``2^38``,
so the 40-bit accumulators cannot overflow.

The filter is output-stationary. Words are taken in blocks of four
(``k0`` to ``k0+3``). A block makes three accumulations of ``K`` cycles, one
per subfilter. In accumulation cycle ``i`` the coefficient ``Hs[i]`` is
broadcast to all lanes and lane ``l`` accumulates ``Hs[i] Xs(k0+l-i)``. At
cycle 0 all lane sample registers load in parallel from the preload register,
which takes that accumulation's ``Xs`` from the block register in the cycle
before;
afterwards samples shift from lane ``l-1`` to lane ``l`` and lane 0 takes
``Xs(k0-i)`` from the history. The next accumulation starts in the following
cycle, with no bubble. A block therefore takes ``3K`` cycles for eight output
samples, ``3T/16`` cycles an output: six cycles for 32 taps.

History is a circular buffer of 1,024 words in banks A0 to A3: word ``k`` in
bank ``k mod 4`` at address ``(k >> 2) mod 256``. In request time, a block's
four words are written in its first cycle, when no history read takes place,
and history reads fall in cycles 1 to ``K-1`` of each accumulation, one bank a
cycle. A read reaches the lane four cycles after its request, so reads are
requested ahead of use (for 4 and 6 taps, for the accumulation after next).
Words before the start of the history read as zero, and ``Y1(k0-1)`` is
carried from the previous block (zero at the start). The carried sum holds the
taps of the block that formed it, so the first block after a table load forms
``Y1(k0-1)`` again with the new taps. It runs a fourth accumulation of ``K``
cycles between ``Y0`` and ``Y1``, the carry stage, in which the chain starts one
word back (lane 0 takes history word ``k0-1`` in cycle 0, lane ``l`` the block's
word ``l-1``) with the ``X1`` forms and ``H1``, and lane 0's sum becomes the
carry. A block that starts a new history skips it. A packet whose length is
not a multiple of four words ends with a partial block whose missing words are
zero; only the words of the packet are sent. The post-adders' results leave
one lane a cycle: the output shift takes one cycle and the saturation the
next, into a result buffer of 16 words (32 at six lanes), enough for one block
every ``3K`` cycles at every tap count. A block starts only when the buffer has room for its
four results, counting blocks in flight. With ``continue`` set, the next
packet's first word takes the history position after the previous packet's
last word, and ``Y1`` of that word is carried, so the zero words of a partial
block never enter the history.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Setup / hold uncertainty
     - Domain
   * - ``core_clk``
     - 813.8 ps (904 ps up to release 1.3)
     - 10 ns
     - 27 / 8 ps
     - all but the FIFO read side
   * - ``noc_clk``
     - 1250 ps
     - 10 ns
     - 38 / 8 ps
     - FIFO read side and the east port registers

The clocks are asynchronous in ``func``. What crosses: the FIFO's Gray
pointers (two-flop synchronizers), the FIFO data words read by the noc side
(qualified by the synchronized write pointer), both resets into both domains,
and the two flush flags of the FIFO's reset handshake (two-flop
synchronizers). Every crossing gets ``set_max_delay -ignore_clock_latency`` of
one ``core_clk`` period (813.8 ps) and a false path for hold, never a clock
group.

Each raw reset goes through a two-flop synchronizer (``dspc_reset_sync``) in
each domain, so both its edges are synchronous there; functional flip-flops
use the synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The synchronized reset forces every root clock gate open,
so gated flip-flops see it. In test mode the synchronizers are bypassed.

FIFO reset handshake. Each side has a flush flag, set while either domain's
synchronized reset is active and cleared as below; its port is idle while the
flag is set.

- The noc side clears its read pointer only while both flags are set (the core
  side has stopped writing), and clears its flag once no reset is active, its
  read pointer is zero and the synchronized write pointer is zero.
- The core side clears its write pointer only while both flags are set (the
  noc side has stopped reading), and clears its flag once no reset is active,
  its write pointer is zero, the synchronized read pointer is zero and the noc
  side's flag has cleared.

So no pointer changes while the peer still uses it, and the noc side always
resumes first. The east output register keeps a beat already offered until it
is accepted, whatever the core side does.

Modes, named ``func`` and ``shift`` in the constraints and in sign-off:

- ``func``: test_mode = 0, scan_en = 0, both clocks at speed.
- ``shift``: test_mode = 1, scan_en = 1, both clocks at 100 MHz from the
  tester, timed as related clocks of one phase. Eight chains of equal length
  (within 2%), stitched by placement after global placement. The noc flops sit
  at the end of one chain behind a lockup latch. Synchronizer flops are not on
  the chains.

Clock gating
------------

One ``ICGx*`` gate per unit near the root of ``core_clk``. Each gate's enable
comes straight from a flop next to the gate, with no logic after it, and is
raised one cycle ahead, because the enable launches at leaf insertion and is
captured near the root. So an enable term must be true in the cycle before the
first edge that a register behind the gate needs, and the gate then stays open
for one edge after the term falls. The synchronized reset holds every root gate
open, and the gates' test enable is ``test_mode | scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable, one cycle ahead
   * - ``gen_cg_lane[0].u_cg`` to ``gen_cg_lane[LANES-1].u_cg``
     - the lanes' multiplier pipelines and results
     - a transform running, or a FIR block in flight
   * - ``u_cg_network``
     - the butterfly network, twiddle operands and bypass
     - as the lanes
   * - ``u_cg_crossbar``
     - the crossbar and the data bank wrappers
     - as the lanes, or an input or output access to a data bank
   * - ``u_cg_twiddle``
     - the twiddle path and the table bank wrappers
     - as the lanes, or a table load
   * - ``u_cg_history``
     - the FIR block and preload registers, and the network's FIR capture and
       output registers
     - a FIR block in flight
   * - ``u_cg_output``
     - the output path's beat register
     - a result word on its way to the FIFO
   * - ``u_cg_control``
     - the FFT control and the address generator
     - a transform start ahead and registered, a transform running, a FIR
       block start, or a FIR block in flight

The FIR-only registers of the network (the first and second sums, the carry,
the even and odd outputs, the output shift and rounding, the shifted words and
the output word) sit behind the history gate, which opens for FIR blocks alone,
so that a transform does not clock them. Each lane's 80-bit FIR sum gets a word
gate opened by ``accumulate``, the only condition under which it loads.

The FFT control and the address generator hold still while no transform runs
and no FIR block is planned. A transform starts from ``fft_start``, a register
of the sequencer. Its input (``start_now``) opens the gate for the edge that
registers the start, and ``fft_start`` itself for the edge after it, before
``running`` is set, so a start never waits. A FIR block starts from the FIR
control's combinational ``start``, which is the other start term, and the
block's requests then keep the FIR term true until the last result has left
the lanes. The address generator's read tracking runs
three cycles behind its last request, which the transform's last four pipeline
entries and the FIR block's capture stages cover. The configuration that these
units read (``cfg_fir``, ``cfg_log2n``, ``cfg_half``) is set only between blocks
and is read at a start or while a block runs.

The FIR control stays on the free-running clock. Its input ready is high in FIR
mode whenever the staging has room, and its result buffer offers words to the
output path on its own, so gating it would need a handshake qualified by the
gate, in the cycle that crosses the die from the gate to the input interface.
The sequencer, the input interface's control and the FIFO's pointers also stay
on the free-running clock, so that a packet or a reset is seen in the cycle it
arrives.

Register words that load only on their own enable get one ``ICGx1`` gate each,
opened by that word's load, so they hold still between loads: the FIFO's
sixteen entries, the FIR result buffer's words (16, or 32 at six lanes) and the staging
words, the lanes' FIR sums, and the input interface's data words (head, skid,
data bank write, table write and FIR sample, 64 bits each). The head and skid
words load only with a beat. The head word's enable is its own (a free head
and a beat at the port or in the skid), the skid word's is an accepted beat
while the skid is empty, and both words are read only while their valid flag is
set. Idle means no packet in flight: every root and word gate is off, and only
the input interface's control, the sequencer, the FIR control's free-running
registers, the output path's control, the FIFO's pointers, the root gates'
enable flops, the engine's mode copy and the synchronizers are clocked.

SRAM clock pins are taken off the macro tree and hung on the register tree
about two buffer stages ahead of their wrapper registers (about 55 ps at SS,
34 ps at FF), which meets the macro's 50 ps input hold without hold buffers
and leaves the read path (240 ps derated clock to output) about 550 ps of
slack.


Power
-----

Power is measured at TT by sign-off over two windows of ``test=workload``: the
sustained window runs 2048-point transforms back to back, and the idle window
follows the last result with nothing in flight and both clocks running. The
specification holds idle standard-cell power to 15% of sustained. Release 1.1
aims lower, because the chip carries sixteen clusters:

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.1 target
     - Release 1.0 (signoff-04)
     - Release 1.1 (signoff-06)
   * - sustained standard-cell power
     - none
     - 25.0 mW at most
     - 26.24 mW
     - 22.27 mW
   * - idle standard-cell power
     - none
     - 3.15 mW at most, and 12% of sustained
     - 3.80 mW
     - 2.23 mW
   * - idle share of sustained
     - 15% at most
     - 12% at most
     - 14.5%
     - 10.0%

At a sustained power of 25.0 mW the idle share binds first, at 3.0 mW.

In release 1.0 (signoff-04's power runs), registers that are clocked while
they hold still were the part of both windows that gating can remove. In the
sustained window the FIR-only registers of the network, the FIR block and
preload registers and the lanes' FIR sums were clocked by every transform,
2.21 mW of registers (8% of the window) before the clock tree that drives them.
In the idle window the FFT control and the address generator (501 registers,
0.68 mW) and the input interface's data words (384 registers, 0.52 mW) ran on
the free-running clock, together 1.19 of the window's 3.80 mW. Leakage is
0.04 mW, so threshold swaps do not move these figures. The gates of the
section above take these registers off the clock, and a breakdown of the power
runs books every instance to its unit and class (runs/power-01.rst).

Internal interfaces
-------------------

All internal control is active high and synchronous to ``core_clk``; ``rst``
is the synchronized core reset.

Engine and sequencer:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (engine)
     - Meaning
   * - ``cfg_fir``, ``cfg_log2n[3:0]``, ``cfg_half[5:0]``,
       ``cfg_shift[4:0]``, ``cfg_continue``
     - in
     - mode and arguments, stable while the engine is busy (``cfg_half`` =
       ``taps``/2)
   * - ``fft_start``, ``fft_src``, ``fft_shift0[1:0]``
     - in
     - one-cycle start of a transform held in buffer ``fft_src`` (0 = A,
       1 = B), with the read shift of pass 0; ``fft_src`` and ``fft_shift0``
       are sampled in the ``fft_start`` cycle
   * - ``fft_done``, ``fft_dst``, ``fft_exp[4:0]``
     - out
     - one-cycle pulse in the cycle after the last write request of the last
       pass; buffer that holds the result; block exponent, held until the
       next ``fft_start``
   * - ``fir_clear``
     - in
     - one-cycle pulse, given while ``busy`` is low: the next block starts a
       new history with a zero ``Y1`` carry
   * - ``tables_written``
     - in
     - high while a table load runs: the next block that continues the history
       forms its ``Y1`` carry again (the carry stage)
   * - ``fir_in_valid``, ``fir_in_ready``, ``fir_in_data[63:0]``,
       ``fir_in_first``, ``fir_in_last``
     - in, out, in, in, in
     - sample words of a FIR packet; ``first`` clears the history unless
       ``cfg_continue``
   * - ``fir_out_valid``, ``fir_out_ready``, ``fir_out_data[63:0]``,
       ``fir_out_last``
     - out, in, out, out
     - result words, one per input word, ``last`` on the packet's last
   * - ``busy``
     - out
     - a transform is running, or the engine holds a FIR sample word, a block
       in flight or a result word
   * - ``clk_en_next``
     - out
     - the gated units need their clock from the next cycle on

Memory requests, one set per macro (index as in Memories), from the engine,
the input interface and the output path; the sequencer's owner select picks
one set per macro:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``ce[9:0]``, ``we[9:0]``, ``addr[9:0][7:0]``, ``wdata[9:0][63:0]``
     - request in this cycle
   * - ``rdata[9:0][63:0]``
     - wrapper output register: the data of the read requested three cycles
       earlier

Ownership: while the engine is busy, or in FIR mode, the engine owns every
macro it uses (all ten in FFT, A0 to A3 and T0/T1 in FIR). Otherwise the input
interface owns the buffer that it loads and T0/T1, and the output path owns the
buffer that it unloads. An owner change happens only when neither side has a
request or a read in flight.

Floorplan
---------

Outline 1.4 : 1 (width : height), 53% utilization at the floorplan, counted as
standard cells plus macros over the core. At RTL freeze the synthesized
netlist with scan flops held 8,421 um2 of standard cells and 7,022 um2 of
SRAM, so the core is 202.014 x 144.450 um (1.399 : 1, 52.92%) and the die,
with a margin of 1.296 um on each side for the pins and 1.350 um above and
below, is 204.606 x 147.150 um (30,108 um2). The outline is pinned in the flow
settings from then on.

- North row, flush with the core edge: A0, A1, T0, A2, A3. South row: B0, B1,
  T1, B2, B3, mirrored in y. Macros stand upright (16.72 x 42 um) with their
  pin edge to the west; a 10 um channel on that side holds each wrapper's
  registers.
- Centre band: lanes side by side, with the network between them and the
  crossbar above and below, so every bank is about the same distance from
  every lane. T0 and T1 sit at the middle of their rows, next to the lane
  multipliers.
- West end: input interface and packet decoder, next to the west ports. East
  end: output path and the FIFO, with the noc domain at the east edge.
- Clock entry on the south edge at the middle, the root gates at the centre.
  The clock-tree stage finds every root gate (one a lane and six unit gates),
  places each with its enable register one row above it, and locks the gates,
  since the tree builder otherwise resizes a gate and moves it toward its sinks.
  It fails if an enable register ends more than 3 um from its gate.
- Signals on M1 to M7; M8 and M9 carry only power. Grid: M1 rails, straps on
  M5 and M6 over the whole core and over the macros (whose supply pins are on
  M4), M7 joins to M8 and M9, and the block's supply pins are the M9 straps.
  Static drop at most 3% per rail, with each SRAM drawing 2 mW.

From release 2.0 the outline is release 1.3's and stays, so the floorplan's
utilization is what each grade's cells make it: 52.84% for the 1228.8 MHz
grade, against 52.14% for release 1.2 and the 53% that sized the outline.
``make check-floorplan`` holds it under a ceiling of 57%. We derive the
ceiling from routability: the free core (core less the SRAMs and their halos)
is about 21,500 um2; repair, spares and the tree added 17% to the cell area
after the floorplan in release 1.2 and 14% in release 2.0; and placement
spreads the cells at a density of 0.55, routability-driven at 88% of
capacity. At 57% the standard cells would hold 9,610 um2 at the floorplan and,
with 18% added, about 11,340 um2 after repair, 0.53 of the free core, which
still leaves the placer its density. A grade that needs more must first win area back from hold and
repair buffers.

Every signal pin keeps release 1.3's place, layer and shape, so that release
2.0 drops into release 1.3's place in the chip. ``scripts/pins_from_def.py``
wrote ``flow/pins.def`` from release 1.2's routed DEF (release 1.3 changed no
pin): outline, rows, the 167 pins and the ten SRAMs. The floorplan places
every pin from it, and the pin placer no longer runs. Sign-off's frozen check
holds pins, pin order, outline and ports against the same file on every
layout; sign-off refuses a start without cells, which is why the SRAMs come
along. It passed on release 1.2's own DEF.

The placement of release 2.0's layout (fast-02) is drawn in
runs/placement.png (``make placement-picture``), with each standard cell
coloured by the unit whose registers it feeds. It shows where the placer
departed from the plan:

- The FIFO and the output path sit at the east edge next to their pins, the
  FIR control and the crossbar between them and the network, and the network
  spreads over the centre band and the north-west, as planned.
- The lanes are not side by side in the centre band. Lane 0 sits under A1, T0
  and A2, next to T0; lanes 1, 2 and 3 sit at the west end (south-west,
  south of centre and north-west). The twiddle and FFT control sit at the
  centre between T0 and T1. Each lane still reaches every bank in one cycle,
  because the crossbar is registered at both ends.
- The input interface sits in the south row's channels from B0 to T1, near
  its pins, which are low on the west edge. Its write data goes to every
  bank, so the placer draws it to the wrapper registers.
- Most wrapper registers sit at the mouths of their channels or in the
  centre band, and the channels hold logic of the input interface and the
  crossbar as well.
- Routability-driven placement at 88% of capacity and graded routing margins
  (0.25 on M2 and M3 down to 0.10 on M6 and M7) leave no overflow.

In release 1.1 the stream pins were tried in the centre band of their edges,
with the earlier routing margins, and gave 1,451 tracks of overflow against
113 with free pins; up to release 1.3 the pins were free on their edges, and
they now keep the places that release 1.2's run gave them.

Spare cells
-----------

From release 1.2 the base layout holds spare cells, so that a fault or a late change found
after the base masks can be mended in metal alone. The spares are identical groups of 18
cells of the approved list, all RVT, with no one-third drive cell and no SLVT flop:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - For
   * - INVx1
     - 2
     - polarity of a term or a bit
   * - BUFx2
     - 1
     - a longer wire or a split load
   * - NAND2x1, NOR2x1
     - 1 each
     - control terms
   * - NAND3x1, NOR3x1
     - 2 each
     - wide tests of a word (zero, equal, all ones), three bits at a time
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - and-or terms; with inputs joined, a NOR2 or NAND2
   * - XNOR2x1
     - 1
     - a compare or an inverted bit
   * - AO22x1
     - 2
     - the mux (the list has none), or an OR2 with inputs joined
   * - DFFHQNx1
     - 2
     - a pipeline flop; not a scan flop, so it stays off the chains

A control term needs two to four of these gates and a datapath bit about ten: a zero test
over 14 bits takes both NOR3 and three joined two-input gates, both NAND3 and an AO22. A
pipeline flop takes a group's flop and an inverter or buffer, and its clock comes from the
nearest leaf of the tree.

- The flow creates the groups after global placement, places each group in four rows
  around its centre, and the legaliser then fits them. Each group has two tie-low cells,
  which hold every input low, and the outputs stay open. Gates and tie nets are dont_touch,
  so repair leaves them. The flops are left free, because a dont_touch flop stops the tree
  builder; their clock pins sit on a tie net, so they are no clock sink.
- A group is named by its centre in um from the core's lower left corner, and each cell by
  its role and index (``spare_x169_y096_nor3_1``).
- Group centres lie on a diamond lattice of 11.5 um pitch (12 um up to release 2.0), whose
  Manhattan reach is the pitch. A lattice point that falls on an SRAM or its halo moves to the nearest point of
  the cell area. Where a point of the cell area is then out of reach, the centre within
  reach of it that covers most such points is added, and centres that others make
  redundant are dropped.
- Two bars hold on the base layout, measured by ``make check-spares`` on the routed DEF:
  spare cells are at least 1.0% of the instances (tap, fill and decap cells aside), and no
  point of the cell area lies more than 15 um (Manhattan) from a complete group. The
  distance to a group is that to its farthest cell, so the lattice leaves 3.5 um for a
  group's spread, for legalisation and for the checked points between the sampled ones.
  At 12 um the margin was 3 um, and release 2.0's layout at head, moved by the lane gates'
  new names, had one point 15.07 um from a group (signoff-18). The channels between the SRAMs and the core's edges
  need groups of their own, which is why 152 groups are needed where an open area of the
  same size would take about 75.

The layout of release 1.2 holds 152 groups, 2,736 spare cells (3.8% of the instances,
signoff-09), and the worst point of the cell area lies 14.58 um from a complete group. Release
2.0's layout holds the same 152 groups (3.82% of 71,708 instances, signoff-14), with the worst
point 14.53 um from a complete group. At 11.5 um the lattice gives release 2.0's layout at head
135 groups (3.40%, reach 14.34 um) and the derivative 119 groups (4.23%, reach 14.67 um); fewer
groups than at 12 um, because the lattice's points fall differently against the SRAM rows.
A group whose centre lies in a placement region joins the region, since the legaliser keeps
every other cell out of it; without that the derivative's south-west corner lay 36 um from
a group (signoff-18).

Timing plan
-----------

- Lane multiplier (18-bit operands): partial products and first compression,
  compression and final add, complex add, in three stages. The accumulate loop
  (40-bit add and register) is one cycle.
- Crossbar: registered at the SRAM wrapper and at the lane input, so one cycle
  holds only the 16-to-1 select and the wire across the centre band.
- No SLVT flops, latches or clock gates. SLVT logic is used only where a path
  needs it, at most 25% of instances.
- Placed timing at SS with scan flops, clock gates, 5% OCV and the
  uncertainties must be within 5% of the period (45 ps) before RTL freeze.
- Clock tree. Each leaf buffer drives at most 40 register pins within 60 um.
  Without that bound the tree builder chose the leaf driver itself, from the
  placement: the derivative's tree had 796 builder buffers on one placement
  (BUFx6f leaves of 14 sinks) and 467 on another of the same netlist (BUFx12f
  leaves of up to 48), and idle power moved 0.37 mW with it. With the bound
  both placements give about 23 sinks a leaf and within 3% of one another
  (cts-01), and the routed trees hold 647 buffers at four lanes and 490 at two
  (power-05).
- Hand-off SDC. Sign-off counts each port budget from the register whose
  clock arrival lies nearest the mean, at each corner on its own, and may take
  registers on differently gated branches at SS and FF. The hand-off therefore
  has an SDC for each mode and corner, each naming its corner's register, and
  its port slack equals sign-off's to 0.001 ps at every level
  (handoff-sdc-02).

The 1228.8 MHz grade
~~~~~~~~~~~~~~~~~~~~

Release 2.0 runs ``core_clk`` at 813.8 ps with the same uncertainties (27 ps
setup, 8 ps hold), 5% OCV and port budgets. The budget of one stage, from
sign-off's worst register path of fast-01 (a twiddle operand into lane 2's
first multiplier stage):

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 813.8
   * - Setup uncertainty
     - 27.0
   * - Launch clock late less capture clock early, after CRPR (5% OCV on
       both branches and their skew)
     - 43.3
   * - Clock to QN of the launching scan flop
     - 63.3
   * - Setup time of the capturing scan flop
     - 33.1
   * - Left for logic and wires
     - 647.1

That path used 621 ps: 104 ps of fan-out from the operand register (an
inverter, an OR2x4 and a buffer driving 16 and 14 loads) and 518 ps of partial
products and compression. Where the time comes from, by class:

- Operand to multiplier and multiplier internal. Synthesis aims at the new
  period and builds the partial products and carry networks for it; repair
  does the rest. Cost: 58,868 synthesized cells where release 1.3 had 55,318,
  and SLVT from 5.6% to 7.6% of the cells. A fourth multiplier stage would add
  a cycle to every butterfly and every filter output's latency and was not
  needed.
- FIR control to accumulator and to the network. The same: the 40-bit
  accumulate and the preload selects pass at +50.9 and +33.1 ps (flow,
  fast-02). A copy of the FIR control's stage register at each lane was not
  needed.
- Clock tree. The crossbar gate's branch ran 45 ps late because the SRAM clock
  buffers' wires loaded its gate. Each SRAM clock now leaves the branch through
  a tap beside the branch's driver (fast-02): skew at SS fell from 61 to 36 ps
  with 6 to 9 levels and 274 ps of insertion delay. Useful skew was not used.
- Hold. The ECO stage repairs hold to 12 ps, since the flow's FF hold reads
  within 1 ps of sign-off's, which leaves 5,150 hold buffers where fast-01 had
  8,129; hold at FF is +12.0 ps against the +6 ps bar.
- Floorplan. The lanes were not moved to the centre band; the worst paths are
  set by logic depth and fan-out, and the pins stay where they are.
- Ports. fast-01's worst path ran from ``s_axis_tvalid`` into the input head's
  word gate enable through a hold buffer placed for the port registers; in
  fast-02 no hold buffer sits on a path under +50 ps.

No RTL changed for the grade, so the bench figures are release 1.3's (3,155 of
3,200 cycles for a 2048-point transform, 5.985 of 6.0 cycles an output for the
32-tap filter), and no design review of an RTL change was needed. Sign-off
setup at SS is +34.6 ps in fast-02, 4.3% of the period.

Port budgets in ``func``: west inputs 360 ps and ``s_axis_tready`` 360 ps output
delay; east outputs 625 ps and ``m_axis_tready`` 625 ps input delay, all from
the mean clock arrival at the port registers, minimum delay 0. Every port has
a flip-flop right behind it (a skid buffer on both streams, so no ``tready``
reaches a ``tvalid`` through logic). Drivers are ``BUFx4_ASAP7_75t_R``, loads
10 fF west and 30 fF east.

The two-lane derivative
-----------------------

``dspc_lanes2`` is the same block with ``LANES`` = 2, for the chip's smaller part,
which needs half the cluster throughput. It is built from the same RTL files
with the define ``DSPC_LANES=2`` (its design description and synthesis name it);
without the define the RTL is release 2.0's four-lane build. Function, ports,
clocks, port budgets, memories and bank mapping are release 2.0's. Only the
cycle counts differ, and the interface document gives them for both levels.

Units that follow ``LANES``:

.. list-table::
   :header-rows: 1

   * - Unit
     - At two lanes
   * - lanes and their root clock gates
     - ``gen_lane[0..1]``, ``gen_cg_lane[0..1]``
   * - transform control
     - each butterfly takes two issue cycles (halves), so a pass issues
       ``N/2`` cycles instead of ``N/4``
   * - address generators
     - butterfly and half of each issue cycle, reads and writes below
   * - network
     - the same four-input tree, one butterfly a cycle; lane operands by half
   * - twiddle path
     - ``W^3m`` formed one cycle later and held one cycle
   * - crossbar
     - four butterfly inputs on the read side (one radix-4 butterfly needs four
       samples in its cycle), two lane results and two hold words on the write
       side
   * - FIR control and network
     - blocks of two words, two staging words, two post-adder pairs

Transform at two lanes
~~~~~~~~~~~~~~~~~~~~~~

Half 0 of a butterfly writes ``y0 = sat(B0)`` through the bypass and ``y1`` from
lane 1 (``B1 W^m``). Half 1 writes ``y2`` from lane 0 (``B2 W^2m``) and ``y3``
from lane 1 (``B3 W^3m``). Lane 0 has no butterfly product in half 0, so it
forms ``W^3m`` there.

- Shared words (``L/4`` >= 2). Butterflies ``j`` and ``j+1`` take four issue
  cycles: ``j`` half 0, ``j+1`` half 0, ``j`` half 1, ``j+1`` half 1. The pair's
  four words are read in the first and the third, and the spare register gives
  ``j+1`` its samples in the cycle after each read. Words ``q0`` and ``q1`` are
  written once both first halves are done, ``q2`` and ``q3`` once both second
  halves are. As at four lanes, the write request follows its read request by
  11 cycles, with ``j``'s results waiting a cycle in the hold words.
- ``L`` = 4. Butterfly ``g`` issues in pass cycles ``2g`` and ``2g+1`` and
  reads its two words in both. Half 0 writes word ``2g`` (``y0``, ``y1``) and
  half 1 word ``2g+1`` (``y2``, ``y3``).
- Radix-2 pass. One pair, one word, a cycle: the sum leaves through the
  bypass and the difference through lane 1.

Every pass then issues ``N/2`` cycles. A 2048-point transform takes ``6 x 1024``
issue cycles and six drains, 6,210 cycles in the model's schedule check
(``make model-check``, LANES 2) and 6,228 on the bench, against the goal of
6,400 for a transform whose start does not wait for an unload. The bank rules
of the memories section hold unchanged: the model checks every pass of every
size at two and four lanes, with at most one access per bank and cycle and 11
to 12 cycles from read to write. The model counts a shared word's write from
the second butterfly of its pair, one cycle later than the RTL, so it is one
cycle conservative there. The window from bank read to the write into the
other buffer stays within 12 cycles.

Between passes the issue waits as at four lanes: the next pass issues 11
cycles after the last issue of a pass of shared words and 12 after the others,
so its first read request follows the pass's last write request. The wait does
not depend on the pass length, and ``test=fft_sizes`` runs every size at both
lane counts.

``W^3m`` timing. At four lanes lane 0 takes ``W^m`` and ``W^2m`` in the cycle
after the table read returns (issue entry 4) and its product is ready at entry
9, when lanes 1 to 3 load their operands. At two lanes lane 0 loads the cube's
operands at entry 5 of each half-0 cycle, one cycle later, from a register on
the table word. Its product is ready at entry 10 and waits one cycle in the
twiddle path for lane 1's load at entry 9 of the half-1 cycle, which comes two
cycles later. Lane 0 loads the butterfly's ``B2`` at entry 9 of each half-1
cycle. The two loads never meet: a half-1 cycle at entry 9 and a half-0 cycle
at entry 5 in the same clock would be four issue cycles apart, and issue
cycles four apart within a pass are in the same half. Between passes the
issue waits 11 or 12 cycles, more than the four that a meeting needs.

The block exponent takes its flags from every result as it leaves rounding, in
each issue cycle's write stage: ``y0`` from the bypass and ``y1`` from lane 1
in half 0, ``y2`` and ``y3`` in half 1. The cube never reaches the flags, since
lane 0's output is replaced by the bypass in half 0. The hold words are
flagged a cycle earlier, when they leave rounding.

Filter at two lanes
~~~~~~~~~~~~~~~~~~~

A block holds two words (``k0``, ``k0+1``), so its three accumulations of ``K``
cycles give four output samples. That is ``3T/8`` cycles an output, 12 for 32
taps (goal 12.0). The history writes the block's two words in its first cycle
and reads ``Xs(k0-i)`` into lane 0 as before; two post-adder pairs drain one a
cycle into the same 16-word result buffer. The model's check covers 4 to 64
taps at two lanes.

The 32-tap figure and its margin
""""""""""""""""""""""""""""""""

The steady rate is exactly the goal. In fir-01 (the testbench's ``test=fir32``
on the derivative's RTL at 62fd9a1) all 511 gaps between block starts are 48
cycles. No block waits for input, for room in the result buffer or for the
port. The figure of 11.992 is below 12.0 only because of where the testbench's
window begins and ends, and because of the simulator's clock.

The testbench measures each 32-tap result packet at the port, from its ninth
beat (beat 8) to its last. It divides that time by the core period it was
given and by two outputs a beat. The case sends one packet of 1,024 words,
which is 512 blocks. Beat 8 is the first word of block 4 and beat 1,023 is the
second word of block 511. The window counts 2,030 outputs, the work of 507.5
blocks, but it spans only 507 block periods plus the one cycle between a
block's two result words. For a packet of ``L`` words (``L`` even) the span of
the result-buffer writes is ``S = (L/2 - 5) x 3T/2 + 1`` cycles for
``2(L - 9)`` outputs, and the figure is

    ``F = (S + q) / (2(L - 9)) = 3T/8 - (3T/4 - 1 - q) / (2(L - 9))``

Here ``q`` is what the crossing to ``noc_clk`` adds to the span. The second
word of a block leaves the port one ``noc_clk`` period (1.25 ns, 1.54 cycles)
after the first, not one core cycle after it. Both beats also wait for a
``noc_clk`` edge, so ``q`` lies between about -1.0 and +2.1 cycles at
813.8 ps. The window therefore has a margin of ``3T/4 - 1 - q`` cycles, which
is half a block period less the cycle between the two words, at every packet
length. At 32 taps that is 23 - 1.14 = 21.9 cycles in fir-01.

The simulator's time step is 1 ps. A core clock requested at 813.8 ps
therefore runs at 814.0 ps, because the half period of 406.9 ps becomes
407 ps, while the testbench still divides by 813.8 ps. At the sign-off period
every figure that the testbench forms from times is 0.025% high. At 12 cycles
that is 0.003, or six cycles of the window. At the bench target's period of 904 ps the step is exact, and the
same run prints 11.989.

The four-lane grade has the same form with blocks of four words. Its window
runs from block 2 to block 255, which is 253 periods plus three cycles, so
``F = 3T/16 - (9T/8 - 3 - q) / (2(L - 9))`` with ``L`` a multiple of four.

.. list-table::
   :header-rows: 1

   * - 32 taps, 1,024 words (fir-01, 813.8 ps)
     - ``dspc_lanes2``
     - ``dspc_fast``
   * - block, block period ``3T/2``
     - 2 words, 48 cycles
     - 4 words, 48 cycles
   * - blocks in the packet, block periods in the window
     - 512, 507
     - 256, 253
   * - cycles between the window's first and last result words
     - 24,337 (507 x 48 + 1)
     - 12,147 (253 x 48 + 3)
   * - outputs counted
     - 2,030
     - 2,030
   * - crossing to ``noc_clk`` (``q``)
     - +1.14 cycles
     - +1.34 cycles
   * - window margin at the true period
     - 21.9 cycles
     - 31.7 cycles
   * - figure at the true period (814.0 ps)
     - 11.989
     - 5.984
   * - figure printed at 813.8 ps (goal)
     - 11.992 (12.0)
     - 5.986 (6.0)
   * - figure printed at 904 ps
     - 11.989
     - 5.985

In short, 12 - 11.992 = 0.0113 (the half block that the window does not span,
less one cycle) - 0.0006 (the crossing) - 0.0030 (the clock step). In
general the printed figure exceeds ``3T/8`` once the delays inside the window
add up to more than ``3T/4 - 1 - q - 2(L - 9) x 3T/8 x e`` cycles, where ``e``
is the clock step's error (0.0002/0.814 at 813.8 ps, zero at 904 ps). In
fir-01 that is 21.9 less six, 15.9 cycles. A delay of ``b`` cycles in every
block adds ``b (L/2 - 5)`` cycles, 507 a cycle here. Because the steady rate
has no slack, the goal tolerates a one-off delay but no delay that repeats
every block. We measured the cost of each kind
of delay by holding back block starts or ``m_axis_tready`` in fir-01:

.. list-table::
   :header-rows: 1

   * - Delay
     - Figure
   * - none
     - 11.992
   * - one block after block 4 held 15 or 16 cycles (blocks 200 and 511 tried)
     - 12.000
   * - one block held 17 cycles
     - 12.001, over the goal
   * - block 2 held 40 cycles
     - 11.992, because the window starts later by the same amount
   * - one cycle more per block (block period 49)
     - 12.242
   * - ``m_axis_tready`` low for 600 ns, once
     - 11.992, absorbed by the result buffer and the output FIFO
   * - ``m_axis_tready`` low for 650 ns, once
     - 12.008, one block waits 33 cycles for room
   * - a history read meeting a write, one cycle per accumulation
     - about 12.74 (not run, three cycles a block)

A stall of 16 cycles lands on either side of the limit, depending on the
phase of ``noc_clk``. Each cycle added to the block period costs 0.25 cycles
an output, so there is no budget for it. The history cannot meet a write, since
the block's two words are written in cycle 0, where tap 0 reads no history.
The port is also not a limit. It takes a beat every 1.54 cycles, and a block
needs two beats in 48 cycles. With ``m_axis_tready`` high, as in
``test=fir32``, no more than four result words are ever claimed in the result
buffer. A bubble at
a packet's start costs nothing in this figure, while one in its last blocks
counts in full.

Size and outline
~~~~~~~~~~~~~~~~

The derivative was planned at about 34,500 cells, at about 11,000 cells a lane
(the specification's ceiling is 69,000). Taking two such lanes off release
2.0's 58,858 would give 36,858, so the plan's figure was about 7% low. Only the
lanes, most of the network and the crossbar's write side scale with the lanes,
so the first synthesis gives 40,258 cells (lanes2-02, ``scripts/unit_cells.py``,
which names the lane instances and fails on any other lane count):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0
     - Derivative
   * - lanes
     - 22,313 (four)
     - 10,878 (two)
   * - network
     - 14,295
     - 8,804
   * - address generators and crossbar
     - 4,519
     - 4,200
   * - twiddle path and FFT control
     - 2,338
     - 2,150
   * - FIR control
     - 2,072
     - 1,943
   * - SRAM wrappers
     - 6,606
     - 5,655
   * - output path and FIFO
     - 4,857
     - 4,774
   * - input interface, sequencer, clock gates and others
     - 1,858
     - 1,854
   * - total
     - 58,858
     - 40,258

That is 9,300 cells a lane taken off, lane and network share together.

The outline is a rectangle near 1.4 : 1 at 53% starting utilization, sized from
the derivative's own synthesis by ``scripts/outline.py``: 6,055.5 um2 of
standard cells with scan flops and 7,022.4 um2 of SRAM give a core of 185.868 x
132.840 um (1.399 : 1, 52.97%) and, with release 2.0's margins, a die of
188.460 x 135.540 um (25,543.9 um2). The floorplan check holds it under a
ceiling of 59%, from the same routability rule as release 2.0's 57% applied to
the smaller free core.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro rows, their orientation and the wrapper channels are release 2.0's.
The pins keep release 2.0's edges and order, scaled onto the new edges by
``scripts/pins_for_outline.py`` (``flow/pins_lanes2.def``). The units follow
the data flow:

- Input port stage (skid and head registers, their gates and ``tready``) in
  the south-west corner by the stream pins, held there by a placement region.
  The rest of the input interface lies along the south row's channels,
  because its loads write every bank.
- Lanes at the west end of the centre band, one above the other, with the
  twiddle path between them and T0/T1 and the network between them and the
  crossbar. The lanes talk only to the network, the twiddle path and the FIR
  control, so with two lanes the west half of the band holds the whole
  datapath.
- Address generators and crossbar at the centre, between the bank wrappers.
- FIR control east of the crossbar, then the output path and the FIFO at the
  east edge by the ``m_axis`` pins and ``noc_clk``.
- Root clock gates near the centre, where the tree enters from the south edge.
- Grid as release 2.0's, with nine M9 straps a rail instead of ten.

The placed layout of lanes2-05 agrees with this (unit picture in
runs/lanes2-05-placement.png). Without the region the placer put the port stage
60 um east of the pins, and the stream's ``tvalid`` into the skid gate's enable
was the worst path at +27.0 ps (lanes2-02); with it the port paths have +77.9
ps. Holding the whole input interface in the corner pushed the lanes apart and
cost the lane operands 10 ps (lanes2-03). Holding the lanes, or the lanes and
the twiddle path, in the centre band overflowed the router by 2 and 171
tracks (lanes2-04), so the lanes stay where the placer puts them at the west
end. Setup at SS in the flow after routing is +20.3 to +28.8 ps in every run
that routed, within 5% of the period (40.7 ps).

The six-lane derivative
-----------------------

``dspc_lanes6`` is the same block with ``LANES`` = 6, the top of the range
that the requirements accept (2 to 6 lanes, with throughput in proportion).
Its goals are therefore the four-lane goals divided by 1.5, at most 2,133
cycles for a 2048-point transform and 4.0 cycles an output for the 32-tap
filter. It is built from the same RTL files with the define
``DSPC_LANES=6`` (designs/dspc_lanes6.json). Function, ports, clocks, port
budgets, memories and the data bank mapping are release 2.2's. In a run
without a reset every result packet holds the same beats in the same order at
every lane count.

Every six-lane change sits in logic that only ``LANES`` = 6 elaborates: a
generate branch or block of its own, or a constant whose value at two and four
lanes is today's. Synthesis of the two released levels must still give release
2.2's netlists byte for byte.

Units that follow ``LANES``:

.. list-table::
   :header-rows: 1

   * - Unit
     - At six lanes
   * - lanes and their root clock gates
     - ``gen_lane[0..5]``, ``gen_cg_lane[0..5]``
   * - transform control
     - ``N/8`` jobs of four words a pass, three issued in every four cycles,
       and the next pass 11 cycles after the last job
   * - address generators
     - the four words of a job, read in one cycle and written in one, and the
       T0 and T1 addresses of its two butterflies
   * - input interface
     - twiddle word ``m`` to the table of ``m``'s parity, at address ``m >> 1``
   * - network
     - two four-input trees (X and Y) with a bypass each, the FIR shift chain
       over six lanes and six post-adder pairs
   * - twiddle path
     - T0 and T1 read together, a twiddle delay line of seven stages, the cube
       operands of all six lanes and a six-word cube hold register
   * - crossbar
     - eight tree inputs on the read side, eight result sources into eight
       banks on the write side, no hold words
   * - FIR control
     - blocks of six words, six staging words (``gen_staging[0..5]``), history
       writes in two cycles, a three-bit output lane counter
   * - top
     - accepts ``DSPC_LANES`` 2, 4 and 6

The lane root gates and the staging word gates keep their names, so both
clock-gate checkers find them by their loops over ``LANES``.

Transform at six lanes
~~~~~~~~~~~~~~~~~~~~~~

The butterflies are those of the pipelined radix-4 algorithm (Adaptation of
The ePUMA DSP Platform for Coarse Grain Configurability, section 4.3). Only
the number issued together changes. A job is four data words, read together in
one cycle and written together in one cycle:

- Shared passes (span ``s`` >= 3, ``L`` >= 8). Butterflies ``j`` and ``j+1``
  (``j`` even) of group ``g``. Word ``q`` (0 to 3) is ``(gL + j + qL/4) >> 1``
  and holds input ``q`` of butterfly ``j`` in bits 31:0 and that of ``j+1`` in
  bits 63:32. The digit-sum mapping puts the four words in four banks.
- Span 2 (``L`` = 4). Words ``4h`` to ``4h+3``, which hold two butterflies
  (words ``4h`` and ``4h+1``, words ``4h+2`` and ``4h+3``).
- Radix-2 pass. Words ``4h`` to ``4h+3``, four radix-2 pairs, one a word.

A pass has ``N/8`` jobs. Job ``k`` issues in pass cycle ``4 floor(k/3) + (k
mod 3)``, so the jobs form frames of three (A, B and C) that issue in frame
phases 0, 1 and 2, and phase 3 issues nothing. ``N/8`` is a power of two and
never a multiple of three, so every pass ends with a partial frame of one or
two jobs.

Two butterfly trees, X and Y, each the four-input tree of four lanes, take the
job's words:

.. list-table::
   :header-rows: 1

   * - Pass
     - Tree X, inputs 0 to 3
     - Tree Y, inputs 0 to 3
   * - shared
     - low halves of words 0 to 3 (butterfly ``j``)
     - high halves of words 0 to 3 (butterfly ``j+1``)
   * - span 2
     - word 0 low, word 0 high, word 1 low, word 1 high
     - the same of words 2 and 3
   * - radix 2
     - inputs 0 and 2 from word 0 (low, high), 1 and 3 from word 1, as the
       four-lane radix-2 mapping
     - the same of words 2 and 3

Lanes 0, 1 and 2 take X's ``B1``, ``B2`` and ``B3``, and lanes 3, 4 and 5 take
Y's. ``B0`` of each tree goes through its own bypass, saturated and delayed to
meet the lane results. Lanes 0 and 3 multiply by ``W^m``, lanes 1 and 4 by
``W^2m`` and lanes 2 and 5 by ``W^3m``, with ``m`` of butterfly ``j`` for X and
of ``j+1`` for Y. They multiply by UNIT (2^15) where ``m`` = 0, which is tree X
at ``j`` = 0 in shared passes and both trees in every span-2 and radix-2 pass.

Entries of a job, in cycles after its issue. As at four lanes the address
generator works one cycle ahead, and a request is the cycle in which the
registered chip enable is valid.

.. list-table::
   :header-rows: 1

   * - Entry
     - Step
   * - 0
     - twiddle address generation (shared passes only)
   * - 1
     - T0 and T1 requests
   * - 4
     - both table words valid, into the twiddle delay line
   * - 5
     - data address generation
   * - 6
     - data read request
   * - 8
     - read shift register loads, for the first job of a pass
   * - 9
     - data valid in the wrapper's output register, crossbar select and read
       shift
   * - 10
     - tree inputs registered (``lane_input``)
   * - 11
     - first tree stage registered and second stage combinational, lane
       operands load at the end of the cycle
   * - 12
     - lane operands valid (multiplier stage 1)
   * - 15
     - write address generation
   * - 16
     - lane results and bypasses valid, write request and flags

The write request follows the read request by 10 cycles, within the 12 of the
requirements. Both butterflies of a job finish in the same cycle, so the write
side needs no hold words and no cycle of waiting for a shared word's partner.

The job writes its four words at its write request:

.. list-table::
   :header-rows: 1

   * - Pass
     - Word 0
     - Word 1
     - Word 2
     - Word 3
   * - shared
     - ``{Y y0, X y0}``
     - ``{Y y1, X y1}``
     - ``{Y y2, X y2}``
     - ``{Y y3, X y3}``
   * - span 2 and radix 2
     - ``{X y1, X y0}``
     - ``{X y3, X y2}``
     - ``{Y y1, Y y0}``
     - ``{Y y3, Y y2}``

Here ``y0`` of a tree comes from its bypass and ``y1`` to ``y3`` from its
lanes. In the radix-2 pass ``y0`` of a word's pair is the sum and ``y1`` the
difference, as at four lanes.

Cube slot. No lane forms ``W^3m`` in its job's own cycle. Phase 3 of each
frame leaves the lanes one free operand slot every four cycles, and in it all
six lanes form the six cubes ``W^3m = W^m W^2m`` of the next frame's six
butterflies. Lane ``2k`` takes butterfly ``j`` of job ``k`` (operands ``W^m``
and ``W^2m``) and lane ``2k+1`` butterfly ``j+1``. For a frame whose first job
issues in cycle ``i0``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``i0+4``, ``i0+5``, ``i0+6``
     - table words of A, B and C valid, into the twiddle delay line
   * - end of ``i0+6``
     - cube operands of all six lanes load
   * - ``i0+7``
     - cube operands valid (the free slot)
   * - ``i0+11``
     - cubes valid at the lane results, where the cube hold register captures
       them and A's lanes take them
   * - end of ``i0+12``, ``i0+13``
     - B's and C's lanes load, taking ``W^3m`` from the cube hold register
   * - ``i0+15``
     - the next frame's cubes replace the hold register

``W^m`` and ``W^2m`` of lanes 0, 1, 3 and 4 come from the twiddle delay line at
entry 11, seven stages after the table word. Frame ``i0`` loads its data
operands at the ends of ``i0+11`` to ``i0+13`` and its cubes at ``i0+6``, and
frame ``i0-4`` loads its data at ``i0+7`` to ``i0+9``, so inside a pass the two
kinds of load never meet.

Between passes, the next pass's first job issues 11 cycles after the last job
of the pass before. Its first read request (entry 6) then comes in the cycle
after the last write request (entry 16), and its first cube load (``i0+6``)
six cycles after the last data load (``i_last+11``). A partial last frame keeps
its cube slot at entry 6 of its first job.

Sizes 64 and 128 have the shortest passes. At 64 points a pass holds eight jobs
in frames of three, three and two, issued in pass cycles 0 to 9, and the next
pass issues at pass cycle 20. At 128 points sixteen jobs (five frames and one
job) issue in pass cycles 0 to 20. The model gives 62 and 126 cycles for the
two sizes, against 81 and 172 at four lanes.

The model's schedule check (``make model-check``) runs this order at every
size from 64 to 2048, two transforms back to back. It holds every bank to one
access a cycle, every read to data written by the pass before, every job's read
to write window within 12 cycles, and, at six lanes, the lane slots. Data and
cube loads must never fall in one cycle, inside a pass or across a pass
boundary, every job's table words must be valid by its frame's cube load, and
each job's cube must be ready and not yet replaced when its lanes load it. The
check counts a cube slot in every frame, also in span-2 and radix-2 passes,
where no table is read. Each part was seen to fail on a changed copy of the
model. A pass turnaround of 10 cycles puts pass 1's first reads on banks B0 to
B3 in the cycle of pass 0's last writes (64 points). A cube load at entry 7
meets the data load of job A of the following frame, and its cube is not ready
for job A. Jobs issued in consecutive cycles, with no free phase, put job B's
data load in the cycle of the next frame's cube load. A table word valid at
entry 5 misses job C's cube load.

The cycles against the goal
"""""""""""""""""""""""""""

For 2048 points the transform makes six passes of 256 jobs. The last job of a
pass issues in pass cycle 340 (frame 85, phase 0), and the next pass 11 cycles
later, so a pass takes 351 cycles. The last write request comes ``5 x 351 +
340 + 16`` = 2,111 cycles after the first issue.

The model counts from the first read of the four-lane order and gives 2,108
cycles. Its earlier six-lane order spread each job's words over the lanes at
three words a cycle and wrote 12 cycles after the read, which gave 2,118. The
planned order saves 2 cycles at each of the five pass boundaries and 2 at the
end, because its window is 10 cycles. It costs 2 cycles at the first pass,
whose first data read waits for its table words. The data address generation
moves from entry 3 at four lanes to entry 5.

The bench's figure is best predicted from the RTL's own count, not from the
model, since the model spaces four-lane passes one cycle wider than the RTL
does. From the first issue to the last write request the RTL takes 3,136
cycles at four lanes and 6,208 at two, and the bench reads 3,156 and 6,228
(signoff-19). The 20 cycles between them lie outside the passes, in the load
and the unload, where the lane count changes nothing.

.. list-table::
   :header-rows: 1

   * - 2048 points at six lanes
     - Cycles
   * - first issue to last write request, ``5 x 351 + 340 + 16``
     - 2,111
   * - load and unload, as at two and four lanes
     - +20
   * - expected on the bench
     - 2,131
   * - measured, sign-off's bench at 813.8 ps and ``make bench`` at 904 ps
       (lanes6-01)
     - 2,130
   * - goal
     - 2,133
   * - margin
     - 3

Against the 2,136 cycles that the earlier order and the bench's offset gave,
the planned order finds six cycles. The margin does not hold one more cycle in
the read-to-write window, which would move every pass boundary and the end (6
cycles). Each cycle added to the pass turnaround alone costs 5. A further 3
cycles lie in the hand-over to the unload: the first unload read follows the
last write by four cycles, because the owner select gives the result buffer to
the output path only after the engine's last write has left it. Handing the
buffer over earlier would need both owners selected for those cycles, and it
is not built.

Twiddle layout and reads
""""""""""""""""""""""""

The two butterflies of a job have ``m_j = j 2048/L`` and ``m_(j+1) = m_j +
2048/L``. With ``j`` even, ``m_j`` has a zero in the bit that ``2048/L`` sets,
so the two differ in that bit alone and their parities differ. At six lanes,
word ``m`` of a load-twiddles packet is therefore written to table
``parity(m)`` (the XOR of ``m``'s nine bits, T0 for even parity and T1 for odd)
at address ``m >> 1``. Each job then reads T0 and T1 once, both in the same
cycle. The map from ``m`` to table and address is one to one, so the layout
holds for any table that a packet loads. At two and four lanes the layout stays
T0 for ``m`` < 256 and T1 above, and the FIR coefficient layout is the same at
every lane count.

Reads and products, per job of a shared pass and per frame:

- T0 and T1 requests at entry 1, words valid at entry 4, both into the twiddle
  delay line.
- ``W^m`` and ``W^2m`` into lanes 0, 1, 3 and 4 at the end of entry 11.
- ``W^3m`` of all six butterflies of a frame: operands load at the end of
  ``i0+6`` and products are valid at ``i0+11``, as in the cube slot above.
  Job A takes its cubes at the end of ``i0+11``, B at ``i0+12`` and C at
  ``i0+13``.

The model checks at every lane count that the layout is one to one over ``m`` =
0 to 511 and that, over every pass of every size, no table is read twice in a
cycle. At six lanes both words of a job are read in one cycle, and at two and
four lanes one word a cycle. The check was seen to fail at six lanes with T0
for ``m`` < 256, where a job reads one table twice in a cycle, and on a layout
that puts two words at one address (``m >> 2``). At two and four lanes the
reads cannot share a cycle, since one butterfly issues a cycle, so there only
the layout part can fail.

Block exponent
""""""""""""""

The flags are taken at the write request from all eight result sources (bypass
X, lanes 0 to 2, bypass Y, lanes 3 to 5) whenever a job writes. Cubes leave the
lanes at ``i0+11``, a cycle in which no job writes, so they never reach the
flags. The read shift of a pass loads at entry 8 of its first job, at
``i_last+19`` or later, three cycles after the last flags of the pass before
(``i_last+16``).

Crossbar
""""""""

On the read side the crossbar takes the eight data banks into two trees of
four inputs, eight tree inputs where four lanes have four. Each input selects
a 32-bit half from one of the eight banks, the same 16-to-1 select as at four
lanes, and its select follows the pass type as in the tree table above. On
the write side eight result sources (the two bypasses and the six lanes) go
into the eight banks. In each bank word the low half comes from one of six
sources (X's ``y0`` to ``y3``, Y's ``y0`` and ``y2``) and the high half from
one of six (Y's ``y0`` to ``y3``, X's ``y1`` and ``y3``). The hold words of
four lanes are not needed.

Sustained FFT rate
""""""""""""""""""

The unload of a 2048-point result is 1,024 beats on ``noc_clk``, about 1,573
core cycles, and it does not overlap the next transform's passes, because a
transform holds both buffers. At both built levels the back-to-back period
exceeds the single transform by 1,553 cycles (signoff-19). At six lanes the
bench reads 2,130 + 1,553 = 3,683 cycles (lanes6-01), which is 1.28 times the
four-lane rate and not 1.5. The lane count shortens only the passes.

.. list-table::
   :header-rows: 1

   * - Level
     - Lanes
     - 2048-point transform
     - Back-to-back period
     - Rate against four lanes
   * - ``dspc_lanes2``
     - 2
     - 6,228
     - 7,781
     - 0.61
   * - ``dspc_fast``
     - 4
     - 3,156
     - 4,709
     - 1
   * - ``dspc_lanes6``
     - 6
     - 2,130
     - 3,683
     - 1.28

The figures are the bench's at 813.8 ps, signoff-19 for the released levels
and lanes6-01 for the derivative. A
six-lane rate in proportion to the lanes would need the unload to overlap the
passes, which the two buffers do not allow.

Filter at six lanes
~~~~~~~~~~~~~~~~~~~

A block holds six words (``k0`` to ``k0+5``), and its three accumulations of
``K`` = ``T/2`` cycles (``Y0``, ``Y1``, ``Y2``) give twelve output samples.
That is ``3T/(4 x 6)`` = ``T/8`` cycles an output, exactly 4.0 at 32 taps with
a block period of 48 cycles. The fast FIR itself is the four-lane one
(Adaptation of The ePUMA DSP Platform for Coarse Grain Configurability, section
7.1).

- The staging holds six words, and a block starts when six are staged or the
  packet's last word is.
- Words ``k0`` to ``k0+3`` are written to the history in cycle 0 of the
  ``Y0`` accumulation, from the staging words as at four lanes. Words ``k0+4``
  and ``k0+5`` are written in cycle 0 of the ``Y1`` accumulation from the
  network's block register, because by then the staging may hold the next
  block's words. No history read falls in cycle 0 of an accumulation, so
  neither write meets a read. A partial block writes only its own words.
- Lane ``l`` accumulates ``Hs[i] Xs(k0 + l - i)``. All six lanes load from the
  preload register in cycle 0, and the chain then shifts lane ``l-1`` into
  lane ``l``, with lane 0 fed from the history (word ``k0 - i``).
- Six post-adder pairs form the outputs, and the result words leave one lane a
  cycle, under a three-bit output lane counter, into the 32-word result buffer.
  A block starts only when the buffer has room for its six results, counting
  blocks in flight. A block's words stay counted from its start until they
  leave the buffer, about ``3T/2 + 15`` cycles, so 16 words (two blocks) would
  hold 4 to 8 taps to ``max(3T, 3T/2 + 15)`` cycles a pair of blocks, slower
  than the port. The 32 words hold five blocks' results and two words more, and
  at 32 taps the port drains a block's six words in about 9.2 of its 48 cycles.

The model's FIR check covers 4 to 64 taps at six lanes with these writes. It
holds every history bank to one access a cycle and every read to the word it
needs, in time for lane 0.

The 32-tap figure at six lanes
""""""""""""""""""""""""""""""

The testbench's window is the two-lane one: a 1,024-word packet, from beat 8
to the last beat, at two outputs a beat. With blocks of six, beat 8 is word 2
of block 1, and beat 1,023 is word 3 of block 170, the last block, which holds
four words. The span of the result-buffer writes is ``S = 169 x 48 + 1`` =
8,113 cycles for 2,030 outputs. For a packet of ``L`` words with ``r = (L-1)
mod 6`` (the last beat's word in its block) the figure is

    ``F = (S + q) / (2(L - 9)) = T/8 - ((r - 2)(T/4 - 1) - q) / (2(L - 9))``

with ``q`` the crossing to ``noc_clk`` as before (about -1.0 to +2.1 cycles).
On the bench's packet (``r`` = 3) the window's margin is ``T/4 - 1 - q``, a
sixth of a block period less one cycle, which is 7 - ``q`` cycles at 32 taps.
Note that the margin depends on where the last beat falls in its block. For
``r`` = 2 it is ``-q`` alone, and for ``r`` = 0 or 1 it is negative, because
the window starts at word 2 of block 1, and a window that ends before word 2 of
its last block takes fewer words than its block periods carry.

.. list-table::
   :header-rows: 1

   * - 32 taps, 1,024 words, 813.8 ps
     - ``dspc_lanes6``, expected
   * - block, block period ``3T/2``
     - 6 words, 48 cycles
   * - blocks in the packet, block periods in the window
     - 171 (the last of four words), 169
   * - cycles between the window's first and last result words
     - 8,113 (169 x 48 + 1)
   * - outputs counted
     - 2,030
   * - window margin at the true period
     - 7 - ``q``, 5.7 cycles for ``q`` = +1.3
   * - figure at the true period (814.0 ps)
     - 3.997
   * - figure printed at 813.8 ps (goal)
     - 3.998 (4.0)

We took ``q`` = +1.3 from the built levels (+1.14 and +1.34 cycles in fir-01).
The clock step takes ``2(L - 9) x T/8 x e`` = 2.0 cycles of the margin, so the
printed figure passes 4.0 once the delays inside the window add up to about
3.7 cycles, where the two-lane derivative has 15.9. A single stall of four
cycles inside the window would therefore break the goal on the bench.

The steady rate has no slack either. One cycle more in every block makes the
block period 49 cycles, 4.083 cycles an output, whatever the window. Such a
stall would come from a block that waits for its sixth staging word, for room
in the result buffer or for the second history write. The history writes fall
in cycle 0 of ``Y0`` and ``Y1``, where tap 0 reads no history, and the result
buffer has room at 32 taps, so none of these is expected. A bubble at a
packet's start costs nothing, since the window begins at block 1.

Size and outline at six lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate is 77,500 cells: release 2.0's 58,858 and two lanes more at the
9,300 cells a lane (lane and network share) that the two-lane derivative's
first synthesis gave. The six-lane limits allow twice that, 155,000. The
estimate may be low, because the second tree, the eight tree inputs of the
crossbar, the cube hold register and the twiddle delay line are new at six
lanes and not only a lane's share.

The first synthesis gives 75,792 cells (lanes6-01, ``scripts/unit_cells.py``,
which names the six lane instances ``u_engine.gen_lane[0..5].u_lane`` and
their root gates ``gen_cg_lane[0..5].u_cg``), 2% under the estimate and under
half the limit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0
     - Six lanes
   * - lanes
     - 22,313 (four)
     - 29,951 (six)
   * - network
     - 14,295
     - 19,894
   * - address generators and crossbar
     - 4,519
     - 5,153
   * - twiddle path and FFT control
     - 2,338
     - 4,647
   * - FIR control
     - 2,072
     - 2,229
   * - SRAM wrappers
     - 6,606
     - 7,377
   * - output path and FIFO
     - 4,857
     - 4,721
   * - input interface, sequencer, clock gates and others
     - 1,858
     - 1,820
   * - total
     - 58,858
     - 75,792

The lanes come to about 5,000 cells each, and the network grows by the second
tree, its bypass and two more operand registers. The twiddle path doubles, for
the seven-stage delay line of two table words (896 flops) and the cube hold.

The outline is a rectangle near 1.4 : 1 at 53% starting utilization, as at
both built levels. Release 2.0 holds 8,396.9 um2 of standard cells with scan
flops for 58,858 cells (lanes2-01) and the two-lane derivative 6,055.5 um2 for
40,258, which is 0.126 um2 for each cell between them. At the estimate that
gives about 10,740 um2 of standard cells, and with the 7,022.4 um2 of SRAM a
core of about 33,500 um2, about 217 x 155 um.

From the first synthesis ``scripts/outline.py`` gives 11,109.8 um2 of
standard cells with scan flops and, with the SRAMs, a core of 218.862 x
156.330 um (1.400 : 1, 53.00%). With release 2.0's margins the die is 221.454
x 159.030 um, 35,217.8 um2. The floorplan check holds the utilization under a
ceiling of 55%, from the same routability rule as release 2.0's 57% applied to
the free core of 26,546 um2.

Floorplan of the six-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan follows the data flow. Data leaves a bank, crosses the crossbar
into a tree, passes a lane and comes back through the crossbar into a bank of
the other buffer.

- The two macro rows, their order, orientation and wrapper channels are
  release 2.0's. North row A0, A1, T0, A2, A3, south row B0, B1, T1, B2, B3,
  upright with their pins to the west. At a core height of about 155 um the
  centre band between the rows is about 70 um high.
- The six lanes lie across the centre band in data order, lanes 0 to 2 (tree
  X) west of lanes 3 to 5 (tree Y). The network lies beside them, each tree
  next to its own three lanes, and the twiddle path between the lanes and
  T0/T1 at the middle of the rows.
- The crossbar's read multiplexers sit next to the banks they read, at the
  mouths of the wrapper channels, and its write multiplexers next to the banks
  they write.
- The input interface lies at the west end with the port stage in its
  placement region by the stream pins, as in the two-lane derivative. The
  output path and the FIFO lie at the east edge by the ``m_axis`` pins and
  ``noc_clk``.
- The root clock gates sit near the centre, where the tree enters from the
  south edge.

The read multiplexers' outputs cross the centre band to the trees, eight
32-bit samples where four lanes have four, and the lanes' results cross it
back. That band is where the two-lane derivative's global route
overflowed once its lanes were held there (lanes2-04, 2 and 171 tracks). We
therefore plan the band's routing for the crossbar first. The lanes are not
fenced at the start, release 2.0's routing margins stay, and the routability
report of the first placement decides whether the band needs a lower
placement density before any region is tried.

The first full pass (lanes6-06, placement picture runs/lanes6-06-placement.png)
departs from this plan. The placer spreads the lanes round the band rather than
in a row: lanes 0, 1 and 3 north of the band's centre line and east of the
middle (centres at x 108 to 184 um, y 110 to 130 um), lanes 2, 4 and 5 in the
west and south-west (x 20 to 68 um, y 48 to 80 um). The network spreads over
the north-west and the centre, the address generators, crossbar, FIR control
and output path lie in the east by the ``m_axis`` pins, and the transform
control and twiddle path across the middle. Held as they are, the lanes
route with no overflow and time with +35.1 ps of setup at SS, against +28 to
+36 ps at the other levels, so no lane region is set. The global route's
overflow came at the SRAMs' pin edges, not in the band: each tree input's read
select takes a word from all eight banks, and a halo of four sites on the pin
edges keeps the rows out of the gcell column where it ran over (lanes6-01 to
lanes6-05, runs/lanes6-01.rst). A region for the transform control only moved
the overflow and was dropped.

Verification
------------

The testbench compares every result beat with the reference model's cases and
checks the port rules of the interface document with assertions. Its twelve
runs are named by their plusargs (``test=NAME``). Sign-off builds it alone in
Verilator with the kit's SRAM model, whose output after a cycle without chip
enable is unknown, and runs it for the bench, coverage and mutant checks. The
project's own build (``make bench``) uses the testbench's SRAM model and adds
the clock-gate checker below.

The testbench's SRAM model writes plainly and puts a changing noise word on its
output after every edge that is not a read, because the macro's output is
undefined then. A unit that takes a word that no read asked for therefore gets
wrong data.

Two filter checks go beyond the model's values:

- ``fir_sizes`` holds coefficient loads between continued packets at 4, 10 and
  64 taps, and one at 8 taps after a twiddle load, with nonzero old and new
  taps. The model's values are the direct convolution over the kept history
  with the loaded taps, so a carried sum of the old taps fails the runs that
  replay the case (``fir_sizes``, ``backpressure`` and ``ratio``). The
  testbench stops if the case loses either kind of load.
- ``test=fir32`` also runs ``fir_rate``, one packet of 1,200 words at each of
  4, 6 and 8 taps, and fails when the time from result beat 120 to beat 1,080
  exceeds the slower of the block period and one ``m_axis`` beat a ``noc_clk``
  cycle, by more than a period of each clock.

Clock-gate checks
~~~~~~~~~~~~~~~~~

The idle-power target (idle standard-cell power at most 15% of sustained)
makes a gate left open in idle a failure, and a gate shut on an edge that a
register needs loses data. Sign-off's bench must not reach inside the design,
so these assertions sit in a checker that only the project's build binds to
the testbench. The idle window is the one that ``test=workload`` prints as
``idle_start_ns`` and ``idle_end_ns``.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Fails when
   * - idle, root gates
     - the enable flop of any root gate (nine at four lanes, seven at two) is
       high in the idle window
   * - idle, word gates
     - the enable of any FIFO entry, staging word or FIR result word gate is
       high in the idle window
   * - crossbar gate
     - a data bank wrapper has a request at its input, a request for the macro
       or a read pending, and the crossbar gate's enable flop is low
   * - twiddle gate
     - the same for T0 or T1 and the twiddle gate
   * - output gate
     - the beat register loads an unload word or a FIR word and the output
       gate's enable flop is low

Each assertion was seen to fail on a hand-made fault in a copy of the RTL: the
crossbar look-ahead tied high (root gates, mutant 111), a FIFO entry gate
enabled by its pointer alone (word gates), the input interface's look-ahead
without its request flops (crossbar gate), the twiddle enable without the
table look-ahead (twiddle gate) and the output look-ahead without the unload
terms (output gate).

The release 1.1 gates have a second checker of their own, bound beside the
first in the project's bench build, because the first is locked.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Fails when
   * - control gate
     - the control gate's enable flop is low while ``fft_start``, a running
       transform, its ``done`` pulse or issue pipeline, a FIR plan or a FIR
       block start of the cycle before, the address generator's requests or
       read tracking, or the engine's clock enable is high
   * - control copies
     - a register of the FFT control or the address generator differs from a
       free-running copy of the unit that takes the same inputs
   * - history gate
     - the history gate's enable flop is low on a block load, preload,
       capture, or a cycle of the FIR output path, or high while a transform
       runs in FFT mode
   * - lane sum gates
     - ``accumulate`` finds a lane's root gate shut, or a sum gate's enable
       differs from ``accumulate``
   * - input word gates
     - the head, skid, data, table or FIR sample gate's enable differs from the
       load that its register must take
   * - idle, power gates
     - the control gate, a lane sum gate or an input word gate is open in the
       idle window

Each was seen to fail on a hand-made fault: the control enable without
``fft_start`` (control gate and copies, in nine of the twelve runs), the
history enable put back to the engine's clock enable (history gate), the lane
sum gate opened in FIR mode (lane sum gates), the data, skid, FIR sample and
table gates each given a wrong term (input word gates), and the control gate
held open outside a transform (idle). The checker also asserts that every root
gate and every word gate is shut while the block sits idle set for FIR, from 16
core cycles after the testbench's last beat on either port until its next beat
(at most 384 network cycles), and a run that leaves the block set for FIR at the
end of one of its parts (eight of the twelve) fails if it had no such stretch.
These assertions failed with the history gate and with the first result buffer
word held open in FIR mode, and the stretch count failed on a FIR case that
ends with a set FFT. In every case the bench without the checker passed. The
word-gate assertions read the same flags as the RTL.

Both checkers take ``LANES`` from ``dspc_pkg`` and find the lane root gates, the
lane sum gates and the FIR staging word gates by loops over it, so every
assertion above applies to the two-lane build as well. At two lanes the address
generator has three more registers (``tree_half``, ``cube_delay`` and
``cube_load``), which the copy compare also takes.

``make gate-check-faults`` shows the checkers failing at both lane counts. It
applies each fault patch in tests/faults to a copy of the RTL, builds the bench
with both checkers at four and at two lanes, and passes only when each run that
the patch names fails with the expected checker line.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Assertion that must fail
   * - the top lane's root gate never closes
     - ``test=workload``
     - idle, root gates (first checker)
   * - the top lane's root gate never closes
     - ``test=fir32``
     - root gates in a FIR idle stretch (second checker)
   * - the last staging word's gate opens while the FIR control is empty
     - ``test=workload``
     - idle, word gates (first checker)
   * - the last staging word's gate opens while the FIR control is empty
     - ``test=fir32``
     - word gates in a FIR idle stretch (second checker)
   * - the control gate never closes
     - ``test=workload``
     - idle, power gates (second checker)

A lane sum gate held open is not among them. The simulator stops a run at its
first failed assertion, and the assertion that each sum gate follows
``accumulate`` fails first, before the idle window.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic. Its
function checks on the release 1.1 RTL (power-01) gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Proved equivalent
     - Survived
     - Figure (bar)
   * - all
     - 27
     - 2
     - 3
     - 90.0% (85%)
   * - control
     - 15
     - 1
     - 5
     - 75% (70%)

Lines were 99.49% covered and branches 98.16% in the same run. Mutant 13, a
flush that drops a result whose unload has started but read nothing, is caught
by ``test=reset_noc``. That run holds ``m_axis_tready`` low after exactly 14
beats of a 64-point result, so the next result's unload starts with no FIFO
credit and the network reset finds it unread. The other eight survive
sign-off, because no port shows them. Four of them are caught by the
clock-gate checkers in the project's build.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Line and change
     - Why no input shows it
     - Tests tried
   * - 29, 92
     - ``dspc_sram.sv:22``, ``read_pending`` of ``u_sram_b3`` held high, and of
       ``u_sram_b2`` high outside reset
     - The output register then loads the macro's output on every edge. Every
       unit takes it only in the cycle after a requested read (the crossbar by
       the read pipeline, the history and tables by their returned flags, the
       output path by its capture stage), when both agree.
     - All runs, with ``read_pending`` held high in all ten wrappers and the
       noise model. The waiting unload in ``test=reset_noc`` reads the B banks
       from the first cycle after the flush. After a core reset no bank is
       read before a mode and a 513-beat twiddle load, which
       ``test=reset_core`` sends after each of its four resets. The crossbar
       gate assertion catches both.
   * - 110
     - ``dspc_stream_out.sv:300``, ``active`` held high in
       ``memory_lookahead``
     - The crossbar gate stays open, which costs power only.
     - The idle root gate assertion in ``test=workload`` catches it.
   * - 14
     - ``dspc_engine.sv:187``, the control gate's running terms held high
     - The control gate stays open, which costs power only.
     - The idle assertion of the power gate checker in ``test=workload``
       catches it.
   * - 100
     - ``dspc_stream_out.sv:105``, ``active`` held high in ``issue``
     - ``issuing`` rises only with ``active``, and ``active`` falls only after
       ``issuing`` has fallen, so the term is redundant.
     - All runs. An assertion of ``issuing`` implies ``active``, tried
       outside the bench, held over all twelve runs.
   * - 27
     - ``dspc_sequencer.sv:183``, the other buffer not freed at ``fft_done``
     - A start frees both buffers, and no load starts and no unload ends
       while a transform computes, so the other buffer is already free.
     - All runs. An assertion of a free buffer at each ``fft_done``, tried
       outside the bench, held at all 66 of them.
   * - 107
     - ``dspc_sequencer.sv:222``, a load into buffer B also writes buffer
       A's dropped flag
     - A load into B starts only while A holds a result, whose flag was taken
       when its transform started. A's flag is written again when A's next
       load starts, before it is read.
     - All runs. An assertion that A holds a result at each load into B, tried outside the bench,
       held at the 4 such loads (``test=fullscale``, ``test=workload``).
   * - 94
     - ``dspc_agu.sv:226``, the spare-select delay line shifting while the
       engine is idle
     - Only the first three lane-input cycles after a start take the stale
       entries. No read of the transform reaches the lanes before the fourth,
       and FIR mode does not use the lane inputs.
     - All runs, among them back-to-back sizes in ``test=fft_sizes`` and the
       mode change in ``test=switch``.

RTL freeze
----------

The RTL is frozen at the commit that pins the outline. It passed the whole
sign-off at that point (runs/signoff-02.rst): 99.5% of lines and 98.2% of
branches covered over all bench runs, 90% of all mutants and 75% of control
mutants caught. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

The two-lane derivative's RTL is frozen at 6f55606, the last commit that
changed rtl/, together with its outline: a core of 185.868 x 132.840 um in a die
of 188.460 x 135.540 um (25,543.9 um2), pinned in the derivative's flow
settings. ``scripts/outline.py`` gives the same outline from that RTL's
synthesis. At the freeze the derivative passed every check of its first whole
sign-off but the record (lanes2-02), with 99.50% of lines and 98.22% of
branches covered and 90% of all mutants and 75% of control mutants caught. The
same rule holds for later changes to it.

The six-lane derivative's RTL is frozen at dbd49b8, the last commit that
changed rtl/, together with its outline: a core of 218.862 x 156.330 um in a
die of 221.454 x 159.030 um (35,217.8 um2), pinned in the derivative's flow
settings. Its pins and outline stand in the start file written from the first
full pass's routed DEF (lanes6-06), which sign-off's frozen check holds. At the
freeze the derivative passed every check of its first whole sign-off but the
reset crossing and the record, with the goals met (2,130 cycles against 2,133
and 3.998 against 4.0); its misses stand in signoff/pending. The same rule
holds for later changes to it: a reason from a report, a review finding or a
failing test.

The RTL of every level changed after these freezes at b07bc1f, for two failing
bench cases: the carry stage after a table load (``fir_sizes``, all levels) and
the 32-word result buffer at six lanes (the filter-rate check of
``test=fir32``). The outlines and pins stay those of the freezes, and the six-lane
floorplan's utilization rose from the 53% that sized the outline to 54.38% (11,583.1 um2
of cells) under its 55% ceiling.
