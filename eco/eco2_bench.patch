--- a/tb/nmb_tb.sv
+++ b/tb/nmb_tb.sv
@@ -19,7 +19,7 @@
   localparam bit [11:0] TILE_VOXELS_ADDRESS    = 12'h034;
   localparam bit [11:0] DROOP_PEAK_ADDRESS     = 12'h038;
 
-  localparam bit [31:0] ID_VALUE             = 32'h4E4D_4224;
+  localparam bit [31:0] ID_VALUE             = 32'h4E4D_4234;
   localparam bit [31:0] CONTROL_RESET        = 32'h0000_0002;
   localparam bit [31:0] SENSOR_CONFIG_RESET  = 32'h0000_003F;
 
@@ -272,6 +272,7 @@
   typedef struct {
     bit [5:0] code;
     bit [7:0] temperature;
+    bit       alarm;
     bit       counts;
     bit       reset;
   } peak_input_t;
@@ -299,6 +300,7 @@
   longint        clear_loose_ps = 0;
   bit [5:0]      loose_code;              // the peak when the loose clear was armed
   bit [7:0]      loose_temperature;
+  bit            loose_alarm_seen;
   peak_input_t   loose_inputs[$];
 
   // CORE SIDE, AT EVERY CLK EDGE
@@ -586,6 +588,7 @@
       clear_loose = 1'b1;
       loose_code = droop_peak.code;
       loose_temperature = droop_peak.temperature;
+      loose_alarm_seen = droop_peak.alarm_seen;
       loose_inputs.delete();
     end
     clear_loose_ps = (time_ps() > clear_busy_ps ? time_ps() : clear_busy_ps) + 8 * HCLK_PERIOD_PS;
@@ -613,12 +616,13 @@
       nmb_droop_peak trial = new();
       trial.code = loose_code;
       trial.temperature = loose_temperature;
+      trial.alarm_seen = loose_alarm_seen;
       foreach (loose_inputs[i])
         if (loose_inputs[i].reset)
           trial.reset();
         else
           void'(trial.step(loose_inputs[i].code, loose_inputs[i].temperature,
-                           loose_inputs[i].counts, i == k));
+                           loose_inputs[i].alarm, loose_inputs[i].counts, i == k));
       if (k == 0)
         outcome = trial.register();
       else if (trial.register() != outcome) begin
@@ -631,6 +635,7 @@
     if (loose_inputs.size() > 0 && outcome != droop_peak.register()) begin
       droop_peak.code = outcome[5:0];
       droop_peak.temperature = outcome[15:8];
+      droop_peak.alarm_seen = outcome[16];
       peak_changed_ps = time_ps();
     end
   endfunction
@@ -641,6 +646,7 @@
     bit clear = clear_edge == clk_edge;
     sensor_out[clk_edge & 3].code = droop_taken;
     sensor_out[clk_edge & 3].temperature = temperature_taken;
+    sensor_out[clk_edge & 3].alarm = droop_thermal_sensor_pkg::seen_alarm === 1'b1;
     sensor_out[clk_edge & 3].counts = droop_thermal_sensor_pkg::seen_enable === 1'b1;
     input_now = sensor_out[(clk_edge - 2) & 3];
     input_now.reset = core_in_reset;
@@ -652,7 +658,8 @@
       if (droop_peak.register() != 0)
         peak_changed_ps = time_ps();
       droop_peak.reset();
-    end else if (droop_peak.step(input_now.code, input_now.temperature, input_now.counts, clear)) begin
+    end else if (droop_peak.step(input_now.code, input_now.temperature, input_now.alarm,
+                                 input_now.counts, clear)) begin
       peak_changed_ps = time_ps();
     end
     if (clear_loose) begin
@@ -1166,6 +1173,7 @@
       "tree":         run_tree();
       "droop":        begin start_up(); run_droop(); end
       "droop_resets": begin start_up(); run_droop_resets(); end
+      "alarm_seen":   begin start_up(); run_alarm_seen(); end
       default:        fail({"unknown test ", test_name});
     endcase
     // A second scenario continues from the state the first one left
@@ -1173,6 +1181,7 @@
       case (then_name)
         "droop":        run_droop();
         "droop_resets": run_droop_resets();
+        "alarm_seen":   run_alarm_seen();
         default:        fail({"unknown scenario ", then_name});
       endcase
     finish_run();
@@ -2493,6 +2502,162 @@
     temperature_walk = 1'b0;
   endtask
 
