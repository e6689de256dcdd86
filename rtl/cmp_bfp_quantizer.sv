// Block floating-point quantizer

module cmp_bfp_quantizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         gb_valid,
  output logic         gb_ready,
  input  logic [3:0]   gb_channel,
  input  logic [23:0]  gb_time,
  input  logic [3:0]   gb_type,
  input  logic         gb_start,
  input  logic         gb_first,
  input  logic         gb_end,
  input  logic         gb_close,
  input  logic [255:0] gb_data,

  input  logic [63:0]  loop_depth,
  input  logic [15:0]  override_en,
  input  logic [63:0]  override_depth,

  output logic         qb_valid,
  input  logic         qb_ready,
  output logic [3:0]   qb_channel,
  output logic [23:0]  qb_time,
  output logic [3:0]   qb_type,
  output logic         qb_start,
  output logic         qb_first,
  output logic         qb_end,
  output logic         qb_close,
  output logic [7:0]   qb_len,
  output logic [199:0] qb_bits,

  output logic         stat_quant
);

  // Block fields carried along the pipeline
  typedef struct packed {
    logic [3:0]  channel;
    logic [23:0] block_time;
    logic [3:0]  burst_type;
    logic        start;
    logic        first;
    logic        last_block;
    logic        close;
  } block_tag_t;

  block_tag_t gb_tag;

  assign gb_tag = {gb_channel, gb_time, gb_type, gb_start, gb_first, gb_end, gb_close};

  // Pipeline flow
  logic scale_valid;
  logic round_valid;
  logic out_advance;
  logic round_advance;
  logic scale_advance;
  logic scale_load;
  logic round_load;
  logic out_load;

  assign out_advance   = ~qb_valid | qb_ready;
  assign round_advance = ~round_valid | out_advance;
  assign scale_advance = ~scale_valid | round_advance;
  assign gb_ready      = scale_advance;
  assign scale_load    = gb_valid & scale_advance;
  assign round_load    = scale_valid & round_advance;
  assign out_load      = round_valid & out_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      round_valid <= 1'b0;
      qb_valid    <= 1'b0;
      stat_quant  <= 1'b0;
    end else begin
      if (scale_advance) begin
        scale_valid <= gb_valid;
      end
      if (round_advance) begin
        round_valid <= scale_valid;
      end
      if (out_advance) begin
        qb_valid <= round_valid;
      end
      stat_quant <= scale_load & ~gb_close;
    end
  end

  // Clamp every depth source ahead of the select
  function automatic logic [3:0] clamp_depth(logic [3:0] request);
    if (request < 4'd4) begin
      return 4'd4;
    end else if (request > 4'd12) begin
      return 4'd12;
    end else begin
      return request;
    end
  endfunction

  logic [15:0][3:0] override_clamped;
  logic [15:0][3:0] loop_clamped;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      override_clamped[k] = clamp_depth(override_depth[4 * k +: 4]);
      loop_clamped[k]     = clamp_depth(loop_depth[4 * k +: 4]);
    end
  end

  // Select the depth
  logic [3:0] depth;

  assign depth = override_en[gb_type] ? override_clamped[gb_type] : loop_clamped[gb_channel];

  // OR the one's complement magnitudes
  logic [14:0] magnitude_or;

  always_comb begin
    magnitude_or = '0;
    for (int j = 0; j < 16; j++) begin
      magnitude_or = magnitude_or | (gb_data[16 * j +: 15] ^ {15{gb_data[16 * j + 15]}});
    end
  end

  // Count significant bits from the leading one
  logic [14:0] leading;
  logic [4:0]  significant;

  always_comb begin
    significant = 5'd0;
    for (int b = 0; b < 15; b++) begin
      leading[b]  = magnitude_or[b] && (magnitude_or >> (b + 1)) == 15'd0;
      significant = significant | ({5{leading[b]}} & 5'(b + 2));
    end
    if (magnitude_or == 15'd0) begin
      significant = 5'd1;
    end
  end

  // Find the exponent for every depth, then select by the depth
  // The candidates need only the data, so the late depth meets them in a single AND-OR.
  logic [8:0][3:0] candidate;
  logic [3:0]      exponent;

  always_comb begin
    exponent = 4'd0;
    for (int m = 4; m <= 12; m++) begin
      if (significant > 5'(m)) begin
        candidate[m - 4] = 4'(significant - 5'(m));
      end else begin
        candidate[m - 4] = 4'd0;
      end
      exponent = exponent | ({4{depth == 4'(m)}} & candidate[m - 4]);
    end
  end

  // Scale stage
  logic [255:0] scale_data;
  logic [3:0]   scale_depth;
  logic [3:0]   scale_exponent;
  block_tag_t   scale_tag;
  logic         scale_clk;

  cmp_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_load),
    .test_enable (scan_en),
    .clk_gated   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_data     <= gb_data;
    scale_depth    <= depth;
    scale_exponent <= exponent;
    scale_tag      <= gb_tag;
  end

  // Round each component
  // (x + 2^(e-1)) >>> e is formed as (x >>> e) plus bit e-1 of x, which is equal
  // and needs only an incrementer after the shifter.
  logic [15:0][15:0] rounded;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic signed [15:0] component;
      logic signed [15:0] truncated;
      logic [16:0]        round_source;
      component    = scale_data[16 * j +: 16];
      truncated    = component >>> scale_exponent;
      round_source = {component, 1'b0};
      rounded[j]   = truncated + 16'(round_source[scale_exponent]);
    end
  end

  // Saturation bounds for the depth
  logic [15:0] upper_mask;
  logic [11:0] most_positive;
  logic [11:0] most_negative;

  always_comb begin
    upper_mask    = 16'hffff << (scale_depth - 4'd1);
    most_positive = ~upper_mask[11:0];
    most_negative = upper_mask[11:0] & ~(upper_mask[11:0] << 1);
  end

  // Round stage
  logic [15:0][15:0] round_value;
  logic [3:0]  round_depth;
  logic [3:0]  round_exponent;
  logic [15:0] round_mask;
  logic [11:0] round_positive;
  logic [11:0] round_negative;
  block_tag_t  round_tag;
  logic        round_clk;

  cmp_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_load),
    .test_enable (scan_en),
    .clk_gated   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_value    <= rounded;
    round_depth    <= scale_depth;
    round_exponent <= scale_exponent;
    round_mask     <= upper_mask;
    round_positive <= most_positive;
    round_negative <= most_negative;
    round_tag      <= scale_tag;
  end

  // Saturate to the depth
  logic [15:0][11:0] mantissa;

  for (genvar j = 0; j < 16; j++) begin : g_saturate
    logic [15:0] value;
    logic        high;
    logic        low;

    assign value = round_value[j];
    assign high  = |(value & round_mask);
    assign low   = |(~value & round_mask);

    always_comb begin
      if (!value[15] && high) begin
        mantissa[j] = round_positive;
      end else if (value[15] && low) begin
        mantissa[j] = round_negative;
      end else begin
        mantissa[j] = value[11:0];
      end
    end
  end

  // Assemble the block
  // Each block bit is an AND-OR over the nine depths of the one mantissa bit
  // that lands there at that depth.
  logic [199:0] block_bits;
  logic [7:0]   block_len;
  logic [8:0]   depth_select;

  for (genvar m = 4; m <= 12; m++) begin : g_select
    assign depth_select[m - 4] = (round_depth == 4'(m));
  end

  assign block_bits[3:0] = round_exponent;
  assign block_bits[7:4] = round_depth;

  for (genvar p = 8; p < 200; p++) begin : g_bit
    logic [8:0] source;

    for (genvar m = 4; m <= 12; m++) begin : g_depth
      if (p - 8 < 16 * m) begin : g_used
        assign source[m - 4] = depth_select[m - 4] & mantissa[(p - 8) / m][(p - 8) % m];
      end else begin : g_unused
        assign source[m - 4] = 1'b0;
      end
    end

    assign block_bits[p] = |source;
  end

  assign block_len = round_tag.close ? 8'd0 : {round_depth, 4'd8};

  // Output register
  logic out_clk;

  cmp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .clk_gated   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    qb_channel <= round_tag.channel;
    qb_time    <= round_tag.block_time;
    qb_type    <= round_tag.burst_type;
    qb_start   <= round_tag.start;
    qb_first   <= round_tag.first;
    qb_end     <= round_tag.last_block;
    qb_close   <= round_tag.close;
    qb_len     <= block_len;
    qb_bits    <= block_bits;
  end

endmodule
