=========================
Agnel-WB static IR drop
=========================

The block is fed from the chip's bumps on a 50 um pitch, VDD and VSS in a
checkerboard, through an M8 and M9 mesh, M7 straps and, over the band macros,
M6 and M5 straps down to the macros' M4 supply pins. Each tile takes its
supply on its M6 straps, which the top's M7 straps cross. The limit is 3% of
0.63 V on each rail at 1.25 times the power of the power workload, at SS. The
drop is linear in the current, so each level is checked at the workload's
power itself against its share, 2.0% for the top and 0.4% for the tile, and
the summed check adds the two levels at 1.25 times.

This record gives the power that the analysis rests on, the drop of each
level and rail, the hot spots with their causes, and the fixes, each with the
figures before and after it. The grids themselves are described in the
Agnel-WB specification (sections tile grid, and top grid and bumps).


Power
=====

The power is that of the sign-off's power check: the final netlist with its
extracted parasitics at SS, driven by the switching activity of the power
workload ``+test=virus`` over its steady window (Agnel-WB power workload).

.. list-table:: Power at the virus load, SS
   :header-rows: 1
   :widths: 36 16 48

   * - Part
     - mW
     - Source
   * - One tile
     - 18.82
     - The tile's sign-off (run tile-full-1), of which 4.42 mW in its clock
       tree
   * - Eight tiles
     - 150.6
     - Each tile enters the top's analysis as one instance with its own
       power, spread over its supply pins
   * - Eight band macros
     - 24.0
     - 3 mW each, an estimate (below)
   * - The top's own cells
     - 47.1
     - The final netlist's activity in the workload (run top-full-4)
   * - Block
     - 221.7
     - About 352 mA on each rail

The sign-off reads the band macro's Liberty without the kit's placeholder
power groups (``make band-liberty``), so each macro draws the 3 mW of its
``power.macro_mw`` setting and nothing more. With the kit's view, its
1.345 pJ on each edge of both clock pins adds 5.7 mW and the pin switching
about 0.5 mW, 9.2 mW a macro in all, which is what the first full run
charged.

Feed points and resistance
--------------------------

Each bump is a 16 um pad. The analysis holds a rail ideal where one of its
M9 straps under a pad of that rail crosses one of its M8 straps under the
same pad (``flow/floorplan/top.py sources``), which gives 128 VDD and 124
VSS points, four under each pad. The bump, the package and the chip's own
grid are outside the figure. The sign-off's layer and via resistances are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Ohm per square
     - Via above, ohm per cut
   * - M1
     - 1.268
     - 17.2
   * - M2
     - 0.832
     - 17.2
   * - M3
     - 0.654
     - 17.2
   * - M4
     - 0.487
     - 11.8
   * - M5
     - 0.463
     - 11.8
   * - M6
     - 0.380
     - 8.2
   * - M7
     - 0.401
     - 8.2
   * - M8
     - 0.401
     - 6.3
   * - M9
     - 0.401
     -

The flow's own analysis (``flow/agnel_wb/grid_drop.tcl``), which judged
each grid on the placed database before routing, uses the kit's layer
resistances with M8 and M9 set to the extraction rules' values
(``flow/agnel_wb/layer_rc.tcl``), the tiles at 18.82 mW, each macro at a
fixed power and the top's cells at an activity of 0.2. It compares grids
with each other. The sign-off's check on the routed layout is the one that
counts.


SRAM power estimate
===================

Each band macro is a ``fakeregfile_128x64`` of the kit, whose model has one
typical corner and no real power data. The requirements take 3 mW a macro,
and the figure is an estimate: the drop at the macros rests on it. The
macros draw a small part of the block's power, so a wrong estimate moves the
drop at the macros and little else.

