===========
top-close-2
===========

The closing eco round (``make top-close``, ``flow/eco_close.tcl``) run again on the eco stage's
database of run top-route-4, with the one change that this record gives. The lane views are
those of run lane-route-2. Threads: 12 (``ROUTE_THREADS``).

Cause acted on
--------------

Run top-close-1 left ``net11724`` at 90.3 fF in place of 37.6 and the net above one new leaf
buffer at 53.1 fF in place of 4.3. Their wires, read layer by layer in the databases of both
stages, run round the die's edge (``net11724`` has M2 runs at y = 0.46 and 3.97 um and M4 runs at
y = 170 and 172 um, with pins within y = 95 to 123 um). The detailed router followed its guides.
The stage's steps up to and including the incremental global route were run alone, with its
guides read for every net routed again (growth of the guides' box beyond the pins' box, summed
over the four sides):

.. list-table::
   :header-rows: 1

   * - Probe (incremental global route only, same database and repair)
     - Nets routed again
     - Guides over 20 um beyond their pins
     - Worst
   * - as in run top-close-1
     - 3,834
     - 81
     - 206.8 um (the parent clock net), 168.1 um (``net11724``)
   * - without the neighbours' nets
     - 403
     - 28
     - 206.8 um, 168.1 um
   * - every layer's capacity adjustment at zero
     - 3,834
     - 77
     - 266.7 um

Most of these nets run along the strip between the lanes and the SRAMs (y = 93 to 97 um). The
incremental global route finds that strip full, where the detailed route of the eco stage had
found room (how it counts the tracks that other nets' wires hold was not read in its source). The global route database of run
top-route-4, read the same way, already gave 564 nets guides over 20 um beyond their pins, and
the eco stage's database 584; neither of the two settings probed removes the detours.

Change: after the incremental global route, a net routed again whose guides reach more than
20 um beyond its pins' box gets, in their place, one guide over that box grown by four gcells
(2.28 um) on M1 to M7 (a clock net: on M4 to M7, with M1 to M3 only round its pins). The stage
stops if any net keeps guides over 20 um beyond its pins; ``close_guides.rpt`` lists each such
net with its growth before and after. The check, in a first form that only reported, found the 81
nets of the first probe. On a bad input (the same steps with the replacement guides left
unwritten) the stage stopped before its detailed route, as it should:

.. code-block:: text

   close: 81 of 3834 nets routed again had guides over 20 um beyond their pins and are given their pins' box (close_guides.rpt)
   Error: probeE.tcl, 422 81 nets keep guides over 20 um beyond their pins: _32192_ _43855_ _43862_ _46550_ _47413_ _47499_ _47565_ _47652_ _49992_ _52084_

With the replacement over two gcells, a probe of the same steps read
every one of them at 5.3 to 6.4 um. The run grows the boxes by four gcells, to leave the router
more room in the strip (9.4 to 11.0 um after the replacement), and ``close_guides.rpt`` begins:

.. code-block:: text

   nets routed again whose global-route guides reached more than 20 um beyond their pins' box: 81
   growth (um) of the global route's guides, then of the box guides that replace them
        206.8   10.2  clknet_0_u_synsum.g_slot__1__.u_gate.u_icg_4_strip_1_net  pins 216.720 64.827 257.928 96.093 guides 160.170 3.420 269.040 173.850
        168.1   10.8  net11724  pins 186.372 95.074 272.190 123.327 guides 163.020 0.000 272.460 172.710
        160.3    9.9  net21011  pins 160.042 95.877 276.430 103.574 guides 159.600 0.000 276.450 167.580

Run
---

.. code-block:: text

   close: 25 tie cells and 12 leaf buffers added, 167 cells in all, 3834 nets routed again, 3665 of them had wires
   close: 81 of 3834 nets routed again had guides over 20 um beyond their pins and are given their pins' box (close_guides.rpt)

The repair is the same as in run top-close-1 (28 resized and 52 buffers for slew, 19 resized and
8 buffers for setup, 70 hold cells). The detailed route, bounded at twelve passes, ran:

.. code-block:: text

   18,696 / 3,093 / 2,246 / 606 / 385 / 354 / 289 / 244 / 192 / 152 / 52

in 20, 23, 17, 18, 14, 12, 11, 11, 15, 13 and 14 minutes (run top-close-1: 15,849 / 2,482 /
1,883 / 329 / 172 / 59 / 55 / 55 / 2 / 2 / 2 / 2). The wire length after the eleventh pass was
693,696 um, against 700,393 um in run top-close-1 and 697,607 um at the eco stage. The 52
violations after the eleventh pass: 11 shorts (M2 5, M3 3, M4 3), 17 metal spacing, 15 end-of-line
keep-out (M2 3, M4 12), 4 end-of-line and 5 cut spacing (V3 4, V4 1).

The twelfth pass then stood at 30% for 70 minutes with 52 violations (the eleventh took 14
minutes in all; in run top-close-1 the twelfth took under one), with five of the twelve threads
busy, and the run was stopped there, 245 minutes after it began. It saved no database and wrote
no violation report, so where the 52 lay and what the extracted timing of this layout would be
were not read. The violations fell by 20% a pass from the fourth to the tenth pass against 50 to
70% in run top-close-1.

The strip's horizontal tracks were then measured in the eco stage's database (the wires of every
net, x = 120 to 320 um, y = 93 to 97.5 um, in 20 um bins): M2 19 to 30% of its 116 tracks (and
10.8% under the rails), M4 47 to 65% of 94, M6 63 to 83% of 71. The strip is therefore not full
on average, and the global route's view of it (its layer adjustments, and every other net's
guides counted as used in the incremental step) is tighter than the wires that stand there.
Why the detailed route stalled was not found.

The same reading of the eco stage's database (the layout that the top finishes from) shows the
detours in the misses of run top-signoff-4: 14 of the 17 drivers over their capacitance limit
(``wire20540`` to ``wire20563``, HB1xp67) drive nets whose guides reach 22 to 80 um beyond their
pins' box, and the setup path to ``u_deskew.lanes_ready`` passes ``net11989`` (``place11989``,
BUFx2, 35.1 fF, 154 ps into the next gate at SS), whose guides reach 30 um beyond its pins.

Result
------

Not used. The top still finishes from the eco stage, and the finished layout and its sign-off
figures remain those of runs top-route-4 and top-signoff-4. What this run shows:

- The detours of run top-close-1 came from the incremental global route, not from the detailed
  router: with the guides replaced, the wire length fell by 6,700 um against run top-close-1.
- The fixes for the top's remaining misses (setup -22.2 ps, hold -6.7 ps, the tie net and wire
  buffers over their electrical limits, 11 far clock pins) each change nets in or across the
  strip between the lanes and the SRAMs; an eco round on the routed database has not closed them
  in the three rounds made (the eco stage of run top-route-4, runs top-close-1 and top-close-2).
  A next attempt needs the violations of a run like this one read first (a bounded run that
  writes its report), and then either guides made from the global route's own path with the
  detours cut, or more room in the strip from placement.
