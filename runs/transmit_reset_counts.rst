Transmit reset counts
=====================

A sequenced frame that ``tx_rst_n`` keeps off the lanes was counted twice.
The stripe stage counts a frame when its last column is written to the lane
FIFOs, and moves its register for the next seq never written past it. The
transmit reset then empties the FIFOs, and frames written while their core
side is still in reset are lost as well. None of these frames reached
``tx_data``, but the replay that brings them back found the register past
them and counted them again in ``REPLAYED_FRAMES``. ``TX_FRAMES`` was right,
and ``REPLAYED_FRAMES`` was high by the number of frames lost.

We now leave one replayed frame uncounted for every frame lost in this way.
The stripe stage keeps a mark for each of the last four columns written, set
where a sequenced frame ended. In the first core cycle in which the lane
FIFOs' core side is in reset (the synchronized ``tx_alive`` low) it keeps the
marks of the columns not yet read, which the space flags of lane 8 give
(``space_four`` was added for the empty case), and adds them to a 4-bit
count in the next cycle. A sequenced frame written while the FIFOs are in
reset adds one as well. A replayed frame written while the count is above
zero lowers it and is not counted. The count saturates at 15 and clears at a
restart. For the flags to be exact, the lane FIFO read pointer now stops at
the ``tx_clk`` edge at which ``tx_active`` falls. ``tx_data`` still takes that
word, so the pins do not change. The last pointer value is then one
``tx_clk`` cycle ahead of ``tx_alive``, more than the 0.5 ns crossing bound,
and it has crossed by the time the core side sees the reset. The change adds
8 flops (``frames_written`` and ``replays_owed``) and no crossing. The reasoning
is in the *Design plan*, Nak to replay.

Runs
----

All runs were made in the simulator. The bench's transmit reset step, at the
end of ``resets``, judged the RTL before and after the fix. Wider cases were
run from a scratch copy of the bench with a step of its own, which is not
committed. Like the bench's nak count step, it counted the sequenced frames
on the lanes as new or repeated. In each case the fabric offered 400 messages and the far end 20,
``tx_rst_n`` was held low for 64 to 200 ns from 30 to 300 ns after the
fabric started, and both counters were read before and after everything had
drained. Each run made 12 such cases. Variants added a nak 2 to 42 ns before
the reset, or a second reset 10 to 70 ns after the first.

Before, x16, seed 1:

.. code-block:: text

   1037.501 ns SCRATCH tx reset at 90.9 ns for 178.0 ns: TX_FRAMES +199, REPLAYED_FRAMES +20; on the lanes 199 new, 15 again
   1037.501 ns ERROR SCRATCH tx reset: TX_FRAMES +199 and REPLAYED_FRAMES +20, but 199 new and 15 again on the lanes

After, the same case:

.. code-block:: text

   1037.501 ns SCRATCH tx reset at 90.9 ns for 178.0 ns: TX_FRAMES +199, REPLAYED_FRAMES +15; on the lanes 199 new, 15 again

.. list-table::
   :header-rows: 1

   * - Run (scratch)
     - Before
     - After
   * - x16, seed 1
     - 9 of 12 cases fail, ``REPLAYED_FRAMES`` high by 5 or 6 (the other
       3 came after the traffic had ended)
     - all 12 exact
   * - x8 and x4, seed 1
     - 24 of 24 fail, high by 3 or 4 at x8 and 2 or 3 at x4
     - all 24 exact
   * - x16, x8 and x4, seeds 2 to 4
     - not run
     - all 108 exact
   * - two resets, x16 and x4, seeds 1 to 3
     - x16, seed 1 alone: 8 of 12 fail, high by 6 to 12
     - all 72 exact
   * - nak before the reset, x16 and x4, seeds 1 to 3
     - x16, seed 1: 6 of 12 fail, high by 6. x4, seed 3: 12 of 12 fail,
       high by 2 or 3
     - 71 of 72 exact, see below
   * - the fix without the read pointer stop, x16, seeds 1 to 5
     - not run
     - 36 of 60 cases fail, ``REPLAYED_FRAMES`` high by 1
   * - the 12 bench runs, before the transmit reset step
     - not run
     - all 12 pass
   * - bench ``resets``, with its transmit reset step
     - fail, 2 errors (``REPLAYED_FRAMES`` +20 against 14 again, both resets)
     - pass, and with seeds 2 to 6 (12 resets) as well
   * - the 12 bench runs, with the transmit reset step
     - not run
     - all 12 pass

From the bench's ``resets`` run on the RTL before the fix:

.. code-block:: text

   11347.501 ns transmit reset of 65 ns at 45 ns into traffic: TX_FRAMES +190, REPLAYED_FRAMES +20; on the lanes 190 new, 14 again, 0 cut
   11347.501 ns ERROR transmit reset in traffic: TX_FRAMES +190 and REPLAYED_FRAMES +20, but 190 frames went on the lanes for the first time, 14 again and 0 were cut

and after it:

.. code-block:: text

   11347.501 ns transmit reset of 65 ns at 45 ns into traffic: TX_FRAMES +190, REPLAYED_FRAMES +14; on the lanes 190 new, 14 again, 0 cut
   12082.501 ns transmit reset of 162 ns at 165 ns into traffic: TX_FRAMES +217, REPLAYED_FRAMES +14; on the lanes 217 new, 14 again, 0 cut

The one case that the scratch check flagged after the fix, at x4 with a nak
before the reset, was a replay by timeout of 128 frames. The scratch count
forgets a seq half a wrap ahead, so it took two repeated frames for new ones.
``TX_FRAMES`` plus ``REPLAYED_FRAMES`` equalled the frames on the lanes, and
the same case gave the same ``TX_FRAMES`` on the RTL before the fix.

The sign-off command's bench, mutants and coverage in Verilator
(``make bench THREADS=4``) were run once on this change with the transmit
reset step merged. All five checks passed, but the runs took 69 s in all,
above the bench's 40 s. This run alone cannot tell how much of that comes
from the steps added to ``credits`` and ``resets`` and how much from the
load on the machine:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        33 of 33 items passed, 802 s
           note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1863 s

Not checked
-----------

The bench's transmit reset step runs at x16 only, and the x8, x4, nak and
double reset cases rest on the scratch runs. The order of the read pointer and ``tx_alive`` across the crossing
rests on the 0.5 ns bound and the 1 ns ``tx_clk`` period, argued here and
not simulated with crossing delays. A reset of the core while frames are
lost, and a restart while the count is above zero, were not run. The count
leaves out the next replayed frames, which are the lost ones when the replay
starts at the first lost frame. When it starts earlier, other frames are left
out instead and the totals still agree. No synthesis or timing run was made.