.. list-table:: Top drop against the macro power (flow's analysis, placed database of run top-full-3)
   :header-rows: 1
   :widths: 24 18 18 40

   * - Macro power
     - VDD
     - VSS
     - Peak
   * - 1.5 mW (half)
     - 1.67%
     - 1.31%
     - Tiles (VDD), tiles (VSS)
   * - 3.0 mW (the estimate)
     - 1.68%
     - 1.55%
     - Tile 4 and macro 2 (VDD), macros 4 and 0 (VSS)
   * - 4.5 mW (one and a half)
     - 1.84%
     - 1.78%
     - Macros on both rails

At half the estimate the tiles set the peak. At one and a half times the
macros do, and the drop stays within the top's 2.0%.


Drop per level and rail
=======================

Figures of the sign-off's IR check at the virus power, and of ``make ir-sum``
at 1.25 times, which adds the tile's drop at each tile's hot spot to the
top's drop there.

.. list-table:: Static drop, runs top-eco-4 and tile-full-1
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Level
     - VDD
     - VSS
     - Limit
     - Worst place
   * - Top, pads to cells, tile and macro pins
     - 1.85% (11.7 mV)
     - 1.61% (10.1 mV)
     - 2.0%
     - Tile 4's pins (VDD, 586.82, 35.46 um), the row of window port
       buffers on the south edge (VSS, 838.08, 1.62 um)
   * - Tile, supply pins to cells
     - 0.346% (2.18 mV)
     - 0.349% (2.20 mV)
     - 0.4%
     - The register tree's leaf buffers near y = 11 um
   * - Both, at 1.25 times
     - 2.751% (17.3 mV)
     - 2.283% (14.4 mV)
     - 3%
     - The tiles' own hot spots (``g_tile[4].u_tile/clkload2`` on VDD,
       ``g_tile[2].u_tile/clkbuf_3_1__f_clk_regs`` on VSS)

Both levels meet their shares on both rails and the summed drop passes
(run top-eco-4, the fourth ECO round, whose sign-off gives the top's figures
of top-eco-1 and top-eco-2 to the digits above; the summed VDD drop was
2.749% in top-eco-1). The block
is not signed off as a whole, for the timing items in its run record, and
the figures hold for this layout only.

The fifth run (top-full-5) keeps the same grid and differs in its clock taps
and a hold repair margin of 25 ps. Its VDD drop was 2.26% (14.2 mV) at the
west row ends under the north edge by macro pair 0 (``hold23561``, 129.74,
139.05 um), where 572 hold buffers of the stream inputs gathered within
15 um, against rows with no strap near (review row 50). The ECO stage took
the 2,570 hold buffers of the stream inputs off and repaired their hold again
on the balanced clock, and the VDD peak went back to the tile pins, as in the
fourth run (1.85% in both).


Hot spots and fixes
===================

