Release 1.2
===========

Release 1.2 recovers power at its causes: the lane registers that move at
the lane rate, the inverters behind the flops' only output, and the repair
cells that setup does not need. This record gives the flop table of release
1.1 that led to the change, the plan and its review, the trials, the layout
that stands as 1.2, its sign-off runs, and what failed or went unchecked.

Flops of release 1.1 by clock gate
----------------------------------

``make flop-table`` runs the locked testbench's sustained workload on the
synthesized netlist with a monitor bound in (``scripts/flop_table.py``). At
every rising edge of ``clk`` and ``ring_clk`` with both resets released it
counts, for each flop, the cycles in which D differs from Q and those in
which Q changes, and for each clock gate its open cycles. The table adds
each flop's power from the instance table of sign-off's power check on the
workload at TT, and the clock buffers of the final netlist under each gate.
For release 1.1 it ran on the release run's build of ``57e3df7`` (layout
rel11)::

    make flop-table FLOW_BUILD=REL/reef_hdrm FLOP_TABLE_POWER=REL/signoff/reef_hdrm-layout/power/instances.tsv

where ``REL`` is the build folder of the release run. The generated table
is ``runs/flop_table_1_1.rst``:

.. include:: flop_table_1_1.rst

The five engines' lane-rate gates (``run`` alone) clock 16,752 flops, which
draw 30.21 mW of the flops' 33.46 mW, with 8.00 mW of clock buffers under
them. They are open in 97.8% of the cycles. Each flop changes in 27 to 35%
of them, but in level 1, level 2, the row buffer and the collapse it differs
from its value two cycles before in only 4.5 to 12.8%. Those flops are the
two registers of lane registers (``doc/spec.rst``, Lanes): both advance at
every run edge and hold the two lanes in turn, so they switch whenever the
lanes differ, although each lane's value changes once a slot at most and
often once a column, a group of four quads or a row. Level 0 differs little
between the two measures (26.6% against 30.0%), because its longest lane
registers are delay lines whose every stage takes a new value each slot;
there the cost is two clock edges a slot for each value held. The registers
that draw most are of both kinds: the L0 and G0 delay lines of level 0
(5.37 mW), the tap holds of the row buffer (2.65 mW) and the tap-2 delay of
level 1 (1.32 mW). ``u_level2.copy_hold`` changes in 2.8% of the cycles on a
gate open in 97.8%.

Plan and review
---------------

The plan (``doc/spec.rst``, Lane register banks) banks the longest lane
registers by lane: each lane's bank is clocked only at the run edges that
end that lane's cycles in which its load condition holds, and the logic
behind reads the bank of the current lane. It was reviewed before the RTL
changed, against the requirements and the RTL of 1.1, by working the cases
that the release asks for (``doc/design_review.rst``, P-1 to P-5). The
review found no functional failure. It found two equivalent mutants where a
gate enable and a load condition said the same (P-1), which the RTL avoids
by putting those conditions in the gates alone, a gap in the exactness
argument at reset edges (P-2), a wording error (P-3), stale budget rows
(P-4) and a timing risk at the lane select (P-5).

The bank is ``rtl/hdrm_lane_bank.v``. Three level-2 registers that load once
a slot at most get clock gates of their own with their load conditions.
The RTL freeze moved to the banked RTL, commit ``730c917``, because the
flop table of release 1.1 is a report that the RTL itself set the power.

The changed RTL (``730c917``) ran the locked testbench's twelve runs in
four-state simulation, every register and SRAM word starting unknown, with
in the simulator's event-driven mode: all twelve passed
(``BENCH PASS``), including ``workload`` (throughput 0.5000), ``reset_compute``,
``reset_ring``, ``stall_bursts``, ``stall_toggle``, ``frames`` and
``sustained_w16``.

Trials
------

