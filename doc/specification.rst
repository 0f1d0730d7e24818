==============================
okehampton-rxpcs specification
==============================

The okehampton-rxpcs block is the receive side of one Serial RapidIO Gen4 x8 port on ASAP7.
Eight lane partitions take 64-bit PMA words on their recovered clocks, frame 64b/67b
blocks, compute their share of the RS syndromes of each codeword and pass blocks and syndromes
to the 1.0 GHz core clock through Gray-pointer FIFOs. The top deskews the lanes in eight
two-port 64 x 64 SRAMs, corrects each codeword with one shortened RS(528,514) decoder and
delivers payload and control blocks to the link layer. The port trains to x8 and falls back to
x4 or x1. A register ring on its own clock carries configuration and counters through all
partitions.

Ports, output beats, registers and the outcome of requests that meet are specified in
*okehampton-rxpcs interface*.


Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - lane partition
     - ``rxpcs_lane``
     - ``u_lane0`` to ``u_lane7``, one hardened macro placed eight times
     - 14,300 placed at ``EB_DEPTH`` 8
   * - top
     - ``rxpcs``
     - the block
     - 57,700 synthesized, 65,400 placed with the 8 lanes and 8 SRAMs as macros

The planned size is corrected from the first syntheses and placements. The block owner estimated
19,000 cells for a lane partition, 20,000 for the top and about 172,000 placed cells in all. The
top synthesized to 57,683 cells (run top-place-2), almost three times the owner's figure, and two
units account for most of it. The Chien and Forney unit must search the 528 positions of a
codeword in the 26 core cycles between codewords at x8, about 20 positions a cycle, and it takes
24,978 cells. The deskew, with the write rows of eight lanes, the SRAM mapping and 512 block-type
flip-flops, takes 9,714. The other units take 22,964 together, as listed in section Top.

Counted alike, as placed cells before the clock trees and without taps or fill, a lane has 14,280
cells at ``EB_DEPTH`` 8 (run lane-place-3) and the top 65,436 with its 16 macro instances (run
top-place-3). The block therefore has 8 x 14,280 + 65,436 = 179,676 cells, about 179,700 against
the owner's 172,000 (+4.5%). The final netlists also hold taps, clock trees and repair buffers,
so their counts are not compared with the plan. The cell limits of the sign-off configurations
are 38,000 for the lane, twice the owner's 19,000, and 116,000 for the top, twice its synthesized
size rounded up, because synthesis settings alone can move a count by half.

The lane partition is hardened once. It has no input that gives its lane number, so the ring
addresses its nodes by position and the lane number on the line is only reported.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Setup uncertainty
     - Hold uncertainty
     - Reaches
   * - ``rxclk0`` to ``rxclk7``
     - ``rxclkN`` at the top, ``rxclk`` on the lane
     - 2.482 ns
     - 75 ps
     - 10 ps
     - rx side of lane N
   * - ``core_clk``
     - ``core_clk``
     - 1.000 ns
     - 30 ps
     - 10 ps
     - top, SRAMs and the core side of each lane
   * - ``ring_clk``
     - ``ring_clk``
     - 10.0 ns
     - 300 ps
     - 10 ps
     - ring nodes of the top and of each lane

The rxclk period is 25.78125 Gbaud / 64 (402.83 MHz, 2.4824 ns) rounded down to the picosecond.
Setup uncertainty is 3% of each period. All clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - func
     - 0
     - 0
     - as in the clock table
   * - shift
     - 1
     - 1
     - 10 ns on each clock port

Timing is signed off in these two modes. There is no capture mode.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - corners
     - setup and hold at SS, 0.63 V, 100 C with OCV, hold also at FF
   * - ``core_clk`` tree
     - insertion delay at most 600 ps and skew at most 100 ps across the hierarchy
   * - rxclk trees
     - insertion delay at most 350 ps and skew at most 80 ps within each partition
   * - PMA inputs
     - 1.10 ns input delay, counted from ``rxclkN`` at the pin
   * - link-layer outputs
     - 400 ps output delay, counted from the mean ``core_clk`` arrival at the top's registers
   * - ring ports
     - 4.5 ns input and output delay
   * - threshold voltage
     - SLVT cells at most 35% of all cells


Line format
-----------

Blocks
~~~~~~

Each rxclk cycle the PMA delivers a 64-bit word on ``pma_data``, with bit 0 earliest on the
line. A block is 67 line bits. In line order these are the inversion bit I (bit 0), the sync
header H0 and H1 (bits 1 and 2) and the payload P[0] to P[63] (bits 3 to 66). The header is
H0 = 0, H1 = 1 for a data block and H0 = 1, H1 = 0 for a control block. A header with H0 equal
to H1 is illegal. The type bit T is H0, so T = 1 marks a control block. Read as a 64-bit value,
the payload has P[i] in bit i.

Scrambler
~~~~~~~~~

Payloads are scrambled by an additive scrambler with the polynomial x^58 + x^39 + 1. Its key
bits follow ``k(n) = k(n-39) xor k(n-58)``. The state before a block is S[57:0] with
``S[j] = k(n0-58+j)``, where k(n0) is the first key bit that the block uses, so S[57] is the
newest bit. The block uses k(n0) to k(n0+63) on P[0] to P[63], and its first key bit is
``S[19] xor S[0]``. After the block the state holds k(n0+6) to k(n0+63).

The state advances 64 key bits for each block other than a marker, FEC blocks included. Markers
do not advance it. Each lane has a separate state. The transmitter does not use the all-zero
state.

Inversion
~~~~~~~~~

The transmitter sends ``P' = D xor key xor {64{I}}``, where D is the plain payload and I is set
where its running disparity calls for it. Markers and FEC blocks are neither scrambled nor
inverted. The receiver recovers the payload as ``P' xor {64{I}} xor key``. For a marker it uses
the raw P' and ignores I.

Codewords and chunks
~~~~~~~~~~~~~~~~~~~~

A codeword is 80 blocks, numbered b = 0 to 79 in transmit order. At width W (8, 4 or 1) block b
travels on lane ``b mod W`` as that lane's block ``k = b div W`` of the codeword. The code takes
66 code bits from each block, which are I, T and P'[0] to P'[63] in that order (the line bits
without H1). 80 blocks of 66 bits are 5280 bits, which is 528 symbols of 10 bits.

A chunk is 10 consecutive blocks of one lane, 660 bits or 66 symbols. Block b lies in chunk
position ``p = (b mod W) + W * (k div 10)`` at row ``r = k mod 10``. The bit sequence of the
codeword is the chunks p = 0 to 7 in order, each with its rows 0 to 9 in order and 66 bits per
row. Symbol q (0 to 527) is bits 10q to 10q+9 of the sequence, and its first bit is the most
significant (the coefficient of alpha^9).

The code is RS(528,514), shortened, over GF(2^10) with the field polynomial x^10 + x^3 + 1
(0x409) and the primitive element alpha = x. It corrects t = 7 symbols. The codeword polynomial
is ``c(x) = sum over q of c_q x^(527-q)``, the generator is ``g(x) = product over i = 0 to 13 of
(x - alpha^i)`` and the syndromes are ``S_i = r(alpha^i)`` for i = 0 to 13. The code is
systematic, and symbols 514 to 527 are the parity.

Because a chunk holds whole symbols, a lane computes syndromes over whole chunks on the code
bits as received, before de-inversion and descrambling, and does not need the width. The
chunk syndromes are ``s_i = sum over m = 0 to 65 of a_m alpha^(i*(65-m))``, where a_m is
symbol m of the chunk. The top forms ``S_i = sum over p of s_i(p) alpha^(i*66*(7-p))``.

FEC blocks
~~~~~~~~~~

The parity is bits 5140 to 5279 of the codeword. These are the last 8 bits of chunk 7 row 7
(P'[56] to P'[63]) and all of rows 8 and 9, so the three blocks at chunk 7 rows 7, 8 and 9 are
the FEC blocks. The other bits of row 7 are fixed at I = 0, T = 1 and P'[0] to P'[55] = 0,
which gives it a legal control header. In rows 8 and 9 the bits I and T are parity bits, and the
header on the line is T followed by its complement, which is always legal. A codeword therefore
holds 77 payload blocks (data or control) at all widths.

.. list-table::
   :header-rows: 1

   * - Width
     - FEC block positions b
     - Readout beat and slot
   * - x8
     - 63, 71, 79
     - beat 15 slot 3, beat 17 slot 3, beat 19 slot 3
   * - x4
     - 71, 75, 79
     - beat 17 slot 3, beat 18 slot 3, beat 19 slot 3
   * - x1
     - 77, 78, 79
     - beat 19 slots 1, 2 and 3

Alignment marker
~~~~~~~~~~~~~~~~

Once in M codewords each active lane sends a marker of two control blocks, AM0 and AM1, at a
codeword boundary. M is the register MARKER_PERIOD (2 to 4095, default 1024). The stream starts
with a marker. Markers have I = 0, are not scrambled, lie outside the code and do not advance
the scrambler. Between two markers a lane carries ``D = 80 * M / W`` other blocks.

.. list-table::
   :header-rows: 1

   * - Block
     - Payload
   * - AM0
     - 64'hC1A5_96F0_2D3B_E780 with the lane number in bits [2:0]
   * - AM1
     - the lane number in bits [63:61], its complement in bits [60:58] and in bits [57:0] the
       scrambler state for the next non-marker block of the lane

A block matches AM0 when its header is legal with T = 1 and bits [63:3] of its raw payload lie
within Hamming distance 3 of bits [63:3] of the pattern. The block after a matching AM0 is taken
as AM1 whatever it holds. A random control block matches AM0 with a probability of
(1 + 61 + 1830 + 35990) / 2^61, or 1.6 x 10^-14, so a lane in HUNT on an idle link sees a false
match about once in 44 hours.


Lane partition
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Cells (lane-place-2)
   * - gearbox
     - ``lane_gearbox``
     - input register, 64-bit words to 67-bit blocks (64 blocks per 67 words), header lock by
       slip over 67 offsets
     - 1,952
   * - syndrome
     - ``lane_syndrome``
     - symbol gearbox (6 or 7 symbols a cycle), Horner fold of the 14 chunk syndromes into wide
       XOR trees
     - 3,595
   * - descrambler
     - ``lane_descram``
     - de-inversion, descrambling, marker flywheel and seed check, header error count
     - 2,121
   * - elastic buffer
     - ``lane_ebuf``
     - Gray-pointer FIFO of ``EB_DEPTH`` block entries of 68 bits
     - 2,873 at 16 entries
   * - syndrome FIFO
     - ``lane_synfifo``
     - Gray-pointer FIFO of 4 entries of 157 bits (syndromes and chunk tag)
     - 2,128
   * - ring node
     - ``lane_ring``
     - lane registers, counters, snapshot handshakes
     - 2,408
   * - clock monitor
     - ``lane_clock_monitor``
     - rxclk toggle and its watchdog on ``core_clk``
     - 60
   * - lane partition
     - ``rxpcs_lane``
     - the units above, synchronizers, reset synchronizers and clock gates, placed
     - 15,706

