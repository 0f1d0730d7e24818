=============
top-signoff-6
=============

The whole sign-off run of the top (``signoff run signoff/rxpcs.toml --record``, sign-off command
1.6d) on the finished layout of run top-close-5 (the mend stage, finished by ``make top-final``),
with the lane views of run lane-route-2. The pending rows ``rxpcs:routing``, ``rxpcs:drc``,
``rxpcs:lvs`` and ``rxpcs:electrical`` were removed before it. It took 27 minutes, with a second
tool session (a detailed route of 12 threads) on the machine for most of it, and ended:

.. code-block:: text

   SIGNOFF PASS rxpcs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures went to ``runs/signoff.csv``. It was run from the working build folder, in which the
top's stages up to the retouch stage come from earlier sessions (runs top-route-4, top-close-3 and
top-close-4), the lane's views from run lane-route-2, built with earlier versions of several flow
scripts; it is not the release run (``make signoff`` from a clean checkout, run release-1).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - lock, size, design, structure, equiv, rtl, bench, gatesim, coverage, crossings, placement,
       grid, macros, corners, parasitics, constrained, exceptions, sdc, levels, goals
     - 24 of 24 bench runs on the RTL and on the synthesized and final netlists
   * - mutants
     - 29 of 30 (limit 85%) and 20 of 20 in control (limit 70%); the survivor, as in run
       top-signoff-5: ``rtl/top_synsum_weight.v:24``, ``u_synsum.u_weight_four.weighted[88]``
       inverted
   * - slack
     - setup +7.96 ps at SS (``u_readout.chien_beat_valid`` to ``u_chien.root[27]``), hold +8.88
       ps at FF (``u_pipe4.u_assemble.syn_data[65]`` to ``syn_data[66]``/SI), both modes; output
       hold +31.0 ps at FF; output setup +360.8 ps at SS
   * - clocks
     - clock pin slew 48.3 ps at TT (limit 60) on 9,498 pins, worst at
       ``u_synsum.g_slot[0].sum[91]``; core_clk port register skew 22.7 ps at SS (limit 50), mean
       arrival 551 ps
   * - electrical
     - no pin over at any corner in either mode: slew worst 304 ps at SS (``u_synsum._45664_/B2``,
       limit 320; 366.2 ps and 12 pins over in run top-signoff-5), capacitance worst 15.3 fF (limit
       23.04)
   * - routing
     - 0 router violations, 0 shorts, 0 of 76,498 signal nets open; wire 695,619 um
   * - lvs
     - 0 shorts, 0 of 76,500 nets open, every port labelled (the kit has no LVS deck: metal and vias
       traced to the cells' pins)
   * - drc
     - 0 markers on 159 of the die's 792 windows (the deck's draw); 74,836 markers of 17 rules that
       stock blocks break too, not judged by the command
   * - ir
     - VDD 1.58%, VSS 1.37% against 2.5%, worst at ``u_sram3``
   * - power
     - 107.6 mW at TT on the workload (each lane at its own 3.381 mW)

The drc check alone was run again with three other draws of windows (``--only drc --seed 3``,
``--seed 4`` and ``--seed 5``, each with its own ``--out``): 0 markers on each draw's 159 windows
(SIGNOFF PARTIAL, drc passed). How far the four draws overlap was not read, and a run of the deck
over every window was not made.
