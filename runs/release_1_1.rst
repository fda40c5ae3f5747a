Release 1.1
===========

Release 1.1 of Reef-HDRM is the RTL of release 1.0 (``44e8000``), its
outline (333.072 x 184.950 um), pin file and locked limits, laid out again
to give back area and power and to widen the hold and static-drop margins.
Only layout settings, layout scripts, the supply feeds and the project's own
configuration changed. This record gives the cause found in 1.0, the trials
and what each gained, the layout that stands as the 1.1 candidate (run
r11d, rebuilt byte for byte from a clean clone of ``f570ee9`` as run rel11),
its whole sign-off run, and what failed or went unchecked.

The changes that stand in 1.1:

- the scan chains are stitched again after the clock tree, in the tree's
  order, so 96.9% of the links join flops of one clock leaf
  (``flow/scan_restitch.tcl``), and hold buffers on scan links fell from
  5,416 to 16;
- the routed ECO times each corner on its own SPEF, as sign-off does, and
  its hold figure matched sign-off's to 0.1 ps;
- the M5 and M6 supply straps stand 5.4 um apart (``doc/spec.rst``, Supply
  grid), and the parent feeds the M9 straps on a 43.2 um grid, a quarter of
  release 1.0's points (``doc/integration.rst``, Power);
- the clock tree's leaves aim at a 65 ps slew, with the skew held to 20 ps.

The candidate is commit ``028f8aa`` and release 1.1 is commit ``57e3df7``.
Its release run failed on the listed power goal alone, which ``--release``
does not admit, so release 1.1 is not signed off. Every other target was
met and every other check passed.

Whole sign-off run
------------------

