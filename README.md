# Reef-HDRM

Reef-HDRM is the HDR exposure-fusion merger of a phone camera processor. It
takes three aligned exposure brackets (short, reference, long) of 12-bit
linear Bayer quads, rejects ghosts where a bracket disagrees with the
reference, blends the brackets in a three-level Laplacian pyramid under
per-quad weights and returns one 16-bit linear quad stream to the tone
mapper. It is one flat ASAP7 hard macro, `reef_hdrm`, with ten kit SRAMs,
and takes one quad every two cycles on two color lanes. One RTL and one
footprint are timed at SS with 5% OCV in two grades, the 1.06 GHz grade
(`clk` at 943 ps) and the 1.2 GHz grade (833 ps). The base layers of both
hold 800 spare cells in 50 groups for metal-only changes, and ECO 1, the
first such change, adds a read-only register `revision` (0x22, reads
0x0001) by metal alone. The hand-off views are ECO 1's.

![Layout of reef_hdrm, 1.06 GHz grade, ECO 1](runs/layout.png)

The 1.06 GHz grade after ECO 1, as drawn by `scripts/layout_picture.py`
from the layout of commit `1ffbbed` (run s15h). SRAMs are dark, M9 straps
brown, pins red, spare groups green, and registers are coloured by unit.
The 1.2 GHz grade is in `runs/layout_fast.png`.

## Targets and results

Release 1.5 is in progress. Both grades have spare cells in their base
layers and ECO 1 is built on each, but the release run has not been made.
The 1.06 GHz figures come from the whole sign-off run s15h of its base
(commit `1ffbbed`). The 1.2 GHz figures come from run s15b, whose layout
differs from the current one only in the shift-mode repair after the tree,
and its removal figure from run s15g of the current layout. The SRAM views
are typical only, so slacks at SRAM pins and the SRAM power are estimates.
Release 1.4's figures are in `runs/release_1_4.rst`.

| target | goal (943 ps / 833 ps) | 1.06 GHz grade | 1.2 GHz grade | source |
| --- | --- | --- | --- | --- |
| verdict, base | SIGNOFF PASS | SIGNOFF PASS, 29 checks | not signed off: removal in shift mode | s15h; s15g |
| verdict, ECO 1 | SIGNOFF PASS | not run whole; frozen, equiv, structure, routing, drc passed on the previous base | not run | p15d, e15e |
| power on the workload at TT | at most 100 mW / 112 mW | 94.58 mW | 107.16 mW (s15b) | power |
| setup, `clk` at SS | at least +20 ps / +10 ps | +33.7 ps | +28.9 ps (s15b) | slack |
| hold and removal at FF, both modes | at least +10 ps | +14.2 ps func, +10.2 ps removal in shift mode | -2.3 ps, removal in shift mode (s15g) | slack |
| placed cells | at most 85,000 / 95,000 | 82,354 | 86,872 | placement, `scripts/check_slvt.py` |
| static IR drop | at most 2.5% (limit 3%) | 1.43% | 1.75% (s15b) | ir |
| spare cells | 0.5% to 1.5% of the placed cells | 800 in 50 groups, 1.01% | 800 in 50 groups, 0.97% | `make check-floorplan` |
| SLVT share | at most 35% | 0% (LVT 17.9%) | 0% (LVT 23.9%) | `scripts/check_slvt.py` |
| bench on the RTL, gate-level bench | every run passes | 12 of 12, 24 of 24 | 12 of 12, 24 of 24 (s15b) | bench, gatesim |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 100%, 99.8%; 30 of 30, 17 of 20 | 100%, 99.8%; 30 of 30, 17 of 20 (s15b) | coverage, mutants |
| ECO 1: cells added, removed, moved, resized | 0 each | 0 (frozen passed) | 0 (built, not judged) | frozen |
| ECO 1: equivalence with the patched RTL | equal | equal | not judged | equiv |
| drop-in | LEF and feeds equal to the 1.06 GHz grade's | reference | equal, base and ECO | `make drop-in` |
| SRAM clock offset at FF | at least 40 ps | 58.2 ps | 65.7 ps | `make clock-report` |
| hold buffers on scan links | at most half of 1.0's 5,416 | 78 of 2,025 | 56 of 3,340 (s15b) | `make hold-buffers` |
| scan | 8 chains, shift through all | 22,188 flops in 8 chains | the same | `make scan-shift` |

## Open

The RTL is frozen at `730c917` and the testbench at release 1.4's commit.
ECO 1's changes to both are patches in `eco/` that make applies to a copy.

