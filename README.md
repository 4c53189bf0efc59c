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

![dwe_top routed](doc/images/dwe_top_routed.png)

The picture is the routed top of run T14 from its GDS: the L of 449.28 x
224.64 um with the notch at the upper right, setup and LANE0 in the upper
row, TOP-W with the dispatcher, reorder buffer and miss arbiter at the
spine's west end, and LANE1 to LANE3 in the lower row, LANE3 at the east
edge. The routed partitions and the placed levels are in `doc/images/`.

## Status

The base design is signed off at every level: `dwe_lane` (run L10),
`dwe_setup` (S8) and `dwe_top` (T14) each give `SIGNOFF PASS` in a whole
recorded run, and the project's own checks pass on them (scan shift through
every chain, the four-state reset, flat timing across the hierarchy and
`make check-targets`); `signoff/pending` is empty.

**Release 1.0.** One `make signoff` from a clean checkout of `185073d` (run
C2, `runs/clean_signoff.rst`) built both revisions from the RTL in a single
invocation of 4 h 37 min and gave `SIGNOFF PASS` at all five levels
(`dwe_lane`, `dwe_setup`, `dwe_top`, `dwe_lane_eco`, `dwe_top_eco`), with
the project's checks passing (`runs/excerpts/signoff_C2.txt`). Its results
were compared with this README and with `runs/signoff.csv`. Every recorded
figure was repeated, and so were the routers' marker counts of L10, S8,
T14, EA4 and EB4. Release 1.0 takes its figures from commit `185073d`. The
commits after it add the ECO bench's request check after a core reset (ECO
top survivor 28), with its case files, the case generator's option and a
make test, and change the documents and run records. No file of the RTL,
the ECO patches, the flow, the constraints or the sign-off configurations
changed. The ECO top's bench, coverage, mutants and gate-level runs were
repeated on the new bench (`runs/excerpts/mutants_eco_top_28.txt`). The ECO
lane's bench passed on it as well (14 of 14), and its mutant run was not
repeated.

The ECO revision is signed off at both levels it changes: the ECO A lane
(EA4) and the ECO B top (EB4) each give `SIGNOFF PASS`, with the
equivalence proved against the patched RTL and the disturbance within 300
cells (lane 69 added, top 252 added, none moved), and C2 repeated both from
a clean checkout. The RTL is frozen at commit `016c88c` (`doc/plan.rst`, RTL
freeze).

- Lane (run L10): routed with no marker, whole `signoff run --record`
  **SIGNOFF PASS** (27 checks, +27.6 ps setup at SS, +6.3 ps hold at FF).
  Scan shift, the four-state reset, check-targets and the ECO A margin pass.
- Setup (run S8): whole `signoff run --record` **SIGNOFF PASS** (27 checks,
  +24.5 ps setup, +3.9 ps hold, port-register skew 22.0 ps, clock slew
  51.8 ps at TT, IR 0.38%). Scan shift, the four-state reset and
  check-targets pass.
