=========
top-own-4
=========

The project's own checks on the finished layout of run top-close-5, read from the netlists,
parasitics, bench logs and workload activity that the sign-off command wrote in run
top-signoff-6, and from the lane of run lane-signoff-2. Each line of the ``signoff-own`` target
ran on its own, four at a time with two threads each; every line ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - Gray pointer spread and delay (16 buses, two a lane, flat)
     - 13.8 ps and 105.7 ps at SS, 7.5 ps and 54.6 ps at FF
     - 150 ps, 1.0 ns
     - pass
   * - power at SS from the workload
     - 102.08 mW: top cells 10.76 (74,422 cells), lanes 23.17, SRAMs 68.15 (with 3 mW each
       allowed)
     - none
     - pass (estimate)
   * - latency, last block at the pins to first corrected block out
     - 44 (x8), 43 (x8 skewed), 42 (x4), 42 (x1) on the RTL, synthesized and final netlists
     - 60 cycles
     - pass
   * - ``core_clk`` across the hierarchy, SS, func
     - skew 91.1 ps, insertion 599.2 ps (top registers 508.1 to 599.2 ps, the latest
       ``u_assemble2.syn_data[102]``; lanes' registers 540.8 to 569.7 ps; SRAM pins 549.0 to
       555.6 ps); run top-own-3: 105.4 ps and 613.3 ps
     - 100 ps, 600 ps
     - pass
   * - ``core_clk`` at FF, func; rxclk
     - skew 64.3 ps, insertion 380.3 ps; rxclk skew 28.7 ps and insertion 232.3 ps at SS, 20.2 ps
       and 136.2 ps at FF
     - 100 ps, 600 ps; 80 ps, 350 ps
     - pass
   * - flat timing, func and shift, SS and FF
     - ``core_clk`` setup +8.0 ps at SS, hold +6.9 ps at FF; ``ring_clk`` hold +9.2 ps at FF;
       every rxclk met (run top-own-3: hold +8.0 ps)
     - 0
     - pass
   * - Vt share (SLVT cells)
     - 6.4% of all cells
     - 35%
     - pass

The clock tree script reads skew and insertion in func mode; its shift-mode runs check clock slew
against the shift constraints, which set no limit, so they judge nothing there. Scan shift through
every chain of both levels (29 chains at the top), four-state after reset on the RTL and the
netlists (1,000 core cycles and 100 ring cycles, no unknown control bit), and the floorplan checks
(lane as stitched; finished top: 16 macros, widest channel 11.94 um, nothing in the notch) pass.
Each line took 1 to 217 s.

The core_clk insertion delay passes by 0.8 ps. A session on run top-signoff-5's netlist and
parasitics with the mend stage's cells replaced (its record, run top-close-5) had read 595.1 ps,
with ``u_assemble2``'s registers at 594.2 to 595.1 ps; on the finished layout they arrive at up to
599.2 ps. What moved them by 4 ps (the stage's routing, or the extraction of the trunk net with its
patch) was not read.
