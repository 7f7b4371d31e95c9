Transmit payload rate at x16
============================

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
held in registers. Once an entry waits in the SRAMs the ceiling drops to 12
(16 outstanding slots) instead of stopping the grants, unless the class's
share is 13 slots in 6 cycles or less, which its SRAMs can stream.

The change adds 23 registers in ``tx_path`` (six 3-bit counts and a 5-bit
sum). The queues keep their registers and gain a 6-bit subtract, a compare
against the link's count, a compare against 13 and a 2-way select on the
ceiling's input. ``b6fa9d6`` added 13 registers in each queue. No synthesis
or layout has been run on this RTL.

Results
-------

Bench run ``rate`` in the simulator (``rtl/files.f`` and ``tb/tb_files.f``,
top ``isl_link_tb``, ``+test=rate +keep_going``, default seed), with the RTL
list pointed at a copy of ``main`` for the first column:

.. list-table::
   :header-rows: 1

   * - Window
     - main, Gb/s (frame times full)
     - this change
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

Lines of the run after the change::

   requests alone: fabric holding messages without credit in 0.0% of cycles, 1.1 credits held on average
   classes mixed by messages: transmit 446.2 Gb/s, 996 of 1000 frame times full (0.9960), receive 448.0 Gb/s
   classes mixed by messages: fabric holding messages without credit in 5.1% 0.0% 0.0% 10.4% of cycles

In Verilator (``make bench THREADS=2``, the sign-off command's bench) the
same run gives 448.0 Gb/s (1.000) in the first four windows and 444.4 Gb/s
(992 of 1000 frame times full, 0.992) with the classes mixed by messages, so
the run fails there::

   6774.170 ns ERROR classes mixed by messages: transmit payload 444.4 Gb/s, 0.9920 of frame times full, below 448 Gb/s

Before the rate run was merged, a scratch copy of the bench ran the same
fabric with the start moved by 1.37 ns steps for eight runs. Requests alone,
data alone right after requests alone, responses alone and the classes mixed
by slots gave 448.0 Gb/s in every window. The classes mixed by messages gave
442.2 to 448.0 Gb/s (427 to 438 on ``main``). That window is still a miss:
it passes in the simulator with one frame to spare and fails in Verilator.
With about 10 of the link's 16 slots in 6 cycles, the data class needs up to
9 slots queued to start a message and overfills its registers at about 13,
and no pacing base tried (10 to 16, with and without the share rule) kept it
inside that band.

All 12 earlier bench runs pass in the simulator on this RTL. The ``credits``
run, which failed on ``main`` in the simulator at data alone (367.4 Gb/s),
gives 448.0 Gb/s in both data-alone steps.

Not done
--------

``make bench THREADS=2`` ends in SIGNOFF FAIL. The design check fails
because the bench now lists 13 runs against its limit of 12. The bench check
passes 33 of its 34 items: every run but ``rate`` passes in Verilator,
``credits`` included. Because ``rate`` fails, coverage and mutants cannot
judge the bench and stay open. No synthesis, equivalence check or layout has
been run on this RTL, so the added logic's cell count and timing in the
crowded south row of transmit queue units are not known.
