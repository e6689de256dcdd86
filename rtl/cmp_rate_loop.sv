// Rate loop

module cmp_rate_loop (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  input  logic [3:0]   fill_channel,
  input  logic [10:0]  fill_words,

  input  logic         loop_en,
  input  logic [10:0]  loop_setpoint,
  input  logic [7:0]   loop_kp,
  input  logic [7:0]   loop_ki,
  input  logic [4:0]   loop_shift,
  input  logic [3:0]   loop_base,

  output logic [63:0]  loop_depth,
  output logic [175:0] loop_fill
);

  // Keep the fill of every channel
  // Decode the channel for each write instead of placing a part-select at a variable base.
  // Yosys writes such a select out at a negative offset, and Verilator reads that as zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_fill <= '0;
    end else if (fill_valid) begin
      for (int c = 0; c < 16; c++) begin
        if (fill_channel == 4'(c)) begin
          loop_fill[11*c +: 11] <= fill_words;
        end
      end
    end
  end

  // Read: the error and the channel's integrator, a cycle ahead of the update
  // An update of the same channel in the cycle before is forwarded from the integrate stage.
  logic signed [15:0] integral [16];
  logic signed [11:0] error;
  logic               read_valid;
  logic [3:0]         read_channel;
  logic signed [11:0] read_error;
  logic signed [15:0] read_integral;
  logic               read_hold;
  logic signed [15:0] integral_next;

  assign error      = $signed({1'b0, fill_words}) - $signed({1'b0, loop_setpoint});

  always_ff @(posedge clk) begin
    read_channel <= fill_channel;
    read_error   <= error;
    if (read_valid && read_channel == fill_channel) begin
      read_integral <= integral_next;
    end else begin
      read_integral <= integral[fill_channel];
    end
  end

  // Hold the integrator while its own term drives the depth past a limit and the error pushes further
  // Judge the limit on KI I alone, from the channel's last update to reach the depth register. A hold on the
  // depth itself stops the integrator whenever the proportional term alone reaches depth 4.
  logic [15:0] integral_low;
  logic [15:0] integral_high;

  always_ff @(posedge clk) begin
    read_hold <= (integral_low[fill_channel] && error > 12'sd0) || (integral_high[fill_channel] && error < 12'sd0);
  end

  // Integrate, saturating
  // The sum overflows 16 bits exactly when its two top bits differ.
  logic signed [16:0] integral_sum;
  logic               integral_overflow;

  assign integral_sum      = 17'(read_integral) + 17'(read_error);
  assign integral_overflow = integral_sum[16] ^ integral_sum[15];

  always_comb begin
    if (read_hold) begin
      integral_next = read_integral;
    end else if (integral_overflow) begin
      integral_next = {integral_sum[16], {15{~integral_sum[16]}}};
    end else begin
      integral_next = integral_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !loop_en) begin
      for (int c = 0; c < 16; c++) begin
        integral[c] <= 16'sd0;
      end
    end else if (read_valid) begin
      integral[read_channel] <= integral_next;
    end
  end

  logic               error_valid;
  logic [3:0]         error_channel;
  logic signed [11:0] error_value;
  logic signed [15:0] error_integral;

  always_ff @(posedge clk) begin
    error_channel  <= read_channel;
    error_value    <= read_error;
    error_integral <= integral_next;
  end

  // Multiply stage 1: reduce the rows of KP e and of KI I each to a sum and a carry word
  // The products stay in carry-save form until the next stage, so no multiply stage ends in a wide carry chain.
  logic signed [24:0] kp_row [8];
  logic signed [24:0] kp_level1 [4];
  logic signed [24:0] kp_level2 [4];
  logic signed [24:0] kp_level3 [2];
  logic signed [24:0] ki_row [8];
  logic signed [24:0] ki_level1 [4];
  logic signed [24:0] ki_level2 [4];
  logic signed [24:0] ki_level3 [2];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      kp_row[k] = loop_kp[k] ? 25'(error_value) <<< k : 25'sd0;
      ki_row[k] = loop_ki[k] ? 25'(error_integral) <<< k : 25'sd0;
    end
  end

  assign kp_level1[0] = kp_row[0] ^ kp_row[1] ^ kp_row[2];
  assign kp_level1[1] = ((kp_row[0] & kp_row[1]) | (kp_row[0] & kp_row[2]) | (kp_row[1] & kp_row[2])) <<< 1;
  assign kp_level1[2] = kp_row[3] ^ kp_row[4] ^ kp_row[5];
  assign kp_level1[3] = ((kp_row[3] & kp_row[4]) | (kp_row[3] & kp_row[5]) | (kp_row[4] & kp_row[5])) <<< 1;
  assign kp_level2[0] = kp_level1[0] ^ kp_level1[1] ^ kp_level1[2];
  assign kp_level2[1] = ((kp_level1[0] & kp_level1[1]) | (kp_level1[0] & kp_level1[2]) | (kp_level1[1] & kp_level1[2])) <<< 1;
  assign kp_level2[2] = kp_level1[3] ^ kp_row[6] ^ kp_row[7];
  assign kp_level2[3] = ((kp_level1[3] & kp_row[6]) | (kp_level1[3] & kp_row[7]) | (kp_row[6] & kp_row[7])) <<< 1;
  assign kp_level3[0] = kp_level2[0] ^ kp_level2[1] ^ kp_level2[2];
  assign kp_level3[1] = ((kp_level2[0] & kp_level2[1]) | (kp_level2[0] & kp_level2[2]) | (kp_level2[1] & kp_level2[2])) <<< 1;

  assign ki_level1[0] = ki_row[0] ^ ki_row[1] ^ ki_row[2];
  assign ki_level1[1] = ((ki_row[0] & ki_row[1]) | (ki_row[0] & ki_row[2]) | (ki_row[1] & ki_row[2])) <<< 1;
  assign ki_level1[2] = ki_row[3] ^ ki_row[4] ^ ki_row[5];
  assign ki_level1[3] = ((ki_row[3] & ki_row[4]) | (ki_row[3] & ki_row[5]) | (ki_row[4] & ki_row[5])) <<< 1;
  assign ki_level2[0] = ki_level1[0] ^ ki_level1[1] ^ ki_level1[2];
  assign ki_level2[1] = ((ki_level1[0] & ki_level1[1]) | (ki_level1[0] & ki_level1[2]) | (ki_level1[1] & ki_level1[2])) <<< 1;
  assign ki_level2[2] = ki_level1[3] ^ ki_row[6] ^ ki_row[7];
  assign ki_level2[3] = ((ki_level1[3] & ki_row[6]) | (ki_level1[3] & ki_row[7]) | (ki_row[6] & ki_row[7])) <<< 1;
  assign ki_level3[0] = ki_level2[0] ^ ki_level2[1] ^ ki_level2[2];
  assign ki_level3[1] = ((ki_level2[0] & ki_level2[1]) | (ki_level2[0] & ki_level2[2]) | (ki_level2[1] & ki_level2[2])) <<< 1;

  logic               product_valid;
  logic [3:0]         product_channel;
  logic signed [24:0] kp_sum;
  logic signed [24:0] kp_carry;
  logic signed [24:0] ki_sum;
  logic signed [24:0] ki_carry;

  always_ff @(posedge clk) begin
    product_channel <= error_channel;
    kp_sum          <= kp_level3[0] ^ kp_level3[1] ^ kp_level2[3];
    kp_carry        <= ((kp_level3[0] & kp_level3[1]) | (kp_level3[0] & kp_level2[3]) | (kp_level3[1] & kp_level2[3])) <<< 1;
    ki_sum          <= ki_level3[0] ^ ki_level3[1] ^ ki_level2[3];
    ki_carry        <= ((ki_level3[0] & ki_level3[1]) | (ki_level3[0] & ki_level2[3]) | (ki_level3[1] & ki_level2[3])) <<< 1;
  end

  // Multiply stage 2: join the four words into u
  logic               sum_valid;
  logic [3:0]         sum_channel;
  logic signed [24:0] control;
  logic signed [24:0] join_level1 [2];
  logic signed [24:0] join_sum;
  logic signed [24:0] join_carry;

  assign join_level1[0] = kp_sum ^ kp_carry ^ ki_sum;
  assign join_level1[1] = ((kp_sum & kp_carry) | (kp_sum & ki_sum) | (kp_carry & ki_sum)) <<< 1;
  assign join_sum       = join_level1[0] ^ join_level1[1] ^ ki_carry;
  assign join_carry     = ((join_level1[0] & join_level1[1]) | (join_level1[0] & ki_carry) | (join_level1[1] & ki_carry)) <<< 1;

  // Join KI I alone beside u, for the integrator's limit flags
  logic signed [24:0] integral_term;

  always_ff @(posedge clk) begin
    sum_channel   <= product_channel;
    control       <= join_sum + join_carry;
    integral_term <= ki_sum + ki_carry;
  end

  // Shift and clamp
  // Any shifted value outside -16 to 15 clamps by its sign alone, so only its five low bits are subtracted.
  logic               clamp_valid;
  logic [3:0]         clamp_channel;
  logic [3:0]         clamp_depth;
  logic signed [24:0] control_shifted;
  logic               shifted_small;
  logic signed [5:0]  depth_small;
  logic [3:0]         base_depth;

  assign control_shifted = control >>> loop_shift;
  assign shifted_small   = (control_shifted[24:4] == 21'd0) || (control_shifted[24:4] == {21{1'b1}});
  assign depth_small     = $signed({2'b00, loop_base}) - 6'($signed(control_shifted[4:0]));
  assign base_depth      = loop_base < 4'd4 ? 4'd4 : loop_base > 4'd12 ? 4'd12 : loop_base;

  // Compare the depth that KI I alone gives with the limits, in the same way
  logic               clamp_low;
  logic               clamp_high;
  logic signed [24:0] integral_shifted;
  logic               integral_small;
  logic signed [5:0]  integral_depth;

  assign integral_shifted = integral_term >>> loop_shift;
  assign integral_small   = (integral_shifted[24:4] == 21'd0) || (integral_shifted[24:4] == {21{1'b1}});
  assign integral_depth   = $signed({2'b00, loop_base}) - 6'($signed(integral_shifted[4:0]));

  always_ff @(posedge clk) begin
    if (!integral_small) begin
      clamp_low  <= !integral_shifted[24];
      clamp_high <= integral_shifted[24];
    end else begin
      clamp_low  <= integral_depth < 6'sd4;
      clamp_high <= integral_depth > 6'sd12;
    end
  end

  always_ff @(posedge clk) begin
    clamp_channel <= sum_channel;
    if (!shifted_small) begin
      clamp_depth <= control_shifted[24] ? 4'd12 : 4'd4;
    end else if (depth_small < 6'sd4) begin
      clamp_depth <= 4'd4;
    end else if (depth_small > 6'sd12) begin
      clamp_depth <= 4'd12;
    end else begin
      clamp_depth <= depth_small[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      error_valid   <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      clamp_valid   <= 1'b0;
    end else begin
      read_valid    <= fill_valid;
      error_valid   <= read_valid;
      product_valid <= error_valid;
      sum_valid     <= product_valid;
      clamp_valid   <= sum_valid;
    end
  end

  // Depth registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_depth <= {16{4'd8}};
    end else if (!loop_en) begin
      loop_depth <= {16{base_depth}};
    end else if (clamp_valid) begin
      for (int c = 0; c < 16; c++) begin
        if (clamp_channel == 4'(c)) begin
          loop_depth[4*c +: 4] <= clamp_depth;
        end
      end
    end
  end

  // Limit flags, written with the depth
  always_ff @(posedge clk) begin
    if (!rst_n || !loop_en) begin
      integral_low  <= {16{loop_base < 4'd4}};
      integral_high <= {16{loop_base > 4'd12}};
    end else if (clamp_valid) begin
      for (int c = 0; c < 16; c++) begin
        if (clamp_channel == 4'(c)) begin
          integral_low[c]  <= clamp_low;
          integral_high[c] <= clamp_high;
        end
      end
    end
  end

  // Check the update latency and the depth range
  a_depth_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(fill_valid, 5) || (clamp_valid && clamp_channel == $past(fill_channel, 5)));

  for (genvar c = 0; c < 16; c++) begin : g_check
    a_depth_range: assert property (@(posedge clk) disable iff (!rst_n)
      loop_depth[4*c +: 4] >= 4'd4 && loop_depth[4*c +: 4] <= 4'd12);
  end

endmodule
