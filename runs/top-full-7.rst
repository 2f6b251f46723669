Top seventh full run
====================

The top from synthesis to GDS, with three changes at the causes that
``top-full-6`` and ``top-eco-7`` found. ``make flow-agnel_wb-final`` builds
it at commit ``97f4d2f`` on eight threads pinned to eight cores, from an
empty build folder on a new machine: the tile was routed again first, and
its sign-off matched ``tile-full-1`` in every figure (setup +42.2 ps, hold
+5.6 ps, 4,668.4 um2 of cells). The main flow now reads the tile's limit
views, as ``top-full-6`` did in a folder of its own, so ``make signoff``
rebuilds this database with no ECO round.

Changes
-------

=============================== ========================================== ==========================================
 change                          cause                                      file
=============================== ========================================== ==========================================
 trunk rule at default width     the global-route estimate divided the      ``flow/agnel_wb/clock_trunk.tcl``
                                 trunk's resistance by the rule's width
                                 ratio, and the extraction did not, so
                                 hold repair saw the ingress registers'
                                 clock 45 ps early at FF
 via patches in the floorplan    the channel straps' copied via stacks      ``flow/agnel_wb/channel_straps.tcl``
                                 had no M5 and M6 enclosure patches
                                 (8,043 AUX.3 markers of each layer);
                                 drawn after the route they doubled the
                                 router's markers
 clock leaf driver copies        four L2 register clock pins read 62.1 ps   ``flow/agnel_wb/clock_after.tcl``
                                 at TT against 60 ps, set by the leaf
                                 net's wire
=============================== ========================================== ==========================================

The trunk keeps double spacing. The leaf copy takes the far pins of a leaf
net whose worst register clock pin is over 60 ps at the slow corner on
global-route parasitics, which is stricter than the TT limit.

Floorplan, placement and clock tree
-----------------------------------

The floorplan gave 4,082 copied stacks their patches::

    [INFO FLW-0959] 4082 supply via stacks given their enclosure patches

The tree hook copied eight leaf drivers, seven of them on L2 gated leaves
of pairs 0 to 3 (up to 148.2 ps at SS on two pins of pair 3) and one on an
ingress leaf of pair 2 (72.0 ps on five pins)::

    [INFO FLW-0962] clknet_3_4__leaf_g_pair\[3\].u_l2.g_pixel\[3\].u_data.gated_clk: 99.4 ps at g_pair[3].u_l2.g_pixel[3].u_data.q[62]$_DFF_P_/CLK, 4 pins on a copy of BUFx24_ASAP7_75t_L at 649.3, 71.9 um
    [INFO FLW-0963] 8 clock drivers copied

With the trunk's estimate at its extracted resistance, the second tap
balance on global-route parasitics aims at 736.2 ps at SS and 446.8 ps at FF.
The ``cfg_clk`` root took 22 delay buffers and ends 5.8 ps after the core's
mean latency at SS. Hold repair after the tree inserted 696 buffers to the
25 ps margin, and the repair after the tree found 1,309 slew pins and
inserted 1,839 buffers in 1,220 nets (1,286 and 1,808 in 1,208 in
``top-full-6``).

Global route
------------

No overflow, and the same layer use as ``top-full-6`` within 0.3 points
of capacity on every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2245919        529323           23.57%             0 /  0 /  0
    M3             2707529        326421           12.06%             0 /  0 /  0
    M4             2193892        528757           24.10%             0 /  0 /  0
    M5             2024957        143873            7.10%             0 /  0 /  0
    M6             1527637        341837           22.38%             0 /  0 /  0
    M7             1392147          1996            0.14%             0 /  0 /  0
    Total         12092081       1872207           15.48%             0 /  0 /  0

The stage's repair found 21 slew pins and 1,047 setup endpoints, and ended
with setup at +0.4 ps and hold at +25.0 ps on global-route parasitics
(3 more hold buffers), with 47,983 cells. The estimated congestion is
again highest along the broadcast strip above the tiles
(``pictures/agnel_wb_congestion_7.png``):

.. image:: pictures/agnel_wb_congestion_7.png
   :width: 900

Detailed route
--------------

Converged to no violation after 8 passes in 1 h 5 min (38 passes in
``top-full-6``), with a peak of 28.4 GB. The violations after each pass went
19,620, 3,010, 2,282, 124, 21, 3, 3 and 0. The patches drawn in the
floorplan took 9 of ``top-eco-7``'s 30 extra passes away, and no marker sat
on a channel strap's stack. The final stage took 682 s.

Sign-off
--------

