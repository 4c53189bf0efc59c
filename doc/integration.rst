Integration notes
=================

Dresden-DWE is delivered as the hard macro ``dwe_top``, an L-shaped block of
449.28 x 224.64 um in ASAP7 that holds four instances of the partition
``dwe_lane`` and one of ``dwe_setup``. It is delivered in two revisions, the
base and the ECO revision, with the same outline, pins and registers. The
ports and registers are specified in the interface document, and the
floorplan and clocking in the plan.

The figures below are those of release 1.1, run C7 of commit
``f678ffb``, which built both revisions from a clean checkout
(``runs/clean_signoff.rst``, C7). Every level of both revisions gives
SIGNOFF PASS, and the project's checks pass on both revisions. Release 1.0's
base revision (``185073d``, run C2) is the earlier signed-off release.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional period
     - scan shift period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - west edge, at the middle of the spine, M4
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - 28 ps
     - 8 ps
   * - ``hclk``
     - notch's inner edge, M4
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps
     - 8 ps

The two clocks are asynchronous, and the SoC need not relate their phases.
Every crossing inside the block goes through a two-stage synchronizer and is
bounded to one core period by ``set_max_delay``. Timing is closed at SS
(0.63 V, 100 C) with 5% OCV on cells and nets and 10% on the SRAM macros,
and hold also at FF.

The block builds its own clock trunk from the ``clk`` pin to the partitions
and balances its own registers against them, so the SoC only has to deliver
``clk`` to the pin. The targets check reads these insertion delays and
skews from sign-off in C7.

.. list-table::
   :header-rows: 1

   * - registers
     - mean insertion delay from the pin
     - skew
   * - ``dwe_lane``, from its own clock pin
     - 236.6 ps
     - 72.0 ps
   * - ``dwe_setup``, from its own clock pin
     - 261.9 ps
     - 65.7 ps
   * - ``dwe_top``'s own registers, from ``clk``
     - 569.5 ps
     - 156.5 ps

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - assertion and release
     - minimum length
   * - ``rst_n``
     - ``clk``
     - asynchronous, synchronized in the block on both edges
     - 16 ``clk`` cycles with ``clk`` running
   * - ``hresetn``
     - ``hclk``
     - synchronous to ``hclk``, timed as an AHB-Lite input
     - 4 ``hclk`` cycles

- At power-up ``hresetn`` must be held low for its 4 ``hclk`` cycles, with
  ``hclk`` running, before ``rst_n`` is released.
- A core reset closes ``mesh_ready``, ``req_valid``, ``fill_ready`` and
  ``pix_valid`` within three ``clk`` edges after ``rst_n`` falls. Counting the
  first ``clk`` edge that samples ``rst_n`` high as edge 1, they open at
  edge 8, so the first transfer can complete at edge 9. The registers keep their
  values, and the configuration is sent to the core again by itself.
- During a fabric reset ``ahb_hreadyout`` is 1, ``ahb_hresp`` 0 and
  ``ahb_hrdata`` 0. A transfer in the first ``hclk`` cycle after release is
  taken. The core keeps its configuration through a fabric reset.
- From the first reset of each domain on, the two resets may be asserted
  together, in any order, each for at least its own minimum length.
- ``test_mode`` must be 0 in functional mode. At 1 it bypasses the
  synchronizer, so that ``rst_n`` resets the core directly during scan.

Tile fetcher
------------

The tile fetcher, and every register between it and ``fill_*``, must be
reset with ``rst_n``. The request tag in the fill header does not make this
optional, because after a core reset a lane can repeat exactly the requests
that it made before, with the same slots and tags, and would then accept an
old tile's beats.

After a core reset the mesh source starts again at the first node of a
frame, so it is reset with ``rst_n`` like the fetcher. Nodes are used as
counted, so a source that went on in the middle of a frame would misalign
every later frame.

The fetcher answers each request with the 32 beats of the tile, in any order
and interleaved with other tiles, and reads the source image of the
request's frame parity. Two requests for one tile from two lanes are
answered separately. ``fill_ready`` is high except during a core reset. The
fetcher abuts the block's west edge.

Ports and budgets
-----------------

