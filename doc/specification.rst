Argent-CMP specification
========================

Argent-CMP is the burst-aware sample compressor of a Remote-PHY upstream chip.
It takes the return-band samples of 16 upstream channels from the down-converter, keeps only the beats that a MAP grant covers, compresses each block of eight complex samples to block floating point, and sends the result to the Ethernet MAC as framed 64-bit words.
It is one flat block, ``argent_cmp``, on ASAP7 with 10 SRAMs, timed at 1,125 MHz.
Pins and registers are given in the interface document, which this specification does not repeat.

Data flow
---------

A beat of eight complex 16-bit samples arrives on ``clk_fe`` with a tag and ``fe_valid``.
It is written into the ingress FIFO, which crosses into ``clk_core``.
The burst gate compares the beat's block time with its channel's grants and drops ungranted beats.
The quantizer finds the block exponent and rounds the 16 components to the channel's mantissa depth.
The bit packer appends the block to the channel's open frame slot in the reorder buffer.
The framer sends closed slots in the order in which they closed, each as a header word and its payload, into the uplink FIFO, which forwards whole frames into ``clk_mac``.
The rate loop watches each channel's buffer fill and sets that channel's depth.
Grants arrive on the MAP stream in ``clk_mac`` and cross into the grant pool through the MAP FIFO.

Rates
~~~~~

The front end delivers 204.8 M beats/s, which is one beat per 5.49 ``clk_core`` cycles.
The core from the gate to the packer takes one block every 4 cycles (281 M blocks/s), so it has 37% headroom under full grant and can drain a backlog.
A block costs 8 header bits and 16 mantissas of m bits, 72 to 200 bits.
Full grant at m = 12 would need 41 Gb/s against the MAC's 25.0 Gb/s (64 bits at 390.625 MHz), which is why the rate loop exists.

Formats
-------

Beat
~~~~

``fe_tag[3:0]`` is the channel and ``fe_tag[27:4]`` the block time.
``fe_data[32k+15:32k]`` is the I component and ``fe_data[32k+31:32k+16]`` the Q component of sample k, both signed two's complement.
Component j of a block, j = 0 to 15, is I of sample j/2 for even j and Q of sample (j-1)/2 for odd j.

Grant word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - channel
   * - [7:4]
     - burst type
   * - [31:8]
     - start, the block time of the first granted block
   * - [47:32]
     - length in blocks
   * - [63:48]
     - reserved, ignored

A grant covers block times start to start + length - 1, modulo 2^24.
A grant of length 0 covers nothing and is retired when it reaches the head of its channel's list.
The MAP source must send the grants of one channel in increasing time order without overlap.

Time comparison
~~~~~~~~~~~~~~~

Block times compare in 24-bit serial-number arithmetic.
With d(a, b) = (a - b) mod 2^24 read as a signed 24-bit number, block time T lies in grant G when 0 <= d(T, G.start) < G.length, and is past G when d(T, G.start) >= G.length and d(T, G.start) < 2^23.
Times more than 2^23 blocks apart (0.65 s) cannot be ordered.

Block
~~~~~

A block is a bit string of 8 + 16m bits, where m is the mantissa depth, 4 to 12.

.. list-table::
   :header-rows: 1

   * - bits of the block
     - field
   * - [3:0]
     - exponent e, 0 to 12
   * - [7:4]
     - depth code, equal to m
   * - [8 + m j + m - 1 : 8 + m j]
     - mantissa of component j, m-bit two's complement

The exponent and mantissas are computed from the 16 components x_j as follows.

1. The magnitude bits of each component are its one's complement magnitude, x_j XOR (16 copies of its sign bit), 15 bits.
2. n is the number of significant bits of the OR of the 16 magnitudes, plus one for the sign (n = 1 for an all-zero or all-minus-one block).
3. e = max(0, n - m).
4. For e = 0 the mantissa is x_j.
   For e > 0 it is (x_j + 2^(e-1)) arithmetically shifted right by e, computed on 17 bits, and saturated to the range -2^(m-1) to 2^(m-1) - 1.

So a block with n <= m is lossless, and every mantissa of a lossy block uses its full width.
The OR of the magnitudes has the same leading bit as their maximum, so no comparator tree is needed.

Frame
~~~~~

A frame is one header word followed by P = ceil(L / 64) payload words, where L is the payload length in bits.
The payload is the concatenation of the frame's blocks, the first block at bit 0.
Payload bit i is bit (i mod 64) of payload word i / 64.
Bits of the last payload word beyond L are 0.
``up_last`` is 1 on the last payload word.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - [3:0]
     - channel
   * - [7:4]
     - burst type
   * - [31:8]
     - block time of the frame's first block
   * - [44:32]
     - payload length L in bits, 72 to the slot size
   * - [45]
     - burst start: the frame holds the block at the grant's start time
   * - [46]
     - burst end: the slot was closed by its grant's last block or by a close command
   * - [47]
     - 0
   * - [55:48]
     - channel frame sequence number, modulo 256
   * - [63:56]
     - global frame sequence number, modulo 256

