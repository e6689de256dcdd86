Argent-CMP 1.0 release note
===========================

Release 1.0 hands ``argent_cmp``, the burst-aware sample compressor of the Remote-PHY upstream chip, to chip integration as a routed hard block on ASAP7 at 1,125 MHz.
This note gives what the release contains, what was run for it and what is open.
The ``signoff`` command signs the block off (SIGNOFF PASS, run signoff-j), but two clock-tree targets of the project's own scripts miss, so 1.0 is not released and ``signoff run --release`` was not run.
The open items are listed below with their figures, and the integration notes say how the top should treat them.

Contents
--------

The release is one repository, which builds every view from its own checkout and the installed tools.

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
   * - synthesis, floorplan with scan replacement, power grid, placement with scan stitching, clock tree, repair, routing, finish and view scripts
     - ``flow/``, driven by the ``Makefile``
   * - sign-off configuration, limits and open items
     - ``signoff/``
   * - the project's own checks and their bad-input tests
     - ``scripts/``, ``tests/``
   * - specification, interface, units, design review, integration notes, hold-buffer report
     - ``doc/``
   * - run table and run records
     - ``runs/``

``make views`` builds the hand-off views from the routed database, and ``make finish`` the GDS (see the integration notes, section Views).
No GDS, LEF, Liberty, netlist, SPEF or written SDC is committed.

What was run
------------

The figures of this note come from run signoff-j, one ``make signoff`` from a fresh clone with an empty build folder at 10 threads.
It started at commit a8e6918; commit 47a4384, which changes the ECO script alone, was taken in before the ECO stage, and commit f0466a5, which changes the pending list alone, before the command run; no input of an earlier stage differs between them.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - signoff-j
     - ``make signoff``: synthesis to routing, the ECO, finish, views and ``signoff run --record`` in both modes at SS, TT and FF
     - SIGNOFF PASS, 27 passed; not applicable: lock (the clone stood apart from the locked files; ``signoff lock`` on the project's checkout passes), frozen, antenna, rebuilt, levels, faults, record
   * - signoff-j
     - bench on RTL and on the final netlist, coverage, mutants
     - every run passes, with 98.9% line and 98.2% branch coverage, and 93% of all mutants (28 of 30) and 85% of control mutants (17 of 20) killed
   * - signoff-j
     - ``make checks`` on the final database, beside the command run
     - four-state run, scan shift (16 chains), utilization and shape, SLVT share and hold-buffer area pass; ``clk_core`` skew and insertion delay miss
   * - signoff-j
     - ``make views_check``, beside the command run
     - 566 signal and 2 supply pins agree in every view, the block places in a top floorplan, all 270 feed points reach the top's M9 mesh, and the model's port slacks agree with the block's own within 0.003 ps at inputs and 1.77 ps at outputs in both modes at both corners
   * - views-g
     - ``make bad_views``
     - the check fails as expected on a renamed pin, a moved pin and a setup arc changed by 40 ps
   * - signoff-j
     - ``make hold_report``, beside the command run
     - the document Hold buffers, written from signoff-j's database

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
   * - ``clk_core`` skew at SS
     - 87.2 ps
     - 80 ps
     - signoff-j
   * - ``clk_core`` insertion delay at SS
     - 386.4 ps latest, 352.7 ps mean
     - 350 ps
     - signoff-j

Not run or not judged
---------------------

* No ``signoff run --release``, since the own scripts miss on the two clock-tree targets.
* The own scripts, the views check and the hold-buffer report of signoff-j ran beside its command run on its database, and again as the last steps of the same ``make signoff``, with the same results; ``make signoff`` exited with an error because ``check_clocks`` misses.
* The SRAMs and regfiles have no layout in the kit, so DRC and LVS took them as their LEF pins, and every figure that rests on their typical-only models or on their power estimates is an estimate.
* The views check times the block in a generated top, not in the chip's own top, and it compares port slacks only where the block's constraints give a clocked budget.
* The Liberty models carry no on-chip-variation derate and one delay per output arc, so output hold in the top is optimistic.
* ``test_mode`` has no arc in the model, because it is held by case analysis in both modes.
