Release 1.0
===========

Release 1.0 of Reef-HDRM is commit ``2789a80``. It was judged by::

    make signoff SIGNOFF_FLAGS=--release

in a fresh clone of that commit with an empty build folder, so every stage
from synthesis to the hand-off views was built by that call (8 layout
threads, the default the commit pins; sign-off at ``-j 4``, the default of
``SIGNOFF_JOBS``). The call ran from 07:31 to 09:00, 89 minutes in all: the
flow took about 9 minutes, ``signoff run signoff/reef_hdrm.toml -D
build=build/reef_hdrm -j 4 --release`` took 4,800 s to its last check, and
the own checks followed. A CI run on a clean clone of ``0e17cb8`` ran beside
its first 14 minutes. The RTL is that of commit ``44e8000``.

Release ``2789a80`` has the RTL, constraints and layout scripts that the
signed layout lanes2 was built from (``7e529a3``, ``runs/signoff_lanes.rst``),
together with the shift-mode SDC and the scan chain description among the
views, the limits that freeze the outline and add the throughput goals at
W = 64 and 16, and the layout thread count pinned to 8. Layout lanes2 had
been built with 8 threads while the default stood at 4; a first release
call at the old default was stopped during its placement, before any figure
was made, and the default was changed so that a plain ``make signoff``
builds the signed layout.

Verdict
-------

::

    SIGNOFF PASS reef_hdrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open: ``--release`` admits no open item, and every check passed
or had nothing to judge. The not-applicable checks and why, as the command
gives them: ``frozen``, the configuration freezes nothing; ``antenna``, the
kit has no antenna rules; ``rebuilt``, no committed view is listed;
``levels``, no macro is a hardened block; ``faults``, no project fault is
listed. The checks as they finished, without their notes (the notes that
bound a result are below the figures)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  structure    6 of 6 items passed, 89 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  crossings    7 of 7 items passed, 638 s
    PASS  lvs          7 of 7 items passed, 711 s
    PASS  parasitics   3 of 3 items passed, 922 s
    PASS  electrical   13 of 13 items passed, 923 s
    PASS  slack        45 of 45 items passed, 930 s
    PASS  corners      11 of 11 items passed, 930 s
    PASS  grid         7 of 7 items passed, 982 s
    PASS  equiv        6 of 6 items passed, 1274 s
    PASS  power        4 of 4 items passed, 2105 s
    PASS  macros       11 of 11 items passed, 2179 s
    PASS  bench        16 of 16 items passed, 2504 s
    PASS  coverage     3 of 3 items passed, 2509 s
    PASS  exceptions   3 of 3 items passed, 2527 s
    PASS  constrained  19 of 19 items passed, 2527 s
    PASS  clocks       16 of 16 items passed, 2528 s
    PASS  sdc          21 of 21 items passed, 2528 s
    PASS  rtl          7 of 7 items passed, 2788 s
    PASS  routing      5 of 5 items passed, 2800 s
    PASS  ir           2 of 2 items passed, 3142 s
    PASS  gatesim      24 of 24 items passed, 3320 s
    PASS  mutants      2 of 2 items passed, 4639 s
    PASS  drc          3 of 3 items passed, 4800 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

The goals check held the five goals of the limits: throughput at W = 256 at
least 0.47 (0.5000), at W = 64 (0.5001) and W = 16 (0.5010), the stall bound
of 3 cycles (1), and the die area at most 61,602 um2 (61,601.7). The record
check found all 22 recorded figures within their bands of
``runs/signoff.csv``, which was written by the run on ``7e529a3`` and was not
rewritten.

The own checks that ``make signoff`` ran after it::

    PASS scan shift: 8 chains, 22188 flops, longest 3117, 4804 bits out and every flop in place
    PASS reset xprop: 14 control outputs known after reset, 702 clk and 64 ring_clk cycles
    PASS clock report: smallest SRAM offset 57.8 ps at FF (limit 40 ps), clk skew 123.5 ps, ring_clk skew 6.3 ps
    check_floorplan: die 333.07 x 184.95 um, aspect 1.801, utilization 53.04% at the start (cells 13287 um2, macros 18210 um2, core 59382 um2) and 53.64% placed
    check_floorplan: macros in order, channels 18.97 18.97 18.97 26.97 26.96 um
    check_floorplan: 258 pins on plan
    check_floorplan: scan chains of 3116 3116 3116 3116 3116 3116 3117 375 flops
    check_floorplan: all floorplan and scan targets met
    PASS slvt share: SLVT 0.0% (limit 35%), RVT 84.5%, LVT 15.5% of 88816 cells

