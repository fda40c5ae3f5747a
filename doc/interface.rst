Reef-HDRM interface
===================

Reef-HDRM (``reef_hdrm``) takes three aligned exposure brackets of 12-bit
linear Bayer quads on one bus and returns one merged 16-bit linear quad stream
on another. Frame settings arrive on a daisy-chained register ring with its
own clock. This note gives what is seen at the ports and registers. The
algorithm and its arithmetic are in the specification (``doc/spec.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - compute reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - bracket quad valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - bracket quad accepted when ``in_valid`` and ``in_ready`` are high
   * - ``in_data``
     - in
     - 144
     - clk
     - bit ``48*b + 12*c + k``: bracket b (0 short, 1 reference, 2 long),
       channel c (0 R, 1 Gr, 2 Gb, 3 B), bit k
   * - ``in_sof``
     - in
     - 1
     - clk
     - first quad of a frame (first quad of its first stripe)
   * - ``in_eol``
     - in
     - 1
     - clk
     - last quad of a row
   * - ``in_eos``
     - in
     - 1
     - clk
     - last quad of a stripe, together with ``in_eol``
   * - ``out_valid``
     - out
     - 1
     - clk
     - merged quad valid
   * - ``out_ready``
     - in
     - 1
     - clk
     - merged quad taken when ``out_valid`` and ``out_ready`` are high
   * - ``out_data``
     - out
     - 64
     - clk
     - bit ``16*c + k`` for channel c, bit k
   * - ``out_sof``, ``out_eol``, ``out_eos``
     - out
     - 1
     - clk
     - markers of the merged stream, as on the input
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - forwarded ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - forwarded ring byte
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses both reset synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs (chain 7 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs; tied low in the RTL, driven once the chains are stitched

Pixel buses
-----------

Both buses use a plain valid/ready handshake. A transfer happens on a rising
edge of ``clk`` at which valid and ready are both high. The merged bus keeps
``out_valid`` and its data stable until the transfer. The sink must not make
``out_ready`` depend on ``out_valid``: a sink that waits for ``out_valid``
before raising ``out_ready`` deadlocks the block, because the first output
quad needs eight input rows and the block stops taking input while
``out_ready`` is low. The block may lower ``in_ready`` at any time. Once the
source raises ``in_valid``, it keeps ``in_valid``, the data and the markers
until the transfer.

The first three rising edges of ``clk`` that see ``out_ready`` low can still
accept an input quad, and the fourth cannot. No quad is lost or repeated,
whatever the pattern of ``out_ready``.

Stripe shape
------------

A stripe is W quads wide and H rows tall, W a multiple of 4 from 16 to 256
and H a multiple of 4 from 16 to 4092. A stripe starts with the first quad
after reset or after a quad with ``in_eos``. ``in_sof`` marks the first quad
of the first stripe of a frame. ``in_eol`` ends every row and ``in_eos`` comes
with the last ``in_eol``. The output stripe has the same shape and markers,
``out_sof`` on its first quad when the input stripe started with ``in_sof``.

The stripe DMA starts every stripe at a column of the frame that is a
multiple of 4 quads, and makes stripes overlap by the amount the
specification gives for the row-filter gain in use. The merged output of a
stripe matches the merged output of the whole frame only inside the kept
region (the stripe less the overlap at each inner edge).

Malformed stripes
-----------------

A stripe of another shape is shaped at the input, merged as a well-formed
stripe, and recorded in ``status``:

- The first row sets W', its padded width. A first row that reaches 256
  quads without ``in_eol`` ends there (W' = 256), and the quads up to the
  next ``in_eol`` are dropped. A first row that ends below 16 quads or not on
  a multiple of 4 is padded with copies of its last quad up to the next legal
  width. Either sets ``width_error``. A first row whose 256th quad carries
  ``in_eos`` without ``in_eol`` ends the stripe there, with W' = 256 and no
  ``width_error``.
- Later rows are measured against W'. A later row that ends early is padded
  with copies of its last quad. A later row that reaches W' quads without
  ``in_eol`` ends there, and the quads up to the next ``in_eol`` are dropped.
  Either sets ``length_error``.
- A stripe whose ``in_eos`` row gives a height below 16 or not a multiple of
  4 is padded with copies of its last row. A stripe that reaches 4092 rows
  without ``in_eos`` ends there. Either sets ``height_error``. A stripe that
  reaches 4092 rows while the quads past W' of its last row are dropped ends
  after the drop, with ``height_error`` unless a dropped quad carries
  ``in_eos``.
- ``in_eos`` on a quad without ``in_eol`` ends the row and the stripe there.
- ``in_sof`` on any quad but the first of a stripe is ignored.

Padding costs one slot (two cycles) a padded quad, during which the input
buffer is not read. Dropped quads are accepted and discarded at one a cycle. The output always
carries the shaped stripe, W' quads by H' rows.

Stripe sequence
---------------

The block takes the rows of a stripe back to back. The quad that ends the
stripe (``in_eos``, or ``in_eol`` on row 4092) closes the input: ``in_ready``
is low from the next rising edge of ``clk``. The block then runs eight flush
passes of W slots (2W cycles), then 64 drain slots (128 cycles), and raises
``in_ready`` again as the drain ends, so the first quad of the next stripe
is taken after the drain and never earlier (at W = 64 with ``out_ready``
high, 1,167 cycles after the stripe's ending quad). Output row r
leaves eight passes after input row r arrived.

Register ring
-------------

The ring passes byte packets on ``ring_clk``. A packet is a run of bytes with
``ring_in_valid`` high. Packets are separated by at least one cycle with
``ring_in_valid`` low. Reef-HDRM forwards every byte it receives, one
``ring_clk`` cycle later, on ``ring_out_valid`` and ``ring_out_data``, and
changes only the data bytes of a read addressed to it.

.. list-table:: Packet
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header: bits 7 to 4 node id, bits 1 and 0 operation (0 write,
       1 read, 2 commit, 3 reserved); bits 3 and 2 are 0
   * - 1
     - register address
   * - 2
     - data bits 7 to 0
   * - 3
     - data bits 15 to 8

Reef-HDRM's node id is 0xA. A packet addressed to another id is forwarded
unchanged. Every packet is four bytes. A packet of another length, an
operation code of 3 or a header with bit 3 or bit 2 set is forwarded
unchanged and sets ``packet_error`` when it is addressed to 0xA. Because
forwarding adds one stage only, a read to 0xA that turns out shorter or
longer than four bytes still has bytes 2 and 3 replaced. Writes and commits
act at the end of the packet. A packet of the wrong length never writes or
commits, and sets ``packet_error`` alone, also while a commit is pending. A
write to a read-only or unused address is dropped. A read of an unused
address returns 0. A read returns the register in bytes 2 and 3 of the
forwarded packet. A commit ignores bytes 1 to 3.

Writes land in the ring-side register set. A commit raises a request that
crosses to ``clk``. The compute side copies the whole set into its shadow
registers at the start of pass 0 of the next stripe that starts with
``in_sof``, that is when the quad with ``in_sof`` leaves the input buffer
after the previous stripe's flush, and acknowledges. The request stays
pending until the acknowledge is back in the ring domain and has fallen
again, so a second commit can never be mistaken for the first.
``commit_pending`` falls four to five ``ring_clk`` cycles (40 to 50 ns) after
the copy, with ``clk`` at 943 ps or 833 ps. The acknowledge crosses on two
``ring_clk`` edges and the request falls at the third. The compute side
lowers the acknowledge within three ``clk`` cycles of that (2.8 ns at 943 ps,
2.5 ns at 833 ps), before the next ``ring_clk`` edge, and its fall crosses on
two more edges. While a commit is
pending, writes are refused (dropped, ``write_refused`` set), reads and
forwarding go on, and a second commit is ignored. The flush passes of the
previous stripe therefore always use the old settings.

The ring-side set and the shadow set have no reset. Software writes every
register before the first commit, and commits before the first frame. Until
the first commit the merged data is undefined; the handshake and markers are
not affected.

Registers
---------

Every register is 16 bits wide on the ring; unused high bits read 0 and are
ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - format
     - use
   * - 0x00 + 4b + c
     - ``black[b][c]``
     - 12
     - unsigned
     - black level of bracket b, channel c (addresses 0x00 to 0x0B)
   * - 0x10
     - ``ratio_s``
     - 16
     - U4.12
     - short exposure ratio
   * - 0x11
     - ``ratio_l``
     - 16
     - U4.12
     - long exposure ratio
   * - 0x12
     - ``clip_r``
     - 12
     - unsigned
     - a raw reference sample at or above this is clipped
   * - 0x13
     - ``clip_l``
     - 12
     - unsigned
     - a raw long sample at or above this is clipped
   * - 0x14
     - ``offset_s``
     - 16
     - unsigned
     - noise threshold offset, short
   * - 0x15
     - ``offset_l``
     - 16
     - unsigned
     - noise threshold offset, long
   * - 0x16
     - ``slope_s``
     - 16
     - U4.12
     - noise threshold slope on reference luma, short
   * - 0x17
     - ``slope_l``
     - 16
     - U4.12
     - noise threshold slope on reference luma, long
   * - 0x18
     - ``fall_s``
     - 4
     - unsigned
     - consistency fall-off shift, short
   * - 0x19
     - ``fall_l``
     - 4
     - unsigned
     - consistency fall-off shift, long
   * - 0x1A
     - ``ramp_lo_s``
     - 16
     - unsigned
     - reference luma where the short's ramp starts to rise
   * - 0x1B
     - ``ramp_sh_s``
     - 4
     - unsigned
     - short ramp shift
   * - 0x1C
     - ``ramp_hi_l``
     - 16
     - unsigned
     - reference luma where the long's ramp reaches 0
   * - 0x1D
     - ``ramp_sh_l``
     - 4
     - unsigned
     - long ramp shift
   * - 0x1E
     - ``filter_k``
     - 3
     - unsigned
     - row filter gain shift k, 0 to 7
   * - 0x20
     - ``status``
     - 7
     - read; bits 1 and 2 write 1 to clear
     - bit 0 ``commit_pending``, bit 1 ``write_refused``,
       bit 2 ``packet_error``, bit 4 ``width_error``, bit 5
       ``length_error``, bit 6 ``height_error``
   * - 0x21
     - ``id``
     - 16
     - read-only
     - 0x4844
``id`` reads 0x4844 in every release. Address 0x22 is kept for a metal
revision register (``revision``), which a metal-only change sets from tie
cells. The current layouts carry no such change, so 0x22 is an unused
address: a read returns 0 and a write is dropped.

Bits 4 to 6 of ``status`` are set in the ``clk`` domain by a malformed
stripe and cleared there at each shadow copy and by the compute reset. They reach the ring through a
synchronizer, so they show a few ``ring_clk`` cycles after the stripe that
set them. A status write is not refused while a commit is pending.

Resets
------

Each domain has its own reset, and either may be asserted alone at any time,
but once ``rst_n`` rises it must stay high for at least eight ``clk`` cycles
before it falls again.

Compute reset (``rst_n`` low): the pipeline, the input buffer, the output register, the stripe
state and the ``clk`` side of the commit handshake are cleared. The fall of
``rst_n`` is sampled at a rising edge of ``clk`` (edge S below), the first,
second or third after the fall, because its path to the sampling flop is
bounded to 2 ns after the pin's 380 ps budget. In a zero-delay simulation S
is the first edge with ``rst_n`` low. The reset then acts in a fixed order:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - ports and logic
   * - S
     - ``in_ready`` and ``out_valid`` show the values of the edge before, and
       a transfer can complete on either bus.
   * - S + 1
     - ``in_ready`` and ``out_valid`` take the reset. They still show the
       values of edge S, so a transfer can complete once more.
   * - S + 2 on
     - ``in_ready`` and ``out_valid`` are low, and the logic behind them is
       in reset.

No quad is therefore taken at an edge at which the logic behind the port acts
on the reset. An input quad taken at S or S + 1 is lost with the stripe in
progress, as is every quad in flight. An output quad taken at S or S + 1 is
whole and correct. The reset ends for the ports and the logic together on the
fourth rising edge after ``rst_n`` rises in a zero-delay simulation, and no
later than the seventh in the layouts (below). The first transfer can complete
at the edge after that. The first quad accepted after the reset starts a new
stripe. The shadow set keeps its value. A pending commit stays pending and
completes at the next stripe with ``in_sof``. The reset acts whatever
``out_ready`` is, because every clock gate is enabled while it is asserted.

The eight cycles cover the release. The rise of ``rst_n`` reaches the
synchronizer by the third rising edge of ``clk`` after it, since its path is
bounded as the fall's is, and the synchronizer's first flop may take it one
edge later, at the fourth. The two stages that end the synchronizer and order
the reset (specification, Clocks and resets) take the rise two edges after
that flop, so by the sixth edge at 943 ps and at 833 ps, and the reset ends at
the seventh. Up to the sixth edge both stages sample the synchronizer's
output, so a new fall that reached the logic's stage before that edge and the
ports' stage after it would release ``in_ready`` and ``out_valid`` for one
cycle while the logic behind them takes the reset again. A fall seven cycles
after the rise comes after the sixth edge whatever its route, and the eighth
cycle is margin.

Ring reset (``ring_rst_n`` low): nothing is forwarded while it lasts, and
nothing is decoded after its first rising edge of ``ring_clk``. A write whose
idle cycle falls on the first rising edge with ``ring_rst_n`` low still lands,
as it would without the reset. A commit or packet error there is cleared by
the reset. The reset ends on the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises. After it, the node ignores ``ring_in_valid`` until it has
seen one cycle with ``ring_in_valid`` low, so a packet cut by the reset is
neither decoded nor forwarded. ``ring_in_valid`` low at the third edge counts
as the idle cycle. A packet whose first byte comes at or before the third
edge is dropped whole. The ring-side set is not reset. A commit
that was pending is withdrawn: it either took effect in full before the
compute side saw the withdrawal, or not at all. ``commit_pending`` and
bits 1 and 2 of ``status`` read 0 after a ring reset.

Test
----

In shift mode both clocks run at 10 ns with ``scan_en`` and ``test_mode``
high. There are eight chains: chains 0 to 6 on ``clk`` and chain 7 on
``ring_clk``, each from ``scan_in[n]`` to ``scan_out[n]``. In functional mode
``scan_en`` and ``test_mode`` are 0.

Where requests meet
-------------------

- A ring write and a shadow copy of the same register: cannot meet, because
  writes are refused while the commit that leads to the copy is pending.
- A commit arriving while one is pending is ignored; the pending one copies
  the set as it stands, which no write can change.
- A status clear and a new error in the same cycle: the new error wins.
- ``in_sof`` and a pending commit: the copy happens at the start of pass 0
  of that stripe, before any of its quads is normalized.
- A compute reset and a shadow copy in the same cycle: the reset wins and
  the commit stays pending.
- Every SRAM port serves one read or one write a cycle by a fixed slot
  table (``doc/memory_map.rst``), so two requests never meet on a macro.
