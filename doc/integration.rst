Reef-HDRM integration notes
===========================

Reef-HDRM (``reef_hdrm``) is one flat ASAP7 hard macro with ten SRAMs. It
sits at the end of the ISP row, between the alignment warp engine (bracket
bus) and the tone mapper (merged bus), and both neighbors face its south
edge. These notes give what the chip team needs to place, connect,
constrain, clock, feed and program it. Ports and registers are described in
``doc/interface.rst``.

Every physical figure below comes from the two-lane layout that was signed
off, layout lanes2 built from commit ``7e529a3``
(``runs/signoff_lanes.rst``), and is marked "lanes2" where it is given.
Release 1.0 (commit ``2789a80``) rebuilds that layout exactly from a clean
checkout, and its release run gave the same figures (``runs/release.rst``).

Speed grades
------------

The macro comes in two grades that drop into the same place: the 1.06 GHz
grade (``clk`` at 943 ps) and the 1.2 GHz grade (``clk`` at 833 ps). Their
LEFs have the same size, pins, pin shapes and layers and the same
obstruction layers, and both are fed at the same points (``make drop-in``).
The parent picks a grade by its views: ``make views`` writes the 1.06 GHz
grade's into ``build/reef_hdrm/final/`` and ``make GRADE=fast views`` the
1.2 GHz grade's into ``build/reef_hdrm_fast/final/``. Both views name the
macro ``reef_hdrm``. What differs between them:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.06 GHz grade
     - 1.2 GHz grade
   * - ``clk`` period
     - 943 ps
     - 833 ps
   * - port budgets (outside the macro)
     - as in the table below
     - the same delays, so the macro keeps 110 ps less of each
   * - mean register arrival of ``clk``, FF / SS
     - 292.3 / 550.8 ps
     - 278.0 / 464.3 ps
   * - register skew of ``clk``, FF / SS
     - 29.2 / 62.1 ps
     - 32.9 / 35.4 ps
   * - smallest SRAM clock offset at FF
     - 62.8 ps
     - 57.7 ps
   * - power on the workload at TT
     - 94.0 mW, 134 mA a rail
     - 107.5 mW, 154 mA a rail
   * - static drop, worst rail
     - 1.39%
     - 1.42%
   * - sign-off
     - signed off (release 1.2, again in releases 1.3 and 1.4)
     - signed off (release 1.4, ``runs/release_1_4.rst``)

Clock latencies and skews come from ``make clock-report`` over the
registers alone, power and drop from sign-off. Figures of the 1.2 GHz grade
are those of run t13c, which the committed scripts rebuild byte for byte.
The ring clock, scan shift, resets, programming and stripes are the same in
both grades.

Hand-off views
--------------

``make views`` writes every view from the final database of the layout
(``6_final.odb``) into ``build/reef_hdrm/final/``, and ``make signoff``
builds them before it judges the layout. ``make final`` writes the GDS, the
DEF that sign-off reads, the netlist, the SS parasitics and the SDC. Each
corner is extracted and timed in a session of its own, so the fast view
carries no slow delays.

