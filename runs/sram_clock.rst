SRAM clocks and supply feeds after route6
=========================================

Runs route7 to route12 restart from the clock tree step of route6 (same
synthesized netlist and placement, RTL of commit ``5dd511d``, which is the
RTL of every later commit too), with four threads, and change only
``flow/post_cts.tcl``. Route10 also redid synthesis and placement from the
RTL, because the stage digests were new in that folder; its netlist, placed
database and placed DEF came out byte for byte the same as route6's. Each run took
about four minutes from the clock tree to the GDS.

What route6 left
----------------

Sign-off checks on route6 alone (``signoff run --only
parasitics,slack,electrical,ir,crossings,equiv,rtl``, folder ``r6q``):

.. list-table::
   :header-rows: 1

   * - check
     - result on route6
   * - equiv, rtl
     - pass; the SRAM gates of ``u_row_l0`` and ``u_row_r1`` are no longer
       hung behind the row-buffer gate
   * - crossings
     - pass; ``rst_n`` reaches only its synchronizer in functional mode
   * - slack
     - pass at every mode and corner (setup +15.1 ps, hold +6.9 ps)
   * - electrical
     - 3 pins over the 320 ps slew limit at every corner, worst 405 ps at
       the clock pins of the ``u_col`` and ``u_lvl2`` gates, each at the end
       of an unbuffered wire of about 330 um from the root buffer; the
       ``scan_en`` tree and the scan-out port buffers pass
   * - ir
     - 3.50% on VDD and 3.23% on VSS with 32 feed points a net, one a bump,
       against 3%; worst at the north edge above the SRAM row

