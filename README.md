# Reef-HDRM

Reef-HDRM is the HDR exposure-fusion merger of a phone camera processor. It
takes three aligned exposure brackets (short, reference, long) of 12-bit
linear Bayer quads, rejects ghosts where a bracket disagrees with the
reference, blends the brackets in a three-level Laplacian pyramid under
per-quad weights, and returns one 16-bit linear quad stream to the tone
mapper. It is one flat ASAP7 hard macro, `reef_hdrm`, with ten kit SRAMs,
timed at 943 ps (1.06 GHz) at SS with 5% OCV. It works on two color lanes,
so it takes one quad every two cycles.

![Layout of reef_hdrm, run lanes2](runs/layout.png)

The layout of run lanes2, which release 1.0 rebuilds exactly, as a plan
(`make layout-picture`): the ten SRAMs in
the north row (dark), mirrored in pairs around their pin channels, the M9
supply straps (brown lines), the signal pins on the south and west edges
(red), and the logic band with its registers coloured by unit (input and
normalization orange, weights red, row buffer blue, level 0 green, level 1
purple, level 2 cyan, collapse light orange, output pink; other registers
dark grey, logic cells light grey).

## Release 1.0

Release 1.0 is commit `2789a80`. `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of it built every stage from the RTL to the hand-off
views and gave **SIGNOFF PASS** (29 checks passed; frozen, antenna, rebuilt,
levels and faults not applicable, each with nothing to judge), and the own
checks passed after it (`runs/release.rst`). Nothing was open in that run.
It rebuilt the signed layout lanes2 exactly: DEF, netlist, SDC, SPEF,
Liberty and LEF are equal byte for byte to those of the run on `7e529a3`,
and no sign-off figure moved. The project's own listed item, the model's
stripe test at `filter_k` = 7 (below, Open), is not a check of the sign-off
command and did not keep the release from passing; it stays listed.

## Targets and results

Figures come from the release run on commit `2789a80` (`runs/release.rst`)
and from the own checks that the same `make signoff` ran after it. The SRAM
views are typical only, so slacks at SRAM pins are estimates.

| target | goal | measured | source |
| --- | --- | --- | --- |
| verdict | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks passed, nothing open | release run |
| setup, `clk` | 943 ps at SS, 5% OCV, 30 ps uncertainty | +28.1 ps at SS (+215.8 TT, +276.5 FF) | release run, slack |
| hold and removal | met at every corner and mode | hold +5.3 ps at FF (a scan input), removal +14.5 ps at FF in shift mode | release run, slack |
| sustained throughput, W = 256 | at least 0.47 quads a cycle (0.94 at four lanes, scaled to two) | 0.5000 | release run, bench |
| sustained throughput, W = 16 and 64 | at least 0.47 (goals) | 0.5010 and 0.5001 | release run, bench |
| whole stripe, first input to last output | none; formula in `doc/spec.rst` | 0.3984 at 32 rows, 0.4846 at 256 rows | release run, bench |
| stall bound | `in_ready` low at most 3 cycles after `out_ready` | 1 cycle | release run, bench |
| static IR drop | 3% per rail, SRAMs at 2.5 and 4 mW | 2.66% VDD, 2.77% VSS, with the feed grid of `doc/integration.rst` | release run, ir |
| routing, DRC, LVS | clean | 0 router and 0 DRC violations; LVS passed | release run |
| equivalence | netlists equal to the RTL | routed netlist equal to the synthesized one and to the RTL | release run, equiv and rtl |
| gate-level bench | every run passes | 24 of 24 | release run, gatesim |
| coverage and mutants | | 99.6% of lines, 99.4% of branches; 29 of 30 and 18 of 20 mutants caught | release run, coverage and mutants |
| outline | 1.8:1, 53% at start; die at most 61,602 um2 (goal) | die 333.072 x 184.950 um (61,602 um2), core 328.752 x 180.630 um (59,382 um2); 53.04% at the start | release run, goals, `check_floorplan.py` |
| SRAM clock offset | at least 40 ps ahead of the interface flops at FF | 57.8 ps smallest (`u_row_l0`) | `make clock-report` |
| clock skew | | 23.7 ps over the registers of `clk` (tree builder, SS), 6.3 ps `ring_clk` at FF | lanes2, `make clock-report` |
| SLVT share | at most 35% of cells | 0% | `check_slvt.py` |
| scan | 8 chains, shift through all | 8 chains, 22,188 flops, every flop in place | `make scan-shift` |
| cells | about 89,000 placed, corrected from the requirement's estimate of 50,000 after trial synthesis at two lanes (`runs/lanes.rst`); 100,000 in the limits | 76,248 after synthesis, 88,816 placed | release run |
| power | | 103.6 mW on the workload at TT | release run, power |

## State

RTL freeze: the RTL is frozen again at commit `44e8000`, the two-lane RTL
that this layout was built from. A change to `rtl/` now needs a reason from a
report, a review or a failing test.

Closed:

- Release 1.0 (`2789a80`): SIGNOFF PASS with `--release` from a clean
  checkout, own checks passed (`runs/release.rst`).
- Signed off at two lanes: the whole sign-off run on commit `7e529a3` gave
  SIGNOFF PASS (`runs/signoff_lanes.rst`), and the own checks passed after
  it. `runs/signoff.csv` holds its figures, which the release run matched.
  The four-lane layout signed off before on commit `90bebf2`
  (`runs/signoff_release.rst`) is superseded.
- Two lanes: the plan was reviewed before the RTL (`doc/design_review.rst`,
  L-0 to L-6), and the RTL keeps every unit and all ten SRAMs at their sizes
  (`doc/spec.rst`, Lanes; `doc/memory_map.rst`). `LANES` other than 2 stops
  elaboration. Cell counts beside the four-lane ones are in `runs/lanes.rst`.
- Specification, interface, memory map, integration notes with the hand-off
  views (`make views`: GDS, LEF, SS and FF Liberty each from its own corner's
  SPEF, netlist, functional and shift-mode SDC, scan chain description, pin
  file), review table, verification plan.
- Size: the planned size was corrected to about 89,000 placed cells after
  trial synthesis at two lanes, the fewest that the requirements allow; the
  requirement's estimate was 50,000, and nothing was added or cut to move
  the figure (`runs/lanes.rst`, `doc/spec.rst`).
- Bit-exact C model, vector generator and model tests (`make model-test`).
- Self-checking testbench with twelve runs, including stalls in both cycles
  of a slot at every column, each reset alone in either cycle of a slot and
  a 256-row stripe. Coverage and mutants pass in CI.
- Constraints by mode, synthesis, floorplan derived from the synthesized
  area, pins, power grid and supply feeds written from the DEF, scan chains,
  placement, clock tree with the SRAM clocks hung ahead of their flops,
  routing, fill, GDS and hand-off views. CI holds the placed design to its
  targets, runs `signoff run --early`, proves the placed netlist equal to
  the RTL and judges the outline and throughput goals.
- Own checks beside sign-off, each seen to fail once: scan shift through all
  eight chains on the routed netlist, four-state reset simulation, clock
  skew, insertion delay and SRAM clock offsets, floorplan and pin order,
  SLVT share.

Open:

- Stripe seams: at `filter_k` = 7 no overlap that a stripe can carry hides
  the row filter's restart. In the model's stripe test 5,413 samples differ
  from the whole-frame merge by up to 5 codes at 124 quads of overlap
  (`model-stripe` in `signoff/pending`). At k = 5 and 6 the specified
  overlaps hold for the test frame only, because they rest on the filter's
  cap; a scene with no low score past a stripe edge can show a seam there
  (`doc/spec.rst`, Stripes and overlap). k = 0 to 4 hold for any scene with
  the overlaps given there.
- Three mutants survive. The equivalence checker proved none of them equal
  (two without an answer, one different at an SRAM pin without a reset), so
  each stays equivalent by reasoning only (`doc/verification.rst`).
- Thin margins: static drop 0.23% under the limit on VSS, and only with the
  parent's feed grid of `doc/integration.rst`; hold +5.3 ps at FF, on a scan
  link; the SRAM views are typical only, so every slack at an SRAM pin and
  the SRAM power are estimates. The five worst setup and hold paths and what
  would be tried next for the hold and VSS margins are in
  `runs/release.rst`, with trials made after the release and not taken in:
  the routed ECO times hold with both corners loaded and so misjudges the
  fast corner (it needs to time its own SPEF one corner at a time), and M5
  and M6 straps at half the pitch took the static drop to 0.93% on VDD and
  1.09% on VSS, at 1.4 ps of hold. Both together (run next1, judged by
  sign-off's slack, routing, ir and electrical checks only) gave hold
  +13.0 ps at FF, setup +22.5 ps at SS and drop 1.03% and 1.09%.
- The new stall runs found a fault of the four-lane RTL (a stripe run twice
  back to back), which is no longer built, so it was not pursued
  (`doc/verification.rst`).

The level is flat and the only one, so there is no flat timing across a
hierarchy to join.

## Sign-off and tools

The project needs the sign-off command `signoff`: it is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. The configuration
is `signoff/reef_hdrm.toml` with the locked limits
`signoff/reef_hdrm.limits.toml`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
`tools/README.rst`; everything that names them lives in `tools/`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | Verilog RTL, one module per file, top `reef_hdrm` |
| `tb/` | self-checking top-level testbench and the SRAM simulation models |
| `model/` | bit-exact C model |
| `tests/` | vector generator, generated vectors (`tests/cases/`), model tests |
| `flow/` | constraints by mode, layout settings and scripts, pin file |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `scripts/` | own checks that stand beside sign-off, supply feeds, layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, memory map, review table, verification plan, integration notes |
| `runs/` | run table and records of runs that decided something |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It builds and runs the model tests, synthesizes the design, takes it
through global placement, holds the placed design to the floorplan and scan
targets, runs `signoff run --early` on the placed DEF, proves the placed
netlist equal to the RTL, and then runs `signoff run signoff/reef_hdrm.toml
--only lock,design,bench,mutants,coverage,placement,goals` with the DEF of
the detailed placement in place of the final one, so that the outline goal
and the throughput goals are judged at every landing.

`make signoff` rebuilds the design from a clean checkout to GDS and the
hand-off views, runs the whole sign-off and then the own checks;
`make signoff SIGNOFF_FLAGS=--record` writes the run's figures to
`runs/signoff.csv`. `make views` writes the hand-off views alone
(`doc/integration.rst`). Each stage depends on a digest of the committed
files that it reads, so a stage is redone when their content changes, not
their dates.

The project needs the sign-off command `signoff`, which is the project's
sign-off and judges every check that it makes, the tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator, KLayout's Python module (for the picture) and a C
compiler.
