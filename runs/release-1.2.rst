Release 1.2: AXI error responses by a functional ECO
=====================================================

Release 1.2 makes the AXI4-Lite slave answer SLVERR to a write that changes no register and to a read of an unmapped word (interface, section AXI4-Lite slave).
The block is frozen at release 1.1, so the change is an ECO on release 1.1's final database, ``build/flow/final.odb``, which ``make`` still builds from release 1.1's RTL, constraints and scripts.
Runs eco-a and eco-b were made in the project's own build folder, and the release run, release-1.2, in a fresh clone.

The edit
--------

``eco/cmp_csr.patch`` adds two registers to the CSR, ``write_error`` and ``read_error``, loaded on the ``response_due`` and ``read_due`` edges from a decode of ``write_word`` and ``read_word``, with a synchronous reset.
Bit 1 of each response bus is its register ANDed with the valid output, which carries the reset (design review, case 23).
``eco/bench.patch`` checks every access of every bench run against the model's register map and adds the response tests to the ``registers`` run.
Make copies the sources to ``build/eco/src``, applies both patches, and synthesizes the copy with ``flow/synth.tcl`` into ``build/eco/synth.v``, the ECO configuration's ``files.synth``.

``eco/cone.py`` takes the registers that the patched netlist has and the final netlist lacks, and the outputs that the final netlist ties through a port buffer and the patched one drives, and walks their fan-in cones back to registers and ports.
A net of a cone that computes the same function through the same gates as a net of the final netlist (buffers, drive strength and threshold voltage aside) is taken from the database; the rest is built new.
For the patched netlist this gives 2 registers and 37 gates, reading 38 existing nets (the address, valid and enable registers, and two nets of the CSR reset).

``eco/edit.tcl`` then edits ``final.odb`` (``reports/eco_edit.rpt``)::

    fillers removed: 521067
    AXI output registers: 38
    clock leaf clknet_leaf_4_clk_cfg_root_net_regs, 12 sinks, 1.5 um from the anchor
    register u_csr.read_error$_SDFFE_PN0P_ as SDFHx1_ASAP7_75t_R (synthesized as DFFHQNx1_ASAP7_75t_R)
    register u_csr.write_error$_SDFFE_PN0P_ as SDFHx1_ASAP7_75t_R (synthesized as DFFHQNx1_ASAP7_75t_R)
    gates created: 37
    port s_axi_bresp[1]: buffer _127825_ moved to the new logic, tie _127825__9288 deleted
    port s_axi_rresp[1]: buffer _127823_ moved to the new logic, tie _127823__9286 deleted
    new cells placed 29.9 um from the anchor at most
    scan: new registers stitched ahead of u_csr.override_depth\[17\]$_SDFFCE_PN0P_ on net _000156_ (4.3 um of links), scan enable net8455
    cells added: 39, cells removed: 2 ties

The registers keep the patched netlist's names, so ``equiv`` and ``rtl`` pair them.
Seven of the CSR's ``clk_cfg`` leaves clock one of the 38 registers whose outputs reach an ``s_axi_*`` port through gates, and the new registers hang on the nearest of the others (design review, case 24).
The fillers are taken out first, since every row of ``final.odb`` is filled (case 26), and the 39 cells are legalized with every other cell held, one free site on each side, with the incremental global route around the edit.

``eco/repair.tcl`` times the 70 endpoints on the new cells' nets, in the base ECO's order of corners and modes, on the extraction of the edited database, and pads any endpoint short of the base ECO's 4 ps hold margin.
None was: the thinnest were the response outputs at FF in functional mode, +8.9 ps (``s_axi_bresp[1]``) and +11.0 ps (``s_axi_rresp[1]``) with the new nets as lumped loads.
The base ECO stage's route session (``flow/eco.tcl``) then opens every net on the new cells and the nets cut on their own pins, routes them and extracts, and its timing sessions time both databases.
``flow/finish.tcl`` fills the rows again, and ``flow/views.tcl`` writes the views of ``build/eco/final.odb``, which are release 1.2's.

