Dresden-DWE interface
=====================

Dresden-DWE resamples fisheye frames into rectified frames. It reads a warp
mesh, requests source tiles from a tile fetcher, takes the tile fills, and
sends filtered pixels in raster order. This document gives what is seen at the
top ports and registers, the partition ports, and the outcome wherever two
requests meet on one address or resource. The arithmetic behind the pixel
values is in the plan (section "Arithmetic").

Clocks and top ports
--------------------

Every port of the core clock is sampled and driven on the rising edge of
``clk``. The AHB-Lite ports belong to ``hclk``. Each interface has a
valid/ready handshake, and a transfer completes in a cycle in which both are
high. A source holds valid, with its data, from the cycle in which it raises
it until the transfer completes.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.06 GHz (0.943 ns)
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized in the block on both edges
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, synchronous to ``hclk``
   * - ``mesh_valid``, ``mesh_ready``, ``mesh_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - mesh nodes
   * - ``req_valid``, ``req_ready``, ``req_data``
     - out, in, out
     - 1, 1, 48
     - ``clk``
     - tile requests
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 256
     - ``clk``
     - tile fill beats
   * - ``pix_valid``, ``pix_ready``, ``pix_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - output pixels, two per beat
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift; bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also forces the clock gates on; the SRAM contents are lost in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - both
     - scan chains (chains 0 to 10 on ``clk``, chain 11 on ``hclk``)

Mesh port
---------

One beat carries one mesh node. Nodes of a frame come in raster order, row 0
first. A frame of ``W`` x ``H`` output pixels (both multiples of 16) has
``W/16 + 1`` nodes per row and ``H/16 + 1`` rows. The node of column ``i`` and
row ``j`` gives the source position of output pixel ``(16i, 16j)``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[23:0]``
     - u, source x at level 0, two's complement with 11 fraction bits
   * - ``[47:24]``
     - v, source y at level 0, same format
   * - ``[48]``
     - first node of a frame
   * - ``[63:49]``
     - reserved, driven 0 by the source and not read

The block takes nodes only after a frame has been started (see frame control)
and stops taking them when its three row buffers are full. A node whose bit 48
disagrees with the node count sets ``STATUS.MESH_ERROR``. The node is used as
counted.

Tile request port
-----------------

A lane that misses a tile sends one request for it. ``req_valid`` stays high,
with the data held, until ``req_ready`` is seen high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - tile x at the level (texel x / 16)
   * - ``[15:8]``
     - tile y at the level
   * - ``[18:16]``
     - pyramid level
   * - ``[19]``
     - frame parity; the fetcher reads the source image of this parity
   * - ``[21:20]``
     - lane
   * - ``[24:22]``
     - slot
   * - ``[26:25]``
     - request tag, to be echoed in every beat of the tile
   * - ``[47:27]``
     - reserved, driven 0

The fetcher answers each request with the 32 beats of the tile, in any order
and interleaved with other tiles in any way. Two lanes that miss the same tile
send two requests, and each gets its own 32 beats. The order of requests
from different lanes at this port is free (round-robin arbitration).

In the base revision pixel ``i`` of a frame, in raster order, is filtered by
lane ``i mod 4``, so the tiles and the number of each lane's requests in a
frame follow from the frame alone. Their slots do not, because the victim
pointer carries over from the frames before it since the core reset. In the
ECO revision a pixel goes to another lane whenever the lane in
turn has a full queue, so the lane, slot and number of the requests depend on
timing. The pixels do not.

Tile fill port
--------------

A beat holds a block of 4 x 2 texels of one 16 x 16 tile. Beat index ``b``
covers texel x from ``4*b[1:0]`` to ``4*b[1:0]+3`` and texel y ``2*b[4:2]``
and ``2*b[4:2]+1`` within the tile.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[30*i+29:30*i]``
     - texel ``i`` (0 to 7), at x offset ``i[1:0]`` and y offset ``i[2]`` in the block
   * - ``[244:240]``
     - beat index
   * - ``[247:245]``
     - slot
   * - ``[249:248]``
     - lane
   * - ``[251:250]``
     - request tag
   * - ``[255:252]``
     - reserved, not read

A texel is YCbCr 4:4:4: Y in bits ``[9:0]``, Cb in ``[19:10]`` and Cr in
``[29:20]``, each unsigned. Texels of a tile that lie outside the source image
at that level are never used and may hold any value.

