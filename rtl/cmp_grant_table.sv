// Grant pool

module cmp_grant_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        grant_valid,
  output logic        grant_ready,
  input  logic [63:0] grant_data,

  input  logic        pop_valid,
  output logic        pop_ready,
  input  logic [3:0]  pop_channel,
  output logic        resp_valid,
  output logic [3:0]  resp_channel,
  output logic [47:0] resp_grant,

  output logic [15:0] list_nonempty,
  output logic [8:0]  entries_used,
  output logic        stat_grant
);

  // Entry word: [47:0] grant, [55:48] successor, [56] free-list successor valid
  localparam int LinkLow  = 48;
  localparam int LinkMore = 56;

  typedef enum logic [2:0] {
    StateIdle,
    StateAppend,
    StatePopPush,
    StatePopDone,
    StateLinkRead,
    StateLinkWait,
    StateLinkWrite
  } state_t;

  state_t state;
  state_t state_next;

  // Input register
  logic        input_valid;
  logic [47:0] input_grant;
  logic        input_accept;
  logic        input_consume;
  logic        input_valid_next;
  logic        input_clk;
  logic [3:0]  channel;

  assign input_accept = grant_valid & grant_ready;
  assign channel      = input_grant[3:0];

  cmp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_accept),
    .test_enable (scan_en),
    .clk_gated   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_grant <= grant_data[47:0];
  end

  // Channel lists
  // reserve[c] is the entry that the tail's successor field already names,
  // so an append costs one write. A channel without a reserve has its tail
  // linked by a read-modify-write when its next grant arrives.
  logic [7:0]  head [16];
  logic [7:0]  tail [16];
  logic [7:0]  reserve [16];
  logic [15:0] reserve_valid;
  logic [15:0] nonempty;

  // Free entries
  logic [8:0]  fresh;
  logic [7:0]  free_head;
  logic        free_more;
  logic        free_read_issued;
  logic        free_read_returned;
  logic [8:0]  used;
  logic [8:0]  used_up;
  logic [8:0]  used_down;

  logic [3:0]  op_channel;
  logic [7:0]  op_index;

  // SRAM port
  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  cmp_sram_256x64 u_sram (
    .clk   (clk),
    .rst_n (rst_n),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // Take the free-list successor in the cycle that its read returns
  logic [7:0] free_head_now;
  logic       free_more_now;
  logic       fresh_available;
  logic       free_available;
  logic       pool_full;

  assign free_head_now   = free_read_returned ? mem_rdata[LinkLow +: 8] : free_head;
  assign free_more_now   = free_read_returned ? mem_rdata[LinkMore] : free_more;
  assign fresh_available = ~fresh[8];
  assign free_available  = free_more_now & ~free_read_issued;
  assign pool_full       = used[8];

  // Pick a reserve to take over, lowest channel first
  // The pick is a one-hot read, so the entry index does not wait for an encoded channel.
  // Channel 0 is picked when no reserve is valid.
  logic [15:0] steal_below;
  logic [15:0] steal_hot;
  logic [3:0]  steal_channel;
  logic [7:0]  steal_index;

  always_comb begin
    steal_below[0] = 1'b0;
    for (int k = 1; k < 16; k++) begin
      steal_below[k] = steal_below[k-1] || reserve_valid[k-1];
    end
  end

  assign steal_hot = {reserve_valid[15:1] & ~steal_below[15:1], reserve_valid[0] || !(|reserve_valid)};

  always_comb begin
    steal_channel = 4'd0;
    steal_index   = 8'd0;
    for (int k = 0; k < 16; k++) begin
      if (steal_hot[k]) begin
        steal_channel = steal_channel | 4'(k);
        steal_index   = steal_index | reserve[k];
      end
    end
  end

  // Sequence the SRAM operations
  logic       append;
  logic       append_linked;
  logic       append_pair;
  logic [7:0] append_index;
  logic [7:0] append_link;
  logic       acquire;
  logic [7:0] acquire_index;
  logic       take_fresh;
  logic       take_free;
  logic       take_steal;
  logic       pop_start;
  logic       push;
  logic       pop_done;
  logic       link_done;

  always_comb begin
    state_next    = state;
    mem_ce        = 1'b0;
    mem_we        = 1'b0;
    mem_addr      = reserve[channel];
    append        = 1'b0;
    append_linked = 1'b0;
    append_pair   = 1'b0;
    append_index  = reserve[channel];
    append_link   = fresh[7:0];
    acquire       = 1'b0;
    acquire_index = fresh[7:0];
    take_fresh    = 1'b0;
    take_free     = 1'b0;
    take_steal    = 1'b0;
    pop_start     = 1'b0;
    push          = 1'b0;
    pop_done      = 1'b0;
    link_done     = 1'b0;

    case (state)
      StateIdle: begin
        if (pop_valid) begin
          pop_start  = 1'b1;
          mem_ce     = 1'b1;
          mem_addr   = head[pop_channel];
          state_next = StatePopPush;
        end else if (input_valid && !pool_full) begin
          if (reserve_valid[channel]) begin
            // Append into the reserve and name a new one
            if (fresh_available) begin
              append        = 1'b1;
              append_linked = 1'b1;
              take_fresh    = 1'b1;
              mem_ce        = 1'b1;
              mem_we        = 1'b1;
            end else if (free_available) begin
              take_free  = 1'b1;
              mem_ce     = 1'b1;
              mem_addr   = free_head_now;
              state_next = StateAppend;
            end else if (!free_read_issued) begin
              append      = 1'b1;
              append_link = 8'd0;
              mem_ce      = 1'b1;
              mem_we      = 1'b1;
            end
          end else if (fresh_available && !nonempty[channel] && fresh[7:0] != 8'hff) begin
            // Start an empty list on two fresh entries
            append        = 1'b1;
            append_linked = 1'b1;
            append_pair   = 1'b1;
            append_index  = fresh[7:0];
            append_link   = fresh[7:0] + 8'd1;
            mem_ce        = 1'b1;
            mem_we        = 1'b1;
            mem_addr      = fresh[7:0];
          end else begin
            // Find an entry for the channel first
            if (fresh_available) begin
              acquire    = 1'b1;
              take_fresh = 1'b1;
            end else if (free_available) begin
              acquire       = 1'b1;
              acquire_index = free_head_now;
              take_free     = 1'b1;
              mem_ce        = 1'b1;
              mem_addr      = free_head_now;
            end else if (!free_read_issued) begin
              acquire       = 1'b1;
              acquire_index = steal_index;
              take_steal    = 1'b1;
            end
            if (acquire && nonempty[channel]) begin
              state_next = StateLinkRead;
            end
          end
        end
      end

      StateAppend: begin
        append        = 1'b1;
        append_linked = 1'b1;
        append_link   = op_index;
        mem_ce        = 1'b1;
        mem_we        = 1'b1;
        state_next    = StateIdle;
      end

      StatePopPush: begin
        push       = 1'b1;
        mem_ce     = 1'b1;
        mem_we     = 1'b1;
        mem_addr   = head[op_channel];
        state_next = StatePopDone;
      end

      StatePopDone: begin
        pop_done   = 1'b1;
        state_next = StateIdle;
      end

      StateLinkRead: begin
        mem_ce     = 1'b1;
        mem_addr   = tail[op_channel];
        state_next = StateLinkWait;
      end

      StateLinkWait: begin
        state_next = StateLinkWrite;
      end

      StateLinkWrite: begin
        link_done  = 1'b1;
        mem_ce     = 1'b1;
        mem_we     = 1'b1;
        mem_addr   = tail[op_channel];
        state_next = StateIdle;
      end

      default: begin
        state_next = StateIdle;
      end
    endcase
  end

  // Select the word to write
  always_comb begin
    if (push) begin
      mem_wdata = {7'd0, free_more_now, free_head_now, 48'd0};
    end else if (link_done) begin
      mem_wdata = {mem_rdata[63:56], op_index, mem_rdata[47:0]};
    end else begin
      mem_wdata = {8'd0, append_link, input_grant};
    end
  end

  assign input_consume    = append;
  assign input_valid_next = input_accept | (input_valid & ~input_consume);

  // Count a word when the input register takes it. Only rst_core_n clears
  // that register, so a word waiting there while the pool is full is never
  // lost and is counted at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_grant <= 1'b0;
    end else begin
      stat_grant <= input_accept;
    end
  end

  // Update the pool state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= StateIdle;
      input_valid        <= 1'b0;
      grant_ready        <= 1'b0;
      reserve_valid      <= '0;
      nonempty           <= '0;
      fresh              <= '0;
      free_more          <= 1'b0;
      free_read_issued   <= 1'b0;
      free_read_returned <= 1'b0;
      used               <= '0;
      used_up            <= 9'd1;
      used_down          <= 9'h1ff;
    end else begin
      state              <= state_next;
      input_valid        <= input_valid_next;
      grant_ready        <= ~input_valid_next | (state_next == StateAppend);
      free_read_issued   <= take_free;
      free_read_returned <= free_read_issued;
      free_more          <= push | free_more_now;

      if (append_pair) begin
        fresh <= fresh + 9'd2;
      end else if (take_fresh) begin
        fresh <= fresh + 9'd1;
      end

      // Step the count to a neighbour kept a cycle ahead, so no adder follows the pool decision
      if (append) begin
        used      <= used_up;
        used_up   <= used_up + 9'd1;
        used_down <= used;
      end else if (pop_start) begin
        used      <= used_down;
        used_up   <= used;
        used_down <= used_down - 9'd1;
      end

      if (append) begin
        nonempty[channel]      <= 1'b1;
        reserve_valid[channel] <= append_linked;
      end

      if (acquire) begin
        reserve_valid[channel] <= ~nonempty[channel];
      end

      if (take_steal) begin
        reserve_valid[steal_channel] <= 1'b0;
      end

      if (pop_start && head[pop_channel] == tail[pop_channel]) begin
        nonempty[pop_channel] <= 1'b0;
      end

      if (link_done) begin
        reserve_valid[op_channel] <= 1'b1;
      end
    end
  end

  // Entry indices
  // These registers need no reset: every one is written before the valid or
  // nonempty bit that qualifies it is set.
  always_ff @(posedge clk) begin
    free_head <= push ? head[op_channel] : free_head_now;

    if (pop_start) begin
      op_channel <= pop_channel;
    end else if (state == StateIdle) begin
      op_channel <= channel;
    end

    if (take_free) begin
      op_index <= free_head_now;
    end else if (acquire) begin
      op_index <= acquire_index;
    end

    if (append) begin
      tail[channel]    <= append_index;
      reserve[channel] <= append_link;
    end

    if (append_pair) begin
      head[channel] <= fresh[7:0];
    end

    if (acquire && !nonempty[channel]) begin
      head[channel]    <= acquire_index;
      reserve[channel] <= acquire_index;
    end

    if (pop_done) begin
      head[op_channel] <= mem_rdata[LinkLow +: 8];
    end

    if (link_done) begin
      reserve[op_channel] <= op_index;
    end
  end

  // Pop interface
  assign pop_ready     = (state == StateIdle);
  assign resp_valid    = (state == StatePopDone);
  assign resp_channel  = op_channel;
  assign resp_grant    = mem_rdata[47:0];
  assign list_nonempty = nonempty;
  assign entries_used  = used;

endmodule
