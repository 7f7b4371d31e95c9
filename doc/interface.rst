Interface specification
=======================

``isl_link`` is the link layer of one x16 inter-socket coherent link. On the
PHY side it receives 32-bit words on 16 lanes, each on its own recovered clock,
and transmits 32-bit words on 16 lanes on one transmit clock. On the fabric side
it exchanges 112-bit message slots with the die fabric over three 128-bit
channels in each direction, synchronous to ``core_clk``. A register port on its
own clock carries width control, training status and error counters.

This document gives everything that can be seen at the ports and registers.
The internal structure is in the *Design plan*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and use
   * - ``core_clk``
     - 1.475 GHz (677.9 ps)
     - fabric PLL; the fabric ports and all frame processing
   * - ``rx_clk[i]``, i = 0..15 (clocks ``rx_clk_0`` .. ``rx_clk_15``)
     - 1.0 GHz within 300 ppm
     - recovered by PHY lane i; asynchronous to every other clock
   * - ``tx_clk``
     - 1.0 GHz
     - PHY transmit PLL; asynchronous to the core
   * - ``reg_clk``
     - 200 MHz
     - management clock; asynchronous

Each clock domain has its own active-low reset (``core_rst_n``,
``rx_rst_n[i]``, ``tx_rst_n``, ``reg_rst_n``). A reset may be asserted and
released at any time. Both edges are synchronized inside the block, so a reset
takes effect on the second rising edge of its own clock and ends on the second
or third edge after release. The core reset (``core_rst_n``) has one edge
more, because its synchronizer has an output register and copies of it for the
fabric port gating. It takes effect on the third edge and ends on the third or
fourth. The transmit reset (``tx_rst_n``) reaches ``tx_active`` on the third
edge, and the lane FIFOs' read side and ``tx_data`` on the fourth (see
*Transmit lanes at a transmit reset*).

**Minimum reset length.** Every reset must stay low for at least 64 ns while
its clock runs. That is twelve ``reg_clk`` cycles, so a register access in
flight is always answered or abandoned before the reset ends, and 64 or more
cycles of every other clock, so every synchronizer and pipeline in the domain
is cleared. A lane whose clock is stopped is cleared when its clock starts
again, before it shows any word.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears all core state: every queue, the replay buffer, sequence numbers
       and credit counts. Holds the receive side of every lane and the transmit
       side in reset as well, so all crossings restart empty. The fabric
       resets its own credit counts with the same signal. After release the
       link trains with the restart flag set (see *Restart*), which also clears
       the sequence and credit state of the far end. Messages in flight are
       lost, never duplicated or reordered. The transmit side sees the core
       reset through a ``tx_clk`` synchronizer. ``tx_active`` falls on the
       third ``tx_clk`` edge after the core reset takes effect (or the fourth,
       as the synchronizer settles), and ``tx_data`` is 0 one edge later. The
       lane FIFOs' core side is in reset from the third ``core_clk`` edge, so
       up to three words shown before ``tx_active`` falls may not be the ones
       the link wrote.
   * - ``rx_rst_n[i]``
     - Clears lane i's receive side (input registers, marker detection and
       elastic buffer write side) and holds the core side of that lane in
       reset until the lane side has left reset. If lane i is active, the link
       retrains without restart. Frames lost in that training, in either
       direction, come back by the receiving end's nak or by the sending
       end's replay timeout. The link does not replay by itself when it
       comes up.
   * - ``tx_rst_n``
     - Clears the transmit side (lane FIFO read side and ``tx_data``
       registers) and empties the lane FIFOs. ``tx_active`` falls one edge
       before the rest of the transmit side clears and rises again only with
       the first word read after release (see *Transmit lanes at a transmit
       reset*). The link retrains without restart after release. Frames lost
       in the FIFOs come back by the far end's nak, or by the replay timeout
       when the reset cut a replay that a nak had already started, because
       the far end's repeated naks are then ignored. A lost frame is counted
       in ``TX_FRAMES`` or ``REPLAYED_FRAMES`` as if it had been sent, and
       one later replayed frame is left out of ``REPLAYED_FRAMES`` for it, so
       both counters match the frames on ``tx_data`` once the replay has
       sent them. A frame cut by the reset within its words may count either
       way.
   * - ``reg_rst_n``
     - Clears the register port only. ``reg_ack`` can still rise after the
       first ``reg_clk`` edge after ``reg_rst_n`` falls, and stays low from
       the second edge to the release. An access dropped by the reset gets no
       ``reg_ack``, and a dropped write may or may not have taken effect.
       Register contents, which live in the core domain, are kept.

