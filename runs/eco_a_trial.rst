ECO A trial on the routed lane
==============================

ECO A was taken through the functional ECO stage on a copy of the lane's
routed, filled database of run L8, as it would be after netlist freeze. The
frozen RTL of L8 still has the two footprint buses at the lane's ports, but
its normalize stage is the one that ECO A changes, and ``eco/eco_a.patch``
applied to it with no offset and no fuzz. The patched lane was synthesized
with ``flow/synth/synth.tcl`` and the settings of ``flow/synth/synth.mk``, and
``flow/eco/functional_eco.tcl`` copied the changed cones into the frozen
database. The base flow then filled it and wrote the views and the GDS
(``make dwe_lane.eco`` with the build folders given by variables).

Changed cones
-------------

The ECO netlist has 29,288 cells against the frozen 29,167, with the same
2,426 flops. The cones are compared by simulating both netlists on words
that each cone boundary (port, flop output, macro output) takes from its
name. With 512 uniform random bits, 25 of the 30 ``u_accum.res_pixel`` D
pins were found. The other five are the top bits of the three 10-bit
increments, which change only when a long carry chain is all ones. The word
now holds five blocks of 512 bits whose ones come at 1/2, 3/4, 15/16, 1/4
and 1/16, and all 30 were found, with no other endpoint::

    [INFO FLW-0080] frozen netlist 29167 cells, ECO netlist 29288 cells
    [INFO FLW-0083] 30 endpoints change their cones, 0 registers are new
    [INFO FLW-0091] 68 cells added, 19 nets taken from the frozen design
    [INFO FLW-0092] 1 cells removed

The removed cell is ``_47159_``, the inverter that gave
``u_accum.accumulator[18]`` to ``res_pixel[7]`` alone. The 68 cells went into
free sites at most 2.56 um from their starting points, with every other cell
locked. The 141 nets that gained or lost a pin lost their wires, and the
router took four passes (214, 109, 108 and 0 markers).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (L8)
     - ECO A
   * - setup slack at the 30 changed D pins, SS
     - 734.1 ps
     - 386.3 ps placed, 273.2 ps routed
   * - hold slack at the same pins, FF
     - 18.2 ps
     - 29.3 ps
   * - lane WNS at SS / hold at FF
     - +32.2 / +5.3 ps
     - +32.4 / +5.5 ps
   * - TNS, setup and hold
     - 0
     - 0
   * - router markers
     - 0
     - 0

The new logic costs 461 ps at the normalize stage, well over the 190 ps that
the plan estimates, but leaves 273 ps. The stage's cells are taken from the
ECO netlist as synthesized (RVT, no sizing), and no timing repair was run.

The ECO stage took 52 minutes on 4 threads, 43 of them in detailed routing.
The disturbance check reads::

    cells added     68
    cells removed   1
    cells moved     0
    cells resized   0
    nets rerouted   239
    pass 68 cells added or moved, limit 300

Sign-off's ``equiv`` and ``frozen`` on the trial (``signoff run
signoff/dwe_lane_eco.toml --only equiv,frozen``, with ``eco``, ``frozen`` and
``design_file`` given for the trial folders)::

    PASS  equiv        6 of 6 items passed, 89 s
    PASS  frozen       5 of 5 items passed, 107 s
    figures: cells_added=68 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=232

The script compares each wire's encoding and sign-off its shapes, so a wire
that was written again in another order counts only in the first. Of the 239 nets, 98 were not
touched by the ECO, and 63 of those are clock
nets. The router moves wires of neighbouring nets while it clears its
markers, so the clock tree keeps its cells, places and sinks but not every
wire.

Cones only: the lane at L9 and ECO B
------------------------------------

On the lane's netlist of run L9, synthesized from the RTL at freeze, and one
synthesized with ECO A, the cones step (``ECO_STEP = cones``) found the same
30 D pins and would copy 69 gates.

The top has no routed database yet. On the top's synthesized netlist and one
synthesized from the RTL with both patches, the same step found 47 changed
endpoints in ``u_dispatch``: the credit counters, lane valids, occupancy,
read pointer and select, tags, the turn and one clock-gate enable. Counted
against the frozen netlist, 242 gates would be copied and 42 nets taken
over, which is close to the limit of 300.

What failed or was not checked
------------------------------