``make views`` in a clean clone of ``f570ee9`` built layout rel11 from the
RTL at 8 threads; the clone was then brought to ``028f8aa``, whose commits
change only the sign-off configuration and the pending list, and
``make signoff SIGNOFF_FLAGS=--record`` found nothing to rebuild and ran the
whole sign-off (``-j 4``) and the own checks, in 77 minutes. The flow's results equal those of trial r11d byte for byte (DEF,
netlist, SS SPEF and SDC), so the trial figures of r11d hold for it. The
verdict::

    SIGNOFF OPEN reef_hdrm-layout (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  structure    6 of 6 items passed, 93 s
    PASS  placement    4 of 4 items passed, 183 s
    PASS  grid         7 of 7 items passed, 244 s
    PASS  lvs          7 of 7 items passed, 500 s
    PASS  crossings    7 of 7 items passed, 706 s
    PASS  equiv        6 of 6 items passed, 1238 s
    PASS  parasitics   3 of 3 items passed, 1666 s
    PASS  electrical   13 of 13 items passed, 1666 s
    PASS  slack        45 of 45 items passed, 1673 s
    PASS  corners      11 of 11 items passed, 1673 s
    PASS  bench        16 of 16 items passed, 1761 s
    PASS  power        4 of 4 items passed, 1879 s
    PASS  macros       11 of 11 items passed, 1881 s
    PASS  coverage     3 of 3 items passed, 1883 s
    PASS  routing      5 of 5 items passed, 2122 s
    PASS  ir           2 of 2 items passed, 2372 s
    PASS  exceptions   3 of 3 items passed, 2627 s
    PASS  constrained  19 of 19 items passed, 2628 s
    PASS  clocks       16 of 16 items passed, 2628 s
    PASS  sdc          21 of 21 items passed, 2629 s
    PASS  gatesim      24 of 24 items passed, 2957 s
    PASS  rtl          7 of 7 items passed, 3137 s
    PASS  mutants      2 of 2 items passed, 4484 s
    PASS  drc          3 of 3 items passed, 4583 s
    OPEN  goals        11 of 12 items passed, 0 s
            fail power_mw: 102.51 (at most 101) [open: the row of signoff/pending]

The goals check passed die area, the throughputs at W = 256, 64 and 16, the
stall bound, placed cells (83,959, at most 85,000), hold at FF in both modes
and overall (0.012041 ns, at least 0.010), the drop (1.5496%, at most 2.5)
and setup (0.041053 ns, at least 0.020). The record check wrote 20 figures
to ``runs/signoff.csv`` under the name ``reef_hdrm-layout``; the rows of
release 1.0 (``reef_hdrm``) stay beside them. The own checks that
``make signoff`` ran after it::

    PASS scan shift: 8 chains, 22188 flops, longest 3117, 4804 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 702 clk and 64 ring_clk cycles
    PASS clock report: smallest SRAM offset 50.0 ps at FF (limit 40 ps), clk skew 179.4 ps, ring_clk skew 8.0 ps
    check_floorplan: all floorplan and scan targets met
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 86.1%, LVT 13.9% of 83959 cells
    PASS hold buffers: 16 on scan links after, against 5416 before (at most 2708, 50%)

``make signoff`` exited 0. Notes of the run that bound its results, as on
1.0: the SRAM views are typical only (slacks at their pins and their power
are estimates); the drop is static with ideal supplies at the 120 feed
points of each net; the DRC deck ran on 130 of the die's 646 windows and
did not judge 96,058 markers in 16 rules that stock blocks break too; LVS
traced metal and vias to the cells' pins, since the kit has no LVS deck;
both equivalence checks compare with ``scan_en`` at 0; three mutants
survive (``doc/verification.rst``). Coverage: 100% of lines (1,133),
99.8% of branches (519 of 520).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``57e3df7`` with an
empty build folder built every stage from the RTL to the hand-off views at
8 threads and ran the whole sign-off (``-j 4``) and the own checks, in 91
minutes. Its DEF, netlist, both SPEF files, SDC, shift-mode SDC, both
Liberty views, LEF and scan chain description are equal byte for byte to
those of rel11. The verdict::

    SIGNOFF FAIL reef_hdrm-layout (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 73 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  structure    6 of 6 items passed, 104 s
    PASS  placement    4 of 4 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  grid         7 of 7 items passed, 392 s
    PASS  crossings    7 of 7 items passed, 554 s
    PASS  lvs          7 of 7 items passed, 619 s
    PASS  coverage     3 of 3 items passed, 1219 s
    PASS  bench        16 of 16 items passed, 1489 s
    PASS  parasitics   3 of 3 items passed, 1632 s
    PASS  electrical   13 of 13 items passed, 1632 s
    PASS  slack        45 of 45 items passed, 1638 s
    PASS  corners      11 of 11 items passed, 1638 s
    PASS  power        4 of 4 items passed, 1752 s
    PASS  macros       11 of 11 items passed, 1898 s
    PASS  rtl          7 of 7 items passed, 2043 s
    PASS  ir           2 of 2 items passed, 2187 s
    PASS  routing      5 of 5 items passed, 2438 s
    PASS  exceptions   3 of 3 items passed, 2582 s
    PASS  constrained  19 of 19 items passed, 2582 s
    PASS  clocks       16 of 16 items passed, 2583 s
    PASS  sdc          21 of 21 items passed, 2583 s
    PASS  gatesim      24 of 24 items passed, 2866 s
    PASS  mutants      2 of 2 items passed, 4332 s
    PASS  drc          3 of 3 items passed, 4652 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        11 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    PASS scan shift: 8 chains, 22188 flops, longest 3117, 4804 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 702 clk and 64 ring_clk cycles
    PASS clock report: smallest SRAM offset 50.0 ps at FF (limit 40 ps), clk skew 179.4 ps, ring_clk skew 8.0 ps
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 86.1%, LVT 13.9% of 83959 cells
    PASS hold buffers: 16 on scan links after, against 5416 before (at most 2708, 50%)

The goals check failed on ``power_mw`` alone (102.51, at most 101), the row
of ``signoff/pending`` that ``--release`` does not admit; the record check
passed all 22 figures. The own checks::

    PASS scan shift: 8 chains, 22188 flops, longest 3117, 4804 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 702 clk and 64 ring_clk cycles
    PASS clock report: smallest SRAM offset 50.0 ps at FF (limit 40 ps), clk skew 179.4 ps, ring_clk skew 8.0 ps
    check_floorplan: all floorplan and scan targets met
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 86.1%, LVT 13.9% of 83959 cells
    PASS hold buffers: 16 on scan links after, against 5416 before (at most 2708, 50%)

``make signoff`` ended with ``make exit 2``.

Cause of the hold buffers of 1.0
--------------------------------

``make scan-links`` (``scripts/scan_links.tcl``, one session at FF on the
fast SPEF) tables every scan link: the clock nets and late clock arrivals of
the launch and capture flops, their distance, the hold buffers on the link
and the hold slack at ``SI``. On the 1.0 layout
(``scripts/scan_links_summary.py``):

.. list-table::
   :header-rows: 1

   * - link
     - links
     - with hold buffers
     - hold buffers
     - mean distance
   * - within one leaf net
     - 8,663
     - 0
     - 0
     - 1.9 um
   * - across leaves, capture clock later
     - 6,612
     - 2,435
     - 3,515
     - 5.3 um
   * - across leaves, capture clock not later
     - 6,811
     - 1,583
     - 1,884
     - 5.4 um

The chains were stitched by location after global placement, in bands from
south to north, so 61% of the links joined flops of two leaf buffers. A link
within one leaf shares its whole clock path and needed no buffer. Across
leaves, the capture clock came up to 25 ps later than the launch clock at
the five worst links (``runs/release.rst``), and even links whose capture
clock came earlier carried buffers: the 5% early and late derates fall on
the branches below the two leaves' common point, some 100 ps of tree at FF.
So the fix is the chain order, not the hold margin: the chains are stitched
again once the tree is built, in the tree's order (``flow/scan_restitch.tcl``,
``doc/spec.rst``, Scan), and the links across leaves go from the later to the
earlier clock where sibling branches allow it. On the candidate 21,490 of
22,180 links lie within one leaf net (96.9%).

Trials
------

Every trial is the release's RTL through the whole flow at 8 threads, judged
by ``signoff run --only`` with its own ``--out`` (checks named in the last
column). The ECO columns are its own log (``flow/eco.tcl``, each corner on
its own SPEF). Cells are ``placed_cells`` of sign-off where it ran, else the
cells of the final netlist.

.. list-table::
   :header-rows: 1

   * - run
     - change on the run before
     - hold buffers (on scan links)
     - cells
     - power (mW)
     - ECO hold before, after
     - sign-off checks
   * - 1.0
     - release 1.0, rebuilt by ``make release-1.0``
     - 7,629 (5,416)
     - 88,816
     - 103.56
     - nothing repaired
     - ``--only power``
   * - r11a
     - chains by clock leaf, ECO on its own SPEF (12 ps hold margin), M5/M6
       straps at 5.4 um, feeds on a 43.2 um grid
     - 3,498 (121)
     - 84,860
     - 104.13
     - 10.5, 14.2 ps
     - placement, slack, electrical, routing, ir, power, goals: all passed
       but the power goal; hold 14.1 ps, setup 24.9 ps, drop 1.40%
   * - r11b
     - leaves aimed at a 65 ps clock slew; ECO setup margin 25 ps
     - 5,008 (134)
     - 86,179
     - 102.15
     - 11.3, 14.4 ps
     - placement, power, clocks; clock-pin slew 45.0 ps at TT
   * - r11c
     - r11b with M5 back at 10.8 um
     - 4,892 (103)
     - 85,716
     - 101.84
     - 6.1, 14.7 ps
     - placement, power, ir, clocks; drop 2.38%, 2.57% (over the 2.5% target)
   * - r11d
     - r11b with the tree's skew held to 20 ps
     - 2,519 (16)
     - 83,959
     - 102.51
     - 12.1 ps, nothing to repair
     - placement, power, clocks, slack, electrical, ir, routing, goals: all
       passed but the power goal; hold 12.0 ps, setup 41.1 ps, drop 1.55%
   * - r11f
     - r11d with M6 back at 10.8 um
     - 3,955 (84)
     - 85,100
     - 102.61
     - -5.7, 14.3 ps
     - placement, power, ir; drop 1.86%, 1.91%
   * - r11g
     - r11b with the placer's timing repair kept out
       (``GPL_KEEP_OVERFLOW`` = 0)
     - 5,365 (176)
     - 86,427 (netlist)
     - not run
     - 7.6, 14.3 ps
     - none; over the cell target
   * - r11h
     - r11d with the placer's timing repair kept out
     - 2,259 (87)
     - 83,279
     - 102.69
     - 10.6, 14.3 ps
     - placement, power (after the fix of ``f570ee9``: the scan_en tree's
       net names)

What each step gained:

- Chains by clock leaf (r11a against 1.0): hold buffers on scan links
  5,416 to 121; the clock-tree stage inserted 1,729 hold buffers against
  5,164 and global routing 1,244 against 2,905; 84,860 placed cells against
  88,816; scan links shorter (2.1 um between the two flops on average, against
  4.0 um), so the flops' switching power fell by 0.14 mW. Power still rose, by 0.57 mW: the
  timing repair behind the tree resized 14,941 cells against 11,610, and the
  cells of the same names but other sizes drew 1.30 mW more. Both placements
  ended at the same legalized wire length (621,592 um) but the trees
  differ (insertion 388 to 412 ps against 403 to 427 ps at SS): the tree
  builder sees the denser M5/M6 straps, so this rise goes with the grid that
  the drop target needs.
- ECO on its own SPEF (r11a): its log figure matched sign-off's hold to
  0.1 ps (14.2 against 14.1 ps), and on r11d to 0.1 ps (12.1 against
  12.0 ps). Its setup figure reads lower than sign-off's (22.1 against
  24.9 ps on r11a, 27.3 against 41.1 ps on r11d), since its session times
  the flow's SDC and not the committed one with sign-off's own extraction;
  the 25 ps setup margin therefore errs on the safe side.
