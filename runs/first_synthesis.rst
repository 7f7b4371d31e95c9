First synthesis
===============

The full-size RTL (16 lanes, 20 SRAMs) was synthesized flat at the real
677.9 ps core clock on the SS libraries, LVT and RVT, with registers kept as
written. Run ``synth-d894600`` gave 111,429 cells, and the same flow on commit
``0f6cdd2`` (80 scan chains) gave:

.. code-block:: text

   total        109553
   flops        36413
   clock_gates  460
   macros       20
   LVT          8666 (7.9%)
   RVT          100867 (92.1%)
   estimate     [FLOW-040] 109553 cells, 36413 of them registers, area 48716.1;
                the clock of 678 ps is missed by 362 ps

Lane count
----------

Sign-off fits about 110,000 synthesized cells in one level on ASAP7, and the
lane count may go below 16 only if synthesis gives more. At 109,553 cells the
block fits, so ``LANES`` stays at 16, the planned value.

A third of the cells are flops. Most of them are the 64 x 448-bit head and
staging registers of the eight queues and the 512-bit frame registers, which
the throughput needs.

Outline
-------

Cells and macros take 52,352 um^2 at the floorplan. The *Design plan*
(Floorplan) sizes W from W = sqrt(12 A / (5 x 0.62)). The floorplan stage
reports the width for 62% as 450.2 um, so W is rounded up to the next multiple
of 12.96 um, 453.6 um, with H = 226.8 um.
