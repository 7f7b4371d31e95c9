Test plan
=========

The top-level testbench ``isl_link_tb`` checks ``isl_link`` at its ports against
the *Interface specification*. It plays the far end of the link, the fabric on
both channel directions and the management master on the register port, and a
reference model in ``isl_ref_pkg`` decides what every port must show. The
bench instantiates the block once, as ``dut``, with its default parameters, and
never looks inside it. The file list is ``tb/tb_files.f``, which follows
``rtl/files.f``.

Each run is selected with ``+test=NAME``. A run prints ``BENCH PASS`` as its
last line, or ``BENCH FAIL`` after one ``ERROR`` line for each failed check. A
failed run stops 1 us after its first error (``+keep_going`` runs every step
all the same), and a watchdog ends any run after 40 us of simulated time.

The bench
---------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - from ``+period_ns`` (0.6779 ns)
     -
   * - ``rx_clk[i]``
     - 1.0 ns, less ``+ppm`` parts per million
     - every lane has a phase of its own, and clocks of lanes above the far
       end's width stop
   * - ``tx_clk``
     - 1.0 ns
     - 0.5 ns for 40 ns in the lane FIFO error case
   * - ``reg_clk``
     - 5.0 ns
     -

Every bench process starts 1 ps after time 0, so a run may start from random
values, and the block's outputs are judged only after its resets have acted.

**Far end.** The far end is a complete link end built from the reference
model. It transmits one frame per frame time at its own width, stripes it over
its lanes and puts a skew of 0 to 5 words on each lane. It trains, restarts on
a training frame with the restart flag, keeps its own replay buffer, naks,
times out and returns credits from a 256-slot receive queue per class. It
receives ``tx_data`` on ``tx_clk``, finds frame boundaries from the markers,
de-stripes by width and runs the same receiver. On command it corrupts or
drops a frame on the way to the block, takes a frame from the block as lost,
holds its ack fields, stops taking slots into its fabric, ignores naks, sends
reserved type codes, changes width, retrains or keeps the block in training by
never reporting its lanes aligned. It can also lose the block's last training
frame before the block's first ordinary frame. Its receiver then loses its
alignment and starts its count of aligned frames again, as after any loss of
alignment, and it cannot align on ordinary frames. It can also stay in training after its exit
conditions are met, which the specification allows because it asks for at least
8 aligned frames, and leave at a moment the run picks. It can flip bits of
lane 0's marker in one of its training frames, restart its training frame
count at 0, and read ``tx_data`` a set number of ``tx_clk`` cycles late, as a
far end with a receive path of its own would.

The far end keeps the restart rules of the *Interface specification*. It
clears its link state once per restart and ignores further restart frames until
it has received an ordinary frame or 1024 core cycles have passed. When it
clears for the block's restart, it sends restart = 1 in its own training frames
until it leaves training. While it sends restart = 1, it counts only aligned
frames that also carry restart = 1 towards leaving training. A block that does
not echo a restart of the far end therefore never sees the link come up.

The far end follows the epoch and echo rule of its markers. It toggles its
epoch bit each time it enters training (0 in the training after its own core
reset), and its echo bit takes the epoch of every training frame from the
block whose 16 markers agree on epoch and echo. It leaves training only after
an aligned training frame from the block that echoes its own epoch (with
restart = 1 while it sends restart = 1), and after 8 aligned frames sent since
it entered training and since its echo last changed. The restart and aligned
bits of a frame count only when all 16 markers carry them.

**Fabric.** On ``fab_tx`` the bench holds no credits after ``core_rst_n``. It
adds every grant on ``fab_tx_credit_*`` to its count and sends a slot only
against a credit of its class. It offers up to three slots a cycle in channel
order, mixes classes across channels and spreads data messages over several
cycles. On ``fab_rx`` it returns the free space of 48 slots per class, three
credits a class a cycle. It takes every slot whose ``fab_rx_valid`` is high,
whatever ``fab_rx_ready`` is in that cycle, and lands it in a buffer of four
slots for its channel. Each buffer drains one slot a cycle, and a slot returns
its class credit when it drains. ``fab_rx_ready[c]`` is high only while buffer
c has room for the slots that the ready bits of the two cycles before may
still bring and for one more, so a block that keeps the ready-to-valid rule
never overruns it. In the stall mode each channel's ready and each drain stall
at random on their own (one cycle on about 6% of cycles, two to six cycles on
2%, and 20 to 100 cycles on 0.1%), and each channel gets one long ready stall
of its own as well.

**Scoreboard.** Every message is expected once, in order within its class and
with all its bits, in each direction. Message bodies are random in every bit
apart from the type code, so each bit of a slot is seen at 0 and at 1 in every
class and on every channel. Only a restart may lose messages, and no
message may ever come twice or out of order. A restart may lose every message
that an end took from its fabric before it cleared its link state, and every
message that the far end had sent before it cleared. The bench marks messages
as lossable at the moment each end clears, as far as it can see that moment at
the ports:

- At a core reset of the block, every message that the block took from
  ``fab_tx`` before ``core_rst_n`` fell may be lost. The far end's messages may
  be lost up to the moment it clears, which is when it takes the block's first
  training frame with restart = 1.
- At a core reset of the far end, every message it sent before the reset may be
  lost. The block clears when it takes the far end's restart, and the bench
  sees that only by the restart = 1 that the block echoes on ``tx_data``. So
  the messages that the block took from ``fab_tx`` up to its first echoed
  training frame may be lost, and every message taken after that frame must
  arrive. A few messages taken between the clear and the echo are thus allowed
  to go missing, because the bench cannot tell them apart.

No message is ever lossable for any other reason. For example, a message that
the block takes while it trains after its own core reset must arrive, even
though the far end has not cleared yet.

Checks in every run
-------------------

- Messages in both directions as above, with the type code of each class on
  the link and unchanged bits elsewhere.
- Frames from the block: good CRC, sequence numbers in order except for
  replays, replayed frames equal to their first copy apart from the ack fields,
  idle frames with zero seq, credit and slots, no reserved kind or type code.
  The frame that replaces one taken as lost equals the copy that was lost,
  and the first sequenced frame after every restart has seq 0.
- Ack fields from the block: never outside the window of frames sent, never
  acknowledging a frame that never arrived intact, never an ack of the seq of
  the nak before it, never ``none`` after an ack.
- Credits: the block never sends more slots of a class than the far end has
  returned, never overruns the far end's queue, never returns more credit than
  a queue holds, and never sends a slot to the fabric without a credit.
  ``fab_tx_credit_*`` stays at 4 or below, the fabric never holds more than
  256 credits of a class, and every slot on ``fab_tx`` was granted since the
  last core reset.
- Lanes: every training frame from the block has a marker on each active lane
  with the lane number, word position and one frame count, and the same
  restart, aligned, width, epoch and echo bits in all 16 markers. The epoch
  differs from that of the block's training before, and is 0 in the training
  after a core reset. In a frame with aligned = 1 the echo equals the epoch
  that the far end has sent for at least 80 ns. Counts step by one,
  ``tx_active`` matches the width of every frame, no marker appears inside an
  ordinary frame, and idle lanes hold ``tx_data``.
- ``fab_rx``: valid fills channels from channel 0, ``fab_rx_valid[c]`` is high
  in cycle t only if ``fab_rx_ready[c]`` was high in cycle t-2, and no channel
  buffer of the fabric is overrun. Data is never unknown on a valid channel.
- Port registers: every fabric output (``fab_tx_ready``, ``fab_tx_credit_*``,
  ``fab_rx_valid`` and ``fab_rx_data``) changes only at a rising ``core_clk``
  edge. The fabric inputs change 50 ps after the edge, so a path from an input
  to an output shows as a change 50 ps late. ``fab_tx_ready`` and
  ``fab_tx_credit_*`` are never unknown after the core reset has acted.