- Clock slew of 65 ps (r11b): clock-tree power 11.29 to 9.01 mW, but the
  builder then spent 33 ps of skew on setup and hold repair took 5,008
  buffers, over the cell target.
- Skew held to 20 ps (r11d): the builder balances the tree (14.1 ps), clock
  power 9.86 mW, hold buffers 2,519 and 83,959 cells.
- M5 or M6 back at 10.8 um (r11c, r11f): M5 saves 0.3 mW and fails the drop
  target; M6 saves nothing (``doc/spec.rst``, Supply grid).
- The placer's own timing repair kept out (r11h): fewer setup-repair buffers
  (1,499 against 4,276) but more power in the other logic, 0.18 mW more in
  all.

Release 1.0 against 1.1
-----------------------

1.0 is the release run on ``2789a80`` and its rebuild by ``make release-1.0``
(equal byte for byte); 1.1 is the candidate layout r11d, equal byte for byte
to rel11, and its figures are those of the whole sign-off run on rel11
unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - cells after synthesis, placed cells
     - 76,248, 88,816
     - 76,248, 83,959
   * - hold buffers (``make hold-buffers``)
     - 7,629: 4,042 driving a scan input, 2,560 another hold buffer, 1,027 a
       data input; 5,416 on scan links
     - 2,519: 10 driving a scan input, 1,238 another hold buffer, 1,271 a
       data input; 16 on scan links
   * - power on the workload at TT
     - 103.56 mW
     - 102.51 mW (target 101, missed; by group below)
   * - hold at FF, functional and shift mode
     - +5.3 ps, +5.3 ps (a scan link)
     - +12.0 ps, +12.0 ps (a scan link); ECO log +12.1 ps
   * - setup at SS
     - +28.1 ps
     - +41.1 ps
   * - static drop, VDD and VSS
     - 2.66% (18.6 mV), 2.77% (19.4 mV)
     - 1.28% (8.9 mV), 1.55% (10.8 mV)
   * - feed points, VDD and VSS
     - 405 and 378 (21.6 um grid)
     - 120 and 120 (43.2 um grid)
   * - wire length
     - 663,334 um
     - 639,077 um
   * - clock tree (builder, SS, registers of ``clk``)
     - 950 leaf buffers, latency 403.1 to 426.8 ps, skew 23.7 ps
     - 681 leaf buffers, latency 431.9 to 446.0 ps, skew 14.1 ps
   * - clock insertion at FF, min / mean / max, with the SRAM pins
       (``make clock-report``)
     - 152.0 / 258.4 / 275.5 ps, skew 123.5 ps
     - 110.8 / 268.6 / 290.2 ps, skew 179.4 ps
   * - clock-pin slew at TT (sign-off clocks check)
     - under 60 ps (not recorded)
     - 42.6 ps
   * - smallest SRAM clock offset at FF
     - 57.8 ps (``u_row_l0``)
     - 50.0 ps (``u_row_l1``)
   * - SLVT share
     - 0%
     - 0% (RVT 86.1%, LVT 13.9%)
   * - scan
     - 8 chains (3,116 x 6, 3,117, 375), shift through all
     - the same lengths, shift through all (``make scan-shift``)
   * - sustained throughput, W = 256, 64, 16
     - 0.5000, 0.5001, 0.5010
     - 0.5000, 0.5001, 0.5010
   * - whole stripe, 32 rows and 256 rows
     - 0.3984, 0.4846
     - 0.3984, 0.4846
   * - stall bound
     - 1 cycle
     - 1 cycle
   * - coverage, lines and branches
     - 99.6%, 99.4%
     - 100%, 99.8%
   * - mutants caught, all modules and control logic
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - routing, DRC, LVS, equivalence
     - clean, netlists equal to the RTL
     - clean, netlists equal to the RTL
   * - gate-level bench
     - 24 of 24
     - 24 of 24

