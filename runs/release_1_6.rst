Release 1.6: the input front end mended, both grades laid out again
====================================================================

Release 1.6 mends three faults of the input front end (``hdrm_input``)
that were seen at the ports with input the interface allows, adds a bench
test for each, and lays out and signs off both grades again from the
mended RTL (commit ``7d2d56b``). A fourth fault, a quad taken at the first
edge after ``rst_n`` falls, cannot be mended within the port budgets and
stands as a listed miss. ECO 1 of release 1.5 was made on release 1.5's
layouts. It does not apply to the new ones, so its files stay in the tree
and run at ``a09a793``, and the hand-off views are the bases' again.

The RTL mends
-------------

- **First-row width.** A fresh slot of a stripe's first row started once
  four quads beyond the head were in the buffer, so ``slot_width`` carried
  W' from column W' - 5. The row buffer takes ``group_count_less`` one slot
  earlier and decides at column W' - 5 whether its fetch wraps. After a
  pause of 5 or more cycles before the ``in_eol`` quad, the slot of column
  W' - 6 went out with 256, the fetch did not wrap and output rows 0 to 3,
  columns 0 to 7 came out wrong. The slot now waits for five quads beyond
  the head.
- **Stripe end.** The input closed one cycle late, because ``in_ready`` is a
  register and ``input_room`` did not count the edge that takes the quad
  that ends the stripe. A quad of the next stripe taken then cleared
  ``early_closed`` and restarted the first-row width count while the
  stripe's first row was still on the cursor. ``input_room`` now also
  closes at that edge.
- **Row 4092.** ``stripe_open`` closed the input when the cursor stood at the
  last column of pass 4091, before the ``in_eol`` quad of an overlong row
  4092 could enter, and the drop of its tail never ended. That term is gone,
  and ``early_closed`` closes the input at the quad that ends row 4092.

The whole stripe now takes one cycle more, because its first slot waits for
one more quad: 20,562 cycles at 256 x 32 against 20,561, from the first
input transfer to the last output transfer in the workload run
(``stripe_throughput`` stays 0.3984). The review cases are F-1 to F-3 in
``doc/design_review.rst``.

The bench tests
---------------

Each test fails on the RTL of ``a09a793`` and passes on ``7d2d56b``:

.. list-table::
   :header-rows: 1

   * - run
     - test
     - on ``a09a793``
   * - ``small``
     - the ``in_eol`` quad of a 16-wide first row held back 8 cycles by the
       source and 5 by the sink
     - ``29 of 256 output quads differ from out.hex``
   * - ``malformed``
     - stripes that end in their first row, each with the next stripe right
       behind (case ``short_stripes``)
     - ``input quad 2 taken before the out_eos quad of the stripe that quad
       1 ended``, then a watchdog
   * - ``malformed``
     - 4091 rows of 16 quads, a row 4092 of 23 quads without ``in_eos``,
       then W = 16
     - ``watchdog: no transfer for 4000 cycles (case w16, 65478 of 65735
       quads in, 65306 of 65728 out)``, run alone

``malformed`` grows from 25,871 to 169,530 cycles, since row 4092 can only
be reached through 4091 rows. All twelve runs pass at 943 and 833 ps on
``7d2d56b`` with the bench of ``a961ad3``.

The reset's first edge
----------------------

The fourth fault: when ``rst_n`` falls between two edges while ``in_ready``
is high, the registered ``in_ready`` is still high at the next edge, the
source completes a transfer, and the synchronized reset clears the input
buffer at that edge. The bench's ``reset_entry`` test sees it at 10, 50 and
90% of the cycle.

A trial gated ``in_ready`` with ``rst_n`` (run t16a). The path from pin to
pin counts from the input budget's mean clock arrival and is captured on
the early arrival of the same reference register, so it has
943 - 380 - 425 - 30 - 66 = 42 ps at 943 ps and -68 ps at 833 ps, where
66 ps is that register's early-to-late spread in the 1.06 GHz layout. After
routing the gate missed setup by 78.6 ps at 943 ps and 220.2 ps at 833 ps::

    0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -78.632 |     -105.4 |      2 | in_ready

A design that keeps the quad taken at that edge instead needs a register
that keeps its value through the reset and tells the first reset edge from
the later ones. Such a register is unknown after power-up, and the
four-state reset check would see it. So the RTL keeps the registered
``in_ready``, the interface states what a source sees at a compute reset
(Resets), and ``make reset-entry`` stands in ``signoff/pending`` as
``reset-entry``. It is review case F-4.

The 1.2 GHz grade's synthesis
-----------------------------

Laid out from the mended RTL at medium synthesis effort, the 1.2 GHz grade
missed setup by 77.4 ps after routing, with 250 ends short, most of them in
the normalization pipelines (``u_normalize_tap1``, ``u_normalize_tap2``,
``u_input.u_normalize``), and the enables of the input buffer's clock gates
(run t16b). The repair after the tree had ended at -160.5 ps. Synthesis had
estimated a miss of 1 ps. The RTL of ``a09a793`` built the same way in the
same folder layout met 833 ps after routing with 25.2 ps, as in release
1.5, so the netlist of the new RTL, not the tools, moved. At high effort
synthesis met 833 ps with 2 ps to spare and 74,782 cells, the tree's repair
ended at +15.1 ps and the routed layout at +24.9 ps (run t16c). The 1.2 GHz
grade is now synthesized at high effort, and the 1.06 GHz grade stays at
medium, where it routed with +25.5 ps.

Removal in shift mode
---------------------

