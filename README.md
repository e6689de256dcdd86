# Argent-CMP

Argent-CMP is the burst-aware sample compressor of a Remote-PHY upstream chip.
It takes the return-band samples of 16 upstream channels from the down-converter, keeps only the beats that a MAP grant covers, compresses each block of eight complex samples to block floating point, and sends the result to the Ethernet MAC as framed 64-bit words.
The block `argent_cmp` is SystemVerilog RTL taken through the project's own Yosys and OpenROAD flow on ASAP7 at 1,125 MHz, with 10 SRAMs, four clocks plus a test clock, and functional and scan-shift modes.

![routed block](runs/final.png)

The picture is the routed block of run `release-1.0` (see `runs/README.rst`), drawn from its signal wiring on M3 to M6, with the macros in dark grey and its colour legend on the right. M6 also carries the supply straps.
The regfile column stands on the west edge, the grant-pool SRAM south of centre, the four reorder-buffer banks along the south edge in the east, and the uplink regfile on the east edge.
`runs/place.png` shows the placed block of the same run with its cells coloured by unit.

**Status: release 1.0, with two clock-tree targets open. The block is not signed off while they miss.**
Release run `release-1.0` is one `make signoff` of commit `129c31b` from a fresh clone with an empty build folder, followed by `signoff run --release` on the same build (record in the run records, Release run of 1.0, excerpts in `runs/release-1.0/`).
The command run ended `SIGNOFF PASS argent_cmp: 28 passed` in both modes at SS, TT and FF, lock included: slack is closed (setup +3.8 ps, hold +3.0 ps worst), no pin misses its slew or capacitance limit, the static IR drop is 1.77% against 3%, clock-pin slew 56.2 ps against 60, and the RTL comparison, gate-level simulation, equivalence, crossings, routing, DRC, LVS, power and the constraint checks pass.
`signoff run --release` on the same build ended `SIGNOFF PASS argent_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, under the release bars.
The project's own scripts pass for the four-state run, scan shift, utilization, SLVT share and hold-buffer area, and miss on `clk_core` skew (87.2 ps against 80) and insertion delay (386.4 ps against 350).
These two stay open in `signoff/pending` with their best figures and cause after three tree structures, and the integration notes (section Open clock-tree figures) say how the top should treat them.
The block is signed off only with SIGNOFF PASS and every own script passing (see the specification, section Verification), so it is not signed off while they miss.
The release run repeated run `signoff-j` exactly: the routed database is the same byte for byte, and so is every figure.
The RTL is frozen (see the specification, section "RTL freeze").

## Targets and results

Figures come from the release run `release-1.0`: `make signoff RUN_NAME=release-1.0` of commit `129c31b` at 12 threads and 12 jobs from an empty build folder, in a fresh clone.
The own scripts, the views check and the hold-buffer report ran as the last steps of the same `make signoff`.

| target | limit | result | source |
|---|---|---|---|
| setup, func | 0 ps slack | SS +3.8 ps, TT +246.0 ps, FF +381.3 ps | `signoff` slack |
| hold, func | 0 ps slack | SS +24.0 ps, TT +16.2 ps, FF +4.6 ps | `signoff` slack |
| hold, shift | 0 ps slack | SS +3.0 ps, TT +10.9 ps, FF +3.2 ps; output hold and removal pass | `signoff` slack |
| skew per domain | 80 ps | not met on `clk_core`: 87.2 ps (best 85.1 ps, run `signoff-h`); `clk_cfg` 7.4, `clk_fe` 59.4, `clk_mac` 75.4 ps (SS, func, extracted) | `make check_clocks` |
| insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | `clk_core` not met: 386.4 ps latest, 352.7 ps mean (best 385.6 ps, run `signoff-h`); `clk_cfg` 364.4 ps | `make check_clocks` |
| `clk_cfg` against the `clk_core` mean | within 40 ps | +8.2 ps (360.9 against 352.7 ps mean) | `make check_clocks` |
| clock-pin slew | 60 ps | 56.2 ps at TT | `signoff` clocks |
| signal slew and capacitance | cells' limits | 0 pins over at SS, TT and FF in both modes; worst slew 284.7 ps against 320 | `signoff` electrical |
| hold buffers | under 9% of cell area | 0.85% (1,960 cells, 114.3 um2 of 13,387.1 um2) | `make check_hold`, `make hold_report` (`doc/hold_buffers.rst`) |
| SLVT share | 25% of cells | 0.51% (404 of 79,686 cells) | `make check_vt` |
| starting utilization, aspect | 53%, 1.4:1 | 53.20%, 1.4000:1 (die 235.494 x 168.210 um, 39,612 um2; core 231.174 x 163.890 um) | `make check_area` |
| routing | no overflow, no violation | detailed route 0 violations, ECO reroute 0 violations, 0 opens and shorts | `signoff` routing |
| signal layers | M1 to M7 | M2 to M7 for signals, M4 to M7 for the tree; 0 nets above M7 | `signoff` routing |
| static IR drop per rail at SS | 3% | 1.50% VDD (9.5 mV), 1.77% VSS (11.1 mV) | `signoff` ir |
| power at the workload | recorded | 75.4 mW (55.2 mW of it in the macros) | `signoff` power |
| DRC, LVS | clean | 0 violations, every pin on its net | `signoff` drc and lvs |
| `core_cycles_per_block` | at most 5.5 | 5.493 | bench `+test=workload` |
| `uplink_rate_pct` | at most 100 | 99.974 | bench `+test=workload` |
| `overflow_blocks` | 0 | 0 | bench `+test=workload` |
| `accept_interval_cycles` | at most 4 | 4.000 | bench `+test=backlog` |
| size | ceiling 100,000 cells (plan 50,000) | 76,109 synthesized at `FRAME_SLOTS` = 64 | `signoff` size |
| mutants, all / control | 85% / 70% | 93% (28 of 30) / 85% (17 of 20) | `signoff` mutants |
| coverage, lines / branches | 90% / 90% | 98.9% / 98.2% | `signoff` coverage |
| scan shift | every chain | 16 chains of 643 to 1,328 flops pass on the final netlist | `make check_scan` |
| four-state run | no unknown control output | pass | `make check_fourstate` |
| views accepted by a top | every pin and arc | pass: 566 signal and 2 supply pins agree in LEF, netlist, both Liberty files and GDS labels, the block places in a top floorplan with every one of 270 feed points reaching the top's M9, and the model's port slacks agree with the block's own within 0.003 ps at inputs and 1.77 ps at outputs | `make views_check` |

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It compares the locked limits, synthesizes, then builds the flow through placement while the testbench, its mutants and its coverage run under `signoff`, beside the four-state run and the ECO's limit-count test.
On the placed database it holds the constraints to their limits with `signoff run --early`, checks the floorplan and scan targets, shows the floorplan check failing on bad copies, and shifts a pattern through every chain.
Its aim is under 30 minutes. It took 1,956 s at the landing of commit `971e544`, and it now synthesizes alone before the bench starts, since synthesis beside the bench's compiles took about 7 minutes against 2 alone.
A fresh-clone run of `.ci/run` with an empty home on commit `d10b911`, at low priority beside the release run, gave 10 passed, 0 failed in 33 minutes, so its time there says little.

| target | what it builds |
|---|---|
| `make synth` | `build/flow/synth.v` and its cell count |
| `make floorplan`, `make pdn`, `make place` | the floorplan with scan flops, the power grid, the placed and stitched block |
| `make cts`, `make route` | clock tree, scan reorder and repair, routing |
| `make eco` | the post-route ECO stage and its timing report per corner and mode |
| `make finish`, `make views` | GDS and picture, hand-off views (Liberty per corner, LEF, netlist, SPEF, SDC per mode) under `build/flow/views` |
| `make checks`, `make views_check`, `make hold_report` | the project's own sign-off scripts, the chip top's reading of the views, and the hold-buffer report `doc/hold_buffers.rst` |
| `make signoff` | everything to GDS and views, then the whole `signoff` run with `--record`, `make checks`, `make views_check` and `make hold_report` |

`make signoff` took about 4 hours 25 minutes to the command's verdict in the release run at 12 threads: synthesis to placement about 28 minutes, tree, scan order and repair 28, routing 69, the ECO 75 (three route sessions, the first two stopped by a pin without access point), finish and views 15, and the command run 50; the own scripts, the views check and the hold-buffer report take 14 minutes more, side by side.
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
- `doc/release.rst`: the release note of 1.0, with its two open clock-tree targets
- `runs/`: the run table and the records of runs that decided something
