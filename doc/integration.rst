Argent-CMP integration notes
============================

``argent_cmp`` is delivered as a hard block of 235.494 x 168.210 um (core 231.174 x 163.890 um) for the chip top.
It has four functional clocks plus a test clock, three resets, VDD and VSS, and it routes its own signals on M1 to M7.
This guide tells you what the top must provide, what the block's views assume, and how the top's acceptance check reads them.
Release 2.1 is a new layout of the block, built from RTL that adds the AXI error flag and mends three defects at the pins, on the outline, pins and budgets of release 2.0 (see Release 2.1). The README lists what is closed and open, and the table at the end of this guide gives each figure with the run that made it.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/`` from the routed database ``build/flow/final.odb``, and ``make finish`` writes the GDS as ``build/flow/final.gds``.
In release 2.1 they come from release 2.1's layout, with the same files as in release 2.0, and the set for the top is the one that the release run, release-2.1b, made (release notes, section Release 2.1).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``final.gds``
     - the routed block with fill and the kit's cells merged, and a text label on every pin, with the SRAM and regfile macros as abstracts without layout
   * - LEF
     - ``argent_cmp.lef``
     - abstract with the signal pins on the block edge, VDD and VSS as the M8 straps, and one obstruction over the whole block on each of M1 to M7
   * - Liberty
     - ``argent_cmp_ss.lib``, ``argent_cmp_ff.lib``
     - one timing model per corner, functional arcs with the scan arcs of shift mode added (see Timing model)
   * - netlist
     - ``argent_cmp.v``
     - the final Verilog netlist, scan included
   * - SPEF
     - ``argent_cmp_ss.spef``, ``argent_cmp_ff.spef``
     - parasitics extracted from the routed wires, the same in both files because the kit has one set of extraction rules
   * - SDC
     - ``argent_cmp_func.sdc``, ``argent_cmp_shift.sdc``
     - the constraints of each mode as signed off, with a header that restates each commented source constraint and its reason

``make views_check`` then reads the views as a chip top would (see Acceptance check).

Clocks
------

Every clock enters at a block pin, and each domain has its own clock mux beside that pin, which selects ``test_clk`` when ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - source in the top
     - side
   * - ``clk_core``
     - 1,125 MHz
     - node PLL
     - northwest corner (x = 4.0 um)
   * - ``clk_fe``
     - 204.8 MHz
     - down-converter, asynchronous
     - west
   * - ``clk_mac``
     - 390.625 MHz
     - 25G MAC, asynchronous
     - east
   * - ``test_clk``
     - 100 MHz
     - tester, scan shift and capture
     - northwest corner (x = 5.0 um)
   * - ``clk_cfg_out`` (output)
     - 562.5 MHz
     - ``clk_core`` divided by two inside the block
     - north, beside the AXI4-Lite pins

``clk_cfg_out`` is the block's own register clock ``clk_cfg`` brought out to the boundary.
You must clock the AXI4-Lite master from ``clk_cfg_out``, not from a divider of your own, because the AXI budgets count from that pin and a second divider would not know the block's phase.
Define it in the top as a clock generated from ``clk_core``, divided by two, on the block's ``clk_cfg_out`` pin.
It stops low during a core reset, after it has finished its high phase.
Do not time ``clk_fe`` and ``clk_mac`` against the core clocks, because every crossing inside the block is synchronized.

Port budgets
------------

The block is signed off with these budgets outside it, each measured from the clock edge at the pin.
Drive every input with a cell no stronger than ``BUFx4_ASAP7_75t_R`` and keep each output's load near 4 fF, as the budgets assume.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay max / min (ns)
     - output delay max / min (ns)
   * - ``fe_*``
     - ``clk_fe``
     - 1.95 / 0.12
     -
   * - ``map_*``
     - ``clk_mac``
     - 1.15 / 0
     - 1.15 / 0
   * - ``up_*``
     - ``clk_mac``
     - 1.28 / 0
     - 1.28 / 0
   * - ``s_axi_*``
     - ``clk_cfg_out``
     - 0.80 / 0
     - 0.80 / 0
   * - ``scan_*``, and every timed port in shift mode
     - ``test_clk``
     - 4.0 / 0
     - 4.0 / 0

Resets
------

