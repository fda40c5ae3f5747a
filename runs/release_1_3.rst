Release 1.3: the 1.2 GHz grade
==============================

Release 1.3 adds a 1.2 GHz grade of ``reef_hdrm``, with ``clk`` at 833 ps,
beside the 1.06 GHz grade of release 1.2. Both are built from the RTL frozen
at ``730c917``, in the same outline, pins, macro placement, supply grid and
feed points (``doc/spec.rst``, Speed grades), so the parent can take either
into the same place (``doc/integration.rst``, Speed grades). ``make
GRADE=fast`` builds the fast grade in ``build/reef_hdrm_fast``, and
``signoff/reef_hdrm_fast.toml`` signs it off on the locked limits
``signoff/reef_hdrm_fast.limits.toml`` and its own targets
(``signoff/targets_fast_layout.toml``). The constraints read the period from
``REEF_CLK_PERIOD_PS``, and ``flow/grade_fast.mk`` holds what the grade sets
differently. With ``GRADE`` unset the 1.06 GHz grade rebuilt from the new
scripts came out equal byte for byte to rel12: DEF, netlist, both SPEF
files, LEF, both Liberty views, both SDC files and the scan chain
description.

``make signoff`` now builds and signs off both grades one after the other,
each with its own checks, and ends with ``make drop-in``. ``make
signoff-grade`` does the same for the grade that ``GRADE`` selects. The clock
report prints the skew over the registers alone beside the skew over every
sink, because the latter spans the SRAM clock pins, which are hung ahead of
their flops on purpose.

Paths at 833 ps
---------------

The first trial (t13a) took the 1.2 RTL and settings to 833 ps and nothing
else. Synthesis gave 77,172 cells (74,064 at 943 ps), of them 17,374 LVT
against 10,679. ``make path-classes`` sorts the failing setup paths of the
detailed placement, with ideal clocks and wires estimated from the
placement, by their cause (``scripts/path_classes.tcl``):

.. list-table::
   :header-rows: 1

   * - class
     - 943 ps (1.2 settings)
     - 833 ps (t13a)
     - worst path at 833 ps
   * - failing endpoints
     - 12
     - 133
     -
   * - wire and placement
     - 0
     - 56, worst -113.4 ps
     - ``u_normalize_tap2.norm[1]`` to ``u_level0.vertical_q_first[0][16]``
   * - logic depth
     - 10, worst -17.4 ps
     - 58, worst -31.1 ps
     - ``u_normalize_tap1.level[50]`` to ``u_normalize_tap1.norm[76]``
   * - cell flavor and size
     - 2, worst -3.3 ps
     - 19, worst -23.0 ps
     - ``u_level1.l1_q[3][14]`` to ``u_level1.product_first[3][24]``
   * - clock gating, SRAM pins, ports, clock
     - 0
     - 0
     -

The paths named for a first reading, each at the same stage:

- the stall register ``run`` to the stage and gate enables: nothing failing,
  and the worst gating check of the block had 161.8 ps;
- the row filter's one-cycle loop (``u_weights.u_row.state_*``): nothing
  failing at 833 ps, where 5 of its paths failed by up to 11.1 ps at 943 ps,
  since synthesis at 833 ps mapped it for the shorter period;
- the tap-1 normalization: 15 failing, all of logic depth, worst -31.1 ps;
- the level-1 products: 4 failing, worst -23.0 ps (2 of flavor, 2 of depth).

Every class could be reached by sizing, flavor and buffering in the repair
behind the tree and in the routed ECO, so the RTL stayed as it is. The
routed layout of t13a met setup with 21.5 ps at SS.

Runs
----

