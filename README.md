# Reef-HDRM

Reef-HDRM is the HDR exposure-fusion merger of a phone camera processor. It
takes three aligned exposure brackets (short, reference, long) of 12-bit
linear Bayer quads, rejects ghosts where a bracket disagrees with the
reference, blends the brackets in a three-level Laplacian pyramid under
per-quad weights, and returns one 16-bit linear quad stream to the tone
mapper. It is one flat ASAP7 hard macro, `reef_hdrm`, with ten kit SRAMs,
timed at SS with 5% OCV in two grades of one RTL and one footprint: the
1.06 GHz grade (`clk` at 943 ps) and the 1.2 GHz grade (833 ps). It works
on two color lanes, so it takes one quad every two cycles.

![Layout of reef_hdrm, release 1.2](runs/layout.png)

The layout of release 1.2 (run rel12c, commit `2b1bf2b`), as a plan
(`make layout-picture`): the ten SRAMs in the north row (dark), mirrored in
pairs around their pin channels, the M9 supply straps (brown lines), the
signal pins on the south and west edges (red), and the logic band with its
registers coloured by unit (input and normalization orange, weights red,
row buffer blue, level 0 green, level 1 purple, level 2 cyan, collapse
light orange, output pink; other registers dark grey, logic cells light
grey).

## Release 1.3

Release 1.3 adds the 1.2 GHz grade (`runs/release_1_3.rst`). It is built
from the RTL frozen at `730c917` in the outline, pins, macro placement,
supply grid and feed points of the 1.06 GHz grade, so the parent can take
either into the same place (`doc/spec.rst`, Speed grades;
`doc/integration.rst`, Speed grades). The changes:

- `make GRADE=fast` builds the grade in `build/reef_hdrm_fast`, and
  `signoff/reef_hdrm_fast.toml` signs it off on the locked limits
  `signoff/reef_hdrm_fast.limits.toml` and its own targets. The constraints
  read the period from `REEF_CLK_PERIOD_PS`, and `flow/grade_fast.mk` holds
  what the grade sets differently. With `GRADE` unset the 1.06 GHz grade
  rebuilds equal byte for byte to release 1.2's layout.
- A trial at placement sorted the failing paths by cause first
  (`make path-classes`): at 833 ps 133 endpoints failed, 56 of wire, 58 of
  logic depth and 19 of cell flavor, none at clock gates, SRAM pins or
  ports. Repair reached every class, so the RTL stays at the freeze.
- No SLVT: the cell set of release 1.2 (RVT and LVT) met 833 ps with 21.5 ps
  of setup in hand.
- The clock tree's buffers are LVT. Of RVT buffers at 833 ps the tree was
  balanced at SS but spread the registers over 57.3 ps at FF, and hold
  repair took 9,139 buffers; with LVT buffers the spread is 32.9 ps, the
  hold buffers 3,250 and setup 7.9 ps better.
- Removal in shift mode is repaired to 12 ps on estimated wires, where
  10 ps left 9.1 ps after routing.
- `make drop-in` compares the fast grade's LEF and feed points with the
  1.06 GHz grade's and is seen to fail on a moved pin; `make signoff`
  builds and signs off both grades and runs it.
- The clock report prints the skew over the registers alone beside the
  skew over every sink, which spans the SRAM pins hung ahead on purpose.

The 1.2 GHz grade is not signed off. At 833 ps a `ring_clk` cycle is
12.005 `clk` cycles, and the ring reset run of the locked testbench waits so
long for a falling `ring_clk` edge in the slot cycle it tests that the stripe
drains first; the run then fails its own check that quads keep moving across
the reset. It fails alike on the RTL and both netlists, passed at every
other period tried from 825 to 943 ps, and passes at 833 ps on the RTL and
the final netlist with a taller frames case whose stripe still streams when
the reset comes (`make ring-reset-periods`). It stays listed in
`signoff/pending` with the coverage and mutants checks, which need every
run to pass (`runs/release_1_3.rst`, The ring reset run at 833 ps). Every
other check and target of the grade passed.

