--- a/rtl/nmb.sv
+++ b/rtl/nmb.sv
@@ -65,6 +65,7 @@
   logic [7:0]     status_temp_code;
   logic [5:0]     droop_peak;
   logic [7:0]     droop_peak_temp;
+  logic           alarm_seen;
   logic [31:0]    tile_count;
   logic [31:0]    alarm_hold_cycles;
   logic [159:0]   read_counts;
@@ -101,6 +102,7 @@
     .status_temp_code     (status_temp_code),
     .droop_peak           (droop_peak),
     .droop_peak_temp      (droop_peak_temp),
+    .alarm_seen           (alarm_seen),
     .tile_count           (tile_count),
     .alarm_hold_cycles    (alarm_hold_cycles),
     .read_counts          (read_counts),
@@ -170,6 +172,7 @@
     .status_temp_code  (status_temp_code),
     .droop_peak        (droop_peak),
     .droop_peak_temp   (droop_peak_temp),
+    .alarm_seen        (alarm_seen),
     .tile_count        (tile_count),
     .alarm_hold_cycles (alarm_hold_cycles),
     .read_counts       (read_counts),
--- a/rtl/nmb_ahb_registers.sv
+++ b/rtl/nmb_ahb_registers.sv
@@ -32,6 +32,7 @@
   input  logic [7:0]   status_temp_code,
   input  logic [5:0]   droop_peak,
   input  logic [7:0]   droop_peak_temp,
+  input  logic         alarm_seen,
   input  logic [31:0]  tile_count,
   input  logic [31:0]  alarm_hold_cycles,
   input  logic [159:0] read_counts,         // level 3+i at [32i+31:32i]
@@ -56,10 +57,11 @@
   localparam logic [9:0] WORD_DROOP_PEAK        = 10'd14;
   localparam logic [9:0] WORD_PARKED            = 10'h3FF;
 
-  localparam logic [31:0] ID_VALUE = {24'h4E4D42, 4'd2, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = {24'h4E4D42, 4'd3, 4'(LANES)};
 
-  // The peak leads, so the older fields keep their bit positions.
+  // The newest field leads, so the older fields keep their bit positions.
   typedef struct packed {
+    logic         alarm_seen;
     logic [5:0]   droop_peak;
     logic [7:0]   droop_peak_temp;
     logic         busy;
@@ -343,6 +345,7 @@
       status_snapshot.tile_voxels       <= tile_voxels;
       status_snapshot.droop_peak        <= droop_peak;
       status_snapshot.droop_peak_temp   <= droop_peak_temp;
+      status_snapshot.alarm_seen        <= alarm_seen;
     end
   end
 
@@ -377,7 +380,7 @@
       WORD_READS_LEVEL6:      ahb_hrdata = status_copy.read_counts[127:96];
       WORD_READS_LEVEL7:      ahb_hrdata = status_copy.read_counts[159:128];
       WORD_TILE_VOXELS:       ahb_hrdata = {20'd0, status_copy.tile_voxels};
-      WORD_DROOP_PEAK:        ahb_hrdata = {16'd0, status_copy.droop_peak_temp, 2'd0, status_copy.droop_peak};
+      WORD_DROOP_PEAK:        ahb_hrdata = {15'd0, status_copy.alarm_seen, status_copy.droop_peak_temp, 2'd0, status_copy.droop_peak};
       default:                ahb_hrdata = 32'd0;
     endcase
   end
--- a/rtl/nmb_control.sv
+++ b/rtl/nmb_control.sv
@@ -34,6 +34,7 @@
   output logic [7:0]            status_temp_code,
   output logic [5:0]            droop_peak,
   output logic [7:0]            droop_peak_temp,
+  output logic                  alarm_seen,
   output logic [31:0]           tile_count,
   output logic [31:0]           alarm_hold_cycles,
   output logic [159:0]          read_counts,
@@ -144,6 +145,18 @@
     end
   end
 
+  // ALARM SEEN
+  // Set by an alarm that counts under the peak's rule, held until a clear, which takes the alarm
+  // compared in its own cycle as the peak takes the code.
+  always_ff @(posedge clk) begin
+    if (!rst_core_n)
+      alarm_seen <= 1'b0;
+    else if (peak_clear)
+      alarm_seen <= peak_counts & status_alarm;
+    else if (peak_counts && status_alarm)
+      alarm_seen <= 1'b1;
+  end
+
   // STICKY ERRORS
   always_ff @(posedge clk) begin
     if (!rst_core_n)
