Argent-CMP interface
====================

This document states what you see at the pins and registers of ``argent_cmp``.
It is written so that a testbench can be built from it alone.
Formats of beats, grants, blocks and frames are given in the specification, section Formats.

Ports
-----

All buses are little-endian, bit 0 is the least significant.
Inputs sampled on a clock are sampled on its rising edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - northwest
     - core clock, 1,125 MHz
   * - ``test_clk``
     - in
     - 1
     -
     - northwest
     - scan clock, 100 MHz, drives every domain when ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core and register-domain reset, active low
   * - ``clk_fe``
     - in
     - 1
     -
     - west
     - front-end clock, 204.8 MHz, asynchronous to the others
   * - ``rst_fe_n``
     - in
     - 1
     - async
     - west
     - front-end reset, active low
   * - ``fe_valid``
     - in
     - 1
     - ``clk_fe``
     - west
     - a beat is present
   * - ``fe_tag``
     - in
     - 28
     - ``clk_fe``
     - west
     - [3:0] channel, [27:4] block time
   * - ``fe_data``
     - in
     - 256
     - ``clk_fe``
     - west
     - eight complex samples, sample k in [32k+31:32k], I in the low half
   * - ``clk_mac``
     - in
     - 1
     -
     - east
     - MAC clock, 390.625 MHz, asynchronous to the others
   * - ``rst_mac_n``
     - in
     - 1
     - async
     - east
     - MAC-side reset, active low
   * - ``map_valid``
     - in
     - 1
     - ``clk_mac``
     - east
     - a grant word is present
   * - ``map_ready``
     - out
     - 1
     - ``clk_mac``
     - east
     - the block takes the grant word on this edge
   * - ``map_data``
     - in
     - 64
     - ``clk_mac``
     - east
     - grant word
   * - ``up_valid``
     - out
     - 1
     - ``clk_mac``
     - east
     - an uplink word is present
   * - ``up_ready``
     - in
     - 1
     - ``clk_mac``
     - east
     - the MAC takes the word on this edge
   * - ``up_data``
     - out
     - 64
     - ``clk_mac``
     - east
     - uplink word
   * - ``up_last``
     - out
     - 1
     - ``clk_mac``
     - east
     - the word is the last of its frame
   * - ``clk_cfg_out``
     - out
     - 1
     -
     - north
     - ``clk_cfg`` (``clk_core`` divided by two) forwarded for the AXI4-Lite master
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - ``clk_cfg_out``
     - north
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_cfg_out``
     - north
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``clk_cfg_out``
     - north
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - ``clk_cfg_out``
     - north
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_cfg_out``
     - north
     - read data channel
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 selects ``test_clk`` for every domain and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - south
     - 1 shifts the scan chains and opens every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - ``test_clk``
     - south
     - scan chain inputs and outputs

In functional mode ``test_mode`` and ``scan_en`` must be 0.
``scan_out`` is driven low until the scan chains are stitched.
Once they are, each ``scan_out`` bit shows the last flop of its chain, so its value in functional mode is undefined and you must not use it there.

Port timing
-----------

Each budget is the time outside the block, measured from the clock edge at the pin.
The AXI4-Lite budgets count from the ``clk_cfg_out`` pin.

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

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees 4 fF.

Front-end bus
-------------

A beat is taken on every ``clk_fe`` edge on which ``fe_valid`` is 1.
There is no ready: the block stores the beat in its ingress FIFO, or drops it when the FIFO is full and counts it in ``INGRESS_OVERFLOW``.
Beats presented while the ingress FIFO is being flushed after a reset are discarded and not counted.
Channels are expected round-robin, one beat of each channel per 16 beats, with the block time of each channel rising by one from beat to beat.
The block time is the index of the channel's eight-sample block (12.8 MHz), modulo 2^24.
Every channel's block time counts the same 12.8 MHz blocks, so the times of one round differ by at most one.

MAP stream
----------

