Release 2.1: the AXI error flag in STATUS and REVISION 0x0201 (RTL)
One register, axi_error, is set by a write or read response taken with SLVERR and cleared on the read_due
edge of a read of STATUS, where a response taken on that edge sets it again. It is bit 4 of STATUS.
Applied by eco/source.mk to a copy under build/metal/src.

--- a/rtl/cmp_csr.sv
+++ b/rtl/cmp_csr.sv
@@ -56,7 +56,7 @@
 
   localparam logic [31:0] BLOCK_ID = 32'h4143_4D50;
 
-  localparam logic [15:0] REVISION = 16'h0200;
+  localparam logic [15:0] REVISION = 16'h0201;
 
   localparam logic [31:0] BLOCK_CONFIG = {8'd0, 8'd16, 8'(1024 / FRAME_SLOTS), 8'(FRAME_SLOTS)};
 
@@ -268,11 +268,30 @@
     assign revision[b] = REVISION[b] ? high : low;
   end
 
+  // Hold the AXI error flag
+  // A SLVERR handshake on the edge that loads the read data of STATUS sets the flag again, so that no
+  // error between two reads of STATUS is lost.
+  logic axi_error;
+  logic axi_error_set;
+  logic axi_error_clear;
+
+  assign axi_error_set   = (b_take && s_axi_bresp[1]) || (r_take && s_axi_rresp[1]);
+  assign axi_error_clear = read_due && (read_word == 10'h003);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      axi_error <= 1'b0;
+    end else begin
+      axi_error <= axi_error_set || (axi_error && !axi_error_clear);
+    end
+  end
+
   // Select the read data
   logic [31:0] status_word;
   logic [31:0] read_value;
 
-  assign status_word = {7'd0, entries_used, free_slots, 4'd0, entries_used[8], uplink_flushing, map_flushing, ingress_flushing};
+  assign status_word = {7'd0, entries_used, free_slots, 3'd0, axi_error, entries_used[8], uplink_flushing, map_flushing,
+                        ingress_flushing};
 
   always_comb begin
     read_value = 32'd0;
