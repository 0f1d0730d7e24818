===========
top-close-1
===========

The closing eco round (``make top-close``, ``flow/eco_close.tcl``) on the eco stage's database of
run top-route-4, and the top finished from it (``make top-final``). The lane views are those of
run lane-route-2.

Findings it acts on
-------------------

The whole sign-off run of the layout of run top-route-4 (run top-signoff-4) left these misses,
each read from its report and from the database:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause found
     - Change
   * - 12 buffer inputs at 7.5 ns of slew (limit 320 ps)
     - Synthesis maps every constant to one tie cell. Net ``_00005_`` (TIEHI at (255.1, 142.3) um)
       reached 12 buffers and the 512 write-mask pins of all eight SRAMs across the core.
     - Each further cell or SRAM that a tie net reaches gets a tie cell of its own beside its pins:
       19 new TIEHI cells on ``_00005_`` and 6 new TIELO cells on ``_00006_``.
   * - 17 drivers over their capacitance limit (``wire20561/Y`` 54.1 fF against 23.04 fF) and
       about 40 more slew pins
     - The eco stage's repair had buffered the lanes' scan and reset inputs with HB1xp67 hold cells
       before 150 um wires. Its log shows ``EST-0027 no estimated parasitics. Using wire load
       models``: with the extraction read and no estimate made first, every net that the repair
       changed was timed with no wire at all.
     - Every net is estimated from placement first, and the extraction is then read in place of
       the estimates (``flow/spef_drop_nets.py`` leaves out the nets changed by hand, whose
       extraction no longer matches their pins). The platform's list of cells not to use holds
       for the electrical and setup repair; the hold repair keeps the hold cells. Repair keeps 10%
       of the slew and capacitance limits and 10 ps of setup in hand.
   * - 11 register clock pins at 76 to 121 ps of slew at TT (limit 60)
     - Ten ``u_synsum.sum_mask`` registers stood in the channel between lanes 2 and 3, 50 um west
       and 25 um south of their leaf buffer at (212.0, 89.9) um; ``g_hold[7].position[2]`` stood
       49 um from its leaf buffer. The slew is the wire's: 123.1 ps at SS against 121.0 ps at TT.
     - A register clock pin over 50 ps at SS gets, with the others of its leaf net, a buffer of the
       leaf's size at their centre, driven from the leaf buffer's input: 12 such buffers.
   * - setup -22.2 ps at SS (4 endpoints), hold -6.7 ps at FF (5)
     - The eco stage repaired with the nets of the gates it had moved unextracted.
     - Repair from the complete extraction.
   * - one M2 spacing marker of ``net13384`` against the notch's routing blockage
     - The eco stage's router left it.
     - The net is routed again.

Attempts
--------

The first attempt stopped at the start of repair with ``EST-0104 inconsistent parasitics state``:
the hand changes had been made after the estimate. They are now made first.

The second attempt repaired and routed 402 nets again, and stopped in the second detailed pass
(5,355 and then 1,709 violations) with:

.. code-block:: text

   [ERROR DRT-1231] Pin u_assemble3.syn_tag\[13\]$_DFF_P_/SE does not have access point

as the eco stage of run top-route-4 had stopped on two other flops. The router computes pin
access only for the pins of the nets that it routes, so the stage now also routes again the nets
of every cell within 1 um and one row of an added, resized or moved cell (1,779 cells), and the
named pin's net.

The third attempt, from the same database:

.. code-block:: text

   close: _52962_ (_00005_) keeps 1 of 20 loads; 19 new tie cells
   close: _52963_ (_00006_) keeps 1 of 7 loads; 6 new tie cells
   close: nets of 1779 cells beside 214 added, resized or moved ones are routed again
   close: 25 tie cells and 12 leaf buffers added, 167 cells in all, 3834 nets routed again, 3665 of them had wires

The electrical repair resized 28 cells and added 52 buffers on 59 nets. After the hand changes the
setup read -28.8 ps at SS (43 endpoints against the 10 ps margin), repaired to +10.2 ps by 19
resizings and 8 buffers, all estimated; hold repair added 70 delay cells (-15.2 ps at
``u_lane1/scan_in[2]`` to +10.0 ps at FF).

The detailed route, bounded at twelve passes, ran 15,849 / 2,482 / 1,883 / 329 / 172 / 59 / 55 /
55 / 2 / 2 / 2 / 2 violations (the stage took 142 minutes at 12 threads). Two M2 and M4 spacing
markers against the notch's routing blockage are left, on ``net13384`` (the eco stage's, moved
0.33 um) and ``net13372``.

Result
------

Extracted at the end of the stage, the layout is far worse than the one it started from:

.. code-block:: text

   core_clk     wns   -842.2 ps  tns  -415476.3 ps  failing 695
   min fast     wns   -222.1 ps  tns    -2947.0 ps  failing 16

.. list-table::
   :header-rows: 1

   * - Figure
     - Eco stage of run top-route-4 (extracted)
     - This run (extracted)
   * - setup at SS
     - -22.2 ps, 4 endpoints
     - -842.2 ps, 695 endpoints
   * - hold at FF
     - -6.7 ps, 5 endpoints
     - -222.1 ps, 16 endpoints
   * - router violations
     - 1
     - 2
   * - wire length
     - 697,607 um
     - 700,393 um

Comparing the extraction of each net before and after the stage, only four nets grew by more than
10 fF. ``net11724`` (a BUFx8 driving 11 loads of ``u_synsum``) went from 37.6 fF and 4.8 kohm in
all to 90.3 fF and 22.4 kohm, and its branch to ``place11721`` now adds 945 ps at SS, which the
695 setup misses share. ``clknet_0_u_synsum.g_slot__1__.u_gate.u_icg_4_strip_1_net``, the net
above one of the new leaf buffers, went from 4.3 to 53.1 fF, and the registers below that buffer
are clocked about 290 ps late at FF, which gives the hold misses. The other parent nets of the new
leaf buffers grew by 5 to 15 fF, as their longer reach accounts for.

Read layer by layer afterwards (the wires of both nets in the stage's database and in the eco
stage's), the two nets run round the die's edge: ``net11724``, whose pins lie within x = 186 to
272 um and y = 95 to 123 um, has 142 um of M2 and 294 um of M3 in place of 5 and 28, with M2 runs
at y = 0.46 and 3.97 um and M4 runs at y = 170 and 172 um; the parent clock net has M4 runs at
y = 3.9 and 173 um. The detailed router followed its guides: the incremental global route, run on
the stage's hand changes and repair alone (no detailed route), gave 81 of the 3,834 nets guides
reaching 20 um or more beyond their pins' box, 207 um for the parent clock net and 168 um for
``net11724``, most of them nets along the strip between the lanes and the SRAMs, which the
incremental global route takes to be full.
Without the neighbours' nets, 28 of 403 nets detoured in the same way; with every layer's
capacity adjustment at zero, 77 of 3,834. The first global route of run top-route-4 already gave
564 nets guides over 20 um beyond their pins (global route database, read the same way). Run
top-close-2 acts on this.

The stage is kept as ``make top-close`` and the top still finishes from the eco stage, so the
finished layout and its sign-off figures remain those of runs top-route-4 and top-signoff-4. The
finish stage and the sign-off command were not run on this layout.
