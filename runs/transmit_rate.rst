Transmit payload rate at x16
============================

The ``rate`` run named here was folded into the end of ``credits`` once the
bench reached its limit of 12 runs (`bench_faults.rst`_).

.. _bench_faults.rst: bench_faults.rst

With a fabric that uses a credit shown after edge n for a slot sampled at
edge n+2, a class sent alone reached about 418 Gb/s instead of 448. The
bench's ``rate`` run (merged from ``6a8be2b``) measures it in windows of
1 us after a ramp of 300 ns and asks for 0.995 of the frame times full.

Cause
-----

Each transmit queue held its outstanding credits to 14 slots above what it
had sent over the last 6 cycles, so for a class alone the ceiling swung
between 26 and 30 with the frame count of the window. At 30 the queue
overfilled until an entry completed four entries ahead of the window while
both spares were in use. That entry took the spare of the entry before it,
which then had to come back from the SRAMs, and the head waited two cycles
for the read. The queue also stopped granting while its fill entry was past
the registers. A grant reaches the queue as slots 4 cycles later, so the
stop left the fabric without credit for some 6 cycles and the queue ran dry
soon after. The cycles without frames then lowered the class's own sent
count and with it the ceiling, which starved it again. Raising the base only
made the overfill more frequent.

Trace of the request queue on the RTL of ``main`` (scratch bench, requests
alone), from the entry four ahead to the empty queue::

   1018.018 fill 4 ahead, spares at 2 and 3, entry completes   queued 13
   1018.696 next entry not ready, no grant                      queued 12
   1020.730 ceiling 22, no credit at the fabric                 queued 15
   1024.798 grants resume                                       queued 0

Fix
---

The ceiling follows the link's share left to the class (the link's 16 slots
in 6 cycles less those the other classes took), as ``b6fa9d6`` did, with a
base of 12 for every class. ``tx_path`` keeps the 6-cycle count of slots that
left all four queues once, and each queue subtracts the count it already
keeps of its own. A fill entry four ahead with both spares in use counts as
held in registers. Once an entry waits in the SRAMs the outstanding credits
are held to 16 slots instead of stopping the grants, unless the class's
share is 13 slots in 6 cycles or less, which its SRAMs can stream.

The change adds 23 registers in ``tx_path`` (six 3-bit counts and a 5-bit
sum). The queues keep their registers and gain a 6-bit subtract, a compare
against the link's count, a compare against 13 and a 2-way select on the
ceiling's input. ``b6fa9d6`` added 13 registers in each queue. No synthesis
or layout has been run on this RTL.

Results of the pacing
---------------------

Bench run ``rate`` in the simulator (``rtl/files.f`` and ``tb/tb_files.f``,
top ``isl_link_tb``, ``+test=rate +keep_going``, default seed), with the RTL
list pointed at a copy of ``main`` for the first column and at ``8d027d0``
for the second:

.. list-table::
   :header-rows: 1

   * - Window
     - main, Gb/s (frame times full)
     - ``8d027d0``
   * - requests alone
     - 417.5 (0.932)
     - 448.0 (1.000)
   * - data alone after requests alone
     - 399.2 (0.885)
     - 448.0 (1.000)
   * - data alone, second window
     - 409.0 (0.910)
     - 448.0 (1.000)
   * - classes mixed by slots
     - 448.0 (1.000)
     - 448.0 (1.000)
   * - classes mixed by messages
     - 427.1 (0.948)
     - 446.2 (0.996)

The ``credits`` run, which failed on ``main`` in the simulator at data alone
(367.4 Gb/s), gives 448.0 Gb/s in both data-alone steps.

Classes mixed by messages
-------------------------

With a quarter of the messages in each class, data has 5 of every 8 slots,
about 10 of the link's 16 in 6 cycles. On ``8d027d0`` this window gave 446.2
Gb/s (0.996) in the simulator and 444.4 Gb/s (0.992) in Verilator, so the
run failed in the sign-off bench. A cycle trace of the data queue (a scratch
monitor beside the bench) showed two ways to lose a frame time.

The first was a spill that the registers had room for. When the fill entry
completed four entries ahead with both spares in use, the copy went to the
spare holding the entry after the next one, even in a cycle in which the
window moved and the next entry's spare came free. The entry after then came
back from the SRAMs, and because a frame cannot leave without the rest of a
data message, the continuation stopped every grant for two cycles. It
happened with as few as 13 slots queued::

   6006.064 data queued 13, spares at 2 and 3, fill 4 ahead, window moves, copy to the spare at 3
   6006.742 next entry not ready, continuation of 4 waits                 no grant
   6007.420 next entry not ready                                          no grant
   6019.501 idle frame at the far end

