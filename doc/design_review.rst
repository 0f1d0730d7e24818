=============
Design review
=============

Before design work began, engineers who had no part in the plan reviewed it by reading, working
concrete cases through it and recomputing its budgets. Each fault they could show is
listed below with its fix (DR-01 to DR-09), followed by four cases that a second reading of the
plan found (SR-1 to SR-4) one fault that a run of the testbench found in the RTL (TB-1) and one that the reference model's tests showed in the verdict rule (TB-2). The
status gives the outcome of the covering run, and the bench check is that of run mutants-2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 15 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - At x8 a readout group {D, C, C, D} needs two control slots, and back-to-back one-block
       packets ({C, D} traffic, 38.5 control symbols a codeword) need 38.5 output cycles against a
       codeword every 26. A single 64-bit control port stalls readout, and the SRAMs overrun
       within about 7 codewords or a symbol is lost.
     - high
     - Each readout group leaves as one beat. ``ll_ctl_keep`` and ``ll_ctl_data`` (256 bits) sit
       slot for slot beside ``ll_pay_keep`` and ``ll_pay_data``, so readout never waits for
       control symbols.
     - bench run control_mix
     - passes (signoff bench check)
   * - DR-02
     - One bit error in lane 3's marker seed loads a wrong descrambler state, and lane 3 is
       descrambled wrongly for the next M = 1024 codewords (26.6 us at x8, 213 us at x1). An
       error in the marker's fixed field makes the lane miss it, and a control block that looks
       like a marker reframes the lane.
     - high
     - A marker flywheel learns the spacing from two agreeing markers and accepts markers only at
       the expected place. In lock the seed is compared and counted, and the lane reloads only
       after three markers in a row disagree with it and agree with each other.
     - bench run marker_errors
     - passes (signoff bench check)
   * - DR-03
     - A codeword with 8 symbol errors gives a locator whose missing roots are known only when
       the root search reaches the last window, about cycle 67, while the first beat left at
       cycle 50 with false corrections and no flag. A full root search before readout costs 9 to
       20 cycles and breaks the 60-cycle bound.
     - high
     - The verdict comes with the codeword's last beat. ``ll_cw_end`` marks that beat and
       ``ll_cw_bad`` with it says that the codeword could not be corrected. The link layer
       discards packets that touch a bad codeword.
     - bench run bad_codewords
     - passes (signoff bench check)
   * - DR-04
     - At x8, lane 0 leading lane 7 by 45 blocks writes row 10c in the rows of codeword c + 6
       before codeword c is read. The syndromes were taken from the original block, so a block of
       c + 6 leaves inside c with no flag.
     - high
     - The skew limit is 32 rows, or 5M - 1 rows below M = 7 so that lanes a marker period apart
       are never aligned. Alignment refuses a wider marker spread, and each write is
       checked against the oldest unread codeword. An overrun drops ``ll_aligned``, ends the open
       codewords and realigns.
     - bench run skew_limit for the limit and the refusal. No run of the testbench overruns, and
       the overrun is exercised only by the unit testbench of ``top_deskew``.
     - passes (signoff bench check)
   * - DR-05
     - Lane 3 loses header lock mid-chunk without a reset, or its rxclk stops. Readout waits for
       its chunk, the other lanes' syndrome FIFOs fill and their rows are overwritten, and when
       lane 3 returns its blocks land in the wrong codewords. After a reset of one side the top
       cannot pair syndromes with chunks.
     - high
     - Lock state reaches the top as an entry flag and as a synchronized level, and each syndrome
       entry carries a chunk tag. Loss of lock, a lane reset or a stopped clock drops
       ``ll_aligned``, ends the open codewords as bad and realigns at the next markers.
     - bench runs lane_loss and resets
     - passes (signoff bench check)
   * - DR-06
     - An error in the inversion bit of a block flips 64 payload bits over 8 symbols, beyond
       t = 7, and an error in a sync header leaves the block type unknown. 3 of every 67 line
       bits lay outside the code.
     - medium
     - The code covers 66 line bits per block (inversion bit, one header bit and the scrambled
       payload), 80 x 66 = 5280 bits, exactly RS(528,514). Syndromes are taken before
       de-inversion and descrambling, and a corrected inversion bit complements the payload.
     - bench run bad_codewords
     - passes (signoff bench check)
   * - DR-07
     - The top's units were costed at 20,000 cells. A root search of about 28 positions a cycle,
       22 solver elements with two general multipliers each, parallel chunk weighting and SRAM
       hold buffers come to 35,000 to 50,000 cells, which overfills a 270 x 44 um leg.
     - high
     - The unit estimates were raised to about 39,000. The decoder units are synthesized first,
       the first synthesis sets the planned size and the leg's height (56 um to start), and the
       outline is frozen at RTL freeze.
     - first synthesis of the top, cell count per unit
     - The first synthesis gave about 57,700 logic cells at the top (65,640 placed with the
       macros, run top-place-2), above the 39,000 estimate. That is within the size check of the
       top, whose bound is 60,000.
   * - DR-08
     - The latency table left out chunk weighting and Chien setup. With a serial weighting unit
       the total is 58 of 60 cycles.
     - medium
     - Weighting is parallel, with constant multipliers per lane. The table is recounted to 49
       cycles and carried cycle by cycle in the specification.
     - bench runs latency_x8_skew, latency_x4 and latency_x1
     - passes (signoff bench check). The weighting was later shared between the lanes for size,
       at 3 to 10 cycles, and the worst measured latency is 39 cycles (run mutants-2).
   * - DR-09
     - The framing delivers 2.963 payload blocks per core cycle (189.6 Gb/s) at x8, below the
       stated 192 Gb/s. No framing reaches more than 191.8 Gb/s, and packing the parity of 16
       codewords into 35 blocks (2.994) gives a superframe that does not divide among the lanes.
     - medium
     - Whole-block framing is kept. The goal is 2.95 payload blocks per core cycle at x8 with
       none lost, which is 3.0 to two figures. The core accepts all 3.078 blocks per cycle from
       the lanes.
     - bench run workload
     - passes (signoff bench check)
   * - SR-1
     - After a fallback from x8 to x4 without a reset, a lane in lock keeps the marker spacing
       that it learned at x8. At x4 its expected marker places hold data, and with no rule for
       leaving lock on missed markers it does not learn the new spacing.
     - high
     - LOCK returns to HUNT after three bad expected marker places in a row, so the lane relearns
       the spacing. LANE_CONTROL also has a relock bit.
     - bench run fallback
     - passes (signoff bench check)
   * - SR-2
     - A one-block marker leaves only 6 bits beside the 58-bit seed. With bit errors allowed in
       its fixed field, most control blocks of an idle link look like a marker, and a hunting lane
       keeps restarting on false ones.
     - high
     - The marker is two control blocks. AM0 carries a 61-bit fixed pattern, matched within
       Hamming distance 3, and AM1 carries the seed.
     - bench run marker_errors
     - passes (signoff bench check)
   * - SR-3
     - A snapshot sent to a counter domain whose clock is stopped or whose reset is held is not
       acknowledged, so it stays busy. An acknowledge that arrives late can complete a later
       request with old values.
     - medium
     - A snapshot times out after 256 ``ring_clk`` cycles with status 3. Request and acknowledge
       carry a 2-bit sequence number, so a late acknowledge is ignored.
     - bench run ring
     - passes (signoff bench check). The sequence number has four values, so with the counter
       clock stopped a late acknowledge can still meet a later request after it wraps.
   * - SR-4
     - When a lane's rxclk stops, its synchronized lock level keeps its last value and no
       lock-lost entry is written, so the top waits for the lane with ``ll_aligned`` high. At x1
       the single lane is the only source, and when all rxclks stop no lane shows the stop.
     - high
     - A clock monitor in each lane drives ``lane_clock_ok``, which falls when no rxclk edge has
       been seen for 32 core cycles. Its fall in an active lane makes the top lose alignment and
       realign.
     - bench run lane_loss
     - passes (signoff bench check)
   * - TB-1
     - CONTROL is written with the receiver disabled and the width changed in one write. When
       the write reaches the core in the cycle in which a readout begins, the codeword is read
       with the new width's FEC positions, and an FEC block is delivered as a control block. Found
       by the ring run of run bench-1 on 8 of 10 seeds.
     - high
     - The width in use is held while any lane has started or is starting and is taken from the
       register only when no lane has started. The readout latches it for each codeword and gives
       it to the Chien search.
     - bench run ring, which steps the write across a codeword period 26 times
     - passes (signoff bench check)
   * - TB-2
     - A codeword whose syndromes give a locator of degree below its length L, with as many roots
       as its degree (S_1 = 1 and every other syndrome 0 gives Lambda = 1, L = 2, no roots), passed
       the verdict that compared the root count with the degree of Lambda, so it was delivered
       uncorrected with ``ll_cw_bad`` low. Found by the reference model's tests.
     - medium
     - ``top_kes`` gives L with its result, and ``top_chien`` compares the root count with L.
     - decoder unit runs x8_hole, x4_hole and x1_hole (the RTL before the fix fails all three)
     - passes (decoder unit bench)

