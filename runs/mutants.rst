Mutants
=======

The sign-off mutant check draws its mutants from the RTL, which has not
changed since ``7139a10``. On the bench of ``587964e`` it caught 25 of the 30
mutants drawn over all modules, one short of the bar of 26. Two bench
changes (``c7f26b6`` and ``7c746ae``) caught two of the five survivors. With
them the check found nothing failing under the pending row, and once the row
was removed (``53e3499``) it passed:

.. code-block:: text

   587964e  OPEN  mutants  1 of 2 items passed, 980 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   7c746ae  FAIL  mutants  2 of 3 items passed, 900 s
            fail pending/all: nothing fails under the pending row isl_link:mutants:all: remove the row
   53e3499  PASS  mutants  2 of 2 items passed, 896 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before (bench of ``587964e``)
     - After (bench of ``7c746ae``)
   * - All modules
     - 26 of 30
     - 25 (83.3%)
     - 27 (90%)
   * - Control logic
     - 14 of 20
     - 14 (70%)
     - 14 (70%)

All three runs drew the same mutants. Two mutants over all modules and two in
control logic were proved equivalent and drawn again, and one (mutant 22, a
write data pin of a receive queue SRAM) was set aside by the check's rule for
idle SRAM pins. Each run took 15 to 16 minutes of wall time with ``-j 4``. The
bench check still passes with its 12 runs, and signoff gives 13.8 s of
simulation for all of them against the limit of 40 s.

The two new catches:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``rx_queue.v``, bit 109 of the request queue's channel 0 read word
       stuck at 0
     - every run. The bench used to write the message number into bits 96 to
       111 of each first slot, and no run numbers 8192 requests, so bits 109
       to 111 of a request stayed 0. Bodies are now random in every bit apart
       from the type code.
   * - ``tx_lane_fifo.v``, bit 1 of lane 5's full pointer stuck at 0 on a
       write
     - ``replay_wait``, which now reads ``FIFO_ERROR`` at its end. Lane 5
       reports an error when the core sees its FIFO full at half of the
       pointer values, and the slow
       ``tx_clk`` of that run keeps the FIFOs full. The stripe takes its space
       flags from lane 8, so the error bit is all that shows.

Survivors
---------

Where no test is given, we found none at the ports by reading the RTL. The
steps named as tried were run in a scratch build from the mutated RTL of the
draw and are not kept in the bench.

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - What would catch it
   * - ``tx_path.v`` FIFO errors (all)
     - ``error_sync_rst_n`` inverted, so the synchronizers of the transmit
       side's own FIFO errors are held in reset while the link runs
     - None found. The core side checks every lane's pointers as well and
       sets the same ``FIFO_ERROR`` bits. Bursts of ``tx_clk`` at 0.25, 0.4
       and 0.55 ns for 2 to 16 cycles set the same bits with and without the
       mutant. Only a short, deep underflow that the core side misses could
       show it.
   * - ``replay.v`` timeout event (all)
     - the unit reset of ``replay_timeout_event`` stuck inactive
     - None. Through a reset the register reloads the early event register,
       which the reset clears, so it is 0 two cycles in. A legal reset lasts
       at least 94 core cycles.
   * - ``sync_2ff.v`` reset value (all)
     - the reset value of stage 1 of lane 3's overflow acknowledge
       synchronizer inverted
     - None. The stage shows 1 only in reset and for one edge after it, and
       the elastic buffer cannot be full then, so no overflow is held back.
   * - ``rx_deskew.v`` flush (control)
     - ``searching`` stuck at 0 in lane 9's flush
     - None found. Without the flush lane 9 drops its old words one at a time
       during the search, and in cycles without a new word the queue
       shrinks, so it is empty within about 15 core cycles. The far end's
       markers come much later unless alignment is lost in training. A stale
       alignment marker then costs at most one more search.
   * - ``rx_deskew.v`` fill (control)
     - bit 2 of lane 10's fill word inverted whenever the queue does not
       grow
     - Not found. Lanes 8 to 15 rejoined at an upshift with their delays
       spread over 5 words, lane 8 latest at 4.95 words, and lane 10 was
       set to 26 delays from 0.2 to 5.1 words. None of them caught it, and
       neither did lane 10 leading by exactly three words in an earlier
       draw.
   * - ``replay.v`` armed (control)
     - the unit reset stuck inactive in ``armed``
     - None. The training control holds its restart pulse high through a
       core reset, and that clears ``armed`` as well.
   * - ``tx_crc.v`` waiting credits (control)
     - the free-slot test of one class at a restart stuck at 0, and stuck at 1
     - None in practice. The flag holds the test's result for one cycle and
       is then formed from the waiting counts again. The block takes a
       restart only while it trains, or in the cycle in which a training
       frame sends it back to training, and it grants no frame in training.
       Only a restart taken in the very cycle in which the block leaves
       training could move a frame.
   * - ``tx_queue.v`` hold (control)
     - ``hold_place == 3`` stuck at 1 in the probe queue's read-ahead
     - Not found. Probes alone read back from a full transmit queue did not
       catch it in an earlier draw.

One more point came up while the fill mutant was tried. With lanes 8 to 15
rejoining at delays from 5.2 words (lane 8) down to 0.2 words, and lane 0 at
0.11 words, the link did not come up within 2 us of the upshift. That skew is
beyond the 5 words of the *Interface specification*. With lane 8 at 4.95 words
the link came up. The skew run of seed 7 starts with lane 6 at 5 words and a
phase of 0.71 ns and lane 8 at 0 words and 0.08 ns, and it passes, so the
upshift may tolerate less skew than the start-up. It was not followed
further.

The checks' own reports are ``build/signoff/mut/mutants/mutants.csv`` of
each run.
