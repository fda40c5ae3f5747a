# Reef-HDRM

Reef-HDRM is the HDR exposure-fusion merger of a phone camera processor. It
takes three aligned exposure brackets (short, reference, long) of 12-bit
linear Bayer quads, rejects ghosts where a bracket disagrees with the
reference, blends the brackets in a three-level Laplacian pyramid under
per-quad weights, and returns one 16-bit linear quad stream to the tone
mapper. It is one flat ASAP7 hard macro, `reef_hdrm`, with ten kit SRAMs,
timed at 943 ps (1.06 GHz) at SS with 5% OCV.

![Routed reef_hdrm, run route15](runs/layout.png)

The routed design of run route15 (`runs/sram_clock.rst`): the ten SRAMs in
the north row, mirrored in pairs around their pin channels, and the logic
band below. Drawn by `make layout-picture` and reduced to 64 colours.

## Targets and results

Figures come from the whole sign-off run on commit `90bebf2`
(`runs/signoff_release.rst`), which judged the layout of route15 as `make
signoff SIGNOFF_FLAGS=--record` rebuilt it from that commit, and from the
own checks that the same target ran after it. The SRAM views are typical
only, so slacks at SRAM pins are estimates.

| target | goal | measured | source |
| --- | --- | --- | --- |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | whole run |
| setup, `clk` | 943 ps at SS, 5% OCV | +18.6 ps at SS (+151.7 TT, +221.0 FF) | whole run, slack |
| hold and removal | met at every corner and mode | hold +2.7 ps at FF (`scan_in[6]` into a scan input), removal +18.0 ps at FF in shift mode | whole run, slack |
| sustained throughput, W = 256 | at least 0.94 quads a cycle | 1.0000 (whole stripe with fill and flush 0.7965) | whole run, bench |
| sustained throughput, W = 16 and 64 | at least 0.94 | 1.0000 and 1.0000 | whole run, bench |
| stall bound | `in_ready` low at most 3 cycles after `out_ready` | 1 cycle | whole run, bench |
| static IR drop | 3% per rail, SRAMs at 2.5 and 4 mW | 2.47% VDD, 2.34% VSS | whole run, ir |
| routing, DRC, LVS | clean | 0 router and 0 DRC violations; LVS passed | whole run |
| equivalence | netlists equal to the RTL | routed netlist equal to the synthesized one and to the RTL | whole run, equiv and rtl |
| gate-level bench | every run passes | 24 of 24 | whole run, gatesim |
| outline | 1.8:1, 53% at start | die 349.974 x 194.400 um (68,035 um2), core 345.654 x 190.080 um (65,702 um2); 53.02% at the start | whole run, `check_floorplan.py` |
| SRAM clock offset | at least 40 ps ahead of the interface flops at FF | 53.9 ps smallest (`u_row_l0`) | `make clock-report` |
| clock skew | | 20.3 ps over the registers of `clk` (tree builder), 4.4 ps `ring_clk` at FF | route15 |
| SLVT share | at most 35% of cells | 0% | `check_slvt.py` |
| scan | 8 chains, shift through all | 8 chains, 22,004 flops, every flop in place | `make scan-shift` |
| cells | planned 100,000 | 104,014 after synthesis, 121,650 placed | whole run |
| power | | 112.2 mW on the workload | whole run, power |

## State

RTL freeze: the RTL is frozen at commit `5dd511d`. Every later commit leaves
`rtl/` unchanged, and a change to it now needs a reason from a report, a
review or a failing test.

Closed:

- Signed off: the whole sign-off run on commit `90bebf2` gave SIGNOFF PASS
  (`runs/signoff_release.rst`), and the own checks passed after it.
  `runs/signoff.csv` holds its figures.
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), memory
  map of all ten SRAMs (`doc/memory_map.rst`), integration notes and the
  review table (`doc/design_review.rst`).
- Bit-exact C model, vector generator and model tests (`make model-test`).
- Full RTL at `LANES` = 4 with all ten SRAMs, bit-exact on every bench run.
- Self-checking testbench with twelve runs; coverage (100% of lines, 99.8%
  of branches) and mutants pass in CI.
- Constraints by mode, synthesis, floorplan, pins, power grid, scan chains,
  placement, clock tree with the SRAM clocks hung ahead of their flops,
  routing, fill, GDS and hand-off views (GDS, LEF, SS and FF Liberty each
  written in its own session, netlist, SPEF, SDC). CI holds the placed
  design to its targets, runs `signoff run --early` and proves the placed
  netlist equal to the RTL.
- Own checks beside sign-off, each seen to fail once: scan shift through all
  eight chains on the routed netlist, four-state reset simulation, clock
  skew, insertion delay and SRAM clock offsets, floorplan and pin order,
  SLVT share.

Open:

- The stripe overlap test of the model misses at `filter_k` = 7
  (`model-stripe` in `signoff/pending`).
- `LANES` = 2 is not built (`runs/lanes.rst`).
- Four mutants survive; `doc/verification.rst` argues each equivalent by
  reasoning, not by a formal check.
- Margins are thin in places: hold +2.7 ps at FF on a scan input from a
  port, removal +18.0 ps in shift mode, setup +18.6 ps at SS. The SRAM
  views are typical only, so every slack at an SRAM pin is an estimate.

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
--only lock,design,bench,mutants,coverage`, synthesizes the design, takes it
through global placement, holds the placed design to the floorplan and scan
targets, runs `signoff run --early` on the placed DEF and proves the placed
netlist equal to the RTL.

`make signoff` rebuilds the design from a clean checkout to GDS and the
hand-off views, runs the whole sign-off and then the own checks;
`make signoff SIGNOFF_FLAGS=--record` writes the run's figures to
`runs/signoff.csv`. Each stage depends on a digest of the committed files
that it reads, so a stage is redone when their content changes, not their
dates.

The project needs the sign-off command `signoff`, which is the project's
sign-off and judges every check that it makes, the tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator and a C compiler.
