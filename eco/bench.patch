--- a/model/nmb_model.sv
+++ b/model/nmb_model.sv
@@ -356,6 +356,36 @@
 
   endclass
 
+  // DROOP PEAK
+  class nmb_droop_peak;
+    bit [5:0] code;
+    bit [7:0] temperature;
+
+    function void reset();
+      code = '0;
+      temperature = '0;
+    endfunction
+
+    // One clk edge, with the code that the sensor drove two edges before, its temperature code,
+    // whether the enable at the sensor's pin was high then, and whether a clear is applied now
+    function bit step(bit [5:0] droop, bit [7:0] temp, bit counts, bit clear);
+      bit [5:0] old_code = code;
+      bit [7:0] old_temperature = temperature;
+      if (clear) begin
+        code = counts ? droop : 6'd0;
+        temperature = counts ? temp : 8'd0;
+      end else if (counts && droop > code) begin
+        code = droop;
+        temperature = temp;
+      end
+      return code != old_code || temperature != old_temperature;
+    endfunction
+
+    function bit [31:0] register();
+      return {16'd0, temperature, 2'd0, code};
+    endfunction
+  endclass
+
   // SELF-TEST
   function automatic int check(bit condition, string what);
     if (!condition)
@@ -557,6 +587,25 @@
                       tile.lookups[13].shared_depth == 0 && tile.hits == 1,
                       "R1 tile B: self pair after a cleared reference");
 
