Sign-off run
============

The current layout: eco-479-e88ca6d (signoff-479-e88ca6d)
---------------------------------------------------------

The layout of record, the ECO layout of the RTL of ``2a02158`` with the flow
of ``e88ca6d`` (``keep_register_layout.rst``), was judged by ``--only
slack,electrical`` with its own output folder, in 79 minutes at 8 jobs.
Slack passed 36 of 36 items and electrical 13 of 13. Lines of its report:

.. code-block:: text

   setup/func/SS pass 0.003616 ns (at least 0),
     u_rx_path.u_rx_drain.round_robin_copy[1]$_DFFE_PP_/QN to u_rx_path.u_rx_drain.rx_slots_freed[2]$_DFF_P_/D
   output_setup/func/SS pass 0.040244 ns (at least 0),
     u_rx_path.u_rx_drain.out_word[0][14]$_DFF_P_/QN to fab_rx_data[14]
   hold/func/FF pass 0.006245 ns (at least 0),
     u_rx_path.u_rx_queue_probe.head_entry[0].entry_slots[372]$_DFF_P_/QN to u_rx_path.u_rx_queue_probe.staging_slot[0].slot_word[69]$_DFF_P_/SI
   slew/func/SS pass 0 pins over; worst rebuffer31574/A 0.2939 ns (at most 0.32)
   capacitance/func/SS pass 0 pins over; worst remap59369/Y 10.83 fF (at most 23.04)
   port_buffers pass 0 ports meet logic with no buffer or pad between

The flow's ECO stage read +3.3 ps of setup and +10.1 ps of hold on the same
layout. DRC, LVS, IR drop, power and the clock check were not run on it.

Run on eco-479-f9a10cb (signoff-479-f9a10cb)
--------------------------------------------

The ECO layout of the RTL of ``2a02158`` with the flow of ``f9a10cb``
(``keep_register_layout.rst``), before the late output register's clock
move, was judged by ``--only slack,electrical`` with its own output folder,
in 66 minutes at 8 jobs. Slack passed 36 of 36 items and electrical 13 of
14, the fourteenth being the open-item row for electrical, under which
nothing failed any more and which is removed since. Lines of its report:

.. code-block:: text

   setup/func/SS pass 0.003734 ns (at least 0),
     u_rx_path.u_rx_drain.round_robin_copy[1]$_DFFE_PP_/QN to u_rx_path.u_rx_drain.rx_slots_freed[2]$_DFF_P_/D
   output_setup/func/SS pass 0.026665 ns (at least 0),
     u_tx_path.u_tx_queue_response.fabric_credit[0]$_DFF_P_/QN to fab_tx_credit_rsp[0]
   hold/func/FF pass 0.006022 ns (at least 0),
     u_tx_path.u_tx_queue_request.slot_register[3].second[80]$_DFF_P_/QN to u_tx_path.u_tx_queue_request.slot_register[3].copy_0[28]$_DFF_P_/SI
   slew/func/SS pass 0 pins over; worst _154139_/A 0.2924 ns (at most 0.32)
   capacitance/func/SS pass 0 pins over; worst remap59369/Y 10.83 fF (at most 23.04)

The flow's ECO stage read -6.3 ps at ``fab_tx_credit_rsp[0]``, which
sign-off reads at +26.7 ps. DRC, LVS, IR drop, power and the clock check
were not run on this layout.

Run on eco-479-492debd (signoff-479-492debd)
--------------------------------------------

The ECO layout of the RTL of ``8e50c1f`` with the flow of ``492debd``
(``repair_price_layout.rst``) was judged by ``--only slack,electrical``
with its own output folder, in 105 minutes. Setup and hold are met in both
modes at every corner, +0.5 ps of setup at SS and +7.3 ps of hold at FF.
Slack failed only on the open-item row for slack, which is removed since.
Electrical passed 11 of 13 items and failed slew at SS in both modes, with
nine pins over 320 ps and the worst at 354.3 ps. DRC, LVS, IR drop, power
and the clock check were not run on this layout.