No port accepts a transfer while the logic behind it is in reset:
``fab_tx_ready`` and ``fab_rx_valid`` are low, every ``fab_tx_credit_*`` is 0,
and ``reg_ack`` stays low from the second ``reg_clk`` edge of ``reg_rst_n``. While the core alone is in reset,
every register access is answered with ``reg_error`` high and ``reg_rdata`` 0.

**Fabric ports at a core reset.** Count the rising ``core_clk`` edges after a
change of ``core_rst_n``, the first edge after the change being edge 1. The
change must not fall within the setup and hold window of an edge, or every
edge number below may be one higher. Each output changes right after the edge
given. Every input is sampled at every edge, and the cycle after edge n is the
one between edges n and n+1.

.. list-table::
   :header-rows: 1

   * - Port
     - After ``core_rst_n`` falls
     - After ``core_rst_n`` rises
   * - ``fab_tx_ready`` (all three bits)
     - low after edge 3
     - high after edge 3, the first fabric output to change, so the fabric
       first samples it high at edge 4
   * - ``fab_tx_credit_*``
     - 0 after edge 3
     - 0 up to edge 6, and the first credits can show right after edge 6
   * - ``fab_rx_valid``
     - low after edge 3
     - low until the link is up
   * - ``fab_tx_valid``, ``fab_tx_data``
     - the last slot taken is one offered in the cycle after edge 2, and it
       is lost with the transmit queues
     - the first slot taken is one offered in the cycle after edge 3
       (sampled at edge 4), and none offered earlier is taken
   * - ``fab_rx_ready``
     - sampled at every edge. The last slot can show in the cycle after
       edge 2, against ready sampled at edge 1, so ready sampled at edge 2
       or later moves nothing
     - sampled at every edge. It first acts on the first slot after the link
       is up, two cycles ahead as usual
   * - ``fab_rx_credit_*``
     - not counted. The credit counts are 0 after edge 5 whatever was
       returned, and stay 0 to the release
     - the first return counted is the one in the cycle after edge 3
       (sampled at edge 4), and every earlier return is lost

In both fabric directions, therefore, the first cycle that counts after
release is the first cycle in which ``fab_tx_ready`` is high, and the link
takes a slot on ``fab_tx`` only in such a cycle. The fabric must not return
credits on ``fab_rx_credit_*`` before that cycle, because the link never
counts them. A fabric that returns the whole space of a class in one early
cycle (3 slots or fewer) leaves that class with no credit at the link, and
the link then never sends that class to the fabric.

**Transmit lanes at a transmit reset.** Count the rising ``tx_clk`` edges
after a change of ``tx_rst_n`` in the same way, the first edge after the
change being edge 1. ``tx_active[i]`` and ``tx_data[32i+31:32i]`` change
right after the edge given:

.. list-table::
   :header-rows: 1

   * - Output
     - After ``tx_rst_n`` falls
     - After ``tx_rst_n`` rises
   * - ``tx_active[i]``
     - low after edge 3
     - low through edge 8 at least, and high from the edge at which lane i
       shows its first word read from its lane FIFO
   * - ``tx_data[32i+31:32i]``
     - the words after edges 1 to 3 are read as usual, and the word is 0
       after edge 4
     - 0 until ``tx_active[i]`` rises, and from that edge on a new word
       after every edge while ``tx_active[i]`` is high

The words after edges 1 and 2, with ``tx_active`` still high, are frame words
in their usual order. The word after edge 3 is one as well, but it shows with
``tx_active`` low and is not sent. A lane that is not in use at the transmit
width keeps ``tx_active[i]`` low and ``tx_data`` 0 after release.

Ports
-----

