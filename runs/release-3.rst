=========
release-3
=========

A release run: ``make -j2 signoff SIGNOFF_OPTIONS=--record`` in a clean clone of the repository
with its ``build/`` a link to an empty folder, on a replaced machine (15 cores, 48 GB) with no
earlier build folder. It started at commit 7f7d6a5; commit ac5d9af (the route stage's detailed
passes bounded at pass 4) was pulled into the clone before the top's route began. The machine's
environment was restarted while the top's global placement ran, about 47 minutes into the run,
and every process and the build folder went with it. Nothing of the run but the figures below,
read from its stage logs while it ran, is left.

Stages run
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages and their times (s)
   * - ``rxpcs_lane``
     - synth 30, floorplan 16, scan 12, pdn 20, global 68, stitch 15, place 28, cts 50, route 744
       (0 violations), finish 41, views 15 / 14 / 13
   * - ``rxpcs``
     - synth 123, floorplan 20, scan 16, pdn 98; global placement running (its timing-driven
       repair on one thread) when the run was lost

The lane's sign-off (``signoff run signoff/rxpcs_lane.toml --record``, beside the top's stages)
gave SIGNOFF PASS with 26 checks passed and the figures of run lane-signoff-3 to the last digit:
setup +184.5 ps at SS, hold +7.6 ps at FF, 3.3696 mW, 15,583 cells after synthesis, die
3,959.8 um2. The lane's stages therefore repeat on a third replaced machine of the same kind.

What was not reached
--------------------

The top's placement, clock tree, route, the four eco stages, its finishing stage, its sign-off
and the project's own checks. The run is continued by run release-4 from an empty build folder.
