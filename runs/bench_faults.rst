Bench steps for the rate, restart credit, replay count and lane clock faults
============================================================================

Four groups of bench steps were written, one for each fault. They were
first run as runs of their own (``rate``, ``restart_credits``,
``replay_counts`` and ``lane_clocks``, bench of ``9841bb5``) on the RTL of
``main`` and of each repair branch alone, in the project's simulator. The
design check of the sign-off run allows at most 12 bench runs, and those
four made 16:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 22 s
           fail bench/runs: 16 runs (at most 12)

So the groups now end existing runs (bench of ``ddf3859``): the rate
windows end ``credits``, the restart credit cases ``resets``, the nak
counting ``replay`` and the stopped lane clocks ``widths``. The figures
below are from the runs of their own unless a line says otherwise.

``rate`` measures the transmit payload at x16 in windows of 1 us after a
ramp of 300 ns. The bench's fabric already answered credits at n+2 (a credit
shown after edge n is offered for the edge n+2 sample), so the run shares the
fabric of ``credits`` and ``credits`` is unchanged. On ``main`` the fabric
holds requests without credit in 11.5% of cycles:

.. code-block:: text

   1521.702 ns requests alone: transmit 417.5 Gb/s, 932 of 1000 frame times full (0.9320), receive 448.0 Gb/s
   1521.702 ns requests alone: fabric holding messages without credit in 11.5% of cycles, 2.5 credits held on average, ...
   6777.560 ns classes mixed by messages: transmit 427.1 Gb/s, 948 of 1000 frame times full (0.9480), receive 448.0 Gb/s

With the classes mixed by slots (a quarter each) ``main`` already reaches
448.0 Gb/s. Mixed by messages, data carries five eighths of the slots and
``main`` falls to 427.1 Gb/s, so that window was kept as well. The first
pacing commit of ``w20c`` (``d2abd48``) left it at 444.6 Gb/s (0.992 of frame
times full), and ``d3fae38`` brings it to 446.2 Gb/s (0.996), above the
run's bar of 0.995 but below 448.0.

``restart_credits`` holds 40 responses in the block's receive queue and
raises ``fab_rx_ready`` at twelve offsets around the far end's core reset.
On ``main`` the far end ends with 250 or 251 response credits from 0.3 ns
before the reset on, and with 255 of every class, 250 data credits or
255 of three classes after resets in traffic:

.. code-block:: text

   3655.086 ns 40 responses held, fab_rx_ready 1.1 ns from the far end's reset: the far end holds 256 256 250 256 credits
   7930.554 ns three far-end resets in a row: the far end holds 255 255 255 254 credits

``replay_counts`` naks one new frame of a burst of 30 messages and counts the
frames on the lanes. On ``main`` 5 of 11 naks miss, each by 1 or 2 frames,
with the sum exact:

.. code-block:: text

    532.501 ns nak of new frame 0 of 30 messages: TX_FRAMES +15, REPLAYED_FRAMES +16; on the lanes 17 new, 14 again

``lane_clocks`` stops the clocks of the idle lanes 2, 5 and 9 ns after the
far end leaves them. On ``main`` ``LANE_STATUS`` reads ``ffff00ff`` at x8 and
``ffff000f`` at x4. The upshifts, with a valid word on each returning lane's
first edge, came up clean on every RTL, so that part of the run has not been
seen to fail.

.. list-table::
   :header-rows: 1

   * - Steps
     - ``main``
     - ``w20b`` (``353728f``)
     - ``w20c`` (``d3fae38``)
     - ``w20d`` (``5608055``)
     - All three merged (``dfd1800``)
   * - ``rate``
     - fail, 4 of 5 windows
     - fail
     - pass
     - fail
     - pass
   * - ``restart_credits``
     - fail, 12 of 18 cases
     - pass
     - fail
     - fail
     - pass
   * - ``replay_counts``
     - fail, 5 of 11 naks
     - fail
     - fail
     - pass
     - pass
   * - ``lane_clocks``
     - fail, 3 of 3 downshifts
     - fail
     - fail
     - pass
     - pass

The same holds for the steps at the end of the four existing runs (bench
of ``ddf3859``, ``+keep_going``). On ``main`` ``credits`` gives 419.3, 367.4,
366.9 and 437.6 Gb/s in four of its five new windows, ``resets`` ends with
250 to 253 response credits, ``replay`` misses 7 of 11 naks and ``widths``
reads ``ffff00ff`` and ``ffff000f``. ``w20b`` passes ``resets`` alone,
``w20c`` ``credits`` alone and ``w20d`` ``replay`` and ``widths`` alone.

On the merged tree every run of the bench passes in the simulator, and the
last window of ``credits`` gives 447.6 Gb/s (999 of 1000 frame times full).
Built with Verilator, the four runs of their own and ``credits`` took 2.0 to
4.8 s each, and ``rate`` failed there in its last window, the classes mixed
by messages:

.. code-block:: text

   6774.170 ns classes mixed by messages: transmit 444.4 Gb/s, 992 of 1000 frame times full (0.9920), receive 448.0 Gb/s
   6774.170 ns classes mixed by messages: fabric holding messages without credit in 0.0% 0.0% 0.0% 10.6% of cycles, ...

The same window reads 446.2 Gb/s (0.996) in the project's simulator, so the
pacing of ``d3fae38`` still leaves the data class short of credit when data
carries most of the slots. This is a miss of the RTL, listed in the *Test
plan* (Known misses).

The sign-off bench check on the merged tree (``make bench THREADS=2``, bench
and RTL of ``ddf3859``, 24 minutes) passes the lock and design checks and 32 of the
bench's 33 items, each run within 6.6 s. ``credits`` fails in its last window,
so coverage and mutants cannot judge the bench:

.. code-block:: text

   OPEN  bench        32 of 33 items passed, 1348 s
           fail run/test=credits: BENCH FAIL (1 errors), after: 15310.868 ns ERROR classes mixed by
           messages: transmit payload 445.3 Gb/s, 0.9940 of frame times full, below 448 Gb/s
   OPEN  coverage     1 of 2 items passed, 1406 s
   OPEN  mutants      0 of 1 items passed, 1411 s

The open-item text that the check prints for the bench still describes the
earlier miss of ``credits`` (data alone after requests alone at 444.4 Gb/s),
which the merged RTL no longer shows.

The runs were not repeated with other seeds, because the bench's traffic
gave the same figures for seeds 1, 2, 3 and 5 in ``rate``.
