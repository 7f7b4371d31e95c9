Design plan
===========

``isl_link`` is the link layer of one x16 inter-socket coherent link, both
directions, built flat in ASAP7 as one level. The SerDes PHY's 16 lanes meet it
on the south edge and the die fabric on the west edge. On the receive side it
collects 32-bit lane words into 512-bit frames, checks their CRC and sequence
number, and hands the slots to the fabric through four per-class queues. On the
transmit side it queues fabric slots by class, packs them into frames under
credit control, adds the header and CRC, keeps each frame in a replay buffer
until the far end acknowledges it, and stripes the frames over the lanes. At x16
each direction carries one frame per lane-clock cycle.

The ports, registers, frame and message formats, and the credit, replay,
training and restart rules are those of the *Interface specification*. This
plan says how the block is built to meet them.

The SRAM sizes, pins, timing and power used below come from the kit's abstract
SRAM models (``fakeram7_64x256`` and ``fakeram_256x128``), so every figure that
rests on them is an estimate and is marked (est.).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock domain
     - Copies
     - Region
     - Cells (est.)
     - Cells (synth-453c693)
   * - Input registers, marker detection, elastic buffer write side
     - ``rx_lane``, ``rx_eb``
     - ``rx_clk_i``
     - 16
     - lane band
     - 12,000
     - 11,244 (both sides of ``rx_eb``, RTL of 453c693)
   * - Elastic buffer read side, deskew (8-word delay per lane)
     - ``rx_eb``, ``rx_deskew``
     - ``core_clk``
     - 16
     - lane band
     - 10,000
     - 9,759
   * - Frame assembly by width, CRC check in fifteen partial remainders,
       header and sequence check
     - ``rx_frame``
     - ``core_clk``
     - 1
     - frame band
     - 8,000
     - 10,261 (736 of them in ``rx_align``)
   * - Slots to the class queues
     - ``rx_unpack``
     - ``core_clk``
     - 1
     - centre
     - 5,000
     - 3,890
   * - RX queues (two ``sram_64x256`` each) and the drain to ``fab_rx``
     - ``rx_queue``, ``rx_drain``
     - ``core_clk``
     - 4 + 1
     - RX bank, fabric channel
     - 7,000
     - 36,641
   * - ``fab_tx`` into per-class staging, queue credits to the fabric
     - ``tx_ingress``
     - ``core_clk``
     - 1
     - fabric channel, north half
     - 5,000
     - 1,430
   * - TX queues (two ``sram_64x256`` each, head entry registers)
     - ``tx_queue``
     - ``core_clk``
     - 4
     - south row, either side of the centre
     - 5,000
     - 31,839
   * - Credit-checked slot grant, payload select, header fields
     - ``tx_pack``
     - ``core_clk``
     - 1
     - centre, arbiter at its north end
     - 5,000
     - 2,773
   * - CRC and TX frame select (new, replayed or idle)
     - ``tx_crc``
     - ``core_clk``
     - 1
     - centre
     - 5,000
     - 12,323
   * - Replay buffer (four ``sram_256x128``), ack, nak and timeout
     - ``replay``
     - ``core_clk``
     - 1
     - replay group, control in the centre
     - 3,000
     - 1,107
   * - Stripe and lane FIFO write side
     - ``tx_stripe``, ``tx_lane_fifo``
     - ``core_clk``
     - 1 + 16
     - frame band, lane band
     - 6,000
     - 1,569
   * - Lane FIFO read side and ``tx_data`` registers
     - ``tx_lane_fifo``
     - ``tx_clk``
     - 16
     - lane band
     - 2,000
     - 8,580 (both sides)
   * - Training, width and restart control, register port, registers
     - ``link_ctrl``, ``reg_port``, ``csr``
     - ``core_clk``, ``reg_clk``
     - 1
     - centre, register strip
     - 3,000
     - 3,685

The estimates sum to 76,000 synthesized cells. Synthesis of the RTL of
commit ``453c693`` gives 135,456 (run ``synth-453c693``, ``make unit-cells``),
of which 355 in the transmit path's own synchronizers and registers and the
reset synchronizers, outside the rows. Budgets (Cells) gives the reason for
the difference. SRAMs, clock gates, synchronizers
and reset synchronizers are used only through their wrappers (``sram_64x256``,
``sram_256x128``, ``clock_gate``, ``sync_2ff``, ``reset_sync``,
``reset_sync_copies``). ``rx_path``
holds the receive units and ``tx_path`` the transmit units. ``link_ctrl``,
``reg_port``, ``csr`` and the two top-level reset synchronizers sit beside them
in ``isl_link``.

Receive path
------------

Each lane registers ``rx_data`` and ``rx_valid`` at its pins on ``rx_clk_i``,
looks for marker words, and writes every valid word with its marker flag and
its alignment marker flag (frame count 0, word position 0) into an 8-entry
elastic buffer. The entry and the Gray-coded write pointer change on the same
edge. The core reads a lane as soon as its synchronized write pointer shows
data, so a buffer holds about three entries in normal running. Lane skew is
removed in the deskew stage rather than in the elastic buffer, because 8
entries would not cover 5 words of skew on top of both synchronizers.

Counted in core cycles from the edge that reads a frame's last word out of the
elastic buffers, at x16:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Region
   * - 0
     - elastic buffer read data
     - lane band
   * - 1
     - column release
     - centre of the lane band
   * - 2
     - deskew output
     - lane band
   * - 3
     - frame register
     - frame band
   * - 4
     - fifteen CRC partial remainders (one a frame word, beside its lane),
       header, marker and frame count compares, marker flags of each group
       of four words
     - frame band
   * - 5
     - CRC remainders XORed and tested for zero, training frame and its
       marker flags decoded
     - centre
   * - 6
     - sequence check, frame accepted, ack fields and credit return decoded
     - centre

The release of a column is a register. It is decided in the cycle after
edge 0 from three flags that every lane registers a cycle ahead (one word
held, two words held, the alignment marker held at the head), using the
elastic buffer's flag for the word it delivers next. That flag is the
alignment marker flag stored with the word, so the crossing path from the
lane-side storage to the flag register is the read select and a few gates.
The gather of these flags spans the lane band, so it starts at flops and runs
in groups of four neighbouring lanes. This costs one cycle. A lane whose
deskew is full also drops its marker flag a cycle before it must give the
marker up, so that no column is released with a marker that is gone. The
deskew therefore holds eight words: five of skew, one of synchronizer
jitter, and one for each of these two cycles with some margin. With seven, a
lane five words late at the pins missed the release (bench ``widths`` on
the RTL of 0527a65). A lane that gives up its marker drops the words behind it as
well, so the next attempt starts with room for the whole skew. The frame
register takes the deskew outputs without a transport register, because at
x16 each word comes from the lane below it.

At x8 and x4 the frame register collects two or four words first. After edge 6
the accepted frame goes three ways. The slots go to ``rx_unpack``, which steers
them by type code and count into the class queues, and ``rx_drain`` offers them
to the fabric. The ack fields go to the replay control and the credit return to
``tx_pack``.

``rx_drain`` takes up to three slots a cycle from the queue heads, and a slot's
credit is freed in the cycle of its take. The choice, the takes and the
class limits (for each class the lower of its head slots and its fabric
credit) form a loop of one cycle, so the drain keeps its own count of each
queue's head slots beside the choice. The queues sit across the die from the
drain, so each queue registers the take beside it and consumes it a cycle
later. The count therefore runs one take ahead of the queue. The slots that a
queue loads into its head are registered beside the choice as they arrive and
join the count in the next cycle. The class limits are registers too: the
drain forms each next limit for every count of added slots (none to three or
more), and the arriving count picks one, so the wire across the die ends one
select before a flop and the choice starts from the limits.

With each take the drain sends the channel of the class's first slot. In the
next cycle the queue has consumed the take before, so the slots of this take
are its oldest head positions, and channel k reads position k minus that first
channel into a word register beside the queue. For example, a take of two
starting at channel 1 puts positions 0 and 1 on channels 1 and 2. In the cycle
after that the class words meet in the ``fab_rx`` channel registers, so a slot
is offered on ``fab_rx`` three edges after its take. The late read always
finds the slot, because an entry emptied by a take is refilled one cycle later
at the earliest.