- Register port: an ack lasts one cycle, comes within 16 ``reg_clk`` cycles,
  never comes unasked, and ``reg_rdata`` is 0 on a write.
- Resets: from the third edge of a domain's clock after its reset is asserted,
  ``reg_ack`` is low. ``tx_active`` is low from the ninth ``tx_clk`` edge of
  a core reset. Edges of a reset are counted from the change of its pin, the
  first edge after it being edge 1. At a transmit reset every lane's
  ``tx_active`` keeps its value after edges 1 and 2 and is low after edge 3,
  and ``tx_data`` is 0 after edge 4, so no lane ever shows the 0 of logic in
  reset with ``tx_active`` high. After the release ``tx_active`` stays low
  through edge 8, and each lane's ``tx_data`` stays 0 until its ``tx_active``
  rises. This is judged in every ``tx_clk`` cycle of a transmit reset that
  finds the link running, and a ``tx_rst_n`` change that meets a ``tx_clk``
  edge is judged one edge later. ``fab_tx_ready``,
  ``fab_rx_valid`` and ``fab_tx_credit_*`` fall to 0 right after edge 3 of the
  reset, and ``fab_tx_ready`` rises right after edge 3 of the release, so the
  fabric samples it low at edges 1 to 3 and high at edge 4. The first
  ``fab_tx_credit`` grant after a release comes exactly right after edge 6,
  because a link in training is granted every class's whole queue. This is
  where the core reset's own output shows at a pin. A ``core_rst_n`` change
  that meets a ``core_clk`` edge is judged one edge later.

