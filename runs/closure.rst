Closure of signoff-g's misses (runs place-h to signoff-h)
=========================================================

Run signoff-g ended SIGNOFF OPEN with ``rtl``, ``ir``, ``slack`` and ``clocks`` open, and the project's own scripts missed on ``clk_core`` skew and insertion.
Each class below was fixed at its cause, on the frozen RTL, and the whole flow was rebuilt from synthesis in ``build/flow`` as runs place-h, cts-h, route-h, eco-h and signoff-h.
Figures are at SS with placement parasitics up to the tree and repair, and from extracted parasitics from route-h on, unless a row says otherwise.

Register names (``rtl``)
------------------------

The name-matched comparison found 12 unnamed flops and 50 RTL registers without a partner.
Five synthesis steps lost the names: ``memory_dff`` folded ``u_csr.read_word`` into a read port that ``memory_map`` rebuilt unnamed, ``memory_share`` packed the stage words of each ``cmp_sync`` into one word, ``opt_merge`` folded equal registers into their twins (sign bits, a pointer's top bit and its Gray copy, the packer's duplicated selects), ``opt_dff`` replaced the quantizer's constant round-mask bit, and FSM extraction re-encoded the grant table's state into new flops.
``flow/synth.tcl`` now maps memories with ``-nordff -nowiden``, keeps the equal registers apart, keeps the constant bit with ``-keepdc`` in the quantizer, and leaves FSM extraction out.
The netlist grows from 75,289 to 76,109 cells, of which about 880 keep ``read_word`` and ``counter_index`` apart.
On the synthesized netlist the ``rtl`` check proved 109 of 109 outputs, 20,127 of 20,401 next states and 1,353 of 1,353 macro inputs, with no difference in 64 random runs of 20,000 cycles.
A synchronizer stage merged with another had also been a crossing fault, and every ``cmp_sync`` now has its stages times width in flops.

Outline
-------

The larger netlist grew the computed die to 235.872 x 168.480 um, over the locked die-area goal of 39,613 um2.
The floorplan stage now keeps the outline of RTL freeze, 235.494 x 168.210 um, at 53.2% starting utilization (``make check_area``: pass), and every macro keeps its place.

Clock tree
----------

The record ``clock-tree.rst`` gives the cause and the three ways of building the tree.
On place-h the tree stage gave::

    group                         sinks earliest     mean   latest   spread
    clk_core                      17017    325.3    370.0    391.8     66.4
    clk_cfg                         256    377.8    381.4    385.0      7.2
    clk_fe                         2122    191.1    233.9    251.5     60.4
    clk_mac                         647    244.0    283.2    303.9     59.9
    clk_cfg_out port at 387.9 ps, +6.5 ps from the mean clk_cfg register arrival

against 403.7 to 492.3 ps (spread 88.5) on ``clk_core`` and a ``clk_cfg`` mean of 447.1 ps in cts-g.
Three SRAM read clocks fell short of their 60 ps lead (ingress lane 0 6.8 ps, lane 2 18.3 ps, uplink 13.9 ps), and repair pads their inputs instead.

Scan order and hold buffers
---------------------------

``flow/scan_reorder.tcl`` reorders each chain after the tree so that neighbours share a leaf clock net, and repair now pads each endpoint once (it had padded an endpoint once for its rising and once for its falling data).
On cts-h the links between leaf nets fell from 15,795 to 3,489, and the QN-to-SI wire grew from 63.9 to 88.7 mm.

.. list-table::
   :header-rows: 1

   * - run
     - SS pads
     - FF pads
     - all pads
   * - cts-g
     - 3,956
     - 14,899
     - 18,837 (7.75% of cell area)
   * - cts-h
     - 1,087
     - 851
     - 1,938

Power grid
----------

The worst drop of signoff-g (4.42%) sat at the edge regfiles.
A regfile's current ran up to 12 um sideways along M6 to the nearest M7 strap, and the 1.6 um M8 straps every 21.6 um carried it 20 to 40 um to a feed point.
Each SRAM now has its own M5 and M7 straps every 2.7 um a net, the core's M8 straps are 2 um wide every 7.2 um a net, and the analysis feeds every M8 strap that the chip's M9 mesh crosses, every 40 um per rail.
An own estimate on route-g with the grid rebuilt gave 1.49% on VDD and 1.76% on VSS.
M7 tracks taken rose from 7.9% to 14.7%; route-h still routed with no overflow and no violation.

Routing and ECO
---------------

route-h used 19.8% of the tracks in global routing with no overflow, and detailed routing took 4,116 s at 10 threads to 0 violations.
With extracted parasitics and the flow constraints it stood at::

    route extracted ss: setup WNS -4.5 ps TNS -4.5 ps, hold WNS -2.8 ps TNS -5.4 ps

The ECO stage (``flow/eco.tcl``) met these at its entry, each corner and mode with its own constraints::

    eco: entry   ss func  setup WNS     -4.5 ps  TNS      -4.5 ps      1 endpoints failing
    eco: entry   ss shift hold  WNS     -5.0 ps  TNS      -5.0 ps      1 endpoints failing
    eco: entry   ff func  hold  WNS     -1.2 ps  TNS      -1.2 ps      1 endpoints failing
    eco: entry   ff shift hold  WNS     -9.0 ps  TNS     -61.6 ps     12 endpoints failing

