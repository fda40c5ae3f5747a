Reef-HDRM specification
=======================

Reef-HDRM merges three aligned exposure brackets (short, reference, long) of
12-bit linear Bayer quads into one 16-bit linear quad stream for the tone
mapper. It rejects ghosts, where a bracket disagrees with the reference, and
blends the brackets under per-quad weights in a three-level Laplacian
pyramid. It is one flat ASAP7 hard macro, ``reef_hdrm``, timed at 943 ps at
SS (0.63 V, 100 C) with 5% OCV, with ten kit SRAMs and about 89,000 placed
cells. The requirements estimated about 50,000 placed cells; the estimate
was corrected after trial synthesis at two lanes, the fewest that the
requirements allow, gave 76,248 cells after synthesis and 88,816 placed
(``runs/lanes.rst``), with nothing cut or padded. Ports, packet format, registers and resets are in
``doc/interface.rst``. The word layout and slot table of every SRAM are in
``doc/memory_map.rst``.

Algorithm
---------

The planes are at quad resolution: channel c of bracket b is a W x H plane,
and every filter works on each of the twelve planes alone. Outside a plane,
at every level, the nearest sample is used (edges replicate, indices
clamped). Every division rounds half up, written here as
``rnd(x, n) = (x + 2^(n-1)) >> n`` with an arithmetic shift, so negative
values round towards plus infinity at the half. The C model
(``model/hdrm_model.c``) is the reference, bit for bit.

Normalization
~~~~~~~~~~~~~

For raw sample ``x`` of bracket b, channel c::

    v = max(x - black[b][c], 0)
    n_R = v                                    (reference)
    n_S = min(rnd(v * ratio_s, 12), 65535)     (short)
    n_L = min(rnd(v * ratio_l, 12), 65535)     (long)

A reference sample is clipped when its raw value is at or above ``clip_r``.
The reference plane then takes the short's normalized sample of the same
channel and quad in place of ``n_R`` (reference repair). A quad's reference
is clipped when any of its four raw reference samples is clipped, and its
long is clipped when any of its four raw long samples is at or above
``clip_l``. G0 of each bracket is the normalized plane, reference after
repair, 16 bits unsigned.

Scores
~~~~~~

For each quad, with the normalized (repaired) samples::

    Y_b   = rnd(n0 + n1 + n2 + n3, 2)                 b = S, R, L
    T_b   = offset_b + rnd(slope_b * Y_R, 12)         b = S, L
    e_b   = |Y_b - Y_R| - T_b
    c_b   = 128                       if e_b <= 0
          = 128 - min(128, e_b >> fall_b)  otherwise
    ramp_S = min(128, max(0, Y_R - ramp_lo_s) >> ramp_sh_s)
    ramp_L = min(128, max(0, ramp_hi_l - Y_R) >> ramp_sh_l)
    s_S   = min(ramp_S, 128 if the reference is clipped else c_S)
    s_L   = 0 if the long is clipped else min(ramp_L, c_L)

Row filter
~~~~~~~~~~

Each score runs through a first-order recursive filter along the row, with
gain ``2^-k`` (``k = filter_k``). The state keeps k fraction bits, so the
weight settles exactly on a constant score from any start, and it is capped
at the current score::

    a[0] = s[0] << k                                  (restart at every row)
    a[x] = min(a[x-1] + s[x] - w[x-1], s[x] << k)     x >= 1
    w[x] = rnd(a[x], k)                               (w = a when k = 0)

The cap lets the weight fall to a lower score at once, so a ghost only one
or two quads wide is rejected in full and only the recovery is smoothed.
Without it, a 2x2 ghost at k = 3 kept a weight of about 100. The cap also
makes two runs of the filter that started apart equal as soon as both meet a
score that caps them, which keeps stripe seams short. ``a`` fits 15 bits and
``w`` lies in 0..128. The loop closes in one cycle.

Area filters
~~~~~~~~~~~~

A 3x3 minimum of w first (it dilates every ghost by one quad), then a 3x3
box mean::

    m[y][x] = min of w over rows y-1..y+1, columns x-1..x+1
    d[y][x] = (sum of m over the same 3x3 + 4) / 9     (integer division)

``(sum + 4) / 9`` is the half-up rounding of ``sum / 9``. ``d_S`` and ``d_L``
lie in 0..128, and ``d_R = 256 - d_S - d_L``.

Pyramid
~~~~~~~

For each plane, with ``k = [1 2 1]``::

    reduce(G)[i][j] = rnd(sum over u, v in -1..1 of k[u] k[v] G[2i+u][2j+v], 4)
    expand(G)[y][x] = rnd(sum over the taps below, 2)
        y even, x even:  4 G[y/2][x/2]
        y even, x odd:   2 G[y/2][(x-1)/2] + 2 G[y/2][(x+1)/2]
        y odd,  x even:  2 G[(y-1)/2][x/2] + 2 G[(y+1)/2][x/2]
        y odd,  x odd:   the four neighbours, weight 1 each

``G1 = reduce(G0)``, ``G2 = reduce(G1)``, ``L0 = G0 - expand(G1)``,
``L1 = G1 - expand(G2)``, ``L2 = G2``. Level 1 is W/2 x H/2 and level 2
W/4 x H/4. The weights get their own pyramid ``D0 = d``, ``D1 = reduce(D0)``,
``D2 = reduce(D1)`` for the short and the long, and the reference weight is
``256 - D_S - D_L`` at each level.

Blend and collapse::

    B_k = rnd(D_S L_S + D_R L_R + D_L L_L, 8)      k = 0, 1, 2
    R2  = B2
    R1  = B1 + expand(R2)
    R0  = B0 + expand(R1)
    out = min(max(R0, 0), 65535)

Widths: G 16 bits unsigned, L and B 17 bits signed, R1 18 bits signed, R0 19
bits signed. Each sum is exact until its single rounding, so any order of
addition gives the model's result.

