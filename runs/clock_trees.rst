Clock trees
===========

Run ``cts-450-0f6cdd2`` was the first clock tree stage. It reached core_clk
insertion of 770 ps and a skew of 245 ps (SRAM pins included), against the
limits of 380 ps and 60 ps. The causes found in the tree were:

- Trunk repeaters every 80 um, so the clock reached the root buffer 218 ps
  after the pin.
- Each SRAM clock pin (25 fF) hung on a net two or more levels up the tree,
  which slowed every leaf below it by up to 100 ps.
- The placer had left 402 of the 460 clock gates up to 200 um from their
  registers, so the trees below the gates spanned that distance, and the rest
  was padded to match.
- Gated trees were built without a skew limit.

The trunk repeaters are now 140 um apart, each gate is moved to the centre of
its loads before the trees are built, gated trees are built first with the
skew limit, and each SRAM clock pin has its own buffer, fed at the level that
gives an advance nearest to 30 ps. The stage writes ``clock_arrivals.txt``
with the late arrival of every register and SRAM clock pin at SS.

Run ``cts-453-7aa97c8`` (the pipelined RTL, 4 threads, 11 min 54 s):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ps)
     - Skew (ps)
     - Limit
   * - core_clk
     - 644.3
     - 94.8
     - 380 / 60
   * - rx_clk_0 to rx_clk_15
     - 167.1 to 213.7
     - 3.8 to 10.9
     - 380 / 60
   * - tx_clk
     - 407.4
     - 14.1
     - 380 / 60
   * - reg_clk
     - 160.5
     - 1.7
     - 380 / 60

The SRAM clock pins are 17.5 to 51.5 ps ahead of their flops. After repair,
setup WNS is -383.0 ps, TNS -108.1 ns, and hold WNS at FF is +1.2 ps, with
207,476 cells at 73.5% of the L.

The worst setup endpoints are now clock gate enables in the receive drain
(-383 ps). Their paths were not read in detail yet. A gate high in a deep tree
is clocked hundreds of picoseconds before the registers that drive its enable,
which would explain a loss of this size. core_clk's
trees below each branch are 8 to 10 levels deep, padded to match the largest
gated groups, whose registers are spread widely (the transmit CRC stage gate
alone clocks 1,584 registers over 238 x 170 um). Meeting 380 ps needs those
groups kept together, or a hand-built spine for each branch. Both stand open.

Run ``cts-453-1baf226`` (the latest build inputs, 8 threads, 657 s in the CI
sequence) gave core_clk insertion 620.2 ps and skew 73.1 ps, tx_clk 368.7 ps
and 17.7 ps, the receive lane clocks 155.1 to 189.1 ps with at most 9.5 ps of
skew, and reg_clk 169.9 ps and 0.6 ps. Setup WNS is -274.8 ps, worst in the
transmit queues, and hold WNS at FF is +1.1 ps, with 205,013 cells at 73.4%
of the L.

Gate copies and a level root
----------------------------

In run ``cts-453-1baf226`` the clock left the root buffer at 238 ps, the
transmit CRC stage gate (1,744 registers over 284 x 172 um) had 244 to 254 ps
of tree below it, and every branch was padded to match such gated trees, so
sinks ended 12 to 19 levels below the pin. Every clock gate whose registers
span more than 60 um or number more than 192 is now copied once per compact
group of its registers, each copy at its group's centre with the same enable.
The root moved level with the pin at (0.45 W, H/2), and the trunk and the
upper tree levels keep to M6 and M7. No gated tree is now deeper than two
levels or later than 85 ps below its gate.

On the 453.6 um outline this gave core_clk insertion 468.9 ps and skew
69.3 ps, and tx_clk 317.5 ps, with hold at FF +2.0 ps. On the current inputs,
run ``cts-479-7139a10`` (479.52 um, queue sides swapped), the stage reads
core_clk 430.7 to 505.9 ps, and the clock check, with the same wire
estimates, reads 447.9 to 523.7 ps (skew 75.8 ps) and tx_clk 416.6 ps. Setup
WNS after repair is -156.8 ps, partly at the enables of the gate copies, which
are clocked ahead of their registers. A balanced tree of large buffers from the
root to the gate copies is the next step.

Lane FIFOs in their slices
--------------------------

Once each transmit lane FIFO stood in its own slice above the receive strip
(``routing.rst``), the tx_clk sinks came back to the lane band. Run
``cts-479-626fdb0`` gives, by the clock check:

.. code-block:: text

   clock        sinks  srams    min_ps    max_ps   skew_ps
   core_clk     38208     20     439.2     516.7      77.4
   tx_clk         806      0     277.7     292.5      14.8
   rx_clk_10      327      0     132.6     143.9      11.3

tx_clk now meets 380 ps and 60 ps. core_clk still misses both, and setup
after the clock tree (-173.4 ps) is worst at the enables of the transmit CRC
stage gate's copies (``u_stage_gate.u_icg_copy_44``, -173.4 ps), which take
the clock ahead of their registers. The balanced tree to the gate copies was
not built in this round.
