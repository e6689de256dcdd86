Argent-CMP release notes
========================

Release 2.0 is the release of ``argent_cmp``, the burst-aware sample compressor of the Remote-PHY upstream chip, as a routed hard block on ASAP7 at 1,125 MHz, made ready for later changes on metal layers alone.
It was signed off by its second release run, release-2.0b, after its first, release-2.0, had missed the clock-pin slew limit on three registers.
Release 1.2, release 1.1's routed block changed by a functional ECO so that the AXI4-Lite slave answers SLVERR to a mistaken access, was the release before it; release 1.1 was the first release signed off.
Release 2.1, a new layout with the AXI error flag and the mends of three defects, is signed off by ``make signoff`` in its second release run, release-2.1b, after its first, release-2.1, had missed the shift-mode ``clk_core`` insertion delay limit by 1.2 ps; its third, release-2.1c, on the same sources with the testbench's loop-equation check, built the same final database and passed ``signoff run --release``.

Release 2.1
-----------

Release 2.1 is a new layout from synthesis on the outline, pins, macro places, power grid, constraints and clock-tree plan of release 2.0, with the spare clusters and revision pairs placed as in 2.0.
``make signoff`` builds and signs off release 2.1 alone.

Its RTL adds the AXI error flag, ``STATUS[4]`` (``AXI_ERR``), and ``REVISION`` reads 0x0000_0201 (interface, sections Registers and AXI error flag).
It also mends three defects at the pins:

* Under full grant with short grants the rate loop let the ingress FIFO overflow. ``LOOP_BASE`` now resets to 4, ``LOOP_SETPOINT`` to 12 words at 64 slots and ``LOOP_GAIN`` to 0x000A0140, and the integrator holds on the depth of its own term (specification, section Rate loop). Software that writes its own loop values is not affected by the reset values, but the hold rule is new.
* After ``rst_core_n`` with a frame's last word waiting on ``up_*``, the next stored frame was sent. Now only a frame whose first word was already on ``up_*`` is finished.
* After ``rst_mac_n`` with the grant pool full, two words that ``GRANTS`` had not counted reached the pool. Now every word taken on ``map_*`` and not counted in ``GRANTS`` is lost, and a word is counted when the pool's input register takes it, so ``GRANTS`` can read one more than before while the pool is full.

The tree stage leaves the ``clk_core`` mux and one BUFx12f split buffer alone on the ``test_clk`` pin, and the split buffer drives the ``test_clk`` feeds of the ``clk_cfg``, ``clk_fe`` and ``clk_mac`` muxes through a repeater every 100 um or less; the tree gate holds each domain's shift-mode arrival within 25 ps of the ``clk_core`` registers'.
The repair and route stages give a spare flop that the resizer has grown its own size back, since a spare flop stands FIRM.
The clock check judges insertion delay in both modes at both corners.
The metal-only form of release 2.1 is not built any more, and ``make signoff`` at commit a9d7744 still builds and signs it off (run records, Metal-only change of release 2.1).

The first release run, release-2.1, gave SIGNOFF PASS with 29 checks passed, but the own clock check read the ``clk_core`` registers 351.2 ps from ``test_clk`` in shift mode at SS against 350 ps: the ``test_clk`` pin still drove a BUFx12f about 50 um away that the tree stage had left on it (run records, Release 2.1).

The second release run, release-2.1b, is one ``make signoff RUN_NAME=release-2.1b`` at 12 threads and 12 jobs in a fresh clone with an empty build folder, from commit a1a060a; the clone was brought forward by fast-forward pulls to 83ee44a, which change the tree stage alone, and the run went on from the tree (run records, Release 2.1).

