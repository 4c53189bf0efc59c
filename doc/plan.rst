Dresden-DWE plan
================

Dresden-DWE is the anisotropic dewarp engine of a four-camera fisheye vision
SoC. For each output pixel, setup interpolates a source position and the local
Jacobian from a warp mesh and derives an elliptical footprint: a pyramid level,
a probe count N of 1 to 4 along the major axis, and a probe step. A dispatcher
hands the footprints to four gather-filter lanes. Each lane issues one probe
per cycle, reads a 2x2 quad of texels from its four-bank tile cache, filters it
bilinearly, weights each probe by its place on the axis and normalizes. A
32-entry reorder buffer returns the pixels in raster order, two per beat. The
block runs at 1.06 GHz (0.943 ns) in ASAP7, as a top (``dwe_top``) with two
hardened partition masters, ``dwe_lane`` (placed four times) and
``dwe_setup``.

The ports, registers and resets are given in the interface document. This
plan gives the arithmetic, the pipelines and the physical plan.

Arithmetic
----------

Every value below is an integer. ``>>`` on a signed value is an arithmetic
shift (floor), ``//`` is floor division of non-negative values, and
``isqrt(n)`` is the largest integer whose square is at most ``n``. The RTL
and the reference model (``model/dwe_model.py``) compute exactly these values.

Setup
~~~~~

For output pixel ``(x, y)`` the cell is ``i = x >> 4``, ``j = y >> 4`` and the
position in it ``fx = x & 15``, ``fy = y & 15``. The nodes are ``A = (i, j)``,
``B = (i+1, j)``, ``C = (i, j+1)`` and ``D = (i+1, j+1)``, each with the u and v
of the mesh port (24 bits, 11 fraction bits). For u (and alike for v):

1. ``PU = (16-fy)*((16-fx)*A.u + fx*B.u) + fy*((16-fx)*C.u + fx*D.u)``, then
   ``u11 = PU >> 8`` (11 fraction bits).
2. ``GXU = (16-fy)*(B.u-A.u) + fy*(D.u-C.u)`` and
   ``GYU = (16-fx)*(C.u-A.u) + fx*(D.u-B.u)``. The Jacobian terms are
   ``jxu = sat14(GXU >> 12)`` and ``jyu = sat14(GYU >> 12)``, where ``sat14``
   limits to -8192..8191 (7 fraction bits, texels per pixel).
3. ``p = (jxu^2 + jyu^2) >> 6``, ``q = (jxv^2 + jyv^2) >> 6``,
   ``r = (jxu*jxv + jyu*jyv) >> 6`` (8 fraction bits, texels squared).
4. ``h = p - q``, ``t = isqrt(h^2 + 4*r^2)``, ``S = p + q``,
   ``Lp2 = S + t``, ``Lm2 = max(S - t, 0)``. ``Lp2`` and ``Lm2`` are twice the
   eigenvalues of ``J J^T``.
5. ``N`` is 1 if ``Lp2 <= Lm2``, else 2 if ``Lp2 <= 4*Lm2``, else 3 if
   ``Lp2 <= 9*Lm2``, else 4.
6. ``lvl0`` is the largest ``k`` in 1..7 with ``Lp2 >= (512*N*N) << (2*k)``,
   or 0 if there is none. The level is ``lvl = min(lvl0, LEVELS)``.
7. The centre at that level is
   ``cu = (((u11 + 1024) >> lvl) - 1024) >> 3`` (21 bits signed, 8 fraction
   bits), and ``cv`` alike. Texel centres lie on integer coordinates at every
   level.
