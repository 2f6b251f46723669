=======================
Agnel-WB specification
=======================

Agnel-WB is the convolution line-buffer tree of one cluster of an inference
accelerator. It keeps the row segments of an image band in eight two-port SRAM
macros and sends each segment over a registered broadcast tree to the one or
two of its eight tiles that need it. Each tile owns a stripe of output rows of
a 3x3, stride-1 kernel and turns the rows it holds into 576-bit windows for
the MAC array that abuts its south edge. The block is built in ASAP7 at
1.0625 GHz as two levels: the tile ``wb_tile``, hardened once and placed eight
times, and the top ``agnel_wb``. The ports, the registers and the behaviour
seen at them are given in the Agnel-WB interface.


Design
======

Data flow
---------

A segment accepted by the ingress is written to the next band row of a ring of
128 rows, one segment wide, spread over the eight macros (macro m holds pixel
m). The bookkeeping unit keeps a consumer count for every band row. A write
sets it to the number of tiles that need the row, and each tile's release
lowers it by one. The read sequencer reads every band row exactly once, in a
static order for each segment column, and sends it with a mask of its
destination tiles into the broadcast tree. The tree has one stage at the
centre of the die, two copies of the second stage (west and east halves) and
four copies of the last stage (L2), one over each pair of tiles. A copy loads
only the segments bound for a tile that it reaches.

In the tile, the segment passes the tile input register and is written into a
free row slot. When the three rows of an output row are in slots, the tile
runs a step. The slots of the step rotate by one pixel per cycle for eight cycles,
and a tap multiplexer picks pixels 0 to 2 of each into a 576-bit window.
Windows of the first six cycles go through the tap register and the output
register to the window port. At the end of the step every slot used loses one
reference, and a slot with none left retires. Its band row is sent back to
the bookkeeping unit on a registered return path, which also returns a slot
credit to the read sequencer.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Unit
     - Level
     - Function
   * - ``wb_ingress``
     - top
     - Stream port, skid registers, frame count, mark checks, zero fill,
       band write, frame-start admission for geometry and BIST
   * - ``wb_band``
     - top
     - Eight ``wb_band_ram`` wrappers around ``fakeregfile_128x64``, band
       output register, BIST multiplexing
   * - ``wb_bookkeep``
     - top
     - Consumer count per band row, release merge, write admission, drain
       state
   * - ``wb_read_seq``
     - top
     - Static read order, destination masks, slot credits, read issue
   * - ``wb_bcast``
     - top
     - One registered stage of the broadcast tree, loaded only for the
       tiles it reaches
   * - ``wb_cfg``
     - top
     - AXI4-Lite slave on ``cfg_clk`` and the configuration registers
   * - ``wb_mbist``
     - top
     - March BIST of the eight macros on ``clk``
   * - ``wb_clock_gate``
     - both
     - Wrapper around the kit's integrated clock gate
   * - ``wb_tile_slots``
     - tile
     - Eight rotating slots of 512 bits, one clock gate per slot
   * - ``wb_tile_ctrl``
     - tile
     - Step sequencer, slot tags and reference counts, release queue
   * - ``wb_tile_tap``
     - tile
     - Tap multiplexer and tap register
   * - ``wb_tile_out``
     - tile
     - Window output register with skid register

Pipeline
--------

The edges below are counted from the edge I at which the read sequencer loads
its read issue register. The macro read edge is R = I+1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Register loaded
   * - I
     - Read issue register (band row, image row, column bits, destination mask)
   * - R = I+1
     - Macro read (``rclk`` with ``ren_in``)
   * - R+1
     - Band output register, beside each macro pair
   * - R+2
     - Tree stage 1, at the centre
   * - R+3
     - Tree stage 2, west and east copies
   * - R+4
     - L2, one copy over each tile pair
   * - R+5
     - Tile input register
   * - R+6
     - Slot write

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Path
     - Cycles
     - Limit
   * - Band read (R) to slot write
     - 6
     - 7
   * - Later of the completing slot write and the previous step's end, to the
       step's first window at the tile port
     - 3 or 2
     - 3
   * - Retire (E) to count and credit update
     - 4
     -

The step and release timing is given with the tile below. The two limits are
the requirements' latency targets, and the way they are counted is given
under Latency requirements.

A segment reaches the band in two steps. The ingress loads its band write
register at edge X, and at W = X+1 the macros write the segment and the
bookkeeping unit sets the row's consumer count. The sequencer's write count
passes the row at X, and its registered written flag for the head of the read
order is set at W, so the row can be loaded into the read issue register at
W+1 and read by the macros at W+2 at the earliest. The macro's rule for a read
and a write of one address at one edge is therefore never used on a live row.
The admission to the ring is registered too. A count that reaches zero at
edge M is seen by the ingress through a register, so the band write register
can take the next segment for that row at M+2 and the macros write it at M+3.

Band ring and row protocol
--------------------------

The n-th segment written since the last core reset goes to band row n mod 128.
Zero segments written by the fill after an early frame start count as written.
Image row r of a frame with stripe height H (rows 0 to 8H-1) has these
consumer tiles:

- its owner, tile r div H,
- tile t-1 as well, when r = tH is the first row of stripe t > 0,
- tile t+1 as well, when r = tH+H-1 is the last row of stripe t < 7.

A band row is written only when its count is zero, and the write sets the
count to the number of consumers (1 or 2). The write pointer does not advance
past a row whose count is not zero, which is the ingress backpressure. Each
consumer tile releases the row exactly once. The merge applies the release
channels of all eight tiles at every edge and lowers each count by the number
of releases for it at that edge (0, 1 or 2). A write and a release never meet
on one row, because one needs a count of zero and the other a count above
zero.

Static read order
-----------------

The sequencer reads the 8H rows of a column in groups. Every row is read
exactly once and sent in one broadcast to all its consumers.

- Group 0 (16 reads). First the six rows shared at the step-0 boundaries, for
  m = 1, 2, 3 row 2mH-1 and then row 2mH, each to tiles 2m-1 and 2m. Then,
  for t = 0 to 7, the other step-0 rows of tile t, each to tile t alone.
  These are rows 0 and 1 for tile 0, row tH+H-2 for odd t (tile 7 adds row
  8H-1 after it) and row tH+1 for even t above 0.
- Group k, for 1 <= k <= H-3 (8 reads). For t = 0 to 7, the new row of
  step k, which is row tH+k+1 for even t and row tH+H-2-k for odd t, each to
  tile t alone.
- Group H-2 (8 reads). For m = 0 to 3, row (2m+1)H-1 and then row (2m+1)H,
  each to tiles 2m and 2m+1.

That makes 16 + 8(H-3) + 8 = 8H reads, the same as the ingress rate, so the
read port has no spare cycle in steady state. At H = 3 the order is group 0
followed by group 1 (which is group H-2).

.. list-table:: Read order of one column at H = 3
   :header-rows: 1
   :widths: 25 25 25 25

   * - Positions
     - Rows
     - Tiles
     - Group
   * - 0, 1
     - 5, 6
     - 1 and 2
     - 0
   * - 2, 3
     - 11, 12
     - 3 and 4
     - 0
   * - 4, 5
     - 17, 18
     - 5 and 6
     - 0
   * - 6, 7
     - 0, 1
     - 0
     - 0
   * - 8 to 13
     - 4, 7, 10, 13, 16, 19
     - 1, 2, 3, 4, 5, 6 in turn
     - 0
   * - 14, 15
     - 22, 23
     - 7
     - 0
   * - 16, 17
     - 2, 3
     - 0 and 1
     - 1
   * - 18, 19
     - 8, 9
     - 2 and 3
     - 1
   * - 20, 21
     - 14, 15
     - 4 and 5
     - 1
   * - 22, 23
     - 20, 21
     - 6 and 7
     - 1