.. list-table::
   :header-rows: 1

   * - what
     - result
   * - tree gate before routing
     - passed: ``clk_core`` 51.3 ps of spread (gate 54.0) and 347.8 ps latest (gate 350.4), 351.9 ps in shift mode (+4.1 ps); ``clk_cfg``, ``clk_fe``, ``clk_mac`` +3.3, +0.4, +11.1 ps from the ``clk_core`` registers in shift mode; 1,001 hold pads (gate 2,940)
   * - ECO
     - 42 pads and 96 other cells; one route session to 0 violations in 593 s
   * - ``signoff run --record``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; setup +1.7 ps at SS, hold +3.5 ps worst, clock-pin slew 48.33 ps at TT, IR 1.77%, power 79.6 mW, 12 of 12 faults
   * - ``make checks``, ``make views_check``, ``make hold_report``
     - ``checks: 0 of 9 failed``: ``clk_core`` insertion 333.5 ps in functional mode and 337.5 ps in shift mode at SS, skew 57.9 ps, SLVT 3.28%, hold buffers 0.45%, thinnest ``s_axi_*`` output hold +18.1 ps at FF; the views check passed; ``make signoff`` exited 0
   * - ``signoff run --release``
     - started on the same build; it had not ended when its record was written, so release-2.1b has no release verdict

The third release run, release-2.1c, is one ``make signoff RUN_NAME=release-2.1c`` at 12 threads and 12 jobs in a fresh clone of commit 99f86d8 with an empty build folder. That commit adds to release-2.1b's sources the testbench's check of the rate loop's depth against the loop equation in the two ``grants`` runs (specification, section Verification); the RTL, constraints and flow are unchanged.
Its final database is byte for byte release-2.1b's, its command run gave SIGNOFF PASS with 29 checks passed and release-2.1b's figures, the own scripts, the views check and the hold-buffer report passed, and ``make signoff`` exited 0.
``signoff run --release`` on its build gave SIGNOFF PASS with 30 checks passed, ``record`` included (run records, Release run release-2.1c).

Known weaknesses of 2.1
~~~~~~~~~~~~~~~~~~~~~~~

* At 32 slots the loop keeps long grants at depth 4 where the rate would carry 5 or 6 (design review, case 51).
* The 120,000-cycle full-grant cases and the 32- and 128-slot builds are not in the bench, which builds 64 slots and runs 30,000 cycles a case; they were run once outside it.
* The packer and loop unit bench, which no script runs, fails 2 depth checks after its mid-traffic gain change.
* In the uplink FIFO, a frame whose first word reaches ``up_*`` up to one ``clk_core`` and three ``clk_mac`` cycles after ``rst_core_n`` asserts is still finished. That the port never empties inside a frame rests on reasoning and the unit test, not on a proof.
* The tree stage's padding of a ``test_clk`` feed still cannot take back a pad that its first round put in too many.
* The tree stage's ``clk_core`` latest arrival is 347.8 ps against its gate of 350.4 ps, and a trial on release 2.0's RTL with the flag missed that gate at 360.1 ps for a cause not found, so a small change of the RTL can stop the flow at the tree.
* In release-2.1 shift mode needed 2,313 hold buffers at SS; with the ``test_clk`` feeds balanced, release-2.1b needs 581, but that the imbalance was the whole cause was not examined.
* A spare flop that the repair stages want larger gets its size back, so the path that asked for it keeps its smaller driver.
* The bench holds the loop's depth to the loop equation only in the two ``grants`` runs, which use ``KI`` 0, and every run with another ``KI`` uses 1, row 0 of the ``KI`` multiplier alone. A fault in the ``KI`` multiplier's carry-save tree, such as ``ki_level2[1]`` with its last AND made an OR, passes every run of the bench (tried on a copy of the RTL).
* The same fault on ``kp_level1[1]`` fails the second ``grants`` run alone (tried on a copy of the RTL), since the first run's ``KP`` 16 leaves rows 0 to 2 empty.
* The check that fails a ``grants`` run when none of the depths held to the loop equation lies inside 4 to 12 has not been seen failing: the one attempt, ``KP`` 255 and ``SHIFT`` 0, still read fills at the set point, where the depth is ``LOOP_BASE`` 6.

Release 2.0
-----------

