Argent-CMP unit boundaries
==========================

The units of ``argent_cmp`` meet at the boundaries below.
Every boundary in ``clk_core`` is a valid/ready handshake unless it says otherwise: a transfer happens on an edge where both are 1, and the sender holds its payload while valid is 1 and ready is 0.
Event outputs to ``cmp_stats`` are one-cycle pulses.
Each module has its clock as ``clk`` (or ``clk_wr`` and ``clk_rd`` for a two-clock FIFO) and its synchronized reset as ``rst_n`` (or ``rst_wr_n`` and ``rst_rd_n``).
``rst_n`` is asserted asynchronously and released synchronously by ``cmp_reset_sync``; registers use it as a synchronous reset, and only handshake outputs at the pins also use it to force themselves low.
``cmp_grant_table``, ``cmp_burst_gate`` and ``cmp_bfp_quantizer`` also take ``scan_en``, which opens their ``cmp_clock_gate`` instances in shift mode.
The burst gate has one gate for each channel's current grant and one for its next grant, the quantizer one for each pipeline stage, and the grant pool one for its input register.

Ingress FIFO to burst gate
--------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - meaning
   * - ``beat_valid``, ``beat_ready``
     - 1
     - FIFO, gate
     - handshake
   * - ``beat_channel``
     - 4
     - FIFO
     - ``fe_tag[3:0]``
   * - ``beat_time``
     - 24
     - FIFO
     - ``fe_tag[27:4]``
   * - ``beat_data``
     - 256
     - FIFO
     - ``fe_data``
   * - ``ingress_flushing``
     - 1
     - FIFO
     - core side is in a flush handshake (``STATUS[0]``)
   * - ``stat_overflow``
     - 1
     - FIFO
     - one pulse in ``clk_core`` per beat lost at a full FIFO

``beat_ready`` is 0 while ``CTRL.CORE_EN`` is 0.

MAP FIFO to grant pool
----------------------

``grant_valid``, ``grant_ready``, ``grant_data[63:0]``, and ``map_flushing`` (``STATUS[1]``).
A flush of the MAP FIFO clears ``grant_valid`` without a take, so the word in the FIFO's output register is lost with the rest.

Grant pool and burst gate
-------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - meaning
   * - ``list_nonempty``
     - 16
     - pool
     - channel c has at least one grant in the pool
   * - ``pop_valid``, ``pop_ready``
     - 1
     - gate, pool
     - handshake of a pop request
   * - ``pop_channel``
     - 4
     - gate
     - channel whose head is popped; only asked while its ``list_nonempty`` bit is 1
   * - ``resp_valid``
     - 1
     - pool
     - a popped grant is delivered (no ready: the gate always takes it)
   * - ``resp_channel``
     - 4
     - pool
     - its channel
   * - ``resp_grant``
     - 48
     - pool
     - grant word bits [47:0]
   * - ``entries_used``
     - 9
     - pool
     - ``STATUS[24:16]``
   * - ``stat_grant``
     - 1
     - pool
     - the pool's input register took a grant word

Burst gate to quantizer
-----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``gb_valid``, ``gb_ready``
     - 1
     - handshake
   * - ``gb_channel``
     - 4
     - channel
   * - ``gb_time``
     - 24
     - block time
   * - ``gb_type``
     - 4
     - burst type of the grant
   * - ``gb_start``, ``gb_first``, ``gb_end``
     - 1
     - block flags (specification, section Burst gate)
   * - ``gb_close``
     - 1
     - 1 for a close command, which carries only ``gb_channel``
   * - ``gb_data``
     - 256
     - the beat's samples

The gate's event outputs are ``stat_beat``, ``stat_pass``, ``stat_drop`` with ``stat_channel[3:0]``, and ``stat_unused``.
``stat_beat`` and one of ``stat_pass`` or ``stat_drop`` pulse together for every beat taken from the FIFO.

Quantizer to bit packer
-----------------------

The quantizer's block output carries ``qb_valid``, ``qb_ready``, ``qb_channel``, ``qb_time``, ``qb_type``, ``qb_start``, ``qb_first``, ``qb_end``, ``qb_close``, ``qb_len[7:0]`` (bits in the block, 72 to 200) and ``qb_bits[199:0]`` (the block, bit 0 first, zero above ``qb_len``).
Its inputs from the loop and registers are ``loop_depth[63:0]`` (4 bits a channel, channel 0 in [3:0]), ``override_en[15:0]`` and ``override_depth[63:0]``.
A close command leaves the quantizer with ``qb_len`` 0.
``stat_quant`` pulses for every data block that enters the quantizer, for the block monitor.

Packer, reorder buffer, framer and loop
---------------------------------------