A grant word is taken on every ``clk_mac`` edge on which ``map_valid`` and ``map_ready`` are both 1.
``map_ready`` is 0 while ``rst_mac_n`` or ``rst_core_n`` is asserted, while the MAP FIFO is flushed, and while the crossing FIFO is full.
The FIFO fills while the grant pool holds all 256 entries, and briefly while the gate loads grants from the pool or 240 or more entries are in use (specification, section Grant pool).
A grant written while the pool is full stays in the FIFO and is taken when an entry is freed: no grant is lost.

Uplink stream
-------------

A word is transferred on every ``clk_mac`` edge on which ``up_valid`` and ``up_ready`` are both 1.
Once ``up_valid`` is 1, ``up_valid``, ``up_data`` and ``up_last`` hold while ``up_ready`` is 0, until ``rst_mac_n``.
A frame starts on ``up_*`` only when all its words are stored in the uplink FIFO, so a frame is sent without gaps whenever the MAC keeps ``up_ready`` at 1.
A started frame is finished through ``up_last`` through any reset but ``rst_mac_n``.
``rst_mac_n`` forces ``up_valid`` to 0 at once, and the frame that was being sent is cut.

AXI4-Lite slave
---------------

The slave uses 12-bit byte addresses and 32-bit data.
Address bits [1:0] are ignored.
``wstrb`` selects the bytes that a write changes.

Both ready signals of the write channels are 1 while the slave is idle.
The slave takes the write address and the write data in any order, each on its own handshake, and performs the write on the edge after it holds both.
``s_axi_bvalid`` rises on the edge after the write and stays 1 until ``s_axi_bready`` is 1.
``s_axi_awready`` and ``s_axi_wready`` are 0 from the handshake of their channel until the write response is taken.

``s_axi_arready`` is 0 from a read address handshake until its response is taken.
On the edge after a read address handshake the slave presents the read data with ``s_axi_rvalid`` = 1, and holds both until ``s_axi_rready`` is 1.

Every access is answered with OKAY (00) or SLVERR (10), as the table below gives.
Release 1.1 answered OKAY to every access.
Release 1.2 answered SLVERR to a read of 0x018, where release 2.0 places ``REVISION``.

.. list-table::
   :header-rows: 1

   * - access
     - response
     - effect
   * - a read of a mapped register (0x000 to 0x018, 0x020 to 0x028, 0x040 to 0x0BC, 0x100 to 0x218 and 0x220 to 0x22C)
     - OKAY
     - the register's value is returned
   * - a read of any other word (0x01C, 0x02C to 0x03C, 0x0C0 to 0x0FC, 0x21C and 0x230 to 0xFFC)
     - SLVERR
     - ``s_axi_rdata`` is 0
   * - a write to a RW register (0x008, 0x010, 0x014, 0x020 to 0x028 and 0x040 to 0x07C) with any ``wstrb``, 0 included
     - OKAY
     - the strobed bytes are written
   * - a write to a read-only register (``ID``, ``CONFIG``, ``STATUS``, ``REVISION``, ``DEPTH``, the counters and the monitors) or to any other word
     - SLVERR
     - no register changes

The hole at 0x21C lies among the counters and is answered like any other unmapped word.
The response is valid with ``s_axi_bvalid`` or ``s_axi_rvalid`` and holds while that valid waits for its ready.
A response bus reads 00 whenever its valid is 0, and both buses read 00 from the moment ``rst_core_n`` is asserted.
Bit 0 of each response bus is always 0.
Handshakes and latencies are those of release 1.1.
When you present a read and a write that are accepted on the same edge, each gets its own response.

Requests that meet on one register or resource have these outcomes:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read and a write to one register accepted on the same edge
     - the read returns the value from before the write
   * - a read of a counter while it increments
     - the read returns the counter's value on the first ``clk_core`` edge after the read address handshake; increments up to that edge are included and later ones are not
   * - a write to a read-only register or an unmapped address
     - ignored, response SLVERR (in release 2.1 the response sets ``AXI_ERR`` when it is taken)
   * - a SLVERR response taken on the edge that loads the read data of a ``STATUS`` read (release 2.1)
     - the read returns ``AXI_ERR`` as it was before that edge, and the flag is 1 after it
   * - a grant word while the grant pool is full
     - held in the MAP FIFO until an entry is freed (see MAP stream)
   * - the packer and the framer on one reorder-buffer bank in one cycle
     - the packer's write goes first and the framer's read waits one cycle; the uplink stream is unchanged