Each check added for the port registers, the reset edges, the 1024-cycle
rule and the deskew report was seen to fail once on a bad input, a scratch
copy of the RTL or of the bench that is not kept:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Run and first failure
   * - ``fab_rx_valid`` after ready two cycles before
     - RTL of ``main``, which holds valid until ready
     - ``credits``, 4539.550 ns, valid on all three channels with ready low
   * - Fabric outputs change only at a ``core_clk`` edge
     - ``fab_rx_valid`` ANDed with ``fab_rx_ready`` after its register
     - ``credits``, 4726.050 ns, a change 0.050 ns after the edge
   * - ``fab_tx_ready`` high right after edge 3 of a release
     - the ready copies loaded from the synchronizer's third stage
     - ``workload``, 92.548 ns, ready still low when sampled at edge 4
   * - First credit grant right after edge 6 of a release
     - the core reset synchronizer's output taken from its second stage
     - ``workload``, 93.904 ns, first grant right after edge 5
   * - Back into training 1024 core cycles after coming up
     - the up counter cut to 9 bits
     - ``restart_in_training``, 1921.792 ns, 511.9 core cycles
   * - ``DESKEW_ERRORS`` count and rate, ``DESKEW_LATE``
     - RTL of ``main``, which has neither register
     - ``widths``, 5087.501 ns, 0 counted by frame 138 of an x16 upshift
       against 3 to 8 (the step of ``b461988``)
   * - First credit return counted in the cycle after edge 3 of a core
       release
     - the bench expecting the return in the cycle after edge 2 to count as
       well, so 3 requests
     - ``reset_cycles``, 3919.504 ns, ``2 requests on fab_rx with credit
       returned in the cycles after edges 2 and 3 of the release, expected 3``
   * - ``tx_active`` low after edge 3 and ``tx_data`` 0 after edge 4 of a
       transmit reset
     - ``tx_active`` cleared by a register of ``tx_rst_n`` and held while the
       read side is in reset, so it falls after edge 5
     - ``resets``, 712.501 ns, ``tx_active ffff right after edge 3 of a
       transmit reset``, then at 713.501 ns ``tx_active high with tx_data 0
       from reset on lanes ffff, right after edge 4``

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``+test=workload``
     - Four single frames on a quiet link first. Then x16 both ways for 3 us,
       each class a quarter of the slots, with the fabric offering up to
       4.4 slots/ns.
     - 448 Gb/s each way. The block's credit round trip is at most 40 cycles.
     - Credits, *Design review* 1 and 2
   * - ``+test=widths``
     - Downshift to x8 and x4 and upshift to x16 in mid-traffic, each
       direction on its own. The far end alone from x16 to x4 and back while
       the block stays at x16, so the block's lanes 4 to 15 last carried
       ordinary frames. A core reset at x8 with far-end lanes 8 to 15
       stopped, then an upshift. Last, upshifts in which one lane rejoins
       late, behind lane 0 (the earliest lane, the others within one word of
       it): lane 12 at 5.45 and 7.0 words from x8 to x16, lane 5 at 9.0 and
       15.4 words from x4 to x8, each followed by the far end going back
       down, and lane 5 at 5.0 words to x8 and lane 12 at 5.0 words to x16.
       Then, from x16, the far end drops to x8, x4 and x8 again, and the
       clocks of the lanes above its width stop 2, 5 and 9 ns after it
       leaves them, before the link is up at the new width. Each is followed
       by an upshift to x16 in which every returning lane shows its last
       word as valid on the first edge of its clock.
       Last, twelve core resets of 64 ns in traffic, each released with the
       far end's marker count at 0 and followed by ``CONTROL.WIDTH`` = 1
       (x8). A first release measures when the block comes up. Each write
       then starts later after one that took effect in training and 0.5 ns
       earlier after one that came after the exit, so the writes gather in
       the core cycle in which the restart training ends.
     - ``STATUS`` widths and ``LANE_STATUS`` (lanes above the width held in
       reset). The link comes up at x4 receive and x16 transmit. Lanes in
       step after the upshift. No frame discarded in a steady
       stream after each change. No elastic buffer or lane FIFO error.
       With lane 5 at 9 words or more at x8, the block stays in training at
       x8 receive, sends aligned = 0, counts ``DESKEW_ERRORS`` from at most
       the far end's 48th x8 training frame and then once every 16, and sets
       ``DESKEW_LATE`` to lane 5 alone, which stays set when the link comes
       up at x4 and clears by a write. At x16, 6 to 9 words may be absorbed
       or not. Read between two equal reads of ``DESKEW_ERRORS``,
       ``DESKEW_LATE`` is 0 with nothing counted and otherwise names the late
       lane, the other active lanes or both, since each counted failure flags
       one of the two and the bits stick. At 5.0 words the link comes up with
       nothing counted.
       With the clocks stopped early, ``LANE_STATUS`` reads ``00FF_00FF`` at
       x8 and ``000F_000F`` at x4 once the link is up, and after each upshift
       ``FFFF_FFFF``, with no frame discarded.
       After the width writes, every ordinary frame that ends a training
       follows at least 8 aligned training frames at its own width
       (``tx_active``), the link comes up at x8 transmit, and the writes
       land both before and after the exit.
     - Training, width and restart, *Lanes that cannot be aligned*,
       *Design review* 8 and 9
   * - ``+test=skew +seed=3`` and ``+test=skew +seed=7 +ppm=-300``
     - Lane skew of 0 to 5 words at random (at least one lane at 0 and one at
       5), random lane phases, the far end 300 ppm fast or slow, and a far-end
       retrain in mid-traffic.
     - No frame discarded and no elastic buffer overflow.
     - Clocks and resets, Training
   * - ``+test=replay``
     - Naks on a busy link: sixteen of them after more than 300 frames, so
       with the replay buffer wrapped, spread over the four quarters of the
       core cycle. One lost frame naked in every frame for 300 ns. Bad CRC and
       lost frames to the block. A second nak during a replay, and naks both
       ways at once. Acks held with ``REPLAY_TIMEOUT`` at 40, and the replayed
       copy of a frame lost again. A nak, advancing acks and a second nak. At
       x8 and x4 the far end holds its nak back by 0 to 3 frames, so that naks
       meet every word position of the block's frame. Last, at x16 on a quiet
       link, eleven bursts of 30 messages from the fabric, in each of which
       the far end naks one new frame (the first, the second to fifth, or
       the ninth).
     - The nak to replay estimate (``nak_replay_cycles``) is at most 12. The
       block's receiver counters match the far end's copy, and
       ``NAKS_RECEIVED`` plus ``NAKS_IGNORED`` equals the frames carrying a
       nak. The repeated nak starts exactly one replay, and the lost frame
       arrives while the nak lasts. Every quarter of the core cycle and every
       word position is hit. Replay timeouts come only when acks stop. In
       each burst ``TX_FRAMES`` rises by exactly the frames that went on the
       lanes under a seq not seen before, and ``REPLAYED_FRAMES`` by exactly
       those sent again, so a frame dropped before the lanes at the nak
       counts as new when the replay sends it.
     - Acknowledgement and replay, *Design review* 5, 6, 15, 18 and 20
   * - ``+test=credits``
     - A burst of 300 requests while the far end keeps the block in training.
       Traffic one way only, each way in turn. Requests alone at full rate,
       each way. The far end's fabric stalled, then the bench's.
       ``fab_rx_ready`` low for 200 ns, then 1000 ns of stalls of every length
       on each channel. Data messages with an
       80-cycle gap after two slots, and holes in the channel pattern. One
       data message stalled for 20 cycles after two slots while the other
       three classes stream past, then the whole fabric stalled for 20 cycles
       inside a data message. Data messages alone each way for 250 ns. Then
       requests alone again and data messages alone right after them. Last,
       windows of 1 us after a ramp of 300 ns each: requests alone, data
       alone after requests alone (two windows), and the four classes mixed,
       a quarter of the slots each and then a quarter of the messages each.
       The fabric uses a credit shown after edge n for a slot sampled at edge
       n+2, the fastest answer within its budget, and offers a slot on each
       channel whenever it holds a credit of a class with messages waiting.
       Then five rounds with the classes drawn at random, each from an idle
       link: a quarter of the messages in each class both ways, the class
       of every slot on ``fab_tx`` drawn at random among those the fabric
       holds credit for, a ramp of 600 ns and two windows of 1 us. These
       draws come from a random source of the bench's own, seeded from
       ``+seed`` and the round, so they change with ``+seed`` and do not
       depend on how a simulator seeds ``$urandom``. Then three rounds of
       bursts, each from an idle link with draws of its own, a ramp of 600
       ns and two windows of 1 us. The fabric holds at least 200 data
       messages at all times, and every P ns a burst of K single-slot
       messages joins them, each a request, probe or response at random. P
       (15 to 40 ns) and K (8 to 24) are drawn once a round. The far end
       sends a quarter of the messages in each class, and the windows are
       held to the same bar as the others.
     - Exactly 256 credits of every class granted in training, and 256
       requests taken. While the far end's fabric is stalled, each class that
       its credits have stopped has been granted exactly 256 credits beyond
       the slots sent on the link. Credits come back in frames of their own.
       Every frame carries four request slots and the far end never waits for
       credit. No slot beyond credit, order kept, nothing lost, no data
       message split. During a data message stall, at most two frames in a
       row without payload (other classes waiting) and credits still
       returned. Every channel sees one-cycle and long ready stalls, and the
       ready rule holds. Data alone fills every frame at 448 Gb/s and the far
       end never waits for data credit, in both places. In every 1 us window
       at least 0.995 of the frame times carry four slots (448 Gb/s), and
       each window prints its payload, the share of cycles in which the
       fabric holds messages without credit and the credits it holds on
       average. Payload counts the slots of sequenced frames that the far
       end accepts, so a frame is counted at its first arrival only.
     - Credits and Fabric channels, *Design review* 1, 3, 4 and 16
   * - ``+test=resets``
     - In mid-traffic, each alone at 64 ns: ``rx_rst_n`` of an active lane,
       ``tx_rst_n``, ``reg_rst_n`` during an access, and ``core_rst_n`` while the
       far end holds queued slots and frames in flight. Then a core reset of
       the far end alone, while the bench's fabric holds back slots in the
       block's receive queues and the far end is inside a data message. Last,
       a core reset of the far end while the block streams data messages and
       the far end holds part of one from the block. Then more core resets
       of the far end: 40 responses held in the block's receive queue with
       ``fab_rx_ready`` low, and ready raised at twelve offsets from 9 ns
       before to 7 ns after the reset, so that the queue drains in the
       cycles around the block's clear. 200 messages each way with the reset
       at three moments, and twice once the block holds part of a data
       message, twice with ``fab_rx`` stalls. Then three resets in a row.
       Last, twice on the idle link at x16, the fabric offers 400 messages
       of all four classes as fast as its credits allow and the far end
       sends 20. ``tx_rst_n`` falls 30 to 200 ns after the fabric starts and
       stays low for 64 to 200 ns, both drawn from the bench's own random
       source. The link retrains without restart, the far end naks the
       first missing frame and everything drains.
     - Nothing lost except at the restarts. An access in the first cycle
       after each reset. Registers kept over ``reg_rst_n``. An error response
       during the core reset. After the far end's restart the block echoes
       it within 1000 ns and keeps restart = 1 in every training frame until
       it leaves training. It numbers from 0, drops the part of the data
       message and returns only its free space, so the far end's new messages
       all arrive once the fabric takes slots again. After each of the later
       resets and its drain, the far end holds 256 credits of every class on
       the quiet link. Around each transmit reset in traffic, messages are
       still in flight when ``tx_rst_n`` falls. ``TX_FRAMES`` rises by
       exactly the sequenced frames that went on ``tx_data`` under a seq not
       seen before, and ``REPLAYED_FRAMES`` by those sent again. A frame
       that the reset cuts inside its words (an ordinary frame that
       ``tx_active`` ends early) may count in either. So a frame emptied
       from the lane FIFOs counts as new when the replay sends it.
     - Clocks and resets, *Design review* 7 and 17
   * - ``+test=restart_in_training``
     - A lane reset in mid-traffic, so both ends train without restart. Once
       the far end has the block's aligned frames, it stays in training and
       the block takes a core reset of 64 ns, with ``tx_rst_n`` held 200 ns
       longer. The block thus receives the far end's aligned frames without
       restart before its own restart frames reach the far end. The far end
       leaves training just before the first of them arrives and takes them
       for the block's training tail, as in the model's trace.
       Last, a retrain in which the far end holds its exit until the block
       has left training and loses the block's last training frame, so its
       receiver cannot align again on ordinary frames. Last, with 150
       messages each way in flight, three far-end retrains without restart
       in which one training frame carries lane 0's marker with the restart
       bit flipped (early in the training and after the block's first
       aligned frame), and a retrain in which the far end reports its
       receiver not aligned and one marker of lane 0 carries aligned = 1.
     - Both ends clear: the far end must have cleared when the first ordinary
       frame from the block arrives. The link comes up, no queue is overrun,
       and nothing is delivered twice or wrongly. Every message taken after
       the clear arrives. After the lost training frame the block stays up on
       the far end's training frames and goes back into training 1022 to
       1040 core cycles after its first ordinary frame (1024 within the
       1.5-cycle grain of the frames on the lanes), and the link comes up.
       After the flipped bits the block never sends restart = 1, nothing is
       lost or comes twice, and it stays in training for 150 ns after the
       flipped aligned bit.
     - Training, width and restart, 1024-cycle rule
   * - ``+test=replay_wait``
     - ``tx_clk`` at 3 ns, so the lane FIFOs drain at a third of the core's
       rate and stay full while the fabric offers slots at full rate. Six
       frames from the block taken as lost at x16, then six at x8.
       ``REPLAY_TIMEOUT`` at its largest value.
     - Every sequenced frame follows the one before it, except the first frame
       of a replay. The steps back in the sequence are at most the naks
       taken (``NAKS_RECEIVED``) and the timeouts, so no frame is sent twice
       except as a replay. ``FIFO_ERROR`` reads 0 at the end, because full
       lane FIFOs only hold the core back.
     - Acknowledgement and replay
   * - ``+test=reset_cycles +verilator+rand+reset+2``
     - A start from random values. Every reset together at 64 ns in
       mid-traffic. ``core_rst_n``, then ``reg_rst_n``, asserted in each cycle
       of a register write. Last, a core reset of a quiet link, released half
       a cycle from an edge, with one request credit returned in the cycle
       after edge 2 of the release, two in the cycle after edge 3 and no more
       for 300 ns after the link is up, while the far end sends eight
       requests.
     - No transfer in reset, and the first access after the release.
       ``REPLAY_TIMEOUT`` holds its reset value after a core reset, and the old
       or the new value after a register port reset. Exactly two of the eight
       requests reach ``fab_rx``, so the return after edge 3 counts and the
       one after edge 2 does not.
     - Clocks and resets, *Design review* 7
   * - ``+test=registers``
     - Every register through the register port, corrupted and lost frames,
       the clock of lane 6 and later of lane 8 at 0.5 ns for 60 ns, and
       ``tx_clk`` at 0.5 ns for 40 ns. Acks held with ``REPLAY_TIMEOUT`` at 64
       and one reserved type code, so that every counter and sticky bit is
       nonzero. Then a write to ``REPLAY_TIMEOUT`` (0xFFFD) and one to
       ``CRC_ERRORS``, each followed by a read of all 19 registers.
     - Reset values and read-write fields. ``reg_error`` on read-only writes,
       bad and unaligned addresses and a reserved ``WIDTH``. Counters against
       the far end, clear by write, W1C, the nak state in ``STATUS``,
       ``EB_OVERFLOW`` (exactly the lane that ran fast), ``FIFO_ERROR`` and
       ``RETRAIN``. A write changes its own register and no other.
       ``DESKEW_ERRORS`` and ``DESKEW_LATE`` read 0 here, and ``widths``
       drives them.
     - Register port and Errors
   * - ``+test=classes``
     - A request and a response with equal bodies each way. Empty slots with
       nonzero bodies between messages, and a data message whose continuation
       slots end in the codes 0, 1, 3 and 5. All classes mixed, with ``first``
       and ``last`` at random on ``fab_tx``. Type codes 5, 6 and 7, one a
       frame. The run starts with lane skews of 4 4 4 0 0 2 2 0 2 3 3 4 3 2
       2 1 words on lanes 0 to 15 and the far end reading ``tx_data`` 8
       cycles late. Last, on the idle link, ten times: ``rx_rst_n[3]`` low
       for 77 to 200 ns, the far end held in training until the block's
       first ordinary frame reaches it, and RETRAIN written so that it lands
       4 to 13 frames after the block came up, 1 ns later each time. The
       block comes up one marker period late after some lane resets, and a
       step whose RETRAIN lands in training is tried again, up to three
       times. Then 300 messages each way.
     - Each message arrives in its own class and the data message arrives
       whole, with ``PROTOCOL_ERRORS`` still 0. After the reserved codes
       ``PROTOCOL_ERRORS`` is 3 and the slots are dropped. One training of
       the block for each RETRAIN, then no training of either end for 1 us,
       and none in the last 5 us. At least five RETRAIN writes land 4 to 13
       ordinary frames after the block came up, counted on ``tx_data``.
     - Messages in frames, *Design review* 19, Training, width and restart

