module nmb_tb;

  // Kit cell models set a coarser precision for the files that follow them
  timeunit 1ns;
  timeprecision 1ps;

  import nmb_model_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] ID_ADDRESS             = 12'h000;
  localparam bit [11:0] CONTROL_ADDRESS        = 12'h004;
  localparam bit [11:0] STATUS_ADDRESS         = 12'h008;
  localparam bit [11:0] SENSOR_CONFIG_ADDRESS  = 12'h00C;
  localparam bit [11:0] SENSOR_READOUT_ADDRESS = 12'h010;
  localparam bit [11:0] ERRORS_ADDRESS         = 12'h014;
  localparam bit [11:0] TILE_COUNT_ADDRESS     = 12'h018;
  localparam bit [11:0] ALARM_HOLD_ADDRESS     = 12'h01C;
  localparam bit [11:0] READS_ADDRESS          = 12'h020;   // level 3, one word a level up to 7
  localparam bit [11:0] TILE_VOXELS_ADDRESS    = 12'h034;

  localparam bit [31:0] ID_VALUE             = 32'h4E4D_4214;
  localparam bit [31:0] CONTROL_RESET        = 32'h0000_0002;
  localparam bit [31:0] SENSOR_CONFIG_RESET  = 32'h0000_003F;

  // BENCH SETTINGS
  localparam int HCLK_PERIOD_PS = 2500;
  localparam int SNAPSHOT_WAIT = 20;      // hclk cycles, above the 16 that a snapshot may lag
  localparam int APPLY_POLLS = 80;
  localparam int LATE_SLACK = 6;          // cycles a pair may be late before it is called missing
  localparam int MAX_PRINTED = 40;
  localparam int MAX_ERRORS = 1000;
  localparam int FULL_TILE_CYCLES = 15900;
  localparam bit [5:0] DROOP_QUIET = 6'd2;
  localparam bit [5:0] DROOP_HIGH = 6'd50;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [23:0] in_code = '0;
  logic        in_last = 1'b0;
  logic [3:0]  out_valid;
  logic [19:0] out_offset;
  logic [43:0] out_in_index;
  logic [43:0] out_out_index;
  logic        out_tile_credit;
  logic        hclk = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        sns_test_en = 1'b0;
  wire         sns_atb;

  nmb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_code         (in_code),
    .in_last         (in_last),
    .out_valid       (out_valid),
    .out_offset      (out_offset),
    .out_in_index    (out_in_index),
    .out_out_index   (out_out_index),
    .out_tile_credit (out_tile_credit),
    .hclk            (hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sns_test_en     (sns_test_en),
    .sns_atb         (sns_atb)
  );

  // RUN SETTINGS
  string           test_name = "workload";
  int              seed = 1;
  int              clk_period_ps = 889;
  int              hclk_phase_ps;
  longint unsigned random_state;          // scenario choices, from the run task only
  longint unsigned noise_state;           // idle bus values
  longint unsigned alarm_state;           // random alarm bursts
  bit              clocks_started;

  // REPORTING
  int error_count;
  bit stop_requested;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_PRINTED)
      $display("ERROR at %0.3f ns: %s", $realtime / 1ns, message);
    else if (error_count == MAX_PRINTED + 1)
      $display("ERROR: further errors are counted but not printed");
    if (error_count == MAX_ERRORS)
      stop_requested = 1'b1;
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime / 1ns, message);
  endfunction

  // RANDOM NUMBERS
  // Separate streams keep a seed's run the same in every simulator, whatever order
  // the processes of one time step run in.
  function automatic int unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function automatic int unsigned random_word();
    return next_random(random_state);
  endfunction

  function automatic int unsigned noise_word();
    return next_random(noise_state);
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // CLOCKS
  initial begin
    real period_ns;
    void'($value$plusargs("test=%s", test_name));
    seed = 0;
    foreach (test_name[i])
      seed = seed * 31 + test_name[i];
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_period_ps = int'(period_ns * 1000.0);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    noise_state = random_state ^ 64'h5851_F42D_4C95_7F2D;
    alarm_state = random_state ^ 64'h1405_7B7E_F767_814F;
    repeat (8) begin
      void'(random_word());
      void'(noise_word());
      void'(next_random(alarm_state));
    end
    hclk_phase_ps = random_between(100, HCLK_PERIOD_PS - 100);
    $display("test %s, seed %0d, clk %0d ps, hclk %0d ps from %0d ps", test_name, seed,
             clk_period_ps, HCLK_PERIOD_PS, hclk_phase_ps);
    clocks_started = 1'b1;
  end

  initial begin
    wait (clocks_started);
    forever begin
      #((clk_period_ps - clk_period_ps / 2) * 1ps) clk = 1'b1;
      #((clk_period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_started);
    #(hclk_phase_ps * 1ps);
    forever begin
      hclk = 1'b1;
      #((HCLK_PERIOD_PS / 2) * 1ps) hclk = 1'b0;
      #((HCLK_PERIOD_PS / 2) * 1ps);
    end
  end

  // EXPECTED CORE STATE
  typedef enum int {TILE_IDLE, TILE_INGEST, TILE_CLOSED} tile_phase_t;

  typedef struct {
    int     offset;
    int     in_index;
    int     out_index;
    int     lookup;
    longint issue_edge;
  } pair_t;

  longint      clk_edge;
  bit          checking;                 // outputs are judged once the first reset has acted
  int          edges_since_release;
  tile_phase_t tile_phase = TILE_IDLE;
  nmb_tile     tile;
  nmb_tile     last_tile;
  longint      closed_from = -1;         // edge A of the last tile
  longint      closed_to = -1;           // edge C of the last tile, once known
  pair_t       lane_pairs[LANES][$];
  bit          alarm_after[8];           // sensor alarm after each recent edge

  bit          config_known;             // the core's configuration is the held one
  bit          core_enable;
  bit          core_hold = 1'b1;

  longint      tile_count;
  longint      alarm_hold_total;
  longint      reads_total[LEVELS];
  int          last_tile_voxels;
  bit [1:0]    expected_errors;

  int          tiles_done;
  longint      lookups_done;
  longint      pairs_seen;
  longint      latency_max = -1;
  longint      latency_min = -1;
  longint      full_tile_cycles[$];
  longint      first_edges[$];
  longint      credit_edges[$];

  // HELD REGISTERS, AS WRITTEN OVER THE BUS
  bit [31:0]   held_control = CONTROL_RESET;
  bit [31:0]   held_sensor = SENSOR_CONFIG_RESET;
  bit          allowed_pins[bit [6:0]];
  bit [6:0]    last_pins = 7'h7F;

  initial
    allowed_pins[{1'b0, 6'd63}] = 1'b1;

  // STIMULUS QUEUES
  typedef struct {
    bit [23:0] code;
    bit        last;
    int        gap;
  } ingest_t;

  ingest_t     ingest_queue[$];
  bit          driver_accepted;
  int          gap_left = -1;
  bit          manual_ingest;
  bit [5:0]    droop_schedule[longint];
  bit          random_alarms;
  int          random_alarm_left;

  // CORE SIDE, AT EVERY CLK EDGE
  always @(posedge clk) begin
    clk_edge++;
    if (!rst_n)
      edges_since_release = 0;
    else
      edges_since_release++;
    monitor_outputs(clk_edge - 1);
    check_ready(clk_edge - 1);
    if (in_valid === 1'b1 && in_ready === 1'b1)
      accept(clk_edge);
    if (tile_phase == TILE_CLOSED && rst_n)
      issue(clk_edge);
  end

  function automatic void accept(longint edge_number);
    if (!rst_n)
      fail("an ingest transfer completed while rst_n is low");
    if (tile_phase == TILE_CLOSED) begin
      fail($sformatf("code %06h accepted at edge %0d, between in_last (edge %0d) and the credit",
                     in_code, edge_number, closed_from));
      return;
    end
    if (!manual_ingest)
      driver_accepted = 1'b1;
    if (tile_phase == TILE_IDLE) begin
      if (config_known && !core_enable)
        fail($sformatf("a tile started at edge %0d with CONTROL.enable clear", edge_number));
      tile = new();
      tile.first_edge = edge_number;
      tile_phase = TILE_INGEST;
    end
    tile.add(in_code, in_last);
    if (in_last) begin
      tile.build();
      tile.start_issue(edge_number);
      tile_phase = TILE_CLOSED;
      closed_from = edge_number;
      closed_to = -1;
      expected_errors |= {tile.overflow_error, tile.order_error};
    end
  endfunction

  // Issue at edge n is held when the sensor's alarm was high after edge n-2
  function automatic void issue(longint edge_number);
    bit held = core_hold && alarm_after[(edge_number - 2) & 7];
    if (tile.issue_step(edge_number, held)) begin
      int group = tile.issue_edges.size() - 1;
      for (int s = 0; s < LANES; s++) begin
        int j = LANES * group + s;
        if (j < tile.lookups.size() && tile.lookups[j].hit) begin
          pair_t pair;
          pair.offset = tile.lookups[j].offset;
          pair.in_index = tile.lookups[j].in_index;
          pair.out_index = tile.lookups[j].voxel;
          pair.lookup = j;
          pair.issue_edge = edge_number;
          lane_pairs[s].push_back(pair);
        end
      end
      if (tile.issue_done())
        closed_to = tile.credit_edge;
    end
  endfunction

  // PAIR BUS MONITOR
  function automatic void monitor_outputs(longint edge_number);
    bit credit_due;

    if (!checking)
      return;

    if ($isunknown({out_valid, out_tile_credit, in_ready}))
      fail($sformatf("unknown value on out_valid, out_tile_credit or in_ready after edge %0d",
                     edge_number));

    if (!rst_n) begin
      if (out_valid !== 4'd0 || out_tile_credit !== 1'b0)
        fail($sformatf("slot valid or credit while rst_n is low (after edge %0d)", edge_number));
      return;
    end

    if ($isunknown({out_offset, out_in_index, out_out_index}))
      fail($sformatf("unknown value in the pair fields after edge %0d", edge_number));

    for (int s = 0; s < LANES; s++)
      check_slot(edge_number, s);

    credit_due = credit_edge_due() == edge_number;
    if (out_tile_credit !== credit_due)
      fail($sformatf("out_tile_credit %b after edge %0d, expected %b (tile credit at edge %0d)",
                     out_tile_credit, edge_number, credit_due, credit_edge_due()));
    if (credit_due)
      complete_tile(edge_number);
  endfunction

  function automatic void lose_pair(longint edge_number, int s);
    pair_t lost = lane_pairs[s].pop_front();
    fail($sformatf("edge %0d slot %0d: pair (%0d, %0d, %0d) of lookup %0d issued at edge %0d never came out",
                   edge_number, s, lost.offset, lost.in_index, lost.out_index, lost.lookup,
                   lost.issue_edge));
  endfunction

  function automatic bit head_is(int s, int offset, int in_index, int out_index);
    return lane_pairs[s][0].offset == offset && lane_pairs[s][0].in_index == in_index &&
           lane_pairs[s][0].out_index == out_index;
  endfunction

  // Each lane's pairs come out in order, so a slot is matched with its lane's oldest pair
  function automatic void check_slot(longint edge_number, int s);
    int offset = int'(out_offset[5 * s +: 5]);
    int in_index = int'(out_in_index[11 * s +: 11]);
    int out_index = int'(out_out_index[11 * s +: 11]);
    pair_t expected;
    longint latency;

    if (out_valid[s] !== 1'b1) begin
      if (offset != 0 || in_index != 0 || out_index != 0)
        fail($sformatf("edge %0d slot %0d invalid with fields %0d, %0d, %0d", edge_number, s,
                       offset, in_index, out_index));
      if (lane_pairs[s].size() > 0 &&
          lane_pairs[s][0].issue_edge + LATENCY + LATE_SLACK <= edge_number)
        lose_pair(edge_number, s);
      return;
    end

    while (lane_pairs[s].size() > 0 && lane_pairs[s][0].issue_edge + LATENCY < edge_number &&
           !head_is(s, offset, in_index, out_index))
      lose_pair(edge_number, s);

    if (lane_pairs[s].size() == 0) begin
      fail($sformatf("edge %0d slot %0d: unexpected pair (%0d, %0d, %0d)", edge_number, s,
                     offset, in_index, out_index));
      return;
    end

    expected = lane_pairs[s].pop_front();
    if (!(expected.offset == offset && expected.in_index == in_index &&
          expected.out_index == out_index)) begin
      fail($sformatf("edge %0d slot %0d: pair (%0d, %0d, %0d), expected (%0d, %0d, %0d) of lookup %0d issued at edge %0d",
                     edge_number, s, offset, in_index, out_index, expected.offset,
                     expected.in_index, expected.out_index, expected.lookup, expected.issue_edge));
      return;
    end

    latency = edge_number - expected.issue_edge;
    pairs_seen++;
    if (latency_max < 0 || latency > latency_max)
      latency_max = latency;
    if (latency_min < 0 || latency < latency_min)
      latency_min = latency;
    if (latency != longint'(LATENCY))
      fail($sformatf("edge %0d slot %0d: lookup %0d came out %0d cycles after its issue at edge %0d",
                     edge_number, s, expected.lookup, latency, expected.issue_edge));
  endfunction

  function automatic void complete_tile(longint edge_number);
    for (int s = 0; s < LANES; s++) begin
      if (lane_pairs[s].size() > 0)
        fail($sformatf("slot %0d: %0d pairs of the tile still missing at its credit", s,
                       lane_pairs[s].size()));
      lane_pairs[s].delete();
    end

    tile_count++;
    alarm_hold_total += tile.held_edges;
    for (int level = FIRST_MACRO_LEVEL; level < LEVELS; level++)
      reads_total[level] += tile.reads[level];
    last_tile_voxels = tile.size();
    tiles_done++;
    lookups_done += tile.lookups.size();
    first_edges.push_back(tile.first_edge);
    credit_edges.push_back(edge_number);
    if (tile.size() == MAX_VOXELS && tile.codes.size() == MAX_VOXELS && tile.held_edges == 0 &&
        tile.last_edge - tile.first_edge == MAX_VOXELS - 1)
      full_tile_cycles.push_back(tile.tile_cycles());

    $display("tile %0d: %0d codes, %0d voxels, %0d groups, %0d hits, %0d held edges, %0d cycles",
             tiles_done, tile.codes.size(), tile.size(), tile.groups, tile.hits, tile.held_edges,
             tile.tile_cycles());
    last_tile = tile;
    tile = null;
    tile_phase = TILE_IDLE;
  endfunction

  // in_ready is low from edge A to edge C and follows the enable when idle
  function automatic void check_ready(longint edge_number);
    if (!checking)
      return;
    if (!rst_n || edges_since_release <= 2) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready high after edge %0d, in or just after a core reset", edge_number));
      return;
    end
    if (tile_phase == TILE_CLOSED || (edge_number >= closed_from && edge_number <= closed_to)) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready high after edge %0d, inside the tile's flush, issue or drain (A = %0d)",
                       edge_number, closed_from));
    end else if (tile_phase == TILE_INGEST) begin
      if (in_ready !== 1'b1)
        fail($sformatf("in_ready low after edge %0d while a tile is ingested", edge_number));
    end else if (config_known && in_ready !== core_enable) begin
      fail($sformatf("in_ready %b after edge %0d, idle with CONTROL.enable %b applied", in_ready,
                     edge_number, core_enable));
    end
  endfunction

  // State of the current tile for the run tasks, which poll it between edges
  function automatic longint ingest_age();
    if (tile_phase != TILE_INGEST)
      return -1;
    return clk_edge - tile.first_edge;
  endfunction

  function automatic int groups_issued();
    if (tile_phase != TILE_CLOSED)
      return -1;
    return tile.issue_edges.size();
  endfunction

  function automatic bit issuing();
    if (tile_phase != TILE_CLOSED)
      return 1'b0;
    return !tile.issue_done();
  endfunction

  function automatic longint credit_edge_due();
    if (tile_phase != TILE_CLOSED)
      return -1;
    return tile.credit_edge;
  endfunction

  // Core reset: the tile is abandoned and every core count starts again
  always @(negedge rst_n) begin
    tile_phase = TILE_IDLE;
    tile = null;
    closed_from = -1;
    closed_to = -1;
    for (int s = 0; s < LANES; s++)
      lane_pairs[s].delete();
    tile_count = 0;
    alarm_hold_total = 0;
    for (int level = 0; level < LEVELS; level++)
      reads_total[level] = 0;
    last_tile_voxels = 0;
    expected_errors = '0;
    config_known = 1'b0;
    ingest_queue.delete();
    gap_left = -1;
    driver_accepted = 1'b0;
    #1ps;
    if (checking && (in_ready !== 1'b0 || out_valid !== 4'd0 || out_tile_credit !== 1'b0))
      fail($sformatf("1 ps after rst_n fell: in_ready %b, out_valid %b, out_tile_credit %b",
                     in_ready, out_valid, out_tile_credit));
  end

  // SENSOR, INGEST AND PIN OBSERVATION, BETWEEN EDGES
  always @(negedge clk) begin
    alarm_after[clk_edge & 7] = droop_thermal_sensor_pkg::seen_alarm === 1'b1;

    if (droop_schedule.exists(clk_edge + 1)) begin
      droop_thermal_sensor_pkg::droop_level = droop_schedule[clk_edge + 1];
      droop_schedule.delete(clk_edge + 1);
    end else if (random_alarms) begin
      if (random_alarm_left > 0) begin
        random_alarm_left--;
        if (random_alarm_left == 0)
          droop_thermal_sensor_pkg::droop_level = DROOP_QUIET;
      end else if (next_random(alarm_state) % 50 == 0) begin
        random_alarm_left = 1 + next_random(alarm_state) % 9;
        droop_thermal_sensor_pkg::droop_level = DROOP_HIGH;
      end
    end

    if (!manual_ingest)
      drive_ingest();

    watch_pins();
  end

  function automatic void drive_ingest();
    if (driver_accepted) begin
      void'(ingest_queue.pop_front());
      driver_accepted = 1'b0;
      gap_left = -1;
    end
    if (ingest_queue.size() > 0 && gap_left < 0)
      gap_left = ingest_queue[0].gap;
    if (ingest_queue.size() == 0 || gap_left > 0) begin
      if (gap_left > 0)
        gap_left--;
      in_valid = 1'b0;
      in_code = 24'(noise_word());
      in_last = noise_word() % 2 == 0;
    end else begin
      in_valid = 1'b1;
      in_code = ingest_queue[0].code;
      in_last = ingest_queue[0].last;
    end
  endfunction

  // The sensor must only ever see a threshold and enable pair that was written whole
  function automatic void watch_pins();
    bit [6:0] pins;
    if (!checking || $isunknown({droop_thermal_sensor_pkg::seen_enable,
                                 droop_thermal_sensor_pkg::seen_threshold}))
      return;
    pins = {droop_thermal_sensor_pkg::seen_enable, droop_thermal_sensor_pkg::seen_threshold};
    if (pins != last_pins && !allowed_pins.exists(pins))
      fail($sformatf("sensor pins show threshold %0d, enable %b, a configuration never written",
                     pins[5:0], pins[6]));
    last_pins = pins;
  endfunction

  // AHB SIDE CHECKS
  bit hresetn_before;

  always @(posedge hclk) begin
    if (ahb_hresetn) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
    end else if (!hresetn_before && checking && ahb_hrdata !== 32'd0) begin
      fail($sformatf("hrdata %08h while ahb_hresetn is low", ahb_hrdata));
    end
    hresetn_before = ahb_hresetn;
  end

  // AHB MASTER
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] data;
    bit        select;
    bit [1:0]  trans;
    bit        ready;
    bit        taken;
  } ahb_op_t;

  function automatic ahb_op_t ahb_op(bit write, bit [11:0] address, bit [31:0] data = '0,
                                     bit [2:0] size = 3'd2);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.size = size;
    op.data = data;
    op.select = 1'b1;
    op.trans = 2'b10;
    op.ready = 1'b1;
    return op;
  endfunction

  function automatic void shadow_write(ahb_op_t op);
    if (op.size != 3'd2)
      return;
    case (op.address[11:2])
      CONTROL_ADDRESS[11:2]: begin
        held_control = op.data & 32'h3;
        config_known = 1'b0;
      end
      SENSOR_CONFIG_ADDRESS[11:2]: begin
        held_sensor = op.data & 32'h13F;
        allowed_pins[{held_sensor[8], held_sensor[5:0]}] = 1'b1;
        config_known = 1'b0;
      end
      default: ;
    endcase
  endfunction

  // Back-to-back transfers; release_reset lets ahb_hresetn rise with the first address phase
  task automatic ahb_run(ref ahb_op_t ops[$], input bit release_reset = 1'b0);
    for (int i = 0; i <= ops.size(); i++) begin
      @(negedge hclk);
      if (i == 0 && release_reset)
        ahb_hresetn = 1'b1;
      ahb_hwdata = (i > 0 && ops[i - 1].write) ? ops[i - 1].data : noise_word();
      if (i < ops.size()) begin
        ahb_hsel = ops[i].select;
        ahb_htrans = ops[i].trans;
        ahb_hwrite = ops[i].write;
        ahb_hsize = ops[i].size;
        ahb_haddr = ops[i].address;
        ahb_hready = ops[i].ready;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr = 12'(noise_word());
        ahb_hready = 1'b1;
      end
      @(posedge hclk);
      if (i > 0 && ops[i - 1].taken) begin
        if (ops[i - 1].write) begin
          if (ahb_hresetn)
            shadow_write(ops[i - 1]);
        end else begin
          ops[i - 1].data = ahb_hrdata;
        end
      end
      if (i < ops.size())
        ops[i].taken = ops[i].select && ops[i].trans[1] && ops[i].ready && ahb_hresetn;
    end
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    ahb_op_t ops[$];
    ops.push_back(ahb_op(1'b1, address, data, size));
    ahb_run(ops);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data, input bit [2:0] size = 3'd2);
    ahb_op_t ops[$];
    ops.push_back(ahb_op(1'b0, address, '0, size));
    ahb_run(ops);
    data = ops[0].data;
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // CONFIGURATION
  task automatic learn_config(string what);
    bit [31:0] control;
    bit [31:0] sensor;

    config_known = 1'b1;
    core_enable = held_control[0];
    core_hold = held_control[1];
    ahb_read(CONTROL_ADDRESS, control);
    ahb_read(SENSOR_CONFIG_ADDRESS, sensor);
    if (control !== held_control || sensor !== held_sensor)
      fail($sformatf("%s: CONTROL %08h and SENSOR_CONFIG %08h read back, written %08h and %08h",
                     what, control, sensor, held_control, held_sensor));
    if (droop_thermal_sensor_pkg::seen_threshold !== sensor[5:0] ||
        droop_thermal_sensor_pkg::seen_enable !== sensor[8])
      fail($sformatf("%s: sensor pins threshold %0d enable %b, SENSOR_CONFIG reads %08h", what,
                     droop_thermal_sensor_pkg::seen_threshold,
                     droop_thermal_sensor_pkg::seen_enable, sensor));
  endtask

  task automatic wait_applied(string what);
    bit [31:0] status;
    for (int i = 0; i < APPLY_POLLS; i++) begin
      ahb_read(STATUS_ADDRESS, status);
      if (status[0] === 1'b1) begin
        learn_config(what);
        return;
      end
    end
    fail($sformatf("%s: STATUS[0] not set after %0d polls", what, APPLY_POLLS));
  endtask

  task automatic configure(bit enable, bit hold, int threshold, bit sensor_enable);
    ahb_op_t ops[$];
    ops.push_back(ahb_op(1'b1, CONTROL_ADDRESS, {30'd0, hold, enable}));
    ops.push_back(ahb_op(1'b1, SENSOR_CONFIG_ADDRESS, {23'd0, sensor_enable, 2'd0, 6'(threshold)}));
    ahb_run(ops);
    wait_applied($sformatf("configuration enable %b hold %b threshold %0d sensor %b", enable, hold,
                           threshold, sensor_enable));
  endtask

  // TILES
  task automatic send_tile(bit [23:0] codes[$], int gap_percent = 0, int max_gap = 3);
    foreach (codes[i]) begin
      ingest_t item;
      item.code = codes[i];
      item.last = i == codes.size() - 1;
      item.gap = 0;
      if (chance(gap_percent))
        item.gap = random_between(1, max_gap);
      ingest_queue.push_back(item);
    end
  endtask

  task automatic wait_idle(int limit = 200000);
    int waited = 0;
    while (ingest_queue.size() > 0 || tile_phase != TILE_IDLE) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("no progress: %0d codes queued, tile phase %s, in_ready %b",
                       ingest_queue.size(), tile_phase.name(), in_ready));
        finish_run();
      end
    end
    @(negedge clk);
  endtask

  task automatic run_tile(bit [23:0] codes[$], int gap_percent = 0);
    send_tile(codes, gap_percent);
    wait_idle();
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // Counters, errors and status against the model; the core must be idle
  task automatic check_counters(string what);
    bit [31:0] status;
    wait_hclk(SNAPSHOT_WAIT);
    expect_read(TILE_COUNT_ADDRESS, 32'(tile_count), {what, ", TILE_COUNT"});
    expect_read(ALARM_HOLD_ADDRESS, 32'(alarm_hold_total), {what, ", ALARM_HOLD_CYCLES"});
    for (int level = FIRST_MACRO_LEVEL; level < LEVELS; level++)
      expect_read(READS_ADDRESS + 12'(4 * (level - FIRST_MACRO_LEVEL)), 32'(reads_total[level]),
                  $sformatf("%s, READS_LEVEL%0d", what, level));
    expect_read(TILE_VOXELS_ADDRESS, 32'(last_tile_voxels), {what, ", TILE_VOXELS"});
    expect_read(ERRORS_ADDRESS, {30'd0, expected_errors}, {what, ", ERRORS"});
    ahb_read(STATUS_ADDRESS, status);
    if (status[2:0] !== 3'b011)
      fail($sformatf("%s: STATUS %08h, expected applied and ready, not busy", what, status));
  endtask

  // Writes clear bits of ERRORS and waits until they read clear
  task automatic clear_errors(bit [1:0] bits, string what);
    bit [31:0] errors;
    ahb_write(ERRORS_ADDRESS, {30'd0, bits});
    for (int i = 0; i < APPLY_POLLS; i++) begin
      ahb_read(ERRORS_ADDRESS, errors);
      if ((errors[1:0] & bits) == 0) begin
        expected_errors &= ~bits;
        return;
      end
    end
    fail($sformatf("%s: ERRORS still %08h after clearing %b", what, errors, bits));
  endtask

  // TILE GENERATORS
  function automatic int edge_coordinate();
    int choice = random_below(100);
    if (choice < 8)
      return random_below(3);
    if (choice < 16)
      return 255 - random_below(3);
    return random_below(256);
  endfunction

  // Clustered voxels: boxes of random size and density around random centres
  function automatic void random_tile(ref bit [23:0] codes[$], input int size);
    bit present[bit [23:0]];
    int attempts = 0;

    codes.delete();
    while (present.num() < size && attempts < 400) begin
      int extent = random_between(1, 12);
      int density = random_between(5, 100);
      int x0 = edge_coordinate();
      int y0 = edge_coordinate();
      int z0 = edge_coordinate();
      attempts++;
      for (int z = z0; z < z0 + extent && z < 256; z++)
        for (int y = y0; y < y0 + extent && y < 256; y++)
          for (int x = x0; x < x0 + extent && x < 256; x++)
            if (chance(density) && present.num() < size)
              present[encode(x, y, z)] = 1'b1;
    end
    while (present.num() < size)
      present[24'(random_word())] = 1'b1;
    foreach (present[code])
      codes.push_back(code);
  endfunction

  function automatic void dense_block(ref bit [23:0] codes[$], input int x0, int y0, int z0,
                                      int side);
    bit present[bit [23:0]];
    codes.delete();
    for (int z = z0; z < z0 + side; z++)
      for (int y = y0; y < y0 + side; y++)
        for (int x = x0; x < x0 + side; x++)
          present[encode(x, y, z)] = 1'b1;
    foreach (present[code])
      codes.push_back(code);
  endfunction

  // Places one bad code inside a tile: a repeat or a lower code
  function automatic void spoil_tile(ref bit [23:0] codes[$]);
    int at;
    if (codes.size() < 2)
      return;
    at = random_between(1, codes.size() - 1);
    if (chance(50) || codes[at - 1] < 3)
      codes.insert(at, codes[at - 1]);
    else
      codes.insert(at, codes[at - 1] - 24'(random_between(1, 3)));
  endfunction

  // RESETS
  task automatic start_up();
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    droop_thermal_sensor_pkg::droop_level = DROOP_QUIET;
    droop_thermal_sensor_pkg::temperature = 8'(random_between(20, 90));
    wait_hclk(3);
    checking = 1'b1;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    wait_clk(random_between(1, 4));
    #(random_below(clk_period_ps) * 1ps);
    rst_n = 1'b1;
    wait_applied("start-up");
  endtask

  // rst_n falls offset_ps after an edge, stays low for low_cycles and rises at a random point
  task automatic core_reset(int offset_ps, int low_cycles, bit [23:0] next_tile[$] = {});
    @(posedge clk);
    #(offset_ps * 1ps);
    rst_n = 1'b0;
    #2ps;
    if (next_tile.size() > 0)
      send_tile(next_tile);
    wait_clk(low_cycles - 1);
    @(negedge clk);
    #(random_below(clk_period_ps / 2) * 1ps);
    rst_n = 1'b1;
  endtask

  function automatic void fabric_reset_shadow();
    held_control = CONTROL_RESET;
    held_sensor = SENSOR_CONFIG_RESET;
    config_known = 1'b0;
  endfunction

  // ahb_hresetn low for cycles hclk edges, released at a falling edge
  task automatic fabric_reset(int cycles, bit leave_low = 1'b0);
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    fabric_reset_shadow();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (cycles - 1)
      @(negedge hclk);
    if (!leave_low) begin
      @(negedge hclk);
      ahb_hresetn = 1'b1;
    end
  endtask

  // END OF RUN
  task automatic finish_run();
    if (latency_max < 0)
      fail("no lookup latency was measured");
    else begin
      $display("FIGURE lookup_latency_cycles %0d", latency_max);
      $display("FIGURE lookup_latency_min_cycles %0d", latency_min);
    end
    if (test_name == "workload") begin
      if (full_tile_cycles.size() < 2)
        fail("the workload measured fewer than two full tiles");
      else
        $display("FIGURE tile_cycles %0d", full_tile_cycles.max()[0]);
    end
    $display("%0d tiles, %0d lookups, %0d pairs checked, %0d clk edges", tiles_done, lookups_done,
             pairs_seen, clk_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    wait (clocks_started);
    #(2ms);
    fail("watchdog: the run did not finish in 2 ms of simulated time");
    finish_run();
  end

  initial begin
    wait (stop_requested);
    $display("ERROR: stopped after %0d errors", MAX_ERRORS);
    finish_run();
  end

  // RUNS
  initial begin
    wait (clocks_started);
    if (self_test() != 0)
      fail("reference model self-test");
    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "edges":        run_edges();
      "errors":       run_errors();
      "alarm":        run_alarm();
      "reset_core":   run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_min":    run_reset_min();
      "reset_scan":   run_reset_scan();
      "registers":    run_registers();
      "tree":         run_tree();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // WORKLOAD
  task automatic run_workload();
    bit [23:0] first[$];
    bit [23:0] second[$];
    bit [31:0] status;

    start_up();
    configure(1'b1, 1'b1, 40, 1'b1);
    random_tile(first, MAX_VOXELS);
    random_tile(second, MAX_VOXELS);
    send_tile(first);
    send_tile(second);

    // Busy while the first tile issues
    while (tile_phase != TILE_CLOSED)
      @(negedge clk);
    wait_hclk(200);
    ahb_read(STATUS_ADDRESS, status);
    if (status[2:0] !== 3'b111)
      fail($sformatf("STATUS %08h during a tile, expected applied, ready and busy", status));

    wait_idle();
    check_counters("after the workload");
    if (first_edges.size() == 2 && first_edges[1] != credit_edges[0] + 2)
      fail($sformatf("second tile started at edge %0d, credit of the first at edge %0d",
                     first_edges[1], credit_edges[0]));
    foreach (full_tile_cycles[i])
      if (full_tile_cycles[i] != FULL_TILE_CYCLES)
        fail($sformatf("a full tile took %0d cycles, expected %0d", full_tile_cycles[i],
                       FULL_TILE_CYCLES));
  endtask

  // RANDOM TILES
  function automatic int random_size();
    int choice = random_below(100);
    if (choice < 25)
      return random_between(1, 8);
    if (choice < 65)
      return random_between(9, 100);
    if (choice < 93)
      return random_between(101, 400);
    return random_between(401, 1200);
  endfunction

  task automatic quiet_alarms();
    random_alarms = 1'b0;
    random_alarm_left = 0;
    droop_schedule.delete();
    droop_thermal_sensor_pkg::droop_level = DROOP_QUIET;
    wait_clk(4);
  endtask

  task automatic run_random();
    int used = 0;
    int batches = 0;

    start_up();
    configure(1'b1, 1'b1, random_between(10, 40), 1'b1);
    random_alarms = 1'b1;
    while (used < 3200) begin
      int batch = random_between(1, 3);
      if (batches > 0 && chance(30)) begin
        bit hold = chance(60);
        int threshold = random_between(10, 40);
        quiet_alarms();
        configure(1'b1, hold, threshold, 1'b1);
        random_alarms = 1'b1;
      end
      for (int b = 0; b < batch; b++) begin
        bit [23:0] codes[$];
        int size = random_size();
        int gap_percent;
        random_tile(codes, size);
        if (chance(15))
          spoil_tile(codes);
        gap_percent = random_below(60);
        send_tile(codes, gap_percent, random_between(1, 6));
        used += size;
      end
      wait_idle();
      quiet_alarms();
      batches++;
      check_counters($sformatf("random batch %0d", batches));
      if (expected_errors != 0)
        clear_errors(expected_errors, "random");
      random_alarms = 1'b1;
    end
  endtask

  // EDGE AND CORNER TILES
  task automatic run_edges();
    bit [23:0] codes[$];

    start_up();
    configure(1'b1, 1'b1, 40, 1'b1);

    // Single voxels on the corners of the cube
    run_tile({24'h000000});
    run_tile({24'hFFFFFF});
    run_tile({encode(255, 0, 0)});
    run_tile({encode(0, 255, 0)});
    run_tile({encode(0, 0, 255)});
    check_counters("single voxels");

    // The eight corners together, and voxels on faces and edges
    codes.delete();
    for (int i = 0; i < 8; i++)
      codes.push_back(encode(i[0] ? 255 : 0, i[1] ? 255 : 0, i[2] ? 255 : 0));
    codes.sort();
    run_tile(codes);
    begin
      bit present[bit [23:0]];
      while (present.num() < 300) begin
        int c[3];
        foreach (c[a]) begin
          c[a] = random_below(256);
          if (chance(50))
            c[a] = chance(50) ? 0 : 255;
        end
        present[encode(c[0], c[1], c[2])] = 1'b1;
      end
      codes.delete();
      foreach (present[code])
        codes.push_back(code);
    end
    run_tile(codes, 30);
    check_counters("faces and corners");

    // Dense 8 x 8 x 8 blocks
    dense_block(codes, 0, 0, 0, 8);
    run_tile(codes);
    dense_block(codes, 248, 248, 248, 8);
    run_tile(codes);
    dense_block(codes, 124, 61, 250, 8);
    run_tile(codes);
    check_counters("dense blocks");

    // Eight children of one node
    codes.delete();
    for (int i = 0; i < 8; i++)
      codes.push_back(24'(i));
    run_tile(codes);
    codes.delete();
    for (int i = 0; i < 8; i++)
      codes.push_back(24'hFFFFF8 | 24'(i));
    run_tile(codes);

    // Last code opens node 8k on levels 4 to 7 and node 2k on level 3, and voxel word 4k
    codes.delete();
    for (int i = 0; i < 8; i++)
      codes.push_back(24'(i) << 15);
    codes.push_back(24'h040000);
    run_tile(codes);
    codes.delete();
    for (int i = 0; i < 16; i++)
      codes.push_back(24'(i) << 12);
    codes.push_back(24'h040000);
    run_tile(codes);
    codes.delete();
    for (int i = 0; i <= 8; i++)
      codes.push_back(24'(i));
    run_tile(codes);
    codes.delete();
    for (int i = 0; i < 3; i++)
      codes.push_back(24'(i) << 15);
    run_tile(codes);
    check_counters("tiles that end on a new word");

    // R8: neighboring one-voxel tiles, back to back
    send_tile({24'h000000});
    send_tile({24'h000001});
    wait_idle();

    // The first code is kept whatever the previous tile held
    send_tile({24'h123456, 24'h654321});
    send_tile({24'h000000, 24'h000010});
    send_tile({24'h000001, 24'h000002});
    send_tile({24'h000500});
    send_tile({24'h000500});
    wait_idle();
    check_counters("first codes");

    // R1: a full tile that leaves lane 1 on a level-3 miss, then the voxel (0, 16, 0)
    codes.delete();
    for (int i = 0; i < MAX_VOXELS; i++)
      codes.push_back(24'(i));
    send_tile(codes);
    send_tile({encode(0, 16, 0)});
    wait_idle();
    check_counters("tile pair of R1");
  endtask

  // LEVEL-2 NODES
  localparam int SINGLE_OCTANTS[7] = '{0, 1, 3, 4, 5, 6, 7};

  // Voxel of level-2 node p in octant o, at the corner that faces the node's centre, so that
  // its neighbors fall into the other seven octants of the node
  function automatic bit [23:0] node_corner(bit [5:0] p, bit [2:0] o);
    int x = 64 * (2 * p[3] + p[0]) + (o[0] ? 32 : 31);
    int y = 64 * (2 * p[4] + p[1]) + (o[1] ? 32 : 31);
    int z = 64 * (2 * p[5] + p[2]) + (o[2] ? 32 : 31);
    return encode(x, y, z);
  endfunction

  // Every one of the 64 level-2 nodes, so that node n is prefix n. The child masks rotate
  // through octant 2 alone, one other octant, octant 2 and one other, and all eight.
  function automatic void level2_tile(ref bit [23:0] codes[$], input int rotation);
    codes.delete();
    for (int p = 0; p < 64; p++) begin
      bit [7:0] octants;
      case ((p + rotation) % 4)
        0:       octants = 8'h04;
        1:       octants = 8'h01 << SINGLE_OCTANTS[(p / 4) % 7];
        2:       octants = 8'h04 | (8'h01 << SINGLE_OCTANTS[(p / 4 + 3) % 7]);
        default: octants = 8'hFF;
      endcase
      for (int o = 0; o < 8; o++)
        if (octants[o])
          codes.push_back(node_corner(6'(p), 3'(o)));
    end
    codes.sort();
  endfunction

  task automatic run_tree();
    bit [23:0] codes[$];

    start_up();
    configure(1'b1, 1'b1, 40, 1'b1);
    for (int rotation = 0; rotation < 4; rotation++) begin
      level2_tile(codes, rotation);
      run_tile(codes);
      check_counters($sformatf("level-2 nodes, rotation %0d", rotation));
    end
  endtask

  // ERRORS
  task automatic poll_errors(bit [1:0] expected, string what);
    bit [31:0] errors;
    for (int i = 0; i < APPLY_POLLS; i++) begin
      ahb_read(ERRORS_ADDRESS, errors);
      if (errors[1:0] === expected)
        return;
    end
    fail($sformatf("%s: ERRORS reads %08h, expected %0d", what, errors, expected));
  endtask

  function automatic longint common_period_ps();
    longint a = clk_period_ps;
    longint b = HCLK_PERIOD_PS;
    while (b != 0) begin
      longint r = a % b;
      a = b;
      b = r;
    end
    return longint'(clk_period_ps) * HCLK_PERIOD_PS / a;
  endfunction

  // A clear written at a fixed phase of both clocks, and an order error d edges later.
  // The error is lost only when it comes before the clear is applied, so the
  // readback must step once from clear to set as d grows.
  task automatic clear_sweep();
    localparam int STEPS = 32;
    longint period_ps = common_period_ps();
    bit results[$];
    int first_set = -1;

    for (int delay = 0; delay < STEPS; delay++) begin
      bit [31:0] errors;
      longint now_ps;

      if (!expected_errors[0])
        run_tile({24'h000100, 24'h000050});
      poll_errors({expected_errors[1], 1'b1}, "sweep set-up");

      now_ps = longint'($realtime / 1ps);
      #((period_ps - now_ps % period_ps) * 1ps);
      manual_ingest = 1'b1;
      fork
        ahb_write(ERRORS_ADDRESS, 32'd1);
        begin
          longint target = clk_edge + 3 + delay;
          while (clk_edge < target - 2)
            @(negedge clk);
          in_valid = 1'b1;
          in_code = 24'h000100;
          in_last = 1'b0;
          @(negedge clk);
          in_code = 24'h000050;
          in_last = 1'b1;
          @(negedge clk);
          in_valid = 1'b0;
        end
      join
      manual_ingest = 1'b0;
      wait_idle();
      wait_hclk(SNAPSHOT_WAIT);
      ahb_read(ERRORS_ADDRESS, errors);
      results.push_back(errors[0]);
      expected_errors[0] = errors[0];
    end

    foreach (results[i])
      if (results[i] && first_set < 0)
        first_set = i;
    if (first_set <= 0)
      fail($sformatf("clear sweep: the order error read set for every delay (first set at %0d)",
                     first_set));
    for (int i = first_set; i < STEPS; i++)
      if (!results[i])
        fail($sformatf("clear sweep: error raised %0d edges after the clear write was lost", i));
    note($sformatf("clear sweep: errors from %0d edges after the write survive the clear",
                   first_set));
  endtask

  task automatic run_errors();
    bit [23:0] codes[$];
    ahb_op_t ops[$];

    start_up();
    configure(1'b1, 1'b1, 40, 1'b1);

    // One out-of-order code, one duplicate, one dropped code with in_last
    run_tile({24'h000100, 24'h000200, 24'h000150, 24'h000300});
    check_counters("out-of-order code");
    clear_errors(2'b01, "order error");
    run_tile({24'h000010, 24'h000020, 24'h000020, 24'h000030});
    check_counters("duplicate code");
    clear_errors(2'b01, "order error");
    run_tile({24'h000500, 24'h000400});
    check_counters("dropped code with in_last");
    clear_errors(2'b01, "order error");

    // 2,048 kept codes, then a lower code (no order check past the limit) and a dropped in_last
    codes.delete();
    for (int i = 0; i < MAX_VOXELS; i++)
      codes.push_back(24'(i) << 2);
    codes.push_back(24'h000005);
    codes.push_back(24'h900000);
    run_tile(codes);
    check_counters("overflow");

    // Both errors, then two clears back to back
    run_tile({24'h000030, 24'h000020});
    check_counters("both errors");
    ops.push_back(ahb_op(1'b1, ERRORS_ADDRESS, 32'd1));
    ops.push_back(ahb_op(1'b1, ERRORS_ADDRESS, 32'd2));
    ahb_run(ops);
    poll_errors(2'b00, "two clears back to back");
    expected_errors = '0;

    // A clear of a clear error does nothing later on
    ahb_write(ERRORS_ADDRESS, 32'd3);
    wait_hclk(40);
    run_tile({24'h000040, 24'h000040});
    check_counters("error after an idle clear");

    // A configuration write clears nothing
    configure(1'b1, 1'b1, 41, 1'b1);
    check_counters("configuration write with an error set");
    configure(1'b1, 1'b0, 42, 1'b0);
    configure(1'b1, 1'b1, 40, 1'b1);
    check_counters("configuration writes with an error set");

    // A clear acts once
    clear_errors(2'b01, "order error");
    run_tile({24'h000060, 24'h000050});
    wait_hclk(100);
    check_counters("error after an applied clear");

    // The fabric reset keeps the core's errors and drops a pending clear
    fabric_reset(2);
    wait_applied("fabric reset with an error set");
    check_counters("fabric reset with an error set");
    ahb_write(ERRORS_ADDRESS, 32'd1);
    fabric_reset(1);
    wait_applied("fabric reset after a clear");
    configure(1'b1, 1'b1, 40, 1'b1);
    wait_hclk(SNAPSHOT_WAIT);
    begin
      bit [31:0] errors;
      ahb_read(ERRORS_ADDRESS, errors);
      expected_errors[0] = errors[0];
    end
    run_tile({24'h000070, 24'h000070});
    wait_hclk(100);
    check_counters("error after a fabric reset that met a clear");

    clear_sweep();
    check_counters("after the clear sweep");
  endtask

  // ALARM
  typedef enum int {
    ALARM_BUILD, ALARM_BEFORE_T0, ALARM_MID_ONE, ALARM_MID_SEVERAL, ALARM_ACROSS_T0, ALARM_PULSES,
    ALARM_DRAIN
  } alarm_case_t;

  function automatic void droop_between(longint from_edge, longint to_edge);
    for (longint e = from_edge; e <= to_edge; e++)
      droop_schedule[e] = DROOP_HIGH;
    droop_schedule[to_edge + 1] = DROOP_QUIET;
  endfunction

  // The tile goes in one code a cycle from idle, so A = first + N - 1 and T0 = A + 8
  task automatic alarm_tile(bit [23:0] codes[$], alarm_case_t which, bit holds);
    longint first;
    longint a;
    longint t0;
    int expected_held = 0;

    send_tile(codes);
    while (tile_phase == TILE_IDLE)
      @(negedge clk);
    first = clk_edge - (tile_phase == TILE_INGEST ? ingest_age() : 0);
    a = first + codes.size() - 1;
    t0 = a + FIRST_ISSUE;
    case (which)
      ALARM_BUILD:
        droop_between(first + 2, a + 5);
      ALARM_BEFORE_T0: begin
        droop_between(t0 - 2, t0 - 2);
        expected_held = 1;
      end
      ALARM_MID_ONE: begin
        droop_between(t0 + 10, t0 + 10);
        expected_held = 1;
      end
      ALARM_MID_SEVERAL: begin
        droop_between(t0 + 30, t0 + 36);
        expected_held = 7;
      end
      ALARM_ACROSS_T0: begin
        droop_between(a + 2, a + 15);
        expected_held = 10;
      end
      ALARM_PULSES: begin
        droop_between(t0 + 5, t0 + 5);
        droop_between(t0 + 8, t0 + 9);
        droop_between(t0 + 20, t0 + 20);
        droop_between(t0 + 40, t0 + 45);
        expected_held = 10;
      end
      ALARM_DRAIN: begin
        while (tile_phase != TILE_CLOSED || issuing())
          @(negedge clk);
        droop_between(clk_edge + 2, clk_edge + 14);
      end
    endcase
    wait_idle();
    if (!holds)
      expected_held = 0;
    if (last_tile.held_edges != expected_held)
      fail($sformatf("alarm case %s: %0d held edges, expected %0d", which.name(),
                     last_tile.held_edges, expected_held));
    wait_clk(20);
  endtask

  task automatic check_readout(bit [5:0] droop, bit [7:0] temperature);
    bit alarm;
    bit [31:0] status;
    droop_thermal_sensor_pkg::droop_level = droop;
    droop_thermal_sensor_pkg::temperature = temperature;
    alarm = held_sensor[8] && droop > held_sensor[5:0];
    wait_clk(4);
    wait_hclk(SNAPSHOT_WAIT);
    expect_read(SENSOR_READOUT_ADDRESS, {15'd0, alarm, temperature, 2'd0, droop},
                $sformatf("readout of droop %0d", droop));
    ahb_read(STATUS_ADDRESS, status);
    if (status[3] !== alarm)
      fail($sformatf("STATUS %08h with droop %0d over threshold %0d", status, droop,
                     held_sensor[5:0]));
  endtask

  task automatic run_alarm();
    bit [23:0] codes[$];

    start_up();
    configure(1'b1, 1'b1, 20, 1'b1);
    check_readout(6'd5, 8'd33);
    check_readout(6'd21, 8'd70);
    check_readout(6'd20, 8'd10);
    check_readout(6'd63, 8'd255);
    droop_thermal_sensor_pkg::droop_level = DROOP_QUIET;

    for (int hold = 1; hold >= 0; hold--) begin
      configure(1'b1, hold[0], 20, 1'b1);
      for (int which = ALARM_BUILD; which <= ALARM_DRAIN; which++) begin
        random_tile(codes, random_between(40, 60));
        alarm_tile(codes, alarm_case_t'(which), hold[0]);
      end
      check_counters($sformatf("alarm cases with hold enable %0d", hold));
    end

    // A disabled sensor raises no alarm
    configure(1'b1, 1'b1, 20, 1'b0);
    random_tile(codes, 50);
    alarm_tile(codes, ALARM_MID_SEVERAL, 1'b0);
    check_readout(6'd40, 8'd44);
    droop_thermal_sensor_pkg::droop_level = DROOP_QUIET;

    // The top threshold is never exceeded
    configure(1'b1, 1'b1, 63, 1'b1);
    random_tile(codes, 50);
    droop_thermal_sensor_pkg::droop_level = 6'd63;
    run_tile(codes);
    droop_thermal_sensor_pkg::droop_level = DROOP_QUIET;
    check_counters("threshold 63");

    // A long alarm in the middle of issue, on a lower threshold
    configure(1'b1, 1'b1, 3, 1'b1);
    random_tile(codes, 30);
    alarm_tile(codes, ALARM_ACROSS_T0, 1'b1);
    check_counters("threshold 3");
  endtask

  // CORE RESET
  // STATUS[0] can still read the old level until the core's configuration-valid bit has
  // crossed to hclk, so polling starts a few hclk cycles after a core reset.
  task automatic wait_reset_seen();
    wait_hclk(4);
  endtask

  task automatic release_core(string what);
    wait_reset_seen();
    wait_applied(what);
    wait_idle();
    check_counters(what);
  endtask

  function automatic ahb_op_t random_setting(bit enable);
    bit [5:0] threshold = 6'(random_between(4, 58));
    if (chance(50))
      return ahb_op(1'b1, CONTROL_ADDRESS, {30'd0, 1'b1, enable});
    return ahb_op(1'b1, SENSOR_CONFIG_ADDRESS, {23'd0, 1'b1, 2'd0, threshold});
  endfunction

  // Writes before, while and after rst_n is low; the last CONTROL write sets the enable
  task automatic core_reset_writes(int writes_before, int writes_during, int writes_after);
    ahb_op_t ops[$];
    bit [23:0] codes[$];

    for (int i = 0; i < writes_before; i++)
      ops.push_back(random_setting(chance(50)));
    ahb_run(ops);
    #(random_below(3000) * 1ps);
    rst_n = 1'b0;
    ops.delete();
    for (int i = 0; i < writes_during; i++)
      ops.push_back(random_setting(chance(50)));
    ahb_run(ops);
    wait_clk(2);
    #(random_below(clk_period_ps) * 1ps);
    rst_n = 1'b1;
    ops.delete();
    for (int i = 0; i < writes_after; i++)
      ops.push_back(random_setting(chance(50) || i == writes_after - 1));
    ahb_run(ops);
    wait_reset_seen();
    wait_applied($sformatf("core reset with %0d, %0d and %0d writes", writes_before, writes_during,
                           writes_after));
    if (!core_enable)
      configure(1'b1, 1'b1, random_between(4, 58), 1'b1);
    random_tile(codes, random_between(1, 12));
    run_tile(codes);
    check_counters("tile after a core reset with writes");
  endtask

  task automatic run_reset_core();
    bit [23:0] codes[$];
    bit [23:0] next[$];
    int percents[5] = '{3, 25, 50, 75, 97};

    start_up();
    configure(1'b1, 1'b1, 17, 1'b1);
    random_tile(codes, 20);
    run_tile(codes);
    check_counters("before the resets");

    // During ingest, at several points inside a clk cycle
    foreach (percents[i]) begin
      random_tile(codes, 150);
      send_tile(codes, 20);
      while (ingest_age() < 30)
        @(negedge clk);
      random_tile(next, random_between(2, 20));
      core_reset(clk_period_ps * percents[i] / 100, random_between(2, 4), next);
      release_core($sformatf("core reset during ingest at %0d%% of the cycle", percents[i]));
    end

    // During issue, during drain and just before the credit
    for (int phase = 0; phase < 3; phase++) begin
      random_tile(codes, 120);
      send_tile(codes);
      while (groups_issued() < 60)
        @(negedge clk);
      if (phase > 0)
        while (issuing())
          @(negedge clk);
      if (phase == 1)
        wait_clk(random_between(1, 12));
      if (phase == 2)
        while (tile_phase == TILE_CLOSED && clk_edge < credit_edge_due() - 1)
          @(negedge clk);
      random_tile(next, random_between(2, 20));
      core_reset(random_below(clk_period_ps), 2, next);
      release_core($sformatf("core reset in tile phase %0d", phase));
    end

    // Snapshot values while the core is in reset
    @(negedge clk);
    rst_n = 1'b0;
    wait_hclk(10);
    expect_read(STATUS_ADDRESS, 32'd0, "STATUS in core reset");
    expect_read(TILE_COUNT_ADDRESS, 32'd0, "TILE_COUNT in core reset");
    expect_read(READS_ADDRESS + 12'd16, 32'd0, "READS_LEVEL7 in core reset");
    expect_read(CONTROL_ADDRESS, held_control, "CONTROL in core reset");
    wait_clk(3);
    rst_n = 1'b1;
    release_core("long core reset");

    // rst_n during a configuration transfer
    for (int delay = 0; delay < 6; delay++) begin
      ahb_op_t ops[$];
      ops.push_back(ahb_op(1'b1, SENSOR_CONFIG_ADDRESS, {23'd0, 1'b1, 2'd0, 6'(8 + 5 * delay)}));
      ahb_run(ops);
      #((delay * 1700 + random_below(500)) * 1ps);
      rst_n = 1'b0;
      wait_clk(2);
      #(random_below(clk_period_ps) * 1ps);
      rst_n = 1'b1;
      release_core($sformatf("core reset %0d ns after a configuration write", delay * 17 / 10));
    end

    // One, two and three writes before, during and after the reset
    for (int count = 1; count <= 3; count++) begin
      core_reset_writes(count, 0, 0);
      core_reset_writes(0, count, 0);
      core_reset_writes(0, 0, count);
    end
    core_reset_writes(2, 3, 1);
  endtask

  // FABRIC RESET
  task automatic fabric_reset_writes(int writes_before, int writes_during, int writes_after);
    ahb_op_t ops[$];
    bit [23:0] codes[$];

    for (int i = 0; i < writes_before; i++)
      ops.push_back(random_setting(chance(50)));
    ahb_run(ops);
    fabric_reset(1, 1'b1);
    ops.delete();
    for (int i = 0; i < writes_during; i++)
      ops.push_back(random_setting(1'b1));
    ahb_run(ops);
    foreach (ops[i])
      if (ops[i].taken)
        fail("a write was taken while ahb_hresetn is low");
    ops.delete();
    for (int i = 0; i < writes_after; i++)
      ops.push_back(random_setting(chance(50) || i == writes_after - 1));
    ops.push_back(ahb_op(1'b0, CONTROL_ADDRESS));
    ops.push_back(ahb_op(1'b0, SENSOR_CONFIG_ADDRESS));
    ahb_run(ops, 1'b1);
    if (ops[writes_after].data !== held_control || ops[writes_after + 1].data !== held_sensor)
      fail($sformatf("after a fabric reset with %0d writes: CONTROL %08h, SENSOR_CONFIG %08h, expected %08h and %08h",
                     writes_after, ops[writes_after].data, ops[writes_after + 1].data, held_control, held_sensor));
    wait_applied($sformatf("fabric reset with %0d, %0d and %0d writes", writes_before, writes_during, writes_after));
    if (!core_enable)
      configure(1'b1, 1'b1, random_between(4, 58), 1'b1);
    random_tile(codes, random_between(1, 12));
    run_tile(codes);
    check_counters("tile after a fabric reset with writes");
  endtask

  task automatic run_reset_fabric();
    bit [23:0] codes[$];
    bit [23:0] second[$];
    ahb_op_t ops[$];

    start_up();
    configure(1'b1, 1'b1, 22, 1'b1);

    // In mid-issue: the tile finishes, the queued one waits for the enable
    random_tile(codes, 300);
    random_tile(second, 40);
    send_tile(codes);
    send_tile(second);
    while (groups_issued() < 50)
      @(negedge clk);
    fabric_reset(3);
    wait_applied("fabric reset in mid-issue");
    while (tiles_done == 0 || tile_phase != TILE_IDLE)
      @(negedge clk);
    wait_clk(300);
    if (tile_phase != TILE_IDLE || ingest_queue.size() != second.size())
      fail("a tile started after the fabric reset cleared CONTROL.enable");

    // R4: a write in the first hclk cycle after the reset, read back at once
    fabric_reset(2, 1'b1);
    ops.push_back(ahb_op(1'b1, CONTROL_ADDRESS, 32'd3));
    ops.push_back(ahb_op(1'b0, CONTROL_ADDRESS));
    ahb_run(ops, 1'b1);
    if (!ops[0].taken || ops[1].data !== 32'd3)
      fail($sformatf("write in the first cycle after ahb_hresetn: CONTROL reads %08h", ops[1].data));
    wait_applied("write right after a fabric reset");
    wait_idle();
    check_counters("after the mid-issue fabric reset");

    // Transfers while the reset is low are not taken and read 0
    configure(1'b1, 1'b1, 27, 1'b1);
    fabric_reset(1, 1'b1);
    ops.delete();
    ops.push_back(ahb_op(1'b0, ID_ADDRESS));
    ops.push_back(ahb_op(1'b1, CONTROL_ADDRESS, 32'd3));
    ops.push_back(ahb_op(1'b0, CONTROL_ADDRESS));
    ahb_run(ops);
    foreach (ops[i])
      if (ops[i].taken)
        fail("a transfer was taken while ahb_hresetn is low");
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    expect_read(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL after writes in fabric reset");
    wait_applied("fabric reset with writes while low");

    // During ingest
    configure(1'b1, 1'b1, 23, 1'b1);
    random_tile(codes, 200);
    send_tile(codes, 40);
    while (ingest_age() < 40)
      @(negedge clk);
    fabric_reset(2);
    wait_applied("fabric reset during ingest");
    wait_idle();
    check_counters("fabric reset during ingest");

    // During a configuration transfer: 31 then 32, then the reset a few cycles later
    for (int delay = 0; delay < 6; delay++) begin
      configure(1'b1, 1'b1, 24, 1'b1);
      ops.delete();
      ops.push_back(ahb_op(1'b1, SENSOR_CONFIG_ADDRESS, 32'h11F));
      ops.push_back(ahb_op(1'b1, SENSOR_CONFIG_ADDRESS, 32'h120));
      ahb_run(ops);
      wait_hclk(delay);
      fabric_reset(1);
      wait_applied($sformatf("fabric reset %0d cycles after a configuration write", delay));
    end

    // During a clear transfer; afterwards a new error stays set
    configure(1'b1, 1'b1, 25, 1'b1);
    for (int delay = 0; delay < 3; delay++) begin
      bit [31:0] errors;
      run_tile({24'h000900, 24'h000800});
      poll_errors(2'b01, "error before a clear");
      ahb_write(ERRORS_ADDRESS, 32'd1);
      wait_hclk(delay);
      fabric_reset(1);
      wait_applied("fabric reset after a clear write");
      configure(1'b1, 1'b1, 25, 1'b1);
      ahb_read(ERRORS_ADDRESS, errors);
      expected_errors = errors[1:0];
    end
    run_tile({24'h000900, 24'h000800});
    wait_hclk(100);
    check_counters("error after fabric resets that met clears");

    // One, two and three writes before, during and after the reset
    for (int count = 1; count <= 3; count++) begin
      fabric_reset_writes(count, 0, 0);
      fabric_reset_writes(0, count, 0);
      fabric_reset_writes(0, 0, count);
    end
  endtask

  // MINIMUM RESETS
  typedef enum int {RESET_CORE, RESET_FABRIC, RESET_BOTH} reset_kind_t;

  localparam int CORE_RESET_CYCLES = 9;     // rst_n, clk cycles
  localparam int FABRIC_RESET_CYCLES = 3;   // ahb_hresetn, hclk cycles

  // The reset starts step units after the falling hclk edge that opens a configuration write
  task automatic minimum_reset(reset_kind_t kind, int step);
    bit [23:0] codes[$];
    bit [5:0] threshold = 6'(random_between(4, 58));
    fork
      ahb_write(SENSOR_CONFIG_ADDRESS, {23'd0, 1'b1, 2'd0, threshold});
      begin
        @(negedge hclk);
        if (kind == RESET_CORE) begin
          #(step * 700ps);
          rst_n = 1'b0;
          #(CORE_RESET_CYCLES * clk_period_ps * 1ps);
          rst_n = 1'b1;
        end else begin
          repeat (step)
            @(negedge hclk);
          ahb_hresetn = 1'b0;
          fabric_reset_shadow();
          if (kind == RESET_BOTH) begin
            #(random_below(1000) * 1ps);
            rst_n = 1'b0;
            #(CORE_RESET_CYCLES * clk_period_ps * 1ps);
            rst_n = 1'b1;
          end
          repeat (FABRIC_RESET_CYCLES)
            @(negedge hclk);
          ahb_hresetn = 1'b1;
        end
      end
    join
    wait_reset_seen();
    wait_applied($sformatf("minimum reset %s at step %0d", kind.name(), step));
    if (kind != RESET_CORE) begin
      if (core_enable || held_sensor != SENSOR_CONFIG_RESET)
        fail("fabric reset left a configuration other than the reset one");
      configure(1'b1, 1'b1, threshold, 1'b1);
    end
    random_tile(codes, random_between(1, 6));
    run_tile(codes, 30);
    check_counters($sformatf("tile after minimum reset %s at step %0d", kind.name(), step));
  endtask

  task automatic run_reset_min();
    start_up();
    configure(1'b1, 1'b1, 12, 1'b1);
    for (int step = 0; step < 40; step++)
      minimum_reset(RESET_CORE, step);
    for (int step = 0; step < 14; step++)
      minimum_reset(RESET_FABRIC, step);
    for (int step = 0; step < 14; step++)
      minimum_reset(RESET_BOTH, step);
  endtask

  // CORE RESET IN SCAN MODE
  // Each 16-cube holds a 2 x 2 x 2 block across its centre, so the neighbors of every voxel lie
  // in eight occupied 8-cubes and most lookups read the level-5 macros.
  function automatic void centre_blocks(ref bit [23:0] codes[$], input int blocks);
    bit present[bit [23:0]];
    bit used[int];
    codes.delete();
    while (used.num() < blocks) begin
      int cube = random_below(4096);
      if (used.exists(cube))
        continue;
      used[cube] = 1'b1;
      for (int i = 0; i < 8; i++)
        present[encode(16 * (cube % 16) + 7 + i[0], 16 * ((cube / 16) % 16) + 7 + i[1],
                       16 * (cube / 256) + 7 + i[2])] = 1'b1;
    end
    foreach (present[code])
      codes.push_back(code);
  endfunction

  // With scan_mode high rst_n is the core reset itself, so it is held low over exactly edges
  // clk edges. scan_mode falls again only once the synchronizer has released.
  task automatic scan_reset(int edges, bit [23:0] next_tile[$] = {});
    @(negedge clk);
    scan_mode = 1'b1;
    @(posedge clk);
    #(random_between(20, clk_period_ps - 20) * 1ps);
    rst_n = 1'b0;
    #2ps;
    if (next_tile.size() > 0)
      send_tile(next_tile);
    repeat (edges)
      @(posedge clk);
    #(random_between(20, clk_period_ps - 40) * 1ps);
    rst_n = 1'b1;
    wait_clk(4);
    @(negedge clk);
    scan_mode = 1'b0;
  endtask

  task automatic run_reset_scan();
    bit [23:0] codes[$];
    bit [23:0] next[$];
    int lengths[3] = '{1, 2, CORE_RESET_CYCLES};

    start_up();
    configure(1'b1, 1'b1, 19, 1'b1);
    centre_blocks(codes, 4);
    run_tile(codes);
    check_counters("before the scan-mode resets");

    // Single edges in mid-issue, while the level-5 macros are read
    for (int i = 0; i < 10; i++) begin
      int groups = random_between(10, 400);
      centre_blocks(codes, 16);
      send_tile(codes);
      while (groups_issued() < groups)
        @(negedge clk);
      random_tile(next, random_between(2, 20));
      scan_reset(1, next);
      release_core($sformatf("scan-mode reset of one edge after %0d groups", groups));
    end

    // One edge, two edges and the minimum length, during ingest, issue and drain
    foreach (lengths[i])
      for (int phase = 0; phase < 3; phase++) begin
        random_tile(codes, 150);
        send_tile(codes, 20);
        if (phase == 0)
          while (ingest_age() < 40)
            @(negedge clk);
        else
          while (groups_issued() < 100)
            @(negedge clk);
        if (phase == 2)
          while (issuing())
            @(negedge clk);
        random_tile(next, random_between(2, 20));
        scan_reset(lengths[i], next);
        release_core($sformatf("scan-mode reset of %0d edges in tile phase %0d", lengths[i],
                               phase));
      end
  endtask

  // REGISTERS
  task automatic run_registers();
    ahb_op_t ops[$];
    bit [23:0] codes[$];
    bit [31:0] status;
    bit [11:0] unlisted[6] = '{12'h038, 12'h03C, 12'h040, 12'h100, 12'h804, 12'hFFC};
    bit [11:0] read_only[6] = '{ID_ADDRESS, STATUS_ADDRESS, SENSOR_READOUT_ADDRESS,
                                TILE_COUNT_ADDRESS, READS_ADDRESS + 12'd8, TILE_VOXELS_ADDRESS};

    // Reset values, with the core still in reset
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    wait_hclk(3);
    checking = 1'b1;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    expect_read(ID_ADDRESS, ID_VALUE, "ID");
    expect_read(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL reset");
    expect_read(STATUS_ADDRESS, 32'd0, "STATUS in core reset");
    expect_read(SENSOR_CONFIG_ADDRESS, SENSOR_CONFIG_RESET, "SENSOR_CONFIG reset");
    expect_read(SENSOR_READOUT_ADDRESS, 32'd0, "SENSOR_READOUT in core reset");
    expect_read(ERRORS_ADDRESS, 32'd0, "ERRORS reset");
    expect_read(TILE_COUNT_ADDRESS, 32'd0, "TILE_COUNT reset");
    expect_read(ALARM_HOLD_ADDRESS, 32'd0, "ALARM_HOLD_CYCLES reset");
    for (int level = 3; level < LEVELS; level++)
      expect_read(READS_ADDRESS + 12'(4 * (level - 3)), 32'd0, "READS reset");
    expect_read(TILE_VOXELS_ADDRESS, 32'd0, "TILE_VOXELS reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_applied("registers start-up");
    expect_read(STATUS_ADDRESS, 32'h3, "STATUS configured and idle");
    check_counters("after reset");

    // Read right after write, unused bits
    ops.push_back(ahb_op(1'b1, CONTROL_ADDRESS, 32'hFFFF_FFFF));
    ops.push_back(ahb_op(1'b0, CONTROL_ADDRESS));
    ops.push_back(ahb_op(1'b1, SENSOR_CONFIG_ADDRESS, 32'hFFFF_FFFF));
    ops.push_back(ahb_op(1'b0, SENSOR_CONFIG_ADDRESS));
    ops.push_back(ahb_op(1'b1, SENSOR_CONFIG_ADDRESS, 32'hFFFF_FEE5));
    ops.push_back(ahb_op(1'b0, SENSOR_CONFIG_ADDRESS));
    ops.push_back(ahb_op(1'b1, CONTROL_ADDRESS, 32'h0000_0001));
    ops.push_back(ahb_op(1'b0, CONTROL_ADDRESS));
    ahb_run(ops);
    if (ops[1].data !== 32'h3 || ops[3].data !== 32'h13F || ops[5].data !== 32'h025 ||
        ops[7].data !== 32'h1)
      fail($sformatf("read after write: %08h %08h %08h %08h", ops[1].data, ops[3].data,
                     ops[5].data, ops[7].data));
    wait_applied("read after write");

    // Byte and halfword writes are ignored, reads of any size return the word
    ahb_write(CONTROL_ADDRESS, 32'h2, 3'd0);
    ahb_write(CONTROL_ADDRESS, 32'h2, 3'd1);
    ahb_write(SENSOR_CONFIG_ADDRESS, 32'h0, 3'd0);
    ahb_write(SENSOR_CONFIG_ADDRESS, 32'h0, 3'd1);
    ahb_write(SENSOR_CONFIG_ADDRESS, 32'h0, 3'd3);
    begin
      bit [31:0] data;
      for (int size = 0; size < 3; size++) begin
        ahb_read(ID_ADDRESS, data, 3'(size));
        if (data !== ID_VALUE)
          fail($sformatf("ID read with size %0d gives %08h", size, data));
        ahb_read(SENSOR_CONFIG_ADDRESS, data, 3'(size));
        if (data !== 32'h025)
          fail($sformatf("SENSOR_CONFIG read with size %0d gives %08h", size, data));
      end
    end
    expect_read(CONTROL_ADDRESS, 32'h1, "CONTROL after narrow writes");

    // Address bits 1 and 0 are ignored
    ahb_write(CONTROL_ADDRESS | 12'h3, 32'h3);
    expect_read(CONTROL_ADDRESS | 12'h2, 32'h3, "CONTROL at an unaligned address");
    expect_read(ID_ADDRESS | 12'h1, ID_VALUE, "ID at an unaligned address");

    // Transfers that are not taken
    ops.delete();
    ops.push_back(ahb_op(1'b1, CONTROL_ADDRESS, 32'h0));
    ops.push_back(ahb_op(1'b1, CONTROL_ADDRESS, 32'h0));
    ops.push_back(ahb_op(1'b1, CONTROL_ADDRESS, 32'h0));
    ops.push_back(ahb_op(1'b1, CONTROL_ADDRESS, 32'h0));
    ops[0].select = 1'b0;
    ops[1].trans = 2'b00;
    ops[2].trans = 2'b01;
    ops[3].ready = 1'b0;
    ahb_run(ops);
    expect_read(CONTROL_ADDRESS, 32'h3, "CONTROL after transfers that are not taken");

    // Read-only and unlisted addresses
    foreach (read_only[i])
      ahb_write(read_only[i], 32'hFFFF_FFFF);
    foreach (unlisted[i]) begin
      ahb_write(unlisted[i], 32'hFFFF_FFFF);
      expect_read(unlisted[i], 32'd0, $sformatf("unlisted address %03h", unlisted[i]));
    end
    wait_applied("after writes to read-only addresses");
    expect_read(ID_ADDRESS, ID_VALUE, "ID after a write");
    ahb_write(ERRORS_ADDRESS, 32'd0);
    check_counters("after writes to read-only and unlisted addresses");

    // Counters over several tiles
    configure(1'b1, 1'b1, 30, 1'b1);
    for (int i = 0; i < 4; i++) begin
      random_tile(codes, random_between(1, 150));
      send_tile(codes, 20);
    end
    while (tile_phase != TILE_CLOSED)
      @(negedge clk);
    ahb_read(STATUS_ADDRESS, status);
    if (status[2:0] !== 3'b111)
      fail($sformatf("STATUS %08h during a tile", status));
    wait_idle();
    check_counters("after four tiles");

    // CONTROL.enable cleared during a tile: it completes, the next one waits
    random_tile(codes, 60);
    send_tile(codes, 70, 4);
    random_tile(codes, 10);
    send_tile(codes);
    while (tile_phase != TILE_INGEST)
      @(negedge clk);
    ahb_write(CONTROL_ADDRESS, 32'h2);
    wait_applied("enable cleared during a tile");
    while (tiles_done < 5 || tile_phase != TILE_IDLE)
      @(negedge clk);
    wait_clk(200);
    if (tile_phase != TILE_IDLE || ingest_queue.size() != 10)
      fail("a tile started with CONTROL.enable clear");
    ahb_write(CONTROL_ADDRESS, 32'h3);
    wait_applied("enable set again");
    wait_idle();
    check_counters("after the enable test");

    // Counters return to zero with a core reset
    @(negedge clk);
    rst_n = 1'b0;
    wait_hclk(10);
    expect_read(STATUS_ADDRESS, 32'd0, "STATUS in core reset");
    expect_read(TILE_COUNT_ADDRESS, 32'd0, "TILE_COUNT in core reset");
    expect_read(TILE_VOXELS_ADDRESS, 32'd0, "TILE_VOXELS in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_reset_seen();
    wait_applied("after a core reset");
    check_counters("after a core reset");
    random_tile(codes, 5);
    run_tile(codes);
    check_counters("one tile after a core reset");
  endtask

endmodule
