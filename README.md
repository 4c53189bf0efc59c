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

The routed top of run C6 (commit `4fa4762`), drawn from its final DEF by
`doc/images/draw_layout.py` with the arguments of `make images`, run by hand
on C6's build. The L of 449.28 x 224.64 um has its notch at the upper right.
Setup and LANE0 (placed flipped, FS) are in the upper row, TOP-W with the
dispatcher, reorder buffer and miss arbiter is at the west end of the spine,
and LANE1 to LANE3 are in the lower row. The top's own wiring is drawn in
full colour and the partitions' wiring dimmed. The routed partitions and the
placed levels, all of run C6, are in `doc/images/`. The release run C7 wrote
the same final DEFs and placed databases at every level, byte for byte.

## Results

The figures are from release 1.1's run C7: one `make signoff` in a clean
clone of `f678ffb`, which built both revisions from the RTL and ran the
project's checks on both (`runs/clean_signoff.rst`, C7;
`runs/excerpts/signoff_C7.txt`). The limits are those of release 1.1.
Setup slack is at SS (0.63 V, 100 C) with 5% OCV, and hold at FF unless the
row says otherwise. The ECO revision uses the base revision's setup
partition unchanged.

| target | limit | base revision | ECO revision | run |
|---|---|---|---|---|
| hit throughput | 990 pixels per kcycle | 1000 | 1000 | sign-off bench at every level |
| 4:1 throughput | 990 pixels per kcycle | 1000 | 1000 | sign-off bench at every level |
| 4:1 probes | 3960 per kcycle | 4000 | 4000 | sign-off bench at every level |
| lane hit latency, input register to accumulator | 12 cycles (budget 9) | 9, asserted in the lane | 9, asserted in the lane | every bench run |
| RTL lines and branches reached by the bench | 90% each | 100% at every level, no exclusion | 100% at both levels | sign-off `coverage` |
| mutants caught, all and control draws | 26 of 30, 14 of 20 | lane 30 and 18, setup 29 and 18, top 30 and 16 | lane 30 and 18, top 30 and 16 | sign-off `mutants` |
| lane cells (synthesized) | 48,000 x 1.5 | 26,940 (plan 24,000) | 27,244 | sign-off `size` |
| setup cells (synthesized) | 44,000 x 1.5 | 34,618 (plan 22,000) | as base | sign-off `size` |
| top cells (synthesized, own logic) | 18,000 x 1.5 | 13,233 (plan 9,000) | 13,676 | sign-off `size` |
| power at TT on the bench's workload, lane | 21.9 mW | 20.81 mW | 20.82 mW | sign-off `power` |
| power at TT on the bench's workload, setup | 21.0 mW | 19.99 mW | as base | sign-off `power` |
| power at TT on the bench's workload, top | 113.0 mW | 107.68 mW | 107.81 mW | sign-off `power` |
| lane setup and hold slack, extracted | 0 | +33.8 ps, +5.6 ps | +33.6 ps, +5.8 ps | sign-off `slack` |
| setup partition setup and hold slack, extracted | 0 | +23.4 ps, +1.2 ps | as base | sign-off `slack` |
| top setup and hold slack, extracted | 0 | +12.9 ps, +5.8 ps | +15.0 ps, +5.9 ps | sign-off `slack` |
| flat setup and hold slack across the levels | 0 | +12.9 ps (SS), +1.2 ps (FF) | +15.0 ps (SS), +1.1 ps (FF) | `make flat-timing`, `make flat-timing-eco` |
| static IR drop, lane / setup | 0.5% | 0.246% / 0.288% | 0.246% / as base | sign-off `ir` |
| static IR drop, top | 2.5% (3.0% over the levels) | 1.81% (2.10% with a partition's) | 1.81% (sum over the levels not run) | sign-off `ir`, `make check-targets` |
| port-register skew (SS), lane / setup / top | 47.15 ps | 45.5 ps / 31.4 ps / 30.5 ps | 45.4 ps / as base / 28.9 ps | sign-off `clocks` |
| clock-pin slew at TT, lane / setup / top | 60 ps | 29.3 ps / 48.2 ps / 52.1 ps | 29.3 ps / as base / 52.1 ps | sign-off `clocks` |
| signal slew at SS | 320 ps | no pin over at any level | no pin over | sign-off `electrical` |
| top global route and detailed route | 0 overflow, 0 markers | 0 overflow, 0 markers after each ECO round | 0 markers after the functional ECO and after the ECO round | the flow's route and ECO stages |
| DRC beyond a stock block's classes | 0 | lane 0, setup 0, top 0 | lane 0, top 0 | sign-off `drc` |
| die outline | 2:1 L with the notch, at most 112,000 um2 | 449.28 x 224.64 um, 100,926 um2 | the same (`[frozen]` check) | sign-off `placement`, `frozen` |
| starting utilization, lane / setup | 44%, 52% | 43.83%, 52.01% | not run (floorplan frozen) | `make check-targets` |
| plain channel width, top | 10 um | 4.35 um | not run (floorplan frozen) | `make check-targets` |
| SLVT share | 25% of cells | lane 7.33%, setup 7.63%, top 0.40% | not run | `make check-targets` |
| scan shift through every chain | every chain | lane 2 of 2, setup 2 of 2, top 12 of 12 (with the partitions' chains) | lane 2 of 2, setup 2 of 2, top 12 of 12 (`runs/excerpts/checks_eco_C7.txt`) | `make scan-shift` |
| four-state reset | no unknown control output | lane 5 of 5, setup 3 of 3, top 6 of 6 known | lane 5 of 5, setup 3 of 3, top 6 of 6 known | `make reset-four-state` |
| ECO A margin at the normalize stage | 500 ps | 755.9 ps, 184.7 um2 free | | `make eco-margins-dwe_lane` on C6's lane, which C7 repeats |
| ECO equivalence to the patched RTL | proved | | lane and top proved | sign-off `equiv` |
| ECO disturbance, lane master | 300 cells added or moved | | 69 added, 0 moved | sign-off `frozen` and `goals` |
| ECO disturbance, top | 300 cells added or moved | | 285 added, 0 moved, 164 removed, 0 resized | sign-off `frozen` and `goals` |
| sign-off verdict | `SIGNOFF PASS` | lane, setup and top PASS (28, 28 and 29 checks) | ECO lane and ECO top PASS (29 and 30 checks) | `make signoff` |

Sign-off figures are in `runs/signoff.csv`, the run table is
`runs/runs.rst` and key report lines are in `runs/excerpts/`. The account of
how each level reached sign-off is in `runs/history.rst`.

## Status

Release 1.1 is signed off at `f678ffb` (run C7). Every figure in the table
comes from C7, and `signoff/pending` is empty.

- **Both revisions: signed off in C7.** One `make -j4 ROUTE_THREADS=12
  SIGNOFF_THREADS=12 SIGNOFF_SIDE_THREADS=4 signoff` from a clean checkout
  of `f678ffb` gave `SIGNOFF PASS` at `dwe_lane`, `dwe_setup`, `dwe_top`,
  `dwe_lane_eco` and `dwe_top_eco` against the limits of release 1.1, power
  goals included. Every step of the recipe exited 0: the project's checks
  passed on the base revision (scan shift, four-state reset, flat timing,
  check-targets) and on the ECO revision (flat timing +15.0 ps at SS and
  +1.1 ps at FF, scan shift, four-state reset). ECO B added 285 cells and
  moved none (limit 300), and both ECO levels are proved equivalent to the
  patched RTL (`runs/excerpts/signoff_C7.txt`,
  `runs/excerpts/checks_eco_C7.txt`).
- **The ECO revision's flat timing.** The core reset register's new loads
  from ECO B go behind a buffer placed at the register, and so does every
  frozen net whose load the ECO raises by 4 fF or more, or whose frozen
  slack is under 200 ps (`flow/dwe_top/functional_eco_options.tcl`). The
  core reset into lane 3 meets +65.6 ps at SS.
- **Views.** `make views` built both revisions' views from C7; the
  abstract notch check and every resolved SDC passed
  (`runs/excerpts/views_C7.txt`).
- **Thin margins, met but close:** setup's hold +1.2 ps; the lane's
  port-register skew 45.5 ps against 47.15 ps; flat hold through a partition
  pin +1.4 ps (base) and +1.1 ps (ECO); ECO B's 285 cells against 300, where
  the functional ECO's wire estimate (0.2 fF per um of half-perimeter) reads
  a one-load net at 4 to 5 fF that the extraction puts under 0.5 fF, so it
  buffers more nets than it needs. ECO A (lane) has no shared-net options;
  its largest added wire on a frozen net is 1.45 fF (C6).
- **ECO scripts.** Every ECO step is part of the flow (`flow/eco/`,
  `flow/common/eco.tcl`); there are no separate ECO or metal-change scripts
  or patches outside it.

Release 1.0's ECO revision, and that of C6, an earlier clean run of
release 1.1, failed the project's flat timing (33.0 and 29.2 ps at SS,
`runs/history.rst`). Power and the macros' timing before and after
the SRAM clock gating are in `runs/power.rst`.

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
in 4 h 37 min. Release 1.1's run C7 used `-j4` and took 5 h 35 min, so that
the top's layout does not wait behind the partitions' sign-off runs.

`build/` is scratch. Every stage is redone when the content of its inputs
changes, except the two functional ECO steps (`flow/eco/eco_flow.mk`), which
are redone when an input is newer than their database.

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
