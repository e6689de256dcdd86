Release 2.0, second release run: clock gates split in the ECO
=============================================================

The first release run of 2.0, release-2.0, missed one target: three ``clk_fe`` registers of one ingress tag row had 63.3 ps of clock-pin slew at TT against the 60 ps limit (run records, Release 2.0).
This record gives the cause as it was found on that run's database, a tree-stage fix that was tried and rejected, the ECO-stage fix that was kept, its trial on release-2.0's routed database (dev-2.0b), and the second release run, release-2.0b.

Why one net missed
------------------

Timing sessions on release-2.0's final database with the signoff command's TT parasitics read the register clock pins of every gate and buffer.
The clone ``u_ingress.g_tag_row[32].u_row_gate.u_icg_clone_1`` stood alone at 63.3 ps; the next nets were a ``clk_core`` leaf at 50.3 ps and tag-row and burst-gate nets at 45 to 50 ps.
The net is no larger than its neighbours: 14 registers over about 20 x 16 um, 12.9 fF of wire and 46 ps of slew at the gate's own output, with M2, M3 and M4 lengths like theirs.
Walking the net's resistance in the SPEF from the gate's output to each register, the router had chained the registers on its west side on a path of 2.0 kohm, where the gates of the same size beside it reach theirs through 0.6 to 1.0 kohm.

The tree stage's estimate, at SS with placement parasitics on ``cts_tree.odb``, did not single the net out: it read 63.2 ps there, fourteenth of the gates, with the worst at 68.3 ps (tag row 36), and the nets estimated at 61 to 68 ps routed at 45 to 50 ps at TT.
Seventy-two gate nets were estimated above 55 ps, all driven by clock gates (49 tag rows, 22 burst-gate channels and one packer gate).
So the miss is a property of the routed wire, and a fix judged with placement parasitics can only add margin everywhere.

The routed parasitics do single it out.
A session at SS with the ECO's own parasitics of release-2.0's ``route.odb`` read the gate's worst register clock pin at 80.8 ps, the next four gates at 71.8 to 73.5 ps and every other gate at 69.9 ps or less.
The net's ratio of TT to SS slew, 63.3 to 80.8 ps (0.78), is the highest among the gates, since its slew comes more from the wire and less from the gate; two of the next four, tag rows 36 and 32, read 50.1 and 49.4 ps at TT (0.68).

The tree-stage trial, rejected
------------------------------

The first fix split, right after the tree was built, every clock gate whose registers' estimated slew exceeded 55 ps, each by a clone for half its registers.
It split 185 gates (clones included) and brought the estimated worst register pin from 71.1 to 55.8 ps, but the extra clock-gate inputs on the tree's leaves made ``clk_core`` later: 352.0 ps latest against the tree gate's 350.4 ps, with a spread of 53.0 ps against 43.0 in release-2.0.
The tree gate rejected the tree, as it should, and the trial was not committed.
It also suggested that splitting halves a gate's load without halving its estimated slew, since most of that estimate at a tag-row register is the gate's own output slew.

The fix: the ECO splits the gates that the routed wires show near the limit
---------------------------------------------------------------------------

The first repair session of the ECO stage (SS, functional mode) reads the routed parasitics, and before any other repair it now looks at every clock gate's register clock pins.
A gate whose worst pin is above 70 ps at SS gets one clone of its own master for the half of its registers farther from it, placed at their centre and fed from the gate's clock, enable and test-enable nets; the gate keeps its place, its output net and the nearer half (``flow/eco.tcl``).
The limit of 70 ps at SS is 55 ps at TT by the highest TT-to-SS ratio among the gates (0.78), which leaves 5 ps of the 60 ps limit for the rerouted wires.
The clone is legalized with every older cell held, as the ECO's pads are, and the route session opens every net of the clone and of the split gate, the gate's old output net included, and routes them again.
The later repair sessions then see the clones' new arrivals and pad hold as before.

Trial on release-2.0's routed database (dev-2.0b)
-------------------------------------------------

A copy of release-2.0's build folder ran the ECO stage of commit 6861f8c from extraction on, then finish and GDS, at 12 threads.
Nothing before the ECO ran again: the stamps found every earlier stage's inputs unchanged.
The repair session split five gates::

    ss func: clock gate u_ingress.g_tag_row\[32\].u_row_gate.u_icg, 14 registers, worst clock pin 72.2 ps, 7 moved to u_ingress.g_tag_row\[32\].u_row_gate.u_icg_slew at (37.7, 102.6) um
    ss func: clock gate u_ingress.g_tag_row\[33\].u_row_gate.u_icg, 14 registers, worst clock pin 71.8 ps, 7 moved to u_ingress.g_tag_row\[33\].u_row_gate.u_icg_slew at (37.1, 102.7) um
    ss func: clock gate u_ingress.g_tag_row\[36\].u_row_gate.u_icg, 14 registers, worst clock pin 73.5 ps, 7 moved to u_ingress.g_tag_row\[36\].u_row_gate.u_icg_slew at (37.9, 102.6) um
    ss func: clock gate u_ingress.g_tag_row\[37\].u_row_gate.u_icg, 14 registers, worst clock pin 72.3 ps, 7 moved to u_ingress.g_tag_row\[37\].u_row_gate.u_icg_slew at (37.3, 102.9) um
    ss func: clock gate u_ingress.g_tag_row\[32\].u_row_gate.u_icg_clone_1, 14 registers, worst clock pin 80.8 ps, 7 moved to u_ingress.g_tag_row\[32\].u_row_gate.u_icg_clone_1_slew at (63.2, 99.1) um
    ss func: 5 clock gates over 70 ps split, each by one clone