+  // ALARM SEEN
+  localparam bit [5:0] ALARM_THRESHOLD = 6'd20;
+
+  // DROOP_PEAK against the model, and its ALARM_SEEN bit against the expected level
+  task automatic check_alarm_seen(bit expected, string what);
+    bit [31:0] data;
+    check_peak(what);
+    ahb_read(DROOP_PEAK_ADDRESS, data);
+    if (data[16] !== expected || data !== droop_peak.register())
+      fail($sformatf("%s: DROOP_PEAK reads %08h, expected ALARM_SEEN %b in %08h", what, data,
+                     expected, droop_peak.register()));
+  endtask
+
+  task automatic clear_peak(string what);
+    longint at;
+    timed_clear(at);
+    ahb_write(DROOP_PEAK_ADDRESS, 32'd0);
+    expect_clear_at(at, what);
+  endtask
+
+  task automatic set_alarm_sensor(bit enable, string what);
+    ahb_write(SENSOR_CONFIG_ADDRESS, {23'd0, enable, 2'd0, ALARM_THRESHOLD});
+    wait_applied(what);
+  endtask
+
+  task automatic run_alarm_seen();
+    ahb_op_t ops[$];
+    longint at;
+
+    quiet_alarms();
+    configure(1'b1, 1'b1, ALARM_THRESHOLD, 1'b1);
+    temperature_walk = 1'b1;
+    clear_peak("clear before the alarm cases");
+    check_alarm_seen(1'b0, "after the first clear");
+
+    // Codes up to the threshold raise no alarm, though the peak follows them
+    droop_codes({6'd10, ALARM_THRESHOLD, ALARM_THRESHOLD, 6'd15, 6'd0});
+    check_alarm_seen(1'b0, "codes up to the threshold");
+
+    // Alarm codes with the sensor disabled, then the sensor enabled under a standing alarm code
+    set_alarm_sensor(1'b0, "sensor disabled");
+    droop_codes({6'd50, 6'd63, 6'd40, 6'd0});
+    check_alarm_seen(1'b0, "alarm codes with the sensor disabled");
+    @(negedge clk);
+    droop_thermal_sensor_pkg::droop_level = 6'd40;
+    set_alarm_sensor(1'b1, "sensor enabled with the droop high");
+    droop_codes({6'd0});
+    check_alarm_seen(1'b1, "sensor enabled with the droop high");
+
+    // A single alarm edge sets it
+    clear_peak("clear without an alarm");
+    check_alarm_seen(1'b0, "clear without an alarm");
+    droop_codes({ALARM_THRESHOLD + 6'd1, 6'd0});
+    check_alarm_seen(1'b1, "one alarm edge");
+
+    // Set or clear, it holds over idle edges
+    for (int i = 0; i < 5; i++) begin
+      wait_clk(500);
+      check_alarm_seen(1'b1, $sformatf("set, after %0d idle edges", 500 * (i + 1)));
+    end
+    clear_peak("clear before idle");
+    for (int i = 0; i < 5; i++) begin
+      wait_clk(500);
+      check_alarm_seen(1'b0, $sformatf("clear, after %0d idle edges", 500 * (i + 1)));
+    end
+
+    // An alarm compared at the clear's edge is kept, one at the edge before is lost
+    for (int offset = -3; offset <= 3; offset++) begin
+      droop_codes({6'd0});
+      timed_clear(at);
+      droop_schedule[at - 2 + offset] = 6'd30;
+      droop_schedule[at - 1 + offset] = DROOP_QUIET;
+      ahb_write(DROOP_PEAK_ADDRESS, 32'(offset));
+      expect_clear_at(at, "alarm seen clear sweep");
+      check_alarm_seen(offset >= 0, $sformatf("clear with an alarm %0d edges from it", offset));
+    end
+
+    // An alarm that lasts across the clear, then a clear with the sensor disabled
+    @(negedge clk);
+    droop_thermal_sensor_pkg::droop_level = 6'd25;
+    clear_peak("clear during a long alarm");
+    check_alarm_seen(1'b1, "clear during a long alarm");
+    set_alarm_sensor(1'b0, "sensor disabled with the flag set");
+    clear_peak("clear with the sensor disabled");
+    droop_codes({6'd60, 6'd0});
+    check_alarm_seen(1'b0, "clear with the sensor disabled");
+    set_alarm_sensor(1'b1, "sensor enabled after the clear");
+    droop_codes({6'd0});
+    check_alarm_seen(1'b0, "sensor enabled after the clear");
+
+    // Peak and flag change at one edge, and every read shows both old or both new
+    for (int trial = 0; trial < 8; trial++) begin
+      bit [31:0] old_value;
+      bit [31:0] new_value;
+      bit changed = 1'b0;
+      droop_codes({6'd0});
+      clear_peak("clear before a snapshot trial");
+      check_alarm_seen(1'b0, "before a snapshot trial");
+      old_value = droop_peak.register();
+      ops.delete();
+      repeat (30)
+        ops.push_back(ahb_op(1'b0, DROOP_PEAK_ADDRESS));
+      at = clk_edge + 2 + random_between(0, 14);
+      droop_schedule[at] = 6'(ALARM_THRESHOLD + 1 + trial);
+      droop_schedule[at + 1] = DROOP_QUIET;
+      ahb_run(ops);
+      check_alarm_seen(1'b1, "after a snapshot trial");
+      new_value = droop_peak.register();
+      if (new_value[5:0] == old_value[5:0])
+        fail("snapshot trial: the peak code did not change with the flag");
+      foreach (ops[i]) begin
+        if (ops[i].data === new_value)
+          changed = 1'b1;
+        else if (ops[i].data !== old_value || changed)
+          fail($sformatf("snapshot trial %0d, read %0d: DROOP_PEAK %08h, expected %08h and then %08h",
+                         trial, i, ops[i].data, old_value, new_value));
+      end
+      if (!changed)
+        fail($sformatf("snapshot trial %0d: %0d reads never showed %08h", trial, ops.size(),
+                       new_value));
+    end
+
+    // A core reset clears it, and the field reads 0 while the core is in reset
+    droop_codes({6'd33, 6'd0});
+    check_alarm_seen(1'b1, "before a core reset");
+    @(negedge clk);
+    #(random_below(clk_period_ps / 2) * 1ps);
+    rst_n = 1'b0;
+    wait_hclk(10);
+    expect_read(DROOP_PEAK_ADDRESS, 32'd0, "DROOP_PEAK in core reset");
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_reset_seen();
+    wait_applied("core reset with the flag set");
+    check_alarm_seen(1'b0, "after a core reset");
+    droop_codes({6'd33, 6'd0});
+    check_alarm_seen(1'b1, "first alarm after a core reset");
+
+    // The fabric reset clears the copy alone: 0 until the first snapshot, then the core's flag
+    fabric_reset(FABRIC_RESET_CYCLES, 1'b1);
+    ops.delete();
+    ops.push_back(ahb_op(1'b0, DROOP_PEAK_ADDRESS));
+    ops.push_back(ahb_op(1'b0, DROOP_PEAK_ADDRESS));
+    ahb_run(ops, 1'b1);
+    if (ops[0].data !== 32'd0 || ops[1].data !== 32'd0)
+      fail($sformatf("DROOP_PEAK reads %08h and %08h just after ahb_hresetn, expected 0",
+                     ops[0].data, ops[1].data));
+    wait_applied("fabric reset with the flag set");
+    check_alarm_seen(1'b1, "after a fabric reset");
+    configure(1'b1, 1'b1, ALARM_THRESHOLD, 1'b1);
+    clear_peak("clear after a fabric reset");
+    check_alarm_seen(1'b0, "clear after a fabric reset");
+    temperature_walk = 1'b0;
+    check_counters("after the alarm seen cases");
+  endtask
+
   // REGISTERS
   task automatic run_registers();
     ahb_op_t ops[$];
@@ -2510,6 +2675,13 @@
     @(negedge hclk);
     ahb_hresetn = 1'b1;
     expect_read(ID_ADDRESS, ID_VALUE, "ID");
+    begin
+      bit [31:0] id;
+      ahb_read(ID_ADDRESS, id);
+      if (id[31:8] !== 24'h4E4D42 || id[7:4] !== 4'd3 || id[3:0] !== 4'(LANES))
+        fail($sformatf("ID %08h decodes as prefix %06h, version %0d, %0d lanes; expected 4e4d42, 3 and %0d",
+                       id, id[31:8], id[7:4], id[3:0], LANES));
+    end
     expect_read(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL reset");
     expect_read(STATUS_ADDRESS, 32'd0, "STATUS in core reset");
     expect_read(SENSOR_CONFIG_ADDRESS, SENSOR_CONFIG_RESET, "SENSOR_CONFIG reset");
--- a/model/nmb_model.sv
+++ b/model/nmb_model.sv
@@ -360,29 +360,36 @@
   class nmb_droop_peak;
     bit [5:0] code;
     bit [7:0] temperature;
+    bit       alarm_seen;
 
     function void reset();
       code = '0;
       temperature = '0;
+      alarm_seen = 1'b0;
     endfunction
 
-    // One clk edge, with the code that the sensor drove two edges before, its temperature code,
-    // whether the enable at the sensor's pin was high then, and whether a clear is applied now
-    function bit step(bit [5:0] droop, bit [7:0] temp, bit counts, bit clear);
-      bit [5:0] old_code = code;
-      bit [7:0] old_temperature = temperature;
+    // One clk edge, with the code and alarm that the sensor drove two edges before, its
+    // temperature code, whether the enable at the sensor's pin was high then, and whether a clear
+    // is applied now
+    function bit step(bit [5:0] droop, bit [7:0] temp, bit alarm, bit counts, bit clear);
+      bit [31:0] old_register = register();
       if (clear) begin
         code = counts ? droop : 6'd0;
         temperature = counts ? temp : 8'd0;
-      end else if (counts && droop > code) begin
-        code = droop;
-        temperature = temp;
+        alarm_seen = counts && alarm;
+      end else begin
+        if (counts && droop > code) begin
+          code = droop;
+          temperature = temp;
+        end
+        if (counts && alarm)
+          alarm_seen = 1'b1;
       end
-      return code != old_code || temperature != old_temperature;
+      return register() != old_register;
     endfunction
 
     function bit [31:0] register();
-      return {16'd0, temperature, 2'd0, code};
+      return {15'd0, alarm_seen, temperature, 2'd0, code};
     endfunction
   endclass
 
@@ -594,16 +601,36 @@
       bit       counts[10] = '{1, 1, 1, 1, 1, 1, 0, 1, 1, 0};
       peak.reset();
       foreach (codes[i])
-        void'(peak.step(codes[i], 8'(100 + i), counts[i], 1'b0));
+        void'(peak.step(codes[i], 8'(100 + i), 1'b0, counts[i], 1'b0));
       failures += check(peak.register() == 32'h0000_6C28, "droop peak: first 40 that counts");
-      void'(peak.step(6'd5, 8'd77, 1'b1, 1'b1));
+      void'(peak.step(6'd5, 8'd77, 1'b0, 1'b1, 1'b1));
       failures += check(peak.register() == 32'h0000_4D05, "droop peak: clear takes the code");
-      void'(peak.step(6'd60, 8'd78, 1'b0, 1'b1));
+      void'(peak.step(6'd60, 8'd78, 1'b0, 1'b0, 1'b1));
       failures += check(peak.register() == 32'h0000_0000, "droop peak: clear without a count");
-      void'(peak.step(6'd0, 8'd79, 1'b1, 1'b0));
+      void'(peak.step(6'd0, 8'd79, 1'b0, 1'b1, 1'b0));
       failures += check(peak.register() == 32'h0000_0000, "droop peak: code 0 after a clear");
-      void'(peak.step(6'd0, 8'd80, 1'b1, 1'b1));
+      void'(peak.step(6'd0, 8'd80, 1'b0, 1'b1, 1'b1));
       failures += check(peak.register() == 32'h0000_5000, "droop peak: clear with code 0");
+
+      // Alarm seen: set by an alarm that counts, held, and restarted by a clear
+      void'(peak.step(6'd30, 8'd81, 1'b1, 1'b0, 1'b0));
+      failures += check(!peak.alarm_seen, "alarm seen: an alarm that does not count");
+      void'(peak.step(6'd3, 8'd82, 1'b0, 1'b1, 1'b0));
+      failures += check(peak.register() == 32'h0000_5203, "alarm seen: no alarm");
+      void'(peak.step(6'd2, 8'd83, 1'b1, 1'b1, 1'b0));
+      failures += check(peak.register() == 32'h0001_5203, "alarm seen: set, the peak holds");
+      for (int i = 0; i < 5; i++)
+        void'(peak.step(6'd1, 8'd84, 1'b0, i[0], 1'b0));
+      failures += check(peak.register() == 32'h0001_5203, "alarm seen: held without alarms");
+      void'(peak.step(6'd9, 8'd85, 1'b1, 1'b1, 1'b1));
+      failures += check(peak.register() == 32'h0001_5509, "alarm seen: clear with an alarm");
+      void'(peak.step(6'd9, 8'd86, 1'b0, 1'b1, 1'b1));
+      failures += check(peak.register() == 32'h0000_5609, "alarm seen: clear without one");
+      void'(peak.step(6'd9, 8'd87, 1'b1, 1'b0, 1'b1));
+      failures += check(peak.register() == 32'h0000_0000, "alarm seen: clear, alarm not counted");
+      void'(peak.step(6'd4, 8'd88, 1'b1, 1'b1, 1'b0));
+      peak.reset();
+      failures += check(peak.register() == 32'h0000_0000, "alarm seen: reset");
     end
 
     // Random clustered tile against the plain search
