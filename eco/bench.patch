Release 1.2: SLVERR responses in the reference model and the testbench (test change)
Every AXI access of every run is checked against the response that the model gives from the register map. The
registers run adds whole-map sweeps, wstrb cases, held, back-to-back and same-edge responses, and core resets.

--- a/model/argent_cmp_model.sv
+++ b/model/argent_cmp_model.sv
@@ -268,4 +268,49 @@
     return 0;
   endfunction
 
+  // Register map
+
+  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
+  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
+
+  // Words that a read answers with OKAY, with address bits [1:0] ignored
+  function automatic bit register_mapped(logic [11:0] address);
+    logic [11:0] word;
+    word = {address[11:2], 2'b00};
+    return word <= 12'h014
+        || (word >= 12'h020 && word <= 12'h028)
+        || (word >= 12'h040 && word <= 12'h0BC)
+        || (word >= 12'h100 && word <= 12'h218)
+        || (word >= 12'h220 && word <= 12'h22C);
+  endfunction
+
+  // Words that a write changes: CTRL, RATE, BUCKET, the loop registers and the overrides
+  function automatic bit register_writable(logic [11:0] address);
+    logic [11:0] word;
+    word = {address[11:2], 2'b00};
+    return word == 12'h008
+        || word == 12'h010
+        || word == 12'h014
+        || (word >= 12'h020 && word <= 12'h028)
+        || (word >= 12'h040 && word <= 12'h07C);
+  endfunction
+
+  // Response of an access; the write strobes play no part
+  function automatic logic [1:0] read_response(logic [11:0] address);
+    return register_mapped(address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
+  endfunction
+
+  function automatic logic [1:0] write_response(logic [11:0] address);
+    return register_writable(address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
+  endfunction
+
+  // Value of a register after a write of its strobed bytes, under the mask of its bits
+  function automatic logic [31:0] register_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe,
+                                                 logic [31:0] mask);
+    logic [31:0] value;
+    for (int b = 0; b < 4; b++)
+      value[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old_value[8 * b +: 8];
+    return value & mask;
+  endfunction
+
 endpackage
--- a/tb/argent_cmp_tb.sv
+++ b/tb/argent_cmp_tb.sv
@@ -595,11 +595,13 @@
   int core_reset_count = 0;
   int fe_reset_count = 0;
 
-  // Handshake outputs during reset
+  // Handshake outputs and responses during reset
   task automatic check_core_reset_outputs(string where);
     if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
       fail($sformatf("AXI handshake output high %s (awready %b wready %b arready %b bvalid %b rvalid %b)",
                      where, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
+    if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00)
+      fail($sformatf("AXI response not 00 %s (bresp %b rresp %b)", where, s_axi_bresp, s_axi_rresp));
     if (map_ready)
       fail($sformatf("map_ready high %s", where));
   endtask
@@ -637,6 +639,22 @@
       check_core_reset_outputs($sformatf("after clk_cfg_out edge %0d following the core reset", cfg_edges_after_release));
   end
 
+  // Responses are 00 while their valid is 0, and bit 0 is never set
+  int response_errors = 0;
+
+  always @(negedge clk_cfg_out) begin
+    if (checks_on && response_errors < 8) begin
+      if (s_axi_bresp[0] !== 1'b0 || (!s_axi_bvalid && s_axi_bresp !== 2'b00)) begin
+        response_errors++;
+        fail($sformatf("bresp %b with bvalid %b", s_axi_bresp, s_axi_bvalid));
+      end
+      if (s_axi_rresp[0] !== 1'b0 || (!s_axi_rvalid && s_axi_rresp !== 2'b00)) begin
+        response_errors++;
+        fail($sformatf("rresp %b with rvalid %b", s_axi_rresp, s_axi_rvalid));
+      end
+    end
+  end
+
   // Uplink receiver
   int up_ready_percent = 100;
   bit up_hold = 0;
@@ -1037,12 +1055,16 @@
     bit data_ready;
     bit response_valid;
     logic [1:0] response;
+    logic [1:0] held_response;
+    bit held;
     int cycles;
     int wait_cycles;
     axi_lock();
     done = 0;
     address_done = 0;
     data_done = 0;
+    held = 0;
+    held_response = '0;
     cycles = 0;
     wait_cycles = 0;
     if (!immediate)
@@ -1062,6 +1084,12 @@
       data_ready = s_axi_wready;
       response_valid = s_axi_bvalid;
       response = s_axi_bresp;
+      if (held && (!response_valid || response != held_response))
+        fail($sformatf("bvalid or bresp changed while bready was 0 (write to %03h)", address));
+      if (response_valid && !s_axi_bready) begin
+        held = 1;
+        held_response = response;
+      end
       @(posedge clk_cfg_out or negedge rst_core_n);
       if (!rst_core_n) begin
         axi_drop();
@@ -1070,8 +1098,9 @@
       if (s_axi_bready && response_valid) begin
         if (!address_done || !data_done)
           fail($sformatf("bvalid before the write to %03h was taken", address));
-        if (response != 2'b00)
-          fail($sformatf("bresp %b for the write to %03h", response, address));
+        if (response != write_response(address))
+          fail($sformatf("bresp %b for the write to %03h with wstrb %b, expected %b", response, address, strobe,
+                         write_response(address)));
         break;
       end
       if (s_axi_awvalid && address_ready)
@@ -1128,6 +1157,7 @@
     logic [31:0] response_data;
     logic [1:0] response;
     logic [31:0] held_data;
+    logic [1:0] held_response;
     bit held;
     int cycles;
     int wait_cycles;
@@ -1138,6 +1168,7 @@
     address_done = 0;
     held = 0;
     held_data = '0;
+    held_response = '0;
     cycles = 0;
     wait_cycles = 0;
     if (!immediate)
@@ -1150,11 +1181,12 @@
       response_valid = s_axi_rvalid;
       response_data = s_axi_rdata;
       response = s_axi_rresp;
-      if (held && (!response_valid || response_data != held_data))
-        fail($sformatf("rvalid or rdata changed while rready was 0 (read of %03h)", address));
+      if (held && (!response_valid || response_data != held_data || response != held_response))
+        fail($sformatf("rvalid, rdata or rresp changed while rready was 0 (read of %03h)", address));
       if (response_valid && !s_axi_rready) begin
         held = 1;
         held_data = response_data;
+        held_response = response;
       end
       @(posedge clk_cfg_out or negedge rst_core_n);
       if (!rst_core_n) begin
@@ -1164,8 +1196,10 @@
       if (s_axi_rready && response_valid) begin
         if (!address_done)
           fail($sformatf("rvalid before the read address %03h was taken", address));
-        if (response != 2'b00)
-          fail($sformatf("rresp %b for the read of %03h", response, address));
+        if (response != read_response(address))
+          fail($sformatf("rresp %b for the read of %03h, expected %b", response, address, read_response(address)));
+        if (response == RESPONSE_SLVERR && response_data != 32'h0)
+          fail($sformatf("rdata %08h with SLVERR for the read of %03h", response_data, address));
         data = response_data;
         break;
       end
@@ -2550,6 +2584,98 @@
       fail($sformatf("read-only %s (%03h) changed from %08h to %08h by a write", name, address, value_before, value_after));
   endtask
 
+  // Bits and reset value of each RW register
+  function automatic logic [31:0] rw_mask(logic [11:0] address);
+    logic [11:0] word;
+    word = {address[11:2], 2'b00};
+    if (word >= REG_OVERRIDE && word < REG_DEPTH)
+      return 32'h1F;
+    case (word)
+      REG_CTRL: return 32'hF;
+      REG_RATE: return 32'h1FFFF;
+      REG_BUCKET: return 32'hFFFF;
+      REG_LOOP_SETPOINT: return 32'h7FF;
+      REG_LOOP_GAIN: return 32'h1FFFFF;
+      REG_LOOP_BASE: return 32'hF;
+      default: return 32'h0;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] rw_reset_value(logic [11:0] address);
+    case ({address[11:2], 2'b00})
+      REG_BUCKET: return 32'h80;
+      REG_LOOP_SETPOINT: return 32'h20;
+      REG_LOOP_GAIN: return 32'h00080140;
+      REG_LOOP_BASE: return 32'h8;
+      default: return 32'h0;
+    endcase
+  endfunction
+
+  // A value of its own for each RW register, with bits at 0 under its mask, so that a stray write of ones shows.
+  // CTRL keeps LOOP_EN and MON_EN at 0, so that DEPTH and the monitors stay still meanwhile.
+  function automatic logic [31:0] rw_pattern(logic [11:0] address);
+    if ({address[11:2], 2'b00} == REG_CTRL)
+      return SHAPE_EN;
+    return (32'hA5C3_5A00 | (32'(address[5:2]) + 32'h1)) & rw_mask(address);
+  endfunction
+
+  task automatic restore_reset_values();
+    /*verilator unroll_disable*/
+    for (int word = 0; word < 1024; word++)
+      if (register_writable(12'(4 * word)))
+        write_register(12'(4 * word), rw_reset_value(12'(4 * word)));
+  endtask
+
+  // Read every word of the map, each answer checked by the bus task
+  task automatic read_every_word(output logic [31:0] values [1024]);
+    /*verilator unroll_disable*/
+    for (int word = 0; word < 1024; word++)
+      read_register(12'(4 * word), values[word]);
+  endtask
+
+  // Core reset while a write and a read both wait with SLVERR, then a write and a read presented together at once
+  task automatic core_reset_with_errors_waiting(logic [11:0] write_address, logic [11:0] read_address,
+                                                logic [11:0] next_write, logic [11:0] next_read,
+                                                output logic [31:0] read_data);
+    int cycles;
+    axi_lock();
+    @(negedge clk_cfg_out);
+    if (!(s_axi_awready && s_axi_wready && s_axi_arready))
+      fail("slave not idle before the accesses that wait through rst_core_n");
+    s_axi_awvalid = 1;
+    s_axi_awaddr = write_address;
+    s_axi_wvalid = 1;
+    s_axi_wdata = 32'hFFFFFFFF;
+    s_axi_wstrb = 4'hF;
+    s_axi_arvalid = 1;
+    s_axi_araddr = read_address;
+    s_axi_bready = 0;
+    s_axi_rready = 0;
+    @(negedge clk_cfg_out);
+    s_axi_awvalid = 0;
+    s_axi_wvalid = 0;
+    s_axi_arvalid = 0;
+    cycles = 0;
+    while (!(s_axi_bvalid && s_axi_rvalid) && cycles < 16) begin
+      @(negedge clk_cfg_out);
+      cycles++;
+    end
+
+    // Hold both responses for three cycles
+    repeat (3) begin
+      if (!s_axi_bvalid || !s_axi_rvalid || s_axi_bresp != RESPONSE_SLVERR || s_axi_rresp != RESPONSE_SLVERR)
+        fail($sformatf("waiting responses: bvalid %b bresp %b, rvalid %b rresp %b, expected SLVERR on both",
+                       s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp));
+      @(negedge clk_cfg_out);
+    end
+    note($sformatf("rst_core_n with the write to %03h and the read of %03h waiting with SLVERR", write_address, read_address));
+
+    // Assert the reset; the reset monitors check both buses at 00 from its edge
+    pulse_reset(RESET_CORE, minimum_length(RESET_CORE));
+    axi_drop();
+    read_and_write_same_edge(next_write, 32'h0, next_read, 1, read_data);
+  endtask
+
   task automatic run_registers();
     logic [31:0] value;
     logic [31:0] old_value;
@@ -2558,7 +2684,15 @@
     realtime handshake [4];
     bit done;
     bit read_done;
-    logic [11:0] unmapped [8];
+    logic [11:0] unmapped [9];
+    logic [31:0] words_before [1024];
+    logic [31:0] words_after [1024];
+    logic [11:0] address;
+    logic [31:0] expected;
+    logic [31:0] data;
+    logic [3:0] strobe;
+    logic [3:0] partial [6];
+    int count;
     logic [31:0] id_value;
     longint edges;
     int fe_before;
@@ -2619,13 +2753,14 @@
     unmapped[0] = 12'h018;
     unmapped[1] = 12'h01C;
     unmapped[2] = 12'h02C;
-    unmapped[3] = 12'h030;
+    unmapped[3] = 12'h03C;
     unmapped[4] = 12'h0C0;
     unmapped[5] = 12'h0FC;
-    unmapped[6] = 12'h230;
-    unmapped[7] = 12'hFFC;
+    unmapped[6] = 12'h21C;
+    unmapped[7] = 12'h230;
+    unmapped[8] = 12'hFFC;
     /*verilator unroll_disable*/
-    for (int i = 0; i < 8; i++) begin
+    for (int i = 0; i < 9; i++) begin
       write_register(unmapped[i], 32'hFFFFFFFF);
       expect_register(unmapped[i], 32'hFFFFFFFF, 32'h0, $sformatf("unmapped %03h", unmapped[i]));
     end
@@ -2666,7 +2801,7 @@
     // Read and write of one register on the same edge
     note("read and write on one edge, counter read while it counts");
     write_register(REG_LOOP_SETPOINT, 32'h0AA);
-    read_and_write_same_edge(REG_LOOP_SETPOINT, 32'h155, read_value);
+    read_and_write_same_edge(REG_LOOP_SETPOINT, 32'h155, REG_LOOP_SETPOINT, 0, read_value);
     if (read_value != 32'h0AA)
       fail($sformatf("read on the edge of a write returned %08h, expected the old value 000000AA", read_value));
     expect_register(REG_LOOP_SETPOINT, 32'hFFFFFFFF, 32'h155, "LOOP_SETPOINT after the same-edge write");
@@ -2734,11 +2869,156 @@
     pin_every_type(0);
     pin_every_type(1);
     finish_run(1, 0);
-  endtask
+
+    // Responses of every word, with every RW register at a value of its own
+    note("every word of the map read: OKAY where mapped, SLVERR with data 0 elsewhere");
+    /*verilator unroll_disable*/
+    for (int word = 0; word < 1024; word++)
+      if (register_writable(12'(4 * word)))
+        write_register(12'(4 * word), rw_pattern(12'(4 * word)));
+    read_every_word(words_before);
+    /*verilator unroll_disable*/
+    for (int word = 0; word < 1024; word++)
+      if (register_writable(12'(4 * word)) && words_before[word] != rw_pattern(12'(4 * word)))
+        fail($sformatf("RW register %03h reads %08h, written %08h", 4 * word, words_before[word], rw_pattern(12'(4 * word))));
+
+    // Write ones to every read-only register and to both ends of every unmapped range, then with wstrb 0 and partial
+    note("writes to every read-only register and the unmapped ends: SLVERR, no register changed");
+    partial[0] = 4'b0000;
+    partial[1] = 4'b0110;
+    partial[2] = 4'b1001;
+    count = 0;
+    /*verilator unroll_disable*/
+    for (int word = 0; word < 1024; word++) begin
+      address = 12'(4 * word);
+      if (register_writable(address))
+        continue;
+      if (!register_mapped(address) && !(address inside {unmapped}))
+        continue;
+      axi_write(address, 32'hFFFFFFFF, 4'hF, 0, 0, done);
+      axi_write(address, 32'hFFFFFFFF, partial[count % 3], 0, 0, done);
+      count++;
+    end
+    note($sformatf("%0d words written twice, every word read back", count));
+    read_every_word(words_after);
+    /*verilator unroll_disable*/
+    for (int word = 0; word < 1024; word++) begin
+      address = 12'(4 * word);
+      if (address == REG_CYCLES) begin
+        if (words_after[word] <= words_before[word])
+          fail($sformatf("CYCLES went from %0d to %0d across writes", words_before[word], words_after[word]));
+      end else if (words_after[word] != words_before[word]) begin
+        fail($sformatf("word %03h went from %08h to %08h across writes to read-only and unmapped words", address,
+                       words_before[word], words_after[word]));
+      end
+    end
+    restore_reset_values();
+
+    // Full, partial and zero wstrb on every RW register
+    note("writes to every RW register with wstrb 1111, partial and 0000: OKAY");
+    partial[0] = 4'b0001;
+    partial[1] = 4'b0010;
+    partial[2] = 4'b0100;
+    partial[3] = 4'b1000;
+    partial[4] = 4'b0110;
+    partial[5] = 4'b1011;
+    count = 0;
+    /*verilator unroll_disable*/
+    for (int word = 0; word < 1024; word++) begin
+      address = 12'(4 * word);
+      if (!register_writable(address))
+        continue;
+      data = 32'h5AC3_3CA5 ^ (32'h0101_0101 * 32'(word));
+      expected = register_merge(32'h0, data, 4'hF, rw_mask(address));
+      axi_write(address, data, 4'hF, 0, 0, done);
+      expect_register(address, 32'hFFFFFFFF, expected, $sformatf("RW %03h after wstrb 1111", address));
+      strobe = partial[count % 6];
+      expected = register_merge(expected, ~data, strobe, rw_mask(address));
+      axi_write(address, ~data, strobe, 0, 0, done);
+      expect_register(address, 32'hFFFFFFFF, expected, $sformatf("RW %03h after wstrb %b", address, strobe));
+      axi_write(address, ~expected, 4'b0000, 0, 0, done);
+      expect_register(address, 32'hFFFFFFFF, expected, $sformatf("RW %03h after wstrb 0000", address));
+      count++;
+    end
+    note($sformatf("%0d RW registers written with three strobes", count));
+    restore_reset_values();
+
+    // Responses held while bready or rready stays 0
+    note("OKAY and SLVERR held for 5 cycles with bready and rready at 0");
+    axi_response_delay = 5;
+    axi_write(REG_ID, 32'hFFFFFFFF, 4'hF, 0, 0, done);
+    axi_write(REG_RATE, 32'h1234, 4'hF, 1, 0, done);
+    axi_write(12'h21C, 32'hFFFFFFFF, 4'h0, 2, 0, done);
+    axi_read(12'h018, 0, value, handshake[0], read_done);
+    axi_read(REG_RATE, 0, value, handshake[0], read_done);
+    if (value != 32'h1234)
+      fail($sformatf("RATE read with rready late gives %08h", value));
+    axi_read(12'h21C, 0, value, handshake[0], read_done);
+    axi_response_delay = 0;
+    write_register(REG_RATE, 32'h0);
+
+    // Alternate OKAY and SLVERR, each access presented on the cycle after the previous response
+    note("OKAY and SLVERR back to back, reads and writes");
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 9; i++) begin
+      axi_read(unmapped[i], 1, value, handshake[0], read_done);
+      axi_read(REG_ID, 1, value, handshake[0], read_done);
+      if (value != 32'h41434D50)
+        fail($sformatf("ID after an SLVERR read gives %08h", value));
+      axi_read(unmapped[8 - i], 1, value, handshake[0], read_done);
+      axi_read(REG_LOOP_BASE, 1, value, handshake[0], read_done);
+      if (value != 32'h8)
+        fail($sformatf("LOOP_BASE after an SLVERR read gives %08h", value));
+    end
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 9; i++) begin
+      axi_write(unmapped[i], 32'hFFFFFFFF, 4'hF, 0, 1, done);
+      axi_write(REG_LOOP_BASE, 32'(i), 4'hF, 0, 1, done);
+      axi_write(REG_STATUS, 32'hFFFFFFFF, 4'hF, 0, 1, done);
+    end
+    expect_register(REG_LOOP_BASE, 32'hFFFFFFFF, 32'h8, "LOOP_BASE after writes among SLVERR writes");
+
+    // A read and a write taken on one edge, one of them SLVERR
+    note("read and write on one edge, one of them SLVERR");
+    write_register(REG_LOOP_SETPOINT, 32'h0AA);
+    read_and_write_same_edge(REG_CONFIG, 32'hFFFFFFFF, REG_LOOP_SETPOINT, 0, read_value);
+    if (read_value != 32'h0AA)
+      fail($sformatf("LOOP_SETPOINT read beside an SLVERR write gives %08h", read_value));
+    read_and_write_same_edge(REG_LOOP_SETPOINT, 32'h133, 12'h03C, 0, read_value);
+    expect_register(REG_LOOP_SETPOINT, 32'hFFFFFFFF, 32'h133, "LOOP_SETPOINT written beside an SLVERR read");
+    read_and_write_same_edge(12'h21C, 32'hFFFFFFFF, 12'h21C, 0, read_value);
+    read_and_write_same_edge(REG_LOOP_SETPOINT, 32'h020, REG_ID, 0, read_value);
+    if (read_value != 32'h41434D50)
+      fail($sformatf("ID read beside a write gives %08h", read_value));
+
+    // rst_core_n while both responses wait with SLVERR, then the first accesses after it
+    core_reset_with_errors_waiting(REG_ID, 12'h018, REG_LOOP_BASE, REG_LOOP_BASE, read_value);
+    if (read_value != 32'h8)
+      fail($sformatf("LOOP_BASE read on the first cycle after rst_core_n gives %08h", read_value));
+    expect_register(REG_LOOP_BASE, 32'hFFFFFFFF, 32'h0, "LOOP_BASE written on the first cycle after rst_core_n");
+    recover(RESET_CORE, "rst_core_n with both responses waiting");
+    core_reset_with_errors_waiting(12'h21C, 12'h21C, REG_CH_BEATS, 12'hFFC, read_value);
+    recover(RESET_CORE, "rst_core_n with both responses waiting");
+    core_reset_with_errors_waiting(REG_UPLINK_WORDS, 12'h0C0, REG_CTRL, REG_ID, read_value);
+    if (read_value != 32'h41434D50)
+      fail($sformatf("ID read on the first cycle after rst_core_n gives %08h", read_value));
+    recover(RESET_CORE, "rst_core_n with both responses waiting");
+  endtask
+
+  function automatic int types_without_blocks();
+    int count;
+    count = 0;
+    /*verilator unroll_disable*/
+    for (int t = 0; t < 16; t++)
+      if (pinned_blocks[t] == 0)
+        count++;
+    return count;
+  endfunction
 
   task automatic pin_every_type(bit complement);
     int depth;
     int missed;
+    int rounds;
     /*verilator unroll_disable*/
     for (int t = 0; t < 16; t++) begin
       override_en_before[t] = override_en[t];
@@ -2762,7 +3042,14 @@
       note("OVERRIDE[t] pinned at depth 11 - t mod 8 for every burst type");
     else
       note("OVERRIDE[t] pinned at depth 4 + t mod 8 for every burst type");
+    // Grants queued before the change keep their old burst types for up to about 24 block times,
+    // so wait on in steps of 5 rounds, up to 80 rounds, until every type has arrived
+    rounds = 40;
     wait_rounds(40);
+    while (rounds < 80 && types_without_blocks() > 0) begin
+      wait_rounds(5);
+      rounds += 5;
+    end
     missed = 0;
     /*verilator unroll_disable*/
     for (int t = 0; t < 16; t++)
@@ -2771,56 +3058,98 @@
         fail($sformatf("no block of burst type %0d arrived while OVERRIDE[%0d] pinned depth %0d", t, t, override_depth[t]));
       end
     if (missed == 0)
-      note("blocks of every burst type arrived at their pinned depth");
+      note($sformatf("blocks of every burst type arrived at their pinned depth within %0d rounds", rounds));
   endtask
 
-  task automatic read_and_write_same_edge(logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
-    bit address_done;
-    bit data_done;
-    bit read_address_done;
-    bit write_response;
-    bit read_response;
+  // A write and a read presented together, each answer checked against the map. With after_reset they are
+  // presented at once, while the ready outputs are still held low after rst_core_n.
+  task automatic read_and_write_same_edge(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address,
+                                          bit after_reset, output logic [31:0] read_data);
+    bit address_ready;
+    bit data_ready;
+    bit read_ready;
+    bit write_valid;
+    bit read_valid;
+    logic [1:0] write_answer;
+    logic [1:0] read_answer;
+    logic [31:0] read_value;
+    int address_edge;
+    int data_edge;
+    int read_edge;
+    bit write_answered;
+    bit read_answered;
     int cycles;
     axi_lock();
-    do
-      @(negedge clk_cfg_out);
-    while (!(s_axi_awready && s_axi_wready && s_axi_arready));
+    if (!after_reset) begin
+      do
+        @(negedge clk_cfg_out);
+      while (!(s_axi_awready && s_axi_wready && s_axi_arready));
+    end
     s_axi_awvalid = 1;
-    s_axi_awaddr = address;
+    s_axi_awaddr = write_address;
     s_axi_wvalid = 1;
     s_axi_wdata = data;
     s_axi_wstrb = 4'hF;
     s_axi_arvalid = 1;
-    s_axi_araddr = address;
+    s_axi_araddr = read_address;
     s_axi_bready = 1;
     s_axi_rready = 1;
-    address_done = 0;
-    data_done = 0;
-    read_address_done = 0;
-    write_response = 0;
-    read_response = 0;
+    address_edge = -1;
+    data_edge = -1;
+    read_edge = -1;
+    write_answered = 0;
+    read_answered = 0;
     read_data = '0;
-    @(posedge clk_cfg_out);
-    @(negedge clk_cfg_out);
-    s_axi_awvalid = 0;
-    s_axi_wvalid = 0;
-    s_axi_arvalid = 0;
     cycles = 0;
-    while (!(write_response && read_response) && cycles < 32) begin
-      if (s_axi_rvalid && !read_response) begin
-        read_data = s_axi_rdata;
-        read_response = 1;
+    forever begin
+      address_ready = s_axi_awready;
+      data_ready = s_axi_wready;
+      read_ready = s_axi_arready;
+      write_valid = s_axi_bvalid;
+      write_answer = s_axi_bresp;
+      read_valid = s_axi_rvalid;
+      read_answer = s_axi_rresp;
+      read_value = s_axi_rdata;
+      @(posedge clk_cfg_out);
+      if (s_axi_awvalid && address_ready)
+        address_edge = cycles;
+      if (s_axi_wvalid && data_ready)
+        data_edge = cycles;
+      if (s_axi_arvalid && read_ready)
+        read_edge = cycles;
+      if (write_valid && !write_answered) begin
+        write_answered = 1;
+        if (write_answer != write_response(write_address))
+          fail($sformatf("bresp %b for the write to %03h beside a read of %03h, expected %b", write_answer, write_address,
+                         read_address, write_response(write_address)));
+      end
+      if (read_valid && !read_answered) begin
+        read_answered = 1;
+        read_data = read_value;
+        if (read_answer != read_response(read_address))
+          fail($sformatf("rresp %b for the read of %03h beside a write to %03h, expected %b", read_answer, read_address,
+                         write_address, read_response(read_address)));
+        if (read_answer == RESPONSE_SLVERR && read_value != 32'h0)
+          fail($sformatf("rdata %08h with SLVERR for the read of %03h", read_value, read_address));
       end
-      if (s_axi_bvalid)
-        write_response = 1;
+      if ((write_answered && read_answered) || cycles >= 32)
+        break;
       @(negedge clk_cfg_out);
+      if (address_edge >= 0)
+        s_axi_awvalid = 0;
+      if (data_edge >= 0)
+        s_axi_wvalid = 0;
+      if (read_edge >= 0)
+        s_axi_arvalid = 0;
       cycles++;
     end
-    if (!(write_response && read_response))
-      fail("same-edge read and write not both answered");
-    s_axi_bready = 0;
-    s_axi_rready = 0;
-    axi_busy = 0;
+    if (!(write_answered && read_answered))
+      fail($sformatf("same-edge write to %03h and read of %03h not both answered", write_address, read_address));
+    else if (address_edge != read_edge || data_edge != read_edge)
+      fail($sformatf("write to %03h and read of %03h taken on different edges (%0d, %0d, %0d)", write_address, read_address,
+                     address_edge, data_edge, read_edge));
+    @(negedge clk_cfg_out);
+    axi_drop();
   endtask
 
   // Test mode: test_mode 1 and scan_en 0, every domain on test_clk while clk_core, clk_fe and clk_mac keep running