The counts come from run lane-place-2, the first synthesis and placement of the lane, and leave
out the tap cells.

The rx side runs on ``rxclk``. The read sides of both FIFOs run on ``core_clk`` inside the
partition, so each signal that leaves a lane for the top is on ``core_clk`` or ``ring_clk``.
Lane outputs to the top are valid-only.

Header lock
~~~~~~~~~~~

The gearbox cuts 64 blocks from each 67 words, with the block boundary at one of 67 bit offsets.
Out of lock, each block with an illegal header slips the boundary by one bit and restarts the
count, and 64 legal headers in a row give header lock. In lock the blocks are counted in windows
of 64 that start at lock. 16 illegal headers within one window end the lock, and the gearbox
slips and hunts again. Each illegal header in lock counts in HEADER_ERRORS and each slip counts
in SLIPS.

Marker flywheel
~~~~~~~~~~~~~~~

The descrambler finds the markers with a flywheel of three states. Loss of header lock, a low
lane enable or a relock request puts it in HUNT from any state.

.. list-table::
   :header-rows: 1

   * - State
     - Rule
   * - HUNT
     - On an AM0 match, load the running scrambler from the seed in AM1, keep the lane number
       from AM0, clear the block count and go to VERIFY.
   * - VERIFY
     - Count non-marker blocks. On the next AM0 match, go to LOCK with ``D`` equal to the count
       if its seed equals the running state and its lane number equals the kept one. Otherwise
       reload from this marker and stay in VERIFY. A count above 2^19 - 1 returns to HUNT.
   * - LOCK
     - The two blocks at exactly D non-marker blocks after the last marker are the marker,
       whatever they hold, and are not data. An AM0 match anywhere else is ordinary data.

The largest spacing is 80 x 4095 = 327,600 blocks (x1), which the 19-bit count holds. In LOCK
the flywheel keeps a second scrambler, the candidate, which is loaded from the last seed that
disagreed with the running state and advances like it. Each expected marker place has one of the
following outcomes.

.. list-table::
   :header-rows: 1

   * - At the expected place
     - Action
   * - AM0 matches and the seed equals the running state
     - Good marker. bad_run and agree_run return to 0.
   * - AM0 matches and the seed differs from the running state but equals the candidate
     - SEED_MISMATCHES + 1, agree_run + 1, bad_run returns to 0.
   * - AM0 matches and the seed differs from both
     - SEED_MISMATCHES + 1, the candidate is loaded from the seed, agree_run = 1, bad_run + 1.
   * - AM0 does not match
     - MARKER_MISSES + 1, bad_run + 1, agree_run returns to 0.

When agree_run reaches 3, three markers in a row have disagreed with the running state and agreed
with each other. The running state is then loaded from the seed, RELOADS counts it and both runs
return to 0. When bad_run reaches 3 the flywheel returns to HUNT and LOCK_LOSSES counts it. This
is how a lane relearns the spacing after a change of width without a reset. Marker lock is the
LOCK state.

Entries to the top
~~~~~~~~~~~~~~~~~~

The lane writes elastic buffer entries only in LOCK, with header lock and the lane enabled. It
writes a marker entry at the transition to LOCK and at each expected marker place after it, and
one block entry for each other block, FEC blocks included. On leaving LOCK it writes one entry
with lock_lost set. The chunk count restarts at each marker entry, and a 2-bit epoch advances at
each marker entry. Its value when LOCK begins is free. After each 10 blocks the lane writes a syndrome entry tagged with the epoch
and the chunk number since the marker. The largest chunk number is 8 x 4095 - 1 = 32,759 (x1),
which the 15-bit field holds. The entry formats are given in *okehampton-rxpcs interface*,
section Lane partition ports.

A syndrome entry leaves the lane in four beats of 40 bits on consecutive core cycles, 42 wires
against 158 for a whole entry, because the syndrome buses of lanes 5 to 7 were most of the nets
that cross the notch corner. The beat sender (``lane_synbeat``) takes the entry from the read
register of the syndrome FIFO and sends bits [40k+39:40k] of the 157-bit entry, padded with zeros
to 160 bits, in beat k from its own output register. It reads the next entry only in the cycle
after beat 3, so an entry is never overwritten or dropped, and there is at least one cycle
without a beat between two entries. A lane writes a syndrome entry at most once in 10 blocks,
at least 23 core cycles apart, so the sender delays no entry.

The top assembles the beats of each lane in a 157-bit register (``top_syn_assemble``) that is
loaded in four parts, each through its own clock gate. In the cycle after beat 3 it presents the
entry to the deskew and the syndrome sum with ``syn_valid``, ``syn_data`` and ``syn_tag``, as one
entry. An entry is presented only when beats 0 to 3 arrived on four consecutive cycles. A beat
with ``syn_start`` always begins a new assembly, a cycle without a beat drops an open assembly,
and a beat without ``syn_start`` that finds no assembly open, or that follows beat 3, is
discarded. The assemblers of lanes 0 to 3 are ``u_assemble0`` to ``u_assemble3``. Those of lanes
4 to 7 (``u_pipe4.u_assemble`` to ``u_pipe7.u_assemble``) replace the syndrome stage of the lane
pipeline and are placed along the leg's south edge, west of the notch, so that only the beats
cross the notch corner.

Clock monitor
~~~~~~~~~~~~~

A toggle flip-flop in the rx domain flips once in 4 rxclk cycles and is synchronized to
``core_clk``. ``lane_clock_ok`` falls when no edge of it has been seen for 32 core cycles, which
happens when rxclk stops or ``rst_rx_n`` is held low, and rises again after 4 edges. An edge
normally comes after 9.9 ns, so the monitor has a margin of three edges. ``lane_locked`` is the
level of header lock and marker lock, synchronized to ``core_clk`` and 0 while the rx side is in
reset.

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

``EB_DEPTH`` is the sizing parameter of the lane. It must be even and between 8 and 24, and the
top does not override it. An entry becomes visible to the read side at most 1.0 ns plus three core
cycles after it is written (pointer crossing and read), and in those 4 ns the lane writes at
most two more entries. The buffer therefore holds no more than about 4 entries, and any depth
in the range is correct. ``EB_DEPTH`` is 8, the value in the range that brings the block
nearest the 172,000 placed cells planned by the block owner.

At ``EB_DEPTH`` 16 the lane had 15,706 placed cells with 2,420.7 um² of cell area (run
lane-place-2), and the whole block 191,300 placed cells (eight lanes and the top with its
macros, runs lane-place-2 and top-place-2). At ``EB_DEPTH`` 8 the lane has 14,280 placed cells
with 2,129.6 um² of cell area (run lane-place-3), which puts the block at about 180,000. The
planned sizes are corrected from these counts to about 14,300 cells a lane and about 65,400 at
the top with its macros (section Levels, clocks and modes). The partition was made smaller with
the buffer, to 44.496 x 88.992 um, so that the cells fill 56.5% of its rows at scan stitching,
within the band around 58% that section Partition size sets.


Clock-domain crossings
----------------------

Both FIFOs of a lane are written on rxclk and read on ``core_clk``. The elastic buffer is read in
each cycle in which it is not empty, and the syndrome FIFO in each such cycle in which the beat
sender is free, which is at most 5 cycles after the previous read. The lane writes at most 0.955
entries per rxclk cycle (385 M/s) into the elastic buffer, which reads up to 1,000 M/s, and one
syndrome entry per 10 blocks, at least 23 core cycles apart, so neither FIFO can fill and at most
one syndrome entry waits. There is therefore no full flag, and no read pointer returns to the write
side. The only Gray bus of each FIFO is its write pointer, coded in Gray over 2 x depth states and
synchronized by two flip-flops. The syndrome FIFO takes one write per 10 blocks, so 4 entries are
enough.

Each Gray bus has a maximum delay of 1.0 ns from its source flip-flop to the first synchronizer
flip-flop, with no hold check, and its bit-to-bit arrival spread must stay within 150 ps. The
pointer changes at most once per rxclk period, so a sample taken on ``core_clk`` sees at most one
bit in transition and always reads a value that the writer held. The 16 Gray buses (two per
lane) are reported from the routed database.

While the read side is in reset (``rst_core_n``, or ``rst_rx_n`` synchronized to ``core_clk``)
its read pointer follows the synchronized write pointer, so the FIFO leaves reset empty whatever
the write side holds. The write pointer returns to 0 with ``rst_rx_n``.

.. list-table::
   :header-rows: 1

   * - Signals
     - From
     - To
     - Method
   * - FIFO write pointers
     - rxclk
     - ``core_clk``
     - Gray code, two flip-flops, 1.0 ns maximum delay
   * - FIFO entries
     - rxclk
     - ``core_clk``
     - written before the pointer that covers them and held until read
   * - lock level, clock monitor toggle
     - rxclk
     - ``core_clk``
     - two flip-flops
   * - ``rst_rx_n`` for the FIFO read sides
     - asynchronous
     - ``core_clk``
     - reset synchronizer
   * - CONTROL and MARKER_PERIOD
     - ``ring_clk``
     - ``core_clk``
     - quasi-static, two flip-flops, enable held low until all fields agree for a cycle
   * - LANE_CONTROL enable and relock
     - ``ring_clk``
     - rxclk
     - two flip-flops, relock as a four-phase handshake
   * - snapshot request and counter clear
     - ``ring_clk``
     - counter domain
     - four-phase handshake or 2-bit sequence number, two flip-flops
   * - snapshot acknowledge
     - counter domain
     - ``ring_clk``
     - 2-bit sequence number, two flip-flops, taken when two samples agree
   * - holding registers
     - counter domain
     - ``ring_clk``
     - stable from the acknowledge until the next request
   * - status levels
     - rxclk, ``core_clk``
     - ``ring_clk``
     - two flip-flops


Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Cells (top-place-2)
   * - lane pipeline
     - ``top_lane_pipe`` x 4
     - registers on the buses of lanes 4 to 7 in the top strip, two stages on the block bus and
       status and one on the syndrome bus
     - 2,420 for the four
   * - deskew
     - ``top_deskew``
     - alignment on markers, write rows per lane, SRAM mapping, 512 block-type flip-flops,
       overrun and tag checks
     - 9,714
   * - SRAMs
     - ``rxpcs_sram_64x64`` x 8
     - ``fakeregfile_64x64``, both ports on ``core_clk``
     - macros, hold buffers not yet inserted
   * - syndrome sum
     - ``top_synsum``, ``top_synsum_weight``
     - hold registers per lane, one shared weighting bank, slot sums by read-modify-write
     - 6,916
   * - key equation
     - ``top_kes``, ``top_kes_pe``
     - reformulated inversionless Berlekamp-Massey (RiBM), 22 PEs, 14 iterations of one cycle
     - 8,775
   * - Chien and Forney
     - ``top_chien``
     - roots and error values of about 28 positions a cycle in readout order, pooled dividers
     - 24,978
   * - readout
     - ``top_readout``
     - reads 4 blocks a cycle and corrects them
     - 1,515
   * - extraction
     - ``top_extract``
     - drops FEC and idle blocks, forms the output beats, codeword counters
     - 1,720
   * - ring node
     - ``top_ring``
     - width, lane enables, marker period, decoder counters
     - 1,618

