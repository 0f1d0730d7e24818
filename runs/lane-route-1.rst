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

Two more passes followed. The second frees ``scan_en`` and ``scan_mode`` from the functional case
analysis during repair, so that the scan enable net is buffered (47 buffers), and builds the tree
without dummy loads, which had no parasitics and failed the project's own clock tree check. It
left 13 pins over the slew limit at SS, worst 0.34 ns. The third keeps 20% of slew and capacitance
margin in the repair after global routing, because the extracted slews read up to 6% over the
global-route estimate. Synthesis had left a BUFx2 on each module's clock input (11 in all), which
split the trees and gave about 155 ps of rxclk skew; the tree stage removes them first.

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - rxclk insertion and skew at SS (ps)
     - core_clk insertion and skew at SS (ps)
     - signoff electrical
   * - first
     - +64.4
     - +6.3
     - 227.0 and 25.3
     - 124.5 and 39.5
     - 2,757 pins over
   * - second
     - +51.5
     - +7.9
     - 227.1 and 28.7
     - 126.2 and 39.6
     - 13 pins over, worst 0.34 ns
   * - third
     - +149.1
     - +7.7
     - 227 and 28
     - 127 and 40
     - passes

On the third pass the sign-off command's checks placement, grid, routing, slack, clocks,
electrical, sdc, constrained and exceptions pass (setup +148 ps at SS, hold +7.7 ps at FF, clock
slew 39.1 ps against 60, port skew 35.3 ps, 0 router violations), and macros and antenna have
nothing to judge. The project's own clock tree check passes at both corners in both modes. The
hold margin of 7.7 ps is thin against the 4 to 6 ps that flat timing is known to lose. The lane's
views for the top are still written from the placed database with ideal clocks, so the top does
not yet see the lane's 127 ps of core_clk insertion. Not run: DRC, LVS, power, IR, equivalence,
gate-level simulation and the top.
