=========
release-7
=========

A release run on the RTL with the clock monitor's core side cleared by the lane's rx reset alone
(commit 2402523): ``make -j2 signoff SIGNOFF_OPTIONS=--record`` in a clean clone of the repository
at commit 2402523, with its ``build/`` an empty folder, on a machine with no earlier build folder
(15 cores of 2.0 GHz, 47 GB). The trim stage of commit 63b244f was pulled into the clone while the
top's early stages ran; the run never reached it. The machine took about twice as long as the one
of run release-6 for every stage, and the working session ended while the top's detailed routing
ran, so the top of this run has no database after global routing and no sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages and their times (s)
   * - ``rxpcs_lane``
     - floorplan 24, scan 21, pdn 38, global 111, stitch 20, place 47, cts 89, route 1,644
       (0 violations), finish 63, views 19 / 18 / 18
   * - ``rxpcs``
     - synth 185, floorplan 23, scan 21, pdn 113, global 2,083, stitch 24, place 435, cts 841,
       route not finished (started about 2 h 20 min before the session ended)

Lane
----

The lane's sign-off beside the top's stages (the bench of commit 2402523, without the tests of
the realignment after ``rst_core_n`` alone): SIGNOFF PASS, 26 checks (``lock`` and ``record`` not
applicable in the clone): setup +185.3 ps at SS, hold +7.95 ps at FF, 15,565 synthesized cells,
3.3759 mW, 3,959.8 um2 of die, lines 98.8% and branches 98.3% by the design's own bench, mutants
27 of 30 (survivors 19, 24 and 27; 83.3% by the design's own bench alone) and 20 of 20 in control,
drc on 36 of the deck's 45 windows.

Top
---

The clock tree stage found 704 setup and 309 hold endpoints to repair and inserted 170 hold
buffers. Global route without overflow (21.11% of the tracks, 838,012 um of wire, 7 min 27 s).
The first detailed pass ended about 1 h 40 min after the route stage began; the second stood at
30% with 17,858 violations when the session ended. Nothing of the top was read after that.

What it showed
--------------

The chain from a clean clone needs about 10 h on a machine of this speed, longer than one working
session, so a release run there finishes only where its build folder survives into the next
session. The release run that follows it (release-8) starts again from a clean clone.
