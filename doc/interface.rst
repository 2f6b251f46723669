=====================
Agnel-WB interface
=====================

Agnel-WB (``agnel_wb``) receives image row segments on an AXI4-Stream port and
delivers 3x3 convolution windows on eight window ports, one for each tile. An
AXI4-Lite slave on the half-rate configuration clock sets the image geometry,
reports ingress errors and runs the memory BIST. This document gives what is
seen at the ports and registers of ``agnel_wb`` and of the hardened tile
``wb_tile``. The internal design, the port timing budgets and the floorplan are
in the Agnel-WB specification.

An edge is a rising edge of the clock named for the port. A transfer takes
place at an edge that samples both valid and ready high. An output that rises
or falls at edge X is loaded at X and first sampled with its new value at
X+1. Every output leaves
from a register. The exceptions are the receiving readies, which are gated by
their reset pin, as described under Resets.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz (941.176 ps).
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, ``clk`` divided by two outside the block. Every
       rising edge coincides with a rising edge of ``clk``.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous.
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - Configuration reset, active low, synchronous.
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk``
     - Segment (see Segments).
   * - ``s_axis_tuser``
     - in
     - 7
     - ``clk``
     - Bits 5 to 0 carry the image row of the segment. Bit 6 marks the first
       segment of a frame (frame start).
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Marks the last segment of a frame.
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Segment valid.
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Segment ready. Low at every edge that samples ``rst_n`` low.
   * - ``win<k>_data``
     - out
     - 576
     - ``clk``
     - Window of tile k, for k = 0 to 7 (see Windows).
   * - ``win<k>_valid``
     - out
     - 1
     - ``clk``
     - Window valid.
   * - ``win<k>_ready``
     - in
     - 1
     - ``clk``
     - Window ready from the MAC array of tile k.
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``cfg_clk``
     - Write byte address. Bits 1 and 0 must be 0 (see AXI4-Lite behaviour).
   * - ``s_axil_awvalid``, ``s_axil_wvalid``
     - in
     - 1
     - ``cfg_clk``
     - Write address and write data valid.
   * - ``s_axil_awready``, ``s_axil_wready``
     - out
     - 1
     - ``cfg_clk``
     - Write address and write data ready, always equal. Low while
       ``cfg_rst_n`` is low.
   * - ``s_axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data.
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - Byte strobes. Bit i enables ``s_axil_wdata[8i+7:8i]``.
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``cfg_clk``
     - Write response valid.
   * - ``s_axil_bready``
     - in
     - 1
     - ``cfg_clk``
     - Write response ready.
   * - ``s_axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - OKAY (0) or SLVERR (2).
   * - ``s_axil_araddr``
     - in
     - 8
     - ``cfg_clk``
     - Read byte address. Bits 1 and 0 must be 0.
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``cfg_clk``
     - Read address valid.
   * - ``s_axil_arready``
     - out
     - 1
     - ``cfg_clk``
     - Read address ready. Low while ``cfg_rst_n`` is low.
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``cfg_clk``
     - Read data valid.
   * - ``s_axil_rready``
     - in
     - 1
     - ``cfg_clk``
     - Read data ready.
   * - ``s_axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data.
   * - ``s_axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - OKAY (0) or SLVERR (2).
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 37
     - scan shift
     - Scan chain inputs (see Scan chains).
   * - ``scan_out``
     - out
     - 37
     - scan shift
     - Scan chain outputs.

The AXI4-Lite port has no AWPROT or ARPROT, because the slave does not use
them. The valid and data inputs of every receiving channel go into registers.
The ready inputs of the sending channels (``win<k>_ready``, ``s_axil_bready``,
``s_axil_rready``) drive the load enable of the output register they control,
so a window or response is held exactly while its ready is low and is never
repeated or lost.


Segments and frames
===================

Segments
--------

