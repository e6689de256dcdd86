# Argent-CMP

Argent-CMP is the burst-aware sample compressor of a Remote-PHY upstream chip.
It takes the return-band samples of 16 upstream channels from the down-converter, keeps only the beats that a MAP grant covers, compresses each block of eight complex samples to block floating point, and sends the result to the Ethernet MAC as framed 64-bit words.
The block `argent_cmp` is SystemVerilog RTL taken through the project's own Yosys and OpenROAD flow on ASAP7 at 1,125 MHz, with 10 SRAMs, four clocks plus a test clock, and functional and scan-shift modes.

![routed block](runs/final.png)

The picture is the routed block of release 2.1, from its release run `release-2.1b` (see `runs/README.rst`), drawn from its wiring on M3 to M7, with the macros in dark grey and its colour legend on the right. M6 and M7 also carry the supply straps.
The regfile column stands on the west edge, the grant-pool SRAM south of centre, the four reorder-buffer banks along the south edge in the east, and the uplink regfile on the east edge.
`runs/place.png` shows release 2.0's placed block, with its cells coloured by unit, the spare clusters as black squares and the revision pairs as green ones.

**Status: release 2.1 is signed off. Its release run `release-2.1c`, `make signoff` of a fresh clone of commit `99f86d8`, gave SIGNOFF PASS with 29 checks passed, and all nine own scripts, the views check and the hold-buffer report passed, so `make signoff` exited 0; the `signoff run --release` that followed on the same build gave SIGNOFF PASS with 30 checks passed. Its final database is byte for byte that of the earlier release run `release-2.1b`, and its figures are the same. `signoff/pending` is empty.**

Release 2.1 is a new layout from synthesis on the outline, pins, macro places, power grid and clock-tree plan of release 2.0, with spare clusters and revision pairs as in 2.0.
Its RTL adds the AXI error flag (`STATUS[4]`, `AXI_ERR`) and reads `REVISION` 0x0000_0201, and it mends three defects found by top-level simulation of release 2.0 with the flag:

- Full grant with short grants lost beats at the ingress FIFO, because the rate loop's integrator held on the clamped depth and its reset values started it at a depth that overloads the uplink. The integrator now holds on the depth of its own term, and `LOOP_BASE`, `LOOP_SETPOINT` and `LOOP_GAIN` reset to 4, a quarter of a channel's closed-slot space and `SHIFT` 10 (specification, section Rate loop).
- A `rst_core_n` while a frame's last word waited on `up_*` sent the next stored frame after the reset. A frame now counts as started once its first word is on `up_*`, and the flush drops a word read ahead of any other frame (specification, section Uplink FIFO).
- A `rst_mac_n` with the grant pool full kept two grant words that `GRANTS` had not counted. The MAP FIFO's flush now clears its output register, and the pool counts a word when its input register takes it (specification, section Grant pool).

The testbench gains the full-grant run with 4-, 8- and 12-block grants at 20 Gb/s and 3- and 6-block grants at 25 Gb/s, loop on from reset, and the `reset_flush` run of the two reset cases; both runs failed on release 2.0's RTL with the flag.
The tree stage now leaves the `clk_core` mux and one split buffer alone on the `test_clk` pin, relays the split buffer's wire to the other three muxes, and gates each domain's shift-mode arrival; the clock check judges insertion delay in both modes at both corners, from `test_clk` in shift mode.
The metal-only form of release 2.1, a change of wires on release 2.0's routed database, is not built any more: its scripts, patches, net list and configuration stay in `eco/` and `signoff/argent_cmp_eco.toml`, outside the build and CI, and `make signoff` at commit `a9d7744` builds and signs it off (run records, Metal-only change of release 2.1).
Release 2.0 is built by `make signoff` at commit `a224892`, and release 1.2 at `e1884b0`.
The known weaknesses of each release are listed in the release notes.

## Targets and results