Targets set before the first ECO run
------------------------------------

The ECO configuration, ``signoff/argent_cmp_eco.toml``, includes the locked limits, keeps ``constant_output`` for bit 0 of the two response buses only, and holds ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and ``clock_tree`` to ``build/flow/final.odb``, except the two new registers and the two deleted ties.
Its own targets were written before the first ECO run, eco-a:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derivation
   * - ``cells_moved``
     - 0
     - every start cell is held
   * - ``cells_removed``
     - 2
     - the two TIELO cells of ``s_axi_bresp[1]`` and ``s_axi_rresp[1]`` (case 25)
   * - ``cells_added``
     - at most 53
     - the patch as first written synthesized to 45 cells more than release 1.1's netlist (76,154 against 76,109), and the repair may put four pads in front of each response output
   * - ``nets_rerouted``
     - at most 153
     - ``eco/route_list.sh`` runs the route session on the repaired database and stops it before routing: it opened 79 nets on the new cells and 23 nets cut on their own pins in eco-a (102), and half as many again are allowed for the nets that its later passes rip up (case 27)

The targets were not changed after eco-a.
The rewritten patch of eco-b synthesizes to 186 cells more than release 1.1, because ABC maps the whole netlist afresh, so the netlist difference overstates the change; the cone is 39 cells, and the route session opens 82 nets on them and the same 23 cut nets (105).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - result
   * - eco-a
     - ``readable`` and ``writable`` with ``inside``
     - 40 cells, 0 pads, routed to 0 violations in 696 s; stopped there, because Icarus cannot compile ``inside`` (``sorry: "inside" expressions not supported yet``) and the four-state run of the patched RTL failed to compile
   * - eco-b
     - the same functions as range comparisons
     - 39 cells, 0 pads, routed to 0 violations in 649 s; ``signoff run`` without ``--record``: 30 passed, ``record`` failed for want of recorded figures, which only a run with ``--record`` writes
   * - release-1.2
     - as eco-b
     - see below

Release run
-----------

Commit f31af15 was cloned afresh beside the project's checkout, and ``make signoff RUN_NAME=release-1.2`` ran once at 12 threads and 12 jobs, from 23:39 to 01:19 (UTC).
Its build folder started as a copy of release-1.1b's, so make found every stage of release 1.1 up to date by its stamps: release 1.1's databases and views are release-1.1b's byte for byte, and only release 1.1's GDS and picture, whose rules follow dates, were written again.
The ECO's stages all ran, from the patched sources on, with nothing else on the machine but a run of ``eco/route_list.sh`` at 4 threads and reads of the reports during the second command run.
Its databases are eco-b's byte for byte (``eco.odb`` sha256 04b2ed0c20222bfd), so the figures of eco-b and release-1.2 are the same.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - patched sources and their synthesis (76,295 cells), cone and edit
     - 2.6
   * - extraction and the four repair sessions (0 pads)
     - 5.8
   * - route session (723 s to 0 violations)
     - 12.1
   * - finish, GDS, picture and views
     - 8.0
   * - timing sessions of both databases and the output slack table
     - 2.4
   * - ``signoff run --record`` on release 1.1's configuration
     - 28.8
   * - ``signoff run --record`` on the ECO configuration
     - 25.5
   * - own scripts on both databases, the views check and the hold-buffer report, side by side
     - 14.1

