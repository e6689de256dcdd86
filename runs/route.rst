Routing of the full block (run route-g)
=======================================

route-g took the repaired tree of cts-g (``build/flow/cts.odb``) through ``flow/route.tcl`` and ``flow/finish.tcl`` with 6 threads.
The routing stage loads SS alone.
Signals route on M2 to M7 and the tree on M4 to M7, with a quarter of each layer's tracks held back.

Global route
------------

The global router needed 37 s and left no overflow, with 19% of the tracks in use::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              772061        298657           38.68%             0 /  0 /  0
    M3             1106805        320817           28.99%             0 /  0 /  0
    M4              851006        194641           22.87%             0 /  0 /  0
    Total          4948956        940549           19.00%             0 /  0 /  0

With global-route parasitics, setup at SS fell from 0.0 to -77.8 ps, and one SS setup repair (``test_mode`` at 0, 238 s) brought it back to 0.0 ps with hold at 0.0 ps.

Detailed route
--------------

The detailed router took 6,144 s and ended with no violation, most of it in the first pass:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
   * - 0
     - 33,632
   * - 1
     - 4,241
   * - 2
     - 3,063
   * - 3
     - 84
   * - 4 to 6 (guide tiles)
     - 4, 3, 3
   * - 7 (stubborn tiles)
     - 0

Extracted with the kit's rules, the flow constraints at SS read::

    route extracted ss: setup WNS -17.2 ps TNS -48.5 ps, hold WNS -38.5 ps TNS -169.1 ps

The block's standard cells and macros cover 21,872 um2, 58% of the core.
No ECO was run on the routed database, so these misses stand.
FF was not loaded in this stage; the whole sign-off run times every mode at every corner.

Finish
------

The finishing stage fills every row with the R, L and SL fillers and renames 47 nets that carried the name of an instance.
The tree stage names each feed buffer and its net alike, which the sign-off's netlist reader refused (``Cannot add cell \clk_cfg_out_feed because a signal with the same name was already created``).
The GDS is streamed by KLayout with the kit's cell layouts; the four SRAM and regfile types have no layout in the kit and stay empty.
