Repair price and the tree stage's fabric hold margin
====================================================

Every setup repair of the layout of ``d05da60`` (one at placement, after
the tree and on global routes, five in the ECO stage) ended on its price,
not for want of room. The repair weighs the cell area that a step adds
against the share of the period that it gains, and at the default price (1 %
of the period worth 1.2 % of area) each call stopped with setup missed and
72 to 91 % of the free area still unused, as the repairs' own messages said
(excerpts in ``tools/README.rst``, Log excerpts).

The outline fixes this block's area, so the flow now lets the repairs pay
up to 10 % of cell area for 1 % of the period (``setup.tcl``,
``repair_area_per_period``) at every stage.

The same CI run of ``c9fe4a4`` failed its tree stage check in the shift
mode: -1.8 ps of hold at the transmit ingress registers' fabric inputs
(``fab_tx_data``), while the stage's own hold repair, which times the
functional mode with both corners loaded, had read +10.0 ps. The ECO stage
already lowers the fabric inputs' minimum delay by 20 ps for its hold repair,
for the same cause, and the tree stage now does the same.

Two prices on the netlist of d05da60
------------------------------------

Both layouts were made from the synthesized netlist of ``d05da60`` (RTL of
``ddf37a2``) with the flow of ``492debd`` at prices of 10 and 20, with 7
threads each, side by side. They are compared with the runs of
``d05da60`` (the default price, without the tree stage's margin).

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - d05da60, price 1.2
     - price 10
     - price 20
   * - Placement, setup WNS / TNS (ps)
     - -17.3 / -115
     - -32.3 / -201
     - -47.7 / -781
   * - Clock tree, setup WNS / TNS, hold (ps)
     - -36.2 / -1,246, +10.0
     - -38.8 / -1,111, +10.0
     - -16.7 / -652, +4.0
   * - Global route, congested gcells
     - 2,524
     - 2,633
     - 2,262
   * - After the repair on global routes, setup WNS / TNS (ps)
     - -304.9 / -15,257
     - -120.9 / -20,776
     - -114.9 / -19,368
   * - Routing stage, setup WNS / TNS, hold (ps)
     - -109.3 / -19,171, +6.1
     - -68.9 / -5,408, +8.2
     - -208.3 / -14,626, -1.4
   * - Router, one call (s), violations
     - 486, 0
     - 381, 0
     - 428, 0
   * - ECO stage, setup WNS / TNS, hold (ps)
     - -49.0 / -30,307, +8.9
     - -41.8 / -7,844, +10.1
     - -195.7 / -3,106, +2.7
   * - ECO stage, ``core_clk`` insertion / skew (ps)
     - 429.9 / 68.8
     - 432.9 / 50.3
     - 430.3 / 42.1
   * - Cells after the ECO stage
     - 204,402
     - 203,480
     - 203,759

At the price of 20 the placement and tree figures were better, but one path
at the routing stage read -208.3 ps and stayed at -195.7 ps after the ECO
stage: the probe queue's SRAM output ``rd_out[83]`` drives a slot register
in the leg, more than 100 um east of the SRAM, on an unbuffered wire (239.8 ps at
the pin and 552.1 ps to the register's gate). The price of 10 gave the better
routing stage and the lower worst slack after the ECO stage, so the flow
keeps 10. At both prices the ECO stage's repair still ended on its price,
with the worst paths of all four transmit queues and the CRC stage at -34 to
-42 ps. The spread between the two draws shows how far a small change moves
this layout, so the figures of one run say little about the price alone.

The tree stage check in both modes was run on the price-20 layout only. Its
shift mode read +4.1 ps of hold, and its functional mode +4.0 ps.

Layout of record
----------------

The RTL of ``8e50c1f`` (the spilled data queue's cap, ``transmit_rate.rst``)
was laid out with the flow of ``492debd`` (runs ``*-479-492debd``, 8
threads, as CI runs the stages). Synthesis gave 138,612 cells, against
138,183 for the RTL of ``ddf37a2``.

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - eco-479-23b20e5 and its stages
     - d05da60
     - 492debd
   * - Placement, setup WNS / TNS (ps)
     - -14.9 / -217
     - -17.3 / -115
     - -32.5 / -718
   * - Clock tree, setup WNS / TNS, hold (ps)
     - -28.3 / -2,021, +4.6
     - -36.2 / -1,246, +10.0
     - -19.9 / -453, +10.0
   * - Global route, congested gcells
     - 1,664
     - 2,524
     - 2,064
   * - Routing stage, setup WNS / TNS, hold (ps)
     - -52.2 / -967, +7.9
     - -109.3 / -19,171, +6.1
     - -66.5 / -7,598, +2.4
   * - Router, one call (s), violations
     - 351, 0
     - 486, 0
     - 420, 0
   * - Routing stage, ``core_clk`` insertion / skew (ps)
     - 447.7 / 85.9
     - 478.2 / 117.0
     - 468.8 / 96.1
   * - ECO stage, setup WNS / TNS, hold (ps)
     - +0.4 / 0, +10.0
     - -49.0 / -30,307, +8.9
     - -9.0 / -38, +10.1
   * - ECO stage, ``core_clk`` insertion / skew (ps)
     - 447.8 / 85.9
     - 429.9 / 68.8
     - 428.9 / 56.2
   * - ECO stage, ``tx_clk`` insertion / skew (ps)
     - 300.7 / 45.8
     - 300.6 / 23.2
     - 297.1 / 33.0
   * - ECO stage, router violations, cells
     - 0, 200,909
     - 0, 204,402
     - 0, 206,613

The ECO stage's cluster balance took ``core_clk`` from 96.1 to 56.2 ps of
skew, under the 81.1 ps of eco-479-a52be82 and the 60 ps of the
specification, while its insertion stays 48.9 ps over the 380 ps. The
stage's repair kept six of its first rounds, reached -8.9 ps after routing
in round 5, held that through round 11, and ended when its thirteenth round
changed nothing (``tools/README.rst``, Log excerpts).

The 27 endpoints left under 0 are slot registers of the four transmit
queues and payload registers of the CRC stage. The worst (-9.0 ps) runs from
the data queue's spare count (``spare_at_2``) through the head select to
``slot_register[0].second[100]``, with both registers on one tap.

A rerun of the ECO stage on the same final layout, with its repair aiming at
+10 ps of setup in place of 0, ended at -28.8 ps (TNS -7.8 ns) once its
seventh round changed nothing, so the stage keeps its aim of 0.

Sign-off timing and electrical checks were run alone on this layout
(``signoff run signoff/isl_link.toml --only slack,electrical -j 8``, run
signoff-479-492debd, 105 minutes). Setup and hold are met in both modes at
every corner, and the slack check failed only on the open-item row for
slack, which asks to be removed once nothing fails under it. Sign-off
extracts the wires itself and reads the flow's worst path (-9.0 ps) at
+0.5 ps. Electrical failed on slew at SS::

   pass setup/func/SS | 0.000483 ns (at least 0), u_tx_path.u_tx_queue_data.spare_at_2[1]$_DFFE_PP_/QN to u_tx_path.u_tx_queue_data.slot_register[0].second[100]$_DFF_P_/D
   pass hold/func/FF | 0.007301 ns (at least 0), u_tx_path.u_tx_queue_data.slot_register[2].copy_0[81]$_DFF_P_/QN to u_tx_path.u_tx_queue_data.u_ram_high.u_macro/wd_in[81]
   fail pending/* | nothing fails under the pending row isl_link:slack: remove the row
   fail slew/func/SS | 9 pins over; worst rebuffer63631/A 0.3543 ns (at most 0.32), rebuffer63630/A 0.3543 ns (at most 0.32)
   fail slew/shift/SS | 9 pins over; worst rebuffer63631/A 0.3543 ns (at most 0.32), rebuffer63630/A 0.3543 ns (at most 0.32)
   SIGNOFF FAIL isl_link (not signed off): 0 passed; failed: slack, electrical

The two worst pins are the inputs of two inverters on one 143 um net of an
inverter chain, driven by an inverter of the regular threshold. The ECO
stage's own electrical report shows them too, although its repair's last
round had counted no pin over a limit. Why the repair's reading missed them
was not traced, and no project check fails on that report.

Checks run on this layout: the tree, routing and ECO stages' checks in both
modes, the placement's checks, the project's clock check and Gray pointer
report on the routing and ECO stages, the equivalence of the synthesized
netlist with the RTL and of the routed netlist with the synthesized one, the
scan and reset simulations, the early sign-off run, the sign-off bench,
coverage and mutant checks, and the hand-off views (``make handoff``,
handoff-479-492debd), all passing with the open items listed.