The fast grade's candidate is commit `dbd1bc2`, built from the RTL in a
clean clone (run rel13c, layout equal byte for byte to trial t13c).
`make GRADE=fast signoff-grade SIGNOFF_FLAGS=--record` on it gave
**SIGNOFF OPEN reef_hdrm_fast-layout**: 24 checks passed; bench, coverage,
mutants and gatesim are open on the listed ring reset run alone; frozen,
antenna, rebuilt, levels, faults and record had nothing to judge (record
wrote the grade's rows of `runs/signoff.csv`). The own checks passed after
it. Release 1.3 is commit `1408ea4`, which adds these figures.

The release run, `make signoff SIGNOFF_FLAGS=--release` in a clean clone of
`1408ea4` with an empty build folder (run rel13), built both grades from the
RTL, each layout equal byte for byte to its candidate's, and gave
**SIGNOFF PASS reef_hdrm-layout: 29 passed** (record 22 of 22) and
**SIGNOFF FAIL reef_hdrm_fast-layout: 25 passed; failed: bench, coverage,
mutants, gatesim**, the four checks of the listed run, which `--release`
does not admit (`runs/release_1_3.rst`, Release run). The own checks of both
grades and `make drop-in` passed. So the 1.06 GHz grade is signed off again
from `1408ea4`, and the 1.2 GHz grade is not signed off. Release 1.3 stays
buildable from its commit: `git checkout 1408ea4` and `make signoff
SIGNOFF_FLAGS=--release` repeat that run.

## Release 1.2

Release 1.2 recovers power at its causes (`runs/release_1_2.rst`). A table
of the flops by the gate that clocks them (`make flop-table`) showed that
the engines' lane-rate gates clocked 16,752 of the 22,197 flops, 30.2 of
the flops' 33.5 mW, although a lane's value changed in only 4.5 to 12.8% of
the cycles outside level 0. Those flops are lane registers, pairs that both
move at every run edge and hold the two lanes in turn. The changes:

- the longest lane registers are banked by lane: each lane's bank is
  clocked only at its own lane's load edges behind a gate of its own, and
  the logic reads the current lane's bank (`doc/spec.rst`, Lane register
  banks; `rtl/hdrm_lane_bank.v`). The plan was reviewed before the RTL
  changed (`doc/design_review.rst`, P-1 to P-5);
- three level-2 registers loaded once a slot at most get gates of their own;
- a power recovery stage after the routed ECO takes out setup-repair
  buffers that setup does not need (`flow/power_recover.tcl`);
- the outline is held at release 1.1's, which the parent's floorplan and
  supply feeds expect (`REEF_OUTLINE`).

The RTL freeze moves to commit `730c917`, the banked RTL, because the flop
table of release 1.1 is a report that the RTL itself set the power.
Synthesis could not take the 15,959 inverters behind the flops' only output
QN into the logic: registers stored in the complement fail sign-off's rtl
check, and nothing else keeps every register (`runs/release_1_2.rst`,
Inverters behind QN).

The candidate is commit `2b1bf2b`, built from the RTL in a clean clone
(run rel12c). `make signoff SIGNOFF_FLAGS=--record` on it gave
**SIGNOFF PASS reef_hdrm-layout**: 28 checks passed; frozen, antenna,
rebuilt, levels, faults and record had nothing to judge (record wrote
`runs/signoff.csv`). The own checks passed after it. Power on the workload
is 94.01 mW against the 100 mW target (102.51 mW on 1.1). Release 1.2 is
commit `f430608`, which adds the figures of that run.

The release run, `make signoff SIGNOFF_FLAGS=--release` in a clean clone of
`f430608` with an empty build folder, built every stage from the RTL to the
hand-off views and gave **SIGNOFF PASS reef_hdrm-layout: 29 passed**
(frozen, antenna, rebuilt, levels and faults not applicable), with the
record check's 22 figures equal to rel12c's, and the own checks passed after
it (`runs/release_1_2.rst`, Release run). Release 1.2 is signed off. It
stays buildable from its commit: `git checkout f430608` and `make signoff
SIGNOFF_FLAGS=--release` repeat that run.

## Release 1.1

Release 1.1 is the RTL of release 1.0 laid out again, to give back area and
power and to widen the hold and static-drop margins (`runs/release_1_1.rst`).
Only layout settings and scripts, the supply feeds and the project's own
configuration changed:

- the scan chains are stitched again after the clock tree, in the tree's
  order, so that 96.9% of the links join flops of one clock leaf
  (`flow/scan_restitch.tcl`); hold buffers on scan links fell from 5,416 to
  16;
- the routed ECO times each corner on its own SPEF, as sign-off does, and
  its hold figure matched sign-off's to 0.1 ps;