Every top port has a buffer next to its pin. The budgets below are the time allowed outside the block, for inputs and
outputs alike, counted from the mean clock arrival at the block's registers.
Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - edge and layer
     - budget outside
   * - mesh nodes
     - ``mesh_*``
     - ``clk``
     - west, beside setup, M4
     - 330 ps
   * - tile requests
     - ``req_*``
     - ``clk``
     - west, lower row, M4
     - 420 ps
   * - tile fills
     - ``fill_*``
     - ``clk``
     - west, lower row, M4
     - 380 ps
   * - pixels
     - ``pix_*``
     - ``clk``
     - south, below TOP-W, M5
     - 500 ps
   * - AHB-Lite
     - ``ahb_*``, ``hresetn``
     - ``hclk``
     - notch's inner edge, M4
     - 1.0 ns
   * - scan
     - ``scan_in``, ``scan_out`` (chains 0 to 10 on ``clk``, 11 on ``hclk``)
     - both
     - west, at the spine, M4
     - 3.0 ns in scan shift
   * - reset and mode
     - ``rst_n``, ``test_mode``, ``scan_en``
     - static
     - west, at the spine, M4
     - ``rst_n`` bounded to one core period

In C7 every path of the top, the port paths with these budgets included,
meets setup with +12.9 ps at SS and hold with +5.8 ps at FF, and its port
registers stand within 30.5 ps of the mean arrival (limit 47.15 ps). The
ECO revision's top meets +15.0 ps and +5.9 ps, with its port registers
within 28.9 ps.

Each partition port has 45% of the period (424 ps) outside it, in both
directions. With that budget included, every lane path meets setup with
+33.8 ps at SS and hold with +5.6 ps at FF, and the lane's port registers
stand within 45.5 ps of the mean arrival. Setup meets +23.4 ps and +1.2 ps,
with its port registers within 31.4 ps. Flat timing of the three levels'
sign-off netlists and parasitics meets +12.9 ps at SS and +1.2 ps at FF,
and the worst path through a partition pin has +1.4 ps of hold. In the ECO
revision flat timing meets +15.0 ps at SS and +1.1 ps at FF, and the
worst path through a partition pin has +1.1 ps of hold.

Floorplan and pins
------------------

The outline is a 2:1 box with its upper-right corner cut out for the ISP
statistics block. The notch spans x = 291.60 to 449.28 um and y = 123.12 to
224.64 um (157.68 x 101.52 um). In our own database it is a placement
blockage and an obstruction on every layer, which keeps our placer and
router out of it. The abstract carries none of this, so the ISP block may
use the notch entirely. No row or cell of the block lies within 2.16 um of
it. The bounding box is 100,926 um2, of which the L covers 84,919 um2.

In the placement of run T8 all 583 pins stand on their sides and layers,
with the 115 AHB-Lite pins on the notch's inner edge. Pins are at a pitch of
0.24 um. The block routes on M1 to M7 (the lane on M1 to M6, setup on M1 to
M5), and M8 and M9 carry only its supply.

Abstracts
---------

Each abstract obstructs every layer that carries a shape of its block, over
the block's whole outline, and keeps the pins as OpenROAD writes them. The
partitions' abstracts are rectangles and are read only by the top. The top's
abstract has the bounding box as its ``SIZE``, so its obstructions cover the
L alone and an ``OVERLAP`` shape in ``OBS`` gives the L to the SoC's placer.

.. list-table::
   :header-rows: 1

   * - abstract
     - outline
     - obstructed layers
     - pin layers
   * - ``dwe_lane``
     - rectangle, 113.454 x 95.04 um
     - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1 to M6
     - M4 and M5, supply on M6
   * - ``dwe_setup``
     - rectangle, 123.768 x 95.04 um
     - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1 to M5
     - M4 and M5, supply on M5
   * - ``dwe_top``
     - L, in a box of 449.28 x 224.64 um
     - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1 to M9
     - M4 and M5, supply on M9

Over the L the SoC may route on Pad only, and it reaches the M9 supply pins
from there. Over the notch every layer is free, and so is placement.

Note that the ASAP7 technology LEF has no layer of type ``OVERLAP`` (its
definition is commented out). OpenROAD then warns once (ODB-0176, undefined
layer ``OVERLAP``), skips the shape and places by the ``SIZE`` box, so the
SoC's technology LEF must define the layer before another block can be
placed in the notch. The ``OVERLAP`` shape stands last in ``OBS`` because
OpenROAD also drops every obstruction that follows an undefined layer.

