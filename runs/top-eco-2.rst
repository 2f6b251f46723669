Top ECO stage, second round
===========================

A second ECO round (``make flow-agnel_wb-eco2``, ``flow/agnel_wb/eco2.tcl``)
on the routed database of ``top-eco-1`` and its extracted parasitics, on
twelve threads pinned to twelve cores, and its sign-off
(``signoff run signoff/agnel_wb_eco2.toml``). The first round's record
(``top-eco-1``) gave the causes that this round works on: hold padding on
``cfg_clk`` to ``clk`` bits, stream inputs and scan inputs that setup can no
longer carry, hold at FF on the broadcast tree's stage 2 to L2 paths, and
the slew and capacitance pins on the first round's buffers.

The round
---------

On the first round's extracted parasitics, read on both sides of the
constraints (the loaded session gives the sign-off's slack of ``top-eco-1``
to 0.1 ps, -72.7 ps at SS, and the same endpoint counts):

- Slew and capacitance repair, then hold repair with a 10 ps margin at
  every corner.
- Hold cells that setup paths cannot carry (the "unpad" step). On each setup
  path within 10 ps, the slowest hold cell that every corner's hold can spare
  goes: an HB delay cell becomes a BUFx2, and a BUFx2 hold buffer is taken
  out by hand (``remove_buffers`` refuses hold buffers, RSZ-0097). A change
  is undone when the pin's hold slack falls below the margin. One cell a path
  a round, since cells are shared between paths.
- Clock leaf buffers of the tap trees that drive only registers at more than
  60 ps slew move to their sinks' centre.
- Cells that did not change are locked through the detailed placement, so
  only the new, resized and moved ones are legalised.
- The nets whose pins changed and every net of a changed cell are routed
  again; the other nets keep their wires.

The first try
-------------

The first try of this round ran from 10:14 to 12:02 (6,496 s) and is not
kept. Its figures, from the stage's log::

    [INFO FLW-0970] start, slow: setup -72.7 ps, hold -12.4 ps
    [INFO FLW-0970] start, fast: setup 167.7 ps, hold -45.3 ps
    [INFO FLW-0971] start: 108 setup and 261 hold endpoints, 23 slew pins, 4 capacitance pins over
    [INFO RSZ-0032] Inserted 438 hold buffers.
    [INFO FLW-0970] repair, slow: setup -72.7 ps, hold 10.1 ps
    [INFO FLW-0970] repair, fast: setup 167.7 ps, hold 9.6 ps
    [INFO FLW-0972] u_ingress.staged_height[2]$_DFFE_PP_/D setup slack -72.7 ps: hold34416 (HB4xp67_ASAP7_75t_R, 111.8 ps) made a BUFx2
    [INFO FLW-0973] 99 delay cells made BUFx2 and 48 hold buffers taken out on setup paths
    [INFO FLW-0970] unpad, slow: setup 1.9 ps, hold 10.1 ps
    [INFO FLW-0970] unpad, fast: setup 169.7 ps, hold 6.2 ps
    [INFO FLW-0976] clkbuf_4_2__f_clk_tap_skid3_out: 64.5 ps of slew at its 6 registers, moved from 890.622 137.7 to 872.6 133.3 um
    [INFO FLW-0974] 1152 nets changed
    [INFO FLW-0970] global_route, fast: setup 169.7 ps, hold -11.3 ps
    [INFO DRT-0199]   Number of violations = 2347.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0970] eco2, slow: setup -194.8 ps, hold 15.8 ps
    [INFO FLW-0970] eco2, typical: setup 107.2 ps, hold 4.5 ps
    [INFO FLW-0970] eco2, fast: setup 169.7 ps, hold -2.4 ps
    [INFO FLW-0971] eco2: 124 setup and 7 hold endpoints, 27 slew pins, 4 capacitance pins over

The detailed route reached no violation after 57 passes (1 h 36 min), yet
setup at SS fell from +1.9 ps to -194.8 ps after extraction. Two causes were
found.

Open clock trunk nets. The worst path (``g_tile[7].u_tile`` to
``return_first_valid[7]``) had its capture clock 199 ps earlier than in
``top-eco-1`` and its launch clock 132 ps earlier, all of it on the trunk:
the driver of ``clk_trunk_west_2_out`` saw 7.0 fF, its pins only, against
43.7 fF in ``top-eco-1``. In the extracted parasitics five trunk nets, all
with the ``clock_trunk`` rule, had their pins in separate RC components
(``clk_trunk_west_0_out``, ``west_1``, ``west_2``, ``east_1``, ``east_2``);
no net of ``top-eco-1`` had. In the DEF, ``clk_trunk_west_0_out`` kept its
vias but lost its M7 run from 85.84 to 98.90 um at x = 523.2 um and its M5
run at x = 396.4 um, which were left as points. The sign-off's routing check,
run on that database alone (``--only routing``), gives::

    FAIL  routing      3 of 11 items passed, 1054 s
        fail opens: 5 of 49379 signal nets open: clk_trunk_west_2_out (clk_delay_gates1_120511/A on M1
        at 376.407 75.735 um does not reach clk_delay_gates0_120513/A), clk_trunk_east_2_out (...),
        clk_trunk_east_1_out (...), clk_trunk_west_0_out (...), clk_trunk_west_1_out (...)
        fail rules/Min_Area/M7: 2 ...: clk_trunk_west_0_out at 523.216 86.032 um, clk_trunk_west_0_out at 523.216 98.896 um

