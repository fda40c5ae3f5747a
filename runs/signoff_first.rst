First whole sign-off run
========================

The first whole run of the sign-off command judged the layout of route5
(``route.rst``): the uncommitted RTL on commit ``2f92c59`` of route5,
107,199 cells after synthesis, routed with no router violation, with the GDS
merged by the flow. It ran as::

    signoff run signoff/reef_hdrm.toml -D build=build/route -j 4

from 19:10 to 20:38, with ``[files]`` pointing at ``build/route/synth`` and
``build/route/final``. Nothing else large ran beside it. The command read the
RTL from the working tree, which changed at 19:10 (``hdrm_collapse.v``,
``hdrm_normalize.v``) and 19:18 (``hdrm_pyramid.v``) while it ran, so the
checks that compare with the RTL saw a newer text than the one that was
synthesised.

Verdict
-------

::

    SIGNOFF FAIL reef_hdrm (not signed off): 22 passed; failed: equiv, rtl, crossings, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 88 minutes, 84 of them in the mutants check, which ran beside
the others. Whenever the memory was looked at during the run, the machine
had at most 25 GB in use.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core (um2)
     - 68,761, 66,416
   * - cell area (um2)
     - 18,772
   * - signal wire length (um)
     - 965,470
   * - power at TT (mW)
     - 112.87
   * - setup slack (ps)
     - -18.4
   * - hold and removal slack (ps)
     - -38.4 (shift mode), +7.0 at FF in functional mode
   * - timed endpoints
     - 91,580

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, structure, grid, placement
     - passed
     - every supply pin on its net, taps within reach, legal placement
   * - lvs
     - passed
     - the GDS traced to every cell pin, the SRAMs as black boxes
   * - routing
     - passed
     - no marker from the router's own checker, no open or short
   * - corners, parasitics, macros, clocks, sdc, constrained, exceptions
     - passed
     - clock slew and port skew within the limits at every corner
   * - power, coverage, bench, gatesim
     - passed
     - 113 mW at TT with the workload
   * - equiv
     - failed, 4 of 6
     - the clock gates of ``u_row_l0`` and ``u_row_r1`` hang behind the
       row-buffer gate
   * - rtl
     - failed, 4 of 6
     - 218 registers differ and 72 have no partner, from the RTL that moved
       during the run, and the same two gates
   * - crossings
     - failed, 6 of 7
     - ``rst_n`` reaches 595 clock-gate enables and other points that are no
       flip-flops
   * - electrical
     - failed, 10 of 13
     - 31 pins over 320 ps of slew on the ``scan_en`` tree (365 ps worst),
       and the eight ``scan_out`` ports driven straight by gates
   * - slack
     - failed, 41 of 45
     - setup -18.4 ps at SS on one end, removal -38.4 ps in shift mode
   * - ir
     - failed, 0 of 2
     - 13.6% on ``VDD`` and 12.1% on ``VSS``, against 3%
   * - drc
     - passed
     - 144 of the 720 windows checked, 52,345 markers in 15 rules that stock
       blocks break too
   * - record
     - error
     - ``runs/signoff.csv`` has no row yet, because the run was made without
       ``--record``

Lines of the report
-------------------

::

    FAIL  equiv        4 of 6 items passed, 1212 s
            fail registers: 2 of 22024 registers' next states differ from the synthesised netlist: u_pyramid.u_row_buffer.u_row_l0.u_clock_gate.u_icg, u_pyramid.u_row_buffer.u_row_r1.u_clock_gate.u_icg
    FAIL  electrical   10 of 13 items passed, 1505 s
            fail slew/func/SS: 31 pins over; worst load_slew25019/A 0.3654 ns (at most 0.32), load_slew25020/A 0.3605 ns (at most 0.32)
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    FAIL  slack        41 of 45 items passed, 1516 s
            fail setup/func/SS: -0.018373 ns (at least 0), out_ready to u_output.u_clock_gate_out.u_icg/ENA; 1 of 45705 endpoints miss, by 0.01837 ns in all
            fail removal/shift/SS: -0.038365 ns (at least 0), ring_rst_n to u_ring_reset_sync.first_stage$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.07671 ns in all
    FAIL  ir           0 of 2 items passed, 2425 s
            fail drop/VDD: 13.559 % (at most 3), 94.9 mV at clkbuf_leaf_86__023719_ (190.836, 32.13)
            fail drop/VSS: 12.055 % (at most 3), 84.4 mV at clkbuf_leaf_85__023719_ (191.7, 15.12)
    FAIL  rtl          4 of 6 items passed, 2600 s
            fail registers: 218 of 22024 registers' next states differ from the RTL: u_pyramid.u_collapse.r1_even[0], ...
    PASS  routing      5 of 5 items passed, 3093 s
    PASS  gatesim      24 of 24 items passed, 3393 s
    PASS  drc          3 of 3 items passed, 5220 s
            note: the deck ran on 144 of the die's 720 windows; --seed draws others
            note: 52345 markers lie in 15 rules that stock blocks break too, and are not judged
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for reef_hdrm: run once with --record, and commit it

