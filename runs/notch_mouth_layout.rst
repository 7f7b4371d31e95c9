Layout of the transmit reset count and the data queue's floor share
===================================================================

The RTL with the transmit reset count (`transmit_reset_counts.rst`_) and the
data queue's floor share (`transmit_rate.rst`_) was laid out with the flow of
``23b20e5`` and the ECO stage's cluster balance on extracted wires
(`clock_distribution.rst`_, Balance on extracted wires). Synthesis gave
138,183 cells against 138,410 for the RTL of ``23b20e5``. Two layouts were
made, both with 8 threads up to the routing stage except where noted.

The first (runs of ``ddf37a2``, the flow unchanged) did not route. Global
routing asked up to 137% of the tracks near (318.1, 106.0) um, in the strip
between the transmit queue row and the notch, with 5,512 tracks over 115%
against 4,237 for the layout of ``23b20e5``, and 9,221 after the repair on
global routes against 5,399. The router went from 50,588 violations to
5,258 in four passes as before, and then stalled: 1,854 after 15 minutes,
1,176 after 28, and 866 at its last pass when the stage's 45 minutes ran
out (1,148 in the stage's violation report). The ECO stage
went on from there and stood at 1,029 after its first passes, so it was
stopped.

Every wire between the leg and the west arm that does not run below the
transmit queue row or over its SRAMs crosses x = 319.68 um in that strip,
and placement had put cells on the crossing, which took its lower tracks.
The second layout (runs of ``d05da60``, 6 threads up to routing) keeps the
strip free of cells for 16 um on each side of the crossing, from 303.68 to
335.68 um and from 107.28 to 119.88 um (``macros.tcl``, Mouth below the
notch). Its first global route had 4,545 tracks over 115% and its worst
gcell back at the response SRAM's pin edge (137% near (318.1, 65.0) um),
and the router closed in one call of 486 s. The stages up to routing were
run again with 8 threads, as CI runs them, and gave the same figures at
every stage (the router's call took 523 s).

.. list-table::
   :header-rows: 1

   * - Stage
     - RTL of ``23b20e5``
     - ``ddf37a2``
     - ``d05da60``, strip kept free
   * - Placement, setup WNS / TNS (ps)
     - -14.9 / -217
     - -23.9 / -338
     - -17.3 / -115
   * - Clock tree, setup WNS / TNS (ps)
     - -28.3 / -2,021
     - -19.0 / -315
     - -36.2 / -1,246
   * - First global route: tracks over 115%, worst demand
     - 4,237, 134%
     - 5,512, 137%
     - 4,545, 137%
   * - After the repair on global routes
     - 5,399, 141%
     - 9,221, 142%
     - 6,997, 140%
   * - Router calls, time, violations left
     - 1, 351 s, 0
     - 1, 2,706 s (the stage's limit), 1,148
     - 1, 486 s, 0
   * - Routing stage, setup WNS / TNS, hold (ps)
     - -52.2 / -967, +7.9
     - -103.8 / -26,350, +1.7 (with shorts)
     - -109.3 / -19,171, +6.1
   * - Routing stage, ``core_clk`` insertion / skew (ps)
     - 447.7 / 85.9
     - 468.4 / 79.6
     - 478.2 / 117.0

The strip costs setup. Its layout reads 57 ps worse at the routing stage
than the layout of ``23b20e5``, worst at the request and probe queues' SRAM
write data (``u_tx_path.u_tx_queue_request.u_ram_low.u_macro/wd_in[16]`` at
-109.3 ps) and at the transmit CRC stage, whose cells placement no longer
puts on the crossing. Whether the strip or the netlist's own placement makes
the difference was not traced.

ECO stage and clocks
--------------------

The ECO stage's balance found cluster middles from 381.6 to 466.9 ps on
extracted wires, set its aim at 396.5 ps, removed 220 delay buffers and
added 6, and its router call for them ended with no violation. Two rounds of
threshold swaps (199 and 28 buffers) left the middles at 385.5 to 420.0 ps.
The clusters still above the aim had no delay buffer left to take out.

The first run of this ECO stage (``b656535``) added its six buffers at
their clusters' centres without legalizing them, so its last router call
left 94 violations round them and the final placement check failed on the
six; ``cbfdd79`` legalizes them, and the figures here are of that run.

.. list-table::
   :header-rows: 1

   * - Figure at SS, extracted
     - eco-479-23b20e5
     - route-479-d05da60
     - eco-479-d05da60
   * - ``core_clk`` insertion / skew (ps)
     - 447.8 / 85.9
     - 478.2 / 117.0
     - 429.9 / 68.8
   * - ``core_clk`` port registers over 33.9 ps from the mean
     - 1 of 870
     - 
     - 0
   * - ``tx_clk`` insertion / skew (ps)
     - 300.7 / 45.8
     - 300.6 / 23.2
     - 300.6 / 23.2
   * - setup WNS / TNS (ps), hold WNS (ps)
     - +0.4 / 0, +10.0
     - -109.3 / -19,171, +6.1
     - -49.0 / -30,307, +8.9
   * - router violations, cells
     - 0, 200,909
     - 0, 203,832
     - 0, 204,402

The balance took the skew from 117.0 to 68.8 ps, below the 85.9 ps of the
layout before and the 81.1 ps of eco-479-a52be82, and not yet the 60 ps of
the specification. Taking delay out of the late clusters cost setup: the
stage's timing fell from -109.3 to -140.1 ps before its repair, which
reached -49.0 ps in four rounds.

Checks run on these layouts: the routing stage's checks in both modes, the
project's clock check, the Gray pointer report and the routed netlist's
equivalence with the synthesized one (all passing, with the open items
listed), and the placement's checks, scan and reset simulations, the early
sign-off run and the synthesized netlist's proof. Sign-off timing and
electrical checks were started on eco-479-d05da60 (signoff-479-d05da60).
No GDS, hand-off views or whole sign-off run were made.

.. _transmit_reset_counts.rst: transmit_reset_counts.rst
.. _transmit_rate.rst: transmit_rate.rst
.. _clock_distribution.rst: clock_distribution.rst