.. list-table::
   :header-rows: 1

   * - figure
     - t13a
     - t13b
     - t13c
     - goal
   * - change
     - 1.2 settings at 833 ps
     - removal repair in shift mode to 12 ps
     - LVT clock tree buffers
     -
   * - setup at SS (ps)
     - +21.5
     - +24.1
     - +32.0
     - at least +10
   * - hold at FF, func / shift (ps)
     - +14.0 / +9.1
     - +12.4 / +12.4
     - +13.9 / +13.9
     - at least +10
   * - power on the workload (mW)
     - 108.31
     - 108.35
     - 107.46
     - at most 112
   * - placed cells
     - 91,475
     - 91,431
     - 85,485
     - at most 95,000
   * - hold buffers (on scan links)
     - 9,139 (87)
     - 9,115 (75)
     - 3,250 (46)
     -
   * - RVT / LVT / SLVT
     - 80.0 / 20.0 / 0%
     - 75.9 / 24.1 / 0%
     - 76.7 / 23.3 / 0%
     - SLVT at most 35%
   * - ``clk`` latency at SS, registers (ps)
     - 493.6 to 558.8
     - not measured
     - 443.5 to 478.9
     -
   * - register skew, SS / FF (ps)
     - 65.2 / 57.3
     - not measured
     - 35.4 / 32.9
     -
   * - static drop
     - 1.49%
     - 1.50%
     - 1.42%
     - at most 2.5%

Setup, hold, power and drop are sign-off's: a whole run on t13a and
``--only slack,power,ir`` runs on t13b and t13c. Latency and skew are
``make clock-report``'s, cells and flavors ``scripts/check_slvt.py``'s and
hold buffers ``scripts/hold_buffers.py``'s.

**t13a.** The whole run of t13a failed on three things besides the record,
which had no row yet. The power and drop checks could not find the
workload, because ``[power] workload`` named the run by its plusargs and
sign-off names a run ``test=workload,period_ns=0.833``; that was corrected.
Removal at ``u_ring_reset_sync.first_stage`` in shift mode had 9.1 ps,
short of the 10 ps goal. ``flow/post_cts.tcl`` repairs that removal once,
under the shift constraints, to ``HOLD_SLACK_MARGIN`` (10 ps) on estimated
wires, and then keeps its buffers from later repairs, so the step to
extracted wires was left uncovered. The fast grade aims that repair at the
routed ECO's 12 ps (``REEF_SHIFT_HOLD_MARGIN``), and t13b had 12.4 ps. And
the ring reset run of the locked testbench failed at 833 ps (below).

**t13b to t13c: the clock tree.** t13a's tree was balanced at SS by the
tree builder, with 11.5 ps of skew and 462.9 to 474.3 ps of latency, but at
FF 3,400 registers of ``u_input``, ``u_level1``, ``u_ghost`` and ``u_shadow``
arrived over 15 ps ahead of the mean, and the registers spread over
57.3 ps. The spread was there right after the tree step, before any repair,
and the clock buffers did not change after it. Hold repair at FF then put
3,392 buffers on data inputs, against 1,411 on the 1.06 GHz grade. With
LVT buffers in the tree (t13c), the registers spread over 32.9 ps at FF,
hold buffers fell from 9,115 to 3,250 and placed cells from 91,431 to
85,485, and setup gained 7.9 ps from the shorter tree. The tree's power rose
by 0.33 mW and the hold buffers' fell by 1.26 mW. The tree has eleven levels
of buffers under the port (eight in t13a); 452 buffers at level 9 draw 4.63
of its 9.76 mW (``scripts/clock_levels.py``).

Worst paths
-----------

From the whole sign-off run rel13c of the fast grade (commit ``dbd1bc2``,
layout equal to t13c):

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, func, SS
     - +32.0 ps
     - ``u_input.u_normalize.level[15]`` to ``u_input.u_normalize.norm[53]``,
       the input normalization (logic depth)
   * - clock gating, func, SS
     - +32.5 ps
     - ``in_valid`` to the enable of ``u_input.g_entry[3].u_clock_gate``
   * - setup, next
     - +32.9 ps
     - ``u_normalize_tap1.level[14]`` to ``u_normalize_tap1.norm[49]``
   * - hold, func and shift, FF
     - +13.9 ps
     - the scan link from ``u_level0.vertical_q[2][1]`` (QN) to
       ``u_level0.vertical_q[0][3]`` (SI)
   * - hold, next
     - +14.2 ps
     - ``u_shadow.stripe_errors[2]`` to ``u_shadow.commit_ack``