A segment holds eight pixels of eight channels, one byte each. Pixel p
(0 to 7) occupies ``s_axis_tdata[64p+63:64p]``, and channel ch (0 to 7) of that
pixel occupies bits 8ch+7 to 8ch of the pixel. Upstream duplicates the halo
columns, so segment column c carries image columns 6c-1 to 6c+6. The block
never looks at the content of any pixel. Pixels 0 and 7 of one segment column
are pixels 6 and 1 of its neighbours, and the block does not check them.

Frames
------

A frame is eight stripes of H image rows (the stripe height) and S segment
columns, so it has 8H rows and F = 8HS segments. H and S are the fields HEIGHT
and WIDTH of the active geometry (register ACTIVE_GEOMETRY). The legal range is
H = 3 to 6 and S = 1 to 1023. The image is 6S pixels wide.

Segments arrive in column order. Column 0 comes first, rows 0 to 8H-1 in
ascending order, then column 1, and so on to column S-1. The position of the
segment of column c and row r is n = 8Hc + r. The first segment carries
``s_axis_tuser[6]`` = 1, and the last carries ``s_axis_tlast`` = 1. Every
segment carries its row r in ``s_axis_tuser[5:0]``. Frames follow each other
without a gap, and a frame may begin at the edge after the last segment of
the previous one.

The ingress aligns frames by its own count of positions. The marks and the row
are checked against that count, and a mismatch is reported but never changes
where a segment is written (see Ingress errors).


Windows
=======

Tile t (0 to 7) owns output rows tH to tH+H-1. For output row y and output
column x = 6c + j (j = 0 to 5), the window holds nine taps. Tap k = 3dy + dx
(dy and dx from 0 to 2) occupies ``win<t>_data[64k+63:64k]`` and holds pixel
j+dx of the segment of column c and image row y-1+dy, with its channels in
segment order. Rows -1 and 8H read as zero, so the frame is padded with zeros
at its top and bottom and yields 8H output rows.

Each tile walks its stripe one output row at a time. Even tiles walk down and
odd tiles walk up, so tile t sends, for each frame:

.. code-block:: text

   for c in 0 .. S-1
     for k in 0 .. H-1
       y = tH + k          (t even)
       y = tH + H-1-k      (t odd)
       for j in 0 .. 5
         window (y, 6c + j)

Windows of consecutive frames follow in frame order. The window port carries
no frame mark. ``win<k>_valid`` stays high and ``win<k>_data`` stays unchanged
until the window is taken. In steady state, with every window port ready, the
block takes one segment per cycle and each tile sends six windows in every
eight cycles.


Stream ingress
==============

The ingress accepts a segment at every edge where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. A segment that has been accepted is written to
the band, or dropped as described under Dropped segments. The upstream must
hold a segment until it is taken. ``s_axis_tready`` is low only in these
cases, and for at most two edges after each has ended:

- at every edge that samples ``rst_n`` low and at the first four edges that
  sample it high again (see Core reset),
- while the band row that the next segment would overwrite is still needed
  by a tile (backpressure from the window ports),
- while a frame start waits for a geometry update or a BIST run and one more
  segment has been accepted after it (see Held frame start),
- from the edge after a march is granted until it has ended,
- while the ingress fills a frame with zero segments after an early frame
  start.

Backpressure
------------

The band is a ring of 128 segments. A segment can be written only when the
band row it will occupy has been released by every tile that needs it. When a
MAC array holds its ``win<k>_ready`` low, its tile stops taking rows, the band
read sequence stops at the first row for that tile, and the ring fills. The
ingress then holds ``s_axis_tready`` low until rows are freed. No segment and
no window is lost or repeated by backpressure, and the windows of the other
tiles continue until the read sequence stops.

Held frame start
----------------

A frame start is held in the ingress while a geometry update that it must
apply is pending, while a BIST request is pending or a march runs, and, after
an early frame start, while the zero fill runs. ``s_axis_tready`` is a
register, so it does not fall at the edge A that accepts the frame start. The
ingress accepts one more segment, at the first edge after A at which the
upstream offers one while ``s_axis_tready`` is high, and keeps it in its skid
register. ``s_axis_tready`` is low from the next edge until the edge that
writes the frame start to the band, and it is high at the edge after that
write unless another case above holds it low. No further segment is accepted
while the frame start is held. The segment in the skid register is written
next, so no segment is lost or reordered. An update holds the frame start for at least one edge,
even on a block that has already drained, because the update is applied at
one edge and the frame start is written at the next. A march and the zero
fill hold ``s_axis_tready`` low whether or not the skid register is full.