Three figures moved the wrong way, each within its limit and for a reason:
the clock report's skew at FF counts the ten SRAM clock pins, which are hung
early on purpose, and the earliest of them now comes 110.8 ps after the
port against 152.0 ps, while the registers' own skew fell from 23.7 to
14.1 ps; the mean insertion is 10 ps longer because the balanced tree keeps
the early branches back to the latest; and the smallest SRAM offset is
50.0 ps against 57.8 ps, still over the 40 ps minimum: the clock-tree stage
hung ``u_row_l1`` 66.2 ps ahead of its first interface flop on estimated
wires (aim 65 ps, ``flow/post_cts.tcl``), and the routed wires took 16 ps of
it, as they took 25 ps on route5 (``flow/config.mk``).

Power by group
~~~~~~~~~~~~~~

``scripts/power_groups.py`` on the instance tables of sign-off's power
check (workload at TT; the SRAMs' 29.5 mW of ``power.macro_mw`` on top of
their Liberty part), with ``--netlist`` on each final netlist:

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 cells
     - 1.0 mW
     - 1.1 cells
     - 1.1 mW
   * - scan flops
     - 22,197
     - 33.62
     - 22,197
     - 33.46
   * - SRAMs (Liberty part and ``power.macro_mw``)
     - 10
     - 44.25
     - 10
     - 44.26
   * - clock buffers and SRAM clock repeaters
     - 1,132
     - 10.94
     - 907
     - 9.73
   * - clock gates
     - 67
     - 0.13
     - 67
     - 0.13
   * - hold buffers
     - 7,629
     - 1.27
     - 2,519
     - 0.67
   * - setup-repair buffers
     - 3,792
     - 2.93
     - 4,276
     - 3.36
   * - inverters behind a flop's QN
     - 17,905
     - 2.63
     - 17,866
     - 2.72
   * - other logic
     - 36,094
     - 7.79
     - 36,127
     - 8.17
   * - total
     -
     - 103.56
     -
     - 102.51