In this example tile 1 walks up. Its step 0 (output row 5) needs rows 4, 5 and
6, complete after position 8. Step 1 (row 4) needs row 3 from position 17, and
step 2 (row 3) needs row 2 from position 16. Tile 0 walks down through output
rows 0, 1 and 2 and needs rows 0 and 1 (positions 6 and 7), then row 2 and row
3 (positions 16 and 17). Row 3 is shared with tile 1 across the stripe
boundary, so both tiles receive it from one read.

A read of (column c, row r) issues at edge I only if the macros wrote that
segment at an edge before I and every destination tile holds a slot credit. It takes
one credit from each destination. Reads issue strictly in the static order,
so a blocked read blocks all later ones. The sequencer and every tile count
columns since the core reset, across frames, and never clear the count at a
frame start.

Tile
----

A tile has eight slots. Each holds a 512-bit segment, a tag (image row, 6
bits, and the low two bits of the column count), the band row (7 bits), a
reference count (2 bits) and an occupied bit. Each slot has its own clock
gate, enabled for a write or a rotation. The reference count written with a
row r is the number of the tile's output rows y (tH to tH+H-1) that lie
within one row of r. At H = 3, tile 0 writes rows 0 to 3 with counts 2, 3, 2
and 1, and tile 1 writes rows 2 to 6 with counts 1, 2, 3, 2 and 1.

Step k of tile t produces output row y = tH+k (even t) or y = tH+H-1-k
(odd t) of the current column and needs rows y-1, y and y+1. Rows -1 and 8H
need no slot, because the tap multiplexer selects zero for them. A step starts
at edge S when its rows were written into slots at edges before S and the
previous step has ended at or before S. It does not wait for the output stage,
whose state only holds the rotation once the step runs.

The tag compare is registered. A row written into its slot at edge W is
matched in the cycle of the write, so a step that waits only for that row
starts at S = W+1.

The slots of the step rotate at edges S+1 to S+8 (pixel p takes pixel p+1, and
pixel 7 takes pixel 0), so they are back in place after S+8. The tap register
loads window j of the step at edge S+1+j, and windows 0 to 5 reach the output
register at S+2+j. Windows 6 and 7 are not sent. Rotation and the tap register
hold while the output stage is full. Steps run back to back, so the step that
starts at S ends at E = S+8 and the next one can start at that edge.

At E each slot used by the step loses one reference, and a slot whose count
reaches zero retires. A retired slot stays occupied until its release leaves,
so no row can be written over it before its band row is given back. Releases
leave one per edge, the lowest slot number first. The first enters the tile's
release register at E+1, return stage 1 at E+2 and return stage 2 at E+3, and
updates the consumer count and the sequencer's credit at E+4. The credit can
be spent by a read issue at E+5. When several slots retire at one edge (three
at the end of a column), their releases follow on consecutive edges. After
step H-1 the tile's column count advances.

The tap multiplexer has three 9-way selects (eight slots or zero) over pixels
0 to 2, one for each tap row, and the tap register holds the resulting 576
bits. The output stage is the window register with a skid register behind it,
and its load enable is driven by ``win_ready`` directly.

The datapath is bit-sliced. Lane g (0 to 63) holds bit g of every pixel of
every slot, so one lane contains 64 slot bits, the rotation and tap logic for
them, 8 input register bits and 9 window bits. The rotation and the taps move
whole pixels, so no data wire leaves its lane. The pins of both edges are
placed in lane order, and data flows straight from the north edge to the south
edge. The control unit sits in a vertical band at the centre of the tile,
under its control pins, and its selects run across all lanes.

Slot count
----------

The slot count (SLOTS) is 8 unless a cycle-accurate model with the latencies
above shows that a smaller count from 6 to 8 sustains one segment per cycle at
every stripe height from 3 to 6. Among the counts that do, the first synthesis
picks the one nearest the size estimate. If no count sustains the rate at
H = 3, the legal range starts at 4.

The reference model ran every H from 3 to 6 with S = 1, 5 and 16, back-to-back
frames, every window port ready and pseudo-random data. The table gives the
lowest rate over S. The goals are 0.995 segments per cycle and 0.746 windows
per tile per cycle. No run deadlocked.

.. list-table:: Sustained rate by stripe height and slot count
   :header-rows: 1
   :widths: 10 12 26 26 26

   * - H
     - SLOTS
     - Segments per cycle
     - Windows per tile per cycle
     - Sustained
   * - 3
     - 6
     - 0.8276
     - 0.6207
     - no
   * - 3
     - 7
     - 0.8571
     - 0.6429
     - no
   * - 3
     - 8
     - 1.0000
     - 0.7500
     - yes
   * - 4
     - 6
     - 0.8649
     - 0.6486
     - no
   * - 4
     - 7, 8
     - 1.0000
     - 0.7500
     - yes
   * - 5
     - 6
     - 0.8889
     - 0.6667
     - no
   * - 5
     - 7, 8
     - 1.0000
     - 0.7500
     - yes
   * - 6
     - 6
     - 0.9057
     - 0.6792
     - no
   * - 6
     - 7, 8
     - 1.0000
     - 0.7500
     - yes

SLOTS is therefore 8, and the legal stripe height stays 3 to 6. Seven slots
fail only at H = 3. There a middle tile needs its three rows in use and all
H+2 = 5 rows of the next column before its last step ends. With seven slots
the read of the next column's row 3 for tiles 0 and 1 waits four cycles for a
credit of tile 1 in every column, and the read port never makes up a lost
cycle (24 reads in 28 cycles). With eight slots, H = 3 keeps the full rate with
up to two cycles added to the read, slot and credit loop, and H = 4 to 6 with
at least four, so the 7-cycle limit on band read to slot write still holds the
rate. The model ran with the planned latencies. The RTL takes one edge more
from retire to credit and one edge more from band write to read, within that
margin, and the testbench measures the full rate on the RTL at H = 6 and at
H = 3 (see Power workload and the geometry run).

The model also ran the two cases of slot tags and surplus segments. At H = 3
with tile 7's window port stalled for 79 cycles while the others ran, tile 7
held row 22 of column 2 and row 22 of column 4 at once. One column bit would
give both slots the same tag. With two bits the tags differ, and the model
asserts at every slot write that no two occupied slots share a tag. A surplus
unmarked segment between two frames was dropped, and both frames gave the
expected windows.

Protocol model
--------------

The band row protocol is model-checked in Murphi with two models, which
``make model`` runs outside CI (rumur, its C output built with ``-O2
-mcx16``). ``make model-faults`` runs broken variants of each and fails
unless every one gives a counterexample trace. A model that runs past five
minutes fails.

The message model (``band_protocol``) has the ingress, the consumer counts,
the merge, the read sequencer with its credits, the tiles' slots and the
return channels as processes that move in any interleaving. It also has
frames, geometry changes and the march, each granted only after the drain.
The cycle model (``merge_pipeline``) fires one rule per ``clk`` edge and has
both paths at their full depth, with every table of the bookkeeping unit and
the sequencer and only the stalls of admission on a zero count and of a read
on its written row and its credits. Both check these properties:

- a band row that a tile still holds keeps its segment, and a write never
  lands on a row in use (ownership),
- a segment in flight and in a slot carries the label that was written
  (data),
- every row is read once, in the static order, and reaches exactly its
  consumers (order),
- a count equals the number of consumers that have not released the row,
  and credits are conserved,
- the band can always drain (deadlock and liveness).

