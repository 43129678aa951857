--- a/rtl/nmb.sv
+++ b/rtl/nmb.sv
@@ -57,11 +57,14 @@
   logic [5:0]     config_threshold;
   logic           config_sensor_enable;
   logic [1:0]     error_clear;
+  logic           peak_clear;
   logic [1:0]     errors;
   logic           status_busy;
   logic           status_alarm;
   logic [5:0]     status_droop_code;
   logic [7:0]     status_temp_code;
+  logic [5:0]     droop_peak;
+  logic [7:0]     droop_peak_temp;
   logic [31:0]    tile_count;
   logic [31:0]    alarm_hold_cycles;
   logic [159:0]   read_counts;
@@ -90,11 +93,14 @@
     .config_threshold     (config_threshold),
     .config_sensor_enable (config_sensor_enable),
     .error_clear          (error_clear),
+    .peak_clear           (peak_clear),
     .errors               (errors),
     .status_busy          (status_busy),
     .status_alarm         (status_alarm),
     .status_droop_code    (status_droop_code),
     .status_temp_code     (status_temp_code),
+    .droop_peak           (droop_peak),
+    .droop_peak_temp      (droop_peak_temp),
     .tile_count           (tile_count),
     .alarm_hold_cycles    (alarm_hold_cycles),
     .read_counts          (read_counts),
@@ -152,7 +158,9 @@
     .sensor_temp_code  (sensor_temp_code),
     .order_drop        (order_drop),
     .overflow_drop     (overflow_drop),
+    .config_sensor_enable (config_sensor_enable),
     .error_clear       (error_clear),
+    .peak_clear        (peak_clear),
     .voxel_last        (voxel_last),
     .read_strobe       (read_strobe),
     .errors            (errors),
@@ -160,6 +168,8 @@
     .status_alarm      (status_alarm),
     .status_droop_code (status_droop_code),
     .status_temp_code  (status_temp_code),
+    .droop_peak        (droop_peak),
+    .droop_peak_temp   (droop_peak_temp),
     .tile_count        (tile_count),
     .alarm_hold_cycles (alarm_hold_cycles),
     .read_counts       (read_counts),
--- a/rtl/nmb_ahb_registers.sv
+++ b/rtl/nmb_ahb_registers.sv
@@ -24,11 +24,14 @@
   output logic [5:0]   config_threshold,
   output logic         config_sensor_enable,
   output logic [1:0]   error_clear,         // one-cycle pulse: [0] order, [1] overflow
+  output logic         peak_clear,          // one-cycle pulse
   input  logic [1:0]   errors,              // sticky levels held in the core
   input  logic         status_busy,
   input  logic         status_alarm,
   input  logic [5:0]   status_droop_code,
   input  logic [7:0]   status_temp_code,
+  input  logic [5:0]   droop_peak,
+  input  logic [7:0]   droop_peak_temp,
   input  logic [31:0]  tile_count,
   input  logic [31:0]  alarm_hold_cycles,
   input  logic [159:0] read_counts,         // level 3+i at [32i+31:32i]
@@ -50,11 +53,15 @@
   localparam logic [9:0] WORD_READS_LEVEL6      = 10'd11;
   localparam logic [9:0] WORD_READS_LEVEL7      = 10'd12;
   localparam logic [9:0] WORD_TILE_VOXELS       = 10'd13;
+  localparam logic [9:0] WORD_DROOP_PEAK        = 10'd14;
   localparam logic [9:0] WORD_PARKED            = 10'h3FF;
 