``fab_rx_ready`` lands in a port register at the pins, and the oldest set
goes to the channel registers only when that register shows every channel
of the set ready. The set then shows on ``fab_rx_valid`` two cycles after the
ready that let it go, which is the ready-to-valid rule of the *Interface
specification*, and the fabric takes it whatever its ready is by then. The
channel registers therefore never hold a set, and a set that cannot go waits
in one of two skid registers or stays in the class word registers. A new
choice is made only while the skid registers, the class words and the choice
on its way to the queues hold fewer than three sets. If no set moves from
then on, the choice on its way lands in the class words and the older sets
fill the two skid registers, so nothing is overwritten. The cycle that the
ready register adds falls on the fabric, which must take two more cycles of
slots after it lowers ready, so the drain needs no third skid register. With
ready high, a set still goes out every cycle, as before.

At a restart the credits waiting to be returned become the free slots of
each receive queue (*Interface specification*, Restart). The drain's
``rx_slots_freed`` register carries each take to ``tx_crc``, where it joins
the waiting counts in the next cycle. ``rx_unpack`` also keeps a free count of
each class for its overrun check, but it takes the freed slots through one
more register, because the drain sits at the far side of the queues, and so
counts a slot a cycle after ``tx_crc`` does. Loaded at the restart, that
count would miss the last two takes before it, one still in that register
and one reaching ``tx_crc`` in the restart's own cycle, and their credits
would never come back. ``tx_crc`` therefore keeps its own free count
of each class. It adds ``rx_slots_freed`` in the same cycle as the waiting
counts and subtracts the slots that ``rx_unpack`` takes up (its
``rx_slots_filled`` register, three bits a class, 5 for a committed data
message) a cycle later. The restart loads the count's next value into the
waiting counts. A slot taken before the restart's cycle is then part of the
loaded value, and one taken from that cycle on joins the waiting counts
afterwards, so each credit comes back once. The late subtraction is safe
because a restart follows the training frame that asks for it by two cycles
and no frame after that one is accepted.

The slots still held at the restart are those in the queues, their staging
and head registers, and the complete data messages in the ``rx_unpack``
buffer. Slots already taken and waiting in the drain's class words or skid
registers are no longer held, because their credits were freed at the take.
A partial data message is dropped at the restart and was never taken from
the count. For example, with 40 responses in the queue and the drain taking
three a cycle, a restart in cycle c after five takes loads 256 - 40 + 15 =
231 response credits, and the 25 responses taken from cycle c on return
theirs afterwards.

Transmit path
-------------

``tx_ingress`` takes up to three slots a cycle from ``fab_tx`` and sorts them by
class into each queue's write staging. Each TX queue grants the fabric its
credits on ``fab_tx_credit_*`` (see Queues). A frame is then built in seven stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - T0
     - slot grant: credit check, grant of up to four slots, credit decrement,
       seq assigned
   * - T1
     - payload select from the head entries
   * - T2
     - header fields, CRC partial remainders of each 56-bit half slot
   * - T3
     - CRC complete with the header, replay SRAM write at address seq
   * - T4
     - TX frame select (new, replayed or idle), current ack fields inserted with
       the CRC correction
   * - T5
     - stripe transport to the lane band
   * - T6
     - lane FIFO write

We insert the ack fields at T4 rather than T2 so that every frame, new or
replayed, leaves with the receiver's ack state of that cycle. The CRC is fixed
up by XOR with the CRC of the header change, as described in the *Interface
specification* (The link frame). The four replay SRAMs hold one frame an address
(four 128-bit quarters), and each takes one access a cycle.

A CRC-32 over 480 bits takes about eight XOR levels, more than one stage
holds beside the wires of a 448-bit bus. We therefore split it at the T2
register. Each half slot reduces to its own 32-bit remainder, and T3 adds
these eight, the header's share (seq field and credit return) and the initial
value's share. The header is added in T3 because its credit return is chosen
late in T2. The constant header fields are not stored in T2 and T3.

Each lane FIFO has four entries. On the ``tx_clk`` side all 16 lane FIFOs
start reading on one strobe and then read every cycle, at every width. Only the
storage and ``tx_data`` registers of idle lanes are gated, so a lane that
rejoins at an upshift is already in step with the others.

The stripe stage writes a column when every lane shows room by its registered
space flags, which see the read pointer one synchronizer sample late. All 16
lane FIFOs are written on one enable and read on one strobe from one reset, so
their pointers are the same in every cycle, and the flags are taken from the
synchronizer of lane 8 alone, near the tx_clk entry. The flags and the write
enable back to the lanes then start from registers, because together they
cross the lane band twice in one cycle. A slot that the tx side frees is
written again at most four core edges later (2.7 ns), and the word reaches the
tx side within the 0.5 ns crossing bound, so it is there before the tx side
comes back to that slot four ``tx_clk`` cycles (4 ns) after it freed it. This
loop must not grow. A cycle more would leave the FIFO a word emptier in normal
running, and at x16 it would then run dry in a replay turnaround.

Every lane still checks its own synchronized read pointer against the five
pointers that are legal for its write pointer, and registers the result
beside the synchronizer before the errors of the lanes are combined.

Nak to replay
-------------

A nak is decoded at edge 6 of the receive path. At x16, with no other replay
under way, the replayed frame reaches the lanes as follows:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 7
     - replay address at the SRAMs
   * - 8
     - replay read data
   * - 9
     - TX frame select, current ack fields and CRC correction
   * - 10
     - stripe transport
   * - 11
     - lane FIFO written
   * - 12
     - lane FIFO written after one cycle of FIFO wait

The tx side takes one word a lane per ``tx_clk`` cycle (1.0 GHz against
1.475 GHz), so the core finds room in a lane FIFO on about two cycles in three
and may wait one cycle. Edge 12 is at the limit of the 12 cycles of the
*Interface specification*. The spare cycle that the plan kept for placement
went to the registered column release (Receive path).

Three rules keep the path this short:

- On an accepted nak the select and stripe stages drop what they hold (idle
  frames, and sequenced frames that the replay sends again), so nothing sits
  ahead of the replayed frame. At x8 and x4 a frame of which a word is already
  in the lane FIFOs is completed first, so frame boundaries on the lanes never
  move.
- T0 to T3 freeze on the nak, and the replay read takes the SRAM port at edge 7
  ahead of any write. Frozen stages keep their contents, so nothing granted is
  lost.
- The replay ends at the oldest frame still held in T0 to T3, written or not.
  That end is the next seq to grant less the number of frames in T0 to T3,
  since they hold consecutive seqs. A frame that T3 wrote in the cycle of the
  nak would otherwise be read by the replay and then leave T3 a second time as
  a new frame. After the replay, T0 to T3 resume and their frames follow it in
  sequence order.
- An ack that frees frames ahead of the replay read pointer moves the pointer
  to the oldest outstanding frame. A read already on its way goes out, and the
  far end discards it as a duplicate.

A sequenced frame that the select or stripe stage drops on a nak has never
been on the lanes, so its copy from the replay is its first sending and must
count in ``TX_FRAMES``. The stripe stage therefore does not count by where a
frame comes from. Frames reach the lane FIFOs in seq order from the oldest one
never written, because a nak drops nothing behind a frame it lets through and
the replay reads up to the last frame issued. One register holds the seq of
that oldest unwritten frame. A sequenced frame whose last column is written
counts as new when it comes from T3 or carries that seq, and as replayed
otherwise. The register returns to 0 at a restart with the sequence numbers.
For example, if the far end naks frame 37 when frames up to 52 have been
written to the lane FIFOs and frame 53 is dropped in the select stage, the
replay sends 37 to 53, and 16 frames count as replayed and one as new. A frame
counts as sent once it is written to the lane FIFOs.

