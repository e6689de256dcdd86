Release 2.1
===========

Release 2.1 is a new layout from synthesis of the RTL with the AXI error flag, ``REVISION`` 0x0201 and the mends of the rate loop, the uplink FIFO's flush and the MAP FIFO's flush with the ``GRANTS`` count (specification, section RTL freeze).
This record gives the bench runs that showed the three defects and their mends, a trial layout, and the release runs release-2.1 and release-2.1b.

Defects at the pins
-------------------

The new bench runs were written from the specification and run on release 2.0's RTL with the flag (commit b5379d1) before any mend::

    fail run/test=full_grant: BENCH FAIL [9597.4 ns] 4-block grants at 20 Gb/s: INGRESS_OVERFLOW 465 after 10000 clk_core cycles of full grant
    fail run/test=reset_flush: frame of channel 1 at 2e5310 (sequence 1/3) was stored before rst_core_n, not presented on up_*, and sent after it
    fail run/test=reset_flush: GRANTS 322 at the end, expected 288 counted before rst_mac_n and 32 taken after

At 120,000 cycles a case the full-grant run lost 1,470, 2,741 and 4,410 beats with 4-, 8- and 12-block grants at 20 Gb/s, and 0 and 10 with 3- and 6-block grants at 25 Gb/s.
With the uplink and MAP mends alone (commit 6835ee5) ``reset_flush`` passed and ``full_grant`` still failed, as above.
With the loop's mend the whole bench passed 18 of 18; the full-grant run now takes 30,000 cycles a case, so that every run together stays under the command's 40 s, and the 120,000-cycle cases were run once by hand on a scratch copy at 32, 64 and 128 slots with ``INGRESS_OVERFLOW`` 0 in every case (settled depths 4.0 to 5.3 at 20 Gb/s and 4.0 to 6.4 at 25 Gb/s).
In the MAP case the word already in the pool's input register when ``rst_mac_n`` asserts has been taken into the pool, so it is counted and kept: 9 of the 10 uncounted words of that case are lost and ``GRANTS`` ends at 321 for 330 words taken.

The sign-off mutant check on the mended RTL first left two mutants of the loop's new limit flags alive, and the review of the changed loop showed that the full-grant runs do not judge the hold rule (design review, cases 51 to 53).
The ``backlog`` run gained two integrator-limit phases, which kill both; the command's run of ``lock``, ``design``, ``bench``, ``mutants``, ``coverage`` and ``faults`` at commit e7f7333 then gave::

    PASS  bench        18 of 18 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  mutants      2 of 2 items passed, 877 s
    PASS  faults       12 of 12 items passed, 864 s

with 28 of 30 mutants caught over all modules and 19 of 20 in control logic.

Trial layout
------------

A trial of the flow to the tree on release 2.0's RTL with the flag, at 6 threads, failed the tree gate::

    cts: gate: FAIL clk_core latest 360.1 ps, gate 350.4 ps (350 less -5.4 less 5)

Every register arrived about 19 ps later than in release 2.0's tree (earliest 315.8 ps, mean 333.7 ps), with the same spread; the cause was not found.
The trial also measured where ``test_clk`` ran: the port net reached the four clock muxes at (9.8, 163.4), (152.1, 141.8), (12.6, 114.8) and (154.3, 114.5) um, so the ``clk_core`` mux took ``test_clk`` through most of 300 um of wire.
That wire is the cause of the shift-mode insertion of release-2.0b, 350.2 ps at SS from ``test_clk`` against 330.9 ps from ``clk_core``, and the tree stage now drives the three far muxes from one buffer beside the ``clk_core`` mux.

Release run release-2.1
-----------------------

The release run is one ``make signoff RUN_NAME=release-2.1`` at 12 threads and 12 jobs, in a fresh clone of commit 5a0c584 with an empty build folder, from 02:05 UTC on 2026-12-30.
During placement the clone was brought forward to e9c9b08 and then e7f7333, which change the testbench, ``design.json``'s plusargs and documents only, none of them an input of a layout stage.
Synthesis gave 76,771 cells with 20,098 flops, placement put 62 spare clusters (farthest point 24.2 um) and 16 revision pairs, and the tree passed its gate::

    cts: gate: PASS clk_core spread 51.3 ps, gate 54.0 ps (80 less 21.0 less 5)
    cts: gate: PASS clk_core latest 347.8 ps, gate 350.4 ps (350 less -5.4 less 5)
    cts: gate: PASS clk_cfg latest 336.6 ps (at most 420), mean +12.3 ps from the clk_core mean (within 40)

The SS repair session then stopped the run twice:

* ``[ERROR DPL-0033] detailed placement checks failed``, with ``spare_57_flop1 (SDFHx1_ASAP7_75t_R) overlaps spare_57_flop0 (SDFHx2_ASAP7_75t_R)``. The setup repair had grown a spare flop, which stands FIRM beside its neighbour.
* After a first fix that set ``dont_touch`` on the spare flops during the repair, ``[ERROR RSZ-3006] Failed to insert buffer before loads for net _004423_``: a ``dont_touch`` cell also stops the resizer from buffering its net.

The repair and route stages now record the spare flops' masters before they repair and give a grown flop its size back afterwards (``flow/spare_sizes.tcl``, commit 157199c, to which the clone was brought forward); the run went on from the tree, whose database was unchanged, and the SS session reported ``spares: spare_57_flop0 back from SDFHx2_ASAP7_75t_R to SDFHx1_ASAP7_75t_R``.
Repair put in 2,645 hold pads (gate 2,940), routing ended with 0 violations after 2,898 s of detailed routing, and the ECO split 2 clock gates and 5 wide nets, put in 5 pads and routed them to 0 violations in one session (``release-2.1/layout.txt``).
A CI run on a fresh clone of 157199c ran beside routing and the ECO until it was stopped during its placement.

The command run ended SIGNOFF PASS with 29 checks passed (``release-2.1/verdict.txt``)::

    PASS  slack        45 of 45 items passed, 687 s
    PASS  clocks       16 of 16 items passed, 2224 s
    PASS  faults       12 of 12 items passed, 331 s
    SIGNOFF PASS argent_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own scripts then failed one item of nine (``release-2.1/own_checks.txt``)::

    check_clocks: func SS: PASS insertion_clk_core: latest 333.0 ps, mean 301.7 ps, earliest 276.2 ps from the clk_core port (latest u_reorder.g_slot[3].entry_length[11]$_DFF_P_/CLK), limit 350 ps
    check_clocks: shift SS: FAIL insertion_clk_core: latest 351.2 ps, mean 319.9 ps, earliest 294.4 ps from the test_clk port (latest u_reorder.g_slot[3].entry_length[11]$_DFF_P_/CLK), limit 350 ps
    checks: 1 of 9 failed

So ``make signoff`` exited 2, and ``signoff run --release`` was not taken.
The short ``test_clk`` input of the ``clk_core`` mux did not move the shift-mode figure: the same register reads 18.2 ps later from ``test_clk`` than from ``clk_core``, as in release-2.0b (350.2 against 330.9 ps).
The two clock paths to that register, read afterwards on the release run's database with its extracted SS parasitics, differ at the pin::

    3   10.3   51.0   19.3   19.3 ^ test_clk (in)
    2    3.2   27.8   28.1   47.4 ^ u_clk_core_mux.u_out/Y (AO22x2_ASAP7_75t_SL)
    1    1.0   14.6    2.3    2.3 ^ clk_core (in)
    2    3.2   27.8   26.9   29.2 ^ u_clk_core_mux.u_out/Y (AO22x2_ASAP7_75t_SL)

The ``test_clk`` port net still has three loads: the ``clk_core`` mux, the new feed buffer ``clk_test_split``, and ``wire9797``, a BUFx12f that the tree stage's ``repair_clock_nets`` put in at (12.6, 113.4) um, about 50 um south of the pin.
The port's driving cell, a BUFx4 in the constraints, therefore sees 10.3 fF where ``clk_core``'s sees 1.0 fF, which costs 17 ps at the pin and 1 ps more in the mux.
The fix is to move that buffer's input onto the feed buffer's output in the tree stage, which needs a run from the tree on; the miss stands in ``signoff/pending``.
The ``clk_cfg`` registers read ``test_clk`` 397.5 ps on average against 319.9 ps for the ``clk_core`` registers: the tree stage's first padding round of the ``clk_cfg`` test feed went 32.2 ps past its target, and the second cannot take a pad back.

.. list-table::
   :header-rows: 1

   * - figure
     - release-2.1
     - release-2.0b
   * - setup, func, SS
     - +2.4 ps
     - +3.4 ps
   * - hold, worst
     - +4.3 ps (FF)
     - +2.2 ps (shift, SS)
   * - ``clk_core`` insertion, func / shift, SS
     - 333.0 / 351.2 ps
     - 330.9 / 350.2 ps
   * - ``clk_core`` skew, SS
     - 56.8 ps
     - 56.4 ps
   * - hold buffers
     - 2,650, 1.13%
     - 1,395, 0.59%
   * - needed in shift at SS
     - 2,313
     - 910
   * - thinnest ``s_axi_*`` output hold, FF
     - +30.0 ps
     - +16.2 ps
   * - power at the workload
     - 79.6 mW
     - 78.4 mW

Release run release-2.1b
------------------------