The clock report on route6 gave offsets of 28.0 ps (``u_lvl2``) and 31.6 ps
(``u_col``) at FF, against 40 ps. Timing the SRAM gate of ``u_col`` on the
routed wires showed where the time goes: 89 ps of wire from the root buffer
to the gate, with a 315 to 405 ps edge at its end, and 55 ps through the
``ICGx2`` gate into the 25 fF clock pin of the SRAM.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change in ``post_cts.tcl``
     - result
   * - route7
     - SRAM gates still short of the aim hang on a chain of ``BUFx12f`` from
       the root net, one every 115 um
     - rejected at the clock tree: each ``BUFx12f`` took 18 to 24 ps at FF,
       so the chain was no faster than the wire (``u_col`` 37 ps ahead in
       the step's own estimate)
   * - route8
     - offsets measured as the clock report measures them (late rising
       arrivals at the fast corner, derates included, on the SRAM pin and
       the interface flops alike); every SRAM gate sized from ``ICGx2`` to
       ``ICGx5``
     - clock report passes, smallest offset 66.3 ps at FF; flow setup
       +8.8 ps, TNS 0; sign-off slack and electrical pass (folder ``r8q``)
   * - route9
     - a trunk from the clock port where the estimated edge at a gate
       exceeds 200 ps
     - stopped in the clock tree step: the estimate gave ``u_col`` a sharp
       edge where the routed wire of route6 had 405 ps
   * - route10
     - a trunk from the clock port where the feed wire is longer than
       150 um
     - rejected at the clock tree: the trunks put four SRAMs 192 to 202 ps
       ahead of their flops in the step's estimate, about the SRAM's
       earliest clock-to-output (218 ps less the 10% early derate, 196 ps),
       which trades the hold margin at the SRAM inputs for hold misses on
       its read data
   * - route11
     - a wire longer than 150 um from a tree net to an SRAM gate gets
       ``BUFx12f`` repeaters at most 115 um apart; the trunk from the port
       only where the top of the ungated tree is still short
     - clock report passes (smallest offset 60.9 ps, largest 149.4 ps at
       ``u_row_s0``); flow setup +10.3 ps; sign-off could not read the
       netlist, since a repeater and its net had the same name
   * - route12
     - route11 with the repeaters named apart from their nets
     - same figures as route11; sign-off checks in folder ``r12q``

Static drop
-----------

The ir check runs on the sign-off folder's own power analysis of the
workload, with the SRAMs at 2.5 and 4 mW, and feeds each rail at the points
of ``[power] sources`` in ``signoff/reef_hdrm.toml``. Each row is one
``signoff run --only ir`` (or the ir part of a larger ``--only`` run):

.. list-table::
   :header-rows: 1

   * - run, folder
     - grid
     - feeds
     - VDD
     - VSS
   * - route5, whole run
     - M8 and M9 straps every 21.6 um
     - one point at half height on each M9 strap
     - 13.6%
     - 12.1%
   * - route6, ``r6q``
     - as route5
     - one point a bump, bumps every 43.2 um for each net
     - 3.50%
     - 3.23%
   * - route8, ``r8ir``
     - as route5
     - five points a bump along 14.4 um of its strap
     - 3.07%
     - 2.90%
   * - route12, ``r12q``
     - as route5
     - five points a bump
     - 3.21%
     - 3.04%
   * - route13, ``r13ir``
     - M8 and M9 every 10.8 um
     - five points a bump
     - 3.06%
     - 2.91%
   * - route14, ``r14ir``
     - M7, M8 and M9 every 10.8 um
     - five points a bump
     - 2.45%
     - 2.32%

Route13's worst cell sat 21.4 mV down in the channel between ``u_row_l0``
and ``u_row_l1``, where the cells around it were 13 to 15 mV down: the runs
along the 0.288 um M6 straps to M7 straps 21.6 um apart were the largest
share left. Route14 halves the M7 pitch; M7 is the top signal layer, and
the flow's setup slack stayed at +9.9 ps with TNS 0 and no router
violation. A trial with M5 straps every 5.4 um as well was stopped once
route14 had met the limit.

Clock figures of route15
------------------------

From ``make clock-report`` on the extracted design of route15, the layout
of the whole sign-off run (built again from commit ``90bebf2``; its DEF is
byte for byte route15's). Skew and insertion count every register and the
ten SRAM clock pins, which are early on purpose:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion min / mean / max (ps)
     - skew (ps)
   * - ``clk``
     - FF
     - 114.4 / 264.0 / 282.2
     - 167.8
   * - ``clk``
     - SS
     - 202.8 / 475.0 / 494.9
     - 292.1
   * - ``ring_clk``
     - FF
     - 102.5 / 104.5 / 106.9
     - 4.4
   * - ``ring_clk``
     - SS
     - 194.5 / 199.6 / 202.9
     - 8.4

Over the registers alone the tree builder reported a latency of 403.2 to
423.5 ps and 20.3 ps of skew on ``clk``, and 3.2 ps on ``ring_clk``.

SRAM clock offsets at FF (earliest late arrival at an interface flop less
the late arrival at the SRAM clock pin; the plan asks for 40 ps):

.. list-table::
   :header-rows: 1

   * - SRAM
     - feed
     - offset (ps)
   * - ``u_col``
     - ``clknet_1_0__f_clk`` through 2 repeaters
     - 70.9
   * - ``u_lvl1``
     - ungated tree net
     - 62.5
   * - ``u_lvl2``
     - ``clknet_1_0__f_clk`` through 2 repeaters
     - 86.6
   * - ``u_row_l0``
     - ungated tree net
     - 53.9
   * - ``u_row_l1``
     - ungated tree net
     - 71.1
   * - ``u_row_r0``
     - ``clknet_leaf_0_clk`` through 1 repeater
     - 77.6
   * - ``u_row_r1``
     - ``clknet_leaf_0_clk`` through 1 repeater
     - 80.2
   * - ``u_row_s0``
     - ungated tree net
     - 137.8
   * - ``u_row_s1``
     - ungated tree net
     - 137.9
   * - ``u_wgt``
     - ungated tree net
     - 72.8

``u_row_s0`` and ``u_row_s1`` sit next to the root, and the nearest
ungated net already clocks them 138 ps ahead. That is below the SRAM's
earliest clock-to-output of 196 ps; the hold of their read data into the
flops is timed by the sign-off slack check.

Whole sign-off runs
-------------------

The first whole run on route14's layout, built again from commit
``efb6317`` by ``make signoff SIGNOFF_FLAGS=--record``, was stopped after
34 minutes, once two checks had failed on one cause:

::

    PASS  lock, size, design, structure, grid, equiv, placement, crossings, lvs, coverage, parasitics, corners
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
    FAIL  slack        42 of 45 items passed
            fail removal/shift/SS: -0.059355 ns (at least 0), ring_rst_n to u_ring_reset_sync.second_stage$_DFF_PN0_/RESETN

The clock step's hold repair under the shift constraints had put a buffer
chain on ``ring_rst_n`` (present in route14's clock tree and global route
databases), and the repair on extracted wires after detailed routing, which
times the functional constraints alone, removed it. In route12 one such
buffer had survived, which is why route6 to route12 passed there. The clock
step now gives each reset pin a buffer of its own and keeps every buffer on
the reset paths from later repairs (route15).
