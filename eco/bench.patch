Release 2.1: the AXI error flag in the testbench
A monitor follows the flag from the bus in every run and checks bit 4 of every STATUS read. The registers
run sets the flag by refused reads and writes, late and on the edge that loads STATUS, clears it by reads of
STATUS and by rst_core_n, and reads other registers while it is set, one of them while a SLVERR write
response is taken beside it.

--- a/tb/argent_cmp_tb.sv
+++ b/tb/argent_cmp_tb.sv
@@ -656,6 +656,64 @@
     end
   end
 
+  // AXI error flag as the bus shows it
+  // The slave's outputs are sampled at the falling edge of clk_cfg_out and the master's inputs at the rising
+  // edge, so that both are read as the rising edge takes them. The samples are taken again at each edge of
+  // rst_core_n, because the clock stops low during a core reset and restarts with a rising edge.
+  bit axi_error_flag = 0;
+  bit status_address_taken = 0;
+  bit status_data_due = 0;
+  bit status_data_flag = 0;
+  int status_reads_checked = 0;
+  bit slave_arready = 0;
+  bit slave_bvalid = 0;
+  logic [1:0] slave_bresp = '0;
+  bit slave_rvalid = 0;
+  logic [1:0] slave_rresp = '0;
+  logic [31:0] slave_rdata = '0;
+
+  function automatic void sample_slave();
+    slave_arready = s_axi_arready;
+    slave_bvalid = s_axi_bvalid;
+    slave_bresp = s_axi_bresp;
+    slave_rvalid = s_axi_rvalid;
+    slave_rresp = s_axi_rresp;
+    slave_rdata = s_axi_rdata;
+  endfunction
+
+  always @(negedge clk_cfg_out)
+    sample_slave();
+
+  always @(rst_core_n) begin
+    #0.001;
+    sample_slave();
+  end
+
+  always @(posedge clk_cfg_out) begin
+    bit error_taken;
+    bit status_loaded;
+    if (!rst_core_n) begin
+      axi_error_flag = 0;
+      status_address_taken = 0;
+      status_data_due = 0;
+    end else begin
+      if (status_data_due && slave_rvalid && s_axi_rready) begin
+        status_data_due = 0;
+        status_reads_checked++;
+        if (checks_on && ((slave_rdata & STATUS_AXI_ERR) != 0) != status_data_flag)
+          fail($sformatf("STATUS reads %08h, expected AXI_ERR %0d", slave_rdata, status_data_flag));
+      end
+      error_taken = (slave_bvalid && s_axi_bready && slave_bresp[1]) || (slave_rvalid && s_axi_rready && slave_rresp[1]);
+      status_loaded = status_address_taken;
+      if (status_loaded) begin
+        status_data_flag = axi_error_flag;
+        status_data_due = 1;
+      end
+      axi_error_flag = axi_error_next(axi_error_flag, error_taken, status_loaded);
+      status_address_taken = s_axi_arvalid && slave_arready && {s_axi_araddr[11:2], 2'b00} == REG_STATUS;
+    end
+  end
+
   // Uplink receiver
   int up_ready_percent = 100;
   bit up_hold = 0;
@@ -1685,6 +1743,7 @@
   endtask
 
   task automatic pass_run();
+    note($sformatf("AXI_ERR checked on %0d STATUS reads", status_reads_checked));
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -2677,6 +2736,227 @@
     read_and_write_same_edge(next_write, 32'h0, next_read, 1, read_data);
   endtask
 
+  // AXI error flag
+  task automatic expect_axi_error(bit expected, string where);
+    logic [31:0] value;
+    read_register(REG_STATUS, value);
+    if (((value & STATUS_AXI_ERR) != 0) != expected)
+      fail($sformatf("STATUS reads %08h %s, expected AXI_ERR %0d", value, where, expected));
+  endtask
+
+  // Present a write and leave its response waiting with bready at 0
+  task automatic write_response_waiting(logic [11:0] address);
+    bit address_done;
+    bit data_done;
+    int cycles;
+    @(negedge clk_cfg_out);
+    s_axi_awvalid = 1;
+    s_axi_awaddr = address;
+    s_axi_wvalid = 1;
+    s_axi_wdata = 32'hFFFFFFFF;
+    s_axi_wstrb = 4'hF;
+    s_axi_bready = 0;
+    address_done = 0;
+    data_done = 0;
+    cycles = 0;
+    while (!s_axi_bvalid && cycles < 16) begin
+      address_done = address_done || s_axi_awready;
+      data_done = data_done || s_axi_wready;
+      @(negedge clk_cfg_out);
+      if (address_done)
+        s_axi_awvalid = 0;
+      if (data_done)
+        s_axi_wvalid = 0;
+      cycles++;
+    end
+    if (!s_axi_bvalid || s_axi_bresp != write_response(address))
+      fail($sformatf("write to %03h left bvalid %b bresp %b waiting", address, s_axi_bvalid, s_axi_bresp));
+  endtask
+
+  // Read STATUS while a SLVERR write response waits, and let bready rise so that the write response is
+  // taken on the edge that loads the read data
+  task automatic write_error_on_status_load(output logic [31:0] status);
+    axi_lock();
+    write_response_waiting(12'h230);
+    repeat (3)
+      @(negedge clk_cfg_out);
+    if (!s_axi_arready)
+      fail("arready low before the STATUS read beside a waiting write response");
+    s_axi_arvalid = 1;
+    s_axi_araddr = REG_STATUS;
+    s_axi_rready = 0;
+    @(negedge clk_cfg_out);
+    s_axi_arvalid = 0;
+    if (s_axi_rvalid || !s_axi_bvalid)
+      fail($sformatf("after the STATUS address handshake: rvalid %b bvalid %b, expected 0 and 1", s_axi_rvalid,
+                     s_axi_bvalid));
+    s_axi_bready = 1;
+    @(negedge clk_cfg_out);
+    s_axi_bready = 0;
+    if (!s_axi_rvalid || s_axi_bvalid)
+      fail($sformatf("STATUS data and the write response not on one edge: rvalid %b bvalid %b", s_axi_rvalid,
+                     s_axi_bvalid));
+    status = s_axi_rdata;
+    s_axi_rready = 1;
+    @(negedge clk_cfg_out);
+    s_axi_rready = 0;
+    axi_drop();
+  endtask
+
+  // Hold a read response with rready at 0 while a write answered SLVERR is taken, and check that rdata holds
+  task automatic write_error_while_read_waits(logic [11:0] read_address, logic [11:0] write_address,
+                                              output logic [31:0] data);
+    logic [31:0] held;
+    int cycles;
+    axi_lock();
+    @(negedge clk_cfg_out);
+    s_axi_arvalid = 1;
+    s_axi_araddr = read_address;
+    s_axi_rready = 0;
+    @(negedge clk_cfg_out);
+    s_axi_arvalid = 0;
+    @(negedge clk_cfg_out);
+    if (!s_axi_rvalid)
+      fail($sformatf("read of %03h not answered on the edge after its address", read_address));
+    held = s_axi_rdata;
+    s_axi_awvalid = 1;
+    s_axi_awaddr = write_address;
+    s_axi_wvalid = 1;
+    s_axi_wdata = 32'hFFFFFFFF;
+    s_axi_wstrb = 4'hF;
+    s_axi_bready = 1;
+    cycles = 0;
+    repeat (8) begin
+      @(negedge clk_cfg_out);
+      if (!s_axi_awready)
+        s_axi_awvalid = 0;
+      if (!s_axi_wready)
+        s_axi_wvalid = 0;
+      if (!s_axi_rvalid || s_axi_rdata != held)
+        fail($sformatf("rdata went from %08h to %08h (rvalid %b) while rready was 0 and a write was answered",
+                       held, s_axi_rdata, s_axi_rvalid));
+      if (s_axi_bvalid)
+        cycles++;
+    end
+    if (cycles != 1)
+      fail($sformatf("write to %03h beside the waiting read: bvalid seen on %0d cycles with bready 1", write_address,
+                     cycles));
+    s_axi_bready = 0;
+    data = s_axi_rdata;
+    s_axi_rready = 1;
+    @(negedge clk_cfg_out);
+    axi_drop();
+  endtask
+
+  task automatic check_axi_error();
+    logic [31:0] value;
+    realtime handshake_time;
+    bit done;
+
+    // OKAY responses, prompt and late, leave the flag at 0
+    note("AXI_ERR: OKAY responses, SLVERR reads and writes, reads of STATUS");
+    read_register(REG_STATUS, value);
+    expect_axi_error(0, "on a second read with no SLVERR between");
+    write_register(REG_LOOP_SETPOINT, 32'h0AA);
+    read_register(REG_LOOP_SETPOINT, value);
+    axi_response_delay = 4;
+    axi_write(REG_RATE, 32'h5, 4'hF, 0, 0, done);
+    axi_read(REG_RATE, 0, value, handshake_time, done);
+    axi_response_delay = 0;
+    expect_axi_error(0, "after OKAY reads and writes");
+
+    // A refused read and a refused write each set it, and the read that returns it clears it
+    axi_read(12'h01C, 0, value, handshake_time, done);
+    expect_axi_error(1, "after a refused read");
+    expect_axi_error(0, "after the read of STATUS that returned the flag");
+    axi_write(12'h230, 32'hFFFFFFFF, 4'hF, 0, 0, done);
+    expect_axi_error(1, "after a refused write");
+    expect_axi_error(0, "after the read of STATUS that returned the flag");
+    axi_write(REG_STATUS, 32'hFFFFFFFF, 4'hF, 0, 0, done);
+    expect_axi_error(1, "after a write to STATUS");
+    expect_axi_error(0, "after the read of STATUS that returned the flag");
+
+    // While it is set, other reads return their own data and OKAY responses leave it set
+    note("AXI_ERR set: CTRL, LOOP_SETPOINT and refused reads return their own data");
+    axi_write(12'hFFC, 32'hFFFFFFFF, 4'hF, 0, 0, done);
+    write_register(REG_CTRL, SHAPE_EN);
+    expect_register(REG_CTRL, 32'hFFFFFFFF, SHAPE_EN, "CTRL with AXI_ERR set");
+    expect_register(REG_LOOP_SETPOINT, 32'hFFFFFFFF, 32'h0AA, "LOOP_SETPOINT with AXI_ERR set");
+    axi_read(12'h0C0, 0, value, handshake_time, done);
+    if (value != 32'h0)
+      fail($sformatf("refused read with AXI_ERR set gives %08h", value));
+    axi_response_delay = 3;
+    axi_read(REG_CTRL, 0, value, handshake_time, done);
+    axi_response_delay = 0;
+    if (value != SHAPE_EN)
+      fail($sformatf("CTRL read with rready late and AXI_ERR set gives %08h", value));
+    write_register(REG_CTRL, 32'h0);
+    expect_axi_error(1, "after OKAY responses with the flag set");
+    expect_axi_error(0, "after the read of STATUS that returned the flag");
+
+    // A response that waits for its ready sets the flag once, on its handshake
+    note("AXI_ERR: SLVERR responses held for 5 cycles, STATUS read while a write response waits");
+    axi_response_delay = 5;
+    axi_read(12'h21C, 0, value, handshake_time, done);
+    axi_response_delay = 0;
+    expect_axi_error(1, "after a refused read taken 5 cycles late");
+    expect_axi_error(0, "after the read of STATUS that returned the flag");
+    axi_response_delay = 5;
+    axi_write(12'h21C, 32'hFFFFFFFF, 4'h0, 0, 0, done);
+    axi_response_delay = 0;
+    expect_axi_error(1, "after a refused write taken 5 cycles late");
+    expect_axi_error(0, "after the read of STATUS that returned the flag");
+    axi_lock();
+    write_response_waiting(REG_ID);
+    repeat (4)
+      @(negedge clk_cfg_out);
+    axi_busy = 0;
+    expect_axi_error(0, "while a SLVERR write response waits for bready");
+    expect_axi_error(0, "on a second read while the write response waits");
+    axi_lock();
+    @(negedge clk_cfg_out);
+    if (!s_axi_bvalid)
+      fail("write response stopped waiting with bready at 0");
+    s_axi_bready = 1;
+    @(negedge clk_cfg_out);
+    axi_drop();
+    expect_axi_error(1, "after the waiting write response was taken");
+    expect_axi_error(0, "after the read of STATUS that returned the flag");
+
+    // A SLVERR response taken on the edge that loads STATUS sets the flag again
+    note("AXI_ERR: SLVERR write response taken on the edge that loads STATUS");
+    write_error_on_status_load(value);
+    if (value & STATUS_AXI_ERR)
+      fail($sformatf("STATUS read beside a write response gives %08h, expected AXI_ERR 0", value));
+    expect_axi_error(1, "after a SLVERR response on the edge that loaded STATUS");
+    expect_axi_error(0, "after the read of STATUS that returned the flag");
+    axi_read(12'h030, 0, value, handshake_time, done);
+    write_error_on_status_load(value);
+    if (!(value & STATUS_AXI_ERR))
+      fail($sformatf("STATUS read beside a write response gives %08h, expected AXI_ERR 1", value));
+    expect_axi_error(1, "after a SLVERR response on the edge that loaded and cleared STATUS");
+    expect_axi_error(0, "after the read of STATUS that returned the flag");
+
+    // rdata holds while a write is answered SLVERR beside a waiting read
+    note("AXI_ERR: SLVERR write response taken while a read of CTRL waits");
+    write_register(REG_CTRL, SHAPE_EN);
+    write_error_while_read_waits(REG_CTRL, 12'h01C, value);
+    if (value != SHAPE_EN)
+      fail($sformatf("CTRL read beside a SLVERR write gives %08h", value));
+    write_error_while_read_waits(REG_LOOP_SETPOINT, REG_CONFIG, value);
+    if (value != 32'h0AA)
+      fail($sformatf("LOOP_SETPOINT read beside a SLVERR write gives %08h", value));
+    write_register(REG_CTRL, 32'h0);
+    expect_axi_error(1, "after SLVERR writes beside waiting reads");
+
+    // The core reset clears it
+    note("AXI_ERR: set, then rst_core_n");
+    axi_read(12'h01C, 0, value, handshake_time, done);
+    pulse_reset(RESET_CORE, minimum_length(RESET_CORE));
+    expect_axi_error(0, "after rst_core_n");
+    recover(RESET_CORE, "rst_core_n with AXI_ERR set");
+  endtask
+
   task automatic run_registers();
     logic [31:0] value;
     logic [31:0] old_value;
@@ -2741,7 +3021,7 @@
     // Read-only registers and unmapped addresses
     check_read_only(REG_ID, 32'hFFFFFFFF, "ID");
     check_read_only(REG_CONFIG, 32'hFFFFFFFF, "CONFIG");
-    check_read_only(REG_STATUS, 32'hFFFFFFFF, "STATUS");
+    check_read_only(REG_STATUS, ~STATUS_AXI_ERR, "STATUS");
     check_read_only(REG_DEPTH + 12'h4, 32'hFFFFFFFF, "DEPTH[1]");
     check_read_only(REG_CH_BEATS + 12'h30, 32'hFFFFFFFF, "CH_BEATS[3]");
     check_read_only(REG_GRANTS, 32'hFFFFFFFF, "GRANTS");
@@ -2760,6 +3040,8 @@
     axi_write(REG_REVISION, 32'hFFFFFFFF, 4'b0010, 0, 0, done);
     expect_register(REG_REVISION, 32'hFFFFFFFF, REVISION_VALUE, "REVISION after a write of ones to byte 1");
 
+    check_axi_error();
+
     unmapped[0] = 12'h030;
     unmapped[1] = 12'h01C;
     unmapped[2] = 12'h02C;
@@ -2917,6 +3199,10 @@
       if (address == REG_CYCLES) begin
         if (words_after[word] <= words_before[word])
           fail($sformatf("CYCLES went from %0d to %0d across writes", words_before[word], words_after[word]));
+      end else if (address == REG_STATUS) begin
+        if ((words_after[word] & ~STATUS_AXI_ERR) != (words_before[word] & ~STATUS_AXI_ERR))
+          fail($sformatf("STATUS went from %08h to %08h across writes to read-only and unmapped words",
+                         words_before[word], words_after[word]));
       end else if (words_after[word] != words_before[word]) begin
         fail($sformatf("word %03h went from %08h to %08h across writes to read-only and unmapped words", address,
                        words_before[word], words_after[word]));
