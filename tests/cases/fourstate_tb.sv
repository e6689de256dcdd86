// Four-state reset testbench
`timescale 1ps/1fs

module fourstate_tb;

  localparam real CORE_PERIOD = 1.0e6 / 1125.0;
  localparam real FE_PERIOD   = 1.0e6 / 204.8;
  localparam real MAC_PERIOD  = 1.0e6 / 390.625;
  localparam real TEST_PERIOD = 1.0e6 / 100.0;

  // Reset lengths from the specification, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FE_RESET_CYCLES   = 2;
  localparam int MAC_RESET_CYCLES  = 2;

  localparam int CHECK_CYCLES = 1000;
  localparam real SAMPLE_STEP = 100.0;

  logic         clk_core = 1'b0;
  logic         test_clk = 1'b0;
  logic         clk_fe = 1'b0;
  logic         clk_mac = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fe_n = 1'b1;
  logic         rst_mac_n = 1'b1;
  logic         fe_valid = 1'b0;
  logic [27:0]  fe_tag = '0;
  logic [255:0] fe_data = '0;
  logic         map_valid = 1'b0;
  logic         map_ready;
  logic [63:0]  map_data = '0;
  logic         up_valid;
  logic         up_ready = 1'b1;
  logic [63:0]  up_data;
  logic         up_last;
  logic         clk_cfg_out;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  argent_cmp dut (
    .clk_core      (clk_core),
    .test_clk      (test_clk),
    .rst_core_n    (rst_core_n),
    .clk_fe        (clk_fe),
    .rst_fe_n      (rst_fe_n),
    .fe_valid      (fe_valid),
    .fe_tag        (fe_tag),
    .fe_data       (fe_data),
    .clk_mac       (clk_mac),
    .rst_mac_n     (rst_mac_n),
    .map_valid     (map_valid),
    .map_ready     (map_ready),
    .map_data      (map_data),
    .up_valid      (up_valid),
    .up_ready      (up_ready),
    .up_data       (up_data),
    .up_last       (up_last),
    .clk_cfg_out   (clk_cfg_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks, each from its own phase so that no two edges coincide
  initial begin
    #(100.0);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(170.0);
    forever #(FE_PERIOD / 2.0) clk_fe = ~clk_fe;
  end

  initial begin
    #(230.0);
    forever #(MAC_PERIOD / 2.0) clk_mac = ~clk_mac;
  end

  initial begin
    #(310.0);
    forever #(TEST_PERIOD / 2.0) test_clk = ~test_clk;
  end

  // Collect the control outputs, scan_out bit by bit
  localparam int CONTROLS = 29;
  logic [CONTROLS-1:0] controls;
  string               names [CONTROLS];

  assign controls = {scan_out, clk_cfg_out, s_axi_rresp, s_axi_bresp, s_axi_rvalid, s_axi_bvalid,
                     s_axi_arready, s_axi_wready, s_axi_awready, up_last, up_valid, map_ready};

  initial begin
    names[0]  = "map_ready";
    names[1]  = "up_valid";
    names[2]  = "up_last";
    names[3]  = "s_axi_awready";
    names[4]  = "s_axi_wready";
    names[5]  = "s_axi_arready";
    names[6]  = "s_axi_bvalid";
    names[7]  = "s_axi_rvalid";
    names[8]  = "s_axi_bresp[0]";
    names[9]  = "s_axi_bresp[1]";
    names[10] = "s_axi_rresp[0]";
    names[11] = "s_axi_rresp[1]";
    names[12] = "clk_cfg_out";
    for (int i = 0; i < 16; i++) begin
      names[13 + i] = $sformatf("scan_out[%0d]", i);
    end
  end

  // Sample the outputs while checking is on
  logic        checking = 1'b0;
  int          samples = 0;
  int          misses [CONTROLS];
  realtime     first_miss [CONTROLS];

  initial begin
    foreach (misses[i]) begin
      misses[i] = 0;
    end
  end

  function automatic bit unknown(input logic value);
    return value === 1'bx || value === 1'bz;
  endfunction

  // Leave scan_out out on a stitched netlist
  // In functional mode each scan_out bit shows the last flop of its chain, a data register without reset,
  // so its value is undefined there; the RTL ties it low.
  bit stitched;
  int judged;

  initial begin
    stitched = $test$plusargs("stitched");
    judged = stitched ? 13 : CONTROLS;
    if (stitched) begin
      $display("fourstate: stitched netlist, scan_out is scan data in functional mode and is not judged");
    end
  end

  always begin
    #(SAMPLE_STEP);
    if (checking) begin
      samples++;
      for (int i = 0; i < judged; i++) begin
        if (unknown(controls[i])) begin
          if (misses[i] == 0) begin
            first_miss[i] = $realtime;
            $display("fourstate: %s is %b at %0.0f ps", names[i], controls[i], $realtime);
          end
          misses[i]++;
        end
      end
    end
  end

  // Wait for a handshake output, at most 500 edges of its clock
  typedef enum {AWREADY, WREADY, BVALID, ARREADY, RVALID, MAP_READY} handshake_t;

  function automatic logic handshake(input handshake_t which);
    case (which)
      AWREADY: return s_axi_awready;
      WREADY:  return s_axi_wready;
      BVALID:  return s_axi_bvalid;
      ARREADY: return s_axi_arready;
      RVALID:  return s_axi_rvalid;
      default: return map_ready;
    endcase
  endfunction

  task automatic wait_high(input handshake_t which);
    int edges = 0;
    do begin
      if (which == MAP_READY) begin
        @(posedge clk_mac);
      end else begin
        @(posedge clk_cfg_out);
      end
      edges++;
    end while (handshake(which) !== 1'b1 && edges < 500);
    if (handshake(which) !== 1'b1) begin
      $display("fourstate: %s did not rise in 500 cycles (%0.0f ps)", which.name(), $realtime);
    end
  endtask

  // Drive the AXI4-Lite inputs from the forwarded clock
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_cfg_out);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    fork
      begin
        wait_high(AWREADY);
        @(negedge clk_cfg_out);
        s_axi_awvalid = 1'b0;
      end
      begin
        wait_high(WREADY);
        @(negedge clk_cfg_out);
        s_axi_wvalid = 1'b0;
      end
    join
    wait_high(BVALID);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_cfg_out);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    wait_high(ARREADY);
    @(negedge clk_cfg_out);
    s_axi_arvalid = 1'b0;
    wait_high(RVALID);
    data = s_axi_rdata;
  endtask

  // Send one grant word on the MAP stream
  task automatic send_grant(input logic [63:0] grant);
    @(negedge clk_mac);
    map_valid = 1'b1;
    map_data  = grant;
    wait_high(MAP_READY);
    @(negedge clk_mac);
    map_valid = 1'b0;
  endtask

  // Send one beat of a channel at a block time
  task automatic send_beat(input logic [3:0] channel, input logic [23:0] block_time);
    @(negedge clk_fe);
    fe_valid = 1'b1;
    fe_tag   = {block_time, channel};
    for (int k = 0; k < 8; k++) begin
      fe_data[32*k +: 32] = {16'(k * 97 - 300), 16'(k * 211 + 5)};
    end
    @(negedge clk_fe);
    fe_valid = 1'b0;
  endtask

  // Count the uplink words and frames
  int uplink_words = 0;
  int uplink_frames = 0;

  always @(posedge clk_mac) begin
    if (checking && up_valid === 1'b1 && up_ready === 1'b1) begin
      uplink_words++;
      if (up_last === 1'b1) begin
        uplink_frames++;
      end
    end
  end

  // Time-out
  initial begin
    #(2.0e6);
    $display("fourstate: FAIL time-out at %0.0f ps", $realtime);
    $finish;
  end

  // Reset, then traffic while the outputs are checked
  logic [31:0] read_data;
  realtime     release_time;
  int          failed;

  initial begin
    #(1000.0);

    // Assert all three resets, each for its minimum length
    $display("fourstate: resets asserted at %0.0f ps", $realtime);
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    rst_mac_n  = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        rst_core_n = 1'b1;
      end
      begin
        #(FE_RESET_CYCLES * FE_PERIOD);
        rst_fe_n = 1'b1;
      end
      begin
        #(MAC_RESET_CYCLES * MAC_PERIOD);
        rst_mac_n = 1'b1;
      end
    join
    release_time = $realtime;
    checking = 1'b1;
    $display("fourstate: resets released by %0.0f ps, checking %0d control outputs every %0.0f ps",
             release_time, CONTROLS, SAMPLE_STEP);

    // Let the flushes end, then enable the core and read the block identifier
    repeat (100) @(posedge clk_core);
    axi_write(12'h008, 32'h1);
    axi_read(12'h000, read_data);
    $display("fourstate: CTRL written, ID read as %h at %0.0f ps", read_data, $realtime);

    // Send a two-block grant and its two beats
    send_grant({16'd0, 16'd2, 24'd40, 4'd0, 4'd3});
    repeat (60) @(posedge clk_core);
    send_beat(4'd3, 24'd40);
    send_beat(4'd3, 24'd41);
    $display("fourstate: grant and beats sent at %0.0f ps", $realtime);

    // Run on to the end of the window
    while ($realtime < release_time + CHECK_CYCLES * CORE_PERIOD) begin
      @(posedge clk_core);
    end
    checking = 1'b0;

    // Read STATUS for the record; its bits are not control outputs
    axi_read(12'h00c, read_data);
    $display("fourstate: STATUS reads %b", read_data);

    // Report
    $display("fourstate: %0d uplink words in %0d frames seen in the window", uplink_words, uplink_frames);
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (misses[i] != 0) begin
        $display("fourstate: %s unknown in %0d of %0d samples, first at %0.0f ps",
                 names[i], misses[i], samples, first_miss[i]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("fourstate: FAIL %0d control outputs unknown after reset", failed);
    end else begin
      $display("fourstate: PASS %0d samples over %0d clk_core cycles after reset, no control output unknown",
               samples, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