The recovery came from the clock tree (1.21 mW: 225 fewer buffers, a
softer edge) and the hold buffers (0.60 mW), 1.81 mW in all; the timing
repair behind the tree took back 0.75 mW (setup-repair buffers +0.43 mW,
the other logic and the inverters +0.47 mW, the flops -0.16 mW). The
target of 101 mW was not reached: the row in ``signoff/pending`` gives the
three attempts and the cause. The largest group that layout does not touch
is the 17,866 inverters behind the flops: the kit's scan flop has only the
inverted output QN, and the registers keep their own polarity for the
register-level checks (``tools/synth.tcl``), so every flop read in its true
polarity drives an inverter, 2.72 mW on the workload. Getting them into the
logic they feed is synthesis work for a later release.

Worst paths
-----------

From the whole run's timing reports (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), with the scan-link table of ``make scan-links``
for the hold paths.

Five worst setup paths, functional mode, SS:

.. list-table::
   :header-rows: 1

   * - slack
     - start point
     - end point
     - what the path does
   * - +41.1 ps
     - ``u_pyramid.u_row_buffer.u_normalize_tap2.level[3]``
     - ``u_pyramid.u_row_buffer.u_normalize_tap2.norm[38]``
     - Normalization of the row buffer's tap 2: a black-subtracted sample
       times its ratio, rounded and clamped to 16 bits.
   * - +41.4 ps
     - ``u_pyramid.u_row_buffer.u_normalize_tap1.level[62]``
     - ``u_pyramid.u_row_buffer.u_normalize_tap1.norm[92]``
     - The same for tap 1.
   * - +44.9 ps
     - ``u_pyramid.u_level1.weight1_r[0][3]``
     - ``u_pyramid.u_level1.product_first[2][22]``
     - Level-1 blend: a bracket's weight times its Laplacian sample, first
       register of the two-stage product.
   * - +46.0 ps
     - ``u_pyramid.u_level0.weight_r[1][7]``
     - ``u_pyramid.u_level0.product_first[3][24]``
     - The same at level 0.
   * - +46.2 ps
     - ``u_input.u_normalize.level[64]``
     - ``u_input.u_normalize.norm[86]``
     - Normalization of the input brackets.