8. The step is ``(0, 0)`` when ``N = 1``. Otherwise the major axis is
   ``(eu, ev) = (h + t, 2*r)`` when ``h >= 0`` and ``(2*r, t - h)`` when
   ``h < 0``. Both forms are eigenvectors of ``J J^T``. The first is used when
   ``p >= q`` because the second vanishes for an unrotated footprint stretched
   along u, and the other way round.

   - ``mu = |eu|``, ``mv = |ev|``,
     ``k = max(0, bitlength(max(mu, mv)) - 12)``, ``mu' = mu >> k``,
     ``mv' = mv >> k``.
   - ``m = isqrt(mu'^2 + mv'^2)``, ``du = (mu' * 256) // m``,
     ``dv = (mv' * 256) // m``.
   - ``len8 = isqrt(Lp2 * 128)`` (the major axis, 8 fraction bits),
     ``slen = (len8 >> lvl) // N``.
   - ``su = (du * slen) >> 8`` and ``sv = (dv * slen) >> 8``, each negated
     when ``eu`` (or ``ev``) is negative. Both are 16 bits signed.

For ``du/dx = 4``, ``dv/dy = 1`` this gives ``p = 4096``, ``q = 256``,
``r = 0``, ``N = 4``, level 0 and a step of ``(256, 0)``, one texel along u.
For the 4:1 ellipse at 45 degrees (``J = [[2.5, 1.5], [1.5, 2.5]]``) it gives
``N = 4``, level 0 and a step of ``(181, 181)``.

Lane
~~~~

The source size at level ``lvl`` is ``Wl = max(1, SRC_WIDTH >> lvl)`` and
``Hl`` alike. For probe ``k`` of ``N``:

1. ``mk = 2*k - (N - 1)``, ``pu = cu + ((mk * su) >> 1)`` and ``pv`` alike.
   The lane forms the first position this way and each next one by adding the
   step, which gives the same value.
2. ``x0 = pu >> 8``, ``fx = pu & 255``, ``y0``, ``fy`` alike.
3. ``xa = clamp(x0, 0, Wl-1)``, ``xb = clamp(x0+1, 0, Wl-1)``, ``ya`` and ``yb``
   alike. The quad is ``T00 = (xa, ya)``, ``T10 = (xb, ya)``, ``T01 = (xa, yb)``
   and ``T11 = (xb, yb)``.
4. For each component c:
   ``top = T00.c*(256-fx) + T10.c*fx``, ``bot = T01.c*(256-fx) + T11.c*fx``,
   ``val = (top*(256-fy) + bot*fy) >> 8`` (18 bits, 8 fraction bits).
5. ``acc = sum over k of val_k * w(N, k)`` with the axis weights
   ``w(1) = [16]``, ``w(2) = [8, 8]``, ``w(3) = [4, 8, 4]`` and
   ``w(4) = [2, 6, 6, 2]``, which sum to 16.
6. The base revision truncates: ``out = acc >> 12``. Every weight is even, so
   the accumulator holds half the sum and the result is its bits 20 to 11.
7. The ECO revision rounds half to even instead. With ``q = acc >> 12`` and
   ``r = acc & 4095``, ``out = q + 1`` when ``r > 2048``, or when ``r = 2048``
   and ``q`` is odd, and ``out = q`` otherwise. In the halved accumulator
   ``A`` the increment is ``A[10] & (A[11] | (A[9:0] != 0))``.

Each lerp lies between its texels and the weights sum to 16, so ``acc`` never
exceeds ``1023 << 12``. A sum whose ``q`` is 1023 therefore has ``r = 0``, and
the rounding never carries past the top code, so it needs no saturation. It
adds no cycle to the lane. For example, a sum of 1.5 (``q = 1``, ``r = 2048``)
gives 1 in the base revision and 2 in the ECO revision, 2.5 gives 2 in both,
and 1022.5 gives 1022 in both.

A texel ``(x, y)`` of level ``lvl`` lies in tile ``(lvl, x >> 4, y >> 4)``, in
bank ``{y[0], x[0]}``, at word ``{slot, y[3:1], x[3:2]}``, in bits ``[29:0]``
for ``x[1] = 0`` and ``[59:30]`` for ``x[1] = 1``. A fill beat writes one word in
each bank: bank ``{i[2], i[0]}`` takes texels ``i`` with ``i[1] = 0`` and
``i[1] = 1`` at word ``{slot, beat}``. Bits ``[63:60]`` of a word are written 0.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - footprint input register at the port
   * - 1
     - pixel queue (4 entries) with the first probe's position computed on entry
   * - 2
     - probe position register; clamp, texel, tile and fraction fields
   * - 3
     - tag lookup of the four texels and the issue decision, registered with the bank addresses
   * - 4
     - the banks take the addresses (through the fill-write multiplexer) and read
   * - 5
     - texel select, 120 bits registered
   * - 6
     - horizontal lerps
   * - 7
     - vertical lerps
   * - 8
     - axis weight
   * - 9
     - accumulator
   * - 10
     - normalize and the result port register

A hit probe thus reaches the accumulator 9 cycles after the input register
when the queue is empty, against the requirement's limit of 12.

Tags, misses and issue
~~~~~~~~~~~~~~~~~~~~~~

The tag array has 8 slots, each with a valid bit, a pending bit, the tile
``(level, tile x, tile y)``, a 2-bit request tag and a 32-bit mask of received
beats. Each of the probe's four texels is compared with all eight slots in the
cycle after the probe position register is loaded. The probe issues when all
four texels hit a valid slot. Fill writes never meet a probe read: beats are
written only into pending slots, and while a slot is pending the lane is
stalled on it. The write data is taken from the ``fill_out`` register.

When a texel misses, the lane stalls in order. In each stalled cycle the first
texel (in the order T00, T10, T01, T11) whose tile neither hits a valid slot
nor matches a pending one is given a victim slot and a request. The victim is
the next slot, from a rotating pointer, that is neither pending nor used by a
hit of the stalled probe, so the probe's own tiles are never replaced. Its tag
is written with the new tile and the pending bit set at once, so its old tile
is invalid from that cycle. A lane has at most 4 requests outstanding, since a
probe touches at most four tiles and nothing else is pending while it stalls.

A beat is written when its slot is pending with the same request tag and its
beat bit is clear. One cycle after all 32 bits are set, the slot turns valid
and the pending bit clears. The stalled probe then finds its tiles valid and
issues. After each allocation the victim pointer moves past the victim. A
core reset sets the victim pointer to slot 0, and a frame-start clear leaves
it.

A pixel whose clear bit is set clears every valid bit as its first probe
enters the probe position register. Its own lookup thus misses.

Top pipeline
------------

The dispatcher takes the setup footprints from an 8-entry input FIFO, which
setup fills against 8 credits. A footprint leaves when it has a free reorder
tag and its lane has a credit. Footprints go to the lanes in turn on one
shared bus with a valid bit per lane, and each takes the next tag. Each lane's
credit counter starts at 4, the depth of the lane queue, and a lane returns a
credit when a pixel leaves its queue.

Every long spine bus has a register stage at each end: the west stage beside
the dispatcher, reorder buffer and miss arbiter in TOP-W, and the east stage
at each lane's pins. Footprints, results, tile requests, credits and the
dropped-beat pulses cross the spine between these two stages, on wires and
repeaters only. The stages never stall: each takes a new word in every cycle.
Tile requests need no ready across the spine, because a lane has at most 4
requests outstanding and the miss arbiter keeps a 4-entry queue for each lane
behind the west stage. The reorder buffer decodes its entries from the
registered result tags.

The reorder buffer holds one pixel and its line and frame flags per tag. It
takes up to four results per cycle and retires two entries in order into the
pixel port register. A tag is handed out only when its entry is free, so lanes
never wait for the reorder buffer.

Lane choice and frame-start marks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane after the one that took the last footprint is in turn. In the base
revision the next footprint waits while the lane in turn has no credit, and
every other lane waits with it. In the ECO revision (B0 stepping) it goes to
the first lane with a credit, counting from the lane in turn, and waits only
while no lane has one. The lane after the one that took it is in turn next.
Tags are given out in setup's order in both revisions and the reorder buffer
retires by tag, so pixels leave in raster order. Which lane takes a pixel, and
so which lane requests a tile, depends on timing in the ECO revision, but no
pixel value does.

A lane that stalls on a miss holds the tag of its pixel, and the reorder
buffer cannot retire past it. The base dispatcher stops when the stalled lane
is in turn with its queue full, 19 tags after that pixel (the stalled lane's
4 credits). The ECO dispatcher goes on until all 32 entries are in use,
counted from the first pixel of the stalled pixel's beat (31 tags past a
stalled first pixel, 30 past a second), so the other lanes keep working
through 12 or 11 more pixels of each stall.

When the first footprint of a frame leaves, the dispatcher sets a pending
mark for every lane. Each lane takes the clear bit with its first footprint
from then on, this one included, and the mark is then removed. A lane that is
passed over at a frame start keeps its mark until it takes a footprint, so it
still clears its tags before its first pixel of the new frame. At the top this
case does not arise: a frame starts only when the previous one has left the
block, so every lane has all 4 credits then, and a lane is passed over only
after it has taken 4 footprints of the frame. After a core reset the turn is
at lane 0, so the first 16 footprints go to lanes 0 to 3 in turn in both
revisions, and the ECO bench checks their tile requests. The dispatcher does
not rely on this, and its own testbench starts frames while lane 2 has no credit.

Latency and reorder budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

One tag is given out per cycle, so the 32 entries cover 32 cycles from a
tag's issue to its reuse. The longest lifetime of a tag is at 4:1 (N = 4):

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - dispatcher register to the west spine register
     - 1
   * - west to east spine register
     - 1
   * - east spine register to lane input register
     - 1
   * - lane input register to accumulator, first probe
     - 9
   * - probes 2 to 4
     - 3
   * - normalize and result register
     - 1
   * - result to the east and then the west spine register
     - 2
   * - west spine register to reorder entry
     - 1
   * - retirement and pixel register
     - 1
   * - freed entry seen by the dispatcher
     - 1
   * - total
     - 21

The table assumes an idle lane. At one pixel per cycle and N = 4 every lane
is fully loaded, so after a stall its queue keeps a wait of 6 to 7 cycles,
and the first pixel of an output pair waits a cycle for the second. The
lifetime is then 28 to 29 cycles, and 31 to 32 for a lane at the
requirement's limit of 12 cycles, so the 32 entries still hold it, with one
tag to spare in that case. The lane keeps its own budget of 9 cycles, checked by its
assertion.

A credit goes round in about 9 cycles: from the dispatch decision through the
dispatcher register, both spine registers and the lane's input register into
the queue, out of it as the pixel starts, and back through the lane's credit
register and both spine registers to the counter. At a quarter of a footprint
per lane and cycle this holds 2.25 of a lane's 4 credits, so credits never
stall a lane on hits.

Frame control
~~~~~~~~~~~~~

A frame starts only when the previous frame has left the pixel port. The top
then applies the pending configuration, toggles the frame parity and starts
setup. Setup loads mesh rows 0 and 1 before the first line and keeps one row
loading ahead. From the last pixel beat of a frame to the first of the next,
the idle time is made of these terms:

- the frame start, 3 cycles after the last beat
- mesh rows 0 and 1 at one node per cycle, 2 x (W/16 + 1) cycles
- setup's pipeline to its first footprint, about 50 cycles
- the first tiles' misses, about 90 cycles, because the first beat holds
  pixels of lanes 0 and 1, whose first tiles come one after the other
  through the one fill port

With the mesh at full rate and a fetcher that answers in one cycle, this is
about 390 cycles at 1920-pixel lines and about 270 at 960-pixel lines. A
slower fetcher adds its latency. The idle time is under 0.1% of a
1920 x 1088 frame.

Throughput
~~~~~~~~~~

On hits the block delivers ``min(SETUP_PIXELS, 4/N)`` pixels per cycle. At
``SETUP_PIXELS`` = 1 this is 1 pixel per cycle for every N, and at 4:1 the four
lanes issue 4 probes per cycle. The testbench's workload run measures these
figures (at least 990 pixels and 3,960 probes per 1,000 cycles).

Clock trees
-----------

Each partition has one tree from its ``clk`` pin. The root is a BUFx12, the
branches BUFx4 to BUFx12 in LVT, estimated on M5, with its wires on M4 to M6
in the lane and M4 and M5 in setup. Every clock gate is an ICGx4 in the
layout, because an ICGx1 drives its subtree's root buffer over tens of um
with 150 ps of slew. Each SRAM is clocked through a clock gate of its own
(below). The gates are taken off the tree before it is built, then each is
driven from the input of the leaf buffer nearest its macro and placed at the
macro's clock pin, so that the banks are clocked with the registers around
them and not on a macro tree of their own. The gate stands where the lane's
L8 and setup's S5 gave each SRAM a clock buffer of its own.

At the top, the tree builder serves only the top's own registers and clock
gates. The five partition clock pins hang on a trunk of their own, which we
build after the tree:

- BUFx12 stages along the middle of the spine, from beside the ``clk`` port
  to each partition pin. The figures below are those of the first outline
  (557.28 x 278.64 um) and are measured again on the outline at freeze.
- Each pin aims at the mean clock latency of the top's registers less the
  middle of its partition's two clock tree paths in the slow view (lane
  184.3 and 296.6 ps, so 240.5 ps; setup 268.2 ps). BUFx4 buffers at the pin
  delay it until it is there.