Each trial ran the whole flow at 8 threads from the RTL named, in a clone of
its own, and was judged by ``signoff run --only`` with its own ``--out``
where the last column says so. The ECO columns are the flow's own log
(``flow/eco.tcl`` and ``flow/power_recover.tcl``, each corner on its own
SPEF), setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and layout
     - power stage in the log
     - ECO setup, hold after it
     - sign-off
   * - t12a1
     - 1.1 RTL; first power stage: every ``rebuffer`` and ``split`` buffer
       with 60 ps of setup slack at its output taken out, then sizing down
       to 30 ps
     - 2,638 buffers taken out; setup fell to -38.7 ns, because the
       ``split`` buffers share out the fan-out of the slot-phase selects;
       the repair after it ended at -307 ps
     - -307.4 ps, -11.2 ps
     - stopped, not judged
   * - t12a2
     - 1.1 RTL; ``rebuffer`` only, with 60 ps at the buffer and at its
       driver and at most four loads
     - 723 buffers taken out, setup -58.8 ps, repaired back; sizing made no
       change
     - +22.7 ps, +14.7 ps
     - ``power,slack``: 102.16 mW, setup +31.4 ps, hold +13.9 ps
   * - t12a3
     - 1.1 RTL; sizing first to 25 ps, then ``rebuffer`` with 100 ps
     - sizing taken back in full (12,387 cells, setup 20.8 ps against the
       25 ps margin); 697 buffers out, setup -25.9 ps, repaired back
     - +22.2 ps, +14.7 ps
     - ``power``: 102.17 mW
   * - t12b
     - lane banks (``730c917``); as t12a3 with sizing to 35 ps
     - no sizing; 673 buffers out, setup -438.3 ps, repaired back
     - +25.1 ps, +14.6 ps
     - ``power,slack,electrical``: 93.97 mW, setup +33.7 ps, hold +14.4 ps;
       electrical failed (297 pins over the slew limit at SS)
   * - t12c
     - lane banks; sizing to 15 ps; ``rebuffer`` only where driver, buffer
       and loads lie within 10 um, then slew and load repaired
     - sizing taken back in full (setup 8.7 ps); 37 buffers out, no slack
       lost
     - +25.4 ps, +14.6 ps
     - ``power,slack,electrical,routing,ir,goals``: 94.23 mW, setup
       +35.3 ps, hold +14.4 ps; electrical, slack, routing and power
       passed; ir stopped, since the die came out at 332.478 x 184.680 um
       and the feed points of the top row fell off the M9 straps' ends
   * - t12d
     - as t12c, sizing told to take 30% of the paths
     - the same 12,387 cells sized and taken back: the figure is not a
       share of paths in this router
     - +25.4 ps, +14.6 ps
     - not judged
   * - t12e
     - as t12c, sizing a few cells at a time, each timed
     - no change kept
     - +25.5 ps, +14.6 ps
     - not judged

What each step gained:

- Lane banks (t12b against 1.1): 93.97 mW against 102.51, 8.5 mW less, with
  22,197 flops as before and 74,074 cells after synthesis against 76,258
  (both as the synthesis log counts them).
  Setup and hold at sign-off moved little (+33.7 against +41.1 ps, +14.4
  against +12.0 ps).
- Taking out setup-repair buffers (t12a2, t12a3 against 1.1): 0.35 mW, and
  setup fell to -26 to -59 ps until the repair put buffers back; taking out
  fan-out buffers broke timing outright (t12a1) and the slew limit (t12b).
  With the loads held within 10 um of the driver (t12c) 37 buffers go and
  no slack is lost, so the stage keeps that rule.
- Sizing down with the router's power recovery saved nothing: at a margin
  of 15, 25 or 35 ps it overshot by 4 to 7 ps and took back all 12,387
  changes, and neither a share of paths nor a few cells at a time kept any.
  The stage leaves it out.
- The outline: the flow derives it from the synthesized area, which the
  banks made smaller, so t12c came out 0.6 um narrower and 0.27 um lower,
  and sign-off's feed points in the top row lay past the M9 straps. The
  outline is now held at 1.1's 333.072 x 184.950 um (``REEF_OUTLINE``),
  which the parent's floorplan and feeds expect.