Each reset is active low, asserted asynchronously and released through a synchronizer in each domain that it reaches.
The handshake outputs of a domain go to 0 as soon as its reset asserts.
A reset shorter than its minimum length can leave a clock, a synchronous reset or a flush handshake unfinished.

.. list-table::
   :header-rows: 1

   * - pin
     - side
     - resets
     - minimum length
   * - ``rst_core_n``
     - north
     - the core and cfg domains, and it stops ``clk_cfg_out``
     - 8 ``clk_core`` cycles (7.2 ns)
   * - ``rst_fe_n``
     - west
     - the front-end side of the ingress FIFO
     - 2 ``clk_fe`` cycles (9.8 ns)
   * - ``rst_mac_n``
     - east
     - the MAP write side and the uplink read side
     - 2 ``clk_mac`` cycles (5.12 ns)

The interface document, section Resets at the pins, gives what each output does during and after a reset.

Test
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional mode.
In test mode every domain runs on ``test_clk`` through its own tree, and the reset synchronizers follow the reset pins directly, so the tester drives the resets against ``test_clk``.
The 16 chains run from ``scan_in[k]`` to ``scan_out[k]`` and are spread along the south side.
Most chains invert, because the scan flop has only an inverted output.
The chains of releases 2.0 and 2.1 hold their spare flops as well, so take chain lengths and order from the netlist of the release that you integrate.
``test_mode`` is a static mode pin. It must settle before shift starts, and it has no timing arc in the model.

Pin map
-------

Every signal pin lies on the block edge.

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - layer
     - span along the edge (um)
   * - west
     - ``fe_valid``, ``fe_tag[27:0]``, ``fe_data[255:0]``, ``clk_fe``, ``rst_fe_n``
     - M6
     - y = 31.6 to 134.2
   * - east
     - ``map_valid``, ``map_ready``, ``map_data[63:0]``, ``up_valid``, ``up_ready``, ``up_last``, ``up_data[63:0]``, ``rst_mac_n``, ``clk_mac``
     - M6
     - y = 88.3 to 118.1
   * - north
     - ``s_axi_*`` (the five AXI4-Lite channels), ``clk_cfg_out``, ``rst_core_n``
     - M5
     - x = 76.8 to 117.7
   * - northwest corner
     - ``clk_core``, ``test_clk``
     - M5
     - x = 4.0 and 5.0
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - M5
     - x = 6.7 to 228.8

The front-end pins are on M6 because the regfile column inside the west edge blocks M1 to M4.

Placement and routing
---------------------

Keep top-level cells at least 5 um from the block edge on every side.
That keep-out leaves room for the top's wires to reach the M5 and M6 pins, which sit on the block edge with no room inside it.
Place the block in R0 on the top's site grid (0.054 x 0.270 um).
The LEF obstructs M1 to M7 over the whole block, so top signals cross the block only on M8 and M9, and M8 only between the supply straps.

Power
-----

The block has VDD and VSS only, and its supply pins are its M8 straps, which run east to west across the block.
Join them from an M9 mesh that crosses the block with a VDD strap at x = 10 um from the block's origin and then every 40 um, and a VSS strap 20 um after each VDD strap (x = 30, 70, ... um).
The block's IR analysis feeds each rail at every crossing of that mesh with one of its M8 straps, as the block's sign-off configuration lists them, so a coarser or shifted mesh will give a larger drop than the block's own figure.
The static drop limit of 3% per rail at SS is shared with the top, whose own drop from the pads to the M9 mesh adds to the block's.

.. list-table::
   :header-rows: 1

   * - M8 straps
     - VSS centres (um)
     - VDD centres (um)
     - feed points
     - run
   * - 2 um wide, 7.2 um apart on each net, VDD and VSS alternating every 3.6 um
     - y = 6.16, then every 7.2
     - y = 9.76, then every 7.2
     - 132 VDD, 138 VSS
     - release-1.0

Timing model
------------

Each Liberty file is written with one corner loaded and the functional constraints, with the input drivers and output loads taken out so that your own drivers and loads apply.
The arcs carry no on-chip-variation derate, so apply the top's own derate to the block as a cell.
Each file holds these arcs:

