Tile repair round on tile-full-3
================================

The tile's repair round (``make flow-wb_tile-eco``, ``flow/wb_tile/eco.tcl``,
``signoff/wb_tile_eco.toml``) on the routed database and extracted
parasitics of ``tile-full-3``, the tile of commit ``95a4682``, which the
build makes again. It mends the one item that kept ``tile-full-3`` from
SIGNOFF PASS: 28 loads of one net at 0.324 ns of slew at FF.

Cause
-----

The net is the window register's load enable, ``net3319``: 115 loads (57
NOR2x1 and 58 AO21x1, R flavour) on one BUFx24 in L flavour, across the
tile's width. Its far pins read 0.297 ns at SS and 0.324 ns at FF. The fast
corner's input pins are more capacitive than the slow corner's, and on a
net whose edge is set by its wire and loads rather than by its driver that
outweighs the faster driver. The flow's slew repair judges SS with a margin,
and the repair at the end of the global route stage found no pin over the
limit on global-route parasitics. Scratch sessions on the sign-off's
netlist and FF parasitics tried flavours only::

    base                          323.97 ps
    driver in SL flavour          322.62 ps
    driver and its OR2 in SL      322.66 ps
    loads in L / SL / R flavour   335.30 / 347.19 / 322.66 ps

so the net needs a second driver.

Fix
---

Each net with a pin over the slew limit in the round's session (SS, TT and
FF on the extracted parasitics) gets a copy of its driver, fed from the
driver's input, at the centre of the loads that are at least half as far
from the driver as the worst pin; those loads move to the copy. Only the new
cell is legalised, and only the changed nets are routed again::

    [INFO FLW-0953] net3319: 72 of 115 loads of place3324 (BUFx24_ASAP7_75t_L) on a copy at 118.6, 7.6 um
    [INFO FLW-0974] 3 nets changed: net3319, _23727_, slew_eco_1_out

The first try named the copy's net as the copy itself (``slew_eco_1``). The
extracted parasitics then list both under one name, and every inner node of
the net (``slew_eco_1:825``) was read as a pin of the instance and dropped,
with 1,001 warnings (STA-1652) in the round's own report. The net now takes
a name of its own, and the round ran again from the start.

Result
------

The round took 24 min 6 s on eight threads (``wb_tile.eco.done: 1446 s``),
most of it the detailed route: the router's passes over the whole tile read
79, 55, 54 and then no violation. The round's own session on the extracted
result::

    [INFO FLW-0971] start: 0 setup and 0 hold endpoints, 28 slew pins, 0 capacitance pins over
    [INFO FLW-0971] eco: 0 setup and 0 hold endpoints, 0 slew pins, 0 capacitance pins over

``make tile-eco-limit-views`` wrote the repaired tile's views, one corner a
session, into ``build/wb_tile/eco`` (121 s), beside its GDS. The top's flow
keeps the views of ``tile-full-3``; its repair round and sign-off read these.

``signoff run signoff/wb_tile_eco.toml -j 7 --record`` (18 min), after a
first run that passed every check but the record, which had no row yet::

    PASS  frozen       5 of 5 items passed, 145 s
    PASS  electrical   13 of 13 items passed, 106 s
    SIGNOFF PASS wb_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

=========================== ====================== ======================
 item                        ``tile-full-3``        this round
=========================== ====================== ======================
 worst slew at FF            0.324 ns (28 pins)     0.3027 ns
 worst slew at SS            0.297 ns               0.2814 ns (another pin)
 setup at SS                 +38.2 ps               +34.2 ps
 hold (FF)                   +5.6 ps                +5.6 ps
 placed cells                26,212                 26,213
 cell area                   4,542.7 um2            4,543.1 um2
 drop VDD / VSS              0.346% / 0.348%        0.346% / 0.349%
 verdict                     SIGNOFF OPEN           SIGNOFF PASS
=========================== ====================== ======================

The round's port register skew is 10.5 ps (FF) and its clock slew 30.2 ps
(TT); the record of ``tile-full-3`` does not give them.

``make check-tile-targets`` (outline 124.740 x 62.370 um, 58.20% placed,
SLVT 8.50%) and ``make scan-shift-tile`` (4 chains, 167 s) pass on the
round's database and netlist. The setup path that lost 4 ps was not read.