- Where the trunk's last stage comes later than its target, the register
  tree gets BUFx12 buffers at its root.

The tree builder's own balance of the partition pins, with the pins as macro
sinks, left the top's registers up to 300 ps after the lanes' registers, so
it is not used. The hclk tree serves only the AHB-Lite registers and the
crossing registers near the notch.

.. list-table:: Top trunk after the tree, SS, placement parasitics (run T4)
   :header-rows: 1

   * - pin
     - target
     - latency
     - buffers at the pin
   * - ``u_lane1/clk``
     - 326.8 ps
     - 324.4 ps
     - 8
   * - ``u_setup/clk``
     - 299.0 ps
     - 306.9 ps
     - 7
   * - ``u_lane2/clk``
     - 326.8 ps
     - 336.9 ps
     - 6
   * - ``u_lane0/clk``
     - 326.8 ps
     - 327.4 ps
     - 4
   * - ``u_lane3/clk``
     - 326.8 ps
     - 337.1 ps
     - 3

The top's registers have a mean latency of 567.2 ps there, after four root
buffers.

.. list-table:: Measured in the lane's sign-off run
   :header-rows: 1

   * - corner
     - mean register latency
   * - SS
     - 241 ps
   * - TT
     - 176 ps
   * - FF
     - 140 ps