The routed ECO now repairs removal at the reset synchronizers in shift mode
once more on the extracted wires, to 30 ps. Its first version read the
shift constraints without the tree set as built, so its clocks were ideal,
and its repairs against them left the 1.06 GHz grade at -200.5 ps (run
t16a). With the tree set as built (run t16d) the 1.2 GHz grade's sign-off
measured the removal at +6.8 ps at FF, up from -2.3 ps but short of the
10 ps goal (run p16a), while the ECO's session had read at least 53 ps
after its repair. The synchronizer's clock leaf comes 34 ps after the
register that the port budget counts from::

    0.0000    0.2357 ^ input external delay
    ...
              0.2701 ^ u_reset_sync.first_stage$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)

The flow's sessions hold both corners and do not see this removal as
sign-off does, one corner at a time. So the 1.2 GHz grade puts two BUFx2
ahead of the synchronizer's reset pins after the tree
(``REEF_RESET_SYNC_DELAY``), and the 1.06 GHz grade none (run t16e).

Sign-off
--------

Both grades were signed off with ``--record`` by ``make signoff-grade``
(sign-off and the own checks), the 1.06 GHz grade on the layout of run
t16d and the 1.2 GHz grade on that of run t16e. A clean clone of ``63d39d6``
rebuilt the 1.06 GHz grade's final DEF and netlist byte for byte.

1.06 GHz grade, run s16a::

    PASS  slack        45 of 45 items passed, 658 s
    PASS  coverage     3 of 3 items passed, 717 s
    PASS  bench        16 of 16 items passed, 1175 s
    PASS  gatesim      24 of 24 items passed, 1829 s
    PASS  mutants      2 of 2 items passed, 2805 s
    PASS  drc          3 of 3 items passed, 2868 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS reef_hdrm-layout: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan shift: 8 chains, 22188 flops, longest 3117, 4804 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 702 clk and 64 ring_clk cycles

1.2 GHz grade, run s16b::

    PASS  slack        45 of 45 items passed, 1075 s
    PASS  bench        16 of 16 items passed, 1276 s
    PASS  gatesim      24 of 24 items passed, 1798 s
    PASS  faults       1 of 1 items passed, 83 s
    SIGNOFF PASS reef_hdrm_fast-layout: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS clock report: smallest SRAM offset 58.1 ps at FF (limit 40 ps), clk skew 159.6 ps (registers alone 21.2 ps), ring_clk skew 10.0 ps (registers alone 10.0 ps)
    PASS hold buffers: 72 on scan links after, against 5416 before (at most 2708, 50%)

Drop-in passed on the two LEFs (260 pins with 352 shapes, 240 feed points
of each supply) and failed, as it must, on the copy with one pin moved.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.06 GHz, 1.5 (s15h)
     - 1.06 GHz, 1.6 (s16a)
     - 1.2 GHz, 1.5 (s15b, s15g)
     - 1.2 GHz, 1.6 (s16b)
   * - setup at SS
     - +33.7 ps
     - +32.9 ps
     - +28.9 ps
     - +28.1 ps
   * - hold at FF, functional
     - +14.2 ps
     - +14.4 ps
     - +14.5 ps
     - +13.8 ps
   * - removal in shift mode at FF
     - +10.2 ps
     - +11.8 ps
     - -2.3 ps
     - +33.7 ps
   * - power on the workload at TT
     - 94.58 mW
     - 94.76 mW
     - 107.16 mW
     - 106.73 mW
   * - placed cells
     - 82,354
     - 83,889
     - 86,872
     - 83,242
   * - static drop
     - 1.43%
     - 1.23%
     - 1.75%
     - 1.46%
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 100%
     - 100%, 99.8%
     - 100%, 100%
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20

The 1.06 GHz grade has 1,535 more placed cells than in release 1.5.
Synthesis gives 525 more from the mended RTL, and the routed ECO's removal
step puts in 82 hold buffers (55 on the 1.2 GHz grade) and leaves the worst
shift-mode hold outside the data pins at 50.9 ps where 30 ps was asked,
since its session reads hold at FF otherwise than sign-off. On the 1.2 GHz
grade the step did not lift the removal to the goal (run p16a), and the two
fixed buffers did.

Spare groups
------------

The placement script drops a focus group that falls inside a macro. The
input unit's cursor registers sat in the macro channel band in these
layouts, so their groups were dropped: the 1.06 GHz grade has 768 spare
cells in 48 groups (0.95% of the placed cells) and the 1.2 GHz grade 784 in
49 (0.98%), against the plan's 800 in 50. The check's 0.5% to 1.5% target
is met::

    check_floorplan: 768 spare cells in 48 groups (672 logic, 96 tie), 0.95% of 80561 placed cells, all FIXED in the final DEF

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of ``e556fe7``
with an empty build folder (run rel16) took 87 minutes. It rebuilt both
final DEFs byte for byte equal to those of s16a and s16b, and its record
check found every figure equal to ``runs/signoff.csv``::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS reef_hdrm-layout: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS reef_hdrm_fast-layout: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    PASS drop-in: build/reef_hdrm_fast/final/reef_hdrm.lef matches build/reef_hdrm/final/reef_hdrm.lef: size, 260 pins with 352 shapes, obstruction layers, feed points of VDD and VSS equal (240)

The own checks passed on both grades. The lock check was not applicable
in the clone, and it passed in s16a and s16b. CI passed on a clean clone of ``e556fe7`` with an
empty HOME in 9 minutes 43 s.

What was not run
----------------

- ``make reset-entry`` fails at both periods, as listed.