Stripes and overlap
~~~~~~~~~~~~~~~~~~~

A stripe is merged as if it were the whole image, so its edges replicate.
Compared with the whole frame, a stripe differs near its inner edges by the
pyramid's support and by the row filter's restart. The stripe DMA gives
each inner edge an overlap of ``O_k`` quads, rounded up to a multiple of 4,
and keeps only the part of each stripe beyond it. ``O_k`` per gain k is in
the table below, from the stripe test of the C model (``make model-test``).
Every O_k is a figure for the test's two frames and not a bound for every
scene. At k = 7 no overlap that leaves a kept region in a 256-quad stripe
hides the restart, so k = 7 is meant for frames merged as one stripe.

.. include:: overlap_table.rst

What a striped frame can expect follows from the filter's time constant of
2^k quads. Without a cap the restart fades as ``(1 - 2^-k)^n``, and a
difference of the whole weight range falls below half a count of w after
about ``2^k ln 256 = 5.5 x 2^k`` quads: 44, 89, 177, 355 and 710 quads for
k = 3 to 7. The pyramid's support adds about 8 quads (the k = 0 row). A
256-quad stripe can carry at most 124 quads of overlap on an inner edge,
which leaves a kept region of 8 quads. So:

- k = 0 to 4: the uncapped bound and the pyramid's support (at most about
  97 quads, at k = 4) fit in the overlap that a stripe can carry, and from
  k = 2 up a frame whose score steps at a stripe edge needs about that much.
  In a frame of 256 x 16 quads whose short weight steps from 0 to 128 at
  the first column of the right-hand stripe, the kept regions equal the
  whole frame with 32, 52 and 100 quads of overlap at k = 2, 3 and 4. With
  the table's 16 quads at k = 2, 256 samples in the first four kept columns
  of that stripe differ, and the table's 36 and 60 quads fall short at k = 3
  and 4 as well. Even the larger overlaps are not a bound for every scene,
  because the filter's fraction residue can change w by 1 wherever the
  score moves, however far from the edge (C model and test vectors, Model
  tests).
- k = 5 and 6: the uncapped bound does not fit, and the table's O_k rest on
  the cap, which makes two runs of the filter equal wherever both meet a
  score that caps them. The test frame meets such scores often. A scene with
  no low score for more than O_k quads past a stripe edge can show a seam,
  and the frame with a score step above differs at every overlap up to 124
  quads.
- k = 7: no overlap that a stripe can carry hides the restart. In the model's
  stripe test, 5,413 samples of the frame differ from the whole-frame merge
  at an overlap of 124 quads, by at most 5 codes of the 16-bit output. This
  setting is meant for frames merged as one stripe (W of 256 quads or less),
  and the test stays in as a listed miss (``model-stripe``).

Stripe starts must lie on multiples of 4 quads in the frame. Otherwise the
level-2 sampling grid of two overlapping stripes differs, and the same quad
merges differently in each, however wide the overlap.

Pipeline
--------

Passes
~~~~~~

The block takes one quad every two cycles (``LANES`` = 2, see Lanes below).
A slot is the two run cycles in which one quad position moves through the
engines. The time in which input row r arrives is pass r. A pass is exactly W
slots, rows run back to back, and every quantity has a fixed pass:

.. list-table::
   :header-rows: 1

   * - quantity
     - pass
   * - G0[r], scores, w[r]
     - r
   * - m[r]
     - r + 1
   * - d[r], L0[r], B0[r]
     - r + 2
   * - G1[i]
     - 2i + 1
   * - D1[i]
     - 2i + 3
   * - G2[k]
     - 4k + 3
   * - B1[i]
     - 2i + 5
   * - D2[k], B2[k] = R2[k]
     - 4k + 5
   * - R1[i]
     - 2i + 7
   * - R0[r], output row r
     - r + 8

Lanes
~~~~~

Trial synthesis with four lanes gave about 104,000 cells (``runs/lanes.rst``),
so the block is built with two color lanes. Every unit that works per channel
takes two channels a cycle, and the two cycles of a slot are its lane cycles:

.. list-table::
   :header-rows: 1

   * - lane
     - cycle of the slot
     - channels
     - row SRAMs and G1 store
   * - 0
     - first
     - 0 and 1
     - ``u_row_s0``, ``u_row_r0``, ``u_row_l0``, ``u_lvl1``
   * - 1
     - second
     - 2 and 3
     - ``u_row_s1``, ``u_row_r1``, ``u_row_l1``, ``u_lvl2``

The lane register ``lane`` toggles at every run edge and is cleared by the
compute reset, so a slot starts in lane 0 after a reset and a stall may fall
in either cycle of a slot. Every filter works on each plane alone, so the two
lanes never meet except in the quad lumas and clip bits, in the weights that
every channel shares, and in SRAM words that hold both lanes.

Two kinds of register carry the slot:

- A quad register holds a value of the slot for both lane cycles. It
  advances at the end of the lane-1 cycle, behind a clock gate enabled by
  ``run`` and ``lane``. The slot bus position, every stage counter and slot
  table, the weight engine, the weights D of all levels and the stripe shape
  are quad registers.
- A lane register stands for a four-lane register of the same stage. It is
  two registers of half the width in series, both advancing at every run
  edge, and it presents lane h of its slot in lane h's cycle. The first of the
  two holds the value that the logic in front of it formed in this cycle, the
  second the value that the logic behind it uses. A lane register with a load
  condition recirculates its second register when the condition is false.
  The longest lane registers are banked instead, one bank a lane, each
  clocked only in its own lane's cycles (Lane register banks, below).
  The arithmetic between two lane registers is that of two channels and
  serves both lanes in turn.

