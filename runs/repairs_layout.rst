Layout of the RTL repairs
=========================

The RTL repairs for the far end's restart credits, the training loop, the
restart and aligned bits of the markers, the transmit rate, the frame counts,
a width written at the exit of training and stopped lane clocks went into one
new layout, with the flow of ``a52be82`` and one change to the ECO stage (a
setup margin on the fabric inputs, below). Synthesis gave 138,410 cells
against 136,769 for the RTL of ``a38f69a``.

Three netlists were laid out on the way:

- the RTL of the first rate change (``w20c`` merged, before the change that
  keeps a data message's slots in registers), as a trial. Global routing
  asked up to 136% of the tracks at the notch corner, and the router was
  at 206 violations there after 22 minutes when the RTL moved on and the run
  was stopped;
- the RTL of ``075f39f``, every repair but the lane alignment window
  (`alignment_window.rst`_), which routed in one call of the router;
- the RTL of ``23b20e5``, with that window, which is the layout of record.
  A first run of it with 7 threads was stopped three minutes into detailed
  routing, at 771 violations, and run again with 8 threads, as CI runs it.
  The second run gave the same placement and the same violation counts up
  to that point (39,512, 18,101, 12,186, 7,570, 5,524, 771), and then 35, 75,
  42 and 0, in one call of the router.

.. list-table::
   :header-rows: 1

   * - Stage
     - RTL of ``a38f69a`` (runs of ``a52be82``)
     - RTL of ``075f39f``
     - RTL of ``23b20e5``
   * - Placement, setup WNS / TNS (ps)
     - -33.1 / -1,220
     - -11.7 / -150
     - -14.9 / -217
   * - Clock tree, setup WNS (ps)
     - +1.2
     - -15.7
     - -28.3
   * - First global route: tracks over 115%, worst demand
     - 4,797, 134%
     - 4,460, 136%
     - 4,237, 134%
   * - After the repair on global routes
     - 6,457, 140%
     - 6,031, 140%
     - 5,399, 141%
   * - Router calls, time, violations left
     - 1, 268 s, 0
     - 1, 320 s, 0
     - 1, 351 s, 0
   * - Routing stage, setup WNS / TNS, hold (ps)
     - -69.0 / -8,130, +4.4
     - -84.6 / -3,653, +1.6
     - -52.2 / -967, +7.9
   * - ECO stage, setup WNS / TNS, hold (ps)
     - -1.2 / -2, +10.0
     - +0.3 / 0, +10.0
     - +0.4 / 0, +10.0

The crowding at the notch corner is as before (`notch_corner.rst`_): every
netlist's worst gcells lie at the response queue's SRAM pin edge near
(318.1, 60.4) um. The trial's router violations all lay in the box x 280 to
360 um, y 40 to 120 um.

ECO stage
---------

Sign-off timing of eco-479-a52be82 read -7.6 ps at eight fabric inputs into
the transmit ingress port registers, where the ECO stage had left -1.2 ps
at other endpoints, because sign-off counts the fabric budgets from its own
mean clock arrival. The ECO stage now raises the fabric inputs' maximum
input delay by 10 ps for its repair (``8a26acd``), as it already lowers their
minimum delay by 20 ps for hold, and sets both back afterwards.

Sign-off timing and electrical checks, run alone on eco-479-23b20e5 (run
signoff-479-23b20e5, about 95 minutes with 8 jobs), pass every item. The
worst setup is again a fabric input into a transmit ingress port register,
now met:

.. code-block:: text

   setup/func/SS pass 0.003333 ns (at least 0), fab_tx_data[365] to u_tx_path.u_tx_ingress.port_word[2][109]$_DFF_P_/D
   setup/func/FF pass 0.11764 ns (at least 0), ...
   PASS  electrical   13 of 13 items passed
   figures: period_ns=0.6779 setup_slack_ns=0.003333 hold_slack_ns=0.007253

The only failed item of that run is the open-item row for slack, which no
longer has a miss under it and is removed. No whole sign-off run was made
on this layout, so DRC, LVS, IR drop, power and the sign-off clock check
were not run on it.

.. _alignment_window.rst: alignment_window.rst
.. _notch_corner.rst: notch_corner.rst