The counts are those of the synthesized netlist of run top-place-2, without the buffers that
mapping adds. The top's netlist has about 57,700 logic cells against the 40,000 of the first plan,
whose unit estimates came to about 39,000. The top's planned size is corrected to it, and the
size check allows 1.5 times a limit of 116,000 cells, twice the synthesized count. Placed with its
16 macros the top has 65,640 cells (run top-place-2). The block owner's estimate for the top was
20,000 cells.

Alignment
~~~~~~~~~

The active lanes at width W are lanes 0 to W-1. Their bits in the lane enable mask must be set,
or the receiver does not align. Entries of other lanes are discarded.

Unaligned, the top discards the entries of each active lane until a marker entry of that lane
whose AM0 matched and whose seed equalled the running scrambler state (bits 3 and 4 of
``blk_data``). Only such an entry starts a lane, because a lane that is still locked to an old
marker spacing, as after a change of width or of marker period, writes marker entries on data
blocks, and can meet a new marker with its scrambler out of step. From that entry on, lane l writes its blocks and counts them as K_l from 0. Marker
entries are neither counted nor stored. When each active lane has started, the top is aligned and
raises ``ll_aligned``.

A lane starts on such a marker entry only while its ``lane_clock_ok`` is high, and does not wait
for ``lane_locked``. That level crosses to ``core_clk`` on a synchronizer of its own, so it cannot
be relied on in the cycle of the lane's first marker entry. ``lane_clock_ok`` is high long before
a lane's first marker entry after ``rst_rxN_n``, and ``rst_core_n`` alone leaves it as it is, so
while rxclk runs the top realigns on the next markers after either reset. After rxclk stops, it rises again only after four
toggle edges (section Clock monitor), later than any entry that was still in the lane's rx
pipeline when the clock stopped reaches the top; such an entry is followed by the blocks after the
lost stretch, and where that stretch is a whole number of marker periods nothing in the lane marks
it. A pause that keeps ``lane_clock_ok`` high is shorter than the shortest marker period, so it
cannot lose a whole period. Only a fall of ``lane_locked`` or ``lane_clock_ok`` of a started lane
ends the alignment, and a level that is still low does not.

If a started lane gets further ahead of the base row than the skew limit (section Overrun and skew
limit) before all active lanes have started, the alignment is refused. All that was written is
discarded and the top waits for the next markers. SKEW_REFUSALS counts a refusal only while every
active lane reports ``lane_locked`` and ``lane_clock_ok``, so refusals caused by a lane that is
still hunting are not counted.

Once aligned, the marker entries of lane l must come exactly when K_l is a multiple of 80M/W.
A marker entry elsewhere, or a block entry where a marker entry is due, ends the alignment.

When an alignment ends or is refused, each lane stops, except that a lane which reports
``lane_locked`` and ``lane_clock_ok`` restarts at once from its last marker entry with bits 3 and
4 set if it has delivered no entry since then, or from such an entry that arrives in that cycle.
A lane that sits between its marker and its first block therefore does not wait a whole marker
period. The other lanes start again on their next marker entry.

Width in use
~~~~~~~~~~~~

The deskew holds the width in use (``run_width``) while any active lane has started or is
starting, and takes the width of the CONTROL register only while no lane has started. The SRAM
mapping, the chunk positions and the marker spacing follow the width in use. The readout latches
it for each codeword when the codeword is loaded and gives it to the Chien search until the last
beat of the codeword has left the readout pipeline. Every codeword is therefore mapped, decoded
and read out at the width it was sent with, also when a change of width ends the alignment while
the codeword is in readout.

The width, lane mask and marker period reach ``core_clk`` through the synchronizers of section
Clock-domain crossings. A change of any of them that reaches the core domain holds the core enable
low for at least one cycle, which ends the alignment if any lane has started, and the top realigns
with the new values. The deskew registers the marker period once before the spacing arithmetic
(80M/W blocks and 8M/W chunks a lane), because the arithmetic does not fit in the cycle after the
synchronizer.

Storage
~~~~~~~

At alignment the top picks a base row R0, the first row after any codeword still in readout.
Lane l writes its block K to SRAM ``l + W * (K mod (8/W))`` at row
``(R0 + K * W div 8) mod 64``, and the block type to the type flip-flop of that SRAM and row.

.. list-table::
   :header-rows: 1

   * - Width
     - SRAM
     - Row offset from R0
   * - x8
     - l
     - K
   * - x4
     - l + 4 * (K mod 2)
     - K div 2
   * - x1
     - K mod 8
     - K div 8

Codeword n since alignment occupies rows R0 + 10n to R0 + 10n + 9 (mod 64) of all eight SRAMs,
and its block b is in SRAM ``b mod 8`` at row ``R0 + 10n + b div 8`` at all widths. Lane l
writes only SRAMs l and l+4 at x4, so no two lanes write one SRAM, and each SRAM takes at most
one write a cycle. A 64-row SRAM holds 6.4 codewords, of which about 2.2 are live at x8.

Syndrome pairing
~~~~~~~~~~~~~~~~

Blocks and syndromes cross in separate FIFOs, and the syndromes then pass in beats, so the syndrome
entry of the last chunk before a marker can reach the top after the marker entry. The top pairs
assembled entries only, one at a time per lane, each with its tag. At alignment the top therefore
takes the first syndrome entry of each active lane with chunk number 0 as the start of the syndrome
stream of that lane and discards the entries before it, keeping the epoch of that entry. After it,
each entry of the lane must carry the next tag, which runs through chunk numbers 0 to 8M/W - 1
within an epoch and then restarts at chunk 0 with the epoch advanced by one. Any other tag is a tag
mismatch and ends the alignment.

Chunk c of a lane in an epoch belongs to codeword ``c div (8/W)`` of that epoch and has position
``p = l + W * (c mod (8/W))``. Its syndromes are weighted by position and added into the slot
of that codeword (codeword number mod 8). A codeword is ready for the key equation when all
eight positions are in.

Overrun and skew limit
~~~~~~~~~~~~~~~~~~~~~~

A codeword counts as unread until its last beat has been read from the SRAMs. A write that
would reach 64 rows or more past the first row of the oldest unread codeword is not performed,
and the top loses alignment. OVERRUNS counts the writes refused in the first cycle of the
overrun, one for each active lane that overran in that cycle. Writes refused in the cycle after
it, while the alignment ends, are not counted.

The skew limit follows from this rule. Readout of codeword n is loaded 5 cycles before its first
beat leaves, so at most 45 core cycles after the codeword's last block was sampled at the pins of
the latest lane (section Latency), and it frees its rows 20 cycles later, at most 65 cycles after
that block. The block path from the pins to the overrun check is 3 rxclk cycles to the elastic
buffer entry, 3 or 4 core edges of pointer crossing and read and 0 or 2 cycles of lane pipeline,
at least 9.4 core cycles. When the rows are freed, the leading lane has therefore written blocks
that reached its pins up to 55.6 cycles after that last block. At x8 a lane moves 0.385 rows per
core cycle, which is 21.4 rows in 55.6 cycles. A leading lane that was s rows ahead then writes
row 10n + 9 + s + 21.4, which must stay below 10n + 64, so s may be up to 32.6 rows. The limit is
32 rows (83 ns at x8, 166 ns at x4), which leaves 0.6 rows of margin, so the syndrome path from a
lane's FIFO read register to the sum's hold register must not grow beyond its five stages. At x4
the same count allows 43 rows, and at x1 there is no skew.

The limit must also stay below half a marker period, which is 10M rows at x8 and x4. A lane that
reaches LOCK one marker after the others starts a whole period behind them, and the leading lanes
are then 10M - s rows ahead of it for a line skew of s rows. A start a period apart is refused
only if that figure reaches the limit for every accepted skew, so the limit is min(32, 5M - 1)
rows: 9, 14, 19, 24 and 29 rows at M = 2 to 6, and 32 rows from M = 7. The deskew registers
the limit from the marker period.

Loss of alignment
~~~~~~~~~~~~~~~~~

The top loses alignment on any of these events in a started active lane or in the top:

* ``lane_locked`` or ``lane_clock_ok`` of the lane falls
* the lane writes an entry with lock_lost set
* a syndrome tag mismatch
* a marker entry out of place, or a block entry where a marker entry is due
* an overrun
* the receiver is disabled, the lane enable mask no longer covers the active lanes, or a change
  of width, lane mask or marker period reaches the core domain (section Width in use)

The alignment ends in the cycle after the event. A codeword whose readout has begun is delivered
to its end and followed by a break beat, which is specified in *okehampton-rxpcs interface*,
section Loss of alignment. ``ll_aligned`` falls in the cycle in which the break beat is presented,
which is about 5 core cycles after the event when no codeword is in readout and up to about 25
cycles after it when one is. ALIGN_LOSSES counts each fall of ``ll_aligned``. All other open
codewords are discarded, and the top waits for new markers on each active lane (section
Alignment).

An alignment that is lost in the cycle in which ``ll_aligned`` would first have risen is never
shown. ``ll_aligned`` stays low, and there is no break beat and no count. A loss that comes while
the break beat of an earlier loss is still pending adds no second break beat.

Decoder
~~~~~~~

``top_synsum`` has a hold register for each lane, which takes the lane's raw chunk syndromes
with their position and codeword slot when they arrive from the deskew. An arbiter grants one
held chunk a cycle, lowest lane first. Its grant is registered and taken one cycle ahead, so a
chunk that arrives alone is granted in the next cycle. A lane delivers at most one chunk in more
than 20 core cycles at any width, so a held chunk waits for at most seven other grants, and its
hold register is free before the lane delivers again.

The granted chunk passes one shared weighting bank. The weight alpha^(i*66*(7-p)) of position p
is applied in three steps, by alpha^(4*66*i), alpha^(2*66*i) and alpha^(66*i), each taken when
bit 2, 1 or 0 of p is clear. A register follows the first step. The weighted chunk is then added
into the sum of its codeword slot by a read-modify-write through one read port. A slot that holds
no chunk reads as zero, so a sum that has been handed on needs no clearing. When an update
completes the slot of the next codeword in order, the sum goes to the key equation through a
140-bit output register. If the key equation is busy then, the slot is handed on later, in a
cycle in which no chunk is being added and the read port reads the output slot. Codewords thus
reach the key equation in order. From the last chunk of a codeword at the input to the start of
the key equation takes 3 core cycles, and up to 10 when all eight lanes deliver in the same cycle
at x8. The width input of the unit is not used, because the deskew gives the position and slot of
each chunk.