Stage numbers and latencies count slots, as with four lanes: d is held 16
slots after its slot, ``PYRAMID_LAG`` is 36 slots, and the drain is 64 slots.
A lane value at stage s of slot n is seen in run cycle 2(n + s) + h, and a
quad value in both cycles 2(n + s) and 2(n + s) + 1, so the two kinds line up
at every stage without a hold or a lookahead.

The quad luma needs all four channels. The normalization stage keeps the
sums of lane 0 for one cycle, and the ghost stage forms Y_S, Y_R, Y_L and the
two clip bits in the lane-1 cycle, from those sums and the lane-1 samples.
From there the weight engine runs one quad a slot. Its row filter state is
a quad register, so the loop still closes in one cycle (about 570 ps at SS),
now once every two cycles. It is timed as a single-cycle path, with no
multicycle exception. ``d_S`` and ``d_L`` reach the blend of both lanes as
quad values.

The front end loads the head quad, moves the cursor and shapes the stripe
once a slot. ``in_data`` still carries one quad a transfer, so ``in_ready``
is high about every other cycle when the buffer is full, and the eight-entry
buffer covers the stall as before. The collapse delivers lane 0 and lane 1 of
an output quad in consecutive cycles, and ``hdrm_output`` joins them, so
``out_valid`` offers one whole quad at most every other cycle. Sustained
throughput is therefore one quad a slot, 0.5 quads a cycle, at every width,
against the specification's 0.47, since rows run back to back without idle
slots.

The sustained figure counts a stripe's output quads over the cycles from its
first to its last output transfer. Over a whole stripe, from its first input
transfer to its last output, the eight flush passes and the pyramid lag count
as well. With ``in_valid`` and ``out_ready`` held high the bench measures ten
cycles more than these give, on both stripes of its workload run (256 x 32
and 256 x 256 quads)::

    whole = W H' / (2 (W (H' + 8) + 36) + 10)      quads a cycle

That is 0.398 for W = 256 and H' = 32, and 0.485 for H' = 256. It reaches
0.47 only from H' = 128 at W = 256, because the flush passes take eight rows'
time whatever the stripe's height. With four lanes the same stripes gave
twice these figures (0.7965 measured at H' = 32).

``LANES`` = 2 is the only setting that elaborates. Any other value stops
elaboration with an error, because the slot tables below assume two cycles a
slot.

Stall and lanes
~~~~~~~~~~~~~~~

The stall register ``run`` gates the lane register, every lane register,
every lane bank, every quad clock gate (enable ``run`` and ``lane``) and
every macro clock gate in the next cycle. A stall that starts in the lane-0 cycle holds the slot
half done: the lane registers keep lane 0 formed and lane 1 pending, the quad
registers have not moved, and the resume edge completes lane 0 as if no
stall had come. A stall in the lane-1 cycle holds the quad edge itself. The
macros are clocked only in the cycles in which their slot table accesses
them, so a word on ``rd_out`` stays through any stall until the lane that
needs it has taken it.

A compute reset in the middle of a slot clears ``lane`` with the rest of the
pipeline, so the first slot after it starts in lane 0, and the input buffer
is empty, so no half quad is taken or sent. A ring reset in the middle of a
slot does not touch the lanes.

After the stripe's last row (H' - 1) the block runs eight flush passes, H' to
H' + 7, without input. In a flush pass the level-0 input row is a copy of
the last row, and levels 1 and 2 replicate their own last rows, as the
clamped indices of the algorithm say. Then 64 drain slots (128 cycles) empty the
pipelines, and the next stripe starts with an empty pipeline.

Slot bus
~~~~~~~~

The front end (``hdrm_input`` with ``hdrm_normalize``) feeds every engine
with one slot every two run cycles. The position fields are quad values, the
sample fields lane values. Every datapath register sits
behind a clock gate enabled by ``run`` (quad registers by ``run`` and
``lane``, and every gate also by the reset), so the datapath advances exactly
one lane cycle at each rising edge with ``run`` high and holds otherwise.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``run``
     - 1
     - the datapath advances at the next rising edge
   * - ``slot_kind``
     - 2
     - 0 idle (drain), 1 live row, 2 pad row, 3 flush pass
   * - ``slot_pass``
     - 13
     - pass index p, from 0
   * - ``slot_col``
     - 8
     - column x, 0 to W - 1
   * - ``slot_width``
     - 9
     - W' of the stripe (16 to 256); 256 in the first row until the front
       end has seen the row's end, which is at least five slots before the
       row's last slot, because the row buffers decide at four slots before
       it whether their fetch wraps
   * - ``slot_last_row``
     - 1
     - this pass carries the stripe's last row H' - 1 (live or pad)
   * - ``slot_raw``
     - 72
     - lane value: raw samples of the lane's two channels of a live slot,
       bracket b and channel ``2h + k`` at bits ``12(2b + k)``
   * - ``slot_norm``
     - 96
     - lane value: normalized samples of the lane, 16 bits each, bracket b
       and channel ``2h + k`` at bits ``16(2b + k)``, reference after repair
   * - ``slot_clip``
     - 2
     - lane value: bit 0 a reference sample of the lane clipped, bit 1 a long
       sample of the lane clipped
   * - ``slot_sof``
     - 1
     - the stripe started with ``in_sof`` (held for the stripe)

A pad row is a pass that carries a row made by copying the previous row.
The engines take their previous-row tap in place of the live row, as in a
flush pass, but count it as a row of the stripe. ``slot_raw``, ``slot_norm``
and ``slot_clip`` are meaningful only in live slots.

Engine contract
~~~~~~~~~~~~~~~

- ``hdrm_weight_area`` (with ``hdrm_ghost`` and ``hdrm_weight_row``) delivers
  ``d_S`` and ``d_L`` of row p - 2, column x, as quad values exactly 16 slots
  after slot (p, x), for 2 <= p <= H' + 1.