- the M5 and M6 supply straps stand 5.4 um apart, derived in
  `doc/spec.rst` (Supply grid), and the parent feeds the M9 straps on a
  43.2 um grid, a quarter of release 1.0's points (`doc/integration.rst`,
  Power);
- the clock tree's leaves aim at a 65 ps slew with the skew held to 20 ps.

The candidate is commit `028f8aa` (layout rel11, equal byte for byte to
trial r11d, built from the RTL in a clean clone). `make signoff
SIGNOFF_FLAGS=--record` on it gave **SIGNOFF OPEN
reef_hdrm-layout**: 27 checks passed, the goals check is open on the one
listed item, the power target, and frozen, antenna, rebuilt, levels, faults
and record had nothing to judge (record wrote `runs/signoff.csv`). The own
checks passed after it, among them the hold buffers on scan links against
release 1.0. Its figures are those of `runs/release_1_1.rst`.

The release run, `make signoff SIGNOFF_FLAGS=--release` in a clean clone of
`57e3df7` with an empty build folder, rebuilt layout rel11 byte for byte and gave
**SIGNOFF FAIL reef_hdrm-layout: 28 passed; failed: goals** (`runs/release_1_1.rst`, Release run). The power target is missed
and listed (below, Open), and `--release` admits no open item, so release
1.1 is not signed off; every other check passed. It stays buildable from its
commit: `git checkout 57e3df7` and `make signoff SIGNOFF_FLAGS=--release`
repeat that run.

## Release 1.0

The previous release, 1.0, is commit `2789a80`. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of it built every stage from
the RTL to the hand-off views and gave **SIGNOFF PASS** (29 checks passed;
frozen, antenna, rebuilt, levels and faults not applicable), and the own
checks passed after it (`runs/release.rst`). It stays buildable from its
commit: `git checkout 2789a80` and `make signoff SIGNOFF_FLAGS=--release`
repeat that run; `make release-1.0` on a later commit builds its layout alone
in `build/release_1_0` with that commit's scripts (its DEF and netlist came
out equal byte for byte), for the comparisons of `make hold-buffers`.

## Targets and results

Both grades of release 1.3 are built from the RTL at `730c917` with the
scripts of release 1.3. The 1.06 GHz grade's figures are release 1.2's, which it repeats byte for byte:
they come from the whole sign-off run rel12c (commit `2b1bf2b`) and the own
checks of the same `make signoff`, and the release runs of `f430608` and
of `1408ea4` (release 1.3) gave the same figures. The 1.2 GHz grade's figures come from
its whole sign-off run rel13c (commit `dbd1bc2`, layout equal to trial t13c)
and the own checks after it. Release 1.1 figures come from its whole run
(rel11) and release 1.0 figures from its release run; the verdict row is
each release's release run. The SRAM views are typical only, so slacks at
SRAM pins and the SRAM power are estimates.