These four units share the slot table and are one group in the floorplan.
The reorder buffer gives the loop ``fill_valid``, ``fill_channel[3:0]`` and ``fill_words[10:0]``, the new fill of that channel, in the cycle after the change.
The loop gives ``loop_depth[63:0]`` and ``loop_fill[175:0]`` (11 bits a channel) to the quantizer and registers.
The reorder buffer gives ``free_slots[7:0]`` to ``STATUS[15:8]`` and ``stat_slot_wait``.

The signals inside the group are listed below.
A slot index has S = $clog2(``FRAME_SLOTS``) bits and a word index 10 - S bits (6 and 4 at 64 slots), so the top level declares them from the parameter.
``FRAME_SLOTS`` is a parameter of the packer, the reorder buffer and the framer.
The packer and the reorder buffer have a ``scan_en`` input, tied to the top's ``scan_en``, for the ``test_enable`` pin of their clock gates.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - meaning
   * - ``open_valid``, ``open_ready``
     - 1
     - packer, buffer
     - handshake of a slot opening; ``open_ready`` is 0 while no slot is free
   * - ``open_slot``
     - S
     - buffer
     - the free slot that the opening takes
   * - ``open_channel``, ``open_type``, ``open_time``, ``open_start``
     - 4, 4, 24, 1
     - packer
     - channel, burst type, first block time and burst start of the new slot
   * - ``wr_valid``
     - 1
     - packer
     - a 128-bit word is written this cycle (no ready: the packer has the bank first)
   * - ``wr_slot``, ``wr_word``, ``wr_channel``, ``wr_data``
     - S, 10 - S, 4, 128
     - packer
     - slot, word index in the slot, channel and data of the write
   * - ``close_valid``
     - 1
     - packer
     - a slot closes; a word written in the same cycle is its last
   * - ``close_slot``, ``close_channel``, ``close_length``, ``close_end``
     - S, 4, 13, 1
     - packer
     - slot, channel, payload length in bits and burst end of the closing slot
   * - ``send_valid``, ``send_ready``
     - 1
     - buffer, framer
     - handshake of the oldest closed slot
   * - ``send_slot``, ``send_header``
     - S, 64
     - buffer
     - that slot and its frame header word
   * - ``rd_valid``, ``rd_ready``
     - 1
     - framer, buffer
     - handshake of a word read; ``rd_ready`` is 0 while the packer writes the same bank
   * - ``rd_slot``, ``rd_word``
     - S, 10 - S
     - framer
     - slot and word index of the read
   * - ``bank_data``
     - 512
     - buffer
     - read outputs of banks 0 to 3 (bank b in [128b+127:128b]), valid in the cycle after a read is taken
   * - ``release_valid``
     - 1
     - framer
     - the slot is sent or dropped and becomes free
   * - ``release_slot``, ``release_channel``
     - S, 4
     - framer
     - the released slot and its channel

The framer reads ``bank_data`` only through its 4:1 bank mux into a register, and only in the cycle after one of its reads was taken.

The packer takes a block or a close command every 4 cycles, and ``qb_ready`` is 1 while it is idle and in the last of those cycles.
It writes at most three words for one block (the closing word of the old slot, one or two completed words, or the closing word of the new slot) in the 4 cycles that follow.
A close is sent with the slot's last word, or alone when the payload ends on a word boundary, so the framer never reads a word that is not yet written.
A write that no other channel's update waits behind gives ``fill_valid`` in the next cycle, and the loop loads the new depth at the end of the fifth cycle after ``fill_valid``.
Assertions in the reorder buffer and the loop check both steps, so the new depth is in the register 7 cycles after the write.

Framer to uplink FIFO
---------------------

``uw_valid``, ``uw_ready``, ``uw_data[63:0]``, ``uw_last``, and ``uplink_flushing`` from the FIFO's core side.
When ``uplink_flushing`` rises the framer drops the slot it is sending and restarts at the next slot's header.
The framer's event outputs are ``stat_word``, ``stat_frame`` with ``stat_frame_channel[3:0]`` (on the word with ``uw_last``), ``stat_frame_dropped`` and ``stat_uplink_wait``.

Registers to the core
---------------------

``cmp_csr`` runs on ``clk_cfg`` and the core units read its register outputs directly, since the two clocks are one family.
It drives ``core_en``, ``loop_en``, ``shape_en``, ``mon_en``, ``rate_inc[16:0]``, ``bucket_capacity[15:0]``, ``loop_setpoint[10:0]``, ``loop_kp[7:0]``, ``loop_ki[7:0]``, ``loop_shift[4:0]``, ``loop_base[3:0]``, ``override_en[15:0]`` and ``override_depth[63:0]``.
It reads ``cmp_stats`` through ``counter_index[6:0]`` and ``counter_data[31:0]``: index k selects the counter at address 0x100 + 4k, and the data is registered in ``clk_core`` one cycle after the index.
