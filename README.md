# Dresden-DWE

Dresden-DWE is the anisotropic dewarp engine of a four-camera fisheye vision
SoC. It reads a warp mesh, derives an elliptical footprint for every output
pixel (pyramid level, up to four probes along the major axis, probe step),
filters 2x2 texel quads from four lane tile caches and returns pixels in
raster order, two per beat. It is built in ASAP7 for 1.06 GHz (0.943 ns) as a
top, `dwe_top`, with two hardened partition masters: `dwe_lane`, placed four
times, and `dwe_setup`. Setup evaluates one pixel per cycle
(`SETUP_PIXELS` = 1), so the block delivers one pixel per cycle on hits and
at 4:1.

![dwe_top placed](doc/images/dwe_top_placed.png)

The picture is the top at its outline at freeze after global route (run T9,
a side run on estimate views of setup): the L of 449.28 x 224.64 um with the
notch at the upper right, setup and LANE0 in the upper row, TOP-W with the
dispatcher, reorder buffer and miss arbiter at the spine's west end, and
LANE1 to LANE3 in the lower row, LANE3 at the east edge. T9 then routed it
in detail with no marker; it has no final database yet. The routed lane (L9) and the pictures of
earlier runs are in `doc/images/`.

## Status

Not signed off as a whole: `dwe_lane` and the ECO lane give `SIGNOFF PASS`,
setup is routed but has no sign-off run, and the top has no sign-off run at the outline at
freeze. The RTL is frozen at commit `016c88c` (`doc/plan.rst`, RTL freeze),
after a review of the first full pass set `SETUP_PIXELS` = 1, removed the
second footprint bus and put a register stage at each end of every long
spine bus.

- Lane (run L9): routed with no marker, whole `signoff run --record`
  **SIGNOFF PASS** (27 checks, +27.6 ps setup at SS, +6.3 ps hold at FF).
  Scan shift, the four-state reset, `make check-targets` for the lane and the
  ECO A margin pass on its netlist. The lane's stage inputs at this commit
  are those of L9 (two changes to the ECO stage tried on S7 were taken out
  again).