+    // Droop peak: rising, equal and falling codes, codes that do not count, and clears
+    begin
+      nmb_droop_peak peak = new();
+      bit [5:0] codes[10] = '{3, 7, 7, 9, 2, 9, 40, 12, 40, 41};
+      bit       counts[10] = '{1, 1, 1, 1, 1, 1, 0, 1, 1, 0};
+      peak.reset();
+      foreach (codes[i])
+        void'(peak.step(codes[i], 8'(100 + i), counts[i], 1'b0));
+      failures += check(peak.register() == 32'h0000_6C28, "droop peak: first 40 that counts");
+      void'(peak.step(6'd5, 8'd77, 1'b1, 1'b1));
+      failures += check(peak.register() == 32'h0000_4D05, "droop peak: clear takes the code");
+      void'(peak.step(6'd60, 8'd78, 1'b0, 1'b1));
+      failures += check(peak.register() == 32'h0000_0000, "droop peak: clear without a count");
+      void'(peak.step(6'd0, 8'd79, 1'b1, 1'b0));
+      failures += check(peak.register() == 32'h0000_0000, "droop peak: code 0 after a clear");
+      void'(peak.step(6'd0, 8'd80, 1'b1, 1'b1));
+      failures += check(peak.register() == 32'h0000_5000, "droop peak: clear with code 0");
+    end
+
     // Random clustered tile against the plain search
     values.delete();
     for (int i = 0; i < 300; i++)
--- a/tb/nmb_tb.sv
+++ b/tb/nmb_tb.sv
@@ -17,8 +17,9 @@
   localparam bit [11:0] ALARM_HOLD_ADDRESS     = 12'h01C;
   localparam bit [11:0] READS_ADDRESS          = 12'h020;   // level 3, one word a level up to 7
   localparam bit [11:0] TILE_VOXELS_ADDRESS    = 12'h034;
+  localparam bit [11:0] DROOP_PEAK_ADDRESS     = 12'h038;
 
-  localparam bit [31:0] ID_VALUE             = 32'h4E4D_4214;
+  localparam bit [31:0] ID_VALUE             = 32'h4E4D_4224;
   localparam bit [31:0] CONTROL_RESET        = 32'h0000_0002;
   localparam bit [31:0] SENSOR_CONFIG_RESET  = 32'h0000_003F;
 
@@ -32,6 +33,8 @@
   localparam int FULL_TILE_CYCLES = 15900;
   localparam bit [5:0] DROOP_QUIET = 6'd2;
   localparam bit [5:0] DROOP_HIGH = 6'd50;
+  localparam int CLEAR_OPEN_HCLK = 16;    // hclk cycles that a clear transfer may stay open
+  localparam int PEAK_SETTLE_HCLK = 17;   // a read shows the peak once it held this long
 
   // PORTS
   logic        clk = 1'b0;
@@ -262,6 +265,41 @@
   bit [5:0]    droop_schedule[longint];
   bit          random_alarms;
   int          random_alarm_left;
+  bit          droop_walk = 1'b0;
+  bit          temperature_walk = 1'b0;
+
+  // DROOP PEAK, EDGE BY EDGE
+  typedef struct {
+    bit [5:0] code;
+    bit [7:0] temperature;
+    bit       counts;
+    bit       reset;
+  } peak_input_t;
+
+  typedef struct {
+    longint at_ps;
+    bit     peak;
+  } clear_write_t;
+
+  nmb_droop_peak droop_peak = new();
+  bit [5:0]      droop_taken;             // sensor inputs at the last edge
+  bit [7:0]      temperature_taken;
+  bit            core_in_reset;           // at the last edge
+  peak_input_t   sensor_out[4];           // codes driven from each recent edge
+  longint        peak_changed_ps = 0;
+  longint        fabric_released_ps = 0;
+  clear_write_t  clear_writes[$];         // word writes that set a pending clear
+  longint        clear_busy_ps = 0;       // a clear transfer may be open until then
+  int            clear_countdown = 0;     // clk edges to the armed DROOP_PEAK clear
+  longint        clear_edge = -1;         // edge at which it acts
+  longint        clear_acted = -1;
+  int            clears_cancelled = 0;
+  int            clears_dropped = 0;
+  bit            clear_loose = 1'b0;      // a DROOP_PEAK clear waits behind an open transfer
+  longint        clear_loose_ps = 0;
+  bit [5:0]      loose_code;              // the peak when the loose clear was armed
+  bit [7:0]      loose_temperature;
+  peak_input_t   loose_inputs[$];
 
   // CORE SIDE, AT EVERY CLK EDGE
   always @(posedge clk) begin
@@ -270,6 +308,10 @@
       edges_since_release = 0;
     else
       edges_since_release++;
+    droop_taken = droop_thermal_sensor_pkg::droop_level;
+    temperature_taken = droop_thermal_sensor_pkg::temperature;
+    core_in_reset = !rst_n || (!scan_mode && edges_since_release <= 2);
+    count_clear();
     monitor_outputs(clk_edge - 1);
     check_ready(clk_edge - 1);
     if (in_valid === 1'b1 && in_ready === 1'b1)
@@ -519,9 +561,129 @@
                      in_ready, out_valid, out_tile_credit));
   end
 
+  // DROOP PEAK MODEL
+  // The clear request rises at the hclk edge after the write's data phase, and the fourth clk
+  // edge after it applies the clear. A request that meets a clk edge, or waits behind an open
+  // transfer, has no known edge, so all edges of its window are tried and must agree.
+  function automatic longint time_ps();
+    return longint'($realtime / 1ps);
+  endfunction
+
+  function automatic longint first_rise_ps();
+    return clk_period_ps - clk_period_ps / 2;
+  endfunction
+
+  function automatic bit clk_meets_now();
+    return time_ps() >= first_rise_ps() && (time_ps() - first_rise_ps()) % clk_period_ps == 0;
+  endfunction
+
+  function automatic void arm_peak_clear(bit loose);
+    if (!loose) begin
+      clear_countdown = 4;
+      return;
+    end
+    if (!clear_loose) begin
+      clear_loose = 1'b1;
+      loose_code = droop_peak.code;
+      loose_temperature = droop_peak.temperature;
+      loose_inputs.delete();
+    end
+    clear_loose_ps = (time_ps() > clear_busy_ps ? time_ps() : clear_busy_ps) + 8 * HCLK_PERIOD_PS;
+  endfunction
+
+  // A core reset cancels the armed clear. The core holds its acknowledge in reset, so the
+  // handshake may stay open for a while after it.
+  function automatic void count_clear();
+    if (core_in_reset) begin
+      if (clear_countdown > 0)
+        clears_cancelled++;
+      clear_countdown = 0;
+      if (clear_busy_ps < time_ps() + CLEAR_OPEN_HCLK * HCLK_PERIOD_PS)
+        clear_busy_ps = time_ps() + CLEAR_OPEN_HCLK * HCLK_PERIOD_PS;
+    end else if (clear_countdown > 0) begin
+      clear_countdown--;
+      if (clear_countdown == 0)
+        clear_edge = clk_edge;
+    end
+  endfunction
+
+  function automatic void resolve_loose_clear();
+    bit [31:0] outcome;
+    foreach (loose_inputs[k]) begin
+      nmb_droop_peak trial = new();
+      trial.code = loose_code;
+      trial.temperature = loose_temperature;
+      foreach (loose_inputs[i])
+        if (loose_inputs[i].reset)
+          trial.reset();
+        else
+          void'(trial.step(loose_inputs[i].code, loose_inputs[i].temperature,
+                           loose_inputs[i].counts, i == k));
+      if (k == 0)
+        outcome = trial.register();
+      else if (trial.register() != outcome) begin
+        fail($sformatf("DROOP_PEAK clear with no known edge: %08h if it acts %0d edges into its window, %08h at the start; the stimulus must hold the codes",
+                       trial.register(), k, outcome));
+        break;
+      end
+    end
+    clear_loose = 1'b0;
+    if (loose_inputs.size() > 0 && outcome != droop_peak.register()) begin
+      droop_peak.code = outcome[5:0];
+      droop_peak.temperature = outcome[15:8];
+      peak_changed_ps = time_ps();
+    end
+  endfunction
+
+  // Each edge compares the code that the sensor drove two edges before
+  function automatic void step_peak();
+    peak_input_t input_now;
+    bit clear = clear_edge == clk_edge;
+    sensor_out[clk_edge & 3].code = droop_taken;
+    sensor_out[clk_edge & 3].temperature = temperature_taken;
+    sensor_out[clk_edge & 3].counts = droop_thermal_sensor_pkg::seen_enable === 1'b1;
+    input_now = sensor_out[(clk_edge - 2) & 3];
+    input_now.reset = core_in_reset;
+    if (clk_edge < 2)
+      return;
+    if (clear)
+      clear_acted = clk_edge;
+    if (core_in_reset) begin
+      if (droop_peak.register() != 0)
+        peak_changed_ps = time_ps();
+      droop_peak.reset();
+    end else if (droop_peak.step(input_now.code, input_now.temperature, input_now.counts, clear)) begin
+      peak_changed_ps = time_ps();
+    end
+    if (clear_loose) begin
+      loose_inputs.push_back(input_now);
+      if (time_ps() >= clear_loose_ps)
+        resolve_loose_clear();
+    end
+  endfunction
+
+  // Pending clears become requests at the next hclk edge, unless the fabric reset drops them
+  always @(posedge hclk) begin
+    while (clear_writes.size() > 0 && clear_writes[0].at_ps < time_ps()) begin
+      clear_write_t write;
+      write = clear_writes.pop_front();
+      if (!ahb_hresetn) begin
+        clears_dropped += write.peak;
+        continue;
+      end
+      if (write.peak)
+        arm_peak_clear(time_ps() < clear_busy_ps || clk_meets_now());
+      clear_busy_ps = (time_ps() > clear_busy_ps ? time_ps() : clear_busy_ps) +
+                      CLEAR_OPEN_HCLK * HCLK_PERIOD_PS;
+    end
+    if (!ahb_hresetn && clear_busy_ps > time_ps())
+      clear_busy_ps = time_ps() + CLEAR_OPEN_HCLK * HCLK_PERIOD_PS;
+  end
+
   // SENSOR, INGEST AND PIN OBSERVATION, BETWEEN EDGES
   always @(negedge clk) begin
     alarm_after[clk_edge & 7] = droop_thermal_sensor_pkg::seen_alarm === 1'b1;
+    step_peak();
 
     if (droop_schedule.exists(clk_edge + 1)) begin
       droop_thermal_sensor_pkg::droop_level = droop_schedule[clk_edge + 1];
@@ -535,7 +697,13 @@
         random_alarm_left = 1 + next_random(alarm_state) % 9;
         droop_thermal_sensor_pkg::droop_level = DROOP_HIGH;
       end
+    end else if (droop_walk) begin
+      int level;
+      level = int'(droop_thermal_sensor_pkg::droop_level) + int'(next_random(alarm_state) % 7) - 3;
+      droop_thermal_sensor_pkg::droop_level = level < 0 ? 6'd0 : level > 63 ? 6'd63 : 6'(level);
     end
+    if (temperature_walk)
+      droop_thermal_sensor_pkg::temperature += 8'd37;
 
     if (!manual_ingest)
       drive_ingest();
@@ -587,6 +755,8 @@
     end else if (!hresetn_before && checking && ahb_hrdata !== 32'd0) begin
       fail($sformatf("hrdata %08h while ahb_hresetn is low", ahb_hrdata));
     end
+    if (ahb_hresetn && !hresetn_before)
+      fabric_released_ps = time_ps();
     hresetn_before = ahb_hresetn;
   end
 
@@ -628,6 +798,11 @@
         allowed_pins[{held_sensor[8], held_sensor[5:0]}] = 1'b1;
         config_known = 1'b0;
       end
+      ERRORS_ADDRESS[11:2]:
+        if (op.data[1:0] != 0)
+          clear_writes.push_back('{time_ps(), 1'b0});
+      DROOP_PEAK_ADDRESS[11:2]:
+        clear_writes.push_back('{time_ps(), 1'b1});
       default: ;
     endcase
   endfunction
