frozen-01: the derivative's outline and pins under sign-off's frozen check
==========================================================================

The derivative's pins file held the die and the pins that
``scripts/pins_for_outline.py`` carried over from release 2.0, but no rows or
SRAMs, so sign-off's ``frozen`` check would find no core in it. The file is now
written by ``scripts/pins_from_def.py`` from the derivative's routed DEF at its
RTL freeze (signoff-19, sha256 0e21b22c...): die, 2,072 rows, 167 pins (the 165
signal pins and the two supply pins) and the ten SRAMs. Its signal pins are the
ones of the file before, shape for shape; only the supply pins are new. The
floorplan places the pins from it and stops if its die differs from the one it
makes; ``make check-floorplan`` and the ``[frozen]`` table of
signoff/dspc_lanes2.toml read the same file.

``signoff run signoff/dspc_lanes2.toml --only frozen`` on signoff-19's layout:

.. list-table::
   :header-rows: 1

   * - Start file
     - Result
   * - flow/pins_lanes2.def as committed
     - PASS, 4 of 4 items (pins, pin_order, outline, ports)
   * - a copy with ``m_axis_tdata[0]`` and ``m_axis_tdata[1]`` swapped
     - FAIL, 2 of 4: pins (2 changes) and pin_order (4 changes)

From the failing run::

    fail pins: 2 changes: m_axis_tdata[0] (was M4 188.376 55.632 188.46 55.656,
         is M4 188.376 70.32 188.46 70.344), m_axis_tdata[1] (...)
    fail pin_order: 4 changes: m_axis_tdata[0] (was right edge after m_axis_tdata[17],
         is right edge after m_axis_tdata[63]), ...

The release runs compare every later layout of the derivative with this file.
