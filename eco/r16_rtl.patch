--- a/rtl/nmb_ahb_registers.sv
+++ b/rtl/nmb_ahb_registers.sv
@@ -355,6 +355,28 @@
     .q   (status_acknowledge_sync)
   );
 
+  // SNAPSHOT AFTER THE CONFIGURATION
+  // STATUS[0] waits for a snapshot whose request rose after the core's acknowledge of the
+  // configuration was seen here, so every snapshot field read once it is 1 was taken after the
+  // core applied that configuration. Both flags clear while that acknowledge is high.
+  logic status_request_rises;
+  logic status_requested;                  // a request rose after the configuration's acknowledge
+  logic status_fresh;                      // the copy holds that request's snapshot
+
+  assign status_request_rises = ~status_acknowledge_sync & (status_hold == 2'd0) & ~status_request;
+
+  always_ff @(posedge hclk) begin
+    if (!ahb_hresetn || config_acknowledge_sync) begin
+      status_requested <= 1'b0;
+      status_fresh     <= 1'b0;
+    end else begin
+      if (status_request_rises)
+        status_requested <= 1'b1;
+      if (status_requested && status_acknowledge_sync)
+        status_fresh <= 1'b1;
+    end
+  end
+
   // Zero until the core holds a configuration, which covers the core reset.
   always_ff @(posedge hclk) begin
     if (!ahb_hresetn || !config_valid_sync)
@@ -368,7 +390,7 @@
     case (word_address)
       WORD_ID:                ahb_hrdata = ID_VALUE;
       WORD_CONTROL:           ahb_hrdata = {30'd0, control_alarm_hold, control_enable};
-      WORD_STATUS:            ahb_hrdata = {28'd0, status_copy.alarm, status_copy.busy, core_ready_sync, config_applied};
+      WORD_STATUS:            ahb_hrdata = {28'd0, status_copy.alarm, status_copy.busy, core_ready_sync, config_applied & status_fresh};
       WORD_SENSOR_CONFIG:     ahb_hrdata = {23'd0, sensor_enable, 2'd0, sensor_threshold};
       WORD_SENSOR_READOUT:    ahb_hrdata = {15'd0, status_copy.alarm, status_copy.temp_code, 2'd0, status_copy.droop_code};
       WORD_ERRORS:            ahb_hrdata = {30'd0, errors_sync};