@@ -784,6 +959,30 @@
     ahb_read(STATUS_ADDRESS, status);
     if (status[2:0] !== 3'b011)
       fail($sformatf("%s: STATUS %08h, expected applied and ready, not busy", what, status));
+    check_peak({what, ", DROOP_PEAK"});
+  endtask
+
+  // DROOP_PEAK against the model, once no clear is under way and the peak has held long enough
+  // for the snapshot
+  task automatic check_peak(string what);
+    bit [31:0] data;
+    int waited = 0;
+    repeat (3)
+      @(negedge clk);
+    while (clear_countdown > 0 || clear_loose || clear_writes.size() > 0 ||
+           time_ps() < peak_changed_ps + PEAK_SETTLE_HCLK * HCLK_PERIOD_PS ||
+           time_ps() < fabric_released_ps + PEAK_SETTLE_HCLK * HCLK_PERIOD_PS) begin
+      @(posedge hclk);
+      waited++;
+      if (waited == 2000) begin
+        fail($sformatf("%s: the droop peak did not settle in %0d hclk cycles", what, waited));
+        return;
+      end
+    end
+    ahb_read(DROOP_PEAK_ADDRESS, data);
+    if (data !== droop_peak.register())
+      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, DROOP_PEAK_ADDRESS, data,
+                     droop_peak.register()));
   endtask
 
   // Writes clear bits of ERRORS and waits until they read clear
