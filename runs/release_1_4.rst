Release 1.4: the ring reset run independent of the clock ratio
==============================================================

Release 1.4 changes the testbench alone. Its ring reset run placed a ring
reset by waiting for the two clocks to drift into the right phase, and at
833 ps they barely drift over hundreds of ring cycles, so the 1.2 GHz grade
could not be signed off in release 1.3 (``runs/release_1_3.rst``, The ring
reset run at 833 ps). The run now moves the ring edge into place itself.
The RTL (``730c917``), the constraints, the flow and both layouts are those
of release 1.3, and only the checks that read the testbench give new
results.

Cause
-----

Each of the four ring resets in a lane lets ``ring_rst_n`` fall at a falling
``ring_clk`` edge that lies in the settled low half of a ``clk`` cycle of
the lane under test, 50 ps clear of both ``clk`` edges. The lane alternates
every ``clk`` cycle while ``out_ready`` is high, so the edge must land in a
window of about 0.32 ns out of every 1.67 ns at 833 ps. The run waited at
each falling ``ring_clk`` edge until one landed there.

A ring cycle is 12.005 ``clk`` cycles at 833 ps. Twelve is even, so a
falling ring edge keeps its lane and nearly its phase for about 200 ring
cycles, and at an exact ratio (1000 ps, ten cycles) it never moves. With the
bench of release 1.3 the lane-0 case at 833 ps waited 2,871 ``clk`` edges
after the last rise of ``out_valid``. By then the stripe had drained, and
the run failed its own check that quads keep moving across the reset::

    ring reset in a lane-0 cycle: lane 0, out_valid rose 2871 edges before, out_ready 1
    BENCH FAIL: ring reset in a lane-0 cycle: 0 quads in and 0 out in 72 cycles of the reset (21103000 ps)
    ring reset in a lane-1 cycle: lane 1, out_valid rose 350 edges before, out_ready 1
    BENCH FAIL: ring reset in a lane-1 cycle: 0 quads in and 0 out in 72 cycles of the reset (23183000 ps)

The fault lay in the stimulus, not in the design. The run depended on the
ratio of two clocks that the interface calls asynchronous.

Fix
---

Since ``ring_clk`` is asynchronous to ``clk``, the bench may shift its
phase. After each falling edge that misses, the ring clock generator
lengthens the next low phase of ``ring_clk`` by the amount that moves the
following falling edge a quarter of a ``clk`` cycle on against the
two-cycle lane pattern. The amount is computed from the generated ``clk``
period and is shorter than two ``clk`` cycles. A ring cycle then lasts
longer than 10 ns, never shorter, and its high phase stays 5 ns. The
settled half cycle is wider than the step above 400 ps, so the edge is found
within eight ring cycles. The search ends the run with a message after 16,
and the run fails if fewer quads are left in the stripe than the window
with the pin low needs (20 each way at 833 ps). Every check of the run
stands as before.

The other ring-timed steps of the bench were read for the same dependence
(``doc/verification.rst``, Ring timing and the clock ratio). The compute
resets in a lane were meant to be longer than a ring cycle, but their
12 ``clk`` cycles are 9.996 ns at 833 ps. They now last at least one ring cycle
at any period (13 cycles at 833 ps, 12 at 943 ps) and fail without a rising
``ring_clk`` edge inside. The commit races' distance between the ring reset
and ``in_sof`` follows the ratio, but each race only requires that the
shadow holds one whole set, so they were left as they are and now print
their alignment. The frames case of 256 x 32 quads a stripe, which release
1.3 wrote to show the run passing on a taller stripe, was dropped with its
generator option.

The change is in commits ``868db50`` and ``5f1477d``. ``make
ring-reset-periods`` (``tools/checks.mk``) now fails unless every period
prints BENCH PASS.

Runs across periods
-------------------

``make ring-reset-periods`` on the RTL with the bench's own frames case,
and with ``RING_RESET_DESIGN`` set to the fast grade's final netlist at
833 ps (run rr14, bench of ``5f1477d``). The bench of release 1.3 ran the
same periods on the same RTL for the before column. The stretches are the
ring cycles stretched in the four lane cases, in the order lane 0 and lane 1
with ``out_ready`` high, then with it low.

