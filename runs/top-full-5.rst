Top fifth full run
==================

The whole design from the committed files at commit 57ec593, on a machine
whose build folders were empty, so every stage was rebuilt: the tile from its
RTL through its route and views, then the top from synthesis.
``make flow-agnel_wb-final`` on eight threads pinned to eight cores.

The rebuilt tile gives the figures of ``tile-full-1``. Its sign-off
(``signoff run signoff/wb_tile.toml -j 7``) gives ``SIGNOFF PASS wb_tile: 28
passed``, and the record check matches every figure in ``runs/signoff.csv``
(setup +42.2 ps at SS, hold +5.6 ps at FF, 18.819 mW, 159,913 um of wire).

Clock hook
----------

The fourth run's sign-off put the hold, port register skew and setup misses
on the centre tap. It hung on the root with 15 BUFx4 delay cells, which give
23 ps each at SS but 13.4 ps at FF, while the trunk stages that the other taps
sit behind keep 70 to 80 ps at FF. Three changes went into the clock hook:

- The centre tap starts at the trunk net of the inner tile pair nearer its
  registers' centroid (pair 1), behind the same five trunk stages as the
  other register taps.
- Both balances measure each tap at SS (latest arrival) and at FF (earliest
  arrival), with the tile pins counted with the tile's insertion delay from
  the view of the same corner, and take the delay cell count whose larger
  error of the two is smallest.
- The trunk's wide rule is taken off the nets that the tree builder builds
  below the taps (144 nets), and kept on the 21 trunk and tap nets that the
  trunk script chose::

    [INFO FLW-0947] trunk rule taken off 144 nets that the tree builder made, kept on 21

The flow's hold margin went from 10 to 25 ps, because the fourth run's hold
at SS came out of the route at -20.5 ps after repair to +10 ps.

The first try of the stage was stopped in its third balancing pass. Its
targets were taken before the first pass, which moves every tap, and a step
measured on ``strip1`` while cells went into its neighbours on the same trunk
net gave 0.3 ps a cell at FF, so the next pass put nine cells on it::

    [INFO FLW-0945] balancing pass 2: strip1 +9 732.6/409.1 ps, ...
    [INFO FLW-0943] tap strip1: 133 sinks at 732.6/409.1 ps against 538.2/349.8 ps, 12 delay cells

The targets are now taken after the first pass, and a step outside 12 to
40 ps at SS or 6 to 25 ps at FF is not used. On placement estimates the
second try put the taps within 540.8 to 605.9 ps at SS and 310.5 to 350.1 ps
at FF (``skid1`` 53 ps over, from a step of 6.8 ps at FF that passed the
range). On global-route parasitics they spread from 564.4/330.9 ps
(``band3``, offset included) to 661.8/388.3 ps (``skid1``),
and every tap but ``skid1`` took one to four more cells.

Hold repair in the clock hook, on placement estimates with the 25 ps margin,
found 8,329 endpoints and inserted 6,654 hold buffers (2,897 in the fourth
run), the worst at ``u_cfg.read_ready`` (-108.7 ps before repair).

Global route
------------

No overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2245737        487767           21.72%             0 /  0 /  0
    M3             2707529        258536            9.55%             0 /  0 /  0
    M4             2193892        562035           25.62%             0 /  0 /  0
    M5             2024957        147934            7.31%             0 /  0 /  0
    M6             1527637        356349           23.33%             0 /  0 /  0
    M7             1392147          2308            0.17%             0 /  0 /  0
    Total         12091899       1814929           15.01%             0 /  0 /  0

