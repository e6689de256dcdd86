Whole sign-off of the routed block (runs signoff-g to signoff-j)
================================================================

Run signoff-j
-------------

``make signoff RUN_NAME=signoff-j`` ran once from a fresh clone with an empty build folder, at 10 threads, from 18:00 to about 22:50 for the build and the command run.
It started at commit a8e6918; commit 47a4384 (the ECO's split of wide nets, ``flow/eco.tcl`` alone) was taken into the clone before the ECO stage began, and commit f0466a5 (the electrical row taken out of ``signoff/pending``) before the command run began.
No input of synthesis, floorplan, grid, placement, tree, repair or routing differs between those commits, and each stage ran once, from empty.
The build's figures: 76,109 cells from synthesis, the ``clk_core`` tree at 325.3 to 391.8 ps with placement parasitics (as in cts-h), 1,087 pads at SS and 850 at FF after the tree, detailed routing 3,552 s to 0 violations.
The ECO split 5 nets among 36 buffers, added 49 buffers of ``repair_design`` and 23 pads, and ended clean in every corner and mode (``signoff-j/eco_timing.txt``); its routing is described in the closure record.

The command run ended::

    SIGNOFF PASS argent_cmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable only because the clone stood apart from the locked files; ``signoff lock`` on the project's checkout passes.
The check lines are in ``signoff-j/verdict.txt``. The worst figures:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func
     - SS +3.8 ps, TT +246.0 ps, FF +381.3 ps
   * - hold, func
     - SS +24.0 ps, TT +16.2 ps, FF +4.6 ps
   * - hold, shift
     - SS +3.0 ps, TT +10.9 ps, FF +3.2 ps; output hold +5.6 ps and removal +22.4 ps at FF
   * - slew, capacitance
     - 0 pins over at every corner in both modes; worst slew 284.7 ps at SS on a clone's SE pin (limit 320)
   * - clock-pin slew
     - 56.2 ps at TT (limit 60)
   * - static IR drop at SS
     - 1.50% VDD (9.5 mV), 1.77% VSS (11.1 mV)
   * - power at the workload
     - 75.4 mW, 55.2 mW of it in the macros
   * - rtl
     - every port, clock, reset and macro input proved, 20,127 of 20,401 next states proved, 0 differences in 64 random runs
   * - DRC, LVS, routing
     - 0 violations, 0 opens, 0 shorts

The project's own scripts, the views check and the hold-buffer report were run on this run's final database in the same clone beside the command run, with output folders of their own (``signoff-j/own_checks.txt``, ``signoff-j/views_check.txt``, the document Hold buffers).
Four-state run, scan shift (16 chains), utilization and shape (53.20%), SLVT share (0.51%) and hold-buffer area (1,960 buffers, 0.85%) pass; ``clk_core`` skew (87.2 ps against 80) and insertion delay (386.4 ps latest against 350) miss, so ``make checks`` fails as written, and both stay in ``signoff/pending`` with their cause.
The views check passes: 566 signal and 2 supply pins agree in every view, all 270 feed points reach the top's M9, and the port slacks of the models agree with the block's own within 0.003 ps at inputs and 1.77 ps at outputs.
``signoff run --release`` was not run: the own scripts miss, and the release bars allow nothing open.
``make signoff`` then ran the same scripts as its own last steps, on the same database: ``make checks`` with 1 of 6 checks failed (``check_clocks``, with the figures above), ``make views_check`` passing and ``make hold_report`` writing the same figures (the committed document is that of the run beside it), and it exited with an error, as written, because an own check misses.
After the run, the reasons of the two own-script rows in ``signoff/pending`` were given signoff-j's figures; their names are unchanged.

Run signoff-i
-------------

The ECO stage of commit 6007d4a, which also buffers every net whose routed slew misses its limit, was run again on route-h (run eco-i: 47 buffers on 25 nets, 26 pads, every corner and mode clean after routing, the first routing again stopped by DRT-1231 and the second clean), and ``make signoff`` took its database through finish, views and the whole command with 12 jobs in about 45 minutes.
It ended::

    SIGNOFF FAIL argent_cmp (not signed off): 26 passed; failed: rtl; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` failed only on its pending row: every item passed, with 20,127 of 20,401 next states proved, every output, clock, reset and macro input proved, and no difference in 64 random runs of 20,000 cycles, so the row is removed.
The three ``u_packer.merge_offset`` registers that signoff-h found without partner were not reported on this netlist, and the cause of that difference between the two runs was not looked into.
``electrical`` stays open on the test-enable pins of the clock-gate clones, which the ECO's functional session did not repair::

    fail slew/func/SS: 55 pins over; worst u_reorder.g_slot[15].u_open_gate.u_icg_clone_8/SE 0.3497 ns (at most 0.32)
    fail slew/func/FF: 30 pins over; worst u_reorder.g_slot[15].u_open_gate.u_icg_clone_8/SE 0.3706 ns (at most 0.32)

Slack, IR drop (1.50% and 1.77%), clocks (57.1 ps of pin slew), DRC, LVS, routing, equivalence, gate-level simulation and power (75.4 mW) pass as in signoff-h, with setup +6.1 ps and hold +2.3 ps as the worst slacks.
The project's own scripts, the views check and the hold-buffer report of this run had not finished when the figures were recorded, so the own-script figures in the README remain those of signoff-h.

Run signoff-h
-------------

``make signoff`` took eco-h's database through finish and views and ran ``signoff run signoff/argent_cmp.toml --record`` on it in both modes at SS, TT and FF, in about 52 minutes with 8 jobs, then the project's own scripts.
The flow was that of commit 33c7292, built stage by stage in ``build/flow`` from synthesis.
It ended::

    SIGNOFF FAIL argent_cmp (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

ir, slack and clocks failed only on their pending rows, under which nothing failed (``nothing fails under the pending row ... remove the row``), and those rows are removed.
Every slack item passed::

    pass setup/func/SS 0.006032 ns (at least 0), u_reorder.head_slot[0]$_DFFE_PP_/QN to u_reorder.send_header[8]$_DFFE_PP_/D
    pass hold/func/FF 0.004896 ns (at least 0), u_ingress.g_tag_row[7].tag[3]$_DFF_P_/QN to u_ingress.g_tag_row[2].tag[3]$_DFF_P_/SI
    pass hold/shift/SS 0.004657 ns (at least 0), scan_in[7] to u_csr.counter_index[0]$_DFFE_PP_/SI
    pass hold/shift/FF 0.001935 ns (at least 0), u_uplink_fifo.rd_gray[6]$_SDFF_PP0_/QN to u_uplink_fifo.u_rd_ptr_sync.stage[0][6]$_DFF_P_/D
    pass output_hold/shift/FF 0.00565 ns (at least 0), test_clk to clk_cfg_out
    pass removal/shift/FF 0.020779 ns (at least 0), rst_core_n to u_rst_core_sync.stage[0]$_DFF_PN0_/RESETN
    pass drop/VDD 1.5014 % (at most 3), 9.46 mV at u_uplink_fifo.u_store.u_macro (229.144, 107.136)
    pass drop/VSS 1.7675 % (at most 3), 11.1 mV at u_ingress.g_lane[2].u_lane.u_macro (6.34, 99.072)
    pass slew/func/TT 57.08 ps (at most 60), u_ingress.g_tag_row[16].tag[0]$_DFF_P_/CLK; 0 of 20043 pins over

Two checks failed on the design::

    fail slew/func/SS: 132 pins over; worst u_reorder.g_slot[29].u_close_gate.u_icg_clone_4/ENA 0.3949 ns (at most 0.32)
    fail registers: 51 of 20122 registers' next states differ from the RTL: u_packer.channel_offset[0], ... and 46 more
    note: 3 registers of the RTL have no partner: u_packer.merge_offset[2], u_packer.merge_offset[1], u_packer.merge_offset[0]

The clones of a clock gate share its enable net, and the routed enable nets are slower than placement parasitics showed.
The ECO stage now buffers every net whose routed slew misses its limit (commit 6007d4a), which put 47 buffers on 25 nets of route-h in a trial session; that stage has not been through a whole sign-off run.
Synthesis drops ``u_packer.merge_offset[2:0]`` as registers of constant value, which only a rebuild from synthesis with those flops kept can change.
Both were listed in ``signoff/pending``; the ``rtl`` row was removed after signoff-i.

The project's own scripts on the same database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make check_fourstate``, ``make check_area``, ``make check_vt``
     - pass (SLVT 0.55%)
   * - ``make check_scan``
     - failed to build the netlist for want of an ICGx4_ASAP7_75t_L model, then passed all 16 chains with the model of commit e76e02b
   * - ``make check_clocks``
     - ``clk_core`` skew 85.1 ps (limit 80) and insertion 385.6 ps latest (limit 350) at SS; every other domain, corner and mode passes
   * - ``make check_hold``
     - pass: 1,938 buffers, 0.84% of 13,379.2 um2 in func at SS and FF and in shift at SS; the shift FF session read the script after it was edited to count the ECO's ``eco_pad_*`` cells too and gave 1,964 buffers, 0.86%
   * - ``make views_check``, ``make hold_report``
     - views check pass (566 signal and 2 supply pins agree, 270 of 270 feed points reach the top's M9, port slacks within 0.002 ps at inputs and 1.82 ps at outputs of the block's own timing); hold report written as ``doc/hold_buffers.rst``

Run signoff-g
-------------

``make signoff`` built route-g's finished database, GDS and views and ran ``signoff run signoff/argent_cmp.toml --record`` on them, in the ``func`` and ``shift`` modes at SS, TT and FF.
The first pass stopped at once on the final netlist, which held 47 nets with an instance's name; the finishing stage now renames them (see ``route.rst``).
The second pass took 37 minutes with 14 cores.

Its verdict was FAIL, and every check that failed did so only on a stale row of ``signoff/pending``, a row under which nothing failed any more (``nothing fails under the pending row ... remove the row``).
Those rows were removed, and the whole command was run again on the same database (46 minutes), which ended::

    SIGNOFF OPEN argent_cmp (not signed off): 24 passed; open: rtl, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, design, bench, coverage, mutants, size, goals, sdc, constrained, exceptions
     - pass
   * - gatesim, equiv, structure, crossings, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, electrical
     - pass (in the first pass each failed only on its stale pending row)
   * - rtl, ir, slack, clocks
     - open, listed in ``signoff/pending``
   * - antenna, frozen, rebuilt, levels, faults
     - not applicable (the kit has no antenna rules; nothing is frozen, rebuilt, hardened or planted)

The open items, as the run printed them::

    fail setup/func/SS: -0.015806 ns (at least 0), _126227_/QN to u_uplink_fifo.u_store.u_macro/wdata_in[35]; 6 of 41270 endpoints miss
    fail hold/func/FF: -0.016336 ns (at least 0), u_csr.rate_inc[0]$_SDFFE_PN0P_/QN to u_framer.bucket_level[0]$_SDFF_PP0_/D; 26 of 41195 endpoints miss
    fail hold/shift/SS: -0.027045 ns (at least 0), scan_in[12] to u_framer.release_slot[5]$_DFF_P_/SI; 85 of 61512 endpoints miss
    fail output_hold/shift/FF: -0.035751 ns (at least 0), test_clk to clk_cfg_out; 1 of 121 endpoints miss
    fail removal/shift/SS: -0.004839 ns (at least 0), rst_mac_n to u_rst_mac_sync.stage[0]$_DFF_PN0_/RESETN; 1 of 12 endpoints miss
    fail slew/func/TT: 127.17 ps (at most 60), u_clk_divider.u_flop/CLK; 1 of 20007 pins over
    fail drop/VDD: 4.4159 % (at most 3), 27.8 mV at u_ingress.g_lane[2].u_lane.u_macro (6.34, 99.072)
    fail drop/VSS: 4.4244 % (at most 3), 27.9 mV at u_uplink_fifo.u_store.u_macro (229.144, 106.752)
    fail registers: 2206 of 20068 registers' next states differ from the RTL
    note: 50 registers of the RTL have no partner: u_map_fifo.u_wr_ptr_sync.stage[1][2], ... u_csr.read_word[7], ...
    note: 17 registers of the final netlist have no partner: _126223_, _126224_, _126225_, _126226_, _126227_ and 12 more

The main figures::

    synth_cells=75289 die_area_um2=39612 core_area_um2=37887 cell_area_um2=14181 wire_length_um=5.5253e+05
    power_mw=71.414 period_ns=0.88889 setup_slack_ns=-0.015806 hold_slack_ns=-0.035751

Not judged by this run: the DRC deck ran on 82 of the die's 408 windows, as the command draws them, and 45,751 markers in 17 rules that stock blocks also break were not judged.
The SRAMs and regfiles have no layout in the kit, so drc and lvs took them as their LEF pins, and their power is what their Liberty states.
No ECO has been run on the routed database, so the slack misses above stand as routed.