- The first ECO run stopped at its last report (``invalid command name
  "sitics"``), because the script was edited while OpenROAD still read it,
  and make deleted its database. The run was repeated with the script
  unchanged.
- The goals on ``cells_moved`` and on cells added or moved were not run, since
  the trial ran ``equiv`` and ``frozen`` alone.
- Joining a new flop to a clock leaf and a chain was run only as far as
  placement, on a copy of the ECO netlist with one flop added.
- The other sign-off checks, gate-level simulation and the scan shift were
  not run on the ECO lane.

ECO A on the frozen lane (EA2)
------------------------------

The same stage then ran on L9, the lane of the frozen RTL, which gives
``SIGNOFF PASS``. The patched lane synthesized to 27,360 cells against the
frozen 27,156, with the same flops, and the same 30 ``res_pixel`` D pins
were the only changed endpoints::

    [INFO FLW-0085] changed endpoints before the ECO: setup slack 750.4 ps, hold slack 23.7 ps
    [INFO FLW-0091] 69 cells added, 19 nets taken from the frozen design
    [INFO FLW-0092] 1 cells removed
    [INFO FLW-0093] new cells placed at most 2.44 um from their start
    [INFO FLW-0100] changed endpoints after routing: setup slack 304.5 ps, hold slack 37.7 ps

.. list-table::
   :header-rows: 1

   * - figure
     - frozen L9
     - ECO A (EA2)
   * - cells added, removed, moved, resized
     -
     - 69, 1, 0, 0 (``eco_disturbance.tcl``: pass, 69 of 300)
   * - setup slack at the changed pins, SS
     - 750.4 ps
     - 304.5 ps
   * - lane setup and hold, ECO stage's own timing
     - +27.8 / +5.2 ps
     - +27.8 / +6.6 ps
   * - router markers
     - 0
     - 0 (passes: 197, 132, 132, 7, 0)

142 nets were destroyed and routed again, and 247 nets have different wires
by the disturbance script's count. The stage took 55 minutes, 43 of them in
the router on 4 threads. Its whole sign-off run under
``signoff/dwe_lane_eco.toml`` is recorded below if it finished before
landing.

EA2's whole run under ``signoff/dwe_lane_eco.toml`` (not recorded) ended
SIGNOFF FAIL with 25 checks passed, among them ``equiv`` (the ECO netlist
against the patched RTL), ``frozen`` (ports, clock tree, pins, pin order
and outline of L9 kept), ``slack`` (+27.8 ps setup, +6.6 ps hold), ``drc``,
``ir`` and the disturbance goals (69 cells added or moved, none moved).
The bench, gate-level runs, coverage and mutants fail on one run, late_fill,
which the ECO revision's RTL fails because of ECO B (``signoff/pending``).
Lines are in ``runs/excerpts/signoff_EA2.txt``.

The late_fill miss was traced to the bench, not to ECO B. With sign-off's
simulator seed the core reset fell with four tiles in flight, and the
bench's fetcher held those old tiles until a lane requested their slot
again. After the reset lane 2 requested slot 3 with tag 3 for a tile of
parity 1, and the fetcher then sent the old lane-2 tile on slot 3 with the
same tag: all 32 beats were accepted, so the slot held parity-0 texels of
another tile. The base revision passed by the luck of the numbers, since its
lanes' requests after the reset never repeated an old slot and tag. The
interface (Resets) requires the fetcher to be reset with ``rst_n`` and
promises a drop only for a late beat that comes before its lane requests the
slot again, so the bench now drops its old tiles once the block takes its
first mesh node. late_fill then passes on both revisions with seeds 1 to
20, and the ECO lane's bench, gate-level runs (both netlists, all four
starts), coverage and mutants (30 of 30, control 17 of 20) pass.

With the bench fixed, EA2's whole run was repeated with ``--record``. Every
check passed, 29 in all, among them bench (14 of 14), gatesim (22 of 22),
coverage, mutants, equiv, frozen, slack (+27.8 ps setup, +6.6 ps hold), drc,
ir and the goals (69 cells added or moved). The verdict was still SIGNOFF
FAIL, on ``record`` alone, because the pending row that stood for the
unrecorded run had nothing left under it. The row was removed and the run repeated
with ``--record``, which gave ``SIGNOFF PASS dwe_lane_eco`` (29 checks
passed; ``runs/excerpts/signoff_EA2.txt``, ``runs/signoff.csv``).
