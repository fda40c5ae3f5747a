Whole sign-off run on route15
=============================

The layout of route15 (``sram_clock.rst``), built again from commit
``90bebf2`` into ``build/reef_hdrm`` (its DEF is byte for byte route15's),
was judged by::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 THREADS=4

which ran ``signoff run signoff/reef_hdrm.toml -D build=build/reef_hdrm -j 4
--record`` from 00:20 to 01:55 and then the own checks. Nothing else large
ran beside it except ``signoff run --only slack,electrical`` on route15 in
the first 16 minutes and a CI run on a clean clone in its last half hour.
The command wrote ``runs/signoff.csv``. The RTL is that of commit
``5dd511d``, unchanged since.

Verdict
-------

::

    SIGNOFF PASS reef_hdrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of the command's output (the notes are cut to those that bound a
result):

::

    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  structure    6 of 6 items passed, 111 s
    PASS  placement    4 of 4 items passed, 139 s
    PASS  crossings    7 of 7 items passed, 353 s
            note: listed with a reason, and not verified: other/rst_n
    PASS  grid         7 of 7 items passed, 699 s
    PASS  lvs          7 of 7 items passed, 701 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 1094 s
            note: compared only with scan_en = 0
    PASS  coverage     3 of 3 items passed, 1251 s
    PASS  electrical   13 of 13 items passed, 1585 s
    PASS  parasitics   3 of 3 items passed, 1599 s
    PASS  bench        16 of 16 items passed, 1601 s
    PASS  slack        45 of 45 items passed, 1607 s
            note: paths that touch fakeram7_256x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1609 s
    PASS  macros       11 of 11 items passed, 1738 s
    PASS  power        4 of 4 items passed, 2084 s
    PASS  ir           2 of 2 items passed, 3060 s
            note: static, with ideal supplies: VDD at the 160 points of power.sources; VSS at the 160 points of power.sources
    PASS  rtl          7 of 7 items passed, 3084 s
            note: not a full proof: 1436 of 67901 compare points rest on 20000 random cycles (u_input.u_normalize.clip[1], ...)
    PASS  exceptions   3 of 3 items passed, 3170 s
    PASS  constrained  19 of 19 items passed, 3171 s
    PASS  clocks       16 of 16 items passed, 3171 s
    PASS  sdc          21 of 21 items passed, 3172 s
    PASS  routing      5 of 5 items passed, 3560 s
    PASS  gatesim      24 of 24 items passed, 3844 s
    PASS  mutants      2 of 2 items passed, 5524 s
    PASS  drc          3 of 3 items passed, 5647 s
            note: the deck ran on 140 of the die's 700 windows; --seed draws others
            note: 80932 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Worst items:

::

    slack setup/func/SS      +0.018598 ns, u_pyramid.u_level2.weight_r[3][8] to u_pyramid.u_level2.product[7][23]
    slack hold/func/FF       +0.002668 ns, scan_in[6] to u_pyramid.u_row_buffer.gather[0][20]/SI
    slack removal/shift/FF   +0.01799 ns, ring_rst_n to u_ring_reset_sync.second_stage/RESETN
    ir drop/VDD              2.4687 % (at most 3), 17.3 mV at clkbuf_2_1_0__023709_ (133.866, 141.21)
    ir drop/VSS              2.3429 % (at most 3), 16.4 mV at clkbuf_2_1_0__023709_ (133.866, 140.94)

Figures of the run (``report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core (um)
     - 349.974 x 194.400 (68,035 um2), 345.654 x 190.080 (65,702 um2)
   * - cells after synthesis, placed cells
     - 104,014, 121,650
   * - cell area, macro area (um2)
     - 17,962, 18,210
   * - signal wire length (um)
     - 959,515
   * - power on the workload (mW)
     - 112.2 (macros 56.4, clock 11.4, leakage 1.3)
   * - setup slack at SS, TT, FF (ps)
     - +18.6, +151.7, +221.0
   * - hold slack at SS, TT, FF (ps)
     - +19.7, +12.0, +2.7
   * - static drop, VDD and VSS
     - 2.47%, 2.34%
   * - router violations, DRC violations
     - 0, 0
   * - mutants caught (all, control)
     - 93.3%, 90.0%
   * - coverage (lines, branches)
     - 100%, 99.8%
   * - throughput (W = 256, 16, 64; whole stripe), stall
     - 1.0000, 1.0000, 1.0000; 0.7965; 1 cycle

Own checks run by the same target on the routed netlist:

::

    PASS scan shift: 8 chains, 22004 flops, longest 3090, 4772 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 702 clk and 64 ring_clk cycles
    PASS clock report: smallest SRAM offset 53.9 ps at FF (limit 40 ps), clk skew 167.8 ps, ring_clk skew 4.4 ps
    check_floorplan: die 349.97 x 194.40 um, aspect 1.800, utilization 53.02% at the start (cells 16624 um2, macros 18210 um2, core 65702 um2) and 53.77% placed
    check_floorplan: all floorplan and scan targets met
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 74.8%, LVT 25.2% of 121650 cells

The four surviving mutants are the four of ``doc/verification.rst``.