* setup and hold of the ``fe_*``, ``map_*`` and ``up_ready`` inputs against ``clk_fe`` and ``clk_mac``, and clock-to-output of the ``map_ready`` and ``up_*`` outputs
* setup and hold of the AXI4-Lite inputs and clock-to-output of its outputs against ``clk_cfg_out``, and a clock-to-output arc from ``clk_core`` to ``clk_cfg_out`` that carries the forwarded clock's delay
* the clock tree's delay from ``clk_core``, ``clk_fe`` and ``clk_mac``
* the scan arcs of shift mode: setup and hold of ``scan_in`` and ``scan_en`` and clock-to-output of ``scan_out`` against ``test_clk``, with the tree delay of ``test_clk``
* the reset and scan pins' functional bounds, which the block's constraints set with ``set_max_delay``, as setup arcs

The model writer ties each arc to the pin where its clock is defined, and ``clk_cfg`` is defined inside the block, so the AXI4-Lite arcs are taken from the block's own timing of the same paths, with the derates off as in the rest of the model.
Those arcs name the output pin ``clk_cfg_out`` as their related pin. OpenSTA and OpenROAD read them with a warning (STA-1212, timing group from output port) and time them, but check that your own timer does the same.
An output arc holds the slowest delay only, so a hold check on an output in the top is optimistic. Keep the block's own output-hold figures (see the table below) in view.
The SRAMs and regfiles have typical-only abstract timing models, so every arc through them, and any figure that rests on them, is an estimate. Each Liberty file says so in its header comment.

Acceptance check
----------------

``make views_check`` (``scripts/views_check.tcl``) reads the views as a chip top would and fails on any of these:

* a pin that is missing in one of the LEF, the netlist, the two Liberty files and the GDS labels, or whose direction differs between them
* a GDS pin label that lies on no LEF shape of its pin, on the same layer, or a pin that is not on its side of the pin map above
* a LEF without the M8 supply pins or without obstructions over the whole block on M1 to M7
* a block that does not place in R0 on the site grid of a top floorplan with 60 um of room and the 5 um keep-out, or a feed point of the sign-off configuration without an M8 to M9 via of its rail from the top M9 mesh described under Power
* a port whose worst setup or hold slack on the Liberty model, in a top netlist that instantiates the block, differs from the block's own timing of the same port by more than the tolerance below, in either mode at either corner

The timing comparison gives both sides the same budgets, counted from the clock at the pin, the 4 fF output loads, no input drivers and no derate, because the model is written that way.
The block side is ``sta`` on the netlist, the SPEF and the kit's Liberty, and the top side is OpenROAD on the block's LEF and Liberty.
The functional ports with budgets (``fe_*``, ``map_*``, ``up_*``, ``s_axi_*``) and the shift-mode scan ports are compared, inputs on setup and hold and outputs on setup.
The reset pins and the functional bounds of the scan pins are not compared, because their ``set_max_delay`` bounds ignore the clock latency and have no equivalent on a cell arc.

The tolerance is 0.5 ps for an input and 4.0 ps for an output.
An input's setup or hold arc is the block's own margin at the same conditions, so the two sides differ only by the rounding of the Liberty values.
An output's clock-to-output table is the delay at the bare port plus the last driver's own delay for the added load, with the load lumped at the driver.
The block's own timing sees the 4 fF through the routed port wire, which adds up to the wire's resistance times 4 fF.
The most resistive output wire is that of ``up_data[25]`` (986 ohm in the SPEF), so the difference stays under 3.9 ps.

The model takes every arc with an ideal edge at the pin.
With the ``BUFx4_ASAP7_75t_R`` driver of the budgets, the block's own timing differed from the model by up to 7.9 ps (setup of an ``fe_data`` input) in a trial on the views of route-g (run views-g, functional mode, SS), so keep that much margin in the top, or time the block flat from its netlist and SPEF.
``tests/views_check_bad.sh`` (``make bad_views``) shows the check failing on a pin renamed in the LEF, a pin moved along its edge in the LEF, and a setup arc changed by 40 ps in the SS Liberty.

Layout revision
---------------

Software reads the layout revision of the block from ``REVISION`` at 0x018 (interface, section Registers), with the major revision in bits [15:8] and the minor revision in bits [7:0].
Release 2.0 reads 0x0000_0200, and release 2.1 reads 0x0000_0201.
``ID`` stays 0x41434D50, so your driver reads ``REVISION`` to tell the layouts apart, and a later release that changes only metal layers changes its value.
A read of 0x018 also tells the earlier releases apart.