.. list-table::
   :header-rows: 1

   * - period
     - bench of 1.3
     - bench of 1.4
     - stretches
     - commit races, ring reset after in_sof (cycles), set in force
   * - 800 ps
     - pass
     - pass
     - 6, 0, 0, 0
     - 22, 6, 12, -48: new, new, new, old
   * - 825 ps
     - pass
     - pass
     - 5, 0, 0, 0
     - 22, 6, 11, -49: new, new, new, old
   * - 833 ps
     - FAIL, lane-0 and lane-1 cases (0 quads moved)
     - pass
     - 6, 2, 1, 1
     - 21, 5, 11, -48: new, new, new, old
   * - 834 ps
     - FAIL, lane-0 case (0 quads moved)
     - pass
     - 2, 1, 1, 2
     - 22, 5, 11, -49: new, new, new, old
   * - 850 ps
     - pass
     - pass
     - 4, 6, 1, 2
     - 21, 5, 10, -49: new, new, new, old
   * - 900 ps
     - pass
     - pass
     - 4, 7, 0, 1
     - 20, 4, 10, -50: new, new, new, old
   * - 943 ps
     - pass
     - pass
     - 0, 6, 0, 0
     - 18, 5, 9, -50: new, new, new, old
   * - 1000 ps
     - pass
     - pass
     - 0, 0, 0, 0
     - 17, 3, 9, -51: new, new, new, old
   * - 833 ps, fast grade's final netlist
     - FAIL (release 1.3, run rel13)
     - pass
     - 6, 2, 1, 1
     - 21, 5, 11, -48: new, new, new, old

The bench of 1.3 passed at 1000 ps because each lane case starts a stripe
of its own, whose first output quad sets the lane count anew, and there the
fixed phase happened to give every case its lane at the first edge. At
833 ps it also waited 1,242 and 714 edges in the two stalled cases, which
passed only because a stalled stripe does not drain. On the final bench the run also passed at 400, 450, 500, 625, 700,
833.3, 833.5, 1,250 and 2,000 ps, and ``reset_compute`` at 800, 833, 834,
943 and 1,000 ps.

Seen to fail
------------

``tests/faults/ring_decode_in_reset.patch`` makes the ring node's packet
capture ignore its reset, so a write sent while ``ring_rst_n`` is low is
decoded. It is a ``[[fault]]`` of both sign-off configurations, each naming
its grade's ring reset run. In run tb14b (``signoff run --only
bench,gatesim,coverage,mutants,faults``) it was caught at 943 and 833 ps in
96 and 93 s, and again in the release run::

    ring_decode_in_reset pass caught by bench:run/test=reset_ring: BENCH FAIL: ring_out_valid is 1, expected 0 (1928000 ps)
    ring_decode_in_reset pass caught by bench:run/test=reset_ring,period_ns=0.833: BENCH FAIL: ring_out_valid is 1, expected 0 (1928000 ps)

