// Reorder buffer

module cmp_reorder_buffer #(
  parameter  int FRAME_SLOTS = 64,
  localparam int SLOT_BITS   = $clog2(FRAME_SLOTS),
  localparam int WORD_BITS   = 10 - SLOT_BITS
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 open_valid,
  output logic                 open_ready,
  output logic [SLOT_BITS-1:0] open_slot,
  input  logic [3:0]           open_channel,
  input  logic [3:0]           open_type,
  input  logic [23:0]          open_time,
  input  logic                 open_start,

  input  logic                 wr_valid,
  input  logic [SLOT_BITS-1:0] wr_slot,
  input  logic [WORD_BITS-1:0] wr_word,
  input  logic [3:0]           wr_channel,
  input  logic [127:0]         wr_data,

  input  logic                 close_valid,
  input  logic [SLOT_BITS-1:0] close_slot,
  input  logic [3:0]           close_channel,
  input  logic [12:0]          close_length,
  input  logic                 close_end,

  output logic                 send_valid,
  input  logic                 send_ready,
  output logic [SLOT_BITS-1:0] send_slot,
  output logic [63:0]          send_header,

  input  logic                 rd_valid,
  output logic                 rd_ready,
  input  logic [SLOT_BITS-1:0] rd_slot,
  input  logic [WORD_BITS-1:0] rd_word,
  output logic [511:0]         bank_data,

  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,
  input  logic [3:0]           release_channel,

  output logic                 fill_valid,
  output logic [3:0]           fill_channel,
  output logic [10:0]          fill_words,
  output logic [7:0]           free_slots,
  output logic                 stat_slot_wait
);

  localparam int WORDS  = 1024 / FRAME_SLOTS;
  localparam int GROUPS = FRAME_SLOTS / 8;

  logic open_fire;

  assign open_fire = open_valid && open_ready;

  // Track busy slots
  logic [FRAME_SLOTS-1:0] slot_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      if (release_valid) begin
        slot_busy[release_slot] <= 1'b0;
      end
      if (open_fire) begin
        slot_busy[open_slot] <= 1'b1;
      end
    end
  end

  // Find the lowest free slot, eight slots a group
  logic [GROUPS-1:0]    group_free;
  logic [2:0]           group_first [GROUPS];
  logic [SLOT_BITS-1:0] lowest_free;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g]  = !(&slot_busy[8*g +: 8]);
      group_first[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (!slot_busy[8*g + b]) begin
          group_first[g] = 3'(b);
        end
      end
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g]) begin
        lowest_free = SLOT_BITS'(8 * g) | SLOT_BITS'(group_first[g]);
      end
    end
  end

  // Offer a free slot. The offer is withdrawn for one cycle after each opening, until the search sees the new busy bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_ready <= 1'b0;
    end else begin
      open_ready <= !open_fire && !(&slot_busy);
    end
  end

  always_ff @(posedge clk) begin
    open_slot <= lowest_free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 8'(FRAME_SLOTS);
    end else begin
      free_slots <= free_slots + 8'(release_valid) - 8'(open_fire);
    end
  end

  assign stat_slot_wait = open_valid && !open_ready;

  // Number frames at close, each channel with its own incrementer
  logic [7:0] frame_seq;
  logic [7:0] channel_seq [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_seq <= 8'd0;
      for (int c = 0; c < 16; c++) begin
        channel_seq[c] <= 8'd0;
      end
    end else if (close_valid) begin
      frame_seq <= frame_seq + 8'd1;
      for (int c = 0; c < 16; c++) begin
        if (close_channel == 4'(c)) begin
          channel_seq[c] <= channel_seq[c] + 8'd1;
        end
      end
    end
  end

  // Register the close fields for the slot table.
  // The table takes them one cycle after the close, which cuts the sequence read and the slot
  // decode apart. The release queue reads a header no sooner than two cycles after its close.
  logic                 entry_close_valid;
  logic [SLOT_BITS-1:0] entry_close_slot;
  logic [12:0]          entry_close_length;
  logic                 entry_close_end;
  logic [7:0]           entry_close_channel_seq;
  logic [7:0]           entry_close_frame_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_close_valid <= 1'b0;
    end else begin
      entry_close_valid <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      entry_close_slot        <= close_slot;
      entry_close_length      <= close_length;
      entry_close_end         <= close_end;
      entry_close_channel_seq <= channel_seq[close_channel];
      entry_close_frame_seq   <= frame_seq;
    end
  end

  // Slot table, one clock gate for the open fields and one for the close fields
  logic [63:0] slot_header [FRAME_SLOTS];

  for (genvar s = 0; s < FRAME_SLOTS; s++) begin : g_slot
    logic        open_clk;
    logic        close_clk;
    logic [3:0]  entry_channel;
    logic [3:0]  entry_type;
    logic [23:0] entry_time;
    logic        entry_start;
    logic [12:0] entry_length;
    logic        entry_end;
    logic [7:0]  entry_channel_seq;
    logic [7:0]  entry_frame_seq;

    cmp_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (open_fire && open_slot == SLOT_BITS'(s)),
      .test_enable (scan_en),
      .clk_gated   (open_clk)
    );

    cmp_clock_gate u_close_gate (
      .clk         (clk),
      .enable      (entry_close_valid && entry_close_slot == SLOT_BITS'(s)),
      .test_enable (scan_en),
      .clk_gated   (close_clk)
    );

    always_ff @(posedge open_clk) begin
      entry_channel <= open_channel;
      entry_type    <= open_type;
      entry_time    <= open_time;
      entry_start   <= open_start;
    end

    always_ff @(posedge close_clk) begin
      entry_length      <= entry_close_length;
      entry_end         <= entry_close_end;
      entry_channel_seq <= entry_close_channel_seq;
      entry_frame_seq   <= entry_close_frame_seq;
    end

    assign slot_header[s] = {entry_frame_seq, entry_channel_seq, 1'b0, entry_end, entry_start,
                             entry_length, entry_time, entry_type, entry_channel};
  end

  // Release queue in close order
  logic [SLOT_BITS-1:0] queue [FRAME_SLOTS];
  logic [SLOT_BITS:0]   queue_head;
  logic [SLOT_BITS:0]   queue_tail;
  logic                 head_valid;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 head_move;
  logic                 queue_pop;

  assign head_move = head_valid && (!send_valid || send_ready);
  assign queue_pop = (queue_head != queue_tail) && (!head_valid || head_move);

  always_ff @(posedge clk) begin
    if (close_valid) begin
      queue[queue_tail[SLOT_BITS-1:0]] <= close_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      head_valid <= 1'b0;
      send_valid <= 1'b0;
    end else begin
      if (close_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      if (queue_pop) begin
        head_valid <= 1'b1;
      end else if (head_move) begin
        head_valid <= 1'b0;
      end
      if (head_move) begin
        send_valid <= 1'b1;
      end else if (send_ready) begin
        send_valid <= 1'b0;
      end
    end
  end

  // Read the queue head, then its table entry
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_slot <= queue[queue_head[SLOT_BITS-1:0]];
    end
    if (head_move) begin
      send_slot   <= head_slot;
      send_header <= slot_header[head_slot];
    end
  end

  // Arbitrate banks, packer write first
  logic [3:0]   bank_write;
  logic [3:0]   bank_read;
  logic [127:0] bank_rdata [4];

  assign rd_ready = !(wr_valid && wr_word[1:0] == rd_word[1:0]);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0] bank_addr;

    assign bank_write[b] = wr_valid && wr_word[1:0] == 2'(b);
    assign bank_read[b]  = rd_valid && rd_word[1:0] == 2'(b);
    assign bank_addr     = bank_write[b] ? {wr_slot, wr_word[WORD_BITS-1:2]}
                                         : {rd_slot, rd_word[WORD_BITS-1:2]};

    cmp_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_write[b] || bank_read[b]),
      .we    (bank_write[b]),
      .addr  (bank_addr),
      .wdata (wr_data),
      .rdata (bank_rdata[b])
    );

    assign bank_data[128*b +: 128] = bank_rdata[b];
  end

  // Update the fill of the packer's channel and the released channel
  logic [10:0] fill [16];
  logic [15:0] fill_dirty;
  logic        pack_event;
  logic [3:0]  pack_channel;
  logic [15:0] pack_hot;
  logic [15:0] release_hot;
  logic        release_same;
  logic [7:0]  close_room;
  logic [10:0] pack_base;
  logic [10:0] pack_fill;
  logic [10:0] release_fill;
  logic [15:0] fill_changed;
  logic [15:0] fill_pending;
  logic [3:0]  fill_pick;

  assign pack_event   = wr_valid || close_valid;
  assign pack_channel = close_valid ? close_channel : wr_channel;

  // Decode both channels once
  for (genvar c = 0; c < 16; c++) begin : g_decode
    assign pack_hot[c]    = (wr_valid && wr_channel == 4'(c)) || (close_valid && close_channel == 4'(c));
    assign release_hot[c] = release_valid && release_channel == 4'(c);
  end

  assign release_same = |(pack_hot & release_hot);
  assign fill_changed = pack_hot | release_hot;
  assign fill_pending = fill_dirty | fill_changed;

  // Add the change in one carry-save sum, with and without a release of the same channel
  // The room left by a closing slot is WORDS less its used words, taken here as the complement
  // of the full words plus one for a full last word, so no incrementer precedes the sum.
  logic [10:0] pack_kept;
  logic [10:0] pack_released;

  assign close_room    = close_valid ? 8'(WORDS) + ~{2'd0, close_length[12:7]} + 8'(!(|close_length[6:0])) : 8'd0;
  assign pack_base     = fill[pack_channel];
  assign pack_kept     = pack_base + {{3{close_room[7]}}, close_room} + 11'(wr_valid);
  assign pack_released = pack_base + {{3{close_room[7]}}, close_room} + 11'(wr_valid) - 11'(WORDS);
  assign pack_fill     = release_same ? pack_released : pack_kept;
  assign release_fill  = fill[release_channel] - 11'(WORDS);

  // Pick the lowest pending channel
  // A dirty channel below both updated channels is read from the registers alone, so only the
  // two update flags wait for the channel decode.
  logic [15:0] dirty_below;
  logic [15:0] dirty_hot;
  logic [3:0]  dirty_pick;
  logic [10:0] dirty_fill;
  logic        pack_first;
  logic        release_first;
  logic [15:0] pick_hot;

  always_comb begin
    dirty_below[0] = 1'b0;
    for (int c = 1; c < 16; c++) begin
      dirty_below[c] = dirty_below[c-1] || fill_dirty[c-1];
    end
  end

  assign dirty_hot = fill_dirty & ~dirty_below;

  always_comb begin
    dirty_pick = 4'd0;
    dirty_fill = 11'd0;
    for (int c = 0; c < 16; c++) begin
      if (dirty_hot[c]) begin
        dirty_pick = dirty_pick | 4'(c);
        dirty_fill = dirty_fill | fill[c];
      end
    end
  end

  assign pack_first    = |(pack_hot & ~dirty_below) && !(release_valid && release_channel < pack_channel);
  assign release_first = |(release_hot & ~dirty_below) && !(pack_event && pack_channel < release_channel);
  assign pick_hot      = pack_first ? pack_hot : release_first ? release_hot : dirty_hot;
  assign fill_pick     = pack_first ? pack_channel : release_first ? release_channel : dirty_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        fill[c] <= 11'd0;
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (pack_hot[c]) begin
          fill[c] <= pack_fill;
        end else if (release_hot[c]) begin
          fill[c] <= release_fill;
        end
      end
    end
  end

  // Report one channel a cycle, lowest channel first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_dirty <= '0;
      fill_valid <= 1'b0;
    end else begin
      fill_dirty <= fill_pending & ~pick_hot;
      fill_valid <= |fill_pending;
    end
  end

  always_ff @(posedge clk) begin
    fill_channel <= fill_pick;
    if (pack_first) begin
      fill_words <= pack_fill;
    end else if (release_first) begin
      fill_words <= release_fill;
    end else begin
      fill_words <= dirty_fill;
    end
  end

  // Check that an uncontended buffer write reaches the loop in the next cycle
  logic fill_uncontended;

  assign fill_uncontended = pack_event && fill_dirty == '0 && !(release_valid && release_channel < pack_channel);

  a_fill_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(fill_uncontended) || (fill_valid && fill_channel == $past(pack_channel)));

  a_close_write_channel: assert property (@(posedge clk) disable iff (!rst_n)
    !(wr_valid && close_valid) || wr_channel == close_channel);

endmodule
