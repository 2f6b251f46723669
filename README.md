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

**The design is not signed off.** `make signoff` builds the tile of
[tile-full-3](runs/tile-full-3.rst) and the top of
[top-full-10](runs/top-full-10.rst), and then a repair round on each routed
database: [tile-eco-1](runs/tile-eco-1.rst), which gives SIGNOFF PASS in
both modes at SS, TT and FF, and [top-eco-10](runs/top-eco-10.rst), whose
sign-off passes every check of the design: setup (+4.4 ps at SS), hold,
slew, capacitance, the clocks (port register skew and clock slew), the
static drop, routing, DRC, LVS and the gate-level runs. That sign-off gave
SIGNOFF FAIL on one goal of its own configuration, which allowed no removed
cell while the round replaces three clock leaf drivers by their copies; the
goal now allows the three, and the full sign-off has not been run again
with it. Flat timing across the hierarchy
still misses setup at SS by 18.2 ps from `win3_ready` into tile 3's output
register (review row 33) and stands in `signoff/pending`, while every
tile's row inputs meet setup flat by at least 151.5 ps.

## Targets and results

Each figure names the run that made it, and each run record names its
commit. The bench figures come from `+test=virus`.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS, TT, FF, tile | 941.176 ps, met | SIGNOFF PASS, worst +34.2 ps (SS) | [tile-eco-1](runs/tile-eco-1.rst) |
| core clock, setup at SS, TT, FF, top | 941.176 ps, met | +4.4 ps at SS, +135.8 at TT, +169.8 at FF | [top-eco-10](runs/top-eco-10.rst) |
| hold at SS, TT, FF | met | tile +5.6 ps (FF); top +11.8 ps at SS, +19.1 at TT, +5.4 at FF | [tile-eco-1](runs/tile-eco-1.rst), [top-eco-10](runs/top-eco-10.rst) |
| slew | at most 0.32 ns | tile met (0.3027 ns at FF); top met (0.2844 ns at SS); capacitance met; clock slew 51.2 ps at TT against 60 ps | [tile-eco-1](runs/tile-eco-1.rst), [top-eco-10](runs/top-eco-10.rst) |
| port register skew | within 5% of the period | tile 10.5 ps; top 43.0 ps at SS, 31.2 at TT, 32.5 at FF | [tile-eco-1](runs/tile-eco-1.rst), [top-eco-10](runs/top-eco-10.rst) |
| ingress throughput | at least 0.995 segments per cycle | 1.0000 | bench `+test=virus`, [tile-eco-1](runs/tile-eco-1.rst) |
| windows per tile | at least 0.746 per cycle (lowest tile) | 0.7495 | bench `+test=virus`, [tile-eco-1](runs/tile-eco-1.rst) |
| band read to slot write | at most 7 cycles | 6 cycles on every tile | `make latency` on `+test=virus`, [top-eco-10](runs/top-eco-10.rst) |
| completing slot write or step end to window | at most 3 cycles | 2 to 3 cycles | `make latency`, [top-eco-10](runs/top-eco-10.rst) |
| static drop, tile at virus power | 0.4% per rail (0.5% at 1.25 times) | VDD 0.346%, VSS 0.349% | [tile-eco-1](runs/tile-eco-1.rst) |
| static drop, top at virus power | 2.0% per rail (2.5% at 1.25 times) | VDD 1.83%, VSS 1.47% (3.79% and 3.68% in top-full-1) | [top-eco-10](runs/top-eco-10.rst) |
| static drop summed at 1.25 times virus power | 3% per rail | VDD 2.722% (17.15 mV), VSS 2.278% (14.35 mV) | `make ir-sum`, [top-eco-10](runs/top-eco-10.rst) |
| tile utilization | 58% | 58.20% placed, 61.91% routed | [tile-eco-1](runs/tile-eco-1.rst) |
| tile outline | 2:1, long edges north and south | 124.74 x 62.37 um, 2.0000 | [tile-eco-1](runs/tile-eco-1.rst) |
| channels between tiles | at most 10 um, plain | 5.292 um, no cell | `make check-top-targets`, [top-eco-10](runs/top-eco-10.rst) |
| SLVT share | at most 25% of cells at each level | tile 8.50%, top 8.12% (4,068 of 50,120) | [tile-eco-1](runs/tile-eco-1.rst), [top-eco-10](runs/top-eco-10.rst) |
| tile cells | about 23,000 (limit 1.5 x 46,000) | 25,335 synthesized, 26,213 placed | [tile-eco-1](runs/tile-eco-1.rst) |
| top's own cells | about 16,000 (limit 1.5 x 32,000) | 20,990 synthesized (19,745 without buffers and ties), 50,121 placed | [top-eco-10](runs/top-eco-10.rst) |
| whole block | about 200,000 placed cells | 259,825 (the top's 50,121 and eight tiles of 26,213, without fill and tap cells), 30% over the estimate | [top-eco-10](runs/top-eco-10.rst) |
| row slots | 6 to 8 | 8, the only count that sustains the rate at every stripe height | [slots-study](runs/slots-study.rst) |
| top routability | no overflow, routed clean | no overflow; routed clean after 8 passes, the repair round's changed nets after 7; DRC passes, with the channel straps' via stacks patched in the floorplan | [top-full-10](runs/top-full-10.rst), [top-eco-10](runs/top-eco-10.rst) |
| scan chains flush | every chain | tile 4 chains, top 37 chains (32 through the tiles) | `make scan-shift-tile scan-shift-top`, [tile-eco-1](runs/tile-eco-1.rst), [top-eco-10](runs/top-eco-10.rst) |
| control outputs after reset | none unknown | 14 outputs known in 4 cases | `make reset-xcheck`, [top-eco-10](runs/top-eco-10.rst) |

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
review table (`doc/design_review.rst`, 73 rows), the reference model and the slot study,
the Murphi models of the band row protocol, the RTL of every unit, the
self-checking testbench (coverage and mutants passing in the sign-off
run), both levels from the committed files to GDS, the tile
signed off, and the project's own checks: scan shift on the final netlists of
both levels, the four-state reset check, the latencies, the tile's outline,
utilization and channels, the SLVT share, the summed static drop and flat
timing across the hierarchy. Each own check fails on a bad input in
`tests/cases` (`make checks-faults`, which CI runs, `make sims-faults`,
`make levels-faults` and `make ir-map-faults`).

Open, in `signoff/pending` with its figure: flat timing, which on
`top-eco-10` misses setup in the functional mode at SS by 18.2 ps from
`win3_ready` into tile 3's output register, and by up to 17.4 ps on six
other tiles' `win<k>_ready` (review row 33), with every tile's row inputs
met. FLAT_OTHERS

Known to be open beyond those rows:

- The repair rounds mend on the routed databases what the flow's own
  estimates missed, and the causes stay in the flow: the `cfg_clk` root
  chain of BUFx4 cells matches the core's latency at SS but ends about 50
  ps ahead of it at FF, so hold repair pads the crossings into `clk`, which
  then cost setup at SS (review row 61); the tap balance on global-route
  parasitics left the pair 0 skid tap about 20 ps further ahead than its
  offset (row 60); and the clock leaf copies are made after the global
  route that the balance reads, so a copy can take every pin of its driver
  or leave far pins on a long wire (rows 65 and 66). A full run of the top
  meets them again, and its repair round then mends what it can.
- Against `top-full-9`, the top's hold at TT (+19.1 ps) and FF (+5.4 ps)
  is lower than +28.4 and +6.4 ps, on a skid register of pair 1 whose leaf
  driver the repair round replaced after its hold repair (the worst over the
  three corners is +5.4 ps in both), and the top holds 2,860 placed cells
  more, mostly hold buffers on the short rows that the tile no longer pads;
  both levels together hold 11,204 fewer ([top-eco-10](runs/top-eco-10.rst)).
- `hold_buffers` in `flow/common/eco_route.tcl` names each buffer's net
  from the counter that names the buffer, so the top's round renames the
  nets that share a cell's name before it routes them.
- The ECO rounds of `top-full-7` are not part of the build. Their scripts
  (`mk/eco.mk`, `flow/agnel_wb/eco.tcl`, `eco2.tcl` and
  `signoff/agnel_wb_eco.toml`, `agnel_wb_eco2.toml`) ran on that run's
  database at commit `da7a51a`, where the Makefile included `mk/eco.mk`
  ([top-eco-8](runs/top-eco-8.rst), [top-eco-9](runs/top-eco-9.rst)). The
  procedures that they share with the repair rounds now lie in
  `flow/common`.
- The tile's own hot spots (0.349% of drop) sit on leaf buffers of its
  register tree. Padding them by two sites left the drop at 0.351% and broke
  the tile's slew limit, so it was taken out ([tile-pad-1](runs/tile-pad-1.rst)).
- Review row 33 (`win<k>_ready` into the tiles' output registers, -18.2 ps
  flat in `top-eco-10`), row 37 (the tile's scan budget) and the rows that
  wait for the top's sign-off.
- The integration notes and the static drop record give the figures of
  `top-eco-4` and `top-full-7`, whose databases the flow no longer builds,
  where they have not been brought up to `top-eco-10`.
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
the tile's flow takes about 1 h 7 min on eight threads with its views (49
min of detailed routing, `tile-full-3`) and its repair round 24 min, and
the top's flow 2 h 50 min, 58 min of it in detailed routing on fourteen
threads (`top-full-10`), and its repair round 1 h 22 min on eight. Other
jobs on the machine lengthen them. Each level's sign-off takes about 18
and 55 minutes.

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

