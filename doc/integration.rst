Argent-CMP integration notes
============================

``argent_cmp`` is delivered as a hard block for the chip top.
This document tells you what the top must provide and what the block's views assume.
The block is not signed off yet: the README lists what is closed and open, and from which run each figure comes.
The die is 235.494 x 168.210 um and the core 231.174 x 163.890 um.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/`` from the routed database, and ``make finish`` writes the GDS as ``build/flow/final.gds``.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block with the kit's cells merged; the SRAM and regfile macros are abstracts without layout
   * - LEF
     - abstract with pins on their layers and obstructions on M1 to M7
   * - Liberty
     - one timing model per corner (SS, FF), each written in a session with only that corner loaded and from constraints without input drivers, so that the top adds its own
   * - netlist
     - the final Verilog netlist, scan included
   * - SPEF
     - extracted parasitics per corner
   * - SDC
     - ``func`` and ``shift`` constraints as signed off

Figures that depend on the SRAMs rest on the kit's abstract, typical-only SRAM models and on the SRAM power estimates of the requirements, so they are estimates: SRAM timing carries a 10% derate, and the IR analysis adds 3.0 mW (256x128), 2.0 mW (256x64), 1.5 mW (128x64) and 1.2 mW (64x64) to each instance.
The kit's SRAM Liberty already carries about 3 mW of clock-pin internal power, and the analysis keeps that margin rather than removing it.

Pins and sides
--------------

The front-end bus enters on the west side on M5 and above, because the regfile column blocks M1 to M4 there.
The MAP and uplink streams, ``clk_mac`` and ``rst_mac_n`` are on the east side.
The AXI4-Lite slave, ``clk_cfg_out`` and ``rst_core_n`` are on the north side, and ``clk_core`` and ``test_clk`` at the northwest corner, where the node PLL sits.
Test ports are spread along the south side.
Drive every input with a cell no stronger than ``BUFx4_ASAP7_75t_R`` and keep each output's load near 4 fF, as the port budgets assume.

Clocks
------

Provide ``clk_core`` at 1,125 MHz, ``clk_fe`` at 204.8 MHz and ``clk_mac`` at 390.625 MHz.
The block divides ``clk_core`` by two for its registers and forwards that clock as ``clk_cfg_out``.
Clock the AXI4-Lite master from ``clk_cfg_out``, not from a divider of your own, because the AXI budgets of the interface document count from that pin.
``clk_fe`` and ``clk_mac`` are asynchronous to the core: do not time them against it.

Power
-----

The block has VDD and VSS only.
Its supply pins are the M8 straps, which the top joins from its M9 mesh.
The IR analysis feeds each rail at the M8 crossings of that mesh, every 40 um per rail, so the top's M9 straps must cross the block at that pitch or closer.
The static drop limit of 3% per rail at SS is shared with the top, whose own drop adds to the block's.

Test
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional mode.
In test mode every domain runs on ``test_clk`` and the reset synchronizers are bypassed.
The 16 chains run from ``scan_in[k]`` to ``scan_out[k]``; most chains invert, because the scan flop has only an inverted output.
