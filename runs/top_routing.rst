Top: channels, tree and routing
===============================

The trial top (T1) estimated 418 overflows at placement. On the RTL of this
pass the same estimate gave 947, every one of them on five nets::

    net3959: u_reorder.pix_data\[46\]$_DFF_P_/D place3959/Y (BUFx6f)
    place3959 at (154.1, 65.9), between u_lane1 (ends at x = 151.5) and u_lane2 (starts at 155.8)

Repair buffers had been legalized into the 4.3 um plain channels between the
lower lanes. From there a wire can only leave vertically, because the lanes
block M2 to M6 and M7 runs vertically. The channels are now blocked between
their endcaps. The first blockage spanned the endcaps and failed the
placement check on 2,114 of them (DPL-0004); the second left them one site
short and failed on 1,409, since endcaps snap to the sites; the third keeps
two sites clear.

The lower lanes take their constant ``fill_in_valid[3]`` from tie cells,
which the placer put beside the pins, inside the blocked channels. Moving the
tie into the lanes' port map made the pin an unconstrained endpoint (the
lane's view has no arc from a constant output), so the RTL kept the tie and
detailed placement at the top may move a cell 100 um, up to the spine.

.. list-table:: Placement estimate on the same netlist
   :header-rows: 1

   * - run
     - channels
     - overflow
   * - T1 flow, this RTL
     - open
     - 947 (M2 934, M3 13)
   * - T2
     - blocked between the endcaps
     - 0

Tree
----

A first trial of the top's tree used partition views written from the placed
partitions, whose clock was not yet built. Their ``max_clock_tree_path`` was
1.79 ns, and the tree builder delayed the top's registers to 3.4 ns to match
it. With views of the partitions after their trees the insertion delay is
0.31 ns (lane, SS), and the same run gave the figures below.

In that run the top missed setup by 340 ps at the pixel port and by 105 ps
at the request port::

    Startpoint: pix_ready (input port clocked by clk)
    Endpoint: u_reorder.u_pix_gate.u_icg (rising clock gating-check end-point clocked by clk)
     500.0 1124.9 ^ input external delay
    ...
        -340.3   slack (VIOLATED)

pix_ready fed retirement, and retirement the output register's clock gate,
the reorder head and 32 done flags. Both ports now go through a skid
register (``dwe_reorder``, ``dwe_miss_arbiter``), so the late ready only
selects what the output register takes.

The real run (T2) was built on the lane's final views and setup's views
written from its global-route database (the LEF is the same as the final
one: M1 to M5 blocked over the whole partition). After the tree and repair,
setup is +7.4 ps and hold +12.0 ps with 653 hold buffers. The tree builder
put the top's registers at 741 ps and the partitions' clock pins at 241 ps,
inserting 106 delay buffers to balance the top against the partitions'
insertion delay. That balance was wrong: with the lane's registers 184 to
297 ps behind its pin, they sat at 425 to 538 ps, up to 316 ps ahead of the
top's registers.

Partition clock trunk
---------------------

With setup's final views (S4) in place of those from global route, the same
tree script (T3) put setup's pin at 345 ps and the top's registers up to
813 ps. Hold repair then stopped at the resizer's buffer limit::

    [INFO RSZ-0046] Found 5444 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -147.074 | -192027.266 | u_dispatch.g_entry[3].stored_b[14]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 5044 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree builder takes the partitions' clock pins and the clock gates as
macro sinks and balances the register tree against their insertion delay
as it reckons it. The partitions' pins now come off before the tree is built
and hang on a trunk of their own (T4, ``flow/dwe_top/clock.tcl``):

- BUFx12 stages along the spine, from beside the clock port to each
  partition clock pin (the lane1 and setup pins, 14 um apart, share one).
- Each pin aims at the mean latency of the top's registers less the middle
  of its partition's two clock tree paths in the slow view (lane 240.5 ps,
  setup 268.2 ps), and gets BUFx4 buffers at the pin until it is there.
- The trunk reached lane3 57 ps after its target, so the register tree gets
  BUFx12 buffers at its root until the latest pin is on target.

.. list-table:: Tree trials on the same placement, SS, placement parasitics
   :header-rows: 1

   * - trial
     - top registers (mean)
     - partition pins against their targets
     - hold before repair
     - hold buffers
   * - T3, stock tree with the pins as sinks
     - up to 813 ps
     - setup 345 ps, no target
     - -147.1 ps, TNS -192,031 ps
     - 5,044, stopped (RSZ-0060)
   * - trunk, no root delay
     - 494.5 ps
     - lane3 +56.9 ps, the rest within 14 ps
     - -65.3 ps, TNS -28,792 ps
     - 4,999
   * - T4, trunk with 4 root buffers
     - 567.2 ps
     - -2.4 to +10.3 ps (lane1 324.4, setup 306.9, lane2 336.9, lane0 327.4, lane3 337.1)
     - -65.5 ps, TNS -27,359 ps
     - 5,062

The worst hold paths left before repair are inside the top (dispatcher to
arbiter, -65 ps), and most of the buffers are on scan-in pins, where each
flop feeds the next one directly. The hold repair's buffer limit is raised
to 40% of the instances at the top for that reason.

Global route
------------

With the partitions' adjustments (0.5 on M2, 0.3 above) the top's global
route ran its 50 rip-up passes without clearing its overflow. With 0.2 on M2
and 0.1 above it routes with none::

    Total         12099358        589739            4.87%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 384710 um

The repair at global route then failed: the resizer legalizes its own
long-wire buffers with the default distance, and 14 buffers over the
partitions could not be placed (DPL-0036). The top had met timing after its
tree, so its global-route stage at first only routed.

On T4 that left the route's detours unrepaired::

    worst slack max -111.5
    _11765_/A                             320.00  700.80 -380.80 (VIOLATED)

An INVx1 drove a pixel output's wire, and 113 pins broke the 320 ps slew
limit. The route script now catches the resizer's own DPL-0036 and
legalizes with the level's distance (100 um at the top), and the top takes
two passes of ``repair_design``. The second pass mended nothing that the
first had left, because the buffers that legalization moved off the
partitions stay where it put them:

.. list-table:: T4 at global route
   :header-rows: 1

   * - 
     - route only
     - with repair
   * - setup WNS / TNS (SS)
     - -111.5 / -189.5 ps
     - -60.6 / -60.6 ps
   * - hold WNS (FF)
     - -9.1 ps
     - +9.4 ps
   * - slew violations
     - 113
     - 50 (worst the two moved buffers, 446 ps)
   * - overflow
     - 0
     - 0

The setup miss is one path from lane3's ``res_valid`` into a reorder entry's
clock gate, with a 209 ps OR4x1 in it.

Detailed route
--------------

T4's detailed route ran on 12 threads and was stopped after its second pass,
before the session's end:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 17238.     (first pass, 30 minutes)
    [INFO DRT-0199]   Number of violations = 5848.      (second pass, 80 minutes)

The lane fell from 4,195 to 302 markers in the same two passes. The notch
pins now stand on tracks: the route gives no DRT-0422 warning, where the
earlier one gave one for each of the 115 AHB-Lite, hclk and hresetn pins.

A first router pass alone was run again on the same database with its
report written (17,238 markers again). They sit in the spine, and mostly on
M2 between signal nets, so the router is short of room at the cells' pins
there, not at the partitions' pins:

.. list-table:: Markers after the first pass, T4
   :header-rows: 1

   * - where
     - markers
   * - spine (y 97 to 120 um)
     - 16,580
   * - of which x 200 to 250 um (dispatcher and reorder buffer)
     - 7,303
   * - upper row and above
     - 368
   * - TOP-W
     - 272
   * - over or between the lower lanes
     - 18

By type: 6,999 end-of-line keep-out, 3,207 shorts, 2,374 metal spacing,
1,539 end-of-line spacing, 679 cut spacing. By layer: M2 8,756, M4 3,791,
M3 3,168, the rest under 400 each. Only 8 involve a partition's pin.

The spine holds the top's own logic and, since T4, about 5,000 hold buffers
on scan-in pins. The next pass has to take cells out of it: give the top's
logic room beside the spine (the L has about 45% unused), cut the shift-path
hold buffers, or make the spine taller; global route's 0.2 adjustment on M2
hides this crowding.

Spread spine and fewer hold buffers (T5)
----------------------------------------

Two causes of T4's crowding were read from its databases:

- Density. At global route the spine's 25 um bins from x = 50 to 300 um
  held cells at 0.43 to 0.57 of their area (T4's ``5_1_global.odb``). The
  marker nets there are the select nets of the dispatcher's and reorder
  buffer's read trees: repair buffers driving 24 to 33 AO221 inputs over
  40 to 120 um (``net4930``, ``net5193``, ``net3906``).
- Hold buffers. 3,661 of T4's 5,283 hold buffers stood in the spine. A
  scan hop between two clock gates' branches met hold at FF by 3 to 6 ps
  before its buffer (for example ``u_reorder.g_entry[4].stored[28]`` into
  ``g_entry[12].stored[28]/SI``: 18.7 ps with a 15.2 ps buffer), on top of
  the SDC's 8 ps of hold uncertainty, and the repair margin was 12 ps.

T5 places at a density of 0.35 in place of 0.50 and repairs hold with a
margin of 4 ps at the tree and at global route. A side run (T5b) with a
density of 0.28 and global-route adjustments of 0.4 on M2 and 0.2 on M3
routed with no overflow at first, but its incremental route after repair
stopped with congestion (GRT-0116), so it was dropped.

.. list-table:: T4 against T5, same netlist and partition views
   :header-rows: 1

   * - 
     - T4
     - T5
   * - spine density, x 50 to 300 um
     - 0.43 to 0.57 (global route)
     - 0.26 to 0.33 (placement, before hold buffers)
   * - hold endpoints before repair (FF)
     - 5,444 at T3 (-147.1 ps)
     - 2,089 (-140.6 ps, a miss-arbiter scan input)
   * - hold buffers
     - 5,057
     - 3,226
   * - global route: overflow, wirelength
     - 0, 384,710 um
     - 0, 402,201 um
   * - global route after repair: setup / hold (SS / FF)
     - -60.6 / +9.4 ps
     - +2.0 / +3.8 ps
   * - slew pins over 320 ps after repair
     - 50
     - 74 (worst 523 ps, a pixel output buffer fed over 226 um)
   * - router markers after the first pass
     - 17,238 (30 minutes)
     - 14,256 (24 minutes)
   * - router markers after the second pass
     - 5,848 (80 minutes)
     - 3,506 (36 minutes)

T5's detailed route ran on 14 threads (``5_2_route.odb.log``):

.. code-block:: text

    pass  markers  minutes
    0     14,256   24
    1      3,506   36
    2      2,917   27
    3        285   16
    4         69   10
    5          8   20   (first guides-tiles pass; about one core busy)
    6          7   12
    7          0   14

    Total wire length = 366041 um.
    [INFO DRT-0267] cpu time = 22:50:04, elapsed time = 02:52:35

The router's guides-tiles passes (5 and 6) ran on about one core (cpu time
equal to elapsed time), so a run that keeps a handful of markers takes about
ten minutes a pass up to its 64th; T5's cleared at pass 7. The top's router
now ends after pass 7 (``route_end_iter``), and the ECO stage routes the nets
named in its marker report again, should any be left.

The slew misses left after global route are long wires whose buffers
legalization moved off the partitions, and four-lane broadcast nets
(``lane_fp_b_data[53]``: an INVx3 with 61 fF). The ECO stage now runs
``repair_design`` on the extracted routes and routes the touched nets again.

Final, GDS and the first whole run (T5)
---------------------------------------

T5's final database was written from ``5_2_route.odb`` in a side folder,
with no ECO stage (which would buffer only ``test_mode`` and repair the 74
slew pins), then streamed to GDS by ``make``. The first scan-shift and
reset simulations stopped in compilation: the partition trunk's
``insert_buffer`` had given 33 clock-branch buffers and their nets one name
(``clk_branch_u_lane1_16011`` as a cell and as a net), which Verilog does
not allow, and sign-off's gate-level run stopped on the same name. The final
stage now renames such a net (``FLW-0070``: 33 nets renamed); its wires
stay. The GDS of that first final disappeared from ``build/dwe_top`` while
the routed picture was drawn from it under ``make -o``, so the GDS is now
kept as a secondary file in ``flow/flow.mk``; the cause was not confirmed.

