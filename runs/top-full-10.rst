Top tenth full run
==================

The top from synthesis to GDS at commit ``95a4682`` on the views of
``tile-full-3``, with ``make flow-agnel_wb-final`` (every stage ran again,
since the top's configuration changed), then ``signoff run
signoff/agnel_wb.toml -j 10`` and ``make flat-timing``. The run was not
kept at first: it reached the slew and flat timing figures that it was made
for, and missed the sign-off's setup, hold, port register skew and clock
slew by more than ``top-full-9`` did, so the flow of both levels went back to
commit ``6c4a9a3``. It came back with commit ``95a4682``'s flow as the base
of the top's repair round ``top-eco-10``, which mends those four misses. Three changes separate it from ``top-full-9``, each for a cause
found there:

- The tile's views take each input's setup at its slew budget (0.32 ns on
  the rows, 80 ps on ``win_ready``) and hold at an ideal edge. At an ideal
  edge the view had shown tile 0's row paths 55 ps shorter than flat timing
  did (review row 64).
- The tile no longer pads its row inputs for hold, which cost the strip's
  long rows over 100 ps at SS; the top pads the short ones (review row 71).
- The global route stage repairs slew again after its timing repair (review
  row 72).

Flow
----

=============================== ====================== ======================
 stage                           ``top-full-9``         this run
=============================== ====================== ======================
 synthesis to floorplan          5 min                  3 min 13 s
 placement                       38 min                 34 min 31 s
 clock tree                      26 min                 24 min 23 s
 global route                    29 min                 34 min 33 s
 detailed route                  55 min                 57 min 38 s
 final stage                     15 min                 16 min 9 s
=============================== ====================== ======================

The tree stage's hold repair found 9,050 endpoints under its 25 ps margin,
most of them rows into the tiles, whose views now carry the hold that the
tile no longer pads (a row's hold arc at SS went from 73 ps to 177 ps), and
it took them to -20.5 ps at worst on global-route parasitics::

    [INFO RSZ-0046] Found 9050 endpoints with hold violations.
        final |       1 |       2 |            0 |    +1.5% | -20.516 | -20.516 | u_ingress.status_clear_seen$_DFF_P_/D

The global route had no overflow (15.70% of the resources used). The stage's
timing repair ended at +0.3 ps of setup and 25.0 ps of hold, and the slew
repair behind it took the pins over the limit from 29 to none, at a cost in
setup on the stage's estimate::

    [INFO FLW-0992] before the slew repair: 29 slew and 0 capacitance pins over
    worst slack max -22.9
    [INFO RSZ-0034] Found 188 slew violations.
    [INFO RSZ-0038] Inserted 236 buffers in 178 nets.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    [INFO FLW-0993] after the slew repair: 0 slew and 0 capacitance pins over
    worst slack max -33.2

The detailed route converged in eight passes (21,048, 3,092, 2,263, 77, 21,
20, 20 and 0 violations), and the flow's final report reads no slew,
capacitance or fanout violation and setup -36.8 ps at SS (-209.8 ps in all).
The whole block was built in 2 h 50 min from synthesis.

Sign-off
--------

``signoff run signoff/agnel_wb.toml -j 10`` with the pending rows of
``top-full-9``, 55 min 8 s beside the flat timing and the scan shift::

    FAIL  electrical   13 of 19 items passed, 412 s
            fail pending/slew/func/SS: nothing fails under the pending row agnel_wb:electrical:slew/func/SS: remove the row
    FAIL  slack        33 of 36 items passed, 415 s
            fail hold/func/SS: -0.008897 ns (at least 0), u_ingress.error_count[8]$_SDFFE_PP0P_/QN to u_cfg.s_axil_rdata[8]$_SDFFCE_PN0P_/D; 4 of 18312 endpoints miss, by 0.01994 ns in all
            fail setup/func/SS: -0.03684 ns (at least 0), u_cfg.bist_request$_SDFF_PN0_/QN to u_ingress.bist_requested$_SDFFE_PP0P_/D; 14 of 18312 endpoints miss, by 0.2477 ns in all
    FAIL  clocks       13 of 16 items passed, 981 s
            fail port_skew/func/SS/clk: 0.049995 ns (at most 0.047059), u_ingress.skid_data[83]$_DFFE_PP_/CLK at 0.5936, mean 0.6436; 58 of 1086 port registers over
            fail slew/func/TT: 126.23 ps (at most 60), g_pair[0].u_l2.g_pixel[6].u_data.q[19]$_DFF_P_/CLK; 15 of 6656 pins over
    PASS  lvs          7 of 7 items passed, 1027 s
    PASS  ir           2 of 2 items passed, 1622 s
    PASS  routing      5 of 5 items passed, 2332 s
    PASS  drc          3 of 3 items passed, 3296 s
    SIGNOFF FAIL agnel_wb (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels, record; not applicable: frozen, antenna, rebuilt, faults

Every pin meets the slew limit in both modes at every corner, so the
electrical item fails only on its six pending rows, which name pins that no
longer miss. Bench, coverage, mutants, equivalence, crossings, gate-level
runs, grid, power (223.1 mW), placement, the static drop, routing, DRC and
LVS pass. ``make scan-shift-top`` shifts through all 37 chains (1,975 s), and
``make check-top-targets`` passes (channels 5.292 um and empty, SLVT 8.12%).

Flat timing (``make flat-timing``, the functional mode at SS) meets setup at
every tile's row inputs, by 151.1 ps at tile 0 and by 185.8 ps or more at
the others, where ``top-full-9`` missed by 58.2 ps. ``win<k>_ready`` misses
by 24.7 ps at worst (tile 3; tile 0 at -20.1 ps), against -45.3 ps::

    boundary g_tile[0].u_tile rows setup 151.1 g_pair[0].u_l2.g_pixel[7].u_data.q[22]$_DFF_P_/QN g_tile[0].u_tile/row_data_q[470]$_DFF_P_/D
    boundary g_tile[0].u_tile windows setup -20.1 win0_ready g_tile[0].u_tile/u_out.win_data[448]$_DFFE_PP_/D
    worst setup -36.8 u_cfg.bist_request$_SDFF_PN0_/QN u_ingress.bist_requested$_SDFFE_PP0P_/D

The six sessions ran beside the sign-off. Both modes pass at TT. At
SS they fail on the sign-off's setup and hold misses. At FF they fail on the
tile's 28 slew pins in each copy (224 pins) and on hold at -6.3 ps from
``g_pair[2].u_l2.out_image_row[5]`` into tile 4's ``row_image_q[5]``, a row
that the top padded against the view's hold value, which leaves out the 5%
derates (review row 64)::

    flat timing func FF: FAIL, 2 of the checks above
    FAIL slack hold -6.3 ps
    FAIL slew: 224 pins over their limit

============================= ====================== ======================
 item                          ``top-full-9``         this run
============================= ====================== ======================
 slew over 0.32 ns             3 pins at SS, 1 at     none
                               TT and FF
 flat setup, tile rows         -58.2 ps (tile 0)      +151.1 ps (tile 0)
 flat setup, ``win<k>_ready``  -45.3 ps (tile 0)      -24.7 ps (tile 3)
 setup at SS, sign-off         -12.3 ps (6)           -36.8 ps (14)
 hold at SS                    +5.4 ps                -8.9 ps (4)
 port register skew at SS      47.0 ps                50.0 ps (limit 47.06)
 clock slew at TT              52.9 ps                126.2 ps (15 pins)
 placed cells of the top       47,261                 50,054
 cells of both levels          271,029                259,750
 SLVT share of the top         8.61%                  8.12%
============================= ====================== ======================

Diagnosis
---------

- The setup miss is the ``cfg_clk`` to ``clk`` bit of review row 61:
  ``u_cfg.bist_request`` reaches ``u_ingress.bist_requested`` through 22
  BUFx2 hold buffers (about 600 ps at SS), which the flow's hold repair
  put there because the ``cfg_clk`` root chain ends ahead of the core's
  latency at FF (review row 61). The other 13 endpoints and the hold misses into
  ``u_cfg.s_axil_rdata`` are crossings of the same two clocks.
- The port register skew is set by the skid registers, which the clock hook
  places 25 ps ahead of the mean on purpose; the tap balance on
  global-route parasitics left them a further 25 ps early on the routed
  wire.
- The 15 clock pins over the slew limit are the loads of a leaf copy
  (``..._gated_clk_far``) that the clock hook made after the global route
  that the tap balance reads, review rows 65 and 66.
- The top's cells rose by 2,793, mostly hold buffers on the short rows,
  which the tile no longer pads; both levels together hold 11,279 cells
  fewer.

The four misses sit on the ``cfg_clk`` crossings, the skid registers'
clock and a clock leaf copy, none of which the three changes touch
directly. Whether the tree stage's hold repair, which now met the rows' hold
too, added to the crossings' padding was not analysed. Each miss is worse
than in ``top-full-9``, whose figures the pending rows hold, so the run is
not kept. The next run of the top needs the ``cfg_clk`` root and the
leaf copies mended (review rows 61, 65 and 66) before the three changes
above can be taken into the design.