Each model is run at the smallest size at which requests collide: three
tiles, a ring of eight band rows and two slots a tile. Every cover listed
below must be reached, or the run fails.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 22 40 14 12 12

   * - Model
     - Sizes
     - States
     - Rules fired
     - Time (s)
   * - ``band_protocol``
     - 3 tiles, 8 band rows, SLOTS 2, frames of 2 columns, H 2 and 3
     - 4,290,556
     - 29,743,475
     - 142 to 159
   * - ``merge_pipeline``
     - 3 tiles, 8 band rows, SLOTS 2, H 3, no frames
     - 49,341
     - 190,536
     - 9 to 12

The times are on 15 verifier threads, and most of the message model's time is
the liveness proof. Both design runs found no error. The covers reached were
a double release in one merge, the ingress held by a row in use, shared and
unshared rows held at once, a read held for a credit, a read held for its
row, a read issued on the edge after its write, a write and a release at one
edge, retires queued behind the release register, a stripe height changed
after a drain and a march run after a drain.

The rules below were decided while the models were written, and the RTL
follows them. Where the RTL is later by an edge than the model, the table
says so. A later edge adds latency but no new interleaving.

.. list-table:: Rules of the band row protocol
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Statement
   * - R1
     - A release and a write of one band row never meet. The admission reads
       the registered count and writes only at zero, and a release exists
       only while the count is above zero. A write to one row and a release
       of another at one edge are legal.
   * - R2
     - There is no bypass from the merge to the admission. The model writes a
       row freed at edge M at M+1 at the earliest. In the RTL the band write
       register takes it at M+2 and the macros write it at M+3.
   * - R3
     - The merge applies the second return stage of every tile at one edge
       and lowers each count by the number of releases for it (0, 1 or 2).
       A release that would take a count below zero, or two releases of one
       row from tiles of one parity, is an error. The protocol model checks
       it, and every simulation of the RTL checks it with assertions. Those
       in ``wb_bookkeep`` check that no count goes below zero, that no row is
       written and released at one edge or written while its count is above
       zero, and that two tiles of one parity never release one row at one
       edge. The one in ``wb_read_seq`` checks that no credit returns to a
       tile whose credit counter is full. They open at the first edge that
       samples ``rst_q`` low, through a simulation-only flag that starts at
       zero, because ``rst_q`` itself starts at a random value in the
       gate-level runs. Synthesis drops them.
   * - R4
     - A release returns its slot credit at the edge of its count decrement,
       and a credit returned at edge M can be spent at M+1. The model has
       three edges from retire to credit. The RTL has four, because the
       release register loads one edge after the retire.
   * - R5
     - A tile that retires several slots at one edge sends one release per
       edge through its release register. The others wait in the tile, which
       holds at most SLOTS of them. The model sends the oldest first, and
       the RTL the lowest slot number first, which the protocol leaves free.
   * - R6
     - A read issues from the registered write count, so a row written by the
       macros at edge W is issued at W+1 and read at W+2 at the earliest.
   * - R7
     - The drain is complete when every count is zero and every tile is idle.
       All counts at zero already imply no read in flight, no slot occupied,
       no release in flight and every credit at SLOTS, because a count covers
       every copy of its row. The RTL keeps the idle term as well.
   * - R8
     - At a frame boundary a pending march is granted first, then a pending
       geometry update, and both wait for the drain. The drain must include
       the previous frame's last column, which is still being read when its
       last segment has been accepted.
   * - R9
     - Band addressing is continuous. The write pointer is never reset at a
       frame start or a geometry change, and the sequencer's column base
       advances by 8H a column in step with it.
   * - R10
     - The ring must hold 6H+1 unread rows of one column (the read of row 6H
       is the sixth of group 0) besides read rows of the previous column that
       wait for releases. 128 rows cover the 37 needed at H = 6. A ring of six
       rows at H = 3 deadlocks after six writes.

The message model leaves out the tile walk (steps, reference counts, rotation
and windows). Its tiles retire any slot at any time, which covers every
retire order for safety, and its liveness result assumes that tiles do
retire. Whether SLOTS sustains the rate is left to the reference model. Its
channels are untimed, the two return stages are folded into one channel, and
segment data is a label (column mod 4, image row) that the march wipes in one
step. It also leaves out resets, the zero fill, TUSER and TLAST errors, window
back-pressure, the AXI4-Lite side (a geometry write or BIST start arrives at
any time) and the column tag beyond the label check. H = 2 is below the legal
range and is kept because every inner row is then shared. Its read order
follows the same rule as the design's but is not the design's.

The cycle model leaves out frames, geometry changes, the march and resets. Its
tiles retire any subset of their slots at an edge, but never hold slots for
more than two edges without retiring one (four also passes, in 221,334 states
and 61 s), in place of the step timing and window back-pressure. Data is
checked as a label at the macro read edge only. Its latencies are the
planned ones, one edge shorter than the RTL's in the credit loop (R4) and in
the write to read path.

Every broken variant was caught, and each counterexample is a case of the
testbench.

.. list-table:: Counterexamples and the testbench cases that cover them
   :header-rows: 1
   :widths: 6 40 54

   * - Case
     - Broken variant and trace
     - Testbench run
   * - C1
     - The merge lowers a count once for a double release. Tiles 1 and 2
       release one row at one merge, and the count stays at 1 with no
       holder.
     - ``+test=geometry`` runs H = 3 with S = 1023 at full rate and
       back-to-back frames, where tiles 2 and 3 release the row of image row
       8 at one edge. A leaked row stops the ingress within 128 segments, and
       the run requires 0.995 segments per cycle and every window.
   * - C2
     - The write ignores the count. The ninth write lands on band row 0 while
       it still holds an unread row.
     - ``+test=backpressure`` stalls tile 2 for 3,000 cycles while the others
       run, so unread rows pile up, and compares every window with the
       reference.
   * - C3
     - A geometry update is applied at the frame start without the drain.
       The sequencer reads the old frame's last column in the new order.
     - ``+test=geometry`` changes H from 6 to 4 to 3 between back-to-back
       frames, with each GEOMETRY write in the frame before, and checks
       ACTIVE_GEOMETRY and every window.
   * - C4
     - The march is granted at the frame boundary without the drain and
       overwrites rows of the last column.
     - ``+test=bist`` starts a march right after a frame's last segment with
       the next frames offered at once, and at 13 offsets against a frame
       start, and checks every window and BIST_STATUS.
   * - C5
     - A second retire at one edge sends no release, so one credit and one
       count never return.
     - ``+test=geometry`` at H = 3 (S = 5 and S = 1023), where every tile
       retires three slots at each column end, at full rate to the last
       window.
   * - C6
     - A ring of six rows at H = 3 (not a design fault) deadlocks on the read
       of row 6.
     - None, because 128 rows exceed the 6H+1 needed (R10).

Latency requirements
--------------------

The band read latency is counted from the macro read edge R of a row to the
edge that writes it into a slot of each destination tile. It is 6 cycles
against a limit of 7.

The window latency is counted for the first window of each step. The
reference edge is the later of W, the edge that writes the last of the step's
rows into its slot, and P, the end edge of the tile's previous step. The count
ends at the edge that loads the step's first window into the output register,
which is S+2. Because S is at least W+1 and at least P, the count is 3 when W
decides and 2 when P decides, against a limit of 3. The rows of a step often
arrive while the previous step still runs, because one read port cannot
deliver every row just in time, so W alone is not a usable reference. The
other five windows of a step follow one per cycle, as the rotation of the
slots produces them, and are not counted separately. Cycles in which the
output stage is full are not counted. In the RTL the first window meets the
limit with no spare cycle when W decides. The latency script (``make
latency``) measures both for every tile on the RTL's power workload run
(``+test=virus``), from a trace of the band reads, slot writes, step ends and
output register loads in the run's steady window, and fails when either limit
is exceeded.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 941.176 ps
     - Core, band macros, tiles
   * - ``cfg_clk``
     - ``cfg_clk``
     - 1882.353 ps
     - AXI4-Lite and the configuration registers

