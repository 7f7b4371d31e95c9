First global routing
====================

Run ``route-450-0f6cdd2`` took the clock tree database of the first full-size
netlist (450 x 225 um, 187,171 cells, 70.2% of the L) into global routing on
M2 to M7 with a layer adjustment of 0.25. The router stopped with GRT-0116:

.. code-block:: text

   [WARNING GRT-9012] 35% of the die asks for more than detailed routing can
   fill, up to 320% near (144.8, 167.6) um.
   [WARNING GRT-1285] 4997 nets must cross the edge of the area from
   (0.0, 0.0) to (96.3, 225.0) um, but at these settings the router counts
   4316 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The hot spot lies in the transmit queue bank of the north arm, and the
congested band runs from x = 100 to 200 um at every height. Both SRAM types
block M1 to M4 over their whole area, and the queue units stand flush, so
the bank is a wall of macros that east-west wires can cross only on M6,
which also carries power straps (SRAM blockages as their LEF views give them). Each transmit queue's logic is larger
than its 14 um channel, so it spreads over the bank, and the four 896-bit
head windows and the ingress buses cross it.

The route stage now stops with an error on any global-route overflow and
reports it, and CI stops after the clock tree stage until global routing
passes. Spreading the queue units over their regions, a wider outline and a
region for the transmit CRC are the next steps; none of them has been run on
main yet.
