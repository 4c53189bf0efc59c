Tile protocol models
====================

A lane that misses a tile gives it a victim slot, marks the slot pending and
sends one request through the miss arbiter to the fetcher. The fetcher
answers with the beats of the tile in any order, and each beat carries lane,
slot, beat index and the request tag. A beat is written only into a pending
slot with the same tag whose beat bit is still clear, and the slot turns
valid when every beat is in. The stalled probe then issues. A frame start
clears the valid bits of each lane before its first pixel of the frame, and a
core reset clears everything in the block.

We checked this protocol with two Murphi models before the lane RTL. Both
are run by ``make model`` (rumur, 2 threads, five minutes each), and the
generated verifiers and logs are kept in ``build/murphi``.

Models
------

.. list-table::
   :header-rows: 1

   * - model
     - what it holds
     - size
     - states
     - time
     - result
   * - ``tile_messages.m`` with ``FILL_PATH_RESET`` false
     - lanes, per-lane request queues, arbiter, request port, fetcher, fill
       port, reorder buffer, frame start, core reset
     - 2 lanes, 2 slots, 3 tiles, 2 beats, 2-bit tags, probes of up to 2
       tiles, 2 reorder entries, fetcher holding 2 requests, 1 reset
     - 2,000 to 8,000 (stops at the error)
     - under 1 s
     - fails, see C1
   * - ``tile_messages.m`` with ``FILL_PATH_RESET`` true (as run by ``make model``)
     - the same, with the fill path reset with ``rst_n``, as the integration notes now require
     - as above
     - 3,009,058
     - 97 s
     - pass
   * - ``lane_pipeline.m``
     - one lane cycle by cycle: tag array, victim pointer, probe position
       register, issue, bank read, request register, fill input and write
       registers, frame-start clear
     - 3 slots, 4 tiles, 2 beats, 2-bit tags, probes of up to 3 tiles
     - 37,513
     - 108 s
     - pass

Most of each passing run is the liveness proof. The state counts of a failing
run vary with the thread schedule.

Both models count a message that the receiving state does not expect as an
error. Such messages are a result for a reorder entry that is not waiting
for it, a request for a slot whose tile is still being fetched, a request
that finds its queue full, and a beat of a live request that is dropped.
Beyond these, the models check:

- Ownership. A slot accepts only beats of its own pending request. Each
  beat carries a ghost copy of its tile and of the frame and reset it
  belongs to.
- Data. A probe reads only slots that hold its tile from the current frame.
  In the lane model every bank word of a slot that an issued probe reads was
  written after the slot was given that tile.
- Order. A probe issues only when all its tiles are valid. Results reach the
  reorder buffer only at the tag they were given, and retirement follows the
  tags.
- Lane rules. The victim is never a slot that the stalled probe uses. No
  more requests are outstanding than the probe has tiles. An issued probe's
  slots are neither retagged nor written before the bank read, and no fill
  write falls in a bank read cycle.
- Deadlock. No state is without progress, and from every state the pipeline
  can drain (every pixel retires, or the stalled probe issues).

Cover properties confirm that the collisions happen: two lanes fetching one
tile, fills of two lanes interleaved, a request waiting at the top, a victim
that holds a valid tile or a slot that the issued probe is reading, every
tile of a probe outstanding, and results returning out of order. Changing
the rules on purpose shows that the checks bite. Without the dispatcher's
per-lane frame mark the message model stops in 0.3 s on a probe reading a
tile of the previous frame. Without the pending match it runs out of
victims, and a slot that turns valid after its first beat stops the lane
model on a dropped beat.

Decisions the specification left open
-------------------------------------

- The request tag comes from a 2-bit counter per lane that steps with every
  request. In normal operation the tag never decides anything, because a
  pending slot is never a victim and every request completes before its
  probe issues. The message model restarts the counter whenever the lane has
  nothing outstanding, which keeps the state space small and changes no
  outcome.
- The lane's request port has no ready, so the top keeps a queue of 4
  requests per lane in front of the round-robin arbiter. The fetcher may hold
  ``req_ready`` low whenever it likes.
- A beat's header is checked, and its mask bit set, in the cycle in which the
  beat sits in the lane's fill input register. The bank write follows one
  cycle later from the fill write register. The slot turns valid at the
  check, one cycle before its last word is written. This is safe because a
  probe that sees the slot valid reaches the banks one cycle after that
  write.
