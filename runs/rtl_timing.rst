RTL timing fixes after placement
================================

Runs ``run0``, ``run_base2``, ``run_gate2`` and ``run6`` took the design
through synthesis and global placement (``make timing-placed``) at SS with
5% OCV, 30 ps of setup uncertainty and ideal clocks. Placement of the first
floorplans (ci3, ci4) left the collapse's R1 and R0 adders, the level-0 blend
product and the normalizers at the top of the list, 53 to 95 ps short.

Causes and fixes:

- The collapse decoded the column edge and selected the adder operands in the
  same cycle as the add, through a select register with hundreds of loads.
  The selects are now registered a stage earlier, one copy per channel, and
  each sum is one three-input add, ``(4 B + 2 + near + far) >> 2``, which
  rounds exactly as before.
- L0 and L1 are formed as ``(4 G + 1 - near - far) >> 2`` in one add, with
  their selects a stage earlier.
- The blend products split the weight into base-4 digits, with three times
  the operand registered a stage ahead.
- The row buffer, the collapse and both level engines keep their own copy of
  the stage-1 column, so no column register drives the whole pyramid.
- Every SRAM got a clock gate of its own (for the clock tree). Alone, that
  moved the placement and cost 180 ps (``run_gate2``), which the fixes above
  recovered.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - run0 (flow as in ci4)
     - ``47be195``
     - -52.7
     - -782
     - collapse ``r1_expand_q``
   * - run_base2 (macro channels as now)
     - ``47be195``
     - -39.7
     - -172
     - collapse ``r0``
   * - run_gate2
     - ``dd82600``
     - -217.9
     - -6,164
     - collapse ``r1``, ``r0``
   * - run6
     - ``579e6c8``
     - -38.5
     - -86
     - ``u_weights.u_area.d_l``

The worst path of run6 is the weight engine's division by nine at
``d_l``; the same path to ``d_s`` has +122 ps in that run, so it is a matter
of how this instance was built and placed. Placement varies by tens of
picoseconds between runs of one netlist (the normalizer outputs ranged from
-71 to +6 ps), and one run showed ``out_ready`` to the output skid at
-138 ps. The bench passed all twelve runs on each RTL step. Hold at FF and
the equivalence of these netlists were not run here; CI proves the placed
netlist of the committed RTL.