``top_kes`` solves the key equation with RiBM in 3t + 1 = 22 processing elements over 14
iterations, one per core cycle. Each iteration is a 10-bit Galois-field multiply, an add and a
select, fanned out across the elements. It yields the locator Lambda (8 coefficients), the
evaluator Omega and a failure flag, which is set when the final k of RiBM is negative, that is
when the locator length L = (14 - k)/2 exceeds 7. Its result is valid 16 cycles after the start
(the load, 14 iterations and the output) and is held until the readout takes it, and it can load
the next codeword one cycle after that, 17 cycles after the previous load at the earliest.
Codewords complete at least 23 core cycles apart at x8, so none waits for it.

``top_chien`` evaluates Lambda at the symbols that each readout beat covers, one beat ahead of the
readout, and computes the error values by the Forney rule. At x8 and x4 the four blocks of a beat
lie in four different chunks, so the positions of a beat are not contiguous, and a beat covers
about 28 symbols. For each slot it gives a 66-bit error mask (bit 0 for I, bit 1 for T, bit 2+i
for P'[i]). With beat 19 it gives the verdict. The codeword is bad when the key equation failed or
when the number of roots found in the codeword differs from the locator length L, which
``top_kes`` gives with its result (L = 7 - k/2 from the final k). Comparing with L rather than with
the degree of Lambda also flags a word whose locator has a degree below L and as many roots as its
degree, which is not correctable.

Readout and extraction
~~~~~~~~~~~~~~~~~~~~~~

Readout of codeword n is loaded when its key-equation result is ready, each active lane has
written all its blocks of codeword n, the top is aligned and no break beat is pending. It reads
20 beats on consecutive cycles. Beat g holds blocks 4g to 4g+3, which lie in row
``R0 + 10n + g div 2`` of SRAMs 0 to 3 (g even) or 4 to 7 (g odd). The SRAM read is registered,
so data arrive one cycle after the address. The first beat reaches the link-layer outputs 5
cycles after the load (beat counter, address register, SRAM read, data register and output
register), and each block is corrected between the data register and the output register.
Readout takes 20 cycles against a codeword every 26 cycles at x8 and does not wait for the link
layer or for control symbols.

Each block is corrected with its mask as follows, where ``type`` is the stored block type and
``payload`` the stored descrambled payload:

* ``payload = payload xor mask[65:2] xor {64{mask[0]}}``
* ``type = type xor mask[1]``

A corrected inversion bit thus complements the whole payload, and a corrected header bit flips
the block type. After correction, a data block sets its bit of ``ll_pay_keep`` and a control
block its bit of ``ll_ctl_keep``, each in the slot of its position, and one output register drives
the four blocks onto both data buses. Idle control blocks (payload[7:0] = 8'h00) and FEC blocks
are dropped. Markers are not stored in the SRAMs.


Latency
-------

Latency is counted in core cycles from the rxclk edge at which the last block of the codeword
has been fully sampled at the PMA pins, on the active lane that delivers it last, to the
``core_clk`` edge that launches beat 0 of the codeword at the link-layer outputs, whether or not
that beat is presented. Counting from the last lane excludes lane skew. The bound is 60 core cycles at each
width.

The latency is set by the syndrome path, because a codeword is read out only after its summed
syndromes have passed the key equation. The block path reaches the SRAMs earlier. In the lane,
counted in rxclk edges from the edge E that samples the last word of the codeword's last block:

.. list-table::
   :header-rows: 1

   * - rxclk edge
     - Block path
     - Syndrome path
   * - E
     - input register (``lane_gearbox``)
     - input register
   * - E+1
     - block register (``lane_gearbox``)
     - block register
   * - E+2
     - descrambled entry and write request (``lane_descram``)
     - syndrome input register (``lane_syndrome``)
   * - E+3
     - elastic buffer entry and write pointer (``lane_ebuf``)
     - fold of the last block and FIFO write request (``lane_syndrome``)
   * - E+4
     -
     - syndrome FIFO entry and write pointer (``lane_synfifo``)

The syndrome path then continues on ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Core cycles
   * - pointer synchronization (two flip-flops) and read register
     - ``lane_synfifo``
     - the third or fourth core edge after the pointer changes, 2 to 4 ns
   * - beats 0 to 3 in the lane's output register
     - ``lane_synbeat``
     - 4
   * - assembly register, beat 3 taken and the entry presented
     - ``top_syn_assemble``
     - 1
   * - hold register and grant
     - ``top_synsum``
     - 1
   * - wait for the grants of lower lanes
     - ``top_synsum``
     - 0, up to 7 when all eight lanes deliver together at x8
   * - first weighting step into the selected register
     - ``top_synsum``
     - 1
   * - last two weighting steps, slot update and output register
     - ``top_synsum``
     - 1
   * - key equation, load, 14 iterations and result flag
     - ``top_kes``
     - 16
   * - readout beat counter, SRAM address, SRAM read, data register and output register
     - ``top_readout``, ``top_chien``, ``top_extract``
     - 5

The rx side takes 4 rxclk cycles (9.93 ns), so the latency is between 9.93 + 2 + 5 + 3 + 16 + 5 and
9.93 + 4 + 5 + 10 + 16 + 5 ns, which is 41 to 50 core cycles rounded up. The beats and the
assembler put 5 register stages between the FIFO read register and the hold register of
``top_synsum`` on every lane, where the lane pipeline put 0 (lanes 0 to 3) or 1 (lanes 4 to 7). The
bound of 60 is met with at least 10 cycles to spare. The testbench measures the latency at each
width.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Width and lanes
     - Worst latency (core cycles)
   * - workload
     - x8, lanes skewed by a few blocks
     - 44
   * - latency_x8_skew
     - x8, lanes spread over 28 blocks
     - 43
   * - latency_x4
     - x4
     - 42
   * - latency_x1
     - x1
     - 42

The figures are from the testbench on the RTL with syndrome beats. Each is 5 cycles above the
figure of run mutants-2 (39, 38, 37 and 37), taken before the beats, which added 5 register stages
to the syndromes of lanes 0 to 3 and 4 to those of lanes 4 to 7. The sign-off command's gate-level
check runs the same bench on the synthesized and final netlists, and ``signoff/own/latency.sh``
tables the figures of both. On the synthesized and final netlists of runs top-signoff-4,
top-signoff-5 and top-signoff-6 they equal the RTL's (runs top-own-2, top-own-3 and top-own-4).


Throughput
----------

The goal is 2.95 payload blocks per core cycle delivered at x8, with none lost.

At x8 the lanes deliver 8 x 402.83 MHz x 64/67 = 3,078 M blocks/s, which is 3.078 blocks per core
cycle. The core accepts all of them, since it reads one entry per lane per cycle, writes the eight
SRAMs in parallel and reads out 4 blocks a cycle. 77 of the 80 blocks of a codeword are payload, so
the payload rate is 2.963 blocks per core cycle (189.6 Gb/s of 64-bit payload). Markers take 2 of
each 80M/8 + 2 blocks of a lane, 0.02% at M = 1024, which leaves 2.962 payload blocks per core
cycle. Below M = 46 the marker overhead alone would take the rate under the goal.

The workload run uses M = 128, at which the markers take 2 of each 1,282 blocks of a lane and
2.959 payload blocks per core cycle are expected. It measured 2.9586 with no block lost (bench
check of run mutants-2).

The block owner's 192 Gb/s is the line rate times 64/67 times 514/528 (191.8 Gb/s), rounded, and
about 3.0 blocks per core cycle. No framing reaches more than 191.8 Gb/s. Whole-block framing
falls short of it because the 140 parity bits need three blocks of 66 code bits, two blocks
holding only 132. The goal of 2.95 is 3.0 to two figures.


Clocking and scan
-----------------

``core_clk`` enters on the west edge and runs east along the top strip to lane 7. Its tree is
balanced with the ``core_clk`` trees of the lanes and, at the chip, with the tree of the link layer.
Each ``rxclkN`` enters on the south edge under its lane and has a separate tree within the
partition. The PMA launches data on its recovered clock, so the capture flip-flops sit on a
short branch near the south edge. ``ring_clk`` enters on the west edge and reaches the top node
and each lane node.

The ``core_clk`` tree is a designed trunk (``flow/clock_trunk.tcl``). A root buffer at the west
pin drives a trunk down the west edge and east along the top strip to the middle of the lane row,
where a binary tree along the strip splits it into eight column nodes, one above each lane. Every
path from the root to a column node has the same number of buffers (BUFx12, at most 110 um
apart, since at 135 um the last trunk pin reached the 60 ps slew limit at TT). The nets that the
trunk and lane branch buffers drive are routed at twice the minimum spacing on M4 to M7 and twice
the minimum width on M6 and M7: at minimum width the tree grew from 571 ps of insertion at the
clock tree stage to 722 ps at the global route of run top-route-2, and holding every clock net to
M6 and M7 left the global route without convergence. On M4 and M5, where these nets only drop to
their pins, twice the width broke the rectangle-only rule at the vias (run top-route-3), so they
keep the minimum width there. The kit's rules M6.W.3 and M7.W.3 forbid a width of an even multiple
of the minimum on a piece shorter than 0.641 um; the router left one such jog on M6 (0.544 um,
run top-signoff-5), which the mend stage lengthens on its own track to 0.643 um (run top-close-5).
A column spans its lane and half of each channel beside it. Each column node drives a
branch to its lane's ``core_clk`` pin and a tap for each tile of its column: the strip with the
channels, and the lower and upper half of the leg in columns 0 to 4. A tap stands at the centre of
its tile's registers.

Each clock gate is copied for every tile that holds at least 8 of its registers, and the copy
stands at the tap. Fewer registers join the nearest larger group of the same gate. The free
registers of a tile hang on a buffer at the tap, so that every register is one stage from the tap.
A group of more than 100 registers is halved across its longer side, so that no leaf tree is
deeper than the others. The tree builder then builds a leaf tree below each gate copy and free
buffer, and nothing above them. Each SRAM has a branch of its own from the tap of the tile that
holds its clock pins, ending in a BUFx12 beside the pins that drives ``wclk`` and ``rclk``.

Placement can leave a few registers of a leaf tree in a lane channel 40 to 75 um from their leaf
buffer, where the wire alone gave 121 ps of slew at TT against the 60 ps limit (run
top-signoff-4). The closing eco round (``flow/eco_close.tcl``) gives each group of register clock
pins over 50 ps at SS a buffer of the leaf's size at the group's centre, driven from the leaf
buffer's own input, so that the long wire moves to the stronger net above the leaf. In its first
run (run top-close-1) the new routes of some of those upper nets came out far longer than their
distance, following guides of the incremental global route that led round the die's edge; with
such guides replaced by the nets' own boxes (run top-close-2) the detailed route stalled at 52
violations. Routing only the nets that the round touched, every other wire held in place (run
top-close-3), those upper nets, which carry the trees' double-spacing rule, still held 190 of the
201 violations left, where they had to leave the cluster of leaf buffers in the strip between the
lanes and the SRAMs. The round now moves the leaf buffer itself to the centre of its sinks'
bounding box, and the leaf's input net, the one net of that tree that then changes length (a run
of 20 to 55 um from one BUFx12 to another), takes the default rule; that routing left 13 M2
shorts, three of them on leaf nets and none on an input net of the tree. The finished top is built
on that round: the retouch stage (``flow/eco_retouch.tcl``, run top-close-4) repairs its layout
with every net extracted and routes what it changed with every other wire held.

The retouch stage also delays the clock of two registers that the trees clock early against the
registers that launch into them, each through one delay cell between its leaf net and its clock
pin, the smallest of HB1xp67 to HB4xp67 that gives the register +20 ps of setup slack on the
closing round's extraction. Each has room on its other sides, read in the extraction of the
stage's third run, before the delay cells (run top-close-4):

.. list-table::
   :header-rows: 1

   * - Register
     - Delay cell
     - Setup into it before, after (SS)
     - Setup from it, hold into it and from it (SS, FF, FF), third run
   * - ``u_deskew.lanes_ready``
     - HB3xp67 (``clock_skew_0``)
     - -27.0 ps, +24.6 ps (third run: launch at 615 ps, capture at 512 ps)
     - +491.4, +60.0, +13.7 ps
   * - ``u_chien.root[13]``
     - HB2xp67 (``clock_skew_1``)
     - -13.3 ps, +24.2 ps (third run: launch at 595 ps, capture at 525 ps)
     - +146.9, +11.1, +14.0 ps

The last eco stage, the mend stage (``flow/eco_mend.tcl``, run top-close-5), keeps the trees
within the insertion and skew limits across the hierarchy by giving cells on the latest branches a
faster Vt in place; the kit's L, R and SL cells of one function have the same size and pins, so
their wires stay as routed. On the retouch stage's layout the latest registers at SS were the 14
behind one leaf buffer of ``u_synsum.g_slot[0]``'s clock gate (up to 613.3 ps) and the two delayed
registers above (608.6 and 609.2 ps), against the earliest at 507.9 ps (run top-own-3).

.. list-table::
   :header-rows: 1

   * - Branch
     - Cells, Vt before and after
     - Why
   * - ``u_synsum.g_slot[0]``'s clock gate
     - its delay cell (HB1xp67) L to SL, the gate (ICGx4) R to SL, its two leaf buffers (BUFx12)
       L to SL
     - 14 registers at 601.4 to 613.3 ps
   * - ``u_deskew.lanes_ready``, ``u_chien.root[13]``
     - ``clock_skew_0`` (HB3xp67) R to L, ``clock_skew_1`` (HB2xp67) R to SL
     - 608.6 and 609.2 ps; setup into them +14.0 and +22.1 ps after, read in a session with the
       cells replaced on the sign-off netlist and parasitics of run top-signoff-5
   * - ``u_synsum.g_hold[7]``'s clock gate
     - its delay cell (HB1xp67) L to SL
     - next latest, up to 598.7 ps

Those cells were named in the stage from the layout of run top-close-4, which a top rebuilt from
an empty build folder need not have. The stage now finds them by a rule, from the retouch stage's
extraction: while the latest top register at SS is over 592 ps (the limit of 600 less the 4 ps by
which the project's check on the finished layout read later than the replace_cell session, and
as much again), the cell nearest to that register on its branch that has a faster Vt of the same
size and pins takes it, one step at a time (R to L, L to SL); a step that lowers the worst setup
slack at SS below +2 ps or the worst hold slack at FF below +5 ps (or below their values before
the stage, where those are lower) is undone. Likewise each net with a pin over 300 ps of slew
has its driver take a faster Vt where that brings the net within 300 ps, and else gets a BUFx4
midway to the loads over it. The stage lists what it changed in ``mend_changes.txt``. A probe of
the stage's script on the rebuilt lane's routed database, with the targets lowered to 150 ps
and 230 ps so that it had work to do (not part of the flow), stepped five leaf buffers of one
gated tree from L to SL (latest register 156.3 to 149.7 ps, setup and hold unchanged), gave one
slew driver SL and one net a buffer, and routed the nine nets it changed without a violation.
The retouch stage's two delay cells are likewise inserted only where the named register misses
setup on the layout given.

On the finished layout of run top-close-5 the trees reach every register of both levels and the
SRAM clock pins within 508.1 to 599.2 ps at SS (skew 91.1 ps) and 315.9 to 380.3 ps at FF (skew
64.3 ps), in func mode (run top-own-4); the latest are registers of ``u_assemble2``, 0.8 ps inside
the limit.

.. list-table::
   :header-rows: 1

   * - Branch point
     - Drives
     - Target arrival at SS
   * - gate copy or free buffer
     - a leaf tree of up to 100 registers
     - the latest group's mean register arrival
   * - SRAM branch
     - ``wclk`` and ``rclk`` of one SRAM
     - the latest group's mean register arrival
   * - lane branch
     - the lane's ``core_clk`` pin
     - that arrival less the mean delay from the lane's ``core_clk`` pin to its registers in the
       lane's slow Liberty view (110 to 129 ps for the lane of run lane-route-2)

The targets are met with the kit's delay cells (HB1xp67 to HB4xp67, 34 to 63 ps at SS), set in two
passes from the measured arrivals. What every branch of a tile lacks is placed ahead of its tap,
and the rest ahead of each branch point. The second pass keeps the first pass's target and uses
each cell's delay as measured after the first. The lane's insertion delay is read from its slow
Liberty view.

``ring_clk`` has a tree of the same kind. A root buffer at its west pin drives a buffer at the
centre of the top's ring registers, which gets a leaf tree, and a branch to the middle of the lane
row, where a binary tree along the strip ends in a buffer above each lane's ``ring_clk`` pin.
Delay cells ahead of the registers' buffer bring the top's ring registers to the mean arrival at
the lanes' ring registers (pin arrival plus the lane's own insertion delay from its slow Liberty
view). Without them the top's registers were clocked about 194 ps before the lanes' at SS, and the
ring hops into lane 0 needed that much hold margin, which the lane's timing view gives only in
part: flat timing of the closure layout read them 4 ps worse than the view at FF. The ring's ports
have 4.5 ns budgets, so setup is not affected.