Inverters behind QN
-------------------

The kit's scan flops have only the inverted output QN, and synthesis keeps
every register of the RTL under its name and in its own polarity
(``tools/synth.tcl``), so every register that the logic reads in true
polarity drives an inverter: 18,095 on the 1.1 netlist after synthesis,
17,866 on its layout, 2.72 mW. Synthesis could take them into the logic
only by storing registers in the complement. That was tried on the 1.1 RTL,
each netlist placed and judged by ``signoff run --only equiv,rtl`` on the
detailed placement and by the project's equivalence check:

.. list-table::
   :header-rows: 1

   * - register settings
     - cells, registers
     - inverters behind QN
     - registers in the complement
     - verdicts
   * - keep, every register kept, same polarity (1.1)
     - 76,258, 22,197
     - 18,095
     - 0
     - equiv, rtl and the equivalence check pass
   * - keep, every register kept, polarity free
     - 76,258, 22,197
     - 18,095
     - 0
     - the same netlist byte for byte: under the policy keep a register
       holds what the RTL says
   * - free, every register kept
     - 76,289, 22,261
     - 18,278
     - 0
     - kept registers hold their own polarity too
   * - free, nothing kept
     - 62,683, 22,062
     - 5,441
     - 8,172
     - equiv passed and the equivalence check proved the outputs and the
       SRAM pins with registers unpaired; rtl failed: "16001 of 19865
       registers' next states differ from the RTL" and "1439 of 1774 macro
       inputs differ", in every unit; 160 registers merged into equal
       twins and 40 made constants

The last setting passes the rtl check only with every unit listed as
retimed, which leaves 10,305 of its 68,453 compare points, and nothing was
retimed; the equivalence check proves no register one by one, so such a
listing would not rest on a proof. The inverters therefore stay, with the
register settings of 1.1, and the lane banks took the power target instead.

Whole sign-off run
------------------

Commit ``2b1bf2b`` sets the targets of release 1.2, power at most 100 mW
among them, and takes release 1.1's power row off ``signoff/pending`` on
the figure of trial t12c (94.23 mW). It is the candidate.
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ``2b1bf2b``
with an empty build folder built every stage from the RTL to the hand-off
views at 8 threads (run rel12c), ran the whole sign-off (``-j 4``) and the
own checks, in 98 minutes with the rebuild of release 1.0 for the hold-buffer
comparison. The verdict::

    SIGNOFF PASS reef_hdrm-layout: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  structure    6 of 6 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 510 s
    PASS  crossings    7 of 7 items passed, 629 s
    PASS  lvs          7 of 7 items passed, 724 s
    PASS  placement    4 of 4 items passed, 1052 s
    PASS  parasitics   3 of 3 items passed, 1560 s
    PASS  electrical   13 of 13 items passed, 1560 s
    PASS  slack        45 of 45 items passed, 1567 s
    PASS  corners      11 of 11 items passed, 1567 s
    PASS  bench        16 of 16 items passed, 1754 s
    PASS  power        4 of 4 items passed, 1780 s
    PASS  grid         7 of 7 items passed, 2158 s
    PASS  rtl          7 of 7 items passed, 2219 s
    PASS  routing      5 of 5 items passed, 2656 s
    PASS  coverage     3 of 3 items passed, 2660 s
    PASS  ir           2 of 2 items passed, 2882 s
    PASS  exceptions   3 of 3 items passed, 2951 s
    PASS  constrained  19 of 19 items passed, 2952 s
    PASS  clocks       16 of 16 items passed, 2953 s
    PASS  sdc          21 of 21 items passed, 2953 s
    PASS  macros       11 of 11 items passed, 3091 s
    PASS  gatesim      24 of 24 items passed, 3383 s
    PASS  mutants      2 of 2 items passed, 4883 s
    PASS  drc          3 of 3 items passed, 5027 s
    PASS  goals        12 of 12 items passed, 0 s

