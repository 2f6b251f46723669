===============================
Agnel-WB integration notes
===============================

Agnel-WB (``agnel_wb``) is a hardened block, 1043.604 um wide and 139.860 um
high, with its own power grid up to M9. The chip places sixteen copies, one
for each convolution cluster. Each copy takes row segments on its north edge
from the activation buffer and drives the eight MAC arrays that abut its
south edge, one under each tile. These notes give what the chip needs to
place, clock, reset, supply and test it. The ports and registers are
specified in the Agnel-WB interface, and the derivations are in the Agnel-WB
specification.

**The block is not signed off.** The tile passes its sign-off (run
tile-full-1, repeated on the present RTL in top-full-9). The top's ninth
full run (top-full-9) is the database that the flow now builds. Its sign-off
passes hold at every corner, the clocks, routing, DRC, LVS and the static
drop, and fails on setup by 12.3 ps at SS on six endpoints and on slew at
one pin in the broadcast strip (0.358 ns at SS). Tables below that name
top-eco-4 give figures of that earlier database, which the flow no longer
builds. Every figure below names the run that made it.


Placement
=========

The block is placed R0, with the window ports on its south edge facing the
MAC arrays. Signals are routed on M1 to M7 inside it, and M8 and M9 carry
only its supply mesh, which covers the whole block. The eight tiles sit in
one row along the south edge at x = 4.320 + 130.032k um and y = 3.24 um, with
5.292 um channels between them. The band macros form a
row under the north edge, in pairs over the tile pairs.

Pins
----

Every signal pin is on M5, 0.024 um wide and 0.168 um deep, on the north or
south edge. Positions are pin centres from the block's lower left corner, as
the floorplan script places them.

.. list-table::
   :header-rows: 1
   :widths: 18 28 8 8 24 14

   * - Interface
     - Ports
     - Pins
     - Edge
     - Position (um)
     - Pitch (um)
   * - Window port k (k = 0 to 7)
     - ``win<k>_data``, ``win<k>_valid``, ``win<k>_ready``
     - 578 each
     - south
     - Under tile k, each pin at the x of the tile's own pin, data in lane
       order, valid and ready in the centre gap
     - 0.192 or 0.240
   * - Stream data, pixels 2p and 2p+1
     - ``s_axis_tdata[128p+127:128p]``
     - 128 each
     - north
     - Centred on macro pair p, x = 146.802 + 250p
     - 0.240
   * - Clocks, resets, stream control
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 14
     - north
     - Centred on x = 521.802 (die centre), clocks first
     - 0.960
   * - AXI4-Lite
     - ``s_axil_*``
     - 98
     - north
     - Centred on x = 461.802
     - 0.480
   * - Scan chains of tile k
     - ``scan_in`` and ``scan_out`` [4k+3:4k]
     - 8 each
     - north
     - Centred over tile k, x = 66.690 + 130.032k
     - 0.480
   * - Scan enable and the top's chains
     - ``scan_en``, ``scan_in`` and ``scan_out`` [36:32]
     - 11
     - north
     - Centred on x = 581.802
     - 0.480
   * - Supplies
     - ``VDD``, ``VSS``
     -
     - top face
     - M9 straps over the whole block, see Supply bumps
     -

The block has 5,323 signal pins. The stream data groups follow the macro
pairs. Run top-full-1 had the pairs centred on bump columns, at x = 121.802,
371.802, 671.802 and 921.802 um, and its layout has the data groups there.
The present floorplan script puts each pair halfway between two columns, at
the x given in the table. The abstract of the released run is the one to
place from.

Supply bumps
------------

The block is aligned to the chip's 50 um bump grid. Its supply pins are the
M9 straps of its grid, and a bump pad of 16 um covers two straps of its own
rail on M9 and two on M8. The floorplan script computes the bump positions
from the die and the macro row.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Columns
     - x = 21.802 + 50i um, i = 0 to 20, centred on the die
   * - Rows
     - y = 22.496 + 50j um, j = 0 to 2. Row 2 runs through the centre of
       the macro row.
   * - Rails
     - VDD where i + j is even, VSS where it is odd
   * - Pads on the block
     - 63 of 16 um, 32 VDD and 31 VSS. None reaches an edge.
   * - M9 and M8 mesh (present script)
     - 2.0 um straps every 6.667 um for each rail, 7.5 mesh pitches to the
       bump pitch, so the next bump, of the other rail, lies over that rail's
       straps
   * - M9 and M8 mesh (top-full-1)
     - 1.6 um straps every 7.692 um for each rail

