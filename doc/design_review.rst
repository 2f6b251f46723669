======================
Agnel-WB design review
======================

The plan was reviewed against the requirements before any design work by
working concrete cases through it. Rows 1 to 13 are the faults of the first
review, rows 14 to 17 the cases of the second review that held for the plan,
rows 18 to 24 the faults found while the plan was made exact in the
specification, row 25 a fault found in the reset scheme when the RTL was
written, rows 26 to 29 the faults of a review of the floorplan and
clocking changes made after the first placements (die width, macro pairs on
the bump columns, tile scan pins, per-pixel clock gates, reset stretch,
``cfg_clk`` phase window, tile port budgets), rows 30 to 32 and 38 faults
found by the trial runs of both levels, and rows 33 to 37 the faults of a
second review of the changes that followed (die height, bump columns, M6
straps, tile budgets, chains by clock gate, the clock hook). Rows 39 to 47 are
the faults of a review of the clock trunk, the top grid and the macro pair
positions that followed the first full run, and rows 48 to 53 those of a
review of the grid that keeps the wide M7 straps over the tiles and macros
only. Rows 54 to 59 are the faults of a review of the straps around the macro
pairs and the second tap balance on global-route parasitics, and rows 60 to 63
those of a review of the centre tap on an inner pair's trunk net and the tap
balance at two corners. Row 64 is a fault that flat timing found in the
tile's timing views, and rows 65 and 66 those of a review of the trunk rule
at the default width, the clock leaf driver copies and the via patches in
the floorplan (a third case of that review is row 60's). Rows 67 to 70 are
the faults of a review of the configuration reset's restart of the core's
geometry copy before the first frame start, rows 71 and 72 faults that
flat timing and the sign-off's slew items found in ``top-full-9``, and row
73 one that the tile's sign-off found in ``tile-full-3``. Every fix is part of the Agnel-WB
specification or interface.

A row is covered when the run named checks the case and passes on the present
design. The testbench runs are named by their ``+test`` argument, and the
Murphi runs by model and counterexample, as the specification's protocol
model section lists them. A row stays open until the run named shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 20 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - 1
     - At H = 6 with six slots, tile 2 still holds three rows in use and a row
       shared early with its neighbour when the next column starts. The credit
       of a retired slot returns about ten cycles later, so a row of each
       column lands late and the read port, which has no spare cycle, never
       recovers. At H = 3 seven slots fail too.
     - serious
     - SLOTS set by the cycle model, releases on their own two-stage return
       path, shared rows read first. The model gives SLOTS = 8 with H = 3 to 6.
     - Reference model at every H and slot count. ``+test=virus`` (H 6) and
       ``+test=geometry`` (one frame at H 3, S 1023) measure the rate on the
       RTL.
     - Covered. Model shown, bench passes.
   * - 2
     - At H = 3 tiles 2 and 3 receive rows 8 and 9 early from one read, but
       each uses its neighbour's row only in step 2, about ten cycles after the
       slot write. A window latency counted from every slot write cannot be met
       without reading rows twice.
     - serious
     - The window latency is counted from the later of the completing slot
       write and the end of the tile's previous step.
     - Latency script on ``+test=virus`` and on a stall-free run.
     - Covered on ``+test=virus``. The latency script gives 6 cycles from band
       read to slot write and 2 to 3 cycles to the window on every tile, with
       the latency counted as the specification states (runs: top first full
       run). No run other than the virus run is measured.
   * - 3
     - At H = 3 and S = 5 with frames back to back, column 4 of one frame and
       column 0 of the next have the same column parity, so tile 2 holds two
       slots with one tag. A decrement can retire the new row early, and the
       old band row is never freed, which stops the ingress when the ring
       wraps.
     - serious
     - The column count in the tags runs across frames and is never cleared at
       a frame start.
     - Reference model with odd S. ``+test=geometry`` (five frames at H 3, S 5
       and three at H 5, S 7, back to back).
     - Covered. Model shown, bench passes.
   * - 4
     - H = 6 changes to H = 4 between back-to-back frames while the last column
       of the first is still being read. A single copy taken at a frame start
       reads one column with the wrong geometry, rows written with two
       consumers get one release, and the ring stops. A configuration reset
       alone in mid-stream does the same.
     - serious
     - H and S in one register, applied at a frame start only after the block
       has drained, with the ingress held. A configuration reset leaves the
       core's geometry alone.
     - ``+test=geometry`` (H 6 to 4 to 3 between back-to-back frames),
       ``+test=cfg_reset`` (reset at H 4 mid-stream, frames past the next frame
       start). Murphi message model (counterexample C3).
     - Covered. Bench passes, model catches the counterexample.
   * - 5
     - At H = 3 tiles 2 and 3 release the band row of image row 8 at the same
       edge. A merge that lowers the count once leaves it at 1 for good. At the
       end of a column a tile also retires three slots at once.
     - minor
     - The merge subtracts two for a double release, and each tile queues its
       releases.
     - Murphi message and cycle models (counterexamples C1 and C5).
       ``+test=geometry`` (H 3 at full rate, S 5 and S 1023).
     - Covered. Models catch the counterexamples, bench passes.
   * - 6
     - ``win3_ready`` falls at edge n. If a port register captures it first,
       the output register still loads the next window, so one window is lost
       and the following one is sent twice. ``s_axil_bready`` and
       ``s_axil_rready`` repeat responses the same way.
     - serious
     - These readies drive the load enable of the output stage directly, behind
       a skid register.
     - ``+test=backpressure`` (ready toggling every cycle, tile 2 stalled 3,000
       cycles, random ready), ``+test=registers`` (responses held by BREADY and
       RREADY).
     - Covered. Bench passes. It checks that a held window or response stays
       valid and unchanged.
   * - 7
     - ``rst_n`` falls before edge E0 with ``s_axis_tvalid`` high. A registered
       ``s_axis_tready`` is still 1 at E0, so the upstream counts a segment
       that the ingress drops. ``cfg_rst_n`` does the same to an AXI4-Lite
       write.
     - serious
     - The receiving readies are gated by their reset pin through one gate, and
       the reset inputs are budgeted at 25% of the period.
     - ``+test=core_reset`` (tready at every edge sampling ``rst_n`` low and at
       D0 and D0+1, frame start offered at D0), ``+test=cfg_reset`` (readies at
       every edge sampling ``cfg_rst_n`` low and at C1, access offered in the
       first cycle after). Flow timing run for the reset budgets.
     - Partly covered. Bench passes for the edges it checks. It does not check
       ``s_axis_tready`` at D0+2 and D0+3. The reset budgets are met in the
       placed top at SS with ideal clocks (run record: top placement) and are
       not yet timed after the clock tree.
   * - 8
     - At S = 10 and H = 6, ``rst_n`` pulses while the segment of column 4, row
       21 waits. The row in TUSER cannot locate column 0, so every later frame
       straddles two. A wrong row or a misplaced TLAST does the same.
     - serious
     - Frame-start bit in ``s_axis_tuser[6]``, unmarked segments dropped after
       a core reset, zero fill after an early frame start, sticky status and an
       error count.
     - ``+test=core_reset`` (6-cycle and single-cycle resets mid-frame),
       ``+test=malformed`` (wrong row, misplaced and missing TLAST, early frame
       start, reset mid-frame, saturation).
     - Covered. Bench passes.
   * - 9
     - BIST started right after TLAST overlaps the reads of the last column,
       which return march patterns as windows, and a segment that arrives
       during the march meets it on the write ports. A start written during a
       core reset leaves a busy bit that never clears.
     - serious
     - BIST is a request granted at a drained frame boundary with the ingress
       held, and its status lives in the core domain, cleared by ``rst_n``.
     - ``+test=bist`` (start after a frame with the upstream resuming, start
       and frame start at 13 offsets, start during a core reset, core reset
       during the march, stuck bit in macro 5). Murphi message model (counterexample C4).
     - Covered. The bench passes on the RTL, the model catches the
       counterexample, and the sign-off's gate-level runs of the final netlist
       pass ``+test=bist`` from all four starts and catch the injected macro
       fault (runs: top first full run).
   * - 10
     - A one-cycle core event on an edge shared with ``cfg_clk`` is gone before
       the next ``cfg_clk`` edge. A ``cfg_clk`` that lags ``clk`` at the pins
       is seen by no check.
     - minor
     - Events are sticky until software clears them. Requests are one
       ``cfg_clk`` cycle long and detected by the core. The phase error is
       source latency in the SDC.
     - ``+test=registers`` (sticky STATUS, write 1 to clear, clears through the
       response). SDC source latency of 30 ps on ``cfg_clk``, timed by the
       first full flow run.
     - Bench part covered, bench passes. Timing with the phase error open.
       The placed top meets setup with it at SS with ideal clocks, and hold
       misses by 20.5 ps on 109 AXI4-Lite inputs until the repair after the
       clock tree (run record: top placement).
   * - 11
     - All eight macros packed at the north centre draw 24 mW about 40 um from
       the nearest VDD bump, which uses the whole top share of the IR budget
       before the via stacks.
     - serious
     - Macro pairs spread over the tile pairs, each centred on a bump column,
       with a bump row through the centre of the macro row. Top 2.0%, tile
       0.4%. A first estimate from a model outside the repository is within
       the top's share, as the specification's top grid gives it.
     - IR analysis of the first full flow run on the ``+test=virus`` activity,
       with the hot-spot map per rail.
     - Open. The first full run measured 3.79% on VDD and 3.68% on VSS against
       2.0%, at the macro pairs (runs: top first full run). The grid and the
       pair positions were changed (row 41, run record: top grid), and the row
       stays open until the sign-off of the routed top passes.
   * - 12
     - ``clk`` entering west of the trunk root and a short ``cfg_clk`` tree
       leave about 0.58 ns of skew between the domains, so a status path from
       the macro row fails setup and every path into ``clk`` needs hold
       padding.
     - minor
     - Both clocks enter at the north centre, ``wb_cfg`` sits by the root, and
       ``cfg_clk`` gets a root delay to the core's latency.
     - Timing of the first full flow run, both modes and corners.
     - Open. Both clock pins are at the north centre and ``cfg_clk`` has its
       root delay. In the first full run hold from ``clk`` to ``cfg_clk``
       (read data) missed by 33.4 ps at SS (runs: top first full run). The
       clock trunk (rows 39 and 40) is in the next run.
   * - 13
     - About 4,600 window port buffers and about 3,000 hold buffers on the
       macro inputs come on top of the top's own cells.
     - minor
     - About 25,000 placed cells at the top, and channels of at least 13 um
       beside each macro pair.
     - Cell counts of the first synthesis and of the placed top.
     - Measured. The top's own cells are 21,042 synthesized against 16,000, and
       41,824 routed against about 25,000, of which 10,204 were hold buffers
       (runs: top first full run). The clock trunk cut the hold buffers to
       3,082 on the same placement (run record: top clock trunk).
   * - 14
     - The simplest virus sends one segment every time. Slot bits flip on each
       rotation, but the ingress, band output, tree and tile input registers
       hold constant data, so IR signs off far below the load of real traffic.
     - serious
     - Each segment column has its own pattern, pixels alternate it and its
       complement, and the pattern is complemented on odd rows, so consecutive
       segments of a column differ in every bit. The run checks the toggle rate
       of the ingress data, the only one that the bench can see.
     - ``+test=virus`` (ingress data toggle rate).
     - Fixed. Bench passes. Toggle rates inside the tree are not checked by the
       bench and come from the netlist simulation.
   * - 15
     - The core runs H = 6 and ``cfg_rst_n`` alone returns GEOMETRY to another
       value in mid-frame. A core that compares the register with its copy
       drains and loads the default at the next frame start, so every later
       window is wrong. A test that ends within the frame passes.
     - serious
     - Only a legal write whose response is taken requests an update. A
       configuration reset requests none, and a core reset loads the copy from
       GEOMETRY.
     - ``+test=cfg_reset`` (reset at H 4 mid-stream, then frames past the next
       frame start, stream stays at H 4).
     - Fixed. Bench passes.
   * - 16
     - At H = 3 with eight slots, ``win7_ready`` held low in tile 7's last step
       of column c lets the sequencer deliver row 22 of column c+2 while row 22
       of column c is still in use. With one column bit the two tags are equal.
     - serious
     - Two column bits in every slot tag and compare.
     - Reference model (shown). ``+test=backpressure`` (tile 7 alone stalled 12
       times inside the last step of a column at H 3).
     - Fixed. Model shown, bench passes.
   * - 17
     - At H = 3 and S = 10 one unmarked segment follows a frame's last. An
       ingress that starts the next frame with it zero-fills 239 positions when
       the real frame start arrives, and every tile sends a false frame that
       the MAC arrays cannot tell from a real one.
     - serious
     - After every frame's last position the ingress waits for a frame start
       and drops unmarked segments.
     - Reference model (shown). ``+test=malformed`` (one unmarked segment
       between two frames).
     - Fixed. Model shown, bench passes.
   * - 18
     - The core runs H = 6, S = 10. Software writes H = 4, S = 10 in mid-frame,
       then ``cfg_rst_n`` pulses alone before the next frame start, and
       GEOMETRY reads H = 6, S = 16. A core that reads the register when it
       applies the pending update loads a geometry that was never requested,
       and every later frame is misframed.
     - serious
     - The core takes the value with the request and keeps it. A configuration
       reset changes neither the pending value nor the copy.
     - ``+test=cfg_reset`` with an update pending across the reset.
     - Covered. ``+test=cfg_reset`` writes H = 4 in mid-frame, pulses
       ``cfg_rst_n`` before the next frame start, and checks that the core
       applies H = 4 while GEOMETRY reads its reset value.
   * - 19
     - A GEOMETRY write with no strobe set has a legal merged value, so one
       rule makes it request an update (and the block drains at the next frame
       start) while another gives it no effect. A write to ERROR_COUNT with no
       strobe has the same two readings.
     - minor
     - A write with no strobe has no effect of any kind and gets OKAY, unless
       its address gets SLVERR.
     - ``+test=registers`` (GEOMETRY, STATUS and ERROR_COUNT written with no
       strobe), ``+test=cfg_reset`` (GEOMETRY written with no strobe, stream
       stays at H 4).
     - Covered. Bench passes.
   * - 20
     - The requirements bound every window at 3 cycles after its completing
       slot write. Windows 1 to 5 of a step reach the port 4 to 8 cycles after
       it, because the slots rotate one pixel per cycle. The first window takes
       exactly 3 cycles from the write, not the 2 the plan's table suggests.
     - minor
     - None in the design, because the rotation is required. The limit is
       counted on the first window of each step, and the other five follow one
       per cycle. The first window meets the limit with no spare cycle.
     - Latency script on ``+test=virus`` and on a stall-free run.
     - Covered. The latency script counts from the later of the completing slot
       write and the end of the step before, and passes on ``+test=virus``
       (runs: top first full run).
   * - 21
     - A single reset register at the centre is about 500 um from tiles 0 and
       7, and its wire alone takes about the 400 ps that the tile's input
       budget leaves to the top. The core geometry copy reaches the tiles the
       same way.
     - minor
     - Copies of the reset register and of the geometry beside each L2 stage,
       each one register from its source, so the reset edges stay as specified.
     - Flat timing across the hierarchy in the flow run.
     - Open. The copies were in the RTL but synthesis merged them with the
       sequencer's geometry register and the reset's first sample, so flat
       timing missed the tile's ``stripe_height`` input by 85.0 ps (runs: top
       first full run). The copies are now kept registers, one per tile
       pair. Open until flat timing passes on the routed levels.
   * - 22
     - A STATUS event and a write of 1 to clear the same bit land on one core
       edge. If the clear wins, an error that software never saw is lost. The
       same holds for ERROR_COUNT.
     - minor
     - The event wins, and a count cleared at the edge of an error reads 1.
     - ``+test=registers``.
     - Covered. ``+test=registers`` sweeps a dropped segment over 20 edges
       around a clear of STATUS and of ERROR_COUNT and requires exactly one
       edge on which the event wins. It relies on the interface's stated
       read timing to tell a lost event from a late read.
   * - 23
     - The technology LEF of the platform gives no resistance for any layer, so
       a grid derived or analysed from it alone sees no drop at all.
     - minor
     - The grid is derived from the platform's layer RC settings and extraction
       rules. The resistances used by the IR analysis are checked in its run
       record.
     - IR analysis of the first full flow run.
     - Covered. The static analysis and the sign-off's IR check set the layer
       and via resistances from the extraction rules, including M8 and M9
       (run records: top first full run, top grid).
   * - 24
     - The plan's 25,000 placed cells at the top count the port and hold
       buffers but not the repeaters of the 512-bit bus, about 1,500 um of wire
       for each bit.
     - minor
     - The size table adds about 4,000 repeaters.
     - Cell count of the placed top.
     - Measured. 41,824 routed cells at the top, 265,592 in the block (runs:
       top first full run); the repeaters of the bus are among the 41,824.
   * - 25
     - A core reset of one edge puts the top in reset at one edge only. A
       release that a tile loads at E0+1, just before its own reset, reaches
       the merge after the top has left reset and lowers a count and raises a
       credit that the reset had cleared, so the count underflows and the tile
       gets a ninth credit.
     - serious
     - The top stretches its reset through three registers and is in reset from
       E0+1 to D0+2, and the tiles from E0+2 to D0+1, so such a release arrives
       while the top is in reset. ``s_axis_tready`` stays low through D0+3.
     - ``+test=core_reset`` (three single-cycle resets in mid-stream, each
       right after an accepted segment, with every window checked after them).
     - Fixed. Bench passes.
   * - 26
     - The clock hook that joins the band macros' clock pins to the register
       tree after the tree is built takes the clock net of the nearest
       register. On the placed top all sixteen macro clock pins are nearest to
       the ingress skid registers, whose clock gate is enabled only while the
       ingress holds a segment, so in steady streaming the macros would get no
       clock edge. RTL simulation cannot show this, because the RTL ties the
       macro clocks to ``clk``.
     - serious
     - The hook must accept only a leaf net that no clock gate drives and fail
       otherwise. A gate-level run after the clock tree reads the band after an
       idle gap.
     - Top clock tree and the bench on the final netlist.
     - Changed again by the clock trunk: each macro pair has a clock tap of
       its own, balanced 80 ps ahead of the registers (row 39). The final
       netlist with the earlier scheme passed the bench's BIST runs (runs: top
       first full run).
   * - 27
     - With the bump columns at x = 46.811 + 50 i both die edges lie 46.8 um
       from a full bump column, and the outermost M9 straps are VSS, so the
       half pads at the edges feed no VDD. Tile 7's south-east corner is then
       68.8 um from the nearest fed VDD bump, and a sheet model of the M8/M9
       mesh as drawn gives 12.6 to 15.1 mV there, against the top's 12.6 mV
       share.
     - serious
     - Offset the bump grid to about x = 21.8 + 50 i (21 columns) and put the
       macro pairs on their nearest columns, at most 20 um from their tile-pair
       centres. The same model then gives at most 9.4 mV on either rail.
     - IR analysis of the top with the bump feed points.
     - Changed by row 41: the pairs now sit halfway between two bump columns.
       Open until the top's IR analysis passes.
   * - 28
     - The ``cfg_clk`` phase error of +-30 ps is modelled as source latency.
       Clock reconvergence removes the spread on register-to-register paths,
       but port paths keep all 60 ps, so ``s_axil_arvalid`` to the read-ready
       register reads -23.7 ps of hold where +36.3 ps is true.
     - minor
     - Model the error as 30 ps of clock uncertainty between ``clk`` and
       ``cfg_clk``, or accept the hold buffers it costs.
     - Hold at the fast corner after the top's clock tree.
     - Not changed: the source latency stays and the flow's hold repair pads
       the port paths. Open until the top's hold at FF is signed off.
   * - 29
     - The tile's window and scan port budgets equal the top's, which leaves
       nothing for the top's port buffer and its wire. A window path that
       closes at zero slack in the tile misses by about 40 ps at the top, and
       the scan ports leave 0.6 ps for 59 um of wire and a buffer.
     - minor
     - Tile budgets of 390 ps out and 435 ps in on the window ports, and about
       530 ps on the scan ports.
     - Flat timing across the hierarchy.
     - Fixed in the tile's constraints (390 ps out and 435 ps in on the
       windows, 530 ps on the scan ports). Open until flat timing has run on
       the routed levels.
   * - 30
     - The first placed top, 124.74 um high, left 25 um of broadcast strip
       between the tiles and the macro row, and its global route had 603
       overflows over the middle macro pairs, where the macros block M1 to M4.
       Fencing the tree copies over their tile pairs raised it to 13,818.
     - serious
     - Die raised to 139.86 um (a 40.1 um strip, 1.61 times the tracks) and
       the M6 straps over the macros thinned to a 5.76 um pitch.
     - Top global route.
     - Covered. The trial and the first full run routed globally with no
       overflow (runs: top first full run).
   * - 31
     - The trial clock tree joined the band macro clock pins to the nearest
       free leaf net, which put them on a 290 fF net 1.6 ns behind the
       registers beside them, and hold repair stopped at -1.7 ns (RSZ-0060).
     - serious
     - A BUFx4 per macro clock pin, placed at the pin and fed from the leaf
       net of the nearest register that no clock gate stops. The input of the
       nearest gate was tried too and came about 200 ps late, because the
       tree builder strings the gates' inputs over a few hundred um.
     - Top clock tree and hold at FF.
     - Replaced by the clock trunk's macro taps (rows 26 and 39). Open until
       the top is signed off.
   * - 32
     - The trial clock tree missed setup by 191.9 ps at the enable pins of the
       24 ingress clock gates (head, skid and band write registers). The
       enables come from the admission logic at the centre, up to 400 um
       away, and the gates' clock pins arrive about 224 ps ahead of the
       launching registers.
     - serious
     - The three registers load through their D pins and have no gates.
     - Top setup at SS after routing.
     - Covered. Setup is met at every corner in the top's sign-off (runs: top
       first full run).
   * - 33
     - In the trial the tiles' registers sat at about 688 ps (pin 460 ps plus
       228 ps inside) and the top's at 799 to 810 ps. The tile's port budgets
       assume one reference, so ``win<k>_ready`` leaves 361 ps inside the
       tile where the tile is signed off with 478 ps, and each release output
       needs about 122 ps of hold padding at the top.
     - serious
     - The tile's views record the tile's mean register latency, and the
       clock hook buffers each tile clock pin until the tile's registers meet
       the top's mean within 15 ps.
     - Flat timing across the hierarchy at SS and FF.
     - Balanced by the clock trunk against the tile's latency from its views
       (run record: top clock trunk, tile registers +3.0 to +7.2 ps from the
       top's mean at SS). Open until flat timing passes on the routed levels;
       the 85.0 ps miss of the first run is row 21. In ``top-full-6`` flat
       timing misses setup at SS by up to 42.1 ps from ``win3_ready`` into
       tile 3's output register, which is clocked 112.5 ps before the
       port's reference register, and the same inputs keep only 14.9 to
       44.5 ps of hold at FF. In ``top-eco-10`` the worst is 18.2 ps on the
       same path, where the top's sign-off reads +4.4 ps (row 64).
   * - 34
     - The integration notes still gave the bump grid of the 124.74 um die
       (x = 46.811 + 50 i, y = 7.376 + 50 j), half a pitch from the present
       pads, so a chip aligned by them would put every bump between the
       block's pads.
     - serious
     - Notes updated to x = 21.802 + 50 i, y = 22.496 + 50 j, 63 pads.
     - The feed points that ``make top-sources`` prints.
     - Fixed in the notes.
   * - 35
     - The top's scan pins for chains 32 to 36 sit at x = 579 to 584 um, but
       chain 32 starts in the westmost clock-gate group, about 455 um away,
       and the ungated group spans the die, so chain ends can lie up to about
       560 um from their pins. In the functional mode ``scan_in[32]`` then
       needs about 996 ps against 913 ps.
     - serious
     - Pins of chain 32 + k over the k-th quarter of the die, with the
       ungated group split by position before the chains are cut.
     - Top setup in the functional mode at the scan ports.
     - Covered by the sign-off of ``top-eco-4``, with the pins left east of
       the centre: in the functional mode at SS, ``scan_in[32]`` to
       ``scan_in[35]`` meet setup by 111.5, 70.0, 65.4 and 40.0 ps and
       ``scan_in[36]`` by 456.3 ps.
   * - 36
     - With the bump columns centred, no pad reaches an edge and both end
       columns carry the same rail in each row, so the south corners of tiles
       0 and 7 lie 70.2 um from the nearest VSS bump, more than the 69 um VDD
       gap of row 27.
     - minor
     - Columns at x = -3.198 + 50 i, which puts half pads of alternating rails
       on both edges and the pairs 5.0 to 15.1 um from their tile pairs.
     - IR analysis of the top, VSS at the corners of tiles 0 and 7.
     - Fixed differently: the bump columns stay centred and each macro pair
       sits halfway between two columns (row 41). Covered by the static drop
       of ``top-eco-4``'s sign-off: the top's cells within 30 um of the
       die's west or east edge and 20 um of its south edge see at most
       5.83 mV on VSS (west) and 4.41 mV (east), against the rail's peak of
       10.12 mV at x = 838.1 um.
   * - 37
     - The tile's scan port budget of 530 ps leaves 60 ps for the top's wire
       and buffer, but the raised die puts the top's scan pins at least
       74.25 um from the tile's, about 125 ps with two buffers.
     - minor
     - A larger top share (about 130 ps) if the flat timing shows a miss.
     - Flat timing of ``scan_in[4k]`` to ``scan_in[4k+3]`` in the functional
       mode.
     - Open, confirmed: in run top-eco-1 flat timing missed setup by 85.4 ps
       at SS at ``scan_in[14]`` into tile 3's scan input in the functional
       mode, and in top-eco-2, with that input's delay cell made a BUFx2, by
       12.6 ps at ``scan_in[12]`` (run top-eco-3, flat timing section).
       In ``top-full-6``, with the limit views in the top's flow, every
       tile scan input meets setup flat by at least 13.8 ps; that run has
       had no ECO round.
   * - 38
     - The tile's row and control inputs had no minimum input delay, so at
       FF in the shift mode 15 ``row_data`` paths missed hold by 4.1 ps, and
       chains stitched by location crossed the slot gates at every step and
       took 5,632 hold buffers.
     - minor
     - A minimum input delay of 25 ps (the scan flip-flop's clock to output
       at FF is at least 28.7 ps) and chains stitched one clock-gate group at
       a time.
     - Tile hold at FF in the shift mode.
     - Covered. The tile's hold buffers fell to 2,450 and its hold is met at
       FF (runs: tile first full run).
   * - 39
     - With the band macros' clock 80 ps early at SS, made of BUFx4 delay,
       the lead shrinks to about 23 ps at FF, where the macro's 50 ps hold
       (typical-only view) binds. With the plan's 27 ps clock to output at FF,
       hold at a macro write pin is 27 + 22.7 - 50 - 8 = -8.3 ps. The read
       clock's lead also costs hold into the band output register.
     - serious
     - None to the structure. The trial measured the macros' clock 33 to 47 ps
       early at FF, with no macro pin under the 10 ps hold margin before
       repair, and the flow's hold repair pads what remains at both corners.
     - Top hold at FF and TT after routing.
     - Open until the sign-off of the routed top.
   * - 40
     - The ingress skid registers are clocked 25 ps early, which the plan
       described the wrong way round: an early capture clock gains hold and
       costs setup, so the stream inputs keep 463 ps inside, not 488. With the
       tap means up to 15 ps apart, the port registers could spread 40 ps from
       the offsets alone, against 47.1 ps.
     - minor
     - Wording corrected. The spread is measured: 33.5 ps at SS and 19.9 ps at
       FF from the mean in the trial (run record: top clock trunk).
     - The sign-off's port register skew.
     - Open until the sign-off of the routed top.
   * - 41
     - With each pair halfway between two bump columns, a macro that covers a
       bump (wider than 17.65 um) has the far rail's bumps 50 um away, worse
       than the 42.65 um of a pair centred on a column; the move helps only a
       macro narrower than 10.3 um.
     - minor
     - The band macro is 8.36 um wide, so the far rail's bump is at most
       40.7 um from any point of a macro against 42.65 um before. The
       specification now gives the macro's size. The static drop at the
       macros fell with the move and the straps (run record: top grid).
     - Static drop per macro.
     - Covered by the placed-database analysis (run record: top grid). The
       IR check of a routed top with this grid has not run.
   * - 42
     - The new M6 straps over the macros (0.544 um every 2.88 um a net) take
       37.8% of M6 there against 10% before, on the layer that crosses the
       macro columns, whose straps had been halved to clear 603 overflows.
     - serious
     - Kept, because the macros' drop needs them. The global route of the run
       converged with no overflow after 12 extra passes, with M6 at 22.1% use.
     - Global and detailed route of the top.
     - Covered. With the rows' via stacks narrowed, the detailed route of the
       third full run ended with no violation after 30 passes, with these M6
       straps in place (run record: top third full run).
   * - 43
     - The tiles step by 33.8 M7 pitches, so at one end of some tile's M6 pins
       the first M7 strap of a net is at least 3.56 um in and feeds that
       segment from one side: 0.58 mV there, and 0.46% in the plan's own tile
       table against 0.4%.
     - minor
     - None in this run. The tile's own check feeds its pins whole (0.349%),
       and the top's check includes the tile pins' drop from the M7 straps,
       so the summed check covers the end segments.
     - The summed static drop (make ir-sum).
     - Open.
   * - 44
     - The plan stated the 78 nm V6 cut pitch only for the stacks to the cell
       rails, while the M7 to tile M6 and M7 to macro M6 vias are V6 arrays too.
     - minor
     - Every V6 array of the top has the 78 nm pitch; the specification now
       says so.
     - The sign-off's DRC of the top.
     - Covered. No V6 spacing error in the sign-off of the third full run.
   * - 45
     - The M5 straps over the macros, every 0.48 um with both nets, sit on one
       in five M5 tracks, where about 33 of each pair's data pins lie, so those
       wires must jog between the macro row and the die edge.
     - minor
     - None: the pins sit 0.564 um above the macro row and the straps leave
       four free tracks in each gap.
     - Detailed route of the top.
     - Open.
   * - 46
     - The plan showed no drop figure for the new grid, only a model run
       outside the repository at 166 mW, which at 300 mW would give 2.13%.
     - minor
     - The grid is judged with the flow's own static analysis on the placed
       top (``flow/agnel_wb/grid_drop.tcl``), and the figures stand in the run
       record.
     - Run record: top grid, and the sign-off's IR check.
     - Covered by the placed-database analysis. The IR check of a routed top
       with this grid has not run.
   * - 47
     - The AXI4-Lite pins span 438.5 to 485.1 um on the north edge and tile 3's
       scan pins lie at 455.1 to 458.5 um, inside that span.
     - minor
     - They interleave on distinct M5 tracks; the floorplan script fails if two
       pins share a track. The specification now says so.
     - The floorplan script.
     - Covered.
   * - 48
     - The port buffer strip's top row has its VSS rail at y = 3.24 um, on the
       tiles' south edge, where the rows' M7 straps stop 0.07 um short. Under
       tiles 0 to 4 it has no via stack for 646 um, and the placed drop on it
       was 47.7 mV (7.57%).
     - serious
     - The row at the tiles' south edge is left out under them, as the one
       at their north edge already was, so nine rows lie under each tile.
     - The static drop on the placed top, and the CI floorplan check (nine
       rows under every tile).
     - Covered. The sign-off's IR check of the third full run shows no hot
       spot in the port buffer strip.
   * - 49
     - In each macro pair's channel one rail has a single row strap (VDD at
       x = 145.8 and 645.8 um, VSS at 395.8 and 895.8 um), so cells lie up to
       7.3 um along the rail from its only stack: 8.81 mV on VSS at
       ``u_ingress.write_data[225]`` against 7.43 mV with the earlier grid.
     - minor
     - None at first, because the placed top showed the channels below the
       peaks. The clock tree then put the taps' BUFx24 trees there, and the
       third run's sign-off found 2.94% on VDD and 2.36% on VSS in these
       channels. Two more straps now stand between every two row straps
       around each pair.
     - The static drop per rail.
     - Covered by the fourth full run's sign-off: 1.85% on VDD and 1.61% on
       VSS, with 8.3 and 7.2 mV left in the channels.
   * - 50
     - The two rows right under the macro row lie inside the band grids' 1.08 um
       halo, where the rows' straps are left out, so their rails go 23.1 um
       between stacks under each macro (6.96 mV on VDD there).
     - minor
     - None. The rows' drop there is below the peaks.
     - The static drop per rail.
     - Covered by the fourth full run's sign-off: 4.9 mV under macro 4, below
       the peaks. The rows keep no strap there.
   * - 51
     - The peaks rise with the new grid: tile VDD from 9.4 to 10.6 mV, macro
       VDD from 9.4 to 10.1 mV, so the VDD margin to 12.6 mV falls from
       3.2 to 2.0 mV before routing. The tiles' straps now end at their edges
       and no longer join the M8 straps above and below them.
     - minor
     - Kept for routability: the drop stays within the 2.0% share (1.68% VDD,
       1.55% VSS on the placed database).
     - The sign-off's IR check of the routed top.
     - Covered by the fourth full run's sign-off, whose VDD peak (1.85%) is at
       tile 4's pins.
   * - 52
     - Each tile's easternmost VSS strap (tile x + 123.76 um) lies past the
       tile's M6 pins and has no via to them.
     - minor
     - None. The strap only carries the M8 mesh current.
     - None needed.
     - Closed, no change.
   * - 53
     - The specification still gave the rows 0.544 um straps every 3.846 um
       and said that every macro pair sits at one phase of them.
     - minor
     - The specification's top grid section now gives both strap sets and the
       macros' own straps.
     - The specification.
     - Covered.
   * - 54
     - The routed taps of the third run ended from 36 ps early to 50 ps late
       at SS. A balance that only delays early taps leaves the late one where
       it is, so the spread stays above 47.1 ps unless every other tap, the
       tile pins included, is delayed to it.
     - serious
     - The second balance takes the latest tap, tile pins included, as its
       target and delays every other tap (tile pins too) to it, so the target
       moves later by the latest tap's error. The specification says so.
     - Port register skew in the fourth run's sign-off.
     - Open. The skew passes at SS but fails at TT and FF (row 58).
   * - 55
     - Read as written, the second balance would delay the band macro taps
       to the target itself, leaving 11 ps of their 80 ps lead, and the
       skid taps 2 ps of their 25 ps.
     - serious
     - Both balances measure each tap against its own offset, and the
       specification says so.
     - Hold at FF on the macro write pins in the fourth run's sign-off.
     - Open. The fourth run's worst hold paths at FF are on the centre and
       strip taps (row 58), not on the macro write pins.
   * - 56
     - A ``cfg_clk`` chain sized before the second balance leaves
       ``cfg_clk`` up to 38 ps early against the core registers beside
       ``wb_cfg``.
     - minor
     - The chain is sized after the second balance. The ECO stage's balance
       does not resize it, which the specification states.
     - Hold at FF on the ``cfg_clk`` to ``clk`` paths.
     - Covered by the fourth run's flat timing: the ``cfg_clk`` to ``clk``
       crossing keeps +115.2, +47.2 and +5.4 ps of hold at SS, TT and FF.
   * - 57
     - Delay cells added by the ECO stage after the flow's hold repair take
       slack from the paths into the delayed registers.
     - minor
     - The ECO stage balances the taps first and repairs hold after.
     - The ECO stage's own report of hold at SS, TT and FF.
     - Open until an ECO run.
   * - 58
     - Both balances work at SS. Cells give about half their SS delay at FF,
       where wire delay changes less, so about 25 ps of skew can come back
       at FF.
     - minor
     - The centre tap starts behind the same five trunk stages as the other
       taps, and both balances take the delay cell count that is best at SS
       and FF together.
     - Port register skew and hold at FF in the fifth run's sign-off.
     - Open. In the fourth run the centre tap's 15 chain cells ended 115 ps
       ahead of the strip taps at FF. In the fifth run no tap has more than
       ten cells, but the route moved the taps 62 to 147 ps from the
       global-route estimate, and port register skew fails at every corner
       (51.5 to 55.0 ps). The ECO stage balanced the taps again on extracted
       parasitics at SS and FF (run top-eco-1): port register skew passes at
       TT and FF and misses by 1.1 ps at SS, but a gated tree inside the
       ``gates1`` tap now reaches its registers 146 ps after ``gates2`` at
       FF, which the balance of mean arrivals does not see.
   * - 59
     - The straps around the macro pairs close about 30% of the M3 and M5
       tracks there, not a quarter, nine tenths of the blockage that stopped
       the second run's detailed route, in the channels where the stream and
       macro data bits route.
     - minor
     - The specification gives 30%. If the areas do not route, the copies
       become 0.160 um wide.
     - Global and detailed route of the fourth run.
     - Covered: no overflow, and the detailed route converged to no
       violation after 31 passes.
   * - 60
     - The skid registers are clocked 25 ps early on purpose, so the other
       port registers have 22 ps of the 47.06 ps port register skew left.
       Delay cell steps of 23 ps at SS and 13.4 ps at FF cannot hold a fixed
       offset at both corners, and rounding can leave another port register
       tap 11.5 ps late, so the spread can reach 51.5 ps.
     - serious
     - None yet. If the port register skew check fails on the skid taps,
       the offset is dropped and ``s_axis_tdata`` hold is repaired with
       buffers.
     - Port register skew at SS, TT and FF in the fifth run's sign-off.
     - Fixed in the ECO stage: the offset is dropped and the skid
       registers' hold is repaired with buffers. The fifth run's sign-off
       had confirmed the fault (55.0, 52.5 and 51.5 ps at SS, TT and FF).
       In run top-eco-1 the skew is 48.1 ps at SS, with 6 of 1,085 port
       registers over, ``u_ingress.skid_data[408]`` late, and within the
       limit at TT and FF. Covered by the sign-off of ``top-full-7``: 30.9,
       25.5 and 30.0 ps at SS, TT and FF, with no port register over. A
       later review worked the same rounding case to 47.8 ps, which this run
       did not meet. In ``top-full-10`` the pair 0 skid tap came out 45.7 ps
       ahead at SS and the skew was 50.0 ps. The top's repair round swaps a
       skid tap's delay cells for their slower flavour while the tap stays
       25 ps ahead at SS and FF, and in ``top-eco-10`` the skid and head
       registers lie within 41.0, 31.2 and 32.5 ps of the mean at SS, TT and
       FF.
   * - 61
     - The ``cfg_clk`` root chain of BUFx4 cells is sized at SS, while the
       core registers beside ``wb_cfg`` now sit behind trunk stages, so
       ``cfg_clk`` arrives about 115 ps early at FF and every ``cfg_clk``
       to ``clk`` bit needs hold padding.
     - minor
     - The flow's hold repair at FF pads these paths. A ``cfg_clk`` run of
       trunk stages is the fix if the padding costs setup.
     - Hold at FF on the ``cfg_clk`` to ``clk`` paths in the fifth run's
       sign-off and flat timing.
     - Open, confirmed: the worst hold path at FF is ``cfg_clk`` to ``clk``
       (-90.4 ps). The ECO stage padded these bits on the pin of each path
       with the most setup slack, and in run top-eco-1 they meet hold but
       set the worst setup path (-72.7 ps, ``u_cfg.geometry_request`` to
       ``u_ingress.staged_height[2]``, 16 hold buffers and delay cells), so
       the padding does cost setup. The ECO's tap balance left ``cfg_clk``
       about 200 ps ahead of ``clk`` at SS and FF, which it should balance
       too, and the trunk-stage run for ``cfg_clk`` remains the fix for the
       scaling. In ``top-full-6`` 45 of the 71 hold endpoints at FF are
       these bits (worst -37.0 ps), with ``cfg_clk`` at 323.0 ps against
       442.4 ps for ``clk``. On the worst path the capturing clock is 45 ps later
       at FF on the routed trunk than on the global-route estimate that the
       flow's hold repair used, and a root delay large enough at FF takes
       about 68 ps of the 85.5 ps of hold that the read paths keep at SS
       (run top-eco-7). In ``top-full-7``, with the trunk's estimate at its
       extraction, hold passes at every corner, but the chain of 22 cells
       ends 50.7 ps ahead of the core's latency at FF (365.6 against
       416.3 ps) while it matches at SS, and the hold buffers on these bits
       (19 on the worst) miss setup by 23.2 ps at SS on five of them. The
       flavour swaps of ``top-eco-8`` recover it without a new cell; the
       trunk-stage run for ``cfg_clk`` is still the fix at the cause. In
       ``top-full-10`` these bits missed setup by up to 36.8 ps behind 22
       hold buffers whose hold stayed over 30 ps at every corner, and the
       swaps of the top's repair round (``top-eco-10``) bring setup at SS to
       +4.4 ps, the worst now ``win3_ready``.
   * - 62
     - Both inner tile pairs are 130.0 um from the die centre, so "the
       nearer inner pair" picks none, and read per register it splits the
       centre logic over two taps whose clocks part at the centre buffer.
     - minor
     - The clock hook takes the pair nearer the centroid of all the centre
       registers, so they form one tap; the specification says so.
     - The clock hook's tap list (one ``centre`` tap) in the fifth run.
     - Covered: one ``centre`` tap of 787 sinks, on pair 1's trunk net.
   * - 63
     - The centre tap's input hangs 130 um out on the inner pair's trunk
       net, which carries no wide rule because it reaches tile pins. The
       placement estimate prices that run at about 77 ps against about
       21 to 38 ps routed, and a late estimate makes every other tap take
       cells that it does not need.
     - minor
     - The second balance on global-route parasitics measures the run as
       routed. A BUFx24 of its own with the trunk rule is the fix if the
       centre tap stays late.
     - The clock hook's balance lines on global-route parasitics and the
       port register skew in the fifth run's sign-off.
     - Open. The centre tap was the latest on placement estimates and every
       tap took cells after it, and the route moved all taps more than the
       estimate's error on this run.
   * - 64
     - The top's nets into the tiles' row inputs reach the pins at up to
       0.741 ns of slew (``g_tile[0].u_tile/row_data[2]`` in ``top-eco-4``,
       1,806 of 4,336 tile inputs over 0.32 ns), and the BUFx2 behind
       ``g_tile[2].u_tile/row_data[401]`` then takes 117 ps where the
       tile's view assumes 21 ps, so flat timing misses setup by 50.3 ps
       where the top's sign-off passes. ``write_timing_model`` gives the
       view's inputs no ``max_transition`` and scalar setup and hold
       values at an ideal input slew, without the 5% derates, so neither
       the top's repair nor its sign-off saw the slew.
     - serious
     - The sign-off reads copies of the views with the cells' 0.32 ns limit
       on every input (``make top-tile-limit-views``), and flat timing
       checks slew and load at every pin. A fifth ECO round that buffered
       the nets at the tile edge did not route (``top-eco-5``). The 1,206
       nets average 238 um with a third of their wire on M2 and M3 and
       almost none on M7, so the next full run of the top reads the limit
       views from its start and takes the long hops to the tiles on the
       upper layers. A sixth round that routed the same nets again on M5
       to M7 with no cell changed made them longer and left 30% of their
       wire on M4 (``top-eco-6``). Views written with each input at a slew
       budget for setup (the cells' 0.32 ns on the rows, 80 ps on
       ``win_ready``) and held to it as the pins' limit show the cell behind
       a row pin 62 ps slower than at an ideal edge, and the flow writes
       them so.
     - The top's sign-off (electrical, slew) and flat timing on the next
       full run.
     - Open. The sign-off of ``top-eco-4`` reports the 1,808 pins, and
       ``top-eco-5`` gave no database. ``top-eco-6`` read 1,844 slew pins
       on its own extraction and was not kept. ``top-full-6``, whose flow
       reads the limit views from synthesis on, meets slew and load at
       every pin in its sign-off and in flat timing, and its tile row
       inputs meet setup by at least 128.9 ps flat. ``top-full-7`` reads
       the limit views in the main flow, which ``make signoff`` rebuilds, and
       its sign-off meets slew at every tile input; its one slew pin is an
       L2 data input. In ``top-full-9`` the sign-off and flat timing meet
       slew at every tile input, and tile 0's row inputs miss setup flat
       by 58.2 ps. ``top-full-10``, with the budgeted views and the tile's
       row padding removed, met them flat by 151.1 ps, and its repair round
       ``top-eco-10`` by 151.5 ps. The view still leaves out the derates,
       so flat timing reads ``win<k>_ready`` 22.6 ps worse than the top's
       sign-off at SS (-18.2 against +4.4 ps on tile 3) and row 33 stays
       open.
   * - 65
     - The leaf copies are made after the global route that the second
       balance reads. The three nets that a copy changes (the input net's
       new branch, the shortened leaf and the new leaf) have no guides, so
       the copied leaves' arrivals are measured on wire that does not match
       the design.
     - minor
     - None yet. The changed nets are to be routed incrementally before the
       balance measures the taps.
     - Each tap's arrival on global-route parasitics against the extracted
       arrival in the next full run.
     - Open. In ``top-full-7`` eight leaves were copied, seven of them under
       the ``gates`` taps and one under ``ingress2``. In ``top-full-10`` a copy under pair 0's L2
       left 15 register clock pins over 60 ps at TT (126.2 ps at worst). The
       top's repair round moves each clock sink over 54 ps at SS to a
       sibling leaf driver within 15 um, or copies its driver beside it, on
       the routed database; ``top-eco-10`` meets the clock slew limit. The
       clock hook itself is unchanged.
   * - 66
     - A leaf driver that legalization has left at one edge of its pins
       has every pin on the worst pin's side, so the copy takes all of them
       and the original drives nothing, while the long wire stays.
     - minor
     - None yet. A copy is to be made only where both drivers keep pins,
       and the driver moved among its pins otherwise.
     - The clock hook's copy lines and the sign-off's clock slew at TT.
     - Open. Not met in ``top-full-7``: every copied driver kept 3 to 25 of
       its pins.
   * - 67
     - Core reset first at power-up, and ``cfg_rst_n`` low before ``cfg_clk``
       edge C0 of the domain's first reset. The upstream, seeing both resets
       applied, offers a frame start that is accepted at the ``clk`` edge at
       C0. The restart acts only from the next ``clk`` edge, by when a frame
       start has been accepted, so the frame runs in GEOMETRY's power-up
       content.
     - serious
     - The power-up rule is stated in edges: both resets must have ended
       (each pin sampled high again) before the first frame start is
       offered, and a frame start accepted at or before the ``clk`` edge at
       C0 is named as running in the power-up content.
     - ``+test=power_up`` (frames offered after both resets).
     - Covered for the stated rule. A frame start at C0 is outside it and is
       not tested.
   * - 68
     - A core reset alone, a GEOMETRY write whose response is taken, then a
       configuration reset, and a frame start accepted at a ``clk`` edge
       after C0 at which the restart discards the update. The interface did
       not say whether the frame start is held for the update.
     - minor
     - The interface says that it is not held and runs in the reset
       geometry, and lists the restart against a frame start, an update, a
       BIST request and a march under Requests that meet. Holding
       ``s_axis_tready`` low during the restart was not adopted, because the
       restart resets no stream logic.
     - ``+test=cfg_restart`` accepts a frame start at the ``clk`` edge at
       C0 and at the edge after it, with an update pending.
     - Covered. A grant at a restart edge is not reached by any run, because
       a request on a drained block waits only about two edges.
   * - 69
     - A configuration reset alone after a core reset that dropped the rest
       of a frame with H = 4, S = 100, and before the next frame start: the
       next frame runs at the reset geometry (H = 6, S = 16), while one frame
       start later the core would have kept H = 4. A passed march's DONE is
       lost the same way. The integration notes, the register paragraph and
       the BIST section gave a configuration reset no effect on the core.
     - minor
     - Each of them states the conditional effect, and the integration notes
       ask software to write GEOMETRY again after a configuration reset and
       to read a BIST result before one.
     - ``+test=cfg_reset`` (mid-stream, after frame starts),
       ``+test=power_up`` and ``+test=cfg_restart`` (a configuration reset
       after a core reset with H 4, S 20 pending and a march running or
       ended, and the same after a frame start).
     - Covered.
   * - 70
     - Statements that could not be verified as written: the 8-cycle rule of
       Geometry changes without the restart; "a core reset after a
       configuration reset loads the reset value" with GEOMETRY written
       between them; STATUS after power-up when an arbitrary clear request
       from the unreset domain meets a dropped segment.
     - minor
     - Each statement now names its exception.
     - None. The statements are documents only.
     - Closed in the interface.
   * - 71
     - Tile 0's row inputs miss setup flat by 58.2 ps in ``top-full-9``
       while the top's sign-off passes them. Each row bit crosses four BUFx2
       hold buffers inside the tile (1,769 behind row inputs, of 2,513):
       the rows' minimum input delay of 25 ps counts from a reference
       register that the row registers follow by about 42 ps on the tile's
       tree, so the tile pads every row by about 40 ps at FF, which costs
       over 100 ps at SS on the strip's long rows. The view, at an ideal
       input slew, showed the padded path 55 ps shorter than flat timing.
     - serious
     - The rows take a minimum input delay of 80 ps in both modes, so the
       tile pads none of them, and the top pads only the rows that reach the
       north edge sooner, against the view. The view takes the rows' setup
       at 0.32 ns (row 64). Tried at commit ``95a4682`` and not in the flow.
     - Flat timing at SS on the next full run of both levels, and the
       tile's hold in the shift mode.
     - Covered by flat timing on ``top-eco-10`` and ``tile-eco-1``, the
       repair rounds of ``top-full-10`` and ``tile-full-3``, which the flow
       builds: no hold buffer stands behind a row input, the tile's hold is
       met in both modes, and every tile's row inputs meet setup flat by at
       least 151.5 ps at SS (tile 0).
   * - 72
     - The global route stage repairs slew ahead of its timing repair, whose
       resized loads and hold buffers leave nets over the limit, and no
       later stage repairs slew. In ``top-full-9`` a BUFx16f fed over 137 um
       by a BUFx6f read 441 ps at global route and 0.358 ns at sign-off, and
       ``tile-full-2`` left 42 scan enable pins at 0.344 ns.
     - serious
     - Both levels repair slew and capacitance again at the end of the
       global route stage with the tree stage's doubled margin, then hold,
       and route the changed nets again (``flow/common/slew_repair.tcl``,
       in both flows at commit ``95a4682``, not in the flow now).
     - The sign-off's slew items on the next full run of both levels.
     - Covered for the tile by the sign-off of ``tile-eco-1``, where every
       pin meets the limit at every corner (row 73 for the repair). In
       ``top-full-10`` every pin of the top meets the slew limit at every
       corner, and so does its repair round ``top-eco-10`` in its
       sign-off.
   * - 73
     - A long net with many loads can meet the slew limit at SS and miss it
       at FF, because the fast corner's input pins are the more capacitive
       and the net's edge is set by its wire and loads, not its driver. In
       ``tile-full-3`` the window register's load enable (115 loads on one
       BUFx24) read 0.297 ns at SS and 0.324 ns at FF. The flow repairs
       slew at SS with a margin, on global-route parasitics.
     - minor
     - The tile's repair round gives each net over the limit at any corner
       a second driver beside its far loads (``flow/wb_tile/eco.tcl``).
       Faster flavours of the driver and its loads left the pin at 0.323
       ns.
     - The tile's sign-off of its repair round at SS, TT and FF.
     - Covered by ``tile-eco-1``: no pin over the limit at any corner.
