# Dresden-DWE

Dresden-DWE is the anisotropic dewarp engine of a four-camera fisheye vision
SoC. It reads a warp mesh, derives an elliptical footprint for every output
pixel (pyramid level, up to four probes along the major axis, probe step),
filters 2x2 texel quads from four lane tile caches and returns pixels in
raster order, two per beat. It is built in ASAP7 for 1.06 GHz (0.943 ns) as a
top, `dwe_top`, with two hardened partition masters: `dwe_lane`, placed four
times, and `dwe_setup`.

![dwe_lane routed](doc/images/dwe_lane_routed.png)

The picture is the routed lane (run L4 in `runs/runs.rst`, M2 to M7 shown):
the four banks in two columns at the west and east edges, the filter and
texel logic between them, and the spine face along the north edge. The
routed setup, the placed top and the routed top (T5) are in `doc/images/` as well.

## Status

This is the first full pass, not yet signed off: no level gives
`SIGNOFF PASS`. The RTL is frozen at commit `9efb255` (see `doc/plan.rst`),
with one later change that holds the RTL assertions until the first reset
and leaves both partitions' netlists byte-identical.

- Lane (run L7, flow of commit `8adbdf0`): built again from its floorplan
  with the stacked banks 2.16 um apart, which removed the router's two SRAM
  pin markers of L4 and L6. Routed with no marker, ECO stage finished (four
  hold buffers, routed again to no marker), filled, GDS and views written.
  Its whole `signoff run --record` ended SIGNOFF FAIL with 24 checks passed:
  routing and electrical now pass but still had pending rows (since removed;
  `--only routing,electrical,slack` then gives OPEN on slack alone), and
  hold misses by 6.7 ps at FF on two SRAM write-data pins of bank 3, whose
  clock pin came 44 ps after the registers that write it. Commit `5ec7624`
  gives each bank clock pin its own buffer, as setup has. The lane rebuilt
  with it from its tree (L8) routed with no marker at landing; it has no ECO
  stage, final database or sign-off run yet.
- Setup (run S5): routed with no marker. Its ECO stage was still routing at
  landing, so `build/dwe_setup` keeps S4's final database and S4's recorded
  run (OPEN, 24 passed). A final built in a side folder straight from S5's
  routed database, without the ECO stage, had a whole sign-off run that is
  not recorded: port-register skew (73.6 ps in S4), routing and DRC pass;
  clock-pin slew at TT is 93.0 ps on 19 pins (123.6 ps on 33 in S4); and
  `scan_in[1]` meets a scan flop with no buffer, which the ECO stage adds.
- Top (run T5, the L4 and S4 views): routed, filled, GDS. Its whole run
  ended SIGNOFF FAIL with 16 checks passed. Open: IR (VSS 12.1% against
  2.5%, on the spine's two outer rails, which the partitions' grid halo left
  without vias), slack (-55.8 ps setup at SS, -13.6 ps hold at FF), clocks
  (port-register skew 57.5 ps, clock slew at TT), electrical (214 slew
  pins), DRC (setup's own M4.S.1 spot of S4) and levels. Flat timing of the
  hierarchy fails with the same slack figures, and `make check-targets`
  fails 5 of 29 targets. T7, built in a side folder on the old views with
  the halved grid halo, 20 um clock clusters, delay buffers for early port
  registers and margins at global route, reached global route with no
  overflow, +18.4 ps setup, +6.9 ps hold and 11 slew pins (T5: 74); its
  detailed route could not finish in the session and was stopped. The
  remaining slew pins are pixel outputs whose wires cross `u_lane0`, where
  no buffer can stand (`runs/top_routing.rst`).
- The lane's C2 test (`make lane-c2`, a lane-level testbench) passes and is
  in CI with its three spoiled inputs.

The lane's figures come from run L7 (flow of commit `8adbdf0`, sign-off
configuration of commit `4815143`), setup's from S4 (flow of `b0ef808`,
sign-off of `fb31896`) unless S5 is named, and the top's from T5 (commit
`c59b9b9` up to its detailed route, final stage of `be67b12`, sign-off
configuration of `832a52a`). Sign-off figures are also in
`runs/signoff.csv`; key report lines are in `runs/excerpts/`.

