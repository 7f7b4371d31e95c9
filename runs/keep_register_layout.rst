Keep register layout and exact extraction in the ECO repair
===========================================================

The RTL of ``2a02158`` (the data queue's keep register, ``transmit_rate.rst``)
was laid out with the flow of ``f9a10cb`` (runs ``*-479-f9a10cb``, 8
threads). Synthesis gave 139,144 cells, 532 more than the RTL of ``8e50c1f``,
which is about what the keep register's 448 flops and their select add.

Slew misses of the ECO stage
----------------------------

On eco-479-492debd sign-off read nine pins over the 320 ps slew limit at SS
(signoff-479-492debd), the worst two at 354 ps on the inputs of two inverters
on one 143 um net. The ECO stage's own electrical report listed them, but its
repair had counted no pin over a limit in its last round. The repair rounds
extract the routed wires selectively by default: only the clocks, the nets
near the worst slack or a limit and a sample are priced exactly, and the rest
quickly. That long net of the inverter chain was among the rest, so the
rounds never saw its slew, while the stage's last extraction and sign-off,
which price every net, did. The tool hook that runs the rounds now asks for
exact extraction in every round (``tools/README.rst``). The stage's first
report read -66.5 ps of setup, and the rounds with exact extraction read
-77.8 ps at their start.

The ECO stage of ``07e845e`` (hook with exact extraction, 1800 s for the
rounds' router calls) was first run on the final stage of the previous layout
(final-479-492debd), to judge the hook alone:

.. list-table::
   :header-rows: 1

   * - ECO stage on final-479-492debd
     - eco-479-492debd (selective)
     - ECO of ``07e845e`` (exact)
   * - Rounds' first reading: setup, pins at or over limits
     - not kept
     - -77.8 ps, 33
   * - Rounds kept, last reading
     - 6, -8.9 ps, no pin at or over a limit
     - 11, -4.3 ps, no pin at or over a limit
   * - Setup WNS / TNS, hold (stage report)
     - -9.0 / -37.8, +10.1
     - -4.6 / -25.3, +10.1
   * - Electrical report (slew, load, fanout violators)
     - 9 pins over the slew limit
     - none
   * - ``core_clk`` insertion / skew
     - 428.9 / 56.2
     - 429.1 / 56.3
   * - Router violations, cells
     - 0, 206,613
     - 0, 206,439
   * - Wall time of the stage
     - not recorded
     - 44.7 min

Its round 16 found the 1800 s of router time spent and was undone, so the
rounds' router calls now share 2700 s (``eco.tcl``).

Layout of record
----------------

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - eco-479-23b20e5 and its stages
     - 492debd
     - f9a10cb
   * - Placement, setup WNS / TNS (ps)
     - -14.9 / -217
     - -32.5 / -718
     - -71.3 / -4,265
   * - Clock tree, setup WNS / TNS, hold (ps)
     - -28.3 / -2,021, +4.6
     - -19.9 / -453, +10.0
     - -35.8 / -37, +10.0
   * - Clock tree, ``core_clk`` insertion / skew (ps)
     - 
     - 411.1 / 59.7
     - 405.3 / 60.3
   * - Global route, congested gcells
     - 1,664
     - 2,064
     - 1,974
   * - Routing stage, setup WNS / TNS, hold (ps)
     - -52.2 / -967, +7.9
     - -66.5 / -7,598, +2.4
     - -150.2 / -566, +7.9
   * - Router, one call (s), violations
     - 351, 0
     - 420, 0
     - 370, 0
   * - Routing stage, ``core_clk`` insertion / skew (ps)
     - 447.7 / 85.9
     - 468.8 / 96.1
     - 444.8 / 68.8
   * - ECO stage, setup WNS / TNS, hold (ps)
     - +0.4 / 0, +10.0
     - -9.0 / -38, +10.1
     - -6.3 / -6, +10.1
   * - ECO stage, ``core_clk`` insertion / skew (ps)
     - 447.8 / 85.9
     - 428.9 / 56.2
     - 422.2 / 52.7
   * - ECO stage, ``tx_clk`` insertion / skew (ps)
     - 300.7 / 45.8
     - 297.1 / 33.0
     - 295.5 / 33.8
   * - ECO stage, worst ``rx_clk_i`` insertion / skew (ps)
     - 
     - 133.0 / 10.2
     - 136.5 / 8.6
   * - ECO stage, electrical report
     - 
     - 9 pins over the slew limit
     - none
   * - ECO stage, router violations, cells
     - 0, 200,909
     - 0, 206,613
     - 0, 203,381

Placement read -71.3 ps, against -32.5 ps before, at a Gray pointer bit of
lane 10 (under the flow's own bound), the CRC stage and the receive drain,
so the placement moved across the whole block rather than at the data
queue, whose worst endpoint read -56.8 ps. The tree stage left 15 endpoints
under 0. After routing, 7 slot registers of the request queue and 8 of the
probe queue read up to -150.2 ps: their SRAM read data (``rd_out``) runs
unbuffered some 300 um east to a head register in the leg. The ECO stage's
first step, which routes late nets again on faster layers, took that to -9.3
ps, its first repair round to -6.2 ps, and three more rounds were undone.

The one endpoint left under 0 was the port ``fab_tx_credit_rsp[0]`` (-6.3
ps). The response queue's credit register sits at x = 213 um among the other
credit registers, and its output crosses to the fabric pins on the west edge
through eleven inverters. Its input had 158 ps of slack and its output 30.8
ps of hold. Sign-off read the same port at +26.7 ps (signoff-479-f9a10cb,
below), so the flow's reading of that port is the stricter one here.

The ECO stage's cluster balance took ``core_clk`` skew from 68.8 to 52.7 ps,
under the 56.2 ps of eco-479-492debd and the 60 ps of the specification,
and its insertion to 422.2 ps, still 42.2 ps over the 380 ps.

Late output register and the repair's aim
-----------------------------------------

The repair can buffer a port's path but cannot shorten it. After the repair
rounds, the ECO stage now moves the clock pin of a core_clk register that
still misses a fabric output, and has at least 60 ps at its D pin and 20 ps
of hold at its outputs, from its leaf buffer to the cluster net above it,
about 30 ps earlier at SS. That arrival lies inside the clusters' spread,
so skew does not grow. A placement that keeps the credit registers near
their pins was not tried.

In a scratch session on eco-479-f9a10cb (the move, the last route and
extraction) the port read +26.4 ps, the register's output hold +16.5 ps, its
D pin +131.8 ps and its scan input hold +36.6 ps. The ECO stage of
``3ef9110`` then made the same rounds as before, moved that one register and
ended at +0.2 ps, at a clock gate enable of the response queue. With the
rounds aiming 3 ps above 0 (``e88ca6d``) its one kept round changed other
cells and the stage ended at +3.3 ps:

.. list-table::
   :header-rows: 1

   * - ECO stage on final-479-f9a10cb
     - f9a10cb
     - 3ef9110
     - e88ca6d
   * - Setup WNS / TNS, hold (ps)
     - -6.3 / -6.3, +10.1
     - +0.2 / 0, +10.1
     - +3.3 / 0, +10.1
   * - Registers moved above their leaf
     - 
     - 1
     - 1
   * - ``core_clk`` insertion / skew (ps)
     - 422.2 / 52.7
     - 422.2 / 52.7
     - 422.2 / 52.6
   * - ``tx_clk`` insertion / skew (ps)
     - 295.5 / 33.8
     - 299.3 / 38.2
     - 300.1 / 39.2
   * - Electrical report, router violations
     - none, 0
     - none, 0
     - none, 0
   * - Cells, area (um^2)
     - 203,381, 63,622.0
     - 203,381, 63,622.0
     - 203,388, 63,623.5
   * - Wall time of the stage (8 threads)
     - 12 min
     - 10.8 min
     - 14.4 min with the GDS

The aim was first set by hand on a copy of the build and then run from the
commit in the build itself, with the same figures. eco-479-e88ca6d is the
layout of record.

Sign-off
--------

Both ECO layouts were judged by sign-off's timing and electrical checks
alone (``runs/signoff_run.rst``):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS / hold at FF (ps)
     - ``fab_tx_credit_rsp[0]`` at SS (ps)
     - Slew and load
   * - signoff-479-492debd
     - +0.5 / +7.3
     - 
     - nine pins over the slew limit at SS (354.3 ps)
   * - signoff-479-f9a10cb
     - +3.7 / +6.0
     - +26.7
     - pass, worst slew 292.4 ps
   * - signoff-479-e88ca6d
     - +3.6 / +6.2
     - above +40.2 (not the worst output)
     - pass, worst slew 293.9 ps

DRC, LVS, IR drop, power and the clock check were not run on these layouts.
