=========
release-1
=========

A release run: ``make signoff`` in a clean clone of the repository with its ``build/`` a link to
an empty folder, started at commit bc3a32b and brought to commit facaaca (the mend stage) before
its top's detailed route, with no change to the files that the stages before it read. It ran on
the same machine as the working sessions and did not finish in the session.

Stages run
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages and their times (s)
   * - ``rxpcs_lane``
     - synth 34, floorplan 22, scan 17, pdn 27, global 69, stitch 14, place 27, cts 53, route
       1,018, finish 51, views 20 / 18 / 21
   * - ``rxpcs``
     - synth 151, floorplan 22, scan 16, pdn 105, global 1,462, stitch 16, place 323, cts 1,029;
       route started three times: the first two were stopped by the kernel's out-of-memory killer
       (25 GB resident, 60% through the first detailed pass) while a mend stage session (21 GB)
       and then the whole sign-off run of the top were on the machine; the third ended in 12,303 s
       (with other runs beside it for the first hour): global route without overflow, setup
       -36.8 ps at SS (4 endpoints) and hold +5.2 ps at FF at the global route, and 13 violations
       after ten detailed passes (24368 / 4308 / 3367 / 385 / 155 / 55 / 39 / 34 / 34 / 13; the
       working build's route of run top-route-4 left 2). The eco stage was running when the session
       ended.

Compared with the working build
-------------------------------

The top's synthesized netlist is the same file (same SHA-256) as the working build's. The lane is
not: its final netlist, DEF and parasitics differ, since the working build's lane stages ran on
2026-12-25 with earlier versions of seven flow scripts (``flow/synth.tcl``, ``pdn.tcl``,
``global_place.tcl``, ``clock_trunk.tcl``, ``route.tcl``, ``finish.tcl``, ``stream.py``). The
top's clock tree stage, on the new lane's views, reads setup -0.8 ps (6 endpoints) and hold
+4.5 ps, against -0.3 ps and -8.2 ps in the working build.

The lane of this run, signed by ``signoff run signoff/rxpcs_lane.toml`` in the clone (not
recorded):

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.18454, recorded as 0.15633 (within 0.02)
   SIGNOFF FAIL rxpcs_lane (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every other check passes: setup +184.5 ps, hold +7.6 ps, routing, lvs and drc clean, 3.37 mW. The
``lock`` check is not applicable in the clone, which has no locked limits beside it.

What this shows
---------------

The layouts signed off in runs lane-signoff-2 and top-signoff-6 are not what the committed flow
builds from an empty folder. The release has to go through to its end on the committed flow, with
its figures recorded, before release 1.0 can be stated; the mend stage lists the cells and nets
that it changes by name, read on the layout of run top-close-4, and a rebuilt top need not have
them.
