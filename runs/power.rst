Release 1.1: power
===================

Release 1.0 met every limit of its time, but sign-off's ``power`` (TT, the
bench's workload run, extracted parasitics) read 25.21 mW a lane, 28.17 mW
for setup and 133.39 mW at the top (run C2). Release 1.1 holds them at
21.9, 21.0 and 113.0 mW at the same function, period and outline. We read
C2's power by group, gated the SRAM clocks, and rebuilt both revisions in
run G1.

Power of release 1.0 by group
-----------------------------

``runs/power_groups.py`` sums sign-off's ``power/instances.tsv`` by group
(``runs/excerpts/power_groups_C2.txt``). Sign-off's ``macro_power_mw`` adds
the 2.0 mW per macro that the limits count for IR to the macros' own power,
so the lane's 19.95 mW is 11.95 mW of the macros and 8.0 mW of that
allowance.

.. list-table:: Run C2, mW
   :header-rows: 1

   * - group
     - ``dwe_lane``
     - ``dwe_setup``
     - ``dwe_top`` (own cells)
   * - macros (own power)
     - 11.95
     - 8.97
     - none
   * - clock buffers
     - 1.24
     - 6.07
     - 1.47
   * - flops
     - 1.38
     - 6.56
     - 1.33
   * - logic
     - 1.95
     - 0.36
     - 0.64
   * - repeaters
     - 0.60
     - 0.03
     - 0.75
   * - hold buffers
     - 0.06 (3,445 cells)
     - 0.07 (5,319 cells)
     - 0.12 (5,432 cells)
   * - clock gates
     - 0.03
     - 0.13
     - 0.06

The macros dominate both partitions. The kit's ``fakeram_256x64`` model
charges 1.345 pJ on every edge of its clock pin, enabled or not, and every
macro's clock pin saw every edge. The top's own cells draw 4.37 mW, and its
5,432 hold buffers only 0.12 mW of it.

Gated macro clocks (G1)
-----------------------

Each macro's clock now passes a ``dwe_clock_gate`` whose enable is the
macro's own enable (``88611d6``; ``doc/plan.rst``, SRAM clock gating). The
tree stage takes each gate off the tree before the tree is built, as it did
the macros, then drives it from the input of the leaf buffer nearest its
macro and places it at the macro's clock pin. This is where L8 and S5 had
put a clock buffer of their own for each macro.

G1 is ``make -j3 ROUTE_THREADS=12 SIGNOFF_THREADS=12 SIGNOFF_SIDE_THREADS=4
signoff`` in the working build, started at 22:00 UTC on the RTL and flow of
``88611d6``. ECO B's functional ECO of ``e4f7851`` (a buffer of their own for
the new loads of a frozen net that takes eight or more) was committed before
G1 reached it. The levels are L11, S9, T15, EA5 and EB5.

Before the layout, ``make bench`` passed the bench, coverage and mutants at
all three levels (``runs/excerpts/bench_gated_macros.txt``). Mutants: lane
30 of 30 and 18 of 20 in the control draw, setup 29 of 30 and 18 of 20, top
30 of 30 and 16 of 20. No mutant survives in the gating logic. Sign-off sets
aside by rule the draws that hold a gate's enable at 1 (lane 91, setup 10),
since they change only a RAM's idle pins. A stuck-open gate changes power
alone, and no functional bench can see it.

