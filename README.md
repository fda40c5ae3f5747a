# Reef-HDRM

Reef-HDRM is the HDR exposure-fusion merger of a phone camera processor. It
takes three aligned exposure brackets (short, reference, long) of 12-bit
linear Bayer quads, rejects ghosts where a bracket disagrees with the
reference, blends the brackets in a three-level Laplacian pyramid under
per-quad weights and returns one 16-bit linear quad stream to the tone
mapper. It is one flat ASAP7 hard macro, `reef_hdrm`, with ten kit SRAMs,
and takes one quad every two cycles on two color lanes. One RTL and one
footprint are timed at SS with 5% OCV in two grades, the 1.06 GHz grade
(`clk` at 943 ps) and the 1.2 GHz grade (833 ps).

![Layout of reef_hdrm, 1.06 GHz grade](runs/layout.png)

The 1.06 GHz grade as drawn by `make layout-picture` from run rel12c
(commit `2b1bf2b`), a layout that releases 1.2 to 1.4 rebuilt byte for
byte. SRAMs are dark, M9 straps brown and pins red, and registers are
coloured by unit. The 1.2 GHz grade is in `runs/layout_fast.png`.

## Targets and results

Release 1.4 is commit `d6c2085`. Both grades are built from the RTL at
`730c917`, and both layouts are equal byte for byte to release 1.3's, so
the layout figures are those of the whole sign-off runs rel12c (1.06 GHz)
and rel13c (1.2 GHz) with their own checks. The verdict row and the bench,
gatesim, coverage and mutants rows come from the release run rel14. The
SRAM views are typical only, so slacks at SRAM pins and the SRAM power are
estimates.

| target | goal (943 ps / 833 ps) | 1.06 GHz grade | 1.2 GHz grade | source |
| --- | --- | --- | --- | --- |
| verdict | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | release run rel14 |
| power on the workload at TT | at most 100 mW / 112 mW | 94.01 mW | 107.46 mW | power |
| setup, `clk` at SS | at least +20 ps / +10 ps | +37.7 ps | +32.0 ps | slack |
| hold and removal at FF, both modes | at least +10 ps | +14.2 ps | +13.9 ps | slack |
| placed cells | at most 85,000 / 95,000 | 82,161 | 85,485 | placement |
| static IR drop, VDD and VSS | at most 2.5% (limit 3%) | 1.39%, 1.38% | 1.35%, 1.42% | ir |
| SLVT share | at most 35% | 0% (LVT 15.8%) | 0% (LVT 23.3%) | `scripts/check_slvt.py` |
| throughput, W = 256, 64, 16 | at least 0.47 quads a cycle | 0.5000, 0.5001, 0.5010 | the same | bench |
| stall bound | `in_ready` low at most 3 cycles after `out_ready` | 1 cycle | 1 cycle | bench |
| bench on the RTL, gate-level bench | every run passes | 12 of 12, 24 of 24 | 12 of 12, 24 of 24 | bench, gatesim |
| coverage | 90% of lines and of branches | 100%, 99.8% | 100%, 99.8% | coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | mutants |
| routing, DRC, LVS, equivalence | clean, netlists equal to the RTL | clean, equal | clean, equal | routing, drc, lvs, equiv |
| outline | die at most 61,602 um2 | 333.072 x 184.950 um | the same | goals |
| drop-in | LEF and feeds equal to the 1.06 GHz grade's | reference | equal (260 pins, 240 feed points) | `make drop-in` |
| SRAM clock offset at FF | at least 40 ps ahead of the interface flops | 62.8 ps | 57.7 ps | `make clock-report` |
| clock tree | clock-pin slew at TT at most 60 ps | slew 43.3 ps; register skew 62.1 ps at SS, 29.2 ps at FF | slew 40.0 ps; register skew 35.4 ps at SS, 32.9 ps at FF (LVT buffers) | `make clock-report`, clocks |
| hold buffers on scan links | at most half of 1.0's 5,416 | 98 of 2,800 | 46 of 3,250 | `make hold-buffers` |
| scan | 8 chains, shift through all | 22,188 flops in 8 chains | the same | `make scan-shift` |

Release 1.3's figures, with the runs behind each, are in
`runs/release_1_3.rst`, and release 1.4's runs in `runs/release_1_4.rst`.

## Open

The RTL is frozen at `730c917`, and a change to `rtl/` needs a reason from a
report, a review or a failing test. The testbench is frozen at release
1.4's commit.

`signoff/pending` lists the known misses with their reasons. Sign-off
reports a listed item as open, not failed, and `--release` admits none. Its
one row, `model-stripe`, is a key of the project's own that `make ci-model`
reads and sign-off does not judge. Also open:

