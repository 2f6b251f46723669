Top ninth full run
==================

The top from synthesis to GDS on the RTL of commit ``03a840b``, in which a
configuration reset before the first frame start after a core reset
restarts the core's geometry copy. ``make flow-agnel_wb-final`` builds it at
commit ``5ce0fef`` from an empty build folder. The flow is that of
``top-full-7`` and ``top-full-8``, except that the detailed route now runs
on fourteen threads pinned to fourteen cores (``mk/route.mk``); every other
stage keeps eight threads on eight cores. This is the run that replaces
``top-full-8``, which was stopped in detailed routing and whose databases
did not survive.

The tile was routed again from the committed files first, in 1 h 7 min with
its views (43 min of detailed routing, 0 markers after the last pass), and
``signoff run signoff/wb_tile.toml -j 7`` gives SIGNOFF PASS with the
figures of ``tile-full-1`` (16 min 2 s)::

    figures: ... synth_cells=25335 ... cell_area_um2=4668.4 ... power_mw=18.819 period_ns=0.94118 setup_slack_ns=0.042213 hold_slack_ns=0.005582 timed_endpoints=27684 ...
    SIGNOFF PASS wb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Flow
----

Synthesis, placement, the tree and the global route repeat ``top-full-8``
exactly, as expected at the same thread count: 21,006 synthesized cells,
1,156 slew buffers in 745 nets and 261 hold buffers after the tree, the
``cfg_clk`` root at 23 buffers and -12.0 ps from the core's latency, no
global-route overflow (15.67% of resources used) and 47,261 cells after the
stage's repair.

=============================== ====================== ======================
 stage                           ``top-full-8``         this run
=============================== ====================== ======================
 synthesis to floorplan          4 min                  5 min
 placement                       59 min                 38 min
 clock tree                      26 min                 26 min
 global route                    31 min                 29 min
 detailed route                  stopped in pass 3      8 passes, 55 min
 final stage                     not reached            15 min
=============================== ====================== ======================

The same placement took 38 min here and 59 min in ``top-full-8``. Other
jobs ran on the remaining cores in both runs (the tile's sign-off and own
checks here, bench runs there), so the difference is in the machine's load
and was not measured further. The detailed route on fourteen
threads left the same marker counts as ``top-full-8`` on eight after its
first two passes, and converged after eight, with a peak of 29.7 GB::

    [INFO DRT-0199]   Number of violations = 19246.
    [INFO DRT-0199]   Number of violations = 3028.
    [INFO DRT-0199]   Number of violations = 2141.
    [INFO DRT-0199]   Number of violations = 130.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The passes took 17.5, 21.4, 7.6, 3.9, 1.3, 0.5, 0.2 and 1.1 min. The flow's
own final report, on its extracted parasitics at the slow corner, reads
setup -4.25 ps (-9.96 ps in all) and three slew pins over 320 ps::

    place20763/A                          320.00  358.06  -38.06 (VIOLATED)
    wire26479/A                           320.00  329.19   -9.19 (VIOLATED)
    g_half[1].u_stage2.g_pixel[4].u_data.u_gate.u_cell/ENA  320.00  325.90   -5.90 (VIOLATED)

``place20763/A`` is the pin that the global-route report of ``top-full-8``
read at 441 ps.

Sign-off
--------

``signoff run signoff/agnel_wb.toml -j 12`` on this run's final database,
every check included (38 min 21 s, with ``make scan-shift-top`` on the other
three cores)::

    FAIL  electrical   7 of 13 items passed, 382 s
            fail slew/func/TT: 1 pins over; worst place20763/A 0.3424 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst place20763/A 0.3363 ns (at most 0.32)
            fail slew/func/SS: 3 pins over; worst place20763/A 0.3581 ns (at most 0.32), wire26479/A 0.3292 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed, 384 s
            fail setup/func/SS: -0.012311 ns (at least 0), s_axis_tdata[347] to u_ingress.head_data[347]$_DFFE_PP_/D; 6 of 18312 endpoints miss, by 0.03249 ns in all
    PASS  gatesim      20 of 20 items passed, 513 s
    PASS  ir           2 of 2 items passed, 1233 s
    PASS  routing      5 of 5 items passed, 1565 s
    PASS  drc          3 of 3 items passed, 2293 s
    SIGNOFF FAIL agnel_wb (not signed off): 27 passed; failed: electrical; open: slack, record; not applicable: frozen, antenna, rebuilt, faults

