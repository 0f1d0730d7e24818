===========
top-close-3
===========

The closing eco round (``make top-close``, ``flow/eco_close.tcl``) on the eco stage's database of
run top-route-4, with the detailed route changed to route only the nets that the round touches,
every other wire held where it is (``flow/held_route.tcl``). The lane views are those of run
lane-route-2. Threads: 12 (``ROUTE_THREADS``). The stage took 35 minutes (2,085 s), against 2.5
to 4 hours for runs top-close-1 and top-close-2.

Cause acted on
--------------

Runs top-close-1 and top-close-2 routed 3,834 nets again: the nets that the round changed and those
of every cell beside a changed one, which had been added after a first run stopped on a pin
without access point (DRT-1231). The detailed router then also ripped up and moved wires round
them, and took 11 to 23 minutes a pass. The router takes the wires of special nets as fixed
shapes. So, for one routing, every routed signal net that the round does not touch becomes a
special net, with its wire's segments, vias and patches copied as special boxes of the same size;
its own wire is detached and kept, and given back afterwards. The pins of a held net need no
access point, so the neighbours' nets are no longer routed again.

Probes on the eco stage's database (``probe`` scripts, not part of the flow):

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - 17 nets (the 15 drivers over their capacitance limit, ``net11989``, ``net13384``) routed
       again, 76,286 nets held, 8 threads
     - 210 violations after the first pass, 1 after the fourth (``net13384`` against the notch's
       blockage at 269.987, 107.406 um); 6 minutes; then a segmentation fault in the router's
       write-back (``io::Writer::updateDbAccessPoints``)
   * - 2 nets, with the access points stored by the earlier routes cleared first
     - 1 violation after one pass, written back, every held wire given back
   * - the same without clearing them
     - segmentation fault at the same place

The stage therefore clears the stored access points before each routing. The notch: for the
routing only, each routing layer's blockage over the notch is widened by one track pitch beyond
its west and south edges.

The leaf clock buffers
----------------------

The round moves far register clock pins (slew over 50 ps at SS) away from long leaf nets. The
first full run with held wires fed a new buffer at the far sinks from the leaf buffer's input net,
as in run top-close-1: 402 nets routed, 3,501 violations after the first pass and 201 after the
twelfth; 190 of the 201 lay on those input nets (``clknet_0_*``), which carry the trees' double
spacing rule and had to leave the cluster of eight leaf buffers of ``u_synsum``'s slot gates
(within 4 x 2 um in the strip between the lanes and the SRAMs) for the new buffers 30 to 50 um
away. Two probes that routed again the nets round those violations on the saved result did not
converge (2,616 nets freed with their wires kept: 840 violations, unchanged for three passes;
585 named nets from their pins: 7,180, then 1,676 after four passes; both stopped). Moving the
leaf buffer to the centre of its sinks' bounding box in place of a new buffer left 118
violations, 104 of them still on the input nets. In the run recorded here the input net of a moved
leaf drops the double-spacing rule (it is the one net of that tree that changes length, a run of
20 to 55 um from one BUFx12 to another):

.. code-block:: text

   close: clknet_3_0__leaf_clock_free_3_strip_1_net (10 of 10 sinks far): clkbuf_3_0__f_clock_free_3_strip_1_net moves from 212.004 89.91 to 162.324 65.475; ...
   close: 25 tie cells and 0 leaf buffers added, 12 leaf buffers moved, 154 cells in all, 384 nets routed again, 228 of them had wires
   held_route: 76075 nets held as special wiring (1546379 boxes)
   close: 0 of 384 nets routed again had guides over 20 um beyond their pins and are given their pins' box (close_guides.rpt)

The repair: 28 cells resized and 52 buffers for slew, 18 resized and 8 buffers for setup, 69 hold
cells. The detailed route, bounded at twelve passes:

.. code-block:: text

   2931 / 488 / 289 / 79 / 58 / 52 / 52 / 16 / 16 / 13 / 13 / 13 violations

The 13 are M2 shorts, each between a net routed here and a held one, scattered over the core. The
stage then routes the small nets that they name once more; the global route, called a second time
in the session, gave guides that did not reach the nets' pins, and the router stopped on them
(DRT-0218, ``_51621_``, ``scan_in[16]``, ``net13362``, ``_49686_``); the stage gave those nets their
first wires back and went on, as written. No net is open and no antenna rule is broken.

Result
------

Extracted at the end of the stage (its own report, ``close_after_*``), against the same report of
the eco stage's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco stage (run top-route-4)
     - this run
   * - router violations
     - 1 (M2 against the notch)
     - 13 (M2 shorts)
   * - setup at SS, ``core_clk``
     - -22.2 ps, 4 endpoints
     - -27.0 ps, 9 endpoints (``u_pipe7.out_blk_lock_lost`` to ``u_deskew.lanes_ready`` through
       ``net11989``, 30.7 fF at a BUFx2, still routed 30 um beyond its pins)
   * - hold at FF
     - -6.7 ps, 5 endpoints
     - -2.6 ps, 3 endpoints
   * - ``core_clk`` insertion at SS (stage report)
     - 610.8 ps
     - 613.5 ps

Not used: the routing leaves 13 shorts. The top still finishes from the eco stage.

``net11989`` read wire by wire in this database: its pins span 101.7 x 2.6 um and its wire 130.2 um
(within 1.7 um of the pins' box), so its 30.7 fF is that of the net's own length, not of a detour;
the guides of 30 um beyond its pins in the eco stage were the global route's, not the wire's.

Retouch stage
-------------

A further stage (``flow/eco_retouch.tcl``, ``make top-retouch``) starts from this database: it
repairs with every net extracted and routes, in one global route, the nets that its repair changes
and the small nets named in the 13 violations, every other net held. Both of its runs stopped in
the setup repair, on its first move that disconnected a pin (a pin swap), with a segmentation fault
in ``grt::GlobalRouter::addDirtyNet``, whether the global router was set up before the repair or
after it:

.. code-block:: text

   [INFO RSZ-0094] Found 20 endpoints with setup violations.
   0* | ... | -27.034 | -81.7 | -63.6 | 20 | u_deskew.lanes_ready$_SDFF_PN0_/D
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# odb::dbITerm::disconnect()
    4# rsz::SwapPinsMove::swapPins(...)

The closing round's repair on the eco stage's database, whose nets all have guides, connected and
disconnected pins without such a stop; most nets of this database have no guides, since the
held nets' guides are cleared for the routing. A third run therefore began with a global route of
every net, and gave the nets it routes again guides over their pins' box grown by two gcells in
place of a second global route. It got through its repair (estimated setup +10.1 ps and hold
+10.0 ps, with margins of 10 ps; 23 cells resized, 19 of them to a faster Vt, three pin swaps, 33
hold cells; no net on a failing path ran over 20 um beyond its pins) and routed 153 nets:

.. code-block:: text

   retouch: 33 cells added, 153 nets routed again, 23 of them had wires
   787 / 121 / 75 violations (M2 shorts 29, eolKeepOut 21, ...)

Its fourth pass then ran on one thread at 20% for over 15 minutes, as the last pass of run
top-close-2 had, and the run was stopped; no database, no extraction. The stage is not in use.
Why the router stalls there was not found; the region of that pass was not read.
