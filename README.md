# Argent-CMP

Argent-CMP is the burst-aware sample compressor of a Remote-PHY upstream chip.
It takes the return-band samples of 16 upstream channels from the down-converter, keeps only the beats that a MAP grant covers, compresses each block of eight complex samples to block floating point, and sends the result to the Ethernet MAC as framed 64-bit words.
The block `argent_cmp` is SystemVerilog RTL taken through the project's own Yosys and OpenROAD flow on ASAP7 at 1,125 MHz, with 10 SRAMs, four clocks plus a test clock, and functional and scan-shift modes.

![routed block](runs/final.png)

The picture is the routed block of release 2.0, from its release run `release-2.0b` (see `runs/README.rst`), drawn from its wiring on M3 to M7, with the macros in dark grey and its colour legend on the right. M6 and M7 also carry the supply straps.
The regfile column stands on the west edge, the grant-pool SRAM south of centre, the four reorder-buffer banks along the south edge in the east, and the uplink regfile on the east edge.
`runs/place.png` shows the placed block, with its cells coloured by unit, the spare clusters as black squares and the revision pairs as green ones; it was drawn in the release run `release-2.0`, whose placement `release-2.0b` built again byte for byte.

**Status: release 2.0 is the release, signed off by its release run `release-2.0b`: SIGNOFF PASS with 29 checks passed, `make signoff` exited 0 with every own script passing, and `signoff run --release` ended SIGNOFF PASS with 30 checks passed, `record` among them. Nothing is open in `signoff/pending`.**

Release 2.0 is a respin that makes the block ready for changes on metal layers alone.
Release 1.2's SLVERR responses are now in the RTL, a read-only `REVISION` register at 0x018 reads 0x0000_0200 (`doc/interface.rst`, section Registers), and each of its 16 bits comes from one of a pair of tie cells placed side by side, so that a later release changes a bit with metal and vias only.
The placement stage adds 62 spare clusters of 15 cells (2 `INVx2`, 1 `BUFx2`, 2 `NAND2x1`, 2 `NOR2x1`, `AOI22x1`, `OAI22x1`, `XOR2x1`, `AND2x2`, `OR2x2`, 2 `SDFHx1` and a `TIELOx1`), so that every point of the rows lies within 25 um of one, and holds them and the revision pairs in place to the end (`doc/specification.rst`, section Readiness for metal-only changes).
The outline, pins, macro places, power grid, constraints, clock-tree plan and tree gate are those of release 1.1, and the flow runs from synthesis.

The first release run of 2.0, `release-2.0` (commit `3591574`), missed the 60 ps clock-pin slew limit at TT with 63.3 ps on three registers of one ingress tag row: the router had chained that clock-gate clone's registers on a wire of about 2 kohm, where its neighbours had 0.6 to 1 kohm.
The post-route ECO now splits every clock gate whose routed register clock pins read above 70 ps at SS, by one more clone for the farther half of its registers, and reroutes the gate's nets (run records, Release 2.0, second release run).
The release run `release-2.0b` is one `make signoff` of commit `a224892` in a fresh clone with an empty build folder, then `signoff run --release` on the same build; CI ran beside it during synthesis and placement, and a second command run, started by mistake in the release clone and stopped unfinished, ran beside `--release` for 32 minutes.
Its placement, tree and routing are release-2.0's byte for byte; the ECO split five gates, and the worst clock-pin slew is 48.98 ps at TT.

Release 1.2, the functional ECO on release 1.1's database, stays buildable from its last commit, `e1884b0`, with `make signoff` there; it was not run again for release 2.0.
The known weaknesses of each release are listed in the release notes.

## Targets and results

Figures come from the release run `release-2.0b`: `make signoff RUN_NAME=release-2.0b` of commit `a224892` at 12 threads and 12 jobs in a fresh clone with an empty build folder, where a row names no other run.
The commits after `a224892` change documents and run records only, so `make signoff` on main builds the same block.
Release 1.2's figure from its release run `release-1.2` stands beside each where it is known.

