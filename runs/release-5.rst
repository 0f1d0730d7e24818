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

End of the first part
---------------------

The top's mend stage left 230 router violations, 191 of them in the strip, and then stopped with an
error in its report session, whose rule W.3 step found four pieces of even-multiple width on the
trunk and no room to lengthen one of them (``clock_trunk_eww_net`` on M6 at (234.652, 131.120) to
(235.196, 131.184) um). ``make`` stopped there, so the finishing stage and the top's sign-off did
not run.

Second part
-----------

The machine and the run's build folder were kept into the next working session. Read on the mend
stage's last database: a signal wire (``net17013``) crossed the trunk piece that the W.3 step could
not lengthen, on the same M6 track. Two probes of one cleanup round on that database (a script
outside the flow; named nets and their neighbours freed, clock nets among them routed with the
default spacing; 8 and 7 threads): neighbours within 0.5 um (1,274 nets) stood at 107 violations
after eight passes, neighbours within 2 um (2,862 nets) came to 13 after twelve (31 minutes), six of
them M3 spacing markers at lane 4's top edge on lane output nets freed as neighbours.

Commit 798511a changed the mend stage alone: its cleanup rounds free the named nets and every net of
at most 40 pins with a wire on M1 to M5 within 2 um of a violation, hold the nets with a pin on a
lane or an SRAM unless a violation names them, route freed clock nets with a rule of the tree
builder at the default spacing, and get 45 minutes each; the W.3 step tries each end, both ends and
a width of three times the minimum, and lists a piece that none of these can take instead of
stopping. The clone pulled it and ``make -j2 signoff SIGNOFF_OPTIONS=--record`` ran again; every
stage hash but the mend stage's was unchanged, so the top went on from the retouch stage's database.

.. list-table::
   :header-rows: 1

   * - Step
     - What happened
   * - lane sign-off (beside the mend stage)
     - SIGNOFF PASS, 26 checks, the figures of run lane-signoff-4
   * - mend stage, edits and first routing
     - the same as in the first part: 19 cells given a faster Vt (latest top register 601.5 to
       584.6 ps at SS), 4 buffers on slew, 128 nets routed, 3,198 / 1,426 / ... / 247 / 230
       violations; the run repeats at a fixed thread count
   * - cleanup round 1
     - 150 named nets and 2,495 neighbours (228 with a macro pin held), 11 gated clock nets at the
       default spacing; 10,547 / 3,433 / 2,575 / 1,005 / 684 / 511 / 375 / 320 / 217 / 212 / 152 /
       131 / 92
   * - cleanup round 2
     - 1,775 nets; 9,975 / 3,875 / 3,155 / 1,743 / 1,304 / 1,190 / 947 / 908 / 811 / 718 / 528 /
       328, then stopped at its 45-minute limit; the stage kept round 1 (92)
   * - report session
     - W.3: one piece (``clock_trunk_west_3_net`` on M6) lengthened at both ends; extraction: setup
       -20.5 ps at SS (2 endpoints), hold +7.1 ps at FF
   * - stage times
     - mend 7,377 s, finish 297 s

The top's sign-off (sign-off command 1.6d, 27 minutes):

.. code-block:: text

   SIGNOFF FAIL rxpcs (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - bench, gatesim, equiv, rtl, crossings, coverage, mutants
     - 24 of 24 bench runs on the RTL and on the synthesized and final netlists; lines 98.72%,
       branches 98.33%; mutants 29 of 30 and 20 of 20
   * - slack (failed)
     - setup -20.5 ps at SS in func mode, 2 of 20,463 endpoints (``u_synsum.grant[7]`` through
       ``place13737``, a BUFx5 of 36 loads, to ``u_synsum.selected_syndromes[30]``); shift mode
       +556.8 ps; hold +7.1 ps at FF in both modes
   * - electrical (failed)
     - slew: 23 pins over 320 ps at SS, 9 at TT, 6 at FF; worst ``ring_clk_e/A`` 406.2 ps at SS
       (the ring clock's strip line: ``ring_clk_west_2`` drives two BUFx12 108 um each way), then
       ``u_synsum`` gates behind ``place13736`` to ``place13739`` (347.0 ps) and ``u_assemble1``
       and ``u_assemble2`` register inputs
   * - routing (failed), lvs (failed), drc (failed)
     - 88 router violations, 19 shorts, 8 markers of M4.S.2, all but a few at x 229.4 to 230.3 um,
       y 97 to 117 um
   * - clocks
     - clock pin slew 47.2 ps, skew 90.5 ps, port register skew 35.2 ps
   * - ir, power
     - 1.52% of drop; 107.4 mW at TT on the workload

The project's own checks (``make signoff-own``, after the sign-off) all passed but one:
``timing_func_slow`` failed with the same figure (setup -20.5 ps at SS, 2 endpoints of core_clk);
gray_slow and gray_fast, power (101.9 mW at SS with the SRAMs), latency, the clock trees and flat
timing of both modes at both other corners, vt_share, scan (both levels), fourstate (RTL and
netlist) and both floorplan checks passed.

The figures went to the clone's ``runs/signoff.csv``; the repository's rows of the top were not
replaced, since they record the last layout that signed off (run top-signoff-6).

Where the violations lie
^^^^^^^^^^^^^^^^^^^^^^^^

Of round 1's 92 violations, 75 lie in x 220 to 240, y 100 to 120 um, and most of those in one
column, x 229.4 to 230.3 um, from y 97 to 117 um, on M2 and M4 (shorts and end-of-line keep-outs)
and on V3 and V4. The column lies just east of the top's M3 supply pair at x 229.2 to 229.5 um
(one of the pairs every 5.4 um, with via stacks to M6 whose M4 pads stand every 5.4 um in y).
Cell area read in 5 um squares of the retouch stage's database (tap and fill cells left out):

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 220-225
     - 225-230
     - 230-235
     - 235-240
     - 240-245
   * - 110-115
     - 78%
     - 56%
     - 95%
     - 94%
     - 100%
   * - 100-105
     - 75%
     - 75%
     - 89%
     - 92%
     - 99%
   * - 95-100
     - 80%
     - 50%
     - 78%
     - 82%
     - 91%

Cells with their centres in x 227 to 233 um belong mostly to ``u_pipe5`` (212), ``u_synsum`` (178)
and ``u_deskew`` (92). The squares east of the column hold 89 to 100% cell area, which no held
routing of the eco stages has room for. Freeing the neighbours took the violations from 230 to 92,
and the stage's extraction then read setup -20.5 ps at SS where its edit session had read +4.4 ps
(on the retouch stage's extraction with its own changes); which of the 2,645 nets routed again cost
that was not read.

Open
----

The top is not signed off on the mended RTL. The eco stages cannot empty the strip, whose cell area
reaches 89 to 100% of the 5 um squares at x 230 to 245 um; the next release needs that area eased at
placement (the receiving registers of ``u_pipe5`` and the cells beside them, before the clock tree
stage adds its hold cells), judged by the cell area in those squares and by the route's first
passes there. The ring clock's strip line needs a buffer between ``ring_clk_west_2`` and each of
``ring_clk_e`` and ``ring_clk_w`` (or its wires on M6 and M7), which is a clock tree stage change.