Repair at global route found 767 setup endpoints (-116.9 ps, on the
``u_ingress.write_data`` load enables from ``write_valid``) and left -33.1 ps;
it then found 726 hold endpoints and inserted 419 hold buffers. The stage's
report gives -55.8 ps and -283.8 ps TNS at SS, worst on ``s_axis_tdata[35]``
to ``u_ingress.head_data[35]``. That path carries eight hold buffers, and its
capture register on the ``ingress0`` tap is clocked 49 ps before the port
budgets' reference register on ``ingress1`` (the report's lines, abridged)::

    clk_trunk_pair1_1/Y (BUFx24_ASAP7_75t_L)              276.21
    u_ingress.head_data[226]$_DFFE_PP_/CLK                 657.79   (reference)
    s_axis_tdata[35] (in)                                  1110.73
    hold21966/Y ... hold21463/Y (8 BUFx2 hold buffers)
    u_ingress.head_data[35]$_DFFE_PP_/D                    1554.83
    clk_trunk_pair0_1/Y (BUFx24_ASAP7_75t_L)              1178.75
    u_ingress.head_data[35]$_DFFE_PP_/CLK                  1549.76
    slack (VIOLATED)                                        -55.79

The estimated congestion is highest along the broadcast strip above the
tiles (``pictures/agnel_wb_congestion_5.png``):

.. image:: pictures/agnel_wb_congestion_5.png
   :width: 900

The detailed route went on from this database, since the setup miss is on
a few endpoints (TNS -283.8 ps) and the ECO stage repairs on extracted
parasitics.

A variant was tried beside the route, in a build folder of its own from the
same placement: hold left out of the clock hook's repair, so that only the
global route stage repairs hold, on its own parasitics. Its balance ended
on global-route parasitics at 646.0/382.8 ps against 661.8/388.3 ps. Its
global route found 787 setup endpoints and left -36.6 ps after setup repair,
as bad as the run above, so the clock hook's hold buffers were not what cost
setup. Its hold repair then found 8,013 endpoints, worst -127.2 ps, and had
placed 721 buffers after 180 iterations with -44.6 ns TNS left, when it was
stopped. The variant was not kept, and the committed clock hook is the one
that made this run.

Detailed route
--------------

Converged to no violation after 33 passes in 1 h 23 min (2 h 38 min in the
fourth run), at 34.4 GB peak, with 1,050,260 um of wire and 568,709 vias.
Violations after each of the first passes: 20,849, 3,985, 2,916, 336, 48,
and under 10 from the eighth on. The final stage took 415 s.

Extracted parasitics
--------------------

The ECO stage's first timing on the final stage's extracted parasitics, at
every corner, shows what the route did to the clock::

    [INFO FLW-0950] start, slow: setup -121.2 ps, hold -20.8 ps
    [INFO FLW-0950] start, typical: setup 50.5 ps, hold -21.0 ps
    [INFO FLW-0950] start, fast: setup 147.6 ps, hold -90.4 ps
    [INFO FLW-0951] start: 212 hold endpoints, 64 slew pins, 0 capacitance pins over

Its tap balance measures the taps at 723.6 to 808.6 ps at SS and 433.3 to
506.9 ps at FF, 85 and 74 ps apart. The clock hook had brought every tap
to 661.8/388.3 ps on global-route parasitics, so the route made the taps 62
to 147 ps later at SS and 45 to 119 ps later at FF. The tile pins of
the inner pairs are the latest (``g_tile[2]`` at 808.6/506.7 ps,
``g_tile[4]`` at 806.1/506.9 ps) and those of the outer pairs the earliest
(``g_tile[7]`` at 726.9/447.7 ps), which the global-route estimate did not
show. Balancing on estimates, at one or two corners, cannot hold a spread
that the extraction moves by this much.

ECO stage
---------

``make flow-agnel_wb-eco`` ran on this database for the first time. Its
repair, on the extracted parasitics at SS, TT and FF, put 55 delay cells
ahead of the taps (counted at SS and FF), repaired slew, then hold and setup::

    [INFO FLW-0956] 55 delay cells ahead of the clock taps
    [INFO RSZ-0046] Found 1379 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 34 hold buffers.
    [INFO FLW-0950] repair, slow: setup 0.3 ps, hold 40.7 ps
    [INFO FLW-0950] repair, typical: setup 119.6 ps, hold 14.1 ps
    [INFO FLW-0950] repair, fast: setup 167.7 ps, hold -25.9 ps
    [INFO FLW-0951] repair: 16 hold endpoints, 0 slew pins, 0 capacitance pins over
    [INFO FLW-0952] 3086 nets to route again

