Reef-HDRM verification
======================

The top-level testbench ``tb/reef_hdrm_tb.sv`` drives ``reef_hdrm`` only
through its ports and compares every merged quad with the vectors of the C
model. It was written from ``doc/interface.rst`` and ``doc/spec.rst`` alone.
It has one run per ``+test=NAME``, reads its cases from ``tests/cases/NAME/``
with ``$readmemh`` and takes the clock period from ``+period_ns`` (default
0.943). ``ring_clk`` runs at 10 ns, with its first rising edge at 8.3 ns,
so the two clocks drift against each other. Where a step needs a ring edge
at a given place in a ``clk`` cycle, the bench moves the edge there itself
(Ring timing and the clock ratio, below). The design sees no DPI, no file
writes, no hierarchical reference and no parameter override.

Testbench
---------

The bench has four parts that run side by side:

- The source presents ``in.hex`` in order and moves on only on a transfer.
  While ``in_valid`` is low it drives random data and markers, which the
  interface allows. Runs choose ``in_valid`` held high or with random gaps.
- The sink drives ``out_ready`` from its own pattern (held high, toggling
  every cycle, random bursts, or rare single-cycle drops) and never from
  ``out_valid``. An assertion in the sink documents that rule (R2-2 in
  ``doc/design_review.rst``). Every transfer is compared with the next line
  of ``out.hex``, data and markers together. Quads after the last expected
  one also fail.
- The ring driver sends four-byte packets with one or more idle cycles
  between them and reads registers back. The ring monitor predicts every
  forwarded byte one ``ring_clk`` cycle after it was sent and checks it, and
  captures the data bytes of reads addressed to node 0xA.
- A register model of the ring-side set holds what each read must return,
  with the unused high bits masked off.

Every run starts with both resets, writes the case's ``regs.hex`` over the
ring, commits, checks that ``commit_pending`` is set and then sends the
case. A commit only takes effect at a stripe that starts with ``in_sof``, so
the bench sets ``in_sof`` on the first quad of a case when ``in.hex`` lacks it
and expects ``out_sof`` on the first output quad. After a case the bench
waits for ``commit_pending`` to clear and expects the other status bits to
read 0.

Checks made in every run:

- each output quad and its markers against ``out.hex``, in order, and the
  number of input quads taken equal to the number sent, so no quad is lost
  or repeated
- ``out_valid`` and the quad held until the transfer
- ``in_ready`` and ``out_valid`` low at every rising edge from the third
  edge with ``rst_n`` low up to and including the fourth edge after
  ``rst_n`` rises
- no input transfer at an edge at which the input unit takes the compute
  reset (assertion ``no_quad_at_reset`` in ``hdrm_input``, RTL runs only)
- ``ring_out_valid`` and ``ring_out_data`` against the prediction at every
  ``ring_clk`` edge, including the reset windows
- the stall bound whenever ``out_ready`` falls (below)
- no unknown value on ``in_ready``, ``out_valid`` or ``ring_out_valid``, nor
  on the output quad while ``out_valid`` is high, once the power-on reset
  has ended (meaningful in a four-state run)
- a watchdog: 4,000 ``clk`` cycles without any pixel or ring transfer, or
  400,000 cycles in all, end the run as failed

Stall bound
~~~~~~~~~~~

Edge 0 is the first rising edge of ``clk`` that sees ``out_ready`` low.
Edges 0 to 2 may still accept a quad, and ``in_ready`` must be low at
edge 3 unless ``out_ready`` has risen again. The figure ``stall_cycles`` is
the largest number of edges from edge 0 at which ``in_ready`` was still high,
so it is 3 at the limit. A stall that ends before ``in_ready`` falls gives
no sample. The bound is checked whether or not ``in_valid`` is high, because
the interface states it without condition.

Lane cycles
~~~~~~~~~~~

The two cycles of a slot are its lane cycles, and the lane register is not
seen at the ports, so the bench infers the lane of every cycle. ``out_valid``
rises only after an edge that delivered a quad into an empty output
register, and only the edge that ends a lane-1 cycle delivers, so the cycle
after that edge is in lane 0. From there the lane flips at every edge that
follows an edge with ``out_ready`` high, as long as the front end has its
quad. A fall of ``out_ready`` is placed in the lane of the cycle that the
stall holds, and a rise in the lane of the cycle that resumes. Each waits for
the next rise of ``out_valid``, and is dropped if that rise contradicts the
count (a slot waited for its input quad, as at the start of a stripe). No
lane is known from a compute reset to the first output quad after it. The
stall runs print how often the count was confirmed and contradicted.