against -15.8 ps of setup and -16.3 to -44.4 ps of hold on route-g.
It resized one cell and placed 26 pads, with no older cell moved.

The first routing of the ECO stopped in its first pass with ``[ERROR DRT-1231] Pin u_packer.channel_partial\[1353\]$_DFF_P_/D does not have access point``, on a flop that no pad stands within 3 um of, and the stage listed its net and ran again with it unrouted, as it is written to.
The second routing ended with 0 violations after 1,452 s of detailed routing (1,557 s for the session at 10 threads).
The stage's own timing sessions, on the extracted ECO database with each mode's constraints, found every corner and mode clean::

    before  ss func  setup WNS     -4.5 ps  TNS      -4.5 ps      1 endpoints failing
    before  ss shift hold  WNS     -5.0 ps  TNS      -5.0 ps      1 endpoints failing
    before  ff func  hold  WNS     -1.2 ps  TNS      -1.2 ps      1 endpoints failing
    before  ff shift hold  WNS    -23.4 ps  TNS     -81.6 ps     13 endpoints failing
    after   ss func  setup WNS      0.0 ps  TNS       0.0 ps      0 endpoints failing
    after   ss shift hold  WNS      0.0 ps  TNS       0.0 ps      0 endpoints failing
    after   ff func  hold  WNS      0.0 ps  TNS       0.0 ps      0 endpoints failing
    after   ff shift hold  WNS      0.0 ps  TNS       0.0 ps      0 endpoints failing

The cause of DRT-1231 on an untouched pin of a routed database was found only later (section DRT-1231 on untouched pins), and each such stop costs a routing session of about 25 minutes.
Like repair before its fix, the ECO lists a failing endpoint once for its rising and once for its falling data and pads both, so it can place twice the pads it needs; its setup reserve covered them here.

Slew of wide nets (eco-j)
-------------------------

signoff-i left 55 test-enable (SE) pins of clock-gate clones over the 320 ps slew limit at SS, all on three nets of the ``scan_en`` distribution.
A session on eco-i's database with its extracted parasitics found the worst of them on one net of 88 clone SE pins over 46 x 26 um, driven by a BUFx24 from the repair after the tree::

    wire10087/A slew 141.0 ps, wire10087/Y slew 35.7 ps
    net10069: 88 loads, pin capacitance 29.5 to 36.5 fF, wire capacitance 35.5 fF
    u_reorder.g_slot[15].u_open_gate.u_icg_clone_8/SE  320.000  349.746  -29.746 (VIOLATED)

The driver's own slew was 36 ps, so the wire tree was at fault, not the drive.
The case analysis of ``scan_en`` had not hidden it: the same session found the 55 pins in functional mode too, and the ECO's ``repair_design``, which times the nets that it makes with lumped loads, had left these nets as they were.
The ECO (commit 47a4384) now splits the loads of each net of eight or more loads whose routed slew reaches 90% of the limit among BUFx4f buffers, one at the centre of the loads of each 20 um square that holds two or more (16 at most a buffer), driven from the old net.

eco-j ran that ECO on route-h, with a threshold of 80% (256 ps) in its repair sessions, outside make at 4 threads: 15 nets were split among 90 buffers, the pads stayed at 26 (so the padding of rising and falling paths apart, fixed in the same commit, had cost no pads on route-h), and its timing sessions on the rerouted and extracted database found::

    after   ss func  0 slew, 0 capacitance and 0 fanout limits missed
    after   ss shift 0 slew, 0 capacitance and 0 fanout limits missed
    after   ff func  0 slew, 0 capacitance and 0 fanout limits missed
    after   ff shift 0 slew, 0 capacitance and 0 fanout limits missed

with setup and hold at 0 misses in every corner and mode.
The same count on route-h's extraction, before the ECO, read 132 slew misses at SS, the figure of signoff-h's electrical check.
Its routing stopped twice on DRT-1231 (on ``u_packer.channel_partial[1353]/D``, as in eco-h and eco-i, and on ``u_burst_gate.next_valid[6]/SI``) and ended with 0 violations on the third session, 3,314 s of detailed routing at 4 threads.
Since then the route session routes again within itself, twice at most, with each newly listed net opened, before it leaves the net to a new session.

In the whole run signoff-j (threshold 288 ps) the ECO split 5 nets among 36 buffers, next to 49 buffers of ``repair_design`` and 23 pads, and its timing sessions found 0 slew, capacitance and fanout misses and no setup or hold miss at SS and FF in both modes.
Its first route session stopped on DRT-1231 at ``u_reorder.g_slot[55].entry_frame_seq[3]/SE`` and then at ``u_burst_gate.next_valid[6]/SI``, the same pin as in eco-j, and its third routing in the same session, with both nets open, ended with 542 violations after 3,553 s; the stage then ran a new session with both nets open from the start, which ended with 0 violations after 1,675 s.
So a second call of the router in one session after DRT-1231 does not route clean, and the routing within the session cost about an hour in signoff-j for nothing.