@@ -949,6 +1148,7 @@
 
   // RUNS
   initial begin
+    string then_name;
     wait (clocks_started);
     if (self_test() != 0)
       fail("reference model self-test");
@@ -964,8 +1164,17 @@
       "reset_scan":   run_reset_scan();
       "registers":    run_registers();
       "tree":         run_tree();
+      "droop":        begin start_up(); run_droop(); end
+      "droop_resets": begin start_up(); run_droop_resets(); end
       default:        fail({"unknown test ", test_name});
     endcase
+    // A second scenario continues from the state the first one left
+    if ($value$plusargs("then=%s", then_name))
+      case (then_name)
+        "droop":        run_droop();
+        "droop_resets": run_droop_resets();
+        default:        fail({"unknown scenario ", then_name});
+      endcase
     finish_run();
   end
 
@@ -1017,6 +1226,7 @@
     random_alarms = 1'b0;
     random_alarm_left = 0;
     droop_schedule.delete();
+    @(negedge clk);
     droop_thermal_sensor_pkg::droop_level = DROOP_QUIET;
     wait_clk(4);
   endtask
@@ -1429,6 +1639,7 @@
   task automatic check_readout(bit [5:0] droop, bit [7:0] temperature);
     bit alarm;
     bit [31:0] status;
+    @(negedge clk);
     droop_thermal_sensor_pkg::droop_level = droop;
     droop_thermal_sensor_pkg::temperature = temperature;
     alarm = held_sensor[8] && droop > held_sensor[5:0];
@@ -1451,6 +1662,7 @@
     check_readout(6'd21, 8'd70);
     check_readout(6'd20, 8'd10);
     check_readout(6'd63, 8'd255);
+    @(negedge clk);
     droop_thermal_sensor_pkg::droop_level = DROOP_QUIET;
 
     for (int hold = 1; hold >= 0; hold--) begin