Registers
=========

The registers are 32 bits wide at byte offsets on ``cfg_clk``. Bits not named
below read as zero and ignore writes. The registers marked core live in the
core domain and are reset by ``rst_n``. GEOMETRY is reset by ``cfg_rst_n``.
A configuration reset before the first frame start after a core reset also
acts on ACTIVE_GEOMETRY and BIST_STATUS (see Configuration reset).
The reset value of GEOMETRY is 0x0010_0006 (H = 6, S = 16).

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 8 52

   * - Offset
     - Register
     - Access
     - Domain
     - Reset
   * - 0x00
     - CONTROL
     - W, reads 0
     - cfg
     - 0x0000_0000
   * - 0x04
     - GEOMETRY
     - RW
     - cfg
     - 0x0010_0006
   * - 0x08
     - STATUS
     - RW1C
     - core
     - 0x0000_0000
   * - 0x0C
     - ACTIVE_GEOMETRY
     - RO
     - core
     - GEOMETRY (during a core reset, and during a configuration reset before
       the first frame start after a core reset, the copy follows GEOMETRY,
       see Resets)
   * - 0x10
     - ERROR_COUNT
     - RW, any write with a strobe set clears it
     - core
     - 0x0000_0000
   * - 0x14
     - BIST_STATUS
     - RO
     - core
     - 0x0000_0000

.. list-table::
   :header-rows: 1
   :widths: 18 10 18 54

   * - Register
     - Bits
     - Field
     - Meaning
   * - CONTROL
     - 0
     - BIST_START
     - Writing 1 requests a march of the band macros.
   * - GEOMETRY
     - 2:0
     - HEIGHT
     - Stripe height H, legal 3 to 6.
   * - GEOMETRY
     - 25:16
     - WIDTH
     - Segment columns S, legal 1 to 1023.
   * - STATUS
     - 0
     - ROW_ERROR
     - A segment carried a row other than the expected one.
   * - STATUS
     - 1
     - LAST_ERROR
     - ``s_axis_tlast`` did not match the frame's last position.
   * - STATUS
     - 2
     - EARLY_START
     - A frame start arrived before the frame's last position.
   * - STATUS
     - 3
     - DROPPED
     - An unmarked segment arrived where a frame start was expected.
   * - ACTIVE_GEOMETRY
     - 2:0, 25:16
     - HEIGHT, WIDTH
     - The geometry the core uses, laid out as GEOMETRY.
   * - ERROR_COUNT
     - 15:0
     - COUNT
     - Ingress errors, saturating at 0xFFFF.
   * - BIST_STATUS
     - 0
     - BUSY
     - A march is requested or running.
   * - BIST_STATUS
     - 1
     - DONE
     - The last march ran to its end.
   * - BIST_STATUS
     - 15:8
     - FAIL
     - Bit m is set when a read of macro m mismatched in the last march.

The STATUS bits are sticky. Each is set by its event and cleared only by a
write of 1 to it or by a core reset. An error reaches STATUS and ERROR_COUNT
at the edge at which the ingress writes or drops its segment or takes up an
early frame start: edge A+1 for a segment accepted at A, later while
backpressure, a held frame start or a march keeps it in the ingress. ERROR_COUNT counts one for every accepted
segment that sets at least one STATUS bit, whatever the number of bits it
sets. An early frame start counts once, on the frame start that caused it. The
zero segments written after it are not counted.

AXI4-Lite behaviour
-------------------

