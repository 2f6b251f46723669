Top ECO stage, third round
==========================

A third ECO round (``make flow-agnel_wb-eco3``, ``flow/agnel_wb/eco3.tcl``)
on the routed database of ``top-eco-2`` and its extracted parasitics, on
twelve threads pinned to twelve cores, and its sign-off
(``signoff run signoff/agnel_wb_eco3.toml``). ``top-eco-2`` left three
classes: hold at FF (-1.9 ps on 3 endpoints of the broadcast tree's stage 2
to L2 paths), slew at two clock gate CLK pins (0.347 ns at FF) and three M2
Rect Only markers on a delay net of the ``gates1`` tap.

The causes, read on ``top-eco-2``
---------------------------------

A scratch session on ``top-eco-2``'s database with its final parasitics
reads the sign-off's slack to 0.1 ps for hold (setup at SS reads -1.1 ps
there against the sign-off's +5.0 ps).

Slew. ``clkbuf_1_1_0_clk_tap_gates1_out`` (BUFx24 at 411.9, 75.6 um) drives
14 clock gates and a dummy load spread from x = 387 to 510 um over 245 um of
M4 and M5 wire at the default width. The slew at its far pins is set by the
wire, not the driver: 345 ps at the two gates of ``g_half[1].u_stage2`` (98 um
away) and 280 to 309 ps at the six L2 gates of pairs 0 and 1 at 447 to 460
um. The late, slow clock of those L2 gates is also what makes the stage 2 to
L2 hold paths the worst at FF: the L2 gates' CLK arrives 130 ps after the
buffer's output.

Rect Only. The tree builder gave the nets between the trunk's stacked BUFx4
delay cells the trunk's ``clock_trunk`` rule (triple width, double spacing).
The markers are on the M2 at the pins of two such nets, each about a micron
long (``clk_delay_gates1_1_out20504``, ``clk_delay_gates1_3_out20559``).

A trial on placement parasitics (scratch, not kept) moved the two far gates
to a BUFx4 half-way: their clock moved 5 ps later at FF and the other L2
gates' up to 19 ps earlier. Placement parasitics read the net's slews at
about 60% of the extracted ones, so the shift after routing was not known in
advance, and hold was to be repaired on the round's own extraction.

The first try
-------------

The first try (committed as ``531deb8`` and ``07aca13``) hung the pins over
320 ps on a BUFx4 half-way to them, took the trunk rule off the 28
delay-chain nets under 5 um, routed the 30 changed nets, extracted, and was
then to add hold buffers on that extraction and route again. Its first route
stopped ten minutes in::

    [ERROR DRT-1231] Pin u_stage1.g_pixel\[2\].u_data.q\[40\]$_DFF_P_/SE does not have access point

on a scan-enable net that the round had not changed. The stage now keeps the
router's output, destroys the wires of the named net too and starts the route
again (up to six times). The second start ran its 24 passes (48 min) and
left 98 markers, 24 of them shorts::

    [WARNING FLW-0988] clock: u_stage1.g_pixel\[2\].u_data.q\[40\]$_DFF_P_/SE has no access point, so net20376 is routed again too
    [WARNING FLW-0975] clock: the route of the changed nets left 98 violations
    [INFO FLW-0970] clock, slow: setup -118.5 ps, hold -65.8 ps
    [INFO FLW-0970] clock, typical: setup 138.4 ps, hold -39.9 ps
    [INFO FLW-0970] clock, fast: setup 169.7 ps, hold -44.5 ps
    [INFO FLW-0971] clock: 60 setup and 346 hold endpoints, 0 slew pins, 0 capacitance pins over

The slew pins were gone, but the markers name the unchanged trunk nets
(``clk_trunk_east_1_out`` 11 times, ``west_1``, ``west_2``, ``east_2`` 7 or 8
times each, ``west_0`` and ``east_0`` 4 times), the rerouted gated net (23)
and the supply (28): shorts such as ``clknet_1_1_0_clk_tap_gates1_out`` to
``clk_trunk_west_2_out`` on M4 at 391.0, 86.3 um and delay nets to data nets
on M5 at 376.8 um. The delay chains stand at every tap along the trunk, so
routing them again made the router rip up the trunk beside them, and its
wide rule did not fit again in the crowded strip. The clock arrival then
moved at every tap (hold -65.8 ps at ``u_band.g_out[0]``, -44.5 ps at
``u_ingress.skid_data[35]``). The hold step asked for 921 buffers at 351
endpoints, and the try was stopped there (23:00), before its second route.

The second try
--------------

The round was cut down to what needs no route next to the trunk: BUFx2
chains at the endpoints within 5 ps of hold at any corner on ``top-eco-2``'s
own extracted parasitics, counted from the slack (9, 12 and 20 ps a buffer
at FF, TT and SS), and a route of only the changed nets. The slew and the
Rect Only markers are left for a round that can route the gated net and the
delay nets without the trunk moving.

