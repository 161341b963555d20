Bareilly-DSPC interface
=======================

The ``dspc`` block is one cluster of a massive-MIMO baseband chip. It takes
16-bit complex samples and configuration packets on a 64-bit AXI4-Stream from
the front end on the west edge, computes either a fast Fourier transform of 64
to 2048 points or a fast FIR filter of 4 to 64 taps, and sends the results east
on a 64-bit AXI4-Stream in the 800 MHz network clock.

This document states what is seen at the ports. It is the reference for the
testbench and the reference model. Arithmetic and scheduling are in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 1228.8 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core domain reset, active low, at least four ``core_clk`` cycles
   * - ``noc_clk``
     - in
     - 1
     -
     - east
     - network clock, 800 MHz, asynchronous to ``core_clk``
   * - ``noc_rst_n``
     - in
     - 1
     - async
     - east
     - network domain reset, active low, at least four ``noc_clk`` cycles
   * - ``s_axis_tdata``
     - in
     - 64
     - core_clk
     - west
     - two complex samples or a configuration word
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - west
     - beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - west
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 1
     - core_clk
     - west
     - 1 on every beat of a configuration packet, 0 on sample packets
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - west
     - beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 64
     - noc_clk
     - east
     - two complex result samples
   * - ``m_axis_tvalid``
     - out
     - 1
     - noc_clk
     - east
     - beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - noc_clk
     - east
     - last beat of a result packet
   * - ``m_axis_tuser``
     - out
     - 8
     - noc_clk
     - east
     - packet flags and block exponent (see Result packets)
   * - ``m_axis_tready``
     - in
     - 1
     - noc_clk
     - east
     - beat accepted when high with ``m_axis_tvalid``
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in operation; 1 bypasses the reset synchronizers and opens the clock gates for test
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - south
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 8
     - core_clk
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core_clk
     - south
     - scan chain outputs

Both streams follow the AXI4-Stream handshake. A beat moves in a cycle in which
``tvalid`` and ``tready`` are both high. Once ``m_axis_tvalid`` is high, it and
the beat's payload hold until the beat is accepted. The block never waits for
``m_axis_tready`` before raising ``m_axis_tvalid``. Within a packet, and at the
start of a packet while the block is idle, it never waits for
``s_axis_tvalid`` before raising ``s_axis_tready``. At the start of a packet
while the block is busy, ``s_axis_tready`` rises only after the first beat is
offered, because the block reads that beat's ``tuser`` to decide whether it may
be taken. Between packets the port takes no beat for at least two cycles.

Sample format
-------------

A beat carries two complex samples. Sample ``2t`` of a packet is in bits 31:0
of beat ``t`` and sample ``2t+1`` in bits 63:32. In each 32-bit half the real
part (I) is in the low 16 bits and the imaginary part (Q) in the high 16 bits,
both two's complement. Result packets use the same format.

Configuration packets
---------------------

A configuration packet has ``s_axis_tuser`` = 1 on every beat. The kind of a
packet is taken from ``s_axis_tuser`` on its first beat. Its first beat is a
header; unused argument bits are ignored.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 63:48
     - check
     - ``16'hD5C7``
   * - 47:40
     - opcode
     - see below
   * - 39:0
     - arguments
     - by opcode, unused bits 0

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Arguments
     - Payload beats
   * - ``8'h01``
     - set FFT
     - bits 3:0 ``log2n``, 6 to 11 (64 to 2048 points)
     - none
   * - ``8'h02``
     - set FIR
     - bits 6:0 ``taps``, even, 4 to 64; bits 12:8 ``out_shift``, 0 to 31;
       bit 16 ``continue``
     - none
   * - ``8'h03``
     - load twiddles
     - none
     - 512
   * - ``8'h04``
     - load coefficients
     - none
     - ``taps``/2

Load twiddles carries 512 words. Word ``m`` holds ``W^m`` in bits 31:0 and
``W^2m`` in bits 63:32, with ``W = exp(-j 2 pi / 2048)`` and each value in the
sample format scaled by 32767 and rounded to the nearest integer. The block
uses whatever values are loaded; the model's table is the one that gives a
transform.