.. list-table::
   :header-rows: 1

   * - release
     - response to a read of 0x018
     - ``s_axi_rdata``
   * - 1.0 and 1.1
     - OKAY
     - 0
   * - 1.2
     - SLVERR
     - 0
   * - 2.0
     - OKAY
     - 0x0000_0200
   * - 2.1
     - OKAY
     - 0x0000_0201

Release 2.1
-----------

Release 2.1 keeps the outline, pins, budgets, clocks, supply pins and view files of release 2.0, and it is built again from synthesis, so every figure of its layout comes from its release run, release-2.1b.
``STATUS[4]`` (``AXI_ERR``) is new and ``REVISION`` reads 0x0000_0201 (interface, sections Registers and AXI error flag).
The loop registers reset to new values (``LOOP_BASE`` 4, ``LOOP_SETPOINT`` 12 at 64 slots, ``LOOP_GAIN`` 0x000A0140), so firmware that relied on the old reset values must write its own.
After ``rst_mac_n``, ``GRANTS`` counts every grant word that the pool kept, so a MAP source can resend exactly the words taken on ``map_*`` beyond that count.
After ``rst_core_n`` the uplink sends only the rest of a frame whose first word was already on ``up_*``.
In the release run, release-2.1b, ``clk_core`` reaches its registers 333.5 ps latest and 304.6 ps mean after the ``clk_core`` pin at SS, and ``clk_cfg`` 316.5 ps latest; in shift mode ``test_clk`` reaches the ``clk_core`` registers 337.5 ps latest and the ``clk_cfg`` registers 308.5 ps.
The thinnest ``s_axi_*`` output hold is +18.1 ps at FF (``s_axi_rdata[10]``), and the views check passed.

Release 2.0
-----------

Release 2.0 keeps the outline, pins, budgets, clocks, supply pins and view files of release 1.2.
It is built again from synthesis, so every figure of its layout comes from its release run, release-2.0b.
``s_axi_bresp[1]`` and ``s_axi_rresp[1]`` switch as in release 1.2, now from logic in the RTL, and bit 0 of both buses stays 0.
The block also holds spare cell clusters, which serve no function in this release, and the 16 pairs of tie cells behind ``REVISION`` (specification, section Readiness for metal-only changes).
A later release that changes only metal layers is meant to keep every cell and its place, the pins and the outline, so your floorplan of the block stays as it is.

Release 1.2
-----------

Release 1.2 keeps every pin, budget, clock and view of release 1.1.
Only ``s_axi_bresp[1]`` and ``s_axi_rresp[1]`` change: they were tied low and now switch, driven through their port buffers from two new registers on a ``clk_cfg`` leaf, and the Liberty model has a clock-to-output arc against ``clk_cfg_out`` for each.
Bit 0 of both buses stays tied low.
In the release run, release-1.2, ``s_axi_rresp[1]`` and ``s_axi_bresp[1]`` have +618.1 and +712.8 ps of setup slack against the 0.80 ns budget, and +56.7 and +40.6 ps of hold against ``clk_cfg_out`` at SS (+27.4 and +20.4 ps at FF).
The thinnest output hold of the block stays that of ``s_axi_rdata[27]``, +0.57 ps at SS (+0.49 ps in release 1.1), and no ``s_axi_*`` output lost more than 2.8 ps of hold (run records, Release 1.2, section Output slack before and after).
The clock trees are those of release 1.1 but the ``clk_cfg`` leaf of the new registers: ``clk_cfg`` reaches its registers 312.7 ps latest and 310.1 ps mean after the ``clk_core`` pin at SS (312.8 and 309.8 ps in 1.1), and the ``clk_core`` figures below are unchanged.

Clock-tree figures
------------------

Release 1.1 keeps every pin, view and budget of release 1.0 and changes only the clock tree.
The ``clk_core`` and ``clk_cfg`` clock paths, from the clock muxes and the divider through every buffer and clock gate, use the kit's SLVT cells (about 2,180 clock cells), and the ``clk_fe`` and ``clk_mac`` trees stay in LVT.
The SLVT clock cells leak more, and the block's power at the workload rises from 75.4 to 78.3 mW.

