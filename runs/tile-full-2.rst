Tile second full run
====================

The tile from the committed files to GDS at commit ``aaa0b64``, the first
run with a minimum input delay of 80 ps on the row inputs in place of 25 ps
(specification, Timing budgets), with ``make top-tile-limit-views`` on eight
threads pinned to eight cores, then ``signoff run signoff/wb_tile.toml -j 7``.
The run was not kept: its sign-off failed, and ``tile-full-3`` repeats it
with the fixes below.

Cause
-----

In ``top-full-9`` flat timing found tile 0's row inputs 58.2 ps short at SS.
Inside the tile each row bit crossed four BUFx2 hold buffers ahead of its
register. The tile's own constraint gave the rows a minimum of 25 ps from the
reference register, while the row registers sit about 42 ps later on the tree
than that register, so the flow padded every row input by about 40 ps at FF,
which costs over 100 ps at SS on the strip's long rows. Of the 2,513 hold
buffers of the routed tile, 1,769 stood behind row inputs.

Result
------

With the 80 ps minimum the tree stage found 640 hold endpoints against 1,168
and inserted 681 hold buffers against 2,450. None stands behind a row input
(a walk of the buffer chains from each input port of the global route
database), and the tile holds 743 hold buffers in all::

    [INFO RSZ-0046] Found 640 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 681 hold buffers.

The detailed route converged in eight passes (10,745, 2,007, 1,665, 86, 14,
13, 13 and 0 violations). The sign-off gave SIGNOFF FAIL on four checks::

    FAIL  slack        27 of 30 items passed
            fail hold/shift/SS: -0.009379 ns (at least 0), row_data[346] to row_data_q[346]$_DFF_P_/D; 451 of 13252 endpoints miss
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 42 pins over; worst u_tap.tap_data[449]$_DFFE_PP_/SE 0.344 ns (at most 0.32)
    FAIL  sdc          19 of 20 items passed
            fail input_delay/func: row_band[0], row_band[1], row_band[2] and 525 more: [0.08, 0.565] ns against the mean clock arrival at SS (min at most 0.025, max at least 0.565)
    FAIL  record       17 of 19 items passed
            fail cell_area_um2: 4539.6, recorded as 4668.4 (within 93.4)

==================== ===================== =====================
 figure               ``tile-full-1``       this run
==================== ===================== =====================
 setup at SS          +42.2 ps              +42.7 ps
 hold                 +5.6 ps (FF)          -10.0 ps (shift, FF)
 hold buffers         2,513                 743
 cells                27,971                26,202
 cell area            4,668.4 um2           4,539.6 um2
 power                18.82 mW              18.60 mW
 slew pins over       0                     42 at SS, 54 at FF
==================== ===================== =====================

Diagnosis and fixes
-------------------

- The shift mode's constraints still gave the rows a 25 ps minimum. The
  rows come from the same top registers in both modes, so the shift mode
  takes 80 ps too.
- The sign-off configuration's port budget for the rows still read 25 ps.
  The rows now have an entry of their own at 80 ps, in both modes.
- The 42 pins are scan enable inputs on one net, left over the limit by the
  global route stage's timing repair, as the top's strip net was. Nothing in
  the flow repaired slew after that repair, so both levels now run
  ``flow/common/slew_repair.tcl`` at the end of the global route stage.
- The recorded figures follow the tile that is kept.
