============================
okehampton-rxpcs integration
============================

The okehampton-rxpcs block is the receive side of one Serial RapidIO Gen4 x8 port, delivered to
the chip as one hard macro on ASAP7. Its eight lane partitions stand along the south edge and
face the PMA. The SRAMs, the decoder and the link-layer outputs fill the west leg, and the core
clock, the register ring and scan enter on the west edge. The chip carries four of these blocks.
The design is described in *okehampton-rxpcs specification* and the ports and registers in
*okehampton-rxpcs interface*.

The lane partition is signed off as the committed flow builds it from an empty build folder (run
lane-signoff-3; the earlier lane of run lane-signoff-2 came from older flow scripts), and the top
was signed off on the layout of run top-signoff-6 from the working build folder of earlier
sessions, which no longer exists; a release run from a clean checkout has not yet reached the
top's sign-off (run release-2). The figures below are those of the layout of run top-close-5 and
the lane of run lane-route-2 unless a row names another run. The top's
closure layout places the receiving registers of lanes 4 to 7 under their SRAMs and has a designed
``core_clk`` trunk and a new power grid. It was routed in run top-route-4 and finished by the eco
stages of runs top-close-3, top-close-4 and top-close-5, and passes the project's own checks (run
top-own-4). Figures that pass with little room are listed in section Estimates and open figures.


Outline
-------

The block is an L, the bounding box of 432 x 174.96 um without a notch of 162 x 69.984 um at its
north-east corner. The notch holds the transmit PCS of another team. The block places no rows,
cells, wires, power or pins in it, on any layer, and its rows stop 0.54 um short of it.

.. list-table::
   :header-rows: 1

   * - Region
     - Lower left (um)
     - Upper right (um)
   * - bounding box
     - (0, 0)
     - (432, 174.96)
   * - lane row and top strip
     - (0, 0)
     - (432, 104.976)
   * - west leg
     - (0, 104.976)
     - (270, 174.96)
   * - notch, not part of the block
     - (270, 104.976)
     - (432, 174.96)
   * - core, less the notch and its 0.54 um margin
     - (0.54, 0.54)
     - (431.46, 174.42)

The sign-off command counts the bounding box as the die area (die_area_um2 75,582.7). The lane
partition is 44.496 x 88.992 um (die_area_um2 3,959.8) and is placed eight times in R0, lane N at
(4.32 + 54N, 4.32).

The block routes on M1 to M7, with only M6 and M7 over the lane partitions. The kit's technology
LEF has no OVERLAP layer, so the abstract carries the L as obstructions. The abstract of the
hand-off obstructs M1 to M7 and the implant layers over the L, with the notch cut out of every
obstruction, and has nothing on M8 and M9. The chip's M8 and M9 straps can therefore run over the
whole block (section Power).


Pins
----

Signal pins lie on the south and west edges only. The north edge, the east edge and the two edges
of the notch carry none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
     - Place (um)
   * - south, under lane N
     - ``rxclkN``, ``rst_rxN_n``, ``pma_dataN[63:0]``
     - 66 a lane, 528 in all
     - M3 for ``rxclkN`` and 62 data bits, M5 for ``rst_rxN_n`` and 2 data bits
     - x from 4.905 + 54N to 33.036 + 54N
   * - west, along the leg
     - link-layer outputs ``ll_*``
     - 525
     - M4 and M6
     - y from 105.0 to 173.6
   * - west
     - ``core_clk``, ``rst_core_n``, ring (20), scan (60)
     - 82
     - M4, and M6 for ``ring_in_*`` and ``scan_out[28:24]``
     - y from 90.5 to 174.2, ``core_clk`` at 151.4
   * - north, east, notch
     - none
     - 0
     -
     -

A PMA pin is placed straight under the lane pin that it feeds, so the south pins move only when the
lane partition is built again. Their places follow the lane's abstract of run lane-route-2. The
west places are those of the finished layout of run top-route-4. The pin placer chooses them
within their part of the edge, so they can move when the top is placed again. Power pins are
described in section Power.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in func
     - Period in shift
   * - ``rxclk0`` to ``rxclk7``
     - PMA of lane N, recovered clock
     - 2.482 ns
     - 10 ns
   * - ``core_clk``
     - chip clock generator
     - 1.000 ns
     - 10 ns
   * - ``ring_clk``
     - chip
     - 10.0 ns
     - 10 ns

