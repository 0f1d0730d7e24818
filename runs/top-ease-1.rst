==========
top-ease-1
==========

Two eco stages after the mend stage, on the build folder of run release-5 (the top of the RTL with
the three mends of commit 4ec42b4), which the machine kept: the ease stage (``flow/eco_ease.tcl``)
on the mend stage's database and the polish stage (``flow/eco_polish.tcl``) on the ease stage's.
Every earlier stage hash of that folder matched the repository (``sha256sum -c`` on each
``*.hash``), so the runs went on from ``mended.odb``. Stages ran with ``make
build/rxpcs/<stage>.odb`` at 14 threads; the sign-off command (1.6d) ran with ``signoff run
signoff/rxpcs.toml``.

What the mend stage's layout left
---------------------------------

The top's sign-off on the mend stage's layout (run release-5, second part) failed on routing (88
router violations), lvs (19 shorts), drc (8 markers of M4.S.2), setup (-20.5 ps at SS) and slew
(23 pins). Read on the retouch stage's database with a script outside the flow:

- 81 scan flops (SDFHx1) of ``u_pipe5``'s receiving registers stood one in each row from y 95.85
  to 118.0 um, all at x = 229.500 um, against the east edge of the M3 supply pair at x 229.175 to
  229.481 um; a second column of 30 stood beside them at x = 230.850 um. Cell area in 0.5 um
  columns over y 96 to 118 um: 98.8 to 99.6% at x 229.5 to 230.5 um. The flop's CLK, SE, D and SI
  pins lie in its west half (0.07 to 0.59 um from its west edge) and QN at its east edge, so every
  row's inputs reached M3 on the few tracks between the pair and the next column; 75 of the 88
  violations lay in x 229.4 to 230.3 um.