Parameter ``LANES`` is 16 and ``SCAN_CHAINS`` (K, 96) sets the scan ports.
Directions are seen from the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_clk``
     - in
     - 16
     - (clock)
     - recovered lane clocks
   * - ``rx_rst_n``
     - in
     - 16
     - async
     - lane resets, active low
   * - ``rx_valid``
     - in
     - 16
     - ``rx_clk[i]``
     - lane i's word is valid in this cycle
   * - ``rx_data``
     - in
     - 512
     - ``rx_clk[i]``
     - lane i on bits ``[32i+31:32i]``
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1, 1
     - (clock), async
     - transmit clock and reset
   * - ``tx_data``
     - out
     - 512
     - ``tx_clk``
     - lane i on bits ``[32i+31:32i]``, a new word every cycle
   * - ``tx_active``
     - out
     - 16
     - ``tx_clk``
     - lane i is in use at the current transmit width
   * - ``fab_tx_valid``, ``fab_tx_ready``
     - in, out
     - 3, 3
     - ``core_clk``
     - fabric-to-link channel handshakes
   * - ``fab_tx_data``
     - in
     - 384
     - ``core_clk``
     - channel c on ``[128c+127:128c]``
   * - ``fab_tx_credit_req``, ``_prb``, ``_rsp``, ``_dat``
     - out
     - 3 each
     - ``core_clk``
     - transmit credits granted to the fabric this cycle, per class (0 to 4)
   * - ``fab_rx_valid``, ``fab_rx_ready``
     - out, in
     - 3, 3
     - ``core_clk``
     - link-to-fabric channel handshakes
   * - ``fab_rx_data``
     - out
     - 384
     - ``core_clk``
     - channel c on ``[128c+127:128c]``
   * - ``fab_rx_credit_req``, ``_prb``, ``_rsp``, ``_dat``
     - in
     - 2 each
     - ``core_clk``
     - slots of fabric space freed this cycle, per class (0 to 3)
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - (clock), async
     - core clock and reset
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     - (clock), async
     - register port clock and reset
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - ``reg_clk``
     - access request and direction
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - ``reg_clk``
     - byte address and write data
   * - ``reg_ack``, ``reg_error``
     - out
     - 1, 1
     - ``reg_clk``
     - access done, and done with an error
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - every clock
     - scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - K, K
     - chain's clock
     - scan chains; chain i < 16 is lane i's, 16 and 17 are ``tx_clk``'s,
       18 is ``reg_clk``'s, the rest are ``core_clk``'s

Fabric channels
---------------

A channel word is 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[111:0]``
     - slot
   * - ``[113:112]``
     - class: 0 request, 1 probe, 2 response, 3 data
   * - ``[114]``
     - first slot of a message
   * - ``[115]``
     - last slot of a message
   * - ``[127:116]``
     - zero

Request, probe and response messages are one slot long, so each of their slots
has both ``first`` and ``last`` set. A data message is five slots: a header slot
(48 bits of message header followed by the first 64 bits of the line) and four
continuation slots carrying the rest of the 64-byte line. Bits ``[2:0]`` of the
first slot of every message are the type field on the link. The fabric leaves
them zero on ``fab_tx``; the link writes the type code there (1 request, 2 probe,
3 response, 4 data) and delivers them unchanged on ``fab_rx``.
Continuation slots are carried as they are.
The link takes message boundaries on ``fab_tx`` from the class alone, so it
does not read the ``first`` and ``last`` bits there, nor bits ``[127:116]``.

**Fabric to link (fab_tx).** A slot moves on channel c in a cycle with
``fab_tx_valid[c]`` and ``fab_tx_ready[c]`` high. The three ready bits are always
equal: high whenever the core is out of reset. Within one cycle the slots are
taken in channel order, channel 0 first. The fabric may send a slot of a class
only while it holds a credit for that class. It holds no credits after
``core_rst_n``. The link grants them through ``fab_tx_credit_*``, up to four a
class a cycle, and never more than the free space of that class's transmit
queue (256 slots). It paces them. While a class is being sent, the link keeps
the credits the fabric holds plus the slots in the queue near the few needed to
keep the link busy, so the class stays in the queue's register stages and
never waits for its SRAMs. While a class cannot be sent (no credit from the far
end, or the link in training), the link grants up to the whole queue, so that a
burst is absorbed. A fabric that offers one class faster than the link sends
it is therefore held to the link's rate by its credits.

The pacing keeps the link busy for a fabric that answers a credit within
two cycles: a credit shown on ``fab_tx_credit_*`` after edge n is used for a
slot that the link samples at edge n+2. This is the fastest turnaround that
the 340 ps budgets on each side of the fabric pins allow (*Integration
notes*, Port timing), because the fabric registers the credit at edge n+1
and drives the slot from a register after that edge. A fabric that takes
longer keeps more of the granted credits on its side, so the queue holds
fewer slots and a class alone may then leave some frames part full.

The slots of one data message are sent in order, but may be
spread over several cycles and interleaved with slots of other classes on
other channels. The link takes the class from ``[113:112]`` and counts data
slots in fives. ``first`` and ``last`` are not checked on this side.