Spine bus count
---------------

The spine carries every wire between the top's logic at its west end and the
four lanes. The densest cut lies just east of the dispatcher.

.. list-table::
   :header-rows: 1

   * - bus
     - wires
   * - footprints, one bus of 86 bits with 4 valids
     - 90
   * - results, four of 36 bits with the dropped-beat pulse
     - 148
   * - requests, four of 26 bits
     - 104
   * - credits
     - 4
   * - source size to the lanes
     - 26
   * - partition resets, scan enable and 8 scan chains in and out
     - 21
   * - total
     - 393

M4 has 20.8 and M6 15.6 horizontal tracks per um, 36.5 together. At 60% use
the spine needs 393 / (0.6 x 36.5) = 18 um, and it keeps the 23.2 um of the
first floorplan, which leaves room for the repeaters and the east spine
registers. Configuration and status between the register block in TOP-E and
setup and TOP-W, the clock trunk and the top's scan chains add about 60 wires,
and 453 wires need 20.7 um.

The fill bus does not use the spine. From the fill registers in TOP-W it
passes through LANE1, LANE2 and LANE3 from west to east, and LANE0, which
stands above the spine beside setup, is fed over setup on M6, which setup
leaves free. These 257 wires take about 27.5 um of setup's height at 60% of
M6, and reach LANE0's ``fill_in_`` pins from the 4.32 um channel between
setup and LANE0 on M4 and M5.