``fill_ready`` is high except during a core reset. A beat is written into the
lane's banks when its lane has a pending request on that slot with the same
request tag and the beat has not been received yet. Any other beat (no pending
request on the slot, a stale tag, or a repeated beat index) is dropped and
counted in ``DROP_COUNT``.

Pixel port
----------

Each beat carries two horizontally adjacent pixels, the left one at an even x.
Beats come in raster order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[29:0]``
     - pixel at even x, YCbCr 4:4:4 as for texels
   * - ``[30]``
     - first beat of a frame
   * - ``[31]``
     - first beat of a line
   * - ``[61:32]``
     - pixel at x + 1
   * - ``[62]``
     - last beat of a line
   * - ``[63]``
     - last beat of a frame

``pix_valid`` stays high, with the data held, until ``pix_ready`` is seen high.

Each component of a pixel is the normalized sum of the plan (section
"Arithmetic", Lane). The base revision truncates the sum, and the ECO revision
rounds it half to even, so a component of the ECO revision is equal to the
base revision's or 1 above it. Beats, flags and their order are the same in
both revisions.

Registers
---------

The register block is an AHB-Lite slave in the ``hclk`` domain. It decodes
``ahb_haddr[7:2]``, and ``ahb_hsel`` selects it. Only word transfers
(``ahb_hsize`` = 2) are supported. Any other size gets a two-cycle ERROR
response and changes nothing. Every other access completes with no wait state.
``ahb_hburst`` and ``ahb_hprot`` are not read, so each beat of a burst is taken
as a single transfer. Offsets with no register, and bits that no field
names, read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - rw
     - 0
     - ``[0]`` ENABLE. ``[1]`` COMMIT, write 1 to copy every configuration register, this write included, into the shadow set; reads 0
   * - 0x04
     - ``OUT_SIZE``
     - rw
     - 0x0440_0780
     - ``[12:4]`` output width / 16, ``[28:20]`` output height / 16, each 0 to 255 cells (0 taken as 1); larger values are not allowed
   * - 0x08
     - ``SRC_SIZE``
     - rw
     - 0x0438_0780
     - ``[12:0]`` source width, ``[28:16]`` source height, each 1 to 4096
   * - 0x0C
     - ``LEVELS``
     - rw
     - 4
     - ``[2:0]`` highest pyramid level that the fetcher holds
   * - 0x10
     - ``STATUS``
     - ro
     - 0
     - ``[0]`` BUSY (a frame is running), ``[1]`` MESH_ERROR (sticky until a core reset), ``[2]`` SYNC_PENDING (the shadow set has not reached the core yet)
   * - 0x14
     - ``FRAME_COUNT``
     - ro
     - 0
     - ``[15:0]`` frames completed since the core reset, wrapping at 2^16
   * - 0x18
     - ``DROP_COUNT``
     - ro
     - 0
     - ``[15:0]`` fill beats dropped since the core reset, all lanes, wrapping at 2^16
   * - 0x1C
     - ``ID``
     - ro
     - 0x0D3E_0001
     - block identity and revision

The configuration registers are ``CTRL.ENABLE``, ``OUT_SIZE``, ``SRC_SIZE`` and
``LEVELS``. A write changes only the register. The core sees a set only after a
COMMIT, which makes the configuration of a frame complete. A width or height of
0 is taken as 1 cell (16 pixels).

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

COMMIT copies the registers into the shadow set and sets a dirty flag. While
the four-phase request/acknowledge handshake to the core is idle and the flag
is set, the shadow set is copied into a snapshot register, the flag is cleared
and the request is raised. The snapshot has no reset and changes only while
the handshake is idle. The core captures the snapshot as its pending set when
it sees the request, and acknowledges. The dirty flag is also set when the
synchronized core-out-of-reset level rises, so a core reset alone is followed
by a resend of the shadow set.

A write or COMMIT that races a transfer never waits. The transfer in flight
carries the older set, the dirty flag stays set, and the newer set follows
when the handshake is idle again. The core applies its pending set at the next
frame start, so a frame never mixes two sets.

Status crosses back the same way. The core loads a status snapshot (BUSY,
MESH_ERROR, FRAME_COUNT, DROP_COUNT) while its handshake is idle and sends it
continuously. A read returns the last snapshot received. A fabric reset
acknowledges the core's request without taking the snapshot, so no snapshot
from before a fabric reset is delivered after it.