**Link to fabric (fab_rx).** The link keeps one credit count a class for the
fabric, which is 0 after ``core_rst_n``. After reset, from the first cycle in
which ``fab_tx_ready`` is high (*Fabric ports at a core reset*), the fabric
returns its free space through ``fab_rx_credit_*``, up to three slots a class
a cycle, and returns a credit for each slot it frees later. The link sends a
slot only while it holds a credit of that class. In each cycle it offers up to
three slots, on channels 0, 1 and 2 in order, channel 0 holding the oldest, so
the channels with ``fab_rx_valid`` high are always 0 to k-1.

``fab_rx_ready`` is a ready with a latency of two cycles (the ready-to-valid
rule). The link drives ``fab_rx_valid[c]`` high in cycle t only if
``fab_rx_ready[c]`` was high in cycle t-2, and every cycle in which
``fab_rx_valid[c]`` is high moves the slot on channel c: the fabric takes it
whatever ``fab_rx_ready`` is in that cycle, and the link never holds or repeats
a slot. A fabric that takes ``fab_rx_ready[c]`` low in cycle t therefore
receives slots on channel c in cycles t and t+1 at most, and must have room
for them; from cycle t+2 on, channel c stays idle until two cycles after ready
is high again. Each ready bit lands in a port register of the link with no
logic before it, and each ``fab_rx_valid`` and ``fab_rx_data`` bit leaves a
register with no logic after it (see *Port registers*).

The slots that the link takes from its queues for one cycle leave together on
channels 0 to k-1, once all k of those ready bits were high two cycles
before. For example, a group of two slots waits while ``fab_rx_ready`` is
``3'b001`` and leaves two cycles after ready shows ``3'b011`` or ``3'b111``.
A fabric that keeps some ready bits low therefore also holds back slots that
the channels with ready high could carry. Slots of one class leave in the
order in which the far end sent them. Slots of different classes are not
ordered against each other.

Port registers
--------------

Every fabric input (``fab_tx_valid``, ``fab_tx_data``, ``fab_rx_ready`` and
``fab_rx_credit_*``) lands in a ``core_clk`` register with no logic before it,
and every fabric output (``fab_tx_ready``, ``fab_tx_credit_*``,
``fab_rx_valid`` and ``fab_rx_data``) leaves a ``core_clk`` register with no
logic after it. No enable, reset or clock gate acts on an input port
register.

The registers that drive ``fab_tx_ready``, ``fab_rx_valid`` and
``fab_tx_credit_*`` are cleared by the core reset synchronously, on the same
edge as the rest of the core reset takes effect (see *Fabric ports at a core
reset*), so these outputs are low during the reset without a gate at the
pins. They cannot be cleared asynchronously, because the library's scan flops
have no asynchronous clear.

.. list-table::
   :header-rows: 1

   * - Port
     - Register
     - Cleared by the core reset
   * - ``fab_tx_valid``, ``fab_tx_data``
     - ``tx_ingress`` port registers
     - no (a slot counts only if ``fab_tx_ready`` was high when it was taken)
   * - ``fab_rx_ready``
     - ``rx_drain`` ready register
     - no
   * - ``fab_rx_credit_*``
     - ``rx_drain`` credit port registers
     - no (the register behind them is, up to edge 4 of a release)
   * - ``fab_tx_ready[c]``
     - a copy of the synchronized core reset, one for each bit
     - it is the reset
   * - ``fab_tx_credit_*``
     - the credit register of each class's transmit queue
     - yes
   * - ``fab_rx_valid``, ``fab_rx_data``
     - ``rx_drain`` channel registers
     - ``fab_rx_valid`` only

Every transmit output leaves a ``tx_clk`` register in its own lane slice:
``tx_data[32i+31:32i]`` and ``tx_active[i]`` come from registers of lane i,
inside lane i's transmit lane FIFO, which are cleared by ``tx_rst_n``.

Register port
-------------

A transfer starts on a rising ``reg_clk`` edge at which ``reg_req`` is high and
the port is idle. The requester keeps ``reg_req``, ``reg_write``, ``reg_addr``
and ``reg_wdata`` stable until the cycle in which ``reg_ack`` is high, which
lasts exactly one cycle, and then takes ``reg_req`` low for at least one cycle
before the next transfer. ``reg_rdata`` is valid with ``reg_ack``. It is 0 on a
write and on every access answered with ``reg_error``. ``reg_error`` is high with ``reg_ack`` when the address is not in the
table below, when ``reg_addr[1:0]`` is not 0, when a read-only register is
written, when a reserved ``WIDTH`` value is written (the write is then ignored)
or while the core is in reset. An access takes at most 16 ``reg_clk`` cycles
from request to acknowledge.