.. list-table::
   :header-rows: 1

   * - view
     - target
     - file
     - corner and mode
     - not to be assumed
   * - layout
     - ``final``
     - ``reef_hdrm.gds``
     - the flow's merge of the final DEF
     - Metal density fill. The rows are filled with filler and decap cells,
       but the ASAP7 platform has no fill rules, so no metal fill is drawn.
       The ten SRAMs are empty cells, because the kit's fakeram has no
       layout.
   * - abstract
     - ``views``
     - ``reef_hdrm.lef``
     - none
     - That the layers above M7 are free for signals. M1 to M7 are blocked
       over the whole macro, while M8 and M9 carry only the supply straps,
       as ``VDD`` and ``VSS`` pins, and are left open between them so that
       the parent's grid can land.
   * - timing, slow
     - ``views``
     - ``reef_hdrm_ss.lib`` (library ``reef_hdrm_ss``)
     - SS, 0.63 V, 100 C, max RC, functional mode
     - See below.
   * - timing, fast
     - ``views``
     - ``reef_hdrm_ff.lib`` (library ``reef_hdrm_ff``)
     - FF, 0.77 V, 0 C, min RC, functional mode
     - See below.
   * - netlist
     - ``final``
     - ``reef_hdrm.v``
     - routed netlist, taps, filler and decap cells left out
     - Supply pins or connections. Scan order from the RTL, since the chains
       are stitched in layout, in the clock tree's order: the order is in the
       scan chain description below.
   * - scan chains
     - ``views``
     - ``reef_hdrm_scan_chains.txt``
     - shift mode, walked from the final database
     - Flop names or order from any other netlist, or a chain that keeps
       the polarity of its input: each link leaves a flop on ``QN`` and so
       inverts (see below).
   * - parasitics, slow
     - ``final``
     - ``reef_hdrm_ss.spef``
     - max RC
     - That the two files bound the RC spread. The platform's extraction
       rules hold one model, so max and min RC are the same rules and the
       two files carry the same R and C.
   * - parasitics, fast
     - ``views``
     - ``reef_hdrm_ff.spef``
     - min RC
     - As for the slow file.
   * - constraints
     - ``final``
     - ``reef_hdrm.sdc``
     - functional mode, port budgets resolved on the extracted SS clock tree
     - That it constrains shift mode, which has a file of its own. The
       budgets name a register inside the macro as their reference, so the
       file serves flat timing with the macro's netlist.
   * - constraints, shift
     - ``views``
     - ``reef_hdrm_shift.sdc``
     - shift mode, port budgets resolved on the extracted SS clock tree
     - A shift clock faster than its 10 ns, or timing arcs in the Liberty
       views: both views are functional only, so shift mode is timed flat
       with the netlist and this file. Like the functional file, it names
       registers inside the macro as the budgets' reference and holds
       ``scan_en`` and ``test_mode`` at 1 by case analysis, so the capture
       cycles of a test are not constrained by it.
   * - pin plan
     - none (committed)
     - ``flow/reef_hdrm.pins``
     - none
     - Positions. The file gives order and pitch, and the LEF gives the
       placed pins.

Both Liberty views are written from the hand-off SDC less its
``set_driving_cell`` lines, each timed on its own corner's SPEF. A parent
must not assume the following of them:

- Shift mode. ``scan_en`` and ``test_mode`` are held at 0 and have no arcs,
  and ``scan_out`` has none either.
- Exact SRAM timing. Every arc through an SRAM rests on the kit's typical
  SRAM view under a 10% derate, at both corners.
- Reset hold. ``rst_n`` and ``ring_rst_n`` have a setup (recovery) arc only,
  since their removal is left to the synchronizers.
- The crossing bounds. The model leaves out exceptions with ``-to``, which
  drops the clock-to-clock ``set_max_delay`` bounds. They lie wholly inside
  the macro and were met at sign-off.
- A typical corner. Power and clock slew were judged at TT, but no TT view
  is written.

Scan chains
-----------

Shift mode holds ``scan_en`` and ``test_mode`` at 1: every scan flop takes
its chain input, every clock gate is open and both reset synchronizers are
bypassed, so ``rst_n`` and ``ring_rst_n`` reach their domains directly.
There are eight chains. Chains 0 to 6 hold the ``clk`` flops and chain 7
the ``ring_clk`` flops. Since release 1.1 the chains follow the clock tree:
after the tree is built they are stitched again in the order of a walk down
the tree from each clock port, so that the flops of one leaf buffer follow
one another side by side, and the ``clk`` flops in that order are cut into
seven chains of equal length (``doc/spec.rst``, Scan). A chain therefore
covers one region of the tree, not a band of the die, and its ends need not
lie near its ports. Each chain's last flop leaves through an AND with
``scan_en``, so ``scan_out`` is low in functional mode.

``make views`` writes ``reef_hdrm_scan_chains.txt`` from the final database
(``flow/write_scan_chains.tcl``). For each chain it gives ``scan_in``,
``scan_out``, the shift enable, the clock, the length and whether
``scan_out`` is the inverse of ``scan_in``, then every flop from
``scan_in`` to ``scan_out`` with its position, whether its stored state is
the inverse of the bit shifted in (``si_inv``), its origin, cell and
instance name as in the DEF. The walk fails on a chain that stops, forks,
loops, ends at another chain's output or mixes clocks, and on a scan flop on
no chain. On lanes2 and on release 1.1 it finds chains 0 to 5 of 3,116
flops, chain 6 of 3,117 and chain 7 of 375, 22,188 flops in all; chains 6 and 7 have an odd length
and so an inverted ``scan_out``. The shift test of ``make signoff``
(``tests/scan/scan_chains.py`` and ``tests/scan/scan_shift_tb.sv``) walks the
routed netlist on its own and shifts every chain at the same lengths.

