Sign-off history
================

We signed off the base revision level by level, the partitions first and
then the top on their final views, and the ECO revision on the base
revision's routed databases. Release 1.0 is the clean-checkout run C2 of
commit ``185073d``, which repeated every one of those figures. Release 1.0
builds the RTL frozen at commit ``016c88c`` (``doc/plan.rst``, RTL freeze).

.. list-table::
   :header-rows: 1

   * - level
     - first SIGNOFF PASS
     - commit
     - checks passed
     - repeated in
   * - ``dwe_lane``
     - L10
     - ``fe2b6ed``
     - 27
     - C1, C2
   * - ``dwe_setup``
     - S8
     - ``fe2b6ed``
     - 27
     - C1, C2
   * - ``dwe_top``
     - T14
     - ``060497f``
     - 29
     - C1, C2
   * - ``dwe_lane_eco``
     - EA3 and EA4 on L10 (EA2 on L9)
     - ``fe47b54`` (EA4)
     - 29
     - C2
   * - ``dwe_top_eco``
     - EB4
     - ``ff375c3``
     - 30
     - C2

Base revision
-------------

Each level passed a whole ``signoff run --record`` before any clean-checkout
run.

- Lane (L10). Routed with no marker, 27 checks, +27.6 ps setup at SS and
  +6.3 ps hold at FF. Scan shift, the four-state reset, check-targets and the
  ECO A margin (750.4 ps against 200 ps, 166.0 um2 free) pass.
- Setup (S8). 27 checks, +24.5 ps setup and +3.9 ps hold, port-register skew
  22.0 ps, clock slew 51.8 ps at TT and IR 0.38%. Scan shift, the four-state
  reset and check-targets pass.