``make signoff`` exited 0.

Against the signed run on ``7e529a3``
-------------------------------------

The release call rebuilt layout lanes2 exactly. Its final DEF, netlist,
functional SDC, both SPEF files, both Liberty views and the LEF are equal
byte for byte to those of the lanes2 build; the GDS is equal to it in every
record but the creation dates of the library and its structures. Every
figure of the sign-off report is the same, except the RTL simulation time of
the rtl check (4.7 s against 5.4 s). The record check, which was not
applicable on ``7e529a3`` because that run wrote the record, now passes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``2789a80``)
   * - setup at SS
     - +28.1 ps (+215.8 TT, +276.5 FF)
   * - hold at FF
     - +5.3 ps (scan input of ``weight_hold[38]``)
   * - removal at FF, shift mode
     - +14.5 ps (``ring_rst_n`` into its synchronizer)
   * - static drop, VDD and VSS
     - 2.66% (18.6 mV), 2.77% (19.4 mV)
   * - power on the workload (TT)
     - 103.6 mW (103.56 mW by group, ``runs/release_1_1.rst``)
   * - cells after synthesis, placed cells
     - 76,248, 88,816
   * - cell area placed
     - 14,237 um2
   * - die, core
     - 333.072 x 184.950 um (61,602 um2), 328.752 x 180.630 um (59,382 um2)
   * - wire length
     - 663,330 um (663,334 um in ``runs/release_1_1.rst``, not reconciled)
   * - smallest SRAM clock offset at FF
     - 57.8 ps (``u_row_l0``)
   * - scan
     - 8 chains, 22,188 flops
   * - sustained throughput, W = 256, 64, 16
     - 0.5000, 0.5001, 0.5010
   * - whole stripe, 32 rows and 256 rows
     - 0.3984, 0.4846
   * - stall bound
     - 1 cycle
   * - coverage, lines and branches
     - 99.6%, 99.4%
   * - mutants caught, all modules and control logic
     - 29 of 30, 18 of 20
   * - gate-level bench
     - 24 of 24
   * - hold buffers, on scan links (``make hold-buffers``)
     - 7,629, 5,416
   * - clock tree (builder, SS, registers of ``clk``)
     - 950 leaf buffers, latency 403.1 to 426.8 ps, skew 23.7 ps

The hold buffers and the tree figures are those of ``runs/release_1_1.rst``
(Release 1.0 against 1.1), taken on this layout and its rebuild by ``make
release-1.0`` (below).

New views
---------

``make views`` in the release call wrote ``reef_hdrm_shift.sdc`` and
``reef_hdrm_scan_chains.txt`` (``doc/integration.rst``, Hand-off views and
Scan chains). The scan chain description gives chains 0 to 5 of 3,116 flops,
chain 6 of 3,117 and chain 7 of 375 on ``ring_clk``; chains 6 and 7 end
inverted. Compared flop by flop with the include that the shift test's own
walk of the routed netlist wrote (``tests/scan/scan_chains.py``), all 22,188
flops stand at the same position with the same polarity, and that include
then passed the shift simulation above.

Worst paths
-----------

From the release run's timing reports (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of the sign-off folder, and the endpoint tables
beside them). In shift mode the worst setup slack at SS is +663.8 ps and the
five worst hold paths at FF are the same five as below.

Five worst setup paths, functional mode, SS:

.. list-table::
   :header-rows: 1

   * - slack
     - start point
     - end point
     - what the path does
   * - +28.1 ps
     - ``u_pyramid.u_level0.weight_s[0][4]``
     - ``u_pyramid.u_level0.product_first[0][24]``
     - Level-0 blend: the short bracket's weight times its level-0
       Laplacian sample (with three times the sample formed a stage ahead),
       first register of the two-stage product; 18 cells, most of them full
       adders of the partial-product tree.
   * - +28.2 ps
     - ``u_pyramid.u_row_buffer.u_normalize_tap2.level[62]``
     - ``u_pyramid.u_row_buffer.u_normalize_tap2.norm[90]``
     - Normalization of the row buffer's tap 2: a black-subtracted long
       sample times ``ratio_l``, rounded and clamped to 16 bits; 20 cells.
   * - +29.5 ps
     - ``u_weights.u_ghost.luma_slope_s[11]``
     - ``u_weights.u_ghost.product_high_s[19]``
     - Ghost test: the short bracket's tolerance slope times the high byte
       of the reference luma; 17 cells.
   * - +30.0 ps
     - ``u_shadow.shadow[246]``
     - ``u_weights.u_ghost.product_high_s[21]``
     - The same product, from the slope setting in the shadow register.
   * - +30.8 ps
     - ``u_weights.u_row.state_s[1]``
     - ``u_weights.u_row.state_s[14]``
     - The row filter's one-cycle loop for the short bracket: state plus
       score less the state shifted by ``filter_k`` and its rounding, capped
       at the score (``doc/spec.rst``, Row filter); 21 cells.