The clones were legalized within 3.3 um (Manhattan) of those points.
The ECO then added the same 39 pads and 88 wide-net buffers as release-2.0's, its route session opened 240 nets and 36 nets cut on their own pins and routed them to 0 violations in 662 s, and its timing sessions found 0 setup, hold, slew, capacitance and fanout misses at SS and FF in both modes.

``signoff run --only clocks,timing`` on the finished database passed every item of both groups but one::

    pass slew/func/TT: 48.98 ps (at most 60), u_ingress.g_tag_row[41].tag[5]$_DFF_P_/CLK; 0 of 20167 pins over
    pass slew/shift/TT: 48.98 ps (at most 60), u_ingress.g_tag_row[41].tag[5]$_DFF_P_/CLK; 0 of 20167 pins over
    fail pending/slew/*: nothing fails under the pending row argent_cmp:clocks:slew/*: remove the row

The one failure is the pending row itself, which the command asks to remove once nothing fails under it, so the row left ``signoff/pending`` (commit dbba781).
Setup stayed +3.4 ps at SS.
The own clock, hold-buffer, spare and SLVT checks passed on the same database: ``clk_core`` skew 56.4 ps and insertion 330.9 ps as in release-2.0, ``clk_fe`` skew 44.8 ps against 38.3 ps, since the split registers now arrive earlier, hold buffers 0.59%, SLVT 3.20%, and every spare and revision cell in its place.

The release run
---------------

Commit a224892 was cloned afresh beside the project's checkout with an empty build folder, and ``make signoff RUN_NAME=release-2.0b`` ran once at 12 threads and 12 jobs, from 16:02 to 18:23 (UTC).
The run script then ran ``signoff run signoff/argent_cmp.toml --release -j 12`` on the same build.
Commit a224892 differs from the commits of the trial only in that the ECO and the tree stage make their clones with one shared procedure; the tree stage of the release run wrote a ``cts_tree.odb`` the same byte for byte as release-2.0's, as a trial of that procedure had before.
Two earlier starts of this run, at 6861f8c and dbba781, were stopped, the first in routing because ``signoff/pending`` still held the row that the trial had shown to be void, the second in placement to put in the shared procedure.
CI ran beside the release run from a fresh clone of a224892 with an empty home, from 16:03 to 16:25, during synthesis and placement; nothing else ran but reads of the logs.
From 18:32 to 19:04, during the ``--release`` run, a second ``make signoff`` ran in the release clone, started by mistake by a shell command whose backquotes were taken as a command.
It found every stage up to date, started a ``signoff run --record`` into the clone's build folder and was stopped before that run ended.
It overwrote the clone's ``build/flow/logs/signoff.log`` and emptied ``build/signoff/argent_cmp``, after the excerpts in ``release-2.0b/``, the figures of ``signoff.csv`` and the document Hold buffers had been taken from them, and it left ``runs/signoff.csv`` of the clone as the first command run wrote it.
So the ``--release`` run shared the machine with a second command run for 32 of its minutes, and its times are longer for it.
The stage times come from the times at which each stage's log was last written.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis (76,273 cells), floorplan and power grid
     - 2.2
   * - placement with the spare step and scan stitching, beside CI
     - 17.3
   * - clock tree (5.4), scan order (1.2), repair at SS and FF (4.3)
     - 10.8
   * - global and detailed routing
     - 29.7
   * - ECO: extraction, four repair sessions, one route session (750 s), eight timing sessions
     - 21.5
   * - finish, GDS, picture and views
     - 9.4
   * - ``signoff run --record``
     - 37.0
   * - own scripts, views check and hold-buffer report, side by side
     - 12.8

The placement, the tree and the routed database before the ECO are release-2.0's byte for byte (``place.odb``, ``cts_tree.odb`` and ``route.odb`` compared), so the spare clusters, revision pairs, tree gates and routing figures of release-2.0 stand for this run as well (run records, Release 2.0).
The ECO split the same five gates as the trial, added the same 39 pads and 88 wide-net buffers, and routed 240 nets and 36 nets cut on their own pins to 0 violations in one session of 750 s; its timing sessions found 0 setup, hold, slew, capacitance and fanout misses at SS and FF in both modes (``release-2.0b/eco.txt``).
Its ``final.odb`` is the trial's byte for byte.

The command run ended (``release-2.0b/verdict.txt``)::

    PASS  slack        45 of 45 items passed, 670 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  rtl          7 of 7 items passed, 1733 s
    PASS  clocks       16 of 16 items passed, 2014 s
    SIGNOFF PASS argent_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst register clock-pin slew is 48.98 ps at TT in both modes (``u_ingress.g_tag_row[41].tag[5]``, limit 60 ps), where release-2.0 had 63.3 ps.
``make signoff`` exited 0: every own script passed (``checks: 0 of 9 failed``), with the views check and the hold-buffer report (``release-2.0b/own_checks.txt``).

The ``--release`` run ran from 18:23 to 19:11 and ended (``release-2.0b/release_verdict.txt``)::

    PASS  rtl          7 of 7 items passed, 2037 s
    PASS  clocks       16 of 16 items passed, 2643 s
    PASS  faults       7 of 7 items passed, 250 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS argent_cmp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

So release 2.0 is signed off, and it is the release.

Figures beside release-2.0
--------------------------

.. list-table::
   :header-rows: 1

   * - item
     - release-2.0b
     - release-2.0
   * - setup, func
     - SS +3.4 ps, TT +245.7 ps, FF +349.7 ps
     - the same
   * - hold, func
     - SS +24.7 ps, TT +14.5 ps, FF +4.1 ps; output hold +28.8 ps at SS, +16.2 ps at FF (``s_axi_rdata[16]``)
     - SS +24.7 ps, TT +14.4 ps, FF +4.2 ps; the same output hold
   * - hold, shift
     - SS +2.2 ps (``scan_in[0]``), TT +6.4 ps, FF +2.8 ps
     - SS +4.4 ps (``fe_tag[14]``), TT +8.2 ps, FF +2.9 ps
   * - clock-pin slew at TT
     - 48.98 ps, 0 of 20,167 pins over 60 ps
     - 63.3 ps on 3 pins
   * - skew at SS, func (own check)
     - ``clk_core`` 56.4, ``clk_cfg`` 9.0, ``clk_fe`` 44.8, ``clk_mac`` 43.3 ps
     - 56.4, 9.0, 38.3, 43.3 ps
   * - ``clk_core`` insertion at SS; ``clk_cfg`` against the ``clk_core`` mean
     - 330.9 ps latest, 299.5 ps mean; +10.0 ps
     - the same
   * - hold buffers; needed in shift at SS and FF
     - 1,395, 0.59%; 910 and 1,055
     - 1,395, 0.59%; 914 and 1,059
   * - SLVT share
     - 3.20% (2,579 of 80,481 cells)
     - 3.20% (2,579 of 80,476 cells)
   * - static IR drop at SS, power at the workload
     - 1.50% VDD, 1.77% VSS; 78.4 mW
     - the same
   * - cell area, wire length
     - 13,687 um2, 581,907 um
     - 13,685 um2, 581,850 um
   * - bench, mutants, coverage, faults
     - 18 of 18; 28 of 30 and 17 of 20; 98.9% lines, 98.2% branches; 7 of 7
     - the same
   * - views check
     - pass; port slacks within 0.002 ps at inputs and 1.41 ps at outputs
     - pass; 0.003 ps and 1.41 ps

The split registers now arrive earlier than the rest of their tag rows, which widens the ``clk_fe`` skew from 38.3 to 44.8 ps at SS, within the 80 ps limit, and the five clones are the cells that the area and SLVT counts gained.
The shift mode's worst hold at SS moved from +4.4 ps on ``fe_tag[14]`` to +2.2 ps on ``scan_in[0]`` (to ``u_ingress.capture_data[3]``); why the split moved that input path was not looked into, and the ECO's check sessions and the command both read it positive.
The hold-buffer report was written as the document Hold buffers; it names commit a224892 with uncommitted changes, since the command run's ``--record`` had rewritten ``runs/signoff.csv`` in the clone before it.

What stays open
---------------

Nothing of release 2.0's targets is open; ``signoff/pending`` is empty.
The ECO's split limit of 70 ps at SS rests on the TT-to-SS ratios of one layout, and the gates are judged at SS alone, so a later layout whose wire makes a larger share of a gate's slew could pass the ECO and still come near the TT limit; the tree stage still judges the clones with placement parasitics, which did not single out the routed miss.
The ECO splits clock gates only: a clock buffer's leaf net that the router stretched would not be split, and the worst such net read 50.3 ps at TT in release-2.0.
CI passed from a fresh clone of a224892 with an empty home, 12 passed and 0 failed in 1,299 s, beside the release run.
