===========
top-close-4
===========

The retouch stage (``make top-retouch``, ``flow/eco_retouch.tcl`` with
``flow/eco_retouch_route.tcl``) on the closing round's database of run top-close-3: a repair with
every net extracted, then a route of the nets that it changed with every other net held where it
is (``flow/held_route.tcl``). Five runs, each on the same database, 12 threads
(``ROUTE_THREADS``). The lane views are those of run lane-route-2.

Two sessions in place of one
----------------------------

The third run of run top-close-3 gave the nets it routed guides over their pins' box in place of a
second global route in the session (which gives guides that miss the pins, DRT-0218) and stalled.
The stage now runs its routing in an OpenROAD session of its own: the first session extracts,
runs a global route of every net (without which the repair stopped on a segmentation fault in the
global router's net tracking), repairs, legalizes, names the nets to route again and saves the
database; the second loads it, holds every other routed net and runs the global route, the first
of its session, and the detailed route, as the closing round does. Further sessions do the cleanup
rounds and the final extraction.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Repair
     - Nets routed
     - Detailed route (violations after each pass)
     - Result
   * - 1
     - two sessions; the nets with a wire on M1 or M2 over a cell that the repair added, moved or
       resized (grown by two M2 pitches) routed again as well
     - 23 cells resized (19 to a faster Vt), 3 pin swaps, 33 hold buffers, 1 resized for slew
     - 407 (257 over changed cells, 17 of them clock nets; 7 of over 40 pins held)
     - 2251 / 616 / 390 / 206 / 175 / 137 / 128 / 101 / 83 / 71 / 68 / 61 / 56
     - 56: 20 spacings and shorts of ``clknet_0_u_assemble3.g_part__3__...``, freed because it ran
       over a changed cell and routed again with its double-spacing rule through the strip
       between the lanes and the SRAMs; about 25 at the notch's inner corner (264 to 268, 100 to
       105 um). Extracted: setup -20.7 ps (2), hold +9.8 ps.
   * - 2
     - clock nets no longer freed over changed cells; cleanup rounds added: the nets named in the
       violations and those with a wire within 0.5 um of one on any layer, routed again from a
       global route
     - as run 1
     - 392
     - 1973 / 450 / 311 / 152 / 129 / 108 / 105 / 98 / 70 / 67 / 47 / 47 / 22
     - 22, 19 of them at the notch's inner corner, on the nets of a hold buffer placed there
       (``hold21158``, on a scan link into ``u_assemble3.syn_data[18]``) and of the wires over it.
       Cleanup round 1 freed 555 nets: 8639 / 3209 / 2780 / 1729 / 1388 / 1170 / 1008 / 945, then
       its ninth pass ran on one thread for over 15 minutes and the run was stopped (a probe of the
       same round on run 1's result, 998 nets on three threads, gave 13642 / 5539 / 4416 and was
       stopped too).
   * - 3
     - the cells within 10 um west and 9 um south of the notch's inner corner (679) and their nets
       (966) do-not-touch for the repair, the box a placement blockage for the legalization;
       cleanup rounds take M1 to M4 within 0.2 um, and stop after 20 minutes
     - 23 resized, 3 pin swaps, 32 hold buffers; no cell added, moved or resized at the corner
     - 390
     - 1885 / 415 / 249 / 75 / 61 / 61 / 22 / 22 / 9 / 8 / 7 / 7 / 5
     - 5 M2 shorts: 4 at (217, 121) to (219, 122) um, 1 at the corner (``_47654_``, named in the
       closing round's violations). Cleanup round 1 freed 77 nets: 1253 / 483 / 350 / 199 / 86 / 76,
       stopped after its sixth pass, before its 20-minute limit; the stage took the stop as the round's end and kept the first routing. Extracted: setup -21.1 ps at SS (2
       endpoints), hold +9.8 ps at FF.
   * - 4
     - useful skew at two registers (below); cleanup rounds route their nets within guides over
       their own wires, with no global route
     - 19 resized (16 to a faster Vt), 3 pin swaps, 34 hold buffers (repair's own estimate: setup
       +10.1 ps, hold +9.8 ps)
     - 397
     - 1861 / 406 / 254 / 75 / 53 / 47 / 47 / 23 / 23 / 8 / 7 / 7 / 7
     - 7 shorts (below). Cleanup round 1 freed 91 nets (the 11 named and 80 within 0.2 um): 1269 /
       392 / 311 / 247 / 140 / 110 / 104 / 90, so the stage kept the first routing. Extracted:
       setup +7.8 ps at SS, hold +9.8 ps at FF, every clock group met. Its finished layout went
       through most of a whole sign-off run (below), stopped once run 5 was better.
   * - 5
     - a cell given another Vt in place keeps its nets' wires (same size and pin shapes, compared
       master by master); cleanup round 1 takes the named nets alone, later rounds those within
       0.2 um on M1 to M4 as well
     - as run 4: 19 resized, 16 of them to another Vt in place, 3 pin swaps, 34 hold buffers
     - 251 (158 over the 39 cells added, moved or resized)
     - 1287 / 273 / 195 / 76 / 66 / 58 / 55 / 55 / 17 / 17 / 16 / 16 / 6
     - 6 shorts. Cleanup round 1 routed the 9 nets that they name within guides over their own
       wires: 176 / 38 / 19 / 3 / 3 / 3 / 3 / 1 / 1; round 2 (18 nets): 224 / 106 / 83 / 39 / 8 / 6 /
       6 / 1 / 1 / 1 / 1 / 1, no better, so the stage kept round 1. One M2 short is left, 0.001 um
       wide, between ``net13172`` and a shape inside ``u_pipe7.out_blk_data[24]`` at (265.747,
       103.860) um, at the notch's inner corner (``net13172`` is named in the closing round's
       shorts). Extracted: setup +8.0 ps at SS, hold +10.0 ps at FF, every clock group met; stage
       time 2,448 s (run 4: 2,642 s). The top finishes from it.