- The ring clock's strip line: ``ring_clk_west_2`` (BUFx12) drives ``ring_clk_e`` and
  ``ring_clk_w`` 108 um away on each side over 418 um of wire (M4 107 um, M5 85 um, M6 118 um, M7
  108 um), unchanged from the route stage; ``ring_clk_e/A`` read 406.2 ps at SS and the mend stage
  had listed the net as left to the tree (421.2 ps on the retouch stage's extraction).

Ease stage, first run (stopped)
-------------------------------

The first form of its rule 1 blocked a band of 0.54 um east of the pair over y 96.1 to 118.7 um
and moved the 133 cells that reached into it in one legalization, every other cell locked. With
the rows round it full, they moved 16.3 um on the median and up to 22.7 um; the routing of the
1,021 nets that this touched read 13,889 / 7,267 / 6,491 / 5,511 / 4,801 / 4,360 / 4,212
violations after its first seven passes, and the run was stopped there.

Ease stage
----------

The rule now mirrors such cells in place (R0 and MY, MX and R180), so that only QN faces the
stripe, and moves none: 83 cells mirrored (the 81 flops and two more within one site of the pair's
side). Its other edits, in ``ease_changes.txt``: a BUFx12 midway on each side of the ring clock's
strip line (at x 271.9 and 163.9 um), four BUFx4 midway on data nets over 300 ps, ten drivers given
a faster Vt for slew, three cells on setup before routing (setup -20.5 to +10.6 ps at SS on the
mend stage's extraction) and two after it.

.. list-table::
   :header-rows: 1

   * - Step
     - Violations after each pass
   * - first routing, 485 nets
     - 7,054 / 3,019 / 2,689 / 1,908 / 1,543 / 1,343 / 1,184 / 1,075 / 1,031 / 1,002 / 763 / 571 / 474
   * - cleanup round 1: 372 named nets and their neighbours within 2 um, 3,682 nets (397 with a
       macro pin held), 12 gated clock nets at the default spacing
     - 14,150 / 4,040 / 3,292 / 1,100 / 575 / 404 / 312 / 189 / 160 / 147 / 71 / 40 / 20
   * - cleanup round 2: 1,340 nets
     - 9,308 / ... / 302; the stage kept round 1 (20)

At its extraction: setup -4.0 ps at SS, +10.3 ps after the two swaps; hold -1.4 ps at FF (one
endpoint, ``u_lane3/syn_data[11]`` to ``u_assemble3.syn_data[11]``, a lane output with 16 ps of
wire); four D pins of ``u_pipe5.u_assemble`` at 340 to 348 ps of slew. The 20 violations: six M2
shorts between signal nets at y 118 to 122 um, M3 spacing and end-of-line markers against the
top edges of lanes 3, 4 and 5 (y = 93.312 um), one M3 spacing marker at the notch corner, and a
few end-of-line markers. Stage time 5,883 s.

The sign-off command on this layout
-----------------------------------

The finishing stage (309 s) and the sign-off (29 minutes) on the ease stage's layout:

.. code-block:: text

   SIGNOFF FAIL rxpcs (not signed off): 24 passed; failed: routing, drc, lvs, slack, electrical,
   record; not applicable: frozen, antenna, rebuilt, faults

Setup +10.3 ps at SS and hold -1.4 ps at FF (the stage's figures), slew on the four pins above,
lvs 8 shorts, and drc with 38,929 markers of V1.M2.EN.2 over the whole die (about 110 in each
5 um square of the windows read), 3,178 of M3.S.6 and 562 of M2.S.6. The stage had extracted
before it wrote its database, and extraction drops the router's patches (the M2 end caps): the
mend stage writes its database before extracting, the ease stage's report session did not.
Commit 36b2f2b makes the report session write its swaps to ``ease_swaps.txt`` and a last session
write ``eased.odb`` from the routed database, read afresh, with those swaps; the polish stage does
the same. The ease stage's report and writing sessions were then run alone on the kept database
(``ease_clean1.odb``, the earlier sessions unchanged) with the script of that commit; they read the
same figures (setup -4.0 ps, +10.3 ps after the same two swaps), and ``eased.hash`` was written
for the script of that commit. The record check failed on cell area and wire length against the
figures recorded for run top-signoff-6.

Polish stage
------------

On the ease stage's database, as written by commit 80f0b4c (stage time 2,246 s): nine drivers
given a faster Vt and six BUFx4 midway for slew (15 nets over 300 ps on the ease stage's
extraction), four hold cells (an HB2xp67 before ``u_assemble3.syn_data[11]``, -1.4 to +13.5 ps at
FF; three HB1xp67 before ``u_synsum.g_hold`` registers at +0.3 to +1.1 ps), one M3 blockage beside
lane 4's top edge (the three other lane-edge markers had a lane pin within the box, and one net had
a pin on the lane). Its first routing of 88 nets: 2,698 / 1,110 / 889 / 546 / 417 / 350 / 306 /
240 / 221 / 201 / 170 / 153 / 133, 39 of them at x 260 to 270 um, y 90 to 100 um, beside the new
buffers on lane 4's output nets; a round of the 124 named nets alone went to 290, and the stage kept
the first routing (133). At its extraction: setup +10.0 ps at SS, hold +4.4 ps at FF, and 15 pins
over 320 ps of slew, the worst ``u_deskew._6550_/C`` at 443.7 ps. The stage left more violations
than it was given and raised the worst slew, so the top does not finish from it: the Makefile
finishes from the ease stage, and the polish stage stays a target of its own.

The sign-off command on the ease stage's layout, written from the routed database
--------------------------------------------------------------------------------

With the Makefile finishing from the ease stage (commit 8c1e979), ``make build/rxpcs/final.gds``
(finish 309 s) and ``signoff run signoff/rxpcs.toml`` (24 minutes):

.. code-block:: text

   SIGNOFF FAIL rxpcs (not signed off): 25 passed; failed: routing, lvs, slack, electrical,
   record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - routing (failed), lvs (failed)
     - 35 entries in the router's rules (20 violations of the stage, each end-of-line keep-out
       counted three times): 9 M2 shorts and 15 M2 end-of-line keep-outs at y 99 to 122 um
       (gated leaf clock nets of ``u_assemble0``, ``u_assemble1`` and ``u_pipe5`` among them),
       M3 spacing and end-of-line markers against the top edges of lanes 3, 4 and 5 at
       y = 93.319 um; lvs 8 shorts
   * - slack (failed)
     - setup +10.3 ps at SS in both modes; hold -1.4 ps at FF in both modes, one of 20,420
       endpoints (``u_lane3/syn_data[11]`` to ``u_assemble3.syn_data[11]``)
   * - electrical (failed)
     - slew: 4 pins over 320 ps at SS, the worst ``u_pipe5.u_assemble.syn_data[112]/D`` at
       348.3 ps; the ring clock's strip line is no longer among them
   * - drc
     - passed: 0 markers judged (86,240 in rules that stock blocks break too, not judged)
   * - clocks
     - passed: clock pin slew 44.5 ps, skew 103.3 ps, port register skew 40.9 ps, core_clk
       latency 551.1 ps and ring_clk 339.9 ps at SS
   * - ir, power
     - 1.52% of drop (10.6 mV); 107.5 mW at TT on the workload
   * - bench, gatesim, equiv, rtl, crossings, coverage, mutants
     - 24 of 24 bench runs on the RTL and the netlists; lines 98.72%, branches 98.33%; mutants
       29 of 30 and 20 of 20
   * - record (failed)
     - cell area 10,291 um2 and wire length 711,660 um against the figures recorded for run
       top-signoff-6 (10,598 um2, 695,620 um); ``runs/signoff.csv`` was not renewed, since the
       layout is not signed off

The project's own checks on that layout
---------------------------------------

``make signoff-own`` ran beside the sign-off, and twelve of its lines failed within seconds
reading the sign-off's netlist while the sign-off was writing it; those twelve were run again
after the sign-off (``OWN_ONLY``). Results:

- passed: latency, both floorplan checks, scan (both levels), fourstate (RTL and netlist),
  gray_slow and gray_fast, power, clock_func_fast, clock_shift_slow and clock_shift_fast,
  timing_func_slow and timing_shift_slow (setup +10.3 ps), vt_share (SLVT 6.1% of the top's
  cells, 5.9% in all);
- failed: clock_func_slow (core_clk skew 103.3 ps over the project's 100 ps and insertion 608.4 ps
  over its 600 ps at SS; the mend stage had brought the latest register under 592 ps, and the
  ease stage's cleanup round routed 12 gated leaf clock nets again at the default spacing), and
  timing_func_fast and timing_shift_fast (flat hold -3.0 ps at FF on one endpoint, against
  -1.4 ps in the sign-off command's timing).