A copy must be placed so that the chip bump at block coordinates (21.802,
22.496) is a VDD bump. A step between two copies is then a whole number of
pitches in x and in y whose sum is even, so that VDD pads stay over VDD
straps. Two copies side by side in one row are therefore placed at a pitch
of 1,100 um (22 bump pitches) or another even number of bump pitches, since
21 pitches would swap the rails. The columns are
symmetric about the die's vertical centre line, but the rows are not, and the
supply analysis was made in R0 only.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Requirement at the pins
   * - ``clk``
     - 941.176 ps
     - Core clock, 1.0625 GHz.
   * - ``cfg_clk``
     - 1882.353 ps
     - ``clk`` divided by two outside the block. Every rising edge of
       ``cfg_clk`` coincides with a rising edge of ``clk`` and must reach its
       pin within 30 ps of that edge, early or late.

The two clocks are one synchronous pair, and the crossings between them are
timed as ordinary single-cycle paths. The SDC of both modes models the phase
window as source latency on ``cfg_clk`` of -30 ps (early) and +30 ps (late),
so a larger phase error at the pins is not covered by the block's timing.
Which of two ``clk`` edges ``cfg_clk`` rises with is free.

Each clock is balanced inside the block, and the port budgets below count
from the mean arrival of the clock at the block's own registers, not from the
pin. The chip's registers that talk to the block must therefore see the clock
about one insertion delay after the block's clock pin. The insertion delay
below runs from the clock pin to the mean clock arrival at the registers, and
the timing views carry it in their arcs.

.. list-table:: Clock insertion delay (run top-eco-4)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 772.5
     - 620.0
     - 528.8
   * - ``cfg_clk``
     - 577.2
     - 427.9
     - 338.9

The top's own registers have 158.7 ps of skew. At SS the tiles' registers
sit at 752.7 to 797.3 ps in flat timing. The top's 1,085 port registers on
``clk`` lie within 39.3 ps of the mean at SS (27.7 ps at TT, 33.6 ps at FF),
against the specification's 47.1 ps, and its 89 port registers on
``cfg_clk`` within 3.1 ps of theirs. The clock slew at the registers is at
most 47.6 ps (TT) against 60 ps (run top-eco-4).

In scan shift both clock ports are driven by the 10 ns shift clock, within
the same 30 ps of each other.


Port budgets
============

The budgets are the delays that the chip may take outside the block, in the
SDC's ``set_input_delay`` and ``set_output_delay`` sense, against the clock
named. The minimum delay is 0 ps on every port. Every input is driven by a
BUFx2 of the kit, every output loaded with 10 fF, and timing uses 28 ps of
setup and 8 ps of hold uncertainty with 5% derates (10% on the band macros,
which have only a typical view).

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 18 18

   * - Mode
     - Ports
     - Dir
     - Clock
     - Budget, max (ps)
   * - func
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - in
     - ``clk``
     - 425
   * - func
     - ``s_axis_tready``
     - out
     - ``clk``
     - 425
   * - func
     - ``win<k>_data``, ``win<k>_valid``
     - out
     - ``clk``
     - 330
   * - func
     - ``win<k>_ready``
     - in
     - ``clk``
     - 375
   * - func
     - ``s_axil_*``
     - both
     - ``cfg_clk``
     - 940
   * - func
     - ``rst_n``
     - in
     - ``clk``
     - 235.3
   * - func
     - ``cfg_rst_n``
     - in
     - ``cfg_clk``
     - 470.6
   * - func
     - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - both
     - ``clk``
     - 470.6
   * - func
     - ``scan_in[36]``, ``scan_out[36]``
     - both
     - ``cfg_clk``
     - 941.2
   * - shift
     - ``rst_n``, ``scan_en``, stream and window ports, chains 0 to 35
     - both
     - ``clk``, 10 ns
     - 3,000
   * - shift
     - ``cfg_rst_n``, AXI4-Lite ports, chain 36
     - both
     - ``cfg_clk``, 10 ns
     - 3,000

