Top ECO stage, fifth round
==========================

A fifth ECO round (``make flow-agnel_wb-eco5``, ``flow/agnel_wb/eco5.tcl``)
on the routed database of ``top-eco-4`` and its extracted parasitics, on
twelve threads pinned to twelve cores. ``top-eco-4`` met setup and hold and
routed clean, and failed on slew at 1,808 pins once the sign-off read the
tile's views with their input slew limit: 1,806 tile inputs on top nets that
the flow had never buffered, and two clock gate CLK pins.

The round
---------

The stage reads the tile's limit views in place of the flow's, so the
resizer sees the limit at the tile pins. It then:

- puts the clock pins over their limit on a BUFx4 half-way from their
  driver, one buffer for each clock net (only
  ``clknet_1_1_0_clk_tap_gates1_out``, whose two far gates of
  ``g_half[1].u_stage2`` had 0.337 ns);
- runs ``repair_design`` with the flow's margins (15% on slew, 10% on
  capacitance);
- legalises the new and resized cells only, every other cell locked;
- routes the changed nets globally in an incremental session, the others
  keeping their guides, and in detail for up to 64 passes.

::

    [INFO FLW-0960] clknet_1_1_0_clk_tap_gates1_out: 2 clock pins on a BUFx4 at 461.6, 75.9 um
    [INFO RSZ-0034] Found 1627 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 2637 buffers in 1627 nets.
    [INFO FLW-0974] 4266 nets changed, 2638 cells added
    [INFO FLW-0970] global_route, slow: setup -1.1 ps, hold -8.2 ps
    [INFO FLW-0970] global_route, typical: setup 122.1 ps, hold -16.3 ps
    [INFO FLW-0970] global_route, fast: setup 169.7 ps, hold -24.0 ps
    [INFO FLW-0971] global_route: 3 setup and 185 hold endpoints, 0 slew pins, 0 capacitance pins over

The incremental global route took about 35 minutes in the maze router. The
detailed route stopped once, ten minutes in, on the DRT-1231 of the third
round (``u_stage1.g_pixel[2].u_data.q[40]/SE``, a net that the round had
not changed); the stage destroyed that net's wires too and started again::

    [WARNING FLW-0988] u_stage1.g_pixel\[2\].u_data.q\[40\]$_DFF_P_/SE has no access point, so net20376 is routed again too

The route did not converge. The second start made 49,218 violations in its
first pass (20 minutes) and 23,113 in its second, and had 23,008 a third of
the way through the third when a second unchanged net stopped it::

    [INFO DRT-0199]   Number of violations = 49218.
    [INFO DRT-0199]   Number of violations = 23113.
        Completing 30% with 23008 violations.
    [ERROR DRT-1231] Pin g_pair\[1\].u_l2.g_pixel\[2\].u_data.q\[51\]$_DFF_P_/D does not have access point

The second round's route of 2,177 changed nets had made 5,504 and then 456
violations in the same two passes. At 23,000 after three passes the route
had no prospect of reaching zero in the 64, so the stage was stopped at that
point (04:40 UTC), and no database was written.

Cause
-----

A scratch session repeated the stage's steps up to the legalisation on the
same database and counted the new cells by height. 1,980 of the 2,637
buffers sit in the 5 um band above the tiles' north edge (y = 65 to 70 um,
the tiles end at 65.61 um), where the 4,336 tile input pins are, and 287
more in the next band:

=============== ===========
 y (um)          new cells
=============== ===========
 65 to 70        1,980
 70 to 75        287
 75 to 80        161
 80 to 125       209
 0 to 5          7
=============== ===========

The band holds few cells (396 um2 of 5,214 um2), but every route into a
tile pin passes through it, and each buffer there adds two pins and a stack
from M1 to the pin layers beside the ones already there. The router's count
grew with that crowding.

The slow nets themselves are long. The 1,206 nets that reach a tile input
over the limit hold 287,081 um of wire in the final DEF of ``top-eco-4``,
238 um a net on average (a quarter under 222 um, the longest 325 um), with
27.8% of it on M2, 4.4% on M3, 35.4% on M4, 8.6% on M5, 23.6% on M6 and
0.1% on M7. The net of the flat timing miss (``g_pair[1].u_l2.g_pixel[6].u_data.q[17]``, from
``_17587_`` to the ``row_data[401]`` pins of tiles 2 and 3) has 288.7 um of
wire in the final DEF of ``top-eco-4``: 151.7 um on M2, 70.3 um on M3,
20.2 um on M4, 8.5 um on M5 and 38.0 um on M6, hence its 7.6 kOhm.
Buffers at the loads do not shorten that wire. The figures come from a
scratch script that sums each routed segment's length by layer for the nets
of the sign-off's slew report.

A second scratch session on ``top-eco-4``'s database, with the limit views,
priced every signal net's placement estimate at one layer's resistance and
capacitance in turn (``set_wire_rc -signal -layer``). It asks what the
layer alone does, not whether the nets fit there:

======== ============ ==============
 layer    slew pins    setup, SS
======== ============ ==============
 M2       2,417        -118.0 ps
 M3       1,841        -22.7 ps
 M4       1,005        -31.9 ps
 M5       733          -16.0 ps
 M6       10           -15.6 ps
 M7       6            +8.4 ps
======== ============ ==============

On the extracted parasitics the same session reads the sign-off's 1,808.

What follows
------------

- The round is not kept, and ``top-eco-4`` stays the best database.
- The tile input slew needs the top's long strip-to-tile nets on M6 and M7,
  or repeaters along them, planned in a full run of the top that reads the
  tile's limit views from the start (its repair then sees the limit at
  placement), rather than buffers added at the tile edge of a routed top.
- The stage should destroy the wires of ``net20376`` and ``net18584`` before
  its first route, since the router stops on both pins in every try.

Not checked
-----------

- The global router's overflow after the incremental session: the stage
  wrote no congestion report, and the scratch session stopped at
  legalisation.
- Where in the layout the router's 23,000 markers were; the router wrote no
  report before it was stopped.
- Whether fewer buffers (a slew margin of 0%, 1,911 buffers in 1,206 nets in
  a scratch session) would have routed.
