# Dresden-DWE

Dresden-DWE is the anisotropic dewarp engine of a four-camera fisheye vision
SoC. For every output pixel, setup interpolates a source position and the
local Jacobian from a 16-pixel warp mesh and derives an elliptical footprint
(pyramid level, up to four probes along the major axis, probe step). A
dispatcher hands the footprints to four gather-filter lanes. Each lane reads
2x2 texel quads from its four-bank tile cache, filters them bilinearly and
normalizes the weighted sum, and a 32-entry reorder buffer returns the pixels
in raster order, two per beat. The block is built in ASAP7 for 1.06 GHz
(0.943 ns) as the top `dwe_top` with two hardened partition masters,
`dwe_lane` (placed four times) and `dwe_setup`. Setup evaluates one pixel per
cycle (`SETUP_PIXELS` = 1), so the block delivers one pixel per cycle on hits
and at 4:1.

The block is delivered in two revisions with the same outline, pins and
registers. The ECO revision adds ECO A (round half to even in the lane's
normalize stage) and ECO B (the dispatcher passes over a lane without
credit) to the frozen routed databases of the base revision.

![dwe_top routed](doc/images/dwe_top_routed.png)

The routed top of run C2 (commit `185073d`), drawn from its final DEF by
`doc/images/draw_layout.py` (`make images`). The L of 449.28 x 224.64 um has
its notch at the upper right. Setup and LANE0 are in the upper row, TOP-W
with the dispatcher, reorder buffer and miss arbiter is at the west end of
the spine, and LANE1 to LANE3 are in the lower row. The top's own wiring is
drawn in full colour and the partitions' wiring dimmed. The routed
partitions and the placed levels, all of run C2, are in `doc/images/`.

## Results

Every measured figure is from release 1.0, run C2 at commit `185073d`,
unless its row also names run G1 of release 1.1 (`runs/power.rst`). C2 is
one `make signoff` from a clean checkout that built both revisions, and it
repeated every figure first recorded in L10 and S8 (`fe2b6ed`), T14
(`060497f`), EA4 (`fe47b54`) and EB4 (`ff375c3`). The run column names C2
and, in parentheses, those earlier runs. The power goals are those of
release 1.1, and every other limit is that of release 1.0. Setup slack is at
SS (0.63 V, 100 C) with 5% OCV, and hold at FF. The ECO revision uses the
base revision's setup partition unchanged.