While the core is out of reset, ``SYNC_PENDING`` reads 0 and the core holds
the committed set within 100 ns of the last COMMIT, and a read returns a
snapshot at most 100 ns old. From a fabric reset until the first snapshot
after it, the status registers read 0.

Frame control
-------------

When the core is idle and its pending set has ENABLE = 1, it starts a frame:
it applies the pending set, toggles the frame parity and tells setup to start.
Setup then takes the mesh rows of the frame and produces its footprints. The
frame ends when its last pixel has left the pixel port. The core then checks
again. Clearing ENABLE, with a COMMIT, stops the block after the running
frame. ``OUT_SIZE`` is changed only while the block is stopped (ENABLE cleared
with a COMMIT and ``STATUS.BUSY`` read 0), so that the mesh source knows the
node count of every frame. A COMMIT near a frame end applies to the next frame
or to the one after it, depending on when the crossing falls. The parity resets to 0 and toggles at each start, so the first frame
after a core reset has parity 1.

Each lane clears its tile tags before it uses the first pixel of a frame that
it receives, so no tile of an earlier frame or source is ever filtered into a
new frame. This holds in both revisions, also for a lane that the ECO
dispatcher passes over at a frame start. Frames do not overlap in the lanes,
since a frame starts only when the previous one has left the block.

Texel coordinates that fall outside the source image at their level are
clamped to its edge before the tag lookup, so the block never requests a tile
outside the image. Texels that clamp to one position share one bank read.

Resets
------

``rst_n`` resets the core domain alone. It is sampled by a two-stage
synchronizer, for assertion and release, and the synchronized value closes
every valid and ready of the core ports from a register one cycle later, and
resets the logic behind them one cycle after that. During a core reset
``mesh_ready``, ``req_valid``, ``fill_ready`` and ``pix_valid`` are 0 and no
transfer completes. They stay 0 until every partition has left reset. Counting
the first ``clk`` edge that samples ``rst_n`` high as edge 1, they open at
edge 8, so the first transfer can complete at edge 9. ``rst_n`` must be held low for at least
16 ``clk`` cycles. In ``test_mode`` the synchronizer is bypassed.

Handshakes may still complete in the first three ``clk`` edges after ``rst_n``
falls, while the synchronizer carries the assertion to the port gate. None
completes while the logic behind a port is in reset.

The tile fetcher, and every register between it and ``fill_*``, must be reset
with ``rst_n``, so that no beat of a request from before a core reset reaches
the block after it. The request-tag check cannot stand in for this, because
after a reset a lane can repeat exactly the requests that it made before, with
the same slots and tags. A late beat is dropped only when it arrives before its
lane requests that slot again.

A core reset alone leaves the registers as they are. After it the core holds
the reset configuration (ENABLE = 0) until the shadow set arrives again, which
the dirty flag does by itself. During a core reset a read returns the last
snapshot from before it. Within 100 ns after the core leaves reset, reads
return the reset core's status (MESH_ERROR, FRAME_COUNT and DROP_COUNT 0).

``hresetn`` resets the ``hclk`` domain directly and synchronously. It is a timed
input within the AHB-Lite budget, so a transfer in the first cycle after
release is taken. During it ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and
``ahb_hrdata`` is 0. It must be held low for at least 4 ``hclk`` cycles. The core
keeps its pending and active configuration through a fabric reset, and the
registers return to their reset values until software writes and commits
them. The shadow set returns to the reset set as well, so a core reset that
follows a fabric reset with no COMMIT between resends ENABLE = 0.

At power-up ``hresetn`` must be held low for its 4 ``hclk`` cycles, with
``hclk`` running, before ``rst_n`` is released. Until the fabric side has been
reset, its shadow set, dirty flag and request are arbitrary, and a core that
left reset first could take such a set as committed. From the first reset of
each domain on, both resets may be asserted together in any order and at any
phase of a configuration or status transfer, each for at least its own
minimum length.

Partition ports
---------------

Partitions take the registered synchronous reset ``rst_n`` from the top and
register every input and output next to their pins. They have no lane or
partition number. Scan ports are declared in the RTL and stitched after
synthesis.

