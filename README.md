# okehampton-rxpcs

okehampton-rxpcs is the receive side of one Serial RapidIO Gen4 x8 port on ASAP7. Eight lane
partitions, each on its own recovered clock (402.83 MHz), frame 64b/67b blocks, find the
alignment markers, compute their share of the RS syndromes and pass blocks to the 1.0 GHz core
clock through Gray-pointer FIFOs. The top deskews the lanes in eight two-port 64 x 64 SRAMs,
corrects each codeword with one RS(528,514) decoder over GF(2^10) and delivers payload and
control blocks to the link layer, four slots a beat. The port runs at x8 and falls back to x4
or x1. A register ring on its own 100 MHz clock carries configuration and counters.

![The routed top: the L with the eight lane partitions along the south edge, the SRAMs and decoder in the west leg, the notch empty](doc/images/rxpcs_routed.png)

The picture is drawn from the finished GDS of run release-6 (`make top-image`, flow/layout_image.py,
a generated file), a top of the RTL at commit d4e0b6b that did not pass sign-off; the current RTL
differs from it in the lanes' clock monitor reset. The routed lane partition of run lane-route-2 is
in `doc/images/rxpcs_lane_routed.png` (`make lane-image`).

**Status: the top of the current RTL is not signed off.** The RTL carries five mends. The skew
limit is min(32, 5M - 1) rows, so lanes a marker period apart are never aligned at small marker
periods, and a lane starts only on a marker entry whose AM0 matched and whose seed agreed (commit
4ec42b4). A lane's first start also waits for its `lane_clock_ok`, so an entry left in its rx
pipeline by a stopped rxclk never starts it (commit d4e0b6b). The counter-clear handshake of every
ring node and the lane's relock handshake are four-phase (commit 4ec42b4). The core side of each
lane's clock monitor is cleared by the lane's rx reset alone, so `lane_clock_ok` keeps its level
through `rst_core_n` alone and the top realigns on the next markers after it (commit 2402523). The
specification states each rule (Alignment, Overrun and skew limit, Resets; interface, Counters and
snapshots). Tests of each were seen to fail on the RTL before its mend and pass after, and the
commits of the tests give the lines.

The lane of the current RTL was rebuilt from a clean clone and signed off in runs release-7 and
release-8 (SIGNOFF PASS, setup +185.3 ps at SS, hold +7.95 ps at FF, the same layout in both).
The top of run release-7 did not finish, since its detailed routing was still running when the
working session ended. Release run release-8 took the top of the current RTL through routing and
the eco, closing and retouch stages, but its router violations stood at 65 after the route and at
62, 121 and 168 after those stages (run release-6: 42, 1, 0 and 0), nearly all at x 220 to 250
um, y 90 to 120 um, and at 259 after the mend stage's first routing, where the run was stopped.
The clock tree stage of that run had repaired 1,765 endpoints below the hold margin with 2,063
hold buffers, 827 of them in that place, about half for the SRAMs' write paths and a third for the
receiving registers of lanes 4 to 7 (run release-6: 10 hold buffers in all at that stage). Its
record gives the figures and the two ways open (room for those buffers there, or an earlier SRAM
write clock within the core_clk skew limit). **The trim stage's slew step of commit 63b244f** (a
net over the slew limit has its loads split by place, each group of at most 12 loads within 40 um
driven by a BUFx4 of its own) **has not been run on a top**, so the slew fault of run release-6 is
mended in the script and not yet shown mended in a layout. A probe of its sessions on the
retouch stage's database of run release-8 split the loads of 9 nets into groups of at most 12
(with its target lowered to 200 ps to have nets to act on), after which 8 of them read below 200
ps. A 39-pin net that the round routed again beside a new buffer, `net13321`, came back at 443.8
ps, over the 320 ps limit, and a second round was not run. The probe also found a clock trunk net,
`ring_clk_west_2_net`, at 419.1 ps of slew at SS, which no stage mends. These misses stand in
`signoff/pending`.

