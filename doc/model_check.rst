Model check
===========

The ordering, replay, credit and training rules of the link are checked with
two small Murphi models before and beside the testbench. The message model
runs two link ends at frame level over lanes that lose and corrupt frames.
The TX pipeline model runs one end's transmit stages cycle by cycle, with the replay
SRAM port and the nak-to-replay path of the *Design plan*. Both are checked
by rumur (Debian package ``rumur``), whose generated C is compiled with
``-O2 -mcx16``. Fields that hold no value (an empty stage, a freed replay
entry, a frame slot that is not in use) are undefined in the models, so that
states differing only in dead data are counted once.

The models are small on purpose. Every size is the smallest at which two
requests collide: two ends that both send, a sequence space in which the ack
window wraps, queues that fill, and a nak that can meet a frame in every
stage. Each model must finish within five minutes on two cores. A model that
does not is cut down, and this page says what it leaves out.

Running the models
------------------

The top Makefile includes ``models/model.mk``. The check is run by hand and
is not part of CI.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make model``
     - builds and runs the models in ``build/model/`` (``link_message``,
       ``link_training`` and ``tx_pipeline``). It fails on any property, on
       a run past 300 s and when rumur is missing.
   * - ``make model MODELS=tx_pipeline``
     - runs one model
   * - ``make model MODELS=link_training TRAINING_LANE_FRAMES=1``
     - runs the training check with another lane length (8 by default)
   * - ``make model MODEL_BREAK=NO_NAK_IGNORE``
     - runs the models with one rule taken out (see *Rules taken out*)
   * - ``make model-variants``
     - runs every rule taken out in turn and fails unless each one ends in a
       counterexample

A rule is taken out by setting one of the boolean constants at the top of a
model to true. The make include does that on a copy in ``build/model/``, so
no variant of a model is kept as a file of its own. ``link_training`` is
such a copy of the message model too, with no messages offered and a lane
of ``TRAINING_LANE_FRAMES`` frame times.

Message model
-------------

``models/link_message.m`` holds two link ends, which are symmetric (a
scalarset), so each state is counted once for both ways round. In every frame
time each end takes the far end's frame off the lanes and sends one frame
into its select and stripe stages, from which it reaches the lanes one frame
time later. The lanes hold ``LANE_FRAMES`` frames (1 in ``link_message``, 8
in ``link_training``), so a frame is two or nine frame times on the way. A
nak drops the frame in the select and stripe stages as the *Design plan*
states.

Each end holds the transmit state (next seq, oldest outstanding frame, replay
pointer, the nak-ignore state, the replay buffer with the slot and credit
return of each frame, remote credit counts and credits waiting to be
returned), the receive state (expected seq, ack state, RX queue fill) and the
training state (link state, restart flag, alignment, epoch and echo bits,
and whether it has cleared for a restart since it last heard the far end). A
frame carries seq, ack_seq, ack_kind, one slot with its class and message
number, the credit return of both classes, and for training frames the
restart, aligned, epoch and echo bits and whether the markers agree.

Between frame times the fabric takes slots out of the RX queues, a frame on
the lanes may be dropped or corrupted, a training frame may have one marker
bit flipped, a replay timeout may expire, one end may take a core reset or
retrain without restart (a lane or ``tx_rst_n`` reset, which also empties
its lane FIFOs, and stands for a RETRAIN as well), and an end that is up
may see its link-up timer expire. A flipped restart or aligned bit makes the frame read 0 there,
and a flipped epoch or echo bit makes its markers disagree, as the receiver
takes these bits from all 16 markers. Up to two faults (a drop, a
corruption, a flipped bit, a core reset, a retrain or a timeout that expires
while an ack is still on its way) happen before the faults stop.
After that the fabric takes every slot at once and the timeout expires only
when nothing on the lanes can still free a frame, which stands for a
``REPLAY_TIMEOUT`` longer than the round trip.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - sequence space, frames outstanding
     - 4, 3
     - 256, 255
   * - classes
     - 2
     - 4
   * - RX queue a class, credit return a class a frame
     - 2 slots, 1
     - 256 slots, 7
   * - slots a frame
     - 1
     - 4
   * - messages offered by each end
     - 2, split over the classes in every way
     - any
   * - faults before the link settles, of which core resets
     - 2, 1
     - any
   * - aligned training frames sent before leaving training
     - 1
     - 8
   * - frame times from one end's select stage to the far end's receiver
     - 2 (``link_message``), 9 (``link_training``)
     - more than 12 at x16 with the lane skews of ``classes``

