====
Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Timing is
at the slow corner (SS, 5% derate, the specification's uncertainties), after placement and
repair with ideal clocks, scan flops and clock gates in place. Hold is read at the fast corner
with ideal clocks, so it is shown only once the clock tree exists. Overflow and DRC counts start
with global routing. Cells are placed instances without taps. Every figure with an SRAM path rests
on the kit's typical-only fakeregfile model and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS core_clk (ps)
     - TNS core_clk (ps)
     - WNS rxclk (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record (title)
   * - lane-place-1
     - rxpcs_lane
     - placement
     - +173.7
     - 0
     - +917.8
     - not built
     - not run
     - not run
     - 15,695
     - 2,420.1
     - lane-place-1
   * - top-place-1
     - rxpcs
     - placement
     - -45.4
     - -336.4
     - +671.7 (rxclk7)
     - not built
     - not run
     - not run
     - 73,210 synthesized
     - not read
     - top-place-1
   * - top-place-2
     - rxpcs
     - placement
     - -6.1
     - -10.2
     - +665.4 (rxclk7)
     - not built
     - not run
     - not run
     - 65,640
     - 9,254.1
     - top-place-1
   * - lane-place-2
     - rxpcs_lane
     - placement
     - +159.7
     - 0
     - +895.8
     - not built
     - not run
     - not run
     - 15,706
     - 2,420.7
     - lane-place-1
   * - lane-place-3
     - rxpcs_lane
     - placement
     - +17.8
     - 0
     - +918.8
     - not built
     - not run
     - not run
     - 14,280
     - 2,129.6
     - lane-place-3 and top-place-3
   * - top-place-3
     - rxpcs
     - placement
     - -3.0
     - -3.1
     - +706.4 (rxclk7)
     - not built
     - not run
     - not run
     - 65,436
     - 9,239.2
     - lane-place-3 and top-place-3
   * - top-route-1
     - rxpcs
     - global route (552 overflows left) and two bounded detailed passes
     - -290.2 (sign-off)
     - -90,496 (flow)
     - +788.0 (rxclk1, flow)
     - -165.8 at FF (sign-off)
     - 552
     - 12,260 (router)
     - 65,436 placed before the tree
     - 10,048 (sign-off)
     - top-cts-1 and top-route-1
   * - lane-route-1
     - rxpcs_lane
     - detailed route and GDS, third pass
     - +149.1
     - 0
     - not read
     - +7.7 at FF
     - 0 (global route)
     - 0
     - 14,280 placed before the tree
     - not read
     - lane-route-1
   * - lane-route-2
     - rxpcs_lane
     - detailed route and GDS, syndrome beats
     - +156.5
     - 0
     - +719.2
     - +7.8 at FF
     - 0 (global route)
     - 0
     - 14,597 placed before the tree
     - 2,405.3 (sign-off)
     - lane-signoff-2
   * - top-place-4
     - rxpcs
     - placement, beats, receiving registers under the SRAMs, new grid
     - +1.3
     - 0
     - +597.5 (rxclk0)
     - not built
     - 0 (scratch global route)
     - not run
     - 65,955 and 16 macros
     - 9,454.1
     - top-place-4
   * - top-route-2
     - rxpcs
     - clock trees (designed trunk), global route, detailed route stopped in its third pass
     - 0.0 (clock tree stage)
     - 0
     - +784.8 (rxclk0)
     - +5.2 at FF (clock tree stage)
     - 0
     - 16,162 router violations after the second pass
     - not read
     - not read
     - top-route-2
   * - top-route-3
     - rxpcs
     - grid without rail stacks to M7, padded global placement, clock trees, global route, detailed
       route bounded at ten passes, eco stage, finished layout
     - -28.1 (scratch finish with every net extracted; +5.4 with 532 nets missing)
     - 0
     - +784.2 (rxclk7, finish stage)
     - -26.3 at FF, 182 endpoints (same scratch finish)
     - 0
     - 72 router violations after ten passes, 0 after the eco stage
     - not read
     - not read
     - top-route-3
   * - top-signoff-2
     - rxpcs
     - whole sign-off run of the finished closure layout (SIGNOFF FAIL)
     - +5.4 (sign-off, 532 nets without parasitics)
     - 0
     - not read
     - +6.4 at FF (sign-off, same gap)
     - 0
     - one open net and two M5 minimum-area markers (routing check); no DRC marker
     - not read
     - not read
     - top-signoff-2
   * - top-signoff-3
     - rxpcs
     - netlist and parasitic checks of the sign-off command on the renamed final netlist (``--only``)
     - -28.1 (sign-off)
     - -73.1 (sign-off)
     - not read
     - -26.3 at FF, 182 endpoints (sign-off)
     - 0
     - one open net and two M5 minimum-area markers (routing check)
     - not read
     - not read
     - top-signoff-3
   * - top-route-4
     - rxpcs
     - eco stage, extracted (synthesis keeping copied registers, M6 pairs below the leg, ring_clk balanced)
     - -22.2
     - -25.3
     - not read
     - -6.7 at FF, 5 endpoints
     - 0
     - 2 after ten detailed passes, 1 after the eco stage
     - not read
     - not read
     - top-route-4
   * - top-signoff-4
     - rxpcs
     - whole sign-off run on the layout of run top-route-4
     - -22.2 (sign-off)
     - -25.3 (sign-off)
     - not read
     - -6.7 at FF, 5 endpoints (sign-off)
     - 0
     - DRC without a marker
     - not read
     - not read
     - top-signoff-4
   * - top-close-1
     - rxpcs
     - closing eco round on the eco stage of run top-route-4, extracted (not finished)
     - -842.2
     - -415,476.3
     - not read
     - -222.1 at FF, 16 endpoints
     - 0
     - 2 after twelve detailed passes
     - not read
     - not read
     - top-close-1
   * - handoff-1
     - both
     - ``make handoff`` on the finished layouts of runs top-route-4 and lane-route-2 (21 files and SHA256SUMS; every SDC read against its netlist without a warning)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - handoff-1
   * - top-close-2
     - rxpcs
     - closing eco round as top-close-1 with the detouring guides replaced by the nets' boxes (stopped in its twelfth detailed pass)
     - not read
     - not read
     - not read
     - not read
     - not read (no congestion report written)
     - 52 after eleven detailed passes
     - not read
     - not read
     - top-close-2
   * - top-close-3
     - rxpcs
     - closing eco round with every untouched net held; far leaf buffers moved, their input nets on the default rule
     - -27.0 (extracted)
     - -63.6
     - +783.8 (rxclk0)
     - -2.6 ps at FF (3 endpoints)
     - not read (no congestion report written)
     - 13 after twelve detailed passes
     - 154 added
     - not read
     - top-close-3
   * - top-close-4
     - rxpcs
     - retouch stage on the closing round's layout, five runs; the fifth (notch corner kept out of
       the repair, useful skew at two registers, Vt swaps in place keep their wires) is finished
     - +8.0 (extracted)
     - 0
     - +783.8 (rxclk0)
     - +10.0 ps at FF
     - not read (no overflow line in the log)
     - 6 after twelve detailed passes, 1 after a cleanup round
     - 36 added
     - not read
     - top-close-4
   * - top-signoff-5
     - rxpcs
     - whole sign-off run on the layout of run top-close-4
     - +8.0 (sign-off)
     - 0
     - not read
     - +10.0 ps at FF (sign-off)
     - not read
     - routing 1 M2 short; lvs 1 short; drc 2 markers of rule M6.W.3 on the trunk net
     - not read
     - 10,598 (sign-off)
     - top-signoff-5
   * - top-own-3
     - both
     - the project's own checks on the layout of run top-close-4
     - +8.0 (flat, SS)
     - 0
     - +747.7 (flat)
     - +8.0 ps at FF (flat)
     - not read
     - not read
     - 74,417 top cells (power report)
     - not read
     - top-own-3
   * - handoff-2
     - both
     - ``make handoff`` on the finished layouts of runs top-close-4 and lane-route-2 (21 files and SHA256SUMS; every SDC read against its netlist without a warning)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - handoff-2
   * - top-close-5
     - rxpcs
     - mend stage on the retouch stage's layout: faster Vt in place on late core_clk branches and
       two slew drivers, five buffers midway on long nets, the last short routed again with a
       blockage, the trunk's short M6 piece lengthened; finished
     - +8.0 (extracted)
     - 0
     - +783.8 (rxclk0)
     - +8.9 ps at FF
     - not read
     - 2 after twelve detailed passes, 1 after cleanup round 1, 0 after round 2
     - 5 added
     - not read
     - top-close-5
   * - top-signoff-6
     - rxpcs
     - whole sign-off run on the layout of run top-close-5: SIGNOFF PASS
     - +8.0 (sign-off)
     - 0
     - not read
     - +8.9 ps at FF (sign-off)
     - not read
     - routing 0 violations; lvs clean; drc 0 markers (159 of 792 windows, and 159 in each of three other
       draws, ``--seed 3`` to ``5``)
     - not read
     - 10,598 (sign-off)
     - top-signoff-6
   * - top-own-4
     - both
     - the project's own checks on the layout of run top-close-5: every line passes
     - +8.0 (flat, SS)
     - 0
     - +747.2 (flat)
     - +6.9 ps at FF (flat)
     - not read
     - not read
     - 74,422 top cells (power report)
     - not read
     - top-own-4
   * - handoff-3
     - both
     - ``make handoff`` on the finished layouts of runs top-close-5 and lane-route-2
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - handoff-3
   * - release-1
     - both
     - ``make signoff`` from a clean clone with an empty build folder, not finished; its lane
       passes its own sign-off but for ``record`` (setup +184.5 ps against +156.3 recorded)
     - -0.8 (top, clock tree stage)
     - -1.9
     - not read
     - +4.5 ps at FF (top, clock tree stage)
     - not read
     - lane: 0 after its route
     - not read
     - not read
     - release-1
   * - lane-signoff-3
     - rxpcs_lane
     - the lane as the committed flow builds it in a clean clone (the lane of release-2, the same
       layout as release-1's), whole sign-off with ``--record``: SIGNOFF PASS
     - +184.5 (sign-off, an output)
     - 0
     - +720.2 (finish stage)
     - +7.6 ps at FF (sign-off)
     - not read
     - routing 0 violations; lvs clean; drc 0 markers (36 of 45 windows)
     - 14,176 (size check)
     - 2,402.2 (sign-off)
     - lane-signoff-3
   * - release-2
     - both
     - ``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone with an empty build folder, on
       the flow with the eco stage's held routing and the mend stage's rules
     - see its record
     - see its record
     - see its record
     - see its record
     - see its record
     - see its record
     - see its record
     - see its record
     - release-2
   * - release-3
     - both
     - ``make -j2 signoff SIGNOFF_OPTIONS=--record`` from a clean clone with an empty build folder;
       the lane's stages and its sign-off (SIGNOFF PASS, the figures of lane-signoff-3), the top's
       stages to its global placement, then lost with the machine's environment
     - lane: +184.5 (sign-off)
     - lane: 0
     - not read
     - lane: +7.6 ps at FF (sign-off)
     - not read
     - lane: 0 after its route
     - not read
     - not read
     - release-3
   * - release-4
     - both
     - ``make -j2 signoff SIGNOFF_OPTIONS=--record`` from a clean clone with an empty build folder:
       the lane signed off again; the top through its route and eco stage (266 violations, 258 of
       them in one strip of hold cells), then stopped, its scan stitching changed and started again
       from the stitch stage (hold cells 5,569 to 2,169 at the clock tree stage; route 75
       violations after pass 4 in place of 155); its eco stage was running at the end
     - -85.2 (top, eco stage, first part); -33.4 (top, global route, second part)
     - -86.5; -164.9
     - not read
     - -3.2 ps at FF (top, eco stage, first part); -2.5 ps (global route, second part)
     - 0 (top, global route, both parts)
     - top: 155 after the route, 266 after the eco stage (first part); 75 after the route (second)
     - not read
     - not read
     - release-4
   * - release-5
     - both
     - ``make -j2 signoff SIGNOFF_OPTIONS=--record`` from a clean clone at commit 4ec42b4 (the RTL
       with the skew limit, start rule and handshake mends): the lane signed off (SIGNOFF PASS);
       the top through its route, eco, closing, retouch and mend stages, whose held routings did
       not converge
     - +189.3 (lane, sign-off); -19.6 (top, global route); -12.0 (top, eco stage); -60.5 (top,
       closing round, u_deskew.lanes_ready)
     - -34.7 (global route); -29.7 (eco stage)
     - not read
     - +7.6 ps at FF (lane, sign-off); +2.5, +5.0 and +4.7 ps (top: global route, eco stage,
       closing round)
     - 0 (top, global route)
     - lane 0; top: 97 after the route, 39 after the eco stage, 152 after the closing round, 199
       after the retouch stage's first routing, 230 after the mend stage
     - not read
     - not read
     - release-5
   * - top-ease-1
     - rxpcs
     - the ease and polish stages on the mend stage's database of release-5: cells against a
       crowded supply stripe mirrored in place, the ring clock's strip line buffered, Vt swaps on
       setup; then hold cells, slew buffers and the last violations routed alone
     - +10.3 (ease stage, extraction and sign-off)
     - 0
     - +778.3 (ease stage, extraction)
     - -1.4 ps at FF (ease stage, extraction and sign-off)
     - not read
     - 20 after the ease stage (88 before it), 8 shorts, drc 0 markers (sign-off on its layout:
       SIGNOFF FAIL, 25 checks passed); 133 after the polish stage's first routing
     - not read
     - 10,291 (sign-off on the ease stage's layout)
     - top-ease-1
   * - top-trim-1
     - rxpcs
     - the trim stage on the ease stage's database of release-5: clock Vt steps, one slew buffer,
       two hold cells, the router checker's two-party markers routed again with every other wire
       held, five cleanup rounds, setup and hold steps in place; then finishing and sign-off
     - +9.3 (stage extraction and sign-off)
     - 0
     - +778.3 (stage extraction)
     - +2.7 ps at FF (stage extraction and sign-off)
     - not read
     - router 0 after round 5; sign-off on its layout: SIGNOFF FAIL, 26 checks passed, routing 6
       entries and 3 shorts (held leaf clock nets), 8 pins over the slew limit, drc 0 markers
     - not read
     - 10,291 (sign-off)
     - top-trim-1
   * - lane-signoff-4
     - rxpcs_lane
     - the lane of release-5 (mended RTL) signed off again with the testbenches of commit b3c0ff1
       (the lane's eighth bench run, relock under a ring reset), ``--record``: SIGNOFF PASS, 26
       checks; coverage 98.75% / 98.28%, mutants 27 of 30 and 20 of 20
     - +189.3 (sign-off)
     - 0
     - not read
     - +7.6 ps at FF (sign-off)
     - not read
     - routing 0 violations; lvs clean; drc 0 markers
     - 14,157 (size check)
     - 2,411.7 (sign-off)
     - lane-signoff-4
   * - release-6
     - both
     - ``make -j2 signoff SIGNOFF_OPTIONS=--record`` from a clean clone at commit d4e0b6b (scripts of
       061c779 from the closing round on): the whole chain; lane SIGNOFF PASS; top SIGNOFF FAIL on
       electrical alone (2 pins of one net, 709 ps at SS), 27 checks passed; own checks all pass
     - +9.98 (top, sign-off); +189.3 (lane, sign-off)
     - 0
     - not read
     - +9.46 ps at FF (top, sign-off); +7.6 ps (lane)
     - 0 (top, global route)
     - top: 42 after the route, 1 after the eco stage, 0 after the retouch, mend, ease and trim
       stages; routing 0, drc 0 markers at sign-off
     - 68,449 (synthesized)
     - 10,262 (sign-off)
     - release-6
   * - release-7
     - both
     - ``make -j2 signoff SIGNOFF_OPTIONS=--record`` from a clean clone at commit 2402523 on a
       machine about half as fast: lane rebuilt, SIGNOFF PASS; top stopped in its detailed
       routing when the session ended, no sign-off
     - +185.3 (lane, sign-off); top not read
     - 0 (lane)
     - not read
     - +7.95 ps at FF (lane, sign-off)
     - 0 (top, global route)
     - lane 0 after its route; top 17,858 at 30% of the second detailed pass
     - 15,565 (lane, synthesized)
     - not read
     - release-7
   * - release-8
     - both
     - ``make -j2 signoff SIGNOFF_OPTIONS=--record`` from a clean clone at commit 63b244f (tests
       of f97c5db): lane SIGNOFF PASS; top stopped in the mend stage, its router violations
       rising at every stage after the eco stage; no top sign-off
     - +185.3 (lane, sign-off); -4.9 (top, closing round's extraction)
     - 0 (lane)
     - not read
     - +7.95 ps at FF (lane, sign-off); +2.6 ps (top, closing round)
     - 0 (top, global route)
     - top: 65 after the route, 62 after the eco stage, 121 after the closing round, 168 after the
       retouch stage, 259 after the mend stage's first routing
     - 15,565 (lane, synthesized)
     - not read
     - release-8

Function runs of the sign-off command:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
     - Record (title)
   * - bench-1
     - bench
     - 11 of 12 runs, then 12 of 12 after the fix
     - bench-1
   * - mutants-1
     - coverage, mutants
     - 23 of 30 and 14 of 20
     - mutants-1
   * - mutants-2
     - bench, coverage, mutants
     - 29 of 30 and 20 of 20, 99.06% of lines, 98.85% of branches
     - mutants-1
   * - lane-signoff-1
     - every check of ``rxpcs_lane``
     - SIGNOFF PASS
     - lane-signoff-1
   * - top-signoff-1
     - every check of ``rxpcs``
     - SIGNOFF FAIL: lock, size, design, bench, coverage and mutants pass, 16 more (antenna among them, which the kit has no rules for) fail only on their stale pending rows; rtl, crossings, routing, ir, drc, lvs, slack, clocks and electrical open
     - top-signoff-1
   * - lane-signoff-2
     - every check of ``rxpcs_lane``
     - SIGNOFF PASS, mutants 27 of 30 and 20 of 20 with the lane's port-level bench
     - lane-signoff-2
   * - top-own-1
     - the project's own checks on the closure layout of run top-route-3
     - scan, four-state, floorplan and Vt share pass; latency 44 cycles; flat timing -28.1 ps setup and -26.3 ps hold; every timing session fails on the open trunk net
     - top-own-1
   * - top-own-2
     - the project's own checks on the layout of run top-route-4
     - Gray buses, power, latency, ring_clk and rxclk flat timing pass; core_clk setup -22.2 ps, hold -6.7 ps, skew 107.5 ps and insertion 610.8 ps at SS
     - top-own-2