The same copy run through ``make ring-reset-periods`` at 833 and 943 ps
also failed in each of the four lane cases ("register after a whole write
during a ring reset in a lane-0 cycle: register 01 reads 0fc0, expected
003f"). The new checks were each seen to fail on a copy of the bench at
833 ps: without the stretch the search bound ("no falling edge of ring_clk
in a settled lane-0 cycle in 16 ring cycles"), without the stretch and with
a bound of 5,000 the check of the quads left ("0 quads in and 0 out are
left in the stripe, 20 needed while the pin is low"), and with compute
resets of two cycles the ring edge check ("no rising edge of ring_clk in
the 2 cycles of the reset").

Review
------

The change to ``tb/`` was reviewed against release 1.3 (``git diff
1408ea4 -- tb/``) beside the specification and the verification plan. No
check was found dropped, loosened or made unable to fail by the change. The
review ran copies of the RTL with three planted faults (the decoding fault
above, the lane register forced to 0 or to 1 at the ring reset, and the
stall logic fed ``out_ready`` gated by the ring reset) and each failed the
run at 833 and 943 ps. Its nine cases, T-1 to T-9 in
``doc/design_review.rst``, are one of medium severity and eight of low. T-1
(the drain check too weak for the window), T-2 (the plan's ring clock),
T-4 (the commit race print), T-7 (the stretch from the generated period),
T-8 (a ring edge inside the compute reset) and T-9 (the plan) were fixed in
``5f1477d`` and ``d6c2085``. T-3, T-5 and T-6 stay as stated there.

The four checks of the fast grade
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3 (rel13c and rel13)
     - release 1.4 (tb14b)
   * - bench on the RTL
     - 11 of 12 runs, the ring reset run failed (listed)
     - 12 of 12 runs, 16 of 16 items
   * - gatesim
     - 22 of 24, the ring reset run failed on both netlists (listed)
     - 24 of 24
   * - coverage
     - not run, needs every run to pass (listed)
     - 100% of lines, 99.8% of branches
   * - mutants
     - not run, needs every run to pass (listed)
     - 30 of 30, 17 of 20 in control logic
   * - faults
     - nothing to judge
     - 1 of 1

The 1.06 GHz grade gave the same figures in tb14b as in rel12c: the same
throughputs, 100% of lines and 99.8% of branches, and 30 of 30 and 17 of 20
mutants, with the same three control survivors (``doc/verification.rst``,
Mutants). The four ``reef_hdrm_fast`` rows left ``signoff/pending``.

Release run
-----------

Release 1.4 is commit ``d6c2085``. ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone of it with an empty build folder and an empty HOME (run
rel14) built both grades from the RTL to the hand-off views at 8 threads,
ran each grade's whole sign-off and own checks, and ended with ``make
drop-in``, in 103 minutes (the CI rehearsal ran beside it for its first
eleven). Make exited 0::

    SIGNOFF PASS reef_hdrm-layout: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS reef_hdrm_fast-layout: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS clock report: smallest SRAM offset 57.7 ps at FF (limit 40 ps), clk skew 173.4 ps (registers alone 32.9 ps), ring_clk skew 7.5 ps (registers alone 7.5 ps)
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 76.7%, LVT 23.3% of 85485 cells
    PASS hold buffers: 46 on scan links after, against 5416 before (at most 2708, 50%)
    PASS drop-in: build/reef_hdrm_fast/final/reef_hdrm.lef matches build/reef_hdrm/final/reef_hdrm.lef: size, 260 pins with 352 shapes, obstruction layers, feed points of VDD and VSS equal (240)

The faults check, which had nothing to judge before, passed in both, so
each grade passes 30 checks against release 1.3's 29 and 25. The record
check passed 22 of 22 figures in both. The scan shift, reset
X-propagation, clock report, SLVT share and hold buffer checks passed for
both grades, and ``make drop-in`` failed as it must on its moved pin.

Both layouts came out equal to release 1.3's (run rel13) byte for byte in
the DEF, the synthesized and final netlists, both SPEF files, the LEF, both
Liberty views, both SDC files and the scan chain description, and the GDS
equal in KLayout's layout comparison. Every figure of both reports equals
rel13's, apart from the run times and the fast grade's coverage and mutant
figures, which rel13 did not have: 100% of lines (1,112), 99.8% of branches
(501 of 502), 30 of 30 mutants and 17 of 20 in control logic, as in the
1.06 GHz grade.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of ``a198fb8``
in 11 min 20 s, beside the release run.

What failed or went unchecked
-----------------------------

- The rise of ``ring_rst_n`` is not placed against the lanes, and nothing
  checks that a commit race lands in the window in which the shadow copies
  the set (T-3). At all eight periods the races left the same sets.
- In the lane cases with ``out_ready`` high the lane check cannot fail,
  because the search stops only on the chosen lane (T-5, as in 1.3). The
  50 ps clearance is compared in real numbers (T-6).
- The gate-level ring reset run across periods ran at 833 ps on the fast
  grade's final netlist only. Sign-off's gatesim ran it at each grade's
  period on both netlists.
- The new bench was not run in the four-state simulator, in which
  release 1.2 ran the twelve runs on the RTL.
- The three surviving control mutants of release 1.2 survive here too.
