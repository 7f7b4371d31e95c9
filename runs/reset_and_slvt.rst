Core reset synchronizer, fabric input hold and SLVT repair
==========================================================

Three misses of the sign-off runs on the ECO layouts were taken up together,
since the first needs the RTL and therefore a new layout from synthesis on.

Core reset synchronizer
-----------------------

The crossing check failed the core reset synchronizer on every layout since
the RTL freeze:

.. code-block:: text

   fail reset/core_rst_n: core_rst_n to u_core_reset_sync.stage_0: stage 1 of 2
        (u_core_reset_sync.stage_0) must feed one flip-flop of its own clock and
        nothing else, and feeds u_core_reset_sync.stage_1,
        u_core_reset_sync.stage_1_copy[0], ...

The three copies of the last stage, which gate the fabric credits,
``fab_tx_ready`` and ``fab_rx_valid`` near their pins, were loaded from the
first stage like the last stage itself. After a release close to the clock
edge, the last stage and a copy can settle differently, and a copy that
releases one cycle after the core logic drops the credits that the transmit
queues grant in their first cycle out of reset. The check was right.

The first stage now feeds the second alone, and an output register and the
three copies are all loaded from the second stage (commit ``453c693``), so
they agree in every cycle. The core reset therefore acts on the third
``core_clk`` edge instead of the second. The interface specification (Clocks
and resets), the plan (Resets) and the testbench follow. The bench now also
fails a port gating that acts one edge early: with the output and the copies
both at two edges, as before the change, every run failed. One probe was
not caught (the core reset's own output one edge early while its copies stay
at three edges), because it shows at no pin; it is listed in the test plan.

On the layout of this RTL (run ``eco-479-86e03ec``), ``--only crossings``
passed every crossing; the check failed only on the open-item row for it,
which is now removed.

Fabric input hold
-----------------

Sign-off read hold at FF -5.1 ps at 16 ``fab_tx_data`` inputs of run
``eco-479-7f2b403``, where the ECO stage had read +9.0 ps. In the flow's
session both corners are loaded, and the fabric input budgets follow the slow
corner's clock latency. The ECO stage now lowers the fabric inputs' minimum
input delay by 20 ps for its repair rounds and sets it back after them
(commit ``86e03ec``).

Threshold voltage
-----------------

The reset change moved synthesis (135,456 cells against 135,887), and the
placement of the new netlist missed core_clk by 40.2 ps, against the 34 ps
that placement must reach. The worst paths were the receive data queue's
SRAM count, 17 levels from ``head_sum_2``, the same paths that led before
the change. Synthesis maps to LVT and RVT only, and the layout had no SLVT
cell, while the plan allows a quarter of the cells. The layout now reads the
SLVT logic libraries too (commit ``fdc499f``), so its repair steps can size
critical logic into SLVT. Flops and clock gates stay as synthesis and the
scan swap give them.

.. list-table::
   :header-rows: 1

   * - Stage
     - LVT and RVT (``453c693``, ``86e03ec``)
     - with SLVT (``4a13d43``)
   * - placement: WNS, TNS
     - -40.2 ps, -1,028.9 ps
     - -30.0 ps, -240.9 ps
   * - clock trees: WNS, TNS, hold
     - -62.5 ps, -3.8 ns, +2.2 ps
     - -57.3 ps, -2.7 ns, +5.5 ps
   * - core_clk insertion, skew (clock trees)
     - 519.0 ps, 68.6 ps
     - 476.7 ps, 56.5 ps
   * - routing: WNS, TNS, hold (extracted)
     - -115.3 ps, -49.1 ns, -1.0 ps
     - -49.6 ps, -2.1 ns, -2.2 ps
   * - ECO: WNS, TNS, hold (extracted)
     - -117.6 ps, -50.3 ns, +10.0 ps
     - -65.6 ps, -2.8 ns, +10.2 ps
   * - cells after routing, area
     - 208,580, 63,795.1 um^2 (66.6%)
     - 205,684, 63,238.3 um^2 (66.0%)
   * - SLVT share after routing
     - 0%
     - 13.8%

Routing had no overflow and no router DRC violation in either run. The
repair also sized 5,286 of the 6,549 clock tree buffers into SLVT, which
shortened the core_clk tree and brought its skew within 60 ps. After the ECO
stage the worst setup path runs from ``fab_rx_ready[1]`` to the enable of a
clock gate in the receive drain. The gate takes the clock at 366.7 ps, some
140 ps ahead of the registers' mean arrival from which the fabric input
budget counts (506.5 ps at its reference register):

.. code-block:: text

   Startpoint: fab_rx_ready[1] (input port clocked by core_clk)
   Endpoint: u_rx_path.u_rx_drain.u_spare_gate.u_icg_copy_1
     506.5 ^ u_csr.group_data[3][11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    1037.6 ^ u_rx_path.u_rx_drain.u_spare_gate.u_icg_copy_1/ENA (ICGx2_ASAP7_75t_L)
    1044.6 ^ u_rx_path.u_rx_drain.u_spare_gate.u_icg_copy_1/CLK (ICGx2_ASAP7_75t_L)
     -65.6   slack (VIOLATED)

The ECO stage's port buffers and hold repair cost 16 ps of setup against its
start (-49.6 ps).