.. list-table:: Hot spots and fixes, top
   :header-rows: 1
   :widths: 22 30 14 34

   * - Run
     - Grid
     - VDD / VSS
     - Hot spots and cause
   * - top-full-1, sign-off
     - Pairs on bump columns, M6 0.288 um every 5.76 um over the macros,
       M7 every 8.333 um
     - 3.79 / 3.68%
     - The macro pairs, each under one rail's bump with the other rail
       50 um away (378.7, 137.4 um on VDD; 115.5, 136.6 um on VSS); the
       macros drew 9.2 mW each through the kit's placeholder power
   * - top-grid, placed, flow's analysis
     - Pairs between columns, M5 and M6 straps over the macros, M7 every
       3.846 um, M8 and M9 2.0 um every 6.667 um
     - 1.48 / 1.57%
     - The tiles' centres; the macros 0.1% below them
   * - top-full-3, placed, flow's analysis
     - Wide M7 over tiles and macros only, narrow M7 every 7.692 um over the
       rows
     - 1.68 / 1.55%
     - The tiles (VDD), the macros (VSS); no clock tree yet
   * - top-full-3, sign-off
     - As above, routed
     - 2.94 / 2.36%
     - The clock taps' BUFx24 trees in the macro pairs' channels, which hold
       one narrow strap of each rail
   * - top-full-3 routed, flow's analysis with the sign-off's instance
       powers (tiles left out, as the sign-off does)
     - As above
     - 5.68 / 4.44%
     - The skid tap's clock buffers in pair 2's channel (652, 131 um) on VDD,
       a dummy clock load of the ingress tap in pair 1's (402, 129 um) on VSS
   * - top-full-3 routed, the straps added around the macro pairs
     - Two more narrow M7 straps between every two straps of the rows, from
       12 um under the macros to the north edge, 88 straps in all
     - 2.36 / 2.83%
     - A dummy clock load at macro 4's west edge (630, 119 um) on VDD, a
       clock buffer of the band output gate in the rows right under macro
       4 (638, 105 um) on VSS, where the band grid's halo keeps the rows'
       straps out (review row 50)
   * - top-full-4, sign-off
     - The straps around the macro pairs from the floorplan on, routed
     - 1.85 / 1.61%
     - Tile 4's pins (VDD) and the window port buffers (VSS); in pair 2's
       channel 8.3 mV on VDD (18.5 mV before), in pair 1's 7.2 mV on VSS
       (14.9 mV before), under macro 4 4.9 mV
   * - top-full-5, sign-off
     - As above; hold margin of 25 ps in the flow
     - 2.26 / 1.61%
     - 572 hold buffers of the stream inputs at pair 0's west row ends
       (129.74, 139.05 um) on VDD
   * - top-eco-1, sign-off
     - As above; the stream inputs' hold buffers taken off and repaired again
     - 1.85 / 1.61%
     - Tile 4's pins (VDD) and the window port buffer row (VSS)
   * - top-eco-2 and top-eco-4, sign-off
     - As above; hold and slew repaired on the routed top, no grid change
     - 1.85 / 1.61%
     - The same places, tile 4's pins (586.82, 35.46 um) on VDD and
       ``output4826`` (838.05, 1.62 um) on VSS

.. list-table:: Hot spots and fixes, tile
   :header-rows: 1
   :widths: 22 30 14 34

   * - Run
     - Change
     - Drop
     - Hot spots
   * - tile-full-1
     - M5 and M6 straps fitted to the outline
     - 0.346 / 0.349%
     - ``clkload2`` (83.4, 11.1 um), ``clkbuf_3_1__f_clk_regs``
       (42.7, 11.3 um)
   * - tile-pad-1
     - Two sites of padding on the 663 clock buffers and dummy loads
     - 0.351%
     - The same buffers; the change broke the slew limit and was taken out

The flow's analysis differs from the sign-off's in its layer resistances
(the kit's, where the sign-off takes the table above) and its feed pins
(1.6 um squares, where the sign-off's are 2 um). With the sign-off's powers
it reads about 1.9 times the sign-off's figure on the same database, so it
ranks grids but does not replace the sign-off. The straps around the macro pairs cut the top's
VDD peak by 58% and its VSS peak by 36% on the third run's routed database,
and they are part of the floorplan from run top-full-4 on, whose sign-off
meets the top's share on both rails. Clock-buffer
spreading in the tile did not lower its drop (run tile-pad-1).


Maps
====

The maps give the worst drop in each 1 um bin (``make ir-maps``, or
``scripts/ir_map.py`` on a sign-off run's voltages). The top's maps of the
final grid, run top-eco-2 (whose drop and worst places are those of
top-eco-4), are ``runs/pictures/agnel_wb_ir_VDD_eco2.png`` and
``agnel_wb_ir_VSS_eco2.png``, those of run top-eco-1
``agnel_wb_ir_VDD_eco1.png`` and ``agnel_wb_ir_VSS_eco1.png``, those of run top-full-5 ``agnel_wb_ir_VDD_5.png``
and ``agnel_wb_ir_VSS_5.png``, those of run top-full-4 ``agnel_wb_ir_VDD_4.png``
and ``agnel_wb_ir_VSS_4.png``, those of run top-full-3
``agnel_wb_ir_VDD_3.png`` and ``agnel_wb_ir_VSS_3.png``, those of run top-full-1 ``agnel_wb_ir_VDD.png``
and ``agnel_wb_ir_VSS.png``, and the tile's ``wb_tile_ir_VDD.png`` and
``wb_tile_ir_VSS.png``.
