// Grant pool unit testbench

module tb_grant_table;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        grant_valid = 1'b0;
  logic        grant_ready;
  logic [63:0] grant_data = '0;
  logic        pop_valid = 1'b0;
  logic        pop_ready;
  logic [3:0]  pop_channel = '0;
  logic        resp_valid;
  logic [3:0]  resp_channel;
  logic [47:0] resp_grant;
  logic [15:0] list_nonempty;
  logic [8:0]  entries_used;
  logic        stat_grant;

  always #1 clk = ~clk;

  cmp_grant_table dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .grant_valid   (grant_valid),
    .grant_ready   (grant_ready),
    .grant_data    (grant_data),
    .pop_valid     (pop_valid),
    .pop_ready     (pop_ready),
    .pop_channel   (pop_channel),
    .resp_valid    (resp_valid),
    .resp_channel  (resp_channel),
    .resp_grant    (resp_grant),
    .list_nonempty (list_nonempty),
    .entries_used  (entries_used),
    .stat_grant    (stat_grant)
  );

  // Reference lists
  logic [47:0] queue [16][$];
  int          expect_channel [$];
  int          accepted;
  int          counted;
  bit          accept_seen;
  int          popped;
  int          errors;
  int          serial;
  int          last_accept;
  int          accept_gaps;
  int          accept_count;
  int          cycle;

  // Random source controls
  int          grant_percent;
  int          pop_percent;
  int          channel_span;

  function automatic logic [63:0] make_grant(int channel);
    logic [63:0] word;
    serial++;
    word        = {$urandom(), $urandom()};
    word[3:0]   = 4'(channel);
    word[31:8]  = 24'(serial);
    return word;
  endfunction

  // Check on every edge
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (stat_grant != accept_seen) begin
        $display("FAIL stat_grant %0b on the edge after an accept of %0b", stat_grant, accept_seen);
        errors++;
      end
      accept_seen = grant_valid && grant_ready;
      if (grant_valid && grant_ready) begin
        queue[grant_data[3:0]].push_back(grant_data[47:0]);
        accepted++;
        if (last_accept >= 0 && cycle - last_accept <= 8) begin
          accept_gaps += cycle - last_accept;
          accept_count++;
        end
        last_accept = cycle;
      end
      if (stat_grant) begin
        counted++;
      end
      if (pop_valid && pop_ready) begin
        expect_channel.push_back(int'(pop_channel));
        popped++;
      end
      if (resp_valid) begin
        int channel;
        logic [47:0] want;
        channel = expect_channel.pop_front();
        want    = queue[channel].pop_front();
        if (resp_channel != 4'(channel) || resp_grant != want) begin
          $display("FAIL response: channel %0d grant %h, expected %0d %h", resp_channel, resp_grant,
                   channel, want);
          errors++;
        end
      end
    end
  end

  // Check the entry count half a cycle after each edge; a word in the input
  // register is taken but holds no entry yet
  always @(negedge clk) begin
    if (rst_n && entries_used != 9'(accepted - int'(dut.input_valid) - popped)) begin
      $display("FAIL entries_used %0d, expected %0d", entries_used, accepted - int'(dut.input_valid) - popped);
      errors++;
    end
  end

  // Drive grants
  always @(negedge clk) begin
    if (rst_n) begin
      if (grant_valid && grant_ready) begin
        grant_valid = 1'b0;
      end
      if (!grant_valid && ($urandom_range(99) < grant_percent)) begin
        grant_valid = 1'b1;
        grant_data  = make_grant($urandom_range(channel_span - 1));
      end
    end
  end

  // Drive pops for channels with a stored grant
  always @(negedge clk) begin
    if (rst_n) begin
      if (pop_valid && pop_ready) begin
        pop_valid = 1'b0;
      end
      if (!pop_valid && list_nonempty != 0 && ($urandom_range(99) < pop_percent)) begin
        int channel;
        do begin
          channel = $urandom_range(15);
        end while (!list_nonempty[channel]);
        pop_valid   = 1'b1;
        pop_channel = 4'(channel);
      end
    end
  end

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic quiet();
    grant_percent = 0;
    pop_percent   = 0;
    run(20);
  endtask

  task automatic measure(string name);
    if (accept_count == 0) begin
      $display("FAIL %s: no grants accepted", name);
      errors++;
    end else begin
      $display("%s: %0d grants, %0.2f cycles per grant", name, accept_count,
               real'(accept_gaps) / accept_count);
      if (accept_gaps > 2 * accept_count) begin
        $display("FAIL %s: slower than one grant per two cycles", name);
        errors++;
      end
    end
  endtask

  task automatic start_measure();
    accept_gaps  = 0;
    accept_count = 0;
    last_accept  = -1;
  endtask

  initial begin
    errors        = 0;
    serial        = 0;
    accept_seen   = 1'b0;
    grant_percent = 0;
    pop_percent   = 0;
    channel_span  = 16;
    last_accept   = -1;
    run(4);
    rst_n = 1'b1;
    run(2);

    // Measure intake on fresh entries
    $display("phase: intake from fresh entries");
    start_measure();
    grant_percent = 100;
    run(150);
    quiet();
    measure("fresh intake");

    // Fill the pool over every channel
    $display("phase: fill");
    grant_percent = 100;
    run(600);
    grant_percent = 0;
    run(20);
    if (entries_used != 9'd256 || !dut.input_valid || counted != accepted) begin
      $display("FAIL fill: entries_used %0d, input register %0b, %0d grants taken, %0d counted",
               entries_used, dut.input_valid, accepted, counted);
      errors++;
    end else begin
      $display("fill: pool holds 256 grants and one waits counted in the input register");
    end

    // Mix grants and pops around the full mark
    $display("phase: random traffic near full");
    grant_percent = 90;
    pop_percent   = 40;
    run(20000);

    // Mix with a few channels so that lists grow long
    $display("phase: random traffic on three channels");
    channel_span  = 3;
    pop_percent   = 55;
    run(20000);
    channel_span  = 16;
    pop_percent   = 50;
    run(10000);

    // Drain and measure intake from the free list
    $display("phase: drain");
    grant_percent = 0;
    pop_percent   = 100;
    run(3000);
    quiet();
    if (accepted != popped || counted != accepted || list_nonempty != 0) begin
      $display("FAIL drain: %0d grants left, %0d counted of %0d, list_nonempty %h", accepted - popped,
               counted, accepted, list_nonempty);
      errors++;
    end
    $display("phase: intake from the free list");
    start_measure();
    grant_percent = 100;
    run(150);
    quiet();
    measure("free-list intake");

    // Drain again and compare
    pop_percent = 100;
    run(1000);
    quiet();
    if (accepted != popped || counted != accepted || expect_channel.size() != 0) begin
      $display("FAIL final drain: %0d grants left, %0d counted of %0d", accepted - popped, counted, accepted);
      errors++;
    end
    for (int c = 0; c < 16; c++) begin
      if (queue[c].size() != 0) begin
        $display("FAIL channel %0d keeps %0d grants in the reference", c, queue[c].size());
        errors++;
      end
    end

    $display("grants accepted %0d, counted %0d, popped %0d", accepted, counted, popped);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Count rare paths
  int link_fixes;
  int steals;

  always @(posedge clk) begin
    if (dut.state == 3'd4) begin
      link_fixes++;
    end
    if (dut.take_steal) begin
      steals++;
    end
  end

  final begin
    $display("link repairs %0d, reserves taken over %0d", link_fixes, steals);
  end

endmodule
