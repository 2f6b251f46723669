Top fourth full run
===================

The top from the committed files at commit 16b3c0c, on the same tile views as
the earlier runs, restarted at the floorplan with the fixes that the third
run's sign-off asked for. ``make flow-agnel_wb-final`` on eight threads pinned
to eight cores.

Grid around the macro pairs
---------------------------

The third run's sign-off put both rails' hot spots on the clock buffers of the
skid and ingress taps in the macro pairs' channels (2.94% VDD at
``clkbuf_3_6_0_clk_tap_skid2``, 652.16, 131.49 um; 2.36% VSS at
``clkbuf_1_1__f_clk_tap_ingress1``, 402.14, 128.52 um). The sign-off's map
of pair 2 shows the cause. The channel's rows run from 640.55 to 653.08 um
and hold one row strap of VDD (645.79 um) and two of VSS (641.95 and
649.64 um), so the east end of each VDD rail is 7.3 um of 18 nm M2 and M1
from its strap. The drop there was 10 to 18 mV, against 4 to 7 mV in the rows
west and east of the pair. A single BUFx24 clock buffer of these trees draws
about 32 uA, as much as a whole rail of the channel's registers.

``flow/agnel_wb/channel_straps.tcl`` runs after pdngen (``POST_PDN_TCL``) and
puts two more 0.288 um straps between every two straps of the rows, around
each pair from one row strap pitch west of it to one pitch east, and from
12 um under the macros, where the band's output registers and their clock
gates sit, to the north edge. Each is a copy of a row strap of its net with
its via stacks to the M2 rails and to the M8 mesh, and it is drawn only where
the rows run under its whole width. The floorplan added 88 straps
(``FLW-0963``), 22 a pair.

The script was first tried on the third run's routed database, with the
flow's own analysis (``flow/agnel_wb/grid_drop.tcl``) fed the sign-off's
instance powers of that run (``DROP_POWER_TABLE``, tiles at zero as in the
sign-off, macros at 3 mW):

=============================== ============== ============== =========================================
 database                        VDD            VSS            worst place
=============================== ============== ============== =========================================
 top-full-3 routed               5.68%          4.44%          skid tap buffers, pair 2 (652, 131 um);
                                                               an ingress tap load, pair 1 (402, 129 um)
 channel only (24 straps)        3.28%          3.11%          band output registers and gate buffers
                                                               under macro 4 (641 and 638, 105 um)
 channel and under the macros    2.36%          2.83%          a clock load at macro 4's west edge
 (88 straps)                                                   (630, 119 um); band output gate buffer
                                                               under macro 4 (638, 105 um)
=============================== ============== ============== =========================================

The flow's analysis reads about 1.9 times the sign-off on the same database,
so it ranks the grids and the sign-off gives the figure. The remaining VSS
peak sits in the four rows right under each macro, inside the band grid's
1.08 um halo, where the rows' straps are left out (review row 50).

The activity-based analysis on the placed and clock-tree databases does not
see this: at a uniform activity of 0.2 with the tiles at 18.82 mW its peaks
are at the tiles, 1.67% VDD and 1.54% VSS on the third run's clock-tree
database and 1.67% and 1.52% on this run's.

Clock tree
----------

Three changes went into the clock hook:

- The tap balance on placement estimates is followed by a global route and a
  second balance on global-route parasitics, each tap against its own offset
  (review rows 54 and 55). In the third run the routed taps had ended from
  36 ps early to 50 ps late at SS although the estimate put all within 12 ps.
- ``repair_design`` runs on those parasitics with twice the flow's slew
  margin, for the long data nets of the broadcast tree.
- Leaf clusters are held to 50 um across (``-sink_clustering_max_diameter``),
  and the trunk's rule takes triple width with double spacing, since the deck
  bars M4 to M7 widths that are an even multiple of the minimum (34 M4.W.3 and
  4 M5.W.3 errors in the third run).

The first try of this stage stopped after one pass of the placement balance,
because an edit had dropped the line that counts each pass's delay cells. The
stage was stopped and run again. On placement estimates every tap ended
within 6.4 ps of 512.4 ps (``tile3`` at 501.6 ps needed no cell). On
global-route parasitics the same taps spread from 531.9 ps (``centre``) to
596.6 ps (``gates1``)::

    tap centre: 531.9 ps on global-route parasitics against 596.6, 3 more delay cells
    tap gates1: 596.6 ps on global-route parasitics against 596.6, 0 more delay cells
    tap tile7: 536.2 ps on global-route parasitics against 596.6, 3 more delay cells
    cfg_clk root delayed by 17 buffers, -5.8 ps from the core latency

Every tap but ``gates1`` took one to three more BUFx4 cells, so the taps move
up to the latest one, and the port budgets' reference moves with the mean
latency. Repair after
the tree inserted 2,897 hold buffers (4,060 in the third run).

Global route
------------

