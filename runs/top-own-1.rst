=========
top-own-1
=========

The project's own checks on the closure layout of run top-route-3, with the nets renamed apart from
their buffers: the finished top (``final.odb`` and ``final.v``), the netlists, parasitics and
workload activity that the sign-off command wrote for it in run top-signoff-3, and the lane of run
lane-signoff-2. Each line of the ``signoff-own`` target was run on its own, with one to four
threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - Gray pointer spread and delay, SS
     - 13.8 ps, 105.7 ps (16 buses, two a lane)
     - 150 ps, 1.0 ns
     - fail, one driver without parasitics
   * - the same, FF
     - 7.5 ps, 54.6 ps
     - 150 ps, 1.0 ns
     - fail, the same driver
   * - power at SS from the workload
     - 101.72 mW: top cells 10.40, lanes 23.16, SRAMs 68.15 (44.15 Liberty and 24 allowed)
     - none
     - fail, the same driver
   * - latency, last block at the pins to first corrected block out
     - 44 cycles (x8), 43 (x8 skewed), 42 (x4 and x1) on the RTL, synthesized and final netlists
     - 60
     - pass, once the bench logs of a bench-only run were added
   * - ``core_clk`` across the hierarchy, SS
     - skew 86.4 ps, insertion 566.6 ps (11,894 sinks)
     - 100 ps, 600 ps
     - fail, the same driver
   * - the same, FF
     - skew 77.3 ps, insertion 371.6 ps
     - 100 ps, 600 ps
     - fail, the same driver
   * - each rxclk
     - skew 28.7 ps, insertion 232.3 ps at SS
     - 80 ps, 350 ps
     - pass in figure
   * - flat timing, func, SS
     - setup -28.1 ps on ``core_clk`` (8 endpoints)
     - 0
     - fail
   * - flat timing, func and shift, FF
     - hold -26.3 ps on ``core_clk`` (180 endpoints), -19.6 ps on ``ring_clk`` (10)
     - 0
     - fail
   * - Vt share
     - SLVT 6.1% of 205,468 cells
     - 35%
     - pass
   * - scan shift, every chain of both levels
     - 29 top chains and 3 lane chains, no mismatch
     - none
     - pass
   * - four-state after reset
     - no unknown control output on the RTL or the netlists
     - none
     - pass
   * - floorplan, lane as stitched and finished top
     - 57.4% at stitching, widest channel 11.94 um
     - 58%, 12 um
     - pass

The driver without parasitics is ``clock_trunk_www/Y``, whose net ``clock_trunk_www`` is open at
the pin of ``clock_lane_u_lane0_pad142`` (rows ``rxpcs:routing`` and ``rxpcs:lvs``). Every timing
session of ours fails on such a driver, so its figures above are read from the same sessions but
do not pass.

Port budgets in the flat session
--------------------------------

The flat session first read a ``ring_clk`` hold miss of -133.6 ps at ``scan_out[28]``. The top's
constraints take their port budgets from the mean clock arrival at the registers, and in the
flat session that mean took the lanes' registers too (290 ps at FF instead of the top's 94 ps).
``signoff/own/load_design.tcl`` now hides the lanes' registers from that mean while the top's
constraints are read, as the top sees them with the lanes as macros. The miss went to +78.3 ps,
and three lanes' first ring-chain flops then missed hold from ``scan_in[3l+2]`` by up to 19.6 ps.

Flat timing against the lanes' views
------------------------------------

Every path across a lane's edge (1,537 pins at FF, 1,513 at SS) was timed flat and at the top with
the lane's views, both on the same parasitics. The views read hold up to 4.3 ps better than flat
on the ring hops into lane 0, 9.5 ps on lane outputs into the top at FF, and 21.1 ps on
``pma_data`` (which has 118 ps to spare), and setup up to 20.4 ps better on lane outputs at SS. The
view holds one hold value a pin and the late clock-to-output, so it cannot see part of the lane's
internal spread. Of the 180 failing ``core_clk`` hold endpoints only four cross a lane's edge; the
other 176 lie inside the top and read the same both ways.

Two causes in the layout came from this comparison. The top's ``ring_clk`` registers hung on one
buffer beside the root, about 194 ps at SS before the lanes' ring registers, so the ring hops into
lane 0 needed that much hold repair; the clock tree stage now pads that buffer to the lanes'
register arrival. The lanes' views carry no slew limit on their pins, so repair left the scan
input of lane 6 at 1.2 ns of slew; the eco stage now holds every net to the kit's 320 ps.

Not run
-------

Shift-mode timing at TT, and any check on a layout later than run top-route-3.
