Release 1.2
===========

Release 1.2 recovers power at its causes: the lane registers that move at
the lane rate, the inverters behind the flops' only output, and the repair
cells that setup does not need. This record gives the flop table of release
1.1 that led to the change, the plan and its review, the trials, the layout
that stands as 1.2, its sign-off runs, and what failed or went unchecked.

Flops of release 1.1 by clock gate
----------------------------------

``make flop-table`` runs the locked testbench's sustained workload on the
synthesized netlist with a monitor bound in (``scripts/flop_table.py``). At
every rising edge of ``clk`` and ``ring_clk`` with both resets released it
counts, for each flop, the cycles in which D differs from Q and those in
which Q changes, and for each clock gate its open cycles. The table adds
each flop's power from the instance table of sign-off's power check on the
workload at TT, and the clock buffers of the final netlist under each gate.
For release 1.1 it ran on the release run's build of ``57e3df7`` (layout
rel11)::

    make flop-table FLOW_BUILD=REL/reef_hdrm FLOP_TABLE_POWER=REL/signoff/reef_hdrm-layout/power/instances.tsv

where ``REL`` is the build folder of the release run. The generated table
is ``runs/flop_table_1_1.rst``:

.. include:: flop_table_1_1.rst

The five engines' lane-rate gates (``run`` alone) clock 16,752 flops, which
draw 30.21 mW of the flops' 33.46 mW, with 8.00 mW of clock buffers under
them. They are open in 97.8% of the cycles. Each flop changes in 27 to 35%
of them, but in level 1, level 2, the row buffer and the collapse it differs
from its value two cycles before in only 4.5 to 12.8%. Those flops are the
two registers of lane registers (``doc/spec.rst``, Lanes): both advance at
every run edge and hold the two lanes in turn, so they switch whenever the
lanes differ, although each lane's value changes once a slot at most and
often once a column, a group of four quads or a row. Level 0 differs little
between the two measures (26.6% against 30.0%), because its longest lane
registers are delay lines whose every stage takes a new value each slot;
there the cost is two clock edges a slot for each value held. The registers
that draw most are of both kinds: the L0 and G0 delay lines of level 0
(5.37 mW), the tap holds of the row buffer (2.65 mW) and the tap-2 delay of
level 1 (1.32 mW). ``u_level2.copy_hold`` changes in 2.8% of the cycles on a
gate open in 97.8%.
