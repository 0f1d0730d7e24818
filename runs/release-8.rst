=========
release-8
=========

A release run on the current RTL, with the trim stage's slew step of commit 63b244f: ``make -j2
signoff SIGNOFF_OPTIONS=--record`` in a clean clone of the repository at commit 63b244f, with its
``build/`` an empty folder, on a machine with no earlier build folder (15 cores of an AMD EPYC, 47
GB). The trim stage's comments (commit b9cf32c) and the testbench's new tests (commits f429e81
and f97c5db) were pulled into the clone while the lane's stages ran, before any stage that reads
them. The lane's RTL and flow are those of run release-7, and its stages gave the same results.

Stages
------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages and their times (s)
   * - ``rxpcs_lane``
     - synth 20, floorplan 13, scan 12, pdn 17, global 55, stitch 12, place 25, cts 45, route 738
       (0 violations), finish 38, views 15 / 15 / 15
   * - ``rxpcs``
     - synth 89, floorplan 24, scan 31, pdn 146, global 1,158, stitch 14, place 257, cts 485,
       route 5,881, eco 3,196, close 1,255, retouch 2,734, mend stopped after about 25 minutes

Lane
----

The lane's sign-off beside the top's stages: SIGNOFF PASS, 26 checks (``lock`` and ``record`` not
applicable in the clone): setup +185.3 ps at SS, hold +7.95 ps at FF, 15,565 synthesized cells,
3.3759 mW, 3,959.8 um2 of die, lines 98.8% and branches 98.3% by the design's own bench, mutants
27 of 30 (survivors 19, 24 and 27; 83.3% by the design's own bench alone) and 20 of 20 in
control, drc on 36 of the deck's 45 windows.

Top
---

The clock tree stage repaired 576 setup endpoints and inserted 2,063 hold buffers (1,765 endpoints
below the hold margin at first, the worst -67.7 ps at ``u_lane0/scan_in[0]``); core_clk 565.3 ps
of insertion and 160.8 ps of skew at SS before routing. Global route without overflow (21.11% of
the tracks, 838,012 um, M2 39.95%), setup -32.3 ps at SS on 11 endpoints and hold -14.0 ps at FF
on 36. The detailed passes left 23,794 / 4,333 / 3,345 / 320 / 65 violations (run release-6:
23,725 / 4,203 / 3,391 / 236 / 42). Its extraction read setup -57.2 ps at SS (44 endpoints) and
hold -48.1 ps at FF (82), against -3.3 and -16.7 ps in run release-6.

The eco stage repaired 41 setup and 236 hold endpoints (248 hold buffers) and routed 1,496 nets
again: 65 violations after its first routing, 62 after its first cleanup round and 119 after the
second, so it kept 62 (run release-6: 1). Its extraction read setup -1.9 ps at SS and hold -17.1
ps at FF. Of the 62, 59 lay at x 220 to 250 um, y 90 to 120 um, the crowded place beside the
supply pair at x 229.5 um that the ease stage works on. The closing round (26 tie cells, 9 leaf
buffers moved, 310 nets routed) left 121 violations after its first routing, 40 of them naming
one leaf clock net, ``clknet_0_u_pipe5.u_assemble.g_part__1__.u_gate.u_icg_4_leg0_1_net``, and
since that is over the 50 up to which the stage routes its small nets again, it kept them: setup
-4.9 ps at SS, hold +2.6 ps at FF. The retouch stage left 168 after its first routing, and its
first cleanup round was stopped at its limit of 20 minutes, so the stage kept those 168. The mend
stage left 259 after its first routing, and its first cleanup round routed 2,548 nets again (268 nets
near the markers with a pin on a macro held) and began at 11,353. The run was stopped there, since the
count had risen at every stage since the eco stage and the stages after the mend stage act on a
few dozen markers. The trim stage and its slew step were not reached, and there is no top
sign-off from this run.

Cause of the crowding
---------------------

The place of the violations is where the clock tree stage put its hold buffers. Of its 2,063
hold buffers (read from ``cts.odb`` by their names), 814 lie within x 220 to 260 um, y 80 to 140
um, and 1,131 within x 200 to 260 um; run release-6 inserted 10 at that stage, with 1,932
endpoints below the margin and RSZ-0064 on some of them. The last path of the repair runs from a
syndrome assembler's register (``u_assemble0.syn_data[95]``, clock at 277.8 ps at FF) to a
register of the syndrome sums (``u_synsum.g_hold[0].syndromes[95]``, clock at 322.7 ps), so the
hold buffers make up a skew of 45 ps between the gated branches of those two groups. core_clk had
160.8 ps of skew at SS after the tree here, against 138.9 ps in run release-6.

The 827 hold buffers in x 220 to 260 um, y 80 to 140 um drive (read from ``cts.odb``, by the
cell that each buffer's output reaches): 176 SRAM pins (``u_sram7`` 63, ``u_sram6`` 61,
``u_sram5`` 49, ``u_sram4`` 3) and 228 cells of ``u_deskew``, among them the inverters in front of
the SRAMs' write pins; 246 cells of the receiving pipelines ``u_pipe4`` to ``u_pipe7``; 45
registers of ``u_synsum.g_hold`` and 129 of the assemblers. None drives another hold buffer. So
about half serve the SRAMs' write paths and a third the receiving registers of lanes 4 to 7, whose
regions lie between those SRAMs and the lanes' top edge. How many buffers run release-6 put there
in its later stages was not read, since its build folder is gone, so the difference between the
two runs is not explained by this alone.

A write pin's hold comes from the SRAM branch of the clock trunk, which is brought to the latest
gate stage's mean register arrival: at FF ``u_sram6.u_macro/wclk`` came at 199.5 ps, the launching
registers of ``u_deskew.sram_write_data`` at 163 to 172 ps, and the model's hold time is 50 ps, so
each write path needs up to about 45 ps of data delay, one HB4 cell (36 to 38 ps at FF) or two.
With the 319 hold buffers in front of the SRAM inputs taken out in a session on ``cts.odb``
(placement parasitics), 521 of the 1,136 SRAM input pins are below the 10 ps hold margin at FF, the
median at +13.2 ps. The write paths had 585.8 ps of setup slack at SS and the read paths 607.3 ps.
An earlier write clock would give that hold from the tree, but the project's clock tree check
counts the SRAMs' clock pins in the core_clk skew limit of 100 ps (76.0 ps at SS in run release-6),
so it has room for about 20 ps of lead. The other way is room for those buffers beside the SRAMs'
pin edges and in the receiving regions of lanes 4 to 7. Neither was tried in this run.

The trim stage's sessions on the retouch database (a probe)
-----------------------------------------------------------

Since the run did not reach the trim stage, its sessions were run on this run's retouch database
as if it were the ease stage's, in a folder of their own (14 threads). This shows how the slew
step acts on a top database. It says nothing of the stage's result on an ease stage's layout.

- The checker's session found 987 markers. The report session's extraction read setup +7.0 ps at
  SS, hold +9.9 ps at FF and core_clk at the top's registers from 411.5 to 582.1 ps at SS.
- At the stage's target of 315 ps after routing, one net was over: ``ring_clk_west_2_net``, a
  clock trunk net of three pins (``ring_clk_west_2``, a BUFx12 at x 217.6 um, driving
  ``ring_clk_w`` at x 109.4 um and ``ring_clk_e`` at x 325.4 um), at 419.1 ps at SS. The step
  leaves clock nets to the tree, and no stage after the tree mends a clock net's slew, so this net
  would fail the electrical check.
- With the target lowered to 200 ps in a copy of the script outside the repository, so that the
  step had nets to act on, the report session listed 286 nets and took 204 faster Vt cells in
  place. The slew session took the 10 worst nets, left the ring clock net, and split the loads of
  the other 9 into 18 groups, each with a BUFx4 of its own (``net13336``, 25 loads over the
  target, in 3 groups; ``net11464``, 47 of its 64 loads, in 4 groups of 11 or 12). It legalized
  them and named 27 nets for a global route and 89 within their wires' guides. The routing session
  ended with 58 violations in the place it worked on. The report session on its extraction found
  8 of the 9 nets and every new buffer's output below 200 ps. ``_47797_`` (285.0 ps before, two
  loads 46 um apart, one buffer each) was still over 200 ps. ``ring_clk_west_2_net`` read 418.6 ps
  and ``clock_tap_4_leg0_net`` 262.5 ps, both left as clock nets. The same extraction read 27
  pins over the 320 ps limit at SS, where before the round only the ring clock net's two were over.
  25 are loads of ``net13321`` (39 pins, driven by ``place13321``, a BUFx8), up to 443.8 ps. That
  net was one of the 89 routed again within its wires' guides, because a new buffer stood over its
  wires, and it came back slower. ``place13320/A`` read 418.2 ps. In the stage, a second slew
  round would take such nets. The probe ran one round, so whether the second round clears them
  was not seen.