Counters are not run to all ones, and the same-cycle cases of a read, write or
W1C against a hardware update are not hit on purpose.

Of the fabric inputs at a core release, only the credit returns are driven
on both sides of their first counted cycle. The bench's fabric holds no
``fab_tx`` credit before the first grant, so it never offers a slot before
edge 3. After a transmit release a ``tx_active`` that rose one edge before
the first word would show a 0 that the pins cannot tell from a first word of
0, so that case is not judged.

Design review cases 15 to 20
----------------------------

The second round of the *Design review* found six faults in the plan. Each has
a directed step in one run, and that step fails when the fault is put back.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - #
     - Run
     - Step and the check that catches the fault
   * - 15
     - ``replay``
     - At x16 one lost frame is naked in every frame for 300 ns. The frame
       must arrive while the nak lasts, and exactly one replay may start.
   * - 16
     - ``credits``
     - A data message stalls for 20 cycles after two slots, first alone and
       then with the whole fabric. The scoreboard takes the four slots after
       a header as the line, so an empty or foreign slot inside the message
       fails it. While the message stalls, at most two frames in a row may
       go without payload, and credits must still be returned.
   * - 17
     - ``resets``
     - A core reset of the block while the far end holds queued slots, and a
       core reset of the far end alone while the block holds slots and part
       of a data message. The first frame after each restart has seq 0, no
       queue at either end is overrun, and every message sent after the
       restart arrives.
   * - 18
     - ``replay``
     - Naks at x8 and x4 meet every word position of the block's frame. Every
       frame after a nak must pass its CRC at the far end, and no marker may
       appear inside an ordinary frame.
   * - 19
     - ``classes``
     - A request and a response with equal bodies each way, empty slots with
       nonzero bodies between messages, and continuation slots that end in
       type codes. Each message must reach its own class whole, and
       ``PROTOCOL_ERRORS`` must stay 0.
   * - 20
     - ``replay``
     - Sixteen naks spread over the quarters of the core cycle after more than
       300 frames. The frame that replaces each lost one must equal the copy
       that was lost, so a frame stored 256 frames earlier fails.

Model check cases
-----------------

Each counterexample of the *Model check* (Bench cases) is driven by one or
more runs, as below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Case
     - Run
     - How the bench drives and judges it
   * - Nak while a frame waits in T3 behind a full lane FIFO, x16 and x8
     - ``replay_wait``
     - The slow ``tx_clk`` fills the lane FIFOs, which the ports allow. The
       bench cannot see T3, so it relies on the fabric offering slots at full
       rate while the FIFOs are full. A frame that leaves T3 again after the
       replay has sent it shows as a step back without a nak.
   * - Nak in every frame until the lost frame arrives
     - ``replay``
     - *Design review* 15 above.
   * - Replayed frame after the receiver has acked, ack fields current
     - ``replay``
     - A second nak during a replay and naks both ways at once. The ack
       checks of every run fail a replayed frame that carries ``none`` after
       an ack, an ack_seq outside the window or a stale ack of a naked seq.
   * - Core reset at one end with no traffic after it, credits returned
     - ``restart_in_training``, ``credits``
     - After the restart and the drain, the far end must hold 256 credits of
       every class on a quiet link. In ``credits``, traffic one way only needs
       credit-only frames, or the far end runs out of credit.
   * - Core reset of the block while both ends train after a lane reset
     - ``restart_in_training``
     - The run row above.
   * - Last aligned training frame lost after a restart
     - none
     - Not driven. The block sends 12 aligned frames and the far end needs
       one, so the case needs every aligned frame lost. The far end cannot
       drop training frames, so the block's 1024-cycle link-up timer is not
       exercised.
   * - Training tail seen after leaving training
     - every run
     - Both ends receive the other's last training frames after they leave
       training. A block that took them for a new training would retrain
       after every training, and the link-up wait or the drain of the run
       would fail.
   * - Nak with half an x8 frame in the lane FIFO
     - ``replay``, ``replay_wait``
     - *Design review* 18 above, and the x8 step of ``replay_wait``.

