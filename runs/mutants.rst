Mutants
=======

The bench of commit ``e5e2a07`` has steps for the survivors of the last
draw, and the RTL is unchanged since that draw, so the same 30 mutants over
all modules and 20 in control logic were drawn again.

On the commit itself the sign-off mutant check stops before it runs any
mutant, because ``credits`` fails with no mutant on (the data-alone step, see
the *Test plan*, Known misses):

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 443 s
           error run: with no mutant on, run test=credits of isl_link_tb does not pass on the RTL as Yosys reads it: BENCH FAIL (1 errors), after: 7514.762 ns ERROR data messages alone to the block ran out of credit at the bench's round trip

To get the figures, the check ran on a scratch copy of the same commit, with
that one check (the far end short of data credit in the data-alone step)
taken out of the bench and nothing else changed. The copy is not kept.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before (bench of ``1baf226``)
     - After (bench of ``e5e2a07``, scratch copy)
   * - All modules
     - 26 of 30
     - 23 (76.7%)
     - 27 (90%)
   * - Control logic
     - 14 of 20
     - 14 (70%)
     - 14 (70%)

Two mutants over all modules and one in control logic were proved
equivalent, and one was set aside (an idle SRAM pin), each drawn again.
The four new catches are these:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``csr.v``, the register index compare of one write enable stuck at 1
     - ``registers``, the write check over every register
   * - ``rx_lane.v``, ``word_valid`` inverted in the overflow condition of
       lane 8
     - ``registers``, the overflow on lane 8
   * - ``rx_align.v``, bit 5 of ``check_active`` inverted in the marker check
     - ``widths``, the far end alone at x4
   * - ``tx_pack.v``, the data credit term of ``data_credit_ok_next`` stuck
       at 0 (a message that starts after a grant of four data slots, with one
       slot of the last message left)
     - ``credits``, the data-alone transmit rate (430.1 Gb/s)

Survivors
---------

Each survivor below also passed every run of the bench as at ``49a30a3`` in
a scratch build from the mutated RTL of the draw, apart from the known miss
of ``credits``. Where no test is given, we found none at the ports by
reading the RTL.

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - What would catch it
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
   * - ``rx_queue.v`` head draining (all)
     - ``head_draining`` of the probe queue stuck at 0 for one value of the
       last take
     - A part of a staging half then reaches the head one cycle late. A test
       would need a port figure that this cycle moves. Probes alone at the
       full rate each way did not.
   * - ``rx_deskew.v`` flush (control)
     - ``searching`` stuck at 0 in lane 9's flush
     - Lane 9 holding a stale count-0 marker when a search starts, for
       example alignment lost during training while lane 9 leads.
   * - ``rx_deskew.v`` fill (control)
     - bit 2 of lane 10's fill word inverted on one mux input
     - Not found. Lane 10 leading the latest lane by exactly three words
       (skew 2 against 5) did not catch it.
   * - ``replay.v`` armed (control)
     - the unit reset stuck inactive in ``armed``
     - None. The training control holds its restart pulse high through a
       core reset, and that clears ``armed`` as well.
   * - ``tx_crc.v`` waiting credits (control)
     - the free-slot test of one class at a restart stuck at 0, and stuck at 1
     - The flag is formed again from the waiting counts in the next cycle, so
       only one cycle moves, and only when every class but one (stuck at 0)
       or every class (stuck at 1) has no free slot at the restart. Stuck at
       1 would then send one sequenced frame with no payload and no credit.
   * - ``tx_queue.v`` hold (control)
     - ``hold_place == 3`` stuck at 1 in the probe queue's read-ahead
     - Not found. Probes alone read back from a full transmit queue did not
       catch it.

The checks' own reports are ``build/signoff/mut/mutants/mutants.csv`` of
each run.