| target | goal: 1.06 GHz grade / 1.2 GHz grade | 1.06 GHz grade (releases 1.3 and 1.2) | 1.2 GHz grade (release 1.3) | release 1.1 | release 1.0 | source |
| --- | --- | --- | --- | --- | --- | --- |
| verdict | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks (`--release` on `1408ea4`, as on `f430608`) | SIGNOFF FAIL with `--release` on `1408ea4`: 25 passed, bench, coverage, mutants and gatesim on the listed ring reset run; not signed off | SIGNOFF FAIL with `--release`, power listed | SIGNOFF PASS, 29 checks | release run |
| power on the workload at TT | at most 100 mW / at most 112 mW (goals) | 94.01 mW | 107.46 mW | 102.51 mW | 103.56 mW | whole run, power |
| setup, `clk` | 943 ps / 833 ps at SS, 5% OCV, 30 ps uncertainty; at least +20 ps / +10 ps (goals) | +37.7 ps | +32.0 ps | +41.1 ps | +28.1 ps | whole run, slack |
| hold and removal | met at every corner and mode; at least +10 ps at FF in both modes (goals) | +14.2 ps at FF in both modes | +13.9 ps at FF in both modes | +12.0 ps | +5.3 ps | whole run, slack |
| placed cells | at most 85,000 / 95,000 (goals) | 82,161 (74,064 after synthesis) | 85,485 (77,172 after synthesis) | 83,959 | 88,816 | whole run, placement |
| hold buffers on scan links | at most half of 1.0's | 98 of 2,800 hold buffers | 46 of 3,250 | 16 of 2,519 | 5,416 of 7,629 | `make hold-buffers` |
| static IR drop | 3% per rail (limit), 2.5% (goal), feeds on a 43.2 um grid | 1.39% VDD, 1.38% VSS, 120 feed points a net | 1.35% VDD, 1.42% VSS, the same feeds | 1.28%, 1.55% | 2.66%, 2.77% (405 and 378 points) | whole run, ir |
| sustained throughput, W = 256, 64, 16 | at least 0.47 quads a cycle (goals) | 0.5000, 0.5001, 0.5010 | the same | the same | the same | whole run, bench |
| whole stripe, first input to last output | none; formula in `doc/spec.rst` | 0.3984 at 32 rows, 0.4846 at 256 rows | the same | the same | the same | whole run, bench |
| stall bound | `in_ready` low at most 3 cycles after `out_ready` | 1 cycle | 1 cycle | 1 cycle | 1 cycle | whole run, bench |
| routing, DRC, LVS | clean | 0 router violations; DRC deck clean in the judged rules; LVS passed | 0 router violations; DRC deck clean in the judged rules; LVS passed | clean | clean | whole run |
| equivalence | netlists equal to the RTL | routed netlist equal to the synthesized one and to the RTL | routed netlist equal to the synthesized one and to the RTL | equal | equal | whole run, equiv and rtl |
| bench on the RTL | every run passes | passed, 12 runs | 11 of 12 runs; the ring reset run fails at 833 ps (listed) | passed | passed | whole run, bench |
| gate-level bench | every run passes | 24 of 24 | 22 of 24; the ring reset run at 833 ps fails on both netlists (listed) | 24 of 24 | 24 of 24 | whole run, gatesim |
| coverage and mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | 100% of lines, 99.8% of branches; 30 of 30 and 17 of 20 | not run: they need every run to pass (listed); the RTL is the 1.06 GHz grade's | 100%, 99.8%; 29 of 30, 18 of 20 | 99.6%, 99.4%; 29 of 30, 18 of 20 | whole run |
| outline | die at most 61,602 um2 (goal) | die 333.072 x 184.950 um, core 328.752 x 180.630 um | the same | the same | the same | whole run, goals |
| drop-in | the fast grade's LEF and feeds equal the 1.06 GHz grade's | reference | equal: size, 260 pins with 352 shapes, 240 feed points | | | `make drop-in` |
| SRAM clock offset | at least 40 ps ahead of the interface flops at FF | 62.8 ps smallest (`u_row_r0`, `u_row_r1`) | 57.7 ps smallest (`u_row_r0`) | 50.0 ps | 57.8 ps | `make clock-report` |
| clock tree | clock-pin slew at TT at most 60 ps | registers 526.1 to 588.2 ps at SS, skew 62.1 ps at SS and 29.2 ps at FF; slew 43.3 ps at TT | LVT buffers; registers 443.5 to 478.9 ps at SS, skew 35.4 ps at SS and 32.9 ps at FF; slew 40.0 ps at TT | builder: skew 14.1 ps; slew 42.6 ps | builder: skew 23.7 ps | `make clock-report`, whole run clocks |
| SLVT share | at most 35% of cells | 0% (RVT 84.2%, LVT 15.8%) | 0% (RVT 76.7%, LVT 23.3%) | 0% | 0% | `check_slvt.py` |
| scan | 8 chains, shift through all | 8 chains (3,116 x 6, 3,117, 375), 22,188 flops, every flop in place | the same | the same | the same | `make scan-shift` |
| wire length | | 651,728 um | 659,425 um | 639,077 um | 663,334 um | whole run, routing |

The clock tree row of 1.3 gives `make clock-report`'s arrivals over the
registers alone, with the derates of the constraints; the tree builder's own
figure for the 1.06 GHz grade was 14.8 ps of skew at SS (508.6 to 523.4 ps).

Three figures of release 1.2 are worse than 1.1's, each within its limit:
the VDD drop (1.39% against 1.28%), whose worst point is now a branch
buffer of the collapse gate's clock tree in the channel below the SRAM row;
the hold buffers on scan links (98 against 16), because the bank gates cut
the tree into more leaves and 96.5% of the links lie within one leaf
against 96.9%; and the wire length (+2.0%), for the lane selects and the
trees of nine more gates. The tree's latency at SS grew from 431.9–446.0 ps
to 508.6–523.4 ps for the same reason (`doc/integration.rst`, SRAM clocks).

