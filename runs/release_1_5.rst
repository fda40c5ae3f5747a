Release 1.5: spare cells and ECO 1
===================================

Release 1.5 puts spare cells into the base layers of both grades and then
makes its first change of function, ECO 1, by metal alone on each grade's
routed base. ECO 1 adds the read-only register ``revision`` at ring
address 0x22, which reads 0x0001 (``doc/interface.rst``). The RTL stays
frozen at ``730c917``, and the RTL and bench changes are the patches in
``eco/``. The plan is in ``doc/spec.rst`` (Spare cells), and its review in
``doc/design_review.rst`` (S-1 to S-7).

Spare cells
-----------

``flow/spare_cells.tcl`` adds 50 groups after global placement: 27 on a
9 x 3 lattice over the logic band, three up each of the five macro
channels and two at each of the ring node, the stall logic and the input
unit's cursor and early stripe registers. Each group is 14 gates with its
own TIELO and TIEHI, 800 cells in all, about 1% of the placed cells. They
are fixed after the detailed placement and ``dont_touch``. The floorplan
and scan check counts them and passes on every layout of this release::

    check_floorplan: 800 spare cells in 50 groups (700 logic, 100 tie), 1.01% of 79386 placed cells, all FIXED in the final DEF
    check_floorplan: all floorplan, scan and spare targets met

``make spares-test`` plants a spare input on ``clk`` and one on a scan link
and sees the check fail on each::

    check_floorplan: MISS spares: spare_g00_inv_0 A is on clock net clk
    check_floorplan: MISS spares: spare_g00_inv_0 A is on _000001_, a link of chain 7

Sign-off's structure check passed on the spares with no entry: the tie
cells and the open outputs of the spare gates are neither constant
outputs nor unread inputs by its rules.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The first base with spares (run e15b) had 86,220 placed cells against the
85,000 of the 1.06 GHz target. Its hold buffers had grown from 2,800 to
6,199, 3,318 of them on data inputs. The tree was the RVT tree of
release 1.4. Release 1.4 rebuilt to the global route (run r14b) had 1,633
hold ends after the tree, where repair put 1,436 buffers, and 1,051 more
after the global route. e15b had 2,977 hold ends after the tree, 3,054
buffers there and 2,604 after the global route. The spare groups move the flops by little, but the
RVT tree at 943 ps balanced at SS leaves its registers 81.2 ps apart at FF
with the derates, and how many paths fall short of hold then swings with
small moves. A trial without the channel groups (run e15d) took 4,956
buffers after the tree, so the channel groups were not the cause.

The 1.2 GHz grade has built its tree of LVT buffers since release 1.3 for
the same spread, and kept its hold buffers with spares (3,340 against
3,250). With LVT buffers on the 1.06 GHz grade too (run e15c) the latency
fell from 485 to 495 ps to 328 to 339 ps, the spread to 60.4 ps, and hold
repair took 1,012 buffers after the tree and 849 after the global route.
The final layout has 2,025 hold buffers and 82,354 placed cells, and the
clock report gives 20.3 ps of register skew at FF against 40.0 ps in
e15b.

Removal in shift mode
~~~~~~~~~~~~~~~~~~~~~

That layout (run s15a) passed every check but one goal: removal at the
``clk`` reset synchronizer in shift mode was 9.95 ps at FF against 10 ps.
The repair after the tree aimed at 10 ps on estimated wires, as the
1.2 GHz grade did before run t13a, where 12 ps fixed the same miss, so both
grades were set to 12 ps. The 1.2 GHz grade's layout, already built at
12 ps, then failed at sign-off (run s15b) on the same check, now by
-0.65 ps::

    fail removal/shift/FF: -0.000654 ns (at least 0), rst_n to u_reset_sync.second_stage$_DFF_PN0_/RESETN; 1 of 4 endpoints miss, by 0.000654 ns in all

The second stage's clock leaf arrives 40 ps after the mean arrival that
the port budget counts from, and the routed tree moved that by 12.6 ps from
the estimate that the repair saw. Repairing it again in the routed ECO was
tried in three builds and dropped. With the constraints read as the flow
reads them there, the clocks were ideal and the session saw -315 ps (build
s15d). With the clocks propagated, the repair also buffered data pins in
shift mode and cost the 1.2 GHz grade 38 ps of setup (s15e). With the data
pins set aside, the session gave 46.3 ps where sign-off had measured
9.95 ps, because both corners are loaded there (s15f).

The synchronizers' removal is now repaired after the tree to 30 ps of its
own, with the data pins set aside so that only the reset nets are buffered,
before the reset buffers are kept from later repairs. The 1.06 GHz grade
then measured 10.2 ps (run s15h) and passes. The 1.2 GHz grade still
measured -2.3 ps (run s15g), and with a 60 ps aim (build s15i, not kept)
-2.25 ps on the same path with the same buffers: the repair after the tree
does not see this path as short at all. That session holds both corners,
and the port budget that it computes from the mean arrival is not the one
sign-off computes at FF alone. The miss stands in ``signoff/pending`` with
its figure. The next attempt must time this check at FF alone, in a
session of its own, before the reset buffers are kept.


Cost against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

