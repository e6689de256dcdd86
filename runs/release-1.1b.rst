Release run of 1.1 (run release-1.1b)
=====================================

Release 1.1 is made by this run.
Its release commit is 9e43901, which carries the tree of commit 492939d (see Release run of 1.1, run release-1.1) and these changes after it:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - The hold-buffer check and its report also count, for each mode and corner, the buffers of the chains that it needs, per class.
     - The report listed the same 1,963 buffers in every mode and corner and did not show what each needs.
     - 638e5a1
   * - The ECO's route session opens the nets whose wire is cut on one of their own pins at a gcell line.
     - Those pins were the cause of the DRT-1231 stops of every ECO route session since eco-h (run records, Closure, section DRT-1231 on untouched pins).
     - f8af35c
   * - The scan-shift bench has a model of the SLVT clock gate ``ICGx4_ASAP7_75t_SL``, with the function of its LVT twin.
     - Without it the scan check could not run on a netlist with SLVT clock gates, and failed in release-1.1.
     - ac277d3
   * - The sign-off configuration's patience is 6, not 3.
     - In release-1.1 the ``rtl`` check's proof on the written RTL ran out on a shared machine and its fallback failed (Release run of 1.1, section Why ``rtl`` failed in the command run).
     - 95a9c81

The release run
---------------

Commit 9e43901 was cloned afresh beside the project's checkout, with an empty build folder, and ``make signoff RUN_NAME=release-1.1b`` ran once in the background at 12 threads and 12 jobs, from 18:53 to 20:41 (UTC), with nothing else running on the machine.
Then ``signoff run signoff/argent_cmp.toml --release -j 12`` ran alone on the same build, from 20:41 to 21:04.
The stage times come from the times at which each stage's log was last written.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis (76,109 cells), floorplan and power grid
     - 1.7
   * - placement with scan stitching
     - 9.9
   * - clock tree (4.8), scan order (1.0), repair at SS (1,538 pads) and FF (401 pads)
     - 9.6
   * - global and detailed routing (1,239 s to 0 violations)
     - 24.5
   * - ECO: extraction, four repair sessions, one route session (589 s), eight timing sessions
     - 16.2
   * - finish, GDS, picture and views
     - 6.7
   * - ``signoff run --record``
     - 21.4
   * - own scripts, views check and hold-buffer report, side by side
     - about 18

The stages took less than half of release-1.1's times on the same inputs (routing 24.5 against 70.8 minutes). Release-1.1 had a route session of 4 threads beside it during routing and its first ECO sessions, and its command run shared the machine with a ``--release`` run; why its other stages were slower too was not looked into.
The placed, tree and routed databases are byte for byte those of release-1.1 (``route.odb`` sha256 9e95359b95a970f1), and the tree passed its gate with the same figures (``release-1.1b/cts_tree.txt``)::

    gate: PASS clk_core spread 46.5 ps, gate 54.0 ps (80 less 21.0 less 5)
    gate: PASS clk_core latest 330.1 ps, gate 350.4 ps (350 less -5.4 less 5)
    gate: PASS clk_cfg latest 330.2 ps (at most 420), mean +14.5 ps from the clk_core mean (within 40)
    gate: PASS clk_mac spread 40.9 ps, gate 59.5 ps (80 less 15.5 less 5)
    gate: PASS SRAM clock leads 23.5 to 72.6 ps, none after its feeding registers

Repair placed 1,939 hold pads (gate 2,940).
The ECO added 24 pads and 97 other cells, as in release-1.1, and its route session opened 175 nets on them and 40 nets cut on their own pins, and routed to 0 violations in 528 s, in one session with no DRT-1231 stop.
Its timing sessions found 0 setup, hold, slew, capacitance and fanout misses at SS and FF in both modes (``release-1.1b/eco_timing.txt``).

