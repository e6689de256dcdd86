Placement: from the first placed block to place-g
=================================================

Every run below is the full design through ``make place`` on the designed floorplan, timed at SS with placement parasitics and ideal clocks under the flow constraints, where ``test_mode`` and ``scan_en`` are free.

place-b: lockup latches and a shared counter increment
------------------------------------------------------

The first placement with the complete RTL missed by 722 ps::

    Startpoint: scan_lockup_3_3 (negative level-sensitive latch clocked by clk_core)
    Endpoint: u_ingress.g_tag_row[43].tag[2]$_DFF_P_
    Path Group: clk_fe                  -722.3   slack (VIOLATED)
    Startpoint: u_stats.channel[1]$_SDFF_PN0_
    Endpoint: u_stats.channel_beats[0][31]$_SDFFCE_PN0P_
    Path Group: clk_core                -385.2   slack (VIOLATED)

Chains were cut into strips west to east, so 14 of them stepped from a ``clk_core`` register through a lockup latch into ``clk_fe`` or ``clk_mac`` registers.
Those steps carry data only in shift, on ``test_clk``, but on the functional clocks they are paths between asynchronous clocks with no bound.
The stitcher now shares the 16 chains out between the clock families (two for ``clk_fe``, one for ``clk_mac``, thirteen for ``clk_core`` and ``clk_cfg``), so no chain crosses between asynchronous clocks and the lockup latches join only ``clk_core`` and ``clk_cfg``, which are timed together.

The counter path selected one of 16 counters by the event's channel, incremented it through a chain of OR3 cells and wrote it back.
Each counter now has a registered enable and its own incrementer, split at bit 16 with a registered carry.

place-c and place-d: the packer's partial word and the loop's integrator
------------------------------------------------------------------------

place-c was the size trial at 32 slots (see ``synth-size.rst``); its worst functional path was the packer's 16:1 select of the channel's 128-bit partial word in the merge cycle, at -262.4 ps.
The packer now reads the partial word and decodes the channel's clock gate in the shift phase, one cycle ahead of the merge, which the 4-cycle block interval allows.

place-d, with both fixes, reached -270.7 ps, now on the rate loop::

    Startpoint: u_reorder.fill_channel[1]$_DFF_P_
    Endpoint: u_rate_loop.integral[0][5]$_SDFFCE_PN0P_
    Path Group: clk_core                -270.7   slack (VIOLATED)

The path selected the channel's integrator through a 16:1 select, added the error through a ripple of MAJ cells, saturated and wrote back in one cycle.

place-e: ABC at 600 ps
----------------------

ABC had mapped to the full period of 888.9 ps, which leaves nothing for clock-to-output, setup, uncertainty and wires, so it kept ripple carries that the prefix mapping had avoided.
At a target of 600 ps the cell count moved from 75,157 to 75,073 and the worst path to -258.6 ps, still in the integrator, because the select and the add stayed in one cycle.

place-f: integrator read in a stage of its own
----------------------------------------------

The loop now reads the integrator, the error and the depth in one stage, with forwarding from the update, and updates in the next.
The shift joined the clamp stage, so the new depth still lands 7 cycles after the buffer write; the loop's assertion and unit bench check that.
place-f (commit 933a89c) reached -257.8 ps and -113.5 ns, and the integrator left the worst paths::

    Startpoint: u_packer.open_channel[0]$_DFFE_PP_
    Endpoint: u_packer.partial_in[82]$_DFFE_PP_
    Path Group: clk_core                -257.8   slack (VIOLATED)

The worst path is now the packer's early read of the partial word: a 4-bit channel register selects one of 16 words of 128 bits, so it drives 2,048 select inputs through a buffer tree.
The next fix is to duplicate that register for each slice of the word, as the plan does for the shift select, or to keep the channel one-hot; it has not been run.

place-g: retimed units and setup repair in functional mode
-----------------------------------------------------------

Reading place-f's failing endpoints by unit gave eight groups below -45 ps, every one a register-to-register path of 20 to 27 cells at 30 to 50 ps a cell::

    u_rate_loop    311 endpoints  -258.6 ps  u_reorder.fill_channel[0] -> u_rate_loop.integral[2][14]
    u_quantizer    122 endpoints  -234.3 ps  u_burst_gate.gb_type[0] -> u_quantizer.scale_exponent[3]
    u_grant_table  266 endpoints  -147.8 ps  u_grant_table.reserve_valid[15] -> u_grant_table.head[13][7]
    u_reorder      170 endpoints  -147.2 ps  u_packer.close_channel[1] -> u_reorder.fill_words[10]
    u_burst_gate   112 endpoints  -147.2 ps  u_burst_gate.issue_select[6] -> u_burst_gate.check_offset[23]
    u_framer        33 endpoints   -84.9 ps  u_framer.bucket_level[0] -> u_framer.bucket_level[29]
    u_stats         25 endpoints   -48.8 ps  u_csr.counter_index[0] -> u_stats.counter_data[6]

The RTL was retimed with every port's cycle timing kept:

* The rate loop reduces its two products to carry-save words in the first multiply stage and adds once in the second, and it saturates the integrator from the top bits of the sum, with the hold condition formed a stage early.
* The quantizer finds the leading one as a one-hot, forms an exponent for every depth from 4 to 12 and lets the depth pick one, and clamps the depths before their select.
* The packer and the reorder buffer read channel state through registered one-hot selects (two copies for the two halves of the partial word), and the packer stores the time that continues each channel, so its gap test is one compare.
* The grant table picks its reserve one-hot and steps its pool count to registered neighbours.

The placement stage now also repairs setup once, after ``repair_design`` and before legalization, with ``test_mode`` held at 0 and SLVT cells available.
With ``test_mode`` free, the lockup latches are timed with the ideal clocks of both clock families at once and given borrowed time that no mode has, and repair stopped on them at -145 ps on place-f's database.
Held at 0, the same repair took place-f from -258.6 to -83.4 ps in 609 s; on the retimed RTL it took 74 s.

.. list-table::
   :header-rows: 1

   * - run
     - functional WNS (ps)
     - functional TNS (ns)
     - flow-constraint WNS (ps)
     - cells placed
     - SLVT cells
   * - place-f
     - -257.8 (not repaired)
     - -113.5
     - -257.8
     - 75,963
     - 0
   * - place-g
     - -1.3
     - -0.001
     - -223.6 (``test_clk`` into scan inputs behind lockup latches)
     - 74,539
     - 0

place-g's worst functional path is the reorder buffer's fill count (``u_reorder.fill_words[10]``, -1.3 ps).
The flow-constraint figure is the lockup latches' borrowed time described above and is judged again with the built tree.

Not checked in these runs: hold with a real clock tree, setup after extraction, and timing in the ``func`` and ``shift`` sign-off modes, which only a whole sign-off run reads.
The remaining ``test_clk`` misses of about 200 ps on lockup latches come from latch time borrowing with ideal clocks and are expected to change once the tree is built.
