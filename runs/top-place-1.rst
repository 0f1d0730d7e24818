===================================================
top-place-1 and top-place-2 (top size and timing)
===================================================

The first synthesis of the top gave 73,210 cells, of which 8,180 were BUFx2 from mapping, so
about 65,000 logic cells against the specification's planned 40,000 and the size check's
bound of 60,000. The counts by unit were::

    top_chien     24,785
    top_synsum    13,118
    top_deskew     9,771
    top_kes        8,775
    top_lane_pipe    923 each, four
    top_extract    1,720
    top_ring       1,632
    top_readout    1,513

top-place-1 placed this netlist with core_clk at -45.4 ps (TNS -336.4 ps, 38 endpoints).

Two causes were fixed in the RTL. top_synsum weighted every chunk on arrival with constant
multipliers for each position its lane can carry and updated a slot from all lanes at once,
which took about 7,000 cells of multiplexers. A chunk arrives from a lane only once in about
26 core cycles, so one shared weighting bank behind per-lane hold registers and an arbiter
serves all lanes, at the cost of 3 to 10 cycles of latency (bound 60, measured 39). It went
from 13,118 to 6,916 cells. The syndrome bus of lanes 4 to 7 had two register stages, one of
which the synsum hold register now replaces (about 1,300 cells with the flip-flops'
inverters).

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells, synthesized
     - Placed cells
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - failing
   * - top-place-1
     - about 65,000
     - not read
     - -45.4
     - -336.4
     - 38
   * - top-place-2
     - 57,683
     - 65,640
     - -6.1
     - -10.2
     - 3

The remaining path in top-place-2 runs from the synchronized marker period through the x10
spacing adder of the deskew into ``marker_spacing`` (938 ps of data path, 19 logic levels of
the adder's carry chain)::

    u_ring.core_marker_period[4]$_DFF_P_/CLK ... u_deskew.marker_spacing[13]$_SDFF_PN0_/D
    932.4   data required time
    -6.1    slack (VIOLATED)

The period is quasi-static, so the deskew now registers it once before the arithmetic. The
bench passes after the change. The top has not been placed again with it yet.

Global placement of the top takes about 17 minutes at six threads, most of the top's flow.
Not run: clock tree, global and detailed routing.
