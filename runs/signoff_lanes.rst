Whole sign-off run at two lanes
===============================

The layout of run lanes2 was judged by::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 THREADS=8

in a fresh clone of commit ``7e529a3``, which ran ``signoff run
signoff/reef_hdrm.toml -D build=build/reef_hdrm -j 4 --record`` from 05:31 to
06:50 and then the own checks, 80 minutes in all. Its build folder held the
layout that ``make`` had built from commits ``c048840`` and ``06d1ed3`` in an
earlier clone, whose sign-off runs were stopped: the first because its supply
feeds no longer matched the outline, the second because one feed point lay
1 nm past the end of its strap. Those commits and ``7e529a3`` have the same
RTL, constraints and layout scripts, so every stage digest matched and no
stage was built again. The RTL is that of commit ``44e8000``. A CI run on a
clean clone of ``06d1ed3`` ran beside the first 14 minutes. The command
wrote ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF PASS reef_hdrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks as they finished, without their notes (the notes that bound a
result are given below the figures):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  structure    6 of 6 items passed, 82 s
    PASS  placement    4 of 4 items passed, 192 s
    PASS  grid         7 of 7 items passed, 396 s
    PASS  equiv        6 of 6 items passed, 558 s
    PASS  lvs          7 of 7 items passed, 651 s
    PASS  parasitics   3 of 3 items passed, 1013 s
    PASS  electrical   13 of 13 items passed, 1013 s
    PASS  slack        45 of 45 items passed, 1019 s
    PASS  corners      11 of 11 items passed, 1019 s
    PASS  crossings    7 of 7 items passed, 1167 s
    PASS  macros       11 of 11 items passed, 1279 s
    PASS  power        4 of 4 items passed, 1892 s
    PASS  exceptions   3 of 3 items passed, 2040 s
    PASS  constrained  19 of 19 items passed, 2041 s
    PASS  clocks       16 of 16 items passed, 2041 s
    PASS  sdc          21 of 21 items passed, 2042 s
    PASS  rtl          7 of 7 items passed, 2172 s
    PASS  bench        16 of 16 items passed, 2223 s
    PASS  coverage     3 of 3 items passed, 2323 s
    PASS  ir           2 of 2 items passed, 2396 s
    PASS  routing      5 of 5 items passed, 2919 s
    PASS  gatesim      24 of 24 items passed, 2958 s
    PASS  mutants      2 of 2 items passed, 4450 s
    PASS  drc          3 of 3 items passed, 4768 s
    PASS  goals        2 of 2 items passed, 0 s

The own checks that ``make signoff`` ran after it::

    PASS scan shift: 8 chains, 22188 flops, longest 3117, 4804 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 702 clk and 64 ring_clk cycles
    PASS clock report: smallest SRAM offset 57.8 ps at FF (limit 40 ps), clk skew 123.5 ps, ring_clk skew 6.3 ps
    check_floorplan: die 333.07 x 184.95 um, aspect 1.801, utilization 53.04% at the start (cells 13287 um2, macros 18210 um2, core 59382 um2) and 53.64% placed
    check_floorplan: macros in order, channels 18.97 18.97 18.97 26.97 26.96 um
    check_floorplan: 258 pins on plan
    check_floorplan: scan chains of 3116 3116 3116 3116 3116 3116 3117 375 flops
    check_floorplan: all floorplan and scan targets met
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 84.5%, LVT 15.5% of 88816 cells

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes, route15 (``90bebf2``)
     - two lanes, lanes2 (``7e529a3``)
   * - setup at SS
     - +18.6 ps
     - +28.1 ps (+215.8 TT, +276.5 FF)
   * - hold at FF
     - +2.7 ps (``scan_in[6]``)
     - +5.3 ps (scan input of ``weight_hold[38]``)
   * - removal at FF, shift mode
     - +18.0 ps
     - +14.5 ps (``ring_rst_n`` into its synchronizer)
   * - static drop, VDD and VSS
     - 2.47%, 2.34%
     - 2.66%, 2.77%
   * - power on the workload (TT)
     - 112.2 mW
     - 103.6 mW
   * - cells after synthesis
     - 104,014
     - 76,248
   * - placed cells
     - 121,650
     - 88,816
   * - cell area placed
     - 17,962 um2
     - 14,237 um2
   * - die
     - 349.974 x 194.400 um
     - 333.072 x 184.950 um (61,602 um2)
   * - core
     - 345.654 x 190.080 um
     - 328.752 x 180.630 um (59,382 um2)
   * - smallest SRAM clock offset at FF
     - 53.9 ps
     - 57.8 ps (``u_row_l0``)
   * - scan
     - 8 chains, 22,004 flops
     - 8 chains, 22,188 flops
   * - sustained throughput, W = 256, 64, 16
     - 1.0000, 1.0000, 1.0000
     - 0.5000, 0.5001, 0.5010
   * - whole stripe, 32 rows and 256 rows
     - 0.7965, not run
     - 0.3984, 0.4846
   * - stall bound
     - 1 cycle
     - 1 cycle

The drop is the thinnest margin at 0.23% of the supply on VSS. It rests on
the feed grid of ``doc/integration.rst`` (Power), and on the SRAMs at 2.5
and 4 mW, since their views carry no power. The DRC deck ran on 130 of the
die's 646 windows, and the 76,687 markers in rules that stock blocks also
break were not judged, as the command's notes say. Slacks at SRAM pins are
estimates, because the SRAM timing views are typical only. The rtl check
rests 744 of its 68,453 compare points on 20,000 random cycles, and both
equivalence checks compare with ``scan_en`` at 0. Three mutants survived
(``doc/verification.rst``, Mutants). Nothing here was waived.
