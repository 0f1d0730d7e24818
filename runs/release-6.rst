=========
release-6
=========

A release run on the RTL with the four mends (commit 4ec42b4, and commit d4e0b6b, under which a
lane's first start also waits for its ``lane_clock_ok``): ``make -j2 signoff
SIGNOFF_OPTIONS=--record`` in a clean clone of the repository at commit d4e0b6b, with its
``build/`` an empty folder, on a machine with no earlier build folder (15 cores, 48 GB). The
lane's RTL is the same as in run release-5; the top's differs by the start rule. The test of that
rule (commit dfd3d7c) and the trim stage's new rules (commit 061c779) landed after the clone was
made and were pulled into it while its eco stage ran, so every stage from the closing round on ran
with the scripts of commit 061c779 (the stages before it have the same scripts at both commits).

Stages
------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages and their times (s)
   * - ``rxpcs_lane``
     - synth 22, floorplan 13, scan 12, pdn 17, global 54, stitch 12, place 27, cts 44, route 662
       (0 violations), finish 37, views 16 / 14 / 15
   * - ``rxpcs``
     - synth 84, floorplan 18, scan 17, pdn 73, global 1,070, stitch 14, place 230, cts 457,
       route 5,569, eco 4,111, close 1,743, retouch 1,205, mend 566, ease 469, trim 1,318,
       finish 359; then the top's sign-off (1,651 s) and the project's own checks

Lane
----

The lane's sign-off beside the top's stages gave SIGNOFF PASS, 26 checks (``lock`` and ``record``
not applicable in the clone): setup +189.3 ps at SS, hold +7.6 ps at FF, 15,564 synthesized cells,
3,959.8 um2 of die, 3.37 mW, the same figures as in run release-5.

Top
---

The clock tree stage repaired 586 setup endpoints and inserted 10 hold buffers (1,932 endpoints
below the hold margin, RSZ-0064 on some); core_clk 544.1 ps of insertion and 138.9 ps of skew at SS
before routing. Global route without overflow (21.3% of the tracks, M2 39.8%), setup -8.5 ps at SS
(3 endpoints), hold +8.9 ps at FF. The detailed passes left 23,725 / 4,203 / 3,391 / 236 / 42
violations (release-5: 24,777 / 4,626 / 3,383 / 310 / 97), 34 of the 42 at x 220 to 240, y 80 to
120 um, beside the supply pair at x 229.5 um where the ease stage of run top-ease-1 mirrored the
stacked scan flops (15 end-of-line keep-outs, 10 metal spacing, 7 shorts, 7 cut spacing, 2
end-of-line spacing, 1 cut short). Its extraction (the eco stage's ``eco_before``) read setup
-3.3 ps at SS on one endpoint and hold -16.7 ps at FF on four.

The eco stage routed 512 nets to 10 violations and its third cleanup round to 1 (release-5: 39);
its extraction read setup +2.6 ps at SS and hold +7.8 ps at FF. The closing round (26 tie cells, 9
leaf buffers moved, 248 nets routed) left 6 violations after its first routing; its second routing
stopped on DRT-0218 (a guide not connected for net ``_53064_``), so those nets got their first wires
back. The retouch, mend and ease stages each ended at 0 violations. The trim stage read setup
+10.0 ps at SS, hold +9.7 ps at FF and core_clk up to 585.9 ps at SS on the ease stage's
extraction, took no clock Vt step, routed to 0 violations, and its slew step after routing found
one net over 315 ps, ``trim_net_017736`` (the output of the stage's own first buffer, 45 loads,
719.9 ps). The slew round put ``trim_late_buffer_017737`` (BUFx4) midway for all 45 loads and
routed it to 0 violations, but the report after it still found that net over the target (the
buffer drives the same 45 loads), and the stage kept the slew round's database.

Sign-off and own checks
-----------------------

``signoff run signoff/rxpcs.toml --record`` (command 1.6d, 1,651 s): **SIGNOFF FAIL**, 27 checks
passed; failed: electrical alone.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 652 s
           fail slew/func/SS: 2 pins over; worst mend_buffer_117734/A 0.709 ns (at most 0.32), trim_late_buffer_017737/Y 0.7088 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst mend_buffer_117734/A 0.3407 ns (at most 0.32), trim_late_buffer_017737/Y 0.3403 ns (at most 0.32)
   SIGNOFF FAIL rxpcs (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Among the checks passed: slack (setup +9.98 ps at SS, hold +9.46 ps at FF, both modes, 42,076
endpoints), routing (0 violations), lvs, drc (the deck's 159 of 792 windows), clocks, ir, power
(107.41 mW), bench, coverage, mutants, gatesim, equiv and crossings. The figures that
``--record`` wrote to the clone's ``runs/signoff.csv`` were not kept, since the run did not pass.

``make signoff-own`` (17 lines): every line exit status 0. core_clk across the hierarchy 587.4 ps
of insertion and 76.0 ps of skew at SS (376.7 and 59.4 ps at FF), rxclk 230.6 ps and 28.5 ps in
each lane at SS; flat timing core_clk setup +10.0 ps at SS, hold +8.8 ps at FF; power 101.81 mW
at SS with the SRAMs at 3 mW each (an estimate); scan through 29 chains, four-state, latency,
Gray buses, floorplan of both levels and Vt share pass.

The slew step after routing buffers a net by taking every load over the target to one buffer
midway, which moves the slew to the buffer's output when the loads themselves are far apart. Not
tried: splitting such a net's loads by place among several buffers, as an ECO on this routed
database; a further slew round would then have to be read again.

The whole chain ran within one working session for the first time, in about 5 h 55 min from the
clone to the end of the own checks, since the route left 42 violations where release-5's left 97
and no later held routing went above 10.

Lane sign-off with the test of the start rule
---------------------------------------------

On this run's lane, ``signoff run signoff/rxpcs_lane.toml`` at commit 061c779 (the bench of commit
dfd3d7c; run lane-signoff-5, output folder of its own): SIGNOFF PASS, 27 checks (record among
them): lines 98.8% and branches 98.3% by the design's own bench, mutants 83.3% and 100%.

Finishing from the eco stage (a probe)
--------------------------------------

To learn whether the stages after the eco stage are still needed on this layout, the finishing
stage was run on the eco stage's database in a separate clone (``FROM=eco``, 4 threads) and the
sign-off command on it (an output folder of its own): SIGNOFF FAIL, 23 checks passed (slack among
them: setup +2.6 ps, hold +7.8 ps); failed: electrical (88 pins over the slew limit at SS, up to
10.54 ns on ``_61045_/A``, and 16 pins over the capacitance limit), routing and lvs (one short of
``VDD`` with ``clknet_0_u_assemble0.g_part__1__.u_gate.u_icg_4_strip_1_net`` on M4 at (229.436,
103.077) um), drc (M4.AUX.3 at the same place, and M6.W.3 on the trunk at (33.1, 96.78) um) and
clocks (slew 64.1 ps at TT against 60). The closing, retouch and mend stages take up exactly these,
so the chain stays as it is.

Probe of the trim stage's new rules
-----------------------------------

The trim stage's rules added after run top-trim-1 (clock nets below the clock gates freed where a
marker names them, and the slew step after routing with its own routing round) were run as
sessions of a copy of the stage's script (outside the repository; the checker's report replaced by
the route stage's, the slew target after routing lowered from 315 to 280 ps so that the step has
nets to act on; 3 threads) on this run's route database as if it were the ease stage's, with the
route stage's extraction. This shows that the sessions run to their end on a top database; it
says nothing of the stage's results on the ease stage's layout.

- The clock rule, read on the clock tree stage's database: of 1,843 clock nets, 1,534 lie below a
  clock gate or drive only registers, and 309 are held (the trunk, the taps and the pad cells'
  nets above the gates, each gate's clock input).
- The first session took the route's 33 two-party markers of the taken types (22 nets), buffered
  10 nets over 320 ps of slew, put hold cells before 5 endpoints and left 3 (hold misses on lane
  scan inputs that the eco stage repairs in the chain), legalized them and named the nets to route
  again. It then crashed the first time in the hold step (``get_property`` on a path that was not
  found, where the endpoint pin was found again by its name); the step now keeps the endpoint's
  own pin and reads a missing path as no mend.
- The report session took 3 setup steps, 1 hold step and 26 slew steps in place, and listed 36
  nets for the slew session, which buffered 10 of them, legalized them (2.9 um at most) and named
  20 nets for a global route and 32 within their wires' guides.
- The routing session of the slew round (``TRIM_ROUTE=placed TRIM_TAG=slew``) started and ran
  detailed passes (2,723 / 2,102 / 1,956 / 1,671, the nets of the first session's edits being
  unrouted in the probe); it was stopped there. The whole stage then ran in this release run.