A write is accepted when its address and data are both valid, no write
response is open and ``cfg_rst_n`` is high. Address and data are accepted at
the same edge A, and ``s_axil_awready`` equals ``s_axil_wready``. The readies
are registered, so they rise at the edge that first samples both valids high,
and a write is accepted at the next edge at the earliest. ``s_axil_bvalid``
rises at edge A+1 and stays high until ``s_axil_bready`` takes the
response. A read is accepted in the same way when
its address is valid, no read response is open and ``cfg_rst_n`` is high, and
``s_axil_rvalid`` rises at edge A+1. At most one write and one read are open
at a time, and the two channels are independent. A write or read that waits
for an open response of its channel is accepted at the edge after the one
that takes that response.

Writes honour the byte strobes. A field that spans two bytes (WIDTH) is merged
from the written bytes and the register's present bytes before it is checked.
A write with no strobe set has no effect of any kind (no register change, no
clear, no geometry update request and no BIST start) and gets OKAY, unless its
address gets SLVERR below.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Access
     - Response
     - Effect
   * - Read or write of an address with bit 1 or bit 0 set
     - SLVERR
     - Read data 0. No effect.
   * - Read or write of an offset from 0x18 to 0xFC
     - SLVERR
     - Read data 0. No effect.
   * - Write to ACTIVE_GEOMETRY or BIST_STATUS
     - SLVERR
     - No effect.
   * - Write to GEOMETRY whose merged HEIGHT is outside 3 to 6 or whose merged
       WIDTH is 0
     - SLVERR
     - No change and no update request.
   * - Any other access
     - OKAY
     - As the register describes.

A read accepted at edge A returns every register, core registers included,
as it stood before edge A+1. A write to GEOMETRY accepted at edge A changes
the register at edge A+1, so a read accepted at the same edge as the write
returns the old value and a read accepted later returns the new one.

A write that acts on the core domain (a clear of STATUS or ERROR_COUNT, a BIST
start, or a geometry update request) does so when its write response is
taken. With B the ``cfg_clk`` edge that takes the response, the core acts at
the next ``clk`` edge, one ``clk`` cycle after B and before the ``cfg_clk``
edge B+1. A read of a core register accepted at B or later therefore returns
the value after the write, and one accepted before B the value before it. A
write whose response is never taken, because a configuration reset comes
first, has no effect on the core domain.


Geometry changes
================

A legal write to GEOMETRY with at least one strobe set, even of the present
value, requests a geometry update with the merged value. The core keeps the value of the last request.
The update is applied only at a frame start. When the ingress accepts a frame
start while an update is pending, it holds that segment as given under Held
frame start until the block has drained, then loads the pending value into
ACTIVE_GEOMETRY and writes the segment at the next edge as position 0 of a
frame of the new geometry. The block has drained when every band row is free, no band
read is pending, the broadcast tree is empty and every tile is idle, so the
last windows of the previous frame must have been taken by the MAC arrays.

A write whose write response is taken at least 8 ``clk`` cycles before the
edge that accepts a frame start applies to that frame, unless a configuration
reset discards the update first (see Configuration reset). A write whose response
is taken after that edge applies to the next frame. In between, either frame
may take it. A geometry update never splits a frame and never delays a
segment that is not a frame start.

Once the ingress has accepted a frame start after the last core reset, a
configuration reset requests no update, and it leaves a pending update and its
value as they were. A write whose response was taken before C0 has made its
request, and one whose response was not taken makes none. A pending update is
still applied at the next frame start while GEOMETRY reads its reset value, so
ACTIVE_GEOMETRY then differs from GEOMETRY until software writes GEOMETRY
again. A core reset discards a pending update and loads ACTIVE_GEOMETRY from
GEOMETRY, so a core reset after a configuration reset loads the reset value
unless GEOMETRY was written in between.
A configuration reset before the first frame start after a core reset
discards a pending update and loads the reset value, as given under
Configuration reset.


Memory BIST
===========

A write of 1 to CONTROL.BIST_START requests a march of the eight band macros,
and BUSY reads 1 from then on. The core grants the request at a frame boundary
once the block has drained, that is, while the ingress waits for a frame start
and has not begun writing a frame. A frame start that arrives while a request
is pending is held, as given under Held frame start, until the march has
ended. From the edge after the grant to the edge after the march ends
(B+1555 on a drained block) ``s_axis_tready`` is low.