Whole sign-off runs of the bases, release 1.4 (rel12c for the 1.06 GHz
grade, rel13c for the 1.2 GHz grade) against this release's base (s15h,
commit ``1ffbbed``, for the 1.06 GHz grade, and s15b for the 1.2 GHz grade,
whose layout differs from the current one in the removal repair alone)::

    SIGNOFF PASS reef_hdrm-layout: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.06 GHz, 1.4
     - 1.06 GHz, 1.5 (s15h)
     - 1.2 GHz, 1.4
     - 1.2 GHz, 1.5 (s15b)
   * - placed cells (target 85,000 / 95,000)
     - 82,161
     - 82,354
     - 85,485
     - 86,560
   * - cell area
     - 13,983.6 um2
     - 14,015.3 um2
     - 14,308.6 um2
     - 14,390.1 um2
   * - power on the workload
     - 94.01 mW
     - 94.58 mW
     - 107.46 mW
     - 107.16 mW
   * - setup at SS
     - +37.7 ps
     - +33.7 ps
     - +32.0 ps
     - +28.9 ps
   * - hold at FF, functional / shift mode
     - +14.2 / +14.2 ps
     - +14.2 / +10.2 ps
     - +13.9 / +13.9 ps
     - +14.5 / -0.65 ps
   * - static drop, worst rail
     - 1.39%
     - 1.43%
     - 1.42%
     - 1.75%
   * - hold buffers
     - 2,800
     - 2,025
     - 3,250
     - 3,340

The spares themselves are 800 cells and about 60 um2. On the 1.06 GHz
grade the LVT tree gave back most of what the spares cost in hold buffers,
so the cells rose by 193 and setup fell by 4 ps. The 1.2 GHz grade's
figures are those of s15b; its current layout (s15g) has 86,872 cells and
+27.0 ps of setup (s15i, a layout with the 60 ps aim, had 86,933 and
+27.0 ps).

ECO 1
-----

``eco/eco1_revision.tcl`` runs on each grade's routed base in the flow's
variant ``eco1``. It finds the read data mux of ``ring_out_data[0]`` (an
AO332, behind a hold buffer on the 1.2 GHz grade), the address register's
QN nets and the nearest spare group with the gates free, ``spare_g42``
about 9.7 um from the register on both grades. Seven of its gates and its
TIEHI decode 0x22 and OR the revision bit into the register's D pin. The
19 touched nets lose their wires only where a pin came off (the tie net
and the old D net); the address nets and the read select keep theirs and
are joined to the new pins. Global and detailed routing of the 19 nets
took under 2 s and left no violation (``tools/log_excerpts.rst``, ECO 1)::

    ECO 1: spare group spare_g42, 9.666 um from ring_out_data[0]
    ECO 1: 19 nets to route again: _000327_ ... spare_g42_low
    ECO 1: 235295 cells, each the base's in master and place

.. list-table::
   :header-rows: 1

   * - figure
     - 1.06 GHz grade
     - 1.2 GHz grade
   * - nets touched
     - 19 (8 new)
     - 19 (8 new)
   * - spare cells used
     - 7 gates and the TIEHI of ``spare_g42``
     - the same
   * - wire of the touched nets, base to ECO
     - 158.3 to 215.2 um (+56.9 um)
     - 119.2 to 176.0 um (+56.9 um)
   * - layers changed
     - M1 to M5, V1 to V4
     - M1 to M5, V1 to V4
   * - worst setup / hold through the changed cells (``make eco-paths``)
     - +5,462 ps at SS / +44.3 ps at FF
     - +5,407 ps at SS / +69.6 ps at FF

On the base of run e15b the router joined one address net to its old M6
wire through a new V5 via (run e15a), and ``frozen`` failed on M6::

    fail layer/M6: 1 changes: _000328_ (VIA56 new at 42.492 31.376)

The ECO configurations therefore freeze V6, M7 and everything above, and
allow the change up to M6. Holding the detailed route to M4 by its top layer was tried
first on that base: the router counted the old wires above M4 as
violations and had not converged after 29 minutes (``tools/log_excerpts.rst``).

Seen to fail
~~~~~~~~~~~~

``tests/faults/eco1_wrong_address_bit.patch`` makes the ECO decode address
bit 2 where bit 3 belongs. On a copy of the 1.06 GHz ECO (run f15) the
equivalence check failed in 103 s::

    FAIL  equiv        5 of 6 items passed, 103 s
            fail registers: 1 of 22207 registers' next states differ from the synthesised netlist: u_ring_node.ring_out_data[0]

It is a ``[[fault]]`` of both ECO configurations. The patched bench failed
on the base RTL at both reads of 0x22 (``register 22 reads 0000, expected
0001``).

Review
------

The plan and ECO 1 were reviewed beside the requirements and
``doc/interface.rst`` (``doc/design_review.rst``, S-1 to S-7). Two medium
cases did not hold once worked through the netlist and the bench (the
read select and the read back after the write), one medium case (no spare
flops) is kept with its limit stated, and the four low cases were fixed in
the plan.

Runs and checks
---------------

- Own checks on both bases and both ECOs of the layouts above: scan shift,
  reset X-propagation, clock report, floorplan and spares, SLVT share and
  hold buffers passed on every one. ``make drop-in`` passed for the bases
  and for the ECO, and failed as it must on the moved pin.
- ECO 1 on the 1.06 GHz grade: ``frozen`` (13 of 13), ``equiv``,
  ``structure``, ``placement``, ``routing`` and ``drc`` passed on the
  base built just before s15h, with the 12 ps removal aim (run p15d), and ``bench``, ``gatesim``, ``rtl`` and
  ``slack`` on the base of e15b (run e15e).
- CI (``.ci/run`` with an empty HOME) passed on clean clones of
  ``a597c66`` in 10 min 14 s and of ``911cadb`` in 10 min 2 s.

Not run or not met
------------------

- The release run of 1.5 has not been made, and neither ECO configuration
  has had a whole sign-off run. No ECO figure is recorded in
  ``runs/signoff.csv``.
- The 1.2 GHz base misses removal in shift mode by 2.3 ps, listed in
  ``signoff/pending``. Its ECO carries the same miss and is not yet listed,
  because it has not been run.
- The four-state simulation and the scan shift were run on the ECO
  netlists, but the gate-level bench of the patched bench on the 1.2 GHz
  ECO netlist was not.

