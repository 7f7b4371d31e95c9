Bench steps for the random class mix and transmit resets in traffic
===================================================================

Two steps were added to existing runs on the bench of ``d103a1c``, both run
on the RTL of ``fc427c9``. The end of ``credits`` runs five rounds of the
classes mixed by messages with the class of every ``fab_tx`` slot drawn at
random, each from an idle link with a 600 ns ramp and two windows of 1 us.
The end of ``resets`` runs two transmit resets while 400 messages stream and
compares ``TX_FRAMES`` and ``REPLAYED_FRAMES`` with the frames seen on
``tx_data``. The draws of both come from a random source of the bench's
own, seeded from ``+seed``, because ``$urandom`` in the fabric's process did
not follow ``+seed``.

Transmit resets
---------------

The step fails on ``fc427c9`` as expected. ``REPLAYED_FRAMES`` counts the
frames that the reset empties from the lane FIFOs, 6 in every reset seen.
From the sign-off bench check (Verilator)::

   11372.501 ns transmit reset of 65 ns at 45 ns into traffic: TX_FRAMES +199, REPLAYED_FRAMES +21; on the lanes 199 new, 15 again, 0 cut
   12107.501 ns transmit reset of 162 ns at 165 ns into traffic: TX_FRAMES +192, REPLAYED_FRAMES +21; on the lanes 192 new, 15 again, 0 cut

The project's simulator gives +190 and +20 against 190 and 14, and +217 and
+20 against 217 and 14. The reset start is drawn from 30 to 200 ns, because
400 messages leave the fabric in some 200 ns at full rate. A first draw
from 30 to 300 ns put one reset at 260 ns, after the traffic had ended, which
the step now reports as a failure of its own.

Random class mix
----------------

The step passes on ``fc427c9`` and so does not yet show a shortfall with the
classes mixed. Frame times full per window, rounds 1 to 5, first and second
window:

.. list-table::
   :header-rows: 1

   * - Simulator
     - Windows
     - Lowest
   * - Verilator (sign-off bench check)
     - 0.997 0.998, 1.000 0.998, 0.997 1.000, 0.998 0.999, 0.999 0.999
     - 446.7 Gb/s
   * - project's simulator
     - 0.996 0.999, 0.999 0.998, 0.999 0.998, 1.000 1.000, 0.999 1.000
     - 446.2 Gb/s

The committed step was also run in the project's simulator at ``+seed=2``
to ``6``. It failed at ``+seed=2`` only, in the first window of round 5, and
the lowest windows of the others were 0.997, 0.997, 0.996 and 0.995::

   27825.716 ns classes at random, round 5, first window: transmit 445.3 Gb/s, 994 of 1000 frame times full (0.9940), receive 448.0 Gb/s
   27825.716 ns classes at random, round 5, first window: fabric holding messages without credit in 0.0% 0.0% 0.0% 9.2% of cycles, 40.0 credits held on average, block under 8 far-end credits in 0 frames

So one window in about 60 falls below the bar, and the step fails on
``fc427c9`` in roughly one run of six at five rounds. Most of the low
windows seen follow the ramp from the idle link.

A scratch copy of the bench that runs the rounds alone, six a run, was tried
in the project's simulator with other supplies of messages. With the same
supply (a 96-slot pool filled with a class drawn for each message), +seed 1
to 3 gave one window of 36 below the bar (0.9910 at ``+seed=2``). Pools of
32 slots (``+seed=1``) and of 64 to 192 slots (``+seed=1`` and ``2``) gave
none below 0.995. A supply that keeps
every class waiting, or refills it one message of each class at a time, gave
windows of 0.997 to 1.000. A 16-slot pool gave 0.9940, but there the fabric
runs short of messages of the classes it holds credit for, which the block
cannot be blamed for. None of these variants was kept.

Run times
---------

Sign-off bench check (``--only lock,design,bench -j 2``), Verilator, wall
seconds per run. The machine was shared, with a load average of 4 to 9 on
its 15 cores, and ``classes``, which did not change, took 10.1, 16.3 and
12.8 s in the three measurements.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench of ``fc427c9``
     - Bench of ``d103a1c``
     - Same, again
   * - workload
     - 3.1
     - 3.2
     - 2.9
   * - widths
     - 10.1
     - 13.1
     - 14.0
   * - skew +seed=3
     - 1.0
     - 1.1
     - 1.3
   * - skew +seed=7 +ppm=-300
     - 1.0
     - 1.3
     - 1.5
   * - replay
     - 5.6
     - 6.9
     - 8.0
   * - credits
     - 10.8
     - 22.8
     - 21.3
   * - resets
     - 6.5
     - 8.9
     - 8.2
   * - restart_in_training
     - 3.0
     - 2.7
     - 2.4
   * - replay_wait
     - 1.2
     - 1.5
     - 1.6
   * - reset_cycles
     - 2.6
     - 2.7
     - 2.9
   * - registers
     - 5.3
     - 5.8
     - 5.8
   * - classes
     - 10.1
     - 16.3
     - 12.8
   * - sum of the runs
     - 60.4
     - 86.2
     - 82.6
   * - the check's total
     - 60
     - 79
     - 81

The per-run figures are the Verilator wall times in each run's log, and the
check's total is the one in its own note, ``the runs took 79 s in all; over
40 s makes gatesim and mutants slow`` (81 s the second time), which is lower
than their sum. ``credits`` now runs to 29 us of simulated time,
so the watchdog moved from 30 to 40 us. The bench was not made faster. A
profile of ``workload`` spends most of its time in the evaluation of the
many clock edges (16 lane clocks at 8 phases, each with a data change 50 ps
after its edge) and little in any one bench task.

Not checked: the other ten runs in the project's simulator on this bench,
and the mutant and coverage checks.
