Estimates that follow extraction
================================

Up to commit ``1f7af13`` every stage before routing timed the design on the
platform's ``set_wire_rc`` values, which read the transmit CRC stage and the
queues 96 ps better than the routed extraction (`wire_estimates.rst`_). On the
layout of ``bc6b058`` setup was +0.8 ps after the clock tree, -495.4 ps on the
first global routes and -230.0 ps once routed and extracted. The repair steps
of placement and the clock tree had seen none of it, and the repair on global
routes could buy back only part.

Every stage now reads the extraction rules that the routing stage extracts
with, right after the constraints (``read_constraints``), and its estimates
follow them in place of the values per micron. Timed this way, the clock
tree stage's database of ``bc6b058`` read setup at -70.8 ps where its own
report had said +0.8 ps. The repair on global routes also gives long late
nets a wider spacing where tracks are left.

The report of failing paths on the first global routes gave the cause: the
worst paths were neither detoured nor made of long logic, but long nets
buffered for the wire that placement had estimated. ``u_tx_path.u_tx_crc.frame``
to ``u_tx_path.u_tx_stripe.column_words`` ran 214 um with four buffers and
took 570 ps in its buffers and 224 ps in wire, where the best wire for that
length takes 70 ps (placement of this netlist timed with the rules, probe on
global routes).

Runs
----

Same netlist (RTL of ``a38f69a``), same floorplan at 479.52 um, eight
threads. The layout of ``99fe91b`` has the estimates and the wider spacing.
That of ``5ab045d`` also buffers the ports and repairs the scan enable tree
before detailed routing, as the ECO stage did before, and it is the flow as
committed. Placement and the clock tree stage of the two are the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - runs of bc6b058
     - route-479-99fe91b
     - runs of 5ab045d
   * - Placement, setup WNS / TNS (ps)
     - -19.0 / -53 (values per micron)
     - -33.1 / -1,220 (rules)
     - -33.1 / -1,220 (rules)
   * - Clock tree, setup / hold WNS (ps)
     - +0.8 / +10.0
     - +1.2 / +10.0
     - +1.2 / +10.0
   * - Clock tree, core_clk insertion / skew (ps)
     - 376.9 / 56.0
     - 395.1 / 52.7
     - 395.1 / 52.7
   * - Global routes, setup WNS / TNS (ps)
     - -495.4 / -142,131
     - -443.2 / -45,131
     - -443.2 / -45,131
   * - After repair on global routes
     - -218.8 / -30,651
     - -152.6 / -26,633
     - -204.3 / -29,013
   * - Routed and extracted, setup WNS / TNS (ps)
     - -230.0 / -28,960
     - -88.4 / -7,624
     - -69.0 / -8,130
   * - Routed, hold WNS at FF (ps)
     - +3.1
     - +4.0
     - +4.4
   * - Router calls, time, violations left
     - 3, 1,778 s, 27
     - 1, 220 s, 0
     - 1, 294 s, 0
   * - Cells after routing
     - 199,137
     - 201,059
     - 201,123
   * - core_clk insertion / skew, extracted (ps)
     - 446.5 / 66.6
     - 448.8 / 80.4
     - 447.8 / 80.7
   * - core_clk port registers over 33.9 ps
     - 0
     - 3
     - 4

The clock tree stage now ends with some 2,700 more cells from placement's
repair on the rules' wires, and its clock estimate moves 18 ps towards the extracted one. Routing gains most:
the repair on global routes starts from long nets that already have their
buffers, and the router closed in a sixth of the time, with no violation
at the notch corner.

What is left
------------

- Setup at -69.0 ps on the routed layout of ``5ab045d``. In route-479-99fe91b
  the worst paths ended in the west request queue's staging registers and
  SRAM inputs (-88.4 and -60.5 ps) and in the transmit CRC stage (-56.0 ps
  at 143 endpoints). The ECO stage repairs on extracted wires
  (`eco.rst`_).
- core_clk on extracted wires is still 447.8 ps and 80.7 ps against 380 ps
  and 60 ps, and the tree stage reads 53 ps less insertion than the
  extraction even with the rules (`clock_distribution.rst`_, Trunk on
  extracted wires).
- Global routing still asks up to 134% of the tracks near (315.8, 60.4) um,
  the notch corner (`notch_corner.rst`_).

.. _wire_estimates.rst: wire_estimates.rst
.. _notch_corner.rst: notch_corner.rst
.. _eco.rst: eco.rst
.. _clock_distribution.rst: clock_distribution.rst