Checks of the restart rules and the replay end
----------------------------------------------

Each check below was seen to fail once, on the block or on a copy of its RTL
with the fault put in by hand. The copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Check
     - Fault
     - Failing line
   * - The far end has cleared when the first ordinary frame from the block
       arrives after its core reset (``restart_in_training``)
     - block without the restart echo and without the restart = 1 rule for
       aligned frames
     - ``the block left training before the far end had cleared for its
       restart``
   * - The block echoes a far-end restart within 1000 ns (``resets``)
     - same
     - ``no training frame with restart = 1 from the block within 1000 ns of
       the far end's core reset``
   * - The echo lasts until the block leaves training (``resets``)
     - echo dropped after the first aligned training frame
     - ``training frame with restart = 0 after the block had echoed the far
       end's restart``
   * - Every credit back on a quiet link after the restart
       (``restart_in_training``)
     - no credit-only frames
     - ``data: the far end holds 233 credits on a quiet link after the
       restart, not 256``
   * - Steps back in the frame sequence at most the naks and timeouts taken
       (``replay_wait``)
     - replay runs to the last frame written to the replay buffer, so it
       also sends the frame held in T3
     - ``frame sent twice other than as a replay: 38 steps back in the
       sequence, 30 naks and timeouts taken (width 0)``, and the same at x8

Checks added for the mutant survivors
-------------------------------------

Each check below was seen to fail on a mutant of the sign-off mutant draw,
built from the mutated RTL of that draw with the bench as committed. The
mutant is named by its place in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Fault
     - Failing line
   * - A write changes its own register and no other (``registers``)
     - ``csr.v``, the register index compare of one write enable stuck at 1,
       so every write also clears ``REPLAYED_FRAMES``
     - ``register 0028 reads 00000000 after a write to 0010, 00000042 before
       it``
   * - ``EB_OVERFLOW`` shows exactly the lane that ran fast, here lane 8
       (``registers``)
     - ``rx_lane.v``, ``word_valid`` inverted in the overflow condition of
       lane 8
     - ``EB_OVERFLOW after lane 8 ran fast: register 0030 reads 00000000,
       expected 00000100``
   * - The link comes up at x4 receive after the far end alone downshifts
       from x16 (``widths``)
     - ``rx_align.v``, bit 5 of ``check_active`` inverted in the marker check,
       so lane 5 needs a marker at x4
     - ``link not up within 2000.000 ns``, then ``x4 receive after the far
       end's own downshift: register 0008 reads 00000028``
   * - Data messages alone fill every frame to the far end at 448 Gb/s
       (``credits``)
     - ``tx_pack.v``, the credit term of ``data_credit_ok_next`` stuck at 0
       for a message that starts after a grant of four data slots with one
       slot of the last message left
     - ``a stream of data messages alone does not fill four slots a frame:
       430.1 Gb/s``
   * - Every counter is nonzero before the write check (``registers``)
     - bench without the held acks, so no replay timeout
     - ``register 002c is 0 before the write check``
   * - The far end holds part of a data message from the block before its
       core reset (``resets``)
     - bench with requests in place of data messages in that step
     - ``the far end never held part of a data message from the block``
   * - Every bit of a request slot reaches ``fab_rx`` as sent (every run)
     - ``rx_queue.v``, bit 109 of the request queue's channel 0 read word
       stuck at 0. The bench's first slots then carried the message number
       in bits 96 to 111, so bits 109 to 111 never rose.
     - ``request message out of order, repeated or corrupt: got first slot
       5a05cdeb254c8e2894999338b181, expected request message 5 with
       7a05cdeb254c8e2894999338b181`` (``registers``, and the same in every
       run)
   * - No lane FIFO error after the lane FIFOs were held full by a slow
       ``tx_clk`` (``replay_wait``)
     - ``tx_lane_fifo.v``, bit 1 of lane 5's full pointer stuck at 0 on a
       write, so lane 5 reports an error when the core sees its FIFO full
       at half of the pointer values. The stripe takes its space flags from lane 8, so nothing else
       shows it.
     - ``no lane FIFO error after full lane FIFOs at a slow tx_clk: register
       0034 reads 00000020, expected 00000000``

Known misses
------------

Every run passes on the present RTL at its default seed in the project's
simulator. The steps that are meant to catch the transmit shortfall with the
classes mixed are:

- **Bursts with data always waiting** (``credits``, last three rounds) failed
  at the default seed on the RTL before the data queue's keep register
  (``6d9ebd9``), with lowest windows of 0.993 in the project's simulator and
  0.990 in Verilator (seed 1), and over ``+seed=1`` to 40 of the project's
  simulator at 34 seeds (lowest 0.970). On the present RTL it passes at the
  default seed in both, but over the same 40 seeds it still fails at
  ``+seed=5`` (0.994, round 2, 8 every 26 ns), one window in 240, with the
  next lowest at the bar (0.995). The cause of that window was not traced
  (``runs/transmit_rate.rst``).
- **Classes drawn at random** (``credits``, the five rounds before the
  bursts) passes at the default seed on every RTL tried, so these rounds
  alone do not show the shortfall. Over ``+seed=1`` to 40 of the project's
  simulator it failed on the RTL before the spilled data queue's cap
  (``c9fe4a4``) at ``+seed=17`` alone (0.993, second window of round 3),
  and on the RTL before the floor share (``fc427c9``) at ``+seed=2`` of
  seeds 1 to 6 (0.994). The present RTL gives no window below the bar over
  the same 40 seeds (lowest 0.998). Verilator seeds 1 to 8 gave 0.997 or
  more on the RTL before the keep register (``8e50c1f``) and were not run
  on the present RTL (``runs/transmit_rate.rst``). Windows as low as the
  fault report's (0.9886 to 0.9946) came only with the burst supply.
- **Transmit resets in traffic** (``resets``, last step) failed in both
  simulators on ``fc427c9`` and pass on the present RTL.
  ``REPLAYED_FRAMES`` rose by 6 more than the frames sent again on
  ``tx_data`` in every reset, and ``TX_FRAMES`` matched the frames sent for
  the first time. No frame was cut by a reset, so the rule that such a frame
  may count either way has not been exercised.

  .. list-table::
     :header-rows: 1

     * - Simulator, RTL of ``fc427c9``
       - Reset (length, start)
       - ``TX_FRAMES``
       - ``REPLAYED_FRAMES``
       - On the lanes (new, again)
     * - Verilator
       - 65 ns, 45 ns
       - +199
       - +21
       - 199, 15
     * - Verilator
       - 162 ns, 165 ns
       - +192
       - +21
       - 192, 15
     * - project's simulator
       - 65 ns, 45 ns
       - +190
       - +20
       - 190, 14
     * - project's simulator
       - 162 ns, 165 ns
       - +217
       - +20
       - 217, 14

- **Classes mixed by messages** (``credits``) gives 448.0 Gb/s (1000 of
  1000) in both simulators on ``fc427c9``. On ``23b20e5`` it gave 447.6 and
  447.1 Gb/s, and one seed of 20 of the project's simulator gave 0.993; on
  the present RTL it gives 1.000 over 40 simulator seeds. The data class
  needs up to nine slots queued to start a message and spills to its SRAMs
  at 14 to 18, and the 6-cycle share it is paced by swings wider than that
  band (``runs/transmit_rate.rst``).