The resets have a quarter of their period because each also gates a
receiving ready in the same cycle. ``scan_en`` is held at 0 by case analysis
in ``func`` and at 1 in ``shift``. The paths left inside the block for each
budget are derived in the specification (Timing budgets).


Resets
======

Both resets are synchronous and active low, and either may be applied alone,
in any order. One edge at low is a complete reset. At power-up both must
have ended, in either order or overlapping, before the upstream offers the
first frame start. The edges seen at the ports are given in the Agnel-WB interface
(Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Clock
     - Integration rule
   * - ``rst_n``
     - ``clk``
     - Resets the stream path, the band, the tiles and the core registers,
       and keeps the configuration registers. ``s_axis_tready`` is low at
       every edge that samples it low and at the first four edges that sample
       it high again. The MAC arrays must discard any partial frame after it,
       because the window ports carry no frame mark.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - Resets the configuration registers and the AXI4-Lite port and leaves
       the stream running. An open AXI4-Lite response is lost, so the
       AXI4-Lite master must be reset together with it. Before the first
       frame start after a core reset it also returns ACTIVE_GEOMETRY to the
       reset value and clears the BIST state. Software writes GEOMETRY again
       after a configuration reset, at least 8 ``clk`` cycles before the
       frame start that must use it, and reads a BIST result before any
       configuration reset.


Scan and test mode
==================

The block uses full scan with a static ``scan_en``. It is 0 in functional
operation and 1 only while the chains shift at 100 MHz, and it is the test
enable of every clock gate, so the slot and data register gates are open
during shift. Capture uses the functional clocks with ``scan_en`` at 0. Chain
i runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 40 28

   * - Chains
     - Clock
     - Registers
     - Length (runs tile-full-1, top-full-1)
   * - 4k to 4k+3
     - ``clk``
     - Tile k (k = 0 to 7), stitched inside the tile
     - 1,655 or 1,656
   * - 32 to 35
     - ``clk``
     - The top's own core registers
     - 1,630 or 1,631
   * - 36
     - ``cfg_clk``
     - The configuration registers
     - 93

A load of the longest chain takes 16.6 us. ``make scan-shift-tile`` and
``make scan-shift-top`` shifted a pattern through every chain of the final
netlists (run top-full-1). ``make scan-shift-top`` passed again on the
netlist of the second ECO round (run top-eco-2), which the fourth round
changes only in the threshold voltage of three cells. The chains are
stitched after placement, grouped by clock gate, so their order follows the
layout and changes with it. The ATPG netlist and its chain order must be
taken from the released run.


Memory BIST
===========

The march BIST of the eight band macros is run through the AXI4-Lite port at
any time after both resets:

1. Write 1 to CONTROL.BIST_START.
2. The block grants the march at the next frame boundary once it has drained,
   and holds ``s_axis_tready`` low until the march ends. The upstream may keep
   offering segments, and none is lost.
3. Poll BIST_STATUS until BUSY reads 0 and DONE reads 1.
4. A set bit m of FAIL marks band macro m as failing.

The band contents are undefined after the march, which the next frame does
not see. A core reset during the march aborts it. The algorithm, the
registers and the result on the final netlist are given in the Agnel-WB
memory BIST.


Power and static drop
=====================

Power is taken from the final netlist with its parasitics at SS (0.63 V),
driven by the activity of the power workload over its steady window, as the
Agnel-WB power workload describes. The static drop is counted from the bump
pads, with each rail held ideal where its M9 straps under a pad cross its M8
straps (128 VDD and 124 VSS points in run top-eco-4). The bumps, the package
and the chip's grid are not part of it, and the chip must add their drop.

.. list-table:: Power at the virus load, SS (run top-eco-4)
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - mW
     - Source
   * - Eight tiles
     - 150.6
     - 18.82 mW each, from run tile-full-1
   * - Eight band macros
     - 24.0
     - 3 mW each as an estimate. The macro's Liberty is read without the
       kit's placeholder power.
   * - The top's own cells and nets
     - 49.5
     - Activity of the final netlist in the workload, with the nets that
       the macros drive
   * - Block
     - 224.1
     - The sign-off's power check at 0.63 V

.. list-table:: Static drop at the virus load (runs top-eco-4, tile-full-1)
   :header-rows: 1
   :widths: 22 13 13 15 37

   * - Level
     - VDD
     - VSS
     - Limit
     - Worst place
   * - Top, pads to cells and macro pins
     - 1.85% (11.7 mV)
     - 1.61% (10.1 mV)
     - 2.0%
     - VDD at tile 4's pins (586.818, 35.459 um), VSS at the window port
       buffer ``output4826`` on the south edge (838.053, 1.62 um)
   * - Tile, supply pins to cells
     - 0.346%
     - 0.349%
     - 0.4%
     - At the register tree's leaf buffers
   * - Both, at 1.25 times the power
     - 2.751% (17.3 mV)
     - 2.283% (14.4 mV)
     - 3%
     - ``make ir-sum``, the two levels added point by point. VDD at
       ``g_tile[4].u_tile/clkload2`` (607.82, 14.31 um), VSS at
       ``g_tile[2].u_tile/clkbuf_3_1__f_clk_regs`` (307.10, 14.58 um)

The first full run had 3.79% on VDD and 3.68% on VSS against the top's
2.0%, at the macro pairs, each of which then sat under one rail's bump (run
top-full-1). The pairs now sit between a VDD and a VSS column, with denser
straps over the macros and more straps around them. The Agnel-WB static IR
drop record gives every run's figure and hot spot. The band macros' power is
an estimate, so the power and drop figures are estimates too.


