=======================================
bench-1 (width change during a readout)
=======================================

The first complete run of the twelve bench runs under ``signoff run --only bench`` passed eleven.
The ring run failed::

    ERROR 30774000 ps: codeword 537: ll_cw_bad 0, expected 0 ; beat 15: pay_keep 0111 ctl_keep 1000 end 0, expected 0111 0000 0

Beat 15 slot 3 is block 63, an FEC block at x8, delivered as a control block. The run writes
CONTROL with the receiver disabled and the width set to x4 in one write, which the interface
allows. When that write reached the core in the cycle in which a readout began, the readout
latched the new width for the codeword, and the Chien search took the live width in its load
cycle, so the codeword was read with x4's FEC positions. The fault showed on 8 of 10 seeds.

The deskew now holds the width in use while any lane has started or is starting, and takes the
register's width only when no lane has started. The readout latches that width for each
codeword and gives it to the Chien search.

.. list-table::
   :header-rows: 1

   * - Run
     - Runs passing
     - ring, lane_loss, fallback, resets over seeds 2 to 12
   * - before
     - 11 of 12
     - ring fails on 8 of 10 seeds
   * - after
     - 12 of 12
     - 44 of 44 pass
