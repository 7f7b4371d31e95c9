Mutants
=======

The sign-off mutant check draws its mutants from the RTL as it stands. The
RTL of ``rtl12`` (merged at ``d863b4e``) moved the fabric ports to port
registers and added the deskew report, and the bench of ``74a3782`` follows
it. The committed bench cannot be judged by the check, because one run fails
with no mutant on:

.. code-block:: text

   74a3782  FAIL   bench     32 of 33 items passed, 380 s
            fail run/test=credits: BENCH FAIL (1 errors), after: 8380.568 ns ERROR data
            alone after requests alone: ... 444.4 Gb/s
   74a3782  ERROR  mutants   0 of 1 items passed, 393 s
            error run: with no mutant on, run test=credits of isl_link_tb does not pass

That step is a known miss of the RTL (*Test plan*, Known misses). The
figures below therefore come from scratch copies of the project in which the
failing steps alone were taken out, which are not committed:

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Bench of ``587964e``, RTL of ``7139a10``
     - Bench of ``7c746ae``, RTL of ``7139a10``
     - Copy of ``0cc22b9``, both steps out
     - Copy of ``74a3782``, one step out
   * - All modules
     - 26 of 30
     - 25 (83.3%)
     - 27 (90%)
     - 27 (90%)
     - 27 (90%)
   * - Control logic
     - 14 of 20
     - 14 (70%)
     - 14 (70%)
     - 15 (75%)
     - 15 (75%)

The copy of ``0cc22b9`` left out two failing steps, data alone right after
requests alone in ``credits`` and a lane 5.0 words late at an x16 upshift in
``widths``. Its mutant check took 1,399 s with ``-j 4`` and caught the fill
mutant of ``rx_deskew.v`` (lane 10) in ``widths``, whose late-lane steps
read ``DESKEW_LATE`` as 0xFFFF where lane 12 alone was late and
``DESKEW_ERRORS`` as 2 where 3 to 8 were due. The copy of ``74a3782`` leaves
out only the first of those steps, because the RTL of ``d863b4e`` absorbs the
5-word lane. Its check took 1,116 s with ``-j 4``:

.. code-block:: text

   copy of 74a3782  PASS  bench     33 of 33 items passed, 355 s
                    PASS  coverage  3 of 3 items passed, 434 s
                    PASS  mutants   2 of 2 items passed, 1116 s
                    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
                    control: 75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

The deskew stage of ``d863b4e`` holds eight words, so the draw's fill mutant
of lane 10 is now bit 7 of an 8-bit word, and ``classes`` catches it. The
other eight survivors are those of the earlier draw, below.

Earlier draws
-------------

The RTL did not change from ``7139a10`` to the RTL freeze. On the bench of
``587964e`` the check caught 25 of the 30 mutants drawn over all modules, one
short of the bar of 26. Two bench changes (``c7f26b6`` and ``7c746ae``)
caught two of the five survivors. With them the check found nothing failing
under the pending row, and once the row was removed (``53e3499``) it passed:

.. code-block:: text

   587964e  OPEN  mutants  1 of 2 items passed, 980 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   7c746ae  FAIL  mutants  2 of 3 items passed, 900 s
            fail pending/all: nothing fails under the pending row isl_link:mutants:all: remove the row
   53e3499  PASS  mutants  2 of 2 items passed, 896 s

All three runs drew the same mutants. Two mutants over all modules and two in
control logic were proved equivalent and drawn again, and one (mutant 22, a
write data pin of a receive queue SRAM) was set aside by the check's rule for
idle SRAM pins. Each run took 15 to 16 minutes of wall time with ``-j 4``. The
bench check then passed with its 12 runs, and signoff gave 13.8 s of
simulation for all of them against the limit of 40 s (11.5 s on the bench of
``74a3782``).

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

The table holds the nine survivors of the earlier draws. The fill mutant is
caught now, and the other eight survive the draw of ``d863b4e``. Where no
test is given, we found none at the ports by reading the RTL. The steps named
as tried were run in a scratch build from the mutated RTL of the draw and are
not kept in the bench.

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
       alignment marker then costs one more attempt, but the first failed
       attempt after a search starts is not counted in ``DESKEW_ERRORS``, so
       it shows only as 16 training frames more before the link comes up,
       which the *Interface specification* does not bound. The late-lane
       steps of ``widths`` give the same ``DESKEW_ERRORS`` and
       ``DESKEW_LATE`` figures with and without the mutant (scratch build of
       ``b461988``).
   * - ``rx_deskew.v`` fill (control)
     - bit 2 of lane 10's fill word inverted whenever the queue does not
       grow (draw of ``0cc22b9``)
     - ``widths``, by its late-lane steps: with lane 12 7 words late,
       ``DESKEW_LATE`` reads 0xFFFF for 0x1000 and ``DESKEW_ERRORS`` 2 by
       frame 138 for 3 to 8. Caught in the copy of ``0cc22b9``. Lanes 8 to
       15 rejoining within 5 words, as tried before, did not catch it.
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

An upshift with lanes rejoining late was first tried for the fill mutant, and
the link did not come up with lane 8 at 5.2 words. The RTL of ``0cc22b9``
still failed at 5.0 and 4.9 words, and the RTL of ``d863b4e`` absorbs 5.0
words, as ``widths`` now checks (*Test plan*, Known misses).

The checks' own reports are ``mutants/mutants.csv`` under each run's output
folder, and they are not kept.
