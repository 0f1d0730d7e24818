===============
lane-signoff-3
===============

The lane partition rebuilt from its RTL by the committed flow in a clean clone of the repository
with an empty build folder (the lane part of release run release-2: synthesis to finished layout
and views, each corner's view in a session of its own), then signed by the whole sign-off
command in that clone: ``signoff run signoff/rxpcs_lane.toml --record``. The verdict is SIGNOFF
PASS, 26 checks passing; lock (no locked limits beside the clone), frozen, macros, antenna,
rebuilt, levels, faults and record not applicable (record: the 15 figures were written to
``runs/signoff.csv``, which now holds them).

Its layout is not that of run lane-route-2, which was built on 2026-12-25 with earlier versions
of seven flow scripts; it is the same layout as the lane of run release-1 (setup +184.5 ps, hold
+7.6 ps there too), so the lane's stages repeat at their pinned thread counts (6, and 12 for the
detailed route). Its detailed route ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-2
     - lane-signoff-3
   * - setup slack, func, SS (worst: an output to the top)
     - +156.3 ps
     - +184.5 ps
   * - hold slack, FF
     - +7.8 ps
     - +7.6 ps
   * - port register skew, core_clk, SS
     - 8.9 ps
     - 9.7 ps (at most 50)
   * - clock pin slew, TT
     - 29.0 ps
     - 34.7 ps (at most 60)
   * - slew, any corner
     - within 320 ps
     - 247.3 ps worst at SS (at most 320)
   * - power, workload run, TT
     - 3.381 mW
     - 3.370 mW
   * - static IR drop, VDD and VSS
     - 0.087% and 0.082%
     - 0.085% and 0.080% (at most 0.5%)
   * - DRC, LVS, routing
     - 0 markers, clean, 0 violations
     - 0 markers (36 of 45 windows), clean, 0 violations
   * - coverage, lines and branches
     - 99.57% / 99.11%
     - 99.57% / 99.11%
   * - mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20 (survivors 19, 25, 28)
   * - cells (size check, buffers and ties aside)
     - 14,176
     - 14,176
   * - cell area, wire length
     - 2,405.3 um², 70,301 um
     - 2,402.2 um², 70,265 um

The run took 898 s.