Figures
~~~~~~~

``throughput`` is the number of output quads of a stripe over the cycles from
its first to its last output transfer, both included. ``stripe_throughput``
counts from the first input transfer of the stripe instead, so it includes
the eight-row fill and the flush. With several stripes the bench prints the
lowest value of each. A run fails when the ``throughput`` of any stripe is
below 0.47 or the stall bound is broken. ``stripe_throughput`` is reported
and held to no limit.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 48 10 14

   * - run
     - cases
     - what it checks
     - review case
     - figures
   * - ``workload``
     - ``natural_w256``, ``tall_w256``
     - W = 256 stripes of 32 and 256 rows with ``in_valid`` and ``out_ready``
       held high, each with a throughput of at least 0.47
     - DR-05, DR-06, DR-11, L-4
     - ``throughput``, ``stripe_throughput``, ``throughput_tall``,
       ``stripe_throughput_tall``
   * - ``sustained_w16``
     - ``w16``
     - throughput of at least 0.47 at the narrowest width
     - DR-06
     - ``throughput_w16``
   * - ``sustained_w64``
     - ``w64``
     - two stripes back to back, each at least 0.47
     - DR-06
     - ``throughput_w64``
   * - ``small``
     - ``w20``, ``w16``
     - W = 20 with random ``in_valid`` gaps, then W = 16 with rare
       ``out_ready`` drops, then W = 16 twice with the ``in_eol`` quad of
       the first row held back, 8 cycles by the source and 5 cycles by the
       sink (a quad offered every third cycle)
     - F-1
     -
   * - ``stall_bursts``
     - ``w20``, ``w64``, ``natural_w256``
     - random ``out_ready`` bursts of 1 to 40 cycles, with a stall started at
       every input column of a row, and ``out_ready`` falling and rising in
       both lane cycles at every input column (both checked), W = 64 also
       with ``in_valid`` gaps. A case runs again, up to eight times in all,
       until every column has seen both lanes.
     - DR-03, DR-11, L-3
     - ``stall_cycles``
   * - ``stall_toggle``
     - ``w64``
     - ``out_ready`` toggling every cycle over two stripes, falling and
       rising in both lane cycles (checked)
     - DR-03, L-3
     -
   * - ``frames``
     - ``frames``
     - register writes by packets and read-back of every register, id
       0x4844, unused and read-only addresses, high bits ignored, packets
       for other nodes, malformed packets and ``packet_error`` (cleared by a
       one, kept by a zero), a twelve-byte packet whose last four bytes form
       a write (nothing written), refused writes, an ignored second commit,
       status clears while pending, the copy at ``in_sof``, a second commit
       made while stripe 1 is held in its last row, then stripe 2 back to
       back: stripe 1 (flush included) must match the first set and stripe 2
       the second
     - R2-3
     -
   * - ``reset_compute``
     - ``w16``
     - a pending commit kept through a compute reset, then a reset in
       mid-stripe, one during the flush with ``out_ready`` held low and one
       in mid-row while stalled, each followed by a full stripe offered from
       the first cycle after the reset ends; then four resets in mid-stripe
       that start in a lane-0 and a lane-1 cycle, each with ``out_ready``
       high and held low and each longer than a ``ring_clk`` cycle, with
       quad 0 offered throughout, ``out_ready`` high when the reset ends and
       a ring write running across its end (the write must land); then the
       reset sweep (Reset entry)
     - DR-04, F-4
     -
   * - ``reset_ring``
     - ``frames``
     - while stripe 1 finishes: a write cut by a ring reset whose tail forms
       a whole write packet (neither decoded nor forwarded), then a write in
       the first cycle after a ring reset (decoded and forwarded), status
       bits 0 to 2 clear after each reset, the ring-side set kept; then four
       commits withdrawn by a ring reset while ``in_sof`` crosses, each
       followed by a check that the shadow holds one set entirely; then a
       ring reset with ``test_mode`` high that cuts a write packet while a
       commit is pending, a write was refused and ``packet_error`` is set
       (nothing forwarded, status 0 after it); a clean commit; and four ring
       resets while a stripe runs, the pin falling in a lane-0 and a lane-1
       cycle of ``clk``, each with ``out_ready`` high and held low. The edge
       for the pin must be found within 16 ring cycles, with enough of the
       stripe left to stream while the pin is low. A whole write sent
       during the reset must be neither decoded nor forwarded, a write in
       the first cycle after the reset ends must land, at least one quad in
       four cycles must pass each way while the pin is low and
       ``out_ready`` high, and the stripe must match.
     - DR-08, DR-09
     -
   * - ``malformed``
     - ``malformed``
     - shaped output of every malformed stripe, and ``status`` bits 4 to 6
       after each stripe (each stripe gets its own commit, so every shadow
       copy clears them), not cleared by writing ones. The ten stripes
       cover each shaping rule, among them a first row of 10 quads
       followed by rows of 16 (W' = 16, ``width_error`` alone) and a stripe
       of 6 rows (H' = 16). Then stripes that end in their first row (two
       quads, one row of 16 with a pause before its last quad, a lone quad
       with ``in_eos``, three and four quads), each with the next stripe
       offered right behind it, with no input transfer allowed between a
       stripe's ending quad and its ``out_eos`` quad (case
       ``short_stripes``). Last, a stripe of 4091 rows of 16 quads and a
       row of 23 quads without ``in_eos``, then W = 16: output count and
       markers, ``length_error`` and ``height_error``, and the next stripe
       bit-exact.
     - F-2, F-3
     -
   * - ``ramps_clip``
     - ``ramps_clip``
     - clipped highlights and the exposure ramps, with ``in_valid`` gaps and
       rare ``out_ready`` drops
     - DR-01
     -
   * - ``ghosts_noise``
     - ``ghosts``, ``noise``
     - ghost rejection and noise thresholds
     - DR-02
     -

