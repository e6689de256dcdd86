# Argent-CMP

Argent-CMP is the burst-aware sample compressor of a Remote-PHY upstream chip.
It takes the return-band samples of 16 upstream channels from the down-converter, keeps only the beats that a MAP grant covers, compresses each block of eight complex samples to block floating point, and sends the result to the Ethernet MAC as framed 64-bit words.
The block `argent_cmp` is SystemVerilog RTL taken through the project's own Yosys and OpenROAD flow on ASAP7 at 1,125 MHz, with 10 SRAMs, four clocks plus a test clock, and functional and scan-shift modes.

![routed block](runs/final.png)

The picture is the routed block of run `release-1.1b` (see `runs/README.rst`), drawn from its wiring on M3 to M7, with the macros in dark grey and its colour legend on the right. M6 and M7 also carry the supply straps.
The regfile column stands on the west edge, the grant-pool SRAM south of centre, the four reorder-buffer banks along the south edge in the east, and the uplink regfile on the east edge.
`runs/place.png` shows the placed block, which is the same in release runs 1.0, 1.1 and 1.1b, with its cells coloured by unit.

**Status: release 1.1 is made and the block is signed off.**
Release run `release-1.1b` is one `make signoff` of commit `9e43901` from a fresh clone with an empty build folder, followed by `signoff run --release` on the same build (record in the run records, Release run of 1.1 (run release-1.1b), excerpts in `runs/release-1.1b/`).
Its command run ended `SIGNOFF PASS argent_cmp: 28 passed`, every own script passed in the same `make signoff`, and the `--release` run ended `SIGNOFF PASS argent_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
Its tree has the `clk_core` and `clk_cfg` clock paths in SLVT and passed the tree gate before routing, and the routed `clk_core` tree has 51.4 ps of skew (target 80) and 317.5 ps of insertion (target 350), the two targets that release 1.0 missed.
The ECO routed in one session with no stop on a pin without access point.
The block counts as signed off only with SIGNOFF PASS and every own script passing (see the specification, section Verification); both hold in this run.
No target is open. The weaknesses of 1.1 (the tree-stage estimate's error carried as margin, register clock-pin slew at SS above the tree's own 45 ps goal with no upper-layer trunk built, 0.5 ps of output hold slack, the ECO route session opening more nets than need it, and the `rtl` check's dependence on its proof ending in time) are listed in the release notes, section Known weaknesses of 1.1.
The earlier release run of 1.1, `release-1.1`, met the same targets but failed `rtl` once and could not run the scan check, so it did not make the release (run records, Release run of 1.1).
The RTL is frozen (see the specification, section "RTL freeze").

## Targets and results

Figures come from the release run `release-1.1b`: `make signoff RUN_NAME=release-1.1b` of commit `9e43901` at 12 threads and 12 jobs from an empty build folder, in a fresh clone, where a row names no other run.
The own scripts, the views check and the hold-buffer report ran as the last steps of the same `make signoff`.

| target | limit | result | source |
|---|---|---|---|
| setup, func | 0 ps slack | SS +9.9 ps, TT +245.9 ps, FF +375.3 ps | `signoff` slack |
| hold, func | 0 ps slack | SS +24.8 ps, TT +15.9 ps, FF +5.1 ps; output hold +0.5 ps at SS (`s_axi_rdata[27]`) | `signoff` slack |
| hold, shift | 0 ps slack | SS +8.1 ps, TT +12.8 ps, FF +1.8 ps; output hold and removal pass | `signoff` slack |
| skew per domain | 80 ps | `clk_core` 51.4 ps, `clk_cfg` 6.8, `clk_fe` 47.3, `clk_mac` 33.1 ps (SS, func, extracted) | `make check_clocks` |
| insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | `clk_core` 317.5 ps latest, 291.9 ps mean; `clk_cfg` 312.8 ps | `make check_clocks` |
| `clk_cfg` against the `clk_core` mean | within 40 ps | +17.9 ps (309.8 against 291.9 ps mean) | `make check_clocks` |
| clock-pin slew | 60 ps | 51.8 ps at TT | `signoff` clocks |
| signal slew and capacitance | cells' limits | 0 pins over at SS, TT and FF in both modes; worst slew 292.5 ps against 320 | `signoff` electrical |
| hold buffers | under 9% of cell area | 0.86% (1,963 cells, 114.5 um2 of 13,389.6 um2); needed: 126 in func at SS, 249 at FF, 1,593 in shift at SS, 1,661 at FF (0.72%) | `make check_hold`, `make hold_report` |
| SLVT share | 25% of cells | 3.19% (2,546 of 79,731 cells, about 2,180 of them clock cells) | `make check_vt` |
| starting utilization, aspect | 53%, 1.4:1 | 53.20%, 1.4000:1 (die 235.494 x 168.210 um, 39,612 um2; core 231.174 x 163.890 um) | `make check_area` |
| routing | no overflow, no violation | detailed route 0 violations, ECO reroute 0 violations in one session, 0 opens and shorts | `signoff` routing |
| signal layers | M1 to M7 | M2 to M7 for signals, M4 to M7 for the tree; 0 nets above M7 | `signoff` routing |
| static IR drop per rail at SS | 3% | 1.50% VDD (9.5 mV), 1.77% VSS (11.2 mV) | `signoff` ir |
| power at the workload | recorded | 78.3 mW (75.4 mW in release 1.0 with LVT clock cells) | `signoff` power |
| DRC, LVS | clean | 0 violations, every pin on its net | `signoff` drc and lvs |
| RTL against the final netlist | every point | pass, with 274 of 61,935 compare points resting on 20,000 random cycles | `signoff` rtl |
| `core_cycles_per_block` | at most 5.5 | 5.493 | bench `+test=workload` |
| `uplink_rate_pct` | at most 100 | 99.974 | bench `+test=workload` |
| `overflow_blocks` | 0 | 0 | bench `+test=workload` |
| `accept_interval_cycles` | at most 4 | 4.000 | bench `+test=backlog` |
| size | ceiling 100,000 cells (plan 50,000) | 76,109 synthesized at `FRAME_SLOTS` = 64 | `signoff` size |
| mutants, all / control | 85% / 70% | 93% (28 of 30) / 85% (17 of 20) | `signoff` mutants |
| coverage, lines / branches | 90% / 90% | 98.9% / 98.2% | `signoff` coverage |
| scan shift | every chain | 16 chains of 643 to 1,328 flops shift the pattern through | `make check_scan` |
| four-state run | no unknown control output | pass | `make check_fourstate` |
| views accepted by a top | every pin and arc | pass: 566 signal and 2 supply pins agree in LEF, netlist, both Liberty files and GDS labels, the block places in a top floorplan with every one of 270 feed points reaching the top's M9, and the model's port slacks agree with the block's own within 0.002 ps at inputs and 1.80 ps at outputs | `make views_check` |

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It compares the locked limits, synthesizes, then builds the flow through placement while the testbench, its mutants and its coverage run under `signoff`, beside the four-state run and the ECO's limit-count test.
On the placed database it holds the constraints to their limits with `signoff run --early`, checks the floorplan and scan targets, shows the floorplan check failing on bad copies, and shifts a pattern through every chain.
Its aim is under 30 minutes. It took 1,936 s at the landing of commit `e9d78b4`, with synthesis alone before the bench starts.
A fresh-clone run of `.ci/run` with an empty home on commit `127affa`, alone on the machine, gave 10 passed, 0 failed in about 13 minutes.

| target | what it builds |
|---|---|
| `make synth` | `build/flow/synth.v` and its cell count |
| `make floorplan`, `make pdn`, `make place` | the floorplan with scan flops, the power grid, the placed and stitched block |
| `make cts`, `make route` | clock tree, scan reorder and repair, routing |
| `make eco` | the post-route ECO stage and its timing report per corner and mode |
| `make finish`, `make views` | GDS and picture, hand-off views (Liberty per corner, LEF, netlist, SPEF, SDC per mode) under `build/flow/views` |
| `make checks`, `make views_check`, `make hold_report` | the project's own sign-off scripts, the chip top's reading of the views, and the hold-buffer report `doc/hold_buffers.rst` |
| `make signoff` | everything to GDS and views, then the whole `signoff` run with `--record`, `make checks`, `make views_check` and `make hold_report` |

`make signoff` took 1 hour 30 minutes to the command's verdict in the release run `release-1.1b` at 12 threads, with nothing else on the machine: synthesis to placement about 12 minutes, tree, scan order and repair 10, routing 25, the ECO 16 (one route session of 589 s), finish and views 7, and the command run 21; the own scripts, the views check and the hold-buffer report took about 18 minutes more, side by side.
The same stages took about twice as long in the run before it, `release-1.1`, with other runs beside it.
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
- `doc/release.rst`: the release notes, with the state of 1.1 and the note of 1.0
- `runs/`: the run table and the records of runs that decided something