``dwe_lane``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronous reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains
   * - ``fp_valid``
     - in
     - 1
     - ``fp_data`` holds a footprint for this lane
   * - ``fp_data``
     - in
     - 86
     - lane footprint word
   * - ``credit_return``
     - out
     - 1
     - one pulse for each pixel that leaves the lane queue
   * - ``res_valid``, ``res_tag``, ``res_pixel``
     - out
     - 1, 5, 30
     - a finished pixel and its reorder tag
   * - ``res_dropped``
     - out
     - 1
     - one pulse for each dropped fill beat
   * - ``req_valid``, ``req_data``
     - out
     - 1, 25
     - tile request ``{tag[1:0], slot[2:0], parity, level[2:0], tile y[7:0], tile x[7:0]}``; at most 4 outstanding, no ready
   * - ``fill_in_valid``, ``fill_in_data``
     - in
     - 4, 256
     - fill beat; bit 0 of the valid is for this lane, bits 1 to 3 for the lanes downstream
   * - ``fill_out_valid``, ``fill_out_data``
     - out
     - 4, 256
     - the same beat two cycles later (the fill input register, then the ``fill_out`` register), valid shifted down by one place
   * - ``cfg_src_width``, ``cfg_src_height``
     - in
     - 13, 13
     - source size at level 0, constant while a frame runs

Lane footprint word (86 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[20:0]``
     - centre x at the footprint's level, signed, 8 fraction bits
   * - ``[41:21]``
     - centre y
   * - ``[57:42]``
     - step x, signed, 8 fraction bits
   * - ``[73:58]``
     - step y
   * - ``[75:74]``
     - probe count N - 1
   * - ``[78:76]``
     - level
   * - ``[83:79]``
     - reorder tag
   * - ``[84]``
     - clear the tile tags before this pixel
   * - ``[85]``
     - frame parity

``dwe_setup``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronous reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains
   * - ``mesh_valid``, ``mesh_ready``, ``mesh_data``
     - in, out, in
     - 1, 1, 49
     - mesh nodes, bits 48:0 of the top port
   * - ``cfg_start``
     - in
     - 1
     - one-cycle pulse, only while setup is idle: start a frame with the configuration on ``cfg_*`` in that cycle
   * - ``cfg_out_width``, ``cfg_out_height``
     - in
     - 9, 9
     - output size in 16-pixel cells, 1 to 255
   * - ``cfg_max_level``
     - in
     - 3
     - highest pyramid level
   * - ``cfg_parity``
     - in
     - 1
     - frame parity of the frame being started
   * - ``cfg_mesh_error``
     - out
     - 1
     - one pulse for each node whose frame bit disagrees with the count
   * - ``fp_valid``
     - out
     - 1
     - ``fp_data`` holds the next footprint in raster order
   * - ``fp_data``
     - out
     - 84
     - setup footprint word
   * - ``credit_return``
     - in
     - 1
     - one credit back from the dispatcher; setup starts with 8 and sends a footprint only with a credit

Setup footprint word (84 bits): bits ``[78:0]`` as in the lane word, then
``[79]`` frame parity, ``[80]`` first pixel of the frame, ``[81]`` first pixel
of a line, ``[82]`` last pixel of a line, ``[83]`` last pixel of the frame.

Revisions
---------

The block is delivered in a base and an ECO revision. The ECO revision rounds
the pixel components (section "Pixel port") and passes over a lane whose queue
is full (section "Tile request port" and the last case below). Everything else
at the ports and registers is the same, and ``ID`` reads the same value in
both.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a fill write and a probe read on one bank in one cycle
     - cannot occur: a beat is written only into a pending slot, a lane with a pending slot is stalled on it, and a probe read of the stalled probe follows the slot's last beat; the lane asserts this
   * - two lanes missing on one tile
     - each lane requests it; the order at ``req_*`` is free; each lane writes only its own beats
   * - a fill beat for a slot with no pending request
     - dropped and counted; no bank is written
   * - a beat with a stale request tag or a repeated index
     - dropped and counted
   * - an AHB-Lite write racing a configuration transfer
     - the write completes at once; the transfer carries the older set, and the newer follows after a COMMIT
   * - a fabric reset during a configuration transfer
     - the core takes the set in flight or keeps the set that it holds
   * - four results for the reorder buffer in one cycle
     - all four are written, since their tags differ
   * - the next footprint's lane has no credit
     - base revision: the dispatcher waits until that lane has a credit, and every lane waits with it; ECO revision: the footprint goes to the next lane in turn that has a credit, and waits only while no lane has one; pixels leave in raster order in both
