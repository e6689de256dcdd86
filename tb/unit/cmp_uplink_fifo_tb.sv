// Uplink FIFO unit testbench

`timescale 1ns/1ps

module cmp_uplink_fifo_tb;

  localparam real MAC_HALF  = 2.56 / 2.0;
  localparam real CORE_HALF = 0.888889 / 2.0;
  localparam int  PHASES    = 1500;

  logic clk_mac = 1'b0;
  logic clk_core = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic mac_rst_n;
  logic core_rst_n;

  logic        uw_valid = 1'b0;
  logic        uw_ready;
  logic [63:0] uw_data = '0;
  logic        uw_last = 1'b0;
  logic        uplink_flushing;
  logic        up_valid;
  logic        up_ready = 1'b0;
  logic [63:0] up_data;
  logic        up_last;

  int errors = 0;

  initial begin
    #($urandom_range(1000) / 1000.0);
    forever #(MAC_HALF) clk_mac = !clk_mac;
  end

  initial begin
    forever #(CORE_HALF) clk_core = !clk_core;
  end

  cmp_reset_sync #(.STAGES(2)) u_mac_sync (
    .clk (clk_mac), .rst_in_n (rst_mac_n), .test_mode (1'b0), .rst_out_n (mac_rst_n)
  );

  cmp_reset_sync #(.STAGES(2)) u_core_sync (
    .clk (clk_core), .rst_in_n (rst_core_n), .test_mode (1'b0), .rst_out_n (core_rst_n)
  );

  cmp_uplink_fifo dut (
    .clk_wr          (clk_core),
    .rst_wr_n        (core_rst_n),
    .clk_rd          (clk_mac),
    .rst_rd_n        (mac_rst_n),
    .uw_valid        (uw_valid),
    .uw_ready        (uw_ready),
    .uw_data         (uw_data),
    .uw_last         (uw_last),
    .uplink_flushing (uplink_flushing),
    .up_valid        (up_valid),
    .up_ready        (up_ready),
    .up_data         (up_data),
    .up_last         (up_last)
  );

  // Write frames of 2 to 65 words; a word holds frame id, index and length.
  // A flush drops the frame being written, as the framer does
  int          send_percent = 0;
  int          frame_id = 1;
  int          word_index = 0;
  int          frame_words = 2;
  int          fixed_words = 0;
  int          completed [$];
  real         completed_at [$];
  int          phase_completed = 0;

  function automatic logic [63:0] word_of(input int id, input int index, input int words);
    return {32'(id), 16'(index), 16'(words)};
  endfunction

  always @(posedge clk_core) begin
    if (uw_valid && uw_ready) begin
      if (uw_last) begin
        completed.push_back(frame_id);
        completed_at.push_back($realtime);
        phase_completed++;
        frame_id++;
        word_index = 0;
        frame_words = ($urandom_range(9) == 0) ? 34 + $urandom_range(31) : 2 + $urandom_range(31);
        if (fixed_words > 0) begin
          frame_words = fixed_words;
        end
      end else begin
        word_index++;
      end
    end
    if (!core_rst_n || uplink_flushing) begin
      if (word_index != 0) begin
        frame_id++;
        word_index = 0;
      end
      uw_valid <= 1'b0;
    end else if (!(uw_valid && !uw_ready)) begin
      uw_valid <= (send_percent > 0) && ($urandom_range(99) < send_percent);
    end
    uw_data <= word_of(frame_id, word_index, frame_words);
    uw_last <= (word_index == frame_words - 1);
  end

  // Collect frames at the MAC side and check each one whole and in order
  int  take_percent = 100;
  int  received = 0;
  int  skipped = 0;
  int  cut = 0;
  int  gaps = 0;
  int  phase_received = 0;
  bit  flush_window = 1'b1;
  bit  in_frame = 1'b0;
  int  current_id = 0;
  int  expect_index = 0;
  int  expect_words = 0;
  int  last_id = 0;
  int  idle_in_frame = 0;
  real last_mac_edge = 0.0;

  real mac_reset_at = -1.0;

  // Frames stored before a core reset whose first word was not presented on
  // up_* by the time the read side decides are never sent
  int  presented_id = 0;
  int  stale_first = 0;
  int  stale_last = 0;
  int  stale_sent = 0;
  int  stop_index = -1;

  always @(negedge rst_mac_n) begin
    mac_reset_at = $realtime;
  end

  // A reset that asserts in the same picosecond as the edge is taken as
  // coming after it
  always @(posedge clk_mac) begin
    last_mac_edge = $realtime;
    if (!rst_mac_n) begin
      if (up_valid && $realtime > mac_reset_at) begin
        $display("ERROR %0t: up_valid is 1 on an edge during rst_mac_n", $time);
        errors++;
      end
      if (in_frame) begin
        cut++;
      end
      in_frame = 1'b0;
    end else if (up_valid && up_ready) begin
      int id;
      int index;
      int words;
      id    = int'(up_data[63:32]);
      index = int'(up_data[31:16]);
      words = int'(up_data[15:0]);
      if (!in_frame) begin
        if (index != 0) begin
          $display("ERROR %0t: frame %0d starts at word %0d", $time, id, index);
          errors++;
        end
        if (id <= last_id) begin
          $display("ERROR %0t: frame %0d arrived after frame %0d", $time, id, last_id);
          errors++;
        end
        while (completed.size() > 0 && completed[0] != id) begin
          void'(completed.pop_front());
          void'(completed_at.pop_front());
          skipped++;
          if (!flush_window) begin
            $display("ERROR %0t: frame before %0d lost outside a flush", $time, id);
            errors++;
          end
        end
        if (completed.size() == 0) begin
          $display("ERROR %0t: frame %0d started before it was stored whole", $time, id);
          errors++;
        end else begin
          void'(completed.pop_front());
          void'(completed_at.pop_front());
        end
        if (id > stale_first && id <= stale_last) begin
          $display("ERROR %0t: frame %0d was stored before a core reset but not presented, and is sent after it",
                   $time, id);
          errors++;
          stale_sent++;
        end
        in_frame     = 1'b1;
        current_id   = id;
        expect_index = 0;
        expect_words = words;
        last_id      = id;
      end
      if (id != current_id || index != expect_index || words != expect_words) begin
        $display("ERROR %0t: frame %0d word %0d of %0d where frame %0d word %0d was due",
                 $time, id, index, words, current_id, expect_index);
        errors++;
      end
      if (up_last != (index == words - 1)) begin
        $display("ERROR %0t: up_last is %0b on word %0d of %0d", $time, up_last, index, words);
        errors++;
      end
      expect_index++;
      if (up_last) begin
        in_frame = 1'b0;
        received++;
        phase_received++;
      end
    end else if (in_frame && up_ready && !up_valid) begin
      gaps++;
      if (!flush_window) begin
        $display("ERROR %0t: gap inside frame %0d while up_ready is 1", $time, current_id);
        errors++;
      end
    end else if (!in_frame && up_ready && !up_valid && completed.size() > 0
                 && completed_at[0] < $realtime - 20.0) begin
      if (!flush_window) begin
        $display("ERROR %0t: gap before frame %0d, stored %0.1f ns ago, while up_ready is 1",
                 $time, completed[0], $realtime - completed_at[0]);
        errors++;
      end
    end
    up_ready <= ($urandom_range(99) < take_percent)
                && !(stop_index >= 0 && expect_words == fixed_words && expect_index >= stop_index);
  end

  always @(posedge clk_mac) begin
    if (rst_mac_n && up_valid && up_data[31:16] == 16'd0 && int'(up_data[63:32]) > presented_id) begin
      presented_id = int'(up_data[63:32]);
    end
  end

  // Allow the frames presented in the first 5 clk_mac edges after the reset
  // asserts, the most that the flush request takes to be seen
  always @(negedge rst_core_n) begin
    int stored_last;
    stored_last = frame_id - 1;
    repeat (5) @(posedge clk_mac);
    #0.001;
    stale_first = presented_id;
    stale_last  = stored_last;
  end

  // Force up_valid low at once on rst_mac_n
  always @(negedge rst_mac_n) begin
    #0.001;
    if (up_valid) begin
      $display("ERROR %0t: up_valid stays 1 after rst_mac_n asserts", $time);
      errors++;
    end
  end

  // Finish a frame started on the port through a core reset alone
  bit core_reset_in_frame = 1'b0;

  always @(negedge rst_core_n) begin
    core_reset_in_frame = in_frame && rst_mac_n;
  end

  always @(negedge rst_mac_n) begin
    core_reset_in_frame = 1'b0;
  end

  int finished_through_core_reset = 0;

  always @(posedge clk_mac) begin
    if (core_reset_in_frame && up_valid && up_ready && up_last) begin
      finished_through_core_reset++;
      core_reset_in_frame = 1'b0;
    end
  end

  task automatic wait_mac(input int cycles);
    repeat (cycles) @(posedge clk_mac);
  endtask

  real flush_max = 0.0;
  real released_at;

  task automatic wait_flush_end(input real released);
    int guard = 0;
    while ((!dut.write_active || !dut.read_active) && guard < 20000) begin
      @(posedge clk_mac);
      guard++;
    end
    if (guard >= 20000) begin
      $display("ERROR %0t: flush did not end (deadlock)", $time);
      errors++;
    end else if ($realtime - released > flush_max) begin
      flush_max = $realtime - released;
    end
  endtask

  task automatic reset_pattern(input int kind);
    real mac_len;
    real core_len;
    real offset;
    mac_len  = 2.0 * 2.56 + $urandom_range(30000) / 1000.0;
    core_len = 8.0 * 0.888889 + $urandom_range(30000) / 1000.0;
    offset   = $urandom_range(20000) / 1000.0;
    #($urandom_range(3000) / 1000.0);
    case (kind)
      0: begin
        rst_mac_n = 1'b0;
        #(mac_len) rst_mac_n = 1'b1;
      end
      1: begin
        rst_core_n = 1'b0;
        #(core_len) rst_core_n = 1'b1;
      end
      2: begin
        fork
          begin rst_mac_n = 1'b0; #(mac_len) rst_mac_n = 1'b1; end
          begin #(offset) rst_core_n = 1'b0; #(core_len) rst_core_n = 1'b1; end
        join
      end
      3: begin
        fork
          begin rst_core_n = 1'b0; #(core_len) rst_core_n = 1'b1; end
          begin #(offset) rst_mac_n = 1'b0; #(mac_len) rst_mac_n = 1'b1; end
        join
      end
      default: begin
        rst_core_n = 1'b0;
        #(core_len) rst_core_n = 1'b1;
        #(offset / 4.0);
        rst_mac_n = 1'b0;
        #(mac_len) rst_mac_n = 1'b1;
        #(offset / 4.0);
        rst_core_n = 1'b0;
        #(core_len) rst_core_n = 1'b1;
      end
    endcase
    released_at = $realtime;
  endtask

  task automatic settle();
    send_percent = 0;
    take_percent = 100;
    wait_mac(100);
    completed.delete();
    completed_at.delete();
    phase_completed = 0;
    phase_received = 0;
    flush_window = 1'b0;
  endtask

  task automatic check_phase(input int phase);
    send_percent = 0;
    take_percent = 100;
    wait_mac(150);
    if (completed.size() != 0 || phase_received != phase_completed || in_frame) begin
      $display("ERROR phase %0d: %0d frames written, %0d received", phase, phase_completed, phase_received);
      errors++;
    end
  endtask

  // Fill the FIFO with up_ready at 0, take the first frames up to a stop
  // point, and assert rst_core_n while the MAC holds the port
  task automatic stopped_frame_reset(input int words, input int stop);
    int held_id;
    settle();
    fixed_words  = words;
    take_percent = 0;
    send_percent = 100;
    #300.0;
    stop_index   = stop;
    take_percent = (stop > 0) ? 100 : 0;
    wait_mac(150);
    held_id      = presented_id;
    flush_window = 1'b1;
    rst_core_n   = 1'b0;
    #(8.0 * 0.888889 + $urandom_range(20000) / 1000.0);
    rst_core_n   = 1'b1;
    released_at  = $realtime;
    #300.0;
    stop_index   = -1;
    take_percent = 100;
    wait_flush_end(released_at);
    wait_mac(300);
    send_percent = 0;
    wait_mac(100);
    fixed_words  = 0;
    $display("stop at word %0d of %0d-word frames: frame %0d on up_* at the reset, frames %0d to %0d dropped, %0d received",
             stop, words, held_id, stale_first + 1, stale_last, received);
    if (last_id < held_id) begin
      $display("ERROR: frame %0d, presented before the core reset, was not finished", held_id);
      errors++;
    end
    if (last_id <= stale_last) begin
      $display("ERROR: no frame written after the core reset was received");
      errors++;
    end
  endtask

  initial begin
    $display("uplink FIFO test: %0d phases", PHASES);
    #50.0;
    rst_mac_n = 1'b1;
    rst_core_n = 1'b1;
    released_at = $realtime;
    wait_flush_end(released_at);

    // Reset while the MAC holds a stored frame at a stop point
    stopped_frame_reset(17, 16);
    stopped_frame_reset(17, 15);
    stopped_frame_reset(17, 8);
    stopped_frame_reset(17, 1);
    stopped_frame_reset(17, 0);
    stopped_frame_reset(4, 3);
    stopped_frame_reset(4, 0);

    for (int phase = 0; phase < PHASES; phase++) begin
      settle();

      // Run clean traffic; every third phase the MAC holds up_ready at 1,
      // so that a gap inside a frame is an error
      send_percent = 30 + $urandom_range(70);
      take_percent = (phase % 3 == 0) ? 100 : 20 + $urandom_range(80);
      #(300.0 + $urandom_range(1500));
      check_phase(phase);

      // Reset in mid-traffic
      flush_window = 1'b1;
      send_percent = 50 + $urandom_range(50);
      take_percent = 40 + $urandom_range(60);
      #($urandom_range(400));
      reset_pattern(phase % 5);
      take_percent = 100;
      wait_flush_end(released_at);
      if (phase % 100 == 0) begin
        $display("phase %0d: %0d frames received, longest flush %0.1f ns", phase, received, flush_max);
      end
    end

    $display("uplink FIFO test: %0d frames received, %0d skipped across flushes, %0d cut by rst_mac_n",
             received, skipped, cut);
    $display("frames finished through a core reset alone: %0d", finished_through_core_reset);
    $display("stored frames sent after a core reset without being presented before it: %0d", stale_sent);
    $display("longest flush after the last reset release: %0.1f ns", flush_max);
    if (finished_through_core_reset == 0 || cut == 0) begin
      $display("ERROR: no frame was finished through a core reset or cut by rst_mac_n");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