The march runs on all eight macros at once. When it begins, DONE and FAIL are
cleared, and while it runs FAIL collects the macros that have returned a wrong
read so far. When it ends, DONE is 1, BUSY is 0 and FAIL holds one bit for each
macro that returned a wrong read. The march lasts 1,551 ``clk`` cycles. On a
block that has already drained it begins three ``clk`` edges after the edge B
that takes the write response, so BUSY rises at ``clk`` edge B+1 and falls,
with DONE rising, at B+1554. The band contents are then undefined, but no band row is in use, so the next
frame is not affected. A start written while BUSY is 1 is ignored and gets
OKAY. A start passed to the core while it is in reset is lost, and BUSY and
DONE read 0. A core reset during the march ends it, and BUSY and DONE read 0.
A configuration reset before the first frame start after a core reset does
the same, and also clears the DONE and FAIL of a march that has ended (see
Configuration reset).


Special cases of the ingress
============================

Ingress states
--------------

The ingress waits for a frame start after a core reset and after the last
position of every frame. Otherwise it is inside a frame and expects the
segment of column c and row r.

.. list-table::
   :header-rows: 1
   :widths: 16 16 46 22

   * - State
     - Segment
     - Action
     - STATUS
   * - Waiting for a frame start
     - ``tuser[6]`` = 0
     - Accepted and dropped.
     - DROPPED
   * - Waiting for a frame start
     - ``tuser[6]`` = 1
     - Written as position 0 of a new frame, after any pending BIST run and,
       with an update pending, after the drain and the update.
     - ROW_ERROR when ``tuser[5:0]`` is not 0, LAST_ERROR when ``tlast`` is 1
   * - Inside a frame at (c, r)
     - ``tuser[6]`` = 0
     - Written at (c, r).
     - ROW_ERROR when ``tuser[5:0]`` is not r, LAST_ERROR when ``tlast``
       differs from n = F-1
   * - Inside a frame at (c, r)
     - ``tuser[6]`` = 1
     - Early frame start, see below.
     - EARLY_START

Errors never change what is written or where. After the segment at position
F-1 has been written the ingress waits for a frame start, whether or not that
segment carried ``s_axis_tlast``.

Dropped segments
----------------

An unmarked segment that arrives while the ingress waits for a frame start is
accepted and discarded. This happens after a core reset that interrupts a
frame and when the upstream sends more segments than the frame holds. Each
dropped segment sets DROPPED and counts once. It writes nothing to the band
and produces no window.

Early frame start and zero fill
-------------------------------

A frame start that arrives inside a frame at position n is accepted and held,
as given under Held frame start. The ingress writes a zero segment at every
position from n to F-1 with ``s_axis_tready`` low, one per cycle at most and
subject to backpressure. The
zero segments are read and delivered like any others, so every tile still
sends the full set of windows for that frame, computed with zero rows in place
of the missing ones. The held segment is then treated as a frame start that
arrives while the ingress waits for one. The frame start that caused the fill
sets EARLY_START and counts once.


Resets
======

Core reset
----------

Edge E0 is the first ``clk`` edge that samples ``rst_n`` low, and edge D0 is
the first that samples it high again. Edges E0 to D0-1 sample ``rst_n`` low.
A ``rst_n`` low at a single edge (D0 = E0+1) is a complete reset. Inside the
block the reset is stretched, as the specification describes, so the edges
below hold for any length of reset.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Edges
     - Behaviour
   * - E0 to D0+3
     - ``s_axis_tready`` is low. No segment is accepted.
   * - E0 to E0+2
     - A window that is valid may still be taken. The windows taken are the
       next ones of the interrupted order, without gap or repeat.
   * - E0+3 to the first window of a new frame
     - ``win<k>_valid`` is low for every k.
   * - D0+4 on
     - ``s_axis_tready`` may be high. The ingress waits for a frame start and
       drops unmarked segments.

