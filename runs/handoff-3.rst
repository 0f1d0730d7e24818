=========
handoff-3
=========

``make handoff`` on the finished databases of the top (run top-close-5, signed off in run
top-signoff-6) and of the lane (run lane-route-2, signed off in run lane-signoff-2), with the top's
views built again in the same call (one OpenROAD session a corner). It was run from the working
build folder, not from a clean checkout, with the finished databases taken as built (make's ``-o``
on the finished top and the lane's views).

.. code-block:: text

   build/rxpcs/views/rxpcs.lef: obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP, dropped M8 M9 Pad
   build/rxpcs/views/rxpcs.lef: notch [270.0, 104.976, 432.0, 174.96] cut from 13 obstructions
   build/handoff/rxpcs_lane.lef: obstructions on LVTN LVTP M1 M2 M3 M4 M5 RVTN RVTP SLVTN SLVTP, dropped none
   build/handoff/rxpcs_lane.func.sdc: 3 clocks, read against build/handoff/rxpcs_lane.v without warnings
   build/handoff/rxpcs_lane.shift.sdc: 3 clocks, read against build/handoff/rxpcs_lane.v without warnings
   build/handoff/rxpcs.func.sdc: 10 clocks, read against build/handoff/rxpcs.v without warnings
   build/handoff/rxpcs.shift.sdc: 10 clocks, read against build/handoff/rxpcs.v without warnings
   build/handoff: 21 files and SHA256SUMS

The 22 files and their sizes in bytes:

.. code-block:: text

   2871 README                 1699 SHA256SUMS
   419660 rxpcs.func.sdc         163062372 rxpcs.gds
   183167 rxpcs.lef              244259161 rxpcs.odb
   417435 rxpcs.shift.sdc        141128206 rxpcs.spef
   32348087 rxpcs.v                938778 rxpcs_fast.lib
   79863 rxpcs_lane.func.sdc    23154758 rxpcs_lane.gds
   33487 rxpcs_lane.lef         36245362 rxpcs_lane.odb
   89909 rxpcs_lane.shift.sdc   24617307 rxpcs_lane.spef
   4000348 rxpcs_lane.v           185837 rxpcs_lane_slow.lib
   185289 rxpcs_lane_fast.lib    185515 rxpcs_lane_typical.lib
   941083 rxpcs_slow.lib         939424 rxpcs_typical.lib

Both layouts are signed off from the working build folder; the committed flow has not been shown
to rebuild them (run release-1), so this hand-off is not a release. It has to be built again on
the databases of a release run.