The last top layout that finished is that of run release-6 (RTL at commit d4e0b6b, flow scripts of
commit 061c779). Its sign-off failed on electrical alone, two pins of one net at 709 ps of slew at
SS against 320 ps, the output of one buffer that the trim stage's former slew step put in front of
all 45 loads of that net. Slack (setup +9.98 ps at SS, hold +9.46 ps at FF, both modes), routing,
LVS, DRC, clocks, IR drop, power and every line of the project's own checks passed there.

The last top that passed the sign-off command is of the RTL at commit 5eae198, before the mends:
runs top-close-5 and top-signoff-6 (SIGNOFF PASS), built in a working build folder that is gone
with the machine it lay on. The top's figures in the table below come from it.

The polish stage (`make top-polish`, `flow/eco_polish.tcl`) is not in the top's chain; it runs at
commit 80f0b4c, and its last run (top-ease-1) left 133 router violations where it was given 20.
On a machine like that of run release-6 the whole chain takes about 6 h from a clean clone, and on
that of run release-7 about twice as long; the stage times are in their records.

## Targets and results

Rows that name runs top-*, lane-signoff-2, lane-signoff-3 or lane-route-2 were read on layouts of
the RTL before the mends of commit 4ec42b4; rows that name release-5 or lane-signoff-4 on the lane
of the RTL at commit 4ec42b4, rows that name release-7 on the lane of the current RTL, and the CI
function step on the current RTL and testbenches.