The blocks of a frame have consecutive block times, so the header dates every block.
Both sequence numbers are given when the slot closes, so the global number rises by one from frame to frame on the uplink.
Both numbers start at 0 after ``rst_core_n``.
A frame lost to a flush keeps its number, so the uplink then skips it (see Resets).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
     - memory
   * - ``cmp_ingress_fifo``
     - fe write, core read
     - beat capture, two-clock FIFO of 64 beats, overflow count
     - 4 x fakeregfile_64x64, one 64-bit lane each; tag array 64 x 28 in flops
   * - ``cmp_map_fifo``
     - mac write, core read
     - grant crossing, 8 entries of 64 bits in flops
     -
   * - ``cmp_grant_table``
     - core
     - one pool of 256 grants, a free list and a linked list per channel
     - fakeram_256x64
   * - ``cmp_burst_gate``
     - core
     - current and next grant of each channel, pass, drop, retire, close commands
     -
   * - ``cmp_bfp_quantizer``
     - core
     - magnitude, exponent, round and saturate, block assembly
     -
   * - ``cmp_bit_packer``
     - core
     - per-channel partial word and bit offset, 128-bit words by slot
     -
   * - ``cmp_reorder_buffer``
     - core
     - slot table, allocation, close, release queue in close order, fill per channel, bank arbitration
     - 4 x fakeram_256x128
   * - ``cmp_rate_loop``
     - core
     - per-channel PI loop, two-stage multiply, depth registers
     -
   * - ``cmp_uplink_framer``
     - core
     - bank mux, header, 128-to-64 split, token bucket
     -
   * - ``cmp_uplink_fifo``
     - core write, mac read
     - whole-frame crossing, port registers
     - fakeregfile_128x64
   * - ``cmp_stats``
     - core
     - statistics counters and the block monitor
     -
   * - ``cmp_csr``
     - cfg
     - AXI4-Lite slave and registers
     -

The wrappers ``cmp_clock_divider``, ``cmp_clock_mux``, ``cmp_clock_gate``, ``cmp_sync`` and ``cmp_reset_sync`` hold every clock, clock-gate and synchronizer cell.
``cmp_sram_256x128``, ``cmp_sram_256x64``, ``cmp_regfile_64x64`` and ``cmp_regfile_128x64`` hold the macros.

The size parameter is ``FRAME_SLOTS``, a power of two from 32 to 128.
The four banks hold 1,024 words of 128 bits, so a slot holds W = 1,024 / ``FRAME_SLOTS`` words (16 words, 2,048 bits, at 64 slots).
Word w of slot s is in bank w mod 4 at address s W / 4 + w / 4, so reading a slot rotates through the banks.

Ingress FIFO
~~~~~~~~~~~~

Every valid beat is registered at the pins, then written with its tag into the next entry, unless the FIFO is full.
A beat that finds the FIFO full is dropped and counted.
The write pointer crosses to ``clk_core`` in Gray code through a ``cmp_sync``; the read pointer crosses back the same way.
The core side reads an entry only after its write pointer has crossed, and registers the 256-bit read data at the regfile pins.
A second register holds the beat presented to the gate, so that one beat waits read ahead while the gate works on another and the gate finds its next beat in the cycle after each take.
A read is issued only when one of the two registers will be free for it, and the pair delivers at least one beat per two cycles, twice the rate that the gate needs.
Because read entries are free for the write side, the FIFO holds up to 66 beats before it drops one.
A flush discards the beat read ahead and a read in flight, while the beat presented to the gate stays until the gate takes it.
Write pointers cross through three synchronizer stages and the flush request through two, so that a pointer cleared by a reset can never be seen before the request that explains it.

Grant pool
~~~~~~~~~~

The pool holds 256 grants in one SRAM entry each, with the entry's successor index in the word's spare bits.
Free entries form a free list, and each channel's grants form a linked list in arrival order, with head and tail in registers.
A grant word from the MAP FIFO takes the free-list head and is appended to its channel's list.
The word is counted in ``GRANTS`` when the pool's input register takes it, which is before the append when the pool is full.
Only ``rst_core_n`` clears that register, so after a ``rst_mac_n`` the words taken on ``map_*`` and not counted in ``GRANTS`` are exactly the words that the MAP FIFO's flush lost.
The gate pops a channel's head when it needs that channel's next grant, which returns the entry to the free list.
The pool takes one grant word per two ``clk_core`` cycles, plus three cycles for each grant that the gate loads, and loads go first, so ``map_ready`` can fall for a few ``clk_mac`` cycles while the gate loads grants.
``map_ready`` stays low only while all 256 entries are in use, so a channel sent many grants ahead does not block the others.
A grant word can take up to four cycles more while 240 or more entries are in use, and when it is a channel's first grant since ``rst_core_n`` and follows 240 or more grant words.
The MAP FIFO has 8 entries because a word's round trip through the two pointer synchronizers takes about 4.4 ``clk_mac`` cycles, so 4 entries would drop ``map_ready`` on a stream of one grant word per cycle.

Burst gate
~~~~~~~~~~

The gate holds a current and a next grant for each channel in registers, filled from the pool.
For a beat of channel c at block time T:

1. Grants of c that T is past are retired, oldest first, and the next grant moves up.
2. If T lies in the current grant, the beat passes as a block with the grant's burst type.
   It carries three flags: start (T is the grant's start), first (the first block of this grant to pass) and end (T is the grant's last block).
3. Otherwise the beat is dropped and counted in ``CH_DROPS``.

The gate also keeps the common block time, the time of the latest beat of any channel.
It retires in the background every grant whose last block lies at least two block times behind the common time, so grants of a channel that sends no beats still free their entries.
A grant that is retired, by a beat or in the background, after some but not all of its blocks passed, sends a close command for its channel into the pipeline in order with the blocks.
A grant retired with no block passed is counted in ``GRANTS_UNUSED``.

Quantizer
~~~~~~~~~

The depth of a block is ``OVERRIDE[type].DEPTH`` when ``OVERRIDE[type].EN`` is 1, else the channel's loop depth, both clamped to 4 to 12.
It is read when the block enters the quantizer.
The quantizer takes one block per cycle in its pipeline and passes close commands through unchanged.

Bit packer and reorder buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packer keeps for each channel its open slot, the partial 128-bit word, the bit offset in it, the slot's payload length and the last block time.
A block of channel c is handled as follows.

1. The open slot of c is closed first if the block has the first flag, if T is not the last block time plus one, or if the block would not fit in the slot's remaining bits.
2. If c has no open slot, a free slot is opened, dated T, with the block's burst type, and with burst start set from the block's start flag.
3. The block is appended at the bit offset.
   Every 128-bit word that this completes is written to the slot.