``cfg_clk`` is divided from ``clk`` outside the block and arrives phase
aligned, so each rising edge of ``cfg_clk`` coincides with every other rising
edge of ``clk``. The integration notes give the allowed phase error at the
pins, and the SDC models it as source latency on ``cfg_clk`` in every mode.
The two clocks are timed together as one synchronous pair. A request from the
configuration domain to the core is a level of one ``cfg_clk`` cycle that the
core turns into a single event on its edge. Status from the core is read from
the core's own registers, which hold each event as a sticky level until
software clears it.

Both resets are synchronous and active low, because no scan flip-flop of the
kit has an asynchronous reset. E0 is the first ``clk`` edge that samples
``rst_n`` low and D0 the first that samples it high again. The top samples
``rst_n`` into two registers in series and keeps its own core logic in reset
through a third register, loaded with the AND of the pin and both samples. The
top's logic is therefore in reset at edges E0+1 to D0+2. Each tile's ``rst_n``
input comes from a copy of the first sample beside its L2 stage, and the tile
registers it once more, so the tiles are in reset at edges E0+2 to D0+1. A
release or idle flag that a tile sends just before its own reset reaches the
top while the top is still in reset and is discarded, and the top's credits
and counts are at their reset values when the tiles come out. A ``rst_n`` low
for one edge is a complete reset. The geometry that the tiles see is copied
beside each L2 stage as well. It changes only while the block is drained, so
the extra cycle is never seen.

``cfg_rst_n`` is used directly. C0 is the first ``cfg_clk`` edge that samples
it low and C1 the first that samples it high again. The receiving readies
(``s_axis_tready``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``) are each the AND of a register and their reset pin, so no
transfer is accepted at an edge that samples the reset low. The ready register
of the ingress is cleared by the pin and by the stretched reset, so
``s_axis_tready`` stays low through D0+3. The edges seen at the ports are
given in the Agnel-WB interface.

During a core reset the ingress's geometry copy loads GEOMETRY at every edge.
At power-up the core reset can end before the configuration domain's first
reset, and the copy then holds whatever GEOMETRY held at power-up. The
configuration domain therefore passes a registered copy of its reset pin to the
core. Until the ingress accepts a frame start after a core reset, this level
reloads the geometry copy from GEOMETRY, clears a pending geometry update and a
pending BIST request, and resets the march. After the first frame start it has
no effect, so a configuration reset in mid-stream leaves the core's geometry
alone.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Mode
     - Clocks
     - ``scan_en``
     - Checked
   * - ``func``
     - ``clk`` 941.176 ps, ``cfg_clk`` 1882.353 ps
     - 0
     - Setup at SS, hold at SS and FF
   * - ``shift``
     - Both clock ports at 10 ns
     - 1
     - Setup and hold of the chains

Capture uses the functional clocks with ``scan_en`` at 0, so it is timed by
``func``.


Test
====

The design uses full scan with a static ``scan_en``. Flip-flops are replaced by
the kit's scan flip-flops after synthesis and stitched after global
placement, in separate chains for ``clk`` and ``cfg_clk``. Each tile has four
chains of its own, and the top passes them to its scan ports. Every clock gate
has its test enable on ``scan_en``, so the slots and the gated data registers
of the top shift with their gates open. The chain order is given in the
integration notes.

The stitching script groups the registers of a clock by the clock gate that
drives them, orders the groups from west to east and each group in bands
across the die, and cuts the result into chains of equal length. A shift path
then leaves a gated subtree only at the end of a group. Chains stitched by
location alone crossed the eight slot subtrees at almost every step and cost
the tile about 2,500 hold buffers on shift paths (run record: tile routing,
first run).

The chain count follows from the shift time and the pins. Four chains a tile
take 8 of the tile's north-edge pins and keep each chain near 1,656
registers, which loads in 16.6 us at the 100 MHz shift clock. The top's own
6,616 registers take four ``clk`` chains of about the same length and one
``cfg_clk`` chain, so no chain is longer than a tile's.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 18 36 26

   * - Chain index
     - Clock
     - Registers
     - Length
   * - 4k+i
     - ``clk``
     - Tile k, chain i (i = 0 to 3)
     - 1,655 or 1,656
   * - 32 to 35
     - ``clk``
     - The top's core registers, under 65 clock sources
     - 1,630 or 1,631
   * - 36
     - ``cfg_clk``
     - ``wb_cfg``
     - 93

A tile holds 6,622 flip-flops, all of them scan flip-flops after the swap
(4,096 in slots, 1,152 in the output stage, 576 in the tap register and the
rest at the inputs and in control), under nine clock sources (the eight slot
gates and the free tree). The top holds 6,616 of its own, 6,523 on ``clk``
and 93 on ``cfg_clk``. The lengths are those that the stitching script
reports on the placed databases (run records: tile first full run, top first
full run). A load of the
longest chain takes about 17 us at the 100 MHz shift clock.

The march BIST (``wb_mbist``) tests the eight macros in parallel, writing
through the write port and reading through the read port. It runs March C-
over the 128 addresses, six elements (write, read and write upward twice,
read and write downward twice, read), first with all-zero and all-one words
and then with the data inverted. Each element takes 129 steps and writes the
address that it read one step earlier, so the two ports never meet on one
address in a cycle. The two backgrounds take 12 elements, 1,548 steps, with
1,280 reads and 1,280 writes of every macro. Each read of macro m is compared
with the expected word in the band output register, three cycles after its
address, and a mismatch sets FAIL bit m. The march ends when the last read
has been compared. The length seen in BIST_STATUS is given in the Agnel-WB
interface. The ``+test=bist`` run injects a stuck bit into the model of
macro 5 and expects FAIL bit 5 alone. The same run on the final netlist is
what shows the BIST to work there. The sign-off's gate-level runs of the
final netlist pass it from all four starts (run record: top first full run,
and the Agnel-WB memory BIST document).


Floorplan
=========

Tile outline
------------

The tile's core is sized from the synthesized cell area A at 58% utilization on
a 2:1 outline with its long edges north and south. The width is
sqrt(2A/0.58) and the height half of it, each rounded up to whole sites
(0.054 um) and rows (0.27 um). The estimate of 23,000 cells, about 4,200 um2
(of which about 2,400 um2 of scan flip-flops at 0.36 um2 each), gave a core
of about 7,240 um2 and a first outline of about 120 um by 60 um. The floorplan
script takes the area of the synthesized netlist with every flip-flop counted
as its scan version and picks the row count that brings utilization nearest
58%. The first synthesis gives a die of 124.74 x 62.37 um and a core of
122.58 x 60.21 um in 223 rows, at 58.04% planned and 58.22% placed
utilization (run record: tile placement, first run).

Tile pins
---------

The tile's signal pins are on M5, the first vertical layer above the local
routing that the top can reach, on every fourth or fifth M5 track. Each edge
is divided into 64 lanes of 1.786 um, 32 on each side of a gap of 8.256 um at
the centre. The south edge carries 578 pins, the 576 window bits in lane order
(9 to a lane) and ``win_valid`` and ``win_ready`` in the gap. The north edge
carries 554 pins, the 512 row bits in lane order (8 to a lane) and 42 control,
clock, reset and scan pins in the gap, one every four tracks. The supply pins
are the M6 straps.

Top floorplan
-------------

The die is 1043.604 um by 139.860 um. Its width follows from the tile
outline, because the tile row sets it. Its height leaves a broadcast strip of
40 um between the tiles and the macro row, because the plan's 125 um left 25 um
and the global route of the placed top overflowed there (run record: first
full run). The floorplan script places the rows
below from south to north (run record: top placement).