Release 2.0 is a respin that prepares the block for changes on metal layers alone.
It is built from synthesis to GDS on the outline, pins, macro places, power grid, constraints and clock-tree plan of release 1.1, and ``make signoff`` builds and signs off release 2.0 alone.

The SLVERR responses of release 1.2 are now in the CSR's RTL, and the model and testbench check them as in release 1.2 (interface, section AXI4-Lite slave).
``REVISION`` at 0x018 is new and reads 0x0000_0200, so a read of 0x018 answers OKAY where release 1.2 answered SLVERR (interface, section Registers).
Each of its 16 bits comes from one of two tie cells placed side by side, so a later release can change the value on metal.

The placement stage adds spare clusters over the standard-cell area, each with 12 gates, 2 scan flops and a tie cell, so that every point of the rows lies within 25 um of one (specification, section Readiness for metal-only changes).
The clusters and the revision pairs are held FIRM from placement on, and the spare flops are clocked and stitched into the scan chains like any other flop.
The release run placed 62 clusters, 0.43% of the row area, with no point of the rows farther than 24.35 um from one.

In the flow, ``flow/spares.tcl`` places the clusters and the revision pairs after timing-driven global placement, and the floorplan stage sets ``dont_touch`` on the revision ties and their nets.
The scan stitcher no longer removes a ``dont_touch`` buffer without a load, which every spare ``BUFx2`` is.
``make checks`` gains the spare check (``scripts/check_spares.tcl``) and the ``s_axi_*`` output slack check (``scripts/check_ports.tcl`` with ``scripts/port_table.py``), which sets each output beside its release 1.2 figure and fails on a negative slack.
The SLVT share and hold-buffer checks count the spare cells among the standard cells and report them, and the placement picture marks the clusters and the revision pairs.

The patches, scripts and sign-off configuration of release 1.2's ECO are removed, and so are their steps in CI.
CI now runs the faults of the base configuration with the bench, and ``tests/check_spares_bad.sh`` on the placed database beside the floorplan and scan checks.
Release 1.2 stays buildable from its last commit, e1884b0, and was not run again for release 2.0, so its weaknesses below stand as listed.

The post-route ECO splits every clock gate whose routed register clock pins read above 70 ps at SS, by one more clone for the half of its registers farther from it, and routes the gate's nets again (specification, section Clock-tree budget).
It came after the first release run, release-2.0, missed the 60 ps clock-pin slew limit at TT with 63.3 ps on three registers of one tag row, whose clone's wire the router had chained on about 2 kohm (run records, Release 2.0, second release run).

The first release run, release-2.0, is one ``make signoff RUN_NAME=release-2.0`` of commit 3591574, cloned afresh with an empty build folder, at 12 threads and 12 jobs, alone on the machine (run records, Release 2.0).

.. list-table::
   :header-rows: 1

   * - what
     - result
   * - tree gate before routing
     - passed: ``clk_core`` 43.0 ps of spread (gate 54.0) and 341.4 ps latest (gate 350.4), 1,356 hold pads (gate 2,940)
   * - ECO
     - 39 pads and 122 other cells; one route session to 0 violations in 925 s; 0 setup, hold, slew, capacitance and fanout misses at SS and FF in both modes
   * - ``signoff run --record``
     - SIGNOFF FAIL, 28 passed; ``clocks`` failed on the clock-pin slew of 3 of 20,167 registers, 63.3 ps at TT against 60 ps; setup +3.4 ps at SS, hold +2.9 ps (shift, FF), IR 1.77%, power 78.4 mW, ``equiv``, ``rtl``, DRC, LVS, bench, mutants, coverage and the 7 faults passed
   * - ``make checks``, ``make views_check``, ``make hold_report``
     - every own script passed (``checks: 0 of 9 failed``): ``clk_core`` skew 56.4 ps and insertion 330.9 ps at SS, ``clk_cfg`` 10.0 ps after the ``clk_core`` mean, SLVT 3.20%, hold buffers 0.59%, 62 spare clusters within 24.35 um of every point of the rows (0.43% of the row area), thinnest ``s_axi_*`` output hold +16.2 ps at FF; the views check passed
   * - ``signoff run --release``
     - not taken: stopped when the command run had failed