All five are arithmetic inside one pipeline stage, as on 1.0, with 13 to
18 ps more slack: the balanced tree and the repair behind it spent the
margin differently, and the ECO found no end under its 25 ps setup margin.

Five worst hold paths, FF (functional and shift mode alike), all scan links
from ``QN`` straight to the next flop's ``SI`` without a hold buffer:

.. list-table::
   :header-rows: 1

   * - slack
     - start point
     - end point
     - clock nets, distance
   * - +12.0 ps
     - ``u_input.u_normalize.level[63]``
     - ``SI`` of ``u_input.u_normalize.level[65]``
     - one leaf net, 2.7 um
   * - +12.7 ps
     - ``u_pyramid.u_level1.record_q[80]``
     - ``SI`` of ``u_pyramid.u_level1.record_q2[88]``
     - two leaves of one gate, capture 0.1 ps earlier, 5.5 um
   * - +12.8 ps
     - ``u_pyramid.u_row_buffer.u_normalize_tap2.level[16]``
     - ``SI`` of ``u_pyramid.u_row_buffer.u_normalize_tap2.level[17]``
     - one leaf net, 1.4 um
   * - +12.9 ps
     - ``u_pyramid.u_level1.expand_q[3][1]``
     - ``SI`` of ``u_pyramid.u_level1.g2_live_first[24]``
     - one leaf net, 1.2 um
   * - +13.0 ps
     - ``u_pyramid.u_row_buffer.u_normalize_tap1.level[52]``
     - ``SI`` of ``u_pyramid.u_row_buffer.u_normalize_tap1.level[49]``
     - one leaf net, 1.9 um

A link within one leaf net has no skew and no derate between its two clocks,
so its hold slack is the flop's own clock-to-QN delay and the wire less the
hold time and the 8 ps of hold uncertainty: about 12 ps at FF, which is now
the floor of the design's hold slack. On the final layout
(``make scan-links``) 21,365 of 22,016 links lie within one leaf net and
6 links carry a hold buffer.

What failed or went unchecked
-----------------------------

- The power target (101 mW): 102.51 mW, listed in ``signoff/pending``.
- The release run (above) failed only on the power goal, which
  ``--release`` does not admit as open; the record check passed 22 of 22
  against the figures of the whole run, and the own checks passed.
- The drop is static with ideal supplies at the 120 feed points of each net;
  the SRAMs are counted at 2.5 and 4 mW, their views being typical only, so
  slacks at SRAM pins and the SRAM power are estimates, as in 1.0.
- The ECO's setup figure is not sign-off's (above); its hold figure is.
- The trials ran at 8 threads like the release; r11h's first build gave a
  netlist that sign-off's reader refused (a cell and a net of one name in
  the scan_en tree), fixed in ``f570ee9`` before it was judged.
