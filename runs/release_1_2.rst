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
