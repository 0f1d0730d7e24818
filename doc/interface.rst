==========================
okehampton-rxpcs interface
==========================

This document specifies what is seen at the ports of the okehampton-rxpcs block and of its lane
partition, and at the registers of its ring. Framing, timing budgets and resets are specified in
*okehampton-rxpcs specification*.


Top ports
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``rxclk0`` to ``rxclk7``
     - in
     - 1 each
     -
     - recovered clock of lane N
   * - ``rst_rx0_n`` to ``rst_rx7_n``
     - in
     - 1 each
     - asynchronous
     - reset of lane N's rx side, active low
   * - ``pma_data0`` to ``pma_data7``
     - in
     - 64 each
     - ``rxclkN``
     - PMA word of lane N, bit 0 earliest on the line
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - reset of the core side, active low
   * - ``ll_pay_valid``
     - out
     - 1
     - ``core_clk``
     - the beat holds at least one data block
   * - ``ll_pay_keep``
     - out
     - 4
     - ``core_clk``
     - bit i set: slot i of ``ll_pay_data`` holds a data block
   * - ``ll_pay_data``
     - out
     - 256
     - ``core_clk``
     - slot i in bits [64i+63:64i], the same register as ``ll_ctl_data``
   * - ``ll_ctl_valid``
     - out
     - 1
     - ``core_clk``
     - the beat holds at least one control block
   * - ``ll_ctl_keep``
     - out
     - 4
     - ``core_clk``
     - bit i set: slot i of ``ll_ctl_data`` holds a control block
   * - ``ll_ctl_data``
     - out
     - 256
     - ``core_clk``
     - slot i in bits [64i+63:64i], the same register as ``ll_pay_data``
   * - ``ll_cw_end``
     - out
     - 1
     - ``core_clk``
     - the beat ends a codeword
   * - ``ll_cw_bad``
     - out
     - 1
     - ``core_clk``
     - with ``ll_cw_end``, the codeword could not be corrected
   * - ``ll_aligned``
     - out
     - 1
     - ``core_clk``
     - the lanes are aligned (level)
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - reset of the ring nodes, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ``ring_in_data`` holds a frame byte
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - frame byte into the ring
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ``ring_out_data`` holds a frame byte
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - frame byte out of the ring
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     -
     - scan mode, holds the reset synchronizers released
   * - ``scan_in``
     - in
     - 29
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 29
     -
     - scan chain outputs

All outputs are registered, and there is no ready. The link layer takes each beat that is
presented.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Bit of ``scan_in`` and ``scan_out``
     - Chain
   * - 3l
     - lane l, rxclk (lane ``scan_in[0]``)
   * - 3l + 1
     - lane l, ``core_clk`` (lane ``scan_in[1]``)
   * - 3l + 2
     - lane l, ``ring_clk`` (lane ``scan_in[2]``)
   * - 24 to 27
     - top, ``core_clk``
   * - 28
     - top, ``ring_clk``

Chains are stitched in the flow. Before that, ``scan_out`` is 0. The chains carry data only in
shift mode. In functional mode (``scan_en`` and ``scan_mode`` at 0) no register takes ``scan_in``,
and ``scan_out`` shows the last flip-flop of its chain and has no function.


Link-layer output
-----------------

Beats
~~~~~

A codeword is read out in 20 beats on consecutive cycles. Beat g (0 to 19) holds blocks 4g to
4g+3 of the codeword in slots 0 to 3. Slot i of ``ll_pay_data`` and slot i of ``ll_ctl_data``
are the same block position, so a beat carries its blocks in slot order across both buses. The
data in a slot is the corrected, descrambled 64-bit payload of the block.

