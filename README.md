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
and leaves both partitions' netlists byte-identical. Both partitions are
routed, filled and streamed to GDS, and each has had a whole `signoff run`
in both modes after that change: the lane is OPEN with 25 checks passed
(routing, electrical open), setup OPEN with 24 (routing, drc, clocks open).
The top is routed with no router marker, filled and streamed to GDS (run T5,
after T4's router markers were found crowded in the spine: T5 spread the
spine's logic and cut its scan hold buffers from 5,057 to 3,226). Its
detailed route took eight passes and 173 minutes. On the top's final
netlist the scan shift (12 chains, 24,491 scan flops) and the four-state
reset simulation pass. Flat timing of the whole hierarchy has run and fails:
-55.8 ps setup at SS on the lanes' result paths into the reorder buffer's
clock-gate enables, and -13.6 ps hold at FF inside the top, where hold was
repaired with too small a margin (`runs/top_routing.rst`). The top's whole
`signoff run` in both modes ended SIGNOFF FAIL with 16 checks passed (LVS,
routing, power, macros, placement, grid, equivalence, bench, coverage and
mutants among them). Open: IR (VSS 12.1% against 2.5%, on the spine's two
outer rails, which the partitions' grid halo left without vias; the grid's
halo is now halved in `flow/dwe_top/pdn.tcl`, which gives those rails their
vias in a test floorplan, but the top has not been rebuilt with it), slack,
clocks (port-register skew 57.5 ps, clock slew at TT), electrical (214 slew
pins), DRC (setup's own two M4.S.1 markers), levels (the partitions are
OPEN) and crossings, whose entries were written after that run and pass
alone (`signoff run --only crossings`). Its other failures were stale
pending rows, since removed. `make check-targets` on T5 fails 5 of 29
targets. An ECO stage on the extracted routes (T6) repaired setup to +0.5 ps
and hold to a 6 ps margin in its own timer; its router was stopped in its
third pass when the top's grid had to change. A lane ECO (L5) stopped in its
router with DRT-1231 on a pin that no change was near.
Every miss stands in `signoff/pending` with its figure.

The partitions' figures come from databases built by the flow files of
commit `b0ef808`, and their sign-off runs from commit `fb31896`; the top's
from commit `c59b9b9` (T5) up to its detailed route, and its final stage from
the `flow/common/final.tcl` of commit `be67b12`, which renames nets apart from
cells. The top's whole sign-off run and `make check-targets` on it used the
configuration of commit `832a52a`. Sign-off figures are also in
`runs/signoff.csv`. Later commits change the lane's placement (port
buffers), setup's clock tree (SRAM clock buffers, 20 um clusters), the top's
grid halo and the ECO stage. With them the lane (L6) is routed again, to the
same two SRAM-pin markers as before, and setup (S5) was in detailed route at
landing, both from zero overflow at global route (`runs/runs.rst`); neither
has a final database or sign-off run yet, and the top has not been rebuilt,
so no figure here comes from them.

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
| lane setup slack, SS, extracted | 0 | +8.5 ps | L4 sign-off |
| lane hold slack, FF, extracted | 0 | +1.0 ps | L4 sign-off |
| lane port-register skew (SS) | 47.2 ps (5% of the period) | 37.5 ps | L4 sign-off |
| lane static IR drop | 0.5% | 0.28% | L4 sign-off |
| setup setup and hold slack, extracted | 0 | +19.2 ps (SS), +5.6 ps (FF) | S4 sign-off |
| setup port-register skew (SS) | 47.2 ps (5% of the period) | 73.6 ps, open | S4 sign-off |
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
| DRC beyond a stock block's classes | 0 | lane 0, setup 2 (M4.S.1, open), top 2 (setup's, open) | L4, S4, T5 sign-off |
| router markers (sign-off's checker) | 0 | lane 2, setup 1 (open) | L4, S4 sign-off |
| scan shift through every chain | every chain | lane 2 of 2, setup 2 of 2, top 12 of 12 | `make scan-shift-LEVEL` on L4, S4, T5 |
| four-state reset | no unknown control output | lane 5 of 5, setup 3 of 3, top 6 of 6 known | `make reset-four-state-LEVEL` on L4, S4, T5 |
| sign-off verdict | `SIGNOFF PASS` | lane OPEN (25 passed), setup OPEN (24 passed), top FAIL (16 passed; open IR, slack, clocks, electrical, DRC, levels, crossings) | L4, S4 after the assertion change; T5 |

Open items stand in `signoff/pending`. The largest are the top's VSS drop
on the spine's outer rails (a grid halo, fixed only by a new top floorplan),
the top's setup and hold misses and slew pins (for its ECO stage, whose
router has not yet finished on the top, and which stopped on the lane with
DRT-1231), the partitions' open checks (which keep the top's levels check
open), the lane's unbuffered input ports and SRAM pin markers, setup's
port-register skew (a leaf shared with an SRAM clock pin) and clock slew, the
top's port-register skew, and the top's unused area.

## Using it

Tools the project needs: `signoff` (the sign-off command installed on the
machine), Yosys with read_slang, OpenROAD, Verilator, Python 3 with pytest,
and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME`.

The test command, which CI runs:

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants`
at every level, synthesis and placement of the lane with its floorplan check,
and `signoff run --early` at every level.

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
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its tests, the case generator, the Murphi models |
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and GDS scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, flat timing, targets) |
| `runs/` | the run table and run records |
