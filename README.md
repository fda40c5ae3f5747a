# Reef-HDRM

Reef-HDRM is the HDR exposure-fusion merger of a phone camera processor. It
takes three aligned exposure brackets (short, reference, long) of 12-bit
linear Bayer quads, rejects ghosts where a bracket disagrees with the
reference, blends the brackets in a three-level Laplacian pyramid under
per-quad weights and returns one 16-bit linear quad stream to the tone
mapper. It is one flat ASAP7 hard macro, `reef_hdrm`, with ten kit SRAMs.
Two color lanes give one quad every two cycles. One RTL and one footprint
are timed at SS with 5% OCV in two grades, the 1.06 GHz grade (`clk` at
943 ps) and the 1.2 GHz grade (833 ps).

![Layout of reef_hdrm, 1.06 GHz grade](runs/layout.png)

The 1.06 GHz grade from run rel12c (commit `2b1bf2b`), drawn by `make
layout-picture`. The release run of 1.2 drew the same picture, and release
1.3 rebuilt that layout byte for byte. SRAMs are dark, M9 straps brown and
pins red. Registers are coloured by unit: input orange, weights red, row
buffer blue, levels 0 to 2 green, purple and cyan, collapse light orange,
output pink, others dark grey. The 1.2 GHz grade (run t13c) is drawn in
`runs/layout_fast.png`.

## Targets and results

Release 1.4 is being prepared. It changes only the testbench, making the
ring reset run independent of the clock ratio so that the 1.2 GHz grade can
be signed off, and both layouts are to repeat release 1.3 byte for byte.
Until its release run exists, the table gives the figures of release 1.3's
runs. For the 1.06 GHz grade these are the whole sign-off run rel12c
(commit `2b1bf2b`) with its own checks, and the release runs of `f430608`
and `1408ea4` gave the same figures. For the 1.2 GHz grade they are the
whole sign-off run rel13c (commit `dbd1bc2`, layout equal to trial t13c)
with its own checks. The verdict row is the release run of `1408ea4`.

| target | goal (943 ps / 833 ps) | 1.06 GHz grade, 943 ps | 1.2 GHz grade, 833 ps | source |
| --- | --- | --- | --- | --- |
| verdict | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks (`--release` on `1408ea4`, as on `f430608`) | SIGNOFF FAIL with `--release` on `1408ea4`: 25 passed, bench, coverage, mutants and gatesim on the listed ring reset run; not signed off | release run |
| power on the workload at TT | at most 100 mW / at most 112 mW (goals) | 94.01 mW | 107.46 mW | whole run, power |
| setup, `clk` | 943 ps / 833 ps at SS, 5% OCV, 30 ps uncertainty; at least +20 ps / +10 ps (goals) | +37.7 ps | +32.0 ps | whole run, slack |
| hold and removal | met at every corner and mode; at least +10 ps at FF in both modes (goals) | +14.2 ps at FF in both modes | +13.9 ps at FF in both modes | whole run, slack |
| placed cells | at most 85,000 / 95,000 (goals) | 82,161 (74,064 after synthesis) | 85,485 (77,172 after synthesis) | whole run, placement |
| hold buffers on scan links | at most half of 1.0's | 98 of 2,800 hold buffers | 46 of 3,250 | `make hold-buffers` |
| static IR drop | 3% per rail (limit), 2.5% (goal), feeds on a 43.2 um grid | 1.39% VDD, 1.38% VSS, 120 feed points a net | 1.35% VDD, 1.42% VSS, the same feeds | whole run, ir |
| sustained throughput, W = 256, 64, 16 | at least 0.47 quads a cycle (goals) | 0.5000, 0.5001, 0.5010 | the same | whole run, bench |
| whole stripe, first input to last output | none; formula in `doc/spec.rst` | 0.3984 at 32 rows, 0.4846 at 256 rows | the same | whole run, bench |
| stall bound | `in_ready` low at most 3 cycles after `out_ready` | 1 cycle | 1 cycle | whole run, bench |
| routing, DRC, LVS | clean | 0 router violations; DRC deck clean in the judged rules; LVS passed | the same | whole run |
| equivalence | netlists equal to the RTL | routed netlist equal to the synthesized one and to the RTL | the same | whole run, equiv and rtl |
| bench on the RTL | every run passes | passed, 12 runs | 11 of 12 runs; the ring reset run fails at 833 ps (listed) | whole run, bench |
| gate-level bench | every run passes | 24 of 24 | 22 of 24; the ring reset run at 833 ps fails on both netlists (listed) | whole run, gatesim |
| coverage and mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | 100% of lines, 99.8% of branches; 30 of 30 and 17 of 20 | not run: they need every run to pass (listed); the RTL is the 1.06 GHz grade's | whole run |
| outline | die at most 61,602 um2 (goal) | die 333.072 x 184.950 um, core 328.752 x 180.630 um | the same | whole run, goals |
| drop-in | the fast grade's LEF and feeds equal the 1.06 GHz grade's | reference | equal: size, 260 pins with 352 shapes, 240 feed points | `make drop-in` |
| SRAM clock offset | at least 40 ps ahead of the interface flops at FF | 62.8 ps smallest (`u_row_r0`, `u_row_r1`) | 57.7 ps smallest (`u_row_r0`) | `make clock-report` |
| clock tree | clock-pin slew at TT at most 60 ps | registers 526.1 to 588.2 ps at SS, skew 62.1 ps at SS and 29.2 ps at FF; slew 43.3 ps at TT | LVT buffers; registers 443.5 to 478.9 ps at SS, skew 35.4 ps at SS and 32.9 ps at FF; slew 40.0 ps at TT | `make clock-report`, whole run clocks |
| SLVT share | at most 35% of cells | 0% (RVT 84.2%, LVT 15.8%) | 0% (RVT 76.7%, LVT 23.3%) | `scripts/check_slvt.py` |
| scan | 8 chains, shift through all | 8 chains (3,116 x 6, 3,117, 375), 22,188 flops, every flop in place | the same | `make scan-shift` |
| wire length | | 651,728 um | 659,425 um | whole run, routing |