with M2 to M7 minimum-area markers and three M4 spacing markers on the same
nets. None of the five nets was among the changed nets, yet their wires
changed (``clk_trunk_west_2_out`` from 39.5 to 28.1 fF). The try had run a
full global route, so every net got new guides, while the unchanged nets
kept the wires routed on the old ones. The explanation that fits is that the
detailed route cut the parts of those wires outside the new guides, which on
the trunk's wide wires left the opens; it was not traced in the router's
code. The router's own count of violations does not include opens.

Cells barred by the flow. The next part of the same path was
``wire36554``, an HB1xp67 that the slew repair had put in, driving 17.7 fF
at 408 ps (214.9 ps of delay). The stage loads its libraries by hand and had
not applied the flow's do-not-use list (``DONT_USE_CELLS`` from
``mk/flow.mk``: ``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*`` and ``DFFHQx4``), so
the resizer could take the HB hold cells and the xp sizes. The
first round (``eco.tcl``) has the same gap: its HB4xp67 hold cells, of 80 to
160 ps each on the setup paths above, are the ones that the unpad step turned
into BUFx2. The try's hold repair put in 438 hold cells.

The fix
-------

- The stage applies the flow's do-not-use list after loading, and stops if
  it is not set (FLW-0978).
- Only the changed nets get a new global route. The global router keeps the
  stored guides of every other net in an incremental session, and routes in
  it only the nets that are made during the session, so each changed net is
  made again with its pins, type and rule (``remake``). The stage stops if a
  changed net of two or more pins has no guide (FLW-0980). This was tried
  first in scratch sessions on ``top-eco-1``'s database: a net made before
  the session got no guide even when its pins were taken off and put back,
  and one made again inside the session got its guides, also for a port net
  and a trunk net with its rule; an unchanged trunk net kept its guides.

The second try
--------------

The second try started at 14:54 with the fix. Its repair and unpad steps
give the first try's slack, with 1,111 BUFx2 hold buffers in place of 438
HB cells::

    [INFO RSZ-0032] Inserted 1111 hold buffers.
    [INFO FLW-0970] repair, slow: setup -72.7 ps, hold 10.1 ps
    [INFO FLW-0970] repair, fast: setup 167.7 ps, hold 10.1 ps
    [INFO FLW-0973] 99 delay cells made BUFx2 and 48 hold buffers taken out on setup paths
    [INFO FLW-0970] unpad, slow: setup 1.9 ps, hold 10.1 ps
    [INFO FLW-0970] unpad, fast: setup 169.7 ps, hold 6.2 ps
    [INFO FLW-0974] 2177 nets changed
    [INFO FLW-0981] 2177 changed nets routed again globally, the others keep their guides
    [INFO FLW-0970] global_route, slow: setup 1.9 ps, hold 10.1 ps
    [INFO FLW-0970] global_route, typical: setup 124.7 ps, hold -33.5 ps
    [INFO FLW-0970] global_route, fast: setup 169.7 ps, hold -60.2 ps
    [INFO FLW-0971] global_route: 0 setup and 153 hold endpoints, 2 slew pins, 0 capacitance pins over

On global-route parasitics for the changed nets, hold at TT and FF fell by
57 and 70 ps while SS kept its 10.1 ps; the first try showed the same shape,
smaller (TT 11.6 ps, FF -11.3 ps). Which paths these are was not looked
into before the route, since the session cannot be asked while the stage
runs.