A transmit reset can still keep a written frame off the lanes, by emptying the
lane FIFOs or because the frame is written while their core side is in reset.
The replay then writes that frame again as a repeat. The stripe stage keeps a
count of such frames (``replays_owed``, four bits, held at 15 when full), and
a replayed frame written while the count is above zero lowers it instead of
counting. Frames written while the FIFOs' core side is in reset raise it
directly. For the emptied frames the stage keeps one bit for each of the last
four columns written, set where a sequenced frame ended. In the first cycle in
which the FIFOs' core side is in reset (the synchronized ``tx_alive`` low) it
keeps only the bits of the columns not yet read, which the space flags of lane
8 give, and adds them to the count in the next cycle. The read pointer does
not move at the ``tx_clk`` edge at which ``tx_active`` and ``tx_alive`` fall,
so its last move comes a cycle before ``tx_alive`` falls. The last pointer
value therefore crosses within the 0.5 ns bound before the reset does, and
the flags show exactly the words not sent.
For example, if a transmit reset empties frames 154 to 157 and the link sends
158 to 168 as new frames after training, the replay of 154 to 168 that the
far end's nak starts counts 4 frames in neither counter and 11 as replayed.
A restart clears the count along with the sequence numbers.

A nak that repeats the ack_seq of a replay already under way is ignored (see
*Interface specification*, Acknowledgement and replay). The far end naks in
every frame until the lost frame arrives, about once every 1.5 core cycles at
x16, and acting on each nak would drop every replayed frame at edge 9 or 10.

Link control
------------

``link_ctrl`` holds the training state, the restart flag and the width. Its
inputs from the receive path are registers at edge 6, and every output it
sends across the block comes from a register.

The training frame's flags are reduced from all 16 markers in two steps, so
no gate spans the frame band. At edge 4 each group of four neighbouring words
registers six flags: restart all set, aligned all set, and epoch and echo
each all set or all clear. At edge 5 the four groups are combined in the
centre, and a frame whose markers disagree on epoch or echo is marked as not
agreeing. The flags reach link control at edge 6, as the restart and aligned
bits of lane 0 did before, so no cycle is added.

The epoch bit toggles on the edge at which training starts, and the echo bit
takes the epoch of each agreeing training frame. Both go to the frame select
with the restart and aligned flags. The exit counts 12 aligned training
frames written to the lane FIFOs, 8 for the *Interface specification* and 4
for frames already in the transmit pipeline when the aligned flag rose or the
echo changed, and the count starts again at each change of the echo.

The transmit width is compared with ``CONTROL.WIDTH`` in a register, because
the two sit at opposite ends of the block, so the compare is a cycle late.
The width request pulse from the register block, which is there in the cycle
of the write, holds off the exit in that cycle. Without it a width written in
the cycle of the exit would be taken by ``tx_width`` on the edge at which
training ends, and the link would come up at that width untrained. A RETRAIN
in that cycle delays the exit by one cycle and has no other effect.

Port registers
--------------

Every fabric port meets a ``core_clk`` register with no logic between, and
every ``tx_`` output leaves a ``tx_clk`` register in its lane's transmit
lane FIFO, which the lane region of the floorplan holds (*Interface
specification*, Port registers). Before this, sign-off timing of the ECO
layout missed setup at 253 endpoints, worst by 49.8 ps from
``fab_rx_ready[1]`` through the drain's move logic to its read valid
register, and the 16 ``tx_active`` bits came from one synchronizer stage
through a gate each, with -12.9 ps of output setup at ``tx_active[10]``
(signoff-479-834e520). The changes, port by port:

.. list-table::
   :header-rows: 1

   * - Port
     - Before
     - Now
   * - ``fab_rx_ready``
     - straight into the drain's move logic, valid registers and clock gate
       enables
     - a port register, on whose value the drain moves a set, so
       ``fab_rx_valid`` follows the ready-to-valid rule
   * - ``fab_rx_valid``
     - channel valid register ANDed with a reset copy
     - the channel valid register, cleared from the synchronizer's second
       stage, which shows each set for one cycle only
   * - ``fab_rx_data``
     - channel word register, held while the fabric stalled
     - channel word register, loaded only with a set that moves
   * - ``fab_rx_credit_*``
     - port register
     - unchanged
   * - ``fab_tx_valid``
     - port register with a synchronous reset
     - port register with no reset, and the routing ignores a slot taken
       while ``fab_tx_ready`` was low
   * - ``fab_tx_data``
     - port register
     - unchanged
   * - ``fab_tx_ready``
     - one reset copy for all three bits
     - one reset copy for each bit
   * - ``fab_tx_credit_*``
     - queue credit register ANDed with a reset copy
     - the queue credit register, cleared from the synchronizer's second
       stage
   * - ``tx_active``
     - lane register ANDed with the shared transmit side reset
     - the lane register, which takes that reset at its D input
   * - ``tx_data``
     - lane register
     - unchanged

Synthesis keeps every register as the RTL writes it (``tools/README.rst``),
so the 16 ``tx_active`` registers, equal at x16, stay apart: synth-a38f69a
has one in each lane FIFO, and each drives its pin through the inverter that
every port needs, because the flops that synthesis uses have only an
inverted output. The registers that drive ``fab_tx_ready``, ``fab_rx_valid`` and
``fab_tx_credit_*`` clear synchronously. An asynchronous clear would need the
library's set/reset flop, which has no scan twin and which synthesis leaves
out. The pins therefore keep their reset timing of before at the core reset,
and ``tx_active`` falls one ``tx_clk`` edge later than before at a transmit
reset (*Interface specification*, Clocks and resets).

The port changes add 4 flops to the synthesized netlist: the three
``fab_rx_ready`` port registers and the copy of ``fab_tx_ready`` that tells
the ingress routing whether a slot was taken while ready was high. The two
reset copies that gated the credits and ``fab_rx_valid`` became the second
and third ``fab_tx_ready`` copies. The deskew report (*Interface
specification*, Lanes that cannot be aligned) adds 141 more: 32 in the
lanes, 56 in ``rx_align`` and 53 in ``csr``. The eighth deskew word adds 560
flops (34 and a fill bit in each lane) and 16 clock gates.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Clock gates
     - Clock missed by, synthesis estimate of the layout
   * - synth-453c693, before
     - 135,456
     - 44,305
     - 513
     - 86 ps
   * - synth-a38f69a, port registers, deskew report, eight deskew words
     - 136,769
     - 45,010
     - 529
     - 4 ps

The estimate's latest path in synth-a38f69a runs inside the drain's choice,
from its round-robin register to a class limit register. The estimate moves
by tens of ps between nearly equal netlists. The RTL of 75b3d7e, with the
port registers and a first deskew report but seven deskew words, gave
136,810 cells and a miss of 43 ps with ideal clocks (0 ps with the clock
trees), and that of 6df3375, which differs from it only in how the credit
register's clear is written, 136,629 cells and 0 ps.

Credit loop
-----------

The remote credit counts (9 bits a class, in slots), the message boundaries in
each TX queue's head entry and the slots left of a data message in progress
form a loop, because every grant depends on the counts that the last grant
left. We close it in one register stage, T0. ``tx_pack`` registers the credit
return of each accepted frame beside the counts, and in one cycle adds it,
checks each class's count against the slots it would grant that class, grants
up to four slots and stores the new counts. With two stages each grant would see counts one cycle old, and
``tx_pack`` would either grant beyond its credit or grant only every other
cycle.

While T1 to T3 hold frames the link stays busy, so the grant waits for four
slots rather than send a part frame in the place of a full one. Waiting
credits likewise go out in a frame of their own only once T1 to T3 are empty.
A frame that is not full therefore leaves only when the link would otherwise
run out of frames.