The second try ran from 23:06 (``c63d118``). On ``top-eco-2``'s
parasitics six endpoints were within 5 ps, all L2 registers of pairs 0 and
1, and each got one BUFx2::

    [INFO FLW-0985] g_pair[1].u_l2.g_pixel[4].u_data.q[13]$_DFF_P_/D: hold -1.9 ps, setup 531.7 ps, 1 buffers
    [INFO FLW-0985] g_pair[0].u_l2.g_pixel[4].u_data.q[13]$_DFF_P_/D: hold -1.1 ps, setup 530.7 ps, 1 buffers
    [INFO FLW-0985] g_pair[1].u_l2.g_pixel[6].u_data.q[0]$_DFF_P_/D: hold -1.0 ps, setup 509.8 ps, 1 buffers
    [INFO FLW-0986] 6 hold buffers at 6 of 6 endpoints
    [INFO FLW-0974] 11 nets changed

The route stopped again on the same scan-enable pin (DRT-1231), so that pin
lacks an access point whatever the round changes, and the second start ran
its 24 passes (78 min). Its first pass ended at 678 markers for 11 changed
nets and 6 cells, and the last at 306 (89 shorts, 114 metal spacing, 30 Rect
Only), of which 306 lie at x = 350 to 500 um (190) and 200 to 250 um (61),
on the trunk's west nets (``clk_trunk_east_2_out`` 13 times,
``clk_trunk_east_1_out`` 9), the delay chains of ``gates0`` and nets of the
centre strip::

    [WARNING FLW-0975] the route of the changed nets left 306 violations

The try was stopped at 00:26 during its extraction, without a database.

What the two tries show
-----------------------

On this database, the detailed router's first pass rips up and routes again
far more than the changed nets: 678 markers for 11 nets here, 5,504 for
2,177 nets in ``top-eco-2``, whose route then needed 64 passes (2 h 2 min)
to come down to 3. The crowded centre strip around the ``gates1`` tap and
the trunk's west end, where the L2 registers of pairs 0 and 1 stand, is
where most markers stay. A cap of 24 passes is too short for that, and
neither try gave a database to sign off. Why the first pass touches so many
unchanged nets was not traced. One check was made: in ``top-eco-2``'s database
1,469 of 50,034 routed nets have wire points up to a few tens of nanometres
beyond the box of their route guides (pin access past a guide's edge), and
whether the first pass takes up those nets was not checked.

A scratch run of the router's first pass on ``top-eco-2``'s database with
nothing changed (fill taken out as the stage does, ten threads) answers the
main question: the pass alone makes the markers. It reached 116 markers at
80% of the pass (11 min) and then stopped on the same pin::

        Completing 80% with 116 violations.
    [ERROR DRT-1231] Pin u_stage1.g_pixel\[2\].u_data.q\[40\]$_DFF_P_/SE does not have access point

So neither the markers nor the stop come from the round's changes. Any ECO
that routes on this database pays for the router's disturbance of the
unchanged nets, which ``top-eco-2`` needed 64 passes to undo.

What is left
------------

``top-eco-2`` stays the top's best database and ``make signoff`` keeps
using it (``TOP_ECO = eco2``). Its hold at FF, the two slew pins and the
three Rect Only markers stay open in ``signoff/pending`` with their
figures. The next round would:

- let the route run its 64 passes, or keep the unchanged nets out of the
  router's reach (for example by marking their wires fixed), since its first
  pass disturbs them with nothing changed;
- route the gates1 tap's upper gated net and the two delay nets on their own
  only once the trunk beside them can be held fixed (for example by marking
  the trunk nets' wires fixed for the router), since the first try showed
  that the slew buffer itself clears both slew pins;
- keep the hold step on the round's own extracted parasitics.

Flat timing on ``top-eco-2``
----------------------------

``make flat-timing`` was run on ``top-eco-2``'s sign-off outputs in this
session (``TOP_ECO = eco2``). In the functional mode at SS it fails on setup
at the tiles' boundaries (worst -50.3 ps from
``g_pair[1].u_l2.g_pixel[6].u_data.q[17]`` to ``g_tile[2].u_tile``'s
``row_data_q[401]``, where the scratch session above, on the tile's
Liberty view, read at least +63.8 ps for every path from those registers),
and at FF its hold is the sign-off's -1.9 ps::

    worst setup -50.3 g_pair[1].u_l2.g_pixel[6].u_data.q[17]$_DFF_P_/QN g_tile[2].u_tile/row_data_q[401]$_DFF_P_/D
    boundary g_tile[3].u_tile scan setup -12.6 scan_in[12] g_tile[3].u_tile/u_slots.g_slot[1].data[388]$_DFF_P_/SI
    boundary g_tile[4].u_tile windows setup -14.2 win4_ready g_tile[4].u_tile/u_out.win_data[508]$_DFFE_PP_/D
    worst hold -1.9 g_half[0].u_stage2.g_pixel[4].u_data.q[13]$_DFF_P_/QN g_pair[1].u_l2.g_pixel[4].u_data.q[13]$_DFF_P_/D

The row path spends 322 ps between the top's ``_17587_`` (INVx4) and the
tile's first hold buffer ``hold6187``. Why the tile's Liberty view times it
so much faster was not traced in this session. The scan input miss of ``top-eco-1`` (-85.4 ps at
``scan_in[14]``) fell to -12.6 ps once the second round made the 159 ps
HB4xp67 on that input a BUFx2. Of the six sessions, TT passes in both
modes and SS in the shift mode; the functional mode at SS and both modes at
FF fail.