- **The late lane at an x16 upshift** (``widths``, lane 12 seven words late)
  depends on which lane gives up first in each attempt, which the lane
  phases decide. On ``23b20e5`` Verilator and the project's simulator
  counted two and four failures and read ``0000_EFFF`` and ``0000_FFFF``
  (``runs/alignment_window.rst``).
- **A far end left naking on a quiet link** (``registers``). On the RTL of
  ``8e50c1f`` with the data queue's spilled ceiling capped at 24 instead of
  23, the run failed in the project's simulator because ``NAKS_IGNORED``
  rose during its write check. It passes on the present RTL, whose cap is 24
  with the keep register.
  The far end kept naking sequence 254 in every frame while the block's
  oldest frame was 255 and no replay was under way. The cap only moved the
  timing of the traffic before the check, and the cause of the far end's
  state was not followed, so the run can fail again on another change of
  timing (``runs/transmit_rate.rst``).
- **A backlog of another class** is not in the bench. On a scratch copy with
  the fabric holding 200 requests and bursts of the other three classes,
  24 of 80 windows fell below 0.995 over ``+seed=1`` to 10 (lowest 0.985),
  as many as before the keep register (21). The request queue stayed in its
  registers, and its ceiling (no floor share) fell to 12 to 15 while the
  bursts had the link, so the fabric held requests without credit when they
  stopped. A backlog of responses gave no window below the bar
  (``runs/transmit_rate.rst``).

The bench is over its time budget of 40 s in Verilator. In the sign-off
bench check the 12 runs took 79 s and 81 s by the check's own count on the
bench of ``d103a1c``, and 60 s on that of ``fc427c9``, measured on the same
shared machine under different loads
(``runs/bench_random_mix.rst``).

The ready-to-valid rule groups the slots of one cycle, so a set of three
slots leaves only when all three ready bits were high. With one-cycle stalls
on 8% of cycles and long ones on a third of them, independently on each
channel, the data class took several microseconds to drain 2,000 slots. The
specification allows this, and the stall step uses sparser stalls.

Coverage
--------

The sign-off coverage check runs every run with line and branch coverage of
the RTL. On the bench of ``4e87abd`` it gave 99.27% of lines (1762 of 1775)
and 98.01% of branches (738 of 753), against 90% for both, with no exclusion.
What is left is mostly the cut of a data message at a restart, on both sides:

- ``tx_pack`` and ``tx_crc``: a data message of the block cut by its restart,
  whose rest is discarded from the transmit queue.
- ``rx_unpack`` and ``rx_queue``: a data message from the far end that
  overruns the receive space, and the drop of its staged slots.
- ``reg_port``: the wait for the acknowledge to fall after a transfer.

``resets`` therefore ends with a core reset of the far end while the block
streams data messages and the far end holds part of one from the block. An
overrun of the receive space needs a far end that sends beyond its credit,
which the bench's far end never does.

On the bench of ``7c746ae`` and the RTL of ``7139a10`` the check passes with
99.23% of lines (1798 of 1812) and 98.12% of branches (730 of 744). The
points left are the same kinds as above.

On the RTL of ``23b20e5`` and the bench of ``9ed13e2`` the check passes
with 99.28% of lines (1927 of 1941) and 98.35% of branches (773 of 786), and
the mutant check catches 26 of 30 mutants over all modules and 16 of 20 in
control logic. Its survivors include an inverted reset of the transmit error
synchronizer (``tx_path``) and the frame valid held at 1 in the echo update
of ``link_ctrl``. Read from the logic, the second lets the echo follow the
decoded bits of frames that are not training frames, which the far end's
next training frame puts right, and no run of the bench tells it apart yet.

On the RTL of ``2a02158`` and the bench of ``797b56b`` the check passes with
99.19% of lines (1953 of 1969) and 98.13% of branches (786 of 801), and the
mutant check catches 26 of 30 mutants over all modules and 16 of 20 in
control logic. The survivors over all modules are an inverted reset of the
transmit error synchronizer (``tx_path``), the frame valid held at 1 in the
echo update of ``link_ctrl``, the replay unit's reset held off in its timeout
event, and an inverted reset value in a lane's acknowledge synchronizer.
Those in control logic are the deskew search edge held at 0 in a lane's
flush (``rx_deskew``), the replay unit's reset held off in its ``armed``
register, the decoded-frame valid inverted in the training agreement
(``rx_frame``), and the probe queue's test for the entry after the next held
at 1 (``tx_queue``, ``hold_after_ready``). Read from the logic, the last
only delays a read of the probe queue from its SRAMs, which no run streams
at a rate the link would notice. None of these has a bench step of its own.

On the frozen RTL (commit ``626fdb0``, checked on ``2a83120``) it passes with
99.23% of lines (1814 of 1828) and 98.12% of branches (730 of 744). From the
freeze on, CI runs the coverage check with the bench and the mutants. On the
RTL and bench of ``4a13d43``, after the change to the core reset
synchronizer, it gave 99.23% of lines and 98.12% of branches, and the mutant
check caught 27 of 30 and 14 of 20.

Measurements
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Method
   * - ``tx_payload_gbps``
     - payload slots in the frames the far end accepts for the first time,
       over a window of whole ``tx_clk`` cycles
   * - ``rx_payload_gbps``
     - least-squares slope of payload bits delivered on ``fab_rx`` against
       time, over the same window
   * - ``credit_round_trip_cycles``
     - from the latest lane's last word of a far-end frame on ``rx_data`` to
       the ``tx_clk`` edge that launches the frame completing its credit
       return, less one ``tx_clk`` cycle for the ``tx_data`` register. The
       worst of four frames counts.
   * - ``nak_replay_cycles``
     - from the latest lane's word of the first nak frame on ``rx_data`` to the
       edge that launches the replayed frame, less the longest path into the
       elastic buffer read (2 ``rx_clk`` and 3 ``core_clk`` cycles) and one
       ``tx_clk`` cycle. The worst of four naks counts, rounded up.
   * - ``nak_replay_pin_cycles``
     - the same interval from pin to pin, with nothing taken off

The two cycle figures rest on the port paths named, which the bench cannot see.
The nak figure takes the longest elastic buffer path and the shortest lane FIFO
path, so it errs high by the time a replayed frame waits in the lane FIFO.

Readings of the specification
-----------------------------

Where the *Interface specification* leaves a choice, the bench takes the
reading below and accepts nothing else.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading tested
   * - Training frames still in flight when an end leaves training
     - the far end ignores them until it receives an ordinary frame, or for
       200 ns. The block may use any rule that lets the link come up.
   * - Frames around a training episode
     - may be lost and come again by replay. A gap in the block's sequence at
       any other time is an error.
   * - A reset acts on the second edge
     - ports are judged from the third edge after assertion
   * - Fabric credits after ``core_rst_n``
     - on ``fab_rx`` the fabric returns its free space once ``fab_tx_ready``
       is high. On assertion it drops its ``fab_tx`` credits and a data
       message of which only part was sent.
   * - A class that cannot be sent is granted up to the whole queue
     - while the block trains, it grants exactly 256 credits a class in all.
       While the far end's credits stop a class, its grants less its slots
       sent on the link come to exactly 256. Pacing while a class is sent is
       judged only by the payload rate.
   * - Register access in the first cycle after a core reset
     - answered with data, or with ``reg_error`` and ``reg_rdata`` 0
   * - ``TX_FRAMES`` and ``REPLAYED_FRAMES``
     - every sequenced frame on the lanes counts once in one of them. A frame
       that the replay sends before its first sending may count in either.
   * - ``PROTOCOL_ERRORS``
     - one a slot with a reserved code, and the bench sends one such slot a
       frame
   * - Nak before any frame is accepted after a restart
     - carries ack_seq 255
   * - A nak repeated with no ack progress
     - starts no replay until the timeout, so a nak repeated for 300 ns with
       ``REPLAY_TIMEOUT`` at 1024 starts exactly one
   * - Empty slot
     - known by type code 0 alone. Its other bits may be anything.
   * - Skew of 0 to 5 words
     - whole words of offset on top of random lane phases
   * - A lane that wakes for an upshift
     - runs its clock for 16 cycles with ``rx_valid`` low before training
   * - Lanes above the receive width held in reset
     - ``LANE_STATUS`` shows them out of alignment and in reset while their
       clocks run. It is not judged while their clocks are stopped.
   * - Held acks
     - the far end repeats its last ack fields, which stay inside the window
       because the block stops at 255 outstanding frames
   * - Repeated frames
     - a frame whose seq lies up to 64 behind the expected one must equal the
       first copy

