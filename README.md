# Reef-HDRM

Reef-HDRM is the HDR exposure-fusion merger of a phone camera processor. It
takes three aligned exposure brackets (short, reference, long) of 12-bit
linear Bayer quads, rejects ghosts where a bracket disagrees with the
reference, blends the brackets in a three-level Laplacian pyramid under
per-quad weights, and returns one 16-bit linear quad stream to the tone
mapper. It is one flat ASAP7 hard macro, `reef_hdrm`, with ten kit SRAMs,
timed at 943 ps (1.06 GHz) at SS with 5% OCV.

![Routed reef_hdrm, run route5](runs/layout.png)

The routed design of run route5 (`runs/route.rst`): the ten SRAMs in the
north row, mirrored in pairs around their pin channels, and the logic band
below. Drawn by `make layout-picture` and reduced to 64 colours.

## Targets and results

Figures come from two layouts. Run route5 was routed from the working tree
of 19:04 on commit `2f92c59` and went through the whole sign-off run
(`runs/signoff_first.rst`). Run route6 was routed from commit `5dd511d` and
has the fixes that run called for, but has not been through sign-off; its
figures are the flow's own. Bench figures are from commit `5dd511d`. The SRAM
views are typical only, so slacks at SRAM pins are estimates.

| target | goal | measured | run |
| --- | --- | --- | --- |
| setup, `clk` | 943 ps at SS, 5% OCV | -18.4 ps, one endpoint (`out_ready` to a clock-gate enable) | route5, sign-off |
| | | +7.6 ps | route6, flow |
| hold and removal | met at every corner | -38.4 ps removal in shift mode on `ring_rst_n`; functional hold met | route5, sign-off |
| | | removal +17.9 ps at FF | route6, flow |
| sustained throughput, W = 256 | at least 0.94 quads a cycle | 1.0000 (whole stripe with fill and flush 0.7965) | bench `workload` |
| sustained throughput, W = 16 and 64 | at least 0.94 | 1.0000 and 1.0000 | bench |
| stall bound | `in_ready` low at most 3 cycles after `out_ready` | 1 cycle | bench `stall_bursts` |
| static IR drop | 3% per rail | 13.6% VDD, 12.1% VSS (one feed a strap) | route5, sign-off |
| routing, DRC, LVS | clean | router, DRC and LVS clean | route5, sign-off |
| outline | 1.8:1, 53% at start | die 68,761 um2, core 66,416 um2; 53.00% at floorplan | route5 |
| SLVT share | at most 35% of cells | 0% | route6 |
| cells | planned 100,000 | 107,190 after synthesis | route5, sign-off |
| power | | 112.9 mW on the workload | route5, sign-off |
| gate-level bench | every run passes | 24 of 24 | route5, sign-off |
| equivalence | netlist equal to RTL | placed netlist equivalent (CI); route5 fails, see below | |

## State

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), memory
  map of all ten SRAMs (`doc/memory_map.rst`), integration notes and the
  review table (`doc/design_review.rst`).
- Bit-exact C model, vector generator and model tests (`make model-test`).
- Full RTL at `LANES` = 4 with all ten SRAMs, bit-exact on every bench run.
- Self-checking testbench with twelve runs; coverage (100% of lines, 99.8%
  of branches) and mutants pass in CI.
- Constraints by mode, synthesis, floorplan, pins, power grid, scan chains,
  placement, clock tree, routing, fill, GDS and hand-off views. CI holds the
  placed design to its targets, runs `signoff run --early` and proves the
  placed netlist equal to the RTL.

Open:

- **Not signed off.** The whole sign-off run on route5 gave SIGNOFF FAIL:
  22 checks passed (among them drc, lvs, routing, clocks, gatesim, bench and
  power) and equiv, rtl, crossings, electrical, slack, ir and record failed.
  Each item stands in `signoff/pending` with its figure and cause. Route6 and
  commit `5dd511d` carry fixes for most of them, not yet through sign-off.
- The static drop of 13.6% is far over the 3% limit with one feed point a
  strap; route6 feeds the mesh from a bump grid.
- The SRAM clock pins are 28 to 32 ps ahead of their interface flops at the
  two SRAMs farthest from the root, short of the 40 ps of the plan
  (`clock-report` in `signoff/pending`).
- The stripe overlap test of the model misses at `filter_k` = 7
  (`model-stripe` in `signoff/pending`).
- `LANES` = 2 is not built (`runs/lanes.rst`).
- RTL is not frozen.

The level is flat and the only one, so there is no flat timing across a
hierarchy to join.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | Verilog RTL, one module per file, top `reef_hdrm` |
| `tb/` | self-checking top-level testbench and the SRAM simulation models |
| `model/` | bit-exact C model |
| `tests/` | vector generator, generated vectors (`tests/cases/`), model tests |
| `flow/` | constraints by mode, layout settings and scripts, pin file |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `scripts/` | own checks that stand beside sign-off |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, memory map, review table, verification plan |
| `runs/` | run table and records of runs that decided something |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It builds and runs the model tests, runs `signoff run signoff/reef_hdrm.toml
--only lock,design,bench`, synthesizes the design, takes it through global
placement, holds the placed design to the floorplan and scan targets, runs
`signoff run --early` on the placed DEF and proves the placed netlist equal
to the RTL.

The project needs the sign-off command `signoff`, which is the project's
sign-off and judges every check that it makes, the tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator and a C compiler. `make signoff` rebuilds the design
from a clean checkout to GDS and runs the whole sign-off.
