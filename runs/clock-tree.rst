Clock tree: designed trunk, the tree builder's own tree, and repair
===================================================================

Every run below built the clock trees on a full placement (``FRAME_SLOTS`` 64) with the flow constraints, ``set_wire_rc -clock -layer M5`` and LVT clock cells, and measured clock arrivals at SS with placement parasitics, ``test_mode`` at 0.
Arrivals are the latest rising arrival at each register clock pin, counted from the clock port.
The limits are 350 ps of insertion on ``clk_core``, 420 ps on ``clk_cfg``, 80 ps of skew in every domain, ``clk_cfg`` within 40 ps of the mean ``clk_core`` arrival, and SRAM clocks about 60 ps ahead of the registers that feed them.

Designed trunk
--------------

The trunk of the plan was built by script: the test mux beside the ``clk_core`` pin, five BUFx16f spine buffers running east 10 um above the bank row, a BUFx12f tap at the centre of each of three clusters (thirds of the core), the tree builder on the tap nets and on every gated net (``-clk_nets``), and each tap padded to the latest one.
The trunk itself met its budget, with the spine node of the east cluster at 203 ps, but the tree below each tap took 165 to 185 ps, against the 120 ps of the plan::

    cts: west registers at 300.7 ps, spine node 128.7 ps
    cts: centre registers at 338.5 ps, spine node 165.4 ps
    cts: east registers at 367.2 ps, spine node 202.8 ps

The design has 119 ``clk_core`` clock gates, several driving 200 to 280 registers, so a gated register sits behind the gate and two or three tree levels more than a free one.
With ``-clk_nets`` the tree builder does not balance the two, and three ways of hanging the gates earlier on the built tree were tried:

.. list-table::
   :header-rows: 1

   * - way of hanging the gates
     - ``clk_core`` arrival (ps)
     - spread (ps)
     - cause of the spread
   * - each gate pin on the tree net nearest its goal
     - 280 to 595
     - 315
     - up to 60 um of stub on each chosen net slowed the nets above the leaves
   * - one feed buffer per 20 um group of gates, any net
     - 419 to 532
     - 113
     - feeds on the spine nodes loaded the spine; the mux output reached 81 ps
   * - the same, nets within 30 um of the group only
     - 357 to 650
     - 293
     - groups with no early net in reach stayed late

After about three hours on the trunk the flow fell back to the tree builder's own tree, as planned for that case.

Tree builder's tree
-------------------

``clock_tree_synthesis`` runs without ``-clk_nets`` on BUFx4 to BUFx12f (LVT), with sink clusters of 30, so it balances the gated branches itself.
Three changes brought its ``clk_core`` arrivals from 491 to 588 ps down to 406 to 482 ps:

* The tree builder moves the driver of every clock net towards its sinks, which left the ``clk_core`` mux in the middle of the core behind a 57 ps repeater from its pin, with the mux itself at 80 ps.
  The muxes are now fixed while it runs, and a BUFx16f beside the ``clk_core`` mux drives the wire to the root.
* With ``test_mode`` free the builder balanced ``test_clk`` across the four muxes and put five delay buffers (85 ps) into the ``clk_core`` root.
  ``test_mode`` is held at 0 while it runs.
* The SRAM clock pins are taken off before it runs and fed afterwards from a buffer on the tree net that gives them their lead, and the divider is fed from the ``clk_core`` tree net that brings the ``clk_cfg`` registers to the mean ``clk_core`` arrival.

The figures of the tree that the routed block carries are in ``build/flow/reports/cts_tree.rpt``.

Tree and repair on place-g (run cts-g)
--------------------------------------

The same stage on place-g gave these arrivals at SS with placement parasitics, functional clocks::

    cts: clk_core                  16990 sinks, arrival 403.7 to 492.3 ps, mean 456.9, spread 88.5
    cts: clk_cfg                     251 sinks, arrival 437.4 to 451.0 ps, mean 447.1, spread 13.7
    cts: clk_fe                     2120 sinks, arrival 244.9 to 285.4 ps, mean 263.0, spread 40.5
    cts: clk_mac                     645 sinks, arrival 295.7 to 337.7 ps, mean 314.5, spread 42.0
    cts: clk_cfg_out port at 441.4 ps, -5.7 ps from the mean clk_cfg register arrival