4. The slot is closed after the block if the block has the end flag, or if the slot is full (every bit used).

A close command closes c's open slot with burst end set, and does nothing when c has no open slot.
Closing writes the partial word, zero-filled, and puts the slot on the release queue.
A closed slot's burst end flag is set by an end flag or a close command, and is 0 when the slot closed for another reason.
The packer waits, and counts ``SLOT_WAIT_CYCLES``, only when a slot must be opened and none is free.
At most 16 slots are open, one a channel, so with 32 or more slots there is always a closed slot to send or a free one to open, and the packer waits only while the uplink is held.
The wait backs up into the ingress FIFO, which drops beats only when full.

A block completes at most two words, and a close writes the partial word as a third, all within the block's 4 cycles.
When the packer and the framer address one bank in the same cycle, the packer writes and the framer reads on the next cycle.

Rate loop
~~~~~~~~~

The fill of channel c counts the space that c holds in the reorder buffer, in 128-bit words: W for each of its closed slots that the framer has not yet released, plus the words written to its open slot.
It counts held space rather than written words because the buffer runs out of slots before it runs out of words when bursts are short.
On every change of the fill of c, the loop computes, for that channel alone:

* e = fill - ``LOOP_SETPOINT``, a signed number;
* d_I = ``LOOP_BASE`` - (``KI`` I[c] >> ``SHIFT``), the depth that the integral term alone gives;
* I[c] = I[c] + e, saturated to -32,768 to 32,767, except that I[c] holds while d_I < 4 and e > 0, or d_I > 12 and e < 0;
* u = ``KP`` e + ``KI`` I[c], with the updated I[c];
* depth[c] = clamp(``LOOP_BASE`` - (u >> ``SHIFT``), 4, 12), with arithmetic shifts.

The integrator holds at its own limit so that it does not wind up while the buffer cannot follow, as after start-up, when the full token bucket lets the uplink run at the MAC's rate until it drains.
The limit is judged on the integral term alone because the proportional term reaches depth 4 by itself whenever the fill lies a slot or two above the set point.
A hold on the clamped depth would then stop the integrator exactly when it has to rise, so it would never reach the value that gives depth 4 at the set point.
The integrator can pass its limit by one error, and by a few more when updates of one channel follow each other closely, because d_I comes from the channel's last update that has reached the depth register: an update whose buffer write comes within 5 cycles of the channel's previous one reads the flags of the update before that.
While ``LOOP_EN`` is 0 the loop holds I at 0 and every depth at the clamped ``LOOP_BASE``.
The new depth is in the depth register at most 7 ``clk_core`` cycles after the buffer write that changed the fill, when no other channel's update is waiting.
The seven stages are fill update, error, multiply stage 1, multiply stage 2, sum and shift, clamp, and depth register.
The limit test runs beside the depth in multiply stage 2 and the clamp stage on ``KI`` I[c] alone, and its two flags are written with the depth register, so it adds no stage.
Updates of different channels in one cycle are taken one per cycle, in channel order.

A depth above the base means the buffer is emptier than the set point.
The reset values put the loop where full grant settles, at a depth whose frames fit the programmed rate.
``LOOP_BASE`` resets to 4, the lowest depth, which every carried load fits, and the integrator raises the depth only while the buffer stays below the set point, that is while the uplink has room.
Because 16 slots are always open, a channel can hold (``FRAME_SLOTS`` - 16) / 16 closed slots of W words.
``LOOP_SETPOINT`` resets to a quarter of that space, 8, 12 and 14 words at 32, 64 and 128 slots, and the rest is the margin that the loop's swing uses above the set point.
With short grants every frame holds a slot of its own, so a close or a release moves the fill by W words.
With the reset ``LOOP_GAIN`` (``KP`` 64, ``KI`` 1, ``SHIFT`` 10) that is 2, 1 and 0.5 depth steps at 32, 64 and 128 slots, and the integrator moves the depth by one step per 1,024 words of summed error.
At 32 slots the open slot of a long grant holds 16 words on average, which lies above the set point of 8 words, so the loop keeps long grants at depth 4 even where the programmed rate would carry depth 5 or 6.
Bursts whose burst type is pinned by ``OVERRIDE`` are outside the loop's guarantee, because their depth does not follow the fill.

Framer and token bucket
~~~~~~~~~~~~~~~~~~~~~~~

The framer takes the oldest closed slot from the release queue, writes its header word and then its payload words into the uplink FIFO, and releases the slot.
It reads one 128-bit word per two cycles and splits it into two 64-bit words, low half first.

The token bucket meters whole words.
Its level is kept in units of 2^-16 word.
While ``SHAPE_EN`` is 0 the level is held at ``CAPACITY`` words and words pass unmetered.
While ``SHAPE_EN`` is 1, ``INC`` is added on every ``clk_core`` cycle up to ``CAPACITY`` words, a word is written only when the level holds at least one word, and each word written takes one word from the level.
The programmed rate is ``INC`` x 64 x 1.125 GHz / 65,536, which is 1.0986 Mb/s per unit (``INC`` = 18,204 for 20 Gb/s).
The bucket starts full, so with ``CAPACITY`` of 2 words or more the programmed rate holds over any window that starts after the bucket has drained.

Carried load
~~~~~~~~~~~~

Full grant on all 16 channels is carried when the programmed rate R covers the frames that the blocks fill.
At the loop's lowest depth (m = 4, 72-bit blocks) a slot of 2,048 bits holds 28 blocks in 32 payload words plus the header, 75.4 bits a block, so R must be at least 15.5 Gb/s for long grants.
Short grants cost a header and a padded word per frame.
A grant of L blocks at m = 4 needs 1 + ceil(72 L / 64) words, so at R = 20 Gb/s (1.53 words per block) the shortest grant that full grant can carry is 4 blocks, and at 25 Gb/s it is 3 blocks.
The loop carries these loads with its reset values when it is enabled together with the core, because it starts at depth 4 and raises the depth only as far as the uplink leaves the buffer below the set point.