- The port buffer strip, ten cell rows from y = 0.54 um to 3.24 um, between
  the tiles and the south edge. The top row is left out under the tiles, so
  nine rows lie under each tile. The buffer of each of the 4,624 window pins
  is placed in it, under the matching tile pin.
- The tile row, from y = 3.24 um to 65.61 um. The eight tiles are all R0 at
  x = 4.320 + 130.032k um, so the plain channels between them are 5.292 um
  wide (the limit is 10 um). Placement blockages keep the channels free of
  cells, and they hold only supply straps.
- The broadcast strip, from the tiles up to the macro row at y = 105.696 um
  and, between the macro pairs, up to the north edge. Stage 1 sits at the
  centre, the two stage-2 copies over tile pairs 1 and 2, and each L2 copy
  with its return stage and reset and geometry copies over its own tile pair.
  Return stage 2 sits beside stage 2 of its half.
- The macro row under the north edge, from y = 105.696 um to 139.296 um, of
  band macros 8.36 um wide and 33.6 um high. Each
  macro pair sits over its tile pair, halfway between the two 50 um bump
  columns nearest the centre of that tile pair, so a VDD and a VSS bump of the
  bump row over the macros each lie 25 um from the pair's centre. The pair
  centres are at x = 146.802, 396.802, 646.802 and 896.802 um, at most 15.1 um
  from their tile pairs' centres. In
  each pair macro 2m is mirrored (MY) and macro 2m+1 is R0, so both pin edges
  face a shared channel of 14.70 to 14.75 um that holds the pair's write and read
  registers, band output register and hold buffers. The channel is the
  smallest above 13 um that keeps both macros of the pair at one phase of the
  top's M7 straps. Pair m holds pixels 2m and 2m+1, and its 128 bits of
  ``s_axis_tdata`` enter on the north edge right above it.
- The centre, between pairs 1 and 2, holds the stream control,
  ``wb_bookkeep``, ``wb_read_seq``, ``wb_mbist`` and ``wb_cfg``. The ``clk``,
  ``cfg_clk``, reset and stream control pins are on the north edge above it,
  the AXI4-Lite pins 60 um west of the centre, and ``scan_en`` with the top's
  own chains 32 to 36 60 um east of it. The AXI4-Lite pins interleave with
  tile 3's scan pins on distinct M5 tracks, and the floorplan script fails
  if two pins share a track.

The scan pins of the four chains of each tile are on the north edge right
above that tile. At the centre they missed the half-period output budget of
the functional mode by 181 ps, because the chain ends of the outer tiles had
to cross up to 520 um of die (run record: top placement).

The first placement, on a die 124.74 um high, left the stage-2 and L2 copies
near the middle macro pairs rather than over their tile pairs, and its global
route had 603 overflows, most of them in the macro row over pairs 1 and 2.
Fencing the copies over their tile pairs made it worse (13,818), because the
macros block M1 to M4 and leave only M6 to cross their columns. The die was
then raised to 139.86 um, which gives 1.61 times the horizontal tracks below the macro
row, and the band macros' M6 straps were halved. The global route of that
placement has no overflow (run record: top first full run).

The longest register-to-register hops of the tree are from the band output
register of pair 0 or 3 to stage 1 (about 375 um) and from a stage-2 copy to
the far L2 copy (about 250 um). With repeated wires at about 1 ps per um at SS
(an estimate) the first takes about 375 ps of wire and about 515 ps with the
registers, well inside 941 ps. The busiest vertical cut of the strip, between
pair 1 and the centre, is crossed by 768 bus wires (128 from each of pairs 0
and 1 and 512 from stage 1 to the west stage 2). The strip is 73.7 um high
there on the raised die, which gives about 1,536 M4 and 1,152 M6 tracks, so
the bus uses about 29% of them. The placer does not keep the tree copies over
their tile pairs, so the local demand is higher than this average. The top routes signals on M1 to M7, and M8 and M9 carry only
supplies. The tiles route on M1 to M6.

Frozen outlines
---------------

The outlines below are frozen with the RTL. A later change of either needs a
reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Die width
     - Die height
     - Die area
     - Set by
   * - ``wb_tile``
     - 124.740 um
     - 62.370 um
     - 7,780.0 um2
     - 58% utilization of the synthesized area with scan flip-flops, 2:1
   * - ``agnel_wb``
     - 1043.604 um
     - 139.860 um
     - 145,958.5 um2
     - eight tiles and seven 5.292 um channels; strip and macro row heights

The tile's core is 122.58 by 60.21 um (7,380.5 um2) inside a 1.08 um margin.
The top's width is eight tile widths, seven channels and 4.32 um margins at
each end.

Pin pitches
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 28 12 14 14

   * - Edge
     - Pins
     - Placement
     - Layer
     - Pitch (um)
     - Tracks a pin
   * - Tile south
     - 578
     - 122.4 um, in lane order
     - M5
     - 0.192 or 0.240
     - 4 or 5
   * - Tile north
     - 554
     - 122.4 um, in lane order
     - M5
     - 0.192 or 0.240
     - 4 or 5
   * - Top south
     - 4,624
     - 8 groups of 578 under the tiles
     - M5
     - as the tile's
     - 4 or 5
   * - Top north, data
     - 4 x 128
     - about 31 um over each pair
     - M5
     - 0.240
     - 5
   * - Top north, clocks, resets, stream control
     - 14
     - at the centre
     - M5
     - 0.960
     - 20
   * - Top north, AXI4-Lite
     - 98
     - 60 um west of the centre
     - M5
     - 0.480
     - 10
   * - Top north, tile scan chains
     - 8 x 8
     - over the centre of each tile
     - M5
     - 0.480
     - 10
   * - Top north, ``scan_en`` and chains 32 to 36
     - 11
     - 60 um east of the centre
     - M5
     - 0.480
     - 10

The platform's track pitches are 0.048 um on M4 (horizontal) and M5 (vertical),
0.064 um on M6 (horizontal) and M7 (vertical) and 0.080 um on M8 and M9. The
tile's 578 south pins fill 122.4 um of its 124.74 um edge on every fourth or
fifth M5 track, which leaves at least three tracks between pins for the tile's
own wires to reach them. A denser pitch would crowd the window register, which already sits
beside its pins. The top's south pins sit at the same x as the tile's, so the
port buffers connect straight down. The floorplan script puts every pin of the
top on M5, like the tile's.


Timing budgets
==============

All figures are for ``func`` at SS with 28 ps setup uncertainty and 5% OCV.
Outputs leave from registers and inputs go into registers, except the paths
named in the table.

.. list-table:: Budgets at the top's boundary
   :header-rows: 1
   :widths: 30 24 46

   * - Path
     - Outside
     - Left inside (before derate)
   * - Stream inputs to first register
     - 425 ps
     - 488 ps (463 ps into the skid registers, clocked 25 ps early)
   * - ``s_axis_tready`` register to pin
     - 425 ps
     - 488 ps
   * - ``rst_n`` to ``s_axis_tready`` through the gate
     - 235 ps and 425 ps
     - 253 ps
   * - Tile output register to ``win<k>_data``, ``win<k>_valid``
     - 330 ps
     - 583 ps
   * - ``win<k>_ready`` to the output stage's load enable
     - 375 ps
     - 538 ps
   * - AXI4-Lite inputs and outputs
     - 940 ps
     - 914 ps
   * - ``cfg_rst_n`` to the AXI4-Lite readies
     - 470 ps and 940 ps
     - 444 ps
   * - Scan (``shift``, 10 ns)
     - 3 ns
     - about 7 ns

The reset inputs are budgeted at 25% of their own period (235 ps for
``rst_n``, 470 ps for ``cfg_rst_n``) because each one also gates a ready
output in the same cycle. The AXI4-Lite ports are timed to ``cfg_clk``,
including the source latency that models its phase error.