``signoff run signoff/agnel_wb.toml -j 14`` on this run's final database,
every check included (30 min 24 s)::

    FAIL  electrical   11 of 13 items passed, 308 s
            fail slew/func/SS: 1 pins over; worst g_pair[3].u_l2.g_pixel[1].u_data.q[23]$_DFF_P_/D 0.3314 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 310 s
            fail setup/func/SS: -0.023212 ns (at least 0), u_cfg.geometry_width[2]$_SDFFE_PN0P_/QN to u_ingress.last_column[9]$_DFFE_PP_/D; 5 of 18308 endpoints miss, by 0.04931 ns in all
    PASS  clocks       16 of 16 items passed, 680 s
    PASS  drc          3 of 3 items passed, 1814 s
    SIGNOFF FAIL agnel_wb (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

(the shift mode repeats the slew line). Hold passes at every corner, the
clocks pass, and the deck finds no bend at the channel straps' stacks:

=========================== ============================ ============================
 item                        ``top-full-6``               this run
=========================== ============================ ============================
 setup at SS                 +18.1 ps                     -23.2 ps (5 endpoints)
 hold at SS, TT, FF          -10.0 / -9.0 / -37.0 ps      +11.3 / +23.4 / +17.1 ps
 hold endpoints at FF        71 (-1.205 ns in all)        0
 slew over 0.32 ns           0                            1 pin (0.331 ns)
 clock slew at TT            62.1 ps, 4 pins over 60      46.8 ps
 port register skew at SS    41.3 ps                      30.9 ps (TT 25.5, FF 30.0)
 mean clock latency, SS      not recorded                 620.8 ps (``cfg_clk`` 623.4)
 routing                     clean, 38 passes             clean, 8 passes
 DRC                         8,043 AUX.3 of M5 and of M6  pass
 static drop VDD / VSS       1.86% / 1.48%                1.864% / 1.482%
 placed cells                47,665                       47,983
 cells of both levels        not recorded                 271,751 (see below)
 power                       225.8 mW                     226.1 mW
=========================== ============================ ============================

The top's 47,983 cells are the count after the tree stage's repair, and a
tile's 27,971 are its routed cells without fill, tap and decap cells, so the
block held about 271,751 cells (47,983 and eight tiles of 27,971), 36% over
the estimate of about 200,000. The sign-off's all_levels_cells figure read
202,188, which is not this sum, and was given here as the block's count by
mistake.

The five setup endpoints are ``cfg_clk`` to ``clk`` bits into
``u_ingress`` at SS. On the worst, 19 BUFx2 hold buffers in R flavour from
``u_cfg.geometry_width[2]`` take 0.67 ns: the ``cfg_clk`` root chain of 22
BUFx4 cells matches the core's latency at SS (623.4 against 620.8 ps) but
ends 50.7 ps ahead of it at FF (365.6 against 416.3 ps), so hold repair at FF
padded these bits (review row 61). The slew pin is an L2 data input of pair
3 on a net with 41.6 fF of wire, where the BUFx5 driver's own edge is 90.8 ps.

The summed drop at 1.25 times the virus power (``make ir-sum`` on this
sign-off and the tile's) is 2.762% on VDD and 2.285% on VSS, against 3%.
``make check-top-targets`` passes (channels 5.292 um and empty, SLVT 8.55%
of the top's cells).

What follows
------------

The three changes did what they were for: hold and clock slew pass, and
the deck finds no bend. What is left is small enough for ECO rounds on the
routed database: flavour swaps for the setup bits (``top-eco-8``) and a
buffer in the one slow wire. The ``cfg_clk`` root chain (review row 61)
remains the cause of the padded crossings.

A review of the three changes against the specification found two faults in
the leaf copies (review rows 65 and 66): the copies are measured on a
global route made before them, and a copy could take every pin of its
driver. Neither changed this run (every copied driver kept 3 to 25 of its
pins).

Flat timing
-----------

``make flat-timing-func-slow`` on this sign-off's netlist and parasitics
(the functional mode at SS, one of the six sessions)::

    worst setup -41.3 win0_ready g_tile[0].u_tile/u_out.win_data[508]$_DFFE_PP_/D
    FAIL slack setup -41.3 ps
    worst hold 11.3 u_mbist.fail[6]$_SDFF_PP0_/QN u_cfg.s_axil_rdata[14]$_SDFFCE_PN0P_/D
    FAIL slew: 1 pins over their limit

Besides the sign-off's setup bits and slew pin, the ``win<k>_ready`` inputs
miss setup into the tiles' output registers at tiles 0, 3, 7, 4 and 1 (-41.3,
-23.4, -20.0, -18.4 and -15.8 ps), the case of review row 33 that
``top-full-6`` showed at tile 3 (-42.1 ps). ``make flat-timing`` ran the other
five sessions one at a time. The functional mode passes at TT (setup
+94.0 ps, hold +13.5 ps) and FF (setup +161.9 ps, hold +5.6 ps inside tile
2), and the shift mode at TT and FF. The shift mode at SS fails only on the
same slew pin.

``make scan-shift-top`` on this run's netlist shifts through all 37 chains
(1,424 s). Not run on this database: the hand-off views.