The goals check passed power (94.006 mW, at most 100), placed cells
(82,161, at most 85,000), hold at FF in both modes and overall
(0.014180 ns, at least 0.010), the drop (1.3853%, at most 2.5), setup
(0.037722 ns, at least 0.020), the die area, the throughputs at W = 256, 64
and 16 and the stall bound. The record check wrote 20 figures to
``runs/signoff.csv`` under ``reef_hdrm-layout``. The own checks after it::

    PASS scan shift: 8 chains, 22188 flops, longest 3117, 4804 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 702 clk and 64 ring_clk cycles
    PASS clock report: smallest SRAM offset 62.8 ps at FF (limit 40 ps), clk skew 121.3 ps, ring_clk skew 6.4 ps
    check_floorplan: all floorplan and scan targets met
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 84.2%, LVT 15.8% of 82161 cells
    PASS hold buffers: 98 on scan links after, against 5416 before (at most 2708, 50%)

``make signoff`` exited 0. The floorplan check read a starting utilization
of 52.85% in the held outline (53.02% on 1.1). Notes of the run that bound
its results, as on 1.1: the SRAM views are typical only, so slacks at their
pins and their power are estimates; the drop is static with ideal supplies
at the 120 feed points of each net; the DRC deck ran on 130 of the die's
646 windows and did not judge 95,006 markers in 16 rules that stock blocks
break too; LVS traced metal and vias to the cells' pins; both equivalence
checks compare with ``scan_en`` at 0, and 754 of the rtl check's 68,453
compare points rest on 20,000 random cycles; three control mutants survive
(``doc/verification.rst``). Coverage: 100% of lines, 99.8% of branches.

Release run
-----------

Release 1.2 is commit ``f430608``, which adds the figures of rel12c.
``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of it
with an empty build folder (run rel12) built every stage from the RTL to
the hand-off views at 8 threads, ran the whole sign-off (``-j 4``) and the
own checks, in 46 minutes with the rebuild of release 1.0 for the
hold-buffer comparison. The record check found all 22 figures equal to
``runs/signoff.csv`` of rel12c, and the layout picture that
``make layout-picture`` drew from its DEF is equal byte for byte to
``runs/layout.png``. The verdict::

    SIGNOFF PASS reef_hdrm-layout: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  crossings    7 of 7 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 267 s
    PASS  lvs          7 of 7 items passed, 367 s
    PASS  macros       11 of 11 items passed, 457 s
    PASS  coverage     3 of 3 items passed, 580 s
    PASS  bench        16 of 16 items passed, 658 s
    PASS  parasitics   3 of 3 items passed, 663 s
    PASS  electrical   13 of 13 items passed, 663 s
    PASS  slack        45 of 45 items passed, 666 s
    PASS  corners      11 of 11 items passed, 666 s
    PASS  power        4 of 4 items passed, 1138 s
    PASS  rtl          7 of 7 items passed, 1174 s
    PASS  exceptions   3 of 3 items passed, 1327 s
    PASS  constrained  19 of 19 items passed, 1328 s
    PASS  clocks       16 of 16 items passed, 1328 s
    PASS  sdc          21 of 21 items passed, 1328 s
    PASS  routing      5 of 5 items passed, 1393 s
    PASS  ir           2 of 2 items passed, 1394 s
    PASS  gatesim      24 of 24 items passed, 1732 s
    PASS  mutants      2 of 2 items passed, 2326 s
    PASS  drc          3 of 3 items passed, 2358 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s

The own checks after it::

    PASS scan shift: 8 chains, 22188 flops, longest 3117, 4804 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 702 clk and 64 ring_clk cycles
    PASS clock report: smallest SRAM offset 62.8 ps at FF (limit 40 ps), clk skew 121.3 ps, ring_clk skew 6.4 ps
    check_floorplan: all floorplan and scan targets met
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 84.2%, LVT 15.8% of 82161 cells
    PASS hold buffers: 98 on scan links after, against 5416 before (at most 2708, 50%)