- The pyramid engines deliver ``out`` of row p - 8, column x, one lane a
  cycle, exactly ``PYRAMID_LAG`` slots after slot (p, x), for 8 <= p <= H' + 7, with
  ``PYRAMID_LAG`` below 64 (it is 36). ``hdrm_output`` attaches the markers.
- Slots follow each other without gaps inside a stripe and its flush, so
  every slot table keeps its phase from pass 0 to the last flush pass.

Stall
-----

``out_ready`` is registered at its pin, and that register (``run``) gates
every pipeline stage, SRAM slot counter, row counter and clock-gate enable
in the next cycle. ``run`` is also low when a live slot has no input quad
yet. The input buffer takes the quads that arrive before ``in_ready``
falls. The output needs no skid buffer with two lanes: a quad reaches the
output register at most every other cycle, and ``run`` follows
``out_ready`` one cycle later, so the next quad never arrives while the
register still holds one that the tone mapper has not taken. The first three
rising edges that see ``out_ready`` low can still accept an input quad, and
the fourth cannot. The stall is never pipelined further. Every clock
gate is enabled while the synchronized compute reset is asserted, so a reset
with ``out_ready`` low still clears the pipeline.

Each SRAM's own clock gate is enabled by ``run`` together with the lane
cycles in which its slot table accesses it (or by the reset), so a frozen
cycle never clocks a macro and the word on ``rd_out`` stays until the
pipeline takes it at the resume edge. A stall may therefore start at any slot
phase and in either lane cycle.

Clocks and resets
-----------------

``clk`` (943 ps) clocks all of the datapath; ``ring_clk`` (10 ns,
asynchronous) clocks the ring node and its register set. The only crossings
are the commit request (ring to clk, two-flop synchronizer), its
acknowledge (clk to ring, two-flop synchronizer), the ring register set
(static while the request is pending, so a qualified crossing) and the
three stripe error bits (ring side, two-flop synchronizers, quasi-static).
Each domain has one reset synchronizer, bypassed by ``test_mode``. All other
flops reset synchronously or not at all, because ASAP7 has no scan flop with
an asynchronous reset. The ``clk`` synchronizer ends in two clocked stages,
so that ``in_ready`` and ``out_valid`` take the reset one edge before the
logic behind them and leave it at the same edge.

Floorplan
---------

The block is a rectangle 1.8 times as wide as it is tall, sized from the
synthesized cell area at a starting utilization of 53% (cells and macros
over the core). The ten macros are 84 um tall, so they form one row along
the north edge, west to east in data-flow order: ``u_row_s0``, ``u_row_s1``,
``u_row_r0``, ``u_row_r1``, ``u_row_l0``, ``u_row_l1``, ``u_wgt``,
``u_lvl1``, ``u_lvl2``, ``u_col``. Every fakeram has its pins on one side
edge (M4), so the macros are mirrored in pairs with their pin edges facing a
shared channel that holds the interface registers:

.. list-table::
   :header-rows: 1

   * - pair
     - channel
     - nets into the channel
   * - ``u_row_s0`` and ``u_row_s1``
     - 12 um
     - 2 x 267
   * - ``u_row_r0`` and ``u_row_r1``
     - 12 um
     - 2 x 267
   * - ``u_row_l0`` and ``u_row_l1``
     - 12 um
     - 2 x 267
   * - ``u_wgt`` and ``u_lvl1``
     - 20 um
     - 267 + 522
   * - ``u_lvl2`` and ``u_col``
     - 20 um
     - 2 x 522

The macros take 7 x 16.72 + 3 x 33.25 = 216.8 um of width and the
nominal channels 76 um, 292.8 um in all. With two lanes synthesis gives
76,248 cells and 11,664 um2 of cells (LEF sizes), and the scan swap adds
1,618 um2. With the 18,210 um2 of macros, 53% needs a core of 59,418 um2.
With a 2.16 um margin from die to core, ``(1.8 h - 4.32)(h - 4.32)`` equal to
the core area gives a die of 333.072 x 184.950 um (61,602 um2) and a core of
328.752 x 180.630 um (59,382 um2) on the site and row grid. The four-lane
design needed 349.974 x 194.400 um. The macro row leaves 111.96 um for the
five channels, which share it evenly: 18.95 um between two 256x128 macros
and 26.95 um where a 256x256 faces another macro, wider than the 12 and
20 um that the nets need. A 2.16 um keep-out beside the macros leaves rows of
at least 14.6 um in every channel, enough for taps, so the interface
registers sit in the channels. The keep-out under the macros is 1.08 um,
and the logic band below them is about 95 um tall.

The logic band below the macros runs from the input pins in the south-west
to the output pins in the south-east. Both pixel buses are on the south edge
in the neighbors' order (bracket, channel, bit, LSB westmost), with the
control pins of both buses together at the middle and ``in_ready`` next to
``out_ready``, so the stall register sits at the centre of the band. Clock,
resets, ring and scan pins are on the west edge, ``clk`` at its middle.
``flow/reef_hdrm.pins`` is the pin file.

Signals use M1 to M7. M8 and M9 carry the power mesh, whose straps are the
block's supply pins. Straps over the macros join their M4 supply pins and
leave room for signal exits on M5 and M7. M5 and M6 straps stand 5.4 um
apart for each net, M7, M8 and M9 straps 10.8 um (Supply grid below). The
static drop stays within 2.5% of the supply on each rail, the target of
release 1.1 under the 3% limit, with the SRAMs at 2.5 mW (256x128) and
4 mW (256x256), fed from 8 um pads on the M9 straps on a 43.2 um grid for
each net, with the top row at the north end of the straps
(``scripts/power_sources.py``). The densest current is in the channels
under the macro row, where the interface flops, the SRAM clock gates and
trunk buffers of the clock tree sit, so the grid reaches the north edge. The
feeds are a requirement on the parent (``doc/integration.rst``, Power). They
are written from the DEF, and must be written again whenever the outline
changes.

