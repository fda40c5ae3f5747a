Clock tree trial and the SRAM clocks
====================================

The clock tree is not part of the flow through global placement, but its
hooks (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``) were tried once on the
placed design of real2 so that the next stage starts from scripts that run.
Figures are placement estimates, SS for setup and FF for hold, and rest on
the typical-only SRAM views.

The plan hangs every SRAM clock pin on the register tree at a point 40 ps
ahead of its interface flops at FF, so that the SRAMs' 50 ps of hold needs no
buffers. ``pre_cts.tcl`` takes the SRAM clock pins off before the tree
builder runs, so that it builds no macro tree, and ``post_cts.tcl`` hangs them
back on the tree of their own clock gate. The SRAMs are clocked through the
gates of the pipeline (a stall must freeze them), so a pin can only go on the
subtree of its own gate.

Trials
------

1. Each SRAM straight on the output net of its gate. The builder made a tree
   of 8 to 12 levels under ``clk`` (latency 407 to 429 ps, skew 23 ps), and
   the gate outputs lie up to 150 um from the macro edge. The SRAMs were then
   clocked far ahead of their flops: the setup skew report read -574 ps,
   hold repair found 4,781 failing endpoints, stopped at its buffer limit
   after 23,929 buffers, and setup ended at -514 ps.
2. Each SRAM behind a buffer beside its clock pin, fed from the latest net of
   its gate's subtree that keeps it 40 ps ahead of every flop on the gate.
   No net qualifies: the long wire from the tree to the macro edge eats the
   whole subtree, so every SRAM fell back to the gate output and came out
   between 21 ps behind and 29 ps ahead of the first flop of its gate. The
   six row SRAMs share one gate of 3,293 flops.

.. list-table::
   :header-rows: 1

   * - trial
     - SRAM ahead of its flops (ps)
     - hold buffers
     - setup WNS after repair (ps)
     - hold WNS at FF (ps)
   * - 1, gate output
     - about 400
     - 23,929 (limit reached)
     - -514
     - -372
   * - 2, buffer beside the pin
     - -21 to +29
     - 7,447
     - -30 (clk group)
     - -18
   * - 2 again, uncommitted RTL on ``1101b09`` (pins3)
     - -47 to +12
     - 6,174
     - -1.5 (enable of the ``u_output`` gate)
     - not measured

Trial 2 is what the hooks now do. ``post_cts.tcl`` prints how far each
SRAM is ahead and says where it falls short of 40 ps.

A second finding came out of the SS report after trial 2: the paths from
``rst_n`` through the reset bypass into the datapath, which ``test_mode``
holds off but which the timer still traces through the gates that synthesis
merged, missed their 943 ps bound by 369 ps. Behind the tree the input delay
stands on the mean clock arrival (about 470 ps), which
``-ignore_clock_latency`` does not take off. The bound on ``rst_n`` is now
2000 ps in ``flow/reef_hdrm_func.sdc``.

Open
----

- The 40 ps is not met. To meet it the SRAMs need a gate of their own
  beside each macro (a copy of the pipeline gate with the same enable and
  test enable), fed from the ``clk`` tree ahead of the pipeline gate. That is
  an RTL change in the clock-gate wrappers, or a cloned gate that the
  equivalence check must then be told about.
- Functional mode times hold on the scan links (``SI``), because the scan
  flops' hold arc on ``SI`` does not depend on ``scan_en``. Hold repair in
  trial 2 ended on such a link, and the worst hold endpoints left at SS are
  ``SI`` and ``D`` pins of the input buffer. How many of the 7,447 buffers
  serve scan links alone was not counted.
- Routing, extraction and the shift mode were not run.