@@ -1467,11 +1679,13 @@
     random_tile(codes, 50);
     alarm_tile(codes, ALARM_MID_SEVERAL, 1'b0);
     check_readout(6'd40, 8'd44);
+    @(negedge clk);
     droop_thermal_sensor_pkg::droop_level = DROOP_QUIET;
 
     // The top threshold is never exceeded
     configure(1'b1, 1'b1, 63, 1'b1);
     random_tile(codes, 50);
+    @(negedge clk);
     droop_thermal_sensor_pkg::droop_level = 6'd63;
     run_tile(codes);
     droop_thermal_sensor_pkg::droop_level = DROOP_QUIET;
@@ -1886,12 +2100,405 @@
       end
   endtask
 
+  // DROOP PEAK
+  task automatic wait_clear_idle();
+    while (time_ps() < clear_busy_ps || clear_writes.size() > 0 || clear_countdown > 0 ||
+           clear_loose)
+      @(posedge hclk);
+  endtask
+
+  // Returns at an hclk edge from which a write to DROOP_PEAK raises its request at an hclk edge
+  // that meets no clk edge, and the edge at which that write will clear the peak. With a phase
+  // bin, the first clk edge after the request falls in that eighth of the clk cycle.
+  task automatic timed_clear(output longint at_edge, input int phase_bin = -1);
+    longint request_ps;
+    longint to_edge_ps;
+    wait_clear_idle();
+    @(posedge hclk);
+    request_ps = time_ps() + 3 * HCLK_PERIOD_PS;
+    to_edge_ps = clk_period_ps - (request_ps - first_rise_ps()) % clk_period_ps;
+    while (to_edge_ps == clk_period_ps ||
+           (phase_bin >= 0 && to_edge_ps * 8 / clk_period_ps != phase_bin)) begin
+      @(posedge hclk);
+      request_ps += HCLK_PERIOD_PS;
+      to_edge_ps = clk_period_ps - (request_ps - first_rise_ps()) % clk_period_ps;
+    end
+    at_edge = (request_ps - first_rise_ps()) / clk_period_ps + 1 + 4;
+  endtask
+
+  task automatic expect_clear_at(longint at_edge, string what);
+    while (clk_edge <= at_edge)
+      @(negedge clk);
+    if (clear_acted != at_edge)
+      fail($sformatf("%s: the model applied the clear at edge %0d, predicted for edge %0d", what,
+                     clear_acted, at_edge));
+  endtask
+
+  // Codes from the next edge but one, one an edge, until the last one has been compared; the
+  // last one stays
+  task automatic droop_codes(bit [5:0] codes[$]);
+    longint from = clk_edge + 2;
+    foreach (codes[i])
+      droop_schedule[from + i] = codes[i];
+    while (clk_edge < from + codes.size() + 2)
+      @(negedge clk);
+    @(negedge clk);
+  endtask
+
+  task automatic set_sensor_enable(bit enable, string what);
+    ahb_write(SENSOR_CONFIG_ADDRESS, {23'd0, enable, 2'd0, 6'd63});
+    wait_applied(what);
+  endtask
+
+  task automatic run_droop();
+    bit [5:0] codes[$];
+    bit [31:0] data;
+    ahb_op_t ops[$];
+    longint at;
+
+    quiet_alarms();
+    configure(1'b1, 1'b1, 63, 1'b1);
+    temperature_walk = 1'b1;
+
+    // A clear at code 0 takes the temperature code of the clear's edge
+    droop_codes({6'd0});
+    timed_clear(at);
+    ahb_write(DROOP_PEAK_ADDRESS, 32'hFFFF_FFFF);
+    expect_clear_at(at, "clear at code 0");
+    check_peak("clear at code 0");
+
+    // Rising, equal and falling codes; the temperature code tells which edge was taken
+    droop_codes({6'd1, 6'd2, 6'd3, 6'd5, 6'd8, 6'd8, 6'd13, 6'd0});
+    check_peak("rising codes");
+    droop_codes({6'd13, 6'd13, 6'd13, 6'd0});
+    check_peak("codes equal to the peak");
+    droop_codes({6'd12, 6'd9, 6'd4, 6'd1, 6'd0});
+    check_peak("falling codes");
+    droop_codes({6'd14, 6'd14, 6'd15, 6'd15, 6'd15, 6'd14, 6'd0});
+    check_peak("one code above, then equal ones");
+    droop_codes({6'd20, 6'd0, 6'd20, 6'd0, 6'd21, 6'd21, 6'd0});
+    check_peak("single-edge codes");
+    for (int i = 0; i < 8; i++) begin
+      int base = droop_peak.code;
+      codes.delete();
+      repeat (random_between(4, 40)) begin
+        int code = base + random_between(-4, 2 + i);
+        codes.push_back(code < 0 ? 6'd0 : code > 63 ? 6'd63 : 6'(code));
+      end
+      codes.push_back(6'd0);
+      droop_codes(codes);
+      check_peak($sformatf("random codes %0d", i));
+    end
+
+    // A clear restarts from the code compared at its edge: a code that arrives at that edge is
+    // kept, one that arrives at the edge before is lost
+    for (int high = 0; high < 2; high++)
+      for (int offset = -3; offset <= 3; offset++) begin
+        droop_codes({6'd30, 6'd10});
+        timed_clear(at);
+        droop_schedule[at - 2 + offset] = high ? 6'd40 : 6'd20;
+        droop_schedule[at - 1 + offset] = 6'd10;
+        ahb_write(DROOP_PEAK_ADDRESS, 32'(offset));
+        expect_clear_at(at, "clear sweep");
+        check_peak($sformatf("clear with code %0d at %0d edges from it", high ? 40 : 20, offset));
+      end
+
+    // The enable falls during a rising ramp and rises during a falling one, so the peak is the
+    // last and then the first code that counts
+    droop_codes({6'd0});
+    timed_clear(at);
+    ahb_write(DROOP_PEAK_ADDRESS, 32'd0);
+    expect_clear_at(at, "clear before the ramps");
+    codes.delete();
+    for (int code = 1; code < 64; code++)
+      codes.push_back(6'(code));
+    fork
+      droop_codes(codes);
+      begin
+        wait_clk(6);
+        ahb_write(SENSOR_CONFIG_ADDRESS, {23'd0, 1'b0, 2'd0, 6'd63});
+      end
+    join
+    droop_codes({6'd0});
+    wait_applied("sensor disabled during a rising ramp");
+    check_peak("sensor disabled during a rising ramp");
+    note($sformatf("rising ramp: the last code that counted is %0d", droop_peak.code));
+
+    // Clear and codes with the sensor disabled
+    timed_clear(at);
+    ahb_write(DROOP_PEAK_ADDRESS, 32'd1);
+    expect_clear_at(at, "clear with the sensor disabled");
+    check_peak("clear with the sensor disabled");
+    droop_codes({6'd50, 6'd63, 6'd7, 6'd0});
+    check_peak("codes with the sensor disabled");
+
+    codes.delete();
+    for (int code = 63; code > 0; code--)
+      codes.push_back(6'(code));
+    fork
+      droop_codes(codes);
+      begin
+        wait_clk(6);
+        ahb_write(SENSOR_CONFIG_ADDRESS, {23'd0, 1'b1, 2'd0, 6'd63});
+      end
+    join
+    droop_codes({6'd0});
+    wait_applied("sensor enabled during a falling ramp");
+    check_peak("sensor enabled during a falling ramp");
+    note($sformatf("falling ramp: the first code that counted is %0d", droop_peak.code));
+
+    // Codes are ignored while the sensor is disabled, and after a clear it reads 0 until an
+    // enabled code above 0 arrives
+    droop_codes({6'd20, 6'd0});
+    set_sensor_enable(1'b0, "sensor disabled with a peak");
+    droop_codes({6'd40, 6'd62, 6'd41, 6'd0});
+    check_peak("codes ignored with the sensor disabled");
+    timed_clear(at);
+    ahb_write(DROOP_PEAK_ADDRESS, 32'd2);
+    expect_clear_at(at, "second clear with the sensor disabled");
+    droop_codes({6'd33, 6'd0});
+    check_peak("codes after a clear with the sensor disabled");
+    set_sensor_enable(1'b1, "sensor enabled at code 0");
+    droop_codes({6'd0, 6'd0, 6'd0});
+    check_peak("enabled code 0 after a clear");
+    droop_codes({6'd1, 6'd0});
+    check_peak("enabled code 1 after a clear");
+
+    // Only word writes clear, whatever the data and address bits 1 and 0; reads of any size
+    // return the word
+    droop_codes({6'd25, 6'd0});
+    ahb_write(DROOP_PEAK_ADDRESS, 32'hFFFF_FFFF, 3'd0);
+    ahb_write(DROOP_PEAK_ADDRESS, 32'hFFFF_FFFF, 3'd1);
+    ahb_write(ERRORS_ADDRESS, 32'h0000_0004);
+    ahb_write(12'h03C, 32'hFFFF_FFFF);
+    check_peak("byte and halfword writes, ERRORS bit 2 and the next address");
+    for (int size = 0; size < 3; size++) begin
+      ahb_read(DROOP_PEAK_ADDRESS, data, 3'(size));
+      if (data !== droop_peak.register())
+        fail($sformatf("DROOP_PEAK read with size %0d gives %08h, expected %08h", size, data,
+                       droop_peak.register()));
+    end
+    droop_codes({6'd5});
+    timed_clear(at);
+    ahb_write(DROOP_PEAK_ADDRESS | 12'h2, 32'd0);
+    expect_clear_at(at, "clear at an unaligned address");
+    droop_codes({6'd0});
+    check_peak("clear at an unaligned address");
+
+    // A peak clear and an error clear close together each act once
+    temperature_walk = 1'b0;
+    for (int order = 0; order < 2; order++) begin
+      run_tile({24'h000100, 24'h000050});
+      check_counters($sformatf("order error before the clears, order %0d", order));
+      droop_codes({6'd33, 6'd12});
+      ops.delete();
+      ops.push_back(ahb_op(1'b1, order == 0 ? ERRORS_ADDRESS : DROOP_PEAK_ADDRESS, 32'd1));
+      ops.push_back(ahb_op(1'b1, order == 0 ? DROOP_PEAK_ADDRESS : ERRORS_ADDRESS, 32'd1));
+      ahb_run(ops);
+      poll_errors(2'b00, "error clear next to a peak clear");
+      expected_errors = '0;
+      check_peak($sformatf("peak clear next to an error clear, order %0d", order));
+      droop_codes({6'd34, 6'd12});
+      run_tile({24'h000200, 24'h000150});
+      check_counters($sformatf("peak and error after both clears, order %0d", order));
+      clear_errors(2'b01, "order error after both clears");
+    end
+
+    // Both errors and the peak are cleared with the first clk edge at each eighth of the cycle
+    // after the request, so a transfer register that holds a bit for too short a time is seen
+    for (int bin = 0; bin < 8; bin++) begin
+      bit [23:0] codes_both[$];
+      codes_both.push_back(24'd0);
+      for (int i = 0; i < MAX_VOXELS; i++)
+        codes_both.push_back(24'(i) << 2);
+      codes_both.push_back(24'h900000);
+      run_tile(codes_both);
+      droop_codes({6'(20 + bin), 6'd3});
+      check_counters($sformatf("both errors and a peak before the clears at phase %0d", bin));
+      timed_clear(at, bin);
+      ahb_write(ERRORS_ADDRESS, 32'd3);
+      poll_errors(2'b00, $sformatf("clear of both errors at phase %0d", bin));
+      expected_errors = '0;
+      timed_clear(at, bin);
+      ahb_write(DROOP_PEAK_ADDRESS, 32'd0);
+      expect_clear_at(at, "clear of the peak at a phase");
+      check_peak($sformatf("clear of the peak at phase %0d", bin));
+    end
+    check_counters("after the droop peak");
+  endtask
+
+  // Core and fabric resets in mid-traffic, each with a DROOP_PEAK access in the first cycle
+  // after it
+  task automatic run_droop_resets();
+    bit [23:0] codes[$];
+    bit [23:0] next[$];
+    ahb_op_t ops[$];
+    longint at;
+
+    quiet_alarms();
+    configure(1'b1, 1'b1, 50, 1'b1);
+    temperature_walk = 1'b1;
+    droop_walk = 1'b1;
+
+    // rst_n in mid-issue, long enough to read the snapshot in reset, and a read right after it
+    random_tile(codes, 300);
+    send_tile(codes);
+    while (groups_issued() < 150)
+      @(negedge clk);
+    @(negedge clk);
+    #(random_below(clk_period_ps / 2) * 1ps);
+    rst_n = 1'b0;
+    wait_hclk(10);
+    expect_read(DROOP_PEAK_ADDRESS, 32'd0, "DROOP_PEAK in core reset");
+    expect_read(SENSOR_READOUT_ADDRESS, 32'd0, "SENSOR_READOUT in core reset");
+    ops.delete();
+    ops.push_back(ahb_op(1'b0, DROOP_PEAK_ADDRESS));
+    ops.push_back(ahb_op(1'b0, DROOP_PEAK_ADDRESS));
+    fork
+      ahb_run(ops);
+      begin
+        @(negedge hclk);
+        #(random_below(1000) * 1ps);
+        rst_n = 1'b1;
+      end
+    join
+    if (ops[0].data !== 32'd0 || ops[1].data !== 32'd0)
+      fail($sformatf("DROOP_PEAK reads %08h and %08h just after rst_n, expected 0", ops[0].data,
+                     ops[1].data));
+    wait_reset_seen();
+    wait_applied("core reset in mid-issue");
+    random_tile(codes, random_between(5, 40));
+    run_tile(codes);
+    droop_walk = 1'b0;
+    check_counters("after a core reset in mid-issue");
+
+    // rst_n of the minimum length during ingest, and a clear in the first cycle after it. The
+    // clear may wait for the handshake to settle, so the code and temperature hold still.
+    droop_walk = 1'b1;
+    random_tile(codes, 200);
+    send_tile(codes, 30);
+    while (ingest_age() < 50)
+      @(negedge clk);
+    random_tile(next, random_between(2, 20));
+    @(negedge clk);
+    droop_walk = 1'b0;
+    temperature_walk = 1'b0;
+    droop_thermal_sensor_pkg::droop_level = 6'd9;
+    rst_n = 1'b0;
+    #2ps;
+    send_tile(next);
+    #((CORE_RESET_CYCLES * clk_period_ps - 2) * 1ps);
+    ops.delete();
+    ops.push_back(ahb_op(1'b1, DROOP_PEAK_ADDRESS, 32'd0));
+    fork
+      ahb_run(ops);
+      begin
+        @(negedge hclk);
+        #(random_below(1000) * 1ps);
+        rst_n = 1'b1;
+      end
+    join
+    if (!ops[0].taken)
+      fail("DROOP_PEAK write in the first cycle after rst_n was not taken");
+    release_core("minimum core reset during ingest with a clear after it");
+    temperature_walk = 1'b1;
+
+    // rst_n while a clear is open: the peak is reset and the clear closes without acting
+    droop_walk = 1'b1;
+    random_tile(codes, 150);
+    send_tile(codes);
+    while (groups_issued() < 80)
+      @(negedge clk);
+    droop_walk = 1'b0;
+    begin
+      int cancelled = clears_cancelled;
+      timed_clear(at);
+      ahb_write(DROOP_PEAK_ADDRESS, 32'd0);
+      while (clk_edge < at - 3)
+        @(negedge clk);
+      rst_n = 1'b0;
+      #(CORE_RESET_CYCLES * clk_period_ps * 1ps);
+      rst_n = 1'b1;
+      if (clears_cancelled != cancelled + 1 || clear_acted == at)
+        fail("the core reset did not meet the open clear in the model");
+    end
+    droop_walk = 1'b1;
+    release_core("core reset with a clear open");
+    droop_walk = 1'b0;
+    droop_codes({6'd3});
+    timed_clear(at);
+    ahb_write(DROOP_PEAK_ADDRESS, 32'd0);
+    expect_clear_at(at, "first clear after a core reset met one");
+    check_peak("first clear after a core reset met one");
+
+    // ahb_hresetn in mid-issue, with a read in the first cycle after it: the core keeps its peak
+    droop_walk = 1'b1;
+    random_tile(codes, 300);
+    random_tile(next, 30);
+    send_tile(codes);
+    send_tile(next);
+    while (groups_issued() < 100)
+      @(negedge clk);
+    if (droop_peak.code == 0)
+      note("the peak is 0 at the fabric reset");
+    fabric_reset(FABRIC_RESET_CYCLES, 1'b1);
+    ops.delete();
+    ops.push_back(ahb_op(1'b0, DROOP_PEAK_ADDRESS));
+    ops.push_back(ahb_op(1'b0, DROOP_PEAK_ADDRESS));
+    ahb_run(ops, 1'b1);
+    if (ops[0].data !== 32'd0 || ops[1].data !== 32'd0)
+      fail($sformatf("DROOP_PEAK reads %08h and %08h just after ahb_hresetn, expected 0 until the first snapshot",
+                     ops[0].data, ops[1].data));
+    wait_applied("fabric reset in mid-issue");
+    configure(1'b1, 1'b1, 50, 1'b1);
+    wait_idle();
+    droop_walk = 1'b0;
+    check_counters("after a fabric reset in mid-issue");
+
+    // ahb_hresetn during ingest, and a clear in the first cycle after it
+    droop_walk = 1'b1;
+    random_tile(codes, 200);
+    send_tile(codes, 30);
+    while (ingest_age() < 50)
+      @(negedge clk);
+    fabric_reset(FABRIC_RESET_CYCLES, 1'b1);
+    timed_clear(at);
+    ops.delete();
+    ops.push_back(ahb_op(1'b1, DROOP_PEAK_ADDRESS, 32'hFFFF_FFFF));
+    ahb_run(ops, 1'b1);
+    if (!ops[0].taken)
+      fail("DROOP_PEAK write in the first cycle after ahb_hresetn was not taken");
+    expect_clear_at(at, "clear in the first cycle after a fabric reset");
+    wait_applied("fabric reset during ingest");
+    configure(1'b1, 1'b1, 50, 1'b1);
+    wait_idle();
+    droop_walk = 1'b0;
+    check_counters("after a fabric reset during ingest");
+
+    // ahb_hresetn with a clear pending: the clear is dropped
+    droop_walk = 1'b1;
+    wait_clk(200);
+    wait_clear_idle();
+    begin
+      int dropped = clears_dropped;
+      ahb_write(DROOP_PEAK_ADDRESS, 32'd0);
+      fabric_reset(FABRIC_RESET_CYCLES);
+      if (clears_dropped != dropped + 1)
+        fail("the fabric reset did not meet the pending clear in the model");
+    end
+    wait_applied("fabric reset with a clear pending");
+    configure(1'b1, 1'b1, 50, 1'b1);
+    droop_walk = 1'b0;
+    check_counters("after a fabric reset with a clear pending");
+    temperature_walk = 1'b0;
+  endtask
+
   // REGISTERS
   task automatic run_registers();
     ahb_op_t ops[$];
     bit [23:0] codes[$];
     bit [31:0] status;
-    bit [11:0] unlisted[6] = '{12'h038, 12'h03C, 12'h040, 12'h100, 12'h804, 12'hFFC};
+    bit [11:0] unlisted[6] = '{12'h03C, 12'h040, 12'h044, 12'h100, 12'h804, 12'hFFC};
     bit [11:0] read_only[6] = '{ID_ADDRESS, STATUS_ADDRESS, SENSOR_READOUT_ADDRESS,
                                 TILE_COUNT_ADDRESS, READS_ADDRESS + 12'd8, TILE_VOXELS_ADDRESS};
 
@@ -1913,6 +2520,7 @@
     for (int level = 3; level < LEVELS; level++)
       expect_read(READS_ADDRESS + 12'(4 * (level - 3)), 32'd0, "READS reset");
     expect_read(TILE_VOXELS_ADDRESS, 32'd0, "TILE_VOXELS reset");
+    expect_read(DROOP_PEAK_ADDRESS, 32'd0, "DROOP_PEAK reset");
     @(negedge clk);
     rst_n = 1'b1;
     wait_applied("registers start-up");