Registers are 32 bits; unused bits read 0 and ignore writes. Counters are
32 bits, stop at all ones and are cleared by a write of any value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1511_0010
     - ``[7:0]`` lane count, ``[31:8]`` block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - ``[1:0]`` WIDTH: transmit width, 0 x16, 1 x8, 2 x4 (3 reserved).
       ``[4]`` RETRAIN: write 1 to retrain at the current width; reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - ``[1:0]`` transmit width in use, ``[3:2]`` receive width in use,
       ``[4]`` link up, ``[5]`` training, ``[6]`` restart pending (the link sends restart = 1 in its training
       frames),
       ``[7]`` receiver in the nak state
   * - 0x00C
     - ``LANE_STATUS``
     - RO
     - 0
     - ``[15:0]`` lane aligned, ``[31:16]`` lane receive side out of reset.
       The aligned bits follow a change of a lane's out-of-reset bit up to 8
       core cycles later, so a read in that window can show a lane aligned
       and in reset.
   * - 0x010
     - ``REPLAY_TIMEOUT``
     - RW
     - 1024
     - ``[15:0]`` core cycles without ack progress before a replay; values
       below 64 act as 64
   * - 0x014
     - ``CRC_ERRORS``
     - counter
     - 0
     - received frames discarded for a bad CRC
   * - 0x018
     - ``SEQ_ERRORS``
     - counter
     - 0
     - received sequenced frames discarded for an unexpected sequence number
   * - 0x01C
     - ``NAKS_SENT``
     - counter
     - 0
     - entries into the receiver's nak state
   * - 0x020
     - ``NAKS_RECEIVED``
     - counter
     - 0
     - naks that started a replay. A nak that finds no frame to replay
       counts here too, or in ``NAKS_IGNORED`` when it repeats a replay
       already under way.
   * - 0x024
     - ``NAKS_IGNORED``
     - counter
     - 0
     - naks ignored because they repeat a replay already under way
   * - 0x028
     - ``REPLAYED_FRAMES``
     - counter
     - 0
     - frames sent again from the replay buffer
   * - 0x02C
     - ``TIMEOUTS``
     - counter
     - 0
     - replays started by the replay timeout
   * - 0x030
     - ``EB_OVERFLOW``
     - W1C
     - 0
     - ``[15:0]`` sticky: lane i's elastic buffer overflowed
   * - 0x034
     - ``FIFO_ERROR``
     - W1C
     - 0
     - ``[15:0]`` sticky: lane i's transmit FIFO underflowed or overflowed
   * - 0x038
     - ``PROTOCOL_ERRORS``
     - counter
     - 0
     - accepted frames with a reserved type code or a message that does not
       fit its class
   * - 0x03C
     - ``TX_FRAMES``
     - counter
     - 0
     - sequenced frames sent for the first time
   * - 0x040
     - ``RX_FRAMES``
     - counter
     - 0
     - sequenced frames accepted
   * - 0x044
     - ``DESKEW_ERRORS``
     - counter
     - 0
     - failed lane alignment attempts, from the second failure in a row (see
       *Lanes that cannot be aligned*)
   * - 0x048
     - ``DESKEW_LATE``
     - W1C
     - 0
     - ``[15:0]`` sticky: lane i was found late at a counted failure of the
       lane alignment

A register read and a hardware update of the same counter in one cycle: the
read returns the value before the update. A counter write and a hardware
increment in one cycle: the write wins and the counter reads 0. A W1C write and
a new error on the same lane in one cycle: the bit stays set.

The link frame
--------------

A frame is 512 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - seq: sequence number
   * - ``[15:8]``
     - ack_seq: last sequence number accepted by the sender's receiver
   * - ``[17:16]``
     - ack_kind: 0 none, 1 ack, 2 nak
   * - ``[29:18]``
     - credit return in slots, 3 bits a class: request ``[20:18]``, probe
       ``[23:21]``, response ``[26:24]``, data ``[29:27]``
   * - ``[31:30]``
     - kind: 0 idle, 1 sequenced, 2 training
   * - ``[143:32]``, ``[255:144]``, ``[367:256]``, ``[479:368]``
     - slots 0 to 3
   * - ``[511:480]``
     - CRC-32