.. list-table::
   :header-rows: 1

   * - Block in slot i
     - ``ll_pay_keep[i]``
     - ``ll_ctl_keep[i]``
   * - data block
     - 1
     - 0
   * - control block other than idle
     - 0
     - 1
   * - idle control block (payload[7:0] = 8'h00)
     - 0
     - 0
   * - FEC block
     - 0
     - 0

``ll_pay_keep[i]`` and ``ll_ctl_keep[i]`` are not both 1. ``ll_pay_data`` and ``ll_ctl_data`` are
driven from one register and carry the same four blocks, so a slot whose keep bit is 0 on one bus
holds the block of the other bus, or an idle or FEC block, and must not be used. The register
loads every beat of a readout, presented or not, and keeps the last one between readouts.
``ll_pay_valid`` is the OR of ``ll_pay_keep`` and ``ll_ctl_valid``
the OR of ``ll_ctl_keep``. A beat is presented when it holds a kept block or ends a codeword.
Other beats are not presented, and in their cycles both valids and ``ll_cw_end`` are 0. The link
layer takes a beat when ``ll_pay_valid``, ``ll_ctl_valid`` or ``ll_cw_end`` is 1.

For example, blocks data, control, control, data in one beat give ``ll_pay_keep = 4'b1001`` and
``ll_ctl_keep = 4'b0110``, and the link layer takes the four symbols in the order of slots 0 to 3.

Codewords are delivered in order, and the presented beats of a codeword fall within the 20 cycles
of its readout.

Codeword end and verdict
~~~~~~~~~~~~~~~~~~~~~~~~

``ll_cw_end`` is 1 on beat 19 of each codeword, which is presented even when none of its blocks is
kept. ``ll_cw_bad`` is 1 with it when the codeword could not be corrected, and 0 whenever
``ll_cw_end`` is 0. The verdict is known only when the root search has covered the whole codeword,
so the earlier beats of a bad codeword can carry false corrections, and the data of a bad codeword
is not specified. The link layer discards each packet that touches a codeword ended with
``ll_cw_bad``. The rule of the verdict, and the uncorrectable words that it passes, are given in
*okehampton-rxpcs specification*, section Decoder.

Alignment
~~~~~~~~~

``ll_aligned`` rises when each active lane has delivered a marker whose AM0 matched and whose seed
equalled the lane's running scrambler state, within the skew limit of min(32, 5M - 1) rows for a
marker period of M codewords, and falls on loss of alignment. The break beat is presented with
``ll_aligned`` at 0, and every other beat with ``ll_aligned`` at 1.
An alignment that is lost in the cycle in which ``ll_aligned`` would first rise is not shown, so
``ll_aligned`` stays low and no break beat follows.

Loss of alignment
~~~~~~~~~~~~~~~~~

On loss of alignment, a codeword whose readout has begun is delivered to its end. Then one break
beat is presented with ``ll_cw_end = 1``, ``ll_cw_bad = 1`` and no keep bits set, and
``ll_aligned`` falls in the same cycle. No beat of any other open codeword is presented. The break
beat follows each beat of the codeword in readout and comes before any beat after realignment, and
there is one for each fall of ``ll_aligned``. It comes about 5 core cycles after the event that
ends the alignment, or up to about 25 cycles after it when a codeword is in readout. A second loss
before the break beat of the first adds no break beat.


Lane partition ports
--------------------

The lane has one parameter, ``EB_DEPTH``. Its ``rxclk``, ``rst_rx_n`` and ``pma_data`` are on the
south edge and all other ports on the north edge.

.. list-table::
   :header-rows: 1

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``rxclk``
     - in
     - 1
     -
     - recovered clock
   * - ``rst_rx_n``
     - in
     - 1
     - asynchronous
     - rx side reset, also empties the lane's FIFOs on the core side
   * - ``pma_data``
     - in
     - 64
     - ``rxclk``
     - line word
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core side reset
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - ring node reset
   * - ``blk_valid``
     - out
     - 1
     - ``core_clk``
     - one block entry this cycle
   * - ``blk_data``
     - out
     - 64
     - ``core_clk``
     - descrambled payload, or the marker fields of a marker entry
   * - ``blk_type``
     - out
     - 1
     - ``core_clk``
     - 1 for a control block (the received T bit)
   * - ``blk_marker``
     - out
     - 1
     - ``core_clk``
     - the entry is a marker entry
   * - ``blk_chunk_start``
     - out
     - 1
     - ``core_clk``
     - the block is the first of a chunk
   * - ``blk_lock_lost``
     - out
     - 1
     - ``core_clk``
     - the lane left lock here, and the entries before it end the old run
   * - ``syn_valid``
     - out
     - 1
     - ``core_clk``
     - one beat of a syndrome entry this cycle
   * - ``syn_start``
     - out
     - 1
     - ``core_clk``
     - with ``syn_valid``, the beat is beat 0 of an entry
   * - ``syn_data``
     - out
     - 40
     - ``core_clk``
     - beat k of the entry
   * - ``lane_locked``
     - out
     - 1
     - ``core_clk``
     - header lock and marker lock, synchronized
   * - ``lane_clock_ok``
     - out
     - 1
     - ``core_clk``
     - rxclk is running, from the clock monitor
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring input from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring output to the next node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3 each
     -
     - chain 0 on ``rxclk``, 1 on ``core_clk``, 2 on ``ring_clk``

The block and syndrome outputs are valid-only and registered.

.. list-table::
   :header-rows: 1

   * - Entry
     - ``blk_marker``
     - ``blk_type``
     - ``blk_data``
     - ``blk_chunk_start``
     - ``blk_lock_lost``
   * - block
     - 0
     - received T
     - descrambled payload, not corrected
     - 1 on the first block of a chunk
     - 0
   * - marker
     - 1
     - 1
     - marker fields
     - 0
     - 0
   * - lock lost
     - 0
     - 0
     - 0
     - 0
     - 1

.. list-table::
   :header-rows: 1

   * - Marker entry ``blk_data`` bits
     - Content
   * - [2:0]
     - lane number from AM0, or the kept number if AM0 did not match
   * - [3]
     - AM0 matched
   * - [4]
     - the seed equals the running scrambler state
   * - [63:5]
     - bits [63:5] of the raw AM1 payload

A syndrome entry is 157 bits, the chunk syndromes s_13 to s_0 with s_i in bits [10i+9:10i] and
the tag in bits [156:140], which holds the epoch in its bits [16:15] and the chunk number since
the marker in its bits [14:0]. Padded with zeros to 160 bits, the entry leaves in four beats on
consecutive cycles, with ``syn_valid`` at 1 in each, and beat k carries entry bits [40k+39:40k].
The next entry begins at the earliest two cycles after beat 3. Between beats ``syn_data`` holds
the last beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``syn_start``
     - ``syn_data``
   * - 0
     - 1
     - s_3 to s_0
   * - 1
     - 0
     - s_7 to s_4
   * - 2
     - 0
     - s_11 to s_8
   * - 3
     - 0
     - 3 zero bits, tag, s_13 and s_12

The top presents an entry to its deskew only when beats 0 to 3 arrived on four consecutive
cycles, as *okehampton-rxpcs specification* gives in section Entries to the top.


Register ring
-------------

Chain and timing
~~~~~~~~~~~~~~~~

The ring runs from ``ring_in`` through the top node, then lanes 0 to 7 in order, and back to
``ring_out``. Each node has two register stages and delays a byte by two ``ring_clk`` cycles, so a
byte leaves ``ring_out`` 18 cycles after it entered ``ring_in``.

Frames
~~~~~~

A frame is six bytes with ``ring_in_valid`` high on six consecutive cycles. At least one cycle
with ``ring_in_valid`` low separates two frames. The effect of a frame of another length is not
specified.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - op in bits [7:6], status in bits [5:4], node in bits [3:0]
   * - 1
     - register address
   * - 2 to 5
     - data[31:24], data[23:16], data[15:8], data[7:0]

.. list-table::
   :header-rows: 1

   * - Field
     - Value
     - Meaning
   * - op
     - 00
     - read
   * - op
     - 01
     - write
   * - op
     - 10, 11
     - reserved
   * - status
     - 00
     - not yet served (a requester sends 00)
   * - status
     - 01
     - served
   * - status
     - 11
     - unknown address or reserved op
   * - node
     - 0
     - top node
   * - node
     - 1 + l
     - lane l

Node behaviour
~~~~~~~~~~~~~~

Nodes are addressed by position, because the eight lanes are one hardened macro with no input
for their number. Each node passes each frame on and decrements its node field by one, modulo 16.
A node serves a frame that reaches it with node field 0 and status 00. The node field is taken
from the first byte as it arrives, and the serving node also decrements it.

.. list-table::
   :header-rows: 1

   * - Frame
     - What the serving node does
   * - read, known address
     - Sets status 01 and replaces the data bytes with the register value, sampled in the cycle in
       which the address byte reaches the node.
   * - write, known address
     - Sets status 01 and writes the register once the last byte has reached the node.
   * - read or write, unknown address
     - Sets status 11, writes nothing and passes the data bytes unchanged.
   * - reserved op
     - Sets status 11 and passes the data bytes unchanged.

A frame that arrives with a status other than 00 is passed on and not served. At ``ring_out`` the
node field holds the requested node minus 9, modulo 16. A frame that leaves ``ring_out`` with
status 00 reached no node, which is the case for node fields 9 to 15 at ``ring_in``.

While its reset is asserted a node ignores its input and drives ``ring_out_valid`` low. Out of
reset it takes a frame only after it has seen ``ring_in_valid`` low once, so a frame that is
already running when the reset ends is dropped whole and not passed on. At the top this drops a
frame whose first byte is sampled on one of the first three rising edges of ``ring_clk`` after
``rst_ring_n`` rises. A frame whose first byte is sampled on the fourth edge is served unless the
first flip-flop of the reset synchronizer resolved late, and one from the fifth edge on is served
in each case.


Registers
---------

Registers are 32 bits wide. Bits not listed read 0, and writes to them are ignored. A write to a
read-only register is served (status 01) and has no effect. A read of a write-only register
returns 0 with status 01. Addresses not listed are unknown.

Top node
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - ID
     - RO
     - 0x52585038
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000FF05
     - receiver enable, width and lane enable mask
   * - 0x02
     - MARKER_PERIOD
     - RW
     - 0x00000400
     - [11:0] marker period M
   * - 0x03
     - STATUS
     - RO
     - live
     - alignment and lane status
   * - 0x04
     - SNAPSHOT
     - WO
     -
     - any write takes a snapshot of the top counters
   * - 0x05
     - SNAP_STATUS
     - RO
     - 0
     - [1:0] snapshot status
   * - 0x06
     - COUNTER_CLEAR
     - WO
     -
     - any write clears the top counters
   * - 0x08
     - CODEWORDS
     - RO, snapshot
     - 0
     - beats with ``ll_cw_end``, break beats included
   * - 0x09
     - CORRECTED_CODEWORDS
     - RO, snapshot
     - 0
     - codewords ended without ``ll_cw_bad`` in which at least one symbol was corrected
   * - 0x0A
     - BAD_CODEWORDS
     - RO, snapshot
     - 0
     - beats with ``ll_cw_bad``, break beats included
   * - 0x0B
     - CORRECTED_SYMBOLS
     - RO, snapshot
     - 0
     - symbols corrected in codewords ended without ``ll_cw_bad``
   * - 0x0C
     - ALIGN_LOSSES
     - RO, snapshot
     - 0
     - falls of ``ll_aligned``
   * - 0x0D
     - SKEW_REFUSALS
     - RO, snapshot
     - 0
     - alignments refused for skew while every active lane reports ``lane_locked`` and
       ``lane_clock_ok``
   * - 0x0E
     - OVERRUNS
     - RO, snapshot
     - 0
     - writes refused by the overrun check in the first cycle of each overrun, one for each lane

.. list-table::
   :header-rows: 1

   * - CONTROL bits
     - Field
   * - [0]
     - receiver enable
   * - [2:1]
     - width: 00 x1, 01 x4, 10 x8, 11 reserved (acts as x8 and reads back as 11)
   * - [15:8]
     - lane enable mask, bit 8 + l for lane l

The width and the lane enable mask change only while the receiver is disabled. A write to CONTROL
while bit 0 is 1 and that keeps bit 0 at 1 changes nothing. A write that sets bit 0 to 0 and
carries a new width or mask takes all of them, so the receiver is disabled and the new width
applies. A write that sets bit 0 to 1 while the receiver is disabled also takes all fields. The
core domain sees the enable only after all fields have agreed for one cycle, so the top then
aligns at the new width. A change of any field that reaches the core domain holds the enable low
there for at least one cycle, which ends an alignment that has begun. A codeword in readout at that
moment is still read out at the width it was sent with.

MARKER_PERIOD holds M as written. Values 0 and 1 act as 2. The lanes learn the spacing from the
line, so only the marker check and the skew limit of the top use this register, and it must
equal the transmitter's period. Below M = 7 the skew limit is 5M - 1 rows, so a line with more
lane skew must use a longer period. A new value written while the receiver is enabled ends the alignment, and the top
realigns with the new period.

.. list-table::
   :header-rows: 1

   * - STATUS bits
     - Field
   * - [0]
     - ``ll_aligned``
   * - [15:8]
     - ``lane_locked`` of lane l in bit 8 + l
   * - [23:16]
     - ``lane_clock_ok`` of lane l in bit 16 + l

Lane node
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - LANE_CONTROL
     - RW
     - 0x00000001
     - [0] lane enable, [1] relock
   * - 0x01
     - LANE_STATUS
     - RO
     - live
     - lock and lane status
   * - 0x04
     - SNAPSHOT
     - WO
     -
     - any write takes a snapshot of the lane counters
   * - 0x05
     - SNAP_STATUS
     - RO
     - 0
     - [1:0] snapshot status
   * - 0x06
     - COUNTER_CLEAR
     - WO
     -
     - any write clears the lane counters
   * - 0x08
     - HEADER_ERRORS
     - RO, snapshot
     - 0
     - illegal headers in header lock
   * - 0x09
     - SLIPS
     - RO, snapshot
     - 0
     - gearbox slips
   * - 0x0A
     - SEED_MISMATCHES
     - RO, snapshot
     - 0
     - markers in LOCK whose seed differs from the running state
   * - 0x0B
     - MARKER_MISSES
     - RO, snapshot
     - 0
     - expected marker places in LOCK without an AM0 match
   * - 0x0C
     - RELOADS
     - RO, snapshot
     - 0
     - scrambler reloads in LOCK
   * - 0x0D
     - LOCK_LOSSES
     - RO, snapshot
     - 0
     - returns from LOCK to HUNT

With its enable low a lane writes no entries and its flywheel stays in HUNT, while header lock and
its windows of 64 blocks run on. Writing 1 to relock makes the gearbox drop header lock and the
flywheel return to HUNT. The relock bit reads 0. The relock crosses to rxclk by the same
four-phase handshake as a counter clear (section Counters and snapshots), so a relock written
during a handshake is sent when it ends, a ring reset sets the enable to 1 and starts no relock,
and a reset of the rx side starts no relock of its own.

.. list-table::
   :header-rows: 1

   * - LANE_STATUS bits
     - Field
   * - [0]
     - header lock
   * - [1]
     - marker lock
   * - [2]
     - rxclk running (``lane_clock_ok``)
   * - [5:3]
     - lane number received in AM0

The STATUS and LANE_STATUS fields are live levels, synchronized to ``ring_clk``, so they lag the
logic by up to three ``ring_clk`` cycles.

Counters and snapshots
~~~~~~~~~~~~~~~~~~~~~~

Counters are 32 bits and saturate at all ones. The top counters count on ``core_clk`` and the lane
counters on the lane's rxclk, and a reset of that domain returns them to 0.

Counters are read through a snapshot. A write to SNAPSHOT sets SNAP_STATUS to busy and advances
the request number, a 2-bit Gray counter that the counter domain samples through two flip-flops.
The counter domain copies each counter of the node into its holding register when it sees a new
number and returns that number as its acknowledge. SNAP_STATUS becomes done when the acknowledge
equals the request number on two ring samples in a row, because the acknowledge can change two
bits at once. The snapshot registers read the holding registers. If no matching acknowledge
arrives within 256 ``ring_clk`` cycles, as when the counter domain's clock is stopped or its reset
is held, SNAP_STATUS becomes time-out and the holding registers keep their values.

A new request is sent only while the acknowledge equals the request number on two ring samples in
a row. A write to SNAPSHOT while SNAP_STATUS is busy is ignored. A write at any other time when
the two differ, as after a time-out whose acknowledge has not returned, leaves the request number
unchanged and sets SNAP_STATUS to time-out at once. Each
number is therefore acknowledged before the next one is sent, and the acknowledge of an earlier
request never completes a later one. The ring side sends again once the late acknowledge has
arrived or the counter domain has been reset.

While the counter domain is in reset it absorbs each request and drives an acknowledge that
differs from the request number. In the first cycle after the reset it acknowledges the current
request number without copying the counters, so the holding registers keep their reset value 0,
to which the reset has also returned the counters. A request absorbed in the reset therefore ends
done when the reset ends within the time-out, and time-out otherwise.

.. list-table::
   :header-rows: 1

   * - SNAP_STATUS
     - Meaning
   * - 0
     - idle
   * - 1
     - busy
   * - 2
     - done
   * - 3
     - time-out

The holding registers belong to the counter domain and read 0 after its reset until a snapshot
completes. A write to COUNTER_CLEAR crosses to the counter domain as a four-phase handshake. The
ring side raises a request level, which the counter domain samples through two flip-flops. Each
rise of the sampled level sets each counter of the node to 0 and leaves the holding registers
unchanged, and the sampled level returns to the ring side through two flip-flops as the
acknowledge. The ring side lowers the request when it sees the acknowledge, and the handshake
ends when the acknowledge has fallen again. A write during a handshake is held and sent when the
handshake ends, so each write is followed by its own clear. A clear written while the counter
domain's clock is stopped takes effect when the clock runs again.

A ring reset holds the request at 0 and drops a held write. It clears no counter, and it cancels
a clear whose request the counter domain has not yet sampled. In a reset of the counter domain
the acknowledge follows the sampled request, so that reset causes no clear of its own and ends a
handshake that it meets without one. The ring reset alone gives every flip-flop of the handshake
a known value, two cycles of the counter domain after it.

A ring reset returns the request number to 0 and SNAP_STATUS to idle. Where the last request
number was not 0 and the counter domain's clock runs, the counter domain sees the change as a new
request, the holding registers take the counters' values at that moment, and it acknowledges 0.
Where its clock is stopped with an acknowledge other than 0, each SNAPSHOT written after the ring
reset ends in time-out at once, until the clock runs again or the counter domain is reset.


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - COUNTER_CLEAR and a counter event in the same counter-domain cycle
     - The clear wins and the event is not counted.
   * - a counter event on a counter at all ones
     - The counter stays at all ones.
   * - SNAPSHOT written while SNAP_STATUS is busy
     - Ignored. The busy snapshot continues.
   * - SNAPSHOT and COUNTER_CLEAR written one after the other
     - They take effect in the counter domain in the order written while its clock runs. If both
       wait for a stopped clock, the snapshot holds the values from before the clear.
   * - two COUNTER_CLEAR writes while the counter domain's clock is stopped
     - The first waits for the clock and the second for the end of the first handshake, so two
       clears take effect when the clock runs again. A ring reset in the same interval cancels
       both.
   * - COUNTER_CLEAR and a ring reset
     - One clear if the counter domain has sampled the request before the reset lowers it, else
       none. No clear while the ring reset is held.
   * - an acknowledge after the time-out
     - Ignored, and SNAP_STATUS stays 3. The holding registers take the counter values of the
       moment at which the counter domain answered, and the next SNAPSHOT is sent.
   * - SNAPSHOT written while a timed-out request is unanswered
     - Not sent. The request number is unchanged, SNAP_STATUS is 3 at once and the holding
       registers keep their values. The write is sent only once the acknowledge has equalled the
       request number on two ring samples before it takes effect.
   * - several SNAPSHOT writes while the counter domain's clock is stopped
     - The first is sent if the last request was answered, and times out. Each later one is not
       sent and reads 3 at once. When the clock runs again the counter domain answers the number
       that timed out, and the holding registers take the counter values of that moment.
   * - an acknowledge with the sequence number of an earlier request
     - Cannot meet a later request, because a number is sent only after the acknowledge of the one
       before it. It can complete only its own request.
   * - SNAPSHOT while the counter domain is in reset
     - Not sent and reads 3 at once if the ring side already sees the acknowledge of the reset.
       Otherwise the request is absorbed, and the snapshot is done with the holding registers at 0
       when the reset ends within the time-out, or times out.
   * - a reset of the counter domain while a timed-out request is unanswered
     - The counter domain acknowledges the current number after the reset, without copying the
       counters. SNAP_STATUS stays 3, the holding registers read 0 and the next SNAPSHOT is sent.
   * - SNAPSHOT after a ring reset while the counter domain's clock is stopped
     - Sent, and then timed out, if the counter domain's last acknowledge was 0. Otherwise not sent
       and 3 at once, until the clock runs again or the counter domain is reset.
   * - a ring read of a register whose value changes
     - The value in the cycle in which the address byte reaches the node is returned.
   * - CONTROL write with bit 0 = 1 while the receiver is enabled
     - Width and mask are ignored.
   * - CONTROL write with bit 0 = 0 and a new width or mask
     - The receiver is disabled and the new width and mask apply.
   * - CONTROL write with bit 0 = 1 and a new width while the receiver is disabled
     - All fields are taken, and the top aligns at the new width.
   * - a change of width reaching the core domain in the cycle in which a readout begins
     - The codeword is read out at the width in use, which the deskew holds while any lane has
       started and the readout latches for each codeword.
   * - MARKER_PERIOD write of a new value while the receiver is enabled
     - Alignment is lost, and the top realigns with the new period.
   * - LANE_CONTROL enable set to 0 on an active lane while aligned
     - The lane leaves LOCK and the top loses alignment.
   * - a frame for node 9 to 15
     - Passed through all nodes. It leaves ``ring_out`` with status 00.
   * - a frame with status other than 00 at ``ring_in``
     - Passed through and not served.
   * - a frame during a ring reset, or one already running when the reset ends
     - Ignored and lost whole.
   * - SRAM read and write of one row in one cycle
     - Cannot happen, because the overrun check refuses a write to a row of a codeword that is
       still unread. The memory model returns the old data if it ever does.
   * - data and control blocks in one beat
     - Both are presented in the same beat, in slot order.
   * - chunks of several lanes for one codeword slot in one cycle
     - Each is held in its lane's hold register and weighted and added in turn, lowest lane first,
       one a cycle. The codeword is handed to the key equation when all eight chunks are in.
   * - a marker-like control block off position, lane in LOCK
     - Ordinary data, delivered as a control block.
   * - a marker-like control block, lane in VERIFY
     - Verification restarts from that block.
   * - a marker-like control block, lane in HUNT
     - Taken as AM0, and the lane goes to VERIFY.
   * - lane entries while the top's core side is in reset
     - Discarded, since the FIFO read sides are held.
   * - a lane reset between the beats of a syndrome entry
     - The top drops the partial assembly, which is never presented, and the lane's next entry
       begins a new one with ``syn_start``.
   * - a marker entry whose AM0 did not match, or whose seed differed from the running state, lane
       not started or restarting
     - Discarded, and the lane does not start on it.
   * - a skew refusal while an active lane reports no lock or no clock
     - The alignment is refused but not counted in SKEW_REFUSALS.
   * - overruns on several lanes in one cycle
     - OVERRUNS counts one for each of them. Refused writes in the next cycle, while the
       alignment ends, are not counted.
   * - loss of alignment during a readout
     - The codeword is delivered to its end, then the break beat.
   * - loss of alignment in the cycle in which ``ll_aligned`` would first rise
     - ``ll_aligned`` stays low. No break beat, and ALIGN_LOSSES does not count it.
   * - a second loss of alignment before the break beat of the first
     - One break beat for both.