The tile's own budgets split each register-to-register path that crosses its
boundary. The top's part was estimated with 100 ps clock to output, 40 ps
setup and about 1 ps per um of repeated wire, raised by 5%. The tile's SDC
gives the top 565 ps (60% of the period) on the row, control and return
paths, more than that estimate, to leave room for the route from the L2 copy
to the tile's north edge. The tile can take less because each of these ports
goes straight into or out of a register.

The window and scan ports carry the top's own budgets less 60 ps, which is
left for the top's port buffer and its wire below or above the tile. The
minimum input delay of the control inputs is the clock-to-output of the top's
reset registers at FF with the early derate (about 27 ps, taken as 25 ps).
The row inputs have a minimum of 80 ps, so that the tile adds no hold buffers
behind them. Their hold is met at the top, whose hold repair reads the tile's
hold requirement from its timing view and pads only the rows that reach the
north edge sooner. A hold buffer costs about three times as much at SS as it
gains at FF, and the strip's long rows need all of their setup. With a
minimum of 0 the tile needed about 3,000 hold buffers on its row inputs
alone, and with 25 ps it still padded every row input by about 40 ps at FF
(run records: tile routing, first run; top ninth full run).

.. list-table:: Budgets at the tile's boundary
   :header-rows: 1
   :widths: 30 18 28 24

   * - Tile ports
     - Tile SDC
     - Top's part (estimate)
     - Left inside the tile
   * - ``row_*``
     - input 565 ps, minimum 80 ps
     - L2 copy and up to 140 um of wire, about 250 ps
     - 348 ps
   * - ``stripe_height``, ``rst_n``, ``tile_index``
     - input 565 ps, minimum 25 ps
     - reset and geometry copy and up to 140 um of wire, about 250 ps
     - 348 ps
   * - ``release_*``, ``idle``
     - output 565 ps
     - up to 70 um to return stage 1 and setup, about 120 ps
     - 348 ps
   * - ``win_data``, ``win_valid``
     - output 390 ps
     - 330 ps outside, port buffer and wire
     - 523 ps
   * - ``win_ready``
     - input 435 ps
     - 375 ps outside, port buffer and wire
     - 478 ps
   * - ``scan_en``, ``scan_in``, ``scan_out`` (``func``)
     - 530 ps
     - the top's scan ports at half the period, buffer and wire
     - 383 ps
   * - ``scan_in``, ``scan_out`` (``shift``)
     - 3 ns
     - 3 ns outside and up to 500 um of wire
     - about 7 ns

Each input has a slew budget, which the tile's timing views hold as the
pin's slew limit. The views are written with every input at its budget for
setup and at an ideal edge for hold, because ``write_timing_model`` gives a
scalar setup and hold value at one input slew, and the cell behind a row
input is about 60 ps slower at 0.32 ns than at an ideal edge. Only
``win_ready`` has a budget below the cells' limit, because its port buffer
stands beside the tile and its path into the window register has little
setup to spare. ``clk`` keeps the cells' limit and is characterized at an
ideal edge, since its arrival at the pin is the top's to time.

.. list-table:: Input slew budgets of the tile
   :header-rows: 1
   :widths: 50 20 30

   * - Tile inputs
     - Budget
     - Driver at the top
   * - ``win_ready``
     - 80 ps
     - the port buffer beside the tile
   * - every other input
     - 320 ps
     - the strip's repeaters

The reset and geometry copies beside each L2 stage keep the top's part of the
tile's reset and geometry inputs as short as that of the row inputs.
``tile_index`` is a constant tie. Flat timing across the hierarchy checks
every split.


Clock structure
===============

Both clocks enter at the north centre. ``clk`` has a trunk of its own, built
by the clock hook before the tree builder runs. A BUFx24 at the pin drives the
root net, and from a BUFx24 at the centre of the broadcast strip (y = 86 um)
two runs go west and east to a branch point between each two tile pairs and
on to the centre of each tile pair, with repeaters at most 135 um apart, so
that the far pairs are five stages from the root. A BUFx24 costs about as long
at SS as the wire between two repeaters. The trunk nets carry a rule of double
spacing at the default width, except those that reach a tile or macro pin,
where the global route could not fit it. Up to the sixth full run the rule
also tripled the width. The global route's estimate then divided the trunk's
resistance by three, while the extraction gave every trunk net the resistance
of default-width wire of its length, so the tap balance and the hold repair
saw the clock at the ingress registers about 45 ps early at FF (run record:
top seventh full run). The tree builder gives the nets that it builds below
a tap the tap net's rule, so the clock hook takes the rule off every net but
the trunk's and the taps' own.

The sinks hang on taps of the trunk. Both tile clock pins of a pair sit on the
pair's trunk net with no buffer between. Each macro pair takes a BUFx24 tap of
its own for its four ``rclk`` and ``wclk`` pins. The ingress head and write
registers and the ingress skid registers have taps of their own at each macro
pair, the clock gates a tap at each branch point, the registers within 75 um
of the centre one tap on the trunk net of the inner tile pair nearer their
centroid, and the
other strip registers a tap at the nearest tile pair. Every register tap thus
sits behind the same five trunk stages, and the delay cells below only make up
the difference in wire and tree depth. A centre tap on the root needed 15
delay cells, which give 23 ps each at SS but 13.4 ps at FF, against trunk
stages that keep about 70 to 80 ps at FF, so it ended 115 ps ahead of the
strip taps at FF in the fourth full run. A tap is a BUFx12f at the centre of its sinks, and the tree
builder builds only below the register and gate taps, the gated nets and
``cfg_clk``.

After the tree, each tap's mean sink arrival is measured at SS (latest
arrival) and at FF (earliest arrival), with the tile's registers counted at
the tile pin's arrival plus the tile's insertion delay from its timing view of
the same corner. The latest tap at each corner sets that corner's target, and
the others get BUFx4 delay cells ahead of them. Each tap takes the count that
makes the larger of its two remaining errors, at SS and at FF, the smallest,
with each tap's own step per cell measured at both corners. Two
groups are balanced to an offset from the target. The band macros are clocked
80 ps early, so that the write data, address and enable, which come from
registers beside the macros, meet the macros' 50 ps hold without padding; the
early clock costs only setup on the write and read paths into the macro,
which have most of the cycle. The ingress skid registers take
``s_axis_tdata`` straight from the pins and are clocked 25 ps early, which
gains 25 ps of hold on those inputs and costs as much setup, so they keep
463 ps inside the block in place of 488 ps. The port registers stay within
the port register skew of 47.1 ps.

Placement estimates put every tap within 12 ps of the target, but the routed
taps of the third full run ended 36 ps early (the centre tap) to 50 ps late
(the ingress tap of pair 2) at SS. That spread set the port register skew
(66.0 ps) and most of the hold misses, and it came from the wires, whose
layers and detours the estimate does not know. So the clock hook routes the
die once more globally after the balance and measures the taps again on
global-route parasitics, each against its own offset, with the tile pins
counted as before. The latest tap at each corner sets a new target, and
every other tap, tile pins included, gets the count of further BUFx4 cells
that brings it nearest both targets, at 23 ps a cell at SS and 13.4 ps at
FF. A
late tap cannot be made earlier, so the target moves later by as much as the
latest tap's error. The guides of that route are dropped, and the flow's own
global route follows. The ``cfg_clk`` chain is sized after this second
balance.

Ahead of the second balance, on the same global-route parasitics, each leaf
net whose worst register clock pin has an edge slower than 60 ps at SS gets
a copy of its driver. The copy hangs on the driver's input net, stands among
the pins on the worst pin's side of the driver, and takes those pins, so
their edge no longer runs through the whole leaf wire. The clock slew limit
of 60 ps holds at TT, where edges are faster, so the test at SS leaves some
margin for the route. In the sixth full run four L2 register pins of pair 3
read 62.1 ps at TT.

