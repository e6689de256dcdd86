# Argent-CMP

Argent-CMP is the burst-aware sample compressor of a Remote-PHY upstream chip.
It takes the return-band samples of 16 upstream channels from the down-converter, keeps only the beats that a MAP grant covers, compresses each block of eight complex samples to block floating point, and sends the result to the Ethernet MAC as framed 64-bit words.
The block `argent_cmp` is SystemVerilog RTL taken through the project's own Yosys and OpenROAD flow on ASAP7 at 1,125 MHz, with 10 SRAMs, four clocks plus a test clock, and functional and scan-shift modes.

![placed block](runs/place.png)

The picture is the placed block of run `place-g` (see `runs/README.rst`): the regfile column on the west edge, the grant-pool SRAM south of centre, the four reorder-buffer banks along the south edge in the east, and the uplink regfile on the east edge, with the cells coloured by unit.

**Status: not signed off.** The block is placed on its designed floorplan with 16 scan chains. Its clock tree, routing, GDS and hand-off views are not finished, and no whole sign-off run has been made. Every open item stands in `signoff/pending`.

## Targets and results

Figures come from commit `5c81e04` (run `place-g`, and the bench, coverage and mutants of that commit's RTL) unless the row says otherwise.

| target | limit | result | source |
|---|---|---|---|
| `clk_core` setup at SS, func | 0 ps slack | placed: WNS -1.3 ps, TNS -1.3 ps (ideal clocks, `test_mode` and `scan_en` at 0) | run `place-g` |
| hold in both modes, SS and FF | 0 ps slack | not measured: no clock tree | |
| skew per domain | 80 ps | trial tree at placement: `clk_core` 76.0, `clk_cfg` 7.9, `clk_fe` 20.8, `clk_mac` 52.3 ps; not measured on a routed block | run `cts-trial-2` |
| insertion delay `clk_core` / `clk_cfg` | 350 / 420 ps | not met: 482.1 / 448.1 ps in the trial tree | run `cts-trial-2` |
| hold buffers | under 9% of cell area | not measured | |
| SLVT share | 25% of cells | 0% (0 of 74,539 placed cells) | `make check_vt` on run `place-g` |
| starting utilization, aspect | 53%, 1.4:1 | 53.06%, 1.4000:1 (die 235.494 x 168.210 um, core 231.174 x 163.890 um) | `make check_area` on run `place-g` |
| signal layers | M1 to M7 | M2 to M7 set for routing | `scripts/check_floorplan.tcl` |
| static IR drop per rail at SS | 3% | not measured | |
| `core_cycles_per_block` | at most 5.5 | 5.493 | bench `+test=workload` |
| `uplink_rate_pct` | at most 100 | 99.974 | bench `+test=workload` |
| `overflow_blocks` | 0 | 0 | bench `+test=workload` |
| `accept_interval_cycles` | at most 4 | 4.000 | bench `+test=backlog` |
| size | ceiling 100,000 cells (plan 50,000) | 75,289 synthesized at `FRAME_SLOTS` = 64 | run `place-g`, `runs/synth-size.rst` |
| mutants, all / control | 85% / 70% | 93% (28 of 30) / 85% (17 of 20) | `signoff run --only lock,design,bench,mutants` |
| coverage, lines / branches | 90% / 90% | 98.9% / 98.2% | `signoff run --only coverage` |
| scan shift | every chain | 16 chains of 641 to 1,326 flops pass (run `place-g`) | `make check_scan SCAN_NETLIST=build/flow/place.v` |
| four-state run | no unknown control output | pass | `make check_fourstate` |

## Using the repository

The test command is `make ci`, which `.ci/run` calls.
It compares the locked limits, runs the testbench and its mutants under `signoff`, runs the RTL in four states, builds the flow through placement, holds the constraints to their limits with `signoff run --early` on the placed database, checks the floorplan and scan targets, shows the floorplan check failing on bad copies, and shifts a pattern through every chain.

| target | what it builds |
|---|---|
| `make synth` | `build/flow/synth.v` and its cell count |
| `make floorplan`, `make pdn`, `make place` | the floorplan with scan flops, the power grid, the placed and stitched block |
| `make cts`, `make route`, `make finish`, `make views` | clock tree, routing, GDS and hand-off views (in progress) |
| `make checks` | the project's own sign-off scripts |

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