Supply grid
~~~~~~~~~~~

The drop peaks in the channel between ``u_row_r0`` and ``u_row_r1``
(x = 71.5 to 90.5 um), at the clock tree's trunk buffers there. On run r11a
(``runs/release_1_1.rst``) the worst point was a ``BUFx16f`` trunk buffer at
(87.5, 168.5) um drawing 25.6 uW on the workload at TT, 37 uA on each rail
(on release 1.1 it is the root buffer of a gated tree at the foot of the
same channel, at (86.5, 98.8) um);
the 5.4 um square around it drew 80 uW, 2.75 uW/um2 or 3.9 uA/um2, against
1.45 uW/um2 over the logic band, and the SRAMs on either side add 2.5 mW
each through the M5 straps that cross them. That current reaches the mesh
in three steps, each longer with a wider strap pitch:

- along the M1 and M2 rails (18 nm, 70.4 and 46.2 ohm/um, 27.9 ohm/um
  together) to the nearest M5 strap of its net, at most half the M5 pitch
  p5 away: a cell of current I midway drops I r p5 / 4, and the row's own
  current J h (h = 0.54 um of rows to a rail) another J h r p5^2 / 8. At
  p5 = 10.8 um that is 2.8 + 0.9 mV at the trunk buffer, at 5.4 um
  1.4 + 0.2 mV;
- along the M5 straps (0.12 um, 3.86 ohm/um), each collecting J p5 per um,
  to the nearest M6 strap, at most half the M6 pitch p6 away:
  J p5 r5 p6^2 / 8, 2.4 mV at 10.8 and 10.8 um and 0.3 mV at 5.4 and
  5.4 um; over an SRAM the M5 straps also carry the macro's current, which
  a 16.72 um wide macro shares among one or two straps of each net at
  10.8 um and among three at 5.4 um;
- along the M6 straps (0.288 um, 1.32 ohm/um) to the M7 straps 10.8 um
  apart: J p6 r6 (10.8)^2 / 8, 0.8 mV at p6 = 10.8 and 0.4 mV at 5.4 um.

So the rail and M5 steps grow with the square of the M5 pitch at a point
load, and the grid's share of the drop falls about fourfold when both
pitches halve. The measured drops bear this out and set the pitch:

.. list-table::
   :header-rows: 1

   * - M5, M6 pitch
     - feeds
     - VDD, VSS drop
     - run
   * - 10.8, 10.8 um
     - 21.6 um grid
     - 2.66%, 2.77%
     - release 1.0
   * - 5.4, 5.4 um
     - 21.6 um grid
     - 0.93%, 1.09%
     - grid1 (after release 1.0)
   * - 5.4, 5.4 um
     - 43.2 um grid
     - 1.37%, 1.40%
     - r11a
   * - 10.8, 5.4 um
     - 43.2 um grid
     - 2.38%, 2.57%
     - r11c
   * - 5.4, 10.8 um
     - 43.2 um grid
     - 1.86%, 1.91%
     - r11f
   * - 5.4, 5.4 um, balanced clock tree
     - 43.2 um grid
     - 1.28%, 1.55%
     - r11d, release 1.1

Halving both pitches took 11.8 mV off VSS at the same feeds. If the grid's
share below M7 scales with the square of the pitch, as above, that is three
quarters of a 15.7 mV share at 10.8 um, and the rest of r11a's 9.8 mV, with
the feeds a quarter as dense, is the upper mesh and its feeds (about 6 mV).
With M5 at 10.8 um the rails and the M5 straps over the SRAMs overrun the 2.5%
target even with M6 at 5.4 um, and with M6 at 10.8 um the drop keeps 0.6%
of margin but gains no power (102.6 against 102.5 mW, runs r11f and r11d).
5.4 um is half of the M7 pitch, so the M5 and M6 straps keep their crossings
with M7 on one grid; a 2.7 um pitch would take another 5.8% of the M5 and
12.4% of the M6 tracks for about 3 mV by the same scaling. Both straps
therefore stand 5.4 um apart. The straps take 0.31 um of each 5.4 um on M5
and 0.67 um on M6.

Clocking
--------

``clk`` enters at the middle of the west edge. Its tree feeds the clock
gates of the engines, and every datapath register and macro hangs below a
gate. The SRAM clock pins are taken off the tree builder's macro tree and
hung on the register tree at a point that puts them at least 40 ps ahead of
their interface flops at FF. That covers the macros' 50 ps hold (about 25 ps
left at FF) without hold buffers and costs setup only on the SRAM inputs,
which come from registers in the channels. Each SRAM's own clock gate sits
beside its clock pin, sized to drive the pin's 25 fF, and any wire from the
tree to such a gate that is longer than 150 um is cut by repeaters, so that
its edge stays sharp. An offset is taken as the earliest late arrival at an
interface flop less the late arrival at the SRAM clock pin, at FF. ``ring_clk`` feeds a small tree
at the west edge. The clock gates have their test enable on ``scan_en``.

Scan uses eight chains, seven on ``clk`` and one on ``ring_clk``. They are
first stitched by location after global placement, in bands from south to
north, and stitched again once the clock tree is built
(``flow/scan_restitch.tcl``), before any hold repair: a walk from each clock
port down the tree's buffers, inverters and clock gates takes the flops of
one leaf net one after the other as a path of nearest neighbours, and at each
node visits the branches from the latest clock arrival at FF to the
earliest, so that a link between two branches has its capture clock no
later than its launch clock where they allow it. The ``clk`` flops in that
order are cut into seven chains of equal length. A link within one leaf net
shares the whole clock path of its two flops, so it has no skew and no
derate between them; on release 1.0, stitched by location, 12,909 of 22,095
links crossed leaves and 6,056 of those carried hold buffers, against one of
the 9,186 links within a leaf (run next1, ``runs/release_1_1.rst``). No
chain ends on a synchronizer's first stage: those flops have no scan twin.