.. list-table:: Partitions, sign-off runs of C2 and G1 (mW and ps)
   :header-rows: 1

   * - figure
     - lane C2 (L10)
     - lane G1 (L11)
     - setup C2 (S8)
     - setup G1 (S9)
   * - ``power_mw``
     - 25.21
     - **20.81** (at most 21.9)
     - 28.17
     - **19.99** (at most 21.0)
   * - ``macro_power_mw``
     - 19.95
     - 15.79
     - 14.96
     - 6.75
   * - macros' own power
     - 11.95
     - 7.79
     - 8.97
     - 0.75
   * - ``clock_power_mw``
     - 1.37
     - 1.39
     - 6.42
     - 6.44
   * - ``sequential_power_mw``
     - 1.38
     - 1.38
     - 6.56
     - 6.55
   * - ``combinational_power_mw``
     - 2.51
     - 2.25
     - 0.23
     - 0.26
   * - setup / hold slack
     - +27.6 / +6.3
     - +33.8 / +5.6
     - +24.5 / +3.9
     - +23.4 / +1.2
   * - clock skew, port-register skew
     - 54.2, 28.1
     - 71.9, 45.5
     - 68.5, 22.0
     - 65.7, 31.4
   * - IR drop
     - 0.31%
     - 0.25%
     - 0.38%
     - 0.29%

The ECO lane (EA5) on L11 added 69 cells and moved none, and draws 20.82 mW
with +33.6 ps of setup and +5.8 ps of hold.

At the top (T15, on L11 and S9) sign-off's ``power`` reads **107.60 mW**
against 113.0 mW: four lanes at 20.81 mW, setup at 19.99 mW and 4.35 mW of
the top's own cells, against 4.37 mW in C2
(``runs/excerpts/power_groups_G1.txt``). G1's whole sign-off run of the top read the same
107.60 mW, +29.9 ps of setup, +5.2 ps of hold and 1.81% of IR drop, and
passed 29 checks. Its ``levels`` check failed, because it reads the
partitions' runs in ``build/signoff``, which were G1's first runs and said
FAIL for the bookkeeping above (``runs/excerpts/signoff_T15.txt``). The
top is therefore not yet signed off.

The ECO top (EB5) added 254 cells, removed 164 and moved none. ECO B's
functional ECO gave four frozen nets a buffer for their new loads, the core
reset among them. Its route met no DRT-1231 (1,062, 760, 747, 2, 0 markers,
then 547, 479, 479, 0 in its ECO round). Its whole sign-off run read 107.69 mW, +29.7 ps of
setup and +4.2 ps of hold, and passed 30 checks. It failed ``levels`` for
the same reason as the top (``runs/excerpts/signoff_EB5.txt``).

G1's project checks pass on the base revision: scan shift (2, 2 and 12
chains), the four-state reset, and flat timing at +23.4 ps of setup at SS
and +1.2 ps of hold at FF (``runs/excerpts/flat_timing_G1.txt``). The core
reset into ``u_lane3`` keeps +58.8 ps flat, against +43.1 ps in C2. Scan
shift and the four-state reset also pass on the ECO revision. Its flat
timing (``make flat-timing-eco``) passes in the functional mode at SS, with
the core reset into ``u_lane3`` still its worst path at +2.8 ps, at FF
(+1.2 ps hold) and in shift mode at both corners
(``runs/excerpts/checks_eco_G1.txt``).

Every check of the three partition runs of G1 passed except two, both of
them bookkeeping for the new figures. ``goals`` found the power rows of
``signoff/pending`` with nothing failing under them, so they were removed.
``record`` found power, cell area and, for setup, wire length more than 2%
from ``runs/signoff.csv``, so those checks ran again with ``--record``.

Timing at the macros
~~~~~~~~~~~~~~~~~~~~

``runs/macro_timing.tcl`` reads each final database with its sign-off run's
parasitics (``runs/excerpts/macro_timing_C2_G1.txt``). It reports hold at
every macro input at FF, with the clock arrival of the launching register
and of the macro. It also reports the setup slack of the worst path from
each used read-data bit, and the setup slack at each gate's enable at SS.