Register groups that load only with a valid entry, such as the lane pipeline stages, the FIFO
entries, the syndrome hold registers and slot sums, the SRAM input registers, the block-type
flip-flops and the output data registers, are clocked through clock gates. Each clock gate is an
``rxpcs_clock_gate`` (ICGx1), and its test enable is ``scan_en``, so each gate is open in shift.

The block has full scan with 29 chains. Each lane has three chains, one each on rxclk,
``core_clk`` and ``ring_clk``, and the top has four chains on ``core_clk`` and one on
``ring_clk``. The chain assignment to ``scan_in`` and ``scan_out`` is given in
*okehampton-rxpcs interface*, section Scan. No chain crosses a clock domain, so shift needs no
lockup latch. Chains are stitched in the flow after global placement: in the lane in 10 um
columns, down one and up the next; in the top by clock group, the trunk's tile and then the
clock gate (or the root) that clocks the register, in columns within each group, so that few
scan links join registers behind different taps, whose arrivals differ by up to about 56 ps at
FF (run release-4: 2,169 hold cells after the clock tree stage in place of 5,569). The outputs
of the reset synchronizers are forced inactive while ``scan_mode`` is 1.


Resets
------

Each partition has a reset synchronizer (``rxpcs_reset_sync``, two flip-flops) for each of its
clock domains, and each flip-flop with a reset takes it synchronously from the synchronizer of
its domain. A reset input is therefore sampled and takes effect within three edges of each
clock it reaches. Each reset must be held for at least its minimum length in the table, with
the clocks that it clears running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_rxN_n``
     - rx side of lane N (gearbox, syndrome unit, descrambler, FIFO write sides, lane counters,
       clock monitor toggle) and, through a ``core_clk`` synchronizer, the read sides of the
       FIFOs of lane N and the core side of its clock monitor
     - 16 rxclk cycles and 16 ``core_clk`` cycles, which is 40 ns
   * - ``rst_core_n``
     - top core logic (deskew, block types, decoder, readout, output registers, top counters)
       and the core side of each lane except its clock monitor
     - 16 ``core_clk`` cycles (16 ns)
   * - ``rst_ring_n``
     - ring nodes of the top and of each lane (registers, snapshot state)
     - 16 ``ring_clk`` cycles (160 ns)

The longest chain that a reset must clear belongs to ``rst_rxN_n``. The write pointer returns to
0 on rxclk, crosses to ``core_clk`` and must reach the read side while that side is still held.
This takes at most three rxclk edges, 1.0 ns and three core cycles (about 12 ns), so 16 cycles of
each clock leave a margin of more than three times.

After a reset input rises, its domain leaves reset on the third or fourth rising edge of its
clock, depending on how the first synchronizer flip-flop resolves. Transfers sampled from the
fourth edge on are accepted in each case. A transfer sampled on the third edge may be taken or
ignored.

A ring node needs one edge more. It takes a frame only after it has seen ``ring_in_valid`` low
once out of reset, so a frame that is already running when the reset ends is dropped whole rather
than taken from its middle. A frame whose first byte is sampled on one of the first three edges
after ``rst_ring_n`` rises is dropped. One whose first byte is sampled on the fourth edge is served
unless the first synchronizer flip-flop resolved late, and one from the fifth edge on is served in
each case. Because the top node is first on the ring and a frame takes two cycles per node, a
served frame reaches each lane node after that node's reset has ended.

.. list-table::
   :header-rows: 1

   * - Port
     - While the logic behind it is in reset
   * - ``pma_dataN``
     - ignored
   * - ``ring_in_valid``, ``ring_in_data``
     - ignored, and ``ring_out_valid`` is 0
   * - link-layer outputs
     - ``ll_pay_valid``, ``ll_pay_keep``, ``ll_ctl_valid``, ``ll_ctl_keep``, ``ll_cw_end``,
       ``ll_cw_bad`` and ``ll_aligned`` are 0
   * - lane ``blk_valid``, ``syn_valid``
     - 0 while the core side or the rx side of the lane is in reset

Each reset alone does the following.

* ``rst_rxN_n`` resets the rx side of lane N and empties its FIFOs on the core side. The lane
  drops lock, and ``lane_clock_ok`` can fall during the reset (section Clock monitor). If lane N is
  active the top loses alignment and realigns when lane N locks again. The lane's beat sender is
  reset with the FIFO read sides, so a syndrome entry cut off between its beats leaves a partial
  assembly at the top, which is never presented, and the next entry starts a new one. The ring,
  the other lanes and the top keep running.
