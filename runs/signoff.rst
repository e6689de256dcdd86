Whole sign-off of the routed block (run signoff-g)
==================================================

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
