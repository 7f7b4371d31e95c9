Gray pointer buses at SS and FF
===============================

The block has 64 Gray pointer buses of 4 bits: the elastic buffer write and
read pointers and the lane FIFO write and read pointers of the 16 lanes.
Each bit leaves a register in its launch domain and enters the first stage
of a ``sync_2ff`` in the capture domain. The *Design plan* (Clock-domain
crossings) allows 100 ps of bit-to-bit skew and 500 ps of delay on every bus.
The functional constraints bound every crossing path at 500 ps without clock
latency, which is the delay that the report measures. They hold no skew
bound, so the 100 ps of the plan is judged by the report alone.

Up to this record the Gray report timed SS only. ``make gray-report`` now
times the database of ``TIMING_CHECK_DB`` at SS and at FF, each corner in a
session of its own with that corner's libraries alone. The report asks for
arrivals and paths without naming a corner, and in a session with both
corners loaded the timer answers such a query with the slow corner's figure
(914.2 ps against 448.9 ps at FF on one bit of the bad layout in
``tests/cases``). Both sessions time the same extracted wires, because the
platform's extraction rules hold one RC model. Each session writes one row a
bus, and ``scripts/check_gray_buses.py`` judges the rows of both corners.

Runs
----

The layout is that of commit ``bc6b058`` at 479.52 um, read at its routing
stage (route-479-bc6b058, as CI reads it) and at its final stage
(final-479-bc6b058). No ECO stage was run on it. Both corners together took
50 to 55 s on either database at two threads, where the SS session alone
had taken 29 s.

.. code-block:: text

   make -o build/isl_link/5_final.odb -o build/isl_link/4_route.odb gray-report \
     THREADS=2 TIMING_CHECK_DB=build/isl_link/4_route.odb

The second run names ``build/isl_link/5_final.odb`` instead.

Results
-------

Every bus passes at both corners, with all 4 bits on its own clocks. The
worst bus of each class on route-479-bc6b058, in ps with the lane in
parentheses:

.. list-table::
   :header-rows: 1

   * - Bus class
     - Skew at SS
     - Delay at SS
     - Skew at FF
     - Delay at FF
   * - ``rx_write``, ``rx_clk_i`` to ``core_clk``
     - 20.0 (0)
     - 147.1 (12)
     - 13.3 (0)
     - 74.0 (12)
   * - ``rx_read``, ``core_clk`` to ``rx_clk_i``
     - 25.6 (8)
     - 148.2 (12)
     - 12.8 (8)
     - 74.4 (12)
   * - ``tx_write``, ``core_clk`` to ``tx_clk``
     - 31.9 (11)
     - 129.9 (10)
     - 18.6 (11)
     - 64.3 (10)
   * - ``tx_read``, ``tx_clk`` to ``core_clk``
     - 19.4 (1)
     - 141.0 (10)
     - 9.5 (6)
     - 67.5 (10)

The SS figures are those of the report before this change, to the tenth of
a ps. At FF every delay is about half of its SS value (59.6 to 74.4 ps), and
the worst lane of each class stays the same except for the skew of
``tx_read``. The fill of the final stage moves no figure by more than 0.4 ps:
on final-479-bc6b058 the worst buses read 32.0 ps of skew and 148.3 ps of
delay at SS, and 18.6 ps and 74.5 ps at FF.

Lane 0 of each class and the worst lines, from the routed database:

.. code-block:: text

   corner bus      lane from      to        bits  skew_ps delay_ps
   SS     rx_write    0 rx_clk_0  core_clk     4     20.0    139.6
   SS     rx_write   12 rx_clk_12 core_clk     4     12.7    147.1
   SS     rx_read     0 core_clk  rx_clk_0     4      5.4    125.5
   SS     rx_read     8 core_clk  rx_clk_8     4     25.6    131.7
   SS     rx_read    12 core_clk  rx_clk_12    4     18.2    148.2
   SS     tx_write    0 core_clk  tx_clk       4     10.2    122.0
   SS     tx_write   10 core_clk  tx_clk       4     23.3    129.9
   SS     tx_write   11 core_clk  tx_clk       4     31.9    125.7
   SS     tx_read     0 tx_clk    core_clk     4     13.3    135.9
   SS     tx_read     1 tx_clk    core_clk     4     19.4    135.8
   SS     tx_read    10 tx_clk    core_clk     4     10.9    141.0
   FF     rx_write    0 rx_clk_0  core_clk     4     13.3     69.9
   FF     rx_write   12 rx_clk_12 core_clk     4      9.9     74.0
   FF     rx_read     0 core_clk  rx_clk_0     4      1.0     61.2
   FF     rx_read     8 core_clk  rx_clk_8     4     12.8     64.8
   FF     rx_read    12 core_clk  rx_clk_12    4      9.5     74.4
   FF     tx_write    0 core_clk  tx_clk       4      6.0     60.4
   FF     tx_write   10 core_clk  tx_clk       4     13.3     64.3
   FF     tx_write   11 core_clk  tx_clk       4     18.6     61.9
   FF     tx_read     0 tx_clk    core_clk     4      7.1     65.3
   FF     tx_read     6 tx_clk    core_clk     4      9.5     66.3
   FF     tx_read    10 tx_clk    core_clk     4      3.1     67.5
   SS 64 of 64, FF 64 of 64 buses with 4 bits on their own clocks (limits 100 ps skew, 500 ps delay)
   0 misses, 0 of them listed in signoff/pending, 0 faults

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Corners
     - SS
     - SS and FF, a session each
   * - Worst skew / delay at SS (route-479-bc6b058)
     - 31.9 / 148.2 ps
     - 31.9 / 148.2 ps
   * - Worst skew / delay at FF (route-479-bc6b058)
     - not timed
     - 18.6 / 74.4 ps
   * - Fails on
     - a miss, a missing bit or bus, a wrong clock
     - the same at either corner, and a row that cannot be parsed
   * - Time at two threads
     - 29 s
     - 50 to 55 s

Bad inputs
----------

``make gray-report-cases`` runs both bad inputs and passes only when each
fails with the lines of its ``.expect`` file. The bad layout fails at both
corners:

.. code-block:: text

   MISS gray_rx_write_skew SS lane 0 skew 894.0 ps over 100.0 ps
   MISS gray_rx_write_delay SS lane 0 delay 1011.8 ps over 500.0 ps
   MISS gray_rx_write_skew FF lane 0 skew 407.9 ps over 100.0 ps
   FAIL: SS rx_write: no row for lanes 1 to 15
   ...
   3 misses, 0 of them listed in /dev/null, 8 faults

The broken table fails the judge alone:

.. code-block:: text

   MISS gray_rx_write_skew SS lane 1 skew 120.4 ps over 100.0 ps
   MISS gray_tx_read_delay SS lane 0 delay 535.9 ps over 500.0 ps
   FAIL: tests/cases/gray_broken_table.txt line 5 cannot be parsed: SS     rx_write    3 rx_clk_3  core_clk     4      9.1
   FAIL: tests/cases/gray_broken_table.txt line 6 cannot be parsed: SS     rx_read     0 core_clk  rx_clk_0     4      nan    125.5    519.5    525.0
   FAIL: SS rx_write lane 2 has 3 bits, 4 expected
   FAIL: SS rx_write: no row for lanes 3 to 15
   FAIL: SS tx_read lane 0 runs from core_clk to core_clk, not tx_clk to core_clk
   ...
   2 misses, 0 of them listed in /dev/null, 12 faults

``make gray-report`` with the bad layout as ``TIMING_CHECK_DB`` and its own
constraints as ``ISL_SDC`` prints the same lines and exits 2.

Not checked
-----------

The ECO layout, which sign-off reads, does not exist for this commit, and
the sign-off crossing check has not run on this layout. The skew is taken
from late arrivals alone, so the earliest bit is not timed with the early
derate.

A fault of the report
---------------------

On route-479-a52be82 the report read 123.4 ps of skew on lane 13's receive
write pointer, whose four bits run 130.7 to 142.3 ps from the launch clock
pin to their synchronizers. A path under the crossing's max delay starts
without the clock latency, and the report told such paths from those timed
with the latency by comparing the register output's arrival with the
latency. There the clock-to-output of one bit's rising edge (113.8 ps) was
above the latency (113.6 ps), so the latency was taken off once more and the
bit read 18.9 ps. The report now compares the path's output arrival with
the output pin's own arrival, which carries the latency, and reads 11.5 ps
on that bus. The bad layout in ``tests/cases`` still fails, with its figures
0.3 to 1.8 ps higher than before.

On route-479-a52be82 every bus passes at both corners: the worst skew is
50.4 ps (transmit write pointer, lane 10) and the worst delay 166.1 ps at
SS, 37.7 ps and 82.4 ps at FF. eco-479-a52be82 reads the same within 1 ps.