Lane register banks
~~~~~~~~~~~~~~~~~~~

On release 1.1 the five engines' lane-rate gates (``run`` alone) clock
16,752 of the 22,197 flops, which draw 30.2 mW of the flops' 33.5 mW, and
8.0 mW of clock buffers hang under those gates (flop table of release 1.1,
``runs/release_1_2.rst``). The gates are open in 97.8% of the cycles, while
the flops change in 27 to 35% of them. Most of these flops are the two
registers of a lane register. Both advance at every run edge and each holds
the two lanes in turn, so a lane register takes two clock edges a slot for
each value, and its bits toggle whenever the two lanes differ. A value that
is held for several slots, or that waits in a delay line, still moves at the
lane rate.

From release 1.2 the longest lane registers are banked. A banked lane
register has one bank a lane. Bank h is clocked only at the run edge that
ends a lane-h cycle in which its load condition holds, behind a gate enabled
by ``run``, ``lane`` = h and that condition. The logic behind it reads bank
``lane`` where it read the second register, and bank ``!lane`` where it read
the first. A delay line of k lane registers becomes k registers a bank in
series, which shift together, and only its read taps get the lane select.

The banks are exact. Take a lane register with first register F and second
register S, load condition c and input n. At every run edge F takes
c ? n : S and S takes F, and ``lane`` toggles. If S holds bank ``lane`` and F
holds bank ``!lane`` before an edge of lane h, then after it F holds
c ? n : S, which is the new bank h, and S holds the old F, which is bank
!h, the unchanged bank of the lane that comes next. A stall (``run`` low)
moves neither form. The correspondence therefore holds after every run edge
once it holds. It does not hold through a compute reset: every gate is open
then and ``lane`` stays 0, so a lane register swaps F and S at each reset
edge while both banks take the same input. It holds again once each bank
has been loaded after the reset. The two forms still agree at the outputs,
because no bank or lane register holds a reset value and the pipeline
writes each of them before it reads it. The runs of the locked testbench in
four-state simulation from unknown registers show that (``runs/release_1_2.rst``).
Registers with a reset value still take it, since every gate is open during
the reset, as before. With ``scan_en`` high
every gate is open, so the chains shift through the banks. Stripe width,
pass and frame affect only the load conditions, which are the lane
register's own.

.. list-table::
   :header-rows: 1

   * - unit
     - registers banked
     - depth
     - load condition
     - flops
   * - ``hdrm_level0``
     - ``norm_d`` (the live row's two-slot delay), ``g0_delay`` (G0 stages 3
       to 7), ``l0`` stages 8 to 16
     - 2, 5, 9
     - none
     - 3,180
   * - ``hdrm_level1``
     - ``tap2_delay`` (tap 2, stages 0 to 3), ``vertical_q``,
       ``vertical_p1``, ``vertical_p2``
     - 4, 3
     - ``col4[0]``
     - 1,416
   * - ``hdrm_row_buffer``
     - ``hold1``, ``hold2`` (the row SRAM words of taps 1 and 2)
     - 1
     - phase 2, phase 3
     - 1,536

Level 0 uses the quad gate for bank 1 and one new gate (``run`` and
``!lane``) for bank 0. Stage 17 of ``l0`` stays a lane register, so the
multipliers of the blend read a register and not a lane select. Each other
unit gets two gates a load condition. Three registers of ``hdrm_level2`` that
are loaded once a slot at most on the lane-rate gate (``early_capture`` and
``late_capture``, phase 2 in lane 0, and ``copy_hold``, phase 0 in lane
``!pass5[0]``) get a gate enabled by ``run`` and their load condition, and
load at every edge of that gate. Their conditions stand in the gate alone, so
that a change to a condition changes what the registers hold.

``run`` now reaches nine more gate enables. Each gate stands at the root of
its branch, so its enable is timed at a clock that comes earlier than its
flops' clock; the layout's timing reports carry these checks as clock-gating
setup. The lane select costs one 2:1 multiplexer a bit at each read tap
(about 1,400 bits, over half of them on ``hold1`` and ``hold2``), and ``lane`` fans out
to them.

Timing budget
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - budget at SS
   * - register to register
     - 943 ps less 30 ps uncertainty and 5% derate
   * - row filter loop (one cycle)
     - about 570 ps with prefix adders
   * - SRAM read to the first register
     - 218 ps clock to output, plus the 10% typical-view derate
   * - ``out_ready`` pin to the stall register
     - 943 - 470 ps
   * - stall register to the farthest clock-gate enable
     - one cycle, a fanout of 39 gates (30 on release 1.1, each with at
       least 165.8 ps of slack in run r11d)
   * - ``lane`` to the read taps of the lane banks
     - one cycle through a 2:1 select, about 5,300 ends
   * - bracket bus pins to the input register
     - 943 - 380 ps

Speed grades
------------

The block is built in two grades from one RTL. The 1.06 GHz grade runs
``clk`` at 943 ps and the 1.2 GHz grade at 833 ps. Both are timed for setup
at SS (0.63 V, 100 C) and for hold at FF, with 5% OCV and 30 ps of setup and
8 ps of hold uncertainty, and both keep the outline, pins, macro placement,
supply grid and feed points, so the parent can take either into the same
place. ``ring_clk`` and scan shift stay at 100 MHz in both. The port budgets
are the same delays in both grades, because most of each is the wire across
the channel, so an input of the bracket bus leaves 833 - 380 = 453 ps
inside the block at 1.2 GHz against 563 ps at 1.06 GHz.

``make GRADE=fast`` builds the fast grade in ``build/reef_hdrm_fast`` and
signs it off with ``signoff/reef_hdrm_fast.toml``; with ``GRADE`` unset
nothing of the 1.06 GHz grade changes. The constraints read the period from
``REEF_CLK_PERIOD_PS`` (943 when it is unset), and ``flow/grade_fast.mk``
holds the settings in which the fast grade differs:

.. list-table::
   :header-rows: 1

   * - setting
     - 1.06 GHz
     - 1.2 GHz
   * - ``clk`` period
     - 943 ps
     - 833 ps
   * - clock tree buffers
     - RVT
     - LVT
   * - removal repair in shift mode (``REEF_SHIFT_HOLD_MARGIN``)
     - 10 ps
     - 12 ps

Paths at 833 ps
~~~~~~~~~~~~~~~

We placed the 1.2 RTL at 833 ps on the 1.2 floorplan first and sorted every
failing setup path by its cause (``scripts/path_classes.tcl``, run t13a).
At the detailed placement, with ideal clocks, 133 endpoints failed against
12 at 943 ps:

.. list-table::
   :header-rows: 1

   * - class
     - 943 ps
     - 833 ps
     - worst at 833 ps
   * - wire and placement
     - 0
     - 56
     - -113.4 ps, the tap-2 normalization into level 0's vertical filter
   * - logic depth (18 cells or more)
     - 10 (-17.4 ps)
     - 58
     - -31.1 ps, the tap-1 normalization
   * - cell flavor and size
     - 2 (-3.3 ps)
     - 19
     - -23.0 ps, a level-1 product
   * - clock gating, SRAM pins, ports
     - 0
     - 0
     -

The stall register's fan-out and the row filter's loop did not fail at
placement, and the worst gating check had 161.8 ps. Every failing path was
one that repair behind the tree and after routing can reach by size, flavor
and buffering, so the RTL stays at the freeze. After the routed ECO of the
same run the paths within 40 ps of slack were 174 of depth, 72 of flavor,
59 of clock skew, 9 of wire, 3 at SRAM pins, 5 at ports and one gating
check.

On the routed layout of run t13c the stall register reaches its farthest
gate enable with 118.4 ps to spare (214.7 ps at 943 ps), the row filter's
loop has 72.5 ps, the tap-1 normalization 26.8 ps and the level-1 products
39.0 ps, by the project's own timing session on the SS SPEF.

Cell flavors
~~~~~~~~~~~~

The fast grade uses the cell set of the 1.06 GHz grade, RVT and LVT, with no
SLVT, at every stage:

- Synthesis maps to RVT and LVT with RVT first, which gives the flops, tie
  cells and hold buffers. At 833 ps it chose LVT for 17,374 of 77,172 cells
  (22.5%), against 10,679 of 74,064 at 943 ps.
- Repair after the tree and the routed ECO size and swap within RVT and LVT.
- The tree's buffers are LVT (below).

SLVT stays out of the libraries because the trial closed without it: the
routed layout of run t13a met setup with 21.5 ps at SS on RVT and LVT alone,
and SLVT would only add leakage. The SLVT share is 0% against the 35%
allowed.

Clock tree
~~~~~~~~~~

From release 1.5 both grades build the tree of LVT buffers. With spare cells
in the base, the 1.06 GHz grade's RVT tree (485 to 495 ps of latency) left
its registers 81.2 ps apart at FF with the derates, and hold repair put in
5,658 buffers after the tree and the global route, against 2,487 in
release 1.4 (runs e15b and r14b, ``runs/release_1_5.rst``). With LVT buffers
the latency is 328 to 339 ps, the spread 60.4 ps and those hold buffers
1,861 (run e15c), and the final layout has 2,025 hold buffers and a
register skew of 20.3 ps at FF. The notes below are those of release 1.3.

On the 1.06 GHz tree, RVT buffers in eight levels under the port carry the
register tree; 575 leaf buffers draw 6.0 of the tree's 9.4 mW on the fast
grade's workload (``scripts/clock_levels.py``, run t13a). Built the same way
at 833 ps, the tree was balanced at SS by the tree builder (11.5 ps of skew,
462.9 to 474.3 ps of latency) but not at FF, where 3,400 registers of the
input, level 1, the ghost detector and the shadow set arrived more than
15 ps ahead of the mean and the registers spread over 57.3 ps. Hold repair
then put 3,392 buffers on data inputs and 9,139 in all, against 2,800 on
the 1.06 GHz grade.

With LVT buffers (run t13c) the latency fell to 384.4 to 395.0 ps at SS,
the registers spread over 32.9 ps at FF, and the hold buffers fell to 3,250.
Setup gained 7.9 ps from the shorter tree. The tree's 1,158 buffers, 1,150
of them LVT, draw 9.61 mW against 9.28 mW for 1,080 RVT ones, while the
hold buffers draw 0.82 mW against 2.08 mW, and the block places 85,485 cells
against 91,431 (runs t13c and t13b, which differ in the tree's flavor
alone). The tree keeps the settings of the 1.06 GHz grade otherwise: a 65 ps leaf
slew, skew held to 20 ps, the SRAM clocks hung 65 ps ahead at FF, and the
clock gates where the 1.06 GHz grade has them.

``make clock-report`` gives the skew over every sink of ``clk`` and, beside
it, the skew over the registers alone. The first spans the SRAM clock pins,
which are hung ahead of their interface flops on purpose, so it is the
second that measures the tree's balance.

Spare cells
-----------

The base layers hold groups of spare gates, so that a late change of
function can be made by metal alone (ECO 1 below). Each group is 14 gates
and two tie cells, 16 cells and about 4.5 um of row, placed as one cluster.

Cell mix
~~~~~~~~

The mix follows the changes that this design is likely to need late: a new
register address or a wrong field decode, a changed select in a read or
result mux, an enable or valid that must be gated, a flipped polarity, a
counter bit or comparison that is off by one, and a net that grew too long.