All clocks are asynchronous to each other. The block builds its own trees from each clock pin.

The ``core_clk`` tree of the closure layout is a designed trunk (*okehampton-rxpcs
specification*, section Clocking and scan). A root buffer at the west pin drives it down the west
edge and east along the top strip to the middle of the lane row, where a binary tree along the
strip splits it into a column node above each lane. Every path from the root to a column node has
the same number of BUFx12 buffers, at most 110 um apart. The nets of the trunk and of the lane
branches are routed on M4 to M7 at twice the minimum width and spacing. Each column node drives a
branch to its lane's ``core_clk`` pin and a tap for each tile of its column, each clock gate is
copied to the taps of the tiles that hold its registers, and each SRAM has a branch of its own.
Delay cells bring every branch to the mean register arrival of the latest group. A lane branch
is brought to that arrival less the lane's own insertion delay, which is read from the lane's slow
Liberty view. ``ring_clk`` has a tree of the same kind, whose delay cells bring the top's ring registers to
the lanes' ring register arrival, and each ``rxclkN`` has its own tree inside lane N.

The arrivals below are measured from a clock pin to the register clock pins, in func mode. Those
of run top-own-4 are taken on the final netlists of the top (run top-close-5) and of the lane
linked flat, with the parasitics extracted in runs top-signoff-6 and lane-signoff-2. Those of run
top-signoff-6 are the sign-off command's, with the lane as its timing view. Those of run
top-close-5 are read by its finish stage on the finished layout with extracted parasitics, with
the lanes' clock pins counted as sinks. Those inside the lane come from the finish stage of run lane-route-2, on
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` sinks
     - Figures from
     - Arrival at SS (ps)
     - Arrival at FF (ps)
     - Limit at SS
   * - every register of both levels and the SRAM clock pins (11,913)
     - run top-own-4
     - latest 599.2, skew 91.1
     - latest 380.3, skew 64.3
     - insertion 600 ps, skew 100 ps
   * - top registers (9,353)
     - run top-own-4
     - 508.1 to 599.2
     - 315.9 to 380.3
     -
   * - SRAM clock pins (16)
     - run top-own-4
     - 549.0 to 555.6
     - 342.2 to 346.3
     -
   * - lane registers, from the block pin (8 x 318)
     - run top-own-4
     - 540.8 to 569.7
     - 340.0 to 357.1
     -
   * - lanes' ``core_clk`` pins (8)
     - run top-close-5
     - 424.4 to 439.6
     - 269.9 to 279.4
     -
   * - registers inside a lane, from the lane's pin (318)
     - run lane-route-2
     - 142.4 to 155.9
     - 81.5 to 89.0
     -
   * - mean over the registers of the ``ll_*`` outputs (269), as the sign-off command takes it
     - run top-signoff-6
     - 551
     - 344
     -
   * - the same registers, from that mean
     - run top-signoff-6
     - within 22.7
     - within 12.3
     - port register skew 50 ps

.. list-table::
   :header-rows: 1

   * - ``rxclkN`` and ``ring_clk`` sinks
     - Figures from
     - Arrival at SS (ps)
     - Arrival at FF (ps)
     - Limit at SS
   * - ``rxclkN``, registers of lane N, from the lane's pin (2,337)
     - run lane-route-2
     - 201.8 to 230.4, skew 28.7
     - 114.9 to 135.1, skew 20.2
     - insertion 350 ps, skew 80 ps
   * - ``rxclkN``, registers of lane N, from the block pin, flat (2,337)
     - run top-own-4
     - 203.6 to 232.3, skew 28.7
     - 116.1 to 136.2, skew 20.2
     -
   * - ``ring_clk``, top registers, with the lanes' pins counted as sinks (153)
     - run top-close-5
     - 319.5 to 372.4
     - 182.6 to 250.6
     -
   * - ``ring_clk``, lanes' pins (8)
     - run top-close-5
     - 357.9 to 372.4
     - 241.4 to 250.6
     -
   * - ``ring_clk``, registers inside a lane, from the lane's pin (104)
     - run lane-route-2
     - 74.1 to 80.1
     - 43.5 to 48.1
     -
   * - ``ring_clk``, mean over the registers of the ring ports (85), as the sign-off command takes it
     - run top-signoff-6
     - 324.1
     - 186.7
     -
   * - ``ring_clk``, the same registers, from that mean
     - run top-signoff-6
     - within 5.9
     - within 4.6
     - port register skew 500 ps

At SS the ``core_clk`` tree meets both its limits, its insertion delay by 0.8 ps; the mend stage
gave the cells of its latest branches a faster Vt in place (run top-close-5; 613.3 ps and 105.4 ps
before, run top-own-3). Two registers, ``u_deskew.lanes_ready`` and ``u_chien.root[13]``, take
their clock through one delay cell each for setup (specification, clocking). The first layout, which
had no trunk, reached 707.1 ps of insertion and 269.3 ps of skew at SS (run top-signoff-1).

The output budget of the link-layer ports counts from the mean arrival of ``core_clk`` at the
top's registers, and the constraints refer it to the register that arrives nearest that mean. The
link layer's tree must therefore bring ``core_clk`` to its capturing registers at that mean
arrival, measured from the block's ``core_clk`` pin, at each corner. The means at SS and FF are
given in the table above, and the mean at TT is 419.9 ps (run top-signoff-6).

The ring budgets count in the same way from the mean arrival of ``ring_clk`` at the top's
registers. ``ring_out_*`` is launched by the ring node of lane 7, and the ring ports keep more
than 4.2 ns of setup slack at SS in the flat timing of run top-own-4. The PMA input budget counts
from ``rxclkN`` at the block pin, so the PMA's clock needs no balancing with the lane's tree.


Resets
------

Every reset is asynchronous and active low. Each partition meets each reset with a two-flip-flop
synchronizer for every clock domain that it clears, and the flip-flops take the reset
synchronously from it. A reset must therefore be held for its minimum length with the clocks that
it clears running. Release can come at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_rxN_n``
     - rx side of lane N and the read sides of its FIFOs on ``core_clk``
     - 40 ns (16 rxclk and 16 ``core_clk`` cycles)
   * - ``rst_core_n``
     - core logic of the top and the core side of every lane but its clock monitor
     - 16 ns (16 ``core_clk`` cycles)
   * - ``rst_ring_n``
     - ring nodes of the top and of every lane
     - 160 ns (16 ``ring_clk`` cycles)

While ``rst_core_n`` is asserted the valid, keep and flag outputs to the link layer are 0, and
while ``rst_ring_n`` is asserted ``ring_out_valid`` is 0. The effect of each reset alone and the
first transfers after it are given in *okehampton-rxpcs specification*, section Resets. With
``scan_mode`` at 1 the synchronizers hold every domain out of reset.


Port budgets
------------

No register of the top level runs on ``rxclkN``, so the budgets of the PMA inputs and of the
scan ports of the rx chains count from ``rxclkN`` at the block pin. Every other budget counts from
the mean arrival of its clock at the top's registers (section Clocks). Each input is driven by a
``BUFx2_ASAP7_75t_L`` and each output is loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Func
     - Shift
   * - ``pma_dataN[63:0]``
     - ``rxclkN``
     - input delay 1.10 ns, at least 0
     - as in func
   * - ``ll_*``
     - ``core_clk``
     - output delay 400 ps, at least 0
     - as in func
   * - ``ring_in_*``
     - ``ring_clk``
     - input delay 4.5 ns, at least 0
     - as in func
   * - ``ring_out_*``
     - ``ring_clk``
     - output delay 4.5 ns, at least 0
     - as in func
   * - ``scan_in[b]``, ``scan_out[b]``
     - the clock of chain b
     - setup not checked, hold with 0 delay
     - 5.0 ns each way
   * - ``rst_rxN_n``, ``rst_core_n``, ``rst_ring_n``
     - asynchronous
     - none
     - none

In func the scan ports carry no data, so only their hold is checked.


Scan
----

The block has full scan in 29 chains. In shift, ``scan_en`` and ``scan_mode`` are 1 and every
clock port runs at 10 ns. ``scan_en`` also opens every clock gate. In func both are 0. No chain
crosses a clock domain, so the chains have no lockup latches. There is no capture mode, so
capture at speed is not signed off.

.. list-table::
   :header-rows: 1

   * - Bit of ``scan_in`` and ``scan_out``
     - Chain
     - Clock
     - Flip-flops
     - ``scan_out`` inverted
   * - 3l, for lane l from 0 to 7
     - lane l, rx side
     - rxclk of lane l
     - 2,337
     - yes
   * - 3l + 1
     - lane l, core side
     - ``core_clk``
     - 318
     - no
   * - 3l + 2
     - lane l, ring node
     - ``ring_clk``
     - 104
     - no
   * - 24, 25, 26
     - top
     - ``core_clk``
     - 2,339 each
     - yes
   * - 27
     - top
     - ``core_clk``
     - 2,336
     - no
   * - 28
     - top
     - ``ring_clk``
     - 145
     - yes

The chains are those stitched in run lane-route-2 for the lane and in run top-route-4 for the top.
Each chain's length and polarity are traced from the final database of its level. In run
top-own-4 the shift simulation passed a random pattern through every chain of the final netlists
of run top-close-5 with the lane's, and every chain's output matched its input delayed by the
length and with the polarity in the table. A ``scan_out`` marked inverted gives the complement of
the bit shifted in. The longest chain takes 2,339 shift cycles, 23.4 us at 100 MHz.


Power
-----

The block has one supply, VDD and VSS. Its power pins are the top's M7 straps, 0.544 um wide, in
VSS and VDD pairs every 5.4 um, with VSS centred at x = 5.12 + 5.4k um and VDD at
x = 5.76 + 5.4k um. East of the leg the straps end 0.54 um short of the notch. The block has no
shape on M8 or M9.

Below M7 the grid of the closure layout is as designed in *okehampton-rxpcs specification*,
section Power plan. M3 pairs halfway between the M7 pairs take current off the cell rails. M6 pairs
over the leg, and below it outside the partitions, join them to M7, so no core strap runs east to
west over the partitions. Each lane connects to the top's grid at its own M5 power pins through M6
pairs every 10.8 um, and each SRAM has M5 and M6 straps of its own down to its M4 power pins.

The sign-off analysis takes the chip to feed the block from horizontal M8 straps of each rail
every 21.6 um, VDD at y = 10.8 + 21.6k um and VSS at y = 21.6k um, with a via at every crossing
with an M7 strap of the same rail. Outside the notch these are 542 VDD and 512 VSS feed points.
Another strap pitch changes the IR drop and needs a new analysis.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT (mW), run top-signoff-4
     - Current at 0.70 V (mA)
     - Power at SS (mW), run top-own-2
   * - top standard cells (74,227 in run top-own-2)
     - 12.23
     - 17.5
     - 10.74
   * - lane partitions
     - 27.05 (3.381 each, run lane-signoff-2)
     - 38.6
     - 23.17 (2.89 each)
   * - SRAMs, estimate
     - 68.31 (44.31 from the Liberty model and 3 each)
     - 97.6
     - 68.15 (44.15 from the Liberty model and 3 each)
   * - block, estimate
     - 107.59
     - 153.7
     - 102.06

The power is that of the testbench's workload run at x8 line rate on the finished layout of run
top-route-4. On the layout of run top-close-5 the block's total is 107.6 mW at TT (run
top-signoff-6) and 102.08 mW at SS, 10.76 mW of it in 74,422 top cells (run top-own-4). The sign-off command computes it at TT and 0.70 V with the lanes as timing views and
charges each lane the power of its own run. The project's own check computes it at SS with the
lanes' netlists linked flat, each with its own activity. The activity comes from a simulation
without cell delays, so glitch power is left out. The currents are the TT power divided by
0.70 V. The SRAM model has a typical corner only, so the SRAM rows and the block's totals are
estimates.

The requirements take 3 mW per SRAM. The sign-off command charges each SRAM its own Liberty power
at the workload's activity (about 5.5 mW) plus the locked 3 mW, about 8.5 mW in all. The SRAM row
of the table, and the SRAM currents with which the top's IR drop is computed, are therefore nearly
three times what the requirements take.

The static IR drop is limited to 3% per rail, shared between the levels because their drops add.
A lane is analysed from its own M5 power pins and the top from the chip's feed points, both at
0.70 V with the TT power above, and the drops are given in percent of that supply.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the IR drop
     - Result
   * - lane partition
     - 0.5%
     - VDD 0.087% and VSS 0.082% at its own pins, run lane-signoff-2
   * - top
     - 2.5%
     - VDD 1.58% (11.1 mV) and VSS 1.37% (9.6 mV), worst in the SRAM row beside ``u_sram3``, runs
       top-signoff-4, top-signoff-5 and top-signoff-6
   * - block
     - 3%
     - at most VDD 1.67% and VSS 1.45%, the sum of the two levels

The drops of the grid before the eco stage of run top-route-4, and on the placed top before its
clock tree, are given in *okehampton-rxpcs specification*, section Measured drop. The first
layout's grid dropped 3.70% on VDD (run top-signoff-1).


Register ring
-------------

Configuration, status and counters are reached through a byte-wide ring on ``ring_clk``. It runs
from ``ring_in`` through the top node and lanes 0 to 7 and back to ``ring_out``, and a byte leaves
``ring_out`` 18 cycles after it entered. A request is a frame of six bytes (op, status and node,
register address, four data bytes), and nodes are addressed by position. Frames, node behaviour
and every register are specified in *okehampton-rxpcs interface*, sections Register ring and
Registers.

.. list-table::
   :header-rows: 1

   * - Node
     - Addresses
     - Registers
   * - 0, top
     - 0x00 to 0x06
     - ID, CONTROL, MARKER_PERIOD, STATUS, SNAPSHOT, SNAP_STATUS, COUNTER_CLEAR
   * - 0, top
     - 0x08 to 0x0E
     - codeword, correction, alignment, skew and overrun counters
   * - 1 + l, lane l
     - 0x00, 0x01, 0x04 to 0x06
     - LANE_CONTROL, LANE_STATUS, SNAPSHOT, SNAP_STATUS, COUNTER_CLEAR
   * - 1 + l, lane l
     - 0x08 to 0x0D
     - header error, slip, seed, marker, reload and lock counters

Out of reset CONTROL is 0x0000FF05 and MARKER_PERIOD is 1024, so the receiver is enabled at x8
with every lane and aligns without a ring access when the transmitter uses the default marker
period. The width and the lane enable mask change only while the receiver is disabled.


Hand-off
--------

``make handoff`` writes the views of the block (``rxpcs``) and of its lane partition
(``rxpcs_lane``) to ``build/handoff``, each from the final database of its level and the
parasitics extracted there.

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
   * - ``rxpcs.gds``
     - layout of the block with the lane partitions merged in. The SRAM cells
       (``fakeregfile_64x64``) are empty, because the kit has no layout for them.
   * - ``rxpcs_lane.gds``
     - layout of one lane partition
   * - ``rxpcs.lef``
     - abstract of 432 x 174.96 um, with obstructions on M1 to M7 and the implant layers over the
       L, the notch cut out of every obstruction and nothing on M8 and M9, and power pins on M7
   * - ``rxpcs_lane.lef``
     - abstract of 44.496 x 88.992 um, with obstructions on M1 to M5 and the implant layers, and
       power pins on M5
   * - ``rxpcs_slow.lib``, ``rxpcs_fast.lib``, ``rxpcs_typical.lib`` and the same for
       ``rxpcs_lane``
     - timing model at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C), each written in
       its own OpenROAD run
   * - ``rxpcs.v``
     - netlist, with ``rxpcs_lane`` and ``fakeregfile_64x64`` instantiated eight times each and
       the tap and filler cells
   * - ``rxpcs_lane.v``
     - netlist of the module ``rxpcs_lane``
   * - ``rxpcs.spef``, ``rxpcs_lane.spef``
     - parasitics of the final layout. The kit's extraction rules have one corner, so one file
       serves SS, FF and TT.
   * - ``rxpcs.odb``, ``rxpcs_lane.odb``
     - OpenROAD database of the final layout
   * - ``rxpcs.func.sdc``, ``rxpcs.shift.sdc`` and the same for ``rxpcs_lane``
     - constraints of each mode, standalone
   * - ``README``
     - index of the files
   * - ``SHA256SUMS``
     - checksum of every other file, checked with ``sha256sum -c SHA256SUMS``

The hand-off keeps the abstract's obstructions on the implant layers and on M1 up to the level's
top routing layer and drops those above. It stops when a pin of the top lies in the notch or on its
edge. The Liberty views are written without port drivers and loads. The tap cells in the
netlists have no timing view and link as empty cells.

Each constraint file is written flat from the mode's constraints, read on the final database. It
names clocks, budgets and exceptions directly and sources no other file. Its port budgets are
referred to the clock pin of the register that arrives nearest each clock's mean arrival
(``-reference_pin``), chosen on the extracted layout. ``make handoff`` reads every file with
OpenSTA against the hand-off netlist of its level and the kit's slow Liberty views, with those of
``rxpcs_lane`` and ``fakeregfile_64x64`` for the top, and stops on any warning.

The lane's ports are listed in *okehampton-rxpcs interface*, section Lane partition ports. Its
syndrome bus is ``syn_valid``, ``syn_start`` and ``syn_data[39:0]``, which carries each entry in
four beats (*okehampton-rxpcs specification*, section Entries to the top). The block and syndrome
pins leave from the west half of the north edge, because lanes 4 to 7 send those buses west to
their receiving registers under the SRAMs. The places below are those of the lane's abstract of
run lane-route-2, in um from its lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge of the lane
     - Ports
     - Count
     - Layer
     - Place (um)
   * - south
     - ``rxclk``, ``rst_rx_n``, ``pma_data[63:0]``
     - 66
     - M3 for ``rxclk`` and 62 data bits, M5 for ``rst_rx_n`` and 2 data bits
     - x from 0.585 to 28.716
   * - north, west half
     - ``blk_*`` (69), ``syn_*`` (42)
     - 111
     - M3 and M5
     - x from 10.092 to 23.985 (region 0 to 24)
   * - north, east half
     - clocks and resets of ``core_clk`` and ``ring_clk``, ``lane_locked``, ``lane_clock_ok``,
       ring (18), scan (8)
     - 32
     - M3 and M5
     - x from 24.012 to 43.857
   * - over the lane
     - power, VDD and VSS
     -
     - M5
     - straps over the whole height, a pair every 5.4 um

The lane's views come from the final database of run lane-route-2, which run lane-signoff-2 signed
off. The top's views come from its own final database, that of run top-close-5 in the hand-off of
run handoff-3. On that layout every port register of the ``ll_*`` outputs arrives within 22.7 ps
of the mean at SS (section Clocks), so the reference register of the link-layer budget lies at
most that far from the mean.


Estimates and open figures
--------------------------

The SRAMs are the kit's ``fakeregfile_64x64``, whose model has a typical corner only. Their cells
are derated by 10% each way at every corner, so every timing path through an SRAM, at SS and at
FF, and the SRAM power are estimates. The lane partitions appear at the top as timing models
written from the routed lane, and the sign-off command charges them the power of their own run.

The lane's timing views are read at the top in place of its netlist. On the closure layout of run
top-route-3 the paths across a lane's edge were timed both ways, flat with both extracted
netlists and at the top with the views, each on the sign-off command's parasitics. The views read
hold at a lane input with one scalar per pin, and clock-to-output with its late value, so they
are slightly optimistic. The flat figures are the ones to trust where the two differ.

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - Flat minus view, worst (ps)
     - Median (ps)
   * - top register to lane input, ``ring_clk``
     - hold at FF
     - -4.3
     - -4.0
   * - lane output to top register, ``core_clk``
     - hold at FF
     - -9.5
     - -2.6
   * - ``pma_data`` to lane, ``rxclkN``
     - hold at FF
     - -21.1
     - -19.0
   * - lane output to top register, ``core_clk``
     - setup at SS
     - -20.4
     - -5.2

The ``pma_data`` inputs hold with 118 ps or more to spare. The flow repairs the top's hold with a
10 ps margin, which covers the other two hold rows. The views also carry no slew limit on the
lane's pins, so the top's eco stage holds every net to the kit's 320 ps.

The top's whole sign-off run on the finished layout of run top-close-5 (run top-signoff-6) gives
SIGNOFF PASS with every check passing; the project's own checks pass too (run top-own-4). Some
figures pass with little room, and the drc check covers part of the die:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Run
   * - ``core_clk`` insertion across the hierarchy, SS
     - 599.2 ps at the registers of ``u_assemble2`` (section Clocks)
     - 600 ps
     - top-own-4
   * - setup, SS; hold, FF
     - +7.96 ps; +8.88 ps (sign-off), +6.9 ps flat across the hierarchy
     - 0
     - top-signoff-6, top-own-4
   * - DRC
     - 0 markers on the 159 of the die's 792 windows that the deck ran, and 0 on each of three
       other draws of 159 (``--seed 3`` to ``5``); the deck was not run over every window
     - none
     - top-signoff-6