Partition port budgets
----------------------

Every partition port is registered next to its pin, and every long spine bus
has a register stage at each end. The longest top wire, about 300 um from the
west spine registers in TOP-W to LANE3's east registers, is a path of wire and
repeaters from one register to the next. A lane port itself sees only the
short wire to its east register, and setup's ports the wire to the west
registers across the spine. We keep 45% of the period (424 ps) for the
outside of each partition port, in and out, which leaves 519 ps inside for
the pin register's own path. The top's own port budgets are the requirement's (mesh
330 ps, fill 380 ps, request 420 ps, pixel 500 ps, AHB-Lite 1.0 ns).

Power and IR drop
-----------------

The static drop limit of 3% per rail is shared as 2.5% at the top and 0.5% in
each partition, because a cell in a partition sees the sum of both. Each SRAM
macro counts 2.0 mW. We assume the SoC's C4 bumps on a 50 um grid per rail,
each feeding the top's M9 straps over its 16 um pad.

SRAM clock gating
~~~~~~~~~~~~~~~~~

Release 1.0 drew 25.21 mW in each lane and 28.17 mW in setup (sign-off's
``power``, TT, the bench's workload run, run C2), of which the macros took
19.95 and 14.97 mW. The kit's ``fakeram_256x64`` model charges 1.345 pJ on
every edge of its clock pin whether the macro is enabled or not, 2.86 mW per
macro at 1.06 GHz. On the workload a lane bank is read or written in 63% of
cycles and setup's mesh-row buffers in 4.8%, 4.8% and 3.1%.

Release 1.1 therefore gates each macro's clock inside ``dwe_sram_256x64`` with
a ``dwe_clock_gate`` whose enable is the macro's own enable, so that the clock
pin sees an edge in exactly the cycles in which the macro is read or written.
In a lane that enable is ``fill_write || read_enable[bank]``. Both are
registers, so the tag-hit issue decision keeps its whole cycle and the gate's
enable path is about 350 ps of the 943 ps. In setup it is
``write_here || read_here``, from the mesh intake registers and the cell
engine's read request. An enable taken a stage earlier (the tag-hit decision,
or a probe or fill beat in the stage before) must not be used: the gate would
pass the edge one cycle early and stop the edge that reads, and after a
tile's 32 beats it would stop the edge that writes beat 31.