The second was a data queue of 1 to 4 slots, too few to start a message,
while the other classes had nothing queued. The fabric then holds data alone,
but the class's ceiling still follows the small share it had while the
others were busy. Credits went out four at a time only while the outstanding
count was at least four below the ceiling, so the count sat up to four
slots below its limit.

Two rules now hold in ``tx_queue``. A completed entry takes the spare that
the window advance frees, so the advance steers the spare clock enables as it
steers those of the head, and an entry spills only when all five entry
registers are in use in a cycle without an advance. Each cycle the queue
grants what is left below its ceiling, up to four, instead of four whenever
four fit. The ceiling holds the limit itself (the base plus the share, 16 while
an entry waits in the SRAMs, 256 while the class is stopped), so the last free slots of a
stopped class need no rule of their own. No register is added. The spare
select gains a 2-way select on the advance for each of the two spare enables
and the SRAM write select, and the grant's compare becomes a 9-bit subtract
with a clamp to four. The granting and whole-queue flags (2 registers a
queue) are gone.

Results
-------

The window with the classes mixed by messages, before (``8d027d0``) and
after (the RTL of ``1d73e50``). The simulator's runs take ``+seed=N`` and the
simulator's own seed N. Verilator's take ``+verilator+seed+N +seed=N`` (seed 1
without ``+seed``) and ``+period_ns=0.6779``, with the bench built as the
sign-off command builds it:

.. list-table::
   :header-rows: 1

   * - Runs
     - 8d027d0, frame times full
     - after
   * - simulator, default seed
     - 446.2 Gb/s (0.996)
     - 447.1 Gb/s (0.998)
   * - simulator, seeds 1 to 20
     - 0.985 to 0.998, 11 of 20 below 0.995
     - 0.993 to 1.000, 1 of 20 below 0.995
   * - Verilator, seed 1
     - 444.4 Gb/s (0.992)
     - 447.6 Gb/s (0.999)
   * - Verilator, seeds 1 to 8
     - 0.984 to 0.996, 3 of 8 below 0.995
     - 0.998 to 1.000
   * - Verilator, seeds 9 to 20
     - not run
     - 0.996 to 1.000

The other four windows give 448.0 Gb/s (1.000) in every one of these runs.
The spare rule alone gave 0.994 to 0.997 over simulator seeds 1 to 6, against
0.985 to 0.996 before. Lines of the default run after the change::

   classes mixed by messages: transmit 447.1 Gb/s, 998 of 1000 frame times full (0.9980), receive 448.0 Gb/s
   classes mixed by messages: fabric holding messages without credit in 1.4% 0.0% 0.0% 8.5% of cycles

The SRAM-share threshold of 13 stays. Set to 12 or 14 on a scratch copy it
still gave 1.000 in the other four windows, and 0.993 to 1.000 in the mixed
window over simulator seeds 1, 4 and 17. Set to 0 it gave 0.993 in the
mixed window in 2 of 4 seeds, and set to 16 it left a class alone streaming
from its SRAMs at 0.655.

All 13 bench runs of design.json pass in the simulator on this RTL, and
``workload``, ``credits``, ``classes`` and ``rate`` pass in Verilator (seed 1).

Not done
--------

Simulator seed 17 still misses with 0.993 (993 of 1000). Its trace shows both
kinds of loss, a spill with 15 slots queued while the other classes had the
link, and a data queue of 1 to 6 slots once they stopped. The band between
the 9 slots a data message may need to start and the 14 to 18 at which it
spilled in the traces is narrower than the swing of the 6-cycle share, so the pacing keeps
the class inside it only most of the time. ``make bench`` has not been run on
this RTL, so the design check's limit of 12 runs and the mutants and coverage
steps are as before. No synthesis, equivalence check or layout has been run,
so the cost of the advance on the spare enables in the crowded transmit queue
row is not known.

Classes drawn at random
-----------------------

The ``credits`` run now ends with five rounds in which the fabric draws the
class of every slot at random among those it holds credit for
(`bench_random_mix.rst`_). The supply is a pool of 96 slots refilled with a
class drawn for each message, so data, which the pool keeps longest, often
has messages waiting while the other classes have none.

