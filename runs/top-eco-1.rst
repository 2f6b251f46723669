Top ECO stage, first complete run
=================================

The ECO stage (``make flow-agnel_wb-eco``, ``flow/agnel_wb/eco.tcl``) on the
routed database of ``top-full-5``, at commit c0e8fbd, on twelve threads pinned
to twelve cores, and its sign-off (``signoff run signoff/agnel_wb_eco.toml``).
It is the first ECO run to reach a routed database and a sign-off run.

The bends
---------

Each M5.AUX.3 and M6.AUX.3 marker of ``top-full-5`` is an inner corner of a
supply via stack. At the first marker, (147.07, 134.44 um), the layout has an
M2 to M7 stack on one of the channel straps. The M5 of its ``VIA45_1_4``
array is a bar of 258 by 46 nm, and the M5 of its single ``via5_6`` cut is
46 by 54 nm, so the two form a cross with four inner corners, the four
markers::

    M5.AUX.3 147.06975 134.43575 147.07225 134.43825
    M5.AUX.3 147.11575 134.43575 147.11825 134.43825
    M5.AUX.3 147.06975 134.48175 147.07225 134.48425
    M5.AUX.3 147.11575 134.48175 147.11825 134.48425

On M6 the ``via6_7`` bar and the ``via5_6`` enclosure cross the same way.
The same stack on a strap that pdngen drew has two more shapes, an M5
rectangle of 258 by 54 nm and an M6 rectangle of 288 by 54 nm over the whole
stack, so that its metal on each layer is one rectangle.
``channel_straps.tcl`` copies each template strap's vias but not these
patches. 4,082 stacks lack them, all in the macro pairs' areas where the
channel straps stand, and every one of the 8,482 markers of each layer lies on
one of them (2,141 stacks). Five of the others that were opened have the same
cross. The sign-off runs the deck on a sample of its windows (294 of 1,470
in this run), which would explain the rest, but that was not checked.

The ECO stage gives every stack without patches those of a stack with the
same vias (``flow/agnel_wb/grid_patches.tcl``)::

    [INFO FLW-0959] 4082 supply via stacks given their enclosure patches

The channel strap script itself is unchanged, so that ``make`` rebuilds this
run's database; the next run from the floorplan should draw the patches
there.

Repair
------

On the final stage's extracted parasitics, in this order:

- The 2,570 hold buffers that the flow put behind the 521 stream inputs on
  placement estimates (25 ps margin, taps up to 85 ps apart) are taken off.
- The clock taps are balanced on the extracted clock, 60 delay cells at SS
  and FF together. The skid taps lose their 25 ps lead (review row 60) and the
  band taps keep their 80 ps.
- The constraints are read again, since the port budgets count from the
  registers' mean clock arrival, which the balance moved.
- Slew, then setup with a 15 ps margin, then hold with a 15 ps margin.
  Setup comes first this time: in the previous session's ECO, setup repair
  after hold resized 205 gates, and FF hold ended at -25.9 ps.
- ``repair_timing -hold`` stops with RSZ-0064 on the cfg_clk to clk bits,
  whose D pins share a multiplexer with core paths. Each endpoint left within
  the margin gets a buffer on the pin of its worst hold path with the most
  setup slack, one a round (180 buffers).

``repair_timing -hold`` reports one inserted buffer (RSZ-0032), while the
routed netlist holds 1,993 hold cells (BUFx2 and HB4xp67) numbered after the
flow's own. That count was not looked into.

::

    [INFO FLW-0950] start, slow: setup -121.2 ps, hold -20.8 ps
    [INFO FLW-0950] start, fast: setup 147.6 ps, hold -90.4 ps
    [INFO FLW-0961] 2570 hold buffers taken off the stream inputs
    [INFO FLW-0956] 60 delay cells ahead of the clock taps
    [INFO FLW-0950] balance, slow: setup -14.8 ps, hold -104.5 ps
    [INFO FLW-0950] balance, fast: setup 165.8 ps, hold -136.7 ps
    [INFO FLW-0954] u_ingress.last_column[2]$_DFFE_PP_/D hold slack -48.6 ps: buffer at _21518_/A (setup slack 275.8 ps)
    [INFO FLW-0962] 180 hold buffers on the paths that repair_timing left
    [INFO FLW-0950] repair, slow: setup 0.1 ps, hold 15.9 ps
    [INFO FLW-0950] repair, typical: setup 123.1 ps, hold 22.3 ps
    [INFO FLW-0950] repair, fast: setup 167.7 ps, hold 10.4 ps
    [INFO FLW-0951] repair: 0 hold endpoints, 0 slew pins, 0 capacitance pins over