All five are arithmetic inside one pipeline stage, sized to the period in
synthesis; the margin is even across the units (the sixth and seventh
endpoints are at +30.9 and +31.1 ps), so no single path stands out.

Five worst hold paths, FF (functional and shift mode alike):

.. list-table::
   :header-rows: 1

   * - slack
     - start point
     - end point
     - what the path does
   * - +5.3 ps
     - ``u_pyramid.u_row_buffer.weight_hold[64]``
     - ``SI`` of ``u_pyramid.u_row_buffer.weight_hold[38]``
     - Scan link: ``QN`` straight to the next flop's ``SI``, 29 ps of data
       path; the capture clock comes through another leaf buffer of the
       same gated tree 40 ps later (32 ps of it given back as common path).
   * - +8.3 ps
     - ``u_input.u_normalize.level[15]``
     - ``SI`` of ``u_shadow.shadow[147]``
     - Scan link through one hold buffer (``HB1xp67``); capture clock 46 ps
       after the launch clock.
   * - +8.3 ps
     - ``u_pyramid.u_collapse.r2_expand_q[1][16]``
     - ``SI`` of ``u_pyramid.u_collapse.r2_expand_q[0][10]``
     - Scan link, ``QN`` straight to ``SI``; capture clock 47 ps later.
   * - +8.4 ps
     - ``u_pyramid.u_level1.weight1_l[0][1]``
     - ``SI`` of ``u_pyramid.u_level1.l1_triple[2][2]``
     - Scan link, ``QN`` straight to ``SI``; capture clock 25 ps later.
   * - +9.3 ps
     - ``u_pyramid.u_collapse.r1_ride_first[1][7]``
     - ``SI`` of ``u_weights.u_area.tap_p12[20]``
     - Scan link between two units, ``QN`` straight to ``SI``; capture
       clock 35 ps later.

Every one of them is a scan link, timed in functional mode too because the
scan cell's ``SI`` check does not depend on ``scan_en``. The worst hold
slack at a data pin is +12.6 ps, from ``u_pyramid.u_level1.vertical_p2_first[4][8]``
to ``vertical_p2[4][8]``, the two halves of a lane register.

What would be tried next
------------------------

Neither margin is a miss, and neither was changed for the release, because
either change rebuilds the layout that was signed. For a later release:

- Hold at FF (+5.3 ps). The clock-tree stage repairs hold 10 ps past zero on
  wires estimated from placement, and the routed ECO repairs only what fails
  on extracted wires, so the scan links lost about 5 ps between the two. The
  next run would give the ECO stage (``flow/eco.tcl``) a hold margin of
  10 ps at the fast corner on extracted wires, limited to scan inputs: a
  scan link has a full shift period and, in functional mode, a whole cycle
  of setup margin, so the buffers cost no setup. A second step would stitch
  the chains after the clock tree, linking flops of the same leaf buffer
  where they lie side by side, so that a link sees no skew between leaves.
- Static drop on VSS (2.77%, 0.23% of the supply under the limit). The worst
  point lies at (87.5, 179.3) um, at the top of the channel between
  ``u_row_r0`` and ``u_row_r1``, as in every two-lane run
  (``runs/lanes_layout.rst``). Denser feeds took only 2 mV off that spot, so
  the drop there comes from the current density in the channel and from the
  runs along M6 to the M7 straps. The next run would halve the M5, M6 and M7
  strap pitch inside the macro channels only, and move the row buffer's
  interface flops and SRAM clock gates of that channel apart with a
  placement density limit there; a wider channel at that spot, by swapping
  the order of the 256x128 pairs, would come after, since it changes the
  floorplan.

Rebuilding release 1.0
----------------------

Release 1.0 stays buildable from its commit: ``git checkout 2789a80`` and
``make signoff SIGNOFF_FLAGS=--release`` repeat the run above. On a later
commit, ``make release-1.0`` builds its layout alone in
``build/release_1_0`` with the scripts of ``2789a80``, and its DEF and
netlist came out equal byte for byte to the release's. ``make
hold-buffers`` compares every later layout with that netlist.