Insertion delay.
In the release run, release-1.1b, the ``clk_core`` insertion delay is 317.5 ps latest, 291.9 ps mean and 266.1 ps earliest from the block's ``clk_core`` pin at SS (target 350 ps), and 217.4 ps latest at FF, and ``clk_cfg`` reaches its registers 312.8 ps after the ``clk_core`` pin (target 420 ps).
Plan the top's ``clk_core`` tree for those figures.
No data port of the block is timed against ``clk_core``, so the insertion moves no port budget.
It does move ``clk_cfg_out``, which follows the ``clk_core`` tree to the divider, and the Liberty model carries that delay in its ``clk_core`` to ``clk_cfg_out`` arc (399.0 ps at SS, 230.1 ps at FF), so a top that clocks its AXI4-Lite master from ``clk_cfg_out``, as it must, needs no allowance of its own.
If the top balances other ``clk_core`` loads against the block, balance them to the model's latency, not to the target.

Skew.
The register skew inside the block is 51.4 ps on ``clk_core``, 6.8 ps on ``clk_cfg``, 47.3 ps on ``clk_fe`` and 33.1 ps on ``clk_mac`` at SS, in both modes (target 80 ps).
Every path between the block's registers was timed with the routed tree's own arrivals, with 5% on-chip variation and the clock uncertainty of the constraints, and closes at SS, TT and FF in both modes.

Release 1.0.
Release 1.0 missed both ``clk_core`` targets at SS: 386.4 ps latest and 352.7 ps mean insertion, 87.2 ps of skew.
A top planned for release 1.0's 386.4 ps should move to release 1.1's figures; the skew miss asked nothing of the top, since every path closed with the routed arrivals.

Figures and estimates
---------------------

The figures below come from the release run, release-1.1b, one ``make signoff`` of commit 9e43901 from an empty build folder: the whole sign-off command, and the project's own scripts, ``make views_check`` and ``make hold_report`` on the same finished database. A row that names another run says so.
Release 1.2's release run, release-1.2, gave the same figures on its database within 0.7 ps of slack and skew and 6 needed hold buffers, and the section Release 1.2 gives those that the top sees (run records, Release 1.2).
Releases 2.0 and 2.1 are new layouts, so these figures do not describe them, and their figures come from their release runs, release-2.0b and release-2.1b (run records, and the README's table of targets).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
     - estimate
   * - static IR drop at SS with the feed points above
     - 1.50% on VDD (9.5 mV), 1.77% on VSS (11.2 mV), limit 3%
     - release-1.1b
     - yes, it rests on the SRAM power estimates of the specification (3.0, 2.0, 1.5 and 1.2 mW per instance) on top of the kit's SRAM clock-pin power, which is kept as margin
   * - worst setup slack, functional mode
     - +9.9 ps at SS, +245.9 ps at TT, +375.3 ps at FF
     - release-1.1b
     - yes where a path ends on an SRAM or regfile
   * - worst hold slack
     - functional +5.1 ps at FF and output hold +0.5 ps at SS (``s_axi_rdata[27]``), shift +1.8 ps at FF
     - release-1.1b
     - no
   * - ``clk_core`` insertion delay at SS
     - 317.5 ps latest, 291.9 ps mean (limit 350 ps)
     - release-1.1b
     - no
   * - ``clk_core`` skew at SS
     - 51.4 ps (limit 80 ps)
     - release-1.1b
     - no
   * - hold-buffer area
     - 0.86% of the standard-cell area (1,963 buffers: 1,939 repair pads and the ECO's 24)
     - release-1.1b, in the document Hold buffers with its split by path and the buffers that each mode and corner needs
     - no
   * - ``clk_cfg_out`` delay from ``clk_core`` in the model
     - 399.0 ps at SS, 230.1 ps at FF
     - release-1.1b
     - no
   * - SRAM and regfile arcs in the Liberty, and every port arc through them
     - as written
     - release-1.1b
     - yes, typical-only abstract models with a 10% derate in the block's sign-off
   * - feed points with an M9 via in the views check
     - 132 of 132 VDD and 138 of 138 VSS
     - release-1.1b
     - no
   * - largest port slack difference, model against block
     - 0.002 ps at inputs, 1.80 ps at outputs (``up_data[49]`` at SS), over 872 functional and 50 scan checks per corner
     - release-1.1b
     - no