The tree builder puts the 119 clock gates on a tree of their own (184 sinks) and the 7,036 free registers on another, and delays the free tree by six BUFx12f (about 120 ps) to meet the gated registers, which sit behind the gate and its own subtree.
That chain is most of the distance to the 350 ps limit, which the tree misses by 107 to 142 ps.
Two SRAM clock pins (ingress lane 2 read, uplink write) found no tree net early enough and are clocked 83 and 90 ps after the registers that feed them.

After the tree, repair ran with each corner alone.
Loaded together, the corners mixed the divided clock's latency, so ``clk_cfg`` and ``clk_cfg_out`` paths showed hold misses of -225 ps at FF and setup misses of -260 ps at FF, where each corner alone has none of that size::

    both corners:  hold WNS -198.8 ps (SS), -224.8 ps (FF); setup WNS -260.6 ps at FF
    SS alone:      hold WNS  -86.9 ps, 1,604 endpoints below 10 ps
    FF alone:      hold WNS  -55.8 ps, 6,732 endpoints below 10 ps, 4,700 of them scan inputs

The resizer's hold repair took about 4 s an endpoint, so ``flow/repair.tcl`` pads each failing endpoint with HB1 delay cells in front of its own pin, every endpoint of a round at once, and times once a round.
A pad goes in only where the pin's SS setup slack covers it, and the FF session reads the SS setup slack that the SS session wrote.
Setup is repaired at SS first, with ``test_mode`` at 0 and SLVT allowed.

.. list-table::
   :header-rows: 1

   * - step
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - pads
     - time (s)
   * - tree, before repair
     - -268.4
     - -86.9
     - -55.8
     - 0
     -
   * - SS session: setup repair, SS pads
     - 0.0
     - 0.0
     - not loaded
     - 3,956
     - 430
   * - FF session: FF pads
     - not loaded
     - not loaded
     - -33.6
     - 14,899
     - 174

The worst setup misses before repair were the lockup latches between ``clk_cfg`` and ``clk_core`` registers, timed on the functional clocks (-255 ps), which the flow constraints now leave to the test clock, and the burst gate's clock-gate enables (-138 ps), which meet a gate clocked about 160 ps ahead of the registers.
The FF session left 54 endpoints unpadded, in the framer's token bucket, the loop's depth clamp and the counter read, whose SS setup slack (6 to 119 ps) cannot take a pad; they stand at -33.6 ps and 329 ps of TNS at FF with placement parasitics.


Cloned gates and branches of their own (runs tree-h1 and tree-h2 on place-g)
-----------------------------------------------------------------------------

The gated registers sat two or three levels deeper than the free ones because each gate drove up to 280 registers through a subtree of its own.
``flow/cts.tcl`` now clones every gate per cluster of registers, places each clone at the centre of its cluster and upsizes it to ICGx4 (LVT), since ICGx1 gave 190 to 600 ps of slew on a cluster.
Each domain has a free and a gated branch, each with its own BUFx16f, and the tree builder runs with ``-clk_nets`` on the branch nets, so each clone stands where a leaf buffer would.
Leaves more than 60 ps ahead of the latest register of their domain are padded into that window.

The second run also moved the divider and the ``clk_cfg`` mux beside the ``clk_core`` mux.
The ``clk_cfg`` registers lie at (110, 158) um, and the divider at their east end had been fed through 165 um of wire with 158 ps of slew, which put ``clk_cfg`` 87.5 ps after the ``clk_core`` mean.

