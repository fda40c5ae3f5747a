CI flow on the full RTL
=======================

``make ci-flow`` synthesizes the RTL, runs the layout flow through global
placement, writes the placed DEF and netlist, and then checks them: the
constraints of both modes and the supplies (``check-placed``), the
floorplan and scan targets (``check-floorplan``), the early sign-off on the
placed DEF, and the equivalence of the placed netlist with the RTL. Runs ci1,
ci2 and ci3 did this with four threads, on uncommitted RTL on ``0c227a3`` and on
``1101b09``, and on commit ``47be195``.

ci1
---

Every check passed but the equivalence, which found a difference after six
minutes at the write enable of ``u_lvl1``, with 965 registers of the two
designs left without a partner (the lines are in ``tools/log_excerpts.rst``).
The RTL was being rewritten during the run: the top and front end were
committed (``6fcf044``) between the synthesis and the reference of the
check, so the two may not have read the same text. Synthesis now copies
the sources into its build folder, and the reference reads that copy. The
difference of ci1 was not chased further, so its cause is likely but not
proven.

ci2
---

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - synthesis
     - 107,055 cells, 19,987 registers, 14,550 um2 of cells (Liberty)
     - 34 s
   * - floorplan to global placement
     - die 348.57 x 193.59 um, 19,978 scan flops
     - 75 s
   * - ``check-placed``
     - no unmatched name or unconstrained endpoint in either mode, every
       supply pin on a net, grid connected
     - 12 s with the DEF
   * - ``check-floorplan``
     - utilization 53.02% at the start (53.78% placed), aspect 1.801,
       channels 22.27 and 30.26 um, chains of 2,800 or 2,801 flops on
       ``clk`` and 375 on ``ring_clk``
     - under 10 s
   * - early sign-off
     - PARTIAL, with lock, placement (taps), constrained, exceptions and
       sdc passed
     - 6 min
   * - equivalence
     - EQUIVALENT, with ``scan_en`` held low and the scan outputs taken off
     - 1 min with the reference

The whole target with the timing report and the picture took 9 min 23 s.

Placement timing of ci2 at SS, with ideal clocks, is -75 ps WNS and -1.54 ns
TNS over the register paths, with hold at +32 ps. The worst endpoints are
``u_collapse.r0[*][*]`` (-75 to -38 ps) and
``u_ghost.product_low_s[18]`` (-50 ps). Synthesis named the path from
``u_shadow.shadow[97]`` to ``u_normalize.norm[142]`` as its latest.

ci3
---

ci3 ran the RTL of commit ``47be195`` with the keep-out and pin plan below, from
a clean build folder, in 8 min 12 s with the timing report and the picture:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis
     - 108,164 cells, 20,760 registers, 14,849 um2 of cells (Liberty)
   * - floorplan to global placement
     - die 350.30 x 194.67 um, core 345.98 x 190.35 um, 20,751 scan flops
   * - ``check-placed``
     - passed in both modes
   * - ``check-floorplan``
     - utilization 53.00% at the start (53.77% placed), aspect 1.799,
       channels 22.59 and 30.58 um, chains of 2,910 or 2,911 flops on
       ``clk`` and 375 on ``ring_clk``
   * - early sign-off
     - PARTIAL, with lock, placement (taps), constrained, exceptions and
       sdc passed
   * - equivalence
     - EQUIVALENT
   * - global route after detailed placement (outside CI)
     - 17 overflowing edges, at x = 103 to 128 um (the 256x128 pin edges)

Placement timing at SS is -95 ps WNS and -3.18 ns TNS, with hold at +4 ps.
All 20 worst endpoints are ``u_input.u_normalize.norm[*]`` (-95 to -73 ps):
from ``u_input.head_quad[35]`` through the black-level compare and
subtraction, the ratio product, its rounding and the clamp, in one cycle.
An SDFHx1 drives the head of that path with a 289 ps slew, which is the
electrical repair's to mend after global placement (not run on ci3). The
cone itself needs a register between the subtraction and the product. Synthesis named
``u_shadow.shadow[25]`` to ``u_row_buffer.u_normalize_tap2.norm[106]`` as its
latest path, the same arithmetic on a row-buffer tap.

ci4: scan outputs held low in functional mode
---------------------------------------------

