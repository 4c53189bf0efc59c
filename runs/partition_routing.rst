Partition clock trees and routing
=================================

The first full pass took the lane and setup from their placed databases (P2
and S2 netlists, unchanged) through the clock tree, global and detailed
routing, fill, extraction and GDS. Each stage ran in a session of its own
on 4 to 6 threads, with setup repaired at SS and hold at FF in one session.

First tree (runs L3 and S3)
---------------------------

The stock tree on the lane put the clock gates one level below the root and
hung a three-level subtree under each gate. The gates' enables lost the
subtree's delay (gating checks at -89 ps), which repair fixed with 661
threshold swaps and 21 buffers. Hold took 4,199 buffers, most of them on
shift paths (QN straight into the next SI).

At global route both levels fell apart, while the placement estimate had
shown them met::

    lane   worst slack max -93.9   (clock skew 56 ps on the filter's path)
    setup  worst slack max -120.5, worst slack min -55.4

The setup hold path showed the cause. The wrapper's ICGx1 drives the root
buffer of its own subtree, which the tree builder places at the middle of
the gate's registers::

    1    9.8  154.1   96.2  239.6 ^ u_pixels.u_group_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

With the placement estimate the same gate had 4.6 fF, 74 ps of slew and
48 ps of delay. Repair at global route on the lane made no progress in 30
minutes (each move is routed again before it is timed), so the run was
stopped.

Fix (runs L4 and S4)
--------------------

- Every clock gate is sized from ICGx1 to ICGx4 before the tree is built
  (28 in the lane, 68 at the top).
- Setup is repaired after the tree with a margin of 30 ps, which global
  routing then uses up.
- Repair at global route takes the worst tenth of the failing endpoints.

The tree builder's ``-balance_levels`` was given as well, but it is obsolete
in this version (CTS-0132) and did nothing.

.. list-table::
   :header-rows: 1

   * - stage
     - lane (L4)
     - setup (S4)
   * - after the tree, setup / hold WNS
     - +24.5 / +12.0 ps
     - +11.3 / +11.9 ps
   * - global route, before repair
     - -59.7 / +7.5 ps, TNS -1,506
     - -107.8 / -32.3 ps, TNS -5,887
   * - global route, after repair
     - -15.3 / +10.1 ps, TNS -191
     - -4.1 / +10.0 ps, TNS -20
   * - overflow
     - 0
     - 0
   * - detailed route
     - 60 minutes, 2 markers left after 64 iterations
     - 109 minutes, 0 markers

The lane's two markers are M4 spacing to the obstruction of two banks, at
the same pin of the mirrored pair (``read_data[60]`` of bank 0 and
``read_data[180]`` of bank 2, at y = 44.18 um).

Lane sign-off (run L4 before its ECO)
-------------------------------------

``signoff run signoff/dwe_lane.toml`` on the routed, filled lane without the
ECO stage:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +8.5 ps
   * - hold slack, FF
     - +1.0 ps
   * - clock latency / skew / port skew (SS)
     - 241 / 69 / 37 ps
   * - clock slew
     - 45 ps
   * - static IR drop
     - 0.28% (limit 0.5%)
   * - power (workload)
     - 26.2 mW, of which 19.9 mW the four banks
   * - placed cells / utilization
     - 35,497 / 66.2%
   * - DRC beyond a stock block's classes
     - 0 (10,794 markers in 13 stock classes)

Its misses:

- routing: the two M4 spacing markers above.
- electrical: two FF input slews of 320.4 ps against 320 ps, and six input
  ports (``fill_in_valid[3:0]``, ``fp_valid[0]`` and one more) that meet
  logic with no buffer.
- gatesim: every run stops at the first clock edge on an RTL assertion of
  setup (``chains_aligned``), which setup's random start state enables
  before any reset. The assertions need to wait for the first reset; the
  change was written, but it alters the synthesized netlists, so it waits
  for the next rebuild of the partitions.

The ECO stage (``flow/common/eco.tcl``) was added for the first two: it
buffers every input port that meets logic directly (six in the lane),
repairs slew with a 10% margin, and routes again the nets that changed and
the nets with router markers.

The first lane ECO let detailed placement move routed cells (by up to 23
um), and the router then crashed (checkConnectivity break); a second one
extracted parasitics before routing, which drops the router's patches, and
crashed the same way. With both fixed, the ECO's router started from 199
markers and had 198 after its second pass, so it was stopped: the lane's
GDS, views and sign-off run are from before the ECO stage (run L4). Setup's
ECO stage found no unbuffered port and no marked net, so it did not route.

A later diagnostic run of the same ECO, with its router stopped after two
passes and its report written, showed two faults:

- All 198 markers are M1 and M2 spacing between the rails and the root nets
  of clock subtrees, which carry the tree's double-spacing rule::

      violation type: Metal Spacing
          srcs: net:VSS net:clknet_0_u_fill.out_clk
          bbox = (39.4380, 79.3890) - (39.4740, 79.4070) on Layer M1

  None of those nets was touched by the ECO, and the first route had them
  clean.
- The two nets with markers were never routed again: the report writes
  ``read_data\[60\]`` as the database holds it, and the script looked the
  name up without its escapes. The lookup is fixed.

A third lane ECO (run L5, in a side folder on L4's routed database) had its
extraction in a session of its own (``flow/common/eco_extract.tcl``), and
repaired setup and hold on the extracted routes as well. Its timer read
+8.53 ps of setup slack, as sign-off did for L4 (+8.5), and -1.59 ps of
hold (sign-off: +1.0 ps); hold repair to a 6 ps margin changed 14 cells, and
six ports got buffers. The nets of 59 cells beside moved cells were routed
again too. The router had 336 markers after its first pass and 199 after its
second, then stopped in its third with DRT-1231 (no access point) on
``u_tags.g_slot[2].stored_tag[0]/SE``, a scan-enable pin, as the top's
ECO had on its first attempt. The 199 markers after two passes match the
198 of the diagnostic run above, so the extraction was not their cause; no
DRC report was written before the stop, so they were not read. The same ECO,
run again up to its router with a query added, moved 14 cells, none within
10 um and two rows of ``u_tags.g_slot[2].stored_tag[0]`` (at 51.79,
70.47 um), and touched none of that flop's nets (its scan enable is
``net4730``, a 12-pin branch of the scan-enable buffer tree). So the error is
not caused by a change beside the pin, and the rule that routed the nets of
cells beside moved cells again (added after the top's first DRT-1231) was
taken out of the ECO stage. Whether the router stops the same way on the
unchanged routed lane was not tried. The lane's
GDS, views and sign-off run remain L4's.

The lane's six unbuffered ports are better buffered at placement, as the
top's are, so that its next rebuild needs no ECO for them; that moves the
lane's placement and waits for that rebuild.

Sign-off of both partitions
---------------------------

Whole ``signoff run --record`` of each partition on its final database,
both modes (lane: L4 before the ECO stage; setup: S4 after it):

.. list-table::
   :header-rows: 1

   * - figure
     - ``dwe_lane``
     - ``dwe_setup``
   * - verdict
     - OPEN (24 passed)
     - FAIL, every failure a pending row or an open item
   * - setup slack, SS
     - +8.5 ps
     - +19.2 ps
   * - hold slack, FF
     - +1.0 ps
     - +5.6 ps
   * - mean register latency / skew (SS)
     - 241 / 69 ps
     - 271 / 113 ps
   * - port-register skew (limit 47.2 ps)
     - 37.5 ps
     - 73.6 ps (open)
   * - clock-pin slew at TT (limit 60 ps)
     - 45 ps
     - 123.6 ps (open)
   * - static IR drop (limit 0.5%)
     - 0.28%
     - 0.44%
   * - power (workload)
     - 26.2 mW
     - 32.5 mW
   * - placed cells / utilization
     - 35,497 / 66.2%
     - 76,897 / 70.7%
   * - router markers / DRC beyond stock classes
     - 2 / 0
     - 1 / 2 (M4.S.1)
   * - gatesim
     - failed on RTL assertions; passes (22 of 22) after the assertion change
     - failed on RTL assertions; passes (22 of 22) after the assertion change

Setup's verdict reads FAIL because its pending rows had been written for
every check before the run; the file now holds only the misses of each
level. The setup's port-register skew comes from the mesh loader's port
registers, which sit 73 ps behind the mean on the slow corner, and its clock
slew from 33 leaf pins in the cells unit; both are for the next tree.

Read later on setup's final database (SS, its own SPEF), the late port
registers share one leaf with a mesh-row SRAM's clock pin: the macro clock
is taken off before the tree is built and joined afterwards to the nearest
leaf net (``attach_macro_clocks``), and that leaf,
``clknet_leaf_13_clk_regs``, now drives ``u_loader.buffer[0].u_row.u_macro``
and nine ``u_loader.mesh_data_q`` registers, 29 fF of pins. Its BUFx8 takes
78.6 ps, against 25 to 40 ps for the leaves around it::

     38.1  284.2 ^ clkbuf_2_1__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
     78.6  362.8 ^ clkbuf_leaf_13_clk_regs/Y (BUFx8_ASAP7_75t_L)
      3.3  366.1 ^ u_loader.mesh_data_q[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The macros' clock pins need leaves of their own, or a leaf without port
registers, at the next tree; setup's database and views are unchanged.

The scan shift simulation passed on both final netlists (lane 2 chains of
1,213 flops, setup 2 chains of 5,454, every scan flop in a chain, every clock
gate enabled in shift), and so did the four-state reset simulation (lane 5
and setup 3 control outputs known after reset).

After the RTL assertions were made to wait for the first reset (under
``ifndef SYNTHESIS``, so that both partitions' netlists stay byte-identical),
both whole runs were made again with ``--record`` on the same databases:

.. code-block:: text

    SIGNOFF OPEN dwe_lane (not signed off): 25 passed; open: routing, electrical
    SIGNOFF OPEN dwe_setup (not signed off): 24 passed; open: routing, drc, clocks

Their recorded figures did not move, so ``runs/signoff.csv`` is unchanged.
The sign-off's design check first failed setup's loader, whose flag stood in
an ``ifndef`` block of its own, with no assertion in it
(``rtl/tool_switches``); the flag now stands beside the assertion in each
buffer's generate block.

Stages kept by hand
-------------------

Several flow files were edited while the partitions' stages that read them
were running or done: the lane's clock script (a comment), the route script
(level settings whose defaults are the partitions' values), the ECO script
(the same), the synthesis file lists (a lane synthesized from the narrowed
list is identical to the one built before), and the platform file (the
Liberty reader's corner argument). In each case the stage's content stamp
was written again by hand and the databases were kept, because the edit
does not change what the stage builds. The same was done for the route
script's caught ``repair_design`` error and second pass (both partitions
take one pass and raise no error), and for the top's floorplan, placement
and tree stamps after its setup file traded ``route_repair`` for
``repair_design_passes``, which only the route script reads. A clean checkout
rebuilds every stage from its files.

L9's stages from the tree on were kept in the same way when the unused
leaf-buffer procedure was removed from the shared clock procedures, which
the lane's tree script reads but never called.

L10's and S8's ECO, final and view stages were kept in the same way when the
ECO stage gained its clock-leaf and driver-slew steps for the top (T12,
``runs/top_routing.rst``). Both steps act only on pins over a limit on the
extracted routes: register clock pins over 60 ps at SS, and pins over their
slew limit. On both partitions' ECO inputs (``5_2_route.odb`` with
``5_3_eco_input.spef``) and on their final databases none is over (lane:
worst clock pin 52.4 ps, setup: 58.0 ps at the ECO input and 55.8 ps final;
no slew violator), so the stage builds what it built before. The stamps of
the ECO, final and view stages were written again by ``make`` and their
outputs touched with ``make -t``; every stamp of both levels then checks
with ``sha256sum -c``.

They were kept once more when the ECO script gained rounds (file names from
the environment, whose defaults are round 1's names, and no full reroute in
a second round, which only the top runs) and when its driver-slew step came
to size a load pin's driver rather than the load's own cell. Neither
partition has a pin over its slew limit, so neither change alters what the
stage builds.

Bank gap and the ECO stage (L7, S5)
-----------------------------------

The lane's two router markers of L4 and L6 were one spacing case at both
bank columns. The banks of a column abutted, and the upper bank's lowest pin
(``rd_out[0]``, 48 nm above its edge) faced the lower bank's M4 blockage::

    violation type: Metal Spacing
        srcs: inst:u_banks.g_bank\[2\].u_sram.u_macro net:read_data\[180\]
        bbox = (100.1900, 44.1600) - (100.2140, 44.2080) on Layer M4

The upper banks now stand 2.16 um higher (``bank_gap``), taken from the north
band, so the outline and the pins are as before. L7 is the lane built again
from its floorplan with that gap: the router ended with no marker after
seven passes in 32 minutes (3,940, 255, 99, 3, 1, 1, 0).

The ECO stage then failed twice in ways that it did not report:

- The resizer drops the wires of every net that it changes. The stage
  counted only the wires that it destroyed itself, found none, skipped the
  router and wrote a database in which the four new hold buffers were not
  connected. It now routes whenever a multi-pin signal net has no wire.
- ``tee`` takes its command as a list and substitutes nothing, so the router
  received a literal ``$results`` in its report path. The route reached 0
  markers (193, 185, 185, 0) and the session then stopped with ODB-0269
  before saving. The command is now built with ``list``.

The stage also reads its SPEF once for each corner. Its hold figure now
equals sign-off's (both -6.70 ps on L7), where T6 had read -38.74 ps
against sign-off's -13.6 ps.

In L7 the ECO found four SRAM write-data endpoints under its 6 ps margin
(-9.01 ps), added four hold buffers and routed again to no marker (193
markers after the first pass, 0 after the fourth, 60 minutes on 4 threads).
Two endpoints still miss hold at FF by 6.7 and 4.8 ps::

    134.1  134.1   clock network delay (propagated)
     39.8  173.9 ^ u_fill.fill_out_data[158]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     24.6  198.5 ^ hold9304/Y (BUFx2_ASAP7_75t_R)
     26.0  224.6 v _48246_/Y (INVx1_ASAP7_75t_R)
      4.6  229.2 v u_banks.g_bank[3].u_sram.u_macro/wd_in[8] (fakeram_256x64)
    177.9  177.9   clock network delay (propagated)  (the bank's clock pin)
     50.0  235.9   library hold time
     -6.7   slack (VIOLATED)

The bank's clock pin hangs on a register leaf 24 um away and comes 44 ps
after the fill registers. Setup's own buffer for each SRAM clock pin, from
the leaf buffer's input, would bring it in with the registers; the lane does
not have it yet.

Setup's routed database (S5) reached no marker after five passes (10,975,
1,191, 679, 19, 0; 100 minutes on 7 threads). Its ECO stage (one port
buffer at ``scan_in[1]``, three hold buffers for its 6 ps margin) was still
routing at landing. To read S5's clocks before that, a final database and
views were built in a side folder straight from the routed database, without
the ECO stage, and given a whole sign-off run there (not recorded in
``runs/signoff.csv``).

Own bank clock buffers (L8)
---------------------------

L8 is L7's placement with a clock buffer of its own for each bank clock pin,
driven from the input of the nearest leaf buffer, as setup does for its row
buffers. Its tree gave +26.9 ps of setup and +12.0 ps of hold, and the route
reached no marker after five passes. The ECO stage found five hold
endpoints under its margin, added five buffers and routed again to no marker
(200, 187, 187, 0).

The whole sign-off run of L8 ran in a checkout of the last commit with the
two-bus footprint ports (``4e9b815``), since the lane's ports have changed
since then. Every check passed except slack, and slack failed only because
the pending row that L7's hold miss had left found nothing to fail::

    FAIL  slack        36 of 37 items passed, 835 s
            fail pending/*: nothing fails under the pending row dwe_lane:slack: remove the row
    setup_slack_ns=0.032201 hold_slack_ns=0.005255

.. list-table::
   :header-rows: 1

   * - figure
     - L7
     - L8
   * - hold at FF (ps)
     - -6.7 (two SRAM write-data pins of bank 3)
     - +5.3
   * - setup at SS (ps)
     - +32.0
     - +32.2
   * - checks failed in the whole run
     - slack, and two stale pending rows
     - none but the stale pending row

The own buffer for each SRAM clock pin is kept for every later lane run.
L8 itself is not the lane of the current RTL, which has one footprint bus.

Lane at one footprint bus (L9)
------------------------------

L9 is the lane of the RTL frozen at ``016c88c`` (one footprint bus, 27,156
cells at synthesis, 113.45 x 95.04 um at 43.8%), with L8's flow. Its tree
gave +24.4 ps of setup and +7.8 ps of hold, global route -0.2 and +10.1 ps
with no overflow, and the router reached no marker after five passes (2,383,
267, 84, 2, 0). On the extracted route the ECO stage read +27.8 and +5.2 ps,
added two hold buffers for its 6 ps margin and routed again to no marker
(206, 196, 196, 8, 0).

.. list-table:: Stage times, 4 threads (router 6)
   :header-rows: 1

   * - stage
     - seconds
   * - floorplan
     - 20
   * - global placement and scan
     - 436
   * - detailed placement and repair
     - 287
   * - clock tree and repair
     - 1,200
   * - global route and repair
     - 263
   * - detailed route
     - about 2,400
   * - ECO stage (routing again)
     - about 2,000
   * - final, GDS, three views
     - about 200

Setup at one pixel per cycle (S6)
---------------------------------

Setup at one footprint unit synthesized to 34,564 cells, and its floorplan
made it 123.77 x 95.04 um at 52.1%. The tree met timing on the placement
estimate (+20.6 ps setup, +10.9 ps hold), but global route read -142.8 ps of
setup and -100.0 ps of hold before repair, and -308.2 and -41.9 ps after it,
so the detailed route was stopped. S5, on the same flow at two pixels per
cycle, had read -53.7 ps before repair and -3.1 ps after.

The clock latency of every register was compared between the placement
estimate and global route in a side run of the same placement. The median
register came 11.7 ps later at global route, but the registers of the gated
branch ``u_cells.record_clk`` came 70 to 107 ps later::

    q0.5  ...u_spread_root.stage[7].payload_q[108]/CLK  +11.7 ps
    q0.99 u_cells.record_down_u[23]/CLK                 +69.9 ps
    q1.0  u_cells.jxu[1]/CLK                           +107.5 ps

On that branch the nets from the gated root to its leaf buffers had twice
their estimated capacitance (clkbuf_1_1__f_u_cells.record_clk 19.6 fF
estimated, 35.4 fF routed). The branch's root stood in the channel between
the second and third row buffers, and it fed leaf buffers both east of the
buffers and at x = 6 um, in the loader's column west of them. The first
buffer's pins faced that column, and u_cells registers had been placed there
beside them (the likely reason, not traced register by register). The route round the 42 um tall buffers is about
twice the estimated length.

Three changes to the tree were tried on the way, each judged at global
route, and none helped:

.. list-table::
   :header-rows: 1

   * - run
     - change from S5's tree settings
     - before repair (setup / hold, ps)
     - after repair (setup / hold, ps)
   * - S6
     - leaf buffers moved to their sinks
     - -142.8 / -100.0
     - -308.2 / -41.9
   * - side run
     - none
     - -171.5 / -48.5
     - -63.7 / -0.7
   * - S6b
     - as S6, tree estimated on M3
     - -205.8 / -106.9
     - stopped
   * - S6c
     - as S6b, clock branches on M3 to M5
     - -178.4 / -55.4
     - -243.0 / -200.4

In S6c the same branch came 306 to 310 ps late. Its net from the gated root
to five leaf buffers (clknet_1_0__leaf_u_cells.record_clk, from the channel
between the row buffers to leaf buffers at x = 6 um and x = 77 to 102 um)
spans 110.6 um, and global route gave it 483.9 um of guides, while every
leaf net below it stayed within about four times its short span::

    clknet_0_u_cells.record_clk          pins 3   hpwl 48.7   guides 112.3
      clknet_1_1__leaf_u_cells.record_clk  pins 7   hpwl 65.0   guides 194.9
      clknet_1_0__leaf_u_cells.record_clk  pins 6   hpwl 110.6  guides 483.9

The tree therefore goes back to S5's settings, and the floorplan is changed
at the cause. The first two row buffers now face each other across the
channel and the third faces east, so that no pin faces the loader's column
and the logic that reads the buffers stays east of them (S6e).

L9's whole ``signoff run --record`` gave ``SIGNOFF PASS dwe_lane`` with 27
checks passed (setup +27.6 ps at SS, hold +6.3 ps at FF, DRC, LVS, IR and
clocks included; ``runs/excerpts/signoff_L9.txt``). On its final netlist the
scan shift passes both chains (2,339 scan flops), the four-state reset
leaves all five control outputs known, and the normalize stage that ECO A
changes has 750.4 ps of slack with 166.0 um2 free within 10 um of its
registers (``runs/excerpts/checks_L9.txt``).

S6e, with the row buffers re-faced and S5's tree settings, read -242.1 ps
of setup and -99.4 ps of hold at global route before repair, no better than
S6. Its worst path ran from u_cells.factor_a[12], clocked at 487.4 ps, to
u_cells.record_jxv2[26] at 274.9 ps. Re-facing the buffers therefore did not
remove the late branch. Its repair at global route was still running at
landing, and the next step is to trace S6e's late branch the same way and
to keep every gated branch of u_cells on one side of the row buffers.

Setup with no register beside the row buffers (S7)
---------------------------------------------------

S6e's worst registers were traced at global route. They were not on a gated
branch but on three leaves of the free register tree, 125 to 141 ps later
than on the tree's estimate. All three hung from one branch net whose
eleven pins lay west of the row buffers (the mesh loader's column, where the
``mesh_data`` port registers stood beside their pins), in the channel
between the first two buffers, and east of the third::

    clknet_1_0__leaf_clk_regs  pins 11  hpwl 123.8  guides 429.2 um
      bbox (2.8, 50.9) to (84.7, 92.7), driver at (76.1, 50.9)
    row buffers at y = 50.9 to 92.9, x = 12.2 to 73.1

M4, the only horizontal clock layer of a partition, is blocked over the
buffers, so any clock net that joins registers on two sides of them runs
round them, south of their lower edge and back. The tree is built on the
straight-line estimate and cannot see that. The branch of
``u_pixels.cell_clk`` (57 to 77 ps late) had the same shape on a smaller
scale, round the third buffer's corner.

The floorplan now leaves no room for a register beside the buffers on two
sides. The buffers stand flush with the core's west edge, the mesh pins
and the loader move below them on the west edge, and a soft placement
blockage keeps cells out of the channel (only the tie cells of the unused
inputs stand there, at the pins). Every row above the buffers' lower edge
then lies east of them and joins the rest of the core from the south. The
core and die are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - setup before repair (ps)
     - hold before repair (ps)
     - after repair (setup / hold, ps)
     - global route wire
   * - S6e
     - -242.1
     - -99.4
     - not finished
     - 233,579 um
   * - S7
     - -20.0
     - +4.1
     - +0.1 / +9.1
     - 205,240 um

S7's global route has no overflow (M2 at 52.1%, M4 at 30.5%). Its stages
took 13 s (floorplan), 179 s (global placement and scan), 126 s (detailed
placement), 563 s (tree) and 370 s (global route and repair) on 4 threads.

S7 was then routed in detail with no marker after seven passes (6,806, 664,
386, 22, 7, 0 violations) in 4,356 s on 7 threads. On its extracted routes
the ECO stage found no setup miss and 23 hold endpoints at FF, and added 24
hold buffers. Its router pass did not finish in three runs:

.. list-table::
   :header-rows: 1

   * - ECO stage run
     - nets routed again before the pass
     - result
   * - as in L9
     - the 71 nets that the resizer changed
     - DRT-1231 (no access point) at ``u_spread_root.stage[10].payload_q[57]`` SI in the third iteration; routed again, then DRT-1231 at ``u_length_share.stage[2].payload_q[4]`` D in the same iteration of the second attempt; stopped in the third
   * - with the nets of the 254 cells beside new or resized cells
     - 470
     - the same two pins in the same order (the second attempt destroyed the first pin's net and 42 nets around it)
   * - as the second, with a free site beside each new cell while it is legalized
     - 476
     - DRT-1231 at the same first pin; stopped

Both pins stand among abutting scan flops, and the main route reached them
without a marker. The free site beside the new cells did not change the
first stop, so the new cells are not the likely cause. Both changes to the
ECO stage (``f00bf0c``, ``1d33c67``) are taken out again, so that the lane's
stages keep the inputs of its signed-off run. The error comes in the
router's third iteration, after the pin access of the routed database has
been built again, and each attempt costs a whole pass (about 45 minutes
here). The next attempt is to route every signal net again from its global
guides once the hold buffers are placed, which is what the main route did,
so that no kept wire is part of any pin's access. Setup therefore has no
final database, views or sign-off run yet.

The partitions built again on a new machine (L10, S8)
-----------------------------------------------------

The build folder was lost with the machine that held it, so every stage was
redone from the committed files in an empty folder, at commit ``fe2b6ed``
(RTL of ``016c88c``). The new machine is about four times faster per
stage. Both levels ran side by side: 4 threads a stage, the router 7
threads for the lane and 8 for setup.

L10 is the lane on L9's flow: the route stages' hook for per-level options
(the lane has none) and the ECO stage's rerouting option (the lane has none)
leave its commands as they were. It gave L9's figures at every stage: +24.4
and +7.8 ps after the tree, -0.2 and +10.1 ps at global route, no marker
after six router passes (3,677, 267, 84, 2, 2, 0), +27.8 and +5.2 ps on the
extracted routes before the ECO stage, two hold buffers and a route to no
marker (206, 196, 196, 8, 0), and in its whole recorded sign-off run
**SIGNOFF PASS** with 27 checks, +27.6 ps setup at SS and +6.3 ps hold at
FF, the same 16 figures as L9 in ``runs/signoff.csv``. Scan shift (2
chains, 3,576 cycles) and the four-state reset (5 control outputs known)
pass on its final netlist.

S8 is S7's flow with the ECO stage's option ``eco_route_all``
(``flow/dwe_setup/eco_options.tcl``): once the stage has changed any net,
every signal and clock net loses its wires and is routed again from the
guides that global route left in the database. Its stages up to the
detailed route gave S7's figures: +30.0 and +10.8 ps after the tree, -20.0
and +4.1 ps at global route before repair, no overflow, and no marker after
six router passes (6,806, 664, 386, 22, 7, 0). The ECO stage read +21.6 ps
of setup and -2.4 ps of hold on the extracted routes, added 24 hold buffers
(+6.2 ps after repair), cleared all 42,856 nets and routed them to no
marker in seven passes (6,816, 693, 353, 13, 1, 1, 0). Its own extraction
afterwards read +24.5 ps setup and +3.9 ps hold.

A first try of S8 (S8a) raised the hold margin of the repair after global
route from 10 to 18 ps, so that the extracted routes would leave the ECO
stage nothing to buffer. 4,299 endpoints then fell under the margin, and
about 2,500 hold buffers (42,596 cells to 45,098) overflowed the incremental
global route inside the repair, which stopped with GRT-0232 (congestion too
high). Setup's hold endpoints are crowded between 4 and 18 ps, most of them
scan-shift paths between abutting flops; the margin stayed at 10 ps and the
ECO stage's full reroute took the 24 buffers instead.

.. list-table:: Stage times on the new machine, 4 threads (router 7 lane, 8 setup)
   :header-rows: 1

   * - stage
     - lane L10 (s)
     - setup S8 (s)
   * - floorplan
     - 8
     - 7
   * - global placement and scan
     - 102
     - 89
   * - detailed placement and repair
     - 58
     - 64
   * - clock tree and repair
     - 271
     - 234
   * - global route and repair
     - 98
     - 180
   * - detailed route
     - 795
     - 1,282
   * - extraction for the ECO stage
     - 6
     - 6
   * - ECO stage (routing again)
     - 859
     - 1,266
   * - final, GDS, three views
     - about 60
     - about 60

S8's whole recorded sign-off run gives **SIGNOFF PASS** ``dwe_setup`` (27
checks passed, 0 failed; ``runs/excerpts/signoff_S8.txt``): +24.5 ps of
setup at SS and +3.9 ps of hold at FF over 25,156 endpoints, port-register
skew 22.0 ps at SS against 47.15 ps, clock-pin slew 51.8 ps at TT against
60 ps (S5's 93.0 ps is gone with the one-pixel netlist and S7's floorplan),
static IR drop 0.38% (VSS) against 0.5%, no DRC marker beyond the stock
classes and no routing marker. ``make check-targets`` for the two
partitions passes (``runs/excerpts/check_targets_L10_S8.txt``: setup at
51.99% starting utilization, 4.8% SLVT, 66.6% utilization at the end).

The ECO A lane was built again on L10's routed database as run EA3: 69
cells added, 1 removed, none moved or resized, 142 nets routed again to no
marker (197, 132, 132, 7, 0), as EA2; its whole recorded sign-off run gives
**SIGNOFF PASS** ``dwe_lane_eco`` (29 checks; ``runs/excerpts/signoff_EA3.txt``).

``flow/eco/functional_eco.tcl`` changed twice in this session (``b04cfd6``,
``ff375c3``), which makes the ECO lane's functional ECO older than its script
by date. Both changes act only through options that
``flow/dwe_top/functional_eco_options.tcl`` sets for the top (threads,
padding, route retries, support comparison); without them the script makes
the same choices as before, and the lane's run had no route retry
(no ``FLW-0098`` in its log). The ECO lane's stamps were recomputed (no
content changed) and its ECO, final and view files touched by make
(``make -t``), so that EA4's database and sign-off run stand. A clean build
runs the lane's functional ECO with the new script.