The checks are these:

- Every message arrives exactly once and in order within its class. A message
  may be missing only when a restart dropped it at the far end.
- No frame is freed before the far end has accepted it.
- No RX queue holds more slots than its size, no credit count leaves its
  range, credit returns never lift a remote count above the queue size, and
  the remote count plus the far end's queue fill never exceed the queue size.
- A message that the receiving state does not expect is an error: an ack
  outside the transmit window, ack_kind none after an ack, and any frame kind
  that a link state has no case for.
- Once faults stop, every state can reach a quiet link, with every message
  delivered, nothing outstanding, every credit back and both ends up. This
  liveness check is the deadlock check. rumur also reports any state with no
  rule that can fire.
- Once faults stop, the ends enter training on a received training frame at
  most three times in all. A training loop breaks this bound within a few
  round trips, which the liveness check would find only after the whole
  state space.
- No end clears for a restart unless a core reset has happened.

The model leaves out data messages of five slots and the rule that keeps
them whole, the four slot positions of a frame, widths other than one and
width changes, training frames with more than one bit in error, the CRC
itself (a corrupted frame is always recognised), reserved type codes, the
registers and the exact timer values. With messages and a lane of only
three frame times the model no longer fits the time limit: a draft of it
explored 25 million states in 175 s, and its liveness proof was far from
done at 300 s. The long lane is therefore checked without messages, in
``link_training``. The 1024-cycle link-up timer expires only while
the far end waits in training for aligned frames that this end no longer
sends. In every other case the far end's ordinary frames arrive long before
the timer would expire, and they end the wait.

TX pipeline model
-----------------

``models/tx_pipeline.m`` steps one core cycle at a time through the stages of
the *Design plan* (Transmit path, Nak to replay). T0 grants a frame when a
credit and a free seq are there, T1 and T2 carry it, and T3 writes it to the
replay SRAM at its seq when the port is free. T4 selects a replayed frame
first, then a new one from T3, and an idle frame otherwise. T5 carries the
frame to the lane FIFO, one word a lane a cycle, so a frame takes one cycle
at x16 and two at x8. The replay path has its read address (edge 6) and read
data (edge 7) registers, and the SRAM port takes one access a cycle, the read
first.

The stalls are only those of the plan. The lane FIFO wait holds T5, T4 and
the replay read registers, and a full T4 holds T3. From the nak until the
replay's last read address has been used, T0 to T3 freeze. On an accepted
nak T4 and T5 drop what they hold, except at x8 a frame whose first word is
already in the lane FIFO. A nak that repeats the ack_seq of a replay already
started, with no ack since, is ignored.

Every cycle may bring an ack or a nak with any ack_seq of a frame that has
been on the lanes, a replay timeout, a credit return and a lane FIFO read
(about two cycles in three in the design). Both x16 and x8 are start states.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - sequence space, frames outstanding
     - 4, 3
     - 256, 255
   * - classes, credits
     - 1, 2
     - 4, 256 a class
   * - lane FIFO
     - 4 words, one lane for all
     - 4 words, 16 lanes in step
   * - widths
     - x16, x8
     - x16, x8, x4

The checks are these:

- Every granted frame is written to the replay SRAM before it can be
  replayed, and no entry is written while it holds an unacked frame.
- The replay never reads an entry that has not been written, unless an ack
  freed that entry while its read was on the way.
- No frame reaches the lane FIFO twice, or out of order, other than as a
  replay.
- At x8 the two words of a frame follow each other in the lane FIFO, so
  frame boundaries are never cut.
- No grant is made without a credit, the credit count stays in range, and
  the lane FIFO never overflows.