Pins
----

Signal pins are on M5 along the south edge and on M4 along the west edge.
The north edge, under the SRAM row, has none.

.. list-table::
   :header-rows: 1

   * - edge and group
     - pitch (um)
     - pins, in order
     - span (lanes2)
   * - south, west part
     - 0.864
     - ``in_data[0]`` to ``in_data[143]``, west to east
     - x = 4.14 to 127.69 um
   * - south, middle
     - 0.96
     - ``in_valid in_sof in_eol in_eos in_ready out_ready out_valid out_sof
       out_eol out_eos``
     - x = 162.20 to 170.84 um
   * - south, east part
     - 0.864
     - ``out_data[0]`` to ``out_data[63]``
     - x = 274.48 to 328.91 um
   * - west, south end
     - 0.96
     - south to north: ``scan_in[n] scan_out[n]`` for n = 0 to 6, ``scan_en
       test_mode rst_n ring_rst_n ring_clk ring_in_valid ring_in_data[0:7]
       ring_out_valid ring_out_data[0:7] scan_in[7] scan_out[7]``
     - y = 4.14 to 40.62 um
   * - west, middle
     -
     - ``clk``
     - y = 92.46 um

The bus bits follow the neighbors' order (bracket, channel, bit, LSB
westmost). The die is 333.072 x 184.950 um (lanes2).

Clocks and port budgets
-----------------------

``clk`` (943 ps) and ``ring_clk`` (10 ns) are asynchronous, and the parent
must time them as such. The macro contains every crossing between them, each
on a two-flop synchronizer or held static behind one.

Budgets count from the mean clock arrival at the macro's registers, which
the hand-off SDC names as a ``-reference_pin``. Each figure is the part of
the period that lies outside the macro.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, max / min (ps)
     - output, max / min (ps)
   * - ``in_valid in_data in_sof in_eol in_eos``
     - ``clk``
     - 380 / 0
     -
   * - ``out_ready``
     - ``clk``
     - 470 / 0
     -
   * - ``in_ready out_valid out_data out_sof out_eol out_eos``
     - ``clk``
     -
     - 425 / 0
   * - ``ring_in_valid ring_in_data``, ``ring_out_valid ring_out_data``
     - ``ring_clk``
     - 4000 / 0
     - 4000 / 0
   * - ``scan_in[0:6]``, ``scan_out[0:6]``
     - ``clk``
     - 380 / 0
     - 425 / 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 4000 / 0
     - 4000 / 0
   * - ``rst_n``
     - ``clk``
     - 380 / 0, wire bounded to 2000
     -
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4000 / 0, wire bounded to 5000
     -

Every port was signed off with a 4 fF load and every input driven by a
``BUFx4``. The thinnest hold margin of the macro is +5.3 ps at FF, on a
scan input inside it (lanes2), so the macro's own hold margins are thin and
a parent should not eat into the zero minimum at the ports.

Resets
------

Each domain has its own reset synchronizer, so ``rst_n`` and ``ring_rst_n``
can come straight from the chip's reset tree, and either may be asserted
alone at any time, but once ``rst_n`` rises it must stay high for at least
eight ``clk`` cycles before it falls again (interface, Resets). All other
flops reset synchronously, so each clock must run while its reset is low.

- A compute reset is sampled at a rising edge of ``clk`` no later than the
  third after ``rst_n`` falls. ``in_ready`` and ``out_valid`` take it at
  the next edge and the logic behind them at the edge after that, so a
  transfer can still complete at the sampling edge and the next one, but
  never at an edge at which the logic is in reset. An input quad taken at
  those two edges is lost with the stripe in progress, and an output quad
  taken there is whole. A source therefore restarts the interrupted stripe,
  or the frame, after the reset. The reset ends on the fourth rising edge
  after ``rst_n`` rises in a zero-delay simulation and no later than the
  seventh in the layouts, and the first transfer can complete at the edge
  after that.
  The pipeline is cleared whatever ``out_ready`` does. The shadow set keeps
  its value, and a pending commit stays pending.
