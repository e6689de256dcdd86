# Argent-CMP

Argent-CMP is the burst-aware sample compressor of a Remote-PHY upstream chip.
It takes the return-band samples of 16 upstream channels from the down-converter, keeps only the beats that a MAP grant covers, compresses each block of eight complex samples to block floating point, and sends the result to the Ethernet MAC as framed 64-bit words.
The block `argent_cmp` is SystemVerilog RTL taken through the project's own Yosys and OpenROAD flow on ASAP7 at 1,125 MHz, with 10 SRAMs, four clocks plus a test clock, and functional and scan-shift modes.

![routed block](runs/final.png)

The picture is the routed block of release 1.2, from run `release-1.2` (see `runs/README.rst`), drawn from its wiring on M3 to M7, with the macros in dark grey and its colour legend on the right. M6 and M7 also carry the supply straps.
The regfile column stands on the west edge, the grant-pool SRAM south of centre, the four reorder-buffer banks along the south edge in the east, and the uplink regfile on the east edge.
`runs/place.png` shows the placed block, which is the same in release runs 1.0, 1.1, 1.1b and 1.2, with its cells coloured by unit.

**Status: release 1.2 is made and signed off.**

Release 1.2 makes the AXI4-Lite slave answer SLVERR to a write that changes no register and to a read of an unmapped word (`doc/interface.rst`, section AXI4-Lite slave).
The block is frozen at release 1.1, so release 1.2 is a functional ECO on release 1.1's final database.
Release 1.1's RTL, constraints and scripts are unchanged and `make` still builds its `final.odb`; the RTL and bench changes are patches in `eco/`, which make applies to a copy under `build/eco/src`.
The ECO adds two registers and 37 gates, found by query and named as the patched netlist names them, moves the two response bits' port buffers from their tie cells to the new logic, deletes the ties, and routes the changed nets by the base ECO stage's route session.
Its own sign-off configuration, `signoff/argent_cmp_eco.toml`, holds the block's limits, a `[frozen]` table against release 1.1's database and its own targets, set before the first ECO run.
The record is in the run records, Release 1.2: AXI error responses by a functional ECO.

Release run `release-1.2` is one `make signoff` of commit `f31af15` in a fresh clone, whose build folder started as a copy of release-1.1b's, so release 1.1's stages were found up to date and the whole ECO was built (run records, Release 1.2, section Release run).
Both command runs ended with SIGNOFF PASS: `argent_cmp` (release 1.1's database) with 28 passed, and `argent_cmp_eco` (release 1.2's) with 30 passed, its `frozen`, `goals`, `equiv`, `rtl` and `faults` checks included.
Every own script passed on both databases, and the views check on release 1.2's views.
`make signoff` itself exited with an error, because two of its side-by-side steps raced on one stamp file and the hold-buffer report stopped; the stamps are now race-free (commit `028cab7`), and the report was made again alone on the same build.
The ECO added 39 cells and no pad, moved no cell, removed the two ties, and rerouted 103 nets, within the targets of 53 cells and 153 nets that were set before its first run.
The thinnest output hold, `s_axi_rdata[27]`, went from +0.49 to +0.57 ps at SS.
`signoff run --release` on the ECO configuration then ran alone on the same build and ended `SIGNOFF PASS argent_cmp_eco: 31 passed`, its `record` check included.

Release 1.1, the start of the ECO, was signed off in its release run `release-1.1b` (commit `9e43901`, run records, Release run of 1.1 (run release-1.1b)).
Its known weaknesses, which release 1.2 keeps, and those of release 1.2 (among them 14 older nets that the ECO route session ripped up, one a `clk_cfg` leaf of three AXI output registers, and the four-state run on a stitched netlist leaving `scan_out` out) are listed in the release notes.
The RTL of `rtl/` is frozen at release 1.1 (see the specification, section "RTL freeze").

## Targets and results

Figures come from the release run `release-1.2`: `make signoff RUN_NAME=release-1.2` of commit `f31af15` at 12 threads and 12 jobs in a fresh clone, with release 1.1's stages taken over from release-1.1b's build folder, where a row names no other run.
Each row gives release 1.2's figure on the ECO's database, and release 1.1's where the ECO changed it.