To keep T0 short, the arbiter, the counts and the head descriptors sit together
in the centre, between the west and east TX queue units. Beside each count
``tx_pack`` also keeps the results of the compares that the grant needs (more
than 0 to 3 slots, and for data at least five more than the rest of a message
in progress). They are formed from the new count for every number of slots the
grant may take, and the grant only picks one, so the check starts from
registers. Whether the grant register is free depends on the frame select and
is known only late in the cycle. Every next count, flag and window position is
therefore formed for a grant, for a discard and for neither, and the advance
only selects one. The frame select keeps flags of the frame it holds (free, at
its last column, sequenced at its first column), so the advance itself comes
from registers through a few gates. The 448-bit payload follows
a cycle later through the payload select (T1), outside the loop. A data message
is granted only when all five of its slots are in the queue, five data
credits are held and the entry after the head is at hand, so it never stops
halfway, nothing comes between its slots, and its rest never holds up a
frame while the head waits for an SRAM read.

The block's own share of the credit round trip is budgeted as follows, from a
frame's last word at the lane pins to the frame carrying its credit being
written to the lane FIFOs, with the fabric taking slots at once:

.. list-table::
   :header-rows: 1

   * - Segment
     - Core cycles
   * - Input register and elastic buffer write (2 ``rx_clk`` cycles), write
       pointer synchronizer with its phase
     - 6
   * - Edges 0 to 6
     - 6
   * - ``rx_unpack``, queue staging, bypass to the head registers
     - 3
   * - ``rx_drain`` choice, class word read, ``fab_rx`` channel register
     - 3
   * - Slot freed to credit waiting in ``tx_pack``, through a register in
       ``rx_unpack``
     - 3
   * - Wait for the next grant at x16, behind the frames in T1 to T3
     - 5
   * - T0 to T6
     - 6
   * - Total
     - 32

The *Interface specification* (Credits) bounds this share at 40 cycles, which
leaves 8 cycles for transport registers and arbitration. The far end's share
is given in the *Integration notes*.

The port registers leave this total at 32. The ``fab_rx_ready`` register
works beside the drain's path rather than in it. With the fabric taking slots
at once its ready stays high, and a set goes from its take to the channel
register in the same three edges as before. A slot's credit still leaves the
drain in the cycle of its take, and ``fab_rx_credit_*`` had its port register
already. The bench measures 31.8 cycles, as before (bench ``workload`` on
the RTL of a38f69a). A fabric that lowers its ready stops the slots two
cycles later, where before it stopped them in the same cycle.

Queues
------

Every class has an RX queue and a TX queue. A queue holds 64 entries of four
slots, the 256 slots of one class's credit. An entry is 512 bits, split over
two 64x256 SRAMs that share one address, so a queue makes one entry access per
core cycle, a read or a write. A class streamed through its SRAMs needs a write
and a read per entry and so sustains 1.475 / 2 = 0.74 entries/ns each way, or
2.95 slots/ns (330 Gb/s of payload). One class alone at full rate needs
4 slots/ns, which the SRAMs cannot give.

Each queue therefore passes an entry straight from its write staging to its
head registers while the queue is empty. A class that is drained as fast as it
arrives then makes no SRAM access at all, and the SRAMs fill only while the
drain side stalls. Traffic in which no class exceeds 2.95 slots/ns runs at full
rate through the SRAMs alone.

An RX queue has three head registers. A full entry leaves staging in the
cycle after it fills, and in that cycle it goes to the head if the head has
room after the take that the queue consumes then, or to the SRAMs otherwise.
The choice is left to that cycle because a class drained at full rate can
show three head entries a cycle earlier, when the take that frees one is not
yet registered in the queue. This happens with data, which reaches the queue
in bursts of up to four slots a cycle as whole messages leave the
``rx_unpack`` buffer. An entry sent to the SRAMs then would keep the class in
its SRAMs, at 2.95 slots/ns, for as long as it streams.

An RX queue moves a partly filled entry to its head only when the head is
about to run dry, that is once it holds a single entry of at most three slots
and no load is on its way. The test counts the last take but not the current
one, which the queue has not yet registered.

A TX queue shows ``tx_pack`` its whole head entry and the rest of a message in
progress, so one cycle can grant four slots of a single class (four requests,
for example). The SRAMs are never read in a write cycle.

Behind its two head registers a TX queue has a staging register for the entry
being filled and two spare registers. An entry that completes behind the head
is copied to a spare and written to the SRAMs from there a cycle later, so the
SRAM inputs come from registers. The copy goes to a spare that holds neither
the next entry nor the one after. When both are held, the copy overwrites the
entry after the next one, which is then read back from the SRAMs, unless the
window moves in that cycle. The next entry then goes into the head and its
spare takes the copy, so the window advance steers the spare clock enables as
it does those of the head. The head refills from staging or a spare
when the entry is there, and from the SRAM read data otherwise. A read that
would replace the next entry in the read data waits until the head has moved,
which keeps the late head advance out of the SRAM enable. A class drained
from its SRAMs alone so moves its head every other cycle, 2.95 slots/ns.

The data queue has a keep register beside its SRAM read data. Its reads do not
wait for the head: when the read data holds the next entry and the head does
not move, the keep register takes that entry, and the head refills from it.
The SRAM enable still comes from registers alone. Data drained from its SRAMs
can so move its head every cycle in which no write is pending, which the link's
0.67 entries a cycle need. Without it, data that had spilled while the other
classes sent streamed at 12 slots in 6 cycles once they stopped, and because
the fabric kept writing at the link's rate, the writes took read cycles and the
queue stayed in its SRAMs. The register adds 448 flops and a clock gate to the
data queue.

Each TX queue grants the fabric its credits and counts them until their slots
leave the queue. The outstanding credits are held to a registered ceiling, and
each cycle the queue grants what is left below it, up to four. While its class
cannot be sent the ceiling is the whole queue, so a burst is absorbed and the
fabric can always hold all 256 slots. Granting up to the ceiling rather than
in fours keeps the outstanding count at the limit instead of up to four slots
below it, which matters for data, whose messages start only with five slots
queued.

While the class is sent, the queue holds its outstanding credits to 12 slots
more than the link could have carried of the class over the last 6 cycles.
That share is the link's 16 slots in 6 cycles at x16 (8 at x8, 4 at x4) less
the slots that the other classes took in those cycles. ``tx_path`` counts the
slots that left all four queues over the 6 cycles once, and each queue
subtracts its own. For one class alone at x16 the outstanding credits are
therefore held to 28 slots, and for a class with a quarter of the link near
16.

The data queue takes a share of at least 10 slots in 6 cycles at x16 (5 at
x8, 2 at x4), the share that data has when the four classes send equal
numbers of messages, so its ceiling never falls below 22 slots at x16. A data
message can start only once its five slots are queued behind the rest of
the message in progress, up to nine slots, and the other classes can leave
the whole link to data within a credit round trip. For example, after 6
cycles in which requests and responses took 13 of the 16 slots, the data
ceiling is 22 instead of 15, and the data queue still holds a message when
they stop. While the others have the link, the data queue may overfill into
its SRAMs, which stream a share that small.

A credit stays outstanding for at least 6 cycles with a fabric that answers
at edge n+2 (*Interface specification*, Fabric to link): two until the port
register takes the slot, one each in the port register, the routing register
and the queue, and one in the freed count. At 2.71 slots a cycle that is 16
slots, so 28 leave about 12 slots queued, which fills every frame and
keeps the fill entry in the registers. The class's own recent traffic is not the measure, because
it fed back on itself: a class that paused for want of slots lowered its own
ceiling and paused again one credit round trip later.

The registers hold the head pair, two spares and staging, so the fill entry
may be four entries ahead as long as both spares hold completed entries. Once
an entry waits in the SRAMs, the outstanding credits are held to 16 slots
until the fill entry is back in the registers. The grants go on rather than
stop, because a stop leaves the fabric without credit for several cycles and
the queue runs dry a round trip later. A class whose share is 13 slots in 6
cycles or less keeps its usual ceiling, because its SRAMs can stream it.

