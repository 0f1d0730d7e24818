=========
release-4
=========

A release run: ``make -j2 signoff SIGNOFF_OPTIONS=--record`` in a clean clone of the repository
with its ``build/`` a link to an empty folder, on a replaced machine (15 cores, 48 GB) with no
earlier build folder. It started at commit 392e36e (the route stage's detailed passes end after
pass 4); commit adea0a6 (the own checks four at a time) was pulled into the clone during the top's
route. Its first part reached the top's closing eco round; there the cause of the top's routing
hot spot was found (below), the run was stopped, the scan stitching was changed (commit 3fde0c2)
and the run went on from the top's stitch stage (second part).

First part
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages and their times (s)
   * - ``rxpcs_lane``
     - synth 21, floorplan 15, scan 15, pdn 16, global 67, stitch 12, place 23, cts 43, route 771
       (0 violations), finish 38, views 16 / 14 / 14
   * - ``rxpcs``
     - synth 105, floorplan 16, scan 14, pdn 73, global 1,387, stitch 19, place 307, cts 622,
       route 7,724, eco 4,984; the closing round was stopped at its start

The lane's sign-off (beside the top's stages) gave SIGNOFF PASS, 26 checks, with the figures of
run lane-signoff-3 (setup +184.5 ps, hold +7.6 ps). In the clone there is no lock folder beside
the repository, so its ``lock`` check reads not applicable.

The top repeats runs release-1 and release-2 stage for stage: clock tree stage setup -0.8 ps
(6 endpoints) and hold +4.5 ps; global route without overflow (20.8% of the tracks used, M2 40.9%),
setup -36.8 ps (4 endpoints), hold +5.2 ps; detailed passes 24,368 / 4,308 / 3,367 / 385 / 155,
the first two taking 25.0 and 34.4 minutes (14 threads, 27 to 32 GB resident). With nothing
beside it the whole stage took 2 h 9 min; release-2's first seven passes had taken 4 h 18 min.

The eco stage (``flow/eco.tcl``), on the route's 155 violations: its extraction read setup
-42.9 ps at SS (10 endpoints) and hold -27.3 ps at FF (91); its repair added 27 buffers and 241
hold buffers; with the 295 nets named in the route's violations, 1,575 nets were routed with
74,610 held, in 13 passes: 9,260 / 2,325 / 1,569 / 921 / 756 / 542 / 473 / 432 / 401 / 393 / 345 /
320 / 266. Its first cleanup round (179 nets) was at 1,129 after four passes when its 20-minute
limit stopped it, and the stage kept the first routing: 266 violations, setup -85.2 ps at SS
(2 endpoints), hold -3.2 ps at FF (1), core_clk at the top's registers 420.6 to 593.1 ps at SS.

Where the violations lie
------------------------

Counted in 20 um squares from the router's reports (a script outside the flow): of the route's
155 violations, 112 lie in x 220 to 240 um, y 100 to 120 um and 28 in x 240 to 260 um at the same
height; of the eco stage's 266, 258 lie in x 220 to 260 um, y 100 to 120 um: the strip between
lanes 4 and 5 and the srams, west of the notch's inner corner. Read from the routed database in
10 um squares, the cells there cover 75 to 96% of each square (x 200 to 270 um, y 100 to
120 um), and x 220 to 260 um, y 100 to 120 um holds 1,168 SDFHx1 and 970 HB4xp67.

Of the top's 5,569 hold cells after the clock tree stage, 2,204 stand in x 200 to 270 um,
y 95 to 125 um. Each of the 2,429 HB4xp67 there after the route was traced forward through
buffers and inverters to the pin it feeds: of the 16 largest groups by unit and pin, 1,366 feed
a scan input (SI) and 876 a data path, of registers of ``u_synsum``, ``u_pipe4`` to ``u_pipe7``
and ``u_assemble0`` to ``u_assemble3``. A path read at FF on the routed database with its
extraction (OpenSTA, one corner loaded): the scan link ``u_pipe4.out_blk_data[14]`` to ``[15]``
launches behind tap ``clock_tap_3_strip`` at 298.7 ps and captures behind ``clock_tap_4_strip``
at 355.2 ps. The registers of one pipeline stage hang on copies of one clock gate at two taps
whose arrivals differ by about 56 ps at FF, and the chains were stitched in 10 um columns
whatever clocks the registers. The clock tree stage's hold repair found 6,079 endpoints below its
10 ps margin.

Change
------

``flow/scan_stitch.tcl`` now orders each chain of a level with a clock trunk by the trunk's tile,
then by clock net (the gate that clocks the register, or the root), and in columns within each
group. The lane names no trunk and is stitched as before (its stitch database has the same
SHA-256). On the top, from this run's global placement database, in a separate build folder:

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - stitched in columns (first part)
     - stitched by clock group
   * - hold endpoints found by the repair (margin 10 ps)
     - 6,079
     - 1,837
   * - area the hold repair added
     - 1.3%
     - 0.5%
   * - hold cells (HB, not the tree's pads), whole top / in x 200-270, y 95-125 um
     - 5,569 / 2,204
     - 2,169 / 787
   * - cell area in each 10 um square of x 200-270, y 100-120 um
     - 74 to 95%
     - 66 to 90%
   * - setup at SS / hold at FF (stage report)
     - -0.8 ps (6) / +4.5 ps
     - -1.1 ps (4) / +7.4 ps
   * - core_clk at the top's registers at SS, skew
     - 404.9 to 555.7 ps, 150.8 ps
     - 404.9 to 555.4 ps, 150.5 ps
   * - scan links between two clock nets (stitch log)
     - not counted
     - 317

Still open there: the functional paths between copies of one gate at two taps (876 of the hold
cells counted in that box), which come from the taps' spread at FF, and 90% cell area in the
densest square.

Second part
-----------

The clone pulled commit 5152290 and ``make -j2 signoff SIGNOFF_OPTIONS=--record`` was started
again at 08:33 (clock of the run's log). The top's stitch, place and clock tree stages of the
separate build folder, made from the same committed files, were copied into the clone's build
folder; the stitch stage ran again (its script's comment had changed) and wrote the same
database, so the place and clock tree stages were kept by their content hashes.

The top's route on the new stitching (commit 5152290; 14 threads, the own CI run beside it for
about 15 minutes of its passes 2 and 3): 7,618 s. Its global route ends without overflow (21.3%
of the tracks used against 20.8%: M3 31.5% against 29.5% and M4 36.2% against 34.9%, the scan
links being longer), setup -33.4 ps at SS (9 endpoints) and hold -2.5 ps at FF (2 endpoints)
after its repair; detailed routing 1 h 43 min:

.. list-table::
   :header-rows: 1

   * - Detailed pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations, stitched by clock group
     - 24,955
     - 4,735
     - 3,610
     - 325
     - 75
   * - violations, stitched in columns (first part)
     - 24,368
     - 4,308
     - 3,367
     - 385
     - 155

Of the 75 left, 48 lie in x 220 to 260 um, y 100 to 120 um (140 of the 155 before), 7 in x 60 to
80 um, y 140 to 160 um, 6 in x 240 to 260 um, y 80 to 100 um. The eco stage then started on this
database and was running when the session ended; no later stage of this part has a result.