| target | limit | result |
|---|---|---|
| setup, func | 0 ps slack | SS +9.9 ps, TT +245.9 ps, FF +375.0 ps (1.1: +9.9, +245.9, +375.3) (`signoff` slack) |
| hold, func | 0 ps slack | SS +0.6 ps, TT +2.2 ps, FF +3.2 ps (1.1: +0.5, +2.2, +3.1), the worst being the output hold of `s_axi_rdata[27]` (`signoff` slack) |
| hold, shift | 0 ps slack | SS +8.6 ps, TT +12.6 ps, FF +1.8 ps (1.1: +8.1, +12.8, +1.8) (`signoff` slack) |
| `s_axi_*` output hold before and after the ECO | 0 ps slack | thinnest `s_axi_rdata[27]` +0.49 to +0.57 ps at SS; no output lost more than 2.8 ps; the new `s_axi_rresp[1]` and `s_axi_bresp[1]` +56.7 and +40.6 ps at SS, +27.4 and +20.4 ps at FF (`make eco_ports`) |
| new outputs against `clk_cfg_out` | 0.80 ns budget | setup slack +618.1 ps (`s_axi_rresp[1]`) and +712.8 ps (`s_axi_bresp[1]`) |
| skew per domain | 80 ps | `clk_core` 51.4 ps, `clk_cfg` 6.1 ps (6.8 in 1.1), `clk_fe` 47.3, `clk_mac` 33.1 ps (SS, func, extracted; `make eco_checks`) |
| insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | `clk_core` 317.5 ps latest, 291.9 ps mean; `clk_cfg` 312.7 ps |
| `clk_cfg` against the `clk_core` mean | within 40 ps | +18.2 ps (310.1 against 291.9 ps; +17.9 in 1.1) |
| hold buffers | under 9% of cell area | 0.85% (1,963 cells, 114.5 um2 of 13,393.6 um2); needed: 126 in func at SS, 249 at FF, 1,587 in shift at SS, 1,661 at FF (`make eco_checks`, `doc/hold_buffers.rst`) |
| SLVT share | 25% of cells | 3.19% (2,546 of 79,768 cells) |
| scan shift | every chain | 16 chains shift the pattern through, chain 8 with the two new registers (1,329 flops) |
| four-state run | no unknown control output | pass on the patched RTL and on both stitched netlists, `scan_out` left out on a netlist (see the release notes) |
| clock-pin slew | 60 ps | 51.8 ps at TT (`signoff` clocks) |
| signal slew and capacitance | cells' limits | 0 pins over at SS, TT and FF in both modes (`signoff` electrical) |
| starting utilization, aspect | 53%, 1.4:1 | 53.20%, 1.4000:1, die 235.494 x 168.210 um (the floorplan of 1.1, `make check_area`) |
| routing | no overflow, no violation | ECO route session 0 violations, 0 opens and shorts, 0 nets above M7 (`signoff` routing) |
| static IR drop per rail at SS | 3% | 1.77% (11.2 mV) on the worse rail (`signoff` ir) |
| power at the workload | recorded | 78.3 mW (`signoff` power) |
| DRC, LVS | clean | 0 violations, every pin on its net (`signoff` drc and lvs) |
| ECO netlist against the patched netlist and RTL | every point | `equiv` and `rtl` pass (`signoff`) |
| frozen against release 1.1's database | ports, pins, pin order, outline, placement, clock tree | pass, with the two new registers and the two deleted ties excepted (`signoff` frozen) |
| ECO cells moved, removed, added | 0, 2, at most 53 | 0, 2, 39 (`signoff` goals) |
| ECO nets rerouted | at most 153 | 103 (`signoff` goals) |
| bench goals | as locked | `core_cycles_per_block` 5.493, `uplink_rate_pct` 99.974, `overflow_blocks` 0, `accept_interval_cycles` 4.000 |
| mutants, all / control | 85% / 70% | 93% (28 of 30) / 85% (17 of 20) on the patched sources (`signoff` mutants) |
| coverage, lines / branches | 90% / 90% | 98.9% / 98.2% on the patched sources (`signoff` coverage) |
| faults of the new logic | each caught | 6 of 6 deliberate bugs of the patched CSR fail the bench (`signoff` faults) |
| views accepted by a top | every pin and arc | pass on release 1.2's views: 566 signal and 2 supply pins agree in LEF, netlist, both Liberty files and GDS labels, every one of 270 feed points reaches the top's M9, and the model's port slacks agree with the block's own within 0.002 ps at inputs and 1.80 ps at outputs (`make eco_views_check`) |

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It compares the locked limits, synthesizes, then builds the flow through placement while the testbench, its mutants and its coverage run under `signoff`, beside the four-state run, the ECO's limit-count test and the output-slack table's bad-input test.
On the placed database it holds the constraints to their limits with `signoff run --early`, checks the floorplan and scan targets, shows the floorplan check failing on bad copies, and shifts a pattern through every chain.
Beside those it applies release 1.2's patches to a copy and runs `signoff run signoff/argent_cmp_eco.toml --only lock,design,bench,mutants,coverage` and the four-state run on the patched RTL.
Its aim is under 30 minutes. A fresh-clone run of `.ci/run` with an empty home on commit `028cab7`, alone on the machine, gave 14 passed, 0 failed in 21 minutes (1,263 s); at commit `127affa`, before release 1.2's bench joined it, it took about 13 minutes.

