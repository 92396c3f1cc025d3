deliberate test bug: the signature's polynomial loses its x^2 tap (0x04C11DB3 for 0x04C11DB7)
expect: worked example: signature read

--- a/rtl/out_signature.sv
+++ b/rtl/out_signature.sv
@@ -11,7 +11,7 @@
   output logic [31:0]      signature
 );
 
-  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
+  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB3;
 
   // the gate also opens during reset, so that rst_n clears the signature
   // while the output is stalled