Hold in functional mode was met at every corner, +7.0 ps at FF the
worst.

Causes and what changed
-----------------------

- **SRAM clock gates (equiv, rtl).** ``flow/post_cts.tcl`` moved each SRAM
  gate's clock input up the branch of its interface flops, through the clock
  gates on the way. Two ended below the row-buffer gate, so their clock also
  follows that gate's enable, and the netlist no longer matches the RTL. The
  hook now takes only nets of the ungated tree, and not the net of the clock
  port. A trial of the new hook on the clock tree of route5, without the
  repair that follows it, put the ten SRAMs 15.0 to 80.1 ps ahead at FF on
  estimated wires, seven of them short of the 65 ps aimed at, and hung nine
  of the ten gates on the net of the root buffer, with long wires to the
  macro row. The offsets are therefore still open.
- **RTL moved (rtl).** The other 216 registers follow from the RTL changes of 19:10, later committed in ``579e6c8``.
  The next whole run has to start from one commit and keep the tree still.
- **Reset crossing (crossings).** In functional mode ``rst_n`` is found at
  595 points that are no flip-flops, the enables of clock gates among them.
  The route has not been traced. It is a matter of the RTL or the
  ``[[crossing]]`` entries, whose reason says that each reset pin reaches
  only its own synchronizer, and was left as it is.
- **Slew (electrical).** The ``scan_en`` tree met 320 ps on estimated wires
  and reached 365 ps on extracted ones. Repair now keeps a fifth of the limit
  in hand (``SLEW_MARGIN``).
- **Scan output ports (electrical).** The AND gate that holds each chain
  output low in functional mode drove its port. ``flow/scan_stitch.tcl`` now
  puts a buffer at each port, and ``check-floorplan`` traces the chains
  through it.
- **Setup (slack).** ``out_ready`` reaches the enable of
  ``u_output.u_clock_gate_out`` in the same cycle. The gate's clock pin sits
  about 245 ps ahead of the mean register arrival, from which the 470 ps
  input budget counts, so the port has 129 ps for a path of 153 ps. This
  needs the enable from a register, or that gate lower in the tree; it was
  met in route3 with its uncommitted RTL on ``2f92c59``.
- **Removal in shift mode (slack).** With ``test_mode`` high ``ring_rst_n``
  drives the reset pins of the ring synchronizer, and the shift constraints
  time its removal. The flow repairs hold with the functional constraints,
  in which that path has no hold check. Hold repair in shift mode is still
  to be added to the flow.
- **Supply drop (ir).** The feeds were one point at half height on each M9
  strap. From each feed, 10.7 mA ran 16 um along a 1.6 um M9 strap to its
  first M8 crossing, and the drop at the feed row alone was about 67 mV.
  The feeds of ``signoff/reef_hdrm.toml`` are now bumps on a 43.2 um grid for
  each net, at the crossings of M9 and M8 straps of that net. This has not
  been run yet, and the grid below M8 may still need denser straps.
- **Record.** The first run was made without ``--record``. The next whole
  run that is to stand as the reference writes ``runs/signoff.csv``.

route6 (``route.rst``) carries all of these changes on commit ``5dd511d``. Its
removal in shift mode, its port buffers and its own checks pass by the project's own
timing and tests, and its SRAM offsets still fall short at ``u_lvl2`` and
``u_col``.

Not run
-------

- A second whole run with the changes above, and the supply drop with the
  bump feeds.
- The scan shift and four-state reset tests on the routed netlist of route5
  (they passed on route6).