On the renamed final netlist:

.. code-block:: text

    PASS scan_shift dwe_top: 12 chains (325 s, 16428 cycles)
    every one of the 24491 scan flops is in a chain
    PASS reset_four_state dwe_top: 6 control outputs known after reset (67 s)

Flat timing of the hierarchy (T5)
---------------------------------

``make flat-timing`` read the top's final netlist with the partitions' final
netlists and sign-off's extracted SPEF of each level (each lane by
``-path``), at SS and FF in both modes (``runs/excerpts/flat_timing_T5.txt``):

.. code-block:: text

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  cross set cross hold  verdict
    func   SS          -55.8       -708.0       -1.1         -1.1      -49.0       32.3  FAIL
    func   FF           92.2          0.0      -13.6       -516.8      313.0       -4.5  FAIL

- Setup: the lanes' ``u_accum.res_valid`` and ``res_tag`` into the reorder
  entries' clock-gate enables (lane3 -49.0 ps, lane1 -38.7 ps, lane0
  -6.2 ps), the path that T4 missed at global route. The top's own timing,
  with the lanes' views, read +2.0 ps at global route.
- Hold: inside the top, ``pix_ready`` into ``u_reorder.frame_end``
  (-13.6 ps) and the dispatcher's ``clear_pending`` and ``tag`` into its
  lane buses (-11.6 to -8.7 ps), and -4.5 ps from ``u_lane2``'s result
  pixel into a reorder entry. T5 repaired hold with a margin of 4 ps on
  global-route parasitics, which the extracted routes took back: the margin
  cut that removed the scan buffers was too deep for these paths, and the
  next run needs a larger margin outside the scan hops, or a hold ECO on the
  extracted routes.

Whole sign-off run (T5)
-----------------------

A first ``signoff run signoff/dwe_top.toml --record -j 12`` on the routed top
was stopped after 45 minutes at a landing. The whole run was then made again
from the same databases (``--record -j 6``, commit ``832a52a``'s
configuration; 10,027 s, most of it in the DRC deck on 314 windows). Its
verdict lines, with the pending rows that had gone stale shortened:

.. code-block:: text

    SIGNOFF FAIL dwe_top (not signed off): 16 passed; failed: structure, macros, routing, power, lvs, goals, record;
      open: crossings, ir, drc, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults
    FAIL  structure, macros, routing, power, lvs, goals, record: each fails only on a pending row under which nothing fails
    OPEN  crossings    98 crossings with no [[crossing]] entry (the top's entries came after this run)
    OPEN  drc          rule/M4.S.1: 2 at (116.84, 126.07) and (116.84, 126.09) in dwe_top
                       (169779 markers lie in 18 rules that stock blocks break too, and are not judged)
    OPEN  ir           drop/VSS: 12.084 % (at most 2.5), 84.6 mV at clkbuf_2_0_0_clk_regs (146.502, 119.34)
    OPEN  slack        setup/func/SS: -0.055753 ns, u_reorder.head[0] to u_reorder.head[1]; 26 of 9704 endpoints
                       output_setup/func/SS: -0.017477 ns, u_reorder.pix_data[42] to pix_data[42]
                       hold/func/FF: -0.013578 ns, pix_ready to u_reorder.frame_end; 168 of 9714 endpoints
    OPEN  clocks       port_skew/func/SS/clk: 0.05753 ns (at most 0.04715), u_miss_arbiter.skid_full at 0.4617, mean 0.5193
                       slew/func/TT: 120.33 ps (at most 60), u_dispatch.lane_valid[7]/CLK; 31 of 3891 pins over
    OPEN  electrical   slew/func/SS: 214 pins over; worst output425/A 0.482 ns (at most 0.32)
    OPEN  levels       dwe_lane and dwe_setup report.json say OPEN
    figures: die_area_um2=1.5528e+05 cell_area_um2=3008.1 power_mw=141.54 setup_slack_ns=-0.055753 hold_slack_ns=-0.013578

- Crossings: the run listed 98 crossings without an entry: the reset
  synchronizer, the handshakes' request and acknowledge, the core-out-of-reset
  level, the two snapshot buses and the scan inputs. The four entries now in
  ``signoff/dwe_top.toml`` (reset, synchroniser, qualified, and static for the
  scan inputs in functional mode) pass in ``signoff run --only crossings`` on
  the same netlist (149 s).
- DRC: the two M4.S.1 markers are setup's own (``dwe_setup`` at
  (110.36, 5.65) um in its frame), seen at setup's place in the top.
- IR: all 2,670 nodes over the limit lie on the two VSS rails of the spine's
  outer rows, y = 98.28 and 119.34 um, from x = 20.8 to 307.0 um, at a
  nearly even 84 mV. The partitions' grid halo of 1.08 um (``macro_halo``)
  cuts the spine's M5 stripes at 97.20 + 1.08 = 98.28 um and
  120.43 - 1.08 = 119.35 um, exactly on those rails, and pdngen then puts no
  M2-M5 via on them. A query of the floorplan database found, between
  x = 20 and 310 um on the lower rail, via stacks only at x = 24.06 and 29.46
  (TOP-W) and in the two plain channels (153.66 and 277.86 um); the VSS rail
  at y = 108.0 um has 103 across the die's width. The upper rail was not
  queried stack by stack. ``flow/dwe_top/pdn.tcl`` now gives the grid
  half the placement halo (0.54 um). A floorplan built with it in a side
  folder has 103 M2-M5 via stacks on each of the two outer VSS rails, as on
  the middle one (before: 37 and 44). The top has not been rebuilt with it,
  so its drop is not yet measured.
- Clocks: three port registers of the miss arbiter's skid buffer are clocked
  58 ps before the mean; 31 clock pins in the dispatcher see 120 ps of slew
  at TT.

