Release 1.2: SLVERR responses of the AXI4-Lite slave (RTL)
A write to a word that no write changes and a read of an unmapped word answer SLVERR. Two registers,
write_error and read_error, are decoded on the response_due and read_due edges; bit 1 of each response
bus is its register ANDed with the valid output. Applied by eco/eco.mk to a copy under build/eco/src.

--- a/rtl/cmp_csr.sv
+++ b/rtl/cmp_csr.sv
@@ -58,6 +58,18 @@
 
   localparam logic [31:0] BLOCK_CONFIG = {8'd0, 8'd16, 8'(1024 / FRAME_SLOTS), 8'(FRAME_SLOTS)};
 
+  // Words that a write changes: CONTROL, RATE, CAPACITY, SETPOINT, GAIN, BASE and the 16 overrides
+  function automatic logic writable(input logic [9:0] word);
+    return word == 10'h002 || word == 10'h004 || word == 10'h005 || word == 10'h008 || word == 10'h009 ||
+           word == 10'h00A || (word >= 10'h010 && word <= 10'h01F);
+  endfunction
+
+  // Words that a read answers with OKAY: the registers, the monitors and the counters but the hole at 0x21C
+  function automatic logic readable(input logic [9:0] word);
+    return word <= 10'h005 || (word >= 10'h008 && word <= 10'h00A) || (word >= 10'h010 && word <= 10'h02F) ||
+           (word >= 10'h040 && word <= 10'h086) || (word >= 10'h088 && word <= 10'h08B);
+  endfunction
+
   // Merge the strobed bytes of a write into a register value
   function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
     logic [31:0] value;
@@ -85,7 +97,6 @@
   assign s_axi_awready = awready && rst_n;
   assign s_axi_wready  = wready && rst_n;
   assign s_axi_bvalid  = bvalid && rst_n;
-  assign s_axi_bresp   = 2'b00;
 
   assign aw_take = s_axi_awvalid && s_axi_awready;
   assign w_take  = s_axi_wvalid && s_axi_wready;
@@ -123,6 +134,21 @@
     end
   end
 
+  // Answer SLVERR to a write that changes no register
+  // The response is decoded on the edge after the write, while write_word still holds the address,
+  // and bit 1 is ANDed with the valid output, which carries the reset at once.
+  logic write_error;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      write_error <= 1'b0;
+    end else if (response_due) begin
+      write_error <= !writable(write_word);
+    end
+  end
+
+  assign s_axi_bresp = {write_error && s_axi_bvalid, 1'b0};
+
   // Hold the registers
   logic [3:0]  control;
   logic [16:0] rate;
@@ -202,7 +228,6 @@
 
   assign s_axi_arready = arready && rst_n;
   assign s_axi_rvalid  = rvalid && rst_n;
-  assign s_axi_rresp   = 2'b00;
 
   assign ar_take = s_axi_arvalid && s_axi_arready;
   assign r_take  = s_axi_rvalid && s_axi_rready;
@@ -267,4 +292,18 @@
     end
   end
 
+  // Answer SLVERR to a read of an unmapped word, from the same decode cycle as the data
+  // Every unmapped word already reads as 0. Bit 1 is ANDed with the valid output, which carries the reset.
+  logic read_error;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_error <= 1'b0;
+    end else if (read_due) begin
+      read_error <= !readable(read_word);
+    end
+  end
+
+  assign s_axi_rresp = {read_error && s_axi_rvalid, 1'b0};
+
 endmodule