Trials after the release
------------------------

Four trials tried the steps above on the release's RTL (``44e8000``), each
with uncommitted changes to the layout scripts of ``8bdc231``. None of them
is in the repository: ``main`` keeps the scripts that release 1.0 was signed
with. Each was judged by sign-off calls with ``--only``, not by a whole
sign-off.

- hold1: ``flow/eco.tcl`` with a hold margin of 10 ps. Sign-off
  (``--only slack,routing,electrical``): hold +7.3 ps at FF
  (``r2_expand_q``, a scan input), setup +27.7 ps at SS, routing and
  electrical passed. Eleven endpoints were still under 10 ps.
  The cause: the ECO extracts the wires in a session with both corners
  loaded, and its fast-corner timing is not sign-off's. On the release
  layout, that session read the worst hold as -13.4 ps, and the link into
  ``shadow[147]`` as +17.5 ps; the SPEF it wrote, read again with
  ``read_spef -corner slow`` and ``read_spef -corner fast``, gave +5.47 and
  +9.02 ps, as sign-off did (+5.25 and +8.3 ps). The ECO stage therefore
  repairs paths that don't fail and leaves some that do, and on the release
  layout it found nothing to repair only because no path there read below
  zero.
- hold2: as hold1, with the ECO writing its SPEF and reading it back for
  each corner, before and after its repair. Its log read worst hold 7.4 ps
  before and 12.5 ps after the repair, with 7,512 nets routed again and
  setup at 26.7 ps. Its sign-off call was cut off when the machine stopped,
  so it was not judged.
- grid1: the M5 and M6 straps at a 5.4 um pitch, from 10.8 um
  (``flow/pdn.tcl``). Sign-off (``--only ir,routing,slack``): static drop
  0.93% on VDD (6.53 mV) and 1.09% on VSS (7.64 mV), from 2.66% and 2.77%;
  routing passed with no violation, pins on plan; setup
  +20.6 ps, hold +3.9 ps at FF (``scan_in[2]`` to ``raw_first[3]``, a scan
  input); 669,036 um of wire. Denser feed points had taken only 2 mV off
  the channel spot (``runs/lanes_layout.rst``); the straps between the M7
  grid and the rails, at half the pitch over the whole core, took about
  12 mV off each rail, with no change confined to the channels. Hold then
  moved by 1.4 ps the wrong way, so this grid needs the ECO of hold2 beside
  it.
- next1: grid1's straps and hold2's ECO together. The ECO read worst hold
  -0.9 ps before its repair and 13.1 ps after, with 7,217 nets routed
  again, and setup at 12.6 ps. Sign-off
  (``--only slack,routing,ir,electrical``) passed all four: setup +22.5 ps
  at SS, hold +13.0 ps at FF (``u_normalize_tap1.level[3]`` to the scan
  input of ``level[6]``), equal to the ECO's own
  figure to 0.1 ps; static drop 1.03% on VDD (7.18 mV) and 1.09% on VSS
  (7.66 mV), both worst at a clock buffer at (87.5, 168.5) um in the same
  channel; routing 0 violations, 0 opens and 0 shorts on 98,114 nets, after
  a global route that left 4 gcell edges over by one track each;
  669,160 um of wire. Both margins widen (hold from +5.3 to +13.0 ps, VSS
  from 0.23% to 1.91% of the supply under the limit) for 5.6 ps of setup.
  The checks it did not run (among them drc, lvs, grid, gatesim, equiv and
  the record, whose bands the changed figures would leave) come with a
  whole sign-off of a next release.

Notes of the run
----------------

As on ``7e529a3``: slacks at SRAM pins and the SRAM power are estimates,
because the SRAM views are typical only and the SRAMs are taken at 2.5 and
4 mW; the drop is static, with ideal supplies at the 405 VDD and 378 VSS
feed points of the configuration; the DRC deck ran on 130 of the die's 646
windows, and 76,687 markers in 16 rules that stock blocks also break were
not judged; the rtl check rests 744 of its 68,453 compare points on 20,000
random cycles, and both equivalence checks compare with ``scan_en`` at 0;
the crossing check did not search shift mode; LVS traced metal and vias to
the cells' pins, since the kit has no LVS deck; three mutants survived
(``doc/verification.rst``, Mutants). Nothing was waived.