- The victim pointer moves to the slot after each victim.
- The frame-start clear touches valid bits only. No slot is pending at a
  frame start, because frames do not overlap and every request completes
  before its probe issues.

What the models leave out
-------------------------

The message model has no cycle timing and treats each pixel as one probe,
with one pixel at a time in each lane queue. Its slots were cut from 3 to 2
to stay within five minutes. With 3 slots it had explored 17 million states
at the limit and was not done. The register stages between the fetcher and
the lanes are left out, because the fetcher's own order is already free. It
has one core reset per run with at most one beat surviving it, and that beat
may arrive after beats of newer requests. Fabric reset, configuration, ECO B
and pixel values are not modelled.

The lane model has one lane, no reset, and no stages after the bank read.
Its fetcher may answer a request from the cycle after the request register,
which is sooner than the real path. Clamping, the pixel queue and the probe
arithmetic are outside it, and texels of one tile are folded into one
lookup.

Counterexamples
---------------

C1: a beat from before a core reset is taken by a new request (fault).
   Found by ``tile_messages.m`` as specified, in 12 steps:

   1. Frame start (parity 1). Lane 0 misses tile T and gives it slot 0 with
      tag 0. The fetcher takes the request.
   2. ``rst_n`` is asserted while beat 0 of T is on the fill path. The
      fetcher is reset with the block, but the beat waits at the closed port.
   3. After the reset the next frame again has parity 1. Lane 0 misses T,
      and slot 0 gets tag 0 again, because the tag counter and the victim
      pointer start from reset.
   4. The old beat arrives, matches lane, slot and tag, and is written as
      beat 0 of the new request. The real beat 0 is later dropped as a
      repeat.

   The slot turns valid with texels of the source image from before the
   reset. No tag scheme whose state is reset by ``rst_n`` can avoid this,
   because after a reset a lane can repeat exactly the requests that it made
   after the previous one. The integration notes'
   sentence that such beats are dropped by the tag check is therefore
   wrong. A late beat is dropped only if it arrives before its lane requests
   that slot again.

   Fix, now in the specification: the integration notes require that the fetcher and every
   register between it and ``fill_*`` are reset with ``rst_n``, so that no
   beat of a request from before a core reset reaches ``fill_*`` after the
   ports open. The interface document's section Resets then says the same
   instead of relying on the tag check. ``make model`` runs with
   ``FILL_PATH_RESET`` true, and the model passes. If the SoC cannot give this, the block needs a means of its
   own, for example no requests after a reset until a marker request has
   come back in order through the fill path. We have not modelled that.

   Bench test: ``late_fill``. Assert ``rst_n`` while lane 0 has beats of a
   tile outstanding and keep one of them in the fetcher model. Send it right
   after the ports open, before any new request, and check that it is
   dropped and counted in ``DROP_COUNT`` and that the next frame's pixels
   are right. A bench assertion at ``fill_*`` flags any beat of a request
   from before the reset that arrives after the lane's next request.

C2: the frame-start clear drops the valid bits of an issued probe (accepted).
   Found by ``lane_pipeline.m`` in 7 clock edges. A probe hits slot 0 and issues
   at the edge at which the first probe of a marked pixel enters the probe
   position register. The clear takes the valid bit of slot 0 in the cycle
   in which the issued probe reads it. This is safe. The slot is neither
   retagged nor written before the read, since a new request for it takes at
   least two cycles to bring a beat, and the model now checks exactly that.
   At the top the case cannot arise, because a frame starts only after the
   previous one has left the block. We propose a sentence in the plan
   (section Tags, misses and issue) that the clear may meet an issued probe
   and why that is safe.

   Bench test: ``clear_behind_hit`` in the lane testbench (``make lane-c2``).
   A marked pixel follows a pixel that hits slot 0, back to back, and the
   earlier pixel's value must be unchanged.

C3: a fill write never meets a probe that could issue (dead rule).
   Proven by the lane model as an invariant. A probe that hits every tile
   leaves no slot pending, so no beat is accepted in a cycle in which a
   probe could issue, and the hold of issue by a fill write never fires.
   The row of the interface document's table for a fill write and a probe in
   one cycle describes a case that no stimulus can produce. We propose that
   the lane keeps the hold as a guard, that the plan says it cannot fire,
   and that the hold is left out of the coverage goals, since its mutants
   will survive.

   Bench test: none can reach the case. A lane assertion that a fill write
   and a bank read never fall in one cycle takes its place.
