===========
top-route-4
===========

The top was built again from synthesis (``make top-final``) with the changes that runs
top-signoff-3 and top-own-1 called for. The lane views are those of run lane-route-2.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
   * - Synthesis keeps every register bit a cell of its own until mapping, and removes only unread
       ones (``synth_keep_registers``).
     - opt_merge and wreduce had folded 43 RTL registers (``u_deskew.active``,
       ``u_readout.sram_read_enable``, ``u_chien.stage1_count``, ``u_chien.plan_seven[0]``,
       ``u_synsum.pending[0]``) into others, and the sign-off command's rtl check, which pairs
       registers by name, found 1,125 of 9,493 next states differing already on the synthesized
       netlist. With the change it proves 9,510 of 9,510 there and after scan insertion. The top
       has 9,498 flops (9,479 before).
   * - The trunk names each net ``<buffer>_net``.
     - The trunk's nets shared their buffers' names, so the command's Yosys refused the netlist and
       532 nets had no parasitics in the eco stage and at sign-off.
   * - M6 pairs below the leg (specification, Power plan).
     - Run top-signoff-3: 3.0% VDD drop in the channel between lanes 2 and 3, fed only by M3.
   * - Leaf clusters of 16 sinks within 20 um (were 20 within 30 um).
     - 13 register clock pins at 63.7 ps of slew at TT behind one 30 um leaf cluster.
   * - Delay cells ahead of the buffer of the top's ``ring_clk`` registers.
     - The top's ring registers were clocked about 194 ps before the lanes' at SS (run top-own-1).
   * - The eco stage holds every net to 320 ps of slew, moves a clock gate copy that legalization
       took away from both its driver and its registers back beside its driver, and gives a gate
       whose leaf tree starts more than 20 um away an ICGx4.
     - Run top-own-1 (1.2 ns at a lane's scan input), and this run's clock tree stage (below).

Clock tree stage
----------------

Hold repair at the clock tree stage added 102 delay cells, against 5,327 in run top-route-3, most
of which had been on scan inputs between neighbouring flops of different leaf clusters. The
``ring_clk`` registers of the top got three HB4 cells (190.2 ps) and came to 345.4 ps at SS,
against 345.5 ps at the lanes' ring registers; the ``ring_clk`` skew at the top's sinks fell from
89.1 to 12.0 ps at FF.

The latest top register came at 677.7 ps at SS (568.4 ps in run top-route-3). Reading the clock
paths showed 57 registers of ``u_synsum.g_slot[4]``, ``[5]`` and ``[0]`` 100 to 120 ps after the
rest:

.. code-block:: text

     37   37.3   51.2   42.8 1343.2 ^ clock_tap_4_strip/Y (BUFx12_ASAP7_75t_L)
      1   10.1  187.2   98.5 1441.7 ^ u_synsum.g_slot__4__.u_gate.u_icg_4_strip_1_pad183/Y (HB1xp67_ASAP7_75t_L)
      1    9.5  149.6   97.4 1539.1 ^ u_synsum.g_slot__4__.u_gate.u_icg_4_strip_1/GCLK (ICGx1_ASAP7_75t_R)

Legalization had taken two gate copies of tap ``4_strip`` 50 um away into the channel between
lanes 4 and 5, while their delay cell and their leaf trees stayed by the tap, and a third copy
drove 50 um of wire to its leaf tree as an ICGx1. The route was not stopped. The eco stage
now moves such a gate back beside its driver with every other cell held, and gives a gate whose
leaf tree starts more than 20 um away the ICGx4 of its flavour. Tried on the clock tree database,
that brought the latest top register to 562.5 ps.

Global and detailed route
-------------------------

The global route ended without overflow (20.78% of the resources, M3 at 29.51%, 828,111 um of
wire). Repair took setup from -107.7 ps (666 endpoints) to +0.1 ps; hold repair left 3.0 ps
against its 10 ps margin. The detailed route, bounded at ten passes, converged further than in
run top-route-3:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - top-route-3
     - 24,559
     - 4,553
     - 3,797
     - 642
     - 297
     - 152
     - 106
     - 93
     - 75
     - 72
   * - top-route-4
     - 25,051
     - 4,929
     - 3,575
     - 250
     - 73
     - 61
     - 13
     - 11
     - 11
     - 2

The route stage took 139 minutes at 12 threads.

Eco stage
---------

Both sessions of the eco stage moved the gate copies of ``u_synsum.g_slot[4]`` and ``[5]`` back
beside their delay cells at the tap and gave ``u_synsum.g_slot[0]``'s copy an ICGx4. The nets of
the moved gates had no wires in the extraction, so the stage read setup -173.9 ps at SS
(65 endpoints, the registers of those gates now clocked about 150 ps earlier than their data paths
had been placed for) and hold -31.0 ps at FF (111 endpoints). Repair took setup to +0.3 ps by 106
resizings and hold to +10.0 ps by 435 delay cells; 461 cells in all were added and 1,112 nets
routed again.

The first attempt stopped in the third detailed pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_readout.data_3\[23\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_chien.root_omega\[192\]$_DFF_P_/SE does not have access point

Their nets, which no change had touched, are now routed again with the others (flow/eco.tcl),
and the second attempt ran through: 6,823 / 2,463 / 2,299 / 93 / 29 / 14 / 14 / 2 / 2 / 2 / 2 / 1
violations in twelve passes (112 minutes for the stage). The one left is an M2 spacing marker
of net ``net13384`` against the notch's routing blockage at (269.99, 113.47) um, which has no
shape in the GDS.

Extracted at the end of the stage, the top reads:

.. code-block:: text

   core_clk     wns    -22.2 ps  tns      -25.3 ps  failing 4
   min fast     wns     -6.7 ps  tns      -27.7 ps  failing 5
   core_clk   slow  sinks  9369  insertion  610.8 ps  skew  191.4 ps  earliest  419.3 ps
   ring_clk   fast  sinks   153  insertion  251.5 ps  skew   69.2 ps  earliest  182.3 ps

The repair read the moved gates' nets without parasitics, so it could not see the setup left on
the paths into their registers once they were routed. A second round of the eco stage on this
database, with those nets extracted, is the next step; it was not run in this session.
