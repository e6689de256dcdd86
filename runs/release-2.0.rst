Release 2.0: the ECO-ready base
===============================

Release 2.0 takes release 1.2's SLVERR responses into the RTL, adds the read-only ``REVISION`` register at 0x018, whose 16 bits each come from one of a pair of tie cells, and designs spare-cell clusters in at placement, so that a later fix can be made on metal layers alone (specification, sections RTL freeze and Readiness for metal-only changes).
It is built from synthesis on release 1.1's outline, pins, macro places, power grid, constraints, clock-tree plan and tree gate.
A development run, dev-2.0, was made in a build folder of its own, and the release run, release-2.0, in a fresh clone.

The release run
---------------

Commit 3591574 was cloned afresh beside the project's checkout with an empty build folder, and ``make signoff RUN_NAME=release-2.0`` ran once at 12 threads and 12 jobs, from 05:49 to 08:48 (UTC).
The run script then started ``signoff run signoff/argent_cmp.toml --release -j 12`` on the same build at 08:48, and it was stopped within a minute, since the command run had already failed ``clocks`` on this database and the release bars could not pass; so no ``--release`` verdict exists for release 2.0.
Nothing else ran on the machine but reads of the logs and, during the tree and repair stages, the spare check and its bad copies on the run's placed database (about 1.5 minutes of one core), and, during the own scripts, one timing session at SS that read the net of the slew miss below.
The stage times come from the times at which each stage's log was last written.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis (76,273 cells), floorplan and power grid
     - 3.1
   * - placement with the spare step (about 3.4 minutes of it) and scan stitching
     - 22.2
   * - clock tree (6.5), scan order (1.5), repair at SS (966 pads) and FF (390 pads)
     - 13.4
   * - global and detailed routing
     - 38.6
   * - ECO: extraction, four repair sessions, one route session (925 s), eight timing sessions
     - 29.3
   * - finish, GDS, picture and views
     - 13.2
   * - ``signoff run --record``
     - 44.1
   * - own scripts, views check and hold-buffer report, side by side
     - 15.1


Spare cells and revision pairs
------------------------------

The placement step reported (``release-2.0/spares.txt``)::

    spares: 16 revision pairs placed and held
    spares: 20026 registers with a functional domain
    spares: 7105 sample points of the standard-cell area
    spares: 24 clusters on the lattice
    spares: 59 clusters cover the 2 um samples
    spares: 3 clusters added at row ends, farthest point 24.2 um from a cluster centre
    spares: 62 clusters placed and held, 0.43% of the standard-cell area

The spare check on ``final.odb`` in ``make checks`` found every spare and revision cell where ``place.def`` has it, FIRM and of its own master::

    check_spares: largest Manhattan distance from the standard-cell area to a full cluster: 24.35 um at (140.00 166.00), limit 25 um
    check_spares: spare cells and their ties: 121.13 um2, 0.428% of 28322.4 um2 of rows, limit 2%
    check_spares: clock power of the 124 spare flops at TT in functional mode, the flops alone without wire parasitics: 112.60 uW at clock-pin slews up to 12 ps
    check_spares: PASS every spare cell and revision pair (report build/checks/spares.rpt)

The spare flops split as 108 on ``clk_core``, 10 on ``clk_mac``, 4 on ``clk_fe`` and 2 on ``clk_cfg``, and sit in 15 of the 16 chains.
Each revision pair stands 0.16 um apart, centre to centre, beside the CSR read logic, and the ties read 0x0200 (``release-2.0/spares.txt``).
The 124 spare flops' clock pins take 112.6 uW at TT by the check's estimate, without the tree buffers that drive them, against 78.4 mW for the block at the workload.