The commit race in ``reset_ring`` cannot choose its outcome. The bench runs
the stripe that matches the new set and counts differences. If there are
none, the new set is in force. Otherwise it runs the stripe that matches the
old set, which must then match exactly. A run in which neither matches
fails with both counts.

Ring timing and the clock ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both clocks are ideal in the bench, so their phase repeats with the ratio
of the periods. At 833 ps a ring cycle is 12.005 ``clk`` cycles, and a
falling ``ring_clk`` edge keeps its place against the two-cycle lane
pattern for about 200 ring cycles. At an exact ratio (1000 ps, ten cycles)
it never moves. A step that waits for the drift to bring an edge to a given
place can therefore wait until its stripe has drained. The ring-timed steps
were read for this dependence:

- The four ring resets in a lane (``reset_ring``) need a falling
  ``ring_clk`` edge in the settled low half of a ``clk`` cycle of the chosen
  lane, 50 ps clear of both ``clk`` edges. After each edge that misses, the
  bench lengthens the next low phase of ``ring_clk`` so that the following
  edge lands a quarter of a ``clk`` cycle further on against the lane
  pattern. The stretch is computed from the generated ``clk`` period and is
  shorter than two ``clk`` cycles. The settled half cycle is wider than the step, so no
  lane is jumped over and the edge is found within eight ring cycles. The
  search ends the run with a message after 16 ring cycles. The run also
  fails if fewer quads are left in the stripe, each way, than the window
  with the pin low needs (a quarter of its cycles and two more, 20 at
  833 ps). A stretched ring cycle is longer than 10 ns and never shorter
  (up to 11.6 ns at 943 ps), its high phase stays 5 ns, and no ring input
  changes in it, so the ring's 100 MHz stays its highest rate.
- The four compute resets in a lane (``reset_compute``) must last longer
  than a ``ring_clk`` cycle so that a ring edge falls in them. At 12 ``clk``
  cycles they lasted 9.996 ns at 833 ps. They now last 12 cycles or the
  fewest whole cycles longer than 10 ns, whichever is more (13 at 833 ps,
  12 at 943 ps). The run fails if no rising ``ring_clk`` edge falls in the
  reset.