- Stripe seams. At `filter_k` = 7 no overlap hides the row filter's restart
  (5,413 samples differ by up to 5 codes at 124 quads). At k = 5 and 6 the
  overlaps hold for the test frame only, at k = 0 to 4 for any scene
  (`doc/spec.rst`, Stripes and overlap).
- The inverters behind the flops' only output QN (2.25 mW) and the unbanked
  lane registers of the collapse, the level-1 tap holds and the row buffer
  (`runs/release_1_2.rst`, `runs/flop_table_1_2.rst`).
- Three control mutants survive, equivalent by reasoning only
  (`doc/verification.rst`, Mutants).
- In the ring reset run the rise of `ring_rst_n` is not placed against the
  lanes, and nothing checks that a commit race lands in the shadow's copy
  window (`doc/design_review.rst`, T-3).
- The RVT clock tree's spread at FF at 833 ps was not traced, since the LVT
  tree removed it (`runs/release_1_3.rst`).
- The SRAM views are typical only, and the drop is static with ideal
  supplies at the feeds.

## Building, testing and sign-off

The test command, which `.ci/run` calls, is

    make ci

It runs the model tests, synthesizes and places the 1.06 GHz grade, holds
it to the floorplan and scan targets, proves the placed netlist equal to
the RTL, and runs the early sign-off on the placement and `signoff run
signoff/reef_hdrm.toml -D targets=placement --only
lock,design,bench,mutants,coverage,placement,goals` on the detailed
placement. It then checks `design_fast.json` and the fast configuration,
tests the drop-in check on a fixture, and places the 1.2 GHz grade for its
early sign-off. It took 11 minutes on a clean clone of `a198fb8` with an
empty HOME.

With `GRADE` unset the 1.06 GHz grade is built in `build/reef_hdrm`, and
with `GRADE=fast` the 1.2 GHz grade in `build/reef_hdrm_fast` (settings in
`flow/grade_fast.mk`). A stage is redone when the content of the committed
files it reads changes, not their dates.

| command | what it does |
| --- | --- |
| `make signoff` | builds both grades, runs the whole sign-off and the own checks of each, then `make drop-in` |
| `make signoff-grade` | the same for the grade that `GRADE` selects |
| `SIGNOFF_FLAGS=--release` or `--record` | sign-off with the release bars, or writing `runs/signoff.csv` |
| `make views` | the hand-off views (`doc/integration.rst`) |
| `make layout-picture` | the plan of the final DEF |
| `make scan-shift`, `reset-xprop`, `clock-report`, `hold-buffers` | own checks, run by `make signoff` |
| `make ring-reset-periods` | the ring reset run at eight periods from 800 to 1000 ps |
| `make path-classes`, `flop-table` | setup paths by cause, flops by clock gate |

The project needs the sign-off command `signoff`, and only its SIGNOFF PASS
counts as signed off. Its configurations are `signoff/reef_hdrm.toml` and
`signoff/reef_hdrm_fast.toml`, on the locked limits
`signoff/reef_hdrm.limits.toml` and `signoff/reef_hdrm_fast.limits.toml`.
The synthesis, layout, simulation and equivalence tools, their versions and
the step each runs are listed in `tools/README.rst`, and everything that
names them lives in `tools/`. The build also needs OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, KLayout's Python module
and a C compiler.

## Releases

Each release is rebuilt and judged by `git checkout COMMIT && make signoff
SIGNOFF_FLAGS=--release` in a clean clone with an empty build folder.

| release | commit | what it was | release run | record |
| --- | --- | --- | --- | --- |
| 1.0 | `2789a80` | two-lane layout, RTL at `44e8000` | SIGNOFF PASS | `runs/release.rst` |
| 1.1 | `57e3df7` | 1.0's RTL laid out again for area, power, hold and drop | SIGNOFF FAIL on the listed power goal | `runs/release_1_1.rst` |
| 1.2 | `f430608` | lane register banks and power recovery, RTL at `730c917` | SIGNOFF PASS | `runs/release_1_2.rst` |
| 1.3 | `1408ea4` | adds the 1.2 GHz grade | 1.06 GHz PASS, 1.2 GHz FAIL on the listed ring reset run | `runs/release_1_3.rst` |
| 1.4 | `d6c2085` | ring reset run independent of the clock ratio | SIGNOFF PASS, both grades | `runs/release_1_4.rst` |

`runs/README.rst` tables every run that decided something.

## Repository layout

| folder | contents |
| --- | --- |
| `rtl/` | Verilog RTL, top `reef_hdrm` |
| `tb/` | testbench and SRAM models |
| `model/` | bit-exact C model |
| `tests/` | vector generator, vectors, model tests, planted faults |
| `flow/` | constraints, layout settings and scripts |
| `tools/` | all that names the tools |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, memory map, review table, verification plan, integration notes |
| `runs/` | run table and run records |