ECO stage on the extracted routes (T6, started)
-----------------------------------------------

The ECO stage (``flow/common/eco.tcl``) was run on T5's routed database in a
side folder. Its first attempt found 378,235 router markers at 30% of the
router's first pass. ``extract_parasitics`` had rewritten every wire of the
database it read: a count of the wire encoding before and after extraction
in a separate session gave 36,459 patch rectangles and 727,630 points before,
0 and 270,257 after. The ECO stage's extraction now runs in a session of its
own (``flow/common/eco_extract.tcl``) that writes a SPEF and saves nothing,
and the ECO session reads that SPEF into the timer.

On the extracted routes the ECO session read a worst setup slack of
-55.75 ps, as sign-off did, and a worst hold slack of -38.74 ps (sign-off:
-13.6 ps; that endpoint, ``u_miss_arbiter.g_lane[3].g_slot[0].stored[19]``
from ``u_lane3/req_data[19]``, is +14.0 ps in sign-off; the cause of the
difference is not known). Repair then gave:

.. code-block:: text

    [INFO RSZ-0034] Found 198 slew violations.
    [INFO RSZ-0039] Resized 106 instances.
    [INFO RSZ-0038] Inserted 25 buffers in 92 nets.
    repair_timing -setup: -55.753 ps to +0.500 ps (1 buffer removed, 1 cell swapped to another Vt)
    [INFO RSZ-0046] Found 1533 endpoints with hold violations.   (margin 6 ps)
    [INFO RSZ-0032] Inserted 58 hold buffers.
    worst slack max 0.50
    worst slack min 6.00

The second attempt stopped in the router's first pass with DRT-1231 (no
access point) on the scan-enable pin of
``u_dispatch.g_entry[4].stored_b[53]``, a net that the ECO had not touched.
The third attempt also routed again the nets of every cell within a micron
of a moved cell in its row (2,869 cells); that rule was later taken out, since
the lane's DRT-1231 pin had no moved cell near it
(``runs/partition_routing.rst``). The third attempt's first pass ended
with 19,046 markers (T5's full route: 14,256) after 48 minutes on 8
threads: by its markers and its time, the first pass routes the whole top
again, not only the nets that lost their wires. Its second pass ended with
3,139. It was stopped in its third pass (2,627 markers at 60%) once the
top's grid halo had to change (IR above), since a top rebuilt from its
floorplan replaces it; T6 has no final database or sign-off result.

Grid halo, clusters, port registers and margins (T7, to global route)
---------------------------------------------------------------------

T7 was built in a side folder from the floorplan, on the partitions' L4 and
S4 views, with the halved grid halo, clock clusters of at most 20 um, delay
buffers for port registers more than 20 ps early, and global-route repair
with margins (slew 20%, capacitance 10%, setup 20 ps, hold 8 ps).

.. code-block:: text

    [INFO FLW-0056] port register u_miss_arbiter.skid_full$_SDFF_PN0_ clocked 52.5 ps before the mean, 12.8 ps after 2 buffers
    [INFO FLW-0056] port register u_miss_arbiter.full$_SDFFE_PN0P_ clocked 52.5 ps before the mean, 12.8 ps after 2 buffers
    [INFO FLW-0056] port register u_reorder.skid_full$_SDFF_PN0_ clocked 20.4 ps before the mean, -4.9 ps after 1 buffers
    [INFO FLW-0056] port register u_reorder.full$_SDFFE_PN0P_ clocked 20.9 ps before the mean, -4.3 ps after 1 buffers
    [INFO FLW-0057] mean register latency 552.3 ps; 4 port registers early, 5 late; 6 delay buffers

.. list-table::
   :header-rows: 1

   * - stage
     - T5
     - T7
   * - hold buffers at the tree
     - 3,226
     - 3,206
   * - global route: overflow
     - 0
     - 0 on every layer
   * - global route after repair: setup / hold
     - +2.0 / +3.8 ps
     - +18.4 / +6.9 ps
   * - slew pins over 320 ps after repair
     - 74
     - 11
   * - router markers after the first pass
     - 14,256 (24 minutes, 14 threads)
     - 13,955 (about 55 minutes, 6 threads)

T7's detailed route was stopped in its second pass: on six threads beside
the partitions' ECO stages it would have ended after this session. The top
is to be built again from its floorplan on the partitions' new views, so T7
has no routed database.

The eleven slew pins left are one kind of net. The pixel output buffers sit
at their pins in the south-west corner (``output415`` at (17.7, 5.8) um),
and the long-wire buffers that feed them at the spine above the plain
channel between ``u_lane0`` and ``u_lane1`` (``wire9438`` at (154.5, 99.0)
um), next to the reorder buffer. The straight route between them runs over
``u_lane0``, where no buffer can stand, for about 220 um (450 to 514 ps of
slew). With the reorder buffer at the spine's west end (the open
``spine_logic`` row) these nets would run along the spine and down TOP-W,
where buffers can be placed.

The top at the outline at freeze (T8, side run)
-----------------------------------------------

T8 placed and routed the top globally at the outline at freeze (449.28 x
224.64 um) with the RTL of ``016c88c``, in a side folder. The lane's views
were L9's final ones; setup had no final database yet, so its views were
written from S6b's clock-tree database with placement parasitics, one
corner a session, and T8's figures are estimates on that account. The run
stopped after global route, as planned.

- Placement: 10,821 cells in the TOP-W region (1,916 um2 of 9,124 um2), 154
  east spine registers in 8 rows at each lane's pins, the spine otherwise
  holding repeaters only (``doc/images/dwe_top_placed.png``).
- Tree: the partition pins met their targets within 16 ps (u_setup 313.8
  against 302.9 ps, the lanes 350.9 to 372.8 against 356.8 ps), and 35 port
  registers more than 20 ps early got delay buffers. Setup and hold after
  repair were +5.0 and +4.0 ps, against -39.4 and -76.9 ps before it.
- Global route: no overflow (M2 at 19.5%, M4 at 16.3%), +5.6 ps of setup and
  +6.3 ps of hold after repair (-27.8 and -41.9 ps before it), 336 hold
  buffers. T5, on the first outline with the units spread along the spine,
  had read +2.0 and +3.8 ps there and -55.8 ps of setup at sign-off.