- The commit races (``reset_ring``) start the ring reset a number of ring
  edges and ``in_sof`` a number of ``clk`` cycles after one ring edge, so
  their distance in ``clk`` cycles follows the ratio (17 to 22 cycles for
  the first race between 800 and 1000 ps). Each race only requires that the
  shadow holds one whole set, which must hold at any distance, so the races
  were left as they are. Nothing checks that a race lands inside the
  window in which the shadow copies the set. The bench prints the ``clk``
  edge after which the ring reset fell and the edge that first sampled
  ``in_sof``, and ``make ring-reset-periods`` lists which set each race
  left in force at every period. At all eight periods the first three
  races left the new set and the last the old one.
- The rise of ``ring_rst_n`` comes a fixed number of ring edges after its
  fall and is not placed against the lanes, so the lane of the rise
  follows the ratio.
- The other ring steps (writes, reads, the cut packets and the ring reset
  with ``test_mode`` high) are timed on ``ring_clk`` alone.

Reset entry
-----------

The rule that no port accepts a transfer while the logic behind it is in
reset is checked inside the block. The input unit's assertion
``no_quad_at_reset`` fails a run when an input transfer completes at an
edge at which ``hdrm_input`` takes the compute reset. The bench may not
reach into the design, so the assertion lives in the RTL, and it is absent
from the netlists: the gate-level runs check the edges at the pins only.

A quad that crosses either bus at the first two edges with ``rst_n`` low
belongs to the stream that was running. The bench counts it there and checks
an output quad against the expected one. A restart that a test asks for
while ``rst_n`` is low takes effect from the third edge.

The reset sweep at the end of ``reset_compute`` drives the cases that the
assertion guards. It makes 48 resets of three cycles on a W = 16 stripe:

- ``rst_n`` falls 10%, 50% and 90% into a cycle in turn, and every other
  pair of trials waits one more cycle so the fall lands in both cycles of
  a slot
- the first three with a commit pending and the ``in_sof`` quad offered
- nine after 13 to 116 input quads, before any output
- 36 after 160 to 250 input quads, 30 of them with outputs flowing, and five
  with ``out_ready`` held low
- each restarts the stripe from quad 0, and a whole stripe is streamed and
  checked at the end

The sweep fails on a transfer at any later edge with ``rst_n`` low, and
fails unless an input quad and an output quad crossed at the first two
edges in at least one trial each. At both periods an input quad crossed
there in 45 trials (24 of them at the second edge) and an output quad in
27 (14 at the second).

On the RTL before the reset order, with the assertion added, the assertion
fired 26 times in ``reset_compute``. Sign-off plants the fault
``ready_reset_with_logic`` (``in_ready`` reset with the logic), which must
fail ``reset_compute``. The windows assume ``rst_n`` low for at least two
edges, which every test keeps, and the sweep runs one seed.

The release of the reset is studied apart from the bench. In a zero-delay
run both order stages of the synchronizer take the release from the same
value at the same edge, so a new fall of ``rst_n`` soon after the rise
cannot show what different routes to the two stages do. ``make
reset-release`` runs a model of ``hdrm_reset_sync`` with delays on those
routes and on ``rst_n`` in a bench of its own
(``tests/reset_release/reset_release_tb.sv``). It fails if a fall at eight
``clk`` cycles or more after the rise (interface, Resets) releases
``in_ready`` while the logic takes the reset, and if no sweep with the
longer route to ``port_stage`` finds the case at all. ``make ci`` runs it.

ECO 1
-----

ECO 1 was made on the layouts of release 1.5 and is no longer part of the
build. Its files stay in ``eco/`` and ``signoff/`` and run at commit
``a09a793``. The bench of ECO 1 is ``tb/reef_hdrm_tb.sv`` with
``eco/eco1_tb.patch``, which make applies to a copy. In the ``frames`` run it reads ``revision``
(0x22) as 0x0001, writes 0xFFFE to it while no commit is pending and reads
0x0001 again, and reads ``id`` as 0x4844 after both writes. The read of an
unused address moves from 0x22 to 0x23. Every other run and check is that
of the base bench. The ECO's sign-off configurations run this bench on the
patched RTL and on the ECO's netlists, and its coverage and mutants on the
patched RTL. It fails on the base RTL at both reads of 0x22 (``register 22
reads 0000, expected 0001``). An ECO script that decodes a wrong address
bit is a planted fault of both ECO configurations
(``tests/faults/eco1_wrong_address_bit.patch``), which the equivalence check
fails on ``u_ring_node.ring_out_data[0]``.

Readings of the interface
-------------------------