Placement took 22 minutes against 10 in release-1.1b: global placement alone 13.7 minutes against 9.5 in dev-2.0 on the same inputs, which was not looked into, and the spare step 3.4.
The tree passed every gate of the tree stage (``release-2.0/cts_tree.txt``)::

    cts: gate: PASS clk_core spread 43.0 ps, gate 54.0 ps (80 less 21.0 less 5)
    cts: gate: PASS clk_core latest 341.4 ps, gate 350.4 ps (350 less -5.4 less 5)
    cts: gate: PASS clk_cfg latest 335.7 ps (at most 420), mean +13.9 ps from the clk_core mean (within 40)
    cts: gate: PASS clk_fe spread 38.0 ps, gate 76.0 ps (80 less -1.0 less 5)
    cts: clk_fe register clock pins: worst slew 68.3 ps
    repair: gate: PASS 1356 hold pads after both corners, gate 2940

The ECO added 39 pads and 122 other cells, among them 88 buffers that split 11 wide nets, and its route session opened 222 nets on them and 36 nets cut on their own pins and routed to 0 violations in 925 s, in one session with no DRT-1231 stop.
With the parasitics read before the constraints, its shift session at SS found 5 endpoints under the 4 ps margin (worst -6.2 ps) and padded them, where dev-2.0's found 2.
Its timing sessions found 0 setup, hold, slew, capacitance and fanout misses at SS and FF in both modes (``release-2.0/eco_timing.txt``).