Reference model
---------------

``isl_ref_pkg`` holds the CRC, the header and marker fields, the striping, the
messages, the scoreboard and ``isl_link_end``, one end of the link at frame
level. ``tb/isl_ref_selftest.sv`` runs two ends back to back over a channel
that delays, drops and corrupts frames, with held acks, a stalled receiver and
a restart of one end, and prints ``SELFTEST PASS``. With ``+fault`` one end
alters the slots of some replayed frames, and the self-test must fail.

Four-state reset simulation
---------------------------

``make reset-sim`` runs the harness ``reset_x_tb`` (``tb/reset_x/``) on the RTL
with the SRAM and clock gate models of the bench. The simulation runs in four
states and starts from X. Every input is driven to a known value from time 0,
and the clocks run at their rates: ``core_clk`` at 677.9 ps, ``tx_clk`` at
1 ns, ``reg_clk`` at 5 ns, and each ``rx_clk[i]`` at the ``tx_clk`` rate with a
phase of its own. The transmit lanes are looped back to the receive lanes, so
the block trains with itself and the slots that the fabric side sends come
back on ``fab_rx``. The harness plays a fabric that sends requests and
responses on the credits it is granted and returns its whole free space, and
a register master that goes round reads and writes of the registers, an
unaligned address and an unmapped one.

The run goes through the resets below. Each is held for 100 ns, above the
specification's 64 ns, and is followed by 1.5 us of traffic.

.. list-table::
   :header-rows: 1

   * - Phase
     - Reset
   * - ``power_on``
     - all resets together, from time 0
   * - ``core_reset``
     - ``core_rst_n`` alone
   * - ``tx_reset``
     - ``tx_rst_n`` alone
   * - ``reg_reset``
     - ``reg_rst_n`` alone, with an access in flight
   * - ``rx_reset_lane``
     - ``rx_rst_n[5]`` alone
   * - ``rx_reset_all``
     - every ``rx_rst_n`` together

From the third edge of its clock after the power-on reset is asserted to the
end of the run, through every later reset, each output is sampled on the
falling edge of its clock and must hold no X or Z bit. Data outputs are judged
only under their valid.

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - Judged
   * - ``fab_tx_ready``, ``fab_tx_credit_*``, ``fab_rx_valid``, ``scan_out``
     - ``core_clk``
     - every cycle
   * - ``fab_rx_data``
     - ``core_clk``
     - channel c while ``fab_rx_valid[c]`` is high
   * - ``tx_active``
     - ``tx_clk``
     - every cycle
   * - ``tx_data``
     - ``tx_clk``
     - lane i while ``tx_active[i]`` is high
   * - ``reg_ack``, ``reg_error``
     - ``reg_clk``
     - every cycle
   * - ``reg_rdata``
     - ``reg_clk``
     - while ``reg_ack`` is high

The check script (``scripts/check_reset_sim.py``) prints the samples and
unknown samples of each output and the first unknown one. It fails if an output
of ``isl_link`` is not judged, if an output is never sampled, or if the run
does not reach its end. An output with an unknown sample is a miss under the
key ``reset_sim_<output>``. The bad case in ``tests/cases`` takes the reset off
the transmit queue's credit count, and ``make reset-sim-cases`` must see all
four ``fab_tx_credit_*`` outputs fail.

The RTL simulation is optimistic about X: an ``if`` or ``case`` on an unknown
takes one branch, so a register without reset that only steers such choices
can read as known here and still be unknown in gates. The values themselves
are not judged (the bench does that), nor state that reaches no output within
the run. The lane clocks run at 0 ppm, and the resets come at fixed times with
one traffic pattern.

Scan shift simulation
---------------------

``make scan-sim`` writes the netlist of the placed design
(``build/isl_link/2_place.v``, where placement has stitched the chains) and runs
the harness ``scan_shift_tb`` (``tb/scan_shift/``) on it with the kit's cell
models and the SRAM models. The cells run at zero delay with their timing
checks off. The kit models its RVT cells only, so a run-time copy under
``build/isl_link/cell_models/`` also gives them the LVT names.

The harness sets up shift mode as the shift-mode constraints do: ``scan_en`` is
1, every reset is held inactive, and all clocks are the same 10 ns wave.
Inputs change on the falling edge. Every ``scan_in`` gets the same pattern,
zeros with a single 1 in cycle 8, then from cycle 16 on ``0011`` repeated.
After n rising edges, a chain of L flops shows at its ``scan_out`` the bit of
cycle n - L, inverted when L is odd because each scan flop passes its scan
input on through ``QN``. This is compared in the 80 cycles from n = L, read
0.1 ns before the falling edge. A chain one flop longer or shorter than its
length fails on the single 1 and on the phase of ``0011``. The run takes the
longest chain plus 80 cycles (580 cycles today).

The lengths come from the chain report of placement
(``reports/2_place/scan_chains.txt``). The check script
(``scripts/check_scan_sim.py``) prints the chain count, flops, the shortest
and longest chain, the cycles and the bits compared. A ``scan_out`` port
without a chain in the report and a chain with a mismatch or an X are misses
under the key ``scan_sim_chain_<n>``. A chain that ran at another length than
the report gives, or any chain without a result, fails the check. The bad case
is a netlist of two flops a chain in which chain 7 skips its first flop, and
``make scan-sim-cases`` must see chain 7 fail alone.

Only placement stitches the chains, so the netlist of a later stage can be
given with ``SCAN_SIM_NETLIST`` (``build/isl_link/3_cts.v``, say) against the
same chain report. The run is at zero delay, so hold along the chains is left
to the shift-mode timing runs. Capture and the flops that stay out of the
chains (the reset synchronizers) are not covered.

Stage gate
----------

Every layout stage that CI runs is gated by ``scripts/check_stage.tcl``
(``make place-check``, ``make cts-check``, ``make route-check``,
``make eco-check``). It loads the
stage's database with the constraints of each mode (functional and scan shift)
and fails on:

- an object query of the constraints that matches nothing, so a constraint
  that has no effect is found even where the timer only warns;
- an unconstrained endpoint;
- a supply pin of any cell or macro that is not on a supply net of its type;
- a signal net without wire, or a router DRC violation that the list does not
  name (``route_drc``, ``eco_drc``), from the routing stage on, and a routing
  or ECO stage that timed its layout on global-route estimates because
  extraction refused shorts (``route_extraction``, ``eco_extraction``);
- negative setup slack at SS, or hold slack at FF from the clock tree stage
  on, unless the open-item list names it (``place_setup_wns``,
  ``cts_setup_wns``, ``cts_hold_wns`` and so on, with ``_shift`` after the
  stage for the scan shift mode).

