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
hold 800 spare cells in 50 groups for metal-only changes.

![Layout of reef_hdrm, 1.06 GHz grade](runs/layout.png)

The 1.06 GHz grade as drawn by `scripts/layout_picture.py` from the layout
of commit `4979009` (run t17a, signed off in run s17a). SRAMs are dark, M9
straps brown, pins red, spare groups green, and registers are coloured by
unit. The 1.2 GHz grade is in `runs/layout_fast.png`.

## Targets and results

Release 1.7 is commit `7daf1b9` (`runs/release_1_7.rst`). It holds the
layouts of RTL `4979009`, in which the compute reset reaches `in_ready` and
`out_valid` one edge before the logic behind them (`runs/reset_order.rst`),
and the interface's limit on a new fall of `rst_n`
(`runs/reset_release.rst`). The figures below come from the whole sign-off
runs s17a (1.06 GHz) and s17b (1.2 GHz) of those layouts and from the own
checks that `make signoff-grade` ran after them; the release run rel17, on
a clean clone of `7daf1b9`, passed both grades with the same figures. The
reset release row comes from run r18a at `1a5fc40`. The SRAM views are
typical only, so slacks at SRAM pins and the SRAM power are estimates.

| target | goal (943 ps / 833 ps) | 1.06 GHz grade | 1.2 GHz grade | source |
| --- | --- | --- | --- | --- |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | s17a, s17b; release run rel17 |
| throughput with ready held high | at least 0.47 at two lanes | 0.5000, 0.5001 at W = 64, 0.5010 at W = 16 | 0.5000, 0.5001 at W = 64, 0.5010 at W = 16 | `bench_throughput`, `_w64`, `_w16` |
| stall bound | `in_ready` low at most 3 cycles after `out_ready` falls | 1 cycle | 1 cycle | `bench_stall_cycles` |
| power on the workload at TT | at most 100 mW / 112 mW | 94.47 mW | 108.53 mW | power |
| setup, `clk` at SS | at least +20 ps / +10 ps | +33.8 ps | +22.2 ps | slack |
| hold and removal at FF, both modes | at least +10 ps | +14.1 ps func and shift, removal +17.9 ps in shift mode | +14.2 ps func and shift, removal +11.7 ps (`rst_n`) in shift mode | slack |
| placed cells | at most 85,000 / 95,000 | 83,478 | 86,575 | placement, `scripts/check_slvt.py` |
| static IR drop | at most 2.5% (limit 3%) | 1.46% | 1.27% | ir |
| spare cells | 0.5% to 1.5% of the placed cells | 800 in 50 groups, 0.98% | 800 in 50 groups, 0.99% | `make check-floorplan` |
| SLVT share | at most 35% | 0% (LVT 17.9%) | 0% (LVT 23.3%) | `scripts/check_slvt.py` |
| bench on the RTL, gate-level bench | every run passes | 12 of 12, 24 of 24 | 12 of 12, 24 of 24 | bench, gatesim |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 100%, 100%; 30 of 30, 17 of 20 | 100%, 100%; 30 of 30, 17 of 20 | coverage, mutants |
| drop-in | LEF and feeds equal to the 1.06 GHz grade's | reference | equal | `make drop-in` |
| SRAM clock offset at FF | at least 40 ps | 57.0 ps | 53.2 ps | `make clock-report` |
| hold buffers on scan links | at most half of 1.0's 5,416 | 56 | 47 | `make hold-buffers` |
| scan | 8 chains, shift through all | 22,190 flops in 8 chains | the same | `make scan-shift` |
| no transfer at an edge at which the logic behind the port is in reset | none | none in 48 swept resets and every other reset of the runs | the same | bench run `reset_compute`, assertion `no_quad_at_reset` |
| a new fall of `rst_n` that releases the ports alone | none at 8 cycles or more after the rise | none; the longest gap that does is 5.60 cycles at 943 ps | 5.54 cycles at 833 ps | `make reset-release` (run r18a) |

## Open

`signoff/pending` lists the known misses. Sign-off reports a listed item as
open, not failed, and `--release` admits none.

- `model-stripe`: at `filter_k` = 7 no overlap hides the row filter's
  restart (specification, Stripes and overlap). It is a key of the
  project's own that sign-off does not judge.
- ECO 1 (`revision` at 0x22) was made by metal alone on release 1.5's
  layouts. The new layouts come from new RTL, so ECO 1 does not apply to
  them, and 0x22 reads 0 as an unused address. Its patches, script,
  configurations and planted fault stay in `eco/`, `signoff/` and
  `tests/faults/`, outside the build and CI, and run at commit `a09a793`.
- The QN inverters and the unbanked lane registers (`runs/release_1_2.rst`),
  three control mutants equivalent by reasoning only, and T-3 and T-5 of
  the ring reset run (`doc/design_review.rst`).
- Spare flip-flops are not part of the plan, so a change that needs a
  register needs new base layers (specification, Spare cells). The
  floorplan check looks for spares on clock and scan nets only in the
  placed DEF, and only at their own pins.
- The spare-cell script drops a focus group that falls inside a macro. In
  release 1.6 two groups were dropped that way. Both layouts of `4979009`
  place all 50 groups, but nothing keeps the input unit's cursor
  registers, which the groups follow, out of the macro channel band.
- The windows of the bench assume `rst_n` low for at least two edges, and
  the assertion `no_quad_at_reset` acts on the RTL only: the gate-level
  runs check the reset edges at the pins.
- A new fall of `rst_n` less than eight `clk` cycles after it rose is
  outside the interface (Resets): at the edge at which the two order stages
  take the release, both sample the synchronizer, and no constraint relates
  their routes. The limit rests on a count of edges and on the RTL model of
  run r18a (`runs/reset_release.rst`); neither layout's routes to the two
  stages were measured.
- The bench's random-gap source and the every-third-cycle source drop
  `in_valid` before a transfer, which the interface no longer allows a
  source to do. The runs pass with it, but they test beyond the rule.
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
placement, and runs the reset release study (`make reset-release`). It
then checks `design_fast.json` and the fast configuration,
tests the drop-in check on a fixture, and places the 1.2 GHz grade for its
early sign-off. It took 19 minutes 42 s on a clean clone of `4e2ff26` with an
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
| `make spares-test` | the floorplan check seen to fail on spares planted on `clk` and a scan link |
| `make layout-picture` | the plan of the final DEF |
| `make scan-shift`, `reset-xprop`, `clock-report`, `hold-buffers` | own checks, run by `make signoff` |
| `make ring-reset-periods` | the ring reset run at eight periods from 800 to 1000 ps |
| `make reset-release` | the reset release study on a routed model of the `clk` reset synchronizer (`RESET_RELEASE_LIMIT`, 8 cycles) |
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
| 1.5 | `a09a793` | spare cells in both grades, ECO 1 by metal alone | not made; the 1.06 GHz base passed (run s15h) | `runs/release_1_5.rst` |
| 1.6 | `e556fe7` | the input front end mended, both grades laid out again, ECO 1 left at 1.5 | SIGNOFF PASS, both grades | `runs/release_1_6.rst` |
| 1.7 | `7daf1b9` | the compute reset ordered (RTL `4979009`), both grades laid out again, the limit on a new fall of `rst_n` | SIGNOFF PASS, both grades | `runs/release_1_7.rst` |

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
| `signoff/` | sign-off configurations, locked limits, pending list, and ECO 1's configurations of release 1.5 |
| `eco/` | ECO 1's patches and script, which run at `a09a793` |
| `doc/` | specification, interface, memory map, review table, verification plan, integration notes |
| `runs/` | run table and run records |