No overflow after 11 extra passes. The straps took 0.9% of the M3 resource
(2,732,634 to 2,707,529) and 1.0% of M5::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2245737        537670           23.94%             0 /  0 /  0
    M3             2707529        269327            9.95%             0 /  0 /  0
    M4             2193892        557391           25.41%             0 /  0 /  0
    M5             2024957        134967            6.67%             0 /  0 /  0
    M6             1527637        302843           19.82%             0 /  0 /  0
    M7             1392147          1435            0.10%             0 /  0 /  0
    Total         12091899       1803633           14.92%             0 /  0 /  0

Repair at global route found 53 slew violations (1,486 in the clock hook's
repair before it) and 530 hold endpoints, inserted 433 hold buffers and left
setup at -1.3 ps (TNS -3.7 ps) at SS. The estimated congestion around the
pairs rose to about 60% over the new straps
(``pictures/agnel_wb_congestion_4.png``):

.. image:: pictures/agnel_wb_congestion_4.png
   :width: 900

Cells by class at global route, from the cell names (fill, tap and decap
cells left out):

======================== ============== ==============
 class                    top-full-3     this run
======================== ============== ==============
 logic                    12,998         12,998
 registers and gates      6,718          6,718
 port buffers             5,293          5,293
 clock buffers            1,551          1,492
 hold buffers             4,899          5,511
 other repair buffers     3,672          3,866
 tie cells                544            544
 total                    35,675         36,422
======================== ============== ==============

Detailed route
--------------

The detailed route converged, with no violation left after 31 passes, in
2 h 38 min on eight threads (peak memory 29.8 GB). The router spent the
passes from the sixth on in its stubborn-tiles mode, up to 16 min each, on
the last 33 to 3 violations:

====== ============== ==============
 pass   top-full-3     this run
====== ============== ==============
 0      20,647         20,645
 1      2,936          3,311
 2      2,130          2,649
 3      162            236
 4      36             82
 last   0 (pass 30)    0 (pass 31)
====== ============== ==============

1,036,717 um of wire and 523,423 vias (1,041,290 um and 547,311 in the third
run). The final stage ran from the committed files with no step by hand, so
this run's database needs no renaming script, unlike the third run's.

Sign-off
--------

``signoff run signoff/agnel_wb.toml -j 14`` on this run's final database:
``SIGNOFF FAIL``, 24 checks passed, failed ``ir`` (only its two pending rows,
which now have nothing under them), ``drc`` and ``clocks``, open ``slack``,
``electrical`` and ``record``. Routing, LVS, equivalence, gatesim with the
BIST runs and the macro fault, coverage, mutants, power and structure pass.

=========================== ============================= =============================
 item                        top-full-3                    this run
=========================== ============================= =============================
 static drop VDD             2.94% (18.5 mV), fail         1.85% (11.7 mV), pass
 static drop VSS             2.36% (14.9 mV), fail         1.61% (10.1 mV), pass
 summed at 1.25 times        3.670% / 2.951%               2.745% / 2.280%, pass
 setup at SS                 -27.1 ps, 9 endpoints         -21.8 ps, 15 endpoints
 hold at SS, TT, FF          -26.6 / -51.9 / -67.8 ps      -20.5 / -57.0 / -77.8 ps
 hold endpoints at FF        416                           495
 data slew over 0.32 ns      90 pins, 0.378 ns             3 pins, 0.391 ns
 clock slew                  162.4 ps at TT, fail          pass
 port register skew          66.0 / 71.6 / 77.7 ps         pass at SS, 63.5 / 73.0 ps
                                                           at TT and FF
 DRC                         34 M4.W.3, 4 M5.W.3           8,266 M5.AUX.3, 8,266 M6.AUX.3
 power                       222.35 mW                     221.7 mW
=========================== ============================= =============================

Static drop. Both rails meet the top's 2.0% share. The peaks moved off the
channels: VDD peaks at the tiles' pins (``g_tile[4].u_tile``, 586.82,
35.46 um) and VSS at the window port buffers along the south edge
(``output4826``, 838.05, 1.62 um). In pair 2's channel the worst VDD drop
fell from 18.5 to 8.3 mV, and in pair 1's the worst VSS drop from 14.9 to
7.2 mV. Under macro 4, where the earlier trial had left the VSS peak, the
routed layout gives 4.9 mV. ``make ir-sum`` passes at 1.25 times with
17.29 mV (2.745%) on VDD and 14.36 mV (2.280%) on VSS, both at the tiles' own
hot spots. The maps are ``pictures/agnel_wb_ir_VDD_4.png`` and
``agnel_wb_ir_VSS_4.png``:

.. image:: pictures/agnel_wb_ir_VDD_4.png
   :width: 900

.. image:: pictures/agnel_wb_ir_VSS_4.png
   :width: 900

