Top ECO stage, fourth round
===========================

A fourth ECO round (``make flow-agnel_wb-eco4``, ``flow/agnel_wb/eco4.tcl``)
on the routed database of ``top-eco-2`` and its extracted parasitics, and its
sign-off (``make signoff-top-eco4``, ``signoff run
signoff/agnel_wb_eco4.toml``). The third round had shown that the router
disturbs nets that a round has not changed: its first pass on the unchanged
``top-eco-2`` database made 116 markers. This round therefore fixes hold and
the Rect Only markers without the router, and adds no cell.

Hold by threshold voltage
-------------------------

The three cell flavours of the kit have one layout, apart from the implant
layers (the LEF of ``BUFx2_ASAP7_75t_L`` and ``_R`` differs only in
``LVTN``/``RVTN`` and ``LVTP``/``RVTP``). A cell swapped for its slower
flavour keeps its place, pins and wires, so the start round's parasitics stay
valid. For each endpoint within 3 ps of hold at any corner, the stage swaps
the data cell with the largest arc delay on the worst path for its slower
flavour, keeps the swap only if setup through the cell keeps 20 ps at SS and
no slew pin is added, and goes on until the endpoint has its margin::

    [INFO FLW-0993] g_pair[1].u_l2.g_pixel[4].u_data.q[13]$_DFF_P_/D: place18462 from BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_R, setup 502.9 ps
    [INFO FLW-0990] g_pair[0].u_l2.g_pixel[4].u_data.q[13]$_DFF_P_/D: hold 5.5 ps
    [INFO FLW-0993] g_pair[1].u_l2.g_pixel[6].u_data.q[0]$_DFF_P_/D: place18253 from BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_R, setup 336.7 ps
    [INFO FLW-0993] g_pair[1].u_l2.g_pixel[6].u_data.q[26]$_DFF_P_/D: place18305 from BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_R, setup 340.5 ps
    [INFO FLW-0970] swap, fast: setup 169.7 ps, hold 4.1 ps

Three swaps cover the four endpoints, since ``place18462`` drives both
``q[13]`` registers.

Steps in wide clock wires
-------------------------

The markers of ``top-eco-2`` sit where a wire of the ``clock_trunk`` rule
(54 nm on M2) meets a default-width wire of the same net end to end
(``clk_delay_gates1_3_out20559``: the wide M2 from x = 376.569 to 376.848 um,
then 18 nm wide to 377.037 um). The union of the two is not a rectangle, and
M2 to M7 carry the LEF's rectangle-only rule. The stage reads every clock net
of the rule from a DEF of the block, finds each wide piece that a
default-width piece joins end to end and leaves, and draws the wide piece
again at the default width, so no shape grows. The wire decoder does not give
patch rectangles to Tcl, hence the DEF. Eight nets had such a step; only the
one above carried the sign-off's markers, and the other seven (the tap nets
of ``gates0``, ``gates1``, ``gates2``, ``skid0`` to ``skid2`` and ``strip2``)
have pieces of 35 nm to 1 um::

    [INFO FLW-0996] clk_delay_gates1_3_out20559: M2 from 376569 76293 27 to 376848 76293 27 drawn at the default width
    [INFO FLW-0997] 8 clock nets drawn without a step

Sign-off
--------

The same session found that the tile's timing views carry no input slew
limit (below), so the sign-off now reads a copy of each view with one
(``make top-tile-limit-views``). With it, the slew at the tiles' inputs is
reported for the first time.

``make signoff-top-eco4`` (commit ``ebef74b``'s files, 02:04 to 02:40 UTC)::

    FAIL  electrical   7 of 13 items passed, 124 s
            fail slew/func/SS: 1808 pins over; worst g_tile[0].u_tile/row_data[2] 0.7415 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 125 s
    PASS  routing      5 of 5 items passed, 1231 s
    SIGNOFF FAIL agnel_wb-eco4 (not signed off): 29 passed; failed: electrical, record

Setup at SS is +3.1 ps (``s_axis_tvalid`` to ``u_ingress.skid_width[3]``),
hold at FF +4.1 ps (``g_half[0].u_stage2`` to ``g_pair[1].u_l2``), port
register skew 39.3 ps at SS against 47.1 ps, and the drop 1.85% (VDD) and
1.61% (VSS), all as in ``top-eco-2`` but for setup, which lost 1.9 ps.

========================= ============== ==============
 item                     top-eco-2      top-eco-4
========================= ============== ==============
 setup, SS                +5.0 ps        +3.1 ps
 hold, FF                 -1.9 ps (3)    +4.1 ps
 Rect Only markers, M2    3              0
 slew pins over 0.32 ns   2              1,808 (2 on the old views)
 cells added, removed     n/a            0, 0
========================= ============== ==============

Tile input slew
---------------

Flat timing on ``top-eco-2`` failed setup by 50.3 ps on paths into tile 2's
``row_data`` inputs that the top's sign-off passed at +63.8 ps. A trace of
the path in scratch sessions (the flat session, the sign-off's session and
the tile alone) found the cause. The net from ``_17587_`` (INVx4) to
``g_tile[2].u_tile/row_data[401]`` is 49.8 fF and about 7.6 kOhm long, and
reaches the pin at a 626 ps slew. Inside the tile, ``hold6187`` (a BUFx2
4 um from the pin) then takes 117 ps where the view assumes 21 ps. The view
that ``write_timing_model`` writes has scalar setup and hold values, taken at
an ideal input slew, and no ``max_transition`` on its inputs, so neither the
top's repair nor its sign-off saw the slew. It also leaves out the 5% derates
(about 14 ps on this path). In the sign-off session with the limit views,
1,806 of the 4,336 tile input pins are over 320 ps, 1,721 of them
``row_data``, the worst 741.5 ps at ``g_tile[0].u_tile/row_data[2]``.

The fifth round (``top-eco-5``) buffered these nets and did not route, so the
fix is a full run of the top that reads the limit views from the start. Flat
timing now also checks slew and load at every pin (``make flat-timing
TOP_ECO=eco4``):

=============== ============ ============ =============
 session         setup (ps)   hold (ps)    slew pins
=============== ============ ============ =============
 func, SS        -50.3        +6.7         1,810
 func, TT        +106.5       +13.5        1,214
 func, FF        +166.7       +0.2         1,011
 shift, SS       +3,631.3     +6.7         1,810
 shift, TT       +3,723.1     +13.5        1,214
 shift, FF       +3,775.2     +0.2         1,011
=============== ============ ============ =============

Hold now passes in every flat session; the worst, +0.2 ps at FF, is
``win5_ready`` into tile 5's output register.

Not checked
-----------

- The seven tap nets without markers were changed on the geometric rule
  alone; their delay change is inside the extraction's figures above. Why
  the router's check flagged the step of one net and not those of the other
  seven was not traced.
- The hand-off views were rebuilt from this round (``make views``, 04:47
  to 04:53 UTC) and carry the limit on 637 top and 551 tile inputs. OpenSTA
  reads all six, but no timing session was run on them.