- Every state can reach one in which every granted frame has been on the
  lanes.

Covers confirm that a nak meets a frame in each of T0, T1, T2 and T3 (there
both unwritten and written), a new frame in T4 and T5, a replay under way and
half a frame in the lane FIFO, and that repeated naks are ignored.

The model leaves out x4, the frame contents (slots, CRC and the ack fields
inserted at T4), the four SRAM quarters, the TX queues and payload select,
grants of more than one slot, the tx_clk crossing of the lane FIFO pointers
and the receive side. With a 2-bit seq, a read of a freed entry could see a
later frame with the same seq. That cannot happen with 8 bits and 255
frames outstanding, so the check accepts any read of a freed entry.

Results
-------

One run of ``make model`` on this machine, with two verifier threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``link_message``
     - 3,387,124
     - 7,365,204
     - 134 s
     - no error
   * - ``link_training``
     - 21,877
     - 33,323
     - 2 s
     - no error
   * - ``tx_pipeline``
     - 280,428
     - 7,520,488
     - 69 s
     - no error

The times are wall times of the verifier, the liveness proof included.

Rules taken out
---------------

``make model-variants`` takes out one rule at a time. Each run below ended in
a counterexample. With two verifier threads the first error found can differ
from run to run. Where two runs stopped on different checks, both are named.
The ``link_message`` and ``link_training`` rows were run one at a time with
``make model MODELS=... MODEL_BREAK=...`` on the model of ``4c9d74d``. The
``tx_pipeline`` rows come from the last whole run of ``make model-variants``,
and that model has not changed since.

.. list-table::
   :header-rows: 1

   * - Switch
     - Rule taken out
     - Check that fails
   * - ``STALE_ACK``
     - replayed frames carry the current ack fields
     - ack_kind none after an ack
   * - ``NO_NAK_IGNORE``
     - a repeated nak is ignored during its replay
     - liveness
   * - ``NO_CREDIT_ONLY``
     - credit-only frames
     - liveness
   * - ``NO_RESTART``
     - a restart clears the link state of the far end
     - no training loop without an outside cause, or liveness
   * - ``NO_TRAINING_TAIL``
     - training frames are ignored until the far end is heard (run without
       retraining faults, to stay within the time limit)
     - liveness
   * - ``NO_RESTART_ECHO``
     - the restart echo (see *Findings*)
     - none since the epoch and echo rule (see below), so it is not in
       ``make model-variants``
   * - ``NO_EPOCH``
     - the exit waits for a frame that echoes our epoch, and the count of
       aligned frames sent starts again when the echo changes
       (``link_training``)
     - no training loop without an outside cause
   * - ``LANE0_FLAGS``
     - restart, aligned, epoch and echo are taken from all 16 markers
       (``link_training``)
     - restart without a core reset
   * - ``NO_FREEZE``
     - T0 to T3 freeze during the replay
     - frame sent out of order other than as a replay
   * - ``READ_UNWRITTEN``
     - the replay reads only entries that hold their frame
     - replay read of an unwritten entry
   * - ``READ_WAITING_T3``
     - the replay stops at the oldest frame held in T0 to T3 (see below)
     - frame sent twice other than as a replay
   * - ``DROP_STARTED_FRAME``
     - at x8 a frame with a word in the lane FIFO is completed
     - frame boundary cut in the lane FIFO

The traces, in short:

``STALE_ACK``
  B's frame 0 to A is corrupted. B accepts A's frames 0 and 1 and acks them,
  and A naks. B replays its frame 0 as stored, with ack_kind none from before
  B had accepted anything, and A sees none after an ack. With a full window
  a stale ack_seq would instead free frames that the far end never received.

``NO_NAK_IGNORE``
  A frame from A to B is lost. B naks in every frame until the replayed
  frame arrives, and every nak restarts A's replay and drops the replayed
  frame from A's select and stripe stages, so the replay never leaves.

``NO_CREDIT_ONLY``
  Both ends send their messages, and the fabric frees the slots only after
  the last of them. Neither end has payload left, so the credits for those
  slots never leave and the remote counts never come back to the queue size.