| target | limit | measured | run |
|---|---|---|---|
| hit throughput | 1980 pixels per kcycle | 2000 | bench `workload` |
| 4:1 throughput | 990 pixels per kcycle | 1000 | bench `workload` |
| 4:1 probes | 3960 per kcycle | 4000 | bench `workload` |
| lane hit latency, input register to accumulator | 12 cycles (budget 9) | 9, asserted in the lane | bench, every run |
| mutants, lane / setup / top | 26 of 30, 14 of 20 control | 30 and 18, 28 and 19, 28 and 15 | `signoff --only mutants` |
| RTL lines and branches reached by the bench | 90% each | 100% at every level, two unreachable dispatcher arms excluded | `signoff --only coverage` |
| lane cells (synthesized) | 48,000 x 1.5 | 29,163 (plan 24,000) | L4 sign-off |
| setup cells (synthesized, logic) | 44,000 x 1.5 = 66,000 | 61,009 (plan 22,000) | synthesis S2 |
| top cells (synthesized, own logic) | 18,000 x 1.5 | 12,216 (plan 9,000) | synthesis after the assertion change |
| lane setup slack, SS, extracted | 0 | +32.0 ps | L7 sign-off |
| lane hold slack, FF, extracted | 0 | -6.7 ps, 2 SRAM write-data endpoints (open) | L7 sign-off |
| lane port-register skew (SS) | 47.2 ps (5% of the period) | 31.2 ps | L7 sign-off |
| lane static IR drop | 0.5% | 0.29% | L7 sign-off |
| setup setup and hold slack, extracted | 0 | +19.2 ps (SS), +5.6 ps (FF) | S4 sign-off |
| setup port-register skew (SS) | 47.2 ps (5% of the period) | 73.6 ps in S4; passes in S5's side run | S4 sign-off, S5 side run |
| setup static IR drop | 0.5% | 0.44% | S4 sign-off |
| top static IR drop | 2.5% (3.0% over the levels) | VDD 1.84%, VSS 12.08%, open; 12.52% over the levels | T5 sign-off, `make check-targets` |
| top port-register skew (SS) | 47.2 ps (5% of the period) | 57.5 ps, open | T5 sign-off |
| top setup and hold slack | 0 | -55.8 ps (SS) and -13.6 ps (FF), extracted; +2.0 and +3.8 ps at global route | T5 sign-off and `make flat-timing` |
| top global route | 0 overflow | 0, with 74 slew violations left | T5 |
| top detailed route | 0 markers | 0 after eight passes (173 minutes) | T5 |
| starting utilization | lane 44%, setup 52% | 43.9%, 52.1% | P2, S2 |
| SLVT share | 25% of cells | lane 10.9%, setup 8.3%, top 0.9% | `make check-targets` on L4, S4, T5 |
| plain channels between partitions | 10 um | 4.32 um between partitions; 158.99 um east of u_lane3, in the L's unused area (open) | `make check-targets` on T5 |
| die outline | 2:1 L with the notch | 557.28 x 278.64 um, 130,926 um2 | `doc/plan.rst` |
| DRC beyond a stock block's classes | 0 | lane 0, setup 2 in S4 and 0 in S5's side run (40 of 200 windows), top 2 (setup's S4 spot, open) | L7, S4, S5 side, T5 sign-off |
| router markers (sign-off's checker) | 0 | lane 0, setup 1 in S4 and 0 in S5's side run | L7, S4, S5 side sign-off |
| scan shift through every chain | every chain | lane 2 of 2 (2,426 scan flops), setup 2 of 2, top 12 of 12 | `make scan-shift-LEVEL` on L7, S4, T5 |
| four-state reset | no unknown control output | lane 5 of 5, setup 3 of 3, top 6 of 6 known | `make reset-four-state-LEVEL` on L7, S4, T5 |
| sign-off verdict | `SIGNOFF PASS` | lane FAIL (24 passed; slack, and two stale rows since removed), setup OPEN (24 passed), top FAIL (16 passed; open IR, slack, clocks, electrical, DRC, levels, crossings) | L7, S4 after the assertion change, T5 |

Open items stand in `signoff/pending`. The largest are the top's VSS drop
on the spine's outer rails (a grid halo, fixed only by a top rebuilt from
its floorplan), the top's setup and hold misses and slew pins (for its ECO
stage, which now finishes on the lane but has not run on the top since T6),
the pixel outputs' wires over `u_lane0`, which follow from the reorder
buffer not standing at the spine's west end, the partitions' open checks
(the lane's SRAM hold, setup's clock slew at TT), which keep the top's
levels check open, the top's port-register skew, and the top's unused area.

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
| `make signoff` | every level to GDS, the whole sign-off run of each, and the project's own checks |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make scan-shift`, `make reset-four-state` | the scan shift and four-state reset simulations of the final netlists |
| `make flat-timing`, `make check-targets` | flat timing of the hierarchy, and the targets that `signoff` does not measure |
| `make power-sources` | the top's IR feed points from its floorplan (a committed, generated file) |

`build/` is scratch. Every stage is redone when the content of its inputs
changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), interface, design review, integration notes, protocol models |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, and the lane-level testbench in `tb/lane/` |
| `model/` | the bit-exact reference model, its tests, the case generator, the Murphi models |
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and GDS scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, flat timing, targets) |
| `runs/` | the run table and run records |
