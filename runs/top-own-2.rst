=========
top-own-2
=========

The project's own checks on the finished layout of run top-route-4, read from the netlists,
parasitics, bench logs and workload activity that the sign-off command wrote in run
top-signoff-4, and from the lane of run lane-signoff-2. Each line of the ``signoff-own`` target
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
     - 102.06 mW: top cells 10.74 (74,227 cells), lanes 23.17 (2.89 each), SRAMs 68.15 (44.15 from
       the typical-only model and 3 mW each allowed)
     - none
     - pass (estimate)
   * - latency, last block at the pins to first corrected block out
     - 44 (x8), 43 (x8 skewed), 42 (x4), 42 (x1) on the RTL, synthesized and final netlists
     - 60 cycles
     - pass
   * - ``core_clk`` across the hierarchy, SS
     - skew 107.5 ps, insertion 610.8 ps
     - 100 ps, 600 ps
     - fail
   * - the same, FF, and both corners in shift
     - within the limits (rxclk skew 20.2 ps and insertion 136.2 ps at FF)
     - 100 ps, 600 ps; 80 ps, 350 ps
     - pass
   * - flat timing, func, SS and FF
     - ``core_clk`` setup -22.2 ps (4 endpoints), hold -6.7 ps (5); ``ring_clk`` hold +9.2 ps at FF
       (-19.6 ps in run top-own-1); every rxclk met
     - 0
     - fail
   * - flat timing, shift, SS
     - met everywhere
     - 0
     - pass

Scan shift through every chain of both levels (29 chains at the top), four-state after reset on
the RTL and the netlists, the floorplan checks (lane as stitched, 57.4%; finished top, 9,498 flops
on 29 chains) and the Vt share pass. The scan simulation first stopped on the ICGx4 that the eco
stage gave one gate copy, which its cell models lacked; with every ICG size modelled it passes.

The ``core_clk`` misses are those of the sign-off command's slack check (run top-signoff-4): the
eco stage repaired with the nets of the gate copies that it moved unextracted. The skew and
insertion at SS come from the same registers.