(the shift mode repeats the slew lines). With the pending rows brought up to
these figures (commit ``700fc24``), a second full run on the same database
(``-j 8``, 55 min) gives the same items and::

    SIGNOFF OPEN agnel_wb (not signed off): 27 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The gate-level runs, which include
``+test=power_up`` and ``+test=cfg_restart``, pass on the top's netlist, and
so do the bench, coverage, mutants, equivalence, crossings, clocks, DRC, LVS
and the static drop:

=========================== ============================ ============================
 item                        ``top-full-7``               this run
=========================== ============================ ============================
 setup at SS                 -23.2 ps (5 endpoints)       -12.3 ps (6 endpoints)
 setup at TT / FF            +127.4 / +161.9 ps           +117.8 / +155.3 ps
 hold at SS, TT, FF          +11.3 / +23.4 / +17.1 ps     +5.4 / +28.4 / +6.4 ps
 slew over 0.32 ns           1 pin at SS                  3 pins at SS, 1 at TT and FF
 clock slew at TT            46.8 ps                      52.9 ps
 port register skew at SS    30.9 ps                      47.0 ps (limit 47.06)
 static drop VDD / VSS       1.864% / 1.482%              1.849% / 1.486%
 placed cells                47,983                       47,261
 cells of both levels        271,751                      271,029
 power                       226.1 mW                     224.2 mW
=========================== ============================ ============================

The worst setup endpoints are two stream data bits into the ingress head
register. On ``s_axis_tdata[347]`` six BUFx2 hold buffers in R flavour
take 205 ps of the path, which misses by 12.3 ps. The flow's hold repair
placed them, repairing hold at the slow and fast corners with a 25 ps
margin. Why this input needed that much padding was not analysed. The
``cfg_clk`` to ``clk`` bit of ``top-full-7`` is still among the misses, at
-4.3 ps (review row 61).

The slew pin ``place20763/A`` is the input of a BUFx16f at the end of a
137 um net from a BUFx6f in the strip (x = 533 um to 670 um, y = 126 um).
The global route stage's report already read it at 441 ps in
``top-full-8``, after the stage's repair, and the detailed route brought it
to 358 ps. Nothing in the flow repairs slew after the global route.

The port register skew of ``clk`` at SS is 47.0 ps, 0.05 ps inside its
limit of 5% of the period.

The own checks on this database: ``make scan-shift-top`` shifts through all
37 chains (1,743 s), ``make check-top-targets`` passes (channels 5.292 um
and empty, SLVT 8.61% of the top's cells), and ``make ir-sum`` passes, with
2.743% on VDD and 2.290% on VSS at 1.25 times the virus power, against 3%.

Flat timing
-----------

``make flat-timing`` on the two sign-offs' netlists and parasitics, six
sessions one at a time (29 min 37 s). Every session fails on the sign-off's
slew pins, and the functional mode at SS also on setup at two kinds of tile
boundary::

    worst setup -58.2 g_pair[0].u_l2.g_pixel[7].u_data.q[6]$_DFF_P_/QN g_tile[0].u_tile/row_data_q[454]$_DFF_P_/D
    boundary g_tile[0].u_tile rows setup -58.2 ...
    boundary g_tile[0].u_tile windows setup -45.3 win0_ready g_tile[0].u_tile/u_out.win_data[508]$_DFFE_PP_/D
    boundary g_tile[1].u_tile windows setup -40.2 win1_ready ...
    worst hold 5.4 u_band.pixel[0].u_ram.u_macro/rdata_out[43] u_band.g_out[0].u_data.q[43]$_DFF_P_/D

The row inputs of tile 0 miss by 58.2 and 51.7 ps. The L2 register of pair 0
is clocked 159 ps after the tile's register (765.3 against 606.2 ps), and
the row bit crosses an inverter and four buffers in the strip, then four
hold buffers and the input buffer inside the tile. The first hold buffer,
with the wire from the strip's BUFx5, takes 117 ps. The top's sign-off,
which reads the tile's Liberty view, does not report this path as a miss,
and why the view and the flat netlist differ by this much on it was not
analysed. In ``top-full-7`` every tile's row inputs met setup flat. The
``win<k>_ready`` inputs miss at tiles 0, 1, 7, 6 and 3 (-45.3, -40.2,
-11.9, -6.3 and -4.5 ps), the case of review row 33. Setup passes at TT
(+86.4 ps) and FF (+155.3 ps), and hold at every corner and in both modes
(at least +5.4 ps).