- Nine clock pins were over the 320 ps slew limit, the inputs of
  leaf buffers of the register tree (worst clkbuf_leaf_20_clk_regs/A at
  367.8 ps). The leaf-buffer move had carried one leaf buffer 86.2 um from
  the branch buffer that feeds it, and lengthened these inputs. The move is
  removed from the flow.

.. list-table:: Stage times, 4 threads (router 6)
   :header-rows: 1

   * - stage
     - seconds
   * - floorplan
     - 14
   * - global placement and scan
     - 282
   * - detailed placement and repair
     - 226
   * - clock tree and repair
     - 1,021
   * - global route and repair
     - 876

Not run on T8: detailed route, the ECO stage, final, sign-off, IR drop.

The top on S7's setup views (T9, side run)
------------------------------------------

T9 is T8's flow on setup's S7 floorplan, whose mesh pins moved below the
row buffers on its west edge (the top's mesh pins follow them). It ran in a
side folder on L9's final views and on setup views written from S7's
global-route database with placement parasitics, one corner a session,
because S7 was still being routed. Setup's outline, pins and obstructed
layers (M1 to M5 over the whole block) are the same in those views as in
its final ones, so T9's layout stands for the top. Its timing is judged
again at sign-off on setup's final views.

- Placement: as in T8, 10,821 cells in TOP-W (1,916 of 9,124 um2) and 154
  east spine registers at each lane. The floorplan check passes.
- Tree: the partition pins met their targets within 16 ps (u_setup 341.2
  against 341.4 ps). 315 port registers came more than 20 ps early against
  T8's 93, most of them ``u_fill_distribute.texels`` at about 48 ps, and got
  510 delay buffers. Each buffer is followed by a new parasitic estimate of
  the whole top, so the stage took 3,839 s against T8's 1,021.
- Global route: no overflow (M2 at 19.5%, M4 at 16.5%). Setup -4.2 ps and
  hold -16.9 ps before repair, +19.6 and +6.6 ps after it, with 1,374 hold
  buffers (T8: 336).
- Detailed route: no marker after eight passes (9,461, 1,890, 1,547, 67,
  11, 8, 8, 0 violations) in 6,351 s on 8 threads, against T5's 173
  minutes.
- ECO stage: on the extracted routes setup read +14.5 ps and hold -26.8 ps
  at FF before repair and +6.0 ps after it (65 hold buffers, 272 cells added
  or resized, 2,063 nets to route again). Its router pass was stopped after
  its first iteration (4,491 violations) to give the cores to setup's ECO
  stage, so T9 has no final database.

The top on the partitions' final views (T10, stopped in its ECO stage)
----------------------------------------------------------------------

T10 is the top's first build in the flow's own folder on the partitions'
final views (L10 and S8), at commit ``241d419`` with the tree stage's early
port registers buffered in rounds (one parasitic estimate of the top a
round, where T9 made one after each of its 510 buffers).

- Placement: 107 s global, 118 s detailed.
- Tree: 260 s (T9: 3,839 s on the old machine). Mean register latency
  582.7 ps at SS; 220 port registers more than 20 ps early got one delay
  buffer each, and 7 came 25.5 to 38.9 ps late (``u_reorder.frame_end``,
  ``u_reorder.full``, ``u_reorder.skid_full``, ``u_fill_distribute.lane_valid[0..3]``).
  Setup +19.9 ps and hold +4.0 ps after repair.
- Global route (481 s): no overflow (M2 at 19.5%, M4 at 16.1%); -34.1 ps
  of setup and -17.5 ps of hold before repair, +3.1 and +7.1 ps after it,
  with 1,764 hold buffers.
- Detailed route: 1,953 s on 10 threads, seven passes as the top's
  ``route_end_iter`` sets (9,342, 2,140, 1,668, 72, 6, 5, 4, 4 violations),
  the last four markers left to the ECO stage.
- ECO stage: one input port buffered; on the extracted routes +13.5 ps of
  setup and **-65.8 ps of hold** at FF, all at the east spine registers of
  LANE3 (``g_spine[3].u_result_east``, ``u_request_east``, ``u_flags_east``)
  from ``u_lane3``'s outputs. 734 cells were added or resized to +6.0 ps, and
  the stage was routing all nets again when it was stopped.

The hold figure was not the layout's. The tree's ``insert_buffer`` calls
gave each buffer and its new net the same name (``clk_trunk_35016`` for
both), and the SPEF that the ECO stage reads names a net's inner nodes
``net:N``. The reader took ``clk_trunk_35016:17`` for pin 17 of the
instance, warned (STA-1652, over 1,000 times, all on the tree's trunk,
branch and delay nets) and dropped those nodes. On the same routed database
the clock arrival at SS read::

    pin            placement estimate   extracted SPEF
    u_lane0/clk    398.2 ps             290.3 ps
    u_lane3/clk    455.2 ps             235.2 ps
    u_setup/clk    372.3 ps             323.1 ps
    g_spine[3].u_result_east.out_valid/CLK   672.1 ps   572.4 ps

so the lanes' launch clock came up to 220 ps early in the ECO stage's view.
The final stage renames such nets before the netlist is written (since T5),
so sign-off reads them whole; only the flow's own extracted timing was
wrong, and T9's -26.8 ps at the same stage is likely to be the same fault in
part. The tree now names the nets apart (``clk_trunk_net_*``,
``clk_branch_net_*``, ``clk_root_delay_net_*``, ``clk_port_delay_net_*``),
and the top is built again from its tree stage as T11.

The top with its tree's nets named apart (T11)
----------------------------------------------

T11 is T10 built again from its tree stage with the buffers' nets named
apart (commit ``64f987d``); placement was kept. The tree (219 s), global
route (411 s; +3.1 and +7.1 ps after repair, 1,764 hold buffers, no
overflow) and detailed route (1,858 s on 12 threads; 9,342 to 4 violations
in the seven passes) gave T10's figures. The ECO stage read no STA-1652
warning: +12.8 ps of setup and -16.3 ps of hold at FF before repair, at 71
endpoints, 62 of them LANE3's east result and request registers, the
longest clock branch of the tree. It buffered one input port, added or
resized 167 cells (+6.0 ps of hold), and routed all nets again to no marker
(9,597, 1,980, 1,624, 58, 2, 0) in 1,904 s. Its own extraction then read
+10.2 ps of setup and +0.8 ps of hold.

T11's whole recorded sign-off run (``runs/excerpts/signoff_T11.txt``)
passed slack in both modes at every corner, the bench, equivalence,
gatesim, routing, LVS and the rest, and failed three items:

- ``electrical``: 9 driver pins over the 320 ps slew limit at SS, worst
  ``place3613/Y`` 357.2 ps, five ``INVx3`` and four small buffers driving
  routed wires along the spine. The ECO stage's ``repair_design`` runs on
  the extracted SPEF, which makes it fall back to wire-load estimates
  (EST-0027), so it saw none of them.
- ``clocks``: clock-pin slew 99.4 ps at TT against 60 ps on 9 of 4,068
  pins: the nine flops of one leaf of the gated branch
  ``u_config_receive.data_clk``, whose BUFx12 at x = 231.0 um drives flops
  from x = 130.8 to 231.0 um along the spine (96 to 103 ps at SS), and
  ``u_frame_control.mesh_error_seen`` (87 ps at SS).
- ``ir``: VSS drop 2.69% (18.8 mV at ``u_lane0``) against 2.5%; VDD passed.
  The feed model gave VSS 78 points and VDD 180: with the M9 straps at a
  pitch of 12.5 um and VSS's nominal bump column 25 um east of VDD's, each
  VSS pad covered one VSS strap where a VDD pad covered two.

Fixes carried into T12, each at its cause:

- The ECO stage sizes up, one drive step of the same function and flavor a
  round, every driver over its slew limit on the extracted routes (at most
  three rounds), and gives register clock pins over 60 ps at SS a leaf
  buffer of their own half-way between the leaf's driver and their
  centroid. Both partitions have no such pin, so their ECO stages are kept
  (``runs/partition_routing.rst``, stages kept by hand).
- ``make power-sources`` puts each bump pad's column in the middle of the
  nearest pair of its rail's upright M9 straps that fit under it (within a
  quarter pitch of the nominal grid): VSS now has 156 feed points and VDD
  keeps its 180. The pads stay on a 50 um grid per rail; the grid and the
  straps are as before. ``doc/integration.rst`` states the bump columns.

