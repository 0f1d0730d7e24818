======================================
lane-place-1 and lane-place-2 (placed)
======================================

The lane partition at EB_DEPTH 16 was taken through synthesis, floorplan, scan flop swap, power
grid, global placement, scan stitching, repair and detailed placement (``make lane-place``).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - rxclk WNS (ps)
     - core_clk WNS (ps)
     - ring_clk WNS (ps)
     - LVT / RVT / SLVT
   * - lane-place-1
     - 15,695
     - 2,420.1
     - +917.8
     - +173.7
     - +4,532.1
     - 36.0% / 57.9% / 6.1%
   * - lane-place-2
     - 15,706
     - 2,420.7
     - +895.8
     - +159.7
     - +4,529.7
     - 36.0% / 57.9% / 6.1%

lane-place-2 follows the fix of the snapshot's clear detector after a counter-domain reset,
which added a few cells. The cell area fills 57.2% of the 46 x 92 um partition, so the
planned 58% holds at EB_DEPTH 16. The worst core_clk path is the elastic buffer's read
multiplexer into its read register. Synthesis takes 24 s, the stages up to placement about
three minutes at six threads.

The counts per unit (cells): gearbox 1,952, syndrome 3,595, descrambler 2,121, elastic buffer
2,873, syndrome FIFO 2,128, ring node 2,408, clock monitor 60. Taps (841) are not counted.

Not run: clock tree, routing, extraction. Hold is not judged with ideal clocks.
