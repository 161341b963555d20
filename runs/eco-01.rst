eco-01: symmetric FIR saturation in metal
=========================================

eco-01 is ``make eco-function`` at commit 7471369: release 1.2's routed layout rebuilt by the
unchanged flow at eight threads, with the DEF checksum of release 1.2's record (sha256
54599d08...), the patched copy synthesised in its own folder, and the change made on spare
cells alone. The same ECO DEF (sha256 1689fb19...) came out of the working build and of the
clean clone of signoff-11.

Patch
-----

Each 16-bit FIR result part of the network's ``output_word`` registers takes a new bit 0,
``b0 | (b15 & b[14:1] == 0)``, from the old saturated bits at the registers' D pins. It sets
bit 0 of ``16'h8000`` alone, which covers both a clamped result and an exact -32768. Each
part takes twelve cells of one complete spare group, the group nearest its registers:

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
   * - nor3_0, nor3_1
     - b1 b2 b3, b4 b5 b6
     - zero1, zero2
   * - nor2_0
     - b7 b8
     - zero3
   * - aoi21_0 (A1 and A2 joined), aoi22_0 (pairs joined), oai22_0 (pairs crossed)
     - b9 b10, b11 b12, b13 b14
     - zero4, zero5, zero6 (each a NOR2)
   * - nand3_0, nand3_1
     - zero1 to zero3, zero4 to zero6
     - low_n, high_n
   * - mux_1 (AO22 with pairs joined, an OR2)
     - low_n, high_n
     - not_zero
   * - inv_0, inv_1
     - b15, b0
     - sign_n, bit0_n
   * - oai21_0
     - sign_n, not_zero; bit0_n
     - bit0, to the D pin of bit 0

.. list-table::
   :header-rows: 1

   * - Part
     - Registers at (um)
     - Group
     - Distance
   * - 0, ``output_word[15:0]``
     - (170.4, 93.0)
     - spare_x169_y096
     - 3.9 um
   * - 1, ``output_word[31:16]``
     - (169.8, 73.8)
     - spare_x173_y078
     - 10.9 um
   * - 2, ``output_word[47:32]``
     - (173.0, 103.1)
     - spare_x174_y102
     - 2.8 um
   * - 3, ``output_word[63:48]``
     - (173.0, 91.4)
     - spare_x161_y089
     - 11.2 um

48 spare cells are used (188 pin edits). Part 3 takes the second nearest group, because part
0 took the nearest. The edit session clears dont_touch on the cells it connects, since it
bars the edits.

Routing
-------

120 nets changed: 48 new, the 64 result-bit nets that gain a load (four of them, bit 0,
also lose their register pin) and the eight tie nets of the four groups, which lose pins.
The 72 nets that existed lose their wires. In a session of its own, read from the edited
DEF, every other net becomes special with its shapes as special wires (73,630 nets, 1.36
million shapes), so the router neither moves nor routes it. The 120 nets are routed on M2
and M3 only: 811 um of wire (442 on M2, 368 on M3), no violation, in about 10 seconds. Their
routes then replace their entries in the edited DEF.

Masks (``make eco-masks``, shapes of every net, supply grid included):

.. list-table::
   :header-rows: 1

   * - Layer
     - Removed
     - Added
   * - M1, V1
     - 198, 198
     - 245, 245
   * - M2, V2
     - 674, 206
     - 1,820, 914
   * - M3, V3
     - 415, 40
     - 1,420, 0
   * - M4, V4
     - 78, 10
     - 0, 0
   * - M5
     - 15
     - 0
   * - M6 to M9, V5 to V8
     - 0
     - 0

Nine masks change: M1 to M5 and V1 to V4. The new wires use M2 and M3 alone; M4, M5, V3 and
V4 change only because the old wires of rerouted nets go. Two of the four bit-0 nets
(``output_word[48]`` and ``[32]``), 14 of the other result-bit nets and one tie net ran on
M4 or M5 in the base. A bit-0 net must leave its register pin, so its old wire cannot stay,
and a net that only gains a load is routed whole again as well.
M6 to M9 and V5 to V8 are held, and sign-off's ``frozen`` check holds them.

Timing of the patched paths
---------------------------

From the ECO's finish session (extracted, both corners):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, SS
     - Hold, FF
   * - ``output_word[0]`` D
     - +159.7 ps
     - +62.8 ps
   * - ``output_word[16]`` D
     - +114.3 ps
     - +63.3 ps
   * - ``output_word[32]`` D
     - +115.8 ps
     - +54.3 ps
   * - ``output_word[48]`` D
     - +61.3 ps
     - +69.8 ps
   * - all 64 ``output_word`` D pins
     - +61.3 ps
     - +40.6 ps
   * - whole layout
     - +23.2 ps (unchanged)
     - +19.4 ps (unchanged)

The worst patched path runs from ``shifted[152]`` through the old saturation logic, the
group at (162, 89) um and four spare cells, into ``output_word[48]``.

Spares after the change (``make eco-spares``): 148 of 152 groups complete, 48 spare cells
used, and the worst reach to a complete group is 25.66 um at (166.8, 94.4) um. The bars of
1.0% and 15 um hold on the base; after the change they are only reported.