The clock tree row gives `make clock-report`'s arrivals over the registers
alone, with the constraints' derates. The tree builder's own figure for the
1.06 GHz grade is 14.8 ps of skew at SS (508.6 to 523.4 ps).

## Open

The RTL is frozen at `730c917`, the banked RTL of release 1.2. A change to
`rtl/` needs a reason from a report, a review or a failing test.

In release 1.3 the 1.2 GHz grade is not signed off. At 833 ps a `ring_clk`
cycle is 12.005 `clk` cycles, and the ring reset run of the locked
testbench waited for a falling `ring_clk` edge in the slot cycle it tests
until the stripe had drained, so its check that quads keep moving across the
reset failed on the RTL and both netlists. It passed at every other period
tried (825 to 943 ps) and at 833 ps with a frames case of 256 x 32 quads a
stripe (`runs/release_1_3.rst`, The ring reset run at 833 ps). Release 1.4's
testbench fix is aimed at this item.

`signoff/pending` lists the known misses with their reasons. Sign-off
reports a listed item as open, not failed, and `--release` admits no open
item. At release 1.3 it held four `reef_hdrm_fast:` rows, for that run on
the RTL (bench) and on both netlists (gatesim) and for the coverage and
mutants checks, which need every run to pass. The `model-stripe` row is a
key of the project's own, which `make ci-model` reads and sign-off does not
judge. Also open:

- Stripe seams. At `filter_k` = 7 no overlap hides the row filter's restart
  (5,413 samples differ by up to 5 codes at 124 quads). At k = 5 and 6 the
  overlaps hold for the test frame only, at k = 0 to 4 for any scene
  (`doc/spec.rst`, Stripes and overlap).
- The 15,959 inverters behind the flops' only output QN (2.25 mW) stay
  (`runs/release_1_2.rst`, Inverters behind QN).
- The collapse, the level-1 tap holds and the row buffer's gather and line
  holds are not banked (5.29, 4.64 and 3.19 mW under those units' lane-rate
  gates, `runs/flop_table_1_2.rst`).
- The router's power recovery by sizing kept no change and is not used
  (`runs/release_1_2.rst`).
- Three control mutants survive, equivalent by reasoning only
  (`doc/verification.rst`, Mutants).
- The RVT clock tree's spread at FF at 833 ps was not traced. The LVT tree
  removed it (`runs/release_1_3.rst`).
- The SRAM views are typical only, so SRAM slacks and power are estimates,
  and the drop is static with ideal supplies at the feeds.
- A fault of the four-lane RTL, which is no longer built, was not pursued
  (`doc/verification.rst`).

