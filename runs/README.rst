Runs
====

One row for each run that decided something. Slacks are at SS with 5% OCV
(10% on the SRAMs) and 30 ps of setup uncertainty, on wires estimated from
placement, with ideal clocks up to placement and the built tree after it.
Hold is the worst hold slack at the stage named. Overflow counts the
overflowing edges of a global route after detailed placement, and for the
route runs the edges left over the reserved capacity after the flow's own
global route and repair. The SRAM views
are typical only, so slacks on SRAM pins are estimates. Areas are the core
and the placed cells without taps, from the LEF sizes. The record of each run
is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - real1
     - uncommitted, on ``0c227a3``
     - global placement
     - -86
     - -22.6
     - +30
     - 23
     - not run
     - core 64,931, cells 16,726
     - ``first_floorplan.rst``
   * - real2
     - uncommitted, on ``0c227a3``
     - global placement, then detailed placement
     - -407, -93 detailed
     - -17.2, -11.8 detailed
     - +30
     - 47
     - not run
     - core 64,951, cells 16,749
     - ``first_floorplan.rst``
   * - real3
     - uncommitted, on ``0c227a3``
     - global placement, keep-out 3.24 um (rejected)
     - -611
     - -24.9
     - not run
     - 66
     - not run
     - core 64,951, cells 16,746
     - ``first_floorplan.rst``
   * - real2, tree 1
     - uncommitted, on ``0c227a3``
     - clock tree, SRAMs on their gate outputs
     - -514
     - -446
     - -372 (FF)
     - not run
     - not run
     - 23,929 hold buffers added
     - ``clock_tree_trial.rst``
   * - real2, tree 2
     - uncommitted, on ``0c227a3``
     - clock tree, SRAMs behind a buffer at the pin
     - -30 (clk group)
     - not run
     - -18 (FF)
     - not run
     - not run
     - 7,447 hold buffers added
     - ``clock_tree_trial.rst``
   * - ci1
     - uncommitted, on ``0c227a3``
     - global placement, all CI checks; equivalence failed
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - core 64,787, cells 16,649
     - ``ci_flow.rst``
   * - ci2
     - uncommitted, on ``1101b09``
     - global placement, all CI checks passed
     - -75
     - -1.54
     - +32
     - 20
     - not run
     - core 65,156, cells 16,834
     - ``ci_flow.rst``
   * - halo2
     - uncommitted, on ``1101b09``
     - global placement, keep-out beside macros 2.16 um (kept)
     - -53
     - -0.89
     - +31
     - 11
     - not run
     - core 65,156, cells 16,827
     - ``ci_flow.rst``
   * - pins3
     - uncommitted, on ``1101b09``
     - global placement, ``clk`` at the middle of the west edge
     - -149
     - -12.6
     - +5
     - 26
     - not run
     - core 65,156, cells 16,863
     - ``ci_flow.rst``
   * - ci3
     - ``47be195``
     - global placement, all CI checks passed
     - -95
     - -3.18
     - +4
     - 17
     - not run
     - core 65,857, cells 17,202
     - ``ci_flow.rst``
   * - ci4
     - ``47be195``
     - global placement, scan outputs gated, all CI checks passed
     - -53
     - -0.78
     - +4
     - not run
     - not run
     - core 65,857, cells 17,203
     - ``ci_flow.rst``
   * - route1
     - ``7f8418b``
     - clock tree; global route stopped at pin access
     - -9.3 (tree)
     - not kept
     - not run
     - 12 (4 with the new reserve)
     - not run
     - core 65,857
     - ``route.rst``
   * - route2
     - uncommitted, on ``7f8418b``
     - detailed route
     - 0 (global route)
     - 0
     - not run
     - 6
     - 7 (macro spacing)
     - not kept
     - ``route.rst``
   * - route3
     - uncommitted, on ``2f92c59``
     - GDS, fill after routing
     - +12.3
     - 0
     - +9.8
     - 4
     - 0
     - not kept
     - ``route.rst``
   * - route4
     - as route3
     - GDS, rows filled before routing
     - +12.3
     - 0
     - +9.8
     - 4
     - 0
     - not kept
     - ``route.rst``
   * - route5
     - uncommitted, on ``2f92c59``
     - GDS, views, whole sign-off
     - -24.9 (flow), -18.4 (sign-off)
     - -0.03 (flow)
     - +7.0 at FF, -38.4 removal in shift mode (sign-off)
     - 4
     - 0
     - core 66,416, cells and macros 37,181
     - ``route.rst``, ``signoff_first.rst``
   * - route6
     - ``5dd511d``
     - GDS, clock report, floorplan check and scan shift; sign-off checks
       slack, electrical, ir, crossings, equiv and rtl alone
     - +7.6 (flow), +15.1 (sign-off)
     - 0 (flow)
     - +5.4 after the ECO (flow), +6.9 (sign-off)
     - 1
     - 0
     - core 65,702
     - ``route.rst``, ``sram_clock.rst``
   * - route7, route9, route10
     - ``5dd511d``
     - clock tree trials of the SRAM feeds, rejected at the clock tree
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - as route6
     - ``sram_clock.rst``
   * - route8
     - ``5dd511d``
     - GDS; sign-off slack, electrical and ir alone
     - +8.8 (flow), met (sign-off)
     - 0 (flow)
     - met (sign-off)
     - not counted
     - not run
     - as route6
     - ``sram_clock.rst``
   * - route11, route12
     - ``5dd511d``
     - GDS, clock report; sign-off slack, electrical and ir alone (route12)
     - +10.3 (flow), met (sign-off)
     - 0 (flow)
     - +9.7 after the ECO (flow), met (sign-off)
     - not counted
     - not run
     - as route6
     - ``sram_clock.rst``
   * - route13
     - ``5dd511d``
     - GDS; M8 and M9 straps every 10.8 um; sign-off ir alone
     - +9.9 (flow)
     - 0 (flow)
     - not read
     - not counted
     - not run
     - as route6
     - ``sram_clock.rst``
   * - route14
     - ``5dd511d``
     - GDS; M7 straps every 10.8 um as well; sign-off ir alone, then a
       whole run (stopped at 34 minutes on two failures at ``ring_rst_n``)
     - +9.9 (flow)
     - 0 (flow)
     - +8.1 after the ECO (flow), removal -59.4 in shift mode (sign-off)
     - not counted
     - not run
     - as route6
     - ``sram_clock.rst``
   * - route15
     - ``5dd511d``
     - GDS, views, clock report; whole sign-off with ``--record``
     - +9.2 (flow), +18.6 (sign-off)
     - 0 (flow)
     - +10.1 after the ECO (flow), +2.7 at FF (sign-off)
     - not counted
     - 0
     - die 68,035, core 65,702
     - ``sram_clock.rst``, ``signoff_release.rst``
   * - lanes1
     - ``0882e6a``
     - GDS, views, clock report, floorplan check; sign-off checks alone
       (l2q1), static drop failed with the four-lane feeds
     - -39.1 (placement), +31.4 (flow), +34.3 (sign-off)
     - -0.24 (placement), 0 (flow)
     - +9.3 after the ECO (flow), +9.4 at FF (sign-off)
     - 8 (placement)
     - 0
     - die 61,772, core 59,549, cells 14,685
     - ``lanes_layout.rst``, ``lanes.rst``
   * - l2ir1 to l2ir4
     - as lanes1
     - sign-off ir alone, four feed patterns
     - as lanes1
     - as lanes1
     - as lanes1
     - as lanes1
     - as lanes1
     - as lanes1
     - ``lanes_layout.rst``
   * - lanes2
     - ``44e8000``
     - GDS, views, clock report; whole sign-off with ``--record`` on commit
       ``7e529a3``
     - +28.1 (sign-off)
     - 0 (sign-off)
     - +5.3 at FF (sign-off)
     - not counted
     - 0
     - die 61,602, core 59,382, cells 14,237
     - ``signoff_lanes.rst``
   * - release1
     - ``44e8000``
     - layout lanes2 rebuilt from a clean checkout of release 1.0
       (``2789a80``), views; whole sign-off with ``--release``: SIGNOFF PASS
     - +28.1 (sign-off)
     - 0 (sign-off)
     - +5.3 at FF (sign-off)
     - not counted
     - 0
     - die 61,602, core 59,382, cells 14,237
     - ``release.rst``
   * - hold1
     - ``44e8000``
     - layout with uncommitted scripts on ``8bdc231``: ECO at a 10 ps hold
       margin; sign-off ``--only slack,routing,electrical``
     - +27.7 (sign-off)
     - 0 (sign-off)
     - +7.3 at FF (sign-off)
     - not counted
     - 0
     - die 61,602
     - ``release.rst``
   * - hold2
     - ``44e8000``
     - as hold1, the ECO timing its own SPEF one corner at a time; the
       sign-off call was cut off
     - +26.7 (ECO log)
     - not judged
     - +12.5 at FF (ECO log)
     - not counted
     - not judged
     - die 61,602
     - ``release.rst``
   * - grid1
     - ``44e8000``
     - layout with uncommitted scripts on ``8bdc231``: M5 and M6 straps at
       5.4 um; sign-off ``--only ir,routing,slack``
     - +20.6 (sign-off)
     - 0 (sign-off)
     - +3.9 at FF (sign-off)
     - not counted
     - 0
     - die 61,602
     - ``release.rst``
   * - next1
     - ``44e8000``
     - layout with the scripts of grid1 and hold2 together; sign-off
       ``--only slack,routing,ir,electrical``
     - +22.5 (sign-off)
     - 0 (sign-off)
     - +13.0 at FF (sign-off)
     - 4
     - 0
     - die 61,602
     - ``release.rst``
   * - r11a
     - ``44e8000``
     - layout with the chains by clock leaf, the per-corner ECO, M5/M6 straps at 5.4 um and feeds on a 43.2 um grid (the scripts of ``1b2ef66`` less the ECO's setup margin); sign-off ``--only placement,slack,electrical,routing,ir,power,goals``
     - +24.9 (sign-off)
     - 0 (sign-off)
     - +14.1 at FF (sign-off)
     - not counted
     - 0 (router)
     - cells 84,860 placed; 104.13 mW
     - ``release_1_1.rst``
   * - r11b
     - ``44e8000``
     - r11a with leaves at a 65 ps clock slew and a 25 ps ECO setup margin; sign-off ``--only placement,power,clocks``
     - +25.4 (ECO log)
     - not judged
     - +14.4 (ECO log)
     - not counted
     - not judged
     - cells 86,179 placed; 102.15 mW
     - ``release_1_1.rst``
   * - r11c
     - ``44e8000``
     - r11b with M5 straps at 10.8 um; sign-off ``--only placement,power,ir,clocks``
     - +25.0 (ECO log)
     - not judged
     - +14.7 (ECO log)
     - not counted
     - not judged
     - cells 85,716 placed; 101.84 mW; drop 2.57%
     - ``release_1_1.rst``
   * - r11d
     - ``44e8000``
     - r11b with the tree's skew held to 20 ps (commit ``9707e54``); sign-off ``--only placement,power,clocks,slack,electrical,ir,routing,goals``
     - +41.1 (sign-off)
     - 0 (sign-off)
     - +12.0 at FF (sign-off)
     - 4
     - 0 (router)
     - cells 83,959 placed; 102.51 mW; drop 1.55%
     - ``release_1_1.rst``
   * - r11f
     - ``44e8000``
     - r11d with M6 straps at 10.8 um; sign-off ``--only placement,power,ir``
     - +25.3 (ECO log)
     - not judged
     - +14.3 (ECO log)
     - not counted
     - not judged
     - cells 85,100 placed; 102.61 mW; drop 1.91%
     - ``release_1_1.rst``
   * - r11g
     - ``44e8000``
     - r11b with the placer's timing repair kept out; not judged
     - +26.4 (ECO log)
     - not judged
     - +14.3 (ECO log)
     - not counted
     - not judged
     - cells 86,427 in the netlist
     - ``release_1_1.rst``
   * - r11h
     - ``44e8000``
     - r11d with the placer's timing repair kept out; sign-off ``--only placement,power``
     - +27.6 (ECO log)
     - not judged
     - +14.3 (ECO log)
     - not counted
     - not judged
     - cells 83,279 placed; 102.69 mW
     - ``release_1_1.rst``
   * - rel11
     - ``44e8000``
     - the candidate of release 1.1, commit ``028f8aa`` from a clean clone,
       equal byte for byte to r11d; whole sign-off with ``--record``:
       SIGNOFF OPEN (27 passed, the listed power goal open)
     - +41.1 (sign-off)
     - 0 (sign-off)
     - +12.0 at FF (sign-off)
     - 4
     - 0 (router and deck)
     - cells 83,959 placed, 14,054 um2; 102.51 mW; drop 1.55%
     - ``release_1_1.rst``
   * - release 1.1 run
     - ``44e8000``
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
       ``57e3df7``, empty build; rebuilt rel11 byte for byte; SIGNOFF FAIL
       on the listed power goal alone (28 passed, record 22 of 22)
     - +41.1 (sign-off)
     - 0 (sign-off)
     - +12.0 at FF (sign-off)
     - 4
     - 0 (router and deck)
     - cells 83,959 placed; 102.51 mW; drop 1.55%
     - ``release_1_1.rst``
   * - t12a1
     - ``44e8000``
     - release 1.1 with the first power stage (every ``rebuffer`` and
       ``split`` buffer with 60 ps taken out); stopped after routing
     - -307.4 (ECO log)
     - not judged
     - -11.2 (ECO log)
     - not counted
     - not judged
     - not judged
     - ``release_1_2.rst``
   * - t12a2
     - ``44e8000``
     - release 1.1 with ``rebuffer`` removal at 60 ps at both ends; sign-off
       ``--only power,slack``
     - +31.4 (sign-off)
     - 0 (sign-off)
     - +13.9 at FF (sign-off)
     - not counted
     - not judged
     - 102.16 mW
     - ``release_1_2.rst``
   * - t12a3
     - ``44e8000``
     - release 1.1, sizing down first, removal at 100 ps; sign-off
       ``--only power``
     - +22.2 (ECO log)
     - not judged
     - +14.7 (ECO log)
     - not counted
     - not judged
     - 102.17 mW
     - ``release_1_2.rst``
   * - t12b
     - ``730c917``
     - lane banks, removal at 100 ps; sign-off ``--only power,slack,electrical``:
       electrical failed (slew at 297 pins)
     - +33.7 (sign-off)
     - 0 (sign-off)
     - +14.4 at FF (sign-off)
     - not counted
     - not judged
     - 93.97 mW
     - ``release_1_2.rst``
   * - t12c
     - ``730c917``
     - lane banks, removal within 10 um; sign-off
       ``--only power,slack,electrical,routing,ir,goals``: ir stopped (die
       332.478 x 184.680 um)
     - +35.3 (sign-off)
     - 0 (sign-off)
     - +14.4 at FF (sign-off)
     - not counted
     - 0 (router)
     - 94.23 mW
     - ``release_1_2.rst``
   * - t12d, t12e
     - ``730c917``
     - t12c with sizing told to take 30% of paths, then a few cells at a
       time; not judged
     - +25.4, +25.5 (ECO log)
     - not judged
     - +14.6 (ECO log)
     - not counted
     - not judged
     - not judged
     - ``release_1_2.rst``
   * - rel12c
     - ``730c917``
     - the candidate of release 1.2, commit ``2b1bf2b`` from a clean clone,
       empty build; whole sign-off with ``--record``: SIGNOFF PASS (28
       passed)
     - +37.7 (sign-off)
     - 0 (sign-off)
     - +14.2 at FF (sign-off)
     - not counted
     - 0 (router and deck)
     - cells 82,161 placed, 13,984 um2; 94.01 mW; drop 1.39%
     - ``release_1_2.rst``
   * - release 1.2 run
     - ``730c917``
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
       ``f430608``, empty build (run rel12); figures and layout picture
       equal to rel12c; SIGNOFF PASS (29 passed, record 22 of 22)
     - +37.7 (sign-off)
     - 0 (sign-off)
     - +14.2 at FF (sign-off)
     - not counted
     - 0 (router and deck)
     - cells 82,161 placed; 94.01 mW; drop 1.39%
     - ``release_1_2.rst``
   * - t13a
     - ``730c917``
     - the 1.2 GHz grade with the settings of release 1.2 at 833 ps;
       whole sign-off: failed on the workload's name, removal in shift
       mode, the ring reset run at 833 ps and the missing record
     - +21.5 (sign-off)
     - 0 (sign-off)
     - +9.1 at FF in shift mode (sign-off)
     - not counted
     - 0 (router and deck)
     - cells 91,475 placed; 108.31 mW; drop 1.49%
     - ``release_1_3.rst``
   * - t13b
     - ``730c917``
     - t13a with removal in shift mode repaired to 12 ps; sign-off
       ``--only slack,power,ir``
     - +24.1 (sign-off)
     - 0 (sign-off)
     - +12.4 at FF (sign-off)
     - not counted
     - not judged
     - cells 91,431 placed; 108.35 mW; drop 1.50%
     - ``release_1_3.rst``
   * - t13c
     - ``730c917``
     - t13b with LVT clock tree buffers; sign-off
       ``--only slack,power,ir,clocks``
     - +32.0 (sign-off)
     - 0 (sign-off)
     - +13.9 at FF (sign-off)
     - not counted
     - not judged
     - cells 85,485 placed; 107.46 mW; drop 1.42%
     - ``release_1_3.rst``
   * - rel13c
     - ``730c917``
     - the 1.2 GHz grade's candidate, commit ``dbd1bc2`` from a clean
       clone (layout equal to t13c); whole sign-off with ``--record``:
       SIGNOFF OPEN (24 passed; bench, coverage, mutants and gatesim open
       on the listed ring reset run)
     - +32.0 (sign-off)
     - 0 (sign-off)
     - +13.9 at FF (sign-off)
     - not counted
     - 0 (router and deck)
     - cells 85,485 placed, 14,309 um2; 107.46 mW; drop 1.42%
     - ``release_1_3.rst``
   * - release 1.3 run
     - ``730c917``
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
       ``1408ea4``, empty build (run rel13), both grades: 1.06 GHz equal to
       rel12, SIGNOFF PASS (29 passed, record 22 of 22); 1.2 GHz equal to
       t13c, SIGNOFF FAIL on the four checks of the listed ring reset run
       (25 passed, record 22 of 22); drop-in passed
     - +37.7; +32.0 (sign-off)
     - 0 (sign-off)
     - +14.2; +13.9 at FF (sign-off)
     - not counted
     - 0 (router and deck)
     - 94.01 mW; 107.46 mW
     - ``release_1_3.rst``
   * - rr14
     - ``730c917``
     - ``make ring-reset-periods`` with the bench of ``5f1477d``: the ring
       reset run passed at 800, 825, 833, 834, 850, 900, 943 and 1000 ps on
       the RTL and at 833 ps on the fast grade's final netlist, where the
       bench of 1.3 failed at 833 and 834 ps
     -
     -
     -
     -
     -
     -
     - ``release_1_4.rst``
   * - tb14a, tb14b
     - ``730c917``
     - ``signoff run --only bench,gatesim,coverage,mutants,faults`` on both
       grades with the bench of ``868db50`` (tb14a) and of ``5f1477d``
       (tb14b): every check passed in both grades, 100% of lines and 99.8%
       of branches, 30 of 30 and 17 of 20 mutants, the planted fault caught
     -
     -
     -
     -
     -
     -
     - ``release_1_4.rst``
   * - release 1.4 run
     - ``730c917``
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
       ``d6c2085``, empty build (run rel14), both grades equal byte for byte
       to rel13: SIGNOFF PASS reef_hdrm-layout and SIGNOFF PASS
       reef_hdrm_fast-layout, 30 passed each, record 22 of 22; own checks
       and drop-in passed
     - +37.7; +32.0 (sign-off)
     - 0 (sign-off)
     - +14.2; +13.9 at FF (sign-off)
     - not counted
     - 0 (router and deck)
     - 94.01 mW; 107.46 mW
     - ``release_1_4.rst``
   * - r14b
     - ``730c917``
     - release 1.4 (``d6c2085``) rebuilt to the global route, 1.06 GHz
       grade, as the reference for the hold repair with spare cells
     -
     -
     - 1,436 hold buffers after the tree, 1,051 after the global route
     -
     -
     -
     - ``release_1_5.rst``
   * - e15b
     - ``730c917``
     - 1.06 GHz base with 800 spare cells and the RVT tree, routed; sign-off
       stopped after every check to ``rtl`` had passed, because the cells
       were over their target
     - +25.4 (flow)
     -
     - +14.5 (flow); 6,199 hold buffers
     -
     - 0 (router)
     - 86,220 cells
     - ``release_1_5.rst``
   * - e15a
     - ``730c917`` with ``eco/``
     - ECO 1 on the base of e15b, ``signoff run --only`` frozen and four
       more: ``frozen`` failed on M6 (a V5 via joining an old M6 wire),
       the rest passed
     -
     -
     -
     -
     - 0 (router)
     - 0 cells added
     - ``release_1_5.rst``
   * - e15d
     - ``730c917``
     - as e15b without the channel groups, to the clock tree
     -
     -
     - 4,956 hold buffers after the tree
     -
     -
     - 560 spare cells
     - ``release_1_5.rst``
   * - e15c
     - ``730c917``
     - as e15b with LVT tree buffers, to the global route
     -
     -
     - 1,012 hold buffers after the tree, 849 after the global route
     -
     -
     -
     - ``release_1_5.rst``
   * - s15a
     - ``730c917``
     - 1.06 GHz base with spares and the LVT tree, whole sign-off: every
       check passed but ``goals``, on removal in shift mode (9.95 ps)
     - +33.9 (sign-off)
     - 0
     - +13.8 func, +9.95 shift at FF
     -
     - 0 (router and deck)
     - 82,386 cells, 94.58 mW
     - ``release_1_5.rst``
   * - s15b
     - ``730c917``
     - 1.2 GHz base with spares, whole sign-off: ``slack`` and ``goals``
       failed on removal in shift mode (-0.65 ps), the rest passed
     - +28.9 (sign-off)
     - 0
     - +14.5 func, -0.65 shift at FF
     -
     - 0 (router and deck)
     - 86,560 cells, 107.16 mW
     - ``release_1_5.rst``
   * - s15d, s15e, s15f
     - ``730c917``
     - repair of the shift-mode removal in the routed ECO, three builds of
       both grades, dropped
     - -12.0 (flow, 1.2 GHz, s15e)
     -
     -
     -
     -
     -
     - ``release_1_5.rst``
   * - s15g, s15i
     - ``730c917``
     - 1.2 GHz base with the removal repaired after the tree to 30 ps
       (s15g, sign-off stopped after ``slack``) and 60 ps (s15i,
       ``--only slack``)
     - +27.0 (sign-off, s15i)
     -
     - -2.3 and -2.25 shift at FF
     -
     -
     - 86,872 and 86,933 cells
     - ``release_1_5.rst``
   * - f15
     - ``730c917`` with ``eco/``
     - the planted fault ``eco1_wrong_address_bit`` on the 1.06 GHz ECO,
       ``--only equiv``: failed on ``u_ring_node.ring_out_data[0]`` in 103 s
     -
     -
     -
     -
     -
     -
     - ``release_1_5.rst``
   * - e15e
     - ``730c917`` with ``eco/``
     - ECO 1 on the base of e15b, 1.06 GHz, ``signoff run --only``
       bench, gatesim, equiv, rtl, frozen and slack: all passed
     -
     -
     -
     -
     -
     - 0 cells added
     - ``release_1_5.rst``
   * - s15h
     - ``730c917``
     - 1.06 GHz base at ``1ffbbed``, whole sign-off with ``--record``:
       SIGNOFF PASS reef_hdrm-layout, 29 passed
     - +33.7 (sign-off)
     - 0
     - +14.2 func, +10.2 shift at FF
     -
     - 0 (router and deck)
     - 82,354 cells, 94.58 mW
     - ``release_1_5.rst``
   * - p15d
     - ``730c917`` with ``eco/``
     - ECO 1 on the 1.06 GHz base built before s15h (12 ps removal aim),
       ``signoff run --only``
       frozen, equiv, structure, placement, routing and drc: all passed
     -
     -
     -
     -
     - 0 (router and deck)
     - 0 cells added, removed, moved or resized
     - ``release_1_5.rst``
   * - t16a
     - ``7d2d56b`` with ``in_ready`` gated by ``rst_n``
     - both grades to GDS, trial: the gate, and the routed ECO's first
       removal step on ideal clocks
     - -78.6 and -220.2 (``rst_n`` to ``in_ready``, routed, before the
       ECO); -200.5 final (1.06 GHz)
     -
     -
     -
     - 0 (router)
     -
     - ``release_1_6.rst``
   * - t16b
     - ``7d2d56b``
     - both grades to GDS at medium synthesis effort
     - +25.5 (1.06 GHz); -77.4 (1.2 GHz, 250 ends)
     -
     - +14.5, +14.4
     -
     - 0 (router)
     -
     - ``release_1_6.rst``
   * - t16c
     - ``7d2d56b``
     - 1.2 GHz grade to GDS at high synthesis effort; the RTL of
       ``a09a793`` at medium effort as a control (+25.2)
     - +24.9
     -
     - +14.3
     -
     - 0 (router)
     - 74,782 synthesized cells
     - ``release_1_6.rst``
   * - t16d
     - ``7d2d56b``
     - both grades to GDS with the routed removal step; 1.06 GHz layout
       signed off as s16a
     - +25.5 and +24.9 (flow)
     -
     - +14.5 and +14.3 (flow)
     -
     - 0 (router)
     - 83,889 and 83,246 cells
     - ``release_1_6.rst``
   * - p16a
     - ``7d2d56b``
     - 1.2 GHz layout of t16d, ``--only slack,goals``: removal in shift
       mode at FF +6.8 ps against 10
     - +28.1 (sign-off)
     -
     - +14.2 func, +6.8 shift at FF
     -
     -
     -
     - ``release_1_6.rst``
   * - t16e
     - ``7d2d56b``
     - 1.2 GHz grade to GDS with two buffers ahead of the ``rst_n``
       synchronizer (``63d39d6``); ``--only slack,goals`` as p16b: removal
       +33.7 ps
     - +25.1 (flow), +28.1 (sign-off)
     -
     - +13.8 (sign-off)
     -
     - 0 (router)
     - 83,242 cells
     - ``release_1_6.rst``
   * - s16a
     - ``7d2d56b``
     - 1.06 GHz layout of t16d, whole sign-off with ``--record``:
       SIGNOFF PASS reef_hdrm-layout, 29 passed
     - +32.9 (sign-off)
     - 0
     - +14.4 func, +11.8 shift at FF
     -
     - 0 (router and deck)
     - 83,889 cells, 94.76 mW
     - ``release_1_6.rst``
   * - s16b
     - ``7d2d56b``
     - 1.2 GHz layout of t16e, whole sign-off with ``--record``:
       SIGNOFF PASS reef_hdrm_fast-layout, 29 passed
     - +28.1 (sign-off)
     - 0
     - +13.8 func and shift at FF
     -
     - 0 (router and deck)
     - 83,242 cells, 106.73 mW
     - ``release_1_6.rst``
   * - rel16
     - ``7d2d56b``
     - release run of ``e556fe7`` from a clean clone: SIGNOFF PASS on both
       grades, layouts byte for byte those of s16a and s16b, every figure
       equal to ``runs/signoff.csv``
     - +32.9 and +28.1 (sign-off)
     - 0
     - +11.8 and +13.8 at FF
     -
     - 0 (router and deck)
     - 83,889 and 83,242 cells
     - ``release_1_6.rst``
   * - t17a
     - ``4979009``
     - both grades to GDS with the reset order in the RTL
     - +25.4 and +24.9 (flow)
     -
     - +14.5 and +14.4 (flow)
     -
     - 0 (router)
     - 74,504 and 74,521 synthesized cells
     - ``reset_order.rst``
   * - p17a
     - ``4979009``
     - layouts of t17a, ``--only slack,electrical``
     - +33.8 and +22.2 (sign-off)
     -
     - +14.1 and +11.7 at FF
     -
     -
     -
     - ``reset_order.rst``
   * - s17a
     - ``4979009``
     - 1.06 GHz layout of t17a, whole sign-off with ``--record``:
       SIGNOFF PASS reef_hdrm-layout, 29 passed
     - +33.8 (sign-off)
     - 0
     - +14.1 func and shift, removal +17.9 in shift at FF
     -
     - 0 (router and deck)
     - 83,478 cells, 94.47 mW
     - ``reset_order.rst``
   * - s17b
     - ``4979009``
     - 1.2 GHz layout of t17a, whole sign-off with ``--record``:
       SIGNOFF PASS reef_hdrm_fast-layout, 29 passed; ``make drop-in``
       passed
     - +22.2 (sign-off)
     - 0
     - +14.2 func and shift, removal +11.7 in shift at FF
     -
     - 0 (router and deck)
     - 86,575 cells, 108.53 mW
     - ``reset_order.rst``
   * - r18a
     - ``4979009``
     - reset release study (``make reset-release``) on the routed model of
       the ``clk`` reset synchronizer: longest rise-to-fall gap with a
       fault edge 5.60 cycles, under the interface's eight
     -
     -
     -
     -
     -
     -
     - ``reset_release.rst``
   * - rel17
     - ``4979009``
     - release run of ``7daf1b9`` from a clean clone: SIGNOFF PASS on both
       grades, every recorded figure equal to ``runs/signoff.csv``, both
       layout pictures byte for byte those of t17a
     - +33.8 and +22.2 (sign-off)
     - 0
     - +14.1 and +14.2 at FF
     -
     - 0 (router and deck)
     - 83,478 and 86,575 cells
     - ``release_1_7.rst``
