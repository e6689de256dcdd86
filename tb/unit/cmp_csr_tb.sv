// Register and counter unit testbench

`timescale 1ns/1ps

module cmp_csr_tb;

  localparam real CORE_HALF = 0.888889 / 2.0;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic run;
  logic clk_cfg;
  logic core_rst_n;
  logic cfg_rst_n;

  initial begin
    forever #(CORE_HALF) clk_core = !clk_core;
  end

  // Build the clock and resets as the top level does
  cmp_sync #(.WIDTH(1), .STAGES(2)) u_run_sync (.clk (clk_core), .d (rst_core_n), .q (run));
  cmp_clock_divider u_divider (.clk (clk_core), .run (run), .clk_div (clk_cfg));
  cmp_reset_sync #(.STAGES(2)) u_core_sync (.clk (clk_core), .rst_in_n (rst_core_n), .test_mode (1'b0), .rst_out_n (core_rst_n));
  cmp_reset_sync #(.STAGES(4)) u_cfg_sync (.clk (clk_cfg), .rst_in_n (rst_core_n), .test_mode (1'b0), .rst_out_n (cfg_rst_n));

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic         core_en;
  logic         loop_en;
  logic         shape_en;
  logic         mon_en;
  logic [16:0]  rate_inc;
  logic [15:0]  bucket_capacity;
  logic [10:0]  loop_setpoint;
  logic [7:0]   loop_kp;
  logic [7:0]   loop_ki;
  logic [4:0]   loop_shift;
  logic [3:0]   loop_base;
  logic [15:0]  override_en;
  logic [63:0]  override_depth;
  logic [6:0]   counter_index;
  logic [31:0]  counter_data;

  logic       stat_beat = 1'b0;
  logic       stat_pass = 1'b0;
  logic [3:0] stat_channel = '0;
  logic       stat_quant = 1'b0;
  logic       stat_word = 1'b0;

  cmp_csr #(.FRAME_SLOTS(64)) dut (
    .clk (clk_cfg), .rst_n (cfg_rst_n),
    .s_axi_awvalid (awvalid), .s_axi_awready (awready), .s_axi_awaddr (awaddr),
    .s_axi_wvalid (wvalid), .s_axi_wready (wready), .s_axi_wdata (wdata), .s_axi_wstrb (wstrb),
    .s_axi_bvalid (bvalid), .s_axi_bready (bready), .s_axi_bresp (bresp),
    .s_axi_arvalid (arvalid), .s_axi_arready (arready), .s_axi_araddr (araddr),
    .s_axi_rvalid (rvalid), .s_axi_rready (rready), .s_axi_rdata (rdata), .s_axi_rresp (rresp),
    .core_en (core_en), .loop_en (loop_en), .shape_en (shape_en), .mon_en (mon_en),
    .rate_inc (rate_inc), .bucket_capacity (bucket_capacity), .loop_setpoint (loop_setpoint),
    .loop_kp (loop_kp), .loop_ki (loop_ki), .loop_shift (loop_shift), .loop_base (loop_base),
    .override_en (override_en), .override_depth (override_depth),
    .ingress_flushing (1'b1), .map_flushing (1'b0), .uplink_flushing (1'b1),
    .entries_used (9'd256), .free_slots (8'd37),
    .loop_depth ({60'd0, 4'd9}), .loop_fill ({165'd0, 11'd300}),
    .counter_index (counter_index), .counter_data (counter_data)
  );

  cmp_stats u_stats (
    .clk (clk_core), .rst_n (core_rst_n), .mon_en (mon_en),
    .stat_overflow (1'b0), .stat_grant (1'b0), .stat_beat (stat_beat), .stat_pass (stat_pass),
    .stat_drop (1'b0), .stat_channel (stat_channel), .stat_unused (1'b0), .stat_quant (stat_quant),
    .stat_slot_wait (1'b0), .stat_word (stat_word), .stat_frame (1'b0), .stat_frame_channel (4'd0),
    .stat_frame_dropped (1'b0), .stat_uplink_wait (1'b0),
    .counter_index (counter_index), .counter_data (counter_data)
  );

  int errors = 0;

  // Drive the master a little after each clk_cfg edge
  task automatic cfg_edge();
    @(posedge clk_cfg);
    #0.05;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order);
    int guard = 0;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    if (order != 2) awvalid = 1'b1;
    if (order != 1) wvalid = 1'b1;
    while ((awvalid || wvalid) && guard < 100) begin
      bit aw_done;
      bit w_done;
      @(posedge clk_cfg);
      aw_done = awvalid && awready;
      w_done  = wvalid && wready;
      #0.05;
      if (aw_done) begin
        awvalid = 1'b0;
        if (order == 1) wvalid = 1'b1;
      end
      if (w_done) begin
        wvalid = 1'b0;
        if (order == 2) awvalid = 1'b1;
      end
      guard++;
    end
    bready = 1'b1;
    while (guard < 200) begin
      @(posedge clk_cfg);
      guard++;
      if (bvalid) break;
    end
    #0.05 bready = 1'b0;
    if (guard >= 200 || bresp != 2'b00) begin
      $display("ERROR %0t: write to 0x%03h got no OKAY response", $time, address);
      errors++;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int guard = 0;
    araddr = address;
    arvalid = 1'b1;
    do begin
      @(posedge clk_cfg);
      guard++;
    end while (!arready && guard < 100);
    #0.05 arvalid = 1'b0;
    rready = 1'b1;
    do begin
      @(posedge clk_cfg);
      guard++;
    end while (!rvalid && guard < 200);
    data = rdata;
    #0.05 rready = 1'b0;
    if (guard >= 200 || rresp != 2'b00) begin
      $display("ERROR %0t: read of 0x%03h got no OKAY response", $time, address);
      errors++;
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) begin
      $display("ERROR %0t: %s at 0x%03h reads 0x%08h, 0x%08h expected", $time, what, address, data, value);
      errors++;
    end
  endtask

  // Check the forwarded clock: no high or low phase shorter than a core period
  real rise_at = 0.0;
  real fall_at = 0.0;
  bit  started = 1'b0;

  always @(posedge clk_cfg) begin
    rise_at = $realtime;
    if (started && rise_at - fall_at < 0.88) begin
      $display("ERROR %0t: clk_cfg low for %0.3f ns", $time, rise_at - fall_at);
      errors++;
    end
  end

  always @(negedge clk_cfg) begin
    fall_at = $realtime;
    if (started && fall_at - rise_at < 0.88) begin
      $display("ERROR %0t: clk_cfg high for %0.3f ns", $time, fall_at - rise_at);
      errors++;
    end
  end

  // Force the AXI handshake outputs low at once on rst_core_n
  always @(negedge rst_core_n) begin
    #0.001;
    if (awready || wready || arready || bvalid || rvalid) begin
      $display("ERROR %0t: an AXI handshake output stays 1 after rst_core_n asserts", $time);
      errors++;
    end
  end

  task automatic pulse_beats(input int channel, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_core);
      #0.05;
      stat_beat = 1'b1;
      stat_pass = (i % 2 == 0);
      stat_channel = 4'(channel);
      @(posedge clk_core);
      #0.05;
      stat_beat = 1'b0;
      stat_pass = 1'b0;
    end
  endtask

  task automatic core_reset(input real length);
    int edges;
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    // Count clk_cfg edges until the readies rise
    edges = 0;
    while (!awready && edges < 50) begin
      @(posedge clk_cfg);
      #0.01;
      edges++;
    end
    if (edges != 4) begin
      $display("ERROR %0t: AXI readies rose on clk_cfg edge %0d after the release, 4 expected", $time, edges);
      errors++;
    end
  endtask

  logic [31:0] value;
  logic [31:0] first;

  initial begin
    $display("register test");
    #20.0;
    started = 1'b1;
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core);

    // Check the reset values
    expect_register(12'h000, 32'h4143_4D50, "ID");
    expect_register(12'h004, 32'h0010_1040, "CONFIG");
    expect_register(12'h008, 32'h0000_0000, "CTRL");
    expect_register(12'h00C, 32'h0100_250D, "STATUS");
    expect_register(12'h014, 32'h0000_0080, "BUCKET");
    expect_register(12'h020, 32'h0000_000C, "LOOP_SETPOINT");
    expect_register(12'h024, 32'h000A_0140, "LOOP_GAIN");
    expect_register(12'h028, 32'h0000_0004, "LOOP_BASE");
    expect_register(12'h080, 32'h012C_0009, "DEPTH[0]");
    expect_register(12'h300, 32'h0000_0000, "unmapped");

    // Write in every order and with byte strobes
    write_register(12'h010, 32'h0001_4714, 4'hF, 0);
    expect_register(12'h010, 32'h0001_4714, "RATE after a write");
    write_register(12'h014, 32'hFFFF_1234, 4'h1, 1);
    expect_register(12'h014, 32'h0000_0034, "BUCKET after a strobed write");
    write_register(12'h024, 32'h001F_2233, 4'h6, 2);
    expect_register(12'h024, 32'h001F_2240, "LOOP_GAIN after a strobed write");
    write_register(12'h04C, 32'h0000_001C, 4'hF, 0);
    expect_register(12'h04C, 32'h0000_001C, "OVERRIDE[3]");
    if (!override_en[3] || override_depth[15:12] != 4'hC) begin
      $display("ERROR: OVERRIDE[3] outputs are %0b and %0h", override_en[3], override_depth[15:12]);
      errors++;
    end
    write_register(12'h000, 32'h1234_5678, 4'hF, 0);
    expect_register(12'h000, 32'h4143_4D50, "ID after a write");
    write_register(12'h008, 32'h0000_0009, 4'hF, 0);
    if (!core_en || loop_en || shape_en || !mon_en) begin
      $display("ERROR: CTRL outputs wrong after writing 9");
      errors++;
    end

    // Accept a read and a write of one register on the same edge
    cfg_edge();
    awaddr = 12'h028;
    wdata = 32'h5;
    wstrb = 4'hF;
    araddr = 12'h028;
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    cfg_edge();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    while (!rvalid) cfg_edge();
    if (rdata !== 32'h4) begin
      $display("ERROR: read beside a write returned 0x%08h, the old value 4 expected", rdata);
      errors++;
    end
    repeat (4) cfg_edge();
    bready = 1'b0;
    rready = 1'b0;
    expect_register(12'h028, 32'h0000_0005, "LOOP_BASE after the write");

    // Count events and read the counters
    pulse_beats(3, 10);
    repeat (4) @(posedge clk_core);
    expect_register(12'h130, 32'd10, "CH_BEATS[3]");
    expect_register(12'h134, 32'd5, "CH_BLOCKS[3]");
    expect_register(12'h100, 32'd0, "CH_BEATS[0]");
    read_register(12'h220, first);
    read_register(12'h220, value);
    if (value - first < 4 || value - first > 20) begin
      $display("ERROR: CYCLES moved by %0d over one read", value - first);
      errors++;
    end

    // Monitor blocks while MON_EN is 1
    for (int i = 0; i < 3; i++) begin
      @(posedge clk_core);
      #0.05 stat_quant = 1'b1;
      repeat (4) @(posedge clk_core);
      #0.05 stat_quant = 1'b0;
    end
    expect_register(12'h224, 32'd12, "MON_BLOCKS");
    read_register(12'h228, first);
    read_register(12'h22C, value);
    if (value - first != 32'd13) begin
      $display("ERROR: MON_LAST - MON_FIRST is %0d, 13 expected", value - first);
      errors++;
    end
    write_register(12'h008, 32'h0000_0001, 4'hF, 0);
    expect_register(12'h224, 32'd0, "MON_BLOCKS with MON_EN at 0");

    // Reset at the minimum length and at random lengths
    core_reset(8.0 * 0.888889);
    expect_register(12'h010, 32'h0000_0000, "RATE after rst_core_n");
    expect_register(12'h130, 32'd0, "CH_BEATS[3] after rst_core_n");
    for (int i = 0; i < 20; i++) begin
      #($urandom_range(3000) / 1000.0);
      core_reset(8.0 * 0.888889 + $urandom_range(20000) / 1000.0);
      expect_register(12'h028, 32'h0000_0004, "LOOP_BASE after rst_core_n");
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
