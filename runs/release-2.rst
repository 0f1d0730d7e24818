=========
release-2
=========

A release run: ``make signoff`` in a clean clone of the repository with its ``build/`` a link to
an empty folder, on a replaced machine (15 cores, 48 GB) on which no earlier build folder was
left. It started at commit 4ce9901 (the top's stages at 12 threads and its routing stages at 14;
the lane's at 6 and 12 as before). After the top's global placement its ``make`` was stopped at
the stage boundary and started again as ``make signoff SIGNOFF_OPTIONS=--record`` at commit
8b375dd, which reads the new Makefile (the eco stage's held routing, its dependencies, and the
option); the stages already built were kept, since none of their inputs had changed. Later
commits were pulled into the clone before the stages that read them started.

Stages run
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages and their times (s)
   * - ``rxpcs_lane``
     - synth 35, floorplan 18, scan 17, pdn 28, global 104, stitch 22, place 38, cts 75, route
       and the rest as in its make log; detailed route 0 violations
   * - ``rxpcs``
     - synth 162, floorplan 39, scan 30, pdn 143, global 2,184 (its timing-driven repair runs on
       one thread, so the twelve threads did not shorten it against release-1's 1,462 s at six),
       stitch 36, place 451, cts 1,129; route started at 20:38 (clock of the run's log)

After the top's clock tree stage, ``make`` was stopped once more as the route began and started
again as ``make -j2 signoff SIGNOFF_OPTIONS=--record`` at commit 44f0e95, so that the lane's
sign-off ran beside the top's route (it gave SIGNOFF PASS again, 26 checks, exit status 0).

The top
-------

The top matches run release-1 stage for stage so far, though its stages ran at 12 threads in
place of 6 and its route at 14 in place of 12: the clock tree stage reads setup -0.8 ps (6
endpoints) and hold +4.5 ps; core_clk at the top's registers 404.9 to 555.7 ps at SS; the global
route ends without overflow at setup -36.8 ps (4 endpoints) and hold +5.2 ps; and the detailed
route's passes leave 24,368 / 4,308 / 3,367 / 385 / 155 / 55 / 39 violations, as there.

.. list-table::
   :header-rows: 1

   * - Detailed pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations after it
     - 24,368
     - 4,308
     - 3,367
     - 385
     - 155
     - 55
     - 39
   * - minutes (14 threads, 27 to 31 GB resident)
     - 37.7
     - 58.6
     - 35.8
     - 28.2
     - 26.2
     - 16.8
     - 54.9

Each pass sweeps the whole die, so the passes that take the last few hundred violations cost
about as much as the first: passes 4 to 6 took 98 minutes for 385 to 39, and release-1's last
three went from 39 to 13. Its later passes (of ten, ``-droute_end_iter 9``) were still running
when the session ended, so no routed database was written: a continuation of this run starts the
route again from the clock tree stage's database. The global route's checkpoint
(``global_routed.odb``) is saved, but no stage starts from it.

What this shows
---------------

The lane's stages and the top's stages up to its route repeat exactly, at the pinned thread
counts and across machines of the same kind. The release does not fit one working session: the
top's chain up to its route took 1 h 10 min, its route over 4 h 20 min without ending, and the
four eco stages, the finishing stage, the top's sign-off and the own checks come after. Not tried:
fewer detailed passes in the route stage, leaving the last violations to the eco stage, whose
held routing of the nets they name now does what the long tail of passes does; and a route split
into a global and a detailed stage, so that a stop loses less.

The lane
--------

The lane's layout is that of run release-1 (setup +184.5 ps and hold +7.6 ps at its stage
reports and at sign-off, the same figures), so the lane's stages repeat at their pinned thread
counts on a replaced machine of the same kind. Its whole sign-off with ``--record`` in the clone
(run lane-signoff-3) gave SIGNOFF PASS, and its figures are those now in ``runs/signoff.csv``.

Probes of the changed eco stages on the lane
--------------------------------------------

Not part of the flow; run from the repository on copies of the lane's routed database, since the
top's databases did not exist yet:

- ``flow/eco.tcl`` with the lane's settings: its repair added 36 cells; 182 nets were routed again
  with 16,384 held as special wiring, 193 / 10 / 10 / 0 violations in the first routing's passes,
  no cleanup round; the stage's extraction read setup +185.1 ps and hold +9.9 ps (7.6 before).
- ``flow/eco_mend.tcl`` with its targets lowered to 150 ps of insertion and 230 ps of slew (a copy
  of the script), so that it had work to do: five leaf buffers of one gated tree L to SL (latest
  core_clk register 156.3 to 149.7 ps, setup and hold unchanged), one driver to SL (237.5 to
  223.0 ps), one buffer on a net of 65 loads for the 28 over 230 ps; nine nets routed again, 0
  violations; the stage's report session read core_clk 149.7 ps.
- The mend stage's blockage over a cell's obstruction, on an MX-placed flop: the box lands on the
  mirrored obstruction (the stage had stopped on any cell not placed R0).