## State

RTL freeze: the RTL is frozen at commit `730c917`, the banked RTL of
release 1.2, from which both grades of release 1.3 are built; releases 1.0
and 1.1 were built from `44e8000`. The freeze
moved because the flop table of release 1.1 (`runs/release_1_2.rst`) showed
that the lane registers of the RTL set the power. A change to `rtl/` needs
a reason from a report, a review or a failing test.

Closed:

- Release 1.3 (`1408ea4`): the 1.06 GHz grade SIGNOFF PASS with `--release`
  from a clean checkout, again, with its own checks; the 1.2 GHz grade's
  release run failed on the listed ring reset run alone
  (`runs/release_1_3.rst`, Release run).
- The 1.2 GHz grade's targets on the candidate: setup at least +10 ps,
  hold at least +10 ps in both modes, power at most 112 mW, placed cells at
  most 95,000, the static drop with the feeds of 1.1, the SLVT share, and
  the own checks (scan shift, four-state reset, clock report, floorplan,
  hold buffers), each in the table above; and every sign-off check but the
  four that the ring reset run stops (below, Open).
- Drop-in: the fast grade's LEF and feed points equal the 1.06 GHz
  grade's (`make drop-in`, seen to fail on a moved pin).
- The 1.06 GHz grade rebuilt from the scripts of release 1.3 is equal byte
  for byte to release 1.2's layout.
- Release 1.2 (`f430608`): SIGNOFF PASS with `--release` from a clean
  checkout, own checks passed (`runs/release_1_2.rst`, Release run).
- Release 1.2 targets met on the candidate: power at most 100 mW, placed
  cells, hold in both modes, setup, the static drop with the feeds of 1.1,
  and hold buffers on scan links (each in the table above), each judged by
  sign-off's goals check or by `make hold-buffers`. The power row of 1.1
  is off `signoff/pending`.
- Release 1.1 (`57e3df7`): every target but power met; its release run
  failed on the listed power goal alone (`runs/release_1_1.rst`).
- Release 1.0 (`2789a80`): SIGNOFF PASS with `--release` from a clean
  checkout, own checks passed (`runs/release.rst`).
- Lane register banks: the plan and the requirements were reviewed before
  the RTL changed (`doc/design_review.rst`, P-1 to P-5), the twelve runs of
  the locked testbench pass on the RTL in four-state simulation and on both
  netlists, and the flop table before and after is in `runs/release_1_2.rst`.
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
  the figure (`runs/lanes.rst`, `doc/spec.rst`). Release 1.2 places 82,161.
- Bit-exact C model, vector generator and model tests (`make model-test`).
- Self-checking testbench with twelve runs, now locked with the SRAM models,
  including stalls in both cycles of a slot at every column, each reset
  alone in either cycle of a slot and a 256-row stripe. Coverage and mutants
  pass in CI.
- Constraints by mode, synthesis, an outline derived from the synthesized
  area and held since release 1.1, pins, power grid and supply feeds written from the DEF, scan chains
  stitched by location and again by clock leaf, placement, clock tree with
  the SRAM clocks hung ahead of their flops, routing, a routed ECO on
  per-corner parasitics, power recovery after it, fill, GDS and hand-off
  views. CI holds the placed
  design to its targets, runs `signoff run --early`, proves the placed
  netlist equal to the RTL and judges the outline and throughput goals.
- Own checks beside sign-off, each seen to fail once: scan shift through all
  eight chains on the routed netlist, four-state reset simulation, clock
  skew, insertion delay and SRAM clock offsets, floorplan and pin order,
  SLVT share, hold buffers on scan links against release 1.0
  (`doc/verification.rst`).

Open:

- The 1.2 GHz grade is not signed off: the locked testbench's ring reset
  run fails at 833 ps on the RTL and both netlists, because at 12.005 `clk`
  cycles a `ring_clk` cycle it cannot place its reset in the slot cycle it
  tests before the stripe drains. The run and the bench, gatesim, coverage
  and mutants items that it stops stand in `signoff/pending`; the run
  passes at every other period tried from 825 to 943 ps, and at 833 ps with
  a frames case of 256 x 32 quads a stripe (`make ring-reset-periods`). Coverage and mutants of the RTL are judged
  in the 1.06 GHz grade's sign-off only.
- The RVT tree's spread at FF at 833 ps (57.3 ps over the registers) was
  not traced past the units whose branches arrive early; the LVT tree
  removed it.