Registers
---------

Every register is 32 bits, and bits not listed read as 0.
RW registers are reset by ``rst_core_n`` to the value given.
Counters are 32 bits, count up from 0 after ``rst_core_n``, wrap, and are never cleared by software.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41434D50
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - see fields
     - [7:0] frame slots, [15:8] 128-bit words per slot, [23:16] channels (16)
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - [0] ``CORE_EN``: the burst gate takes beats from the ingress FIFO. [1] ``LOOP_EN``: the rate loop sets the depth. [2] ``SHAPE_EN``: the token bucket meters the uplink. [3] ``MON_EN``: the block monitor counts
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - [0] ingress FIFO flushing, [1] MAP FIFO flushing, [2] uplink FIFO flushing, [3] grant pool full, [4] ``AXI_ERR`` from release 2.1 (see AXI error flag), [15:8] free frame slots, [24:16] grant entries in use
   * - 0x010
     - ``RATE``
     - RW
     - 0
     - [16:0] ``INC``: tokens added per ``clk_core`` cycle, in units of 2^-16 word
   * - 0x014
     - ``BUCKET``
     - RW
     - 0x80
     - [15:0] ``CAPACITY``: bucket size in whole 64-bit words
   * - 0x018
     - ``REVISION``
     - RO
     - 0x00000200 in release 2.0, 0x00000201 in release 2.1
     - [7:0] minor revision, [15:8] major revision
   * - 0x020
     - ``LOOP_SETPOINT``
     - RW
     - 0x8, 0xC and 0xE at 32, 64 and 128 frame slots
     - [10:0] fill set point, in 128-bit words
   * - 0x024
     - ``LOOP_GAIN``
     - RW
     - 0x000A0140
     - [7:0] ``KP``, [15:8] ``KI``, [20:16] ``SHIFT``. ``KP`` and ``KI`` are unsigned
   * - 0x028
     - ``LOOP_BASE``
     - RW
     - 4
     - [3:0] base depth
   * - 0x040 + 4t
     - ``OVERRIDE[t]``, t = 0 to 15
     - RW
     - 0
     - for burst type t: [4] ``EN``, [3:0] pinned depth
   * - 0x080 + 4c
     - ``DEPTH[c]``, c = 0 to 15
     - RO
     -
     - channel c: [3:0] current loop depth, [26:16] fill in 128-bit words
   * - 0x100 + 16c
     - ``CH_BEATS[c]``
     - counter
     -
     - beats of channel c taken from the ingress FIFO
   * - 0x104 + 16c
     - ``CH_BLOCKS[c]``
     - counter
     -
     - granted blocks of channel c passed by the gate
   * - 0x108 + 16c
     - ``CH_DROPS[c]``
     - counter
     -
     - ungranted beats of channel c dropped by the gate
   * - 0x10C + 16c
     - ``CH_FRAMES[c]``
     - counter
     -
     - frames of channel c written whole into the uplink FIFO
   * - 0x200
     - ``INGRESS_OVERFLOW``
     - counter
     -
     - beats lost at a full ingress FIFO
   * - 0x204
     - ``GRANTS``
     - counter
     -
     - grant words taken into the pool
   * - 0x208
     - ``GRANTS_UNUSED``
     - counter
     -
     - grants retired with no block passed
   * - 0x20C
     - ``FRAMES_DROPPED``
     - counter
     -
     - frames that the framer was writing when an uplink flush began; whole frames lost from the FIFO are not counted
   * - 0x210
     - ``UPLINK_WORDS``
     - counter
     -
     - 64-bit words written into the uplink FIFO
   * - 0x214
     - ``SLOT_WAIT_CYCLES``
     - counter
     -
     - ``clk_core`` cycles in which the packer held a block for want of a free slot
   * - 0x218
     - ``UPLINK_WAIT_CYCLES``
     - counter
     -
     - ``clk_core`` cycles in which the framer held a word for want of FIFO room or tokens
   * - 0x220
     - ``CYCLES``
     - counter
     -
     - ``clk_core`` cycles since reset
   * - 0x224
     - ``MON_BLOCKS``
     - monitor
     -
     - data blocks taken by the quantizer while ``MON_EN`` is 1
   * - 0x228
     - ``MON_FIRST``
     - monitor
     -
     - ``CYCLES`` value at the first of those blocks
   * - 0x22C
     - ``MON_LAST``
     - monitor
     -
     - ``CYCLES`` value at the latest of those blocks