Uplink FIFO
~~~~~~~~~~~

The FIFO holds 128 words in the regfile and a last flag per word in flops.
The write side publishes a count of whole frames written in Gray code, and the read side returns its read pointer the same way.
The read side starts a frame only when the frame count shows it stored whole, then sends it word by word through the port registers, so the frame count and the last flags qualify every read and no write pointer needs to cross.
The next stored frame is read ahead while a frame's last word waits on ``up_*``, so frames go back to back at one word per ``clk_mac`` cycle while ``up_ready`` is 1.
A frame holds 1 + 2 W words at most (33 at 64 slots, 65 at 32 slots), so the FIFO always has room for one frame beside a stored one.

A frame counts as started once its first word is presented on ``up_*``.
When the read side sees the write side's flush request, it reads on only while words of a started frame remain, and drops a word read ahead of a frame that is not yet presented.
It sees the request at most one ``clk_core`` cycle and three ``clk_mac`` cycles after ``rst_core_n`` asserts, so a frame whose first word reaches ``up_*`` within that time is finished as well.

AXI error flag
~~~~~~~~~~~~~~

The AXI error flag, ``AXI_ERR`` in bit 4 of ``STATUS``, lets software that polls the block see that one of its accesses was refused without checking every response.
The interface document gives the register in section Registers and the flag as you see it at the bus in section AXI error flag.

The flag is one ``clk_cfg`` register in ``cmp_csr``, ``axi_error``, with the CSR's synchronous reset.
On each edge it takes set OR (flag AND NOT clear), or 0 while the CSR is in reset.
The set term is a write or read response handshake with bit 1 of its response at 1.
The clear term is the ``read_due`` cycle of a read of word 0x003 (``STATUS``), so the flag is cleared on the edge that loads the read data, and a response taken on that edge sets it again.
The flag enters the read data only through the ``STATUS`` word of the read select, so every other word, a refused read and data that waits for ``s_axi_rready`` do not depend on it.
It adds no crossing.

The model states the flag's next state on its own.
The testbench follows the flag from the bus in every run and checks bit 4 of every ``STATUS`` read against it.
Its registers run sets the flag with refused reads and writes, with a write to ``STATUS``, with responses held for five cycles and with a write response taken on the edge that loads ``STATUS``, and it reads ``STATUS`` while a refused write response waits.
It clears the flag by reads of ``STATUS`` and by ``rst_core_n``, and it reads ``CTRL``, ``LOOP_SETPOINT`` and unmapped words while the flag is set, once with a refused write response taken while the read data waits.
The sign-off configuration plants five faults on the flag, which the testbench must catch: a clear that never clears, a clear that wins over a set on the same edge, a set on a valid without its ready, and the flag ORed into every read's data or into data that waits.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ps)
     - setup uncertainty (ps)
     - insertion limit at SS (ps)
   * - ``clk_core``
     - port, northwest corner
     - 888.889
     - 26.667
     - 350
   * - ``clk_cfg``
     - ``clk_core`` / 2, generated on the buffer after the divider flop, forwarded as ``clk_cfg_out``
     - 1,777.778
     - 53.333
     - 420
   * - ``clk_fe``
     - port, west
     - 4,882.813
     - 146.484
     -
   * - ``clk_mac``
     - port, east
     - 2,560
     - 76.8
     -
   * - ``test_clk``
     - port, northwest
     - 10,000
     - 300
     -

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps.
The constraints compute periods and uncertainties from the frequencies.
Skew must stay within 80 ps in every domain.

``clk_core`` and ``clk_cfg`` are one family and are timed both ways with no exception, so registers of one are read directly by the other.
``clk_fe`` and ``clk_mac`` are asynchronous to the core and to each other.
Every crossing is a Gray pointer through a ``cmp_sync``, a FIFO word or a held register read after a synchronized qualifier, or a synchronized level.
Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
A Gray pointer path is bounded by the shorter of its source and destination periods, so that its bits cannot skew by a whole source cycle; every other crossing path is bounded by its destination period.

Each domain has a clock mux beside its pin that selects ``test_clk`` when ``test_mode`` is 1.
The ``clk_cfg`` mux sits after the divider, so in test mode ``clk_cfg`` is ``test_clk`` too.
Clock gates open when ``scan_en`` is 1.

Clock-tree budget
~~~~~~~~~~~~~~~~~

The ``clk_core`` tree is judged at SS with placement parasitics, from the ``clk_core`` pin to each register clock pin, with ``test_mode`` at 0.
The pin enters at the northwest corner, and the farthest registers sit about 290 um of wire away, half of it on the way to the middle of the core.
The tree therefore has a strong root driver beside the mux, a branch buffer halfway to the middle, and an H-tree from the middle with its leaf drivers.