The data queue is the exception. With its floor share it often fills past its
registers while the other classes send, and when they then stop, a drop to 16
left it without the slots to start a message a round trip later. Once an entry
waits in its SRAMs, its ceiling is therefore the usual one but at most 24
slots, that is the 16 slots in flight at the link's rate less the few of them
already queued, plus the 12 that the registers hold. The fabric then writes
fewer slots than the link takes, and the SRAM pair has the cycles to read the
queue back into its registers. For example, with the others idle and a share
of 16, the data ceiling is 24 while the queue is spilled and 28 once the fill
entry is back in the registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Enters at
     - Tree
   * - ``core_clk``
     - north edge, x = W/2
     - trunk to a root buffer at the centre of the bounding box, then a tree of
       equal ways to a tap in each tile of the L and to four port taps, then
       cluster buffers, gate copies and leaf buffers (see below)
   * - ``rx_clk_i``
     - lane i's slice, south edge
     - small tree inside the slice
   * - ``tx_clk``
     - south edge between lanes 7 and 8
     - balanced spine along the lane band to the 16 lane FIFO read sides and
       ``tx_data`` registers
   * - ``reg_clk``
     - north edge of the west arm
     - small tree in the register strip

The specification's limits at SS are 380 ps insertion and 60 ps skew for every
clock. ``core_clk`` has 38,189 registers and 20 SRAM pins spread over
the whole L. At SS a large buffer costs 35 to 55 ps a stage with its wire, so
its insertion is set by the number of cells between the pin and a register,
and the flow builds the tree itself to keep that number at seven, besides the
delay buffers that balance it.

**Distribution.** The pin is on the north edge at x = W/2, right above the
centre of the bounding box (W/2, H/2), where the root buffer stands. From
there every tap lies 5W/12 + 3H/8 along the tree's wires (290 um at
W = 479.52 um), whether through the west block or through the leg, so that
the tree is balanced by its wires:

- the west block (x < 2W/3) is reached through a buffer at its centre
  (W/3, H/2) and four quadrant buffers, one in the middle of each quarter;
- the leg is reached through a repeater half way and a buffer at its centre
  (5W/6, H/4);
- the L is cut into tiles of W/6 x H/4, 4 x 4 in the west block and 2 x 2 in
  the leg, and each tile has a tap, fed by its quadrant or the leg buffer;
- four port taps, one for each row of west tiles, carry the registers on the
  fabric ports within the first column of tiles (x < W/6). They are fed beside
  the first tile's tap, so their registers are clocked like any other and lie
  near the mean.

The distribution buffers are BUFx24 in SLVT, on M6 and M7 at double width and
double spacing. Every point derives from W, H and the notch, so the tree
follows the outline when W changes.

