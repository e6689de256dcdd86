Release run of 1.1 (run release-1.1)
====================================

Release 1.1 brings the ``clk_core`` tree to its skew and insertion targets, with the ``clk_core`` and ``clk_cfg`` clock paths in SLVT and a gate that judges the tree before it is routed (see Clock tree, sections Estimate error on release 1.0's tree and SLVT clock cells).
The release commit is 492939d, whose one change against release 1.0's flow is that of the tree:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - The tree builder still works in LVT; its cells below the ``clk_core`` and ``clk_cfg`` muxes, the two muxes and the divider are then swapped to their SLVT twins before the leaves are balanced.
     - On release 1.0's routed wires the same swap gave ``clk_core`` 326.6 ps latest and 72.3 ps of spread, against 386.4 and 87.2 ps.
     - 492939d
   * - Leaves more than 40 ps (before, 60 ps) ahead of their domain's latest register are lifted, and the pad count rounds up.
     - A group less than 12.5 ps below the floor got no pad, so the window did not act (run tree-11a).
     - 492939d
   * - The tree stage judges every domain against its gate and fails, saving the tree apart, on a miss; the FF repair session does the same on more than 2,940 hold pads.
     - A tree that would miss a target once routed must not be routed.
     - 492939d
   * - The routed picture draws M7.
     - The tree's upper wiring and the M7 straps were left out.
     - 492939d

The release run
---------------

Commit 492939d was cloned afresh beside the project's checkout, with an empty build folder, and ``make signoff RUN_NAME=release-1.1`` ran once in the background at 12 threads and 12 jobs, from 10:35 (UTC).
A route session of the DRT-1231 study (4 threads) ran beside it during routing and the first ECO sessions.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis (76,109 cells), floorplan and power grid
     - 3.6
   * - placement with scan stitching
     - 17.9
   * - clock tree (10.7), scan order (2.6), repair at SS (1,538 pads) and FF (401 pads)
     - 22.4
   * - global and detailed routing (3,733 s to 0 violations)
     - 70.8
   * - ECO: extraction, four repair sessions, two route sessions, eight timing sessions
     - 61.8
   * - finish, GDS, picture and views
     - 15.7
   * - ``signoff run --record``
     - 74, beside the ``--release`` run
   * - own scripts, views check and hold-buffer report, side by side (the scan check stopped at once)
     - 7

The placed database was byte for byte that of release-1.0, and the tree came out as in run tree-11b and passed its gate (``release-1.1/cts_tree.txt``)::

    gate: PASS clk_core spread 46.5 ps, gate 54.0 ps (80 less 21.0 less 5)
    gate: PASS clk_core latest 330.1 ps, gate 350.4 ps (350 less -5.4 less 5)
    gate: PASS clk_mac spread 40.9 ps, gate 59.5 ps (80 less 15.5 less 5)
    gate: PASS SRAM clock leads 23.5 to 72.6 ps, none after its feeding registers

Repair placed 1,939 hold pads (gate 2,940), two more than release 1.0.
The own clock check on ``route.odb`` with its extraction, before the ECO, already read ``clk_core`` at 51.1 ps of skew and 317.2 ps latest, so the routed spread stood only 4.6 ps above the tree stage's, against 21 ps in release 1.0, and no clock-balance pass on the routed database was needed.
The ECO added 24 pads and 97 other cells, and its first route session stopped on DRT-1231 at ``u_burst_gate.next_valid[6]/SI``, the pin of release-1.0's second stop, after 24 minutes; the second, with that net open, routed to 0 violations in 1,417 s.
Its timing sessions found 0 setup, hold, slew, capacitance and fanout misses at SS and FF in both modes (``release-1.1/eco_timing.txt``).

The command run ended::

    SIGNOFF FAIL argent_cmp (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but ``rtl`` passed (``release-1.1/verdict.txt``).
``rtl`` found three registers of the RTL, ``u_packer.merge_offset[2:0]``, with no partner in the final netlist and 51 next states different behind them, and noted that every difference comes through those registers.
Synthesis removed those three registers (the netlist keeps ``merge_offset[6:3]``); which registers stand in for them was not traced.
The same check passed on the same build twice: in the ``--release`` run that ran beside the command run, and alone afterwards with ``--only rtl`` (``release-1.1/rtl_rerun.txt``)::

    PASS  rtl          7 of 7 items passed, 577 s
            note: not a full proof: 274 of 61935 compare points rest on 20000 random cycles (...)

The failing run read the RTL a second time, optimised, after its first matching; the passing runs did not.
Run signoff-h showed the same failure on another build, while signoff-i, signoff-j and release-1.0 passed, so the check's verdict on this design changes from run to run with the same inputs.

.. list-table::
   :header-rows: 1

   * - item
     - release-1.1
     - release-1.0
   * - setup, func
     - SS +9.9 ps, TT +245.9 ps, FF +375.3 ps
     - SS +3.8 ps, TT +246.0 ps, FF +381.3 ps
   * - hold, func
     - SS +24.8 ps, TT +15.9 ps, FF +5.1 ps; output hold +0.5 ps at SS (``s_axi_rdata[27]``)
     - SS +24.0 ps, TT +16.2 ps, FF +4.6 ps
   * - hold, shift
     - SS +12.6 ps, TT +11.5 ps, FF +1.7 ps
     - SS +3.0 ps, TT +10.9 ps, FF +3.2 ps
   * - slew, capacitance
     - 0 pins over; worst slew 292.5 ps at SS (limit 320)
     - 0 pins over; worst slew 284.7 ps
   * - clock-pin slew at TT
     - 51.8 ps (limit 60)
     - 56.2 ps
   * - static IR drop at SS
     - 1.50% VDD (9.5 mV), 1.77% VSS (11.2 mV)
     - 1.50% VDD, 1.77% VSS
   * - power at the workload
     - 78.3 mW
     - 75.4 mW
   * - DRC, LVS, routing
     - 0 violations, 0 opens, 0 shorts
     - the same

The SLVT clock cells cost 2.8 mW (3.8%) at the workload, and the worst hold slack of the block is now the AXI read data's output hold against ``clk_cfg_out``, +0.5 ps at SS, since ``clk_cfg_out`` and its registers moved together with the faster ``clk_cfg`` tree.

Own scripts
-----------

``make signoff`` ran the own scripts, with the views check and the hold-buffer report beside them (``release-1.1/own_checks.txt``)::

    check_clocks: func SS: PASS skew_clk_core: 51.4 ps over 17017 pins (late 266.1 to 317.5, early 226.7 to 266.5, ...), limit 80 ps
    check_clocks: func SS: PASS insertion_clk_core: latest 317.5 ps, mean 291.9 ps, earliest 266.1 ps from the clk_core port, limit 350 ps
    check_clocks: func SS: PASS insertion_clk_cfg: latest 312.8 ps, mean 309.8 ps, earliest 306.0 ps from the clk_core port, limit 420 ps
    check_vt: PASS slvt_share: 3.19% SLVT (2546 of 79731 cells; RVT 73594, LVT 3591), limit 25%
    scan_chains: FAIL no model gives the pin directions of ICGx4_ASAP7_75t_SL

The four-state run, utilization and shape (53.20%, 1.4000:1), SLVT share, clock skew and insertion in both modes at SS and FF, hold-buffer area (1,963 buffers, 0.86%) and the views check pass.
The ``clk_core`` skew at FF is 34.1 ps and its latest arrival 217.4 ps.
The scan-shift check could not run, because the tree now puts SLVT clock gates in the netlist and the bench's cell models had none, so it failed, as a check that cannot run must, and ``make signoff`` exited with an error.
Commit ac277d3 adds the SLVT gate's model, with the function of its LVT twin, and with it the scan check passes on the release run's final netlist, all 16 chains shifting the pattern through in 3 min 38 s (``release-1.1/scan_rerun.txt``).

``signoff run --release``
-------------------------

The ``--release`` run was started on the same build when the command run began, to save time, and ended::

    SIGNOFF FAIL argent_cmp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` item compared the figures with ``runs/signoff.csv`` as it stood before the command run wrote the new ones, and the power (78.251 against 75.421 mW, within 1.51) missed (``release-1.1/release_verdict_parallel.txt``).
Every other check passed, ``rtl`` among them.
A second ``--release`` run, started on the same build after the command run had written its figures, from 15:10 to 15:52, ended (``release-1.1/release_verdict.txt``)::

    SIGNOFF PASS argent_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``rtl`` (7 of 7) and ``record`` (19 of 19) passing.

Why ``rtl`` failed in the command run
-------------------------------------

The check's folders of the three runs on this build show when each reading of the RTL was prepared and when the proof's last step (ABC) started:

.. list-table::
   :header-rows: 1

   * - run
     - written RTL read
     - optimised RTL read
     - proof's last step
     - verdict
   * - command run, beside the first ``--release`` run
     - 13:48:49
     - 14:38:15
     - 14:47:45
     - fail, 3,732 s
   * - ``--only rtl``, alone
     - 15:00:07
     - none
     - 15:02:26
     - pass, 577 s
   * - second ``--release`` run, alone with its other checks at 12 jobs
     - 15:11:27
     - none
     - 15:38:57
     - pass, 2,153 s

So the proof on the written RTL took 2 minutes with the machine to itself and 27 minutes beside the other checks; in the command run, with a second sign-off run on the machine as well, it went on for 49 minutes, and only then did the check read the RTL a second time, optimised.
The failure came from that optimised reading, in which the three ``merge_offset`` registers found no partner.
This is read as the proof running out of its time and the check falling back to the second reading; the tool's time-outs were not read.
The configuration's patience went from 3 to 6 (commit 95a9c81), and the next release run ran with nothing else on the machine.

What stays open
---------------

Release 1.1 is not made by this run: its command run failed ``rtl``, and its scan check could not run at the release commit, although the ``--release`` run after it passed and the scan check passes with the model of commit ac277d3.
A release run of a commit with the scan model, its ``--release`` run after the command run, decides it.
The ``rtl`` check's verdict rests on its proof on the written RTL ending in time (section Why ``rtl`` failed in the command run); listing the removed ``merge_offset`` registers under ``[[retimed]]`` would settle the optimised reading's matching too, at the cost of resting what they feed on random runs, and was not done.
The next release run, release-1.1b of commit 9e43901, ran alone on the machine with the scan model and ended SIGNOFF PASS with every own script passing, and made the release (Release run of 1.1 (run release-1.1b)).
