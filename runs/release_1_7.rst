Release 1.7: the compute reset ordered, both grades
===================================================

Release 1.7 is commit ``7daf1b9``. It holds the layouts of RTL ``4979009``
in both grades, in which the compute reset reaches ``in_ready`` and
``out_valid`` one edge before the logic behind them (``reset_order.rst``),
and the interface's limit that ``rst_n`` stays high for at least eight
``clk`` cycles after it rises before it falls again
(``reset_release.rst``). The flow, the constraints and the sign-off
configurations are those of release 1.6 (``e556fe7``), and the layouts are
those of run t17a, signed off in s17a and s17b.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clean clone of
``7daf1b9`` with an empty build folder and an empty HOME (run rel17) built
both grades from the RTL to the hand-off views, ran each grade's whole
sign-off and own checks, and ended with ``make drop-in``, on 2026-12-23
from 16:20 to 19:38 (198 minutes). CI ran on a clean clone of ``1b3e389`` beside it
for its first 18 minutes. Make exited 0.

1.06 GHz grade::

    PASS  slack        45 of 45 items passed, 1469 s
    PASS  bench        16 of 16 items passed, 1543 s
    PASS  coverage     3 of 3 items passed, 1758 s
    PASS  power        4 of 4 items passed, 2170 s
    PASS  gatesim      24 of 24 items passed, 3148 s
    PASS  mutants      2 of 2 items passed, 4749 s
    PASS  drc          3 of 3 items passed, 4842 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 108 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS reef_hdrm-layout: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    PASS scan shift: 8 chains, 22190 flops, longest 3117, 4802 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 701 clk and 64 ring_clk cycles
    PASS clock report: smallest SRAM offset 57.0 ps at FF (limit 40 ps), clk skew 119.8 ps (registers alone 26.7 ps), ring_clk skew 5.2 ps (registers alone 5.2 ps)
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 82.1%, LVT 17.9% of 83478 cells
    PASS hold buffers: 56 on scan links after, against 5416 before (at most 2708, 50%)

1.2 GHz grade::

    PASS  slack        45 of 45 items passed, 1717 s
    PASS  coverage     3 of 3 items passed, 1843 s
    PASS  power        4 of 4 items passed, 2373 s
    PASS  bench        16 of 16 items passed, 2592 s
    PASS  gatesim      24 of 24 items passed, 3939 s
    PASS  mutants      2 of 2 items passed, 5242 s
    PASS  drc          3 of 3 items passed, 5271 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 254 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS reef_hdrm_fast-layout: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    PASS scan shift: 8 chains, 22190 flops, longest 3117, 4802 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 701 clk and 64 ring_clk cycles
    PASS clock report: smallest SRAM offset 53.2 ps at FF (limit 40 ps), clk skew 160.3 ps (registers alone 34.4 ps), ring_clk skew 7.4 ps (registers alone 7.4 ps)
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 76.7%, LVT 23.3% of 86575 cells
    PASS hold buffers: 47 on scan links after, against 5416 before (at most 2708, 50%)
    PASS drop-in: build/reef_hdrm_fast/final/reef_hdrm.lef matches build/reef_hdrm/final/reef_hdrm.lef: size, 260 pins with 352 shapes, obstruction layers, feed points of VDD and VSS equal (240)
    FAIL drop-in: 1 differences between build/reef_hdrm/final/reef_hdrm.lef and build/drop_in/moved_pin.lef

The last line is the drop-in check's own test on a copy of the LEF with
one pin moved, which must fail.

The record check compares the run's main figures with ``runs/signoff.csv``,
which holds those of s17a and s17b. It passed in both grades, and each of
the 20 figures that the file holds for each grade equals the report's to the
digits the file keeps. The 1.06 GHz grade's final DEF, drawn by
``scripts/layout_picture.py``, gives a PNG byte for byte equal to the
committed ``runs/layout.png`` of run t17a. The 1.2 GHz grade's final DEF
gives one equal to ``runs/layout_fast.png``. The lock check was not
applicable in the clone, and it passed in s17a and s17b.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.06 GHz, 1.6 (s16a)
     - 1.06 GHz, 1.7 (rel17)
     - 1.2 GHz, 1.6 (s16b)
     - 1.2 GHz, 1.7 (rel17)
   * - setup at SS
     - +32.9 ps
     - +33.8 ps
     - +28.1 ps
     - +22.2 ps
   * - hold at FF, functional
     - +14.4 ps
     - +14.1 ps
     - +13.8 ps
     - +14.2 ps
   * - removal in shift mode at FF
     - +11.8 ps
     - +17.9 ps
     - +33.7 ps
     - +11.7 ps
   * - power on the workload at TT
     - 94.76 mW
     - 94.47 mW
     - 106.73 mW
     - 108.53 mW
   * - placed cells
     - 83,889
     - 83,478
     - 83,242
     - 86,575
   * - static drop
     - 1.23%
     - 1.46%
     - 1.46%
     - 1.27%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20

What was not run
----------------

- The reset release study (``make reset-release``) is not part of the
  release run; it came after ``7daf1b9`` and ran as r18a and in CI.
- The study does not measure the routes to the two order stages in either
  layout; the limit rests on the count in the interface (Resets) and the
  model.
- The final DEFs were not compared byte for byte with those of t17a,
  whose build folder was not kept on this machine; the layout pictures and
  the recorded figures were compared instead.
- Everything else that README.md lists as open stays open.
