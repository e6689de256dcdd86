// Scan shift testbench
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int ALTERNATING = 16;
  localparam int WALKING = 32;
  localparam int RANDOM = 64;
  localparam int PATTERN = ALTERNATING + WALKING + RANDOM;
  localparam int START = 8;

  logic        test_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Hold the functional inputs still, with the resets released
  argent_cmp dut (
    .clk_core      (1'b0),
    .test_clk      (test_clk),
    .rst_core_n    (1'b1),
    .clk_fe        (1'b0),
    .rst_fe_n      (1'b1),
    .fe_valid      (1'b0),
    .fe_tag        (28'd0),
    .fe_data       (256'd0),
    .clk_mac       (1'b0),
    .rst_mac_n     (1'b1),
    .map_valid     (1'b0),
    .map_ready     (),
    .map_data      (64'd0),
    .up_valid      (),
    .up_ready      (1'b1),
    .up_data       (),
    .up_last       (),
    .clk_cfg_out   (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run test_clk at 100 MHz
  always #5000 test_clk = ~test_clk;

  // Give each chain its own bit of the pattern at one cycle
  function automatic logic pattern_bit(input int chain, input int index);
    logic [63:0] state;
    if (index < ALTERNATING) begin
      return 1'((index + chain) % 2 == 0);
    end
    if (index < ALTERNATING + WALKING) begin
      return 1'(index - ALTERNATING == chain);
    end
    state = 64'h9e37_79b9_7f4a_7c15 * 64'(chain + 1);
    for (int step = 0; step <= index - ALTERNATING - WALKING; step++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
    end
    return state[63];
  endfunction

  // Drive each bit after a falling edge and read scan_out just before the rising edge that shifts it
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: FAIL no +cycles given");
      $finish;
    end
    $display("pattern %0d %0d", START, PATTERN);
    $display("scan_shift: shifting %0d cycles into %0d chains", cycles, CHAINS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle >= START && cycle < START + PATTERN ? pattern_bit(chain, cycle - START) : 1'b0;
      end
      #4000;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      if (cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