Run on eco-479-834e520 (signoff-479-834e520)
--------------------------------------------

The layout of commit ``834e520`` (``clock_gates.rst``) was judged by
``--only slack,clocks,electrical`` with its own output folder, the
whole run having been made on the layout before (below). Electrical passed
13 of 13 items and slack 34 of 36:

.. code-block:: text

   fail setup/func/SS: -0.049771 ns (at least 0), fab_rx_ready[1] to
        u_rx_path.u_rx_drain.read_valid[1]$_DFFE_PP_/D;
        253 of 94677 endpoints miss, by 3.308 ns in all
   fail output_setup/func/SS: -0.012855 ns (at least 0),
        u_tx_path.u_core_alive_sync.stage_1$_DFF_P_/QN to tx_active[10];
        2 of 1024 endpoints miss, by 0.01869 ns in all

Hold passes at every corner in both modes (+8.8 ps at FF), and setup in the
scan shift mode. The flow's ECO stage read -48.4 ps. The clock check had not
finished when this record was written; the flow's own report of the ECO
stage finds 17 of the 876 core_clk port registers more than 33.9 ps from the
mean, where sign-off passed all of them on the layout before.

Fourth run: the whole run of eco-479-4a13d43 (signoff-479-d66669b)
-------------------------------------------------------------------

