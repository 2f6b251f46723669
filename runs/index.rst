Runs
====

Every run that decided something, in order. Timing is at SS with 5% derates
and 28 ps setup uncertainty; before a clock tree the clocks are ideal. Hold
is the worst hold slack in the same session. Overflow is the global router's
total, where it was run. The DRC count is the detailed router's violations
at the last iteration seen.

========================= ================ ========= ======== ========== ========== ====== =================================
 run                      stage reached    WNS (ps)  TNS (ps) hold (ps)  overflow   DRC    area
========================= ================ ========= ======== ========== ========== ====== =================================
 slots-study              reference model  n/a       n/a      n/a        n/a        n/a    n/a (SLOTS = 8)
 top-clock-gates          synthesis        n/a       n/a      n/a        n/a        n/a    top cells 29,390 to 19,749
 tile-place-1             detail placement 0         0        +8.3       not run    n/a    4,297 um2 cells, 58.2% of core
 tile-route-1             detailed route   0         0        -6.9 (FF)  0          14     4,926 um2 cells, 67% of core
 top-place, run 1         detail placement -181.0    -2,127.7 -23.7      not run    n/a    68,868 um2 with macros, 53%
 top-place, run 3         detail placement 0         0        -20.5      603        n/a    27,189 cells placed
 top-place-fenced         global route      0         0        -20.1      13,818     n/a    worse; not kept
 mutants-1                RTL              n/a       n/a      n/a        n/a        n/a    n/a (27/30, 19/20 top)
 top-cts-trial            global route     -191.9    -2,567   -6.4       0          n/a    gate enables missed; RTL fix
 tile-full-1              sign-off         +42.2     0        +5.6 (FF)  0          0      4,668 um2 cells, 63.6% of core
 top-full-1               sign-off         +0.2      0        -36.2 (TT) 0          1      41,824 own cells, 5,673 um2
 top-grid                 detail placement n/a       n/a      n/a        not run    n/a    drop 3.11/2.88% to 1.48/1.57%
 top-clock-trunk          clock tree       -51.5     n/a      +12.7      n/a        n/a    3,082 hold buffers (10,204)
 tile-pad-1               sign-off         +26.6     0        +6.1 (FF)  0          0      drop 0.351%; slew failed, reverted
 top-full-2               detailed route   -96.1     -207.5   n/a        0          6,883  35,002 own cells at global route
 top-full-3               sign-off         -27.1     -62.3    -67.8 (FF) 0          0      35,675 own cells; drop 2.94/2.36%
 top-full-4               sign-off         -21.8     -196.8   -77.8 (FF) 0          0      36,422 own cells; drop 1.85/1.61%
 top-full-5               sign-off         -120.2    -2,527   -90.4 (FF) 0          0      44,195 own cells; drop 2.26/1.61%
 top-eco-1                sign-off (ECO)   -72.7     -2,852   -45.3 (FF) 0          0      43,578 own cells; drop 1.85/1.61%
 top-eco-2                sign-off (ECO)   +5.0      0        -1.9 (FF)  n/a        6      44,659 own cells; drop 1.85/1.61%
 top-eco-3                detailed route   n/a       n/a      n/a        n/a        306    stopped; 98 and 306 markers, not kept
 top-eco-4                sign-off (ECO)   +3.1      0        +4.1 (FF)  n/a        0      44,659 own cells; 1,808 slew pins
 top-eco-5                detailed route   n/a       n/a      -24.0 (FF) n/a        23,008 stopped; 2,637 buffers, not kept
 top-eco-6                detailed route   -159.2    -5,827   -11.1 (FF) n/a        1      1,844 slew pins; not kept
 top-full-6               sign-off         +18.1     0        -37.0 (FF) 0          0      47,665 placed cells; 0 slew pins
 top-eco-7                detailed route   -5.4      n/a      -13.0 (SS) n/a        323    213 cells added; not kept
 top-full-7               sign-off         -23.2     -49.3    +11.3 (SS) 0          0      47,983 placed cells; 1 slew pin
 top-eco-8                ECO, flow report +7.1      0        +11.3 (SS) n/a        n/a    11 cells swapped; sign-off stopped
 top-eco-9                detailed route   n/a       n/a      n/a        n/a        141    1 buffer; DRT-1231, not finished
 top-full-8               detailed route   -0.2      n/a      +11.6      0          2,010  47,261 cells at global route; stopped
 top-full-9               sign-off         -12.3     -32.5    +5.4 (SS)  0          0      47,261 placed cells; 3 slew pins
 tile-full-2              sign-off         +42.7     0        -10.0 (FF) 0          0      4,540 um2 cells; 42 slew pins, not kept
 tile-full-3              sign-off         +38.2     0        +5.6 (FF)  0          0      4,543 um2 cells; 28 slew pins at FF
 top-full-10              sign-off         -36.8     -247.7   -8.9 (SS)  0          0      50,054 placed cells; not kept
 tile-eco-1               sign-off (ECO)   +34.2     0        +5.6 (FF)  n/a        0      26,213 placed cells; SIGNOFF PASS
 top-eco-10               sign-off (ECO)   +4.4      0        +5.4 (FF)  n/a        0      50,121 placed cells; FAIL on a goal only
========================= ================ ========= ======== ========== ========== ====== =================================

Records
-------

- `slots-study <slots-study.rst>`_
- `top-clock-gates <top-clock-gates.rst>`_
- `tile-place-1 <tile-place-1.rst>`_
- `tile-route-1 <tile-route-1.rst>`_
- `top-place <top-place.rst>`_
- `top-place-fenced <top-place-fenced.rst>`_
- `mutants-1 <mutants-1.rst>`_
- `top-cts-trial <top-cts-trial.rst>`_
- `tile-full-1 <tile-full-1.rst>`_
- `top-full-1 <top-full-1.rst>`_
- `top-grid <top-grid.rst>`_
- `top-clock-trunk <top-clock-trunk.rst>`_
- `tile-pad-1 <tile-pad-1.rst>`_
- `top-full-2 <top-full-2.rst>`_
- `top-full-3 <top-full-3.rst>`_
- `top-full-4 <top-full-4.rst>`_
- `top-full-5 <top-full-5.rst>`_
- `top-eco-1 <top-eco-1.rst>`_
- `top-eco-2 <top-eco-2.rst>`_
- `top-eco-3 <top-eco-3.rst>`_
- `top-eco-4 <top-eco-4.rst>`_
- `top-eco-5 <top-eco-5.rst>`_
- `top-eco-6 <top-eco-6.rst>`_
- `top-full-6 <top-full-6.rst>`_
- `top-eco-7 <top-eco-7.rst>`_
- `top-full-7 <top-full-7.rst>`_
- `top-eco-8 <top-eco-8.rst>`_
- `top-eco-9 <top-eco-9.rst>`_
- `top-full-8 <top-full-8.rst>`_
- `top-full-9 <top-full-9.rst>`_
- `tile-full-2 <tile-full-2.rst>`_
- `tile-full-3 <tile-full-3.rst>`_
- `top-full-10 <top-full-10.rst>`_
- `tile-eco-1 <tile-eco-1.rst>`_
- `top-eco-10 <top-eco-10.rst>`_