The routed top gets a repair round on its extracted parasitics, which
mends what the estimates of the tree stage missed (run record: top repair
round on top-full-10). A skid tap that the routed trunk left more than the
offset ahead has its delay cells swapped for the slower flavour, which keeps
their places and wires, one at a time while the tap stays at least 25 ps
ahead of the mean at SS and at FF. A register or dummy load whose clock edge
is slower than 54 ps at SS moves to the nearest leaf driver on the same
input net, and where its own driver is the nearest, that driver is copied
beside the loads at least half as far from it as the slow pin, or replaced
by the copy if every load is that far.

``cfg_clk`` gets a chain of BUFx4 at its root, one at a time, until the mean
latency of its registers is within 15 ps of the core registers' at SS, so that
the ``wb_cfg`` registers at the north centre see about the latency of the core
registers next to them. The crossings between the two domains are then
ordinary single-cycle paths of 941 ps with little hold padding.

The first full run used the tree builder's own clustering over the whole die
with root delay to meet the tiles. It gave the top's registers 600.8 ps of
mean latency and 179.2 ps of skew, the ingress port registers 89.3 ps of
spread against 47.1 ps, and 10,204 hold buffers (run record: top first full
run). On the same placement the trunk gave 462.1 ps of latency, 33.5 ps of
port register spread at SS and 3,082 hold buffers (run record: top clock
trunk).

Inside the tile, each slot's clock gate sits in the control band and drives a
spine across all lanes to its 512 flip-flops. The spine's buffers are
spread along it to keep their current out of the slot hot spots. The tile's root, the tap register and the output stage are
clocked from a balanced tree that starts at the tile's clock pin.

Clock gates
-----------

Every clock gate is a ``wb_clock_gate`` with its test enable on ``scan_en``.
At the top, the wide data registers are gated in 64-bit pixel groups, one
gate for each pixel of each register. All eight gates of a register share
one enable, so each gate drives only the 64 flip-flops of its pixel.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Register
     - Gates
     - Enable
   * - Tree stage 1, each stage-2 copy and each L2 copy (``wb_bcast``)
     - 8 each
     - A segment bound for a tile that the copy reaches
   * - Band output register (``wb_band``)
     - 8
     - A macro read in the cycle before, by the sequencer or the march
   * - Each slot of a tile (``wb_tile_slots``)
     - 1
     - A write into the slot or a rotation of the slot

The ingress head, skid and band write registers have no clock gates. They
load through their D pins, because their enables come from the admission
logic at the centre, up to 400 um from the pixel registers beside the macro
pairs, and a gate's clock pin sits about 200 ps ahead of the registers it
drives. With gates there, the gates' enable setup missed by up to 192 ps after
the clock tree (run record: top clock tree trial). Their enables come from
registers alone and leave out ``s_axis_tvalid``, which arrives late in the
cycle, so they may load a segment that is not accepted. That is harmless
because the head and skid registers are read only while their valid bits are
set. The control fields that travel with a segment (destination mask, image
row, band row, column bits) stay on ordinary load enables. The tile input
register and the tap and output registers of a tile have no clock gate. The
top has 64 gates. The power estimate below predates them.


Power grid and IR drop
======================

The limit is 3% static drop on VDD and on VSS at 1.25 times the power-virus
power, at SS (0.63 V). Static drop is linear in current, so the check at the
virus power itself must show at most 2.4% (15.1 mV). The drops of the two
levels add, so the budget is shared between them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - At virus power
     - At 1.25 times
   * - Top, bumps to tile pins, macros and top cells
     - 2.0% (12.6 mV)
     - 2.5%
   * - Tile, supply pins to cells
     - 0.4% (2.52 mV)
     - 0.5%

The estimates in this section were derived before the first runs. The
measured power of the virus run and the drop per rail stand in the run
records (top first full run, top grid) and in the Agnel-WB integration
notes.

Power estimate
--------------

The estimate counts about 6,500 flip-flops a tile, clocked and toggled on
every cycle of the virus. The kit's Liberty at SS gives about 0.9 fJ a cycle for the
clock pin and 0.3 to 0.4 fJ for each output transition of a scan flip-flop,
and the loads and the slot and tap multiplexers bring the total to about
3.2 fJ for each flip-flop and cycle. That gives about 25 mW a tile. The top's
registers, the 512-bit tree with about 1,500 um of wire for each bit and the
ingress come to about 75 mW, and the eight macros to 24 mW (3 mW each, an
estimate). The block then draws about 300 mW, or 0.48 A on each rail.

Layer resistance
----------------

The technology LEF of the ASAP7 platform gives widths and pitches but no layer
resistance. The sheet resistances below are the platform's per-length
resistance at minimum width times that width (the layer RC settings for M1 to
M7 and the extraction rules for M8 and M9).

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 18 20 20

   * - Layer
     - Direction
     - Minimum width (um)
     - Pitch (um)
     - Ohm per um at minimum width
     - Ohm per square
   * - M1
     - V
     - 0.018
     - 0.036
     - 70.4
     - 1.27
   * - M2
     - H
     - 0.018
     - 0.036
     - 46.2
     - 0.83
   * - M4
     - H
     - 0.024
     - 0.048
     - 20.3
     - 0.49
   * - M5
     - V
     - 0.024
     - 0.048
     - 19.3
     - 0.46
   * - M6
     - H
     - 0.032
     - 0.064
     - 11.9
     - 0.38
   * - M7
     - V
     - 0.032
     - 0.064
     - 12.5
     - 0.40
   * - M8
     - H
     - 0.040
     - 0.080
     - 8.4
     - 0.34
   * - M9
     - V
     - 0.040
     - 0.080
     - 8.9
     - 0.36

A via cut is 17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and
V7 and 6.3 ohm on V8.

Tile grid
---------

The tile has M1 and M2 rails on every cell row (one rail of each net every
0.54 um), vertical M5 straps 0.312 um wide and horizontal M6 straps 0.288 um
wide, which are its supply pins. The VDD and VSS straps of a layer alternate
at half the pitch. The floorplan script fits the pitch of each layer to the
core, so that a strap of each net lies near every core edge, which gives
5.388 um on M5 and 4.712 um on M6 for each net in the present outline. The via
stack from M2 to M5 has 8, 6 and 5 cuts on V2 to V4, and V5 has 5 cuts.

The grid is checked at 14.6 uA/um2, twice the average current density of a
tile that draws 34 mW (more than the estimate above), so that it covers the
denser slot area. Each segment of a grid layer is fed at both ends and loaded
evenly, so its worst drop is i r L² / 8, with i the current per um, r the
resistance per um and L the span.

.. list-table:: Tile drop on one rail at twice the average density
   :header-rows: 1
   :widths: 52 16 16

   * - Segment
     - Span (um)
     - Drop (mV)
   * - M1 and M2 rails between M5 straps
     - 5.39
     - 0.80
   * - Via stack from M2 to M5
     -
     - 0.31
   * - M5 between M6 straps
     - 4.71
     - 0.33
   * - V5
     -
     - 0.85
   * - M6 between the top's M7 straps
     - 3.85
     - 0.17
   * - Total
     -
     - 2.46

The total is 0.39% at twice the average density and 0.20% at the average
density. V5 and the M1 and M2 rails are the largest terms. The
IR analysis with the virus activity gives the drop that counts.

Top grid and bumps
------------------

