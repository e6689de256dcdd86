Back end: clock tree to routing on the trial placement
======================================================

This run (be-2) took the placement of the previous tree trial (be-1, ``FRAME_SLOTS`` 64) through ``flow/cts.tcl``, ``flow/cts_repair.tcl`` and ``flow/route.tcl`` with 6 threads, under the flow constraints in which ``test_mode`` and ``scan_en`` are free.
Timing is from ``timing_summary`` of the stage scripts, with SS and FF loaded in one session: placement parasitics up to the repair, global-route estimates after it.
Arrivals are the latest rising arrival at SS, counted from the clock port.
The repair and routing figures come from the two-corner ``flow/cts_repair.tcl`` and ``flow/route.tcl`` as they stood before commit 46afb2d, which moved repair to ``flow/repair.tcl`` (one corner a session) and routing to SS alone.

Port budgets after the tree
---------------------------

In be-1 the flow constraints counted the scan budgets from ``at_mean_arrival test_clk``, which finds no register once the tree is built, so about 15,000 port paths missed hold by up to 573 ps.
With the budgets counted from ``clk_core_test``, the tree stage alone left these hold figures::

    cts before repair ss: setup WNS -281.0 ps TNS -159288.2 ps, hold WNS -195.0 ps TNS -74158.8 ps
    cts before repair ff: setup WNS -254.6 ps TNS -1485.6 ps, hold WNS -218.0 ps TNS -150183.0 ps

The AXI4-Lite inputs count from ``clk_cfg_out``, whose output buffer hung on the ``clk_cfg`` mux output and reached the pin at about 210 ps, against 445 ps at the ``clk_cfg`` registers.
The tree stage now feeds that buffer from the ``clk_cfg`` tree net that brings the pin nearest the registers' mean and pads it if it is early::

    cts: clk_cfg_out port at 438.6 ps, -6.5 ps from the mean clk_cfg register arrival

The tree stage loads SS alone, since every figure it balances on is an SS arrival, and took 498 s against 1,197 s with both corners.

Repair with both corners loaded
-------------------------------

``repair_timing -setup`` over all 1,607 failing endpoints made about one move in 6 s and would have taken hours, because past ``-max_iterations`` it still makes one move on every endpoint it was given.
The stage now gives it the worst 2% of the endpoints and 20 iterations.
Its last phase swapped 1,350 cells to SLVT, which did most of the gain.
Hold repair takes every failing endpoint in one pass at about 3 s each (5,020 with a 5 ps margin), so a buffer budget of 0.6% of the cells stops it with RSZ-0060, which the stage catches.

The worst FF figures are not what sign-off will see.
With both corners loaded, the divided clock takes the SS latency up to its divider at FF too (its launch path in the FF report carries the SS delays of the divider feed), so the AXI and ``clk_core`` to ``clk_cfg`` paths into ``u_csr`` fail hold at FF by up to 225 ps, and the hold budget is spent on them first::

    0 |       0 |       0 |            0 |    +0.0% | -225.000 | -155712.109 | u_csr.wready$_SDFF_PN1_/D
    final |   0 |     501 |            0 |    +0.2% | -203.747 | -143156.500 | u_csr.arready$_SDFF_PN1_/D

The worst setup path at FF is a scan input behind a lockup latch between ``clk_cfg`` and ``clk_core`` chains, where the latch is given 989 ps of borrowed time::

    Startpoint: scan_lockup_8_2 (negative level-sensitive latch clocked by clk_cfg_func)
    Endpoint: u_packer.channel_partial[1454]$_DFF_P_
                                -234.9   slack (VIOLATED)

Routing
-------

Global routing took 36 s instead of 812 s, because the stage no longer runs ``pin_access`` ahead of it (the detailed router computes pin access again in any case).
It had no overflow (17.99% of the resources used, 679,483 um).
Repair with the global routes (1% of the setup endpoints, then 253 hold buffers up to a budget of 0.3% of the cells) took 673 s::

    route global ss: setup WNS -147.8 ps TNS -62250.4 ps, hold WNS -168.9 ps TNS -57513.3 ps
    route global ff: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -195.3 ps TNS -140139.6 ps

The detailed router's first iteration took 34 minutes, sharing the machine with a second routing run, and left 31,108 violations, most of them on M2 (9,804 end-of-line keep-outs, 2,903 shorts)::

    [INFO DRT-0199]   Number of violations = 31108.
    Short                0   2903    112    761     27    205      7     33      2     20      2      0
    eolKeepOut           0   9804      0    835      0    591      0      6      0      3      0      0

be-1 had 30,914 after its first iteration and 3,745 after its second.
The run was stopped in the second iteration at the end of its time, so it has no final violation count, no extraction and no GDS or views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - be-1
     - be-2
   * - tree stage runtime (s)
     - 1,197
     - 498
   * - repair stage runtime (s)
     - 216 (``repair_design`` only)
     - 1,450
   * - ``clk_core`` arrival, mean, spread (ps)
     - 406.1 to 482.1, 442.5, 76.0
     - 406.1 to 482.1, 442.5, 76.0
   * - ``clk_cfg`` arrival, mean, spread (ps)
     - 440.1 to 448.1, 445.2, 7.9
     - 440.1 to 448.1, 445.2, 7.9
   * - ``clk_cfg_out`` pin (ps)
     - about 210
     - 438.6
   * - after repair, SS setup WNS / TNS
     - -281.0 ps / -158.3 ns
     - -210.7 ps / -84.4 ns
   * - after repair, SS hold WNS / TNS
     - -573.0 ps / -745.6 ns
     - -163.1 ps / -63.6 ns
   * - after repair, FF hold WNS / TNS
     - -427.2 ps / -1,248.8 ns
     - -205.1 ps / -141.3 ns
   * - SLVT cells
     - 0
     - 1,347 of 78,625 (1.7%)
   * - global route runtime (s), overflow
     - 812, 0
     - 36, 0
   * - after global-route repair, SS setup WNS / TNS
     - -323.1 ps / -220.9 ns
     - -147.8 ps / -62.3 ns
   * - after global-route repair, SS / FF hold WNS
     - -595.8 / -447.4 ps
     - -168.9 / -195.3 ps

Not done in this run
--------------------

The stage scripts were rewritten in place while their sessions ran, twice.
OpenROAD reads a script in blocks of 4 KB as it runs it, so each session went on in the new text at the old offset: one repair session stopped at its reports with STA-0341 before it saved ``cts.odb`` and had to be run again, and this routing session would have stopped at its report of the worst paths.
Edit no stage script while a run is using it.

``flow/finish.tcl``, ``flow/gds_merge.py``, ``flow/klayout_tech.py`` and ``flow/final_image.py`` were run only on a test copy of the be-1 globally routed database, which has no detailed routes.
The fillers, the GDS (17 s, the four macros left empty, the PDN's 14 via cells kept) and the picture were written.
That picture is mostly black, and it was not looked into.
``flow/views.tcl`` stops there at ``write_spef`` because nothing can be extracted before detailed routing (RCX-0107), and ``flow/views_sdc.tcl`` wrote the ``func`` constraints.

The insertion delay of ``clk_core`` (406 to 482 ps) still misses its 350 ps limit, and three SRAM clock pins arrive 77 to 80 ps after the registers that feed them instead of 60 ps before.
The divider's feed buffer sits at its source net and drives the wire to the divider flop itself, which leaves 184 ps of slew at the flop's clock pin in the reports, far above the clock-pin slew limit.
Hold was not closed: each corner should be repaired in a session of its own, where the divided and forwarded clocks carry one corner's latency.