| Target | Limit | Result | Run |
|---|---|---|---|
| payload at x8 | at least 2.95 blocks per core cycle | 2.9586 | CI function step at commit f429e81 (bench workload) |
| latency, from the last block at the pins to the core_clk edge that launches beat 0 of the codeword at the link-layer outputs, whether or not that beat is presented | at most 60 core cycles | 41 to 50 derived at every width, 50 the worst case at x8 (specification, Latency); the bench read 44 (x8), 43 (x8 skewed), 42 (x4), 42 (x1) on the RTL, the synthesized and the final netlists | top-signoff-6 (bench and gatesim), top-own-4 |
| flat timing across the hierarchy, both modes, SS and FF | no negative slack | core_clk setup +8.0 ps at SS, hold +6.9 ps at FF; ring_clk hold +9.2 ps; every rxclk met | top-own-4 |
| bench runs | 12, all passing, under 40 s | 12 pass; 23 s together in a Verilator build of the bench at commit f97c5db | the function run at commit f97c5db |
| coverage | 90% of lines and branches | 98.8% and 98.3% (lane), 98.72% and 98.33% (top) | release-7 (lane); the function run at commit f97c5db (top) |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 and 20 of 20 (lane, survivors 19, 24 and 27; 83.3% by the lane's own bench alone, the figure that binds at a release), 29 of 30 and 20 of 20 (top, survivor 1, a known survivor that the specification lists) | release-7 (lane); `signoff run signoff/rxpcs.toml --only lock,design,bench,coverage,mutants` at commit f97c5db (top) |
| lane partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks: setup +185.3 ps at SS, hold +7.95 ps at FF, 3.3759 mW, 3,959.8 um² of die, DRC, LVS and routing clean (release-5 on the RTL at commit 4ec42b4: +189.3 ps, +7.6 ps) | release-7 |
| lane partition size | 58% utilization at scan stitching, 2:1 | 57.4%, 44.496 x 88.992 um (3,959.8 um², at most 3,960) | check_floorplan on lane-route-2, lane-signoff-2 |
| rxclk skew and insertion in a partition | 80 ps, 350 ps | 23.3 ps and 228.1 ps at SS, 15.1 ps and 131.4 ps at FF (28.7 / 230.4 and 20.2 / 135.1 ps on the lane of lane-route-2) | finish stage of the lane of release-2 (the layout of lane-signoff-3), extracted |
| Gray pointer bus spread and delay | 150 ps, 1.0 ns | 13.8 ps and 105.7 ps at SS, 7.5 ps and 54.6 ps at FF (worst of the 16 buses, read flat across the hierarchy) | top-own-4 |
| block power at SS from the workload | none (SRAMs at 3 mW each) | 102.08 mW: top cells 10.76, lanes 23.17, SRAMs 68.15 (with 3 mW each allowed), an estimate | top-own-4 |
| top routability | no overflow, no router violations | global route of run top-route-4 without overflow; its detailed route left 2 violations, and the eco stages that follow route only what they change with every other wire held; the mend stage's last cleanup round leaves none, and the sign-off command reads 0 router violations and 0 shorts on the finished layout | top-close-5, top-signoff-6 |
| core_clk tree across the hierarchy | 600 ps, 100 ps at SS and FF | 599.2 ps insertion and 91.1 ps skew at SS in func (top registers 508.1 to 599.2 ps, the latest in `u_assemble2`; lanes' registers 540.8 to 569.7 ps); 380.3 ps and 64.3 ps at FF (the check reads the trees in func mode; its shift runs find no clock slew limit to check) | top-own-4 |
| top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +7.96 ps at SS, hold +8.88 ps at FF, both modes; clock pin slew 48.3 ps at TT; port register skew 22.7 ps; electrical: no pin over (worst slew 304 ps against 320); routing 0 violations; lvs 0 shorts and 0 opens; drc 0 markers on the deck's 159 of 792 windows | top-signoff-6 |
| top static IR drop | 2.5% per rail | 1.58% (VDD), 1.37% (VSS), worst at `u_sram3`; 3.0% in run top-signoff-3 | top-signoff-6 |
| top die | L within 432 x 174.96 um | die_area_um2 75,582.7 as the sign-off command counts it (at most 75,583) | top-signoff-1, unchanged outline |
| size, placed before the clock trees, without taps or fill | about 172,000 (179,700 corrected plan) | 182,731 (8 x 14,597 + 65,955, +6.2%) and 16 macros; the lane's final netlist holds 14,176 cells without buffers and ties; the top's final-netlist count was not read | lane-route-2, top-place-4, lane-signoff-2 (size check) |
| top synthesized size | at most 1.5 x 116,000 cells | 68,639 cells with buffers | top-place-4 (synthesis) |

The SRAM timing rests on the kit's typical-only fakeregfile model, so every path through it is an
estimate. The own checks of run top-own-4 (scan shift through all 29 chains, four-state after
reset, floorplan, Vt share, latency, Gray buses, power, clock tree and flat timing) ran on the
finished layout of run top-close-5. Two figures pass with little room: the core_clk insertion
delay (599.2 ps against 600 at SS) and flat hold (+6.9 ps at FF). The sign-off command's drc check
runs its deck on 159 of the die's 792 windows; three more draws (`--seed 3` to `5`) found no marker
either, and a run over every window was not made.

## Hand-off and release

`make handoff` was run on the finished layouts of runs top-close-5 and lane-route-2 (run
handoff-3): 21 files and SHA256SUMS, with each mode's SDC read against its netlist without a
warning. It was run from the working build folder of earlier sessions, not from a clean checkout,
and that folder is gone with the machine it lay on.

Release 1.0 is not stated. Run release-1 (a clean clone, an empty build folder) showed that the
committed flow did not rebuild the signed-off layouts: its lane differed from that of run
lane-route-2 (built with earlier flow scripts), and the mend stage named cells and nets read on
the layout of run top-close-4. The lane has since been signed off as the committed flow builds it
(run lane-signoff-3), and the eco stages find what they change on the layout they are given.
Release runs release-2 to release-7 (`make signoff SIGNOFF_OPTIONS=--record` in a clean clone;
the top's stages at 12 threads and its routing stages at 14) were started on that flow; their
records give how far each went. Run release-6 was the first to finish the whole chain within one
working session, and a stop ends every run.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS
from it is signed off. It also uses Yosys (read_slang built in), OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read in place.

## Test command

    bash tests/ci.sh

It runs the model's unit tests, regenerates the bench vectors and compares them with
`tests/cases`, runs the unit benches, runs `signoff run signoff/rxpcs.toml --only
lock,design,bench,coverage,mutants`, takes the lane partition through global placement and
scan stitching, runs `signoff run --early` on both levels and checks the placed lane against the
floorplan and scan targets. It prints `N passed, N failed` and takes about 20 minutes.

## Building

| Target | What it builds |
|---|---|
| `make lane-place`, `make top-place` | a level through placement, with its picture |
| `make lane-cts`, `lane-route`, `lane-final` (and `top-`) | clock trees, routes, and the finished database and GDS |
| `make lane-views` | the lane's LEF and a Liberty view per corner for the top, each corner in its own session |
| `make top-views` | the top's LEF (notch cut from its obstructions), Liberty per corner and SDC per mode |
| `make handoff` | `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF, database and standalone SDC per mode of the top and the lane, with an index and SHA256SUMS |
| `make signoff` | every level from RTL to GDS, `signoff run` on the lane and the top, then `make signoff-own`; with `make -j2 signoff` the lane's sign-off runs beside the top's stages |
| `make signoff-own` | the project's own checks on the final netlists and parasitics (signoff/own), four lines at a time, each line's log and exit status in `build/own/lines`; `OWN_ONLY="line ..."` runs a subset |
| `make early` | `signoff run --early` on both levels |
| `make check-floorplan` | the floorplan and scan check of the placed lane |
| `make lane-image`, `make top-image` | a picture of the finished layout (flow/layout_image.py) |
| `make top-eco` | repair of the routed top with extracted parasitics, and a route of the nets that it changed and of those that the detailed route left with violations, every other wire held, with cleanup rounds; the closing round starts from it |
| `make top-close` | the closing eco round on the eco stage's database, every net extracted: a tie cell beside each cell or SRAM that a tie net reaches, far leaf clock buffers moved to their sinks' centre, electrical, setup and hold repair with placement estimates on the changed nets, and a route of what it touched with every other wire held |
| `make top-retouch` | the retouch stage on the closing round's database: repair with every net extracted (the notch's inner corner kept out, a delay cell at two early-clocked registers), a route of what it changed with every other wire held, cleanup rounds, each in an OpenROAD session of its own |
| `make top-mend` | the mend stage on the retouch stage's database: a faster Vt in place on the cells of the core_clk branches whose registers come after 592 ps at SS and on drivers of nets over 300 ps of slew, else a buffer midway on such a net, the last shorts routed again with a blockage over the cell obstruction that they met, the trunk's short double-width pieces lengthened past rule W.3's length, cleanup rounds (`mend_changes.txt` lists what it changed) |
| `make top-ease` | the ease stage on the mend stage's database: cells against a supply stripe's side where the mend stage's last router report crowds, with their inputs toward it, mirrored in place; a buffer midway on each side of a strip clock line and on nets over 300 ps of slew (else a faster Vt on the driver); faster Vt on the worst setup paths before routing and again on its own extraction; a route of what it changed with every other wire held and cleanup rounds; the database written from the routed one with those swaps (`ease_changes.txt`) |
| `make top-trim` | the trim stage on the ease stage's database, acting only on what is over a limit: a faster Vt in place on the latest core_clk branches, a buffer on each net over 320 ps of slew, a hold cell before each endpoint under +0.5 ps at FF; the nets named by the router checker's two-party markers (signal nets first, clock nets only where a marker names no signal net) and the new cells' nets routed with every other wire held, M2 kept off the first track above the named lanes' top edge; five cleanup rounds from the best database; setup (faster Vt) and hold (slower Vt) steps in place after routing (`trim_changes.txt`); the top finishes from it |
| `make top-polish` | the polish stage on the ease stage's database: the slew rule again, a hold cell before each endpoint under +3 ps at FF, the ease stage's last violations routed again alone with a blockage beside a macro's edge where a spacing marker met it, setup swaps after routing (`polish_changes.txt`); not in the top's chain, since on the layout of run top-ease-1 it left more violations than it was given |
| `make signoff SIGNOFF_OPTIONS=--record` | the same, renewing `runs/signoff.csv` from the run's figures |

The kit's technology LEF defines no OVERLAP layer, so the top's LEF carries its L outline as
obstructions with the notch cut out (`flow/outline_lef.py`, which fails if a pin lies in the notch).

`build/` is a link to a cache folder and is never committed. A stage is rebuilt when the content
of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM model |
| `model/` | the Python reference model and its tests |
| `tests/` | vector generator, generated vectors in `tests/cases`, unit benches, CI script |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with a settings file per level |
| `signoff/` | sign-off configurations, locked limits, pending list and own checks |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and the records of runs that decided something |