The block is aligned to the chip's 50 um bump grid, with VDD and VSS bumps in
a checkerboard. The floorplan script puts one bump row through the centre of
the macro row and places each macro pair halfway between two bump columns, so
that both rails have a bump 25 um from every pair. The bump positions in block
coordinates are given in the integration notes. Each pad covers two straps of
its own rail on M8 and on M9, near a quarter and three quarters of the mesh
pitch from its centre. The bump pitch is 7.5 mesh pitches, so the next bump,
which belongs to the other rail, lies over that rail's straps. The M8 straps
sit 0.3 um below those points, so that the lowest VSS strap reaches the M7
straps of the port buffer strip, which end at the tiles' south edge.

.. list-table:: Top grid
   :header-rows: 1
   :widths: 14 30 18 38

   * - Layer
     - Straps
     - Pitch for each net (um)
     - Connects
   * - M9
     - 2.0 um, vertical
     - 6.667
     - Bump pads
   * - M8
     - 2.0 um, horizontal
     - 6.667
     - M9 and M7
   * - M7, over tiles and macros
     - 0.544 um, vertical
     - 3.846
     - Tile M6 pins, macro M6 straps, M8
   * - M7, over the rows
     - 0.288 um, vertical
     - 7.692
     - Cell rails, M8
   * - M7, over the rows around each macro pair
     - 0.288 um, vertical
     - 2.564
     - Cell rails, M8
   * - M6
     - 0.544 um, horizontal, over each macro
     - 2.88
     - M7 and M5
   * - M5
     - 0.216 um, vertical, over each macro
     - 0.96
     - Macro M4 supply pins

The wide M7 straps belong to grids of the tiles and the band macros, and
pdngen leaves the rows' straps out of their area. Over the top's rows each M7
strap lands on every cell rail of its net through a via stack from M2 to M7
as wide as the strap. At 0.544 um every 3.846 um these stacks closed about a
third of the M3 and M5 tracks in the rows, and the detailed route did not
converge (run record: top second full run). The narrow straps at twice the
pitch close about a tenth. The rows right above and right below the tiles
are left out over and under them, because their rails would touch the tiles'
edges, where no strap of the rows reaches them.

The rows around each macro pair are the exception. Its channel holds the
ingress skid, head and write registers of the pair's 128 bits with their
clock trees, and under the macros sit the band's output registers and their
clock gates, all of which switch every cycle under the virus load. With one
narrow strap of a rail in the channel, the M2 rails carried the clock
buffers' current up to 7 um, and the third full run's IR analysis found its
hot spots there. From 12 um below the macros up to the die's north edge, and
from one row strap pitch west of the pair to one pitch east of it, two more
straps stand between every two straps of the rows, so that the rails
alternate every 1.282 um and each rail has a strap every 2.564 um. Each is a
copy of a row strap of its net with that strap's via stacks, and it is drawn
only where the rows run under its whole width. pdngen draws an M5 and an M6
enclosure patch over each stack of its own, so that the stack's metal stays
a rectangle, and the copies take the same patches as the stacks with the same
vias, in the floorplan. Without them the deck finds an M5 and an M6 bend at
every copied stack (8,043 of each in the sixth full run). The stacks close about 30% of
the M3 and M5 tracks over an area of about 47 um by 46 um a pair.

Every V6 array of the top (the stacks and the M7 vias to the tiles' and
macros' M6 straps) has its cuts 78 nm apart, since the deck wants 45 nm
between cuts and the default array leaves 34. The M7 pitch is the bump pitch
divided by thirteen. Each band macro sees two straps of each rail inside its
M5 straps, and each tile 32 or 33, which also sets the M6 span in the tile's
drop above. Over each macro the M5 straps cross every M4 supply pin of their
net with a via, and the M6 straps cross every M5 strap.

A finite-difference model of the top's grid, run outside the repository with
an assumed 166 mW, gave about 1.18% of drop and about 0.3% more under the
macros as a first estimate. The first full run's IR analysis found 3.79% on
VDD and 3.68% on VSS at the macro pairs, each of which then sat on one rail's
bump column with the other rail 50 um away, and 3 mW per macro drawn through
M6 straps of 0.288 um every 5.76 um and one M7 strap of each rail. The grid
above (the static drop on the placed top, run record: top grid) is the result
of the fixes that followed. Hot spots found by the IR analysis are cleared by
straps, vias and the spreading of clock buffers, with timing closed again on
the final grid.


Size estimates
==============

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Estimate (cells)
     - Measured (cells)
   * - One tile, synthesized
     - 23,000
     - 25,335, of which 22,810 are not buffers (run record: tile first full
       run)
   * - The top's own cells, synthesized
     - 16,000
     - 21,042 (run record: top first full run), 19,069 before the ingress
       registers lost their clock gates
   * - Unique synthesized cells
     - 39,000
     - 46,377
   * - Port buffers of the top
     - about 4,600
     - 5,291, of which 4,624 on the window ports (run record: top placement)
   * - Hold buffers of the top
     - about 3,000
     - 10,215, for the stream inputs, the macros' write data and the port
       paths (run record: top first full run)
   * - The top routed, its own cells
     - about 25,000
     - 41,824 without fill, tap and decap cells (run record: top first full
       run)
   * - One tile routed
     - about 23,000
     - 27,971 without fill, tap and decap cells (run record: tile first full
       run)
   * - The whole block placed
     - about 210,000
     - 265,592 (41,824 and eight tiles of 27,971)

The slot count moves the tile's size most (512 flip-flops, one clock gate and a
ninth of the tap multiplexer per slot). Buffers do not count toward the
synthesized size that sign-off holds to the limit. The hold buffers come from
the 50 ps hold time of the macro model, which is typical-only, so their number
is an estimate until a corner-correct model is available. The top's
synthesized count stays above its estimate because every flip-flop drives an
inverter, since the kit's scan flip-flop has only an inverted output (run
record: clock gates on the top's data registers).


Power workload
==============

The power workload is the testbench run ``+test=virus``. It sets H = 6 and
S = 83 and streams five frames back to back, 19,920 segments in about 20,000
``clk`` cycles, with the upstream always valid and every window port always
ready. Each segment column has its own 64-bit pattern P. In the segment of an
even image row the pixels alternate P and ~P (P in even pixels), and on an
odd image row P is complemented. Neighbouring pixels of a segment therefore
differ in every bit, so each rotation flips every slot bit, and consecutive
segments of a column are complements of each other, so the ingress and band
data change on every bit from one row to the next.

The run checks every window against the reference, and it fails when the
ingress data toggle rate (bits that change between consecutive accepted
segments, over 512) is below 0.40, or when the steady-state rates fall below
the goals. The rates are measured from the first segment after column 0 of
the first frame to the last segment accepted. The testbench sees only the
ports, so it makes no claim on the toggle rates of the band output register,
the tree or the tile input registers.

.. list-table:: Power workload results (RTL)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Measured
     - Goal
   * - Ingress data toggle rate
     - 0.9896
     - at least 0.40
   * - ``FIGURE segments_per_cycle``
     - 1.0000
     - at least 0.995
   * - ``FIGURE windows_per_tile_per_cycle`` (lowest tile, tile 7)
     - 0.7495
     - at least 0.746

The toggle rate is what the pattern gives. Of every 48 consecutive pairs of
segments, 47 lie within a column and differ in every bit, and one crosses to
the next column, whose new pattern flips about half the bits, so the rate is
about 47.5/48.

The run prints the start and end of its steady window (``FIGURE
steady_start_ns`` and ``steady_end_ns``, 86.6 ns and 18,789.6 ns in this
run). The power analysis takes the switching activity of the final netlist
over that window at SS, with each band macro at 3 mW (an estimate), and the
IR analysis checks the drop at that power against the shares given under
Power grid and IR drop. The activity of the band output register, the tree
copies and the tile input registers comes from the simulation of the netlist
and is not assumed.