The expected saving is about 4.2 mW a lane and 8.2 mW in setup, 25 mW at the
top. The limits hold power at 21.9 mW a lane, 21.0 mW for setup and
113.0 mW at the top, which counts each partition at its own run's power
(4 x 21.9 + 21.0 + 4.4 = 113.0 with the top's own 4.4 mW).

In scan shift the gates are open (their SE is ``scan_en``), so the macros
see the shift clock and take their enables, addresses and data from the
chains. Their contents are lost in shift. The macros are not in the chains,
and a core reset invalidates every tag before any read, so no stale word is
ever used.

Vt mix
------

Synthesis maps to LVT and RVT. SLVT is used only where timing repair needs
it, and at most 25% of the cells.

Size
----

The first synthesis of each level, at two pixels per cycle, gave these counts
(ASAP7 LVT and RVT at SS, scan flops not yet swapped in). The block came to
191,843 cells against the estimate of 127,000, with setup at 2.8 times its
estimate:

.. list-table::
   :header-rows: 1

   * - level
     - cells at 2 pixels per cycle
     - cells at 1 pixel per cycle
     - flops at 1 pixel per cycle
     - estimate
   * - ``dwe_lane``
     - 29,167
     - 27,156
     - 2,339
     - 24,000
   * - ``dwe_setup``
     - 62,365
     - 34,564
     - 6,128
     - 22,000
   * - ``dwe_top`` own logic
     - 12,810
     - 13,226
     - 4,068
     - 9,000
   * - block (four lanes)
     - 191,843
     - 156,414
     -
     - 127,000

``SETUP_PIXELS`` is the sizing parameter, and the requirements accept 1 or 2
pixels per cycle with the output throughput scaling. At 1 the block is the
nearest to its estimate that the parameter reaches, so ``SETUP_PIXELS`` = 1,
and the throughput goals are 990 pixels per kcycle on hits and at 4:1 and
3,960 probes per kcycle at 4:1. Setup keeps one footprint unit, and the lane
loses its second footprint bus. The top gains the spine registers: the west
footprint stage (90 flops), four east footprint stages (348), results (296),
requests (208) and credits with the dropped-beat pulses (16), 958 flops in all. Setup's size comes from the exact arithmetic of the footprint (two
roots of up to 45, 31 and 26 bits and three divides in a deep pipeline), and the lane's from
the two-product vertical lerp that timing needed. Nothing is padded or cut to
meet the estimate.