Functional setup and hold are read from the stage's own summary, which the
stage wrote with its clock wire settings and, after routing, with extracted
parasitics. The scan shift mode is timed by the gate with the same settings.
Before commit 8c61871 the routed stages' extraction did not reach the timer,
so their figures, and the gate's shift-mode figures after routing, were read
on global-route estimates or on no wire parasitics (run record *ECO stage and
extracted timing*).
Hold at placement is reported and not judged, because clocks are ideal there
and hold is repaired after the clock tree. The router's DRC count is read from
the summary of the stage that last routed (the ECO stage's for the ECO
database, else the routing stage's), and a missing count fails the gate. An input port
that drives nothing (the unused bits of the 128-bit fabric channels and of
``reg_wdata``) is listed as an endpoint once the port budgets follow the tree,
and is counted but not judged.

``make stage-check-cases`` runs the gate on the placed design with the bad
inputs in ``tests/cases/stage_*``: a multicycle path to a unit that does not
exist, the core reset pin without its input delay, and a setup uncertainty of
a whole period against a list without the slack rows. The cases are timed by
the gate itself, under the mode name ``case``. Each must fail with the line
that its ``.expect`` file holds. The router DRC count was seen to fail the gate
once, on a routed database with a summary of four violations and a list
without the ``route_drc`` row. The ``route_extraction`` miss was seen to fail it once by hand, on
the routed database of run ``route-479-ac5ee1d`` with ``extracted 0``
added to its summary; it has no case in ``tests/cases``. The ECO stage's
keys (``eco_drc``, ``eco_extraction``, ``eco_setup_wns``) take the same
paths through the gate; of them only ``eco_setup_wns`` has been seen to fail
it, on the ECO database of run ``eco-479-9736c80`` before its row was listed.

Checks of the layout
--------------------

Three checks of our own measure what the sign-off run does not: the clock
trees, the Gray pointer crossings and the threshold voltage share. Each reads
a stage database, prints a table, and fails on a miss unless the miss's key
stands in the pending list of open items. It also fails when it cannot read
its input or finds less of the design than it expects, and no pending row
excuses that. Each has a bad input in ``tests/cases`` that must make it fail
with the lines of the matching ``.expect`` file (``make clock-check-cases``,
``gray-report-cases`` and ``slvt-check-cases``). CI runs the clock check and the Gray
report on the routing stage's extracted wires and the SLVT count on the
placement, and ``make signoff`` runs all three on the ECO layout. Up to
commit ``bc6b058`` CI ran the first two on the clock tree stage's estimates,
which read ``core_clk`` at 376.9 ps where the routing stage's extraction
reads 446.5 ps (runs of ``bc6b058``).

The timing figures are late arrivals at SS with the 5% derate and propagated
clocks (the Gray report also at FF), under the committed constraints alone: the checks leave out the
flow's own bound on the Gray pointer bits (``::flow_bounds``). The
parasitics are extracted from the wires of the routing, final and ECO
stages, and estimated from the placement for earlier stages, unless a SPEF
is given in ``ISL_CHECK_SPEF``. Up to commit ``834e520`` the ECO stage's
database was read on estimates too. Note that the database is read back as a later stage
reads it, so the figures can differ from those that the clock tree stage
reports before it writes the database (620.2 ps there against 687.1 ps here
for ``core_clk`` insertion in the same run). The estimates count a net's
non-default rule only where the rule was made in the same session, so the
checks make every rule stored in the database again before they estimate.
Without that the double-width clock trunks were priced at single width, and
the clock check read 414.2 ps of ``core_clk`` insertion where the stage read
380.4 ps (run cts-479-31a5946).

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
     - Key of a miss
   * - ``clock-check``
     - insertion (latest arrival at a sink from the clock port) and skew
       (latest less earliest arrival) of every clock. The sinks are all
       register and SRAM clock pins that the clock reaches, so the clock gates
       are passed through. ``core_clk``, ``tx_clk`` and ``rx_clk_0`` to
       ``rx_clk_15`` must be present.
     - 380 ps insertion, 60 ps skew
     - ``clock_<clock>_insertion``, ``clock_<clock>_skew``
   * - ``gray-report``
     - for each of the 64 Gray pointer buses (elastic buffer write and read
       pointers, lane FIFO write and read pointers, 16 lanes each), the
       bit-to-bit skew and the delay, at SS and at FF. The skew is the latest
       less the earliest data arrival at the synchronizer first stages,
       rising and falling, with the launch clock latency included. The delay
       runs from the launch register's clock pin to the first stage's D, as
       the crossing's max delay constraint counts it. The buses are found by
       register name. Each corner is timed in a session of its own and
       writes one row a bus, and ``scripts/check_gray_buses.py`` judges the
       rows of both corners. A bus that is missing at either corner, has
       fewer than 4 bits or runs between other clocks than its own, and a
       row that cannot be parsed, fail the check.
     - 100 ps skew, 500 ps delay
     - ``gray_<bus>_skew``, ``gray_<bus>_delay`` (bus ``rx_write``,
       ``rx_read``, ``tx_write`` or ``tx_read``, either corner)
   * - ``slvt-check``
     - standard cells by threshold voltage, from the suffix of the cell name
       (``_SL``, ``_L``, ``_R``), with taps, fill and decaps counted apart,
       and the utilization over the L counted as the floorplan check counts
       it
     - SLVT at most 25% of cells, utilization inside the flow's band of 60 to
       77%
     - ``slvt_share``, ``utilization``

The Gray report has two bad inputs. ``gray_skew.def`` holds the lane 0
elastic buffer write pointer alone, with bit 3 behind a chain of buffers. It
runs through both corners and must fail on its skew at SS and at FF, on its
delay at SS and on the buses that it lacks. ``gray_broken_table.txt`` is a
table as the timing sessions write it, with a row cut short, a skew of
``nan``, a bus of 3 bits, a bus on the wrong clocks and most buses missing,
and it goes to the judge alone.

We time each corner in a session of its own because the report asks for
arrivals and paths without naming a corner, and with both corners loaded the
timer would answer with the worse of the two. The platform's extraction
rules hold one RC model, so both corners time the same extracted wires and
differ in their cells alone.

The checks do not cover the following. The clock check takes the rising edge
at SS only, with no FF figures and no skew between clocks. The Gray report
takes its skew from late arrivals alone, so the earliest bit is not timed
with the early derate. It does not prove that the pointers are Gray coded or
that no logic sits before a synchronizer. It only measures the paths from the pointer registers, and the
synchronous reset of the first stage (an AND gate in front of D) is on those
paths. The utilization band is the flow's own setting, because the
specification gives only the 62% start.

Floorplan check
---------------

``make floorplan-check`` holds the placed layout to the floorplan: the die
against the flow's width and W = 2H, the die area goal of the limits, the
outline rule, the notch, pin edges and lane slices, macro regions,
orientations and gaps, scan chains and routing layers. The outline rule is
judged on the floorplan stage's figures (``reports/1_floorplan/summary.txt``),
because repair adds cells after that stage. The check computes the start as
the cells, taps and macros of the floorplan over the L of the checked die,
and fails a start under 62% or a die whose width is not the rule's for that
area (*Design plan*, Floorplan). A missing figures file fails the check too.

Each DEF ``tests/cases/floorplan_*.def``, with the figures of its
``.figures`` file, must fail with the lines of its ``.expect`` file
(``make floorplan-check-cases``). ``floorplan_old_outline`` is the
479.52 x 239.76 um outline with the floorplan area that the netlist of the
RTL freeze had there (56,971.4 um^2, run place-479-2e3be6d). It fails on the die area
(114,969.7 um^2 against 110,600), on the start (59.46%) and on the width
(the rule gives 468.72 um).
