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
of commit `63d39d6` (run t16d, signed off in run s16a). SRAMs are dark, M9
straps brown, pins red, spare groups green, and registers are coloured by
unit. The 1.2 GHz grade is in `runs/layout_fast.png`.

## Targets and results

Release 1.6 is commit `e556fe7`. It mends the input front end and lays out
both grades again from RTL `7d2d56b` (`runs/release_1_6.rst`). The figures
come from the whole sign-off runs s16a (1.06 GHz) and s16b (1.2 GHz) of the
layouts of commit `63d39d6`, and from the own checks that `make
signoff-grade` ran after them. The release run of `e556fe7` rebuilt both
layouts byte for byte and passed with the same figures. The SRAM views are typical only, so slacks at SRAM pins and the SRAM
power are estimates. Release 1.5's figures are in `runs/release_1_5.rst`.

| target | goal (943 ps / 833 ps) | 1.06 GHz grade | 1.2 GHz grade | source |
| --- | --- | --- | --- | --- |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | s16a, s16b |
| throughput with ready held high | at least 0.47 at two lanes | 0.5000, 0.5001 at W = 64, 0.5010 at W = 16 | 0.5000, 0.5001 at W = 64, 0.5010 at W = 16 | `bench_throughput`, `_w64`, `_w16` |
| stall bound | `in_ready` low at most 3 cycles after `out_ready` falls | 1 cycle | 1 cycle | `bench_stall_cycles` |
| power on the workload at TT | at most 100 mW / 112 mW | 94.76 mW | 106.73 mW | power |
| setup, `clk` at SS | at least +20 ps / +10 ps | +32.9 ps | +28.1 ps | slack |
| hold and removal at FF, both modes | at least +10 ps | +14.4 ps func, +11.8 ps removal in shift mode | +13.8 ps func and shift, removal in shift mode +33.7 ps (`rst_n`) and +21.6 ps (`ring_rst_n`) | slack |
| placed cells | at most 85,000 / 95,000 | 83,889 | 83,242 | placement, `scripts/check_slvt.py` |
| static IR drop | at most 2.5% (limit 3%) | 1.23% | 1.46% | ir |
| spare cells | 0.5% to 1.5% of the placed cells | 768 in 48 groups, 0.95% | 784 in 49 groups, 0.98% | `make check-floorplan` |
| SLVT share | at most 35% | 0% (LVT 15.9%) | 0% (LVT 25.7%) | `scripts/check_slvt.py` |
| bench on the RTL, gate-level bench | every run passes | 12 of 12, 24 of 24 | 12 of 12, 24 of 24 | bench, gatesim |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 100%, 100%; 30 of 30, 17 of 20 | 100%, 100%; 30 of 30, 17 of 20 | coverage, mutants |
| drop-in | LEF and feeds equal to the 1.06 GHz grade's | reference | equal | `make drop-in` |
| SRAM clock offset at FF | at least 40 ps | 61.2 ps | 58.1 ps | `make clock-report` |
| hold buffers on scan links | at most half of 1.0's 5,416 | 39 | 72 | `make hold-buffers` |
| scan | 8 chains, shift through all | 22,188 flops in 8 chains | the same | `make scan-shift` |
| no input transfer at an edge with `rst_n` low | none | a quad is taken at the first edge | the same | `make reset-entry`, listed |

## Open

`signoff/pending` lists the known misses. Sign-off reports a listed item as
open, not failed, and `--release` admits none.

- `reset-entry`: when `rst_n` falls between two edges while `in_ready` is
  high, the registered `in_ready` is still high at the next edge, and the
  quad taken there is lost with the stripe (interface, Resets). Gating
  `in_ready` with `rst_n` needs a pin-to-pin path inside the port budgets,
  which leave 42 ps at 943 ps and -68 ps at 833 ps before any gate, and in
  a trial such a gate missed setup by 78.6 and 220.2 ps after routing (run
  t16a, review case F-4). Keeping the quad through the reset instead needs
  a register that is unknown after power-up. The bench's `reset_entry`
  test, outside the twelve sign-off runs, fails at both periods.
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
- The spare-cell script drops a focus group that falls inside a macro, and
  the input unit's cursor registers were placed in the macro channel band
  in these layouts: the 1.06 GHz grade has 768 spare cells in 48 groups and
  the 1.2 GHz grade 784 in 49, against the plan's 800 in 50 (specification,
  Spare cells). The 0.5% to 1.5% target is met.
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
placement. It then checks `design_fast.json` and the fast configuration,
tests the drop-in check on a fixture, and places the 1.2 GHz grade for its
early sign-off. It took 9 minutes 43 s on a clean clone of `e556fe7` with
an empty HOME.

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
| `make reset-entry` | the bench's `reset_entry` test at both periods, a listed miss |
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
| 1.5 | `a09a793` | spare cells in both grades, ECO 1 by metal alone | not made; the 1.06 GHz base passed (run s15h) | `runs/release_1_5.rst` |
| 1.6 | `e556fe7` | the input front end mended, both grades laid out again, ECO 1 left at 1.5 | SIGNOFF PASS, both grades | `runs/release_1_6.rst` |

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