The ECO layout that ``make layout`` builds from commit ``d66669b`` (the same
layout inputs as ``4a13d43``; its stages' figures equal those of the runs
``*-479-4a13d43``) was judged by the whole configuration in one run, in the
functional and scan shift modes at every corner, with the bump map as the
power sources: ``signoff run signoff/isl_link.toml --record -j 10`` with its
own output folder. It took 2 hours 57 minutes, with layout runs of the next
round beside it, and wrote ``runs/signoff.csv``. Its verdict was
``SIGNOFF FAIL isl_link (not signed off): 26 passed; failed: clocks; open:
slack``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, placement, grid, equiv, crossings,
       macros, parasitics, corners, rtl, lvs, routing, sdc, constrained,
       exceptions, goals
     - pass (crossings 15 of 15 items, with the changed core reset
       synchronizer)
   * - bench (33 items), coverage (99.235% of lines), mutants (27 of 30, 14
       of 20 in control logic), gatesim (24 items)
     - pass
   * - drc
     - pass: no marker in the 231 windows of 10 um that the deck draws
       (475,477 markers in the 16 rules that stock blocks break too, not
       judged)
   * - electrical
     - pass (13 of 13 items; worst slew 0.280 ns against 0.32 ns)
   * - power, ir
     - pass: 285.7 mW on the bench workload at TT (142.1 mW of it the SRAMs'
       Liberty figures, leakage 3.2 mW), static drop 1.25% (8.8 mV on VSS)
       and 0.72% on VDD; both rest on the abstract SRAM views and are
       estimates
   * - slack
     - open, 34 of 36 items: setup at SS and output setup in the
       functional mode; hold passes at +9.0 ps in both modes
   * - clocks
     - fail, 118 of 119 items: every clock item passed, port skew
       included, and the open-item row for port skew therefore failed
       ("nothing fails under the pending row isl_link:clocks: remove the
       row"); the row is now removed
   * - antenna, frozen, rebuilt, levels, faults
     - N/A: the kit has no antenna rules, and the configuration freezes,
       rebuilds, nests and plants nothing
   * - record
     - N/A: the figures were written, not compared

.. code-block:: text

   fail setup/func/SS: -0.06233 ns (at least 0), fab_rx_ready[1] to
        u_rx_path.u_rx_drain.u_spare_gate.u_icg_copy_1/ENA;
        92 of 94117 endpoints miss, by 1.702 ns in all
   fail output_setup/func/SS: -0.006992 ns (at least 0),
        u_tx_path.u_core_alive_sync.stage_1$_DFF_P_/QN to tx_active[0];
        1 of 1024 endpoints miss
   pass port_skew/func/SS/core_clk: 0.025073 ns (at most 0.033895),
        u_tx_path.u_tx_ingress.port_word[0][106]$_DFF_P_/CLK at 0.5028,
        mean 0.4777; 0 of 875 port registers over
   fail pending/*: nothing fails under the pending row isl_link:clocks: remove the row
   figures: ... power_mw=285.75 period_ns=0.6779 setup_slack_ns=-0.06233
        hold_slack_ns=0.009015 timed_endpoints=1.9028e+05 exceptions=29

Other figures of the run: core_clk latency 477.7 ps at SS (mean over its
registers) with 57.4 ps of skew, clock-pin slew at most 32.3 ps at TT
against 60 ps, wire length 3.10 m. Setup and output setup read exactly as
the earlier subset run on this layout (below). Against the third run, the
core reset synchronizer now passes the crossing check, hold passes, and the
core_clk port registers lie within 25.1 ps of the mean at SS, 20.5 ps at TT
and 17.8 ps at FF, where 25 of 877 had been over 33.9 ps. Each remaining
miss is this layout's: the receive drain's inputs from ``fab_rx_ready``
(92 endpoints, the worst at the enables of its clock gate copies, whose
clock comes about 140 ps ahead of the registers' mean) and ``tx_active[0]``
from the tx_clk alive synchronizer, 7.0 ps over its output budget.

Third run: the whole run of eco-479-7f2b403 (signoff-479-37fd078)
-----------------------------------------------------------------

The layout of run ``eco-479-7f2b403``, which ``make layout`` builds from
commit ``37fd078``, was judged by the whole configuration in one run, in the
functional and scan shift modes at every corner, with the bump map as the
power sources:
``signoff run signoff/isl_link.toml -D layout=... --record -j 10``, with
``layout`` naming that run's ECO files. It took 4 hours (240 minutes), with
layout runs of the next round beside it for most of that time, and wrote
``runs/signoff.csv`` (its ``--record``). Its verdict was
``SIGNOFF FAIL isl_link (not signed off): 25 passed; failed: clocks; open:
crossings, slack``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, equiv, rtl, grid, placement, macros,
       corners, parasitics, lvs, routing, power, ir, sdc, constrained,
       exceptions, goals
     - pass
   * - bench (33 items), coverage, mutants, gatesim (24 items)
     - pass
   * - drc
     - pass: no marker in the 231 windows of 10 um that the deck draws
       (493,066 markers in the 16 rules that stock blocks break too, not
       judged)
   * - electrical
     - pass (13 of 13 items)
   * - crossings
     - open, 14 of 15 items: the core reset synchronizer
   * - slack
     - open, 32 of 36 items: setup at SS, output setup, hold at FF in both
       modes
   * - clocks
     - fail, 117 of 118 items: port skew of core_clk, which no row listed
   * - antenna, frozen, rebuilt, levels, faults
     - N/A: the kit has no antenna rules, and the configuration freezes,
       rebuilds, nests and plants nothing
   * - record
     - N/A: the figures were written, not compared

.. code-block:: text

   fail setup/func/SS: -0.13501 ns (at least 0), u_tx_path.u_tx_crc.frame_column[1]$_DFFE_PP_/QN
        to u_tx_path.u_tx_queue_response.slot_register[3].u_staging_gate.u_icg/ENA;
        1695 of 94354 endpoints miss, by 44.34 ns in all
   fail output_setup/func/SS: -0.082434 ns (at least 0), u_tx_path.u_core_alive_sync.stage_1$_DFF_P_/QN
        to tx_active[14]; 14 of 1024 endpoints miss, by 0.4573 ns in all
   fail hold/func/FF: -0.005107 ns (at least 0), fab_tx_data[327] to
        u_tx_path.u_tx_ingress.port_word[2][71]$_DFF_P_/D; 16 of 94319 endpoints miss
   fail reset/core_rst_n: core_rst_n to u_core_reset_sync.stage_0: stage 1 of 2
        (u_core_reset_sync.stage_0) must feed one flip-flop of its own clock and nothing else
   fail port_skew/func/SS/core_clk: 0.041599 ns (at most 0.033895),
        u_tx_path.u_tx_ingress.port_word[2][101]$_DFF_P_/CLK at 0.5435, mean 0.5019;
        25 of 877 port registers over
   figures: ... power_mw=284.64 period_ns=0.6779 setup_slack_ns=-0.13501
        hold_slack_ns=-0.005107 timed_endpoints=1.9075e+05 exceptions=29

Other figures of the run: static IR drop 1.11% (7.8 mV), power 284.6 mW on
the bench's workload (142.1 mW of it the SRAMs' Liberty figures, leakage
2.7 mW at TT), wire length 3.16 m, core_clk skew 66.6 ps over every sink.
Power and IR drop rest on the abstract SRAM views, so they are estimates.

Setup, output setup and hold were read as on the earlier runs of this
layout. The core reset synchronizer failed the crossing check as before. The
clock check found one miss that no earlier run had judged: the fabric port
registers of core_clk must take the clock within a twentieth of the period
(33.9 ps) of the mean arrival, and 25 of the 877 did not, the latest the
transmit ingress port word at 543.5 ps against a mean of 501.9 ps. The flow
builds the core_clk tree for skew over all sinks (60 ps) and does not hold
the port registers nearer the mean. The constraint audits (sdc, constrained,
exceptions), which had no verdict after 4 hours on the earlier layout, passed.

Each miss is the layout's of commit ``37fd078``. The reset synchronizer,
setup, output setup and hold were taken up in the next round
(``reset_and_slvt.rst``); the port skew has not been judged on a later
layout.

The layout of eco-479-4a13d43 before its whole run
--------------------------------------------------

The layout of the changed RTL and of the SLVT repair (``reset_and_slvt.rst``)
was judged by parts of the configuration only, each with its own output
folder: ``--only crossings`` on ``eco-479-86e03ec`` (the same RTL and
netlist structure without SLVT), and ``--only slack,electrical`` on
``eco-479-4a13d43``. The crossing check passed every entry, and
failed only on the open-item row for the core reset synchronizer, which is
now removed. Electrical passed 13 of 13 items, and slack 34 of 36:

.. code-block:: text

   fail setup/func/SS: -0.06233 ns (at least 0), fab_rx_ready[1] to
        u_rx_path.u_rx_drain.u_spare_gate.u_icg_copy_1/ENA;
        92 of 94117 endpoints miss, by 1.702 ns in all
   fail output_setup/func/SS: -0.006992 ns (at least 0),
        u_tx_path.u_core_alive_sync.stage_1$_DFF_P_/QN to tx_active[0];
        1 of 1024 endpoints miss, by 0.006992 ns in all
   figures: period_ns=0.6779 setup_slack_ns=-0.06233 hold_slack_ns=0.009015

Against the previous layout (signoff-479-7f2b403), setup at SS went from
-135.0 to -62.3 ps and from 1695 to 92 failing endpoints, output setup at
``tx_active`` from -82.4 to -7.0 ps, and hold at FF from -5.1 to +9.0 ps.
The flow's ECO stage read -65.6 ps at the same endpoint. Hold passes in the
shift mode too, where setup has no miss. The checks of the function (bench,
coverage, mutants) ran on this RTL with ``--only design,bench,mutants,coverage``
and passed. Every other check (gatesim, rtl, equiv, drc, lvs, power, ir,
routing, the constraint audits and the rest) has not run on this layout;
the netlist proof of the flow (``make equiv-route``) passes on it.


Second run: the ECO layout (signoff-479-9736c80)
-------------------------------------------------

The layout of run ``eco-479-9736c80`` (the ECO stage of commit ``9736c80``
on the routed layout of the frozen RTL) was judged by every check of
``signoff/isl_link.toml``, in the functional and scan shift modes at every
corner, with the bump map as the power sources. The run was made in two
parts, each with its own output folder, because the DRC deck's windows
would otherwise have waited behind the timing checks for job slots:

- every check but ``drc``:
  ``signoff run signoff/isl_link.toml --only <all but drc> --record -j 6``,
  which had not finished after 4 hours;
- ``drc`` alone: ``signoff run signoff/isl_link.toml --only drc -j 8``,
  28 minutes for the 231 windows of 10 um that the deck draws (a fifth of
  the die's 1152), about one minute a window.

The main process of the first part held 14 GB; nothing else of that size
ran beside it, and nothing was ended for memory. A first try of the whole
run in one piece was ended by hand after 25 minutes, when its DRC windows
took seven minutes each beside a layout run; its eleven checks up to
coverage gave the same verdicts as the runs above.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, equiv, rtl, grid, placement, macros,
       lvs, corners, parasitics, power, ir
     - pass
   * - bench (33 items), coverage, mutants, gatesim (24 items)
     - pass
   * - drc
     - no marker in the 231 windows (``drc_violations`` 0; 493,260 markers
       in the 16 rules that stock blocks break too, not judged); the check
       itself failed only on the open-item row ``isl_link:drc``, which
       nothing failed under and which is now removed
   * - crossings
     - 13 of 15 items: two misses (below); after the first was mended in the
       configuration, ``--only crossings`` passed 14 of 15
   * - slack
     - 32 of 36 items: setup at SS, output setup, hold at FF in both modes
   * - electrical
     - 11 of 13 items: slew at SS in both modes; the port buffers pass
   * - routing, clocks, sdc, constrained, exceptions, goals, record
     - no verdict: still running when this record was written, after
       4 hours (the constraint audits of func and shift at SS had run for
       over an hour each on one core, and the routing check had found
       spacing markers in two strips of tiles and was checking them tile by
       tile); ``runs/signoff.csv`` was therefore not written
   * - antenna, frozen, rebuilt, levels, faults
     - N/A: the kit has no antenna rules, and the configuration freezes,
       rebuilds, nests and plants nothing

Timing
~~~~~~

.. code-block:: text

   fail setup/func/SS: -0.13454 ns, u_tx_path.u_tx_crc.frame_column[1]$_DFFE_PP_/QN to
        u_tx_path.u_tx_queue_response.slot_register[3].u_staging_gate.u_icg/ENA;
        1701 of 94354 endpoints miss, by 45.44 ns in all
   fail output_setup/func/SS: -0.10307 ns, u_tx_path.u_core_alive_sync.stage_1$_DFF_P_/QN
        to tx_active[14]; 14 of 1024 endpoints miss, by 0.6187 ns in all
   fail hold/func/FF: -0.005315 ns, fab_tx_data[327] to
        u_tx_path.u_tx_ingress.port_word[2][71]$_DFF_P_/D; 17 of 94319 endpoints miss
   fail hold/shift/FF: the same 17 endpoints

Setup at SS misses by 134.5 ps, 10.2 ps less than the flow's own reading of
the same layout (-144.7 ps), at the same endpoint: the enable of a clock gate
in the transmit response queue. The slack was lost in the core_clk tree
(``eco.rst``). The tx_active outputs miss by 103 ps: a path from one
synchronizer across the lane band, now with the port buffer of the ECO
stage at its end.

Hold at FF misses by 5.3 ps at 17 fabric inputs, where the flow read +9.0 ps.
The flow times both corners in one session, in which the port budgets follow
the slow corner's clock latency; at the fast corner that makes the input
paths' hold look some 14 ps better than sign-off, which times one corner a
session. Hold repair of the input paths needs a session with the fast corner
alone, or that much margin on them.

Electrical and crossings
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   fail slew/func/SS: 21 pins over; worst scan_en_buffer_0_1180/A 0.3372 ns (at most 0.32)
   fail reset/core_rst_n: core_rst_n to u_core_reset_sync.stage_0: stage 1 of 2
        (u_core_reset_sync.stage_0) must feed one flip-flop of its own clock and nothing else,
        and feeds u_core_reset_sync.stage_1, u_core_reset_sync.stage_1_copy[0], ...
   fail synchroniser/u_tx_path.lane[*].u_tx_lane_fifo.read_gray: ... logic between stage 1
        (u_rx_path.lane[0].u_rx_eb.write_sync[0].u_sync.stage_0) and ...stage_1 takes
        u_rx_path.lane[0].u_rx_eb.lane_ready (a clear or an enable goes under gated_by)

The ECO stage's port buffers cleared the port check (66 ports on the first
run's layout). The scan enable tree still breaks the slew limit at the inputs
of its first-level buffers and at four receive frame clock gates: the
functional constraints hold scan_en constant, so the flow's repair saw no
slew on it. The core side's write pointer synchronizers are cleared by the
lane's ready flag; their entry now names it under ``gated_by``, and the
crossing check passed that item when run again. The core reset synchronizer
loads the copies of its last stage from its first stage; the reset scheme
allows that stage one flip-flop, so ``reset_sync_copies`` needs an RTL
change, for which this report is the reason.

What follows
~~~~~~~~~~~~

- The scan enable tree repaired with its case analysis lifted (ECO stage),
  judged by sign-off's slack and electrical checks (``eco.rst``).
- Hold repair of the fabric inputs at the fast corner alone.
- The reset synchronizer with copies: each copy's first stage of its own,
  or the copies loaded from the last stage.
- The core_clk tree at the clock gates, for setup.

Current layout: eco-479-7f2b403 (signoff-479-7f2b403)
-----------------------------------------------------

The ECO stage of commit ``7f2b403`` repairs the scan enable tree for slew
and uses stronger port buffers (``eco.rst``). Its layout was judged by
``--only slack,electrical`` and by
``--only drc,lvs,routing,equiv,placement,grid,macros,structure,ir,parasitics``,
each with ``-D layout=`` naming that layout and its own output folder; the
function checks (bench, coverage, mutants, gatesim, rtl), power, crossings
and the constraint audits were not run on it again.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - pass: no slew, capacitance or port buffer miss; the run failed only
       on the open-item row ``isl_link:electrical``, now removed
   * - slack
     - 32 of 36 items: setup at SS -135.0 ps (1695 endpoints, 44.34 ns in
       all), output setup -82.4 ps at tx_active[14], hold at FF -5.1 ps at
       16 fabric inputs in both modes
   * - structure, placement, equiv, grid, macros
     - pass
   * - drc, lvs, routing, ir, parasitics
     - no verdict: still running when this record was written

First run: route-479-ac5ee1d
----------------------------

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

Results of the first run
~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~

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
~~~~~~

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
~~~~~~~~~~

.. code-block:: text

   fail slew/func/SS: 77 pins over; worst u_rx_path.u_rx_frame.frame_word[2].u_word_gate.u_icg/SE
        0.3766 ns (at most 0.32)
   fail port_buffers: 66 ports meet logic with no buffer or pad between: core_rst_n,
        fab_rx_ready[1], fab_rx_ready[2], fab_rx_valid[0], fab_rx_valid[1] and 61 more

The scan enable tree is too weak at the receive frame word gates, and the
reset pins and the fabric handshake ports have no buffer of their own.

What follows
~~~~~~~~~~~~

- A hold and slew ECO on the routed database (scan enable buffers, port
  buffers, the two fabric inputs), as a scripted stage.
- A balanced core_clk tree to the clock gate copies, whose enables set the
  worst setup paths.
- The whole run again on the current layout, with more jobs once nothing
  else runs beside it.