.. _bench_random_mix.rst: bench_random_mix.rst

A scratch copy of the bench (a pool of 400 slots, a 600 ns ramp and two
windows of 1 us, with a cycle monitor on ``tx_pack`` and the four queues)
showed two ways in which a frame time was lost on the RTL of ``d4065c8``.
Both start from the swing of the share that the data queue's ceiling follows.
The other classes send in bursts whenever the pool gives them a message, so
the slots they took in 6 cycles moved between 0 and 13 in the traces.

When the others had taken most of the link, the data ceiling fell to 15 or
16, and when they stopped a cycle later the data queue held fewer slots than
a message needed to start. With nothing else queued, no grant could be made
until new credits came round. A line of the trace (queued slots of the four
classes, data slots left, ceilings, shares left, fabric credits, pending
messages)::

   2458.768 no grant  q 2 0 0 5  dl1  ce 13 12 17 22  lr 1 0 5 10  fc 17 17 17 1  pend 2 1 1 79

When the others paused instead while the data ceiling was high, the data
fill entry went past the registers with 13 or 14 slots queued, and the rest
of a message came from the SRAMs every other cycle. The ceiling then fell to
16 until the queue was back in its registers, which often starved it a round
trip later. Over seeds 1 to 10 of the scratch bench, 14 of the 29 idle frames
followed a short data queue alone, 6 a spill alone and 9 both.

Fix
---

The data queue's ceiling now assumes a share of at least 8 slots in 6
cycles at x16 (4 at x8, 2 at x4), so it does not fall below 20 at x16. The
other queues are unchanged. The change adds no register. The data queue gains
a 6-bit compare of the share with the floor and a 6-bit 2-way select, and the
floor is a constant selected by the link width. In the other three queues the
floor is 0 and the compare is constant. No synthesis or layout has been run on
this RTL.

On the scratch bench, floors of 6, 8 and 10 were tried with a constant floor
at x16. Over seeds 1 to 10 they lost 20, 21 and 68 frame times in 20 windows,
against 29 before. Over seeds 11 to 20 the floors of 6 and 8 lost 21 and 13,
against 22 before. A base of 10 or 14 for every queue, a base of 11 or 13
for data alone, a slew limit on the ceiling, and a share taken from the
other queues' queued slots all lost as many frame times or more.

Results of the floor
--------------------

The simulator's runs take ``+seed=N`` and the simulator's own seed N.
Verilator's take ``+verilator+seed+N +seed=N`` (seed 1 without ``+seed``)
and ``+period_ns=0.6779``, with the bench built as the sign-off command
builds it. Both use the bench of ``d4065c8``. The RTL is that of
``d4065c8`` before and of ``6be7532`` after.

.. list-table::
   :header-rows: 1

   * - Runs of ``credits``
     - Before
     - After
   * - simulator, seeds 1 to 20, random rounds (200 windows)
     - lowest 0.995, none below 0.995, 290 frame times lost
     - lowest 0.994, one below 0.995, 196 frame times lost
   * - simulator, seeds 1 to 20, the other five windows (100)
     - lowest 0.995
     - lowest 0.997
   * - Verilator, seeds 1 to 8, random rounds (80 windows)
     - not run
     - lowest 0.995, none below 0.995, 77 frame times lost
   * - Verilator, seeds 1 to 8, the other five windows (40)
     - not run
     - lowest 0.999

The one window below the bar after the change::

   20847.690 ns classes at random, round 2, second window: transmit 445.3 Gb/s, 994 of 1000 frame times full (0.9940), receive 448.0 Gb/s
   20847.690 ns classes at random, round 2, second window: fabric holding messages without credit in 6.0% 0.0% 0.2% 9.6% of cycles, 38.1 credits held on average, block under 8 far-end credits in 0 frames

Not done
--------

The floor cuts the frame times lost with the classes drawn at random by about
a third, but it does not close the fault. At simulator seed 14 ``credits``
fails in one window of 200 with 0.994. The band between the slots a data
message needs to start and the fill at which the queue spills stays narrower
than the swing of the 6-cycle share. The random rounds did not fail on the
RTL before the change over simulator seeds 1 to 20 either, so in these runs
the step does not show the fault before the mend. The worst windows of the
fault's own report (0.9886 to 0.9946) were not reproduced by any supply tried
on the scratch bench. A supply that keeps every class waiting gave 1.000.