Known limits
============

Each item below stands in the block's pending list with its figure, unless
noted otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Item
     - Figure
     - Run
   * - Slew at SS
     - 1,808 pins over 0.32 ns (1,212 at TT, 1,008 at FF). 1,806 of them
       are tile inputs, the worst 0.741 ns at
       ``g_tile[0].u_tile/row_data[2]``. The top's repair left these nets
       unbuffered because the tile's timing views carried no input slew
       limit. The other two are the CLK pins of two stage-2 clock gates
       (0.337 ns), as in top-eco-2. A fifth ECO round that buffered them
       did not route (top-eco-5).
     - top-eco-4
   * - Flat timing across the levels
     - Setup -50.3 ps (func, SS) from ``g_pair[1].u_l2`` into tile 2's
       ``row_data`` inputs, where the BUFx2 behind the pin takes 117 ps at a
       626 ps input slew. 1,810 pins over their slew limit at SS, 1,214 at
       TT and 1,011 at FF, nearly all of them the tiles' row inputs and the
       cells behind them. Hold is met in every session (+0.2 ps at FF).
     - top-eco-4
   * - Band macro model
     - Typical view only (0.7 V, 25 C), timed with 10% derates, and its
       power is an estimate. Not in the pending list.
     - every run
   * - Gate-level simulation
     - Without cell delays, so it shows function and connection, not
       timing. Not in the pending list.
     - every run
   * - Hand-off timing views
     - The Liberty views that ``make views`` writes carry ``max_transition``
       on their inputs only from commit ``974968a`` on. The constraints
       that ``write_timing_model`` writes are scalar values without the 5%
       derates (Agnel-WB design review, row 64). The tile's views take each
       input's setup at its slew budget (Agnel-WB specification, Timing
       budgets) and its hold at an ideal edge. The top's views are taken at
       an ideal input slew, so the chip must time the block with the slew
       at each of its inputs within 0.32 ns. Not in the pending list.
     - every run to top-eco-4

A fifth ECO round buffered the nets into the tile inputs and put the two far
clock gates on a buffer of their own. Its 2,637 buffers, most of them at the
tiles' north edge, did not route (run top-eco-5), and the block is handed
over with top-eco-4's figures.
