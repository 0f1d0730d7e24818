# okehampton-rxpcs

okehampton-rxpcs is the receive side of one Serial RapidIO Gen4 x8 port on ASAP7. Eight lane
partitions, each on its own recovered clock (402.83 MHz), frame 64b/67b blocks, find the
alignment markers, compute their share of the RS syndromes and pass blocks to the 1.0 GHz core
clock through Gray-pointer FIFOs. The top deskews the lanes in eight two-port 64 x 64 SRAMs,
corrects each codeword with one RS(528,514) decoder over GF(2^10) and delivers payload and
control blocks to the link layer, four slots a beat. The port runs at x8 and falls back to x4
or x1. A register ring on its own 100 MHz clock carries configuration and counters.

![Top level after placement: the L with the eight lane partitions along the south edge, the SRAMs and decoder in the west leg, the notch empty](doc/images/rxpcs_placed.png)

The picture is written by `make top-place` (flow/image.py) from run top-place-3.

**Status: not signed off.** The RTL, the testbench and the flow through placement are complete
at full size for both levels, and the lane partition is routed to GDS (run lane-route-1). The
top has no clock tree or routing yet, and no whole sign-off run has been made, so the top's
figures below are from placement with ideal clocks.
What is open stands in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| payload at x8 | at least 2.95 blocks per core cycle | 2.9586 | bench workload (signoff bench check) |
| latency, last block at the pins to first corrected block out | at most 60 core cycles | 39 (x8), 38 (x8 skewed), 37 (x4), 37 (x1) | bench latency runs |
| bench runs | 12, all passing, under 40 s | 12 pass, 14.5 s | signoff bench check |
| coverage | 90% of lines and branches | 99.06% lines, 98.85% branches | signoff coverage check |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff mutants check |
| core_clk 1.0 ns at SS, top | slack at least 0 | -3.0 ps at placement (2 endpoints, in the Chien dividers) | top-place-3 |
| core_clk 1.0 ns at SS, lane | slack at least 0 | +17.8 ps at placement | lane-place-3 |
| rxclk 2.482 ns at SS, lane | slack at least 0 | +918.8 ps at placement, +706.4 ps at the top (rxclk7) | lane-place-3, top-place-3 |
| lane partition | 58% utilization, 2:1 | 44.496 x 88.992 um, 56.5% at scan stitching | lane-place-3 |
| SLVT share | at most 35% of cells | 5.6% of the block (placed netlists, signoff/own/vt_share.py) | lane-place-2, top-place-2 |
| size | about 172,000 placed cells | 179,700 (8 x 14,280 + 65,436 with macros) at EB_DEPTH 8 | lane-place-3, top-place-3 |
| top synthesized size | at most 60,000 logic cells | about 57,700 | top synthesis |
| Gray pointer bus spread and delay | 150 ps, 1.0 ns | 19.0 ps and 101.1 ps at SS, placed databases with estimated parasitics | signoff/own/gray_spread.tcl |
| rxclk skew and insertion in a partition | 80 ps, 350 ps | 28.7 ps and 227.1 ps at SS (flow's own figures) | lane-route-1 |
| lane routing | no violations | 0 global-route overflow, 0 detailed-route violations; signoff's layout and timing checks pass (setup +148 ps at SS, hold +7.7 ps at FF) | lane-route-1, third pass |
| core_clk skew and insertion across the hierarchy, IR drop, DRC, LVS, top routing | as the specification | not measured: the top has no clock tree or routing yet | none |

The SRAM timing rests on the kit's typical-only fakeregfile model, so every path through it is an
estimate.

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
| `make lane-place` | the lane partition through placement, with its picture |
| `make lane-abstract` | the lane's LEF and Liberty per corner for the top |
| `make top-place` | the top through placement |
| `make early` | `signoff run --early` on both levels |
| `make check-floorplan` | the floorplan and scan check of the placed lane |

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