Cell flavors
------------

No stage needed SLVT: t13a met setup at 833 ps on RVT and LVT with 21.5 ps
in hand, so SLVT stays out of the fast grade's libraries as out of the
1.06 GHz grade's. Synthesis maps to RVT and LVT with RVT first, repair
sizes and swaps within the two, and the tree's buffers are LVT. In t13c
19,899 of 85,485 cells are LVT (23.3%), against 12,996 of 82,161 (15.8%)
on the 1.06 GHz grade.

Power by group
--------------

``scripts/power_groups.py`` with ``--netlist``, the SRAMs' ``power.macro_mw``
on top of their Liberty part (33.4 mW at 833 ps, 29.5 mW at 943 ps):

.. list-table::
   :header-rows: 1

   * - group
     - 1.2, 943 ps: cells
     - mW
     - 1.3 fast, 833 ps (t13c): cells
     - mW
   * - scan flops
     - 22,197
     - 26.45
     - 22,197
     - 30.06
   * - SRAMs (Liberty part and ``power.macro_mw``)
     - 10
     - 44.27
     - 10
     - 49.95
   * - clock buffers
     - 991
     - 8.21
     - 1,158
     - 9.61
   * - clock gates
     - 76
     - 0.14
     - 76
     - 0.15
   * - hold buffers
     - 2,800
     - 0.53
     - 3,250
     - 0.82
   * - setup-repair buffers
     - 4,390
     - 3.55
     - 4,113
     - 3.79
   * - inverters behind QN
     - 15,959
     - 2.25
     - 15,602
     - 2.49
   * - other logic
     - 35,748
     - 8.62
     - 39,089
     - 10.58
   * - total
     - 82,171
     - 94.01
     - 85,495
     - 107.46

The fast grade draws 14.3% more than release 1.2 at a clock 13.2% faster,
so the energy of a quad is 1.0% higher. Most of that is the other logic
(+1.96 mW), where synthesis and repair put 3,341 more cells and more LVT to
meet the shorter period.

The ring reset run at 833 ps
----------------------------

At 833 ps a ``ring_clk`` cycle (10 ns) is 12.005 ``clk`` cycles. The ring
reset run of the locked testbench lets the reset pin fall only at a falling
``ring_clk`` edge that lands in a settled low phase of ``clk`` in the slot
cycle that it tests. With twelve cycles to a ring cycle the slot parity at
that edge stays the same for about 200 ring cycles, so for one of the two
lanes the run waited 2,871 edges, the stripe drained meanwhile, and the run
failed its own check that quads keep moving across the reset: ``0 quads in
and 0 out in 72 cycles of the reset``. It fails alike on the RTL and on
both netlists. On the synthesized netlist the same run passed at 943, 900,
870, 850, 840, 838, 830 and 825 ps and failed only at 833 ps, and ``make
ring-reset-periods`` shows the same on the RTL:

::

    ring reset at 0.943 ns: BENCH PASS
    ring reset at 0.85 ns: BENCH PASS
    ring reset at 0.838 ns: BENCH PASS
    ring reset at 0.833 ns: BENCH FAIL: 2 errors in test reset_ring
    ring reset at 0.83 ns: BENCH PASS
    ring reset at 0.825 ns: BENCH PASS

The same target also runs the test with a frames case of 256 x 32 quads a
stripe (``hdrm_gen ROOT frames_wide``, eight times the quads of the bench's
frames case), whose stripe still streams when the run has found its edge.
With it the ring reset run passed at 833 ps on the RTL and, with
``RING_RESET_DESIGN`` set to the fast grade's final netlist, on that netlist
too, where the bench's own frames case failed as in sign-off:

::

    ring reset at 0.833 ns, the bench's cases: BENCH FAIL: 2 errors in test reset_ring
    ring reset at 0.833 ns, frames of 256 x 32 quads: BENCH PASS

So the miss lies in where the testbench can place its reset, not in the
design. The failing run stays in the fast grade's runs and is listed in
``signoff/pending``, with the checks that it stops: coverage and mutants
need every run to pass, so neither can run on the fast configuration. A
second run at another period could not stand beside it, because the design
check allows twelve runs. The RTL and the runs at 943 ps pass coverage and
mutants in the 1.06 GHz grade's sign-off.