`signoff/pending` lists the known misses. Sign-off reports a listed item as
open, not failed, and `--release` admits none.

- The 1.2 GHz grade misses removal in shift mode at FF by 2.3 ps (`rst_n`
  to the second stage of the `clk` reset synchronizer). The repair after the
  tree sees the path as long enough, because its session holds both corners
  and sign-off times FF alone. Two aims (30 and 60 ps) were tried. So the
  1.2 GHz base and its ECO are not signed off (`runs/release_1_5.rst`).
- ECO 1 has not had a whole sign-off run on either grade, and the release
  run of 1.5 has not been made. The 1.06 GHz ECO passed frozen,
  equivalence, structure, placement, routing and DRC on the base built just
  before s15h, and bench, gatesim, rtl and slack on the base of e15b.
- `model-stripe`: at `filter_k` = 7 no overlap hides the row filter's
  restart (`doc/spec.rst`, Stripes and overlap). It is a key of the
  project's own that sign-off does not judge.
- The QN inverters and the unbanked lane registers (`runs/release_1_2.rst`),
  three control mutants equivalent by reasoning only, and T-3 and T-5 of
  the ring reset run (`doc/design_review.rst`).
- Spare flip-flops are not part of the plan, so a change that needs a
  register needs new base layers (`doc/spec.rst`, Spare cells). The
  floorplan check looks for spares on clock and scan nets only in the
  placed DEF, and only at their own pins.
- The SRAM views are typical only, and the drop is static with ideal
  supplies at the feeds.

## Building, testing and sign-off

The test command, which `.ci/run` calls, is

    make ci

It runs the model tests, synthesizes and places the 1.06 GHz grade, holds
it to the floorplan, scan and spare-cell targets and sees that check fail
on planted spares, proves the placed netlist equal to
the RTL, and runs the early sign-off on the placement and `signoff run
signoff/reef_hdrm.toml -D targets=placement --only
lock,design,bench,mutants,coverage,placement,goals` on the detailed
placement. It then checks `design_fast.json` and the fast configuration,
tests the drop-in check on a fixture, and places the 1.2 GHz grade for its
early sign-off. Last, it checks that the ECO configurations are those
their bases give and valid, applies the patches of `eco/` to a copy, and
runs `--only lock,design` on both ECO configurations. It took 10 minutes on
a clean clone of `911cadb` with an empty HOME.

With `GRADE` unset the 1.06 GHz grade is built in `build/reef_hdrm`, and
with `GRADE=fast` the 1.2 GHz grade in `build/reef_hdrm_fast` (settings in
`flow/grade_fast.mk`). A stage is redone when the content of the committed
files it reads changes, not their dates.

| command | what it does |
| --- | --- |
| `make signoff` | builds both grades' bases and ECO 1 on each, runs the whole sign-off and the own checks of all four, then `make drop-in` for the bases and the ECO |
| `make signoff-grade` | the same for the grade that `GRADE` selects |
| `SIGNOFF_FLAGS=--release` or `--record` | sign-off with the release bars, or writing `runs/signoff.csv` |
| `make views` | the base's views |
| `make ECO=eco1 views` | ECO 1's views, the hand-off (`doc/integration.rst`) |
| `make ECO=eco1 signoff-grade` | ECO 1 of the grade, signed off on its own configuration |
| `make ECO=eco1 eco-paths` | timing of the paths through the spare gates that ECO 1 uses |
| `make spares-test` | the floorplan check seen to fail on spares planted on `clk` and a scan link |
| `make layout-picture` | the plan of the final DEF |
| `make scan-shift`, `reset-xprop`, `clock-report`, `hold-buffers` | own checks, run by `make signoff` |
| `make ring-reset-periods` | the ring reset run at eight periods from 800 to 1000 ps |
| `make path-classes`, `flop-table` | setup paths by cause, flops by clock gate |

The project needs the sign-off command `signoff`, and only its SIGNOFF PASS
counts as signed off. Its configurations are `signoff/reef_hdrm.toml` and
`signoff/reef_hdrm_fast.toml` for the bases and `signoff/reef_hdrm_eco1.toml`
and `signoff/reef_hdrm_fast_eco1.toml` for ECO 1 (written from the bases'
by `scripts/eco_config.py`), on the locked limits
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
| 1.5 | in progress | spare cells in both grades, ECO 1 by metal alone | not made | `runs/release_1_5.rst` |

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
