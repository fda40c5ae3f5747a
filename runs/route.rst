Clock tree, routing and fill
============================

Runs route1 to route6 take the design from detailed placement through the
clock tree, global and detailed routing, fill, the final database and the
GDS. Each ran with eight threads from a clean folder under ``build/route``, except
where a stage was restarted from the saved database of the one before it.
The RTL moved while these runs were made, so each run names what it read:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells after synthesis
     - stage reached
   * - route1
     - commit ``7f8418b`` (SRAMs on the gates of their engines)
     - 108,164
     - clock tree, then global route (failed at pin access)
   * - route2
     - uncommitted RTL on ``7f8418b``, SRAM wrappers with their own clock gates
     - 108,458
     - detailed route, 7 violations
   * - route3
     - uncommitted RTL on ``2f92c59``
     - 115,097
     - GDS
   * - route4
     - route3 from its global route, rows filled before routing
     - 115,097
     - GDS
   * - route5
     - uncommitted RTL on ``2f92c59``, later than route3's
     - 107,199
     - GDS, hand-off views, whole sign-off (``signoff_first.rst``)
   * - route6
     - commit ``5dd511d``, with the changes that followed the sign-off run
     - 104,024
     - GDS, clock report, floorplan check; no sign-off run

Slacks are at SS with 5% OCV and 30 ps of setup uncertainty. Up to global
routing they rest on estimated wires; after routing on wires extracted with
the platform's rules. The SRAM views are typical only, so slacks at SRAM pins
are estimates.

SRAM clocks
-----------

In route1 every SRAM still shared the clock gate of its engine. Each got a
buffer beside its pin, fed from the gate's subtree, and came out between
31 ps behind and 31 ps ahead of the first flop on the gate, as in the clock
tree trial (``clock_tree_trial.rst``). Hold repair then added 7,350 buffers.

From route2 on, each SRAM wrapper has a clock gate of its own.
``flow/pre_cts.tcl`` takes both the SRAM clock pin and the clock input of its
gate off the tree, so the builder builds the register tree alone.
``flow/post_cts.tcl`` then places the gate beside the SRAM clock pin, finds
the interface flops as the launch points of the shortest paths into the SRAM,
and moves the gate's clock input up the branch of the earliest of them, one
tree net at a time, until the SRAM is far enough ahead at FF. In route5 the
estimate put every SRAM 40.7 to 66.0 ps ahead. The routed design reads less:

::

    sram u_pyramid.u_row_buffer.u_row_l0.u_macro: clock 248.3 ps, 137 input pins timed, 130 interface flops, ... offset 15.2 ps
    sram u_pyramid.u_row_buffer.u_row_l1.u_macro: clock 232.1 ps, 137 input pins timed, 133 interface flops, ... offset 31.3 ps
    FAIL clock report: smallest SRAM offset 15.2 ps at FF (limit 40 ps), clk skew 131.0 ps, ring_clk skew 7.5 ps

The other eight SRAMs are 50.6 to 103.0 ps ahead. The repair after the
SRAMs are hung also changes the clock tree a little, and the extracted wires
differ from the estimate, so ``u_row_l0`` lost 27 ps between the two.

The sign-off run then found that the gates of ``u_row_l0`` and ``u_row_r1``
no longer matched the RTL: the walk up the branch had passed through the
row-buffer gate and hung them below it, so they also followed its enable.
For route6 the walk keeps to the ungated tree and stops below the net of the
clock port, and it aims at 65 ps (``REEF_SRAM_CLOCK_AHEAD``), the 40 ps of the
plan and the loss seen in route5. The routed offsets of route6 at FF:

::

    sram u_pyramid.u_collapse.u_col.u_macro: clock 212.9 ps, ... offset 31.6 ps
    sram u_pyramid.u_level2.u_lvl2.u_macro: clock 212.9 ps, ... offset 28.0 ps
    sram u_weights.u_area.u_wgt.u_macro: clock 200.2 ps, ... offset 42.8 ps
    FAIL clock report: smallest SRAM offset 28.0 ps at FF (limit 40 ps), clk skew 98.1 ps, ring_clk skew 4.9 ps

The seven others are 65.3 to 76.4 ps ahead. ``u_lvl2`` and ``u_col`` are the
two SRAMs farthest from the root buffer at the west edge. Their gates already
hang on the net of that buffer, the earliest point that the hook allows, and
the wire from there to the east end uses up the margin. A branch of the
ungated tree built for those gates near the east end is the next thing to
try.

