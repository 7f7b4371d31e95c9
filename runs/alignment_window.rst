Lane alignment attempt window
=============================

A failed lane alignment attempt takes in every lane that gives up its
marker within half a marker period after the first one. The window in
``rx_align`` was 12, 24 and 47 core cycles at x16, x8 and x4. Half a marker
period is 8, 16 and 32 lane words, that is 11.8, 23.6 and 47.2 core cycles,
so at x16 and x8 the window ran a fraction of a cycle past it.

With all the RTL repairs of ``075f39f`` merged, the sign-off bench in
Verilator failed ``widths`` at the x16 upshift with lane 12 seven words
late (the project's own simulator passed it)::

   6072.501 ns lane 12 7.00 words late at x16: absorbed, 2 counted failures, DESKEW_LATE 00001210
   6072.501 ns ERROR DESKEW_LATE 00001210 with lane 12 7.00 words late at x16, neither that lane nor the others

A scratch copy of the RTL with the word counts of each deskew stage printed
at every give-up showed the cause. Lane 12 gave up first, as the late lane
of the attempt. Lanes 4 and 9 gave up 12 core cycles (8.136 ns) later, just
past half a marker period, holding 8 words each, and fell inside the window
of lane 12's attempt. The other early lanes gave up one cycle after them,
opened a new attempt, and its first give-up found lanes 4 and 9 already
emptied by their own give-up, so they were reported late::

   5362.642 GIVEUP lanes=1000 counts: ... 12:8 ...          lane 12 first, not counted
   5370.778 GIVEUP lanes=0210 counts: ... 4:8 ... 9:8 ... 12:0 ...
   5371.456 GIVEUP lanes=6d65 counts: ... 4:0 ... 9:0 ... 12:1 ...
   5372.812 counted failure, DESKEW_LATE 1210

The window is now half a marker period rounded down to whole core cycles:
11, 23 and 47 (``23b20e5``). The same run then counted four failures and
read ``0000ffff``, the late lane together with the other active lanes. Each
counted failure flags one of those two sets, depending on which lane gave
up first, and the register holds both. The bench's check had accepted only
one set. It now follows the rule of the *Interface specification* (Lanes
that cannot be aligned): no bit without a counted failure, and after one or
more, the late lane, the other active lanes or both (bench of ``9ed13e2``).

.. list-table::
   :header-rows: 1

   * - Run ``widths``, x16, lane 12 seven words late
     - RTL of ``075f39f``
     - RTL of ``23b20e5``, bench of ``9ed13e2``
   * - Verilator
     - 2 counted failures, ``00001210``, fails
     - 2 counted failures, ``0000efff``, passes
   * - the project's simulator
     - passes
     - 4 counted failures, ``0000ffff``, passes

Not run: the window at x8 and x4 with a wave of give-ups that straddles it.
A wave that starts just inside the window and ends just past it can still
split into two attempts, and the second can then report early lanes that
have just emptied their deskew stages. The rule in the specification has
the same edge, because it counts lanes by the words they hold at one moment.
