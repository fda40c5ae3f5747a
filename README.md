# Reef-HDRM

Reef-HDRM is the HDR exposure-fusion merger of a phone camera processor. It
takes three aligned exposure brackets (short, reference, long) of 12-bit
linear Bayer quads, rejects ghosts where a bracket disagrees with the
reference, blends the brackets in a three-level Laplacian pyramid under
per-quad weights, and returns one 16-bit linear quad stream to the tone
mapper. It is one flat ASAP7 hard macro, `reef_hdrm`, with ten kit SRAMs,
timed at 943 ps (1.06 GHz) at SS with 5% OCV.

![Placed reef_hdrm, run ci4](runs/placement.png)

The placed design of run ci4 (`runs/README.rst`): the ten SRAMs in the north
row, mirrored in pairs around their pin channels, and the logic band below.
Drawn by `make picture` and scaled down.

## Targets and results

Figures from the RTL of commit `47be195` and later (the datapath RTL has not
changed since). Slacks are at SS with 5% OCV and 30 ps uncertainty on wires
estimated from placement and ideal clocks; the SRAM views are typical only,
so slacks at SRAM pins are estimates.

| target | goal | measured | run |
| --- | --- | --- | --- |
| clock `clk` | 943 ps at SS, 5% OCV | WNS -53 ps, TNS -0.78 ns after placement | ci4 |
| hold | met at FF | +4 ps at SS after placement; FF not run | ci4 |
| sustained throughput, W = 256 | at least 0.94 quads a cycle | 1.0000 (whole stripe with fill and flush 0.7965) | bench `workload` |
| sustained throughput, W = 16 and 64 | at least 0.94 | 1.0000 and 1.0000 | bench `sustained_w16`, `sustained_w64` |
| stall bound | `in_ready` low at most 3 cycles after `out_ready` | 1 cycle | bench `stall_bursts` |
| outline | 1.8:1 | 350.30 x 194.67 um die, 1.799 | ci4 |
| starting utilization | 53% | 53.00% at floorplan, 53.77% placed | ci4 |
| SLVT share | at most 35% of cells | 0% (RVT 68%, LVT 32%) | ci4 |
| cells | about 50,000 planned | 108,164 after synthesis, 114,961 placed with taps | ci4 |
| bit-exact output | equal to the C model | all twelve bench runs | bench |
| equivalence | placed netlist equal to RTL | equivalent | ci4, CI |
| static IR drop | 3% per rail | not run | |
| routing, DRC, LVS | clean | not run | |

## State

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), memory
  map of all ten SRAMs (`doc/memory_map.rst`), integration notes and the
  review table (`doc/design_review.rst`).
- Bit-exact C model, vector generator and model tests (`make model-test`).
- Full RTL at `LANES` = 4 with all ten SRAMs, bit-exact on every bench run.
- Self-checking testbench: twelve runs, coverage and mutants pass in
  `signoff run --only lock,design,bench,mutants,coverage`.
- Constraints by mode, synthesis, floorplan, pins, power grid, scan chains
  and placement; `signoff run --early` passes on the placed DEF, and the
  placed netlist is proved equal to the RTL.

Open:

- Not signed off. Clock tree, routing, GDS and the whole sign-off run have
  not been completed; `signoff/pending` lists what is known to fail.
- Placement timing is 53 ps short at SS, just beyond the 47 ps allowed at
  this stage.
- The stripe overlap test of the model misses at `filter_k` = 7
  (`signoff/pending`, row `model-stripe`).
- `LANES` = 2 is not built (`runs/lanes.rst`).
- Seven mutants survive the bench, within the bars; each still needs a
  better test.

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