Each clock gate is cloned so that no gate drives more than 16 registers or a cluster wider than 40 um (half perimeter), and each clone sits at the centre of its cluster.
The gates have a branch of the tree of their own, beside the branch of the free registers.
A gated register sits behind a leaf buffer and a gate where a free one sits behind a leaf buffer alone, and the gated branch has fewer H-tree stages, since it has far fewer sinks, which makes up for the gate.
The tree builder is held to 45 ps of slew on the wires that it buffers, and its sink clusters hold at most 12 pins within 25 um.
The 60 ps limit on register clock-pin slew is met on the routed wires, not on the estimate: the post-route ECO splits every gate whose worst register clock pin reads more than 70 ps at SS with the routed parasitics, by one more clone for the half of its registers farther from it.
The 70 ps at SS stands for 55 ps at TT, since a gate's slew at TT has been at most 0.78 of its slew at SS, and the wire of a gate's net can route far longer than its placement suggests: in release 2.0's first layout one clone's registers were chained on 2.0 kohm where gates beside it had 0.6 to 1.0 kohm.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - budget at SS (ps)
   * - clock mux
     - AO22x2 (LVT) beside the pin
     - 35
   * - root driver
     - BUFx16f beside the mux and a BUFx16f branch buffer halfway to the middle, with about 140 um of M5
     - 100
   * - trunk
     - four H-tree stages of BUFx12f from the middle of the core
     - 120
   * - tap
     - the last H-tree stage, which drives the leaf buffers or the gates
     - 35
   * - leaf
     - BUFx8 driving up to 12 registers, or the last H-tree stage and an ICGx4 on the gated branch
     - 60
   * - total
     -
     - 350

The budget leaves no margin under the 350 ps insertion limit, so a tap that drives a long wire (slew above about 60 ps) is the first place to look when you find the limit missed.
Leaves whose registers arrive more than 60 ps before the latest register of their domain are padded up to that window, which keeps the spread under the 80 ps skew limit before routing.

The insertion limits apply in both modes: in functional mode from the ``clk_core`` pin, and in shift mode from the ``test_clk`` pin, which reaches every domain through its clock mux.
The ``test_clk`` pin stands beside the ``clk_core`` pin and drives only the ``clk_core`` mux and a BUFx12f split buffer beside it.
The split buffer drives the feed buffers of the other three muxes, with a BUFx12f repeater every 100 um or less on the way, and each feed is padded so that its domain's registers take ``test_clk`` with the ``clk_core`` registers; the tree stage fails if any domain's mean arrival in shift mode is more than 25 ps from that of the ``clk_core`` registers, or if the latest ``clk_core`` register reads more than 10 ps later in shift mode than in functional mode.

.. list-table::
   :header-rows: 1

   * - insertion at SS, latest register (ps)
     - functional mode, from ``clk_core``
     - shift mode, from ``test_clk``
     - limit
   * - ``clk_core``
     - 333.5
     - 337.5
     - 350
   * - ``clk_cfg``
     - 316.5
     - 308.5
     - 420

The figures are those of the release run release-2.1b.

The ``clk_cfg`` registers sit along the north edge, about 105 um east of the ``clk_core`` pin.
The divider and the ``clk_cfg`` mux are placed beside the ``clk_core`` mux, and the divider flop is clocked from a net driven beside the ``clk_core`` pin, ahead of every tree stage.
A BUFx16f after the ``clk_cfg`` mux drives the wire to the root of the ``clk_cfg`` tree.
The divider's feed is padded where needed so that the mean ``clk_cfg`` register arrival meets the mean ``clk_core`` arrival within 40 ps and stays under the 420 ps limit.
The ``clk_cfg_out`` port is fed from the ``clk_cfg`` tree at the mean ``clk_cfg`` register arrival, because the AXI budgets count from that pin.

Each SRAM clock pin is fed about 60 ps ahead of the registers that drive its inputs, which covers the macros' 50 ps hold requirement without hold buffers.
The feed is a BUFx8 at a tree net driven within 80 um of the pin, and it drives the wire to a second BUFx8 beside the macro.
A feed that is still late after its first move may take a net within 200 um.
You should not let a feed drive a longer wire, since a BUFx4 over 290 um gave 384 ps of slew.

Resets
------

All three resets are active low, asserted asynchronously and released through a ``cmp_reset_sync`` in each domain.
Every functional register has a synchronous reset from its domain's synchronizer, because the scan flop has no asynchronous reset.
In test mode the synchronized resets follow the reset ports directly.

``rst_core_n`` resets the core and cfg domains.
A copy of it, synchronized to ``clk_core`` on assertion and release, stops the divider.
The divider stops only while ``clk_cfg`` is low, so the forwarded clock completes its high phase and never carries a runt pulse.
The cfg reset is stretched to 4 ``clk_cfg`` cycles after the clock restarts, so that every cfg register is reset on live edges.
AXI handshake outputs stay 0 until then.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - effect elsewhere
   * - ``rst_fe_n``
     - the ingress write side and capture registers
     - the ingress FIFO is flushed on both sides; blocks already past the FIFO go on; each open slot closes on the time gap when its channel's next block arrives
   * - ``rst_mac_n``
     - the MAP write side and the uplink read side, including a frame being sent
     - the MAP and uplink FIFOs are flushed on both sides; grants in the MAP FIFO, its output register included, are lost; the framer drops the slot it was sending, counts it in ``FRAMES_DROPPED``, and restarts at the next slot's header
   * - ``rst_core_n``
     - every core and cfg register: grant pool, slots, loop, counters and registers
     - all three FIFOs are flushed on both sides; the uplink read side first finishes a frame whose first word is on ``up_*`` (section Uplink FIFO)

A flush uses a four-phase handshake between the two sides of each FIFO.
The side whose reset asserted raises a request level, which crosses through a ``cmp_sync``.
The other side clears its pointers, raises an acknowledge level, and holds both until the request falls.
The requesting side drops the request once its reset has ended and the acknowledge is seen, and restarts when the acknowledge falls.
The acknowledging side restarts when the request falls.
Each direction has its own request and acknowledge, and an acknowledge never waits on the acknowledging side's own request, so overlapping resets of both sides cannot deadlock.
A side holds its pointers at zero and takes no transfer from the assertion of its reset, or the sight of a request, until its handshake ends, so neither side restarts until both are empty.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last long enough for every clock that it must stop, every synchronous reset it must apply, and every handshake it must start.

* ``rst_core_n``: 8 ``clk_core`` cycles.
  The divider's stop synchronizer takes 2 cycles to see the reset, the divider then needs up to 1 cycle to finish its high phase, and the core registers take their synchronous reset on the next edge.
  The remaining cycles cover the ``clk_cfg`` edges before the clock stops.
