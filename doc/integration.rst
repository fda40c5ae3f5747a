Reef-HDRM integration notes
===========================

Reef-HDRM sits at the end of the ISP row, between the alignment warp engine
(bracket bus) and the tone mapper (merged bus), with both neighbors facing
its south edge across one channel. These notes collect what the chip team
needs to place, connect, constrain and program the macro. Port and register
details are in ``doc/interface.rst``.

Placement and pins
------------------

- The macro is a rectangle of 350.30 x 194.67 um (1.8:1). The ten SRAMs form
  a row along its north edge, so the north side has no signal pins.
- Both pixel buses are on the south edge in the neighbors' order (bracket,
  channel, bit, LSB westmost): ``in_data`` in the west part and ``out_data``
  in the east part, with the control pins of both buses at the middle and
  ``in_ready`` next to ``out_ready``. The pin file is
  ``flow/reef_hdrm.pins``.
- ``clk`` enters at the middle of the west edge. Resets, ring, test and scan
  pins sit together at the south end of the west edge.
- Signal pins and routing use M1 to M7. M8 and M9 hold the power mesh, whose
  straps are the macro's ``VDD`` and ``VSS`` pins. The top level must connect
  to them on M9 and route no signals over the macro above M7.

Clocks and resets
-----------------

- ``clk`` at 943 ps and ``ring_clk`` at 10 ns are asynchronous. The macro
  has its own reset synchronizer in each domain, so ``rst_n`` and
  ``ring_rst_n`` may come straight from the chip's reset tree. Either may be
  asserted alone at any time, with the effects listed in
  ``doc/interface.rst``, Resets.
- Port budgets count from the mean clock arrival at the macro's registers.
  Inputs have 380 ps of the period outside the macro (``out_ready`` 470 ps),
  outputs 425 ps, ring ports 4 ns. The macro's Liberty views give the arcs.

Neighbors
---------

- The tone mapper must not make ``out_ready`` depend on ``out_valid``. A sink
  that waits for ``out_valid`` deadlocks the macro at the start of every
  stripe, because the first output needs eight input rows and the macro
  stops taking input while ``out_ready`` is low. The owner of the tone mapper
  confirms this rule; the chip testbench should carry the same assertion as
  ours (``sink_never_waits`` in ``tb/reef_hdrm_tb.sv``).
- ``in_ready`` falls at most three cycles after ``out_ready`` falls, so the
  warp engine needs no more than three quads of slack to stop.
- The stripe DMA starts every stripe at a column of the frame that is a
  multiple of 4 quads and overlaps neighboring stripes by the amount that
  ``doc/spec.rst``, Stripes and overlap, gives for the row-filter gain in
  use, rounded up to a multiple of 4. Only the kept region of each stripe is
  used. At ``filter_k`` = 7 no overlap hides the restart inside a 256-quad
  stripe.
- Between stripes the macro takes no input for eight passes of the stripe's
  width plus 64 cycles while it flushes its pipeline.

Programming
-----------

The settings travel on the register ring and take effect at the start of the
next stripe that carries ``in_sof``. A frame's setup is:

1. Write every register of the set (addresses 0x00 to 0x1E), at least once
   after power-up.
2. Send a commit. ``status`` bit 0 reads 1 until the compute side has copied
   the set; writes are refused while it is 1.
3. Start the frame with ``in_sof`` on its first quad. The flush of the
   previous stripe still uses the old set.

Check ``status`` bits 4 to 6 after each frame: they report stripes that were
shaped because their width, row length or height broke the rules.

Power
-----

The static drop limit of 3% per rail is shared with the top level, since the
drops add. The macro's own figure was measured with feeds at 16 um pads on
its M9 straps, 43.2 um apart for each net, VDD and VSS alternating 21.6 um
apart both ways (``scripts/power_sources.py`` lists them); a top level that
joins the mesh more sparsely must measure the drop again. The figures are
recorded in ``runs/``. The SRAMs are counted at 2.5 mW (256x128) and
4 mW (256x256).

Hand-off views
--------------

``make`` builds the views from the committed files: GDS, LEF, SS and FF
Liberty (each corner written in a session of its own, from constraints
without ``set_driving_cell``), the netlist with SPEF, the SDC by mode and the
pin file. ``README.md`` says which of them have been built and signed off.