**Local trees.** Every clock gate is copied down to groups of at most 16
registers within 25 um (width plus height) and each copy drives its registers
with no tree below. Registers that no gate drives are grouped the same way,
each group behind a leaf buffer (BUFx4f, within a few ps of the gate's delay).
Below each tap, cluster buffers (BUFx16f in SLVT) drive at most 24 gates and
leaves within 40 um, and the tap moves to the centre of its clusters. The
clusters are then balanced with delay buffers in front of them, to within
8 ps of the latest. Setup repair resizes and moves registers, which spreads
the clusters again, so the early ones are held back once more after it, to
the aim of the first balance. SRAM clock pins are taken at most 30 ps ahead
of the registers' mean.

**Budget.** The budget is that of the way to the latest register. The
balance's delay buffers fill up the time that the way to each other cluster
leaves below it. Each segment was measured at SS on the tree stage's wire
estimates (run cts-479-ef64a19, read as the clock check reads it), from the
arrival at the input of one cell to the arrival at the input of the next.
That run held the clusters back to the latest one after setup repair,
repaired setup once more and took SRAM pins up to 35 ps ahead. The flow
keeps the settings above, which read 376.9 ps and 56.0 ps at the tree stage
of the port register RTL (cts-479-bc6b058) and 446.5 ps and 66.6 ps on its
routed and extracted wires (route-479-bc6b058):

.. list-table::
   :header-rows: 1

   * - Segment
     - Cells and wire
     - Budget (ps)
     - Latest register's way (ps)
     - Mean over the registers (ps)
   * - port to the entry buffer
     - the port's driver, 2 um
     - 10
     - 11.1
     - 11.1
   * - entry buffer to root
     - BUFx24, 120 um
     - 40
     - 37.5
     - 37.5
   * - root to the west centre or the leg repeater
     - BUFx24, 80 or 110 um
     - 40
     - 38.6
     - 39.4
   * - to a quadrant or the leg centre
     - BUFx24, 140 or 110 um
     - 55
     - 56.1
     - 51.5
   * - to a tap
     - BUFx24, 70 um
     - 50
     - 51.5
     - 47.1
   * - tap to the first delay buffer or cluster
     - BUFx24, up to 50 um
     - 50
     - 49.8
     - 44.1
   * - balance delays
     - 1 to 5 BUFx4f
     - 65
     - 66.8
     - 61.5
   * - cluster to a gate copy or leaf
     - BUFx16f, up to 40 um
     - 30
     - 25.7
     - 31.6
   * - gate copy or leaf to the register
     - ICGx4 or BUFx4f, up to 25 um
     - 40
     - 40.3
     - 37.6
   * - at the registers
     -
     - 380
     - 377.4
     - 361.4

The budget does not hold on routed wires. From the pin to the taps' inputs
it gives 195 ps, and the extraction of the routed layout reads 224.6 to
240.6 ps there (route-479-5ab045d), where the tree stage's estimates, even
those that follow the extraction rules, read 167.9 to 200.1 ps. The long
trunk segments gain most, and the leg's taps, which the estimates put 20 ps
ahead of the west taps and the balance held back, arrive with the west taps
once routed, so the leg's clusters come out late. That layout reads 447.8 ps
of insertion and 80.7 ps of skew against 380 ps and 60 ps (run record
*Clock distribution*, Trunk on extracted wires).

The ECO stage therefore balances the clusters a second time on the routed
layout's extraction. Each cluster's delay chain loses or gains a buffer for
every 24 ps that its middle lies off an aim, the middle that 35% of the
clusters reach, and the chains are then trimmed by swapping their buffers
between threshold flavours, which needs no new wires. A cluster whose chain
is used up stays late. On the layout of the current RTL this takes the skew
from 68.8 ps at the routing stage to 52.6 ps and the insertion from 444.8
to 422.2 ps (run record *Keep register layout and exact extraction in the
ECO repair*, Late output register and the repair's aim).

After its repair rounds the ECO stage moves the clock pin of a register that
still misses a fabric output to the cluster net above its leaf buffer, about
30 ps earlier at SS, if its D pin has at least 60 ps and its outputs 20 ps of
hold to give. The fabric credit registers sit some 200 um from their pins, and
on the current layout this serves ``fab_tx_credit_rsp[0]``.

The SRAM clock pins are tapped about 30 ps ahead of the flops that drive
them (8.3 to 34.0 ps in run cts-479-ef64a19). That moves setup time from the short input paths to the read paths, whose
access time is 218 ps (est.). It also helps hold at the SRAM inputs. Each SRAM
pin has a buffer of its own, fed from the one of the four nets above its
nearest leaf buffer that gives the advance nearest to 30 ps. The flow keeps
the advance within 35 ps, below the 45 ps that the SRAM timing allows, since
an SRAM pin is the earliest ``core_clk`` sink and counts in the skew. At FF
the advance alone does not cover the models' 50 ps hold time (est.), so the
RTL puts one logic level (the write select) between each SRAM input register
and its pin, and the rest is left to hold cells (see Budgets).

Clock gates (``clock_gate``, an ICGx1 with ``scan_en`` as test enable) stop the
core side and the ``tx_clk`` storage of idle lanes, and idle queue staging.
Their enable is forced on while the logic behind them is in reset.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
     - Count
   * - ``rx_clk_i``
     - ``core_clk``
     - elastic buffer write pointer
     - Gray pointer through ``sync_2ff``
     - 16 buses
   * - ``core_clk``
     - ``rx_clk_i``
     - elastic buffer read pointer
     - Gray pointer through ``sync_2ff``
     - 16 buses
   * - ``core_clk``
     - ``tx_clk``
     - lane FIFO write pointer
     - Gray pointer through ``sync_2ff``
     - 16 buses
   * - ``tx_clk``
     - ``core_clk``
     - lane FIFO read pointer
     - Gray pointer through ``sync_2ff``
     - 16 buses
   * - ``rx_clk_i``
     - ``core_clk``
     - elastic buffer entries
     - held in storage, read behind the synchronized write pointer
     - 16
   * - ``core_clk``
     - ``tx_clk``
     - lane FIFO entries
     - held in storage, read behind the synchronized write pointer
     - 16
   * - pin
     - ``core_clk``, ``reg_clk``
     - ``core_rst_n``, ``reg_rst_n``
     - ``reset_sync_copies``, ``reset_sync``
     - 2
   * - pin, ``core_clk``
     - ``rx_clk_i``
     - lane receive reset (``rx_rst_n[i]``, or the core holding the lane)
     - ``reset_sync``
     - 16
   * - ``rx_clk_i``
     - ``core_clk``
     - lane receive side out of reset (``lane_rx_ready``)
     - ``reset_sync``
     - 16
   * - pin, ``core_clk``
     - ``tx_clk``
     - transmit reset (``tx_rst_n``, or the core in reset)
     - ``reset_sync``
     - 1
   * - ``tx_clk``
     - ``core_clk``
     - transmit side out of reset and reading (``tx_ready``)
     - ``reset_sync``
     - 1
   * - ``reg_clk``
     - ``core_clk``
     - register request, with address, direction and write data held stable
     - request/acknowledge level through ``sync_2ff``
     - 1
   * - ``core_clk``
     - ``reg_clk``
     - register acknowledge, with read data and error held stable
     - request/acknowledge level through ``sync_2ff``
     - 1
   * - ``core_clk``
     - ``reg_clk``
     - core in reset
     - level through ``sync_2ff``
     - 1
   * - ``core_clk``
     - ``tx_clk``
     - lane in use (drives ``tx_active``)
     - static, ``sync_2ff`` on each bit, changed only during training
     - 16
   * - port
     - every domain
     - ``scan_en``
     - static (0 in functional mode)
     - 1

Elastic buffer overflow and lane FIFO underflow or overflow are detected on the
core side from the synchronized pointers, so the error flags need no crossing
of their own.

Each Gray pointer is registered in its launch domain with no logic before the
first synchronizer stage. Each of the 64 Gray buses must show at most 100 ps of
bit-to-bit skew and at most 500 ps of delay, reported bus by bus. The delay
bound keeps a pointer change well inside one period of the fastest sampling
clock (677.9 ps). The skew bound, far below the fastest launch period, keeps
the bits of successive pointer values from overlapping, so the synchronizer
always sees a value that the pointer really held. The launch register and
its synchronizer sit in the same lane slice, so no bus spans more than a slice.
Lanes 12 to 15, in the leg under the notch, are no worse off than the others,
because the long way to the centre is covered after the crossing (edge 3).

Every crossing is constrained with ``set_max_delay`` 0.5 ns without clock
latency, and its hold check is cut. The synchronizer samples asynchronously, so
a hold check between unrelated clocks means nothing.

Resets
------

Each domain has its own reset, and what a reset of one domain alone does is
given in the *Interface specification* (Clocks and resets). The registers reset
synchronously because the ASAP7 scan flops have no asynchronous reset. Every
reset therefore passes through a ``reset_sync`` in its own domain for assertion
and release alike, takes effect two edges after the pin (three for the core
reset) and needs its clock running. No port accepts a transfer while the
logic behind it is in reset. ``reg_ack`` is gated by the synchronized reset,
and the fabric ports and ``tx_active`` leave registers that the reset clears
(see *Port registers*).

The core synchronizer (``reset_sync_copies``) is a two-flop synchronizer whose
settled second stage loads an output register and three copies of it, one
for each ``fab_tx_ready`` bit. All four are loaded from the second stage, so
each copy has the output's value in every cycle, and the first stage feeds
the second alone: copies loaded from the first stage, as in an earlier
version, could settle differently from the output after a release that meets
the clock edge, and a credit returned in that cycle would be lost. The core
reset therefore takes effect three edges after the pin. The registers that
drive ``fab_rx_valid`` and ``fab_tx_credit_*`` are cleared from the second
stage as well, so they clear on the same edge as the output register and the
copies. The other registers of the drain and the queues clear two edges
later, through their units' own reset registers.

A clock-crossing FIFO is reset as a unit. Each side is held in reset while its
own reset or the synchronized reset of the other side is asserted. A lane above
the receive width is held in reset while the link is up. Its core side clears
in the cycle after ``lane_enable`` falls, without waiting for the receive side,
because the PHY may already have stopped that lane's ``rx_clk`` and the receive
side then cannot show its reset. The receive side clears on the second edge of
its clock. When the lane wakes, the core side releases the receive side only
after it has seen it in reset, the receive side leaves reset on its own clock,
and the core side follows only after it has seen that release. A word that the
PHY delivers on the first edges of a returning clock can still be written
before the receive side clears, but it is never read.

The minimum reset length is set by the slowest handshake that a reset can cut.
That is a register access in flight when ``core_rst_n`` is asserted:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - The core reset takes effect (3 ``core_clk`` edges)
     - 2.0 ns
   * - The register side sees the core in reset (3 ``reg_clk`` edges)
     - 15 ns
   * - It answers with ``reg_error`` and drops its request (1 ``reg_clk``
       cycle)
     - 5 ns
   * - The request low reaches the core side (3 ``core_clk`` edges), which must
       happen before the core leaves reset
     - 2 ns
   * - Total
     - 24.0 ns

A ``reg_rst_n`` alone needs less (2 ``reg_clk`` edges for the reset, then the
request low to the core and its acknowledge low, about 13 ns). The minimum is
set at 64 ns, more than twice the worst chain. That is 12 whole ``reg_clk``
cycles, 64 cycles of ``rx_clk`` or ``tx_clk`` and 94 of ``core_clk``, each well
beyond the 2 or 3 edges of a reset synchronizer plus 3 for the other side of each
crossing to follow. Reset ports carry no port delay and are bounded by
``set_max_delay`` like the other crossings.

Modes
-----

``func`` runs at x16, x8 or x4 with the clocks of the *Interface specification*
(Clocks and resets). ``shift`` sets ``scan_en`` = 1 by case analysis, runs every
clock at 100 MHz and holds every reset inactive. No scan chain crosses a clock,
so no lockup latches are needed.

Floorplan
---------

The outline is an L whose bounding box is W x H with W = 2H. The notch, which
the PHY common block fills, is x >= 2W/3, y >= H/2 and holds no rows, cells,
pins, wires or straps. The first estimate is W = 400 um, H = 200 um, and the
regions below are given at that size. The core is inset 1.08 um (four rows)
from every edge of the outline, the notch edges included.

The block is built flat, as one netlist and one layout with no partition, so
timing has no hierarchy to cross inside it. Every path is timed end to end in
one session, and only the block's own ports carry budgets.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Lane band
     - 0 to 400
     - 0 to 20
     - 16 lane slices of W/16 = 25 um in lane order: lane receiver, elastic
       buffer, deskew, lane FIFO, ``tx_data`` registers
   * - Frame band
     - 0 to 400
     - 20 to 48
     - RX frame register and CRC quarters above their lanes, TX stripe. The
       middle third also takes centre logic
   * - Fabric channel
     - 0 to 13
     - 48 to 196
     - fabric port registers, ``tx_ingress`` (north half), ``rx_drain`` (south
       half)
   * - TX queues, west
     - 13 to 174
     - 50 to 97
     - request and probe TX queue units
   * - Centre
     - 174 to 238
     - 48 to 100
     - ``tx_pack`` (arbiter at the north end), ``rx_unpack``, ``tx_crc``, replay
       control, ``link_ctrl``, ``csr``
   * - TX queues, east
     - 238 to 399
     - 50 to 97
     - response and data TX queue units, flush with the core's east edge
   * - RX bank
     - 13 to 174
     - 101 to 196
     - four RX queue units, 2 x 2
   * - Replay group
     - 174 to 266
     - 106 to 190
     - four replay SRAMs, flush with the notch
   * - Register strip
     - 0 to 266
     - 196 to 200
     - ``reg_port``, scan ports

The queues sit where their one-cycle loops close. The receive drain takes
slots from the heads of all four RX queues in the cycle that it chooses them,
and it meets ``fab_rx`` at the west edge, so the four RX queues stand together
in the RX bank next to the fabric channel. The transmit packer grants slots
from the head windows of all four TX queues in one cycle, so the TX queues
stand in the south row on either side of the centre, where ``tx_pack`` sits.
Their writes from ``tx_ingress`` and ``rx_unpack`` are pipelined and can cross
the distance. With the RX queues spread along the south row instead, the takes
to the data and response queues crossed about 400 um and missed setup by up to
140 ps at placement.

A queue unit is two ``fakeram7_64x256`` (33.25 x 46.8 um, pins on one long edge
on M4) facing each other across a channel that holds the unit's write
staging, read register and pointers. The channel is at least 14 um wide. The
two units of a row stand flush, and the width that their region leaves goes
into their channels (27.61 um in the west TX bank at W = 468.72 um). A unit's logic
is about 1,450 to 1,800 um^2, so it fills the channel and spills into the
gaps north and south of the row, where its wires to the SRAM pins run
vertically. A gap between the units drew that logic behind the SRAMs, and its
wires to the channel then crossed the SRAMs on M6, the one horizontal layer
there. The replay group is two facing pairs of
``fakeram_256x128`` (16.72 x 84 um) set back to back. Its two channels are
narrower than 14 um, so they carry routing only under a placement blockage, and
the replay SRAM registers sit in the strips north and south of the group and in
the centre. Macros keep their pins on a vertical edge (R0 or MY only), because
the pins are on horizontal M4. Macros side by side are flush or at least 14 um
apart, or the gap is covered by a placement blockage, so that no short row is
left without taps. SRAMs set back to back keep at least 0.072 um between
them, the M4 spacing of wide metal, on the site grid (0.122 um for the queue
SRAMs). Their obstructions reach their edges on M1 to M4, and the 14 to 20 nm
that the grid leaves between flush SRAMs breaks that rule. Each lane's capture flops sit at its pins. Each
lane FIFO, both sides, stands in its own slice in a strip just above the
receive strip, made as tall as its cells need at half density, because a
free placer drew all sixteen to the stripe, far from their pins.

The groups fit at 400 x 200 um (est.):

- A queue unit is 2 x 33.25 + 14 = 80.5 um wide and 46.8 um tall.
- The replay group is 4 x 16.72 + 2 x 12.06 = 91 um wide and 84 um tall.
- The south row is 52 um tall and 400 - 1.08 = 398.92 um wide inside the core
  margin. The fabric channel and four units take 13 + 4 x 80.5 = 335 um, which
  leaves 63.9 um for the centre. The units are 46.8 um tall.
- The north arm is 96 um tall under the register strip and
  2W/3 - 1.08 = 265.59 um wide. The fabric channel, RX bank and replay group
  take 13 + 2 x 80.5 + 91 = 265 um. The RX bank is 2 x 46.8 = 93.6 um tall.

The north arm is the binding row. It needs 2W/3 >= 265 + 1.08 um, so
W >= 399.1 um.

The L's area is A = W H - (W/3)(H/2) = 5 W H / 6 = 5 W^2 / 12, which is
66,667 um^2 at 400 x 200. The macros take 16 x 33.25 x 46.8 + 4 x 16.72 x 84 =
30,516 um^2 (est.), 45.8% of it. At 400 x 200, 62% is reached when the placed
cells take 0.62 x 66,667 - 30,516 = 10,818 um^2, about 0.127 um^2 a cell at
85,000 cells.

Outline rule
~~~~~~~~~~~~

W and H are set after synthesis from the area of cells, taps and macros at the
floorplan (A_fp), which the floorplan stage reports before placement adds any
cell. The start must be 62% of the L or just above, and the die must stay
within the limits' die area goal (W x H = W^2 / 2 at most 110,600 um^2):

    W = 1.08 x floor(min(sqrt(12 A_fp / (5 x 0.62)), sqrt(2 x 110,600)) / 1.08),
    H = W / 2

so W is the widest step of 1.08 um at which the start is not under 62%. One
step changes the L by about 5 W x 1.08 / 6 = 420 um^2, 0.46% of it, so the
start lies between 62% and about 62.3% while the goal does not bind. Where it
binds (A_fp above 0.62 x 91,963 um^2, the L at 469.80 um), the rule takes the
widest step within the goal and the start is above 62% by however much the
netlist has grown. Such a start is a finding for the limits, not a floorplan
to tune. The floorplan stage reports this width
(``rule_width_um``) next to the start, and the floorplan check fails a die
whose width differs from it, whose start is under 62%, or whose area is over
the goal.

The step comes from the grids that W must keep:

- H and H/2 stay on the 0.27 um row grid, so that the core's north edge and
  the notch's south edge fall between rows. With H = W/2 that needs W to be
  a multiple of 4 x 0.27 = 1.08 um. It also puts W on the site grid
  (20 sites), so the core's east margin stays 1.08 um, and every corner of
  the L on the 1 nm manufacturing grid.
- The notch's west edge 2W/3 need not fall on the 0.054 um site grid. The rows
  of the north arm stop at the site line at or west of it, which loses less
  than a site along the notch's 117 um edge. The replay group ends on the
  site grid 0.02 um short of that line.
- W/16 need not either. Each lane slice runs from the site line nearest to
  i W/16 to the one nearest to (i + 1) W/16, for its pins and for its
  placement regions. At W = 469.80 um the slices are 543 or 544 sites
  (29.322 or 29.376 um) wide.
- The power straps keep their pitches from the core's corner and stop at the
  notch, the bumps stand on their own 40 um grid wherever their pads lie
  inside the L, pins go to the nearest track of their layer, and the macros
  are snapped to the site and row grids from the scaled region corners. None
  of them asks anything of W.

The earlier rule rounded W up to a multiple of 12.96 um, so that W/16 fell on
the site grid too. The first synthesis gave 109,553 cells, and cells and
macros took 52,352 um^2 at the floorplan, which needed W = 450.2 um, so W was
set to 453.6 um. The pipelined RTL needed W = 470.3 um, which that rule made
479.52 um, a start of 59.5%. The netlist of the RTL freeze (135,456 cells)
took 56,944.8 um^2 at the floorplan of run place-468-72b8199, which gave
W = 468.72 um. The port register RTL of ``a38f69a`` (136,769 cells, with the
eighth deskew word) takes 57,290.9 um^2 at the floorplan, and
sqrt(12 x 57,290.9 / 3.1) = 470.93 um is above the goal's 470.32 um, so the
goal binds. W is therefore 469.80 um (435 x 1.08 um) and H = 234.90 um, with
the notch corner at (313.20, 117.45) um. The die is 110,356.0 um^2, the L
91,963.4 um^2, and the start 62.30% (est.). The run records give the
utilization at each stage.

Regions at 468.72 x 234.36 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's regions scale by W / 400 = 1.1718 from the settings at the
reference outline, whose fabric channel is 15 um wide (the table above gives
the first plan's 13 um) and whose TX rows start at y = 49 um. The TX units
stand on the first row at or above that edge that puts their pins on the M4
tracks, and such rows come every 2.16 um. At 468.72 um an edge at 50 um still
led to the row at 60.48 um, as at 479.52 um, while the notch came 2.7 um
lower, and the strip between the east units and the notch shrank from 12.6
to 9.9 um. The floorplan of run place-468-72b8199 places the groups as
follows, against the floorplan of the same netlist at 479.52 um (run
place-479-2e3be6d):

.. list-table::
   :header-rows: 1

   * - Group
     - At 468.72 x 234.36 um
     - At 479.52 x 239.76 um
   * - Fabric channel, inside the core
     - x 1.08 to 17.55 (16.47 um wide)
     - x 1.08 to 17.98 (16.90 um)
   * - TX queues, west, and their channels
     - x 17.55 to 205.89, channels 27.61 um
     - x 17.98 to 210.64, channels 29.77 um
   * - Centre, between the TX rows
     - 75.45 um wide
     - 77.18 um
   * - TX queues, east, and their channels
     - x 281.34 to 467.19, channels 26.37 um
     - x 287.82 to 477.99, channels 28.53 um
   * - TX row
     - y 58.32 to 105.12, 12.06 um below the notch
     - y 60.48 to 107.28, 12.60 um below the notch
   * - RX bank, two rows of two units
     - x 17.55 to 205.89, y 120.96 to 167.76 and 181.44 to 228.24, channels
       27.61 um
     - x 17.98 to 210.64, y 123.12 to 169.92 and 187.92 to 234.72, channels
       29.77 um
   * - Gap from the RX bank to the replay group
     - 15.46 um, rows with taps
     - 17.94 um
   * - Replay group
     - x 221.35 to 312.42, y 125.28 to 209.28, channels 12.06 um under
       blockages
     - x 228.58 to 319.66, channels 12.06 um

Every queue channel keeps more than the least 14 um. The north arm binds. Of
its 311.36 um between the core's west edge and the notch, the fabric channel,
the RX bank and the replay group take 16.47 + 188.34 + 91.08 = 295.89 um, which
leaves 15.46 um between the bank and the group, still wide enough for rows
with taps. The gap between the TX row and the RX bank stays 15.84 um, and
the gap between the two RX rows, where their units' logic spills, shrinks
from 18.00 to 13.68 um.

At 469.80 um the groups scale by a further 0.23%, the TX row stays at
y = 58.32 um, and the strip between the east units and the notch is
12.33 um high.

The fabric channel is the densest region. Inside the core margin its north
half is about 12 x 96 um (1,150 um^2) at the reference and 16.5 x 112 um
(1,850 um^2) at 468.72 um, and holds ``tx_ingress`` and the ``fab_tx``
registers, about 700 um^2 of cells at the average above.

Power grid
----------

M1 and M2 carry the rails along the rows. Straps run on M5 and M6 over the cells
and the SRAMs, whose pins are on M4. Sparse M7 straps join them to wide M8 and
M9 straps, and M8 and M9 carry nothing else. Signal routing uses M1 to M7.

The supply comes from micro-bumps at a 40 um pitch for each rail. VDD bumps are
at (20 + 40i, 20 + 40j) um and VSS bumps at (40 + 40i, 40 + 40j) um, offset by
20 um in x and y. Each bump feeds a 10 um square of the M9 straps, and only
sites whose square lies inside the L are used (41 VDD and 30 VSS at
400 x 200). These squares are the power sources at sign-off. The static drop
must stay within 3% on VDD and on VSS, with each SRAM at 3 mW (est.), 60 mW for
the 20 of them.

Scan
----

Flops are swapped to scan flops after the floorplan and stitched by location
after global placement. Chains stay inside one clock: one chain a lane in its
slice (chains 0 to 15), two ``tx_clk`` chains along the lane band (16 and 17),
one ``reg_clk`` chain (18) and ``core_clk`` chains of at most 600 flops. With F
core flops, K = 19 + ceil(F / 600) at the least. The chains are cut by
bisection of the placed flops, so their lengths differ by up to a few percent,
and pipelining adds flops. K is 96, which gives 77 core chains and room for
about 44,000 core flops (the pipelined RTL has about 38,000).

Synchronizer and reset synchronizer flops stay out of the chains, and no chain
ends on a synchronizer's first stage. ``scan_en`` is driven from its pin on the
north edge through a buffer tree.

Budgets
-------

**Stage.** A ``core_clk`` stage at SS with LVT scan flops (clock-to-output about
60 ps, setup about 25 ps in the kit's SS library) leaves 677.9 - 20 - 25 =
632.9 ps after the uncertainty and setup. With the 5% derate on the data path,
632.9 / 1.05 - 60 = 543 ps, so about 540 ps are left for logic and wire.

**Wire.** A buffered wire costs about 45 ps per 100 um at SS. 300 um then takes
135 ps, a quarter of the stage, and leaves about 400 ps for logic, so any
single-cycle path longer than about 300 um gets a register. Edge 2 of the
receive path and T5 are such registers, and so is the path from the east RX
queues to ``rx_drain`` (about 350 um).

**Hold at the lane inputs.** ``rx_data`` and ``rx_valid`` are timed at the
``rx_clk`` pin with at least 40 ps of hold, while the slice tree puts the
capture flops 60 to 80 ps behind the pin. With the 10 ps hold uncertainty and
the flop's own hold time, each of the 528 capture flops needs about 60 ps of
delay ahead of it, about three
delay cells, so about 1,500 cells in all.

**Hold at the SRAM inputs.** The 20 SRAMs have 16 x 264 + 4 x 138 = 4,776 data,
address and control pins. Each may need one hold cell at FF (est.).

**Cells.** The first estimate was 76,000 synthesized cells and, with about
1,500 and at most 4,776 hold cells, the clock trees and repair, about 85,000
placed cells. The block is much larger. Synthesis of the RTL of commit
``453c693`` gives 135,456 cells (``synth-453c693``), and the layout of commit
``834e520`` holds 173,622 cells after placement and 208,821 after the ECO
stage (``place-479-834e520``, ``eco-479-834e520``). The specification's
limit of 160,000 cells, twice the first estimate, is above the synthesized
count and below the placed one.

The queues make almost all of the difference. The estimates of 7,000 cells
for the four RX queues and the drain and 5,000 for the four TX queues left
room for little more than their control. But a queue also keeps entries in
registers and picks slots out of them for four channels: a TX queue has five
448-bit slot words (two head entries, staging and two spares), and an RX
queue three head entries, two staging slots and its channel read words.
Each queue synthesizes to 7,500 to 9,450 cells with 2,300 to 2,700
registers, and the queues and drain together to 68,480 cells, 56,480 more
than estimated, of the 59,456 by which synthesis exceeds the 76,000. The
transmit CRC stage is 7,323 over its 5,000, because it carries the 448-bit
payload through three stages beside the frame and the partial remainders.
The lane units, the frame and the lane FIFOs come within 30% of their
estimates, and ingress, unpacking, packing and replay are below theirs (the
table in Units, and *First synthesis*, Cells by unit).

The layout stages add 84,197 cells and remove 10,832 (*Cells added by the
layout stages*): 9,688 taps and end caps, 38,159 buffers and rebuilt logic of
setup and electrical repair, 24,940 hold buffers (11,686 of them on scan
links and 4,805 at the SRAM inputs after the clock tree), 7,242 clock tree
buffers and gate copies, 3,558 in the scan enable tree and scan outputs, 546
tie cells and 64 port buffers.

**Threshold voltage.** SLVT stays at 25% of cells or less. LVT is free.
Synthesis maps to LVT and RVT, and the layout's repair steps may size logic on
critical paths into SLVT, clock tree buffers among them. Flops and clock gates
stay LVT or RVT.

**Trial target.** Placed slow-corner timing within 5% of the period (worst
slack no worse than -34 ps), with scan, clock gates, OCV and uncertainty in.

Verification
------------

The *Interface specification* and a reference model come before the RTL. The
self-checking testbench is written from the specification alone and checks the
block against the reference model. Its runs are listed in the *Test plan*.
The sustained workload runs x16 in both directions with the four classes mixed,
prints the payload rates (``rx_payload_gbps``, ``tx_payload_gbps``) and gives
the activity for power. The replay runs print ``nak_replay_cycles``.

The replay, ack, nak, credit and restart rules are model-checked before
``tx_pack`` and ``replay`` are written (see *Model check*). There is a message
model of two link ends over a channel that drops and corrupts frames, and a
cycle model of the TX pipeline that reads and writes the credit counts and
replay pointers. Each counterexample becomes a bench test.

The project's own scripts cover what sign-off does not measure: a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, the per-bus Gray skew report, insertion and skew
of every clock, the SLVT share, utilization over the L, and the CI checks that
hold the placed design to this plan (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers).