``make signoff`` exited 0. Its figures are those of rel12c: power
94.006 mW, setup +37.7 ps at SS, hold +14.2 ps at FF in both modes, 82,161
placed cells, drop 1.385%, 651,728 um of wire, no router or DRC
violations. Nothing is open: ``signoff/pending`` holds only the project's
``model-stripe`` row, whose key is the project's own and which sign-off
does not judge. Release 1.2 is signed off.

An earlier start of the same run had passed every check through gatesim
when its machine stopped, and left no verdict; it is not counted. A start
with the environment cleared stopped at synthesis, which found no kit
libraries without ``FLOW_HOME``; the run above kept the environment and
emptied only ``HOME``.

Flops of release 1.2 by clock gate
----------------------------------

The same table on the synthesized netlist of rel12c, with rel12c's power
table, is ``runs/flop_table_1_2.rst``:

.. include:: flop_table_1_2.rst

The flops draw 26.45 mW against 33.46, and the clock buffers under them
8.21 against 9.73 mW. Level 0 clocks its 3,180 bank flops on its quad gate
and its lane-0 gate, each open in 48.9% of the cycles, and level 1 and the
row buffer clock their banks on gates open in 24.5% and 12.2% of the
cycles. The
engines' lane-rate gates clock 10,284 flops against 16,752.

Release 1.1 against 1.2
-----------------------

1.1 is the release run of ``57e3df7`` (layout rel11); 1.2 is run rel12c.
Power by group (``scripts/power_groups.py`` with ``--netlist``, the SRAMs'
29.5 mW of ``power.macro_mw`` on top of their Liberty part):

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 cells
     - 1.0 mW
     - 1.1 cells
     - 1.1 mW
     - 1.2 cells
     - 1.2 mW
   * - scan flops
     - 22,197
     - 33.62
     - 22,197
     - 33.46
     - 22,197
     - 26.45
   * - SRAMs (Liberty part and ``power.macro_mw``)
     - 10
     - 44.25
     - 10
     - 44.26
     - 10
     - 44.27
   * - clock buffers and SRAM clock repeaters
     - 1,132
     - 10.94
     - 907
     - 9.73
     - 991
     - 8.21
   * - clock gates
     - 67
     - 0.13
     - 67
     - 0.13
     - 76
     - 0.14
   * - hold buffers
     - 7,629
     - 1.27
     - 2,519
     - 0.67
     - 2,800
     - 0.53
   * - setup-repair buffers
     - 3,792
     - 2.93
     - 4,276
     - 3.36
     - 4,390
     - 3.55
   * - inverters behind a flop's QN
     - 17,905
     - 2.63
     - 17,866
     - 2.72
     - 15,959
     - 2.25
   * - other logic
     - 36,094
     - 7.79
     - 36,127
     - 8.17
     - 35,748
     - 8.62
   * - total
     -
     - 103.56
     -
     - 102.51
     -
     - 94.01

The banks took 7.01 mW from the flops and 1.52 mW from the clock buffers.
Synthesis left 15,959 inverters behind QN against 17,866, 0.47 mW less.
The other logic, which holds the lane selects, drew 0.45 mW more, and the
setup repair 0.19 mW more. The power stage took out 54 setup-repair buffers in
rel12c.

Three figures are worse than on 1.1, each within its limit:

- the VDD drop, 1.39% against 1.28%, whose worst point is now a branch
  buffer of the collapse gate's clock tree in the channel below the SRAM
  row;
- the hold buffers on scan links, 98 against 16, because the bank gates cut
  the tree into more leaves and 96.5% of the links lie within one leaf
  against 96.9%;
- the wire length, 651,728 against 639,077 um (+2.0%), for the lane selects
  and the trees of nine more gates.

For the same reason the tree's latency at SS grew from 431.9 to 446.0 ps
on 1.1 to 508.6 to 523.4 ps, with 14.8 ps of skew in the tree builder's own
figure (``doc/integration.rst``, SRAM clocks).

