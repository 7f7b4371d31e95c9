Frame counts and lane reset
===========================

The ``replay_counts`` and ``lane_clocks`` runs named here were folded into
the ends of ``replay`` and ``widths``, and ``rate`` and ``restart_credits``
into ``credits`` and ``resets``, once the bench reached its limit of 12 runs
(`bench_faults.rst`_).

.. _bench_faults.rst: bench_faults.rst

Two small RTL faults, mended in ``tx_stripe.v`` and ``rx_elastic_buffer.v``.

Frames counted as replayed
--------------------------

On a nak the frame select drops a sequenced frame that has not started on the
lanes, and the stripe stage turns a held x16 sequenced frame into an idle
frame. Neither frame has been on the lanes, but the replay sends it again with
the replay kind, and the stripe stage counted by kind. ``TX_FRAMES`` came out
short by 0 to 2 frames a nak and ``REPLAYED_FRAMES`` over by as many, with the
sum exact.

The stripe stage now counts by seq. It keeps the seq of the oldest frame not
yet written to the lane FIFOs, and a completed sequenced frame counts as new
when it comes from T3 or carries that seq. Frames reach the FIFOs in seq order
from that frame on, so 8 bits of state replace the kind. The reasoning is in
the *Design plan*, Nak to replay.

Lane held in reset with its clock stopped
-----------------------------------------

``lane_ready`` (``LANE_STATUS`` bit 16+i, and the core side's reset of the lane
crossing) fell only when the synchronized lane reset showed the lane side in
reset. When the PHY stops a lane's ``rx_clk`` before the link disables the lane,
the lane side never shows that reset, so the core side stayed out of reset with
stale pointers. ``LANE_STATUS`` read ``ffff00ff`` at x8, and at the next upshift
a word delivered on the first edge of the returning clock was written by the
stale lane side and read before the lane reset landed.

``lane_ready`` now clears while ``lane_enable`` is low. The wake is unchanged.
``rx_release`` still rises only after the lane side is seen in reset, and
``lane_ready`` only after the lane side has left it.

Runs
----

All runs were made in the simulator on the RTL of ``main`` (before) and of this
change (after). The scratch runs used a modified copy of the bench, which is
not committed. It counted the first sendings on the wire exactly, and in
another run it stopped lane clocks 8 to 9 ns after the far end's downshift and
put a valid word on the first edge of every woken lane.

From the bench's ``replay_counts`` run, before:

.. code-block:: text

   nak of new frame 0 of 30 messages: TX_FRAMES +15, REPLAYED_FRAMES +16; on the lanes 17 new, 14 again
   ERROR nak of new frame 0: TX_FRAMES +15 and REPLAYED_FRAMES +16, but 17 frames went on the lanes for the first time and 14 again

From the bench's ``lane_clocks`` run, before:

.. code-block:: text

   far end at 8 lanes, clocks of lanes 8 to 15 stopped 2.0 ns after the far end left them
   ERROR lanes above 8 stopped before the link was up: register 000c reads ffff00ff, expected 00ff00ff (mask ffffffff)

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - bench ``replay_counts``
     - fail (2 errors, TX_FRAMES 15 against 17 and 17 against 19 new frames)
     - pass
   * - bench ``lane_clocks``
     - fail (``LANE_STATUS`` ``ffff00ff`` at x8)
     - pass
   * - scratch, 8 naks a width and naks in traffic at x16, x8 and x4
     - TX_FRAMES short by 0 to 2 a nak at x16 and by 1 at x8, exact in these
       x4 runs
     - exact in all 27 checks
   * - scratch, three rounds of x16 to x8 to x4 to x16 with clocks stopped
     - ``LANE_STATUS`` ``ffff00ff`` and ``ffff000f``, 36 words shown before
       the lane was cleared
     - ``00ff00ff`` and ``000f000f``, no such word
   * - the 12 existing bench runs
     - 11 pass, ``credits`` fails (367.4 Gb/s data alone)
     - the same, every log equal but for the replayed frames that ``replay``
       prints (382 before, 342 after)

The sign-off command's bench, mutants and coverage in Verilator
(``make bench THREADS=2``) gave the same result as ``main`` has in the README.
Verilator took the RTL, 32 of the bench's 33 items passed, and ``credits``
failed at its last step, while mutants and coverage could not judge the bench
because of it:

.. code-block:: text

   OPEN  bench        32 of 33 items passed, 1568 s
           fail run/test=credits: BENCH FAIL (1 errors), after: 8380.568 ns ERROR data alone after requests alone: a stream of data messages alone does not fill four slots a frame: 444.4 Gb/s
   OPEN  mutants      0 of 1 items passed, 1609 s
   OPEN  coverage     1 of 2 items passed, 1611 s

The bench's ``rate`` and ``restart_credits`` runs fail on this RTL too. They
belong to the transmit payload rate and the receive credits at a restart,
which this change does not touch.

Not checked
-----------

A frame that ``tx_rst_n`` empties from the lane FIFOs counts as sent, and its
replay as replayed. That case was not run. Nor was a restart that leaves a
sequenced frame from before it in the stripe stage, which the kind test covers
by reasoning only. The wake of a stopped lane was traced only while the link
was up at the lower width, not with the clock returning during training. No
synthesis or timing run was made on the change, which adds 16 flops, an 8-bit
compare and an incrementer at the stripe stage and one gate at each
``lane_ready``.