Verilator was run on the RTL before the change only at seed 1, in the
bench's own record. The widths run passes, but no window measures the rate
at x8 or x4 with the floor. ``resets`` fails in the simulator with the same
two errors before and after the change, in its transmit reset step, which
tests the count of frames that a transmit reset empties from the lane FIFOs.
No synthesis, equivalence check or layout has been run, so the cost of the
compare and select on the data queue's ceiling is not known.

The sign-off bench check (``make bench``) on ``8c618d3`` passed 32 of 33
runs in Verilator, ``credits`` among them (lowest window 0.997). It failed
``resets`` in the same transmit reset step, and so the mutant and coverage
checks stopped with an error, because both need every run to pass. It noted
that the runs took 69 s in all, over the 40 s of design.json.

Spilled data queue with the classes at random
---------------------------------------------

On the RTL of ``c9fe4a4`` the random rounds of ``credits`` failed in the
simulator at ``+seed=17``, with 993 of 1000 frame times full in the second
window of round 3. ``+seed=14`` no longer failed on this RTL (lowest window
0.996). A cycle monitor beside the bench (a scratch top reading the data
queue's fill, ceiling, share and spill state, the queued counts of
``tx_pack`` and the fabric's credits and pending messages) showed that the
seven frame times of that window were lost in one chain.

The other classes had sent in a burst, so the data ceiling stood at 23 to 25
and the data queue filled past its registers with 14 slots queued. Its share
stayed at 13 or less, so the ceiling stayed up and the queue grew to 21 slots.
Then the others ran out of messages, the share rose to 15 and the ceiling
fell to 16. Data was the only class left and streamed from its SRAMs at two
slots a cycle, which lost four frame times. Back in its registers a round
trip later it held 1 to 5 slots, too few to start a message, and lost three
more. Trace lines (queued slots of the four classes, then the data queue's
outstanding credits, ceiling and share)::

   22444.174 q 1 0 0 14  out 21 ce 23 lr 11  fill 5 ahead, in the SRAMs
   22450.276 q 0 0 0 21  out 25 ce 24 lr 12  others hold no messages
   22452.310 q 0 0 0 14  out 20 ce 16 lr 15  still in the SRAMs
   22459.090 q 0 0 0 4   out 13 ce 28 lr 15  in the registers, no slot granted

Most spills of the data queue cost nothing, because its share is small while
they happen and the other classes fill the frames. The loss comes from the
step down to 16 when the others stop.

Fix
---

While an entry of the data queue waits in its SRAMs, its ceiling is now the
base plus its share but at most 23 slots, instead of falling to 16 once the
share passes 13. In ``tx_path`` the data instance takes
``PACING_SRAM_SHARE`` 11 and ``PACING_DEEP`` 23, which gives exactly that
form. No register and no gate is added. The compare of the share and the
select of the ceiling stay as they were, with other constants. The other
queues are unchanged. No synthesis or layout has been run on this RTL.

Caps tried on copies of the RTL, with ``credits +keep_going`` in the
simulator over ``+seed=1`` to 40 (400 random windows), against 396 frame times
lost before:

.. list-table::
   :header-rows: 1

   * - Data queue in its SRAMs
     - Frame times lost
     - Lowest window
   * - 12 plus the share up to 10, then 21
     - 296
     - 0.995
   * - 12 plus the share, at most 22
     - 273
     - 0.995
   * - 12 plus the share, at most 23 (kept)
     - 280
     - 0.996
   * - 12 plus the share, at most 24
     - 289
     - 0.996

Over ``+seed=1`` to 20 alone, a ceiling of 16 above a share of 10 lost 364,
a step to 12 instead of 16 lost 215, steps to 20, 22 and 24 above a share of
13 lost 167, 128 and 174, and a step to 16 at any share lost 856, against
195 before. The cap of 24 failed ``registers`` (below), so 23 was kept.

Results
-------

``credits`` in the simulator, ``+keep_going``, RTL of ``c9fe4a4`` before and
of ``8e50c1f`` after, the same bench:

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After
   * - ``+seed=1`` to 20, random rounds (200 windows)
     - lowest 0.993, one below 0.995, 195 frame times lost
     - lowest 0.996, none below 0.995, 142 lost
   * - ``+seed=21`` to 40, random rounds (200 windows)
     - lowest 0.995, none below, 201 lost
     - lowest 0.996, none below, 138 lost
   * - ``+seed=1`` to 40, the other five windows (200)
     - lowest 0.999, 40 lost
     - lowest 0.999, 40 lost
   * - Verilator, seeds 1 to 8, random rounds (80 windows)
     - lowest 0.995, none below, 77 lost
     - lowest 0.997, none below, 60 lost
   * - Verilator, seeds 1 to 8, the other five windows (40)
     - lowest 0.999, 2 lost
     - lowest 0.999, 4 lost

The four windows of one class alone and of the classes mixed by slots gave
1.000 in every run before and after. The one frame time lost in the five
windows is in the window of the classes mixed by messages, which does not
follow ``+seed``. The window that failed before::

   23386.800 ns classes at random, round 3, second window: transmit 444.9 Gb/s, 993 of 1000 frame times full (0.9930), receive 448.0 Gb/s
   23349.510 ns classes at random, round 3, second window: transmit 448.0 Gb/s, 1000 of 1000 frame times full (1.0000), receive 448.0 Gb/s

Verilator's runs take ``+verilator+seed+N +seed=N`` (seed 1 without
either) and ``+period_ns=0.6779``, with the bench built by Verilator 5.046
with ``--binary --timing`` outside the sign-off command. The Verilator runs
before used ``+keep_going`` and those after did not, and none of them failed.