The command run ended (``release-1.1b/verdict.txt``)::

    SIGNOFF PASS argent_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` passed in 942 s, with 274 of 61,935 compare points resting on 20,000 random cycles, as before.

.. list-table::
   :header-rows: 1

   * - item
     - release-1.1b
     - release-1.1
   * - setup, func
     - SS +9.9 ps, TT +245.9 ps, FF +375.3 ps
     - the same
   * - hold, func
     - SS +24.8 ps, TT +15.9 ps, FF +5.1 ps; output hold +0.5 ps at SS (``s_axi_rdata[27]``)
     - the same
   * - hold, shift
     - SS +8.1 ps, TT +12.8 ps, FF +1.8 ps; removal +12.9 ps at FF
     - SS +12.6 ps, TT +11.5 ps, FF +1.7 ps
   * - slew, capacitance
     - 0 pins over; worst slew 292.5 ps at SS (limit 320)
     - the same
   * - clock-pin slew at TT
     - 51.8 ps (limit 60)
     - the same
   * - static IR drop at SS
     - 1.50% VDD (9.5 mV), 1.77% VSS (11.2 mV)
     - the same
   * - power at the workload
     - 78.3 mW (78.251 mW)
     - 78.3 mW (78.251 mW)
   * - DRC, LVS, routing
     - 0 violations, 0 opens, 0 shorts, 0 nets above M7
     - the same

Own scripts
-----------

``make signoff`` ran the own scripts, with the views check and the hold-buffer report beside them, and every one passed (``release-1.1b/own_checks.txt``)::

    fourstate: PASS 8893 samples over 1000 clk_core cycles after reset, no control output unknown
    scan_chains: PASS all 16 chains shift the pattern through
    check_area: PASS utilization: 53.20% = (12617.4 um2 cells + 7537.4 um2 macros) / 37887.1 um2 core, target 53.0% within 0.5 points
    check_vt: PASS slvt_share: 3.19% SLVT (2546 of 79731 cells; RVT 73594, LVT 3591), limit 25%
    check_clocks: func SS: PASS skew_clk_core: 51.4 ps over 17017 pins (late 266.1 to 317.5, early 226.7 to 266.5, ...), limit 80 ps
    check_clocks: func SS: PASS insertion_clk_core: latest 317.5 ps, mean 291.9 ps, earliest 266.1 ps from the clk_core port, limit 350 ps
    check_clocks: func SS: PASS insertion_clk_cfg: latest 312.8 ps, mean 309.8 ps, earliest 306.0 ps from the clk_core port, limit 420 ps
    check_modes: PASS hold_buffers in both modes at both corners (report build/checks/hold_buffers.rpt)
    checks: 0 of 6 failed
    views_check: PASS

The clock figures are those of release-1.1: ``clk_core`` skew 51.4 ps at SS and 34.1 ps at FF, ``clk_cfg`` 6.8, ``clk_fe`` 47.3 and ``clk_mac`` 33.1 ps at SS, in both modes.
The hold buffers are 1,963 (114.48 um2, 0.86% of the standard-cell area); of them the functional mode needs 126 at SS and 249 at FF, and the shift mode 1,593 at SS and 1,661 at FF (0.72%).
The scan check traced 16 chains of 643 to 1,328 flops and shifted the pattern through each.

``signoff run --release``
-------------------------

``signoff run signoff/argent_cmp.toml --release -j 12`` ran alone on the same build after ``make signoff`` had ended, and ended after 1,328 s (``release-1.1b/release_verdict.txt``)::

    PASS  rtl          7 of 7 items passed, 1168 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS argent_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` item compared the figures with ``runs/signoff.csv`` as the command run had written it, and every check of the command run passed again.

What stays open
---------------

Nothing of the targets: the block is signed off in this run.
The known weaknesses of release 1.1 are listed in the release notes (section Known weaknesses of 1.1): the tree-stage estimate's 21 ps error carried as margin, register clock-pin slew of 60.6 ps (``clk_core``) and 63.5 ps (``clk_fe``) at SS with placement parasitics against the tree's 45 ps goal with no upper-layer trunk built, the output hold of +0.5 ps, the needed-buffer approximation, the ECO route session opening more nets than need it, and the ``rtl`` check's dependence on its proof ending in time.
