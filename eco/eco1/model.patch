--- a/tb/spc_model_pkg.sv
+++ b/tb/spc_model_pkg.sv
@@ -224,6 +224,11 @@
     bit [3:0] status_known;
     int updates;
 
+    // imaginary part taken with the last WEIGHT_k.re read, and the offset
+    // of the last weight read (-1 for none)
+    longint captured_im;
+    int last_weight_read;
+
     function new(int chain_number, spc_basis_model basis_model);
       chain = chain_number;
       basis = basis_model;
@@ -253,6 +258,8 @@
       status = 0;
       status_known = 4'hF;
       updates = 0;
+      captured_im = 0;
+      last_weight_read = -1;
     endfunction
 
     function void init_p(int context_index);
@@ -527,11 +534,15 @@
         data = 0;
       end else if (offset >= 'h100 && offset < 'h100 + 8 * TONES) begin
         tone = (offset - 'h100) / 8;
-        if (offset[2]) begin
+        if (offset[2] && last_weight_read == offset - 4) begin
+          data = 32'(captured_im);
+        end else if (offset[2]) begin
           data = 32'(weights[context_id][tone].im);
         end else begin
           data = 32'(weights[context_id][tone].re);
+          captured_im = weights[context_id][tone].im;
         end
+        last_weight_read = offset;
       end else begin
         response = RESP_DECERR;
       end