The route of the changed nets went from 5,504 violations to 3 and stayed
there; after 64 passes (2 h 2 min) three M2 "Rect Only" markers remained on
one clock delay net of the ``gates1`` tap (``clk_delay_gates1_1_out20504``
at 376.78, 75.13 um, next to the trunk's west end)::

    [WARNING FLW-0975] the route of the changed nets left 3 violations ()

so the stage routed every net again on the kept and new guides, as it is
written to. The database after the first route was not written, so whether
the sign-off would have passed those three markers is not known; the stage
should write it.

The full route went from 19,475 violations to 6 and stopped there after 64
passes (1 h 35 min on twelve threads): six M2 "Rect Only" markers on two
delay nets of the ``gates1`` tap at the same spot (``clk_delay_gates1_1_out20504``
and ``clk_delay_gates1_3_out20559``, 376.8 um, 75.1 and 76.3 um). The stage
took 14:54 to 18:58. Its own extraction::

    [INFO FLW-0970] eco2, slow: setup -6.1 ps, hold 6.7 ps
    [INFO FLW-0970] eco2, typical: setup 118.0 ps, hold 22.3 ps
    [INFO FLW-0970] eco2, fast: setup 169.7 ps, hold -1.9 ps
    [INFO FLW-0971] eco2: 9 setup and 3 hold endpoints, 2 slew pins, 0 capacitance pins over

No net of the extracted parasitics has its pins in separate RC components.

Sign-off
--------

``make signoff-top-eco2`` (``signoff run signoff/agnel_wb_eco2.toml``, 19:00
to 19:31): ``SIGNOFF FAIL agnel_wb-eco2 (not signed off): 27 passed; failed:
routing, slack, electrical, record``. Clocks (port register skew and clock
slew at every corner), DRC, static drop, LVS, equivalence, the frozen items
and the goal of at most 200 removed cells (48) pass. The sign-off's setup at
SS is +5.0 ps (``s_axis_tvalid`` to ``u_ingress.skid_width[3]``), where the
stage's own session gave -6.1 ps; that gap was not looked into.

::

    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.001899 ns (at least 0), g_half[0].u_stage2.g_pixel[4].u_data.q[13]$_DFF_P_/QN
        to g_pair[1].u_l2.g_pixel[4].u_data.q[13]$_DFF_P_/D; 3 of 18308 endpoints miss, by 0.003932 ns in all
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 2 pins over; worst g_half[1].u_stage2.g_pixel[0].u_data.u_gate.u_cell/CLK 0.3374 ns
    FAIL  routing      4 of 5 items passed
        fail rules/Rect_Only/M2: 3 in .../routing/violations.txt: clk_delay_gates1_3_out20559 at 376.866 76.284 um, ...

The sign-off flags three of the router's six markers. Run again with this
round's pending rows (``--out build/signoff/agnel_wb-eco2-pending``, 19:35
to 20:00), the same checks give ``SIGNOFF OPEN agnel_wb-eco2 (not signed
off): 27 passed; open: routing, slack, electrical, record``.

============================ ============================ ============================
 item                         top-eco-1                    this run
============================ ============================ ============================
 setup at SS                  -72.7 ps, 102 endpoints      +5.0 ps, met
 hold at SS, TT, FF           -12.4 / -30.6 / -45.3 ps     +6.7 / +22.3 / -1.9 ps
 hold endpoints at FF         261                          3 of 18,308
 port register skew at SS     48.1 ps (47.06 ps limit)     39.3 ps, met at every corner
 clock slew                   63.1 ps at TT (6 pins)       47.6 ps at TT, met
 data slew over 0.32 ns       21 pins, 0.736 ns            2 clock gate CLK pins, 0.347 ns
 capacitance                  4 pins, 33.5 fF              met (11.9 fF worst at SS)
 routing                      clean                        3 M2 Rect Only markers
 static drop VDD / VSS        1.85% / 1.61%                1.85% / 1.61%
 summed at 1.25 times         2.749% / 2.283%              2.751% / 2.283%
 power                        223.8 mW                     224.1 mW
 cells removed (goal)         2,570 at most                48 (at most 200)
============================ ============================ ============================

The drop maps of this run are ``pictures/agnel_wb_ir_VDD_eco2.png`` and
``agnel_wb_ir_VSS_eco2.png``; the worst points are those of ``top-eco-1``
(VDD at ``g_tile[4]``, 586.8, 35.5 um; VSS at ``output4826``, 838.1, 1.6 um).

.. image:: pictures/agnel_wb_ir_VDD_eco2.png
   :width: 900

What is left and why
--------------------

- Hold at FF (-1.9 ps, 3 endpoints). Broadcast tree stage 2 to L2, the class
  of ``top-eco-1``. The repair ended at +10.1 ps at FF; on global-route
  parasitics of the changed nets the stage read -60.2 ps at FF (153
  endpoints), and on the routed and extracted result -1.9 ps. Both routes
  changed the ``gates1`` tap's delay nets, next to which the markers lie.
  The paths were not read in detail in this session.
- Slew at two clock gate CLK pins (0.337 to 0.347 ns). Both are on the
  ``gates1`` tap's upper gated tree, whose ``clkbuf_1_1_0_clk_tap_gates1_out``
  drove 14 clock gate CLK pins at 320.6 ps in ``top-eco-1``; the round moves
  only leaf buffers that drive registers, and left it.
- Routing: three M2 Rect Only markers on one delay net of the same tap. The
  router's count did not reach zero in 64 passes of either route.

A next round on this database would destroy and route again only the two
delay nets, size the gated tree's upper buffer or split its net, and add the
few hold buffers, all small enough to route the changed nets alone.

Own checks
----------

- ``make ir-sum``: pass, 17.33 mV (2.751%) on VDD and 14.38 mV (2.283%) on
  VSS at 1.25 times.
- ``make check-top-targets``: pass, channels with no cell, SLVT 3,932 of
  44,659 of the top's own cells (8.80%).
- ``make scan-shift-top`` on this round's netlist: pass, 37 chains (935 s).
- ``make flat-timing`` was not run on this database in this session.
