Runs
====

Each row is one run of the flow or of a check that decided something. Timing
is at SS (0.63 V, 100 C) with 5% OCV and the locked uncertainty; hold is at
FF. Rows up to T1 stop at placement, with the placer's parasitic estimate
and an ideal clock. Later rows name their stage. Overflow is from global
routing, DRC from the router's checker (and from sign-off's deck where the
row says so).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells / area
   * - P1
     - ``dwe_lane``
     - first lane RTL, 26,130 cells
     - placement
     - -31.8
     - -452
     - not run
     - 0
     - not run
     - die 110.6 x 95.0 um, 53.5% placed
   * - P2
     - ``dwe_lane``
     - lane RTL with the two-product vertical lerp, 29,167 cells
     - placement
     - -2.0
     - -4.2
     - not run
     - 0
     - not run
     - die 119.1 x 95.0 um, 43.9% start, 48.7% placed
   * - S1
     - ``dwe_setup``
     - first setup synthesis, 76,427 cells (75,019 logic)
     - placement
     - -3.3
     - -55.5
     - not run
     - 0
     - not run
     - die 227.8 x 95.0 um, 52.1% start, 59.4% placed
   * - S2
     - ``dwe_setup``
     - area-recovering synthesis, 62,365 cells (61,009 logic)
     - placement
     - -5.6
     - -44.4
     - not run
     - 0
     - not run
     - die 199.9 x 95.0 um, 52.1% start, 59.6% placed, 0.1% SLVT
   * - T1
     - ``dwe_top``
     - 12,810 cells of its own, partitions as placed views (P2, S2)
     - placement
     - met (+726.9 worst)
     - 0
     - not run
     - 418 (M2, M4)
     - not run
     - die 557.3 x 278.6 um (L outline), own cells at 4.4% of the core
   * - L3
     - ``dwe_lane``
     - P2 netlist, stock tree with ICGx1 gates
     - global route (stopped)
     - -93.9 (before repair)
     - -8,456
     - +9.2 before repair
     - 0
     - not run
     - 4,199 hold buffers at the tree
   * - S3
     - ``dwe_setup``
     - S2 netlist, stock tree with ICGx1 gates
     - global route (stopped)
     - -120.5 (before repair)
     - -19,097
     - -55.4 before repair
     - 0
     - not run
     - ICGx1 slew 154 ps at global route
   * - L4
     - ``dwe_lane``
     - P2 netlist, gates sized to ICGx4
     - routed, filled, sign-off run (before the ECO stage)
     - +8.5 (sign-off, extracted)
     - 0
     - +1.0 (sign-off, FF)
     - 0
     - 2 router markers; 0 beyond stock classes in sign-off's deck
     - 35,497 placed cells, 66.2%, IR 0.28%, 26.2 mW
   * - S4
     - ``dwe_setup``
     - S2 netlist, gates sized to ICGx4
     - routed, filled, sign-off run
     - +19.2 (sign-off, extracted)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0 router markers; sign-off 1 routing marker and 2 M4.S.1
     - 76,897 placed cells, 70.7%, IR 0.44%, 32.5 mW
   * - T2
     - ``dwe_top``
     - 12,810 cells with pix_ready and req_ready skid registers; lane views from L4, setup views from S4 at global route
     - global route; detailed routing unfinished
     - +7.4 (after the tree)
     - 0
     - +12.0 (after the tree)
     - 0 (M2 0.2, above 0.1)
     - 17,024 router markers after the first pass (80 minutes)
     - 106 delay buffers in the tree, 653 hold buffers
   * - T3
     - ``dwe_top``
     - 13,683 cells (12,216 logic) after the assertion change; lane views from L4, setup views from S4 final
     - clock tree (stopped in hold repair)
     - -113.4 (before repair)
     - -6,873
     - -147.1 before repair; RSZ-0060 at 5,044 hold buffers
     - not run
     - not run
     - tree builder's balance: top registers up to 813 ps, setup pin 345 ps
   * - T4
     - ``dwe_top``
     - as T3, partition pins on their own trunk
     - global route with repair; detailed routing stopped after two passes
     - -60.6 (global route)
     - -60.6
     - +9.4 (global route)
     - 0 (M2 0.2, above 0.1)
     - 17,238 router markers after the first pass, 5,848 after the second (110 minutes)
     - 5,057 hold buffers at the tree, 226 at global route; 50 slew violations left
   * - T5b
     - ``dwe_top``
     - as T4; density 0.28, hold margin 4 ps, global-route adjustments 0.4 on M2 and 0.2 on M3
     - global route (stopped after repair)
     - not read
     - not read
     - 3,204 hold buffers at the tree
     - 0 before repair; GRT-0116 (congestion) in the incremental route after repair
     - not run
     - dropped for T5
   * - T5
     - ``dwe_top``
     - as T4; density 0.35, hold margin 4 ps at the tree and global route
     - GDS (final from the detailed route, no ECO stage); flat timing; whole sign-off run: SIGNOFF FAIL, 16 passed; open crossings (entries added after it), IR (VSS 12.1%), DRC (setup's 2 M4.S.1), slack, clocks, electrical, levels
     - +2.0 (global route); -55.8 flat, extracted
     - 0 (global route); -708.0 flat
     - +3.8 (global route); -13.6 flat at FF
     - 0 (M2 0.2, above 0.1)
     - 0 router markers after eight passes (14,256 after the first; 173 minutes)
     - 3,226 hold buffers at the tree; 74 slew violations left at global route
   * - T6
     - ``dwe_top``
     - T5's routed database, ECO stage on its extracted routes (slew, setup, hold with a 6 ps margin)
     - ECO repair done; ECO detailed route stopped in its third pass (the top's grid halo changed)
     - -55.75 before, +0.50 after repair (ECO session, extracted)
     - not read
     - -38.74 before, +6.00 after repair (ECO session; sign-off read -13.6 on T5)
     - not run
     - 19,046 router markers after the first pass (48 minutes, 8 threads), 3,139 after the second
     - 25 slew buffers, 106 resized, 58 hold buffers, 1 buffer removed
   * - L5
     - ``dwe_lane``
     - L4's routed database, ECO stage with its extraction in a session of its own
     - ECO repair done; ECO detailed route stopped in its third pass (DRT-1231 on a scan-enable pin)
     - +8.53 (ECO session, extracted; unchanged by repair)
     - not read
     - -1.59 before, +6.29 after repair (ECO session)
     - not run
     - 336 router markers after the first pass (24 minutes, 4 threads), 199 after the second
     - 6 port buffers, 14 cells added or resized; GDS, views and sign-off remain L4's
   * - L6
     - ``dwe_lane``
     - P2 netlist; every port buffered before global placement (460 inputs, 323 outputs)
     - detailed route (64 passes, 65 minutes); no ECO, final or sign-off yet
     - -3.6 (placement); +24.4 (tree); -0.8 (global route)
     - -13.7 (placement); -1.5 (global route)
     - +12.0 (tree); +10.0 (global route)
     - 0
     - 4,113 router markers after the first pass, 127 after the third, 2 after the last: the same M4 spacing at read_data[60] and read_data[180] of the mirrored banks 0 and 2 as L4
     - 35,926 placed cells at global route
   * - S5
     - ``dwe_setup``
     - S2 netlist, S4's placement; a buffer of its own for each SRAM clock pin, clusters of 20 um
     - detailed route; ECO stage routing at landing; a side final without the ECO stage, with a whole sign-off run (not recorded)
     - +18.4 (tree); -3.1 (global route); +19.65 (ECO session, extracted); side sign-off passes setup
     - 0 (tree); -3.1 (global route)
     - +12.0 (tree); +9.7 (global route); +3.78 (ECO session); side sign-off passes hold
     - 0
     - 0 router markers after five passes (100 minutes, 7 threads); side sign-off: port-register skew and routing pass, clock slew 93.0 ps at TT on 19 pins, ``scan_in[1]`` unbuffered
     - 76,431 placed cells at global route
   * - L7
     - ``dwe_lane``
     - P2 netlist; as L6, stacked banks 2.16 um apart
     - GDS and views; whole sign-off run: SIGNOFF FAIL, 24 passed; routing and electrical failed only on stale pending rows, slack on hold
     - +26.9 (tree); -0.3 (global route); +32.0 sign-off
     - 0 sign-off
     - +12.0 (tree); +10.0 (global route); -9.01 before and +6.77 after ECO repair (ECO session); -6.7 sign-off, 2 SRAM write-data endpoints
     - 0
     - 0 router markers after seven passes (32 minutes); ECO route 193, 185, 185, 0; sign-off deck 0
     - 4 hold buffers in the ECO stage
   * - T7
     - ``dwe_top``
     - T5 netlist on the L4 and S4 views; grid halo 0.54 um, 20 um clock clusters, delay buffers for early port registers, global-route margins
     - global route; detailed route stopped in its second pass
     - +30.0 (tree); +18.4 (global route)
     - 0 (global route)
     - +4.0 (tree); +6.9 (global route)
     - 0
     - 13,955 router markers after the first pass (about 55 minutes, 6 threads)
     - 3,206 hold buffers at the tree; 11 slew pins over 320 ps at global route
   * - L8
     - ``dwe_lane``
     - as L7 (two footprint buses); a clock buffer of its own for each bank clock pin
     - whole sign-off (checkout ``4e9b815``): FAIL only on the stale pending row dwe_lane:slack
     - +32.2 (sign-off)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - 0 router markers after five passes, 0 after the ECO stage (200, 187, 187, 0); sign-off DRC passes
     - 4 bank clock buffers (FLW-0017), 5 ECO hold buffers
   * - L9
     - ``dwe_lane``
     - RTL of ``016c88c`` (one footprint bus), 27,156 cells; L8's flow
     - whole sign-off: SIGNOFF PASS (27 passed)
     - +27.6 (sign-off); -0.2 (global route)
     - 0
     - +6.3 (sign-off, FF)
     - 0
     - 0 router markers after five passes (2,383, 267, 84, 2, 0), 0 after the ECO stage; sign-off DRC passes
     - die 113.5 x 95.0 um, 43.8% start; 2 ECO hold buffers
   * - S6
     - ``dwe_setup``
     - RTL of ``016c88c`` (one footprint unit), 34,564 cells
     - global route; detailed route stopped
     - -308.2 (global route, after repair); +20.6 (tree)
     - -4,855
     - -41.9 (global route)
     - 0
     - not run
     - die 123.8 x 95.0 um, 52.1% start
   * - S6b, S6c
     - ``dwe_setup``
     - as S6; tree estimated on M3 (S6b), clock branches on M3 to M5 (S6c)
     - global route
     - S6b -205.8 before repair; S6c -243.0 after repair
     - S6c -31,571
     - S6c -200.4
     - 0
     - not run
     - reverted: see ``runs/partition_routing.rst``
   * - T8
     - ``dwe_top``
     - RTL of ``016c88c``, 13,226 cells of its own; L9 final views, setup's clock-tree-stage views (estimate); outline at freeze
     - global route (side run)
     - +5.6 (global route); +5.0 (tree)
     - 0
     - +6.3 (global route)
     - 0
     - not run
     - die 449.3 x 224.6 um (100,926 um2); TOP-W 1,916 of 9,124 um2; 9 clock slew pins from the leaf-buffer move (since removed)
   * - EA1
     - ``dwe_lane`` (ECO A)
     - L8's frozen routed database (two-bus RTL of ``4e9b815``), ``eco/eco_a.patch``
     - functional ECO stage to final (trial); sign-off ``equiv`` and ``frozen`` only
     - +32.4 (lane); 273.2 at the changed pins, against 734.1 frozen
     - 0
     - +5.5
     - 0
     - 0 router markers (214, 109, 108, 0)
     - 68 cells added, 1 removed, 0 moved, 0 resized; 141 nets destroyed and routed again
   * - S6e
     - ``dwe_setup``
     - as S6; row buffers re-faced (MY, R0, MY), S5's tree settings
     - global route (repair running at landing)
     - -242.1 (global route, before repair); +20.4 (tree)
     - -11,902 (before repair)
     - -99.4 (before repair); -6.4 (tree)
     - 0
     - not run
     - die 123.8 x 95.0 um
   * - EA2
     - ``dwe_lane`` (ECO A)
     - L9's frozen routed database (RTL ``016c88c``), ``eco/eco_a.patch``
     - functional ECO stage to final and views
     - +27.8 (lane); 304.5 at the changed pins, against 750.4 frozen
     - 0
     - +6.6
     - 0
     - 0 router markers (197, 132, 132, 7, 0)
     - 69 cells added, 1 removed, 0 moved, 0 resized; 142 nets destroyed and routed again
   * - S7
     - ``dwe_setup``
     - as S6e; row buffers flush with the core's west edge, no cell in their channel, mesh pins below them
     - detailed route, no marker; ECO stage stopped three times on DRT-1231
     - +0.1 (global route); -20.0 (before repair); +30.0 (tree)
     - 0 (-359.6 before repair)
     - +9.1 (global route); +4.1 (before repair); 23 endpoints at FF on the extracted routes, 24 hold buffers in the ECO stage
     - 0
     - 0 router markers after detailed route
     - die 123.8 x 95.0 um; 205,240 um of global route (S6e 233,579)
   * - T9
     - ``dwe_top``
     - RTL of ``016c88c``; L9 final views, setup views from S7's global route (estimate)
     - detailed route, no marker; ECO stage stopped in its router pass (side run)
     - +19.6 (global route); +14.5 (extracted, before the ECO stage)
     - 0
     - +6.6 (global route); -26.8 extracted, +6.0 after the ECO stage's repair
     - 0
     - 0 router markers after detailed route (106 min)
     - die 449.3 x 224.6 um; 1,374 hold buffers at global route, 510 port-register delay buffers
   * - L10
     - ``dwe_lane``
     - RTL of ``016c88c``; L9's flow, built again in an empty folder on a new machine (``fe2b6ed``)
     - final, views, whole sign-off run **SIGNOFF PASS**
     - +24.4 (tree); -0.2 (global route); +27.6 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0 router markers (3,677, 267, 84, 2, 2, 0); ECO stage 206, 196, 196, 8, 0
     - L9's figures at every stage; scan shift and four-state reset pass
   * - S8a
     - ``dwe_setup``
     - as S7, hold margin 18 ps in the repair after global route
     - global route: stopped on GRT-0232 (congestion too high)
     - -20.0 (before repair)
     - -359.6 (before repair)
     - 4,299 endpoints under the 18 ps margin
     - GRT-0232 after about 2,500 hold buffers
     - not run
     - 42,596 cells before hold repair, 45,098 at the stop
   * - S8
     - ``dwe_setup``
     - as S7; ECO stage routes every net again from its guides once any net lost its wires (``fe2b6ed``)
     - final, views, whole sign-off run **SIGNOFF PASS**
     - +0.1 (global route); +21.6 (extracted, before the ECO stage); +24.5 (sign-off)
     - 0
     - -2.4 extracted before the ECO stage, 24 hold buffers; +3.9 (sign-off)
     - 0
     - 0 router markers (6,806, 664, 386, 22, 7, 0); ECO route of all 42,856 nets 6,816, 693, 353, 13, 1, 1, 0
     - port-register skew 22.0 ps, clock slew 51.8 ps at TT, IR 0.38%
   * - EA3
     - ``dwe_lane`` (ECO A)
     - L10's frozen routed database, ``eco/eco_a.patch``
     - functional ECO stage to final and views, whole sign-off run **SIGNOFF PASS**
     - +27.8 (sign-off); 388.2 at the changed pins after placement
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 router markers (197, 132, 132, 7, 0)
     - 69 cells added, 1 removed, 0 moved, 0 resized; 142 nets routed again
   * - T10
     - ``dwe_top``
     - RTL of ``016c88c``; L10 and S8 final views; tree's early port registers buffered in rounds (``241d419``)
     - ECO stage (stopped)
     - +3.1 (global route); +13.5 (extracted, before the ECO stage)
     - 0
     - +7.1 (global route); -65.8 read on a SPEF whose tree nets lost their inner nodes (STA-1652), not the layout's
     - 0
     - 4 router markers after the seven passes of ``route_end_iter`` (9,342 to 4)
     - die 449.3 x 224.6 um; 1,764 hold buffers at global route, 220 port-register delay buffers; tree stage 260 s
   * - T11
     - ``dwe_top``
     - as T10, tree buffers' nets named apart (``64f987d``)
     - final, whole sign-off run (FAIL on three items)
     - +3.1 (global route); +12.8 (before the ECO stage); slack passed at sign-off
     - 0
     - -16.3 before the ECO stage (71 endpoints), +6.0 after; slack passed at sign-off
     - 0
     - ECO route of all nets 9,597, 1,980, 1,624, 58, 2, 0
     - sign-off: 9 drivers over 320 ps at SS, 9 clock pins over 60 ps at TT, VSS IR 2.69%
   * - T12
     - ``dwe_top``
     - T11 from the detailed route; ECO stage with driver sizing and clock leaf buffers, bump pads on their strap pairs (``24fb5c8``)
     - final, whole sign-off run: SIGNOFF FAIL (gatesim, slack, clocks, electrical; 25 passed, DRC among them)
     - +16.0 (flow extraction after the ECO stage); setup passed at sign-off
     - 0
     - -11.4 at FF on 5 scan inputs (sign-off), after +6.0 before the ECO stage's full reroute
     - 0
     - ECO route of all nets 9,416, 1,967, 1,590, 51, 11, 6, 6, 0
     - IR VSS 2.11%, VDD 2.19%; 3 signal slews, 6 clock-pin slews at 65.7 ps; gate-level simulation fails
   * - T13a
     - ``dwe_top``
     - T12's ECO stage kept as round 1; a second ECO round (``2b9264d``)
     - ECO round 2 (its database lost)
     - +0.2 after repair, -10.1 after its route (flow, SDC read before the SPEF: not sign-off's view)
     - 0
     - -11.4 before, +5.5 after its route
     - 0
     - round 2's route of 44 nets on the kept wires: 881, 751, 750, 13, 3, 3, 0 (32 minutes)
     - the session stopped after writing its database, on its script edited while it ran, and make deleted the database; the run showed that the flow read the port budgets on another register than sign-off
   * - T13
     - ``dwe_top``
     - T12 from the detailed route; ECO stage in two rounds, SDC read after the SPEF, setup margin 5 ps (``1999445``)
     - final, whole sign-off run: FAIL only on one slew (electrical) and on the pending rows of slack and clocks that nothing failed any longer
     - +12.2 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - round 1, all nets: 7,627, 1,788, 1,710, 64, 8, 4, 4, 0 (1,589 s); round 2, 62 nets on kept wires: 873, 757, 755, 3, 0 (1,174 s)
     - one D pin at 326.9 ps against 320 ps at SS; gate-level simulation, clocks, IR, DRC, LVS pass
   * - T14
     - ``dwe_top``
     - T13 with a third ECO round (drivers of nets over the slew limit sized to 300 ps; ``060497f``)
     - final, whole sign-off run: **SIGNOFF PASS** (29 checks)
     - +11.8 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - round 3, 12 nets on kept wires: 474, 472, 472, 5, 0 (2,117 s on 7 threads beside a sign-off run)
     - repair_design put a buffer on the slow spine net before the sizing step, which then found no driver over the limit
   * - EA4
     - ``dwe_lane_eco``
     - EA3's ECO lane; its final, GDS and view stages built again when the ECO stage's stamp changed (``fe47b54``)
     - whole sign-off run: **SIGNOFF PASS** (29 checks)
     - +27.8 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - the functional ECO's database of EA3, not routed again
     - ``runs/excerpts/signoff_EA4.txt``
   * - EB2
     - ``dwe_top_eco``
     - ECO B by ``flow/eco/functional_eco.tcl`` on T14's final database, to be followed by a round of the ECO stage for hold (``0f057ce``; 4 threads, set by the top's ``setup.tcl``)
     - functional ECO's route (stopped at the session's end, in its second attempt)
     - +141.2 at the changed endpoints after placement (flow)
     - --
     - -18.8 at the changed endpoints after placement (flow)
     - --
     - 344 nets routed again on the kept wires: 1,137, 530, then DRT-1231 in the third pass (no access point at ``u_dispatch.g_entry[7].stored[50]`` SI); that net lost its wires and the route began again: 1,659 after its first pass
     - 242 cells added, 135 removed, 47 endpoints changed, new cells at most 1.09 um from their start; no database written
   * - EB3
     - ``dwe_top_eco``
     - EB2 with the functional ECO's top options: 8 router threads, a site of padding round each new cell, up to six route attempts clearing a 3 um window on DRT-1231 (``b04cfd6``); then round 2 of the ECO stage
     - final, GDS; whole sign-off run stopped in its DRC check (no verdict): FAIL equiv and rtl, gate-level simulation 11 of 22
     - +141.2 at the changed endpoints after placement; +10.5 after round 2 (flow)
     - --
     - -18.8 after placement; +6.3 after round 2 (flow)
     - --
     - functional route, 344 nets: 1,134, 536, DRT-1231 at the same pin as EB2; again with 189 more nets cleared: 1,796, 1,069, 1,038, 517, then 514 to the last pass (4,602 s); round 2, 258 nets: 1,084, 76, 31, 5, 5, 0 (2,175 s)
     - 245 cells added, 135 removed, 0 moved, 2 resized (disturbance pass); equivalence failed on ``u_dispatch.occupancy[5]``, a change that the cone signatures missed (``runs/excerpts/signoff_EB3.txt``)
   * - EB4
     - ``dwe_top_eco``
     - EB3 with the cones also compared by their supports (``ff375c3``); then round 2 of the ECO stage
     - final, GDS, whole sign-off run: **SIGNOFF PASS** (30 checks)
     - +12.0 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - functional route, 346 nets: 1,194, 506, DRT-1231 at EB3's pin; again with 189 more nets cleared: 1,869, 1,038, 1,005, 506, then 504 to the last pass (4,792 s); round 2, 250 nets: 1,065, 69, 47, 5, 5, 0 (2,298 s); sign-off DRC 0
     - 48 endpoints changed (one by its support alone), 252 cells added, 164 removed, 0 moved, 1 resized; equivalence and gate-level simulation 22 of 22 pass (``runs/excerpts/signoff_EB4.txt``)
   * - C1
     - every level
     - ``make signoff`` in a clean clone of ``251a893`` (12 router and sign-off threads; resumed once after the kernel stopped it for lack of memory)
     - whole sign-off runs **SIGNOFF PASS** at ``dwe_lane``, ``dwe_setup``, ``dwe_top``; scan shift, four-state reset, flat timing, check-targets pass; ECO half stopped
     - +27.6, +24.5, +11.8 (sign-off)
     - 0
     - +6.3, +3.9, +6.2 (sign-off)
     - 0
     - the top's routes repeat T14's marker for marker
     - ``runs/clean_signoff.rst``, ``runs/excerpts/signoff_C1.txt``
   * - C2
     - both revisions, every level
     - ``make signoff`` in a clean clone of ``185073d`` (12 router and sign-off threads, 4 for the runs beside a layout), one invocation, 4 h 37 min
     - whole sign-off runs **SIGNOFF PASS** at ``dwe_lane``, ``dwe_setup``, ``dwe_top``, ``dwe_lane_eco``, ``dwe_top_eco``; scan shift, four-state reset, flat timing, check-targets pass
     - +27.6, +24.5, +11.8, +27.8, +12.0 (sign-off)
     - 0
     - +6.3, +3.9, +6.2, +6.6, +6.3 (sign-off)
     - 0
     - every level's routes repeat L10, S8, T14, EA4 and EB4; ECO disturbance 69 and 252 added, 0 moved
     - ``runs/clean_signoff.rst``, ``runs/excerpts/signoff_C2.txt``; release 1.0
   * - L11
     - ``dwe_lane``
     - gated macro clocks (``88611d6``), in make signoff G1 (12 router threads)
     - final, views, whole sign-off run **SIGNOFF PASS** (29 checks, power 20.81 mW against 21.9)
     - +29.7 (tree); +33.8 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0 router markers (3,731, 346, 129, 0); ECO stage 378, 198, 576, 396, 395, then 198 to its 32nd pass (M1 and M2 spacing at clock nets and rails, one M2 short), none of which sign-off's routing, DRC or LVS checks confirm
     - ``runs/power.rst``, ``runs/excerpts/signoff_L11.txt``
   * - S9
     - ``dwe_setup``
     - gated macro clocks (``88611d6``), in make signoff G1
     - final, views, whole sign-off run **SIGNOFF PASS** (29 checks, power 19.99 mW against 21.0)
     - +21.6 (tree); +23.4 (sign-off)
     - 0
     - +1.2 (sign-off)
     - 0
     - 0 router markers (6,624, 768, 428, 34, 1, 1, 0); ECO stage 6,636, 765, 417, 14, 1, 1, 0
     - ``runs/power.rst``, ``runs/excerpts/signoff_S9.txt``
   * - EA5
     - ``dwe_lane_eco``
     - ECO A on L11 by its script, in make signoff G1
     - final, whole sign-off run **SIGNOFF PASS** (30 checks, power 20.82 mW against 21.9)
     - +33.6 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 69 cells added, 0 moved
     - ``runs/power.rst``, ``runs/excerpts/signoff_EA5.txt``
   * - T15
     - ``dwe_top``
     - the top on L11 and S9, in make signoff G1
     - final, whole sign-off run: 29 checks pass; ``levels`` fails because G1's first runs of L11 and S9 in ``build/signoff`` say FAIL (their pending power rows and unrecorded figures), though their runs again pass; flat timing +23.4 ps (SS) and +1.2 ps (FF), scan shift and four-state reset pass
     - +30.0 (ECO stage); +29.9 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0 router markers (8,985, 1,852, 1,475, 80, 5, 4, 4, 0); ECO rounds 9,338 to 0; 2,453 to 1,584 after DRT-1231 twice; 1,094 to 0
     - ``runs/power.rst``, ``runs/excerpts/signoff_T15.txt``; power 107.60 mW, IR 1.81%, clock skew 138.4 ps
   * - EB5
     - ``dwe_top_eco``
     - ECO B on T15 by its script, with a buffer for the new loads of a frozen net that takes eight or more (``e4f7851``), in make signoff G1
     - final, whole sign-off run: 30 checks pass; ``levels`` fails on the first G1 runs of EA5 and S9, as T15's
     - +29.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - functional route 1,062, 760, 747, 2, 0 (no DRT-1231); ECO round 547, 479, 479, 0
     - 254 cells added, 164 removed, 0 moved, 0 resized; power 107.69 mW; scan shift and four-state reset pass (``runs/excerpts/checks_eco_G1.txt``, ``runs/excerpts/signoff_EB5.txt``)
   * - C3
     - both revisions, every level
     - release check of 1.0: C2's ``make signoff`` in a clean clone of ``5ec79cb``, 4 h 57 min
     - **failed** (exit 2): the five sign-off runs **SIGNOFF PASS** with C2's figures; scan shift and four-state reset failed at every level on cell models that two checks wrote at once
     - +27.6, +24.5, +11.8, +27.8, +12.0 (sign-off)
     - 0
     - +6.3, +3.9, +6.2, +6.6, +6.3 (sign-off)
     - 0
     - as C2
     - ``runs/clean_signoff.rst`` (cause and fix: one ``gate-sim-cells`` target; ``runs/excerpts/checks_parallel.txt``)

   * - D1
     - ``dwe_top``
     - G1's round 2 of the top's ECO stage again, on a copy of its input, with the nets joined to a pin beyond a cell line routed from their guides (``flow/common/sliver_pins.tcl``), 6 router threads beside C4
     - ECO round 2 only: one attempt, no DRT-1231 (G1: two); 85 nets of cut pins lost their wires
     - +29.78 (flow, after the route; G1 +29.79)
     - 0
     - +0.20 (flow; G1 +0.19)
     - 0
     - 1,058, 815, 819, 3, 0 markers in 46 min (G1: 1,584 to its last pass, 58 min at 12 threads)
     - ``runs/top_routing.rst`` "DRT-1231 at its cause (D1)", ``runs/excerpts/drt1231_D1.txt``; not yet in a whole run
   * - D2
     - ``dwe_top_eco``
     - ECO B's functional ECO with the cut-pin nets routed from their guides, on G1's T15 in a scratch folder, 4 router threads beside C4
     - functional route only: one attempt, no DRT-1231; 85 frozen nets of cut pins lost their wires beside the ECO's 348
     - changed endpoints +252.1 after the route (as EB5)
     - 0
     - changed endpoints +25.4 (as EB5)
     - 0
     - 1,270, 791, 768, 5, 0 markers (EB5: 1,062, 760, 747, 2, 0); 70 min
     - ``runs/top_routing.rst`` "DRT-1231 at its cause (D1)", ``runs/excerpts/drt1231_D1.txt``; not yet in a whole run
   * - D3
     - ``dwe_lane``, ``dwe_setup``
     - the partitions' ECO stage with the cut-pin nets routed from their guides, on copies of L11's and S9's routed databases, 4 router threads beside C4
     - lane: 49 nets of cut pins lost their wires; route 452, 198, 198, 0 markers in 27 min (L11: 198 markers from its sixth pass to its 32nd, one an M2 short). Setup: 175 nets of cut pins lost their wires, then every net as always; 6,636, 765, 417, 14, 1, 1, 0 markers, S9's exactly, +23.36 and +1.16 ps (60 min)
     - lane +33.75 (flow; L11 +33.75)
     - 0
     - lane +5.58 (flow; L11 +5.59)
     - 0
     - lane 0 markers after the ECO stage
     - ``runs/top_routing.rst`` "DRT-1231 at its cause (D1)", ``runs/excerpts/drt1231_D1.txt``; not yet in a whole run
   * - C7
     - both revisions, every level
     - release run of 1.1: ``make -j4 ROUTE_THREADS=12 SIGNOFF_THREADS=12 SIGNOFF_SIDE_THREADS=4 signoff`` in a clean clone of ``f678ffb`` with an empty build and home folder, from 10:59 UTC, one make invocation, then ``make -j2 views``
     - all five levels **SIGNOFF PASS** (28, 28, 29, 29, 30 checks); every step exits 0, the project's checks pass on both revisions (ECO flat timing +15.0 ps at SS, +65.6 ps on the core reset into lane 3); release 1.1 signed off
     - +33.8, +23.4, +33.6; top +12.9, ECO top +15.0
     - 0
     - +5.6, +1.2, +5.8; top +5.8, ECO top +5.9; flat +1.2 and +1.1
     - 0
     - every final DEF byte for byte as C6 (base) and EB6 (ECO top); 0 markers
     - top 3,198.9 um2, 107.68 mW; ECO top 3,211.3 um2, 107.81 mW; ECO B 285 added, 164 removed, 0 resized, 0 moved; 5 h 35 min; ``runs/clean_signoff.rst`` "C7", ``runs/excerpts/signoff_C7.txt``, ``checks_eco_C7.txt``, ``views_C7.txt``
   * - EB6
     - ``dwe_top`` ECO revision (and ``dwe_lane_eco``'s run again)
     - ECO B again on C6's base top in C6's build, with the functional ECO of ``3be6027`` (33 of 74 frozen nets with new loads behind a BUFx4 at their driver); ``make dwe_top.eco`` with 12 router threads, then ``signoff run`` of ``dwe_lane_eco`` and ``dwe_top_eco`` (12 threads) and ``make -k checks-eco``; not a clean run
     - ECO lane and ECO top **SIGNOFF PASS** (29 and 30 checks); ECO flat timing **passes** (+15.0 ps at SS, +65.6 ps on the core reset into lane 3, where C6 failed by 29.2 ps); scan shift and four-state reset pass. The first whole run of the ECO top failed ``levels`` and ``record`` (power 24.52 mW), because the ECO lane's final stage had written its GDS again; the ECO lane's run was repeated and the ECO top's then passed
     - ECO top +15.0
     - 0
     - ECO top +5.9; flat +1.1
     - 0
     - functional ECO 1,295, 492, 460, 0 markers; round 477, 339, 336, 0
     - ECO B 285 added (247 gates, 33 shared-net buffers, 5 hold buffers), 164 removed, 0 resized, 0 moved; 3,211.3 um2; 107.81 mW; port-register skew 28.9 ps; ``runs/excerpts/signoff_EB6.txt``, ``checks_eco_EB6.txt``, ``eco_shared_EB6.txt``, ``views_EB6.txt``
   * - C6
     - both revisions, every level
     - release run of 1.1: ``make signoff`` in a clean clone of ``4fa4762`` (partitions with ``-j3``, the rest with ``-j4``; 12 router and sign-off threads, 4 beside a layout), from 22:57 UTC; the clone took ``b1d5f66``, ``a116579`` and ``9b80a53`` (``runs/signoff.csv`` only) while it ran
     - all five levels **SIGNOFF PASS** (28, 28, 29, 29, 30 checks); the base revision's project checks pass; the ECO revision's flat timing **fails** (-29.2 ps at SS, core reset into lane 3), so ``signoff-checks-eco`` exits 2
     - +33.8, +23.4, +33.6; top +12.9, ECO top +12.7
     - 0
     - +5.6, +1.2, +5.8; top +5.8, ECO top +5.8
     - 0
     - top 9,351, 1,857, 1,437, 72, 1, 1, 0 markers (as C5), ECO rounds to 0; ECO top 0
     - top 13,233 synthesized cells, 3,198.9 um2 placed, 107.68 mW, IR 1.81%; ECO B 253 added, 164 removed, 1 resized, 0 moved; ``runs/clean_signoff.rst`` "C6", ``runs/excerpts/signoff_C6.txt``
   * - C5
     - both revisions, every level
     - release run of 1.1: ``make signoff`` in a clean clone (partitions' layouts at ``64e9caa``, the rest at ``58308d3``, which changes none of their inputs), 12 router and sign-off threads, 4 beside a layout, from 17:31 UTC on a new machine
     - **failed at the top**: ``dwe_lane``, ``dwe_setup``, ``dwe_lane_eco`` **SIGNOFF PASS** with G1's figures; ``dwe_top`` fails ``slack`` (one scan endpoint), ``clocks`` (port-register skew 47.7 ps) and ``record`` (cell area 3,187.1 against 3,114.4 um2); ECO B's round stopped, so the ECO top was not built
     - +33.8, +23.4, +33.6; top +6.2
     - 0
     - +5.6, +1.2, +5.8; top **-4.8** (SS), -3.5 (FF)
     - 0
     - top 13,233 synthesized cells, 107.68 mW, IR 1.81%
     - ``runs/clean_signoff.rst`` "C5", ``runs/excerpts/signoff_C5.txt``
   * - T16
     - ``dwe_top``
     - C5's top, one more ECO round with the hold buffers on the extracted routes and the port register clock buffers (``c697e11``), 6 router threads, in a scratch folder
     - routed, final stage; sign-off ``slack``, ``clocks``, ``electrical`` pass
     - +6.2 (sign-off)
     - 0
     - +5.8 (sign-off); port-register skew 30.8 ps
     - 0
     - 594, 470, 427, 10, 7, 7, 0 markers (55 min)
     - 12 hold and 2 clock BUFx2 added; ``runs/clean_signoff.rst`` "C5", ``runs/excerpts/eco_T16.txt``
   * - C4
     - both revisions, every level
     - release run of 1.1: ``make signoff`` in a clean clone of ``9fc6c87`` (12 router and sign-off threads, 4 beside a layout), from 03:59 UTC, beside D1 to D3
     - **unfinished at the stop**: ``dwe_lane``, ``dwe_setup``, ``dwe_lane_eco`` **SIGNOFF PASS** with L11's, S9's and EA5's figures; the top's layout repeated T15's (DRT-1231 twice in round 2); ECO B's functional route repeated EB5's; the top's and ECO top's sign-off runs and the project's checks unfinished
     - +33.8, +23.4, +33.6 (sign-off); top +30.04 (flow)
     - 0
     - +5.6, +1.2, +5.8 (sign-off); top +5.21 (flow)
     - 0
     - every finished level repeats G1
     - ``runs/clean_signoff.rst``, ``runs/excerpts/signoff_C4.txt``