The three monitor registers hold 0 while ``MON_EN`` is 0.
They read 0 from the second ``clk_cfg_out`` edge after the write that clears ``MON_EN``, counting from the write's last handshake to the read's address handshake.
``REVISION`` is set in the layout, so neither a reset nor a write changes it.
A release that changes only metal layers can change its value, while ``ID`` stays the same, so you read ``REVISION`` to tell the releases apart.
``CH_FRAMES`` and ``UPLINK_WORDS`` count words and frames as the framer writes them, so the words of a frame that the framer was writing when a flush began are in ``UPLINK_WORDS`` and the frame is in ``FRAMES_DROPPED`` and not in ``CH_FRAMES``, while whole frames lost from the FIFO stay in both.
A depth outside 4 to 12 in ``OVERRIDE`` is clamped to that range where it is used.
``LOOP_BASE`` enters the loop equation as written, and the loop clamps its result.

AXI error flag
--------------

From release 2.1, ``AXI_ERR`` (bit 4 of ``STATUS``, read-only) tells you that the slave refused an access since you last read ``STATUS``, so you need not check every response.
It is set on each ``clk_cfg_out`` edge on which a response with SLVERR is taken, that is, on which ``s_axi_bvalid``, ``s_axi_bready`` and ``s_axi_bresp[1]`` are all 1, or ``s_axi_rvalid``, ``s_axi_rready`` and ``s_axi_rresp[1]`` are all 1.
A response that waits several cycles for its ready sets it once, on its handshake, and not while it waits.

A read of ``STATUS`` returns the flag as it was before the edge that loads the read data, which is the edge after the read address handshake, where ``s_axi_rvalid`` rises.
The flag is cleared on that edge, unless a SLVERR response is taken on the same edge (see the table of outcomes above).
A write to ``STATUS`` is answered with SLVERR and has no other effect, so it sets the flag.
``rst_core_n`` clears the flag.

The flag appears only in ``STATUS``.
Every other register reads as it would without the flag, a refused read returns 0, and ``s_axi_rdata`` holds while ``s_axi_rvalid`` waits for ``s_axi_rready``, whatever the flag does meanwhile.

Release 2.0 has no flag, so bit 4 of ``STATUS`` reads 0 there, and its ``REVISION`` reads 0x00000200.

Resets at the pins
------------------

Each reset is asserted asynchronously and released synchronously inside the block.
The handshake outputs of a domain are forced to 0 as soon as its reset asserts, so no transfer completes on the first edge after a reset asserts.

.. list-table::
   :header-rows: 1

   * - reset
     - outputs forced to 0 while asserted
     - outputs held at 0 after release until
     - minimum length
   * - ``rst_core_n``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``, ``s_axi_bresp``, ``s_axi_rresp``, ``map_ready``
     - the AXI outputs are 0 on the first four rising edges of ``clk_cfg_out`` after it restarts, so a handshake can complete on the fifth. ``map_ready`` is 0 until the MAP flush ends
     - 8 ``clk_core`` cycles (7.2 ns)
   * - ``rst_fe_n``
     - none (the front end has no ready)
     - the ingress flush ends; beats before then are discarded
     - 2 ``clk_fe`` cycles (9.8 ns)
   * - ``rst_mac_n``
     - ``map_ready``, ``up_valid``
     - the MAP and uplink flushes end
     - 2 ``clk_mac`` cycles (5.12 ns)

``clk_cfg_out`` stops low during a core reset.
It completes its current high phase before it stops, so it never carries a pulse shorter than one ``clk_core`` period.
The specification, section Resets, derives these lengths and states what each reset clears.