The new nets carry no parasitics until the route (EST-0027, wire load
models), so these figures are estimates. The setup margin was not reached:
setup repair ended at +10.9 ps (``g_tile[4].u_tile/win_ready``), and the
hold buffers took it to +0.1 ps.

Route
-----

The stage's previous version routed only the changed nets, with the other
nets' guides held back, and stalled at 3,400 violations. Every signal and
clock net is now routed again on a new global route of the repaired
placement (no overflow, 1,128,540 um).

The first try of this run, on eight threads, routed to no violation after 40
passes in 2 h 18 min and then stopped, since ``tee`` passed the DRC report's
path to the router unsubstituted (ODB-0269), so no database was written. The
script now calls the router directly, and its last part (fill, the
database, extraction, the flow's final report and GDS merge) was run once on
``top-full-5``'s database in a scratch variant before this run.

::

    [INFO DRT-0199]   Number of violations = 19732.
    [INFO DRT-0199]   Number of violations = 3325.
    [INFO DRT-0199]   Number of violations = 2783.
    [INFO DRT-0199]   Number of violations = 287.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The route of this run gave the same counts pass by pass as the first try and
reached no violation after 40 passes, in 1 h 14 min on twelve threads (2 h 18
min on eight). The whole stage took 5,627 s.

Sign-off
--------

``signoff run signoff/agnel_wb_eco.toml -j 12``: ``SIGNOFF FAIL``, 27 checks
passed, failed ``slack``, ``clocks``, ``electrical`` and ``record``. DRC,
static drop, routing, LVS, equivalence, the frozen items (ports, logic, pins,
pin order, outline, and the V7 to M9 supply layers), the goal of at most 2,570
removed cells, gatesim, coverage, mutants and power pass.
Run again with the pending rows of this run (``--out`` of its own), the
same checks give ``SIGNOFF OPEN agnel_wb-eco (not signed off): 27 passed;
open: slack, clocks, electrical, record``.

============================ ============================ ============================
 item                         top-full-5                   this run
============================ ============================ ============================
 DRC                          8,482 M5 and 8,482 M6 bends  pass
 static drop VDD              2.26% (14.2 mV), fail        1.85% (11.7 mV), pass
 static drop VSS              1.61% (10.1 mV)              1.61% (10.1 mV)
 summed at 1.25 times         2.823% / 2.283%              2.749% / 2.283%, pass
 setup at SS                  -120.2 ps, 115 endpoints     -72.7 ps, 102 endpoints
 hold at SS, TT, FF           -20.8 / -21.0 / -90.4 ps     -12.4 / -30.6 / -45.3 ps
 hold endpoints at FF         208                          261
 port register skew           55.0 / 52.5 / 51.5 ps        48.1 ps at SS only
 clock slew                   met                          63.1 ps at TT (6 pins)
 data slew over 0.32 ns       64 pins, 0.456 ns            21 pins, 0.736 ns
 capacitance                  met                          4 pins, 33.5 fF
 power                        224.5 mW                     223.8 mW
============================ ============================ ============================

The static drop's worst VDD point moved from the hold buffers at pair 0's row
ends to the tile pins (``g_tile[4]``, 586.8, 35.5 um), as in ``top-full-4``.
The maps are ``pictures/agnel_wb_ir_VDD_eco1.png`` and
``agnel_wb_ir_VSS_eco1.png``.

.. image:: pictures/agnel_wb_ir_VDD_eco1.png
   :width: 900

What the repair did not hold
----------------------------

The repair's figures (setup +0.1 ps, hold +10.4 ps at FF, no slew pin) rest
on wire-load estimates for every net that it made, and the route then
rebuilt every net, the clock trunk and the tap trees included. The
stage's own extraction after the route shows the loss before the
sign-off (setup -72.7 ps, hold -45.3 ps at FF, 23 slew pins), so the
sign-off confirms it rather than finding it.

- Setup. The worst paths run from ``cfg_clk`` registers to ``clk``
  registers, here ``u_cfg.geometry_request`` to ``u_ingress.staged_height[2]``.
  The path carries 16 hold buffers and delay cells from the flow and the
  ECO together. The ECO's balance moved every ``clk`` tap to the latest one
  (808.6 ps at SS with the tiles' insertion) but left the ``cfg_clk`` root
  chain of 20 BUFx4 cells as the flow sized it, so in flat timing the
  ``cfg_clk`` registers sit about 200 ps ahead of the ``clk`` registers at
  SS and at FF. Every ``cfg_clk`` to ``clk`` bit then needs that much hold
  padding, which takes the setup room. The ECO should have balanced
  ``cfg_clk`` with the taps, and the root chain still scales from SS to FF
  unlike the trunk (review row 61). The next worst are ``cfg_rst_n`` to ``s_axil_wready`` and the
  stream inputs (``s_axis_tuser[6]`` -64.8 ps, ``s_axis_tdata[148]``
  -62.0 ps).
- Hold. The worst paths are the broadcast tree's stage 2 to L2 registers. On
  the path above, the ``gates1`` tap's clock reaches
  ``g_pair[1].u_l2.g_pixel[5].u_data.q[28]`` 146 ps after the ``gates2``
  tap reaches its launch register at FF, 75 ps of it below the L2
  register's clock gate. The tap balance works on mean arrivals
  and does not see the spread inside a gated tree that the new route made.
- Slew and capacitance. The pins over are on buffers that the repair put in
  (``load_slew34391``, ``wire34384``) with no wire estimate.

Own checks
----------

- ``make ir-sum``: pass, 17.32 mV (2.749%) on VDD at ``g_tile[4]`` and
  14.38 mV (2.283%) on VSS at ``g_tile[2]``, at 1.25 times.
- ``make check-top-targets``: pass, channels with no cell, SLVT 3,933 of
  43,578 cells of the top's own (9.03%).
- ``make scan-shift-top`` on the ECO netlist: pass, 37 chains.
- ``make flat-timing``: fails in all six sessions. In func at SS setup misses
  by 85.4 ps at ``scan_in[14]`` into tile 3's scan input (review row 37),
  which the sign-off's tile view does not show. Hold misses by 12.4, 30.6 and
  45.3 ps at SS, TT and FF in both modes, on the sign-off's paths. The
  tiles' mean register latencies spread from 759.4 to 801.0 ps at SS (70.1 ps
  in top-full-5) and from 510.9 to 542.0 ps at FF. The ``cfg_clk`` registers'
  mean latency is 575.8 ps at SS and 338.1 ps at FF, against 773.9 and
  530.2 ps for the top's ``clk`` registers.

Hand-off views
--------------

``make views-agnel_wb views-agnel_wb-picture`` (whose targets default to the
ECO stage's results) wrote the top's GDS, LEF abstract, netlist, SDC of both
modes, and SPEF and Liberty at SS, TT and FF from this run, and
``pictures/agnel_wb_routed_gds.png`` from its GDS, which replaces the fifth
run's picture. They are views of a layout that is not signed off, and were
not checked beyond being written.

Next
----

- Repair on parasitics that the route will keep. After this run, a second
  round on the ECO's own extracted parasitics, with few changes, or a
  repair on global-route parasitics inside the stage before its detailed
  route.
- Keep the clock nets' routes, or balance the gated trees inside each tap
  after the route, since the tap balance sees only mean arrivals.
- Balance ``cfg_clk`` against the taps in the ECO stage, and give it a root
  that scales like the trunk (review row 61), so that its crossings need no
  long hold chains.
- Draw the patches in ``channel_straps.tcl`` in the next floorplan run.
- Put the flow's hold margin back to 10 ps.
