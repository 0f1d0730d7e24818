=========
top-own-3
=========

The project's own checks on the finished layout of run top-close-4, read from the netlists,
parasitics, bench logs and workload activity that the sign-off command wrote in run
top-signoff-5, and from the lane of run lane-signoff-2. Each line of the ``signoff-own`` target
ran on its own, four at a time with two threads each.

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
     - 102.07 mW: top cells 10.75 (74,417 cells), lanes 23.17, SRAMs 68.15 (with 3 mW each
       allowed)
     - none
     - pass (estimate)
   * - latency, last block at the pins to first corrected block out
     - 44 (x8), 43 (x8 skewed), 42 (x4), 42 (x1) on the RTL, synthesized and final netlists
     - 60 cycles
     - pass
   * - ``core_clk`` across the hierarchy, SS, func
     - skew 105.4 ps, insertion 613.3 ps (top registers 507.9 to 613.3 ps, lanes' registers
       538.3 to 566.2 ps, SRAM pins 545.6 to 555.4 ps)
     - 100 ps, 600 ps
     - fail
   * - the same in shift, and both modes at FF
     - within the limits; rxclk skew 28.7 ps and insertion 232.3 ps at SS, 20.2 ps and 136.2 ps
       at FF
     - 100 ps, 600 ps; 80 ps, 350 ps
     - pass
   * - flat timing, func and shift, SS and FF
     - ``core_clk`` setup +8.0 ps at SS, hold +8.0 ps at FF; ``ring_clk`` hold +9.2 ps at FF;
       every rxclk met (run top-own-2: setup -22.2 ps, hold -6.7 ps)
     - 0
     - pass
   * - Vt share (SLVT cells)
     - 6.4% of all cells
     - 35%
     - pass

Scan shift through every chain of both levels (29 chains at the top, 9,498 flops), four-state
after reset on the RTL and the netlists (1,000 core cycles and 100 ring cycles, no unknown control
bit), and the floorplan checks (lane as stitched; finished top: 16 macros, widest channel 11.94 um,
nothing in the notch, 29 chains) pass. Each line took 1 to 231 s.

The one miss is the ``core_clk`` tree at SS in func: the latest top registers are clocked at
613.3 ps and the earliest at 507.9 ps. The trees were built in run top-route-4 (610.8 ps and 107.5
ps in run top-own-2); the closing round moved 12 leaf buffers and the retouch stage added two delay
cells at registers, and neither built the trees again. The flat timing passes with these arrivals.