- Top (run T14, on the partitions' final views): whole `signoff run
  --record` **SIGNOFF PASS** (29 checks): setup +11.8 ps at SS, hold +6.2 ps
  at FF, no slew over its limit, clock-pin slew 49.2 ps at TT (against
  60 ps) and port-register skew 31.7 ps (against 47.1 ps), gate-level simulation 22 of
  22, IR 2.19% (2.57% summed with a partition's, against 2.5% and 3%), DRC
  and LVS. The ECO stage runs in three rounds: the first routes every net
  again, the second repairs hold, slews and slow clock pins on the first's
  extracted routes and keeps every other wire, and the third sizes the
  drivers of any net still over its slew limit (`runs/top_routing.rst`,
  T12 to T14). The ECO stage now reads the SDC again after the routes'
  SPEF, so that the port budgets count from the register that sign-off
  chooses; before, the flow's setup read 18 to 28 ps away from sign-off's.
- Hierarchy: flat timing of the three levels' sign-off netlists and
  parasitics passes in both modes (func: +11.8 ps setup at SS, +3.9 ps hold
  at FF; worst path through a partition pin +4.6 ps hold), and
  check-targets passes at every level (`runs/excerpts/flat_timing_T14.txt`,
  `runs/excerpts/check_targets_T14.txt`).
- Function: the top bench passes every run at one pixel per cycle (1000
  pixels per kcycle on hits and at 4:1, 4000 probes), and coverage is 100%
  at every level with no exclusion. T12's gate-level runs from seed 1 had
  failed on two tile requests taken in the power-up reset from the random
  start state, which the bench's reset model allows; the fetch model now
  checks requests from the first release of `rst_n` on (`runs/top_routing.rst`).
- ECO A (round half to even in the lane's normalize stage) on L10's routed
  database (run EA3) added 69 cells and moved none, with no router marker;
  its whole recorded run gives **SIGNOFF PASS `dwe_lane_eco`** (29 checks),
  and again as EA4 after its final and view stages were built again
  (+27.8 ps setup, +6.6 ps hold).
- ECO B (the dispatcher passes over a lane without credit) on T14's routed
  database (run EB4, commit `ff375c3`): 48 endpoints changed, 252 cells
  added, 164 removed, none moved; whole recorded run **SIGNOFF PASS
  `dwe_top_eco`** (30 checks: +12.0 ps setup at SS, +6.3 ps hold at FF,
  equivalence, gate-level simulation 22 of 22, the `[frozen]` table, DRC and
  LVS). Its route on the kept wires meets DRT-1231 at one frozen scan pin in
  every run and passes on a second attempt that clears the nets around it.
  EB3 before it failed equivalence on `u_dispatch.occupancy[5]`, a change
  that the layout script's cone signatures missed; cones are now compared by
  their supports too (`runs/top_routing.rst`, EB2 to EB4).
- Hand-off: `make views` builds both revisions' views, with the SDC written
  out resolved and read back alone. Its base half (`make views-base`) ran on
  L10, S8 and T14, and its ECO half (`make views-eco`) on EA4, S8 and EB4;
  every resolved SDC read back alone (`runs/excerpts/views_base_T14.txt`,
  `runs/excerpts/views_eco_EB4.txt`). `make views` built both revisions
  again in C2's clean checkout after its `make signoff`, 33 files each
  (`runs/excerpts/views_C2.txt`).
  `doc/integration.rst` holds the integration notes.

The lane's figures come from L10, setup's from S8, the ECO lane's from EA3
and EA4, the ECO top's from EB4 (commit `ff375c3`) and the top's from T14
(commit `060497f`), with flat timing and
check-targets on those three runs; the function figures come from the
sign-off runs' benches. C2 (commit `185073d`) gave every one of these
figures again from a clean checkout. Sign-off figures are in `runs/signoff.csv`; key
report lines are in `runs/excerpts/`.

| target | limit | measured | run |
|---|---|---|---|
| hit throughput | 990 pixels per kcycle | 1000 | sign-off bench, every level |
| 4:1 throughput | 990 pixels per kcycle | 1000 | sign-off bench, every level |
| 4:1 probes | 3960 per kcycle | 4000 | sign-off bench, every level |
| lane hit latency, input register to accumulator | 12 cycles (budget 9) | 9, asserted in the lane | bench, every run |
| mutants, lane / setup / top | 26 of 30, 14 of 20 control | 30 and 18, 28 and 18, 30 and 16 | `signoff --only mutants` |
| mutants, ECO top | 26 of 30, 14 of 20 control | 30 (1 proved equivalent) and 16 | `signoff --only mutants` on `d8466f8`'s bench (29 in C2, before it) |
| RTL lines and branches reached by the bench | 90% each | 100% at every level, no exclusion | `signoff --only coverage` |
| lane cells (synthesized) | 48,000 x 1.5 | 27,152 (plan 24,000) | L10 sign-off |
| setup cells (synthesized) | 44,000 x 1.5 | 34,561 (plan 22,000) | S8 sign-off |
| top cells (synthesized, own logic) | 18,000 x 1.5 | 13,221 (plan 9,000) | T14 sign-off |
| lane setup and hold slack, extracted | 0 | +27.6 ps (SS), +6.3 ps (FF) | L10 sign-off |
| setup setup and hold slack, extracted | 0 | +24.5 ps (SS), +3.9 ps (FF) | S8 sign-off |
| top setup and hold slack, extracted | 0 | +11.8 ps (SS), +6.2 ps (FF) | T14 sign-off |
| flat setup and hold slack across the levels | 0 | +11.8 ps (SS), +3.9 ps (FF) | `make flat-timing` on L10, S8, T14 |
| top static IR drop | 2.5% (3.0% over the levels) | 2.19% (2.57% with a partition's) | T14 sign-off, check-targets |
| top clock-pin slew at TT | 60 ps | 49.2 ps (0 of 4,068 pins over) | T14 sign-off |
| top signal slew at SS | 320 ps | no pin over | T14 sign-off |
| top global route and detailed route | 0 overflow, 0 markers | 0 overflow; 0 markers after each ECO round | T13, T14 |
| DRC beyond a stock block's classes | 0 | lane 0, setup 0, top 0 | L10, S8, T14 sign-off |
| port-register skew (SS), lane / setup / top | 47.1 ps | 28.1 ps / 22.0 ps / 31.7 ps | L10, S8, T14 sign-off |
| static IR drop, lane / setup | 0.5% | 0.31% / 0.38% | L10, S8 sign-off |
| clock-pin slew at TT, setup | 60 ps | 51.8 ps | S8 sign-off |
| die outline | 2:1 L with the notch, at most 112,000 um2 | 449.28 x 224.64 um, 100,926 um2 | `doc/plan.rst` |
| starting utilization | lane 44%, setup 52% | 43.83%, 51.99% | `make check-targets` on L10, S8 |
| plain channel width, top | 10 um | 4.34 um | `make check-targets` on T14 |
| SLVT share | 25% of cells | lane 12.2%, setup 4.8%, top 0.26% | `make check-targets` on L10, S8, T14 |
| scan shift through every chain | every chain | lane 2 of 2, setup 2 of 2, top 12 of 12 (with the partitions' chains) | `make scan-shift-LEVEL` on L10, S8, T14 |
| four-state reset | no unknown control output | lane 5 of 5, setup 3 of 3, top 6 of 6 known | `make reset-four-state-LEVEL` on L10, S8, T14 |
| ECO A margin at the normalize stage | 200 ps | 750.4 ps, 166.0 um2 free | `make eco-margins-dwe_lane` on L10 |
| ECO disturbance, lane master | 300 cells added or moved | 69 added, 0 moved (ECO A) | EA3, `scripts/eco_disturbance.tcl` |
| ECO disturbance, top | 300 cells added or moved | 252 added, 0 moved, 164 removed, 1 resized (ECO B) | EB4, `scripts/eco_disturbance.tcl` and sign-off's `[frozen]` table |
| ECO top setup and hold slack, extracted | 0 | +12.0 ps (SS), +6.3 ps (FF) | EB4 sign-off |
| sign-off verdict | `SIGNOFF PASS` | lane PASS, setup PASS, top PASS, ECO lane PASS, ECO top PASS, all five again in one `make signoff` from a clean checkout | L10, S8, T14, EA4, EB4; C2 (`185073d`) |

`signoff/pending` is empty: no check of either revision is open, and
release 1.0 is marked (Status).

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
| `make signoff` | every level to GDS, the whole sign-off run of each, the project's own checks, and the ECO revision's layout and the sign-off runs of its lane and top; the steps go side by side as their inputs allow, and the recipe fails at its end if any step failed (on this machine: `make -j3 ROUTE_THREADS=12 SIGNOFF_THREADS=12 SIGNOFF_SIDE_THREADS=4 signoff`) |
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