DRT-1231 on untouched pins
--------------------------

The detailed router cuts every wire at the edges of the boxes it works in, which lie on gcell lines, and the cut ends stay in ``route.odb``.
On a routed database the router's first passes read every routed net of each box again, take a cut end that lies on a pin for the net's connection to that pin, and stop with DRT-1231 when none of the pin's access points lies inside the same box.
Both stops of release-1.0 are of this kind.
The SE pin of ``u_reorder.g_slot[55].entry_frame_seq[3]`` (SDFHx1, R0) spans x 179.545 to 180.563 um on M2, its wire ends at x 179.550 um, a gcell line and an edge of the first pass's boxes, and its access points all lie at x 179.577 um or beyond, so the box on the left has none.
The SI pin of ``u_burst_gate.next_valid[6]`` is cut at x 53.010 um, an edge of the third pass's boxes, with its access point at 52.929 um on the other side.
Pin access itself ended with no pin short of an access point, and no strap, fill or ECO cell stands near either pin.

A session on release-1.0's ``route.odb`` that opened one unrelated net and made no ECO change stopped on the same SE pin in its first pass, so the partial reroute, not the ECO, causes the stop.
Opening only the SE pin's net instead routed clean in two passes.

The ECO's route session (commit f8af35c) now decodes every routed signal net before it routes, finds the cut ends and vias on any gcell line (the later passes shift their boxes by one to six gcells), and opens every net that has one on its own pin, in about 30 s.
On release-1.0's ECO inputs with an empty list of stopped nets it opened 37 nets, the two stopped ones among them, and one session routed to 0 violations and 0 open nets with no DRT-1231, in 4,169 s at 4 threads beside other runs; the committed script stopped on the SE pin after 30 minutes on the same inputs.
The four timing sessions on that database found 0 failing endpoints and 0 slew, capacitance and fanout misses, with worst paths within 0.1 ps of release-1.0's.
The release run of 1.1 still used the older script and stopped once, on the SI pin of ``u_burst_gate.next_valid[6]``, before its second session routed clean.
A session of the new script on release-1.1's ECO inputs (its ``route.odb``, last repair database and list of changed cells), with an empty list of stopped nets, opened 40 nets, the SI pin's among them, and routed in one session to 0 violations and 0 open nets with no DRT-1231, in 1,245 s of detailed routing at 12 threads (violations 1,385, 84, 56, 1, 1, 0), where the release run had needed two sessions. A first try at 4 threads beside the release run's sign-off was stopped by the kernel for lack of memory at 30% of its first pass.
The list of stopped nets for another session stays, for a stop of any other cause, such as a new cell that takes a neighbour's last access point.

Known weaknesses
----------------

* The ECO stage's routing stopped with DRT-1231 on pins that it did not touch, up to and including the release run of 1.1, which routed in two sessions. The route session now opens the nets whose wire is cut on their own pin at a gcell line (section DRT-1231 on untouched pins), which was seen to route in one session on the ECO inputs of release-1.0 and of release-1.1, but has not yet run inside a whole ``make signoff``. It opens more nets than need it (35 of 37 on release-1.0), looks at instance pins only, and rests on the router cutting its work boxes on whole gcells.
* The scan reorder's late-link penalty (10 um per ps beyond 5 ps) was chosen among four settings on the tree of cts-g and not tuned again on cts-h.
* signoff-h's ``rtl`` check found ``u_packer.merge_offset[2:0]`` dropped by synthesis and 51 next states different, while signoff-i's check of a netlist from the same synthesis passed every item; the cause of that difference was not looked into.
* The ECO's buffers on the enable and test-enable nets of the clock-gate clones (commits 6007d4a and 47a4384) fix a slew miss that the tree and repair stages should not leave: repair after the tree judges these wide nets with placement parasitics, which showed them within the limit.
* The ECO counts slew, capacitance and fanout misses at SS and FF only; TT is judged by the signoff command alone. Up to commit 63ee719 its parser stopped on a real fanout miss line, which carries no slack figure; no run had a fanout miss, and ``tests/eco_limits_bad.sh`` now covers that form and a line that it cannot read.
* Small duplicates remain between the session set-up of the ECO, repair, route and scan-order stages, between the net renaming of the ECO and finish stages, and between the clock-gate cell models.
* The placement picture read the kit's RVT and LVT LEFs only, so it drew SLVT cells as empty boxes, up to commit ca61737.
* Up to commit 6c74d1a the hold-buffer check classed a buffer as core-to-cfg only when a register drove its chain directly, and the chain's driver is mostly a gate, so it classed none: its bad-input test planted 20 buffers on ``clk_core`` to ``clk_cfg`` paths and found 0 in that class, and looked only for the area failure. The check now takes the domains from the worst hold path to the padded pin, and the test expects the 20 (41 found on cts.odb of signoff-j, 21 of them from repair).
* The scan-shift compile of CI is mostly Verilator's serial conversion of the 76,000-cell netlist (about 130 to 165 s), so more compile jobs saved little.