The CRC uses the polynomial 0x04C11DB7 with an initial value of 0xFFFFFFFF. Bits
``[479:0]`` are fed most significant bit first, with no reflection and no final
inversion. Because the CRC is linear, changing header bits by ``d`` changes
the CRC by the CRC of ``d`` (in place, rest zero) computed with a zero initial
value. The transmitter uses this to update the ack fields of a stored frame.

Only sequenced frames carry slots or credits, take a sequence number and enter
the replay buffer. Idle frames carry only the ack fields and a CRC; their seq,
credit and slot fields are zero. At most 255 sequenced frames are outstanding,
so 8-bit sequence numbers never alias.

**Lane striping.** At x16, lane i carries frame bits ``[32i+31:32i]``, one
frame a lane clock. At x8, lanes 0 to 7 carry ``[32i+31:32i]`` and then
``[256+32i+31:256+32i]``. At x4, lanes 0 to 3 carry ``[128k+32i+31:128k+32i]``
in cycle k = 0..3. Lanes above the width are idle: ``tx_active`` is low and their
``tx_data`` holds its last value.

Payload rate: four 112-bit slots per frame, so 448 Gb/s at x16, 224 Gb/s at x8
and 112 Gb/s at x4, in each direction.

Messages in frames
------------------

Slots are filled in order, slot 0 first. The first slot of a message carries its
type in bits ``[2:0]``: 0 empty, 1 request, 2 probe, 3 response, 4 data.
Codes 5 to 7 are reserved; the receiver counts them in ``PROTOCOL_ERRORS`` and
drops the slot. A data message takes five consecutive slot positions and may
cross into the next sequenced frame. Nothing stands between its five slots: the
transmitter starts a data message only when all five slots are in its transmit
queue and it holds five credits of the data class, and the next sequenced frame
begins with the rest. An empty slot can appear only between messages.

Credits
-------

Each class has 256 slots of receive queue space at the receiver. The
transmitter keeps a remote credit count for each class (0 to 256). It is
decreased by the slots granted to that class and increased by the credit return
fields of each sequenced frame accepted from the far end. The receiver returns
one credit for each slot of a class that leaves its receive queue to the
fabric, up to 7 a class in each frame; the rest wait for the next frame.
Because credits ride only on sequenced frames, and are applied only when the
frame is accepted in sequence, each credit is returned exactly once, replays
included. When credits are waiting and no payload is ready, the transmitter
sends a sequenced frame with four empty slots, so credits never wait for
traffic in the other direction. With nothing at all to send it sends idle
frames.

One class runs at the full link rate only while its credit round trip stays
under 64 frame times (256 slots at four a frame). The block's own share of that
round trip, from a frame's last word arriving on the lanes to a frame carrying
the credit for its slots being written to the lane FIFOs, with the fabric
taking slots at once, is at most 40 core cycles.

Acknowledgement and replay
--------------------------

The receiver accepts a sequenced frame whose CRC is good and whose seq is the
expected one, and an idle frame whose CRC is good. It discards a frame with a
bad CRC and a sequenced frame with any other seq, and enters the nak state.
Every frame it sends then carries ack_kind = nak and ack_seq = the last
accepted seq, until a good in-sequence frame arrives. From then on it sends
ack_kind = ack with the last accepted seq. Before it has accepted any sequenced
frame after a restart it sends ack_kind = none. If it discards a frame in that
time, it sends ack_kind = nak with ack_seq = 255, and the transmitter replays
from seq 0. An end in training discards ordinary frames, without counting
them and without entering the nak state.

The transmitter handles the ack fields of every accepted frame (idle frames
included):

- ack or nak with ack_seq = A frees every outstanding frame up to and
  including A;
- a nak with ack_seq = A then replays every outstanding frame from A+1 in
  order, unless a replay from A+1 has already started and no ack has advanced
  since. That nak is ignored and counted in ``NAKS_IGNORED``. The far end
  repeats the nak in every frame until the lost frame arrives, so acting on
  each one would drop every replay before it left;
- when the replay timer reaches ``REPLAY_TIMEOUT``, every outstanding frame
  is replayed from the oldest. The timer counts core cycles while frames are
  outstanding and the link is up, and holds while the link trains. It starts
  from 0 when a frame becomes outstanding with none before it, at every ack or
  nak that frees frames and at every replay start, so the timeout also covers
  a second loss of the same frame.

