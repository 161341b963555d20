lanes-01: lane counts that are not built are refused
====================================================

The RTL builds and benches two and four lanes, but ``DSPC_LANES`` took any value
without a word. The top now holds an elaboration-time ``$fatal`` in a generate
block (``gen_lanes_refused``) for every value other than 2 or 4. The bench build
turns that message into an error, since it otherwise runs with warnings
non-fatal.

Each reader of the RTL was given the level's file list with ``DSPC_LANES`` at 3
and 6, and at 2 and 4 for comparison:

.. list-table::
   :header-rows: 1

   * - Reader
     - 3 and 6 lanes
     - 2 and 4 lanes
   * - Synthesis (the flow's script and options)
     - exit 1: ``rtl/dspc.sv:30: dspc: DSPC_LANES=3 is not built; the built values are 2 and 4``
     - netlists unchanged
   * - The simulator, four-state run of the top
     - exit 1, same message
     - elaborates (4)
   * - Verilator, with the bench build's ``-Wno-fatal``
     - exit 0, only ``%Warning-USERFATAL``
     - n/a
   * - Verilator, with ``-Wno-fatal -Werror-USERFATAL`` as the bench now builds
     - exit 1, ``%Error-USERFATAL`` with the message
     - elaborates (2)
   * - Yosys ``read_slang``
     - elaboration fails with the message among range errors of the lane
       arrays
     - n/a

Both levels were synthesized again after the change (fast at 8 threads, the
derivative at 6) and the netlists are byte for byte the ones before it::

    8271ab3495628083f86712a1c...  build/synth/dspc.v          (before and after)
    0b82739be1dcfc4ac73047338...  build/lanes2/synth/dspc.v   (before and after)

The check adds no cell. Three, five and six lanes are within the requirements'
range of 2 to 6 but are not built or benched; six is modelled only. That is
listed as open.
