// Bit packer

module cmp_bit_packer #(
  parameter  int FRAME_SLOTS = 64,
  localparam int SLOT_BITS   = $clog2(FRAME_SLOTS),
  localparam int WORD_BITS   = 10 - SLOT_BITS
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 qb_valid,
  output logic                 qb_ready,
  input  logic [3:0]           qb_channel,
  input  logic [23:0]          qb_time,
  input  logic [3:0]           qb_type,
  input  logic                 qb_start,
  input  logic                 qb_first,
  input  logic                 qb_end,
  input  logic                 qb_close,
  input  logic [7:0]           qb_len,
  input  logic [199:0]         qb_bits,

  output logic                 open_valid,
  input  logic                 open_ready,
  input  logic [SLOT_BITS-1:0] open_slot,
  output logic [3:0]           open_channel,
  output logic [3:0]           open_type,
  output logic [23:0]          open_time,
  output logic                 open_start,

  output logic                 wr_valid,
  output logic [SLOT_BITS-1:0] wr_slot,
  output logic [WORD_BITS-1:0] wr_word,
  output logic [3:0]           wr_channel,
  output logic [127:0]         wr_data,

  output logic                 close_valid,
  output logic [SLOT_BITS-1:0] close_slot,
  output logic [3:0]           close_channel,
  output logic [12:0]          close_length,
  output logic                 close_end
);

  localparam int WORDS = 1024 / FRAME_SLOTS;

  // Step through load, select, shift and merge
  logic phase_load;
  logic phase_select;
  logic phase_shift;
  logic phase_merge;
  logic select_done;
  logic block_fire;

  assign qb_ready   = !(phase_load || phase_select || phase_shift);
  assign block_fire = qb_valid && qb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_load   <= 1'b0;
      phase_select <= 1'b0;
      phase_shift  <= 1'b0;
      phase_merge  <= 1'b0;
    end else begin
      phase_load   <= block_fire;
      phase_select <= phase_load || (phase_select && !select_done);
      phase_shift  <= phase_select && select_done;
      phase_merge  <= phase_shift;
    end
  end

  // Hold the block
  // The channel is also kept as a one-hot select for the channel state reads, to cut the decode
  // and the fanout of the binary channel out of the load phase.
  logic [3:0]   block_channel;
  logic [15:0]  block_select;
  logic [23:0]  block_next_time;
  logic [23:0]  block_time;
  logic [3:0]   block_type;
  logic         block_start;
  logic         block_first;
  logic         block_end;
  logic         block_close;
  logic [7:0]   block_len;
  logic [199:0] block_bits;

  always_ff @(posedge clk) begin
    if (block_fire) begin
      block_channel <= qb_channel;
      block_select  <= 16'd1 << qb_channel;
      block_time    <= qb_time;
      block_type    <= qb_type;
      block_start   <= qb_start;
      block_first   <= qb_first;
      block_end     <= qb_end;
      block_close   <= qb_close;
      block_len     <= qb_len;
      block_bits    <= qb_bits;
    end
  end

  // Channel state, written in the merge phase
  logic [15:0]          merge_select;
  logic [15:0]          channel_open;
  logic [SLOT_BITS-1:0] channel_slot    [16];
  logic [WORD_BITS-1:0] channel_words   [16];
  logic [6:0]           channel_offset  [16];
  logic [127:0]         channel_partial [16];
  logic [23:0]          channel_next_time    [16];

  logic                 merge_open;
  logic [SLOT_BITS-1:0] merge_slot;
  logic [WORD_BITS:0]   merge_words;
  logic [6:0]           merge_offset;
  logic [127:0]         merge_partial;

  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic                 channel_clk;
    logic                 state_open;
    logic [SLOT_BITS-1:0] state_slot;
    logic [WORD_BITS-1:0] state_words;
    logic [6:0]           state_offset;
    logic [127:0]         state_partial;
    logic [23:0]          state_next_time;

    cmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (phase_merge && merge_select[c])),
      .test_enable (scan_en),
      .clk_gated   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      if (!rst_n) begin
        state_open <= 1'b0;
      end else begin
        state_open <= merge_open;
      end
    end

    always_ff @(posedge channel_clk) begin
      state_slot    <= merge_slot;
      state_words   <= merge_words[WORD_BITS-1:0];
      state_offset  <= merge_offset;
      state_partial <= merge_partial;
      state_next_time    <= block_next_time;
    end

    assign channel_open[c]    = state_open;
    assign channel_slot[c]    = state_slot;
    assign channel_words[c]   = state_words;
    assign channel_offset[c]  = state_offset;
    assign channel_partial[c] = state_partial;
    assign channel_next_time[c]    = state_next_time;
  end

  // Load: decide whether the open slot closes first
  logic                 current_open;
  logic [6:0]           current_offset;
  logic [WORD_BITS-1:0] current_words;
  logic [SLOT_BITS-1:0] current_slot;
  logic [23:0]          current_next_time;
  logic [WORD_BITS+7:0] current_end;
  logic                 time_gap;
  logic                 block_fits;

  // Read the channel state through the one-hot select
  always_comb begin
    current_open   = 1'b0;
    current_offset = '0;
    current_words  = '0;
    current_slot   = '0;
    current_next_time   = '0;
    for (int c = 0; c < 16; c++) begin
      if (block_select[c]) begin
        current_open   = current_open | channel_open[c];
        current_offset = current_offset | channel_offset[c];
        current_words  = current_words | channel_words[c];
        current_slot   = current_slot | channel_slot[c];
        current_next_time   = current_next_time | channel_next_time[c];
      end
    end
  end

  logic                 close_old;
  logic                 open_new;
  logic [SLOT_BITS-1:0] old_slot;
  logic [WORD_BITS-1:0] old_words;
  logic [6:0]           old_offset;

  // The block fits when the slot's bit count after it is at most the slot size
  assign current_end = (WORD_BITS+8)'({current_words, current_offset}) + (WORD_BITS+8)'(block_len);
  assign time_gap    = block_time != current_next_time;
  assign block_fits  = current_end <= (WORD_BITS+8)'(WORDS * 128);

  // Form the time that continues the block, for the channel state
  always_ff @(posedge clk) begin
    if (phase_load) begin
      block_next_time <= block_time + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_load) begin
      close_old  <= current_open && (block_close || block_first || time_gap || !block_fits);
      open_new   <= !block_close && !(current_open && !block_first && !time_gap && block_fits);
      old_slot   <= current_slot;
      old_words  <= current_words;
      old_offset <= current_offset;
    end
  end

  // Select: open a slot if needed, update the bit offset, encode the shift
  logic [6:0]           base_offset;
  logic [WORD_BITS-1:0] base_words;
  logic [8:0]           end_bits;
  logic [WORD_BITS:0]   end_words;

  assign base_offset = open_new ? 7'd0 : old_offset;
  assign base_words  = open_new ? '0 : old_words;
  assign end_bits    = 9'(base_offset) + 9'(block_len);
  assign end_words   = (WORD_BITS+1)'(base_words) + (WORD_BITS+1)'(end_bits[8:7]);

  assign open_valid   = phase_select && open_new;
  assign open_channel = block_channel;
  assign open_type    = block_type;
  assign open_time    = block_time;
  assign open_start   = block_start;
  assign select_done  = !open_new || open_ready;

  // The fine select is kept in two copies, one for each half of the shifter, for fanout.
  (* keep *) logic [3:0] shift_fine_low;
  (* keep *) logic [3:0] shift_fine_high;
  logic [2:0]           shift_coarse;
  logic [1:0]           word_count;
  logic                 close_new;
  logic [WORD_BITS-1:0] job_base_next;

  always_ff @(posedge clk) begin
    if (phase_select && select_done) begin
      shift_fine_low  <= base_offset[3:0];
      shift_fine_high <= base_offset[3:0];
      shift_coarse    <= base_offset[6:4];
      word_count      <= end_bits[8:7];
      merge_offset    <= end_bits[6:0];
      merge_words     <= end_words;
      merge_slot      <= open_new ? open_slot : old_slot;
      job_base_next   <= base_words;
      close_new       <= !block_close && (block_end || end_words == (WORD_BITS+1)'(WORDS));
    end
  end

  // Shift: fine step of 0 to 15 bits
  logic [107:0] fine_low;
  logic [106:0] fine_high;
  logic [214:0] shift_fine;

  assign fine_low  = 108'({15'd0, block_bits} << shift_fine_low);
  assign fine_high = 107'(({15'd0, block_bits} << shift_fine_high) >> 108);

  // Read the channel's partial word and decode its gate one phase ahead of the merge.
  // Only the merge writes channel state, and blocks are 4 cycles apart, so the copy stays current.
  // The partial word is read through two copies of a one-hot select, one for each half, for fanout.
  (* keep *) logic [15:0] partial_select_low;
  (* keep *) logic [15:0] partial_select_high;
  logic [127:0] partial_read;
  logic [127:0] partial_in;

  always_ff @(posedge clk) begin
    if (phase_load) begin
      partial_select_low  <= block_select;
      partial_select_high <= block_select;
    end
  end

  always_comb begin
    partial_read = '0;
    for (int c = 0; c < 16; c++) begin
      if (partial_select_low[c]) begin
        partial_read[63:0] = partial_read[63:0] | channel_partial[c][63:0];
      end
      if (partial_select_high[c]) begin
        partial_read[127:64] = partial_read[127:64] | channel_partial[c][127:64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_shift) begin
      shift_fine   <= {fine_high, fine_low};
      partial_in   <= partial_read;
      merge_select <= 16'd1 << block_channel;
    end
  end

  // Merge: coarse step of 16 bits, join the partial word, split into words
  logic [326:0] merged;

  assign merged        = ({112'd0, shift_fine} << {shift_coarse, 4'd0})
                       | (open_new ? 327'd0 : {199'd0, partial_in});
  assign merge_open    = !block_close && !close_new;
  assign merge_partial = word_count == 2'd0 ? merged[127:0]
                       : word_count == 2'd1 ? merged[255:128]
                       : {57'd0, merged[326:256]};

  // Write job: close the old slot, write the completed words, close the new slot
  logic                 job_old;
  logic                 job_first;
  logic                 job_second;
  logic                 job_new;
  logic [3:0]           job_channel;
  logic [SLOT_BITS-1:0] job_old_slot;
  logic [WORD_BITS-1:0] job_old_words;
  logic [6:0]           job_old_offset;
  logic                 job_old_end;
  logic [SLOT_BITS-1:0] job_slot;
  logic [WORD_BITS-1:0] job_base_words;
  logic [WORD_BITS:0]   job_new_words;
  logic [6:0]           job_new_offset;
  logic                 job_end;
  logic [127:0]         job_word_a;
  logic [127:0]         job_word_b;
  logic [127:0]         job_partial;

  always_ff @(posedge clk) begin
    if (phase_merge) begin
      job_channel    <= block_channel;
      job_old_slot   <= old_slot;
      job_old_words  <= old_words;
      job_old_offset <= old_offset;
      job_old_end    <= block_close;
      job_slot       <= merge_slot;
      job_base_words <= job_base_next;
      job_new_words  <= merge_words;
      job_new_offset <= merge_offset;
      job_end        <= block_end;
      job_word_a     <= merged[127:0];
      job_word_b     <= close_old ? partial_in : merged[255:128];
      job_partial    <= merge_partial;
    end
  end

  // Run one step of the job a cycle
  logic [3:0] out_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_old     <= 1'b0;
      job_first   <= 1'b0;
      job_second  <= 1'b0;
      job_new     <= 1'b0;
      wr_valid    <= 1'b0;
      close_valid <= 1'b0;
    end else if (phase_merge) begin
      job_old     <= close_old;
      job_first   <= !block_close && word_count != 2'd0;
      job_second  <= !block_close && word_count == 2'd2;
      job_new     <= close_new;
      wr_valid    <= 1'b0;
      close_valid <= 1'b0;
    end else if (job_old) begin
      job_old     <= 1'b0;
      wr_valid    <= job_old_offset != 7'd0;
      close_valid <= 1'b1;
    end else if (job_first) begin
      job_first   <= 1'b0;
      wr_valid    <= 1'b1;
      close_valid <= 1'b0;
    end else if (job_second) begin
      job_second  <= 1'b0;
      wr_valid    <= 1'b1;
      close_valid <= 1'b0;
    end else if (job_new) begin
      job_new     <= 1'b0;
      wr_valid    <= job_new_offset != 7'd0;
      close_valid <= 1'b1;
    end else begin
      wr_valid    <= 1'b0;
      close_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_old) begin
      wr_slot      <= job_old_slot;
      wr_word      <= job_old_words;
      wr_data      <= job_word_b;
      close_slot   <= job_old_slot;
      close_length <= 13'({job_old_words, job_old_offset});
      close_end    <= job_old_end;
    end else if (job_first) begin
      wr_slot      <= job_slot;
      wr_word      <= job_base_words;
      wr_data      <= job_word_a;
    end else if (job_second) begin
      wr_slot      <= job_slot;
      wr_word      <= job_base_words + 1'b1;
      wr_data      <= job_word_b;
    end else begin
      wr_slot      <= job_slot;
      wr_word      <= job_new_words[WORD_BITS-1:0];
      wr_data      <= job_partial;
      close_slot   <= job_slot;
      close_length <= 13'({job_new_words, job_new_offset});
      close_end    <= job_end;
    end
    out_channel <= job_channel;
  end

  assign wr_channel    = out_channel;
  assign close_channel = out_channel;

  // Check that a job ends before the next one is loaded
  a_job_done: assert property (@(posedge clk) disable iff (!rst_n)
    !(phase_merge && (job_old || job_first || job_second || job_new)));

endmodule
