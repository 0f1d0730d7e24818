==========
top-trim-1
==========

The trim stage (``flow/eco_trim.tcl``, ``make top-trim``) on the ease stage's database of run
top-ease-1, in the build folder of run release-5 (the top of the RTL with the three mends of
commit 4ec42b4), which the machine kept. Every earlier stage hash of that folder matched the
repository (``sha256sum -c`` on each ``*.hash``). The stage ran at 14 threads (``make top-trim``).

What the ease stage's layout left
---------------------------------

Sign-off on the ease stage's layout (run top-ease-1, command 1.6d) failed on routing (20 router
violations, 35 entries), lvs (8 shorts), hold (-1.4 ps at FF on one endpoint,
``u_lane3/syn_data[11]`` to ``u_assemble3.syn_data[11]``), slew (the four loads of one lane output
net, ``lane_syn_data[232]``, 346.0 to 348.3 ps against 320) and the record check; the project's
own checks failed on core_clk insertion (608.4 ps) and skew (103.3 ps) at SS and on flat hold
(-3.0 ps at FF, the same endpoint). The polish stage had acted on nets and endpoints within the
limits too (six buffers, four hold cells) and given every named net a new global route; it ended
at 133 violations.

The router's checker (``drt::check_drc``) over the whole die of ``eased.odb`` gave 886 markers:
54 that name two parties (net, cell or obstruction) of a short, cut short, metal spacing,
end-of-line spacing or end-of-line keep-out, among them all 35 entries of the sign-off run's
routing check; 86 corner-spacing markers and 746 markers that name one net alone, none of which
the sign-off run listed. Five were M3 spacings between a lane's obstruction (M1 to M5 up to its
top edge, y = 93.312 um) and a top net's V2 landing on the first M2 track above it (M2 at y 93.330
to 93.348 um); the lanes' pins are on M3 and M5.

First run (the stage before commit 5c8a741's last change)
--------------------------------------------------------------

Edits (``trim_changes.txt``): 40 clock cells one Vt step faster on the latest core_clk branches
(36 leaf and root buffers BUFx12 L to SL, three ICGx1 R to L, one HB4 delay cell R to L), which
took the latest top register from 608.4 to 596.9 ps at SS on the ease stage's extraction (the
step count of 40 ended it above the 592 ps target); a BUFx4 midway on ``lane_syn_data[232]``; an
HB2xp67 before ``u_assemble3.syn_data[11]`` (hold -1.4 to +13.5 ps at FF) and an HB1xp67 before
``u_synsum.g_hold[4].syndromes[89]`` (+0.3 to +12.0 ps, which the clock steps had taken below
+0.5 ps).

.. list-table::
   :header-rows: 1

   * - Routing
     - Violations after each pass
   * - first routing: 6 nets with a global route, 75 within guides over their own wires, M2
       blocked one pitch deep along the top edges of lanes 3, 4 and 5
     - 1,427 / 383 / 306 / 171 / 123 / 90 / 52 / 37 / 37 / 13 / 12 / 12 / 7 ... 6 (30 passes)
   * - round 1: 10 named nets
     - 292 / 125 / 96 / 42 / 31 ... 2
   * - round 2: and the signal nets within 0.2 um of a marker (36)
     - 624 / 202 / 167 / 80 ... 1
   * - round 3: nets of any size (15, among them ``net13325``, whose M2 wire ran across the upper
       track of an AO221 cell and left its five inputs one track)
     - 254 / 96 / 84 / 35 / 29 / 22 / 22 / 3 / 3 / 3 / 3 / 1 / 0

The third round's rule (nets of any size) was written into the script while the stage ran, before
its third round started; the first two rounds are the same under both forms. The stage's own
extraction then read setup -1.8 ps at SS (one AND4x1 given L: +7.5 ps) and **hold -19.1 ps at FF
on 44 endpoints**, and core_clk reached ``u_synsum.g_hold[0]`` at 614.7 ps at SS. Read against the
ease stage's extraction in an OpenSTA session on both databases (a probe outside the flow): the
capture clock of ``u_synsum.g_hold[4].syndromes[11]`` came 20.1 ps later at FF, all of it on the
wire from ``clock_tap_4_strip`` to the gate's delay cell (60.5 to 80.7 ps with the cell); at SS
the wire to ``u_synsum.g_hold[0]``'s delay cell took 17 ps more. The tap net
``clock_tap_4_strip_net`` (19.8 to 21.9 fF) had been freed by an end-of-line keep-out marker that
it shared with a signal net, ``_50366_``. The stage's last session also stopped on an error of the
edited script after it had written ``trimmed.odb``. Not signed off.