``NO_RESTART``
  A takes a core reset and B keeps its link state. A sends restart = 1 and
  waits for aligned frames that carry it, which B never sends because it
  never clears, so the link stays in training.

``NO_TRAINING_TAIL``
  After a core reset the ends leave training one frame time apart. Each end
  takes the other's last training frames for a new training and goes back
  into training, so the link bounces between up and training for ever.

``NO_RESTART_ECHO``
  See *Findings*. Before the epoch and echo rule it failed the check of
  remote credits within the far end's free slots, or of a credit return
  beyond the queue size. With the rule it ran to its end with no error
  (3,397,062 states, 133 s). We have not traced why. A likely reason is
  that the restarting end's epoch is 0 after its reset while the far end's
  older frames echo 1, so it cannot leave on them and stays in training
  until the far end has taken its restart frames. The epoch is one bit, and
  two trainings before the reset would let them match again, which takes
  more faults than the model allows. The restart echo therefore stays.

``NO_EPOCH``
  See *Findings*. B retrains, both ends train, and A retrains in the frame
  time after it hears B's first ordinary frame. B's link-up timer expires,
  B takes A's new training frames, leaves on A's aligned frames from the
  training before, and so on. Once the faults stop, the ends enter training
  four times in 23 frame times. With one frame on the lanes instead of
  eight the same switch finds no loop.

``LANE0_FLAGS``
  B retrains, and nine frame times later one of A's training frames reaches
  B with the restart bit of lane 0's marker flipped. B clears its link state
  for a restart that no end has made.

``NO_FREEZE``
  A nak arrives with frame 0 written in T3 and frame 1 behind it. The replay
  read of 0 takes the port, so frame 1 is not written, but it moves on to T4
  and reaches the lane FIFO before the replayed 0.

``READ_UNWRITTEN``
  A nak arrives in the cycle in which frame 0 is granted. The replay runs up
  to the next seq to grant and reads entry 0 before T3 has written it.

``READ_WAITING_T3``
  See *Findings*. The first trace is the one shown there.

``DROP_STARTED_FRAME``
  At x8 a nak arrives with the first word of an idle frame in the lane FIFO.
  The stripe stage drops the second word, and the next frame's first word
  follows the first word of the idle frame.

Findings and decisions
----------------------

**A written frame held in T3 was sent twice (fault in the plan).** At x16
frame 0 is granted while the lane FIFO is full of idle words, so T5 and T4
wait and frame 0 waits in T3. In the cycle of a nak T3 writes frame 0, which
the port allows, because the replay read takes the port only from edge 6.
The plan's rule reads every written entry, so the replay reads and sends
frame 0. When T0 to T3 resume, frame 0 leaves T3 as a new frame and goes out
a second time, behind its own replay. The trace is: grant 0, three cycles to
T3 with the FIFO full, nak with ack_seq 3 (nothing accepted), replay reads 0,
T4 selects replayed 0, then T4 selects new 0. The far end discards the second
copy and enters the nak state, so no data is lost, but every such nak costs
a further replay. We decided that **the replay ends at the oldest frame still
held in T0 to T3, written or not, and that frame and those behind it follow
the replay as new frames.** The end is the next seq to grant less the number
of frames in T0 to T3, because they hold consecutive seqs. The *Design plan*
(Nak to replay) should say so in place of "the replay reads only entries that
have been written", and the *Interface specification* is not affected. The
bench case is a nak at x16 and x8 while a frame waits in T3 behind a full
lane FIFO, with the check that no frame is sent twice except as a replay.

**Acks during a replay.** An ack that frees frames ahead of the replay read
pointer moves the pointer to the oldest outstanding frame, so the replay
skips frames that the far end already holds. A read already on the way to a
freed entry goes out, and the far end discards it as a duplicate. The
message model checks the same rule at frame level.

**Acks only from accepted frames.** The ack fields of a discarded sequenced
frame are not used, as the *Interface specification* states. The models
deliver every message exactly once with that rule, and the frames that the
far end discards while it is in the nak state carry nothing that is lost.