The second release run, release-2.0b, is one ``make signoff RUN_NAME=release-2.0b`` of commit a224892, cloned afresh with an empty build folder, at 12 threads and 12 jobs, then ``signoff run --release -j 12`` on the same build (run records, Release 2.0, second release run).
Its placement, tree and routed database before the ECO are release-2.0's byte for byte.

.. list-table::
   :header-rows: 1

   * - what
     - result
   * - ECO
     - 5 clock gates split (worst register clock pin 71.8 to 80.8 ps at SS), 39 pads and 127 other cells; one route session to 0 violations in 750 s; 0 setup, hold, slew, capacitance and fanout misses at SS and FF in both modes
   * - ``signoff run --record``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; clock-pin slew 48.98 ps at TT; setup +3.4 ps at SS, hold +2.2 ps (shift, SS), IR 1.77%, power 78.4 mW
   * - ``make checks``, ``make views_check``, ``make hold_report``
     - every own script passed (``checks: 0 of 9 failed``): ``clk_core`` skew 56.4 ps and insertion 330.9 ps at SS, ``clk_fe`` skew 44.8 ps, ``clk_cfg`` 10.0 ps after the ``clk_core`` mean, SLVT 3.20%, hold buffers 0.59%, the spare check as in release-2.0, thinnest ``s_axi_*`` output hold +16.2 ps at FF; the views check passed; ``make signoff`` exited 0
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed, ``record`` and ``rtl`` included; not applicable: frozen, antenna, rebuilt, levels

Known weaknesses of 2.0
~~~~~~~~~~~~~~~~~~~~~~~

* The clock-pin slew limit is met by the ECO on the routed wires, not by the tree: the tree stage still judges its clones with placement parasitics, which did not single out the net that missed in release-2.0, and the ECO judges the gates at SS alone with a limit of 70 ps that rests on the TT-to-SS ratios of one layout.
* The ECO splits clock gates only; a clock buffer's leaf net that the router stretches is not split (the worst read 50.3 ps at TT in release-2.0).
* The ECO's clones move half of a gate's registers earlier, which widened the ``clk_fe`` skew from 38.3 to 44.8 ps, and the shift mode's worst hold at SS moved from +4.4 ps (``fe_tag[14]``) to +2.2 ps (``scan_in[0]``) for a reason not looked into.
* The spare check fails on a spare gate whose inputs leave its tie net, so the first metal-only change has to tell the check which spares it uses.
* A spare flop keeps the domain of most of the 16 registers nearest its cluster, so near the edge of a domain the nearest flop of that domain can lie more than 25 um away.
* The spare check is seen failing on bad copies of the placed database only. On the final database it runs in ``make checks``, outside CI.
* The spare flops cost clock power with no function until a change uses them (section Readiness for metal-only changes of the specification).
* The views stage reads the constraints before the parasitics, as the ECO did before release 2.0, so the port budgets of its timing sessions may take another reference register than the signoff command. The views check holds the model's port slacks to the block's own, as before.
* The tree and repair stages time the port budgets with estimated parasitics, and only the ECO stage now times them as the signoff command does.
* The supply connection of the ``dont_touch`` cells and the ECO's new reading order were first built in release-2.0 itself, not in a development run before it (run records, Release 2.0).
* The ECO's gate split was tried on a copy of release-2.0's build folder (dev-2.0b) before release-2.0b; no development run built it from synthesis.

Release 1.2
-----------

The AXI4-Lite slave answers SLVERR (10) to a read of an unmapped word and to a write that changes no register, a read-only one or an unmapped word, and OKAY to every other access (interface, section AXI4-Lite slave).
Release 1.1 answered OKAY to every access, dropped such writes silently and read unmapped words as 0, which they still read.
Handshakes, latencies, pins, budgets and every other view are those of release 1.1, and ``s_axi_bresp[1]`` and ``s_axi_rresp[1]`` now switch, with clock-to-output arcs against ``clk_cfg_out`` in the Liberty model (integration notes, section Release 1.2).

