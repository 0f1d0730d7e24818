=========
release-5
=========

A release run on the RTL with the three mends of commit 4ec42b4 (skew limit min(32, 5M - 1)
rows, lanes start only on a marker entry with bits 3 and 4 set, four-phase clear and relock
handshakes): ``make -j2 signoff SIGNOFF_OPTIONS=--record`` in a clean clone of the repository at
that commit, with its ``build/`` a link to an empty folder, on a replaced machine (15 cores,
48 GB) with no earlier build folder. The tests written for the mends landed after the clone was
made (commits d07e25f to 329af68); they change no stage of the layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages and their times (s)
   * - ``rxpcs_lane``
     - synth 28, floorplan 14, scan 13, pdn 17, global 60, stitch 14, place 32, cts 53, route 791
       (0 violations), finish 32, views 12 / 11 / 11
   * - ``rxpcs``
     - synth 107, floorplan 15, scan 14, pdn 72, global 1,325, stitch 18, place 274, cts 645,
       route 5,239, eco 3,164, close 1,832, then the retouch stage (below)

Lane
----

The lane's sign-off beside the top's stages gave SIGNOFF PASS, 26 checks (the ``lock`` check
reads not applicable in the clone, which has no lock folder beside it): setup +189.3 ps at SS,
hold +7.6 ps at FF, port register skew 7.5 ps, clock pin slew 25.2 ps, 3.37 mW, IR drop 0.10%,
0 DRC markers, LVS and routing clean, die 3,959.8 um2, 15,564 synthesized cells, lines 98.75% and
branches 98.28% by the top's bench alone, mutants 27 of 30 and 20 of 20.

Top
---

The clock tree stage repaired 523 setup endpoints (-54.7 ps to met) and 1,627 hold endpoints with
1,922 hold buffers. Global route without overflow, 21.4% of the tracks used (M2 40.0%), setup
-19.6 ps at SS (6 endpoints, TNS -34.7 ps), hold +2.5 ps at FF. The detailed passes left 24,777 /
4,626 / 3,383 / 310 / 97 violations (release-4 on the RTL before the mends: 24,955 / 4,735 /
3,610 / 325 / 75), in 1 h 27 min.

The eco stage routed 1,240 nets (61 of them named in the route's violations) to 39 violations;
its cleanup round ended at 176, so the stage kept the first routing (39). Its extraction read setup
-12.0 ps at SS (4 endpoints), hold +5.0 ps at FF. The closing round routed 434 nets to 152
violations; its extraction read hold +4.7 ps and one setup miss of -60.5 ps at
``u_deskew.lanes_ready``, whose input cone now includes the registered skew limit. The retouch
stage gave that register 7.4 ps of useful skew (a delay cell on its clock pin) and routed 335
nets to 199 violations after its first routing.

Open
----

The run had not reached the top's mend stage, finishing stage or sign-off when this record was
written. The top's eco stages do not converge on this layout: each of the three held routings
ended with more violations than the stage before it left, so the top is not signed off on the
mended RTL.
