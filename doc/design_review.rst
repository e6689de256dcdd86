Argent-CMP design review
========================

The plan was reviewed before design work by readers who had only the requirements and the plan, and who reported only faults that they could show with a failing case.
A second review of the plan added cases R1 to R6, and R7 and R8 were found while the RTL was written.
Cases 19 to 22 come from the same kind of review of the clock-tree plan for release 1.1, cases 23 to 27 from that of the functional ECO plan for release 1.2, cases 28 to 35 from that of the plan for release 2.0, and cases 36 to 47 from that of the plan for release 2.1.
That plan was for the metal-only form of release 2.1 (specification, section Metal-only form of release 2.1), so the fixes, covering runs and scripts of cases 36 to 47 are those of commit a9d7744.
Cases 48 to 50 were found by top-level simulation of release 2.1, and the fix of case 50 changed the rate loop, so the changed loop was reviewed as the plan was, which gave cases 51 to 53.
Each row gives the case, its severity, the fix now in the specification, and the test or run that covers it.
Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Slots released in allocation order deadlock: one channel holds slot 0 open on a long grant while 2-block bursts on the others take every slot.
     - high
     - Slots are released in close order and the global frame number is given at close. At most 16 slots are open, so 32 or more always leave one to send or open.
     - ``grants`` run (2-block bursts beside a long one); scoreboard check of the global frame number
   * - 2
     - After the uplink is held 10 us, open slots receive a block many block times after the previous one and the header misdates it.
     - high
     - A slot also closes when the next block time is not the last one plus one.
     - ``backpressure`` run (uplink held 10 us); scoreboard checks every block's time from its header
   * - 3
     - Fill counted in written words reads 20% with every slot in use when bursts are short.
     - medium
     - Fill counts closed slots whole and the open slot to its write pointer; the integrator saturates.
     - ``grants`` run checks depth direction against held slots
   * - 4
     - The AXI4-Lite master cannot know the phase of the internally divided clock, which leaves 35.6 ps of the 0.80 ns budget.
     - high
     - ``clk_cfg`` is forwarded as ``clk_cfg_out`` and the AXI budgets count from that pin.
     - ``registers`` run with the master clocked from ``clk_cfg_out``; func-mode timing with the forwarded clock
   * - 5
     - A reset of one domain corrupts a FIFO: the other side keeps stale pointers and overwrites, or re-reads consumed words.
     - high
     - Every reset flushes both sides of each FIFO with a side in its domain by a four-phase handshake; the uplink forwards whole frames and finishes a started one unless ``rst_mac_n`` asserts.
     - ``reset_each`` and ``reset_sweep`` runs
   * - 6
     - A full per-channel grant ring stops the MAP stream and starves other channels.
     - high
     - One pool of 256 grants with a free list and a list per channel. ``map_ready`` stays low only while the pool is full, and falls for a few ``clk_mac`` cycles while the gate loads grants, because the pool serves the gate's loads first.
     - ``grants`` run with one channel more than 16 grants ahead
   * - 7
     - The flow constraints time ``test_clk`` against every functional clock through the muxes, so repair chases paths that exist in no mode.
     - medium
     - Generated clocks on each mux output for each input, and ``test_clk`` physically exclusive with the functional clocks, in the flow constraints only.
     - placed timing report of the flow; signoff sdc and exceptions checks
   * - 8
     - The power grid has no vertical straps over the logic, so most rails and every SRAM grid are islands.
     - high
     - Core-wide M5 and M6 straps, M7 straps joining M6 to the M8 pin mesh, kit cut pitches.
     - CI placement check for unconnected supplies; signoff grid, macros and ir
   * - 9
     - IR drop judged at the typical corner reads about 20% low against the slow corner that the requirements set.
     - high
     - IR drop is judged at SS, 0.63 V, 100 C.
     - signoff ir; runs signoff-h and signoff-j gave 1.50% on VDD and 1.77% on VSS at SS with the SRAM straps and the 2 um M8 mesh (4.42% in signoff-g)
   * - 10
     - Rounded clock figures break the limits (888.9 ps is longer than the period, 53.3 ps is under 3%).
     - high
     - The constraints compute periods and uncertainties from the frequencies.
     - signoff sdc
   * - 11
     - The uplink rate figure counted payload and header bits, while the uplink sends whole words.
     - medium
     - The figure counts 64 bits a transfer and the token bucket meters whole words.
     - ``workload`` run, ``uplink_rate_pct``
   * - 12
     - Throughput figures measured from the enable include the start-up cycles.
     - medium
     - Both figures are (t_last - t_first) / (n - 1) from the first accepted block, read from the block monitor; the core inserts no stall while it has a backlog and room.
     - ``workload`` and ``backlog`` runs
   * - 13
     - The size ceiling of 100,000 cells is twice the estimate.
     - medium
     - Kept as a ceiling against gross error; ``FRAME_SLOTS`` steers the size to about 50,000 cells, reported by the project's own count.
     - first synthesis count in the run records
   * - 14
     - A clock spine at mid-height runs over the bank row, where no buffer can go.
     - medium
     - No clock wire of the tree is buffered over the bank row. The designed spine north of the row was built and set aside for the tree builder's own tree, whose buffers stand in rows clear of the macros (runs record "Clock tree").
     - insertion and skew scripts (``make check_clocks``) on the routed block; in run signoff-j ``clk_core`` misses with 87.2 ps of skew and 386.4 ps of insertion (85.1 and 385.6 ps in signoff-h) (runs records "Clock tree" and "Closure")
   * - 15
     - Hold buffers may exceed 9% of cell area at SRAM inputs and in shift mode.
     - medium
     - SRAM clocks about 60 ps early, lockup latches at every domain change, ``clk_cfg`` balanced to the core's mean arrival; repair last.
     - hold-buffer report per mode and corner (``make check_hold``, ``make hold_report``) on the routed block; with the chains reordered by leaf clock net, repair of run cts-h placed 1,938 pads against 18,837 in cts-g, and the ECO of eco-h 26 more
   * - 16
     - The divider stops during a core reset, so cfg registers with synchronous reset are never reset.
     - medium
     - The cfg reset is stretched to 4 ``clk_cfg`` cycles after the clock restarts.
     - ``reset_each`` run, whose ``rst_core_n`` pulses are each followed by a register access on the first cycle after; four-state run
   * - 17
     - A synchronous reset lets a handshake complete on the first edge after a reset asserts.
     - medium
     - Handshake outputs are forced low by their domain's asynchronously asserted reset.
     - ``reset_each`` run
   * - 18
     - The SRAM Liberty already carries clock power, so adding the estimate doubles the SRAM power in the IR analysis.
     - medium
     - The analysis keeps that margin; the integration notes say so.
     - signoff power and ir; runs signoff-h and signoff-j put 55.2 of 75.4 mW in the macros and still met the drop limit with that margin
   * - R1
     - A Gray pointer leaving ``clk_core`` may skew by several source cycles under a bound of one destination period, so the reader sees a pointer far ahead of the writer.
     - high
     - Every Gray pointer path is bounded by the shorter of its source and destination periods, still ignoring clock latency.
     - signoff exceptions and slack on the func constraints
   * - R2
     - Grants of a channel that sends no beats never expire, fill the pool and block every channel.
     - high
     - The gate keeps a common block time from beats of any channel and retires expired grants of every channel in the background.
     - ``grants`` run with a silent channel
   * - R3
     - Capture in test mode crosses domains on ``test_clk`` through separate trees, and no mode checks its hold.
     - high
     - The shift constraints leave ``scan_en`` free with ``test_mode`` at 1, so every ``test_clk`` path, functional crossings included, is hold-checked at both corners.
     - signoff slack in the shift mode
   * - R4
     - A lost last beat of a burst leaves its slot open until the channel's next grant.
     - medium
     - A grant retired after some but not all of its blocks passed sends an in-order close command that closes the slot with burst end set.
     - ``grants`` run with the last beat of a burst lost
   * - R5
     - An asynchronous core reset can cut the high phase of the forwarded clock into a runt pulse.
     - high
     - The divider stops on a copy of ``rst_core_n`` synchronized to ``clk_core`` on both edges, and only while ``clk_cfg`` is low.
     - ``reset_sweep`` run, which checks the high phase of ``clk_cfg_out``
   * - R6
     - AXI response valids stay high through a core reset, and a power-up value of 1 answers a request never made.
     - medium
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` are forced low by the cfg reset and held low until the stretched reset ends.
     - ``reset_each`` run
   * - R7
     - A MAP FIFO of 4 entries drops ``map_ready`` on a stream of one grant word per ``clk_mac`` cycle, because a word's round trip through the two pointer synchronizers takes about 4.4 cycles.
     - low
     - The MAP FIFO has 8 entries, so such a stream keeps ``map_ready`` at 1 except while the gate loads grants from the pool or 240 or more entries are in use.
     - MAP FIFO unit bench; ``backpressure`` run
   * - R8
     - With the loop on from start-up, the full token bucket lets the uplink run at the MAC's rate, the integrator winds down to a depth of 12, and 1,109 granted blocks are lost once the bucket drains.
     - medium
     - The integrator holds while its own term drives the depth past 4 or 12 and the error pushes further (case 50).
     - the full-grant runs of case 50, which enable the loop together with the core while the bucket is full, and the integrator-limit phases of the ``backlog`` run (case 52)
   * - 19
     - A tree-stage gate of 70 ps of spread passes the tree that failed: release 1.0's tree gave 66.4 ps at the tree stage and 87.2 ps routed, and a new estimate proven only on a tree that the gate admits would never be compared with a routed one.
     - high
     - The estimate is measured first on release 1.0's tree, which the flow repeats exactly, against its routed arrivals, and each gate is the target less the measured error less 5 ps.
     - run records, Clock tree, section Estimate error on release 1.0's tree; gate lines of ``reports/cts_tree.rpt``
   * - 20
     - The gate judged ``clk_core`` alone, while the same tree call builds ``clk_fe`` and ``clk_mac``, and ``clk_mac`` went from 59.9 ps at the tree stage to 75.4 ps routed.
     - high
     - Every domain is held to a gate with its own measured error, or its tree is kept as in release 1.0.
     - gate lines of ``reports/cts_tree.rpt`` per domain; own clock check of the release run
   * - 21
     - A clock-balance step inside the ECO's repair sessions cannot work, since those sessions stop when an older cell moves, reroute only added or resized cells' nets and time on the entry parasitics.
     - medium
     - Any balance pass runs apart on ``route.odb`` before repair, changes cells in place or adds them, lists them for the route session and is judged on its own extraction.
     - not needed in release 1.1, whose tree passed the gate without it (run records, Clock tree)
   * - 22
     - The note on DRT-1231 named two pins as stopping every ECO, while three different pins stopped the ECO route sessions of the runs before release 1.0, one a functional D pin with no pad near it.
     - medium
     - The record states the pins as they stand, and the aim is one ECO route session, starting from a partial reroute of one stopped net with no ECO change.
     - ECO route log of release-1.1b, the release run of 1.1: one session, no DRT-1231 stop (run records, Release run of 1.1 (run release-1.1b))
   * - 23
     - After an unmapped read, ``rst_core_n`` falls while ``rvalid`` waits; ``s_axi_rvalid`` drops at once, but a synchronous-reset ``rresp`` register keeps SLVERR until the one more ``clk_cfg`` edge that the divider gives, so ``rresp`` reads 10 with its valid at 0 in reset. The same holds for ``bresp``.
     - medium
     - Bit 1 of each response bus is its register ANDed with the valid output, which carries the reset, in the RTL and in the layout.
     - bench ``registers`` run: three ``rst_core_n`` pulses while a write and a read wait with SLVERR, both buses checked at 00 from the reset edge; faults ``rresp_with_valid_flop`` and ``bresp_with_valid_flop`` of the sign-off configuration; four-state run
   * - 24
     - The base route session unroutes every net on an added cell, so a new register on the ``s_axi_rdata`` clock leaf would reroute that leaf, and a clock 0.6 ps earlier turns the +0.5 ps output hold of ``s_axi_rdata[27]`` negative, which repair limited to new cells cannot pad.
     - high
     - The new registers hang on a ``clk_cfg`` leaf that clocks no AXI output register, their endpoints are padded to the base ECO's hold margin, and every ``s_axi_*`` output's hold is reported before and after the ECO.
     - ECO edit report (leaf choice) and the output slack table of the release 1.2 run (run records, Release 1.2)
   * - 25
     - Both response buses are tied low in release 1.1 through a TIELO and a port buffer a bit, and moving bit 1 to the new logic leaves two dead ties, which ``[frozen]`` placement counts as removed cells if deleted and which serve no function if kept.
     - medium
     - The ties are deleted and listed under ``except`` with the reason, ``cells_removed`` is 2, and the port buffers stay.
     - ``frozen`` and ``goals`` of the release 1.2 configuration
   * - 26
     - Every row of ``final.odb`` is filled, so with every start cell locked the new gates, registers and pads find no site and legalization fails.
     - medium
     - The fillers are taken out before the edit, and the rows are filled again after routing by the finish stage's script.
     - ECO edit log (fillers removed, 39 cells legalized); ``placement`` and ``frozen`` of the release 1.2 configuration
   * - 27
     - A ``nets_rerouted`` ceiling taken from the netlist difference counts neither the nets that the route session opens where a wire is cut on its own pin (40 in release-1.1b) nor the router's rip-ups, so the goal fails on the first run.
     - medium
     - The ceiling comes from the route session's own net list, printed on the repaired database before routing, with half as many again for rip-ups.
     - ``goals`` of the release 1.2 configuration; ``eco/route_list.sh`` output in the release 1.2 run record
   * - 28
     - Spare scan flops with their clock on a tie cell have no ``test_clk`` arrival, so the scan reorder stops on the first one and nothing after placement is built. The clock check aborts on register clock pins that reach no clock mux, and the floorplan check in CI fails its scan coverage and scan-enable items on about 150 unchained flops.
     - high
     - Each spare flop is clocked from the ungated root net of the domain that most of its 16 nearest registers use, before the tree is built, has its ``SE`` on ``scan_en`` and is stitched like any other flop. A metal-only change then rewires only its ``D`` and the load on its ``QN``.
     - placement and tree stages of release-2.0; floorplan check in CI on the placed database; clock and scan checks (``make check_clocks``, ``make check_scan``) of release-2.0; the flop domain and chain items of ``scripts/check_spares.tcl``
   * - 29
     - Tie fan-out repair at placement replaces every TIEHI and TIELO with a new tie beside each load and deletes the original, so no revision pair is left side by side in ``final.odb``, and a later change of a bit must reach a distant cell found only by its position.
     - medium
     - The floorplan stage sets ``dont_touch`` on the 32 revision ties and their 16 nets, and the placement puts each pair side by side at the centre of its bit's loads and holds it FIRM.
     - ``scripts/check_spares.tcl`` on ``final.odb``, which reports each pair's driver, partner and distance and fails above 2 um or without ``dont_touch``; ``tests/check_spares_bad.sh``, which shows it failing on bad copies
   * - 30
     - The runs do not fit the eight hours set for the release. Release 1.2's ``make signoff`` from an empty build (2 h 50), a development run of 2.0 (1 h 50) and the release run (2 h 10) take about 6 h 50, and running 1.2 beside the RTL work shares the machine, which made the ``rtl`` proof of release 1.1 run out. The commit that the README named for 1.2's run predates the stamp fix.
     - high
     - Release 1.2 is not run again. The README names its last commit, e1884b0, and keeps its weakness listed, and the release run of 2.0 runs alone on the machine.
     - the README and the release notes of 2.0
   * - 31
     - Spares legalized at placement are moved again by the three legalizations of the tree stage and the two of the repair stage, among hold pads in the SRAM channels, so a check against their first places has nothing stable to compare with.
     - medium
     - Each cluster is put onto free sites and held FIRM before detailed placement, which legalizes the other cells around it, and no later legalization moves a FIRM cell. No cluster stands in the 6 um strip at a macro's pin face. The fix asked for no cluster in an SRAM pin channel at all, but the 12 um channels between the banks are 84 um deep and their floors cannot be brought within 25 um of a cluster from outside, so clusters stand in the 4 um of each such channel on the side away from the pins (specification, section Floorplan).
     - the ``moved`` and ``not_firm`` items of ``scripts/check_spares.tcl``, which compare ``final.odb`` with ``place.def``
   * - 32
     - A bench that takes the expected revision from the RTL's own definition lets a mutant of that value survive.
     - medium
     - The model states the expected value as the interface gives it (section Registers), and the bench checks ``REVISION`` against the model.
     - fault ``revision_left_at_2_0`` of the sign-off configuration (0x0200 in the RTL, caught by the bench); mutants
   * - 33
     - The respin draws the thinnest output hold again (``s_axi_rdata[27]``, +0.57 ps in release 1.2), and no step of the flow or its checks looks at it.
     - medium
     - ``scripts/check_ports.tcl`` and ``scripts/port_table.py`` report the hold and setup slack of every ``s_axi_*`` output at SS and FF beside release 1.2's figures, and fail on a negative slack.
     - ``make check_ports`` in ``make checks`` of release-2.0; ``tests/port_table_bad.sh`` in CI
   * - 34
     - CI still applies ``eco/cmp_csr.patch`` and tests the ECO's scripts, which fail once the change is in ``rtl/``.
     - medium
     - Release 1.2's patches, the ECO's scripts and its configuration leave the repository, and CI applies no patch and runs the bench, mutants, coverage and faults on ``rtl/``.
     - a fresh-clone run of ``.ci/run`` with an empty home at commit 40150d1: 12 steps passed, none failed, the bench step with the seven faults included
   * - 35
     - The base configuration allows both response buses as constant outputs with the reason that every response is OKAY, which release 2.0 makes untrue.
     - low
     - The entry names bit 0 of each bus, which stays 0 because the slave answers only OKAY and SLVERR.
     - ``signoff`` structure check on the base configuration
   * - 36
     - The read-data register of bit 4 loads through an enable mux fed back from its own output, so an OR of the flag ahead of its ``D`` forces ``rdata[4]`` to 1 on every read while the flag is set: a read of ``CONTROL`` returns 0x10, a refused read returns 0x10 with SLVERR, and ``rdata[4]`` changes under a waiting ``rvalid``.
     - high
     - The flag joins the ``D`` of ``s_axi_rdata[4]`` as flag AND ``read_due`` AND the ``STATUS`` select, through ``spare_21_nor0``, ``spare_21_inv0``, ``spare_21_nor1`` and ``spare_21_or0`` (``eco/net_list.txt``).
     - ``registers`` run on the patched sources (a read of ``CONTROL`` and a refused read with the flag set, a B SLVERR while an R waits); faults ``axi_error_in_read_data`` and ``axi_error_in_held_read_data``; ``equiv`` and ``rtl`` on the ECO database
   * - 37
     - Every existing net that gains a pin is rerouted whole on M2 to M5, so any of its wiring on V5, M6 or M7 disappears and the held layers fail.
     - high
     - The layers of every listed existing net are printed from the start DEF before the edit, and the edit stops if any of them is wired on V5 or above. None of the 13 is.
     - ``build/metal/reports/net_layers.txt`` (``make metal_layers``) in the run record; ``tests/net_layers_bad.sh``; the ``[frozen]`` layer items
   * - 38
     - The plan fits a session only if nothing fails: a development pass of about 2 h 20 plus a release run of about 4 h 25 that signs off release 2.0 again, although its sources and database are release-2.0b's.
     - high
     - ``make signoff`` compares the rebuilt ``final.odb`` with release-2.0b's committed checksum and signs off only the ECO configuration; release 2.0's sign-off is ``make signoff_base``. The development build of 2.0 started at the first minute.
     - the release run's stage times in the run record of release 2.1
   * - 39
     - The ECO's ``.odb`` read back from the spliced DEF loses FIRM places and ``dont_touch``, so the spare check fails on all 930 spares and 32 revision cells.
     - high
     - The routed wires are copied into the edited copy of ``final.odb`` shape by shape, and each copy is compared with its route. The edit lifts and restores ``dont_touch`` where it reconnects a pin.
     - the spare check on the ECO database (``make metal_checks``)
   * - 40
     - Release 2.0's faults edit ``rtl/``, which the ECO design does not read, and the revision fault plants 0x0201, the new correct value, so ``faults`` fails under ``--release``.
     - high
     - Every fault of the ECO configuration is planted in the patched copy under ``build/metal/src``, and the revision fault plants 0x0200.
     - ``faults`` on the ECO configuration
   * - 41
     - Routing on M1 departs from the base flow (M2 to M7) and can add a DRC class that the block lacks.
     - low
     - The change is routed on M2 to M5. Whether M1 changed was read once with M1 added to the ``[frozen]`` layers.
     - ``routing`` and ``drc`` on the ECO database; the M1 reading in the run record
   * - 42
     - The spare gates' outputs were never routed, and held wires may cover their access points, so the route can fail or need more nets than listed.
     - medium
     - Pin access is tried by the route itself with every other net held, before the list is fixed. The first trial left one short at ``spare_22_oai0/Y`` under the scan-enable net ``net8669`` on M2, so the change uses cluster 21's ``OAI22`` instead. Because the scratch router does not check corner spacing against held special wires, each route is checked again in the spliced database (``eco/metal_check.tcl``), and a marker on a listed net blocks its box for the next route.
     - the route and check logs of the release run; ``routing`` and ``drc`` on the ECO database; ``nets_rerouted`` at most the list's 21 nets
   * - 43
     - Release 2.0's farthest point from a full cluster (24.35 um) lies beside the CSR, so using those clusters breaks the 25 um item of the spare check.
     - medium
     - With a net list the spare check reports which clusters stay full and the farthest point from a full cluster without failing on it.
     - the spare check's report on the ECO database
   * - 44
     - The own scripts' defaults read release 2.0's netlist, parasitics and port reference, which would pass the ECO database falsely.
     - medium
     - ``make metal_checks``, ``metal_views_check`` and ``metal_hold_report`` point every input at ``build/metal`` and the ECO configuration's parasitics, and each report names the files that it read.
     - the headers of the own scripts' reports in the run record of release 2.1
   * - 45
     - The base flow already has a post-route ``eco`` stage, ``eco.odb`` and its report.
     - low
     - The metal-only stage is ``metal_*`` in ``build/metal``.
     - the make targets
   * - 46
     - The held tree is not unchanged to the picosecond once new wires couple to it.
     - low
     - The clock figures of the ECO database are reported beside release 2.0's, with the difference explained.
     - the own clock check on both databases, in the run record of release 2.1
   * - 47
     - Tapping a response bit after its port buffer puts a branch on the output port net.
     - low
     - The set term takes ``net8551`` and ``net8585``, the nets ahead of the output buffers of ``s_axi_bresp[1]`` and ``s_axi_rresp[1]``, and the two ready inputs after their input buffers.
     - ``eco/tap_proof.py`` on release 2.0's netlist; the net list
   * - 48
     - A ``rst_core_n`` while a frame's last word waits on ``up_*`` sends the next stored frame after the reset, with its old sequence numbers. Its header was already read ahead into the skid register, which marked the read side as inside a frame, and the flush waited for that whole frame.
     - high
     - A frame counts as started once its first word is presented on ``up_*``. The read side's flush reads on only for a started frame and drops a word read ahead of a frame not yet presented. The read-ahead stays, so frames go back to back.
     - uplink FIFO unit test: ``rst_core_n`` with the MAC stopped at words 16, 15, 8, 1 and 0 of 17-word frames and 3 and 0 of 4-word frames, a check for stored frames sent after every core reset without having been presented, and a check for idle cycles between stored frames while ``up_ready`` is 1
   * - 49
     - A ``rst_mac_n`` with the grant pool full keeps two grant words that ``GRANTS`` did not count, so a MAP source that resends what ``GRANTS`` shows as lost sends them twice. The word in the MAP FIFO's output register survived the flush, and the word in the pool's input register was counted only at its append.
     - medium
     - The MAP FIFO's flush clears its output register, and the pool counts a word in ``GRANTS`` when its input register takes it.
     - MAP FIFO unit test: ``rst_mac_n`` with every entry and the output register full, and a check for words delivered after every flush that were taken before it; grant pool unit test: ``stat_grant`` on the edge after every take, and the waiting word counted while the pool is full
   * - 50
     - Full grant from reset with the loop enabled together with the core and every loop register at its reset value, at 20 Gb/s with grants of 4 to 12 blocks, loses 375 to 4,610 beats at the ingress FIFO in 120,000 cycles, and a few at 25 Gb/s with 6- and 8-block grants. Each close or release moves the fill by a slot, four depth steps at 64 slots, so the proportional term alone puts the depth at 4 and the integrator, held at depth 4, never winds to the value that depth 4 at the set point needs. A set point of 32 words is also the whole closed-slot space of a channel at 32 slots, and a base of 8 starts the loop at a depth that overloads the uplink.
     - high
     - The integrator holds on the depth that its own term gives. ``LOOP_BASE`` resets to 4, ``LOOP_SETPOINT`` to a quarter of a channel's closed-slot space (8, 12 and 14 words at 32, 64 and 128 slots) and ``LOOP_GAIN`` to ``KP`` 64, ``KI`` 1, ``SHIFT`` 10, so one slot is at most two depth steps.
     - full-grant runs from reset with the loop on, with 4-, 8- and 12-block grants at 20 Gb/s and 3- and 6-block grants at 25 Gb/s, each with ``INGRESS_OVERFLOW`` 0
   * - 51
     - At 32 slots with 160-block grants the loop keeps every depth at 4 at 20 and at 25 Gb/s (1.147 words per block), where the programmed rate would carry depth 5 or 6. The fill counts the open slot's words, which average 16 with long grants, above the set point of 8.
     - medium
     - None in the design: set points of 20 and 24 words at 32 slots lost blocks with long and with 4- and 8-block grants. The specification states the limit (section Rate loop).
     - the review's full-grant runs on a 32-slot copy of the testbench, outside the bench, which builds 64 slots
   * - 52
     - The full-grant runs do not judge the new hold rule: with the high-limit flag stuck at 0, or with no hold at all, they pass and deliver the same words as the design. The sign-off mutant check left the two flag-write mutants of ``cmp_rate_loop`` alive.
     - medium
     - None in the design. The ``backlog`` run ends with phases that drive every channel's integrator to its high limit and, with alternate channels held, to its low limit, and read back the depths that held integrators give.
     - ``backlog`` run, integrator-limit phases; each of the two flag-write mutants fails it
   * - 53
     - The specification said only that close updates of one channel read flags one update old; a model needs the window.
     - low
     - The specification states it: an update whose buffer write comes within 5 cycles of the channel's previous one reads the flags of the update before that.
     - the review's unit bench of ``cmp_rate_loop`` against the equation, run outside the repository (about 2.4 million depths, 0 mismatches), which fails when the flags are taken a cycle early
