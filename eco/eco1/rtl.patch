--- a/rtl/chain/spc_chain_control.sv
+++ b/rtl/chain/spc_chain_control.sv
@@ -233,18 +233,45 @@
   // answer in the cycle after the request
   logic [31:0] read_value;
   logic        read_error;
+  logic        weight_address;
   logic [ROW_BITS-1:0] weight_tone;
   logic [47:0] weight_word;
+  logic [23:0] imaginary_word;
 
+  assign weight_address = cfg_addr[11:8] == 4'h1 && (TONES == 8 ? cfg_addr[7:6] == 2'b00 : cfg_addr[7:3] < 5'(TONES))
+                          && cfg_addr[1:0] == 2'b00;
   assign weight_tone = cfg_addr[ROW_BITS+2:3];
   assign weight_word = weight_in_use[weight_tone];
 
+  // capture the imaginary part along with the real part, so that the two
+  // reads of one weight come from the same update
+  logic        weight_read;
+  logic        last_read_real;
+  logic [ROW_BITS-1:0] last_read_tone;
+  logic [23:0] captured_imaginary;
+
+  assign weight_read = cfg_req && !cfg_we && weight_address;
+  assign imaginary_word = (last_read_real && last_read_tone == weight_tone) ? captured_imaginary : weight_word[47:24];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_read_real <= 1'b0;
+      last_read_tone <= '0;
+      captured_imaginary <= '0;
+    end else if (weight_read) begin
+      last_read_real <= !cfg_addr[2];
+      if (!cfg_addr[2]) begin
+        last_read_tone <= weight_tone;
+        captured_imaginary <= weight_word[47:24];
+      end
+    end
+  end
+
   always_comb begin
     read_value = '0;
     read_error = 1'b0;
-    if (cfg_addr[11:8] == 4'h1 && (TONES == 8 ? cfg_addr[7:6] == 2'b00 : cfg_addr[7:3] < 5'(TONES))
-        && cfg_addr[1:0] == 2'b00) begin
-      read_value = cfg_addr[2] ? 32'($signed(weight_word[47:24])) : 32'($signed(weight_word[23:0]));
+    if (weight_address) begin
+      read_value = cfg_addr[2] ? 32'($signed(imaginary_word)) : 32'($signed(weight_word[23:0]));
       read_error = cfg_we;
     end else begin
       case (cfg_addr)
