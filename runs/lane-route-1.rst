============
lane-route-1
============

The lane partition (EB_DEPTH 8, run lane-place-3) was taken through the new clock tree, routing
and finishing stages (``make lane-final``): clock trees with clock wires on M5, timing repair
at both corners after the tree, global and detailed routing on M2 to M5, antenna repair, fill,
final database and GDS. Global routing ends with no overflow (31% of the M2 to M5 resources used). The first pass took 29 minutes of detailed routing; a second pass, with
the route settings changed, 18 minutes.

.. list-table::
   :header-rows: 1

   * - Pass
     - core_clk WNS at SS (ps)
     - rxclk WNS at SS (ps)
     - hold WNS at FF (ps)
     - rxclk skew and insertion at SS (ps)
     - core_clk skew and insertion at SS (ps)
     - DRC
     - antenna
   * - first
     - +64.4
     - +718.0
     - +6.3
     - 25.3 and 227.0
     - 39.5 and 124.5
     - 0
     - 0
   * - second
     - +51.5
     - +725.1
     - +7.9
     - 28.7 and 227.1
     - 39.6 and 126.2
     - 0
     - 0

These are the flow's own figures with parasitics from its own estimate. The rxclk tree meets the
specification's 80 ps of skew and 350 ps of insertion.

The sign-off command's layout and timing checks were run on the first pass (``signoff run
signoff/rxpcs_lane.toml --only placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,
constrained,exceptions``). Placement, macros, grid, routing (0 violations, 0 opens in 16,254 signal
nets), antenna, slack, clocks, sdc, constrained and exceptions pass, with setup slack of 271 ps at
SS and port-register skew of 36 ps on core_clk. Electrical fails::

    slew/func/SS  2757 pins over; worst u_descram.running[26]$_DFFE_PP_/SE 49.74 ns (at most 0.32)

The worst pins are scan enable inputs, and the count is close to the 2,714 scan flip-flops and
20 clock gates that the scan enable net reaches. The net is left unbuffered by the flow's repair
and needs a buffer tree before the next pass; the other pins over the limit were not listed. Not run: gatesim, equiv, rtl, structure, crossings, power, ir, drc, lvs, corners,
parasitics and the top.