``make views`` checks the top's abstract of each revision against the die
area of its final DEF with ``scripts/check_abstract_notch.py``. The check
fails if a pin or obstruction overlaps the notch (touching its edge is
allowed), if the ``OVERLAP`` shape is missing, differs from the die area or
is followed by another layer, or if a line cannot be parsed. The target
``make abstract-check-test`` shows it refusing the abstract of release 1.0,
which covered the whole bounding box on every layer from the implants to
Pad and had no ``OVERLAP`` shape, and a pin moved 0.01 um into the notch.

Power and IR drop
-----------------

The supply pins are the top's M9 straps, VDD and VSS, 1.6 um wide at a
pitch of 12.5 um. The IR analysis assumes the SoC's C4 bumps on a 50 um grid
per rail over the block, each feeding the M9 straps across its 16 um pad
and not at a point. Each pad's column stands in the middle of a pair of its
own rail's M9 straps (12.5 um apart), within a quarter pitch of the nominal
grid: VDD columns at 26.11 um plus multiples of 50 um, VSS columns at 47.91
um plus multiples of 50 um, rows at 25 um plus multiples of 50 um, so that
every pad lands on two straps of its rail. The feed points are generated
from the top's floorplan by ``make power-sources``.

The static IR-drop budget is 3% per rail, with 2.0 mW counted for each SRAM
macro. Because a partition's cells see the drop of both levels, it is split
as 2.5% at the top and 0.5% in each partition.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - measured
   * - ``dwe_lane``
     - 0.5%
     - 0.246% at 20.8 mW
   * - ``dwe_setup``
     - 0.5%
     - 0.288% at 20.0 mW
   * - ``dwe_top``
     - 2.5%
     - 1.81% at 107.7 mW, and 2.10% summed with a partition's

Revisions
---------

The ECO revision carries ECO A in the lane master and ECO B in the top.
Both are applied to the frozen routed databases. Ports, pins, pin order,
outline and clock trees are those of the base revision, so the SoC's
floorplan and the abstracts' pins do not change.

.. list-table::
   :header-rows: 1

   * - seen at
     - base revision
     - ECO revision
   * - ``pix_data`` components
     - the normalized sum, truncated
     - rounded half to even, so equal to the base value or 1 above it
   * - lane choice
     - a lane without credit stalls the dispatcher
     - the footprint goes to the next lane with a credit
   * - ``req_data`` lane, slot and number of requests
     - lane, tiles and number follow from the frame alone; slots follow from the victim pointer, which carries over from the frames since the core reset
     - depend on timing
   * - registers, ``ID``, beats and flags at every port
     - as specified
     - the same

ECO A added 69 cells to the lane master and moved none. ECO B added 285
cells to the top (247 gates, 33 buffers that keep new loads off
frozen nets, 5 hold buffers), removed 164 and moved none. Setup is the
same in both revisions.

Views
-----

``make views`` builds both revisions' layouts and then their views, into
``build/views/base`` and ``build/views/eco``. A single level is made by
``make views-REVISION-LEVEL`` (for example ``views-eco-dwe_lane``). The
parasitics are copied from each level's sign-off run (``build/signoff/LEVEL``,
and ``LEVEL_eco`` for the ECO lane and top), so those runs must exist. A
missing input stops the target and names the file. The ECO revision takes
setup's base views.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, streamed from the final DEF with the kit's cell layouts
   * - ``LEVEL.v``
     - final netlist, without taps and fillers
   * - ``LEVEL.lef``
     - abstract, written at SS (see Abstracts)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF, one OpenROAD session each, from the functional SDC without driving cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - sign-off's extracted parasitics at SS, TT and FF
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, written out resolved

The committed SDC sources a script installed with the sign-off command,
which finds the register nearest the mean clock arrival. The hand-off SDC
is therefore read with the final database, the libraries and sign-off's
parasitics of all three corners in one session and written again with
``write_sdc``. Every port delay then names that register's clock pin by
``-reference_pin``. In scan shift the kit's clock gates pass no rising edge
while their enable is held, so the reference register there is one that the
clock reaches directly. The written reason of each timing exception stays in
the committed SDC of the same name, because ``write_sdc`` keeps no comments.

The target fails if the result still sources a file, or if it does not read
back without a warning in a fresh ``sta`` session against the hand-off
netlist. ``make views-sdc-test`` shows both refusals on bad inputs.

The SRAM macros have no layout of their own in the kit, so their cells in
the GDS are empty.

``make views`` has built both revisions' views from C7, the clean checkout
of ``f678ffb``. Both top abstracts passed the notch check, and every
resolved SDC read back alone (``runs/excerpts/views_C7.txt``).