Clock figures from ``make clock-report`` on the extracted designs:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion min / mean / max (ps)
     - skew (ps)
   * - ``clk``, route5
     - FF
     - 180.5 / 281.3 / 311.6
     - 131.0
   * - ``clk``, route5
     - SS
     - 303.0 / 509.0 / 581.6
     - 278.6
   * - ``ring_clk``, route5
     - FF
     - 123.4 / 128.2 / 130.9
     - 7.5
   * - ``ring_clk``, route5
     - SS
     - 225.2 / 231.3 / 234.1
     - 8.9
   * - ``clk``, route6
     - FF
     - 164.8 / 246.3 / 263.0
     - 98.1
   * - ``clk``, route6
     - SS
     - 288.5 / 464.7 / 482.8
     - 194.3

The skew of ``clk`` counts the ten SRAM clock pins, which are early on
purpose, and the clock gates' own subtrees. Over the registers alone the
tree builder reported 21.0 ps of skew in route5, with a latency of 410.1 to
431.1 ps and 45.3 ps of slew at the worst register, and 22.4 ps of skew in
route6. Clock wires are estimated on M5 in the
clock tree step (``set_wire_rc -clock -layer M5``) and routed on M4 to M7.

Global route
------------

route1 reproduced the overflow of the placement runs with its own global
route: 12 edges, all horizontal, at the pin edges of ``u_lvl1``
(x = 217 um) and ``u_lvl2`` (x = 283 um) and at the channel mouth below
them. The nets through those edges cross the macro row between the two wide
channels, over or under the back-to-back pair ``u_lvl1`` and ``u_lvl2``:

::

    net6971 bbox 215.3 106.5 286.5 116.5 : rebuffer6979/Y _125839_/A rebuffer6980/A
    net6998 bbox 212.3 113.0 286.6 137.0 : rebuffer7006/Y _184275_/C remap11209/B1
    _021806_ bbox 222.1 90.6 298.0 129.8 : u_pyramid.u_level2.u_lvl2.u_macro/rd_out[149] _165359_/B2 ...

Over a macro only M5 to M7 are free, and M6 is the only horizontal layer
there. The stock reserve of 25% on every layer is meant for pin access,
yet M5 to M7 carry no cell or SRAM pins. ``flow/global_route.tcl`` keeps
25% on M2 to M4 and 15% on M5 to M7, which took route1 from 12 edges to 4.
A hundred congestion rounds in place of thirty changed nothing, and a smaller
reserve over the macro row alone (a region adjustment) only takes capacity
away, which gave 54 edges.

The flow's own global route of route1 stopped at pin access: none of the
3,310 SRAM pins had an access point (the message is in
``tools/log_excerpts.rst``). ``flow/macro_place.tcl`` placed the macros with
``-exact`` on the row grid, which left their M4 pins between tracks. Without ``-exact`` each macro moves
up by 18 nm, onto the tracks, and pin access passes. ``check-floorplan`` now
allows that step above the row grid.

In route3 to route5 the last global route after repair ends with 4 edges
(1 in route6) at one track over the reserved capacity, at the same kind of
places, each with free tracks under the reserve. The detailed router cleared
them in every run. This is short of the rule of no overflow before detailed
routing. The cause lies in the floorplan: the level-1 and level-2 engines
talk across two back-to-back 33 um macros. A wide channel between ``u_lvl1``
and ``u_lvl2`` may remove the crossing. That changes the macro order and was
not tried.

Detailed route and fill
-----------------------

route2 routed with 7 violations left, all between neighbouring macros that
stand back to back. Rounding each width up to whole sites left them 0.02 um
apart, below the wide-metal spacing of 0.072 um between an M4 supply pin of
one and the obstruction of the other. A design-rule check found 1,752 such
markers, which the router does not count as its own. The pairs now stand
0.216 um apart (``REEF_MACRO_GAP``), taken from the five channels, and
route3 to route5 routed with no violation, which a separate design-rule
check of the routed database confirmed.

In route3 the fill stage after routing used plain filler cells, because a
decap cell placed after routing can break the spacing to the wires. The 1.85
million empty sites then took 844,841 fill cells, and the DEF grew to
981,023 components and 199 MB, which every later check would have to read.
From route4 on, ``flow/detail_route.tcl`` fills the rows with
decap and filler cells of both flavours before the router runs, which gives
180,203 to 190,455 fill cells and 333,736 components. The router saw their
M1 shapes and still finished clean.