Useful skew
-----------

Run 3's extraction left two setup misses, each at a register whose clock arrives early against
the launching one's. A session on run 3's database (not part of the flow) read the other sides of
each:

.. list-table::
   :header-rows: 1

   * - Register
     - Setup into it (launch, capture clock at SS)
     - Setup from it
     - Hold into it / from it at FF
   * - ``u_deskew.lanes_ready``
     - -21.1 ps (``u_pipe7.out_blk_marker``, 615.2 against 512.0 ps)
     - +491.4 ps
     - +60.0 / +13.7 ps
   * - ``u_chien.root[13]``
     - -6.7 ps (``u_readout.chien_beat_valid``, 594.8 against 524.8 ps)
     - +146.9 ps
     - +11.1 / +14.0 ps

The stage puts a hold buffer between each register's leaf clock net and its clock pin, the
smallest of HB1xp67 to HB4xp67 that brings its setup slack to +20 ps on the closing round's
extraction:

.. code-block:: text

   retouch: u_deskew.lanes_ready$_SDFF_PN0_ setup at SS -27.0 ps, then 24.6 ps behind clock_skew_0 (HB3xp67_ASAP7_75t_R)
   retouch: u_chien.root[13]$_DFF_P_ setup at SS -13.3 ps, then 24.2 ps behind clock_skew_1 (HB2xp67_ASAP7_75t_R)

A first try with HB1xp67 alone brought ``lanes_ready`` to -4.0 ps. The hold repair that follows
saw both (hold +9.8 ps after routing).

Run 4's shorts
--------------

.. code-block:: text

   M2 Short (265.819, 102.816) _47654_ / u_pipe7.blk_entry_1[41]
   M2 Short (264.883, 102.816) _46656_ / _47654_
   M2 Short (219.167, 122.454) _24699_ / _42448_
   M2 Short (218.984, 122.454) _24699_ / lane_syn_data[190]
   M6 Short (219.157, 119.744) _29306_ / lane_syn_data[163]
   M2 Short (216.823, 120.870) _29344_ / blk_data[195]
   M2 Short (216.985, 120.870) _29344_ / net12693

``_47654_`` is named in the closing round's shorts at the same place and is routed again for it.
``_29306_`` and ``_29344_`` are the input and output nets of ``u_deskew._7164_``, which the repair
changed from AO32x1 (SL) to AO32x2 (L) and the legalization moved, at 231 um; ``_24699_`` is a
u_deskew net of 8 pins from 218 to 231 um whose cells and connections did not change and which the
closing round's violations do not name, so it was routed again, by elimination, as a net with a
wire over the new place of ``_7164_``. The shorts lie at their far pins, 12 um from the changed
cell, where no cell changed.

Result
------

The top finishes from run 5 (``make top-final``, 407 s). Its whole sign-off run is run
top-signoff-5: setup +8.0 ps at SS and hold +10.0 ps at FF in both modes, clock pin slew 49.5 ps
at TT, one short (routing and lvs), two markers of rule M6.W.3 on a piece of the core_clk trunk,
and 12 slew pins at SS.

Not done: the last short was not fixed by a further scripted step, and none of the five runs was
repeated, so the stage's result from a fresh build folder rests on the router repeating at 12
threads, which was not checked here.