The clock tree by level (``scripts/clock_levels.py``): on 1.1, 9.86 mW in
nine levels of ``clk``, 8.71 mW of it in the last two (722 buffers); on
1.2, 8.35 mW in ten levels, 7.03 mW in levels 8 and 9 (785 buffers). The
engines' clock gates sit within 12 um of their flops' centroid, but for the
collapse's lane-rate gate (25.2 um, 31.6 on 1.1) and level 1's quad gate
(43.4 um, 56.0 on 1.1), whose flops are spread over the band; the tree
settings were left as they were.

Worst paths
-----------

From the whole run's timing reports (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``) and, for the clock-gating checks, a session of
the router on the final database with the SS SPEF and the committed
functional SDC.

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - start point
     - end point
   * - setup, SS
     - +37.7 ps
     - ``u_pyramid.u_row_buffer.u_normalize_tap1.level[2]``
     - ``u_pyramid.u_row_buffer.u_normalize_tap1.norm[42]``
   * - setup, SS
     - +39.5 ps
     - ``u_pyramid.width[2]``
     - ``u_pyramid.u_collapse.line_b_back[6]``
   * - setup, SS
     - +42.1 ps
     - ``u_shadow.shadow[155]``
     - ``u_input.u_normalize.norm[60]``
   * - setup, SS
     - +43.0 ps
     - ``u_pyramid.u_level1.weight1_l[0][1]``
     - ``u_pyramid.u_level1.product_first[4][24]``
   * - hold, FF (both modes)
     - +14.2 ps
     - ``u_shadow.shadow[273]``
     - ``SI`` of ``u_shadow.shadow[276]`` (a scan link)
   * - hold, FF
     - +14.3 ps
     - ``u_pyramid.u_level0.vertical_q[0][0]``
     - ``u_pyramid.u_level0.vertical_q_first[3][1]`` (a scan link)
   * - clock gating, SS
     - +70.2 ps
     - ``u_input.cursor_pass[7]``
     - ``ENA`` of ``u_shadow.u_clock_gate``
   * - clock gating, SS
     - +83.4 ps
     - (the head load enable)
     - ``ENA`` of ``u_input.u_clock_gate_head``
   * - clock gating, SS
     - +131.0 ps
     - (``run`` and ``col4[0]``)
     - ``ENA`` of ``u_level1.g_column_gate[0].u_column_gate``, the worst
       of the new bank gates

The worst setup path is the tap-1 normalization, as on 1.1, 3.4 ps closer.
No path through a lane select is among the worst five; the synthesis
estimate named ``u_input.lane`` into ``u_level1.g2_live_first`` as its
latest path (P-5), and the layout repaired it. Hold is still set by scan
links within one leaf.

What failed or went unchecked
-----------------------------

- Synthesis kept the inverters behind QN: registers in the complement
  failed sign-off's rtl check (above, Inverters behind QN).
- The router's power recovery by sizing kept none of its changes on this
  design (trials t12a3, t12c, t12d, t12e), so the power stage only takes out
  setup-repair buffers; in rel12c it took out 54.
- Taking out buffers by slack alone broke setup or the slew limit (t12a1,
  t12b); the stage keeps to buffers whose loads lie within 10 um.
- Three figures are worse than on 1.1, each within its limit and with its
  reason above (Release 1.1 against 1.2): the VDD drop, the hold buffers on
  scan links and the wire length. The mean clock insertion at FF is 23.6 ps
  longer (``doc/integration.rst``, SRAM clocks).
- The lane registers of the collapse, the level-1 tap holds and the row
  buffer's gather and line holds were not banked.
- The four-state runs of the locked testbench on the RTL and the review's
  lock-step run against the 1.1 RTL were run once and are not kept as
  tests; the locked testbench in sign-off's bench and gatesim checks is
  what stands.
- The drop is static with ideal supplies at the 120 feed points of each
  net; the SRAM views are typical only, so SRAM slacks and power are
  estimates, as on 1.1.
