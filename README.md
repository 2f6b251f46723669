# Agnel-WB

Agnel-WB is the convolution line-buffer tree of one cluster of an inference
accelerator, built in ASAP7 at 1.0625 GHz. It takes 512-bit row segments
(eight pixels of eight INT8 or FP8 channels) on an AXI4-Stream port, keeps
them in a band of eight 128x64 two-port SRAM macros, and sends each segment
over a registered broadcast tree to the one or two tiles that need it. Each of
the eight tiles holds eight rotating row slots and turns them into 3x3 windows
of 576 bits for the MAC array at its south edge, six windows every eight
cycles. An AXI4-Lite port on the half-rate clock sets the image geometry,
reports ingress errors and runs a march BIST of the macros. The design has two
levels: the tile `wb_tile`, hardened once and placed eight times, and the top
`agnel_wb`.

<img src="runs/pictures/wb_tile_placed.png" width="480" alt="placed wb_tile">

The placed tile: slot registers in green, walk control in magenta, tap
register in yellow and window output stage in cyan; rows enter on the north
edge and windows leave on the south edge in lane order.

<img src="runs/pictures/agnel_wb_routed_gds.png" width="800" alt="routed agnel_wb">

The routed top of an earlier run (`top-eco-2`) from its hand-off GDS (M3
to M7): the eight tiles along the south edge, the broadcast strip above them
and the four band macro pairs under the north edge.

**The design is not signed off.** The tile gives SIGNOFF PASS in both modes
at SS, TT and FF ([tile-full-1](runs/tile-full-1.rst)), and did again with
the same figures on the present RTL ([top-full-9](runs/top-full-9.rst)).
The top of the present RTL, `top-full-9`, which `make signoff` rebuilds,
gives SIGNOFF OPEN with the rows of `signoff/pending` (SIGNOFF FAIL before
its slew rows named every corner). Its sign-off passes hold at every corner,
the clocks (port register skew 47.0 ps, clock slew 52.9 ps), routing, DRC,
LVS, the static drop and the gate-level runs, and misses two items: setup by
12.3 ps at SS on six endpoints, and slew at one pin in the strip (0.358 ns
at SS, 0.342 at TT and 0.336 at FF), with two more pins at SS. A run of both
levels with the fixes of those misses' causes, `top-full-10`, met the slew
limit at every pin and tile 0's row inputs flat, but missed setup, hold,
port register skew and clock slew by more than `top-full-9` and was not kept
([top-full-10](runs/top-full-10.rst)).

## Targets and results

