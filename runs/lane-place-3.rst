============================
lane-place-3 and top-place-3
============================

lane-place-2 and top-place-2 gave 191,300 placed cells for the block at EB_DEPTH 16, against
the 172,000 the block owner planned. EB_DEPTH may be any even value from 8 to 24, and a
synthesis of the lane alone at 8 gave 14,975 cells against 16,365, so 8 comes nearest. The
elastic buffer holds at most about four entries at the specified rates, and the bench passes
at 8.

The lane at 46 x 92 um was already at 60.1% at scan stitching, over the 58% of the
specification, and a smaller buffer would have left it well under. The partition was sized
again for the new cell area, 44.496 x 88.992 um, twice as tall as wide and on the 0.432 um grid
of the top's macro placement.

At the top, top-place-2 with the plan's 56 um leg spilled logic down the channels between the
lanes (top-place-2 picture), and the placer's routability estimate showed 14% of the routing
tiles overflowing. A trial with a 70 um leg kept the logic in the leg at -4.2 ps. The leg is
now 69.984 um, the die 432 x 174.96 um, and the lanes keep their 54 um pitch, so the channels
between them are 9.5 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Cells
     - Cell area (um2)
     - Utilization
     - core_clk WNS (ps)
     - rxclk WNS (ps)
   * - lane-place-2
     - lane, 46 x 92 um, EB_DEPTH 16
     - 15,706
     - 2,420.7
     - 60.1% at stitching
     - +159.7
     - +895.8
   * - lane-place-3
     - lane, 44.496 x 88.992 um, EB_DEPTH 8
     - 14,280
     - 2,129.6
     - 56.5% at stitching
     - +17.8
     - +918.8
   * - top-place-2
     - top, 56 um leg
     - 65,640
     - 9,254.1
     - logic in the lane channels
     - -6.1
     - +665.4
   * - top-place-3
     - top, 70 um leg
     - 65,436
     - 9,239.2
     - logic in the leg
     - -3.0
     - +706.4

The lane's core_clk margin fell from +159.7 to +17.8 ps in the smaller partition; its worst path
is the elastic buffer's read into its output register. The top's remaining two endpoints lie in
the Chien search, from a pool divider's inverse register into the mask register::

    Startpoint: u_chien.g_divider[4].u_divider.norm_inverse[3]$_DFF_P_
    Endpoint: u_chien.mask[133]$_DFF_P_

The block has 179,700 placed cells (8 x 14,280 + 65,436 with its 16 macros). Routing has not
been run, so the overflow figure is the placer's estimate only. top-place-3 ran on commit
cb10046.