.. list-table::
   :header-rows: 1

   * - cells
     - for
   * - ``AND4x1``, 2 ``NAND2x1``, 2 ``NOR2x1``
     - address and state decode
   * - ``AO21x1``, ``AO22x1``, ``OA21x2``
     - mux and select changes, an OR into existing data
   * - ``AND2x2``, ``OR2x2``
     - gating an enable or a valid
   * - 2 ``INVx1``
     - polarity, and the true form of a register's QN
   * - ``XOR2x1``
     - counter bits and compares
   * - ``BUFx2``
     - a long ECO net
   * - ``TIELOx1``, ``TIEHIx1``
     - the group's inputs, and constants for a change

Every input of a group is tied low by its own TIELO. The TIEHI drives
nothing until a change needs a constant 1. The gates are RVT, the flavor
of the logic around them, because a metal change cannot swap a flavor.

We include no spare flip-flops. Every register of this block is a scan flop
on a chain and a sink of the clock tree. A spare flop off the tree would
have to be hung on a leaf net by the change, which alters that leaf's load
and skew after the tree was signed off, and one on the tree would be a sink
outside the chains that scan and equivalence must carry as an exception. A
change that needs a register therefore needs new base layers. That covers a
new writable register bit and a new ``status`` bit taken from the ``clk``
domain, which needs a synchronizer. Metal alone can add decoded constants
and new logic on existing registers of either domain.

Pitch and count
~~~~~~~~~~~~~~~

An ECO net is driven by a spare gate of x1 drive and has no repeater. At SS
an ``INVx1`` gains 6.4 ps of delay and 14.1 ps of transition per fF, and the
platform's signal wire is 0.173 fF/um and 32.3 ohm/um. A net of length L
then adds about 6.4 (0.173 L + 1) ps, plus 0.0028 L² ps in the wire itself.
We hold one ECO net to about 55 ps, 5.9% of the ``clk`` period at 943 ps
and 6.6% at 833 ps, which gives L = 40 um. Its transition is then about 125 ps,
well inside the 256 ps to which repair holds slew (320 ps less the 20%
margin). An existing net that gains a pin at that distance takes about 7 fF
more, which costs its driver up to about 45 ps, so a change on a ``clk``
path with less slack than that must take the tap through the group's
``BUFx2``. The ECO's sign-off times every changed path.

A cell lies at most half a lattice step in x and half in y from the nearest
group, so steps of no more than 40 um in both directions keep every cell
within 40 um of a group along the routing. ``flow/spare_cells.tcl`` divides
the logic band (328.8 x 95 um below the macro row) into 9 x 3 steps of
36.5 x 31.6 um, so no cell is more than 34 um from a group, and puts three
groups, 28 um apart, up each of the five macro channels, where the interface
registers sit. The units whose function most often changes get two more
groups each, one on either side of the middle of their registers: the ring
node with its register set on the west side, the stall and ready logic, and
the stripe and row counters of the input unit, taken as two units (the
cursor registers ``cursor*`` and the early stripe registers ``early*``).
That makes 27 + 15 + 4 x 2 = 50 groups and 800 cells, about 1% of the
placed cells.

Placement and protection
~~~~~~~~~~~~~~~~~~~~~~~~

The groups are added after global placement, when the units' places are
known, and the detailed placement makes them legal beside their points.
After it they are fixed, so that the tree, repair, the routed ECO and power
recovery leave them where they are. The gates and their tie nets are
``dont_touch``, so timing repair, slew repair and power recovery neither
size nor buffer them. They are on no clock net and in no scan chain.
``scripts/check_floorplan.py`` counts the cells and groups and fails on a
spare off its tie net, on a clock net or scan net, outside 0.5% to 1.5% of
the placed cells, or not fixed in the final DEF. ``make spares-test`` sees
it fail on a spare planted on ``clk`` and on one planted on a scan link.

ECO 1
~~~~~

ECO 1 was made on the base layers of release 1.5, and its files run at
commit ``a09a793``. The layouts of release 1.6 come from new RTL, so ECO 1
is not applied to them, and 0x22 reads 0 there. As made, ECO 1 adds the
read-only register ``revision`` at ring address 0x22, which
reads 0x0001 (``doc/interface.rst``), on both grades, so that software sees
one value for one metal revision. The base layers stay frozen, and the
RTL and bench changes are patches in ``eco/`` that make applies to a copy of
``rtl/`` and ``tb/``. ``eco/eco1_revision.tcl`` runs on the base's routed
database and finds the ring node's read data mux, the address register and
the nearest spare group with the gates still free, by query. Seven gates of
that group and its TIEHI decode 0x22 from the address register's QN outputs
and OR the revision bit into bit 0 of the byte-2 read data at the D pin of
``ring_out_data[0]``. The other input of that OR is the read data mux's
select of ``read_value[0]``, which is ``read_insert`` and ``byte_count ==
2`` together, so forwarded bytes, the byte-3 read and packets for other
nodes pass as before. There is no reset on ``ring_out_data``. The gate list is in the header of
``eco/eco1_revision.patch``. Bits 1 to 15 of the register are 0, which the
read path already gives at an unused address. A later change sets a bit
with metal alone by wiring the same decode and a TIEHI into that bit's read
data.

The change connects and disconnects pins only. The nets that lose a pin
lose their wires and are routed again, while the nets that only gain a pin
(the address bits and the read select) keep their wires and are joined to
the new pin. The global route of the change uses M2 to M5. The router then
joins a changed net to its old wire where that wire is nearest, which can
put a V5 via, with its M6 enclosure, onto an M6 wire (run e15a). The change
therefore touches M1 to M6 and the vias V1 to V5 at most, and M7 to M9 with
the vias V6 to V9 stay as the base has them, with the macro crossings, the
upper clock wiring and the supply mesh. The ECO's sign-off configurations
hold those layers, the base layers, the pins and the clock tree to the
base's final layout.