| target | limit | release-2.0b | release-1.2 |
|---|---|---|---|
| setup, func | 0 ps slack | SS +3.4 ps, TT +245.7 ps, FF +349.7 ps | SS +9.9, TT +245.9, FF +375.0 ps |
| hold, func | 0 ps slack | SS +24.7 ps, TT +14.5 ps, FF +4.1 ps | SS +0.6, TT +2.2, FF +3.2 ps |
| hold, shift | 0 ps slack | SS +2.2 ps, TT +6.4 ps, FF +2.8 ps | SS +8.6, TT +12.6, FF +1.8 ps |
| `s_axi_*` output hold and setup at SS and FF | 0 ps slack | thinnest hold `s_axi_rdata[16]` +28.8 ps at SS, +16.2 ps at FF; no output negative (`make check_ports`) | `s_axi_rdata[27]` +0.57 ps at SS |
| skew per domain | 80 ps | `clk_core` 56.4, `clk_cfg` 9.0, `clk_fe` 44.8, `clk_mac` 43.3 ps (SS, func, extracted) | 51.4, 6.1, 47.3, 33.1 ps |
| insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | 330.9 ps latest, 299.5 ps mean / 314.5 ps | 317.5 / 312.7 ps |
| `clk_cfg` against the `clk_core` mean | within 40 ps | +10.0 ps | +18.2 ps |
| clock-pin slew | 60 ps | 48.98 ps at TT, 0 of 20,167 pins over (`signoff` clocks); 63.3 ps on 3 pins in `release-2.0` | 51.8 ps |
| hold buffers | under 9% of cell area | 0.59% (1,395); needed: 40 and 239 in func at SS and FF, 910 and 1,055 in shift (`doc/hold_buffers.rst`), the 930 spare cells counted among the cells | 0.85% |
| SLVT share | 25% of cells | 3.20% (2,579 of 80,481 cells, spares included) | 3.19% |
| spare clusters | every point within 25 um, at most 2% of the rows | 62 clusters, farthest point 24.35 um, 121.1 um2 (0.43%); every cell FIRM where placement put it (`make check_spares`) | none |
| revision pairs | each pair within 2 um | 16 pairs, 0.16 um apart, reading 0x0200 | none |
| clock power of the spare flops | stated | 112.6 uW at TT for 124 flops, without their tree buffers | none |
| scan shift, four-state run | every chain, no unknown control output | 16 chains shift, the spare flops in 15 of them; both four-state runs pass | pass |
| signal slew and capacitance | cells' limits | 0 pins over at SS, TT and FF in both modes | the same |
| starting utilization, aspect | 53%, 1.4:1 | 53.27%, 1.4000:1, die 235.494 x 168.210 um | 53.20% |
| routing | no violation | 0 violations, 0 opens and shorts, 0 nets above M7 | the same |
| static IR drop per rail at SS | 3% | 1.50% VDD, 1.77% VSS | 1.77% |
| power at the workload | recorded | 78.4 mW | 78.3 mW |
| DRC, LVS | clean | clean | clean |
| netlist against synthesis and RTL | every point | `equiv` and `rtl` pass | pass |
| bench goals | as locked | `core_cycles_per_block` 5.493, `uplink_rate_pct` 99.974, `overflow_blocks` 0, `accept_interval_cycles` 4.000 | the same |
| mutants, all / control | 85% / 70% | 93% (28 of 30) / 85% (17 of 20) | the same |
| coverage, lines / branches | 90% / 90% | 98.9% / 98.2% | the same |
| faults | each caught | 7 of 7 (the six of the SLVERR logic and the revision value) | 6 of 6 |
| views accepted by a top | every pin and arc | pass; port slacks within 0.002 ps at inputs and 1.41 ps at outputs (`make views_check`) | pass |

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It compares the locked limits, synthesizes, then builds the flow through placement while the testbench, its mutants, its coverage and the seven faults run under `signoff`, beside the four-state run, the ECO's limit-count test and the output-slack table's bad-input test.
The four-state run and the same `signoff` run on release 2.1's patched copy (`make metal_src`, `signoff/argent_cmp_eco.toml`, twelve faults) follow the base run at the same jobs.
On the placed database it holds the constraints to their limits with `signoff run --early`, checks the floorplan and scan targets, shows the floorplan and spare checks failing on bad copies, and shifts a pattern through every chain.
Its aim is under 30 minutes. A fresh-clone run of `.ci/run` with an empty home at commit `a224892` gave 12 passed, 0 failed in 1,299 s (22 minutes), beside the release run `release-2.0b`, which was in synthesis and placement at the time.
That was before the release 2.1 step, which has not yet run in CI.
At 3 jobs on a machine busy with other work, two of its sign-off runs took 985 and 1,323 s (2,836 and 3,888 CPU-seconds) and one of the base configuration 1,175 s (3,165 CPU-seconds), so at CI's 7 jobs the step should take 7 to 10 minutes of the chain beside placement and add a few minutes to CI.

| target | what it builds |
|---|---|
| `make synth` | `build/flow/synth.v` and its cell count |
| `make floorplan`, `make pdn`, `make place` | the floorplan with scan flops, the power grid, the placed block with its spare clusters, revision pairs and stitched chains |
| `make cts`, `make route` | clock tree, scan reorder and repair, routing |
| `make eco` | the post-route ECO stage and its timing report per corner and mode |
| `make finish`, `make views` | GDS and picture, hand-off views (Liberty per corner, LEF, netlist, SPEF, SDC per mode) under `build/flow/views` |
| `make checks`, `make views_check`, `make hold_report` | the project's own sign-off scripts, the chip top's reading of the views, and the hold-buffer report `doc/hold_buffers.rst` |
| `make checks_bad` | each own script shown failing on a bad input |
| `make metal_src`, `make metal_synth` | release 2.1's sources, `rtl/`, `model/` and `tb/` patched by `eco/*.patch` under `build/metal/src`, and their netlist `build/metal/synth.v` by the base synthesis script |
| `make metal_edit`, `make metal_route`, `make metal_finish`, `make metal_views` | release 2.1's metal-only change on release 2.0's `final.odb` by `eco/net_list.txt`: the edit, the route of the listed nets with its rule-check loop, the database, DEF, netlist, GDS and pictures, and the views under `build/metal/views` |
| `make metal_checks`, `make metal_views_check`, `make metal_hold_report`, `make metal_masks` | the own scripts, the views check and the hold-buffer report on the change's database, and its mask layers against release 2.0's GDS |
| `make signoff_base` | release 2.0's sign-off: the whole `signoff/argent_cmp.toml` run with `--record` and the own scripts on `build/flow` |
| `make signoff` | release 2.1: release 2.0 to its `final.odb` (checked against its committed checksum), the metal-only change and its views, the whole `signoff/argent_cmp_eco.toml` run with `--record`, and the change's own scripts, views check, hold-buffer report and mask comparison |

`make signoff` took 2 hours 21 minutes in the release run `release-2.0b` at 12 threads from an empty build folder: placement 17 minutes, routing 30, the ECO 22, the command run 37 and the own scripts with the views check and the hold-buffer report 13.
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
- `doc/release.rst`: the release notes of 2.0, 1.2, 1.1 and 1.0
- `runs/`: the run table and the records of runs that decided something
