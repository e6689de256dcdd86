Release 2.1: REVISION 0x0201 and the AXI error flag in the reference model
The flag's next state over one clk_cfg edge and its STATUS bit, as the interface states them.

--- a/model/argent_cmp_model.sv
+++ b/model/argent_cmp_model.sv
@@ -273,8 +273,11 @@
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
 
-  // Release 2.0: major 2, minor 0
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0200;
+  // Release 2.1: major 2, minor 1
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0201;
+
+  // STATUS bit of the AXI error flag
+  localparam logic [31:0] STATUS_AXI_ERR = 32'h0000_0010;
 
   // Words that a read answers with OKAY, with address bits [1:0] ignored
   function automatic bit register_mapped(logic [11:0] address);
@@ -307,6 +310,13 @@
     return register_writable(address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
   endfunction
 
+  // AXI error flag after one clk_cfg edge
+  // A SLVERR response taken on the edge sets the flag, and the edge that loads the read data of STATUS
+  // clears it. When both fall on one edge the flag is set.
+  function automatic bit axi_error_next(bit flag, bit error_taken, bit status_loaded);
+    return error_taken || (flag && !status_loaded);
+  endfunction
+
   // Value of a register after a write of its strobed bytes, under the mask of its bits
   function automatic logic [31:0] register_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe,
                                                  logic [31:0] mask);