All 12 bench runs of design.json pass in the simulator on ``8e50c1f``, and
``registers`` also passes in Verilator (seed 1). The other bench runs were
not run in Verilator.

Not done
--------

With the cap at 24, ``registers`` failed in the simulator with two errors
(``register 0024 reads 0000053a after a write to 0010, 0000027d before it``).
``NAKS_IGNORED`` rose during the write check on a quiet link: the far end
was left naking sequence 254 in every frame, the block's oldest frame was 255
and no replay was under way, and each of those naks counted as ignored. The
pacing only moves the timing of the traffic before the check, and caps of 22
and 23 pass. The cause of the far end's state was not followed further, so
the step can fail again on any change of timing.

The lowest window is 0.996, so the margin to the bar is one frame time in a
thousand. No window measures the rate at x8 or x4. No synthesis, equivalence
check or layout has been run.

Bursts with data always waiting
-------------------------------

The ``credits`` run ends with three rounds of a supply that the fault report
described. The fabric always holds at least 200 data messages, and every P ns
a burst of K single-slot messages joins them, each a request, probe or
response at random. P (15 to 40 ns) and K (8 to 24) are drawn once a round
from the bench's own random source. Everything else is as in the rounds with
the classes drawn at random. The far end's fabric takes every slot as it
arrives, so at four slots a frame it is never the limit.

On the RTL of ``6d9ebd9`` the rounds fail at the default seed in both
simulators. The project's simulator ran ``+test=credits +keep_going``.
Verilator 5.046 built the bench with ``--binary --timing`` outside the
sign-off command and ran it with ``+test=credits +keep_going`` (seed 1):

.. list-table::
   :header-rows: 1

   * - Round (K every P ns)
     - Project's simulator
     - Verilator, seed 1
   * - 1 (18 every 34)
     - 0.9950, 0.9930
     - 0.9900, 0.9940
   * - 2 (11 every 15)
     - 0.9940, 0.9930
     - 0.9930, 0.9950
   * - 3 (9 every 18)
     - 0.9960, 1.0000
     - 0.9980, 1.0000

::

   31503.138 ns ERROR bursts of 18 every 34 ns, round 1, second window: transmit payload 444.9 Gb/s, 0.9930 of frame times full, below 448 Gb/s
   33443.624 ns ERROR bursts of 11 every 15 ns, round 2, first window: transmit payload 445.3 Gb/s, 0.9940 of frame times full, below 448 Gb/s

A scratch copy with eight rounds gave windows below the bar in rounds 1, 2,
4 and 6 in the project's simulator (lowest 0.9890, 9 every 37 ns), so three
rounds are enough to fail at the default seed. Over ``+seed=2`` to 6 the
three rounds failed at 3, 5 and 6 (lowest 0.976) and passed at 2 and 4
(lowest 0.996 and 0.997).

.. list-table::
   :header-rows: 1

   * - ``credits``
     - Before
     - After
   * - simulated time
     - 28.9 us
     - 37.7 us
   * - Verilator wall time, ``+keep_going``
     - 21.8 and 22.8 s
     - 24.1 and 27.8 s
   * - project's simulator wall time
     - 5.9 s
     - 6.2 s

