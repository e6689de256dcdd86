// Packer, reorder buffer, framer and loop testbench

`timescale 1ns/1ps

module cmp_back_tb #(
  parameter int FRAME_SLOTS = 64
);

  localparam int SLOT_BITS = $clog2(FRAME_SLOTS);
  localparam int WORD_BITS = 10 - SLOT_BITS;
  localparam int WORDS     = 1024 / FRAME_SLOTS;
  localparam int CAPACITY  = WORDS * 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_request_n = 1'b0;

  always #0.5 clk = !clk;

  // Release the reset from a register, as the reset synchronizer does, to avoid a race with gated clocks
  always_ff @(posedge clk) begin
    rst_n <= rst_request_n;
  end

  // Block source
  logic         qb_valid = 1'b0;
  logic         qb_ready;
  logic [3:0]   qb_channel = '0;
  logic [23:0]  qb_time = '0;
  logic [3:0]   qb_type = '0;
  logic         qb_start = 1'b0;
  logic         qb_first = 1'b0;
  logic         qb_end = 1'b0;
  logic         qb_close = 1'b0;
  logic [7:0]   qb_len = 8'd72;
  logic [199:0] qb_bits = '0;

  // Registers
  logic         loop_en = 1'b0;
  logic [10:0]  loop_setpoint = 11'h20;
  logic [7:0]   loop_kp = 8'h10;
  logic [7:0]   loop_ki = 8'h01;
  logic [4:0]   loop_shift = 5'd8;
  logic [3:0]   loop_base = 4'd8;
  logic         shape_en = 1'b0;
  logic [16:0]  rate_inc = 17'd18204;
  logic [15:0]  bucket_capacity = 16'h80;

  // Uplink sink
  logic         uw_valid;
  logic         uw_ready = 1'b1;
  logic [63:0]  uw_data;
  logic         uw_last;
  logic         uplink_flushing = 1'b0;

  // Group wiring
  logic                 open_valid;
  logic                 open_ready;
  logic [SLOT_BITS-1:0] open_slot;
  logic [3:0]           open_channel;
  logic [3:0]           open_type;
  logic [23:0]          open_time;
  logic                 open_start;
  logic                 wr_valid;
  logic [SLOT_BITS-1:0] wr_slot;
  logic [WORD_BITS-1:0] wr_word;
  logic [3:0]           wr_channel;
  logic [127:0]         wr_data;
  logic                 close_valid;
  logic [SLOT_BITS-1:0] close_slot;
  logic [3:0]           close_channel;
  logic [12:0]          close_length;
  logic                 close_end;
  logic                 send_valid;
  logic                 send_ready;
  logic [SLOT_BITS-1:0] send_slot;
  logic [63:0]          send_header;
  logic                 rd_valid;
  logic                 rd_ready;
  logic [SLOT_BITS-1:0] rd_slot;
  logic [WORD_BITS-1:0] rd_word;
  logic [511:0]         bank_data;
  logic                 release_valid;
  logic [SLOT_BITS-1:0] release_slot;
  logic [3:0]           release_channel;
  logic                 fill_valid;
  logic [3:0]           fill_channel;
  logic [10:0]          fill_words;
  logic [7:0]           free_slots;
  logic                 stat_slot_wait;
  logic [63:0]          loop_depth;
  logic [175:0]         loop_fill;
  logic                 stat_word;
  logic                 stat_frame;
  logic [3:0]           stat_frame_channel;
  logic                 stat_frame_dropped;
  logic                 stat_uplink_wait;

  cmp_bit_packer #(.FRAME_SLOTS(FRAME_SLOTS)) u_packer (
    .clk, .rst_n, .scan_en(1'b0),
    .qb_valid, .qb_ready, .qb_channel, .qb_time, .qb_type, .qb_start, .qb_first, .qb_end,
    .qb_close, .qb_len, .qb_bits,
    .open_valid, .open_ready, .open_slot, .open_channel, .open_type, .open_time, .open_start,
    .wr_valid, .wr_slot, .wr_word, .wr_channel, .wr_data,
    .close_valid, .close_slot, .close_channel, .close_length, .close_end
  );

  cmp_reorder_buffer #(.FRAME_SLOTS(FRAME_SLOTS)) u_reorder (
    .clk, .rst_n, .scan_en(1'b0),
    .open_valid, .open_ready, .open_slot, .open_channel, .open_type, .open_time, .open_start,
    .wr_valid, .wr_slot, .wr_word, .wr_channel, .wr_data,
    .close_valid, .close_slot, .close_channel, .close_length, .close_end,
    .send_valid, .send_ready, .send_slot, .send_header,
    .rd_valid, .rd_ready, .rd_slot, .rd_word, .bank_data,
    .release_valid, .release_slot, .release_channel,
    .fill_valid, .fill_channel, .fill_words, .free_slots, .stat_slot_wait
  );

  cmp_rate_loop u_loop (
    .clk, .rst_n, .fill_valid, .fill_channel, .fill_words,
    .loop_en, .loop_setpoint, .loop_kp, .loop_ki, .loop_shift, .loop_base,
    .loop_depth, .loop_fill
  );

  cmp_uplink_framer #(.FRAME_SLOTS(FRAME_SLOTS)) u_framer (
    .clk, .rst_n,
    .send_valid, .send_ready, .send_slot, .send_header,
    .rd_valid, .rd_ready, .rd_slot, .rd_word, .bank_data,
    .release_valid, .release_slot, .release_channel,
    .uw_valid, .uw_ready, .uw_data, .uw_last, .uplink_flushing,
    .shape_en, .rate_inc, .bucket_capacity,
    .stat_word, .stat_frame, .stat_frame_channel, .stat_frame_dropped, .stat_uplink_wait
  );

  // Reference frames in close order
  typedef struct {
    logic [63:0]   header;
    logic [4095:0] payload;
  } frame_t;

  frame_t expected [$];

  int errors = 0;
  int frames_checked = 0;
  int frames_dropped_seen = 0;
  int frames_dropped_expected = 0;
  int blocks_sent = 0;

  // Per-channel model of the open slot
  logic          model_open [16];
  logic [3:0]    model_type [16];
  logic [23:0]   model_first [16];
  logic          model_start [16];
  logic [23:0]   model_last [16];
  int            model_length [16];
  logic [4095:0] model_bits [16];
  logic [7:0]    model_channel_seq [16];
  logic [7:0]    model_frame_seq;

  task automatic model_close(input int c, input logic burst_end);
    frame_t f;
    if (!model_open[c]) return;
    f.header = {model_frame_seq, model_channel_seq[c], 1'b0, burst_end, model_start[c],
                13'(model_length[c]), model_first[c], model_type[c], 4'(c)};
    f.payload = model_bits[c];
    expected.push_back(f);
    model_frame_seq = model_frame_seq + 8'd1;
    model_channel_seq[c] = model_channel_seq[c] + 8'd1;
    model_open[c] = 1'b0;
  endtask

  task automatic model_block(input int c, input logic [23:0] t, input logic [3:0] typ,
                             input logic s, input logic fst, input logic e, input int n,
                             input logic [199:0] bits);
    if (model_open[c] && (fst || t != model_last[c] + 24'd1 || model_length[c] + n > CAPACITY)) begin
      model_close(c, 1'b0);
    end
    if (!model_open[c]) begin
      model_open[c] = 1'b1;
      model_type[c] = typ;
      model_first[c] = t;
      model_start[c] = s;
      model_length[c] = 0;
      model_bits[c] = '0;
    end
    model_bits[c] = model_bits[c] | ({3896'd0, bits} << model_length[c]);
    model_length[c] += n;
    model_last[c] = t;
    if (e || model_length[c] == CAPACITY) begin
      model_close(c, e);
    end
  endtask

  // Drive one item and update the model when it is taken
  task automatic drive(input int c, input logic [23:0] t, input logic [3:0] typ, input logic s,
                       input logic fst, input logic e, input logic cls, input int m);
    logic [199:0] bits;
    int n;
    n = 8 + 16 * m;
    for (int w = 0; w < 7; w++) begin
      bits[32*w +: 32] = $urandom;
    end
    bits[199:192] = 8'($urandom);
    bits = bits & ((200'd1 << n) - 200'd1);
    qb_valid   <= 1'b1;
    qb_channel <= 4'(c);
    qb_time    <= t;
    qb_type    <= typ;
    qb_start   <= s;
    qb_first   <= fst;
    qb_end     <= e;
    qb_close   <= cls;
    qb_len     <= 8'(n);
    qb_bits    <= bits;
    @(posedge clk);
    while (!qb_ready) @(posedge clk);
    qb_valid <= 1'b0;
    if (cls) begin
      model_close(c, 1'b1);
    end else begin
      model_block(c, t, typ, s, fst, e, n, bits);
      blocks_sent++;
    end
  endtask

  // Check frames on the uplink
  logic [63:0]   got_header;
  logic [4095:0] got_payload;
  int            got_words;
  logic          in_frame = 1'b0;

  always @(posedge clk) begin
    if (rst_n && uplink_flushing && in_frame) begin
      in_frame <= 1'b0;
      frames_dropped_expected++;
      void'(expected.pop_front());
    end else if (rst_n && uw_valid && uw_ready) begin
      if (!in_frame) begin
        got_header  = uw_data;
        got_payload = '0;
        got_words   = 0;
        in_frame   <= 1'b1;
        if (uw_last) begin
          $display("ERROR: last flag on a header");
          errors++;
        end
      end else begin
        got_payload[64*got_words +: 64] = uw_data;
        got_words++;
        if (uw_last) begin
          in_frame <= 1'b0;
          check_frame();
        end
      end
    end
  end

  task automatic check_frame();
    frame_t f;
    int length;
    if (expected.size() == 0) begin
      $display("ERROR: frame %h not expected", got_header);
      errors++;
      return;
    end
    f = expected.pop_front();
    length = int'(f.header[44:32]);
    if (got_header !== f.header) begin
      $display("ERROR: header %h, expected %h", got_header, f.header);
      errors++;
    end
    if (got_words != (length + 63) / 64) begin
      $display("ERROR: %0d payload words, expected %0d", got_words, (length + 63) / 64);
      errors++;
    end
    if (got_payload !== f.payload) begin
      $display("ERROR: payload of frame %h differs", f.header);
      errors++;
    end
    frames_checked++;
  endtask

  always @(posedge clk) begin
    if (rst_n && stat_frame_dropped) begin
      frames_dropped_seen++;
    end
  end

  // Reference rate loop
  int loop_integral [16];
  int loop_expected [$];
  int loop_due [$];
  int loop_channel_q [$];
  int loop_integral_depth [$];
  bit integral_low [16];
  bit integral_high [16];
  int loop_checked = 0;
  int loop_quiet_until = 0;
  int cycle = 0;

  always @(posedge clk) cycle++;

  always @(posedge clk) begin
    int e;
    int u;
    int d;
    // Retire the due updates first, since the limit flags that they write are seen by an update taken on the same edge
    // The flags take the gains of the retiring cycle, as the pipeline's late stages do.
    while (loop_due.size() > 0 && loop_due[0] == cycle) begin
      if (loop_en && cycle > loop_quiet_until && int'(loop_depth[4*loop_channel_q[0] +: 4]) != loop_expected[0]) begin
        $display("ERROR: cycle %0d depth of channel %0d is %0d, expected %0d", cycle, loop_channel_q[0],
                 loop_depth[4*loop_channel_q[0] +: 4], loop_expected[0]);
        errors++;
      end
      d = int'(loop_base) - ((int'(loop_ki) * loop_integral_depth[0]) >>> loop_shift);
      integral_low[loop_channel_q[0]] = d < 4;
      integral_high[loop_channel_q[0]] = d > 12;
      loop_checked++;
      void'(loop_integral_depth.pop_front());
      void'(loop_due.pop_front());
      void'(loop_expected.pop_front());
      void'(loop_channel_q.pop_front());
    end
    if (!rst_n || !loop_en) begin
      for (int c = 0; c < 16; c++) begin
        loop_integral[c] = 0;
        integral_low[c] = loop_base < 4;
        integral_high[c] = loop_base > 12;
      end
    end else if (fill_valid) begin
      e = int'(fill_words) - int'(loop_setpoint);
      if (!((integral_low[fill_channel] && e > 0) || (integral_high[fill_channel] && e < 0)))
        loop_integral[fill_channel] = loop_integral[fill_channel] + e;
      if (loop_integral[fill_channel] > 32767) loop_integral[fill_channel] = 32767;
      if (loop_integral[fill_channel] < -32768) loop_integral[fill_channel] = -32768;
      u = int'(loop_kp) * e + int'(loop_ki) * loop_integral[fill_channel];
      d = int'(loop_base) - (u >>> loop_shift);
      if (d < 4) d = 4;
      if (d > 12) d = 12;
      loop_expected.push_back(d);
      loop_integral_depth.push_back(loop_integral[fill_channel]);
      loop_due.push_back(cycle + 6);
      loop_channel_q.push_back(int'(fill_channel));
    end
  end

  // Measure the accept interval
  int accept_last = -1;
  int accept_worst = 0;
  int accept_count = 0;
  logic measure = 1'b0;

  always @(posedge clk) begin
    if (measure && qb_valid && qb_ready) begin
      if (accept_last >= 0 && cycle - accept_last > accept_worst) accept_worst = cycle - accept_last;
      accept_last = cycle;
      accept_count++;
    end
  end

  // Grant-like traffic per channel
  logic        idle_enable = 1'b1;
  logic [23:0] channel_time [16];
  int          grant_left [16];
  logic [3:0]  grant_type [16];
  logic        grant_fresh [16];

  task automatic traffic(input int items, input int short_bursts, input int gap_percent);
    for (int i = 0; i < items; i++) begin
      int c;
      int m;
      logic s;
      logic fst;
      c = (short_bursts != 0) ? int'($urandom % 16) : i % 16;
      m = 4 + int'($urandom % 9);
      if (grant_left[c] == 0) begin
        channel_time[c] = channel_time[c] + 24'($urandom % 5);
        grant_left[c]   = (short_bursts != 0 && c != 0) ? 1 + int'($urandom % 3) : 1 + int'($urandom % 60);
        grant_type[c]   = 4'($urandom);
        grant_fresh[c]  = 1'b1;
      end
      if (int'($urandom % 100) < gap_percent) begin
        channel_time[c] = channel_time[c] + 24'd2;
      end
      if (int'($urandom % 200) == 0 && !grant_fresh[c]) begin
        drive(c, 24'd0, 4'd0, 1'b0, 1'b0, 1'b0, 1'b1, 4);
        grant_left[c] = 0;
        continue;
      end
      s   = grant_fresh[c] && int'($urandom % 4) != 0;
      fst = grant_fresh[c];
      drive(c, channel_time[c], grant_type[c], s, fst, grant_left[c] == 1, 1'b0, m);
      grant_fresh[c]  = 1'b0;
      grant_left[c]   = grant_left[c] - 1;
      channel_time[c] = channel_time[c] + 24'd1;
      if (idle_enable) begin
        repeat (int'($urandom % 3) == 0 ? int'($urandom % 6) : 0) @(posedge clk);
      end
    end
  endtask

  task automatic close_all();
    for (int c = 0; c < 16; c++) begin
      drive(c, 24'd0, 4'd0, 1'b0, 1'b0, 1'b0, 1'b1, 4);
      grant_left[c] = 0;
    end
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || in_frame) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    if (guard == 200000) begin
      $display("ERROR: %0d frames never arrived", expected.size());
      errors++;
    end
  endtask

  // Random uplink readiness and flushes
  int ready_percent = 100;
  int flush_percent = 0;

  always @(posedge clk) begin
    uw_ready <= int'($urandom % 100) < ready_percent;
    if (flush_percent != 0 && !uplink_flushing && int'($urandom % 1000) < flush_percent) begin
      uplink_flushing <= 1'b1;
    end else if (uplink_flushing && int'($urandom % 4) == 0) begin
      uplink_flushing <= 1'b0;
    end
  end

  // Watchdog
  initial begin
    #50ms;
    $display("ERROR: watchdog after %0d blocks, %0d frames, %0d expected, free %0d, qb_ready %b, open_valid %b open_ready %b, send_valid %b",
             blocks_sent, frames_checked, expected.size(), free_slots, qb_ready, open_valid, open_ready, send_valid);
    $fatal(1, "watchdog");
  end

  int words_window;
  int rate_start;

  always @(posedge clk) if (stat_word) words_window++;

  initial begin
    for (int c = 0; c < 16; c++) begin
      model_open[c] = 1'b0;
      model_channel_seq[c] = 8'd0;
      channel_time[c] = 24'($urandom);
      grant_left[c] = 0;
      grant_fresh[c] = 1'b0;
      loop_integral[c] = 0;
    end
    model_frame_seq = 8'd0;
    repeat (4) @(posedge clk);
    rst_request_n <= 1'b1;
    repeat (4) @(posedge clk);

    $display("test: long grants, uplink always ready, FRAME_SLOTS %0d", FRAME_SLOTS);
    loop_en <= 1'b1;
    measure <= 1'b1;
    idle_enable = 1'b0;
    traffic(3000, 0, 0);
    idle_enable = 1'b1;
    measure <= 1'b0;
    $display("  accepts %0d, worst interval %0d cycles", accept_count, accept_worst);
    if (accept_worst > 4 && accept_count > 0) begin
      $display("ERROR: accept interval above 4 cycles");
      errors++;
    end

    $display("test: short bursts beside a long one, time gaps, random ready");
    ready_percent = 40;
    traffic(4000, 1, 5);
    ready_percent = 100;

    $display("test: uplink held for 10000 cycles, integral only");
    loop_kp <= 8'd0;
    loop_ki <= 8'd1;
    loop_shift <= 5'd12;
    loop_setpoint <= 11'd0;
    loop_quiet_until = cycle + 8;
    fork
      traffic(1500, 1, 0);
      begin
        ready_percent = 0;
        repeat (10000) @(posedge clk);
        $display("  %0d free slots before release", free_slots);
        ready_percent = 100;
      end
    join

    $display("test: loop gains changed at cycle %0d", cycle);
    loop_kp <= 8'd40;
    loop_ki <= 8'h23;
    loop_shift <= 5'd4;
    loop_setpoint <= 11'd100;
    // Skip the updates in flight, which see the gains change part way through the pipeline
    loop_quiet_until = cycle + 8;
    traffic(2000, 0, 2);

    $display("test: flushes");
    flush_percent = 20;
    ready_percent = 70;
    traffic(3000, 1, 3);
    close_all();
    drain();
    flush_percent = 0;
    repeat (10) @(posedge clk);
    ready_percent = 100;

    $display("test: token bucket");
    shape_en <= 1'b1;
    rate_inc <= 17'd16384;
    bucket_capacity <= 16'd16;
    repeat (400) @(posedge clk);
    fork
      traffic(3000, 0, 0);
      begin
        repeat (2000) @(posedge clk);
        words_window = 0;
        rate_start = cycle;
        repeat (10000) @(posedge clk);
        $display("  %0d words in 10000 cycles at a quarter word a cycle", words_window);
        if (words_window > 2500 + 16) begin
          $display("ERROR: bucket exceeded");
          errors++;
        end
        if (words_window < 2400) begin
          $display("ERROR: bucket too slow");
          errors++;
        end
      end
    join
    shape_en <= 1'b0;

    close_all();
    drain();
    repeat (50) @(posedge clk);
    for (int c = 0; c < 16; c++) begin
      if (loop_fill[11*c +: 11] != 11'd0) begin
        $display("ERROR: fill of channel %0d is %0d after drain", c, loop_fill[11*c +: 11]);
        errors++;
      end
    end
    if (free_slots != 8'(FRAME_SLOTS)) begin
      $display("ERROR: %0d free slots after drain", free_slots);
      errors++;
    end
    if (frames_dropped_seen != frames_dropped_expected) begin
      $display("ERROR: %0d drops counted, %0d seen", frames_dropped_seen, frames_dropped_expected);
      errors++;
    end

    $display("blocks %0d, frames checked %0d, dropped %0d, loop updates %0d", blocks_sent,
             frames_checked, frames_dropped_expected, loop_checked);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