* ``rst_core_n`` resets the core logic of the top and the core side of each lane. The lanes keep
  their rx lock, and their FIFOs leave reset empty. ``lane_clock_ok`` keeps its level through the
  reset, so a lane whose rxclk runs can start on the first marker entry after it. While the reset
  is held, STATUS reads every ``lane_locked`` bit as 0, and the ``lane_clock_ok`` bits of lanes 4
  to 7 too, since the top takes those lanes' levels through two registers of its core logic. The
  beat senders and the assemblers leave reset with no entry open. The top counters and their
  holding registers return to 0. A top snapshot whose request the reset absorbs is done when the
  reset ends and reads 0, and a top node that timed out sends SNAPSHOT again (*okehampton-rxpcs
  interface*, section Counters and snapshots). Ring registers keep their values. The top realigns
  on the next markers.
* ``rst_ring_n`` resets all ring nodes. Registers return to their reset values and the snapshot
  status to idle. Counters keep their values, a frame on the ring is lost, and the reset starts
  no relock and no counter clear. The reset returns the snapshot request number to 0, so if the
  last request number was not 0 and a counter domain's clock runs, that domain answers it as a
  new request and its holding registers take the counters' current values. A domain whose clock
  is stopped with an acknowledge other than 0 answers no SNAPSHOT until its clock runs again or it
  is reset. The data path continues with the configuration that reaches it from the ring domain.
  If that changes the width, lane mask or marker period, the top loses alignment and realigns with
  the reset values.

Floorplan
---------

The block is an L with a bounding box of 432 x 174.96 um. The lane partitions stand in a row along
the south edge, lane 0 at the west, facing the PMA. The west leg over lanes 0 to 4 holds the
SRAMs, the decoder and the output logic. The north-east notch over lanes 5 to 7 holds the
transmit PCS of another team. It gets no rows, no wires on any layer, no power and no pins. The
outline is frozen at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Region
     - Lower left (um)
     - Size (um)
     - Contents
   * - lane partition l
     - (4.32 + 54l, 4.32)
     - 44.496 x 88.992
     - ``rxpcs_lane``, R0
   * - top strip
     - (0, 93.312)
     - 432 x 11.664
     - lane pipeline registers, ``core_clk`` trunk
   * - west leg
     - (0, 104.976)
     - 270 x 69.984
     - SRAMs at its east end, decoder west of them, output logic at the west edge
   * - notch
     - (270, 104.976)
     - 162 x 69.984
     - not part of the block

The outline is the bounding box of 432 x 174.96 um without the notch from (270, 104.976) to
(432, 174.96). The sign-off command counts the bounding box as the die area (die_area_um2
75,582.7). The core is inset by 0.54 um on every side, from 0.54 to 431.46 um by 0.54 to
174.42 um, and rows that come within 0.54 um of the notch end 0.54 um west of it, so that their
rails stay out of it. A lane partition is 44.496 x 88.992 um (die_area_um2 3,959.8), with its
core from 0.54 to 43.956 um by 0.54 to 88.29 um.

The plan started the leg at 56 um. At that height the top's placement spilled logic into the lane
channels and the routability estimate showed 14% of the routing tiles overflowing, so the leg is
70 um tall (69.984 um on the macro grid), which keeps the logic in the leg.

Partition size
~~~~~~~~~~~~~~

A partition holds the 19,000-cell estimate at 58% utilization if the average cell takes
0.129 um². That average is an estimate for a mix of about one flip-flop (0.29 um² in ASAP7) to
five logic cells of about 0.1 um², most of them XOR and AOI gates. The partition then needs
4,226 um², and twice as tall as wide this gives 46 x 92 um (4,232 um²), the plan's size. The
placements have fewer cells than estimated and a larger average, 0.149 um² at ``EB_DEPTH`` 8.
With 2,129.6 um² of cells (run lane-place-3) the partition is 44.496 x 88.992 um, twice as tall
as wide, on the 0.432 um grid on which the top places its macros so that lane pins stay on the
top's tracks (section Elastic buffer depth).

Utilization is the area of the standard cells, tap cells included and fill and decap cells left
out, over the area of the placement rows (the core less macros, their keep-outs and the notch).
It is measured on the stitched database, after global placement and scan stitching and before
timing repair, the clock tree and fill, and a partition must be at 58% there within 2 percentage
points (56% to 60%). One step of the outline on the 0.432 um grid (0.432 um in width and
0.864 um in height) moves the figure by about 1.1 points, and the frozen outline must also take
the cell area of later syntheses. The lane of run lane-place-3 is at 56.5%. Repair, the clock
tree and routing add about 6.5 points, and the finished lane of run lane-signoff-1 is at 63.0%.
``signoff/check_floorplan.tcl`` measures utilization on the stitched database and fails on one
that holds fill or clock tree cells.

The partitions stand at a pitch of 54 um, which leaves 9.5 um channels between them, within the
12 um limit on top channels. The row starts 4.32 um from the west and south edges, with the
11.664 um top strip over it. The receiving registers of lanes 4 to 7 (two stages of 68
flip-flops on each block bus, two of 2 on the status and the syndrome assembler of 157) are set on
sites under the SRAM that each lane writes, from 10.8 um below the leg's south edge up to the
SRAM and 5.4 um into its channel, before global placement (``flow/receive_place.tcl``). The
buses of lanes 5 to 7 then leave the strip and turn north at four places rather than at the
notch corner (design review, DR-10).

West leg
~~~~~~~~

The SRAMs (8.36 x 28.0 um, pins on M4 along one 28 um edge) stand upright in a row at the east end
of the leg, SRAM 0 at the west. They form four pairs with their pin edges facing across a shared
channel, the even SRAM of each pair mirrored (MY, pins east) and the odd one in R0 (pins west). The
channel is 11.944 um, the widest within 12 um that keeps both SRAMs on the 0.432 um grid, so a pair
is 28.664 um wide. The four pairs take 3,210 um² of the 18,896 um² of the leg, leaving about
15,700 um² for standard cells. The top's placement has 9,239 um² of cells (run top-place-3), which
fills 59% of that area before clock tree and hold repair. At the plan's 56 um the same area was
11,900 um², which the 9,254 um² of run top-place-2 filled to 78%, hence the taller leg.

Each SRAM has 144 signal pins in use (64 write data, 64 read data, 12 address, 2 enables and 2
clocks) and 64 write-mask pins tied high. A channel carries the 288 signal pins of its pair and
their hold buffers. Five buffers on each of the 78 inputs of an SRAM are 390 buffers, and 780
buffers of about 0.06 um² take 45 um² of the 334 um² in the channel. On M3 and M5 the channel has
331 and 248 vertical tracks, so the pins use about half of them.

Data flow from the lanes north into the SRAMs and then west to the outputs. The buses of lanes 5
to 7 run west on M6 over the partitions to their receiving registers under the SRAMs.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layers
   * - south, under lane N
     - ``rxclkN``, ``rst_rxN_n``, ``pma_dataN[63:0]``
     - 66 a lane, 528 in all
     - M3 (``rxclkN`` and 62 data bits), M5 (``rst_rxN_n`` and 2 data bits)
   * - west
     - ``core_clk``, ``rst_core_n``, link-layer outputs (525), ring (20), scan (60)
     - 607
     - M4 and M6 for the link-layer outputs, M4 for the others
   * - north, east and the notch edges
     - none
     - 0
     -

Each PMA pin is placed straight under the lane pin that it feeds, on that pin's layer. The
link-layer outputs are placed on the part of the west edge along the leg, from 104.976 to
174.96 um. On alternate tracks this 69.984 um edge offers 729 places on M4 and 546 on M6, 1,275 in
all for 525 pins. The other west pins may go anywhere on the west edge, and the pin placer chooses
their places. In run top-route-1 the PMA pins of lane N lie between 4.905 + 54N and 33.9 + 54N um,
``core_clk`` is at 151.5 um, in the leg, and the ring, scan and reset pins lie between 90.4 and
174.2 um.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Routing layers
     - Notes
   * - lane partition
     - M1 to M5
     - signal routing on M2 to M5
   * - top
     - M1 to M7
     - M6 and M7 only over the partitions, M5 to M7 over the SRAMs, which block M1 to M4
   * - chip
     - M8
     - power straps over the block


Power plan
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Straps
     - Connection
     - Static IR drop share
   * - lane partition
     - M3 and M5, over rails on the cell rows
     - power pins on M5
     - 0.5% (3.5 mV)
   * - top
     - M3 and M7 over the rails, M6 over the leg, M5 and M6 over each SRAM, M6 over each partition
     - M6 straps to the M5 pins of the partitions, M5 straps to the M4 pins of the SRAMs
     - 2.5% (17.5 mV)
   * - chip
     - M8 over the block
     - feeds the M7 straps of the top
     -

The static IR drop is limited to 3% of the supply per rail. The sign-off command computes it at
the typical corner, 0.7 V, so the limit is 21 mV there. The drops of the levels add, so the limit
is shared out between them as in the table. Standard-cell power comes from the activity of the
workload run.

The sign-off command feeds the top at the points where the chip's M8 straps cross the top's M7
straps of the same rail. The chip is taken to have an M8 strap of each rail every 21.6 um,
VDD at 10.8 um plus a multiple of 21.6 um and VSS at multiples of 21.6 um, which gives 542 VDD and
512 VSS feed points outside the notch (``signoff/power_sources.py`` writes them to
``signoff/rxpcs.power.toml``). Every feed point lies on an M7 strap of its own rail. A lane is fed
at its own M5 power pins in its own run, so its drop (0.086% in run lane-signoff-1) is its share
alone.

Currents
~~~~~~~~

The top drew 105.6 mW at the typical corner in run top-signoff-1. An SRAM is taken at 3 mW, and
the sign-off command adds these 3 mW to the Liberty power of the SRAM at the workload's activity
(5.5 mW), so it charges 8.5 mW to each SRAM. The SRAM row therefore draws two thirds of the
block's current within 124 x 28 um. The decoder (syndrome sum, key equation, Chien and Forney,
readout and extraction) takes 3.4 mW of the top's 10.8 mW of cells.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current at 0.7 V (mA)
     - Area
   * - lane partition, each
     - 3.31
     - 4.7
     - 44.5 x 89.0 um
   * - SRAM, each
     - 8.54
     - 12.2
     - 8.36 x 28.0 um
   * - top cells
     - 10.8
     - 15.4
     - leg and top strip, about 24,000 um²
   * - block
     - 105.6
     - 151
     -

Strap resistance
~~~~~~~~~~~~~~~~

The technology LEF has no resistance. OpenROAD takes the platform's ``setRC.tcl`` values per um
of minimum-width wire, which give the sheet resistances below, and the sign-off command uses the
same values. Vias have 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5 and 8.2 on V6.