.. list-table:: Worst figures over the macros (ps)
   :header-rows: 1

   * - figure
     - lane C2
     - lane G1
     - setup C2
     - setup G1
   * - hold at a macro input, FF
     - +6.3 (``wd_in``)
     - +5.6 (``wd_in``)
     - +3.9 (``wd_in``)
     - +1.2 (``addr_in``)
   * - macro clock after its launching register, FF
     - 36 to 49
     - 40 to 61
     - 31 to 43
     - 49 to 58
   * - read data to texel select (lane) or cell engine (setup), SS
     - +225.5 (240 bits)
     - +203.6
     - +452.8 (144 bits)
     - +406.4
   * - gate enable, SS
     - no gate
     - +406.0
     - no gate
     - +265.0

The macros' clocks now come 6 to 14 ps later in the lane and about 40 ps
later in setup than with L8's and S5's buffers. The ECO stage gave every gate a leaf buffer between it and its
macro (``eco_clock_leaf_*``), because the gate's ICGx4 drove the macro's
clock pin with more slew than the limit. Hold at the macro inputs was
repaired to a positive margin at FF (setup's row-buffer addresses at
+1.2 ps). The read data lose 22 to 46 ps of setup and keep over 200 ps.
The enable paths leave the gates at least 265 ps.

The ECO A margin at the normalize stage on L11 is 755.9 ps against the 500
ps that the plan now keeps (``make eco-margins-dwe_lane``)::

  dwe_lane   normalize    slack 755.9 ps (at least 500), free area 184.7 um2 in 60.5 63.7 101.3 102.3 (at least 40) pass

The top's ECO stage in G1
~~~~~~~~~~~~~~~~~~~~~~~~~

T15 routed with no marker (8,985, 1,852, 1,475, 80, 5, 4, 4, 0) and its
first ECO round, which routes every net again, ended at 0 (9,338, 1,914,
1,496, 58, 2, 2, 0). The second round, on the kept wires, stopped twice on
DRT-1231 in the router's third pass and passed on its third attempt::

  [WARNING FLW-0051] no access point at u_dispatch.g_entry\[2\].stored\[38\]$_DFF_P_/SI: net9942 routed again, attempt 2
  [WARNING FLW-0051] no access point at u_dispatch.g_entry\[7\].stored\[46\]$_DFF_P_/SE: net4698 routed again, attempt 3

It then stood at 1,584 markers from its fifth pass to the last (914 M2 and
650 M1 spacing, 8 M2 shorts), 58 minutes in all. The third round took the
wires of the nets in that report and routed them to 0 (1,094, 91, 52, 3,
0), with +30.0 ps of setup and +5.2 ps of hold in the flow's view.

Both flops are dispatcher entries, and the first stands at x = 44.442 um.
The router's global cells are 0.57 um wide from x = 0. Read from the
database, its SI pin's M2 shape runs from x = 44.909 to 45.032 um, so the cell line at 45.030 um cuts it 2 nm from its end. This is
the same geometry as the pin on which ECO B's route stopped in EB2 to EB4
(``u_dispatch.g_entry[7].stored[50]`` SI). The SE pin's M2 and M1 shapes
end 11 and 6 nm past the line at 57.000 um. A window whose edge is such a
line holds a sliver of the pin and none of its access points. The cause
and its fix, after G1, are in runs/top_routing.rst, "DRT-1231 at its cause
(D1)".

The next savings by measured share
----------------------------------

After the gating, setup's flops and clock buffers draw 12.69 mW, 63% of
setup. Of its 6,128 flops, 4,718 are in the footprint pipeline, which takes
a new pixel in every cycle of the workload, and none of them draws under
0.5 uW. The square root of the spread (``u_spread_root``, 1,965 flops,
2.43 mW of flop power) carries the footprint's other fields through its
stages. No register of setup is idle behind no gate. A saving there needs
fewer pipeline registers, such as a shallower root or the payload held
apart from the root's stages. That is an RTL change that the goals, now met,
do not call for, and it is not made.

The top's hold buffers cost 0.12 mW. Whether a better-balanced trunk removes
them was not tried. No sizing or Vt recovery was run.