The route session opened the 82 nets on the new cells and 23 nets cut on their own pins (``release-1.2/route_list.txt``, printed again on the release run's repaired database), and its timing sessions found 0 setup, hold, slew, capacitance and fanout misses at SS and FF in both modes on either database (``release-1.2/eco_timing.txt``).

The two command runs ended (``release-1.2/verdict.txt``, ``release-1.2/verdict_eco.txt``)::

    SIGNOFF PASS argent_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS argent_cmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

On the ECO configuration ``frozen`` passed with the two excepted changes of placement and of the clock tree, ``goals`` passed 10 of 10, ``equiv`` and ``rtl`` passed every item, and ``faults`` caught all six deliberate bugs of the patched CSR.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release-1.2
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     - 2
     - 2
   * - ``cells_added``
     - at most 53
     - 39
   * - ``nets_rerouted``
     - at most 153
     - 103
   * - ``cells_resized``
     - not set
     - 0

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1's database
     - release 1.2's database
   * - setup, func, SS / TT / FF
     - +9.9 / +245.9 / +375.3 ps
     - +9.9 / +245.9 / +375.0 ps
   * - hold, func, SS / TT / FF (output hold of ``s_axi_rdata[27]``)
     - +0.5 / +2.2 / +3.1 ps
     - +0.6 / +2.2 / +3.2 ps
   * - hold, shift, SS / TT / FF
     - +8.1 / +12.8 / +1.8 ps
     - +8.6 / +12.6 / +1.8 ps
   * - cell area, synthesized cells
     - 13,389.6 um2, 76,109
     - 13,393.6 um2, 76,295
   * - power at the workload
     - 78.25 mW
     - 78.25 mW
   * - clock-pin slew at TT, static IR drop at SS
     - 51.8 ps, 1.77%
     - 51.8 ps, 1.77%
   * - DRC, LVS, routing
     - clean
     - clean

``make signoff`` ran the own scripts on both databases, and every one passed (``release-1.2/own_checks.txt``).
On the ECO's database ``clk_core`` has 51.4 ps of skew and 317.5 ps of insertion at SS, as in 1.1, ``clk_cfg`` 6.1 ps of skew (6.8 in 1.1) and 312.7 ps latest, 310.1 ps mean, 18.2 ps after the ``clk_core`` mean (17.9 in 1.1); the SLVT share is 3.19%, and the hold buffers 1,963 (0.85% of the cell area), of which shift mode needs 1,587 at SS (1,593 in 1.1).
The scan check shifted the pattern through all 16 chains, chain 8 with the two new registers among its 1,329 flops (1,327 in 1.1), and the four-state runs of the patched RTL and of both stitched netlists passed.
The views check passed on release 1.2's views: 566 signal and 2 supply pins agree, every feed point reaches the top's mesh, and the model's port slacks agree with the block's own within 0.002 ps at inputs and 1.80 ps at outputs.

``make signoff`` itself exited with an error: its three side-by-side steps on the ECO's database each checked the ECO's stamps, and the hold-buffer report's step stopped when another had just removed the stamp file that it was about to remove (``rm: cannot remove 'build/eco/src.inputs.new'``).
Every stamp is now written under the shell's own number (commit 028cab7), and the report was made again alone, in a clean clone of f31af15 on the same build, as ``doc/hold_buffers.rst``.
Started together again on the release build, the three steps stopped the same way at f31af15, and all passed at commit 688eed5 (views check, hold-buffer report with the same counts, and 0 of 7 own scripts failed).

``signoff run --release``
-------------------------

``signoff run signoff/argent_cmp_eco.toml --release -j 12`` ran alone on the release build after the checks above, at commit e7715b2, whose ECO configuration differs from f31af15's in comments only, from 01:57 to 02:27 (``release-1.2/release_verdict_eco.txt``)::

    PASS  rtl          7 of 7 items passed, 1493 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS argent_cmp_eco: 31 passed; not applicable: antenna, rebuilt, levels

Output slack before and after
-----------------------------

``eco/port_hold.tcl`` times every ``s_axi_*`` output on release 1.1's and the ECO's routed database, one corner a session with each database's own extraction, and ``eco/port_table.py`` fails on a negative or lost slack after the ECO (``release-1.2/port_hold.txt``, excerpt, ps)::

    port                hold SS    after  change  hold FF    after  change    setup    after
    s_axi_arready         40.02    40.30   +0.28    18.47    18.59   +0.12   739.80   734.68
    s_axi_bresp[0]      untimed  untimed          untimed  untimed          untimed  untimed
    s_axi_bresp[1]      untimed    40.60          untimed    20.40          untimed   712.78
    s_axi_bvalid          18.72    26.43   +7.71     8.43    12.09   +3.66   759.37   755.31
    s_axi_rdata[2]        19.90    19.29   -0.61    10.16     9.91   -0.25   840.49   841.18
    s_axi_rdata[17]        6.75     6.07   -0.68     5.40     5.13   -0.27   851.87   852.60
    s_axi_rdata[27]        0.49     0.57   +0.08     3.08     3.15   +0.07   859.89   859.84
    s_axi_rdata[29]       15.09    12.27   -2.82     8.65     7.58   -1.07   844.65   847.75
    s_axi_rresp[0]      untimed  untimed          untimed  untimed          untimed  untimed
    s_axi_rresp[1]      untimed    56.68          untimed    27.44          untimed   618.11
    s_axi_rvalid          32.96    52.85  +19.89    15.67    25.12   +9.45   760.50   756.84
    thinnest hold after the ECO: s_axi_rdata[27] 0.57 ps
    negative or lost slack after the ECO: 0 outputs

The response bits were tied and untimed in release 1.1.
``s_axi_rdata[27]`` keeps the thinnest output hold, +0.49 ps before and +0.57 ps after at SS.
Its register's leaf, ``clknet_leaf_6``, and its output net were not rerouted; the mean ``clk_cfg`` register arrival moved from 286.0 to 286.3 ps at SS, because ``clknet_leaf_4`` gained two sinks and a new wire, and the outputs whose paths were not rerouted moved by -0.7 to +0.5 ps with it.
``s_axi_rvalid`` and ``s_axi_bvalid`` gained 19.9 and 7.7 ps of hold at SS, since their registers now also drive the new gates.

The route session also ripped up and rerouted 14 older nets that it had not opened, as ``eco/rerouted.py`` finds by comparing the routing of each net in the two final DEF files (``release-1.2/rerouted.txt``).
Among them are ``clknet_leaf_8``, the leaf of the ``s_axi_arready``, ``s_axi_rdata[2]`` and ``s_axi_rdata[17]`` registers, and ``_000107_``, the output of the ``s_axi_rdata[29]`` register.
Their outputs moved by +0.28, -0.61, -0.68 and -2.82 ps at SS, and the thinnest of them, ``s_axi_rdata[17]``, stands at +6.07 ps at SS and +5.13 ps at FF.
So the hazard of case 24 did come about through the router's rip-ups, which the ECO cannot hold back, but on outputs with margin.

What failed on the way
----------------------

* eco-a's patch used ``inside``, which Yosys and Verilator read and Icarus does not, so the four-state run could not compile the patched RTL. The functions were rewritten as range comparisons and the ECO was run again from synthesis (eco-b).
* The first output tables stopped on ``s_axi_bresp[0]``, which is tied and so has no path; the table now writes a tied output as untimed and fails only on an output that was timed before and is not after.
* The four-state run on a stitched netlist, new in this release, failed on release 1.1's and on the ECO's final netlist: every ``scan_out`` bit stayed unknown, because each shows the last flop of its chain, a data register without reset, in functional mode. The RTL ties ``scan_out`` low. The interface now says that ``scan_out`` is undefined in functional mode, and the run on a stitched netlist leaves it out and says so; the other 13 control outputs, the response buses included, are judged.

What was not run
----------------

* The four-state run resets the block once and makes no SLVERR access, so it shows that the response buses are never unknown, not case 23, which the bench covers.
* The bench's write sweep writes both ends of each unmapped range, and every word is read, but not every unmapped word is written.
* ``signoff run --release`` was not run again on release 1.1's configuration, whose database is release-1.1b's.