A replayed frame is sent as it was stored (seq, slots, credit return) but with
the current ack_seq and ack_kind, and its CRC corrected for that change. A stale
ack or nak is therefore never sent. Frames that were waiting to go out behind
the replay follow it in sequence order. At x8 and x4 a frame that has started
on the lanes is always completed before a replayed frame, so frame boundaries
on the lanes never move.

From the edge that reads a nak frame's last word out of the elastic buffers to
the edge that writes the first replayed frame into the lane FIFOs, at most 12
core cycles pass at x16 when no other replay is under way.

Training, width and restart
---------------------------

Training frames contain a marker word on every active lane in every word
position. Their seq, ack and CRC fields do not exist: every word is a marker.

.. list-table::
   :header-rows: 1

   * - Marker bits
     - Field
   * - ``[31:30]``
     - 2 (training)
   * - ``[29:16]``
     - 0x2D4B
   * - ``[15]``
     - restart: the sender has been reset, or has cleared for the far end's
       restart (see *Restart*)
   * - ``[14]``
     - aligned: the sender's receiver has aligned every active lane
   * - ``[13:12]``
     - width of this direction: 0 x16, 1 x8, 2 x4
   * - ``[11:8]``
     - training frame count, modulo 16
   * - ``[7:6]``
     - word position within the frame (0 at x16, 0 to 1 at x8, 0 to 3 at x4)
   * - ``[5]``
     - epoch: toggled by the sender each time it enters training, 0 after
       its core reset and during the training that follows it
   * - ``[4]``
     - echo: the epoch of the last training frame that the sender received
       with agreeing markers, 0 after its core reset
   * - ``[3:0]``
     - lane number

The receiver aligns its lanes on the markers: words with the same frame count
and word position leave the deskew stage together. It tolerates up to 5 words
of skew between lanes (see *Lanes that cannot be aligned* below). It takes
the width of its direction from the markers of lane 0. Each direction runs at the width its transmitter chose.

A training frame holds 16 markers at every width (16 lanes of one word at
x16, 8 of two at x8, 4 of four at x4). Its restart and aligned bits are taken
as 1 only when all 16 markers carry 1. Its epoch and echo are taken only when
all 16 markers carry the same epoch and the same echo. A frame whose markers
disagree on either does not change the receiver's echo and does not count
towards leaving training. A single bit error in a training frame can
therefore only make the frame count for less, never forge restart = 1,
aligned = 1 or an echo.

An end enters training:

- after its own core reset, with restart = 1;
- when ``CONTROL.WIDTH`` is written with a new value, or RETRAIN is written,
  with restart = 0;
- when its receiver sees a complete training frame while the link is up,
  once it has received an ordinary frame since coming up or has been up for
  1024 core cycles. The far end's last training frames are still on the wire
  when an end comes up, and acting on them would send both ends back into
  training for ever;
- when its receiver loses the alignment of an active lane (an upshift by the
  far end changes the width that lane 0's markers give);
- after ``tx_rst_n`` or the ``rx_rst_n`` of an active lane, with restart = 0.
  A transmit reset during a training keeps that training and its restart
  bit. Only one that comes after the link has left training starts a new
  training.

It sends training frames at its transmit width until its receiver is aligned,
it has received a training frame with aligned = 1 whose echo equals its own
epoch, and it has sent at least 8 training frames with aligned = 1 since its
echo last changed. It then sends ordinary frames and reports link up. Aligned
frames that the far end sent before it saw this training echo the previous
epoch and count for nothing, and each end keeps sending training frames until
the far end has seen frames that echo its own epoch. A RETRAIN written while
the link trains has no further effect. A new ``CONTROL.WIDTH`` written while
it trains, up to and including the cycle in which it would leave, is trained
at. Lanes above the receive width are held in reset while the link is up
and released when training starts, so a lane that wakes at an upshift starts
from an empty elastic buffer. The transmit lane FIFOs of all 16 lanes advance
together at every width, so a lane that rejoins is aligned with the others.

**Restart.** An end that receives a training frame with restart = 1, and the
end that sends it, clear their link state once per restart (further restart
frames are ignored until the far end has been heard with an ordinary frame or
1024 core cycles have passed): the next seq to send and the
expected seq become 0, the replay buffer is emptied, a partly received data
message is dropped, every remote credit count becomes 0, and the credits
waiting to be returned become the receive queue's actual free slots (256 minus
the slots still held). The far end thus learns the real free space and no queue
is overrun. Width training keeps all of this state.