Load coefficients carries the filter taps ``h[0]`` to ``h[taps-1]``, two per
beat in the sample format: beat ``i`` holds ``h[2i]`` in bits 31:0 and
``h[2i+1]`` in bits 63:32. Its length is taken from the last applied set FIR.

The block keeps four configuration states. Each is cleared by a core reset.

.. list-table:: Configuration state
   :header-rows: 1

   * - State
     - Set by
     - Cleared by
   * - mode (FFT or FIR) and its arguments
     - a valid set FFT or set FIR
     - core reset
   * - twiddles loaded
     - a load twiddles packet of exactly 513 beats
     - core reset, a load twiddles packet of another length, a load
       coefficients packet accepted in FIR mode with at least one payload
       beat (the tables share T0 and T1)
   * - coefficients loaded
     - a load coefficients packet of exactly ``taps``/2 + 1 beats
     - core reset, set FIR, a load coefficients packet of another length,
       any load twiddles packet
   * - dropped flag
     - a dropped packet (below)
     - the start of the next sample packet that gives a result, whose
       result carries it

A configuration packet is dropped up to and including its ``tlast`` beat, and
sets the dropped flag, when its header lacks the check field, its opcode is
unknown, an argument is out of range, or it loads coefficients while the mode
is not FIR. A set FFT or set FIR with
``tlast`` = 0 on its header is applied, and its further beats are dropped with
the flag set. A load of the wrong length is completed (a short load keeps what
it wrote, a long one drops the extra beats), sets the dropped flag and leaves
its table marked not loaded. A dropped packet changes no state but the dropped
flag, and a dropped sample packet does not enter the FIR history.

The block is configured when a mode is set and, for FFT, the twiddles are
loaded, or, for FIR, the coefficients are loaded. A sample packet that starts
while the block is not configured is accepted, dropped up to its ``tlast``
beat and sets the dropped flag; it gives no result. So after a core reset, the
rest of an input packet that the reset cut is discarded, and the block resumes
once a mode packet and the table load for that mode have completed.

Sample packets
--------------

A sample packet has ``s_axis_tuser`` = 0 on every beat.

In FFT mode a sample packet holds one transform of ``N = 2^log2n`` samples, so
``N/2`` beats. A short packet is completed with zero samples and a long one has
its extra beats dropped; either sets the length flag of its result.

In FIR mode a packet of any number of beats is filtered, and its result has
the same number of beats. Each packet starts with zero history (all earlier
samples taken as zero) unless ``continue`` was set in the last set FIR. With
``continue`` set, the filter continues from the last sample of the previous
FIR packet. Set FIR and a core reset clear the history.

Result packets
--------------

Each accepted sample packet gives one result packet. Results leave in the
order of their sample packets.

.. list-table:: ``m_axis_tuser``, the same on every beat of a packet except bit 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - first
     - 1 on the first beat of a result packet only
   * - 1
     - length
     - the FFT sample packet was short or long
   * - 2
     - dropped
     - a configuration or sample packet was dropped after the previous
       sample packet that gave a result and before this result's sample
       packet
   * - 7:3
     - exponent
     - FFT block exponent ``e``, 0 to 18; 0 in FIR mode

An FFT result holds ``X[0]`` to ``X[N-1]`` in natural order, beat ``t``
holding ``X[2t]`` and ``X[2t+1]``. The transform of the input is approximately
``X[k] * 2^e``; the plan gives the arithmetic and its error bound.

