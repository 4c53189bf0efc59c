Clean-checkout sign-off run (C1)
================================

C1 is ``make -j2 ROUTE_THREADS=12 SIGNOFF_THREADS=12 signoff`` in a fresh
clone of commit ``251a893`` with an empty build folder, on this machine (15
cores, 47 GB). Synthesis, the partitions (side by side) and the top ran
from the RTL with nothing taken from an earlier build.

The run was not one make invocation from start to end. At 08:03 UTC, 2 h 23
min in, the kernel ended the top's first ECO round for lack of memory: two
other runs of about 17 GB each (ECO B's functional ECO and a sign-off run of
the ECO top, both in the working build) ran beside it. The make stopped with
that stage's error; the side sign-off run was stopped, and the same make
command was started again in the same checkout at 08:13. It kept every
finished stage, whose stamps hold the content of their inputs, and went on
from the top's first ECO round. The stage times below are those of the
stages that finished; the first ECO round's 854 s before the stop are not in
them.

The top's routes repeat T14's: the detailed route went 9,342, 2,140,
1,668, 72, 6, 5, 4, 4 markers and the first ECO round 9,245, 1,981, 1,806,
64, 8, 4, 4, 0, as in T14, with the same slacks after each round.

Results
-------

The three whole sign-off runs of ``make signoff`` give **SIGNOFF PASS** at
``dwe_lane`` (27 checks), ``dwe_setup`` (27) and ``dwe_top`` (29), with
the figures of L10, S8 and T14: lane +27.6 ps setup and +6.3 ps hold, setup
+24.5 and +3.9 ps, top +11.8 and +6.2 ps, IR 0.31%, 0.38% and 2.19%,
port-register skew 28.1, 22.0 and 31.7 ps, DRC 0 at every level. The
project's checks that the recipe runs next all pass: scan shift (lane 2,
setup 2, top 12 chains), the four-state reset (5, 3 and 6 control outputs
known), flat timing in both modes (+11.8 ps setup at SS, +3.9 ps hold at FF)
and ``make check-targets`` (plain channel 4.34 um, IR 2.57% summed over the
levels, SLVT 0.26% at the top). Excerpt: ``runs/excerpts/signoff_C1.txt``.

The ECO half of the recipe (``make eco-layout`` and the ECO levels' runs)
began at 11:00 and was stopped in the ECO lane's route when the session
closed. The checkout (``251a893``) predates the functional ECO's fixes of
this session (``b04cfd6``, ``ff375c3``), so its ECO B top would have repeated
EB2 and EB3; the ECO revision's half of a clean ``make signoff`` is still
to be run.

Wall time: 2 h 23 min to the stop (partitions to their views and the top to
its detailed route), 10 min stopped, then 2 h 48 min from the top's first
ECO round to the end of the project's checks, of which the three sign-off
runs took about 50 minutes (one after the other, beside the ECO top's
sign-off run in the working build).

Stage times
-----------

Wall times of the flow stages in C1, from the stage time files; lane and
setup ran side by side, with other runs on the machine for most of the run.
Synthesis and the sign-off runs are not in the table.

.. list-table:: Stage wall times, seconds (scripts/stage_times.py)
   :header-rows: 1

   * - level
     - stage
     - seconds
   * - dwe_lane
     - 2_floorplan.odb
     - 7
   * - dwe_lane
     - 3_1_global.odb
     - 114
   * - dwe_lane
     - 3_place.odb
     - 73
   * - dwe_lane
     - 4_clock.odb
     - 356
   * - dwe_lane
     - 5_1_global.odb
     - 115
   * - dwe_lane
     - 5_2_route.odb
     - 1,195
   * - dwe_lane
     - 5_3_eco_input.spef
     - 14
   * - dwe_lane
     - 5_3_eco.odb
     - 1,157
   * - dwe_lane
     - 6_final.odb
     - 37
   * - dwe_lane
     - 6_final.png
     - 6
   * - dwe_lane
     - 6_final.gds
     - 11
   * - dwe_lane
     - dwe_lane.lef
     - 28
   * - dwe_lane
     - dwe_lane_typical.lib
     - 19
   * - dwe_lane
     - dwe_lane_fast.lib
     - 23
   * - dwe_lane
     - sum of the stages
     - 3,157
   * - dwe_setup
     - 2_floorplan.odb
     - 9
   * - dwe_setup
     - 3_1_global.odb
     - 116
   * - dwe_setup
     - 3_place.odb
     - 86
   * - dwe_setup
     - 4_clock.odb
     - 316
   * - dwe_setup
     - 5_1_global.odb
     - 224
   * - dwe_setup
     - 5_2_route.odb
     - 1,896
   * - dwe_setup
     - 5_3_eco_input.spef
     - 11
   * - dwe_setup
     - 5_3_eco.odb
     - 1,485
   * - dwe_setup
     - 6_final.odb
     - 24
   * - dwe_setup
     - 6_final.png
     - 4
   * - dwe_setup
     - 6_final.gds
     - 6
   * - dwe_setup
     - dwe_setup.lef
     - 17
   * - dwe_setup
     - dwe_setup_typical.lib
     - 16
   * - dwe_setup
     - dwe_setup_fast.lib
     - 21
   * - dwe_setup
     - sum of the stages
     - 4,230
   * - dwe_top
     - 2_floorplan.odb
     - 9
   * - dwe_top
     - 3_1_global.odb
     - 135
   * - dwe_top
     - 3_place.odb
     - 141
   * - dwe_top
     - 4_clock.odb
     - 263
   * - dwe_top
     - 5_1_global.odb
     - 491
   * - dwe_top
     - 5_2_route.odb
     - 2,443
   * - dwe_top
     - 5_3_eco_input.spef
     - 9
   * - dwe_top
     - 5_3_eco_1.odb
     - 2,760
   * - dwe_top
     - 5_3_eco_2.odb
     - 2,013
   * - dwe_top
     - 5_3_eco.odb
     - 1,616
   * - dwe_top
     - 6_final.odb
     - 34
   * - dwe_top
     - 6_final.png
     - 15
   * - dwe_top
     - 6_final.gds
     - 18
   * - dwe_top
     - sum of the stages
     - 9,946
