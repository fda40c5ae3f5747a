Design review
=============

The plan was reviewed before design work by reading only the requirements
and the plan, in passes that each hunted one kind of failure: ordinary
operation, limits and mode changes, and the budgets. A second reading of the
plan and the requirements later added the cases R2-1 to R2-4. The change to
two lanes was reviewed in the same way, by working stalls, resets, the
narrowest width, stripe edges and the SRAM traffic through the changed plan,
which added the cases L-1 to L-6. The lane register banks of release 1.2
(``doc/spec.rst``, Lane register banks) were reviewed before the RTL was
changed, by working a reset of each domain alone, the first cycle after each
reset, scan shift, stalls in both lane cycles, a frame-boundary shadow load
and stripes of W = 16 and 256 through the plan and the RTL, which added the
cases P-1 to P-5. That review also ran a copy of the planned RTL in the
locked testbench beside the RTL of release 1.1 and compared their outputs
every cycle, in all twelve runs with three seeds each; that testbench is not
kept. The testbench change of release 1.4, which makes the ring reset run
independent of the clock ratio (``doc/verification.rst``, Ring timing and
the clock ratio), was reviewed by reading ``git diff 1408ea4 -- tb/``
beside the specification and the verification plan, hunting checks that
were dropped, loosened or made unable to fail, and by running copies of the
bench and of the RTL with planted faults. That added the cases T-1 to T-9.
The spare cells and ECO 1 of release 1.5 (``doc/spec.rst``, Spare cells)
were reviewed from the requirements, that section, ``doc/interface.rst`` and
the two patches in ``eco/``, by recomputing the pitch, count and reach,
building likely late changes from one group, working the decode of 0x22
gate by gate and reading the bench patch for checks that cannot fail. That
added the cases S-1 to S-7. The front-end changes of release 1.6 were
reviewed from ``doc/interface.rst`` and the slot bus table of the
specification, by working the first row's width, a stripe's end with the
next stripe right behind it and row 4092 cycle by cycle through
``hdrm_input`` and the row buffer's fetch, and by working a compute reset
edge by edge through ``hdrm_stall`` and ``hdrm_input``. That added the cases
F-1 to F-4. Each row names the test or run that covers the case. A row whose
test has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - A clipped reference kept at least 128 of 256 weight. A flat highlight
       of 12,000 (reference and long clipped at 4031, short 12,000) came out
       at 8016, and in shadows the short took half the weight with four times
       the read noise.
     - Clipped reference samples take the short's normalized value at every
       read tap. Scores are capped by exposure ramps on reference luma.
     - Model test ``highlight``; bench run ``ramps_clip``.
   * - DR-02
     - high
     - A 3x3 maximum after the box spread acceptance. A 2x2 ghost got
       d_S = 114.
     - A 3x3 minimum of the weight first, then the box mean.
     - Model test ``ghosts``; bench run ``ghosts_noise``.
   * - DR-03
     - high
     - A stall froze the capture stage while an SRAM read was in flight, and
       the word on ``rd_out`` was lost.
     - Every datapath register and every SRAM is clocked through clock gates
       enabled by the stall register, so a frozen cycle never clocks a macro
       and ``rd_out`` holds.
     - Bench runs ``stall_toggle`` and ``stall_bursts`` (stalls at every
       slot phase), bit-exact.
   * - DR-04
     - high
     - A compute reset with ``out_ready`` low never reached flops behind
       closed clock gates.
     - Every clock gate is enabled while the synchronized reset is asserted.
     - Bench run ``reset_compute`` (once with ``out_ready`` held low).
   * - DR-05
     - high
     - Level-1 and level-2 traffic on odd passes needed about 580 bits a
       cycle against 512.
     - Deferrable level work moves to even passes (``doc/memory_map.rst``).
     - Slot tables in ``doc/memory_map.rst``; full-width bench stripes.
   * - DR-06
     - medium
     - Fifteen idle cycles per row gave 0.52 at W = 16.
     - Rows run back to back with no idle cycle at any width.
     - Bench runs ``workload``, ``sustained_w16`` and ``sustained_w64``.
   * - DR-07
     - medium
     - A channel where a 256x256 faces another macro needed up to 1,044
       vertical tracks in 12 um.
     - Channels of about 20 um there, exits over the macros on M5 and M7.
     - Global route of the first floorplan and of route1 to route6
       (``runs/first_floorplan.rst``, ``runs/route.rst``): route6 left one
       edge a track over the reserve, under the ``u_lvl1`` and ``u_lvl2``
       pair, and detailed routing cleared it.
   * - DR-08
     - medium
     - A ring reset during a pending commit could change the ring register
       set while the compute side still saw the request.
     - The ring register set has no reset. Only request and acknowledge
       flops reset.
     - Bench run ``reset_ring``.
   * - DR-09
     - medium
     - Bytes sent right after ``ring_rst_n`` rose were lost with no framing.
     - Packets framed by idle cycles; the node ignores bytes until one idle
       cycle after the reset.
     - Bench run ``reset_ring``.
   * - DR-10
     - medium
     - The row filter restarts at each stripe edge, so a seam shows at high k.
     - The specification states the overlap for each k.
     - Model test ``stripe`` and the overlap table in ``doc/spec.rst``.
   * - DR-11
     - low
     - Within a pass the B0 writer runs up to about 16 quads ahead of its
       reader.
     - Both B0 delay lines are circular buffers with spare words.
     - ``doc/memory_map.rst``; full-width bench stripes with stalls.
   * - R2-1
     - high
     - The integer row filter ``w += rnd((s - w) / 2^k)`` stops short of its
       target (at 8 for k = 4 and s = 0), so ghosts keep 8/256 of their
       weight and stripe seams never fade.
     - The filter state keeps k fraction bits and settles exactly at s.
     - Model test ``row_filter``.
   * - R2-2
     - high
     - A sink that waits for ``out_valid`` before it raises ``out_ready``
       deadlocks the block, because the first output needs eight input rows.
     - Port rule: ``out_ready`` must not depend on ``out_valid``
       (``doc/interface.rst``, Pixel buses).
     - Bench sink assertion ``sink_never_waits``; the tone mapper's owner
       confirms the rule at integration.
   * - R2-3
     - high
     - Shadow registers copied when the next frame's ``in_sof`` quad is
       accepted would renormalize the previous stripe's flush rows with the
       new settings.
     - The copy happens when the ``in_sof`` quad starts pass 0, after the
       flush.
     - Bench run ``frames`` (back-to-back stripes with different settings).
   * - R2-4
     - medium
     - Stripe starts that are not on the 4-quad grid sample level 2
       differently, so overlapping stripes disagree however wide the overlap.
     - Stripe DMA rule: start columns on multiples of 4 quads.
     - Model test ``stripe_grid``.
   * - L-0
     - high
     - With four lanes the design came to 104,014 cells after synthesis and
       121,650 placed cells (``runs/lanes.rst``, whole sign-off run on commit
       ``90bebf2``), about 2.4 times the planned 50,000 placed cells.
     - Two lanes, the setting nearest the planned size that the requirements
       allow after trial synthesis, with the throughput goal halved to 0.47.
       Three lanes would need a gearbox at every per-quad step.
     - Cell counts at two lanes in ``runs/lanes.rst``: 76,248 cells after
       synthesis and 88,816 placed in the signed layout, 1.78 times the
       requirement's estimate. The planned size was then corrected to about
       89,000 placed cells (``doc/spec.rst``).
   * - L-1
     - high
     - With the weight record in ``u_row_l1``, its write in the lane-0 cycle
       of slot 3 clocked the macro after the lane-1 tap-2 read of slot 2,
       so the lane-1 tap-2 hold took an unknown word at the lane-1 edge of
       slot 3 (long bracket, channels 2 and 3, and the lane-1 riding
       fields).
     - The record moves to ``u_row_l0``, read in the lane-0 cycle of slot 3
       at the edge at which the lane-0 tap-2 hold takes its word, written
       in the lane-1 cycle, and the read word is captured at that edge.
     - All twelve bench runs with the SRAM models, which make ``rd_out``
       unknown after any clocked edge without a read, pass bit-exact.
   * - L-2
     - medium
     - The drain and the flush passes were given in cycles in places. A
       64-cycle drain is 32 slots, under the 36-slot pyramid lag, so the
       last four quads of a stripe would still be in the pyramid when the
       next stripe starts and the stripe would end without ``out_eos``.
     - The drain is 64 slots and a flush pass W slots, in every document.
     - Bench run ``frames`` (stripes back to back with ``out_eos`` checked)
       passes.
   * - L-3
     - medium
     - With the macros clocked through the run gates, a lane-0 macro was
       clocked in the lane-1 cycle after its read and lost the word before
       lane 0 took it.
     - A macro's clock gate is enabled by ``run`` with the lane cycles of
       its slot table (or by the reset).
     - Bench runs ``stall_bursts`` and ``stall_toggle`` (stalls in both
       cycles of a slot at every column phase) pass.
   * - L-4
     - medium
     - Counted over a whole stripe, from its first input to its last output,
       two lanes give 0.398 quads a cycle at W = 256 and H' = 32, because the
       eight flush passes count.
     - The specification states the sustained figure's window (first to
       last output transfer) and the whole-stripe formula. The whole-stripe
       figure is given for a 256-row stripe.
     - Bench run ``workload``: 0.3984 over a 32-row stripe and 0.4846 over
       a 256-row stripe, as the formula gives.
   * - L-5
     - medium
     - The outline was still sized from the four-lane netlist. One macro row
       needs a core at least 308.4 um wide, which at 1.8:1 and 53% needs at
       least 9,481 um2 of cells, so a smaller two-lane netlist may not hold
       the row as planned.
     - The outline is derived again from the two-lane synthesis.
     - Floorplans of the two-lane design (``runs/lanes_layout.rst``): the
       outline derived from the two-lane synthesis is 333.072 x 184.950 um
       in the signed layout and holds the row with channels of 18.95 to
       26.95 um.
   * - L-6
     - low
     - Traffic counts and wording still of four lanes (``u_lvl1`` in passes
       4k + 4, one access a slot, words lasting a cycle).
     - Corrected in ``doc/memory_map.rst``.
     - None needed.
   * - P-1
     - low
     - With ``copy_hold`` on a gate of its own and its load condition kept in
       its logic as well, forcing that condition true left every output the
       same, where on release 1.1 the same mutant failed five runs. A gate
       enable and a condition that say the same make equivalent mutants.
     - The load conditions of ``copy_hold``, ``early_capture`` and
       ``late_capture`` stand in their gates alone. Forcing the copy gate
       open is then caught (a stall reloads ``copy_hold`` before the copy
       write uses it). Forcing the capture gate open is equivalent, as the
       capture condition already was on release 1.1.
     - Sign-off's mutants check on the whole run of release 1.2.
   * - P-2
     - low
     - The argument for exact banks assumed the pair and the banks
       correspond at every edge. During a compute reset every gate is open
       and ``lane`` stays 0, so a lane register swaps its two registers at
       each reset edge while both banks take the same input, and after the
       reset they no longer correspond until each bank is loaded.
     - The specification says so, and rests the equality at the outputs on
       the pipeline writing every bank and lane register before reading it.
     - The twelve runs of the locked testbench in four-state simulation from
       unknown registers pass on the banked RTL (``runs/release_1_2.rst``).
   * - P-3
     - low
     - The plan gave ``copy_hold``'s lane as the one that ``pass5[0]``
       gives; the RTL loads it in lane ``!pass5[0]``. A gate built from the
       plan's words fails the runs ``small``, ``stall_toggle`` and
       ``stall_bursts``.
     - The specification gives lane ``!pass5[0]``, as the RTL does.
     - The locked testbench.
   * - P-4
     - low
     - The timing budget still gave ``run`` a fan-out of about twenty gate
       enables (30 on release 1.1, 39 with the banks), and the sections on
       lanes described every lane register as a recirculating pair.
     - Budget row and both sections updated. On release 1.1 every gate
       enable that ``run`` drives had at least 165.8 ps of slack (run r11d).
     - Sign-off's slack check, clock-gating setup at SS, on the layout of
       release 1.2.
   * - P-5
     - low
     - The single ``lane`` flop of ``hdrm_input`` drives every read tap's
       select, about 5,300 ends against 3,600. Without wire delays the
       slack into ``g2_live_first`` fell from 137.8 to 122.1 ps; on release
       1.1 the ends behind the taps had 54.0 ps (``l0_first[8]``), 59.4 ps
       (``l1_first``) and 72.5 ps (``g2_live_first``).
     - None unless the layout misses: then local copies of ``lane`` for each
       engine, on the engine's lane-rate gate and cleared by the reset.
     - Timing after global placement and sign-off's slack check at SS on
       release 1.2.
   * - T-1
     - medium
     - The first check that the stripe had not drained before the ring
       reset failed only on a stripe with no quad left. The window with the
       pin low needs a quarter of its cycles in quads each way (18 at
       833 ps), so an edge found with 1 to 17 quads left would have failed
       the throughput check with no word of the cause. With the bench's
       frames case 106 to 146 quads were left.
     - The run fails unless that quarter and two more quads are left each
       way (20 at 833 ps), counted within the stripe.
     - Ring reset run on both grades. A copy of the bench without the
       stretch failed it ("0 quads in and 0 out are left in the stripe,
       20 needed").
   * - T-2
     - low
     - ``ring_clk`` is no longer a steady 10 ns: stretched cycles of up to
       11.55 ns at 943 ps, at most ten a run, each with a 5 ns high phase
       and no ring input change. The plan still gave a steady 10 ns and a
       first edge at 3.3 ns, which is in fact the rising edge at 8.3 ns, and
       the bench's first line printed a fixed 10 ns.
     - The plan gives the stretch and the first edge. The bench prints the
       ring period from its constant. No rule of ``doc/interface.rst`` is
       broken by a longer ring cycle.
     - None needed.
   * - T-3
     - low
     - The rise of ``ring_rst_n`` and the end of the node's reset come a
       fixed number of ring edges after the fall and are not placed against
       the lanes. The number of stretched cycles, and so the row and column
       at which each reset lands, follow the period. The commit races'
       alignment follows the period too, and nothing checks that a race
       lands in the window in which the shadow copies the set, as in
       release 1.3.
     - None. The plan states both.
     - ``make ring-reset-periods`` prints the stretches and each race's
       alignment and outcome at every period.
   * - T-4
     - low
     - The commit race print counted from the call that offers the stripe,
       one cycle before the first edge that samples ``in_sof``.
     - The bench prints the ``clk`` edge after which the ring reset fell
       and the edge that first sampled ``in_sof``.
     - ``make ring-reset-periods``.
   * - T-5
     - low
     - In the two cases with ``out_ready`` high the search ends only on an
       edge in the chosen lane, so the check that the cycle is in that lane
       cannot fail there. This is unchanged from release 1.3.
     - None. On copies of the RTL that forced the lane register to 0, or to
       1, at the first edge after the ring reset fell, the run failed in the
       matching lane cases only, at 833 and 943 ps.
     - Ring reset run.
   * - T-6
     - low
     - The 50 ps clearance from the ``clk`` edges is compared in real
       numbers, and at 833 ps one chosen edge lay 0.050 ns after the fall,
       on the limit. The worst outcome is one more stretched cycle.
     - None.
     - None needed.
   * - T-7
     - low
     - The stretch was computed from ``+period_ns``, not from the generated
       period, whose halves are whole picoseconds, and the claim that the
       settled half cycle is wider than the step holds only above 400 ps.
     - The stretch follows the generated period, and the comment gives the
       bound.
     - The ring reset run passed on the final bench at 400, 450, 500, 625,
       700, 833.3, 833.5, 1,250 and 2,000 ps as well as at the eight periods
       of ``make ring-reset-periods``.
   * - T-8
     - low
     - The compute resets of ``reset_compute`` were lengthened to cover a
       ring cycle, but nothing checked that a ring edge fell inside them,
       and ``make ring-reset-periods`` does not run ``reset_compute``.
     - The run fails when no rising ``ring_clk`` edge falls in the reset.
       A copy of the bench with a reset of two cycles failed it.
     - ``reset_compute`` in the bench of both grades, and at 800, 833, 834,
       943 and 1,000 ps on the final bench.
   * - T-9
     - low
     - The plan still said that the ring reset run fails at 833 ps and that
       ``make ring-reset-periods`` fails only where a run gives no verdict,
       and did not give the search bound or the drain check.
     - ``doc/verification.rst`` updated.
     - None needed.
   * - S-1
     - medium (did not hold)
     - The plan did not say which net the AO21 takes as the byte-2 read
       select. A select qualified by the byte count alone would put the
       revision bit into forwarded bytes (a write ``A0 22 FE FF`` forwarded
       as ``A0 22 FF FF``, a packet for another node changed), and an OR
       after a reset gate would load a 1 in reset.
     - The select is input C1 of the read data mux, which synthesis builds
       as ``read_insert`` and ``byte_count == 2`` together (traced in both
       grades' netlists), and ``ring_out_data`` has no reset. The plan now
       says so. Equivalence of the ECO's netlist with the patched RTL
       proves the whole next state of ``ring_out_data[0]``.
     - ``equiv`` of both ECO configurations.
   * - S-2
     - medium (did not hold)
     - The read back after the write to 0x22 could not fail if a commit
       were pending, because the write would then be refused whatever its
       address.
     - No commit is pending at the start of the frames run, where the
       write stands, so a writable 0x22 would read back 0xFFFE. The bench
       patch now says so, and the status check after the first set sees
       that no dropped write raised a flag.
     - Frames run of the patched bench, which failed on the base RTL at
       both reads of 0x22.
   * - S-3
     - medium
     - Without spare flops, a new writable register bit (a ring flop and
       its shadow flop) or a new ``status`` bit from the ``clk`` domain (a
       synchronizer) cannot be made by metal.
     - Kept: spare flops would be tree sinks or hang on a leaf after the
       tree is signed off. The plan now states which changes need new base
       layers.
     - None needed.
   * - S-4
     - low
     - The 55 ps of one ECO net is 6.6% of 833 ps, not under 6%, and the
       budget left out the load that a tapped net gains (about 7 fF, up to
       45 ps through an x1 driver, against 26.8 ps of slack on the worst
       ``clk`` paths of the fast grade).
     - Figures corrected, and the plan says that a tap on a ``clk`` path
       with less slack goes through the group's ``BUFx2``.
     - The ECO configurations' slack check (ECO 1 is on ``ring_clk``).
   * - S-5
     - low
     - Three units at two groups each give 48 groups, not 50.
     - The input unit's counters count as two units (``cursor*`` and
       ``early*``), as the flow has them. The plan says so.
     - The floorplan check, which counts 50 groups.
   * - S-6
     - low
     - A V5 via onto an M6 wire brings M6 enclosure, so the plan's claim
       that M6 stays as the base has it could not hold.
     - Seen in run e15a (``frozen`` failed on M6 with one new via on
       ``_000328_``). The ECO may touch up to M6, and V6 and M7 up are
       frozen.
     - ``frozen`` of both ECO configurations.
   * - S-7
     - low
     - The plan did not say on which grade ECO 1 is made. On one grade
       alone, software would read two values at 0x22 for one revision.
     - ECO 1 is made on both grades. The plan says so.
     - Both ECO configurations.
   * - F-1
     - high
     - A first row whose ``in_eol`` quad comes 5 or more cycles after the
       quad before it: ``slot_width`` carried W' from column W' - 5, but the
       row buffer takes ``group_count_less`` at column W' - 6 to decide at
       W' - 5 whether its fetch wraps, so the first level-1 and level-2 rows
       were built from wrong taps.
     - A fresh first-row slot waits for five quads beyond the head, so W'
       is on the slot bus from column W' - 6. The whole stripe takes one
       cycle more.
     - Bench run ``small`` (source and sink cases).
   * - F-2
     - high
     - A quad of the next stripe taken at the edge after a stripe's ending
       quad (``in_ready`` is registered) reopened the input and restarted
       the first-row count while the stripe's first row was still on the
       cursor: a hang after a stripe of two quads, wrong data after a
       one-row stripe.
     - ``input_room`` also closes at the edge that takes the ending quad, so
       the next stripe's first quad is taken after the drain.
     - Bench run ``malformed`` (case ``short_stripes``).
   * - F-3
     - medium
     - Row 4092 with seven or more quads past W: the input closed at the
       cursor's last column of pass 4091, before the tail's ``in_eol``
       quad could enter, and the dropped tail never ended.
     - The input stays open until the quad that ends row 4092.
     - Bench run ``malformed`` (4,092 rows).
   * - F-4
     - high
     - ``rst_n`` falls between two edges while ``in_ready`` is high. The
       registered ``in_ready`` and the input buffer took the compute
       reset at the same edge, so ``in_ready`` still showed the value of
       the edge before, the source completed a transfer, and the buffer
       took the quad while it was being reset. In the layout the reset
       net, bounded but not clocked, could even reach ``in_ready`` an
       edge after the buffer.
     - Two clocked flops in the reset synchronizer order the reset.
       ``in_ready`` and ``out_valid`` take it one edge before the logic
       behind them and leave it at the same edge, so they are low at
       every edge at which that logic acts on the reset, given that
       ``rst_n`` stays high for eight cycles after it rises (interface,
       Resets).
     - Assertion ``no_quad_at_reset`` in ``hdrm_input`` in every RTL run.
       Bench run ``reset_compute`` (reset sweep). Fault
       ``ready_reset_with_logic``.