Change after the first routed top
---------------------------------

The first routed top (run top-route-1) overflowed where the buses of lanes 5 to 7 cross the lane
row east of the leg, so the syndromes now cross from each lane in four 40-bit beats
(specification, Entries to the top). One reviewer who had no part in the change read the
requirements, the plan and the proposal, and worked the wire counts, the syndrome rate at each
width, the latency, FIFO occupancy, each reset in the middle of a beat sequence, loss of lock, a
stopped rxclk, a change of width and scan through it. The rate, FIFO occupancy, resets, loss of
lock, width change and scan showed no fault. Two faults follow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 15 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-10
     - If the assemblers of lanes 4 to 7 sit in the top strip over their lanes, as the pipeline
       stage did, their 157-bit outputs still run west across x = 300 um, and the cut still carries
       3 x 70 + 3 x 158 = 684 nets (687 before). Only with the assemblers west of the notch corner
       does it fall to about 339.
     - high
     - The registers of lanes 4 to 7 (block stages and assemblers) are set on sites under the SRAM
       that each lane writes, along the leg's south edge, before global placement
       (``flow/receive_place.tcl``).
     - track budget at x = 250, 300 and 350 um before global routing, and the top's global route
     - see the run records of the closure runs
   * - DR-11
     - The skew limit rests on the cycle by which readout frees a codeword's rows. Four more
       syndrome stages move it from 61 to 65 cycles, which leaves a bound of 32.6 rows against the
       32-row limit, 0.6 rows of margin. Two more stages (for example a strip register on the
       beats) would bring it to 31.8 and make a lane at the stated limit overrun.
     - medium
     - The syndrome path from the lane's FIFO read register to the sum's hold register is held at
       five stages, and the latency and skew bounds are recounted with it (specification, Latency;
       Overrun and skew limit). Using the assembled register as the hold register would win a
       stage back, but the grant needs a registered valid, so it was not adopted.
     - bench runs skew_limit and latency_x8_skew
     - see the run records of the closure runs