| target | what it builds |
|---|---|
| `make synth` | `build/flow/synth.v` and its cell count |
| `make floorplan`, `make pdn`, `make place` | the floorplan with scan flops, the power grid, the placed and stitched block |
| `make cts`, `make route` | clock tree, scan reorder and repair, routing |
| `make eco` | the post-route ECO stage and its timing report per corner and mode |
| `make finish`, `make views` | GDS and picture, hand-off views (Liberty per corner, LEF, netlist, SPEF, SDC per mode) under `build/flow/views` |
| `make checks`, `make views_check`, `make hold_report` | the project's own sign-off scripts, the chip top's reading of the views, and the hold-buffer report `doc/hold_buffers.rst` |
| `make eco_src`, `make eco_synth` | release 1.2's patched copy of the sources under `build/eco/src`, and its synthesis `build/eco/synth.v` |
| `make eco_edit`, `make eco_route`, `make eco_timing`, `make eco_ports` | the ECO's edit of release 1.1's `final.odb`, its repair and route, the base ECO's timing sessions on both databases, and the `s_axi_*` output slack before and after |
| `make eco_finish`, `make eco_views`, `make eco_checks` | release 1.2's GDS, picture and hand-off views under `build/eco/views`, and the own scripts on its database |
| `make signoff` | release 1.1 and release 1.2 to GDS and views, the whole `signoff` run with `--record` on both configurations, `make checks` on both databases, and `make views_check` and `make hold_report` on release 1.2's |

`make signoff` took 1 hour 40 minutes in the release run `release-1.2` at 12 threads on a build folder that held release 1.1's stages: the ECO 31 minutes (one route session of 723 s), the two command runs 29 and 26, and the own scripts on both databases with the views check and the hold-buffer report 14.
From an empty build folder release 1.1's stages take about 1 hour 10 minutes more (release-1.1b).
It exits with an error while any own check misses or the verdict is neither PASS nor OPEN.
The backend stages take their thread count from `FLOW_THREADS` (12 unless set), which is part of each stage's inputs; placement runs at 8 threads always.
A stage is rerun when the content of one of its inputs changes, never for a date alone.
Keep `build/` as a link to a folder outside the checkout if you want results to survive a fresh clone.

## Tools

The project needs the machine's tools where they are installed: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.
No kit file is copied into the repository; the flow makes its run-time copies under `build/`.

## Documents

- `doc/specification.rst`: the plan, with formats, units, clocks, resets, floorplan and power grid
- `doc/interface.rst`: ports, registers and the outcome of requests that meet
- `doc/units.rst`: the boundaries between units
- `doc/design_review.rst`: the review's failing cases, their fixes and covering tests
- `doc/integration.rst`: what the chip top must provide and how its acceptance check reads the views
- `doc/hold_buffers.rst`: the hold-buffer report, generated by `scripts/hold_report.tcl`
- `doc/release.rst`: the release notes of 1.2, 1.1 and 1.0
- `eco/`: release 1.2's patches and the ECO's scripts
- `runs/`: the run table and the records of runs that decided something