Floorplan
---------

The partitions are sized from their synthesized area at the starting
utilization (44% in the lane, 52% in setup, standard cells and taps over the
core less the macros).

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - macros
     - pins
   * - ``dwe_lane``
     - 113.5 x 95.0
     - four banks in two columns of two, flush with the west (MY) and east (R0) core edges, pins facing inward
     - spine face north on M5, ``fill_in_`` west and ``fill_out_`` east on M4, supply pins on M6
   * - ``dwe_setup``
     - 123.8 x 95.0
     - three row buffers along the north edge from the west core edge, no cell in the channel between the first two
     - mesh west on M4 below the row buffers, spine face south on M5, supply pins on M5
   * - ``dwe_top``
     - 449.3 x 224.6 (L outline)
     - the partitions
     - mesh, request and fill west, pixels south, AHB-Lite on the notch's inner edge

The lane's height is the two stacked banks (84 um) with a band of rows at the
spine face. Setup takes the lane's height, so that only its width moves the
outline. Plain channels between partitions are 4.32 um.

The outline is derived from the partitions at one footprint bus, each sized
by its own floorplan from its synthesized netlist: the lane at 113.45 x
95.04 um (27,156 cells, 43.8%) and setup at 123.77 x 95.04 um (34,564 cells,
52.1%). W = 2H, H is a multiple of the 2.16 um outline grid, and the notch's
corner takes the grid points nearest 0.65 W and 0.55 H. H is the least value
that meets these bounds, with the core margin of 2.16 um on every edge:

.. list-table::
   :header-rows: 1

   * - bound
     - H at least (um)
   * - notch's lower edge clears the margin, a lane, the spine and the margin again: (2.16 + 95.04 + 23.22 + 2.16) / 0.55
     - 222.87
   * - both rows and the spine one above the other: 2.16 + 95.04 + 23.22 + 95.04 + 2.16
     - 217.62
   * - upper row (mesh column 4.32, setup 123.77, channel 4.32, LANE0 113.45, TOP-E at its least 30.24) fits 0.65 W less the margins: (276.10 + 4.32) / 1.3
     - 215.71
   * - lower row (TOP-W at its least 30.24, three lanes, two channels) fits W less the margins: (379.24 + 4.32) / 2
     - 191.78

The notch bound binds, so H = 224.64 um (104 grid steps) and W = 449.28 um.
The notch's corner stands at x = 291.60 um and y = 123.12 um, 0.43 um short
of 0.65 W and of 0.55 H. The core under the notch ends at 120.96 um, 0.54 um
above the top of a 23.22 um spine (120.42 um). The bounding box, which
``die_area_um2`` measures, is 100,926 um2 (the L itself 84,919 um2), against
the goal of at most 112,000 um2. The notch bound holds H at 224.64 um for
setup up to 134.9 um wide, and the goal holds setup up to 150.1 um (H =
235.44 um). With the lane at its earlier 119.07 um the outline is the same,
and these limits are 129.3 and 144.5 um.