The stage now frees, of each marker, its signal nets (40 pins at most, else all of them where none
is freed so), and its clock nets only where it names no signal net, never a net of the trunk's
rule; cleanup rounds choose their nets the same way and each starts from the best database so far.

Second run
----------

``make top-trim`` with the stage of commit 5c8a741. Its edits were those of the first run (the
same 40 clock steps, buffer and two hold cells; core_clk 596.9 ps at SS on the ease stage's
extraction). The checker's markers named 53 nets; ``net14926`` (over 40 pins) was freed as the
only signal net of its end-of-line keep-out markers, and two clock nets with no signal net in
their markers (``clknet_0_u_synsum.g_hold__4__...`` and ``u_synsum.g_hold__6__...``, each against
a flop of ``u_pipe5``) were routed again at the default spacing; ``clock_tap_4_strip_net`` was held.

.. list-table::
   :header-rows: 1

   * - Routing
     - Violations
   * - first routing: 6 nets with a global route, 70 within guides over their own wires
     - 1,230 / 348 / 271 / 147 / 115 / 56 / 38 / 33 ... 6 after 30 passes
   * - round 1: 11 named nets
     - 2
   * - round 2: and 32 with nets within 0.2 um
     - 1 (``_47293_`` and ``mend_net_218080`` on M2 at 244.3 to 244.6, 109.39 um, between two
       stacked SDFHx1 of ``u_pipe6``)
   * - round 3 (from round 2's database): 21 nets of any size
     - 1 (another short, at 263.2, 99.3 um)
   * - round 4 (from round 2's database): 84 nets within 1 um
     - 6
   * - round 5 (from round 2's database): the short's two nets alone
     - 55 / 20 / 9 / 4 / 4 / **0**

The stage's extraction on round 2's database read setup +9.3 ps at SS, hold -2.3 ps at FF on one
endpoint (``u_assemble0.syn_data[78]`` to ``u_synsum.g_hold[0].syndromes[78]``, whose path held
an HB4xp67 cell already) and core_clk up to 597.6 ps at SS. The stage then gained its hold step
after routing (rule 8), the fourth round's rule and a fifth round (commit 41064b6). Rounds 4 and 5
and the report and writing sessions were run by hand as sessions of that script (``TRIM_ROUTE=4``
and ``5`` from ``trim_clean2``, then ``TRIM_REPORT_FROM`` and ``TRIM_APPLY_FROM`` on
``trim_clean5``), in the order in which the stage's main session runs them; the stage was not run
again from its start by ``make`` with that script. Rounds 1 to 3 are the same under both forms of
the script. The build folder's stage hash was then written by ``make`` for the committed script.

The stage's extraction of ``trimmed.odb`` (``trim_after_*``): setup +9.3 ps at SS, hold +2.7 ps at
FF (three cells given a slower Vt: the INVx1 and the launching SDFHx1 of the -2.3 ps path, -2.3 to
+8.4 ps, and an INVx1 before ``u_synsum.g_hold[4].syndromes[11]``, +0.7 to +2.7 ps), core_clk up
to 597.7 ps at SS on the top's registers, and eight pins over 320 ps of slew: five loads of
``net13299`` (a BUFx2 driving six pins, 332.1 to 360.5 ps, which no earlier stage had over the
limit) and three D pins of ``u_pipe5``'s receiving registers at 320.6 to 321.5 ps. The stage has no
slew step after routing.

Sign-off on the trim stage's layout
-----------------------------------

``make top-final`` (finishing stage, 6 minutes), then ``signoff run signoff/rxpcs.toml --record``
(command 1.6d, 1,579 s): **SIGNOFF FAIL**, 26 checks passed; failed: routing, lvs, electrical. The
figures that ``--record`` wrote to ``runs/signoff.csv`` were not kept, since the run did not pass.

- Passed: slack (setup +9.3 ps at SS, hold +2.7 ps at FF, both modes; 42,052 endpoints), clocks
  (core_clk mean arrival 551.1 ps at SS), drc (0 markers on the deck's windows), ir (1.52%), power
  (107.46 mW), bench (24 items), coverage (98.72% / 98.33%), mutants (96.7% and 100%), gatesim,
  rtl, equiv, crossings, placement, grid, macros, parasitics, corners, sdc, constrained, exceptions.
- routing: 6 entries, all between a clock net that the stage held and a signal net that it routed
  again, which its own router reported clean (0 violations after round 5): three end-of-line
  keep-outs of ``clknet_0_u_pipe5.u_assemble.g_part__2__...`` against ``net14926`` at (229.608,
  117.13) um, and shorts on M2 of ``clknet_1_0__leaf_u_assemble1.g_part__3__...`` with ``_42938_``
  and ``lane_blk_data[372]`` at (230.3 to 230.5, 99.243) um and of
  ``clknet_1_0__leaf_u_assemble1.g_part__2__...`` with ``lane_syn_data[217]`` at (230.553,
  109.197) um, beside the column of flops that the ease stage mirrored at x 229.5 to 230.9 um.
- lvs: the same shorts.
- electrical: the eight pins above (360.5 ps at worst).

A probe outside the flow (a copy of the stage's script whose marker rule also frees a clock net
whose every load is a register, run as one cleanup round on ``trimmed.odb`` with the sign-off
run's six entries as its report, 8 threads) routed the six nets that it freed, among them the two
leaf nets of ``u_assemble1``, to 0 violations in seven passes. The router's checker over x 220 to
240, y 95 to 122 um then found the three shorts gone and the three end-of-line keep-outs of
``clknet_0_u_pipe5.u_assemble.g_part__2__...`` (which drives buffers, so it stayed held) against
``net14926`` still there, as on ``trimmed.odb``; it also lists one keep-out of a leaf net of
``u_synsum.g_hold[5]`` on both databases that the sign-off run did not. Its timing was not read,
and it was not signed off.

So the rule that holds a clock net beside a signal net leaves the leaf clock nets whose held
wires cross the mirrored flops' pins, which the router does not report while they are held; the
first run, which freed such nets, was never signed off; a held net's end-of-line keep-out is not
seen either. Not tried in the flow, for a next run of the stage: free the clock nets below the
clock gates (the gates' outputs and the buffers' nets down to the registers) that a marker names,
beside signal nets too, and hold only the nets above the gates (taps, pad cells), as the first
run's tap net showed; and a slew step after routing (a faster driver in place, else a buffer
routed in a further round). An OpenSTA session on ``trimmed.odb`` and the stage's extraction (a
probe, not part of the flow) read the slew pins' causes: the three ``u_pipe5`` D pins are loads of
``lane_syn_data[217]`` (lane 5's output, five pins, routed again by the stage beside the mirrored
flops), 320.6 to 321.5 ps, so only a buffer mends them; on ``net13299``, ``u_deskew._6542_/C``
read 360.5 ps, 339.9 ps with the BUFx2 driver at SL in place, and 298.8 ps with a BUFx4 in its
place (other pins, so its net must be routed again).

The project's own checks on that layout (``make signoff-own`` after the sign-off run, 16 lines):
every line exit status 0. core_clk across the hierarchy 597.7 ps of insertion and 92.5 ps of skew
at SS in func (limits 600 and 100; 608.4 and 103.3 ps on the ease stage's layout), 392.6 and
72.7 ps at FF; flat timing core_clk setup +9.3 ps at SS and hold +2.7 ps at FF; Gray buses pass;
latency 43 (x8 skewed), 42 (x4), 42 (x1) cycles; power 101.92 mW at SS with the SRAMs at 3 mW
each (an estimate); four-state, scan (29 chains), floorplan and Vt share (5.9% SLVT) pass.