- The 15,959 inverters behind the flops' only output QN (2.25 mW) stay:
  synthesis stores a register in the complement only when it may also merge
  and drop registers, and sign-off's rtl check then finds 16,001 registers
  whose next states differ from the RTL (`runs/release_1_2.rst`).
- The lane registers of the collapse, the level-1 tap holds and the row
  buffer's gather and line holds are not banked yet; they draw most of the
  5.29, 4.64 and 3.19 mW still under the lane-rate gates of those units
  (flop table of release 1.2).
- The router's own power recovery (sizing down) is not used: on this design
  it took back all of its changes at every margin tried.
- Three mutants survive in the draw of release 1.2: the load enables of
  `early_macro` and `d1_row` in `hdrm_level2` and bit 3 of the next
  `line_count` in `hdrm_row_buffer`, each argued equivalent by reasoning
  (`doc/verification.rst`); sign-off had proved the first equivalent on
  release 1.1.
- Stripe seams: at `filter_k` = 7 no overlap that a stripe can carry hides
  the row filter's restart. In the model's stripe test 5,413 samples differ
  from the whole-frame merge by up to 5 codes at 124 quads of overlap
  (`model-stripe` in `signoff/pending`). At k = 5 and 6 the specified
  overlaps hold for the test frame only, because they rest on the filter's
  cap; a scene with no low score past a stripe edge can show a seam there
  (`doc/spec.rst`, Stripes and overlap). k = 0 to 4 hold for any scene with
  the overlaps given there.
- The SRAM views are typical only, so every slack at an SRAM pin and the
  SRAM power are estimates; the drop is static with ideal supplies at the
  feeds.
- The new stall runs found a fault of the four-lane RTL (a stripe run twice
  back to back), which is no longer built, so it was not pursued
  (`doc/verification.rst`).

The level is flat and the only one, so there is no flat timing across a
hierarchy to join.

## Sign-off and tools

The project needs the sign-off command `signoff`: it is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. The 1.06 GHz
grade's configuration is `signoff/reef_hdrm.toml` with the locked limits
`signoff/reef_hdrm.limits.toml`, and the 1.2 GHz grade's is
`signoff/reef_hdrm_fast.toml` with `signoff/reef_hdrm_fast.limits.toml`.
`design_fast.json`, the fast grade's design description, is written from
`design.json` by `scripts/grade_design.py`, and CI checks that it is. The synthesis, layout, simulation and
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
| `scripts/` | own checks that stand beside sign-off, counts of hold buffers, scan links and power by group, the flop table and clock levels, supply feeds, layout picture |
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
-D targets=placement --only lock,design,bench,mutants,coverage,placement,goals`
with the DEF of the detailed placement in place of the final one, so that the
outline goal and the throughput goals of the locked limits are judged at
every landing. It then checks `design_fast.json` and the fast configuration
against `scripts/grade_design.py`, runs the drop-in check's own test, and
synthesizes and places the 1.2 GHz grade and runs its `signoff run --early`. The layout targets of release 1.2
(`signoff/targets_layout.toml`) need routes and parasitics, so that variant
of the configuration (`reef_hdrm-placement`) leaves them out.

`make signoff` rebuilds both grades from a clean checkout to GDS and the
hand-off views, one after the other, runs the whole sign-off of each
(variants `reef_hdrm-layout` and `reef_hdrm_fast-layout`) and then the own
checks of each, among them `make hold-buffers`, which builds release
1.0 from its commit for the comparison, and ends with `make drop-in`;
`make signoff-grade` does the same for the grade that `GRADE` selects;
`make signoff SIGNOFF_FLAGS=--record` writes the run's figures to
`runs/signoff.csv`. `make views` writes the hand-off views alone
(`doc/integration.rst`), `make GRADE=fast views` those of the 1.2 GHz grade,
and `make path-classes` sorts the setup paths of a grade by cause. `make flop-table` tables the flops by clock gate
on the workload from the synthesized netlist and a sign-off power table
(`FLOP_TABLE_POWER`), and `scripts/clock_levels.py` gives the clock tree's
power by level. Each stage depends on a digest of the committed
files that it reads, so a stage is redone when their content changes, not
their dates.

The project needs the sign-off command `signoff`, which is the project's
sign-off and judges every check that it makes, the tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator, KLayout's Python module (for the picture) and a C
compiler.