-  localparam logic [31:0] ID_VALUE = {24'h4E4D42, 4'd1, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = {24'h4E4D42, 4'd2, 4'(LANES)};
 
+  // The peak leads, so the older fields keep their bit positions.
   typedef struct packed {
+    logic [5:0]   droop_peak;
+    logic [7:0]   droop_peak_temp;
     logic         busy;
     logic         alarm;
     logic [5:0]   droop_code;
@@ -72,6 +79,7 @@
   logic       write_control;
   logic       write_sensor_config;
   logic       write_errors;
+  logic       write_droop_peak;
 
   assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;
 
@@ -90,6 +98,7 @@
   assign write_control       = write_phase & (word_address == WORD_CONTROL);
   assign write_sensor_config = write_phase & (word_address == WORD_SENSOR_CONFIG);
   assign write_errors        = write_phase & (word_address == WORD_ERRORS);
+  assign write_droop_peak    = write_phase & (word_address == WORD_DROOP_PEAK);
 
   assign ahb_hreadyout = 1'b1;
   assign ahb_hresp     = 1'b0;
@@ -198,23 +207,23 @@
   assign config_applied = ~config_due & ~config_request & ~config_acknowledge_sync & config_valid_sync;
 
   // ERROR CLEAR CROSSING
-  logic [1:0] clear_written;
-  logic [1:0] clear_pending;
+  logic [2:0] clear_written;               // [2] droop peak
+  logic [2:0] clear_pending;
   logic       clear_request;
   logic       clear_load;
-  logic [1:0] clear_transfer;
+  logic [2:0] clear_transfer;
   logic       clear_request_sync;
   logic       clear_acknowledge;
   logic       clear_acknowledge_sync;
 
-  assign clear_written = {2{write_errors}} & ahb_hwdata[1:0];
+  assign clear_written = {write_droop_peak, {2{write_errors}} & ahb_hwdata[1:0]};
   assign clear_load    = (|clear_pending) & ~clear_request & ~clear_acknowledge_sync;
 
   // Bits leave the pending set as they are loaded, so a clear written while
   // the same bit is in flight goes again in the next transfer.
   always_ff @(posedge hclk) begin
     if (!ahb_hresetn) begin
-      clear_pending <= 2'b00;
+      clear_pending <= 3'b000;
       clear_request <= 1'b0;
     end else begin
       if (clear_load)
@@ -249,7 +258,8 @@
   end
 
   always_ff @(posedge clk) begin
-    error_clear <= {2{clear_request_sync & ~clear_acknowledge}} & clear_transfer;
+    error_clear <= {2{clear_request_sync & ~clear_acknowledge}} & clear_transfer[1:0];
+    peak_clear  <= clear_request_sync & ~clear_acknowledge & clear_transfer[2];
   end
 
   nmb_sync u_sync_clear_acknowledge (
@@ -331,6 +341,8 @@
       status_snapshot.alarm_hold_cycles <= alarm_hold_cycles;
       status_snapshot.read_counts       <= read_counts;
       status_snapshot.tile_voxels       <= tile_voxels;
+      status_snapshot.droop_peak        <= droop_peak;
+      status_snapshot.droop_peak_temp   <= droop_peak_temp;
     end
   end
 
@@ -365,6 +377,7 @@
       WORD_READS_LEVEL6:      ahb_hrdata = status_copy.read_counts[127:96];
       WORD_READS_LEVEL7:      ahb_hrdata = status_copy.read_counts[159:128];
       WORD_TILE_VOXELS:       ahb_hrdata = {20'd0, status_copy.tile_voxels};
+      WORD_DROOP_PEAK:        ahb_hrdata = {16'd0, status_copy.droop_peak_temp, 2'd0, status_copy.droop_peak};
       default:                ahb_hrdata = 32'd0;
     endcase
   end
--- a/rtl/nmb_control.sv
+++ b/rtl/nmb_control.sv
@@ -22,7 +22,9 @@
   input  logic [7:0]            sensor_temp_code,
   input  logic                  order_drop,
   input  logic                  overflow_drop,
+  input  logic                  config_sensor_enable,
   input  logic [1:0]            error_clear,
+  input  logic                  peak_clear,
   input  logic [10:0]           voxel_last,
   input  logic [LANES-1:0][4:0] read_strobe,
   output logic [1:0]            errors,
@@ -30,6 +32,8 @@
   output logic                  status_alarm,
   output logic [5:0]            status_droop_code,
   output logic [7:0]            status_temp_code,
+  output logic [5:0]            droop_peak,
+  output logic [7:0]            droop_peak_temp,
   output logic [31:0]           tile_count,
   output logic [31:0]           alarm_hold_cycles,
   output logic [159:0]          read_counts,
@@ -111,6 +115,35 @@
     status_temp_code <= sensor_temp_code;
   end
 
+  // DROOP PEAK
+  // The sensor drives the code of edge e under the enable that it took at e, and the code is
+  // registered at e+1, so the enable is delayed by two edges to meet it.
+  logic [1:0] peak_enable;
+  logic       peak_counts;
+
+  always_ff @(posedge clk) begin
+    if (!rst_core_n)
+      peak_enable <= 2'b00;
+    else
+      peak_enable <= {peak_enable[0], config_sensor_enable};
+  end
+
+  assign peak_counts = peak_enable[1];
+
+  // A clear restarts the peak from the code compared in its own cycle.
+  always_ff @(posedge clk) begin
+    if (!rst_core_n) begin
+      droop_peak      <= '0;
+      droop_peak_temp <= '0;
+    end else if (peak_clear) begin
+      droop_peak      <= peak_counts ? status_droop_code : 6'd0;
+      droop_peak_temp <= peak_counts ? status_temp_code : 8'd0;
+    end else if (peak_counts && status_droop_code > droop_peak) begin
+      droop_peak      <= status_droop_code;
+      droop_peak_temp <= status_temp_code;
+    end
+  end
+
   // STICKY ERRORS
   always_ff @(posedge clk) begin
     if (!rst_core_n)