The macro is flat, so no timing across a hierarchy is left to join.

## Building, testing and sign-off

The test command, which `.ci/run` calls, is

    make ci

It runs the model tests, synthesizes and globally places the design, holds
it to the floorplan and scan targets, runs `signoff run --early` on the
placed DEF and proves the placed netlist equal to the RTL. It then runs
`signoff run signoff/reef_hdrm.toml -D targets=placement --only
lock,design,bench,mutants,coverage,placement,goals` on the detailed
placement, so the outline and throughput goals are judged at every landing.
That variant (`reef_hdrm-placement`) leaves out the layout targets
(`signoff/targets_layout.toml`), which need routes and parasitics. Last, it checks `design_fast.json` and the fast
configuration against `scripts/grade_design.py`, tests the drop-in check,
and places the 1.2 GHz grade for its `signoff run --early`.

With `GRADE` unset the 1.06 GHz grade is built in `build/reef_hdrm`, and
with `GRADE=fast` the 1.2 GHz grade in `build/reef_hdrm_fast` (settings in
`flow/grade_fast.mk`). A stage is redone when the content of the committed
files it reads changes, not their dates.

| command | what it does |
| --- | --- |
| `make signoff` | rebuilds both grades from the RTL, runs the whole sign-off and own checks of each, then `make drop-in` |
| `make signoff-grade` | the same for the grade that `GRADE` selects |
| `SIGNOFF_FLAGS=--record` | makes `make signoff` write the run's figures to `runs/signoff.csv` |
| `SIGNOFF_FLAGS=--release` | makes sign-off admit no open item, as a release run must |
| `make views` | the hand-off views (`doc/integration.rst`) |
| `make layout-picture` | the plan of the final DEF |
| `make scan-shift`, `reset-xprop`, `clock-report`, `hold-buffers` | own checks run by `make signoff` |
| `make drop-in` | the fast grade's LEF and feeds against the 1.06 GHz grade's |
| `make release-1.0` | release 1.0's layout in `build/release_1_0`, for `make hold-buffers` |
| `make path-classes`, `flop-table`, `ring-reset-periods` | setup paths by cause, flops by clock gate, the ring reset run at periods around 833 ps |

The project needs the sign-off command `signoff`: it is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. Its configurations
are `signoff/reef_hdrm.toml` and `signoff/reef_hdrm_fast.toml`, on the
locked limits `signoff/reef_hdrm.limits.toml` and
`signoff/reef_hdrm_fast.limits.toml`, and `design_fast.json` is written from
`design.json` by `scripts/grade_design.py`. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in `tools/README.rst`, and everything that names them lives in
`tools/`. The build also needs OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Verilator, KLayout's Python module and a C compiler.

## Releases

A release is rebuilt and judged by the command in its row, run in a clean
clone with an empty build folder.

| release | rebuild | what it was | release run | record |
| --- | --- | --- | --- | --- |
| 1.0 | `git checkout 2789a80 && make signoff SIGNOFF_FLAGS=--release` | two-lane layout lanes2, RTL at `44e8000` | SIGNOFF PASS, 29 checks | `runs/release.rst` |
| 1.1 | `git checkout 57e3df7 && make signoff SIGNOFF_FLAGS=--release` | 1.0's RTL laid out again for area, power, hold and drop | SIGNOFF FAIL on the listed power goal | `runs/release_1_1.rst` |
| 1.2 | `git checkout f430608 && make signoff SIGNOFF_FLAGS=--release` | lane register banks and power recovery, RTL at `730c917` | SIGNOFF PASS, 29 checks | `runs/release_1_2.rst` |
| 1.3 | `git checkout 1408ea4 && make signoff SIGNOFF_FLAGS=--release` | adds the 1.2 GHz grade | 1.06 GHz grade SIGNOFF PASS, 1.2 GHz grade SIGNOFF FAIL on the listed ring reset run | `runs/release_1_3.rst` |

`runs/README.rst` tables every run that decided something.

## Repository layout

| folder | contents |
| --- | --- |
| `rtl/` | Verilog RTL, top `reef_hdrm` |
| `tb/` | locked testbench, SRAM models |
| `model/` | bit-exact C model |
| `tests/` | vector generator, vectors, model tests |
| `flow/` | constraints, layout settings and scripts, pin file |
| `tools/` | all that names the tools |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, memory map, review table, verification plan, integration notes |
| `runs/` | run table and run records |
