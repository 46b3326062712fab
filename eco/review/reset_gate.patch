--- a/rtl/fse_encoder.sv
+++ b/rtl/fse_encoder.sv
@@ -35,15 +35,17 @@
     .reset    (reset)
   );
 
-  // Close both handshakes while rst_n is low
+  // Close both handshakes while rst_n is low or the synchronizer holds the reset
   // rst_n gates the two ports directly, ahead of the synchronizer, so that they are closed from power-up on. It
   // reaches no register here, so the units keep their own handshakes, and a beat that they take or send while rst_n
-  // is low is discarded by the reset that follows.
+  // is low is discarded by the reset that follows. The synchronizer's output also holds them closed from the edge
+  // after the first one that samples a pulse, so that a pulse of two cycles cannot reopen them before the units
+  // take the reset.
   logic ingest_in_ready;
   logic framer_out_valid;
 
-  assign in_ready = ingest_in_ready & rst_n;
-  assign out_valid = framer_out_valid & rst_n;
+  assign in_ready = ingest_in_ready & rst_n & ~reset;
+  assign out_valid = framer_out_valid & rst_n & ~reset;
 
   // Ingest to buffer and block_control
   logic         open_allow;
