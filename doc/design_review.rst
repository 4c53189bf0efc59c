Design review
=============

The plan was reviewed twice against the requirements by reading it through
concrete cases. The table keeps each failing case, its severity, the fix now
in the specification, and the test or run that covers it. Bench runs are named
as in ``tb/README.rst``. A run marked as not yet run is planned and has not
produced a result.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 20 um spine has 730 horizontal tracks on M4 and M6, 438 wires at 60%, against about 800 wires (fill 257, four footprint buses, results, requests, configuration).
     - serious
     - The fill bus is a registered feedthrough through the lanes, LANE0 fed over setup on M6. Footprints share two buses with per-lane valids. About 500 wires remain, for a spine of about 23 um that holds the dispatcher, credits, reorder buffer and arbiter.
     - bus count in the plan; top-level global route with zero overflow (T13, T14, C2)
   * - R2
     - ``J = [[2.5, 1.5], [1.5, 2.5]]`` is 4:1 at 45 degrees, but its columns are equal, so column lengths give N = 1.
     - serious
     - Axes from the eigenvalues of ``J J^T`` and the step along the major eigenvector.
     - model unit tests; bench run ``rotated`` (0, 22.5, 30, 45 and 90 degrees)
   * - R3
     - At N = 2 with a 2-entry lane queue and a 5-cycle registered state loop, the block gives 1.6 pixels per cycle, and a registered full flag overflows a queue.
     - serious
     - Credit counters in the dispatcher and 4-entry lane queues.
     - workload figure ``hit_pixels_per_kcycle`` (goal 1980); lane assertion that no queue overflows, exercised by run ``lane_stall``
   * - R4
     - A lane at its 12-cycle limit makes the tag lifetime 18 cycles, so 32 reorder entries cap the block at 1.78 pixels per cycle.
     - serious
     - Lane budget of 9 cycles from input register to accumulator, no spine register on footprints.
     - lane assertion of the hit latency (limit 12, design 9); the workload figures
   * - R5
     - ``rst_n`` falling just after an edge lets ports complete one or two transfers that the reset then drops.
     - serious
     - A port-gate register, driven by the synchronized reset, closes every valid and ready before the logic behind them is reset, and opens only after every partition has left reset.
     - bench run ``core_reset`` with its handshake assertion
   * - R6
     - After ``rst_n`` alone, late beats of an old tile land in a slot that was given to a new tile.
     - serious
     - The fetcher is reset with ``rst_n``. Beats carry a request tag and are counted by index, and a beat with no pending request or a stale tag is dropped and counted.
     - bench run ``late_fill`` (late beats after a core reset, and beats with a stale tag on a pending slot)
   * - R7
     - A release synchronizer on ``hresetn`` loses an AHB-Lite access in the first cycle after release.
     - serious
     - ``hresetn`` is a timed synchronous input and resets the ``hclk`` domain directly.
     - bench run ``fabric_reset``
   * - R8
     - With one domain in reset, the configuration handshake stalls the bus, the core runs defaults, or the held data changes during capture.
     - serious
     - Writes never wait. A snapshot register without reset feeds the crossing and is loaded only while the handshake is idle. A dirty flag resends after each transfer and when the core leaves reset. The core applies a set only at a frame start.
     - bench runs ``both_resets`` and ``config``
   * - R9
     - A new frame from another camera hits on a tile of the old frame at the same coordinates.
     - moderate
     - A frame-start mark makes a lane clear its tags before it uses the pixel.
     - bench run ``frames``
   * - R10
     - Bumps fed at one point each drop 2.7 to 3.4% at the top alone.
     - moderate
     - Each bump's 16 um pad feeds the M9 straps. The split is 2.5% at the top and 0.5% in each partition.
     - ``signoff`` check ir at each level (lane 0.31%, setup 0.38%, top 2.19% in L10, S8, T14 and C2)
   * - R11
     - ECO A adds about 195 ps to the normalize stage, so a stage closed with 80 ps fails.
     - moderate
     - The normalize stage is the accumulator register, a shift and the result register, and keeps at least 200 ps of slack with free sites beside it.
     - lane timing report of the normalize stage (``make eco-margins-dwe_lane`` on L10, 750.4 ps); the ECO A runs EA3, EA4 and C2 (SIGNOFF PASS)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ``du/dx = 4``, ``dv/dy = 1`` and the rest 0, the eigenvector ``(r, L+ - p)`` is ``(0, 0)``, so the probes of every unrotated footprint stretched along u land on the centre.
     - serious
     - The major axis is ``(h + t, 2r)`` when ``p >= q`` and ``(2r, t - h)`` otherwise. The step is zero when N = 1.
     - model unit tests; bench runs ``rotated`` (``rot0``) and ``workload`` (``aniso4``)
   * - S2
     - Only the first footprint of a frame is marked, so three lanes keep the old frame's tiles, and skipping a full lane later breaks even a marking of the first four.
     - serious
     - The dispatcher sets a pending bit for every lane at frame start and marks the first footprint that it sends to each lane.
     - bench run ``frames``
   * - S3
     - Requests of two overlapping frames for one tile cannot be told apart by the fetcher.
     - serious
     - A frame starts only after the previous frame has left the block, and every request carries the frame parity, by which the fetcher selects the source image.
     - bench runs ``frames`` and ``misses`` (the fetcher model reads by parity)
   * - S4
     - A frame starts after only the first of several register writes has crossed, and mixes old and new values.
     - moderate
     - A COMMIT copies every configuration register into a shadow set, and only the shadow set crosses.
     - bench run ``config``
   * - S5
     - The asynchronously asserted synchronizer output gates port handshakes inside the neighbours' setup window.
     - serious
     - ``rst_n`` is synchronized for assertion as well as release. The ports are gated from a register, and the logic behind them is reset one cycle later. The minimum reset length counts these cycles.
     - bench run ``core_reset``; timing of the port-gate register in every mode
   * - S6
     - A probe outside the source requests tile x = -1, which the fetcher may never send, so the lane hangs.
     - serious
     - Texel coordinates are clamped to the source at their level before the tag lookup, and texels that clamp to one position share a bank read.
     - model unit tests; bench run ``clamp``