Figures come from the release run `release-2.1b`: `make signoff RUN_NAME=release-2.1b` at 12 threads and 12 jobs in a fresh clone with an empty build folder, from commit `a1a060a`, brought forward during the run to `83ee44a` by fast-forward pulls that changed the tree stage alone, after which the run went on from the tree (run records, Release 2.1), where a row names no other run.
The commits after `83ee44a` change documents, run records, `signoff/pending` and the testbench only, so `make signoff` on main builds the same block: the release run `release-2.1c`, from commit `99f86d8` with the testbench's loop-equation check, built a final database byte for byte `release-2.1b`'s, and its command run gave the same figures, with bench, gate-level simulation, coverage, mutants and faults run on the new testbench (run records, Release run release-2.1c).
Release 2.0's figure from its release run `release-2.0b` stands beside each.

| target | limit | release-2.1b | release-2.0b |
|---|---|---|---|
| setup, func | 0 ps slack | SS +1.7 ps (extracted, `signoff`) | SS +3.4, TT +245.7, FF +349.7 ps |
| hold, func and shift | 0 ps slack | worst +3.5 ps over both modes and the three corners (`signoff`) | func SS +24.7, TT +14.5, FF +4.1 ps |
| hold, shift | 0 ps slack | SS +10.2 ps, TT +13.6 ps, FF +4.3 ps | SS +2.2, TT +6.4, FF +2.8 ps |
| `s_axi_*` output hold and setup at SS and FF | 0 ps slack | thinnest hold `s_axi_rdata[10]` +35.3 ps at SS, +18.1 ps at FF; no output negative (`make check_ports`) | thinnest hold `s_axi_rdata[16]` +28.8 ps at SS, +16.2 ps at FF |
| skew per domain | 80 ps | `clk_core` 57.9, `clk_cfg` 6.4, `clk_fe` 50.3, `clk_mac` 38.9 ps (SS, both modes, extracted) | 56.4, 9.0, 44.8, 43.3 ps |
| insertion delay `clk_core` / `clk_cfg`, functional mode from `clk_core` | 350 / 420 ps | SS 333.5 ps latest, 304.6 ps mean / 316.5 ps; FF 225.9 / 200.5 ps | SS 330.9 / 314.5 ps |
| insertion delay `clk_core` / `clk_cfg`, shift mode from `test_clk` | 350 / 420 ps | SS 337.5 ps latest, 308.7 ps mean / 308.5 ps; FF 227.4 / 188.9 ps | SS 350.2 ps, then judged only as skew |
| `clk_cfg` against the `clk_core` mean | within 40 ps | +8.3 ps (functional mode, SS) | +10.0 ps |
| clock-pin slew | 60 ps | 48.33 ps at TT (`signoff` clocks) | 48.98 ps |
| hold buffers | under 9% of cell area | 0.45% (1,043); needed: 54 and 233 in func at SS and FF, 581 and 774 in shift (`doc/hold_buffers.rst`) | 0.59% (1,395) |
| SLVT share | 25% of cells | 3.28% (2,664 of 81,212 cells, spares included) | 3.20% |
| spare clusters | every point within 25 um, at most 2% of the rows | 62 clusters, 121.1 um2 of spare cells; the spare check passes | the same |
| revision pairs | each pair within 2 um | 16 pairs, reading 0x0201 | reading 0x0200 |
| clock power of the spare flops | stated | 115.2 uW at TT for 124 flops in release-2.1, not read again in release-2.1b | 112.6 uW |
| scan shift, four-state run | every chain, no unknown control output | 16 chains shift; both four-state runs pass | pass |
| signal slew and capacitance | cells' limits | 0 pins over at SS, TT and FF in both modes | the same |
| starting utilization, aspect | 53%, 1.4:1 | 53.43%, 1.4000:1, die 235.494 x 168.210 um | 53.27% |
| routing | no violation | 0 violations, 0 opens and shorts | the same |
| static IR drop per rail at SS | 3% | 1.50% VDD, 1.77% VSS | the same |
| power at the workload | recorded | 79.6 mW | 78.4 mW |
| DRC, LVS | clean | clean | clean |
| netlist against synthesis and RTL | every point | `equiv` and `rtl` pass | pass |
| bench goals | as locked | `core_cycles_per_block` 5.493, `uplink_rate_pct` 99.979, `overflow_blocks` 0, `accept_interval_cycles` 4.000 | 99.974% |
| full grant with short grants, loop on from reset | no beat lost | `INGRESS_OVERFLOW` 0 with 4-, 8-, 12-block grants at 20 Gb/s and 3-, 6-block grants at 25 Gb/s (bench `full_grant`, 30,000 cycles a case) | 1,470 to 4,410 beats lost at 20 Gb/s in 120,000 cycles |
| mutants, all / control | 85% / 70% | 93% (28 of 30) / 95% (19 of 20), the same in `release-2.1c` with the loop-equation check | 93% / 85% |
| coverage, lines / branches | 90% / 90% | 99.1% / 98.2%, the same in `release-2.1c` | 98.9% / 98.2% |
| faults | each caught | 12 of 12 (the SLVERR logic, the revision value and the AXI error flag) | 7 of 7 |
| views accepted by a top | every pin and arc | pass; port slacks within 0.002 ps at inputs and 1.81 ps at outputs (`make views_check`) | pass |

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It compares the locked limits, synthesizes, then builds the flow through placement while the testbench, its mutants, its coverage and the twelve faults run under `signoff`, beside the four-state run, the ECO's limit-count test and the output-slack table's bad-input test.
On the placed database it holds the constraints to their limits with `signoff run --early`, checks the floorplan and scan targets, shows the floorplan and spare checks failing on bad copies, and shifts a pattern through every chain.
It fails on any step that fails or leaves no result, and on a step that ran but is not counted.
Its aim is under 30 minutes.
The CI of the last landing, at commit `9df5b1e`, passed in 1,120 s.
A fresh-clone run of `.ci/run` with an empty home at commit `40a853c`, with `CI_JOBS=11` and nothing else running on the machine, passed all 12 counted steps in about 25 minutes.