The second release run is one ``make signoff RUN_NAME=release-2.1b`` at 12 threads and 12 jobs, in a fresh clone of commit a1a060a with an empty build folder, from 14:25 UTC on 2026-12-30.
Commit a1a060a removes a repeater that reaches no sink from the ``test_clk`` port net, and the tree stage reported::

    cts: removed wire9797/A from the test_clk port net, since it reaches no sink
    cts: test_clk port net drives clk_test_split/A, u_clk_core_mux.u_out/B1

Synthesis, placement and the tree took about 25 minutes, and the run reached routing before its tree log was read: with the port net cleared, ``test_clk`` reached the ``clk_fe`` and ``clk_mac`` registers 62.3 and 49.9 ps after the ``clk_core`` ones, since a BUFx4 split buffer drove up to 185 um of unbuffered wire to their feeds, too late for a pad to mend.
The run was stopped.
Commit d736e86 put a BUFx12f relay every 60 um and gated each domain's shift-mode arrival within 25 ps; the tree stage, run again in the clone, failed that gate with ``clk_fe`` +33.4 ps and ``clk_mac`` +59.6 ps, since the ``clk_mac`` path then took five stages.
A trial of the tree stage on a copy of the clone's build, at 12 threads, with a BUFx12f split buffer and a relay every 100 um or less, gave +3.3, +0.4 and +11.1 ps; that is commit 83ee44a, to which the clone was brought forward, and the run went on from the tree (``release-2.1b/layout.txt``)::

    cts: gate: PASS clk_core latest in shift mode from test_clk 351.9 ps, +4.1 ps from functional mode (at most 10)
    cts: gate: PASS clk_mac registers in shift mode +11.1 ps from the clk_core ones, mean from test_clk (within 25)

Repair put in 1,001 hold pads (2,645 in release-2.1), routing ended with 0 violations, and the ECO put in 42 pads and 96 other cells and routed them to 0 violations in one session of 593 s.
The command run ended SIGNOFF PASS with 29 checks passed (``release-2.1b/verdict.txt``), and the own scripts passed all nine items (``release-2.1b/own_checks.txt``)::

    check_clocks: func SS: PASS insertion_clk_core: latest 333.5 ps, mean 304.6 ps, earliest 275.6 ps from the clk_core port
    check_clocks: shift SS: PASS insertion_clk_core: latest 337.5 ps, mean 308.7 ps, earliest 279.7 ps from the test_clk port
    checks: 0 of 9 failed

The views check and the hold-buffer report passed, and ``make signoff`` exited 0.
The shift-mode hold buffers needed at SS fell from 2,313 to 581.
``signoff run --release`` was started on the same build at 19:46 UTC with its own output folder; it had not ended when this record was written.

Release run release-2.1c
------------------------

The third release run is one ``make signoff RUN_NAME=release-2.1c`` at 12 threads and 12 jobs, in a fresh clone of commit 99f86d8 with an empty build folder, from 02:40 UTC on 2026-12-31, followed by ``signoff run signoff/argent_cmp.toml --release -j 12`` on the same build with its own output folder.
Commit 99f86d8 changes the testbench, its run list in ``design.json`` and the specification's section Verification after release-2.1b's sources: the two ``grants`` runs hold each steady ``DEPTH`` read to the loop equation with ``KI`` 0, the second at ``KP`` 94 and ``SHIFT`` 9. The RTL, constraints and flow are release-2.1b's.

The flow gave release-2.1b's tree gate lines, 1,001 hold pads, 0 routing violations, and 42 ECO pads routed to 0 violations in one session of 653 s (``release-2.1c/layout.txt``).
Its final database is byte for byte release-2.1b's: the hold-buffer report reads the same SHA-256 prefix, 6abb67feb0a3d9d3.
The command run ended SIGNOFF PASS with 29 checks passed, with the same figures as release-2.1b, which its ``--record`` wrote to ``signoff.csv`` unchanged (``release-2.1c/verdict.txt``); bench 18 of 18, gate-level simulation 24 of 24 on the synthesized and final netlists, coverage 99.1% of lines and 98.2% of branches, mutants 28 of 30 and 19 of 20, faults 12 of 12.
The own scripts passed all nine items with the same result lines as release-2.1b, and the views check and the hold-buffer report passed (``release-2.1c/own_checks.txt``)::

    check_clocks: shift SS: PASS insertion_clk_core: latest 337.5 ps, mean 308.7 ps, earliest 279.7 ps from the test_clk port
    checks: 0 of 9 failed

``make signoff`` ended at 04:55 UTC, 2 hours 15 minutes after it started.
The ``--release`` run, from 05:20 to 05:54 UTC, ended SIGNOFF PASS with 30 checks passed, ``record`` included, and frozen, antenna, rebuilt and levels not applicable (``release-2.1c/release.txt``).