Review of one pixel per cycle and the outline at freeze
-------------------------------------------------------

The change to one footprint per cycle, the spine registers and the outline
derived again from the measured partitions was reviewed twice. The first
reading recomputed the outline, TOP-W, the spine, the pins and the reorder
and credit budgets (R12 to R15). The second reading had only the
requirements and the revised plan, and checked the area and pin counts
against the new outline, the spine's wires against its tracks and the long
buses against the period (R16 to R27). It found no fault in the bounds on H
(222.87, 217.62, 215.71 and 191.78 um), the notch corner, the channels, the
pin faces, the spine's 393 wires in 17.9 um, the credit loop (2.25 to 2.5 of
4 credits) or the throughput (a cycle model gave 1.000 pixel per cycle at
N = 1 and N = 4).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - With H = 2.16n and W = 2H the notch is 0.7n by 0.45n grid steps, whole only when H is a multiple of 43.2 um, so an exact 35% x 45% notch cannot meet the outline ceiling.
     - moderate
     - The notch's corner takes the grid points nearest 0.65 W and 0.55 H (291.60, 123.12 um, 0.43 um from each).
     - the top's floorplan check in its flow and ``make check-targets`` (each fraction within half a grid step); ``make check-floorplan-test`` with a corner a step off
   * - R13
     - The upper row binds at 0.65 W = 162.3 um plus setup's width; setup at 39,500 cells (136.7 um) would have needed 106,833 um2 against a ceiling of 105,000.
     - serious
     - The ceiling is 112,000 um2, and W and H are derived from setup's measured width (123.77 um), which leaves the notch bound binding.
     - the ``die_area_um2`` goal (100,926 um2) and the derivation in the plan
   * - R14
     - The notch bound left out the core margin under the notch, so at H = 218.9 um the notch's edge fell on the spine's top row.
     - moderate
     - H >= (2.16 + 95.04 + 23.22 + 2.16) / 0.55 = 222.9 um, 224.64 um on the grid.
     - the floorplan check (no row or cell within the margin of the notch); ``make check-floorplan-test``
   * - R15
     - Credits from LANE3 and LANE0 reach the dispatcher's stall decision over about 370 um of spine, the kind of path that failed by 55.8 ps in run T5.
     - moderate
     - Every long spine bus, credits among them, has a register stage at each end; the 4 credits of a lane cover the 9-cycle round trip.
     - the top's timing at global route and sign-off (T14 and the clean-checkout run C1: +11.8 ps setup at SS, no path from the credit registers failing); bench ``workload`` (1000 pixels per kcycle on hits)
   * - R16
     - The plan gave the fill bus no route to LANE0, which stands beside setup above the spine, and 257 more wires do not fit the spine (650 wires need 29.7 um).
     - serious
     - Already in the floorplan of the first pass: LANE0 is fed over setup on M6, which setup leaves free. The plan now states the route and its room (about 27.5 um of setup's height at 60% of M6).
     - top global route with zero overflow on the new outline (T13, T14, C2); run T5 routed it on the first outline
   * - R17
     - At a frame start 16 requests can be made in about 4 cycles, and a ready across two spine stages would come 2 to 3 cycles late, so a full west stage would drop requests.
     - serious
     - Wrong as stated: the spine stages never stall and need no ready, because a lane has at most 4 requests outstanding and the miss arbiter keeps a 4-entry queue for each lane behind the west stage. The plan now says so.
     - bench runs ``misses`` and ``frames``; the arbiter's no-overflow assertion
   * - R18
     - Nothing held the east spine registers at the lane pins: placed at x = 110 um instead of 385 um, a LANE3 result register leaves 280 um inside the lane port's 424 ps budget.
     - moderate
     - The placement script puts each lane's east registers at the pins they take or drive and holds them through global placement; the west registers stand in the TOP-W region.
     - the floorplan check (each east register on its lane's half of the spine, every unit cell in TOP-W); trial placement on stand-in views: 154 registers per lane, all within 11.6 um of their lane's face
   * - R19
     - The spine count left out configuration and status between TOP-E and setup or TOP-W, the clock trunk and the top's scan chains.
     - minor
     - About 60 wires added: 453 wires need 20.7 um of the 23.2 um spine.
     - bus count in the plan; top global route with zero overflow on the new outline (T13, T14, C2)
   * - R20
     - The tag lifetime table assumed idle lanes; with a fully loaded lane at N = 4 the queue wait makes it 28 to 29 cycles, and 31 to 32 at a 12-cycle lane.
     - minor
     - The plan gives both figures; the 32 entries hold them.
     - bench ``workload`` (4:1 at 1000 pixels per kcycle)
   * - R21
     - H = 222.48 um (103 grid steps) meets every rule once the notch corner is rounded, and is 1.9% smaller.
     - minor
     - No change: the notch bound is held on 0.55 H itself, so that the notch's edge clears the spine whichever way the corner rounds.
     - the derivation in the plan
   * - R22
     - Setup starts at 52.07%, above the requirement's 52%.
     - minor
     - No change: setup's core width is the nearest site multiple to 52%, as in every run since S2, and the starting utilization is held to the target within half a point.
     - ``make check-targets`` (starting utilization)
   * - R23
     - The plan did not say how LANE0 faces the spine.
     - minor
     - LANE0 stands MX, as in the first floorplan; the plan now says so.
     - the floorplan check (macro orientation, pin sides)
   * - R24
     - 257 fill pins at the M4 pitch need 12.3 um, more than the 11 um band free of banks on the lane's west and east faces.
     - minor
     - No change: the pins stand on the die edge, outside the core margin in which the banks stand, and every lane run from L7 to L9 routed them with no marker.
     - the lane's routing and DRC checks (L8 whole sign-off run)
   * - R25
     - The plan's 870 spine flops missed the west footprint stage and the credit stages.
     - minor
     - The plan itemizes them: 958 flops.
     - synthesized netlist of the top (4,068 flops of its own)
   * - R26
     - The clock trunk text still gave the first outline's distances (lane1 and setup pins 14 um apart).
     - minor
     - Marked as the first outline's figures, to be measured again.
     - the top's clock tree on the new outline (T14 and C2, clock-pin slew 49.2 ps and port-register skew 31.7 ps)
   * - R27
     - The Size section counted two roots and two divides; setup has three of each.
     - minor
     - Corrected.
     - the plan

Review of the power plan for release 1.1
----------------------------------------

The plan to gate the SRAM clocks, with the power limits of release 1.1, was
reviewed by working the lane's bank cycle, the power sum at the top, the ECO A
reserve and scan shift through it. Runs of release 1.1 that have not produced
a result are marked as not yet run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The gate's enable was first taken a stage early (the tag-hit decision, or a probe or fill beat in the stage before). An isolated probe then opens the edge one cycle early and the reading edge is stopped, so the pixel is wrong. After a tile's 32 beats the last write edge is stopped, so beat 31 is never written while its mask counts it, and stale texels are served.
     - serious
     - The gate's enable is exactly the macro's own enable (``fill_write || read_enable[bank]`` in a lane, ``write_here || read_here`` in setup), both from registers, so the tag-hit decision keeps its whole cycle.
     - bench runs on RTL and on the gate-level netlists (at one pixel per cycle a lane receives one footprint in four cycles, so probes are isolated, and every fill ends with beat 31): ``make bench`` and sign-off's gate-level runs of L11 and S9, 22 of 22 each; setup slack at the gates' enables at SS, +406.0 ps in L11 and +265.0 ps in S9 (``runs/power.rst``)
   * - P2
     - With lanes at 21.95 mW and setup at 20.95 mW, each under goals of 22.0 and 21.0 mW, the top comes to 113.12 mW against 113.0 mW.
     - moderate
     - The lane's goal is 21.9 mW (4 x 21.9 + 21.0 + 4.4 = 113.0).
     - the ``power_mw`` goals of the three levels, in one sign-off run of each: L11 20.81 mW and S9 19.99 mW (SIGNOFF PASS), T15 107.60 mW (G1)
   * - P3
     - The ECO A reserve of 200 ps rested on an estimate of 190 ps, and the ECO A runs took 446 to 461 ps. Sizing or Vt recovery that leaves 400 ps at the normalize stage passes the old rule and leaves ECO A about 46 ps short.
     - moderate
     - At least 500 ps at the normalize stage in the rebuilt base, and its cones kept out of sizing and Vt recovery.
     - ``make eco-margins`` on the rebuilt lane (needs 500 ps; 755.9 ps on L11) and the ECO A run on it (EA5, SIGNOFF PASS)
   * - P4
     - The plan said the macros are disabled in scan shift. With SE on ``scan_en`` every gate is open in shift and the enables come from scan flops, so shift writes the banks.
     - moderate
     - The plan and the interface document state that the SRAM contents are lost in shift and that a core reset invalidates every tag before any read.
     - the four-state reset simulation (every control output known after reset from an unknown start; on G1's ECO revision 5, 3 and 6 outputs known); sign-off's gate-level runs from random starts (L11, S9)
