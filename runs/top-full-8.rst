Top eighth full run
===================

The top from synthesis toward GDS on the RTL in which a configuration reset
before the first frame start after a core reset restarts the core's geometry
copy (commit ``03a840b``). ``make flow-agnel_wb-final`` builds it at commit
``41daeed`` on eight threads pinned to eight cores, from an empty build
folder, with the flow of ``top-full-7`` unchanged. The run was stopped in
detailed routing when the session ended, so this RTL has no routed top and no
top sign-off yet.

The tile was routed again from the committed files first (1 h 51 min with
the view stage, 1 h 22 min of it in detailed routing, beside bench runs on
the other cores). Its sign-off, which
now simulates the new top RTL around the tile's netlist in its bench and
gate-level runs, gives SIGNOFF PASS with the figures of ``tile-full-1``::

    figures: ... synth_cells=25335 ... cell_area_um2=4668.4 ... power_mw=18.819 period_ns=0.94118 setup_slack_ns=0.042213 hold_slack_ns=0.005582 timed_endpoints=27684 ...
    SIGNOFF PASS wb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Change
------

The configuration domain passes a registered copy of its reset pin to the
ingress. While the ingress has accepted no frame start since the core reset,
that level reloads the geometry copy, clears a pending update and a pending
BIST request, and resets the march logic. The change adds a register in
``wb_cfg``, one in ``wb_ingress``, the gates of the restart terms and one more
``cfg_clk`` to ``clk`` crossing. Synthesis gives 21,006 cells (20,940 in
``top-full-7``).

Flow
----

=============================== ============================ ============================
 item                            ``top-full-7``               this run
=============================== ============================ ============================
 clock leaf drivers copied       8                            4
 ``cfg_clk`` root                22 buffers, +5.8 ps at SS    23 buffers, -12.0 ps at SS
 slew pins after the tree        1,309 (1,839 buffers)        815 (1,156 buffers in 745 nets)
 hold buffers after the tree     696                          261
 global route overflow           0                            0 (15.67% of resources used)
 setup after the GRT repair      +0.4 ps                      -0.2 ps (1 endpoint)
 hold after the GRT repair       +25.0 ps                     +11.6 ps
 cells after the GRT repair      47,983                       47,261
 detailed route                  clean, 8 passes, 1 h 5 min   stopped in pass 3 (2,010)
=============================== ============================ ============================

The stages took 4 min to the end of the floorplan, 59 min for placement,
26 min for the tree and 31 min for the global route. The detailed route
ran for 1 h 54 min before it was stopped.
The tree stage's hold repair stopped short of its 25 ps margin on the
``cfg_clk`` to ``clk`` request receivers (``u_ingress.status_clear_seen``,
at -93.5 ps before repair), as in ``top-full-7``, where the ``cfg_clk``
root chain ends ahead of the core's latency at FF (review row 61). The
global-route report of the stage, on its own parasitics after the
incremental route, reads a worse picture than the repair's figures::

    global route report_wns
    wns max -29.91
    Startpoint: u_ingress.head_start$_DFFE_PP_
    Endpoint: u_ingress.head_data[361]$_DFFE_PP_
    place20763/A                          320.00  441.11 -121.11 (VIOLATED)

The first detailed routing pass took 37 min and left 19,246 markers, and
the second 53 min and 3,028::

    [INFO DRT-0199]   Number of violations = 19246.
    [INFO DRT-0199]   Number of violations = 3028.

The third pass was at 90% with 2,010 markers after 16 min when the run was
stopped, so the route was converging but not finished. The stage databases
did not survive the machine, and ``top-full-9`` built the top again from
the committed files.

What follows
------------

The route of this database, its final stage and the top's sign-off, then
the own checks that read them (``make ir-sum``, ``make flat-timing``,
``make scan-shift-top``, ``make check-top-targets``). The RTL-level own
checks ran on the new RTL and pass: ``make latency`` (band read to slot write
at most 6 cycles, window at most 3), ``make reset-xcheck`` (14 control
outputs known in 4 cases), ``make check-tile-targets`` and ``make
scan-shift-tile``. The figures of ``top-full-7`` stand in the pending rows
and the README until this run's sign-off replaces them.
