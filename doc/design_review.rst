Design review
=============

The plan was worked through concrete cases chosen to break it: ordinary
traffic, limits, errors and mode changes, and the budgets. Every case below
failed on the plan as it then stood. Rows 1 to 14 come from the first round,
before any design work, rows 15 to 20 from a second round, and rows 21 to 28
from a review of the port registers, the designed core_clk distribution and
the outline rule against the requirements. Each fix is now part of the
*Design plan* or the *Interface specification*. A check marked planned has not
run yet. Bench runs are those of the *Test plan*, and model
runs those of *Model check*.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Each TX queue offered only its head message, so a stream of single-slot
       requests filled one slot a frame, at most 165 Gb/s against 448 Gb/s.
     - serious
     - A TX queue shows its whole head entry and the rest of a message in
       progress, and ``tx_pack`` grants up to four slots of one class a cycle.
     - bench ``classes`` (one class of single-slot messages at x16, full frames)
       and ``workload`` (``tx_payload_gbps``)
   * - 2
     - One class's 256 slots of credit last 64 frames. With a credit round trip
       near the 255-frame ack window, one class alone ran at a quarter of the
       link rate.
     - serious
     - The bound is stated (one class at full rate needs a round trip under 64
       frame times), the block's own share is budgeted at 40 core cycles and
       the far end's share is given in the *Integration notes*. The per-class
       queue size is a requirement and stays.
     - bench ``credits`` (block's own round trip, one class at full rate)
   * - 3
     - Credits rode only on frames with payload. With no payload in the other
       direction the sender spent its 256 credits and waited for ever.
     - serious
     - ``tx_pack`` sends a sequenced frame with empty slots whenever credits are
       waiting and no payload is ready.
     - bench ``credits`` (traffic one way only), message model (no deadlock)
   * - 4
     - Queue SRAMs are single-port and one entry spans both, so one class
       streamed through them got 0.74 entries/ns each way (330 Gb/s).
     - serious
     - One entry access a cycle is stated, and a queue passes entries from its
       write staging to its head registers while it is empty.
     - bench ``classes`` (one class at full rate, ``fab_rx_ready`` held low then
       released)
   * - 5
     - Frames stalled in the select and stripe stages sat ahead of the replayed
       frame, so nak to replay took 13 cycles.
     - serious
     - On a nak those stages drop idle frames and frames that the replay sends
       again. One cycle of FIFO wait is counted (edge 11 of 12).
     - bench ``replay`` (``nak_replay_cycles``, worst run at most 12 in
       sign-off), TX pipeline cycle model
   * - 6
     - A replayed frame kept its stored ack fields. With 255 frames outstanding
       every 8-bit ack lies in the window, so a stale ack freed frames never
       received and data was lost.
     - serious
     - Replayed frames carry the current ack_seq and ack_kind, with the CRC
       corrected by XOR with the CRC of the header change.
     - message model, bench ``replay`` (nak, advancing acks, second nak,
       delivery exactly once)
   * - 7
     - A reset asserted at the pin reached synchronously reset flops and port
       handshakes unsynchronized, so the first edge could accept a transfer and
       a Gray pointer could go metastable.
     - serious
     - Reset synchronizers act on assertion and release, and the port
       handshakes are gated by the synchronized reset.
     - bench ``resets`` and ``reset_cycles`` (each domain alone, in every cycle
       of a crossing transfer), sign-off crossing check, planned
   * - 8
     - An idle lane cannot reset while its clock is stopped. After a core reset
       at x8 with lanes 8 to 15 stopped and an upshift, an elastic buffer showed
       11 entries of 8.
     - serious
     - An idle lane holds both sides of its crossings in reset. On wake the
       receive side leaves reset first and the core side after it, and clock
       gates are forced on during any reset.
     - bench ``resets`` (that sequence) and ``widths``
   * - 9
     - A TX lane woken at an upshift started reading on its own synchronizer
       edge and sent up to four words out of step.
     - serious
     - The pointers of all 16 lane FIFOs advance together at every width. Only
       storage and ``tx_data`` of idle lanes are gated.
     - bench ``widths`` (downshift and upshift in mid-traffic, lane alignment
       at x16)
   * - 10
     - The macro groups did not fit their regions (replay pair 47.4 um in
       44 um, RX units 80.5 um in 80 um, no room for ``tx_ingress``, fabric pins
       on a macro edge).
     - serious
     - A fabric channel runs along the west edge, the RX units sit either side
       of the centre and the replay group in the north arm beside the notch.
       With a 13 um fabric channel and routing-only replay channels both rows
       fit at 400 um, as the *Design plan* (Floorplan) shows.
     - floorplan run and CI floorplan check (the outline is now
       468.72 x 234.36 um)
   * - 11
     - ``rx_data`` is timed at the ``rx_clk`` pin. 40 ps of input hold against
       a 60 to 80 ps slice tree failed by 30 to 55 ps on all 528 inputs.
     - serious
     - About 60 ps of delay ahead of each capture flop, about 1,500 cells,
       counted in the cell estimate.
     - sign-off hold at the fast corner on ``rx_*``, planned
   * - 12
     - A 30 ps SRAM clock advance does not meet the SRAM hold at FF, and more
       advance breaks the 60 ps skew.
     - serious
     - The advance stays at 30 ps inside the skew. One logic level sits between
       each SRAM input register and its pin, and hold cells are budgeted for
       the rest.
     - sign-off hold at the fast corner, own skew report over every
       ``core_clk`` sink, planned
   * - 13
     - The cell ceiling of 160,000 is twice the 80,000 estimate and above what
       one sign-off run fits.
     - minor
     - None. Synthesis settings alone move the count by half, so the ceiling is
       twice the estimate. About 85,000 placed cells are expected.
     - cell count of every synthesis in the run table. The pipelined RTL
       gave 134,096 cells at synthesis and about 170,000 after placement,
       over this estimate
   * - 14
     - ``tx_rst_n`` carries the ``tx_`` prefix, whose budget gives only output
       delays.
     - minor
     - None. Reset ports carry no port delay and are bounded by
       ``set_max_delay``, so no port budget applies.
     - early sign-off check on the placed design
   * - 15
     - x16, frame N lost. The far end naks in every frame, so naks arrive 1 or
       2 cycles apart, and each one dropped the replayed N in the select or
       stripe stage. N never left, and the timeout replay met the same fate.
     - serious
     - A nak repeating the ack_seq of a replay already started is ignored until
       an ack advances. The replay timeout covers a second loss of the same
       frame.
     - bench ``replay`` (nak in every frame, second loss of one frame),
       message model
   * - 16
     - The fabric sent two slots of a data message and stalled for 20 cycles.
       ``tx_pack`` sent the two slots and then a credit-only frame, whose empty
       slots the receiver took as line data, with good CRC.
     - serious
     - A data message starts only when all five slots are queued and five data
       credits are held. Its remaining slots go in the next frame's first
       positions.
     - bench ``credits`` (fabric stall inside a data message), message model
   * - 17
     - Only one end's ``core_rst_n`` pulsed while the far end expected seq 57
       and held 100 request slots. New frames 0 to 56 were discarded and then
       freed by ack 56, and 256 request slots were sent into 156 free.
     - serious
     - Training after a core reset carries the restart flag. Both ends clear
       sequence numbers, replay buffer and partial message, set remote credits
       to 0 and return their actual free slots as credits.
     - bench ``resets`` (core reset at one end in mid-traffic), message model
   * - 18
     - At x8 a nak arrived with the first half of frame N in the lane FIFOs.
       The stripe stage dropped the second half, the far end paired halves of
       different frames from then on and every frame failed its CRC.
     - serious
     - A frame of which a word has entered the lane FIFOs is completed before
       the replayed frame.
     - bench ``replay`` at x8 and x4 (nak at every word position), TX pipeline
       cycle model
   * - 19
     - The frame carried neither the class of a slot nor a mark for an empty
       one. A request and a response with the same 112 bits gave identical
       frames.
     - serious
     - Bits ``[2:0]`` of each message's first slot hold a type code (empty or
       one of the four classes). The class rides in the channel word, and
       continuation slots are counted.
     - bench ``classes`` (every class, empty slots, reserved codes) and
       ``registers`` (``PROTOCOL_ERRORS``)
   * - 20
     - Frame 40 was in T3 when a nak took the single SRAM port for the replay
       read. Its write was lost, and the replay later sent the frame stored
       256 sequence numbers earlier, with a valid CRC.
     - serious
     - T0 to T3 freeze on the nak, the replay read takes the SRAM port, and the
       replay never reads an entry that has not been written. The frozen
       frames follow the replay in order.
     - TX pipeline cycle model (nak in each cycle of T0 to T3), bench
       ``replay``
   * - 21
     - The designed core_clk tree met 376.9 ps and 56.0 ps on the clock tree
       stage's wire estimates and read 446.5 ps and 66.6 ps once routed and
       extracted (route-479-bc6b058). The segment budget added up to exactly
       380 ps, and delay cells in the clusters made up the leg's lead on
       estimated wire.
     - serious
     - Every stage's estimates now follow the extraction rules that the
       routing stage extracts with, so the tree is built and balanced on
       figures that hold once routed (*Design plan*, Clock distribution).
       Open while the routed figures miss.
     - clock check on the routed layout (``make clock-check``), every layout
       run in ``runs/``
   * - 22
     - Setup fell from +0.8 ps after the clock tree to -230.0 ps once routed.
       Head registers of the west transmit queues drove the transmit CRC
       stage's payload registers over long unbuffered wire, and the centre
       region is too small for the units that the plan puts there.
     - serious
     - Estimates that follow the extraction rules from placement on, so that
       repair buffers long nets while cells can still move, and a wider
       spacing for long late nets on global routes (``runs/notch_corner.rst``).
       Open: the transmit queue heads and the CRC stage's inputs cross the
       notch corner, where global routing is crowded.
     - routing stage and ECO stage runs in ``runs/``
   * - 23
     - With ``fab_rx_ready`` registered at the pin, the link keeps offering
       slots for two cycles after the fabric lowers ready. A fabric built to
       the ordinary valid/ready handshake would drop them.
     - serious
     - Kept. Every fabric input lands in a register with no logic before it
       (*Interface specification*, Port registers), so ready reaches the
       drain a cycle late and valid leaves a register a cycle later. The
       fabric grants a credit for every slot, so it holds room for each
       offered slot, and the *Integration notes* ask it to take every slot
       that ``fab_rx_valid`` offers. The chip team must accept this rule.
     - bench ready-to-valid checks on every run
   * - 24
     - At the outline rule's 469.80 um the router left 142 and then 123
       violations at the notch corner (route-469-026e82d), and at 479.52 um
       27 markers stayed there. Global routing asks up to 136% of the tracks
       at the pin edge of the transmit response queue's SRAM below the notch.
     - serious
     - Tried: a soft blockage over the mouth below the notch, a lower east
       transmit row, and the response queue's channel moved west of the
       notch (``runs/notch_corner.rst``). None removed the crowding, which
       moves with the SRAM pin edge at the notch's west line. Open.
     - global-route probes and routing runs in ``runs/``
   * - 25
     - Where the die area goal binds, the outline rule starts above 62%, and
       the floorplan check fails only below it.
     - moderate
     - The rule takes the widest step within the goal, so a start above 62%
       means the goal binds. The *Design plan* (Outline rule) says so.
     - floorplan check (``make floorplan-check``)
   * - 26
     - The integration notes gave the 469.80 um corners while the layout
       stands at 479.52 um, and a core_clk mean from the clock tree stage
       52 ps earlier than the routed one.
     - moderate
     - The *Integration notes* give the delivered layout's outline and the
       routed layout's clock arrivals.
     - hand-off views (``make handoff``), whose LEF carries the outline
   * - 27
     - Credits returned on ``fab_rx_credit_*`` before the link's drain left
       reset were lost for good. A fabric with three slots or fewer in a
       class would never be sent that class.
     - moderate
     - The *Interface specification* (Fabric ports at a core reset) gives the
       first cycle in which each fabric input counts, and the *Integration
       notes* ask the fabric to return credits only from the first cycle with
       ``fab_tx_ready`` high.
     - bench reset-edge checks
   * - 28
     - ``tx_active`` was said to stay high for a cycle after a transmit reset
       cleared ``tx_data``.
     - minor
     - None needed. A scratch run showed ``tx_active`` falling one edge before
       ``tx_data`` clears, and the *Interface specification* now gives both
       edge by edge. At a core reset alone, ``tx_active`` stays high for up
       to three ``tx_clk`` edges while the lane FIFO's core side is in reset
       (listed in the README as a weakness).
     - bench transmit reset checks