Layout
------

``runs/layout_fast.png`` is the plan of the fast grade's final DEF (run
t13c), written by ``make GRADE=fast layout-picture``. The SRAM row, straps
and pins are those of the 1.06 GHz grade's picture, ``runs/layout.png``.

Drop-in
-------

``make drop-in`` compares the fast grade's LEF with the 1.06 GHz grade's
(``scripts/compare_lef.py``): size, 260 pins with 352 shapes, their layers,
directions and uses, and the obstruction layers, together with the 240
feed points of both configurations. It passed on t13c, and then failed as
it must on a copy of the fast LEF with ``in_data[0]`` moved by 0.864 um.
``make drop-in-test`` runs the same pair of cases on a small fixture in CI.

Candidate run
-------------

The candidate of the fast grade is commit ``dbd1bc2``. In a clean clone,
``make GRADE=fast signoff-grade SIGNOFF_FLAGS=--record`` rebuilt its layout
equal byte for byte to t13c (run rel13c) and gave:

::

    SIGNOFF OPEN reef_hdrm_fast-layout (not signed off): 24 passed; open: bench,
    coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels,
    faults, record
    PASS scan shift: 8 chains, 22188 flops, longest 3117, 4804 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 702 clk and 64 ring_clk cycles
    PASS clock report: smallest SRAM offset 57.7 ps at FF (limit 40 ps), clk skew 173.4 ps
    (registers alone 32.9 ps), ring_clk skew 7.5 ps (registers alone 7.5 ps)
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 76.7%, LVT 23.3% of 85485 cells
    PASS hold buffers: 46 on scan links after, against 5416 before (at most 2708, 50%)

The floorplan check met every floorplan and scan target. The static drop
was 1.35% on VDD and 1.42% on VSS, the wire length 659,425 um and the
clock-pin slew 40.0 ps at TT. Bench, coverage, mutants and gatesim were
open on the listed ring reset run alone, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. The record check wrote the
grade's rows of ``runs/signoff.csv``, and commit ``1408ea4`` adds the
figures of this run.

Release run
-----------

Release 1.3 is commit ``1408ea4``. ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone of it with an empty build folder (run rel13, 92 minutes)
built both grades from the RTL, rebuilt the 1.06 GHz layout equal byte for
byte to rel12 and the 1.2 GHz layout equal byte for byte to t13c, and gave:

::

    SIGNOFF PASS reef_hdrm-layout: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL reef_hdrm_fast-layout (not signed off): 25 passed; failed: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    PASS drop-in: build/reef_hdrm_fast/final/reef_hdrm.lef matches build/reef_hdrm/final/reef_hdrm.lef:
    size, 260 pins with 352 shapes, obstruction layers, feed points of VDD and VSS equal (240)
    FAIL drop-in: 1 differences between build/reef_hdrm/final/reef_hdrm.lef and build/drop_in/moved_pin.lef

The own checks of both grades passed (scan shift, four-state reset, clock
report, floorplan, SLVT share, hold buffers), and the drop-in check passed
and then failed as it must on the moved pin. The 1.06 GHz grade is signed
off again from this commit, with every figure of the record check equal to
rel12c's. The 1.2 GHz grade failed on the four checks of the listed ring
reset run alone, which ``--release`` does not admit, so it is not signed
off, and ``make signoff`` ended with a failure for that reason. Every other
check of the grade passed, its record check among them.

What failed or went unchecked
-----------------------------

- The ring reset run of the locked testbench at 833 ps (above). The fast
  grade is not signed off while it stands.
- The path classes come from the project's own timing session, whose
  slacks lie a few ps from sign-off's; they sort causes and are not sign-off
  figures.
- The cause of the RVT tree's spread at FF was not traced further than the
  units whose branches arrived early; the LVT tree removed it and was kept.
- The SRAM views are typical only, so slacks at SRAM pins and the SRAM
  power are estimates, as on release 1.2.