Where ``doc/interface.rst`` leaves room, the bench takes these readings:

- A three-byte write and a write with header bit 2 set must leave the
  register unchanged. A five-byte write carries the value already held, so
  the bench does not see whether it writes.
- Reads are sent as four-byte packets only (and one two-byte read for
  ``packet_error``), because a read's data bytes are replaced as they pass.
- Writing ones to ``status`` bits 4 to 6 leaves them set.
- With ``test_mode`` high the ring reset follows ``ring_rst_n`` without the
  synchronizer, so it may end at the first edge after the pin rises. The
  bench sends only the tail of the cut packet in the next two edges and then
  keeps ``ring_in_valid`` low, so both readings give the same forwarding.
  ``test_mode`` changes only while ``ring_rst_n`` and ``rst_n`` have been
  high for several edges.

Running the bench
-----------------

The bench builds in Verilator with the RTL, the SRAM models and the kit's
cell models for the clock gate and for the bypass cell of the reset
synchronizers::

    verilator --binary --timing -Wno-fatal --top-module reef_hdrm_tb -Mdir build/bench/obj \
        tb/reef_hdrm_tb.sv rtl/*.v tb/models/*.v \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
    build/bench/obj/Vreef_hdrm_tb +test=workload +period_ns=0.943

A run prints ``BENCH PASS`` or ``BENCH FAIL`` as its last line.
``+show_misses=N`` prints the first N differing quads with their stripe, row
and column (default 8). ``+cases=DIR`` reads the cases from another folder.
The same file list runs in the four-state simulator (``tools/README.rst``).

Results
-------

Every run ran on the RTL of commit ``4979009`` with the bench of commit
``941072b``, built by Verilator with the RTL, the SRAM models of
``tb/models`` and the kit's cell models. All twelve runs pass at 943 ps and
at 833 ps, and no assertion fails. Cycles count ``clk`` cycles at 943 ps.
Seconds are wall time with six runs at a time beside a sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cycles
     - seconds
     - notes
   * - ``workload``
     - pass
     - 159,403
     - 1.20
     - ``throughput`` 0.5000, ``stripe_throughput`` 0.3984,
       ``throughput_tall`` 0.5000, ``stripe_throughput_tall`` 0.4846
   * - ``sustained_w16``
     - pass
     - 2,690
     - 0.02
     - ``throughput_w16`` 0.5010
   * - ``sustained_w64``
     - pass
     - 12,298
     - 0.11
     - ``throughput_w64`` 0.5001
   * - ``small``
     - pass
     - 7,537
     - 0.05
     -
   * - ``stall_bursts``
     - pass
     - 181,608
     - 1.23
     - ``stall_cycles`` 1, every column phase hit in both lane cycles
   * - ``stall_toggle``
     - pass
     - 22,743
     - 0.16
     - falls and rises in both lane cycles
   * - ``frames``
     - pass
     - 13,920
     - 0.13
     -
   * - ``reset_compute``
     - pass
     - 28,841
     - 0.24
     - four resets, in lane 0 and lane 1, with ``out_ready`` high and low;
       the sweep's 48 resets (Reset entry)
   * - ``reset_ring``
     - pass
     - 26,757
     - 0.18
     - four ring resets, in lane 0 and lane 1
   * - ``malformed``
     - pass
     - 169,530
     - 1.23
     - error bits of all ten stripes as expected, then the short stripes
       and the stripe of 4,092 rows
   * - ``ramps_clip``
     - pass
     - 5,097
     - 0.06
     -
   * - ``ghosts_noise``
     - pass
     - 12,043
     - 0.08
     -

The whole-stripe figures match
the formula of ``doc/spec.rst`` (0.398 at 32 rows and 0.485 at 256 rows).
The lane that the bench infers from the ports was confirmed at 21,437 rises
of ``out_valid`` in ``stall_bursts`` and contradicted at 2, where a slot
waited for its input quad.

The same bench on the four-lane RTL of commit ``3082520`` passes ten runs.
``stall_bursts`` and ``stall_toggle`` fail their lane checks there, as they
must, because a slot is one cycle. ``stall_bursts`` also found a fault of
the four-lane RTL: when case ``w64`` runs a second time right after itself,
46 of 4,096 quads differ in the top-left corner (first quad at row 0,
column 0). The two-lane RTL passes the same sequence. The four-lane design
is no longer built, so the fault is recorded here and not pursued.

The history of the four-lane bench follows.

With four lanes all twelve runs took about 1.9 s together (137,500 cycles). One fault was
reported against earlier RTL and then fixed: differences of up to 4,543
codes in the top-left corner (rows 0 to 3, columns 0 to 7) of every stripe
narrower than 256 quads, seen in eleven runs. While it stood, the commit
races could not be judged, because both sets gave differences.

Before the RTL was complete, the bench ran against a behavioural stand-in
of the ports (not kept), where all twelve runs passed. Four faults put into
the stand-in were each caught by the run aimed at them: a data bit (all
runs), ``in_ready`` held high through a stall (``stall_bursts``), ``in_ready``
high during a compute reset (``reset_compute``) and a ring node that decodes
without the idle cycle after a reset (``reset_ring``). A stuck ``out_valid``
ended every run through the watchdog. A changed bit in ``out.hex``,
a cleared marker, a wrong count in ``len.hex`` and a missing case each
failed their run, and one changed quad in ``natural_w256`` failed the
``workload`` run on the RTL. The checks added since were each seen to fail
once: the twelve-byte packet on a copy of the ring node whose byte count
wraps, the first row of 10 quads and the ring reset with ``test_mode`` high
on their mutants (below).

Sign-off plants one fault of its own in both configurations
(``[[fault]]``, ``tests/faults/ring_decode_in_reset.patch``): the ring
node's packet capture ignores its reset, so a write sent while
``ring_rst_n`` is low is decoded. The ring reset run must fail on it at the
grade's period. It did at 833 and 943 ps, first on a byte forwarded during
the cut write and then on the register written during each of the four
ring resets in a lane (``runs/release_1_4.rst``).

With two lanes the runs reach 99.6% of the RTL's lines and 99.4% of its
branches in sign-off's coverage check (run l2ci1, commit ``93650e3``); the
lines and branches left are listed in that run's ``uncovered.txt``. With
four lanes they reached 100% of the lines (1,059) and 99.8% of the branches
(470 of 471).

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and a mutant is caught when one of the twelve runs fails or hangs. The default draw ran before and after the tests of this section were added. The RTL
changed between the two runs (timing work in the pyramid engines and the
SRAM wrappers), so the draw differs in a few places.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
   * - before
     - 27 of 30 caught
     - 16 of 20 caught
   * - after
     - 28 of 30 caught
     - 18 of 20 caught

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - survivor of the first run
     - before
     - after
     - answer
   * - first-row width: ``cursor_col < 8'd15`` stuck at 0 in ``hdrm_input``
     - survived
     - caught
     - ``malformed``, the stripe whose first row has 10 quads
   * - ring reset synchronizer: ``rst_n`` stuck at 1 in the ``test_mode``
       bypass
     - survived
     - caught
     - ``reset_ring``, the ring reset with ``test_mode`` high
   * - ``u_collapse.r1_odd[16]`` inverted at the register output
     - survived
     - caught
     - ``sustained_w16``, after the collapse was reworked
   * - tap-2 normalizer: bit 9 of the long product stuck at 1
     - survived
     - survived
     - equivalent
   * - ``u_pyramid.stage_pass_r[3]``: bit 2 of the reset value inverted
     - survived
     - survived
     - equivalent
   * - ``u_level2``: the load enable of ``d1_row`` stuck at 1
     - survived
     - survived
     - equivalent
   * - ``u_row_buffer``: bit 3 of the next ``line_count`` inverted
     - survived
     - survived
     - equivalent

With two lanes (run l2ci1, RTL of commit ``0882e6a``) the same draw caught
29 of 30 mutants over all modules and 18 of 20 in control logic. The three
survivors are three of the four above: the stage-3 pass counter, the load
enable of ``d1_row`` and bit 3 of the next ``line_count`` (now at
``hdrm_level2.v`` line 273 and ``hdrm_row_buffer.v`` line 240). The
tap-2 normalizer bit was not drawn.

The four survivors are taken as equivalent mutants on the arguments below.
They are reasoning, not proofs, and each stays a listed weakness.

We ran the equivalence checker on each two-lane survivor, written as a
small source change that reproduces the mutated netlist, against the
unmutated RTL at the block's ports, with a wall budget of 20 minutes on four
threads. None of the three was proven:

.. list-table::
   :header-rows: 1

   * - mutant
     - reset left free
     - ``rst_n`` and ``ring_rst_n`` low for 24 cycles
   * - stage-3 pass counter
     - no answer
     - no answer
   * - ``d1_row`` load enable
     - differs at a data pin of ``u_col`` after 350 cycles
     - no answer
   * - ``line_count`` bit 3
     - no answer
     - no answer
   * - ``d2_q`` load enable (caught by the bench, as a check)
     - differs at a data pin of ``u_row_l0`` after 242 cycles
     - not run

For the pass counter and ``line_count`` the checker found no relation
between the registers of the two designs and named the mutated bit as the
only one that differs. The SRAM macros are compared at their pins, so a
change that only moves words or rewrites words that are never read counts
as a difference. The ``line_count`` mutant is of that kind by the argument
below, where every access moves by 4 words, and the ``d1_row`` difference
without a reset does not show that a port differs. The survivors therefore
stay equivalent by reasoning only.

- Tap-2 normalizer. The rounding adds 2048 to the product and keeps bits 12
  and up. Forcing bit 9 adds 512 only where bit 9 is 0, and a new carry into
  bit 12 would need the low twelve bits in 1536 to 2047, where bit 9 is
  always 1. An enumeration of all 4,096 values of the low bits found no
  carry; the enumeration is not kept as a test.
- Stage 3 pass counter. Every stripe start clears the counter on the edge
  that brings the stripe's first slot into stage 3, so only the idle time
  between a compute reset and the next stripe sees the wrong value. There it
  drives the level-0 clamp, which cannot fire while the last pass holds its
  reset value 0x1FFF, and the level-1 tap select, and no output is produced.
- ``d1_row``. It is read only in the cycle with stage-20 column 3, the cycle
  after its normal load. The extra loads are overwritten before any read.
- ``line_count``. The mutation inverts bit 3 of the register's next value
  at every edge out of reset. The count moves only at phase 3 and is read
  only in phase 3 (the default branch of the slot case). From one phase 3
  to the next the bit is inverted four times, once with the increment, so
  in phase 3 the mutated count is the true count plus a constant, 0 or 8
  after reset. The write address ``{1, line_count[7:1]}`` and the read
  addresses formed from ``line_count + 1 - line_groups`` and ``- weight_groups``
  all move by the same 4 words within the upper half, the bank choice
  ``line_count[0]`` is unchanged, and each word is read back after the same
  number of groups. Words read before they are first written are stale in
  both designs, and the stripe edge logic masks them.

With the lane banks (release 1.2, run rel12c) the draw caught all 30
mutants over all modules, one of them proved equivalent by sign-off (a bit
of the stage-pass increment), and 17 of 20 in control logic, one proved
equivalent. The mutants of the draw moved with the RTL: the stage-3 pass
counter was not drawn, and a new mutant of the draw in ``hdrm_lane_bank``
(a bank index) was caught. Three control mutants survive: the load enables
of ``d1_row`` and bit 3 of the next ``line_count``, as on release 1.1 (now
at ``hdrm_level2.v`` line 291 and ``hdrm_row_buffer.v`` line 264), and the
load condition of ``early_macro`` stuck at 1 (``hdrm_level2.v`` line 225),
which sign-off proved equivalent on release 1.1 and left undecided on 1.2.
``early_macro`` picks the SRAM of the early word, which is read only in the
two cycles of phase 2 (by ``early_capture`` and ``early_hold_first``). In
both designs the value seen there is the one loaded at the quad edge that
ends phase 1, so the extra loads at the edges that end phases 2, 3 and 0
are overwritten before any read. That is reasoning, not a proof, and it
stays a listed weakness with the other two.

``r1_odd[16]`` was equivalent on the earlier RTL. The inverted output also
fed the register's own hold path, so the bit toggled at every edge without a
load, and the row words took the field exactly two edges after each load,
when the toggles had cancelled. The sign of R1 made no difference.

Not covered
-----------

- scan shift and a compute reset with ``test_mode`` high (the bench ties
  ``scan_en`` and ``scan_in`` low, and raises ``test_mode`` only for one ring
  reset in ``reset_ring``). Scan shift has its own testbench on the placed
  netlist (``make scan-shift``). Its chain walker
  (``tests/scan/scan_chains.py``) follows each chain from ``scan_in[n]``
  through SI and QN, buffers and inverters, and the AND with ``scan_en`` that
  the layout puts before ``scan_out[n]``, and fails on a fork, a loop, a
  wrong end or a scan flop left off every chain. The scan chain description
  of the hand-off views (``flow/write_scan_chains.tcl``) walks the final
  database on its own in the same way, and was seen to fail once: on a copy
  of the lanes2 database with the ``SI`` pin of one flop cut, it stopped
  with "scan chain 6 stops after 1532 flops" and a non-zero exit.
- a compute reset in the same cycle as a shadow copy, a status clear in the
  same cycle as a new error, and a packet that starts at the edge that ends
  a ring reset, which the bench cannot time from the ports
- ``in_ready`` during the flush passes. The interface says that the flush
  runs with ``in_ready`` low, but also that the ``in_sof`` quad leaves the
  input buffer after the flush, so quads may wait in that buffer. The RTL
  takes five quads of the next stripe right after the ``in_eos`` quad.
- stripes of 4,092 rows, and a first row ended by ``in_eos``
- gate-level runs, which sign-off makes on the synthesized and final
  netlists
- the stripe overlap against whole-frame results, which the model tests
  cover

Layout counts of release 1.1
----------------------------

Three scripts count what the layout of release 1.1 changed. Each fails on
input it cannot read, and each was seen to fail once:

- ``scripts/hold_buffers.py`` counts the hold buffers of a netlist by what
  each drives (a scan input, another hold buffer, a data input) and those on
  scan links, where every path through hold buffers ends at ``SI`` pins.
  ``make hold-buffers``, one of the own checks of ``make signoff``, holds the
  final netlist's scan-link count to half of release 1.0's, which
  ``make release-1.0`` builds from its commit. It failed with the two
  netlists swapped ("5416 on scan links after, against 121 before") and on
  a netlist with a broken instance name ("unparsed statement").
- ``scripts/scan_links_summary.py`` sums the link table of
  ``make scan-links`` (``scripts/scan_links.tcl``) by class; it fails on a
  table without links or with a row that does not read, and failed on a
  table with a header and no links ("no links in ...").
- ``scripts/power_groups.py`` sums sign-off's instance power table by the
  flow's groups of cells; it failed on a folder without the table.

The chain order itself is checked as before: the scan shift test walks the
routed netlist and shifts every chain, and the scan chain description walks
the final database (``doc/integration.rst``, Scan chains). A mutation of
the chain order is no fault that these catch unless it breaks a chain.

Checks of the speed grades
--------------------------

Two scripts hold the 1.2 GHz grade to the 1.06 GHz grade. Each fails on
input it cannot read, and each was seen to fail once:

- ``scripts/compare_lef.py`` (``make drop-in``, part of ``make signoff``)
  compares the fast grade's LEF with the 1.06 GHz grade's: macro name,
  class and size, the pins with their direction, use and shapes, and the
  obstruction layers, and with ``--config`` the feed points of both sign-off
  configurations. ``make drop-in`` then moves ``in_data[0]`` by 0.864 um in
  a copy of the fast LEF (``tests/drop_in/move_pin.py``) and requires the
  check to fail on it, which it did ("pin in_data[0] shapes"). ``make
  drop-in-test`` does the same on a small fixture in CI. A LEF cut off inside
  the macro failed as unread ("macro fixture_block is not closed").
- ``scripts/grade_design.py`` writes ``design_fast.json`` from
  ``design.json`` and, in CI (``make grade-design``), compares the
  committed file with what it would write and checks that the fast
  configuration gives every mode the grade's period and runs the workload
  at it. It failed on a copy of the configuration with 843 in place of 833
  ("mode func gives REEF_CLK_PERIOD_PS 843, not 833") and on a period of
  0.83 ns against the committed file.

The fast grade runs every run of the bench at 833 ps and is held to the
same coverage and mutant bars on the same RTL. ``make ring-reset-periods``
runs the ring reset run on the RTL, or on the netlist that
``RING_RESET_DESIGN`` names, at 800, 825, 833, 834, 850, 900, 943 and
1000 ps, and fails unless every run prints BENCH PASS. With the bench of
release 1.3 the run failed at 833 and 834 ps (``runs/release_1_4.rst``).