The spare width and height of the rows go to the top's own regions, so no
area beside a partition is left unused:

- The lower row stands at the east core edge, so nothing but the core margin
  lies east of LANE3, and TOP-W takes the rest of the row:
  449.28 - 2 x 2.16 - 3 x 113.45 - 2 x 4.32 = 96.0 um (79.1 um with the lane
  at 119.07 um).
- The upper row stands at the north core edge, so the spine takes the spare
  height: 30.2 um between the rows and 23.8 um under the notch.
- TOP-E takes the upper row's spare width, 41.4 um (35.8 um with the lane at
  119.07 um).

LANE0 stands mirrored about its horizontal axis (MX), so that its spine face
faces down onto the spine like the other lanes', and its ``fill_in_`` pins
stay on the west face.

Every other gap beside a partition is a plain channel of 4.32 um or the
2.16 um core margin at a die edge. The notch's corner must lie within half a
grid step (1.08 um) of 0.65 W and 0.55 H, and no row or cell may lie within
the core margin of the notch.

TOP-W holds the dispatcher with its credit counters and lane choice, the
reorder buffer, the miss arbiter, the fill registers and the west spine
registers, between the fill and request pins on the west edge and the pixel
pins on the south edge below it. Their cells (about 2,000 um2 before scan
replacement) fill under a quarter of TOP-W. The placer holds them there by a
region over TOP-W that stops below the spine, since a region over the spine
made the placer diverge (T1). Each lane's east spine registers are placed by
the placement script in the spine at the lane pins that they take or drive,
and held there through global placement, because wirelength alone gives the
placer no reason to keep a register between a lane pin and a long wire at
either end. The floorplan check fails a register off its lane's half of the
spine or a unit cell outside TOP-W. The spine thus carries the buses, their
repeaters and these registers only.

RTL freeze
----------

The RTL is frozen again at commit ``016c88c``, with ``SETUP_PIXELS`` = 1. The
first freeze (``9efb255``, two pixels per cycle) was lifted after a review of
the first full pass found the block 50% over its size estimate, 45% of the L
without cells and the top's timing failing on spine paths that had no
register near either end. The new freeze removes the second footprint bus
from setup, the dispatcher and the lane, gives out one reorder tag per cycle,
and adds a register stage at each end of every long spine bus. Later RTL
changes need a reason from a report, a review or a failing test, and the two
ECOs are patches on this freeze.

Changes after the first freeze, all kept in the second:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - effect on the netlists
   * - The RTL assertions wait for the first reset (a ``checks_on`` flag in
       each module with assertions) and stand under ``ifndef SYNTHESIS``.
     - Every gate-level run of sign-off starts from a random state and
       stopped on an assertion at the first clock edge (gatesim at both
       partitions).
     - The lane and setup netlists are byte-identical to the frozen ones. The
       top's own netlist has 72 more cells, because ABC maps the top
       differently once the dispatcher's and arbiter's check processes leave
       the synthesized view; the top was rebuilt from it.

Release 1.1 lifts the freeze once more, for the power report of release 1.0
(sign-off's ``power`` in run C2: 25.21 mW a lane, of which the four macros
19.95 mW, against a limit of 21.9 mW).

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - effect on the netlists
   * - ``dwe_sram_256x64`` gates its macro's clock with a ``dwe_clock_gate``
       on the macro's own enable, and takes ``scan_en`` for the gate's SE
       (through ``dwe_lane_banks`` and ``dwe_setup_loader``).
     - The macros' clock pins toggled every cycle and drew 2.86 mW each,
       enabled or not (C2's power report).
     - One ICG a macro: 4 in each lane, 3 in setup. Both partitions and the
       top are rebuilt, and both ECOs run again on the new base.