| target | what it builds |
|---|---|
| `make synth` | `build/flow/synth.v` and its cell count |
| `make floorplan`, `make pdn`, `make place` | the floorplan with scan flops, the power grid, the placed block with its spare clusters, revision pairs and stitched chains |
| `make cts`, `make route` | clock tree, scan reorder and repair, routing |
| `make eco` | the post-route ECO stage and its timing report per corner and mode |
| `make finish`, `make views` | GDS and picture, hand-off views (Liberty per corner, LEF, netlist, SPEF, SDC per mode) under `build/flow/views` |
| `make checks`, `make views_check`, `make hold_report` | the project's own sign-off scripts, the chip top's reading of the views, and the hold-buffer report `doc/hold_buffers.rst` |
| `make checks_bad` | each own script shown failing on a bad input |
| `make signoff` | release 2.1: the block from synthesis to GDS and its views, the whole `signoff/argent_cmp.toml` run with `--record`, the own scripts, the views check and the hold-buffer report |

`make signoff` took about 2 hours 45 minutes from the tree stage in the release run `release-2.1b` at 12 threads on this machine, with synthesis and placement about 15 minutes before it; the tree stage was run three times on the way (run records, Release 2.1).
In the release run `release-2.1c`, from an empty build folder at 12 threads, it took 2 hours 15 minutes in all, and `signoff run --release` on its build 34 minutes.
It exits with an error while any own check misses or the verdict is neither PASS nor OPEN.
`make check_ports` reads the parasitics that the signoff command extracted, so it runs after `signoff run` on the same database.
The backend stages take their thread count from `FLOW_THREADS` (12 unless set), which is part of each stage's inputs; placement runs at 8 threads always.
A stage is rerun when the content of one of its inputs changes, never for a date alone; the inputs include the paths of the run-time Liberty copies, so a build moved to another folder starts again from synthesis.
Keep `build/` as a link to a folder outside the checkout if you want results to survive a fresh clone.

## Tools

The project needs the machine's tools where they are installed: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.
No kit file is copied into the repository; the flow makes its run-time copies under `build/`.

## Documents

- `doc/specification.rst`: the plan, with formats, units, clocks, resets, floorplan, power grid and the readiness for metal-only changes
- `doc/interface.rst`: ports, registers and the outcome of requests that meet
- `doc/units.rst`: the boundaries between units
- `doc/design_review.rst`: the review's failing cases, their fixes and covering tests
- `doc/integration.rst`: what the chip top must provide and how its acceptance check reads the views
- `doc/hold_buffers.rst`: the hold-buffer report, generated by `scripts/hold_report.tcl`
- `doc/release.rst`: the release notes of 2.1, 2.0, 1.2, 1.1 and 1.0
- `runs/`: the run table and the records of runs that decided something
