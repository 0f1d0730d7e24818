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
nets to 199 violations after its first routing; its first cleanup round went from 1,939 to 329
violations in nine passes and then stopped on its child process's abnormal exit, so the stage kept
the 199.

Where the violations lie
------------------------

Counted in 20 um squares from the stages' router reports (a script outside the flow, reading the
``bbox`` lines):

.. list-table::
   :header-rows: 1

   * - Stage
     - Violations
     - x 240 to 260, y 100 to 120 um
     - x 220 to 240, y 100 to 120 um
     - Kinds
   * - route
     - 97
     - 58
     - 0 (17 at x 220, y 80; 17 at x 60, y 120)
     - 30 end-of-line keep-out, 23 metal spacing, 17 shorts
   * - eco, first routing
     - 39
     - 31
     - 3
     - 26 metal spacing, 8 shorts
   * - closing round
     - 152
     - 84
     - 53
     - 85 metal spacing, 54 shorts
   * - retouch
     - 199
     - 115
     - 63
     - 89 metal spacing, 66 shorts, 30 end-of-line keep-out
   * - mend
     - 230
     - 111
     - 80
     - 109 shorts, 85 metal spacing, 27 end-of-line keep-out

Stitching the scan chains by clock group did not empty the strip west of the notch that runs
release-2 to release-4 found: the eco stage's first routing left 34 of its 39 violations there.
The closing round then moved eight far leaf clock buffers to their sinks' centres, seven of them
(on the ``leg0`` gates of ``u_assemble1`` to ``u_assemble3``) from and to points within x 232 to
260, y 110 to 118 um, and its held routing of 434 nets ended at 152, 137 of them in the strip. The retouch stage's shorts include the moved buffers' nets (for example
``clknet_0_u_pipe5.u_assemble.g_part__0__...`` against a signal net at (228.8, 109.2) um on M3).

A probe tested whether the leaf moves cause the rise: a copy of ``flow/eco_close.tcl`` (outside
the repository) that finds the eight far leaf nets and moves none of them ran on this run's eco
stage database, with its output in a folder of its own and 14 threads. It changed 132 cells and
routed 359 nets (434 with the moves) and ended its first routing at 234 violations (3,600 / 960 /
720 / 457 / 372 / 347 / 314 / 284 / 272 / 251 / 245 / 243 / 234), 218 of them in the strip (75
shorts, 104 metal spacing), against 152 with the moves; it was stopped before its cleanup round.
The leaf moves are therefore not the cause. Each held routing in the strip ends worse than the
one before it, whatever it changed there: the strip's nets cannot be routed with their
neighbours' wires fixed. The next run should give the eco stages' routings in the strip the
neighbouring nets too (or leave the strip's cells out of their repairs, as the retouch stage does
at the notch's inner corner), and ease the strip's density before the route.

Open
----

The top is not signed off on the mended RTL. Its mend stage left 230 router violations, 191 of
them in the strip, and then stopped with an error in its report session, whose rule W.3 step
found four pieces of even-multiple width on the trunk and no room to lengthen one of them
(``clock_trunk_eww_net`` on M6 at (234.652, 131.120) to (235.196, 131.184) um). ``make`` stopped
there, so the finishing stage and the top's sign-off did not run.