- Setup (run S7): global route met timing (+0.1 ps setup, +9.1 ps hold
  after repair, against -242.1 ps before repair in S6e) once the floorplan
  left no register beside the row buffers on two sides, and detailed route
  ended with no marker. Its ECO stage, which adds 24 hold buffers on the
  extracted routes, stopped three times on a router error (DRT-1231, no
  access point at a scan flop's pin) in the router's third iteration, so
  setup has no final database, views or sign-off run yet
  (`runs/partition_routing.rst`).
- Top (run T9, a side run): built on L9's final views and on setup views
  written from S7's global-route database. Global route met timing with no
  overflow (+19.6 ps setup, +6.6 ps hold after repair), and detailed route
  ended with no marker in 106 minutes (T5: 173).
  Its ECO stage was stopped in its router pass to give the cores to setup's,
  so the top has no final database or sign-off run at this outline; its
  recorded sign-off run is still T5 of the first outline (SIGNOFF FAIL).
- Function: the top bench passes every run at one pixel per cycle (1000
  pixels per kcycle on hits and at 4:1, 4000 probes), and coverage is 100%
  at every level with no exclusion. The bench's `late_fill` run now follows
  the interface's reset rule for the tile fetcher, and it also sends beats
  with a stale request tag, which a lane with its tag compare forced true
  fails.
- ECO A (round half to even in the lane's normalize stage) on the signed-off
  lane L9 added 69 cells and moved none, with no router marker, and its whole
  recorded run gives **SIGNOFF PASS `dwe_lane_eco`** (29 checks; run EA2).
  ECO B (the dispatcher passes over a lane without credit) is specified,
  patched and passes its benches; its layout on the top's routed database has
  not been run, because the top has no final database yet.
- Hand-off: `make views` builds both revisions' views, with the SDC written
  out resolved and read back alone; only the lane's exist so far.
  `doc/integration.rst` holds the integration notes.

The lane's figures come from L9, setup's from S7, the top's from T8 and T9,
and the function figures from the benches at commit `c9b07de`. Every figure
of this README stands at commit `ab8bd83` or earlier. Sign-off figures
are in `runs/signoff.csv`; key report lines are in `runs/excerpts/`.

| target | limit | measured | run |
|---|---|---|---|
| hit throughput | 990 pixels per kcycle | 1000 | bench `workload` |
| 4:1 throughput | 990 pixels per kcycle | 1000 | bench `workload` |
| 4:1 probes | 3960 per kcycle | 4000 | bench `workload` |
| lane hit latency, input register to accumulator | 12 cycles (budget 9) | 9, asserted in the lane | bench, every run |
| mutants, lane / setup / top | 26 of 30, 14 of 20 control | 30 and 18, 28 and 18, 30 and 16 | `signoff --only mutants` |
| RTL lines and branches reached by the bench | 90% each | 100% at every level, no exclusion | `signoff --only coverage` |
| lane cells (synthesized) | 48,000 x 1.5 | 27,152 (plan 24,000) | L9 sign-off |
| setup cells (synthesized) | 44,000 x 1.5 | 34,564 (plan 22,000) | synthesis at `016c88c` |
| top cells (synthesized, own logic) | 18,000 x 1.5 | 13,226 (plan 9,000) | synthesis at `016c88c` |
| lane setup and hold slack, extracted | 0 | +27.6 ps (SS), +6.3 ps (FF) | L9 sign-off |
| lane port-register skew (SS) | 47.2 ps | 28.1 ps | L9 sign-off, `make check-targets` |
| lane static IR drop | 0.5% | 0.31% | L9 sign-off |
| setup setup and hold slack | 0 | +0.1 ps and +9.1 ps at global route after repair; routed with no marker; extracted not measured (ECO stage open) | S7 |
| top setup and hold slack | 0 | +19.6 ps (SS), +6.6 ps (FF) at global route; +14.5 and -26.8 ps extracted before the ECO stage, on setup's estimate views | T9 |
| top static IR drop | 2.5% (3.0% over the levels) | not run at the new outline; T5 VSS 12.08% | T5 sign-off |
| top port-register skew (SS) | 47.2 ps | not run at the new outline; T5 57.5 ps | T5 sign-off |
| top global route and detailed route | 0 overflow, 0 markers | 0 overflow, 0 markers (106 min) | T9 |
| die outline | 2:1 L with the notch, at most 112,000 um2 | 449.28 x 224.64 um, 100,926 um2 | `doc/plan.rst`, T8 |
| plain channels between partitions | 10 um | 4.34 um | `make check-targets` on the trial placement |
| starting utilization | lane 44%, setup 52% | 43.83%, 51.99% | L9, S7 |
| SLVT share | 25% of cells | lane 12.2% | `make check-targets` on L9 |
| DRC beyond a stock block's classes | 0 | lane 0 | L9 sign-off |
| scan shift through every chain | every chain | lane 2 of 2 (2,339 scan flops) | `make scan-shift-dwe_lane` on L9 |
| four-state reset | no unknown control output | lane 5 of 5 known | `make reset-four-state-dwe_lane` on L9 |
| ECO A margin at the normalize stage | 200 ps | 750.4 ps, 166.0 um2 free | `make eco-margins-dwe_lane` on L9 |
| ECO disturbance, lane master | 300 cells added or moved | 69 added, 0 moved (ECO A) | EA2, `scripts/eco_disturbance.tcl` and sign-off's goals |
| sign-off verdict | `SIGNOFF PASS` | lane PASS, ECO lane PASS; setup not run at the frozen RTL; top FAIL (T5, first outline) | L9, EA2, T5 |

Open items stand in `signoff/pending`: setup's ECO stage and its clock
slew, and the top's rows, which stand as in T5 until the top is built at the
new outline on setup's final views.

## Using it

Tools the project needs: `signoff` (the sign-off command installed on the
machine), Yosys with read_slang, OpenROAD, Verilator, Python 3 with pytest,
and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME`.

The test command, which CI runs:

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants`
at every level, the lane-level C2 test and its spoiled inputs (`make lane-c2`,
`make lane-c2-test`), synthesis and placement of the lane with its floorplan
check, and `signoff run --early` at every level.

Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi models of the tile protocol (not in CI) |
| `make synth` | the three synthesized netlists |
| `make place` | every level placed, with reports and pictures under `build/LEVEL/reports` |
| `make dwe_lane.views` | the lane's LEF and Liberty views for the top (one corner a session) |
| `make LEVEL.final` | a level through clock tree, routing, ECO stage, fill and GDS |
| `make signoff` | every level to GDS, the whole sign-off run of each, the project's own checks, then the ECO revision's layout and the sign-off runs of its lane and top |
| `make views` | the hand-off views of both revisions in `build/views/base` and `build/views/eco` (GDS, LEF, Liberty, netlist, SPEF per corner, resolved SDC by mode); `make views-sdc-test` shows the SDC check failing on a sourcing SDC |
| `make scan-shift`, `make reset-four-state` | the scan shift and four-state reset simulations of the final netlists |
| `make flat-timing`, `make check-targets` | flat timing of the hierarchy, and the targets that `signoff` does not measure |
| `make eco-margins` | slack and free area at the stages that the two ECOs change |
| `make eco-check` | the ECO revision's RTL (patched copy of `rtl/`), its benches and their spoiled inputs |
| `make power-sources` | the top's IR feed points from its floorplan (a committed, generated file) |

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
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, flat timing, targets, ECO margins) |
| `runs/` | the run table and run records |
