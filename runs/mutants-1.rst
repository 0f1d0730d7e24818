===========================
mutants-1 and mutants-2
===========================

mutants-1 (``signoff run signoff/rxpcs.toml --only coverage,mutants``) caught 23 of 30
mutants over all modules (bar 26) and 14 of 20 in control logic (bar 14). Coverage passed.
The survivors sat in places the runs did not observe exactly: the lane clock monitor's edge
count and silence, a lane's enable and relock, lane counters read only against ranges, the
flywheel's bad_run and agree_run on lanes other than the one disturbed, the key equation's
swap at one discrepancy value and two pool dividers of the Chien search.

The bench was sharpened, not the design: lane clocks can now be stopped, paused and given a
burst of edges; every lane is disabled, relocked and read; counters are read exactly; every
lane gets a new seed and three misses in a row; correctable codewords pack up to seven errors
into one readout beat in twelve layouts; one codeword drives a chosen discrepancy into the key
equation.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Lines
     - Branches
     - Bench time
   * - mutants-1
     - 23 of 30
     - 14 of 20
     - passed
     - passed
     - about 11 s
   * - mutants-2
     - 29 of 30
     - 20 of 20
     - 99.06%
     - 98.85%
     - 14.5 s

The survivor of mutants-2 inverts one output bit of the x alpha^(4*66*i) weighting step. Every
chunk of a codeword passes that step the same number of times at every width, so the flips
cancel in S_8, and the idle-cycle hand-off through which it could show is never taken at the
specified clock rates. It is listed as a known survivor.
