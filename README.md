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

The picture is the routed top of run T12 from its GDS: the L of 449.28 x
224.64 um with the notch at the upper right, setup and LANE0 in the upper
row, TOP-W with the dispatcher, reorder buffer and miss arbiter at the
spine's west end, and LANE1 to LANE3 in the lower row, LANE3 at the east
edge. The routed partitions and the placed levels are in `doc/images/`.

## Status

Not signed off as a whole. `dwe_lane`, `dwe_setup` and the ECO A lane give `SIGNOFF PASS`; the top (run T12) fails its whole sign-off run on gate-level simulation, hold on five scan inputs, three signal slews and six clock-pin slews, and the ECO B top has not been built on it. The RTL is frozen at commit `016c88c` (`doc/plan.rst`, RTL freeze),
after a review of the first full pass set `SETUP_PIXELS` = 1, removed the
second footprint bus and put a register stage at each end of every long
spine bus. Every level was built this time from the committed files in an
empty build folder, on a new machine.

- Lane (run L10, L9's flow built again): routed with no marker, whole
  `signoff run --record` **SIGNOFF PASS** (27 checks, +27.6 ps setup at SS,
  +6.3 ps hold at FF, the same figures as L9). Scan shift, the four-state
  reset, `make check-targets` for the lane and the ECO A margin pass on its
  netlist.
- Setup (run S8): the ECO stage now routes every net again from its guides
  once it has changed any (S7's route on kept wires stopped three times on
  DRT-1231); whole `signoff run --record` **SIGNOFF PASS** (27 checks,
  +24.5 ps setup, +3.9 ps hold, port-register skew 22.0 ps, clock slew
  51.8 ps at TT, IR 0.38%). Scan shift, the four-state reset and
  `make check-targets` pass.
- Top (runs T10 to T12, on the partitions' final views): global route with
  no overflow (+3.1 ps setup, +7.1 ps hold after repair) and detailed route
  to 4 markers in its seven passes, cleared by the ECO stage's full reroute.
  T10 showed that the tree's buffers and nets shared names, so the ECO
  stage's SPEF lost the tree nets' inner nodes and read -65.8 ps of hold that
  was not there; they are named apart now. T11's whole sign-off run passed
  slack in both modes, bench, equivalence, gate-level simulation, routing
  and LVS (its DRC was stopped unfinished), and failed on 9 driver slews at SS, 9 clock-pin slews at TT (one
  gated leaf spanning 100 um of the spine) and VSS IR 2.69%. T12 added
  driver sizing, a clock leaf buffer and bump pads centred on their straps:
  it passed IR (VSS 2.11%, VDD 2.19%, against 2.5%; 2.5% and 2.57% summed with
  the lane's and setup's own drops, against 3%) and cut the slews to 3 and the
  clock-pin slews to 65.7 ps on 6 pins, but its gate-level simulation fails every
  bench run and its full reroute took hold back to -11.4 ps on five scan
  inputs. Its DRC (on the 207 windows the deck drew), LVS, equivalence,
  bench and the levels check pass; scan shift and the four-state reset pass
  on its netlists (`runs/top_routing.rst`, `signoff/pending`).
- Function: the top bench passes every run at one pixel per cycle (1000
  pixels per kcycle on hits and at 4:1, 4000 probes), and coverage is 100%
  at every level with no exclusion.
- ECO A (round half to even in the lane's normalize stage) on L10's routed
  database (run EA3) added 69 cells and moved none, with no router marker;
  its whole recorded run gives **SIGNOFF PASS `dwe_lane_eco`** (29 checks).
- ECO B (the dispatcher passes over a lane without credit) is specified,
  patched and passes its benches. A trial of its layout script on T11's
  routed top added 242 cells, removed 135 and routed 344 nets again, with
  -21.3 ps of hold at the changed endpoints after placement; it was stopped
  in its router pass, and the ECO top has no database or sign-off run.
- Hand-off: `make views` builds both revisions' views, with the SDC written
  out resolved and read back alone; it has not been run at this commit.
  `doc/integration.rst` holds the integration notes.

The lane's figures come from L10, setup's from S8, the ECO lane's from EA3 and the top's from T10 to T12, all built at commits `fe2b6ed` to `24fb5c8`; the function figures come from the sign-off runs' benches at those commits. Sign-off figures are in `runs/signoff.csv`; key report lines are in `runs/excerpts/`.

| target | limit | measured | run |
|---|---|---|---|
| hit throughput | 990 pixels per kcycle | 1000 | sign-off bench, every level |
| 4:1 throughput | 990 pixels per kcycle | 1000 | sign-off bench, every level |
| 4:1 probes | 3960 per kcycle | 4000 | sign-off bench, every level |
| lane hit latency, input register to accumulator | 12 cycles (budget 9) | 9, asserted in the lane | bench, every run |
| mutants, lane / setup / top | 26 of 30, 14 of 20 control | 30 and 18, 28 and 18, 30 and 16 | `signoff --only mutants` |
| RTL lines and branches reached by the bench | 90% each | 100% at every level, no exclusion | `signoff --only coverage` |
| lane cells (synthesized) | 48,000 x 1.5 | 27,152 (plan 24,000) | L10 sign-off |
| setup cells (synthesized) | 44,000 x 1.5 | 34,561 (plan 22,000) | S8 sign-off |
| top cells (synthesized, own logic) | 18,000 x 1.5 | 13,226 (plan 9,000) | synthesis at `016c88c` |
| lane setup and hold slack, extracted | 0 | +27.6 ps (SS), +6.3 ps (FF) | L10 sign-off |
| setup setup and hold slack, extracted | 0 | +24.5 ps (SS), +3.9 ps (FF) | S8 sign-off |
| top setup and hold slack, extracted | 0 | T11: passed in both modes at every corner; T12: setup passed, hold -11.4 ps (FF) on 5 scan inputs | T11, T12 sign-off |
| top static IR drop | 2.5% (3.0% over the levels) | T11: VSS 2.69%; T12: VSS 2.11%, VDD 2.19% | T11, T12 sign-off |
| top clock-pin slew at TT | 60 ps | T11 99.4 ps on 9 pins, T12 65.7 ps on 6 pins | T11, T12 sign-off |
| top signal slew at SS | 320 ps | T11 357.2 ps on 9 pins, T12 356.8 ps on 3 pins | T11, T12 sign-off |
| top global route and detailed route | 0 overflow, 0 markers | 0 overflow; 0 markers after the ECO stage's reroute | T11, T12 |
| DRC beyond a stock block's classes, top | 0 | 0 (207 of 1,035 windows drawn) | T12 sign-off |
| port-register skew (SS), lane / setup | 47.2 ps | 28.1 ps / 22.0 ps | L10, S8 sign-off |
| static IR drop, lane / setup | 0.5% | 0.31% / 0.38% | L10, S8 sign-off |
| clock-pin slew at TT, setup | 60 ps | 51.8 ps | S8 sign-off |
| die outline | 2:1 L with the notch, at most 112,000 um2 | 449.28 x 224.64 um, 100,926 um2 | `doc/plan.rst` |
| starting utilization | lane 44%, setup 52% | 43.83%, 51.99% | `make check-targets` on L10, S8 |
| SLVT share | 25% of cells | lane 12.2%, setup 4.8% | `make check-targets` on L10, S8 |
| DRC beyond a stock block's classes | 0 | lane 0, setup 0 | L10, S8 sign-off |
| scan shift through every chain | every chain | lane 2 of 2, setup 2 of 2, top 12 of 12 (with the partitions' chains) | `make scan-shift-LEVEL` on L10, S8, T12 |
| four-state reset | no unknown control output | lane 5 of 5, setup 3 of 3, top 6 of 6 known | `make reset-four-state-LEVEL` on L10, S8, T12 |
| ECO A margin at the normalize stage | 200 ps | 750.4 ps, 166.0 um2 free | `make eco-margins-dwe_lane` on L10 |
| ECO disturbance, lane master | 300 cells added or moved | 69 added, 0 moved (ECO A) | EA3, `scripts/eco_disturbance.tcl` |
| sign-off verdict | `SIGNOFF PASS` | lane PASS, setup PASS, ECO lane PASS; top FAIL (T12); ECO top not run | L10, S8, EA3, T12 |

Open items stand in `signoff/pending`, each with its figure and cause: the
top's gate-level simulation, hold, slews and clock slew of T12, flat timing
of the hierarchy and the top's own targets, which need a passing top.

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
