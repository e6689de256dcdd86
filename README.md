# Argent-CMP

Argent-CMP is the burst-aware sample compressor of a Remote-PHY upstream chip.
It takes the return-band samples of 16 upstream channels from the down-converter, keeps only the beats that a MAP grant covers, compresses each block of eight complex samples to block floating point, and sends the result to the Ethernet MAC as framed 64-bit words.
The block `argent_cmp` is SystemVerilog RTL taken through the project's own Yosys and OpenROAD flow on ASAP7 at 1,125 MHz, with 10 SRAMs, four clocks plus a test clock, and functional and scan-shift modes.

![routed block](runs/final.png)

The picture is the routed block of run `route-g` (see `runs/README.rst`), with M3 wiring in red, M4 in blue, and M5 and M6 (green and yellow) carrying the tree and the supply straps.
The regfile column stands on the west edge, the grant-pool SRAM south of centre, the four reorder-buffer banks along the south edge in the east, and the uplink regfile on the east edge.
`runs/place.png` shows the placed block with its cells coloured by unit.

**Status: not signed off.** The full block is routed to GDS with no router violation, and a whole `signoff` run has been made on it in both modes at SS, TT and FF (run `signoff-g`, record `runs/signoff.rst`), which ends SIGNOFF OPEN with 24 checks passed.
Gate-level simulation of every bench run, equivalence of the final netlist to synthesis, structure, crossings, placement, macros, grid, routing, power, DRC, LVS, corners, parasitics, electrical, SDC, constraint and exception checks pass.
Four checks stay open, each in `signoff/pending` with its figure: slack (setup -15.8 ps and hold up to -35.8 ps on a few hundred endpoints, with no ECO run yet), clocks (127 ps of slew at the divider's clock pin), IR drop (4.42% against 3%) and the RTL comparison of the final netlist, which pairs registers by name and finds 17 unnamed ones.
The project's own scripts miss on `clk_core` skew (97.2 ps against 80) and insertion delay (470.8 ps against 350), which stand in `signoff/pending` too.
The RTL is frozen (see the specification, section "RTL freeze").

## Targets and results

Figures come from commit `af0d710` (runs `place-g`, `cts-g`, `route-g` and the whole sign-off run `signoff-g` on its database) unless the row says otherwise.

| target | limit | result | source |
|---|---|---|---|
| setup at SS, func | 0 ps slack | WNS -15.8 ps on 6 of 41,270 endpoints (uplink regfile write data), routed and extracted | `signoff` slack, run `signoff-g` |
| setup at SS, func, placed | within 45 ps | WNS -1.3 ps, TNS -1.3 ps (ideal clocks) | run `place-g` |
| hold, func | 0 ps slack | SS -0.2 ps (2 endpoints), TT -6.3 ps (7), FF -16.3 ps (26, framer token bucket) | `signoff` slack, run `signoff-g` |
| hold, shift | 0 ps slack | SS -27.0 ps (85 scan inputs), TT -25.7 ps, FF -25.3 ps; `clk_cfg_out` output hold -35.8 ps at FF; `rst_mac_n` removal -4.8 ps at SS | `signoff` slack, run `signoff-g` |
| skew per domain | 80 ps | not met on `clk_core`: 97.2 ps; `clk_cfg` 15.5, `clk_fe` 33.8, `clk_mac` 67.1 ps (SS, func, extracted) | `make check_clocks` on run `route-g` |
| insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | `clk_core` not met: 470.8 ps latest, 434.1 ps mean; `clk_cfg` 403.2 ps | `make check_clocks` on run `route-g` |
| hold buffers | under 9% of cell area | 7.75% (18,837 cells, 1,098.6 um2 of 14,180.9 um2): 15,344 on scan-chain paths, 336 at SRAM pins, none between `clk_core` and `clk_cfg`, 3,157 other | `make check_hold` on run `route-g` |
| SLVT share | 25% of cells | 0.23% (221 of 95,381 cells) | `make check_vt` on run `route-g` |
| starting utilization, aspect | 53%, 1.4:1 | 53.06%, 1.4000:1 (die 235.494 x 168.210 um, core 231.174 x 163.890 um) | `make check_area` on run `place-g` |
| routing | no overflow, no violation | global route 0 overflow (19% of tracks), detailed route 0 violations | run `route-g` |
| signal layers | M1 to M7 | M2 to M7 for signals, M4 to M7 for the tree | `scripts/check_floorplan.tcl` |
| static IR drop per rail at SS | 3% | not met: 4.42% on VDD and VSS (27.9 mV) at the regfiles on the west and east edges | `signoff` ir, run `signoff-g` |
| power at the workload | recorded | 71.4 mW | `signoff` power, run `signoff-g` |
| `core_cycles_per_block` | at most 5.5 | 5.493 | bench `+test=workload` |
| `uplink_rate_pct` | at most 100 | 99.974 | bench `+test=workload` |
| `overflow_blocks` | 0 | 0 | bench `+test=workload` |
| `accept_interval_cycles` | at most 4 | 4.000 | bench `+test=backlog` |
| size | ceiling 100,000 cells (plan 50,000) | 75,289 synthesized at `FRAME_SLOTS` = 64 | run `place-g`, `runs/synth-size.rst` |
| mutants, all / control | 85% / 70% | 93% (28 of 30) / 85% (17 of 20) | `signoff` mutants, run `signoff-g` |
| coverage, lines / branches | 90% / 90% | 98.9% / 98.2% | `signoff` coverage, run `signoff-g` |
| scan shift | every chain | 16 chains of 641 to 1,326 flops pass on the routed netlist | `make check_scan` on the final netlist, with the cell models of commit `2682dd9` |
| four-state run | no unknown control output | pass | `make check_fourstate` |

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It compares the locked limits, runs the testbench, its mutants and its coverage under `signoff`, runs the RTL in four states, builds the flow through placement, holds the constraints to their limits with `signoff run --early` on the placed database, checks the floorplan and scan targets, shows the floorplan check failing on bad copies, and shifts a pattern through every chain.

| target | what it builds |
|---|---|
| `make synth` | `build/flow/synth.v` and its cell count |
| `make floorplan`, `make pdn`, `make place` | the floorplan with scan flops, the power grid, the placed and stitched block |
| `make cts`, `make route`, `make finish`, `make views` | clock tree and repair, routing, GDS and picture, hand-off views (Liberty per corner, LEF, netlist, SPEF, SDC per mode) under `build/flow/views` |
| `make checks` | the project's own sign-off scripts |
| `make signoff` | everything to GDS and views, then the whole `signoff` run with `--record` and `make checks` |

`make signoff` takes about four hours from a clean checkout on 6 threads, most of it in detailed routing, and exits with an error while any own check misses or the verdict is neither PASS nor OPEN.
The backend stages take their thread count from `FLOW_THREADS` (6 unless set), which is part of each stage's inputs.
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
- `doc/integration.rst`: what the chip top must provide
- `runs/`: the run table and the records of runs that decided something