The change is an ECO on release 1.1's final database, which ``make`` still builds from release 1.1's unchanged RTL, constraints and scripts.
The RTL and bench changes are the patches ``eco/cmp_csr.patch`` and ``eco/bench.patch``, which make applies to a copy under ``build/eco/src``; the copy is synthesized by the base synthesis script, and ``eco/edit.tcl`` copies the new registers' logic into the database: 2 registers and 37 gates on 38 existing nets, the two response bits' port buffers moved from their tie cells to it and the two ties deleted.
The new registers are named as in the patched netlist, hang on a ``clk_cfg`` leaf that clocks no AXI output register and are stitched into the scan chain that passes there.
The base ECO stage's route session routes the changed nets, and the finish stage fills the rows again.
The record is in the run records, Release 1.2: AXI error responses by a functional ECO.

The release run, release-1.2, is one ``make signoff RUN_NAME=release-1.2`` of commit f31af15, cloned afresh beside the project's checkout, at 12 threads and 12 jobs (run records, Release 1.2, section Release run).
Its build folder started as a copy of release-1.1b's, so release 1.1's stages were found up to date and its databases are release-1.1b's, and every stage of the ECO ran.

.. list-table::
   :header-rows: 1

   * - what
     - result
   * - ECO
     - 2 registers and 37 gates added, 2 ties removed, no cell moved, no pad needed; one route session to 0 violations in 723 s; 0 setup, hold, slew, capacitance and fanout misses at SS and FF in both modes
   * - ``signoff run --record`` on release 1.1's configuration
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``signoff run --record`` on the ECO configuration
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, record. ``frozen`` and ``goals`` pass (39 cells added of at most 53, 2 removed, 0 moved, 103 nets rerouted of at most 153), and ``faults`` catches six deliberate bugs of the new logic
   * - ``make checks`` on both databases
     - four-state runs, scan shift (16 chains), utilization and shape (53.20%), SLVT share (3.19%), clocks and hold-buffer area (0.85%) pass; on release 1.2's database ``clk_core`` skew 51.4 ps and insertion 317.5 ps, ``clk_cfg`` 18.2 ps after the ``clk_core`` mean
   * - ``make eco_views_check``
     - every pin and arc agrees, the block places in a top floorplan, all 270 feed points reach the top's M9 mesh, and the model's port slacks agree with the block's own within 0.002 ps at inputs and 1.80 ps at outputs
   * - ``make eco_hold_report``
     - stopped in the release run on a race between ``make signoff``'s side-by-side steps, fixed in commit 028cab7, and made again alone on the same build at commit f31af15 as the document Hold buffers
   * - ``s_axi_*`` output slack before and after
     - no output negative; ``s_axi_rdata[27]`` +0.49 to +0.57 ps at SS, the largest loss 2.8 ps (``s_axi_rdata[29]``, to +12.3 ps)

``make signoff`` exited with an error because of the stopped hold-buffer report; every check that it runs passed.
Setup is +9.9 ps at SS, hold +0.6 ps (``s_axi_rdata[27]``, SS), the static IR drop 1.77%, the clock-pin slew 51.8 ps at TT, and the power 78.3 mW at the workload, as in release 1.1.
``signoff run signoff/argent_cmp_eco.toml --release -j 12`` then ran alone on the release build, at commit e7715b2, whose configuration differs from f31af15's in comments only, and ended SIGNOFF PASS, 31 passed, ``record`` and ``rtl`` included. ``--release`` was not run on release 1.1's configuration again, whose database is release-1.1b's.

Known weaknesses of 1.2
~~~~~~~~~~~~~~~~~~~~~~~