- A ring reset stops forwarding at once and decoding after its first rising
  edge of ``ring_clk``, until the third rising edge after ``ring_rst_n``
  rises. A write whose packet ends at that first edge still lands. The node
  then waits for one cycle with ``ring_in_valid`` low, so a packet cut by
  the reset is dropped. The ring-side set keeps its value, and a pending
  commit is withdrawn.

Neither register set is reset. After power-up, software must program the
ring before the first frame.

Programming
-----------

Settings travel on the register ring (node id 0xA) and take effect at a
frame boundary. A frame's setup is:

1. Write every register from 0x00 to 0x1E, all of them at least once after
   power-up.
2. Send a commit. ``status`` bit 0 reads 1 until 40 to 50 ns after the
   compute side has copied the set, and writes are refused meanwhile.
3. Start the frame with ``in_sof`` on its first quad. The copy happens at
   the start of pass 0 of that stripe, after the previous stripe's flush,
   which still uses the old set.

``status`` bits 4 to 6 report stripes that were shaped because their width,
row length or height broke the rules below, and should be read after each
frame.

Software tells the block's metal revisions apart by reading ``revision`` at
0x22 once after the ring reset. ``id`` (0x21) reads 0x4844 in every
release. The layouts of release 1.6 carry no metal revision and read 0 at
0x22, as at any unused address. ECO 1 of release 1.5 read 0x0001 there. The
value comes from tie cells, so a metal-only change can set it without new
base layers, on both speed grades alike. Writes to 0x22 are dropped, and
like any write they are refused while a commit is pending.

Neighbors
---------

The tone mapper must not make ``out_ready`` depend on ``out_valid``. A sink
that waits for ``out_valid`` deadlocks the macro at the start of every
stripe, because the first output needs eight input rows and the macro stops
taking input while ``out_ready`` is low. The chip testbench should carry the
same assertion as ours (``sink_never_waits`` in ``tb/reef_hdrm_tb.sv``), and
the owner of the tone mapper is to confirm the rule (R2-2 in
``doc/design_review.rst``).

With two lanes the macro takes one quad every two cycles, so ``in_ready`` is
high about every other cycle in steady state and ``out_valid`` offers a quad
at most every other cycle. The first three rising edges that see
``out_ready`` low can still accept an input quad, and the fourth cannot.
After the last row of a stripe the macro takes no input for eight flush
passes of W slots and a drain of 64 slots, at two cycles a slot.

Stripes
-------

A stripe is W quads wide, W a multiple of 4 from 16 to 256. The stripe DMA
must start every stripe at a frame column that is a multiple of 4 quads,
and must overlap neighboring stripes by ``O_k`` quads at each inner edge for
the row-filter gain ``filter_k`` in use (``doc/overlap_table.rst``). Only
the kept region, the stripe less the overlap at each inner edge, matches a
merge of the whole frame.

.. list-table::
   :header-rows: 1

   * - ``filter_k``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``O_k`` (quads)
     - 8
     - 12
     - 16
     - 36
     - 60
     - 84
     - 120
     - none

Every ``O_k`` is a figure for the model's test frames and not a bound. A
frame whose score steps at a stripe edge needs more from k = 2 up. Its kept
regions equal the whole frame with 32, 52 and 100 quads of overlap at k = 2,
3 and 4, which a 256-quad stripe can still carry, and at k = 5 and 6 it
shows a seam at every overlap up to 124 quads. Even the larger overlaps are
not a bound for every scene, because the row filter's fraction residue can
change a weight by 1 wherever the score moves (Reef-HDRM specification,
Stripes and overlap). At ``filter_k`` = 7 no overlap hides the filter's
restart inside a 256-quad stripe: the model's test frame shows seams of up
to 5 codes at 124 quads of overlap, so that gain is for frames merged as one
stripe.

Power
-----

Since release 1.1 the macro needs a quarter of the feed points of
release 1.0. Its static drop (1.39% on VDD and 1.38% on VSS, 9.7 mV of
0.7 V on each, release 1.2; 1.28% and 1.55% on release 1.1) holds only for
the feeds it was measured with, and the parent must feed both rails in that
pattern:

- Feeds on the macro's vertical M9 straps on a 43.2 um grid for each net,
  no denser in either direction: VDD columns from x = 10.76 um and VSS
  columns from x = 18.96 um, rows from the north end of the straps
  (y = 179.19 um) down to y = 6.39 um, in macro coordinates. That is 8 VDD
  and 8 VSS columns by 5 rows, 40 feeds of each net (release 1.0 had 135
  and 126 on a 21.6 um grid).
- Each feed an 8 um pad centred on its M9 strap, joining the strap along
  7.2 um.

``scripts/power_sources.py`` writes these points from the macro's DEF, and
they are the ``[power]`` sources of ``signoff/reef_hdrm.toml``. The drop was
computed with ideal supplies at the feeds. The M5 and M6 straps inside the
macro stand 5.4 um apart, which is what lets the feeds thin out
(``doc/spec.rst``, Supply grid). The worst drop on VDD lies at a branch
buffer of the collapse's clock tree in the channel below the SRAM row
(x = 87.4 um, y = 166.1 um, release 1.2, ``runs/release_1_2.rst``); on
release 1.1 it lay in the channel between ``u_row_r0`` and ``u_row_r1``,
at trunk buffers of the clock tree. The macro draws 94.0 mW on the workload
at TT (0.7 V), 134 mA on each rail, or about 3.4 mA a feed (102.5 mW on
release 1.1).
The SRAMs were counted at 2.5 mW (256x128) and 4 mW (256x256), because
their views have no power, so the current is an estimate.

The 3% limit per rail is shared with the top level, since the drops add.
With the macro's figures, the parent's grid must hold the feeds within
11.3 mV (1.61%) of VDD and 11.3 mV (1.62%) of VSS at that current. A
parent grid held to release 1.1's budget (12.1 mV at 146 mA on VDD) drops
about 11.1 mV at the 134 mA of release 1.2, so it still meets the share. A parent
that feeds more sparsely, on another layer or at other points must measure
the macro's drop again.

SRAM clocks
-----------

Inside the macro each SRAM clock pin is hung on the register tree so that
it sees the clock ahead of its interface flops, which covers the SRAMs'
50 ps hold without hold buffers. Each SRAM has its own clock gate beside its
pin, and feed wires longer than 150 um are cut by repeaters. The offsets at
FF range from 62.8 ps (``u_row_r0`` and ``u_row_r1``) to 99.0 ps
(``u_col``), against a 40 ps minimum (release 1.2, ``runs/release_1_2.rst``;
50.0 to 146.0 ps on release 1.1, 57.8 to 96.6 ps on release 1.0). The parent must not
balance or buffer these pins, which lie wholly inside the macro.

The parent's tree sees the following at the clock pins of the macro, from
``make clock-report`` on the extracted design (release 1.2). Registers and the
ten SRAM pins are counted together, so the minimum and the skew of ``clk``
are those of the early SRAM pins.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion min / mean / max (ps)
     - skew (ps)
   * - ``clk``
     - FF
     - 185.0 / 292.2 / 306.4
     - 121.3
   * - ``clk``
     - SS
     - 349.8 / 550.6 / 588.2
     - 238.4
   * - ``ring_clk``
     - FF
     - 127.0 / 131.2 / 133.4
     - 6.4
   * - ``ring_clk``
     - SS
     - 240.3 / 249.0 / 252.1
     - 11.8

Over the registers alone the tree builder reported 508.6 to 523.4 ps of
latency and 14.8 ps of skew on ``clk`` at SS (release 1.2; 431.9 to
446.0 ps and 14.1 ps on release 1.1, 403.1 to 426.8 ps and 23.7 ps on
release 1.0). The tree is balanced on purpose, with its skew held to 20 ps,
and its leaves aim at a 65 ps clock slew at SS (43.3 ps at TT at the clock
pins). The lane banks add nine gates, each with a tree of its own, and the
tree now has ten levels of buffers and gates from the port where it had
nine (``scripts/clock_levels.py``). The balanced tree holds every branch
back to the latest, so the mean insertion at FF is 23.6 ps longer than
release 1.1's (292.2 against 268.6 ps). The parent should balance
``clk`` at the macro against the mean register arrival, which is also the
reference of the port budgets.
