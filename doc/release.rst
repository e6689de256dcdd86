Argent-CMP 1.0 release note
===========================

Release 1.0 hands ``argent_cmp``, the burst-aware sample compressor of the Remote-PHY upstream chip, to chip integration as a routed hard block on ASAP7 at 1,125 MHz.
It is released with two open targets of the project's own scripts, the ``clk_core`` skew and insertion delay, which three different tree structures did not meet.
The ``signoff`` command passes on the release run, but the specification (section Verification) counts the block as signed off only when that verdict is SIGNOFF PASS and every own script passes, so the block is not signed off while these two miss.
The integration notes, section Open clock-tree figures, say how the top should treat them.

Contents
--------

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
------------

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
----------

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
---------------------

* The SRAMs and regfiles have no layout in the kit, so DRC and LVS took them as their LEF pins, and every figure that rests on their typical-only models or on their power estimates is an estimate.
* The views check times the block in a generated top, not in the chip's own top, and it compares port slacks only where the block's constraints give a clocked budget.
* The Liberty models carry no on-chip-variation derate and one delay per output arc, so output hold in the top is optimistic.
* ``test_mode`` has no arc in the model, because it is held by case analysis in both modes.
* The CI time of the landed commit is not yet known; its aim is under 30 minutes.

Known weaknesses
----------------

* The ECO's routing can stop with DRT-1231 on a pin that it did not touch, and in the release run it stopped twice, on the same two pins as in signoff-j, before a third session routed clean. The cause was not found.
* The ECO's buffers on the enable and test-enable nets of the clock-gate clones fix a slew miss that the tree and repair stages should not leave, because repair after the tree judges these wide nets with placement parasitics.
* The ECO counts slew, capacitance and fanout misses at SS and FF only, and TT is judged by the ``signoff`` command alone.
* The scan reorder's late-link penalty was chosen on the tree of cts-g and not tuned again.
* signoff-h's ``rtl`` check found three ``u_packer.merge_offset`` registers dropped where later runs of the same synthesis found none, and the cause of that difference was not looked into.
* Small duplicates remain between the set-up of the ECO, repair, route and scan-order sessions, and between the clock-gate cell models.
* The CI's time stays near its 30-minute aim, because placement alone takes about 19 minutes.