* The route session ripped up and rerouted 14 older nets that it had not opened, among them ``clknet_leaf_8``, a ``clk_cfg`` leaf of three AXI output registers. Their output hold moved by -0.7 to +0.3 ps and stays at +6.1 ps or more, but nothing in the flow holds such a leaf fixed.
* The four-state run on a stitched netlist leaves ``scan_out`` out, since in functional mode each bit shows the last flop of its chain, and it makes no SLVERR access, so case 23 of the design review rests on the bench.
* The cone of the new logic is matched to the database by structure. A net that computes the same function through other gates is not found, and is built again.
* ``eco/repair.tcl`` repeats the base ECO stage's legalization of pads with every older cell held, since ``flow/eco.tcl`` stays as released.
* ``make signoff`` ran its three side-by-side steps on the ECO's database while each checked the same stamps, and the hold-buffer report stopped on that race in the release run. The race came back when the three steps were started together at f31af15 on the release build. With the stamps written under the shell's own number, the same three steps then passed together at commit 688eed5, but no whole ``make signoff`` has run since.
* The weaknesses of release 1.1 stay as they were.

Release 1.1
-----------

Against release 1.0 only the clock tree changes (commit 492939d): the ``clk_core`` and ``clk_cfg`` clock paths (tree buffers, gate clones, muxes and divider, about 2,180 cells) use the kit's SLVT cells, leaves more than 40 ps ahead of their domain's latest register are lifted, and the tree stage judges every domain against a gate before the tree is routed.
The ``clk_fe`` and ``clk_mac`` trees stay in LVT.
The RTL, constraints, floorplan, power grid, placement and routing scripts are those of release 1.0, and the placed database is the same byte for byte.
After 492939d the release commit, 9e43901, adds the count of the hold buffers that each mode and corner needs (commit 638e5a1), an ECO route session that opens the nets whose wire is cut on their own pin at a gcell line, the cause of the DRT-1231 stops (commit f8af35c), the scan bench's model of the SLVT clock gate (commit ac277d3), and a sign-off patience of 6 (commit 95a9c81).

The release run, release-1.1b, is one ``make signoff RUN_NAME=release-1.1b`` of commit 9e43901, cloned afresh beside the project's checkout with an empty build folder, at 12 threads and 12 jobs, then ``signoff run --release`` alone on the same build (run records, Release run of 1.1 (run release-1.1b)).

.. list-table::
   :header-rows: 1

   * - what
     - result
   * - tree gate before routing
     - passed: ``clk_core`` 46.5 ps of spread (gate 54.0) and 330.1 ps latest (gate 350.4) with placement parasitics, every other domain and the SRAM leads within their gates, 1,939 hold pads (gate 2,940)
   * - ECO
     - 24 pads and 97 other cells; one route session to 0 violations in 528 s, no DRT-1231 stop; 0 setup, hold, slew, capacitance and fanout misses at SS and FF in both modes
   * - ``signoff run --record`` in both modes at SS, TT and FF
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``make checks`` on the final database
     - ``clk_core`` skew 51.4 ps (target 80) and insertion 317.5 ps latest (target 350), ``clk_cfg`` 312.8 ps and 17.9 ps after the ``clk_core`` mean, every domain within 80 ps at SS and FF in both modes, four-state run, scan shift (16 chains), utilization and shape (53.20%), SLVT share (3.19%) and hold-buffer area (0.86%) pass
   * - ``signoff run --release`` after the command run, on the same build
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; ``rtl`` and ``record`` (19 of 19) pass
   * - ``make views_check``
     - every pin and arc agrees, the block places in a top floorplan, all 270 feed points reach the top's M9 mesh, and the model's port slacks agree with the block's own within 0.002 ps at inputs and 1.80 ps at outputs
   * - ``make hold_report``
     - the document Hold buffers, written from the release run's database at commit 9e43901: 1,963 buffers, of which func needs 126 at SS and 249 at FF, and shift 1,593 at SS and 1,661 at FF