An end that clears its link state for the far end's restart sends restart = 1
in its own training frames until it leaves training. An end that sends
restart = 1 counts only aligned training frames that also carry restart = 1
towards leaving training, so it comes up only after the far end has cleared.
Without these two rules a core reset during a training without restart can
go unseen by the far end, which leaves training on aligned frames sent before
the reset. The restart bit of the marker therefore means that the sender has
been reset or has cleared for the far end's restart. An end keeps an aligned
training frame that it has received for the rest of that training, so a far
end that sends restart = 1 can still leave training after a transmit reset of
this end.

A restart may lose every message that an end took from its fabric before it
cleared its link state, and every message that the far end had sent before
it cleared. Messages taken after the clear are delivered exactly once.

**Lanes that cannot be aligned.** The skew of a lane is the number of its
words by which its alignment marker (frame count 0, word position 0) arrives
after the earliest lane's marker of the same training frame. Up to 5 words
are always absorbed, and 6 to 8 words are absorbed or not depending on the
phases of the lane clocks. From 9 words up to half a marker period the
alignment fails every time. The markers of frame count 0 come every 16
training frames, so the marker period is 16 words a lane at x16, 32 at x8
and 64 at x4:

.. list-table::
   :header-rows: 1

   * - Receive width
     - Always absorbed
     - Absorbed or not
     - Always fails
   * - x16
     - up to 5 words
     - 6 to 9 words, see below
     - none, see below
   * - x8
     - up to 5 words
     - 6 to 8 words
     - 9 to 15 words
   * - x4
     - up to 5 words
     - 6 to 8 words
     - 9 to 31 words

When an attempt fails, the early lanes hold their markers until their deskew
stages are full, give them up and drop the words behind them, and the
search starts again at the next markers of frame count 0. The link stays in
training (``STATUS`` training 1, link up 0) and keeps searching, so it comes
up by itself once the skew is absorbed. Its training frames carry aligned = 0,
so the far end stays in training as well. The receiver cannot choose the
width of its direction, so the link does not come up at a lower width by
itself. Software must lower the far end's transmit width (its
``CONTROL.WIDTH``), and the link then trains at that width without the late
lane.

An attempt fails when a lane gives up its marker for lack of room, and the
lanes that give up their markers within half a marker period after it belong
to the same attempt. The first failure after the search starts, or after the
lanes were last aligned, is not reported, because lanes that wake at an
upshift often miss the first markers. Every later failure adds 1 to
``DESKEW_ERRORS``, and sets the ``DESKEW_LATE`` bit of every active lane that
holds fewer than four words at the first give-up of the attempt, that is,
every lane at least five words behind the lane that gave up first. A lane
held in reset, or one that shows no markers, counts as late. For example,
when the far end upshifts from x4 to x8 and lane 5 rejoins 9 to 15 words
behind the other lanes, which are within one word of each other:

.. list-table::
   :header-rows: 1

   * - Register
     - Value
   * - ``STATUS``
     - training 1, link up 0, receive width x8, until the skew goes or the
       far end changes its width
   * - ``DESKEW_ERRORS``
     - first increment at most 48 training frames after the far end's first
       training frame at x8, then one every 16 training frames, each within
       one core cycle
   * - ``DESKEW_LATE``
     - ``0x0000_0020`` (lane 5 alone)

At x16 no skew fails every time. A lane more than half a marker period (8
words) late is nearer to the next markers of the other lanes than to its own,
so it is taken as early by 16 words less. From 9 words on it can then be
aligned one marker period off, and the link comes up while every frame fails
its CRC. A lane 6 to 9 words late can also be aligned and lost again in turn:
its deskew stage overflows after the alignment, and the search starts again.
Because the lanes were aligned, the next failure is again the first and is
not reported, so the link then stays in training with ``DESKEW_ERRORS`` and
``DESKEW_LATE`` at 0 for as long as the skew lasts.

Errors
------

.. list-table::
   :header-rows: 1

   * - Event
     - Action
   * - bad CRC on a received frame
     - discard, nak state, ``CRC_ERRORS`` + 1
   * - sequenced frame with an unexpected seq
     - discard, nak state, ``SEQ_ERRORS`` + 1
   * - reserved type code in an accepted frame
     - drop the slot, ``PROTOCOL_ERRORS`` + 1 a frame, however many of its
       slots are dropped
   * - elastic buffer overflow on lane i
     - ``EB_OVERFLOW[i]`` set; the frames affected fail their CRC
   * - transmit FIFO underflow or overflow on lane i
     - ``FIFO_ERROR[i]`` set; the far end sees bad frames and naks them
