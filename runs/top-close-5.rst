===========
top-close-5
===========

The mend stage (``make top-mend``, ``flow/eco_mend.tcl``) on the retouch stage's database of run
top-close-4 (its fifth run): what the whole sign-off run top-signoff-5 and the own checks of run
top-own-3 left on that layout, each fixed at its cause, with every other wire held where it is
(``flow/held_route.tcl``). 12 threads (``ROUTE_THREADS``); lane views of run lane-route-2.

What was read first
-------------------

core_clk across the hierarchy at SS (own ``clock_tree.tcl`` on the sign-off netlists and
parasitics of run top-signoff-5, func mode): 11,905 register sinks, 14 below 513.3 ps (the
registers of ``u_synsum.g_hold[1]``, from 507.9 ps) and 16 above 600 ps: the 14 registers behind
the leaf buffer ``clkbuf_1_0__f`` of ``u_synsum.g_slot[0]``'s clock gate (601.4 to 613.3 ps), whose
path runs through a delay cell (HB1xp67, 50.5 ps) ahead of the gate, and the two registers that the
retouch stage delayed for setup (``u_deskew.lanes_ready`` 608.6 ps, ``u_chien.root[13]``
609.2 ps). Next came ``u_synsum.g_hold[7]`` (595 to 598.7 ps), also behind a delay cell ahead of its
gate.

Slew at SS (sign-off's max_slew report of run top-signoff-5, and the same session):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver, load
     - Worst pin
     - Cause
   * - ``net11782``
     - BUFx8 (L), 12 loads, 43.4 fF of wire
     - 366.2 ps at ``u_synsum._46751_/A``
     - a branch 72 um west to four AND2 cells and a BUFx3 at 186 um
   * - ``_47320_``, ``_47650_``
     - SDFHx1 QN, 2 loads, 24 fF of wire
     - 346.3 and 327.4 ps
     - a flop's weak output over a long wire
   * - ``lane_blk_data[326]``, ``[323]``, ``[421]``, ``blk_data[193]``
     - a lane output pin, 1 or 2 loads, about 40 fF of wire
     - 334.4, 321.1, 321.2, 333.7 ps
     - lane outputs to their receiving registers, over 200 um

The short: ``net13172``'s via from M2 to M3 at (265.725, 103.869) um ends 1 nm into an M2
obstruction inside ``u_pipe7.out_blk_data[24]`` (its M2 from 265.747 um), unchanged through the
retouch stage's two cleanup rounds.

Rule M6.W.3: the deck flags the ends of an M6 piece shorter than 0.641 um whose width is an even
multiple of 32 nm; the one piece so, read from the database (every wire of a net with a
non-default rule, on M4 to M7), is ``clock_trunk_west_3``'s jog from 210.940 to 211.484 um at
96.944 to 97.008 um, 64 nm wide (its rule's double width), between two vias to M5.

A session on the sign-off netlists and parasitics of run top-signoff-5 with OpenSTA's
``replace_cell`` (not part of the flow; the parasitics stay valid, since the kit's L, R and SL
cells of one function have the same pins) read each Vt change before the stage was written:

.. list-table::
   :header-rows: 1

   * - Cells replaced
     - core_clk at SS: latest, skew
     - at FF
     - setup (SS) / hold (FF), worst
   * - none
     - 613.3, 105.4 ps
     - 393.0, 77.2 ps
     - +7.96 / +7.80 ps
   * - ``g_slot[0]``'s delay cell, gate and two buffers to SL; ``clock_skew_0`` to L,
       ``clock_skew_1`` to SL; the three slew drivers to SL
     - 598.7, 90.8 ps (func and shift)
     - 382.1, 66.3 ps
     - +7.96 / +7.80 ps; setup into ``lanes_ready`` +14.0 ps, into ``root[13]`` +22.1 ps
   * - the same and ``g_hold[7]``'s delay cell to SL (used)
     - 595.1, 87.3 ps (func)
     - 377.7, 62.0 ps
     - +7.96 / +7.80 ps

The slew drivers at SL fixed the two flop nets; ``net11782`` kept 360.4 ps and the lane nets were
unchanged, so those get buffers.

The stage
---------

One session changes the Vt of ten cells in place (their wires kept), puts a BUFx4 midway between
the driver and the loads of the five long nets (``net11782``'s five west loads; every load of the
lane nets), legalizes only the new cells and names 34 nets to route: those whose pins changed, those
of the new cells, those with an M1 or M2 wire over a new cell, and ``net13172`` (named in the
retouch stage's last router report). A second session routes them with every other net held and an
M2 blockage, for that route only, over the two obstructions of ``u_pipe7.out_blk_data[24]`` that
touch the short, grown by one pitch. Cleanup rounds follow, as in the retouch stage; a last session
extends the trunk's piece, checks antennas, extracts and reports.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What happened
   * - 1
     - stopped at the second buffer: a timer pattern built from odb's name
       (``u_pipe5.blk_entry_1\[6\]$_DFF_P_/D``) matched no pin; the stage now takes the timer's
       pins and nets by exact name.
   * - 2
     - first routing: 731 / 155 / 98 / 67 / 62 / 62 / 5 / 5 / 3 / 3 / 3 / 2 / 2, two shorts: M4
       between ``_29223_`` and the new net ``mend_net_421167`` at (218.3 to 219.3, 122.1) um, in the
       strip between the lanes and the SRAMs, and M2 between ``net13362`` and a leaf clock net at
       (267.4, 102.3) um. Cleanup round 1 took the named nets and their neighbours (52 nets) and
       was stopped at its 20-minute limit (710 ... 20); the last session then stopped on the shape
       type of the extension (odb takes STRIPE, not ROUTED). By hand on that database, not as the
       stage: a round of the 4 named nets alone left 1 (127 / 21 / 16 / 3 / 2 / 2 / 1 ...: M4
       ``_29223_`` against ``lane_syn_data[190]`` at (218.9, 121.6) um), and a round with their
       neighbours within 0.2 um (24 nets) left none; the stage's first cleanup round now takes the
       named nets alone, as the retouch stage's does.
   * - 3 (used)
     - the whole stage again (``make top-mend``), 2,269 s (with a second tool session of 12 threads
       on the machine for most of it): the same first routing (2 violations), cleanup round 1 of
       the 4 named nets: 127 / 21 / 16 / 3 / 2 / 2 / 1 / 1 / 1 / 1 / 1, one left; round 2, 24 nets
       (the 2 named and 22 within 0.2 um on M1 to M4; ``net14298``, of over 40 pins, held): 412 /
       77 / 73 / 61 ... 0. The stage keeps round 2's database with no violation, extends the trunk's
       piece west to 210.841 um (0.643 um long), and its extraction reads setup +8.0 ps at SS and
       hold +9.8 ps at FF, every clock group met, no pin over the slew or capacitance limit at any
       corner in the flow's own reading, and no antenna violation. Its extension was written as
       special wiring on the net, which ``write_def`` leaves out (its SPECIALNETS section holds
       only special nets), so the finished GDS still had the 0.544 um piece (read from the GDS with
       KLayout). The extension is now a patch on the net's own wire (a RECT, as the router writes
       them); the stage's last session alone was run again on the stage's database
       (``MEND_REPORT_FROM=mend_clean2``, the same database that a whole run gives when the router
       repeats its first routing and both rounds, as runs 2 and 3 did): setup +8.0 ps at SS, hold
       +8.9 ps at FF. The finished GDS has the M6 polygon from 210.841 to 211.484 um.