* ``rst_fe_n``: 2 ``clk_fe`` cycles, one for the asynchronous assertion to reach the synchronizer and one edge for the synchronous reset of the write side.
* ``rst_mac_n``: 2 ``clk_mac`` cycles, for the same reason.

The flush requests are held by the requesting side until acknowledged, so no reset has to cover the other domain's clock.
A flush ends at most 10 cycles of the slower clock after the reset ends, and a ``rst_core_n`` flush of the uplink waits, beyond that, for the MAC to take the rest of a started frame.

Floorplan
---------

The die is a 1.4:1 rectangle, wider than tall, so that data flows west to east along its long side.
The core is sized at 53% starting utilization, which is the standard-cell area after scan replacement plus the macro area, over the core area.
The outline was computed from the netlist at RTL freeze: at ``FRAME_SLOTS`` = 64 that was 12,523 um2 of cells and 7,537 um2 of macros, so the core is 231.174 x 163.890 um inside a die of 235.494 x 168.210 um (39,612 um2).
The floorplan stage now keeps that outline, since the chip top plans with it.
Synthesis that keeps every register's name gives 12,617 um2 of cells, so the starting utilization is 53.2%, within the 0.5 points that the area script allows.
The core edge lies 2.16 um inside the die, so that macros flush with the core keep their M4 pins on track.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - place
     - pins face
   * - fakeregfile_64x64
     - 4
     - one column flush with the west core edge, 2 um apart
     - east (MY)
   * - fakeram_256x64
     - 1
     - flush with the south edge, west of centre, beside the gate
     - west
   * - fakeram_256x128
     - 4
     - one row flush with the south edge in the east part, a 12 um channel at each pin face
     - west
   * - fakeregfile_128x64
     - 1
     - east core edge above the banks
     - west

Every macro has a 2 um placement halo, and the rows in the bank channels keep their taps.
The front-end capture registers and tag array sit east of the regfile column, the gate and grant pool follow, the quantizer and packer fill the centre, and the slot table and loop lie above the banks.
The framer sits between the banks and the uplink FIFO, and the registers and counters along the north edge beside the AXI pins.

The spare clusters (section Readiness for metal-only changes) are kept off every macro and its 2 um halo, and out of the 6 um beside each macro's pin face, which is the halo and 4 um more, where the hold pads of the macro's pins are placed.
The 12 um channels between the banks are 84 um deep, so no cluster above the bank row can reach their floors within 25 um.
The clusters there stand in the 4 um on the side away from the pins.
This departs from the fix of case 31 in the design review, which kept clusters out of the SRAM pin channels altogether, because a channel with no cluster inside it would leave its floor beyond the distance limit.
Only the strip at the pin face is kept clear.

Power grid
----------

VDD and VSS have rails on M1 and M2 along the rows, and the kit's M5 and M6 straps over the whole core, which cross the SRAMs' M4 supply pins and join them by via.
Each SRAM has its own M5 straps and 0.544 um M7 straps every 2.7 um a net, which take its M4 pins through the core's M6 to M8, because an SRAM draws several times the power density of the logic.
M7 straps of 0.544 um on a 16.2 um pitch a net join M6 to an M8 mesh of 2 um straps on a 7.2 um pitch a net, VDD and VSS alternating every 3.6 um, which are the block's supply pins.
The M7 straps take about 15% of the M7 tracks, and M8 carries no signal.
Vias between M6, M7 and M8 use a cut pitch of 0.078 um, because the default arrays break the kit's via spacing.
The IR analysis feeds each rail at the M8 straps every 40 um, where the chip top's M9 mesh crosses them, and holds the static drop to 3% of the supply at SS.

Test
----

The block has full scan with 16 chains of about 1,100 flops, ordered by placement, with ports ``scan_in`` and ``scan_out`` along the south edge.
The spare flops of the spare clusters are stitched in like any other flop (section Readiness for metal-only changes), 124 of them in release 2.0.
A chain changes domain only through a lockup latch (``DLLx1``), and no chain starts or ends on a synchronizer's first stage.
SRAMs are black boxes to scan, and each has registered outputs.
In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every clock mux selects ``test_clk`` and every clock gate is open.
In capture (``test_mode`` = 1, ``scan_en`` = 0) all domains are clocked by ``test_clk`` through their own trees, so hold is closed on every ``test_clk`` path, functional crossings included.

Readiness for metal-only changes
--------------------------------

The layout carries spare cells and revision ties, so that a later fix can be made by changing metal and vias alone.
Spare clusters are spread over the standard-cell area, each with a few gates, two scan flops and a tie cell.
The 16 revision pairs of ``REVISION`` (section RTL freeze) stand beside the CSR read logic.

Spare clusters
~~~~~~~~~~~~~~

A cluster holds these cells, all RVT, in three rows of at most 3.3 um.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - name suffixes
   * - ``INVx2``
     - 2
     - ``inv0``, ``inv1``
   * - ``BUFx2``
     - 1
     - ``buf0``
   * - ``NAND2x1``
     - 2
     - ``nand0``, ``nand1``
   * - ``NOR2x1``
     - 2
     - ``nor0``, ``nor1``
   * - ``AOI22x1``
     - 1
     - ``aoi0``
   * - ``OAI22x1``
     - 1
     - ``oai0``
   * - ``XOR2x1``
     - 1
     - ``xor0``
   * - ``AND2x2``
     - 1
     - ``and0``
   * - ``OR2x2``
     - 1
     - ``or0``
   * - ``SDFHx1``
     - 2
     - ``flop0``, ``flop1``
   * - ``TIELOx1``
     - 1
     - ``tie``