The wall times were taken back to back on the shared machine at a load
average of about 7. The run now ends 2.3 us before the bench's watchdog of
40 us. The cause of the lost frame times was not traced, and no window at x8
or x4 was run. All 12 bench runs of design.json were run once in the
project's simulator on this bench, and only ``credits`` failed, in the burst
rounds. The other runs were not run in Verilator.

Data queue streaming from its SRAMs after a burst
-------------------------------------------------

With the fabric holding a backlog of data messages and bursts of single-slot
messages of the other classes joining it every 15 to 40 ns, the transmit side
fell below 0.995 of the frame times full in most runs, while the receive side
stayed at 448 Gb/s. A cycle monitor beside a scratch copy of the bench showed
the data queue in its SRAMs with the whole link. While a burst takes the link,
the data ceiling stays at its floor (12 plus 8), the fabric keeps writing data
and the fill entry passes the registers. When the burst ends, data streams
from its SRAMs. A read waited until the head had moved, so the pair gave at
most one entry every other cycle, 12 slots in 6 cycles. The fabric still wrote
at the link's rate, and because a pending write goes before a read, the writes
took read cycles as well. The ceiling of 23 held the outstanding credits, so
the fabric wrote as many slots as the link took and the queue stayed in its
SRAMs. Lower caps drained it faster but left it without a message a round trip
later (a cap of 16 lost 52 of 80 windows on the same supply).

Fix
---

The data queue has a keep register beside its SRAM read data
(``READ_KEEP``). A read no longer waits for the head: when the read data
still holds the next entry and the head does not move, the keep register takes
that entry and the head later refills from it. The SRAM enable still comes
from registers, and the late head advance reaches only the keep register's
clock gate, as it reaches those of the head. The reads can now follow each
other, so the pair streams the link's rate whenever no write is pending. While
spilled, the data ceiling is at most 24, which holds the fabric's writes below
the link's rate, so the queue reads itself back into its registers. The floor
share is now 10 slots in 6 cycles, the share of data with equal numbers of
messages in each class. The queue gains 448 flops, a clock gate, one register
for the keep flag and a 448-bit 2-way select ahead of the head's SRAM input.
The other three queues are unchanged.

Caps and floors tried with the keep register, scratch bench, seeds 1 to 10
(80 windows): cap 23 and floor 8 left 5 windows below 0.995, caps 26 and 28
left 3, cap 20 left 23, floor 12 with no cap left 44, floor 16 left all 80.
Over seeds 1 to 24, floor 10 with caps 22, 23, 24, 26 and 27 left 38, 7, 0, 4
and 15 windows below.

Results
-------

``credits +keep_going`` of the committed bench in the project's simulator,
RTL of ``6d9ebd9`` before and of ``2a02158`` after:

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After
   * - ``+seed=1`` to 40, burst rounds (240 windows)
     - 84 below 0.995 at 34 seeds, lowest 0.970, 1,237 frame times lost
     - 1 below (``+seed=5``, 0.994), 220 lost
   * - ``+seed=1`` to 40, random rounds (400 windows)
     - lowest 0.996, 280 lost
     - lowest 0.998, 52 lost
   * - ``+seed=1`` to 40, the other five windows (200)
     - lowest 0.999, 40 lost
     - 1.000, none lost

The scratch bench (four burst rounds a seed) gave 106 of 320 windows below
the bar over seeds 1 to 40 before (lowest 0.967) and 1 after (0.993). In
Verilator (seed 1) ``credits`` passes on ``2a02158`` with its lowest burst
window at 0.997, in 27.7 s. All 12 bench runs of design.json pass in the
project's simulator on this RTL.

Not done
--------

The one window below the bar after the change (``+seed=5``, round 2, 8
every 26 ns, 0.994) was not traced. Verilator was run at seed 1 only on this
RTL. The other three queues keep one read register. A scratch supply with a
backlog of requests instead of data and bursts of the other classes lost as
much as before (24 of 80 windows below, lowest 0.985, against 21 before).
The request queue stayed in its registers, and its ceiling, which has no
floor share, fell to 12 to 15 while the bursts had the link. No window
measures the rate at x8 or x4. The RTL was synthesized and laid out as
eco-479-e88ca6d (``keep_register_layout.rst``), with 532 more cells at
synthesis than the RTL before.
