Argent-CMP runs
===============

Each row is one run of the flow on the full design, at SS with placement parasitics and ideal clocks unless it says otherwise.
Setup figures are from the flow constraints, in which ``test_mode`` and ``scan_en`` are free.
Rows from cts-g on carry propagated clocks, and route-g's figures are from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - ``FRAME_SLOTS``
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - note
   * - place-b
     - placement
     - 64
     - -722.3
     - -885.6
     - not judged
     - not routed
     - not routed
     - not recorded
     - lockup latches timed across asynchronous clocks; counters -385 ps
   * - place-c
     - placement
     - 32
     - -724.0
     - -504.1
     - +4.3
     - not routed
     - not routed
     - 11,263 (at the floorplan)
     - size trial at 32 slots; packer partial-word select -262 ps
   * - place-d
     - placement
     - 64
     - -270.7
     - -167.5
     - +2.1
     - not routed
     - not routed
     - 12,676
     - chains kept within one clock family; loop integrator ripple carry
   * - place-e
     - placement
     - 64
     - -258.6
     - -129.4
     - +13.8
     - not routed
     - not routed
     - 12,671
     - ABC mapped at 600 ps
   * - place-f
     - placement
     - 64
     - -257.8
     - -113.5
     - +1.8
     - not routed
     - not routed
     - 12,672
     - loop integrator read in its own stage; worst path now the packer's partial-word read; commit 933a89c
   * - place-g
     - placement
     - 64
     - -1.3 (functional), -223.6 (flow)
     - -0.001 (functional)
     - not judged
     - not routed
     - not routed
     - 12,567
     - retimed loop, quantizer, packer, reorder buffer and grant table; setup repaired in functional mode; commit of the retimed RTL
   * - cts-trial
     - clock tree
     - 64
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - designed ``clk_core`` trunk on an earlier placement: 293 ps spread, 650 ps latest arrival
   * - cts-trial-2
     - clock tree
     - 64
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - trunk with SRAM clock pins fed early: ``clk_core`` 406 to 482 ps (76 ps spread), ``clk_cfg`` 440 to 448 ps, ``clk_fe`` 21 ps, ``clk_mac`` 52 ps spread
   * - cts-g
     - clock tree and repair
     - 64
     - 0.0 (SS alone, after repair)
     - 0.0
     - SS 0.0, FF -33.6 (placement parasitics)
     - not routed
     - not routed
     - 14,181 (7.75% hold pads)
     - tree builder's tree on place-g; setup and hold repaired one corner a session (``flow/repair.tcl``); record ``clock-tree.rst``
   * - route-g
     - detailed route
     - 64
     - -17.2 (SS, extracted, flow constraints)
     - -0.049
     - SS -38.5 (extracted)
     - 0
     - 0 (router)
     - 21,872 with macros (58%)
     - global route 37 s with 19% of the tracks used, detailed route 6,144 s to 0 violations
   * - signoff-g
     - whole sign-off
     - 64
     - -15.8 (func, SS, extracted)
     - -0.040
     - -35.8 (shift, FF, ``clk_cfg_out`` output)
     - 0
     - 0 (deck, 82 of 408 windows)
     - 14,181
     - ``signoff run`` on route-g in both modes at SS, TT and FF; record ``signoff.rst``, figures ``signoff.csv``
   * - place-h
     - placement
     - 64
     - -6.2 (functional), -232.1 (flow)
     - -0.063 (functional)
     - not judged
     - not routed
     - not routed
     - 12,785
     - register names kept through synthesis (76,109 cells), outline of RTL freeze, SRAM straps and 2 um M8 mesh, SLVT usable in setup repair
   * - cts-h
     - clock tree, scan order and repair
     - 64
     - 0.0 (SS alone, after repair)
     - 0.0
     - SS 0.0, FF 0.0 (placement parasitics)
     - not routed
     - not routed
     - 1,938 hold pads
     - gates cloned per 16 registers, divider beside the ``clk_core`` pin: ``clk_core`` 325.3 to 391.8 ps, ``clk_cfg`` 381.4 ps mean; chains reordered by leaf clock net; record ``closure.rst``
   * - route-h
     - detailed route
     - 64
     - -4.5 (SS, extracted, flow constraints)
     - -0.005
     - SS -2.8 (extracted)
     - 0
     - 0 (router)
     - 21,068 with macros (56%)
     - global route 38 s with 19.8% of the tracks used, detailed route 4,116 s at 10 threads to 0 violations
   * - eco-h
     - post-route ECO
     - 64
     - 0.0 (every corner and mode, extracted, mode constraints)
     - 0.0
     - 0.0 (every corner and mode)
     - 0
     - 0 (router)
     - 26 pads, 1 cell resized
     - the first ECO routing stopped on DRT-1231 and the second ended clean; record ``closure.rst``
   * - signoff-h
     - whole sign-off
     - 64
     - +6.0 (func, SS, extracted)
     - 0.0
     - +1.9 (shift, FF)
     - 0
     - 0 (deck)
     - 13,379
     - ``make signoff`` on eco-h; rtl and electrical open, three stale pending rows; record ``signoff.rst``, figures ``signoff.csv``
   * - eco-i
     - post-route ECO with slew repair
     - 64
     - 0.0 (every corner and mode, extracted, mode constraints)
     - 0.0
     - 0.0 (every corner and mode)
     - 0
     - 0 (router)
     - 47 buffers, 26 pads
     - ECO of commit 6007d4a on route-h; the first routing stopped on DRT-1231 and the second ended clean
   * - signoff-i
     - whole sign-off
     - 64
     - +6.1 (func, SS, extracted)
     - 0.0
     - +2.3 (shift, FF)
     - 0
     - 0 (deck)
     - 13,383
     - ``make signoff`` on eco-i: 26 passed, electrical open (test-enable pins of gate clones), rtl failed only on its stale pending row; own scripts not finished; record ``signoff.rst``, figures ``signoff.csv``
   * - eco-j
     - post-route ECO with wide nets split
     - 64
     - 0.0 (every corner and mode, extracted, mode constraints)
     - 0.0
     - 0.0 (every corner and mode)
     - 0
     - 0 (router)
     - 90 split buffers, 47 repair buffers, 26 pads, 1 cell resized
     - ECO of the flow of commit 47a4384 (split threshold 256 ps) on route-h, outside make at 4 threads; 0 slew, capacitance and fanout misses at SS and FF in both modes; routing stopped twice on DRT-1231 and ended clean in the third session; record ``closure.rst``
   * - signoff-j
     - whole sign-off from an empty build
     - 64
     - +3.8 (func, SS, extracted)
     - 0.0
     - +3.0 (shift, SS)
     - 0
     - 0 (deck)
     - 13,387
     - ``make signoff`` from a fresh clone (commits a8e6918, 47a4384 before the ECO, f0466a5 before the command run): SIGNOFF PASS, 27 passed; own scripts miss on ``clk_core`` skew 87.2 ps and insertion 386.4 ps; record ``signoff.rst``, excerpts ``signoff-j/``, figures ``signoff.csv``
   * - release-1.0
     - release run from an empty build
     - 64
     - +3.8 (func, SS, extracted)
     - 0.0
     - +3.0 (shift, SS)
     - 0
     - 0 (deck)
     - 13,387
     - ``make signoff`` of commit 129c31b from a fresh clone beside the locked files, at 12 threads: SIGNOFF PASS, 28 passed, the same routed database and figures as signoff-j; own scripts miss on ``clk_core`` skew 87.2 ps and insertion 386.4 ps; then ``signoff run --release``: SIGNOFF PASS, 29 passed; record ``release-1.0.rst``, excerpts ``release-1.0/``, figures ``signoff.csv``
   * - tree-11a, tree-11b
     - clock tree
     - 64
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not recorded
     - SLVT clock paths on release-1.0's placement: tree-11a (all four trees) missed the gate on the uplink read clock's lead, tree-11b (``clk_core`` and ``clk_cfg``) passed with 46.5 ps of ``clk_core`` spread and 330.1 ps latest; record ``clock-tree.rst``
   * - release-1.1
     - release run from an empty build
     - 64
     - +9.9 (func, SS, extracted)
     - 0.0
     - +0.5 (func output hold, SS)
     - 0
     - 0 (deck)
     - 13,390
     - ``make signoff`` of commit 492939d from a fresh clone, at 12 threads: ``clk_core`` skew 51.4 ps and insertion 317.5 ps pass; SIGNOFF FAIL, 27 passed, failed ``rtl``, which passed on the same build in two later runs; the scan check could not run (no SLVT gate model, passes with commit ac277d3); ``signoff run --release`` beside it failed only ``record``, against 1.0's figures, and a second one after it passed with 29; record ``release-1.1.rst``, excerpts ``release-1.1/``, figures then in ``signoff.csv``
   * - release-1.1b
     - release run from an empty build
     - 64
     - +9.9 (func, SS, extracted)
     - 0.0
     - +0.5 (func output hold, SS)
     - 0
     - 0 (deck)
     - 13,390
     - ``make signoff`` of commit 9e43901 from a fresh clone, at 12 threads, alone on the machine: the same routed database as release-1.1, ECO routed in one session; SIGNOFF PASS, 28 passed, and every own script passes (``clk_core`` skew 51.4 ps, insertion 317.5 ps, 16 scan chains); then ``signoff run --release``: SIGNOFF PASS, 29 passed; record ``release-1.1b.rst``, excerpts ``release-1.1b/``, figures ``signoff.csv``
   * - eco-a
     - release 1.2 ECO, first patch
     - 64
     - not timed
     - not timed
     - +8.9 (new outputs, FF, lumped)
     - 0
     - 0 (router)
     - not recorded
     - the functional ECO on release-1.1b's ``final.odb`` in the project's build folder, with the patch's decode written with ``inside``: 40 cells, 0 pads, routed to 0 violations in 696 s; stopped because Icarus cannot compile ``inside``; record ``release-1.2.rst``
   * - eco-b
     - release 1.2 ECO
     - 64
     - +9.9 (func, SS, extracted)
     - 0.0
     - +0.6 (func output hold, SS)
     - 0
     - 0 (deck)
     - 13,394
     - the same with the decode as range comparisons: 39 cells, 0 pads, routed to 0 violations in 649 s; ``signoff run`` on the ECO configuration without ``--record``: 30 passed, ``record`` failed for want of recorded figures; record ``release-1.2.rst``
   * - release-1.2
     - release run of the ECO
     - 64
     - +9.9 (func, SS, extracted)
     - 0.0
     - +0.6 (func output hold, SS)
     - 0
     - 0 (deck)
     - 13,394
     - ``make signoff`` of commit f31af15 from a fresh clone, at 12 threads, on a copy of release-1.1b's build folder: the ECO's databases are eco-b's byte for byte; SIGNOFF PASS on both configurations (28 and 30 passed), every own script passes on both databases, 16 scan chains; ``make signoff`` exited with an error when its hold-buffer report raced on a stamp file (fixed in 028cab7, report made again alone); then ``signoff run --release`` on the ECO configuration: SIGNOFF PASS, 31 passed; record ``release-1.2.rst``, excerpts ``release-1.2/``, figures ``signoff.csv``
   * - dev-2.0
     - release 2.0 development run
     - 64
     - +8.2 (func, SS, extracted)
     - 0.0
     - -3.7 (shift, SS, ``scan_in[1]``)
     - 0
     - 0 (deck)
     - 13,691
     - commit 5d4f6e1's flow from synthesis in a build folder of its own at 12 threads, 59 spare clusters and the 16 revision pairs; ``signoff run`` without ``--record``: 26 passed, ``grid`` and ``ir`` failed on the open supply pins of the ``dont_touch`` spares, ``slack`` on one scan input's hold that the ECO timed against another reference register, and ``record`` against release 1.2's figures; the spare check found a row end 25.19 um from a cluster; all four fixed before the release commit; record ``release-2.0.rst``

   * - release-2.0
     - release run of 2.0
     - 64
     - +3.4 (func, SS, extracted)
     - 0.0
     - +2.9 (shift, FF)
     - 0
     - 0 (deck)
     - 13,685
     - ``make signoff`` of commit 3591574 from a fresh clone with an empty build folder, at 12 threads, alone on the machine: 62 spare clusters, tree gates passed, ECO routed in one session; SIGNOFF FAIL, 28 passed, ``clocks`` failed on 3 ``clk_fe`` register clock pins at 63.3 ps at TT (limit 60), now pending; every own script passes (``clk_core`` skew 56.4 ps, insertion 330.9 ps, spare check 24.35 um and 0.43%, thinnest AXI output hold +16.2 ps at FF); ``--release`` stopped unfinished; record ``release-2.0.rst``, excerpts ``release-2.0/``, figures ``signoff.csv``
   * - dev-2.0b
     - ECO trial on release-2.0's routed database
     - 64
     - +3.4 (func, SS, extracted)
     - 0.0
     - not judged in full
     - 0
     - not run
     - 13,687
     - a copy of release-2.0's build folder, the ECO of commit 6861f8c from extraction on, then finish; the ECO split 5 clock gates over 70 ps at SS and routed to 0 violations in 662 s; ``signoff run --only clocks,timing``: clock-pin slew 48.98 ps at TT, every item passed but the void pending row; own clock, hold-buffer, spare and SLVT checks pass; record ``release-2.0b.rst``
   * - release-2.0b
     - second release run of 2.0
     - 64
     - +3.4 (func, SS, extracted)
     - 0.0
     - +2.2 (shift, SS, ``scan_in[0]``)
     - 0
     - 0 (deck)
     - 13,687
     - ``make signoff`` of commit a224892 from a fresh clone with an empty build folder, at 12 threads; placement, tree and routing are release-2.0's byte for byte, the ECO split 5 clock gates; SIGNOFF PASS, 29 passed, clock-pin slew 48.98 ps at TT; every own script passes; ``make signoff`` exited 0; ``--release``: SIGNOFF PASS, 30 passed, ``record`` and ``rtl`` included; record ``release-2.0b.rst``, excerpts ``release-2.0b/``, figures ``signoff.csv``
   * - release-2.1
     - release run of 2.1
     - 64
     - +2.4 (func, SS, extracted)
     - 0.0
     - +4.3 (FF)
     - 0
     - 0 (deck)
     - 13,717
     - ``make signoff`` of a fresh clone of 5a0c584 with an empty build folder, at 12 threads, brought forward to 157199c during the run (testbench, and the repair stage's spare-flop fix after two stops in repair); SIGNOFF PASS, 29 passed; own scripts 1 of 9 failed: ``clk_core`` insertion in shift mode at SS 351.2 ps against 350, pending until release-2.1b; ``make signoff`` exited 2; ``--release`` not taken; record ``release-2.1.rst``, excerpts ``release-2.1/``
   * - release-2.1b
     - second release run of 2.1
     - 64
     - +1.7 (SS, extracted)
     - 0.0
     - +3.5 (worst)
     - 0
     - 0 (deck)
     - 13,624
     - ``make signoff`` of a fresh clone of a1a060a with an empty build folder, at 12 threads, brought forward to 83ee44a (tree stage) and run again from the tree; SIGNOFF PASS, 29 passed; own scripts 0 of 9 failed, ``clk_core`` insertion 333.5 ps func and 337.5 ps shift at SS; ``make signoff`` exited 0; ``--release`` started, not ended when recorded; record ``release-2.1.rst``, excerpts ``release-2.1b/``, figures ``signoff.csv``
   * - release-2.1c
     - third release run of 2.1
     - 64
     - +1.7 (SS, extracted)
     - 0.0
     - +3.5 (worst)
     - 0
     - 0 (deck)
     - 13,624
     - ``make signoff`` of a fresh clone of 99f86d8 (release-2.1b's sources with the bench's loop-equation check) with an empty build folder, at 12 threads; final database byte for byte release-2.1b's; SIGNOFF PASS, 29 passed, same figures; own scripts 0 of 9 failed; ``make signoff`` exited 0; ``--release``: SIGNOFF PASS, 30 passed, ``record`` included; record ``release-2.1.rst``, excerpts ``release-2.1c/``, figures ``signoff.csv``

The records of the runs that decided something are ``synth-size.rst`` (the frame-slot count), ``place.rst`` (placed timing from place-b to place-g), ``clock-tree.rst`` (the trunk, the tree builder's tree and repair one corner a session), ``backend-trial.rst`` (the first tree, repair and routing trial on the earlier placement), ``route.rst`` (route-g), ``closure.rst`` (place-h to eco-j), ``signoff.rst`` (signoff-g to signoff-j), ``release-1.0.rst`` (the changes before the release run, the release run and its release verdict), ``release-1.1.rst`` (the same for the first release run of 1.1), ``release-1.1b.rst`` (the release run that made 1.1) ``release-1.2.rst`` (the functional ECO of release 1.2, eco-a, eco-b and its release run), ``release-2.0.rst`` (dev-2.0 and the first release run of 2.0), ``release-2.0b.rst`` (the cause of its slew miss, dev-2.0b and the second release run), ``metal-2.1.rst`` (the metal-only form of release 2.1 and its release run) and ``release-2.1.rst`` (the defects of 2.0 at the pins, a trial tree and the release runs release-2.1, release-2.1b and release-2.1c).
``place.png`` is the placed picture of release-2.0, drawn from its ``place.def`` by ``flow/place_image.py`` with the spare clusters and revision pairs marked, and ``final.png`` the routed picture of release-2.1b, each with its legend.
``signoff.csv`` holds the main figures of release-2.1b's command run, written by its ``signoff run --record``; release-2.1c's ``--record`` wrote the same figures.
``signoff-j/`` holds excerpts copied from signoff-j's logs: the check lines of the command run (``verdict.txt``, the lock line left out since it names a path outside the project), the own scripts' result lines (``own_checks.txt``), the views check's (``views_check.txt``) and the ECO's timing sessions (``eco_timing.txt``).
``release-1.0/`` holds the same excerpts of the release run, and the release verdict's check lines (``release_verdict.txt``).
``release-1.1/`` holds those of release-1.1, with the tree report (``cts_tree.txt``), the ``--release`` runs beside and after the command run (``release_verdict_parallel.txt``, ``release_verdict.txt``), the ``rtl`` check alone afterwards (``rtl_rerun.txt``) and the scan check at commit ac277d3 (``scan_rerun.txt``).
``release-1.1b/`` holds those of release-1.1b: the command run's check lines (``verdict.txt``), the tree report (``cts_tree.txt``), the ECO's timing sessions (``eco_timing.txt``), the own scripts' result lines (``own_checks.txt``) and the ``--release`` run's check lines (``release_verdict.txt``).
``release-1.2/`` holds those of release-1.2: the check lines of both command runs (``verdict.txt``, ``verdict_eco.txt``), the ECO's edit and repair reports (``eco_edit.txt``, ``eco_repair.txt``), the route session's net list before routing (``route_list.txt``), the rerouted nets (``rerouted.txt``), the timing sessions on both databases (``eco_timing.txt``), the output slack table (``port_hold.txt``), the own scripts' result lines on both databases (``own_checks.txt``) and the ``--release`` run's check lines on the ECO configuration (``release_verdict_eco.txt``).
``release-2.0/`` holds those of release-2.0: the command run's check lines (``verdict.txt``), the spare step's report (``spares.txt``), the tree report (``cts_tree.txt``), the ECO's timing and route sessions (``eco_timing.txt``), the own scripts' result lines (``own_checks.txt``) and the ``s_axi_*`` output slack beside release 1.2's (``port_table.txt``).
``release-2.0b/`` holds those of release-2.0b: the command run's check lines (``verdict.txt``), the ECO's gate split, pads, route session and timing sessions (``eco.txt``), the own scripts' result lines (``own_checks.txt``), the ``s_axi_*`` output slack beside release 1.2's (``port_table.txt``) and the ``--release`` run's check lines (``release_verdict.txt``).
``release-2.1/`` holds those of release-2.1: the command run's check lines (``verdict.txt``), the tree gate, repair, route and ECO lines (``layout.txt``), the own scripts' result lines (``own_checks.txt``) and the ``s_axi_*`` output slack beside release 1.2's (``port_table.txt``).
``release-2.1b/`` holds those of release-2.1b: the command run's check lines (``verdict.txt``), the tree gate, repair, route and ECO lines (``layout.txt``), the own scripts' result lines (``own_checks.txt``) and the ``s_axi_*`` output slack beside release 1.2's (``port_table.txt``).
``release-2.1c/`` holds those of release-2.1c: the command run's check lines (``verdict.txt``), the tree gate, repair, route and ECO lines of the stage logs (``layout.txt``), the own scripts', views check's and hold-buffer report's result lines (``own_checks.txt``) and the ``--release`` run's check lines (``release.txt``).