A cell is named ``spare_<cluster>_<suffix>`` (for example ``spare_12_nand1``), and the tie drives the net ``spare_<cluster>_low``.
Every gate input and the ``D`` pin of each flop are on that net, and the gate outputs are left open.
The gates, the tie and the tie net are ``dont_touch``, so tie fan-out repair and the repair stages leave them as built.
The flops carry no ``dont_touch``, because a ``dont_touch`` flop stops the tree builder.

Each spare flop is clocked from the root net of one functional domain, which is the output of the domain's clock mux ahead of every clock gate.
The domain is the one that most of the 16 registers nearest the cluster use.
The flop's ``SE`` is on ``scan_en``, and the scan stitcher chains it like any other flop, so the tree builder and the scan and clock checks treat it as a register.
The spare flops therefore cost clock power in every domain that they sit in.
There are two per cluster, 124 in release 2.0: 108 on ``clk_core``, 10 on ``clk_mac``, 4 on ``clk_fe`` and 2 on ``clk_cfg``.
``scripts/check_spares.tcl`` reports the power of their clock pins at TT in functional mode, without the tree buffers that drive them: 112.6 uW at TT in the release run, release-2.0, against 78.4 mW for the whole block at the workload.

Placing the clusters
~~~~~~~~~~~~~~~~~~~~

Every point of the standard-cell area must lie within 25 um (Manhattan) of the centre of a full cluster, and the spare cells may take at most 2% of the row area.
``flow/spares.tcl`` places the clusters after timing-driven global placement and before scan stitching.
It samples the rows every 2 um and brings each sample within 23 um of a cluster, which is 25 um less the sample step.
A row end can still lie 2 um from the nearest sample in each direction, so the step then checks every row at 1 um steps and at both ends of each segment, and puts one more cluster beside any point farther than 24.3 um.

The clusters start on a lattice of diamonds of 23 um radius that tiles the core, with centres 23 um apart where the two lattice indices sum to an even number.
A lattice point that finds no free sites near it, because it falls in a macro, its halo or a pin strip (section Floorplan), is dropped.
The samples still farther than 23 um from a cluster are then covered one at a time. A new cluster goes within 23 um of the first sample left, at the place where it covers the most of the others.

Each cluster is put straight onto free sites and held with placement status FIRM.
Detailed placement then legalizes every other cell around the clusters, and no later legalization in the tree, repair or ECO stages moves a FIRM cell.
The release run, release-2.0, placed these, and the spare check found them in the same places on the final database:

.. list-table::
   :header-rows: 1

   * - figure
     - release-2.0
     - limit
   * - clusters
     - 62: 24 on the lattice, 35 by the cover of the samples and 3 at row ends
     -
   * - spare cells and their ties
     - 121.1 um2, 0.43% of 28,322 um2 of rows
     - 2%
   * - farthest point of the rows from a cluster centre
     - 24.35 um by the spare check (1 um grid and every row corner), 24.2 um by the placement step
     - 25 um

Revision pairs
~~~~~~~~~~~~~~

The floorplan stage sets ``dont_touch`` on the 32 tie cells and the 16 bit nets, because the placement's tie fan-out repair would otherwise replace each tie with a new one beside every load and leave no pair.
``flow/spares.tcl`` then puts each pair side by side on free sites at the centre of its bit's loads in the CSR read logic, and holds both cells FIRM.

Using the spares
~~~~~~~~~~~~~~~~

A metal-only change takes its new logic from the cells already placed.

.. list-table::
   :header-rows: 1

   * - new logic
     - rewiring
     - unchanged
   * - a gate
     - the spare gate's inputs move from the cluster's tie net to the new signals, and its output drives the new load
     - the other cells of the cluster, still on the tie
   * - a register
     - the spare flop's ``D`` moves from the tie net to the new signal, and the new load is added on ``QN`` beside the next flop's ``SI``
     - the clock, ``SE`` and the flop's place in its chain, so the scan order stays valid
   * - a revision bit
     - the bit's net moves from the tie that drives it to its partner beside it, and the value in the RTL and the model changes with it (section RTL freeze)
     - both tie cells

Note that ``SDFHx1`` has no reset and only an inverted output, so a new register that must be reset takes a spare gate in front of its ``D``.
A spare flop keeps the clock domain that it was given, and ``scripts/check_spares.tcl`` lists the domain of each one, so you take the nearest cluster whose flops are on the domain of the new register.

Only metal and via layers change.
The cells, their places and the fill stay as in the release that the change starts from, and the sign-off configuration of such a change holds them with ``base_layers`` in the ``keep`` list of its ``[frozen]`` table, against that release's final database.

Spare check
~~~~~~~~~~~

``scripts/check_spares.tcl`` runs in ``make checks`` on the final database and compares it with the placed DEF.
It reports the clusters, the count of each cell type, each spare flop's domain and chain, the largest distance from the rows to a full cluster on a 1 um grid, the spare share of the row area, and each revision pair with its driver, partner and distance.
It fails on any of these:

* a spare or revision cell that is missing, resized, moved or not FIRM
* a spare gate input or flop ``D`` on anything but its cluster's tie net, or a spare gate output with a load
* a spare gate, tie or tie net without ``dont_touch``, or a spare flop with it
* a spare flop whose clock reaches no functional clock mux, whose ``SE`` is not on ``scan_en``, or which is in no chain
* a point of the rows more than 25 um from a full cluster, or spares over 2% of the row area
* a revision bit driven by none or both of its ties, a pair without ``dont_touch``, or a pair's cells more than 2 um apart
* a revision value, read from the tie that drives each bit, other than ``SPARE_REVISION`` (0x0201 unless you set it)

For a metal-only change you give the check the change's net list in ``SPARE_NET_LIST``.
Each spare and revision tie that the list names must then have exactly its listed net on every signal pin, and each ``net`` record must hold in the database.
Every other spare keeps the rules above, and an unlisted spare flop's ``QN`` must drive its one scan successor and nothing else.
The clusters that the change uses are no longer full, so the check names them and reports the largest distance to a full cluster and the pair distances without failing on them.