.. list-table::
   :header-rows: 1

   * - run
     - gate clusters
     - ``clk_core`` earliest / mean / latest (ps)
     - spread (ps)
     - ``clk_cfg`` mean (ps)
     - SRAM leads short of 40 ps
     - clones
   * - cts-g (builder's tree)
     - none
     - 403.7 / 456.9 / 492.3
     - 88.5
     - 447.1
     - 2 (late by 83 and 90 ps)
     - 0
   * - tree-h1
     - 24 registers, 60 um
     - 344.7 / 376.8 / 417.1
     - 72.4
     - 464.3
     - 2
     - 599
   * - tree-h2
     - 16 registers, 40 um, 45 ps tree slew, sink clusters of 12 in 25 um
     - 322.7 / 368.5 / 392.6
     - 69.9
     - 380.8
     - 1 (uplink read clock, 22.7 ps)
     - 1,298

All figures are at SS with placement parasitics, from ``reports/cts_tree.rpt`` of each run.
The divider's clock pin slew fell from 127 ps (TT, routed, signoff-g) to 12.9 ps (SS, placement parasitics), with a feed buffer at its tree net and a second one beside the flop.
Gating cost two buffer levels before and costs one gate stage now, about 52 ps on average and 65 to 68 ps on the latest clusters.
The latest ``clk_core`` registers are gated ones whose gates see 325 to 343 ps at their clock pins, behind gated-branch nets of BUFx12f driving 10 to 17 sinks over 134 to 144 um with 88 to 104 ps of slew.
That is the designed trunk, the tree builder's own tree and the cloned gates, three ways of building the tree, and none meets the 350 ps insertion limit, which tree-h2 misses by 42.6 ps.
The ``clk_fe`` tree grew from 254.0 to 265.9 ps latest, which no limit bounds.

Estimate error on release 1.0's tree
------------------------------------

Before a fourth tree structure was built, the tree-stage estimate was measured against the routed figures of release 1.0's own tree.
Every register clock arrival at SS in functional mode (the constraints of that mode, late arrivals) was read from ``cts.odb`` of run release-1.0 under each estimate, and from ``final.odb`` with the SPEF of its ECO stage, which is what the own clock check reads.
The flow repeats that tree exactly, so no new routing was needed.

.. list-table::
   :header-rows: 1

   * - parasitics on ``cts.odb``
     - ``clk_core`` spread (ps)
     - ``clk_core`` latest (ps)
     - ``clk_mac`` spread (ps)
     - per-register error, mean / deviation (ps)
   * - routed and extracted (``final.odb``)
     - 87.2
     - 386.4
     - 75.4
     - reference
   * - placement, clock wires as M5 (the flow's estimate)
     - 66.2
     - 391.8
     - 59.9
     - -17.3 / 6.6
   * - placement, clock wires as M4
     - 66.3
     - 398.2
     - 63.0
     - -23.9 / 7.0
   * - placement, clock wires as M6
     - 63.2
     - 364.5
     - 48.4
     - +8.5 / 6.6
   * - placement, clock wires as M7
     - 62.3
     - 353.1
     - 47.7
     - +20.2 / 6.1
   * - placement, M5 resistance at 0.14 fF/um
     - 64.2
     - 368.7
     - 55.9
     - +5.9 / 5.8
   * - global route of every net, per-layer wire RC
     - 72.0
     - 408.6
     - 70.8
     - -31.9 / 6.7

No estimate that treats every clock wire alike predicts the routed spread, which is 15 to 25 ps wider than each of them.
Stage by stage, the routed free branch gains on the gated one: the three BUFx16f root nets route 5 to 6 ps faster than estimated, each BUFx12f level of the free branch 2 to 3.5 ps faster, while the gated branch's leaf buffer and gate stages route 3 to 8 ps slower, with 56 to 62 ps of slew against 55 estimated.
The earliest register (``u_rate_loop.kp_sum[23]``, free, six BUFx12f levels) came 28 ps earlier than estimated, and the latest (``u_reorder.g_slot[21].entry_frame_seq[0]``, gated) 1 ps earlier.
The global route, with its coarse guides, was further off than the placement estimate.
The flow therefore keeps the M5 placement estimate, and its measured errors set the gate that a new tree must pass before it is routed, as the target less the error less 5 ps:

.. list-table::
   :header-rows: 1

   * - domain
     - spread error (ps)
     - spread gate (ps)
     - latest error (ps)
     - latest gate (ps)
   * - ``clk_core``
     - +21.0
     - 54.0
     - -5.4
     - 350.4
   * - ``clk_cfg``
     - +0.2
     - 74.8
     - -20.6
     - 420, and within 40 of the ``clk_core`` mean
   * - ``clk_fe``
     - -1.0
     - 76.0
     - -1.6
     - none
   * - ``clk_mac``
     - +15.5
     - 59.5
     - -7.0
     - none

The gate also holds every SRAM clock pin ahead of its feeding registers, and the FF repair session to 2,940 hold pads (one and a half times release 1.0's 1,960).
``flow/cts.tcl`` writes the gate lines into ``reports/cts_tree.rpt``, and ``flow/repair.tcl`` the pad count into its log. A tree that misses is saved as ``cts_tree_rejected.odb`` and the stage fails.

SLVT clock cells (runs tree-11a and tree-11b on the placement of release-1.0)
----------------------------------------------------------------------------

Swapping the ``clk_core`` and ``clk_cfg`` tree cells, the four muxes and the divider of release 1.0's routed tree to their SLVT twins, on the same wires and the same SPEF, gave ``clk_core`` 326.6 ps latest and 72.3 ps of spread, against 386.4 and 87.2 ps, with ``clk_cfg`` 22.5 ps after the ``clk_core`` mean.
With ``clk_fe`` and ``clk_mac`` swapped as well, their spreads became 63.6 and 66.1 ps (from 59.4 and 75.4).
An SLVT stage is about 17% faster at SS, and nearly every stage of the path is a cell.

``flow/cts.tcl`` now lets the builder work in LVT, so that the tree keeps the structure that release 1.0 routed, swaps the cells before the leaves are balanced, and lifts leaves more than 40 ps (before, 60 ps) ahead of the latest register of their domain.
Both runs started from the saved placement of release-1.0 at 12 threads:

.. list-table::
   :header-rows: 1

   * - run
     - SLVT trees
     - ``clk_core`` earliest / mean / latest (ps)
     - spread (ps)
     - ``clk_fe`` / ``clk_mac`` spread (ps)
     - SRAM leads (ps)
     - gate
   * - release-1.0
     - none
     - 325.3 / 370.0 / 391.8
     - 66.4
     - 60.4 / 59.9
     - 6.8 to 73.2
     - not judged
   * - tree-11a
     - all four
     - 279.1 / 312.6 / 330.1
     - 51.0
     - 40.7 / 52.2
     - -8.6 to 66.4
     - missed on the uplink read clock
   * - tree-11b
     - ``clk_core``, ``clk_cfg``
     - 283.6 / 312.6 / 330.1
     - 46.5
     - 43.3 / 40.9
     - 23.5 to 72.6
     - passed

In tree-11a the window did not act, since a group less than half a pad (12.5 ps) below the floor got no pad, and the uplink FIFO's read clock found no ``clk_mac`` tree net early enough once the ``clk_mac`` registers came 39 ps earlier, so it was clocked 8.6 ps after its feeding registers.
tree-11b keeps ``clk_fe`` and ``clk_mac`` in LVT and rounds the pad count up; ``clk_cfg`` stands 14.5 ps after the ``clk_core`` mean, at 330.2 ps latest.
About 2,180 tree cells are SLVT, some 2.7% of the cells.
Worst register clock-pin slew at SS with placement parasitics is 60.6 ps on ``clk_core`` and 63.5 ps on ``clk_fe``, above the 45 ps goal, at the gate clones' clusters of 16 registers within 40 um.

The upper-layer trunk with a non-default rule, the re-clustering of the gate clones for a 45 ps slew goal, and a clock-balance pass on the routed database were not built for this release, since tree-11b passed the gate without them.
