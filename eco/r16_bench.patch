--- a/tb/nmb_tb.sv
+++ b/tb/nmb_tb.sv
@@ -1171,6 +1171,7 @@
       "reset_scan":   run_reset_scan();
       "registers":    run_registers();
       "tree":         run_tree();
+      "stop":         run_stop();
       "droop":        begin start_up(); run_droop(); end
       "droop_resets": begin start_up(); run_droop_resets(); end
       "alarm_seen":   begin start_up(); run_alarm_seen(); end
@@ -1182,6 +1183,7 @@
         "droop":        run_droop();
         "droop_resets": run_droop_resets();
         "alarm_seen":   run_alarm_seen();
+        "stop":         stop_sweep();
         default:        fail({"unknown scenario ", then_name});
       endcase
     finish_run();
@@ -2814,4 +2816,258 @@
     check_counters("one tile after a core reset");
   endtask
 
+  // STOP PROCEDURE
+  localparam int STOP_TRIALS = 320;
+  localparam int STOP_BINS = 8;           // eighths of the clk cycle for the write's address edge
+  localparam int STOP_EARLIEST = -5;      // first code's edge, from the edge that applies the enable
+  localparam int STOP_LATEST = 2;
+  localparam int STOP_BURST = 8;          // back-to-back STATUS reads
+  localparam int STOP_POLLS = 800;
+  localparam int STOP_CREDIT_EDGES = 5000;
+  localparam int STOP_APPLIED_CYCLES = 21;  // latest read end with STATUS[0] at 1, from the write's
+
+  longint stop_write_ps;                  // end of the cleared enable's data phase
+
+  localparam int STOP_OFFSETS = STOP_LATEST - STOP_EARLIEST + 1;
+
+  int stop_delay[STOP_BINS];              // apply edge from the reference, -1 for an empty bin
+  int stop_accepted[STOP_OFFSETS];        // trials by first code's edge from the apply edge
+  int stop_refused[STOP_OFFSETS];
+  int stop_misses;                        // trials that did not follow the calibration
+
+  function automatic longint edge_ps(longint edge_number);
+    return first_rise_ps() + (edge_number - 1) * clk_period_ps;
+  endfunction
+
+  // Returns at an hclk edge three cycles before the address phase of the CONTROL write. The
+  // address edge falls in the given eighth of the clk cycle and meets no clk edge, and the
+  // reference is the first clk edge after it. At 800 ps the hclk edges take only eight phases,
+  // one of which can meet the clk edges, so a bin may have none.
+  task automatic stop_phase(int bin, output longint reference, output bit found);
+    found = 1'b0;
+    for (int waited = 0; waited < 4 * STOP_BINS && !found; waited++) begin
+      longint address_ps;
+      longint into_cycle_ps;
+      @(posedge hclk);
+      address_ps = time_ps() + 3 * HCLK_PERIOD_PS;
+      into_cycle_ps = (address_ps - first_rise_ps()) % clk_period_ps;
+      if (into_cycle_ps != 0 && into_cycle_ps * STOP_BINS / clk_period_ps == bin) begin
+        found = 1'b1;
+        reference = (address_ps - first_rise_ps()) / clk_period_ps + 2;
+      end
+    end
+  endtask
+
+  task automatic stop_write();
+    wait_hclk(2);
+    ahb_write(CONTROL_ADDRESS, 32'h2);
+    stop_write_ps = time_ps();
+  endtask
+
+  task automatic enable_again(string what);
+    ahb_write(CONTROL_ADDRESS, 32'h3);
+    wait_applied(what);
+  endtask
+
+  // Apply edge of each bin, with no code offered
+  task automatic stop_calibrate();
+    for (int bin = 0; bin < STOP_BINS; bin++) begin
+      longint reference;
+      longint fall = -1;
+      bit found;
+      stop_phase(bin, reference, found);
+      if (!found) begin
+        stop_delay[bin] = -1;
+        note($sformatf("stop calibration, bin %0d: no hclk edge in this bin", bin));
+        continue;
+      end
+      fork
+        stop_write();
+        while (fall < 0 && clk_edge < reference + 200) begin
+          @(posedge clk);
+          #1ps;
+          if (in_ready !== 1'b1)
+            fall = clk_edge;
+        end
+      join
+      stop_delay[bin] = fall < 0 ? -1 : int'(fall - reference);
+      if (fall < 0)
+        fail($sformatf("stop calibration, bin %0d: in_ready still high 200 edges after the write",
+                       bin));
+      else
+        note($sformatf("stop calibration, bin %0d: in_ready fell at edge %0d, %0d edges after the reference",
+                       bin, fall, stop_delay[bin]));
+      wait_applied($sformatf("stop calibration, bin %0d", bin));
+      enable_again($sformatf("stop calibration, bin %0d, enable set again", bin));
+    end
+  endtask
+
+  // The stop ends at the first read with STATUS[2] clear, counting from the read in which
+  // STATUS[0] first reads 1. A read's sample time is counted back from the end of its burst.
+  task automatic stop_polls(int trial, output int applied_read, output int read_number,
+                            output bit [31:0] status, output longint read_ps);
+    ahb_op_t ops[$];
+    int reads = 0;
+    bit applied = 1'b0;
+    read_number = -1;
+    while (reads < STOP_POLLS) begin
+      ops.delete();
+      repeat (STOP_BURST)
+        ops.push_back(ahb_op(1'b0, STATUS_ADDRESS));
+      ahb_run(ops);
+      foreach (ops[i]) begin
+        longint end_ps = time_ps() - longint'(ops.size() - 1 - i) * HCLK_PERIOD_PS;
+        reads++;
+        if (ops[i].data[0] !== 1'b1 && end_ps - stop_write_ps >= STOP_APPLIED_CYCLES * HCLK_PERIOD_PS)
+          fail($sformatf("stop trial %0d, STATUS read %0d: %08h, STATUS[0] still 0 %0d hclk cycles after the write",
+                         trial, reads, ops[i].data, (end_ps - stop_write_ps) / HCLK_PERIOD_PS));
+        if (applied && ops[i].data[0] !== 1'b1)
+          fail($sformatf("stop trial %0d, STATUS read %0d: %08h, STATUS[0] fell after it read 1",
+                         trial, reads, ops[i].data));
+        if (!applied && ops[i].data[0] === 1'b1) begin
+          applied = 1'b1;
+          applied_read = reads;
+        end
+        if (applied && ops[i].data[2] === 1'b0) begin
+          read_number = reads;
+          status = ops[i].data;
+          read_ps = end_ps;
+          return;
+        end
+      end
+    end
+    fail($sformatf("stop trial %0d: STATUS[%0d] did not change in %0d reads", trial,
+                   applied ? 2 : 0, reads));
+  endtask
+
+  // One stop with a tile's first code near the edge that applies the cleared enable
+  task automatic stop_trial(int trial, int bin, int offset);
+    bit [23:0] codes[$];
+    longint reference;
+    longint apply;
+    longint first;
+    longint fall = -1;
+    int credits_before = tiles_done;
+    bit accepted;
+    bit found;
+    int applied_read;
+    int read_number;
+    bit [31:0] status;
+    longint read_ps;
+
+    random_tile(codes, random_between(1, 8));
+    while (stop_delay[bin] < 0)
+      bin = (bin + 1) % STOP_BINS;
+    stop_phase(bin, reference, found);
+    if (!found) begin
+      fail($sformatf("stop trial %0d: no hclk edge in bin %0d", trial, bin));
+      return;
+    end
+    apply = reference + stop_delay[bin];
+    first = apply + offset;
+    if (clk_edge >= first - 1)
+      fail($sformatf("stop trial %0d: edge %0d for the first code has passed", trial, first));
+
+    // The tile is queued just after the edge before the first code's own, so that the negedge
+    // driver offers the code for exactly that edge
+    fork
+      begin
+        stop_write();
+        stop_polls(trial, applied_read, read_number, status, read_ps);
+      end
+      begin
+        while (clk_edge < first - 1) begin
+          @(posedge clk);
+          #1ps;
+          if (fall < 0 && in_ready !== 1'b1)
+            fall = clk_edge;
+        end
+        send_tile(codes);
+        @(posedge clk);
+        #1ps;
+        accepted = tile_phase != TILE_IDLE;
+      end
+    join
+
+    // Calibration check
+    if (accepted != (offset <= 0) || (!accepted && fall != apply)) begin
+      stop_misses++;
+      note($sformatf("stop trial %0d, bin %0d: first code %s at edge %0d, in_ready fell at edge %0d, expected at %0d",
+                     trial, bin, accepted ? "accepted" : "refused", first, fall, apply));
+    end
+
+    // Busy read against the credit
+    if (accepted) begin
+      int waited = 0;
+      stop_accepted[offset - STOP_EARLIEST]++;
+      while (tiles_done == credits_before && waited < STOP_CREDIT_EDGES) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (tiles_done == credits_before)
+        fail($sformatf("stop trial %0d: the tile whose first code was accepted at edge %0d sent no credit in %0d edges",
+                       trial, first, waited));
+      else if (read_number > 0 && read_ps < edge_ps(credit_edges[$]))
+        fail($sformatf("stop trial %0d: first code accepted at edge %0d, %0d from the apply edge %0d; STATUS read %0d after the write returned %08h at %0.3f ns (STATUS[0] set from read %0d), before the credit at edge %0d (%0.3f ns)",
+                       trial, first, offset, apply, read_number, status, read_ps / 1000.0,
+                       applied_read, credit_edges[$], edge_ps(credit_edges[$]) / 1000.0));
+    end else begin
+      stop_refused[offset - STOP_EARLIEST]++;
+    end
+
+    // in_ready is checked low from here on, with a refused tile still offered
+    learn_config($sformatf("stop trial %0d", trial));
+    wait_clk(4);
+    if (!accepted) begin
+      @(posedge clk);
+      #1ps;
+      if (tile_phase != TILE_IDLE || tiles_done != credits_before)
+        fail($sformatf("stop trial %0d: a tile started after its first code was refused at edge %0d",
+                       trial, first));
+      else begin
+        ingest_queue.delete();
+        gap_left = -1;
+      end
+    end
+    wait_idle();
+    enable_again($sformatf("stop trial %0d, enable set again", trial));
+  endtask
+
+  task automatic run_stop();
+    start_up();
+    stop_sweep();
+  endtask
+
+  task automatic stop_sweep();
+    int accepted = 0;
+    int refused = 0;
+    int calibrated = 0;
+
+    configure(1'b1, 1'b1, 40, 1'b1);
+    stop_calibrate();
+    foreach (stop_delay[bin])
+      calibrated += stop_delay[bin] >= 0;
+    if (calibrated == 0) begin
+      fail("stop: no bin was calibrated");
+      return;
+    end
+    for (int trial = 0; trial < STOP_TRIALS; trial++)
+      stop_trial(trial, random_below(STOP_BINS), STOP_EARLIEST + trial % STOP_OFFSETS);
+
+    // Sweep summary
+    for (int i = 0; i < STOP_OFFSETS; i++) begin
+      note($sformatf("stop: first code %0d edges from the apply edge, %0d accepted, %0d refused",
+                     STOP_EARLIEST + i, stop_accepted[i], stop_refused[i]));
+      accepted += stop_accepted[i];
+      refused += stop_refused[i];
+    end
+    if (accepted == 0)
+      fail("stop: no first code was accepted before in_ready fell");
+    if (refused == 0)
+      fail("stop: no first code was refused, so the sweep never passed the apply edge");
+    if (stop_misses > 0)
+      note($sformatf("stop: %0d trials did not follow the calibration", stop_misses));
+    check_counters("after the stop trials");
+  endtask
+
 endmodule
