cts-01: one tree size for one set of sinks
==========================================

The derivative's tree had 831 buffers on signoff-18's layout (acf785f) and 494
on signoff-19's (064e056), whose netlists differ only in their spare groups
(power-04). Both placements were taken again from their commits (the derivative
at 6 threads), and the tree stage was run on each with the same script, four
threads a run. The tree builder's own report and ``scripts/clock_tree_report.py``
on the stage's DEF give the trees below.

Cause
-----

Both runs aim the leaves at the libraries' 39 ps slew and let a leaf drive up
to 64 pins; neither bounds the leaf clusters by count or span. On signoff-18's
placement the builder drove the leaves with BUFx6f, 13.6 sinks each (657 leaf
buffers, 445 of them BUFx6f), and reached the aim. On signoff-19's it drove
them with BUFx12f and let clusters grow to 48 sinks where rows lacked room (393
leaf buffers, 251 of them BUFx12f), 46.1 ps at a register. The choice of leaf
driver, and with it the leaf count, flips between placements of one netlist,
and the upper levels follow the leaves. The noc tree on the same 176 sinks
flipped with it (12 or 6 leaves). Neither tree was wrong by the slew limit of
sign-off's clock check (60 ps at typical).

Fix
---

The tree stage now gives the builder a cluster bound: at most 40 sinks a leaf
(``clock_cluster_size``) within 60 um (``clock_cluster_diameter``). With it
both placements give about 23 sinks a leaf net and within 3% of one another.
Cluster bounds tried first, each on both placements (buffers of the core_clk
tree, builder's count):

.. list-table::
   :header-rows: 1

   * - Leaf bound
     - signoff-18 placement
     - signoff-19 placement
     - four-lane placement
   * - none (before)
     - 796
     - 467
     - 618
   * - 16 sinks, 30 um
     - 966
     - 772
     -
   * - 24 sinks, 40 um
     - 577
     - 572
     - 814
   * - BUFx12f leaves named, 39 ps aim
     - 728
     - 724
     - 874
   * - BUFx12f leaves, 45 ps aim
     - 646
     - 597
     - 857
   * - 40 sinks, 60 um (taken)
     - 472
     - 485
     - 640

The 24-sink bound was as steady but added 200 buffers at four lanes. Naming
BUFx12f as the leaf driver was steady too, but at the libraries' slew aim it
took 50% more buffers than signoff-19's tree, and idle power follows the
buffer count (power-04: 0.37 mW for 337 buffers). The 40-sink bound keeps the
tree of signoff-19's size on both placements and at four lanes.

Trees after the tree stage, ``scripts/clock_tree_report.py`` (tree buffers by
the port's level, SRAM clock buffers included):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-18, before
     - signoff-19, before
     - signoff-18, 40/60
     - signoff-19, 40/60
   * - core_clk buffers
     - 816
     - 487
     - 478
     - 490
   * - Leaf nets, sinks a leaf net (most)
     - 620, 14.2 (33)
     - 384, 22.9 (50)
     - 382, 23.0 (40)
     - 377, 23.3 (40)
   * - Levels
     - 9
     - 8
     - 7
     - 7
   * - noc_clk buffers, leaf nets
     - 15, 12
     - 7, 6
     - 14, 9
     - 15, 12
   * - Latency, skew (builder, core_clk)
     - 327.2-334.7, 7.5 ps
     - 313.7-327.0, 13.3 ps
     - 309.4-318.2, 8.8 ps
     - 301.1-311.9, 10.8 ps
   * - Largest slew at a register
     - 38.9 ps
     - 46.1 ps
     - 48.7 ps
     - 49.0 ps
   * - Setup, hold after the stage's repair
     - +16.3, +9.9 ps
     - +19.3, +9.8 ps
     - +16.7, +10.0 ps
     - +15.5, +10.0 ps

The noc tree still takes 9 or 12 leaves: its 176 sinks fit either way under
the bound. The four-lane tree on signoff-19's placement goes from 618 to 640
builder buffers.

``scripts/clock_tree_report.py`` stopped with an error on a DEF cut short
before its nets. The release run's trees of both levels, with clock power, are
in the release record. Not checked here: routing and sign-off of these trees;
the release run does that.
