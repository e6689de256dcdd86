// MAP FIFO unit testbench

`timescale 1ns/1ps

module cmp_map_fifo_tb;

  localparam real MAC_HALF  = 2.56 / 2.0;
  localparam real CORE_HALF = 0.888889 / 2.0;
  localparam int  PHASES    = 1000;

  logic clk_mac = 1'b0;
  logic clk_core = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic mac_rst_n;
  logic core_rst_n;

  logic        map_valid = 1'b0;
  logic        map_ready;
  logic [63:0] map_data = '0;
  logic        grant_valid;
  logic        grant_ready = 1'b0;
  logic [63:0] grant_data;
  logic        map_flushing;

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

  cmp_map_fifo dut (
    .clk_wr       (clk_mac),
    .rst_wr_n     (mac_rst_n),
    .clk_rd       (clk_core),
    .rst_rd_n     (core_rst_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .map_valid    (map_valid),
    .map_ready    (map_ready),
    .map_data     (map_data),
    .grant_valid  (grant_valid),
    .grant_ready  (grant_ready),
    .grant_data   (grant_data),
    .map_flushing (map_flushing)
  );

  // Offer grant words with ids 1, 2, 3 ... and hold each until taken
  int          send_percent = 0;
  logic [63:0] next_id = 64'd1;
  logic [63:0] accepted [$];
  int          phase_accepted = 0;
  real         last_mac_edge = 0.0;

  real reset_at = -1.0;

  always @(negedge rst_mac_n or negedge rst_core_n) begin
    reset_at = $realtime;
  end

  // A reset that asserts in the same picosecond as the edge is taken as
  // coming after it
  always @(posedge clk_mac) begin
    last_mac_edge = $realtime;
    if (map_valid && map_ready) begin
      accepted.push_back(map_data);
      phase_accepted++;
      next_id = next_id + 64'd1;
    end
    if (!rst_mac_n || !rst_core_n) begin
      if (map_ready && $realtime > reset_at) begin
        $display("ERROR %0t: map_ready is 1 on an edge during a reset", $time);
        errors++;
      end
    end
    if (!(map_valid && !map_ready)) begin
      map_valid <= (send_percent > 0) && ($urandom_range(99) < send_percent);
      map_data  <= next_id;
    end
  end

  // Force map_ready low at once on either reset; let it rise only on a clk_mac edge
  always @(negedge rst_mac_n or negedge rst_core_n) begin
    #0.001;
    if (map_ready) begin
      $display("ERROR %0t: map_ready stays 1 after a reset asserts", $time);
      errors++;
    end
  end

  always @(posedge map_ready) begin
    if ($realtime - last_mac_edge > 0.01) begin
      $display("ERROR %0t: map_ready rose %0.3f ns after a clk_mac edge", $time, $realtime - last_mac_edge);
      errors++;
    end
  end

  // Take grants and check them against the accepted order
  int          take_percent = 100;
  int          received = 0;
  int          phase_received = 0;
  int          skipped = 0;
  bit          flush_window = 1'b1;
  logic [63:0] last_id = '0;
  logic [63:0] flushed_below = '0;
  int          stale_taken = 0;

  // A word taken on the edge on which the flush is first seen is still
  // delivered; every word accepted before that edge is lost from then on
  always @(posedge clk_core) begin
    if (grant_valid && grant_ready) begin
      received++;
      phase_received++;
      if (grant_data < flushed_below) begin
        $display("ERROR %0t: grant %0d, accepted before a flush, left the FIFO after it", $time, grant_data);
        errors++;
        stale_taken++;
      end
      if (grant_data <= last_id) begin
        $display("ERROR %0t: grant %0d arrived after grant %0d", $time, grant_data, last_id);
        errors++;
      end
      last_id = grant_data;
      while (accepted.size() > 0 && accepted[0] != grant_data) begin
        void'(accepted.pop_front());
        skipped++;
        if (!flush_window) begin
          $display("ERROR %0t: grant before %0d lost outside a flush", $time, grant_data);
          errors++;
        end
      end
      if (accepted.size() == 0) begin
        $display("ERROR %0t: grant %0d was never accepted or came twice", $time, grant_data);
        errors++;
      end else begin
        void'(accepted.pop_front());
      end
    end
    if (map_flushing) begin
      flushed_below = next_id;
    end
    grant_ready <= ($urandom_range(99) < take_percent);
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  real flush_max = 0.0;
  real released_at;

  task automatic wait_flush_end(input real released);
    int guard = 0;
    while ((!dut.write_active || !dut.read_active) && guard < 20000) begin
      @(posedge clk_core);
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
    wait_core(100);
    accepted.delete();
    phase_accepted = 0;
    phase_received = 0;
    flush_window = 1'b0;
  endtask

  task automatic check_phase(input int phase);
    send_percent = 0;
    take_percent = 100;
    wait_core(100);
    if (accepted.size() != 0 || phase_received != phase_accepted) begin
      $display("ERROR phase %0d: %0d grants accepted, %0d received", phase, phase_accepted, phase_received);
      errors++;
    end
  endtask

  int full_cycles = 0;

  always @(posedge clk_mac) begin
    if (!flush_window && map_valid && !map_ready) begin
      full_cycles++;
    end
  end

  // Fill the FIFO and its output register while the pool side takes
  // nothing, then assert rst_mac_n
  task automatic full_mac_reset();
    int received_before;
    int skipped_before;
    settle();
    take_percent = 0;
    send_percent = 100;
    wait_core(200);
    received_before = received;
    skipped_before  = skipped;
    flush_window = 1'b1;
    rst_mac_n    = 1'b0;
    #(2.0 * 2.56 + $urandom_range(5000) / 1000.0);
    rst_mac_n    = 1'b1;
    released_at  = $realtime;
    wait_core(100);
    take_percent = 100;
    wait_flush_end(released_at);
    wait_core(200);
    send_percent = 0;
    wait_core(100);
    $display("rst_mac_n with the FIFO full: %0d grants accepted, %0d received after the reset, %0d lost",
             phase_accepted, received - received_before, skipped - skipped_before);
  endtask

  initial begin
    $display("MAP FIFO test: %0d phases", PHASES);
    #50.0;
    rst_mac_n = 1'b1;
    rst_core_n = 1'b1;
    released_at = $realtime;
    wait_flush_end(released_at);

    // Reset the MAC side with every entry and the output register full
    for (int i = 0; i < 4; i++) begin
      full_mac_reset();
    end

    for (int phase = 0; phase < PHASES; phase++) begin
      settle();

      // Run clean traffic, sometimes with the pool side holding back
      send_percent = 30 + $urandom_range(70);
      take_percent = (phase % 3 == 0) ? 2 + $urandom_range(20) : 100;
      #(300.0 + $urandom_range(1500));
      check_phase(phase);

      // Reset in mid-traffic
      flush_window = 1'b1;
      send_percent = 50 + $urandom_range(50);
      take_percent = 20 + $urandom_range(80);
      #($urandom_range(200));
      reset_pattern(phase % 5);
      wait_flush_end(released_at);
      if (phase % 100 == 0) begin
        $display("phase %0d: %0d grants received, longest flush %0.1f ns", phase, received, flush_max);
      end
    end

    $display("MAP FIFO test: %0d grants received, %0d skipped across flushes, %0d clk_mac cycles held back by a full FIFO",
             received, skipped, full_cycles);
    $display("longest flush after the last reset release: %0.1f ns", flush_max);
    $display("grants accepted before a flush and delivered after it: %0d", stale_taken);
    if (full_cycles == 0) begin
      $display("ERROR: the FIFO never filled, so backpressure went untested");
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
