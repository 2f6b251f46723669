Tile third full run
===================

The tile from the committed files to GDS at commit ``95a4682``, with
``make top-tile-limit-views`` on eight threads pinned to eight cores, then
``signoff run signoff/wb_tile.toml -j 7 --record``. It repeats ``tile-full-2``
with the three fixes that its sign-off called for: the rows' 80 ps minimum in
the shift mode and in the sign-off's port budgets, and the slew repair at
the end of the global route stage (``flow/common/slew_repair.tcl``). This is
the tile that ``top-full-10`` is built on. Neither run was kept at first
(see ``top-full-10``); the flow then went back to commit ``95a4682``, and
this run is the base of the tile's repair round ``tile-eco-1``.

Flow
----

================ =========== ===================================================
 stage            time        result
================ =========== ===================================================
 synthesis        60 s        25,335 cells
 floorplan        101 s
 placement        392 s       58.20% of the core
 clock tree       134 s       681 hold buffers (2,450 in ``tile-full-1``)
 global route     327 s       no overflow; 58 more hold buffers
 detailed route   49 min      0 violations after eight passes, 25.8 GB peak
 fill, GDS        196 s       26,212 cells, 61.90% of the core
 views            114 s       three corners, one a session
================ =========== ===================================================

The slew repair found no pin over the limit on global-route parasitics and,
with its doubled margin, buffered eight nets::

    [INFO FLW-0992] before the slew repair: 0 slew and 0 capacitance pins over
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 10 buffers in 8 nets.
    [INFO RSZ-0033] No hold violations found.

Those buffers lengthen the ``scan_en`` tree to the scan enable pins, which
the flow times with ``scan_en`` free, so the stage ends at -13.1 ps of setup
on ``scan_en`` into ``u_out.win_data[131]/SE``. The sign-off holds
``scan_en`` at 0 in the function mode, where these paths are not timed, and
the shift mode runs at 10 ns.

A walk of the buffer chains behind each input port of the routed tile finds
no hold buffer behind any row input (1,769 in ``tile-full-1``); the 36 that
remain behind ports sit on ``rst_n``, ``stripe_height``, ``tile_index`` and
the scan inputs. The tile holds 743 hold buffers in all.

Sign-off
--------

``signoff run signoff/wb_tile.toml -j 7 --record`` (18 min 51 s), which wrote
its figures to ``runs/signoff.csv``; that file holds ``tile-full-1``'s again::

    FAIL  electrical   11 of 13 items passed, 421 s
            fail slew/func/FF: 28 pins over; worst _42392_/B 0.324 ns (at most 0.32), _42388_/B 0.3239 ns (at most 0.32)
            fail slew/shift/FF: 28 pins over; worst _42392_/B 0.324 ns (at most 0.32), _42388_/B 0.3239 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 423 s
    SIGNOFF FAIL wb_tile (not signed off): 26 passed; failed: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==================== ===================== =====================
 figure               ``tile-full-1``       this run
==================== ===================== =====================
 setup at SS          +42.2 ps              +38.2 ps
 hold                 +5.6 ps (FF)          +5.6 ps (FF)
 hold buffers         2,513                 743
 cells                27,971                26,212
 cell area            4,668.4 um2           4,542.7 um2
 routed utilization   63.61%                61.90%
 power                18.82 mW              18.60 mW
 drop VDD / VSS       0.346% / 0.349%       0.346% / 0.348%
 slew pins over       0                     28 at FF, 0.324 ns at worst
 SLVT share           7.98%                 8.50%
==================== ===================== =====================

The 28 pins are the loads of one net, ``net3319``: a BUFx24 in L flavour
(``place3324``) drives 115 gates of the window register's load enable,
which ``win_ready`` controls. Its edge is within the limit at SS and TT and
4 ps over it at FF, where some wide buffers of the kit give slower edges.
The slew repair, on global-route parasitics, left this net as it was. The
miss stands in ``signoff/pending``, and a second run of the sign-off with
those rows (17 min 40 s) gives::

    SIGNOFF OPEN wb_tile (not signed off): 27 passed; open: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The miss was found only after ``top-full-10`` had started on this tile's
views, and a fix (a faster flavour of the driver, or the repair judged at FF
too) changes the tile's views, so it waits for the next run of both levels.

``make check-tile-targets`` passes (outline 124.740 x 62.370 um, 58.20%
placed, SLVT 8.50%), and ``make scan-shift-tile`` shifts through all four
chains (207 s).