| target | limit | base revision | ECO revision | run, commit |
|---|---|---|---|---|
| hit throughput | 990 pixels per kcycle | 1000 | 1000 | C2 `185073d`, sign-off bench at every level |
| 4:1 throughput | 990 pixels per kcycle | 1000 | 1000 | C2 `185073d`, sign-off bench at every level |
| 4:1 probes | 3960 per kcycle | 4000 | 4000 | C2 `185073d`, sign-off bench at every level |
| lane hit latency, input register to accumulator | 12 cycles (budget 9) | 9, asserted in the lane | 9, asserted in the lane | C2 `185073d`, every bench run |
| RTL lines and branches reached by the bench | 90% each | 100% at every level, no exclusion | 100% at both levels | C2 `185073d` |
| mutants caught, all and control draws | 26 of 30, 14 of 20 | lane 30 and 18, setup 29 and 18, top 30 and 16 | lane 30 and 17, top 30 and 16 | C2 `185073d`, with the ECO lane's control draw from EA2 and the ECO top's from the bench of `d8466f8` (29 of 30 in C2) |
| lane cells (synthesized) | 48,000 x 1.5 | 27,152 (plan 24,000) | 27,356 | C2 `185073d` (L10, EA4) |
| setup cells (synthesized) | 44,000 x 1.5 | 34,561 (plan 22,000) | as base | C2 `185073d` (S8) |
| top cells (synthesized, own logic) | 18,000 x 1.5 | 13,221 (plan 9,000) | 13,676 | C2 `185073d` (T14, EB4) |
| lane setup and hold slack, extracted | 0 | +27.6 ps (SS), +6.3 ps (FF) | +27.8 ps, +6.6 ps | C2 `185073d` (L10, EA4) |
| setup partition setup and hold slack, extracted | 0 | +24.5 ps (SS), +3.9 ps (FF) | as base | C2 `185073d` (S8) |
| top setup and hold slack, extracted | 0 | +11.8 ps (SS), +6.2 ps (FF) | +12.0 ps, +6.3 ps | C2 `185073d` (T14, EB4) |
| flat setup and hold slack across the levels | 0 | +11.8 ps (SS), +3.9 ps (FF) in C2; +23.4 ps, +1.2 ps in G1 | fails by 33.0 ps at SS in C2 (core reset into lane 3); +2.8 ps, +1.2 ps in G1 | `make flat-timing` in C2 `185073d` (L10, S8, T14); `make flat-timing`, `make flat-timing-eco` in G1 `88611d6`, ECO B `e4f7851` |
| static IR drop, lane / setup | 0.5% | 0.31% / 0.38% | 0.31% / as base | C2 `185073d` (L10, S8, EA4) |
| static IR drop, top | 2.5% (3.0% over the levels) | 2.19% (2.57% with a partition's) | 2.19% (sum not run) | C2 `185073d` (T14, EB4), check-targets |
| port-register skew (SS), lane / setup / top | 47.1 ps | 28.1 ps / 22.0 ps / 31.7 ps | passes, figure not recorded | C2 `185073d` (L10, S8, T14, EA4, EB4) |
| clock-pin slew at TT, setup / top | 60 ps | 51.8 ps / 49.2 ps (0 of 4,068 top pins over) | top passes, figure not recorded | C2 `185073d` (S8, T14, EB4) |
| signal slew at SS, top | 320 ps | no pin over | no pin over | C2 `185073d` (T14, EB4) |
| top global route and detailed route | 0 overflow, 0 markers | 0 overflow, 0 markers after each ECO round | 0 markers after the ECO round | C2 `185073d` (T13, T14, EB4) |
| DRC beyond a stock block's classes | 0 | lane 0, setup 0, top 0 | lane 0, top 0 | C2 `185073d` (L10, S8, T14, EA4, EB4) |
| die outline | 2:1 L with the notch, at most 112,000 um2 | 449.28 x 224.64 um, 100,926 um2 | the same (`[frozen]` check) | C2 `185073d` (T14, EB4) |
| starting utilization, lane / setup | 44%, 52% | 43.83%, 51.99% | not run (floorplan frozen) | `make check-targets` in C2 `185073d` (L10, S8) |
| plain channel width, top | 10 um | 4.34 um | not run (floorplan frozen) | `make check-targets` in C2 `185073d` (T14) |
| SLVT share | 25% of cells | lane 12.2%, setup 4.8%, top 0.26% | not run | `make check-targets` in C2 `185073d` (L10, S8, T14) |
| scan shift through every chain | every chain | lane 2 of 2, setup 2 of 2, top 12 of 12 (with the partitions' chains) | not run | `make scan-shift` in C2 `185073d` |
| four-state reset | no unknown control output | lane 5 of 5, setup 3 of 3, top 6 of 6 known | not run | `make reset-four-state` in C2 `185073d` |
| ECO A margin at the normalize stage | 500 ps (200 ps in release 1.0) | 750.4 ps, 166.0 um2 free (L10); 755.9 ps, 184.7 um2 free (L11) | | `make eco-margins-dwe_lane` on L10 `fe2b6ed` and on L11 (G1, `88611d6`) |
| ECO equivalence to the patched RTL | proved | | lane and top proved | C2 `185073d` (EA4, EB4) |
| ECO disturbance, lane master | 300 cells added or moved | | 69 added, 0 moved, 1 removed | C2 `185073d` (EA3, EA4) |
| ECO disturbance, top | 300 cells added or moved | | 252 added, 0 moved, 164 removed, 1 resized | C2 `185073d` (EB4) |
| power at TT on the bench's workload, lane | 21.9 mW (release 1.1) | 25.21 mW in C2; **20.81 mW** in L11 | 25.20 mW in C2; **20.82 mW** in EA5 | C2 `185073d`; G1 `88611d6` (L11, EA5) |
| power at TT on the bench's workload, setup | 21.0 mW (release 1.1) | 28.17 mW in C2; **19.99 mW** in S9 | as base | C2 `185073d`; G1 `88611d6` (S9) |
| power at TT on the bench's workload, top | 113.0 mW (release 1.1) | 133.39 mW in C2; **107.60 mW** in T15 | 133.42 mW in C2; **107.69 mW** in EB5 (power run) | C2 `185073d`; G1 `88611d6`, ECO B `e4f7851` (T15, EB5) |
| sign-off verdict (release 1.0 limits) | `SIGNOFF PASS` | lane, setup and top PASS | ECO lane and ECO top PASS | C2 `185073d` (L10, S8, T14, EA4, EB4) |
| sign-off verdict (release 1.1 limits, with the power goals) | `SIGNOFF PASS` | lane (L11) and setup (S9) PASS, 29 checks each; top (T15) 29 checks pass, `levels` fails on the partitions' first G1 runs. In C5: lane and setup PASS, 28 checks each; the new top fails `slack`, `clocks` and `record` (26 pass) | ECO lane (EA5) PASS, 30 checks; ECO top (EB5) 30 checks pass, `levels` fails as the top's. In C5: ECO lane PASS, 29 checks; ECO top not built | G1 `88611d6`; C5 `58308d3` |

Sign-off figures are in `runs/signoff.csv`, the run table is
`runs/runs.rst` and key report lines are in `runs/excerpts/`. The account of
how each level reached sign-off is in `runs/history.rst`.

## Status

Release 1.0 at commit `185073d` has its base revision signed off and its
ECO revision not. Run C2 built it from a clean checkout and gave `SIGNOFF
PASS` at `dwe_lane`, `dwe_setup`, `dwe_top`, `dwe_lane_eco` and `dwe_top_eco`
against the limits of release 1.0, which had no power goals, and the
project's checks passed on the base revision. On the ECO revision the
project's flat timing fails by 33.0 ps at SS in the functional mode (the core
reset register into lane 3's victim pointer). Every figure in the table above
is C2's unless its row names run G1.

Release 1.1 is open. What stands:

- **Built in the working build (G1):** the SRAM clock gating (`88611d6`) and
  ECO B's buffer for a frozen net's new loads (`e4f7851`). The lane (20.81
  mW), setup (19.99 mW) and the ECO lane (20.82 mW) meet their power goals
  with `SIGNOFF PASS`. The top (107.60 mW) and the ECO top (107.69 mW) pass
  29 and 30 checks and fail only `levels`, which read the partitions' first
  G1 runs.
- **Since G1:** the ECO routes take the wires of nets that join their pin
  beyond a global-routing cell line before they route (`39008ae`, the cause
  of the DRT-1231 stops), and a fabric reset no longer lets an old status
  snapshot through (`10a9742`, bench run `fabric_reset_status`). The status
  fix changes the top's netlist, so the top and ECO B are laid out again.
- **Clean checkout (C5, `58308d3`):** `dwe_lane`, `dwe_setup` and
  `dwe_lane_eco` give `SIGNOFF PASS` with G1's figures. The new top fails
  `slack` (hold -4.8 ps at SS on one scan endpoint), `clocks` (one port
  register 47.7 ps from the mean against 47.15 ps) and `record` (cell area
  2.3% over its recorded figure), and passes the other 26 checks. Scan shift
  and the four-state reset pass at every level, and flat timing fails on the
  same hold endpoint. ECO B's round was stopped, so the ECO top was not built
  (`runs/clean_signoff.rst`, `runs/excerpts/signoff_C5.txt`).
- **After C5:** the top's ECO rounds buffer each endpoint below the hold
  margin on the extracted routes before the repair, which judged the missed
  endpoint by its placement estimate, and give a port register clocked
  more than 40 ps before the mean a clock buffer (`c697e11`). T16 ran one
  such round on C5's final ECO database: hold +5.8 ps, setup +6.2 ps and
  port-register skew 30.8 ps in sign-off's `slack` and `clocks`, both of
  which pass. No whole run holds the change yet.
- **Open:** one clean `make signoff` of the current commit with `SIGNOFF
  PASS` at all five levels and the project's checks passing on both
  revisions, the top's recorded figures renewed on its new layout, then
  `make views` and the release mark. doc/integration.rst still gives release
  1.0's figures.

The release check of 1.0 (C3) failed on a race between the project's checks
under `make -j`, fixed in `e0d4cbd`. Power and the macros' timing before and
after the gating are in `runs/power.rst`.

## Tools

- `signoff`, the sign-off command installed on the machine (`signoff help`)
- Yosys with read_slang
- OpenROAD, and OpenSTA (`sta`) for the hand-off SDC check
- KLayout, for the GDS, and its Python module with the DejaVu Sans font (Debian `fonts-dejavu-core`) for the pictures
- Verilator and Icarus Verilog, with `tclsh` for the gate-level checks
- Python 3 with pytest
- rumur and a C compiler, for `make model` only

The ASAP7 platform and its fakeram macros are read from
`$FLOW_HOME/platforms/asap7`.

## Using it

The test command, which CI runs:

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants`
at every level, the lane testbench's clear-behind-hit case and its spoiled
inputs (`make lane-c2`, `make lane-c2-test`), the top abstract's notch check on
its bad inputs (`make abstract-check-test`), synthesis and placement of the
lane with its floorplan check, and `signoff run --early` at every level.

| target | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` at every level (`bench-LEVEL` for one) |
| `make early` | `signoff run --early` on the lane's placed database and on the synthesized netlists of setup and the top |
| `make model-test` | the reference model's unit tests |
| `make model` | the two Murphi models of the tile protocol (not in CI) |
| `make synth` | the three synthesized netlists |
| `make LEVEL.global` | a level through global placement and the scan stitch |
| `make place` | every level placed, with reports and pictures under `build/LEVEL/reports` (`LEVEL.place` for one) |
| `make LEVEL.check` | the placed level held to the floorplan and scan targets (`check_floorplan` for every level) |
| `make LEVEL.final` | a level through clock tree, routing, ECO stage, fill and GDS |
| `make dwe_lane.views`, `make dwe_setup.views` | the partition's LEF and Liberty views for the top, one corner a session |
| `make signoff` | every level to GDS, the whole sign-off run of each, the project's own checks, and the ECO revision's layout and sign-off runs. Steps run side by side under `-j`, and the recipe fails at its end if any step failed |
| `make eco-layout` | the ECO revision's lane and top on the base revision's routed databases (`dwe_lane.eco`, `dwe_top.eco`) |
| `make eco-check` | the ECO revision's RTL (patched copy of `rtl/`), its benches and their spoiled inputs |
| `make eco-margins` | slack and free area at the stages that the two ECOs change |
| `make views` | the hand-off views of both revisions in `build/views/base` and `build/views/eco` (GDS, LEF, Liberty, netlist, SPEF per corner, resolved SDC by mode). `views-base`, `views-eco` and `views-REVISION-LEVEL` make a part of them |
| `make scan-shift`, `make reset-four-state` | the scan shift and four-state reset simulations of the final netlists, on the cell models that `make gate-sim-cells` writes once |
| `make flat-timing`, `make check-targets` | flat timing of the hierarchy, and the targets that `signoff` does not measure |
| `make abstract-check-test`, `make gate-sim-cells-test`, `make scan-shift-test`, `make reset-four-state-test`, `make targets-test`, `make eco-margins-test`, `make eco-disturbance-test`, `make eco-test`, `make views-sdc-test` | the project's checks on spoiled inputs, each of which must fail for its own reason |
| `make images` | the pictures in `doc/images` from the final and placed databases (by hand, not in sign-off or CI) |
| `make power-sources` | the top's IR feed points from its floorplan (a committed, generated file) |
| `make clean` | empties `build/` |

| variable | default | sets |
|---|---|---|
| `THREADS` | 4 | threads of the sign-off runs of `make bench` and `make early` (CI passes 8) |
| `ROUTE_THREADS` | 7 | router threads of every route and ECO stage |
| `SIGNOFF_THREADS` | 8 | threads of each sign-off run in `make signoff` |
| `SIGNOFF_SIDE_THREADS` | `SIGNOFF_THREADS` | threads of the sign-off runs that go beside a layout |
| `SYNTH_CPUS` | 0-3 | CPUs that synthesis is pinned to |

Release 1.0 was built on this machine with
`make -j3 ROUTE_THREADS=12 SIGNOFF_THREADS=12 SIGNOFF_SIDE_THREADS=4 signoff`
in 4 h 37 min.

`build/` is scratch. Every stage is redone when the content of its inputs
changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), interface, design review, integration notes, protocol models |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the two functional ECOs as patches on the frozen RTL, with their make rules |
| `tb/` | the self-checking top-level testbench, the lane-level testbench in `tb/lane/`, the ECO benches in `tb/eco/` |
| `model/` | the bit-exact reference model, its tests, the case generator, the Murphi models |
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and GDS scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, flat timing, targets, ECO margins) and the hand-off view scripts |
| `runs/` | the run table, the run records and the sign-off history |