Clock corners. The second balance brought the taps together at SS, where
the port register skew now passes, but the taps are balanced with chains of
BUFx4 cells against the trunk's wire delay, and the two scale differently.
The worst hold path at FF runs from ``u_band.pending_column[0]`` on the
centre tap to the scan input of ``u_read_seq.credit[11]`` on the ``strip1``
tap::

    clk_delay_centre_1520859/Y (BUFx4_ASAP7_75t_L)     0.2291
    u_band.pending_column[0]$_DFFE_PP_/CLK             0.3329
    clk_trunk_west_2/Y (BUFx24_ASAP7_75t_L)            0.2029
    u_read_seq.credit[11]$_SDFF_PN1_/CLK               0.4475
    slack (VIOLATED)                                   -0.0778

The centre tap's 15 chain cells give 13.4 ps each at FF against about 23 ps
at SS, while the three 135 um trunk hops keep 68 to 80 ps each, so the
centre tap ends 115 ps ahead of ``strip1`` at FF. The same split leaves the
centre tap's ingress port registers (``u_ingress.head_row[1]``, 336.8 ps
against a mean of 409.9 ps) outside the port register skew at TT and FF.
This is review row 58, which the run confirms. The balance has to hold at
SS and FF together, with delay that scales like the trunk's (for example a
wire detour or a stage of the trunk itself ahead of the centre tap in place
of a cell chain).

Setup. The 15 endpoints are ``s_axis_tvalid`` to the ingress ``skid_row``
registers. The input delay counts from the mean latency's reference
register, clocked at 640 ps at SS, and the centre tap clocks ``skid_row[0]``
at 517 ps, so the path loses 123 ps to the centre tap's early clock.

DRC. The M4.W.3 and M5.W.3 width errors are gone with the triple width. The
tree builder carried the trunk's rule onto the nets it built under the taps
(208 nets carry it, ``clknet_0_clk_tap_skid0_out`` among them). The deck
finds 8,266 bends on M5 and as many on M6, first at (147.07, 134.44 um) in
pair 0's channel, on that net; the equal counts point at the V5 vias on
those wide wires. The rule
belongs on the trunk and the tap nets only, so the next run takes it off the
nets that the tree builder makes. (The fifth run did so and still has 8,482
bends at the same first point, so this diagnosis was wrong; see
``top-full-5``.)

Flat timing (``make flat-timing`` with this run's sign-off outputs). The
func sessions fail at every corner on the top's own paths: setup -65.6 ps at
SS on ``s_axis_tvalid`` to ``skid_row``, and hold -20.5, -57.0 and -77.8 ps
at SS, TT and FF. The tile boundaries are no longer clean. At TT and FF the
row inputs of tiles 3 and 4 miss hold (-38.4 and -73.4 ps on
``g_pair[1].u_l2.out_band_row[6]`` to ``g_tile[3].u_tile/row_band_q[6]``;
their paths have not been read yet), and at SS the window
ready inputs of tiles 0 and 7 miss setup by 3.1 and 4.9 ps. The
``cfg_clk`` to ``clk`` crossing keeps +115.2, +47.2 and +5.4 ps of hold at
SS, TT and FF.
The shift sessions meet setup (+3,634.7 ps at SS) and fail on the same hold
paths as func (-20.5, -57.0 and -77.8 ps at SS, TT and FF).

Slew. 3 pins remain at SS, worst ``_25790_/A1`` at 0.391 ns (90 pins in the
third run).

The ECO stage, whose repair on the third run's routed database with this
commit's tap balance gave setup +16.9 ps and hold +13.4, +17.4 and +5.8 ps at
SS, TT and FF with no slew pin over before its route (1,139 nets to route
again), has not run on this database. Its detailed route took about 30 min a
pass on the third run's database, more than was left of the session.

Own checks
----------

Run on this run's sign-off outputs and final database, not through
``make signoff``, whose top goes through the ECO stage:

- ``make ir-sum TOP_SIGNOFF=build/signoff/agnel_wb``: pass, 2.745% on VDD and
  2.280% on VSS at 1.25 times.
- ``make flat-timing TOP_SIGNOFF=build/signoff/agnel_wb``: fail, as above.
- ``make check-top-targets`` on this run's final database: pass, channels
  5.292 um with no cell, SLVT 3,960 of 36,422 cells (10.87%, 6.34% in
  ``top-full-1``).
- The scan shift simulation of the top, the latencies and the reset check
  were not run on this database. The scan shift target reads the ECO
  stage's netlist, which this run has not made.

Next
----

- Balance the taps so that they hold at SS and FF together, with delay
  that scales like the trunk's wires, and read the tile row input hold
  paths at FF.
- Keep the trunk's rule off the nets that the tree builder makes.
- Run the ECO stage on this database for the hold, setup and slew that
  remain, with room in the session for its route.
- The rows under each macro inside the band grid's halo still have no strap
  (review row 50). They are below the peaks in this run.