Each figure names the run that made it, and each run record names its
commit. The bench figures come from `+test=virus`.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS, TT, FF, tile | 941.176 ps, met | SIGNOFF PASS, worst +42.2 ps (SS) | [tile-full-1](runs/tile-full-1.rst) |
| core clock, setup at SS, TT, FF, top | 941.176 ps, met | -12.3 ps at SS (6 endpoints), +117.8 at TT, +155.3 at FF | [top-full-9](runs/top-full-9.rst) |
| hold at SS, TT, FF | met | tile +5.6 ps (FF); top +5.4 ps at SS, +28.4 at TT, +6.4 at FF | [tile-full-1](runs/tile-full-1.rst), [top-full-9](runs/top-full-9.rst) |
| slew | at most 0.32 ns | tile met; top 3 pins over at SS (worst 0.358 ns), 1 at TT (0.342) and FF (0.336); capacitance met; clock slew 52.9 ps at TT against 60 ps | [top-full-9](runs/top-full-9.rst) |
| port register skew | within 5% of the period | tile 10.0 ps; top 47.0 ps at SS, 40.1 at TT, 36.0 at FF | [top-full-9](runs/top-full-9.rst) |
| ingress throughput | at least 0.995 segments per cycle | 1.0000 | bench `+test=virus`, [tile-full-1](runs/tile-full-1.rst) |
| windows per tile | at least 0.746 per cycle (lowest tile) | 0.7495 | bench `+test=virus`, [tile-full-1](runs/tile-full-1.rst) |
| band read to slot write | at most 7 cycles | 6 cycles on every tile | `make latency` on `+test=virus`, [top-full-9](runs/top-full-9.rst) |
| completing slot write or step end to window | at most 3 cycles | 2 to 3 cycles | `make latency`, [top-full-9](runs/top-full-9.rst) |
| static drop, tile at virus power | 0.4% per rail (0.5% at 1.25 times) | VDD 0.346%, VSS 0.349% | [tile-full-1](runs/tile-full-1.rst) |
| static drop, top at virus power | 2.0% per rail (2.5% at 1.25 times) | VDD 1.849%, VSS 1.486% (3.79% and 3.68% in top-full-1) | [top-full-9](runs/top-full-9.rst) |
| static drop summed at 1.25 times virus power | 3% per rail | VDD 2.743% (17.3 mV), VSS 2.290% (14.4 mV) | `make ir-sum`, [top-full-9](runs/top-full-9.rst) |
| tile utilization | 58% | 58.20% placed, 63.61% routed | [tile-full-1](runs/tile-full-1.rst) |
| tile outline | 2:1, long edges north and south | 124.74 x 62.37 um, 2.0000 | [tile-full-1](runs/tile-full-1.rst) |
| channels between tiles | at most 10 um, plain | 5.292 um, no cell | `make check-top-targets`, [top-full-9](runs/top-full-9.rst) |
| SLVT share | at most 25% of cells at each level | tile 7.98%, top 8.61% (4,071 of 47,261) | [tile-full-1](runs/tile-full-1.rst), [top-full-9](runs/top-full-9.rst) |
| tile cells | about 23,000 (limit 1.5 x 46,000) | 25,335 synthesized | [tile-full-1](runs/tile-full-1.rst) |
| top's own cells | about 16,000 (limit 1.5 x 32,000) | 20,990 synthesized (19,745 without buffers and ties), 47,261 placed | [top-full-9](runs/top-full-9.rst) |
| whole block | about 200,000 placed cells | 271,029 (the top's 47,261 and eight tiles of 27,971, without fill and tap cells), 36% over the estimate | [top-full-9](runs/top-full-9.rst) |
| row slots | 6 to 8 | 8, the only count that sustains the rate at every stripe height | [slots-study](runs/slots-study.rst) |
| top routability | no overflow, routed clean | no overflow; routed clean after 8 passes; DRC passes, with the channel straps' via stacks patched in the floorplan | [top-full-9](runs/top-full-9.rst) |
| scan chains flush | every chain | tile 4 chains, top 37 chains (32 through the tiles) | `make scan-shift-tile scan-shift-top`, [top-full-9](runs/top-full-9.rst) |
| control outputs after reset | none unknown | 14 outputs known in 4 cases | `make reset-xcheck`, [top-full-9](runs/top-full-9.rst) |

## RTL freeze and outlines

The RTL is frozen at commit `0b7e724`, the last change that the first full
runs called for (the ingress registers that load through their D pins). A
later change of the RTL needs a reason from a report, a review or a failing
test. One has followed: the per-pair reset and geometry copies are kept
registers (commit `ec4e433`), because synthesis had merged them into the
sequencer's and flat timing missed the tile's `stripe_height` by 85.0 ps.
The second is the configuration reset's restart of the core's geometry copy
before the first frame start (commit `03a840b`), because a power-up with the
core reset first left the copy with GEOMETRY's power-up content
(`+test=power_up` failed on the RTL before it). The outlines are frozen with it: the tile is 124.740 x 62.370 um
(7,780.0 um2), from 58% utilization of its synthesized area with scan
flip-flops on a 2:1 outline, and the top is 1043.604 x 139.860 um
(145,958.5 um2), set by the tile row and the strip and macro row heights
(specification, Frozen outlines).

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the port and register behaviour
(`doc/interface.rst`), the integration notes (`doc/integration.rst`), the
power workload (`doc/workload.rst`), the memory BIST (`doc/bist.rst`), the static drop record (`doc/static_ir.rst`), the
review table (`doc/design_review.rst`, 72 rows), the reference model and the slot study,
the Murphi models of the band row protocol, the RTL of every unit, the
self-checking testbench (coverage and mutants passing in the sign-off
run), both levels from the committed files to GDS, the tile
signed off, and the project's own checks: scan shift on the final netlists of
both levels, the four-state reset check, the latencies, the tile's outline,
utilization and channels, the SLVT share, the summed static drop and flat
timing across the hierarchy. Each own check fails on a bad input in
`tests/cases` (`make checks-faults`, which CI runs, `make sims-faults`,
`make levels-faults` and `make ir-map-faults`).

Open, each in `signoff/pending` with its figure: the top's setup at SS on
six endpoints (-12.3 ps at worst, a stream data bit behind six hold
buffers) and its slew at one pin in the strip in both modes at
every corner (three pins at SS), in `top-full-9`; and flat timing, which on
`top-full-9` fails on the same slew pins in every session and, in the
functional mode at SS, misses setup by 58.2 ps from the L2 register of pair
0 into tile 0's row inputs and by 45.3 ps from `win0_ready` into tile 0's
output register (review row 33). Flat setup passes at TT and FF, and flat
hold in every session.

Known to be open beyond those rows:

- The fixes tried in `tile-full-3` and `top-full-10` are not in the flow:
  the tile's rows at a minimum input delay of 80 ps, so that the tile pads
  none of them, the tile's views written at input slew budgets, and a slew
  repair at the end of the global route stage. They run at commit
  `95a4682`; `flow/common/slew_repair.tcl` stays in the tree and no flow
  reads it. Before they can be taken in, the top needs the `cfg_clk` root
  and the clock leaf copies mended (review rows 61, 65, 66, 71 and 72).

- The ECO rounds are not part of the build. Their scripts (`mk/eco.mk`,
  `flow/agnel_wb/eco.tcl`, `eco2.tcl`, `eco_session.tcl`, `eco_route.tcl`
  and `signoff/agnel_wb_eco.toml`, `agnel_wb_eco2.toml`) ran on the
  database of `top-full-7` at commit `da7a51a`, where the Makefile
  included `mk/eco.mk` ([top-eco-8](runs/top-eco-8.rst),
  [top-eco-9](runs/top-eco-9.rst)). Neither round reached a sign-off. The
  make variable `TOP_ECO` stays empty, so `make signoff`, the own checks and
  the views read the flow's final database.
- The `cfg_clk` root chain of BUFx4 cells matches the core's latency at SS
  but ends about 50 ps ahead of it at FF, so hold repair pads the crossings
  into `clk`, which then cost setup at SS (review row 61). A root run of
  trunk stages, which scale as the `clk` trunk does, is the fix at the
  cause.
- The clock leaf copies are made after the global route that the second tap
  balance reads, and a copy could take every pin of its driver (review rows
  65 and 66).
- The tile's own hot spots (0.349% of drop) sit on leaf buffers of its
  register tree. Padding them by two sites left the drop at 0.351% and broke
  the tile's slew limit, so it was taken out ([tile-pad-1](runs/tile-pad-1.rst)).
- Review row 33 (`win<k>_ready` into the tiles' output registers, -45.3 ps
  flat in `top-full-9`), row 37 (the tile's scan budget) and the rows that
  wait for the top's sign-off.
- The integration notes and the static drop record give the figures of
  `top-eco-4` and `top-full-7`, whose databases the flow no longer builds,
  where they have not been brought up to `top-full-9`.
- The routed picture above is that of `top-eco-2`.
- At power-up both resets must have ended before the first frame start is
  offered (interface, Power-up). A frame start accepted at or before the
  `clk` edge at C0 of the configuration domain's first reset still runs in
  GEOMETRY's power-up content (review row 67).
- The simulation-only flag that arms the bookkeeping and credit assertions is
  written out in both `wb_bookkeep` and `wb_read_seq`.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, OpenSTA, Yosys
(with its built-in `read_slang`) and KLayout, the ASAP7 platform as installed,
Verilator and Icarus Verilog, Python 3 with `pytest` (and NumPy for the drop
maps), `rumur` for `make model`, and `xvfb-run` (Debian `xvfb`) for the layout
pictures.

## Use

The test command is `make ci`, which `.ci/run` calls: it runs the reference
model's tests, the testbench of both levels with coverage and mutants through
`signoff run --only`, the own checks on their bad inputs, the tile's flow
through placement with the floorplan, scan and constraint checks, the top's
floorplan stage with its floorplan check, and `signoff run --early` on each
level.

| command | what it does |
|---|---|
| `make ci` | the checks above |
| `make signoff` | both levels from the committed files to GDS with their repair rounds, `signoff run` on each, then every own check |
| `make flow-wb_tile-final top-tile-views` | the tile to GDS and its views (LEF, Liberty per corner, GDS) |
| `make flow-agnel_wb-final` | the top to GDS on the tile's views with their input slew limit |
| `make flow-wb_tile-eco tile-eco-limit-views` | the tile's repair round on its routed database, and the repaired tile's views |
| `make flow-agnel_wb-eco3` | the top's repair round on its routed database, with the repaired tile's views |
| `make latency check-tile-targets check-top-targets` | latencies on the virus run, outline, channels, SLVT share |
| `make scan-shift-tile scan-shift-top reset-xcheck` | scan shift through every chain (the top's final netlist, or `SCAN_TOP_NETLIST`), the four-state reset check |
| `make flat-timing ir-sum` | flat timing in every mode and corner, the drop summed over the levels |
| `make ir-maps` | the drop maps per rail under `runs/pictures` |
| `make model` | the Murphi models (outside CI, about three minutes) |
| `make views views-pictures` | the hand-off views of both levels under `build/views`, and pictures from their GDS |
| `make band-liberty` | the band macro's view without its placeholder power, for the sign-off |

Every flow stage keeps a database and a stamp of its inputs' content, so a
changed input redoes only its stage and those after it. Build output goes to
`build/`, which may be a link to a cache folder. From an empty build folder
the tile's flow takes about 1 h 7 min on eight threads with its views (43
min of detailed routing), and the top's 2 h 48 min, 55 min of it in
detailed routing on fourteen threads (`top-full-9`). Other jobs on the
machine lengthen both. Each level's sign-off takes about 16 and 38
minutes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of both levels, one module a file |
| `tb/` | the testbench and the band macro's model with its fault hook |
| `model/` | the Python reference model, the slot study and the Murphi models |
| `doc/` | specification, interface, integration notes and review table |
| `flow/` | ORFS configuration, SDC by mode, floorplan, power-grid, scan and clock scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks and the drop map |
| `tests/cases/` | the bad inputs each own check is seen to fail on |
| `runs/` | run records, the table of runs, pictures and `signoff.csv` |