.. list-table::
   :header-rows: 1

   * - Layer
     - Sheet (ohm/sq)
     - Strap width (um)
     - Strap (ohm/um)
   * - M1, M2 rail
     - 1.268, 0.832
     - 0.018
     - 70.4, 46.2
   * - M3
     - 0.654
     - 0.09
     - 7.27
   * - M5
     - 0.463
     - 0.12, 0.216
     - 3.86, 2.14
   * - M6
     - 0.380
     - 0.16, 0.288, 0.416
     - 2.37, 1.32, 0.91
   * - M7
     - 0.401
     - 0.544
     - 0.737

Hand estimate
~~~~~~~~~~~~~

An SRAM is fed by the two M7 straps of each rail that cross it (VDD pairs every 5.4 um). The VDD
feed rows at y = 118.8, 140.4 and 162.0 um leave the ends of the SRAM (125.7 to 153.7 um) up to
13 um from a feed. Each strap then carries 6.1 mA spread over 28 um, 0.22 mA/um, and as a strap
loaded evenly between feeds 21.6 um apart it drops 0.22 mA/um x (21.6 um)² / 8 x 0.737 ohm/um =
9.4 mV. From M7 down to the M4 pins, the first grid (M5 0.12 um every 4.0 um, M6 0.288 um every
5.4 um) had 36 V4 and 10 V5 crossings for each rail of an SRAM, about 11 mV more, so an SRAM saw
about 20 mV. This is the drop that run top-signoff-1 found at ``u_sram5`` (25.9 mV). The grid
below has 72 V4 and 44 V5 crossings and wider straps, about 5 mV, and its M5 straps over the SRAM
carry current along the SRAM's height beside M7, which lowers the M7 term to about 6 mV. The
estimate is then about 11 mV. The analysis below measures 17.3 mV, so the estimate is short by
about a third.

The top's cells draw 0.64 uA/um² on average. A cell in the middle of the leg, halfway between
two M3 pairs and two feed rows, is 2.7 um of rail from the nearest via to M3. That via carries
about 2 uA (34 uV through 17.2 ohm). The M3 strap gathers about 10 uA from the rails within
2.7 um of an M6 pair (0.1 mV along 7.27 ohm/um), the V3 to V5 stack to M6 and the V6 to M7 add
less than 0.1 mV, and the M7 strap, loaded with 3.5 uA/um, drops 0.15 mV over half a feed pitch. The leg's cells stay below 0.5 mV even at five times the average
density, so the SRAM row sets the drop. A partition's 4.7 mA enters from eight M7 straps through
M6 straps every 10.8 um (64 crossings of each rail), about 2 mV.

The cells between and above the partitions were left out of that estimate, and run top-signoff-3
found the worst drop there: 21.0 mV VDD and 20.6 mV VSS at the syndrome sum's registers in the
channel between lanes 2 and 3, 38 um below the leg, against at most 12.5 mV in the strip under
the leg and 10.6 mV at ``u_sram5``. Below the leg the M3 pairs met no M6, so a channel's current
ran along up to 100 um of M3 at 7.27 ohm/um before it reached M7. The south M6 pairs put every
point of an M3 pair within 5.4 um of an M6 pair. For an evenly loaded strap the drop goes with the
square of the length between feeds, so the M3 term falls to a few per cent of its former value,
and the channel's cells are expected to drop about as much as the strip's, 12 to 13 mV (1.8%),
with the SRAM row close behind.

Top grid
~~~~~~~~

``flow/pdn.tcl`` builds the grid from the settings in ``flow/config/rxpcs.tcl``. The M7 straps
carry the feed points, M3 takes current off the rails through single vias, and M6 joins M3 to M7
over the leg and, below it, outside the partitions, so no core strap runs east to west over a
partition. The SRAMs and the
partitions get macro grids, found by their cell names. An offset is that of the first strap's
centre from the core's lower left corner (for the leg's M6, from the leg's south edge), and each
pair starts with VSS. Vias to M7 use a cut pitch of 0.34 x 0.08 um for the V6 spacing rule.

.. list-table::
   :header-rows: 1

   * - Grid
     - Layer
     - Width, spacing, pitch (um)
     - Offset (um)
     - Extent
   * - core
     - M1, M2
     - 0.018 rails
     -
     - cell rows
   * - core
     - M3
     - 0.09, 0.126, 5.4
     - 1.88
     - core, outside macros, halfway between the M7 pairs
   * - core
     - M6
     - 0.288, 0.096, 5.4
     - 1.35
     - leg
   * - core
     - M7
     - 0.544, 0.096, 5.4
     - 4.58
     - core, ending 0.54 um from the notch
   * - core
     - M6
     - 0.16, 0.096, 10.8
     - 5.13
     - below the leg, outside the partitions
   * - partition
     - M6
     - 0.16, 0.096, 10.8
     - 1.35
     - over each partition, to its M5 pins
   * - SRAM
     - M5
     - 0.216, 0.072, 2.0
     - 0.5
     - SRAM and 1.08 um halo, to its M4 pins
   * - SRAM
     - M6
     - 0.416, 0.096, 2.7
     - 0.6
     - SRAM and 1.08 um halo

Below the leg, M6 pairs of the partitions' pattern (first VSS centre 5.13 um above the core's
south edge, every 10.8 um, ten pairs up to y = 103.2 um) run across the whole width. Over a
partition pdngen leaves the partition's own pairs in their place, so the core pairs add M6 only in
the channels between the partitions, west of lane 0 and in the strip under the leg, where they join
the M3 pairs to M7.

The core grid connects M1 to M2, M2 to M3, M3 to M6 and M6 to M7. The rails have no via stacks
of their own to M7, because under a 0.544 um M7 strap such a stack's pads on M3 to M6 are as wide
as the strap. On every second rail that took four M3 tracks under each M7 strap, and in the first
detailed pass of run top-route-2 those pads took part in most of the 7,416 violations with a
supply. Note
that pdngen also lays one pair of the leg's M6 pattern in the strip under the lane row
(y = 2 to 4 um) and in the top strip over lanes 5 to 7 (y = 99 um).

Measured drop
~~~~~~~~~~~~~

The grid was built on the top as placed before its clock tree and analysed with OpenROAD's
``analyze_power_grid`` at the typical corner, fed at the feed points above. The SRAMs and the
partitions were charged as the sign-off command charges them, and the cells as the placed
database gives them with clocks toggling and data held (10.9 mW).

.. list-table::
   :header-rows: 1

   * - Worst drop (mV)
     - First grid, VDD
     - First grid, VSS
     - This grid, VDD
     - This grid, VSS
   * - SRAM
     - 42.5
     - 40.0
     - 17.3 (``u_sram5``)
     - 11.9 (``u_sram7``)
   * - cells
     - 17.5
     - 20.6
     - 9.2
     - 7.0
   * - partition
     - 3.4
     - 2.6
     - 5.1
     - 4.5
   * - cells at the leg's north-east corner
     - 34.3
     - 32.8
     - 17.6
     - 19.4

The worst of all lies at the corner where the leg meets the notch, round a buffer that drives 644
clock pins of the deskew unit before the clock tree exists. On the finished layout a tree of
buffers takes that load, so the corner must be judged on the routed database.

The sign-off command measures the routed top with the workload's activity. Run top-signoff-3
found the channels between the partitions fed only through M3, and the M6 pairs below the leg were
added for run top-route-4.

.. list-table::
   :header-rows: 1

   * - Worst drop (mV)
     - top-signoff-3, VDD
     - top-signoff-3, VSS
     - top-route-4, VDD
     - top-route-4, VSS
   * - channels between the partitions
     - 21.0
     - 20.6
     - 4.2
     - 4.5
   * - strip under the leg
     - 12.5
     - 12.0
     - 6.4
     - 6.0
   * - leg and SRAM row
     - 10.6
     - 7.2
     - 11.1
     - 9.6

The drop of run top-route-4 is 1.59% (VDD) and 1.37% (VSS) of 0.7 V, within the top's 2.5%, and
lies at the SRAM row as the hand estimate expects. It was read on the top finished from the routed
database before the eco stage, which adds about 460 cells.

Routing cost
~~~~~~~~~~~~

Over the partitions only M6 runs east to west. The table gives the free tracks at each cut (a
track is taken within half a wire width and one spacing of a strap or a blockage), counted by
``flow/track_budget.tcl`` on the grid without signal routes.

.. list-table::
   :header-rows: 1

   * - Cut
     - Span (y, um)
     - M2 free
     - M4 free
     - M6 free, first grid
     - M6 free, this grid
   * - x = 250, 300, 350 um
     - 4.32 to 93.31, over the partitions
     - 0 of 2,308
     - 0 of 1,854
     - 1,186 of 1,390
     - 1,318 of 1,390
   * - x = 250 um
     - 93.31 to 104.98, top strip
     - 263 of 302
     - 242 of 243
     - 183 of 183
     - 183 of 183
   * - x = 300, 350 um
     - 93.31 to 104.98, top strip
     - 265 of 302
     - 242 of 243
     - 182 of 183
     - 172 of 183
   * - x = 250 um
     - 104.98 to 174.42, leg
     - 1,543 of 1,801
     - 1,447 of 1,447
     - 1,086 of 1,086
     - 996 of 1,086

The partitions' M6 straps take 5% of the M6 tracks over them, against 15% before, which frees
132 tracks at every cut over the lane row. The vertical layers cross no cut: the M7 pairs take a
quarter of M7 everywhere, M3 loses 7% of its tracks outside the macros, and over the SRAMs the
macro grid takes about 29% of M5 and 38% of M6.

RTL freeze
----------

The RTL is frozen at commit 3c5c01b, the last change to ``rtl/``, which registers the overrun
flags before they are counted because flat timing of the placed databases failed by 71.9 ps on a
lane's lock-lost flag through the entry decode into the overrun count. A later change to the RTL
needs a reason from a report, a review or a failing test. The outline is frozen with it. The RTL
changed after the freeze for the syndrome beats, because the routed top of run top-route-1 left
552 global-route overflows where the syndrome buses of lanes 5 to 7 cross the notch corner, and
for the snapshot request number, because of the listed weakness snapshot_sequence_wrap.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Shape
   * - ``rxpcs_lane``
     - 44.496 x 88.992
     - 0.54 to 43.956 by 0.54 to 88.29
     - rectangle
   * - ``rxpcs``
     - 432 x 174.96
     - 0.54 to 431.46 by 0.54 to 174.42
     - L without the notch from (270, 104.976) to (432, 174.96)

Verification
------------

The reference model is written in Python (package ``rxpcs_model``). It encodes traffic with RS
encoding, striping over the lanes, scrambling, inversion, 64b/67b framing and markers, and it
applies lane skew, bit slips and errors. It predicts each delivered beat, ``ll_aligned`` and the
counters.

