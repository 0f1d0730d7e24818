=============
top-signoff-4
=============

The whole sign-off run of the top (``signoff run signoff/rxpcs.toml``) on the finished layout of
run top-route-4, with the lane views of run lane-route-2. It took 25 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL rxpcs (not signed off): 24 passed; failed: lvs, record; open: routing, slack, clocks, electrical

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock, size, design, structure, equiv, rtl
     - pass
     - rtl proves every register of the finished top against the RTL (it failed on 1,121 of 9,486
       in run top-signoff-3)
   * - bench, gatesim, coverage, mutants
     - pass
     - 24 of 24 bench runs on the RTL and on the synthesized and final netlists
   * - crossings, placement, grid, macros, corners, parasitics, power
     - pass
     - every net extracted
   * - ir
     - pass
     - VDD 1.59%, VSS 1.37% against 2.5% (3.0% in run top-signoff-3)
   * - drc
     - pass
     - no marker
   * - lvs
     - pass in figure
     - fails only on its stale pending row, which is removed
   * - routing
     - open
     - one M2 spacing marker at (269.994, 113.481) um between ``net13384`` and the notch's routing
       blockage; the open trunk net of runs top-signoff-2 and -3 is gone
   * - clocks
     - open
     - port register skew passes; clock pin slew 121.0 ps at TT on 11 of 9,498 pins (worst
       ``u_synsum.sum_mask[54]``), against 60 ps
   * - sdc, goals, levels
     - pass
     -
   * - record
     - fail, then written
     - runs/signoff.csv held the figures of an earlier run and no ``power_mw``; the repeat below
       wrote them
   * - slack
     - open
     - setup -22.2 ps at SS on 4 endpoints (``u_pipe7.out_blk_lock_lost`` to
       ``u_deskew.lanes_ready``), hold -6.7 ps at FF on 5
       (``u_synsum.g_slot[4].sum[22]`` to ``u_synsum.g_slot[0].sum[22]/SI``)
   * - electrical
     - open
     - 64 pins over the slew limit at SS, the worst 7.5 ns at the 12 buffers on the one TIEHI
       net; 17 drivers over their capacitance limit (``wire20561/Y`` at 54.1 fF against 23.04 fF)

Causes
------

The slack misses lie at registers of ``u_synsum.g_slot`` and their neighbours, whose clock gates
the eco stage moved. The stage repaired with those gates' nets unextracted (run top-route-4), so
it read their registers' clocks without wire. A second eco round with every net extracted should
close them; it was not run.

The TIEHI net is one cell (Yosys ``hilomap -singleton``) that drives 12 port buffers across the
leg; repair does not buffer a tie net. The capacitance misses are on buffers that the eco stage's
repair inserted for the 320 ps slew limit, sized for the estimate and then routed longer. Neither
was read in run top-signoff-3, whose electrical check stopped at the open trunk net.

The slowest clock pin hangs on a leaf buffer of ``clock_free_3_strip_1`` that drives ten registers
through 21 fF of wire (29 ps of wire delay and 98 ps of slew at the far pin at TT, read on the
layout before the eco stage). The smaller leaf clusters of this run did not bound that wire; where
those registers were placed was not read.

The run was repeated with ``--record`` once lvs's stale pending row had gone. It wrote the figures
to runs/signoff.csv and ended ``SIGNOFF OPEN rxpcs (not signed off): 25 passed; open: routing,
slack, clocks, electrical``, with the same figures as above.
