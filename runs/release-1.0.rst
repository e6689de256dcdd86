Release run of 1.0 (run release-1.0)
====================================

Release 1.0 is made with the two ``clk_core`` tree targets open, after three recorded tree structures (see Clock tree of the routed block).
The changes below went into the release commit, 129c31b, each for a fault or gap found in run signoff-j or while making these changes.

Changes before the release run
------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - The ECO's route session calls the router once. A stop on DRT-1231 lists the nets of the pins without access point and ends the session, and the stage's next session (three at most) routes with those nets open.
     - In signoff-j the second and third router calls in one session ended with 542 violations after 3,553 s, and only a new session routed clean.
     - 63ee719
   * - The ECO counts slew, capacitance and fanout misses with ``count_limit_misses`` in ``flow/eco_limits.tcl``, which stops the stage on any line that it cannot read. ``tests/eco_limits_bad.sh`` has STA write a real report of a two-inverter case (4 slew, 1 capacitance and 1 fanout miss), expects those counts, and expects a failure on a stray line and on a missing report.
     - The count had not been seen to fail. The new test showed that the old parser stopped on a real fanout line, which carries no slack figure, so a fanout miss would have stopped the stage instead of being counted.
     - 63ee719
   * - ``check_clocks`` prints ``clock_slew`` as N/A while no ``set_max_transition -clock_path`` is set, and still measures every tree pin once a limit is set. ``tests/check_clocks_bad.sh`` shows it N/A with the project's constraints and failing with ``tests/cases/clock_slew_limit.sdc`` (5 ps) on a built tree.
     - It printed PASS although it measured nothing.
     - e35b9ed
   * - Every line that ``check_clocks`` and ``check_hold_buffers`` print names its mode and corner (``func SS:``), the four sessions of each run side by side, and ``make signoff`` runs the views check and the hold-buffer report beside ``make checks``.
     - The excerpt of signoff-j repeated ``skew_clk_core`` four times with no label, and the own scripts took about 50 minutes in a row. The clock check of signoff-j's database took 4 min 33 s side by side.
     - e35b9ed
   * - The hold-buffer check takes a buffer's domains from the worst hold path to the pin that it pads, and its bad-input test expects the 20 buffers that it plants on ``clk_core`` to ``clk_cfg`` paths in that class.
     - The check had taken them from the driver in front of the buffer, mostly a gate, so the class stayed empty (0 of the 20 planted, and 0 in signoff-j's report).
     - 6c74d1a
   * - The routed and placed pictures carry their colour legend inside the image, and the placed picture reads the kit's SLVT LEF.
     - A caption is not a legend, and the placed picture drew SLVT cells as empty boxes (45 SLVT cells of signoff-j's placement drawn, none before).
     - ca61737
   * - The four-state and scan-shift benches, their cell models and the fault-planting scripts of the bad-input tests, which were here-documents, stand in ``tests/cases/``.
     - The requirements keep the test inputs that the project writes there. Each bad-input test was run again on signoff-j's databases and printed the same lines.
     - 02bfe1b
   * - CI synthesizes alone, then runs the bench beside placement, and runs the ECO limit-count test.
     - CI took 1,956 s at the last landing, over its 30-minute aim, and a fresh-clone CI run had taken about 7 minutes to synthesize beside the bench against 2 alone.
     - 7a1f337
   * - The backend stages run at 12 threads and the command run at 12 jobs.
     - The release run is the machine's only load.
     - d10b911

The release run
---------------

Commit 129c31b was cloned afresh beside the project's checkout, so that the locked files were in reach, with an empty build folder, and ``make signoff RUN_NAME=release-1.0`` ran once in the background at 12 threads and 12 jobs, from 01:42 to 06:21 (UTC).
Each stage ran once from empty.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis (76,109 cells), floorplan and power grid
     - 4.1
   * - placement with scan stitching (beside a CI run for the first 20 minutes)
     - 23.6
   * - clock tree, scan order, repair at SS (1,087 pads) and FF (850 pads)
     - 28.3
   * - global and detailed routing (3,523 s to 0 violations)
     - 68.6
   * - ECO: extraction, four repair sessions, three route sessions, eight timing sessions
     - 75.2
   * - finish, GDS, picture and views
     - 15.1
   * - ``signoff run --record``
     - about 50
   * - own scripts, views check and hold-buffer report, side by side
     - 14

The tree came out as in signoff-j, ``clk_core`` at 325.3 to 391.8 ps with placement parasitics.
The ECO split the same 5 nets among 36 buffers and added 23 pads and 49 buffers of ``repair_design``.
Its first route session stopped on DRT-1231 at ``u_reorder.g_slot[55].entry_frame_seq[3]/SE`` after 12 minutes, its second, with that net open, at ``u_burst_gate.next_valid[6]/SI`` after 22 minutes, and its third, with both open, routed to 0 violations in 1,525 s, the same two pins as in signoff-j.
Without the calls within a session the ECO took 75 minutes against about 100 in signoff-j.
The timing sessions after the ECO found 0 setup, hold, slew, capacitance and fanout misses at SS and FF in both modes (``release-1.0/eco_timing.txt``).

The routed database is the same as signoff-j's: ``route.odb`` and ``final.v`` are byte for byte equal, the final DEF differs in no line apart from its header, and every figure of the command run and of ``runs/signoff.csv`` equals signoff-j's.
So the flow repeats exactly at 12 threads as at 10.

The command run ended::

    SIGNOFF PASS argent_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed inside the run, since the clone stood beside the locked files.
The check lines are in ``release-1.0/verdict.txt``.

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
     - 0 pins over at every corner in both modes; worst slew 284.7 ps at SS (limit 320)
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

``make signoff`` then ran the own scripts, with the views check and the hold-buffer report beside them, in 14 minutes (``release-1.0/own_checks.txt``, ``release-1.0/views_check.txt``).
The four-state run, scan shift (16 chains of 643 to 1,328 flops), utilization and shape (53.20%, 1.4000:1), SLVT share (0.51%) and hold-buffer area (1,960 buffers, 0.85%) pass, and ``clock_slew`` is not applicable, since no clock-path slew limit is set.
``check_clocks`` misses on ``clk_core``, as in signoff-j::

    check_clocks: func SS: FAIL skew_clk_core: 87.2 ps over 17017 pins (late 299.2 to 386.4, early 255.0 to 324.1, ...), limit 80 ps
    check_clocks: func SS: FAIL insertion_clk_core: latest 386.4 ps, mean 352.7 ps, earliest 299.2 ps from the clk_core port, limit 350 ps
    check_clocks: shift SS: FAIL skew_clk_core: 87.2 ps over 17017 pins (late 339.4 to 426.6, early 290.0 to 359.0, ...), limit 80 ps
    checks: 1 of 6 failed

so ``make signoff`` exited with status 2, as written.
The views check passes: 566 signal and 2 supply pins agree in every view, all 270 feed points reach the top's M9, and the model's port slacks agree with the block's own within 0.003 ps at inputs and 1.77 ps at outputs.
The hold-buffer check now classes 5 buffers as core-to-cfg in each mode and corner, where signoff-j's report, from the check before commit 6c74d1a, classed none.
The document Hold buffers was written again on the same database at commit b085d2c, which changes only the report's sentence on how buffers are classed; its figures are those of the run.

The release verdict
-------------------

``signoff run signoff/argent_cmp.toml --release`` then ran on the same build at 12 jobs, with an output folder of its own, from 06:07 to 06:54 (UTC), beside the own scripts for their first 14 minutes.
It ended::

    SIGNOFF PASS argent_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run, and it exited with status 0 (``release-1.0/release_verdict.txt``).
``record`` passed with 19 of 19 items, against the ``runs/signoff.csv`` that the command run of ``make signoff`` had just written, and ``lock`` passed again.
It did not report the two rows of ``signoff/pending`` as open; they name targets of the project's own scripts, which the command does not measure. The rows stay as they are, and the two misses stand in the own scripts alone.
The release is therefore made with SIGNOFF PASS under the release bars and two open own-script targets, and the block is not signed off while they miss.