The testbench is self-checking and is written from this specification by an engineer who did
not write the RTL. It drives the PMA, ring and reset ports with vectors from the model
(``tests/gen_cases.py`` writes them to ``tests/cases``), compares the outputs with its prediction
and measures latency and throughput. The lane is tested where it stands, through the top, and at
its own ports by a second testbench. Each run of the top's testbench checks the beat structure
throughout: valid against keep, no slot on both buses, ``ll_cw_bad`` only with ``ll_cw_end``, a
break beat only after a fall of ``ll_aligned`` and one for each fall, codewords in order, and
outputs quiet while ``rst_core_n`` is asserted. Good codewords are compared beat for beat. Of a
bad codeword only ``ll_cw_end`` and ``ll_cw_bad`` are checked, since its data is not specified.

.. list-table::
   :header-rows: 1

   * - Run
     - Width
     - What it covers
   * - workload
     - x8
     - Sustained traffic at line rate with M = 128, no idle blocks and 1 to 7 symbol errors in every
       ninth codeword. Lane 3 hunts on a first marker placed so that the gearbox gives no block
       between AM0 and AM1. No block is lost, and the top counters are read back. Gives the
       activity for power and prints ``FIGURE payload_blocks_per_cycle`` and
       ``FIGURE latency_cycles``.
   * - latency_x8_skew
     - x8
     - Latency with the lanes spread over 28 blocks, M = 8, symbol errors. Prints
       ``FIGURE latency_cycles``.
   * - latency_x4
     - x4
     - Latency with M = 4, symbol errors and bursts of up to seven errors in one readout beat, lane
       periods of 2,481 to 2,483 ps. Prints ``FIGURE latency_cycles``.
   * - latency_x1
     - x1
     - Latency with M = 2 and bursts. Lane 1, outside the link, locks on markers one block apart
       and counts more than 2,048 marker misses, which are read back exactly. Prints
       ``FIGURE latency_cycles``.
   * - control_mix
     - x8
     - {C, D} and {D, C, C, D} traffic at line rate, slot order, no block lost.
   * - marker_errors
     - x8
     - Errors in a marker's seed, fixed field and header, marker-like blocks off position, a new
       seed on every lane (reload after three agreeing markers), two missed markers in a row that
       keep the lock and three that end it, a relock of every lane on a link of control blocks on
       which only true markers are found. Lane counters are read back exactly.
   * - bad_codewords
     - x8
     - Up to 7 symbol errors corrected, 8, 9 and 12 flagged with ``ll_cw_bad`` on that codeword
       alone, inversion-bit and header errors corrected, bursts in twelve layouts, and a chosen
       discrepancy in the key equation.
   * - skew_limit
     - x8
     - A spread of 29 blocks aligns. One lane then falls 7 blocks and 13 bits further behind,
       which gives a break beat, and every alignment after it is refused and counted until the
       lane catches up by 30 blocks and the top realigns. MARKER_PERIOD then changes from 25 to
       8 while the transmitter's new markers lie off the old schedule: each lane meets a marker
       whose seed disagrees, leaves LOCK and relocks, and no codeword is delivered with wrong
       data and a good verdict. Last, all lane resets are asserted together for 50 ns and one
       lane is released 13 to 300 ns after the others, at x8 with M = 2 and at x4 with M = 3: the
       top never aligns lanes a marker period apart, and every codeword after the realignment is
       good.
   * - lane_loss
     - x8, x4, x1
     - At x8 with M = 19: a bit slip on lane 3 in mid-traffic (SLIPS, HEADER_ERRORS and LOCK_LOSSES
       read back), rxclk5 stopped, all rxclks stopped, pauses of five rxclk cycles that keep
       ``lane_clock_ok``, the clock monitor's fall with every rxclk stopped and its rise after
       exactly four toggle edges. Then, at x8 and after changes to x4 and x1 with M = 2, one
       lane's rxclk stopped while the entry of a marker is still in its rx pipeline, for the
       fewest whole marker periods that make whole words (one period at x8, 32 at x4 and x1),
       while the line runs on: three seed mismatches and one reload are counted, the top
       realigns, and every codeword that ends with ``ll_cw_bad`` = 0 carries the line's payload.
       At x8 and x4, ``rst_core_n`` is pulsed at its minimum length three times during the stop:
       within its first 16 ns, in its middle, and released 1 to 20 ns before the rxclk runs again.
       At x1 the stop has no core reset, and the single lane's clock is also stopped briefly.
   * - resets
     - x8
     - ``rst_rx3_n`` and ``rst_rx6_n`` alone at their minimum length in mid-traffic, ``rst_core_n``
       alone (lanes keep their lock, ring registers kept, counters cleared), ``rst_core_n`` alone
       at its minimum length released 11 to 29 ns before the pins take the lanes' next AM1 blocks,
       in six steps (``ll_aligned`` within 20 ns of the last of those blocks, SKEW_REFUSALS read
       0), every rxclk stopped with every ``rst_rxN_n`` held (STATUS reads every ``lane_locked``
       bit as 0), ``rst_ring_n`` alone with a frame during the reset and a frame on the first and
       on the fourth edge after it (lane 0's SLIPS, taken by a snapshot before and after, is
       unchanged), all resets together from a random point, and ``rst_rx_n`` released at eight
       points of the ``core_clk`` period. A power-up with ``rst_ring_n`` released last, after
       counted codewords (CODEWORDS read exactly, no lane lock loss), and a COUNTER_CLEAR met by a
       ring reset on four ``ring_clk`` edges around its landing (no clear or exactly one). While
       ``rst_core_n`` is held, STATUS reads ``ll_aligned`` and every ``lane_locked`` bit as 0, and
       the LANE_STATUS of every lane still shows header lock and marker lock.
   * - ring
     - x8
     - Reset values, each register, write-only and read-only registers, unknown addresses,
       reserved ops, absent nodes, served frames passed unchanged, lane enables, live status,
       counter clears racing events in the lane and in the top, a snapshot to stopped rxclks and
       its time-out, late acknowledges, a snapshot and a clear written while stopped, width writes
       while enabled, a one-write disable and width change stepped 26 times across a codeword
       period, a wrong marker period, a relock and every lane disabled.
   * - fallback
     - x8, x4
     - The transmitter falls back from x8 to x4 without a reset, the lanes return from LOCK to
       HUNT after three bad marker places and relearn the spacing, and the top realigns at x4.

``FIGURE latency_cycles`` is the worst latency over the codewords of its run.
``FIGURE payload_blocks_per_cycle`` is the number of delivered blocks (keep bits set on either
bus) divided by the core cycles of the measurement window. The sign-off configuration of the top
holds both figures as goals. No run of the top-level testbench is built to overrun, and the runs
that read OVERRUNS expect 0. The overrun is exercised only by the unit testbench of
``top_deskew`` in ``tests/unit/top``.

The unit testbenches in ``tests/unit/top`` take one unit each. The one of ``top_deskew`` also
starts a lane one marker late at M = 2 to 6 at x8 and x4, steps the skew across the limit at
M = 2 to 7, offers marker entries whose seed disagreed at a first start and at a restart, and
checks at every readout that all lanes started on one marker. The ones of ``rxpcs_snapshot``,
``top_ring`` and ``lane_ring`` assert a ring reset of 160 to 200 ns on each ``ring_clk`` edge
from three before to twelve after a COUNTER_CLEAR or relock write, with events counted through
it, and reset the counter domain across the handshake. They also write two clears with the
counter clock stopped and start from eight random power-up states with ``rst_ring_n`` released
last. A write must give one clear or relock, or none where the reset cancels it, and none while
the ring reset is held.

.. list-table::
   :header-rows: 1

   * - Check (CI function step at commit 3a4d0ec)
     - Result
   * - bench runs
     - 12 of 12 pass, 17.9 s in all
   * - line coverage
     - 98.72%
   * - branch coverage
     - 98.33%
   * - mutants, all modules
     - 29 of 30 caught
   * - mutants, control logic
     - 20 of 20 caught

The latency and throughput figures of the runs are given in sections Latency and Throughput.

The one surviving mutant inverts bit 88 of the first weighting step of ``top_synsum``
(``u_synsum.u_weight_four.weighted[88]``, bit 8 of S_8). It changes no port behaviour at the
specified clock rates. Every chunk passes the alpha^(4*66*i) step at every width, and the eight
positions take each combination of the other two steps twice, so the flipped bits cancel in S_8.
The flip could show only through the hand-off from an idle cycle, which is never taken, because
codewords complete at least 23 core cycles apart at x8 while the key equation is busy for 17
with each. It is listed as a known survivor.

The lane's own testbench (``tests/unit/lane/lane_tb.sv``) drives one lane's ports with line words
from the model (``tests/unit/lane/lane_vectors.py``, run by ``tests/gen_cases.py`` into
``tests/cases/lane``). It compares every elastic buffer and syndrome entry with the model and
checks the syndrome beats, the lane's outputs in each reset, the ring node, snapshots to a stopped
rxclk, a lane disable and a relock request. The lane's sign-off configuration runs it as an extra
bench, in eight runs, beside the twelve runs of the top's testbench. Its eighth run writes a
relock with ``rst_ring_n`` asserted around the frame's last byte.

.. list-table::
   :header-rows: 1

   * - Lane check (run lane-signoff-4)
     - Result
   * - bench runs of the top's testbench
     - 12 of 12 pass
   * - runs of the lane's own testbench
     - 8, used by the coverage and mutant checks (all 17 runs of ``tests/unit/lane/run.sh`` pass)
   * - line coverage
     - 98.75%
   * - branch coverage
     - 98.28%
   * - mutants, all modules
     - 27 of 30 caught
   * - mutants, control logic
     - 20 of 20 caught

Its survivors change nothing that this specification defines at the ports of the block, and they
are listed as known survivors.

* A lost reset of the seed mismatch event flip-flop (``u_descram.seed_mismatch``, survivor 27).
  From the second cycle of an rx reset its inputs are held inactive, and the counter that it feeds
  is held at 0 for the whole reset. The loss could show only with a reset of one rxclk cycle.
* A register write of the lane's ring node without a held byte (``u_ring.u_node.reg_write``,
  survivor 19). With frames of six bytes the last byte position is reached only with a byte held.
  The write differs only in the first cycle of a ring reset, where the reset of each register
  wins, and after a frame of five bytes, whose effect is not specified.
* One bit of the saturation compare of SEED_MISMATCHES forced (``u_ring.g_counter[2]``, survivor
  24). It differs only once the counter is at all ones, after 2^32 seed mismatches. No run gets
  there, and the testbench does not reach inside the design to preset a counter.

A scan shift simulation passes a pattern through each chain, and a short four-state simulation
checks that no control output is unknown after reset. It releases ``rst_ring_n`` last, reads
every counter of the top node and of lane 0 through snapshots, and requires ``ring_out_data`` to
be known whenever ``ring_out_valid`` is 1. Figures that rest on the abstract SRAM
model are marked as estimates wherever they are reported.