``tests/check_spares_bad.sh`` shows the check failing on bad copies of the placed database, one fault a copy, and runs in CI.
It then makes a trial change (revision bit 1 on its ``TIEHI``, and a NAND, an inverter and a flop of the cluster nearest that pair on new nets) with its net list, shows that it passes at 0x0203, and plants one fault a copy in it.

Verification
------------

The reference model (``model/``) is an untimed SystemVerilog description of the formats and of the quantizer, packer and loop equations above.
The self-checking testbench decodes the uplink stream, rebuilds each channel's block sequence, checks every block bit-exactly against the model at the depth that the block states, and checks the global frame sequence number for release in close order.
In its two ``grants`` runs, with ``KI`` 0, it reads each channel's ``DEPTH`` word four times in a row and, where the four reads agree and the fill is not 0, holds the depth to the model's loop equation for that fill: ``KP`` 16 and ``SHIFT`` 6 in one run, so that row 4 of the ``KP`` multiplier alone carries a term, and ``KP`` 94 and ``SHIFT`` 9 in the other, so that rows 1 to 4 and 6 do; a run fails if none of the depths so judged lies inside 4 to 12.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
     - goal
   * - ``core_cycles_per_block``
     - workload
     - (t_last - t_first) / (n - 1) in ``clk_core`` cycles over n >= 2,000 blocks taken by the quantizer, with every channel granted all the time and ``fe_valid`` 1 every cycle
     - at most 5.5
   * - ``uplink_rate_pct``
     - workload
     - 64 bits for every ``up_valid`` and ``up_ready`` transfer, over the programmed rate, in the same window
     - at most 100
   * - ``overflow_blocks``
     - workload
     - granted blocks lost to a full buffer anywhere
     - 0
   * - ``accept_interval_cycles``
     - backlog
     - (t_last - t_first) / (n - 1) over 64 blocks taken after the core is enabled on a full ingress FIFO
     - at most 4

The block monitor registers give t_first, t_last and n directly.

The block is signed off when the ``signoff`` command ends with SIGNOFF PASS and every one of the project's own scripts (``make checks``) passes.

RTL freeze
----------

The RTL is frozen.
At the freeze of release 1.1 the testbench covered 98.9% of the lines and 98.2% of the branches in the sign-off coverage check, which runs in continuous integration against a bar of 90%, and it caught 28 of 30 mutants over all modules and 17 of 20 in control logic.
From here on a change to the RTL needs a reason from a timing or sign-off report, a review finding or a failing test, and that reason goes into the change's description.

Release 2.0 is a respin that prepares the block for changes on metal layers alone, and it changes the frozen RTL in two places:

- The SLVERR responses that release 1.2 made as an ECO (interface, section AXI4-Lite slave) are written into the CSR as the ECO's patch gave them. The RTL then matches the layout again, and a later metal-only change starts from it. The model and the testbench check the responses as in release 1.2.
- ``REVISION`` at 0x018 (interface, section Registers) is added, because software could not tell a changed layout from the old one by any register. Each of its 16 bits is taken from one of two tie cells instantiated side by side in the CSR, a ``TIEHIx1_ASAP7_75t_R`` and a ``TIELOx1_ASAP7_75t_R``, and the other cell's output is left open. Synthesis keeps both cells, so the read logic never sees a constant, and moving a bit's net to the other cell is a change of metal and vias only.

Release 2.1 is a new layout from synthesis, which ``make signoff`` signs off with ``signoff/argent_cmp.toml``, and it changes the RTL in four places:

- The AXI error flag (section AXI error flag) is added, and ``REVISION`` reads 0x0201.
- The rate loop's integrator holds on the depth that its own term gives, and ``LOOP_SETPOINT``, ``LOOP_GAIN`` and ``LOOP_BASE`` reset to values at which full grant with short grants is carried (section Rate loop).
- The uplink FIFO's flush finishes only a frame whose first word is already on ``up_*`` and drops a word read ahead of any other (section Uplink FIFO).
- The MAP FIFO's flush clears its output register, and the grant pool counts a word in ``GRANTS`` when its input register takes it (section Grant pool).

The revision value is stated once in the RTL (``REVISION`` in ``cmp_csr``).
The model states the expected value on its own, and the registers run checks the register against it, so a change of the RTL's value alone fails the testbench.
For a metal-only release you change the value in the RTL and in the model, and move the nets of the bits that change.

Functional ECO of release 1.2
-----------------------------

Release 1.2 was made as a functional ECO on release 1.1's routed database.
Its CSR change was a patch that make applied to a copy of the sources, a script built the new logic into that database, and a separate sign-off configuration held the result to the block's limits and to a ``[frozen]`` table against release 1.1.
Its last commit, e1884b0, still builds it, with the patches in ``eco/`` and the configuration ``signoff/argent_cmp_eco.toml``.
Release 2.0 takes the function into the RTL (section RTL freeze), so release 1.2's patches, the ECO's scripts and its configuration are no longer in the repository.

Metal-only form of release 2.1
------------------------------

``eco/`` and ``signoff/argent_cmp_eco.toml`` hold a form of release 2.1 made on release 2.0's routed database by changing metal and vias alone.
It takes the AXI error flag and revision 0x0201 from nine spare cells of clusters 21 and 22 and from revision pair 0, as ``eco/net_list.txt`` lists them, and changes the masks of V1 to V4 and M2 to M5, and of M1 only by the bottom enclosures of the new ``V1`` cuts on the cells' pins.
That form is not built now, and neither the Makefile nor continuous integration reads its files.
``make signoff`` at commit a9d7744 builds it and signs it off (run records, Metal-only change of release 2.1).