So on estimated wires for the changed nets, the repair takes setup from
-121.2 to +0.3 ps at SS and clears every slew pin, and hold at FF from -90.4
to -25.9 ps on 16 endpoints. These figures are before its route.

The route did not finish. Its first try stopped with
``[ERROR DRT-1231] Pin u_stage1.g_pixel\[2\].u_data.q\[40\]$_DFF_P_/SE does
not have access point`` at 80% of its first pass, after 13 min; the stage
gave that net its guides back and started the route again. The second try
reached 7,168 violations after its first pass and then stalled: 3,548,
3,529, 3,422, 3,401 and 3,400. The last 3,400 are mostly shorts on M2 to M6
(1,754) and end-of-line keep-outs (778). The stage holds back the guides of
the nets that keep their wires, so that the router does not route them
again. The likely cause of the stall is that the router does not rip up
a net that has no guides, so where a new or moved cell's wires short an
old net, only the new net can move. This was not confirmed. The stage was
stopped after six passes, at 1 h of route, and it has no sign-off.

Sign-off
--------

``signoff run signoff/agnel_wb.toml -j 14`` on this run's final database
(a first try beside the ECO route was stopped when memory ran short):
``SIGNOFF FAIL``, 24 checks passed, failed ``ir``, open ``drc``, ``slack``,
``clocks``, ``electrical`` and ``record``. Routing, LVS, equivalence, gatesim
with the BIST runs and the macro fault, coverage, mutants, power and
structure pass.

=========================== ============================= =============================
 item                        top-full-4                    this run
=========================== ============================= =============================
 static drop VDD             1.85% (11.7 mV), pass         2.26% (14.2 mV), fail
 static drop VSS             1.61% (10.1 mV), pass         1.61% (10.1 mV), pass
 summed at 1.25 times        2.745% / 2.280%               2.823% / 2.283%, pass
 setup at SS                 -21.8 ps, 15 endpoints        -120.2 ps, 115 endpoints
 hold at SS, TT, FF          -20.5 / -57.0 / -77.8 ps      -20.8 / -21.0 / -90.4 ps
 hold endpoints at FF        495                           208
 data slew over 0.32 ns      3 pins, 0.391 ns              64 pins, 0.456 ns
 port register skew          pass at SS, 63.5 / 73.0 ps    55.0 / 52.5 / 51.5 ps
                             at TT and FF                  (211, 165, 139 registers)
 DRC                         8,266 M5.AUX.3, 8,266 M6      8,482 M5.AUX.3, 8,482 M6
 power                       221.7 mW                      224.5 mW
=========================== ============================= =============================

Setup. The worst of the 115 endpoints is the path shown at global route,
``s_axis_tdata[35]`` to ``u_ingress.head_data[35]``, now -120.2 ps: its
eight hold buffers and the route's later clock on the reference register.
The hold margin of 25 ps, repaired on placement estimates, padded the
stream inputs, and the routed taps moved apart by up to 85 ps, so the
input paths lost on both sides.

Hold. Fewer endpoints miss at TT and FF (53 and 208, against 68 and 495),
but the worst path at FF is worse, ``u_cfg.geometry_height[0]`` on
``cfg_clk`` to ``u_ingress.staged_height[0]`` on ``clk`` (-90.4 ps). The
``cfg_clk`` root chain is sized at SS only, and the core registers beside
it now sit behind trunk stages, so ``cfg_clk`` is early at FF, as review
row 61 predicted.

Port register skew now fails at every corner, on the skid registers
(``u_ingress.skid_data[432]`` at 669.7 ps against a mean of 724.7 ps at SS),
which are balanced 25 ps early on purpose and then moved by the route. This
is review row 60.