Setup is +9.9 ps at SS, hold +1.8 ps (shift, FF), output hold +0.5 ps (``s_axi_rdata[27]`` at SS), the static IR drop 1.77%, the clock-pin slew 51.8 ps at TT, and the power 78.3 mW at the workload, 2.8 mW over release 1.0 for the SLVT clock cells.

An earlier release run of 1.1, release-1.1 (commit 492939d), met the same targets on the same routed database but did not make the release: its ``rtl`` check failed once, on a machine shared with a second sign-off run, and its scan check could not run without the SLVT gate's model (run records, Release run of 1.1).

Known weaknesses of 1.1
~~~~~~~~~~~~~~~~~~~~~~~

* The tree-stage estimate missed release 1.0's routed ``clk_core`` spread by 21 ps, and no estimate that treats every clock wire alike did better, so the gate before routing carries that error as margin. On 1.1's tree the routed spread stood only 4.6 ps above the estimate.
* Register clock-pin slew at SS reaches 60.6 ps on ``clk_core`` and 63.5 ps on ``clk_fe`` with placement parasitics at the gate clones' clusters, above the tree's 45 ps goal, and no upper-layer trunk with a non-default rule was built.
* The output hold of the AXI read data against ``clk_cfg_out`` has 0.5 ps of slack at SS.
* The needed-buffer count of the hold-buffer check takes a chain's delay as timed with the chain in place, and its stop on a missing slack has not been seen failing.
* The ECO route session opens more nets than need it (40 nets cut on their own pins in release-1.1b, beside the 175 on changed cells); it routed in one session in release-1.1b and on the ECO inputs of release-1.0 and release-1.1.
* Two procedures of ``flow/clock_utils.tcl`` walk the tree in nearly the same way (its sinks and its cells), and the bench's four clock-gate models repeat one body.
* The ``rtl`` check's verdict depends on its proof on the written RTL ending in time; when it runs out, the check's second reading, of the optimised RTL, finds no partner for three removed ``u_packer.merge_offset`` registers and fails (run release-1.1).

Release 1.0
-----------

Release 1.0 hands ``argent_cmp``, the burst-aware sample compressor of the Remote-PHY upstream chip, to chip integration as a routed hard block on ASAP7 at 1,125 MHz.
It is released with two open targets of the project's own scripts, the ``clk_core`` skew and insertion delay, which three different tree structures did not meet.
The ``signoff`` command passes on the release run, but the specification (section Verification) counts the block as signed off only when that verdict is SIGNOFF PASS and every own script passes, so the block is not signed off while these two miss.
The integration notes, section Clock-tree figures, say how a top planned for 1.0 moves to 1.1.

Contents
~~~~~~~~

The release is commit 129c31b of one repository, which builds every view from its own checkout and the installed tools.

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - SystemVerilog RTL of the block, one module per file, with its SRAM, clock-gate and synchronizer wrappers
     - ``rtl/``
   * - untimed reference model and self-checking testbench with its SRAM models
     - ``model/``, ``tb/``
   * - constraints of the ``func`` and ``shift`` modes, and the flow's constraints
     - ``constraints/``
   * - synthesis, floorplan with scan replacement, power grid, placement with scan stitching, clock tree, repair, routing, ECO, finish and view scripts
     - ``flow/``, driven by the ``Makefile``
   * - sign-off configuration, limits and open items
     - ``signoff/``
   * - the project's own checks, their bad-input tests and the test inputs that they use
     - ``scripts/``, ``tests/``, ``tests/cases/``
   * - specification, interface, units, design review, integration notes, hold-buffer report
     - ``doc/``
   * - run table and run records
     - ``runs/``

``make views`` builds the hand-off views from the routed database, and ``make finish`` the GDS (see the integration notes, section Views).
No GDS, LEF, Liberty, netlist, SPEF or written SDC is committed.

What was run
~~~~~~~~~~~~

The release run, release-1.0, is one ``make signoff RUN_NAME=release-1.0`` of commit 129c31b, cloned afresh beside the project's checkout with an empty build folder, at 12 threads and 12 jobs.
Then ``signoff run signoff/argent_cmp.toml --release`` ran on the same build.
The record is in the run records, Release run of 1.0.