The top with slew sizing, a clock leaf buffer and centred bump pads (T12)
-------------------------------------------------------------------------

T12 is T11's database from the detailed route on, through the ECO stage of
commit ``24fb5c8``. On the extracted routes the stage read +12.8 ps of setup
and -16.3 ps of hold, as T11; it gave the nine slow clock pins of the gated
leaf a BUFx12 at (188.6, 119.1) um and ``mesh_error_seen``'s clock one at
(193.2, 123.3) um, repaired hold to +6.0 ps, sized up 8 drivers over their
slew limit (five INVx3 to INVx4, three small buffers one step), added or
resized 180 cells in all, and routed every net again to no marker (9,416,
1,967, 1,590, 51, 11, 6, 6, 0). Its own extraction afterwards read +16.0
ps of setup and **-11.4 ps of hold** (T11: +0.8 ps): the hold repair runs
before the full reroute, and the new routes of five scan-input nets at the
east spine registers came out slower to hold than the ones it repaired on.

T12's whole sign-off run (``runs/excerpts/signoff_T12.txt``) ends SIGNOFF
FAIL with 25 checks passed and four failed:

- ``slack``: hold -11.4 ps at FF (5 of 9,773 endpoints) and -4.3 ps at TT
  (3), all scan inputs of east spine registers; setup passed.
- ``electrical``: 3 pins over 320 ps at SS (``place3613/Y`` 356.8 ps): that
  buffer was under the limit on the ECO stage's input routes, so it was not
  sized, and its new route gave the slew back.
- ``clocks``: clock-pin slew 65.7 ps at TT on 6 pins (T11: 99.4 ps on 9):
  the leaf buffer half-way along the leaf leaves two wires of about 50 um.
  The leaf's flops stand along 100 um of the spine; the split belongs in the
  tree stage, which places them.
- ``gatesim``: every bench run of the final netlist fails from seed 1
  ('tile request after the last planned frame'), where T11's passed; the
  netlist passes equivalence. The cause is not found yet: the two leaf
  buffers and the hold misses at the five scan inputs are the suspects.