A FIR result sample is ``y(n) = sum h[i] x(n-i)`` over ``i`` from 0 to
``taps``-1, computed exactly, then shifted right by ``out_shift`` with rounding
half up and saturated symmetrically to the range -32767 to 32767. A result that
rounds to -32768 or below leaves as -32767 (``16'h8001``). FFT results are
not changed.

Flow control and acceptance
---------------------------

``s_axis_tready`` is low:

- while the core domain is in reset, and until the output FIFO has been
  flushed after a reset of either domain;
- on the header of a configuration packet, until the block is idle: no
  transform loaded or computing, no result left to send into the FIFO, and no
  FIR sample in the filter;
- on the first beat of an FFT sample packet while a transform is computing or
  a loaded transform waits for its start, and on any beat while no buffer is
  free;
- in FIR mode, while the filter has no room for another sample word.

Within a packet up to two beats can be accepted after the block stops taking
them, since the port has a two-entry skid buffer.

An FFT transform is loaded into one buffer while the previous result is sent
from the other; its computation starts once that result has left the buffer.
Back-to-back 2048-point transforms therefore come one every compute time plus
unload time (see Cycle figures by level).

Cycle figures by level
----------------------

The block is built at three levels from the same sources: ``dspc_fast``, the
1228.8 MHz grade with four lanes, and two derivatives at the same clocks,
``dspc_lanes2`` with two lanes for half the throughput and ``dspc_lanes6`` with
six lanes for one and a half times. All have the same ports, clocks and
function. In a run without a reset every result packet holds the same beats in
the same order at every level; only the cycles differ. The figures below are in
``core_clk`` cycles at 1228.8 MHz with ``noc_clk`` at 800 MHz, from the bench's
FIGURE lines at the 813.8 ps period, in sign-off's bench run (signoff-19) for
the released levels and in the simulator for the six-lane derivative
(lanes6-01). ``make bench`` runs the same bench at 904 ps, where the two-lane
derivative prints 6,226 and 11.989 (fir-01) and the six-lane one 2,130 and
3.996, because the simulator's 1 ps step rounds 813.8 ps up to 814.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dspc_lanes2``
     - ``dspc_fast``
     - ``dspc_lanes6``
   * - 2048-point transform, last input beat to first result beat, for a
       transform whose start does not wait for an unload
     - 6,228
     - 3,156
     - 2,130
   * - back-to-back 2048-point transforms, one every
     - 7,781
     - 4,709
     - 3,683
   * - issue cycles ``I`` of one pass of ``N`` points
     - ``N/2``
     - ``N/4``
     - ``N/8`` jobs, three in every four cycles (``N/6``, 341 cycles at 2048 points)
   * - ``N``-point transform, last input beat to first result beat, for a
       transform whose start does not wait for an unload, with ``P`` =
       ``ceil(log2n/2)`` passes
     - ``P (I + 10) + 23``, at most 2 more
     - ``P (I + 10) + 23``, at most 2 more (101.3 at 64 points and 713.3 at 512 in fft-latency-01)
     - ``P (I + 10) + 23``, at most 2 more
   * - unload of a 2048-point result (1,024 ``noc_clk`` beats)
     - about 1,573
     - about 1,573
     - about 1,573
   * - FIR block (sample words), and cycles a block for ``T`` taps
     - 2, ``3T/2``
     - 4, ``3T/2``
     - 6, ``3T/2`` (8 at 4 taps, where the staging refills one word a cycle)
   * - FIR cycles an output sample for ``T`` taps (32 taps on the bench)
     - ``3T/8`` (11.992)
     - ``3T/16`` (5.986)
     - ``T/8`` (2/3 at 4 taps) (3.998)

The output port sends one beat, two samples, a ``noc_clk`` cycle, so a filter
leaves at the slower of its block rate and 0.768 cycles an output. That binds at
4 taps at four lanes and at 4 and 6 taps at six lanes (0.768 on the bench's
fir32 run, which also checks 4, 6 and 8 taps at every level). The first block
of a continued packet after a coefficient or twiddle load takes ``T/2`` cycles
more, because it forms the carried sum of the word before it again with the new
taps.

The latency of a transform that waits for the previous result's unload grows
by that wait. ``s_axis_tready`` is low for the same reasons at every level, for
periods that follow the table: a sample packet's first beat waits while a
transform computes, so for about 6,220, 3,150 or 2,120 cycles after a
2048-point load, and in FIR mode the filter takes one sample word a lane every
``3T/2`` cycles once its staging is full. A reset in mid-traffic cuts whatever
beats are in flight at that moment, so which beats it cuts depends on the
level.

A testbench may expect the same result packets at every level, the port rules
of this document, and the throughput figures above against the goals of the
level. It must not expect a given cycle for a beat, a given number of cycles
with ``s_axis_tready`` low, or a given set of beats cut by a reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - configuration state
     - a configuration packet while a transform or filter is running
     - the header waits (``s_axis_tready`` low) until the block is idle,
       so the running packet completes with the old configuration
   * - twiddle and coefficient memories
     - a table load and a running transform or filter
     - cannot meet, because a load is a configuration packet
   * - data buffer being sent
     - the result of transform ``n`` being sent and the first pass of
       transform ``n+1``
     - the pass waits until the last word of the result has been read
   * - data buffer being loaded
     - the load of transform ``n+1`` and the computation of transform ``n``
     - the load waits (``s_axis_tready`` low) until the computation ends
   * - data memory banks
     - the accesses of one cycle of a pass, a load or an unload
     - the bank mapping of the plan puts them in different banks, so none waits
   * - output FIFO
     - result words of the core side and reads of the network side
     - one writer and one reader, in the order written

Resets
------

Each domain has its own asynchronous reset. Both edges of each reset are
synchronized into both clock domains before any logic, port gating or the other
domain uses them. A reset must last at least four cycles of its clock. In test
mode (``test_mode`` = 1) the reset inputs act on the functional flip-flops
directly.

No port accepts a transfer while the logic behind it is in reset.
A reset acts through its synchronizers, so ``s_axis`` can still accept a beat
at the first two ``core_clk`` edges after ``core_rst_n`` falls and at the first
four after ``noc_rst_n`` falls, ``m_axis`` at the first two ``noc_clk`` edges
after ``noc_rst_n`` falls, and after ``core_rst_n`` falls the east output
register can still take a new beat at the first two ``noc_clk`` edges.
``s_axis_tready`` is low while the core domain is in reset and ``m_axis_tvalid``
is low while the network domain is in reset.

A core reset alone:

- clears the configuration state, the FIR history and every transform in the
  block, and discards the input packet in progress;
- on the network side, keeps any beat already offered on ``m_axis`` valid and
  unchanged until it is accepted, then sends nothing more of that result (the
  packet is left without ``tlast``); the FIFO words behind it are discarded;
- holds both sides of the FIFO idle until both pointers have been cleared,
  then both sides resume.

A network reset alone:

- clears the network side's output register and FIFO read pointer, and so
  discards the result beats inside the FIFO, which can be whole short packets;
- on the core side, drops the rest of the result packet whose reading had
  started and continues with the next packet, keeping the configuration; a
  result whose reading had not started is sent whole;
- holds both sides of the FIFO idle until both pointers have been cleared.

The first beat of every result packet is marked in ``m_axis_tuser[0]``, so the
receiver can discard a packet that a reset cut.

Test
----

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) both clocks come from the
tester at 100 MHz with one phase. The eight chains are of equal length within
2%. The reset synchronizers are bypassed and kept off the chains; the few
network-clock flip-flops sit at the end of one chain behind a lockup latch.

Change history
--------------

.. list-table::
   :header-rows: 1

   * - Release
     - Core clock
     - Lowest FIR result
   * - 1.0
     - 1105.92 MHz
     - -32768 (``16'h8000``)
   * - 1.1
     - 1105.92 MHz
     - -32768 (``16'h8000``)
   * - 1.2
     - 1105.92 MHz
     - -32768 (``16'h8000``)
   * - 1.3
     - 1105.92 MHz
     - -32767 (``16'h8001``)
   * - 2.0
     - 1228.8 MHz
     - -32767 (``16'h8001``)

Release 1.3 clamps FIR results at -32767 so that the stage after the cluster
can negate every result in 16 bits. Release 2.0 has the function of release 1.3,
the same outline and the same pins, and runs the core clock at 1228.8 MHz, ten
times the 122.88 MHz sample rate.