**A lost last training frame.** If the last aligned training frame of one
end is lost, that end is up while the far end waits in training for ever for
an aligned frame. Only the link-up timer of the first end (1024 core cycles)
ends this, by letting it take the far end's training frames as a new
training. An earlier version of the message model, in which the timer could
not expire while the far end was still in training, failed its liveness
check on exactly this case. The timer is therefore a requirement and not
only a guard.

**A core reset during training went unnoticed by the far end (fault in the
specification).** Both ends train without restart, here because B's lane
was reset, and B has already received A's aligned training frames. A then
takes a core reset and sends training frames with restart = 1. B meets its
exit conditions on A's aligned frames from before the reset, leaves training
and takes A's restart frames for A's training tail, so it never clears. A
leaves training on B's last aligned frame and returns its whole free space
as credit, so B's remote count rises above A's free slots. B's stale
sequence numbers and acks would follow. The trace is: B retrains, A follows,
B receives an aligned frame from A, A takes a core reset, B leaves training,
A leaves training, B accepts A's frame 0 with a credit return while A's
queue still holds B's slot, and B's remote count reaches 2 with one slot
taken (another run stopped on the credit return that lifts it to 3). We
decided on three rules, which the model holds:

- An end that clears its link state for the far end's restart sends
  restart = 1 in its own training frames until it leaves training.
- An end that sends restart = 1 counts only aligned frames that carry
  restart = 1 towards leaving training. It therefore comes up only after
  the far end has cleared.
- An end clears once per restart, and then ignores restart frames until it
  has heard the far end with an ordinary frame or its link-up timer has
  expired, as the *Interface specification* already says. Without this the
  echoed restart frames of one end would clear the other again.

The *Interface specification* (Training, width and restart) should add the
first two and define the restart bit of the marker as "the sender has been
reset or has cleared for the far end's restart". The bench case is a core
reset of the block while both ends train after a lane reset, at the moment
when the far end has received the block's aligned frames.

**Stale aligned frames could keep both ends in training (fault in the
specification).** With a lane of several frame times, an end that enters
training again just after coming up still receives the far end's aligned
training frames from the training before. It leaves on them, comes up,
hears the far end's few ordinary frames, and then takes the far end's next
training frames, sent because the far end saw its own, as a new training.
The far end does the same a few frames later, and without any further
fault the ends keep entering training in turn. The message model had missed
this because its frames were only two frame times on the way. We decided
on the epoch and echo marker bits: each end toggles its epoch at every
entry into training, echoes the far end's epoch, and leaves only on an
aligned frame that echoes its own epoch, after sending aligned frames that
carry the current echo. The bench case is a RETRAIN written just after the
block comes up, with the lane skews and far-end receive delay that make the
round trip long.

**A single bit error forged a restart (fault in the specification).**
Markers carry no CRC, and the restart bit was taken from lane 0's marker
alone, so one flipped bit in one training frame cleared the link state of
both ends and lost messages. Restart, aligned, epoch and echo are now taken
from all 16 markers of a frame, so a single error can only make the frame
count for less. The bench case is a far-end retrain in traffic in which one
training frame carries lane 0's marker with the restart bit flipped.

No other fault of the specification was found at these sizes.

Bench cases
-----------

Each counterexample is a case for the testbench of the *Test plan*:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - nak while a frame waits in T3 behind a full lane FIFO, x16 and x8
     - ``replay``
   * - nak in every frame until the lost frame arrives
     - ``replay``
   * - replayed frame after the receiver has acked, ack fields current
     - ``replay``
   * - core reset at one end with no traffic after it, credits returned
     - ``resets``, ``credits``
   * - core reset of the block while both ends train after a lane reset
     - ``resets``
   * - last aligned training frame lost after a restart
     - ``resets``
   * - training tail seen after leaving training
     - ``resets``
   * - nak with half an x8 frame in the lane FIFO
     - ``replay``
   * - RETRAIN just after the block comes up, long round trip
     - ``classes``
   * - restart or aligned bit flipped in one marker of lane 0
     - ``restart_in_training``