It passes IR with the centred bump pads (VSS 2.11% with 156 feed points,
VDD 2.19%, against 2.5%; T11 VSS 2.69%), bench, coverage, mutants,
equivalence, crossings, routing, SDC, constraints, exceptions, corners,
macros, power, LVS (traced to the cells' pins), the levels check (both
partitions' runs PASS, 149,701 cells over the levels) and DRC (no marker
beyond the 19 rules that stock blocks break, 114,682 markers in those, on
207 of the die's 1,035 windows that the deck drew). The next run repairs hold once more on the routes that
the full reroute leaves (a second extraction and repair round inside the
ECO stage, the new nets routed alone), sizes up drivers at every round, and
moves the split of long gated leaves into the tree stage.

.. list-table:: The top's stage times on the new machine (T11, T12), 4 threads (router 12)
   :header-rows: 1

   * - stage
     - seconds
   * - floorplan
     - 7
   * - global placement and scan
     - 107
   * - detailed placement and repair
     - 118
   * - clock tree and repair
     - 219
   * - global route and repair
     - 411
   * - detailed route
     - 1,858
   * - extraction for the ECO stage
     - 9
   * - ECO stage with the full reroute
     - 1,904 (T11); 2,630 (T12, beside a sign-off run and the ECO B trial)
   * - final, GDS, picture
     - 71
   * - whole sign-off run
     - about 1,650 on 14 cores, most of it DRC (T12: DRC 1,619 s); T11's, on 8 cores beside the ECO stage, was stopped in its DRC after 50 minutes

T12's gate-level failure: a request in the power-up reset
----------------------------------------------------------

Every failing gate-level run of T12 fails from seed 1 alone, at the first
two clock edges (1 and 2 ns): lane 0 and then lane 1 hand a tile request to
the fetch model while ``rst_n`` is still low from power-up. Verilator's seed
gives every register a random start state, and the block's reset
synchronizer takes two edges to see ``rst_n`` fall and its port gate one
more, so a request register that starts at 1 hands out a request on the
first edges. The bench's reset model (``tb/dwe_tb_reset.sv``) allows a
handshake on the first three edges of every reset and counted these two
(``req 2`` in the run's summary line), but the fetch model checked the
requests against the case files, where no frame was planned yet. Which
register starts at 1 under a seed depends on the netlist's order, so T11's
netlist drew other values from seed 1 and passed.

The fetch model now checks requests only from the first release of
``rst_n`` on; a request taken in the power-up reset belongs to no frame and
is dropped at the release, as before. Requests in the first edges of a
later core reset are still checked. With that change, T12's final netlist
passes every gate-level run (``signoff run --only gatesim,bench`` on T12,
``runs/excerpts/gatesim_T12_power_up.txt``: 22 of 22 runs, the 23rd item
asking that the pending row be removed, which this commit does).

A second ECO round on the top (T13)
-----------------------------------

The top's ECO stage now runs in two rounds (``flow/flow.mk``,
``flow/common/eco.tcl``). Round 1 is the stage as in T12 and writes
``5_3_eco_1.odb`` with the extraction of its routes; round 2 reads both,
runs the same steps again (port buffers, slew and capacitance, clock
leaves, setup and hold, driver slew) and routes again only the nets that it
changes, keeping every other wire, the clock wires among them. The
driver-slew step now sizes the driver of a load pin over its limit, not the
load's own cell.

T13's round 1 is T12's ECO stage output, kept by hand as ``5_3_eco_1``
(database, extraction, marker report, log): with round 1's default names the
script does what T12's did, and the driver-slew change acts only on load
pins, where T12's eight sized pins were all outputs. Round 2 and every later
stage ran under ``make``.

T13a: the second round, and the flow's view of the port budgets
---------------------------------------------------------------

T13a ran round 2 on T12's ECO stage output, kept as round 1. It buffered
the eight clock pins still over 60 ps at SS once more (at (163.6, 122.6) um),
added 13 hold buffers, sized ``place3613`` up twice and ``place3649`` once,
and routed the 44 changed nets on the kept wires to no marker in seven passes
(32 minutes: every pass visits the whole die). Its own extraction then read
hold +5.5 ps and setup -10.1 ps on two pixel-data registers behind
``pix_ready``. The session then stopped on a Tcl error at its last line:
``flow/common/eco.tcl`` had been edited while the session was running, and
the interpreter read on at the old offset. ``make`` deleted the written
database (``.DELETE_ON_ERROR``), so round 2 was run again in T13; its log,
report and extraction are kept outside the repository.

The setup miss was the flow's view, not the layout's. The SDC counts the
port budgets from the register whose clock arrival is nearest the mean
(``at_mean_arrival``), chosen on the parasitics loaded when the SDC is read.
The ECO stage read the SDC before the routes' SPEF, so the register was
chosen on placement estimates, and every port budget moved with it:
on T12's round-1 output the flow read setup +16.0 ps at the end of its
session and -12.4 ps at the start of the next, where sign-off read +6.1 ps.
Read again after the SPEF (then the SPEF once more, for the SDC's loads),
the flow reads +5.4 ps of setup and -11.38 ps of hold on that database,
within 0.7 ps and 0.01 ps of sign-off. The top's ECO options now read the
SDC so, and repair setup to 5 ps as hold to 6 ps, since each ECO route
moves slack by some picoseconds on nets it did not touch. The partitions
keep the old order (the option is the top's); their sign-off runs pass.
T13 runs both rounds again from the detailed route.

T13: two rounds, then a third for one slew
------------------------------------------

T13 ran both rounds from T12's detailed route (``1999445``, 14 router
threads). Round 1 read setup +2.9 ps and hold -16.3 ps on the extracted
routes, buffered one input port and the slow clock pins as T12 did, repaired
to +16.3 ps and +6.0 ps, sized eight drivers, and routed every net again to
no marker (7,627, 1,788, ..., 64, 8, 4, 4, 0); its own extraction read
+11.8 ps and -11.3 ps. Round 2 gave the eight clock pins still over 60 ps a
second leaf buffer, added 24 hold buffers, sized ``place3613`` twice, and
routed its 62 changed nets on the kept wires to no marker; its extraction
read setup **+11.7 ps** and hold **+5.8 ps**, and one pin over its slew
limit: the D pin of ``g_spine[3].u_footprint_east.out_data[80]`` at 326.9 ps,
176 um from its BUFx3 (``place3549``), a net that round 2 did not size.

A third round (``ECO_MAX_SLEW_PS`` = 300) sizes drivers to 300 ps, under the
320 ps limit, so that its own route leaves them under the limit. Round 2's
outputs were renamed from ``5_3_eco`` to ``5_3_eco_2`` when the third round
took that name, and the stamps were written again: the change to the ECO
script acts only when the variable is set, which only the third round's rule
does (the partitions' stages kept as before).

T14: the third round, and SIGNOFF PASS
--------------------------------------

T13's whole sign-off run (``runs/excerpts/signoff_T13.txt``) passed every
check but one slew: setup +12.2 ps, hold +5.8 ps, clock-pin slews, gate-level
simulation (22 of 22), IR, DRC and LVS; ``slack`` and ``clocks`` failed only
because their pending rows had nothing left under them, and ``electrical``
stayed open on the D pin at 326.9 ps. T14 is T13 with the third round
(``060497f``): its ``repair_design`` put one buffer on that net, so the
sizing step found no driver over the limit (its closing line, 'pins over
their slew limit remain', counts them at the lowered 300 ps limit, before
the limit is lifted again); it added five hold buffers for endpoints under
the 6 ps margin and routed its 12 changed nets on the kept wires to no
marker. Its extraction read setup +11.2 ps and hold +6.2 ps.

T14's whole recorded sign-off run (``runs/excerpts/signoff_T14.txt``, 10
cores, 17 minutes) ends **SIGNOFF PASS dwe_top** with 29 checks passed: setup
+11.8 ps at SS, hold +6.2 ps at FF, no pin over its slew limit, clock-pin
slews and port-register skew within their limits, gate-level simulation 22 of
22, IR, DRC (no marker beyond the 19 rules that stock blocks break), LVS,
equivalence, bench, coverage, mutants and the levels check.

.. list-table:: The top's ECO rounds on this machine (T13, T14)
   :header-rows: 1

   * - round
     - seconds
     - threads
   * - 1 (repairs, every net routed again)
     - 1,589
     - 14
   * - 2 (repairs, 62 nets routed on the kept wires)
     - 1,174
     - 14
   * - 3 (one repair buffer and five hold buffers, 12 nets)
     - 2,117
     - 7, beside a sign-off run

Every pass of a route on the kept wires visits the whole die, so a round
costs 20 to 35 minutes however few nets it changes.

ECO B on T14 (EB2, unfinished)
------------------------------

``make dwe_top.eco`` ran on T14's final database (started with 10 threads,
after a first start on 4 was stopped after its pin access; the top's
``setup.tcl`` sets four threads and the functional ECO script set none of its
own, so the whole run, its route too, ran on four: ``ORD-0030``, and a CPU
time of 84 minutes in 22 of wall time a pass). The functional
ECO found 47 changed endpoints and no new register, copied 242 cells into
the frozen top, removed 135 dead ones, placed the new cells at most 1.09 um
from their start, and read the changed endpoints at +141.2 ps of setup and
-18.8 ps of hold after placement. Its route of the 344 changed nets on the
kept wires went from 1,137 to 530 markers in two passes (22 minutes each); the third stopped on DRT-1231, a pin with no
access point (``u_dispatch.g_entry[7].stored[50]`` SI, among the reorder
entries beside the new cones), as S7's route on kept wires had. The script
took that net's wires away and began the route again, which stood at 1,659
markers after its first pass when the session ended; so no database was
written, and the hold round of the ECO stage that ``flow/eco/eco_flow.mk``
now runs after it has not run. The base ECO stage answers DRT-1231 by
routing every net again, which a functional ECO may not do, since its other
wires are to be kept; a retry costs a whole route of the 344 nets. Whether the 135
removed cells count against the 300-cell limit is for the ``[frozen]``
table's figures to show; the project's disturbance script counts added and
moved cells.

ECO B on T14 (EB3)
------------------

EB3 ran ``flow/eco/functional_eco.tcl`` at ``b04cfd6`` with the top's new
options (``flow/dwe_top/functional_eco_options.tcl``): the router's thread
count from the make rule (8), a site of placement padding on each side of
every new cell, and up to six route attempts, each retry clearing the wires
of every signal net with a pin within 3 um of the cell that the router could
not reach. The cones, the copied cells and the timing after placement were
EB2's (47 endpoints, 242 cells added, 135 removed, +141.2 and -18.8 ps at the
changed endpoints); the padding moved no new cell farther than 1.61 um.

