Sign-off run
============

The first whole sign-off run, ``signoff run signoff/isl_link.toml --record``,
was started on the routed and final layout of run ``route-479-ac5ee1d``
(the TX lane FIFO regions, before the RTL timing rounds of
``placed_slack.rst``), with the sign-off configuration of commit ``62f1abd``
and its bump map as the power sources. It ran with two jobs, the most that
left room for the flow beside it on this machine. A subset of the timing
checks ran beside it in a second run on the same layout, so that their
figures would not wait for the rest.

The whole run did not finish. After about 80 minutes, with a layout run of
the flow beside it, the kernel ended its main process for memory (14.5 GB
resident of its own, the design read flat). By then it had judged eight
checks; the kit's DRC deck had finished 9 of its 231 windows of 10 um, at
about five minutes a window on one core, so DRC alone would take some 19
core-hours at this size. An earlier subset run on the same layout had
judged placement, grid, macros and routing. The checks that were never
judged on this layout are bench, coverage, mutants, gatesim, rtl, power, ir,
drc, clocks, record and goals; bench, coverage and mutants pass on the RTL
in CI.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, design, grid, lvs, equiv, placement
     - pass (structure after the unused fabric and register bits were listed)
   * - lock
     - not compared: the run's working copy had no lock folder beside it
   * - crossings
     - 13 of 15 items; two entries failed
   * - corners, parasitics
     - pass
   * - slack
     - 32 of 36 items
   * - electrical
     - 8 of 13 items
   * - macros, routing
     - pass, in the subset run before (11 of 11, 6 of 6)
   * - antenna
     - N/A, the kit has no antenna rules
   * - sdc, constrained, exceptions, clocks
     - no verdict: the timing subset's constraint audit had run for over 40
       minutes on one core when this record was written (the early run
       judges sdc, constrained and exceptions on the placed design in CI)
   * - bench, coverage, mutants, gatesim, rtl, power, ir, drc, record, goals
     - not judged: the run was ended before them

Crossings
---------

The Gray pointer and overflow acknowledge synchronizers in the lane slices
are cleared by the lane's synchronized receive reset, which their entries did
not name:

.. code-block:: text

   fail synchroniser/u_tx_path.lane[*].u_tx_lane_fifo.read_gray: ...
     logic between stage 1 (u_rx_path.lane[0].u_rx_lane.read_sync[0].u_sync.stage_0)
     and u_rx_path.lane[0].u_rx_lane.read_sync[0].u_sync.stage_1 takes
     u_rx_path.lane[0].u_rx_lane.u_reset_sync.stage_1 (a clear or an enable goes under gated_by)

Both entries now name that reset under ``gated_by``. The crossing check has
not run again since.

Timing
------

.. code-block:: text

   fail setup/func/SS: -0.076995 ns, u_tx_path.u_tx_stripe.column_valid$_DFFE_PP_/QN to
        u_tx_path.u_tx_queue_response.slot_register[0].u_staging_gate.u_icg_copy_1/ENA;
        387 of 93910 endpoints miss, by 6.695 ns in all
   fail output_setup/func/SS: -0.016894 ns, u_tx_path.u_core_alive_sync.stage_1$_DFF_P_/QN to
        tx_active[15]; 6 of 1024 endpoints miss
   fail hold/func/FF: -0.001492 ns, fab_tx_data[322] to u_tx_path.u_tx_ingress.port_word[2][66]$_DFF_P_/D;
        2 of 93875 endpoints miss
   fail hold/shift/FF: the same two endpoints

Setup at SS misses by 77 ps, worst at the enables of clock gate copies, which
take the clock ahead of their registers; that agrees with the clock tree
stage's own worst paths. The flow's final stage read -23.8 ps of setup on
this layout and the routing stage -113.0 ps, so neither stage's figure can
stand for sign-off's. Hold misses by 1.5 ps on two fabric inputs, far less
than the final stage's -36.9 ps. tx_active[15] misses its output budget by
17 ps from the tx_clk reset synchronizer of the core alive flag.

Electrical
----------

.. code-block:: text

   fail slew/func/SS: 77 pins over; worst u_rx_path.u_rx_frame.frame_word[2].u_word_gate.u_icg/SE
        0.3766 ns (at most 0.32)
   fail port_buffers: 66 ports meet logic with no buffer or pad between: core_rst_n,
        fab_rx_ready[1], fab_rx_ready[2], fab_rx_valid[0], fab_rx_valid[1] and 61 more

The scan enable tree is too weak at the receive frame word gates, and the
reset pins and the fabric handshake ports have no buffer of their own.

What follows
------------

- A hold and slew ECO on the routed database (scan enable buffers, port
  buffers, the two fabric inputs), as a scripted stage.
- A balanced core_clk tree to the clock gate copies, whose enables set the
  worst setup paths.
- The whole run again on the current layout, with more jobs once nothing
  else runs beside it.