Timing and hold
---------------

.. list-table::
   :header-rows: 1

   * - run
     - after clock tree and repair
     - after global route and repair
     - final, extracted
     - hold buffers
   * - route1
     - -9.3 ps
     - not run
     - not run
     - 7,350
   * - route2
     - not kept
     - 0 ps WNS, +10.9 ps worst
     - not run
     - 7,017 + 3,117
   * - route3
     - -4.4 ps
     - 0 ps WNS, +11.1 ps worst
     - +12.3 ps setup, +9.8 ps hold
     - 9,039 + not kept
   * - route5
     - -80.0 ps (472 ends)
     - -49.7 ps
     - -24.9 ps WNS, -29.7 ps TNS
     - 10,165 + 3,070
   * - route6
     - +15.1 ps
     - 0 ps WNS, +15.8 ps worst
     - +7.6 ps worst after the ECO
     - 5,304 + 298 in shift mode + 3,060

The two ends that miss in route5 are:

- ``out_ready`` to the enable of ``u_output.u_clock_gate_out`` (-24.9 ps). The
  gate's clock pin sits 245 ps ahead of the mean register arrival on which
  the 470 ps input budget stands, so the port has 129 ps for its logic and
  uses 153 ps. The RTL of route3 met it. A gate enable that follows a pin
  in the same cycle needs a register or a later gate clock.
- ``u_shadow.shadow[38]`` to ``u_row_buffer.u_normalize_tap1.norm[127]``
  (-4.9 ps), the normalization on a row-buffer tap, which was being
  pipelined in the RTL at the time.

Hold is repaired 10 ps past zero (``HOLD_SLACK_MARGIN``), and 13,235 hold
buffers were added in route5. The last end that the repair worked on is a
scan link (an ``SI`` pin), whose hold the functional mode also times. How
many of the buffers serve scan links alone was not counted. Setup and hold on extracted wires are judged in
the sign-off run (``signoff_first.rst``).

Since route6 the flow also repairs hold once under the shift constraints
after the clock tree. The removal of the ring reset synchronizer, which
missed by 38.4 ps in the sign-off run, then reads +52.6 ps at SS and
+17.9 ps at FF on the extracted wires of route6, in a timing session of our
own with the shift constraints.

The ECO stage (``flow/eco.tcl``, the hook after detailed routing) times the
routed design on extracted wires, repairs the failing ends, refills the rows
and routes the touched nets again. In route6 it found the worst setup slack at
+54.5 ps and the worst hold slack at -12.9 ps, and left +9.9 and +5.4 ps.
The repair resized 17,322 cells, mostly to cure hold, so 39,129 nets were
routed again, which the router finished with no violation. A repair that
changes far fewer cells is the first thing to tighten.

Supply drop
-----------

The flow's own analysis of route5 (SS, the flow's default activity, which
gives 281 mW, fed over all M9 straps) finds 78.8 mV of drop at the worst
point and 16.3 mV on average on ``VDD``. That is 12.5% of 0.63 V at the
worst point, at (64, 100) um in the logic band under ``u_row_r0``, and the
low points spread over the logic band between the M5 straps. The drop of
record is sign-off's, at TT with the workload's activity and the feeds of
``signoff/reef_hdrm.toml``: 13.6% in route5 (``signoff_first.rst``).

Own checks of route6
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result on route6
   * - ``make scan-shift`` on the routed netlist
     - passed: 8 chains, 22,004 flops, the longest 3,090, every flop in place
   * - ``make reset-xprop`` on the routed netlist
     - passed: 14 control outputs known after reset
   * - ``make check-floorplan``
     - passed, with the macro gap, the track step and the port buffers
   * - ``scripts/check_slvt.py``
     - passed: no SLVT, 75.1% RVT and 24.9% LVT of 119,988 cells
   * - ``make clock-report``
     - failed: 28.0 ps at ``u_lvl2``, limit 40 ps

The picture in ``runs/layout.png`` is route5, drawn by ``make
layout-picture`` without the supply grid.

Not run
-------

- Sign-off on route6, and its supply drop with the bump feeds.
- Equivalence of the routed netlists with the RTL outside sign-off.
