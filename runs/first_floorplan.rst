First floorplan of the full RTL
===============================

Runs real1 to real3 take the uncommitted RTL on commit ``0c227a3`` (106,069 cells after
synthesis, 19,683 registers) through global placement, and real2 on through
detailed placement and a global route. All timing figures are at SS with 5%
OCV, 10% on the SRAMs and 30 ps of setup uncertainty, with ideal clocks and
wires estimated from placement. The SRAM views are typical only, so every
figure on an SRAM pin is an estimate.

Sizes
-----

The core is sized from the synthesized netlist, with the growth of the scan
swap counted in, at 53% of cells and macros over the core:

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - cells of the synthesized netlist (LEF sizes)
     - 14,782
   * - growth of 19,354 flops into their scan twins
     - 1,411
   * - ten macros
     - 18,210
   * - core at 53%
     - 64,913

With a die of 1.8 : 1 and a margin of 2.16 um around the core,
(1.8 h - 4.32)(h - 4.32) = 64,913 gives a die of 347.9 x 193.3 um and a core
of 343.5 x 189.0 um. The macro row takes 7 x 16.72 + 3 x 33.25 = 216.8 um,
so 126.8 um are left for the five channels against the 76 um of the plan.
The 50.8 um over are shared out evenly, which gives 22.1 um between two
256x128 macros and 30.1 um where a 256x256 faces another macro. With the
keep-out of 1.08 um of these runs a channel keeps rows of
22.1 - 2 x 1.08 = 19.9 um beside its macros (17.8 um with the 2.16 um adopted
after ci2, ``ci_flow.rst``), over the 14 um below which rows get no taps, so
the interface registers can sit in the channels. The macros are 84 um tall and stand on the row grid under the
north edge of the core, which leaves a logic band of about 104 um.

The plan's estimate was 7,500 um2 of cells and about 50,000 cells. The RTL
synthesizes to twice that, which is why the channels come out wider than
the plan's 12 and 20 um.

What the picture shows
----------------------

``make picture`` draws the placed DEF without the supply grid. In real2:

- the macros form one row in data-flow order with the pin edges of each pair
  facing, and no row pieces are left beside them except in the channels;
- the three 22 um channels are filled with cells up to the top of the
  macros, the two 30 um channels about two thirds of the way up;
- the logic forms one block below the macros that leaves a strip of about
  25 um along the west edge and 35 um along the east edge empty, with the
  corner below ``u_col`` the emptiest part;
- the bracket bus pins take the west part of the south edge and the merged
  bus pins the east part, with the controls between them at the middle.

The global route after detailed placement overflows on few edges (23 in
real1, 47 in real2), all horizontal and all at the bottom corners of the
256x256 macros, where the nets of the two wide channels turn under the macro
row. The route of real1 reads:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M4             1302909        341239           26.19%             0 /  0 /  0
    M6             1143897        326114           28.51%             1 /  0 / 23
    Total          8270495       1669894           20.19%             1 /  0 / 23

Changes
-------

- In real1 the 315 shadow registers stayed off the scan chains. They sit
  behind their own clock gate with their data straight from the ring-side
  set, which the first-stage test took for a synchronizer. The test now also
  asks that the flop feed nothing but the data pin of another flop, which
  leaves only the five real first stages (request, acknowledge and three
  error bits) off the chains. real2 has 2,757 flops on each ``clk`` chain
  and 375 on the ``ring_clk`` chain.
- In real3 the keep-out under the macros was raised from 1.08 to 3.24 um to
  give the channel mouths more horizontal room. The route got worse (66
  overflowing edges) and so did placement timing, so the keep-out stays at
  1.08 um.
- The placement picture is drawn without the supply grid, because the M5 to
  M9 straps hid the cells.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - flops on chains
   * - real1
     - first floorplan
     - -86
     - -22.6
     - +30
     - 23
     - 19,359 (shadows off)
   * - real2
     - shadows on the chains
     - -407 (-93 after detailed placement)
     - -17.2 (-11.8)
     - +30
     - 47
     - 19,674
   * - real3
     - keep-out under macros 3.24 um
     - -611
     - -24.9
     - not run
     - 66
     - 19,674

Global-placement slack moves by hundreds of picoseconds between runs with
small changes, because the placer's own buffering of a few wide nets differs
from run to run (the -407 ps of real2 is one select net of
``u_collapse`` buffered through a chain of INVx1). Detailed placement after
electrical repair gives the steadier figure.

Worst paths for the RTL
-----------------------

After detailed placement of real2 the 20 worst endpoints are all in
``u_pyramid``:

- ``u_collapse.r0[*][*]`` (-93 ps): from ``stage_col_r[34][1]`` through the
  column-edge decode of the expand taps (OA22, OA331) into the R0 adder and
  its clamp. Registering the decoded tap select one stage earlier would let
  the adder start from a flop.
- ``u_collapse.r1[*][*]``: the same column select, whose register drives
  several hundred loads. A copy of that register for each group of columns
  would take its buffer tree off the path.
- ``u_row_buffer.u_row_s1`` and ``u_collapse.u_col`` address pins (-51 to
  -60 ps): the address logic reaches the macro edge late. These figures
  rest on the typical-only SRAM view.

In real1 ``u_input.u_normalize.norm[153..159]`` also missed by up to 83 ps,
the multiplier of the short and long normalization.

Not checked here
----------------

Hold at the fast corner, the clock tree and detailed routing were not part of
these runs. Synthesis reported 106,069 cells, above the 100,000 planned in
the limits.