The command run ended (``release-2.0/verdict.txt``)::

    PASS  slack        45 of 45 items passed, 1188 s
    PASS  equiv        6 of 6 items passed, 1305 s
    PASS  rtl          7 of 7 items passed, 2010 s
    FAIL  clocks       14 of 16 items passed, 2401 s
            fail slew/func/TT: 63.275 ps (at most 60), u_ingress.g_tag_row[32].tag[4]$_DFF_P_/CLK; 3 of 20167 pins over
            fail slew/shift/TT: 63.275 ps (at most 60), u_ingress.g_tag_row[32].tag[4]$_DFF_P_/CLK; 3 of 20167 pins over
    SIGNOFF FAIL argent_cmp (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

So ``make signoff`` exited with an error, and release 2.0 is not signed off: release 1.2 stays the release.

Why the clock-pin slew missed
-----------------------------

The three pins are registers of one ingress tag row, on the net of the clock-gate clone ``u_ingress.g_tag_row[32].u_row_gate.u_icg_clone_1`` (``ICGx4_ASAP7_75t_L``).
A session at SS with the command's parasitics read the net as 14 registers spread over about 20 x 14 um, with 12.9 fF of wire and 4.5 to 6.3 fF of pins, 68.4 ps of slew on the gate's own output and 68 to 81 ps at its registers, the far ones at ``tag[4]``, ``tag[3]`` and ``tag[1]``.
The tree stage had reported the ``clk_fe`` register pins at 68.3 ps with placement parasitics at SS, as in every release since 1.1, and dev-2.0 read the same pin at 59.3 ps at TT, within the limit by 0.7 ps; the release run's routing differs from dev-2.0's around the spare cells' supply pins, and that was enough to cross the limit.
The cause is the gate clones' span: a clone serves up to 16 registers within 40 um, and a tag row's registers lie in a long strip.
The fix belongs to the tree stage, a tighter span or a second clone for such rows, and needs a run from the tree stage on, about 2 h 40 min with the sign-off, which did not fit before the release had to be recorded.
The miss stands in ``signoff/pending`` with its best figure and cause.
The fix that was made in the end is in the ECO stage, not the tree stage, since a closer look found the cause in the routed wire of that one net (run records, Release 2.0, second release run).

Figures beside release 1.2
--------------------------

.. list-table::
   :header-rows: 1

   * - item
     - release-2.0
     - release-1.2
   * - setup, func
     - SS +3.4 ps, TT +245.7 ps, FF +349.7 ps
     - SS +9.9 ps, TT +245.9 ps, FF +375.0 ps
   * - hold, func
     - SS +24.7 ps, TT +14.4 ps, FF +4.2 ps; output hold +28.8 ps at SS, +16.2 ps at FF (``s_axi_rdata[16]``)
     - SS +0.6 ps, TT +2.2 ps, FF +3.2 ps, the worst the output hold of ``s_axi_rdata[27]``
   * - hold, shift
     - SS +4.4 ps, TT +8.2 ps, FF +2.9 ps
     - SS +8.6 ps, TT +12.6 ps, FF +1.8 ps
   * - slew, capacitance
     - 0 pins over; worst slew 285.4 ps at SS (limit 320)
     - 0 pins over
   * - clock-pin slew at TT
     - 63.3 ps on 3 of 20,167 pins (limit 60), not met
     - 51.8 ps
   * - static IR drop at SS
     - 1.50% VDD (9.5 mV), 1.77% VSS (11.2 mV)
     - 1.77% on the worse rail
   * - power at the workload
     - 78.4 mW
     - 78.3 mW
   * - cell area, synthesis cells
     - 13,685 um2, 76,273 cells after synthesis
     - 13,394 um2
   * - DRC, LVS, routing
     - 0 violations, 0 opens, 0 shorts, 0 nets above M7
     - the same
   * - bench, mutants, coverage, faults
     - 18 of 18; 28 of 30 and 17 of 20; 98.9% lines, 98.2% branches; 7 of 7
     - 18 of 18; 28 of 30 and 17 of 20; 98.9%, 98.2%; 6 of 6 on the ECO configuration

Own scripts
-----------

``make signoff`` ran the own scripts, with the views check and the hold-buffer report beside them, and every one passed: ``checks: 0 of 9 failed`` (``release-2.0/own_checks.txt``)::

    check_area: PASS utilization: 53.27% = (12643.3 um2 cells + 7537.4 um2 macros) / 37887.1 um2 core, target 53.0% within 0.5 points
    check_vt: PASS slvt_share: 3.20% SLVT (2579 of 80476 cells; RVT 73682, LVT 4215), limit 25%
    check_clocks: func SS: PASS skew_clk_core: 56.4 ps over 17125 pins (late 274.5 to 330.9, ...), limit 80 ps
    check_clocks: func SS: PASS insertion_clk_core: latest 330.9 ps, mean 299.5 ps, earliest 274.5 ps from the clk_core port, limit 350 ps
    check_clocks: func SS: PASS insertion_clk_cfg: latest 314.5 ps, mean 309.5 ps, earliest 305.5 ps from the clk_core port, limit 420 ps
    check_hold_buffers: func SS: PASS hold_buffer_area: 1395 buffers, 81.36 um2, 0.59% of 13685.2 um2 standard-cell area, limit under 9%
    port_table: 41 outputs, 39 timed for hold, thinnest hold s_axi_rdata[16] 16.18 ps, 0 misses
    views_check: PASS

``clk_cfg`` stands 10.0 ps after the ``clk_core`` mean (limit 40 ps), and the skews at SS are 9.0 ps on ``clk_cfg``, 38.3 ps on ``clk_fe`` and 43.3 ps on ``clk_mac``.
The own clock check has no clock-pin slew limit to judge (its ``clock_slew`` item reads N/A, since no constraint sets one), so the miss above is the signoff command's alone.
The hold buffers are 1,395 (0.59% of the cell area, 930 spare cells counted among the cells and none a hold buffer); the functional mode needs 40 at SS and 239 at FF, the shift mode 914 at SS and 1,059 at FF.
The thinnest ``s_axi_*`` output hold is ``s_axi_rdata[16]`` at +28.8 ps at SS and +16.2 ps at FF; ``s_axi_rdata[27]``, +0.57 ps in release 1.2, is no longer the thinnest (``release-2.0/port_table.txt``).
The scan check shifted the pattern through all 16 chains, and both four-state runs passed.
The hold-buffer report was written as the document Hold buffers; it names commit 3591574 with uncommitted changes, since the command run's ``--record`` had rewritten ``runs/signoff.csv`` in the clone before it.

What failed on the way
----------------------

The development run, dev-2.0, built commit 5d4f6e1's flow from synthesis at 12 threads (placement at 8) in a build folder of its own, then ran the signoff command without ``--record`` and the own scripts on its database.
It found four faults, each fixed at its cause before the release commit.

.. list-table::
   :header-rows: 1

   * - found
     - cause
     - fix
     - commit
   * - The spare check found a row end in the channel between banks 0 and 1, at (157.09, 81.81) um, 25.19 um from the nearest cluster, where the placement step had reported 22.9 um.
     - The step sampled the rows every 2 um, which can miss a row end by 2 um in each direction.
     - The step checks every row again at 1 um steps and at both ends of each segment, and puts one more cluster beside any point farther than 24.3 um. Three clusters were added, 62 in all, and the farthest point fell to 24.35 um by the check's own count.
     - c5b8026
   * - ``grid`` failed on 1,598 supply pins on no net, and ``ir`` could not count their current: the pins of every spare gate, spare tie and revision tie.
     - ``global_connect`` leaves ``dont_touch`` cells alone.
     - The spare step joins those cells' supply pins to VDD and VSS itself, before a spare is made ``dont_touch`` and, for the revision ties, with ``dont_touch`` lifted for the moment.
     - 3591574
   * - ``slack`` failed on one hold path in shift mode at SS, ``scan_in[1]`` to the first flop of chain 1, by 3.7 ps, which the ECO's own timing had at +10.2 ps.
     - The port budgets take their reference register from the tree's arrivals when the constraints are read. The signoff command reads the parasitics first; the ECO read them after, so it chose another register, 14 ps later. A session of the ECO's set-up read -3.73 ps at that pin once the parasitics came first.
     - The ECO's timing sessions and the AXI output check read the parasitics before the constraints.
     - 3591574
   * - The SLVT and hold-buffer checks' bad copies stopped with ODB-0368 and RSZ-3017.
     - Their planting scripts tried to swap a ``dont_touch`` spare gate and to pad a spare flop's ``D`` on its ``dont_touch`` tie net.
     - Both scripts skip ``dont_touch`` cells and spare pins.
     - c5b8026

The first placement attempt stopped in the spare step on a floating-point loop bound, and a trial of the step on the power-grid database stopped on ODB-0373, a connection to a tie net already made ``dont_touch``; both were fixed before any result was read.
A restart of dev-2.0 under another build path rebuilt its floorplan, since the stamps hold the paths of the Liberty copies; its later stages stayed up to date, as the floorplan's content was the same.

Everything else of dev-2.0 passed, on its placement of 59 clusters: ``equiv``, ``rtl``, ``gatesim``, ``lvs``, ``drc``, ``crossings``, ``clocks``, ``electrical``, ``power`` (78.4 mW), the bench, mutants, coverage and the seven faults, setup +8.2 ps at SS, the four-state runs, the 16 scan chains, clock skew and insertion in both modes, the SLVT share (3.21%) and the hold buffers (0.67%, 885 spares counted among the cells).
Its tree passed every gate of the tree stage (``clk_core`` spread 45.8 ps against a gate of 54.0 ps, latest 341.4 ps against 350.4 ps), and its ECO added 27 pads and 132 other cells and routed them in one session with 0 violations in 742 s.
``record`` failed only against release 1.2's figures, as expected of a new layout (cell area 13,691 against 13,390 um2, wire length 583,080 against 569,500 um).

What stays open
---------------

The clock-pin slew of three ``clk_fe`` registers (63.3 ps at TT against 60 ps) is open, in ``signoff/pending``, so release 2.0 is not signed off and release 1.2 stays the release.
No ``--release`` verdict was taken.
Everything else of release 2.0's targets passed in this run.
CI was run from a fresh clone with an empty home at commit 40150d1, before the spare step's supply connection and the ECO's reading order changed (12 passed, 0 failed in 1,603 s, with dev-2.0 routing on the machine); the spare check and its bad copies were run again on this run's placed database and passed.