The padding did not change the first passes (1,134 and 536 markers against
EB2's 1,137 and 530), and the third pass stopped on DRT-1231 at the same pin,
``u_dispatch.g_entry[7].stored[50]`` SI. Read against the frozen database,
that pin's M2 shape runs from x = 44.909 to 45.032 um, and the router's
global cells are 0.57 um wide from x = 0, so the cell line at 45.030 um cuts
the shape 2 nm from its end. The router's windows are whole global cells,
so a window whose west edge is that line holds a sliver of the pin and none
of its access points (x = 44.937 um); the likely reading, not traced in the
router, is that the third pass has a window edge there and ripped up the
pin's net in it. The retry cleared net10257 and 188 nets within 3 um and
passed that pass: 1,796, 1,069, 1,038 and 517 markers. It then stood at 514
markers from the fifth pass to the last, each pass taking no time: 455
metal spacing, 26 shorts and 33 end-of-line or cut rules, 450 of them more
than 2 um from any new cell, between clock nets and the VDD and VSS rails on
M1 and M2. Every ECO round of T13 and T14 on kept wires also began with
hundreds of markers (873 and 474) that its fourth pass cleared. The
functional ECO took 4,602 s.

Round 2 of the ECO stage (``ECO_KEEP_CLOCK_TREE``) then read the functional
ECO's marker report, took the wires of the 258 nets in it or changed by the
round, and routed them: 1,084, 76, 31, 5, 5, 0 markers in 2,175 s. Its repair
added a buffer for a slew, two hold buffers and two threshold swaps, and the
flow read +10.5 ps of setup and +6.3 ps of hold. The project's disturbance
count: 245 cells added, 135 removed, none moved, 2 resized (pass, limit 300).

Sign-off (``runs/excerpts/signoff_EB3.txt``) failed the equivalence and
RTL checks on one register, ``u_dispatch.occupancy[5]``, and every
gate-level run of the final netlist. The functional ECO compares cones by
random signatures, and this bit changes only when the five bits below it are
ones and the lane in turn has no credit, so the signatures matched and its
frozen cone was kept. Timing, the ``[frozen]`` table, clocks, electrical
checks, routing and LVS passed. The run was stopped in its DRC check: at
08:03 the kernel ended the clean-checkout run's top ECO round for lack of
memory, with EB3's sign-off, EB4's functional ECO and that round running
together, and the sign-off run was stopped to make room for the clean run to
go on. Mutants passed with a new survivor, 28: the turn after a
dispatch taken as the chosen lane instead of the one after it
(``tb/README.rst``).

The functional ECO now also compares the cones' supports (a 1024-bit word
a net, each boundary setting four bits; option ``eco_compare_support``, set
for the top only, so that the lane's signed-off ECO A is not rebuilt); a
frozen net is reused only with an equal support as well. On T14 this adds
exactly ``u_dispatch.occupancy[5]`` to the changed endpoints (EB4).
