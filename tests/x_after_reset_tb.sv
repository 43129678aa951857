// Four-state run of the block from both resets at their minimum length, with no unknown control output allowed.
`timescale 1ps/1ps

module x_after_reset_tb;

  localparam int CORE_HALF_HIGH   = 445;
  localparam int CORE_HALF_LOW    = 444;
  localparam int FABRIC_HALF      = 1250;
  localparam int CORE_CYCLES      = 600;       // at least, from the release of rst_n
  localparam int POLL_LIMIT       = 200;       // STATUS reads
  localparam int CREDIT_LIMIT     = 3000;      // core cycles that one step may wait
  localparam int REPORT_LIMIT     = 20;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS  = 12'h008;
  localparam logic [11:0] DROOP_PEAK = 12'h038;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n;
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
  logic        ahb_hresetn;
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

  // CLOCKS
  always begin
    #CORE_HALF_HIGH clk = 1'b1;
    #CORE_HALF_LOW clk = 1'b0;
  end

  always #FABRIC_HALF hclk = ~hclk;

  // CONTROL OUTPUT CHECK
  // Outputs are sampled at the falling edge of their own clock, where every register has settled.
  // Sampling starts at the first falling edge, by which each reset has seen a rising edge.
  int unsigned core_samples;
  int unsigned fabric_samples;
  int unsigned unknowns;
  string       first_unknown = "";

  function automatic void note(string name, logic value);
    if (!$isunknown(value))
      return;
    unknowns++;
    if (first_unknown == "")
      first_unknown = $sformatf("%s at %0.3f ns", name, $realtime / 1000.0);
    if (unknowns <= REPORT_LIMIT)
      $display("unknown  %s %b at %0.3f ns", name, value, $realtime / 1000.0);
  endfunction

  always @(negedge clk) begin
    core_samples++;
    note("in_ready", in_ready);
    for (int slot = 0; slot < 4; slot++)
      note($sformatf("out_valid[%0d]", slot), out_valid[slot]);
    note("out_tile_credit", out_tile_credit);
  end

  always @(negedge hclk) begin
    fabric_samples++;
    note("ahb_hreadyout", ahb_hreadyout);
    note("ahb_hresp", ahb_hresp);
  end

  // END OF RUN
  // The summary is printed on every way out, so unknowns are counted even when the sequence stops.
  function automatic void summary(string stopped);
    $display("x_after_reset  %0d unknown control samples in %0d clk and %0d hclk cycles%s",
             unknowns, core_samples, fabric_samples, stopped == "" ? "" : {", stopped: ", stopped});
    if (unknowns != 0)
      $error("first unknown %s", first_unknown);
  endfunction

  task automatic stop(string reason);
    $error("%s", reason);
    summary(reason);
    $finish;
  endtask

  // BUS TRANSFERS
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge hclk);
    ahb_hwdata = '0;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
  endtask

  // INGEST
  task automatic send(input logic [23:0] code, input logic last);
    int unsigned waited = 0;
    in_valid = 1'b1;
    in_code = code;
    in_last = last;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > CREDIT_LIMIT)
        stop($sformatf("in_ready stayed low for %0d cycles with code %06h offered", waited, code));
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  // SEQUENCE
  logic [23:0] codes [5] = '{24'h000000, 24'h000001, 24'h000009, 24'h000040, 24'h012345};
  logic [31:0] status;
  logic [31:0] peak;
  int unsigned polls;
  int unsigned waited;
  realtime     release_time;

  initial begin
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;

    // rst_n for nine clk cycles and ahb_hresetn for three hclk cycles
    fork
      begin
        repeat (9) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        repeat (3) @(posedge hclk);
        @(negedge hclk);
        ahb_hresetn = 1'b1;
      end
    join

    repeat (100) @(negedge clk);

    // Enable and wait until the core has applied it
    bus_write(CONTROL, 32'h1);
    polls = 0;
    do begin
      bus_read(STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);
    if (status[0] !== 1'b1)
      stop($sformatf("STATUS[0] not set after %0d reads, last %08h", polls, status));

    // The droop peak and ALARM_SEEN come from registers with a synchronous core reset, so the
    // first snapshot after the configuration must read known.
    repeat (20) @(negedge hclk);
    bus_read(DROOP_PEAK, peak);
    for (int bit_index = 0; bit_index < 32; bit_index++)
      note($sformatf("DROOP_PEAK[%0d]", bit_index), peak[bit_index]);

    // One small tile
    @(negedge clk);
    foreach (codes[i])
      send(codes[i], i == $size(codes) - 1);
    waited = 0;
    while (out_tile_credit !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > CREDIT_LIMIT)
        stop($sformatf("no tile credit within %0d cycles of the last code", CREDIT_LIMIT));
    end

    while ($realtime - release_time < CORE_CYCLES * (CORE_HALF_HIGH + CORE_HALF_LOW))
      @(negedge clk);
    repeat (20) @(negedge clk);

    $display("tile credit %0d cycles after the last code", waited);
    summary("");
    $finish;
  end

  // WATCHDOG
  initial begin
    #50us;
    stop("watchdog, the sequence did not end");
  end

endmodule
