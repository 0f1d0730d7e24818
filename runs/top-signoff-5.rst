=============
top-signoff-5
=============

The whole sign-off run of the top (``signoff run signoff/rxpcs.toml --record``, sign-off command
1.6d) on the finished layout of run top-close-4 (the retouch stage's fifth run, finished by
``make top-final``), with the lane views of run lane-route-2. It took 31 minutes and ended, with
the pending rows as they stood before this run:

.. code-block:: text

   SIGNOFF FAIL rxpcs (not signed off): 23 passed; failed: drc, lvs, slack, clocks; open: routing, electrical

slack and clocks failed only on their stale pending rows (``rxpcs:slack``, ``rxpcs:clocks``), under
which nothing fails, and both rows are removed. drc and lvs failed on new items, which now stand in
``signoff/pending``. The figures went to ``runs/signoff.csv``.

A first whole run on the layout of the stage's fourth run had read the same slack and clocks
results, 4 shorts at lvs and the same 12 slew pins; it was stopped before its drc and routing
checks once the fifth run was better, and is not recorded.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock, size, design, structure, equiv, rtl, bench, gatesim, coverage, mutants
     - pass
     - 24 of 24 bench runs on the RTL and on the synthesized and final netlists; mutants 2 of 2
       items (one survivor listed by the command: ``rtl/top_synsum_weight.v:24``,
       ``u_synsum.u_weight_four.weighted[88]`` inverted)
   * - crossings, placement, grid, macros, corners, parasitics, power, constrained, exceptions,
       sdc, levels, goals
     - pass
     - power 107.59 mW (with each lane at its own 3.381 mW)
   * - slack
     - pass but for the stale row
     - setup +7.96 ps at SS (``u_readout.chien_beat_valid`` to ``u_chien.root[27]``), hold +10.0
       ps at FF (``u_ring.u_snapshot.timer[4]`` to ``timer[6]``/SI), both modes; output hold
       +32.8 ps at FF; run top-signoff-4: setup -22.2 ps, hold -6.7 ps
   * - clocks
     - pass but for the stale row
     - clock pin slew 49.5 ps at TT (limit 60) on 9,498 pins, none over (run top-signoff-4: 121.0
       ps on 11 pins); core_clk port register skew 21.6 ps at SS (limit 50)
   * - ir
     - pass
     - VDD 1.58%, VSS 1.37% against 2.5%, worst at ``u_sram3``
   * - electrical
     - open
     - capacitance: no pin over (worst 15.3 fF against 23.04); slew: 12 pins over at SS, 7 at TT
       and FF, worst ``u_synsum._46751_/A`` 366.2 ps against 320 (run top-signoff-4: 64 slew and 17
       capacitance pins)
   * - routing
     - open
     - one M2 short, ``net13172`` to ``u_pipe7.out_blk_data[24]`` at (265.748, 103.869) um, at the
       notch's inner corner
   * - lvs
     - fail (now pending)
     - 6 of 7 items: the same short, ``net13172`` to the inside of ``u_pipe7.out_blk_data[24]``
   * - drc
     - fail (now pending)
     - rule M6.W.3 twice, at (211.48, 96.98) and (210.94, 96.98) um, on 159 of the die's 792
       windows: both ends of a 0.544 um piece of the core_clk trunk net
       ``clock_trunk_west_3_net`` on M6 at its non-default width of twice the minimum (read in the
       finished database); run top-signoff-4 had no marker in its windows. A second run of the
       check alone with another draw of windows (``--only drc --seed 2``, own ``--out``) read the
       same two markers and no other (SIGNOFF PARTIAL, drc open under its new pending row)

What stays open
---------------

The short and the M6 width rule are on nets that this layout's last stages did not all route:
``net13172`` was routed again by the retouch stage's cleanup rounds and kept the short; the trunk
net was not among the nets that the retouch stage routed, and whether the closing round routed it
again was not read. The 12 slew pins lie outside the box that the retouch stage keeps untouched at
the notch's corner; its repair found 13 slew violations and resized one cell, and why it added no
buffer for the others was not read.