A core reset alone clears the band, the consumer counts, the read sequence,
the broadcast tree, every tile, STATUS, ERROR_COUNT, BIST_STATUS, a pending
geometry update and a pending or running march. Segments accepted before E0
that have not yet produced all their windows are lost with the windows they
would have produced. The core registers hold their reset values from edge
E0+1 to edge D0+2, and ACTIVE_GEOMETRY follows GEOMETRY over the same edges.
GEOMETRY and the AXI4-Lite port are not affected, and accesses continue
normally. A read returns the reset values of the core registers when it reads
them within that span, and a write whose action on the core domain falls on
one of those edges is lost. After a core reset
the MAC arrays must discard any partial frame, because the window port carries
no frame mark.

Configuration reset
-------------------

Edge C0 is the first ``cfg_clk`` edge that samples ``cfg_rst_n`` low, and
edge C1 is the first that samples it high again. Edges C0 to C1-1 are in
reset. C0 and C1 play the parts for ``cfg_rst_n`` that E0 and D0 play for
``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Edges
     - Behaviour
   * - C0 to C1
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low.
       No address is accepted.
   * - C0 on
     - ``s_axil_bvalid`` and ``s_axil_rvalid`` are low after C0. A response
       not taken at an edge before C0 is lost.
   * - C1+1 on
     - The readies may be high, so an access presented at C1 is accepted at
       C1+1 at the earliest.

A configuration reset alone returns GEOMETRY to its reset value and discards
any write whose response has not been taken, together with its action on the
core domain. Its effect on the core depends on whether the ingress has
accepted a frame start since the last core reset.

- After a frame start, the core is not affected. Its geometry, a pending
  update, STATUS, ERROR_COUNT and the BIST state are kept, and the stream and
  window ports continue without a gap.
- Before the first frame start, the configuration reset also restarts the
  core's copy of the configuration. At every ``clk`` edge after C0 up to the
  ``clk`` edge at C1, ACTIVE_GEOMETRY follows GEOMETRY and so takes its reset
  value, a pending geometry update and a pending BIST request are discarded,
  and the march logic is reset, so a running march ends and BUSY, DONE and
  FAIL read 0, even after a march that had ended. A march stopped this way
  ends at the first ``clk`` edge after C0, and ``s_axis_tready`` rises at
  the second. STATUS and ERROR_COUNT
  are kept, and the ingress goes on accepting segments as before. A frame
  start accepted at one of these edges ends the restart. It is not held for
  the discarded update, and its frame runs in the reset geometry.

The AXI4-Lite master must be reset with ``cfg_rst_n``, because a response it
waits for can be lost.

Power-up
--------

