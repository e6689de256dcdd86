// Argent-CMP top-level testbench
`timescale 1ns/1ps

module argent_cmp_tb;
  import cmp_model_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_RATE = 12'h010;
  localparam logic [11:0] REG_BUCKET = 12'h014;
  localparam logic [11:0] REG_REVISION = 12'h018;
  localparam logic [11:0] REG_LOOP_SETPOINT = 12'h020;
  localparam logic [11:0] REG_LOOP_GAIN = 12'h024;
  localparam logic [11:0] REG_LOOP_BASE = 12'h028;

  // Loop reset values
  // The set point resets to a quarter of a channel's closed-slot space, so it follows the frame slots.
  localparam logic [31:0] LOOP_GAIN_RESET = 32'h000A0140;
  localparam logic [31:0] LOOP_BASE_RESET = 32'h4;
  localparam logic [11:0] REG_OVERRIDE = 12'h040;
  localparam logic [11:0] REG_DEPTH = 12'h080;
  localparam logic [11:0] REG_CH_BEATS = 12'h100;
  localparam logic [11:0] REG_CH_BLOCKS = 12'h104;
  localparam logic [11:0] REG_CH_DROPS = 12'h108;
  localparam logic [11:0] REG_CH_FRAMES = 12'h10C;
  localparam logic [11:0] REG_INGRESS_OVERFLOW = 12'h200;
  localparam logic [11:0] REG_GRANTS = 12'h204;
  localparam logic [11:0] REG_GRANTS_UNUSED = 12'h208;
  localparam logic [11:0] REG_FRAMES_DROPPED = 12'h20C;
  localparam logic [11:0] REG_UPLINK_WORDS = 12'h210;
  localparam logic [11:0] REG_SLOT_WAIT_CYCLES = 12'h214;
  localparam logic [11:0] REG_UPLINK_WAIT_CYCLES = 12'h218;
  localparam logic [11:0] REG_CYCLES = 12'h220;
  localparam logic [11:0] REG_MON_BLOCKS = 12'h224;
  localparam logic [11:0] REG_MON_FIRST = 12'h228;
  localparam logic [11:0] REG_MON_LAST = 12'h22C;

  localparam logic [31:0] CORE_EN = 32'h1;
  localparam logic [31:0] LOOP_EN = 32'h2;
  localparam logic [31:0] SHAPE_EN = 32'h4;
  localparam logic [31:0] MON_EN = 32'h8;

  localparam int RESET_CORE = 1;
  localparam int RESET_FE = 2;
  localparam int RESET_MAC = 4;

  // Ports
  logic clk_core = 0;
  logic test_clk = 0;
  logic rst_core_n = 0;
  logic clk_fe = 0;
  logic rst_fe_n = 0;
  logic fe_valid = 0;
  logic [27:0] fe_tag = '0;
  logic [255:0] fe_data = '0;
  logic clk_mac = 0;
  logic rst_mac_n = 0;
  logic map_valid = 0;
  logic map_ready;
  logic [63:0] map_data = '0;
  logic up_valid;
  logic up_ready = 0;
  logic [63:0] up_data;
  logic up_last;
  logic clk_cfg_out;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  argent_cmp dut (
    .clk_core(clk_core),
    .test_clk(test_clk),
    .rst_core_n(rst_core_n),
    .clk_fe(clk_fe),
    .rst_fe_n(rst_fe_n),
    .fe_valid(fe_valid),
    .fe_tag(fe_tag),
    .fe_data(fe_data),
    .clk_mac(clk_mac),
    .rst_mac_n(rst_mac_n),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_data(map_data),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_data(up_data),
    .up_last(up_last),
    .clk_cfg_out(clk_cfg_out),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 0.888889;
  real fe_period = 4.8828125;
  real mac_period = 2.56;
  real test_period = 10.0;
  real core_phase = 0.3;
  real fe_phase = 0.0;
  real mac_phase = 0.0;
  real test_phase = 0.0;

  // Checks and progress
  int error_count = 0;
  bit checks_on = 0;

  // Report without $error: Verilator stops at the first $error and prints its own lines last
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%0t] %s", $realtime, message);
  endfunction

  // End the run soon after the first failure, with the verdict as the last line.
  // Runs made of several cases clear finish_on_failure so that every case reports.
  bit finish_on_failure = 1;

  initial begin
    wait (error_count > 0 && finish_on_failure);
    #2000;
    $display("BENCH FAIL %0d checks failed", error_count);
    $finish;
  end

  function automatic void note(string message);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Pseudo-random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  function automatic int unsigned mix(int unsigned x);
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return x;
  endfunction

  // Clocks
  // Test mode does not use the functional clocks, so a long count there may stop them while they are low;
  // they restart on their own schedule
  bit functional_clocks_held = 0;

  function automatic longint next_rising_event(real phase, real period);
    longint event_index;
    event_index = longint'($floor(($realtime - phase) * 2.0 / period)) + 1;
    if (event_index % 2 == 0)
      event_index++;
    return event_index;
  endfunction

  initial begin
    longint edge_count = 0;
    forever begin
      if (functional_clocks_held && !clk_core) begin
        wait (!functional_clocks_held);
        edge_count = next_rising_event(core_phase, core_period) - 1;
      end
      edge_count++;
      #(core_phase + edge_count * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    longint edge_count = 0;
    forever begin
      if (functional_clocks_held && !clk_fe) begin
        wait (!functional_clocks_held);
        edge_count = next_rising_event(fe_phase, fe_period) - 1;
      end
      edge_count++;
      #(fe_phase + edge_count * fe_period / 2.0 - $realtime);
      clk_fe = ~clk_fe;
    end
  end

  initial begin
    longint edge_count = 0;
    forever begin
      if (functional_clocks_held && !clk_mac) begin
        wait (!functional_clocks_held);
        edge_count = next_rising_event(mac_phase, mac_period) - 1;
      end
      edge_count++;
      #(mac_phase + edge_count * mac_period / 2.0 - $realtime);
      clk_mac = ~clk_mac;
    end
  end

  // Hold test_clk low while test_clock_held is 1; it restarts on its own schedule, so its edges stay in phase
  bit test_clock_held = 0;

  initial begin
    longint edge_count = 0;
    forever begin
      edge_count++;
      #(test_phase + edge_count * test_period / 2.0 - $realtime);
      test_clk = !test_clock_held && edge_count % 2 == 1;
    end
  end

  // Port clocks as the block sees them, because test mode runs every domain on test_clk
  logic fe_clock;
  logic mac_clock;

  assign fe_clock = test_mode ? test_clk : clk_fe;
  assign mac_clock = test_mode ? test_clk : clk_mac;

  // Index of the latest clk_core rising edge at or before t
  function automatic longint core_edge_index(realtime t);
    return longint'($floor((t - core_phase - core_period / 2.0 + 0.0005) / core_period));
  endfunction

  function automatic real edge_distance(realtime t, real phase, real period);
    real half;
    real offset;
    half = period / 2.0;
    offset = (t - phase) - half * $floor((t - phase) / half);
    return (offset < half - offset) ? offset : half - offset;
  endfunction

  // Move a reset edge off every clock edge, so that no edge meets it in the same time step
  function automatic real edge_clearance(realtime t);
    real clearance;
    clearance = edge_distance(t, core_phase, core_period);
    if (edge_distance(t, fe_phase, fe_period) < clearance)
      clearance = edge_distance(t, fe_phase, fe_period);
    if (edge_distance(t, mac_phase, mac_period) < clearance)
      clearance = edge_distance(t, mac_phase, mac_period);
    return clearance;
  endfunction

  task automatic wait_clear_of_edges();
    while (edge_clearance($realtime) < 0.004)
      #0.005;
  endtask

  // Samples
  int sample_level [16];
  int corner_percent = 4;

  function automatic logic [255:0] beat_samples(int channel, logic [23:0] block_time);
    logic [255:0] beat;
    int unsigned hash;
    int unsigned component_hash;
    int level;
    int kind;
    logic signed [15:0] value;
    hash = mix(seed * 32'h9E3779B9 ^ mix({block_time, 4'(channel), 4'h5}));
    kind = int'(hash % 100);
    level = sample_level[channel] + int'((hash >> 8) % 5) - 2;
    if (level < 1)
      level = 1;
    if (level > 16)
      level = 16;
    /*verilator unroll_disable*/
    for (int j = 0; j < 16; j++) begin
      component_hash = mix(hash + 32'(j) * 32'h632BE5AB);
      value = 16'(signed'(component_hash) >>> (32 - level));
      if (kind < corner_percent) begin
        case ((hash >> 12) % 7)
          0: value = 16'sd0;
          1: value = -16'sd1;
          2: value = (j % 2) ? -16'sd32768 : 16'sd32767;
          3: value = 16'sd32767;
          4: value = (j == int'((hash >> 16) % 16)) ? 16'(signed'(component_hash) >>> 16) : 16'sd0;
          5: value = 16'(signed'(component_hash) >>> 30);
          default: value = -16'sd32768;
        endcase
      end
      beat[16 * j +: 16] = value;
    end
    return beat;
  endfunction

  function automatic int block_key(int channel, logic [23:0] block_time);
    return int'({4'h0, block_time, 4'(channel)});
  endfunction

  // Front-end driver
  bit fe_run = 0;
  bit fe_silent [16];
  bit fe_skip [int];
  logic [23:0] fe_time = 24'h0;
  int fe_channel = 0;
  realtime sent_at [int];
  int beats_sent [16];
  longint fe_rounds = 0;

  // Beats go out in groups of fe_group back-to-back cycles with fe_space idle cycles after each group
  int fe_group = 1;
  int fe_space = 0;
  int fe_group_sent = 0;
  int fe_idle_left = 0;

  initial begin
    int key;
    forever begin
      @(negedge fe_clock);
      if (fe_run && fe_idle_left > 0) begin
        fe_valid = 0;
        fe_idle_left--;
      end else if (fe_run) begin
        key = block_key(fe_channel, fe_time);
        if (!fe_silent[fe_channel] && !fe_skip.exists(key)) begin
          fe_valid = 1;
          fe_tag = {fe_time, 4'(fe_channel)};
          fe_data = beat_samples(fe_channel, fe_time);
          sent_at[key] = $realtime + (test_mode ? test_period : fe_period) / 2.0;
          beats_sent[fe_channel]++;
        end else begin
          fe_valid = 0;
        end
        fe_channel = (fe_channel + 1) % 16;
        if (fe_channel == 0) begin
          fe_time = fe_time + 24'd1;
          fe_rounds++;
        end
        fe_group_sent++;
        if (fe_group_sent >= fe_group) begin
          fe_group_sent = 0;
          fe_idle_left = fe_space;
        end
      end else begin
        fe_valid = 0;
      end
    end
  end

  task automatic wait_rounds(int rounds);
    longint target;
    target = fe_rounds + rounds;
    while (fe_rounds < target)
      @(negedge fe_clock);
  endtask

  // Grant generator
  typedef struct {
    bit active;
    int length_min;
    int length_max;
    int gap_min;
    int gap_max;
    int lead;
    int type_min;
    int type_max;
    int skip_last_percent;
    int skip_first_percent;
    int skip_middle_percent;
    int zero_percent;
  } grant_policy_t;

  grant_policy_t policy [16];
  logic [23:0] grant_next [16];
  bit grant_end_on = 0;
  logic [23:0] grant_end_time = 24'h0;
  grant_t map_queue [$];
  logic [23:0] latest_grant_end = 24'h0;
  bit latest_grant_set = 0;

  function automatic grant_policy_t make_policy(int length_min, int length_max, int gap_min, int gap_max, int lead);
    grant_policy_t p;
    p.active = 1;
    p.length_min = length_min;
    p.length_max = length_max;
    p.gap_min = gap_min;
    p.gap_max = gap_max;
    p.lead = lead;
    p.type_min = 0;
    p.type_max = 15;
    p.skip_last_percent = 0;
    p.skip_first_percent = 0;
    p.skip_middle_percent = 0;
    p.zero_percent = 0;
    return p;
  endfunction

  // Grants whose last block is still ahead, capped when grant_outstanding_limit is set
  int grant_outstanding_limit = 0;
  logic [23:0] outstanding_end [$];

  function automatic int grants_outstanding();
    while (outstanding_end.size() > 0 && time_diff(outstanding_end[0], fe_time) <= 0)
      void'(outstanding_end.pop_front());
    return outstanding_end.size();
  endfunction

  function automatic bit next_grant(int channel);
    grant_t g;
    int length;
    int remaining;
    grant_policy_t p;
    p = policy[channel];
    if (!p.active || time_diff(grant_next[channel], fe_time) >= p.lead)
      return 0;
    if (grant_outstanding_limit > 0 && grants_outstanding() >= grant_outstanding_limit)
      return 0;
    length = random_range(p.length_min, p.length_max);
    if (random_chance(p.zero_percent))
      length = 0;
    if (grant_end_on) begin
      remaining = time_diff(grant_end_time, grant_next[channel]);
      if (remaining <= 0) begin
        policy[channel].active = 0;
        return 0;
      end
      if (length > remaining)
        length = remaining;
    end
    g.channel = 4'(channel);
    g.start = grant_next[channel];
    g.length = 16'(length);
    push_grant(channel, g.start, length);
    if (length > 0) begin
      if (random_chance(p.skip_last_percent))
        fe_skip[block_key(channel, grant_last(g))] = 1;
      if (length > 2 && random_chance(p.skip_first_percent))
        fe_skip[block_key(channel, g.start)] = 1;
      if (length > 4 && random_chance(p.skip_middle_percent))
        fe_skip[block_key(channel, g.start + 24'(length / 2))] = 1;
    end
    grant_next[channel] = g.start + 24'(length + random_range(p.gap_min, p.gap_max));
    return 1;
  endfunction

  function automatic void generate_grants();
    bit added;
    do begin
      added = 0;
      /*verilator unroll_disable*/
      for (int c = 0; c < 16; c++)
        added |= next_grant(c);
    end while (added);
  endfunction

  initial begin
    forever begin
      #20;
      generate_grants();
    end
  end

  function automatic void set_all_policies(grant_policy_t p);
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      policy[c] = p;
  endfunction

  function automatic void start_grants_at(logic [23:0] start);
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      grant_next[c] = start;
  endfunction

  function automatic void push_grant(int channel, logic [23:0] start, int length);
    grant_t g;
    g.channel = 4'(channel);
    g.burst_type = 4'(random_range(policy[channel].type_min, policy[channel].type_max));
    g.start = start;
    g.length = 16'(length);
    map_queue.push_back(g);
    if (grant_outstanding_limit > 0)
      outstanding_end.push_back(start + 24'(length));
    if (!latest_grant_set || time_diff(start + 24'(length), latest_grant_end) > 0)
      latest_grant_end = start + 24'(length);
    latest_grant_set = 1;
  endfunction

  // Push a grant beyond the channel's last one, whatever its lead
  function automatic void force_grant(int channel, int length);
    if (time_diff(grant_next[channel], fe_time + 24'd4) < 0)
      grant_next[channel] = fe_time + 24'd4;
    push_grant(channel, grant_next[channel], length);
    grant_next[channel] = grant_next[channel] + 24'(length);
  endfunction

  // Accepted grants
  grant_t grant_log [$];
  realtime grant_accepted [$];
  bit grant_certain [$];
  bit grant_lost [$];
  int grant_received [$];
  int grant_index [16][$];
  realtime map_last_accept = 0;

  function automatic void accept_grant(grant_t g);
    grant_index[g.channel].push_back(grant_log.size());
    grant_log.push_back(g);
    grant_accepted.push_back($realtime);
    grant_certain.push_back(1);
    grant_lost.push_back(0);
    grant_received.push_back(0);
    map_last_accept = $realtime;
  endfunction

  function automatic int find_grant(int channel, logic [23:0] block_time);
    int index;
    /*verilator unroll_disable*/
    for (int i = grant_index[channel].size() - 1; i >= 0; i--) begin
      index = grant_index[channel][i];
      if (time_in_grant(grant_log[index], block_time))
        return index;
      if (grant_log[index].length != 0 && time_diff(block_time, grant_last(grant_log[index])) > 0)
        return -1;
    end
    return -1;
  endfunction

  // MAP driver
  int map_gap_percent = 0;
  bit map_ready_sample = 0;
  bit map_taken = 0;
  int map_stall_cycles = 0;
  int map_stall_limit = 0;
  realtime map_stall_ok_until = 0;
  int map_longest_stall = 0;

  initial begin
    forever begin
      @(negedge mac_clock);
      map_ready_sample = map_ready;
      if (map_taken) begin
        map_taken = 0;
        map_valid = 0;
        void'(map_queue.pop_front());
      end
      if (!map_valid && map_queue.size() > 0 && !random_chance(map_gap_percent)) begin
        map_valid = 1;
        map_data = grant_encode(map_queue[0]);
        map_data[63:48] = 16'(random_next());
      end
    end
  end

  initial begin
    forever begin
      @(posedge mac_clock);
      if (map_valid && map_ready_sample && rst_mac_n && rst_core_n && !map_taken) begin
        accept_grant(grant_decode(map_data));
        map_taken = 1;
      end
      if (map_valid && !map_ready_sample && rst_mac_n && rst_core_n)
        map_stall_cycles++;
      else
        map_stall_cycles = 0;
      if (map_stall_cycles > map_longest_stall)
        map_longest_stall = map_stall_cycles;
      if (map_stall_limit > 0 && map_stall_cycles == map_stall_limit && $realtime > map_stall_ok_until)
        fail($sformatf("map_ready low for %0d clk_mac cycles while the grant pool cannot be full", map_stall_limit));
    end
  end

  // Reset state seen by the monitors
  realtime core_reset_asserted = 0;
  realtime core_reset_released = 0;
  int cfg_edges_after_release = 0;
  realtime cfg_rise_time = 0;
  int mac_reset_count = 0;
  int core_reset_count = 0;
  int fe_reset_count = 0;

  // Handshake outputs and responses during reset
  task automatic check_core_reset_outputs(string where);
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail($sformatf("AXI handshake output high %s (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     where, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00)
      fail($sformatf("AXI response not 00 %s (bresp %b rresp %b)", where, s_axi_bresp, s_axi_rresp));
    if (map_ready)
      fail($sformatf("map_ready high %s", where));
  endtask

  always @(negedge rst_core_n) begin
    #0.001;
    if (checks_on)
      check_core_reset_outputs("at the assertion of rst_core_n");
  end

  always @(negedge rst_mac_n) begin
    #0.001;
    if (checks_on && (map_ready || up_valid))
      fail($sformatf("map_ready %b up_valid %b at the assertion of rst_mac_n", map_ready, up_valid));
  end

  always @(negedge clk_core) begin
    if (checks_on && !rst_core_n)
      check_core_reset_outputs("while rst_core_n is asserted");
  end

  // In test mode clk_cfg_out is test_clk and the cfg reset follows rst_core_n, so these checks are functional only
  always @(posedge clk_cfg_out) begin
    if (checks_on && !test_mode && !rst_core_n && $realtime - core_reset_asserted > 4.0 * core_period + 0.01)
      fail("clk_cfg_out rose while rst_core_n is asserted");
    cfg_rise_time = $realtime;
    if (cfg_edges_after_release < 1000)
      cfg_edges_after_release++;
  end

  always @(negedge clk_cfg_out) begin
    if (checks_on && $realtime - cfg_rise_time < core_period - 0.005)
      fail($sformatf("clk_cfg_out high for only %0.3f ns", $realtime - cfg_rise_time));
    if (checks_on && !test_mode && rst_core_n && cfg_edges_after_release <= 3)
      check_core_reset_outputs($sformatf("after clk_cfg_out edge %0d following the core reset", cfg_edges_after_release));
  end

  // Responses are 00 while their valid is 0, and bit 0 is never set
  int response_errors = 0;

  always @(negedge clk_cfg_out) begin
    if (checks_on && response_errors < 8) begin
      if (s_axi_bresp[0] !== 1'b0 || (!s_axi_bvalid && s_axi_bresp !== 2'b00)) begin
        response_errors++;
        fail($sformatf("bresp %b with bvalid %b", s_axi_bresp, s_axi_bvalid));
      end
      if (s_axi_rresp[0] !== 1'b0 || (!s_axi_rvalid && s_axi_rresp !== 2'b00)) begin
        response_errors++;
        fail($sformatf("rresp %b with rvalid %b", s_axi_rresp, s_axi_rvalid));
      end
    end
  end

  // AXI error flag as the bus shows it
  // The slave's outputs are sampled at the falling edge of clk_cfg_out and the master's inputs at the rising
  // edge, so that both are read as the rising edge takes them. The samples are taken again at each edge of
  // rst_core_n, because the clock stops low during a core reset and restarts with a rising edge.
  bit axi_error_flag = 0;
  bit status_address_taken = 0;
  bit status_data_due = 0;
  bit status_data_flag = 0;
  int status_reads_checked = 0;
  bit slave_arready = 0;
  bit slave_bvalid = 0;
  logic [1:0] slave_bresp = '0;
  bit slave_rvalid = 0;
  logic [1:0] slave_rresp = '0;
  logic [31:0] slave_rdata = '0;

  function automatic void sample_slave();
    slave_arready = s_axi_arready;
    slave_bvalid = s_axi_bvalid;
    slave_bresp = s_axi_bresp;
    slave_rvalid = s_axi_rvalid;
    slave_rresp = s_axi_rresp;
    slave_rdata = s_axi_rdata;
  endfunction

  always @(negedge clk_cfg_out)
    sample_slave();

  always @(rst_core_n) begin
    #0.001;
    sample_slave();
  end

  always @(posedge clk_cfg_out) begin
    bit error_taken;
    bit status_loaded;
    if (!rst_core_n) begin
      axi_error_flag = 0;
      status_address_taken = 0;
      status_data_due = 0;
    end else begin
      if (status_data_due && slave_rvalid && s_axi_rready) begin
        status_data_due = 0;
        status_reads_checked++;
        if (checks_on && ((slave_rdata & STATUS_AXI_ERR) != 0) != status_data_flag)
          fail($sformatf("STATUS reads %08h, expected AXI_ERR %0d", slave_rdata, status_data_flag));
      end
      error_taken = (slave_bvalid && s_axi_bready && slave_bresp[1]) || (slave_rvalid && s_axi_rready && slave_rresp[1]);
      status_loaded = status_address_taken;
      if (status_loaded) begin
        status_data_flag = axi_error_flag;
        status_data_due = 1;
      end
      axi_error_flag = axi_error_next(axi_error_flag, error_taken, status_loaded);
      status_address_taken = s_axi_arvalid && slave_arready && {s_axi_araddr[11:2], 2'b00} == REG_STATUS;
    end
  end

  // Uplink receiver
  int up_ready_percent = 100;
  bit up_hold = 0;
  int up_stop_words = -1;
  bit up_valid_sample = 0;
  bit up_last_sample = 0;
  logic [63:0] up_data_sample = '0;
  bit up_previous_valid = 0;
  bit up_previous_transfer = 0;
  bit up_previous_last = 0;
  logic [63:0] up_previous_data = '0;
  int up_previous_mac_resets = 0;
  bit record_transfers = 0;
  longint transfer_cycle [$];
  realtime transfer_time [$];
  bit transfer_last [$];
  bit transfer_after_idle [$];
  bit port_valid_before = 0;
  realtime last_transfer_time = 0;

  initial begin
    forever begin
      @(negedge mac_clock);
      if (checks_on && !rst_mac_n && (up_valid || map_ready))
        fail($sformatf("up_valid %b map_ready %b while rst_mac_n is asserted", up_valid, map_ready));
      if (checks_on && rst_mac_n && up_previous_mac_resets == mac_reset_count) begin
        if (up_previous_valid && !up_previous_transfer
            && (!up_valid || up_data != up_previous_data || up_last != up_previous_last))
          fail("up_data or up_last changed while up_valid was 1 and up_ready was 0");
        if (up_previous_transfer && !up_previous_last && !up_valid)
          fail("gap inside an uplink frame while up_ready was 1");
      end
      up_valid_sample = up_valid;
      up_data_sample = up_data;
      up_last_sample = up_last;
      if (up_stop_words >= 0 && frame_buffer.size() >= up_stop_words) begin
        up_hold = 1;
        up_stop_words = -1;
      end
      up_ready = up_hold ? 1'b0 : random_chance(up_ready_percent);
    end
  end

  initial begin
    forever begin
      @(posedge mac_clock);
      up_previous_transfer = up_valid_sample && up_ready && rst_mac_n;
      up_previous_valid = up_valid_sample && rst_mac_n;
      up_previous_data = up_data_sample;
      up_previous_last = up_last_sample;
      up_previous_mac_resets = mac_reset_count;
      if (up_previous_transfer) begin
        last_transfer_time = $realtime;
        if (record_transfers) begin
          transfer_cycle.push_back(core_edge_index($realtime));
          transfer_time.push_back($realtime);
          transfer_last.push_back(up_last_sample);
          transfer_after_idle.push_back(!port_valid_before);
        end
        uplink_word(up_data_sample, up_last_sample);
      end
      port_valid_before = up_valid_sample && rst_mac_n;
    end
  end

  // Scoreboard state
  int slot_bits = 2048;
  int frame_slots = 64;
  logic [63:0] frame_buffer [$];
  int frame_payload = -1;
  int frames_received = 0;
  int words_received = 0;
  int blocks_received = 0;
  int channel_frames [16];
  int channel_blocks [16];
  bit received [int];
  int depth_count [16];
  int global_seq_next = 0;
  int global_seq_mode = 2;
  int channel_seq_next [16];
  int channel_seq_mode [16];
  bit depth_exact = 0;
  int depth_base = 8;
  bit override_en [16];
  int override_depth [16];
  realtime block_margin = 200;
  int lost_blocks = 0;
  realtime frame_header_time = 0;
  realtime sequence_restarts [$];
  bit trace_frames = 0;
  bit pool_check_on = 0;

  typedef struct {
    bit valid;
    int grant;
    logic [23:0] last_time;
    int length;
    bit burst_end;
  } previous_frame_t;

  previous_frame_t previous [16];

  // Loss allowed for beats sent inside a doubt window (resets)
  realtime doubt_from [$];
  realtime doubt_to [$];

  function automatic bit in_doubt(realtime t);
    /*verilator unroll_disable*/
    for (int i = 0; i < doubt_from.size(); i++)
      if (t >= doubt_from[i] && t <= doubt_to[i])
        return 1;
    return 0;
  endfunction

  function automatic logic [BLOCK_BITS_MAX-1:0] payload_bits(int position, int count);
    logic [BLOCK_BITS_MAX-1:0] bits;
    int index;
    bits = '0;
    /*verilator unroll_disable*/
    for (int b = 0; b < count; b++) begin
      index = position + b;
      bits[b] = frame_buffer[1 + index / 64][index % 64];
    end
    return bits;
  endfunction

  function automatic void uplink_word(logic [63:0] data, bit last);
    header_t h;
    frame_buffer.push_back(data);
    words_received++;
    if (frame_buffer.size() == 1) begin
      frame_header_time = $realtime;
      h = header_decode(data);
      frame_payload = -1;
      if (int'(h.length) >= block_bits(DEPTH_MIN) && int'(h.length) <= slot_bits)
        frame_payload = frame_payload_words(int'(h.length));
      else
        fail($sformatf("header %016h gives payload length %0d outside 72 to %0d", data, h.length, slot_bits));
      if (last) begin
        fail($sformatf("up_last on header word %016h", data));
        frame_buffer.delete();
      end
    end else if (last) begin
      check_frame();
      frame_buffer.delete();
    end else if (frame_payload >= 0 && frame_buffer.size() == frame_payload + 2) begin
      fail($sformatf("no up_last after %0d payload words", frame_payload));
    end
  endfunction

  function automatic void check_sequence(header_t h);
    int distance;

    // Restart the numbers at the first frame started after a core reset
    while (sequence_restarts.size() > 0 && frame_header_time >= sequence_restarts[0] + 20.0) begin
      void'(sequence_restarts.pop_front());
      global_seq_mode = 2;
      /*verilator unroll_disable*/
      for (int c = 0; c < 16; c++)
        channel_seq_mode[c] = 2;
    end
    case (global_seq_mode)
      0: if (int'(h.global_seq) != global_seq_next)
        fail($sformatf("global frame sequence %0d, expected %0d", h.global_seq, global_seq_next));
      1: begin
        distance = (int'(h.global_seq) - global_seq_next) & 255;
        if (distance > 64)
          fail($sformatf("global frame sequence %0d after a flush, expected %0d or a little above", h.global_seq, global_seq_next));
        global_seq_mode = 0;
      end
      default: begin
        if (h.global_seq == 0)
          global_seq_mode = 0;
        else if (int'(h.global_seq) != global_seq_next)
          fail($sformatf("global frame sequence %0d after a core reset, expected 0 or %0d", h.global_seq, global_seq_next));
      end
    endcase
    global_seq_next = (int'(h.global_seq) + 1) & 255;
    case (channel_seq_mode[h.channel])
      0: if (int'(h.channel_seq) != channel_seq_next[h.channel])
        fail($sformatf("channel %0d frame sequence %0d, expected %0d", h.channel, h.channel_seq, channel_seq_next[h.channel]));
      1: begin
        distance = (int'(h.channel_seq) - channel_seq_next[h.channel]) & 255;
        if (distance > 64)
          fail($sformatf("channel %0d frame sequence %0d after a flush, expected %0d or a little above",
                         h.channel, h.channel_seq, channel_seq_next[h.channel]));
        channel_seq_mode[h.channel] = 0;
      end
      default: begin
        if (h.channel_seq == 0)
          channel_seq_mode[h.channel] = 0;
        else if (int'(h.channel_seq) != channel_seq_next[h.channel])
          fail($sformatf("channel %0d frame sequence %0d after a core reset, expected 0 or %0d",
                         h.channel, h.channel_seq, channel_seq_next[h.channel]));
      end
    endcase
    channel_seq_next[h.channel] = (int'(h.channel_seq) + 1) & 255;
  endfunction

  // A frame that ends a partly passed grant must carry burst end, unless its slot was full
  function automatic void check_grant_closed(int channel);
    previous_frame_t p;
    p = previous[channel];
    if (!p.valid || p.burst_end)
      return;
    if (p.last_time == grant_last(grant_log[p.grant]))
      return;
    if (p.length + BLOCK_BITS_MAX > slot_bits)
      return;
    fail($sformatf("channel %0d frame ending at block %06h closed the grant at %06h+%0d without burst end",
                   channel, p.last_time, grant_log[p.grant].start, grant_log[p.grant].length));
  endfunction

  // Frames after a core reset: only the frame started on up_* may come from before it, and the next frame
  // opens the new segment
  bit stale_check_on = 0;
  int stale_grant_limit = 0;
  logic [63:0] started_header = '0;
  bit started_pending = 0;
  bit segment_start_due = 0;

  function automatic void check_stale_frame(header_t h, int grant);
    if (!stale_check_on)
      return;
    if (started_pending && frame_buffer[0] == started_header) begin
      started_pending = 0;
      note($sformatf("started frame of channel %0d at %06h finished after rst_core_n", h.channel, h.time_first));
      return;
    end
    if (grant < stale_grant_limit) begin
      fail($sformatf("frame of channel %0d at %06h (sequence %0d/%0d) was stored before rst_core_n, not presented on up_*, and sent after it",
                     h.channel, h.time_first, h.channel_seq, h.global_seq));
      return;
    end
    if (segment_start_due) begin
      segment_start_due = 0;
      if (h.global_seq != 0 || h.channel_seq != 0)
        fail($sformatf("first frame after rst_core_n (channel %0d at %06h) has sequence %0d/%0d, expected 0/0",
                       h.channel, h.time_first, h.channel_seq, h.global_seq));
    end
  endfunction

  // Override registers before the latest change; a block sent inside the change may carry either setting
  bit override_en_before [16];
  int override_depth_before [16];
  realtime override_change_from = -1.0;
  realtime override_change_to = -1.0;
  real override_change_margin = 1000.0;
  int pinned_blocks [16];

  // Depth that the registers fix for a burst type, now or before the latest change, or -1 where the loop sets it
  function automatic int fixed_depth(int burst_type, bit earlier);
    bit enable;
    int depth;
    enable = earlier ? override_en_before[burst_type] : override_en[burst_type];
    depth = earlier ? override_depth_before[burst_type] : override_depth[burst_type];
    if (!depth_exact && !enable)
      return -1;
    return block_depth(depth_base, enable, depth);
  endfunction

  function automatic void check_frame();
    header_t h;
    int length;
    int words;
    int position;
    int blocks;
    int depth;
    int first_depth;
    int length_bits;
    int key;
    int grant;
    int expected_depth;
    int earlier_depth;
    realtime sent;
    logic [23:0] block_time;
    logic [23:0] last_time;
    logic [BLOCK_BITS_MAX-1:0] block;
    logic [BLOCK_BITS_MAX-1:0] expected;
    grant_t g;

    h = header_decode(frame_buffer[0]);
    length = int'(h.length);
    words = frame_buffer.size() - 1;
    frames_received++;
    if (trace_frames)
      note($sformatf("frame channel %0d type %0d time %06h length %0d start %b end %b seq %0d/%0d",
                     h.channel, h.burst_type, h.time_first, h.length, h.burst_start, h.burst_end, h.channel_seq, h.global_seq));
    if (h.zero)
      fail($sformatf("header bit 47 set in %016h", frame_buffer[0]));
    if (length < block_bits(DEPTH_MIN) || length > slot_bits)
      return;
    if (words != frame_payload_words(length)) begin
      fail($sformatf("frame of channel %0d at %06h: %0d payload words for %0d bits", h.channel, h.time_first, words, length));
      return;
    end
    /*verilator unroll_disable*/
    for (int b = length; b < words * 64; b++)
      if (frame_buffer[1 + b / 64][b % 64]) begin
        fail($sformatf("frame of channel %0d at %06h: padding bit %0d is 1", h.channel, h.time_first, b));
        break;
      end

    // Parse and check every block
    position = 0;
    blocks = 0;
    first_depth = 0;
    while (position < length) begin
      if (position + 8 > length) begin
        fail($sformatf("frame of channel %0d at %06h: %0d bits left after %0d blocks", h.channel, h.time_first, length - position, blocks));
        return;
      end
      depth = int'(payload_bits(position + 4, 4));
      block_time = h.time_first + 24'(blocks);
      if (depth < DEPTH_MIN || depth > DEPTH_MAX) begin
        fail($sformatf("block of channel %0d at %06h has depth code %0d", h.channel, block_time, depth));
        return;
      end
      length_bits = block_bits(depth);
      if (position + length_bits > length) begin
        fail($sformatf("block of channel %0d at %06h runs past the payload length %0d", h.channel, block_time, length));
        return;
      end
      if (blocks == 0)
        first_depth = depth;
      block = payload_bits(position, length_bits);
      key = block_key(h.channel, block_time);
      if (!sent_at.exists(key)) begin
        fail($sformatf("block of channel %0d at %06h was never sent", h.channel, block_time));
      end else begin
        if (received.exists(key))
          fail($sformatf("block of channel %0d at %06h received twice", h.channel, block_time));
        received[key] = 1;
        expected = block_encode(beat_samples(h.channel, block_time), depth);
        if (block != expected)
          fail($sformatf("block of channel %0d at %06h, depth %0d: got %0h, model %0h",
                         h.channel, block_time, depth, block, expected));
      end
      depth_count[depth]++;
      position += length_bits;
      blocks++;
    end
    last_time = h.time_first + 24'(blocks - 1);
    blocks_received += blocks;
    channel_blocks[h.channel] += blocks;
    channel_frames[h.channel]++;

    // Grant, type, flags and depth
    grant = find_grant(h.channel, h.time_first);
    if (grant < 0) begin
      fail($sformatf("frame of channel %0d at %06h lies in no accepted grant", h.channel, h.time_first));
      return;
    end
    g = grant_log[grant];
    grant_received[grant] += blocks;
    if (grant_lost[grant])
      fail($sformatf("frame of channel %0d at %06h lies in grant word %0d (%06h+%0d), taken before rst_mac_n but not counted in GRANTS",
                     h.channel, h.time_first, grant, g.start, g.length));
    check_stale_frame(h, grant);
    if (!time_in_grant(g, last_time))
      fail($sformatf("frame of channel %0d at %06h runs past its grant %06h+%0d", h.channel, h.time_first, g.start, g.length));
    if (h.burst_type != g.burst_type)
      fail($sformatf("frame of channel %0d at %06h has burst type %0d, grant %0d", h.channel, h.time_first, h.burst_type, g.burst_type));
    if (h.burst_start != (h.time_first == g.start))
      fail($sformatf("frame of channel %0d at %06h has burst start %b, grant starts at %06h", h.channel, h.time_first, h.burst_start, g.start));
    if (last_time == grant_last(g) && !h.burst_end)
      fail($sformatf("frame of channel %0d ends with the grant's last block %06h without burst end", h.channel, last_time));
    position = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < blocks; k++) begin
      depth = int'(payload_bits(position + 4, 4));
      key = block_key(h.channel, h.time_first + 24'(k));
      sent = sent_at.exists(key) ? sent_at[key] : 0;
      expected_depth = fixed_depth(g.burst_type, 0);
      earlier_depth = fixed_depth(g.burst_type, 1);
      if (sent < override_change_from - override_change_margin)
        expected_depth = earlier_depth;
      else if (sent <= override_change_to && depth == earlier_depth)
        expected_depth = earlier_depth;
      if (expected_depth >= 0 && depth != expected_depth)
        fail($sformatf("block of channel %0d at %06h, burst type %0d: depth %0d, expected %0d",
                       h.channel, h.time_first + 24'(k), g.burst_type, depth, expected_depth));
      if (expected_depth >= 0 && sent > override_change_to && override_en[g.burst_type])
        pinned_blocks[g.burst_type]++;
      position += block_bits(depth);
    end

    // Order and close reason against the channel's previous frame
    if (previous[h.channel].valid) begin
      if (previous[h.channel].grant == grant) begin
        if (previous[h.channel].burst_end)
          fail($sformatf("frame of channel %0d at %06h follows a burst end in the same grant", h.channel, h.time_first));
        if (time_diff(h.time_first, previous[h.channel].last_time) <= 0)
          fail($sformatf("frame of channel %0d at %06h does not follow block %06h", h.channel, h.time_first, previous[h.channel].last_time));
        else if (time_diff(h.time_first, previous[h.channel].last_time) == 1
                 && previous[h.channel].length + block_bits(first_depth) <= slot_bits)
          fail($sformatf("channel %0d slot closed at %0d bits although block %06h of %0d bits fits",
                         h.channel, previous[h.channel].length, h.time_first, block_bits(first_depth)));
      end else begin
        check_grant_closed(h.channel);
      end
    end
    previous[h.channel].valid = 1;
    previous[h.channel].grant = grant;
    previous[h.channel].last_time = last_time;
    previous[h.channel].length = length;
    previous[h.channel].burst_end = h.burst_end;
    check_sequence(h);
  endfunction

  // AXI4-Lite master
  bit axi_busy = 0;
  int axi_response_delay = 0;

  task automatic axi_lock();
    while (axi_busy)
      @(negedge clk_cfg_out);
    axi_busy = 1;
  endtask

  task automatic axi_drop();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    axi_busy = 0;
  endtask

  // Order 0 presents address and data together, 1 the address first, 2 the data first
  task automatic axi_write_bus(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input bit immediate, output bit done);
    bit address_done;
    bit data_done;
    bit address_ready;
    bit data_ready;
    bit response_valid;
    logic [1:0] response;
    logic [1:0] held_response;
    bit held;
    int cycles;
    int wait_cycles;
    axi_lock();
    done = 0;
    address_done = 0;
    data_done = 0;
    held = 0;
    held_response = '0;
    cycles = 0;
    wait_cycles = 0;
    if (!immediate)
      @(negedge clk_cfg_out);
    if (order != 2) begin
      s_axi_awvalid = 1;
      s_axi_awaddr = address;
    end
    if (order != 1) begin
      s_axi_wvalid = 1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
    end
    s_axi_bready = (axi_response_delay == 0);
    forever begin
      address_ready = s_axi_awready;
      data_ready = s_axi_wready;
      response_valid = s_axi_bvalid;
      response = s_axi_bresp;
      if (held && (!response_valid || response != held_response))
        fail($sformatf("bvalid or bresp changed while bready was 0 (write to %03h)", address));
      if (response_valid && !s_axi_bready) begin
        held = 1;
        held_response = response;
      end
      @(posedge clk_cfg_out or negedge rst_core_n);
      if (!rst_core_n) begin
        axi_drop();
        return;
      end
      if (s_axi_bready && response_valid) begin
        if (!address_done || !data_done)
          fail($sformatf("bvalid before the write to %03h was taken", address));
        if (response != write_response(address))
          fail($sformatf("bresp %b for the write to %03h with wstrb %b, expected %b", response, address, strobe,
                         write_response(address)));
        break;
      end
      if (s_axi_awvalid && address_ready)
        address_done = 1;
      if (s_axi_wvalid && data_ready)
        data_done = 1;
      @(negedge clk_cfg_out or negedge rst_core_n);
      if (!rst_core_n) begin
        axi_drop();
        return;
      end
      if (address_done) begin
        s_axi_awvalid = 0;
        if (s_axi_awready)
          fail("awready high between the address handshake and the write response");
      end
      if (data_done) begin
        s_axi_wvalid = 0;
        if (s_axi_wready)
          fail("wready high between the data handshake and the write response");
      end
      if (order == 1 && address_done && !data_done && !s_axi_wvalid) begin
        s_axi_wvalid = 1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      if (order == 2 && data_done && !address_done && !s_axi_awvalid) begin
        s_axi_awvalid = 1;
        s_axi_awaddr = address;
      end
      if (s_axi_bvalid && !s_axi_bready) begin
        wait_cycles++;
        if (wait_cycles > axi_response_delay)
          s_axi_bready = 1;
      end
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("AXI write to %03h not answered in 64 cycles", address));
        axi_drop();
        return;
      end
    end
    @(negedge clk_cfg_out or negedge rst_core_n);
    s_axi_bready = 0;
    done = 1;
    axi_busy = 0;
  endtask

  task automatic axi_read_bus(input logic [11:0] address, input bit immediate, output logic [31:0] data,
                          output realtime handshake_time, output bit done);
    bit address_done;
    bit address_ready;
    bit response_valid;
    logic [31:0] response_data;
    logic [1:0] response;
    logic [31:0] held_data;
    logic [1:0] held_response;
    bit held;
    int cycles;
    int wait_cycles;
    axi_lock();
    done = 0;
    data = '0;
    handshake_time = 0;
    address_done = 0;
    held = 0;
    held_data = '0;
    held_response = '0;
    cycles = 0;
    wait_cycles = 0;
    if (!immediate)
      @(negedge clk_cfg_out);
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    s_axi_rready = (axi_response_delay == 0);
    forever begin
      address_ready = s_axi_arready;
      response_valid = s_axi_rvalid;
      response_data = s_axi_rdata;
      response = s_axi_rresp;
      if (held && (!response_valid || response_data != held_data || response != held_response))
        fail($sformatf("rvalid, rdata or rresp changed while rready was 0 (read of %03h)", address));
      if (response_valid && !s_axi_rready) begin
        held = 1;
        held_data = response_data;
        held_response = response;
      end
      @(posedge clk_cfg_out or negedge rst_core_n);
      if (!rst_core_n) begin
        axi_drop();
        return;
      end
      if (s_axi_rready && response_valid) begin
        if (!address_done)
          fail($sformatf("rvalid before the read address %03h was taken", address));
        if (response != read_response(address))
          fail($sformatf("rresp %b for the read of %03h, expected %b", response, address, read_response(address)));
        if (response == RESPONSE_SLVERR && response_data != 32'h0)
          fail($sformatf("rdata %08h with SLVERR for the read of %03h", response_data, address));
        data = response_data;
        break;
      end
      if (s_axi_arvalid && address_ready) begin
        address_done = 1;
        handshake_time = $realtime;
      end
      @(negedge clk_cfg_out or negedge rst_core_n);
      if (!rst_core_n) begin
        axi_drop();
        return;
      end
      if (address_done)
        s_axi_arvalid = 0;
      if (s_axi_rvalid && !s_axi_rready) begin
        wait_cycles++;
        if (wait_cycles > axi_response_delay)
          s_axi_rready = 1;
      end
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("AXI read of %03h not answered in 64 cycles", address));
        axi_drop();
        return;
      end
    end
    @(negedge clk_cfg_out or negedge rst_core_n);
    s_axi_rready = 0;
    done = 1;
    axi_busy = 0;
  endtask

  // Every access runs in one engine process, so that the bus tasks are not copied into each caller
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    bit immediate;
  } axi_request_t;

  axi_request_t axi_requests [$];
  event axi_request_event;
  event axi_done_event;
  int axi_issued = 0;
  int axi_completed = 0;
  logic [31:0] axi_result_data = '0;
  realtime axi_result_time = 0;
  bit axi_result_done = 0;

  initial begin
    axi_request_t request;
    logic [31:0] data;
    realtime handshake_time;
    bit done;
    forever begin
      while (axi_requests.size() == 0)
        @(axi_request_event);
      request = axi_requests.pop_front();
      if (request.write) begin
        axi_write_bus(request.address, request.data, request.strobe, request.order, request.immediate, done);
        data = '0;
        handshake_time = 0;
      end else begin
        axi_read_bus(request.address, request.immediate, data, handshake_time, done);
      end
      axi_result_data = data;
      axi_result_time = handshake_time;
      axi_result_done = done;
      axi_completed++;
      ->axi_done_event;
    end
  end

  task automatic axi_call(axi_request_t request, output logic [31:0] data, output realtime handshake_time, output bit done);
    int ticket;
    ticket = axi_issued;
    axi_issued++;
    axi_requests.push_back(request);
    ->axi_request_event;
    while (axi_completed <= ticket)
      @(axi_done_event);
    data = axi_result_data;
    handshake_time = axi_result_time;
    done = axi_result_done;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input bit immediate, output bit done);
    axi_request_t request;
    logic [31:0] unused_data;
    realtime unused_time;
    request.write = 1;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    request.immediate = immediate;
    axi_call(request, unused_data, unused_time, done);
  endtask

  task automatic axi_read(input logic [11:0] address, input bit immediate, output logic [31:0] data,
                          output realtime handshake_time, output bit done);
    axi_request_t request;
    request.write = 0;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.order = 0;
    request.immediate = immediate;
    axi_call(request, data, handshake_time, done);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit done;
    axi_write(address, data, 4'hF, 0, 0, done);
  endtask

  // In test mode clk_core and clk_cfg share test_clk edges, so a counter read returns the counter that the
  // previous read addressed; read counters twice there
  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    realtime handshake_time;
    bit done;
    if (test_mode && address >= REG_CH_BEATS)
      axi_read(address, 0, data, handshake_time, done);
    axi_read(address, 0, data, handshake_time, done);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", name, address, value, expected, mask));
  endtask

  // Run configuration
  logic [31:0] config_ctrl = CORE_EN;
  logic [31:0] config_rate = 0;
  logic [31:0] config_bucket = 32'h80;
  logic [31:0] config_setpoint = 32'd12;
  logic        config_setpoint_given = 0;
  logic [31:0] config_gain = LOOP_GAIN_RESET;
  logic [31:0] config_base = LOOP_BASE_RESET;
  logic [31:0] config_override [16];

  task automatic program_registers();
    write_register(REG_RATE, config_rate);
    write_register(REG_BUCKET, config_bucket);
    write_register(REG_LOOP_SETPOINT, config_setpoint);
    write_register(REG_LOOP_GAIN, config_gain);
    write_register(REG_LOOP_BASE, config_base);
    /*verilator unroll_disable*/
    for (int t = 0; t < 16; t++)
      if (config_override[t] != 0)
        write_register(REG_OVERRIDE + 12'(4 * t), config_override[t]);
    write_register(REG_CTRL, config_ctrl);
    depth_exact = (config_ctrl & LOOP_EN) == 0;
    depth_base = int'(config_base[3:0]);
    /*verilator unroll_disable*/
    for (int t = 0; t < 16; t++) begin
      override_en[t] = config_override[t][4];
      override_depth[t] = int'(config_override[t][3:0]);
    end
  endtask

  // Cycle counter alignment
  longint cycles_offset = 0;

  task automatic align_cycles();
    logic [31:0] value;
    realtime handshake_time;
    bit done;
    axi_read(REG_CYCLES, 0, value, handshake_time, done);
    cycles_offset = longint'(value) - core_edge_index(handshake_time);
  endtask

  task automatic wait_flush_done(string after);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_register(REG_STATUS, status);
      if (status[2:0] == 3'b000)
        break;
      if ($realtime - start > 5000.0) begin
        fail($sformatf("STATUS flushing bits %b still set 5 us after %s", status[2:0], after));
        break;
      end
      #50;
    end
  endtask

  // Start of every run
  function automatic logic [31:0] loop_setpoint_reset();
    return 32'(16 - 256 / frame_slots);
  endfunction

  task automatic start_run();
    logic [31:0] value;
    fe_run = 0;
    rst_core_n = 0;
    rst_fe_n = 0;
    rst_mac_n = 0;
    core_reset_asserted = 0;
    #50;
    checks_on = 1;
    rst_fe_n = 1;
    rst_mac_n = 1;
    #3.1;
    rst_core_n = 1;
    core_reset_released = $realtime;
    cfg_edges_after_release = 0;
    read_register(REG_ID, value);
    if (value != 32'h41434D50)
      fail($sformatf("ID reads %08h", value));
    read_register(REG_CONFIG, value);
    frame_slots = int'(value[7:0]);
    if (frame_slots == 0)
      frame_slots = 256;
    slot_bits = 128 * int'(value[15:8]);
    if (value[23:16] != 8'd16 || frame_slots * int'(value[15:8]) != 1024
        || !(frame_slots == 32 || frame_slots == 64 || frame_slots == 128))
      fail($sformatf("CONFIG reads %08h", value));
    note($sformatf("%0d frame slots of %0d bits", frame_slots, slot_bits));
    if (!config_setpoint_given)
      config_setpoint = loop_setpoint_reset();
    program_registers();
    align_cycles();
  endtask

  // Reset pulses
  task automatic frame_cut();
    frame_buffer.delete();
    frame_payload = -1;
  endtask

  function automatic void forget_previous();
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      previous[c].valid = 0;
  endfunction

  task automatic reset_begin(int which);
    realtime now;
    now = $realtime;
    if (which & RESET_CORE) begin
      core_reset_count++;
      doubt_from.push_back(0);
      doubt_to.push_back(1.0e12);
      /*verilator unroll_disable*/
      for (int i = 0; i < grant_certain.size(); i++)
        grant_certain[i] = 0;
      sequence_restarts.push_back($realtime);
      forget_previous();
    end
    if (which & RESET_MAC) begin
      mac_reset_count++;
      doubt_from.push_back(now - 6000.0);
      doubt_to.push_back(1.0e12);
      /*verilator unroll_disable*/
      for (int i = grant_certain.size() - 1; i >= 0 && grant_accepted[i] > now - 300.0; i--)
        grant_certain[i] = 0;
      if (global_seq_mode == 0)
        global_seq_mode = 1;
      /*verilator unroll_disable*/
      for (int c = 0; c < 16; c++)
        if (channel_seq_mode[c] == 0)
          channel_seq_mode[c] = 1;
      forget_previous();
      frame_cut();
    end
    if (which & RESET_FE) begin
      fe_reset_count++;
      doubt_from.push_back(now - 600.0);
      doubt_to.push_back(1.0e12);
    end
    map_stall_ok_until = 1.0e12;
  endtask

  // Close every open doubt window a little after recovery
  task automatic reset_recovered(real margin);
    /*verilator unroll_disable*/
    for (int i = 0; i < doubt_to.size(); i++)
      if (doubt_to[i] > 1.0e11)
        doubt_to[i] = $realtime + margin;
    map_stall_ok_until = $realtime + 1000.0;
  endtask

  task automatic pulse_reset(int which, real length);
    realtime release_time;
    wait_clear_of_edges();
    reset_begin(which);
    if (which & RESET_CORE) begin
      rst_core_n = 0;
      core_reset_asserted = $realtime;
    end
    if (which & RESET_FE)
      rst_fe_n = 0;
    if (which & RESET_MAC)
      rst_mac_n = 0;
    release_time = $realtime + length;
    #(length);
    wait_clear_of_edges();
    if (which & RESET_CORE) begin
      rst_core_n = 1;
      core_reset_released = $realtime;
      cfg_edges_after_release = 0;
    end
    if (which & RESET_FE)
      rst_fe_n = 1;
    if (which & RESET_MAC)
      rst_mac_n = 1;
  endtask

  function automatic real minimum_length(int which);
    real length;
    length = 0;
    if ((which & RESET_CORE) && 8.0 * core_period > length)
      length = 8.0 * core_period;
    if ((which & RESET_FE) && 2.0 * fe_period > length)
      length = 2.0 * fe_period;
    if ((which & RESET_MAC) && 2.0 * mac_period > length)
      length = 2.0 * mac_period;
    return length;
  endfunction

  // Recovery after a reset, with the accesses of the first cycle already presented
  task automatic recover(int which, string what);
    if (which & RESET_CORE) begin
      program_registers();
      align_cycles();
    end
    wait_flush_done(what);
    reset_recovered((which & RESET_CORE) ? 800.0 : 300.0);
  endtask

  // Core reset with an AXI write, a MAP word and an fe beat presented for the first cycle after it
  task automatic core_reset_with_access(real length);
    bit done;
    int cfg_edges_at_write;
    if (map_queue.size() == 0)
      force_grant(random_range(0, 13), 4);
    pulse_reset(RESET_CORE, length);
    axi_write(REG_CTRL, 32'h0, 4'hF, 0, 1, done);
    cfg_edges_at_write = cfg_edges_after_release;
    if (!done)
      fail("AXI write presented on the first clk_cfg_out edge after rst_core_n was not answered");
    else if (cfg_edges_at_write > 12)
      fail($sformatf("AXI write after rst_core_n answered only after %0d clk_cfg_out edges", cfg_edges_at_write));
    expect_register(REG_RATE, 32'hFFFFFFFF, 32'h0, "RATE after rst_core_n");
    expect_register(REG_LOOP_BASE, 32'hFFFFFFFF, LOOP_BASE_RESET, "LOOP_BASE after rst_core_n");
    expect_register(REG_CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after rst_core_n");
    recover(RESET_CORE, "rst_core_n");
  endtask

  task automatic mac_reset_with_access(real length);
    if (map_queue.size() == 0)
      force_grant(random_range(0, 13), 4);
    pulse_reset(RESET_MAC, length);
    recover(RESET_MAC, "rst_mac_n");
  endtask

  task automatic fe_reset_with_access(real length);
    pulse_reset(RESET_FE, length);
    recover(RESET_FE, "rst_fe_n");
  endtask

  // End of every run: retire every grant, drain, account and check the counters
  task automatic finish_run(bit counters_exact, bit no_loss);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] overflow;
    realtime start;
    int missing;
    int doubtful;
    int unused;
    int total_beats;
    int counted_beats;
    grant_t g;
    int key;

    note("finishing: grants end, uplink drains");
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      policy[c].active = 0;
    up_hold = 0;
    fe_run = 1;
    while (map_queue.size() != 0)
      #20;
    while (time_diff(fe_time, latest_grant_end) < 6)
      @(negedge fe_clock);
    start = $realtime;
    forever begin
      read_register(REG_STATUS, status);
      if (status[2:0] == 0 && int'(status[15:8]) == (frame_slots & 255) && status[24:16] == 0
          && frame_buffer.size() == 0 && $realtime - last_transfer_time > 300.0)
        break;
      if ($realtime - start > 60000.0) begin
        fail($sformatf("uplink did not drain in 60 us (STATUS %08h)", status));
        break;
      end
      #200;
    end
    fe_run = 0;
    #400;

    // Frames that ended their grants
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      check_grant_closed(c);

    // Granted blocks that never arrived
    missing = 0;
    doubtful = 0;
    unused = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < grant_log.size(); i++) begin
      g = grant_log[i];
      if (grant_received[i] == 0)
        unused++;
      /*verilator unroll_disable*/
      for (int k = 0; k < int'(g.length); k++) begin
        key = block_key(g.channel, g.start + 24'(k));
        if (!sent_at.exists(key) || received.exists(key))
          continue;
        if (!grant_certain[i] || in_doubt(sent_at[key]) || sent_at[key] < grant_accepted[i] + block_margin) begin
          doubtful++;
          continue;
        end
        missing++;
        if (missing <= 4)
          note($sformatf("granted block of channel %0d at %06h (sent at %0.1f ns) never arrived", g.channel, g.start + 24'(k), sent_at[key]));
      end
    end
    lost_blocks = missing;
    read_register(REG_INGRESS_OVERFLOW, overflow);
    note($sformatf("%0d frames, %0d blocks, %0d words received; %0d granted blocks missing, %0d excused by resets or late grants; INGRESS_OVERFLOW %0d",
                   frames_received, blocks_received, words_received, missing, doubtful, overflow));
    if (no_loss && (missing != 0 || overflow != 0))
      fail($sformatf("%0d granted blocks lost and INGRESS_OVERFLOW %0d in a run that must lose none", missing, overflow));
    if (missing > int'(overflow))
      fail($sformatf("%0d granted blocks lost but INGRESS_OVERFLOW is only %0d", missing, overflow));
    note($sformatf("block depths 4..12: %0d %0d %0d %0d %0d %0d %0d %0d %0d", depth_count[4], depth_count[5], depth_count[6],
                   depth_count[7], depth_count[8], depth_count[9], depth_count[10], depth_count[11], depth_count[12]));

    // Counters against the scoreboard
    if (counters_exact) begin
      total_beats = 0;
      counted_beats = 0;
      /*verilator unroll_disable*/
      for (int c = 0; c < 16; c++) begin
        logic [31:0] beats;
        logic [31:0] passed;
        logic [31:0] dropped;
        logic [31:0] frames;
        read_register(REG_CH_BEATS + 12'(16 * c), beats);
        read_register(REG_CH_BLOCKS + 12'(16 * c), passed);
        read_register(REG_CH_DROPS + 12'(16 * c), dropped);
        read_register(REG_CH_FRAMES + 12'(16 * c), frames);
        total_beats += beats_sent[c];
        counted_beats += int'(beats);
        if (overflow == 0 && int'(beats) != beats_sent[c])
          fail($sformatf("CH_BEATS[%0d] %0d, %0d beats sent", c, beats, beats_sent[c]));
        if (int'(passed) != channel_blocks[c])
          fail($sformatf("CH_BLOCKS[%0d] %0d, %0d blocks received", c, passed, channel_blocks[c]));
        if (dropped + passed != beats)
          fail($sformatf("CH_DROPS[%0d] %0d + CH_BLOCKS %0d differ from CH_BEATS %0d", c, dropped, passed, beats));
        if (int'(frames) != channel_frames[c])
          fail($sformatf("CH_FRAMES[%0d] %0d, %0d frames received", c, frames, channel_frames[c]));
        read_register(REG_DEPTH + 12'(4 * c), value);
        if (value[26:16] != 0)
          fail($sformatf("DEPTH[%0d] gives fill %0d after the drain", c, value[26:16]));
        if (value[3:0] < 4 || value[3:0] > 12)
          fail($sformatf("DEPTH[%0d] gives depth %0d", c, value[3:0]));
      end
      if (counted_beats + int'(overflow) != total_beats)
        fail($sformatf("CH_BEATS sum %0d + INGRESS_OVERFLOW %0d differ from %0d beats sent", counted_beats, overflow, total_beats));
      if (overflow != 0 && missing != int'(overflow))
        fail($sformatf("INGRESS_OVERFLOW %0d, but %0d granted blocks lost while every beat was granted", overflow, missing));
      expect_register(REG_GRANTS, 32'hFFFFFFFF, 32'(grant_log.size()), "GRANTS");
      expect_register(REG_GRANTS_UNUSED, 32'hFFFFFFFF, 32'(unused), "GRANTS_UNUSED");
      expect_register(REG_FRAMES_DROPPED, 32'hFFFFFFFF, 32'h0, "FRAMES_DROPPED");
      expect_register(REG_UPLINK_WORDS, 32'hFFFFFFFF, 32'(words_received), "UPLINK_WORDS");
      read_register(REG_SLOT_WAIT_CYCLES, value);
      note($sformatf("SLOT_WAIT_CYCLES %0d", value));
    end
    expect_register(REG_STATUS, 32'h01FFFF0F, {7'h0, 9'h0, 8'(frame_slots), 8'h0}, "STATUS after the drain");
  endtask

  task automatic pass_run();
    note($sformatf("AXI_ERR checked on %0d STATUS reads", status_reads_checked));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", error_count);
    $finish;
  endtask

  // Traffic used by several runs
  task automatic default_traffic(int lead);
    grant_policy_t p;
    p = make_policy(2, 12, 0, 6, lead);
    set_all_policies(p);
    start_grants_at(fe_time + 24'd6);
  endtask

  task automatic start_traffic();
    generate_grants();
    while (map_queue.size() != 0)
      #20;
    #(block_margin);
    fe_run = 1;
  endtask

  // Loop trace, one sample of every channel's DEPTH register a microsecond
  realtime loop_on_time = 0;
  realtime trace_time [$];
  real trace_fill [$];
  int trace_depth_min [$];
  int trace_depth_max [$];
  int trace_fill_min [$];
  int trace_fill_max [$];

  task automatic trace_loop_sample(bit show);
    logic [31:0] value;
    int depth_min;
    int depth_max;
    int fill_min;
    int fill_max;
    int depth_sum;
    int fill_sum;
    depth_min = 15;
    depth_max = 0;
    fill_min = 2047;
    fill_max = 0;
    depth_sum = 0;
    fill_sum = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++) begin
      read_register(REG_DEPTH + 12'(4 * c), value);
      depth_sum += int'(value[3:0]);
      fill_sum += int'(value[26:16]);
      if (int'(value[3:0]) < depth_min)
        depth_min = int'(value[3:0]);
      if (int'(value[3:0]) > depth_max)
        depth_max = int'(value[3:0]);
      if (int'(value[26:16]) < fill_min)
        fill_min = int'(value[26:16]);
      if (int'(value[26:16]) > fill_max)
        fill_max = int'(value[26:16]);
    end
    trace_time.push_back($realtime);
    trace_fill.push_back(real'(fill_sum) / 16.0);
    trace_depth_min.push_back(depth_min);
    trace_depth_max.push_back(depth_max);
    trace_fill_min.push_back(fill_min);
    trace_fill_max.push_back(fill_max);
    if (show)
      note($sformatf("loop at %0.1f us: depth %0d to %0d (mean %0.2f), fill %0d to %0d (mean %0.1f) words",
                     ($realtime - loop_on_time) / 1000.0, depth_min, depth_max, real'(depth_sum) / 16.0,
                     fill_min, fill_max, real'(fill_sum) / 16.0));
  endtask

  // Settled from the first sample after which the mean fill stays within half a slot of the set point
  task automatic report_loop_settling(int setpoint);
    int first;
    int depth_min;
    int depth_max;
    int fill_min;
    int fill_max;
    real half_slot;
    half_slot = real'(slot_bits) / 256.0;
    first = trace_time.size();
    /*verilator unroll_disable*/
    for (int k = trace_time.size() - 1; k >= 0; k--) begin
      if (trace_fill[k] > real'(setpoint) + half_slot || trace_fill[k] < real'(setpoint) - half_slot)
        break;
      first = k;
    end
    if (first >= trace_time.size()) begin
      note($sformatf("loop: mean fill never settled within %0.0f words of the set point %0d", half_slot, setpoint));
      return;
    end
    depth_min = 15;
    depth_max = 0;
    fill_min = 2047;
    fill_max = 0;
    /*verilator unroll_disable*/
    for (int k = first; k < trace_time.size(); k++) begin
      if (trace_depth_min[k] < depth_min)
        depth_min = trace_depth_min[k];
      if (trace_depth_max[k] > depth_max)
        depth_max = trace_depth_max[k];
      if (trace_fill_min[k] < fill_min)
        fill_min = trace_fill_min[k];
      if (trace_fill_max[k] > fill_max)
        fill_max = trace_fill_max[k];
    end
    note($sformatf("loop: settled %0.1f us after LOOP_EN (mean fill within %0.0f words of %0d), then depth %0d to %0d, fill %0d to %0d words over %0.1f us",
                   (trace_time[first] - loop_on_time) / 1000.0, half_slot, setpoint, depth_min, depth_max,
                   fill_min, fill_max, (trace_time[trace_time.size() - 1] - trace_time[first]) / 1000.0));
  endtask

  // UPLINK_WAIT_CYCLES polled through the rate window
  realtime wait_poll_time [$];
  logic [31:0] wait_poll_value [$];

  // Framer waiting in every poll interval from 30 ns before t up to t
  function automatic bit framer_waiting_at(realtime t);
    int first;
    int last;
    first = -1;
    last = -1;
    /*verilator unroll_disable*/
    for (int k = 0; k < wait_poll_time.size(); k++) begin
      if (wait_poll_time[k] <= t - 30.0)
        first = k;
      if (wait_poll_time[k] >= t && last < 0)
        last = k;
    end
    if (first < 0 || last < 0 || last - first > 12)
      return 0;
    /*verilator unroll_disable*/
    for (int k = first; k < last; k++)
      if (wait_poll_value[k + 1] == wait_poll_value[k])
        return 0;
    return 1;
  endfunction

  // Workload: every channel granted all the time at 20 Gb/s
  localparam logic [31:0] WORKLOAD_GAIN = 32'h00080140;
  localparam logic [31:0] WORKLOAD_SETPOINT = 32'd32;

  task automatic run_workload();
    grant_policy_t p;
    logic [31:0] wait_before;
    logic [31:0] wait_after;
    logic [31:0] mon_blocks;
    logic [31:0] mon_first;
    logic [31:0] mon_last;
    logic [31:0] value;
    logic [31:0] words_start;
    logic [31:0] words_end;
    logic [31:0] cycles_start;
    logic [31:0] cycles_end;
    realtime handshake_time;
    realtime next_trace;
    bit done;
    int settle_us;
    int header;
    int frame_first [$];
    int start;
    int finish;
    int start_words;
    int finish_words;
    int margin;
    int raw_words;
    longint cycle;
    real window_cycles;
    real cycles_per_block;
    real rate_pct;
    real raw_pct;

    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      sample_level[c] = 9 + c % 6;
    corner_percent = 1;
    config_ctrl = CORE_EN | SHAPE_EN;
    config_rate = 18204;
    config_gain = WORKLOAD_GAIN;
    config_setpoint = WORKLOAD_SETPOINT;
    config_setpoint_given = 1;
    start_run();
    note($sformatf("programmed rate %0.3f Gb/s; model: long grants need %0.2f Gb/s at m = 4, %0.2f at m = 5, %0.2f at m = 6",
                   programmed_rate_bps(18204) / 1.0e9, full_grant_rate_bps(4, slot_bits) / 1.0e9,
                   full_grant_rate_bps(5, slot_bits) / 1.0e9, full_grant_rate_bps(6, slot_bits) / 1.0e9));
    note($sformatf("loop gains KP %0d KI %0d SHIFT %0d, set point %0d words", config_gain[7:0], config_gain[15:8],
                   config_gain[20:16], config_setpoint));
    fe_time = 24'(random_next());
    p = make_policy(32, 160, 0, 0, 24);
    p.type_max = 3;
    set_all_policies(p);
    start_grants_at(fe_time + 24'd2);
    start_traffic();
    note("traffic on all 16 channels, fe_valid every cycle");

    // Enable the loop once the full bucket has drained, because the integrator winds up while the uplink runs unmetered
    read_register(REG_UPLINK_WAIT_CYCLES, wait_before);
    forever begin
      #500;
      read_register(REG_UPLINK_WAIT_CYCLES, wait_after);
      if (wait_after != wait_before)
        break;
      wait_before = wait_after;
      if (fe_rounds > 400) begin
        fail("token bucket never drained");
        break;
      end
    end
    config_ctrl = CORE_EN | LOOP_EN | SHAPE_EN;
    write_register(REG_CTRL, config_ctrl);
    depth_exact = 0;
    loop_on_time = $realtime;
    note("bucket drained, rate loop on");

    // Trace the loop while it settles
    settle_us = 16;
    void'($value$plusargs("settle_us=%d", settle_us));
    next_trace = $realtime;
    while ($realtime - loop_on_time < 1000.0 * real'(settle_us)) begin
      if ($realtime >= next_trace) begin
        trace_loop_sample(trace_time.size() % 2 == 0);
        next_trace += 1000.0;
      end
      #50;
    end
    grant_end_on = 1;
    grant_end_time = fe_time + 24'd400;
    record_transfers = 1;

    // Start the monitor while the framer waits for tokens, so that the bucket is empty
    read_register(REG_UPLINK_WAIT_CYCLES, wait_before);
    forever begin
      read_register(REG_UPLINK_WAIT_CYCLES, wait_after);
      if (wait_after != wait_before)
        break;
      wait_before = wait_after;
    end
    write_register(REG_CTRL, config_ctrl | MON_EN);
    read_register(REG_UPLINK_WORDS, words_start);
    read_register(REG_CYCLES, cycles_start);
    note($sformatf("framer waiting for tokens, block monitor on (%0d blocks granted before the grants end)",
                   16 * time_diff(grant_end_time, fe_time)));

    // Poll the framer's wait counter until the grants end, with a loop sample each microsecond
    while (time_diff(fe_time, grant_end_time) < 4) begin
      if ($realtime >= next_trace) begin
        trace_loop_sample(trace_time.size() % 2 == 0);
        next_trace += 1000.0;
      end
      axi_read(REG_UPLINK_WAIT_CYCLES, 0, value, handshake_time, done);
      wait_poll_time.push_back(handshake_time);
      wait_poll_value.push_back(value);
    end
    #300;
    read_register(REG_UPLINK_WORDS, words_end);
    read_register(REG_CYCLES, cycles_end);
    note($sformatf("framer: %0d words written over %0d cycles, %0.3f%% of the programmed rate",
                   words_end - words_start, cycles_end - cycles_start,
                   100.0 * real'(words_end - words_start) * 65536.0 / (real'(cycles_end - cycles_start) * real'(config_rate))));
    read_register(REG_MON_BLOCKS, mon_blocks);
    read_register(REG_MON_FIRST, mon_first);
    read_register(REG_MON_LAST, mon_last);
    record_transfers = 0;
    if (mon_blocks < 2000)
      fail($sformatf("MON_BLOCKS %0d, fewer than 2,000", mon_blocks));
    cycles_per_block = real'(mon_last - mon_first) / real'(mon_blocks - 1);
    note($sformatf("MON_BLOCKS %0d MON_FIRST %0d MON_LAST %0d", mon_blocks, mon_first, mon_last));
    report_loop_settling(int'(config_setpoint));

    // Choose the rate window inside the monitor window.
    // It starts at the last word of a frame whose header found the port idle while the framer waited for tokens,
    // and ends at the last word of a frame at least two payload words longer. Port time lags write time by the
    // frame's own send time plus the crossing, which varies by up to one clk_mac cycle, so the two extra words
    // make the end lag the start by more than two clk_core cycles, and the empty bucket at the start then bounds
    // the transfers after the start word by the programmed rate over the window.
    header = -1;
    raw_words = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < transfer_cycle.size(); i++) begin
      if (i > 0 && transfer_last[i - 1])
        header = i;
      frame_first.push_back(header);
      cycle = transfer_cycle[i] + cycles_offset;
      if (cycle >= longint'(mon_first) && cycle <= longint'(mon_last))
        raw_words++;
    end
    raw_pct = 100.0 * real'(raw_words) * 65536.0 / (real'(mon_last - mon_first) * real'(config_rate));
    start = -1;
    finish = -1;
    margin = 1000;
    /*verilator unroll_disable*/
    for (int i = 0; i < transfer_cycle.size(); i++) begin
      int h;
      h = frame_first[i];
      cycle = transfer_cycle[i] + cycles_offset;
      if (!transfer_last[i] || h < 0 || cycle < longint'(mon_first) || !transfer_after_idle[h])
        continue;
      if (transfer_time[i] - transfer_time[h] > real'(i - h) * mac_period + 0.01)
        continue;
      if (!framer_waiting_at(transfer_time[h]))
        continue;
      start_words = i - h;
      /*verilator unroll_disable*/
      for (int e = transfer_cycle.size() - 1; e > i; e--) begin
        cycle = transfer_cycle[e] + cycles_offset;
        if (!transfer_last[e] || cycle > longint'(mon_last) || frame_first[e] <= i)
          continue;
        finish_words = e - frame_first[e];
        window_cycles = (transfer_time[e] - transfer_time[i]) / core_period;
        if (window_cycles < 2000.0 * cycles_per_block)
          break;
        if (finish_words >= start_words + 2 && finish_words - start_words < margin
            && (transfer_after_idle[frame_first[e]] || finish_words - start_words < margin - 1)) begin
          start = i;
          finish = e;
          margin = finish_words - start_words;
        end
      end
    end
    if (start < 0) begin
      fail("no rate window of 2,000 blocks from an idle-port frame while the framer waits to a longer frame");
      rate_pct = 0;
    end else begin
      window_cycles = (transfer_time[finish] - transfer_time[start]) / core_period;
      rate_pct = 100.0 * real'(finish - start) * 65536.0 / (window_cycles * real'(config_rate));
      note($sformatf("uplink: %0d words over %0.1f cycles after the last word of a %0d-word frame, up to the last word of a %0d-word frame",
                     finish - start, window_cycles, start - frame_first[start] + 1, finish - frame_first[finish] + 1));
      note($sformatf("uplink: %0d words in the whole monitor window (%0.3f%%)", raw_words, raw_pct));
      if (window_cycles < 2000.0 * cycles_per_block)
        fail($sformatf("rate window of %0.0f cycles is shorter than 2,000 blocks", window_cycles));
    end
    finish_run(1, 0);
    $display("FIGURE core_cycles_per_block %0.4f", cycles_per_block);
    $display("FIGURE uplink_rate_pct %0.3f", rate_pct);
    $display("FIGURE overflow_blocks %0d", lost_blocks);
    if (cycles_per_block > 5.5)
      fail($sformatf("core_cycles_per_block %0.4f above 5.5", cycles_per_block));
    if (rate_pct > 100.0)
      fail($sformatf("uplink_rate_pct %0.3f above 100", rate_pct));
    if (lost_blocks != 0)
      fail($sformatf("overflow_blocks %0d", lost_blocks));
  endtask

  // Backlog: the core enabled on a full ingress FIFO
  task automatic run_backlog();
    grant_policy_t p;
    logic [31:0] mon_blocks;
    logic [31:0] mon_first;
    logic [31:0] mon_last;
    logic [31:0] overflow;
    realtime start;
    real interval;
    logic [23:0] first_time;

    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      sample_level[c] = random_range(4, 16);
    config_ctrl = 0;
    start_run();
    fe_time = 24'(random_next());
    first_time = fe_time;
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++) begin
      push_grant(c, first_time, 4);
      push_grant(c, first_time + 24'd4, 5);
      grant_next[c] = first_time + 24'd9;
    end
    while (map_queue.size() != 0)
      #20;
    #(block_margin);

    // Fill the ingress FIFO with 64 granted beats
    fe_run = 1;
    wait_rounds(4);
    fe_run = 0;
    #100;
    note("64 beats stored with CORE_EN 0, core and monitor enabled");
    write_register(REG_CTRL, CORE_EN | MON_EN);
    start = $realtime;
    forever begin
      read_register(REG_MON_BLOCKS, mon_blocks);
      if (mon_blocks >= 64 || $realtime - start > 2000.0)
        break;
    end
    read_register(REG_MON_FIRST, mon_first);
    read_register(REG_MON_LAST, mon_last);
    if (mon_blocks != 64)
      fail($sformatf("MON_BLOCKS %0d after the backlog of 64 beats", mon_blocks));
    interval = real'(mon_last - mon_first) / 63.0;
    note($sformatf("MON_BLOCKS %0d MON_FIRST %0d MON_LAST %0d", mon_blocks, mon_first, mon_last));

    // Overfill the FIFO: beats beyond its 64 entries are dropped and counted
    write_register(REG_CTRL, 32'h0);
    fe_run = 1;
    wait_rounds(5);
    fe_run = 0;
    #100;
    read_register(REG_INGRESS_OVERFLOW, overflow);
    note($sformatf("80 beats sent to a stopped core: INGRESS_OVERFLOW %0d", overflow));
    if (overflow < 14 || overflow > 16)
      fail($sformatf("INGRESS_OVERFLOW %0d after 80 beats into a 64-beat FIFO", overflow));
    write_register(REG_CTRL, CORE_EN);
    #500;
    p = make_policy(1, 6, 0, 4, 12);
    set_all_policies(p);
    start_grants_at(fe_time + 24'd8);
    generate_grants();
    finish_run(1, 0);
    check_fill_each_channel();
    check_integral_limits();
    $display("FIGURE accept_interval_cycles %0.4f", interval);
    if (interval > 4.0)
      fail($sformatf("accept_interval_cycles %0.4f above 4", interval));
  endtask

  // Release one channel's frame at a time, so that each channel's release is the last one before its
  // fill is read; with every slot free, no channel holds space and every DEPTH[c] fill reads 0
  task automatic check_fill_each_channel();
    logic [31:0] status;
    logic [31:0] value;
    realtime start;
    int frames_before;
    int nonzero;
    nonzero = 0;
    fe_run = 1;
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++) begin
      frames_before = channel_frames[c];
      force_grant(c, 3);
      while (time_diff(fe_time, grant_next[c]) < 2)
        @(negedge fe_clock);
      start = $realtime;
      forever begin
        read_register(REG_STATUS, status);
        if (channel_frames[c] > frames_before && int'(status[15:8]) == (frame_slots & 255) && frame_buffer.size() == 0)
          break;
        if ($realtime - start > 5000.0) begin
          fail($sformatf("frame of the 3-block grant on channel %0d not released in 5 us (STATUS %08h)", c, status));
          break;
        end
      end
      #50;
      /*verilator unroll_disable*/
      for (int d = 0; d < 16; d++) begin
        read_register(REG_DEPTH + 12'(4 * d), value);
        if (value[26:16] != 0) begin
          nonzero++;
          fail($sformatf("DEPTH[%0d] gives fill %0d with every slot free, after the release of channel %0d's frame",
                         d, value[26:16], c));
        end
      end
    end
    fe_run = 0;
    if (nonzero == 0)
      note("each channel released last in turn: every DEPTH[c] fill read 0 with every slot free");
  endtask

  // Integrator limits of the rate loop
  // Each step grants the chosen channels one grant each and waits until the uplink has released every slot, so
  // that no fill changes while the loop registers are written. Idle front-end cycles between beats keep the
  // uplink ahead of blocks of depth 12.
  task automatic loop_frames(logic [15:0] channels, int blocks, int space);
    logic [31:0] status;
    realtime start;
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      if (channels[c])
        force_grant(c, blocks);
    while (map_queue.size() != 0)
      #20;
    #(block_margin);
    fe_space = space;
    fe_run = 1;
    while (time_diff(fe_time, latest_grant_end) < 6)
      @(negedge fe_clock);
    start = $realtime;
    forever begin
      read_register(REG_STATUS, status);
      if (status[2:0] == 0 && int'(status[15:8]) == (frame_slots & 255) && frame_buffer.size() == 0
          && $realtime - last_transfer_time > 300.0)
        break;
      if ($realtime - start > 20000.0) begin
        fail($sformatf("slots of the %0d-block grants not released in 20 us (STATUS %08h)", blocks, status));
        break;
      end
      #100;
    end
    fe_run = 0;
    fe_space = 0;
  endtask

  task automatic program_loop(int kp, int ki, int shift, int base, int setpoint);
    write_register(REG_LOOP_GAIN, {11'h0, 5'(shift), 8'(ki), 8'(kp)});
    write_register(REG_LOOP_BASE, 32'(base));
    write_register(REG_LOOP_SETPOINT, 32'(setpoint));
  endtask

  // Depths that the loop equation gives for an integrator anywhere from low to high, with a zero error
  task automatic expect_integral_depth(int channel, int low, int high, int ki, int shift, int base, string what);
    logic [31:0] value;
    loop_state_t state;
    loop_state_t low_end;
    loop_state_t high_end;
    int depth;
    state.depth = 0;
    state.integral = low;
    low_end = loop_update(state, 0, 0, 0, ki, shift, base, 1);
    state.integral = high;
    high_end = loop_update(state, 0, 0, 0, ki, shift, base, 1);
    read_register(REG_DEPTH + 12'(4 * channel), value);
    depth = int'(value[3:0]);
    if (depth < high_end.depth || depth > low_end.depth)
      fail($sformatf("DEPTH[%0d] gives depth %0d after %s, the integrator held at its limit gives %0d to %0d",
                     channel, depth, what, high_end.depth, low_end.depth));
    else if (channel < 2)
      note($sformatf("DEPTH[%0d] gives depth %0d after %s (%0d to %0d expected)", channel, depth, what,
                     high_end.depth, low_end.depth));
  endtask

  // Low-limit hold of the held channels at I = 0 while the others wind down and then climb from -32,768
  // LOOP_BASE 3 puts I = 0 past the low limit, and SHIFT 13 leaves the high limit out of reach. The updates of
  // the climbing channels must not clear the low flags of the held ones.
  task automatic check_low_hold(logic [15:0] held);
    int frame_words;
    int frame_sum;
    int shift;
    int errors_before;

    // Wind the other channels down to -32,768
    write_register(REG_CTRL, CORE_EN);
    program_loop(0, 1, 13, 3, 2047);
    write_register(REG_CTRL, CORE_EN | LOOP_EN);
    loop_frames(~held, 24, 1);

    // Raise every fill over a set point of 0 together
    write_register(REG_LOOP_SETPOINT, 32'h0);
    loop_frames(16'hFFFF, 64, 1);

    // Read the held channels through a shift beyond the sum of a 3-block frame's fills
    // Each of the frame's word writes and its close adds at most W words to I, and only while its low flag is 0.
    frame_words = (3 * block_bits(DEPTH_MAX) + 127) / 128;
    frame_sum = (frame_words + 1) * (slot_bits / 128);
    shift = 0;
    while ((1 << shift) <= frame_sum)
      shift++;
    program_loop(0, 1, shift, 12, 0);
    loop_frames(held, 3, 1);
    errors_before = error_count;
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      if (held[c])
        expect_integral_depth(c, 0, frame_sum, 1, shift, 12, "a hold at the low limit beside other channels' updates");
    if (error_count == errors_before)
      note($sformatf("integrators of channels %04h held at the low limit beside channels under it, read through SHIFT %0d",
                     held, shift));
  endtask

  task automatic check_integral_limits();
    int setpoint_high;
    int high_floor;
    int errors_before;
    setpoint_high = 2047;

    // Wind every channel down with the fill far under the set point
    // KI 1 and SHIFT 0 put the high limit at I = -5. The update that crosses it and the five behind it in the
    // pipeline integrate before its flag is written, so I ends no lower than -4 - 6 x 2,047.
    write_register(REG_CTRL, CORE_EN);
    program_loop(0, 1, 0, 8, setpoint_high);
    write_register(REG_CTRL, CORE_EN | LOOP_EN);
    depth_exact = 0;
    loop_frames(16'hFFFF, 24, 1);
    high_floor = -4 - 6 * setpoint_high;

    // Read every integrator through SHIFT 12 after a 3-block frame above a set point of 0
    program_loop(0, 1, 12, 4, 0);
    loop_frames(16'hFFFF, 3, 1);
    errors_before = error_count;
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      expect_integral_depth(c, high_floor, 0, 1, 12, 4, "a wind-down against the high limit");
    if (error_count == errors_before)
      note("integrators held at the high limit on every channel");

    // Hold the even and then the odd channels at their low limit
    // The front end sends the channels in turn, so the update before a held channel's own is mostly that of
    // the channel before it, and that one must be a climbing channel for a flag written across channels to show.
    check_low_hold(16'h5555);
    check_low_hold(16'hAAAA);

    // Restore the run's own control
    write_register(REG_CTRL, config_ctrl);
    depth_exact = (config_ctrl & LOOP_EN) == 0;
  endtask

  // Loop direction against the held space that DEPTH[c] reports.
  // Four reads with one fill span more than the update latency with every channel queued, so the depth read last
  // follows that fill, and the margin of one slot covers a slot closed and another released between two reads.
  int direction_above = 0;
  int direction_below = 0;
  int direction_against = 0;

  // Depths held to the loop equation, with KI 0, where the four reads agree in fill and depth
  // With no integral gain the depth is the model's function of the last fill alone. A read of fill 0 is left out:
  // a channel whose fill has not changed since LOOP_EN still holds LOOP_BASE there.
  int equation_reads = 0;
  int equation_inside = 0;
  int equation_wrong = 0;

  task automatic check_loop_direction(int rounds);
    logic [31:0] value [4];
    longint target;
    int fill;
    int depth;
    int margin;
    int setpoint;
    int base;
    bit steady;
    bit same;
    loop_state_t state;
    loop_state_t expected;
    target = fe_rounds + rounds;
    margin = slot_bits / 128;
    setpoint = int'(config_setpoint[10:0]);
    base = int'(config_base[3:0]);
    state.integral = 0;
    state.depth = 0;
    while (fe_rounds < target) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < 16 && fe_rounds < target; c++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++)
          read_register(REG_DEPTH + 12'(4 * c), value[k]);
        steady = value[0][26:16] == value[1][26:16] && value[1][26:16] == value[2][26:16]
                 && value[2][26:16] == value[3][26:16];
        fill = int'(value[3][26:16]);
        depth = int'(value[3][3:0]);
        if (!steady)
          continue;
        same = value[0] == value[1] && value[1] == value[2] && value[2] == value[3];
        if (same && fill != 0 && config_gain[15:8] == 8'd0) begin
          expected = loop_update(state, fill, setpoint, int'(config_gain[7:0]), 0, int'(config_gain[20:16]), base, 1);
          equation_reads++;
          if (expected.depth > DEPTH_MIN && expected.depth < DEPTH_MAX)
            equation_inside++;
          if (depth != expected.depth) begin
            equation_wrong++;
            fail($sformatf("DEPTH[%0d] gives depth %0d with fill %0d, the loop equation gives %0d (KP %0d, SHIFT %0d, set point %0d, LOOP_BASE %0d)",
                           c, depth, fill, expected.depth, config_gain[7:0], config_gain[20:16], setpoint, base));
          end
        end
        if (fill > setpoint + margin) begin
          direction_above++;
          if (depth > base) begin
            direction_against++;
            fail($sformatf("DEPTH[%0d] gives depth %0d above LOOP_BASE %0d with fill %0d, over the set point %0d",
                           c, depth, base, fill, setpoint));
          end
        end else if (fill < setpoint - margin) begin
          direction_below++;
          if (depth < base) begin
            direction_against++;
            fail($sformatf("DEPTH[%0d] gives depth %0d below LOOP_BASE %0d with fill %0d, under the set point %0d",
                           c, depth, base, fill, setpoint));
          end
        end
      end
    end
  endtask

  // Random grants and gaps
  task automatic run_grants();
    grant_policy_t p;
    grant_t long_grant;
    int long_sent;
    int gain_field;
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      sample_level[c] = random_range(1, 16);
    corner_percent = 8;
    // Run the loop without integral gain, so that its direction follows the fill alone
    config_ctrl = CORE_EN | LOOP_EN;
    config_gain = 32'h00060010;
    // Another KP and SHIFT from plusargs, so that a second run holds more rows of the KP multiplier to the loop equation
    if ($value$plusargs("loop_kp=%d", gain_field))
      config_gain[7:0] = 8'(gain_field);
    if ($value$plusargs("loop_shift=%d", gain_field))
      config_gain[20:16] = 5'(gain_field);
    config_base = 6;
    config_setpoint = 32'h20;
    config_setpoint_given = 1;
    config_override[3] = 32'h1C;
    config_override[5] = 32'h12;
    config_override[9] = 32'h1F;
    config_override[11] = 32'h07;
    start_run();
    fe_time = 24'hFFFFC0;
    map_gap_percent = 20;
    up_ready_percent = 90;
    map_stall_limit = 64;

    // Long grant beside 2-block bursts
    policy[0] = make_policy(290, 290, 400, 400, 8);
    policy[0].type_min = 1;
    policy[0].type_max = 1;
    /*verilator unroll_disable*/
    for (int c = 2; c < 14; c++) begin
      policy[c] = make_policy(2, 2, 1, 4, 12);
      policy[c].skip_last_percent = 10;
    end

    // Channel 1 far ahead of the others
    policy[1] = make_policy(2, 2, 2, 6, 120);
    policy[1].type_min = 2;
    policy[1].type_max = 3;

    // Random lengths, length 0 and lost first, middle and last beats
    policy[14] = make_policy(1, 40, 0, 10, 16);
    policy[14].skip_last_percent = 30;
    policy[14].skip_first_percent = 15;
    policy[14].skip_middle_percent = 15;
    policy[14].zero_percent = 8;

    // Grants of a channel that sends no beats
    policy[15] = make_policy(1, 1, 0, 0, 6);
    fe_silent[15] = 1;
    start_grants_at(fe_time + 24'd2);

    // Open channel 0 with a grant of 4,890 blocks that started 4,600 blocks ago, across the wrap of the block time
    push_grant(0, fe_time + 24'd2 - 24'd4600, 4890);
    grant_next[0] = fe_time + 24'd2 + 24'd290 + 24'd400;
    start_traffic();
    note("long grant on channel 0, 2-block bursts, channel 1 far ahead, channel 15 silent");
    check_loop_direction(150);
    note($sformatf("%0d grants accepted, %0d frames received", grant_log.size(), frames_received));
    up_ready_percent = 60;
    check_loop_direction(150);
    note($sformatf("%0d grants accepted, %0d frames received, longest MAP stall %0d cycles",
                   grant_log.size(), frames_received, map_longest_stall));
    note($sformatf("loop direction: %0d steady reads above the set point by a slot, %0d below, %0d against LOOP_BASE %0d",
                   direction_above, direction_below, direction_against, config_base));
    if (direction_above == 0 || direction_below == 0)
      fail("loop direction not exercised on both sides of the set point");
    note($sformatf("loop equation: %0d steady reads judged, %0d of them at a depth inside 4 to 12, %0d wrong",
                   equation_reads, equation_inside, equation_wrong));
    if (equation_inside == 0)
      fail("loop equation not exercised at a depth inside 4 to 12");
    finish_run(1, 1);

    // Count the blocks sent inside the long grant, all of which must have arrived
    if (grant_index[0].size() == 0 || grant_log[grant_index[0][0]].length != 16'd4890) begin
      fail("the grant of 4,890 blocks on channel 0 was not taken first");
    end else begin
      long_grant = grant_log[grant_index[0][0]];
      long_sent = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < 4890; k++)
        if (sent_at.exists(block_key(0, long_grant.start + 24'(k))))
          long_sent++;
      note($sformatf("grant of 4,890 blocks from %06h: %0d blocks sent, %0d arrived", long_grant.start, long_sent,
                     grant_received[grant_index[0][0]]));
      if (long_sent == 0 || grant_received[grant_index[0][0]] != long_sent)
        fail("blocks sent inside the grant of 4,890 blocks went missing");
    end
  endtask

  // MAP backpressure and the uplink held for 10 us
  logic [31:0] status_seen = '0;
  int pool_checks = 0;

  task automatic check_pool_full_on_stall();
    logic [31:0] status;
    realtime handshake_time;
    bit done;
    int stall_at_read;
    forever begin
      while (map_stall_cycles != 16 && pool_check_on)
        @(posedge mac_clock);
      if (!pool_check_on)
        break;
      axi_read(REG_STATUS, 0, status, handshake_time, done);
      stall_at_read = map_stall_cycles;
      repeat (12)
        @(posedge mac_clock);
      if (done && map_stall_cycles >= stall_at_read + 12) begin
        pool_checks++;
        if (!status[3] || status[24:16] != 9'd256)
          fail($sformatf("map_ready held low while STATUS shows %0d grant entries in use, pool full %b",
                         status[24:16], status[3]));
      end
      while (map_stall_cycles >= 16)
        @(posedge mac_clock);
    end
  endtask

  task automatic run_backpressure();
    grant_policy_t p;
    logic [31:0] overflow;
    logic [31:0] slot_wait;
    logic [31:0] status;
    realtime start;
    for (int c = 0; c < 16; c++)
      sample_level[c] = random_range(8, 14);
    config_ctrl = CORE_EN;
    config_base = 5;
    start_run();
    fe_time = 24'(random_next());

    // Uplink held 10 us under full grant
    p = make_policy(32, 64, 0, 0, 16);
    set_all_policies(p);
    start_grants_at(fe_time + 24'd2);
    start_traffic();
    up_ready_percent = 80;
    wait_rounds(24);
    note("uplink held for 10 us");
    up_hold = 1;
    #10000;
    read_register(REG_INGRESS_OVERFLOW, overflow);
    read_register(REG_SLOT_WAIT_CYCLES, slot_wait);
    note($sformatf("uplink released: INGRESS_OVERFLOW %0d SLOT_WAIT_CYCLES %0d", overflow, slot_wait));
    if (overflow == 0 || slot_wait == 0)
      fail("holding the uplink for 10 us neither stalled the packer nor filled the ingress FIFO");
    up_hold = 0;
    up_ready_percent = 100;

    // Keep every beat granted until the ingress FIFO stops overflowing, then let the backlog drain
    forever begin
      #500;
      read_register(REG_INGRESS_OVERFLOW, slot_wait);
      if (slot_wait == overflow)
        break;
      overflow = slot_wait;
    end
    note($sformatf("ingress FIFO no longer overflows: INGRESS_OVERFLOW %0d", overflow));
    grant_end_on = 1;
    grant_end_time = fe_time + 24'd2;
    start = $realtime;
    forever begin
      #500;
      read_register(REG_STATUS, status);
      if (int'(status[15:8]) >= frame_slots - 16 || $realtime - start > 20000.0)
        break;
    end
    note($sformatf("backlog drained to %0d free slots", status[15:8]));

    // Short grants far ahead: the pool fills and map_ready falls
    grant_end_on = 0;
    p = make_policy(1, 6, 0, 6, 140);
    set_all_policies(p);
    start_grants_at((time_diff(latest_grant_end, fe_time) > 0) ? latest_grant_end + 24'd2 : fe_time + 24'd4);
    map_gap_percent = 10;
    block_margin = 1000;
    pool_check_on = 1;
    fork
      check_pool_full_on_stall();
    join_none
    wait_rounds(160);
    pool_check_on = 0;
    note($sformatf("MAP backpressure: %0d grants accepted, longest stall %0d clk_mac cycles, %0d pool-full checks",
                   grant_log.size(), map_longest_stall, pool_checks));
    if (map_longest_stall < 16 || pool_checks == 0)
      fail("MAP stream never held back by a full grant pool");
    finish_run(1, 0);
  endtask

  // Each reset alone in mid-traffic
  task automatic wait_frame_half_sent();
    realtime start;
    start = $realtime;
    while (!(frame_payload > 2 && frame_buffer.size() >= 2 && frame_buffer.size() <= frame_payload - 1)) begin
      @(negedge mac_clock);
      if ($realtime - start > 5000.0) begin
        fail("no frame in progress on the uplink");
        break;
      end
    end
  endtask

  task automatic reset_traffic_setup();
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      sample_level[c] = random_range(6, 16);
    config_ctrl = CORE_EN | LOOP_EN;
    start_run();
    fe_time = 24'(random_next());
    default_traffic(16);
    start_traffic();
    map_gap_percent = 10;
    map_stall_limit = 200;
  endtask

  task automatic fe_reset_pulses();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      #(real'(random_range(0, 4000)) / 100.0);
      note($sformatf("rst_fe_n for %0.3f ns while the fe side writes", minimum_length(RESET_FE)));
      fe_reset_with_access(minimum_length(RESET_FE));
      wait_rounds(20);
    end
  endtask

  task automatic mac_reset_pulses();
    logic [31:0] dropped;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      up_ready_percent = (i % 2) ? 70 : 100;
      wait_frame_half_sent();
      note($sformatf("rst_mac_n for %0.3f ns with a frame half sent", minimum_length(RESET_MAC)));
      mac_reset_with_access(minimum_length(RESET_MAC));
      wait_rounds(20);
    end
    read_register(REG_FRAMES_DROPPED, dropped);
    note($sformatf("FRAMES_DROPPED %0d after 4 MAC resets", dropped));
  endtask

  task automatic core_reset_pulses();
    int frames_before;
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      wait_frame_half_sent();
      frames_before = frames_received;
      note($sformatf("rst_core_n for %0.3f ns with a frame half sent", minimum_length(RESET_CORE)));
      core_reset_with_access(minimum_length(RESET_CORE));
      if (frames_received == frames_before)
        fail("frame in progress at rst_core_n was not finished");
      wait_rounds(20);
    end
  endtask

  task automatic run_reset_fe();
    reset_traffic_setup();
    wait_rounds(30);
    fe_reset_pulses();
    wait_rounds(20);
    finish_run(0, 1);
  endtask

  task automatic run_reset_mac();
    reset_traffic_setup();
    up_ready_percent = 100;
    wait_rounds(30);
    mac_reset_pulses();
    wait_rounds(20);
    finish_run(0, 1);
  endtask

  task automatic run_reset_core();
    reset_traffic_setup();
    wait_rounds(30);
    core_reset_pulses();
    wait_rounds(20);
    finish_run(0, 1);
  endtask

  // The three resets above in turn, in one stream of traffic
  task automatic run_reset_each();
    reset_traffic_setup();
    wait_rounds(30);
    fe_reset_pulses();
    up_ready_percent = 100;
    wait_rounds(10);
    mac_reset_pulses();
    up_ready_percent = 100;
    wait_rounds(10);
    core_reset_pulses();
    wait_rounds(20);
    finish_run(0, 1);
  endtask

  // All resets together from a random state
  task automatic run_reset_all();
    realtime offset [3];
    real length [3];
    int which [3];
    bit done;
    int frames_before;
    reset_traffic_setup();
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      up_ready_percent = random_range(40, 100);
      map_gap_percent = random_range(0, 60);
      wait_rounds(random_range(8, 40));
      #(real'(random_range(0, 5000)) / 1000.0);
      which[0] = RESET_CORE;
      which[1] = RESET_FE;
      which[2] = RESET_MAC;
      /*verilator unroll_disable*/
      for (int r = 0; r < 3; r++) begin
        offset[r] = real'(random_range(0, 20000)) / 1000.0;
        length[r] = minimum_length(which[r]) * (1.0 + real'(random_range(0, 200)) / 100.0);
      end
      if (map_queue.size() == 0)
        force_grant(random_range(0, 13), 4);
      note($sformatf("all resets: core +%0.2f ns for %0.2f, fe +%0.2f for %0.2f, mac +%0.2f for %0.2f",
                     offset[0], length[0], offset[1], length[1], offset[2], length[2]));
      fork
        begin
          #(offset[0]);
          pulse_reset(RESET_CORE, length[0]);
        end
        begin
          #(offset[1]);
          pulse_reset(RESET_FE, length[1]);
        end
        begin
          #(offset[2]);
          pulse_reset(RESET_MAC, length[2]);
        end
      join
      axi_write(REG_CTRL, 32'h0, 4'hF, 0, 1, done);
      if (!done)
        fail("AXI write after the resets was not answered");
      recover(RESET_CORE | RESET_FE | RESET_MAC, "the overlapping resets");
      up_ready_percent = 100;
      wait_rounds(24);
    end
    finish_run(0, 1);
  endtask

  // Resets at their minimum length in each cycle of a crossing
  int sweep_steps = 10;

  task automatic wait_granted_beat();
    do
      @(posedge fe_clock);
    while (!(fe_valid && find_grant(int'(fe_tag[3:0]), fe_tag[27:4]) >= 0));
  endtask

  task automatic wait_map_accept();
    realtime value_before;
    force_grant(random_range(0, 13), 6);
    value_before = map_last_accept;
    while (map_last_accept == value_before)
      @(posedge mac_clock);
  endtask

  task automatic wait_frame_start();
    do
      @(posedge mac_clock);
    while (!(frame_buffer.size() == 1));
  endtask

  task automatic sweep(int which, int reference, real step, string what);
    real offset;
    /*verilator unroll_disable*/
    for (int k = 0; k < sweep_steps; k++) begin
      offset = real'(k) * step + real'(k % 3) * step / 3.0;
      case (reference)
        0: wait_granted_beat();
        1: wait_map_accept();
        default: wait_frame_start();
      endcase
      #(offset);
      if (which == RESET_CORE) begin
        core_reset_with_access(minimum_length(which));
      end else begin
        if (map_queue.size() == 0)
          force_grant(random_range(0, 13), 4);
        pulse_reset(which, minimum_length(which));
        recover(which, what);
      end
      wait_rounds(6);
    end
    note($sformatf("swept %s over %0d steps of %0.3f ns", what, sweep_steps, step));
  endtask

  task automatic run_reset_sweep();
    reset_traffic_setup();
    wait_rounds(20);
    sweep(RESET_FE, 0, core_period, "rst_fe_n after an fe beat");
    sweep(RESET_MAC, 1, core_period, "rst_mac_n after a MAP word");
    sweep(RESET_MAC, 2, mac_period, "rst_mac_n after a frame start");
    sweep(RESET_CORE, 0, core_period, "rst_core_n after an fe beat");
    sweep(RESET_CORE, 1, core_period, "rst_core_n after a MAP word");
    sweep(RESET_CORE, 2, mac_period, "rst_core_n after a frame start");
    wait_rounds(20);
    finish_run(0, 1);
  endtask

  // Scoreboard cleared for another case in the same run
  function automatic void clear_scoreboard();
    fe_run = 0;
    fe_skip.delete();
    sent_at.delete();
    map_queue.delete();
    outstanding_end.delete();
    grant_log.delete();
    grant_accepted.delete();
    grant_certain.delete();
    grant_lost.delete();
    grant_received.delete();
    received.delete();
    frame_buffer.delete();
    doubt_from.delete();
    doubt_to.delete();
    sequence_restarts.delete();
    frame_payload = -1;
    frames_received = 0;
    words_received = 0;
    blocks_received = 0;
    lost_blocks = 0;
    global_seq_next = 0;
    global_seq_mode = 2;
    grant_end_on = 0;
    latest_grant_set = 0;
    stale_check_on = 0;
    started_pending = 0;
    segment_start_due = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++) begin
      grant_index[c].delete();
      policy[c].active = 0;
      beats_sent[c] = 0;
      channel_frames[c] = 0;
      channel_blocks[c] = 0;
      channel_seq_next[c] = 0;
      channel_seq_mode[c] = 2;
      previous[c].valid = 0;
      depth_count[c] = 0;
    end
  endfunction

  // All three resets together, then the start of a run, for a further case after a drained one
  task automatic restart_run();
    logic [31:0] value;
    clear_scoreboard();
    wait_clear_of_edges();
    rst_core_n = 0;
    rst_fe_n = 0;
    rst_mac_n = 0;
    core_reset_asserted = $realtime;
    #50;
    wait_clear_of_edges();
    rst_fe_n = 1;
    rst_mac_n = 1;
    #3.1;
    wait_clear_of_edges();
    rst_core_n = 1;
    core_reset_released = $realtime;
    cfg_edges_after_release = 0;
    read_register(REG_ID, value);
    if (value != 32'h41434D50)
      fail($sformatf("ID reads %08h", value));
    program_registers();
    align_cycles();
    wait_flush_done("the restart");
  endtask

  // Full grant with short grants, the loop on from reset
  function automatic int rate_increment(int rate_gbps);
    return int'($floor(real'(rate_gbps) * 1.0e9 * 65536.0 / (64.0 * CORE_HZ)));
  endfunction

  task automatic full_grant_case(int blocks, int rate_gbps, int cycles, bit first, output int overflow_final);
    grant_policy_t p;
    logic [31:0] overflow;
    realtime start;
    string label;
    int polls;
    bit reported;

    label = $sformatf("%0d-block grants at %0d Gb/s", blocks, rate_gbps);
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      sample_level[c] = 9 + c % 6;
    corner_percent = 1;
    config_ctrl = 0;
    config_rate = 32'(rate_increment(rate_gbps));
    if (first)
      start_run();
    else
      restart_run();
    note($sformatf("%s: %0d frame slots, RATE %0d (%0.3f Gb/s), other registers at their reset values; %0.3f words a block at m = 4",
                   label, frame_slots, config_rate, programmed_rate_bps(int'(config_rate)) / 1.0e9,
                   grant_words_per_block(blocks, DEPTH_MIN, slot_bits)));

    // Grants back to back, 30 block times ahead, at most 230 outstanding
    p = make_policy(blocks, blocks, 0, 0, 30);
    set_all_policies(p);
    grant_outstanding_limit = 230;
    start_grants_at(fe_time + 24'd2);
    generate_grants();
    while (map_queue.size() != 0)
      #20;

    // Core, loop, shaper and monitor on together, then a beat on every clk_fe edge
    config_ctrl = CORE_EN | LOOP_EN | SHAPE_EN | MON_EN;
    write_register(REG_CTRL, config_ctrl);
    depth_exact = 0;
    #(block_margin);
    fe_run = 1;
    start = $realtime;

    // Poll INGRESS_OVERFLOW every 10,000 clk_core cycles
    reported = 0;
    overflow = 0;
    polls = (cycles + 9999) / 10000;
    /*verilator unroll_disable*/
    for (int k = 1; k <= polls; k++) begin
      #(start + real'(k) * 10000.0 * core_period - $realtime);
      read_register(REG_INGRESS_OVERFLOW, overflow);
      note($sformatf("%s: INGRESS_OVERFLOW %0d after %0d clk_core cycles, %0d grants outstanding",
                     label, overflow, 10000 * k, grants_outstanding()));
      if (overflow != 0 && !reported) begin
        reported = 1;
        fail($sformatf("%s: INGRESS_OVERFLOW %0d after %0d clk_core cycles of full grant", label, overflow, 10000 * k));
      end
    end
    overflow_final = int'(overflow);
    grant_outstanding_limit = 0;
    finish_run(1, 1);
  endtask

  task automatic run_full_grant();
    int case_blocks [5] = '{4, 8, 12, 3, 6};
    int case_rate [5] = '{20, 20, 20, 25, 25};
    int blocks_list [$];
    int rate_list [$];
    int overflow_list [$];
    int blocks;
    int rate;
    int cycles;
    int overflow;
    bit blocks_given;
    bit rate_given;

    // The five cases, or those that +grant_blocks and +rate_gbps select; a pair outside them runs alone
    cycles = 120000;
    void'($value$plusargs("full_grant_cycles=%d", cycles));
    blocks_given = $value$plusargs("grant_blocks=%d", blocks);
    rate_given = $value$plusargs("rate_gbps=%d", rate);
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++)
      if ((!blocks_given || case_blocks[i] == blocks) && (!rate_given || case_rate[i] == rate)) begin
        blocks_list.push_back(case_blocks[i]);
        rate_list.push_back(case_rate[i]);
      end
    if (blocks_list.size() == 0) begin
      blocks_list.push_back(blocks_given ? blocks : 4);
      rate_list.push_back(rate_given ? rate : 20);
    end
    finish_on_failure = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < blocks_list.size(); i++) begin
      full_grant_case(blocks_list[i], rate_list[i], cycles, i == 0, overflow);
      overflow_list.push_back(overflow);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < blocks_list.size(); i++)
      note($sformatf("%0d-block grants at %0d Gb/s: INGRESS_OVERFLOW %0d after %0d clk_core cycles",
                     blocks_list[i], rate_list[i], overflow_list[i], cycles));
  endtask

  // Core reset while the first stored frame waits on the uplink after words_taken of its words
  task automatic core_reset_frame_waiting(int words_taken);
    logic [23:0] first_time;
    logic [31:0] value;
    int stored;
    int written_before;
    realtime start;

    // Four 5-block grants apart on each of channels 0 to 3, stored with up_ready held at 0
    written_before = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++) begin
      read_register(REG_CH_FRAMES + 12'(16 * c), value);
      written_before += int'(value);
    end
    up_hold = 1;
    first_time = fe_time + 24'd8;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++) begin
      /*verilator unroll_disable*/
      for (int g = 0; g < 4; g++)
        push_grant(c, first_time + 24'(8 * g), 5);
    end
    while (map_queue.size() != 0)
      #20;
    while (time_diff(fe_time, first_time + 24'd32) < 4)
      @(negedge fe_clock);
    #2000;
    stored = -written_before;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++) begin
      read_register(REG_CH_FRAMES + 12'(16 * c), value);
      stored += int'(value);
    end
    read_register(REG_STATUS, value);
    stored += frame_slots - int'(value[15:8]);
    note($sformatf("%0d frames stored: %0d in the uplink FIFO, %0d in closed slots", stored,
                   stored - frame_slots + int'(value[15:8]), frame_slots - int'(value[15:8])));
    if (stored != 16)
      fail($sformatf("%0d frames stored with up_ready held at 0, expected 16", stored));

    // Take words_taken words of the first frame, then hold its next word on up_*
    if (words_taken > 0) begin
      up_stop_words = words_taken;
      up_hold = 0;
      start = $realtime;
      while (up_stop_words >= 0 && $realtime - start < 2000.0)
        @(negedge mac_clock);
    end
    repeat (8)
      @(negedge mac_clock);
    if (!up_valid || frame_buffer.size() != words_taken)
      fail($sformatf("up_valid %b with %0d words of the first frame taken, expected 1 with %0d", up_valid,
                     frame_buffer.size(), words_taken));
    started_header = (words_taken > 0) ? frame_buffer[0] : up_data;
    note($sformatf("rst_core_n with %0d words of the first frame taken, up_last %b waiting", words_taken, up_last));

    // Reset, then let the MAC take the rest.
    // Beats stop until CORE_EN is written again, because they would overflow the ingress FIFO meanwhile.
    fe_run = 0;
    stale_check_on = 1;
    stale_grant_limit = grant_log.size();
    started_pending = 1;
    segment_start_due = 1;
    pulse_reset(RESET_CORE, minimum_length(RESET_CORE));
    #300;
    up_hold = 0;
    recover(RESET_CORE, "rst_core_n");
    fe_run = 1;
    start = $realtime;
    while (started_pending && $realtime - start < 5000.0)
      #50;
    if (started_pending)
      fail($sformatf("frame started on up_* with %0d words taken was not finished after rst_core_n", words_taken));
    #3000;

    // One frame on each of two channels opens the new segment
    push_grant(0, fe_time + 24'd8, 5);
    push_grant(1, fe_time + 24'd8, 5);
    start = $realtime;
    while (segment_start_due && $realtime - start < 5000.0)
      #50;
    if (segment_start_due)
      fail("no frame of the new segment after rst_core_n");
    #1500;
    stale_check_on = 0;
  endtask

  // MAC reset with the grant pool full and words waiting in the MAP FIFO
  task automatic mac_reset_pool_full();
    logic [23:0] first_time;
    logic [31:0] status;
    logic [31:0] counted_before;
    logic [31:0] counted_after;
    int taken_before;
    int taken_after;
    int lost_passed;
    int length;
    int c;

    // 330 grant words far ahead, 1 or 2 blocks each, the channels in turn
    fe_run = 0;
    first_time = fe_time + 24'd200;
    start_grants_at(first_time);
    /*verilator unroll_disable*/
    for (int w = 0; w < 330; w++) begin
      c = w % 16;
      length = random_range(1, 2);
      push_grant(c, grant_next[c], length);
      grant_next[c] = grant_next[c] + 24'(length + random_range(0, 1));
    end
    map_gap_percent = 0;
    while (map_stall_cycles < 400)
      @(posedge mac_clock);
    taken_before = grant_log.size();
    read_register(REG_GRANTS, counted_before);
    read_register(REG_STATUS, status);
    note($sformatf("grant pool full: %0d words taken, GRANTS %0d, STATUS entries %0d, pool full %b, map_ready held at 0",
                   taken_before, counted_before, status[24:16], status[3]));
    if (!status[3] || status[24:16] != 9'd256)
      fail($sformatf("STATUS %08h with map_ready held at 0, expected a full pool", status));
    if (int'(counted_before) > taken_before)
      fail($sformatf("GRANTS %0d above the %0d words taken", counted_before, taken_before));

    // Words taken and not counted are lost with the MAP FIFO's flush
    /*verilator unroll_disable*/
    for (int i = int'(counted_before); i < taken_before; i++) begin
      grant_lost[i] = 1;
      grant_certain[i] = 0;
    end
    note($sformatf("rst_mac_n for %0.3f ns: %0d words taken but not counted must be lost", minimum_length(RESET_MAC),
                   taken_before - int'(counted_before)));
    pulse_reset(RESET_MAC, minimum_length(RESET_MAC));
    recover(RESET_MAC, "rst_mac_n");

    // Beats of every channel through every grant
    finish_run(0, 1);
    taken_after = grant_log.size() - taken_before;
    lost_passed = 0;
    /*verilator unroll_disable*/
    for (int i = int'(counted_before); i < taken_before; i++)
      lost_passed += grant_received[i];
    read_register(REG_GRANTS, counted_after);
    note($sformatf("%0d words taken after the reset, GRANTS %0d, %0d blocks passed in the lost words",
                   taken_after, counted_after, lost_passed));
    if (int'(counted_after) != int'(counted_before) + taken_after)
      fail($sformatf("GRANTS %0d at the end, expected %0d counted before rst_mac_n and %0d taken after",
                     counted_after, counted_before, taken_after));
  endtask

  task automatic run_reset_flush();
    int words_taken [4];
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      sample_level[c] = random_range(6, 16);
    finish_on_failure = 0;
    config_ctrl = CORE_EN;
    config_base = 12;
    start_run();
    fe_time = 24'(random_next());
    fe_run = 1;
    words_taken = '{1, 8, 0, 16};
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      core_reset_frame_waiting(words_taken[i]);
    finish_run(0, 1);
    config_base = 8;
    restart_run();
    mac_reset_pool_full();
  endtask

  // Register access
  task automatic check_access(logic [11:0] address, logic [31:0] mask, logic [31:0] reset_value, string name);
    logic [31:0] value;
    expect_register(address, mask, reset_value, {name, " reset value"});
    write_register(address, 32'hFFFFFFFF);
    expect_register(address, 32'hFFFFFFFF, mask, {name, " after writing ones"});
    write_register(address, 32'h0);
    expect_register(address, 32'hFFFFFFFF, 32'h0, {name, " after writing zeros"});
    write_register(address, 32'hA5C3_5A3C);
    expect_register(address, 32'hFFFFFFFF, 32'hA5C3_5A3C & mask, {name, " after writing a pattern"});
    write_register(address, reset_value);
  endtask

  task automatic check_read_only(logic [11:0] address, logic [31:0] mask, string name);
    logic [31:0] value_before;
    logic [31:0] value_after;
    read_register(address, value_before);
    write_register(address, ~value_before);
    read_register(address, value_after);
    if ((value_after & mask) != (value_before & mask))
      fail($sformatf("read-only %s (%03h) changed from %08h to %08h by a write", name, address, value_before, value_after));
  endtask

  // Bits and reset value of each RW register
  function automatic logic [31:0] rw_mask(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word >= REG_OVERRIDE && word < REG_DEPTH)
      return 32'h1F;
    case (word)
      REG_CTRL: return 32'hF;
      REG_RATE: return 32'h1FFFF;
      REG_BUCKET: return 32'hFFFF;
      REG_LOOP_SETPOINT: return 32'h7FF;
      REG_LOOP_GAIN: return 32'h1FFFFF;
      REG_LOOP_BASE: return 32'hF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] rw_reset_value(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_BUCKET: return 32'h80;
      REG_LOOP_SETPOINT: return loop_setpoint_reset();
      REG_LOOP_GAIN: return LOOP_GAIN_RESET;
      REG_LOOP_BASE: return LOOP_BASE_RESET;
      default: return 32'h0;
    endcase
  endfunction

  // A value of its own for each RW register, with bits at 0 under its mask, so that a stray write of ones shows.
  // CTRL keeps LOOP_EN and MON_EN at 0, so that DEPTH and the monitors stay still meanwhile.
  function automatic logic [31:0] rw_pattern(logic [11:0] address);
    if ({address[11:2], 2'b00} == REG_CTRL)
      return SHAPE_EN;
    return (32'hA5C3_5A00 | (32'(address[5:2]) + 32'h1)) & rw_mask(address);
  endfunction

  task automatic restore_reset_values();
    /*verilator unroll_disable*/
    for (int word = 0; word < 1024; word++)
      if (register_writable(12'(4 * word)))
        write_register(12'(4 * word), rw_reset_value(12'(4 * word)));
  endtask

  // Read every word of the map, each answer checked by the bus task
  task automatic read_every_word(output logic [31:0] values [1024]);
    /*verilator unroll_disable*/
    for (int word = 0; word < 1024; word++)
      read_register(12'(4 * word), values[word]);
  endtask

  // Core reset while a write and a read both wait with SLVERR, then a write and a read presented together at once
  task automatic core_reset_with_errors_waiting(logic [11:0] write_address, logic [11:0] read_address,
                                                logic [11:0] next_write, logic [11:0] next_read,
                                                output logic [31:0] read_data);
    int cycles;
    axi_lock();
    @(negedge clk_cfg_out);
    if (!(s_axi_awready && s_axi_wready && s_axi_arready))
      fail("slave not idle before the accesses that wait through rst_core_n");
    s_axi_awvalid = 1;
    s_axi_awaddr = write_address;
    s_axi_wvalid = 1;
    s_axi_wdata = 32'hFFFFFFFF;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1;
    s_axi_araddr = read_address;
    s_axi_bready = 0;
    s_axi_rready = 0;
    @(negedge clk_cfg_out);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    cycles = 0;
    while (!(s_axi_bvalid && s_axi_rvalid) && cycles < 16) begin
      @(negedge clk_cfg_out);
      cycles++;
    end

    // Hold both responses for three cycles
    repeat (3) begin
      if (!s_axi_bvalid || !s_axi_rvalid || s_axi_bresp != RESPONSE_SLVERR || s_axi_rresp != RESPONSE_SLVERR)
        fail($sformatf("waiting responses: bvalid %b bresp %b, rvalid %b rresp %b, expected SLVERR on both",
                       s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp));
      @(negedge clk_cfg_out);
    end
    note($sformatf("rst_core_n with the write to %03h and the read of %03h waiting with SLVERR", write_address, read_address));

    // Assert the reset; the reset monitors check both buses at 00 from its edge
    pulse_reset(RESET_CORE, minimum_length(RESET_CORE));
    axi_drop();
    read_and_write_same_edge(next_write, 32'h0, next_read, 1, read_data);
  endtask

  // AXI error flag
  task automatic expect_axi_error(bit expected, string where);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (((value & STATUS_AXI_ERR) != 0) != expected)
      fail($sformatf("STATUS reads %08h %s, expected AXI_ERR %0d", value, where, expected));
  endtask

  // Present a write and leave its response waiting with bready at 0
  task automatic write_response_waiting(logic [11:0] address);
    bit address_done;
    bit data_done;
    int cycles;
    @(negedge clk_cfg_out);
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = 32'hFFFFFFFF;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 0;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    while (!s_axi_bvalid && cycles < 16) begin
      address_done = address_done || s_axi_awready;
      data_done = data_done || s_axi_wready;
      @(negedge clk_cfg_out);
      if (address_done)
        s_axi_awvalid = 0;
      if (data_done)
        s_axi_wvalid = 0;
      cycles++;
    end
    if (!s_axi_bvalid || s_axi_bresp != write_response(address))
      fail($sformatf("write to %03h left bvalid %b bresp %b waiting", address, s_axi_bvalid, s_axi_bresp));
  endtask

  // Read STATUS while a SLVERR write response waits, and let bready rise so that the write response is
  // taken on the edge that loads the read data
  task automatic write_error_on_status_load(output logic [31:0] status);
    axi_lock();
    write_response_waiting(12'h230);
    repeat (3)
      @(negedge clk_cfg_out);
    if (!s_axi_arready)
      fail("arready low before the STATUS read beside a waiting write response");
    s_axi_arvalid = 1;
    s_axi_araddr = REG_STATUS;
    s_axi_rready = 0;
    @(negedge clk_cfg_out);
    s_axi_arvalid = 0;
    if (s_axi_rvalid || !s_axi_bvalid)
      fail($sformatf("after the STATUS address handshake: rvalid %b bvalid %b, expected 0 and 1", s_axi_rvalid,
                     s_axi_bvalid));
    s_axi_bready = 1;
    @(negedge clk_cfg_out);
    s_axi_bready = 0;
    if (!s_axi_rvalid || s_axi_bvalid)
      fail($sformatf("STATUS data and the write response not on one edge: rvalid %b bvalid %b", s_axi_rvalid,
                     s_axi_bvalid));
    status = s_axi_rdata;
    s_axi_rready = 1;
    @(negedge clk_cfg_out);
    s_axi_rready = 0;
    axi_drop();
  endtask

  // Hold a read response with rready at 0 while a write answered SLVERR is taken, and check that rdata holds
  task automatic write_error_while_read_waits(logic [11:0] read_address, logic [11:0] write_address,
                                              output logic [31:0] data);
    logic [31:0] held;
    int cycles;
    axi_lock();
    @(negedge clk_cfg_out);
    s_axi_arvalid = 1;
    s_axi_araddr = read_address;
    s_axi_rready = 0;
    @(negedge clk_cfg_out);
    s_axi_arvalid = 0;
    @(negedge clk_cfg_out);
    if (!s_axi_rvalid)
      fail($sformatf("read of %03h not answered on the edge after its address", read_address));
    held = s_axi_rdata;
    s_axi_awvalid = 1;
    s_axi_awaddr = write_address;
    s_axi_wvalid = 1;
    s_axi_wdata = 32'hFFFFFFFF;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1;
    cycles = 0;
    repeat (8) begin
      @(negedge clk_cfg_out);
      if (!s_axi_awready)
        s_axi_awvalid = 0;
      if (!s_axi_wready)
        s_axi_wvalid = 0;
      if (!s_axi_rvalid || s_axi_rdata != held)
        fail($sformatf("rdata went from %08h to %08h (rvalid %b) while rready was 0 and a write was answered",
                       held, s_axi_rdata, s_axi_rvalid));
      if (s_axi_bvalid)
        cycles++;
    end
    if (cycles != 1)
      fail($sformatf("write to %03h beside the waiting read: bvalid seen on %0d cycles with bready 1", write_address,
                     cycles));
    s_axi_bready = 0;
    data = s_axi_rdata;
    s_axi_rready = 1;
    @(negedge clk_cfg_out);
    axi_drop();
  endtask

  task automatic check_axi_error();
    logic [31:0] value;
    realtime handshake_time;
    bit done;

    // OKAY responses, prompt and late, leave the flag at 0
    note("AXI_ERR: OKAY responses, SLVERR reads and writes, reads of STATUS");
    read_register(REG_STATUS, value);
    expect_axi_error(0, "on a second read with no SLVERR between");
    write_register(REG_LOOP_SETPOINT, 32'h0AA);
    read_register(REG_LOOP_SETPOINT, value);
    axi_response_delay = 4;
    axi_write(REG_RATE, 32'h5, 4'hF, 0, 0, done);
    axi_read(REG_RATE, 0, value, handshake_time, done);
    axi_response_delay = 0;
    expect_axi_error(0, "after OKAY reads and writes");

    // A refused read and a refused write each set it, and the read that returns it clears it
    axi_read(12'h01C, 0, value, handshake_time, done);
    expect_axi_error(1, "after a refused read");
    expect_axi_error(0, "after the read of STATUS that returned the flag");
    axi_write(12'h230, 32'hFFFFFFFF, 4'hF, 0, 0, done);
    expect_axi_error(1, "after a refused write");
    expect_axi_error(0, "after the read of STATUS that returned the flag");
    axi_write(REG_STATUS, 32'hFFFFFFFF, 4'hF, 0, 0, done);
    expect_axi_error(1, "after a write to STATUS");
    expect_axi_error(0, "after the read of STATUS that returned the flag");

    // While it is set, other reads return their own data and OKAY responses leave it set
    note("AXI_ERR set: CTRL, LOOP_SETPOINT and refused reads return their own data");
    axi_write(12'hFFC, 32'hFFFFFFFF, 4'hF, 0, 0, done);
    write_register(REG_CTRL, SHAPE_EN);
    expect_register(REG_CTRL, 32'hFFFFFFFF, SHAPE_EN, "CTRL with AXI_ERR set");
    expect_register(REG_LOOP_SETPOINT, 32'hFFFFFFFF, 32'h0AA, "LOOP_SETPOINT with AXI_ERR set");
    axi_read(12'h0C0, 0, value, handshake_time, done);
    if (value != 32'h0)
      fail($sformatf("refused read with AXI_ERR set gives %08h", value));
    axi_response_delay = 3;
    axi_read(REG_CTRL, 0, value, handshake_time, done);
    axi_response_delay = 0;
    if (value != SHAPE_EN)
      fail($sformatf("CTRL read with rready late and AXI_ERR set gives %08h", value));
    write_register(REG_CTRL, 32'h0);
    expect_axi_error(1, "after OKAY responses with the flag set");
    expect_axi_error(0, "after the read of STATUS that returned the flag");

    // A response that waits for its ready sets the flag once, on its handshake
    note("AXI_ERR: SLVERR responses held for 5 cycles, STATUS read while a write response waits");
    axi_response_delay = 5;
    axi_read(12'h21C, 0, value, handshake_time, done);
    axi_response_delay = 0;
    expect_axi_error(1, "after a refused read taken 5 cycles late");
    expect_axi_error(0, "after the read of STATUS that returned the flag");
    axi_response_delay = 5;
    axi_write(12'h21C, 32'hFFFFFFFF, 4'h0, 0, 0, done);
    axi_response_delay = 0;
    expect_axi_error(1, "after a refused write taken 5 cycles late");
    expect_axi_error(0, "after the read of STATUS that returned the flag");
    axi_lock();
    write_response_waiting(REG_ID);
    repeat (4)
      @(negedge clk_cfg_out);
    axi_busy = 0;
    expect_axi_error(0, "while a SLVERR write response waits for bready");
    expect_axi_error(0, "on a second read while the write response waits");
    axi_lock();
    @(negedge clk_cfg_out);
    if (!s_axi_bvalid)
      fail("write response stopped waiting with bready at 0");
    s_axi_bready = 1;
    @(negedge clk_cfg_out);
    axi_drop();
    expect_axi_error(1, "after the waiting write response was taken");
    expect_axi_error(0, "after the read of STATUS that returned the flag");

    // A SLVERR response taken on the edge that loads STATUS sets the flag again
    note("AXI_ERR: SLVERR write response taken on the edge that loads STATUS");
    write_error_on_status_load(value);
    if (value & STATUS_AXI_ERR)
      fail($sformatf("STATUS read beside a write response gives %08h, expected AXI_ERR 0", value));
    expect_axi_error(1, "after a SLVERR response on the edge that loaded STATUS");
    expect_axi_error(0, "after the read of STATUS that returned the flag");
    axi_read(12'h030, 0, value, handshake_time, done);
    write_error_on_status_load(value);
    if (!(value & STATUS_AXI_ERR))
      fail($sformatf("STATUS read beside a write response gives %08h, expected AXI_ERR 1", value));
    expect_axi_error(1, "after a SLVERR response on the edge that loaded and cleared STATUS");
    expect_axi_error(0, "after the read of STATUS that returned the flag");

    // rdata holds while a write is answered SLVERR beside a waiting read
    note("AXI_ERR: SLVERR write response taken while a read of CTRL waits");
    write_register(REG_CTRL, SHAPE_EN);
    write_error_while_read_waits(REG_CTRL, 12'h01C, value);
    if (value != SHAPE_EN)
      fail($sformatf("CTRL read beside a SLVERR write gives %08h", value));
    write_error_while_read_waits(REG_LOOP_SETPOINT, REG_CONFIG, value);
    if (value != 32'h0AA)
      fail($sformatf("LOOP_SETPOINT read beside a SLVERR write gives %08h", value));
    write_register(REG_CTRL, 32'h0);
    expect_axi_error(1, "after SLVERR writes beside waiting reads");

    // The core reset clears it
    note("AXI_ERR: set, then rst_core_n");
    axi_read(12'h01C, 0, value, handshake_time, done);
    pulse_reset(RESET_CORE, minimum_length(RESET_CORE));
    expect_axi_error(0, "after rst_core_n");
    recover(RESET_CORE, "rst_core_n with AXI_ERR set");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] read_value;
    logic [31:0] cycles [4];
    realtime handshake [4];
    bit done;
    bit read_done;
    logic [11:0] unmapped [9];
    logic [31:0] words_before [1024];
    logic [31:0] words_after [1024];
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [3:0] partial [6];
    int count;
    logic [31:0] id_value;
    longint edges;
    int fe_before;

    config_ctrl = 0;
    start_run();

    // Idle handshake levels
    @(negedge clk_cfg_out);
    if (!s_axi_awready || !s_axi_wready || !s_axi_arready)
      fail($sformatf("idle slave shows awready %b wready %b arready %b", s_axi_awready, s_axi_wready, s_axi_arready));

    // Reset values of the read-only registers and counters
    expect_register(REG_STATUS, 32'h01FFFF0F, {7'h0, 9'h0, 8'(frame_slots), 8'h0}, "STATUS reset value");
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++) begin
      expect_register(REG_DEPTH + 12'(4 * c), 32'hFFFFFFFF, LOOP_BASE_RESET, $sformatf("DEPTH[%0d] reset value", c));
      expect_register(REG_CH_BEATS + 12'(16 * c), 32'hFFFFFFFF, 0, $sformatf("CH_BEATS[%0d] reset value", c));
      expect_register(REG_CH_BLOCKS + 12'(16 * c), 32'hFFFFFFFF, 0, $sformatf("CH_BLOCKS[%0d] reset value", c));
      expect_register(REG_CH_DROPS + 12'(16 * c), 32'hFFFFFFFF, 0, $sformatf("CH_DROPS[%0d] reset value", c));
      expect_register(REG_CH_FRAMES + 12'(16 * c), 32'hFFFFFFFF, 0, $sformatf("CH_FRAMES[%0d] reset value", c));
    end
    /*verilator unroll_disable*/
    for (logic [11:0] address = REG_INGRESS_OVERFLOW; address <= REG_UPLINK_WAIT_CYCLES; address += 4)
      expect_register(address, 32'hFFFFFFFF, 0, $sformatf("counter %03h reset value", address));
    /*verilator unroll_disable*/
    for (logic [11:0] address = REG_MON_BLOCKS; address <= REG_MON_LAST; address += 4)
      expect_register(address, 32'hFFFFFFFF, 0, $sformatf("monitor %03h with MON_EN 0", address));
    read_register(REG_CYCLES, value);
    if (value == 0)
      fail("CYCLES reads 0 after reset");

    // Read-write registers
    note("reset values and access types");
    check_access(REG_CTRL, 32'h0000000F, 32'h0, "CTRL");
    check_access(REG_RATE, 32'h0001FFFF, 32'h0, "RATE");
    check_access(REG_BUCKET, 32'h0000FFFF, 32'h80, "BUCKET");
    check_access(REG_LOOP_SETPOINT, 32'h000007FF, loop_setpoint_reset(), "LOOP_SETPOINT");
    check_access(REG_LOOP_GAIN, 32'h001FFFFF, LOOP_GAIN_RESET, "LOOP_GAIN");
    check_access(REG_LOOP_BASE, 32'h0000000F, LOOP_BASE_RESET, "LOOP_BASE");
    /*verilator unroll_disable*/
    for (int t = 0; t < 16; t++)
      check_access(REG_OVERRIDE + 12'(4 * t), 32'h0000001F, 32'h0, $sformatf("OVERRIDE[%0d]", t));

    // Read-only registers and unmapped addresses
    check_read_only(REG_ID, 32'hFFFFFFFF, "ID");
    check_read_only(REG_CONFIG, 32'hFFFFFFFF, "CONFIG");
    check_read_only(REG_STATUS, ~STATUS_AXI_ERR, "STATUS");
    check_read_only(REG_DEPTH + 12'h4, 32'hFFFFFFFF, "DEPTH[1]");
    check_read_only(REG_CH_BEATS + 12'h30, 32'hFFFFFFFF, "CH_BEATS[3]");
    check_read_only(REG_GRANTS, 32'hFFFFFFFF, "GRANTS");
    check_read_only(REG_MON_FIRST, 32'hFFFFFFFF, "MON_FIRST");
    read_register(REG_CYCLES, old_value);
    write_register(REG_CYCLES, 32'h0);
    read_register(REG_CYCLES, value);
    if (value <= old_value)
      fail($sformatf("CYCLES went from %0d to %0d across a write", old_value, value));

    // Revision: OKAY with the release's value, a write SLVERR with no effect
    note($sformatf("REVISION reads %08h, a write to it answers SLVERR", REVISION_VALUE));
    expect_register(REG_REVISION, 32'hFFFFFFFF, REVISION_VALUE, "REVISION");
    axi_write(REG_REVISION, ~REVISION_VALUE, 4'hF, 0, 0, done);
    expect_register(REG_REVISION, 32'hFFFFFFFF, REVISION_VALUE, "REVISION after a write of its complement");
    axi_write(REG_REVISION, 32'hFFFFFFFF, 4'b0010, 0, 0, done);
    expect_register(REG_REVISION, 32'hFFFFFFFF, REVISION_VALUE, "REVISION after a write of ones to byte 1");

    check_axi_error();

    unmapped[0] = 12'h030;
    unmapped[1] = 12'h01C;
    unmapped[2] = 12'h02C;
    unmapped[3] = 12'h03C;
    unmapped[4] = 12'h0C0;
    unmapped[5] = 12'h0FC;
    unmapped[6] = 12'h21C;
    unmapped[7] = 12'h230;
    unmapped[8] = 12'hFFC;
    /*verilator unroll_disable*/
    for (int i = 0; i < 9; i++) begin
      write_register(unmapped[i], 32'hFFFFFFFF);
      expect_register(unmapped[i], 32'hFFFFFFFF, 32'h0, $sformatf("unmapped %03h", unmapped[i]));
    end

    // Address bits [1:0] are ignored
    read_register(REG_ID | 12'h3, id_value);
    if (id_value != 32'h41434D50)
      fail($sformatf("ID at 003 reads %08h", id_value));
    write_register(REG_LOOP_BASE | 12'h2, 32'h5);
    expect_register(REG_LOOP_BASE, 32'hFFFFFFFF, 32'h5, "LOOP_BASE written at 02A");

    // Byte strobes
    note("wstrb, write orders, response delays");
    write_register(REG_LOOP_GAIN, 32'h0);
    axi_write(REG_LOOP_GAIN, 32'hFFFFFFFF, 4'b0001, 0, 0, done);
    expect_register(REG_LOOP_GAIN, 32'hFFFFFFFF, 32'h000000FF, "LOOP_GAIN after wstrb 0001");
    axi_write(REG_LOOP_GAIN, 32'hFFFFFFFF, 4'b0100, 0, 0, done);
    expect_register(REG_LOOP_GAIN, 32'hFFFFFFFF, 32'h001F00FF, "LOOP_GAIN after wstrb 0100");
    axi_write(REG_LOOP_GAIN, 32'h0, 4'b0000, 0, 0, done);
    expect_register(REG_LOOP_GAIN, 32'hFFFFFFFF, 32'h001F00FF, "LOOP_GAIN after wstrb 0000");
    axi_write(REG_LOOP_GAIN, 32'h12345678, 4'b1010, 0, 0, done);
    expect_register(REG_LOOP_GAIN, 32'hFFFFFFFF, 32'h001F56FF, "LOOP_GAIN after wstrb 1010");
    axi_write(REG_RATE, 32'h00FF_FFFF, 4'b0100, 0, 0, done);
    expect_register(REG_RATE, 32'hFFFFFFFF, 32'h0001_0000, "RATE after wstrb 0100");

    // Address before data, data before address, slow response takers
    axi_write(REG_LOOP_SETPOINT, 32'h123, 4'hF, 1, 0, done);
    expect_register(REG_LOOP_SETPOINT, 32'hFFFFFFFF, 32'h123, "LOOP_SETPOINT written address first");
    axi_write(REG_LOOP_SETPOINT, 32'h456, 4'hF, 2, 0, done);
    expect_register(REG_LOOP_SETPOINT, 32'hFFFFFFFF, 32'h456, "LOOP_SETPOINT written data first");
    axi_response_delay = 3;
    axi_write(REG_BUCKET, 32'h1234, 4'hF, 0, 0, done);
    expect_register(REG_BUCKET, 32'hFFFFFFFF, 32'h1234, "BUCKET with bready late");
    axi_write(REG_BUCKET, 32'h4321, 4'hF, 1, 0, done);
    expect_register(REG_BUCKET, 32'hFFFFFFFF, 32'h4321, "BUCKET with bready late, address first");
    axi_response_delay = 0;

    // Read and write of one register on the same edge
    note("read and write on one edge, counter read while it counts");
    write_register(REG_LOOP_SETPOINT, 32'h0AA);
    read_and_write_same_edge(REG_LOOP_SETPOINT, 32'h155, REG_LOOP_SETPOINT, 0, read_value);
    if (read_value != 32'h0AA)
      fail($sformatf("read on the edge of a write returned %08h, expected the old value 000000AA", read_value));
    expect_register(REG_LOOP_SETPOINT, 32'hFFFFFFFF, 32'h155, "LOOP_SETPOINT after the same-edge write");

    // Counter read while it increments: CYCLES moves by the clk_core edges between handshakes
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      axi_read(REG_CYCLES, 0, cycles[i], handshake[i], read_done);
    /*verilator unroll_disable*/
    for (int i = 1; i < 4; i++) begin
      edges = core_edge_index(handshake[i]) - core_edge_index(handshake[i - 1]);
      if (longint'(cycles[i] - cycles[i - 1]) != edges)
        fail($sformatf("CYCLES moved by %0d between read handshakes %0d clk_core edges apart", cycles[i] - cycles[i - 1], edges));
    end

    // Restore and run traffic for the counters and the CTRL fields
    config_ctrl = CORE_EN;
    config_base = 2;
    program_registers();
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c += 4)
      expect_register(REG_DEPTH + 12'(4 * c), 32'hF, 32'h4, $sformatf("DEPTH[%0d] with LOOP_BASE 2 and LOOP_EN 0", c));
    write_register(REG_LOOP_BASE, 32'hF);
    config_base = 15;
    depth_base = 15;
    #50;
    /*verilator unroll_disable*/
    for (int c = 1; c < 16; c += 4)
      expect_register(REG_DEPTH + 12'(4 * c), 32'hF, 32'hC, $sformatf("DEPTH[%0d] with LOOP_BASE 15 and LOOP_EN 0", c));
    fe_time = 24'(random_next());
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      sample_level[c] = random_range(2, 16);
    default_traffic(12);
    start_traffic();
    wait_rounds(30);
    /*verilator unroll_disable*/
    for (logic [11:0] address = REG_MON_BLOCKS; address <= REG_MON_LAST; address += 4)
      expect_register(address, 32'hFFFFFFFF, 0, $sformatf("monitor %03h with MON_EN 0 under traffic", address));
    write_register(REG_CTRL, CORE_EN | MON_EN);
    wait_rounds(10);
    read_register(REG_MON_BLOCKS, value);
    if (value == 0)
      fail("MON_BLOCKS stays 0 with MON_EN 1 under traffic");
    write_register(REG_CTRL, CORE_EN);
    expect_register(REG_MON_BLOCKS, 32'hFFFFFFFF, 0, "MON_BLOCKS after MON_EN cleared");
    read_register(REG_CH_BEATS, old_value);
    write_register(REG_CTRL, 32'h0);
    #60;
    read_register(REG_CH_BEATS, value);
    wait_rounds(2);
    read_register(REG_CH_BEATS, read_value);
    if (read_value != value)
      fail($sformatf("CH_BEATS[0] moved from %0d to %0d with CORE_EN 0", value, read_value));
    write_register(REG_CTRL, CORE_EN);
    wait_rounds(10);

    // Pin every burst type, first at 4 + t mod 8 and then at its complement 11 - t mod 8, so that each
    // depth bit of each OVERRIDE register is seen at 0 and at 1; channel c carries burst type c meanwhile
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++) begin
      policy[c].type_min = c;
      policy[c].type_max = c;
    end
    pin_every_type(0);
    pin_every_type(1);
    finish_run(1, 0);

    // Responses of every word, with every RW register at a value of its own
    note("every word of the map read: OKAY where mapped, SLVERR with data 0 elsewhere");
    /*verilator unroll_disable*/
    for (int word = 0; word < 1024; word++)
      if (register_writable(12'(4 * word)))
        write_register(12'(4 * word), rw_pattern(12'(4 * word)));
    read_every_word(words_before);
    /*verilator unroll_disable*/
    for (int word = 0; word < 1024; word++)
      if (register_writable(12'(4 * word)) && words_before[word] != rw_pattern(12'(4 * word)))
        fail($sformatf("RW register %03h reads %08h, written %08h", 4 * word, words_before[word], rw_pattern(12'(4 * word))));

    // Write ones to every read-only register and to both ends of every unmapped range, then with wstrb 0 and partial
    note("writes to every read-only register and the unmapped ends: SLVERR, no register changed");
    partial[0] = 4'b0000;
    partial[1] = 4'b0110;
    partial[2] = 4'b1001;
    count = 0;
    /*verilator unroll_disable*/
    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word);
      if (register_writable(address))
        continue;
      if (!register_mapped(address) && !(address inside {unmapped}))
        continue;
      axi_write(address, 32'hFFFFFFFF, 4'hF, 0, 0, done);
      axi_write(address, 32'hFFFFFFFF, partial[count % 3], 0, 0, done);
      count++;
    end
    note($sformatf("%0d words written twice, every word read back", count));
    read_every_word(words_after);
    /*verilator unroll_disable*/
    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word);
      if (address == REG_CYCLES) begin
        if (words_after[word] <= words_before[word])
          fail($sformatf("CYCLES went from %0d to %0d across writes", words_before[word], words_after[word]));
      end else if (address == REG_STATUS) begin
        if ((words_after[word] & ~STATUS_AXI_ERR) != (words_before[word] & ~STATUS_AXI_ERR))
          fail($sformatf("STATUS went from %08h to %08h across writes to read-only and unmapped words",
                         words_before[word], words_after[word]));
      end else if (words_after[word] != words_before[word]) begin
        fail($sformatf("word %03h went from %08h to %08h across writes to read-only and unmapped words", address,
                       words_before[word], words_after[word]));
      end
    end
    restore_reset_values();

    // Full, partial and zero wstrb on every RW register
    note("writes to every RW register with wstrb 1111, partial and 0000: OKAY");
    partial[0] = 4'b0001;
    partial[1] = 4'b0010;
    partial[2] = 4'b0100;
    partial[3] = 4'b1000;
    partial[4] = 4'b0110;
    partial[5] = 4'b1011;
    count = 0;
    /*verilator unroll_disable*/
    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word);
      if (!register_writable(address))
        continue;
      data = 32'h5AC3_3CA5 ^ (32'h0101_0101 * 32'(word));
      expected = register_merge(32'h0, data, 4'hF, rw_mask(address));
      axi_write(address, data, 4'hF, 0, 0, done);
      expect_register(address, 32'hFFFFFFFF, expected, $sformatf("RW %03h after wstrb 1111", address));
      strobe = partial[count % 6];
      expected = register_merge(expected, ~data, strobe, rw_mask(address));
      axi_write(address, ~data, strobe, 0, 0, done);
      expect_register(address, 32'hFFFFFFFF, expected, $sformatf("RW %03h after wstrb %b", address, strobe));
      axi_write(address, ~expected, 4'b0000, 0, 0, done);
      expect_register(address, 32'hFFFFFFFF, expected, $sformatf("RW %03h after wstrb 0000", address));
      count++;
    end
    note($sformatf("%0d RW registers written with three strobes", count));
    restore_reset_values();

    // Responses held while bready or rready stays 0
    note("OKAY and SLVERR held for 5 cycles with bready and rready at 0");
    axi_response_delay = 5;
    axi_write(REG_ID, 32'hFFFFFFFF, 4'hF, 0, 0, done);
    axi_write(REG_RATE, 32'h1234, 4'hF, 1, 0, done);
    axi_write(12'h21C, 32'hFFFFFFFF, 4'h0, 2, 0, done);
    axi_read(12'h01C, 0, value, handshake[0], read_done);
    axi_read(REG_RATE, 0, value, handshake[0], read_done);
    if (value != 32'h1234)
      fail($sformatf("RATE read with rready late gives %08h", value));
    axi_read(12'h21C, 0, value, handshake[0], read_done);
    axi_response_delay = 0;
    write_register(REG_RATE, 32'h0);

    // Alternate OKAY and SLVERR, each access presented on the cycle after the previous response
    note("OKAY and SLVERR back to back, reads and writes");
    /*verilator unroll_disable*/
    for (int i = 0; i < 9; i++) begin
      axi_read(unmapped[i], 1, value, handshake[0], read_done);
      axi_read(REG_ID, 1, value, handshake[0], read_done);
      if (value != 32'h41434D50)
        fail($sformatf("ID after an SLVERR read gives %08h", value));
      axi_read(unmapped[8 - i], 1, value, handshake[0], read_done);
      axi_read(REG_LOOP_BASE, 1, value, handshake[0], read_done);
      if (value != LOOP_BASE_RESET)
        fail($sformatf("LOOP_BASE after an SLVERR read gives %08h", value));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 9; i++) begin
      axi_write(unmapped[i], 32'hFFFFFFFF, 4'hF, 0, 1, done);
      axi_write(REG_LOOP_BASE, 32'(i), 4'hF, 0, 1, done);
      axi_write(REG_STATUS, 32'hFFFFFFFF, 4'hF, 0, 1, done);
    end
    expect_register(REG_LOOP_BASE, 32'hFFFFFFFF, 32'h8, "LOOP_BASE after writes among SLVERR writes");

    // A read and a write taken on one edge, one of them SLVERR
    note("read and write on one edge, one of them SLVERR");
    write_register(REG_LOOP_SETPOINT, 32'h0AA);
    read_and_write_same_edge(REG_CONFIG, 32'hFFFFFFFF, REG_LOOP_SETPOINT, 0, read_value);
    if (read_value != 32'h0AA)
      fail($sformatf("LOOP_SETPOINT read beside an SLVERR write gives %08h", read_value));
    read_and_write_same_edge(REG_LOOP_SETPOINT, 32'h133, 12'h03C, 0, read_value);
    expect_register(REG_LOOP_SETPOINT, 32'hFFFFFFFF, 32'h133, "LOOP_SETPOINT written beside an SLVERR read");
    read_and_write_same_edge(12'h21C, 32'hFFFFFFFF, 12'h21C, 0, read_value);
    read_and_write_same_edge(REG_LOOP_SETPOINT, 32'h020, REG_ID, 0, read_value);
    if (read_value != 32'h41434D50)
      fail($sformatf("ID read beside a write gives %08h", read_value));

    // rst_core_n while both responses wait with SLVERR, then the first accesses after it
    core_reset_with_errors_waiting(REG_ID, 12'h01C, REG_LOOP_BASE, REG_LOOP_BASE, read_value);
    if (read_value != LOOP_BASE_RESET)
      fail($sformatf("LOOP_BASE read on the first cycle after rst_core_n gives %08h", read_value));
    expect_register(REG_LOOP_BASE, 32'hFFFFFFFF, 32'h0, "LOOP_BASE written on the first cycle after rst_core_n");
    recover(RESET_CORE, "rst_core_n with both responses waiting");
    core_reset_with_errors_waiting(12'h21C, 12'h21C, REG_CH_BEATS, 12'hFFC, read_value);
    recover(RESET_CORE, "rst_core_n with both responses waiting");
    core_reset_with_errors_waiting(REG_UPLINK_WORDS, 12'h0C0, REG_CTRL, REG_ID, read_value);
    if (read_value != 32'h41434D50)
      fail($sformatf("ID read on the first cycle after rst_core_n gives %08h", read_value));
    recover(RESET_CORE, "rst_core_n with both responses waiting");
  endtask

  function automatic int types_without_blocks();
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int t = 0; t < 16; t++)
      if (pinned_blocks[t] == 0)
        count++;
    return count;
  endfunction

  task automatic pin_every_type(bit complement);
    int depth;
    int missed;
    int rounds;
    /*verilator unroll_disable*/
    for (int t = 0; t < 16; t++) begin
      override_en_before[t] = override_en[t];
      override_depth_before[t] = override_depth[t];
      pinned_blocks[t] = 0;
    end
    override_change_from = $realtime;
    /*verilator unroll_disable*/
    for (int t = 0; t < 16; t++) begin
      depth = complement ? 11 - t % 8 : 4 + t % 8;
      config_override[t] = 32'h10 | 32'(depth);
      write_register(REG_OVERRIDE + 12'(4 * t), config_override[t]);
    end
    /*verilator unroll_disable*/
    for (int t = 0; t < 16; t++) begin
      override_en[t] = config_override[t][4];
      override_depth[t] = int'(config_override[t][3:0]);
    end
    override_change_to = $realtime;
    if (complement)
      note("OVERRIDE[t] pinned at depth 11 - t mod 8 for every burst type");
    else
      note("OVERRIDE[t] pinned at depth 4 + t mod 8 for every burst type");
    // Grants queued before the change keep their old burst types for up to about 24 block times,
    // so wait on in steps of 5 rounds, up to 80 rounds, until every type has arrived
    rounds = 40;
    wait_rounds(40);
    while (rounds < 80 && types_without_blocks() > 0) begin
      wait_rounds(5);
      rounds += 5;
    end
    missed = 0;
    /*verilator unroll_disable*/
    for (int t = 0; t < 16; t++)
      if (pinned_blocks[t] == 0) begin
        missed++;
        fail($sformatf("no block of burst type %0d arrived while OVERRIDE[%0d] pinned depth %0d", t, t, override_depth[t]));
      end
    if (missed == 0)
      note($sformatf("blocks of every burst type arrived at their pinned depth within %0d rounds", rounds));
  endtask

  // A write and a read presented together, each answer checked against the map. With after_reset they are
  // presented at once, while the ready outputs are still held low after rst_core_n.
  task automatic read_and_write_same_edge(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address,
                                          bit after_reset, output logic [31:0] read_data);
    bit address_ready;
    bit data_ready;
    bit read_ready;
    bit write_valid;
    bit read_valid;
    logic [1:0] write_answer;
    logic [1:0] read_answer;
    logic [31:0] read_value;
    int address_edge;
    int data_edge;
    int read_edge;
    bit write_answered;
    bit read_answered;
    int cycles;
    axi_lock();
    if (!after_reset) begin
      do
        @(negedge clk_cfg_out);
      while (!(s_axi_awready && s_axi_wready && s_axi_arready));
    end
    s_axi_awvalid = 1;
    s_axi_awaddr = write_address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1;
    s_axi_araddr = read_address;
    s_axi_bready = 1;
    s_axi_rready = 1;
    address_edge = -1;
    data_edge = -1;
    read_edge = -1;
    write_answered = 0;
    read_answered = 0;
    read_data = '0;
    cycles = 0;
    forever begin
      address_ready = s_axi_awready;
      data_ready = s_axi_wready;
      read_ready = s_axi_arready;
      write_valid = s_axi_bvalid;
      write_answer = s_axi_bresp;
      read_valid = s_axi_rvalid;
      read_answer = s_axi_rresp;
      read_value = s_axi_rdata;
      @(posedge clk_cfg_out);
      if (s_axi_awvalid && address_ready)
        address_edge = cycles;
      if (s_axi_wvalid && data_ready)
        data_edge = cycles;
      if (s_axi_arvalid && read_ready)
        read_edge = cycles;
      if (write_valid && !write_answered) begin
        write_answered = 1;
        if (write_answer != write_response(write_address))
          fail($sformatf("bresp %b for the write to %03h beside a read of %03h, expected %b", write_answer, write_address,
                         read_address, write_response(write_address)));
      end
      if (read_valid && !read_answered) begin
        read_answered = 1;
        read_data = read_value;
        if (read_answer != read_response(read_address))
          fail($sformatf("rresp %b for the read of %03h beside a write to %03h, expected %b", read_answer, read_address,
                         write_address, read_response(read_address)));
        if (read_answer == RESPONSE_SLVERR && read_value != 32'h0)
          fail($sformatf("rdata %08h with SLVERR for the read of %03h", read_value, read_address));
      end
      if ((write_answered && read_answered) || cycles >= 32)
        break;
      @(negedge clk_cfg_out);
      if (address_edge >= 0)
        s_axi_awvalid = 0;
      if (data_edge >= 0)
        s_axi_wvalid = 0;
      if (read_edge >= 0)
        s_axi_arvalid = 0;
      cycles++;
    end
    if (!(write_answered && read_answered))
      fail($sformatf("same-edge write to %03h and read of %03h not both answered", write_address, read_address));
    else if (address_edge != read_edge || data_edge != read_edge)
      fail($sformatf("write to %03h and read of %03h taken on different edges (%0d, %0d, %0d)", write_address, read_address,
                     address_edge, data_edge, read_edge));
    @(negedge clk_cfg_out);
    axi_drop();
  endtask

  // Test mode: test_mode 1 and scan_en 0, every domain on test_clk while clk_core, clk_fe and clk_mac keep running
  function automatic longint test_edge_index(realtime t);
    return longint'($floor((t - test_phase - test_period / 2.0 + 0.0005) / test_period));
  endfunction

  task automatic sum_counter(logic [11:0] first, output longint total);
    logic [31:0] value;
    total = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++) begin
      read_register(first + 12'(16 * c), value);
      total += longint'(value);
    end
  endtask

  function automatic longint beats_sent_total();
    longint total;
    total = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      total += beats_sent[c];
    return total;
  endfunction

  // Stop test_clk after a falling edge, so that it stays low
  task automatic hold_test_clock();
    @(negedge test_clk);
    test_clock_held = 1;
  endtask

  task automatic run_test_mode();
    logic [31:0] cycles [4];
    realtime handshake [4];
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    longint edges;
    longint beats_before;
    longint beats_after;
    longint taken_before;
    longint taken_after;
    longint overflow_beats;
    int rounds;
    bit done;

    test_mode = 1;
    scan_en = 0;
    block_margin = 2000;
    config_ctrl = CORE_EN;
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++)
      sample_level[c] = random_range(2, 16);
    start_run();
    fe_time = 24'(random_next());
    note("test_mode 1, scan_en 0: every domain on test_clk");

    // CYCLES counts test_clk edges, since the core runs on test_clk
    axi_read(REG_CYCLES, 0, cycles[0], handshake[0], done);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      axi_read(REG_CYCLES, 0, cycles[i], handshake[i], done);
    /*verilator unroll_disable*/
    for (int i = 1; i < 4; i++) begin
      edges = test_edge_index(handshake[i]) - test_edge_index(handshake[i - 1]);
      if (longint'(cycles[i] - cycles[i - 1]) != edges)
        fail($sformatf("CYCLES moved by %0d between read handshakes %0d test_clk edges apart", cycles[i] - cycles[i - 1], edges));
    end
    note($sformatf("CYCLES moved by %0d over %0d test_clk edges", cycles[3] - cycles[0],
                   test_edge_index(handshake[3]) - test_edge_index(handshake[0])));

    // Release rst_core_n with test_clk stopped: the AXI ready outputs follow the port at once
    @(negedge test_clk);
    rst_core_n = 0;
    core_reset_asserted = $realtime;
    repeat (8)
      @(negedge test_clk);
    test_clock_held = 1;
    #3;
    rst_core_n = 1;
    core_reset_released = $realtime;
    #0.5;
    if (!s_axi_awready || !s_axi_wready || !s_axi_arready)
      fail($sformatf("awready %b wready %b arready %b just after rst_core_n rose with test_clk stopped",
                     s_axi_awready, s_axi_wready, s_axi_arready));
    #20;
    if (!s_axi_awready || !s_axi_wready || !s_axi_arready)
      fail("AXI ready outputs fell while test_clk was stopped");
    test_clock_held = 0;
    note("rst_core_n released with test_clk stopped: awready, wready and arready rose at once");
    program_registers();
    wait_flush_done("rst_core_n in test mode");

    // Pulse rst_mac_n between test_clk edges: map_ready drops with it and returns with it, and no flush starts
    hold_test_clock();
    #2;
    if (!map_ready)
      fail("map_ready low before the rst_mac_n pulse");
    rst_mac_n = 0;
    #3;
    rst_mac_n = 1;
    #0.5;
    if (!map_ready)
      fail("map_ready still low after rst_mac_n rose with test_clk stopped");
    #5;
    test_clock_held = 0;
    note("rst_mac_n pulsed between test_clk edges: map_ready followed the port");

    // Pulse rst_fe_n between test_clk edges while beats wait in the ingress FIFO: no flush, every beat is taken
    write_register(REG_CTRL, 32'h0);
    sum_counter(REG_CH_BEATS, taken_before);
    beats_before = beats_sent_total();
    fe_run = 1;
    wait_rounds(1);
    fe_run = 0;
    #100;
    hold_test_clock();
    #2;
    rst_fe_n = 0;
    #3;
    rst_fe_n = 1;
    #2;
    test_clock_held = 0;
    write_register(REG_CTRL, CORE_EN);
    #2000;
    sum_counter(REG_CH_BEATS, taken_after);
    beats_after = beats_sent_total();
    note($sformatf("rst_fe_n pulsed between test_clk edges: %0d beats stored, %0d taken after it",
                   beats_after - beats_before, taken_after - taken_before));
    if (taken_after - taken_before != beats_after - beats_before)
      fail($sformatf("%0d of %0d beats stored before an rst_fe_n pulse that no test_clk edge saw were taken",
                     taken_after - taken_before, beats_after - beats_before));

    // Traffic with beats in back-to-back pairs, so that the ingress FIFO reads two entries in consecutive cycles
    fe_group = 2;
    fe_space = 8;
    default_traffic(8);
    start_traffic();
    note("traffic in test mode: beat pairs every 10 test_clk cycles");
    wait_rounds(12);
    finish_run(1, 1);

    // Count more than 65,536 beats lost at the full ingress FIFO with the core stopped
    write_register(REG_CTRL, 32'h0);
    #1000;
    read_register(REG_INGRESS_OVERFLOW, overflow_before);
    sum_counter(REG_CH_BEATS, taken_before);
    beats_before = beats_sent_total();
    fe_group = 1;
    fe_space = 0;
    rounds = 4112;
    void'($value$plusargs("overflow_rounds=%d", rounds));
    note($sformatf("core stopped, %0d beats sent back to back, clk_core, clk_fe and clk_mac stopped", 16 * rounds));
    functional_clocks_held = 1;
    fe_run = 1;
    wait_rounds(rounds);
    fe_run = 0;
    #200;
    functional_clocks_held = 0;
    read_register(REG_INGRESS_OVERFLOW, overflow_after);
    beats_after = beats_sent_total();
    overflow_beats = beats_after - beats_before - 66;
    note($sformatf("INGRESS_OVERFLOW went from %0d to %0d for %0d beats into the 66 places of the ingress FIFO",
                   overflow_before, overflow_after, beats_after - beats_before));
    if (longint'(overflow_after - overflow_before) != overflow_beats)
      fail($sformatf("INGRESS_OVERFLOW rose by %0d, expected %0d", overflow_after - overflow_before, overflow_beats));
    write_register(REG_CTRL, CORE_EN);
    #(66.0 * 6.0 * test_period);
    sum_counter(REG_CH_BEATS, taken_after);
    if (taken_after - taken_before != 66)
      fail($sformatf("%0d beats taken from the full ingress FIFO, expected 66", taken_after - taken_before));
  endtask

  // Watchdog
  real watchdog_ns = 200000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not end in %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL %0d checks failed", error_count);
    $finish;
  end

  // Run selection
  int run_selected = 0;

  initial begin
    real period;
    $timeformat(-9, 1, " ns", 10);
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_frames = $test$plusargs("trace");
    random_state = mix(seed * 32'h2545F491 + 32'h9E37);
    if (random_state == 0)
      random_state = 1;
    core_phase = 0.2 + real'(random_range(0, 400)) / 1000.0;
    fe_phase = real'(random_range(0, 4800)) / 1000.0;
    mac_phase = real'(random_range(0, 2500)) / 1000.0;
    test_phase = real'(random_range(0, 9000)) / 1000.0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++) begin
      sample_level[c] = 12;
      fe_silent[c] = 0;
      beats_sent[c] = 0;
      channel_frames[c] = 0;
      channel_blocks[c] = 0;
      channel_seq_next[c] = 0;
      channel_seq_mode[c] = 2;
      previous[c].valid = 0;
      policy[c].active = 0;
      grant_next[c] = 24'h0;
      config_override[c] = 32'h0;
      override_en[c] = 0;
      override_depth[c] = 0;
      depth_count[c] = 0;
    end
    note($sformatf("seed %0d, clk_core period %0.6f ns", seed, core_period));
    case (test_name)
      "workload": run_selected = 1;
      "backlog": run_selected = 2;
      "grants": run_selected = 3;
      "backpressure": run_selected = 4;
      "reset_fe": run_selected = 5;
      "reset_mac": run_selected = 6;
      "reset_core": run_selected = 7;
      "reset_all": run_selected = 8;
      "reset_sweep": run_selected = 9;
      "registers": run_selected = 10;
      "test_mode": begin
        run_selected = 11;
        watchdog_ns = 1.5e6;
      end
      "reset_each": run_selected = 12;
      "full_grant": begin
        run_selected = 13;
        watchdog_ns = 1.2e6;
      end
      "reset_flush": run_selected = 14;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL %0d checks failed", error_count);
        $finish;
      end
    endcase
  end

  // One process a run keeps each run's code apart

  initial begin
    wait (run_selected == 1);
    run_workload();
    pass_run();
  end

  initial begin
    wait (run_selected == 2);
    run_backlog();
    pass_run();
  end

  initial begin
    wait (run_selected == 3);
    run_grants();
    pass_run();
  end

  initial begin
    wait (run_selected == 4);
    run_backpressure();
    pass_run();
  end

  initial begin
    wait (run_selected == 5);
    run_reset_fe();
    pass_run();
  end

  initial begin
    wait (run_selected == 6);
    run_reset_mac();
    pass_run();
  end

  initial begin
    wait (run_selected == 7);
    run_reset_core();
    pass_run();
  end

  initial begin
    wait (run_selected == 8);
    run_reset_all();
    pass_run();
  end

  initial begin
    wait (run_selected == 9);
    run_reset_sweep();
    pass_run();
  end

  initial begin
    wait (run_selected == 10);
    run_registers();
    pass_run();
  end

  initial begin
    wait (run_selected == 11);
    run_test_mode();
    pass_run();
  end

  initial begin
    wait (run_selected == 12);
    run_reset_each();
    pass_run();
  end

  initial begin
    wait (run_selected == 13);
    run_full_grant();
    pass_run();
  end

  initial begin
    wait (run_selected == 14);
    run_reset_flush();
    pass_run();
  end

endmodule
