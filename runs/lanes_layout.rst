First layout at two lanes
=========================

Run lanes1 took the two-lane RTL of commit ``0882e6a`` through the flow as
committed, from synthesis to GDS and the hand-off views, with eight threads.
The floorplan script derived the outline from the synthesized area
(``doc/spec.rst``, Floorplan). Sign-off checks then ran alone on the result.

Floorplan and placement
-----------------------

Synthesis gave 76,854 cells and 11,417 um2 of cells, so the outline shrank
from 349.974 x 194.400 um to 333.504 x 185.220 um::

    Floorplan: core 329.184 x 180.900 um (59571.9 um2 needed at 53%), die 333.504 x 185.220 um, aspect 1.801
    Floorplan: macro row 216.79 um of macros in 329.18 um of core, 112.39 um left for the five channels
    check_floorplan: die 333.50 x 185.22 um, aspect 1.801, utilization 53.03% at the start (cells 13369 um2, macros 18210 um2, core 59549 um2) and 53.76% placed
    check_floorplan: macros in order, channels 19.08 19.08 19.08 27.07 27.07 um

The ten macros still fit one north row, with channels of 19.08 um between
the 256x128 pairs and 27.07 um where a 256x256 faces another macro, above
the 12 and 20 um that the nets need (``doc/spec.rst``). Global placement
ended at -39.1 ps WNS and -0.24 ns TNS at SS on estimated wires, with 8
overflowing edges on M6 out of 7.4 million tracks. The worst path ran from
the level-2 column counter through the write-data select of ``u_lvl1``,
through an INVx1 that drove eleven loads, which repair after placement
sizes. That was the same WNS as four lanes at this stage, so the run went
on to routing.

Routing and timing
------------------

The flow from placement to GDS took 4 min 31 s. The router left no
violation and no antenna fault. The ECO stage read::

    ECO: worst setup slack 83.8 ps, worst hold slack -12.1 ps on extracted wires
    ECO: worst setup slack 31.4 ps, worst hold slack 9.3 ps after the repair

Sign-off's checks alone (run l2q1) passed size, placement, grid, macros,
routing, power, slack, clocks, electrical, sdc, constrained and exceptions:

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes, route15
     - two lanes, lanes1
   * - setup at SS
     - +18.6 ps
     - +34.3 ps
   * - hold at FF
     - +2.7 ps
     - +9.4 ps
   * - placed cells
     - 121,650
     - 92,187
   * - cell area placed
     - 17,962 um2
     - 14,685 um2
   * - power on the workload
     - 112.2 mW
     - 105.3 mW
   * - smallest SRAM clock offset at FF
     - 53.9 ps (``u_row_l0``)
     - 54.6 ps (``u_lvl2``)

The clock report on the extracted wires read::

    clock clk: 21904 sinks (21894 registers, 10 macro pins), insertion min 89.5 mean 257.6 max 274.2 ps, skew 184.6 ps
    PASS clock report: smallest SRAM offset 54.6 ps at FF (limit 40 ps), clk skew 184.6 ps, ring_clk skew 8.0 ps

Static drop
-----------

The static drop failed with the feeds of the four-lane outline, which
``scripts/power_sources.py`` then wrote from fixed positions:

.. list-table::
   :header-rows: 1

   * - run
     - feeds
     - VDD
     - VSS
   * - l2q1
     - four-lane grid cut to the smaller die (32 VDD, 21 VSS)
     - 3.29%
     - 3.79%
   * - l2ir1
     - both grids 10.8 um higher, 28 VSS
     - 3.20%
     - 3.16%
   * - l2ir2
     - 16 um pads, columns 21.6 um apart for each net, VSS rows 19 um above
       VDD rows (60 VDD, 45 VSS)
     - 2.90%
     - 3.29%
   * - l2ir3
     - 8 um pads, columns 21.6 um and rows 43.2 um apart for each net, VSS
       8.2 um above VDD (60 each)
     - 2.92%
     - 3.04%
   * - l2ir4
     - as l2ir3, rows 21.6 um apart (105 each)
     - 2.88%
     - 2.95%

The worst drop sat at the top of the channel between ``u_row_r0`` and
``u_row_r1`` in every run (22.4 mV at (87.8, 182.3) in l2ir1), where the
row buffer's interface flops, the collapse's line-A gathers and the SRAM
clock gates share 19 um of width under the macro row. A map of the drop in
20 um squares showed 15 to 22 mV over x = 60 to 100 um above y = 100 um
against 10 to 17 mV in the other channels, 7 to 15 um from the nearest
feed. Denser feeds took only 2 mV off that spot, so most of the drop there
comes from the current density in the channel and the grid between the M9
straps and the cells, not from the distance to a feed. The four-lane outline
had 22.59 um channels and gave 2.47% with feeds 43.2 um apart.

l2ir4 passed with 0.05% to spare, too little for a layout that is rebuilt
with a changed netlist. The committed pattern (run l2ir5) puts both nets on
a 21.6 um grid with 8 um pads, VSS columns 8.2 um right of VDD, so that the
two nets share their rows, and its top row at the north end of the straps,
3.2 um from the hot spot for VSS and 9.4 um for VDD. The script now reads
the M9 straps from the DEF, so the grid follows the outline. The grid is a
requirement on the parent (``doc/integration.rst``).