Every register starts at an arbitrary value, so until the configuration
domain's first reset the AXI4-Lite outputs and the requests that the domain
passes to the core are arbitrary too. Both resets must have ended, that is
each pin must be sampled high again after it was low, before the upstream
offers the first frame start. They may come in either order or overlap. After
both, and with no write to GEOMETRY, GEOMETRY and ACTIVE_GEOMETRY read
0x0010_0006, BIST_STATUS reads 0, and frames run in the reset geometry.
STATUS and ERROR_COUNT hold only the segments dropped since the core reset,
and an arbitrary clear request before the configuration domain's first reset
may have cleared those. When the core reset ends first, the copy that it took
from GEOMETRY is replaced by the reset value during the configuration reset,
as given above. A frame start accepted at or before the ``clk`` edge at C0 of
the configuration domain's first reset runs in whatever geometry GEOMETRY
held at power-up, which may be illegal.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two releases of one band row at one edge (its two consumer tiles)
     - The count drops by two at that edge, and the row is free after it.
   * - Two releases of one band row at different edges
     - The count drops by one at each.
   * - A release and a write of one band row
     - They cannot meet. A write needs the row's count at zero and a release
       needs it above zero. A row whose count reaches zero at edge n is
       written again by the macros at edge n+3 at the earliest.
   * - A band read and a band write of one row
     - They cannot meet. A row is read only after it was written at an earlier
       edge, and written again only after every consumer has released it.
   * - A BIST request and a frame start
     - The order is free. Either the march runs first and the frame follows,
       or the frame runs first and the march is granted at the next frame
       boundary. No segment is lost and the march never overlaps a frame.
   * - A configuration reset before the first frame start after a core
       reset, and a frame start accepted at the ``clk`` edge at C0
     - The frame start comes first. The configuration reset then leaves the
       core alone, and the frame runs in the geometry it would have had
       without the reset: the copy's, or a pending update's as given under
       Geometry changes.
   * - The same, with the frame start accepted at a ``clk`` edge after C0 up
       to the one at C1
     - The restart acts at that edge and ends after it. The frame start is
       not held for a discarded update, and its frame runs in the reset
       geometry.
   * - The same, with a pending geometry update, a pending BIST request, a
       grant or a march
     - All are discarded at the first ``clk`` edge after C0. No march is
       granted at an edge at which the restart acts.
   * - A geometry write and a frame start
     - As given under Geometry changes, with the window of 8 ``clk`` cycles in
       which either frame may take it.
   * - Two geometry writes before a frame start
     - The value of the later write is applied.
   * - An AXI4-Lite write and read of one register accepted at one edge
     - The read returns the value before the write.
   * - A STATUS event and a write of 1 to clear the same bit at one core edge
     - The event wins and the bit stays set.
   * - An ingress error and an ERROR_COUNT clear at one core edge
     - The clear applies first and the count reads 1.
   * - A BIST start while BUSY is 1
     - Ignored.
   * - A read of a core register and the write response that clears it, at
       one ``cfg_clk`` edge
     - The read returns the value after the clear.


Scan chains
===========

``scan_en`` is static. It is 0 in functional operation and 1 only while the
chains shift at 100 MHz, with both clock ports driven by the shift clock. The
37 chains are numbered as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock domain
     - Contents
   * - 4k to 4k+3
     - ``clk``
     - Tile k, for k = 0 to 7
   * - 32 to 35
     - ``clk``
     - The top's own core registers
   * - 36
     - ``cfg_clk``
     - The configuration registers


Tile interface
==============

The tile ``wb_tile`` is hardened once and placed eight times. Its ports are
driven only by the top. Every input except ``win_ready`` goes into a register
(the tile input register), and every output leaves from a register.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset from the top's reset register, active low, synchronous.
   * - ``tile_index``
     - in
     - 3
     - This tile's number t, tied at the top.
   * - ``stripe_height``
     - in
     - 3
     - The core's H. It changes only while the tile is idle.
   * - ``row_valid``
     - in
     - 1
     - A segment for this tile is on the row inputs.
   * - ``row_data``
     - in
     - 512
     - The segment.
   * - ``row_image``
     - in
     - 6
     - Its image row r.
   * - ``row_band``
     - in
     - 7
     - Its band row.
   * - ``row_column``
     - in
     - 2
     - The low two bits of the column count since core reset.
   * - ``release_valid``
     - out
     - 1
     - One band row is released, and one slot credit returns.
   * - ``release_band``
     - out
     - 7
     - The band row released.
   * - ``idle``
     - out
     - 1
     - No slot is occupied, no step runs, no release waits and no window is
       held in the tap or output register.
   * - ``win_data``
     - out
     - 576
     - Window, as ``win<t>_data``.
   * - ``win_valid``
     - out
     - 1
     - Window valid.
   * - ``win_ready``
     - in
     - 1
     - Window ready. It drives the load enable of the output register.
   * - ``scan_en``
     - in
     - 1
     - Static scan enable and the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs.

Rows arrive in the order that the specification's read order gives for this
tile, at most one per edge. The top sends a row only while the tile holds a
slot credit, so the tile never receives a row without a free slot. It starts
with 8 credits after reset and gets one back for each release. Each release is
a single cycle of ``release_valid``, at most one per edge, and every band row
delivered to the tile is released exactly once. The tile takes ``rst_n`` into
a register, so its state is cleared from the second edge after the top's
register samples the reset. The window port obeys the rules given under
Windows. The scan chains and the clock gates follow ``scan_en``.