.. list-table::
   :header-rows: 1

   * - what
     - result
   * - ``make signoff``: synthesis to routing, the ECO, finish, views and ``signoff run --record`` in both modes at SS, TT and FF
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record. The routed database and every figure equal those of run signoff-j
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS argent_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; it did not report the two rows of ``signoff/pending`` as open, since they name targets of the own scripts, which the command does not measure
   * - bench on RTL and on the final netlist, coverage, mutants
     - every run passes, with 98.9% line and 98.2% branch coverage, and 93% of all mutants (28 of 30) and 85% of control mutants (17 of 20) killed
   * - ``make checks`` on the final database
     - four-state run, scan shift (16 chains), utilization and shape (53.20%), SLVT share (0.51%) and hold-buffer area (0.85%) pass, clock-pin slew is not applicable without a limit, and ``clk_core`` skew and insertion delay miss, so ``make signoff`` exited with an error, as written
   * - ``make views_check``
     - 566 signal and 2 supply pins agree in every view, the block places in a top floorplan, all 270 feed points reach the top's M9 mesh, and the model's port slacks agree with the block's own within 0.003 ps at inputs and 1.77 ps at outputs in both modes at both corners
   * - ``make hold_report``
     - the document Hold buffers, written from the release run's database and written again on it at commit b085d2c, which changes only its sentence on how buffers are classed
   * - ``make bad_views`` (run views-g)
     - the views check fails as expected on a renamed pin, a moved pin and a setup arc changed by 40 ps

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - cause
   * - ``clk_core`` skew at SS
     - 87.2 ps in release-1.0 (best 85.1 ps in signoff-h)
     - 80 ps
     - the gated registers sit behind the clock gates and two or three tree levels more than the free ones, and the tree builder's balance of the two, measured with placement parasitics (about 66 ps), grows on the routed wires
   * - ``clk_core`` insertion delay at SS
     - 386.4 ps latest, 352.7 ps mean in release-1.0 (best 385.6 ps in signoff-h)
     - 350 ps
     - the latest registers are gated ones at the east side, behind gated-branch nets with 88 to 104 ps of slew and a gate stage of 52 to 68 ps, far from the ``clk_core`` pin

The three tree structures (the designed trunk, the tree builder's own tree, and cloned gates) are recorded in the run records, Clock tree.
A later release takes the tree up again.

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

* The SRAMs and regfiles have no layout in the kit, so DRC and LVS took them as their LEF pins, and every figure that rests on their typical-only models or on their power estimates is an estimate.
* The views check times the block in a generated top, not in the chip's own top, and it compares port slacks only where the block's constraints give a clocked budget.
* The Liberty models carry no on-chip-variation derate and one delay per output arc, so output hold in the top is optimistic.
* ``test_mode`` has no arc in the model, because it is held by case analysis in both modes.
* The CI time of the landed commit is not yet known; its aim is under 30 minutes.

Known weaknesses
~~~~~~~~~~~~~~~~

* The ECO's routing can stop with DRT-1231 on a pin that it did not touch, and in the release run it stopped twice, on the same two pins as in signoff-j, before a third session routed clean. Its cause was found later (see above).
* The ECO's buffers on the enable and test-enable nets of the clock-gate clones fix a slew miss that the tree and repair stages should not leave, because repair after the tree judges these wide nets with placement parasitics.
* The ECO counts slew, capacitance and fanout misses at SS and FF only, and TT is judged by the ``signoff`` command alone.
* The scan reorder's late-link penalty was chosen on the tree of cts-g and not tuned again.
* signoff-h's ``rtl`` check found three ``u_packer.merge_offset`` registers dropped where later runs of the same synthesis found none, and the cause of that difference was not looked into.
* Small duplicates remain between the set-up of the ECO, repair, route and scan-order sessions, and between the clock-gate cell models.
* The CI's time stays near its 30-minute aim, because placement alone takes about 19 minutes.
