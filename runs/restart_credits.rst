Receive credits at a restart
============================

The ``restart_credits`` run named here was folded into the end of ``resets``
once the bench reached its limit of 12 runs (`bench_faults.rst`_).

.. _bench_faults.rst: bench_faults.rst

After a core reset of the far end, with slots waiting in the block's receive
path, the far end ended up holding fewer than 256 credits of a class on a
quiet link, and the lost credits never came back. With 40 responses held
behind a low ``fab_rx_ready`` and ready raised close to the far end's reset,
it kept 250 to 253 response credits. With traffic both ways it lost one to
six credits of a class in more than half of the restarts (Results below).

Cause
-----

At ``link_restart``, ``tx_crc`` loaded its waiting credit counts from
``rx_unpack``'s free counts. The drain frees a slot's credit at its take, and
its ``rx_slots_freed`` register reaches ``tx_crc`` in the next cycle, but
``rx_unpack`` registers the freed slots once more before its free counts take
them. The loaded value therefore lacked the slots taken two cycles before the
clear, and ``tx_crc`` dropped the ``rx_slots_freed`` of the clear's own cycle,
which carried the slots taken one cycle before it. Those slots still left the
queue and never returned their credits, up to three a cycle, so up to six a
class.

We looked for other paths in the same place and found none. No frame is
accepted from two cycles before the clear on, so every slot written to a queue
and every data message committed in the ``rx_unpack`` buffer is already in the
free counts. Slots in the drain's class words and skid registers had their
credits freed at the take. A partial data message is dropped at the clear and
was never taken from the free counts. A scratch monitor in the bench compared
the count loaded at each clear with 256 minus the slots still held (written
to a queue or committed, and not yet taken). On the RTL of ``2b66a91`` every
miss it found equals the takes of the two cycles before the clear.

Fix
---

``tx_crc`` keeps its own free count of each receive queue (``353728f``). It
adds ``rx_slots_freed`` in the cycle it arrives, like the waiting counts, and
subtracts the slots that ``rx_unpack`` takes up, which come from a new
register there (``rx_slots_filled``, 12 bits). The clear loads the count's
next value. The additions are 36 count registers and 12 in ``rx_unpack``, with
a 9-bit adder a class beside the waiting counts' own. ``rx_unpack``'s free
counts are unchanged and are no longer a port. The *Design plan* (Receive
path) describes the counts.

Results
-------

Scratch bench: a copy of the bench with one added run that resets the far
end, waits for the link and the drain, and reads the far end's credits. It
also holds the monitor above. Runs in the simulator, RTL of ``2b66a91``
against ``353728f``:

.. list-table::
   :header-rows: 1

   * - Case
     - Far-end resets
     - Short after a reset, 2b66a91
     - Short after a reset, 353728f
   * - 40 responses held, ``fab_rx_ready`` raised -9 to +12 ns from the
       reset (15 offsets, 3 seeds)
     - 45
     - 25 (250 to 253 response credits, offsets -1 to +7 ns)
     - 0
   * - 25% of each class both ways, ``fab_rx`` stalls, reset at a random
       moment (16 seeds, 4 resets each)
     - 64
     - 39 (for example 256 255 254 253)
     - 0
   * - The same with 70% data (12 seeds, 4 resets each)
     - 48
     - 29
     - 0
   * - At x8 and at x4 (8 seeds, 3 resets each, each width)
     - 48
     - 25
     - 0
   * - Four resets in a row, each 0 to 400 ns after the link is up again,
       credits read once at the end (16 seeds)
     - 64
     - 16 of 16 runs short
     - 0 of 16 runs
   * - Fabric holding its credits, so that the drain is idle at the clear
       (8 seeds, 3 resets each)
     - 24
     - 0
     - 0

In the 70% data runs of ``353728f`` (12 more seeds, 60 clears), 25 clears
found part of a data message or a committed message in the ``rx_unpack``
buffer, and the data queue held up to 29 slots. The monitor found no miss in
any clear of ``353728f``. On ``2b66a91`` it read, for example::

    593.590 ns ERROR MON class 2: waiting 252 after the clear, 256 - held 254
    593.590 ns ERROR MON class 3: waiting 31 after the clear, 256 - held 34

The bench's own ``restart_credits`` run (bench of ``7f26548``, run with this
RTL in a scratch copy, not merged) fails 12 of its 18 cases on ``2b66a91`` at
seeds 1 to 5, for example::

    ERROR 40 responses held, fab_rx_ready 1.1 ns from the far end's reset: the far
    end holds 250 response credits on a quiet link, not 256

and passes on ``353728f`` at seeds 1 to 11.

Every run of ``design.json`` in the simulator gives the same result on
``353728f`` as on ``2b66a91``. Eleven pass, and ``credits`` fails at its known
miss ("data alone: ... 367.4 Gb/s", *Test plan*, Known misses).

The sign-off bench, mutants and coverage in Verilator (``make bench
THREADS=2`` on the RTL of ``353728f``) end as on main. Verilator builds the
RTL, and only the known miss fails:

.. code-block:: text

   PASS  design       14 of 14 items passed, 26 s
   OPEN  bench        32 of 33 items passed, 1440 s
           fail run/test=credits: BENCH FAIL (1 errors), after: 8380.568 ns ERROR
           data alone after requests alone: ... 444.4 Gb/s
   OPEN  mutants      0 of 1 items passed, 1513 s
   OPEN  coverage     1 of 2 items passed, 1519 s
   figures: bench_credit_round_trip_cycles=31.8 bench_rx_payload_gbps=448 ...

Mutants and coverage cannot judge the bench while ``credits`` fails, so they
were not judged on this change. The block's share of the credit round trip
stays at 31.8 cycles.

Not checked
-----------

The ``restart_credits`` run was not run in Verilator, because this branch's
``design.json`` does not list it. Synthesis, timing and layout were not run
on the change, so its cells and the slack of the new adders are not known. A
frame accepted in the very cycle before a clear would still be missed by the
loaded count. The bench never produced one, and the argument above says it
cannot happen.

A scratch version that instead added the two missing takes to the loaded
value at the clear held 256 of every class in the same mixed, data, x8, x4,
hold and four-reset runs and in the response case. It was not taken because
its adder sits at the clear behind the wire from ``rx_unpack``.