On ci3 the four-state reset test of ``tools/checks.mk`` (``make
reset-xprop``) failed: ``scan_out[3]`` to ``scan_out[7]`` stayed unknown
after reset, because each chain ended on a datapath flop that has no reset.
The scan shift test (``make scan-shift``) passed there, with 8 chains,
20,751 flops and every flop in place. The stitching now takes each chain
out through an AND2 with ``scan_en``, so that ``scan_out`` is low in
functional mode, as the RTL ties it. ci4 is ci3 with that change:

- all CI checks passed again, in 8 min 7 s with the timing report, the
  picture and both tests of ``tools/checks.mk``;
- the reset test passed, with its 14 control outputs known after reset;
- the scan shift test failed in its chain tracer (``tests/scan/scan_chains.py``),
  which follows only buffers and inverters to ``scan_out`` and so stops at
  the new gate: ``chain 0 stops after 2910 flops``. The tracer has to pass an
  AND whose other input is ``scan_en``; the chains themselves are as in ci3,
  and ``check-floorplan`` traces them through the gate.

Placement timing of ci4 is -53 ps WNS and -0.78 ns TNS, on the same netlist
as ci3 but for the eight gates, which again shows the spread between
placements. The worst endpoints are ``u_collapse.r1_expand_q[*][*]`` and
``u_collapse.r0[*][*]``.

Keep-out beside the macros
--------------------------

The global route of ci2 after detailed placement overflowed on 20 edges,
all in the columns of g-cells along the pin edges of ``u_lvl1``
(x = 216 to 219 um) and ``u_lvl2`` (x = 282 um), from the macro row's
bottom edge up into the channels. The picture shows cells packed right up to
those pin edges. The keep-out between the macros and the rows beside them was
raised from 1.08 to 2.16 um (``MACRO_ROWS_HALO_X``). A channel then keeps
rows of 22.27 - 2 x 2.16 = 17.95 um, still over the 14 um that taps need.

.. list-table::
   :header-rows: 1

   * - run
     - keep-out beside macros
     - overflow
     - WNS (ps)
     - TNS (ns)
   * - ci2
     - 1.08 um
     - 20
     - -75
     - -1.54
   * - halo2 (same netlist)
     - 2.16 um
     - 11
     - -53
     - -0.89
   * - pins3 (same netlist, west pins moved)
     - 2.16 um
     - 26
     - -149
     - -12.6

The two runs at 2.16 um differ only in the west pins, yet their overflow and
slack spread wider than the step from 1.08 um, so the route count does not
decide the keep-out. The hot spots of pins3 sit at the 256x128 pin edges
(x = 99 to 128 um) instead. The 2.16 um is kept because it leaves room for pin
access along the macro edges, which detailed routing will need, and costs
nothing that these runs could show. The keep-out under the macros stays at
1.08 um (real3 in ``first_floorplan.rst``).

Pins
----

In ci2 ``clk`` sat at the middle of the west edge below the macro row
(y = 54 um), with the ring group under the macro row. The plan puts ``clk`` at
the middle of the whole west edge, which lies below the macro row in this
floorplan (y = 96.8 um of 193.6 um). ``flow/reef_hdrm.pins`` now centres a
middle group on the middle of the whole edge and keeps the ring pins in the
south group after the scan, test and reset pins. pins3 is the first run with
it, and ``check-floorplan`` holds the new rule.

Checks seen to fail
-------------------

Each check of the flow was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - ``check-floorplan``
     - placed DEF of real2 with ``u_row_s1`` mirrored and the places of
       ``in_data[0]`` and ``in_data[1]`` swapped, and a copy of
       ``flow/config.mk`` with ``MAX_ROUTING_LAYER = M8``
     - exit 1 with three misses: the routing layer, the pins of ``u_row_s0``
       and ``u_row_s1`` both facing east, the west group of the south edge
       out of order
   * - ``check-placed``
     - ``CHECK_SDC_DIR`` with a functional SDC that names a port
       ``in_eoz`` and has no maximum output delay on the merged bus
     - exit 2 from make: the unmatched port and 68 unconstrained endpoints
       reported, ``check-placed: func fails``
   * - equivalence
     - placed netlist of real1 with one AND2x2 changed into an OR2x2
     - not equivalent, exit 1, after 4 min 47 s
   * - grid check (``flow/check_grid.tcl``)
     - floorplan of ci2 with the 32 M5 straps of ``VDD`` removed
     - exit 1: ``VDD`` cut off in 933 parts holding 6,415 tap and endcap
       pins

An earlier form of the grid check also failed on the tie cells that the
floorplan step parks beside the pins before placement, off the rows. It now
takes out of its copy every cell that placement will still move.