- Top (T14, on the partitions' final views). 29 checks, +11.8 ps setup at SS
  and +6.2 ps hold at FF. No signal slew is over its limit, clock-pin slew
  is 49.2 ps at TT against 60 ps and port-register skew 31.7 ps against
  47.1 ps. Gate-level simulation passes 22 of 22, IR is 2.19% (2.57% summed
  with a partition's, against 2.5% and 3%), and DRC and LVS pass.

The top's ECO stage runs in three rounds (``runs/top_routing.rst``, T12 to
T14). The first routes every net again, the second repairs hold, slews and
slow clock pins on the first's extracted routes and keeps every other wire,
and the third sizes the drivers of any net still over its slew limit. Run
T13a showed that the flow read the port budgets on another register than
sign-off, so the ECO stage now reads the SDC again after the routes' SPEF.
Before that change the flow's setup slack was 18 to 28 ps away from
sign-off's.

Hierarchy and function
----------------------

Flat timing of the three levels' sign-off netlists and parasitics passes in
both modes, with +11.8 ps setup at SS and +3.9 ps hold at FF in func, and
the worst path through a partition pin has +4.6 ps of hold. Check-targets
passes at every level (``runs/excerpts/flat_timing_T14.txt``,
``runs/excerpts/check_targets_T14.txt``).

The top bench passes every run at one pixel per cycle, which is 1000 pixels
per kcycle on hits and at 4:1 with 4000 probes per kcycle. Coverage is 100%
at every level with no exclusion.

T12's gate-level runs from seed 1 failed on two tile requests that the block
made in the power-up reset from the random start state. The bench's reset
model allows this, so the fetch model now checks requests only from the
first release of ``rst_n`` on (``runs/top_routing.rst``).

The mutant counts listed up to release 1.0 came from the bench runs at the
RTL freeze (``3d4e12a``). They were lane 30 and 18, setup 28 and 18, top 30
and 16 of the all and control draws. C2 caught 29 of 30 in setup's all draw
(96.7%).

ECO revision
------------

- ECO A (round half to even in the lane's normalize stage) ran on L10's
  routed database as EA3. It added 69 cells, moved none and left no router
  marker, and its whole recorded run gave ``SIGNOFF PASS dwe_lane_eco``
  (29 checks), as EA2 had on L9's database. EA4 repeated the pass after the final and view stages were
  built again (+27.8 ps setup, +6.6 ps hold). The ECO lane's control draw
  caught 17 of 20 mutants after the bench fix of EA2
  (``runs/eco_a_trial.rst``).
- ECO B (the dispatcher passes over a lane without credit) ran on T14's
  routed database as EB4. It changed 48 endpoints, added 252 cells, removed
  164, resized one and moved none, as counted by
  ``scripts/eco_disturbance.tcl`` and sign-off's ``[frozen]`` table. Its
  whole recorded run gave ``SIGNOFF PASS dwe_top_eco`` (30 checks) with
  +12.0 ps setup at SS, +6.3 ps hold at FF, equivalence, gate-level
  simulation 22 of 22, the ``[frozen]`` table, DRC and LVS.

The functional route of ECO B meets DRT-1231 at one frozen scan pin in every
run. It passes on a second attempt that clears the nets around that pin.
EB3, the run before EB4, failed equivalence on ``u_dispatch.occupancy[5]``,
a change that the layout script's cone signatures missed. Cones are now
compared by their supports as well (``runs/top_routing.rst``, EB2 to EB4).

Both ECO levels prove equivalence against the patched RTL and stay within
300 cells (lane 69 added, top 252 added, none moved).

Hand-off views
--------------

``make views`` builds both revisions' views and writes the SDC out resolved,
then reads it back alone. Its base half (``make views-base``) ran on L10, S8
and T14, and its ECO half (``make views-eco``) on EA4, S8 and EB4. Every
resolved SDC read back alone (``runs/excerpts/views_base_T14.txt``,
``runs/excerpts/views_eco_EB4.txt``). After C2's ``make signoff``,
``make views`` built both revisions again in the same clean checkout, 33
files each (``runs/excerpts/views_C2.txt``). The integration notes are in
``doc/integration.rst``.

Release 1.0
-----------

C2 built both revisions from the RTL in one ``make signoff`` of 4 h 37 min
and gave ``SIGNOFF PASS`` at all five levels, with the project's checks
passing (``runs/clean_signoff.rst``, ``runs/excerpts/signoff_C2.txt``)::

    SIGNOFF PASS dwe_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS dwe_setup: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS dwe_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dwe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS dwe_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

We compared its results with the recorded figures and with
``runs/signoff.csv``. Every figure was repeated, and so were the routers'
marker counts of L10, S8, T14, EA4 and EB4. The lane's figures had come from
L10, setup's from S8, the top's from T14 (commit ``060497f``), the ECO
lane's from EA3 and EA4 and the ECO top's from EB4 (commit ``ff375c3``),
with flat timing and check-targets on L10, S8 and T14. The function figures
come from the sign-off runs' benches. The routed picture of the top was
first drawn from T14, whose routes C2 repeats marker for marker.

At release 1.0 ``signoff/pending`` was empty, so no check of either
revision was open. The project's checks were later run on C2's ECO revision
as well, and its flat timing fails by 33.0 ps at SS in the functional mode
(``runs/clean_signoff.rst``). Release 1.0's base revision is signed off, and
its ECO revision is not.

The commits after ``185073d`` add the ECO bench's request check after a
core reset, which catches ECO top mutant 28, with its case files, the case
generator's option and a make test. They also change the documents and run
records. No file of the RTL, the ECO patches, the flow, the constraints or
the sign-off configurations changed. We repeated the ECO top's bench,
coverage, mutants and gate-level runs on the new bench (30 of 30 in the
whole draw, gate-level simulation 22 of 22 on EB4's netlist,
``runs/excerpts/mutants_eco_top_28.txt``). The ECO lane's bench passed on it
as well (14 of 14).

What failed or went unchecked
-----------------------------

- C2's ECO top mutant run is that of ``185073d``, before the request check,
  so mutant 28 survives there (29 of 30, above the limit).
- The ECO lane's mutant run was not repeated on the new bench.
- In C2, ``make signoff`` ran scan shift, the four-state reset, flat timing
  and check-targets on the base revision only. It now runs them on the ECO
  revision too (``signoff-checks-eco``).
- Port-register skew and clock-pin slew of the ECO levels pass in sign-off,
  but their figures were not recorded.
- The power goals of release 1.1 were locked after C2. C2's power figures
  miss them at every level, and each miss stands in ``signoff/pending``.

Release 1.1
-----------

Release 1.1 is signed off in C7, one ``make signoff`` from a clean
checkout of ``f678ffb``: ``SIGNOFF PASS`` at all five levels against release
1.1's limits, power goals included, and the project's checks pass on both
revisions (``runs/clean_signoff.rst``, C7; ``runs/excerpts/signoff_C7.txt``).
The earlier clean run C6, of ``4fa4762``, had signed off every level but
failed the ECO revision's flat timing by 29.2 ps at SS on the core reset
into lane 3. The functional ECO was mended for it (``01521cb``,
``3be6027``) and shown on C6's base top in run EB6, which was not a clean
run. C7's verdicts::

    SIGNOFF PASS dwe_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dwe_setup: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dwe_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dwe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS dwe_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

- C7 (``runs/clean_signoff.rst``, C7) repeats C6's base layouts and EB6's
  ECO B, and every step of the recipe exited 0: the ECO revision's flat
  timing meets +15.0 ps at SS and +1.1 ps at FF, its scan shift and
  four-state reset pass, and ECO B added 285 cells (limit 300) and moved
  none. ``make views`` built both revisions' views
  (``runs/excerpts/views_C7.txt``), and the row of ``signoff/pending`` was
  removed.
- The SRAM clock gating (``88611d6``) takes the power of every level under
  its goal: lane 20.81 mW (goal 21.9), setup 19.99 mW (21.0), top
  107.68 mW (113.0), and 107.77 mW in the ECO top (``runs/power.rst``).
- The status crossing no longer delivers a snapshot from before a fabric
  reset (``10a9742``). The bench run ``fabric_reset_status`` fails on the RTL
  before the fix, with ``FRAME_COUNT`` reading 3 for six cycles where 60 or
  61 frames had ended, and passes after it in both revisions
  (``runs/excerpts/bench_fabric_reset_status.txt``).
- **ECO B's shared frozen nets.** In C6 the functional ECO had moved the
  new loads of four frozen nets behind a BUFx4 of their own, the core reset
  register's output (15 loads) and the inverter after it (30) among them,
  because each took eight or more. Like every new cell, the buffers were
  placed at the mean of what they connect, about 80 um from the register
  among the new loads, so the frozen nets carried that wire: 15.5 and 13.2
  fF more than in the base (SPEF), and the path into lane 3's
  ``u_tags.read_enable[1]`` came 110 ps later than the base's +81.1 ps. The
  top's own sign-off reads the lane's ``rst_n`` through one budget of its
  timing view, which read +143.1 ps at the register, and passed.

  The mend decides by load, not by count. The functional ECO reads the
  frozen setup slack at every driver before it edits anything, and keeps
  the pins and places of each frozen net before the first new cell loads
  it. After the new cells' starting places are found, a net whose load the
  ECO raises by 4 fF or more (pins added less pins that the dead gates
  take, and 0.2 fF per um of half-perimeter growth), or by more than a
  buffer pin where the frozen slack at the driver is under 200 ps, gets a
  BUFx4 for its new loads, placed at the driver (the top's
  ``functional_eco_options.tcl`` gives the figures and their basis). A
  first version measured against the net after the dead gates had taken
  their loads, gave 57 of 74 nets a buffer (304 cells before the round,
  over the limit of 300) and was stopped before routing.

  EB6, in C6's build: ``make dwe_top.eco`` (the lane's functional ECO
  database was touched, since the lane has no shared-net options and its
  step is unchanged; its final stage still ran again and wrote its GDS),
  then the two ECO levels' whole runs and ``make -k checks-eco``. 33 of the
  74 nets took a buffer at their driver (``runs/excerpts/eco_shared_EB6.txt``).
  The functional ECO routed to 0 markers with +56.5 ps of setup and +15.7
  ps of hold at its changed endpoints (C6: +216.8 and +12.1 ps: the new
  cones now reach their far loads through the buffer), and the round to 0
  markers with 5 hold buffers. ECO B added 285 cells (limit 300), removed
  164 and moved none. The ECO top's first whole run failed ``levels`` and
  ``record`` (power 24.52 mW), because the ECO lane's GDS had been written
  again since the ECO lane's own run; after the ECO lane's run was
  repeated (SIGNOFF PASS, figures as C6), the ECO top's gave
  ``SIGNOFF PASS`` with 30 checks: +15.0 ps and +5.9 ps, 107.81 mW,
  port-register skew 28.9 ps, IR 1.81% (``runs/excerpts/signoff_EB6.txt``).
  ``checks-eco`` passed: flat timing +15.0 ps at SS and +1.1 ps at FF, the
  core reset into lane 3 at +65.6 ps with the register's output at 15.4 fF
  and the inverter's at 3.7 fF (13.4 and 3.0 in the base), scan shift 2, 2
  and 12 chains, the four-state reset 5, 3 and 6 outputs known
  (``runs/excerpts/checks_eco_EB6.txt``). ``make views`` made the ECO
  revision's views again (``runs/excerpts/views_EB6.txt``). The ECO top's
  recorded cell area and ECO cell count were renewed from EB6's database
  before its whole run (``8698ed4``).
- C5, the clean run of ``58308d3``, signed off the lane, setup and the ECO
  lane. The top failed hold by 4.8 ps at one scan endpoint, port-register
  skew by 0.5 ps and its recorded cell area. The ECO stage's fix
  (``c697e11``) buffers the endpoints below the hold margin on the
  extraction before the repair and gives early port registers a clock
  buffer. T16 showed it on C5's database, and C6 holds it in every round
  (``runs/clean_signoff.rst``, C5 and C6).
