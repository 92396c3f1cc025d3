deliberate test bug: the signature ignores every clear, its clear input tied to 0
expect: signature after a clear while idle

--- a/rtl/bromo_pec.sv
+++ b/rtl/bromo_pec.sv
@@ -391,7 +391,7 @@
     .scan_en       (scan_en),
     .beat_accepted (m_axis_tvalid & m_axis_tready),
     .beat_data     (m_axis_tdata),
-    .clear         (signature_clear),
+    .clear         (1'b0),
     .signature     (signature)
   );
 
