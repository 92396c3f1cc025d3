diff -ruN a/rtl/bromo_pec.sv b/rtl/bromo_pec.sv
--- a/rtl/bromo_pec.sv
+++ b/rtl/bromo_pec.sv
@@ -332,6 +332,9 @@
     .pipeline_busy (pipeline_busy)
   );
 
+  logic [31:0] signature;
+  logic        signature_clear;
+
   regs #(.LANES(LANES)) u_regs (
     .clk              (clk),
     .rst_sync         (rst_sync),
@@ -377,7 +380,19 @@
     .gain_lane        (gain_lane),
     .gain_wdata       (gain_wdata),
     .gain_ack         (gain_ack),
-    .gain_rdata       (gain_rdata)
+    .gain_rdata       (gain_rdata),
+    .signature        (signature),
+    .signature_clear  (signature_clear)
+  );
+
+  out_signature #(.WIDTH(4*LANES)) u_out_signature (
+    .clk           (clk),
+    .rst_sync      (rst_sync),
+    .scan_en       (scan_en),
+    .beat_accepted (m_axis_tvalid & m_axis_tready),
+    .beat_data     (m_axis_tdata),
+    .clear         (signature_clear),
+    .signature     (signature)
   );
 
 endmodule
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -11,4 +11,5 @@
 rtl/requantizer.sv
 rtl/stream_out.sv
 rtl/regs.sv
+rtl/out_signature.sv
 rtl/bromo_pec.sv
diff -ruN a/rtl/out_signature.sv b/rtl/out_signature.sv
--- a/rtl/out_signature.sv
+++ b/rtl/out_signature.sv
@@ -0,0 +1,42 @@
+module out_signature #(
+  parameter int WIDTH = 32
+) (
+  input  logic             clk,
+  input  logic             rst_sync,
+  input  logic             scan_en,
+
+  input  logic             beat_accepted,
+  input  logic [WIDTH-1:0] beat_data,
+  input  logic             clear,
+  output logic [31:0]      signature
+);
+
+  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
+
+  // the gate also opens during reset, so that rst_n clears the signature
+  // while the output is stalled
+  logic signature_clk;
+
+  cg_clock_gate u_signature_gate (
+    .clk         (clk),
+    .enable      (beat_accepted | clear | rst_sync),
+    .test_enable (scan_en),
+    .gated_clk   (signature_clk)
+  );
+
+  // a clear acts before the beat accepted at its edge is added
+  logic [31:0] base;
+  logic [31:0] added;
+
+  assign base = clear ? 32'd0 : signature;
+  assign added = beat_accepted ? 32'(beat_data) : 32'd0;
+
+  always_ff @(posedge signature_clk) begin
+    if (rst_sync) begin
+      signature <= '0;
+    end else begin
+      signature <= {base[30:0], 1'b0} ^ (base[31] ? POLYNOMIAL : 32'd0) ^ added;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -51,7 +51,10 @@
   output logic [$clog2(LANES)-1:0] gain_lane,
   output logic [11:0]              gain_wdata,
   input  logic                     gain_ack,
-  input  logic [11:0]              gain_rdata
+  input  logic [11:0]              gain_rdata,
+
+  input  logic [31:0]              signature,
+  output logic                     signature_clear
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4250_4543;
@@ -218,7 +221,7 @@
 
   always_comb begin
     case (register_index)
-      6'd0, 6'd1, 6'd2, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd12, 6'd13, 6'd14, 6'd15, 6'd16, 6'd17:
+      6'd0, 6'd1, 6'd2, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd12, 6'd13, 6'd14, 6'd15, 6'd16, 6'd17, 6'd20, 6'd21:
         register_hit = ahb_haddr[15:8] == 8'h01;
       default:
         register_hit = 1'b0;
@@ -393,6 +396,8 @@
       6'd14:   register_rdata = 16'(mod_pending_q[35:24]);
       6'd15:   register_rdata = 16'(commit_q);
       6'd16:   register_rdata = band_count;
+      6'd20:   register_rdata = signature[15:0];
+      6'd21:   register_rdata = signature[31:16];
       default: register_rdata = {14'd0, pipeline_busy, frame_open};
     endcase
   end
@@ -470,6 +475,9 @@
 
   assign gain_req = compute_state_q == C_GAIN;
 
+  // output signature
+  assign signature_clear = register_write & (request_address_q[5:0] == 6'd20);
+
   // pending copies
   always_ff @(posedge clk) begin
     if (rst_sync) begin
