// Argent-CMP reference model

package cmp_model_pkg;

  localparam int CHANNELS = 16;
  localparam int DEPTH_MIN = 4;
  localparam int DEPTH_MAX = 12;
  localparam int BLOCK_BITS_MAX = 8 + 16 * DEPTH_MAX;
  localparam real CORE_HZ = 1.125e9;
  localparam real BLOCK_HZ = 12.8e6;
  localparam real MAC_BPS = 64.0 * 390.625e6;

  typedef struct packed {
    logic [3:0]  channel;
    logic [3:0]  burst_type;
    logic [23:0] start;
    logic [15:0] length;
  } grant_t;

  typedef struct packed {
    logic [3:0]  channel;
    logic [3:0]  burst_type;
    logic [23:0] time_first;
    logic [12:0] length;
    logic        burst_start;
    logic        burst_end;
    logic        zero;
    logic [7:0]  channel_seq;
    logic [7:0]  global_seq;
  } header_t;

  // Block time arithmetic

  function automatic int time_diff(logic [23:0] a, logic [23:0] b);
    logic [23:0] d;
    d = a - b;
    return int'(signed'(d));
  endfunction

  function automatic bit time_in_grant(grant_t g, logic [23:0] t);
    int d;
    d = time_diff(t, g.start);
    return d >= 0 && d < int'(g.length);
  endfunction

  function automatic bit time_past_grant(grant_t g, logic [23:0] t);
    int d;
    d = time_diff(t, g.start);
    return d >= int'(g.length);
  endfunction

  function automatic logic [23:0] grant_last(grant_t g);
    return g.start + 24'(g.length) - 24'd1;
  endfunction

  // Grant word

  function automatic logic [63:0] grant_encode(grant_t g);
    return {16'h0, g.length, g.start, g.burst_type, g.channel};
  endfunction

  function automatic grant_t grant_decode(logic [63:0] word);
    grant_t g;
    g.channel = word[3:0];
    g.burst_type = word[7:4];
    g.start = word[31:8];
    g.length = word[47:32];
    return g;
  endfunction

  // Frame header

  function automatic header_t header_decode(logic [63:0] word);
    header_t h;
    h.channel = word[3:0];
    h.burst_type = word[7:4];
    h.time_first = word[31:8];
    h.length = word[44:32];
    h.burst_start = word[45];
    h.burst_end = word[46];
    h.zero = word[47];
    h.channel_seq = word[55:48];
    h.global_seq = word[63:56];
    return h;
  endfunction

  function automatic logic [63:0] header_encode(header_t h);
    return {h.global_seq, h.channel_seq, 1'b0, h.burst_end, h.burst_start,
            h.length, h.time_first, h.burst_type, h.channel};
  endfunction

  function automatic int frame_payload_words(int length_bits);
    return (length_bits + 63) / 64;
  endfunction

  // Block floating point

  function automatic int block_bits(int depth);
    return 8 + 16 * depth;
  endfunction

  function automatic int clamp_depth(int depth);
    if (depth < DEPTH_MIN)
      return DEPTH_MIN;
    if (depth > DEPTH_MAX)
      return DEPTH_MAX;
    return depth;
  endfunction

  function automatic logic signed [15:0] beat_component(logic [255:0] beat, int j);
    return signed'(beat[16 * j +: 16]);
  endfunction

  function automatic int significant_bits(logic [255:0] beat);
    logic [14:0] magnitude_or;
    logic [15:0] x;
    int width;
    magnitude_or = '0;
    for (int j = 0; j < 16; j++) begin
      x = beat[16 * j +: 16];
      magnitude_or |= x[14:0] ^ {15{x[15]}};
    end
    width = 0;
    for (int b = 0; b < 15; b++)
      if (magnitude_or[b])
        width = b + 1;
    return width + 1;
  endfunction

  function automatic int block_exponent(logic [255:0] beat, int depth);
    int n;
    n = significant_bits(beat);
    return (n > depth) ? n - depth : 0;
  endfunction

  function automatic int mantissa(logic signed [15:0] x, int depth, int exponent);
    logic signed [16:0] sum;
    logic signed [16:0] shifted;
    int value;
    int top;
    if (exponent == 0)
      return int'(x);
    sum = 17'(x) + (17'sd1 <<< (exponent - 1));
    shifted = sum >>> exponent;
    value = int'(shifted);
    top = (1 << (depth - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  // Quantize one beat at depth m: returns the block, bit 0 first, zero above its length
  function automatic logic [BLOCK_BITS_MAX-1:0] block_encode(logic [255:0] beat, int depth);
    logic [BLOCK_BITS_MAX-1:0] bits;
    logic [11:0] field;
    int exponent;
    int value;
    exponent = block_exponent(beat, depth);
    bits = '0;
    bits[3:0] = 4'(exponent);
    bits[7:4] = 4'(depth);
    for (int j = 0; j < 16; j++) begin
      value = mantissa(beat_component(beat, j), depth, exponent);
      field = 12'(value);
      for (int b = 0; b < depth; b++)
        bits[8 + depth * j + b] = field[b];
    end
    return bits;
  endfunction

  // Reconstruct component j from a block, for error figures
  function automatic int block_component(logic [BLOCK_BITS_MAX-1:0] bits, int j);
    int depth;
    int exponent;
    logic [11:0] field;
    int value;
    exponent = int'(bits[3:0]);
    depth = int'(bits[7:4]);
    field = '0;
    for (int b = 0; b < depth; b++)
      field[b] = bits[8 + depth * j + b];
    value = int'(field);
    if (field[depth - 1])
      value = value - (1 << depth);
    return value * (1 << exponent);
  endfunction

  // Rate loop

  typedef struct {
    int integral;
    int depth;
  } loop_state_t;

  function automatic loop_state_t loop_update(loop_state_t state, int fill, int setpoint,
                                              int kp, int ki, int shift, int base, bit enable);
    loop_state_t next;
    int error;
    int integral_depth;
    longint u;
    if (!enable) begin
      next.integral = 0;
      next.depth = clamp_depth(base);
      return next;
    end
    error = fill - setpoint;

    // Hold the integrator while its own term drives the depth past a limit
    integral_depth = base - int'((longint'(ki) * state.integral) >>> shift);
    next.integral = state.integral;
    if (!(integral_depth < 4 && error > 0) && !(integral_depth > 12 && error < 0))
      next.integral = state.integral + error;
    if (next.integral > 32767)
      next.integral = 32767;
    if (next.integral < -32768)
      next.integral = -32768;
    u = longint'(kp) * error + longint'(ki) * next.integral;
    next.depth = clamp_depth(base - int'(u >>> shift));
    return next;
  endfunction

  function automatic int block_depth(int loop_depth, bit override_en, int override_depth);
    return clamp_depth(override_en ? override_depth : loop_depth);
  endfunction

  // Carried load

  function automatic real programmed_rate_bps(int increment);
    return real'(increment) * 64.0 * CORE_HZ / 65536.0;
  endfunction

  function automatic int slot_blocks(int depth, int slot_bits);
    return slot_bits / block_bits(depth);
  endfunction

  function automatic int frame_words(int blocks, int depth);
    return 1 + frame_payload_words(blocks * block_bits(depth));
  endfunction

  // Uplink bits per block for long grants, with frames of full slots
  function automatic real long_grant_bits_per_block(int depth, int slot_bits);
    int blocks;
    blocks = slot_blocks(depth, slot_bits);
    return 64.0 * real'(frame_words(blocks, depth)) / real'(blocks);
  endfunction

  function automatic real full_grant_rate_bps(int depth, int slot_bits);
    return long_grant_bits_per_block(depth, slot_bits) * BLOCK_HZ * CHANNELS;
  endfunction

  // Uplink words per block time for grants of a given length
  function automatic real grant_words_per_block(int grant_blocks, int depth, int slot_bits);
    int words;
    int left;
    int blocks;
    words = 0;
    left = grant_blocks;
    while (left > 0) begin
      blocks = (left < slot_blocks(depth, slot_bits)) ? left : slot_blocks(depth, slot_bits);
      words += frame_words(blocks, depth);
      left -= blocks;
    end
    return real'(words) / real'(grant_blocks);
  endfunction

  function automatic int shortest_grant(real rate_bps, int depth, int slot_bits);
    real available;
    available = rate_bps / (64.0 * BLOCK_HZ * CHANNELS);
    for (int length = 1; length <= 4096; length++)
      if (grant_words_per_block(length, depth, slot_bits) <= available)
        return length;
    return 0;
  endfunction

  // Register map

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // Release 2.1: major 2, minor 1
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0201;

  // STATUS bit of the AXI error flag
  localparam logic [31:0] STATUS_AXI_ERR = 32'h0000_0010;

  // Words that a read answers with OKAY, with address bits [1:0] ignored
  function automatic bit register_mapped(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word <= 12'h018
        || (word >= 12'h020 && word <= 12'h028)
        || (word >= 12'h040 && word <= 12'h0BC)
        || (word >= 12'h100 && word <= 12'h218)
        || (word >= 12'h220 && word <= 12'h22C);
  endfunction

  // Words that a write changes: CTRL, RATE, BUCKET, the loop registers and the overrides
  function automatic bit register_writable(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == 12'h008
        || word == 12'h010
        || word == 12'h014
        || (word >= 12'h020 && word <= 12'h028)
        || (word >= 12'h040 && word <= 12'h07C);
  endfunction

  // Response of an access; the write strobes play no part
  function automatic logic [1:0] read_response(logic [11:0] address);
    return register_mapped(address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
  endfunction

  function automatic logic [1:0] write_response(logic [11:0] address);
    return register_writable(address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
  endfunction

  // AXI error flag after one clk_cfg edge
  // A SLVERR response taken on the edge sets the flag, and the edge that loads the read data of STATUS
  // clears it. When both fall on one edge the flag is set.
  function automatic bit axi_error_next(bit flag, bit error_taken, bit status_loaded);
    return error_taken || (flag && !status_loaded);
  endfunction

  // Value of a register after a write of its strobed bytes, under the mask of its bits
  function automatic logic [31:0] register_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe,
                                                 logic [31:0] mask);
    logic [31:0] value;
    for (int b = 0; b < 4; b++)
      value[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old_value[8 * b +: 8];
    return value & mask;
  endfunction

endpackage