Static drop. VDD fails at 2.26% at the west end of the rows under the north
edge by macro pair 0 (``hold23561``, 129.74, 139.05 um). Within 15 um of that
point there are 572 hold buffers, most of them on ``s_axis_tdata`` inputs,
against row ends with no strap near (review row 50). The hold margin put
them there. VSS is unchanged at the window port buffers. The maps are
``pictures/agnel_wb_ir_VDD_5.png`` and ``agnel_wb_ir_VSS_5.png``.

DRC. The bends did not go away: 8,482 on M5 and as many on M6, first at the
same point as in the fourth run (147.07, 134.44 um), while the tree builder's
nets no longer carry the wide rule. The fourth run's diagnosis (the rule on
the tree nets) was therefore wrong. Every marker is a 2.5 nm square, and
they gather in the macro pairs' channels and along the strip at y = 100 to
130 um. The structure that draws them has not been found. The channel
straps and their via stacks are the next suspect, since they came in with
the fourth run together with the wide rule. The ECO run ``top-eco-1`` found the cause: the
channel straps' copied via stacks lack pdngen's enclosure patches.

Size. The top has 44,195 cells of its own in the final database (36,422 in
the fourth run, counted the same way by ``make check-top-targets``). Most of
the 7,773 more are hold buffers from the 25 ps margin.

Slew. 64 pins over at SS, worst ``_22275_/A2`` at 0.456 ns (3 pins in the
fourth run). They were not read.

.. image:: pictures/agnel_wb_ir_VDD_5.png
   :width: 900

Own checks
----------

Run on this run's sign-off outputs and final database:

- ``make ir-sum TOP_SIGNOFF=build/signoff/agnel_wb``: pass, 17.79 mV
  (2.823%) on VDD and 14.38 mV (2.283%) on VSS at 1.25 times.
- ``make check-top-targets``: pass, channels with no cell, SLVT 3,927 of
  44,195 cells (8.89%).
- ``make flat-timing TOP_SIGNOFF=build/signoff/agnel_wb``: fails in all six
  sessions. Func misses setup by 135.7 ps at SS, and both modes miss hold by
  20.8, 21.0 and 90.4 ps at SS, TT and FF, the same paths as the sign-off.
  Shift meets setup. The tiles' mean register latencies in the flat
  analysis spread from 707.7 to 777.8 ps at SS and from 477.4 to 535.1 ps at
  FF, the inner tiles latest.
- ``make scan-shift-top`` on this run's netlist (``SCAN_TOP_NETLIST``):
  pass, 37 chains (6,654 scan registers of the top's own).
- The latencies, the four-state reset check, the tile's targets and the
  tile's scan shift ran on the rebuilt tile and the RTL and pass.

Hand-off views
--------------

``make views-agnel_wb views-agnel_wb-picture`` with ``TOP_FINAL_TARGET``,
``TOP_FINAL_STAMP`` and ``TOP_FINAL_RESULTS`` pointed at this run's final
stage (the targets default to the ECO stage's) wrote the top's GDS, LEF
abstract, netlist, SDC of both modes, and SPEF and Liberty at SS, TT and FF
under ``build/views/agnel_wb``, and ``pictures/agnel_wb_routed_gds.png``
from the GDS. ``make views-wb_tile`` wrote the tile's. They are views of a
layout that is not signed off, and were not checked beyond being written.

Next
----

- Balance the taps on the routed clock. The route makes them 62 to 147 ps
  later than the global-route estimate and 85 ps apart, so the balance has
  to come after the route, in the ECO stage, and its route has to finish.
- The ECO route stalls at about 3,400 violations with the untouched nets'
  guides held back. Route the ECO's nets with every net's guides kept, or
  let the router rip up the old nets near each changed cell.
- Put the hold margin back to 10 ps for the flow's own repair on estimates,
  and repair hold on extracted parasitics in the ECO stage, so that the
  stream inputs keep their setup and the north-edge rows lose their cluster
  of hold buffers.
- Find the structure behind the M5 and M6 bends, starting at
  (147.07, 134.44 um).
- Give ``cfg_clk`` delay that scales like the trunk (review row 61), and
  decide the skid offset (review row 60).
